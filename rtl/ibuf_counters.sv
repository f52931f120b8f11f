// Drop, mark, orphan and truncation counters, saturating and cleared on read.
module ibuf_counters
  import ibuf_pkg::*;
#(
  parameter int PRIOS = 4,
  localparam int QUEUES = 8 * PRIOS
) (
  input  logic               clk_cnt,
  input  logic               rst,

  // EVENTS
  input  logic               drop_valid,
  input  logic [QUEUE_W-1:0] drop_queue,
  input  logic               mark_valid,
  input  logic [QUEUE_W-1:0] mark_queue,
  input  logic               orphan_event,
  input  logic               truncate_event,

  // REGISTER ACCESS
  input  logic               access_valid,
  input  logic               access_write,
  input  logic [11:2]        access_address,
  output logic [31:0]        read_data
);

  localparam int COUNTERS = 2 * QUEUES + 2;
  localparam int ORPHANS = 2 * QUEUES;
  localparam int TRUNCATED = 2 * QUEUES + 1;

  // ADDRESS DECODE
  logic       read;
  logic       drop_block;
  logic       mark_block;
  logic [6:0] block_index;

  assign read = access_valid && !access_write;
  assign drop_block = access_address[11:9] == 3'b010;
  assign mark_block = access_address[11:9] == 3'b011;
  assign block_index = access_address[8:2];

  logic [COUNTERS-1:0] count_event;
  logic [COUNTERS-1:0] count_read;

  for (genvar q = 0; q < QUEUES; q++) begin : g_queue
    assign count_event[q] = drop_valid && drop_queue == QUEUE_W'(q);
    assign count_event[QUEUES+q] = mark_valid && mark_queue == QUEUE_W'(q);
    assign count_read[q] = read && drop_block && block_index == 7'(q);
    assign count_read[QUEUES+q] = read && mark_block && block_index == 7'(q);
  end

  assign count_event[ORPHANS] = orphan_event;
  assign count_event[TRUNCATED] = truncate_event;
  assign count_read[ORPHANS] = read && access_address == 10'h004;
  assign count_read[TRUNCATED] = read && access_address == 10'h005;

  // COUNT
  // A read returns the count before this cycle's event and leaves the event counted.
  logic [COUNTERS-1:0][31:0] count_q;

  for (genvar c = 0; c < COUNTERS; c++) begin : g_count
    always_ff @(posedge clk_cnt) begin
      if (rst) begin
        count_q[c] <= '0;
      end else if (count_read[c]) begin
        count_q[c] <= {31'd0, count_event[c]};
      end else if (count_event[c] && count_q[c] != '1) begin
        count_q[c] <= count_q[c] + 32'd1;
      end
    end
  end

  // READ DATA
  logic [31:0] read_word;
  logic [31:0] read_data_q;

  always_comb begin
    read_word = '0;
    for (int c = 0; c < COUNTERS; c++) begin
      read_word = read_word | (count_q[c] & {32{count_read[c]}});
    end
  end

  always_ff @(posedge clk_cnt) begin
    if (rst) begin
      read_data_q <= '0;
    end else if (access_valid) begin
      read_data_q <= read_word;
    end
  end

  assign read_data = read_data_q;

endmodule
