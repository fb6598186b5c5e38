# Bedstraw-BPF

Bedstraw-BPF is the bit-plane formatter and phased-reset loader of a pico-projector DMD
controller in IHP SG13G2 at 120 MHz. It dithers 24-bit RGB video to 6 bits per color,
run-length codes it into the chip's frame memory, reads it back into local SRAM and loads a
960x540 micromirror array one 36-row reset block and one bit-plane at a time. The block is a
top level (`bpf_top`) around four copies of one hardened partition (`bpf_partition`, 240
columns and four 512x64 SRAMs each).

![Routed block, top 10](runs/top_final.png)

The picture shows the routed block of run top 10, whose placement and routing top 12 keeps but for its
routed ECO: the four partitions in one row, the north strip
with the frame-memory arbiter, its write slices and the write and read stations above them, and
the south strip with the reset sequencer, the pixel stations, the video input at the west end
and the DMD port's slices below each partition. `runs/partition_final.png` shows the
partition, with its four SRAMs in two back-to-back pairs across the middle.

**State: release 1.0, signed off at both levels.** `signoff run --release` gives SIGNOFF PASS
on `bpf_partition` and on `bpf_top`, on the databases of one `make -j2 signoff` from a clean
checkout of commit 4117477 (runs partition 13 and top 12). That run's own sign-off gave
SIGNOFF PASS on the partition; its sign-off of the top had passed every check but DRC, which was still running when this state was committed (the `--release` run's DRC on the same GDS passed), so the run's own last line is not in this repository. The project's own flat clock check still misses:
through both levels the clock reaches its sinks at 3.40 to 5.102 ns at slow, with 1.344 ns of
skew against 0.7 ns (0.596 ns at fast, met), and its insertion delay at slow by 0.002 ns. Flat
setup and hold through both levels are met at both corners in both modes. Every miss is listed
with its figure and cause in `signoff/pending`, and `runs/sixth_pass.rst` records the run, its
trials and the causes. The RTL was frozen at commit c35de2f and has changed four times since,
each change recorded with its reason in the specification (section RTL freeze and outlines).

Partition 13's databases and views are equal to the byte to those of partition 11 (the fifth
pass), since no partition stage changed in effect; top 12 differs from top 10 in its detailed
route's antenna rounds and its routed ECO. `doc/release_1.0.rst` is the release note.

## Targets and results

The figures come from runs partition 13 and top 12, made by `make -j2 signoff` with the scripts
of commit 4117477 on the RTL of commit abe9602, read by `signoff run` on each level and by
`make own-checks` on the two runs' netlists and sign-off's parasitics; the top's sign-off figures
are those of its `--release` run, since the clean run's own top line had not ended. The
generated tables of the port budgets, pin order and integration notes come from the same runs
(`make flat-report doc-tables`), except the IR drop table of the integration notes, which needs
the top's sign-off report of the clean run and stands from runs partition 11 and top 10 (the
same figures: 0.57% and 0.07%). The bench's figures come from the same sign-off runs.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS at each level | PASS at both levels with `--release`; in the clean run itself partition PASS, the top's line not ended at commit (every check but DRC passed) | partition 13, top 12 |
| Main clock, slow corner with OCV | 8.333 ns | met at sign-off: partition +0.213 ns, top +0.060 ns; flat +0.060 ns at slow | partition 13, top 12 |
| Hold, every corner | closed | met at sign-off in both levels (partition +0.051 ns, top +0.067 ns); flat +0.047 ns at fast, +0.173 ns at slow | partition 13, top 12 |
| Ring clock, 25 MHz | 40 ns | `ring_clk` paths met flat in both modes: setup at least 3.883 ns (`ring_clk` to `clk`), hold at least 0.161 ns | partition 13, top 12 |
| Scan shift, 25 MHz | 40 ns | met flat: setup at least 3.883 ns at slow, hold at least 0.047 ns at fast | partition 13, top 12 |
| Clock insertion delay | at most 5.1 ns | 3.40 to 5.102 ns flat at slow (missed by 0.002 ns), 1.53 to 2.29 ns at fast | partition 13, top 12 |
| Clock skew | within 0.7 ns | 1.344 ns flat at slow (missed), 0.596 ns at fast | partition 13, top 12 |
| Clock slew | 150 ps at typical | partition 107 ps, top 75 ps at sign-off | partition 13, top 12 |
| Antenna | ratio 200 | met at sign-off in both levels; the strict deck on the top's GDS: no gate over 220, six between 200.2 and 200.7 | partition 13, top 12 |
| Hold buffers | under 10% of cell area | partition 9.58%, top 5.36% | partition 13, top 12 |
| Partition utilization | 53% | 53.6% ((cells + SRAMs) / core) after placement, 61.7% in the final layout | partition 13 |
| Partition aspect | up to 2:1 | 1,360 x 1,545 um (1.14:1) | partition 13 |
| Block | 3:1, channels at most 40 um | 5,570 x 1,855 um (3.00:1), 40 um channels, 10,332,350 um2 | top 12 |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | met in both levels | partition 13, top 12 |
| Static IR drop | within 3% (2.0% partition, 1.0% top) | partition 0.57% (6.86 mV), top 0.07% (0.85 mV), at most 0.64% through both levels (ideal supplies at each level's pins) | partition 13, top 12 |
| Power | no target | partition 18.19 mW, top with four partitions 102.48 mW, at the sign-off activity | partition 13, top 12 |
| DMD load latency | at most 12 cycles | 10 cycles | bench `workload` |
| Video input | one pixel per cycle | no refused pixel after a frame's first line | bench `workload` |
| Cycles per block plane | at most 216 | 216 | bench `workload` |
| Cells | corrected plan partition 17,100, top 19,200 (first plan 16,000 and 10,000) | partition 17,059, top 19,208 as synthesized | partition 13, top 12 |

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench (`tb/README.rst` lists its runs) |
| `model/` | Python reference model and the case generator |
| `tests/cases/` | bench inputs and expected outputs written by `model/make_cases.py` |
| `constraints/` | SDC of each level, covering the modes `func` and `scan_shift` |
| `flow/` | ORFS settings and the Tcl stages after synthesis |
| `designs/`, `signoff/` | sign-off configuration and the locked limits |
| `formal/` | SymbiYosys proofs of the mutant survivors that no port sequence reaches |
| `doc/` | specification, interface, integration notes, port budgets, pin order and design review |
| `runs/` | run table, run records and layout pictures |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs:

- `signoff run` on each level with `--only lock,design,bench,coverage,mutants`,
- synthesis and placement of `bpf_partition`, which fails on an unconstrained endpoint, a
  constraint that matches nothing, an illegal macro or an unconnected supply,
- `signoff run --early` on the placed partition and on the synthesized top,
- `scripts/check_floorplan.py` on the placed partition, and once on a bad floorplan that it
  must reject,
- the SymbiYosys proofs in `formal/` that show the argued mutant survivors unreachable
  (`make formal`), and each proof once on a bad input that it must reject (`make formal-bad`),
- the strict antenna judge once on a report that it must reject (`make check-antenna-strict-bad`).

`make place-partition` and `make place-top` run the flow through placement, and
`make gds-partition` and `make gds-top` go on through the clock tree, global and detailed
routing, a routed ECO (repair of slew, setup and hold on the extracted wires, with the
changed nets routed again) and fill to the GDS. Scan chains are stitched by location between placement and the clock tree, and
`scripts/check_scan.py` and `scripts/scan_shift_sim.py` check and flush the chains of a
stitched or final database. The project's own checks of the targets that sign-off does not measure run with
`make own-checks`, and each has a `-bad` target that shows it failing on a bad input. Each stage
restarts from the saved database of the stage before it and runs again only when the hash of
its inputs changes: its scripts, the level's constraints and the settings that its scripts read
(`scripts/stage_settings.sh`), so a setting of a later stage leaves the earlier databases
standing. `tb/run_bench.sh` runs the bench alone.
`make signoff` rebuilds both levels, judges the partition and then the top into `build/signoff_runs/`,
runs `make check-antenna-strict` on the top's GDS and then `make own-checks`; with `make -j2 signoff`
the partition is judged while the top is built, and the strict antenna check runs beside the top's
sign-off (about 3.5 hours on 15 cores with `SIGNOFF_CORES=6`). `make check-antenna-strict` runs a
copy of the kit's antenna deck in which no diode counts, since the partition's abstract gives the
top's checks no antenna data inside the partition and the kit's deck counts a diode that only a
higher metal joins; it fails on a ratio over 220 and lists those between 200 and 220. After it, `make handoff` writes the integrator's views to
`build/handoff/` (block GDS with the partitions merged, LEF with antenna data, Liberty at three
corners, netlists, SPEF of each level at each corner and one SDC per mode) and
`make check-handoff` reads every view back (`check-handoff-bad` shows it failing on broken
views). `make doc-tables` writes the tables of `doc/budgets.rst`, `doc/pin_order.rst` and the
integration notes from the final databases and sign-off's parasitics.

Required tools: `signoff` (the project's sign-off command, which judges every level), Yosys
with read_slang, SymbiYosys, OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator 5,
KLayout with its Python module, Python 3.11 and the IHP SG13G2 PDK in `$PDK_ROOT`. Only a `signoff run`
that ends in SIGNOFF PASS signs a level off.
