First clock trunk
=================

Runs ``cts-r1``, ``cts-r2`` and ``cts-r3`` took one placed database of the RTL (the trial placement of the queue
manager and periphery, 54,471 synthesized cells) through drafts of the clock stage that commit fa59d13 holds.
Arrivals are at the slow corner with the 5% late derate, on wires estimated from the placement with clock wires at
M5's resistance. Nothing was routed.

Trunk through the mux
---------------------

In ``cts-r1`` the scan clock mux drove the trunk buffer at the centre of the taps, which fed a tap buffer beside each
gate. The path to a bank gate's clock pin read::

    clock_root/Y (BUFx16f_ASAP7_75t_SL)          19.0   24.8
    u_core_clock_mux.u_mux/Y (AO22x2_ASAP7_75t_SL) 57.2   82.0   18.8 fF
    clock_trunk/Y (BUFx24_ASAP7_75t_SL)          63.3  145.3   61.8 fF
    clock_tap_bank0/Y (BUFx12f_ASAP7_75t_SL)     32.2  177.5

so 177 ps were spent before the gates against a budget of about 100. The mux's AO22 cell was slow into the 80 um
of wire up to the trunk buffer, and the tap buffers added a stage without need. The balance loop also raised its
own target: a branch that overshot by half a delay buffer made every other branch chase it, and the bank branches
took 15 delay buffers in a row.

The trunk now has a driver beside the mux, which takes the wire up to the trunk buffer, and the trunk buffer feeds
the gates' clock pins directly. The balance target is fixed in the first round.

SRAM clock pins
---------------

In ``cts-r2`` the SRAMs' clock pins were taken off their nets before the tree and hung afterwards, each on a buffer
of its own fed from the net above the nearest leaf buffer of its domain. The ungated branch then spread over 59 ps::

    clock balance round 0: ungated  early  215.6 late  274.4

since the SRAM buffers drove 25 fF pins over long wires and sat 10 to 40 ps behind the registers of the same
depth. In ``cts-r3`` the SRAM pins stayed on their nets as sinks of the ungated and mac_clk trees, and the tree
builder balanced them with the registers::

    clock balance round 0: ungated  early  260.3 late  273.1
    u_fifo_ram.g_macro[0].u_ram/rclk 296.2 ... u_fifo_ram.g_macro[5].u_ram/rclk 307.2 (registers 294.5 to 307)

The SRAMs are therefore no longer disconnected. The trap that the disconnection avoids, a separate SRAM tree
clocked well before the registers, was not seen with this tree builder.

Results
-------

====== ===================== ============ ======================= =========== ===============
Run    Change                To the gates Branch middles, round 0 Delay cells Setup, hold
====== ===================== ============ ======================= =========== ===============
cts-r1 mux drives the trunk  177 ps       257 to 350 ps           68          +15.9, +10.2 ps
cts-r2 driver beside the mux about 125 ps 207 to 300 ps           28          +48.1, +10.1 ps
cts-r3 SRAMs stay as sinks   about 125 ps 207 to 300 ps           29          +25.7, +10.2 ps
====== ===================== ============ ======================= =========== ===============

Setup and hold are the placement estimates after the stage's repairs, at both corners. After ``cts-r3`` the eight
branch windows lay between 291.6 and 311.2 ps. The fast corner, routing and extraction were not run in these runs.
