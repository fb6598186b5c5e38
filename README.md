# Bedstraw-BPF

Bedstraw-BPF is the bit-plane formatter and phased-reset loader of a pico-projector DMD
controller in IHP SG13G2 at 120 MHz. It dithers 24-bit RGB video to 6 bits per color,
run-length codes it into the chip's frame memory, reads it back into local SRAM and loads a
960x540 micromirror array one 36-row reset block and one bit-plane at a time. The block is a
top level (`bpf_top`) around four copies of one hardened partition (`bpf_partition`, 240
columns and four 512x64 SRAMs each).

![Routed block of release 1.2, top 18e](runs/top_eco1_final.png)

The picture shows release 1.2's routed block (run top 18e), with the four partitions between
the north strip of the frame-memory arbiter and the south strip of the sequencer, video input
and DMD port. ECO 1's cells are drawn in magenta.

## State

Release 1.2, which added the refused-pixel counter `REFUSED_PIXELS` (ring address 0x12) to
release 1.1's routed top as an ECO, is signed off. Main is on its way to release 1.3, which
builds both levels again with the counter in the RTL and the locked testbench
(specification, section Refused-pixel counter) and takes back clock power (section Power).
Its run has not been made yet, so every figure here is release 1.2's, from commit b43351b.
Commit 6a10431 builds releases 1.1 and 1.2, and commit 40a61ee builds release 1.0. Their
history is in `doc/release_1.*.rst` and the run records in `runs/`.

## Targets and results

One clean `make signoff SIGNOFF_FLAGS=--release` at commit b43351b made runs partition 17,
top 18 and top 18e (ECO 1 on top 18). The bench rows come from top 18e's sign-off, whose bench
is now in `tb/`, and the extra-rule DRC row from the twelfth pass.

| Target | Limit | Release 1.2 | Run |
| --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS | PASS at both levels and on the ECO | partition 17, top 18, top 18e |
| Main clock, slow with OCV | 8.333 ns | partition +0.253 ns, top and flat +0.088 ns | partition 17, top 18e |
| Hold, every corner | closed | partition +0.090 ns, top and flat +0.050 ns | partition 17, top 18e |
| Ring clock, 25 MHz | 40 ns | flat setup +3.733 ns, hold +0.160 ns | partition 17, top 18e |
| Scan shift, 25 MHz | 40 ns | flat setup +3.734 ns, hold +0.050 ns | partition 17, top 18e |
| Clock insertion delay | at most 5.1 ns | 3.628 to 4.613 ns flat at slow | partition 17, top 18e |
| Clock skew | within 0.7 ns | 0.603 ns flat at slow | partition 17, top 18e |
| Clock slew | 150 ps at typical | partition 57.5 ps, top 64.5 ps | partition 17, top 18e |
| DRC with the kit's extra rules | no marker | no marker in 862 rules | partition 17, top 18, top 18e |
| Antenna | ratio 200 | met, and no gate over 220 in the strict deck | partition 17, top 18e |
| Hold buffers | under 10% of cell area | partition 6.74%, top 5.85% | partition 17, top 18e |
| Partition utilization | 53% | 53.8% | partition 17 |
| Partition aspect | up to 2:1 | 1.14:1 | partition 17 |
| Block | 3:1, channels at most 40 um | 5,570 x 1,855 um (3.00:1), 40 um channels | top 18e |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | met | partition 17, top 18e |
| Static IR drop | 3% (2.0% partition, 1.0% top) | 0.16% through both levels | partition 17, top 18e |
| Power | none (release 1.3: partition 13.5 mW, block 75.0 mW) | partition 15.93 mW, block 88.69 mW | partition 17, top 18e |
| DMD load latency | at most 12 cycles | 10 cycles | top 18e, bench `workload` |
| Video input | one pixel per cycle | no refusal after a frame's first line | top 18e, bench `workload` |
| Cycles per block plane | at most 216 | 216 | top 18e, bench `workload` |
| Cells | partition 17,100, top 19,200 | 17,059 and 19,208 as synthesized | partition 17, top 18e |

In run top 18e the top's RTL with the counter synthesized to 19,318 cells, and ECO 1 added 69
cells to the routed top, rerouted 161 nets and moved no cell.

## Open items

The figures are those of runs partition 17 and top 18e unless another run is named.

- The flow inserts no fill, so density is not checked.
- A flat DRC inside the kit's SRAMs reports 16,384 `metal1_pin_Offgrid` markers on one pin box
  of the kit's cell `RM_IHPSG13_1P_BLDRV`, which lies 1 nm off the grid (twelfth pass).
- The flat skew of 0.603 ns leaves 0.097 ns of the limit.
- The row `port_budgets` stands in `signoff/pending` with 22 margins under the 0.7 ns skew
  budget, none below the 0.0 ns bound.
- The bench never refuses the first two pixels of row 1 or the two after a frame's last, and
  no refusal falls in the first cycle in which a pixel in error is the oldest held (design
  review, cases E1 and E3).
- Sign-off's `rtl` check at the top rests 3 of 18,261 compare points on random cycles.
- The bench's four runs took 55 s in the release run, over sign-off's advice of 40 s.
- The mutant survivor `frame_start_q` of `bpf_partition` has only a bounded proof.
- Release 1.3's power goals are not yet measured.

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
