Mainline layout at 1.0 GHz
==========================

The mainline holds release 1.1's function in its own RTL, so it was laid out afresh rather than patched. The layout
is the baseline of the 1.2 GHz speed grade. Two flow changes went into it: a skew bound on the tree builder, which
the release 1.0 findings named as the fix for the skew rise, and a guard on the setup repair after the tree and on
the global routes, which takes back the setup margin that the skew bound seemed to cost. Every layout below was built
with ``make final`` at eight threads. Two builds of the mainline in two folders gave the same final DEF (md5
b27fdcdc42af6e9e05eb5c44a96bc736).

Setup cost of the skew bound
----------------------------

Run ``trial-tree-skew-25`` (release 1.0's RTL and placement, tree built with ``-max_skew 25``) ended at +80.5 ps of
setup at SS, against +119.1 ps for the release. Its worst path, ``u_aqm.e4_product_low[9]`` to
``u_aqm.decision_mark`` (the AQM stage-4 multiply into the mark compare), has the same cells in both layouts, but its
data delay is 842 ps in the trial and 749 ps in the release. The carry chain of full adders is LVT and SLVT in the
release and RVT in the trial.

The cause is the setup repair after the tree. Both layouts come out of the tree with 120.2 ps of estimated slack,
far above the repair's 30 ps margin, and the repair then spends the slack above the margin on area and leakage. In
the release it took out 478 buffers, and in the trial it resized 2,687 cells, 2,335 of them to a slower threshold.
Which paths lose their slack is left to the tool. In the release, the repair on the global routes happened to win
the slack back, and in the trial it spent more:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Worst setup slack, flow estimate (ps)
     - release 1.0
     - trial-tree-skew-25
     - mainline
   * - after placement
     - 127.0
     - 127.0
     - 111.0
   * - after the tree and its repair
     - 56.5
     - 59.4
     - 97.9
   * - on global routes, after repair
     - 100.7
     - 51.0
     - 98.1
   * - routed, after the ECO stage
     - 111.2
     - 77.9
     - 109.6
   * - sign-off, func at SS
     - 119.1
     - 80.5
     - 116.6

The release 1.0 column is from the logs of the rebuild of release 1.1 (``runs/rebuild_releases.rst``), which gave the
released DEF again. The fix is the rule that the flow's ECO stage already follows: setup repair runs only where an
endpoint is under its margin (``flow/cts.tcl`` and ``flow/route.tcl``). On the mainline the repair after the tree and
the one on the global routes were both skipped, hold repair ran as before, and the estimate stayed within 12 ps from
the tree to the routed layout. The sign-off's setup margin is 2.5 ps under the release's, with the skew bound in
place. The placement's own repair, which sets the slack in the first place, is unchanged.

Sign-off
--------

Run ``signoff-fa95be2`` is ``make signoff`` in a clean export of commit fa95be2 beside the locked limits, with an
empty build folder. It rebuilt the layout to the same final DEF and gave:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      6 of 6 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  record       28 of 28 items passed
   SIGNOFF PASS cirebon_ibuf: 31 passed; not applicable: frozen, antenna, levels

   PASS core_clk insertion_ps 287.3 limit 350 at u_free_map2.bitmap[150]$_SDFF_PP1_/CLK
   PASS core_clk skew_ps 18.2 limit 80 from u_ingress_fifo.cell_valid_q$_SDFF_PP0_/CLK (269.1) to ...
   PASS core_clk skew_ps 19.9 limit 80 (FF)
   PASS slvt_share 0.044 limit 0.28 (2406 of 54653 cells)
   PASS scan_shift 16 chains, 10602 flops, 1050 shifts
   netlist: PASS power_up: outputs known from core_clk edge 3, mac_clk edge 3 and hclk edge 1, 7 gates open
   floorplan check: clean, 54.8% placed, 10602 flops in 16 chains

The record check compared 28 figures with those that run ``signoff-record-1df5566`` (``make signoff --record`` in the
working tree, the same layout and bench) wrote to ``runs/signoff.csv``. The record changed from release 1.0's in the
figures that the new layout and the new workload move: setup 0.119 to 0.117 ns, hold 0.014 to 0.011 ns, power 105.4
to 110.1 mW (now over the workload's steady window), 46,116 to 46,023 synthesised cells and the workload's window
times. The read-back of both standalone constraint files at SS and FF, the clock targets at both corners and the gate
enables (606 ps setup and 90 ps hold at worst) passed as well, and ``make`` exited 0.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (SS unless named)
     - release-046449a
     - trial-tree-skew-25
     - mainline
   * - core_clk insertion / skew (project's clock check)
     - 304.5 / 55.7 ps
     - 304.6 / 26.5 ps
     - 287.3 / 18.2 ps
   * - setup, func (sign-off)
     - +119.1 ps
     - +80.5 ps
     - +116.6 ps
   * - hold, worst mode and corner (sign-off)
     - +14.0 ps
     - +14.5 ps
     - +11.1 ps (shift, FF)
   * - hold buffers added in the tree stage
     - 1,998
     - 1,809
     - 1,759
   * - placed cells
     - 54,574
     - 54,684
     - 54,653
   * - design area (flow)
     - 20,580 um2
     -
     - 20,587 um2

Grade margin
------------

At 833.3 ps every core_clk path loses 166.7 ps, so an endpoint with less than 167 ps of setup slack at SS on this
layout would fail at the grade's period. ``make paths`` counts them by unit with the project's worst-path report,
which reads the worst endpoint 6.3 ps below the sign-off (110.3 against 116.6 ps). The same report on the release
1.0 layout is given for comparison.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Unit
     - mainline
     - release 1.0
   * - ``u_dequeue``
     - 37
     - 21
   * - ``u_aqm``
     - 14
     - 12
   * - ``u_queue_state``
     - 14
     - 53
   * - ``u_link_ram0`` (inputs of the link SRAM)
     - 4
     - 7
   * - ``u_counters``
     - 2
     - 4
   * - ``u_link_ram1``
     - 1
     - 9
   * - ``u_regs_qm``
     - 1
     - 0
   * - ``u_free_map0`` and ``u_free_map1``
     - 0
     - 36
   * - ``u_enqueue``
     - 0
     - 18
   * - ``u_reg_bridge``
     - 0
     - 1
   * - all
     - 73
     - 161

The 20 worst endpoints of the mainline all lie in the AQM pipeline and the dequeue deficit update:

.. code-block:: text

   slack ps  cells  unit             startpoint -> endpoint
      110.3     22  u_aqm            u_aqm.e3_slope[2] -> u_aqm.e4_product_low[18]
      111.2     18  u_aqm            u_enqueue.stage[7] -> u_aqm.e2_difference[25]
      119.3     22  u_aqm            u_aqm.e3_excess[4] -> u_aqm.e4_product_high[18]
      122.6     19  u_aqm            u_enqueue.stage[7] -> u_aqm.e2_difference[26]
      126.3     21  u_aqm            u_aqm.e3_excess[4] -> u_aqm.e4_product_high[17]
      128.8     20  u_dequeue        u_dequeue.release_queue[2] -> u_dequeue.deficit[178]
      129.3     20  u_dequeue        u_dequeue.release_queue[2] -> u_dequeue.deficit[166]
      129.5     16  u_aqm            u_aqm.e2_difference[26] -> u_aqm.e3_excess[10]
      130.6     20  u_dequeue        u_dequeue.release_queue[2] -> u_dequeue.deficit[154]
      134.1     20  u_aqm            u_aqm.e3_excess[4] -> u_aqm.e4_product_low[17]
      135.8     15  u_dequeue        u_dequeue.current[7] -> u_dequeue.deficit[82]
      135.9     15  u_dequeue        u_dequeue.current[7] -> u_dequeue.deficit[94]
      136.8     21  u_aqm            u_aqm.e3_excess[4] -> u_aqm.e4_product_high[16]
      137.8     19  u_dequeue        u_dequeue.release_queue[2] -> u_dequeue.deficit[167]
      138.1     21  u_dequeue        u_dequeue.current[21] -> u_dequeue.deficit[275]
      138.2     19  u_dequeue        u_dequeue.release_queue[2] -> u_dequeue.deficit[155]
      139.8     19  u_dequeue        u_dequeue.release_queue[2] -> u_dequeue.deficit[179]
      141.9     20  u_dequeue        u_dequeue.current[21] -> u_dequeue.deficit[262]
      142.5     20  u_aqm            u_aqm.e3_excess[4] -> u_aqm.e4_product_low[16]
      142.5     16  u_aqm            u_aqm.e2_difference[26] -> u_aqm.e3_in_band

The cell counts include buffers. Flop name suffixes are left out here. The AQM cones are the stage-2 difference,
the stage-3 excess and the stage-4 product, and the dequeue cones are the deficit update from the released queue and
from the current grant. The worst endpoint would miss 833.3 ps by about 50 ps (sign-off) to 57 ps (this report),
before any of the grade's means.

Not run
-------

The skew bound was tried at 25 ps only on this placement. No other bound and no other margin of the setup repairs
was tried on the mainline.
