Power grid redesign for static drop
===================================

The first whole sign-off run failed its drop check on both supplies::

    FAIL  ir  drop/VDD: 15.166 % (at most 2), 106 mV at u_fifo_ram.g_macro[2].u_ram (5.2, 68.592)
              drop/VSS: 17.867 % (at most 2), 125 mV at u_fifo_ram.g_macro[4].u_ram (5.2, 101.424)

This record covers the grid that replaces it. Its figures are estimates from a static solve on that run's routed
design with a rebuilt grid, not from a new sign-off run.

Cause
-----

Sign-off adds the specification's macro powers to the macros' own Liberty power, so the twelve macros draw 87.6 mW of
the 105 mW at 0.7 V. Each FIFO macro draws about 6.4 mW and each link macro about 7 mW, through M4 stripes 96 nm wide.
The first grid met that load with:

- one 0.12 um M5 strap of each net over each FIFO macro, at a 10.8 um pitch (3.9 ohm/um),
- M8 straps only in every second gap between the M6 straps, so each M5 strap reached M8 every 21.6 um through one
  column of six cuts,
- 1.6 um M8 and M9 straps at a 21.6 um pitch for each net,
- bumps 43.2 um apart on each net, with 20 VDD and 15 VSS bumps.

The standard cells away from the macros dropped 28 to 57 mV. The M5 straps between M8 stacks and the thin top grid
between the bumps took most of it.

Fix
---

- M5 straps stay 0.12 um wide at half the pitch (5.4 um).
- Both nets' M8 straps run in every gap between the M6 straps, 1.6 um wide at a 5.4 um pitch and 0.4 um clear of
  the M6 straps. Each M5 strap then drops from M8 every 5.4 um.
- M9 straps are 2.0 um wide at a 6.0 um pitch, the widest at that pitch that keeps the 1 um spacing of wide M9.
- The FIFO and link macros get their own 0.408 um M5 straps at a 1.728 um pitch, tied to their M4 pins and to M6 and
  M8. The link macros' straps start 0.6 um in, to keep clear of their edge pins.
- The M5 to M8 stacks keep six rows of cuts at most, at an 84 nm pitch instead of 80. A stack clipped to three rows
  at the FIFO halo made a 192 nm M6 pad, a multiple of the 64 nm width that the M6 width rules forbid, and no row
  count gives such a height at the new pitch.
- The bumps are a checkerboard of 16 um microbumps at a 27 um pitch, eight columns by six rows, 24 on each net. The
  first column stands over the FIFO column at x = 10.8 um. The 288 feed points (three on each M9 strap under a bump)
  are written by flow/bump_sources.tcl from the floorplan database.

Results
-------

The estimate reads the routed database of run ``signoff-e6cdae6``, removes its supply wiring, builds the new grid on
it with the router's grid generator, and solves with sign-off's per-instance powers, layer resistances and feed-point
rule. The same procedure with the first grid gave 15.17% and 17.87%, as sign-off did.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - VDD before
     - VDD after
     - VSS before
     - VSS after
   * - Worst drop
     - 106.2 mV (15.17%)
     - 12.0 mV (1.72%)
     - 125.1 mV (17.87%)
     - 11.1 mV (1.59%)
   * - Worst standard cell
     - 50.1 mV
     - 8.5 mV
     - 57.5 mV
     - 7.2 mV
   * - Worst 256x256 bank
     - 21.4 mV
     - 3.6 mV
     - 16.7 mV
     - 4.2 mV
   * - Worst link macro
     - 41.0 mV
     - 3.6 mV
     - 56.0 mV
     - 4.1 mV
   * - Average drop
     - 12.9 mV
     - 0.9 mV
     - 19.5 mV
     - 0.9 mV

The worst node is still a FIFO macro: FIFO 4 on VDD and FIFO 2 on VSS, midway between two bumps of their net on the
first column, which the checkerboard places 54 um apart along the column. The margin under the 2% limit is about
2 mV on VDD and 3 mV on VSS.

A floorplan built with the new grid from the synthesized netlist of e6cdae6 (same outline, 231.12 x 166.32 um)
passed check_power_grid on both nets. Its supply shapes keep within the M5 to M9 width rules (no M6 pad taller than
0.64 um or at a multiple of 64 nm, no M7 pad wider than 0.64 um, M8 and M9 at most 2 um), and the closest straps of
opposite nets are 1.1 um apart on M8 and 1.0 um on M9. The grid generator warns that one VSS rail above each link
macro (y = 37.8 um) has no via up over two strap pitches. Those rails are fed along M1 and M2, and their cells are
inside the figures above.

Not checked
-----------

- No whole flow or sign-off run has used the new grid yet, so DRC, routing (the denser M5 straps take about 4% of
  the M5 tracks, and the macro straps more over the FIFO and link macros), timing and the sign-off drop itself are
  unverified.
- The estimate keeps the first run's placement and powers. A new placement moves cells and clock buffers.
- Current density is not judged, and the chip's share of the IR budget comes on top of the block's.
