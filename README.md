# Bedstraw-BPF

Bedstraw-BPF is the bit-plane formatter and phased-reset loader of a pico-projector DMD
controller in IHP SG13G2 at 120 MHz. It dithers 24-bit RGB video to 6 bits per color,
run-length codes it into the chip's frame memory, reads it back into local SRAM and loads a
960x540 micromirror array one 36-row reset block and one bit-plane at a time. The block is a
top level (`bpf_top`) around four copies of one hardened partition (`bpf_partition`, 240
columns and four 512x64 SRAMs each).

![Routed block of release 1.4, top 24](runs/top_final.png)

The picture shows release 1.4's routed block (run top 24), with the four partitions between the
north strip of the frame-memory arbiter and the south strip of the sequencer, video input and
DMD port. `runs/partition_final.png` shows partition 23.

## State

**Release 1.4 is signed off.** It mends the register ring node, which lost an access to a
`clk` reset that entered while its request was raised (interface, section Reset of one domain
during a ring access), and builds the top again around release 1.3's partition. Commit 87258b6
was built by `make` from an empty build folder (runs partition 23 and top 24,
`runs/fourteenth_pass.rst`). `make signoff-top antenna-strict-top SIGNOFF_FLAGS=--release` at
87258b6 and `make signoff-partition SIGNOFF_FLAGS=--release` at 50fab11, whose partition
sources and scripts are the same, gave SIGNOFF PASS at both levels with both power goals met,
and every own check passed. `doc/release_1.4.rst` lists what changed and what is open. Commit
62d969e builds release 1.3, and commit 6a10431 releases 1.1 and 1.2.

## Targets and results

The figures come from runs partition 23 and top 24 of commit 87258b6, read by
`signoff run --release`, the own checks, `make signoff-extra-drc` and `make handoff
check-handoff check-lef-pins`. Later commits change documents only.

| Target | Limit | Release 1.4 | Run |
| --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS | PASS at both levels | partition 23, top 24 |
| Power | partition 13.5 mW, block 75.0 mW (goals) | 11.17 mW and 66.49 mW (release 1.3: 11.17 and 67.24) | partition 23, top 24 |
| Main clock, slow with OCV | 8.333 ns | partition +0.116 ns, top and flat +0.098 ns | partition 23, top 24 |
| Hold, every corner | closed | partition +0.037 ns, top +0.057 ns, flat +0.037 ns | partition 23, top 24 |
| Ring clock, 25 MHz | 40 ns | setup at least +3.623 ns (crossing into `clk`; +20.320 ns within `ring_clk`), hold at least +0.138 ns | top 24 |
| Clock insertion delay | at most 5.1 ns | 4.979 ns flat at slow | partition 23, top 24 |
| Clock skew | within 0.7 ns | 0.596 ns flat at slow | partition 23, top 24 |
| Clock slew | 150 ps at typical | partition 61.8 ps, top 77.1 ps | partition 23, top 24 |
| DRC | no marker | main deck passed at both levels; the kit's extra rules passed at both levels | partition 23, top 24 |
| Antenna | ratio 200 | no net over it; strict deck: no gate shape over 200 | partition 23, top 24 |
| Hold buffers | under 10% of cell area | partition 6.73%, top 6.51% | partition 23, top 24 |
| Partition utilization | 53% | 53.8% | partition 23 |
| Block | 3:1, channels at most 40 um | 5,570 x 1,855 um (3.00:1), 40 um channels | top 24 |
| Static IR drop | 3% (2.0% partition, 1.0% top) | partition 0.06%, top 0.06% | partition 23, top 24 |
| DMD load latency | at most 12 cycles | 10 cycles from the sequencer's request to the first `dmd_valid` | bench `workload` |
| Cycles per block plane | at most 216 | 216 | bench `workload` |
| Cells | partition 32,000, top 20,000 | 17,253 and 19,309 as synthesized | partition 23, top 24 |
| Hand-off views | written and read back | HANDOFF CHECK PASSED at both levels | partition 23, top 24 |
| LEF pins | as release 1.2 | equal release 1.3's at both levels (589 and 411 pins), which equal release 1.2's | partition 23, top 24 |

## Open items

- Flat setup is +0.098 ns and the flat insertion delay leaves 121 ps of its limit.
- The flow inserts no fill, so density is not checked.
- The row `port_budgets` in `signoff/pending`: 21 margins under the 0.7 ns skew budget. Four are
  setup margins, the least 0.41 ns at `wr_idle`, and one is -0.02 ns of hold at `scan_in[3]` in
  scan shift. Flat setup and hold are met on all of them.
- The bench never refuses the first two pixels of row 1 or the two after a frame's last (design
  review, cases E1 and E3).
- Sign-off's `rtl` check at the top rests 4 compare points on random cycles, the ring node's
  `request_header` bits.
- The bench's runs take about 50 s, over sign-off's advice of 40 s.
- The ring node's race test (`make ring-race`) cannot show the third edge of the node's hold,
  because Verilator models no metastability. A node that holds for two edges also passes.
- The mutant survivor `frame_start_q` of `bpf_partition` has only a bounded proof.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | locked self-checking testbench, described in `tb/README.rst` |
| `model/` | Python reference model and case generator |
| `tests/cases/` | bench inputs and expected outputs written by the model |
| `constraints/` | SDC of each level for the modes `func` and `scan_shift` |
| `flow/` | ORFS settings and the Tcl stages after synthesis |
| `designs/`, `signoff/` | sign-off configuration, locked limits and `pending` |
| `formal/` | SymbiYosys proofs of the mutant survivors |
| `scripts/` | the project's own checks, table writers and pictures |
| `doc/` | specification, interface, integration notes, budgets, pin order, review and release notes |
| `runs/` | run table, run records and layout pictures |

## Building and testing

`make ci` is the test command, which `.ci/run` calls as `make -j3 ci SIGNOFF_CORES=5`. It runs:

- `signoff run --only lock,design,bench,coverage,mutants` on each level,
- synthesis and placement of `bpf_partition`, which fail on an unconstrained endpoint, an
  unmatched constraint, an illegal macro or an unconnected supply,
- `signoff run --early` on the placed partition and the synthesized top,
- `scripts/check_floorplan.py` on the placed partition and the proofs in `formal/`,
- the ring node's race test of `tb/unit/` on the node and on the node before its mend,
- the floorplan check, the proofs, the strict antenna judge and both extra-rule DRC judges on
  bad inputs that they must reject.

| Command | What it does |
| --- | --- |
| `make gds-partition`, `make gds-top` | builds a level to GDS, rerunning only the stages whose inputs changed |
| `make signoff SIGNOFF_FLAGS=--release` | rebuilds and judges both levels and runs the strict antenna check and `make own-checks` |
| `make -j2 signoff-extra-drc` | runs sign-off's DRC with the kit's extra rules on both levels |
| `make handoff`, `make check-handoff` | write the views of `build/bpf_top` and `build/bpf_partition` to `build/handoff/` and read them back |
| `make check-lef-pins REFERENCE_VIEWS=...` | holds both levels' LEF pins to an earlier release's |
| `make trial-power-partition`, `make trial-power-top` | power of a trial database on the workload's activity, before routing |
| `make doc-tables` | writes the documents' generated tables |
| `make clock-sinks` | lists each level's clock sinks by region, root and gate |
| `tb/run_bench.sh` | runs the testbench alone |

Each of the project's checks has a `-bad` target that must fail.

Required tools: `signoff` (the project's sign-off command), Yosys with read_slang,
SymbiYosys, OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator 5, KLayout with its
Python module, Python 3.11 and the IHP SG13G2 PDK in `$PDK_ROOT`.
