// Pause requests from the queue lengths, with xoff and xon hysteresis, carried to mac_clk.
module ibuf_pause
  import ibuf_pkg::*;
#(
  parameter int PRIOS = 4,
  localparam int QUEUES = 8 * PRIOS
) (
  // CORE SIDE
  input  logic                               clk_qm,
  input  logic                               rst,
  input  logic [QUEUES-1:0][LENGTH_W-1:0]    queue_length,
  input  logic [QUEUES-1:0][THRESHOLD_W-1:0] xoff,
  input  logic [QUEUES-1:0][THRESHOLD_W-1:0] xon,
  output logic                               pause_wake,

  // MAC SIDE
  input  logic                               clk_mac,
  input  logic                               rst_mac,
  input  logic                               core_active_mac,     // core_rst_n high, at mac_clk
  output logic [QUEUES-1:0]                  pause_req
);

  // HYSTERESIS
  logic [QUEUES-1:0] pause_q;
  logic [QUEUES-1:0] pause_next;

  for (genvar q = 0; q < QUEUES; q++) begin : g_queue
    assign pause_next[q] = queue_length[q] >= xoff[q] || pause_q[q] && queue_length[q] >= xon[q];
  end

  always_ff @(posedge clk_qm) begin
    if (rst) begin
      pause_q <= '0;
    end else begin
      pause_q <= pause_next;
    end
  end

  // A length can change at the last edge before the gate closes, so the flops ask for the edge they still need.
  assign pause_wake = |(pause_next ^ pause_q);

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

  always_ff @(posedge clk_mac) begin
    if (rst_mac) begin
      running_q <= 1'b0;
    end else begin
      running_q <= core_active_mac;
    end
  end

  assign pause_req = pause_mac & {QUEUES{running_q}};

endmodule
