Runs
====

Each row is one run of the flow from a clean build folder, in the order they were made. Slack
is at the slow corner (1.08 V, 125 C) for setup and the worst of both corners for hold, with
ideal clocks, placement parasitics, 250 ps setup and 50 ps hold uncertainty and 5% OCV
derates. Up to partition 2 and top 4 no run had reached clock-tree synthesis, so their hold
figures show only where hold repair will be needed. Partition 3 is read on the final database
with parasitics extracted by the flow's own rules, at both corners. Partition 5 is read by
sign-off at all three corners, and it and top 6 were made by ``make`` from the floorplan
stage on, with the synthesized netlist of the same RTL kept. Top 7 and top 8 are read on
their final databases with the flow's own extraction, and partition 6 by sign-off. Both were
made by ``make``. Partitions 7 and 8 are read on their final databases with the
flow's own extraction, and partition 9 and top 9 by sign-off. Partition 10 is a trial in a
scratch folder, read by the flow's own extraction scaled to the slow corner. Partition 11 and
top 10 are one ``make -j2 signoff`` from a clean checkout, read by sign-off, and so are
partition 13 and top 12, partition 14 and top 13, partition 16 and top 17 (with ``--release``), and partition 17, top 18 and ECO 1 on it, top 18e (with ``--release``, tenth pass). Partitions 15a to 15d and tops 14 to 16 are trials of the eighth pass in scratch worktrees, made by ``make`` stage by stage and read by sign-off (partition 15a by the flow's own extraction, tops 14 to 16 by its parasitic, slack, clock, electrical and layout checks only). Partition 12 and tops 11a and 11b are trials in scratch folders, read
by sign-off (tops 11a and 11b by its slack, antenna, electrical and clocks checks only). Partitions 19 to 22 and tops 20 to 23 are four clean ``make -j2 signoff SIGNOFF_FLAGS=--release`` runs of release 1.3 (thirteenth pass), and trials partition 18a, top 19a and top 21a are trials in scratch folders. Partition 23 and top 24 of release 1.4 were built by ``make`` from an empty build folder and read by sign-off with ``--release`` (fourteenth pass). Release 1.3 was built again by ``make`` from commit 62d969e in a worktree of its own, for its views only, and not read by sign-off (fourteenth pass).

.. list-table::
   :header-rows: 1
   :widths: 14 12 9 9 9 9 8 8 22

   * - Run
     - Stage
     - Commit
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - partition 1
     - global placement
     - working tree
     - 0.000 (+0.43)
     - 0.000
     - -0.73
     - not run
     - not run
     - 53.0% of core
   * - partition 2
     - placement, repaired
     - a954793
     - 0.000 (+0.150)
     - 0.000
     - -0.732
     - not run
     - not run
     - 1,081,325 um2, 53.0%
   * - top 1
     - global placement
     - working tree
     - -1.01
     - -9.17
     - not read
     - not run
     - not run
     - not read
   * - top 2
     - global placement
     - working tree
     - -2.284
     - -2.302
     - not read
     - not run
     - not run
     - 8,819,846 um2, 86%
   * - top 3
     - placement, repaired
     - working tree
     - -0.476
     - -0.738
     - -2.682
     - not run
     - not run
     - 8,821,135 um2, 86%
   * - top 4
     - placement, repaired
     - a954793
     - -0.189
     - -0.189
     - -2.690
     - not run
     - not run
     - 8,824,142 um2, 86%

   * - partition 3
     - final database and GDS (first pass)
     - working tree
     - -0.589
     - -14.605
     - -0.229
     - 2,993 at global route
     - 3,138 after 5 rounds
     - 1,217,084 um2, 60%
   * - top 5
     - global route
     - working tree
     - -4.810
     - -463.226
     - -2.656
     - 67,764
     - not run
     - not read
   * - partition 5
     - final database and GDS (second pass)
     - 1c5c351
     - -0.671 (sign-off)
     - -3.919
     - met
     - 0 at global route
     - 0
     - 1,092,284 um2, 53.5% (placed)
   * - top 6
     - global route (stopped in detailed routing)
     - cb9186e
     - -1.588
     - -44.964
     - -0.437
     - 15,185
     - not finished
     - not read
   * - top 7
     - final database and GDS (second pass)
     - bfbf8ec
     - -1.657
     - -8.945
     - -0.305
     - 1,213 at global route
     - 4
     - not read
   * - partition 6
     - final database and GDS (third pass)
     - 30abdb5
     - -0.310 (sign-off)
     - -1.394
     - +0.016 (sign-off)
     - 0 at global route
     - 0
     - 644,279 um2 of cells (sign-off)
   * - top 8
     - final database and GDS (third pass)
     - 02c7e34
     - -0.429
     - -0.624
     - +0.034
     - 0 at global route
     - 0 after the ECO
     - 619,677 um2 of cells (sign-off)
   * - partition 7
     - final database and GDS (fourth pass)
     - abe9602
     - -0.509
     - -4.296
     - +0.053
     - 0 at global route
     - 0
     - not read
   * - partition 8
     - final database and GDS (fourth pass)
     - 00e4b37
     - -1.021
     - -41.633
     - +0.051
     - 0 at global route
     - 0
     - not read
   * - partition 9
     - final database and GDS (fourth pass)
     - ad60859
     - +0.070 (sign-off)
     - 0.000
     - +0.050 (sign-off)
     - 0 at global route
     - 0
     - 640,750 um2 of cells (sign-off)
   * - top 9
     - final database and GDS (fourth pass)
     - ad60859
     - -0.407 (sign-off)
     - -2.975
     - met (sign-off)
     - 0 at global route
     - 0 after the ECO
     - 659,150 um2 of cells
   * - partition 10 (trial)
     - final database, scratch folder (fifth pass)
     - a72ae27
     - -0.206
     - -0.862
     - +0.051
     - 0 at global route
     - 0
     - not read
   * - partition 11
     - final database and GDS, clean make signoff (fifth pass)
     - e37ff21
     - +0.213 (sign-off)
     - 0.000
     - +0.051 (sign-off)
     - 0 at global route
     - 0
     - 659,498 um2 of cells (sign-off)
   * - top 10
     - final database and GDS, clean make signoff (fifth pass)
     - e37ff21
     - -0.102 (sign-off)
     - -0.162
     - +0.068 (sign-off)
     - 0 at global route
     - 0 after the ECO
     - 695,407 um2 of cells (sign-off)
   * - partition 12 (trial)
     - final database, scratch folder (sixth pass)
     - 09807b1 with an intermediate ECO
     - -0.050 (sign-off)
     - -0.074
     - +0.050 (flow)
     - not read
     - 0
     - not read
   * - top 11a (trial)
     - routed ECO on top 10's routing, scratch folder (sixth pass)
     - cc3838a with a 0.05 ns ECO margin
     - +0.016 (sign-off)
     - 0.000
     - +0.068 (sign-off)
     - not run
     - 0 after the ECO
     - not read
   * - top 11b (trial)
     - routed ECO on top 10's routing, scratch folder (sixth pass)
     - cc3838a
     - +0.080 (sign-off)
     - 0.000
     - +0.075 (sign-off)
     - not run
     - 0 after the ECO
     - not read
   * - partition 13
     - final database and GDS, clean make signoff (sixth pass); equal to partition 11
     - 4117477
     - +0.213 (sign-off)
     - 0.000
     - +0.051 (sign-off)
     - 0 at global route
     - 0
     - 659,498 um2 of cells (sign-off)
   * - top 12
     - final database and GDS, clean make signoff (sixth pass)
     - 4117477
     - +0.060 (sign-off)
     - 0.000
     - +0.067 (sign-off)
     - 0 at global route
     - 0 after the ECO
     - 695,568 um2 of cells (sign-off)
   * - partition 14
     - final database and GDS, clean make signoff (seventh pass); equal to partition 13
     - 33feecb
     - +0.213 (sign-off)
     - 0.000
     - +0.051 (sign-off)
     - 0 at global route
     - 0
     - 659,498 um2 of cells (sign-off)
   * - top 13
     - final database and GDS, clean make signoff (seventh pass); equal to top 12
     - 33feecb
     - +0.060 (sign-off)
     - 0.000
     - +0.067 (sign-off)
     - 0 at global route
     - 0 after the ECO
     - 695,568 um2 of cells (sign-off)
   * - partition 15a
     - final database and GDS, trial (eighth pass): tree by region on the platform's estimate
     - working tree
     - +0.130 (flow)
     - 0.000
     - +0.043 (flow)
     - 0 at global route
     - 0
     - not read
   * - partition 15b
     - final database and GDS, trial (eighth pass): fitted wire estimate
     - working tree
     - +0.309 (sign-off)
     - 0.000
     - +0.092 (sign-off)
     - 0 at global route
     - 0
     - 637,620 um2 of cells (sign-off)
   * - partition 15c
     - final database and GDS, trial (eighth pass): small delay stages
     - working tree
     - +0.193 (sign-off)
     - 0.000
     - +0.069 (sign-off)
     - 0 at global route
     - 0
     - not read
   * - partition 15d
     - final database and GDS, trial (eighth pass): SRAM taps by whole stages
     - 80bfa1e
     - +0.253 (sign-off)
     - 0.000
     - +0.090 (sign-off)
     - 0 at global route
     - 0
     - 625,255 um2 of cells (sign-off)
   * - top 14
     - final database and GDS, trial (eighth pass) on partition 15b: stretches
     - working tree
     - +0.079 (sign-off)
     - 0.000
     - +0.036 (sign-off)
     - 0 at global route
     - 0 after the ECO
     - 701,224 um2 of cells (sign-off)
   * - top 15
     - final database and GDS, trial (eighth pass) on partition 15c
     - working tree
     - +0.055 (sign-off)
     - 0.000
     - +0.036 (sign-off)
     - 0 at global route
     - 0 after the ECO
     - 689,857 um2 of cells (sign-off)
   * - top 16
     - final database and GDS, trial (eighth pass) on partition 15d
     - 80bfa1e
     - +0.089 (sign-off)
     - 0.000
     - +0.050 (sign-off)
     - 0 at global route
     - 0 after the ECO
     - 690,094 um2 of cells (target check)
   * - partition 16
     - final database and GDS, clean make signoff with --release (ninth pass, release 1.1); equal to partition 15d
     - c2ed0d4
     - +0.253 (sign-off)
     - 0.000
     - +0.090 (sign-off)
     - 0 at global route
     - 0
     - 625,255 um2 of cells (sign-off)
   * - top 17
     - final database and GDS, clean make signoff with --release (ninth pass, release 1.1); equal to top 16
     - c2ed0d4
     - +0.089 (sign-off)
     - 0.000
     - +0.050 (sign-off)
     - 0 at global route
     - 0 after the ECO
     - 690,094 um2 of cells (sign-off)
   * - top 17e
     - ECO 1 stage on a copy of trial top 16's database (equal to top 17), trials in a scratch folder (tenth pass); read by sign-off's equiv, rtl, frozen, structure and crossings checks only
     - b839282 to af5bd76
     - +1.914 on the new paths (stage's extraction)
     - 0.000
     - +0.136 on the new paths (stage's extraction)
     - not read
     - 0 after the ECO
     - 131 cells added, 144 fillers removed (stage's count)
   * - partition 17
     - final database and GDS, clean make signoff with --release (tenth pass, release 1.2); equal to partition 16
     - b43351b
     - +0.253 (sign-off)
     - 0.000
     - +0.090 (sign-off)
     - 0 at global route
     - 0
     - 625,255 um2 of cells (sign-off)
   * - top 18
     - final database and GDS, same run; equal to top 17
     - b43351b
     - +0.089 (sign-off)
     - 0.000
     - +0.050 (sign-off)
     - 0 at global route
     - 0 after the ECO
     - 690,094 um2 of cells (sign-off)
   * - top 18e
     - ECO 1 on top 18 (flow/eco1.tcl), same run, judged by signoff/bpf_top_eco1.toml
     - b43351b
     - +0.088 (sign-off)
     - 0.000
     - +0.050 (sign-off)
     - 0 at global route
     - 0 after the ECO
     - 691,364 um2 of cells (sign-off); 69 cells added, 161 nets rerouted (frozen)

   * - trial partition 18a
     - final, tree sized (release 1.1's stitched partition), read by sign-off's slack, clocks and power only
     - 22c521c
     - +0.189 (sign-off)
     - 0.000
     - +0.052 (sign-off)
     - 0 at global route
     - 0 router violations
     - 1,193,542 um2 (58%); 13.05 mW
   * - trial top 19a
     - clock tree, tree sized (release 1.1's stitched top and partition views)
     - 22c521c
     - -0.077
     - -0.132
     - +0.049
     - not run
     - not run
     - tree-stage estimate 21.44 mW (24.12 before)

   * - partition 19, top 20
     - final, one clean make signoff of 015c160, recorded (record failed as expected, and the top's antenna)
     - 015c160
     - +0.116 / +0.033 (sign-off)
     - 0.000
     - +0.037 / +0.057 (sign-off)
     - 0 at global route
     - 0
     - 596,812 and 663,510 um2 of cells; 11.17 and 67.24 mW
   * - partition 20, top 21
     - final, release run of 10e972e; partition SIGNOFF PASS, top FAIL on one antenna net
     - 10e972e
     - +0.116 / +0.033 (sign-off)
     - 0.000
     - +0.037 / +0.057 (sign-off)
     - 0 at global route
     - 0
     - as partition 19 and top 20
   * - trial top 21a
     - routed ECO's new diode step on a copy of top 21's routed ECO database, read by the router's antenna check only
     - f731991 (step)
     - not read
     - not read
     - not read
     - not run
     - 0 router violations
     - one diode; 0 antenna violations (1 before)
   * - partition 21, top 22
     - final, release run of f731991; partition SIGNOFF PASS, top FAIL only on the stale antenna pending row (0 nets over the ratio)
     - f731991
     - +0.116 / +0.033 (sign-off)
     - 0.000
     - +0.037 / +0.057 (sign-off)
     - 0 at global route
     - 0
     - 596,812 and 663,515 um2 of cells; 11.17 and 67.24 mW
   * - partition 22, top 23
     - final, release run of 62d969e; SIGNOFF PASS at both levels
     - 62d969e
     - +0.116 / +0.033 (sign-off)
     - 0.000
     - +0.037 / +0.057 (sign-off)
     - 0 at global route
     - 0
     - as partition 21 and top 22, whose DEF and GDS it equals
   * - partition 23, top 24
     - final, release 1.4 (mended ring node); SIGNOFF PASS at both levels
     - 50fab11, 87258b6
     - +0.116 / +0.098 (sign-off)
     - 0.000
     - +0.037 / +0.057 (sign-off)
     - 0 at global route
     - 0
     - partition as partition 22; top cells 656,947 um2

The DRC column is sign-off's main deck in each release run. The kit's extra rules, which a
release of this size leaves out, passed on partition 17, top 18 and top 18e in the twelfth
pass, on partition 20, and on partition 21, top 22, partition 22 and top 23 (thirteenth pass),
and on partition 23 and top 24 (fourteenth pass).

A positive worst slack is shown in parentheses where WNS reads 0. The top's area counts the
four partitions as macros. Runs marked "working tree" were made from uncommitted RTL while the
units were being integrated and the sequencer restructured; that RTL is not kept.

Records: ``partition_place.rst``, ``top_place.rst``, ``partition_route.rst``,
``top_route.rst``, ``partition_second_pass.rst``, ``top_second_pass.rst``, ``third_pass.rst`` and
``fourth_pass.rst``, ``fifth_pass.rst``, ``sixth_pass.rst``, ``seventh_pass.rst``, ``eighth_pass.rst``, ``ninth_pass.rst``, ``tenth_pass.rst``, ``eleventh_pass.rst`` and ``twelfth_pass.rst``, and the
power analysis of release 1.2, ``power_analysis.rst``, ``thirteenth_pass.rst`` and ``fourteenth_pass.rst``.
Pictures: ``partition_place.png``, ``top_place.png``, ``partition_route.png``, ``top_route.png``
``partition_third_pass.png`` and ``top_third_pass.png`` (cells red, macros blue), drawn by the
first version of ``scripts/layout_picture.py`` from the placed or final DEF, and
``partition_final.png`` and ``top_final.png`` of release 1.4, partition 23 and top 24 (cells
coloured by unit, no fill, macros outlined, pins marked; earlier they showed runs partition 22
and top 23, partition 20 and top 21, partition 16 and top 17 of release 1.1, and partition 11 and top
10), and ``top_eco1_final.png`` of run top 18e of release 1.2, with
ECO 1's cells in magenta, drawn by ``make layout-pictures``, and
``partition_eighth_pass.png`` and ``top_eighth_pass.png`` of trials partition 15d and top 15, drawn
by the same script.
