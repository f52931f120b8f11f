Bench clocks, workload and second-draw tests
============================================

The 1.1 bench derived mac_clk, hclk and scan_clk from ``+period_ns`` and built its clocks from relative delays, so at
core_clk 833.3 ps every run would have driven mac_clk at 1.125 GHz, hclk at 480 MHz and scan_clk at 8.33 ns, and
core_clk itself at 834 ps. Its workload offered 646 million cells a second, below the 750 million that the pipeline
takes at 833.3 ps. Four survivors of the second mutant draw were listed as reachable by a short test. This record
covers the mainline bench that answers these points. The verification plan (Clocks, Workload, Mutant draws on the
mainline bench, Probe at the speed grade's clocks) describes it.

What changed
------------

- Each clock has its own period, with core_clk from ``+period_ns``. Edges lie on an absolute picosecond grid, every
  period is held at an exact ratio to core_clk's, and the offsets keep asynchronous edges apart by half their common
  grid step or 100 ps. A run prints its least separations and fails if two edges share a picosecond.
- The old offsets kept only core_clk's pairs apart. At 1.0 ns, 24 of their 600 draws put mac_clk and hclk edges on
  the same picosecond.
- The workload offers 766 million cells a second (32-cell packets, random priorities, half ECT) with the AQM band on
  every queue. Its bar is five cells in eight core cycles at the run's own period, counted exactly over a window that
  starts and ends at the same credit phase and pipeline occupancy. The run also fails if the window's offer is not
  above the egress rate or if no packet of the window was dropped or marked. Both ends of the window are now taken at
  a falling edge. Taken at the rising edge, the pipeline model's count of that edge raced with the window's own
  sample, and two seeds measured 4,801 cycles for 4,800.
- ``power.from_ns`` and ``power.to_ns`` in the common sign-off configuration name the window's
  ``steady_from_ns`` and ``steady_to_ns``, so power is taken over the steady state rather than the whole run.
- New tests: two rounds of averages kept apart in ``aqm``, every port's drop flag and ``ORPHANS`` at 0 in the
  reset sweeps of ``resets``, and single packets into an idle block in ``gating``. ``jumbo`` takes the same bar as the
  workload.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.1 bench (commit 434f721)
     - mainline bench
   * - workload offer (million cells a second)
     - 646.6, from 96-byte packets
     - 766.2 measured in the window
   * - ``bench_egress_gbps`` at 1.0 ns, 833.3 ps
     - 160, not run
     - 160.0, 192.0
   * - second draw, all and control
     - 25 of 30, 18 of 20
     - 27 of 30, 19 of 20
   * - default draw, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - coverage, lines and branches
     - 833 of 833, 340 of 345
     - 833 of 833, 340 of 345
   * - twelve runs, simulated and Verilator time
     - 268 us, 5.1 s (``head-bench``)
     - 282 us, 4.6 s (``bench-base``)

Runs
----

``bench-base`` is the mainline check at 1.0 ns, with SIGNOFF PARTIAL and every selected check passing:

.. code-block:: text

   signoff run signoff/cirebon_ibuf.toml --only lock,design,bench,coverage,faults -j 4 --out build/h_bench/base

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 23 s
   PASS  bench        18 of 18 items passed, 188 s
   PASS  coverage     3 of 3 items passed, 191 s
   PASS  faults       2 of 2 items passed, 256 s
         pass eco1_privilege_bit_swapped: caught by bench:run/test=workload: ... got ERROR, expected OKAY
         pass eco1_refusal_dropped: caught by bench:run/test=ahb: ... got OKAY, expected ERROR

``bench-probe-0833`` is the same bench check on a scratch copy with core_clk at 0.8333 ns in design.json. The copy
was made from ``git archive HEAD`` with the mainline's ``tb/`` and common configuration, and the command ran in it:

.. code-block:: text

   git archive HEAD | tar -x -C build/h_bench/probe      (then tb/, the common configuration and core_clk 0.8333)
   signoff run signoff/cirebon_ibuf.toml --only design,bench -j 4 --out /var/cache/cirebon-ibuf/build/h_bench/probe-run -v

   PASS  bench        18 of 18 items passed, 91 s
         pass clock/core_clk: period_ns is 0.8333; the runs applied 0.8333 ns
         pass clock/mac_clk: period_ns is 1.0667; the runs applied 1.067 ns
   figures: ... bench_egress_gbps=192 ... bench_jumbo_gbps_limit_256=192 rtl_simulation_s=4.888

``bench-mut-seed2`` and ``bench-mut-default`` are the two mutant draws (``--only mutants -j 4``, with and without
``--seed 2``). The second draw passes both bars:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 467 s
         note: survivor 3 (all): rtl/ibuf_enqueue.sv:214: u_enqueue.stage[23] stuck at 1
         note: survivor 16 (all): rtl/ibuf_gate_ctrl.sv:44: u_gate_ctrl.rst_cnt inverted in 'forced || rst_cnt' ...
         note: survivor 18 (all): rtl/ibuf_clock_gate.sv:9: u_cg_bank0.test_enable stuck at 1 at pin SE of ...
         note: survivor 95 (control): rtl/ibuf_counters.sv:77: bit 15 of the value after 'end else if (step) begin' ...

The default draw keeps its figures and its three survivors, which act only near 2^30 or 2^32 - 1 events on one
counter:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 462 s
         note: survivor 21 (all): rtl/ibuf_counters.sv:71: u_counters.g_count[25].high_q[14] stuck at 0 ...
         note: survivor 23 (all): rtl/ibuf_counters.sv:82: u_counters.g_count[12].step stuck at 0 as the condition ...
         note: survivor 99 (control): rtl/ibuf_counters.sv:69: '!(low_full_q && high_full_q)' stuck at 1 in ...

``head-mut-seed2`` is the second draw on a copy of commit 434f721, the 1.1 bench, which gave the seven survivors of
the verification plan's list. ``clock-seeds`` ran seeds 1 to 400 of a local Verilator build at both clock sets for the
least separations. ``workload-seeds`` ran the workload on a temporary copy of the bench that took its packet length,
priorities, ECT share, reserve and AQM settings as plusargs, over 20 to 100 seeds at each clock set. With 64-cell
packets, every packet ECT and the default reserve, one seed of 40 fell short at each clock set (12 at 1.0 ns, 28 at
833.3 ps). With AQM that dropped at one stored packet, or with each port on one priority, up to 12 of 20 seeds fell
short at 833.3 ps. With the chosen settings all of seeds 1 to 100 passed at both clock sets, and at 833.3 ps the
fewest drops and marks in a window was 1.

Mutant all 3 survives although the 1.1 plan listed it as reachable: it is the valid bit of E1, and holding it only
keeps the qm and deq gates open. With the new clocks but the old tests, some clock phases already exposed mutants 1
and 109: mutant 1 failed ``aqm`` at seed 1 only of seeds 1 to 8, and mutant 109 failed ``gating`` at four of seeds 1
to 6 at 1.0 ns. With the new tests they failed at each of seeds 1 to 8 at both clock sets, and mutant 6 failed
``resets`` at each of seeds 1 to 6.

``bench-power`` is the power check alone on the mainline layout at 1.0 ns. It read the new window:

.. code-block:: text

   signoff run signoff/cirebon_ibuf.toml --only power -j 4 --out build/h_bench/power

   PASS  power        6 of 6 items passed, 401 s
         pass total: 110.1 mW on the run test=workload, mode func, corner TT
         pass period/mac_clk: the workload test=workload runs mac_clk at 1.0667 ns, and the mode func signs it off ...
         note: activity is counted from 4529 to 8529 ns of the run's 10499.6

The recorded power of release 1.0, 105.4 mW over the whole workload run, is not comparable: the layout, the traffic
and the window all differ. The next full sign-off of the mainline will move ``power_mw`` and the static drop from
their recorded values, so the record must be renewed with it.

``head-bench`` is the design and bench check on the copy of commit 434f721, for the figures of the 1.1 bench
(``rtl_simulation_s`` 5.124 there against 4.636 in ``bench-base``, on a machine shared with layout runs).

The bench then had one comment reworded and one line wrapped. Run ``bench-final`` repeated the design and bench
checks on the final files at 1.0 ns, and both passed.

``power-probe-0833`` is the power check alone at 833.3 ps on the mainline layout, in a scratch copy whose design.json
gives core_clk 0.8333 ns and whose functional constraints give it 833.3 ps, with ``-D build`` naming the mainline's
build folder. The sign-off lets other clocks run slower than their constraints but never faster. At 833.3 ps the bench
holds mac_clk at 1,066.624 ps (32:25) against the constraints' 1,066.667 ps, and the check accepted it:

.. code-block:: text

   PASS  power        6 of 6 items passed, 434 s
         note: activity is counted from 4521 to 8527 ns of the run's 10247.8
   figures: power_mw=120.95

The layout was closed at 1.0 ns, so this is a check of the bench and of the window, not a power figure of the grade.

Not run: the gate-level runs of the new bench (the sign-off's gatesim check), until the sign-off of the mainline
layout.
