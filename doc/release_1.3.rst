Bedstraw-BPF release 1.3
========================

Release 1.3 builds both levels again, with release 1.2's function, and takes back a quarter of
the block's power. The refused-pixel counter of ECO 1 is now part of the RTL and of the locked
testbench, the clock tree buffers are sized to their loads, and the packer's run registers are
clocked through gates that open only on an accepted code. Every limit of the specification
holds, and the power targets of this release are sign-off goals in both configurations.

What changed from release 1.2
-----------------------------

- ECO 1's RTL and testbench changes are in ``rtl/`` and ``tb/`` (specification, section
  Refused-pixel counter), and both designs' bench runs include ``refused``. The ECO's patches,
  stage, configuration and make steps are gone. Commit 6a10431 builds releases 1.1 and 1.2.
- The tree stage of both levels sizes every tree buffer whose loads lie within 120 um to
  ``sg13g2_buf_4`` up to 45 fF and ``sg13g2_buf_8`` up to 100 fF, before the branches are
  balanced (specification, section Power).
- ``packer`` clocks each color's run fields and open-run registers through a ``clock_gate``
  enabled by ``accept``, 137 flops a gate, and declares the run fields as one packed vector.
- The routed ECO gives each net that its diode rounds leave over the antenna ratio one diode
  under the net's own Metal2 run, and routes the net again (``flow/antenna_procs.tcl``). On
  the new top this mended the one such net, a 1.6 mm channel net whose repair diodes the router
  had joined from Metal4.
- ``power_mw`` goals of 13.5 mW on the partition and 75.0 mW on the block, in
  ``signoff/bpf_partition.toml`` and ``signoff/bpf_top.toml``.
- ``make trial-power-partition`` and ``trial-power-top`` estimate a trial database's power on
  the workload's activity before routing, and ``make check-lef-pins REFERENCE_VIEWS=...``
  holds both levels' pins to an earlier release's.

Power
-----

.. list-table:: Sign-off power on the workload (mW)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Partition
     - 15.93
     - 11.17
   * - Partition clock
     - 10.41
     - 7.06
   * - Partition sequential
     - 4.79
     - 3.38
   * - Top's own logic
     - 24.99
     - 22.54
   * - Top's own clock
     - 14.79
     - 12.26
   * - Block
     - 88.69
     - 67.24
   * - Target
     - none
     - partition 13.5, block 75.0

The clock tree accounts for most of the drop. In the partition the tree's own cells went from
10.11 to 6.73 mW and the flops from 4.78 to 3.38 mW. The three regions behind the packer's
run gates take 0.90 mW with their gates, buffers and flop clock pins, where the same 411 flops
took 1.90 mW ungated in trial partition 18a (``scripts/power_breakdown.py`` on partition 19 and
``runs/thirteenth_pass.rst``).

State of the release
--------------------

**Release 1.3 is signed off.** One ``make -j2 signoff SIGNOFF_CORES=6 SIGNOFF_FLAGS=--release``
from a clean checkout of commit 62d969e (runs partition 22 and top 23, 90 minutes) gave
SIGNOFF PASS on both levels with the power goals met, and the strict antenna check and every own
check passed: flat clock, flat timing, layout targets, reset X check, scan check and scan shift
simulation. Sign-off's DRC with the kit's extra rules then passed on both levels of the release
run, as it had on the build of f731991 (partition 21, top 22), whose layouts equal the release
run's to the byte. The
hand-off views of that build were written and read back, and both levels' LEF pins equal
release 1.2's in shape, direction and use.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or goal
     - Release 1.3 run
   * - Sign-off, ``--release``
     - SIGNOFF PASS
     - PASS at both levels (30 checks passed on the partition, 31 on the top)
   * - Partition and block power
     - 13.5 and 75.0 mW
     - 11.17 and 67.24 mW
   * - Setup at slow, partition, top and flat
     - met
     - +0.116, +0.033 and +0.033 ns
   * - Hold, partition, top and flat
     - met
     - +0.037, +0.057 and +0.037 ns
   * - Flat clock at slow, latest sink and skew
     - 5.1 and 0.7 ns
     - 5.078 and 0.594 ns
   * - Antenna, sign-off and strict deck
     - ratio 200; 220 in the strict deck
     - no net over 200; no gate shape over 220 (two between 200 and 220)
   * - Hold buffers, partition and top
     - under 10%
     - 6.73% and 7.26%
   * - Cells as synthesized, partition and top
     - 32,000 and 20,000
     - 17,253 and 19,318
   * - Extra-rule DRC, partition and top
     - no marker
     - passed (862 rules) on partitions 21 and 22 and tops 22 and 23
   * - LEF pins against release 1.2
     - equal
     - 589 top and 411 partition pins equal in shape, direction and use; antenna data differ
       on 157 and 41 pins

Commit 10e972e's release run (partition 20, top 21) had failed on the top's ``antenna`` check
alone; ``runs/thirteenth_pass.rst`` records both runs and the trial in between.

Still open
----------

- The flat insertion delay is 22 ps under its limit. The partition's routed balance delayed ten
  of its eleven roots by two stages to a late gates root, which moved the partition's median
  from 2.716 to 3.092 ns, and the top balances its own registers to that median.
- Flat setup at slow is +0.033 ns and flat hold at fast +0.037 ns, down from +0.088 and
  +0.050 ns.
- The strict antenna deck finds two gate shapes between 200 and 220, which it allows since it
  counts no diode.
- Unchanged from release 1.2: density is not checked, the port budget findings (now 21, one of
  them -0.01 ns at ``scan_in[3]`` in scan shift, where flat hold is met), the ECO cases that the
  bench cannot reach, the top's ``rtl`` check resting 3 compare points on random cycles, the
  bench's time over 40 s, and the survivor ``frame_start_q`` with only a bounded proof. The
  top's new survivor ``time_ahead`` has a proof, ``sequencer_frame_time``, which covers the
  register while the sequencer runs; its uses were checked by reading the RTL.
