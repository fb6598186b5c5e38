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

Clock insertion and skew
------------------------

The table gives the clock arrival at the register and SRAM clock pins of each partition
instance, of the top's own registers and of the whole block, measured with both levels read
flat. Min is the earliest arrival with the early derate and max the latest with the late
derate. Skew is the spread of the late arrivals within the group, and the mean is the
reference from which the partition port budgets count. The last column is the arrival of
``clk`` at the first cell inside each partition, which is the top's share of the insertion
delay.

.. begin generated table clock_insertion

Written by ``scripts/flat_tables.py`` from ``scripts/flat_sessions.py report`` on the netlists
and parasitics of runs partition 6 and top 8.

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Registers of
     - Sinks
     - Min (ns)
     - Max (ns)
     - Mean (ns)
     - Skew (ns)
     - At partition pin (ns)
   * - slow
     - ``clk``
     - u_partition_0
     - 5226
     - 2.994
     - 4.295
     - 3.786
     - 0.986
     - 1.249
   * - slow
     - ``clk``
     - u_partition_1
     - 5226
     - 2.878
     - 4.168
     - 3.665
     - 0.986
     - 1.126
   * - slow
     - ``clk``
     - u_partition_2
     - 5226
     - 2.976
     - 4.275
     - 3.767
     - 0.986
     - 1.231
   * - slow
     - ``clk``
     - u_partition_3
     - 5226
     - 3.084
     - 4.395
     - 3.881
     - 0.986
     - 1.349
   * - slow
     - ``clk``
     - top
     - 4478
     - 3.456
     - 5.546
     - 4.691
     - 1.726
     - 
   * - slow
     - ``clk``
     - whole block
     - 25382
     - 2.878
     - 5.546
     - 3.936
     - 2.364
     - 
   * - slow
     - ``ring_clk``
     - top
     - 77
     - 0.885
     - 1.028
     - 0.943
     - 0.050
     - 
   * - fast
     - ``clk``
     - u_partition_0
     - 5226
     - 1.357
     - 2.009
     - 1.722
     - 0.509
     - 0.565
   * - fast
     - ``clk``
     - u_partition_1
     - 5226
     - 1.300
     - 1.945
     - 1.662
     - 0.509
     - 0.503
   * - fast
     - ``clk``
     - u_partition_2
     - 5226
     - 1.345
     - 1.996
     - 1.710
     - 0.509
     - 0.552
   * - fast
     - ``clk``
     - u_partition_3
     - 5226
     - 1.403
     - 2.060
     - 1.770
     - 0.509
     - 0.616
   * - fast
     - ``clk``
     - top
     - 4478
     - 1.586
     - 2.719
     - 2.215
     - 0.966
     - 
   * - fast
     - ``clk``
     - whole block
     - 25382
     - 1.300
     - 2.719
     - 1.804
     - 1.283
     - 
   * - fast
     - ``ring_clk``
     - top
     - 77
     - 0.422
     - 0.492
     - 0.454
     - 0.026
     - 

Over the limits of the specification:

- ``clk`` at u_partition_0 has 0.986 ns of skew at slow, over 0.7 ns.
- ``clk`` at u_partition_1 has 0.986 ns of skew at slow, over 0.7 ns.
- ``clk`` at u_partition_2 has 0.986 ns of skew at slow, over 0.7 ns.
- ``clk`` at u_partition_3 has 0.986 ns of skew at slow, over 0.7 ns.
- ``clk`` at top reaches 5.546 ns at slow, over 5.1 ns.
- ``clk`` at top has 1.726 ns of skew at slow, over 0.7 ns.
- ``clk`` at whole block reaches 5.546 ns at slow, over 5.1 ns.
- ``clk`` at whole block has 2.364 ns of skew at slow, over 0.7 ns.
- ``clk`` at top has 0.966 ns of skew at fast, over 0.7 ns.
- ``clk`` at whole block has 1.283 ns of skew at fast, over 0.7 ns.

.. end generated table clock_insertion

Flat timing
-----------

The table gives the worst slack, the total negative slack and the number of failing
endpoints in both modes at the slow and fast corners, with the paths of ``clk``, the paths
of ``ring_clk`` and the crossings between the two clocks apart. The crossings pass the
synchronized handshake of the register ring, and the constraints bound their data paths to
one ``clk`` period with ``set_max_delay`` and check no hold on them. Paths from and to the
ports count with the clock of their port budget.

.. begin generated table flat_timing

Written by ``scripts/flat_tables.py`` from ``scripts/flat_sessions.py report`` on the netlists
and parasitics of runs partition 6 and top 8.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Clocks
     - Setup WNS (TNS, endpoints)
     - Hold WNS (TNS, endpoints)
   * - func
     - slow
     - ``clk``
     - -1.082 (-14.185, 71)
     - -0.379 (-15.543, 103)
   * - func
     - slow
     - ``ring_clk``
     - 20.136 (0.000, 0)
     - 0.722 (0.000, 0)
   * - func
     - slow
     - ``ring_clk`` to ``clk``
     - 3.408 (0.000, 0)
     - no path
   * - func
     - slow
     - ``clk`` to ``ring_clk``
     - 6.448 (0.000, 0)
     - no path
   * - func
     - fast
     - ``clk``
     - 2.878 (0.000, 0)
     - -0.479 (-27.969, 163)
   * - func
     - fast
     - ``ring_clk``
     - 22.364 (0.000, 0)
     - 0.260 (0.000, 0)
   * - func
     - fast
     - ``ring_clk`` to ``clk``
     - 6.543 (0.000, 0)
     - no path
   * - func
     - fast
     - ``clk`` to ``ring_clk``
     - 7.649 (0.000, 0)
     - no path
   * - scan_shift
     - slow
     - ``clk``
     - 30.586 (0.000, 0)
     - -0.379 (-15.543, 103)
   * - scan_shift
     - slow
     - ``ring_clk``
     - 20.136 (0.000, 0)
     - 0.722 (0.000, 0)
   * - scan_shift
     - slow
     - ``ring_clk`` to ``clk``
     - 3.408 (0.000, 0)
     - no path
   * - scan_shift
     - slow
     - ``clk`` to ``ring_clk``
     - 5.225 (0.000, 0)
     - no path
   * - scan_shift
     - fast
     - ``clk``
     - 34.545 (0.000, 0)
     - -0.479 (-27.969, 163)
   * - scan_shift
     - fast
     - ``ring_clk``
     - 22.364 (0.000, 0)
     - 0.260 (0.000, 0)
   * - scan_shift
     - fast
     - ``ring_clk`` to ``clk``
     - 6.543 (0.000, 0)
     - no path
   * - scan_shift
     - fast
     - ``clk`` to ``ring_clk``
     - 7.114 (0.000, 0)
     - no path

.. end generated table flat_timing

``make flat-report`` runs the four sessions, and ``make flat-tables`` writes both tables
of this section and the one before it.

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

Pin order summary
-----------------

Each group's edge, layers and span, with the reason for its place. The full order of every
edge is in the Bedstraw-BPF pin order.

.. begin generated table pin_order_summary

Written by ``scripts/pin_order.py`` from the final databases of both levels (``6_final.odb``,
runs partition 6 and top 8). Offsets are in um from the west end of the north and south edges
and from the south end of the east and west edges, to the pin's centre.

.. list-table::
   :header-rows: 1
   :widths: 12 12 7 8 14 6 41

   * - Level
     - Group
     - Edge
     - Layer
     - Span (um)
     - Pins
     - Reason
   * - bpf_partition
     - ``fmw_*``
     - north
     - Metal4
     - 477.1 to 900.5
     - 146
     - Write queue toward the frame-memory arbiter in the top's north strip.
   * - bpf_partition
     - ``fmr_*``
     - north
     - Metal4
     - 550.6 to 763.7
     - 149
     - Read requests and the shared read bus from the arbiter in the north strip, beside the upper region that holds the prefetcher and the queues.
   * - bpf_partition
     - ``err_out*``
     - east
     - Metal3
     - 605.2 to 614.0
     - 8
     - Diffuser error to the eastern neighbour, at the heights of err_in.
   * - bpf_partition
     - ``scan_*``
     - south
     - Metal4
     - 20.6 to 710.4
     - 10
     - Scan chains, fed through the south strip from the top's west edge.
   * - bpf_partition
     - ``clk``
     - south
     - Metal4
     - 615.4 to 615.4
     - 1
     - Clock from the top tree, which runs in the south strip.
   * - bpf_partition
     - ``plane_*``
     - south
     - Metal4
     - 616.8 to 742.1
     - 41
     - Plane slice to the top's DMD registers in the south strip, under the plane reader.
   * - bpf_partition
     - ``pix_*``
     - south
     - Metal4
     - 634.1 to 739.2
     - 26
     - Pixels from the video stations in the south strip.
   * - bpf_partition
     - ``load_*``
     - south
     - Metal4
     - 662.9 to 716.2
     - 5
     - Loads from the reset sequencer in the south strip.
   * - bpf_partition
     - ``frame_*``
     - south
     - Metal4
     - 668.6 to 714.7
     - 2
     - Frame controls from the sequencer stations in the south strip.
   * - bpf_partition
     - ``first_partition``
     - south
     - Metal4
     - 670.1 to 670.1
     - 1
     - Tie from the top, beside the south-edge controls.
   * - bpf_partition
     - ``fetch_*``
     - south
     - Metal4
     - 674.4 to 743.5
     - 10
     - Fetches from the reset sequencer in the south strip.
   * - bpf_partition
     - ``wr_idle``
     - south
     - Metal4
     - 729.1 to 729.1
     - 1
     - Write status to the sequencer stations in the south strip.
   * - bpf_partition
     - ``rst_n``
     - south
     - Metal4
     - 740.6 to 740.6
     - 1
     - Reset from the top's partition reset stage in the south strip.
   * - bpf_partition
     - ``err_in*``
     - west
     - Metal3
     - 605.2 to 614.0
     - 8
     - Diffuser error from the western neighbour, on Metal3 in the middle SRAM channel at the heights of err_out, so the hop across the 40 um channel is straight.
   * - bpf_top
     - ``fm_*``
     - north
     - Metal4
     - 2634.2 to 3079.2
     - 310
     - Frame-memory ports within 1,000 um of the centre, beside the arbiter in the north strip.
   * - bpf_top
     - ``dmd_data*``
     - south
     - Metal4
     - 1308.0 to 4261.4
     - 160
     - Each 40-bit slice leaves the south edge under its own partition, toward the PHY.
   * - bpf_top
     - ``clk``
     - south
     - Metal4
     - 2485.9 to 2485.9
     - 1
     - Clock at the centre of the south edge, so that the tree is balanced east and west.
   * - bpf_top
     - ``dmd_*``
     - south
     - Metal4
     - 2773.9 to 2870.4
     - 27
     - DMD controls within 300 um of the centre, beside the DMD port and the sequencer.
   * - bpf_top
     - ``rst_n``
     - south
     - Metal4
     - 2804.2 to 2804.2
     - 1
     - Reset at the centre of the south edge, beside clk.
   * - bpf_top
     - ``scan_*``
     - west
     - Metal3
     - 10.5 to 132.7
     - 40
     - Scan beside the south strip, with video.
   * - bpf_top
     - ``vid_*``
     - west
     - Metal3
     - 58.4 to 134.0
     - 28
     - Video beside the south strip, because partition 0 stands 5 um from the west edge and leaves no way to the strip along it.
   * - bpf_top
     - ``ring_*``
     - west
     - Metal3
     - 1681.3 to 1705.2
     - 20
     - Register ring above the partition row, beside the north strip.

.. end generated table pin_order_summary

Port budgets
------------

The partition is timed with one set of port budgets for its four instances, derived in the
Bedstraw-BPF partition budgets. The table gives the worst outside part of each group over the
four instances, measured flat, against its budget. A negative margin means that the top
takes more of the cycle than the partition was built for, so the partition's own timing no
longer covers that path and only the flat timing does.

.. begin generated table port_budgets_summary

Written by ``scripts/port_budgets.py`` from ``scripts/flat_sessions.py report`` on the netlists
and parasitics of runs partition 6 and top 8, with the budgets of
``constraints/bpf_partition.sdc`` and ``signoff/bpf_partition.toml``.

.. list-table::
   :header-rows: 1

   * - Group
     - Check
     - Budget (ns)
     - Worst outside (ns)
     - Margin (ns)
   * - ``pix`` input
     - setup
     - 2.00
     - 2.76 (u_partition_1)
     - -0.76
   * - ``pix`` input
     - hold
     - 0.00
     - 0.40 (u_partition_3)
     - 0.40
   * - ``pix`` output
     - setup
     - 2.00
     - 2.71 (u_partition_0)
     - -0.71
   * - ``pix`` output
     - hold
     - 0.00
     - -0.06 (u_partition_3)
     - -0.06
   * - ``fmw`` input
     - setup
     - 2.00
     - 1.62 (u_partition_0)
     - 0.38
   * - ``fmw`` input
     - hold
     - 0.00
     - 0.23 (u_partition_3)
     - 0.23
   * - ``fmw`` output
     - setup
     - 2.00
     - 4.37 (u_partition_1)
     - -2.37
   * - ``fmw`` output
     - hold
     - 0.00
     - -0.26 (u_partition_3)
     - -0.26
   * - ``fmr`` input
     - setup
     - 2.00
     - 5.50 (u_partition_3)
     - -3.50
   * - ``fmr`` input
     - hold
     - 0.00
     - 0.13 (u_partition_0)
     - 0.13
   * - ``fmr`` output
     - setup
     - 2.00
     - 3.06 (u_partition_2)
     - -1.06
   * - ``fmr`` output
     - hold
     - 0.00
     - -0.16 (u_partition_2)
     - -0.16
   * - ``fetch`` input
     - setup
     - 2.00
     - 2.87 (u_partition_0)
     - -0.87
   * - ``fetch`` input
     - hold
     - 0.00
     - 0.39 (u_partition_3)
     - 0.39
   * - ``fetch`` output
     - setup
     - 2.00
     - 1.47 (u_partition_0)
     - 0.53
   * - ``fetch`` output
     - hold
     - 0.00
     - -0.05 (u_partition_2)
     - -0.05
   * - ``load`` input
     - setup
     - 2.00
     - 2.29 (u_partition_1)
     - -0.29
   * - ``load`` input
     - hold
     - 0.00
     - 0.41 (u_partition_3)
     - 0.41
   * - ``plane`` output
     - setup
     - 2.00
     - 4.63 (u_partition_0)
     - -2.63
   * - ``plane`` output
     - hold
     - 0.00
     - -0.15 (u_partition_2)
     - -0.15
   * - ``frame`` input
     - setup
     - 2.00
     - 2.64 (u_partition_1)
     - -0.64
   * - ``frame`` input
     - hold
     - 0.00
     - 0.51 (u_partition_3)
     - 0.51
   * - ``wr_idle`` output
     - setup
     - 2.00
     - 1.62 (u_partition_2)
     - 0.38
   * - ``wr_idle`` output
     - hold
     - 0.00
     - 0.12 (u_partition_0)
     - 0.12
   * - ``err_in`` input
     - setup
     - 3.80
     - 2.33 (u_partition_1)
     - 1.47
   * - ``err_in`` input
     - hold
     - 0.00
     - 0.34 (u_partition_3)
     - 0.34
   * - ``err_out`` output
     - setup
     - 5.08
     - 4.95 (u_partition_0)
     - 0.13
   * - ``err_out`` output
     - hold
     - 0.00
     - 0.72 (u_partition_1)
     - 0.72
   * - ``rst_n`` input
     - setup
     - 2.00
     - 2.28 (u_partition_1)
     - -0.28
   * - ``rst_n`` input
     - hold
     - 0.00
     - 0.37 (u_partition_3)
     - 0.37
   * - ``scan`` input
     - setup
     - 20.00
     - 4.81 (u_partition_3)
     - 15.19
   * - ``scan`` input
     - hold
     - 0.00
     - 0.04 (u_partition_0)
     - 0.04
   * - ``scan`` output
     - setup
     - 20.00
     - 5.11 (u_partition_3)
     - 14.89
   * - ``scan`` output
     - hold
     - 0.00
     - 0.32 (u_partition_1)
     - 0.32

.. end generated table port_budgets_summary

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal. Its supply pins are the
TopMetal2 stripes of the top grid, and you should connect the chip grid to them along their
length. The SRAMs' ``VDD!`` and ``VDDARRAY!`` are joined to ``VDD`` and ``VSS!`` to ``VSS``
inside the partitions.

The static IR drop of the block is within 3% per rail, measured from its TopMetal2 pins. Any
drop in the chip grid above the block adds to it. Where your TopMetal2 lines wider than 5 um
run beside the block's stripes for more than 50 um, keep them 5 um apart (rule TM2.bR).

Static IR drop
--------------

The ``ir`` check of sign-off measures the static drop of each level on its own, with ideal
supplies at the level's supply pins (TopMetal1 stripes of the partition, TopMetal2 stripes of
the block). The limit of 3% per rail is shared out as 2.0% inside a partition and 1.0% at the
top, because the drops of the two levels add.

.. begin generated table ir_drop

Written by ``scripts/ir_drop_figures.py`` from the ``ir`` check of the sign-off reports of runs
partition 6 and top 8.

.. list-table::
   :header-rows: 1

   * - Level
     - Rail
     - Drop (%)
     - Limit (%)
     - Drop (mV)
     - Worst instance (x, y in um)
   * - bpf_partition
     - ``VDD``
     - 0.086
     - 2.0
     - 1.03
     - ``clkbuf_5_0__f_clk_regs`` (700.6, 672.3)
   * - bpf_partition
     - ``VSS``
     - 0.162
     - 2.0
     - 1.95
     - ``ANTENNA_239`` (700.6, 540.5)
   * - bpf_top
     - ``VDD``
     - 0.106
     - 1.0
     - 1.28
     - ``clkbuf_5_19__f_gen_station[1].u_write_station/gen_gated.skid_clk`` (2523.1, 1690.2)
   * - bpf_top
     - ``VSS``
     - 0.068
     - 1.0
     - 0.81
     - ``wire20083`` (2472.7, 1686.3)

Added up through both levels, the drop is at most ``VDD`` 0.19% and ``VSS`` 0.23%, against 3%.

.. end generated table ir_drop

``make ir-drop-figures`` prints these figures and writes the table.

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
