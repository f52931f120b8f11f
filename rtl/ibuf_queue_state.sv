// Per-queue pointers, lengths, packet counts and averages.
module ibuf_queue_state
  import ibuf_pkg::*;
#(
  parameter int PRIOS = 4,
  localparam int QUEUES = 8 * PRIOS
) (
  input  logic                                clk_qm,
  input  logic                                rst,
  input  logic                                scan_en,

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
  input  logic [CELL_W-1:0]                   truncate_first,
  input  logic [CELL_W-1:0]                   truncate_prev_tail,
  input  logic [FIELD_W-1:0]                  truncate_prev_field,
  input  logic [PACKET_COUNT_W-1:0]           truncate_cells,

  // DEQUEUE PORT
  input  logic                                grant_valid,
  input  logic [QUEUE_W-1:0]                  grant_queue,
  input  logic [QUEUE_W-1:0]                  head_queue,
  output logic [CELL_W-1:0]                   head,
  output logic [CELL_W-1:0]                   head_tail,
  input  logic [QUEUE_W-1:0]                  chase_queue,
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

  logic [QUEUES-1:0][CELL_W-1:0]    heads;
  logic [QUEUES-1:0][CELL_W-1:0]    tails;
  pending_entry_t [QUEUES-1:0]      pendings;
  logic [QUEUES-1:0]                drained;
  logic [QUEUES-1:0][LENGTH_W-1:0]  lengths;
  logic [QUEUES-1:0][PACKETS_W-1:0] packets;
  logic [QUEUES-1:0]                several;     // more than one complete packet
  logic [QUEUES-1:0][AVERAGE_W-1:0] averages;

  logic [QUEUES-1:0] store_here;
  logic [QUEUES-1:0] truncate_here;
  logic [QUEUES-1:0] grant_here;
  logic [QUEUES-1:0] head_write_here;
  logic [QUEUES-1:0] drain_here;
  logic [QUEUES-1:0] release_here;
  logic [QUEUES-1:0] average_here;
  logic [QUEUES-1:0] packet_closed;
  logic [QUEUES-1:0] restore_here;
  logic [QUEUES-1:0] late_hit_here;
  logic [QUEUES-1:0] late_here;
  logic              cut_empty;
  logic [CELL_W-1:0] truncate_head;
  logic              late_valid;       // cut of the previous cycle
  logic [QUEUE_W-1:0] late_queue;
  logic [CELL_W-1:0] late_first;
  logic [PACKET_COUNT_W-1:0] late_cells;
  logic [LENGTH_W-1:0] late_length;
  logic [LENGTH_W-1:0] cut_length;
  logic [CELL_W-1:0] tail_data;
  pending_entry_t    pending_data;
  logic              counted_valid;
  logic [QUEUE_W-1:0] counted_queue;
  logic [QUEUES-1:0] counted_here;
  logic [QUEUES-1:0][LENGTH_W-1:0]  lengths_up;
  logic [QUEUES-1:0][LENGTH_W-1:0]  lengths_down;
  logic [QUEUES-1:0][PACKETS_W-1:0] packets_up;
  logic [QUEUES-1:0][PACKETS_W-1:0] packets_down;

  // READ PORTS
  // Queue numbers at or above QUEUES read zero, so an idle index never carries an unknown value.
  assign average = (average_queue < QUEUE_W'(QUEUES)) ? averages[average_queue] : '0;
  assign length = (average_queue < QUEUE_W'(QUEUES)) ? lengths[average_queue] : '0;
  assign arrival_tail = (arrival_queue < QUEUE_W'(QUEUES)) ? tails[arrival_queue] : '0;
  assign arrival_pending = (arrival_queue < QUEUE_W'(QUEUES)) ? pendings[arrival_queue] : '0;
  assign arrival_drained = (arrival_queue < QUEUE_W'(QUEUES)) ? drained[arrival_queue] : 1'b1;
  assign head = (head_queue < QUEUE_W'(QUEUES)) ? heads[head_queue] : '0;
  assign head_tail = (head_queue < QUEUE_W'(QUEUES)) ? tails[head_queue] : '0;
  assign chase_tail = (chase_queue < QUEUE_W'(QUEUES)) ? tails[chase_queue] : '0;
  assign chase_pending = (chase_queue < QUEUE_W'(QUEUES)) ? pendings[chase_queue] : '0;
  assign truncate_head = (truncate_queue < QUEUE_W'(QUEUES)) ? heads[truncate_queue] : '0;
  assign late_length = (late_queue < QUEUE_W'(QUEUES)) ? lengths[late_queue] : '0;
  assign queue_length = lengths;

  // WRITE DECODE
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      store_here[q] = store_valid && (arrival_queue == QUEUE_W'(q));
      truncate_here[q] = truncate_valid && (truncate_queue == QUEUE_W'(q));
      grant_here[q] = grant_valid && (grant_queue == QUEUE_W'(q));
      head_write_here[q] = head_write_valid && (head_write_queue == QUEUE_W'(q));
      drain_here[q] = drain_valid && (drain_queue == QUEUE_W'(q));
      release_here[q] = release_valid && (release_queue == QUEUE_W'(q));
      average_here[q] = average_write_valid && (average_write_queue == QUEUE_W'(q));
      counted_here[q] = counted_valid && (counted_queue == QUEUE_W'(q));
      packet_closed[q] = store_here[q] && store_entry.eop;
      restore_here[q] = truncate_here[q] && !cut_empty;
      late_here[q] = late_valid && (late_queue == QUEUE_W'(q));
      late_hit_here[q] = late_here[q] && head_write_here[q] && (head_write_cell == late_first);
    end
  end

  // TRUNCATION
  // A truncated packet is always the last in its queue. It is cut off by restoring the tail and its entry from
  // before the packet, or by draining the queue when the head has reached the packet. A chase that read the old
  // tail's link entry in the cycle of the cut moves the head onto the packet one cycle later, which drains the
  // queue too.
  assign cut_empty = (truncate_head == truncate_first) ||
                     (head_write_valid && (head_write_queue == truncate_queue) && (head_write_cell == truncate_first));

  always_ff @(posedge clk_qm) begin
    if (rst) begin
      late_valid <= 1'b0;
    end else begin
      late_valid <= truncate_valid;
    end
  end

  // The queue and count go to the length, the first cell to the head compares, so each has its own gate.
  logic clk_late;
  logic clk_late_first;

  ibuf_clock_gate u_reg_gate_late (
    .clk         (clk_qm),
    .enable      (truncate_valid),
    .test_enable (scan_en),
    .clk_gated   (clk_late)
  );

  ibuf_clock_gate u_reg_gate_late_first (
    .clk         (clk_qm),
    .enable      (truncate_valid),
    .test_enable (scan_en),
    .clk_gated   (clk_late_first)
  );

  always_ff @(posedge clk_late) begin
    late_queue <= truncate_queue;
    late_cells <= truncate_cells;
  end

  always_ff @(posedge clk_late_first) begin
    late_first <= truncate_first;
  end

  // The packet's cells leave the length a cycle after the cut, a cycle in which no cell of the queue is counted in.
  assign cut_length = late_length - LENGTH_W'(late_cells) - LENGTH_W'(release_valid && (release_queue == late_queue));

  // A truncation never comes with a store, so one data bus loads the tail of either.
  assign tail_data = truncate_valid ? truncate_prev_tail : store_cell;
  assign pending_data = truncate_valid ? {truncate_prev_field, 1'b1} : store_entry;

  // DRAINED FLAG
  always_ff @(posedge clk_qm) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (rst) begin
        drained[q] <= 1'b1;
      end else if (store_here[q]) begin
        drained[q] <= 1'b0;
      end else if (drain_here[q] || (truncate_here[q] && cut_empty) || late_hit_here[q]) begin
        drained[q] <= 1'b1;
      end
    end
  end

  // STEPPED COUNTS
  // The counts one up and one down are formed from the flops, so the late store decision only selects between them.
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      lengths_up[q] = lengths[q] + 1'b1;
      lengths_down[q] = lengths[q] - 1'b1;
      packets_up[q] = packets[q] + 1'b1;
      packets_down[q] = packets[q] - 1'b1;
    end
  end

  // COUNTED STORE
  // A stored cell is counted a cycle after its store, as a freed one is, which keeps the length off the path of the
  // store decision.
  always_ff @(posedge clk_qm) begin
    if (rst) begin
      counted_valid <= 1'b0;
    end else begin
      counted_valid <= store_valid;
    end
  end

  always_ff @(posedge clk_qm) begin
    counted_queue <= arrival_queue;
  end

  // PER QUEUE
  for (genvar q = 0; q < QUEUES; q++) begin : g_queue
    logic clk_tail;
    logic clk_head;
    logic clk_length;
    logic clk_packets;
    logic clk_average_low;
    logic clk_average_high;
    logic head_from_store;

    assign head_from_store = store_here[q] && (drained[q] || drain_here[q]);

    ibuf_clock_gate u_reg_gate_tail (
      .clk         (clk_qm),
      .enable      (store_here[q] || restore_here[q]),
      .test_enable (scan_en),
      .clk_gated   (clk_tail)
    );

    ibuf_clock_gate u_reg_gate_head (
      .clk         (clk_qm),
      .enable      (head_from_store || head_write_here[q]),
      .test_enable (scan_en),
      .clk_gated   (clk_head)
    );

    ibuf_clock_gate u_reg_gate_length (
      .clk         (clk_qm),
      .enable      (rst || late_here[q] || counted_here[q] != release_here[q]),
      .test_enable (scan_en),
      .clk_gated   (clk_length)
    );

    ibuf_clock_gate u_reg_gate_packets (
      .clk         (clk_qm),
      .enable      (rst || packet_closed[q] != grant_here[q]),
      .test_enable (scan_en),
      .clk_gated   (clk_packets)
    );

    ibuf_clock_gate u_reg_gate_average_low (
      .clk         (clk_qm),
      .enable      (rst || average_here[q]),
      .test_enable (scan_en),
      .clk_gated   (clk_average_low)
    );

    ibuf_clock_gate u_reg_gate_average_high (
      .clk         (clk_qm),
      .enable      (rst || average_here[q]),
      .test_enable (scan_en),
      .clk_gated   (clk_average_high)
    );

    // TAIL AND PENDING ENTRY
    always_ff @(posedge clk_tail) begin
      tails[q] <= tail_data;
      pendings[q] <= pending_data;
    end

    // HEAD
    // An arrival in the cycle that the chase drains the queue becomes the new head.
    always_ff @(posedge clk_head) begin
      if (head_from_store) begin
        heads[q] <= store_cell;
      end else begin
        heads[q] <= head_write_cell;
      end
    end

    // LENGTH
    always_ff @(posedge clk_length) begin
      if (rst) begin
        lengths[q] <= '0;
      end else if (late_here[q]) begin
        lengths[q] <= cut_length;
      end else if (counted_here[q]) begin
        lengths[q] <= lengths_up[q];
      end else begin
        lengths[q] <= lengths_down[q];
      end
    end

    // COMPLETE PACKETS
    // The eligible and several flags are kept beside the count so that the scheduler reads flops only.
    always_ff @(posedge clk_packets) begin
      if (rst) begin
        packets[q] <= '0;
        eligible[q] <= 1'b0;
        several[q] <= 1'b0;
      end else if (packet_closed[q]) begin
        packets[q] <= packets_up[q];
        eligible[q] <= 1'b1;
        several[q] <= eligible[q];
      end else begin
        packets[q] <= packets_down[q];
        eligible[q] <= several[q];
        several[q] <= (packets[q] > PACKETS_W'(2));
      end
    end

    // AVERAGE
    always_ff @(posedge clk_average_low) begin
      if (rst) begin
        averages[q][12:0] <= '0;
      end else begin
        averages[q][12:0] <= average_write_value[12:0];
      end
    end

    always_ff @(posedge clk_average_high) begin
      if (rst) begin
        averages[q][AVERAGE_W-1:13] <= '0;
      end else begin
        averages[q][AVERAGE_W-1:13] <= average_write_value[AVERAGE_W-1:13];
      end
    end
  end

endmodule
