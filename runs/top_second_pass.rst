Top second pass
===============

``bpf_top`` was carried through placement, the clock tree, global and detailed routing with
the views of partition 5. Its units are now held in their strips, which took the global route
from 67,764 units of overflow (top 5) to 15,185 (top 6, strips of 200 and 110 um, scripts of
commit cb9186e), all of it around the sequencer in the south strip. Top 6 was stopped in its
first round of detailed routing, which ran about 20 minutes a round. Moving 25 um from the
north strip to the south strip brought the overflow to 1,213 (top 7, scripts of commit
bfbf8ec), and top 7 went on to detailed routing, fill and GDS.

Strips
------

The partitions block Metal1 to Metal5, so the north and south strips reach each other only
through the three 40 um channels. Only 48 nets join units of the two strips (the ring's registers to the
sequencer, status and idle flags, and the clock, reset and scan controls), so the units
belong in their strips. Left free, the global placer starts every cell at the middle of the die, over the
partition row, and spreads each one to whichever strip is nearer, so 4,718 cells of the
arbiter and the sequencer landed in the wrong strip. The floorplan now assigns every cell to
a strip (units by instance name, cells of the top module by majority of their neighbours).
After a first global placement each cell outside its strip moves into it at the same x, and a
second global placement from there spreads the cells within their strips.

Two other ways were tried and dropped. Regions made the global placer count every fixed cell
of the die against each region, so it read a negative free area and diverged (GPL-0305). A
second placement of each strip with the other fixed and blocked did not converge, and moving
cells into their strips with the legalizer alone pulled the sequencer's carry chains apart
(-18 ns).

The west pins now stay beside their strips, since partition 0 stands 5 um from the west edge.

Clock tree
----------

The tree is buffered every 400 um on Metal4 and Metal5. It balances the top's registers to
the partitions' internal latency, which the views of partition 5 give as up to 4.1 ns, so the
top's registers of top 7 sit from 2.3 to 6.4 ns:

.. code-block:: text

   2.274         network latency u_fm_arbiter/read_data_valid[3]$_DFF_PN0_/CLK
           6.417 network latency u_reset_sequencer/in_tail$_DFFE_PN0P_/CLK

This is over the limit of 5.1 ns and follows from the partition's tree (see
``partition_second_pass.rst``). Hold repair after the tree stopped at its budget of 10% of
the cells with 2,165 buffers and -0.320 ns left.

Global routing
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - Strips (north, south)
     - Overflow
     - Where
   * - top 5 (first pass)
     - 200, 110 um, units free
     - 67,764
     - over the partition edges, both strips
   * - top 6
     - 200, 110 um, units held
     - 15,185 (Metal3 9,180)
     - south strip, x 1,500 to 4,000 um
   * - experiment
     - 150, 160 um, units held
     - 6,292 (Metal3 3,884)
     - north strip at the centre
   * - top 7
     - 175, 135 um, units held
     - 1,213 (Metal5 805, Metal3 321)
     - north strip at x 2,000 to 3,000 um (538), south strip at the centre (327)

The south strip holds the sequencer, 6,900 cells, and at 110 um its Metal3 and Metal5 tracks
do not carry its wiring. The north strip carries the frame-memory buses at the centre, which
the plan sized at about 460 wires for a 200 um strip (design review, case R9). At 175 um it
keeps most of them: the experiment with a 150 um north strip moved the overflow there.

Slow corner setup and the worst hold of either corner, in ns:

.. list-table::
   :header-rows: 1

   * - Stage
     - top 6
     - top 7
   * - placement (ideal clocks)
     - -2.235, hold -0.597
     - +1.019, hold -0.609
   * - clock tree, repaired
     - -2.036, hold -0.615
     - +0.079, hold -0.320
   * - global route, repaired
     - -1.588, hold -0.437
     - +0.072, hold -0.178

In top 6 the sequencer's carry chains ran through wires of 0.3 pF because the strip was full.

Detailed routing and final database
-----------------------------------

Top 7 was routed in six rounds, from 22,830 violations to 1, and then three rounds of antenna
repair, each followed by detailed routing again, took the nets over the antenna ratio from 184
to 8, 2 and 1. The stage ended with 4 routing violations and 1 antenna net, and the final
database and GDS followed. The picture ``top_route.png`` shows the final layout (cells and
fill red, partitions blue).

On the flow's own extraction the final database reads -1.657 ns of setup at the slow corner
(``u_reset_sequencer/g_block[14].match``) and -0.305 ns of hold, with the top's clock sinks at
2.6 to 7.5 ns.

The route stage's script was edited while top 7 ran (a variable for the number of antenna
rounds, which keeps its old value of 3 by default). The interpreter read the changed file after
the stage had saved its database and stopped with an error, so the final and GDS stages of
top 7 were run by the same commands as the Makefile's, from the saved database.

Sign-off
--------

``signoff run signoff/bpf_top.toml`` was started on top 7, with all checks and both modes.
When this record was written it had passed lock, design, size, bench, coverage, IR drop and
mutants, and had judged the checks below. It was stopped in DRC after more than 25 minutes
there, to leave the machine to a CI run, so DRC, levels and goals are listed as not read.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -2.237 ns at slow on 135 endpoints (the sequencer's due-time compare), hold
       -0.247 ns at slow (partition ``plane_data`` into ``dmd_port``) and -0.255 ns at fast
       on 418 endpoints
   * - clocks
     - clock slew 399 ps at typical on 51 of the sequencer's register clock pins
   * - electrical
     - slew over on 33 pins at slow, capacitance over on 26, fanout 32 on four gated station
       clock buffers
   * - routing, antenna
     - one Metal1 short against partition 1, one net over the antenna ratio
   * - crossings
     - the reset ports and the ring node's handshake registers match no crossing entry
   * - gatesim
     - the bench fails from random and all-ones start states on the plane reader's
       load-spacing assertion in partition 3, and passes from zeros; not yet diagnosed
   * - lvs
     - 2,206 faults at the edge of partition 1, along the top wire that makes the short
   * - rtl
     - 1,206 of 4,370 registers differ from the RTL, among them the partitions' pipeline
       registers; not yet diagnosed

The project's own flat checks read both levels' netlists and parasitics from the two sign-off
runs. They put the clock at 4.23 to 7.55 ns at slow with 2.88 ns of skew, and flat hold at
-1.127 ns, but 109,863 drivers of the flat read have no parasitics, so these figures are
partial. ``make check-targets`` passes every target but the partition's hold-buffer share
(10.50%). ``scripts/check_scan.py`` passes on the top's final netlist, with its 16 chains
passed through the partitions, once antenna diodes beside the partition pins are no longer
counted as loads (they had made it fail on every pass-through).
``scripts/scan_shift_sim.py`` then flushed a pattern through all 19 chains of the final
netlists of both levels (25,455 flops) with no mismatch.
