Power recovery
==============

Release 1.5 is a fresh layout of the mainline, with release 1.4's function, that recovers power. This record gives
where the power of release 1.4 goes, the changes chosen from that split, and each change's figures before and after.

Where the power goes
--------------------

Run ``p14`` is the sign-off command's power check alone (``--only power``) on release 1.4's final layout (the ECO 2
build, final DEF sha256 28ca0a90..., equal to the release's), over the locked workload's steady window (4,521 to
8,527 ns) at 833.3 ps, TT. It gave 121.55 mW, as the release did. ``make power-split`` (``flow/power_split.tcl`` and
``flow/power_split.py``) traces every flop, clock cell and SRAM clock pin on the final DEF to its clock and branch,
prices each SRAM clock pin from its annotated toggles and the views' 1.345 pJ an edge, and splits the sign-off's
per-instance table. The parts add to the sign-off's total.

.. list-table:: Release 1.4 by class (run ``p14``)
   :header-rows: 1
   :widths: 40 12 12

   * - Class
     - Cells
     - mW
   * - SRAM clock pins, all ungated
     - 20
     - 60.33
   * - fixed macro estimates of the limits (6, 1.5 and 1 mW)
     - 12
     - 33.00
   * - flops
     - 10,786
     - 13.99
   * - clock tree (trunk, taps, tree and delay buffers)
     - 610
     - 7.06
   * - other logic, repair buffers included
     - 39,171
     - 4.10
   * - other macro power (leakage, data pins, outputs)
     - 12
     - 1.97
   * - hold buffers
     - 4,045
     - 1.08
   * - regional gates
     - 7
     - 0.02
   * - total
     -
     - 121.55

Standard cells draw 26.3 mW (1.6 mW of it leakage), the macros 95.3 mW. The plan's estimates (about 60 mW of SRAM
clock energy, about 26 mW of standard cells and 33 mW of fixed estimates) hold to within 0.3 mW. The SRAM clock pins
split into 45.19 mW on core_clk (14 pins at 3.23 mW) and 15.13 mW on mac_clk (6 pins at 2.52 mW).

By clock and branch, the flops and clock cells of the queue manager's region (``u_cg_qm``) draw 14.05 mW, the
dequeue region 2.86 mW, the four bank regions 1.87 mW, the ungated core branch 1.11 mW, mac_clk 0.97 mW and the
counters' region 0.01 mW. The qm region's gate is open in nearly every cycle of the workload. By unit, the flops of
``u_regs_qm`` (2,228, the AQM and pause configuration) draw 3.24 mW and those of ``u_regs_deq`` (272) 0.40 mW, though
they change only on a register write. The enqueue data pipeline (1,280 flops) draws 2.67 mW and the queue state
(1,831 flops) 2.61 mW.

Toggles at the macro pins, per core_clk cycle, from the same run's activity:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16

   * - Macro port
     - enable
     - address
     - write data
   * - bank (4 x 256x256)
     - 0.39
     - 0.31
     - 0.28
   * - FIFO write (6 x 32x46, mac_clk)
     - 0.25
     - 0.25
     - 0.33
   * - FIFO read
     - 0.54
     - 0.25
     -
   * - link write (2 x 128x64)
     - 0.39
     - 0.37
     - 0.37
   * - link read
     - 0.75
     - 0.26
     -

The SRAM views charge their data and address pins almost nothing: the banks' internal power is 0.01 mW above their
clock pins' at 0.28 toggles a cycle on 1,024 data pins. What the buses cost is the switching of their drivers, 0.36 mW
for the 1,280 enqueue data flops that drive the bank write data.
