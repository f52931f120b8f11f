Speed grade at 833.3 ps
=======================

The 1.2 GHz grade runs core_clk at 833.3 ps at SS and holds every other target of release 1.0. We changed the
constraints, placed the pins from release 1.0's abstract, and built the mainline RTL with the mainline flow. The first
trial met setup with 60 ps to spare at sign-off, so no further means (RTL retiming, placement of the deep cones,
tree latency) were needed. Every layout below was built with ``make final`` at eight threads.

Constraints
-----------

- ``core_clk`` at 833.3 ps, setup uncertainty held at the 30 ps floor (3% would be 25 ps), hold 8 ps.
- Port budgets unchanged in absolute terms. The east side keeps 500 ps outside, which leaves the block 333.3 ps for
  ``tx_*`` and ``tx_credit``, and the core_clk scan ports keep their 500 ps as well.
- The reset-assertion bound and the four crossing bounds were one core period, so they move from 1000 to 833.3 ps.
  The ``hrst_n`` bound stays at one hclk period.
- ``design.json`` gives core_clk 0.8333 ns. The configuration adds the goals ``period_ns`` at most 0.8334 and
  ``bench_egress_gbps`` at least 192.

Trial g0: the grade on the mainline flow
----------------------------------------

Trial ``g0`` is the mainline RTL and flow with the grade's constraints and release 1.0's pins. It closed at the
first attempt. Synthesis against 833.3 ps maps more of the arithmetic to LVT and restructures the AQM multiplies,
and the placement's repair (40 ps margin) takes what is left. After that the tree and the global routes stayed above
the 30 ps margin, so their setup repair was skipped and only hold repair ran, as on the mainline.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Worst setup slack, flow estimate (ps)
     - mainline at 1.0 ns
     - g0 at 833.3 ps
   * - after placement
     - 111.0
     - 68.5
   * - after the tree and its repair
     - 97.9
     - 45.9
   * - on global routes, after repair
     - 98.1
     - 36.0
   * - routed, after the ECO stage
     - 109.6
     - 57.0
   * - sign-off, func at SS
     - 116.6
     - 60.2

The sign-off's timing and clock checks and its power and drop checks ran on g0 before the record (runs
``g0-timing`` and ``g0-power``) and gave the figures that the record run repeated. The mainline column is from a
rebuild of commit 0dcffcb in a scratch folder (run ``mainline-0dcffcb``), which gave
the recorded mainline DEF again (md5 b27fdcdc42af6e9e05eb5c44a96bc736). The g0 layout was built twice, in
``build/g0`` and in ``build/flow``, with the same final DEF (md5 f7ce87a3fbb37efe685ce8ca6234996b).

Threshold mix of the final netlists:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Cells
     - mainline at 1.0 ns
     - g0 at 833.3 ps
     - change
   * - synthesised, LVT
     - 2,867 (6.2%)
     - 4,196 (9.0%)
     - +1,329
   * - placed, SLVT after placement
     - 1,790 (3.6%)
     - 3,310 (6.6%)
     - +1,520
   * - final, RVT / LVT / SLVT
     - 48,279 / 3,968 / 2,406
     - 43,912 / 7,539 / 3,933
     - SLVT 4.4% to 7.1%
   * - final, all placed cells
     - 54,653
     - 55,384
     - +731 (1.3%)

Census endpoints
----------------

The grade margin census of the mainline named 73 core_clk endpoints with less than 167 ps of setup slack at SS. We
read every core_clk endpoint's slack on both layouts with ``make paths MARGIN_PS=2000`` (the layout tool's timer on
each final SPEF, 21,955 endpoints each) and took the 73 endpoints by unit. The mainline column is its slack less
166.7 ps, what it would have at 833.3 ps.

.. list-table::
   :header-rows: 1
   :widths: 22 12 33 33

   * - Unit
     - Endpoints
     - mainline, worst at 833.3 ps (ps)
     - g0, worst (mean) at 833.3 ps (ps)
   * - ``u_dequeue``
     - 37
     - -37.9
     - 115.5 (146.3)
   * - ``u_aqm``
     - 14
     - -56.4
     - 66.2 (82.3)
   * - ``u_queue_state``
     - 14
     - -8.3
     - 156.7 (178.5)
   * - ``u_link_ram0``, ``u_link_ram1``
     - 5
     - -15.8
     - 90.2
   * - ``u_counters``, ``u_regs_qm``
     - 3
     - -6.4
     - 114.2

The AQM stage-4 multiply stays the deepest cone. On the mainline its worst path (``u_aqm.e3_slope[2]`` to
``u_aqm.e4_product_low[18]``) had 22 cells and 726 ps of data delay. On g0 the same endpoint has 14 cells and 619 ps,
and the worst of the stage, ``u_aqm.e3_slope[9]`` to ``u_aqm.e4_product_high[18]``, 17 cells and 581 ps. The 20
worst endpoints of g0 are the AQM stages 2 to 4, the ``u_reg_bridge`` status read of a free count, ``tx_credit`` and
the core_clk ``scan_in`` ports, all between 57 and 71 ps. No endpoint is under the 30 ps repair margin.

Pins of release 1.0
-------------------

The pin stage now places each signal pin from ``flow/pins_release_1_0.txt``, which ``make pin-table`` derives from
the LEF abstract of release 1.0 (commit 046449a). To see what the held pins cost, trial ``g0-fresh`` built the same
netlist in a scratch copy with the old pin stage, which places pins within their regions.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Flow timer on the final SPEF, SS (ps)
     - g0-fresh (pins by region)
     - g0 (release 1.0's pins)
   * - worst core_clk endpoint
     - 56.3
     - 57.0
   * - ``tx_credit`` to ``u_dequeue.credit_return``
     - 65.0
     - 61.0
   * - final flow estimate
     - 55.8
     - 57.0

The held pins cost 4 ps on the ``tx_credit`` path and nothing on the worst path. Release 1.0's ``tx_credit`` pin stands
0.4 um from where the fresh placement put it, so the 4 ps come from the cells placed differently around it rather than
from the pin's distance. ``make pin_check`` found all 701 pins (775 rectangles) of the grade's abstract equal to the
table. The compare was seen to fail on the mainline's abstract (424 of 701 pins moved), on a table with one pin moved,
and on a missing abstract.

Sign-off
--------

Run ``signoff-record-fb8261f`` is ``make signoff SIGNOFF_FLAGS=--record`` on commit fb8261f, which holds the grade's
views and picture.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 264 s
   PASS  clocks       16 of 16 items passed, 1162 s
   PASS  ir           2 of 2 items passed, 919 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       26 figures were written to runs/signoff.csv, not compared
   figures: ... bench_egress_gbps=192 ... power_mw=121.18 period_ns=0.8333 setup_slack_ns=0.060215 hold_slack_ns=0.01349
   SIGNOFF PASS cirebon_ibuf: 30 passed; not applicable: frozen, antenna, levels, record

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - mainline at 1.0 ns
     - grade at 833.3 ps
   * - setup slack, func at SS
     - +116.6 ps
     - +60.2 ps
   * - hold slack, worst mode at FF
     - +11.1 ps (shift)
     - +13.5 ps (shift)
   * - core_clk insertion at SS, latest pin
     - 287.3 ps
     - 291.8 ps
   * - core_clk skew at SS / FF
     - 18.2 / 19.9 ps
     - 20.9 / 18.8 ps
   * - mac_clk insertion at SS
     - 149.9 ps
     - 152.4 ps
   * - regional gate enables, worst setup at SS / FF
     - 606 ps at worst
     - 436.2 / 600.2 ps (``u_cg_qm``)
   * - regional gate enables, worst hold at SS / FF
     - 90 ps at worst
     - 192.4 ps (``u_cg_cnt``) / 99.5 ps (``u_cg_cnt``)
   * - core_clk flops behind a regional gate
     - 98.0%
     - 98.0% (9,940 of 10,144)
   * - SLVT share
     - 4.4%
     - 7.1% (3,933 of 55,384)
   * - power over the workload's steady window, TT
     - 110.1 mW
     - 121.2 mW
   * - static drop, VDD
     - 1.56%
     - 1.70% (11.9 mV)
   * - egress in the workload run
     - 160.0 Gb/s
     - 192.0 Gb/s

Power rose by 11.1 mW. Standard cells took 25.9 mW against 22.4, and the SRAMs' share rose with their access rate (95.3
mW against 87.7). Leakage stayed at 1.6 mW, so the extra SLVT cost little. The drop rose in proportion to the power and
stays under 2% on the grid of release 1.0, with no change to the grid.

Release run
-----------

Run ``release-c7a279b`` is ``make release`` in a clean export of commit c7a279b (``git archive``), beside a copy of
the locked limits and the locked bench, with an empty build folder. It took 29 minutes, rebuilt the layout to the
same final DEF (sha256 fb2e6a9da32d11ef13ec03828aac084aa53d939854ede8d31e5f65bb933ff4db), passed every project check
and exited 0.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 3 s
   PASS  bench        18 of 18 items passed, 172 s
   PASS  slack        42 of 42 items passed, 219 s
   PASS  mutants      2 of 2 items passed, 875 s
   PASS  ir           2 of 2 items passed, 959 s
   PASS  clocks       16 of 16 items passed, 1147 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS cirebon_ibuf: 31 passed; not applicable: frozen, antenna, levels
   PASS pins: all 701 pins of build/flow/handoff/cirebon_ibuf.lef (775 rectangles) equal flow/pins_release_1_0.txt
   PASS scan_shift 16 chains, 10602 flops, 1050 shifts

The goals read ``period_ns`` 0.8333 (at most 0.8334), ``bench_egress_gbps`` 192 (at least 192 and at least 160) and
``die_area_um2`` 38,440 (at most 38,440). ``releases/releases.txt`` records the commit and the hash, and ``make
rebuild-1.2`` builds it again.

Not met or not checked
----------------------

- The mutation check's default draw lost one catch at 833.3 ps: 27 of 30 (was 28) and 19 of 20. Mutant 24, a stuck node
  of the free map's find-first tree (rows 116 and 117 of bank 3), was caught at 1.0 ns by the ``framing`` run through a
  ``FREE_CELLS`` read. At 833.3 ps the run never hands out every other row of that bank, so the two hidden rows never
  show. The bench is locked for the grade, so the answer is the free-map unit bench, which now drains the map row by row
  and catches a stuck-at-0 on each of the tree's 511 nodes (it caught only the root before). The top-level survivor
  stays listed.
- The second draw (``--seed 2``, run ``mut-seed2-0833``) caught 27 of 30 and 19 of 20 at 833.3 ps, with the same four
  survivors as at 1.0 ns.
- The flow's ``make paths`` census failed on a timer report with no endpoint under the margin ("No paths found.").
  It now reads that line as no endpoint, and still fails on any other line it cannot parse.
- The scan capture mode is still not signed off, as on the releases.
- The trunk of this layout, as of releases 1.0 and 1.1, is routed at minimum width because the trunk rule had no
  layers. It was found after the release and is fixed on the mainline (``runs/trunk_rule.rst``).
