Second whole sign-off run
=========================

Run ``signoff-6d776e6`` is ``make signoff THREADS=8`` in a clean export of commit 6d776e6, which carries the
redesigned grid (``runs/ir_grid.rst``), the ECO stage's 15 ps hold margin, the crossing list and the link write mask
written as a shift. As in the first run, the export had no sibling lock folder, so the lock check printed N/A.

Verdict
-------

SIGNOFF FAIL with 25 checks passed and three failed::

    FAIL  crossings  fail unlisted/func: 1 crossings with no [[crossing]] entry:
                     u_reg_bridge.u_answer_sync.sync_q (hclk) to scan_out[3] (core_clk)
    FAIL  mutants    fail all: 83.333 % (at least 85), 25 of 30 caught
    ERROR record     runs/signoff.csv has no row for cirebon_ibuf

ir now passes: 1.72% (12.0 mV) at worst, against 15.2% and 17.9% before. slack passes at every mode and corner, and
drc, lvs, routing, power, gatesim, rtl, equiv, coverage, clocks, electrical, sdc, constrained and exceptions pass.
The project's own checks all pass: clock targets at SS and FF, SLVT share 4.7%, the scan shift through 16 chains of
10,602 flops on the final netlist, the power-up run on the RTL and the final netlist, and the floorplan check.

Causes and fixes
----------------

- crossings: the stitching placed a different hclk flop at the end of its chain, so the entry for the chain ends at
  ``scan_out``, which named the first run's flops, matched nothing. The entry now takes any register into
  ``scan_out``.
- mutants: the check ran for the first time, after the link write mask was rewritten. Four of the five survivors of
  the all-modules draw are saturation logic of the 32-bit counters, which no run of the time limit reaches, and one
  is a node of a free map's find-first tree, seen only when a bank fills completely. The control-logic draw met its
  bar at 14 of 20. Tests for the reachable survivors are being added to the bench.
- record: a sign-off run with ``--record`` on this layout writes ``runs/signoff.csv``.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - signoff-e6cdae6
     - signoff-6d776e6
   * - Setup slack, worst (func, SS)
     - +108.7 ps
     - +15.5 ps
   * - Hold slack, worst
     - -2.0 ps (shift, FF)
     - +16.2 ps (FF)
   * - Static drop, worst rail
     - 17.87%
     - 1.72%
   * - core_clk insertion, skew at SS (own check)
     - 292.2, 20.2 ps
     - 306.3, 25.6 ps
   * - Placed cells, utilisation
     - 53,536, 55.7%
     - 55,149, 56.0%
   * - Power at TT, workload
     - 105.1 mW
     - 105.3 mW

The setup margin fell with the denser M5 straps, which take about 4% of the M5 tracks, and with the queue manager's
later timing changes. Nothing in the run reads a negative slack, but 15 ps at SS is thin for an estimate that rests on
typical-only SRAM views.

Recording run
-------------

The same layout was then signed off again with the completed crossing list and ``--record``, which wrote
``runs/signoff.csv``. That run passed 26 checks, crossings among them, and failed only the mutation bar, on the bench
from before the new tests. With the new ``ahb``, ``framing`` and ``backlog`` phases (commit 49f548f), a run of
``--only bench,mutants`` caught 26 of 30 mutants over all modules and 18 of 20 in control logic, both bars met, the
first with no margin. No single run has yet given SIGNOFF PASS, and none has compared the lock, since the release
folders had no lock beside them.
