Bedstraw-BPF integration notes
==============================

Bedstraw-BPF is delivered as one hard block, ``bpf_top``, of about 5,570 x 1,855 um in IHP
SG13G2. It contains the top logic and four placed instances of the partition ``bpf_partition``
with their 16 SRAM macros, and it needs nothing else from the chip besides clocks, resets,
supplies and the three interfaces of video, frame memory and the DMD PHY. The ports and
registers are specified in the Bedstraw-BPF interface. The generated tables come from release
1.4 (runs partition 23 and top 24), which is signed off (Bedstraw-BPF release 1.4 note). Text that names runs partition 17 and top 18e gives figures of release 1.2.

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
The released block (release 1.4, runs partition 23 and top 24) reaches its sinks at 3.97 to
4.98 ns at the slow corner with 0.60 ns of skew, and at 1.68 to 2.13 ns with 0.28 ns of skew at
the fast corner, within the 5.1 ns and 0.7 ns that the block must meet, with the 5% on-chip
variation of the constraints. Balance the DMD PHY and the frame-buffer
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
and parasitics of runs partition 23 and top 24.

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
     - 5140
     - 4.067
     - 4.950
     - 4.530
     - 0.454
     - 1.660
   * - slow
     - ``clk``
     - u_partition_1
     - 5140
     - 3.966
     - 4.838
     - 4.424
     - 0.454
     - 1.587
   * - slow
     - ``clk``
     - u_partition_2
     - 5140
     - 4.017
     - 4.894
     - 4.478
     - 0.454
     - 1.642
   * - slow
     - ``clk``
     - u_partition_3
     - 5140
     - 4.094
     - 4.979
     - 4.559
     - 0.454
     - 1.694
   * - slow
     - ``clk``
     - top
     - 5651
     - 4.030
     - 4.969
     - 4.502
     - 0.515
     - 
   * - slow
     - ``clk``
     - whole block
     - 26211
     - 3.966
     - 4.979
     - 4.499
     - 0.595
     - 
   * - slow
     - ``ring_clk``
     - top
     - 81
     - 0.784
     - 1.087
     - 0.939
     - 0.221
     - 
   * - fast
     - ``clk``
     - u_partition_0
     - 5140
     - 1.727
     - 2.110
     - 1.937
     - 0.201
     - 0.728
   * - fast
     - ``clk``
     - u_partition_1
     - 5140
     - 1.679
     - 2.057
     - 1.887
     - 0.201
     - 0.686
   * - fast
     - ``clk``
     - u_partition_2
     - 5140
     - 1.707
     - 2.088
     - 1.917
     - 0.201
     - 0.717
   * - fast
     - ``clk``
     - u_partition_3
     - 5140
     - 1.747
     - 2.132
     - 1.958
     - 0.201
     - 0.751
   * - fast
     - ``clk``
     - top
     - 5651
     - 1.713
     - 2.120
     - 1.919
     - 0.227
     - 
   * - fast
     - ``clk``
     - whole block
     - 26211
     - 1.679
     - 2.132
     - 1.924
     - 0.276
     - 
   * - fast
     - ``ring_clk``
     - top
     - 81
     - 0.325
     - 0.451
     - 0.392
     - 0.091
     - 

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
and parasitics of runs partition 23 and top 24.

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
     - 0.098 (0.000, 0)
     - 0.159 (0.000, 0)
   * - func
     - slow
     - ``ring_clk``
     - 20.320 (0.000, 0)
     - 0.434 (0.000, 0)
   * - func
     - slow
     - ``ring_clk`` to ``clk``
     - 3.623 (0.000, 0)
     - no path
   * - func
     - slow
     - ``clk`` to ``ring_clk``
     - 6.744 (0.000, 0)
     - no path
   * - func
     - fast
     - ``clk``
     - 2.714 (0.000, 0)
     - 0.037 (0.000, 0)
   * - func
     - fast
     - ``ring_clk``
     - 22.406 (0.000, 0)
     - 0.138 (0.000, 0)
   * - func
     - fast
     - ``ring_clk`` to ``clk``
     - 6.617 (0.000, 0)
     - no path
   * - func
     - fast
     - ``clk`` to ``ring_clk``
     - 7.738 (0.000, 0)
     - no path
   * - scan_shift
     - slow
     - ``clk``
     - 31.765 (0.000, 0)
     - 0.159 (0.000, 0)
   * - scan_shift
     - slow
     - ``ring_clk``
     - 20.320 (0.000, 0)
     - 0.434 (0.000, 0)
   * - scan_shift
     - slow
     - ``ring_clk`` to ``clk``
     - 3.623 (0.000, 0)
     - no path
   * - scan_shift
     - slow
     - ``clk`` to ``ring_clk``
     - 5.368 (0.000, 0)
     - no path
   * - scan_shift
     - fast
     - ``clk``
     - 34.381 (0.000, 0)
     - 0.037 (0.000, 0)
   * - scan_shift
     - fast
     - ``ring_clk``
     - 22.406 (0.000, 0)
     - 0.138 (0.000, 0)
   * - scan_shift
     - fast
     - ``ring_clk`` to ``clk``
     - 6.617 (0.000, 0)
     - no path
   * - scan_shift
     - fast
     - ``clk`` to ``ring_clk``
     - 7.180 (0.000, 0)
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
runs partition 23 and top 24). Offsets are in um from the west end of the north and south edges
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
and parasitics of runs partition 23 and top 24, with the budgets of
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
     - 2.80
     - 1.68 (u_partition_2)
     - 1.12
   * - ``pix`` input
     - hold
     - 0.00
     - 0.08 (u_partition_0)
     - 0.08
   * - ``pix`` output
     - setup
     - 2.90
     - 2.28 (u_partition_2)
     - 0.62
   * - ``pix`` output
     - hold
     - 0.00
     - 0.18 (u_partition_0)
     - 0.18
   * - ``fmw`` input
     - setup
     - 2.30
     - 1.16 (u_partition_3)
     - 1.14
   * - ``fmw`` input
     - hold
     - 0.00
     - 0.13 (u_partition_0)
     - 0.13
   * - ``fmw`` output
     - setup
     - 5.10
     - 2.69 (u_partition_0)
     - 2.41
   * - ``fmw`` output
     - hold
     - 0.00
     - 0.05 (u_partition_2)
     - 0.05
   * - ``fmr`` input
     - setup
     - 4.70
     - 3.35 (u_partition_0)
     - 1.35
   * - ``fmr`` input
     - hold
     - 0.00
     - 0.07 (u_partition_1)
     - 0.07
   * - ``fmr`` output
     - setup
     - 3.10
     - 2.63 (u_partition_1)
     - 0.47
   * - ``fmr`` output
     - hold
     - 0.00
     - 0.19 (u_partition_3)
     - 0.19
   * - ``fetch`` input
     - setup
     - 2.40
     - 1.54 (u_partition_3)
     - 0.85
   * - ``fetch`` input
     - hold
     - 0.00
     - 0.09 (u_partition_1)
     - 0.09
   * - ``fetch`` output
     - setup
     - 2.40
     - 1.30 (u_partition_0)
     - 1.10
   * - ``fetch`` output
     - hold
     - 0.00
     - 0.13 (u_partition_2)
     - 0.13
   * - ``load`` input
     - setup
     - 2.60
     - 1.39 (u_partition_3)
     - 1.21
   * - ``load`` input
     - hold
     - 0.00
     - 0.08 (u_partition_2)
     - 0.08
   * - ``plane`` output
     - setup
     - 5.80
     - 5.13 (u_partition_0)
     - 0.67
   * - ``plane`` output
     - hold
     - 0.00
     - 0.15 (u_partition_1)
     - 0.15
   * - ``frame`` input
     - setup
     - 2.80
     - 1.43 (u_partition_0)
     - 1.37
   * - ``frame`` input
     - hold
     - 0.00
     - 0.14 (u_partition_2)
     - 0.14
   * - ``wr_idle`` output
     - setup
     - 2.40
     - 1.99 (u_partition_3)
     - 0.41
   * - ``wr_idle`` output
     - hold
     - 0.00
     - 0.12 (u_partition_1)
     - 0.12
   * - ``err_in`` input
     - setup
     - 3.80
     - 1.10 (u_partition_1)
     - 2.70
   * - ``err_in`` input
     - hold
     - 0.00
     - 0.06 (u_partition_3)
     - 0.06
   * - ``err_out`` output
     - setup
     - 5.08
     - 4.10 (u_partition_0)
     - 0.98
   * - ``err_out`` output
     - hold
     - 0.00
     - 0.59 (u_partition_2)
     - 0.59
   * - ``rst_n`` input
     - setup
     - 2.40
     - 1.49 (u_partition_3)
     - 0.91
   * - ``rst_n`` input
     - hold
     - 0.00
     - 0.18 (u_partition_0)
     - 0.18
   * - ``scan`` input
     - setup
     - 20.00
     - 4.93 (u_partition_3)
     - 15.07
   * - ``scan`` input
     - hold
     - 0.00
     - -0.02 (u_partition_0)
     - -0.02
   * - ``scan`` output
     - setup
     - 20.00
     - 4.81 (u_partition_3)
     - 15.19
   * - ``scan`` output
     - hold
     - 0.00
     - 0.21 (u_partition_0)
     - 0.21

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
partition 23 and top 24.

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
     - 0.056
     - 2.0
     - 0.67
     - ``clk_east_registers_delay_10`` (1343.8, 611.9)
   * - bpf_partition
     - ``VSS``
     - 0.034
     - 2.0
     - 0.40
     - ``clk_east_registers_delay_9`` (1347.1, 608.3)
   * - bpf_top
     - ``VDD``
     - 0.053
     - 1.0
     - 0.64
     - ``clkbuf_3_5_0_clk_south1_registers_net`` (2470.3, 86.4)
   * - bpf_top
     - ``VSS``
     - 0.064
     - 1.0
     - 0.77
     - ``clkbuf_5_29__f_clk_south1_registers_net`` (2323.0, 90.3)

Added up through both levels, the drop is at most ``VDD`` 0.11% and ``VSS`` 0.10%, against 3%.

.. end generated table ir_drop

``make ir-drop-figures`` prints these figures and writes the table.

Hand-off views
--------------

``make handoff`` collects the views of the block from ``build/bpf_top`` in
``build/handoff/bpf_top/`` and those of the partition from ``build/bpf_partition`` in
``build/handoff/bpf_partition/``, and then reads them all back (see Read-back check below). It
brings both levels up to GDS first, rerunning only the stages whose inputs have changed. The
parasitics come from sign-off's extraction, so you must run ``make signoff`` on the same final
databases before ``make handoff``. It stops with a message if a sign-off SPEF is missing or
older than its level's final database.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - How it is made
   * - ``bpf_top.gds``
     - block layout, with the four partitions and their SRAMs merged
     - the flow's final GDS of the top, which streams the partition GDS in as cell
       ``bpf_partition``
   * - ``bpf_top.lef``
     - block abstract with pins, obstructions and antenna areas
     - ``write_abstract_lef`` on the final database, with the antenna areas added by
       ``scripts/handoff_views.tcl``
   * - ``bpf_top_slow.lib``, ``bpf_top_typ.lib``, ``bpf_top_fast.lib``
     - block timing models with the clock insertion delay
     - ``write_timing_model``, one OpenROAD session per corner
   * - ``bpf_top.v``, ``bpf_top.pwr.v``
     - block netlist with the partitions as macro instances, without and with supply pins
     - ``write_verilog`` on the final database
   * - ``bpf_top_slow.spef``, ``bpf_top_typ.spef``, ``bpf_top_fast.spef``
     - block parasitics
     - copied from sign-off's extraction of the top
   * - ``bpf_top_func.sdc``, ``bpf_top_scan_shift.sdc``
     - block constraints, one file per mode
     - ``write_sdc`` after reading ``constraints/bpf_top.sdc`` in that mode
   * - ``bpf_partition.gds``, ``bpf_partition.lef``, ``bpf_partition_*.lib``
     - partition layout, abstract and timing models
     - the partition views that the top was built and signed off with
   * - ``bpf_partition.v``, ``bpf_partition.pwr.v``, ``bpf_partition_*.spef``
     - partition netlists and parasitics
     - as for the block

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C). From
the databases of runs partition 23 and top 24 (release 1.4) the views take 364 MB, most of it
GDS and SPEF.

Release 1.4's LEF pins equal release 1.3's in shape, direction and use at both levels (589 top
and 411 partition pins, ``make check-lef-pins`` against the views of commit 62d969e); their
antenna data differ on 128 pins of the top, whose cells at the ports were rebuilt, and on none
of the partition. Release 1.3's pins equal release 1.2's.

``make check-lef-pins REFERENCE_VIEWS=...`` compares the pins of ``build/bpf_top/bpf_top.lef``
and ``build/bpf_partition/bpf_partition.lef`` with those of an earlier release, built from that
release's commit, and fails on any pin whose shapes, direction or use differ. The antenna data
follow the cells at each port, so a rebuilt level changes them, and the check counts those
changes apart. ``make check-lef-pins-bad`` moves one pin and must see the check fail.

Fill and density
~~~~~~~~~~~~~~~~

The GDS holds filler cells in the free row sites and no metal, Activ or poly fill. Neither
level was checked against the kit's density rules: sign-off runs them only when asked, and the
project has not asked, because the flow inserts no fill. Fill the block's area with the chip,
and check density on the filled chip.

DRC of the kit's SRAMs
~~~~~~~~~~~~~~~~~~~~~~

Sign-off checks the kit's SRAMs at their pins and edges only. A DRC of the chip that reads the
kit's SRAM layout flat reports ``metal1_pin_Offgrid`` on one Metal1 pin box of the bit-line
driver cell ``RM_IHPSG13_1P_BLDRV``, drawn at x = 0.001 um in the kit's own GDS of
``RM_IHPSG13_1P_512x64_c2_bm_bist``: 256 copies in each SRAM, 4,096 in the block, and four
markers each, 16,384 in all (``runs/twelfth_pass.rst``). The block's own shapes and every SRAM
and partition placement are on the 5 nm grid. ``scripts/offgrid_pins.py`` lists such shapes in a
GDS and matches a KLayout report's markers to them.

Netlists
~~~~~~~~

Use ``bpf_top.v`` for timing and simulation, and ``bpf_top.pwr.v``, which connects ``VDD`` and
``VSS`` of every cell and macro, for LVS and for simulation with supplies. Both leave out the
fill and decap cells, which have no signal pin, and keep the antenna diodes. For a flat
netlist, read ``bpf_top.v`` with ``bpf_partition.v``, and the partition SPEF once for each of
the four instances.

Timing models
~~~~~~~~~~~~~

Each model is written in an OpenROAD session that loads only its own corner's libraries and
SPEF, because with several corners loaded every model gets the slow clock-to-output. The
session reads ``constraints/bpf_top.sdc`` as the flow does, with ``scan_mode`` at 0 and
``scan_en`` free, so the models hold the functional and the shift arcs and ``scan_mode`` has
none. Both clock ports are driven ideally, so no driving cell is counted into the clock arcs.
The arcs carry almost none of the SDC's 5% derates (the slow clock-to-output of ``dmd_valid``
moves by 7 ps without them), so apply your own on-chip variation to the block. The models list
``VDD`` and ``VSS`` as plain input pins without arcs.

``write_timing_model`` counts a partition's clock pin as a clock sink and leaves out the tree
inside the partition, which made the minimum insertion delay of ``clk`` the arrival at a partition pin (1.07 ns in
top 8). The script therefore measures both tree paths again through the partitions'
trees and writes them into the model. The values are without derates, from the views of runs
partition 23 and top 24 (release 1.4).

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` insertion delay, rising (ns)
     - ``ring_clk`` insertion delay, rising (ns)
   * - slow
     - 4.213 to 4.748
     - 0.825 to 1.036
   * - typical
     - 2.636 to 2.997
     - 0.517 to 0.648
   * - fast
     - 1.783 to 2.036
     - 0.343 to 0.430

Parasitics
~~~~~~~~~~

The kit's OpenRCX rules hold one corner, so the flow cannot extract the corners apart. The SPEF
files are therefore sign-off's. Sign-off extracts each level once with those rules and its own
cut resistances, and writes the same network three times with the capacitance unit set to
1.12 pF at slow, 1 pF at typical and 0.88 pF at fast. The flow's own ``6_final.spef`` is a
single unscaled extraction and is not handed off.

Constraints
~~~~~~~~~~~

``bpf_top_func.sdc`` and ``bpf_top_scan_shift.sdc`` are the committed constraints read in one
mode on the final database with both corners' parasitics and written back by ``write_sdc``,
with every object named by bit. The port delays count from the mean clock arrival at the
block's registers, so they name a register clock pin with ``-reference_pin``
(``u_reset_sequencer/candidate_valid$_DFFE_PN0P_/CLK`` for ``clk``). Keep the netlist's instance
names if you time the block with these files. The reasons for each exception are given in
``constraints/bpf_top.sdc``.

Antenna areas
~~~~~~~~~~~~~

Every signal pin of the block connects to one cell, a buffer or a delay cell, and two inputs,
``ring_clk`` and ``ring_in_data[0]``, also to an antenna diode. ``ANTENNAGATEAREA`` on an input
is the sum of the gate areas, from the kit's cell LEF, of the cell inputs on the pin's net.
``ANTENNADIFFAREA`` on an output is the diffusion area of its driver, and on an input the area
of its diode. The script stops if a cell pin on a port net has no antenna area in its LEF. The
abstract gives no ``ANTENNAPARTIALMETALAREA``, so the wiring inside the block between the pin
and its buffer is not counted in your antenna check.

Read-back check
~~~~~~~~~~~~~~~

``make check-handoff`` reads the views in ``build/handoff/`` back into the tools and ends with
``HANDOFF CHECK PASSED`` or ``HANDOFF CHECK FAILED``. Its session logs are kept in
``build/handoff_check/``. ``make check-handoff-bad`` breaks a copy of the views and must see the
check fail on each break.

.. list-table::
   :header-rows: 1

   * - View
     - What is read
     - Result on the views of runs partition 23 and top 24 (release 1.4)
   * - GDS
     - top cell, placements of ``bpf_partition`` and the SRAM, shapes of the merged partition
       cell against ``bpf_partition.gds``, routing layers and outline (KLayout)
     - one top cell ``bpf_top``, 4 partitions, 16 SRAMs, 240,106 shapes in both, 5,570 x
       1,855 um
   * - LEF
     - supply pins and the antenna area of every signal pin
     - 587 signal pins with their areas
   * - Liberty
     - library name, voltage, pins against the LEF, insertion delay ordered from slow to fast
     - met at all three corners
   * - LEF and Liberty
     - a small top around ``bpf_top`` timed from a register into ``vid_valid`` and from
       ``dmd_valid`` into a register (OpenROAD)
     - clock to ``dmd_valid`` 5.265, 3.317 and 2.251 ns at slow, typical and fast
   * - netlists
     - ``*.v`` linked against the cell and macro Liberty (OpenROAD), ``*.pwr.v`` against
       modules made from the LEF views (Yosys)
     - 33,163 instances in the block, 31,599 in the partition, each on ``VDD``
   * - SPEF
     - each corner read on the netlist, which must leave no driver with loads unannotated and
       name no unknown net
     - none in either level (516 and 357 drivers have no load, such as the tree's dummy loads)
   * - SDC
     - each mode read on the annotated block netlist with no warning, and the ``clk`` period
     - no warning, 8.333 and 40 ns, worst setup slack +0.099 ns in ``func`` at slow

The check times the block through its netlist with the partitions' models, so its slack
figures repeat sign-off's and say nothing new about the design.

The views are collected from the last build of each level. Until ``make signoff`` ends with
``SIGNED OFF``, the README of the repository states that the block is not signed off and lists
the open items.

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

Scan
----

The block has 19 scan chains, all shifted at 25 MHz with ``scan_en`` and ``scan_mode`` held
high (mode ``scan_shift``). Chain p x 4 + k of the block ports is chain k of partition p. The
lengths below are those of the delivered block, release 1.4 (runs partition 23 and top 24),
read from the chain file that the stitching stage wrote (``build/<level>/6_final.chains``). The
refused-pixel counter's flops are stitched with the rest of the top.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Chains
     - Flops each
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``clk``
     - 16 (four per partition)
     - 1,284
   * - ``scan_in[16]``, ``scan_out[16]``
     - ``clk``
     - 1
     - 2,826
   * - ``scan_in[17]``, ``scan_out[17]``
     - ``clk``
     - 1
     - 2,825
   * - ``scan_in[18]``, ``scan_out[18]``
     - ``ring_clk``
     - 1
     - 81

A shift of the longest chain takes 2,826 cycles. In ``scan_mode`` the reset synchronizers and
reset stages are bypassed, so both reset ports must stay high while you shift, and every clock
gate is open through its test enable.

Open items
----------

Both levels pass sign-off with ``--release`` (SIGNOFF PASS on runs partition 23 and top 24,
release 1.4), and the project's own checks pass on both, the flat clock among them. Sign-off's
DRC with the kit's extra rules, which a release of this size leaves out, passed on both levels
(``runs/fourteenth_pass.rst``). The hand-off views of release 1.4 were written and read back
(``make handoff``, HANDOFF CHECK PASSED). Density is not checked. These items stand open in the
project's own checks and documents, with the run that measured them.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - Flat clock insertion margin
     - latest sink 4.979 ns at slow against 5.1 ns, skew 0.596 ns against 0.7 ns; the
       partition's routed balance delayed ten of its roots to a late gates root, and the top
       balances its registers to the partition's median
     - partition 23 and top 24
   * - Flat setup margin
     - +0.098 ns at slow in ``func``
     - partition 23 and top 24
   * - Port budget findings
     - 21, listed in the Bedstraw-BPF partition budgets, section Findings, one of them 0.02 ns
       below the 0.0 ns hold bound at ``scan_in[3]`` in ``scan_shift``; flat setup and hold are
       met
     - partition 23 and top 24
   * - Mutant survivor ``frame_start_q`` of ``bpf_partition`` never reset
     - proved by a bounded proof over the cycles of a reset entry (``tb/README.rst``); later
       cycles rest on an argument
     - bench
   * - Bench run time
     - about 55 s for the four runs of the locked bench, over sign-off's advice of 40 s
     - bench
