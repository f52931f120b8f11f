// Scheduler, pointer chase, issue queue and credit counter.
module ibuf_dequeue
  import ibuf_pkg::*;
#(
  parameter int PRIOS = 4,
  localparam int QUEUES = 8 * PRIOS,
  localparam int PW = (PRIOS <= 2) ? 1 : (PRIOS <= 4) ? 2 : 3
) (
  input  logic                              clk_deq,
  input  logic                              clk_core,             // credit counter
  input  logic                              rst,
  input  logic                              scan_en,

  // EGRESS CREDIT
  input  logic                              tx_credit,
  output logic [CREDIT_W-1:0]               credits,

  // REGISTERS
  input  logic [QUEUES-1:0][QUANTUM_W-1:0]  quantum,
  input  logic                              quantum_pending,
  input  logic [QUEUE_W-1:0]                quantum_queue,
  input  logic [QUANTUM_W-1:0]              quantum_old,
  input  logic [QUANTUM_W-1:0]              quantum_new,
  output logic                              quantum_done,

  // QUEUE STATE
  input  logic [QUEUES-1:0]                 eligible,
  output logic                              grant_valid,
  output logic [QUEUE_W-1:0]                grant_queue,
  output logic [QUEUE_W-1:0]                head_queue,
  input  logic [CELL_W-1:0]                 head,
  input  logic [CELL_W-1:0]                 head_tail,
  output logic [QUEUE_W-1:0]                chase_queue,
  input  logic [CELL_W-1:0]                 chase_tail,
  input  pending_entry_t                    chase_pending,
  output logic                              head_write_valid,
  output logic [QUEUE_W-1:0]                head_write_queue,
  output logic [CELL_W-1:0]                 head_write_cell,
  output logic                              drain_valid,
  output logic [QUEUE_W-1:0]                drain_queue,
  output logic                              release_valid,
  output logic [QUEUE_W-1:0]                release_queue,

  // LINK MEMORY
  output logic                              link_read_enable,
  output logic [1:0][LINK_ADDRESS_W-1:0]    link_read_address,    // per link macro
  input  logic [1:0][LINK_WORD_W-1:0]       link_read_data,
  input  logic                              tail_write_valid,
  input  logic [CELL_W-1:0]                 tail_write_cell,
  input  link_entry_t                       tail_write_entry,

  // DISCARD LIST
  input  logic                              truncate_valid,
  input  logic [CELL_W-1:0]                 truncate_first,
  input  logic [CELL_W-1:0]                 truncate_tail,
  output logic                              free_empty,
  output logic [CELL_W-1:0]                 free_tail,

  // BANKS
  output logic                              read_request,
  output logic [CELL_W-1:0]                 read_cell,
  input  logic                              read_grant,
  output logic [BANKS-1:0]                  release_bank,
  output logic [ROW_W-1:0]                  release_row,
  output logic [BANKS-1:0]                  discard_bank,
  output logic [ROW_W-1:0]                  discard_row,

  // D3 ISSUE
  output logic                              issue_valid,
  output logic [BANK_W-1:0]                 issue_bank,
  output logic                              issue_sop,
  output logic                              issue_eop,
  output logic [BYTES_W-1:0]                issue_bytes,
  output logic [PORT_W-1:0]                 issue_port,
  output logic [PW-1:0]                     issue_prio,
  output logic                              issue_mark,

  // WAKE-UP
  input  logic                              arrival_wake,
  input  logic                              egress_busy,
  output logic                              deq_wake,
  output logic                              queue_wake,
  output logic [BANKS-1:0]                  release_wake
);

  localparam int ISSUE_DEPTH = 4;
  localparam int ISSUE_W = 2;

  typedef struct packed {
    logic               sop;
    logic               eop;
    logic               mark;
    logic [BYTES_W-1:0] bytes;
    logic [CELL_W-1:0]  location;
    logic [QUEUE_W-1:0] queue;
    logic [PORT_W-1:0]  port;
    logic [PRIO_W-1:0]  prio;
  } issue_t;

  // CREDITS
  logic                                     credit_return;

  // SCHEDULER
  logic [PORTS-1:0][PRIO_W-1:0]             current;
  logic [QUEUES-1:0][TURNS_W-1:0]           turns;                // turns still needed, 0 while above zero
  logic [QUEUES-1:0][QUANTUM_W-1:0]         rest;                 // deficit plus turns times quantum
  logic [PORT_W-1:0]                        turn;
  logic                                     slot_valid;
  logic                                     slot_new;
  logic [QUEUE_W-1:0]                       slot_queue;
  logic [PORT_W-1:0]                        slot_port;
  logic [PRIO_W-1:0]                        slot_prio;
  logic                                     charge_valid;
  logic [QUEUE_W-1:0]                       charge_queue;

  logic [PORTS-1:0]                         current_eligible;
  logic [PORTS-1:0][TURNS_W-1:0]            current_turns;
  logic [PORTS-1:0]                         ready;
  logic [PORTS-1:0]                         port_eligible;
  logic [PORTS-1:0]                         move;
  logic [QUEUES-1:0]                        candidate;
  logic [QUEUES-1:0]                        winner;
  logic [QUEUES-1:0]                        charge_here;
  logic [QUEUES-1:0]                        refill;
  logic [QUEUES-1:0]                        wrap;
  logic [QUEUES-1:0][TURNS_W-1:0]           owed;                 // turns with this cycle's charge
  logic [QUEUES-1:0][PRIOS-1:0][TURNS_W-1:0] after_win;           // turns left if the other queue wins
  logic [QUEUES-1:0][TURNS_W-1:0]           left;
  logic [PORTS-1:0][PRIO_W-1:0]             next_prio;
  logic [PORTS-1:0]                         next_found;
  logic [PORTS-1:0]                         serve;
  logic [PORTS-1:0][PRIO_W-1:0]             serve_prio;
  logic [PORTS-1:0]                         ahead;
  logic                                     grant;
  logic [PORT_W-1:0]                        grant_port;

  // CARRY-OVER
  localparam int CARRY_TURNS_W = 11;                              // signed turns of the new value
  localparam int CARRY_CELLS_W = 12;                              // signed cells not yet carried
  localparam int CARRY_SUM_W = 13;                                // signed rest before it is brought back
  localparam int UNIT_W = 8;                                      // one turn of an old value below 256
  localparam int CARRY_OWED_W = 10;                               // signed turns of the old value not yet carried

  logic                                     carry_walking;
  logic signed [CARRY_TURNS_W-1:0]          carry_turns;         // deficit carried so far, in turns of the new value
  logic [QUANTUM_W-1:0]                     carry_rest;          // and its rest
  logic signed [CARRY_CELLS_W-1:0]          carry_cells;         // cells still to carry
  logic signed [CARRY_OWED_W-1:0]           carry_owed;          // turns of the old value still to carry
  logic [2:0]                               unit_step;
  logic [UNIT_W-1:0]                        unit_turns;          // one turn of the old value in the new one
  logic [UNIT_W-1:0]                        unit_rest;
  logic                                     unit_ready;
  logic                                     unit_fits;           // the old value is below 256
  logic [2:0]                               unit_index;
  logic [1:0]                               unit_bits;
  logic [QUANTUM_W-1:0]                     unit_first;
  logic [QUANTUM_W-1:0]                     unit_second;
  logic [UNIT_W-1:0]                        unit_middle;
  logic                                     carry_late;          // last cycle's refill is still to join the old turns
  logic [TURNS_W-1:0]                       carry_late_owed;     // and the turns that the queue owed before it
  logic [TURNS_W-1:0]                       late_taken;
  logic [QUANTUM_W-1:0]                     old_full;
  logic [QUANTUM_W-1:0]                     new_full;
  logic [QUEUES-1:0]                        carry_here;
  logic [PORTS-1:0]                         port_small;          // a candidate of the port needs one turn at most
  logic [TURNS_W-1:0]                       live_turns;
  logic [QUANTUM_W-1:0]                     live_rest;
  logic                                     live_eligible;
  logic                                     live_refill;
  logic                                     live_small;
  logic                                     live_left_odd;
  logic                                     live_charge;
  logic                                     live_wrap;
  logic                                     live_one;            // a refill adds one turn
  logic                                     carry_synced;
  logic                                     carry_direct;        // this cycle's refill is carried at once
  logic                                     carry_zero;
  logic                                     carry_clear;
  logic                                     carry_lift;
  logic                                     carry_active;
  logic [CARRY_OWED_W-2:0]                  owed_size;
  logic [CARRY_OWED_W-2:0]                  owed_step;
  logic signed [CARRY_CELLS_W-1:0]          owed_cells;
  logic [CARRY_CELLS_W-2:0]                 cells_size;
  logic [CARRY_CELLS_W-2:0]                 cells_fits;
  logic [CARRY_TURNS_W-1:0]                 cells_step;
  logic signed [CARRY_CELLS_W-1:0]          cells_fold;
  logic                                     cells_small;
  logic signed [CARRY_SUM_W-1:0]            rest_sum     [2];
  logic [QUANTUM_W-1:0]                     next_rest    [2];
  logic signed [CARRY_TURNS_W-1:0]          next_turns   [2];
  logic [TURNS_W-1:0]                       load_turns;
  logic [QUANTUM_W-1:0]                     load_rest;
  logic [TURNS_W-1:0]                       load_one_turns;     // with a refill of one turn
  logic [QUANTUM_W-1:0]                     load_one_rest;
  logic [TURNS_W-1:0]                       load_none_turns;
  logic [QUANTUM_W:0]                       load_sum;
  logic [QUANTUM_W-1:0]                     load_none_rest;

  // CHASE
  logic                                     d2_valid;
  logic [CELL_W-1:0]                        d2_cell;
  logic                                     d2_sop;
  logic                                     d2_bypass;
  logic                                     d2_tail;
  link_entry_t                              d2_bypass_entry;
  logic                                     resume_valid;
  logic [CELL_W-1:0]                        resume_cell;
  logic [QUEUE_W-1:0]                       packet_queue;
  logic [PORT_W-1:0]                        packet_port;
  logic [PRIO_W-1:0]                        packet_prio;
  logic                                     packet_mark;

  logic [LINK_WORD_W-1:0]                   link_word;
  link_entry_t                              stored_entry;
  link_entry_t                              entry;
  logic                                     at_tail;
  logic                                     has_next;
  logic                                     entry_mark;
  logic                                     room;
  logic                                     continue_packet;
  logic                                     start_packet;
  logic                                     launch;
  logic                                     follow_next;
  logic                                     write_hit;
  logic [CELL_W-1:0]                        launch_cell;
  logic                                     chase_read;

  // DISCARD LIST
  logic [CELL_W-1:0]                        free_head;
  logic                                     walk_busy;           // link entry of walk_cell being read
  logic [CELL_W-1:0]                        walk_cell;
  logic                                     walk_last;
  logic                                     walk_want;
  logic                                     walk_read;
  logic [LINK_WORD_W-1:0]                   walk_word;
  link_entry_t                              walk_entry;
  logic                                     append_first;
  logic [BANKS-1:0]                         walk_wake;

  // ISSUE QUEUE
  issue_t [ISSUE_DEPTH-1:0]                 issue_entries;
  logic [ISSUE_W-1:0]                       issue_write;
  logic [ISSUE_W-1:0]                       issue_read;
  logic [ISSUE_W:0]                         issue_count;
  issue_t                                   pushed;
  issue_t                                   oldest;
  logic                                     oldest_valid;
  logic                                     retire;

  // CREDIT COUNTER
  // The credit input and counter run on the ungated clock, since a credit can arrive while the region sleeps.
  always_ff @(posedge clk_core) begin
    if (rst) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= tx_credit;
    end
  end

  logic clk_credits;

  ibuf_clock_gate u_reg_gate_credits (
    .clk         (clk_core),
    .enable      (rst || credit_return != issue_valid),
    .test_enable (scan_en),
    .clk_gated   (clk_credits)
  );

  always_ff @(posedge clk_credits) begin
    if (rst) begin
      credits <= '0;
    end else if (credit_return) begin
      credits <= credits + 1'b1;
    end else begin
      credits <= credits - 1'b1;
    end
  end

  // Cyclic order of a port's turns, starting after the current priority and ending with it
  function automatic logic visited_before(int first, int second, logic [PRIO_W-1:0] now);
    logic first_after;
    logic second_after;
    first_after = first > int'(now);
    second_after = second > int'(now);
    return (first_after && !second_after) || (first_after == second_after && first < second);
  endfunction

  // D0 PORT STATE
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      current_eligible[p] = 1'b0;
      current_turns[p] = '0;
      port_eligible[p] = 1'b0;
      for (int k = 0; k < PRIOS; k++) begin
        if (current[p] == PRIO_W'(k)) begin
          current_eligible[p] = eligible[p * PRIOS + k];
          current_turns[p] = turns[p * PRIOS + k];
        end
        port_eligible[p] = port_eligible[p] || eligible[p * PRIOS + k];
      end
      ready[p] = current_eligible[p] && (current_turns[p] == '0);
    end
  end

  // D0 MOVE
  // Each queue keeps its deficit as the number of turns it still needs to rise above zero and the rest, the deficit
  // plus those turns times its quantum. A port whose current queue cannot be served takes in one cycle all the turns
  // that the interface's rule takes before a queue rises above zero: the winner is the queue that needs the fewest
  // turns, the earlier in cyclic order from the current priority on (the current one last) on a tie. Every queue up
  // to the winner in that order takes the winner's count of turns, and the queues after it one turn fewer. The port
  // is served from the winner in the same cycle, so a move never costs a grant. A queue at QUANTUM 0 below zero never
  // wins.
  // The turns that each queue keeps if another queue wins are formed from the registers alone, beside the compares,
  // so that the winner only selects among them.
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      charge_here[q] = charge_valid && (charge_queue == QUEUE_W'(q));
      wrap[q] = charge_here[q] && (rest[q] == QUANTUM_W'(1));
      owed[q] = turns[q] + TURNS_W'(wrap[q]);
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < PRIOS; k++) begin
        for (int i = 0; i < PRIOS; i++) begin
          after_win[p * PRIOS + k][i] = owed[p * PRIOS + k] - turns[p * PRIOS + i] +
                                        TURNS_W'(visited_before(i, k, current[p]));
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      move[p] = !ready[p] && port_eligible[p];
      next_found[p] = 1'b0;
      next_prio[p] = current[p];
      for (int k = 0; k < PRIOS; k++) begin
        candidate[p * PRIOS + k] = eligible[p * PRIOS + k] && (quantum[p * PRIOS + k] != '0);
      end
      for (int k = 0; k < PRIOS; k++) begin
        winner[p * PRIOS + k] = candidate[p * PRIOS + k];
        for (int i = 0; i < PRIOS; i++) begin
          if (i != k && candidate[p * PRIOS + i]) begin
            if (turns[p * PRIOS + i] < turns[p * PRIOS + k] ||
                (turns[p * PRIOS + i] == turns[p * PRIOS + k] && visited_before(i, k, current[p]))) begin
              winner[p * PRIOS + k] = 1'b0;
            end
          end
        end
        if (winner[p * PRIOS + k]) begin
          next_found[p] = 1'b1;
          next_prio[p] = PRIO_W'(k);
        end
      end
      for (int k = 0; k < PRIOS; k++) begin
        left[p * PRIOS + k] = TURNS_W'(wrap[p * PRIOS + k]);
        for (int i = 0; i < PRIOS; i++) begin
          if (i != k && winner[p * PRIOS + i]) begin
            left[p * PRIOS + k] = after_win[p * PRIOS + k][i];
          end
        end
      end
      serve[p] = ready[p] || (move[p] && next_found[p]);
      serve_prio[p] = ready[p] ? current[p] : next_prio[p];
    end
  end

  // D0 CARRY-OVER
  // A write of QUANTUM reaches the queue's register only once the queue's deficit has been carried over into turns
  // of the new value, and then in the same cycle as the queue's turns and rest. The carry holds the deficit as a
  // carried part in turns and rest of the new value, plus cells, less turns of the old value times the old value. It
  // starts from the queue's turns and rest with nothing carried (one turn and a full rest of the new value). In each
  // cycle the highest power of two of the old turns moves into the cells, and either the largest power of two of the
  // new value that the cells hold moves into the carried turns, or cells under one turn of the new value move into the
  // carried rest, so a deficit of -132 is carried in ten cycles at most. The queue meanwhile keeps the old value:
  // a charge takes a cell from the carried rest, and the turns of a refill join the old turns still to carry in the
  // next cycle, by the turns that the queue's registers lost. While the port has a candidate that needs one turn at
  // most, a refill adds no turn or one, and its parity tells which; once one turn of the old value is known in turns
  // and rest of the new one (a division, two quotient bits a cycle), such a turn joins the carried part at once.
  // When nothing is left to carry and this cycle's refill joins the carried part, the queue takes the carried part
  // with this cycle's charge and refill. A queue with no complete packet holds a deficit of zero, and one above zero
  // holds it whole in the rest, so either keeps its deficit under the new value at once. The end and the register's
  // gate rest on the carry's registers and on no refill's turns, so they do not wait for the refill.
  always_comb begin
    old_full = (quantum_old == '0) ? QUANTUM_W'(1) : quantum_old;
    new_full = (quantum_new == '0) ? QUANTUM_W'(1) : quantum_new;
    for (int p = 0; p < PORTS; p++) begin
      port_small[p] = 1'b0;
      for (int k = 0; k < PRIOS; k++) begin
        port_small[p] = port_small[p] || (candidate[p * PRIOS + k] && (turns[p * PRIOS + k] <= TURNS_W'(1)));
      end
    end
    live_turns = '0;
    live_rest = '0;
    live_eligible = 1'b0;
    live_refill = 1'b0;
    live_small = 1'b0;
    live_left_odd = 1'b0;
    // A candidate takes turns whenever its port moves, so the refill test needs no winner.
    for (int q = 0; q < QUEUES; q++) begin
      carry_here[q] = quantum_queue == QUEUE_W'(q);
      live_turns = live_turns | ({TURNS_W{carry_here[q]}} & turns[q]);
      live_rest = live_rest | ({QUANTUM_W{carry_here[q]}} & rest[q]);
      live_eligible = live_eligible || (carry_here[q] && eligible[q]);
      live_refill = live_refill || (carry_here[q] && move[q / PRIOS] && candidate[q]);
      live_small = live_small || (carry_here[q] && port_small[q / PRIOS]);
      live_left_odd = live_left_odd || (carry_here[q] && left[q][0]);
    end
    live_charge = charge_valid && (charge_queue == quantum_queue);
    live_wrap = live_charge && (live_rest == QUANTUM_W'(1));
    // A refill of no turn or one, whose parity tells which, or last cycle's refill by the turns it took.
    live_one = live_refill && (live_turns[0] ^ live_wrap ^ live_left_odd);
    late_taken = carry_late ? carry_late_owed - live_turns : '0;

    // Old turns into cells
    owed_size = carry_owed[CARRY_OWED_W-1] ? (CARRY_OWED_W-1)'(-carry_owed) : carry_owed[CARRY_OWED_W-2:0];
    owed_step = '0;
    owed_cells = '0;
    for (int i = 0; i < CARRY_OWED_W - 1; i++) begin
      if (owed_size[i]) begin
        owed_step = (CARRY_OWED_W-1)'(1) << i;
        owed_cells = CARRY_CELLS_W'(old_full) << i;
      end
    end
    if (carry_owed[CARRY_OWED_W-1]) begin
      owed_cells = -owed_cells;
    end

    // Cells into the carried part
    cells_size = carry_cells[CARRY_CELLS_W-1] ? (CARRY_CELLS_W-1)'(-carry_cells) : carry_cells[CARRY_CELLS_W-2:0];
    cells_step = '0;
    cells_fold = '0;
    for (int i = 0; i < CARRY_CELLS_W - 1; i++) begin
      cells_fits[i] = (CARRY_CELLS_W-1)'(new_full) <= (cells_size >> i);
      if (cells_fits[i]) begin
        cells_step = CARRY_TURNS_W'(1) << i;
        cells_fold = CARRY_CELLS_W'(new_full) << i;
      end
    end
    cells_small = !cells_fits[0];
    if (cells_small) begin
      cells_fold = carry_cells;
    end else if (carry_cells[CARRY_CELLS_W-1]) begin
      cells_fold = -cells_fold;
    end

    // The carried part with this cycle's charge, without and with one turn of the old value, brought back into the
    // new value's rest. The sum lies between 1 - new_full and 3 x new_full - 2.
    for (int v = 0; v < 2; v++) begin
      logic signed [CARRY_TURNS_W-1:0] base_turns;
      logic signed [CARRY_SUM_W-1:0]   one_full;
      logic signed [CARRY_SUM_W-1:0]   two_full;
      one_full = signed'(CARRY_SUM_W'(new_full));
      two_full = one_full <<< 1;
      rest_sum[v] = CARRY_SUM_W'(carry_rest) - CARRY_SUM_W'(live_charge) +
                    (cells_small ? CARRY_SUM_W'(carry_cells) : '0) + (v == 1 ? CARRY_SUM_W'(unit_rest) : '0);
      base_turns = carry_turns - (v == 1 ? CARRY_TURNS_W'(unit_turns) : '0);
      if (!cells_small) begin
        base_turns = carry_cells[CARRY_CELLS_W-1] ? base_turns + signed'(cells_step) : base_turns - signed'(cells_step);
      end
      if (rest_sum[v] < signed'(CARRY_SUM_W'(1))) begin
        next_rest[v] = QUANTUM_W'(rest_sum[v] + one_full);
        next_turns[v] = base_turns + CARRY_TURNS_W'(1);
      end else if (rest_sum[v] > two_full) begin
        next_rest[v] = QUANTUM_W'(rest_sum[v] - two_full);
        next_turns[v] = base_turns - CARRY_TURNS_W'(2);
      end else if (rest_sum[v] > one_full) begin
        next_rest[v] = QUANTUM_W'(rest_sum[v] - one_full);
        next_turns[v] = base_turns - CARRY_TURNS_W'(1);
      end else begin
        next_rest[v] = QUANTUM_W'(rest_sum[v]);
        next_turns[v] = base_turns;
      end
    end

    // Ends: no complete packet (a deficit of zero), above zero, or all carried
    carry_synced = (carry_owed == '0) && (carry_cells == '0) && !carry_late;
    carry_direct = live_small && unit_ready && unit_fits;
    carry_clear = !live_eligible;
    carry_zero = live_turns == '0;
    carry_lift = (live_turns == TURNS_W'(1)) && !live_wrap;
    quantum_done = quantum_pending && carry_walking &&
                   (carry_clear || carry_zero || carry_synced && (!live_refill || carry_direct));
    carry_active = quantum_done && !rst && (carry_clear || !carry_zero || live_wrap);
    // The refill's parity comes late, so it makes the last choice.
    if (carry_clear || carry_zero) begin
      load_one_turns = TURNS_W'(1);
      load_one_rest = new_full;
      load_none_turns = TURNS_W'(1);
      load_none_rest = new_full;
    end else begin
      // All is carried (no cells), so only this cycle's charge and refill move the carried rest.
      load_sum = {1'b0, carry_rest} + (QUANTUM_W+1)'(unit_rest) - (QUANTUM_W+1)'(live_charge);
      if (load_sum == '0) begin
        load_one_turns = TURNS_W'(carry_turns) - TURNS_W'(unit_turns) + TURNS_W'(1);
        load_one_rest = new_full;
      end else if (load_sum > (QUANTUM_W+1)'(new_full)) begin
        load_one_turns = TURNS_W'(carry_turns) - TURNS_W'(unit_turns) - TURNS_W'(1);
        load_one_rest = QUANTUM_W'(load_sum - (QUANTUM_W+1)'(new_full));
      end else begin
        load_one_turns = TURNS_W'(carry_turns) - TURNS_W'(unit_turns);
        load_one_rest = QUANTUM_W'(load_sum);
      end
      if (carry_lift) begin
        load_one_turns = '0;
        load_one_rest = live_rest - QUANTUM_W'(live_charge);
      end
      if (live_charge && carry_rest == QUANTUM_W'(1)) begin
        load_none_turns = TURNS_W'(carry_turns) + TURNS_W'(1);
        load_none_rest = new_full;
      end else begin
        load_none_turns = TURNS_W'(carry_turns);
        load_none_rest = carry_rest - QUANTUM_W'(live_charge);
      end
    end
    load_turns = live_one ? load_one_turns : load_none_turns;
    load_rest = live_one ? load_one_rest : load_none_rest;

    // One turn of the old value in the new one: two quotient bits of old_full / new_full a cycle. A refill of one
    // turn joins the carried part only for an old value below 256, which covers every old value that can leave a
    // queue at or below zero after a turn (a deficit of -132 at least).
    unit_fits = old_full[QUANTUM_W-1:UNIT_W] == '0;
    unit_index = carry_walking ? unit_step : 3'd0;
    unit_bits = 2'((old_full[UNIT_W-1:0] << (2 * unit_index)) >> (UNIT_W - 2));
    unit_first = QUANTUM_W'({(carry_walking ? unit_rest : UNIT_W'(0)), unit_bits[1]});
    if (unit_first >= new_full) begin
      unit_middle = UNIT_W'(unit_first - new_full);
    end else begin
      unit_middle = UNIT_W'(unit_first);
    end
    unit_second = QUANTUM_W'({unit_middle, unit_bits[0]});
  end

  assign unit_ready = unit_step == 3'd4;

  always_ff @(posedge clk_deq) begin
    if (rst) begin
      carry_walking <= 1'b0;
    end else begin
      carry_walking <= quantum_pending && !quantum_done;
    end
  end

  logic clk_carry_part;
  logic clk_carry_left;
  logic clk_carry_unit;
  logic clk_carry_late;

  ibuf_clock_gate u_reg_gate_carry_part (
    .clk         (clk_deq),
    .enable      (rst || quantum_pending),
    .test_enable (scan_en),
    .clk_gated   (clk_carry_part)
  );

  ibuf_clock_gate u_reg_gate_carry_left (
    .clk         (clk_deq),
    .enable      (rst || quantum_pending),
    .test_enable (scan_en),
    .clk_gated   (clk_carry_left)
  );

  ibuf_clock_gate u_reg_gate_carry_late (
    .clk         (clk_deq),
    .enable      (rst || quantum_pending),
    .test_enable (scan_en),
    .clk_gated   (clk_carry_late)
  );

  ibuf_clock_gate u_reg_gate_carry_unit (
    .clk         (clk_deq),
    .enable      (rst || quantum_pending && !(carry_walking && unit_ready)),
    .test_enable (scan_en),
    .clk_gated   (clk_carry_unit)
  );

  always_ff @(posedge clk_carry_part) begin
    if (rst || !carry_walking) begin
      carry_turns <= CARRY_TURNS_W'(1);
      carry_rest <= new_full;
    end else if (carry_direct && live_one) begin
      carry_turns <= next_turns[1];
      carry_rest <= next_rest[1];
    end else begin
      carry_turns <= next_turns[0];
      carry_rest <= next_rest[0];
    end
  end

  always_ff @(posedge clk_carry_left) begin
    if (rst || !carry_walking) begin
      carry_cells <= CARRY_CELLS_W'(live_rest) - CARRY_CELLS_W'(live_charge);
      carry_owed <= CARRY_OWED_W'(live_turns);
    end else begin
      carry_cells <= carry_cells - cells_fold - owed_cells;
      carry_owed <= carry_owed - (carry_owed[CARRY_OWED_W-1] ? -CARRY_OWED_W'(owed_step) : CARRY_OWED_W'(owed_step)) -
                    CARRY_OWED_W'(late_taken);
    end
  end

  // A refill that does not join the carried part joins the old turns a cycle later, by the turns it took.
  always_ff @(posedge clk_carry_late) begin
    if (rst) begin
      carry_late <= 1'b0;
      carry_late_owed <= '0;
    end else begin
      carry_late <= live_refill && !(carry_walking && carry_direct);
      carry_late_owed <= live_turns + TURNS_W'(live_wrap);
    end
  end

  always_ff @(posedge clk_carry_unit) begin
    if (rst) begin
      unit_step <= '0;
      unit_turns <= '0;
      unit_rest <= '0;
    end else begin
      unit_step <= unit_index + 3'd1;
      unit_turns <= {(carry_walking ? unit_turns[UNIT_W-3:0] : (UNIT_W-2)'(0)), unit_first >= new_full,
                     unit_second >= new_full};
      unit_rest <= (unit_second >= new_full) ? UNIT_W'(unit_second - new_full) : UNIT_W'(unit_second);
    end
  end

  // D0 GRANT
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      ahead[p] = serve[p] && (PORT_W'(p) >= turn);
    end
    grant = !slot_valid && (|serve);
    grant_port = '0;
    for (int p = PORTS - 1; p >= 0; p--) begin
      if (serve[p]) begin
        grant_port = PORT_W'(p);
      end
    end
    for (int p = PORTS - 1; p >= 0; p--) begin
      if (ahead[p]) begin
        grant_port = PORT_W'(p);
      end
    end
  end

  always_ff @(posedge clk_deq) begin
    if (rst) begin
      turn <= '0;
    end else if (grant) begin
      turn <= grant_port + 1'b1;
    end
  end

  always_ff @(posedge clk_deq) begin
    if (rst) begin
      slot_valid <= 1'b0;
      slot_new <= 1'b0;
    end else begin
      slot_new <= grant;
      if (grant) begin
        slot_valid <= 1'b1;
      end else if (start_packet) begin
        slot_valid <= 1'b0;
      end
    end
  end

  logic clk_slot;

  ibuf_clock_gate u_reg_gate_slot (
    .clk         (clk_deq),
    .enable      (rst || grant),
    .test_enable (scan_en),
    .clk_gated   (clk_slot)
  );

  always_ff @(posedge clk_slot) begin
    if (rst) begin
      slot_queue <= '0;
      slot_port <= '0;
      slot_prio <= '0;
    end else begin
      slot_queue <= QUEUE_W'(grant_port) * QUEUE_W'(PRIOS) + QUEUE_W'(serve_prio[grant_port]);
      slot_port <= grant_port;
      slot_prio <= serve_prio[grant_port];
    end
  end

  assign grant_valid = slot_new;
  assign grant_queue = slot_queue;

  // DEFICITS
  always_ff @(posedge clk_deq) begin
    if (rst) begin
      current <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (move[p] && next_found[p]) begin
          current[p] <= next_prio[p];
        end
      end
    end
  end

  // A queue without a complete packet holds a deficit of zero, also against the late charges of its last packet. A
  // charge that takes the rest to zero owes one more turn. At QUANTUM 0 the rest starts again at 1, which keeps the
  // queue below zero for good.
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    for (genvar k = 0; k < PRIOS; k++) begin : g_prio
      localparam int INDEX = p * PRIOS + k;

      logic                 clear;
      logic                 load_here;
      logic [QUANTUM_W-1:0] full_rest;
      logic                 clk_deficit;

      assign clear = rst || !eligible[INDEX];
      assign refill[INDEX] = move[p] && next_found[p] && candidate[INDEX];
      assign load_here = carry_active && carry_here[INDEX];
      assign full_rest = (quantum[INDEX] == '0) ? QUANTUM_W'(1) : quantum[INDEX];

      ibuf_clock_gate u_reg_gate_deficit (
        .clk         (clk_deq),
        .enable      (clear || refill[INDEX] || charge_here[INDEX] || carry_walking && carry_here[INDEX]),
        .test_enable (scan_en),
        .clk_gated   (clk_deficit)
      );

      always_ff @(posedge clk_deficit) begin
        if (clear && !load_here) begin
          turns[INDEX] <= TURNS_W'(1);
          rest[INDEX] <= full_rest;
        end else begin
          turns[INDEX] <= (refill[INDEX] && !load_here) ? left[INDEX] : load_here ? load_turns : owed[INDEX];
          rest[INDEX] <= load_here ? load_rest :
                         wrap[INDEX] ? full_rest : rest[INDEX] - QUANTUM_W'(charge_here[INDEX]);
        end
      end
    end
  end

  // D2 ENTRY
  // The entry comes from the link write that hit the address at D1, from the pending entry when the cell was its
  // queue's tail at D1, and from the link macro otherwise. A tail at D1 that gets no link write then is still the
  // tail at D2.
  assign chase_queue = packet_queue;
  assign link_word = link_read_data[d2_cell[CELL_W-1]];
  assign stored_entry = link_entry_t'(link_word[d2_cell[1:0]*LINK_W +: LINK_W]);

  always_comb begin
    if (d2_bypass) begin
      entry = d2_bypass_entry;
    end else if (d2_tail) begin
      entry = {chase_pending.field, chase_pending.eop, CELL_W'(0)};
    end else begin
      entry = stored_entry;
    end
  end

  assign has_next = d2_bypass || !d2_tail;
  assign entry_mark = d2_sop ? entry.field[FLAG_MARK] : packet_mark;

  assign head_write_valid = d2_valid && entry.eop && has_next;
  assign head_write_queue = packet_queue;
  assign head_write_cell = entry.next;
  assign drain_valid = d2_valid && entry.eop && !has_next;
  assign drain_queue = packet_queue;

  always_ff @(posedge clk_deq) begin
    if (rst) begin
      packet_mark <= 1'b0;
    end else if (d2_valid && d2_sop) begin
      packet_mark <= entry.field[FLAG_MARK];
    end
  end

  // D1 LAUNCH
  // One cell a cycle: the next pointer leaving the link macro is the next read address. The next packet of the same
  // queue starts at the EOP's next pointer, because its head is written only at the end of this cycle.
  assign room = (issue_count + ISSUE_W'(d2_valid)) < (ISSUE_W + 1)'(ISSUE_DEPTH);
  assign continue_packet = d2_valid && !entry.eop;
  assign start_packet = room && !continue_packet && !resume_valid && slot_valid;
  assign launch = room && (continue_packet || resume_valid || slot_valid);

  assign follow_next = continue_packet || (!resume_valid && d2_valid && has_next && (slot_queue == packet_queue));

  always_comb begin
    if (follow_next) begin
      launch_cell = entry.next;
    end else if (resume_valid) begin
      launch_cell = resume_cell;
    end else begin
      launch_cell = head;
    end
  end

  assign head_queue = slot_queue;

  // The compares run on each candidate address and are then selected, so the macro's output meets only one of
  // them. A next pointer taken at an EOP belongs to the slot's queue, which is then the chased queue.
  always_comb begin
    if (follow_next) begin
      at_tail = entry.next == chase_tail;
      write_hit = entry.next == tail_write_cell;
    end else if (resume_valid) begin
      at_tail = resume_cell == chase_tail;
      write_hit = resume_cell == tail_write_cell;
    end else begin
      at_tail = head == head_tail;
      write_hit = head == tail_write_cell;
    end
  end
  // LINK READ
  // The chase reads the macro of its cell, and the discard list's walk reads the other macro in the same cycle or
  // either macro when the chase is idle. The chase never waits for the walk.
  assign chase_read = room && (d2_valid || resume_valid || slot_valid);
  assign link_read_enable = chase_read || walk_want;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      if (chase_read && (launch_cell[CELL_W-1] == 1'(m))) begin
        link_read_address[m] = launch_cell[CELL_W-2 -: LINK_ADDRESS_W];
      end else begin
        link_read_address[m] = free_head[CELL_W-2 -: LINK_ADDRESS_W];
      end
    end
  end

  always_ff @(posedge clk_deq) begin
    if (rst) begin
      d2_valid <= 1'b0;
      resume_valid <= 1'b0;
    end else begin
      d2_valid <= launch;
      resume_valid <= !room && (continue_packet || resume_valid);
    end
  end

  logic clk_packet;

  ibuf_clock_gate u_reg_gate_packet (
    .clk         (clk_deq),
    .enable      (rst || start_packet),
    .test_enable (scan_en),
    .clk_gated   (clk_packet)
  );

  always_ff @(posedge clk_packet) begin
    if (rst) begin
      packet_queue <= '0;
      packet_port <= '0;
      packet_prio <= '0;
    end else begin
      packet_queue <= slot_queue;
      packet_port <= slot_port;
      packet_prio <= slot_prio;
    end
  end

  always_ff @(posedge clk_deq) begin
    d2_cell <= launch_cell;
    d2_sop <= start_packet;
    d2_bypass <= tail_write_valid && write_hit;
    d2_tail <= at_tail;
    d2_bypass_entry <= tail_write_entry;
  end

  logic clk_resume;

  ibuf_clock_gate u_reg_gate_resume (
    .clk         (clk_deq),
    .enable      (continue_packet),
    .test_enable (scan_en),
    .clk_gated   (clk_resume)
  );

  always_ff @(posedge clk_resume) begin
    resume_cell <= entry.next;
  end

  // ISSUE QUEUE
  always_comb begin
    pushed.sop = d2_sop;
    pushed.eop = entry.eop;
    pushed.mark = entry_mark;
    pushed.bytes = (entry.eop && !d2_sop) ? entry.field : '1;
    pushed.location = d2_cell;
    pushed.queue = packet_queue;
    pushed.port = packet_port;
    pushed.prio = packet_prio;
  end

  // Each entry is split in two gated halves, as it is wider than one gate may take.
  localparam int ISSUE_LOW_W = $bits(issue_t) / 2;

  for (genvar i = 0; i < ISSUE_DEPTH; i++) begin : g_issue
    logic clk_issue_low;
    logic clk_issue_high;

    ibuf_clock_gate u_reg_gate_issue_low (
      .clk         (clk_deq),
      .enable      (d2_valid && issue_write == ISSUE_W'(i)),
      .test_enable (scan_en),
      .clk_gated   (clk_issue_low)
    );

    ibuf_clock_gate u_reg_gate_issue_high (
      .clk         (clk_deq),
      .enable      (d2_valid && issue_write == ISSUE_W'(i)),
      .test_enable (scan_en),
      .clk_gated   (clk_issue_high)
    );

    always_ff @(posedge clk_issue_low) begin
      issue_entries[i][ISSUE_LOW_W-1:0] <= pushed[ISSUE_LOW_W-1:0];
    end

    always_ff @(posedge clk_issue_high) begin
      issue_entries[i][$bits(issue_t)-1:ISSUE_LOW_W] <= pushed[$bits(issue_t)-1:ISSUE_LOW_W];
    end
  end

  always_ff @(posedge clk_deq) begin
    if (rst) begin
      issue_write <= '0;
      issue_read <= '0;
      issue_count <= '0;
    end else begin
      if (d2_valid) begin
        issue_write <= issue_write + 1'b1;
      end
      if (retire) begin
        issue_read <= issue_read + 1'b1;
      end
      if (d2_valid && !retire) begin
        issue_count <= issue_count + 1'b1;
      end else if (retire && !d2_valid) begin
        issue_count <= issue_count - 1'b1;
      end
    end
  end

  // D3 ISSUE
  assign oldest = issue_entries[issue_read];
  assign oldest_valid = issue_count != '0;
  assign read_request = oldest_valid && (credits != '0);
  assign read_cell = oldest.location;
  assign issue_valid = read_request && read_grant;
  assign retire = issue_valid;

  assign issue_bank = oldest.location[CELL_W-1 -: BANK_W];
  assign issue_sop = oldest.sop;
  assign issue_eop = oldest.eop;
  assign issue_bytes = oldest.bytes;
  assign issue_port = oldest.port;
  assign issue_prio = PW'(oldest.prio);
  assign issue_mark = oldest.mark;

  // RELEASE
  // The freed cell is registered, so the free map, the length and the deficit take it one cycle after D3.
  always_ff @(posedge clk_deq) begin
    if (rst) begin
      release_valid <= 1'b0;
      release_bank <= '0;
      charge_valid <= 1'b0;
    end else begin
      release_valid <= retire;
      release_bank <= retire ? (BANKS'(1) << issue_bank) : '0;
      charge_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk_deq) begin
    release_queue <= oldest.queue;
    release_row <= oldest.location[ROW_W-1:0];
  end

  assign charge_queue = release_queue;

  // DISCARD LIST
  // Truncated packets wait here, chained through their link entries, until their cells are freed. The tail's entry
  // is written by the enqueue when the next packet is appended. A walk reads the head's entry, frees the head in the
  // next cycle and follows the pointer, so it frees one cell in two cycles. The tail is freed without a read.
  assign walk_last = !free_empty && !walk_busy && (free_head == free_tail);
  assign walk_want = !free_empty && !walk_busy && (free_head != free_tail);
  assign walk_read = walk_want && !(chase_read && (launch_cell[CELL_W-1] == free_head[CELL_W-1]));
  assign walk_word = link_read_data[walk_cell[CELL_W-1]];
  assign walk_entry = link_entry_t'(walk_word[walk_cell[1:0]*LINK_W +: LINK_W]);
  assign append_first = truncate_valid && (free_empty || walk_last);

  always_ff @(posedge clk_deq) begin
    if (rst) begin
      free_empty <= 1'b1;
      walk_busy <= 1'b0;
    end else begin
      walk_busy <= walk_read;
      if (append_first) begin
        free_empty <= 1'b0;
      end else if (walk_last) begin
        free_empty <= 1'b1;
      end
    end
  end

  logic clk_free_head;
  logic clk_free_tail;
  logic clk_walk;

  ibuf_clock_gate u_reg_gate_free_head (
    .clk         (clk_deq),
    .enable      (append_first || walk_busy),
    .test_enable (scan_en),
    .clk_gated   (clk_free_head)
  );

  ibuf_clock_gate u_reg_gate_free_tail (
    .clk         (clk_deq),
    .enable      (truncate_valid),
    .test_enable (scan_en),
    .clk_gated   (clk_free_tail)
  );

  ibuf_clock_gate u_reg_gate_walk (
    .clk         (clk_deq),
    .enable      (walk_want),
    .test_enable (scan_en),
    .clk_gated   (clk_walk)
  );

  always_ff @(posedge clk_free_head) begin
    if (append_first) begin
      free_head <= truncate_first;
    end else begin
      free_head <= walk_entry.next;
    end
  end

  always_ff @(posedge clk_free_tail) begin
    free_tail <= truncate_tail;
  end

  always_ff @(posedge clk_walk) begin
    walk_cell <= free_head;
  end

  // DISCARD RELEASE
  // The freed cell is registered like a sent one, and goes to its bank's bitmap.
  always_ff @(posedge clk_deq) begin
    if (rst) begin
      discard_bank <= '0;
    end else begin
      if (walk_busy) begin
        discard_bank <= BANKS'(1) << walk_cell[CELL_W-1 -: BANK_W];
      end else if (walk_last) begin
        discard_bank <= BANKS'(1) << free_head[CELL_W-1 -: BANK_W];
      end else begin
        discard_bank <= '0;
      end
    end
  end

  always_ff @(posedge clk_deq) begin
    discard_row <= walk_busy ? walk_cell[ROW_W-1:0] : free_head[ROW_W-1:0];
  end

  // WAKE-UP
  always_comb begin
    queue_wake = (|eligible) || slot_valid || slot_new || d2_valid || resume_valid || oldest_valid;
    deq_wake = queue_wake || arrival_wake || egress_busy || !free_empty || walk_busy || (|discard_bank);
    for (int b = 0; b < BANKS; b++) begin
      walk_wake[b] = (walk_busy && (walk_cell[CELL_W-1 -: BANK_W] == BANK_W'(b))) ||
                     (walk_last && (free_head[CELL_W-1 -: BANK_W] == BANK_W'(b)));
      release_wake[b] = (oldest_valid && (issue_bank == BANK_W'(b))) || walk_wake[b];
    end
  end

endmodule
