Scan shift and power-up checks
==============================

Run ``checks-e4ccca6`` took a clean export of commit e4ccca6 through synthesis and global placement
(``make global_place`` with three threads, in a build folder of its own), then ran ``make scan-check`` on the
stitched netlist of that placement and ``make power-up-check`` on the RTL and the synthesized netlist. Both checks
run in the four-state simulator, with the kit's cell models copied for the three thresholds and the project's macro
models.

Scan shift
----------

The check traces every chain in the netlist from ``scan_in[i]`` through SI and QN, buffers and inverters to
``scan_out[i]``, and fails on a fork, a dead end, a loop, a chain that ends at another port, or a scan flop on no
chain. In shift mode, with the three resets held high, it then flushes a walking one, a walking zero and 256 random
bits through all 16 chains at once, from an all-unknown start. ``scan_out[i]`` must stay unknown for exactly the
traced length, and then repeat the stream, inverted where the traced inversions are odd, for all 320 bits::

    10576 scan flops, 10576 on 16 chains
    outside the chains: \u_core_reset_sync.meta_q$_DFF_PN0_ (DFFASRHQNx1_ASAP7_75t_R)
    ...
    chain  0  length  363  inverted 1  compared  320  mismatches    0  known early    0
    chain  3  length   97  inverted 1  compared  320  mismatches    0  known early    0
    PASS scan_shift 16 chains, 10576 flops, 1048 shifts

The check took 14 s, most of it in the trace. The final netlist of an earlier routed run (``backend-r8``, 10,528
flops, with its clock tree and hold buffers) passed in 15 s.

The simulation gives every flop output a delay of 50 ps in the copied models, so that a zero-delay clock tree of
uneven depth cannot race the shift. Both netlists also passed without it.

Power-up
--------

The bench starts the block from unknowns with idle ports: ``rx_valid`` and ``tx_credit`` low, the AHB bus idle, and
every payload input (rx data and header, AHB address, data and controls) unknown. ``core_rst_n`` and ``mac_rst_n``
are low for 32 ns and ``hrst_n`` for 4 hclk cycles from power-up. After 400 idle core_clk cycles it reads 13
registers over AHB, one or more in every gated region, and idles 50 cycles more. It checks:

- ``tx_valid``, ``tx_sop``, ``tx_eop``, ``tx_ce``, ``tx_bytes``, ``tx_port``, ``tx_prio`` and ``scan_out`` known
  from the 3rd core_clk edge, with ``tx_valid`` and ``scan_out`` at 0,
- ``pause_req`` at 0 from the 3rd mac_clk edge,
- ``ahb_hreadyout`` and ``ahb_hresp`` known from the 1st hclk edge, and 1 and 0 outside a transfer,
- ``tx_data`` known in any cycle with ``tx_valid`` high (it may be unknown otherwise),
- ``ahb_hrdata`` equal to the expected value, with an OKAY response, at the end of each read: ``FREE_CELLS`` 1024,
  ``CREDITS``, ``CONTROL``, ``ORPHANS``, ``TRUNCATED``, ``DROP[0]``, ``DROP[23]`` and ``MARK[0]`` 0, ``RESERVE``
  512, ``MIN_TH[0]`` 1024, ``WEIGHT[0]`` 9, ``PAUSE[23]`` 0x7FF and ``QUANTUM[0]`` 16,
- that each of the seven regional gates passes at least 4 clean rising edges while ``core_rst_n`` is low.

The last item is needed because the simulator takes a change from 0 to X as a rising edge. A gate whose enable is
unknown at power-up therefore delivers the reset in simulation, where a closed gate in silicon would not. A copy of
the RTL with every reset term taken out of the gate enables passed all 13 reads. With the edge count, it fails at
the dequeue and counter gates.

Both runs fail, in 1.7 s::

    rtl: miss at   441.310 ns: core_clk edge 441: unknown tx_bytes tx_port tx_prio
    rtl: FAIL power_up: misses 299
    netlist: FAIL power_up: misses 299

The outputs are known through reset and the idle time. At the first AHB access the dequeue gate opens, and
``tx_bytes``, ``tx_port`` and ``tx_prio`` load from the D4 stage of the read mux, which loads the issue queue's
oldest entry. The issue queue's entries have no reset, so the three outputs stay unknown, with ``tx_valid`` low, to
the end of the run. Every read returns its default. A copy of the read mux that loads these three registers with 0
when D4 holds no valid cell, as it already does for ``tx_sop`` and ``tx_eop``, passes on the RTL and on its own
synthesized netlist. The check stays in and fails until the RTL changes.

Runs on bad inputs
------------------

Each input was a temporary copy of the run's netlist or RTL.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Input
     - Outcome
   * - netlist, one SI in chain 14 tied low
     - trace fails: chain 14 stops after 170 flops, 552 flops on no chain. With the good chain table the
       simulation also fails: 149 mismatches, 170 known early.
   * - netlist, SI of the first flops of chains 2 and 3 swapped
     - trace fails: chain 2 ends at ``scan_out[3]`` and chain 3 at ``scan_out[2]``. With the good table the
       simulation fails on both chains.
   * - netlist, SE of one flop in chain 13 tied low
     - trace passes, simulation fails: 164 mismatches on chain 13
   * - netlist, one flop in chain 1 swapped for the falling-edge ``SDFLx1``
     - trace passes, simulation fails: 125 mismatches on chain 1
   * - good netlist, chain 0's length one short in the table
     - simulation fails: 131 mismatches on chain 0
   * - good netlist, chain 2's inversion flipped in the table
     - simulation fails: 320 mismatches on chain 2
   * - RTL with the read mux change above
     - passes, RTL and netlist
   * - the same, without the reset of ``tx_valid``
     - fails: ``tx_valid`` unknown from core_clk edge 3 to edge 36
   * - the same, without the reset of ``hresp_q`` in the AHB slave
     - fails: ``ahb_hresp`` unknown from hclk edge 1
   * - the same, without the reset of the free count in the free map
     - fails: ``FREE_CELLS`` reads 0x00000Xxx
   * - the same, without the reset terms in the gate enables
     - fails: the dequeue and counter gates pass no clean edge in reset

A missing simulator, netlist or file list also fails the checks (status 127, or a FAIL line of the script).

Not run
-------

- The two-state simulator. Both benches run in the four-state one only.
- Timing. Both simulations use zero-delay cells apart from the 50 ps at flop outputs, so shift hold and capture
  timing are left to sign-off.
- Capture through the functional logic in scan mode, and the scan flops' D paths.
- Other sizes than three priorities per port. The power-up bench stops at time 0 on a design of another size.
- The power-up check on a stitched netlist, where it leaves ``scan_out`` out. The figures above come from the
  synthesized netlist. One trial on the final netlist of ``backend-r8`` showed the same miss.
