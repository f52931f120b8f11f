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
