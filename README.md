# Bedstraw-BPF

Bedstraw-BPF is the bit-plane formatter and phased-reset loader of a pico-projector DMD
controller in IHP SG13G2 at 120 MHz. It dithers 24-bit RGB video to 6 bits per color,
run-length codes it into the chip's frame memory, reads it back into local SRAM and loads a
960x540 micromirror array one 36-row reset block and one bit-plane at a time. The block is a
top level (`bpf_top`) around four copies of one hardened partition (`bpf_partition`, 240
columns and four 512x64 SRAMs each).

![Routed block of release 1.2, top 18e](runs/top_eco1_final.png)

The picture shows release 1.2's routed block (run top 18e): the four partitions in one row,
the north strip with the frame-memory arbiter, its write slices and the write and read
stations above them, and the south strip with the reset sequencer, the pixel stations, the
video input at the west end and the DMD port's slices below each partition.
`runs/partition_final.png` shows partition 16, with its four SRAMs in two back-to-back pairs
across the middle.

**State: release 1.2 is signed off; main is on its way to release 1.3.** Release 1.2 is release
1.1's routed top with one functional ECO, the refused-pixel counter `REFUSED_PIXELS` at ring
address 0x12. On main the counter is part of the RTL and the testbench (specification, section
Refused-pixel counter), and both levels are built again from it. Release 1.3 keeps the function
and the limits and takes back clock power (specification, section Power). Until its run lands,
the figures below are release 1.2's.

Commit 6a10431 builds releases 1.1 and 1.2: its `make` rebuilds release 1.1's databases, equal
to the byte to runs partition 16 and top 17, and its `make signoff` also makes ECO 1 on that top
and judges both (`doc/release_1.2.rst`, `runs/tenth_pass.rst`). Release 1.0 (commit 40a61ee,
`doc/release_1.0.rst`) builds from its own commit.

## Targets and results

The figures come from release 1.2's clean run: runs partition 17 and top 18 rebuild release
1.1 (equal to the byte to partition 16 and top 17), and top 18e is the ECO on top 18. They were
read by `signoff run --release` on the partition, the top and the ECO's configuration and by
the own checks on the ECO's block within the same run. The generated tables of the port
budgets, pin order, flat timing and IR drop in the documents come from the same partition and
the ECO's top. The bench's figures come from the ECO's sign-off, whose bench is the patched
one. The row on the kit's extra DRC rules comes from the twelfth pass, whose runs read the
same databases rebuilt by `make`.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS at each level | PASS on the partition, the top and the ECO's configuration in the clean run, with `--release` | partition 17, top 18, top 18e |
| Main clock, slow corner with OCV | 8.333 ns | met at sign-off: partition +0.253 ns, top with ECO 1 +0.088 ns; flat +0.088 ns at slow | partition 17, top 18e |
| Hold, every corner | closed | met at sign-off (partition +0.090 ns, top with ECO 1 +0.050 ns); flat +0.050 ns at fast, +0.176 ns at slow | partition 17, top 18e |
| Ring clock, 25 MHz | 40 ns | `ring_clk` paths met flat in both modes: setup at least 3.733 ns (`ring_clk` to `clk`, through ECO 1's clearing write; 3.926 ns in release 1.1), hold at least 0.160 ns | partition 17, top 18e |
| Scan shift, 25 MHz | 40 ns | met flat: setup at least 3.734 ns at slow, hold at least 0.050 ns at fast | partition 17, top 18e |
| Clock insertion delay | at most 5.1 ns | 3.628 to 4.613 ns flat at slow, 1.550 to 1.983 ns at fast, in both modes | partition 17, top 18e |
| Clock skew | within 0.7 ns | 0.603 ns flat at slow, 0.270 ns at fast, in both modes | partition 17, top 18e |
| Clock slew | 150 ps at typical | partition 57.5 ps, top with ECO 1 64.5 ps at sign-off | partition 17, top 18e |
| DRC with the kit's extra rules | no marker | sign-off's drc without `--release` passed on each level, 862 rules: the partition (the kit's SRAMs as black boxes), release 1.1's top and the ECO's top (the partition as a checked black box); earlier, the whole of release 1.1's top flat, partitions and SRAMs inside, had no extra-rule marker | partition 17, top 18, top 18e (twelfth pass) |
| Antenna | ratio 200 | met at sign-off at both levels and on the ECO; the strict deck on the ECO's GDS: no gate over 220, nine between 200.0 and 203.3 on each of the two tops | partition 17, top 18e |
| Hold buffers | under 10% of cell area | partition 6.74%, top with ECO 1 5.85% | partition 17, top 18e |
| Partition utilization | 53% | 53.8% ((cells + SRAMs) / core) after placement, 60.1% in the final layout | partition 17 |
| Partition aspect | up to 2:1 | 1,360 x 1,545 um (1.14:1) | partition 17 |
| Block | 3:1, channels at most 40 um | 5,570 x 1,855 um (3.00:1), 40 um channels, 10,332,350 um2 | top 18e |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | met in both levels | partition 17, top 18e |
| Static IR drop | within 3% (2.0% partition, 1.0% top) | partition 0.10% (1.18 mV), top with ECO 1 0.07% (0.79 mV), at most 0.16% through both levels (ideal supplies at each level's pins) | partition 17, top 18e |
| Power | no target | partition 15.93 mW (10.41 mW clock), top with ECO 1 and four partitions 88.69 mW (release 1.1: 88.61 mW), at the sign-off activity | partition 17, top 18e |
| DMD load latency | at most 12 cycles | 10 cycles | bench `workload` |
| Video input | one pixel per cycle | no refused pixel after a frame's first line; `REFUSED_PIXELS` reads 0 after the workload | bench `workload` |
| Cycles per block plane | at most 216 | 216 | bench `workload` |
| Cells | corrected plan partition 17,100, top 19,200 (first plan 16,000 and 10,000) | partition 17,059, top 19,208 as synthesized; the patched RTL synthesizes to 19,318, and the ECO added 69 cells to the routed top (sign-off's count, fillers aside) | partition 17, top 18e |
| ECO 1 size | the ECO's estimate: cells added 59 to 200, at most 150 fillers removed, none moved, at most 200 nets rerouted | 69 cells added, none removed, resized or moved, 161 nets rerouted (sign-off's `frozen`, fillers aside); the stage removed 144 fillers and added 61 in the gaps | top 18e |

## Open items

| Item | Figure | Where |
| --- | --- | --- |
| Flat clock skew margin | 0.603 ns at slow leaves 0.097 ns of the 0.7 ns: the partition's early ungated leaves (0.2 ns before its median) are not padded by the routed balance, the four partition clock pins lie 0.074 ns apart against the 0.05 ns of the clock budget, and seven of the top's ungated registers come 0.26 to 0.38 ns after their median | `runs/ninth_pass.rst`, specification section Clock budget |
| Port budget findings | 22 margins under the 0.7 ns skew budget, five at setup (`fmr_req_addr[0]` 0.44 ns, `pix_ready` 0.46 ns, `fetch_block[0]` 0.57 ns, `plane_valid` 0.59 ns, `rst_n` 0.66 ns) and 17 at hold, none below the 0.0 ns bound (smallest +0.001 ns at `scan_in[2]`); flat setup and hold met on each | `signoff/pending` (`port_budgets`), the Bedstraw-BPF partition budgets, section Findings |
| Density | no run checks the kit's density rules; the flow inserts no metal, Activ or poly fill, and sign-off runs them only when asked | `doc/integration.rst`, section Fill and density |
| The kit's SRAM pin off the grid | a Metal1 pin box of the kit's SRAM cell `RM_IHPSG13_1P_BLDRV` lies 1 nm off the 5 nm grid (256 copies in each SRAM, 4,096 in the block), which a flat DRC that opens the kit's SRAMs reports as 16,384 `metal1_pin_Offgrid` markers; sign-off takes the kit's SRAMs as black boxes | `runs/twelfth_pass.rst`, `doc/integration.rst` |
| Top equivalence | sign-off's `rtl` check at the top rests 3 of 18,261 compare points (`u_register_ring.request_header[0,1,3]`) on 20,000 random cycles on the ECO's top, not a full proof (3 of 18,234 in release 1.1); `equiv` against the patched RTL's synthesis is a full proof | `runs/tenth_pass.rst` |
| Bench run time | sign-off's figure for the four runs of the patched bench was 35.7 to 46.5 s in trial runs on this machine, about its advice of 40 s, and 55 s in the release run. With the format-error cases it was 50.0 and 63.2 s while a long DRC run was on the machine, the `refused` run 8.3 and 12.1 s of it; it follows the machine and its load | `tb/README.rst` of the patched copy, section Run time |
| ECO 1 cases the bench does not reach | no run refuses the first two pixels of row 1 or the two pixels after a frame's last (the partitions stop earlier), and no refusal falls in the first cycle in which a pixel in error is the oldest held, because the input's `vid_ready` is high in that cycle; the interface states each | design review, cases E1 and E3 |
| Mutant survivor `frame_start_q` of `bpf_partition` | proved for the cycles of a reset entry from any state (bounded); later cycles rest on an argument | `tb/README.rst`, section Known survivors |

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file (release 1.1) |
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

The test command is `make ci`, which `.ci/run` calls as `make -j3 ci SIGNOFF_CORES=5` (CI passed in 933 s on commit a4fc8ef; 27 minutes with three jobs of three cores beside a DRC run on this machine, `runs/eleventh_pass.rst`; 31 minutes serially). It runs:

- `signoff run` on each level with `--only lock,design,bench,coverage,mutants`,
- synthesis and placement of `bpf_partition`, which fails on an unconstrained endpoint, a
  constraint that matches nothing, an illegal macro or an unconnected supply,
- `signoff run --early` on the placed partition and on the synthesized top,
- `scripts/check_floorplan.py` on the placed partition, and once on a bad floorplan that it
  must reject,
- the SymbiYosys proofs in `formal/` that show the argued mutant survivors unreachable
  (`make formal`), and each proof once on a bad input that it must reject (`make formal-bad`),
- the strict antenna judge once on a report that it must reject (`make check-antenna-strict-bad`),
- the deep-mode run of the kit's extra DRC rules once on a layout that it must reject
  (`make check-extra-rules-bad`),
- the verdict on sign-off's extra-rule DRC reports once on three reports that it must reject
  (`make check-extra-drc-bad`).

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
sign-off (245 minutes on 15 cores with `SIGNOFF_CORES=6` in the seventh pass, 84 minutes with `SIGNOFF_FLAGS=--release` in the ninth, whose DRC leaves out the kit's extra rules, and 171 minutes with ECO 1 and `make -j3` in the tenth). `make check-antenna-strict` runs a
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
`make check-lef-pins REFERENCE_LEF=...` holds the top's LEF pins to an earlier release's (`check-lef-pins-bad` shows it failing on a moved pin). A release of over 10,000 cells leaves sign-off's
extra DRC rules out, so `make -j3 signoff-extra-drc`, after `make signoff`, runs sign-off's drc
check without `--release` on the partition and the top beside the partition's release run (which
makes each top take the checked partition as a black box), and `scripts/extra_drc_verdict.py`
judges both reports (`runs/twelfth_pass.rst`). `make check-extra-rules-top` runs the kit's
same deck in deep mode as a quicker own look.
`scripts/fit_layer_rc.py` fits a level's wire estimate to its extraction and writes
`flow/LEVEL/layer_rc.tcl`; the partition's was fitted on run partition 14. `make signoff` passes `SIGNOFF_FLAGS` to both levels' `signoff run`, so that `SIGNOFF_FLAGS=--release` makes a release run.

Required tools: `signoff` (the project's sign-off command, which judges every level), Yosys
with read_slang, SymbiYosys, OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator 5,
KLayout with its Python module, Python 3.11 and the IHP SG13G2 PDK in `$PDK_ROOT`. Only a `signoff run`
that ends in SIGNOFF PASS signs a level off.
