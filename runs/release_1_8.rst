Release 1.8: register clock gates and routed timing read as the sign-off reads it
================================================================================

Release 1.7 left three goals open: cell area (8,006.0 and 8,046.6 um2 against 7,900) and the wide outline's hold at FF
(+1.1 ps against +5 ps). Its census put 824 um2 of the wide outline in the enable muxes in front of D, and its hold
record named a trunk that the flow read at 3,124 ohm and the sign-off at 7,420 ohm. Release 1.8 works on both causes
with the function, pins, outlines, macro plans, spares, trunk and gates above the leaves unchanged. The figures below
come from runs ``record-3f79b63`` (wide) and ``record-c20016f`` (tall, whose final DEF no later commit changed), and
the release run of commit 6e8f529 repeats them (``doc/releases.rst``).

Timing read as the sign-off reads it
------------------------------------

``make correlation`` times a final layout one mode and corner a session, with one corner loaded, against the
sign-off run of that layout, and compares the clock trunk and branch nets and the sign-off's 50 worst setup and hold
endpoints of each mode and corner (``runs/correlation``, generated). On release 1.7's layouts:

- The via resistances were not the cause. The kit's ``setRC.tcl`` already writes them into the database, and an
  extraction with them set again gave a byte-identical SPEF.
- The layout tool's extractor scales a widened wire's resistance by its width, and the sign-off's extractor (OpenROAD's,
  with the kit's one set of rules) takes the rules' resistance at the default width. Only the nets on the trunk's rule
  differ: ``clock_trunk`` 3,124 against 7,420 ohm and 101.7 against 60.1 fF (wide), 4,009 against 10,127 ohm (tall).
  Tap, gate and delay nets agree within about 3%.
- No setting of the layout tool's extraction was found that reads widened wires as the sign-off does, so the routed
  stages (ECO, sizing recovery, final) now write the DEF and extract with OpenROAD as the sign-off does
  (``flow/extraction.tcl``). Every clock net then equals the sign-off's SPEF.

.. code-block:: text

   largest |flow - sign-off| over the 50 worst endpoints (ps)     before   after
   release 1.7 wide, func FF hold                                   20.5     0.2
   release 1.7 wide, shift FF hold                                  20.5     0.2
   release 1.7 tall, func FF hold                                    9.5     0.1
   release 1.8 wide, func SS / FF hold                         8.5 / 4.9   1.9 / 0.1
   release 1.8 tall, func SS / FF hold                         7.2 / 8.6   0.3 / 1.3
   release 1.8 wide, func SS setup                                  19.6     8.0
   release 1.8 tall, func SS setup                                  20.0     5.5

Hold now agrees within 2 ps at every listed endpoint of both outlines, so the hold repair pads each path by the
sign-off's reading of both its branches, with its 15 ps margin kept and no derate by branch (review row C3). Setup
still differs by up to 8.0 ps at SS (19 ps at FF, where setup has hundreds of ps to spare). The same difference
appears with the sign-off's own SPEF in the flow's timer, so it comes from the timers: the layout tool reads port
paths against a reference register and some multi-input cells more slowly, which leaves the flow pessimistic.

Register gates
--------------

477 register gates clock 6,666 flops (the plan's table, Register clock gates). Synthesis fell from 6,604.9 to
5,907.1 um2 of standard cells at the same 10,609 flops. ``make equivalence-release`` proves release 1.8's RTL equal to
release 1.7's with the gates as enables: a proof straight from release 1.7's RTL to release 1.8's netlist found no
relation between the registers in 20 minutes, with or without the synthesis hints, so it goes through both releases'
netlists in three steps (3.5 minutes, ``tools/README.rst``). It failed on a patch that gave RESERVE another reset
value.

The tree took five changes, each judged on the tree stage's estimate and then on the clock-target check with the
sign-off's parasitics (runs ``cts-c1-c7``, ``x4`` to ``x6`` in ``runs/runs.csv``):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Tree
     - wide, latest flop and skew at SS
     - tall
   * - gates where placement left them, branches balanced on their middles (x3, estimate)
     - 376.9 ps (estimate)
     -
   * - gates at their flops' centroid, middles (x4)
     - 348.0 ps, 81.6 ps (fails)
     -
   * - balanced on latest arrivals, tolerance 12 ps (x5)
     - 325.1 ps, 50.2 ps
     - 349.3 ps, 48.1 ps
   * - register gates sized ICGx3 (x6)
     - 326.8 ps, 57.0 ps
     - 322.9 ps, 37.3 ps
   * - far flops gathered within 40 um (release)
     - 322.9 ps, 62.0 ps
     - 322.9 ps, 37.3 ps (unchanged)

The tree builder takes a register gate for a sink and starts it early by the time behind it, so the gate stands in
a leaf buffer's place with its flops directly below it, as review row C1 asks. What it cannot do is start a gate
earlier than its branch's shallowest level allows, so a slow gate made its branch the domain's latest. The wrapper's
ICGx2 took 47 to 63 ps into its flops, and ICGx3 brought the tall estimate from 357.8 to 328.7 ps (ICGx4 334.3, all
ICGx5 354.0 on the wide). Two trials did worse and were dropped: hanging the gates that a buffer drove alone on that
buffer's input net (378.8 and 384.9 ps, since the upper nets then drove up to 24 gates more), and a balance target
taken again each round (347.1 ps, since each overshoot raised the target). A balance on middles failed because the
counters' branch, almost all behind register gates, spreads over about 30 ps. Run ``record-c20016f`` then failed the
sign-off's clock-pin slew at TT on the wide outline: 91.6 ps on 21 pins, the constant upper bits of the status
register and of the quanta's read data, which placement had left up to 100 um from their gate. Those 15 flops now
join their group (none move in the tall outline).

Every register gate enable meets setup at SS and hold at FF with the constraints' derates (worst setup 149.8 ps wide
and 127.7 ps tall at SS; worst hold 38.8 and 46.6 ps at FF, at the AHB address gate).

Census before and after
-----------------------

.. code-block:: text

   class (um2)              1.7 wide   1.8 wide   1.7 tall   1.8 tall
   flops                     3,099.0    3,110.2    3,098.7    3,099.5
   scan                        773.1      773.1      773.1      773.1
   synthesised logic         3,444.5    2,507.3    3,491.8    2,673.1
   repair cells                301.9      474.5      284.8      275.7
   hold buffers                 50.0       78.0       46.2       56.0
   clock tree                  100.0       69.4       95.1       76.6
   clock gates                   4.4        4.4        4.4        4.4
   register gates                  -      139.1          -      139.1
   spare clusters              220.4      220.4      240.0      240.0
   tie cells                    12.6       14.5       12.6       14.4
   total                     8,006.0    7,391.0    8,046.6    7,352.0

   hold cells (census)      1.7 wide   1.8 wide   1.7 tall   1.8 tall
   in all                        596        982        545        673
   on shift paths                157        415        140        194

In the wide outline the gates in front of D fell from 1,089.5 to 653.0 um2: enable muxes from 824.0 um2 on 6,522 flops
to 326.6 um2 on the 2,450 that keep them, and the 5,532 flops behind a register gate need 184.5 um2 for their next
value and reset. The censuses by unit and by flop kind are in ``runs/area_census``. Hold cells rose: the repair now reads the trunk's far
branches as the sign-off does, so it pads the paths that release 1.7's sign-off passed with 1 to 15 ps, and the wide
outline's many short scan paths between the cnt and qm regions take 415 cells (limit 987). Both stay under the 1,600
bound.

Sign-off
--------

From the two record runs (``signoff run --record``, with the project's checks):

.. code-block:: text

   SIGNOFF PASS cirebon_ibuf: 30 passed; not applicable: frozen, antenna, levels, record
   cell_area_um2=7391 power_mw=86.343 setup_slack_ns=0.05205 hold_slack_ns=0.015062
   PASS  clocks       16 of 16 items passed
   PASS  goals        9 of 9 items passed
   tall: cell_area_um2=7352 power_mw=86.812 setup_slack_ns=0.039021 hold_slack_ns=0.012857
   tall: FAIL  goals  9 of 10 items passed  (only: nothing fails under the pending row cell_area_um2: remove the row)

The release run of commit 6e8f529 (``make release`` in a clean export beside the lock, 100 minutes) rebuilt both
final DEFs with the record builds' hashes and ended:

.. code-block:: text

   SIGNOFF PASS cirebon_ibuf: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS cirebon_ibuf_tall: 31 passed; not applicable: frozen, antenna, levels
   PASS  record       28 of 28 items passed
   PASS: the earlier release's RTL equals the current one with clock gates read as enables
   PASS gds library: the 224 structures in both files are equal

Worst paths of the wide layout (``make paths``): setup at SS 48.3 ps on ``tx_credit`` into the dequeue's credit return,
hold at FF 15.1 ps on scan paths between neighbouring flops. The tall outline's: 40.4 ps on the same input and 15.1 ps
on the tx registers' scan paths.

What was not checked
--------------------

- The tall outline's project checks in run ``record-c20016f`` ran while a flow script changed under them, so they
  are not counted; its floorplan and power-up checks passed again on the same layout, and the release run runs all
  of them.
- The correlation of setup leaves the timers' difference as it is; the flow stays pessimistic by it.
- The tree trials were judged on the tree stage's estimate, which ran about 15 ps over the routed figures.
- The register gates' test enable is exercised by the scan shift run, but capture in scan mode is still not
  signed off.
