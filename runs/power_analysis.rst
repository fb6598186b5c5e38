Power analysis of release 1.2
=============================

Release 1.2 signs off at 88.69 mW for the block and 15.93 mW for each partition, against next
release targets of 75.0 mW and 13.5 mW. This record splits the sign-off power of both levels
into clock tree, clock gates, flops, logic, SRAMs and leakage, by unit and by clock region,
and ranks the measures that can close the gap without changing the function, the testbench or
the workload. Nothing was rebuilt or signed off again.

What was read and run
---------------------

The analysis reads sign-off's own run folders of the partition (``bpf_partition``) and of the
ECO 1 top (``bpf_top_eco1``), in which the partition is a black box. For each level
``scripts/power_breakdown.py`` reads ``power/instances.tsv`` (sign-off's per-instance power),
``activity/activity.tcl`` (the per-pin activity of the gate-level workload run),
``layout/final.v``, the typical SPEF, ``power/mode.sdc`` for the clock ports, the kit's typical
standard-cell Liberty and the run's macro Liberty files. It fails on a missing input, a line it
cannot parse, a netlist instance without power or a flop that no clock reaches.

.. code-block:: text

   python3 scripts/power_breakdown.py bpf_partition bpf_top_eco1 --json power.json

Both levels run in about 10 s each. The class totals match sign-off's own groups in
``report.json`` to within the leakage of each group, so the split below is the one the
``power`` check computed:

.. code-block:: text

   bpf_partition   report.json: power 15.926, clock 10.414, sequential 4.787, combinational 0.696, macro 0.029, leakage 0.0110 mW
   bpf_top_eco1    report.json: power 88.694, clock 14.791, sequential 6.927, combinational 3.272, macro 63.704, leakage 0.0110 mW
   bpf_top_eco1    note: each bpf_partition counts with the 15.93 mW of its own run
   power.log       PINS 94296 (partition), PINS 105717 (top), unannotated.txt empty at both levels
   instances.tsv   u_code_memory/g_macro[0].u_sram/u_macro  RM_IHPSG13_1P_512x64_c2_bm_bist  6.9998e-06  1.4628e-07  3.9603e-07  7.5421e-06

The top's own logic is 88.694 - 4 x 15.926 = 24.989 mW, the sum of its ``instances.tsv``.
Sign-off's note that the activity comes from a run without cell delays applies here too, so
glitch power is not in any figure.

How each class is recognised
----------------------------

The script walks every clock from its ``create_clock`` port through the netlist. A buffer,
inverter or delay cell reached this way is a clock tree cell, and its power includes the
switching of the net it drives, which is the clock wire and the pins on it. A
``sg13g2_slgcp_1`` reached on its ``CLK`` pin is a clock gate and starts a clock region of its
own. A flop or SRAM reached on its clock pin is a sink. Every other flop is sequential, every
SRAM macro is a macro, and the rest is combinational. Leakage is taken out of every class.
A tree cell whose output drives nothing is a dummy load that the tree builder added for
balance.

The clock part of a flop's internal power is not in ``instances.tsv``. It is fitted over all
flops of one cell against the toggle rates of ``CLK`` and ``D``, which gives 19.07 fJ per clock
edge for ``sg13g2_sdfrbpq_1`` (5,016 flops, 1.4% of the squared power left unexplained) and
20.34 fJ for ``sg13g2_sdfrbpq_2``. The switching of clock nets was recomputed from the SPEF
wire capacitance and the Liberty pin capacitance (3.468 mW against 3.496 mW in
``instances.tsv`` for the partition, 5.664 mW against 5.699 mW for the top), and that split
gives the wire and pin parts below.

Breakdown
---------

.. list-table:: Power by class (mW, typical corner, workload run)
   :header-rows: 1

   * - Class
     - Partition
     - Top's own logic
     - Block
   * - Clock tree buffers and their wires
     - 10.105
     - 14.522
     - 54.942
   * - Clock gates
     - 0.307
     - 0.266
     - 1.494
   * - Flops (internal and Q switching)
     - 4.783
     - 6.923
     - 26.055
   * - Combinational cells
     - 0.693
     - 3.267
     - 6.039
   * - SRAM macros
     - 0.028
     - 0
     - 0.112
   * - Leakage
     - 0.011
     - 0.011
     - 0.055
   * - Total
     - 15.926
     - 24.989
     - 88.694

The clock tree and gates take 64% of the block, and 87% with the flops' own clock power. Most
of it is spent above and beside the gates, because the gates sit at the leaves and every tree
cell above them switches on every cycle.

.. list-table:: Clock power, tree against sinks (mW)
   :header-rows: 1

   * - Part
     - Partition
     - Top
   * - Tree cell internal power
     - 6.467
     - 8.927
   * - Clock wires
     - 1.689
     - 3.456
   * - Tree cell input pins
     - 1.352
     - 1.663
   * - Tree total
     - 9.508 (69%)
     - 14.047 (71%)
   * - Flop and SRAM clock pins, switching
     - 0.427
     - 0.544
   * - Flop internal power from the clock (fit)
     - 3.838
     - 5.199
   * - Sink total
     - 4.266
     - 5.744
   * - Clock wire capacitance, ungated nets
     - 9.54 pF
     - 19.44 pF (and 0.10 pF on the port nets)
   * - Clock wire capacitance, gated nets
     - 26.43 pF
     - 30.42 pF

.. list-table:: Power by unit (mW). Clock cells are shared among the units of the sinks below them.
   :header-rows: 1

   * - Level
     - Unit
     - Clock tree
     - Gates
     - Flops
     - Logic
     - Total
     - Flops gated
   * - partition
     - ``packer``
     - 4.591
     - 0.135
     - 2.694
     - 0.297
     - 7.721
     - 1,092 of 1,568 (70%)
   * - partition
     - ``fm_interface``
     - 2.191
     - 0.100
     - 0.934
     - 0.171
     - 3.399
     - 2,063 of 2,200 (94%)
   * - partition
     - partition's own logic (input registers, pixel buffer, counters)
     - 0.832
     - 0.018
     - 0.482
     - 0.040
     - 1.372
     - 272 of 330 (82%)
   * - partition
     - ``prefetcher``
     - 0.724
     - 0.021
     - 0.227
     - 0.034
     - 1.006
     - 256 of 296 (86%)
   * - partition
     - ``diffuser`` (three)
     - 0.350
     - 0
     - 0.279
     - 0.075
     - 0.705
     - 0 of 54
   * - partition
     - ``plane_reader``
     - 0.516
     - 0.015
     - 0.145
     - 0.013
     - 0.690
     - 406 of 431 (94%)
   * - partition
     - ``code_memory`` (0.028 mW SRAMs)
     - 0.452
     - 0.018
     - 0.022
     - 0.012
     - 0.534
     - 256 of 257
   * - partition
     - dummy clock loads, ports and ties
     - 0.449
     -
     -
     - 0.050
     - 0.499
     -
   * - top
     - ``reset_sequencer``
     - 4.946
     - 0.114
     - 1.770
     - 0.220
     - 7.053
     - 1,183 of 1,523 (78%)
   * - top
     - ``fm_arbiter``
     - 2.982
     - 0.072
     - 2.014
     - 1.419
     - 6.491
     - 1,926 of 2,090 (92%)
   * - top
     - ``video_in``
     - 0.814
     - 0.013
     - 0.747
     - 1.118
     - 2.692
     - 76 of 116
   * - top
     - write stations (four)
     - 1.216
     - 0.026
     - 0.390
     - 0.082
     - 1.715
     - 1,152 of 1,164
   * - top
     - pixel stations (four)
     - 0.714
     - 0.018
     - 0.710
     - 0.235
     - 1.678
     - 192 of 204
   * - top
     - ``register_ring``
     - 0.878
     - 0
     - 0.705
     - 0.001
     - 1.585
     - 0 of 195
   * - top
     - trunks to the partition clock pins
     - 0.832
     -
     -
     -
     - 0.832
     -
   * - top
     - ``dmd_port``
     - 0.650
     - 0.007
     - 0.113
     - 0.006
     - 0.777
     - 186 of 206
   * - top
     - fetch and load registers, read request stations, status and frame registers
     - 1.236
     - 0.015
     - 0.430
     - 0.007
     - 1.689
     - 136 of 220
   * - top
     - dummy clock loads, ports, ties and reset stages
     - 0.253
     - 0
     - 0.044
     - 0.178
     - 0.478
     -

By clock region, the ungated ``clk`` region of the partition holds 705 tree cells, 791 flops,
the four SRAM clock pins and the clock pins of all 162 gates, and costs 13.46 mW with the
clock part of its flops. Every gated region together costs less than 1.5 mW. The same holds
at the top, where the ungated ``clk`` region holds 896 tree cells and 800 flops (16.84 mW) and
``ring_clk`` costs 0.244 mW. The script prints every region with its gate, buffers, flops and
enable duty.

.. list-table:: Clock tree cells of the ungated regions, by what they drive (mW)
   :header-rows: 1

   * - Role
     - Partition cells
     - Partition mW
     - Top cells
     - Top mW
   * - Leaf, drives flop clock pins
     - 152
     - 3.708
     - 180
     - 4.380
   * - Branch, drives two or more tree cells
     - 93
     - 2.990
     - 93
     - 3.135
   * - Single-load stage (delay stages and trunk repeaters)
     - 202
     - 1.694
     - 461
     - 4.432
   * - Drives clock gates
     - 153
     - 0.975
     - 108
     - 0.918
   * - Dummy load
     - 105
     - 0.448
     - 87
     - 0.151

Almost every driving tree cell is a ``sg13g2_buf_16`` (1,357 of 1,817 in the partition, 8.47
mW, and 1,619 of 2,181 at the top, 12.51 mW), although its mean load is only 52 fF in the
partition and 57 fF at the top. A ``sg13g2_buf_16`` spends 72.7 fJ of internal energy per edge
and has 17.0 fF of input capacitance, against 36.2 fJ and 8.6 fF for the ``sg13g2_buf_8``
cells of the tree and 9.7 fJ and 2.6 fF for its ``sg13g2_buf_2`` cells. The partition tree is
up to 23 cells deep and the top tree up to 34, because the top's registers are delayed to the
partition's internal latency.

Clock gating as it is
---------------------

Gate duty is taken from the toggle rate of each gate's ``GCLK`` divided by that of ``clk``,
because that is the rate at which the gated tree and its flops actually switch. ``GATE``'s
duty agrees with it to the fourth decimal for every gate, because the activity comes from a
zero-delay run in which the enable settles once per cycle.

.. list-table:: Duty of the partition's gates on the workload
   :header-rows: 1

   * - Gates
     - Flops
     - Duty
   * - ``g_skid[0].u_skid_gate``, ``u_pix_data_gate``
     - 48
     - 0.249
   * - ``u_fm_interface/u_write_port_gate``
     - 144
     - 0.053
   * - ``u_fmr_data_gate``, ``u_fm_interface/u_read_port_gate``
     - 145
     - 0.016
   * - ``u_fm_interface/u_hold_gate``
     - 62
     - 0.016
   * - ``u_fm_interface/u_write_queue/g_entry[*].u_entry_gate``
     - 720
     - 0.011
   * - ``u_prefetcher/u_high_gate``, ``u_low_gate``
     - 256
     - 0.007
   * - ``u_plane_reader`` gates, ``u_code_memory/g_capture[*].u_capture_gate``
     - 662
     - 0.0067
   * - ``u_packer/g_slot[*].u_slot_gate``, ``u_packer/g_hold[*].u_hold_gate``
     - 1,092
     - 0.0062 each slot, 0.249 together
   * - ``u_fm_interface/u_prefetch_queue/g_entry[*]``
     - 640
     - 0.0028
   * - ``u_fm_interface/u_residual_queue/g_entry[*]``
     - 480
     - 0.0005
   * - ``g_skid[1]`` to ``g_skid[4]``
     - 96
     - 0.0001

At the top, the write path gates of ``fm_arbiter`` run at 0.212, ``video_in``'s input gates at
0.998, the pixel stations at 0.249, the write stations and slices at 0.053, the read path at
0.065, ``u_dmd_port/u_word_gate`` at 0.0067 and every gate of ``reset_sequencer`` except
``u_stage_gate`` (0.133) at or below 0.0001.

The registers below are clocked on every cycle while their Q changes on fewer than one cycle
in ten. The clock power of a group is the fitted flop clock power, the switching of its clock
pins and its share of the leaf buffer above it. The enable estimate is the larger of the
fastest bit's toggle rate and twice the mean toggle rate, and the script's saving is that
power times one less the enable. Where the RTL enable is known, the estimate below uses it
instead.

.. list-table:: Largest ungated groups (clock duty 1.0)
   :header-rows: 1

   * - Register
     - Flops
     - Q toggles per cycle
     - Clock mW
     - RTL enable and its duty
   * - ``u_packer/run_field[*]``
     - 360
     - 0.0040
     - 3.174
     - ``run_write`` under ``accept``, 0.25 (``position[0]`` toggles on each accept, 0.249)
   * - ``u_fm_interface/assembly``
     - 45
     - 0.0078
     - 0.420
     - residual write, at most 0.25
   * - ``u_packer/word_count``, ``g_color[*].run_length``, ``run_index``, ``g_color[*].previous``
     - 75
     - 0.002 to 0.12
     - 0.640
     - ``accept``, 0.25
   * - ``g_lane[*].u_diffuser`` registers
     - 54
     - 0.12 or less
     - 0.597 with their tree share
     - ``pixel_load`` and ``sum_advance``, 0.25
   * - other ``fm_interface``, ``prefetcher``, ``plane_reader`` and partition groups
     - 202
     - below 0.1
     - 1.915
     - word, fetch and load events, below 0.05
   * - ``u_fm_arbiter/tag_entry``
     - 120
     - 0.0007
     - 1.071
     - read accept, 0.065
   * - ``reset_sequencer`` groups (``start_plane_bank``, ``setup_due``, ``match``, ``late``, ...)
     - 340
     - 0.013 or less
     - 3.632
     - load, reset and schedule events, below 0.001
   * - ``register_ring`` registers
     - 195
     - 0.002 or less
     - 1.242
     - ring writes, below 0.001
   * - ``gen_station[*].u_fetch_register``, ``u_load_register``
     - 56
     - 0.0001
     - 0.579
     - ``fetch_valid``, ``load_valid``, below 0.0001

Idle stretches
--------------

The activity gives only each signal's toggle rate and duty, so the mean run lengths below are
2 x duty / rate and 2 x (1 - duty) / rate in cycles. They are averages and say nothing about
how the stretches are spread. The workload is 612,104 cycles. The bench log shows frame 1
written from cycle 1,397 to 519,794 and display frame 0 opening at cycle 519,833 with
T = 80,000, so only 19 loads and 16 block resets fall into the run, and the display side is
idle for most of it.

.. list-table:: Mean stretches on the workload (cycles)
   :header-rows: 1

   * - Signal
     - Duty
     - Mean high
     - Mean low
   * - partition ``pix_valid`` (diffuser and packer input)
     - 0.249
     - 240
     - 722
   * - partition ``wr_idle``
     - 0.732
     - 704
     - 258
   * - partition ``fmw_valid``
     - 0.053
     - 1
     - 18
   * - partition ``fmr_data_valid``
     - 0.016
     - 1
     - 62
   * - partition ``plane_valid`` (plane reader, capture gates)
     - 0.0067
     - 228
     - 33,774
   * - top ``fm_wr_valid``
     - 0.212
     - 1
     - 4
   * - top ``fm_rd_data_valid``
     - 0.065
     - 2
     - 36
   * - top ``dmd_valid``
     - 0.0067
     - 228
     - 33,778
   * - top ``ring_in_valid``
     - 0.0008
     - 19
     - 25,485

Each partition's diffuser and packer are therefore idle for about 720 of every 960 cycles,
the plane reader and the SRAM capture registers for over 99% of the run, and the frame-memory
stations between single-word transfers only. The frame blanking, the transition interval and
the spacing of fetches and loads over a whole display frame could not be measured, because
the run covers 0.3 of a display frame.

Candidate measures
------------------

Each saving is given per partition and for the block (four partitions and the top). Gating N
flops whose new clock duty is d saves about (1 - d) times their clock power, which is the
fitted flop clock power, their clock pin switching and their share of the leaf buffer and
wire. A new gate with its buffer costs about 2 uW, which is left out. Tree savings use the
mean energy per edge and the input capacitance of each cell measured above. The RTL gating
comes first because it leaves the clock tree and its timing as they are. The tree measures
save as much again, but they need a new tree and a new timing closure at both levels.

.. list-table::
   :header-rows: 1

   * - Rank
     - Measure
     - Partition mW
     - Block mW
     - Estimate
   * - 1
     - In ``rtl/packer.sv``, clock ``run_field`` through one ``clock_gate`` per color enabled
       by ``accept``, with ``run_write`` kept as the load select
     - 2.38
     - 9.5
     - 0.75 x 3.174 mW. A gate per field on ``run_write`` itself could reach about 3.1 mW,
       but it makes 30 gates of 12 flops, below the 16-flop rule.
   * - 2
     - In ``rtl/fm_interface.sv``, ``rtl/prefetcher.sv``, ``rtl/plane_reader.sv`` and
       ``rtl/bpf_partition.sv``, gate ``assembly``, the row and word counters,
       ``last_residual``, ``err_out`` and the fetch and load input registers on their valid
     - 1.75
     - 7.0
     - 0.75 x (0.420 + 1.915) mW, taking the pixel rate (0.25) as the worst enable
   * - 3
     - In ``rtl/packer.sv``, ``rtl/diffuser.sv`` and ``rtl/bpf_partition.sv``, gate
       ``word_count``, ``run_length``, ``run_index`` and ``previous`` on ``accept``, and the
       diffuser lanes and ``column`` on ``pixel_load``
     - 0.93
     - 3.7
     - 0.75 x (0.640 + 0.597) mW
   * - 4
     - In ``rtl/reset_sequencer.sv``, gate the per-block and schedule registers that load only
       at loads, resets and frame starts (``start_plane_bank``, ``start_aligned_bank``,
       ``setup_due``, ``match``, ``reached``, ``late``, ``load_ended``, ``awaiting``)
     - 0
     - 3.0 to 3.5
     - 340 flops with 3.632 mW of clock, whose events fall on fewer than 0.001 of the cycles
       of this workload
   * - 5
     - In ``rtl/fm_arbiter.sv``, gate ``tag_entry`` on the read accept. In
       ``rtl/register_ring.sv``, gate the configuration registers on a ring write. In
       ``rtl/bpf_top.sv``, gate each station's fetch and load registers on ``fetch_valid`` and
       ``load_valid``.
     - 0
     - 2.8
     - (1 - 0.065) x 1.071 + 1.242 + 0.579 mW
   * - 6
     - Add a unit gate at the root of ``packer`` (open while pixels arrive) and one for the
       display side (``prefetcher``, ``plane_reader``, ``code_memory``), so that the ungated
       cells that feed only their gates stop, and one for ``reset_sequencer`` at the top
     - 1.05
     - 5.1
     - 0.75 x 0.988 mW for ``packer`` and 0.99 x 0.313 mW for the display side, and 0.942 mW
       above the sequencer's gates
   * - 7
     - Rebuild the ungated tree with buffers sized to their load: ``sg13g2_buf_2`` for the
       single-load delay stages, as section Clocking asks, and ``sg13g2_buf_8`` or smaller
       for branches and gate feeds
     - 2.5
     - 14
     - Internal energy falls from 72.7 fJ to 9.7 fJ per edge on single-load stages and to
       36.2 fJ on branches, and input capacitance from 17.0 fF to 2.6 or 8.6 fF. Applied to
       the ungated cells that are not leaves (partition 3.357 mW internal and 1.137 mW of
       pins, top 4.841 mW and 1.423 mW), this gives 2.7 mW per partition and 4.4 mW at the
       top. Some top stages are trunk repeaters on long wires that must stay strong, so the
       figure is an upper estimate. Skew and the 5.1 ns insertion limit must be closed again.
   * - 8
     - Remove the dummy loads of the ungated tree
     - 0.45
     - 1.9
     - Their measured power (partition 105 cells, 0.448 mW, top 87 cells, 0.151 mW). The
       tree must be balanced again without them.
   * - 9
     - Route the ungated trunks and branches on Metal4 in the partition and Metal5 at the top
     - up to 0.3
     - up to 2
     - 20% less capacitance assumed on 1.647 mW and 3.251 mW of ungated wire switching. The
       layers of the clock nets were not measured.
   * - 10
     - Assert the SRAM enables only on access
     - 0
     - 0
     - Already the case. ``A_MEN`` has a duty of 0.0137, and the four macros take 0.028 mW
       in the kit's typical model, so this figure is an estimate.

Measures 1 and 3 alone bring the partition to about 12.6 mW, and with measures 4 and 5 at the
top the block to about 69.7 mW. Measure 2 takes the partition to about 10.9 mW and the block
to about 62.7 mW. The tree measures would then add margin at both levels.

What was not determined
-----------------------

The enable duty of ``run_write`` and of most other RTL enables is not a net in the netlist, so
it was inferred from counter bits and port valids. The union of a unit's gate enables is not in
the activity, so measure 6 uses the port valids. The savings assume that a gated flop's power
scales with its clock toggles, and they were not checked by a new power run. Glitch power,
the clock wires' layers and the display side over a whole display frame were not measured.
The SRAM figure rests on the kit's typical-only model.
