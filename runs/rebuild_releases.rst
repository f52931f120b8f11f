Releases rebuilt from their commits
===================================

Run ``rebuild-1.1`` is ``make rebuild-1.1`` at commit a5c83d7. It exported commit 1175053 into
``build/releases/1.1`` with ``git archive``, ran that commit's own ``make release`` there with an empty build folder,
and then compared the export with the mainline. The export has no locked limits beside it, so the sign-off reported
its lock check as not applicable in both halves. In place of that check, ``releases/rebuild.sh`` compared the
export's copy of the limits with the mainline's, which every mainline sign-off compares with the lock. The make run
took 53 minutes, with a mainline layout and its sign-off running beside it.

.. code-block:: text

   PASS make release of 1175053 (53 min, log build/releases/1.1/release.log)
   SIGNOFF PASS cirebon_ibuf: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS cirebon_ibuf-eco1: 31 passed; not applicable: lock, antenna, levels
   PASS limits: the export's copy equals this checkout's
   PASS hash: build/flow/6_final.def sha256 5859b03a745c2fcb47a7549b00228007b14aa21bb57526f4f0004f0e6037aac2
   PASS hash: build/eco1/6_final.def sha256 24d81cd910982c1d90cabd146c48d7bf6aeeac6376005ba69c3b9f226303da42

Both sign-offs ran under the release bars, with nothing pending, and the record check compared 28 main figures of
each with the commit's own ``runs/signoff.csv`` (28 of 28 within 2%). The release 1.0 DEF is the one of runs
``release-046449a`` and ``release-1175053`` (md5 25722ca948862e96a5af67707bf2d33f), and the ECO DEF that of every
earlier ECO build. Every project check of the commit passed on both layouts in the same run: the read-back of both
standalone constraint files at SS and FF, the clock targets at SS and FF (core_clk 304.5 ps insertion and 55.7 ps
skew at SS, as recorded), the gate enables, the SLVT share (3,887 of 54,574 and of 54,577 cells), the scan shift
(16 chains, 10,602 flops), the power-up run and the floorplan check.

The compare step of ``releases/rebuild.sh`` (``--compare``) was run once on hand-made folders before this run: it
passed on a matching copy and failed on a changed limits file, on a DEF with another hash, on a missing DEF and on a
missing export.

Run ``rebuild-1.0`` is ``make rebuild-1.0`` at commit f11ea92, the same steps for commit 046449a, whose own ``make
release`` builds and signs off release 1.0 alone. It took 27 minutes:

.. code-block:: text

   PASS make release of 046449a (27 min, log build/releases/1.0/release.log)
   SIGNOFF PASS cirebon_ibuf: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   PASS limits: the export's copy equals this checkout's
   PASS hash: build/flow/6_final.def sha256 5859b03a745c2fcb47a7549b00228007b14aa21bb57526f4f0004f0e6037aac2

The record check passed 28 of 28 against the commit's own record, and the commit's project checks passed (clock
targets, SLVT share 3,887 of 54,574 cells, scan shift, the power-up run on the RTL and the final netlist, the
floorplan check).

After release 1.2
-----------------

Run ``rebuild-1.1-302fbf7`` is ``make rebuild-1.1`` at commit 302fbf7, the commit that records release 1.2. It builds
and signs off releases 1.0 and 1.1 from commit 1175053, as above, and took 49 minutes beside other work:

.. code-block:: text

   PASS make release of 1175053 (49 min, log build/releases/1.1/release.log)
   SIGNOFF PASS cirebon_ibuf: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS cirebon_ibuf-eco1: 31 passed; not applicable: lock, antenna, levels
   PASS limits: the export's copy equals this checkout's
   PASS hash: build/flow/6_final.def sha256 5859b03a745c2fcb47a7549b00228007b14aa21bb57526f4f0004f0e6037aac2
   PASS hash: build/eco1/6_final.def sha256 24d81cd910982c1d90cabd146c48d7bf6aeeac6376005ba69c3b9f226303da42

The record check passed 28 of 28 on both layouts, and every project check of the commit passed (the four read-backs
on each layout, clock targets, SLVT share 3,887 of 54,574 and of 54,577 cells, scan shift, power-up, floorplan check).
The locked bench and limits of the grade do not reach this export, which has no lock beside it.

Run ``rebuild-1.2`` is ``make rebuild-1.2`` at commit 0556b3c. It exported commit c7a279b and ran its own ``make
release`` away from the lock, in 30 minutes:

.. code-block:: text

   PASS make release of c7a279b (30 min, log build/releases/1.2/release.log)
   SIGNOFF PASS cirebon_ibuf: 30 passed; not applicable: lock, frozen, antenna, levels
   PASS limits: the export's copy equals this checkout's
   PASS hash: build/flow/6_final.def sha256 fb2e6a9da32d11ef13ec03828aac084aa53d939854ede8d31e5f65bb933ff4db

The goals, the record (28 of 28) and every project check of the commit passed, the pin check among them.

After release 1.3
-----------------

Run ``rebuild-1.2-fa1d0f8`` is ``make rebuild-1.2`` after the release 1.3 commit, beside the release run of 1.3. It
exported commit c7a279b again and ran its own ``make release`` away from the lock, in 34 minutes:

.. code-block:: text

   PASS make release of c7a279b (34 min, log build/releases/1.2/release.log)
   SIGNOFF PASS cirebon_ibuf: 30 passed; not applicable: lock, frozen, antenna, levels
   PASS limits: the export's copy equals this checkout's
   PASS hash: build/flow/6_final.def sha256 fb2e6a9da32d11ef13ec03828aac084aa53d939854ede8d31e5f65bb933ff4db

The goals, the record (28 of 28) and every project check of the commit passed, among them the pin check, the scan
shift through 10,602 flops and the floorplan check of release 1.2, which has no spare section.

Run ``rebuild-1.3`` is ``make rebuild-1.3`` at commit 8a5f1f6. It exported commit fa1d0f8 and ran its own ``make
release`` away from the lock, in 27 minutes:

.. code-block:: text

   PASS make release of fa1d0f8 (27 min, log build/releases/1.3/release.log)
   SIGNOFF PASS cirebon_ibuf: 30 passed; not applicable: lock, frozen, antenna, levels
   PASS limits: the export's copy equals this checkout's
   PASS hash: build/flow/6_final.def sha256 7a0ee5c59bbf11d34680fb16ffe63e329a407c3360f94c1b27dee9f778842f66

The goals, the record (28 of 28) and every project check passed, among them the pin check, the scan shift through
10,782 flops and the floorplan check with 90 clusters and a reach of 17.7 um. Release 1.3's layout has now come out
the same in three builds.

After release 1.4
-----------------

After the release 1.4 commit, ``make rebuild-1.3`` (run ``rebuild-1.3-0618943``, beside a CI run) exported commit
fa1d0f8 and ran its own ``make release``: SIGNOFF PASS under the release bars (30 checks passed; lock not applicable
away from the locked limits), every project check passing, the limits equal to this checkout's, and the final DEF's
sha256 7a0ee5c59bbf11d34680fb16ffe63e329a407c3360f94c1b27dee9f778842f66 equal to the recorded one. Release 1.4's own
``make release`` rebuilt the same layout with the same hash (run ``release-970efd6``).

After release 1.5
-----------------

After the release 1.5 commit (27b9acf), ``make rebuild-1.4`` (run ``rebuild-1.4-27b9acf``, beside a CI run) exported
commit 970efd6 and ran its own ``make release`` in 60 minutes. It rebuilt release 1.3's layout and ECO 2 on it, and
ended:

.. code-block:: text

   PASS make release of 970efd6 (60 min, log build/releases/1.4/release.log)
   SIGNOFF PASS cirebon_ibuf: 30 passed; not applicable: lock, frozen, antenna, levels
   SIGNOFF PASS cirebon_ibuf-eco2: 31 passed; not applicable: lock, antenna, levels
   PASS limits: the export's copy equals this checkout's
   PASS hash: build/flow/6_final.def sha256 7a0ee5c59bbf11d34680fb16ffe63e329a407c3360f94c1b27dee9f778842f66
   PASS hash: build/eco2/6_final.def sha256 28ca0a908fc2b4b6a42d87ca7deb142d90ed4b5914ca8f4ecbbdd2e0f1b7821d

Every project check passed on both layouts (the floorplan check with 11 spares used on the ECO layout), and both
hashes equal the recorded ones, so release 1.4 is rebuilt from its commit after the mainline moved on.

After release 1.6
-----------------

After the release 1.6 commit (521c72f), ``make rebuild-1.5`` (run ``rebuild-1.5-32913b9``, started at commit 32913b9)
exported commit 59ce470 and ran its own ``make release`` in 34 minutes. It ended:

.. code-block:: text

   PASS make release of 59ce470 (34 min, log build/releases/1.5/release.log)
   SIGNOFF PASS cirebon_ibuf: 30 passed; not applicable: lock, frozen, antenna, levels
   PASS limits: the export's copy equals this checkout's
   PASS hash: build/flow/6_final.def sha256 d0042fd8f5412184dff747dac5c2cd9d574588fca6bce9cd0e732c00496b5125

Every project check of release 1.5 passed in the same run, and the hash equals the recorded one, which is also the
wide outline's of release 1.6.

After release 1.7
-----------------

After the release 1.7 commit (67b0eb5), ``make rebuild-1.6`` (run ``rebuild-1.6-67b0eb5``) exported commit 521c72f and
ran its own ``make release`` in 86 minutes, beside the release 1.7 run and CI. It ended:

.. code-block:: text

   PASS make release of 521c72f (86 min, log build/releases/1.6/release.log)
   SIGNOFF PASS cirebon_ibuf: 30 passed; not applicable: lock, frozen, antenna, levels
   SIGNOFF PASS cirebon_ibuf_tall: 30 passed; not applicable: lock, frozen, antenna, levels
   PASS limits: the export's copy equals this checkout's
   PASS hash: build/flow/6_final.def sha256 d0042fd8f5412184dff747dac5c2cd9d574588fca6bce9cd0e732c00496b5125
   PASS hash: build/flow_tall/6_final.def sha256 1c5a0fb4c8db19b4664255ffc684127159b4f05ae01f2667a09df2b40d08c88f

No project check of either outline failed in the same run, and both hashes equal the recorded ones. ``make
rebuild-1.7`` exports commit 67b0eb5 the same way. Its ``make release`` ends with SIGNOFF FAIL on the open goals, as
run ``release-67b0eb5`` did, so the target reports that failure beside its own comparison of the limits and hashes.

After release 1.8
-----------------

After the release 1.8 commit (6e8f529), ``make rebuild-1.7`` (run ``rebuild-1.7-6e8f529``) exported commit 67b0eb5 and
ran its own ``make release`` in 97 minutes, beside the release 1.8 run and CI. It ended:

.. code-block:: text

   FAIL make release of 67b0eb5 (log build/releases/1.7/release.log)
   FAIL  goals        6 of 8 items passed, 0 s
   SIGNOFF FAIL cirebon_ibuf (not signed off): 29 passed; failed: goals; not applicable: lock, frozen, antenna, levels
   FAIL  goals        7 of 8 items passed, 0 s
   SIGNOFF FAIL cirebon_ibuf_tall (not signed off): 29 passed; failed: goals; not applicable: lock, frozen, antenna, levels
   PASS limits: the export's copy equals this checkout's
   PASS hash: build/flow/6_final.def sha256 5045189dc1ca863c6b4398e60d0a2d81d1e592d7e30e33b055303f3c966f537a
   PASS hash: build/flow_tall/6_final.def sha256 319c8a5f657d4aac97c31c5c03f21face3c1bd7a619cb8b1bf2ec4ea9c173a8a

The failing goals are release 1.7's open ones (cell area of both outlines, hold of the wide one), under the release
bars as in run ``release-67b0eb5``, so the target exits 1. Both hashes equal the recorded ones.

After release 1.9
-----------------

On commit 72f0a9e, after the release 1.9 commit, ``make rebuild-1.8`` (run ``rebuild-1.8-72f0a9e``) exported commit
6e8f529 and ran its own ``make release`` in 76 minutes. It ended:

.. code-block:: text

   PASS make release of 6e8f529 (76 min, log build/releases/1.8/release.log)
   SIGNOFF PASS cirebon_ibuf: 30 passed; not applicable: lock, frozen, antenna, levels
   SIGNOFF PASS cirebon_ibuf_tall: 30 passed; not applicable: lock, frozen, antenna, levels
   PASS limits: the export's copy equals this checkout's
   PASS hash: build/flow/6_final.def sha256 e801acf62504d4f92d89a3dba6a643f33f5a77932454b014b6745da4b4fb7252
   PASS hash: build/flow_tall/6_final.def sha256 1dc1b9268e9bcf9dcf5d2553bbdb833a2983a89e80c03a190d7e9f5939cad324

Both hashes equal the recorded ones.

After release 1.10
------------------

On commit 9ec7e75, after the release 1.10 commit, ``make rebuild-1.9`` (run ``rebuild-1.9-9ec7e75``) exported commit
0902252 and ran its own ``make release`` in 66 minutes. It ended:

.. code-block:: text

   PASS make release of 0902252 (66 min, log build/releases/1.9/release.log)
   SIGNOFF PASS cirebon_ibuf: 30 passed; not applicable: lock, frozen, antenna, levels
   SIGNOFF PASS cirebon_ibuf_tall: 30 passed; not applicable: lock, frozen, antenna, levels
   PASS limits: the export's copy equals this checkout's
   PASS hash: build/flow/6_final.def sha256 e958738e28e6e7304c453e69c7e17596bdda2db98d9cd97c2289e83804dedbfa
   PASS hash: build/flow_tall/6_final.def sha256 bd11aedfdac0682435c5b783ac24fda8e0240bb61e99ade33d82436c437a0e6e

Both hashes equal the recorded ones.
