Top clock tree and global routing
=================================

``bpf_top`` was carried through placement, the clock tree and global routing with the four
partitions as hard macros, placed from the views written from the partition's final database
(partition run 3). The 40 um channels between partitions are now under a placement blockage, so
that no repair or tree buffer lands in them, and a diode stands beside every partition input
pin and every gate that a partition output drives, because the partition's abstract carries no
antenna values. The run stopped at global routing, and the top has no routed database or GDS.
Run top 5 of the run table. A rehearsal of the same stages on views written from the partition
at global routing (``5_1_grt.odb``) came first and found the faults below.

Clock tree
----------

The partition's views give its clock pin an internal latency from 2.5 to 5.4 ns at the slow
corner, because its own tree has 2 ns of skew (``partition_route.rst``). The tree builder
balances the top's registers to the partition's largest internal latency, so the top's tree
reached 3.1 to 8.4 ns:

.. code-block:: text

   3.079         network latency gen_station[3].u_pixel_station/out_data[19]$_DFF_PN0_/CLK
         8.425 network latency u_fm_arbiter/u_write_port/skid_data[131]$_DFF_PN0_/CLK

against the plan's 4.2 ns at every sink, within 5.1 ns. Top flops beside the partition pins
then miss hold by up to 2.3 ns, since the partition's earliest registers launch 2.9 ns before
its latest. Hold repair at the target of 10% of area stopped with RSZ-0060, and at 25% it
placed 2,200 buffers, overfilled the north strip and failed legalization (DPL-0036). This
pass repairs hold only beyond a margin of -2.5 ns (``HOLD_MARGIN`` in the top's settings), so
its hold figures are the unrepaired ones. The fix belongs in the partition's tree.

Repair buffers on nets that pass over a partition landed up to 700 um from the nearest row,
beyond the legalizer's default reach. The clock tree and global routing stages now legalize
with ``-max_displacement {1000 800}``.

Setup after the tree reads -4 to -5 ns on the ring's scan enables (``u_register_ring/*/SCE``).
In the flow's own mode, ``scan_en`` is left free and is bounded by the ``clk`` to ``ring_clk``
``set_max_delay`` of 8.333 ns, which the 5.5 mm ``scan_en`` tree cannot meet. Sign-off's modes
hold ``scan_en`` constant, so the path exists only in the flow. It wants a clock of its own
for ``scan_en`` in the flow mode, or the ring's scan enables taken out of the crossing bound.

Global routing
--------------

The rehearsal's global route ended with 66,878 units of overflow after 10 rounds:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          155647         73823           47.43%             1 /  5 / 14310
   Metal3          298058        196053           65.78%             9 /  1 / 34501
   Metal4          384444         94113           24.48%             2 /  5 / 8156
   Metal5          498363        230825           46.32%             7 /  0 / 9911
   Total          1336512        594814           44.50%            19 / 11 / 66878

Most of it lies over partitions 1 and 2 (x 1,400 to 4,000 um), on edges with no capacity, on
nets of ``u_fm_arbiter``, ``u_reset_sequencer`` and the write stations. The abstract blocks
Metal1 to Metal5 over a partition, so a net between the north and south strips can pass only
through the 40 um channels or round the ends of the row, and the placer had spread the
arbiter and the sequencer over both strips. The plan puts the arbiter, the ring and the write
and read request stations in the north strip and everything else in the south strip. A fence
over the north strip was tried: with only the north strip fenced, placement ran for over a
quarter of an hour without converging (overflow 0.635) and was stopped, and with both strips
fenced it failed at once (GPL-0301), since the placer keeps every other cell out of a fence
and the channels are blocked. The fence is not in the flow. The next attempt should assign
the units to the two strips by region at global placement, with the glue cells between them
left free.

On the final partition views the run gave the same picture: the tree reached 3.24 to 8.87 ns,
and global routing ended with 67,764 units of overflow (Metal3 34,257). Slow corner setup and
the worst hold of either corner, in ns, before repair at each stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS
     - TNS
     - Hold
   * - placement (ideal clocks)
     - +0.026
     - 0.000
     - -1.246
   * - clock tree, repaired
     - -4.452 (ring scan enables)
     - -334.687
     - -2.480
   * - global route
     - -4.810 (ring scan enables)
     - -463.226
     - -2.656

In the ``clk`` group the worst path at global routing is the sequencer's shared adder
(``u_reset_sequencer/operand_subtract``, -2.159 ns at the slow corner, against -0.189 ns at
placement), on routes lengthened by the overflow.

Open
----

* Clock latency and skew at the top follow from the partition's tree.
* Hold at the partition pins is not repaired in this pass.
* Overflow over the partitions, until the north and south units are held in their strips.
* Detailed routing, fill and GDS of the top were not run.
