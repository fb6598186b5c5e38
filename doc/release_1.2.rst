Bedstraw-BPF release 1.2
========================

Release 1.2 is release 1.1 with ECO 1, the refused-pixel counter ``REFUSED_PIXELS`` at ring
address 0x12, made by a scripted ECO on release 1.1's routed top. It is the commit that carries
this note. Its scripts, patches and sign-off configurations are those of commit b43351b, on
which one ``make -j3 signoff SIGNOFF_CORES=6 SIGNOFF_FLAGS=--release`` ran from a clean checkout
in one go, beside the specification's locked limits (runs partition 17, top 18 and the ECO on it,
top 18e, recorded in ``runs/tenth_pass.rst``). The commits after b43351b change documents, pictures,
the picture script, the own rows of ``signoff/pending``, and the make rules of the hand-off, the pictures and the LEF pin check's
bad case. None of them is read by a flow stage or by ``make signoff``.

**The partition, the top and the ECO's configuration pass sign-off with ``--release``, the
ECO moved and resized no start cell, and every target of the specification is met as in release 1.1.**
The run ended SIGNED OFF: the three sign-off verdicts, the strict antenna check on both tops
and every own check on both blocks passed. Sign-off's extra DRC rules could not run on the
top within the machine's memory at the release, and the kit's same deck in deep mode stood in
for them; after the release they passed on every level (see After the release).

What changed from release 1.1
-----------------------------

The partition, the top's floorplan, pins, power grid and clock structure, the RTL in ``rtl/``
and every script that builds release 1.1 are unchanged, and ``make`` still builds release 1.1's
databases with the same stage hashes. The ECO adds:

- ``REFUSED_PIXELS`` at 0x12: RO, write clears, reset 0x00, a saturating count of the cycles in
  which a pixel is refused after a frame's first line (Bedstraw-BPF interface, sections
  Registers and Refused pixels). 0x12 no longer replies with status [2].
- The RTL and bench changes as patches in ``eco/eco1/``, which make applies to a copy
  (``build/bpf_top_eco1/src``); the bench gains the run ``refused``, and ``workload`` reads the
  register at its end.
- The ECO stage ``flow/eco1.tcl`` (``make eco1 gds-eco1``) on a copy of release 1.1's routed
  top: 9 scan flops, 54 gates and 6 buffers written by hand, legalized into free sites with
  every start cell locked, spliced into the two top ``clk`` chains, hung on ungated clock leaves,
  routed incrementally, timed on extracted wires and given one hold delay cell.
- The sign-off configuration ``signoff/bpf_top_eco1.toml`` with a ``[frozen]`` table against
  release 1.1's routed top and goals on the ECO's size. CI runs its lock, design, bench,
  coverage and mutant checks.
- ``make signoff`` now also makes the ECO, judges it and runs the own checks on its block, and
  ``make handoff`` writes the views from the ECO's top.

Verdicts
--------

The clean run's own lines:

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

Each sign-off run is ``signoff run --release`` with the lock check comparing the
specification's locked limits, and ``record`` passed against ``runs/signoff.csv`` on all
three. The ECO's configuration also passed ``frozen`` (ports, pins, pin order, outline and
placement unchanged), its size goals, ``equiv`` against the patched RTL's synthesis (a full
proof) and ``rtl`` against the patched RTL (3 of 18,261 compare points on random cycles). The
ECO's LEF pins equal release 1.1's (``make check-eco1-pins``: 589 pins, 0 differing), and the
hand-off views written from the ECO's top were read back (``make check-handoff``: HANDOFF
CHECK PASSED, 365 MB).

ECO 1 figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate or limit
     - Release 1.2
   * - cells added (sign-off's ``frozen``, fillers not counted)
     - 59 to 200
     - 69
   * - cells removed, resized or moved
     - 0 (fillers aside)
     - 0
   * - nets rerouted
     - at most 200
     - 161
   * - fillers removed under the new cells
     - at most 150
     - 144
   * - new paths, setup at slow and hold at fast (ECO stage)
     - met
     - +1.914 ns and +0.136 ns
   * - top setup and hold at sign-off
     - met
     - +0.088 ns and +0.050 ns (release 1.1: +0.089 and +0.050)
   * - flat clock at slow, latest sink and skew
     - 5.1 ns and 0.7 ns
     - 4.613 ns and 0.603 ns, as in release 1.1
   * - top cell area and power
     - none
     - 691,364 um2 and 88.69 mW (release 1.1: 690,094 um2 and 88.61 mW)
   * - top clk chains
     - within 10%
     - 2,822 and 2,829 flops

Still open
----------

- Sign-off's extra DRC rules, which a release of over 10,000 cells leaves out, had not run to
  their end on either top at the release: the flat deck with the partitions inside was killed
  for want of memory in three runs on release 1.1's top. They passed after it (see After the
  release). Density is not checked.
- ECO cases that the bench cannot reach: the first two pixels of row 1 and the two after a
  frame's last were never refused (design review, case E1). At the release no run refused
  pixels across a format error or cleared at 0xFF in the cycle of an increment; both were added
  after it (cases E3 and E5).
- Unchanged from release 1.1: the flat skew margin of 0.097 ns at slow, 22 port budget findings
  (margins within 0.01 ns of release 1.1's, none below the 0.0 ns bound), the top's ``rtl``
  check resting 3 compare points on random cycles, and the mutant survivor ``frame_start_q``.
- The bench's four runs took 55 s in the release run, over sign-off's advice of 40 s, on a
  loaded machine, and CI with the ECO's checks took 31 to 47 minutes here, over its aim of 20
  (after the release, CI passed in 933 s on commit a4fc8ef).

After the release
-----------------

The layouts and the release's RTL are unchanged by later commits. The ECO's bench patch gained
two review cases (E3 and E5, refusals up to a format error and a clear at 0xFF in an
increment's cycle), and its recorded bench figures were renewed. CI runs its three sign-off
checks side by side, and both tops' configurations set ``patience = 3`` for the extra DRC rules.
``runs/eleventh_pass.rst`` records these.

Sign-off's DRC with the kit's extra rules passed on the partition, on release 1.1's top and
on the ECO's top, 862 rules on each with no marker (``make -j3 signoff-extra-drc``,
``runs/twelfth_pass.rst``). Each top's run takes the partition as a black box that passed its
own run, and the partition's run takes the kit's SRAMs as black boxes. An earlier run that
found no partition run beside it checked the whole of release 1.1's top flat: its extra rules
found no marker either, and its main deck reported 16,384 ``metal1_pin_Offgrid`` markers, all on
one Metal1 pin box of the kit's SRAM cell ``RM_IHPSG13_1P_BLDRV`` that lies 1 nm off the 5 nm
grid in the kit's own layout (``runs/eleventh_pass.rst`` and ``runs/twelfth_pass.rst``).

Building this release
---------------------

Commit 6a10431 is the last that builds release 1.2 as it was released: its ``make signoff``
rebuilds release 1.1's databases and makes ECO 1 on that top. Later commits take the ECO's RTL
and testbench changes into ``rtl/`` and ``tb/`` and no longer build the ECO.
