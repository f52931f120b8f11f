Release 1.0 findings: clock skew and cell counts
================================================

Two figures of release 1.0 were left unexplained: the core_clk skew, which rose from 25.6 ps (run
``signoff-3ec6774``) to 55.7 ps (run ``release-046449a``), and the two cell counts, 54,574 placed cells in the README
and 46,072 cells in the sign-off's size check. Every layout below was built with ``make final`` at eight threads,
one at a time, each in a folder of its own. The rebuild of 3ec6774 gave the recorded 306.3 ps and 25.6 ps, and the
rebuild of 7df483f gave the release's final DEF hash, so both ends of the comparison are reproduced. Release 1.0
itself is not changed by this record, and ECO 1 keeps its clock tree as it is.

Core_clk skew
-------------

Both ends of the release skew lie on the ungated branch. ``u_link_ram1`` moved 41 ps earlier (289.9 to 248.8 ps at
SS) and FIFO macro 3 moved 12 ps later (292.7 to 304.5 ps). Every gated branch spans 11.7 ps or less, but the
ungated branch spans 248.3 to 304.0 ps. In the release, ``u_link_ram1`` hangs from a leaf buffer that level 1 of
the ungated tree drives directly, so it skips the two BUFx12f levels that the FIFO macros go through, which are worth
about 55 ps. The tree builder's own report already shows the uneven tree, before the branch balance runs:

.. code-block:: text

   3ec6774  Path depth 4 - 4   Latency 132.4 - 143.1 ps, skew 10.7 ps
   c71c28e  Path depth 3 - 3   Latency 100.1 - 111.9 ps, skew 11.8 ps
   release  Path depth 2 - 4   Latency  75.9 - 130.4 ps, skew 54.5 ps

The late end moved for a second reason. The branch balance in ``flow/clock_trunk.tcl`` compares only the middle of
each branch. The early link pin pulled the ungated branch's middle below the target, so the balance put a delay
buffer ahead of the whole branch (+23 ps), and FIFO macros 2 to 5 ended at 302 to 304.5 ps. The clock wires play no
part (M6 and M7, routed within 4% of their boxes), the M5 strap change moved the skew by 0.5 ps, and the early link
clock buys no timing (its paths have more than 140 ps of slack).

.. list-table::
   :header-rows: 1
   :widths: 14 46 20 20

   * - Commit
     - Change
     - core_clk insertion / skew at SS (ps)
     - skew at FF (ps)
   * - 3ec6774
     - first signed-off state (rebuilt)
     - 306.3 / 25.6
     - 13.9
   * - c71c28e
     - scan ports timed on their chain's clock
     - 288.7 / 23.0
     - 25.6
   * - f5875db
     - scan clock balance, setup repair margins 40/30/30/25 ps
     - 306.0 / 56.2
     - 37.7
   * - 7df483f
     - M5 macro straps 0.408 to 0.6 um (the release layout)
     - 304.5 / 55.7
     - 37.8

The step is f5875db, and of its changes only the placement setup margin (0 to 40 ps) reaches the tree: the two
commits give the same global placement but different placed netlists, and the uneven tree appears in the tree
builder's report, which comes before the branch balance, the scan clock balance and the later repair. The margin
is not the fault. The flow calls the tree builder without ``-max_skew``, so nothing bounds a tree's own skew, and the
builder, which reads the data paths, left the depth to the placement that it was given. Rerunning the tree stage
alone on the release placement reproduced the release tree exactly, and then:

.. list-table::
   :header-rows: 1
   :widths: 30 20 30 20

   * - Tree builder options
     - Ungated depth
     - Ungated latency / skew (ps)
     - Setup after the tree (ps)
   * - as released
     - 2 to 4
     - 75.9 to 130.4 / 54.5
     - 56.5
   * - ``-useful_skew 0``
     - 2 to 4
     - 75.9 to 130.4 / 54.5
     - 56.5
   * - ``-max_skew 15``
     - 4
     - 145.6 to 150.4 / 4.8
     - 62.6
   * - ``-max_skew 25``
     - 4
     - 126.6 to 143.0 / 16.3
     - 59.4
   * - ``-max_skew 35``
     - 3 to 4
     - 91.3 to 117.1 / 25.8
     - 61.3

These figures are the flow's estimates at the tree stage, not final-layout figures.

The fix for the next full layout is a bound on the tree builder's skew: ``set tree_max_skew 25`` in
``flow/settings/cts.tcl`` and ``-max_skew $tree_max_skew`` on the ``clock_tree_synthesis`` call of
``flow/clock_trunk.tcl``. 15 ps pushed the core_clk estimate about 20 ps later, and 35 ps still left 25.8 ps in the
ungated tree. One full trial, ``trial-tree-skew-25`` (046449a with that change, built to GDS, then the clock targets,
the worst-path report and the sign-off command's slack and clocks checks only), gave:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release-046449a
     - trial-tree-skew-25
   * - core_clk insertion / skew, SS
     - 304.5 / 55.7 ps
     - 304.6 / 26.5 ps
   * - core_clk insertion / skew, FF
     - 204.7 / 37.8 ps
     - 200.9 / 18.9 ps
   * - spread of the 12 SRAM clock pins, SS
     - 55.7 ps
     - 14.5 ps
   * - setup, func SS (sign-off)
     - +119.1 ps
     - +80.5 ps
   * - hold, worst (sign-off)
     - +14.0 ps
     - +14.5 ps
   * - placed cells
     - 54,574
     - 54,684

The trial lost 39 ps of setup margin on a path whose clocks moved together: its logic (``u_aqm.e4_product_low[9]``
to ``u_aqm.decision_mark``) came out of the repair after the tree 93 ps slower. The trial did not run the rest of the
sign-off, the 25 ps bound was tried on one placement only, and the tool gives no reason why its data-path-aware build
chose the short branch. The fix is therefore listed for the next full layout and not applied.

Cell counts
-----------

``placed_cells`` (54,574) counts the final layout's placed cells with fill, decap, taps and the 12 macros left out.
The SLVT check divides by the same number. ``logic_cells`` (46,072) is the size check's count of the synthesised
netlist: its 46,116 standard cells (``synth_cells``) less 42 buffers and 2 tie cells. The locked ``cells = 100000``
is commented as a ceiling of twice the planned 50,000 placed cells, but the sign-off reads it as the planned size and
lets the synthesised logic cells reach 1.5 times that, 150,000. No check holds placed cells to a bar, so the README
gives both counts with the bar that each one has.

``python3 flow/cell_census.py build/flow`` sorts the release layout's 153,917 components by the stage that first
holds each name:

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - Group
     - Cells
     - Placed
   * - synthesised cells still present (10,602 scan flops swapped in place, 7 regional gates among them)
     - 44,585
     - yes
   * - logic rebuilt by the repair after the tree (``remap*``)
     - 1,608
     - yes
   * - port buffers
     - 685
     - yes
   * - tie cells split per pin at placement
     - 285
     - yes
   * - clock tree (545 from the tree builder, 5 trunk, 22 branch delay, 16 scan clock delay)
     - 588
     - yes
   * - setup repair buffers (2,069 in global placement, 155 after the tree)
     - 2,224
     - yes
   * - design-rule repair buffers
     - 18
     - yes
   * - hold buffers (1 at placement, 1,998 after the tree, 1,078 on global routes, 1,504 in the ECO stage)
     - 4,581
     - yes
   * - **placed cells**
     - **54,574**
     -
   * - tap cells
     - 4,234
     - no
   * - fill
     - 33,458
     - no
   * - decap
     - 61,639
     - no
   * - SRAM macros
     - 12
     - no

From the 46,116 synthesised cells, global placement removed 114 and the repair after the tree 1,417, and the
layout added and kept 9,989, which gives 54,574. The same script gives 55,149 on the rebuild of 3ec6774, the figure
recorded for that run. The ``rebuffer*`` cells are counted as setup repair and the ``remap*`` cells as logic from
their names and stages, since the tool does not say which check each was added for. The ECO stage above is the
release flow's own repair stage on the routed database, not ECO 1.
