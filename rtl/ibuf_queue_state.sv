// Per-queue pointers, lengths, packet counts and averages.
module ibuf_queue_state
  import ibuf_pkg::*;
#(
  parameter int PRIOS = 4,
  localparam int QUEUES = 8 * PRIOS
) (
  input  logic                                clk_qm,
  input  logic                                rst,

  // AVERAGE PORT
  input  logic [QUEUE_W-1:0]                  average_queue,        // E1
  output logic [AVERAGE_W-1:0]                average,
  output logic [LENGTH_W-1:0]                 length,
  input  logic                                average_write_valid,  // E2
  input  logic [QUEUE_W-1:0]                  average_write_queue,
  input  logic [AVERAGE_W-1:0]                average_write_value,

  // ARRIVAL PORT
  input  logic [QUEUE_W-1:0]                  arrival_queue,        // E5
  output logic [CELL_W-1:0]                   arrival_tail,
  output pending_entry_t                      arrival_pending,
  output logic                                arrival_drained,
  input  logic                                store_valid,
  input  logic [CELL_W-1:0]                   store_cell,
  input  pending_entry_t                      store_entry,
  input  logic                                truncate_valid,
  input  logic [QUEUE_W-1:0]                  truncate_queue,
  input  logic                                truncate_single,

  // DEQUEUE PORT
  input  logic                                grant_valid,
  input  logic [QUEUE_W-1:0]                  grant_queue,
  input  logic [QUEUE_W-1:0]                  head_queue,
  output logic [CELL_W-1:0]                   head,
  input  logic [QUEUE_W-1:0]                  chase_queue,          // D2
  output logic [CELL_W-1:0]                   chase_tail,
  output pending_entry_t                      chase_pending,
  input  logic                                head_write_valid,
  input  logic [QUEUE_W-1:0]                  head_write_queue,
  input  logic [CELL_W-1:0]                   head_write_cell,
  input  logic                                drain_valid,
  input  logic [QUEUE_W-1:0]                  drain_queue,
  input  logic                                release_valid,
  input  logic [QUEUE_W-1:0]                  release_queue,

  // STATUS
  output logic [QUEUES-1:0]                   eligible,
  output logic [QUEUES-1:0][LENGTH_W-1:0]     queue_length
);

endmodule
