ECO 1: refusal of user writes
=============================

ECO 1 turns release 1.0 into release 1.1: a write with ``ahb_hprot[1]`` low ends with the two-cycle ERROR response
and changes nothing. It is made on the routed release-1.0 database (final DEF 25722ca948862e96a5af67707bf2d33f),
which stays as it is. ``eco/rtl.patch`` and ``eco/bench.patch`` apply to a copy of the released RTL and bench under
``build/eco1/src``, which is synthesised again for the equivalence check, and ``flow/eco1.tcl`` edits the routed
database.

The patch
---------

The RTL reads ``ahb_hsize`` only in the slave's legal term, which needs ``ahb_hsize[1]`` high. Keeping that bit
only for privileged accesses or reads, ``hsize1 & (hprot1 | !hwrite)``, gives exactly the patched legal term, so the
netlist patch sits on the buffered size bit. The stage finds its nets by query from the three ports: the port buffer
of ``ahb_hsize[1]`` and its loads, the port buffer of ``ahb_hwrite``, and the unloaded port net of ``ahb_hprot[1]``.
It stops if any of them is not as expected. Before the first trial we set the estimate at three cells and six nets:
the port buffer of ``ahb_hprot[1]``, an inverter on the buffered write bit and an OA21 gate; three new nets, and the
buffered size bit, the buffered write bit and the ``ahb_hprot[1]`` port net, whose pins change. The goals of the ECO
configuration are twice that. The cell estimate was written down before the first trial. The net count was derived
from the same patch then and first written into the configuration after that trial, which gave the same figures.

.. list-table::
   :header-rows: 1
   :widths: 26 22 20 32

   * - Cell
     - Master
     - Location (um)
     - Role
   * - ``eco1_privileged_buffer``
     - BUFx2_ASAP7_75t_R
     - (4.320, 163.080)
     - port buffer of ``ahb_hprot[1]``, beside its pin, the master of the size bit's port buffer
   * - ``eco1_write_inverter``
     - INVx1_ASAP7_75t_R
     - (51.516, 163.890)
     - ``!hwrite`` from the buffered write bit
   * - ``eco1_refusal_gate``
     - OA21x2_ASAP7_75t_R
     - (51.138, 163.350)
     - ``hsize1 & (hprot1 | !hwrite)``, driving the former load of the size bit

The fill comes out, every released cell is set LOCKED, the new cells are legalised from their seeds (0.6 um at most)
and every released cell is set PLACED again before the fill goes back. The wires of the three changed nets are
destroyed, and an incremental global route and the detailed router route only those and the three new nets, in
about a second. No repair runs, because a repair could resize or move released cells. The stage stops instead if a
path through the new cells fails at either corner.

.. image:: ../doc/eco1_area.png
   :width: 720

.. image:: ../doc/eco1_gates.png
   :width: 480

The pictures (``make eco1-picture``) show the north edge from the ``ahb_hprot[1]`` pin (left) to the slave's decode
logic, and the two gates closer, with the new cells and every net that they touch highlighted.

Sign-off of the ECO
-------------------

``signoff/cirebon_ibuf-eco1.toml`` includes the locked limits and the part of the configuration that release 1.0
reads too. Its own entries are the patched copy's design description, the resynthesised patched RTL as the netlist
for ``equiv``, a ``[frozen]`` table that starts from the release's final DEF and keeps ports, pins, pin order, outline,
clock tree and placement, goals on the frozen figures, the unread-input list without ``ahb_hprot[1]``, the committed
1.1 views, and two planted faults of the new term (the term dropped, and the privilege taken from ``ahb_hprot[0]``).
Run ``eco1-record`` (``signoff run signoff/cirebon_ibuf-eco1.toml --record`` on the tree of commit 24781af, 21
minutes) gave SIGNOFF PASS with 31 checks passed, and wrote the ECO's main figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  goals        7 of 7 items passed
   PASS  faults       2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS cirebon_ibuf-eco1: 31 passed; not applicable: antenna, levels, record
   figures: cells_added=3 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=6

The release run ``release-1175053`` (``runs/release_1_1.rst``) repeated this sign-off under the release bars with
the final bench patch, which counts drops on every queue: SIGNOFF PASS with 32 checks, the record among them, and
the same frozen figures and final DEF. The project's checks on the ECO layout (``make eco1-checks``) passed: the clock targets at SS and FF, the SLVT share
(3,887 of 54,577 cells), the scan shift through all 16 chains of the ECO netlist (10,602 flops, 1,050 shifts), the
four-state power-up run with the patched RTL and the ECO netlist, and the floorplan check on the ECO placement
(clean, 56.0% placed). The hand-off of 1.1 read both standalone constraint files back at SS and FF without a fault,
and lists seven unread AHB inputs.

Paths through the ECO cells
---------------------------

``make eco1-handoff`` reports the worst paths through the new cells with the standalone functional constraints,
one corner a session (``timing_eco1_SS.rpt`` and ``timing_eco1_FF.rpt`` of the ECO's hand-off folder):

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 20 18

   * - From
     - setup at SS (ps)
     - hold at SS (ps)
     - setup at FF (ps)
     - hold at FF (ps)
   * - ``ahb_hprot[1]``
     - 583.9
     - 205.5
     - 828.7
     - 91.7
   * - ``ahb_hwrite``
     - 552.2
     - 227.7
     - 817.0
     - 100.5
   * - ``ahb_hsize[1]``
     - 609.3
     - 177.2
     - 840.5
     - 77.8

Every worst path ends at the slave's ``hresp_q`` (setup) or ``state_q[1]`` (hold). The worst setup path runs from
``ahb_hwrite`` through the port buffer, the new inverter and the OA21 gate, then the released decode logic:

.. code-block:: text

                     1375.0 1497.8 v input external delay
     4   11.6   45.5   58.1 1557.4 v input3626/Y (BUFx4_ASAP7_75t_R)
     1    0.7   23.7   22.4 1579.8 ^ eco1_write_inverter/Y (INVx1_ASAP7_75t_R)
     1    0.6   13.7   33.9 1613.7 ^ eco1_refusal_gate/Y (OA21x2_ASAP7_75t_R)
     1    0.6   10.1   11.2 1624.9 v _080840_/Y (INVx1_ASAP7_75t_R)
     ...
                            1951.6   data arrival time
                             552.2   slack (MET)

These reports come from the layout tool's timer without the sign-off's derates. The sign-off command's own slack
check judged the same paths among all others and passed.

Before and after
----------------

Release 1.0 figures are from run ``release-046449a``, ECO figures from run ``eco1-record``:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.0
     - ECO 1
   * - setup, func SS / shift SS
     - +119.1 / +811.4 ps
     - +119.1 / +811.4 ps
   * - hold, func FF / shift FF
     - +14.0 / +14.7 ps
     - +14.0 / +14.7 ps
   * - hold, shift SS
     - +32.5 ps
     - +33.0 ps
   * - core_clk insertion / skew (project check, SS)
     - 304.5 / 55.7 ps
     - 304.5 / 55.7 ps
   * - hclk mean arrival (sign-off, SS)
     - 116.94 ps
     - 116.78 ps
   * - static drop, VDD / VSS
     - 1.55% / 1.43%
     - 1.55% / 1.43%
   * - power at TT
     - 105.38 mW
     - 105.38 mW
   * - placed cells
     - 54,574
     - 54,577
   * - cell area
     - 8,109.19 um2
     - 8,109.41 um2
   * - wire length / vias
     - 458,240.7 um / 567,574
     - 458,295.2 um / 567,592
   * - synthesised cells / logic cells
     - 46,116 / 46,072
     - 46,023 / 45,966
   * - DRC, LVS, router
     - 0, clean, 0
     - 0, clean, 0
   * - coverage of lines / branches
     - 100% / 98.6%
     - 100% / 98.6%
   * - mutants caught
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20

The clock figures of the project's check are those of 1.0 to the tenth of a picosecond at SS and FF, except that
the earliest hclk sink reads 121.3 ps against 121.2 ps. The core_clk arrivals of the sign-off agree to 1e-8 ps. The
hclk arrivals moved by up to 0.16 ps, because the new wires near the slave add coupling to the hclk leaf nets there
(the extracted wire capacitance grew by 7.4 fF in all). The same shift makes the hand-off pick
``u_reg_bridge.held_address_q[6]`` in place of ``held_data_q[4]`` as the hclk reference register of the standalone
functional constraints, two registers whose mean arrivals differ by less than that. The synthesised counts differ
because the patched RTL is synthesised again; the ECO's netlist is the 1.0 netlist with the three cells, and
``equiv`` proved it equal to the new synthesis.

Not run
-------

- The bench runs of the patched copy were not run on the 1.0 layout, which does not have the change, and the 1.0
  runs of the released bench were not run on the ECO layout (the patched bench replaces them there).
- No antenna check ran on the new 47 um net from ``ahb_hprot[1]``, because ASAP7 has no antenna rules.
- The ECO stage runs no repair, so nothing fixed a slew or hold problem on the new nets. None was found: the
  sign-off's electrical and slack checks passed on them.
- ``make eco1-checks`` also writes the worst 20 endpoints of each path group of the ECO layout (``make paths``).
  Only their first lines were read for this record.
