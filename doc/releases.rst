Releases
========

Each release is a commit whose own ``make release``, in a clean export beside the locked limits (and, up to release
1.8, the locked bench), gave SIGNOFF PASS under the release bars with every project check passing in the same run, but release 1.7, whose
goals of cell area and hold stood open in ``signoff/pending`` and fail its release bars alone. ``releases/releases.txt``
holds each release's commit and the sha256 of each final DEF that its build writes, and ``make rebuild-1.0`` to
``make rebuild-1.10`` export a release's commit into ``build/releases`` and run that commit's own ``make release``
there. The export has no locked limits beside it, so its lock check is reported as not applicable. The target then
compares the export's copy of the limits with the mainline's, which every mainline sign-off compares with the lock,
and each final DEF with its recorded hash, in full.

.. list-table::
   :header-rows: 1
   :widths: 8 10 32 50

   * - Release
     - Commit
     - Runs
     - What it is
   * - 1.0
     - 046449a
     - ``release-046449a`` (``runs/release_1_0.rst``), ``rebuild-1.0``, ``rebuild-1.1``
     - the block as specified, core_clk at 1.0 GHz
   * - 1.1
     - 1175053
     - ``release-1175053`` (``runs/release_1_1.rst``), ``rebuild-1.1``, ``rebuild-1.1-302fbf7``
     - release 1.0 with ECO 1 (``runs/eco_1.rst``), which refuses user-mode AHB writes: three cells added, six nets
       routed, nothing else changed
   * - 1.2
     - c7a279b
     - ``release-c7a279b``, ``signoff-record-fb8261f`` (``runs/speed_grade.rst``), ``rebuild-1.2``,
       ``rebuild-1.2-fa1d0f8``
     - the 1.2 GHz speed grade: release 1.1's function, core_clk at 833.3 ps, release 1.0's pins
   * - 1.3
     - fa1d0f8
     - ``release-fa1d0f8``, ``signoff-record-03ccfe1`` (``runs/spare_cells.rst``), ``rebuild-1.3``
     - release 1.2 with 90 clusters of spare cells and the trunk rule, laid out afresh
   * - 1.4
     - 970efd6
     - ``release-970efd6``, ``eco2_rec1``, ``eco2_rec2`` (``runs/eco_2.rst``)
     - release 1.3 with ECO 2 (``CONTROL`` bit 1 ``ecn_off``), made in metal alone by rewiring eleven spares
   * - 1.5
     - 59ce470
     - ``release-59ce470``, ``record-t1`` (``runs/power_recovery.rst``)
     - release 1.4's function in a fresh layout with macro clock gates, the register blocks in the counters'
       region and the scan chains in leaf order: 90.3 mW against 121.5
   * - 1.6
     - 521c72f
     - ``release-521c72f``, ``tall-record`` (``runs/tall_outline.rst``)
     - release 1.5 in two outlines from one set of scripts: the wide outline with release 1.5's final DEF, and the
       tall outline (cell ``cirebon_ibuf_tall``) for north-edge slots
   * - 1.7
     - 67b0eb5
     - ``release-67b0eb5``, ``record-t15`` (``runs/area_recovery.rst``)
     - both outlines laid out anew for area: hold cells at their size and only where needed, macro branch leads,
       a sizing recovery stage; goals of cell area (both) and hold (wide) open
   * - 1.8
     - 6e8f529
     - ``release-6e8f529``, ``record-3f79b63``, ``record-c20016f`` (``runs/release_1_8.rst``)
     - release 1.7's function with register clock gates in place of enable muxes, and routed timing extracted as
       the sign-off extracts; every goal of release 1.7 met in both outlines
   * - 1.9
     - 0902252
     - ``release-0902252``, ``record-wide``, ``record-tall`` (``runs/release_1_9.rst``)
     - the egress repair: truncated packets cut from their queue and freed by a walk of their own, and a port that
       moves and refills in the cycle in which it is granted; new layouts of both outlines
   * - 1.10
     - f5f6523
     - ``release-f5f6523``, ``record-wide``, ``record-tall`` (``runs/release_1_10.rst``)
     - a scheduler that takes every turn of a move in one cycle, so a port keeps one cell a cycle at every quantum;
       new layouts of both outlines

The mainline after release 1.10, which keeps a queue's deficit when its ``QUANTUM`` is written, has layouts of both
outlines (commit 9d8591f) and is not released: its tall outline's record run and a release run have not ended
(README, Mainline after release 1.10).

Final DEFs
----------

================ ==================================================================== =================================
Release          sha256                                                               md5
================ ==================================================================== =================================
1.0              5859b03a745c2fcb47a7549b00228007b14aa21bb57526f4f0004f0e6037aac2     25722ca948862e96a5af67707bf2d33f
1.1 (ECO 1)      24d81cd910982c1d90cabd146c48d7bf6aeeac6376005ba69c3b9f226303da42
1.2              fb2e6a9da32d11ef13ec03828aac084aa53d939854ede8d31e5f65bb933ff4db     f7ce87a3fbb37efe685ce8ca6234996b
1.3              7a0ee5c59bbf11d34680fb16ffe63e329a407c3360f94c1b27dee9f778842f66     6746101b743a4e75240719bfd0a68fb7
1.4 (ECO 2)      28ca0a908fc2b4b6a42d87ca7deb142d90ed4b5914ca8f4ecbbdd2e0f1b7821d     82111bb1cc3805e4071393b1b1dfcb7e
1.5              d0042fd8f5412184dff747dac5c2cd9d574588fca6bce9cd0e732c00496b5125     d63374d2b24693aa55727bf5c881e85e
1.6 (tall)       1c5a0fb4c8db19b4664255ffc684127159b4f05ae01f2667a09df2b40d08c88f     0f2c9a19f92a6aee08eb7bc212b0b6ae
1.7              5045189dc1ca863c6b4398e60d0a2d81d1e592d7e30e33b055303f3c966f537a     831b6f4d983993ed4bd4144a37228f6a
1.7 (tall)       319c8a5f657d4aac97c31c5c03f21face3c1bd7a619cb8b1bf2ec4ea9c173a8a     77c848ebef3d4c2e4ce915546d2e5b8d
1.8              e801acf62504d4f92d89a3dba6a643f33f5a77932454b014b6745da4b4fb7252     2c5d6beddee57ba3e99c884ff73c53d0
1.8 (tall)       1dc1b9268e9bcf9dcf5d2553bbdb833a2983a89e80c03a190d7e9f5939cad324     dc4cde6dbd033daa3c6bf494e47ee667
1.9              e958738e28e6e7304c453e69c7e17596bdda2db98d9cd97c2289e83804dedbfa     8ee5195985a80705e18402695bbd7e07
1.9 (tall)       bd11aedfdac0682435c5b783ac24fda8e0240bb61e99ade33d82436c437a0e6e     a6e0cbd136f708afba967f332d0118ee
1.10             0c1a4c5041bebbbf78eb2c989c77124f32088bddf2f190d2fb83ed68772da045     bc675edaae3f02e1d011c3a104e7e5ff
1.10 (tall)      85f9862e647f5d9afe41740dcc862e38c42d0242b12c1a9139c10835dbbcf413     d9aa61cf5acfb648af2c30cb5d995341
================ ==================================================================== =================================

Release 1.1's build writes release 1.0's final DEF too, with 1.0's hash, and release 1.4's build writes release 1.3's
with 1.3's hash. Release 1.6's build writes release 1.5's final DEF as its wide outline, with 1.5's hash, beside
the tall outline's. The README and the integration notes (Release 1.5) say what release 1.5 gives against 1.4, and the
integration notes (Release 1.4) what release 1.4 gives against 1.3.

Rebuilds
--------

- Run ``rebuild-1.1`` at commit a5c83d7 gave SIGNOFF PASS under the release bars for release 1.0 and for ECO 1, with
  both hashes equal to the recorded ones, and run ``rebuild-1.0`` at commit f11ea92 did the same for commit 046449a.
- After the release 1.2 commit, run ``rebuild-1.1-302fbf7`` gave SIGNOFF PASS under the release bars for releases 1.0
  and 1.1 again, with both hashes equal, and run ``rebuild-1.2`` did the same for commit c7a279b.
- After the release 1.3 commit, run ``rebuild-1.2-fa1d0f8`` gave SIGNOFF PASS under the release bars for release 1.2
  again, with its hash equal, and run ``rebuild-1.3`` did the same for commit fa1d0f8.
- After the release 1.4 commit, run ``rebuild-1.3-0618943`` gave SIGNOFF PASS under the release bars for release 1.3
  again (30 checks, lock not applicable), with the limits and its hash equal.
- After the release 1.5 commit, run ``rebuild-1.4-27b9acf`` gave SIGNOFF PASS under the release bars for release 1.3's
  layout and for ECO 2 on it (30 and 31 checks, lock not applicable), with the limits and both hashes equal.
- After the release 1.6 commit, run ``rebuild-1.5-32913b9`` gave SIGNOFF PASS under the release bars for release 1.5
  again (30 checks, lock not applicable, 34 minutes), with the limits and its hash equal.
- After the release 1.7 commit, run ``rebuild-1.6-67b0eb5`` gave SIGNOFF PASS under the release bars for both
  outlines of release 1.6 again (30 checks each, lock not applicable, 86 minutes beside the release 1.7 run), with
  the limits and both hashes equal. ``make rebuild-1.7`` ends with SIGNOFF FAIL on release 1.7's open goals, as its
  release run did, and compares the limits and hashes after it.
- After the release 1.8 commit, run ``rebuild-1.7-6e8f529`` rebuilt release 1.7 by its own ``make release`` (97 minutes
  beside the release 1.8 run). It ended with SIGNOFF FAIL on release 1.7's open goals alone (29 checks passed for each
  outline, lock not applicable), as release 1.7's own run did, with the limits and both hashes equal.
- After the release 1.9 commit, run ``rebuild-1.8-72f0a9e`` gave SIGNOFF PASS for release 1.8 again by its own
  ``make release`` (76 minutes, 30 checks passed for each outline, lock not applicable), with the limits and both
  hashes equal.
- After the release 1.10 commit, run ``rebuild-1.9-9ec7e75`` gave SIGNOFF PASS for release 1.9 again by its own
  ``make release`` (66 minutes, 30 checks passed for each outline, lock not applicable), with the limits and both
  hashes equal.

``runs/rebuild_releases.rst`` has the details of each rebuild. Four builds of release 1.2's layout (two trials, the
release run and ``rebuild-1.2``) gave the same final DEF, and three builds of release 1.3's gave theirs. Every build
step runs at eight threads, fixed in the Makefile, because the layout repeats exactly only at one thread count.

Release 1.10 against 1.9
------------------------

- The scheduler takes every turn that a move needs in one cycle, with each queue's deficit held as the turns it still
  needs and a rest, so a port sends one cell a cycle at every ``QUANTUM`` however many of its queues hold packets.
  A write of ``QUANTUM`` keeps the turns of a queue at or below zero rather than its deficit. The sign-off's dwrr
  run takes six small-quanta cases, which fail on release 1.9.
- The same pins, outlines, macro plans, spare grids and clock structure; 144 more flops (10,982), 490 register gates.
- Cell area 7,864.2 um2 wide and 7,889.4 um2 tall, against 7,778.6 and 7,874.5 (goal 7,900); power 87.2 and 87.6 mW
  against 86.5 and 88.1; setup at SS +36.0 and +36.8 ps against +36.6 and +36.3; hold at FF +15.0 and +15.0 ps
  against +14.9 and +15.0. Hold cells 904 and 981 against 816 and 1,082.

Release 1.9 against 1.8
-----------------------

- Three egress defects repaired. A truncated packet is cut from its queue at once, leaves ``len`` in the next cycle
  and is freed by a walk that never delays the egress or waits for credits; a port moves to its next priority and
  refills in the cycle in which it is granted, and a port with one eligible queue refills twice when once is not
  enough. The bench takes new checks of all three, which fail on release 1.8.
- The same pins, outlines, macro plans, spare grids and clock structure; 223 more flops and 490 register gates.
- Cell area 7,778.6 um2 wide and 7,874.5 um2 tall, against 7,391.0 and 7,352.0 (goal 7,900); power 86.5 and 88.1 mW
  against 86.3 and 86.8; setup at SS +36.6 and +36.3 ps against +52.1 and +39.0; hold at FF +14.9 and +15.0 ps against
  +15.1 and +12.9. Hold cells 816 and 1,082 against 982 and 673.
- Open: a port whose eligible queues all have ``QUANTUM`` 1 and hold long packets does not keep one cell a cycle
  (``doc/weaknesses.rst``).

Release 1.8 against 1.7
-----------------------

- The same function, registers, pins, outlines, macro plans, spare grids and clock structure above the leaves. 477
  register gates clock 6,666 flops in place of their enable muxes, and release 1.8's RTL is proven equal to 1.7's with
  the gates as enables (``make equivalence-release``).
- The routed stages extract the layout with the sign-off's extractor, so the flow's hold agrees with the sign-off's
  within 2 ps at the 50 worst endpoints (``runs/correlation``).
- Cell area 7,391.0 um2 wide and 7,352.0 um2 tall, against 8,006.0 and 8,046.6; power 86.3 and 86.8 mW against 89.4
  and 90.1; hold at FF +15.1 and +12.9 ps against +1.1 and +8.7; setup at SS +52.1 and +39.0 ps against +45.0 and
  +44.7. Hold cells 982 and 673 against 596 and 545.

Release 1.7 against 1.6
-----------------------

- Both outlines have new layouts from the same RTL, bench, pins, outlines, macro plans, spare grids and clock
  structure. Hold is padded with the kit's hold cells, one on each padded path, shrunk to the smallest that keeps
  25 ps, and only where the routed repair reads a miss; the FIFO write and bank branches lead their registers; a
  sizing recovery stage follows the routed ECO (``runs/area_recovery.rst``).
- Cell area 8,006.0 um2 wide and 8,046.6 um2 tall, against 8,228.6 and 8,263.3 (goal 7,900, open). Hold cells 596
  and 545, against 3,134 and 2,754 (goal 1,600).
- Every GDS structure name has 32 characters at most, and the GDS has no time stamps.
- ``make area-census`` sorts a layout's cells by class, and the hold census also bounds the hold cells in all.

Release 1.6 against 1.5
-----------------------

- The wide outline is release 1.5's layout, rebuilt by the shared scripts with the same final DEF, views and figures.
- A tall outline of the same RTL, signed off under the same targets but its outline, edges and pin table: die
  166.32 x 231.12 um, rx and pause north, tx south, AHB west, clocks, resets and scan east, cell name
  ``cirebon_ibuf_tall`` in its views (integration notes, Tall outline; ``runs/tall_outline.rst``).
- The bump points of the sign-off moved into one generated file per outline. The floorplan check holds each outline
  to its own rules, and the release ends with a merge of both GDS into one library.

Release 1.1 against 1.0
-----------------------

- A write with ``ahb_hprot[1]`` low (a user-mode access) ends with the ERROR response and changes nothing. Reads are
  unchanged.
- The same pins, outline and macro places, and the same cells and wires apart from the three cells and six nets of
  ECO 1.

Release 1.2 against 1.1
-----------------------

- core_clk up to 1.2 GHz, and an egress of five cells in eight core cycles, 192 Gb/s (160 in 1.1). mac_clk, hclk,
  scan_clk, resets, registers and traffic rules are those of 1.1.
- The same pins, outline and macro places as 1.0 and 1.1, so the chip's routes to the block stay. ``make pin_check``
  holds the abstract's 701 pins to release 1.0's in every sign-off run.
- New timing views: Liberty at SS, TT and FF and standalone constraints of both modes at 833.3 ps, with the east side
  keeping its 500 ps outside the block (333.3 ps inside). The integration notes give the budgets, the reference
  registers at SS and FF, and the slack of each interface.
- 121.2 mW at TT over the workload's steady window, against 110.1 mW for the same window at 1.0 GHz on the mainline
  layout (1.1's recorded 105.4 mW is over a lighter workload's whole run). Static drop 1.70%, against 1.55%.

Release 1.3 against 1.2
-----------------------

- The same function, constraints, pins, outline and macro places. The LEF abstract is unchanged and ``make pin_check``
  holds its 701 pins to release 1.0's. The Liberty and constraint views are new, from the new layout.
- 90 clusters of spare cells (1,620 cells, 220 um2), each with two NAND2, two NOR2, three inverters, an AND2, OR2,
  XOR2, AOI22, OAI22, AO22 and buffer, two scan flops, a TIEHI and a TIELO. No point of the rows is more than 17.7 um
  of route from a cluster. A later change can be made in metal alone where its cone's endpoints have 100 ps of setup
  at SS (integration notes, Spare cells and Timing of a change).
- 180 more scan flops. The 180 spare flops sit in the chains of their own clock domains (170 core_clk, 8 mac_clk, 2
  hclk), so the 16 chains hold 10,782 flops against 10,602 and the tester's patterns must be generated again.
- The core_clk trunk at the plan's width and spacing on M6 and M7. Releases 1.0 to 1.2 route the trunk at minimum
  width, because the trunk rule had no layers until after release 1.2 (``runs/trunk_rule.rst``).
- 11.2 ps less setup slack (+49.0 ps), 1.9 ps less hold slack (+11.6 ps), 0.3 mW more power, the same drop, and 789
  fewer hold buffers (4,045), because hold is now repaired on extracted wires only (``runs/spare_cells.rst``).

Release 1.4 against 1.3
-----------------------

- ``CONTROL`` bit 1, ``ecn_off``, turns ECN marking into dropping on every queue, from the register window on.
- Every cell, fill included, stays in its place. Eleven spares are rewired and shapes change on V1 to M5 only.

.. list-table:: Rows of the ECO alone (runs ``eco2_rec1``, ``eco2_rec2``)
   :header-rows: 1
   :widths: 44 28 28

   * - Target
     - Limit
     - Release 1.4 (ECO 2)
   * - cells added, removed, moved, resized by the ECO
     - 0 each
     - 0, 0, 0, 0
   * - nets rerouted by the ECO
     - 54 or fewer (twice the plan's 27)
     - 28
   * - frozen ports, pins, pin order, outline, clock tree, base layers, M8, V7, V8, M9
     - unchanged
     - unchanged
   * - setup slack at SS, hold slack at FF
     - 0 ps or more
     - +48.9 ps, +11.6 ps
   * - spare cells used
     - no bound
     - 11 of 1,620

Release 1.5 against 1.4
-----------------------

- The same function, registers, pins, outline, macro places and LEF abstract. New Liberty and constraint views from
  a fresh layout.
- A clock gate in front of each SRAM port and the register blocks in the counters' region: 90.3 mW at TT over the
  workload's steady window against 121.5 mW, most of it priced from the SRAM views' clock-edge energy
  (``runs/power_recovery.rst``). Static drop 1.30% against 1.70%.
- Scan chains in clock-leaf order with the same ports and lengths: 572 hold buffers on shift paths against 1,974,
  3,134 in all against 4,045. The tester's patterns must be generated again.
- core_clk insertion 322.3 ps at SS (293.1), hold slack +6.8 ps (+11.6), setup +48.8 ps (+48.9), cell area
  8,228.6 um2 (8,301.2).

Figures by release
------------------

From the release runs and the record runs named above. The README gives both outlines of release 1.7.

Release 1.6, from run ``record-t1`` (the wide outline, release 1.5's layout) and runs ``tall-s1``, ``tall-record`` and
``tall-ir1`` (the tall outline), with the limits and goals of release 1.6:

.. list-table::
   :header-rows: 1
   :widths: 30 22 20 20 8

   * - Target
     - Limit
     - Wide outline
     - Tall outline
     - Status
   * - power at TT over the workload's steady window (``power_mw`` goal)
     - 105.0 mW or less
     - 90.3 mW
     - 90.8 mW
     - met
   * - standard-cell area (``cell_area_um2`` goal)
     - 8,301 um2 or less
     - 8,228.6 um2
     - 8,263.3 um2
     - met
   * - hold buffers on scan shift paths (project census)
     - 987 or fewer
     - 572 (3,134 in all)
     - 508 (2,754 in all)
     - met
   * - core_clk period (``period_ns`` goal of the grade)
     - 0.8334 ns or less, locked 1.0 ns at most
     - 0.8333 ns
     - 0.8333 ns
     - met
   * - setup slack at SS, func and shift, 5% OCV
     - 0 ps or more
     - +48.8 ps
     - +58.1 ps
     - met
   * - hold slack at FF, func and shift, 5% OCV
     - 0 ps or more
     - +6.8 ps
     - +10.1 ps
     - met
   * - core_clk insertion at every flop and SRAM clock pin
     - 350 ps or less
     - 322.3 ps at SS
     - 338.5 ps at SS
     - met
   * - mac_clk insertion
     - 350 ps or less
     - 199.4 ps at SS
     - 225.5 ps at SS
     - met
   * - clock skew within each domain, SRAM clock pins included
     - 80 ps or less
     - 53.6 ps (core_clk), 30.5 ps (mac_clk), SS
     - 51.4 ps (core_clk), 33.8 ps (mac_clk), SS
     - met
   * - SRAM clock pins behind a macro gate
     - all 20
     - 20
     - 20
     - met
   * - core_clk flops behind a regional gate
     - 90% or more
     - 98.0%
     - 98.0%
     - met
   * - gate enables (regional and macro), setup at SS and hold at FF
     - 0 ps or more
     - 114.2 ps setup, 84.1 ps hold at worst
     - 116.3 ps setup, 103.7 ps hold at worst
     - met
   * - SLVT share of cells
     - 28% or less
     - 6.3%
     - 7.2%
     - met
   * - static IR drop per rail, same macro powers
     - 2% or less
     - 1.30% (VDD), 1.19% (VSS)
     - 1.31% (VDD), 1.62% (VSS)
     - met
   * - egress rate in the workload run
     - 160 Gb/s or more (192 goal of the grade)
     - 192.0 Gb/s
     - 192.0 Gb/s
     - met
   * - die area
     - 38,440 um2 or less
     - 231.12 x 166.32 um, 38,439.9 um2
     - 166.32 x 231.12 um, 38,439.9 um2
     - met
   * - pins at their table's places
     - every pin equal
     - 701 of 701, release 1.0's table
     - 701 of 701, the tall outline's table
     - met
   * - trunk rule, spare clusters within reach
     - plan's width and spacing, about 90 clusters, 18 um
     - met, 90 clusters, 17.7 um
     - met, 98 clusters, 16.9 um
     - met
   * - synthesised logic cells (sign-off size check)
     - 150,000 or fewer
     - 46,408
     - 46,408
     - met
   * - DRC, LVS and router checks
     - clean
     - 0, clean, 0
     - 0, clean, 0
     - met
   * - coverage of lines and branches
     - 90% or more
     - 100%, 98.6%
     - 100%, 98.6%
     - met
   * - mutants caught, default draw
     - 26 of 30, 14 of 20
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - met

Earlier releases:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Target
     - Release 1.3
     - Release 1.2
     - Release 1.1
   * - core_clk period
     - 0.8333 ns
     - 0.8333 ns
     - 1.0 ns
   * - setup slack at SS
     - +49.0 ps (func)
     - +60.2 ps (func)
     - +119.1 ps (func)
   * - hold slack at FF
     - +11.6 ps (func and shift)
     - +13.5 ps (shift)
     - +14.0 ps (func)
   * - core_clk insertion at SS
     - 293.1 ps
     - 291.8 ps
     - 304.5 ps
   * - mac_clk insertion at SS
     - 147.9 ps
     - 152.4 ps
     - 159.3 ps
   * - core_clk skew at SS
     - 23.7 ps
     - 20.9 ps
     - 55.7 ps
   * - core_clk flops behind a regional gate
     - 98.0%
     - 98.0%
     - 98.0%
   * - regional gate enables, worst
     - 448 ps setup, 102.8 ps hold
     - 436 ps setup, 99.5 ps hold
     - 570 ps setup, 102 ps hold
   * - SLVT share of cells
     - 5.9%
     - 7.1%
     - 7.1% (release 1.0's layout)
   * - static IR drop (VDD, VSS)
     - 1.70%, 1.56%
     - 1.70%, 1.56%
     - 1.55%, 1.43%
   * - egress rate in the workload run
     - 192.0 Gb/s
     - 192.0 Gb/s
     - 160.0 Gb/s
   * - synthesised logic cells
     - 46,331
     - 46,331
     - 45,966
   * - placed cells, fill, decap and taps aside
     - 54,439, and 1,620 spare cells
     - 55,384
     - 54,577
   * - mutants caught, default draw
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - 28 of 30, 19 of 20

Release 1.5 beside release 1.4, from runs ``record-t1`` (1.5) and ``eco2_rec1``, ``eco2_rec2`` and ``p14`` (1.4):

.. list-table::
   :header-rows: 1
   :widths: 34 26 20 20

   * - Target
     - Limit
     - Release 1.5
     - Release 1.4
   * - power at TT over the workload's steady window (``power_mw`` goal)
     - 105.0 mW or less
     - 90.3 mW
     - 121.5 mW
   * - standard-cell area (``cell_area_um2`` goal)
     - 8,301 um2 or less (release 1.3's)
     - 8,228.6 um2
     - 8,301.2 um2
   * - hold buffers on scan shift paths (project census)
     - 987 or fewer (half of release 1.3's)
     - 572 (3,134 in all)
     - 1,974 (4,045 in all)
   * - core_clk period (``period_ns`` goal of the grade)
     - 0.8334 ns or less, locked 1.0 ns at most
     - 0.8333 ns
     - 0.8333 ns
   * - setup slack at SS, func and shift, 5% OCV
     - 0 ps or more
     - +48.8 ps
     - +48.9 ps
   * - hold slack at FF, func and shift, 5% OCV
     - 0 ps or more
     - +6.8 ps
     - +11.6 ps
   * - core_clk insertion at every flop and SRAM clock pin
     - 350 ps or less
     - 322.3 ps at SS
     - 293.1 ps at SS
   * - mac_clk insertion
     - 350 ps or less
     - 199.4 ps at SS
     - 147.9 ps at SS
   * - clock skew within each domain, SRAM clock pins included
     - 80 ps or less
     - 53.6 ps (core_clk), 30.5 ps (mac_clk), SS
     - 23.7 ps (core_clk, SS)
   * - SRAM clock pins behind a macro gate
     - all 20
     - 20
     - none (no gates)
   * - core_clk flops behind a regional gate
     - 90% or more
     - 98.0%
     - 98.0%
   * - gate enables (regional and macro), setup at SS and hold at FF
     - 0 ps or more
     - 114.2 ps setup, 84.1 ps hold at worst
     - 448 ps setup, 102.8 ps hold (regional only)
   * - SLVT share of cells
     - 28% or less
     - 6.3%
     - 5.9%
   * - static IR drop per rail, same macro powers
     - 2% or less
     - 1.30% (VDD), 1.19% (VSS)
     - 1.70% (VDD), 1.56% (VSS)
   * - egress rate in the workload run
     - 160 Gb/s or more (192 goal of the grade)
     - 192.0 Gb/s
     - 192.0 Gb/s
   * - pins at release 1.0's places, outline
     - every pin equal, 38,440 um2 or less
     - 701 of 701, 38,439.9 um2
     - 701 of 701, 38,439.9 um2
   * - trunk rule, spare clusters within reach
     - plan's width and spacing, 90 clusters
     - met, 90 (none used, 17.7 um reach)
     - met, 90 (11 used by ECO 2)
   * - synthesised logic cells (sign-off size check)
     - 150,000 or fewer
     - 46,408
     - 47,627
   * - DRC, LVS and router checks
     - clean
     - 0, clean, 0
     - 0, clean, 0
   * - coverage of lines and branches
     - 90% or more
     - 100%, 98.6%
     - 100%, 98.6%
   * - mutants caught, default draw
     - 26 of 30, 14 of 20
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
