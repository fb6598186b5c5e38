Ninth pass: release 1.1
=======================

Partition 16 and top 17 are one ``make -j2 signoff SIGNOFF_CORES=6 SIGNOFF_FLAGS=--release``
from a clean checkout in one go: commit c2ed0d4 cloned into an empty folder beside the
specification's locked limits, so that sign-off's lock check compares them, with the partition
flow on 4 threads and the top flow on 8, from synthesis to both sign-off runs, the strict
antenna check and the own checks. ``SIGNOFF_FLAGS=--release`` makes both levels' sign-off runs
``signoff run --release``, so the run's verdicts are the release bars. Commit c2ed0d4 carries
the scripts of trials partition 15d and top 16 of the eighth pass and the sign-off figures
recorded from them (``runs/signoff.csv``). The RTL is that of commit abe9602, as in release 1.0.

The run took 84 minutes, against 245 for release 1.0 in the seventh pass. The partition's
flow took 19 minutes against 46 on the same scripts' stages, and sign-off with ``--release``
leaves out the kit's extra DRC rules on designs of over 10,000 cells, which took most of release
1.0's top sign-off (see After the run for those rules, run separately).

Time line
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Ended (UTC)
     - Minutes
   * - Start
     - 17:56
     -
   * - Partition, synthesis to timing views
     - 18:15
     - 19
   * - Partition sign-off (beside the top's flow)
     - 18:27
     - 12
   * - Top, floorplan to GDS
     - 19:02
     - 47 after the partition's views
   * - Strict antenna check (beside the top's sign-off)
     - 19:19
     - 17
   * - Top sign-off
     - 19:19
     - 17 (mutants ended last, 1,051 s after the start)
   * - Own checks
     - 19:20
     - 1
   * - Whole run
     - 19:20
     - 84

Equal to the trials
-------------------

The partition's databases and views are equal to the byte to those of trial partition 15d
(MD5 of each file compared): ``4_cts.odb``, ``5_2_route.odb``, ``5_3_eco.odb``,
``6_final.odb``, its LEF and its three timing views. Every top database from
``2_1_floorplan.odb`` to ``6_final.odb`` is equal to that of trial top 16 but the global-route
one, whose bytes differ while the detailed route that follows it is equal, as in the seventh
pass. So partition 16 is trial partition 15d and top 17 is trial top 16, and the eighth pass's
figures of those trials are this run's.

Sign-off
--------

The run's own verdict lines:

.. code-block:: text

   SIGNOFF PASS bpf_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS bpf_top: 31 passed; not applicable: frozen, rebuilt, faults
   ANTENNA-STRICT PASS
   SIGNED OFF

Both are ``signoff run --release`` verdicts, with the lock check comparing the specification's
locked limits. The ``record`` check passed at both levels against the figures that commit
c2ed0d4 recorded from the trials (19 figures of the partition, 20 of the top).

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Partition 16
     - Top 17
   * - Setup at slow
     - +0.253 ns
     - +0.089 ns
   * - Hold at fast
     - +0.090 ns
     - +0.050 ns
   * - Clock slew at typical
     - 57.5 ps
     - 64.5 ps
   * - Port register skew of ``clk`` at slow (limit 0.5 ns in ``func``)
     - 0.148 ns
     - 0.354 ns
   * - Cell area
     - 625,255 um2
     - 690,094 um2
   * - Wire length
     - 2,009,319 um
     - 4,012,084 um
   * - Power on the workload (typical)
     - 15.93 mW, 10.41 mW of it clock
     - 88.61 mW with the four partitions at 15.93 mW each, 14.76 mW the top's own clock
   * - Static IR drop (ideal supplies at the level's pins)
     - VSS 0.099% (1.18 mV), VDD 0.061%
     - VSS 0.066% (0.79 mV), VDD 0.059%

The partition's drop fell from 0.57% in release 1.0, whose worst point was a cell of SRAM 1's
clock delay chain, which the new tree no longer has.

Two of sign-off's notes belong among the open items: the top's ``rtl`` check rests 3 of its
18,234 compare points (``u_register_ring.request_header[0]`` to ``[2]``) on 20,000 random
cycles and calls itself not a full proof (4 points in release 1.0, not listed then), and
``drc`` ran neither the kit's extra rules nor density in this ``--release`` run, at either
level.

Strict antenna check
--------------------

.. code-block:: text

   RESULT antenna strict gate shapes 9 over 220: 0, between 200 and 220: 9
     note ratio 203.3 at (263, 505) um, Ant.b_Metal2
     note ratio 203.3 at (263, 503) um, Ant.b_Metal2
     note ratio 201.7 at (2962, 1792) um, Ant.b_Metal4
     note ratio 201.7 at (2962, 1794) um, Ant.b_Metal4
     note ratio 200.4 at (1206, 569) um, Ant.b_Metal3
     note ratio 200.4 at (1205, 568) um, Ant.b_Metal3
     note ratio 200.4 at (1206, 568) um, Ant.b_Metal3
     note ratio 200.0 at (2536, 10) um, Ant.b_Metal3
     note ratio 200.0 at (2536, 8) um, Ant.b_Metal3
   ANTENNA-STRICT PASS

Release 1.0 had six gate shapes between 200 and 220, at most 200.7.

Own checks
----------

``make -k own-checks`` ran in the run, on sign-off's netlists and parasitics of both levels
(lines of the channel and TopMetal2 checks shortened to one of each), and the run ended on its
own line:

.. code-block:: text

   == flat clock tree: insertion delay, skew and clock slew
   Mode        Corner  Clock     Sinks            Min (ns)  Max (ns)  Skew (ns)  Clock slew (ns)
   func        slow    clk       26202 (16 SRAM)  3.628     4.613     0.603      no limit
   func        slow    ring_clk  77 (0 SRAM)      0.713     0.969     0.181      no limit
   func        fast    clk       26202 (16 SRAM)  1.550     1.983     0.270      no limit
   func        fast    ring_clk  77 (0 SRAM)      0.308     0.422     0.082      no limit
   scan_shift  slow    clk       26202 (16 SRAM)  3.628     4.613     0.603      no limit
   scan_shift  slow    ring_clk  77 (0 SRAM)      0.713     0.969     0.181      no limit
   scan_shift  fast    clk       26202 (16 SRAM)  1.550     1.983     0.270      no limit
   scan_shift  fast    ring_clk  77 (0 SRAM)      0.308     0.422     0.082      no limit
   FLAT CLOCK TREE PASSED
   == flat timing in every mode and corner
   Mode        Corner  Setup WNS (ns)  Setup TNS (ns)  Hold WNS (ns)  Hold TNS (ns)
   func        slow    0.089           0.000           0.176          0.000
   func        fast    2.923           0.000           0.050          0.000
   scan_shift  slow    3.926           0.000           0.177          0.000
   scan_shift  fast    6.702           0.000           0.050          0.000
   FLAT TIMING PASSED
   == layout targets of both levels
   ok    bpf_partition hold buffers 2579, 42,114 um2 of 625,255 um2 cell area (6.74%), under 10%
   ok    bpf_top hold buffers 2475, 40,416 um2 of 690,094 um2 cell area (5.86%), under 10%
   ok    bpf_partition utilization 53.8% ((cells + SRAMs) / core) after placement, target 53% within 1 point
         bpf_partition utilization 60.1% in the final layout
   ok    bpf_partition 1360 x 1545 um, aspect 1.14:1, at most 2:1
   ok    bpf_top 5570 x 1855 um, aspect 3.003:1, 3:1 within 0.02
   ok    bpf_top holds 4 partitions, 4 expected
   ok    channel u_partition_0 to u_partition_1 40 um, at most 40 um
   ok    channel u_partition_0 to u_partition_1 holds no cells (0 found)
   ok    bpf_top TopMetal2 lines 37, 37 wider than 5 um, 0 pairs closer than 5 um over more than 50 um
   TARGET CHECK PASSED
   == reset X check
   XCHECK PASS
   SIGNED OFF

Through both levels the clock reaches its sinks by 4.613 ns at slow with 0.603 ns of skew
(limits 5.1 and 0.7 ns), and by 1.983 ns with 0.270 ns at fast, in both modes. Release 1.0 gave
5.102 ns and 1.344 ns at slow.

Clock sinks
-----------

``make clock-sinks`` on the run's databases and sign-off's parasitics at slow (first lines and
regions; ``runs/eighth_pass.rst`` explains the columns):

Partition 16::

    sinks 5140 (registers 5136), late arrival 2.494 to 2.977 ns, spread 0.483 ns, register median 2.716 ns
    registers within 0.25 ns of the median 5133 of 5136

    by region
      group                                                       sinks     min  median     max levels  wire um
      SRAM pins                                                       4   2.494   2.539   2.579     18     3349
      middle channel                                                240   2.622   2.675   2.819     17     3870
      south strip                                                   447   2.630   2.683   2.780     18     2349
      upper region                                                 3102   2.510   2.703   2.826     18     4593
      west column                                                   563   2.634   2.718   2.882     17     3825
      east column                                                   784   2.642   2.814   2.977     19     3778

Top 17 (the four sinks of the partition row are the partitions' clock pins)::

    sinks 5646 (registers 5642), late arrival 1.526 to 4.613 ns, spread 3.087 ns, register median 4.235 ns
    registers within 0.25 ns of the median 5635 of 5642

    by region
      group                                                       sinks     min  median     max levels  wire um
      partition row                                                   4   1.526   1.551   1.600     11     1980
      north strip                                                  3514   4.097   4.209   4.498     26     6322
      south strip                                                  2128   4.090   4.251   4.613     28     4257

Against release 1.0 (``runs/eighth_pass.rst``, section Where the spread came from) the
partition's spread fell from 1.236 to 0.483 ns and its register median from 2.998 to 2.716 ns,
and the register regions' medians now lie within 0.14 ns of each other (the SRAM pins' median
0.18 ns ahead of the register median, as the clock budget asks). The partition's latest sinks
are ``g_skid[4]`` registers behind a gate copy in the east column (2.977 ns); its earliest
register is an ungated one of the upper region (2.510 ns). The top's latest sinks are five
ungated registers of the reset sequencer and DMD port in the south strip (4.607 to 4.613 ns),
which set the flat insertion delay, and its four partition pins lie 0.074 ns apart.

After the run
-------------

In the run's folder, after the run:

- ``make flat-report doc-tables DOC_RUNS="runs partition 16 and top 17"`` wrote the generated
  tables of the port budgets, the pin order, the flat insertion and timing tables and the IR
  drop table of the documents again (PORT BUDGETS WRITTEN: 22 findings, PIN ORDER WRITTEN, IR
  DROP FIGURES PASSED). Through both levels the static drop is at most 0.12% on VDD and 0.16%
  on VSS, against 3%.
- ``make handoff`` rebuilt the hand-off views from these databases (364 MB) and ``make
  check-handoff`` read each back: HANDOFF CHECK PASSED. Its SDC session read the top's setup at
  +0.088 ns and hold at +0.176 ns at slow in ``func``.
- ``make clock-sinks`` and ``make layout-pictures`` wrote the lists above and
  ``partition_final.png`` and ``top_final.png``.
- ``signoff run --only drc`` without ``--release``, each into a folder of its own, so that the
  kit's extra rules run: the partition's passed (``drc`` 3 of 3 items, 871 s; density not checked). The top's ended
  in ERROR after 9,391 s: ``gds/wires`` and ``gds/cells`` passed, and the ``run`` item failed
  because one of the six extra-rule decks was killed by the kernel for want of memory (exit
  -9). The system log shows two such kills of a deck, at 19.5 and 15.6 GB, with up to four
  decks side by side at ``-j 6`` on 47 GB; the first came while a CI run went beside them, the
  second, which ended the run, with nothing else running. So the kit's extra rules are
  not judged on release 1.1's top. Release 1.0's plain top sign-off passed them (seventh
  pass); a run with fewer decks side by side (``-j 2`` or ``-j 3``) would take over two hours
  and was not started.

The port budget findings changed with the trees: 22 findings, five at setup and 17 at hold,
none below the 0.0 ns hold bound. Release 1.0's two hold findings below it, ``fmw_addr[9]``
(-0.08 ns) and ``fmr_req_addr[2]`` (-0.10 ns) of u_partition_0, are gone: the top's capturing
registers no longer get the clock after the partition's mean by more than the wire's delay.
The smallest hold margin is +0.001 ns at ``scan_in[2]`` of u_partition_0 in ``scan_shift``.

The commits after c2ed0d4 change documents, generated tables, pictures and
``signoff/pending`` only, and none of them is read by a flow stage, so these databases stand
for them.

Open
----

- Flat clock skew margin: 0.603 ns of 0.7 ns at slow. The partition's early ungated leaves
  (0.2 ns before its median) are not padded by the routed balance, the four partition pins lie
  0.074 ns apart against the budget's 0.05 ns, and seven of the top's ungated registers come
  0.26 to 0.38 ns after their median. Each is a place to take the margin back; none was tried
  in this pass.
- Port budgets: the 22 findings of the Bedstraw-BPF partition budgets stand, each with flat
  setup and hold met.
- Sign-off with ``--release`` runs neither the kit's extra DRC rules nor density; the extra
  rules were run separately (After the run): the partition passed, and the top's run ended in
  ERROR when a deck was killed for want of memory, so they are not judged on this top. Density
  is run by no run.
- The top's ``rtl`` check rests 3 compare points on random cycles.
- The bench's three runs took 27.3 s (partition) and 29.3 s (top) by sign-off's figure
  ``rtl_simulation_s`` in this run, under its advice of 40 s, against 38.7 to 50.5 s in release
  1.0's runs; the figure follows the machine and its load, so the item stays listed.
