# Bedstraw-BPF

Bedstraw-BPF is the bit-plane formatter and phased-reset loader of a pico-projector DMD
controller in IHP SG13G2 at 120 MHz. It dithers 24-bit RGB video to 6 bits per color,
run-length codes it into the chip's frame memory, reads it back into local SRAM and loads a
960x540 micromirror array one 36-row reset block and one bit-plane at a time. The block is a
top level (`bpf_top`) around four copies of one hardened partition (`bpf_partition`, 240
columns and four 512x64 SRAMs each).

![Routed block of release 1.3, top 23](runs/top_final.png)

The picture shows release 1.3's routed block (run top 23), with the four partitions between the
north strip of the frame-memory arbiter and the south strip of the sequencer, video input and
DMD port. `runs/partition_final.png` shows partition 22.

## State

**Release 1.3 is signed off.** It builds both levels again with the refused-pixel counter in
the RTL and the locked testbench (specification, section Refused-pixel counter), sizes the
clock trees to their loads and gates the packer's run registers (section Power). Its release
run, one `make -j2 signoff SIGNOFF_CORES=6 SIGNOFF_FLAGS=--release` from a clean checkout of
commit 62d969e (runs partition 22 and top 23, `runs/thirteenth_pass.rst`), gave SIGNOFF PASS
at both levels with both power goals met, and every own check passed. Commit 6a10431 builds
releases 1.1 and 1.2. `doc/release_1.3.rst` lists what changed and what is open.

## Targets and results

The figures come from the release run of commit 62d969e, read by `signoff run --release` and
the own checks and `make signoff-extra-drc`, except where the run column names the build of
f731991 (partition 21, top 22), whose layouts equal the release run's to the byte. Later commits change documents only.

| Target | Limit | Release 1.3 run | Run |
| --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS | PASS at both levels | partition 22, top 23 |
| Power | partition 13.5 mW, block 75.0 mW (goals) | 11.17 mW and 67.24 mW (release 1.2: 15.93 and 88.69) | partition 22, top 23 |
| Main clock, slow with OCV | 8.333 ns | partition +0.116 ns, top and flat +0.033 ns | partition 22, top 23 |
| Hold, every corner | closed | partition +0.037 ns, top +0.057 ns, flat +0.037 ns | partition 22, top 23 |
| Ring clock, 25 MHz | 40 ns | flat setup at least +4.169 ns, hold at least +0.129 ns | partition 22, top 23 |
| Clock insertion delay | at most 5.1 ns | 5.078 ns flat at slow | partition 22, top 23 |
| Clock skew | within 0.7 ns | 0.594 ns flat at slow | partition 22, top 23 |
| Clock slew | 150 ps at typical | partition 61.8 ps, top 69.5 ps | partition 22, top 23 |
| DRC | no marker | main deck passed at both levels; the kit's extra rules passed at both levels | partition 22, top 23 |
| Antenna | ratio 200 | no net over it; strict deck: no gate shape over 220 | partition 22, top 23 |
| Hold buffers | under 10% of cell area | partition 6.73%, top 7.26% | partition 22, top 23 |
| Partition utilization | 53% | 53.8% | partition 22 |
| Block | 3:1, channels at most 40 um | 5,570 x 1,855 um (3.00:1), 40 um channels | top 23 |
| Static IR drop | 3% (2.0% partition, 1.0% top) | partition 0.06%, top 0.06% | partition 22, top 23 |
| DMD load latency | at most 12 cycles | 10 cycles from the sequencer's request to the first `dmd_valid` | bench `workload` |
| Cycles per block plane | at most 216 | 216 | bench `workload` |
| Cells | partition 32,000, top 20,000 | 17,253 and 19,318 as synthesized | partition 22, top 23 |
| LEF pins | as release 1.2 | equal in shape, direction and use at both levels | partition 21, top 22 |

## Open items

- The flat insertion delay leaves 22 ps of its limit, and flat setup +0.033 ns.
- The flow inserts no fill, so density is not checked.
- The row `port_budgets` in `signoff/pending`: 21 margins under the 0.7 ns skew budget, one of
  them -0.01 ns at `scan_in[3]` in scan shift, where flat hold is met.
- The bench never refuses the first two pixels of row 1 or the two after a frame's last (design
  review, cases E1 and E3).
- Sign-off's `rtl` check at the top rests 3 compare points on random cycles.
- The bench's runs take about 55 s, over sign-off's advice of 40 s.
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
