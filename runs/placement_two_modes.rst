Placement on the two-mode constraints
=====================================

Run ``place-6eb57e1`` took commit 6eb57e1 through synthesis, the floorplan, scan, global placement and placement
with repair, then the audit, the floorplan check, the early sign-off run and the equivalence proof. All of these
passed. Timing is at the slow corner with ideal clocks and placement wires, so the figures are estimates before the
clock tree, and the SRAMs have typical views only. The layout picture in doc/layout.png is this run's.

Cause
-----

A routed trial of the previous placement missed hold in shift mode at sign-off by up to 67 ps, on 50 endpoints
such as ``u_ingress_fifo.write_gray_q[3]`` to ``u_ingress_fifo.g_pointer_sync[3].u_sync.meta_q``. In shift mode
the three clock trees all carry scan_clk, so the mac_clk tree launches into the core_clk tree with their latency
difference as skew, and the outputs hold against scan_clk too. The layout read only the functional constraints,
where these paths are crossings without a hold check, so repair never saw them.

Fix
---

The layout stages now read constraints/flow.sdc: the functional file with ``scan_mode`` and ``scan_en`` let free,
and scan_clk added with the shift budgets, physically exclusive with the functional clocks. The sign-off modes stay
as they were. The port buffers now take the two mode pins as well.

Results
-------

================================ ================ ================
Figure                           place-21c5f28    place-6eb57e1
================================ ================ ================
synthesized cells, registers     55,878, 12,612   46,135, 10,532
core                             235.87 x 168.48  226.80 x 162.00
placed cells (no taps), SLVT     59,952, 2.4%     50,293, 3.0%
utilisation after repair         54.6%            54.8%
setup WNS, TNS (core_clk)        +59 ps, 0        +51 ps, 0
hold WNS (ideal clocks)          -7 ps            -6 ps
placer's final overflow          0.0999           0.0984
scan flops in 16 chains          12,608           10,528
================================ ================ ================

The smaller netlist comes from the RTL of the later commit. The worst path is still the AQM drop product, from
``u_aqm.e4_excess[3]`` to ``u_aqm.decision_drop``, through a row of ``FAx1`` full adders. Whether the shift-mode
hold closes is for the clock tree and its repair to show. Routing, DRC and hold repair were not run here.
