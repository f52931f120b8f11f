// Reset synchroniser and registered reset tree of one clock domain.
module ibuf_reset_sync #(
  parameter int REGIONS = 1
) (
  input  logic               clk,
  input  logic               rst_n,
  output logic               rst_trunk,
  output logic [REGIONS-1:0] rst_region
);

  // SYNCHRONISER
  // These two flops are the only ones with an asynchronous clear, so they stay out of the scan chains.
  logic meta_q;
  logic sync_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  // TREE
  logic               trunk_q;
  logic [REGIONS-1:0] region_q;

  always_ff @(posedge clk) begin
    trunk_q <= !sync_q;
    region_q <= {REGIONS{trunk_q}};
  end

  assign rst_trunk = trunk_q;
  assign rst_region = region_q;

endmodule
