Open items and known weaknesses
===============================

This list covers the block as released (release 1.10, both outlines), and the mainline after it where stated. The README
gives a short summary, and the records under ``runs/`` give the trials behind each item.

Open items
----------

No sign-off item is pending for release 1.10. No rule of the interface is known to be unmet on the mainline; its
answer bound for writes of ``QUANTUM`` rests on the model and the bench for the cases that they cover (below).

- The mainline's carry-over of ``QUANTUM`` writes is not released. On the layouts of commit 9d8591f the wide
  outline's record run gave SIGNOFF PASS (run ``record-wide-862a75c``); the tall outline's, run beside it, passed
  29 checks, goals included, and was killed for want of memory before its planted faults and record, so
  ``runs/signoff.csv`` holds release 1.10's tall figures and no release run has ended.
- Release 1.10's write of ``QUANTUM`` keeps the turns that a queue at or below zero still needs, not its deficit, so
  that queue's deficit moves at the write. The mainline keeps the deficit, within the answer's bound.

- The carry-over of a write of ``QUANTUM`` is bounded at eleven core_clk cycles by an exhaustive model
  (``tests/carry_model.py``) with no turn, a turn in every cycle or one in every other cycle for the written queue.
  A refill of two turns or more during the carry joins its old turns a cycle later and adds up to about eight
  cycles of folding; no bound is proven for several of them in a row. The bench's writes are answered after 5 to 8
  hclk cycles at 400 MHz (4 to 11 allowed), and the interface states the bound for the modelled cases.
- The carry-over takes about 494 um2 (wide) and 483 um2 (tall) of cell area over release 1.10 by the area census,
  and the cell-area goal was raised from 7,900 to 8,375 um2 for it (to 8,150 for the mainline's first carry-over),
  with 2.2 um2 left in the tall outline.
  Cells and macros fill about 54.5% of release 1.0's core, and the floorplan's utilisation bar was raised from 54%
  to 55%.
- The sign-off's bench runs the abandoned-write input at the bench's hclk of 400 MHz only; ``make
  quantum-write`` also runs it at 200 MHz. In most cycles k the first write has taken effect before ``hrst_n``
  reaches the core domain; a pending carry is ended unmade once a run (k = 1), which the run script requires.
- The bench's read-back and second write right after a write of ``QUANTUM`` come after the first write's answer, so
  with a single AHB master they cannot reach a write that is still being carried over.

Layout and timing
-----------------

- The flow reads setup up to 8.0 ps (wide) and 5.5 ps (tall) more pessimistically than the sign-off at SS, and up to
  19 ps at FF, on the same parasitics (``runs/correlation``). The layout tool's timer reads port paths against a
  reference register and some multi-input cells more slowly. Setup repair therefore does some work that the
  sign-off does not need, and the hand-off timing reports, which the layout tool writes, carry the same pessimism.
- Routed parasitics come from OpenROAD's extractor, run on a DEF of the layout at each routed stage, because the
  layout tool's own extractor reads the trunk's widened wires at less than half the sign-off's resistance. A change of
  either extractor must be checked with ``make correlation`` again.
- Hold cells: 904 (340 on shift paths) in release 1.10's wide outline and 981 (442) in its tall one, and 1,322 (287)
  and 1,253 (490) on the mainline, within the bounds of 1,600 and 987.
- Cell area is 7,864.2 um2 (wide) and 7,889.4 um2 (tall) in release 1.10 against its goal of 7,900, and 8,358.6 and
  8,372.8 um2 on the mainline against 8,375. The wide outline's latest core_clk pin is at 340.6 ps of its 350 ps in
  release 1.10 and at 348.9 ps on the mainline.
- The layout's timer reads hold at FF on the scan_in ports about 10 ps above the sign-off's reading, so the sizing
  recovery takes those ports' earliest arrivals 10 ps earlier (flow/recover.tcl). Without it the wide outline's
  sign-off read +4.95 ps against the goal of +5 ps.
- The clock balance pads a register branch only when it lies 20 ps or more before the latest unpadded branch, so
  register branches may end up to 20 ps apart; a delay buffer adds 15 to 23 ps, and finer steps would need a second
  delay cell.
- A truncated packet is freed one cell in two cycles while nothing can be sent, and more slowly while cells are sent
  of the same link macro. The bound whatever the traffic (9,600 core_clk cycles) is derived from the rx rate and the
  one link read of each stored cell, and no run reaches it.
- The tree builder takes a register gate for a sink and starts it early by the time behind it; the flow does not
  place the gate itself by latency. The latest core_clk pin is at 340.6 ps (wide) and 331.6 ps (tall) at SS in
  release 1.10 (348.9 and 327.6 ps on the mainline), and the core_clk skew with the SRAM pins counted is 50.6 ps and
  50.0 ps (59.3 and 56.4 ps).
- The mac_clk skew with the SRAM pins counted is 71.0 ps (wide) and 70.6 ps (tall) of its 80 ps in release 1.10
  (53.5 and 53.0 ps on the mainline), because the FIFO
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
- Four control mutants survive the mainline's bench in run ``ci-862a75c`` (30 of 30 and 16 of 20 caught): 95, 96,
  103 and 106. Control 96, bit 1 of the
  loaded turns stuck at 1 where a refill of one turn wraps the loaded rest, moves the written queue's next packet by
  two cells, within what the write's timing leaves open to a bench outside the design; the white-box check of
  ``make quantum-write`` finds it (1 of 71 carry-overs at six priorities), which is outside the sign-off. Controls
  95 and 103 are the long counters' known ones (a read that no longer opens a counter's high-half gate, seen only
  after 2^16 events, and the saturation stop, after 2^32). Earlier draws on this carry-over left two more alive,
  which the exact-cut and streaming-queue cases now catch. Control 106 (port 3's move dropped from the carry's
  refill test) is caught by the unchanged-value case in a run of the bench on a copy of the RTL with that change
  (152 cells of W against 144), but survives the sign-off's draw; moving the case first in the sequence (commit
  1570b72) did not change that in run ``ci-f833029``, and the cause was not found.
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
