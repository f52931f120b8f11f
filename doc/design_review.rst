Design review
=============

The plan was reviewed twice before design work, by reviewers who had only the requirements and the plan and who worked
concrete cases through it. Each row gives the failing case they showed, its severity, the fix now in the plan or the
interface document, and the bench run or sign-off item that covers it. Bench runs are named by their ``+test``
argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Per-cell limit checks cut a 47-cell packet into a queue limited to 32 cells after 32 cells, and the rest of it is
       walked and never sent. At limits of 128 on eight queues, 13% of packets were cut and egress fell to 154 Gb/s.
     - high
     - The whole packet is decided at its SOP (limit, reserve, average). An admitted packet finishes above its limit.
       Truncation happens only when no cell is free, which a reserve of 512 excludes.
     - ``jumbo`` (1,500-byte packets at limits 32, 128 and 256: 160 Gb/s, ``TRUNCATED`` = 0)
   * - R2
     - ``avg += (len - avg) >> 9`` in whole cells adds nothing for a queue steady at 300 cells, so the AQM never acts.
     - medium
     - The average keeps 15 fraction bits, as many as the largest weight.
     - ``aqm`` (300-cell queue at weight 9, average within one cell after about 2,500 SOPs)
   * - R3
     - A bank with one free cell allocates it and frees another in one cycle. The count stays 1, the prefetch reloads
       empty, and the next write reuses the first index, so one cell sits in two lists.
     - medium
     - Steering reads a prefetch-valid bit, and a freed index loads an empty prefetch register directly.
     - ``framing`` (near-full buffer, allocation and free in one bank), unit assertion that no index is allocated twice
   * - R4
     - Minimum packets at line rate offer 595 million cells a second, below the 625 million that 160 Gb/s needs.
     - low
     - The figure is measured on an offered load above 625 million cells a second. A separate minimum-packet run must
       forward every packet.
     - ``workload`` (``bench_egress_gbps`` at least 160), ``minpkt``
   * - R5
     - A mac reset after six cells of a packet leaves them linked with no EOP, and the next packet of that queue is sent
       merged with them. A body cell whose SOP was lost does the same.
     - high
     - A per-port open bit. Body cells on a closed port are dropped and counted, and a SOP on an open port or a mac
       reset closes the open packet as a truncation. Single-cell packets are dropped before the AQM.
     - ``resets`` (mac reset at each cycle of an eight-port packet train, then drain to 1,024 free cells),
       ``framing``
   * - R6
     - At power-up with idle inputs the regional enables fall within a few cycles, so six regions never see an edge in
       reset and keep power-up values.
     - high
     - Each region's enable is forced on while a reset that reaches it is active.
     - the four-state power-up simulation (no control output unknown), ``ahb`` (free count 1,024 and counters 0)
   * - R7
     - With HRESETn synchronised, AHB transfers just after its release complete with OKAY while the slave is still in
       reset. rx cells in the mac reset's tail are lost mid-packet.
     - high
     - ``hrst_n`` is used directly as a synchronous reset. The interface states the edges after each reset from which
       transfers are taken, and rx cells before them are dropped as whole packets.
     - ``resets`` (AHB write in the first hclk cycle after ``hrst_n`` rises, then read back; rx and credits at the
       first stated edge)
   * - R8
     - With a credit count reset to the pipeline's buffer size, a core reset while the pipeline holds cells lets more
       cells be outstanding than it has slots.
     - medium
     - The pipeline shares ``core_rst_n``, the count resets to 0, and the pipeline returns its size in credits.
     - ``resets`` (core reset in mid-traffic with the pipeline model reset too, its occupancy never above its size)
   * - R9
     - A read followed by a clearing write loses the events in between.
     - low
     - Counters clear on read in one core cycle and keep that cycle's event.
     - ``ahb`` (polling under steady drops, summed reads equal to the model's total)
   * - R10
     - Enable flops clocked at the gates' latency beside leaves at full latency give 220 ps of core_clk skew.
     - high
     - Enable flops are full-latency leaves beside their gates. About 550 ps of gating setup slack remains at SS.
     - sign-off timing (gating slack, ``clock_skew_ns``) in both modes, the project's clock script
   * - R11
     - With all queues empty, a credit captured at one edge needs the counter's next edge, whose enable was decided
       before the credit was seen, so credits leak until egress deadlocks. ``tx_valid`` also needs an edge after the
       last beat.
     - high
     - The credit counter is on the ungated branch, and the dequeue enable includes a valid egress beat.
     - ``credits`` (idle gaps of ten cycles and more), ``gating`` (outputs with every gate held open equal the normal
       run's, cycle by cycle)
   * - R12
     - 320 ps of nominal insertion plus the 5% derate leaves 14 ps under the 350 ps cap, and registers of the dequeue
       region placed far away need 240 ps below the gate.
     - medium
     - The latest pin is budgeted at 300 ps before derate, clock buffers and gates are SLVT, and registers are split by
       consumer and placed beside it.
     - the project's clock script on the routed layout (late arrival at every flop and macro clock pin, spread per
       domain)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A SOP that interrupts an open packet must write its predecessor's link entry and set ``discard`` in the open
       packet's first entry. With both below address 512, two writes need one macro's only write port in one cycle.
       A mac reset could need eight flag writes at once.
     - high
     - The interrupting packet is dropped and counted, so its free link write carries the flag. The mac reset closes
       open packets one a cycle while the FIFO is held empty.
     - ``framing`` (interrupting SOP), ``resets``, the queue manager model
   * - S2
     - No maximum packet length. Eight 9,216-byte frames need 2,304 cells, so the buffer fills with partial frames and
       at most three of eight ports deliver a frame per round, 75 Gb/s or less.
     - high
     - Packets are at most 64 cells, which the MAC guarantees. A 65th cell truncates the packet. With ``RESERVE`` at
       least 512 no admitted packet is cut for lack of space.
     - ``framing`` (65-cell packet), ``jumbo``, ``workload``
   * - S3
     - A scheduler that grants every three cycles meets 5 in 8 but sends 64 cells from a backlog in 96 cycles, where
       one cell a cycle is required.
     - high
     - The chase walks one cell a cycle and the grant slot is refilled within two cycles, so two-cell packets leave at
       one cell a cycle.
     - ``backlog`` (minimum packets from a backlog with credit always available)
   * - S4
     - A SOP without EOP followed at once by another SOP of the same priority makes two average updates one cycle
       apart, and the second reads a stale average.
     - medium
     - A SOP on a port with an open packet is dropped before the AQM without an average update, so accepted SOPs of
       one queue are at least two cycles apart.
     - ``framing`` (back-to-back SOPs on one port), ``aqm``

Closure and hand-off review
---------------------------

A reading of the first signed-off state (run ``signoff-3ec6774``) against what a chip team accepts at hand-off gave
the rows below. Each was worked from the landed reports, scripts and layout, and each fix names the run or check
that shows it.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The outline fixed at RTL freeze (231.12 x 166.32 um) was in the plan but not among the limits.
     - low
     - The limits hold it as a goal, ``die_area_um2`` at most 38,440.
     - sign-off ``goals`` (38,439.9 um2) and ``lock``
   * - C2
     - ``make signoff`` ran the layout at six threads, every recorded layout at eight. The layout repeats exactly only
       at one count, so a plain ``make signoff`` built a layout other than the one signed off, and the record check
       allows 20 ps of setup difference against a 15 ps margin.
     - high
     - The Makefile fixes the count at eight for every step.
     - the closure and release runs, clean exports of two commits with the same layout inputs, gave the same DEF
       hash
   * - C3
     - Setup at func SS was 15.5 ps, with no worst path on record. The 20 worst mac_clk endpoints were ``pause_req``
       outputs carrying 160 ps of hold buffers, added for shift-mode output hold because scan_clk reached the mac_clk
       registers about 100 ps before the core registers that set the tester's reference.
     - high
     - Delay buffers on the scan_clk inputs of the mac_clk and hclk muxes balance those trees to the core registers
       in shift mode. Setup repair aims 40, 30 and 25 ps past zero at placement, after the tree and global routes,
       and in the ECO.
     - runs trial-a (+72.2 ps) and trial-b (+119.1 ps), ``make paths``
   * - C4
     - The plan put the free maps in the bank channels, the layout south-east of the banks.
     - low
     - The plan follows the layout: the free maps feed the steering, AQM and queue state in the same cycle, and the
       bank address had about 500 ps to spare at SS.
     - the floorplan check (each free map south of the banks and east of the link macros), run trial-a
   * - C5
     - A crossing entry accepted any register at ``scan_out``, while each chain's last flop was timed on core_clk.
     - medium
     - Each chain's domain is fixed by index (0 to 13 core_clk, 14 mac_clk, 15 hclk), the functional constraints
       time each scan port on its chain's clock, and the entry is gone.
     - sign-off ``crossings``, the floorplan check (each chain on its listed domain)
   * - C6
     - Six mutants survived, and the bar over all modules was met with none to spare.
     - medium
     - A step fill of one queue that frees and refills rows in the middle of each bitmap (all 24), a core reset
       swept across a read's answer (control 100) and 65,544 drops on one counter (all 1). All 21, all 23 and
       control 99 need 2^30 or more events on one counter and still survive. A preset of the counter through the
       hierarchy was not added, because the mutation and gate-level runs use flattened netlists without register
       names.
     - sign-off ``mutants`` (28 of 30 and 19 of 20 in run ``mutation-second``)
   * - C7
     - The static drop was 1.72% of a 2% limit, at the FIFO macros' pins, about half of it between the M5 straps and
       the thin M4 pin stripes.
     - medium
     - 0.6 um M5 straps over the FIFO and link macros, from 0.408 um, at the same pitch. The bump array stays the
       chip's assumption.
     - sign-off ``ir`` (1.55% in run trial-b)
   * - C8
     - The run records named no worst path per mode and corner and had no before-and-after table.
     - low
     - The closure records carry sign-off's worst lines per mode and corner, the worst-path report and a table of
       figures, and every run has a row in the run table.
     - the closure trials, closure and release records
   * - H1
     - The hand-off constraints sourced a file of the sign-off command's installation and called its port-budget
       helper, which an integrator's timer has neither of.
     - high
     - ``make handoff`` writes each mode's constraints with the reference register resolved at SS and every
       exception kept, and reads each back on the final netlist and parasitics at SS and FF.
     - the read-back (fails on an error, an unmatched object or an unconstrained endpoint; seen to fail on a missing
       port and on removed output delays)
   * - H2
     - No timing or clock-tree reports were handed off.
     - high
     - Timing reports for each mode at SS and FF and clock-tree reports at SS and FF are written by ``make handoff``.
     - the release run
   * - H3
     - The Liberty views counted the input driving cell and the 5% and 10% derates into every arc.
     - medium
     - The views are written from constraints without the driving cell and without derates, one corner a session.
     - sign-off ``rebuilt``
   * - H4
     - The LEF, Liberty and constraints views were not committed, so no run showed that they match the layout.
     - medium
     - ``make views`` commits them to ``views/``, and the sign-off run compares them with the rebuilt ones.
     - sign-off ``rebuilt``
   * - H5
     - The integration notes gave no hand-off list, no reference registers, no pin map and no chain table.
     - medium
     - The notes list every hand-off file and its target, the reference register of each budget at SS and FF, the
       pin side map, the sixteen chains and the tester's use of ``scan_mode`` and ``scan_en``, and what rests on
       estimates.
     - the integration notes, figures of run trial-b
   * - H6
     - No release target and no release run.
     - medium
     - ``make release`` runs the whole build, the hand-off and the sign-off command with its release bars, then the
       project's checks.
     - the release record

Release 1.1 review
------------------

Before release 1.1 (the refusal of user writes, made as an ECO on the routed 1.0 layout), the change was reviewed by
working cases through the requirements, the specification, the RTL patch and the planned netlist patch. The review
found no fault in either patch: every error cause together with a user write, reads by both kinds of master, bursts
with a user beat between privileged ones, ``ahb_hready`` held low over the address phase, and resets around a user
write gave the outcome that the interface document now states. It also proved the netlist patch (the size bit kept
only for privileged accesses or reads) equal to the patched RTL at four queue counts. The faults were in what
surrounds the patches.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The interface document still said that ``ahb_hprot`` is ignored, so a model written from it would predict
       OKAY for a user write.
     - high
     - The slave section and its list of ERROR causes state the rule, the address-phase sampling, the bits that
       stay unread and the release that has it.
     - the bench's directed user-write sequence, written from that text
   * - E2
     - The integration notes said nothing of 1.1. A fabric that ties ``ahb_hprot`` low, legal under 1.0, can write
       no register under 1.1, and a fabric that posts writes hides the refusal from software.
     - high
     - A section on release 1.1 tells the fabric and its software what changes, including the HPROT default for
       masters without it, posted writes, clear-on-read by user reads and the new arcs.
     - the 1.1 hand-off read-back, which lists seven unread AHB inputs
   * - E3
     - The plan's list of error causes read as closed and lacked the user write.
     - low
     - The plan names the user write as a cause of the legal term from release 1.1 on.
     - the plan
   * - E4
     - There were no 1.1 views, although ``ahb_hprot[1]`` gains setup and hold arcs, and ``views/`` is compared with
       the 1.0 build.
     - high
     - ``make eco1-views`` writes the 1.1 hand-off into ``views/release_1_1/``, which the ECO configuration's
       ``rebuilt`` entries compare.
     - ECO sign-off ``rebuilt``
   * - E5
     - The 1.0 bench draws ``ahb_hprot`` at random and expects OKAY for every legal write, so 7 of 12 runs failed on
       the patched copy, and nothing tested the new rule.
     - high
     - The bench patch makes the model predict ERROR for a user write and adds a directed user-write sequence to the
       ``ahb`` run. Two planted faults damage the new term.
     - ECO sign-off ``bench``, ``gatesim``, ``coverage``, ``mutants`` and ``faults``
   * - E6
     - Nothing synthesised the patched copy or ran the ECO stage, its hand-off or its sign-off, and ``make signoff``
       judged release 1.0 alone.
     - medium
     - Make targets synthesise the copy, run the ECO stage on the routed 1.0 database, write the 1.1 hand-off and
       sign it off with its own configuration and the project's checks, after the 1.0 steps of ``make signoff``
       and ``make release``.
     - the 1.1 release run
   * - E7
     - The frozen table alone does not bound added or resized cells.
     - low
     - The ECO configuration holds goals of its own: cells moved, removed and resized 0, cells added at most 6 and
       nets rerouted at most 12, twice the estimate of 3 and 6.
     - ECO sign-off ``goals``
   * - E8
     - The part of the configuration that both releases read can change the 1.0 sign-off from an ECO's edit.
     - low
     - The shared file says so at its top, and every ``make signoff`` signs off release 1.0 as well as the ECO.
     - the 1.1 release run
   * - E9
     - Neither this review nor the README named release 1.1.
     - low
     - This section, and the README's table of releases.
     - the README

Mainline review
---------------

The plan for the mainline after release 1.1 and for the 1.2 GHz speed grade was read against the budgets and the
change of clock ratio, with the bench, constraints, configurations and closure records of release 1.1 for facts. Five
faults came back, and the plan was changed for each.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The bench derived mac_clk, hclk and scan_clk from ``+period_ns``. At 833.3 ps every run would drive scan_clk at
       8.33 ns, mac_clk at 1.125 GHz and hclk at 480 MHz, so no run applies their periods and the power run sees
       clocks faster than their constraints.
     - high
     - Only core_clk follows ``+period_ns``. The others run at 1,066.7, 2,500 and 10,000 ps, which ``+mac_ps``,
       ``+hclk_ps`` and ``+scan_ps`` can override.
     - sign-off ``bench`` clock items in runs ``bench-base`` and ``bench-probe-0833``, and ``power`` in run
       ``power-probe-0833``
   * - G2
     - Half periods by relative delay round 833.3 ps to 834 ps (191.85 Gb/s), and the old offsets put mac_clk and
       core_clk edges on one picosecond at 32:25, a race in zero-delay runs.
     - high
     - Edges on an absolute picosecond grid, periods held at exact ratios, offsets derived for both clock sets, and a
       run fails on a shared picosecond.
     - runs ``bench-probe-0833`` (4,808 cycles in 4,006.5 ns) and ``clock-seeds``, the verification plan (Clocks)
   * - G3
     - Three-cell packets offer 0.647 cells/ns while the egress takes 0.75 at 833.3 ps, so the figure would be read
       from a draining backlog.
     - high
     - 32-cell packets offer 766 million cells a second, and the workload run fails if its window's offer does not
       exceed the egress or no packet of the window is dropped or marked.
     - ``workload`` in runs ``bench-base`` and ``bench-probe-0833``
   * - G4
     - The run list and clock plusargs live in the design description, which a lock of ``tb/`` does not cover, and a
       locked pending row ``*`` lets any item stand open.
     - medium
     - None in the files, by plan: the run list is fixed at the same twelve runs, a failing test stays as a listed
       miss, and the release bars allow no open row. The bench is run at both clock sets before the lock.
     - runs ``bench-base`` and ``bench-probe-0833``
   * - G5
     - An old release rebuilt beside the lock would be judged against a newer lock, and one rebuilt away from it has
       no lock check at all.
     - medium
     - ``make rebuild-1.0`` and ``make rebuild-1.1`` build the release's commit away from the lock, compare the
       export's limits with the mainline's and each final DEF with its recorded hash in full.
     - run ``rebuild-1.1``

Speed grade findings
--------------------

The closure of the 1.2 GHz grade turned up three more points.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - At 833.3 ps the locked bench no longer catches mutant all 24, a stuck node of bank 3's find-first tree, which
       the ``framing`` run caught at 1.0 ns. The default draw falls from 28 to 27 of 30.
     - medium
     - The free-map unit bench drains the map row by row and fails on an empty prefetch register with rows free. A
       stuck-at-0 on each of the tree's 511 nodes now fails it. The bench itself is locked, so the survivor stays
       listed.
     - ``tests/unit/qm_run.sh`` case ``free_map``, run ``signoff-record-fb8261f``
   * - H2
     - ``make paths`` failed when no core_clk endpoint lay under the margin, because the timer then prints "No paths
       found." in place of a table.
     - low
     - The census reads that line as no endpoint and still fails on any other line it cannot parse.
     - ``make paths`` in run ``signoff-record-fb8261f``
   * - H3
     - Pins held at release 1.0's places could cost the port paths of a layout that no longer matches that release.
     - low
     - Measured: 4 ps on ``tx_credit`` and nothing on the worst path, against a build with pins placed by region.
       ``make pin_check`` holds every pin to release 1.0's.
     - trials ``g0`` and ``g0-fresh`` (``runs/speed_grade.rst``)
   * - H4
     - The flow gave ``create_ndr`` the trunk's layers as ``M6-M7``, which it does not read, so the trunk rule had no
       layers and the trunk of releases 1.0, 1.1 and 1.2 is routed at minimum width and spacing, not the double
       width and spacing of the plan. The tool only warned.
     - medium
     - The range is given as ``M6:M7``, and the tree stage fails if the rule widens no layer. The mainline's trunk is
       0.160 um wide at 0.064 um spacing. The releases keep theirs.
     - trial ``g1`` and run ``g1-signoff`` (``runs/trunk_rule.rst``), the mainline's sign-off run

Spare cell findings
-------------------

The plan for spare cells in release 1.3 was read against the kit's cells and Liberty, the flow, the project's checks
and the sign-off's frozen table. Five faults came back before the layout, and the layout added two.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A spare cut into a path pays its routes out and back. An x1 driver pays about 1.1 ps per micron at SS, so on a
       25 um grid one cut costs more than the 20 worst endpoints have, and a metal-only change can neither resize nor
       buffer.
     - high
     - x2 spares on a grid of 17 um, whose farthest point is within 18 um of a cluster, and an ECO touches only cones
       whose endpoints have at least 100 ps of setup at SS. ``make spare-reach`` derives the costs from the Liberty
       (64 to 87 ps a cut at 18 um, the XOR2 101 ps).
     - the floorplan check's reach in run ``signoff-record-03ccfe1`` (17.7 um), ``doc/spare_reach.txt``
   * - S2
     - CI's floorplan check and audit read the global placement, which clusters added in a later stage would miss,
       and a spare flop with its clock tied low is an unclocked register for the audit.
     - medium
     - The clusters are made in the global placement stage, with ``global_connect``, and every spare flop is clocked.
     - CI run ``ci-5f46649`` (audit clean, floorplan check with 90 clusters at global placement)
   * - S3
     - The kit has no MUX2 cell, so a cluster built with one would stop the insertion.
     - medium
     - A mux is the AO22 with an inverter on its select, and each cluster has a third inverter.
     - the floorplan check's count of every cluster's cells by kind and master
   * - S4
     - The frozen table's ``layers`` key names the layers that must stay. Listing the layers that a metal-only ECO may
       change would fail its first new wire.
     - medium
     - ECO 2's configuration lists M8, V7, V8 and M9 under ``layers``, keeps ``base_layers``, and holds cells added,
       removed, moved and resized at 0 with a bound on nets rerouted.
     - ECO 2's sign-off runs ``eco2_try2`` and ``eco2_rec1`` (frozen 10 of 10, nets rerouted 27 and 28)
   * - S5
     - A plain spare flop has no scan pins, so a flop that an ECO uses would be outside every chain.
     - medium
     - Spare flops are SDFH with D tied low, clocked like the flops around them and stitched into a chain of their own
       domain. ECO 2 rewires only D and QN.
     - scan shift through all 16 chains on the final netlist (10,782 flops with the 180 spares), run
       ``signoff-record-03ccfe1``
   * - S6
     - Left free, the spare flops were resized by repair: four that ended chains became SDFHx4 in LVT or SLVT.
     - low
     - Every spare is dont_touch from the stitching on, the flops except while the tree is built.
     - the floorplan check's masters, run ``signoff-record-03ccfe1``
   * - S7
     - A chain that ended on a dont_touch spare flop got no port buffer before ``scan_out``, and the sign-off's
       ``port_buffers`` item failed on three ports.
     - low
     - The chain stitch never ends a chain on a spare flop.
     - run ``signoff-record-03ccfe1``

ECO 2 findings
--------------

The plan for ECO 2 was read against the RTL, the locked bench, the project's checks, the spare-cell records and the
sign-off's frozen table, and three faults came back (M1 to M3). Building the stage added three more.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The locked bench holds ``CONTROL`` to bit 0: the all-ones write expects 1, the patterns are masked with 1 and
       the model stores ``value & 1``. A correct ECO netlist reads 3, so the bench and the gate-level runs fail.
     - high
     - The ECO's bench patch widens the mask to bits 1:0 and makes the model apply ``ecn_off`` at the decision. It
       goes to the ECO's copy, so ``tb/`` still equals the lock.
     - the ECO's bench and gate-level runs in run ``eco2_rec2`` (bench 18 of 18, gate-level 24 of 24), and the
       planted fault ``eco2_read_back_moved``
   * - M2
     - The floorplan check holds every spare input to its cluster's tie, and the release runs it on the ECO layout,
       where eleven spares leave their ties.
     - medium
     - The check takes the spare finder's used rule: unused spares keep their ties, used ones need every input on a
       driven net and an output that reaches a load, and it counts used and unused spares by kind and domain.
     - the floorplan check on the ECO layout (11 used), and the same check failing on a used NAND2 with an open
       input and on five other planted faults (``build/eco2_checks``)
   * - M3
     - The mark is stored with the first cell and sent as ``tx_ce`` much later, so a packet marked just before the
       write still leaves marked, and a model that expects no mark after the write fails.
     - medium
     - The rule is stated at the decision: no packet decided after the register window is marked, and stored
       packets keep their mark. The model and the added sequence check exactly that.
     - the ECN-off sequence of the ECO bench's AQM run: a packet marked before the write leaves with ``tx_ce`` after
       the window, and no ECT packet decided after it is marked
   * - M4
     - The sign-off command's rule for a bench allows at most 12 runs, so the added sequence cannot be a run of its
       own (the design check failed in run ``eco2_try2`` with 13). The bound is the command's, not a locked limit.
     - medium
     - The AQM run of the ECO's bench runs the sequence ahead of its own test, so the ECO's bench keeps twelve
       runs.
     - the design check in run ``eco2_rec2`` (14 of 14, 12 runs)
   * - M5
     - With the read-back AO22 after the OR4 of read data bit 1, in a cluster 26 um away, the whole bit 1 read path
       ran out and back and kept 15.4 ps (trial ``eco2-first``).
     - medium
     - The read of ``ecn_off`` joins the OR4 input with the most slack among those with 100 ps and a wire on M2 to
       M4, through an AO22 from the cluster beside the OR4.
     - the stage's slack through the spares (+88.1 ps), ``make eco2-paths``
   * - M6
     - Routed freely, the change's branches climbed to M7 and changed twelve masks (V1 to M7).
     - medium
     - New and cut nets keep to M2 to M4, tapped nets keep their wires and stay within their own top layer, and
       each tap takes the lowest copy of its signal. Eight masks change (V1 to M5).
     - ``make eco2-masks`` in the sign-off runs

Release 1.5 findings
--------------------

The plan for release 1.5 (ECO 2 in the mainline, macro clock gates, still macro inputs and scan order by leaf) was
read against the requirements, the earlier plan and the SRAM views' Liberty and models, and three faults came back
(P1 to P3). The measured power split and the trial layouts added the rest.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Row
     - Finding
     - Severity
     - Resolution
     - Covered by
   * - P1
     - A gate placed beside its macro at leaf latency adds 40 to 80 ps to the macro's clock pin, past the 350 ps cap
       and the 80 ps skew, and adds that much to the hold of about 1,700 macro input pins.
     - high
     - Each macro gate hangs on the trunk beside the regional gates (the FIFO's write gate on the mac_clk mux output),
       with a small tree of its own, and the trunk script balances its branch with delay buffers in front of the gate
       to 20 ps ahead of the registers' middle arrival (row P5). The clock-tree report lists the macro pins behind
       each gate.
     - the project's clock target check at SS and FF (every SRAM clock pin behind a macro gate, insertion and skew),
       the sign-off's clocks check, and the MACRO GATES table of ``clock_tree_{SS,FF}.rpt``
   * - P2
     - A bank gate's exact enable ends the write steering, one of the deepest cones, and the gate needs it earlier
       than the macro's ``ce_in`` does.
     - medium
     - Measured first: the macros' enable pins had 190 to 260 ps of setup slack at SS in release 1.3, and the gate
       enables kept about 95 ps at the tree stage of the first trial, so every gate takes its port's exact access and
       the wider bank enable is not used. ``ce_in`` is unchanged. An assertion in the gate wrapper checks at each edge
       that an access finds its gate open.
     - the sign-off's gating checks at SS and FF, the clock target check's enable slacks, the assertion in every bench
       run, and the planted fault ``macro_gate_misses_write`` (fails the ``credits`` run on the assertion)
   * - P3
     - The plan counted 18 macro clock pins for its 60 mW and took each link write port as active in 62% of cycles.
     - low
     - Measured on release 1.4 before any change: 20 pins draw 60.33 mW (14 at 3.23 mW on core_clk, 6 at 2.52 mW on
       mac_clk), standard cells 26.3 mW, fixed estimates 33.0 mW.
     - run ``p14`` and ``make power-split`` (``runs/power_recovery.rst``)
   * - P4
     - The split shows the qm and deq regions open in nearly every cycle of the workload, and the 2,500 flops of the
       two register blocks in them taking an edge each cycle (3.6 mW, about 4.2 mW with their share of the tree),
       though they change only on a register write. The regions' enables are wider than these flops' work.
     - medium
     - Both register blocks move to the counters' region, whose gate opens only for a register access (a cycle
       ahead, as for the counters' reads), a counter event or a reset. The seven regional gates and the share of
       core_clk flops behind them stay.
     - the locked bench's register, ECN-off and clock-gate runs, and the power split of the 1.5 layout
   * - P5
     - Balanced to the registers' middle arrival, the macro clock pins landed about 25 ps later than the shared
       ungated tree had put them, and the hold repair padded the macros' inputs: five hold buffers on one link write
       data bit, which then had 12.5 ps of setup slack at the tree stage (first trial).
     - medium
     - Macro branches are balanced to 20 ps ahead of the middle (``macro_lead`` in the tree settings).
     - the tree stage's slack of the next trial, the hold census by class
   * - P6
     - In the first trial the macro branches took the names of the ports (``bank0`` to ``bank3``), which the regional
       bank branches also use, so the bank regions were never balanced. Their flops came 60 to 80 ps early, three
       chain-end registers failed the sign-off's port skew, and hold at the bank address pins kept 2 ps.
     - high
     - Macro branches are named ``macro_PORT`` in the balance. The restitched chains also keep the units at their
       two ends, the port registers that the first stitch chose near the scan ports.
     - the sign-off's clocks check (port skew) on the 1.5 layout
   * - P7
     - Addresses and write data of the macro ports were to be held still in cycles without an access.
     - low
     - Not done. The views charge the data and address pins almost nothing (the banks' internal power is 0.01 mW
       above their clock pins' at 0.28 toggles a cycle on 1,024 data pins), the bank write data already moves only
       with a new cell, since the enqueue pipeline repeats its last cell in empty cycles, and the FIFO's write data
       toggles at the rate of its writes. Holding each bank's copy of the shared write data still would take an AND
       gate per pin (1,024 cells, about 90 um2, past the 8,301 um2 goal of cell area) and save only the wire from
       those gates to the pins. Holding a bank's address would need a register per bank clocked every cycle, which
       costs more than the address switching it saves.
     - the activity table of ``runs/power_recovery.rst`` (run ``p14``)

Tall outline findings
---------------------

The plan for the tall outline of release 1.6 was read against the requirements, the plan of release 1.5 and the
spare-cell and port budgets, and two faults came back (T1, T2). The candidate floorplans and the first sign-off run of
the tall layout added the rest.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Row
     - Finding
     - Severity
     - Resolution
     - Covered by
   * - T1
     - The requirements fix a rectangle 1.4:1, wider than tall, the edges (MAC west, pipeline east, AHB north, clocks
       south) and release 1.0's pins. The tall outline breaks all three, while the plan said every target of release
       1.5 holds for both outlines, and the floorplan check would hold the tall outline to rows that no document
       states.
     - medium
     - The wide outline stays the block of record under every requirement. For the tall outline alone, the plan sets
       its own outline (1:1.4, taller than wide), edges (rx and pause north, tx south, AHB west, clocks, resets and
       scan east) and a pin table frozen from its first signed-off abstract. Every other target holds for both, the
       die area included, and ``runs/tall_outline.rst`` and the README name the three rows.
     - the floorplan check of each outline, seen to fail on the other's placement (723 and 725 faults), and the
       pin check of each outline against its own table
   * - T2
     - The plan put the counters, the register blocks and the AHB slave by the AHB pins, within the 1.375 ns port
       budget. That budget binds only the slave's hclk port registers. The register blocks and counters are core_clk
       logic read in one cycle by the AQM and the scheduler, and on the west edge, which the bank column covers for
       168 of 226.8 um, they would stand 40 to 100 um from their consumers.
     - medium
     - No placement rule pulls them: only the slave's hclk half stands by the AHB pins, and the register blocks and
       counters stay beside their consumers (row R12).
     - the worst setup paths at placement grouped by unit (``runs/tall_outline.rst``): from the bridge to
       ``u_regs_qm`` 110.9 ps of slack, and no register-block path among the worst
   * - T3
     - With the FIFO macros in a row of facing pairs under the north edge (candidate A), the rows between the pairs
       reach the north edge, no spare cluster fits their 4 um, and the nearest cluster stood 34.3 um away, past the
       18 um reach.
     - medium
     - The FIFO macros stand in two stacks of three, back to back, with their pins facing open logic on both sides
       (candidate C). Wider channels (A12) passed the reach but lost the timing margin after routing.
     - the floorplan check's spare reach (16.9 um on the tall layout)
   * - T4
     - A bump array taken from the die's south-west corner, as for the wide outline, left the north 20 um of the tall
       die without a bump, where the FIFO macros stand: the static drop on VSS was 2.26% (run ``tall-s1``).
     - high
     - The array keeps its offsets from the rx edge (10.8 um) and the clock edge (13.5 um), so that it turns with the
       outline. The wide outline's points are unchanged.
     - the sign-off's ir check of the tall layout (run ``tall-ir1``, then every tall sign-off run)

Area recovery findings
----------------------

The plan to recover cell area and hold buffers in release 1.7 was read against the requirements, the locked limits,
the constraints, the hold census and power split of release 1.5, the tall outline's record, the sign-off's rules on
port budgets and the SRAM views' Liberty, and four faults came back.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Row
     - Finding
     - Severity
     - Resolution
     - Covered by
   * - A1
     - The port budgets count from the mean arrival at every mac_clk register, and about three quarters of those
       registers capture rx. Clocked apart from the rest, they move the mean with them, so their lead over it stays
       small and the pause and chain-end registers fall behind, where the port-register bound holds them. The
       reference register is then an rx register itself, and the rx budget gains nothing.
     - high
     - The rx registers stay balanced on the reference. Their hold need under the least delay of zero is served by
       the hold cell with the most delay per um2 (HB4, one cell where it suffices), not by a clock offset.
     - the hold census by class and the hold-cell area in the area census, before and after
       (``runs/area_recovery.rst``)
   * - A2
     - The rx registers drive the FIFO write pins directly, and those pins check a fixed 50 ps of hold, which the
       macro derate does not change. A picosecond gained at an rx register is lost at the FIFO pin of the same bit:
       the tall outline showed rx 1,144 with FIFO 312, the wide rx 808 with FIFO 750.
     - high
     - rx and FIFO write are one class, counted per bit. The FIFO write branch leads the mac_clk registers by 60 ps in
       the tree's balance (20 before), inside the 80 ps mac_clk skew with the SRAM pins counted. The same is done
       for the banks' inputs with a 40 ps lead.
     - the project's clock target check (skew with the SRAM pins) at SS and FF, and the hold census of the pair
   * - A3
     - The layout tool reads some hold paths more kindly than the sign-off (a scan_in path +5 ps against -2 ps), and
       downsizing a driver speeds up the other sinks of its net, so a recovery that keeps +5 ps by the layout tool's
       timing can fail the sign-off's hold.
     - medium
     - The sizing recovery keeps the routed ECO's hold margin of 15 ps and 35 ps of setup, times every endpoint after
       each pass and is followed by the hold repair. The goals are read from the sign-off alone.
     - the sign-off's setup and hold of each outline's final layout (``goals``)
   * - A4
     - In the tall outline the 350 ps insertion cap, not the port-register bound, limits how late the tx launch
       registers may be clocked: the mean is 320.3 ps at SS, so the bound's 41.7 ps would put them at 362 ps.
     - low
     - The tx lag of each outline is the least of the bound, 350 ps less the mean, and 80 ps less the mean's lead
       over the earliest pin. With HB4 the tx class fell to a few cells, so no lag is used.
     - the clock target check of each outline at SS and FF

Register clock gate findings
----------------------------

The plan to replace the enable muxes of register groups by clock gates and to read the routed timing as the sign-off
reads it was held against the requirements, release 1.7's area census and record, the RTL of the register, counter,
queue-state and FIFO units, the clock-tree scripts and settings, and the kit's Liberty. Three faults came back, and
the plan changed for each.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Row
     - Finding
     - Severity
     - Resolution
     - Covered by
   * - C1
     - A register gate adds a clock stage that neither the 350 ps insertion cap nor the 80 ps skew bound can absorb.
       The wrapper's ICGx2 takes about 38 ps at SS into 17 flops, and if the tree builder clusters the gate's clock
       pin as an ordinary sink, its flops land a gate delay after their neighbours, which lifts every other branch
       in the balance.
     - high
     - Each register gate drives at most 24 flops with nothing below it, stands at the centroid of its flops and is
       sized to ICGx3 in the layout. The tree builder takes it for a leaf and starts its clock early by the time
       behind it, and the branches are balanced on their latest arrival. The clock-target check walks through
       register gates at SS and FF.
     - the project's clock-target check of both outlines at SS and FF (insertion at every flop and SRAM pin, skew
       with the SRAM pins, gated share, every gate enable), ``runs/release_1_8.rst``
   * - C2
     - An enable of "load or the domain's reset" changes a register that another domain clears. The FIFO write
       pointer is cleared by the core reset seen at mac_clk and holds through a mac_clk reset, so with the mac_clk
       reset in its enable it would count during that reset and the core would read words that nothing wrote.
     - medium
     - Every enable is the OR of every condition under which release 1.7's register changed, clear and reset terms
       from any domain included; the write pointer's enable holds the core reset's clear and not the mac_clk reset.
     - ``make equivalence-release`` (release 1.8's RTL against release 1.7's with clock gates as enables) and the
       locked bench's resets of each domain alone in mid-traffic
   * - C3
     - A hold margin keyed on the capture branch pads paths that need nothing. The sign-off read the cnt branch about
       16.5 ps later at FF than the flow and the deq branch 3.9 ps earlier; a path with both ends in cnt loses
       nothing, and release 1.7's blanket 10 ps rise took the hold cells from 596 to 3,094.
     - medium
     - The cause was found first: the layout tool's extractor scales the trunk's widened wires by their width and
       the sign-off's does not. The routed stages now extract as the sign-off does, so the hold repair reads each
       branch as the sign-off reads it, with the 15 ps margin kept and no branch derate needed.
     - ``make correlation`` of release 1.7's layouts and of release 1.8's, before and after, and the hold census
       (``runs/correlation``, ``runs/hold_census``)

Egress repair findings
----------------------

The repair of release 1.8's three egress defects was held against the interface's egress, storage and pause rules,
the dequeue, enqueue, queue-state and free-map RTL, and the layout figures of release 1.8. Four hazards came out of it,
and the design changed for each.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Row
     - Finding
     - Severity
     - Resolution
     - Covered by
   * - E1
     - Cutting a truncated packet off its queue races the chase. A chase that read the old tail's link entry before
       the cut finds the packet's first cell as the next pointer and writes it as the queue's head, in the cycle of
       the cut or in the next one, which would leave a freed cell at the head of a queue that holds nothing.
     - high
     - The cut drains the queue when the head, or a head write in the same cycle, is the packet's first cell, and a
       head write of that cell in the cycle after the cut drains it too.
     - the framing run's sweep of a cut across the read of the previous packet's last cell (both head-write cases
       reached, ``doc/verification.rst``), the credits run's cut behind a stored packet on every port
   * - E2
     - A walk of truncated packets on the chase's link read port either takes cycles from the egress or waits for
       them, and at one cell a cycle with credits held the chase reads in every cycle.
     - high
     - The link macros get their own read addresses, and the walk reads the macro that the chase does not read, with
       the chase first. Each stored cell is read once by the chase, and rx stores at most one cell in each mac_clk
       cycle, so the walk's wait is bounded (9,600 core_clk cycles for a full buffer, interface, Storage and
       truncation).
     - the credits run (cells free within 400 cycles while another packet waits for credits), the framing run
       (egress 4 cycles after the first credit after a truncation)
   * - E3
     - Freeing a walked cell through the free map's release port competes with the cells that D3 frees, which can
       fall on the same bank in every cycle.
     - medium
     - Each free map has a second port that only sets the bitmap bit, and its free count can rise by two in a cycle.
     - the bench's final FREE_CELLS of every run, and the credits run's FREE_CELLS while cells are sent
   * - E4
     - One move a cycle adds one quantum a cycle. At quantum 1 with one eligible queue that matches the charges of one
       cell a cycle exactly, so the deficit never rises above zero while cells are sent, and the port idles once the
       chase runs dry. With several eligible queues at small quanta the deficits fall far below zero, and the port
       needs many moves between two grants.
     - medium
     - A move takes in one cycle all the turns that the interface's rule takes before a queue rises above zero. Each
       queue holds its deficit as the turns it still needs and a rest (plan, Dequeue pipeline), the queue needing the
       fewest turns wins, and the port is granted from it in the cycle of the move at every quantum. A second move
       for every port, tried first, cost 232 um2 and 8.8 ps of setup in the wide layout and still idled.
     - the dwrr run (quantum 1 with 2-cell and 64-cell packets at one cell a cycle, and one queue of every port), the
       run's quanta cases (three queues and two ports at quanta 1, 2 and 4 with 2-cell, 64-cell and mixed packets), the
       16 cases of ``make quanta-rate``

Deficit carry-over findings
---------------------------

The carry-over of the mainline after release 1.10 was held against the interface's egress and register rules, the dequeue, register and
bridge RTL, the bench cases of the request and the layout trials (``runs/quantum_write.rst``). Three hazards came out
of it, and the design changed for each. Q2's and Q3's resolutions broke the interface's answer bound, and Q4 and Q5
replace them.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Row
     - Finding
     - Severity
     - Resolution
     - Covered by
   * - Q1
     - Release 1.10 kept a queue's turns and rest on a write of ``QUANTUM``, so the deficit of a queue at or below
       zero moved by its turns times the change of quantum. Keeping the deficit takes a division by the new value.
     - high
     - The dequeue carries the deficit over one cell a cycle, in turns and rest of both values, and loads the new
       form in the cycle in which the register takes the new value (plan, Dequeue pipeline).
     - the dwrr run's four quantum_write cases, ``make quantum-write``
   * - Q2
     - Answered at once, a write left the queue's turns adding the old value until the carry-over ended, up to about
       135 cycles, and a port that then returned to the queue took the old value.
     - high
     - The bridge holds the write's access, and so its answer, until the carry-over has ended (interface, AHB-Lite
       slave). Such a write can take more than 12 hclk cycles.
     - the quantum_write cases (inputs 1 and 2 failed on the form that answered at once)
   * - Q3
     - A port can move every other cycle. If every move of the queue's port blocked the end of the carry-over, even
       one that leaves the queue's turns as they are, the carry-over need never end.
     - medium
     - The test for a quiet cycle counts a move only where the queue's turns change, from the selected queue's turns
       after the move.
     - reasoning only, since no bench case moves a port every other cycle during a carry-over
   * - Q4
     - The held answer of Q2 waited for a walk of one cell a cycle and then for quiet cycles: 49 hclk cycles at a
       deficit of -127 against the 4 to 12 of every mapped access, and a port that moves often puts it off further.
     - high
     - The carry moves powers of two of old turns and of new turns in each cycle, takes charges and refills as they
       come and a refill of one turn at once, and ends within eleven cycles in the model (plan, Dequeue pipeline).
     - the AHB monitor's single bound, the moving-port case, ``make carry-model``
   * - Q5
     - ``hrst_n`` cleared the bridge's access but not the pending write, and the next write replaced its values
       while the dequeue went on carrying it.
     - high
     - The register block drops a pending write whose access is abandoned and takes a write only when none is
       pending.
     - the abandoned-k cases, ``make quantum-write`` (a carry-over ended unmade by ``hrst_n`` in each run)
