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

Standard cells draw 26.3 mW, the macros 95.3 mW. Of the 1.61 mW of leakage, 1.55 mW is the macros'. The plan's
estimates (about 60 mW of SRAM clock energy, about 26 mW of standard cells and 33 mW of fixed estimates) hold to
within 0.4 mW.

The sign-off's own figures, in mW (the fixed estimates are in the macro share but not in the internal power):

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 10 10 10 10 10 10

   * - Release
     - power
     - internal
     - switching
     - leakage
     - clock
     - sequential
     - combinational
     - macro
   * - 1.4 (``p14``)
     - 121.55
     - 78.06
     - 8.88
     - 1.61
     - 7.08
     - 13.99
     - 5.18
     - 95.30
   * - 1.5 (``record-t1``)
     - 90.25
     - 48.14
     - 7.50
     - 1.61
     - 5.24
     - 10.28
     - 4.91
     - 69.81

In release 1.4 the SRAM clock pins split into 45.19 mW on core_clk (14 pins at 3.23 mW) and 15.13 mW on mac_clk (6 pins at 2.52 mW).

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

Changes
-------

Each change was chosen from the split above, and its figures come from the same split of the 1.5 layout.

- **Macro clock gates.** The 20 SRAM clock pins were the largest part, 60.33 mW, and every pin took both edges of
  every cycle. Each port now has a gate whose enable is its own access (design plan, Macro clock gates). The views
  charge an edge whatever the enables do, so this saving rests on the views and is an estimate: a compiled SRAM with
  its enable low draws much less than an access, and on silicon part of it is already saved by the enables.
- **Register blocks in the counters' region.** The qm region's gate is open in nearly every cycle of the workload,
  and the 2,228 flops of ``u_regs_qm`` and the 272 of ``u_regs_deq`` took every edge, though they change only on a
  register write (review row P4). Both blocks moved to the counters' region, whose gate opens for register accesses,
  counter events and resets alone.
- **Scan chains in leaf order.** 1,974 of release 1.3's 4,045 hold buffers padded shift paths between flops on
  different clock leaves, and they switch in functional mode too, since a scan input follows its neighbour's output.
  The chains are stitched again after the tree, leaf by leaf, with their ports, lengths and end units kept.
- **Still macro inputs: not done.** The activity table shows the macros' data and address pins costing almost
  nothing in the views, the bank write data moving only with a new cell and the FIFO write data at its write rate
  (review row P7). No change was made.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Trial
     - Change
     - Result
   * - ``t1`` (first)
     - macro gates and register blocks moved, chains restitched by leaf, macro branches balanced to 20 ps ahead of
       the middle
     - SIGNOFF FAIL: 90.29 mW and every goal met, but three chain-end registers outside the port skew (62.6 ps
       against 41.7 at SS) and hold 2.0 ps at FF. The macro branches had taken the regional bank branches' names,
       so the bank regions were never balanced (review row P6).
   * - ``t1`` (second)
     - macro branches named ``macro_PORT``, chain ends kept, the crossing of ``clock_gate_off`` listed
     - SIGNOFF PASS but for the record (run ``record-t1`` then recorded it): 90.25 mW
   * - ``tree-1``
     - the first tree stage, macro branches balanced to the registers' middle
     - setup 12.5 ps at the tree stage on a link write data bit padded by five hold buffers (review row P5)

Before and after
----------------

Release 1.4 is run ``p14`` and release 1.5 the second ``t1`` layout (run ``record-t1``), both at TT over the same
steady window of the locked workload at 833.3 ps.

.. list-table::
   :header-rows: 1
   :widths: 46 16 16 16

   * - Part
     - 1.4 (mW)
     - 1.5 (mW)
     - change
   * - SRAM clock pins
     - 60.33
     - 34.72
     - -25.61
   * - of which FIFO write (mac_clk), FIFO read
     - 15.13, 19.38
     - 12.37, 12.36
     - -2.76, -7.02
   * - of which link read, link write
     - 6.46, 6.46
     - 4.04, 1.95
     - -2.42, -4.51
   * - of which banks
     - 12.91
     - 4.01
     - -8.90
   * - flops
     - 13.99
     - 10.28
     - -3.71
   * - clock tree
     - 7.06
     - 5.18
     - -1.88
   * - other logic
     - 4.10
     - 3.78
     - -0.32
   * - hold buffers
     - 1.08 (4,045)
     - 1.14 (3,134)
     - +0.06
   * - other macro power, regional and macro gates
     - 1.99
     - 2.14
     - +0.15
   * - fixed macro estimates
     - 33.00
     - 33.00
     - 0
   * - total (``power_mw``)
     - 121.55
     - 90.25
     - -31.30 (-25.8%)

The qm region's flops and clock cells fell from 14.05 to 9.27 mW and the deq region's from 2.86 to 2.25 mW, with
``u_regs_qm`` and ``u_regs_deq`` at 0.00 mW in the counters' region. The gates' enables cover 31% of bank cycles, 64%
of FIFO read cycles and 82% of FIFO write cycles, as the plan estimated. Standard cells now draw 20.4 mW and the
SRAMs 69.8 mW, of which 33.0 mW are the fixed estimates and 34.7 mW the clock pins priced from the views.

By unit (the macros with their fixed estimates; cells without a unit in their name are the clock tree, repair and
hold buffers and most synthesised logic):

.. list-table::
   :header-rows: 1
   :widths: 40 16 16

   * - Unit
     - 1.4 (mW)
     - 1.5 (mW)
   * - ``u_fifo_ram`` (6 macros)
     - 41.48
     - 31.70
   * - ``u_bank_ram`` (4 macros)
     - 37.56
     - 28.78
   * - ``u_link_ram`` (2 macros)
     - 16.25
     - 9.33
   * - cells without a unit
     - 12.44
     - 10.25
   * - ``u_enqueue``
     - 3.38
     - 3.35
   * - ``u_regs_qm`` and ``u_regs_deq``
     - 3.64
     - 0.00
   * - ``u_queue_state``
     - 2.61
     - 2.62
   * - all other units
     - 4.19
     - 4.22

Hold buffers, by the project's census (``make hold-census``):

.. list-table::
   :header-rows: 1
   :widths: 50 16 16

   * - Class
     - 1.3 and 1.4
     - 1.5
   * - shift paths (SI pins)
     - 1,974
     - 572
   * - bank data and address inputs
     - 581
     - 426
   * - FIFO write inputs (mac_clk)
     - 778
     - 750
   * - rx inputs to mac_clk registers
     - 579
     - 808
   * - dequeue registers to tx outputs
     - 0
     - 238
   * - total
     - 4,045
     - 3,134

The rx and tx port paths took 467 more buffers, because the spread of the core and mac branches widened: delay
buffers on the trunk slowed every branch as they were added, and the counters' region ended 15 ps later than the
target of the first round. Area and power still fell.

Timing and area
---------------

Setup at SS is +48.8 ps (49.0 in release 1.3) and hold at FF +6.8 ps (11.6), the worst hold path now at bank 0's
write data. Cell area is 8,228.6 um2 against 8,301.18. core_clk insertion is 322.3 ps at SS at its latest flop (293.1
in 1.3) and the core_clk skew 53.6 ps, with the 14 core SRAM pins at 268.8 to 290.3 ps. mac_clk insertion is 199.4 ps
(147.9) and its skew 30.5 ps, the FIFO write pins 29 ps ahead of the registers. The macro gates' enables keep 114.2 ps
of setup at SS at worst (link write 0) and 120.2 ps of hold at FF.

Not checked
-----------

- The saving on the SRAM clock pins is priced from the views' 1.345 pJ an edge. A compiled SRAM's clock energy
  with its enable low is not known here, so the real saving may be smaller.
- Glitch power is left out by the sign-off's activity, as before.
- Power is measured on the locked workload only. A load with more register traffic opens the counters' region more
  often, and one with fewer bank reads keeps more gates closed.

Checks seen to fail
-------------------

Each check that this work added or changed was run once on a bad input:

- ``make hold-census`` on release 1.3's build: ``FAIL scan_hold 1974 limit 987``, and on the 1.5 build with the bound
  lowered to 400. It also fails on a census line it cannot parse and on a build without a routed database.
- The clock target check on release 1.3's final layout: every macro gate missing and ``macro clock pins behind a
  macro gate: 0 of 20``.
- The four-state power-up check on a copy of the 1.5 netlist whose bank 0 gate has an undriven enable:
  ``u_macro_gate_bank0.u_gate.u_icg.gate_check output unknown after the reset``.
- ``make power-split`` on a truncated instance table: ``the table adds to 0.07 mW, the sign-off reported 121.55 mW``.
- The planted fault ``macro_gate_misses_write`` fails the bench on the wrapper's assertion.

Release run
-----------

Run ``release-59ce470`` is ``make release`` in a clean export of commit 59ce470 beside a copy of the locked limits
and bench, with an empty build folder. It took 32 minutes, rebuilt the layout from the RTL to the same final DEF as
the second ``t1`` layout (sha256 d0042fd8...), and ended::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       6 of 6 items passed, 155 s
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS cirebon_ibuf: 31 passed; not applicable: frozen, antenna, levels
    PASS macro clock pins behind a macro gate: 20 of 20
    PASS scan_shift 16 chains, 10785 flops, 1062 shifts
    netlist: PASS power_up: outputs known from core_clk edge 3, mac_clk edge 3 and hclk edge 1, 7 gates open, 9 macro gates known
    floorplan check: clean, 55.4% placed, 10785 flops in 16 chains, 90 spare clusters of 1620 cells, 0 used, reach 17.7 um
    PASS scan_hold 572 limit 987 (hold buffers on shift paths in build/flow/hold_census)
    total 90.25 mW, fixed macro estimates included, as the sign-off reported

Every project check passed and make exited 0.
