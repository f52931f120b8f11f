Open items and known weaknesses
===============================

This list covers the block as released (release 1.7, both outlines). The README gives a short summary, and the
records under ``runs/`` give the trials behind each item.

Open items
----------

``signoff/pending`` holds these rows:

- The cell area is 8,006.0 um2 in the wide outline and 8,046.6 um2 in the tall one, against the goal of 7,900 um2 of
  release 1.7 (222.6 and 216.7 um2 under release 1.6). Three attempts missed it: hold cells by delay per um2 with
  macro branch leads and their sizing, repair and placement prices with the sizing recovery, and synthesis settings
  (``runs/area_recovery.rst``). Flops, scan, synthesised logic and spare clusters alone take 7,537 and 7,604 um2,
  which leaves 363 and 296 um2 for the clock tree, ties, port buffers, the buffering of high-fanout nets and the hold
  cells. Fewer cells in the function, such as clock gates in place of the enable muxes of word-wide registers,
  would change the clock plan.
- Hold at FF in the wide outline is +1.1 ps by the sign-off, under the goal of +5 ps of release 1.7, though over the
  limit of 0 ps. The sign-off extracts the trunk net with about 2.4 times the layout tool's resistance (7,420 against
  3,124 ohm), so it clocks the branches behind the trunk's long wires later: bank 0's write data read +1.4 ps there
  and +15.7 ps in the layout tool. A margin that covers it everywhere padded 3,094 paths, over the goal of 1,600
  hold cells (``runs/area_recovery.rst``, Hold at the sign-off).

Layout and timing
-----------------

- Hold cells are added only where the layout tool reads a miss of its 15 ps margin and are then shrunk to the
  smallest that keeps 25 ps. The sign-off reads the trunk's far branches later than the layout tool: a shift path
  from the deq region to the cnt region read +16.6 ps in the layout tool and -4 ps in the sign-off, whose capture
  clock came 19 ps later. Unpadded paths between those regions keep only the repair's 15 ps by the layout tool.
- The mac_clk skew with the SRAM pins counted is closer to its 80 ps limit than in release 1.6, because the FIFO
  write branch now leads the registers: 61.7 ps (wide) and 66.3 ps (tall) at SS, against 30.5 and 33.8.
- The tall outline's latest core_clk pin is at 328.9 ps at SS (318.5 ps wide), under the 350 ps cap. The trunk
  enters at the middle of the long east edge, and the counters' region reaches both ends of the die. A chip that
  mixes both outlines on one spine must allow for the difference in their core_clk arrivals.
- The chains follow the clock leaves by place, not by arrival, and 157 (wide) and 140 (tall) hold cells pad shift
  paths.
- The sizing recovery took 34.6 um2 (wide) and 56.6 um2 (tall) back, mostly by making buffers and inverters
  smaller (``runs/area_recovery.rst``).
- Only the R0 placement of each outline is signed off.
- The floorplan candidates of the tall outline other than the one chosen ran at four threads, so their figures
  compare candidates but would not repeat exactly at eight (``runs/tall_outline.rst``).
- In release 1.6 the hclk scan chain of the tall outline started and ended 129 um from the scan ports, beside the
  AHB slave. Release 1.7's chain ends were not measured.
- The hand-off timing reports come from the layout tool, which reads port paths against a reference register up to
  12 ps more pessimistically than the sign-off command.
- The core_clk trunk of releases 1.0, 1.1 and 1.2 is routed at minimum width and the LEF's spacing, not at the
  planned double width and spacing (``runs/trunk_rule.rst``).

Power and estimates
-------------------

- The bump array and the SRAM powers are the project's assumptions, and the SRAM timing views are typical only, so
  drop, power and paths through the SRAMs are estimates.
- The 25.6 mW saved on the SRAM clock pins in release 1.5 is priced from the views, which charge 1.345 pJ for every
  edge whatever the enables do. A compiled SRAM draws much less with its enable low, so on silicon the saving will
  be smaller.
- Addresses and write data of the macro ports are not held still in cycles without an access. The split showed them
  costing almost nothing in the views, and holding each bank's copy of the shared write data would cost 1,024 cells
  (review row P7).

Verification and test
---------------------

- The scan chains of every release with a layout of its own, 1.7 included, are in a new order, so the tester's
  patterns must be generated again.
- Capture in scan mode (``scan_mode`` high, ``scan_en`` low) has no constraint file and is not signed off, and the
  path of ``scan_en`` itself is not timed by the sign-off modes (integration notes, Scan).
- Four mutants of the default draw survive (all 22, all 24, all 25 and control 99 on the 1.5 RTL). Three act only
  after 2^30 or more events on one counter, which no run reaches. All 25, a stuck node of bank 3's free-map tree, is
  caught by the free-map unit bench but by no run of the locked bench at 833.3 ps (verification plan, Mutant draw at
  the speed grade).
- The workload's excess at 833.3 ps is 2%. With 64-cell packets and the default ``RESERVE`` of 512, eight open
  packets can hold nearly all the room above the reserve and the egress then idles: one seed in 40 fell short of
  five cells in eight cycles. No run checks the rate with such packets (verification plan, Workload).
- At 833.3 ps the bench holds mac_clk at 1,066.624 ps (an exact 32:25 ratio), 0.004% faster than its constraint.
- The ``ecn_off`` sequence runs inside the AQM run, because the sign-off command accepts at most twelve runs in a
  bench. The bench sees when a SOP is sampled, not when it is decided, so a block that applied the bit a few cycles
  late would still pass.
- Before release 1.5 the project's clock target check saw one clock pin of each register file, 12 of the 20 SRAM
  clock pins, and none on mac_clk. The sign-off's clocks check covered all of them.
- CI proves only the wide placement's netlist against the RTL. The sign-off's equivalence checks cover the tall
  netlist in every sign-off run.
- The locked ``cells = 100000`` is read by the sign-off as the planned size and bounds only the synthesised logic
  cells, to 1.5 times it. No check bounds the placed cells (52,572 wide and 52,965 tall, spare cells included).
- The GDS is written without time stamps, so that a build repeats byte for byte. Its date fields are zero, which no
  strict reader was tried on.
