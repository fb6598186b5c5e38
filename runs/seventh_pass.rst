Seventh pass
============

Partition 14 and top 13 are one ``make -j2 signoff`` from a clean checkout in one go: commit
33feecb cloned into an empty folder, ``make -j2 signoff SIGNOFF_CORES=6`` with the partition
flow on 4 threads and the top flow on 8, from synthesis to both sign-off runs, the strict
antenna check and the own checks. Commit 33feecb differs from commit 4117477 of the sixth pass
only in documents and ``signoff/pending``, so this pass repeats the sixth one and lets it end.
The RTL is that of commit abe9602.

Time line
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Ended (UTC)
     - Minutes
   * - Start
     - 04:52
     -
   * - Partition, synthesis to timing views
     - 05:38
     - 46
   * - Partition sign-off (beside the top's flow)
     - 06:08
     - 30
   * - Top, floorplan to GDS
     - 07:16
     - 98
   * - Strict antenna check (beside the top's sign-off)
     - 07:48
     - 32
   * - Top sign-off
     - 08:56
     - 99 (DRC with the kit's extra rules ended last, 5,935 s after the start)
   * - Own checks
     - 08:57
     - 2
   * - Whole run
     - 08:57
     - 245

Equal to the sixth pass
-----------------------

The databases and views are equal to the byte to those of the sixth pass (MD5 of each file
compared): the partition's ``4_cts.odb``, ``5_2_route.odb`` and ``6_final.odb``, its LEF and
its three timing views, and every top database from ``2_1_floorplan.odb`` to ``6_final.odb``
but the global-route one. The synthesized netlists differ only in the source paths of their
``src`` attributes, which name the clone's folder. The GDS files differ only in the time stamps
of their library and cell records: with those zeroed, both levels' GDS files have equal MD5
sums. The global-route databases of both levels differ in their bytes, while the detailed
route that follows each is equal, so the difference does not reach the layout. Partition 14 is therefore partition 13 (and
11), and top 13 is top 12, and the figures below are theirs.

Sign-off
--------

The run's own verdict lines:

.. code-block:: text

   SIGNOFF PASS bpf_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS bpf_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The lock check is not applicable inside the clean clone, which has no copy of the
specification's locked limits beside it. ``signoff run --release`` on the same databases from
a checkout of commit 9c52e57 beside them, whose testbench and proofs are those described under
After the run:

.. code-block:: text

   SIGNOFF PASS bpf_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS bpf_top: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Partition 14
     - Top 13
   * - Setup at slow
     - +0.213 ns
     - +0.060 ns
   * - Hold at fast
     - +0.051 ns
     - +0.067 ns
   * - Cell area
     - 659,498 um2
     - 695,568 um2
   * - Power
     - 18.19 mW
     - 102.48 mW

Strict antenna check
--------------------

.. code-block:: text

   RESULT antenna strict gate shapes 6 over 220: 0, between 200 and 220: 6
     note ratio 200.7 at (2957, 1792) um, Ant.b_Metal4
     note ratio 200.7 at (2957, 1794) um, Ant.b_Metal4
     note ratio 200.3 at (3844, 123) um, Ant.b_Metal3
     note ratio 200.3 at (3844, 122) um, Ant.b_Metal3
     note ratio 200.2 at (2742, 1756) um, Ant.b_Metal4
     note ratio 200.2 at (2742, 1755) um, Ant.b_Metal4
   ANTENNA-STRICT PASS

Own checks
----------

``make -k own-checks`` ran in the run, on sign-off's netlists and parasitics of both levels
(lines of the channel and TopMetal2 checks shortened to one of each), and the run ended on its
own line:

.. code-block:: text

   == flat clock tree: insertion delay, skew and clock slew
   FAIL  func slow: clk insertion delay 5.102 ns, limit 5.1 ns
   FAIL  func slow: clk skew 1.344 ns, limit 0.7 ns
   FAIL  scan_shift slow: clk insertion delay 5.102 ns, limit 5.1 ns
   FAIL  scan_shift slow: clk skew 1.344 ns, limit 0.7 ns
   Mode        Corner  Clock     Sinks            Min (ns)  Max (ns)  Skew (ns)  Clock slew (ns)
   func        slow    clk       26202 (16 SRAM)  3.400     5.102     1.344      no limit
   func        slow    ring_clk  77 (0 SRAM)      0.702     1.193     0.417      no limit
   func        fast    clk       26202 (16 SRAM)  1.529     2.286     0.596      no limit
   func        fast    ring_clk  77 (0 SRAM)      0.304     0.526     0.190      no limit
   scan_shift  slow    clk       26202 (16 SRAM)  3.400     5.102     1.344      no limit
   scan_shift  slow    ring_clk  77 (0 SRAM)      0.702     1.193     0.417      no limit
   scan_shift  fast    clk       26202 (16 SRAM)  1.529     2.286     0.596      no limit
   scan_shift  fast    ring_clk  77 (0 SRAM)      0.304     0.526     0.190      no limit
   FLAT CLOCK TREE FAILED: 4 failures
   == flat timing in every mode and corner
   Mode        Corner  Setup WNS (ns)  Setup TNS (ns)  Hold WNS (ns)  Hold TNS (ns)
   func        slow    0.060           0.000           0.173          0.000
   func        fast    3.001           0.000           0.047          0.000
   scan_shift  slow    3.883           0.000           0.173          0.000
   scan_shift  fast    6.677           0.000           0.047          0.000
   FLAT TIMING PASSED
   == layout targets of both levels
   ok    bpf_partition hold buffers 3868, 63,163 um2 of 659,498 um2 cell area (9.58%), under 10%
   ok    bpf_top hold buffers 2284, 37,304 um2 of 695,568 um2 cell area (5.36%), under 10%
   ok    bpf_partition utilization 53.6% ((cells + SRAMs) / core) after placement, target 53% within 1 point
   ok    bpf_partition 1360 x 1545 um, aspect 1.14:1, at most 2:1
   ok    bpf_top 5570 x 1855 um, aspect 3.003:1, 3:1 within 0.02
   ok    channel u_partition_0 to u_partition_1 40 um, at most 40 um
   ok    bpf_top TopMetal2 lines 37, 37 wider than 5 um, 0 pairs closer than 5 um over more than 50 um
   TARGET CHECK PASSED
   == reset X check
   XCHECK PASS
   NOT SIGNED OFF: own-checks

The run's figures equal those that the sixth pass took from its ``--release`` run and from the
own checks run beside it.

After the run
-------------

In the run's folder, ``make handoff check-handoff`` rebuilt the hand-off views from these
databases and read each back (HANDOFF CHECK PASSED, 53 items), and ``make flat-report
flat-tables port-budgets pin-order ir-drop-figures`` wrote the generated tables of the
documents again. They changed only in the runs that they name, and the IR drop table now
comes from this run's top sign-off report.

Two changes came after commit 33feecb. Neither touches the RTL, the constraints or a flow
stage, so the databases above stand for them.

- The testbench's models are cheaper per cycle (frame memory read as poison where it was not
  written in place of a fill of 2^20 words, the DMD monitor's reset deadlines kept between
  events, picture formulas computed once and in unsigned arithmetic). Every run's log is equal
  line for line to the earlier bench's, and coverage and the mutant verdicts are unchanged at
  both levels. Sign-off's note on the three runs read 46 to 48 s before and 38.7 to 41 s
  after in runs taken back to back, and 40.9 to 50.5 s in the runs on the release databases,
  with other checks beside them. About 83% of the time is the design's own simulation, so the
  bench cannot bring it reliably under the 40 s advice.
- ``formal/partition_frame_start`` replaces the argument for the partition's last mutant
  survivor (``frame_start_q`` never reset) by a bounded proof from an arbitrary state at the
  first cycle of a reset. Later cycles rest on the argument in ``tb/README.rst``, because
  k-induction over the two partitions did not close within 300 s.

``runs/signoff.csv`` now holds the top's setup and hold slack of this run (``signoff run
signoff/bpf_top.toml --only slack --record`` on its databases: +0.0604 and +0.0665 ns) in place
of those of trial top 11b, which the record check had accepted within its 2% band.

Open
----

- Flat clock: 1.344 ns of skew at slow (0.7 ns) and 5.102 ns of insertion (5.1 ns), with the
  causes and the three attempts of the fifth and sixth passes. This target is missed, so the
  block is not signed off against every target of the specification.
- Port budgets: the 20 findings of the Bedstraw-BPF partition budgets (three at setup, 17 at
  hold) stand, each with flat setup and hold met.
- The bench's three runs take 38.7 to 50.5 s with the load beside them, against sign-off's
  advice of 40 s.
