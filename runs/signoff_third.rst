Third whole sign-off run
========================

Run ``signoff-3ec6774`` is ``make signoff THREADS=8`` in a clean export of commit 3ec6774, placed beside the locked
limits so that the lock check compared them. It carries the completed crossing list, the bench's new ``ahb``,
``framing`` and ``backlog`` phases, and ``runs/signoff.csv`` from the recording pass of the second run. The layout
is that of the second run, rebuilt from the same RTL and scripts: the record check found all 28 main figures within
2% of it.

The verdict was SIGNOFF PASS, 29 checks passed, with frozen, antenna, rebuilt, levels and faults not applicable.
``make signoff`` exited 0: the hand-off views were written, and the clock targets at SS and FF, the SLVT share
(4.7%), the scan shift through 16 chains of 10,602 flops, the power-up run on the RTL and the final netlist, and the
floorplan check all passed.

Figures: setup slack +15.5 ps (func, SS), hold +16.2 ps, static drop 1.72%, 55,149 placed cells, 105.3 mW at TT,
mutants 26 of 30 and 18 of 20, coverage 99.6% of lines and 98.3% of branches. Margins are thin on setup, drop and
the all-modules mutation bar, as the README lists.
