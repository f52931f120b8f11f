Release 1.0
===========

Run ``release-046449a`` is ``make release`` in a clean export of commit 046449a, placed beside the locked limits so
that the lock check compared them, with an empty build folder and every build step at eight threads (fixed in the
Makefile). ``make release`` is ``make signoff`` with the sign-off command's ``--release`` bars: the whole build to
GDS, the hand-off, the sign-off command, the worst-path report and the project's own checks. It took 19 minutes.
Nothing was pending.

The verdict was SIGNOFF PASS under the release bars, 30 checks passed, with frozen, antenna, levels and faults not
applicable. The record check compared all 28 main figures with those of run ``signoff-2b2d58e`` and found them
within 2%. ``make`` exited 0. The final DEF has the same hash (25722ca948862e96a5af67707bf2d33f) as that of run
``signoff-2b2d58e``, built from another clean export, so the layout of record is the one that ``make`` builds.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      6 of 6 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       28 of 28 items passed
   SIGNOFF PASS cirebon_ibuf: 30 passed; not applicable: frozen, antenna, levels, faults
           pass drop/VDD 1.5544 % (at most 2), 10.9 mV at u_fifo_ram.g_macro[4].u_ram (5.2, 102.192)
           pass drop/VSS 1.4331 % (at most 2), 10 mV at u_fifo_ram.g_macro[2].u_ram (5.2, 67.824)

The project's checks in the same run:

.. code-block:: text

   PASS read-back of cirebon_ibuf_func.sdc at SS
   PASS read-back of cirebon_ibuf_func.sdc at FF
   PASS read-back of cirebon_ibuf_shift.sdc at SS
   PASS read-back of cirebon_ibuf_shift.sdc at FF
   PASS core_clk insertion_ps 304.5 limit 350 at u_fifo_ram.g_macro[3].u_ram/rclk
   PASS core_clk skew_ps 55.7 limit 80 from u_link_ram1.u_ram/rclk (248.8) to u_fifo_ram.g_macro[3].u_ram/rclk
   PASS core_clk gated_share 0.980 limit 0.90 (9940 of 10144 flops)
   PASS slvt_share 0.071 limit 0.28 (3887 of 54574 cells)
   PASS scan_shift 16 chains, 10602 flops, 1050 shifts
   netlist: PASS power_up: outputs known from core_clk edge 3, mac_clk edge 3 and hclk edge 1, 7 gates open
   floorplan check: clean, 54.8% placed, 10602 flops in 16 chains

The hand-off folder holds the GDS, LEF abstract, netlist and SPEF, the standalone constraints of both modes, Liberty
views at SS, TT and FF, timing reports of each mode at SS and FF, clock-tree reports at SS and FF and the four
read-back reports. The summary of the functional timing report at SS, from the layout tool's timer:

.. code-block:: text

   group          check      wns_ps     tns_ps  violators
   core_clk       setup       111.0        0.0          0
   core_clk       hold         42.5        0.0          0
   mac_clk        setup       198.8        0.0          0
   hclk           setup       548.2        0.0          0
   asynchronous   setup       806.3        0.0          0

Figures against targets:

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
   * - setup slack, func SS
     - 0 ps or more
     - +119.1 ps
   * - hold slack, func and shift FF
     - 0 ps or more
     - +14.0 ps, +14.7 ps
   * - core_clk insertion and skew at SS
     - 350 ps, 80 ps
     - 304.5 ps, 55.7 ps
   * - gated share of core_clk flops
     - 90% or more
     - 98.0%
   * - gate enables at SS and FF
     - 0 ps or more
     - 570.4 ps setup, 102.0 ps hold at worst
   * - SLVT share
     - 28% or less
     - 7.1%
   * - static drop
     - 2% or less
     - 1.55% VDD, 1.43% VSS
   * - egress rate, workload run
     - 160 Gb/s or more
     - 160.0 Gb/s
   * - die area
     - 38,440 um2 or less
     - 38,439.9 um2
   * - mutants caught
     - 26 of 30, 14 of 20
     - 28 of 30, 19 of 20
   * - coverage, lines and branches
     - 90% or more
     - 100%, 98.6%
   * - placed cells
     - 100,000 or fewer
     - 54,574

Not run: the Murphi models (unchanged RTL since their last run), a timing check of the TT Liberty view, any timing
of capture in scan mode, and any third-party reading of the standalone constraints. The gated-clock group of the
hand-off timing reports is empty because the layout tool's timer has no inferred gating checks; the seven gates'
enable checks are reported instead.
