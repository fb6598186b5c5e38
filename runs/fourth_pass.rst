Fourth pass
===========

Partition 9 and top 9 carry the RTL changes of commits b8e1672, 4d599d3 and c068265, a top
clock tree laid out as a structure, a wire estimate fitted to extraction at the top, antenna
data in the partition abstract, and a routed ECO that no longer sizes its own buffers for no
wire. Both were made by ``make`` with the scripts of commit ad60859 from the floorplan on, on
netlists synthesized from the RTL of commit abe9602, which has not changed since. Partitions 7
and 8 were the same flow a few commits earlier and are described where they showed a fault.

Partition setup and register check
----------------------------------

The parity decision of ``err_in_parity`` no longer pops the residual queue in the same cycle
(see the specification, section RTL freeze and outlines), and the residual assembly is kept as
plain registers. Sign-off's register check now passes on all 5,136 registers, and setup is met.

.. list-table::
   :header-rows: 1

   * - Sign-off at slow
     - Partition 6
     - Partition 9
   * - Setup
     - -0.310 ns (11 endpoints)
     - +0.070 ns
   * - Hold
     - +0.016 ns
     - +0.050 ns
   * - Register check
     - 6 of 5,335 registers differ
     - passes
   * - SRAM input slew
     - 1.041 ns at SRAM 3 ``A_DIN[8]`` (limit 0.595)
     - met, with 187 SRAM inputs driven from a buffer beside the macro

Routed ECO
----------

Partition 7 read +0.516 ns of setup on the extracted wires before its ECO and -0.509 ns after
it. The ECO's slew repair had split a fanout of nine with a ``sg13g2_buf_1``. Nets that the ECO
adds carry no parasitics while it repairs, so the buffer was sized for no wire, and once routed
it drove 0.21 pF with 1.3 ns of slew. With that cell barred, partition 8 took a delay cell for
the same split and read -1.021 ns. The ECO now keeps ``sg13g2_buf_1``, ``sg13g2_buf_2`` and the
delay cells out of its electrical and setup repair and lets only its hold repair use delay
cells (``ECO_DONT_USE``). Partition 9 ends at +0.520 ns in the flow's own report and +0.070 ns
at sign-off.

Top clock tree
--------------

In top 8 the top's registers arrived about 1 ns after the partition registers at slow, flat,
and spread over 1.5 ns. The tree had been built across both strips and balanced at placement,
and the global-route stage then put a pair of buffers into each channel crossing of a clock
net. The tree is now laid out before it is balanced (see the specification, section Clocking):

- the north strip gets a trunk of its own up the channel nearest to the port,
- each strip has one root for its registers and one for its clock gates,
- clock gates whose registers spread wider than 700 um are copied, one copy per stretch, and
  every gate stands beside its registers,
- gated branches shorter than the 90th percentile get delay stages in front of their gate,
- each root gets delay stages to the partition pins' arrival plus the partition's median
  latency, counted at the stage delay measured on the tree,
- the routed ECO measures the roots again on the extracted wires and adds stages where one is
  early (``flow/bpf_top/rebalance.tcl``).

No clock net of the top now crosses a channel except the north trunk, and the global-route
stage leaves clock nets alone. Moving every gate to its registers, and a second count of the
root stages at each chain's own measured delay, came after top 9's tree stage (commit cea52ff).
They were checked at the tree stage on top 9's stitched database only:

.. list-table::
   :header-rows: 1

   * - Tree stage, estimated at slow
     - Top 9
     - Top 9's database, later scripts
   * - Gated branches
     - 0.57 to 1.72 ns, 13 over the reference by more than 0.15 ns
     - 0.57 to 0.96 ns, none over by more than 0.17 ns
   * - Roots against their target
     - 0.30 ns early
     - within 0.05 ns

Wire estimate and hold margin
-----------------------------

The platform's wire estimate reads Metal5 at 0.086 fF/um, and extraction of top 8 gave 0.22.
Metal5 carries a third of the top's wire, so global routing missed a quarter of its
capacitance. A least-squares fit of every net's extracted capacitance against its global-route
length per layer (27,409 signal and 1,600 clock nets of top 8) gives the values in
``flow/bpf_top/layer_rc.tcl``. On top 8's routed database the mean gap between the estimate
and extraction went from 0.66 to -0.09 ns for setup and from 0.32 to 0.13 ns for hold, over
the endpoints near a violation. With the crossings gone from the clock tree, the routed hold
margin came down from 0.3 to 0.15 ns.

.. list-table::
   :header-rows: 1

   * - Global route, top
     - Top 8
     - Top 9
   * - Setup, after repair
     - +0.266 ns
     - +0.084 ns
   * - Hold, after repair
     - +0.153 ns
     - +0.116 ns
   * - Hold buffers added at global route
     - 6,856 with the ECO's
     - 35
   * - Overflow
     - 0
     - 0
   * - Antenna violations after repair
     - 0 (with 1,600 diodes placed beforehand)
     - 0 (23 diodes)

Write path at the top
---------------------

Each partition's write requests now enter a two-entry write slice beside the frame-memory
arbiter, so the wire from a far write station ends in a register and the round robin, the
data select and the gate enable start from registers (commit c068265). The top grows from
16,165 to 19,212 synthesized cells.

Antennas
--------

The partition abstract now carries the antenna gate area of every input and the diffusion area
of every output, and the top no longer places a diode at every partition input. The global
route stage, the detailed route stage and the routed ECO each repair antennas with
``-allow_congestion``, so that overflow left in an incremental global route no longer marks
every new guide as congested (DRT-0352).

Sign-off and flat figures
-------------------------

Top 9 was judged by ``signoff run signoff/bpf_top.toml -j 12``, which passed 25 checks, among
them DRC (69 minutes), LVS, routing, antennas, the electrical limits and the register check,
and both levels were read flat by ``make own-checks`` on sign-off's netlists and parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition 6 and top 8
     - Partition 9 and top 9
   * - Top setup at sign-off (slow)
     - -1.082 ns, 51 endpoints
     - -0.407 ns, 34 endpoints
   * - Top hold at sign-off (fast)
     - -0.088 ns
     - +0.005 ns
   * - Flat hold at fast, both modes
     - -0.479 ns
     - +0.005 ns
   * - Flat clock sinks at slow
     - 2.88 to 5.55 ns, skew 2.36 ns
     - 3.30 to 4.93 ns, skew 1.28 ns
   * - Flat clock skew at fast
     - 1.28 ns
     - 0.50 ns
   * - Top hold buffers
     - 6,856, 18.07% of cell area
     - 2,328, 5.77%
   * - Partition hold buffers
     - 8.84%
     - 9.66%
   * - Top antenna, electrical, port-register skew
     - 33 nets, 67 pins, 0.878 ns
     - all met
   * - Top clock slew at typical
     - 374 ps on 58 pins
     - 167 ps on one pin

The top's setup miss sits in the sequencer, from ``scan_index[1]`` through placement's fanout
buffers (a ``sg13g2_buf_2`` driving 487 fF at 1.5 ns of slew, then a chain of
``sg13g2_buf_1``) into ``stage_eligible``. The flow's own report of top 9 read +0.116 ns on the
same path. The flow timed on the nominal extraction, while sign-off's slow corner multiplies
every capacitance by 1.12 and its fast corner by 0.88, which costs such weakly driven paths
about 0.5 ns. Partition 9 shows the same gap, +0.520 ns in the flow against +0.070 ns at
sign-off. Since commit 9f6ba0a the routed ECO and the final stage scale the extraction of each
corner by these factors (``EXTRACTION_SCALE``), and the partition abstract writes each timing
view from its own corner's file. This was run on the partition's routed database of the
scratch check below, through the ECO, fill and the abstract: the ECO read +0.212 ns before its
repair and the final stage -0.206 ns after it, so the repair margins need raising to hold setup
at the scaled corner. The estimate before routing is not yet scaled.

Each round of antenna repair after detailed routing reroutes the whole top, about 12 minutes a
round. Top 9 needed three rounds after its first clean route (138, 21 and 5 violations), and
its ECO one more.

Tried and not taken
-------------------

Delay stages in front of the partition's clock gates, to bring every gated group to the 90th
percentile of the groups' medians, compressed the groups from 2.28 to 2.73 ns to 2.60 to
2.73 ns at the tree stage and cut global routing's hold buffers from 1,092 to 192. After
routing, the registers spread from 2.55 to 3.37 ns against 2.46 to 3.19 ns without them, so
the change was not kept. The partition's estimate is not fitted to its extraction, and its
tree has no second balancing on the routed wires.

Open
----

- The partition's registers spread from 2.46 to 3.19 ns at slow (median 2.67 ns), over the
  budget's 0.5 ns. Its late tail is the SRAM capture registers behind their gates.
- One partition net breaks the antenna rule after the ECO (ratio 270 at a hold buffer that the
  ECO added), and a capture gate's clock buffer drives 16 registers. The fanout split and the
  new SRAM taps are in the scripts since commit f4f5393. They were run from partition 9's
  stitched database through the tree, routing, the ECO and fill in a scratch folder, not by
  ``make``: no clock net was over the fanout limit, the ECO ended with no antenna violation,
  setup read +0.288 ns and hold +0.047 ns in the flow's own report, and the registers spread
  from 2.48 to 3.25 ns. The clock slew at ``u_reset_stage/stage`` stayed (0.29 ns at slow),
  because a tree buffer 650 um away across the SRAM stack drives that register, not an SRAM
  tap.
