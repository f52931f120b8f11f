Design plan
===========

``cirebon_ibuf`` is the ingress buffer of one port group of the switch. It takes 32-byte cells from the MAC group at
937.5 MHz, decides each packet by per-queue active queue management at its first cell, stores admitted cells as linked
lists in a 1,024-cell buffer, and sends whole packets to the packet pipeline at 1.2 GHz (833.3 ps) under credit flow
control. Releases 1.0 and 1.1 run the pipeline side at 1.0 GHz. It is one flat block in ASAP7, signed off at the SS
corner (0.63 V, 100 C), with 12 SRAM macros and about 50,000 placed cells. What is seen at the ports and registers is in the interface document. This plan gives the structure behind it.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Unit
     - Clock, gate
     - Function
   * - ``ibuf_ingress_fifo``
     - mac, core (ungated)
     - rx input register, mac-side packet filter, 32-entry two-clock FIFO on six ``fakeregfile_32x46``, Gray pointers
   * - ``ibuf_enqueue``
     - core, ``u_cg_qm``
     - framing and per-port state, queue number, admission, cell and link writes, truncation, mac-reset close walk
   * - ``ibuf_aqm``
     - core, ``u_cg_qm``
     - average update, LFSR, drop and mark decision
   * - ``ibuf_queue_state``
     - core, ``u_cg_qm``
     - per queue: head, tail, length, complete packets, average, pending tail entry, drained flag
   * - ``ibuf_free_map`` (4)
     - core, ``u_cg_bank0..3``
     - 256-bit free bitmap, prefetched free index, free count
   * - ``ibuf_bank_ctrl``
     - core, ``u_cg_bank0..3``
     - write steering away from the read bank, macro addresses and enables
   * - ``ibuf_dequeue``
     - core, ``u_cg_deq``
     - scheduler, pointer chase, issue queue, credit counter (ungated), discard walk
   * - ``ibuf_read_mux``
     - core, ``u_cg_deq``
     - 4:1 bank read mux and egress registers
   * - ``ibuf_pause``
     - core (ungated), mac
     - xoff and xon hysteresis per queue, synchronised to mac_clk
   * - ``ibuf_counters``
     - core, ``u_cg_cnt``
     - 32-bit drop and mark counters per queue, global counters, clear on read
   * - ``ibuf_regs`` (2)
     - core, ``u_cg_qm`` and ``u_cg_deq``
     - configuration registers, placed beside their consumers
   * - ``ibuf_ahb_slave``, ``ibuf_reg_bridge``
     - hclk, core (ungated)
     - AHB-Lite decode and wait states, toggle request and acknowledge
   * - ``ibuf_gate_ctrl``
     - core, ungated
     - regional gate enables, a cycle ahead
   * - wrappers
     -
     - ``ibuf_clock_gate``, ``ibuf_clock_mux``, ``ibuf_sync``, ``ibuf_reset_sync``, ``ibuf_fifo_ram``,
       ``ibuf_bank_ram``, ``ibuf_link_ram``

Size
----

The number of priorities per port drives the size, since every queue carries its own state, average, thresholds and
counters. Synthesis at SS of the complete RTL (before placement, scan swap and the tree) gave these counts:

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 18 44

   * - PRIOS
     - Queues
     - Cells
     - Registers
     - Cell area (um2)
   * - 2
     - 16
     - 36,245
     - 8,443
     - 17,173
   * - 3
     - 24
     - 46,342
     - 10,532
     - 18,602
   * - 4
     - 32
     - 54,471
     - 12,457
     - 19,797
   * - 5
     - 40
     - 68,061
     - 14,701
     - 21,517
   * - 6
     - 48
     - 79,301
     - 16,781
     - 23,006

Placement added about 100 cells at PRIOS 4 (54,556 placed), and the clock tree and hold repair add several thousand
more. ``PRIOS = 3`` comes nearest to the 50,000 placed cells that the block is planned at, so the design is built
with 3 priorities per port and 24 queues. The cell areas are of standard cells alone, and the 12 macros add
12,347 um2.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 22 8 52

   * - Use
     - Macro
     - Count
     - Organisation
   * - ingress FIFO
     - ``fakeregfile_32x46``
     - 6
     - 276 bits a word: 256 data bits, bytes, SOP, EOP, port, priority, ECT and spare bits; write on mac_clk, read on
       core_clk
   * - cell buffer
     - ``fakeram7_256x256``
     - 4
     - bank = cell address bits 9:8, row = bits 7:0; one read or one write a cycle
   * - link memory
     - ``fakeregfile_128x64``
     - 2
     - macro = address bit 9, word = bits 8:2, 16-bit lane = bits 1:0, written under a bit mask

The FIFO word holds the data in bits 255:0, the byte count in 260:256, SOP in 261, EOP in 262, the port in 265:263,
the priority in 268:266 and ECT in 269. Bits 275:270 are written as zero.

A link entry holds the next cell (bits 9:0), EOP (bit 10) and a 5-bit field (bits 15:11). On a packet's last cell,
the field is the byte count minus one. On a first cell, field bit 1 is ``mark`` and the other bits are zero. The cells
of a truncated packet keep only their next pointers, which chain them in the discard list. The macros have typical timing views only, so they carry a 10% derate and every result that rests
on them is an estimate. The project writes the simulation models of all three macros.

Ingress and enqueue pipeline
----------------------------

The mac side registers every rx cell, also during a mac reset, with its port decoded one-hot as well, and writes it into
the FIFO in the next mac_clk cycle unless the mac-side filter drops it. A 4-bit counter opens an accept window a fixed
number of mac_clk edges after each reset: cells sampled from the 16th edge after ``mac_rst_n`` rises and from the 12th
after ``core_rst_n`` rises are taken. The window shuts for cells sampled from the first edge after ``mac_rst_n`` falls,
through the trunk of the mac reset tree, and from the second edge after ``core_rst_n`` falls, through its synchroniser.

The filter keeps a drop bit for each port. A packet whose first cell is sampled while the window is shut is dropped up
to its EOP. Every other cell passes, so the later cells of a packet cut by a reset reach the core, which counts them as
orphans because its own reset or close walk has closed the port. Because the core reset reaches the mac side one edge
late, a packet whose first cell passed in the cycle before the reset was seen is dropped from then on as well. The drop
bits are kept through a reset of either domain alone and cleared while both are in reset, which is the only state known
at power-up. A packet whose first cell is sampled while both domains are in reset is therefore not followed, and its
later cells after the window count as orphans. The FIFO cannot overflow while the core domain is active, because the
core side reads one word in every core_clk cycle that one is present and core_clk is the faster clock.

Only a core reset clears the write pointer. Through a reset of either domain the read pointer follows the synchronised
write pointer, which empties the FIFO, so the pointer seen by the core never jumps while the core side reads. The read
pointer and the E0 valid flop run on the ungated clock, so a word is read at the same edge whether or not the qm gate is
open, and the not-empty compare opens the gate for the edge at which the enqueue takes the word.

The core side runs these stages, one cell each cycle:

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Stage
     - Work
   * - F
     - FIFO read: Gray write pointer through a two-stage synchroniser, not-empty compare, read address and enable to
       the macros.
   * - E0
     - FIFO word in the macros' output register, priority clamped below ``PRIOS``. Framing against the per-port open
       bit and cell count, queue number.
   * - E1
     - Queue-state read of the average and length. Difference ``len * 2^15 - avg``.
   * - E2
     - Shift by the weight, add, write the new average back. The same sum less ``MIN_TH * 2^15`` gives
       ``a - MIN_TH``. The queue's other registers are selected and registered.
   * - E3
     - Threshold, limit and reserve compares, product ``(a - MIN_TH) * SLOPE``.
   * - E4
     - LFSR value against ``MAX_P`` and against the product, so no clamp is needed. Decision registered.
   * - E5
     - Per-port state: a SOP writes its decision here and every later cell of its packet reads it here. Allocation,
       bank write, link write of the previous tail entry, queue-state update, counter events registered.

The average update is the two-cycle recurrence E1 to E2. Accepted SOPs of one queue are at least two cycles apart,
because every packet has two cells or more, and a SOP on a port with an open packet is dropped before E1 (interface,
Ingress cells). The average written at the end of E2 is therefore read by the next SOP of that queue at E1 without a
bypass.

Each stored cell causes exactly one link write, of its queue's pending tail entry, when the next cell of that queue
arrives. Until then the entry is held in the queue state. An open packet is always the last in its queue, so a
truncation cuts it off. The enqueue keeps, for each port, the queue's tail and its pending entry from before the
packet's first cell, and the number of cells stored. The queue state restores that tail and entry, or marks the queue
drained when its head has already reached the packet. A chase that read the old tail's entry in the cycle of the cut
writes the packet's first cell as the head one cycle later, and that write drains the queue as well. The packet's
cells leave the queue's length in the next cycle. The packet is appended to the discard list (see Dequeue pipeline)
by a link write of the list's tail entry. A truncation always happens on a cycle whose cell is dropped, so the link
write port is free. A mac-side reset
closes the open packets one a cycle, in a walk of the eight ports, while the FIFO is held empty. The walk uses the E0
slots that the FIFO leaves empty and starts again if a cell still arrives before it ends.

Framing adds these rules to the interface. A first and last cell together is dropped and counted and leaves the port's
open packet as it was. A packet closed as truncated at its 65th cell or for lack of a free cell stays open for framing
until its EOP, so its later cells are dropped without a count, and a SOP before that EOP is a SOP on an open port whose
old packet is not counted in ``TRUNCATED`` again. Every open packet closed as truncated counts once, whether it was
admitted or dropped by the AQM. A marked packet counts in ``MARK`` at its decision, even if it is truncated later.

Dequeue pipeline
----------------

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Stage
     - Work
   * - D0
     - Scheduler: round robin over ports, deficit-weighted round robin within a port, on registered eligibility and
       deficits. A port moves and refills in the cycle in which it is granted. The grant goes into a one-entry
       next-packet slot and lowers the queue's complete-packet count.
   * - D1
     - Pointer chase: the current cell is the granted queue's head, or the next pointer of the previous cell. A cell
       is launched only while the issue queue's count plus the cell at D2 is below its depth. Its link
       entry is read from the link macro, from the pending tail entry when the cell is the tail, or from the link write
       of this cycle when that write is to the same address. The tail compare and the address compare with the link
       write are registered here.
   * - D2
     - Entry resolved: next pointer, EOP, flags or byte count. The link write of the D1 cycle wins over the pending
       entry, and the pending entry over the link macro. The cell goes into a four-entry issue queue. An EOP read from
       a pending entry marks the queue drained, and the next arrival sets its head without a link write. An arrival in
       the same cycle as the drain writes the old tail's entry, which is still held, and becomes the head.
   * - D3
     - Issue: a bank read if a credit is held, and the cell is freed. The freed cell is registered, and the length,
       the deficit and the free map take it in the next cycle.
   * - D4
     - Macro access, read mux, egress register.

Grant to the first data beat takes five cycles without contention. The chase loop runs from the link macro's output
through the entry select to its read address in one cycle, so one cell a cycle is walked, and the next packet's head is
ready when the current packet's EOP resolves. The scheduler refills the slot in the cycle after it empties, so
back-to-back two-cell packets leave at one cell a cycle.

Each port moves between priorities on its own rather than at its turn. A queue holds its deficit as two numbers: the
turns it still needs to rise above zero (0 while it is above zero) and the rest, the deficit plus those turns times its
quantum, which lies between 1 and the quantum. A charge lowers the rest, and one that takes it to zero adds a turn and
sets it back to the quantum. When its current queue cannot be served, the port takes at once all the turns that the
interface's rule would take one by one. The queue that needs the fewest turns wins, and the earlier one in cyclic order
on a tie, with the current queue last. The queues up to the winner in that order take the winner's count of turns and
the later ones one fewer, so the winner rises above zero and the others stay at or below it. The port is granted from
the winner in the same cycle while other ports keep granting, so a move never costs a cycle whatever the quanta. A queue
at ``QUANTUM`` 0 that is not above zero never wins. The eligible flags of a queue just granted are a cycle late, but the
slot is full in that cycle, so no grant rests on them. Cells are charged as they are sent, so a port can grant once more
before the charges of the packets in flight arrive. At a grant at most 69 cells of the queue are still to be charged
(one packet in the chase, the issue queue and the charge register), so a deficit stays at -132 or above. That needs 133
turns at ``QUANTUM`` 1, well inside the 8-bit turn count. Long-run shares are not affected. A queue without a complete
packet holds a deficit of zero, also against the late charges of its last packet.

A write of ``QUANTUM`` leaves the deficit as it is, so its turns and rest must be carried over into the new value,
which is a division. The register block holds the write, and the bridge its answer, while the dequeue carries the
deficit over; the queue keeps the old value meanwhile and goes on taking charges and turns. The carry holds the
deficit as a carried part, in turns and rest of the new value, plus cells, less turns of the old value times the old
value. It starts from the queue's turns (as old turns) and rest (as cells) with nothing carried. In each cycle the
highest power of two of the old turns moves into the cells, as that many times the old value (a shift), and either
the largest power of two times the new value that the cells hold moves into the carried turns, or cells under one
turn of the new value move into the carried rest. A charge takes a cell from the carried rest at once, and a
refill's turns join the old turns in the next cycle, by the turns that the queue's registers lost, so that no
queue's turns are selected after a refill. A port that moves in every cycle under a winner that needs one turn
gives the queue a turn in every cycle, which would keep the carry from ending, so a refill of one turn joins the
carried part at once through one turn of the old value in turns and rest of the new one. That is a division,
old_full by new_full, which takes two quotient bits a cycle and is ready in the fifth cycle; only old values below
256 take it, as no larger one can leave a queue at or below zero after a turn. While a candidate of the port needs
one turn at most, a refill gives no turn or one, and its parity, the lowest bit of the written queue's turns after the move,
tells which. Once nothing is left to carry and this cycle's refill joins the carried part, the queue loads the
carried part with this cycle's charge and refill, in the cycle in which its register takes the new value, and the
parity makes the last choice of the loaded value. A queue above zero holds its deficit whole in the rest, and an
ineligible queue holds zero, so either takes the new value at once. An exhaustive model of the carry
(``tests/carry_model.py``) ends every carry that the plan's deficits allow within eleven cycles, with no turn, a
turn in every cycle or one in every other cycle, and holds each register inside its width.

A write whose access ``hrst_n`` abandons ends unmade: the register block drops it and the queue keeps its value and
its deficit, unless the carry ends in that cycle and the write takes effect whole. A new write is taken only when
none is pending.

Truncated packets wait in the discard list, a chain of their cells through the link entries with a head and a tail
register in the dequeue, until their cells are freed. A walk reads the head cell's entry, frees the cell in the next
cycle through a second free port of its bank's free map, and goes on at the next pointer, so it frees one cell in two
cycles. The last cell of the list is freed without a read. The link macros have their own read addresses. The chase
reads the macro of its cell in every cycle it needs, and the walk reads in any cycle in which the chase does not read
the macro that holds the walk's cell. The walk therefore never delays the egress, and no credit or queue holds it
back. It is slowed only by chase reads of the same macro, which the ingress rate limits (see the interface, Storage
and truncation).

The bank write at E5 is steered to the writable bank with the most free cells among those with a valid prefetched index,
other than the bank read at D3 in that cycle. When only the read bank has a free cell, the write wins and the read waits
one cycle, so the ingress never stalls. The banks are ranked by their free counts of the previous cycle, which keeps the
count compares off the path to the macros.

Free maps
---------

Each bank's free bitmap has 256 bits. A find-first over the bitmap loads the prefetch register, which clears the bit.
An allocation reloads the register in the same cycle, so one bank can take a cell in every cycle. A freed index loads
an empty or just-taken prefetch register directly, or sets its bit. Steering reads the prefetch-valid bit, not
the count, so an allocation and a free in one bank in one cycle both take effect and no cell is handed out twice. The
discard walk frees through a second port that only sets the bitmap bit, so a bank can take a sent cell and a
discarded one in the same cycle. The free count covers the bitmap and the prefetch register.

Register access and pause
-------------------------

The AHB-Lite slave decodes the register map in hclk. Size, alignment, unmapped and read-only errors, and every access
while the core is in reset as seen at hclk, get the two-cycle ERROR response without a request to the core. From
release 1.1 on, a write with ``ahb_hprot[1]`` low (a user write) fails the same legal term and gets the same response.
The term stays combinational ahead of the slave's state flops, so the change adds no flop, scan cell or crossing. A mapped
access toggles the bridge's request at the end of its first data-phase cycle, when the write data is loaded into the
bridge's held registers with the address. The core half runs on the ungated clock. It takes the request at the edge
after its synchroniser, performs the access in the following cycle, gathers the read data one cycle later and toggles
the answer. ``u_regs_qm``, ``u_regs_deq`` and ``u_counters`` each register their own read word, zero where they are not
addressed, and the bridge ORs them with its status word for ``FREE_CELLS`` and ``CREDITS``. The slave registers the
answer at the edge after its synchroniser shows it, so a mapped access waits 5 or 6 hclk cycles, and 7 after a late
synchroniser capture, whether or not the gates are open.

The slave sees ``core_rst_n`` through a two-stage synchroniser. While it sees the core in reset it holds its request
toggle and in-flight flag at 0, and a waiting access checks that flag before the answer toggle, which the core reset
clears. A waiting access whose answer arrives within the two hclk edges after the fall therefore still ends with OKAY,
and every later one ends with ERROR. The model check shows that a core reset must last four hclk edges for the slave
to act on it when its synchroniser captures late, about 10 ns, inside the 32 ns minimum. A write in flight when
``hrst_n`` falls may land, since the core half is reset only through its own synchroniser.

Each counter is two 16-bit halves, each with a registered flag that it is all ones, so neither the carry into the
upper half nor the stop at all ones needs a 32-bit chain. A read loads the count into the read word and leaves the
counter at the event of that cycle, 0 or 1.

The pause flops run on the ungated clock, so each follows the length of the cycle before whether or not the qm gate is
open. At mac_clk each request is its synchronised pause bit ANDed with a flop that is set while both domains are out of
reset as seen at mac_clk. That flop is cleared by the trunk of the mac reset tree and by the synchronised core reset, so
``pause_req`` falls at the 2nd mac_clk edge after ``mac_rst_n`` falls and at the 3rd after ``core_rst_n`` falls.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Clock
     - Period
     - Contents
   * - core_clk
     - 833.3 ps (1,000 ps in releases 1.0 and 1.1)
     - all units not listed below
   * - mac_clk
     - 1,066.667 ps
     - rx input register, FIFO write side and filter, pause synchronisers and outputs
   * - hclk
     - 2,500 ps
     - AHB-Lite slave and the hclk half of the bridge
   * - scan_clk
     - 10,000 ps
     - every register, in scan shift only

Crossings are two-stage synchronisers (single bits and Gray pointers), the Gray-coded FIFO whose words are read only
behind the synchronised pointer, and the toggle request and acknowledge bridge whose address, data and read-data
registers are held stable while their toggle is in flight. Each crossing is bounded by ``set_max_delay
-ignore_clock_latency`` with ``set_false_path -hold``, to the shorter period of the pair, and the assertion of
``core_rst_n`` and ``mac_rst_n`` to one core period.

``core_rst_n`` and ``mac_rst_n`` are asserted asynchronously and released through a two-stage synchroniser in their
own domain. These four flops are the only ones with an asynchronous reset and the only ones outside the scan chains.
Two registered stages then distribute a synchronous reset, a trunk flop and one leaf flop for each unit, which drives
every control register of that unit. Wide data registers have no reset and are qualified by valid bits. ``hrst_n``
is used directly as a synchronous reset in the hclk domain.

For a release just before edge 1 of the domain's clock, the synchroniser lets go at edge 2, the trunk at edge 3 and
the leaves at edge 4, so every control register takes its first functional value at edge 5. The ``tx_credit``
register is one of them, so credits count from the 5th core_clk edge. At an assertion the trunk rises at the next edge
and the leaves at the one after, so ``tx_valid`` falls at the 3rd core_clk edge.

Coupled logic in another domain follows a reset through its own two-stage synchroniser of the reset port, rather than
through a flag of the domain in reset. The edges counted after a release are then exact in the receiving clock, whatever
the phase between the clocks, and the lag at an assertion is two edges. ``core_rst_n`` at mac_clk clears the FIFO write
pointer, shuts the rx window, clears the rx drop bits together with a mac reset and holds ``pause_req`` at 0, and at
hclk it makes the slave answer with ERROR and clears the bridge's request toggle. ``mac_rst_n`` at core_clk holds the
FIFO read side empty and starts the close walk. ``hrst_n`` at core_clk resets the core half of the bridge. No receiving
side acts before the domain in reset runs again: the rx window opens 12.8 ns after a core release, against 5 ns for the
core tree, and the first request after a core release reaches the core bridge 10 ns after it. While any reset that
reaches a gated region is active, that region's enable is forced on so that the synchronous resets reach every flop.
``mac_rst_n`` counts for the qm region.

The minimum reset lengths of the interface cover these paths. A core reset must reach the hclk side (four hclk
edges with a late synchroniser capture, 10 ns) and the mac side (three mac_clk cycles, 3.2 ns) while it is still low,
and its own tree needs four core_clk cycles. A mac reset must be seen by the core side (three core_clk cycles) before it ends.
32 ns covers both with margin. hrst_n needs two hclk cycles to reach the core half through its synchroniser, and four
are required.

Clock trunk and gating
----------------------

core_clk enters on the south edge at the middle. A root buffer drives the scan clock mux and then a trunk on M6 and M7
with double width and spacing. The trunk feeds seven regional gates, each an ICG cell whose test enable is ``scan_en``,
placed at the centroid of its region, and one ungated branch. Each region has its own tree below its gate. The gates
are ``ICGx2_ASAP7_75t_SL`` cells. The kit has no mux cell, so each scan clock mux is an ``AO22x2_ASAP7_75t_SL`` with
an inverter on its static select.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Gate
     - Region
     - Enable for the next edge
   * - ``u_cg_bank0..3``
     - free map and bank control of one bank
     - a cell at E4 (its bank is chosen at E5), a cell of this bank at the head of the issue queue (its free is
       applied a cycle after D3), an empty prefetch register with free bits
   * - ``u_cg_qm``
     - enqueue, AQM, queue state
     - FIFO not empty, a cell in E0 to E5, a grant, chase or issue that changes queue state, the close walk, a
       register write
   * - ``u_cg_deq``
     - dequeue, read mux, egress registers, the quanta's register block ``u_regs_deq`` (after release 1.10)
     - an eligible queue or a cell at E5 that can complete a packet, a grant in the slot, the chase or issue queue
       busy, a valid egress beat, a register write, a QUANTUM write pending or held
   * - ``u_cg_cnt``
     - counters, ``u_regs_qm`` (both register blocks from release 1.5 to 1.10)
     - a counter event leaving E5, a register access about to land, a QUANTUM write pending or held

Every enable is also forced on by an active reset of the region and by ``CONTROL.clock_gate_off``. The FIFO's not-empty
compare adds to the qm enable, and the bridge wakes the qm, deq and cnt regions in the cycle before its access lands.
The FIFO read side, the pause flops and the core half of the bridge sit on the ungated branch, so no output of the block
moves by a cycle when a gate is held open. The ungated branch carries the synchronisers, the reset trees, the
``tx_credit`` register, the credit counter, the enqueue's sample of the mac domain's active flag and the seven enable
flops. Up to release 1.4 it also carried the macros' clock pins. The enable logic runs one cycle ahead and ends at the enable flop, which is an ordinary
full-latency leaf placed beside its gate. Its output reaches the gate, which is clocked about 200 ps earlier, with about
550 ps of setup slack at SS. The later launch also covers hold at FF.

The latest core_clk pin is budgeted at 300 ps at SS before the 5% derate (315 ps after it, under the 350 ps cap):
about 100 ps from the port to the gates and 200 ps below them. Clock buffers and gates are SLVT and clock wires use M5
to M7. Skew within each domain is held under 80 ps by balancing the gated branches and the ungated branch to one
latency with the project's own trunk script. mac_clk has a plain tree under the same caps.

From release 1.5 the register blocks (``u_regs_qm`` and ``u_regs_deq``, 2,500 flops of configuration) sit in the
counters' region. Their flops change only on a register write or a reset, and in the qm and deq regions they took an
edge in every busy cycle (4.2 mW of release 1.4's power with their share of the tree). The counters' gate opens for
exactly those events, a cycle ahead, as it does for the counters' own reads. After release 1.10 ``u_regs_deq`` takes
the dequeue's region again: its quanta sit behind register gates of their own, and its 24 register gates, drawn
towards the dequeue by the carry-over, had widened the counters' region until its branch set the latest core_clk pin.

Macro clock gates
~~~~~~~~~~~~~~~~~

From release 1.5 each SRAM port's clock passes a gate of its own, an ``ICGx2_ASAP7_75t_SL`` in the clock-gate wrapper
(``ibuf_macro_clock_gate`` around ``ibuf_clock_gate``), with ``scan_en`` as test enable. The enable is the port's own
access, the same signal as the macro's enable pin, ORed with ``CONTROL.clock_gate_off``. The SRAM views charge
1.345 pJ for each clock edge whatever the enables do, so in release 1.4 the 20 clock pins drew 60.3 mW.

.. list-table::
   :header-rows: 1
   :widths: 30 12 30 28

   * - Gate
     - Clock
     - Clock pins
     - Enable
   * - ``u_macro_gate_fifo_write``
     - mac_clk
     - ``wclk`` of the six FIFO macros
     - FIFO write
   * - ``u_macro_gate_fifo_read``
     - core_clk
     - ``rclk`` of the six FIFO macros
     - FIFO read
   * - ``u_macro_gate_link_read``
     - core_clk
     - ``rclk`` of both link macros
     - link read (both read together)
   * - ``u_macro_gate_link_write0..1``
     - core_clk
     - ``wclk`` of one link macro
     - link write of that macro
   * - ``u_macro_gate_bank0..3``
     - core_clk
     - ``clk`` of one bank macro
     - bank enable (read or write)

The mac_clk gate takes ``clock_gate_off`` through a two-flop synchroniser. Every enable comes straight from the
macro's own enable, so it covers every access by construction. An assertion in the wrapper checks at each edge that
an access finds its gate open, in every bench run, and a planted fault (bank 2's gate open for reads alone) shows that
it fails. The exact bank enable ends the write steering, one of the deepest cones, but the macros' enable pins had
190 to 260 ps of setup slack at SS in release 1.3 and a gate needs about 100 ps of it, so the wider bank enable that
the review allowed (finding P2) is not needed.

A gate is not a regional gate. It hangs on the trunk beside the regional gates (the FIFO's write gate on the mac_clk
mux output, beside a tap for the mac_clk registers), at the centroid of its pins, with a small tree of its own below
it. The trunk script balances each gate's branch like a region's, with delay buffers in front of the gate, but to a
point 20 ps ahead of the registers' middle arrival, where the shared ungated tree had put the macro pins. Balanced to
the middle itself, the pins were 25 ps later than in release 1.4, and the hold repair padded the macros' input paths
(five hold buffers on one link write data bit, which then had 12.5 ps of setup slack at the tree stage). The clock-tree
report lists the pins behind each gate with their arrivals and the enable's slack, and the project's clock target
check requires every SRAM clock pin to be behind a macro gate.

In shift mode scan_clk reaches every register through the clock mux of its domain. The mac_clk and hclk trees are
much shorter than the core trunk, so delay buffers on those two muxes' scan_clk inputs bring their registers to the
middle arrival of the core registers. The tester's port budgets then count from one reference for every domain, and
the shift-mode hold repair adds no buffers to the functional port paths.

Floorplan
---------

The block is a rectangle 1.4 times wider than tall, sized at 54% utilisation (standard cells and macros over the core)
from the first scan netlist. Data flows west to east.

- The four banks stand in a row flush with the north edge as two mirrored pairs (B0 MY, B1 R0, B2 MY, B3 R0), their pin
  edges facing a 20 um channel in each pair. The bank address and data cross those channels.
- The four free maps and the bank control stand south of banks B2 and B3, east of the link macros. Each find-first
  is one of the deepest cones of the block, and its prefetch bits and free counts are read in the same cycle by the
  steering, the AQM and the queue state in the middle of the die. The bank address, the only path from a free map to
  its macro, had about 500 ps to spare at SS in run trial-a, so the channels would lengthen the critical paths for no
  gain.
- The six FIFO macros stand in a column flush with the west edge, pins east, beside the rx pins. The pause pins are on
  the west edge above them.
- The enqueue, AQM and queue state fill the south-west and middle. The two link macros stand flush with the south edge
  in the middle. The dequeue, read mux and egress registers fill the south-east below banks B2 and B3.
- The counters, registers and AHB slave take the north-west corner under the AHB pins.
- tx pins are on the east edge. Clocks, resets and scan ports are on the south edge.

Channels between macros get soft placement blockages at their mouths, and macro edges get halos for taps. Signals route
on M1 to M7. M8 and M9 carry power.

RTL freeze
----------

The RTL is frozen at commit d09a43b. The outline that 54% utilisation of its first scan netlist gave is fixed with
it: a die of 231.12 x 166.32 um (38,440 um2) and a core of 226.8 x 162.0 um (36,742 um2), 2.16 um inside the die on
every side. From here on an RTL change needs a reason from a report, a review row or a failing test, named in its
commit.

Tall outline
------------

From release 1.6 the same design also has a tall outline, for port groups on the chip's north edge, where the MAC
group lies north and the pipeline south. Data flows north to south. The die is 166.32 x 231.12 um and the core
162.0 x 226.8 um, the wide ones turned. rx and pause pins stand on the north edge, tx on the south, AHB on the west,
and clocks, resets and scan on the east, with the clock pins at the middle of that edge. Its pins are frozen in a
table of their own. Everything else is the wide outline's.

- The four banks stand at the corners, in two columns flush with the west and east edges, pins facing the central
  column (west column MY, east column R0). A row of four would need about 173 um of the 162 um core.
- The six FIFO macros stand in two stacks of three under the middle of the north edge, back to back, with the west
  stack's pins facing west and the east stack's east. The west stack holds the low words of the FIFO, so rx_data
  ascends from west to east along the edge.
- One link macro stands in the middle gap of each bank column, at its edge, pins facing the centre. core_clk enters
  at the middle of the east edge, and its root buffer stands beside the east link macro.
- The enqueue, AQM and queue state take the north half of the central column, the dequeue, read mux and egress the
  south half, with the tx registers along the south edge. No rule places the register blocks and counters, which stay
  beside their consumers. Only the AHB slave's hclk registers follow the AHB pins.

The candidates that led here are in ``runs/tall_outline.rst``.

Hold cells and area
-------------------

From release 1.7 hold is padded with the kit's hold cells (HB1 to HB4), not buffers. The repair adds HB4, the most
delay per um2 (35 ps at FF in 0.102 um2), only to the ends that miss the margin, and then shrinks each to the
smallest hold cell that keeps 25 ps on every path through it, so one cell pads each path at little area. The 10 ps
over the repair's margin cover the sign-off's later reading of the trunk's far branches. The
tree pads only misses over 25 ps, and the routed ECO the rest to 15 ps on extracted wires. The rx registers stay
balanced on the reference register, whose derated clock path sets their hold need. The FIFO write branch lands 60 ps
and the bank branches 40 ps ahead of their domain's registers in the tree's balance, inside the 80 ps skew with the
SRAM pins counted, so that the SRAMs' 50 ps hold at their inputs needs little padding. After the routed ECO a sizing
recovery stage gives setup slack above 35 ps back to area, repairs the hold ends that then miss and routes the
changed nets. The census of each layout by class (``make area-census``) and the trials are in
``runs/area_recovery.rst``.

Register clock gates
--------------------

Release 1.7's area census put 666 um2 of the wide outline in the enable muxes in front of D on 5,417 flops, and 158
um2 more on 1,105 flops with both an enable and a synchronous reset, most of them in the register blocks, the
counters, the queue state and the register bridge. From release 1.8 a group of at least 8 flops that loads on one
condition takes its clock through its own ``ibuf_clock_gate`` (``u_reg_gate_<field>``, test enable ``scan_en``)
and has no hold mux. The gate's clock is the unit's own clock input, so a gate in a gated region sits below its
regional gate. A gate drives at most 24 flops, and a wider register is split into gates of equal halves.

The enable of each gate is the OR of every condition under which the register changed in release 1.7, its reset
and clear terms included, so every register loads in the same cycles with the same value. The FIFO write pointer
is the one register cleared from another domain. Its enable takes the core reset seen at mac_clk and not the mac
reset, through which the pointer must hold.

The table gives the gated registers at three priorities (24 queues).

.. list-table::
   :header-rows: 1
   :widths: 16 26 9 11 38

   * - Unit
     - Register
     - Flops
     - Gates
     - Enable
   * - ``u_regs_qm``
     - ``min_th``, ``max_th``, ``limit`` of each queue
     - 11
     - 3 x 24
     - reset, or a write of the queue's slot
   * - ``u_regs_qm``
     - ``max_p``, ``slope`` of each queue
     - 16
     - 2 x 24
     - reset, or a write of the queue's PROB slot
   * - ``u_regs_qm``
     - ``xoff`` with ``xon`` of each queue
     - 22
     - 24
     - reset, or a write of the queue's PAUSE slot
   * - ``u_regs_qm``
     - ``reserve``
     - 11
     - 1
     - reset, or a write of RESERVE
   * - ``u_regs_qm``, ``u_regs_deq``
     - read data
     - 32
     - 2 each
     - reset, or an access
   * - ``u_regs_deq``
     - ``quantum`` of each queue
     - 10
     - 24
     - reset, or the end of the carry-over of a write of the queue's QUANTUM slot
   * - ``u_regs_deq``
     - queue and old value of a held QUANTUM write, and its new value
     - 16, 10
     - 1 each
     - reset, or a write of a QUANTUM slot taken
   * - ``u_counters``
     - low half with its flag, for each of 50 counters
     - 17
     - 50
     - reset, a read of the counter, or an event that it counts
   * - ``u_counters``
     - high half with its flag, for each of 50 counters
     - 17
     - 50
     - reset, a read of the counter, or a counted event while the low half is all ones
   * - ``u_counters``
     - read data
     - 32
     - 2
     - reset, or an access
   * - ``u_reg_bridge``
     - held write and address (hclk)
     - 11
     - 1
     - a request
   * - ``u_reg_bridge``
     - held data (hclk)
     - 32
     - 2
     - a request
   * - ``u_reg_bridge``
     - access write and address, access data
     - 11, 32
     - 1, 2
     - a new request at core_clk
   * - ``u_reg_bridge``
     - status, answer data
     - 32, 32
     - 2, 2
     - reset or an access, and the collect cycle
   * - ``u_ahb_slave``
     - write and address of the address phase (hclk)
     - 11
     - 1
     - an accepted transfer
   * - ``u_queue_state``
     - tail with the pending entry
     - 16
     - 24
     - a store to the queue, or a truncation that restores the tail
   * - ``u_queue_state``
     - head
     - 10
     - 24
     - a store to a drained or draining queue, or a head write
   * - ``u_queue_state``
     - length
     - 11
     - 24
     - reset, or a counted store or a release, not both
   * - ``u_queue_state``
     - packet count with the eligible and several flags
     - 12
     - 24
     - reset, or a closed packet or a grant, not both
   * - ``u_queue_state``
     - average
     - 26
     - 2 x 24
     - reset, or an average write
   * - ``u_queue_state``
     - queue and cell count of the last truncation, and its first cell
     - 13, 10
     - 1, 1
     - a truncation
   * - ``u_enqueue``
     - first cell with the live queue, for each port
     - 16
     - 8
     - a first or reopened cell of the port at E5
   * - ``u_enqueue``
     - queue tail and pending field before the packet, for each port
     - 15
     - 8
     - a first cell of the port at E5
   * - ``u_aqm``
     - LFSR
     - 16
     - 1
     - reset, or a valid E4
   * - ``u_dequeue``
     - credit counter (core_clk)
     - 10
     - 1
     - reset, or a credit or an issue, not both
   * - ``u_dequeue``
     - slot queue, port and priority
     - 12
     - 1
     - reset, or a grant
   * - ``u_dequeue``
     - deficit of each queue (turns and rest)
     - 18
     - 24
     - reset or no complete packet, a refill, a charge, or a held QUANTUM write of the queue
   * - ``u_dequeue``
     - carried turns and rest of a held QUANTUM write
     - 21
     - 1
     - reset, or a held QUANTUM write
   * - ``u_dequeue``
     - cells and old turns still to carry
     - 22
     - 1
     - reset, or a held QUANTUM write
   * - ``u_dequeue``
     - a refill still to carry, with the turns owed before it
     - 9
     - 1
     - reset, or a held QUANTUM write
   * - ``u_dequeue``
     - one turn of the old value in the new one, with the division's step
     - 19
     - 1
     - reset, or a held QUANTUM write until the division ends
   * - ``u_dequeue``
     - packet queue, port and priority
     - 12
     - 1
     - reset, or the start of a packet
   * - ``u_dequeue``
     - resume cell
     - 10
     - 1
     - a continued packet
   * - ``u_dequeue``
     - issue queue entries
     - 30
     - 2 x 4
     - an entry written at that index
   * - ``u_dequeue``
     - discard list head
     - 10
     - 1
     - an append to an empty list, or a walk read's answer
   * - ``u_dequeue``
     - discard list tail
     - 10
     - 1
     - a truncation
   * - ``u_dequeue``
     - walk cell
     - 10
     - 1
     - a head waiting for its read
   * - ``u_ingress_fifo``
     - write pointer with its Gray copy (mac_clk)
     - 12
     - 1
     - the core reset at mac_clk, or a write
   * - ``u_ingress_fifo``
     - read pointer with its Gray copy
     - 12
     - 1
     - follow, or a read

This gives 477 register gates in front of 6,666 of the 10,609 flops. These registers keep their enable on D:

- groups under 8 flops, such as ``weight``, the CONTROL bits, the drained flags, the enqueue's per-port count and
  open queue (which load under different conditions), the turn and the FIFO's accept window;
- the enqueue's per-port counts of stored cells, which load on each store of their port;
- the free maps, whose bitmaps are set and cleared bit by bit, together with their prefetch rows and free counts;
- the datapath registers that load on every valid cycle (the enqueue and AQM pipelines, the D2 registers, the read
  mux and the rx input register);
- the AHB read data (32 flops). Its reset is ``hrst_n``, which arrives 1,375 ps into the hclk cycle, and with a gate
  the estimate of the synthesis missed the clock by 64 ps on that path.

A gate's clock arrives about 30 ps ahead of its flops, and the gate has its own setup, so an enable has about 60 ps
less than the D path that it replaces. The enables start at flops or at the link macro's read data. In the
synthesis timing the worst of them has 54.6 ps of slack (the head of a queue, through the D2 entry and the drain
compare), and the tail's, which ends in the late store decision, has 394.8 ps. With the gates the synthesised
standard cells fall from 6,604.9 to 5,907.1 um2 at the same 10,609 flops.

In the layout each register gate stands at the centroid of its flops and drives them with no buffer, so it takes
the place of a leaf buffer. The tree builder takes its clock pin for a sink and starts it early by the time behind
the gate. The wrapper's ICGx2 took 47 to 63 ps into its flops at SS, so the flow sizes every register gate to ICGx3
(7 um2 more in all), which brought the tall outline's latest flop from 358 to 329 ps in the estimate after the tree.
Register gates also widen a branch's spread of arrivals, the counters' to about 30 ps, so the trunk script balances
the branches of a domain on their latest arrival rather than their middles, with a tolerance of 12 ps (a delay buffer
adds 15 to 23 ps). Balanced on middles, the wide outline's latest flop was at 348.0 ps and its skew 81.6 ps.

The routed stages extract the parasitics as the sign-off does, with OpenROAD's extractor on the layout's DEF. The
layout tool's own extractor scales the trunk's widened wires by their width and read release 1.7's trunk at
3,124 ohm where the sign-off read 7,420 ohm, so the branches behind it arrived up to 16.5 ps later at sign-off than
in the hold repair. With the same extraction the 50 worst hold endpoints of each mode and corner agree within 0.2 ps
(``runs/correlation``), and the routed repair keeps its 15 ps margin with no derate by branch.

Power grid
----------

Rails are on M1 and M2, straps on M5 and M6 (over the macros too, tied to their M4 pins), and the top grid on M8 and
M9 over the whole block. M7 holds only the vias between them. The grid is fed at points on the M9 straps under a
microbump array of the chip, listed with the sign-off configuration and in the integration notes. Static drop is at
most 2% per rail at the workload's power, with 6 mW per 256x256, 1.5 mW per 128x64 and 1 mW per 32x46 macro.

The grid is sized for about 3 W/mm2 in the logic and for the six FIFO macros, which draw about 6.4 mW each (their
Liberty power plus the specification's figure) in a column 6 um wide at the west edge:

- Both nets' M8 straps run in every gap between the M6 straps, so each M5 strap is fed from M8 every 5.4 um, and
  M5 straps at a 5.4 um pitch halve the current that each one and its vias to the rails carry.
- The M8 and M9 straps are close to the widest that the rules allow at their pitch (2 um at most, and 1 um apart
  where wider than 1 um), which gives the spreading from a bump about a quarter of the first grid's resistance.
- Each FIFO and link macro gets its own M5 straps at a 1.728 um pitch, so its current leaves its M4 stripes in many
  places.
- The bumps are 16 um wide at a 27 um pitch, a little under twice their width as is usual for microbumps, in a
  checkerboard that balances the two nets. The array starts over the FIFO column.

Scan
----

Flops are swapped for SDFH cells after the floorplan and stitched by location after global placement into 16 chains.
Chains stay inside one clock domain, so no lockup latches are needed. Synchroniser stages follow one another in a chain
and no chain ends on a first synchroniser stage. ``scan_en`` gets a buffer tree.

Once the clock tree is built, each domain's chains are stitched again leaf by leaf, with the same ports and lengths,
and with the units at each chain's two ends kept, since they are the port registers of ``scan_in`` and ``scan_out``. A
shift path between two clock leaves fails hold at FF by their skew and takes hold buffers, while one inside a leaf
seldom does. The leaves are taken in vertical stripes, one a chain, up the west half of each stripe and back down the
east half, so the chains still start and end near the scan ports. Buffers and inverters that fed only SI pins are
removed.

Spare cells
-----------

From release 1.3 the block carries spare cells, so that a later functional change (ECO 2) can be made in metal alone
on the routed database. A metal-only change can neither resize nor buffer, so each spare must drive its new routes by
itself. The spares stand in clusters of 18 RVT cells, at the x2 drive wherever the kit has one:

.. list-table::
   :header-rows: 1
   :widths: 10 26 8 56

   * - Kind
     - Master
     - Count
     - Inputs and use
   * - nand2
     - ``NAND2x2_ASAP7_75t_R``
     - 2
     - tied high
   * - nor2
     - ``NOR2x2_ASAP7_75t_R``
     - 2
     - tied low
   * - inv
     - ``INVx2_ASAP7_75t_R``
     - 3
     - tied low. The third one inverts the select of a mux.
   * - and2
     - ``AND2x2_ASAP7_75t_R``
     - 1
     - tied high. The kit has no smaller AND2.
   * - or2
     - ``OR2x2_ASAP7_75t_R``
     - 1
     - tied low. The kit has no smaller OR2.
   * - xor2
     - ``XOR2x2_ASAP7_75t_R``
     - 1
     - tied low
   * - aoi22
     - ``AOI22x1_ASAP7_75t_R``
     - 1
     - tied low. The kit has no x2.
   * - oai22
     - ``OAI22x1_ASAP7_75t_R``
     - 1
     - tied low. The kit has no x2.
   * - ao22
     - ``AO22x2_ASAP7_75t_R``
     - 1
     - tied high. With an inverter on the select it is a 2:1 mux.
   * - buf
     - ``BUFx2_ASAP7_75t_R``
     - 1
     - tied low
   * - flop
     - ``SDFHx2_ASAP7_75t_R``
     - 2
     - D tied low, SE on ``scan_en``, the clock of its region
   * - tiehi
     - ``TIEHIx1_ASAP7_75t_R``
     - 1
     - drives the cluster's high net, which ties inputs and gives the change a constant 1
   * - tielo
     - ``TIELOx1_ASAP7_75t_R``
     - 1
     - drives the cluster's low net, which ties inputs and gives the change a constant 0

The kit has no MUX2 cell, so a mux is the AO22 with an inverter on its select, as the scan clock muxes are built.
That inverter is the reason for the third inverter. The flops are scan flops like every other register, so a flop that
the change uses stays on a chain and is tested by scan. Every input is tied, so no spare input floats, and the two tie
nets are also where the change takes its constants.

A cluster's cells are named ``spare_r<RR>_c<CC>_<kind>_<k>``, where RR is the grid row counted from the south, CC the
column counted from the west, both with two digits, and k counts from 0 (for example ``spare_r03_c07_inv_2``). The
tie nets are ``spare_r<RR>_c<CC>_hi`` and ``spare_r<RR>_c<CC>_lo``.

Spare cell reach
----------------

A spare cut into a path adds three delays: the existing driver's route out to the spare, the spare's own delay, and
the spare's route back to the old load. ``make spare-reach`` derives them from the kit's SS Liberty (0.63 V, 100 C,
in ps, fF and kohm) and the platform's signal wire, 32.3 ohm/um and 0.173 fF/um. Each slope is read on the worst arc
at 40 ps of input slew, the middle of the tables, between the two table loads around the 4 fF that 18 um of route and
one input put on a pin. The route cost is the slope times the wire's capacitance.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Drive
     - Slope (ps/fF)
     - Route (ps/um)
     - Input (fF)
   * - x1: NAND2x1, NOR2x1, INVx1, XOR2x1, AO22x1, AOI22x1, OAI22x1
     - 6.4 to 6.6
     - 1.11 to 1.14
     - 0.40 to 1.42
   * - x2: NAND2x2, NOR2x2, INVx2, AND2x2, OR2x2, XOR2x2, AO22x2, BUFx2
     - 3.4 to 3.6
     - 0.58 to 0.62
     - 0.49 to 1.93
   * - SDFHx2, CLK to QN
     - 5.1
     - 0.88
     - 0.48 (D)

The wire's own RC adds 0.9 ps over 18 um, which is small beside the drive.

For one cut-in spare we take the worst place on the grid. A square grid of pitch P has its farthest point at the corner
of a grid cell, P um of Manhattan route from the cluster's centre, and the existing driver and its old load both stand
there. The driver is an x1 cell (NAND2x1), the weakest drive that the dont_use list leaves, and its old load is one x1
input (0.92 fF). It now drives the route out and the spare's input instead. The spare sees the driver's slew at that
load, 65 to 84 ps rather than 40 ps, and drives the route back and the old load.

.. list-table::
   :header-rows: 1
   :widths: 16 20 22 22 20

   * - Spare
     - Input (fF)
     - Cut at 18 um (ps)
     - x1 twin at 18 um (ps)
     - Reach within 100 ps (um)
   * - NAND2x2
     - 1.91
     - 80.2
     - 84.5
     - 25.2
   * - NOR2x2
     - 1.93
     - 74.4
     - 77.3
     - 27.6
   * - INVx2
     - 1.11
     - 63.8
     - 74.7
     - 31.0
   * - AND2x2
     - 0.49
     - 78.8
     -
     - 26.3
   * - OR2x2
     - 0.49
     - 80.8
     -
     - 25.7
   * - XOR2x2
     - 0.90
     - 101.2
     - 93.5
     - 17.5
   * - AOI22x1
     - 1.12
     - 84.9
     -
     - 22.6
   * - OAI22x1
     - 1.12
     - 85.2
     -
     - 22.6
   * - AO22x2
     - 0.54
     - 87.2
     - 94.0
     - 23.0
   * - BUFx2
     - 0.51
     - 75.9
     -
     - 27.7

- One cut at 18 um costs 64 to 87 ps for every kind but the XOR2, which costs 101 ps.
- The x2 drive saves 3 to 11 ps a cut at 18 um, well short of half the routes, because its input loads the x1 driver
  about twice as much. XOR2x2 is slower than XOR2x1 (101 against 94 ps) because of its own delay.
- The select of a spare mux passes the inverter and the AO22, 104 ps at 18 um. Its data inputs cost 87 ps, as the
  AO22 alone.
- A spare flop's route to D adds 19 ps ahead of its setup check, and the route from QN adds 20 ps to its 116 ps of
  clock to output.

ECO 2 may therefore change only cones whose endpoints have at least 100 ps of setup at SS on the 1.3 layout, as
``make paths`` reads them. The 100 ps covers one cut-in spare of any kind within 17.5 um of reach, and every kind but
the XOR2 within 22.6 um, with at least 12.8 ps left at 18 um. A change that puts two spares in series on one path (a
mux select, or a gate behind a gate) needs the sum, and the ECO's own sign-off timing decides it. These figures carry
neither the 5% derate of sign-off, about 4 ps on an 87 ps cut, nor the detours of real routes.

The pitch is the largest whose grid keeps its farthest point within the 17.5 um of the XOR2. The insertion divides
the core (226.8 x 162.0 um) into the whole numbers of steps nearest ``spare_pitch``, so 17 um gives 13 columns of
17.45 um and 10 rows of 16.20 um. The farthest point of that grid is 16.8 um from a centre, where the XOR2 costs 98 ps.
A cluster moved off a macro leaves some rows farther away, and the floorplan check allows up to 18 um
(``spare_reach``).

Grid points that fall on a macro, its halo or a bank channel mouth move to the nearest pair of rows that holds the
whole cluster, by at most half a step in each direction. A point with no such rows near it is dropped. The standard-cell
rows cover 22,662 um2, which at one cluster per 17 x 17 um would give 78 clusters. The grid keeps more, because clusters
beside the macros serve rows on one side only.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Grid points
     - 130: 81 on rows, 9 moved to rows, 40 dropped
   * - Clusters
     - 90
   * - Cluster
     - 18 cells, 2.45 um2
   * - Spare cells
     - 1,620 cells, 220 um2 (0.6% of the core)
   * - Share of placed cells
     - 3.0% of the 54,439 placed logic cells of release 1.3 (fill, decap, taps and spares aside)

Release 1.3's placed layout holds the same 90 clusters, and the floorplan check measured 17.7 um there as the largest
distance from a row to a cluster's centre (run ``signoff-record-03ccfe1``). At that distance the XOR2 costs about
100.5 ps and every other kind at most 86 ps, so a change that uses the XOR2 at the farthest rows needs a little more
than 100 ps. The floorplan check reports the cluster count, the cells and the reach of every layout.

Spare cell insertion
--------------------

The global placement stage creates the clusters right after the first global placement, before the chains are
stitched. The global placement database, which CI's floorplan check and audit read, therefore holds them, and so does
every later stage. A cluster fills two adjacent rows. ``global_connect`` ties its supplies. Every input is tied and
every output is left open. The combinational spares, the ties and the two tie nets are dont_touch. The flops are left
free until the chains are stitched, and are dont_touch from then on except while the tree is built, because the tree
builder stops at a dont_touch flop, and while the chains are stitched again after it. Without that hold, setup repair
upsized the spare flops that end a chain and drive
a ``scan_out`` port (four of 180 became SDFHx4 in LVT or SLVT). The clusters are held in place through the incremental
global placement that follows the stitching, and detailed placement legalises them with the other cells.

Each spare flop takes the clock net of the nearest flop that is clocked by a regional gate, by mac_clk or by hclk:

- core_clk through the gate of the region that it stands in (the GCLK net of ``u_cg_<region>.u_icg``). The ungated
  branch is left to the registers that need it.
- mac_clk beside the FIFO column (the output of ``u_mac_clock_mux.u_mux``).
- hclk under the AHB slave (the output of ``u_hclk_clock_mux.u_mux``), where an hclk flop is the nearest one.

A domain that is the nearest to no cluster gives its clock to the cluster nearest the centroid of its flops, so that
every domain has spare flops. The AHB slave's 97 hclk flops lie among the queue manager's, and without this rule no
cluster took hclk.

The tree then treats the flop as an ordinary sink, and after the tree it hangs on a leaf net of that branch. A spare
flop behind a regional gate takes an edge only while that gate is open, so its region's enable must cover the change
that uses it. The chains are stitched by location after the clusters are placed, so each spare flop joins a chain of
its own clock domain and the scan shift simulation passes through it. No chain ends on a spare flop, because a
dont_touch spare takes no port buffer before ``scan_out``. ECO 2 rewires only D and QN.

In release 1.3, 170 spare flops take core_clk (86 behind ``u_cg_qm``, 36 behind ``u_cg_deq``, 26 behind ``u_cg_cnt``
and 22 behind the four bank gates), 8 take mac_clk and 2 take hclk (cluster ``spare_r06_c02``, beside bank 0).

Spare cells are counted apart from the logic, as fill, decap and taps are, by their ``spare_`` prefix. The count of
placed logic cells therefore stays comparable with the synthesised count and with release 1.2.

ECO 2
-----

Release 1.4 is release 1.3 with one change made in metal alone: ``CONTROL`` bit 1 becomes ``ecn_off`` (interface
document, Registers). While it is set, every packet is decided as if it were not ECN-capable, so a packet that the
LFSR compare would mark is dropped and counted in ``DROP[q]``. The change uses eleven spares of release 1.3 and keeps
every cell in its place. ``flow/eco2.tcl`` makes it on the routed 1.3 database as a scripted stage, and the patched
RTL (``eco/eco2_rtl.patch``) is its reference for equivalence.

The RTL change is a register beside ``clock_gate_off`` in ``u_regs_qm``, its read on bit 1 of ``CONTROL``, and an
AND on ECT at the E4 register of ``u_aqm``::

    ecn_off <= rst ? 0 : (write && global_block && slot == 0) ? access_data[1] : ecn_off
    read_word[1] |= global_block && slot == 0 && ecn_off
    e4_ect <= e3_ect && !ecn_off

Cone in the 1.3 netlist
~~~~~~~~~~~~~~~~~~~~~~~

The stage finds every net that it reads from the registers that the RTL names, and the nets below are release 1.3's.
Repair left most signals on several nets (a copy behind a buffer or two inverters, a complement behind one), and a
tap takes the copy whose wire stays lowest, so that its branch changes few masks.

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Signal
     - Net
     - Found from
   * - write of the global block, complement
     - ``_022973_``
     - the AO332 that writes ``clock_gate_off``, term B, through its inverter
   * - slot 0, complement
     - ``_023021_``
     - the AO33 that reads ``clock_gate_off``, pin A2, through an inverter
   * - slot 0 (copy)
     - ``net5468``
     - the same, behind two inverters
   * - global block
     - ``_019735_``
     - the AO33 that reads ``clock_gate_off``, pin A1
   * - ``access_data[1]``, complement
     - ``_005665_``
     - QN of ``u_reg_bridge.access_data_q[1]``
   * - access valid
     - ``_013073_``
     - an inverter on QN of ``u_reg_bridge.access_q``
   * - access write, complement
     - ``_010368_``
     - QN of ``u_reg_bridge.access_write_q``
   * - reset of the registers
     - ``net2569``
     - the inverter on QN of ``u_core_reset_sync.region_q[10]``
   * - read data bit 1, term B of its OR4
     - ``_020149_``
     - the D pin of ``u_regs_qm.read_data_q[1]``
   * - ``e3_ect``
     - ``_047853_``
     - the inverter between ``u_aqm.e3_ect`` and ``u_aqm.e4_ect``

The spare flop holds ``ecn_off``, and its QN is the complement. The gates are:

- Register: ``write_enable`` = NOR2(write complement, slot 0 complement), ``write_enable_n`` = OR2 of the same,
  ``next_n`` = AO22(``write_enable``, ``access_data[1]`` complement, ``write_enable_n``, QN), and D = NOR2(reset,
  ``next_n``).
- Read-back: ``read_valid`` = NOR2(NAND2(valid, write complement), reset), ``control_ecn_off`` = NOR2(NAND2(global
  block, slot 0), QN), and the new term B = AO22(``read_valid``, ``control_ecn_off``, old term B, high tie). Term B is
  the OR4's input with the most setup to spare among those that keep 100 ps and whose wire stays on M2 to M4 (A has
  113.1 ps on M2, B 149.4 ps up to M3, C 178.6 ps up to M5, D 124.1 ps up to M6).
- Decision: the D of ``e4_ect`` = AND2(``e3_ect``, QN).

Spares
~~~~~~

Each group takes its cells from the nearest cluster that still has all of them. The register's group sits among the
register bridge's flops, whose nets it reads, and its flop must be on ``u_cg_qm``'s branch, since a register write
wakes that gate a cycle ahead. The distance is from the cluster's centre to the group's point, the centroid of the
drivers that the group reads.

.. list-table::
   :header-rows: 1
   :widths: 30 26 18 26

   * - Spares
     - Cluster (centre)
     - Distance
     - Group
   * - ``flop_0``, ``nor2_0``, ``or2_0``, ``ao22_0``, ``nor2_1``
     - ``spare_r04_c03`` (61, 75 um)
     - 8.3 um
     - register
   * - ``nand2_0``, ``nand2_1``, ``nor2_0``, ``nor2_1``
     - ``spare_r03_c03`` (62, 59 um)
     - 14.9 um
     - read decode
   * - ``ao22_0``
     - ``spare_r04_c04`` (80, 75 um)
     - 7.2 um from the OR4
     - read-back term
   * - ``and2_0``
     - ``spare_r03_c06`` (115, 59 um)
     - 13.6 um
     - decision

The flop, ``spare_r04_c03_flop_0``, is an SDFHx2 on a leaf of ``u_cg_qm`` and keeps SI, SE and CLK, so it stays in
its chain. Eleven spares are used: four NOR2, two NAND2, two AO22, an OR2, an AND2 and the flop (the log of the
stage lists them).

Nets
~~~~

The change moves the pins of 27 nets: ten new ones (``eco2_*``), eleven nets of release 1.3 (the ten above and the
spare flop's QN net), and the six tie nets that the spares leave (``spare_r03_c03_hi`` and ``_lo``,
``spare_r03_c06_hi``, ``spare_r04_c03_hi`` and ``_lo``, ``spare_r04_c04_hi``). The sign-off's bound on rerouted nets
is twice that, 54. A net that lost a pin (the two cut nets and the ties) loses its wire and is routed again. A net
that only gained pins keeps its wire, and the router adds the branch. Every net of the change keeps to M2 up to M4,
or up to the top of the wire that it keeps, since a lower bound below that wire made the router move its upper part.

Timing of the changed paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The integration notes allow a metal-only change only where the endpoints have 100 ps of setup at SS on the released
layout. The stage reads release 1.3's extraction first and stops if a tapped or cut net is under that. The worst
path through each net, from ``make eco2-paths`` (functional mode, one corner a session):

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - Net
     - Setup SS, 1.3
     - ECO
     - Hold FF, 1.3
     - ECO
   * - ``_022973_`` (write complement)
     - 220.5
     - 115.2
     - 95.8
     - 121.2
   * - ``_023021_`` (slot 0 complement)
     - 342.0
     - 229.4
     - 86.4
     - 94.8
   * - ``net5468`` (slot 0)
     - 396.0
     - 229.4
     - 90.2
     - 130.6
   * - ``_019735_`` (global block)
     - 133.2
     - 112.0
     - 64.5
     - 75.2
   * - ``_005665_`` (``access_data[1]``)
     - 262.4
     - 240.4
     - 25.9
     - 34.1
   * - ``_013073_`` (valid)
     - 168.3
     - 145.7
     - 69.5
     - 70.0
   * - ``_010368_`` (write complement)
     - 100.6
     - 92.9
     - 31.0
     - 34.0
   * - ``net2569`` (reset)
     - 134.4
     - 104.4
     - 89.7
     - 60.5
   * - ``_020149_`` (read term B)
     - 149.1
     - 87.9
     - 87.0
     - 106.8
   * - ``_047853_`` (``e3_ect``)
     - 571.6
     - 546.1
     - 53.6
     - 67.7
   * - spare flop QN
     - 685.6
     - 433.9
     - 23.4
     - 51.4
   * - ``eco2_ecn_off_next`` (flop D)
     - new
     - 159.8
     - new
     - 48.8

Times are in ps. The worst endpoint of the write complement is ``reserve[9]``, of the access write complement
``read_data_q[8]``, and of the new read term ``read_data_q[1]``. Every changed path keeps positive slack at both
corners, and the block's worst setup (+44.2 ps at the layout tool's timer) and hold (+15.4 ps) are not on them. Hold
can only gain on a cut path, since a spare adds delay.

Masks
~~~~~

``make eco2-masks`` compares the ECO's DEF with release 1.3's. Shapes change on V1, M2, V2, M3, V3, M4, V4 and M5,
and M1 only in the landing pads of new V1 vias. V5 to M9 and the supply grid are unchanged, so a respin of release
1.4 cuts eight masks (nine with M1's pads). M5 and V4 change because the cut net ``_047853_`` had a piece of M5 and
the reset and global-block taps branch from their M5 wires. Keeping every net of the change to M4 or lower moved
their upper wires and changed V5 to M7 as well (trial ``eco2-layers-all``).

Verification
------------

The reference model and the self-checking testbench are written from the interface document, by an author other than
the RTL's. A workload run offers more than the egress takes at the run's own core period (32-cell packets on eight
ports at line rate, 766 million cells a second, against 625 million at 1.0 ns), has the pipeline take five cells in
eight cycles, and prints ``FIGURE egress_gbps`` as cells sent times 256 bits over a steady window in ns. Its bar is
five cells in eight core cycles, and queue management must drop or mark some of the excess inside the window. A minimum-packet run at line rate forwards every packet. Each reset is tested alone and together,
in mid-traffic, at its minimum length, from a random start state, and with an access in the first cycle after it ends.
The queue manager pipeline and the register bridge are model-checked before their RTL.

The queue manager's unit benches run two copies of its units with their macros, one with the regional gates driven by
the wake-up terms and one with every gate open, on the same cells, and require equal outputs in every cycle. They check
framing and egress against a model, assert that no cell is allocated or freed twice, and end with every cell free. The
AQM bench compares each average and decision with an independent model of the rules and the LFSR, and a free-map bench
drives one bank near empty and near full. All of them run in both simulators, at three, four and six priorities, and
from random flop values.
