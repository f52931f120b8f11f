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

The standalone constraint files of the hand-off cannot measure that mean, so each counts its budgets from the clock
pin of one reference register instead, the register nearest the mean at SS. ``make handoff`` picks these registers on
the final layout and writes them into the files, so they change with every layout. The table gives them for run
trial-b, whose layout is that of release 1.0 (the same final DEF). Each figure lies midway between the early and the late arrival, with the derates of the constraints and
the extracted parasitics.

.. list-table::
   :header-rows: 1
   :widths: 11 8 45 12 12 12

   * - Clock
     - Mode
     - Reference register (clock pin)
     - Mean at SS (ps)
     - Mean at FF (ps)
     - Reference at FF (ps)
   * - mac_clk
     - func
     - ``u_ingress_fifo.rx_data_q[6]$_DFF_P_/CLK``
     - 145.7
     - 99.0
     - 99.0
   * - core_clk
     - func
     - ``u_queue_state.packets[111]$_SDFFE_PP0P_/CLK``
     - 253.6
     - 166.1
     - 168.6
   * - hclk
     - func
     - ``u_reg_bridge.held_data_q[4]$_DFFE_PP_/CLK``
     - 114.3
     - 75.5
     - 74.8
   * - scan_clk
     - shift
     - ``u_counters.g_count[40].high_q[12]$_SDFFE_PP0P_/CLK``
     - 256.5
     - 167.7
     - 170.9

At SS each reference sits on the mean. At FF the same registers are on the mean for mac_clk, 2.5 ps late for
core_clk, 0.7 ps early for hclk and 3.2 ps late for scan_clk. A budget taken from the standalone files at FF is
therefore at most 3.2 ps away from one counted from the FF mean.

The Liberty views are written through ``constraints/views.sdc``, which reads the functional constraints without
their driving cell and removes every timing derate. The views carry neither, so the chip applies its own input drive
and on-chip variation to their arcs. They model functional mode only. Each corner's view is written in a session of
its own, with that corner's cell libraries alone.

Pins
----

Pins are placed by ``flow/pins.tcl`` from the macro positions, on M4 along the east and west edges and on M5 along
the north and south edges. The 4 um at each end of an edge stay free. The die is 231.12 x 166.32 um, and the LEF
abstract gives the position of every pin.

.. list-table::
   :header-rows: 1
   :widths: 9 8 33 50

   * - Edge
     - Layer
     - Ports
     - Span
   * - west
     - M4
     - ``rx_*``
     - beside the FIFO column, from 4 um below it to 2 um above it
   * - west
     - M4
     - ``pause_req``
     - from 4 um above the FIFO column to the north-west corner
   * - east
     - M4
     - ``tx_*`` outputs and ``tx_credit``
     - from the south-east corner to 2 um below bank B3
   * - north
     - M5
     - ``ahb_*``
     - from the north-west corner to 2 um short of the banks
   * - south
     - M5
     - ``core_clk``
     - the middle of the edge, within 1 um
   * - south
     - M5
     - ``mac_clk``, ``hclk``, ``scan_clk``, ``core_rst_n``, ``mac_rst_n``, ``hrst_n``, ``scan_mode``, ``scan_en``
     - 4 to 30 um west of the middle
   * - south
     - M5
     - ``scan_in``
     - from the south-west corner to 34 um west of the middle
   * - south
     - M5
     - ``scan_out``
     - from 4 um east of the middle to the south-east corner

Power
-----

The block's grid has rails on M1 and M2, straps on M5 and M6, and a top grid on M8 and M9 for each net:

- M5 straps of 0.12 um at a 5.4 um pitch, and M6 straps of 0.288 um at 10.8 um.
- M8 straps of 1.6 um at a 5.4 um pitch, two in every gap between the M6 straps, each dropping to M5 through a stack
  of six rows of cuts.
- M9 straps of 2.0 um at a 6.0 um pitch, 1.0 um apart between the nets.
- Over each FIFO and link macro, M5 straps of 0.6 um at a 1.728 um pitch, 0.264 um apart between the nets, tied
  down to the macro's M4 pins and up to M6 and M8. Over the link macros they start farther in, to keep clear of the
  pins on both edges.

The chip feeds the block from a checkerboard of 16 um microbumps at a 27 um pitch, eight columns by six rows, with
24 bumps on each supply. The first column stands over the FIFO macros at the west edge, which draw the densest
current. Each bump lands on the two M9 straps of its net that lie under it. The feed points that sign-off uses for
static drop are listed in the sign-off configuration. The block's own static drop is held to 2% of the supply at the
workload's power, so the chip's share of its IR budget comes on top of that. The SRAM powers assumed are 6 mW per
256x256, 1.5 mW per 128x64 and 1 mW per 32x46 macro, which are estimates.

In the sign-off run of trial-b the static drop was 1.55% (10.9 mV) on VDD and 1.43% (10.0 mV) on VSS. Both are
worst over the FIFO column, at ``u_fifo_ram.g_macro[4].u_ram`` for VDD and ``u_fifo_ram.g_macro[2].u_ram`` for VSS.
The analysis holds each net ideal at its 144 feed points. The same run gives the block 105.4 mW at TT.

Scan
----

Sixteen chains run at scan_clk, chain ``i`` from ``scan_in[i]`` to ``scan_out[i]``. Each stays inside one clock
domain, so there are no lockup latches. Chains 0 to 13 hold the core_clk flops, chain 14 the mac_clk flops and
chain 15 the hclk flops. The layout stitches them by location after global placement, so their order, and their
lengths by a few flops, change with every layout. Test patterns must be made from the final netlist of the layout
that is delivered.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 18 18 28

   * - Chain
     - Clock domain
     - Flops
     - Scan input
     - Scan output
     - Inverted at scan_out
   * - 0
     - core_clk
     - 730
     - ``scan_in[0]``
     - ``scan_out[0]``
     - no
   * - 1
     - core_clk
     - 724
     - ``scan_in[1]``
     - ``scan_out[1]``
     - no
   * - 2
     - core_clk
     - 724
     - ``scan_in[2]``
     - ``scan_out[2]``
     - no
   * - 3
     - core_clk
     - 724
     - ``scan_in[3]``
     - ``scan_out[3]``
     - no
   * - 4
     - core_clk
     - 724
     - ``scan_in[4]``
     - ``scan_out[4]``
     - no
   * - 5
     - core_clk
     - 726
     - ``scan_in[5]``
     - ``scan_out[5]``
     - no
   * - 6
     - core_clk
     - 724
     - ``scan_in[6]``
     - ``scan_out[6]``
     - no
   * - 7
     - core_clk
     - 724
     - ``scan_in[7]``
     - ``scan_out[7]``
     - no
   * - 8
     - core_clk
     - 725
     - ``scan_in[8]``
     - ``scan_out[8]``
     - yes
   * - 9
     - core_clk
     - 724
     - ``scan_in[9]``
     - ``scan_out[9]``
     - no
   * - 10
     - core_clk
     - 724
     - ``scan_in[10]``
     - ``scan_out[10]``
     - no
   * - 11
     - core_clk
     - 724
     - ``scan_in[11]``
     - ``scan_out[11]``
     - no
   * - 12
     - core_clk
     - 724
     - ``scan_in[12]``
     - ``scan_out[12]``
     - no
   * - 13
     - core_clk
     - 721
     - ``scan_in[13]``
     - ``scan_out[13]``
     - yes
   * - 14
     - mac_clk
     - 363
     - ``scan_in[14]``
     - ``scan_out[14]``
     - yes
   * - 15
     - hclk
     - 97
     - ``scan_in[15]``
     - ``scan_out[15]``
     - yes

The counts are from the stitching log of run trial-b, and a trace of its final netlist gives the same lengths,
10,602 flops in all. The four reset synchroniser flops (two in ``u_core_reset_sync`` and two in
``u_mac_reset_sync``) have asynchronous clears and are outside the chains.

ASAP7's scan flop (SDFH) has only a QN output, and each QN drives the next SI, so the stored value changes polarity
at every flop along a chain. A bit shifted in reaches ``scan_out`` inverted when its chain has an odd number of
flops. The inverter pairs that repair added on the shift paths cancel out.

The tester drives the two controls as follows:

- Shift: ``scan_mode`` and ``scan_en`` high. ``scan_mode`` turns the clock muxes of core_clk, mac_clk and hclk to
  scan_clk. ``scan_en`` is the test enable of the seven regional clock gates, which holds them open, and selects SI
  at every scan flop.
- Capture: ``scan_mode`` stays high and ``scan_en`` is low. The flops take D, and each regional gate follows its
  enable flop in ``u_gate_ctrl``. Those flops are on the core chains, so the loaded pattern decides which regions
  take the capture edge.
- ``scan_mode`` changes only with every clock stopped, as described under Clocks. The three resets are held high
  throughout.

The tester's budgets are in ``constraints/shift.sdc``. In shift mode every port is timed on scan_clk. Inputs may
arrive up to 2 ns after the scan_clk edge at the reference register given under Timing at the boundary, and
outputs are sampled 2 ns before the next edge. Both minimum delays are 0.

Sign-off times two modes, functional with both controls low and shift with both high, and no constraint file sets
up capture. The shift-mode timing still includes the D paths of the scan flops and the regional gate enables, all
on scan_clk, because the timer keeps a scan flop's D checks with SE held high. Paths between the three domains,
which are asynchronous in functional mode, get setup and hold checks there as single-clock paths. For run trial-b
we read the hand-off shift file back once more with ``scan_en`` held low, outside make and sign-off, and found the
same worst paths as in shift mode: 7,188 ps of setup slack at SS and 16.4 ps of hold slack at FF, with no endpoint
failing. Capture is therefore timed through the shift mode, though not as a mode of its own.

``scan_en`` is a constant in both modes, so its own path is not timed at sign-off. In a similar session on trial-b,
with the tester's 2 ns budget on ``scan_en``, its buffer tree reached every SE pin with 5,475 ps of setup slack at
SS and 196 ps of hold slack at FF. ``scan_mode`` is not timed either, and changes only with the clocks stopped.

The project's scan shift simulation (``make scan-check``) traces the chains in a stitched netlist and flushes a
walking one, a walking zero and a random stream through every chain, comparing each bit at ``scan_out`` with the
chain's inversion. It holds the functional clocks low and the three resets high. On the final netlist of trial-b
it passed, with 320 bits compared on each of the 16 chains and no mismatch.

Hand-off files
--------------

``make handoff`` writes the hand-off from the final layout into the ``handoff`` folder of the build
(``build/flow/handoff`` by default). ``make views`` runs it and copies the LEF, Liberty and constraint files into
``views/``, where they are committed. The GDS, netlist and SPEF are not committed. Every sign-off run rebuilds the
views and compares them with the committed ones, so ``views/`` must be refreshed whenever the layout changes.

.. list-table::
   :header-rows: 1
   :widths: 34 48 18

   * - File
     - Contents
     - Make target
   * - ``cirebon_ibuf.gds``
     - layout of the final database, with the cell and macro layouts merged in
     - handoff
   * - ``cirebon_ibuf.v``
     - final netlist, with the scan chains and the clock tree
     - handoff
   * - ``cirebon_ibuf.spef``
     - parasitics extracted from the final layout
     - handoff
   * - ``cirebon_ibuf.lef``
     - abstract with pins and blockages
     - views
   * - ``cirebon_ibuf_SS.lib``, ``cirebon_ibuf_TT.lib``, ``cirebon_ibuf_FF.lib``
     - timing views of functional mode, one for each corner
     - views
   * - ``cirebon_ibuf_func.sdc``, ``cirebon_ibuf_shift.sdc``
     - standalone constraints of each mode, with the budgets counted from the SS reference registers
     - views
   * - ``timing_{func,shift}_{SS,FF}.rpt``
     - timing by path group, worst paths, regional gate enables, port budgets, and slew, capacitance and fanout
       violations
     - handoff
   * - ``clock_tree_{SS,FF}.rpt``
     - insertion delay and skew of each clock and each regional gate branch in functional mode
     - handoff
   * - ``readback_{func,shift}_{SS,FF}.rpt``
     - endpoints without a check when the standalone file is read on the final netlist
     - handoff

``make handoff`` fails when a standalone file, read back on the final netlist and SPEF, gives an error or a warning
or leaves an endpoint unconstrained. In run trial-b all four read-backs passed. The only endpoints listed are the
eight unread AHB inputs (``ahb_hburst``, ``ahb_hprot`` and ``ahb_htrans[0]``) and three synchroniser inputs that are
bounded by a ``set_max_delay`` from ``core_rst_n`` or ``mac_rst_n``. On the mainline layout ``ahb_hprot[1]`` is read,
so seven unread inputs are listed.

Release 1.1
-----------

Release 1.1 is release 1.0 with one change, made as an ECO on the routed 1.0 layout: the slave refuses a write with
``ahb_hprot[1]`` low (a user write) with the two-cycle ERROR response, and the write changes nothing. Reads are
unchanged for both values, and ``ahb_hprot[0]``, ``ahb_hprot[2]`` and ``ahb_hprot[3]`` stay unread. The interface
document gives the rule. For the fabric and its software this means:

- The fabric must carry the master's HPROT to the block. A fabric that ties ``ahb_hprot`` low, which release 1.0
  allowed, can write no register of the port group under 1.1. A master without HPROT must drive 4'b0011, the usual
  AHB-Lite default, if it is to write the registers.
- Register writes must come from privileged software. A user write ends with a bus error, which software sees as
  such only if the fabric does not post the write: a bridge that answers a bufferable write with OKAY before the
  slave does hides the refusal.
- User reads still clear the clear-on-read counters (``DROP``, ``MARK``, ``ORPHANS``, ``TRUNCATED``), as in 1.0.
- ``ahb_hprot[1]`` now has the AHB input budget and setup and hold arcs to hclk in the Liberty views, and a larger
  pin capacitance (its port buffer). The hand-off of 1.1 lists seven unread AHB inputs (``ahb_hburst``,
  ``ahb_hprot[0]``, ``ahb_hprot[2]``, ``ahb_hprot[3]`` and ``ahb_htrans[0]``).
- Pins, outline, clock tree and every 1.0 cell are unchanged, so the LEF abstract and the chip's floorplan stay as
  they are. The 1.1 views are committed in ``views/release_1_1/`` of commit 1175053, and ``make rebuild-1.1`` writes
  them again under ``build/releases/1.1/build/eco1/handoff``.

Mainline
--------

The mainline holds release 1.1's function in its own RTL and has a layout of its own, built afresh at 1.0 GHz with a
skew bound on the tree builder. It is no release. Its outline, macro places and pin regions are those of both
releases, and its views in ``views/`` have the same ports and arcs as release 1.1's, with the mainline's own
figures. The pin placer puts each pin within its region from the placement it is given, so 424 of the 701 pins
stand up to 49 um from their release positions, and the mainline's LEF abstract differs from the releases'. The figures of these notes that name run trial-b are those of the release 1.0 layout. The mainline's are in
the README and in the record of its layout.

Signed off and estimated
------------------------

The sign-off command checks the final layout of one full build. It times functional and shift mode at SS and FF
with extracted parasitics and 5% OCV, including the port budgets, slew, capacitance and fanout. It also checks DRC,
LVS, the static drop of both rails and power. The TT Liberty view is written for the chip's use, and the block is
not timed at TT.

These inputs are estimates, and so is every figure that rests on them:

- The SRAM macros have typical timing views only. They are used at SS and FF with a 10% derate, twice the cell
  derate, so every path into or out of a macro is an estimate.
- The macro powers in the power and drop analysis are the specification's figures given under Power.
- The bump array and its feed points are our assumption of the chip's.
- Power and drop use the activity of the testbench's workload run, not of traffic on the chip.
