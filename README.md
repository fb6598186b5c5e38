# Bedstraw-BPF

Bedstraw-BPF is the bit-plane formatter and phased-reset loader of a pico-projector DMD
controller in IHP SG13G2 at 120 MHz. It dithers 24-bit RGB video to 6 bits per color,
run-length codes it into the chip's frame memory, reads it back into local SRAM and loads a
960x540 micromirror array one 36-row reset block and one bit-plane at a time. The block is a
top level (`bpf_top`) around four copies of one hardened partition (`bpf_partition`, 240
columns and four 512x64 SRAMs each).

![Placed top level](runs/top_place.png)

The picture shows the top level after placement (run top 4): the four partitions in a row,
the arbiter's logic in the north strip and the sequencer, video stations and DMD registers in
the south strip.

**State:** the design is not signed off. Both levels are placed within 5% of the period. A
first, dirty pass took the partition through its clock tree and routing to a GDS, and its
sign-off run fails (routing shorts at the SRAM channel mouths, 2.1 ns of clock skew, -0.72 ns
on the `err_in` line-start path). The top stops at global routing with 67,764 overflow. Every
miss is listed with its figure in `signoff/pending`, and the run records in `runs/` give the
causes.

## Targets and results

Placement figures come from commit a954793 and the routed-pass figures from the scripts of
commit 2422e2d (the flow's runs are in `runs/README.rst`). The bench's figures come from
`signoff run signoff/bpf_top.toml --only lock,design,bench` at commit fbdc012.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Main clock, slow corner with OCV | 8.333 ns | partition WNS 0 (+0.150 ns), top WNS -0.189 ns, ideal clocks, placed | partition 2, top 4 |
| Main clock, routed | 8.333 ns | partition -0.718 ns at sign-off (first routed pass) | partition 3 |
| Hold at the fast corner | closed | partition -0.116 ns (port outputs), top not routed | partition 3 |
| Ring clock, scan shift | 40 ns | constrained, not yet timed after placement | |
| Clock insertion delay | at most 5.1 ns | partition tree alone 3.1 to 5.4 ns, flat not measured | partition 3 |
| Clock skew | within 0.7 ns | partition about 2.1 ns, flat not measured | partition 3 |
| Hold buffers | under 10% of cell area | partition 2.6% after the clock tree (979 buffers) | partition 3 |
| Partition utilization | 53% | 53.0% ((cells + SRAMs) / core) | partition 2 |
| Partition aspect | up to 2:1 | 1,360 x 1,545 um (1.14:1) | partition 2 |
| Block | 3:1, channels at most 40 um | 5,570 x 1,855 um (3.00:1), 40 um channels | top 4 |
| Static IR drop | within 3% (2.0% partition, 1.0% top) | not run | |
| DMD load latency | at most 12 cycles | 10 cycles | bench `workload` |
| Video input | one pixel per cycle | no refused pixel after a frame's first line | bench `workload` |
| Cycles per block plane | at most 216 | 216 | bench `workload` |
| Cells | partition about 16,000, top about 10,000 | partition 17,011, top 16,242 as synthesized | partition 2, top 4 |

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
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table, run records and layout pictures |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs:

- `signoff run` on each level with `--only lock,design,bench,coverage,mutants`,
- synthesis and placement of `bpf_partition`, which fails on an unconstrained endpoint, a
  constraint that matches nothing, an illegal macro or an unconnected supply,
- `signoff run --early` on the placed partition and on the synthesized top,
- `scripts/check_floorplan.py` on the placed partition, and once on a bad floorplan that it
  must reject.

`make place-partition` and `make place-top` run the flow through placement, and
`make gds-partition` and `make gds-top` go on through the clock tree, routing and fill to the
GDS. Scan chains are stitched by location when you add `SCAN_STITCH=stitch.tcl`; the first
routed pass was made without it, and `scripts/check_scan.py` and `scripts/scan_shift_sim.py`
check and flush the chains of a stitched database. The project's own checks of the targets that sign-off does not measure run with
`make own-checks`, and each has a `-bad` target that shows it failing on a bad input. Each stage
restarts from the saved database of the stage before it and runs again only when the hash of
its inputs changes. `tb/run_bench.sh` runs the bench alone.
`make signoff` rebuilds both levels, judges the partition and then the top into `build/signoff_runs/`
and runs `make own-checks`, and `make handoff` copies the views of both levels to `build/handoff/`.

Required tools: `signoff` (the project's sign-off command, which judges every level), Yosys
with read_slang, OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator 5, KLayout with
its Python module, Python 3.11 and the IHP SG13G2 PDK in `$PDK_ROOT`. Only a `signoff run`
that ends in SIGNOFF PASS signs a level off.
