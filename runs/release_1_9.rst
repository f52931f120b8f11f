Release 1.9: egress repair for truncated packets and the scheduler's moves
==========================================================================

Release 1.8's RTL had three egress defects, seen at the ports. A truncated packet was freed by the egress path
itself: the scheduler granted it, the chase walked it one cell a cycle, and D3 retired its cells only as the oldest
entry of the issue queue. So a stored packet waited for the whole walk (case 1), and a truncated packet behind cells
that waited for credits was not freed until they left (case 2). In D0 a port spent one cycle moving to its next
priority and one adding the quantum, granted in neither, and waited a cycle after each grant (case 3). Release 1.9
repairs the three causes with the pins, outlines, macro plans, spares and clock structure unchanged. The figures
below come from runs ``bench6``, ``record-wide`` and ``record-tall`` (commit b1aa44f) and the release run
(``doc/releases.rst``).

Cause and repair
----------------

An open packet is always the last of its queue, since a queue belongs to one port and a port has one open packet. A
truncation therefore cuts the packet off its queue rather than closing it in place. The enqueue keeps, for each
port, the queue's tail and pending entry from before the packet's first cell and the cells stored, and the queue
state restores that tail, or drains the queue when the head has reached the packet. A chase that read the old tail's
entry in the cycle of the cut writes the packet's first cell as the head a cycle later, and that write drains the
queue as well. The packet's cells leave the length in the next cycle. The packet is appended by one link write to a
discard list in the dequeue, whose walk frees a cell every two cycles through a second port of each free map, and
reads the link macro that the chase is not reading (the two macros now have their own read addresses). The chase
and D3 see no discarded cell, so nothing that sends waits for the freeing, and the freeing waits for no credit.

In D0 a port that cannot serve its current queue now moves to the next eligible priority and adds its quantum in one
cycle, and is granted from it in that cycle when the sum is above zero. With one eligible queue a single move a cycle
only matches charges of one cell a cycle at quantum 1, so the deficit never rises above zero while cells are sent;
such a port adds the quantum twice when once is not enough, as two moves would. A first trial took two full moves a
cycle on every port (a second cyclic search and two more adders a port): the wide layout came to 8,050.5 um2 with
setup +27.8 ps in the flow's timing, against 7,818.7 um2 and +36.6 ps with the double refill for one queue only, so
it was dropped.

.. code-block:: text

   check (bench, new in release 1.9)                       release 1.8        release 1.9 (run bench6)
   first cell after the first credit, 65th-cell truncation  38 cycles          4 cycles
   the same after eight truncations by a mac reset          418 cycles         4 cycles
   credits held across that reset, after the last cell      459.1 core cycles  16.2 (bound 28.5)
   FREE_CELLS while B waits in mid-send (expected 970)      930                970
   64 two-cell packets, quantum 16 / 1 / 2                  69 / 183 / 125     64 / 64 / 64 cycles
   192 cells of 64-cell packets, quantum 1                  325 cycles         192 cycles
   longest idle with credits held, 2 to 4 busy ports        0                  0

The busy-port check passes on release 1.8 too: no pattern of the bench or of a scratch copy (stored backlogs of
64-cell and mixed packets on one to four ports, and the line-rate generator on two to four ports over three seeds)
idled on release 1.8, so the 46-cycle idle of that case is not reproduced by any test.

Layout
------

The repair adds 223 flops and 13 register gates (10,832 flops and 490 gates). The synthesised logic grew by about
490 um2 in the first trial's census (dequeue +82, queue state +151, enqueue +46, free maps +173 um2), of which two
changes took back some: the tail and pending entry of every queue load from one shared bus, since a truncation never
comes with a store, and the cut reads the truncated queue's tail through the arrival port, whose queue is the open
packet's for a reopening first cell. One register gate of 23 flops spread over the queue state gave a clock-pin slew
of 61.0 ps at TT (run ``so_wide_3``), so it is split in two.

.. code-block:: text

   wide outline                release 1.8    release 1.9     tall outline     release 1.8    release 1.9
   cell area (um2)                 7,391.0        7,778.6                          7,352.0        7,874.5
   setup at SS (ps)                  +52.1          +36.6                            +39.0          +36.3
   hold at FF (ps)                   +15.1          +14.9                            +12.9          +15.0
   power (mW)                         86.3           86.5                             86.8           88.1
   core_clk insertion at SS (ps)     322.9          336.5                            322.9          343.7
   hold cells (shift paths)      982 (415)      816 (227)                        673 (194)    1,082 (561)

Among register-to-register core_clk paths the worst now end at the slot registers of the scheduler (+39.4 ps in the
wide outline's ``make paths`` report, from the release queue through the charge compare, the refill sum and the port
arbitration), beside the AQM's multiply. The tall outline keeps 25.5 um2 of area and 6.3 ps of insertion below their
bounds.

Sign-off
--------

Runs ``record-wide`` and ``record-tall``: SIGNOFF FAIL on the committed views alone (``rebuilt``, then rewritten from
the hand-off folders), 29 checks passed each, with bench 18 of 18, coverage (lines 100%, branches 98.6%), mutants (28
of 30 and 17 of 20), gate runs 24 of 24 and planted faults 6 of 6. The project's checks passed but the power-up
check, which counted 477 register gates and found 490; with the count raised it passes on the RTL and both final
netlists.

The release run ``release-0902252`` (``make release`` in a clean export beside a copy of the lock, 101 minutes)
rebuilt both outlines with the same final DEFs and gave SIGNOFF PASS under the release bars for both (31 checks
passed each, record 28 of 28), with every project check passing. CI passed on the same commit in 24 minutes. The
bench of commit bec708e passed its bench, coverage and mutant checks in run ``mutants-bec708e`` (lines 100%, branches
98.6%, mutants 29 of 30 and 18 of 20). The area census of both final layouts is in ``runs/area_census``
(release_1_9, generated by ``make area-census``): synthesised logic of the dequeue 515.9 um2 (366.0 in release
1.8), queue state 348.2 (260.7), enqueue 168.5 (135.0) and free maps 136.1 to 139.9 um2 each (80.5 to 121.8).

.. code-block:: text

   PASS core_clk insertion_ps 336.5 limit 350 at u_regs_qm.xoff[64]$_SDFF_PP1_/CLK            (wide, SS)
   PASS core_clk insertion_ps 343.7 limit 350 at u_read_mux.tx_data[213]$_DFF_P_/CLK          (tall, SS)
   PASS register gate enables: 490 gates checked, worst setup slack_ps 47.6 at u_queue_state.g_queue[3].u_reg_gate_tail
   PASS hold_buffers 816 limit 1600 (hold buffers in all in build/flow/hold_census)
   PASS hold_buffers 1082 limit 1600 (hold buffers in all in build/flow_tall/hold_census)
   rtl: PASS power_up: ... 7 gates open, 9 macro gates and 490 register gates known

What was not checked
--------------------

- Until commit bec708e no run of the bench reached a truncation in the cycle in which the chase reads the last cell
  of the queue's previous packet (a probe of all twelve runs counted none, and 2 tail restores in 177 cuts), because
  the block reads four cells ahead of its credits. The sweep of that commit reaches both head-write cases twice and
  restores the tail 61 times; the release run's bench (commit 0902252) does not hold it.
- The walk's bound whatever the traffic (9,600 core_clk cycles) is derived from the rx rate and the one link read per
  stored cell. No run reaches it.
- A port whose eligible queues all have ``QUANTUM`` 1 and hold long packets idles between packets, 69 cycles at most
  in a scratch bench with three such queues of 64-cell packets, and the bench has no check for it. In the same case a
  port that is moving is passed over by the port round robin.
- The busy-port check passes on release 1.8 as well; the 46-cycle idle of that case was not reproduced.
- No proof relates release 1.9's RTL to release 1.8's, since the function changed on purpose.
