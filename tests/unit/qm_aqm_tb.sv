// Average, LFSR and decision of every first cell against an independent model of the admission rules.
module qm_aqm_tb;
  timeunit 1ps;
  timeprecision 1ps;
  import ibuf_pkg::*;

  localparam int PRIOS = 4;
  localparam int QUEUES = 8 * PRIOS;
  localparam int LATENCY = 4;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #500 clk = !clk;

  // DESIGN
  logic                                   sop_valid;
  logic [QUEUE_W-1:0]                     sop_queue;
  logic                                   sop_ect;
  logic [AVERAGE_W-1:0]                   average;
  logic [LENGTH_W-1:0]                    length;
  logic                                   average_write_valid;
  logic [QUEUE_W-1:0]                     average_write_queue;
  logic [AVERAGE_W-1:0]                   average_write_value;
  logic [QUEUES-1:0][THRESHOLD_W-1:0]     min_th;
  logic [QUEUES-1:0][THRESHOLD_W-1:0]     max_th;
  logic [QUEUES-1:0][PROBABILITY_W-1:0]   max_p;
  logic [QUEUES-1:0][PROBABILITY_W-1:0]   slope;
  logic [QUEUES-1:0][WEIGHT_W-1:0]        weight;
  logic [QUEUES-1:0][LENGTH_W-1:0]        limit;
  logic [FREE_W-1:0]                      reserve;
  logic [FREE_W-1:0]                      free_cells;
  logic                                   decision_drop;
  logic                                   decision_mark;

  // SCAN OFF
  logic scan_en;

  assign scan_en = 1'b0;

  ibuf_aqm #(.PRIOS(PRIOS)) u_aqm (.clk_qm(clk), .*);

  // The averages live in the queue state, which the bench stands in for.
  logic [AVERAGE_W-1:0] stored_average [QUEUES];
  logic [LENGTH_W-1:0]  queue_length [QUEUES];

  assign average = stored_average[sop_queue];
  assign length = queue_length[sop_queue];

  always @(posedge clk) begin
    if (rst) begin
      for (int q = 0; q < QUEUES; q++) begin
        stored_average[q] <= '0;
      end
    end else if (average_write_valid) begin
      stored_average[average_write_queue] <= average_write_value;
    end
  end

  // MODEL
  typedef struct {
    bit drop;
    bit mark;
  } outcome_t;

  longint   model_average [QUEUES];
  bit [15:0] model_lfsr;
  outcome_t pending [$];
  int       failures = 0;
  int       decided = 0;
  int       drops = 0;
  int       marks = 0;
  int       random_drops = 0;

  function automatic longint floor_divide(longint value, int shift);
    longint divisor = longint'(1) << shift;
    if (value >= 0) begin
      return value / divisor;
    end
    return -((-value + divisor - 1) / divisor);
  endfunction

  function automatic outcome_t decide(int q, int len, bit ect);
    outcome_t result = '{drop: 0, mark: 0};
    longint a;
    longint p;
    int r = model_lfsr;
    model_average[q] = model_average[q] + floor_divide(longint'(len) * 32768 - model_average[q], weight[q]);
    a = model_average[q] / 32768;
    model_lfsr = {model_lfsr[14:0], model_lfsr[15] ^ model_lfsr[13] ^ model_lfsr[12] ^ model_lfsr[10]};
    if (len >= limit[q] || free_cells < reserve || a >= max_th[q]) begin
      result.drop = 1;
    end else if (a >= min_th[q]) begin
      p = (a - min_th[q]) * slope[q];
      if (p > max_p[q]) begin
        p = max_p[q];
      end
      if (r < p) begin
        result.mark = ect;
        result.drop = !ect;
        random_drops += !ect;
      end
    end
    return result;
  endfunction

  // STIMULUS
  int last_sop [QUEUES];
  int cycle = 0;

  task automatic configure(bit extremes);
    for (int q = 0; q < QUEUES; q++) begin
      min_th[q] = THRESHOLD_W'($urandom_range(60));
      max_th[q] = min_th[q] + THRESHOLD_W'($urandom_range(200, 1));
      max_p[q] = PROBABILITY_W'($urandom());
      slope[q] = PROBABILITY_W'($urandom_range(4000));
      weight[q] = WEIGHT_W'($urandom_range(15));
      limit[q] = LENGTH_W'($urandom_range(1024, 100));
      if (extremes) begin
        case ($urandom_range(5))
          0: min_th[q] = '0;
          1: max_p[q] = '1;
          2: slope[q] = '1;
          3: weight[q] = '0;
          4: max_th[q] = THRESHOLD_W'(2047);
          default: limit[q] = '0;
        endcase
      end
    end
    reserve = FREE_W'($urandom_range(600));
  endtask

  task automatic offer(int q, int len, bit ect);
    sop_valid <= 1'b1;
    sop_queue <= QUEUE_W'(q);
    sop_ect <= ect;
    queue_length[q] = LENGTH_W'(len);
    last_sop[q] = cycle;
  endtask

  always @(posedge clk) begin
    cycle++;
  end

  // The decision of a first cell offered at E1 appears LATENCY cycles later.
  logic [LATENCY:1] in_flight;

  always @(posedge clk) begin
    outcome_t expected;
    if (rst) begin
      in_flight <= '0;
    end else begin
      in_flight <= {in_flight[LATENCY-1:1], sop_valid};
      if (in_flight[LATENCY]) begin
        expected = pending.pop_front();
        decided++;
        drops += decision_drop;
        marks += decision_mark;
        if (decision_drop != expected.drop || decision_mark != expected.mark) begin
          failures++;
          if (failures <= 10) begin
            $display("%0t ERROR decision %0d drop %0b mark %0b, model drop %0b mark %0b", $time, decided,
                     decision_drop, decision_mark, expected.drop, expected.mark);
          end
        end
      end
    end
  end

  // Every offer is judged by the model at once, in the same order as the design decides.
  always @(posedge clk) begin
    if (!rst && sop_valid) begin
      pending.push_back(decide(sop_queue, queue_length[sop_queue], sop_ect));
    end
  end

  task automatic random_phase(int offers, bit extremes);
    configure(extremes);
    for (int i = 0; i < offers; i++) begin
      int q = $urandom_range(QUEUES - 1);
      @(negedge clk);
      free_cells = FREE_W'($urandom_range(1024));
      if (cycle - last_sop[q] >= 2 && $urandom_range(9) != 0) begin
        offer(q, $urandom_range(1024), $urandom_range(1));
      end else begin
        sop_valid <= 1'b0;
      end
    end
    @(negedge clk);
    sop_valid <= 1'b0;
    repeat (LATENCY + 2) @(negedge clk);
  endtask

  // A queue held at 300 cells with weight 9 from reset must come within one cell of it. After 3,000 first cells
  // the remaining gap is 300 * (1 - 2^-9)^3000, about 0.9 cells.
  task automatic steady_queue();
    for (int q = 0; q < QUEUES; q++) begin
      limit[q] = LENGTH_W'(1024);
      min_th[q] = THRESHOLD_W'(1024);
      max_th[q] = THRESHOLD_W'(1024);
    end
    weight[5] = WEIGHT_W'(9);
    reserve = '0;
    for (int i = 0; i < 3000; i++) begin
      @(negedge clk);
      offer(5, 300, 1'b0);
      @(negedge clk);
      sop_valid <= 1'b0;
    end
    repeat (LATENCY + 2) @(negedge clk);
    if (stored_average[5] < AVERAGE_W'(299 * 32768) || stored_average[5] > AVERAGE_W'(300 * 32768)) begin
      failures++;
      $display("ERROR average %0d after 3000 first cells at 300 cells", stored_average[5] / 32768);
    end
  endtask

  int unsigned seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    sop_valid = 1'b0;
    sop_queue = '0;
    sop_ect = 1'b0;
    free_cells = '0;
    for (int q = 0; q < QUEUES; q++) begin
      model_average[q] = 0;
      queue_length[q] = '0;
      last_sop[q] = -10;
    end
    model_lfsr = 16'hACE1;
    configure(1'b0);
    repeat (3) @(negedge clk);
    rst = 1'b0;
    steady_queue();
    random_phase(20000, 1'b0);
    random_phase(20000, 1'b1);
    for (int q = 0; q < QUEUES; q++) begin
      if (stored_average[q] != AVERAGE_W'(model_average[q])) begin
        failures++;
        $display("ERROR queue %0d average %0d, model %0d", q, stored_average[q], model_average[q]);
      end
    end
    $display("qm_aqm_tb seed %0d: %0d decisions, %0d drops (%0d by the LFSR), %0d marks, %0d failures", seed, decided,
             drops, random_drops, marks, failures);
    if (failures != 0 || decided == 0) begin
      $error("FAIL qm_aqm_tb");
    end else begin
      $display("PASS qm_aqm_tb");
    end
    $finish;
  end

endmodule
