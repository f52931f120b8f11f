Trunk rule on M6 and M7
=======================

The plan puts the core_clk trunk on M6 and M7 with double width and spacing. ``flow/clock_trunk.tcl`` created that
rule with the layer range as ``M6-M7``, the form that the routing commands take. ``create_ndr`` wants ``M6:M7``. Given
the other form it only warned and made a rule with no layers:

.. code-block:: text

   [WARNING ODB-1000] Layer M6-M7 not found, skipping NDR for this layer
   [WARNING ODB-1003] (M6) layer's width from (t2) NDR is not defined. Using the default value 0.032

The warning stands in the tree stage's log of every layout since release 1.0, so the trunk of releases 1.0, 1.1 and
1.2 is routed at the minimum width of 0.032 um and the LEF's spacing. We found it while reading the grade's logs,
after release 1.2.

Fix
---

The stage now gives ``create_ndr`` the range as ``M6:M7``, prints the layers that the rule widens and fails if it
widens none. The failure was seen on a test session with the old form. The rule now holds M6 and M7 at 0.160 um wide
(the kit's next legal width above 0.032) and 0.064 um apart, and the four trunk nets carry it.

Trial g1
--------

Trial ``g1`` is g0 (release 1.2's flow) with the fix. It routed with no violations, and the sign-off's routing, DRC,
LVS, slack, clock, electrical, parasitics and corner checks passed on it (run ``g1-signoff``, 22 minutes).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - g0 (release 1.2)
     - g1 (trunk rule)
   * - load on the trunk buffer, SS (fF)
     - 41.0
     - 66.1
   * - setup slack, func at SS (sign-off)
     - +60.2 ps
     - +46.6 ps
   * - hold slack, worst at FF (sign-off)
     - +13.5 ps
     - +13.6 ps
   * - core_clk insertion at SS, latest pin
     - 291.8 ps
     - 294.0 ps
   * - core_clk skew at SS / FF (project check)
     - 20.9 / 18.8 ps
     - 23.5 / 17.3 ps
   * - worst core_clk endpoint, layout tool's timer at SS
     - 57.0 ps, AQM stage 2
     - 50.8 ps, link RAM 0 read data to link RAM 1 address

The wide trunk carries 25 fF more, so the trunk buffer's delay grows by a few picoseconds, and the gated branches were
balanced to a new target. The setup slack moves because the tree moves. The new worst path runs from one link RAM's
read data to the other's read address, both clocked from the ungated tap. On g0 the same endpoint had 115.8 ps with a
flop of ``u_dequeue`` as its worst start. We did not chase the 13.6 ps further, since every target is still met with
margin. Hold repair did more work: the routed layout of g1 has 226 more ``BUFx2`` and 496 more ``BUFx4`` cells than
g0's (56,105 placed cells against 55,384), and its global-route estimate of hold started at -22.6 ps against -6.0.

Mainline sign-off
-----------------

The mainline takes the fix. Run ``signoff-543dae4`` is ``make signoff`` in a clean export of commit 543dae4 (the fix,
with refreshed views and picture) beside a copy of the locked limits and bench. It rebuilt g1's layout (final DEF md5
23615f454ebb46a34bb4eb7d4b2db7e1), compared every figure with release 1.2's record, and exited 0 with every project
check passing:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 192 s
   PASS  drc          3 of 3 items passed, 797 s
   PASS  ir           2 of 2 items passed, 982 s
   PASS  clocks       16 of 16 items passed, 1169 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS cirebon_ibuf: 31 passed; not applicable: frozen, antenna, levels
   PASS pins: all 701 pins of build/flow/handoff/cirebon_ibuf.lef (775 rectangles) equal flow/pins_release_1_0.txt
   PASS slvt_share 0.069 limit 0.28 (3884 of 56105 cells)

Power is 121.4 mW (121.2 for release 1.2) and the drop 1.70% on VDD and 1.56% on VSS, as before. The regional gate
enables have 441.7 ps of setup at SS and 93.1 ps of hold at FF at worst. Releases 1.0, 1.1 and 1.2 keep their
minimum-width trunk, which is listed in the README.
