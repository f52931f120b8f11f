Open items and known weaknesses
===============================

This list covers the block as released (release 1.10, both outlines), and the mainline after it where stated. The README
gives a short summary, and the records under ``runs/`` give the trials behind each item.

Open items
----------

No sign-off item is pending for release 1.10, and no rule of the interface is known to be unmet on the mainline.

- The mainline's carry-over of ``QUANTUM`` writes (commit 66a5ac9 on) is not released. Its layouts miss the core_clk
  insertion target of 350 ps, at 358.4 ps (wide) and 353.3 ps (tall) by the project's clock check in record runs on
  commit 86798da. The flow's tree balance puts the counters' region, which holds the register blocks, at 326.0 ps before
  balancing against 293.5 ps in release 1.10, and the other branches are delayed to meet it. The final DEF shows the
  quanta's 24 register gates pulled east towards the dequeue (x = 141 to 154 um against 98 to 126 um), which widens that
  region; no fix was tried. The record runs ran out of memory before their planted-fault and record checks, so neither
  ended on the mainline; their 29 other checks passed.
- Release 1.10's write of ``QUANTUM`` keeps the turns that a queue at or below zero still needs, not its deficit, so
  that queue's deficit moves at the write. The mainline mends it.

- A write of ``QUANTUM`` to a queue at or below zero is answered only after the queue's deficit has been carried
  over, about one core_clk cycle for each cell below zero, so such a write can hold the AHB bus for more than 12
  hclk cycles (interface, AHB-Lite slave and Registers). No fixed bound is derived, because a port that moved in
  every cycle would delay the end of the carry-over. The bench allows 1,200 core_clk cycles, and its cases take up
  to 49 hclk cycles (147 core_clk cycles) for a deficit of -127.
- The carry-over costs 252 um2 (wide) and 255 um2 (tall) of cell area, most of it in the load of the carried turns
  and rest into each queue's registers and in the select of the written queue's registers. The cell-area goal was
  raised from 7,900 to 8,150 um2 for it.
- The bench's read-back and second write right after a write of ``QUANTUM`` come after the first write's answer, so
  with a single AHB master they cannot reach a write that is still being carried over, and neither fails on release
  1.10's RTL.

Layout and timing
-----------------

- The flow reads setup up to 8.0 ps (wide) and 5.5 ps (tall) more pessimistically than the sign-off at SS, and up to
  19 ps at FF, on the same parasitics (``runs/correlation``). The layout tool's timer reads port paths against a
  reference register and some multi-input cells more slowly. Setup repair therefore does some work that the
  sign-off does not need, and the hand-off timing reports, which the layout tool writes, carry the same pessimism.
- Routed parasitics come from OpenROAD's extractor, run on a DEF of the layout at each routed stage, because the
  layout tool's own extractor reads the trunk's widened wires at less than half the sign-off's resistance. A change of
  either extractor must be checked with ``make correlation`` again.
- Hold cells: 904 (340 on shift paths) in the wide outline and 981 (442) in the tall one, within the bounds of
  1,600 and 987, and 934 (265) and 1,030 (343) on the mainline.
- Cell area is 7,864.2 um2 (wide) and 7,889.4 um2 (tall) in release 1.10 against its goal of 7,900. On the mainline
  it is 8,115.9 and 8,144.9 um2 against the raised goal of 8,150, so the tall outline has 5.1 um2 left. The wide
  outline's latest core_clk pin is at 340.6 ps of its 350 ps in release 1.10.
- A truncated packet is freed one cell in two cycles while nothing can be sent, and more slowly while cells are sent
  of the same link macro. The bound whatever the traffic (9,600 core_clk cycles) is derived from the rx rate and the
  one link read of each stored cell, and no run reaches it.
- The tree builder takes a register gate for a sink and starts it early by the time behind it; the flow does not
  place the gate itself by latency. The latest core_clk pin is at 340.6 ps (wide) and 331.6 ps (tall) at SS, and the
  core_clk skew with the SRAM pins counted is 50.6 ps and 50.0 ps.
- The mac_clk skew with the SRAM pins counted is 71.0 ps (wide) and 70.6 ps (tall) of its 80 ps, because the FIFO
  write branch leads the registers to spare the FIFO's inputs their hold padding.
- Synthesis keeps every register, also the constant upper bits of the status register and of read data words (set by
  the register policy that the equivalence proofs need). Placement left 15 of them up to 100 um from their register
  gate in the wide outline, and the flow now pulls such flops to their group. Their area was not counted.
- The tall outline's free map 3 sits in the east bank column's middle gap beside its bank and the east link macro,
  outside the central column where the floorplan check first required the free maps. The check now allows a
  column's middle gap.
- The chains follow the clock leaves by place, not by arrival.
- Only the R0 placement of each outline is signed off.
- The floorplan candidates of the tall outline other than the one chosen ran at four threads, so their figures
  compare candidates but would not repeat exactly at eight (``runs/tall_outline.rst``).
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

- The scan chains of every release with a layout of its own, 1.10 included, are in a new order, so the tester's
  patterns must be generated again.
- Capture in scan mode (``scan_mode`` high, ``scan_en`` low) has no constraint file and is not signed off, and the
  path of ``scan_en`` itself is not timed by the sign-off modes (integration notes, Scan).
- Four mutants of the default draw survive the mainline (commit 86798da, scratch run ``mut3`` of its tree): all 5, the
  held-write term of the dequeue region's gate enable inverted, which keeps the region clocked whenever no write of
  ``QUANTUM`` is held and changes nothing at the ports, since the region is awake while any queue holds a packet;
  control 102, port 3's move dropped from the carry-over's refill test, which matters only where a move of port 3
  changes the written queue's turns in the cycle that would end its carry-over, and no case reaches that cycle; and
  control 93 and 99, the long counters' known ones (a read that no longer opens a counter's high-half gate, seen only
  after 2^16 events, and the saturation stop, after 2^32). The bench of commit 54d5bf1 left all 24 (bit 1 of the written
  queue's turns in its select) alive as well, and the two-turn case on queue 0 of commit 86798da catches it. Release
  1.10 with the bench of commit a8f5ac2 leaves only control 92 and 98.
- The unit benches are not kept up with the RTL. ``tests/unit/qm_run.sh`` fails all 30 cases at build, because
  release 1.9 changed the ports of the dequeue and the enqueue that its cluster connects, and
  ``tests/unit/periph_run.sh`` fails 4 of 12: its register and top smoke benches stop on accesses that the slave
  answers with ERROR, in the register bench its user-mode writes, which release 1.1 refuses. Both were run on commit
  704dd7d. Neither runs in CI or in the sign-off, whose bench runs the whole block.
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
  cells, to 1.5 times it. No check bounds the placed cells (47,006 wide and 47,767 tall, spare cells included).
- Release 1.8's RTL is proven equal to release 1.7's through the two releases' synthesized netlists, in three proofs,
  not in one from RTL to RTL, which ended without an answer. Each proof is from the resets in functional mode.
- The power-up check's netlist run bound only ICGx2 and found none of the 477 register gates once the layout had
  sized them to ICGx3, until it was fixed in release 1.8; the run also fails when it finds fewer than 477.
- The GDS is written without time stamps, so that a build repeats byte for byte. Its date fields are zero, which no
  strict reader was tried on.
