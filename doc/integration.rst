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

``make handoff`` collects the views of the block in ``build/handoff/bpf_top/`` and those of the
partition in ``build/handoff/bpf_partition/``, and then reads them all back (see Read-back
check below). It brings both levels up to GDS first, rerunning only the stages whose inputs
have changed. The parasitics come from sign-off's extraction, so you must run ``make signoff``
on the same final databases before ``make handoff``. It stops with a message if a sign-off SPEF
is missing or older than its level's final database.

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
the databases of runs partition 6 and top 8 the views take 349 MB, most of it GDS and SPEF.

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
inside the partition, which made the minimum insertion delay of ``clk`` the 1.07 ns arrival at a
partition pin. The script therefore measures both tree paths again through the partitions'
trees and writes them into the model. The values are without derates.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` insertion delay, rising (ns)
     - ``ring_clk`` insertion delay, rising (ns)
   * - slow
     - 3.005 to 5.282
     - 0.932 to 0.979
   * - typical
     - 1.981 to 3.581
     - 0.626 to 0.657
   * - fast
     - 1.419 to 2.589
     - 0.444 to 0.469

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

Every signal pin of the block connects to one cell, a buffer or a delay cell, and eight
inputs also to an antenna diode. ``ANTENNAGATEAREA`` on an input is the sum of the gate areas,
from the kit's cell LEF, of the cell inputs on the pin's net. ``ANTENNADIFFAREA`` on an output
is the diffusion area of its driver, and on an input the area of its diode. The script stops if a cell pin on a
port net has no antenna area in its LEF. The abstract gives no ``ANTENNAPARTIALMETALAREA``,
so the wiring inside the block between the pin and its buffer is not counted in your antenna
check.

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
     - Result on the views of runs partition 6 and top 8
   * - GDS
     - top cell, placements of ``bpf_partition`` and the SRAM, shapes of the merged partition
       cell against ``bpf_partition.gds``, routing layers and outline (KLayout)
     - one top cell ``bpf_top``, 4 partitions, 16 SRAMs, 240,138 shapes in both, 5,570 x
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
     - clock to ``dmd_valid`` 5.735, 3.710 and 2.589 ns at slow, typical and fast
   * - netlists
     - ``*.v`` linked against the cell and macro Liberty (OpenROAD), ``*.pwr.v`` against
       modules made from the LEF views (Yosys)
     - 31,128 instances in the block, 31,045 in the partition, each on ``VDD``
   * - SPEF
     - each corner read on the netlist, which must leave no driver with loads unannotated and
       name no unknown net
     - none in either level (296 and 354 drivers have no load, such as the tree's dummy loads)
   * - SDC
     - each mode read on the annotated block netlist with no warning, and the ``clk`` period
     - no warning, 8.333 and 40 ns, worst setup slack -1.081 ns in ``func`` at slow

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
