// AHB-Lite slave of the register space, with the error checks and wait states of each transfer.
module ibuf_ahb_slave #(
  parameter int PRIOS = 4,
  localparam int QUEUES = 8 * PRIOS
) (
  input  logic        clk_h,
  input  logic        hrst_n,
  input  logic        core_active_hclk,       // core_rst_n high, at hclk
  input  logic        scan_en,

  // AHB-LITE
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  input  logic        ahb_privileged,         // ahb_hprot[1]
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // BRIDGE
  output logic        request,
  output logic        request_write,
  output logic [11:2] request_address,
  output logic [31:0] request_data,
  input  logic        answer,
  input  logic [31:0] answer_data
);

  // ADDRESS MAP
  logic [9:0] word;
  logic       global_hit;
  logic       counter_hit;
  logic       queue_hit;
  logic       mapped;
  logic       read_only;
  logic       refused;
  logic       legal;

  assign word = ahb_haddr[11:2];
  assign global_hit = word < 10'd6;
  assign counter_hit = word[9:8] == 2'b01 && word[6:0] < 7'(QUEUES);
  assign queue_hit = word[9] && word[8:3] < 6'(QUEUES) && word[2:0] != 3'd7;
  assign mapped = global_hit || counter_hit || queue_hit;
  assign read_only = counter_hit || global_hit && word[2:0] >= 3'd2;
  assign refused = ahb_hwrite && (read_only || !ahb_privileged);
  assign legal = core_active_hclk && ahb_hsize == 3'd2 && ahb_haddr[1:0] == 2'd0 && mapped && !refused;

  // TRANSFER
  typedef enum logic [2:0] {
    IDLE,
    ISSUE,
    WAIT,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t      state_q;
  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;
  logic        write_q;
  logic [11:2] address_q;
  logic        accept;

  assign accept = ahb_hsel && ahb_hready && ahb_htrans[1] && hreadyout_q;

  always_ff @(posedge clk_h) begin
    if (!hrst_n) begin
      state_q <= IDLE;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
      hrdata_q <= '0;
    end else begin
      case (state_q)
        ISSUE, WAIT: begin
          if (!core_active_hclk) begin
            state_q <= ERROR_FIRST;
            hresp_q <= 1'b1;
          end else if (state_q == ISSUE) begin
            state_q <= WAIT;
          end else if (answer) begin
            state_q <= IDLE;
            hreadyout_q <= 1'b1;
            hrdata_q <= answer_data;
          end
        end
        ERROR_FIRST: begin
          state_q <= ERROR_SECOND;
          hreadyout_q <= 1'b1;
        end
        default: begin
          hresp_q <= 1'b0;
          if (accept && legal) begin
            state_q <= ISSUE;
            hreadyout_q <= 1'b0;
          end else if (accept) begin
            state_q <= ERROR_FIRST;
            hreadyout_q <= 1'b0;
            hresp_q <= 1'b1;
          end else begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // ADDRESS PHASE
  logic clk_address;

  ibuf_clock_gate u_reg_gate_address (
    .clk         (clk_h),
    .enable      (accept),
    .test_enable (scan_en),
    .clk_gated   (clk_address)
  );

  always_ff @(posedge clk_address) begin
    write_q <= ahb_hwrite;
    address_q <= ahb_haddr[11:2];
  end

  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp = hresp_q;
  assign ahb_hrdata = hrdata_q;

  // REQUEST
  // The write data is valid in the first cycle of the data phase, when the bridge takes the request.
  assign request = state_q == ISSUE && core_active_hclk;
  assign request_write = write_q;
  assign request_address = address_q;
  assign request_data = ahb_hwdata;

endmodule
