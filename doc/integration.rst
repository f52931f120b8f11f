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
     - 1.2 GHz (833.3 ps) in release 1.2, 1.0 GHz in releases 1.0 and 1.1
     - From the chip PLL through the top spine, entering at the middle of the south edge. The block's insertion delay
       is at most 350 ps at every flop and macro clock pin, to match the neighbours built to 350 ps.
   * - mac_clk
     - 937.5 MHz
     - From the MAC group, asynchronous to core_clk. Insertion at most 350 ps.
   * - hclk
     - 400 MHz or slower
     - From the fabric, asynchronous to both.
   * - scan_clk
     - 100 MHz
     - From the test pin, used only in scan shift.

``scan_mode`` selects scan_clk at the three clock roots through plain AND-OR muxes, so it may change only while the
clocks are stopped.

Resets
------

``core_rst_n`` and ``mac_rst_n`` may be asserted at any time. ``hrst_n`` is sampled on hclk by the AHB slave like its
other inputs, so it must be asserted and released synchronously to hclk. Each reset is held low for at least its
minimum length: 32 ns and four hclk cycles for ``core_rst_n``, 32 ns for ``mac_rst_n``, and four hclk cycles for
``hrst_n``.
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

Every budget outside the block is the same delay, so at 833.3 ps the east side leaves the block 333.3 ps. The worst
slack of each interface is timed on the final layout of release 1.10 with its parasitics and the hand-off's standalone
functional file (``make boundary``, ``runs/boundary``): setup at SS and hold at FF, each counted from the file's
reference registers.

.. list-table::
   :header-rows: 1
   :widths: 22 10 9 9 25 25

   * - Interface
     - Clock
     - Outside (ps)
     - Inside (ps)
     - Worst setup at SS, wide and tall (ps)
     - Worst hold at FF, wide and tall (ps)
   * - rx inputs
     - mac_clk
     - 580
     - 486.7
     - 149.6 (``rx_port[1]``), 167.9 (``rx_port[1]``)
     - 24.8, 24.0
   * - ``pause_req``
     - mac_clk
     - 510
     - 556.7
     - 143.5, 217.8
     - 106.8, 66.5
   * - tx outputs
     - core_clk
     - 500
     - 333.3
     - 131.3 (``tx_valid``), 136.3 (``tx_data[100]``)
     - 38.3, 52.9
   * - ``tx_credit``
     - core_clk
     - 500
     - 333.3
     - 52.4, 95.2
     - 26.5, 28.5
   * - AHB inputs
     - hclk
     - 1,375
     - 1,125
     - 597.7, 498.5
     - 21.9, 17.3
   * - AHB outputs
     - hclk
     - 1,375
     - 1,125
     - 773.7, 836.9
     - 83.4, 59.3
   * - core_clk ``scan_in`` and ``scan_out``
     - core_clk
     - 500
     - 333.3
     - 59.2 and 96.6, 54.6 and 102.3
     - 18.9 and 42.0, 18.3 and 58.0

The standalone constraint files of the hand-off cannot measure the mean clock arrival, so each counts its budgets
from the clock pin of one reference register instead, the register nearest the mean at SS. ``make handoff`` picks
these registers on the final layout and writes them into the files, so they change with every layout. The table gives
them for release 1.10, with the means at SS and FF, from the same layouts. The FF column names the register nearest
the FF mean, which the files do not use.

.. list-table::
   :header-rows: 1
   :widths: 9 7 36 10 38

   * - Clock
     - Outline
     - Reference register of the files (clock pin), at SS
     - Mean at SS and FF (ps)
     - Register nearest the FF mean
   * - mac_clk
     - wide
     - ``u_ingress_fifo.rx_data_q[109]$_DFF_P_``
     - 223.4, 136.6
     - ``u_ingress_fifo.rx_data_q[148]$_DFF_P_``
   * - core_clk
     - wide
     - ``u_enqueue.stage[68]$_SDFF_PP0_``
     - 299.8, 200.1
     - ``u_enqueue.data[693]$_DFF_P_``
   * - hclk
     - wide
     - ``u_ahb_slave.hrdata_q[20]$_SDFFE_PP0P_``
     - 154.2, 99.5
     - ``u_reg_bridge.held_data_q[21]$_DFF_P_``
   * - scan_clk
     - wide
     - ``u_aqm.e4_product_high[18]$_DFF_P_``
     - 299.3, 199.2
     - ``u_queue_state.heads[3]$_DFF_P_``
   * - mac_clk
     - tall
     - ``u_ingress_fifo.rx_data_q[109]$_DFF_P_``
     - 244.3, 147.8
     - ``u_ingress_fifo.rx_data_q[111]$_DFF_P_``
   * - core_clk
     - tall
     - ``u_dequeue.credits[3]$_SDFF_PP0_``
     - 292.5, 190.9
     - ``u_regs_qm.xoff[230]$_SDFF_PP1_``
   * - hclk
     - tall
     - ``u_ahb_slave.hrdata_q[7]$_SDFFE_PP0P_``
     - 148.5, 96.1
     - ``u_reg_bridge.u_answer_sync.meta_q$_DFF_P_``
   * - scan_clk
     - tall
     - ``u_queue_state.pendings[104]$_DFF_P_``
     - 290.9, 189.2
     - ``u_enqueue.stage[79]$_SDFF_PP0_``

The Liberty views are written through ``constraints/views.sdc``, which reads the functional constraints without
their driving cell and removes every timing derate. The views carry neither, so the chip applies its own input drive
and on-chip variation to their arcs. They model functional mode only. Each corner's view is written in a session of
its own, with that corner's cell libraries alone.

Pins
----

Every pin stands where release 1.0 put it, on M4 along the east and west edges and on M5 along the north and south
edges, because the chip top is routed to those pins. The pin table ``flow/pins_release_1_0.txt``, which ``make
pin-table`` derives from release 1.0's LEF abstract, gives each pin's layer and rectangle, and the floorplan places
every signal pin from it. ``make pin_check``, part of every sign-off run, compares the hand-off abstract with the
table and fails on any difference. The die is 231.12 x 166.32 um. Release 1.0's pin placer put the pins within the
regions below, keeping 4 um free at each end of an edge.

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

At 833.3 ps (run ``signoff-record-fb8261f``, release 1.2's layout) the static drop is 1.70% (11.9 mV) on VDD and
1.56% (10.9 mV) on VSS. Both are worst over the FIFO column, at ``u_fifo_ram.g_macro[4].u_ram`` for VDD and
``u_fifo_ram.g_macro[2].u_ram`` for VSS. The analysis holds each net ideal at its 144 feed points. The same run gives
the block 121.2 mW at TT over the steady window of the workload run (4,521 to 8,527 ns), of which 95.3 mW is the
SRAMs' and 1.6 mW leakage. Release 1.0 (run trial-b) dropped 1.55% and 1.43% at 105.4 mW over its whole, lighter
workload run. The grid is the same in all three releases.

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
     - 742
     - ``scan_in[0]``
     - ``scan_out[0]``
     - no
   * - 1
     - core_clk
     - 736
     - ``scan_in[1]``
     - ``scan_out[1]``
     - no
   * - 2
     - core_clk
     - 736
     - ``scan_in[2]``
     - ``scan_out[2]``
     - no
   * - 3
     - core_clk
     - 736
     - ``scan_in[3]``
     - ``scan_out[3]``
     - no
   * - 4
     - core_clk
     - 736
     - ``scan_in[4]``
     - ``scan_out[4]``
     - no
   * - 5
     - core_clk
     - 737
     - ``scan_in[5]``
     - ``scan_out[5]``
     - yes
   * - 6
     - core_clk
     - 737
     - ``scan_in[6]``
     - ``scan_out[6]``
     - yes
   * - 7
     - core_clk
     - 737
     - ``scan_in[7]``
     - ``scan_out[7]``
     - yes
   * - 8
     - core_clk
     - 736
     - ``scan_in[8]``
     - ``scan_out[8]``
     - no
   * - 9
     - core_clk
     - 736
     - ``scan_in[9]``
     - ``scan_out[9]``
     - no
   * - 10
     - core_clk
     - 736
     - ``scan_in[10]``
     - ``scan_out[10]``
     - no
   * - 11
     - core_clk
     - 736
     - ``scan_in[11]``
     - ``scan_out[11]``
     - no
   * - 12
     - core_clk
     - 736
     - ``scan_in[12]``
     - ``scan_out[12]``
     - no
   * - 13
     - core_clk
     - 735
     - ``scan_in[13]``
     - ``scan_out[13]``
     - yes
   * - 14
     - mac_clk
     - 371
     - ``scan_in[14]``
     - ``scan_out[14]``
     - yes
   * - 15
     - hclk
     - 99
     - ``scan_in[15]``
     - ``scan_out[15]``
     - yes

The counts are release 1.3's, from the chain trace of its final netlist in run ``signoff-record-03ccfe1``, 10,782
flops in all with the 180 spare flops (10,602 in releases 1.0 to 1.2). The four reset synchroniser flops (two in ``u_core_reset_sync`` and two in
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

Spare cells
-----------

From release 1.3 the block carries clusters of spare cells, so that a later functional change can be made in metal
alone on the routed database, with the same cells in the same places. Each cluster holds 18 RVT cells:

.. list-table::
   :header-rows: 1
   :widths: 10 26 8 56

   * - Kind
     - Master
     - Count
     - Inputs as placed
   * - nand2
     - ``NAND2x2_ASAP7_75t_R``
     - 2
     - high net
   * - nor2
     - ``NOR2x2_ASAP7_75t_R``
     - 2
     - low net
   * - inv
     - ``INVx2_ASAP7_75t_R``
     - 3
     - low net
   * - and2, or2, xor2
     - ``AND2x2``, ``OR2x2``, ``XOR2x2``
     - 1 each
     - high net for and2, low net for or2 and xor2
   * - aoi22, oai22
     - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - low net
   * - ao22
     - ``AO22x2_ASAP7_75t_R``
     - 1
     - high net
   * - buf
     - ``BUFx2_ASAP7_75t_R``
     - 1
     - low net
   * - flop
     - ``SDFHx2_ASAP7_75t_R``
     - 2
     - D on the low net, SE on ``scan_en``, CLK on its region's clock, SI and QN in a chain
   * - tiehi, tielo
     - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - drive the cluster's high and low nets

The kit has no MUX2, so a mux is the AO22 with one of the inverters on its select. Instances are named
``spare_r<RR>_c<CC>_<kind>_<k>``, with the grid row RR counted from the south, the column CC from the west and k from
0 (for example ``spare_r03_c07_flop_1``). The tie nets are ``spare_r<RR>_c<CC>_hi`` and ``spare_r<RR>_c<CC>_lo``.

The clusters stand on a grid of 13 columns of 17.45 um and 10 rows of 16.20 um over the core (``spare_pitch`` 17 um).
Grid points on a macro, its halo or a bank channel mouth move to the nearest pair of rows that holds the cluster, or
are dropped when there is none within half a step. On this floorplan that leaves 90 clusters, 1,620 cells and 220 um2.
No point of the standard-cell rows is more than 18 um of Manhattan route from a cluster's centre (``spare_reach``).
The floorplan check of each layout reports its cluster count, its spare cells and its largest distance, and fails
above 18 um. It also counts the used and unused spares by kind and, for flops, by clock domain, with the used rule
of ``flow/spare_find.tcl``. An unused spare must keep every input on its cluster's tie net. A used spare must have
every input on a driven net and its output on a net that reaches a load, and a used flop keeps SI, SE and CLK.

Each spare flop takes the clock of the flops around it, which is one of these:

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - Domain
     - Clock
     - Where
   * - core_clk
     - the branch of a regional gate, ``u_cg_<region>.u_icg`` (bank0 to bank3, qm, deq, cnt)
     - everywhere except the two places below
   * - mac_clk
     - the output of ``u_mac_clock_mux.u_mux``
     - beside the FIFO column
   * - hclk
     - the output of ``u_hclk_clock_mux.u_mux``
     - where an hclk flop is the nearest flop to the cluster, and at least the cluster nearest the hclk flops'
       centroid

A spare flop is a sink of its branch of the tree, with the same insertion delay and skew targets as every other flop.
A flop behind a regional gate takes an edge only while that gate is open, so the change that uses it must lie inside
that region's enable. The flops sit in the scan chains of their own clock domain, so the chains of release 1.3 are
longer than those listed under Scan by their spare flops. Release 1.3 has 170 spare flops on core_clk, 8 on mac_clk
and 2 on hclk. The hclk pair is in cluster ``spare_r06_c02``, beside bank 0, because the AHB slave's flops lie among
the queue manager's and no cluster has an hclk flop as its nearest. A change in the hclk domain that needs more than
two flops needs new base layers.

Timing of a change
------------------

A spare cut into a path adds the existing driver's route out to the spare, the spare's own delay and the spare's route
back. At 18 um from a cluster one cut-in spare costs 64 to 87 ps at SS, and the XOR2 101 ps (design plan, Spare
cell reach). A metal-only change can neither resize nor buffer, so the rule is:

- A change may touch only cones whose endpoints have at least 100 ps of setup slack at SS on the release 1.3 layout.
- Two spares in series on one path, as on a mux select, need the sum of their costs. The change's own sign-off timing
  decides.

On the release 1.3 layout 180 core_clk endpoints have less than 100 ps of setup at SS (``make paths MARGIN_PS=100``):
36 in ``u_dequeue``, 36 in ``u_queue_state``, 32 in ``u_aqm``, 54 in the free maps, 10 in ``u_regs_qm`` and 12
elsewhere. Every other core_clk endpoint, and every mac_clk and hclk endpoint, has the margin.

To use a spare, the change moves its inputs from the tie net to the new nets and connects its output. An input left
on its tie net does not decide the output of a nand2, and2, nor2, or2 or xor2, so one input of these can be used
alone. On aoi22 and ao22 the pair that is not used must hold a 0 (one of its inputs on the low net), and on oai22 a 1
(one of its inputs on the high net). A spare flop keeps SI, SE and CLK: the change moves D from the low net and adds
loads to QN, which still drives the next SI of its chain. QN is the inverse of the stored bit, and an inverter of the
same cluster restores it. A constant is taken from the cluster's high or low net. The spares and their tie nets are
dont_touch in the database, so a change script clears that flag on what it rewires.

``flow/spare_find.tcl`` lists the nearest spares of one kind that are still unused, in a DEF that it reads with the
kit's LEF files. It takes the DEF, a point in um, a kind of the cluster and, for flops, a clock domain:

.. code-block:: sh

   SPARE_DEF=build/flow/6_final.def SPARE_X=120 SPARE_Y=40 SPARE_KIND=flop SPARE_CLOCK=core_clk SPARE_COUNT=3 \
       openroad -exit -no_init -no_splash flow/spare_find.tcl

On the final layout of release 1.3 (run ``signoff-record-03ccfe1``) this gives::

   170 unused flop spares on core_clk; nearest to (120.00, 40.00) um:
   instance                     master                        x        y  distance  clock
   spare_r02_c06_flop_0         SDFHx2_ASAP7_75t_R       113.24    42.52      9.29  core_clk u_cg_deq
   spare_r02_c06_flop_1         SDFHx2_ASAP7_75t_R       113.18    42.80      9.61  core_clk u_cg_deq
   spare_r02_c07_flop_0         SDFHx2_ASAP7_75t_R       130.68    42.52     13.21  core_clk u_cg_qm

Distances are Manhattan, from the point to the centre of each spare. A logic spare counts as used once any of its
outputs drives a net. A flop counts as used once its D has left the low net or its QN reaches anything but the next
SI or a ``scan_out`` port. Tie cells are always listed, with their net and its loads. The script fails when the DEF
holds no spare cells, when the kind is not one of the cluster's, and when no unused spare of that kind and domain is
left.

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
     - insertion delay and skew of each clock and each regional gate branch in functional mode, and from release 1.5
       each macro clock gate with the SRAM clock pins behind it
     - handoff
   * - ``readback_{func,shift}_{SS,FF}.rpt``
     - endpoints without a check when the standalone file is read on the final netlist
     - handoff

``make handoff`` fails when a standalone file, read back on the final netlist and SPEF, gives an error or a warning
or leaves an endpoint unconstrained. In run trial-b all four read-backs passed. The only endpoints listed are the
eight unread AHB inputs (``ahb_hburst``, ``ahb_hprot`` and ``ahb_htrans[0]``) and three synchroniser inputs that are
bounded by a ``set_max_delay`` from ``core_rst_n`` or ``mac_rst_n``. On the mainline layout ``ahb_hprot[1]`` is read,
so seven unread inputs are listed.

Tall outline
------------

From release 1.6 the block also comes in a tall outline, for port groups on the chip's north edge, where the MAC
group lies to the north and the packet pipeline to the south. It is a second layout of the same RTL, signed off
beside the wide outline, and both may stand in one chip. Its views carry the cell name ``cirebon_ibuf_tall`` in the
LEF, GDS, Liberty (library ``cirebon_ibuf_tall_SS`` and so on), netlist and SPEF, and are committed under
``views/tall``. In the GDS the layout's own via structures are named ``cirebon_ibuf_tall_`` and eight hexadecimal
digits of a digest of their own name, so that a library holding both outlines has no structure defined twice. The
kit's cells and the three SRAM macros keep their names. From release 1.7 every structure name of either outline's
GDS has 32 characters at most (26 in the tall GDS, 30 in the wide one), for strict GDS-II readers.

The die is 166.32 x 231.12 um (38,440 um2, as the wide outline), the core 162.0 x 226.8 um, 2.16 um inside. Only the
R0 placement was signed off. A mirrored placement would need its own timing and drop runs.

.. list-table::
   :header-rows: 1
   :widths: 9 8 33 50

   * - Edge
     - Layer
     - Ports
     - Span (um from the west or the south die edge)
   * - north
     - M5
     - ``rx_data``, then ``rx_bytes``, ``rx_sop``, ``rx_eop``, ``rx_port``, ``rx_prio``, ``rx_ect``, ``rx_valid``
     - 10.2 to 144.1, bits ascending from west to east in the FIFO macros' word order
   * - north
     - M5
     - ``pause_req``
     - 144.6 to 156.1
   * - south
     - M5
     - ``tx_data``, then ``tx_bytes``, ``tx_sop``, ``tx_eop``, ``tx_port``, ``tx_prio``, ``tx_valid``, ``tx_ce``,
       ``tx_credit``
     - 10.3 to 156.1, bits ascending from west to east
   * - west
     - M6
     - ``ahb_*`` in name order
     - 23.6 to 207.6, 2 um apart
   * - east
     - M6
     - ``scan_in``, ``scan_en``, ``scan_mode``, ``core_rst_n``
     - 75.5 to 111.6, 2 um apart
   * - east
     - M6
     - ``core_clk``, ``mac_clk``, ``hclk``, ``scan_clk``
     - 113.5, 115.5, 117.6 and 119.6, about the middle of the edge (115.56)
   * - east
     - M6
     - ``mac_rst_n``, ``hrst_n``, ``scan_out``
     - 121.5 to 155.5, 2 um apart

The west and east pins are on M6, since the bank and link macros, which block M4, stand flush with those edges along
most of their length. The pin table ``flow/pins_tall.txt`` was generated from the first signed-off abstract of the
tall outline, the floorplan places every signal pin from it, and the pin check holds each hand-off abstract to it.

The chip feeds the tall outline from its own checkerboard of 16 um microbumps at a 27 um pitch, six columns by eight
rows with 24 on each supply. As in the wide outline, the first bump stands 10.8 um from the rx edge and 13.5 um from
the clock edge, here at (152.82, 220.32) um, so that the array covers the FIFO macros under the north edge. The
grid is the same as the wide outline's.

Clock insertion at the pins of the tall layout of release 1.10, from ``clock_tree_{SS,FF}.rpt`` of its hand-off, in
ps:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Clock
     - SS min
     - SS mean
     - SS max
     - FF min
     - FF mean
     - FF max
   * - core_clk
     - 281.3
     - 316.0
     - 331.3
     - 178.7
     - 205.1
     - 220.7
   * - mac_clk
     - 192.2
     - 261.0
     - 263.5
     - 115.3
     - 157.6
     - 160.9
   * - hclk
     - 156.1
     - 159.3
     - 164.5
     - 99.1
     - 102.7
     - 105.6

core_clk arrives about 8 ps earlier than in the wide outline at SS (mean 316.0 against 324.2 ps). The difference changes
with each layout, so a chip that mixes both outlines on one spine must allow for it. The standalone constraint files
name the tall layout's own reference registers.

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

Release 1.2
-----------

Release 1.2 is the 1.2 GHz speed grade: release 1.1's function, with core_clk at 833.3 ps at SS and every other
target of release 1.0 held. It has a layout of its own, built afresh from the mainline RTL. For the chip this means:

- core_clk may run at up to 1.2 GHz. mac_clk, hclk and scan_clk, the resets and the traffic rules are unchanged, and
  the egress can take five cells in eight core_clk cycles (192 Gb/s).
- Every pin, the outline and the macro places are those of releases 1.0 and 1.1, so the chip's floorplan and its
  routes to the block stay as they are. The blockages of the abstract follow the new layout.
- The Liberty views carry the new layout's arcs, and the standalone constraints count the east budgets against
  833.3 ps, with the reference registers given above. The AHB pins keep release 1.1's arcs and budgets.
- core_clk insertion is 291.8 ps at SS at its latest pin (287 to 305 ps in the earlier layouts), within the 350 ps
  that the chip's neighbours are built to.
- Power rises to 121.2 mW at TT over the workload's steady window, and the drop to 1.70%.
- Release 1.2's views are those in ``views/`` at commit c7a279b, and ``make rebuild-1.2`` writes them again. The
  mainline's ``views/`` hold a later layout whose trunk has its planned width (the README says what changed), with the
  same pins and abstract.

Release 1.4
-----------

Release 1.4 is release 1.3 with ECO 2, made in metal alone on the routed 1.3 database: ``CONTROL`` bit 1 becomes
``ecn_off`` (interface document, Registers). The change rewires eleven spares (design plan, ECO 2), and every cell,
fill included, stays in its place. For the chip this means:

- Software that sets ``ecn_off`` turns marking into dropping on every queue at once, from the register window on.
  Packets already stored keep their mark. Software that wrote ones to the unused bits of ``CONTROL`` under 1.3 now
  turns ECN off, and must write 0 to bit 1. Releases 1.0 to 1.3 read bit 1 as 0 and ignore it.
- Pins, outline, macro places and the clock tree are those of release 1.3, and the LEF abstract is equal to 1.3's.
  ``make pin_check`` holds its 701 pins to release 1.0's.
- The Liberty views differ from 1.3's by 0.27 ps at most at SS (0.17 at TT, 0.12 at FF), in the last digits of the
  port arcs, because the extraction around the change moved. The standalone constraints are 1.3's, except that the
  core_clk reference register of the func file is ``u_enqueue.live_queue[18]`` in place of
  ``u_regs_deq.quantum[188]``, the register nearest the mean insertion on the new extraction.
- The spare flop that holds ``ecn_off`` stays in its scan chain, so the chains and their lengths are those of 1.3,
  but a stored pattern that covers the ECO's nets must be generated again.
- Spares left after ECO 2: 178 NAND2, 176 NOR2, 270 inverters, 89 AND2, 89 OR2, 90 XOR2, 90 AOI22, 90 OAI22, 88 AO22,
  90 buffers and 179 flops (169 on core_clk, 8 on mac_clk, 2 on hclk), from the floorplan check of the ECO layout.
  Clusters ``spare_r03_c03``, ``spare_r04_c03``, ``spare_r04_c04`` and ``spare_r03_c06`` have given cells to ECO 2.
- A respin of release 1.4 from its own masks cuts V1 to M5 (with M1's via pads), eight or nine masks. V5 and above
  and the supply grid are 1.3's.
- Release 1.4's views are those in ``views/release_1_4/`` at commit 970efd6, and ``make rebuild-1.4`` writes them
  again. After release 1.4 the mainline holds ``ecn_off`` in its RTL and will get a layout of its own.

Release 1.5
-----------

Release 1.5 is a fresh layout of the mainline with release 1.4's function, release 1.0's pins and outline, and every
target of release 1.3, built to recover power. For the chip this means:

- The function, the registers and the pins are those of release 1.4, and the LEF abstract is equal to 1.4's. The
  software sees no change: ``CONTROL.clock_gate_off`` now also holds the macro clock gates open.
- Power falls from 121.5 mW to 90.3 mW at TT over the workload's steady window. Most of the saving (25.6 mW) is the
  SRAMs' clock edges, priced from the SRAM views, which charge every edge whatever the enables do, so it is an
  estimate. The rest comes from the register blocks, which now take an edge only on a register access (5.4 mW with
  their regions' trees), and from fewer hold buffers. Standard cells draw 20.4 mW. With the same macro powers the
  static drop falls from 1.70% to 1.30% on VDD and from 1.56% to 1.19% on VSS.
- The Liberty views and the standalone constraints are new. core_clk insertion is 322.3 ps at SS at its latest pin
  (293.1 ps in 1.3 and 1.4), within the 350 ps that the chip's neighbours are built to, and the reference registers
  are named in the constraint files.
- ``clock_tree_{SS,FF}.rpt`` has a MACRO GATES table: each of the nine gates, its output arrival, its enable's slack
  and the SRAM clock pins behind it with their arrivals.
- The scan chains keep their 16 ports and lengths, but the flops between each chain's two end flops are in a new
  order, so stored patterns must be generated again.
- Spares: the 90 clusters keep their cells, all unused.

Release 1.7
-----------

Release 1.7 gives both outlines new layouts with less cell area and far fewer hold cells, from release 1.6's RTL,
bench, pins, outlines, macro plans, spare grids and clock structure. For the chip this means:

- The function, the registers, the pins and both LEF abstracts are those of release 1.6, and the software sees no
  change.
- Cell area falls from 8,228.6 to 8,006.0 um2 (wide) and from 8,263.3 to 8,046.6 um2 (tall). The goal of 7,900 um2
  is not met (``signoff/pending``). Hold cells fall from 3,134 to 596 and from 2,754 to 545. They are the kit's HB
  hold buffers now, one on each padded path.
- The FIFO's write clock pins land ahead of the mac_clk registers (171.7 ps against a latest register at 233.4 ps
  in the wide outline at SS), and the banks' clock pins ahead of the core_clk registers, so that their inputs meet
  the SRAMs' 50 ps hold without padding. The skew with the SRAM pins counted is 54.8 ps (core_clk) and 61.7 ps
  (mac_clk) wide, 56.7 and 66.3 ps tall, at SS. The latest core_clk pin is at 318.5 ps (wide) and 328.9 ps (tall).
- The Liberty views and the standalone constraints are new; the reference registers are named in the constraint
  files as before. Hold at FF inside the wide block is +1.1 ps by the sign-off (+6.8 in release 1.6), at bank 0's
  write data and two ungated registers, so a chip-level flow that reads the trunk as the sign-off does has little
  hold margin inside the block there.
- The scan chains keep their 16 ports and lengths, but the flops between each chain's two end flops are in a new
  order, so stored patterns must be generated again.
- In the GDS, the wide outline's vias keep their DEF names and the tall outline's own structures take a digest, so
  that no structure name is longer than 32 characters. The GDS carries no time stamps.
- Spares: 90 and 98 clusters with their cells, all unused, within the same reach.


Release 1.8
-----------

Release 1.8 gives both outlines new layouts from new RTL with the same function: register groups take their clock
through register gates in place of an enable mux on each flop, and the routed stages read the parasitics as the
sign-off does. The pins, outlines, dies, macro plans, spare grids, trunk, regional and macro gates and scan ports are
those of release 1.7. For the chip this means:

- The function, the registers and their reset values, the pins and both LEF abstracts are unchanged, and the
  software sees no change. Release 1.8's RTL is proven equal to release 1.7's with the clock gates read as enables.
- 477 register gates (``u_reg_gate_<field>``, ICGx3 in the layout) clock 6,666 of the 10,609 flops, each on its
  unit's clock: below a regional gate for 472 of them, on the mac_clk and hclk trees for the other five. The hand-off clock-tree report lists every register gate with its branch, its flops and
  their arrivals, and the clock-target check counts their flops as behind the regional gates (98.0%).
- Cell area falls from 8,006.0 to 7,391.0 um2 (wide) and from 8,046.6 to 7,352.0 um2 (tall), and power over the
  workload from 89.4 to 86.3 mW and from 90.1 to 86.8 mW.
- The latest core_clk pin is at 322.9 ps (wide) and 322.9 ps (tall) at SS, and the skew with the SRAM pins counted
  is 62.0 and 37.3 ps (core_clk), 67.1 and 68.6 ps (mac_clk).
- Hold at FF inside the block is +15.1 ps (wide) and +12.9 ps (tall) by the sign-off, and setup at SS +52.1 and
  +39.0 ps. The flow now extracts the routed block as the sign-off does, so the margins it repaired to are the
  sign-off's. Hold cells rose to 982 and 673 (596 and 545 in release 1.7), since the repair now sees the trunk's far
  branches as late as the sign-off does.
- Scan: the 16 chains keep their ports and lengths, the register gates pass the clock while ``scan_en`` is high, and
  the order of the flops inside each chain is new, so stored patterns must be generated again.
- Spares: 90 and 98 clusters with their cells, all unused, within the same reach.


Release 1.9
-----------

Release 1.9 repairs three egress defects of release 1.8 and gives both outlines new layouts of the repaired RTL. The
pins, outlines, dies, macro plans, spare grids, trunk, regional and macro gates and scan ports are those of release
1.8. For the chip this means:

- A truncated packet no longer holds up other packets. A stored packet leaves 4 cycles after its first credit after
  any truncation (release 1.8: 37 to 418 cycles), and with credits held it leaves within 16 mac_clk plus 8 core_clk
  cycles of its last cell.
- A truncated packet's cells leave ``len`` (and so ``pause_req``, ``LIMIT``, ``RESERVE`` and the average) in the
  core_clk cycle after the packet is closed, and return to ``FREE_CELLS`` whatever the credits do: one cell in two
  cycles while nothing can be sent, and within 9,600 core_clk cycles whatever the traffic (interface, Storage and
  truncation). A MAC that pauses on ``pause_req`` is no longer held off by cells that belong to no packet.
- A port keeps granting at one cell a cycle from a backlog of one queue for every ``QUANTUM`` from 1 to 1,023, and
  a port no longer waits a cycle after each grant.
- The registers, their reset values, the scheduling rules and the shares are unchanged. A port now moves and refills
  in the cycle in which it can be granted, so the order of packets of different priorities can differ from release
  1.8's within the same rules. A port whose several eligible queues have a small ``QUANTUM`` still idles between
  packets in release 1.9 (Release 1.10 repairs it).
- 223 more flops and 13 more register gates (490 in all). Cell area rises from 7,391.0 to 7,778.6 um2 (wide) and
  from 7,352.0 to 7,874.5 um2 (tall), and power over the workload from 86.3 to 86.5 mW and from 86.8 to 88.1 mW.
- The latest core_clk pin is at 336.5 ps (wide) and 343.7 ps (tall) at SS, and the latest mac_clk pin at 238.0 and
  274.5 ps. The skew with the SRAM pins counted is 61.1 and 49.1 ps (core_clk), 60.5 and 68.6 ps (mac_clk).
- Hold at FF inside the block is +14.9 ps (wide) and +15.0 ps (tall) by the sign-off, and setup at SS +36.6 and
  +36.3 ps. The boundary slacks and the reference registers of the standalone files are new (Timing at the
  boundary).
- Scan: the 16 chains keep their ports and lengths, and the order of the flops inside each chain is new, so stored
  patterns must be generated again.

Release 1.10
------------

Release 1.10 changes the scheduler alone and gives both outlines new layouts. The pins, outlines, dies, macro plans,
spare grids, trunk, regional and macro gates and scan ports are those of release 1.9. For the chip this means:

- A port sends one cell a cycle while it holds credits and stored packets at every ``QUANTUM`` from 1 to 1,023,
  however many of its queues and how many ports hold packets. Release 1.9 idled between packets where several
  queues of a port had small quanta (three queues at quantum 1 sent 960 cells of 64-cell packets in 1,164 cycles).
  Software may give any quantum that the shares call for.
- The registers, their reset values, the scheduling rules and the shares are unchanged, but for one case: a write of
  ``QUANTUM`` keeps the turns that a queue at or below zero still needs, not its deficit (interface, Registers).
  Quanta written while their queues are empty, as at start-up, behave exactly as before.
- 144 more flops (10,982) and the same 490 register gates. Cell area 7,864.2 um2 (wide) and 7,889.4 um2 (tall)
  against 7,778.6 and 7,874.5, and power over the workload 87.2 and 87.6 mW against 86.5 and 88.1. Static drop is
  1.29% (VDD) and 1.19% (VSS) wide, 1.30% and 1.61% tall.
- The latest core_clk pin is at 340.6 ps (wide) and 331.6 ps (tall) at SS, and the latest mac_clk pin at 242.2 and
  263.4 ps. The skew with the SRAM pins counted is 50.6 and 50.0 ps (core_clk), 71.0 and 70.6 ps (mac_clk).
- Hold at FF inside the block is +15.0 ps in both outlines by the sign-off, and setup at SS +36.0 (wide) and +36.8 ps
  (tall). The Liberty views and the reference registers of the standalone constraint files are new.
- Scan: the 16 chains keep their ports and lengths, and the order of the flops inside each chain is new, so stored
  patterns must be generated again.

Mainline after release 1.10 (not released)
-------------------------------------------

The mainline changes the write of ``QUANTUM`` alone and gives both outlines new layouts (commit 9d8591f); it is not
released, since the tall outline's record run and the release run have not ended (README). The pins, outlines,
dies, macro plans, spare grids, trunk, regional and macro gates and scan ports are those of release 1.10. For the
chip this would mean:

- A write of ``QUANTUM`` leaves the queue's deficit as it is, and every turn after its answer adds the new value
  (interface, Registers). Release 1.10 kept the turns that a queue at or below zero still needed, so its deficit
  moved at the write. Software that writes quanta while traffic flows gets the shares it asks for from the write on;
  quanta written while their queues are empty behave as before.
- Every mapped access, a write of ``QUANTUM`` included, is still answered within 4 to 12 hclk cycles. A write of
  ``QUANTUM`` whose data phase ``hrst_n`` abandons takes effect whole or not at all.
- 97 more flops (11,079) and 496 register gates. The quanta's register block is clocked from the dequeue's region.
  Cell area 8,358.6 um2 (wide) and 8,372.8 um2 (tall) against 7,864.2 and 7,889.4, and power over the workload
  87.6 mW (wide, run ``record-wide-862a75c``) against 87.2. Static drop in the wide outline is 1.29% (VDD) and
  1.19% (VSS).
- The latest core_clk pin is at 348.9 ps (wide) and 327.6 ps (tall) at SS, and the latest mac_clk pin at 224.2 and
  247.8 ps. The skew with the SRAM pins counted is 59.3 and 56.4 ps (core_clk), 53.5 and 53.0 ps (mac_clk).
- Hold at FF inside the block is +10.6 ps (wide) and +14.1 ps (tall) by the sign-off, and setup at SS +36.0 and
  +42.1 ps. The Liberty views and the reference registers of the standalone constraint files are new.
- Scan: the 16 chains keep their ports and lengths, and the order of the flops inside each chain is new, so stored
  patterns must be generated again.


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
