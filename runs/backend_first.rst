First routed layouts
====================

Runs ``backend-r6`` to ``backend-r9`` took placed databases through the clock stage, routing, the ECO stage and the
final stage (``make backend_checks``, in build folders of their own). ``backend-r6`` ran the stages of commit
fa59d13 on the trial placement and read the functional constraints alone. ``backend-r7`` and ``backend-r7c`` ran the
same stages on the placement of commit 21c5f28 with the layout's two-mode constraints. ``backend-r8`` ran the stages
of commit 2448528 and ``backend-r9`` those of commit ece9e7c, both on the placement of commit 6eb57e1. The sign-off
figures come from ``signoff run --only`` on each run's DEF and GDS, with a copy of the configuration whose files
point at that run. The bench, power, IR drop and the logic checks were not run. The SRAMs have typical views only,
so every path through them is an estimate.

Shift-mode hold
---------------

``backend-r6`` met setup and hold in functional mode at every corner, but failed hold in shift mode::

    fail hold/shift/FF: -0.068968 ns, u_reg_bridge.request_toggle_q$_SDFFE_PP0P_/QN to
         u_reg_bridge.u_request_sync.meta_q$_DFF_P_/D; 50 of 26570 endpoints miss
    fail output_hold/shift/FF: -0.01915 ns, u_ahb_slave.hrdata_q[17]$_SDFFE_PP0P_/QN to ahb_hrdata[17]

In shift mode scan_clk reaches all three trees, and the core_clk tree is about 150 ps later than the mac_clk and
hclk trees, so the synchroniser inputs and the AHB outputs see the difference as hold. The stages only repaired
the functional paths. From ``backend-r7`` on, they read the layout's constraints, which time the shift paths in the
same session, and hold repair covers them. In ``backend-r7c`` sign-off's slack check passed all 42 items, shift
mode included.

Link macro pin access
---------------------

``backend-r7`` left 337 markers after detailed routing, and extraction then stopped on 49 shorts::

    [WARNING DRT-9910] 337 violations are left after 4 rounds; this layout does not close.
    [ERROR RCX-0577] 49 faults of the layout; no parasitics are kept.

All but four lay on M4 and M5 along the pin edge of ``u_link_ram0`` (x = 103.73 um), against its pins. The
macro's pins are 24 nm squares at its edge. At x = 103.734 um an M5 track (x = 103.752 um) crosses every pin, and
the router's vias onto them break the spacing to the next pins. In the trial floorplan the macro stood at
x = 102.222 um, 18 nm past a track, with no track over the pins, and routed clean. A keep-out of 4 um in front of the
pin edge changed nothing (338 markers). ``backend-r7c`` moved the macro 24 nm west, to the trial's offset from the
tracks, and the router then left only the four markers below. The macro position belongs to the floorplan, so the
fix is for the floorplan script. ``backend-r7c`` is an experiment on a moved macro and is not a deliverable. In the
placement of commit 6eb57e1 the macro stands at x = 99.198 um, at the trial's offset from the tracks, and
``backend-r8`` routed clean.

The four remaining markers are spacing between the obstructions of ``u_bank_ram1`` and ``u_bank_ram2``, which stand
14 nm apart. Sign-off's routing check does not count them.

Port buffer on scan_clk
-----------------------

In ``backend-r8`` sign-off's electrical check failed on one port::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_clk

The two-mode constraints make scan_clk a clock, and the placement's port buffering passes clocks over, so the port
drove the three clock muxes directly. The trunk script now puts a root buffer at the scan_clk pin, and in
``backend-r9`` the electrical check passed.

M6 width at the supply via stacks
---------------------------------

The DRC deck failed ``backend-r7c`` and ``backend-r8`` on one rule::

    fail rule/M6.W.2: 77 of 'Max. vertical width of M6 : 640nm' at (154.44, 26.88) in cirebon_ibuf,
         (197.64, 48.48) in cirebon_ibuf, (197.83, 59.28) in cirebon_ibuf and 74 more; stock blocks have none

The markers sit where the M8 supply straps cross the M5 straps. The grid joins them with a stack of 20 cuts a layer,
whose M6 landing pad is 1.574 um tall (``VIA56_20_1_80_80``). With ``-max_rows 6`` on that connection, a floorplan
run wrote a 0.454 um pad (``VIA56_6_1_80_80``). The deck was not run on it, and the grid's IR drop with fewer cuts
was not checked. The power grid belongs to the floorplan script.

Checks on bad layouts
---------------------

Both of the project's checks were run once on a layout made to fail them. With the 25 delay buffers in front of the
bank gates of ``backend-r6`` removed (the final database, re-timed on placement estimates), the clock check failed
on skew::

    FAIL core_clk skew_ps 114.3 limit 80 from u_free_map2.bitmap[14]$_SDFF_PP1_/CLK (212.1) to
         u_enqueue.count[12]$_DFFE_PP_/CLK, 11986 sinks of which 12 macro pins

With every cell of the final DEF of ``backend-r6`` swapped to its SLVT twin, the share check failed::

    FAIL slvt_share 1.000 limit 0.28 (62650 of 62650 cells)

Results
-------

=========== ==================== ===================== ===================== ======================== ======================= =========== ============== ===========
Run         Placement            Setup SS              Hold FF               core_clk insertion, skew mac_clk insertion, skew Gated share Router markers DRC
=========== ==================== ===================== ===================== ======================== ======================= =========== ============== ===========
backend-r6  trial                +93.6 ps              -69.0 ps (shift)      319.4, 27.9 ps           149.9, 6.2 ps           99.6%       4              not run
backend-r7  21c5f28              +60 ps (global route) +10 ps (global route) not reached              not reached             not reached 337            not run
backend-r7c 21c5f28, link0 moved +58.0 ps              +7.9 ps               311.6, 30.9 ps           151.4, 3.9 ps           98.3%       4              82 (M6.W.2)
backend-r8  6eb57e1              +70.5 ps              +5.6 ps               290.1, 22.3 ps           144.0, 4.7 ps           98.0%       4              77 (M6.W.2)
backend-r9  6eb57e1              +46.6 ps              +8.8 ps               290.0, 22.8 ps           144.1, 4.5 ps           98.0%       4              not run
=========== ==================== ===================== ===================== ======================== ======================= =========== ============== ===========

Setup and hold are sign-off's worst slack over both modes at SS and FF, on its own extraction. Router markers are
those left after detailed routing, and DRC counts the deck's markers outside the rules that stock blocks break. The
SLVT share was 4.5% in ``backend-r6`` and 4.7% in ``backend-r8`` and ``backend-r9``. Insertion and skew are the
project's clock check on the final DEF and the flow's extraction, at SS, late arrivals with the 5% derate.
``backend-r7`` stopped at the ECO stage, so its figures are those of the global route.
