Third pass
==========

Partition 6 and top 8 rebuild both clock trees and close the top's routing. Partition 6 was
made by ``make gds-partition`` from the stitching stage on (the floorplan and placement of
partition 5 were kept, since neither their scripts nor their settings changed), and top 8 by
``make gds-top`` from synthesis, with the scripts of commit 30abdb5 and the sequencer change of
commit 5734c75.

Partition clock tree
--------------------

In partition 5 the 128 registers of the prefetcher's upper word were clocked 1.5 ns after the
rest. Their clock gate stands in the middle channel, and the tree builder put the root of the
gated tree above the SRAM stack, so the smallest gate cell drove a long wire (0.84 ns) and the
gated net crossed the stack three times, each crossing split by a column buffer after the tree
was balanced. Each clock gate now drives a clock buffer placed beside it. Two other ways were
tried at the clock-tree and global-route stages and dropped: splitting every clock net by band
before the tree is built (the builder placed its own buffers across the bands again, and the
registers' median latency rose by 1.1 ns), and turning off the builder's obstruction handling
(no change in the number of crossing nets).

.. list-table::
   :header-rows: 1

   * - Register clock latency at slow
     - Partition 5
     - Partition 6
   * - Global route, estimated
     - 2.5 to 4.5 ns, 128 registers over 4.25 ns
     - 2.5 to 3.3 ns
   * - Final database, extracted (ideal port)
     - 2.37 to 4.10 ns, median 2.65 ns
     - 2.42 to 3.00 ns, median 2.70 ns
   * - Clock nets split at the stack after the tree
     - 25
     - 16
   * - Hold buffers (tree, global route, ECO)
     - 4,211
     - 659, 39, 6

The scan ports of the four chains now get a buffer each after stitching. The routed ECO stage
read -0.026 ns of setup and -0.004 ns of hold on the flow's extraction, resized or added 24
cells and routed 45 nets again without a violation.

Partition sign-off
------------------

``signoff run signoff/bpf_partition.toml --record`` on partition 6 passes 24 checks, DRC, LVS,
antenna, IR drop, gatesim and equivalence among them, and is open on four:

.. list-table::
   :header-rows: 1

   * - Check
     - Partition 5
     - Partition 6
   * - slack
     - setup -0.671 ns on 18 endpoints
     - setup -0.310 ns on 11 endpoints, from the input ``err_in_parity`` (3.8 ns budget)
       through the residual queue's control to ``u_fm_interface/residual_used``
   * - clocks
     - slew 229 ps on 18 pins at typical
     - slew 193 ps on 17 pins at typical (``u_reset_stage`` among them)
   * - electrical
     - two SRAM 3 pins over the slew limit, three unbuffered scan ports
     - ``A_DIN[8]`` of SRAM 3 (1.041 ns) and ``A_DIN[29]`` of SRAM 0 (0.946 ns) over 0.595 ns
       at slow
   * - rtl
     - 6 registers of ``u_fm_interface`` differ
     - the same 6 registers

Hold is met at sign-off (+0.016 ns). The remaining setup path is a port budget against about 20
levels of logic, which the layout does not shorten.
