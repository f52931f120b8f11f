Release 1.1
===========

Run ``release-1175053`` is ``make release`` in a clean export of commit 1175053, placed beside the locked limits so
that the lock check compared them, with an empty build folder and every build step at eight threads. ``make
release`` now runs two halves in one make run: the whole build of release 1.0 to GDS with its hand-off, its sign-off
under the release bars (``signoff/cirebon_ibuf.toml``) and the project's checks, then the ECO of release 1.1 on the
routed 1.0 database, with its synthesis, hand-off, sign-off under the release bars (``signoff/cirebon_ibuf-eco1.toml``)
and the project's checks on the ECO layout. It took 46 minutes. Nothing was pending.

Release 1.0 came out unchanged: the final DEF has the hash 25722ca948862e96a5af67707bf2d33f of runs
``signoff-2b2d58e`` and ``release-046449a``. The ECO's final DEF has the hash of every earlier ECO build
(sha256 24d81cd9...), so the stage repeats exactly.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      6 of 6 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  record       28 of 28 items passed
   SIGNOFF PASS cirebon_ibuf: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  lock         1 of 1 items passed
   PASS  rebuilt      6 of 6 items passed
   PASS  bench        18 of 18 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        7 of 7 items passed
   PASS  faults       2 of 2 items passed
   PASS  record       28 of 28 items passed
   SIGNOFF PASS cirebon_ibuf-eco1: 32 passed; not applicable: antenna, levels

The project's checks in the same run, first on the 1.0 layout and then on the ECO layout:

.. code-block:: text

   PASS read-back of cirebon_ibuf_func.sdc at SS          (and at FF, and shift.sdc at SS and FF)
   PASS core_clk insertion_ps 304.5 limit 350 at u_fifo_ram.g_macro[3].u_ram/rclk
   PASS core_clk skew_ps 55.7 limit 80 from u_link_ram1.u_ram/rclk (248.8) to u_fifo_ram.g_macro[3].u_ram/rclk
   PASS hclk skew_ps 3.1 limit 80 from u_ahb_slave.state_q[1]$_SDFFE_PP0P_/CLK (121.2) to ...hrdata_q[28]...
   PASS slvt_share 0.071 limit 0.28 (3887 of 54574 cells)
   PASS scan_shift 16 chains, 10602 flops, 1050 shifts
   netlist: PASS power_up: outputs known from core_clk edge 3, mac_clk edge 3 and hclk edge 1, 7 gates open
   floorplan check: clean, 54.8% placed, 10602 flops in 16 chains

   PASS read-back of cirebon_ibuf_func.sdc at SS          (and at FF, and shift.sdc at SS and FF)
   PASS core_clk insertion_ps 304.5 limit 350 at u_fifo_ram.g_macro[3].u_ram/rclk
   PASS core_clk skew_ps 55.7 limit 80 from u_link_ram1.u_ram/rclk (248.8) to u_fifo_ram.g_macro[3].u_ram/rclk
   PASS hclk skew_ps 3.1 limit 80 from u_ahb_slave.state_q[1]$_SDFFE_PP0P_/CLK (121.3) to ...hrdata_q[28]...
   PASS slvt_share 0.071 limit 0.28 (3887 of 54577 cells)
   PASS scan_shift 16 chains, 10602 flops, 1050 shifts
   netlist: PASS power_up: outputs known from core_clk edge 3, mac_clk edge 3 and hclk edge 1, 7 gates open
   floorplan check: clean, 56.0% placed, 10602 flops in 16 chains

Every clock target, both SLVT shares and the gate enables (570.4 ps setup and 102.0 ps hold at worst) read the same
on both layouts, but for the earliest hclk sink (121.2 against 121.3 ps at SS), which ``runs/eco_1.rst`` explains.
The floorplan check reads the 1.0 placement before the clock tree (54.8%) and the ECO placement after routing
(56.0%). ``make`` exited 0. The record check compared 28 main figures of each configuration with ``runs/signoff.csv``:
those of 1.0 with run ``signoff-2b2d58e``, those of the ECO with run ``eco1-record``, whose bench was the earlier
patch of commit 24781af. Both were within 2%.

An earlier run, ``release-24781af`` (``make release`` in a clean export of commit 24781af, 47 minutes), also gave
SIGNOFF PASS for both configurations (30 and 32 checks) and exited 0, with the same two final DEFs. Its ECO bench
counted drops on one queue only. The bench of commit 1175053 counts 127 drops on every queue, which a second mutant
draw showed to be needed (the verification plan, Release 1.1), so the release is the later commit.

Not run in this release: the second mutant draw (a probe, outside the sign-off), and gate-level runs of the 1.0 bench
on the ECO netlist, which the patched bench replaces there.
