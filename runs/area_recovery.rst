Area recovery
=============

Release 1.7 takes cell area and hold buffers out of both outlines of release 1.6 with the same RTL, bench, pins,
outlines, macro plans, spare grids and clock structure. This record gives the census of release 1.6, the trials
behind each change to the flow, what each step took back, and the goal that was missed.

Census of release 1.6
---------------------

``make area-census`` sorts the final layout's standard cells by class. Its output for release 1.6's final
databases (the build of run ``release-521c72f``) is committed in ``runs/area_census/release_1_6_wide.txt`` and
``runs/area_census/release_1_6_tall.txt``, and its totals equal the sign-off's ``cell_area_um2``.

=============================== ================= =================
Class (um2)                     wide              tall
=============================== ================= =================
flops                           3,097.8           3,099.6
scan (SDFH over DFFHQN)         773.1             773.1
synthesised logic               3,476.5           3,465.4
repair cells                    285.0             355.8
hold buffers                    252.5 (3,134)     216.6 (2,754)
clock tree                      106.3             95.7
clock gates                     4.4               4.4
spare clusters                  220.4             240.0
tie cells                       12.6              12.6
total                           8,228.6           8,263.3
=============================== ================= =================

Flops, their scan muxes, the synthesised logic and the spare clusters, which all stay, take 7,567.8 um2 of the wide
outline. That leaves 332 um2 under the goal of 7,900 for the repair cells, hold buffers, clock tree, gates and ties,
which took 661 um2 in release 1.6.

Two classes inside the synthesised logic were read for a cause that the RTL or synthesis could remove:

- Every SDFH flop of the kit has only a QN output, and 7,596 flops drive an inverter for their true value
  (342.6 um2). Synthesis without the rule that registers hold their true value gave the same netlist, cell for
  cell, so the inverters are not a matter of polarity.
- The gate in front of D is an enable mux on 5,421 flops (666.5 um2) and carries a reset on 1,105 more. By their
  synthesised names, 7,220 flops have a synchronous reset, 6,498 of them in ``u_regs_qm``, ``u_counters``,
  ``u_queue_state``, the four free maps and ``u_regs_deq``. The interface document gives reset values for the
  registers, the counters, the queue averages, deficits and credits, and the free maps must start with every cell
  free. The datapath registers of ``u_enqueue``, ``u_read_mux``, ``u_aqm`` and ``u_ingress_fifo`` already have
  none. No datapath register was found whose reset the interface leaves undefined, so the RTL is unchanged.

Hold buffers at their causes
----------------------------

All trials ran the wide outline from the placement of release 1.6 through the final database at eight threads, and
each was judged by the hold census of every class.

.. list-table::
   :header-rows: 1
   :widths: 34 8 8 8 8 8 8 18

   * - Trial
     - all
     - rx
     - FIFO write
     - bank
     - shift
     - tx
     - note
   * - release 1.6 (BUFx2 and BUFx4)
     - 3,134
     - 808
     - 750
     - 426
     - 572
     - 238
     -
   * - 1: HB1 to HB4 freed for hold repair
     - 2,091
     - 285
     - 432
     - 417
     - 582
     - 97
     - repair picks the cell that fits the need, mostly HB1
   * - 2: 1 with the FIFO write branch 60 ps and the banks 40 ps ahead
     - 1,747
     - 535
     - 267
     - 141
     - 567
     - under 4
     - rx paths over-padded at the tree
   * - 3: 2 with the tree's hold margin at -25 ps
     - 1,672
     - 513
     - 268
     - 146
     - 541
     -
     -
   * - 4: 3 with HB3 and HB4 only
     - 1,863
     - 532
     - 421
     - 118
     - 509
     - 61
     - BUFx2 took the small needs
   * - 5: 3 with HB4 only, buffers barred
     - 1,346
     - 270
     - 263
     - 143
     - 490
     -
     - setup fell to +30.0 ps at ``tx_credit``
   * - 6: 5 with hold cells kept off paths under 40 ps of setup slack
     - 1,344
     -
     -
     -
     - 489
     -
     - one end left at +1.5 ps
   * - 7: 6 with the smaller hold cells for the ends left
     - 1,453
     -
     -
     -
     -
     -
     - setup +44.6, hold +15.5 ps

Blank cells were not read out. The shift column counts buffers in shift mode, the others the census's classes.

The rx registers stay balanced on the reference register. An rx bit needs its register's hold time, the 8 ps
uncertainty and the derates on about 140 ps of clock path at FF, which the reference and the capture register do not
share, less the port buffer's delay, and the routed ECO keeps 15 ps more. That came to about 30 ps on the paths read, which one HB4
(35 ps at FF in 0.102 um2) covers where the repair's own choice had put two or three smaller cells. The repair picks
the hold cell that fits a path's need, so the flow frees HB4 alone first, with every buffer barred, and the smaller
hold cells only for the ends that it left for want of setup slack.

The FIFO write pins check 50 ps of hold, and in release 1.6 the write branch led the mac_clk registers by 20 to
29 ps. Led by 60 ps in the tree's estimate, the FIFO write pins landed at 176 to 179 ps at SS and the latest mac_clk register
at 238 ps (169 to 172 and 199 ps before) in trial 2, and the FIFO write class fell from 750 to about 265. With HB4,
rx with FIFO write as one class per bit fell from 1,558 to 533 in the wide outline (trial 5). A larger lead
was not tried, because the mac_clk skew with the SRAM pins is already 62 to 64 ps of the 80 ps limit. The delay
that the lead puts on the mac_clk register branch raised the rx need where the repair used small cells (trial 2), but
not with HB4, which covers it either way.

The banks' 40 ps lead took their input class from 426 to about 143 at a core_clk skew of 70.6 ps (tall) with the
bank pins included. Padding hold at the tree only where it misses by more than 25 ps, and leaving the rest to the
routed ECO's extracted wires, took 75 cells fewer (trials 2 and 3). The tx class fell to a few cells without a later
launch, so the tx launch registers keep their place on the core_clk mean. The shift class stays at about 490: most of
it pads the step from one leaf to a later one, which the chain order by place does not avoid.

Sizing recovery
---------------

``flow/recover.tcl`` runs as its own stage on the routed ECO's database. It gives spare setup slack to area in
passes, down to 35 ps (5 ps over the sign-off's goal) and the ECO's hold margin of 15 ps, times every endpoint after
each pass, repairs hold after, and routes the changed nets. At the default price of 0.5% of area for 1% of power it
took nothing back, and the stage prices area alone. Its gain depends on what the earlier repairs upsized:

============================================ ============= =================
Build                                        recovered     setup after
============================================ ============= =================
wide, final flow                             0.0 um2       +45.0 ps
tall, final flow                             0.0 um2       +44.0 ps
wide, BUFx2 port buffers, leaves of 30       21.7 um2      +44.6 ps
tall, same, margin 30 ps                     43.3 um2      +31.2 ps
wide, area price 0.3 in the placement repair 54.9 um2      +34.4 ps
============================================ ============= =================

In the final flow of both outlines it took no cell back; which cells the trials took back was not read out. With the
margin at 30 ps the tall layout read +30.6 ps in the flow, too close to the sign-off's goal of +30 ps, so the margin is
35 ps.

Other attempts at area
----------------------

Each was judged at the final database of the wide outline (the same flow otherwise, total cell area by the census):

=============================================================== =========== ===========================================
Attempt                                                         area um2    result
=============================================================== =========== ===========================================
hold cells and macro leads (trial 7)                            8,114.6     kept
timing-driven placement's repairs not kept                      8,124.5     the placement stage repaired as much
slack beyond the target spent on area in placement and repair   8,199.5     the global route's slack fell to +0.9 ps
area price of 0.3 for 1% of period, BUFx2 port buffers          8,117.4     more repair after the tree
BUFx2 port buffers and 30 sinks a leaf                          8,124.1     no gain
=============================================================== =========== ===========================================

Synthesis was tried at its highest effort (-22.0 um2 of synthesised area), with the area goal (-1.5 um2 and 3 ps
short of the clock), with four draws (no gain), without the polarity rule (the same netlist) and without the rule
that keeps every register (-92.1 um2 and 100 registers fewer, which the sign-off's RTL check cannot pair). None
was kept.

Goal missed
-----------

The goal of 7,900 um2 is missed in both outlines after the three attempts above: hold cells by delay per um2 with
macro branch leads, repair and placement prices, and synthesis settings. The best layouts, which sign off every other
target, are release 1.7's. The cause is the fixed share: flops, scan, synthesised logic and spares take 7,568 um2,
and the clock tree, ties, port buffers, repair and at least one hold cell for each of some 280 rx bits and each leaf
step of the chains need more than the 332 um2 left. Reaching it needs fewer cells in the function itself, such as
clock gates in place of the enable muxes of word-wide registers, which changes the clock plan.
