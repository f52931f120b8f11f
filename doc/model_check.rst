Model checking
==============

Two protocols in the block are model-checked in Murphi: the toggle bridge that carries
register accesses between hclk and core_clk, and the queue manager pipeline that reads the queue state, the link memory
and the free maps and writes them back a few cycles later. Both models are in ``model/`` and follow the design plan
(sections Ingress and enqueue pipeline, Dequeue pipeline, Free maps, and Register access and pause) and the RTL that
implements it.

``make -C model`` translates each model with rumur (Debian package ``rumur``), compiles the generated checker with
``-O2 -mcx16``, and runs it on two threads with a limit of 300 s. A run fails on a violated assertion, invariant or
liveness property, on a cover that is never hit, on a crash and on the time limit. ``make -C model faults`` sets each
fault switch of a model in a copy, runs it on one thread, and fails unless the checker returns a counterexample. Neither
target runs in CI.

.. list-table:: Results of one ``make -C model`` run on the files of this commit, two threads each
   :header-rows: 1
   :widths: 12 44 12 12 8 12

   * - Model
     - Size
     - States
     - Rules fired
     - Time
     - Result
   * - ``bridge``
     - three access tags, two core resets and two ``hrst_n`` resets, two or three core_clk edges to an hclk cycle
     - 10,971,330
     - 23,831,879
     - 163 s
     - no error, 8 covers hit
   * - ``qm``
     - two queues on two ports, two banks of two cells, packets of two or three cells, a two-entry issue queue
     - 833,052
     - 8,287,420
     - 161 s
     - no error, 13 covers hit

The machine is shared, so run times vary with its load. The same run of ``make -C model faults`` gave a counterexample
for each of the nine fault switches listed below.

Register bridge
---------------

The model has one rule for each hclk edge, one for each core_clk edge, and rules for the reset ports. An hclk cycle
holds two or three core_clk edges. ``hrst_n`` changes just after an hclk edge, and ``core_rst_n`` changes at any time.
A synchroniser's first stage captures either value of a signal that changed since the last edge of either clock, and
the true value otherwise. The core reset passes through its synchroniser, which it sets at once, and two distribution
stages.

The hclk half is the slave as the RTL has it: idle, issue, wait, the OKAY cycle and the two-cycle ERROR, with the
request toggle, the in-flight flag, the held registers and the synchronisers of the answer toggle and of
``core_rst_n``. The core half has the synchronisers of the request and of ``hrst_n``, the three stages that detect a
request, perform the access and collect its answer, and the answer toggle. A tag stands for the address and write data
of each access, and a read returns its own tag.

The model checks that:

- every access ends exactly once, and ends with OKAY only if the core performed it exactly once,
- an access ends with ERROR only if it overlapped a core reset or its tail, and then only if it was not performed or
  a core reset cleared it afterwards,
- no access is performed after it ended, and an access abandoned by ``hrst_n`` is performed at most once and before
  the next access is forwarded,
- a read returns its own data, and the held registers do not change while the core half can take them,
- an answer toggle that reaches the slave outside a wait comes from a reset or an abandoned access, and no request
  reaches the core half while an access is under way,
- every access can end and the bridge can settle from every state.

We decided on these rules, and the model holds the design to them:

#. The slave holds its request toggle and in-flight flag at 0 while it sees the core in reset.
#. A waiting slave that sees the core in reset ends the access with ERROR before it looks at the answer toggle.
#. The slave's reset flag is ``core_rst_n`` through two hclk stages, not the core's distributed reset, so it reaches the
   slave no later than the answer toggle that the core reset clears. We did not run a model with the other source.
#. The core half is reset by the core reset and by its own synchronised ``hrst_n``, and takes a request when the
   synchronised toggle differs from the level it saw last, which both resets clear to 0.
#. A core reset lasts until the slave has seen it and acted on it (four hclk edges, counting a late capture), the
   slave's request level has reached the core half, and the cleared answer has reached the slave. That is about
   10 ns, 3 ns and 7.5 ns in turn, inside the 32 ns of the interface. The plan's 7.5 ns for the first part leaves out
   the late capture.
#. ``hrst_n`` stays low for at least two hclk cycles. The model passes with two and fails with one, so the four cycles
   of the interface leave margin.
#. An access abandoned by ``hrst_n`` may still be performed, once, before the next access is forwarded.

Rules 1 and 2 are in the RTL but not yet in the plan.

Queue manager pipeline
----------------------

One rule is one core_clk cycle. Its parameters choose the cell that reaches E5 (none, or a first, body or last cell of
either port), the AQM decision of a first cell, whether the credit counter is above zero, which queue the scheduler
grants when both are eligible, and which bank steering takes when two qualify. The last stands for ranking by the
previous cycle's free counts, and covers any ranking.

The model holds the per-port state at E5 (first cell, storing), the queue state (head, tail, length, complete packets,
pending tail entry, drained flag), the link memory with one write a cycle, two banks with their bitmaps, prefetch
registers and free counts, the grant slot with registered eligibility, the chase at D1 with its tail and write
compares, D2 with the drain rule, the issue queue with the launch stall, D3 with the read wait, the discard walk and
the registered release. Truncation by an interrupting SOP and for lack of a free cell sets the discard flag by a masked
write or in the pending entry. Idle fields are undefined, and reading one is an error.

The model checks that:

- each cell is exactly one of used, being released, prefetched or in a bitmap, and is never handed out twice,
- free counts, lengths and complete-packet counts agree with the cells and packets, and a link entry exists only for a
  used cell,
- the link memory takes at most one write a cycle, the chase never reads an unwritten entry, and it reaches a pending
  entry only when that entry holds EOP,
- each cell leaving D3 is the next cell of the oldest packet of its queue, with its SOP, EOP and discard flags right,
  a discarded packet is never sent, and no other packet is open on tx when a cell is sent,
- no grant is made without a complete packet, and a packet is truncated for lack of space only when the free maps hold
  no cell,
- from every state the buffer can drain to all cells free, which excludes deadlock and lost cells.

Thirteen covers show that the collisions are reached: the read wait, the last free cell of a bank taken while another is
freed, both ways of setting the discard flag, an arrival in the drain cycle, the chase taking the link write to the
tail, the full issue queue stalling the chase, and two packets of different queues back to back.

We decided on these rules, and the model holds the design to them:

#. At D2 the link write that hit the address at D1 wins over the pending entry, which wins over the link macro.
#. A first cell stored in the cycle that D2 drains its queue writes the old tail's entry and becomes the head.
#. An arrival to a drained queue writes no link entry.
#. A freed index loads a prefetch register that is empty or taken in the same cycle. Otherwise it sets its bit, and a
   taken register reloads from the bitmap in the same cycle.
#. E5 decides whether a body cell is stored from its own per-port state, which a truncation clears in the same cycle,
   and not from a decision carried from E4.
#. The scheduler grants only into a slot that was empty at the start of the cycle.
#. D1 launches a cell only while the issue queue's count plus the entry at D2 is below its depth. A packet's next cell
   waits in a resume register meanwhile.
#. The next packet of the same queue starts at the EOP's next pointer in the cycle that the EOP resolves from the link.
#. A cell counts as free from the cycle its release reaches the free map, one cycle after D3.

Rules 1 and 7 are in the RTL but not yet in the plan. Rule 9 means that an admitted cell can be truncated in the cycle
between a cell's issue and its release, where the interface says only that a cell is stored if a buffer cell is free.
With ``RESERVE`` at 512 or more this cannot be seen.

Counterexamples
---------------

Each fault switch breaks one rule. The cycle sequences are those of the shortest counterexample, which the one-thread
run returns, counted from reset (queue manager) or from the first edge (bridge).

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Switch
     - Sequence
     - Bench case
   * - ``FAULT_KEEP_REQUEST`` (bridge rule 1)
     - ``core_rst_n`` falls just after an hclk edge. At the next edge the slave, not yet seeing the reset, takes a read,
       and at the one after it toggles its request. One edge later it sees the reset and ends the read with ERROR, but
       the toggle stays at 1. When the reset ends the core half finds the toggle at 1 against its cleared level and
       performs the read that already got ERROR.
     - ``resets``: a write to ``RESERVE`` in each of the five hclk cycles after ``core_rst_n`` falls, at its minimum
       length. Each write ends with ERROR and ``RESERVE`` reads 512 after the reset.
   * - ``FAULT_ANSWER_FIRST`` (bridge rule 2)
     - A read completes and leaves both toggles at 1. ``core_rst_n`` falls just before an hclk edge that captures it
       late, and three core edges later the reset clears the answer toggle to 0. The slave takes the next read and
       toggles its request to 0 at the edge where its synchronisers first show both the reset and the cleared answer.
       At the next edge, looking at the answer first, it ends the read with OKAY and the previous read's data, though the core never performed it.
     - ``resets``: reads alternating between ``RESERVE`` and ``FREE_CELLS`` with ``core_rst_n`` falling at each
       core_clk phase around a read's address phase. A read with OKAY returns its own register's value.
   * - ``FAULT_SHORT_HRST`` (bridge rule 6)
     - A read is forwarded and ``hrst_n`` falls for one hclk cycle. The slave clears its toggle, and the core half's
       reset ends before the cleared level reaches it. The core half takes the old toggle as a request and, one cycle
       later, the cleared level as a second request while the first is under way.
     - ``resets``: ``hrst_n`` low for exactly four hclk cycles in each cycle of a write's data phase, then a write and
       a read-back in the first cycle after. The abandoned write lands at most once and before the new one.
   * - ``FAULT_DRAIN_IGNORES_ARRIVAL`` (queue manager rule 2)
     - Cycles 1 and 2: a first cell of queue 0 is stored in cell 0, and an interrupting SOP truncates it. 4: grant.
       5: D1 takes cell 0 from the pending entry. 6: D2 drains queue 0 while a new first cell is stored in cell 1. E5
       writes cell 0's entry but the head stays at cell 0. 7: that packet is truncated too. 9: grant. 10: the chase
       starts at cell 0, freed in cycle 7, and reads an entry that was never written.
     - ``framing``: two-cell packets to one queue with credits held, the next packet's SOP at every gap from 0 to 12
       mac_clk cycles after the previous EOP. Every packet leaves whole and ``FREE_CELLS`` returns to 1,024.
   * - ``FAULT_PENDING_OVER_WRITE`` (queue manager rule 1)
     - 1 and 2: a one-cell truncated packet in cell 0. 4: grant. 5: D1 starts at cell 0, the tail, in the cycle that a
       new first cell of the same queue is stored in cell 1 and cell 0's entry is written. Taking the pending entry,
       the chase sees EOP with no successor. 6: D2 finds the pending entry already replaced by cell 1's, without EOP,
       and the new packet would be cut off from the head.
     - Same case as the row above. The gap at which grant and arrival meet in one cycle is among those swept.
   * - ``FAULT_FREE_BEHIND_TAKE`` (queue manager rule 4)
     - 1 to 7: a truncated one-cell packet in cell 0 (bank 0) is granted and walked, and D3 frees cell 0 in cycle 7.
       6 and 7: queue 1 stores cells 2 and 3 and fills bank 1. 8: the last cell of queue 1 takes cell 1, bank 0's prefetched cell, in the
       cycle that cell 0's release reaches bank 0. The index goes to the bitmap and the prefetch register is left
       empty. 9: an admitted first cell finds no prefetched cell and is truncated while cell 0 is free.
     - Assertion in the unit bench of ``ibuf_bank_ctrl``: a write is refused only when every bank's free count is 0.
   * - ``FAULT_BODY_TAKES_E4`` (queue manager rule 5)
     - 1 to 4: queue 0 stores a three-cell packet in cells 0, 2 and 3, and queue 1 a first cell in cell 1, which fills
       the buffer. 5: a body cell of queue 1 finds no free cell and E5 truncates the packet. 6: its last cell, which
       read the store decision before the truncation, is taken as a store, finds no cell, and truncates the packet a
       second time. The complete-packet count rises twice for one packet.
     - ``framing``: with ``RESERVE`` at 0 and credits withheld, a packet whose body cell finds the buffer full, with its
       later cells back to back. ``TRUNCATED`` rises by one, and after credits return the queue's next packet leaves
       whole and ``FREE_CELLS`` returns to 1,024.
   * - ``FAULT_WRITE_DRAINED_TAIL`` (queue manager rule 3)
     - 1 to 6: a one-cell truncated packet in cell 0 is granted, walked and its queue drained. 7: D3 frees cell 0 in
       the cycle that a new first cell of the queue is stored in cell 1, and E5 writes the entry of cell 0, which is
       free. Had cell 0 gone to another queue, its entry would have been overwritten.
     - ``framing``: as for the drain row, with a second queue loaded at the same time so that freed cells are reused
       at once.
   * - ``FAULT_REFILL_TAKEN_SLOT`` (queue manager rule 6)
     - 1 and 2: a one-cell truncated packet in cell 0. 4: grant, and the count falls to 0. 5: D1 takes the slot, and
       the scheduler refills it in the same cycle from the eligibility registered before the count fell, a grant
       without a packet.
     - Any test with a single packet in an idle block: exactly one packet leaves. Unit assertion that a queue's packet
       count never wraps.

What the models leave out
-------------------------

The bridge model leaves out the address decode, size and alignment errors and IDLE and BUSY transfers, which get their
answer in hclk without a crossing. It has no register contents or status word, and it counts a clear-on-read read as
performed in the same way as a write. It does not check the wait of 5 to 7 hclk cycles, and each run has at most two
resets of each kind.

The queue manager model leaves out E1 to E4 (average, LFSR, thresholds and the reserve, replaced by a free admit or
drop), the FIFO, single-cell packets and orphans, which never reach the queue state, the mark flag, which travels with
the discard flag in the first cell's entry, and byte counts. The 65th-cell truncation and the close walk after a mac
reset take the same path at E5 as the interrupting SOP, which the model has. The scheduler grants any eligible queue,
so deficits and the port round robin are not modelled, and the credit counter is reduced to a credit being held or
not in each cycle. D4 and the egress registers are left out, since the data are checked when the cell leaves D3.
Registers, resets and clock gating are not in this model.

The model has four cells, two queues, packets of at most three cells and an issue queue of two entries where the RTL
has four. Three cells a packet is the least that gives a truncation by masked write, and two entries keep the stalled
chase reachable with four cells. A larger configuration was not run.
