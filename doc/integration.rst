Bedstraw-BPF integration notes
==============================

Bedstraw-BPF is delivered as one hard block, ``bpf_top``, of about 5,570 x 1,855 um in IHP
SG13G2. It contains the top logic and four placed instances of the partition ``bpf_partition``
with their 16 SRAM macros, and it needs nothing else from the chip besides clocks, resets,
supplies and the three interfaces of video, frame memory and the DMD PHY. The ports and
registers are specified in the Bedstraw-BPF interface.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - What you provide
   * - ``clk``
     - 120 MHz in function and 25 MHz in scan shift, on the south edge at the centre
   * - ``ring_clk``
     - 25 MHz, asynchronous to ``clk``, on the west edge
   * - ``rst_n``
     - active low, with ``clk`` running, any phase
   * - ``ring_rst_n``
     - active low, with ``ring_clk`` running, any phase

Both resets are synchronized inside the block, and you can assert either one alone. Their
minimum lengths are given in the Bedstraw-BPF specification, section Resets. You must
reset the frame-buffer controller's channels to this block with ``rst_n``, so that reads in
flight are dropped. At power-up assert both resets while both clocks run.

The clock insertion delay inside the block is at most 5.1 ns to every flop and SRAM clock pin.
The last routed block (runs partition 6 and top 8) reaches its sinks at 2.9 to 5.5 ns at the
slow corner, so it does not meet that limit yet. Balance the DMD PHY and the frame-buffer
controller to the figure measured on the routed block that you receive, which is reported with
the runs of the block in ``runs/``.

Pin order
---------

The DMD port and ``clk``/``rst_n`` are on the south edge, the frame-memory read and write
ports on the north edge at the centre, and video, the ring, ``ring_clk``/``ring_rst_n`` and the
scan ports on the west edge, with video toward the south end and the ring toward the north
end. The east edge has no pins.

The exact pin order per edge, with layers and positions, is written by the floorplan scripts
of each level (``flow/bpf_top/floorplan.tcl`` and ``flow/bpf_partition/floorplan.tcl``) and is
listed in the table generated from them. The same scripts place the partition pins described
in the Bedstraw-BPF specification, section Floorplan.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal. Its supply pins are the
TopMetal2 stripes of the top grid, and you should connect the chip grid to them along their
length. The SRAMs' ``VDD!`` and ``VDDARRAY!`` are joined to ``VDD`` and ``VSS!`` to ``VSS``
inside the partitions.

The static IR drop of the block is within 3% per rail, measured from its TopMetal2 pins. Any
drop in the chip grid above the block adds to it. Where your TopMetal2 lines wider than 5 um
run beside the block's stripes for more than 50 um, keep them 5 um apart (rule TM2.bR).

Hand-off views
--------------

``make handoff`` writes the views of the block to ``build/handoff/bpf_top/`` and those of the
partition to ``build/handoff/bpf_partition/``. It brings both levels up to GDS first, rerunning
only the stages whose inputs have changed, so from a clean checkout it builds the whole block.

.. list-table::
   :header-rows: 1

   * - View
     - Block
     - Partition
   * - layout
     - ``bpf_top.gds``, with the partition layout merged
     - ``bpf_partition.gds``
   * - abstract
     - ``bpf_top.lef``
     - ``bpf_partition.lef``
   * - timing model
     - ``bpf_top_slow.lib``, ``bpf_top_typ.lib``, ``bpf_top_fast.lib``
     - ``bpf_partition_slow.lib``, ``bpf_partition_typ.lib``, ``bpf_partition_fast.lib``
   * - netlist
     - ``bpf_top.v``, with the four partitions as macro instances
     - ``bpf_partition.v``
   * - parasitics
     - ``bpf_top.spef``
     - ``bpf_partition.spef``
   * - constraints
     - ``bpf_top.sdc``
     - ``bpf_partition.sdc``

For a flat netlist, read ``bpf_top.v`` together with ``bpf_partition.v``, and the partition
SPEF once for each instance. The Liberty files are timing models written from the final
database and its parasitics at the slow, typical (1.20 V, 25 C) and fast corners, each in a
session of its own, with ``clk`` driven ideally. Note that ``ring_clk`` keeps the driving cell
of the SDC, so its arcs in the block's models include that cell.

The SDC is the one that the layout was timed with. It holds ``clk`` at the functional period,
with ``scan_mode`` at 0 and ``scan_en`` left free, so the shift paths are timed at that period
too. No separate SDC of either mode is handed off yet.

The views are copied from the last build of each level. Until ``make signoff`` ends with
``SIGNED OFF``, the README of the repository states that the block is not signed off and
lists the open items.

Constraints by mode
-------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Static inputs
     - Checks
   * - ``func``
     - ``clk`` 8.333 ns, ``ring_clk`` 40 ns, asynchronous
     - ``scan_en`` = 0, ``scan_mode`` = 0
     - setup and hold at slow (1.08 V, 125 C) and fast (1.32 V, -40 C)
   * - ``scan_shift``
     - ``clk`` 40 ns, ``ring_clk`` 40 ns
     - ``scan_en`` = 1, ``scan_mode`` = 1, ``rst_n`` = 1, ``ring_rst_n`` = 1
     - setup and hold at slow and fast

Both modes use 0.25 ns of setup uncertainty, 0.05 ns of hold uncertainty and 5% on-chip
variation. The port budgets are listed in the Bedstraw-BPF interface, section Top ports. The
two clocks are asynchronous, and every path between them goes through a synchronizer of the
ring handshake. In ``scan_shift`` the reset synchronizers are bypassed, so you must hold both
reset ports high while shifting.
