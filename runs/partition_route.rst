Partition clock tree and routing
================================

``bpf_partition`` was carried from placement through the clock tree, global routing, detailed
routing and fill to a final database, GDS, netlist and timing views, as a first pass that was
allowed to stay dirty. Run partition 3 of the run table. It is not routable as floorplanned,
and its clock tree misses the plan by a wide margin. Both are described here with the figures
that decide the next pass.

Clock tree
----------

The tree was built with clusters of 8 sinks (the kit's fanout limit) and a buffer every 100 um.
The tree builder puts the 72 clock gates and the four SRAMs on its macro tree, clustered in
fours across the whole die, and then builds a separate tree below each gate. The gated
registers end up about 2 ns later than the free ones, and the SRAMs are delayed to match them
with chains of up to a dozen ``delaybuf`` cells:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 76 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 824 sinks.
     1.226         network latency u_fm_interface/assembly[1][31]$_DFFE_PP_/CLK
             3.487 network latency u_code_memory/slot_read_data[58]$_DFF_P_/CLK
             2.261 skew

``-balance_levels`` changed nothing, and estimating the clock wires on Metal3 and Metal4 (with
routing held there) took 0.2 ns off the latency (0.99 to 3.07 ns). The plan wants about
1.8 ns with all registers within 0.7 ns. Leaf nets of the gated branches carry up to 0.3 pF,
which is 0.6 to 0.7 ns of wire on one stage, because one gate's registers lie at three SRAM
faces. The next pass needs the gates off the macro tree (or one gate per SRAM face), and the
SRAM clock pins hung on the register tree after it is built, so that they can be given the
early skew that the plan allows.

Routing around the SRAM stack
-----------------------------

The first global route did not converge in 100 rounds. Its congestion report placed about
7,400 units of overflow over the SRAMs themselves, on edges with no capacity:

.. code-block:: text

   violation type: Vertical congestion
       srcs: net:u_code_memory/net11369
       comment: capacity:0 usage:1 overflow:1
       bbox = (856.8000, 936.0000) - (864.0000, 943.2000) on Layer -

The SRAMs block Metal1 to Metal4, and the grid's Metal5 straps lie over them, so the stack cuts
the east side of the partition into three bands (south strip, middle channel, upper region)
that reach each other only through the west column. Two faults were found:

* The middle channel carries the pins of SRAMs 1 and 2, about 300 nets, and they leave it to
  the west on Metal3, the only horizontal layer below Metal5. The 80 um channel gives about
  170 tracks. It was widened to 160 um (``SRAM_CHANNEL``).
* 334 nets had all their pins east of the west column but in different bands, for example the
  SRAM address net, which reaches four SRAM faces, and input registers that the placer put in
  the middle channel. The global router stays inside a net's bounding box and cannot find the
  1.5 mm detour through the column. ``flow/bpf_partition/detours.tcl`` now splits each such
  net with a buffer in the column, in 20 columns 10 um apart (352 nets split, clock nets too).

The router also disabled the tree's non-default rules one net at a time while overflow
remained, and never ended. The tree is now built with ``-apply_ndr none``. Global routing is
capped at 10 rounds, and ``repair_antennas`` was taken out of this pass because it did not
return from its own rerouting with the overflow left.

.. list-table::
   :header-rows: 1

   * - Change
     - Overflow
     - Where
   * - first route, 80 um channel
     - not converged (about 7,400 in the report)
     - over all four SRAMs, and 261 at the middle channel's mouth
   * - 160 um channel, nets split at the west column
     - 2,993 (Metal3 2,149)
     - the mouths of the three bands at the column's edge, x 500 to 700 um

The overflow that is left stands where the split nets turn out of the column into the bands.
Metal3 alone cannot carry the east side's traffic in or out of a band. A floorplan that gives
every SRAM face its own short way to the logic is needed: the SRAMs in a row along the south
edge of a taller partition, or the stack kept and Metal5 given to signals between the straps.
Either changes the plan and needs its review.

Timing
------

Slow corner setup and the worst hold of either corner, in ns:

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS
     - TNS
     - Hold
   * - clock tree, before repair
     - -0.998 (err_out)
     - -7.393
     - -2.713
   * - clock tree, repaired (979 hold buffers)
     - +0.083
     - 0.000
     - +0.050
   * - global route, before repair
     - -0.764
     - -32.317
     - -1.171
   * - global route, repaired (257 hold buffers)
     - -0.764
     - -31.602
     - -0.020

After global routing the SRAM read path binds:

.. code-block:: text

   u_code_memory/slot_read_data[95]$_DFF_P_/D (sg13g2_sdfrbpq_1)   10.956   11.720   -0.764 (VIOLATED)

The SRAM's clock-to-output (6.8 ns) goes straight into the capture flop, so only the clock can
mend it. The SRAM clock arrives after the capture flop's, because the tree delays the SRAMs to
the gated registers and the split clock nets added a detour on top. Splitting clock nets was a
mistake for the SRAM branches and is to be undone together with the tree. The slew limit of
0.6 ns is broken on about a dozen SRAM data inputs, which the hold buffers drive.

Detailed routing was capped at 5 rounds for this pass (``make ... DRT_ITERATIONS=5``).

Final database and sign-off
---------------------------

Detailed routing ended at 3,138 markers (2,949 shorts, 189 spacing), nearly all at the
column's edge where the split nets and the bands meet. Timing on the final database, with the
flow's own extraction: setup -0.589 ns (TNS -14.6 ns) at the slow corner, hold -0.229 ns at
the slow and -0.165 ns at the fast corner. The GDS holds all 219,692 vias of the DEF.

``signoff run signoff/bpf_partition.toml`` on this database gave SIGNOFF FAIL:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -0.718 ns at slow (``err_in_parity`` to ``g_skid[4].u_skid_gate/u_cell/GATE``,
       87 endpoints), output hold -0.116 ns (43 of 215 outputs), hold -0.016 ns
   * - clocks
     - port skew 0.859 ns at slow (limit 0.5), clock slew 573 ps at typical (limit 150)
   * - electrical
     - slew over on 9 pins, capacitance over on 7 hold buffers, 223 ports without a buffer
   * - routing
     - 436 shorts and 3,121 router markers, no opens
   * - drc
     - M1.b 9, M2.b 19, M3.b 6, M4.b 40, M4.e 21
   * - lvs
     - 20 shorts, among them VDD with VSS at ``_312_``
   * - antenna
     - 182 nets over the ratio of 200 (up to 526 on ``err_in``)
   * - equiv, structure, gatesim
     - loops through ``fetch_done`` and ``wr_idle`` (below)
   * - power, ir
     - not measured, since the workload does not finish on the final netlist
   * - rtl
     - 6 registers of ``u_fm_interface.assembly`` differ from the RTL, 3 have no partner

The loops are a fault of ``detours.tcl`` in this run: it moved two output ports to the buffered
piece of their net, and the net that kept the port's name was then written as a second driver
of the port (``assign fetch_done = detour_net_4``). The script now leaves output ports on their
net, so the next build of the partition starts again from global routing. Several rows of
``signoff/pending`` match nothing any more (placement, grid, crossings, macros, corners,
parasitics, sdc, exceptions) and must be removed, and ``runs/signoff.csv`` needs a row.

Open
----

* Floorplan: the SRAM stack is not routable on Metal1 to Metal4 (above).
* Clock tree: 2.1 ns of skew and 3.1 ns of insertion, against 0.7 and 1.8 ns.
* SRAM read path: -0.76 ns at global routing.
* Antennas: checked only (``5_2_route_antennas.rpt``), no diodes inserted.
* Two clock buffers drive 16 sinks against the fanout limit of 8
  (``clkbuf_1_*_0_u_fm_interface/write_port_clk``).
