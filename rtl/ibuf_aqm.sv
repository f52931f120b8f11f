// Moving average, LFSR and the drop or mark decision of each first cell.
module ibuf_aqm
  import ibuf_pkg::*;
#(
  parameter int PRIOS = 4,
  localparam int QUEUES = 8 * PRIOS
) (
  input  logic                                   clk_qm,
  input  logic                                   rst,

  // E1 FIRST CELL
  input  logic                                   sop_valid,
  input  logic [QUEUE_W-1:0]                     sop_queue,
  input  logic                                   sop_ect,

  // QUEUE STATE
  input  logic [AVERAGE_W-1:0]                   average,            // of sop_queue
  input  logic [LENGTH_W-1:0]                    length,
  output logic                                   average_write_valid,
  output logic [QUEUE_W-1:0]                     average_write_queue,
  output logic [AVERAGE_W-1:0]                   average_write_value,

  // REGISTERS
  input  logic [QUEUES-1:0][THRESHOLD_W-1:0]     min_th,
  input  logic [QUEUES-1:0][THRESHOLD_W-1:0]     max_th,
  input  logic [QUEUES-1:0][PROBABILITY_W-1:0]   max_p,
  input  logic [QUEUES-1:0][PROBABILITY_W-1:0]   slope,
  input  logic [QUEUES-1:0][WEIGHT_W-1:0]        weight,
  input  logic [QUEUES-1:0][LENGTH_W-1:0]        limit,
  input  logic [FREE_W-1:0]                      reserve,
  input  logic [FREE_W-1:0]                      free_cells,

  // E5 DECISION
  output logic                                   decision_drop,
  output logic                                   decision_mark
);

endmodule
