Integration notes
=================

One ``cirebon_ibuf`` sits in each of the eight port groups, between the group's MAC block and the packet pipeline.
These notes list what the chip around it must provide and what it can rely on. Port behaviour is in the interface
document.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Clock
     - Frequency
     - Requirement
   * - core_clk
     - 1.0 GHz
     - From the chip PLL through the top spine, entering at the middle of the south edge. The block's insertion delay
       is at most 350 ps at every flop and macro clock pin, to match the neighbours built to 350 ps.
   * - mac_clk
     - 937.5 MHz
     - From the MAC group, asynchronous to core_clk. Insertion at most 350 ps.
   * - hclk
     - 400 MHz
     - From the fabric, asynchronous to both.
   * - scan_clk
     - 100 MHz
     - From the test pin, used only in scan shift.

``scan_mode`` selects scan_clk at the three clock roots through plain AND-OR muxes, so it may change only while the
clocks are stopped.

Resets
------

Each reset may be asserted at any time and held for at least its minimum length: 32 ns for ``core_rst_n`` and
``mac_rst_n``, and four hclk cycles for ``hrst_n``, which must be released synchronously to hclk as AHB requires.
The packet pipeline must share ``core_rst_n``. After the reset it returns its receive-buffer size in credits, since
the block's credit count starts at 0 and the block assumes no buffer size. The MAC group needs no reset ordering: a
packet cut by a reset is never sent, and the interface document gives the edges after each release from which cells,
credits and AHB transfers are taken.

Traffic
-------

The MAC group must keep packets at 64 cells (2,048 bytes) or fewer, with at least two cells each. A longer packet is
truncated and never sent. One cell is taken in every mac_clk cycle with no back-pressure. The pipeline sees whole
packets, one cell per core_clk cycle at most and one cell per credit, and may hold at most 1,023 credits outstanding.

Timing at the boundary
----------------------

Port budgets count from the mean clock arrival at the block's port registers: rx inputs 580 ps and ``pause_req``
510 ps of mac_clk, tx outputs and ``tx_credit`` 500 ps of core_clk, and AHB inputs and outputs 1,375 ps of hclk. The
block assumes a ``BUFx4_ASAP7_75t_R`` drive on its inputs and 5 fF on its outputs.

Power
-----

The block's grid has rails on M1 and M2, straps on M5 and M6, and a top grid on M8 and M9 for each net:

- M5 straps of 0.12 um at a 5.4 um pitch, and M6 straps of 0.288 um at 10.8 um.
- M8 straps of 1.6 um at a 5.4 um pitch, two in every gap between the M6 straps, each dropping to M5 through a stack
  of six rows of cuts.
- M9 straps of 2.0 um at a 6.0 um pitch, 1.0 um apart between the nets.
- Over each FIFO and link macro, 0.408 um M5 straps at a 1.728 um pitch, tied to its M4 pins and up to M8.

The chip feeds the block from a checkerboard of 16 um microbumps at a 27 um pitch, eight columns by six rows, with
24 bumps on each supply. The first column stands over the FIFO macros at the west edge, which draw the densest
current. Each bump lands on the two M9 straps of its net that lie under it. The feed points that sign-off uses for
static drop are listed in the sign-off configuration. The block's own static drop is held to 2% of the supply at the
workload's power, so the chip's share of its IR budget comes on top of that. The SRAM powers assumed are 6 mW per
256x256, 1.5 mW per 128x64 and 1 mW per 32x46 macro, which are estimates.

Scan
----

Sixteen chains, each inside one clock domain, run from ``scan_in[i]`` to ``scan_out[i]`` at scan_clk with
``scan_mode`` and ``scan_en`` high. The four reset synchroniser flops are outside the chains.
