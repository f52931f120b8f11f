Egress rate at small quanta: three attempts and the repair
==========================================================

The interface (Egress) says that the block sends one cell per cycle while it holds credits and stored packets. The
RTL of release 1.9 meets this in every run of the bench, but a port whose several eligible queues have a small
``QUANTUM`` idles between packets. This record gives the extent on release 1.9's RTL, the cause, three attempts at a
repair that each took a bounded number of turns a cycle and missed the cell-area goal of 7,900 um2, and the repair of
release 1.10, which takes every turn that a move needs in one cycle.

Extent
------

A scratch copy of the bench (not in the project) stored every packet with no credit held and then returned more
credits than cells, and counted the cycles from the first cell to the last and the idle cycles in between in which
the block held a credit and a complete packet. Port 0 alone unless stated, every listed queue at the same quantum,
figures as cycles first to last / idle cycles / longest idle run.

.. code-block:: text

   queues and packets                      cells  quantum 1         quantum 2        quantum 3, 4, 8, 16
   three queues, 5 of 64 cells each          960  1164 / 204 / 69   960 (no idle)    960
   two queues, 8 of 64 cells each           1024  1048 / 24 / 5     -                -
   three queues, 32 of 2 cells each          192  317 / 125 / 8     192              212 / 20 / 2 (3), 204 / 12 / 2 (4),
                                                                                     192 (8, 16)
   two queues, 48 of 2 cells each            192  333 / 141 / 9     252 / 60 / 4     192 (4)
   three queues, 16 of 5 cells each          240  363 / 123 / 10    261 / 21 / 2     240 (4)
   three queues, 6 of 17 cells each          306  392 / 86 / 22     306              306
   ports 0 and 1, three queues each,         192  215 / 23 / 5      192              192
     16 of 2 cells each
   three queues of 64-, 5- and 2-cell        710  800 / 90 / 16     -                710 (16)
     packets, 10 each
   one queue, 32 of 2 or 8 of 64 cells    64, 512  64, 512 (no idle) -               -

So the rule fails with several eligible queues at quantum 1 for every packet length, at quantum 2 with short
packets, and at quantum 3 and 4 with 2-cell packets. Two ports at quantum 1 still idle with 2-cell packets, which
corrects the earlier note that a second busy port fills the gaps (that holds for 64-cell packets). With one eligible
queue every case above sends one cell a cycle.

Nine more shapes at quanta 8, 16, 32 and 64 (64-cell packets on three and two queues, 5- and 2-cell packets on two
queues, 3-cell packets on three, 2-cell packets on two ports, mixed lengths, and one queue at quantum 1 between two
at the larger quantum) idle only where lengths are mixed, and only for a few cycles: at quantum 8 the 64-, 5- and
2-cell mix takes 712 cycles for 710 cells and the 2-, 64- and 17-cell mix 833 for 830; at quantum 16, the default,
the second mix takes 832 and the queue at quantum 1 between two at 16 takes 194 for 192 (two idle cycles each). At
quanta 32 and 64 none of the nine idles.

Cause
-----

Two effects add up. A move adds the quantum of one queue, so at a quantum below a packet's length a port needs
several cycles of moves for each packet, and it moves only while its current queue cannot be served. And cells are
charged as they are sent, some four cycles after the grant, so a queue with a deficit of 1 is granted two or three
packets before the first charge arrives. During that time the port makes no move, and the queue's deficit then lies
well below zero. When no queue of the port is above zero the egress runs dry until the moves lift one. Under the
interface's rule the port moves on through as many turns as it needs at once; at quantum 1 that is up to the deepest
deficit, about 130 cells after two 64-cell packets in flight.

Attempts
--------

All three change only the scheduler (``rtl/ibuf_dequeue.sv``). Their patches against release 1.9 are kept in
``runs/egress_small_quanta`` as a record (``diff -u`` output, not built by any make target). The figures of each
column come from the scratch copy above, the bench check from ``signoff run --only design,bench`` on a copy of the
tree with the patch, and the areas from trial layouts of both outlines with the release flow. Cell area is the
sizing recovery's own count on the routed database, which release 1.9 gives as 7,756.2 um2 (wide) and 7,851.5 um2
(tall); release 1.9's final census is 22.4 and 23.0 um2 above it.

1. Two moves a cycle on every port (``runs/release_1_9.rst``): a second cyclic search and two more adders a port.
   The wide layout came to 8,050.5 um2 with setup +27.8 ps, against 7,818.7 um2 and +36.6 ps without it.
2. A full round a cycle (``full_round.patch``): each queue's deficit plus its quantum is formed at once, the port
   goes round its eligible queues in cyclic order, the current one last, and the queues up to the first positive sum
   take theirs. The port is granted from that queue in the same cycle. With no positive sum every eligible queue
   takes its sum and the current priority stays. A port with one eligible queue still adds the quantum twice when
   once is not enough. This is the interface's rule taken one round at a time.
3. Earlier charges (``early_charge.patch``): a packet's first cell is charged when the packet is granted and the
   others as the chase reads them, so that a queue is not granted again on a deficit that its packets in flight have
   spent. Alone this gains little; with the full round of attempt 2 (``full_round_early_charge.patch``) it reaches
   one cell a cycle in nearly every case.

.. code-block:: text

   case (cycles first to last / idle / longest)  release 1.9       attempt 3 alone   attempt 2         attempt 3 with 2
   three queues q1, 64 cells                   1164 / 204 / 69   1119 / 159 / 54   960               960
   two queues q1, 64 cells                     1048 / 24 / 5     1155 / 131 / 58   1024              1024
   three queues q1, 2 cells                    317 / 125 / 8     281 / 89 / 3      221 / 29 / 2      192
   two queues q1, 2 cells                      333 / 141 / 9     283 / 91 / 2      238 / 46 / 2      213 / 21 / 1
   two queues q2, 2 cells                      252 / 60 / 4      -                 192               192
   three queues q1, 5 cells                    363 / 123 / 10    316 / 76 / 11     240               240
   three queues q1, 17 cells                   392 / 86 / 22     331 / 25 / 7      306               306
   two ports, three queues q1, 2 cells         215 / 23 / 5      206 / 14 / 1      193 / 1 / 1       192
   64-, 5- and 2-cell packets q1 (710 cells)   800 / 90 / 16     778 / 68 / 8      738 / 28 / 6      730 / 20 / 7
   three queues q1, 1,000 and 1 (960 cells)    970 / 10 / 5      1081 / 121 / 121  960               960

   trial layout (recovery count, um2; setup, hold at the final stage)
   wide outline                                7,756.2           not laid out      7,964.7           7,947.6
                                               +39.0, +14.9                        +45.2, +15.0      +42.8, +15.1
   tall outline                                7,851.5           not laid out      7,920.9           7,978.0
                                               +35.9, +15.0                        +37.1, +15.0      +54.0, +15.1

At quanta 8 and 16 the nine shapes idle in neither trial with the full round, but for one cycle of the queue at
quantum 1 between two at 16 in attempt 3 with 2.

Both trials with the full round passed the sign-off's bench check (``design`` 14 of 14, ``bench`` 18 of 18, runs
``bench-full-round`` and ``bench-full-round-early-charge``). On the bench's 15 ``quanta_rate`` cases
(``make quanta-rate``), release 1.9 passes 5, attempt 3 alone 7, attempt 2 12 (``q1_short``, ``q1_mixed`` and
``q1_ports`` fail) and attempt 3 with 2 14 (``q1_mixed`` fails).

Attempt 2 adds 104 um2 (wide) and 131 um2 (tall) to the design area at placement, four to five times the tall
outline's margin of 25.5 um2 to the goal. Even the best function (attempt 3 with 2) leaves idle runs of up to 7
cycles in ``q1_mixed``, in the stretch where the queue of 64-cell packets works off its deficit and only the queues of
short packets can be served. A bounded number of turns a cycle cannot follow a rule whose turns take no time in
every case.

Result of the attempts
----------------------

The RTL of release 1.9 stayed after these attempts, with the item open and the ``quanta_rate`` cases failing 10 of
15 on it as a listed miss. A bounded number of turns a cycle cannot follow a rule whose turns take no time in every
case.

Repair
------

Release 1.10 keeps each queue's deficit as the number of turns it needs to rise above zero and a rest, the deficit
plus those turns times the quantum (plan, Dequeue pipeline). A move then needs no sums at all: the port picks the
queue with the fewest turns, the earlier in cyclic order on a tie with the current queue last, and takes that many
turns off the queues up to it and one fewer off the later ones. That is exactly the interface's rule with all its
turns at once, so the port is granted in the cycle in which it moves at every quantum. A charge lowers the rest, and
one that takes it to zero adds a turn. The cost is 6 more flops a queue (144 in all) and a compare of the turns of
each pair of a port's queues. The price is a subtlety of register writes: a write of ``QUANTUM`` keeps the turns that
a queue below zero still needs rather than its deficit (interface, Registers; known weaknesses).

The first form subtracted the winner's turns from every queue after the compares, and the turn registers became the
worst paths of the wide layout (7,984.7 um2 by the sizing recovery's count, setup +35.5 ps after the recovery had
repaired 25.4). The second forms the turns each queue would keep for each possible winner from the registers alone,
beside the compares, so that the winner only selects one; it is the one released.

.. code-block:: text

   check                                        release 1.9           release 1.10
   quanta_rate cases (make quanta-rate)         5 of 15 pass          15 of 15 pass, no idle cycle in any
   sign-off design and bench checks             14 of 14, 18 of 18    14 of 14, 18 of 18 (run bench2)
   trial layout, recovery count, wide / tall    7,756.2 / 7,851.5     7,841.9 / 7,866.3 um2
   setup at the final stage, wide / tall        +39.0 / +35.9 ps      +35.3 / +36.7 ps
   hold at the final stage, wide / tall         +14.9 / +15.0 ps      +15.1 / +15.0 ps

What was not run
----------------

- Attempts 2 and 3 were not taken through the sign-off's other checks, equivalence, coverage or mutation. Attempt 2
  and attempt 3 with 2 ran the sign-off's bench check (above), and attempt 3 alone only the scratch cases and the
  ``quanta_rate`` cases.
- Attempt 1's figures are from release 1.9's record; it was not run again.
- The extent table covers stored backlogs on one or two ports. Line-rate arrivals at small quanta were not measured.
