// Pause requests from the queue lengths, with xoff and xon hysteresis, carried to mac_clk.
module ibuf_pause
  import ibuf_pkg::*;
#(
  parameter int PRIOS = 4,
  localparam int QUEUES = 8 * PRIOS
) (
  // CORE SIDE
  input  logic                               clk_core,
  input  logic                               rst,
  input  logic [QUEUES-1:0][LENGTH_W-1:0]    queue_length,
  input  logic [QUEUES-1:0][THRESHOLD_W-1:0] xoff,
  input  logic [QUEUES-1:0][THRESHOLD_W-1:0] xon,

  // MAC SIDE
  input  logic                               clk_mac,
  input  logic                               rst_mac_trunk,
  input  logic                               rst_mac,
  input  logic                               core_active_mac,     // core_rst_n high, at mac_clk
  output logic [QUEUES-1:0]                  pause_req
);

  // HYSTERESIS
  // The flops run on the ungated clock, so each takes the length of the cycle before whether or not the qm gate is
  // open.
  logic [QUEUES-1:0] pause_q;
  logic [QUEUES-1:0] pause_next;

  for (genvar q = 0; q < QUEUES; q++) begin : g_queue
    assign pause_next[q] = queue_length[q] >= xoff[q] || pause_q[q] && queue_length[q] >= xon[q];
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      pause_q <= '0;
    end else begin
      pause_q <= pause_next;
    end
  end

  // MAC SIDE
  logic [QUEUES-1:0] pause_mac;
  logic              running_q;

  for (genvar q = 0; q < QUEUES; q++) begin : g_sync
    ibuf_sync u_sync (
      .clk (clk_mac),
      .d   (pause_q[q]),
      .q   (pause_mac[q])
    );
  end

  // The first stage of the mac reset tree clears the flop, so the requests fall at the 2nd mac_clk edge of a mac reset.
  always_ff @(posedge clk_mac) begin
    if (rst_mac_trunk || rst_mac) begin
      running_q <= 1'b0;
    end else begin
      running_q <= core_active_mac;
    end
  end

  assign pause_req = pause_mac & {QUEUES{running_q}};

endmodule
