Partition second pass
=====================

``bpf_partition`` was carried from synthesis to GDS and timing views with the revised SRAM
arrangement (design review, case L1), scan chains stitched by location, port buffers and
antenna repair. Run partition 5 of the run table, made by ``make gds-partition`` with the
scripts of commit 1c5c351 and the RTL of commit c35de2f. It routes without a violation, and
its sign-off run is recorded below.

Floorplan and routing
---------------------

The SRAMs now stand in two back-to-back pairs across the middle of the width, with a column
of about 270 um on each side, so every band between them opens at both ends. Only the cells
at the two SRAM faces stay in the middle channel, under a placement blockage between the
faces. Nets whose pins lie across the stack in different bands are split by a buffer in the
nearer column (205 nets, 25 of them clock nets).

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass (partition 3)
     - Second pass (partition 5)
   * - global route overflow
     - 2,993
     - 0
   * - detailed route violations
     - 3,138 after 5 rounds
     - 0 (9,060, 1,173, 1,141, 3, 0)
   * - nets over the antenna ratio
     - 182
     - 0 (10 after the first route, repaired)
   * - scan chains
     - not stitched
     - 4 chains of 1,305 and 1,306 flops, checked and flushed
   * - cells and SRAMs after placement
     - 1,081,325 um2
     - 1,092,284 um2 (53.5%)

Detailed routing took 12 minutes on 4 threads. The picture ``partition_route.png`` shows the
final layout with its fill (cells red, SRAMs blue).

Clock tree
----------

The tree builder still hangs the 78 clock gates on a macro tree of their own and balances
it against the free registers with chains of delay buffers. The SRAM clock pins are taken
off before the tree is built and joined afterwards to a tree net of their own band. The tree
read 2.2 to 2.7 ns at the registers when it was built, but routing lengthens the nets that
cross a pair of SRAMs, and the extracted tree spreads further:

.. code-block:: text

   0.944         network latency u_code_memory/g_macro[0].u_sram/u_macro/A_CLK
           4.095 network latency u_prefetcher/high_word[28]$_DFF_P_/CLK

The late end is the prefetcher's write-word registers, whose gated tree reaches SRAM faces in
three bands. Splitting such clock nets in a column keeps their edges within the slew limit at
most pins, but adds a buffer and a detour to their branch. A tree built band by band, with one
entry per band from a column, is the next step.

Sign-off
--------

``signoff run signoff/bpf_partition.toml --record``, all checks and both modes, on this run
ends open: 24 checks pass and every failure is on the pending list.

.. code-block:: text

   SIGNOFF FAIL bpf_partition (not signed off): 24 passed; failed: record; open: rtl, slack,
   clocks, electrical; not applicable: frozen, rebuilt, levels, goals, faults

The record check failed only because the pending list still named it, in the run that wrote
``runs/signoff.csv``; the row is gone since.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, equiv, coverage, bench, mutants, gatesim
     - pass
   * - placement, grid, macros, crossings, parasitics, corners, sdc, constrained, exceptions
     - pass
   * - routing, antenna, drc, lvs, power, ir
     - pass
   * - slack
     - setup -0.671 ns at slow on 18 endpoints (prefetch queue to the prefetcher's write
       words), hold +0.038 ns
   * - clocks
     - clock slew 229 ps at typical on 18 register clock pins (limit 150 ps), port skew met
   * - electrical
     - slew at two pins of SRAM 3 (0.85 ns, limit 0.595 ns at slow), three scan ports
       stitched after port buffering
   * - rtl
     - 6 of 5,335 registers of ``u_fm_interface`` not matched to the RTL (see below)

The worst setup path at sign-off runs from the prefetch queue's read pointer to the
prefetcher's write words. The flow's own extraction read -0.361 ns on the same database.

The register check leaves six registers of ``u_fm_interface`` (``assembly`` and ``hold_data``
bits) unmatched or differing, and others undecided. The gate-level bench and the equivalence
check both pass, so the difference is taken to come from registers that synthesis merged, but
this was not proved.

Not run here: the project's flat clock-tree and flat timing checks, which need the top's final
layout.
