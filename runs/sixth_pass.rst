Sixth pass
==========

Partition 13 and top 12 are one ``make -j2 signoff`` from a clean checkout in one go: commit
4117477 cloned into an empty folder, ``make -j2 signoff SIGNOFF_CORES=6`` with the partition
flow on 4 threads and the top flow on 8, from synthesis to both sign-off runs, the strict
antenna check and the own checks. The run started at 00:23 UTC; at 04:16 UTC (233 minutes)
its sign-off of the top was still in DRC, and its own checks had not started. The RTL is that of commit abe9602, unchanged
since runs partition 9 and top 9.

Trials
------

Three trials in scratch folders came before the run. None is a run of the table in
``runs/README.rst`` that a figure of the README comes from.

- Trial partition 12: the whole partition flow with the ``pix_ready``, ``plane`` and
  ``wr_idle`` output budgets raised to the outside part measured on runs partition 11 and
  top 10 plus 0.7 ns (3.3, 6.1 and 3.2 ns), as the budget findings of the fifth pass asked.
  The partition placed and clocked differently, and sign-off read setup -0.050 ns from
  ``err_in[2]`` into ``g_lane[1].u_diffuser/error[1]`` (3 endpoints), a clock edge of
  153.5 ps at typical at ``u_fm_interface/u_write_queue/write_pointer[2]`` (limit 150 ps, on a
  repeater net reaching 380 um) and one net at antenna ratio 231 on Metal2 that three repair
  rounds did not clear. The budgets went back to run 11's (commit f997af2), and the
  findings stay listed in the Bedstraw-BPF partition budgets with this trial as the reason.
  The routed ECO used by this trial was an intermediate version of the one committed.
- Trial top 11a and 11b: the top's routed ECO of commit cc3838a, run on top 10's detailed
  routing with partition 11's views. 11a, with the repair's setup margin at 0.05 ns, ended its
  first round at +0.033 ns on the repair's estimate and read -0.065 ns on the next
  extraction; its second round ended at +0.043 ns and sign-off read +0.016 ns. 11b, with the
  margin at 0.15 ns (``ECO_SETUP_MARGIN``), read +0.080 ns after one round, so the second
  round was not needed, and sign-off (slack, antenna, electrical and clocks only) read setup
  +0.080 ns, hold +0.075 ns, no antenna violation, and passed electrical and clocks.
- A version of the ECO that set up the global-route estimate under the extraction, so that
  the nets that the repair changes would not read as bare pins, stopped with EST-0104
  (inconsistent parasitics state) once the top's clock rebalance had changed nets. It was
  dropped for the margin above.

What changed
------------

- The routed ECO (``flow/eco.tcl``, ``flow/eco_procs.tcl``) runs in rounds (``ECO_ROUNDS``,
  two at the top): each extracts the routing in a session of its own, repairs, and routes
  what changed; a further round runs only while setup or hold is missed on the new
  extraction.
- Before the repair, a delay cell that a setup miss carries is taken out when hold through it
  keeps the margin without it (``release_hold_cells``). On top 10 a 0.70 ns delay cell behind
  the sequencer's ``candidate_block[0]`` made the whole -0.102 ns miss of the pending-gate
  copies' enables, while hold through it kept 0.33 ns at fast; without it the worst path
  to those enables read -0.070 ns from ``state[2]``, which the repair then sized.
- The top's ECO repairs setup to 0.15 ns (``ECO_SETUP_MARGIN``), since the repair reads the
  nets that it changes as bare pins (EST-0027), and its antenna repair may take five rounds
  (``ANTENNA_ROUNDS``).
- A clock net whose register clock edge exceeds ``CLOCK_SINK_SLEW`` (0.16 ns at slow, in the
  partition) gets one more clock buffer near its far loads in the ECO. It was written for the
  edge of trial partition 12 and adds no buffer on partition 13's tree.
- ``make check-antenna-strict`` runs a copy of the kit's antenna deck in which no diode counts
  on the top's GDS (``scripts/check_antenna_strict.py``); ``make signoff`` runs it beside the
  top's sign-off. On top 10's GDS it found the net that sign-off had found (three gate shapes
  at ratio 1,023 on Metal2) and six gate shapes between 200.2 and 200.7, and nothing else.

Sign-off
--------

The clean run's verdict lines:

.. code-block:: text

   SIGNOFF PASS bpf_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF ... bpf_top: not ended when this record was committed; 26 checks had passed (every one but drc, levels, goals and record), and DRC was still running

Partition 13's final database, GDS, abstract and timing views are equal to the byte to those of
partition 11: its ECO found no setup endpoint to release a delay cell from and no clock sink
over ``CLOCK_SINK_SLEW``, and every other partition stage was unchanged. Top 12's tree stage
equals top 10's; its detailed route differs from top 10's only after the main route, where
five antenna rounds ran in place of three. Its routed ECO released the same 0.70 ns delay cell
and ended its first round at +0.154 ns on the repair's estimate; the extraction then read
+0.060 ns of setup and +0.073 ns of hold, so its second round did not run, and its antenna
rounds went from 11 violations to 1, 2 and 0.

``signoff run --release`` on the same databases, from a checkout of commit 4117477 beside the
specification's locked limits:

.. code-block:: text

   SIGNOFF PASS bpf_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS bpf_top: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Partition 13 (= 11)
     - Top 10
     - Top 12
   * - Setup at slow
     - +0.213 ns
     - -0.102 ns (3 endpoints)
     - +0.060 ns
   * - Hold at fast
     - +0.051 ns
     - +0.068 ns
     - +0.067 ns
   * - Clock slew at typical
     - 107 ps
     - 73 ps
     - 75 ps
   * - Antenna
     - met
     - 1 net (ratio 1,023)
     - met
   * - Cell area
     - 659,498 um2
     - 695,407 um2
     - 695,568 um2
   * - Power
     - 18.19 mW
     - 102.48 mW
     - 102.48 mW
   * - Static IR drop
     - 0.57%
     - 0.07%
     - 0.07% (0.85 mV)

Strict antenna check
--------------------

``make check-antenna-strict`` ran beside the top's sign-off (6 threads, 30 minutes):

.. code-block:: text

   RESULT antenna strict gate shapes 6 over 220: 0, between 200 and 220: 6
     note ratio 200.7 at (2957, 1792) um, Ant.b_Metal4
     note ratio 200.7 at (2957, 1794) um, Ant.b_Metal4
     note ratio 200.3 at (3844, 123) um, Ant.b_Metal3
     note ratio 200.3 at (3844, 122) um, Ant.b_Metal3
     note ratio 200.2 at (2742, 1756) um, Ant.b_Metal4
     note ratio 200.2 at (2742, 1755) um, Ant.b_Metal4
   ANTENNA-STRICT PASS

The six shapes are the gates of three nets that the kit's own deck passes, since it counts their
diodes; the copy counts none. They are the same three that it listed on top 10's GDS.

Own checks
----------

The clean run's own ``make own-checks`` had not started when this record was committed (see
Sign-off). ``make -k own-checks`` with the same options ran in the same folder beside it, on
sign-off's netlists and parasitics of both levels, once both levels' parasitics were written
(lines of the channel and TopMetal2 checks shortened to one of each):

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

After the run, ``make handoff`` wrote the views from the same databases and ``make
check-handoff`` read each back (HANDOFF CHECK PASSED, 53 items), and ``make flat-report
doc-tables`` wrote the generated tables of the budget, pin order and integration documents.

Open
----

- Flat clock: 1.344 ns of skew at slow (0.7 ns) and 5.102 ns of insertion (5.1 ns), as in
  the fifth pass, since the partition and the top's tree are unchanged. Each partition spreads
  1.236 ns between SRAM 1's clock pin and the prefetcher's ``high_word`` registers behind their
  gate; the top's own registers spread 0.796 ns. The three attempts stand in the fifth pass
  and in ``signoff/pending``.
- Port budgets: 20 findings remain (``doc/budgets.rst``), as in the fifth pass; raising the
  three setup budgets was tried in trial partition 12 and undone (see Trials).
- ``repeat_slow_clock_sinks`` was seen to place its buffer on trial partition 12's edge, but the
  run it was in was stopped before routing, so its routed result has not been read. It added
  nothing on partition 13.
- The routed ECO's setup margin of 0.15 ns stands for the estimate that the repair lacks on the
  nets that it changes; on top 12 the margin of the extracted result was 0.06 ns.
