Tall outline
============

Release 1.6 adds a second layout of release 1.5's design for port groups on the chip's north edge. The MAC group
lies north of such a slot and the packet pipeline south, and a block cannot be turned, since every routing layer keeps
its direction. The tall outline is the wide core turned: die 166.32 x 231.12 um, core 162.0 x 226.8 um, 2.16 um inside
the die, rx and pause pins on the north edge, tx on the south, AHB on the west, and clocks, resets and scan on the
east. The wide outline stays the block of record. This record gives the shared scripts, the floorplan candidates and
the sign-off of the tall layout.

Three rows differ
-----------------

The tall outline differs from the requirements in three rows only, each set by the plan for that outline alone.

.. list-table::
   :header-rows: 1
   :widths: 18 32 32 18

   * - Row
     - Wide outline (requirements)
     - Tall outline
     - Reason
   * - Outline
     - 1.4:1, wider than tall, 231.12 x 166.32 um
     - 1:1.4, taller than wide, 166.32 x 231.12 um
     - north-edge slots are taller than wide
   * - Edges
     - MAC west, pipeline east, AHB north, clocks, resets and scan south
     - MAC north, pipeline south, AHB west, clocks, resets and scan east
     - the MAC group lies north of such a slot
   * - Pins
     - release 1.0's table
     - a table of its own, frozen from its first signed-off abstract
     - the chip top is routed to each outline's own pins

Every other target of release 1.5 holds for both, the die area of 38,440 um2 included.

One set of scripts
------------------

``OUTLINE=wide`` (the default) or ``OUTLINE=tall`` selects the outline, and each builds in a folder of its own
(``build/flow``, ``build/flow_tall``). Every coordinate or side that had been written for the wide outline was replaced
by a rule:

- the core's short side from the cell area and the utilisation, in whole rows, and the long side 1.4 times it, in
  whole tracks, turned for the tall outline;
- the pin sides by interface, for each outline, and a pin rule for the tall outline until its table is frozen;
- the macro plan of each outline, from the core's edges and the macros' sizes;
- the clock root where the core_clk pin meets the core, with the scan clock mux a row inward and the trunk driver
  3 um along the edge;
- scan stripes across the scan ports' edge, taken in order along it, at the first stitch and at the restitch by leaf;
- the bump array, whose first bump keeps its offsets from the rx edge and the clock edge (below), with every bump
  whose pad lies on the die, in a generated file for each outline (``make bump-sources``);
- the floorplan check, which holds each outline to its own die, edges, pin layers, clock entry, macro orientations and
  free-map region.

The power grid, the spare grid, the regional and macro gates and the picture already followed the core and the design,
and did not change.

The wide outline was built again from release 1.5's netlist with the new scripts (run ``wide-hash``, eight threads).
The floorplan and global placement came out equal to release 1.5's, and the final DEF has release 1.5's hash
(sha256 d0042fd8...6b5125). Its generated bump file equals the points that the common sign-off file held.

Floorplan candidates
--------------------

The four banks (33.25 x 84 um) cannot stand in one row, which would need about 173 um of the 162 um core, so they stand
in two columns of two, flush with the west and east edges, pins facing the central column (west column in MY). The
candidates differ in where the columns hold their banks and where the FIFO and link macros go.

- A: banks at the four corners, the six FIFO macros in a row under the north edge (three pairs facing each other
  across 8 um channels), a link macro in the middle gap of each column, pins facing the centre.
- B: banks stacked from the south edge in both columns, the FIFO row as in A, the link macros in the north corners.
- C: as A, with the FIFO macros in two stacks of three under the middle of the north edge, back to back, pins facing
  west and east.
- D: as B, with the FIFO stacks of C.
- A12: A with 12 um channels between the FIFO pairs.

Each candidate was taken through placement with ``make placement-report`` (worst setup slack by clock, the 400 worst
core_clk endpoints by unit, and the global route's congestion with the routing stage's layer adjustment), the
floorplan check and the picture, and then on through the flow to compare. A, B, D and A12 ran at four threads in
trial folders, C at eight in the build of record. Slacks are the flow's own estimates, in ps.

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 14 10 10 12 20

   * - Candidate
     - Placement
     - Edges over
     - Floorplan check
     - Tree
     - Global route
     - Final (setup / hold)
     - Outcome
   * - wide, release 1.5
     - 71.2
     - 78
     - clean
     - 45.9
     - 32.1
     - 45.5 / 15.6
     - reference
   * - A
     - 84.2
     - 1
     - spare reach 34.3 um
     - 57.5
     - 52.2
     - 82.1 / 15.6
     - fails the reach
   * - B
     - 70.4
     - 0
     - not run
     - 34.5
     - 38.9
     - 34.9 / 15.4
     - weakest after the tree
   * - C
     - 63.0
     - 1
     - clean, 16.9 um
     - 33.6
     - 37.9
     - 56.5 / 10.6
     - chosen
   * - D
     - 74.9
     - 0
     - clean, 16.9 um
     - 44.8
     - 32.1
     - routing left 16 violations
     - fails routing
   * - A12
     - 65.3
     - 0
     - clean, 16.9 um
     -
     -
     - 43.5 / 15.2
     - weaker than C after routing

In A the top rows between the FIFO pairs reach the north edge, and the nearest spare cluster stood 34.3 um from them,
since no cluster fits a 4 um row between two halos and the FIFO row with its halo is taller than the 18 um reach. The
floorplan check failed on it. A12's wider channels hold clusters and pass, but it lost the margin of A after the tree.
C gives the FIFO stacks open logic on both sides, as the wide outline's column has on its east, and leaves no channel.
B and D put all four banks south, the link macros far from the queue state, and the north corners to the FIFO and
link pins; D's detailed routing left 16 violations after the ECO. C routed clean with the most final setup slack of
the candidates that pass the floorplan check.

At placement the worst core_clk endpoints of C are within the dequeue (63.0 ps), the AQM (64.8) and from the
enqueue to the AQM (68.3), as in the wide outline (71.2 from the enqueue to the AQM). The register blocks and counters
stay beside their consumers (review row T2): the worst register-block path at placement is from the bridge to
``u_regs_qm`` at 110.9 ps, against 80.1 ps in the wide outline.

Pins, bumps, spares, clocks and scan
------------------------------------

The pin rule (``flow/pins.tcl``) places each edge's interfaces in a fixed order, bits ascending from west to east or
from south to north, spread about the edge's middle at most 2 um apart, with every pin centred on a track. North and
south pins are on M5. West and east pins are on M6, since the banks and link macros, which block M4, stand flush with
those edges along most of their length. The east edge puts ``scan_in``, ``scan_en``, ``scan_mode`` and
``core_rst_n`` south of the clock pins and ``mac_rst_n``, ``hrst_n`` and ``scan_out`` north of them, which leaves
``core_clk``, ``mac_clk``, ``hclk`` and ``scan_clk`` within 4 um of the edge's middle. After run ``tall-s1``,
``make pin-table-tall`` froze the pins in ``flow/pins_tall.txt`` from the committed abstract, the floorplan now places
them from that table, and the rebuilt layout's final DEF was unchanged (sha256 1c5a0fb4...c88f). The pin check passed
on it (701 of 701 pins, 753 rectangles) and failed on a copy of the table with ``core_clk`` moved by 1 um and on the
wide outline's table (701 of 701 pins differ).

The grid is the wide outline's. The first bump array, taken like the wide one from the die's south-west corner, left
the north 20 um of the die without a bump, and run ``tall-s1`` failed the static drop on VSS: 2.26% (15.8 mV) at the
top FIFO macro of the east stack. The array now keeps its offsets from the rx edge and the clock edge, 10.8 and 13.5
um, in both outlines, and the tall one starts at (152.82, 220.32) um with six columns and eight rows. Run ``tall-ir1``
(the sign-off's drop check alone on the same layout) then read 1.31% on VDD and 1.62% on VSS, both over the FIFO
stacks. The wide outline's points did not change.

The spare grid gives 98 clusters on the tall core (90 on the wide one), the farthest row point 16.9 um from a cluster.
The trunk enters at the middle of the east edge, with the root buffer legalised beside the east link macro, and
feeds the seven regional gates at their regions' centroids and the nine macro gates at their pins' centroids.

The restitch by leaf takes horizontal stripes across the east edge. A probe of the final DEF (run ``tall-chain-ends``,
tracing each chain from its ports through buffers) found chains 4 to 9, which lie in the east bank column's middle
gap, starting and ending 12 to 15 um from the east die edge, and the core_clk chains beside the east banks 39 to 62 um
from it, just inside the central column. Chain 15, on hclk, starts and ends 129 um from the east edge, beside the AHB
slave on the west edge, as its 107 flops allow.

Sign-off of the tall layout
---------------------------

Run ``tall-s1`` (``make signoff-outline OUTLINE=tall``) built the layout at eight threads and signed it off. Every
check of the sign-off command passed except three: the static drop on VSS (above), the committed views, which did not
exist yet, and the record, which had no row for the tall configuration. The project's checks passed except the pin
check, whose table did not exist yet. Run ``tall-ir1`` passed the drop with the new array. Run ``tall-record``
(``signoff --record`` on the same layout, after the views and the pin table were committed) wrote the tall row of
``runs/signoff.csv``.

From run ``tall-record``::

    PASS  rebuilt      6 of 6 items passed, 2 s
    PASS  slack        42 of 42 items passed, 254 s
    PASS  lvs          7 of 7 items passed, 358 s
    PASS  drc          3 of 3 items passed, 1104 s
    PASS  power        6 of 6 items passed, 1239 s
    PASS  ir           2 of 2 items passed, 1428 s
    PASS  clocks       16 of 16 items passed, 1444 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       6 of 6 items passed, 406 s
    SIGNOFF PASS cirebon_ibuf_tall: 30 passed; not applicable: frozen, antenna, levels, record

From the project's checks of run ``tall-s1``::

    PASS core_clk insertion_ps 338.5 limit 350 at u_regs_qm.xoff[85]$_SDFFE_PP1P_/CLK
    PASS core_clk skew_ps 51.4 limit 80 from u_fifo_ram.g_macro[2].u_ram/rclk (287.1) to u_regs_qm.xoff[85]$_SDFFE_PP1P_/CLK, 10329 sinks of which 14 macro pins
    PASS mac_clk insertion_ps 225.5 limit 350 at u_ingress_fifo.rx_data_q[161]$_DFF_P_/CLK
    PASS core_clk gated_share 0.980 limit 0.90 (10111 of 10315 flops)
    PASS macro clock pins behind a macro gate: 20 of 20
    PASS slvt_share 0.072 limit 0.28 (3980 of 55170 cells)
    PASS scan_shift 16 chains, 10801 flops, 1062 shifts
    netlist: PASS power_up: outputs known from core_clk edge 3, mac_clk edge 3 and hclk edge 1, 7 gates open, 9 macro gates known
    floorplan check of the tall outline: clean, 55.5% placed, 10801 flops in 16 chains, 98 spare clusters of 1764 cells, 0 used, reach 16.9 um
    PASS scan_hold 508 limit 987 (hold buffers on shift paths in build/flow_tall/hold_census)

.. list-table:: The two outlines (wide: run ``record-t1`` on release 1.5's layout; tall: runs ``tall-s1``, ``tall-ir1`` and ``tall-record``)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Wide
     - Tall
   * - power at TT, workload's steady window
     - 90.25 mW
     - 90.83 mW
   * - standard-cell area
     - 8,228.6 um2
     - 8,263.3 um2
   * - setup slack at SS, hold slack at FF
     - +48.8 ps, +6.8 ps
     - +58.1 ps, +10.1 ps
   * - core_clk insertion (latest pin), mean, skew, SS
     - 322.3 ps, 303.5 ps, 53.6 ps
     - 338.5 ps, 320.3 ps, 51.4 ps
   * - mac_clk insertion, skew, SS
     - 199.4 ps, 30.5 ps
     - 225.5 ps, 33.8 ps
   * - gate enables at worst (setup SS, hold FF)
     - 114.2 ps, 84.1 ps
     - 116.3 ps, 103.7 ps
   * - static drop (VDD, VSS)
     - 1.30%, 1.19%
     - 1.31%, 1.62%
   * - SLVT share
     - 6.3%
     - 7.2%
   * - hold buffers: all, shift paths, rx port paths, tx port paths
     - 3,134, 572, 808, 238
     - 2,754, 508, 1,144, 30
   * - spare clusters, farthest row point
     - 90, 17.7 um
     - 98, 16.9 um

The tall outline's latest core_clk pin is 16 ps later than the wide one's, since the trunk enters at the middle of the
long east edge and the counters' region, whose tree is the latest, spans the central column from north to south. Its
rx port paths carry 336 more hold buffers and its tx paths 208 fewer: the mac_clk registers by the north pins are
clocked later than in the wide outline (225.5 against 199.4 ps at the latest), while the tx registers along the south
edge sit on the deq branch, near its mean. The FIFO's write data took 312 hold buffers against 750.

Both GDS merge into one library (``make gds-library-check``): the wide release 1.5 GDS and the tall one under its own
name share 218 structures, all equal. The same check failed on the tall GDS under the design's own name, whose top
``cirebon_ibuf`` differs from the wide one, and the view check passed 9 of 9 views.

Release
-------

Run ``release-521c72f`` is ``make release`` in a clean export of commit 521c72f beside the locked limits and bench. It
built both outlines from the RTL in 71 minutes and exited 0::

    SIGNOFF PASS cirebon_ibuf: 31 passed; not applicable: frozen, antenna, levels
    floorplan check of the wide outline: clean, 55.4% placed, 10785 flops in 16 chains, 90 spare clusters of 1620 cells, 0 used, reach 17.7 um
    PASS scan_hold 572 limit 987 (hold buffers on shift paths in build/flow/hold_census)
    view_names: 9 passed, 0 failed
    SIGNOFF PASS cirebon_ibuf_tall: 31 passed; not applicable: frozen, antenna, levels
    PASS pins: all 701 pins of build/flow_tall/handoff/cirebon_ibuf.lef (753 rectangles) equal flow/pins_tall.txt
    floorplan check of the tall outline: clean, 55.5% placed, 10801 flops in 16 chains, 98 spare clusters of 1764 cells, 0 used, reach 16.9 um
    PASS scan_hold 508 limit 987 (hold buffers on shift paths in build/flow_tall/hold_census)
    PASS gds library: the 218 structures in both files are equal

The wide final DEF has release 1.5's sha256 (d0042fd8...6b5125) and the tall one the hash of the runs above
(1c5a0fb4...c88f).

Not checked
-----------

- Mirrored placements of either outline, and a chip that places both on one clock spine.
- Candidates A, B, D and A12 ran at four threads in trial folders, so their figures would not repeat exactly at eight.
  B's placement was not held to the floorplan check.
- The tall netlist's equivalence with the RTL is proven in each sign-off run, not in CI.
- The scan patterns of the tall outline; its chains are in an order of their own.
