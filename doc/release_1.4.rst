Bedstraw-BPF release 1.4
========================

Release 1.4 mends the register ring node and builds the top again around release 1.3's
partition. A ``clk`` reset that entered while the node's request was raised, after the
``clk``-side access, was answered with status 0x01 and the access was lost. The node now holds
its reply for three ``ring_clk`` edges after the acknowledge and performs the access again
after such a reset (Bedstraw-BPF interface, section Reset of one domain during a ring access).
Every limit of the specification holds, and the power goals of release 1.3 are met.

What changed from release 1.3
-----------------------------

- ``register_ring`` enters a state ``CONFIRM`` at the acknowledge and watches the ``clk``
  ready flag for three ``ring_clk`` edges. When the flag falls in them it raises the request
  again and replies with status [1] and byte 2 at 0. Each access takes three ``ring_clk``
  cycles more. The change is entered in the specification, section RTL freeze and outlines.
- ``tb/unit/ring_reset_race_tb.sv`` tests the node alone against a ``clk`` reset swept over
  each access, and CI runs it on the node and on the node before the mend
  (``make ring-race``, ``make ring-race-bad``).
- The partition's sources and scripts are release 1.3's, and its rebuild gave the same
  sign-off figures.
- The interface and the specification were corrected where they contradicted the design:
  plain valid/ready at the partition ports, the two pixels that ``video_in`` takes with a
  ``vid_sof``, the spacing of loads, the load latency table, when a load takes part in the
  choice, the old frame's loads at a display-frame start, ``dmd_dark`` when the dark intervals
  meet, the write reply, the end of a ring reset, and the refill time with its credit loop of
  49 cycles. The minimum U and T at depth 5 are now 7,980 and 70,705 cycles, and the defaults
  still meet them.

State of the release
--------------------

**Release 1.4 is signed off.** Commit 87258b6 was built by ``make`` from an empty build folder
(runs partition 23 and top 24). ``make signoff-top antenna-strict-top SIGNOFF_FLAGS=--release``
at 87258b6 and ``make signoff-partition SIGNOFF_FLAGS=--release`` at 50fab11, whose partition
sources and scripts are the same, gave SIGNOFF PASS at both levels, and ``make own-checks``
passed. ``make signoff-extra-drc`` passed on both levels (partition in 1,046 s, top in
4,090 s). ``make handoff`` wrote the views of both levels from these runs and read them back
(HANDOFF CHECK PASSED), and ``make check-lef-pins`` found their LEF pins equal to release 1.3's,
built from commit 62d969e.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or goal
     - Release 1.3
     - Release 1.4
   * - Sign-off, ``--release``
     - SIGNOFF PASS
     - PASS (30 and 31 checks)
     - PASS (30 and 31 checks)
   * - Partition and block power
     - 13.5 and 75.0 mW
     - 11.17 and 67.24 mW
     - 11.17 and 66.49 mW
   * - Setup at slow, partition, top and flat
     - met
     - +0.116, +0.033 and +0.033 ns
     - +0.116, +0.098 and +0.098 ns
   * - Hold, partition, top and flat
     - met
     - +0.037, +0.057 and +0.037 ns
     - +0.037, +0.057 and +0.037 ns
   * - Flat clock at slow, latest sink and skew
     - 5.1 and 0.7 ns
     - 5.078 and 0.594 ns
     - 4.979 and 0.596 ns
   * - Antenna, strict deck
     - 220
     - two gate shapes between 200 and 220
     - none over 200
   * - Hold buffers, partition and top
     - under 10%
     - 6.73% and 7.26%
     - 6.73% and 6.51%
   * - Cells as synthesized, partition and top
     - 32,000 and 20,000
     - 17,253 and 19,318
     - 17,253 and 19,309
   * - ``ring_clk`` setup and hold, top
     - met
     - +4.169 and +0.129 ns
     - +3.623 and +0.138 ns
   * - Hand-off views read back
     - HANDOFF CHECK PASSED
     - passed
     - passed
   * - LEF pins, top and partition
     - as release 1.2
     - 589 and 411 equal release 1.2's
     - 589 and 411 equal release 1.3's

Open items
----------

- The race test cannot show the third edge of the node's hold, because Verilator models no
  metastability.
- Sign-off's ``rtl`` check at the top rests 4 compare points, the ring node's
  ``request_header`` bits, on random cycles.
- The items of release 1.3 that are still open are listed in the README.
