Bedstraw-BPF design review
==========================

The plan was reviewed before design work by reviewers who had only the requirements and the
plan. Each finding below comes with the case that failed, and every one was fixed in the
Bedstraw-BPF specification without relaxing a requirement. A case is "tested" once its run has passed on the RTL (the bench runs are listed in
``tb/README.rst``).

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 15 12

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - R1
     - Blocks started their color fields at different times, so block 8 still showed its
       previous color while block 0 showed the new one, and no light source could serve both.
     - serious
     - One color field for all blocks, planes rotated inside it, and a dark transition
       interval in which every block is loaded with the new color's first plane.
     - ``display`` run: whole fields at U = 2,600, every load and block reset against the schedule with its color
     - tested
   * - R2
     - The frame switched at ``vid_sof`` while blocks were part-way through their planes, so
       block 14 mixed planes of two frames and a code changing from 32 to 31 showed as 24.
     - serious
     - A display frame starts only at a ``vid_sof`` that swaps, every block changes frame at
       the same field start, and every slot records its buffer.
     - ``display`` run: consecutive frames differ, and every block's planes in a display frame are checked against that frame's codes
     - tested
   * - R3
     - With write back-pressure, partition 2 started a line with the error of the previous
       line while partition 1 still held column 479.
     - serious
     - ``err_out`` carries the parity of its line, and a partition starts a line only when
       ``err_in`` carries that line's parity.
     - ``display`` run: writes checked bit for bit under ``fm_wr_ready`` back-pressure
     - tested
   * - R4
     - Writing the plane durations before the field length left two blocks' loads due 3
       cycles apart.
     - minor
     - Merged with R8.
     - ``display`` run: schedule rewritten in the middle of a field
     - tested
   * - R5
     - A read accepted before ``rst_n`` returned after the reset and answered the first new
       read, and the asynchronous clear of outputs could be seen half done.
     - serious
     - The controller's channels are reset with ``rst_n``, and every reset is asserted and
       released at clock edges through its synchronizer.
     - ``display`` and ``ring`` runs: ``rst_n`` in mid-refill with reads in flight, port assertions during reset, access in the first cycle after reset
     - tested
   * - R6
     - A ``ring_rst_n`` between the synchronizer stages cleared the held address and data,
       so 0x00 was written to register 0x00, and a ``rst_n`` during a read returned 0x00 as a
       normal reply.
     - serious
     - The held registers of the handshake have no reset and load only at the handshake, and
       the reply status reports a ``clk`` reset.
     - ``ring`` run: each reset alone in each cycle of a ring write and read
     - tested
   * - R7
     - An early ``vid_sof`` swapped to a buffer holding half of two frames, split inside a raw
       escape, and after reset the other buffer had never been written.
     - serious
     - A complete flag per buffer, a swap only to a complete buffer, and no loads or resets
       until one buffer is complete.
     - ``display`` run: early ``vid_sof``, short and long lines, stopped source, first frames after reset
     - tested
   * - R8
     - With a 48-cycle read latency a refill ran 1,200 cycles late, and the block was reset
       with none of its rows loaded.
     - serious
     - A block is reset only after its load ends, late resets are counted, and the schedule
       takes effect from a shadow copy at the next display frame.
     - ``display`` run: a slow controller window that makes resets late, checked against ``LATE_RESETS``
     - tested
   * - R9
     - The read and write buses of two partitions needed about 590 wires across the north
       strip against 480 to 500 tracks.
     - serious
     - One shared read bus with a valid bit per partition (about 460 wires), a 200 um north
       strip and the block resized to about 5,570 x 1,855 um.
     - Global routing of the top with no overflow
     - not run yet (the top is placed, not routed)
   * - R10
     - With the plane order 1, 4, 16, 2, 8, 32, block b's fourth plane was due in the same
       cycle as block b+5's first.
     - serious
     - Ascending plane order fixed in hardware, with only U and T programmed.
     - ``display`` run: no two block resets in one cycle; ``workload`` run prints ``load_spacing``
     - tested
   * - R11
     - A queue depth of 2 made a refill take 10,400 cycles against a deadline of 5,900.
     - serious
     - The controller latency is bounded at 40 cycles and the queue depth is derived from the
       refill time.
     - ``workload`` run: raw pictures at 36 to 40 cycles of controller latency, no late reset
     - tested
   * - R12
     - Chains within 10% across clock domains would have needed about 45 chains for the
       50 flops of the ``ring_clk`` domain.
     - minor
     - The 10% rule applies within one clock domain of a level.
     - Scan check script on the stitched chains
     - passed on the final netlists (partition chains of 1,305 and 1,306 flops, runs
       partition 5 and top 7)

Second review
-------------

A second review of the revised plan found six more cases, which the specification settles as
follows.

.. list-table::
   :header-rows: 1
   :widths: 5 32 36 15 12

   * - Case
     - Failing case
     - Fix
     - Test or run
     - State
   * - 1
     - With back-to-back video frames the last writes of a frame were still queued when the
       next ``vid_sof`` was accepted, so the frame was never complete and the buffers never
       swapped.
     - The ``vid_sof`` pixel is held until every write of the previous frame has been
       accepted at ``fm_wr_*``.
     - ``display`` run: three frames back to back without blanking
     - tested
   * - 2
     - An early ``vid_sof`` swapped buffers in the middle of a display frame, and one that did
       not swap left the mirrors on their last planes.
     - ``vid_sof`` is held until the running display frame ends, and a display frame without
       a swap repeats from the displayed buffer.
     - ``display`` run: a ``vid_sof`` that does not swap, just before a display frame ends
     - tested
   * - 3
     - No output told the light source the color of the field or when to be dark.
     - Outputs ``dmd_color`` and ``dmd_dark``.
     - ``display`` run: ``dmd_color`` and ``dmd_dark`` checked against every field
     - tested
   * - 4
     - At a queue depth of 4, a refill missed its deadline once the transition interval was
       counted in the frame time.
     - ``FM_QUEUE_DEPTH`` of at least 5, with U and T derived from the refill time.
     - ``workload`` run at ``FM_QUEUE_DEPTH`` = 5 and 36 to 40 cycles of latency
     - tested
   * - 5
     - Reset assertion was specified two ways, so the partitions and the top could enter
       reset in different cycles.
     - One reset synchronizer and distribution stages of equal length to every level.
     - ``display`` and ``ring`` runs: port assertions on the common reset window of both levels
     - tested
   * - 6
     - After a truncated frame, a partition found the parity of its first line on a stale
       error and used it.
     - ``frame_start`` clears ``err_out_valid`` and is sent only after every partition has
       drained.
     - ``display`` run: a frame cut in row 20, then partition 0 held back by 90% write back-pressure
     - tested

Layout review
-------------

The routed passes showed that the plan's SRAM arrangement and strip heights could not be
routed. The specification now settles them as follows.

.. list-table::
   :header-rows: 1
   :widths: 5 32 36 15 12

   * - Case
     - Failing case
     - Fix
     - Test or run
     - State
   * - L1
     - With the four SRAMs stacked at the east edge, the middle channel and the south strip
       were closed to the east, so every net out of them left westward on Metal3, the only
       horizontal signal layer there. Global routing ended with 2,993 units of overflow at
       the channel mouths and detailed routing with 3,138 markers.
     - Two back-to-back pairs of SRAMs centred across the width, with a logic column on each
       side, so every band opens at both ends. The middle channel holds only the cells at the
       SRAM faces, and each SRAM's read capture flops have a clock gate of their own.
     - Partition routing run (run partition 5 in the run table)
     - passed: no overflow, no routing violation
   * - L2
     - The tree builder put the SRAMs on the tree of the clock gates and delayed them with
       chains of buffers to match the gated registers.
     - The SRAM clock pins are taken off the tree while it is built and joined afterwards to
       a tree net of their own band, about 0.3 ns ahead of the registers.
     - Partition routing run, clock latency report of the final database
     - open: at the slow corner SRAM 0 is clocked at 1.84 ns and the registers at 2.42 to
       3.00 ns (run partition 6), so SRAM 0 is 0.6 ns early, twice the plan's 0.3 ns
   * - L3
     - With the units held in their strips, the 110 um south strip could not carry the
       sequencer's wiring on Metal3 and Metal5, and global routing of the top ended with
       15,185 units of overflow there.
     - The south strip grows to 135 um and the north strip, which R9 sized at 200 um for the
       frame-memory buses, gives up 25 um, so the block stays 5,570 x 1,855 um.
     - Global routing of the top (runs top 6 and top 7)
     - open: 1,213 units of overflow left, 538 of them in the north strip at the centre
   * - L4
     - A clock gate in the partition's middle channel drove the root of its gated tree above
       the SRAM stack, and each crossing of the stack got a column buffer after the tree was
       balanced, so 128 prefetcher registers were clocked 1.5 ns after the rest.
     - Each clock gate drives a clock buffer beside it.
     - Partition routing run (run partition 6)
     - passed: registers at 2.42 to 3.00 ns at slow, none late
   * - L5
     - The top's tree builder reached the partition clock pins through the macro tree of the
       clock gates at 2.4 to 3.0 ns and then delayed the top's registers by 35 buffers to the
       partitions' internal latency, which put the latest sinks at 7.7 ns flat.
     - Each partition clock pin gets a trunk of its own from the port, and the top's tree is
       delayed at its root to the pins' arrival plus the partition registers' median latency.
     - Top routing run (run top 8), flat clock-tree check
     - open: flat sinks at 3.40 to 5.10 ns at slow with 1.34 ns of skew (2.88 to 5.55 ns
       and 2.36 ns in top 8, 3.30 to 4.93 ns and 1.28 ns in top 9), after the top tree was
       laid out per strip (see C1 to C5; runs partition 11 and top 10, and the same in runs
       partition 13 and top 12)
   * - L6
     - A net between the north and south strips whose pins lie beside one partition has no
       channel in its box, and the global router took such nets over the partition. One was
       left as a Metal1 wire through partition 1 (a short, 569 DRC faults and 2,206 LVS faults).
     - Every net between the strips gets a buffer at each end of the nearest channel.
     - Top routing run (run top 8), sign-off routing, DRC and LVS
     - passed: no overflow at global route, and routing, DRC and LVS pass at sign-off (run top 8)
   * - L7
     - Hold repair adds no delay at a partition's output pin, so the ``dmd_data`` registers
       missed hold by up to 0.26 ns at fast.
     - Each partition output drives a buffer in the strip it faces, behind which the repair
       adds delay.
     - Top routing run (run top 8), sign-off slack
     - passed: hold met at sign-off and flat at both corners, with global routing's hold margin
       at 0.15 ns and the top's hold buffers at 5.36% of its cells (runs partition 13 and
       top 12)

Clock structure review
----------------------

The top tree was rebuilt as a structure of trunks and strip roots with a clock budget (see the
specification, section Clocking). The structure and budget were reviewed against the
requirements and the specification alone, before the first full run on them.

.. list-table::
   :header-rows: 1
   :widths: 5 32 36 15 12

   * - Case
     - Failing case
     - Fix
     - Test or run
     - State
   * - C1
     - The budget had no line for on-chip variation. Launch and capture across a boundary
       share only the port buffer, so the 5% derate on about 4 ns of separate clock path adds
       about 0.4 ns of skew at slow, and the diffuser error hop, budgeted to the picosecond,
       then fails by about 0.2 ns.
     - The Clock budget counts the derate (0.4 ns at slow, 0.2 ns at fast) beside the spread,
       and the boundary paths are checked flat with it. The error hop stays one cycle, as the
       requirements fix it.
     - Flat timing across both levels (``make check-flat-timing``)
     - passed: flat setup +0.060 ns at slow and hold +0.047 ns at fast, the error hop met
       (runs partition 13 and top 12; top 10 had missed setup by 0.102 ns on three gate
       enables inside the top's sequencer, not on a boundary)
   * - C2
     - The specification gave ``err_out`` an output delay of 5.0 ns, which with the 3.8 ns
       input delay, the channel and the skew adds to 0.083 ns over the period.
     - The constraints already use 5.08 ns, and the specification now says so.
     - Partition constraints
     - fixed
   * - C3
     - The SRAM read path kept 0.64 ns only with its capture registers at the median. With
       them 0.25 ns early and the SRAM at its latest, about 0.06 ns is left after the derate.
       The early skew also had two bounds (0.3 and 0.25 ns).
     - One bound of 0.25 ns, and the SRAM clocked 0.15 ns early, placed within 0.03 ns of that
       target by delay stages beside its pin.
     - Partition sign-off slack at slow
     - passed: +0.213 ns at sign-off (runs partition 11 and 13)
   * - C4
     - The skew sum of 0.65 ns assumes that gated branches longer than the reference stay
       inside the register spread and that nothing moves after the placement estimate, on
       which the top is balanced.
     - The tree stage lists every gated branch over the reference, and the routed ECO adds
       delay stages to any root that the routed wires left early. The routed skew is measured
       flat.
     - Flat clock-tree check (``make check-clock-tree``)
     - open: 1.34 ns at slow and 0.60 ns at fast, most of it the partition's own spread of
       1.24 ns (runs partition 11 and top 10, and the same in runs partition 13 and top 12)
   * - C5
     - The requirements bound the insertion delay at 5.1 ns because the PHY and the
       frame-buffer controller balance to it, and the block arrives about 1 ns earlier.
     - The integration notes give the measured insertion delay to balance to, and the port
       budgets count from the block's mean clock arrival.
     - Integration notes
     - stated


Second clock structure review
-----------------------------

Release 1.0 missed the clock skew through both levels. The partition tree was then laid out
from the floorplan with roots by region, the top's strips were cut into stretches, and both
levels were given a second balance on the routed wires (see the specification, section
Clocking). The new structure and a budget recomputed for it were reviewed against the
requirements and the specification alone, before its first full run. The review's own figures
were estimates, because the specification gives no stage delays; the states below give the
measured ones, from release 1.1 (runs partition 16 and top 17) where it measured them.

.. list-table::
   :header-rows: 1
   :widths: 5 32 36 15 12

   * - Case
     - Failing case
     - Fix
     - Test or run
     - State
   * - K1
     - An SRAM's clock pin and its capture registers hang on different roots, so their clock
       paths share only the port buffer and the 5% derate on about 2.5 ns of each takes 0.12
       to 0.24 ns of the read path's 0.64 ns. With the capture registers 0.25 ns early and the
       SRAM 0.15 ns early, the review found -0.02 ns at a latency of 2.7 ns.
     - None in the structure. Each SRAM hangs on a net of its own face's region, and the
       routed ECO pads an SRAM pin only when it is more than 0.08 ns ahead of its goal, so
       that no SRAM is delayed past the registers' median less 0.15 ns.
     - Partition sign-off setup at slow, which counts the derate on every read path
     - passed in release 1.1: +0.253 ns (run partition 16); +0.309 ns in trial 15b
   * - K2
     - Top and partition registers share only the port buffer, so the derate adds 0.21 to
       0.37 ns to any skew measured between a launch and a capture path, on top of the
       budget's 0.65 ns.
     - The limit is read as the spread of the late clock arrivals at every flop and SRAM pin,
       through both levels, at each corner; the derate's own difference between a launch and a
       capture path is counted in that path's slack, which flat timing checks.
     - Flat clock-tree check and flat timing
     - met in release 1.1: 0.603 ns at slow, 0.270 ns at fast (runs partition 16 and top 17); 0.498 and 0.526 ns at slow in trials tops 14 and 15
   * - K3
     - The error hop between partitions adds up to the period exactly, and the derate on two
       clock paths that share only the port buffer would take 0.06 to 0.22 ns more.
     - None beyond the existing budgets; the hop is a flat path and is checked there.
     - Flat timing, setup at slow and hold at fast, on all three hops
     - met in release 1.1 (top 17: setup +0.089 ns at slow, hold +0.050 ns at fast); trial top 14 missed hold on two input paths by 0.006 ns, since fixed
   * - K4
     - The north strip's far gates are reached, through the channel trunk and one tree along
       the whole strip, as late as the target, so their root chain is zero before routing and
       anything routing adds makes them late.
     - Each strip is cut into one stretch per partition column, each with its roots on a
       trunk along the strip, so every root starts well ahead of its target.
     - Tree-stage log: each root's arrival against its target before its chain
     - passed: roots at 1.29 to 2.61 ns against the targets 3.206 ns (gates) and 4.041 ns (registers) (run top 17)
   * - K5
     - The routed ECO's 0.08 ns rule gave no goal for an SRAM pin, so a pin 0.15 ns early by
       design could be padded to the median and shorten the read path.
     - An SRAM pin's goal is the target less 0.15 ns, and it is padded only when more than
       0.08 ns ahead of that goal.
     - Routed ECO log, partition sign-off setup at slow
     - passed: SRAM pins 0.137 to 0.222 ns ahead of the median (run partition 16)
   * - K6
     - Routing growth now adds at both levels, and on the old budget's figures the latest sink
       would reach 4.9 ns nominal and 5.15 ns with the late derate.
     - The budget is recomputed from the new structure's measured latencies.
     - Flat clock-tree check, insertion delay at slow with the derate
     - met in release 1.1: 4.613 ns (run top 17); 4.419 and 4.574 ns in trials tops 14 and 15
   * - K7
     - A minimum input delay of 0 at a partition port, counted from the ideal edge, meets a
       capture clock 0.65 to 1.2 ns late at fast and fails hold inside the partition.
     - Port delays count from the registers' mean clock arrival (see Timing budgets), so an
       input's minimum delay of 0 already includes the latency.
     - Partition sign-off hold at fast
     - passed: +0.090 ns at fast (run partition 16)
   * - K8
     - Delay stages in front of roots and gates switch every cycle: 750 to 2,300 of them would
       cost 1.3 to 4.0 mW.
     - Delay stages are small buffers, and only a stage that drives more than one load or one
       farther than 50 um is a full clock buffer.
     - Sign-off power on the workload, clock share
     - partition clock 10.41 of 15.93 mW (run partition 16), against 15.52 of 21.03 mW with full buffers (trial 15b) and 12.64 of 18.19 mW in release 1.0
   * - K9
     - The block's clock pin position is not given, and a pin at one end of the south edge
       would make the far trunk 4.7 mm long.
     - The pin order gives it: ``clk`` stands on the south edge within 300 um of its centre
       (at 2,485.92 um of 5,570 um).
     - Floorplan check of pin sides
     - stated
   * - K10
     - The middle channel might hold no ungated register, and the specification did not say
       where SRAMs 1 and 2 tap the tree.
     - Each SRAM taps an ungated net of its own face's region, chosen by arrival and distance
       at the tree stage; the channel has ungated registers of its own.
     - Tree-stage log of the SRAM taps
     - stated

ECO 1 review
------------

The section ECO 1 of the specification of release 1.2 (now section Refused-pixel counter) and the counted cycles in the interface were reviewed
once, before the first ECO run, from the requirements and the two documents alone, by a
reviewer who had not written them. The fixes went into both documents before the ECO stage
was run from make.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 15 12

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - E1
     - The internal rule named frame states and a row count that neither document defined, so
       a stale row count during a ``vid_sof`` hold could be counted.
     - serious
     - The interface states the counted cycles in port terms with the frame states that
       bound them, and the specification defines ``REQUEST``, ``START``, ``ACTIVE`` and the
       row count's update.
     - bench run ``refused`` (row 0, first pixels of row 1, ``vid_sof`` hold), ``workload``
       reads 0
     - tested: 408 refusals in row 0 and 332 of a held ``vid_sof`` not counted, every count equal to the bench's; ``workload`` reads 0. The first two pixels of row 1 could not be refused (``tb/README.rst``, Limits)
   * - E2
     - "Has been passed" did not say whether the cycle of the pass counts.
     - minor
     - Every condition is judged on the state at the start of the cycle.
     - bench run ``refused``
     - tested where it could be provoked, as E1
   * - E3
     - A truncating ``vid_sof`` fell under two rules, and the pixel in error was not named.
     - moderate
     - The pixel in error is named for each error, and the cycle in which it is the oldest
       held pixel counts.
     - bench run ``refused``
     - tested: writes held up to a ``vid_sof`` that cuts a frame at row 4, column 390 and up
       to a ``vid_eol`` at column 631 of row 3, each with 114 refusals counted while the pixel
       in error was held, read 184 and 173 as the bench counts, and the cutting
       ``vid_sof``'s hold not counted (22 cycles, and a first one that the ports cannot place
       and the bench allows either way). No refusal can fall in the first cycle in
       which the pixel in error is the oldest, because ``vid_ready`` is high in every such
       cycle, so that rule is not run (Bedstraw-BPF top-level testbench as patched by ECO 1,
       section Limits)
   * - E4
     - The increment's cycle, and so the outcome of a clear against an event, was not fixed.
     - moderate
     - The interface gives cycles c, c + 1 and c + 2, and says that a clear issued while
       refusals run may fall on either side.
     - bench run ``refused``, clear with and without an increment in its cycle
     - tested: a clear with an increment in its cycle reads the exact count, 120
   * - E5
     - A clear at 0xFF in the cycle of an event could leave 0 or 1.
     - minor
     - A clear in the cycle of an increment leaves 1 at every count, 0xFF included.
     - bench run ``refused``, saturation
     - tested: 0xFF after about 548 refused cycles, and it stays there. A clear at 0xFF
       with a pixel refused in every cycle, right after a read of 0xFF, reads 120 as the
       bench counts, the 1 that the clear keeps included
   * - E6
     - An 8-bit count saturates after 2.1 us of refusals.
     - moderate
     - The width is the specification's. The interface states the ceiling and tells software
       to read 0xFF as at least that much and to read and clear often.
     - none
     - stated
   * - E7
     - The node sees a ``clk`` reset two or three ``ring_clk`` edges late.
     - moderate
     - The interface says so, and an access in that window is answered as during the reset.
     - bench run ``refused``, accesses after each reset and during a ``clk`` reset
     - tested: replies 03 with byte 2 at 0 during a ``clk`` reset, and 01 or 03 with ``rst_n`` at 22 offsets into an access
   * - E8
     - A clearing write cut short by ``ring_rst_n`` may or may not clear.
     - minor
     - The interface says so and tells software to repeat the write.
     - none
     - stated
   * - E9
     - A partial address decode would alias 0x12 and lose status [2] elsewhere.
     - moderate
     - The decode compares all eight bits, and the interface says that every other unlisted
       address keeps status [2].
     - bench run ``refused`` (0x12, 0x13, 0x07); sign-off ``equiv`` on the ECO's netlist
     - tested: 0x07, 0x13, 0x16, 0x1A, 0x32, 0x52 and 0x92 keep status [2]; ``equiv`` passed on the ECO's netlist
   * - E10
     - A new flop on a gated leaf would miss events while every timing check passed.
     - serious
     - The ECO stage takes only ungated leaves and stops otherwise.
     - ECO stage log; gate-level bench in sign-off
     - passed: both leaves are ungated (ECO stage log); gate-level bench passed in sign-off
   * - E11
     - The event net runs about 4.4 mm through a channel and had no channel buffers.
     - moderate
     - Two buffers at the ends of the nearest channel, as the top's own nets have, and the
       path derived in section Timing of the new paths.
     - ECO stage's new-path timing; sign-off setup at slow
     - passed: new paths at least +1.914 ns at slow on the ECO stage's extraction; sign-off setup passed
   * - E12
     - The ``ring_clk`` decode into the counter's clear was not said to be constrained.
     - moderate
     - The existing 8.333 ns maximum delay between the clocks covers it, and sign-off's
       crossing check judges it as a qualified crossing.
     - sign-off ``crossings`` and ``constrained``
     - passed: ``crossings`` and ``constrained`` in the ECO's sign-off
   * - E13
     - Hold on the spliced scan links and the event's input was not planned.
     - moderate
     - A new endpoint with less than 0.05 ns of hold at fast gets a delay cell.
     - ECO stage log; sign-off hold at fast in both modes
     - passed: one scan link at +0.030 ns padded, new paths at least +0.136 ns at fast after it; sign-off hold passed
   * - E14
     - ``scan_en``, reset and tapped nets could pass the fanout limit of 8.
     - moderate
     - A full branch is replaced by a sibling with room or a copy of its buffer.
     - sign-off ``electrical``
     - passed: two new branches (counter reset and scan enable), sign-off ``electrical`` passed
   * - E15
     - The leaf rule allowed nine sinks, and skew was judged before routing only.
     - minor
     - At most 8 sinks on every leaf, and the flat clock check runs on the ECO's database.
     - flat clock check
     - passed: flat skew 0.603 ns and latest sink 4.613 ns at slow on the ECO's block, as in release 1.1
   * - E16
     - "The nearest chain in the north strip" could be read as the ``ring_clk`` chain.
     - minor
     - Both go into top ``clk`` chains, whose lengths are given.
     - scan check and scan shift simulation
     - passed: chains of 2,822 and 2,829 flops, scan check and shift simulation passed
   * - E17
     - Re-inserting every filler would rename thousands and fail the frozen comparison.
     - moderate
     - Start fillers go back by name unless a new cell covers them.
     - sign-off ``frozen`` and the size goals
     - passed: ``frozen`` 5 of 5, no start cell moved or resized
   * - E18
     - Hand-written flops must carry the register names of the patched RTL's synthesis.
     - moderate
     - The names are given in the specification and used by the ECO stage.
     - sign-off ``equiv`` and ``rtl``
     - passed: ``equiv`` and ``rtl`` on the ECO's netlist
   * - E19
     - The section did not list the release's sign-off, own checks and hand-off.
     - moderate
     - They are listed, and ``make signoff`` and ``make handoff`` take the ECO's top.
     - the release run
     - passed: the release run (tenth pass) judged all three configurations and ran the own checks on both blocks; hand-off views of the ECO read back
   * - E20
     - Software could tell the releases apart only by status [2].
     - minor
     - The interface says to check status [2] of a read of 0x12.
     - bench run ``refused`` (status [2] of 0x12)
     - tested with E9
   * - E21
     - The event register's reset was not stated.
     - minor
     - ``rst_n`` clears ``pixel_refused`` and the counter.
     - reset X check on the patched RTL
     - passed: reset X check on the patched RTL

Power plan review
-----------------

The specification's section Power, with the tree sizing and the packer's run-register gating,
was reviewed once before the gating was written into the RTL, from the requirements and the
specification alone, by a reviewer who had not written it. The section was then corrected as
the fixes say. The last column gives what has been run so far.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 15 12

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - P1
     - Reset entry and exit behind a closed gate.
     - none
     - The open-run registers reset asynchronously, and ``accept`` is 0 in reset.
     - reset X check, testbench, recovery and removal in sign-off's ``slack``
     - passed: reset X check and sign-off ``slack`` (runs partition 20 and top 21, and the release run, partition 22 and top 23)
   * - P2
     - A load or clear of a gated register outside ``accept`` would be lost without notice.
     - minor
     - Every ``run_write`` holds ``accept``, and the open-run registers loaded only under
       ``accept``, so no load falls outside it. ``word_count``, whose clear and count do not
       need ``accept``, stays ungated. The testbench is locked, so no run was added.
     - locked testbench, sign-off's ``mutants`` (all 10 packer mutants caught)
     - passed: bench and mutants on the gated RTL
   * - P3
     - Scan shift through the new gates.
     - none
     - Test enable is ``scan_en``.
     - scan shift simulation through every chain
     - passed: scan check and shift simulation of every chain on runs partition 20 and top 21, run after that run, and within the release run of partition 22 and top 23
   * - P4
     - ``accept`` was not defined, and its slack at an early gate was not shown.
     - minor
     - The section says that ``accept`` already enables the packer's 40 slot gates at the
       same place in the tree.
     - sign-off's gating setup check at both levels, flat timing
     - passed: partition setup +0.116 ns, flat +0.033 ns (runs partition 20 and top 21, and the release run, partition 22 and top 23)
   * - P5
     - The balance pads roots and gated branches but not leaves, so leaves of one root sized
       differently move apart, against a flat skew margin of 0.097 ns.
     - serious
     - The section no longer claims that every branch is padded. The spread was measured on
       the trials, and the rule stands only if the rebuilt block meets 0.7 ns flat.
     - trial partition 18a, flat clock check of the release run
     - flat skew 0.594 ns at slow (runs partition 20 and top 21, and the release run, partition 22 and top 23)
   * - P6
     - Nothing showed that clock edges stay inside 150 ps at the slow corner.
     - serious
     - The thresholds are tied to the kit's slow-corner transition tables (about 95 and
       98 ps at the thresholds).
     - sign-off's ``clocks`` check, the flat clock check at slow
     - 73 ps at typical on trial partition 18a, 121 ps at slow at its tree stage
   * - P7
     - Insertion delay and the derate's share of skew.
     - none
     - Top trunks keep their size, so insertion grows by about the partition's 0.11 ns.
     - flat clock check
     - passed with 22 ps to spare: latest sink 5.078 ns, because the partition's routed balance moved its median by 0.38 ns in all
   * - P8
     - A sized driver of an SRAM's tap net could move the SRAM pins late.
     - minor
     - The SRAM pins were measured on the trial.
     - trial partition 18a, partition sign-off setup at slow
     - SRAM pins L - 0.194 to L - 0.142 ns at the tree stage; setup +0.189 ns
   * - P9
     - Hold between a gated branch and its ungated neighbours.
     - none
     - None beyond P5.
     - flat timing at fast, hold buffer area
     - passed: flat hold +0.037 ns, hold buffers 6.73% and 7.26%
   * - P10
     - A load in the first or last cycle of ``accept``.
     - none
     - The latched enable passes the edge that ends the first cycle and blocks the one after
       the last.
     - locked testbench
     - passed: bench on the gated RTL
   * - P11
     - Whether the ring clock's tree takes the sizing rule.
     - none
     - The section says that it does.
     - sign-off's ``crossings``, flat timing
     - stated
   * - P12
     - The budget's arithmetic.
     - none
     - None.
     - sign-off's ``power`` and the goals
     - passed: 11.17 and 67.24 mW
   * - P13
     - The two savings overlap, so the margins were overstated.
     - minor
     - The tree measure was built and read alone, and the gating estimate is taken on the
       sized tree.
     - trial partition 18a, sign-off's ``power``
     - partition 13.05 mW with the tree measure alone
   * - P14
     - The RTL change was not entered in section RTL freeze and outlines.
     - minor
     - Entered with its reason.
     - sign-off's ``equiv`` and ``rtl``
     - passed at both levels (runs partition 20 and top 21, and the release run, partition 22 and top 23)
