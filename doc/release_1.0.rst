Bedstraw-BPF release 1.0
========================

Release 1.0 is the commit that carries this note. Its RTL, constraints and flow scripts are
those of commit 33feecb, on which one ``make -j2 signoff`` ran from a clean checkout in one go
(runs partition 14 and top 13, recorded in ``runs/seventh_pass.rst``). Its databases are equal
to the byte to those of commit 4117477 (runs partition 13 and top 12). The commits after
33feecb made the testbench's models cheaper (every run's log unchanged), added the proof
``partition_frame_start`` and changed documents and ``signoff/pending``. None of them is read
by a flow stage. The RTL is that of commit abe9602.

**Both levels pass sign-off, and the block is not signed off against every target of the
specification.** The project's own flat clock check misses the clock skew at slow, and the
insertion delay at slow by 0.002 ns. Both stand listed below.

Verdicts
--------

The clean run's own lines:

.. code-block:: text

   SIGNOFF PASS bpf_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS bpf_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   ANTENNA-STRICT PASS
   NOT SIGNED OFF: own-checks

The own checks failed on the flat clock tree alone. Flat timing, the layout targets and the
reset X check passed (``runs/seventh_pass.rst`` gives their lines). The lock check is not
applicable in the clean clone, which has no copy of the locked limits beside it.

``signoff run --release`` on the same databases, from a checkout of commit 9c52e57 beside the
specification's locked limits, so that the lock check compares them:

.. code-block:: text

   SIGNOFF PASS bpf_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS bpf_top: 31 passed; not applicable: frozen, rebuilt, faults

Hand-off views
--------------

``make handoff`` wrote these from the final databases of runs partition 14 and top 13, after
the run, and ``make check-handoff`` read each back into OpenROAD, OpenSTA, Yosys and KLayout
(HANDOFF CHECK PASSED, 53 items; its SDC session read the top's setup at +0.060 ns and hold at
+0.313 ns at slow in ``func``):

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
   * - Flat clock skew at slow
     - 1.344 ns (limit 0.7 ns; 0.596 ns at fast, met)
     - ``clock_tree``
   * - Flat clock insertion at slow
     - 5.102 ns (limit 5.1 ns)
     - ``clock_tree``
   * - Port budget findings
     - 17 hold margins under the 0.7 ns skew budget, two of them below the 0.0 ns bound
       (-0.08 and -0.10 ns); setup margins of 0.36 ns (``pix_ready``) and 0.44 ns
       (``plane_valid``), and ``wr_idle`` 0.03 ns over its budget; raising the three setup
       budgets was tried (trial partition 12) and undone
     - ``port_budgets``, and the Bedstraw-BPF partition budgets, section Findings
   * - Bench run time inside sign-off
     - 38.7 to 50.5 s for the three runs, depending on the load beside them, over sign-off's
       advice of 40 s
     - ``tb/README.rst``, section Run time
   * - Mutant survivor ``frame_start_q`` of ``bpf_partition`` never reset
     - proved by a bounded proof over the cycles of a reset entry; later cycles rest on an
       argument
     - ``tb/README.rst``, section Known survivors

Everything else that the specification sets is met: setup and hold at both levels, flat setup
and hold at both corners in both modes, clock slew at both levels, the electrical limits,
antennas, DRC, LVS, the register check, crossings, scan, IR drop (at most 0.64% through both
levels), hold buffers (partition 9.58%, top 5.36% of cell area), the partition's utilization
and both outlines, the TopMetal2 spacing, and the bench's throughput and latency figures.
