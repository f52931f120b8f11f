Closure trials: setup margin and static drop
============================================

The layout of record (run ``signoff-3ec6774``) met setup at func SS by 15.5 ps and drop by 0.28 points. Two trial
layouts, each built to GDS at eight threads in its own build folder and judged by the sign-off command with
``-D build=FOLDER``, found the causes and took both margins back. Trial-b is the layout of the later closure runs:
the build of commit 58f2dd9 gave a DEF with the same hash.

Worst paths before
------------------

``make paths`` (20 worst endpoints a path group, OpenROAD on the flow's own parasitics, func SS) on the layout of
record:

.. code-block:: text

   group     slack  data lvl  from (um)     to (um)       startpoint                              endpoint
   mac_clk    14.0   437   8    3.9, 130.0    0.0, 132.6  u_pause.running_q/QN                    pause_req[21]
   mac_clk    15.0   436   8    3.9, 130.0    0.0, 132.7  u_pause.running_q/QN                    pause_req[22]
   core_clk   57.5   766  19  159.4,  54.1  155.2,  52.3  u_free_map0.prefetch_valid/QN           u_queue_state.packets[149]/D
   core_clk   78.1   750  20   40.9,  64.4   37.3,  19.0  u_aqm.e3_slope[0]/QN                    u_aqm.e4_product_low[18]/D
   hclk      509.8   494   9   50.3, 166.3   50.1, 151.1  ahb_haddr[10]                           u_ahb_slave.hresp_q/D

All 20 worst mac_clk endpoints were ``pause_req`` outputs, 4 um from their flop, and no path had more than 4% of its
delay in wires. The full path of ``pause_req[21]`` showed five hold buffers (``hold8330``, ``hold8273`` to
``hold8275``, ``hold10118``) worth 160 ps at SS, one of them a BUFx2 driving 32 fF with a 247 ps slew. They were
added for the output hold check in shift mode. There the tester's reference is the mean scan_clk arrival, which
the core registers set at about 192 ps (FF), while scan_clk reached the mac_clk registers through their own short
tree at about 95 ps. The flow's timing of ``pause_req[21]`` at FF in shift mode read 25.9 ps of hold slack with the
buffers in place, so without them it would have failed by about 40 ps.

The core_clk paths are deep cones (16 to 24 levels) with both ends placed within 20 um. Neither a wire across the
die, a strap detour nor a macro pin was behind any of the 20 worst paths of any group.

Fixes
-----

- Trial-a (commit f5875db): delay buffers on the scan_clk inputs of the mac_clk and hclk clock muxes bring those
  trees to the core registers' middle arrival in shift mode (seven BUFx2 for mac_clk and nine for hclk in
  trial-b), and setup repair aims 40 ps past zero at placement, 30 after the tree and global routes, 25 in the ECO. Each scan port is
  now timed on its own chain's clock. A bound on the free maps was not needed: the bank address from a free map to
  its macro had about 500 ps to spare at SS (``report_checks`` from each ``prefetch_row`` register to the macro's
  ``addr_in`` pins: 497 to 541 ps).
- Trial-b (commit 7df483f): the drop map (``ir/VDD.voltage.csv`` binned at 10 um) put the worst drop at the FIFO
  macros' pins, 12 mV at FIFO macro 4, against 6 to 8 mV in the standard cells beside the column. About half of it
  lies between the M5 macro straps and the macros' 0.096 um M4 pin stripes. The M5 straps over the FIFO and link
  macros went from 0.408 to 0.6 um at the same 1.728 um pitch. On a copy of the routed layout with the grid
  rebuilt, OpenROAD's analysis with the sign-off command's powers and feed points read 1.55% for this change. M7
  straps over the FIFO column were tried the same way and cut the M4 to M5 vias, so they were dropped.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-3ec6774
     - trial-a
     - trial-b
   * - setup, func SS (ps)
     - +15.5
     - +72.2
     - +119.1
   * - worst setup path
     - ``u_pause.running_q`` to ``pause_req[21]``
     - ``u_aqm.e3_slope[4]`` to ``e4_product_low[18]``
     - ``u_aqm.e3_excess[3]`` to ``e4_product_low[17]``
   * - hold, func FF (ps)
     - +16.2
     - +13.8
     - +14.0
   * - static drop VDD / VSS
     - 1.72% / 1.58%
     - not run
     - 1.55% / 1.43%
   * - scan_clk port skew, shift SS (ps)
     - not read
     - not run
     - 25.3
   * - placed cells
     - 55,149
     - not run
     - 54,574
   * - power, TT (mW)
     - 105.3
     - not run
     - 105.4

Trial-a ran ``--only slack,clocks,electrical,constrained,crossings``, all passing. Trial-b ran every check: 28 passed
and ``record`` failed on the two figures that the fixes moved (setup slack 0.119 ns against the recorded 0.015, and
245 excepted endpoints against 253), as expected until the next run records them. Frozen, antenna, rebuilt, levels
and faults were not applicable.

Sign-off's worst lines of trial-b for each mode and corner:

.. code-block:: text

   setup/func/SS         0.11914 ns  u_aqm.e3_excess[3]/QN to u_aqm.e4_product_low[17]/D
   hold/func/SS          0.041983 ns u_enqueue.stage[7]/QN to u_enqueue.stage[8]/SI
   setup/func/FF         0.33034 ns  rx_port[0] to u_ingress_fifo.rx_port_select_q[0]/D
   hold/func/FF          0.013994 ns scan_in[5] to u_regs_qm.min_th[164]/SI
   output_hold/func/FF   0.059999 ns u_pause.g_sync[12].u_sync.sync_q/QN to pause_req[12]
   setup/shift/SS        0.81142 ns  core_rst_n to u_core_active_hclk_sync.meta_q/D
   hold/shift/SS         0.032451 ns ahb_hwdata[17] to u_reg_bridge.held_data_q[17]/D
   hold/shift/FF         0.014685 ns scan_in[5] to u_regs_qm.min_th[164]/SI
   output_hold/shift/FF  0.066237 ns u_pause.g_sync[12].u_sync.sync_q/QN to pause_req[12]

Not checked here: the project's own checks (clock targets, SLVT share, scan shift, power-up, floorplan check) ran on
neither trial; they run in the closure sign-off run.
