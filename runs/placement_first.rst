First placement of the RTL
==========================

Run ``place-21c5f28`` took the RTL of commit 21c5f28 through synthesis, the floorplan, scan, global placement and
placement with repair (``make ci-flow place check early equivalence`` in a clean export of that commit). Timing is at
the slow corner with ideal clocks and wires estimated from the placement, so every figure here is an estimate
before the clock tree. The SRAMs have typical views only.

Results
-------

=================================== ==========================================
Figure                              Value
=================================== ==========================================
synthesized cells, registers        55,878, 12,612
synthesized area (cells and macros) 19,987 um2
core, die                           235.87 x 168.48 um, 240.19 x 172.80 um
placed cells (no taps), SLVT share  59,952, 2.4% (1,413)
utilisation after repair            54.6%
setup WNS, TNS (core_clk)           +59 ps, 0
setup WNS, mac_clk and hclk         +286 ps, +665 ps
hold WNS (ideal clocks)             -7 ps at the FIFO macros' write data
placer's final overflow             0.0999
scan                                12,608 flops in 16 chains, 44 synchroniser
                                    pairs kept together
=================================== ==========================================

The audit of the global placement, the floorplan check and the equivalence proof of the stitched netlist against
the RTL passed. The early sign-off run passed sdc, constrained, exceptions and placement in both modes. Routing,
DRC, the clock tree and hold repair were not run.

Worst paths
-----------

The worst core_clk path runs from ``u_aqm.e4_excess[1]`` to ``u_aqm.decision_drop``: the drop probability's
product and the LFSR compare. Four ``FAx1`` full adders in a row take 316 ps of its 893 ps, with output slews of
78 to 97 ps, because the kit has no stronger full adder and repair cannot size them up. The next paths end in
``u_queue_state.packets`` and ``u_dequeue.deficit``: a queue select with a fan-out of 18 and a ripple of seven
``FAx1`` in the packet count. All keep 59 to 90 ps, which the clock tree's skew must not eat.

Hold misses only at SRAM data pins, which need 58 ps with the 10% derate. Repair after the tree will pad them.

Decisions on the way
--------------------

Three faults showed in earlier runs on the working tree's RTL, before it was committed, and were fixed:

================================ ============================= =============================
Fault                            Before                        After
================================ ============================= =============================
hrst_n into its core_clk         synthesis missed core_clk by  missed by 23 ps, then met;
synchroniser, bounded by the     408 ps, as 1,375 ps of AHB    the port's bound into core_clk
core period on top of its AHB    budget plus the path exceeds  is one hclk period
input delay                      1,000 ps
the four synchronisers fed by    floorplan check: 4 first      clean; port-fed flops are
reset ports were stitched to     stages followed by another    stitched to their one reader
unrelated flops                  flop
equivalence of the placed        inconclusive after 1,195 s    equivalent, started from the
netlist                                                        three resets with the
                                                               reference's x free
================================ ============================= =============================
