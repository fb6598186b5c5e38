Bedstraw-BPF release 1.0
========================

Release 1.0 is the commit that carries this note. Its RTL, constraints and flow scripts are
those of commit e37ff21, on which one ``make -j2 signoff`` ran from a clean checkout in one go
(runs partition 11 and top 10, 212 minutes, recorded in ``runs/fifth_pass.rst``). The commits
after it changed only documents, the open items in ``signoff/pending``, the figures recorded in
``runs/signoff.csv`` and the Makefile's stamp dependencies (commit 816e369), none of which a
flow stage reads. The RTL is that of commit abe9602.

**The block is not signed off.** The partition is; the top misses two sign-off checks and the
flat clock tree misses its skew and, by 2 ps, its insertion limit.

Verdicts
--------

On the clean run's databases, with the open items and the record brought up to date. The top's
line is that of its first judging run, which ran without the setup row and whose levels check
read a copy of the clean run's partition report that says FAIL; ``runs/fifth_pass.rst``
describes both judging runs of the top.

.. code-block:: text

   SIGNOFF PASS bpf_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF FAIL bpf_top (not signed off): 26 passed; failed: slack, levels; open: antenna; not applicable: lock, frozen, rebuilt, faults, record

The clean run itself read ``SIGNOFF FAIL`` at both levels, on open-item rows that it had closed
and on the figures recorded from run 9; ``runs/fifth_pass.rst`` quotes both lines. ``signoff
run --release`` was not run, since the top does not pass.

Hand-off views
--------------

``make handoff`` wrote these from the final databases of runs partition 11 and top 10, and
``make check-handoff`` read each back into OpenROAD, OpenSTA, Yosys and KLayout (HANDOFF CHECK
PASSED):

.. list-table::
   :header-rows: 1

   * - View
     - ``bpf_top``
     - ``bpf_partition``
   * - GDS
     - ``bpf_top.gds``, the four partitions merged
     - ``bpf_partition.gds``
   * - LEF with antenna data
     - ``bpf_top.lef``
     - ``bpf_partition.lef``
   * - Liberty at slow, typical and fast
     - ``bpf_top_{slow,typ,fast}.lib``, with the block's clock insertion delay
     - ``bpf_partition_{slow,typ,fast}.lib``
   * - Netlist, and with supplies
     - ``bpf_top.v``, ``bpf_top.pwr.v``
     - ``bpf_partition.v``, ``bpf_partition.pwr.v``
   * - SPEF at slow, typical and fast
     - ``bpf_top_{slow,typ,fast}.spef``
     - ``bpf_partition_{slow,typ,fast}.spef``
   * - SDC by mode
     - ``bpf_top_func.sdc``, ``bpf_top_scan_shift.sdc``
     - (the partition's constraints, ``constraints/bpf_partition.sdc``)

The views are build products and are not committed; ``make signoff`` followed by ``make
handoff`` writes them to ``build/handoff/``.

Listed misses
-------------

Each stands in ``signoff/pending`` or in the documents named, with its cause.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Where
   * - Top setup at slow
     - -0.102 ns on 3 endpoints, the enables of the sequencer's pending-gate copies
     - ``bpf_top:slack``, ``flat_timing``
   * - Top antenna
     - 1 net, ratio 1,023 on Metal2 (limit 200)
     - ``bpf_top:antenna``
   * - Flat clock skew at slow
     - 1.344 ns (limit 0.7 ns; 0.596 ns at fast, met)
     - ``clock_tree``
   * - Flat clock insertion at slow
     - 5.102 ns (limit 5.1 ns)
     - ``clock_tree``
   * - Port budget findings
     - 16 hold margins under the 0.7 ns skew budget, two of them below the 0.0 ns bound
       (-0.08 and -0.10 ns); setup margins of 0.36 and 0.41 ns and one of -0.05 ns
     - Bedstraw-BPF partition budgets, section Findings
   * - Mutant survivor argued from reading only
     - ``frame_start_q`` of ``bpf_partition`` never reset
     - integration notes, open items
   * - Bench run time inside sign-off
     - 42 to 46 s, over sign-off's advice of 40 s
     - ``tb/README.rst``

Everything else that the specification sets is met: hold at both levels and flat at both
corners in both modes, clock slew at both levels, the electrical limits, DRC, LVS, the register
check, crossings, scan, IR drop (at most 0.64% through both levels), hold buffers (partition
9.58%, top 5.37% of cell area), the partition's utilization and both outlines, the TopMetal2
spacing, and the bench's throughput and latency figures.
