Verification
============

The block is verified at its ports by the self-checking testbench ``cirebon_ibuf_tb`` and its reference model
``ibuf_model_pkg``. Both were written from the interface document, without reference to the RTL. Every cell that leaves
on tx, every counter and register read, and the pause and AHB outputs are compared with what the interface document
allows. The sign-off runs the bench under Verilator in twelve runs, selected by ``+test=NAME``, and each run ends with
``BENCH PASS`` or with ``BENCH FAIL`` and the time and cause of each mismatch. Outside the sign-off,
``+test=quanta_rate`` with ``+case=NAME`` runs one small-quanta case (Small quanta). The queue manager's unit benches
and its Murphi model are described in the design plan (Verification).

Testbench
---------

Each clock runs at its own period, as described under Clocks below. scan_clk toggles with ``scan_mode`` and
``scan_en`` low, so the clock muxes must ignore it. The bench samples the block's outputs at the rising edge and drives
its inputs at the falling edge. Resets are asserted asynchronously at any phase and released between two edges of their
own clock, so the edge counts of the interface document (Resets) are exact.

- The rx side offers traffic in two ways. Each of the eight ports can run at 25 Gb/s with 20 bytes of preamble and gap
  per packet, its cells ready as the MAC completes them, and the bus takes the oldest ready cell in each mac_clk cycle.
  A test can also script the bus cycle by cycle, including a cell at a given mac_clk edge.
- A packet pipeline model takes the tx cells into a receive buffer of 32 cells and returns one credit for each cell it
  drains. It drains five cells in eight cycles, or one a cycle, and returns its whole buffer in credits from the 5th
  core_clk edge after a core reset, which it shares. A cell that arrives without room fails the run.
- An AHB-Lite master runs single transfers and pipelined INCR bursts with SEQ and BUSY beats, and can hold the bus in
  another slave's wait state over an address phase.
- Cell data carry the packet number and the cell index in their low five bytes, so every tx cell names its packet.

The bench is compiled for the block's ``PRIOS`` through the ``IBUF_PRIOS`` macro, because it cannot read the block's
parameter. Each run that starts from the common start-up checks that the last queue's registers answer and the next
queue's do not.

Clocks
~~~~~~

core_clk takes the sign-off's ``+period_ns``. mac_clk, hclk and scan_clk run at 1,066.7, 2,500 and 10,000 ps, which
``+mac_ps``, ``+hclk_ps`` and ``+scan_ps`` can override. Edge n of a clock lies at its offset plus n half periods,
rounded to the picosecond. No rounding error accumulates, so an 833.3 ps period keeps its mean exactly.

Two edges of asynchronous clocks on the same picosecond would race in a zero-delay simulation. We therefore hold each
period at an exact ratio p/q to core_clk's, with the smallest q up to 64 that comes within 0.01% of the period asked
for, and place every clock on the common grid that the ratios give. Each half period is then a whole number of grid
steps, and the edges of two clocks differ by multiples of their common step plus the difference of their offsets.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - core_clk
     - mac_clk
     - hclk
     - scan_clk
     - grid step, repeat
   * - 1,000 ps
     - 1,066.667 ps (16:15)
     - 2,500 ps (5:2)
     - 10,000 ps (10:1)
     - 16.67 ps, 80 ns
   * - 833.3 ps
     - 1,066.624 ps (32:25)
     - 2,499.9 ps (3:1)
     - 9,999.6 ps (12:1)
     - 16.67 ps, 400 ns

Every period stays within 0.01% of its nominal value. Offsets are whole half steps. Each clock in turn takes a position
that keeps its edges from those of the clocks already placed by half their common step, or by 100 ps where that step is
wider. ``+seed=N`` picks among these positions as well as the random traffic, so a seed moves the phases only within
what keeps the separations. A run prints its periods, its offsets and the least separation of each pair over one repeat
of the grid. It fails at time 0 if a period has no such ratio (seen with ``+mac_ps=1066.0``) and if two edges fall
on the same picosecond (seen with ``+mac_ps=1016.129 +hclk_ps=2016.949``, whose grid step is 0.14 ps).

The least separations below are the smallest that any of seeds 1 to 400 gave (run ``clock-seeds``). Where the half
periods of two clocks are coprime numbers of grid steps, their edges fall on the 16.7 ps grid itself, and about 8 ps
is the widest separation possible. That holds for mac_clk against hclk at both clock sets (32 and 75 steps) and for
core_clk against mac_clk at 833.3 ps (25 and 32 steps).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Pair
     - core_clk 1,000 ps
     - core_clk 833.3 ps
   * - core_clk, mac_clk
     - 17 ps
     - 8 ps
   * - core_clk, hclk
     - 108 ps
     - 116 ps
   * - core_clk, scan_clk
     - 117 ps
     - 108 ps
   * - mac_clk, hclk
     - 8 ps
     - 8 ps
   * - mac_clk, scan_clk
     - 33 ps
     - 33 ps
   * - hclk, scan_clk
     - 108 ps
     - 108 ps

Workload
~~~~~~~~

The workload must offer more than the egress takes at the run's own clocks, so that its figure is a sustained rate
with queue management acting on the excess. Eight ports at 25 Gb/s with packets of n full cells offer 752 million
cells a second at n = 16, 766 million at 32 and 774 million at 64. The pipeline takes 625 million at 1.0 ns and 750
million at 833.3 ps. We use 32-cell packets. Packets of 64 cells offer more, but with the default ``RESERVE`` of 512
the eight open packets can hold nearly all of the cells above the reserve, and the egress then waits for a complete
packet. In run ``workload-seeds``, 64-cell packets fell short of five cells in eight cycles at one of 40 seeds at each
clock set (seed 12 at 1.0 ns, seed 28 at 833.3 ps), even with every packet ECT so that the band dropped none. The
settings below met it at every one of seeds 1 to 100 at both clock sets.

Every queue runs at weight 1 with ``MIN_TH`` 16, ``MAX_P`` 0xFFFF and ``SLOPE`` 1024. A queue whose SOPs keep finding
a stored packet is in the band, where the probability rises by 1/64 for each cell of average above 16. The priorities
are random and half of the packets are ECT, so the band marks as well as drops. The window of run ``bench-base`` saw 4 marks and 15 drops, that of run ``bench-probe-0833`` 4 drops. Settings
that dropped earlier, or that put each port's traffic on one priority, left the egress short at 833.3 ps, where the
excess is only 2%.

The power check takes its window from this run. ``power.from_ns`` and ``power.to_ns`` name the run's
``steady_from_ns`` and ``steady_to_ns`` figures, so start-up, register writes, the credit hold, the drain and the
final reads are left out. Without them the window was the whole run. Run ``bench-power`` (the power check alone, on
the mainline layout at 1.0 ns) counted activity from 4,529 to 8,529 ns of the run's 10,499.6 ns and gave 110.1 mW at
TT.

Reference model
---------------

The model keeps a record of each packet from its first rx cell. A delayed pass processes the rx cells and resets in
sampling order, 40 core_clk cycles behind the bus, by the framing rules, the admission rules and the storage rule of
the interface document. Each packet ends that pass with a set of possible outcomes, a decision (admitted, marked,
dropped or lost to a reset) paired with whether it was truncated.

Queue lengths and free cells are bounds, not values. A SOP surely counts the cells sampled 16 mac_clk cycles or more
before it and not yet sent, and it may count the rest of the cells sampled before it, and the cells sent fewer than 16
core_clk cycles before it or since. The moving average is carried as a range through the same update, the LFSR is
exact while every SOP's validity is known, and a register write counts as either value from 40 cycles before its
address phase to 5 cycles after its response. A decision is exact when both ends of every range give the same outcome.
The ``aqm`` run places its SOPs so that every decision is exact, and fails if one is not.

The egress side narrows the sets. A packet sent whole with ``tx_ce`` low must allow admission, and one sent with it
high must allow marking. A packet passed over by a later packet of its queue must allow not being sent. Counter reads
of each kind are summed from the last core reset and compared at the end of a run with the range that the remaining
outcome sets give. After the drain that ends each run, ``FREE_CELLS`` must read 1,024 and ``CREDITS`` the credits that
the pipeline model has left with the block.

Each tx cell is checked for data (only the valid bytes of a last cell), order within its packet, SOP, EOP, byte count,
port, priority and a ``tx_ce`` equal on every cell of the packet. A packet must be complete on rx before it starts on
tx, and no cell of another packet may come between its cells. ``pause_req`` must stay low while no queue can reach its
xoff level, and low while either domain is in reset.

Test plan
---------

Rows R1 to R12 and S1 to S4 are those of the design review.

.. list-table::
   :header-rows: 1
   :widths: 11 69 20

   * - Run
     - What it covers
     - Review rows
   * - ``workload``
     - Eight ports at 25 Gb/s with 32-cell packets of random priority, half of them ECT, 766 million cells a second.
       The pipeline takes five cells in eight cycles, 625 million cells a second at 1.0 ns and 750 million at 833.3
       ps. Every queue at weight 1, ``MIN_TH`` 16 and ``SLOPE`` 1024. Prints ``FIGURE egress_gbps`` over a window of
       4 us that starts and ends at the same credit phase and pipeline occupancy, and fails below five cells in eight
       core cycles, with an offer in the window at or below the egress rate, or with no packet of the window dropped or
       marked. The run whose activity gives power, over the same window.
     - R4, S2
   * - ``minpkt``
     - 64-byte packets at line rate on eight ports, 595 million cells a second. Every packet must be forwarded.
     - R4
   * - ``backlog``
     - 480 two-cell packets stored without credits, then a credit every cycle. 512 cells must leave in 512 cycles.
       Then 140 complete packets held in the first and in the last queue without credits, and drained in order.
     - S3
   * - ``aqm``
     - More than 700 exact admissions under withheld credits and the 16-cycle distances: below, between and above
       the thresholds with ECT and non-ECT packets, the queue limit and the buffer reserve. The band decisions check
       the LFSR sequence. Single-cell packets and a SOP on an open port must step neither the LFSR nor the average. A
       queue held at 300 cells at weight 9 for 3,000 SOPs and one at 100 cells at weight 4, then probed with
       thresholds around the predicted average. The first queue then emptied, so that its average falls through the
       band at weight 2. Two rounds in which every other queue holds 30 cells at an average near 27 and the others
       hold none, with SOPs alternating between the two kinds at ``MAX_TH`` 12, so that no queue's average may follow
       another queue's update. ``DROP`` and ``MARK`` totals.
     - R2, S4
   * - ``dwrr``
     - With ``+quanta`` and ``+write`` (the sign-off's run), six small-quanta cases first, then the writes of
       ``QUANTUM`` of the section below, each from a reset and stored with no
       credit held: three queues of port 0 at ``QUANTUM`` 1 with 64 two-cell packets each, with 5 of 64 cells, and
       with a listed mix of 2 to 64 cells, that mix at ``QUANTUM`` 2, ``QUANTUM`` 4 with two-cell packets, and ports 0
       and 1 with all six queues at ``QUANTUM`` 1. Each sends its cells in as many consecutive cycles. Then every
       queue filled in proportion to its quantum, then drained. With every queue backlogged, ports take turns
       packet by packet, each priority's share of its port's cells is within 0.10 of its quantum's share, and each
       port's packets are within one per queue of an eighth. Order within each queue. On each port, priority 0 with
       ``QUANTUM`` written to 0 after its first packet still spends the deficit left (16 cells or more in all).
     - --
   * - ``credits``
     - Packets with idle gaps of 12 to 60 cycles while credits return one in seven cycles. Exactly as many cells as
       credits, then one cell for each single credit. A credit and a send in every cycle. 1,023 credits held.
       ``CREDITS`` read back after each part.
     - R11
   * - ``ahb``
     - Defaults of every register, all ones and random values written and read back, then 0x5555_5555 and
       0xAAAA_AAAA in every read-write register of every queue, each read back. INCR bursts with BUSY, the ERROR
       cases (size, alignment, unmapped address, read-only register), zero-wait IDLE and BUSY, another slave's wait
       states, and the wait states of every access. Drops, marks, orphans and a truncation on every counter, each
       read once for a non-zero count and again for 0. ``DROP`` and ``ORPHANS`` polled under steady events, with the
       summed reads equal to the events. Then 65,544 single-cell packets of port 5, priority 0, one in every mac_clk
       cycle, and a single read of its ``DROP`` counter, which must return exactly 65,544 after the carry into the
       upper half.
     - R6, R9
   * - ``pause``
     - Six queues with different xoff and xon levels, filled one packet at a time and drained one credit at a time.
       Each request must equal the hysteresis of its queue's length, settling within 6 core_clk plus 4 mac_clk cycles
       of each departure.
     - --
   * - ``gating``
     - The same traffic after a reset of all three domains on the same clock phase, with ``clock_gate_off`` at 0 and
       then at 1. The tx and pause outputs must be equal cycle by cycle. The traffic starts with 24 single packets into
       an idle block, each granted from a port with no other eligible queue. Idle gaps while credits return.
     - R11
   * - ``framing``
     - Single-cell packets, orphan body and EOP cells, a SOP interrupting an admitted packet, back-to-back SOPs on one
       port, packets of 64, 65 and 70 cells, every last-cell byte count and priority numbers at and above ``PRIOS``.
       The buffer overfilled with ``RESERVE`` at 0, so a packet is cut for lack of space. The buffer filled to exactly
       1,024 cells in three orders without credits: ``FREE_CELLS`` 0 and ``TRUNCATED`` 0, then one more packet cut,
       then every packet sent and ``FREE_CELLS`` back at 1,024. A step fill: one queue holds all 1,024 cells, its
       oldest 400 cells are sent and replaced, then 8 at a time for 24 steps, with ``FREE_CELLS`` 0 after every step
       and ``TRUNCATED`` 0 at the end. A near-full buffer drained while it is written, for allocations and frees in
       one bank in one cycle.
     - R3, R5, S1, S2, S4
   * - ``jumbo``
     - 1,500-byte packets at line rate on every queue with ``LIMIT`` at 32, 128 and 256. Each limit must give five
       cells in eight core cycles (160 Gb/s at 1.0 ns), and ``TRUNCATED`` must read 0.
     - R1
   * - ``resets``
     - From Verilator's random start state: all three resets together. A core reset alone in mid-traffic, with an
       access waiting at the fall, an access at the 6th hclk edge after release, credits from the 5th core_clk edge and
       the pipeline model reset with it. A mac reset alone and all three together in mid-traffic. ``hrst_n`` alone
       during accesses, with a transfer in the first cycle after release. A mac reset at each of 26 cycles of an
       eight-port train, with a SOP at the 15th or 16th edge after release (each port gets both), then a drain to
       1,024 free cells, every queue empty (every pause request low at an xoff of one cell) and ``ORPHANS`` at 0. A
       core reset at each of 26 cycles of a train, with a SOP at the 11th or 12th mac_clk edge, the same way. A core
       reset at each of 8 cycles of an access. A core reset at 80 points, 0.3 core_clk periods apart, across a read of
       ``RESERVE``, as the second and as the third access since the last reset: a read that ends with OKAY must return
       the value written before the reset, and the read at the 6th hclk edge after release must return 512.
       ``hrst_n`` at each of 12 hclk cycles of such a read, with the same two placements: the read is abandoned or
       returns the written value, and the two reads from the first cycle after release return it.
     - R5, R6, R7, R8, S1

Mutation results
----------------

Sign-off's mutation check draws 30 mutants over all modules and 20 more in control logic, and requires 26 and 14 of
them caught. Before the tests below, the benches caught 25 and 14, and the bench of commit 49f548f, with the first
five of them, caught 26 and 18. With all eight, run ``mutation-second`` (``--only bench,coverage,mutants``) caught
28 of 30 and 19 of 20. Its twelve runs took 4.2 s of Verilator time together, against 2.1 s for the bench of commit
49f548f. Coverage rose from 830 to all 833 lines and from 339 to 340 of 345 branches, against run signoff-3ec6774.

.. list-table::
   :header-rows: 1
   :widths: 8 44 48

   * - Mutant
     - Change
     - Now caught by
   * - all 0
     - Bit 8 of a written ``MIN_TH`` stuck at 1
     - ``ahb``: 0xAAAA_AAAA written to every register of every queue and read back
   * - control 96
     - A node of the free-row search of bank 1 inverted
     - ``framing``: the buffer filled to exactly 1,024 cells, then one more packet cut
   * - control 97
     - ``MARK[12]`` left with its lower half marked full after a read
     - ``ahb``: a mark on every queue after the default reads, each counter read for its count
   * - control 102
     - A ``DROP`` counter not cleared by its read
     - ``ahb``: every counter read a second time, which must return 0
   * - control 108
     - Bit 7 of the complete-packet count of queue 0 stuck at 0 on an arrival
     - ``backlog``: 140 complete packets held in the first and in the last queue, then drained
   * - all 1
     - ``DROP[15]`` never carries into its upper half
     - ``ahb``: 65,544 drops on queue 15, read once
   * - all 24
     - A node of the free-row search of bank 3 (rows 116 and 117) held at 0
     - ``framing``: the step fill, where ``FREE_CELLS`` reads 1 after every step from 472 replaced cells on
   * - control 100
     - The bridge's collect step set during a reset
     - ``resets``: the core reset sweep across a read, where reads with the reset 9.0 to 9.6 ns after the address
       end with OKAY and return 0

The mutant and bench failure lines above are from run ``mutation-second``. Three of these mutants needed a
state that no earlier run reached:

- all 24 holds the found bit of rows 116 and 117 at 0 only where it enters the next level of the search. The row
  choice at that level still sees the true bit, so the two rows are hidden only while rows 118 and 119 are in use
  and no lower row of the bank is free. A fill from an empty buffer takes each bank's rows lowest first, so rows
  116 and 117 are always taken before 118 and 119, and the three exact fills pass with the mutant on. The step fill
  frees a few rows of each bank at a time in the middle of its bitmap, and bank 3 is then left with a free cell
  that it cannot allocate, so the last packet of the step is cut.
- control 100 reloads the answer register from the cleared read data while the bridge is in reset. This shows only
  where core_rst_n falls just after the core domain has answered a read, and the slave takes that answer after the
  read data are cleared but before it sees the reset. The earlier sweep read a counter that held 0, so the read
  data could not differ.
- all 1 needs 65,536 events on one counter, about 70 us of single-cell packets.

Three mutants survive. All 21, all 23 and control 99 act only near 2^30 or 2^32 - 1 events on one counter, which
would take about 1.1 s and 4.6 s of simulated traffic.

Release 1.1
-----------

Release 1.1 refuses writes with ``ahb_hprot[1]`` low. Its bench is the 1.0 bench with ``eco/bench.patch``, applied
to a copy, so the released bench stays as it is. The model predicts ERROR for every such write, also inside the
window around a core reset where a privileged access may end either way, and the write then changes nothing. In all
twelve runs the master still draws ``ahb_hprot`` at random once per address phase and then drives bit 1 high on
writes, and keeps it random on reads. The random choices of the 1.0 runs are therefore unchanged, and user reads,
counter reads included, run through all of their traffic. Keeping bit 1 random on writes was rejected, because
about half of the configuration writes of the other runs would then be refused.

The ``ahb`` run ends with a directed user-mode sequence, because the bench may have at most twelve runs and all
twelve are 1.0 runs. Every refused write is checked for the two-cycle ERROR response and followed by a user read
that must return the old value:

- user writes to ``CONTROL`` and ``RESERVE``, and to all seven registers of queues 0, 13 and 23, each of the
  complement of a privileged preset, one of them behind another slave's wait state
- user writes to ``FREE_CELLS``, ``CREDITS``, ``ORPHANS``, ``TRUNCATED`` and the ``DROP`` and ``MARK`` counters, to
  unmapped addresses, with sizes 0, 1 and 3 and with unaligned addresses
- an exact count of 127 on every ``DROP`` counter and of 3 on ``ORPHANS``, each read by a user read and then read
  again for 0
- a user beat at each of the seven positions of a seven-beat INCR burst of privileged writes, whose other beats must
  complete (the next beat's protection is on the bus in each data phase)
- a user write in the first hclk cycle after ``hrst_n`` rises, two during a core reset, and one at the 6th hclk edge
  after its release, where a privileged write would complete

Before that core reset the run checks the counter totals of its 1.0 part, because the model sums counter reads from
the last core reset. Without that check control mutant 97 survived.

The release run ``release-1175053`` ran the whole sign-off on the patched copy and the ECO layout, gate-level runs included.
The twelve runs simulate 268 us together, against 255 us for 1.0, and coverage is the same as for 1.0 (833 of 833
lines, 340 of 345 branches). The default mutant draw caught 28 of 30 and 19 of 20, with the three survivors listed
above. Neither the default draw nor a second one put a mutant on the new term, so two planted faults of the ECO's
sign-off stand in: the refusal term dropped, which fails ``ahb`` alone, and the privilege taken from
``ahb_hprot[0]``, which fails nine runs.

A second draw (``--seed 2``), run as a probe on both benches (runs ``mutants-seed2-1.0`` and ``mutants-seed2-1.1``),
catches 25 of 30 and 17 of 20 on the 1.0 bench, below the bar of 26, with the same survivors on the 1.1 bench before
its exact ``DROP`` counts. Those counts catch control 103 (a low ``DROP`` bit stuck at 0, which no other run reads
above 31 but on queue 15), so the 1.1 bench catches 25 and 18. The survivors that a short test can reach are open for
the next release's bench:

- the drop-to-EOP flag of even ports after a mac reset, because the ``resets`` run's mac-reset sweep places its
  test packet on even ports only at the taken 16th edge
- one queue's average written by another queue's update
- a stage of the enqueue pipeline
- the eligibility term of the port round robin

The others act only on power (two clock-gate enables) or after 32,768 events on one counter. ``ahb_hprot[0]``,
``[2]`` and ``[3]`` are only random, and no check asks a refused write to answer without wait states.

Release 1.4
-----------

Release 1.4 adds ``CONTROL`` bit 1, ``ecn_off``. Its bench was the 1.3 bench with ``eco/eco2_bench.patch``, applied
to a copy. After release 1.4 the mainline's ``tb/`` is that patched bench, which is now the locked bench, and ``rtl/``
holds the change as ordinary RTL, so every run below runs on the mainline too. The planted faults ``ecn_off_ect_kept``,
``ecn_off_bit_stuck`` and ``ecn_off_read_back_moved`` now damage the sign-off's copy of ``rtl/``. The patch changes the locked runs in two places only: the
register tests write all ones and the two complementary patterns to ``CONTROL`` and now expect bits 1:0 back (3 after
all ones, the patterns masked with 3), and the model keeps ``ecn_off`` as a register field with the register window
and applies it at the decision. An ECT packet that the LFSR compare hits is then predicted dropped while the bit is
set, marked while it is clear, and either inside the window.

The sign-off command accepts at most twelve runs in a bench (its rule for a bench, not a locked limit), and all twelve
are 1.3 runs, so the ``aqm`` run starts with ECO 2's sequence and then runs its own test from a fresh reset:

- the reset default, and the read-back of 2, 3, 1, 32'hFFFF_FFFE and 0
- ``ecn_off`` set with a marked packet already stored and its credits withheld, which must leave with ``tx_ce`` after
  the window
- ECT packets on seven ports around the write: the SOP sampled just before the window must keep the old value, the
  SOP in the first mac_clk cycle after the window and the two after it must take the new one, and the three inside
  may take either
- the same around the clear
- mixed traffic with three ECT packets in four inside the AQM band, with the bit set and cleared in mid-traffic;
  every ``MARK`` counter must read 0 while the bit is set, each phase must show marks or drops of ECT packets, and
  every counter is compared with the model
- a core reset with the bit set, after which ``CONTROL`` reads 0 and an ECT packet is marked again

In run ``eco2_rec2`` the sequence counted 18 ECT packets surely marked before the set, 91 surely dropped and none
marked while it was set, and 75 marked and 45 dropped after the clear. Coverage of the patched RTL is 835 of 835 lines
and 340 of 345 branches. The default mutant draw catches 27 of 30 and 19 of 20, with the four survivors of the
mainline, and puts no mutant on the ECO's lines, so three planted faults of the ECO's configuration stand in. Each
fails the ``aqm`` run: ``e4_ect`` taking ``e3_ect`` alone (a packet sent with ce=1 whose outcome is drop), the write
leaving ``ecn_off`` at its default, and the read-back on bit 2 (``CONTROL`` reads 0 and 4 where 2 is expected).

In run ``eco2_bench_final2`` the SOPs inside the windows were sampled 13.0 and 10.9 ns before the answer and 3.0 ns
after it at the set, and 13.5 and 11.3 ns before and 2.5 ns after it at the clear. Every one already took the new
value, because the write reaches the queue manager before its answer reaches the slave. Four more changes of the
new logic also failed the sequence. Each was run on a copy in the simulator, with the sequence alone as it stood
before it moved into the ``aqm`` run:

- the reset of ``ecn_off`` dropped (``CONTROL after a core reset reads 2, expected 0``)
- ``e3_ect && ecn_off`` (the three packets after the set's window leave marked)
- bits 1 and 0 of the read-back swapped (``CONTROL after 0x00000002 reads 1, expected 2``)
- ``ecn_off`` written from bit 0 (``CONTROL after 0x00000002 reads 0, expected 2``)

The fault scripts edit the copy under the folder that the configuration's ``build`` names, which the configuration
hands to them, so a run with another build folder damages the copy that it simulates. The ECT fault first checks
for the ECO's line, because release 1.3 already has the damaged one.

The bench sees when a SOP is sampled, not when it is decided, so it checks the window in sampling time. A block that
applied the bit a few cycles late would still pass. ``ecn_off`` and ``clock_gate_off`` are set together only by the
read-back writes, with no traffic.

Release 1.5
-----------

Release 1.5 keeps release 1.4's function and bench, and the locked bench runs unchanged on it. The RTL change is
power alone: a clock gate in front of each SRAM port and the two register blocks moved to the counters' region
(design plan, Clock trunk and gating). A user of 1.5 therefore gets 1.4's behaviour at the ports and registers, the
same pins and abstract, new Liberty and constraint views, 90.3 mW in place of 121.5 mW over the workload (most of it
from the SRAM clock edges, priced from the views), and the macro gates in the clock-tree report (integration notes,
Release 1.5).

- Each macro clock gate sits in ``ibuf_macro_clock_gate``, whose assertion checks at every edge of the ungated clock
  that an access of the port (its enable as the macro samples it) finds the gate open (enable or ``scan_en``). It
  runs in all twelve runs, on RTL. The planted fault ``macro_gate_misses_write`` opens bank 2's gate for reads alone,
  and the ``credits`` run fails on the assertion (``u_macro_gate_bank2: access while the gate is closed``) before any
  data mismatch (run ``c1``).
- The SRAM models update their read data only on an edge with the read enable high, so a closed read gate changes no
  output. The gate-level runs on the synthesised and final netlists, from three random starts and from all ones,
  pass with the gates in (sign-off check ``gatesim``).
- ``CONTROL.clock_gate_off`` holds every macro gate open, the mac_clk one through a synchroniser, and the register
  runs write it. ``scan_en`` opens them in shift mode, which the scan shift simulation through all 16 chains on the
  final netlist exercises.
- The register blocks take their writes and resets through the counters' gate. The register tests, the ECN-off
  sequence and the reset tests of the locked bench cover both blocks there.

The default mutant draw on this RTL catches 27 of 30 and 19 of 20, with the four survivors of the mainline
(renumbered 22, 24, 25 and control 99), and two of its mutants land on the new gates (a gate's enable stuck at 0,
and a clock pin of bank 2's gate stuck at 0), both caught by the ``credits`` run (run ``c1``). Coverage is 835 of 835 lines and 340 of 345
branches, as for release 1.4.

Release 1.6
-----------

Release 1.6 adds the tall outline, a second layout of release 1.5's RTL. The RTL and the locked bench are unchanged,
and the sign-off runs the bench, coverage, mutants, faults, gate-level runs and equivalence on each outline's own
build, so each layout is checked against the same function. The tall layout's own checks (floorplan check with its
rules, pin check against its table, scan shift, four-state power-up, clock targets, hold census, power split) are
those of the wide outline. The tall views under the cell name ``cirebon_ibuf_tall`` are compared with the views of
the layout they came from (``checks/view_names.py``), and the GDS of both outlines are merged into one library
(``checks/gds_library.py``). CI takes both outlines through global placement, with the floorplan check and the early
sign-off checks, and proves only the wide placement's netlist against the RTL.

Release 1.7
-----------

Release 1.7 changes only the layout flow, so the RTL, the locked bench and the function checks are those of release
1.6, run again on each outline's new build by every sign-off. Three project checks are new or tighter:

- ``make area-census`` sorts a final layout's cells by class and fails on a cell that no class takes, a master without
  a LEF size, a missing stage database or hold census, or a total that does not add up. It was seen to fail on each
  of these inputs.
- The hold census also fails above 1,600 hold cells in all. It failed on a trial build with 1,882
  (``runs/area_recovery.rst``, trial 9).
- ``make gds-name-check`` fails on a GDS structure name over 32 characters or on a GDS that can't be read. It failed
  on release 1.6's hand-off GDS of both outlines (3 and 29 names).

The goals of release 1.7 (cell area, setup at least +30 ps and hold at least +5 ps) are read from the sign-off of each
outline. The cell-area goal is open in ``signoff/pending``.

Release 1.8
-----------

Release 1.8 changes the RTL for the first time since release 1.4: register groups take their clock through register
gates in place of an enable mux on each flop. The function is meant to be unchanged cycle for cycle, so the locked
bench of release 1.4 is run unchanged, and the change is proven rather than tested:

- ``make equivalence-release`` proves release 1.8's RTL equal to release 1.7's with each clock gate read as the
  enable of its flops, in three steps through the two releases' synthesized netlists, from the resets and in
  functional mode. A step that ends without an answer fails. It is part of ``make signoff`` and ``make release``,
  and it failed (the two netlists not equivalent) on a patch that took the RTL back to a release 1.7 whose RESERVE
  reset value was 513 instead of 512.
- The four-state power-up check also requires every register gate's enable to be known at each clock edge from the
  release of reset, and that the run found all 477 gates. It failed on a counter unit whose gate enable was left
  unknown.
- The clock-target check walks through register gates, so that their flops count as behind their regional gate, and
  times every register gate's enable for setup at SS and hold at FF with the constraints' derates. It failed on a
  constraint file with a slow enable driver, a slow gate clock and a false path to one enable.
- The scan shift run flushes all 16 chains through the register gates, whose test enable is ``scan_en``.
- The mutant draw of the sign-off runs on the new RTL; a mutant that survives is listed with the known weaknesses,
  since the bench is locked.

``make correlation`` times a final layout one mode and corner a session against the sign-off run of that layout. Its
tables of release 1.7 and 1.8 are in ``runs/correlation``.

Release 1.9
-----------

Release 1.9 changes the function of the dequeue, the enqueue, the queue state and the free maps to repair three egress
defects, so the bench, no longer locked, takes new checks written from the interface, and no proof against release
1.8's RTL applies. The new checks failed on release 1.8's RTL, every one but the busy-port check, and pass on release
1.9's:

- framing run: a stored packet leaves by the 6th cycle after its first credit after a truncation by a 65th cell (once
  and twice), by a SOP on the open port and by a mac reset that closes eight packets, and with credits held across
  such a reset within 16 mac_clk plus 8 core_clk cycles of its last cell;
- credits run: ``pause_req`` falls and ``FREE_CELLS`` comes back while another packet waits for credits in mid-send
  or whole, after a mac reset, a SOP and a 65th cell;
- dwrr run: 64 cells of 2-cell packets in 64 cycles from one queue at ``QUANTUM`` 16, 1 and 2 and over the priorities
  of port 0, 192 cells of 64-cell packets in 192 cycles at ``QUANTUM`` 1, and no idle cycle with credits and a
  complete packet for two to four busy ports (this one passes on release 1.8 too).

The twelve runs passed with seeds 2 to 21 as well (240 runs, a build of our own with the sign-off's options). The
power-up check counts 490 register gates, and failed against its old count of 477 before it was raised. With the
bench of the release commit the mutant draw left all 23 and 24 and control 91, 92 and 97 alive (28 of 30 and 17 of 20
caught, runs ``record-wide`` and ``release-0902252``). All 23 (a port's one-queue refill) and control 91 (the tail kept
before a packet of port 2) reached outputs only on ports and cases that no check used, and the checks below answer
them.

A first probe of the bench's runs (display statements in a scratch copy of the RTL) found that the cut met an empty
queue in 175 of 177 truncations, restored the tail in 2, and never met the read of the previous packet's last cell:
the block reads four cells ahead of its credits, so a short packet ahead of the cut had always been read. The bench
then took three more checks, each with a 7-cell packet ahead of the cut:

- framing run: the credits of that packet step one core_clk cycle at a time across the sample of the cell that
  truncates the next packet of the queue (a SOP on the open port, and a 65th cell), from 14 cycles before to 28
  after, and both packets around the cut must leave whole;
- credits run: a cut behind a stored packet on every port;
- dwrr run: one queue of every port at ``QUANTUM`` 1 keeps one cell a cycle.

The second probe counted 2 cuts answered by a head write in the same cycle, 2 by the head write of the next cycle and
61 tail restores, and every bench item passed. A scratch mutant of the one-queue refill on port 5 failed the new dwrr
check (32 cells in 52 cycles). With this bench (commit bec708e, run ``mutants-bec708e``) the draw catches 29 of 30 and
18 of 20: all 23 and control 91 now fail a run. All 24 sits on bit 2 of a 3-priority index, which is always 0, so by
our reading it cannot change an output (no run or proof shows it), and control 92 and 97 are the long counters' known
survivors.

Small quanta
------------

The interface's rule of one cell per cycle while credits and stored packets are held was not met by release 1.9 where
several eligible queues of a port had a small ``QUANTUM`` (``runs/egress_small_quanta.rst``). Release 1.10 takes
every turn of a move in one cycle. Two sets of checks cover it, and both fail on release 1.9's RTL:

- the six small-quanta cases of the sign-off's dwrr run (above), which fail all six on release 1.9's RTL (384 cells
  in 649 cycles, 960 in 1,164, 660 in 899 and in 709, 192 in 204 and in 215) and pass on release 1.10's;
- ``make quanta-rate`` (``tests/quanta_rate_run.sh``), one simulation a case in the four-state simulator at 833.3 ps,
  outside the sign-off and CI. Each case stores every packet with no credit held, checks that all were admitted,
  returns more credits than cells and counts the cycles without a cell from the first cell to the last. Any such
  cycle fails the case. ``q1_every`` also runs with the bench and block built for ``PRIOS`` 6.

.. code-block:: text

   case        queues of port 0              quantum  packets          release 1.9 (cycles / idle / longest)   1.10
   q1_long     3                             1        5 of 64 cells    1164 / 204 / 69                         pass
   q1_short    3                             1        32 of 2          317 / 125 / 8                           pass
   q2_two      2                             2        48 of 2          252 / 60 / 4                            pass
   q3_short    3                             3        32 of 2          212 / 20 / 2                            pass
   q4_short    3                             4        32 of 2          204 / 12 / 2                            pass
   q1_five     3                             1        16 of 5          363 / 123 / 10                          pass
   q1_mixed    3 (64-, 5- and 2-cell)        1        10 each          800 / 90 / 16                           pass
   q1_ports    3 on ports 0 and 1            1        16 of 2          215 / 23 / 5                            pass
   q8_short    3                             8        32 of 2          192 / 0 / 0                             pass
   q16_short   3                             16       32 of 2          192 / 0 / 0                             pass
   q8_mixed    3 (64-, 5- and 2-cell)        8        10 each          712 / 2 / 2                             pass
   q16_mixed   3 (64-, 5- and 2-cell)        16       10 each          710 / 0 / 0                             pass
   q16_spread  3 (2-, 64- and 17-cell)       16       10 each          832 / 2 / 2                             pass
   q32_spread  3 (2-, 64- and 17-cell)       32       10 each          830 / 0 / 0                             pass
   q64_spread  3 (2-, 64- and 17-cell)       64       10 each          830 / 0 / 0                             pass
   q1_every    6, PRIOS 6                    1        64 of 2          1347 / 579 / 17                         pass

Release 1.10 sends every case in as many cycles as cells. The cases that pass on release 1.9 are the controls.

Writes of QUANTUM
-----------------

After release 1.10 a write of ``QUANTUM`` leaves the deficit as it is and is answered within the 4 to 12 hclk cycles
of every mapped access (interface, AHB-Lite slave and Registers). Release 1.10 kept the queue's turns instead, so
the deficit of a queue at or below zero moved at the write. The AHB monitor holds every mapped access, writes of
``QUANTUM`` included, to 4 to 12 hclk cycles, and each case below checks its own writes' answers too. The sign-off's
dwrr run takes ``+write`` and runs the cases ahead of its own test, most on a port of their own, with queue B at
``QUANTUM`` 64, B's two-cell packets stored before A's with no credit held, a credit every 4th cycle until the
write's answer and one every cycle after it. ``+test=quantum_write`` runs them alone.

.. code-block:: text

   case               write of QUANTUM[A]           expected by the rules                     1.10        mainline
   input 1            1 to 1,023 after A's visit    A follows B's visit under way (< 128)     610         64
   input 2            200 to 1 after A's visit      every cell of B leaves first (530)        64 (466)    530 (0)
   charges in flight  200 to 1 in A's 4th packet    every cell of B leaves first (530)        64 (466)    530 (0)
   two turns          48 to 1 after A's visit       every cell of B leaves first (530)        128 (402)   530 (0)
   input 3            0 to 64 at a deficit of 0     A's visit sends 32 packets or more        3           35
   moving port        1 to 3 inside W's packet      answered within 4 to 12 hclk cycles       -           6 to 8
   abandoned k        1, hrst_n in cycle k, 1,023   at most 144 cells of B before A's next    -           64
   exact cut          200 to 32 after A's visit     256 cells of B (four turns of 32)         -           256
   streaming queue    W's own, 1 to 64              no cell of W after A's next packet        -           0
   random             40 writes, small quanta       every answer within 4 to 12, every cell   -           pass

The figures are cells of B between A's visit and A's next packet (and after it), or packets of A's visit, at three
and at six priorities alike, or hclk cycles of the answer. In inputs 1 and 2 A's visit ended at -127 and -120, since
a second packet was granted before the charges arrived. The two-turn case writes queue 0 at a deficit of -80, two
turns of 48, so that bit 1 of the written queue's turns counts, which no other case needs. Input 1 also reads
``QUANTUM[A]`` back and writes ``QUANTUM`` of input 2's queue right after the write. That second write sets the
quantum of 200 that input 2 relies on.

- Moving port: A sends two 64-cell packets at ``QUANTUM`` 1 and waits some 127 turns below zero; W, also at 1, then
  sends 64-cell packets with a credit in every cycle, so each of its charges takes its deficit to zero and its port
  moves in every cycle, giving A a turn each time. A's ``QUANTUM`` is written inside W's packet.
- Abandoned k: input 1 with a write of ``QUANTUM[A]`` = 1 when B's first cell after A's packet leaves, ``hrst_n``
  low in hclk cycle k of its data phase for 4 hclk cycles, for each k from 1 while ``ahb_hreadyout`` is low, and a
  write of 1,023 in the first hclk cycle after ``hrst_n`` rises. On commit bdc4f82 the abandoned write stayed
  pending and the second one replaced its values, and 610 cells of B came first.
- Exact cut: a deficit that moves by 32 moves the figure by a whole visit of 64.
- Streaming queue: W's carry-over ends in a cycle in which its charge takes its deficit to zero.
- Random: packets of 2 to 64 cells on one port at ``QUANTUM`` 1 to 4, credits in four cycles of five, writes of
  ``QUANTUM`` to the port's queues at random values (most of them 0 to 8) and times until every cell has left.

On commit bdc4f82 input 1 was answered after 49 hclk cycles, input 2 after 46, the two-turn case after 33 and the
moving port after 42, so those fail on the bound there. ``make quantum-write`` (``tests/quantum_write_run.sh``)
runs the test at three and six priorities, each with hclk at the bench's 400 MHz and at 200 MHz, outside the
sign-off and CI, with ``tb/carry_check.sv`` as a second top: a check inside the design, which the sign-off's bench
may not make, that every carry-over leaves the written queue with the deficit that the old value's own update of
that cycle gives, in turns and rest of the new value, and the register with the new value. The run also requires a
carry-over that ``hrst_n`` ended unmade and one that ended while its queue took turns in four cycles in a row. The
check was seen to fail on a planted fault (the loaded rest one low: 1 of 78 carry-overs). ``make carry-model``
(``tests/carry_model.py``, first in CI) models the carry exhaustively (interface, Registers) and fails on its own
planted fault.

Mutant draws on the mainline bench
----------------------------------

The mainline bench has its own clocks and workload and three new tests, one for each survivor of the second draw
that a test can reach. We ran both draws on it:

.. code-block:: text

   signoff run signoff/cirebon_ibuf.toml --only mutants -j 4 --out build/h_bench/mut-default
   signoff run signoff/cirebon_ibuf.toml --only mutants -j 4 --seed 2 --out build/h_bench/mut-seed2

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Draw
     - all, bar 26 of 30
     - control, bar 14 of 20
     - all, 1.1 bench
     - control, 1.1 bench
   * - default (``bench-mut-default``)
     - 28
     - 19
     - 28
     - 19
   * - ``--seed 2`` (``bench-mut-seed2``)
     - 27
     - 19
     - 25
     - 18

The 1.1 figures of the second draw are those of run ``head-mut-seed2``, the same command on a copy of the mainline
before this bench, which left the seven survivors below. Those of the default draw are from run ``release-1175053``.
The default draw's survivors are the three of the 1.0 bench (all 21, all 23 and control 99), which act only near 2^30
or 2^32 - 1 events on one counter. The second draw's survivors on the 1.1 bench and what became of them:

.. list-table::
   :header-rows: 1
   :widths: 10 42 48

   * - Mutant
     - Change
     - Caught by, or why it survives
   * - all 1
     - ``average_here[15]`` inverted, so queue 15's average takes every other update and misses its own
     - ``aqm``, averages kept apart. The earlier phases caught it at some clock phases only (seed 1 of this bench,
       none of seeds 2 to 8).
   * - all 6
     - port 4's ``cell_here`` held at 0 in the mac-side filter, so its drop flag never rises
     - ``resets``, the mac-reset sweep with port 4's SOP at the 15th edge: its EOP reaches the core as an orphan
   * - control 109
     - ``port_eligible`` stuck at 1
     - ``gating``, the single packets into an idle block. A port without an eligible queue then moves between
       priorities every second cycle that its clock runs, so whether the first grant of a packet comes a cycle early
       depends on whether the deq gate was open.
   * - all 3
     - ``stage[23]`` stuck at 1
     - Survives, power only. The cell record is 24 bits wide (``QUEUE_W`` is 6), so bit 23 is the valid bit of E1.
       Held at 1 it marks every later stage valid with empty fields, which only the wake terms of the qm and deq
       gates read. Both gates then stay open, and nothing changes at the ports.
   * - all 16
     - ``rst_cnt`` inverted in the counter gate's enable
     - Survives. Outside a reset it holds the counter gate open, which costs power only, and every reset of the bench
       still cleared the counters.
   * - all 18
     - bank 1's gate with its test enable at 1
     - Survives, power only: the gate is always open.
   * - control 95
     - bit 15 of ``MARK[12]``'s lower half held at 0 outside a read
     - Survives, acts only from 32,768 events on one counter.

The Release 1.1 list above named a stage of the enqueue pipeline as reachable by a short test. It was mutant all 3,
which acts on power only.

Probe at the speed grade's clocks
---------------------------------

The bench must pass with core_clk at 833.3 ps and the other clocks at their own periods before it is locked. We ran
the sign-off's own bench check on a scratch copy, ``git archive HEAD`` with the mainline bench, in which design.json
gives core_clk 0.8333 ns (run ``bench-probe-0833``). In ``build/h_bench/probe``:

.. code-block:: text

   signoff run signoff/cirebon_ibuf.toml --only design,bench -j 4 --out /var/cache/cirebon-ibuf/build/h_bench/probe-run -v

The committed design.json keeps core_clk at 1.0 ns. The same check on the mainline is run ``bench-base`` (with lock,
coverage and faults).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``bench-base``, 1,000 ps
     - ``bench-probe-0833``, 833.3 ps
   * - runs passed
     - 12 of 12
     - 12 of 12
   * - ``bench_egress_gbps``
     - 160.0 (2,500 cells in 4,000 cycles)
     - 192.0 (3,005 cells in 4,808 cycles)
   * - offered, taken (million cells a second)
     - 766.2, 625.0
     - 766.3, 750.0
   * - packets of the window admitted, marked, dropped
     - 77, 4, 15
     - 92, 0, 4
   * - ``bench_jumbo_gbps_limit_*``
     - 160.0
     - 192.0
   * - simulated time, Verilator time of the twelve runs
     - 282 us, 4.6 s
     - 279 us, 4.9 s

The figure at 833.3 ps is 192.008 Gb/s, printed to one decimal. A period of 834 ps would give 191.85 Gb/s.

The power check accepts the bench's clocks at 833.3 ps as well. It lets a clock other than core_clk run slower than
its constraint but never faster, and mac_clk runs at 1,066.624 ps there, against 1,066.667 ps in the constraints. Run
``power-probe-0833`` (the power check alone, on the mainline layout, in a scratch copy with core_clk at 833.3 ps in
design.json and in the functional constraints) passed and counted activity from 4,521 to 8,527 ns.

Mutant draw at the speed grade
------------------------------

Since design.json gives core_clk 0.8333 ns, every sign-off run simulates the locked bench at 833.3 ps. In run
``signoff-record-fb8261f`` the default draw caught 27 of 30 and 19 of 20, one fewer than at 1.0 ns. The new survivor
is all 24, a stuck-at-0 on ``node_found[314]`` of bank 3's free map, which is level 1, node 58 of the find-first tree
(the OR of rows 116 and 117). With it those two rows are never prefetched once every other row of the bank is handed
out. At 1.0 ns the ``framing`` run reaches that state and fails (``FREE_CELLS after 472 cells are replaced reads 1,
expected 0``). At 833.3 ps the same run passes, because it never hands out every other row of that bank.

The bench is locked for the grade, so the test went into the free-map unit bench (``tests/unit/qm_free_map_tb.sv``,
case ``free_map`` of ``tests/unit/qm_run.sh``). It now drains the map row by row twice, releasing the rows in
shuffled and then descending order, and fails on a prefetch register that stays empty for two cycles while rows are
free. Planted in scratch copies of the RTL, a stuck-at-0 on each of the tree's 511 nodes fails it, where the old bench
caught only the root. It passes on the RTL with seeds 1 to 3 in both simulators, in about 15 s with the build.
Survivor all 24 stays listed for the top-level bench.

The second draw at 833.3 ps (run ``mut-seed2-0833``, ``signoff run signoff/cirebon_ibuf.toml --only mutants -j 4
--seed 2``) caught 27 of 30 and 19 of 20, with the same four survivors as at 1.0 ns (all 3, all 16, all 18 and
control 95).

Running
-------

Sign-off builds the bench from design.json and runs the twelve runs with ``+period_ns`` of core_clk appended. The
reset run adds ``+verilator+rand+reset+2`` for a random start state. Together the runs simulate 282 us and take 4.6 s
of Verilator time on the RTL (run ``bench-base``), of which the ``ahb`` run takes 1.3 s. A run can be repeated by hand
after a Verilator build of the RTL, the kit cells that it instantiates and the bench, with ``+test=NAME``, an optional
``+seed=N`` that moves the clock phases and the random traffic, and optional ``+mac_ps``, ``+hclk_ps`` and
``+scan_ps``.

Not covered
-----------

- Counter saturation at all ones, which needs 2^32 events, and every counter's upper half but that of ``DROP[15]``.
  The bench does not preset a counter through the hierarchy, because it reaches the block only at its ports, and
  the mutation and gate-level runs use flattened netlists in which the counter registers have no name.
- A register write that meets a SOP decision of the same queue. The model accepts either value there, but no run aims
  at it.
- Scan shift. ``scan_mode``, ``scan_en`` and ``scan_in`` stay low, so the clock muxes and the gates' test enables
  stay in functional position.
- Other values of ``PRIOS``. The bench is compiled for one.
- A write of ``QUANTUM`` to a queue that holds packets at or below zero. The interface keeps that queue's turns, not
  its deficit, and no check measures the shares that follow.
- The exact grant order within a port. Cells are charged to the deficit as they are sent, which the interface leaves
  open in time, so only the shares and the port order are checked.
- The exact latency of ``pause_req`` after an arrival. The check allows 40 core_clk cycles after each rx cell.
- Bytes of a last cell beyond its byte count.
- Four-state behaviour. The bench runs in two states. The X checks are the power-up simulation and sign-off's runs on
  the netlists from random and all-ones starts.
- The egress rate with 64-cell packets at line rate on every port. With the default ``RESERVE`` the eight open
  packets can hold nearly all of the buffer above the reserve, and the egress then waits for a complete packet (see
  Workload). No run checks the rate with such packets.
- Clocks exactly at their constraints at 833.3 ps. There mac_clk and hclk run at 1,066.624 and 2,499.9 ps, 0.007%
  and 0.004% faster than their constraints, because the bench holds them at exact ratios to core_clk. The power
  check accepted them in runs ``power-probe-0833`` and ``signoff-record-fb8261f``.
- Mutant all 24 of the default draw at 833.3 ps in the top-level bench (see Mutant draw at the speed grade). The
  free-map unit bench catches it.
