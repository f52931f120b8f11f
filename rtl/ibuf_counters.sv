// Drop, mark, orphan and truncation counters, saturating and cleared on read.
module ibuf_counters
  import ibuf_pkg::*;
#(
  parameter int PRIOS = 4,
  localparam int QUEUES = 8 * PRIOS
) (
  input  logic               clk_cnt,
  input  logic               rst,
  input  logic               scan_en,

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
  // Each counter is two 16-bit halves. A flag per half, registered with it, says that the half is all ones, so the
  // carry into the upper half and the stop at all ones need no 32-bit chain. A read returns the count before this
  // cycle's event and leaves the event counted.
  logic [COUNTERS-1:0][31:0] count;

  for (genvar c = 0; c < COUNTERS; c++) begin : g_count
    logic [15:0] low_q;
    logic [15:0] high_q;
    logic        low_full_q;
    logic        high_full_q;
    logic        step;
    logic        clk_low;
    logic        clk_high;

    assign step = count_event[c] && !(low_full_q && high_full_q);

    ibuf_clock_gate u_reg_gate_count_low (
      .clk         (clk_cnt),
      .enable      (rst || count_read[c] || step),
      .test_enable (scan_en),
      .clk_gated   (clk_low)
    );

    ibuf_clock_gate u_reg_gate_count_high (
      .clk         (clk_cnt),
      .enable      (rst || count_read[c] || step && low_full_q),
      .test_enable (scan_en),
      .clk_gated   (clk_high)
    );

    always_ff @(posedge clk_low) begin
      if (rst) begin
        low_q <= '0;
        low_full_q <= 1'b0;
      end else if (count_read[c]) begin
        low_q <= {15'd0, count_event[c]};
        low_full_q <= 1'b0;
      end else begin
        low_q <= low_q + 16'd1;
        low_full_q <= low_q == 16'hFFFE;
      end
    end

    always_ff @(posedge clk_high) begin
      if (rst || count_read[c]) begin
        high_q <= '0;
        high_full_q <= 1'b0;
      end else begin
        high_q <= high_q + 16'd1;
        high_full_q <= high_q == 16'hFFFE;
      end
    end

    assign count[c] = {high_q, low_q};
  end

  // READ DATA
  // The queue counters are padded to 64 queues, so the read index never passes the end of an array.
  logic [63:0][31:0] drop_padded;
  logic [63:0][31:0] mark_padded;
  logic [31:0]       read_word;
  logic [31:0]       read_data_q;
  logic              clk_read_data_low;
  logic              clk_read_data_high;

  assign drop_padded = (64 * 32)'(count[QUEUES-1:0]);
  assign mark_padded = (64 * 32)'(count[2*QUEUES-1:QUEUES]);

  always_comb begin
    read_word = '0;
    if (read && drop_block && block_index < 7'(QUEUES)) begin
      read_word = drop_padded[block_index[5:0]];
    end
    if (read && mark_block && block_index < 7'(QUEUES)) begin
      read_word = mark_padded[block_index[5:0]];
    end
    if (count_read[ORPHANS]) begin
      read_word = count[ORPHANS];
    end
    if (count_read[TRUNCATED]) begin
      read_word = count[TRUNCATED];
    end
  end

  ibuf_clock_gate u_reg_gate_read_data_low (
    .clk         (clk_cnt),
    .enable      (rst || access_valid),
    .test_enable (scan_en),
    .clk_gated   (clk_read_data_low)
  );

  ibuf_clock_gate u_reg_gate_read_data_high (
    .clk         (clk_cnt),
    .enable      (rst || access_valid),
    .test_enable (scan_en),
    .clk_gated   (clk_read_data_high)
  );

  always_ff @(posedge clk_read_data_low) begin
    if (rst) begin
      read_data_q[15:0] <= '0;
    end else begin
      read_data_q[15:0] <= read_word[15:0];
    end
  end

  always_ff @(posedge clk_read_data_high) begin
    if (rst) begin
      read_data_q[31:16] <= '0;
    end else begin
      read_data_q[31:16] <= read_word[31:16];
    end
  end

  assign read_data = read_data_q;

endmodule
