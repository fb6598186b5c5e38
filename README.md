# Bedstraw-BPF

Bedstraw-BPF is the bit-plane formatter and phased-reset loader of a pico-projector DMD
controller in IHP SG13G2 at 120 MHz. It dithers 24-bit RGB video to 6 bits per color,
run-length codes it into the chip's frame memory, reads it back into local SRAM and loads a
960x540 micromirror array one 36-row reset block and one bit-plane at a time. The block is a
top level (`bpf_top`) around four copies of one hardened partition (`bpf_partition`, 240
columns and four 512x64 SRAMs each).

![Routed partition](runs/partition_third_pass.png)

The picture shows the routed partition (run partition 6): the four SRAMs in two back-to-back
pairs across the middle, a logic column on each side, and the rows filled.

**State:** the design is not signed off. The RTL was frozen at commit c35de2f and changed once
since, at commit 5734c75, for sign-off's register check (see the specification, section RTL
freeze and outlines). The partition and block outlines are fixed in the specification. Both
levels reach a routed GDS. The partition's sign-off run (partition 6) passes 24 checks, among
them routing, DRC, LVS, antenna, power, IR drop, equivalence and the bench on the netlist, and
misses setup by 0.31 ns on one input budget, clock slew on 17 pins and slew at two SRAM pins.
The top (top 8) now routes without a short: its sign-off run passes routing, DRC, LVS, the
register check, the netlist bench from every start state and the crossing check, and misses setup by
1.08 ns, hold by 0.09 ns, clock slew and port-register skew, electrical limits on 45 pins and
the antenna ratio on 33 nets, and its hold buffers take 18% of its cell area. Through both levels the clock reaches its sinks at 2.88 to
5.55 ns at slow, against 5.1 ns and a skew of 0.7 ns. Every miss is listed with its figure in
`signoff/pending`, and the run records in `runs/` (last `runs/third_pass.rst`) give the causes.

## Targets and results

The figures come from runs partition 6 (scripts of commit 30abdb5) and top 8 (scripts of commit
02c7e34), both on the RTL of commit 5734c75, read by `signoff run` on each level and by
`make check-clock-tree`, `check-flat-timing` and `check-targets` on the two runs' netlists and
parasitics. The bench's figures come from `signoff run signoff/bpf_top.toml --only
lock,design,bench` at commit 324723d.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Main clock, slow corner with OCV | 8.333 ns | partition -0.310 ns (11 endpoints), top -1.082 ns (51 endpoints), at sign-off; -1.082 ns flat | partition 6, top 8 |
| Hold, every corner | closed | partition met (+0.016 ns), top -0.088 ns at fast (3 endpoints), at sign-off; -0.479 ns flat at fast | partition 6, top 8 |
| Ring clock, scan shift | 40 ns | scan-shift setup met at sign-off in both levels; ring_clk paths not read apart | partition 6, top 8 |
| Clock insertion delay | at most 5.1 ns | 2.88 to 5.55 ns flat at slow, 1.30 to 2.72 ns at fast | partition 6, top 8 |
| Clock skew | within 0.7 ns | 2.36 ns flat at slow, 1.28 ns at fast | partition 6, top 8 |
| Hold buffers | under 10% of cell area | partition 8.84%, top 18.07% (missed) | partition 6, top 8 |
| Partition utilization | 53% | 53.5% ((cells + SRAMs) / core) | partition 6 |
| Partition aspect | up to 2:1 | 1,360 x 1,545 um (1.14:1) | partition 6 |
| Block | 3:1, channels at most 40 um | 5,570 x 1,855 um (3.00:1), 40 um channels, 10,332,350 um2 | top 8 |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | met in both levels | partition 6, top 8 |
| Static IR drop | within 3% (2.0% partition, 1.0% top) | each level within its share at sign-off (ideal supplies) | partition 6, top 8 |
| DMD load latency | at most 12 cycles | 10 cycles | bench `workload` |
| Video input | one pixel per cycle | no refused pixel after a frame's first line | bench `workload` |
| Cycles per block plane | at most 216 | 216 | bench `workload` |
| Cells | partition about 16,000, top about 10,000 | partition 17,229, top 16,165 as synthesized | partition 6, top 8 |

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
  (`make formal`), and each proof once on a bad input that it must reject (`make formal-bad`).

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
`make signoff` rebuilds both levels, judges the partition and then the top into `build/signoff_runs/`
and runs `make own-checks`. After it, `make handoff` writes the integrator's views to
`build/handoff/` (block GDS with the partitions merged, LEF with antenna data, Liberty at three
corners, netlists, SPEF of each level at each corner and one SDC per mode) and
`make check-handoff` reads every view back (`check-handoff-bad` shows it failing on broken
views). `make doc-tables` writes the tables of `doc/budgets.rst`, `doc/pin_order.rst` and the
integration notes from the final databases and sign-off's parasitics.

Required tools: `signoff` (the project's sign-off command, which judges every level), Yosys
with read_slang, SymbiYosys, OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator 5,
KLayout with its Python module, Python 3.11 and the IHP SG13G2 PDK in `$PDK_ROOT`. Only a `signoff run`
that ends in SIGNOFF PASS signs a level off.
