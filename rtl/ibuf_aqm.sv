// Moving average, LFSR and the drop or mark decision of each first cell.
module ibuf_aqm
  import ibuf_pkg::*;
#(
  parameter int PRIOS = 4,
  localparam int QUEUES = 8 * PRIOS
) (
  input  logic                                   clk_qm,
  input  logic                                   rst,
  input  logic                                   scan_en,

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
  input  logic                                   ecn_off,            // CONTROL bit 1

  // E5 DECISION
  output logic                                   decision_drop,
  output logic                                   decision_mark
);

  localparam int DIFFERENCE_W = AVERAGE_W + 1;
  localparam int PRODUCT_W = THRESHOLD_W + PROBABILITY_W;
  localparam int EXCESS_W = AVERAGE_W + 2;
  localparam int HALF_W = THRESHOLD_W + PROBABILITY_W / 2;

  // E2
  logic                            e2_valid;
  logic [QUEUE_W-1:0]              e2_queue;
  logic                            e2_ect;
  logic [AVERAGE_W-1:0]            e2_average;
  logic signed [DIFFERENCE_W-1:0]  e2_difference;
  logic [WEIGHT_W-1:0]             e2_weight;
  logic [LENGTH_W-1:0]             e2_length;
  logic [FREE_W-1:0]               e2_free;

  // E3
  logic                            e3_valid;
  logic                            e3_ect;
  logic [THRESHOLD_W-1:0]          e3_level;
  logic                            e3_in_band;
  logic [THRESHOLD_W-1:0]          e3_excess;
  logic [LENGTH_W-1:0]             e3_length;
  logic [FREE_W-1:0]               e3_free;
  logic [LENGTH_W-1:0]             e3_limit;
  logic [THRESHOLD_W-1:0]          e3_max_th;
  logic [PROBABILITY_W-1:0]        e3_slope;
  logic [PROBABILITY_W-1:0]        e3_max_p;

  // E4
  logic                            e4_valid;
  logic                            e4_ect;
  logic                            e4_refuse;         // limit, reserve or maximum threshold
  logic                            e4_in_band;
  logic [HALF_W-1:0]               e4_product_high;   // excess times SLOPE bits 15:8
  logic [HALF_W-1:0]               e4_product_low;    // excess times SLOPE bits 7:0
  logic [PROBABILITY_W-1:0]        e4_max_p;

  logic signed [DIFFERENCE_W-1:0]  difference;
  logic signed [DIFFERENCE_W-1:0]  step;
  logic [AVERAGE_W-1:0]            next_average;
  logic signed [EXCESS_W-1:0]      excess;
  logic [QUEUE_W-1:0]              e1_index;
  logic [QUEUE_W-1:0]              e2_index;
  logic                            refuse;
  logic [PRODUCT_W-1:0]            product;
  logic                            hit;
  logic [15:0]                     lfsr;

  // E1 DIFFERENCE
  assign e1_index = (sop_queue < QUEUE_W'(QUEUES)) ? sop_queue : '0;
  assign difference = $signed({1'b0, length, {AVERAGE_FRACTION{1'b0}}}) - $signed({1'b0, average});

  always_ff @(posedge clk_qm) begin
    if (rst) begin
      e2_valid <= 1'b0;
    end else begin
      e2_valid <= sop_valid;
    end
  end

  always_ff @(posedge clk_qm) begin
    e2_queue <= sop_queue;
    e2_ect <= sop_ect;
    e2_average <= average;
    e2_difference <= difference;
    e2_weight <= weight[e1_index];
    e2_length <= length;
    e2_free <= free_cells;
  end

  // E2 AVERAGE
  // The arithmetic shift rounds towards minus infinity, and the sum stays within 0 to len * 2^15. The same sum less
  // MIN_TH * 2^15 gives a - MIN_TH directly, so E3 is left for the product.
  assign e2_index = (e2_queue < QUEUE_W'(QUEUES)) ? e2_queue : '0;
  assign step = e2_difference >>> e2_weight;
  assign next_average = e2_average + AVERAGE_W'(step);
  assign excess = $signed({2'b00, e2_average}) + EXCESS_W'(step) - $signed({2'b00, min_th[e2_index], {AVERAGE_FRACTION{1'b0}}});
  assign average_write_valid = e2_valid;
  assign average_write_queue = e2_queue;
  assign average_write_value = next_average;

  always_ff @(posedge clk_qm) begin
    if (rst) begin
      e3_valid <= 1'b0;
    end else begin
      e3_valid <= e2_valid;
    end
  end

  always_ff @(posedge clk_qm) begin
    e3_ect <= e2_ect;
    e3_level <= next_average[AVERAGE_W-1 -: THRESHOLD_W];
    e3_in_band <= !excess[EXCESS_W-1];
    e3_excess <= excess[AVERAGE_W-1 -: THRESHOLD_W];
    e3_length <= e2_length;
    e3_free <= e2_free;
    e3_limit <= limit[e2_index];
    e3_max_th <= max_th[e2_index];
    e3_slope <= slope[e2_index];
    e3_max_p <= max_p[e2_index];
  end

  // E3 THRESHOLDS AND PRODUCT
  // The product is formed in two halves of SLOPE, and E4 adds them, which keeps both stages short.
  assign refuse = (e3_length >= e3_limit) || (e3_free < reserve) || (e3_level >= e3_max_th);

  always_ff @(posedge clk_qm) begin
    if (rst) begin
      e4_valid <= 1'b0;
    end else begin
      e4_valid <= e3_valid;
    end
  end

  // With ECN off, a packet is decided as if it were not ECN-capable.
  always_ff @(posedge clk_qm) begin
    e4_ect <= e3_ect && !ecn_off;
    e4_refuse <= refuse;
    e4_in_band <= e3_in_band;
    e4_product_high <= HALF_W'(e3_excess) * HALF_W'(e3_slope[PROBABILITY_W-1 -: PROBABILITY_W/2]);
    e4_product_low <= HALF_W'(e3_excess) * HALF_W'(e3_slope[PROBABILITY_W/2-1:0]);
    e4_max_p <= e3_max_p;
  end

  // E4 DECISION
  // r < min(MAX_P, excess * SLOPE) is split into two compares, so the product needs no clamp.
  assign product = {e4_product_high, {(PROBABILITY_W / 2){1'b0}}} + PRODUCT_W'(e4_product_low);
  assign hit = e4_in_band && (lfsr < e4_max_p) && (product > PRODUCT_W'(lfsr));

  logic clk_lfsr;

  ibuf_clock_gate u_reg_gate_lfsr (
    .clk         (clk_qm),
    .enable      (rst || e4_valid),
    .test_enable (scan_en),
    .clk_gated   (clk_lfsr)
  );

  always_ff @(posedge clk_lfsr) begin
    if (rst) begin
      lfsr <= LFSR_SEED;
    end else begin
      lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    end
  end

  always_ff @(posedge clk_qm) begin
    if (rst) begin
      decision_drop <= 1'b0;
      decision_mark <= 1'b0;
    end else begin
      decision_drop <= e4_refuse || (hit && !e4_ect);
      decision_mark <= !e4_refuse && hit && e4_ect;
    end
  end

endmodule
