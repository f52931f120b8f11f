// Toggle request and acknowledge bridge between the AHB slave and the core-side registers.
module ibuf_reg_bridge
  import ibuf_pkg::*;
(
  // HCLK SIDE
  input  logic                clk_h,
  input  logic                hrst_n,
  input  logic                core_active_hclk,     // core_rst_n high, at hclk
  input  logic                scan_en,
  input  logic                request,
  input  logic                request_write,
  input  logic [11:2]         request_address,
  input  logic [31:0]         request_data,
  output logic                answer,
  output logic [31:0]         answer_data,

  // CORE SIDE
  input  logic                clk_core,
  input  logic                rst,
  input  logic                hrst_n_core,          // hrst_n high, at core_clk
  output logic                access_valid,
  output logic                access_write,
  output logic [11:2]         access_address,
  output logic [31:0]         access_data,
  input  logic                access_hold,          // access waits for the registers
  input  logic [31:0]         qm_read_data,
  input  logic [31:0]         deq_read_data,
  input  logic [31:0]         counter_read_data,
  input  logic [FREE_W-1:0]   free_cells,
  input  logic [CREDIT_W-1:0] credits,
  output logic                access_wake
);

  // HELD REQUEST
  // Address and data stay in these registers until the answer toggle returns, so the core side reads them stable.
  logic        request_toggle_q;
  logic        in_flight_q;
  logic        held_write_q;
  logic [11:2] held_address_q;
  logic [31:0] held_data_q;
  logic        answer_toggle_hclk;
  logic        answer_toggle_q;
  logic [31:0] answer_data_q;

  always_ff @(posedge clk_h) begin
    if (!hrst_n || !core_active_hclk) begin
      request_toggle_q <= 1'b0;
      in_flight_q <= 1'b0;
    end else if (request) begin
      request_toggle_q <= !request_toggle_q;
      in_flight_q <= 1'b1;
    end else if (answer) begin
      in_flight_q <= 1'b0;
    end
  end

  logic clk_held_address;
  logic clk_held_data_low;
  logic clk_held_data_high;

  ibuf_clock_gate u_reg_gate_held_address (
    .clk         (clk_h),
    .enable      (request),
    .test_enable (scan_en),
    .clk_gated   (clk_held_address)
  );

  ibuf_clock_gate u_reg_gate_held_data_low (
    .clk         (clk_h),
    .enable      (request),
    .test_enable (scan_en),
    .clk_gated   (clk_held_data_low)
  );

  ibuf_clock_gate u_reg_gate_held_data_high (
    .clk         (clk_h),
    .enable      (request),
    .test_enable (scan_en),
    .clk_gated   (clk_held_data_high)
  );

  always_ff @(posedge clk_held_address) begin
    held_write_q <= request_write;
    held_address_q <= request_address;
  end

  always_ff @(posedge clk_held_data_low) begin
    held_data_q[15:0] <= request_data[15:0];
  end

  always_ff @(posedge clk_held_data_high) begin
    held_data_q[31:16] <= request_data[31:16];
  end

  ibuf_sync u_answer_sync (
    .clk (clk_h),
    .d   (answer_toggle_q),
    .q   (answer_toggle_hclk)
  );

  assign answer = in_flight_q && answer_toggle_hclk == request_toggle_q;
  assign answer_data = answer_data_q;

  // CORE SIDE
  // The core half runs on the ungated clock, so an access takes the same number of cycles whether or not the
  // register regions are awake. An access that the registers hold stays valid until they take it.
  logic request_toggle_core;
  logic bridge_rst;
  logic seen_q;
  logic request_new;
  logic access_q;
  logic collect_q;

  ibuf_sync u_request_sync (
    .clk (clk_core),
    .d   (request_toggle_q),
    .q   (request_toggle_core)
  );

  assign bridge_rst = rst || !hrst_n_core;
  assign request_new = request_toggle_core != seen_q;

  always_ff @(posedge clk_core) begin
    if (bridge_rst) begin
      seen_q <= 1'b0;
      access_q <= 1'b0;
      collect_q <= 1'b0;
      answer_toggle_q <= 1'b0;
    end else begin
      seen_q <= request_toggle_core;
      access_q <= request_new || access_q && access_hold;
      collect_q <= access_q && !access_hold;
      if (collect_q) begin
        answer_toggle_q <= seen_q;
      end
    end
  end

  // ACCESS
  logic        access_write_q;
  logic [11:2] access_address_q;
  logic [31:0] access_data_q;

  logic        clk_access_address;
  logic        clk_access_data_low;
  logic        clk_access_data_high;

  ibuf_clock_gate u_reg_gate_access_address (
    .clk         (clk_core),
    .enable      (request_new),
    .test_enable (scan_en),
    .clk_gated   (clk_access_address)
  );

  ibuf_clock_gate u_reg_gate_access_data_low (
    .clk         (clk_core),
    .enable      (request_new),
    .test_enable (scan_en),
    .clk_gated   (clk_access_data_low)
  );

  ibuf_clock_gate u_reg_gate_access_data_high (
    .clk         (clk_core),
    .enable      (request_new),
    .test_enable (scan_en),
    .clk_gated   (clk_access_data_high)
  );

  always_ff @(posedge clk_access_address) begin
    access_write_q <= held_write_q;
    access_address_q <= held_address_q;
  end

  always_ff @(posedge clk_access_data_low) begin
    access_data_q[15:0] <= held_data_q[15:0];
  end

  always_ff @(posedge clk_access_data_high) begin
    access_data_q[31:16] <= held_data_q[31:16];
  end

  assign access_valid = access_q;
  assign access_write = access_write_q;
  assign access_address = access_address_q;
  assign access_data = access_data_q;

  // STATUS AND ANSWER
  logic [31:0] status_q;
  logic        clk_status_low;
  logic        clk_status_high;
  logic [31:0] status_next;
  logic        clk_answer_data_low;
  logic        clk_answer_data_high;
  logic [31:0] answer_word;

  always_comb begin
    status_next = '0;
    if (!access_write_q && access_address_q == 10'h002) begin
      status_next = 32'(free_cells);
    end else if (!access_write_q && access_address_q == 10'h003) begin
      status_next = 32'(credits);
    end
  end

  ibuf_clock_gate u_reg_gate_status_low (
    .clk         (clk_core),
    .enable      (bridge_rst || access_q),
    .test_enable (scan_en),
    .clk_gated   (clk_status_low)
  );

  ibuf_clock_gate u_reg_gate_status_high (
    .clk         (clk_core),
    .enable      (bridge_rst || access_q),
    .test_enable (scan_en),
    .clk_gated   (clk_status_high)
  );

  always_ff @(posedge clk_status_low) begin
    if (bridge_rst) begin
      status_q[15:0] <= '0;
    end else begin
      status_q[15:0] <= status_next[15:0];
    end
  end

  always_ff @(posedge clk_status_high) begin
    if (bridge_rst) begin
      status_q[31:16] <= '0;
    end else begin
      status_q[31:16] <= status_next[31:16];
    end
  end

  assign answer_word = status_q | qm_read_data | deq_read_data | counter_read_data;

  ibuf_clock_gate u_reg_gate_answer_data_low (
    .clk         (clk_core),
    .enable      (collect_q),
    .test_enable (scan_en),
    .clk_gated   (clk_answer_data_low)
  );

  ibuf_clock_gate u_reg_gate_answer_data_high (
    .clk         (clk_core),
    .enable      (collect_q),
    .test_enable (scan_en),
    .clk_gated   (clk_answer_data_high)
  );

  always_ff @(posedge clk_answer_data_low) begin
    answer_data_q[15:0] <= answer_word[15:0];
  end

  always_ff @(posedge clk_answer_data_high) begin
    answer_data_q[31:16] <= answer_word[31:16];
  end

  // WAKE-UP
  // A request wakes every register region one edge before its access lands.
  assign access_wake = request_new;

endmodule
