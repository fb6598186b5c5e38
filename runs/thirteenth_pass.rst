Thirteenth pass: release 1.3, clock power
=========================================

Release 1.3 builds both levels again with ECO 1's refused-pixel counter in the RTL and the
locked testbench, and takes back clock power. Release 1.2 took 88.69 mW for the block and
15.93 mW in each partition, two thirds of it clock. The targets are at most 75.0 mW for the
block and 13.5 mW for a partition, as ``power_mw`` goals in both sign-off configurations.

ECO 1 into the RTL
------------------

ECO 1's RTL and bench patches were applied to ``rtl/`` and ``tb/`` at b984375, the locked
testbench was copied in, and both designs' bench runs gained ``refused``. The ECO's make steps,
configuration, stage and patches were removed, and commit 6a10431 stays the one that builds
releases 1.1 and 1.2. CI on that commit passed in 14 minutes on this machine (``make -j3 ci
SIGNOFF_CORES=5``, ``CI PASSED``).

Where the power went
--------------------

``runs/power_analysis.rst`` splits release 1.2's sign-off power by class, unit and clock
region. The tree's own cells took 8.47 of the partition's 10.11 mW of tree power, and almost
every one was a ``sg13g2_buf_16`` driving about 52 fF. The ungated region of the partition
took 13.46 mW of its 15.93 mW. The packer's 360 ungated run-field flops took 3.17 mW of clock
although their outputs change on 0.4% of the cycles.

Measuring a trial before routing
--------------------------------

``make trial-power-partition`` and ``trial-power-top`` read a placed or clock-tree database
with the workload's activity of the level's last sign-off run, matched by pin name, and give
new tree buffers the activity of the gate or buffer above them. On release 1.1's own databases
it agreed with sign-off within 1%:

.. code-block:: text

   final database, placement estimate:  Total 1.605e-02 W, Clock 1.052e-02 W
   sign-off, run partition 17:          power_mw 15.926, clock_power_mw 10.414
   tree-stage database:                 Total 1.581e-02 W, Clock 1.033e-02 W

``make trial-power-bad`` shows it stopping on clock buffers with no activity above them
(``578 clock buffers have no annotated pin above them``).

Trial partition 18a: tree buffers sized
---------------------------------------

The tree stage of the flow at 22c521c sizes each tree buffer whose loads lie within 120 um to
``sg13g2_buf_4`` up to 45 fF and ``sg13g2_buf_8`` up to 100 fF, before the branches are
balanced. It was run from release 1.1's stitched partition, whose RTL release 1.2 kept, and
then routed by the flow's own stages in 24 minutes. Sign-off read it with ``--only
parasitics,slack,clocks,electrical,power``.

.. code-block:: text

   clock buffers sized to sg13g2_buf_4: 675
   clock buffers sized to sg13g2_buf_8: 419
   round 2: root target 2.688 ns                      (release 1.1: 2.625 ns)
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  power        3 of 3 items passed
   figures: power_mw=13.046 period_ns=8.333 setup_slack_ns=0.18889 hold_slack_ns=0.051541

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition 17 (release 1.2)
     - Trial partition 18a
   * - Power
     - 15.93 mW
     - 13.05 mW
   * - Clock power
     - 10.41 mW
     - 7.57 mW
   * - Tree-stage estimate
     - 15.81 mW
     - 12.90 mW
   * - Clock latency
     - 2.594 ns
     - 2.708 ns
   * - Skew inside the partition
     - 0.445 ns
     - 0.480 ns
   * - Clock slew at typical
     - 57.5 ps
     - 73.2 ps
   * - Port skew
     - 0.148 ns
     - 0.225 ns
   * - Setup, hold
     - +0.253, +0.090 ns
     - +0.189, +0.052 ns

At the tree stage the registers spread from L - 0.224 to L + 0.205 ns (release 1.1's stage:
L - 0.214 to L + 0.208 ns), the SRAM pins lay from L - 0.194 to L - 0.142 ns, and the worst
register clock pin edge at slow was 121 ps (79 ps before). Global routing had no overflow and
the routed ECO ended with no router violation and no antenna violation.

The measure alone reaches the partition's target with 0.45 mW to spare.

Trial top 19a: the top's tree sized
-----------------------------------

The same rule on release 1.1's stitched top, with release 1.1's partition views, sized 1,067
buffers to ``sg13g2_buf_4`` and 133 to ``sg13g2_buf_8``. At the tree stage the estimate fell
from 24.12 to 21.44 mW (clock 14.51 to 11.87 mW), the registers spread from 3.846 to 4.352 ns
(3.875 to 4.383 ns before), and the repair after the tree left -0.077 ns of setup (release
1.1's stage: -0.043 ns), which the routed ECO repairs. The trial was not routed. With the
partition at 13.05 mW, the block would reach about 74.5 mW, too close to 75.0 mW, so the
packer's run registers were gated as well.

Review and RTL change
---------------------

The specification's power section was reviewed once before the gating went into the RTL
(Bedstraw-BPF design review, section Power plan review). Its two serious cases were the
unpadded leaves of a sized tree and the clock edges at the slow corner. The section was
corrected with the figures of trial partition 18a and the kit's slow-corner tables, and
commit 441b03d clocks each color's run fields and open-run registers through a gate enabled by
``accept``. On the gated RTL the locked testbench passed its four runs (54 s), and sign-off's
``--only lock,design,bench,coverage,mutants`` on the partition passed, with all 10 packer
mutants caught and only the three known survivors. Synthesis gave 81 clock gates and 17,253
cells (17,059 before), nearly all of the difference from declaring the run fields as one
packed vector.

CI on the gated RTL (commit 015c160) passed in 16 minutes beside the release run's first
stages (``CI PASSED``).

First clean build: partition 19 and top 20
-------------------------------------------

One ``make -j2 signoff SIGNOFF_CORES=6 SIGNOFF_FLAGS=--release`` from a clean checkout of
015c160 built both levels in 125 minutes. Its purpose was to give sign-off's ``record`` check
the new figures, since the power, areas and slacks all moved by more than 2%. Every other check
of the partition passed, and the partition's ``record`` failed as expected:

.. code-block:: text

   PASS  power        3 of 3 items passed, 524 s
   PASS  goals        2 of 2 items passed, 0 s
   FAIL  record       16 of 19 items passed, 0 s
   figures: ... power_mw=11.173 period_ns=8.333 setup_slack_ns=0.11618 hold_slack_ns=0.037382 ...

``signoff run --record --only bench,size,placement,routing,power,slack,constrained,exceptions,sdc``
on both levels of this build wrote ``runs/signoff.csv`` (commit 3e21de6): 11.17 mW for the
partition and 67.24 mW for the block.

The top failed one more check, ``antenna``:

.. code-block:: text

   fail nets: 1 nets break an antenna rule: net37605 on Metal2 at strip_buffer_44_far/A (ratio 1044.68, at most 200.00)
   ANTENNA-STRICT FAIL: 3 gate shapes over 220

The net runs from a repair buffer at the south end of a channel to the channel buffer at its
north end. The detailed router laid 1.6 mm of it on Metal2 and joined the driver only through a
Metal3 jog, so at the Metal2 etch the gate saw the whole run and no driver. The routed ECO's
five antenna rounds each added a diode, but the router joined the diodes from Metal4, so none
protected the gate at Metal2. On a copy of this top's routed ECO database, destroying that
net's wire, routing it again globally and in detail with ``repair_antennas -jumper_only`` left
no violation (``violations after: 0``). That session held no global route of the other nets,
so the result did not carry over (see the release run). A second release run started from
3e21de6 was stopped for this change.

The flat clock of this build passed with little room on insertion delay:

.. code-block:: text

   Mode        Corner  Clock     Sinks            Min (ns)  Max (ns)  Skew (ns)
   func        slow    clk       26211 (16 SRAM)  4.057     5.078     0.594
   func        fast    clk       26211 (16 SRAM)  1.709     2.149     0.260

The skew fell from 0.603 to 0.594 ns, but the latest sink moved from 4.613 to 5.078 ns, 22 ps
under the 5.1 ns limit. The partition's register median rose from 2.716 to 3.092 ns. Its
routed balance found the south gates root at 3.033 ns and the ten other roots at 2.727 to
2.887 ns, and delayed all ten by two stages, so the whole partition moved about 0.25 ns later
(``padded ... 158 late by more than 0.08 ns``). The top then delays its own registers to the
partition's median. Tree sizing alone had moved it by 0.11 ns (trial partition 18a), and the
packer's new gated branches raised the reference branch from 0.75 to 0.83 ns. Leaving the late
root unpadded, or bounding the gated reference, are the next steps for this margin.

The LEF pins of both levels equal release 1.2's in shape, direction and use (top 589 pins,
partition 411). The antenna data differ on 157 top pins and 41 partition pins, because the
cells at the ports were rebuilt.

Release run: partition 20 and top 21
------------------------------------

One ``make -j2 signoff SIGNOFF_CORES=6 SIGNOFF_FLAGS=--release`` from a clean checkout of
10e972e ran in 104 minutes. The partition's database is equal to the byte to partition 19's.

.. code-block:: text

   SIGNOFF PASS bpf_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FAIL  antenna      0 of 1 items passed, 75 s
           fail nets: 1 nets break an antenna rule: net37605 on Metal2 at strip_buffer_44_far/A (ratio 1044.68, at most 200.00)
   SIGNOFF FAIL bpf_top (not signed off): 30 passed; failed: antenna; not applicable: frozen, rebuilt, faults
   ANTENNA-STRICT FAIL: 3 gate shapes over 220
   FLAT CLOCK TREE PASSED
   TARGET CHECK PASSED
   FLAT TIMING PASSED
   XCHECK PASS
   NOT SIGNED OFF: bpf_top check-antenna-strict

The routed ECO found the net, destroyed its wire and routed it again, and the detailed router
laid exactly the same wire (the total wire length stayed at 3,955,312 um). The incremental
global route keeps its own guides, so destroying the database wire did not change them. A
further trial on this top's routed database, with Metal3 as the net's lowest layer during the
global route, also gave the same wire. After three attempts the miss stands in
``signoff/pending`` (rows ``bpf_top:antenna:nets`` and ``antenna_strict``), and the reroute was
taken out of the routed ECO again. Placing a diode directly under the Metal2 run, or writing
the net's guides afresh, are the next attempts. Every other check of the top passed, the power
goals among them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (partition 17, top 18e)
     - Release 1.3 run (partition 20, top 21)
   * - Partition power
     - 15.93 mW
     - 11.17 mW (goal 13.5)
   * - Block power
     - 88.69 mW
     - 67.24 mW (goal 75.0)
   * - Top's own power, clock part
     - 24.99 mW, 14.79 mW
     - 22.54 mW, 12.26 mW
   * - Setup, partition and top
     - +0.253, +0.088 ns
     - +0.116, +0.033 ns
   * - Hold, partition and top
     - +0.090, +0.050 ns
     - +0.037, +0.057 ns
   * - Flat latest sink and skew at slow
     - 4.613 ns, 0.603 ns
     - 5.078 ns, 0.594 ns
   * - Flat setup and hold, ``clk``
     - +0.088, +0.050 ns
     - +0.033, +0.037 ns
   * - Clock slew at typical, partition and top
     - 57.5, 64.5 ps
     - 61.8, 69.5 ps
   * - Hold buffers, partition and top
     - 6.74%, 5.85%
     - 6.73%, 7.26%
   * - Cell area, partition and top
     - 625,255 and 691,364 um2
     - 596,812 and 663,510 um2
   * - Static IR drop, partition and top
     - 0.10%, 0.07%
     - 0.06%, 0.06%

Sign-off's DRC with the kit's extra rules passed on partition 20 in 1,030 s (and on
partition 19 in 1,020 s), 862 rules. It was not run on top 21, whose antenna miss must be
mended first, so release 1.3's top has no extra-rule DRC yet.

The release run's own checks no longer held the scan check and shift simulation, which had
run only on ECO 1's block and left the make rules with it. ``make check-scan`` now runs them
on both levels within ``make own-checks``. Run by hand on partition 20 and top 21 after the
release run, it passed: ``SCAN CHECK PASSED`` on both levels and ``SCAN SHIFT SIMULATION
PASSED`` on all 19 chains with no mismatch.

Trial top 21a: a diode under the Metal2 run
-------------------------------------------

The diodes of the repair rounds stand beside the gate, and the router joins each one from
whichever layer the net's guides reach it on; for net37605 that was Metal4, above the run that
breaks the rule. ``flow/antenna_procs.tcl`` gives each net still over the ratio after those
rounds one ``sg13g2_antennanp`` whose pin lies under one of the net's upright Metal2 runs: the
longest run with a free, legal place along it, at the place nearest to the gate. The 1.6 mm run
in the channel has none, since the channels are hard placement blockages, so the diode went to
the north strip under the next run. The net is then routed again, globally and in detail.

On a copy of top 21's routed ECO database, run by the same procedures in a scratch session:

.. code-block:: text

   violations before: 1
   metal2_diode_0 on net37605 at (1391.04, 1701.00) um, under its Metal2 run from 1648.80 to 1706.46 um
       Completing 100% with 0 violations.
   [INFO ANT-0002] Found 0 net violations.
   violations after: 0

The new wire runs up the channel on Metal2 from the driver's Metal3 jog and drops into the
diode's pin through one Via1 at its north end; the gate is joined from Metal4 above it. At the
Metal2 etch the long run therefore hangs on the diode and no longer on the gate. Commit f731991
puts the step at the end of the routed ECO of both levels (``DIODE_CELL`` in both
configurations).

Release run of f731991: partition 21 and top 22
-----------------------------------------------

One ``make -j2 signoff SIGNOFF_CORES=6 SIGNOFF_FLAGS=--release`` from a clean checkout of
f731991 ran in 90 minutes. The partition's DEF, LEF and timing views are equal to the byte to
partition 20's. The top's routed ECO placed the same diode as the trial and ended with no
antenna violation:

.. code-block:: text

   metal2_diode_0 on net37605 at (1391.04, 1701.00) um, under its Metal2 run from 1648.80 to 1706.46 um
   diodes under Metal2 runs: 1
   [INFO ANT-0002] Found 0 net violations.

.. code-block:: text

   SIGNOFF PASS bpf_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FAIL  antenna      1 of 2 items passed, 92 s
           fail pending/nets: nothing fails under the pending row bpf_top:antenna:nets: remove the row
   RESULT antenna strict gate shapes 2 over 220: 0, between 200 and 220: 2
   FLAT CLOCK TREE PASSED
   TARGET CHECK PASSED
   FLAT TIMING PASSED
   XCHECK PASS
   SCAN CHECK PASSED
   SCAN SHIFT SIMULATION PASSED

Sign-off's antenna check found no net over the ratio (``0 nets break an antenna rule``) and
failed only on the pending row that the fix made stale, and the strict deck found no gate
shape over 220; two lie between 200 and 220, which the strict deck allows since it counts no
diode. Every other figure equals top 21's, the cell area aside (663,515 um2 against 663,510,
the one diode). Commit 62d969e takes the two antenna rows out of ``signoff/pending``.

On this build, ``make handoff`` wrote and ``make check-handoff`` read back the views of both
levels (``HANDOFF CHECK PASSED``), and ``make check-lef-pins
REFERENCE_VIEWS=/var/cache/release_1.2`` found both levels' LEF pins equal to release 1.2's in
shape, direction and use (``LEF PINS EQUAL``: 589 top pins and 411 partition pins, antenna data
differing on 157 and 41). Sign-off's DRC with the kit's extra rules (``make extra-drc-bpf_partition`` and
``extra-drc-bpf_top``, 862 rules) passed on partition 21 in 786 s and on top 22 in 2,952 s,
with the partition taken as the checked black box of its passing run beside it
(``scripts/extra_drc_verdict.py``: ``EXTRA DRC PASS``).

Release run: partition 22 and top 23
------------------------------------

One ``make -j2 signoff SIGNOFF_CORES=6 SIGNOFF_FLAGS=--release`` from a clean checkout of
62d969e ran in 90 minutes (02:05 to 03:36 UTC) and ended ``SIGNED OFF``. Both levels' DEF and
GDS equal those of partition 21 and top 22 (``cmp`` on the DEF, ``strmcmp`` on the GDS), so the
extra-rule DRC, the hand-off views and the LEF pin comparison above hold for this run's
layouts.

.. code-block:: text

   SIGNOFF PASS bpf_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  antenna      1 of 1 items passed, 43 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS bpf_top: 31 passed; not applicable: frozen, rebuilt, faults
   RESULT antenna strict gate shapes 2 over 220: 0, between 200 and 220: 2
   ANTENNA-STRICT PASS
   FLAT CLOCK TREE PASSED
   FLAT TIMING PASSED
   XCHECK PASS
   TARGET CHECK PASSED
   SCAN CHECK PASSED
   SCAN SHIFT SIMULATION PASSED
   SIGNED OFF

Its figures equal those of partition 20 and top 21 in the table above, the top's cell area
aside (663,515 um2 with the one diode): partition 11.17 mW and block 67.24 mW, setup +0.116 and
+0.033 ns, hold +0.037 and +0.057 ns, flat clock 5.078 ns latest sink and 0.594 ns skew at slow,
hold buffers 6.73% and 7.26%. The two gate shapes between 200 and 220 in the strict deck are
Metal4 shapes at ratio 200.2 near (2042, 1740) um, in the north strip.

After the run, ``make -j2 signoff-extra-drc EXTRA_DRC_CORES=4`` in the same folder passed
sign-off's DRC with the kit's extra rules on both levels of this run too (862 rules; partition
in 1,217 s and top in 4,857 s, beside CI and with one deck on one core for most of it; ``EXTRA DRC PASS``).

Release 1.3 is signed off on this run. The runs' pictures are ``runs/partition_final.png`` and
``runs/top_final.png``, and the documents' generated tables come from it.
