# Bedstraw-BPF

Bedstraw-BPF is the bit-plane formatter and phased-reset loader of a pico-projector DMD
controller in IHP SG13G2 at 120 MHz. It dithers 24-bit RGB video to 6 bits per color,
run-length codes it into the chip's frame memory, reads it back into local SRAM and loads a
960x540 micromirror array one 36-row reset block and one bit-plane at a time. The block is a
top level (`bpf_top`) around four copies of one hardened partition (`bpf_partition`, 240
columns and four 512x64 SRAMs each).

![Routed block, top 10](runs/top_final.png)

The picture shows the routed block (run top 10): the four partitions in one row, the north strip
with the frame-memory arbiter, its write slices and the write and read stations above them, and
the south strip with the reset sequencer, the pixel stations, the video input at the west end
and the DMD port's slices below each partition. `runs/partition_final.png` shows the
partition, with its four SRAMs in two back-to-back pairs across the middle.

**State: release 1.0, not signed off.** The partition is signed off: `signoff run` gives
SIGNOFF PASS on the databases of run partition 11. The top is not: on run top 10 it misses
setup by 0.102 ns on three clock-gate enables of the reset sequencer and the antenna ratio on
one net, and every other sign-off check passes. Through both levels the clock reaches its
sinks at 3.40 to 5.10 ns at slow, 0.002 ns over the 5.1 ns limit, with 1.34 ns of skew against
0.7 ns (met at fast, 0.60 ns); flat hold is met at both corners in both modes. Every miss is
listed with its figure and cause in `signoff/pending`, and `runs/fifth_pass.rst` records the
run and the causes. The RTL was frozen at commit c35de2f and has changed four times since, each
change recorded with its reason in the specification (section RTL freeze and outlines).

Runs partition 11 and top 10 are one `make -j2 signoff` from a clean checkout of commit
e37ff21, in one go (212 minutes). Its sign-off verdicts read FAIL also on open-item rows that
the run had closed and on the figures recorded from run 9; with the open items and the record
brought up to date (commits fff92f7 to 13443fa, no flow file changed), `signoff run` on the
same databases gives the verdicts below. `doc/release_1.0.rst` is the release note.

## Targets and results

The figures come from runs partition 11 and top 10, made by `make -j2 signoff` with the scripts
of commit e37ff21 on the RTL of commit abe9602, read by `signoff run` on each level and by
`make own-checks` and `make doc-tables` on the two runs' netlists and sign-off's parasitics.
The bench's figures come from the same sign-off runs.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS at each level | partition PASS; top not signed off (setup and antenna missed) | partition 11, top 10 |
| Main clock, slow corner with OCV | 8.333 ns | partition met (+0.213 ns), top -0.102 ns (3 endpoints) at sign-off; -0.102 ns flat | partition 11, top 10 |
| Hold, every corner | closed | met at sign-off in both levels (partition +0.051 ns, top +0.068 ns); flat +0.048 ns at fast, +0.173 ns at slow | partition 11, top 10 |
| Ring clock, 25 MHz | 40 ns | `ring_clk` paths met flat in both modes: setup at least 3.883 ns (`ring_clk` to `clk`), hold at least 0.161 ns | partition 11, top 10 |
| Scan shift, 25 MHz | 40 ns | met flat: setup at least 3.883 ns at slow, hold at least 0.048 ns at fast | partition 11, top 10 |
| Clock insertion delay | at most 5.1 ns | 3.40 to 5.102 ns flat at slow (missed by 0.002 ns), 1.53 to 2.29 ns at fast | partition 11, top 10 |
| Clock skew | within 0.7 ns | 1.344 ns flat at slow (missed), 0.596 ns at fast | partition 11, top 10 |
| Clock slew | 150 ps at typical | partition 107 ps, top 73 ps at sign-off | partition 11, top 10 |
| Antenna | ratio 200 | partition met; top 1 net at ratio 1,023 (missed) | partition 11, top 10 |
| Hold buffers | under 10% of cell area | partition 9.58%, top 5.37% | partition 11, top 10 |
| Partition utilization | 53% | 53.6% ((cells + SRAMs) / core) after placement, 61.7% in the final layout | partition 11 |
| Partition aspect | up to 2:1 | 1,360 x 1,545 um (1.14:1) | partition 11 |
| Block | 3:1, channels at most 40 um | 5,570 x 1,855 um (3.00:1), 40 um channels, 10,332,350 um2 | top 10 |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | met in both levels | partition 11, top 10 |
| Static IR drop | within 3% (2.0% partition, 1.0% top) | partition 0.57% (6.86 mV), top 0.07% (0.85 mV), at most 0.64% through both levels (ideal supplies at each level's pins) | partition 11, top 10 |
| Power | no target | partition 18.19 mW, top with four partitions 102.5 mW, at the sign-off activity | partition 11, top 10 |
| DMD load latency | at most 12 cycles | 10 cycles | bench `workload` |
| Video input | one pixel per cycle | no refused pixel after a frame's first line | bench `workload` |
| Cycles per block plane | at most 216 | 216 | bench `workload` |
| Cells | corrected plan partition 17,100, top 19,200 (first plan 16,000 and 10,000) | partition 17,059, top 19,208 as synthesized | partition 11, top 10 |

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
