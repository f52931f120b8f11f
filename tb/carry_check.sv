// White-box check of the carry-over of a write of QUANTUM, a second top beside the bench in the project's own
// quantum_write runs (tests/quantum_write_run.sh). The sign-off's bench stays outside the design, so this check is not
// part of it.
//
// At the end of each carry-over the written queue's deficit under the new value must be the deficit that the old
// value's own update of that cycle gives (no complete packet: zero), with a rest of 1 to the new value while the
// queue is at or below zero, and the register must hold the new value. The check reads the dequeue's deficit
// registers and its per-queue update terms, not the carry's own registers. It also counts the cycles of carry-overs
// in which the written queue took turns, and the carry-overs that hrst_n ended unmade, and prints the counts at the
// end of the run for the run script.
module ibuf_carry_check;

  int checked = 0;
  int failures = 0;
  int cycles = 0;
  int turn_cycles = 0;
  int turn_streak = 0;
  int longest_streak = 0;
  int abandoned = 0;

  initial begin
    wait (cirebon_ibuf_tb.clocks_set);
    forever begin
      @(negedge cirebon_ibuf_tb.core_clk);
      if (cirebon_ibuf_tb.core_rst_n === 1'b1 && cirebon_ibuf_tb.dut.u_dequeue.rst === 1'b0 &&
          cirebon_ibuf_tb.dut.u_dequeue.quantum_pending === 1'b1) begin
        int q;
        cycles++;
        q = int'(cirebon_ibuf_tb.dut.u_dequeue.quantum_queue);
        if (cirebon_ibuf_tb.dut.u_dequeue.refill[q] === 1'b1 &&
            cirebon_ibuf_tb.dut.u_dequeue.left[q] != cirebon_ibuf_tb.dut.u_dequeue.owed[q]) begin
          turn_cycles++;
          turn_streak++;
          if (turn_streak > longest_streak)
            longest_streak = turn_streak;
        end else begin
          turn_streak = 0;
        end
        if (cirebon_ibuf_tb.dut.u_regs_deq.g_quantum.quantum_abandon === 1'b1 &&
            cirebon_ibuf_tb.dut.u_dequeue.quantum_done !== 1'b1)
          abandoned++;
      end else begin
        turn_streak = 0;
      end
      if (cirebon_ibuf_tb.core_rst_n === 1'b1 && cirebon_ibuf_tb.dut.u_dequeue.rst === 1'b0 &&
          cirebon_ibuf_tb.dut.u_dequeue.quantum_done === 1'b1) begin
        int q;
        longint old_full;
        longint new_full;
        longint next_turns;
        longint next_rest;
        longint expected;
        longint loaded;
        longint turns;
        longint rest;
        q = int'(cirebon_ibuf_tb.dut.u_dequeue.quantum_queue);
        old_full = (cirebon_ibuf_tb.dut.u_dequeue.quantum_old == 0) ? 1 :
                   longint'(cirebon_ibuf_tb.dut.u_dequeue.quantum_old);
        new_full = (cirebon_ibuf_tb.dut.u_dequeue.quantum_new == 0) ? 1 :
                   longint'(cirebon_ibuf_tb.dut.u_dequeue.quantum_new);
        if (cirebon_ibuf_tb.dut.u_dequeue.eligible[q] !== 1'b1) begin
          expected = 0;
        end else begin
          next_turns = (cirebon_ibuf_tb.dut.u_dequeue.refill[q] === 1'b1) ?
                       longint'(cirebon_ibuf_tb.dut.u_dequeue.left[q]) :
                       longint'(cirebon_ibuf_tb.dut.u_dequeue.owed[q]);
          next_rest = (cirebon_ibuf_tb.dut.u_dequeue.wrap[q] === 1'b1) ? old_full :
                      longint'(cirebon_ibuf_tb.dut.u_dequeue.rest[q]) -
                      longint'(cirebon_ibuf_tb.dut.u_dequeue.charge_here[q]);
          expected = (next_turns == 0) ? next_rest : next_rest - next_turns * old_full;
        end
        @(negedge cirebon_ibuf_tb.core_clk);
        turns = longint'(cirebon_ibuf_tb.dut.u_dequeue.turns[q]);
        rest = longint'(cirebon_ibuf_tb.dut.u_dequeue.rest[q]);
        loaded = (turns == 0) ? rest : rest - turns * new_full;
        checked++;
        if (loaded != expected || (turns > 0 && (rest < 1 || rest > new_full)) || (turns == 0 && rest < 1)) begin
          failures++;
          cirebon_ibuf_tb.fail($sformatf("carry-over of QUANTUM[%0d] from %0d to %0d: turns %0d and rest %0d, %s",
                                         q, old_full, new_full, turns, rest,
                                         $sformatf("a deficit of %0d where the old value's update gives %0d", loaded,
                                                   expected)));
        end
        if (cirebon_ibuf_tb.dut.quantum[q] != cirebon_ibuf_tb.dut.u_dequeue.quantum_new) begin
          failures++;
          cirebon_ibuf_tb.fail($sformatf("carry-over of QUANTUM[%0d]: the register holds %0d after its end, %s %0d",
                                         q, cirebon_ibuf_tb.dut.quantum[q], "expected",
                                         cirebon_ibuf_tb.dut.u_dequeue.quantum_new));
        end
      end
    end
  end

  final
    $display("carry check: %0d carry-overs checked, %0d failed; %0d of %0d carry-over cycles with turns taken, %s",
             checked, failures, turn_cycles, cycles,
             $sformatf("%0d in a row at most; %0d ended unmade by hrst_n", longest_streak, abandoned));

endmodule
