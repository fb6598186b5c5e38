Bedstraw-BPF release 1.2
========================

Release 1.2 is release 1.1 with ECO 1, the refused-pixel counter ``REFUSED_PIXELS`` at ring
address 0x12, made by a scripted ECO on release 1.1's routed top. It is the commit that carries
this note. Its scripts, patches and sign-off configurations are those of commit @COMMIT@, on
which one ``make -j3 signoff SIGNOFF_CORES=6 SIGNOFF_FLAGS=--release`` ran from a clean checkout
in one go, beside the specification's locked limits (runs partition 17, top 18 and the ECO on it,
top 18e, recorded in ``runs/tenth_pass.rst``). The commits after @COMMIT@ change documents,
pictures and the hand-off's make rules only.

@VERDICT_SENTENCE@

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

@VERDICTS@

ECO 1 figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate or limit
     - Release 1.2
   * - cells added (sign-off's ``frozen``, fillers not counted)
     - 59 to 200
     - @ADDED@
   * - cells removed, resized or moved
     - 0 (fillers aside)
     - @REMOVED@
   * - nets rerouted
     - at most 200
     - @NETS@
   * - fillers removed under the new cells
     - at most 150
     - 144
   * - new paths, setup at slow and hold at fast (ECO stage)
     - met
     - +1.914 ns and +0.136 ns
   * - top setup and hold at sign-off
     - met
     - @SLACK@
   * - flat clock at slow, latest sink and skew
     - 5.1 ns and 0.7 ns
     - @CLOCK@
   * - top cell area and power
     - none
     - @AREA@
   * - top clk chains
     - within 10%
     - 2,822 and 2,829 flops

Still open
----------

@OPEN@
