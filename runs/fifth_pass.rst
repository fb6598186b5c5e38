Fifth pass
==========

Partition 11 and top 10 are the first runs of ``make signoff`` from a clean checkout in one go:
commit e37ff21 cloned into an empty folder, ``make -j2 signoff SIGNOFF_CORES=6`` with the
partition flow on 4 threads and the top flow on 8, from synthesis to both sign-off runs and
the own checks. The run started at 16:52 UTC and ended at @END@ (@ELAPSED@). The RTL is that of
commit abe9602, unchanged since runs partition 9 and top 9.

A trial of the partition on the scripts of commit a72ae27 (scaled extraction in the ECO), in a
scratch folder and read only by the flow's own extraction, is called trial partition 10 in
the comments of the scripts.

What changed
------------

- The flow's repair keeps every data edge under 0.75 ns at the slow corner (``FLOW_MAX_SLEW``,
  ``flow/common.tcl``), from placement to the routed ECO. Trial partition 10 had 443 drivers
  over 0.75 ns on the scaled extraction, among them a ``sg13g2_buf_1`` of placement driving
  0.23 pF at 1.4 ns, which the ECO's slew repair then split with a further buffer: setup went
  from +0.212 ns before its ECO to -0.206 ns after it. Partition 11 has no driver over
  0.75 ns, top 10 has 15 (top 9: 1,776 on sign-off's slow parasitics).
- Clock nets whose loads lie more than 400 um from their driver get clock buffers along the
  path of their wire (``repeat_clock_wires`` in ``flow/clock_procs.tcl``). In the partition the
  path runs through the column beside the SRAM stack when it joins two bands; the first
  version, an L straight across the stack, made global routing's detours split 33 clock
  nets and hung the reset stage 1.2 ns late, and was replaced before the run. At the top the
  repeaters stay inside a strip. Partition 11's tree stage added 138 repeaters on 94 nets,
  its global route 5 on 4 detoured clock nets; top 10's tree stage added 114 on 71 nets.
- Each partition port group's setup budget is its outside part measured flat on runs
  partition 9 and top 9 plus the 0.7 ns skew budget (see the Bedstraw-BPF partition budgets),
  in the SDC and in the sign-off configuration alike.
- ``make signoff`` judges the partition as soon as its GDS exists, so that with ``make -j2``
  it runs while the top is built.

Sign-off
--------

The clean run judged both levels with the open items of commit e37ff21, which still listed
the partition's clock slew, clock fanout and antenna rows and the top's setup, clock slew and
levels rows, and ``runs/signoff.csv`` still held run 9's figures. Both verdicts therefore read
FAIL on rows under which nothing failed any more and on the record:

.. code-block:: text

   SIGNOFF FAIL bpf_partition (not signed off): 25 passed; failed: antenna, clocks, electrical, record; not applicable: lock, frozen, rebuilt, levels, faults
   @TOPCLEAN@

The open items were then brought to what the run showed (commits fff92f7 and e6c5362), and
both levels were judged again on the clean run's databases, without any stage run again:
the partition by ``signoff run signoff/bpf_partition.toml -j 4`` at commit fff92f7 (its
figures were recorded with ``--record`` on a build of the same scripts, whose sign-off
figures were equal in every figure but the bench's run time), and the top by
``signoff run signoff/bpf_top.toml --record -j 8`` at commit e6c5362:

.. code-block:: text

   SIGNOFF PASS bpf_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   @TOPJUDGE@

``lock`` reads not applicable in a clone outside the project's folder; in the project's own
folder it passed on the same configuration.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Partition 9
     - Partition 11
     - Top 9
     - Top 10
   * - Setup at slow
     - +0.070 ns
     - +0.213 ns
     - -0.407 ns (34 endpoints)
     - @T10SETUP@
   * - Hold at fast
     - +0.050 ns
     - +0.051 ns
     - +0.005 ns
     - @T10HOLD@
   * - Clock slew at typical
     - 317 ps (8 pins over 150 ps)
     - 107 ps
     - 167 ps (1 pin over)
     - @T10SLEW@
   * - Clock skew, own level
     - 0.742 ns
     - 0.913 ns
     - 0.982 ns
     - @T10SKEW@
   * - Antenna
     - 1 net
     - met
     - met
     - 1 net (ratio 1,023)
   * - Cell area
     - 640,746 um2
     - 659,498 um2
     - 659,150 um2
     - @T10AREA@
   * - Power
     - 16.89 mW
     - 18.19 mW
     - 97.41 mW
     - @T10POWER@
   * - Static IR drop
     - 0.18%
     - 0.57%
     - 0.09%
     - @T10IR@

The partition's power and IR drop rose with the 143 clock repeaters, which switch every
cycle (clock power 12.64 mW of 18.19 mW); the drop stays under the 2.0% that the partition
is given.

Own checks
----------

``make own-checks`` ran at the end of the clean run on sign-off's netlists and parasitics of
both levels:

.. code-block:: text

@OWNCHECKS@

Open
----

@OPEN@
