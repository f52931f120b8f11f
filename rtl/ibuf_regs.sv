// Configuration registers beside their consumer, either the queue manager's set or the quanta.
module ibuf_regs
  import ibuf_pkg::*;
#(
  parameter int PRIOS = 4,
  parameter bit QUANTUM_SET = 1'b0,
  localparam int QUEUES = 8 * PRIOS
) (
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,

  // REGISTER ACCESS
  input  logic                                 access_valid,
  input  logic                                 access_write,
  input  logic [11:2]                          access_address,
  input  logic [31:0]                          access_data,
  output logic [31:0]                          read_data,

  // GLOBAL
  output logic                                 clock_gate_off,
  output logic                                 ecn_off,
  output logic [FREE_W-1:0]                    reserve,

  // PER QUEUE
  output logic [QUEUES-1:0][THRESHOLD_W-1:0]   min_th,
  output logic [QUEUES-1:0][THRESHOLD_W-1:0]   max_th,
  output logic [QUEUES-1:0][PROBABILITY_W-1:0] max_p,
  output logic [QUEUES-1:0][PROBABILITY_W-1:0] slope,
  output logic [QUEUES-1:0][WEIGHT_W-1:0]      weight,
  output logic [QUEUES-1:0][LENGTH_W-1:0]      limit,
  output logic [QUEUES-1:0][THRESHOLD_W-1:0]   xoff,
  output logic [QUEUES-1:0][THRESHOLD_W-1:0]   xon,
  output logic [QUEUES-1:0][QUANTUM_W-1:0]     quantum,

  // QUANTUM CARRY-OVER
  output logic                                 access_hold,
  output logic                                 quantum_pending,
  output logic                                 quantum_busy,
  output logic [QUEUE_W-1:0]                   quantum_queue,
  output logic [QUANTUM_W-1:0]                 quantum_old,
  output logic [QUANTUM_W-1:0]                 quantum_new,
  input  logic                                 quantum_done
);

  // SLOTS
  localparam logic [2:0] SLOT_MIN_TH = 3'd0;
  localparam logic [2:0] SLOT_MAX_TH = 3'd1;
  localparam logic [2:0] SLOT_PROB = 3'd2;
  localparam logic [2:0] SLOT_WEIGHT = 3'd3;
  localparam logic [2:0] SLOT_LIMIT = 3'd4;
  localparam logic [2:0] SLOT_PAUSE = 3'd5;
  localparam logic [2:0] SLOT_QUANTUM = 3'd6;

  // ADDRESS DECODE
  logic [5:0]  queue;
  logic [2:0]  slot;
  logic        queue_block;
  logic        global_block;
  logic        write;
  logic [31:0] read_word;

  assign queue = access_address[10:5];
  assign slot = access_address[4:2];
  assign queue_block = access_address[11] && queue < 6'(QUEUES);
  assign global_block = access_address[11:5] == '0;
  assign write = access_valid && access_write;

  if (QUANTUM_SET) begin : g_quantum

    // The quanta are padded to 64 queues, so the read index never passes the end of the array.
    logic [63:0][QUANTUM_W-1:0] quantum_padded;
    logic [QUANTUM_W-1:0]       read_quantum;
    logic                       quantum_write;
    logic                       quantum_accept;
    logic                       quantum_taken;
    logic                       quantum_abandon;
    logic                       clk_pending_old;
    logic                       clk_pending_new;

    // PENDING WRITE
    // A write of QUANTUM waits here until the scheduler has carried the queue's deficit over into turns of the new
    // value, and reaches the queue's register in that cycle. The bridge holds the access, and so its answer, until
    // then. The taken flag keeps the held access from being taken twice. A held access ends early only when hrst_n
    // abandons it, and the write then ends unmade, so the queue keeps its value and its deficit. A write is taken only
    // once no other is pending.
    assign quantum_write = write && queue_block && slot == SLOT_QUANTUM;
    assign quantum_accept = quantum_write && !quantum_taken && !quantum_pending;
    assign quantum_abandon = quantum_taken && !access_valid;
    assign access_hold = quantum_write && (!quantum_taken || quantum_pending);
    assign quantum_busy = quantum_pending || quantum_taken;

    always_ff @(posedge clk) begin
      if (rst) begin
        quantum_pending <= 1'b0;
        quantum_taken <= 1'b0;
      end else begin
        quantum_pending <= quantum_accept || quantum_pending && !quantum_done && !quantum_abandon;
        quantum_taken <= access_valid && (quantum_accept || quantum_taken);
      end
    end

    ibuf_clock_gate u_reg_gate_pending_old (
      .clk         (clk),
      .enable      (rst || quantum_accept),
      .test_enable (scan_en),
      .clk_gated   (clk_pending_old)
    );

    ibuf_clock_gate u_reg_gate_pending_new (
      .clk         (clk),
      .enable      (rst || quantum_accept),
      .test_enable (scan_en),
      .clk_gated   (clk_pending_new)
    );

    always_ff @(posedge clk_pending_old) begin
      if (rst) begin
        quantum_queue <= '0;
        quantum_old <= '0;
      end else begin
        quantum_queue <= QUEUE_W'(queue);
        quantum_old <= read_quantum;
      end
    end

    always_ff @(posedge clk_pending_new) begin
      if (rst) begin
        quantum_new <= '0;
      end else begin
        quantum_new <= access_data[QUANTUM_W-1:0];
      end
    end

    // QUANTA
    for (genvar q = 0; q < QUEUES; q++) begin : g_queue
      logic clk_quantum;

      ibuf_clock_gate u_reg_gate_quantum (
        .clk         (clk),
        .enable      (rst || quantum_done && quantum_queue == QUEUE_W'(q)),
        .test_enable (scan_en),
        .clk_gated   (clk_quantum)
      );

      always_ff @(posedge clk_quantum) begin
        if (rst) begin
          quantum[q] <= QUANTUM_W'(16);
        end else begin
          quantum[q] <= quantum_new;
        end
      end
    end

    // READ
    assign quantum_padded = (64 * QUANTUM_W)'(quantum);
    assign read_quantum = quantum_padded[queue];

    always_comb begin
      read_word = '0;
      if (queue_block && slot == SLOT_QUANTUM) begin
        read_word = 32'(read_quantum);
      end
    end

    assign clock_gate_off = 1'b0;
    assign ecn_off = 1'b0;
    assign reserve = '0;
    assign min_th = '0;
    assign max_th = '0;
    assign max_p = '0;
    assign slope = '0;
    assign weight = '0;
    assign limit = '0;
    assign xoff = '0;
    assign xon = '0;

  end else begin : g_queue_manager

    // GLOBAL
    always_ff @(posedge clk) begin
      if (rst) begin
        clock_gate_off <= 1'b0;
        ecn_off <= 1'b0;
      end else if (write && global_block && slot == 3'd0) begin
        clock_gate_off <= access_data[0];
        ecn_off <= access_data[1];
      end
    end

    logic clk_reserve;

    ibuf_clock_gate u_reg_gate_reserve (
      .clk         (clk),
      .enable      (rst || write && global_block && slot == 3'd1),
      .test_enable (scan_en),
      .clk_gated   (clk_reserve)
    );

    always_ff @(posedge clk_reserve) begin
      if (rst) begin
        reserve <= FREE_W'(512);
      end else begin
        reserve <= access_data[FREE_W-1:0];
      end
    end

    // PER QUEUE
    // Each field that a write loads whole has a clock gate of its own. The weight is too narrow for one and keeps
    // its enable on D.
    for (genvar q = 0; q < QUEUES; q++) begin : g_queue
      logic queue_write;
      logic clk_min_th;
      logic clk_max_th;
      logic clk_max_p;
      logic clk_slope;
      logic clk_limit;
      logic clk_pause;

      assign queue_write = write && queue_block && queue == 6'(q);

      ibuf_clock_gate u_reg_gate_min_th (
        .clk         (clk),
        .enable      (rst || queue_write && slot == SLOT_MIN_TH),
        .test_enable (scan_en),
        .clk_gated   (clk_min_th)
      );

      ibuf_clock_gate u_reg_gate_max_th (
        .clk         (clk),
        .enable      (rst || queue_write && slot == SLOT_MAX_TH),
        .test_enable (scan_en),
        .clk_gated   (clk_max_th)
      );

      ibuf_clock_gate u_reg_gate_max_p (
        .clk         (clk),
        .enable      (rst || queue_write && slot == SLOT_PROB),
        .test_enable (scan_en),
        .clk_gated   (clk_max_p)
      );

      ibuf_clock_gate u_reg_gate_slope (
        .clk         (clk),
        .enable      (rst || queue_write && slot == SLOT_PROB),
        .test_enable (scan_en),
        .clk_gated   (clk_slope)
      );

      ibuf_clock_gate u_reg_gate_limit (
        .clk         (clk),
        .enable      (rst || queue_write && slot == SLOT_LIMIT),
        .test_enable (scan_en),
        .clk_gated   (clk_limit)
      );

      ibuf_clock_gate u_reg_gate_pause (
        .clk         (clk),
        .enable      (rst || queue_write && slot == SLOT_PAUSE),
        .test_enable (scan_en),
        .clk_gated   (clk_pause)
      );

      // THRESHOLDS
      always_ff @(posedge clk_min_th) begin
        if (rst) begin
          min_th[q] <= THRESHOLD_W'(1024);
        end else begin
          min_th[q] <= access_data[THRESHOLD_W-1:0];
        end
      end

      always_ff @(posedge clk_max_th) begin
        if (rst) begin
          max_th[q] <= THRESHOLD_W'(1024);
        end else begin
          max_th[q] <= access_data[THRESHOLD_W-1:0];
        end
      end

      // PROBABILITY
      always_ff @(posedge clk_max_p) begin
        if (rst) begin
          max_p[q] <= '0;
        end else begin
          max_p[q] <= access_data[15:0];
        end
      end

      always_ff @(posedge clk_slope) begin
        if (rst) begin
          slope[q] <= '0;
        end else begin
          slope[q] <= access_data[31:16];
        end
      end

      // WEIGHT
      always_ff @(posedge clk) begin
        if (rst) begin
          weight[q] <= WEIGHT_W'(9);
        end else if (queue_write && slot == SLOT_WEIGHT) begin
          weight[q] <= access_data[WEIGHT_W-1:0];
        end
      end

      // LIMIT
      always_ff @(posedge clk_limit) begin
        if (rst) begin
          limit[q] <= LENGTH_W'(1024);
        end else begin
          limit[q] <= access_data[LENGTH_W-1:0];
        end
      end

      // PAUSE THRESHOLDS
      always_ff @(posedge clk_pause) begin
        if (rst) begin
          xoff[q] <= THRESHOLD_W'(11'h7FF);
          xon[q] <= '0;
        end else begin
          xoff[q] <= access_data[THRESHOLD_W-1:0];
          xon[q] <= access_data[16 +: THRESHOLD_W];
        end
      end
    end

    // The fields are padded to 64 queues, so the read index never passes the end of an array.
    logic [63:0][THRESHOLD_W-1:0]   min_th_padded;
    logic [63:0][THRESHOLD_W-1:0]   max_th_padded;
    logic [63:0][PROBABILITY_W-1:0] max_p_padded;
    logic [63:0][PROBABILITY_W-1:0] slope_padded;
    logic [63:0][WEIGHT_W-1:0]      weight_padded;
    logic [63:0][LENGTH_W-1:0]      limit_padded;
    logic [63:0][THRESHOLD_W-1:0]   xoff_padded;
    logic [63:0][THRESHOLD_W-1:0]   xon_padded;

    assign min_th_padded = (64 * THRESHOLD_W)'(min_th);
    assign max_th_padded = (64 * THRESHOLD_W)'(max_th);
    assign max_p_padded = (64 * PROBABILITY_W)'(max_p);
    assign slope_padded = (64 * PROBABILITY_W)'(slope);
    assign weight_padded = (64 * WEIGHT_W)'(weight);
    assign limit_padded = (64 * LENGTH_W)'(limit);
    assign xoff_padded = (64 * THRESHOLD_W)'(xoff);
    assign xon_padded = (64 * THRESHOLD_W)'(xon);

    always_comb begin
      read_word = '0;
      if (global_block && slot == 3'd0) begin
        read_word = 32'({ecn_off, clock_gate_off});
      end
      if (global_block && slot == 3'd1) begin
        read_word = 32'(reserve);
      end
      if (queue_block) begin
        case (slot)
          SLOT_MIN_TH: begin
            read_word = 32'(min_th_padded[queue]);
          end
          SLOT_MAX_TH: begin
            read_word = 32'(max_th_padded[queue]);
          end
          SLOT_PROB: begin
            read_word = {slope_padded[queue], max_p_padded[queue]};
          end
          SLOT_WEIGHT: begin
            read_word = 32'(weight_padded[queue]);
          end
          SLOT_LIMIT: begin
            read_word = 32'(limit_padded[queue]);
          end
          SLOT_PAUSE: begin
            read_word = {5'd0, xon_padded[queue], 5'd0, xoff_padded[queue]};
          end
          default: begin
          end
        endcase
      end
    end

    assign quantum = '0;
    assign access_hold = 1'b0;
    assign quantum_pending = 1'b0;
    assign quantum_busy = 1'b0;
    assign quantum_queue = '0;
    assign quantum_old = '0;
    assign quantum_new = '0;

  end

  // READ DATA
  logic [31:0] read_data_q;
  logic        clk_read_data_low;
  logic        clk_read_data_high;

  ibuf_clock_gate u_reg_gate_read_data_low (
    .clk         (clk),
    .enable      (rst || access_valid),
    .test_enable (scan_en),
    .clk_gated   (clk_read_data_low)
  );

  ibuf_clock_gate u_reg_gate_read_data_high (
    .clk         (clk),
    .enable      (rst || access_valid),
    .test_enable (scan_en),
    .clk_gated   (clk_read_data_high)
  );

  always_ff @(posedge clk_read_data_low) begin
    if (rst || access_write) begin
      read_data_q[15:0] <= '0;
    end else begin
      read_data_q[15:0] <= read_word[15:0];
    end
  end

  always_ff @(posedge clk_read_data_high) begin
    if (rst || access_write) begin
      read_data_q[31:16] <= '0;
    end else begin
      read_data_q[31:16] <= read_word[31:16];
    end
  end

  assign read_data = read_data_q;

endmodule
