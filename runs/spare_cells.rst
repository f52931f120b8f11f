Spare cells and release 1.3
===========================

Release 1.3 is the mainline (release 1.2's function and constraints, core_clk at 833.3 ps, release 1.0's pins, the
trunk rule on M6 and M7) with spare cells designed in, so that a later functional change can be made in metal alone.
The design plan (Spare cells, Spare cell reach, Spare cell insertion) derives the clusters, and the integration notes
(Spare cells, Timing of a change) say how a change uses them. This record covers the insertion, the trials that set it,
the hold repair that the trunk rule had inflated, and the sign-off.

Derivation
----------

At SS an x1 driver slows by about 6.5 ps per fF of load and an x2 by about 3.5, and the signal wire carries 0.173 fF
per um, so a route costs 1.1 ps/um behind an x1 and 0.6 ps/um behind an x2 (``make spare-reach`` from the RVT
Liberty and the platform's wire). A spare cut into a path adds the old driver's route out, the spare's delay and the
spare's route back. At 18 um from a cluster that is 64 to 87 ps for every kind but the XOR2 (101 ps), so a metal-only
change needs 100 ps of setup at its endpoints, and the grid's farthest point must stay near 17.5 um. A 17 um pitch
gives 16.8 um on the grid and leaves about a micron for clusters that move off halos and for legalisation.

Insertion
---------

``flow/spares.tcl`` runs in the global placement stage, after the first placement and before the chains are stitched.
It divides the core into 13 columns of 17.45 um and 10 rows of 16.20 um (``spare_pitch`` 17 um), moves a point that
falls on a macro, its halo or a channel mouth to the nearest pair of rows that holds the whole cluster, and drops a
point that would move more than half a step. Of 130 points, 81 stand on rows, 9 move and 40 are dropped, which leaves
90 clusters of 18 cells. Each cluster fills two rows, centred on its point. Inputs go to the cluster's own TIEHI or
TIELO, outputs stay open, and each flop takes the clock net of the nearest flop behind a regional gate, on mac_clk or
on hclk. The chains are then stitched by location with the spare flops among the others, and the incremental placement
runs with the clusters held in place.

.. code-block:: text

   spare cells: 90 clusters of 18 cells on a 13 x 10 grid, 17.45 x 16.20 um pitch
   scan: chain  0 on core_clk   742 flops
   ...
   scan: chain 14 on mac_clk    371 flops
   scan: chain 15 on hclk        99 flops

The 180 spare flops are 170 on core_clk (86 behind ``u_cg_qm``, 36 behind ``u_cg_deq``, 26 behind ``u_cg_cnt``, 22
behind the bank gates), 8 on mac_clk and 2 on hclk.

Trials
------

The trials ran on the mainline's synthesis and floorplan, each judged at global placement or by the flow's own
estimates before a sign-off run.

- **Pitch 18 um.** 13 x 9 points, 85 clusters. The floorplan check failed on reach at global placement: the row point
  (2.2, 20.8) um was 19.2 um from a cluster, because the cluster beside the FIFO column moves 2.2 um east off the
  halo. With the cluster's cell centres averaged onto its point, the worst became 19.7 um in the bank 0 to 1 channel
  above its mouth. At 18 um the grid's own farthest point is 17.7 um, so any move of a cluster breaks 18.
- **Pitch 16.5 um.** 14 x 10 points, 110 clusters, reach 17.3 um. It holds the reach with more room but spends 20
  clusters on it.
- **Pitch 17 um.** 13 x 10 points, 90 clusters, reach 17.6 um at global placement and 17.7 um after legalisation. The
  derivation gives the same pitch from the XOR2's cost (``doc/spare_reach.txt``), so it was kept.
- **Free spare flops.** With the flops left free through repair, as first planned, four of the 180 came out of the
  layout as SDFHx4 in LVT or SLVT. They ended chains and drove a ``scan_out`` port across the die, and setup repair
  upsized them. The flops are now dont_touch from the stitching on, except while the tree is built, since the tree
  builder stops on a dont_touch flop.
- **Chain ends.** Held dont_touch, a spare flop at the end of a chain got no port buffer, and run
  ``signoff-record-12c386b`` failed the sign-off's ``port_buffers`` item on ``scan_out[3]``, ``[12]`` and ``[13]``.
  Every other check of that run passed (setup +56.7 ps at SS, hold +12.4 ps at FF). The stitch now never ends a chain on
  a spare flop.

Hold repair
-----------

The mainline had 724 more hold buffers than release 1.2 (5,558 against 4,834). The 721 quoted for the trunk rule
before was the change in placed cells (56,105 against 55,384), in which other repairs took three cells back. ``make hold-census`` counts the
``hold`` cells of a build by the stage that first holds them, by mode (the padded path ends on an SI pin in shift, on
a data pin in the functional mode) and by the class of path, tracing each buffer to its endpoints and back to its
start. Release 1.2 and the mainline were counted from their kept builds, release 1.3 from run
``signoff-record-03ccfe1``'s build.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Hold buffers
     - Release 1.2
     - Mainline
     - Release 1.3
   * - added after the tree
     - 1,901
     - 1,700
     - 1,775
   * - added on global routes
     - 1,127
     - 2,127
     - 0
   * - added in the routed ECO
     - 1,805
     - 1,730
     - 2,269
   * - padding shift paths (SI)
     - 2,363
     - 2,688
     - 1,974
   * - padding functional paths
     - 2,470
     - 2,862
     - 2,067
   * - gated core to SI of gated core
     - 1,985
     - 2,271
     - 1,669
   * - ``u_dequeue`` to the ``tx`` outputs
     - 0
     - 283
     - 0
   * - ``u_queue_state`` to the bank SRAM inputs
     - 746
     - 829
     - 581
   * - total
     - 4,834
     - 5,558
     - 4,045

All of the mainline's growth came from the repair on global routes (+1,000). The wide trunk hardly changes the real
arrivals: in the final extraction at FF the branch means of release 1.2 and the mainline lie within 6 ps of each other.
The global-route estimate of the wide trunk is the fault. At FF it put the far branches late against the final
extraction (mainline: ``cnt`` 188.9 against 158.6 ps, the ungated branch 172.2 against 150.0, ``qm`` 168.3 against
151.6) while it put ``deq`` and the banks within 4 to 6 ps, against errors of 4 to 9 ps, nearly even, in release 1.2.
Paths into the late branches then read as hold misses. ``deq`` launched 31 ps ahead of the mean arrival that the port
budgets follow (17.4 ps in the final extraction), so all 283 ``tx`` outputs were padded at once, and the shift paths
from ``deq`` into ``qm`` and from ``qm`` into ``cnt`` gained 145 and 43 buffers. The same session with only the fast
corner loaded gave the same arrivals, so no mixing of corners is involved, and the other estimate model did no better.

The fix is at that cause: hold repair waits for the routed ECO, whose timing reads the extracted wires, and the
global-route stage repairs setup only. On the spare layout the flow's own figures were:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Flow figure, same spare layout
     - hold repaired on global routes
     - hold repaired in the ECO only
   * - worst hold before the ECO (extracted)
     - +8.1 ps
     - -13.2 ps
   * - setup after the ECO (flow's timer, SS)
     - +27.0 ps
     - +52.4 ps
   * - hold after the ECO (flow's timer, FF)
     - +15.0 ps
     - +14.9 ps
   * - hold buffers in the final layout
     - 5,933
     - 4,413
   * - router violations after the ECO
     - 0
     - 0

The ECO now inserts more buffers (2,269 in release 1.3) and routes them in its incremental session, which stayed
clean. The global-route estimate put the worst hold at -28.5 ps on this layout where the extraction read -13.2 ps.

Figures
-------

Run ``signoff-record-03ccfe1`` is ``make signoff SIGNOFF_FLAGS=--record`` on commit 03ccfe1 in this checkout, which
built the layout of record (final DEF md5 6746101b743a4e75240719bfd0a68fb7). It gave SIGNOFF PASS with 30 checks, the
record written, and every project check passed.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.2
     - Mainline
     - Release 1.3
   * - placed logic cells (fill, decap, taps, spares aside)
     - 55,384
     - 56,105
     - 54,439
   * - spare cells
     - none
     - none
     - 1,620 in 90 clusters
   * - utilisation after placement (floorplan check)
     - 54.9%
     - 54.9%
     - 55.4%
   * - setup slack, func at SS
     - +60.2 ps
     - +46.6 ps
     - +49.0 ps
   * - hold slack, worst at FF
     - +13.5 ps
     - +13.6 ps
     - +11.6 ps
   * - core_clk insertion at SS, latest pin
     - 291.8 ps
     - 294.0 ps
     - 293.1 ps
   * - core_clk skew at SS / FF (project check)
     - 20.9 / 18.8 ps
     - 23.5 / 17.3 ps
     - 23.7 / 18.4 ps
   * - core_clk flops behind a regional gate
     - 98.0%
     - 98.0%
     - 98.0% (10,110 of 10,314)
   * - SLVT share of cells
     - 7.1%
     - 6.9%
     - 5.9%
   * - power at TT, workload window
     - 121.2 mW
     - 121.4 mW
     - 121.5 mW
   * - static drop VDD / VSS
     - 1.70 / 1.56%
     - 1.70 / 1.56%
     - 1.70 / 1.56%
   * - hold buffers
     - 4,834
     - 5,558
     - 4,045
   * - largest distance from a row to a spare cluster
     - none
     - none
     - 17.7 um (18 allowed)

Release 1.2's figures are from run ``signoff-record-fb8261f``, the mainline's from runs ``g1-signoff`` and
``signoff-543dae4`` on the same layout, and the hold buffers and utilisation of both from their kept builds.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 248 s
   PASS  electrical   13 of 13 items passed, 242 s
   PASS  lvs          7 of 7 items passed, 315 s
   PASS  drc          3 of 3 items passed, 762 s
   PASS  ir           2 of 2 items passed, 951 s
   PASS  clocks       16 of 16 items passed, 1118 s
   SIGNOFF PASS cirebon_ibuf: 30 passed; not applicable: frozen, antenna, levels, record
   PASS slvt_share 0.059 limit 0.28 (3321 of 56059 cells)
   PASS scan_shift 16 chains, 10782 flops, 1062 shifts
   floorplan check: clean, 55.4% placed, 10782 flops in 16 chains, 90 spare clusters of 1620 cells, reach 17.7 um

The worst setup path in the functional mode at SS runs from ``scan_in[1]`` into the SI pin of the first flop of its
chain, a spare flop in the south row (+49.0 ps). The worst core_clk register path on the layout tool's timer has
60.6 ps (AQM stage 3 into stage 4). ``make paths MARGIN_PS=100`` counts 180 core_clk endpoints under 100 ps of setup
at SS, the margin that a metal-only change needs: 36 in ``u_dequeue``, 36 in ``u_queue_state``, 32 in ``u_aqm``, 54 in
the free maps, 10 in ``u_regs_qm`` and 12 elsewhere, four of them SI pins of spare flops at chain starts. Every other
core_clk cone has the margin.

Release
-------

Run ``release-fa1d0f8`` is ``make release`` in a clean export of commit fa1d0f8 beside a copy of the locked limits and
bench (33 minutes). It built the same layout (final DEF md5 6746101b743a4e75240719bfd0a68fb7, sha256
7a0ee5c59bbf11d34680fb16ffe63e329a407c3360f94c1b27dee9f778842f66, now in ``releases/releases.txt``) and exited 0:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        42 of 42 items passed, 217 s
   PASS  drc          3 of 3 items passed, 1151 s
   PASS  clocks       16 of 16 items passed, 1468 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS cirebon_ibuf: 31 passed; not applicable: frozen, antenna, levels
   PASS slvt_share 0.059 limit 0.28 (3321 of 56059 cells)
   PASS pins: all 701 pins of build/flow/handoff/cirebon_ibuf.lef (775 rectangles) equal flow/pins_release_1_0.txt
   PASS scan_shift 16 chains, 10782 flops, 1062 shifts
   netlist: PASS power_up: outputs known from core_clk edge 3, mac_clk edge 3 and hclk edge 1, 7 gates open
   floorplan check: clean, 55.4% placed, 10782 flops in 16 chains, 90 spare clusters of 1620 cells, reach 17.7 um

The read-backs of both standalone constraint files at SS and FF and the clock targets at SS and FF passed in the same
run. ``make rebuild-1.3`` rebuilds the release from its commit.

Checks of the checks
--------------------

The floorplan check's spare sections were seen to fail on the mainline's global placement without spares ("no spare
clusters") and on a copy of the spare global placement with ``spare_r03_c07_nand2_0/B`` taken off its tie net
("spare_r03_c07_nand2_0/B is on no net"), and passed on the spare layouts. Copies with a wrong master, a missing cell,
a flop's D on the high net, a clock pin on a tie net, SE off ``scan_en`` and a mac_clk flop in a core_clk chain each
gave their own fault. ``flow/spare_reach.py`` fails on a DEF without rows and on settings without a cluster.
``flow/spare_find.tcl`` fails on the mainline's DEF ("no spare cells") and on an unknown kind. The layout picture
fails on a DEF without spares or trunk.

Not run or not checked
----------------------

- The reach costs carry neither sign-off's 5% derate (about 4 ps a cut) nor the detours of real routes, and no metal
  change has been made on the layout yet. ECO 2 will be the first test.
- The floorplan check does not read dont_touch (a DEF does not carry it) and holds a spare flop's clock only to a
  functional clock equal to its chain's, not to the region it stands in.
- The hold census does not estimate each class's slack without its buffers.
- At 17.7 um the XOR2 costs about 100.5 ps by the derivation, just over the 100 ps rule, at the farthest rows only.
