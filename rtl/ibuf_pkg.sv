// Shared sizes and the link entry layout of the ingress buffer.
package ibuf_pkg;

  // PORTS AND QUEUES
  localparam int PORTS = 8;
  localparam int PORT_W = 3;
  localparam int PRIO_W = 3;            // wide enough for six priorities
  localparam int QUEUE_W = 6;           // wide enough for 48 queues

  // CELLS
  localparam int DATA_W = 256;
  localparam int BYTES_W = 5;
  localparam int CELLS = 1024;
  localparam int CELL_W = 10;
  localparam int BANKS = 4;
  localparam int BANK_W = 2;
  localparam int ROWS = 256;
  localparam int ROW_W = 8;
  localparam int PACKET_CELLS = 64;
  localparam int PACKET_COUNT_W = 7;

  // LINK MEMORY
  localparam int LINK_W = 16;
  localparam int LINK_LANES = 4;
  localparam int LINK_WORD_W = 64;
  localparam int LINK_ADDRESS_W = 7;
  localparam int FIELD_W = 5;
  localparam int FLAG_MARK = 1;

  typedef struct packed {
    logic [FIELD_W-1:0] field;          // byte count minus one on a last cell, flags on a first cell
    logic               eop;
    logic [CELL_W-1:0]  next;
  } link_entry_t;

  // Entry held in the queue state until the next cell of the queue supplies its next pointer.
  typedef struct packed {
    logic [FIELD_W-1:0] field;
    logic               eop;
  } pending_entry_t;

  // COUNTS
  localparam int LENGTH_W = 11;
  localparam int PACKETS_W = 10;
  localparam int FREE_W = 11;
  localparam int BANK_FREE_W = 9;
  localparam int CREDIT_W = 10;

  // AQM
  localparam int AVERAGE_FRACTION = 15;
  localparam int AVERAGE_W = 26;
  localparam int THRESHOLD_W = 11;
  localparam int PROBABILITY_W = 16;
  localparam int WEIGHT_W = 4;
  localparam logic [15:0] LFSR_SEED = 16'hACE1;

  // SCHEDULER
  localparam int QUANTUM_W = 10;
  localparam int TURNS_W = 8;           // 133 turns at most, for a deficit of -132 at QUANTUM 1

endpackage
