First whole sign-off run
========================

Run ``signoff-e6cdae6`` is ``make signoff THREADS=8`` in a clean export of commit e6cdae6, in a folder of its own
(no sibling lock folder, so the lock check printed N/A). The flow took under ten minutes from synthesis to GDS, and
the sign-off command 20 minutes, after which the hand-off views and the project's own checks ran. The SRAMs have
typical views only, so every timing, power and drop figure that rests on them is an estimate.

Verdict
-------

The command gave SIGNOFF FAIL with 22 checks passed. The failures::

    FAIL  bench        fail clock/scan_clk: period_ns is 10.0; no run toggled it (null says so)
    FAIL  crossings    fail unlisted/func: 117 crossings with no [[crossing]] entry
    ERROR mutants      with no mutant on, run test=workload of cirebon_ibuf_tb does not pass on the RTL as Yosys
                       reads it: BENCH FAIL at 142.500 ns: packet 6 cell 2 data differs
    FAIL  slack        fail hold/shift/FF: -0.002003 ns, scan_in[10] to u_queue_state.averages[263]/SI
    FAIL  ir           fail drop/VDD: 15.166 % (at most 2), 106 mV at u_fifo_ram.g_macro[2].u_ram
                       fail drop/VSS: 17.867 % (at most 2), 125 mV at u_fifo_ram.g_macro[4].u_ram
    ERROR record       runs/signoff.csv has no row for cirebon_ibuf

Passed: placement, size, structure, grid, design, macros, equiv, coverage (99.6% of lines, 98.3% of branches),
parasitics, electrical, corners, lvs, routing (0 router violations), gatesim (24 runs), rtl, power, drc (0
violations beyond the stock classes), constrained, clocks, exceptions, sdc and goals.

The project's own checks all passed: clock targets at SS and FF, SLVT share (5.5%), the scan shift through all 16
chains on the final netlist, the four-state power-up run on the RTL and the final netlist, and the floorplan check.

Diagnosis and fixes
-------------------

- bench: the bench did not toggle scan_clk while design.json gave it a period. The bench now runs scan_clk in every
  run with scan_mode low, which also shows that the clock muxes ignore it.
- crossings: none were listed yet. The configuration now names the synchronised pointer, pause bits and toggles, the
  three reset ports, the bridge's held access and read word, and the chain ends at scan_out, each with its reason.
- slack: sign-off's extraction read 2 ps less hold than the flow's on a scan_in path in shift mode at FF, where the
  capture flop is clocked 29 ps after the mean arrival that the port budget counts from. The ECO stage now repairs
  hold to 15 ps instead of 5.
- ir: the drop is worst at the six FIFO macros on the west edge, and the standard cells drop 28 to 57 mV elsewhere.
  Sign-off adds the specification's macro powers to the macros' own Liberty power, so the twelve macros draw
  87.6 mW of the 105 mW total, and each FIFO macro about 6.4 mW. The macro grid joins the macros' M4 pins only to M5,
  and the 0.12 um M5 straps at a 10.8 um pitch carry the cells' current to the M8 stacks. The grid is being redesigned.
- mutants: the reading of the RTL that the mutation check builds fails the workload run, while the RTL, the
  synthesised netlist and the final netlist pass it. The cause is being searched.
- record: a row is written by the next whole run with ``--record``.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - SS
     - FF
   * - Setup slack, func
     - +108.7 ps
     - +289.7 ps
   * - Hold slack, func
     - +24.4 ps
     - +0.4 ps
   * - Hold slack, shift
     - +20.8 ps
     - -2.0 ps
   * - core_clk insertion, skew (own check, 5% derate)
     - 292.2, 20.2 ps
     - 193.9, 20.7 ps
   * - mac_clk insertion, skew
     - 147.7, 4.8 ps
     - 100.3, 5.3 ps

Placed cells 53,536, utilisation 55.7%, die 231.12 x 166.32 um, power 105.1 mW at TT with the workload run's
activity, 98.0% of core_clk flops behind a regional gate, every gate enable with at least 619 ps of setup and 100 ps
of hold slack.
