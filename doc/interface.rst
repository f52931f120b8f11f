Interface
=========

``cirebon_ibuf`` sits between one MAC group and the packet pipeline. Cells of 32 bytes arrive on the west side at
mac_clk, are judged by active queue management (AQM) per queue, stored in a 1,024-cell buffer, and leave on the east
side at core_clk under credit flow control. Configuration and statistics are reached over AHB-Lite on the north side
at hclk. This document states what is seen at the ports and in the registers. It is the reference for the testbench and
for the reference model. It describes the mainline, whose function is that of release 1.4 (``CONTROL`` bit 1,
``ecn_off``, is ordinary RTL there). Where releases 1.0 to 1.3 differ, the text says so.

The size parameter ``PRIOS`` (priorities per port) is 3, so there are 24 queues. The RTL takes values 2 to 6.
``QUEUES = 8 * PRIOS`` and the
queue number of port ``p`` and priority ``k`` is ``q = p * PRIOS + k``. ``PW`` is the width of a priority number: 1 for
``PRIOS = 2``, 2 for 3 and 4, 3 for 5 and 6.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 10 22 6 8 12 42

   * - Side
     - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - west
     - ``rx_valid``
     - in
     - 1
     - mac_clk
     - A cell is present in this cycle. There is no back-pressure.
   * - west
     - ``rx_data``
     - in
     - 256
     - mac_clk
     - Cell data, byte 0 in bits 7:0.
   * - west
     - ``rx_bytes``
     - in
     - 5
     - mac_clk
     - Valid bytes minus one. Read only on the last cell of a packet, where bytes 0 to ``rx_bytes`` are valid.
   * - west
     - ``rx_sop``, ``rx_eop``
     - in
     - 1
     - mac_clk
     - First and last cell of a packet.
   * - west
     - ``rx_port``
     - in
     - 3
     - mac_clk
     - Ingress port of the cell.
   * - west
     - ``rx_prio``
     - in
     - PW
     - mac_clk
     - Priority. Values at or above ``PRIOS`` are taken as ``PRIOS - 1``.
   * - west
     - ``rx_ect``
     - in
     - 1
     - mac_clk
     - The packet is ECN-capable. Read on the first cell.
   * - west
     - ``pause_req``
     - out
     - QUEUES
     - mac_clk
     - Bit ``q`` asks the MAC to pause priority ``k`` of port ``p``.
   * - east
     - ``tx_valid``
     - out
     - 1
     - core_clk
     - A cell is sent in this cycle. Each cell uses one credit.
   * - east
     - ``tx_data``, ``tx_bytes``, ``tx_sop``, ``tx_eop``, ``tx_port``, ``tx_prio``
     - out
     - 256, 5, 1, 1, 3, PW
     - core_clk
     - As on the rx side. ``tx_bytes`` is 31 on every cell but the last of a packet.
   * - east
     - ``tx_ce``
     - out
     - 1
     - core_clk
     - The packet was ECN-marked (congestion experienced). Equal on every cell of a packet.
   * - east
     - ``tx_credit``
     - in
     - 1
     - core_clk
     - Each cycle in which it is high returns one cell credit.
   * - north
     - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``,
       ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - hclk
     - AHB-Lite slave inputs.
   * - north
     - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     -
     - hclk
     - AHB-Lite slave outputs.
   * - south
     - ``core_clk``, ``mac_clk``, ``hclk``, ``scan_clk``
     - in
     - 1
     -
     - Clocks. core_clk is 1.2 GHz (1.0 GHz in releases 1.0 and 1.1), mac_clk 937.5 MHz, hclk 400 MHz or
       slower, all asynchronous to each other. scan_clk (100 MHz) is used only in scan shift.
   * - south
     - ``core_rst_n``, ``mac_rst_n``
     - in
     - 1
     - none
     - Active-low resets, asserted asynchronously and released through synchronisers.
   * - south
     - ``hrst_n``
     - in
     - 1
     - hclk
     - AHB HRESETn, active low, asserted and released synchronously to hclk.
   * - south
     - ``scan_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     -
     -
     - scan_clk
     - Test ports. Both controls are 0 in functional operation.

Port timing budgets count from the mean clock arrival at the port registers: rx inputs 580 ps and ``pause_req`` 510 ps
of mac_clk, ``tx_*`` outputs and ``tx_credit`` 500 ps of core_clk, and the AHB inputs and outputs 1,375 ps of hclk.
Minimum input and output delays are 0 ps. Inputs are driven by a ``BUFx4_ASAP7_75t_R`` and outputs carry 5 fF.

Ingress cells
-------------

A packet is a run of at least two cells on one port: a first cell with ``rx_sop``, body cells, and a last cell with
``rx_eop``. Cells of different ports may interleave freely, one cell per mac_clk cycle at most. A packet has at most 64
cells (2,048 bytes), which the MAC guarantees for the link's maximum frame.

The block keeps an open bit for each port. The first cell decides the fate of the whole packet.

.. list-table:: Framing on each rx cell
   :header-rows: 1
   :widths: 35 65

   * - Cell
     - Outcome
   * - SOP and EOP together
     - The single-cell packet is dropped and counted in ``DROP[q]``. It does not update the average or step the LFSR,
       and it leaves an open packet of its port as it was.
   * - SOP on a port with an open packet
     - The open packet is closed as truncated (counted in ``TRUNCATED``, never sent). The new packet is dropped whole
       and counted in ``DROP[q]`` of its queue, without an average update or LFSR step. The port stays open until
       the new packet's EOP.
   * - SOP on a closed port
     - A valid SOP. It updates the average of queue ``q`` and is decided as below. The port is open until its EOP.
   * - Body or EOP cell on a closed port
     - Dropped and counted in ``ORPHANS``.
   * - Body or EOP cell on an open port
     - Stored if the packet was admitted, dropped silently if it was not. The EOP closes the port.
   * - 65th cell of a packet
     - The packet is closed as truncated and counted in ``TRUNCATED``. The rest of it, up to its EOP, is dropped.
       The port stays open until that EOP, so a SOP before it is a SOP on an open port, and the truncated packet is
       not counted again. The same holds for a packet truncated for lack of a free cell.

The header fields (port, priority, ECT) of a packet are taken from its first cell. ``rx_bytes`` is read only on the
EOP cell.

Admission
---------

Every valid SOP of queue ``q`` first updates the queue's moving average and steps the LFSR, and the whole packet is
then decided. The average ``avg`` is a fixed-point number with 11 integer and 15 fraction bits, 0 after reset. With
``len`` the queue's length in cells as the SOP sees it and ``w`` the queue's weight:

.. code-block:: text

   avg  = avg + floor(((len * 2^15) - avg) / 2^w)
   a    = floor(avg / 2^15)

The difference may be negative, and the division rounds towards minus infinity (an arithmetic shift). The packet is
then decided by the first rule that applies:

#. ``len >= LIMIT[q]``: dropped.
#. The buffer's free cells are fewer than ``RESERVE``: dropped.
#. ``a >= MAX_TH[q]``: dropped.
#. ``a >= MIN_TH[q]``: with ``p = min(MAX_P[q], (a - MIN_TH[q]) * SLOPE[q])`` and ``r`` the LFSR's value, the packet
   is marked if ``r < p`` and ``rx_ect`` is set, dropped if ``r < p`` and ``rx_ect`` is clear, and admitted otherwise.
#. Otherwise: admitted.

A marked packet is admitted and sent with ``tx_ce`` high. Every dropped packet counts once in ``DROP[q]`` and every
marked packet once in ``MARK[q]``. An admitted packet is finished even if its queue passes its limit meanwhile. From
release 1.4, rule 4 takes ``rx_ect`` as clear while ``CONTROL`` bit 1 (``ecn_off``) is set (see Registers).

The LFSR is 16 bits wide and 16'hACE1 after core reset. The value ``r`` used by a SOP is the LFSR's state before that
SOP's step. A step is ``r = {r[14:0], r[15] ^ r[13] ^ r[12] ^ r[10]}``. It steps once for every valid SOP, whatever
the outcome, and at no other time.

``len`` counts the cells of queue ``q`` written to the buffer and not yet sent or discarded. A SOP always sees every
cell of its queue that was sampled on rx at least 16 mac_clk cycles before it, and every cell that left on tx at least
16 core_clk cycles before it. Cells closer than that may or may not be counted. The free-cell count used by rule 2
follows the same rule, and it misses at most 4 of the cells stored ahead of the SOP. A test that predicts decisions
exactly keeps these distances or withholds credits.

Outside a reset, each rx cell is decided and counted within 16 mac_clk cycles plus 4 core_clk cycles of its sample.

Storage and truncation
----------------------

An admitted cell is stored if a buffer cell is free. A cell freed by the dequeue counts as free from the next cycle.
If none is, the cell and the rest of its packet are dropped and the packet is closed as truncated (counted in
``TRUNCATED``). With ``RESERVE`` at least 8 x 64 = 512, no packet that passes rule 2 is truncated for lack of space,
because the free cells at each admission cover the largest remaining need of every port's open packet. The default
``RESERVE`` is 512.

A truncated packet is never sent, and its stored cells are freed whatever the credits and the other queues do. A
packet is closed as truncated when the cell that truncates it is decided (see Admission), or within 20 core_clk
cycles of the fall of ``mac_rst_n`` for a packet open at a mac reset. Its cells leave ``len``, and with it the average,
``LIMIT`` and ``pause_req``, in the next core_clk cycle. They return to ``FREE_CELLS`` and to the count of rule 2 one
cell in every two core_clk cycles while the block holds no credit or no complete packet, so 64 cells are free within
140 core_clk cycles of the close, and more slowly while cells are sent. Truncated packets are freed in the order in
which they were closed. Whatever the traffic, every cell of a truncated packet is free within 9,600 core_clk cycles
(8 us) of its close, because the block reads one link entry for each stored cell and rx stores at most one cell in
each mac_clk cycle.

Egress
------

A queue is eligible when it holds at least one complete packet. Packets leave whole: the cells of one packet are sent
in order and no cell of another packet comes between them, though idle cycles may. Within a queue, packets leave in
arrival order.

Scheduling is deficit-weighted round robin over the priorities of each port, and round robin over ports, by packet:

- Ports take turns. After a packet of port ``p`` is granted, the search for the next grant starts at port ``p + 1``.
- Each port has a current priority and each queue a deficit in cells, 0 after reset. A port keeps granting packets of
  its current priority while that queue is eligible and its deficit is above zero. Each cell sent lowers the deficit
  by one. Otherwise the port moves to its next eligible priority in cyclic order and adds that queue's ``QUANTUM`` to
  its deficit, and moves on in the same way until it reaches a queue whose deficit is above zero. The current
  priority comes last in that order. A queue that is not eligible when the port leaves it has its deficit set to 0.
- A packet once started is finished, and cells are charged as they are sent, so a deficit can go below zero by more
  than a packet. Long-run shares are not affected.

Over a window with every queue of a port backlogged, each queue's share of that port's cells is its quantum's share
of the quanta, within 0.10 of the port's cells (a share of 0.20 may be 0.10 to 0.30). With every port backlogged,
each port's share is one eighth of the packets, within one packet per backlogged queue of the port, plus one.

Each cell needs one credit. The credit count is 0 after core reset, rises by one in each cycle with ``tx_credit``
high, and falls by one for each cell sent. At most 1,023 credits may be outstanding. The block sends one cell per
cycle while it holds credits and stored packets. A cell that waits only for a credit leaves by the 6th core_clk cycle
after the cycle in which ``tx_credit`` returns one. From an idle block, the first cell of a packet leaves at most 16
mac_clk cycles plus 8 core_clk cycles after the packet's last cell is sampled on rx.

Pause
-----

``pause_req[q]`` rises when queue ``q``'s length reaches ``XOFF[q]`` and falls when it is below ``XON[q]``. Between
the two it keeps its value. With ``XON`` above ``XOFF``, the request is high exactly while the length is at least
``XOFF``. The output follows the length within 6 core_clk cycles plus 3 mac_clk cycles. It falls by the 3rd mac_clk
edge after either core_rst_n or mac_rst_n falls, and stays 0 until both domains are out of reset.

AHB-Lite slave
--------------

The slave takes single word accesses (``ahb_hsize`` = 2) to word-aligned addresses when ``ahb_hsel``, ``ahb_hready``
and ``ahb_htrans[1]`` are high. ``ahb_hburst`` is ignored, and every beat of a burst is a separate access. From
release 1.1 on, the slave reads ``ahb_hprot[1]`` in the address phase with the other address-phase inputs: a write is
taken only when it is high (a privileged access). Reads are taken for both values. ``ahb_hprot[0]``, ``ahb_hprot[2]``
and ``ahb_hprot[3]`` are ignored. Release 1.0 ignores all of ``ahb_hprot``. A mapped access holds ``ahb_hreadyout``
low in its data phase until the core domain has answered, which takes between 4 and 12 hclk cycles. An access then
ends with ``ahb_hresp`` low and, for a read, ``ahb_hrdata`` valid in that cycle.

These accesses end with the two-cycle ERROR response (``ahb_hresp`` high with ``ahb_hreadyout`` low, then both high):

- a size other than a word, or an address with bits 1:0 not zero,
- an address that maps no register, or a write to a read-only register,
- from release 1.1 on, a write with ``ahb_hprot[1]`` low (a user write), to any address,
- any access while the core domain is in reset, and one whose data phase is waiting when core_rst_n falls, unless
  the core domain had answered it before the fall reached the slave (two hclk edges). An access answered so ends
  OKAY by the 3rd hclk edge after the fall, or the 4th when the slave's synchroniser captures late.

A write with an ERROR response outside a reset changes nothing, and a read with one clears no counter. IDLE and BUSY transfers get a
zero-wait OKAY.

Registers
---------

Addresses are byte addresses. Unused bits read 0 and are ignored on write. Fields are unsigned. Defaults apply after
core reset. A register write takes effect for every SOP decided more than 4 core_clk cycles after the write's answer.
A SOP decided within that window uses either the old or the new value, and which one is free.

.. list-table:: Global registers
   :header-rows: 1
   :widths: 10 16 8 14 52

   * - Address
     - Name
     - Access
     - Default
     - Fields
   * - 0x000
     - ``CONTROL``
     - RW
     - 0
     - Bit 0 ``clock_gate_off``: every regional clock gate is held open. Behaviour at the ports does not change.
       Bit 1 ``ecn_off``, from release 1.4: every packet is decided as if it were not ECN-capable.
   * - 0x004
     - ``RESERVE``
     - RW
     - 512
     - Bits 10:0: free cells below which a new packet is dropped.
   * - 0x008
     - ``FREE_CELLS``
     - RO
     - 1024
     - Bits 10:0: free cells in the buffer.
   * - 0x00C
     - ``CREDITS``
     - RO
     - 0
     - Bits 9:0: credits held.
   * - 0x010
     - ``ORPHANS``
     - RC
     - 0
     - Body and EOP cells that arrived on a closed port.
   * - 0x014
     - ``TRUNCATED``
     - RC
     - 0
     - Packets closed as truncated.

While ``ecn_off`` is set, a packet that rule 4 would mark is dropped instead and counted in ``DROP[q]``, and
``MARK[q]`` does not count it. Thresholds, limits and the average are unchanged. The bit follows the register window
above, so it applies to every SOP decided more than 4 core_clk cycles after the write's answer, and an ECT packet that
rule 4 hits within the window is either marked or dropped. The bit acts only at the decision. A packet marked before
the bit was set keeps its mark and still leaves with ``tx_ce`` high, however long its queue takes to send it, and
clearing the bit changes no stored packet either. Software that writes ones to the unused bits of ``CONTROL``
therefore turns ECN off from release 1.4 on. Releases 1.0 to 1.3 read bit 1 as 0 and ignore it.

.. list-table:: Per-queue registers, queue q
   :header-rows: 1
   :widths: 16 16 8 14 46

   * - Address
     - Name
     - Access
     - Default
     - Fields
   * - 0x400 + 4q
     - ``DROP[q]``
     - RC
     - 0
     - Packets of queue q that were not admitted.
   * - 0x600 + 4q
     - ``MARK[q]``
     - RC
     - 0
     - Packets of queue q that were ECN-marked.
   * - 0x800 + 32q
     - ``MIN_TH[q]``
     - RW
     - 1024
     - Bits 10:0, cells.
   * - 0x804 + 32q
     - ``MAX_TH[q]``
     - RW
     - 1024
     - Bits 10:0, cells.
   * - 0x808 + 32q
     - ``PROB[q]``
     - RW
     - 0
     - Bits 15:0 ``MAX_P``, bits 31:16 ``SLOPE``. A probability ``p`` means ``p / 65536``.
   * - 0x80C + 32q
     - ``WEIGHT[q]``
     - RW
     - 9
     - Bits 3:0, the average's weight ``w``.
   * - 0x810 + 32q
     - ``LIMIT[q]``
     - RW
     - 1024
     - Bits 10:0, the queue's cell limit.
   * - 0x814 + 32q
     - ``PAUSE[q]``
     - RW
     - 0x0000_07FF
     - Bits 10:0 ``XOFF``, bits 26:16 ``XON``, cells.
   * - 0x818 + 32q
     - ``QUANTUM[q]``
     - RW
     - 16
     - Bits 9:0, cells added to the deficit at each turn. A write leaves the deficit as it is, and every turn
       after its answer adds the new value. A queue with ``QUANTUM`` 0 is not served once any deficit left from an
       earlier value is spent.

Only queues below ``QUEUES`` are mapped. RC registers are read-only and clear on read. Counters are 32 bits and stop at
all ones. A read returns the count and zeroes it in one core_clk cycle. If an event falls in that cycle, the read
returns the count without it and the counter is left at 1, so polling loses no event.

A write of ``QUANTUM[q]`` takes effect, and is answered, once the queue's deficit has been carried over into turns
of the new value, so turns before it add the old value and turns after it the new one. For a queue that holds no
complete packet, or whose deficit is above zero, that takes up to three core_clk cycles, and a cycle more while a
charge takes its deficit to zero. For a queue at or below zero it takes at most eleven core_clk cycles from the
register block's first cycle with the write, also while the queue's port moves in every cycle or every other cycle
and gives it a turn each time; a refill of two turns or more in that time adds a few cycles. A write of
``QUANTUM`` whose data phase ``hrst_n`` abandons takes effect whole or not at all, and a later write starts from the
deficit that the queue then holds.

Resets
------

Each reset acts on its own domain, and the coupled logic in the other domains follows it. The bench drives each reset
low for at least its minimum length. The times after release below count rising edges of the named clock after the
reset port rises, for a release that is synchronous to that clock.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Reset
     - Minimum low
     - Effect
   * - ``core_rst_n``
     - 32 ns and 4 hclk cycles
     - Clears all queues, the buffer, the credit count and every register and counter to its default. ``tx_valid``
       falls within 3 core_clk cycles of assertion. rx cells are dropped, as whole packets, from the assertion until
       the mac side sees the core domain out of reset. ``pause_req`` is 0. AHB accesses end with ERROR. After release,
       ``tx_credit`` is counted from the 5th core_clk edge, rx packets whose first cell is sampled at or after the 12th
       mac_clk edge are taken, and AHB accesses whose address phase is at or after the 6th hclk edge complete normally.
   * - ``mac_rst_n``
     - 32 ns
     - The ingress FIFO is emptied, every open packet is closed as truncated, and ``pause_req`` is 0. Stored packets
       are still sent and the registers keep their values. After release, rx packets whose first cell is sampled at or
       after the 16th mac_clk edge are taken.
   * - ``hrst_n``
     - 4 hclk cycles
     - Asserted and released synchronously to hclk. Resets the AHB slave and the bridge to the core domain. A
       transfer waiting in its data phase is abandoned. A write abandoned so may or may not take effect, and other
       registers keep their values. An RC read abandoned so may or may not clear its counter. The slave takes a
       transfer whose address phase is in the first hclk cycle after ``hrst_n`` rises.

Cells sampled on rx before the stated edge are dropped as whole packets: a packet whose first cell was dropped is
dropped to its EOP, even where later cells fall after the edge. A packet that was open when a reset began is never sent.
Its cells that arrive after the edge reach the core as body cells on a closed port and count in ``ORPHANS``. When both
domains are in reset together, this also holds for a packet whose first cell arrived during the reset. When
``core_rst_n`` and ``mac_rst_n`` overlap, a packet whose first cell is sampled between their two edges may be taken
or dropped, whole.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Counter read and an increment in one core cycle
     - The read returns the count before the increment. The counter is left at 1.
   * - Register write and a SOP decision of the same queue
     - The SOP uses the old or the new value. Which one is free within the window stated above.
   * - Write of ``QUANTUM`` and a turn of the same queue
     - A turn before the write's answer adds the old value, a turn after it the new value. The deficit is kept.
   * - Link read and link write of one address in one cycle
     - The read returns the written entry. Not visible at the ports except as correct packets.
   * - Bank read and bank write in one cycle
     - The write goes to another bank. If only the read bank has room, the write wins and the read waits one cycle.
       Not visible at the ports except as a one-cycle gap in tx.
   * - Free and allocation of one bank in one cycle
     - Both take effect. No cell is ever held by two packets.
   * - Credit return and a cell sent in one cycle
     - The count rises and falls by one and keeps its value.
   * - Two ports' SOPs in consecutive cycles to different queues
     - Both are decided. Cells leave each queue in arrival order. The order between queues is the scheduler's.
   * - Reset of one domain and traffic in another
     - As in the reset table. No partial packet is ever sent.

Throughput
----------

The block takes one rx cell in every mac_clk cycle and sends one cell in every core_clk cycle while it holds credits
and complete packets. With eight ports at line rate and a pipeline that returns five credits in eight cycles, it sends
0.625 cells a cycle times 256 bits at its core clock, 192 Gb/s at 1.2 GHz (160 Gb/s at 1.0 GHz), and drops or marks
the excess by the rules above.
