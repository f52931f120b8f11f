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

The rx registers stay balanced on the reference register. An rx bit needs its register's hold time, the 8 ps uncertainty
and the derates on about 140 ps of clock path at FF, which the reference and the capture register do not share, less the
port buffer's delay, and the routed ECO keeps 15 ps more. That came to about 30 ps on the paths read, which one HB4 (35
ps at FF in 0.102 um2) covers where the repair's own choice had put two or three smaller cells. The repair picks the
hold cell that fits a path's need, so the flow frees HB4 alone first, with every buffer barred, and the smaller hold
cells only for the ends that it left for want of setup slack.

The FIFO write pins check 50 ps of hold, and in release 1.6 the write branch led the mac_clk registers by 20 to 29 ps.
Led by 60 ps in the tree's estimate, the FIFO write pins landed at 176 to 179 ps at SS and the latest mac_clk register
at 238 ps (169 to 172 and 199 ps before) in trial 2, and the FIFO write class fell from 750 to about 265. With HB4, rx
with FIFO write as one class per bit fell from 1,558 to 533 in the wide outline (trial 5). A larger lead was not tried,
because the mac_clk skew with the SRAM pins is already 62 to 64 ps of the 80 ps limit. The delay that the lead puts on
the mac_clk register branch raised the rx need where the repair used small cells (trial 2), but not with HB4, which
covers it either way.

The banks' 40 ps lead took their input class from 426 to about 143 at a core_clk skew of 70.6 ps (tall) with the
bank pins included. Padding hold at the tree only where it misses by more than 25 ps, and leaving the rest to the
routed ECO's extracted wires, took 75 cells fewer (trials 2 and 3). The tx class fell to a few cells without a later
launch, so the tx launch registers keep their place on the core_clk mean. The shift class stays at about 490: most of
it pads the step from one leaf to a later one, which the chain order by place does not avoid.

Hold cells at their size, and only where they miss
--------------------------------------------------

Trial 7 left most ends far over the margin, since one HB4 pads a path that needed 5 to 10 ps on the paths read (a
same-leaf shift path with an SLVT launch flop, whose QN comes 25 ps after its clock at FF, ended at +54 ps). The next
trials ran from the placement on, each on top of the one before, and the last three tried single changes on top of trial
10:

.. list-table::
   :header-rows: 1
   :widths: 46 11 13 11 19

   * - Trial (wide outline)
     - area um2
     - hold cells (shift)
     - setup ps
     - note
   * - 7: as above, placement setup margin 40 ps
     - 8,114.6
     - 1,453 (506)
     - +44.6
     -
   * - 8: placement setup margin 30 ps
     - 8,095.7
     - 1,429 (476)
     - +34.6
     - the recovery took 32.7 um2
   * - 9: each HB4 shrunk to the smallest hold cell that meets the margin
     - 8,080.7
     - 1,882 (558)
     - +40.9
     - one end 0.02 ps short made the repair pad 452 near ones
   * - 10: only the ends that miss the margin padded
     - 8,001.6
     - 600 (159)
     - +38.6
     - kept
   * - 11: 10 with placement setup margin 25 ps and BUFx2 port buffers
     - 8,019.1
     - 543 (133)
     - +32.1
     - later stages repaired more
   * - 12: 10 with BUFx2 port buffers
     - 7,994.9
     - 629 (206)
     - +39.0
     - 6.7 um2 for a weaker drive at every port
   * - 13: 10 with the recovery down to 30 ps
     - 7,999.2
     - 600 (158)
     - +32.3
     - 2.4 um2 for 6 ps of setup
   * - 14: 10 with placement density 0.70
     - 8,027.0
     - 583 (180)
     -
     -
   * - 15: 10 with hold cells shrunk only down to 25 ps
     - 8,006.0
     - 596 (157)
     - +35.7
     - kept, after the sign-off's hold below

The sign-off of trial 10 (run ``record-075da90``, stopped) read hold at FF at -4.3 ps on two shift paths from the
deq region to the cnt region, which the flow read at +16.6 ps with an HB1: the sign-off puts that far branch of the
trunk 19 ps later (the delay buffer in front of the cnt gate at 59.8 ps against 40.8). Trial 15 shrinks the hold
cells only as far as 25 ps of slack, 10 ps over the repair's margin, and is the flow of release 1.7. On the tall
outline it gave 8,046.6 um2, 545 hold cells (140 on shift paths) and +35.9 ps. The port buffers stay BUFx4 (trial
12 gained 6.7 um2, within the spread of the trials, for a weaker drive at every port of the views).

Hold at the sign-off
--------------------

The sign-off of trial 15 (run ``record-3b8a676``, stopped after the wide outline) read hold at FF at +1.1 ps, under the
goal of +5 ps, on paths captured behind the delay buffers that hang off the trunk: bank 0's write data (+1.4 ps,
+15.7 ps by the layout tool), ``u_gate_ctrl.enable_bank_q[0]`` and ``u_reg_bridge.access_address_q[7]`` in the
ungated branch (+1.3 and +1.1 ps). The two extractions of the trunk net differ:

================================ =================== ===================
Net                              layout tool         sign-off
================================ =================== ===================
``clock_trunk`` (resistance)     3,124 ohm           7,420 ohm
``clock_trunk`` (capacitance)    102 fF              60 fF
``clock_trunk_driver``           360 ohm, 16.5 fF    1,138 ohm, 9.3 fF
================================ =================== ===================

The sign-off's trunk wires have about 2.4 times the resistance, so the branches at their far ends arrive later in its
reading: the delay buffer in front of the cnt gate took 59.8 ps against 40.8 ps, while the deq branch arrived 3.9 ps
earlier. Three attempts at the hold goal:

- The routed repair's 15 ps margin with hold cells shrunk to 25 ps (trial 15): +1.1 ps.
- A 25 ps margin in the routed ECO and the recovery, with hold cells shrunk to 30 ps: 3,094 hold cells (2,157 on
  shift paths) and 8,164.4 um2 in the wide outline, against the goal of 1,600 hold cells, so no sign-off was run.
- A derate on the trunk nets in the layout tool's timing, to read the far branches as the sign-off does: a factor
  that moves the cnt branch by the sign-off's +16.5 ps at FF moves the deq branch later too, where the sign-off reads
  it earlier, so no single factor fits, and it was not taken into the flow.

The hold goal is therefore open in ``signoff/pending`` for the wide outline, at +1.1 ps, which meets the limit of
0 ps. Padding only the paths into the branches behind the trunk's long wires, or a trunk that the two extractions
read alike, would close it.

Sizing recovery
---------------

``flow/recover.tcl`` runs as its own stage on the routed ECO's database. It gives spare setup slack to area in passes,
down to 35 ps (5 ps over the sign-off's goal) and the ECO's hold margin of 15 ps, times every endpoint after each pass,
repairs the hold ends that then miss, shrinks the hold cells again and routes the changed nets. At the default price of
0.5% of area for 1% of power it took nothing back in a trial, so the stage prices area alone. What it takes back depends
on what the earlier repairs left:

=============================================== ============= =================
Build                                           recovered     setup after
=============================================== ============= =================
trial 7, wide                                   0.0 um2       +45.0 ps
trial 7, tall                                   0.0 um2       +44.0 ps
trial 8, wide                                   32.7 um2      +34.6 ps
trial 10, wide                                  33.3 um2      +38.6 ps
trial 10, tall                                  53.5 um2      +35.2 ps
trial 13, wide (down to 30 ps)                  35.7 um2      +32.3 ps
trial 15, wide                                  34.6 um2      +36.2 ps
trial 15, tall                                  56.6 um2      +36.4 ps
=============================================== ============= =================

In the final layouts (trial 15) the recovery resized these cells, by the stage tables of ``make area-census`` (a
change of size, with or without a change of threshold):

=================== ============================== ==============================
Cells               wide: resized (smaller), um2   tall: resized (smaller), um2
=================== ============================== ==============================
buffers, inverters  1,169 (1,066), -21.4           1,530 (1,368), -45.9
logic gates         413 (370), -7.9                301 (264), -10.1
flops               244 (232), -5.1                160 (116), -1.4
hold cells          24 (23), -0.7                  10 (10), -0.3
=================== ============================== ==============================

It also swapped the threshold of 3,416 and 5,743 cells. Against release 1.6 the census of the wide outline has 32
um2 less synthesised logic and 6 um2 less clock tree, and 17 um2 more repair cells.

Other attempts at area
----------------------

Each was judged at the final database of the wide outline from the flow of trial 7 (the same flow otherwise):

=============================================================== =========== ===========================================
Attempt                                                         area um2    result
=============================================================== =========== ===========================================
trial 7                                                         8,114.6     the base of these attempts
timing-driven placement's repairs not kept                      8,124.5     the placement stage repaired as much
slack beyond the target spent on area in placement and repair   8,199.5     the global route's slack fell to +0.9 ps
area price of 0.3 for 1% of period, BUFx2 port buffers          8,117.4     more repair after the tree
BUFx2 port buffers and 30 sinks a leaf                          8,124.1     no gain
=============================================================== =========== ===========================================

The repair buffers that timing-driven global placement adds (1,896 in the final layout, 148 um2) nearly all drive
more than 16 loads: they split the nets that synthesis leaves to layout (FLOW-045 of its log names one), and
placement rebuilt them when global placement kept none.

Synthesis was tried at its highest effort (-22.0 um2 of synthesised area), with the area goal (-1.5 um2 and 3 ps
short of the clock), with four draws (no gain), without the polarity rule (the same netlist) and without the rule
that keeps every register (-92.1 um2 and 100 registers fewer, which the sign-off's RTL check cannot pair). None
was kept. Settings by unit were not tried: the area goal over the whole design, which leaves every unit's slack to
area, took 1.5 um2 off its synthesised area.

Goal missed
-----------

The goal of 7,900 um2 is missed in both outlines after three attempts: hold cells by delay per um2 with macro branch
leads and their sizing (trials 1 to 10 and 15, 222.6 um2 less in the wide outline), repair and placement prices with
the sizing recovery (trials 8, 11 to 14 and the attempts above), and synthesis settings. The flow of trial 15 gives
the layouts of release 1.7, 8,006.0 um2 wide and 8,046.6 um2 tall, which sign off every other target. The cause is
the fixed share: flops, scan, synthesised logic and spares take about 7,537 um2 wide, and the clock tree (100 um2),
ties, port buffers, the buffering of high-fanout nets and one hold cell for each of some 280 rx bits need more than
the 363 um2 left. Reaching it needs fewer cells in the function itself, such as clock gates in place of the enable
muxes of word-wide registers, which changes the clock plan.

Release
-------

Run ``release-67b0eb5`` (``make release`` in a clean export of commit 67b0eb5 beside the lock, 94 minutes beside
``rebuild-1.6-67b0eb5`` and CI) rebuilt both outlines with the final DEFs of trial 15 and ended:

.. code-block:: text

   FAIL  goals        6 of 8 items passed
           fail cell_area_um2: 8006 (at most 7900) [open: ...]
           fail hold_slack_ns: 0.001073 (at least 0.005) [open: ...]
   PASS  record       28 of 28 items passed
   SIGNOFF FAIL cirebon_ibuf (not signed off): 30 passed; failed: goals; not applicable: frozen, antenna, levels
   FAIL  goals        7 of 8 items passed
           fail cell_area_um2: 8046.6 (at most 7900) [open: ...]
   SIGNOFF FAIL cirebon_ibuf_tall (not signed off): 30 passed; failed: goals; not applicable: frozen, antenna, levels
   PASS hold_buffers 596 limit 1600    PASS hold_buffers 545 limit 1600
   PASS gds library: the 216 structures in both files are equal

Every project check of both outlines passed in the same run. The goals that failed are the open rows of
``signoff/pending``, which the release bars do not admit.
