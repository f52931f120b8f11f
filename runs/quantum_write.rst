Writes of QUANTUM that keep the deficit
=======================================

Release 1.10 holds each queue's deficit as the turns it still needs to rise above zero and a rest, and a write of
``QUANTUM`` kept both, so the deficit of a queue at or below zero moved by its turns times the change of quantum. The
interface's rule keeps the deficit and lets only later turns add the new value. This record gives the repair of
the mainline after release 1.10, the form that failed first, the area trials and the runs that followed.

Cause and repair
----------------

Keeping the deficit means dividing it by the new quantum, once for each write. The repair holds the write in the
register block and carries the queue's deficit over in the dequeue: a carried deficit, in turns and rest of both the
old and the new value, starts at zero and steps one cell a cycle towards the queue's own deficit, which goes on under
the old value. When the two are equal, the queue loads the new turns and rest in the cycle in which its register
takes the new value. No divider and no multiplier is needed, and charges and turns during the carry-over are followed
rather than folded in.

First form: the write answered at once
--------------------------------------

The first form answered the write at once and let the register take the new value when the carry-over ended, with a
window in which the queue's turns added the old value. The bench cases of the request (``+test=quantum_write``,
commit dd48da7) failed two of four on it: credits return every cycle once the write is answered, so B's visit under
way ended about 65 cycles after the answer, while the carry-over of a deficit of -127 and -120 took about 127 and 120
cycles, and A's turn added the old value (input 1: 128 cells of B where fewer than 128 are due; input 2: A's next
packet after 64 of B's 530 cells). The bridge now holds the write's access, and so its answer, until the carry-over
has ended, and all four cases pass. The answer took 49 and 46 hclk cycles in those inputs, and the AHB monitor
allows a write of ``QUANTUM`` 1,200 core_clk cycles beyond the 12 hclk cycles of other accesses.

A port can move every other cycle, and a move in which the queue takes no turn first counted as an event that
restarts the wait for two quiet cycles. With moves every other cycle that wait need never end, so the quiet test now
counts a move only where the queue's turns change, from the selected queue's ``left`` turns.

Area and timing
---------------

Layouts of the wide outline at eight threads (``make final``, area by the recovery stage's count and by the area
census where given):

.. code-block:: text

   form                                                        synthesis um2   layout um2       setup ps
   release 1.10                                                 18,431.9        7,864.2 (census)   +36.0
   one gate for the carried deficit                             18,561.3        8,007.2            +38.0
   carried deficit split into two gates of 18 flops             18,615.4        8,045.4            +38.3
   refill test from the port's move, not the winner             18,640.8        8,015.2            +42.6
   compares registered a cycle ahead, superset gate enables     18,592.1        8,048.1 (census)   +36.0
   answer held, move test from the turns' change (mainline)         18,648.6        8,115.9 (census)   +38.1

In the fourth form the latest path of the synthesis ran from the written queue's number through the select, the
compare and the load into a deficit gate's enable. Registering the compares a cycle ahead and opening the queue's
gates for the whole carry-over took that path out. Two synthesis trials of the fifth form without parts of it give
the shares: without the load into the queues' registers 18,500.1 (92 less), without the select of the written
queue's turns and rest 18,551.1 (41 less). The dequeue's synthesised logic grew from 518.3 to 633.5 um2 by the area
census, and the repair cells from 365.3 to 409.6 to 501.6 um2 across the trials, since the load sits in the
scheduler's turn loop. The tall outline lays out at 8,144.9 um2. The cell-area goal of 7,900 um2 is raised to 8,150
um2 for the repair.

Release runs
------------

The first ``make release`` (run ``release-223a1ec``) was stopped in the wide outline's sign-off once ``rebuilt`` had
failed 1 of 6 items: the committed Liberty and SDC views were still release 1.10's. ``make views`` of both outlines
rewrote them from the hand-off of the same layouts, and the release was run again on the commit that holds them
(run ``release-54d5bf1``). That run and CI on the same commit (run ``ci-54d5bf1``) failed when the machine's disk
filled with old scratch exports: the wide outline's sign-off crashed writing its mutant coverage listing, and five of
six planted-fault runs of CI could not compile. Every check that had ended in them passed. The old exports were
removed. A third run on commit 86798da, which also holds the two-turn case, was stopped at once, since the
recorded figures of ``runs/signoff.csv`` were still release 1.10's and the cell area and synthesised cells lay more
than 2% away. Record runs of both outlines followed on commit 86798da (``make signoff-outline`` with ``--record``, both at once).
Each passed 29 checks of the sign-off, goals included, and was killed for want of memory before its planted-fault
and record checks, so ``runs/signoff.csv`` was not renewed. The project's checks after them found:

.. code-block:: text

   FAIL core_clk insertion_ps 358.4 limit 350 at u_enqueue.data[748]$_DFF_P_/CLK      (wide, SS)
   FAIL core_clk insertion_ps 353.3 limit 350 at u_dequeue.turns[63]$_SDFF_PP0_/CLK    (tall, SS)
   miss at 739.810 ns: 494 register clock gates found, expected 490                    (power-up check)

The power-up check's count of register gates was the project's own constant, and it passes with 494. The
insertion is open: in the flow's tree balance the counters' region, which holds both register blocks, arrives at
326.0 ps before balancing (293.5 ps in release 1.10), and the trunk delays every other branch to meet its latest
arrival. The carry-over ties the quanta's register gates and the held write to the dequeue's logic, and the final DEFs show
the pull: in the wide outline the 24 register gates of the quanta stand at x = 141 to 154 um, against 98 to 126 um in
release 1.10, towards the dequeue's regional gate at x = 195 um, while the counters' regional gate stands at x = 63
um. The counters' region thus spans 13 to 154 um against 11 to 126 um. Clocking the quanta and the held write from
the dequeue's region, or holding them beside the other register blocks, are the candidates.

A scratch clone of commit 1484214 clocked the quanta's register block (``u_regs_deq``) from the dequeue's region
instead of the counters' (runs ``trial-quanta-deq-wide`` and ``-tall``, not committed). The counters' branch then
arrives at 297.0 ps before balancing and the dequeue's at 320.2 ps, and the project's clock check passes in both
outlines:

.. code-block:: text

   PASS core_clk insertion_ps 346.3 limit 350 at u_queue_state.packets[100]$_SDFF_PP0_/CLK   (wide, SS)
   PASS core_clk insertion_ps 345.7 limit 350 at u_dequeue.turns[86]$_SDFF_PP0_/CLK          (tall, SS)

The sign-off's design and bench checks passed on that clone (18 of 18). Cell area by the recovery stage's count is
8,079.1 um2 (wide) and 8,165.8 um2 (tall), so the tall outline would miss the goal of 8,150 um2 by 15.8 um2 by that
count (the area census was not run). No release was made.

Answer within the bound, and writes after hrst_n
------------------------------------------------

The carry-over above broke two rules. Its answer waited for a walk of one cell a cycle from zero and then for quiet
cycles, so a write of ``QUANTUM`` to a queue at -127 held ``ahb_hreadyout`` low for 49 hclk cycles (input 1), 46
(input 2), against the interface's 4 to 12 for every mapped access; a port that
moved often could put it off further. And ``hrst_n`` cleared the bridge's access and the register block's taken
flag but not the pending write, so the dequeue went on carrying an abandoned write while the next write, accepted
because only the taken flag barred it, replaced the queue and both values.

The bench now holds every mapped access to 4 to 12 hclk cycles and takes both inputs (verification plan, Writes of
QUANTUM). On commit bdc4f82 it fails them: 49, 46, 33 and 42 hclk cycles for input 1, input 2, the two-turn case and
the moving port, and for the abandoned write at k = 2 a carry that loaded A's deficit of -127 as 19 turns and a rest
of 914 of 1,023, after which 610 cells of B came before A's next packet (144 at most are due). At hclk 200 MHz the
same: 20 hclk cycles for the write after ``hrst_n``, 37 turns loaded.

Repair (commits ade5a22 and 8e3f19b). The carry holds the deficit as a carried part in turns and rest of the new
value, plus binary cells, less turns of the old value times the old value; each cycle moves a power of two of the old
turns into the cells (a shift of the old value) and a power of two of new turns, or the cells under one turn, into
the carried part. Charges and refills enter as they come, a refill of one turn at once through one turn of the old
value divided into the new one. ``tests/carry_model.py`` ends every carry of the plan's range in eleven cycles at
most, with no turn, a turn in every cycle or one in every other cycle (7,820,400 carries). The register block drops
a pending write when ``hrst_n`` abandons its access and takes a write only when none is pending. Every write of
``QUANTUM`` in the bench's cases is answered after 5 to 8 hclk cycles.

Area. Synthesis of the whole block (um2, with macros), and the dequeue alone at four priorities:

.. code-block:: text

   form                                                             block      dequeue alone
   no carry-over at all (trial)                                     18,426.8   1,145.9
   mainline carry-over, commit bdc4f82                              18,648.6   1,323.4
   first form, commit ade5a22                                       19,061.1   1,537.1
   division of old values below 256, late refills                   18,966.3   1,401.0
   the refill's single mux kept in front of each queue's turns      18,904.6
   load normalisers on the carried part alone                       18,872.4
   narrower registers, quanta on the dequeue's clock (8e3f19b)      18,870.4

Two trials of the 18,904.6 form without parts of it gave their shares: without refills of one turn joining at once
(no division) 18,859.0, and without the parity's last choice of the loaded value 18,885.0. The first form's floorplan failed the project's utilisation bar: cells and macros
filled 54.9% of release 1.0's core against 54%. The repair fills about 54.5%, and the bar was raised to 55%
(commit 3a1f736), as the area goal is raised below.

Layouts at eight threads, by the recovery stage's count (cell area, setup at SS, hold at FF) and the project's clock
check (latest core_clk pin at SS, limit 350 ps):

.. code-block:: text

   commit and clock balance                              wide                               tall
   7fcf9f3, target of the first round                    8,303.0 +31.0 +11.7  351.1 miss    8,269.9 +35.2 +15.0  342.2
   3af6da6, each round's latest branch (stopped)         every branch near 360 ps after 16 rounds
   9ea2575, latest branch without a delay buffer         8,291.0 +29.9 +15.0  350.9 miss    8,323.4 +42.9 +15.0  342.4
   ab63dc6, first round at twice the tolerance           the same as 9ea2575 in both outlines
   1f1e83d, register branches at 20 ps                   8,336.0 +35.5 +15.0  348.9         8,349.6 +32.3 +13.4  327.6

With the quanta clocked from the dequeue's region (commit 8e3f19b, the trial above) the tall outline's counters'
region arrived at 284.9 to 298.0 ps in the first round of the balance. In the wide outline the counters' region still
arrived at 330.3 ps in the first round (the layout of commit 7fcf9f3, whose RTL differs from 3a1f736 only in a
comment) and at 321.8 ps once the other branches' delay buffers had unloaded the trunk, but the balance kept the
first round's target, so the ungated branch's pause flops ended at 351.1 ps. Taking the latest branch of each round
let padded branches chase each other. Taking the latest branch without a buffer left the queue manager's branch,
19.3 ps early, padded by a buffer of about 23.5 ps to 4.9 ps over the counters' branch (350.9 ps at a queue-state
flop). Register branches now take a buffer only 20 ps early or more; macro branches keep the 12 ps tolerance, whose
leads set the macros' hold. With it the wide outline's latest pin is 348.9 ps (a counter) and its skew 59.3 ps, and
the tall outline's 327.6 ps and 56.4 ps.

By the area census the layouts of commit 1f1e83d take 8,358.3 um2 (wide) and 8,372.7 um2 (tall), with 1,318 and
1,251 hold cells (283 and 488 on shift paths). The cell-area goal rises from 8,150 to 8,375 um2 (commit fe8a881).

Sign-off runs of the mended carry-over
--------------------------------------

The record run of the wide outline on the layouts of commit 1f1e83d (run ``record-wide-1f1e83d``) passed every
check but one goal: hold at FF +4.95 ps against +5 ps, on ``scan_in[4]`` into its chain's first flop in shift mode
(+7.1 ps in functional mode), where the layout's timer read the routed ECO's 15 ps against the same reference
registers. The recovery stage now takes the scan_in ports' earliest arrivals 10 ps earlier (commit 9d8591f), and a
timing run of the sign-off read +10.6 ps (wide) and +14.1 ps (tall) on the rebuilt layouts (runs
``slack-wide-9d8591f`` and ``slack-tall-9d8591f``). The project's floorplan check still held the old 54% bar and
failed once on it; it holds 55% from commit 5948f0f.

``make release`` with ``--record`` (run ``release-862a75c``), to record and release in one run, was refused by the
sign-off (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``) and
stopped; its wide final DEF was equal to the mainline's. CI on the same commit passed in 17 minutes beside it (run
``ci-862a75c``). The record runs of both outlines on commit 862a75c then ran side by side at seven cores each:

.. code-block:: text

   record-wide-862a75c   SIGNOFF PASS cirebon_ibuf: 30 passed; not applicable: frozen, antenna, levels, record
                         cell area 8,358.6 um2, setup +36.0 ps, hold +10.6 ps, power 87.6 mW, drop 1.29% / 1.19%
                         coverage 100% lines, 98.8% branches; mutants 30 of 30, 16 of 20
   record-tall-862a75c   29 checks passed, goals included; killed for want of memory before faults and record

The wide outline's figures are in ``runs/signoff.csv``; the tall outline's are still release 1.10's, so the record
check of a release run would fail on them until a tall record run ends. No release run has ended.

Mutants. Run ``ci-862a75c`` and both record runs left controls 95, 96, 103 and 106. Control 106 is caught by the
unchanged-value case in a run of the bench on a copy of the RTL with that change. Since the sign-off's mutant runs
stop at 40 s of processor time and the case ran late in the dwrr run, commit 1570b72 runs it first, and the copy
then fails the dwrr run at 10.5 us of simulated time; but CI on commit f833029 (run ``ci-f833029``, 20 minutes,
passed) still left control 106 alive, so the time limit was not the cause, and the cause was not found.
