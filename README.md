# Bedstraw-BPF

Bedstraw-BPF is the bit-plane formatter and phased-reset loader of a pico-projector DMD
controller in IHP SG13G2 at 120 MHz. It dithers 24-bit RGB video to 6 bits per color,
run-length codes it into the chip's frame memory, reads it back into local SRAM and loads a
960x540 micromirror array one 36-row reset block and one bit-plane at a time. The block is a
top level (`bpf_top`) around four copies of one hardened partition (`bpf_partition`, 240
columns and four 512x64 SRAMs each).

![Routed block, top 10](runs/top_final.png)

The picture shows the routed block of run top 10, whose placement and routing top 13 (equal to top 12) keeps but for its
routed ECO: the four partitions in one row, the north strip
with the frame-memory arbiter, its write slices and the write and read stations above them, and
the south strip with the reset sequencer, the pixel stations, the video input at the west end
and the DMD port's slices below each partition. `runs/partition_final.png` shows the
partition, with its four SRAMs in two back-to-back pairs across the middle.

**State: release 1.0. Both levels pass sign-off, and the block is not signed off against every
target, because the flat clock skew misses.** One `make -j2 signoff` from a clean checkout of
commit 33feecb (runs partition 14 and top 13, recorded in `runs/seventh_pass.rst`) gave SIGNOFF
PASS on `bpf_partition` and on `bpf_top`, and `signoff run --release` on its databases, from
commit 9c52e57 beside the specification's locked limits, gave SIGNOFF PASS on each level. The
run ended NOT SIGNED OFF on the project's own checks alone: through both levels the clock
reaches its sinks at 3.40 to 5.102 ns at slow, with 1.344 ns of skew against 0.7 ns (0.596 ns at
fast, met), and its insertion delay misses at slow by 0.002 ns. Three attempts at the clock
structure left the skew there. Flat setup and hold through both levels are met at both corners
in both modes. Every miss is listed with its figure and cause in `signoff/pending`. The RTL
was frozen at commit c35de2f and has changed four times since, each change recorded with its
reason in the specification (section RTL freeze and outlines).

Runs partition 14 and top 13 are equal to the byte to runs partition 13 and top 12 of the
sixth pass, whose top sign-off had not ended, and partition 13 equals partition 11 of the
fifth pass. `doc/release_1.0.rst` is the release note.

**Toward release 1.1 (not yet made).** Since commit 40a61ee the flow builds a new clock
structure: the partition's tree is laid out by region from the floorplan with clock gates
copied per region, its wire estimate is fitted to its extraction, both levels balance their
trees again on the extracted wires in the routed ECO, the top's strips have roots for each
stretch, and delay stages are small buffers (specification, section Clocking;
`runs/eighth_pass.rst`). Trials of it, run stage by stage in scratch worktrees, passed the flat
clock check: trial top 16 on trial partition 15d, both on the committed scripts, reached every
sink by 4.613 ns at slow with 0.603 ns of skew (0.270 ns at fast), with flat setup and hold
met (+0.089 and +0.050 ns), and partition 15d draws 15.93 mW on the workload (10.41 mW clock,
against 12.64 mW in release 1.0). No clean `make signoff` of these
scripts has run yet, so the table below still gives release 1.0 and the clock rows stay in
`signoff/pending`.

## Targets and results

The figures come from runs partition 14 and top 13, one `make -j2 signoff` from a clean checkout
of commit 33feecb on the RTL of commit abe9602, read by `signoff run` on each level and by
`make own-checks` on the two runs' netlists and sign-off's parasitics within the same run. The
generated tables of the port budgets, pin order, flat timing and IR drop in the documents come
from the same databases (`make flat-report doc-tables`). The bench's figures come from the same
sign-off runs.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS at each level | PASS at both levels in the clean run, and with `--release` | partition 14, top 13 |
| Main clock, slow corner with OCV | 8.333 ns | met at sign-off: partition +0.213 ns, top +0.060 ns; flat +0.060 ns at slow | partition 14, top 13 |
| Hold, every corner | closed | met at sign-off in both levels (partition +0.051 ns, top +0.067 ns); flat +0.047 ns at fast, +0.173 ns at slow | partition 14, top 13 |
| Ring clock, 25 MHz | 40 ns | `ring_clk` paths met flat in both modes: setup at least 3.883 ns (`ring_clk` to `clk`), hold at least 0.161 ns | partition 14, top 13 |
| Scan shift, 25 MHz | 40 ns | met flat: setup at least 3.883 ns at slow, hold at least 0.047 ns at fast | partition 14, top 13 |
| Clock insertion delay | at most 5.1 ns | 3.40 to 5.102 ns flat at slow (missed by 0.002 ns), 1.53 to 2.29 ns at fast | partition 14, top 13 |
| Clock skew | within 0.7 ns | 1.344 ns flat at slow (missed), 0.596 ns at fast | partition 14, top 13 |
| Clock slew | 150 ps at typical | partition 107 ps, top 75 ps at sign-off | partition 14, top 13 |
| Antenna | ratio 200 | met at sign-off in both levels; the strict deck on the top's GDS: no gate over 220, six between 200.2 and 200.7 | partition 14, top 13 |
| Hold buffers | under 10% of cell area | partition 9.58%, top 5.36% | partition 14, top 13 |
| Partition utilization | 53% | 53.6% ((cells + SRAMs) / core) after placement, 61.7% in the final layout | partition 14 |
| Partition aspect | up to 2:1 | 1,360 x 1,545 um (1.14:1) | partition 14 |
| Block | 3:1, channels at most 40 um | 5,570 x 1,855 um (3.00:1), 40 um channels, 10,332,350 um2 | top 13 |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | met in both levels | partition 14, top 13 |
| Static IR drop | within 3% (2.0% partition, 1.0% top) | partition 0.57% (6.86 mV), top 0.07% (0.85 mV), at most 0.64% through both levels (ideal supplies at each level's pins) | partition 14, top 13 |
| Power | no target | partition 18.19 mW, top with four partitions 102.48 mW, at the sign-off activity | partition 14, top 13 |
| DMD load latency | at most 12 cycles | 10 cycles | bench `workload` |
| Video input | one pixel per cycle | no refused pixel after a frame's first line | bench `workload` |
| Cycles per block plane | at most 216 | 216 | bench `workload` |
| Cells | corrected plan partition 17,100, top 19,200 (first plan 16,000 and 10,000) | partition 17,059, top 19,208 as synthesized | partition 14, top 13 |

## Open items

| Item | Figure | Where |
| --- | --- | --- |
| Flat clock skew at slow | release 1.0: 1.344 ns against 0.7 ns (0.596 ns at fast, met); new structure in trials: 0.498, 0.526 and 0.603 ns (top 16, on the committed scripts), awaiting a clean run | `signoff/pending` (`clock_tree`), `runs/seventh_pass.rst`, `runs/eighth_pass.rst` |
| Flat clock insertion at slow | release 1.0: 5.102 ns against 5.1 ns; trials: 4.419, 4.574 and 4.613 ns | `signoff/pending` (`clock_tree`) |
| Recorded sign-off figures | the new scripts move the partition's power (15.93 against 18.19 mW), wire length (-5.5%) and cell area (-5.2%), so sign-off's `record` check fails until the clean run records them | `runs/signoff.csv`, `runs/eighth_pass.rst` |
| Port budget findings | 3 setup margins under the 0.7 ns skew budget (`pix_ready` 0.36 ns, `plane_valid` 0.44 ns, `wr_idle` -0.03 ns against its budget) and 17 hold margins under it, two below the 0.0 ns bound (-0.08 and -0.10 ns); flat setup and hold met on each | `signoff/pending` (`port_budgets`), the Bedstraw-BPF partition budgets, section Findings |
| Bench run time | 38.7 to 50.5 s for the three runs, depending on the load beside them, against sign-off's advice of 40 s; about 83% of it is the design's own simulation | `tb/README.rst`, section Run time |
| Mutant survivor `frame_start_q` of `bpf_partition` | proved for the cycles of a reset entry from any state (bounded); later cycles rest on an argument | `tb/README.rst`, section Known survivors |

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
sign-off (245 minutes on 15 cores with `SIGNOFF_CORES=6` in the seventh pass). `make check-antenna-strict` runs a
copy of the kit's antenna deck in which no diode counts, since the partition's abstract gives the
top's checks no antenna data inside the partition and the kit's deck counts a diode that only a
higher metal joins; it fails on a ratio over 220 and lists those between 200 and 220. After it, `make handoff` writes the integrator's views to
`build/handoff/` (block GDS with the partitions merged, LEF with antenna data, Liberty at three
corners, netlists, SPEF of each level at each corner and one SDC per mode) and
`make check-handoff` reads every view back (`check-handoff-bad` shows it failing on broken
views). `make doc-tables` writes the tables of `doc/budgets.rst`, `doc/pin_order.rst` and the
integration notes from the final databases and sign-off's parasitics. `make clock-sinks` lists
each level's clock sinks at slow on sign-off's parasitics, by region, root and clock gate, with
the earliest and latest sinks (`clock-sinks-bad` shows it failing on parasitics without nets).
`scripts/fit_layer_rc.py` fits a level's wire estimate to its extraction and writes
`flow/LEVEL/layer_rc.tcl`; the partition's was fitted on run partition 14.

Required tools: `signoff` (the project's sign-off command, which judges every level), Yosys
with read_slang, SymbiYosys, OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator 5,
KLayout with its Python module, Python 3.11 and the IHP SG13G2 PDK in `$PDK_ROOT`. Only a `signoff run`
that ends in SIGNOFF PASS signs a level off.
