Closure sign-off run
====================

Run ``signoff-2b2d58e`` is ``make signoff SIGNOFF_FLAGS=--record`` in a clean export of commit 2b2d58e, beside the
locked limits, with an empty build folder and the thread count fixed at eight. It carries the closure changes of
the trials (scan clock balance, repair margins, wider macro straps, per-chain scan port clocks), the hand-off
constraints, reports and committed views, and the bench's new mutant tests. It took 24 minutes.

The verdict was SIGNOFF PASS, 29 checks passed, with frozen, antenna, levels and faults not applicable and record
not compared, since this run wrote the 26 main figures to ``runs/signoff.csv``. ``make`` exited 0. Its DEF has the
same hash (25722ca9...) as the trial-b layout built in another folder from another commit with the same layout
inputs.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      6 of 6 items passed
   PASS  bench        18 of 18 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        2 of 2 items passed
   SIGNOFF PASS cirebon_ibuf: 29 passed; not applicable: frozen, antenna, levels, faults, record

The project's checks in the same run:

.. code-block:: text

   PASS read-back of cirebon_ibuf_func.sdc at SS (and at FF, and of cirebon_ibuf_shift.sdc at SS and FF)
   PASS core_clk insertion_ps 304.5 limit 350 at u_fifo_ram.g_macro[3].u_ram/rclk
   PASS core_clk skew_ps 55.7 limit 80 from u_link_ram1.u_ram/rclk (248.8) to u_fifo_ram.g_macro[3].u_ram/rclk
   PASS mac_clk insertion_ps 159.3 limit 350
   PASS core_clk gated_share 0.980 limit 0.90 (9940 of 10144 flops)
   PASS slvt_share 0.071 limit 0.28 (3887 of 54574 cells)
   PASS scan_shift 16 chains, 10602 flops, 1050 shifts
   netlist: PASS power_up: outputs known from core_clk edge 3, mac_clk edge 3 and hclk edge 1, 7 gates open
   floorplan check: clean, 54.8% placed, 10602 flops in 16 chains

The worst lines for each mode and corner are those of trial-b in the closure trials record, which this layout
equals. The worst setup path at func SS is ``u_aqm.e3_excess[3]`` to ``u_aqm.e4_product_low[17]``, a 16-bit
multiply of the AQM's fourth stage. Its 18 levels lie within 30 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-3ec6774
     - signoff-2b2d58e
   * - setup, func SS
     - +15.5 ps
     - +119.1 ps
   * - hold, func FF
     - +16.2 ps
     - +14.0 ps
   * - static drop VDD
     - 1.72%
     - 1.55%
   * - core_clk insertion / skew at SS
     - 306.3 / 25.6 ps
     - 304.5 / 55.7 ps
   * - scan_clk port skew, shift SS
     - not read
     - 25.2 ps
   * - mutants caught
     - 26 of 30, 18 of 20
     - 28 of 30, 19 of 20
   * - coverage, lines and branches
     - 99.6%, 98.3%
     - 100%, 98.6%
   * - SLVT share
     - 4.7%
     - 7.1%
   * - placed cells
     - 55,149
     - 54,574
   * - power at TT
     - 105.3 mW
     - 105.4 mW

The core_clk skew rose from 25.6 to 55.7 ps, still under its 80 ps limit. The spread is between the SRAM clock
pins on the ungated branch: both ends are SRAM clock pins, the link macro ``u_link_ram1`` at 248.8 ps and FIFO macro
3 at 304.5 ps. Why the tree builder clocks the link macro earlier than before was not looked into.

Not run: the Murphi models (outside CI and sign-off, unchanged RTL), and any check of the TT Liberty view against
timing at TT.
