Tenth pass: release 1.2, ECO 1
==============================

Release 1.2 is release 1.1 with one functional ECO on the top's routed database, the
refused-pixel counter ``REFUSED_PIXELS`` at ring address 0x12 (specification, section ECO 1).
This pass rebuilt release 1.1 from its scripts, ran the kit's extra DRC rules on its top,
wrote and reviewed the ECO's documents, wrote the ECO's RTL and bench patches and its stage,
tried the stage on a copy of release 1.1's top, recorded the ECO's sign-off figures and made
the release in one clean run.

Release 1.1 rebuilt
-------------------

``make`` rebuilt both levels from the committed scripts in ``/work/main`` (partition and top,
55 minutes for the top's part with a restart of its detailed route). Every database compared
is equal to the byte to release 1.1's (runs partition 16 and top 17, and trials partition 15d
and top 16 before them): the partition's ``6_final.odb``, LEF and slow Liberty, and the top's
``4_cts.odb``, ``5_2_route.odb`` and ``6_final.odb``. So the figures of release 1.1 stand for
this build, and the ECO starts from release 1.1's routed top.

The kit's extra DRC rules on the top
------------------------------------

``signoff run signoff/bpf_top.toml --only drc -j 2`` on release 1.1's top (the GDS of trial top
16, whose database the rebuild equals) ended in ERROR after 7,176 s:

.. code-block:: text

   ERROR drc          2 of 3 items passed, 7176 s
           error run: klayout exited with -9: no output; see .../drc/extra.log

``gds/wires`` and ``gds/cells`` passed, and the main decks (front, back and wells) ran to
their end. Sign-off 1.6d runs the extra rules as one flat KLayout deck
(``sg13g2_maximal.drc``, ``run_mode=flat``, one thread). It grew to 28.1 GB while the main
decks and the top's rebuild ran beside it, and the kernel killed it (``Out of memory: Killed
process ... anon-rss:28073512kB``). The two earlier kills were at 19.5 and 15.6 GB in the ninth
pass. The deck needs most of this 47 GB machine for about two hours, which no run could get
beside the rebuild and the release. It stays open as a ``tool:`` row in ``signoff/pending``.

The same deck in KLayout's deep mode, which keeps the hierarchy, stands in
(``scripts/check_extra_rules.py``, ``make check-extra-rules-top`` and
``check-extra-rules-eco1``). It fails on any marker, and ``make check-extra-rules-bad`` shows it
failing on a layout with one Metal1 square of 0.2 x 0.2 um (rule M1.d, 1 marker). Its results
are in section After the run.

ECO 1 documents and review
--------------------------

The interface (register table, section Refused pixels) and the specification (section ECO 1,
with the expected size) were committed first, at 6b6cbaf, before any RTL or script. A reviewer
who had not written them read the requirements and the two documents alone and found 21 cases
(E1 to E21 in the Bedstraw-BPF design review, section ECO 1 review), two of them serious: the
counted cycles named frame states that no document defined (E1), and a new flop could be hung
on a gated clock leaf (E10). Both documents were fixed at af3bd43, before the ECO stage was
run from make.

ECO 1 bench
-----------

The bench patch (``eco/eco1/tb.patch``) adds the run ``refused`` and checks ``REFUSED_PIXELS``
after ``workload``. It was written from the interface, not from the RTL. All four runs pass on
the patched RTL, and sign-off's bench, coverage and mutant checks pass on the patched design:
lines 98.965%, branches 99.055%, 28 of 30 mutants and 18 of 20 control mutants caught, with the
four survivors of release 1.1 under new numbers and none in the new logic. Twelve hand-made
mutants of the new logic, run in a scratch copy, were all caught.

.. list-table::
   :header-rows: 1

   * - Check of run ``refused``
     - Result
   * - counts against the bench's own count
     - 0, 10, 233, 77 and 211 after holds in row 0, over the end of row 0, in row 3, with a
       pausing source and over the end of the frame, each equal
   * - refusals that must not count
     - 408 in row 0 and 332 of a ``vid_sof`` held for its grant, none counted
   * - saturation
     - 0xFF about 548 cycles after a clear under continuous refusal, and kept
   * - clear with an increment in its cycle
     - 120, the exact count between the two packets
   * - accesses around each reset
     - status 03 with byte 2 at 0 during a ``clk`` reset, 01 or 03 with ``rst_n`` at 22
       offsets into an access, 0 after ``rst_n``
   * - status [2]
     - clear for 0x12, set for 0x07, 0x13, 0x16, 0x1A, 0x32, 0x52 and 0x92

The bench could not refuse the first two pixels of row 1 or the two pixels after a frame's
last: with writes let through one at a time, the last refusal before a line end came at pixel
956 of row 0 and 518,396 of row 539 (``tb/README.rst`` of the patched copy, Limits).

ECO 1 stage
-----------

The first trials of ``flow/eco1.tcl`` ran on a copy of trial top 16's database in a scratch
folder. They found five faults, each fixed in the script before it ran from make:

- the stage script was edited while a trial read it, which stopped that trial with a Tcl
  error (trials now read a copy);
- ``filler_placement`` does not see fillers put back by the script and placed its own over
  them (``DPL-0033``), so the gaps beside the new cells are now filled by the script;
- a new gate and its output net had the same name, which the netlist reader refused, so the
  ECO's nets end in ``_net``;
- the scan enable and reset nets of the counter already drove 8 loads, so the stage takes a
  branch of the same buffer tree with room or adds one;
- sign-off's ``equiv`` found 11 registers that differed: synthesis had recoded the input's
  state into one-hot flops whose names do not follow the codes (the frame test read the
  ``REQUEST`` flop), and had registered the ring's low address decode in a flop of its own,
  which the patched RTL's synthesis decodes 0x12 in. The stage now finds the states by their
  reset value and ``sof_request``, and adds 0x12 to that decode flop's input. ``equiv`` and
  ``rtl`` then passed.

The make run of the stage on the rebuilt release 1.1 top took 14 minutes:

.. code-block:: text

   chain scan_in[16]: 1 flops after u_video_in/row\[2\]$_DFFE_PN0P_, 14.232 um away, now 2822 flops
   chain scan_in[17]: 8 flops after u_register_ring/format_errors\[5\]$_DFFE_PN0P_, 14.903 um away, now 2829 flops
   arrival u_register_ring/refused_pixels\[0\]$_DFFE_PN0P_ 3.042 ns, leaf sinks 3.034 to 3.034 ns: within
   new paths, slow setup: 66 endpoints, worst slack 1.914411 ns
   new paths, fast hold: 50 endpoints, worst slack 0.029725 ns
   hold of u_fm_arbiter/gen_write_slice[1].u_write_slice/out_data[113]$_DFF_PN0_/SCD is 0.030 ns: padded
   new paths, fast hold: 50 endpoints, worst slack 0.135813 ns
   setup and hold met on the extracted wires
   fillers: 87759 put back, 144 removed under new cells, 61 added in the gaps
   change: 131 cells added, 144 removed, 0 resized, 0 moved, 116 nets routed again

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate (specification)
     - ECO stage
   * - cells added
     - 59 to 200
     - 131: 9 flops, 54 gates, 2 channel buffers, 1 clock buffer, 2 branch buffers, 1 hold
       delay cell, 1 antenna diode and 61 gap fillers
   * - cells removed
     - at most 150, all fillers
     - 144 fillers
   * - cells moved or resized
     - 0
     - 0
   * - nets routed again
     - at most 200
     - 116 by the stage's count

Sign-off's ``frozen`` check does not count fillers. On the make run's database it read 69 cells
added (the stage counts 70 cells that are not fillers), none removed, resized or moved, and 161 nets
rerouted: the detailed router moved 45 neighbouring nets beyond the 116 that the stage routed.
Every figure lies within the specification's estimate and the configuration's goals. Ports,
pins, pin order, outline and placement are unchanged.

ECO 1 sign-off record
---------------------

``signoff run signoff/bpf_top_eco1.toml --record --only`` every check but ``drc`` (which
without ``--release`` would run the extra rules above) wrote the ECO's 22 figures to
``runs/signoff.csv``: 30 checks passed, setup +0.088 ns, hold +0.050 ns, 88.69 mW, 691,360 um2
of cells. A copy of the configuration with ``extra_rules = false`` began the main decks on the ECO's GDS
in a scratch folder and was stopped after 105 minutes, since the release run judges them.

Release run
-----------

Partition 17, top 18 and top 18e are one ``make -j3 signoff SIGNOFF_CORES=6
SIGNOFF_FLAGS=--release`` from a clean checkout of commit b43351b in one go, cloned into an
empty folder beside the specification's locked limits, so that sign-off's lock check compares
them. It rebuilt both levels from synthesis, made and streamed the ECO, judged the partition,
the top and the ECO's configuration with ``--release``, ran the strict antenna check on both
top GDS files and ran the own checks on release 1.1's block and on the ECO's. A first start on
commit f660199 stopped at once, because the ECO's rule named release 1.1's chain list as a
prerequisite that no rule makes (fixed in b43351b). The run shared the machine with a CI run
and the two deep-mode runs of the extra rules.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended (UTC)
     - Minutes
   * - Start
     - 01:39
     -
   * - Partition, synthesis to timing views
     - 02:07
     - 28
   * - Partition sign-off (beside the top's flow)
     - 02:24
     - 17
   * - Top, floorplan to GDS
     - 03:28
     - 81 after the partition's views
   * - ECO 1 stage and its GDS (beside the top's sign-off)
     - 03:42
     - 14
   * - Top sign-off and its strict antenna check
     - 03:58
     - 30
   * - ECO 1 sign-off
     - 04:12
     - 30 after its GDS
   * - Strict antenna check of the ECO, own checks of both blocks
     - 04:30
     - 18 after the ECO's sign-off
   * - Whole run
     - 04:30
     - 171

The run's own lines:

.. code-block:: text

   SIGNOFF PASS bpf_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS bpf_top: 31 passed; not applicable: frozen, rebuilt, faults
   ANTENNA-STRICT PASS
   SIGNOFF PASS bpf_top_eco1: 32 passed; not applicable: rebuilt, faults
   ANTENNA-STRICT PASS
   TARGET CHECK PASSED
   XCHECK PASS
   FLAT CLOCK TREE PASSED
   FLAT TIMING PASSED
   FLAT CLOCK TREE PASSED
   FLAT TIMING PASSED
   TARGET CHECK PASSED
   IR DROP FIGURES PASSED
   XCHECK PASS
   SCAN CHECK PASSED
   SCAN SHIFT SIMULATION PASSED
   SIGNED OFF

The four own-check lines after the second ``ANTENNA-STRICT PASS`` are those of release 1.1's
block (``make own-checks``), and the seven after them those of the ECO's block (``make
own-checks-eco1``).

The run's databases are equal to the byte to those that ``make`` built in the working tree
(MD5 of each file compared): the partition's ``6_final.odb``, LEF and three timing views, the
top's ``4_cts.odb``, ``5_2_route.odb``, ``5_3_eco.odb`` and ``6_final.odb``, and the ECO's
``6_final.odb`` and ``6_final.def``. So partition 17 is partition 16, top 18 is top 17, and
top 18e is the ECO that the record run judged. The synthesized netlists differ only in the
source paths of their ``src`` attributes.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Partition 17
     - Top 18
     - Top 18e (ECO 1)
   * - checks passed
     - 30
     - 31
     - 32, ``frozen`` and ``goals`` among them
   * - setup at slow, hold
     - +0.253, +0.090 ns
     - +0.089, +0.050 ns
     - +0.088, +0.050 ns
   * - cell area
     - 625,255 um2
     - 690,094 um2
     - 691,364 um2
   * - power at the workload
     - 15.93 mW
     - 88.61 mW
     - 88.69 mW
   * - bench, all runs
     - 50 s (three runs)
     - 44 s (three runs)
     - 55 s (four runs)
   * - frozen figures
     -
     -
     - 69 cells added, 0 removed, resized or moved, 161 nets rerouted

After the run
-------------

- The kit's extra rules in deep mode (``scripts/check_extra_rules.py``), started in the working
  tree on the databases that equal the run's, passed on both tops: 272 rules and no marker,
  8,995 s on release 1.1's top and 9,899 s on the ECO's, each at about 3 GB. They are not
  sign-off's flat run, which stays open as the ``tool:`` row.
- ``make handoff``, ``check-eco1-pins`` and ``check-eco1-pins-bad`` in the working tree, on
  the same databases with the run's sign-off parasitics: HANDOFF CHECK PASSED (365 MB of
  views written from the ECO's top) and LEF PINS EQUAL (589 pins, 0 differing). The bad case
  first left its copy unchanged, since its edit missed the LEF's two spaces after ``RECT``, so
  the comparison passed and the target failed. With the edit fixed, the moved pin is detected.
- ``make flat-report`` with the ECO's netlist and the generated tables (flat timing, port
  budgets, pin order, IR drop) were written from the same databases. The flat setup from
  ``ring_clk`` into ``clk`` fell from 3.926 to 3.733 ns through the ECO's clearing write,
  against the 8.333 ns maximum delay. The 22 port budget findings are those of release 1.1,
  with margins within 0.01 ns.
- ``make layout-pictures`` drew ``top_eco1_final.png``.
- CI (``.ci/run`` on a clean clone with an empty home) passed on commits b43351b and 079c39e,
  in 31 and 47 minutes beside the release run.

Nothing failed in the release run. Not run: sign-off's extra DRC rules on either top (above),
and density on any layout.

