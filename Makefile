# Bedstraw-BPF build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
FLOW_HOME ?= /opt/orfs/flow
RTL_DIR ?= $(CURDIR)/rtl
OPENROAD ?= openroad
PYTHON ?= python3
SIGNOFF ?= signoff
# Extra flags for both levels' sign-off runs in make signoff, such as --release
# for a release run
SIGNOFF_FLAGS ?=

.PHONY: all partition top ci ci-signoff ci-flow ci-early check-floorplan check-floorplan-bad FORCE
all: partition top

# Stage inputs
# A stage's hash covers its scripts, the constraints and the settings that
# its scripts read (scripts/stage_settings.sh), so that a setting of a later
# stage leaves the earlier databases standing.
STAGE_COMMON = scripts/update_hash.sh scripts/stage_settings.sh
floorplan_scripts = flow/common.tcl flow/$(1)/floorplan.tcl flow/scan.tcl flow/$(1)/pdn.tcl
place_scripts = flow/common.tcl flow/place.tcl flow/checks.tcl
stitch_scripts = flow/common.tcl $(addprefix flow/,$(SCAN_STITCH))
cts_scripts = flow/common.tcl flow/cts.tcl flow/clock_procs.tcl $(wildcard flow/$(1)/clock_tree.tcl)
grt_scripts = flow/common.tcl flow/global_route.tcl flow/clock_procs.tcl flow/block_antennas.tcl $(wildcard flow/$(1)/detours.tcl)
route_scripts = flow/common.tcl flow/detail_route.tcl
eco_scripts = flow/common.tcl flow/eco.tcl flow/eco_procs.tcl flow/antenna_procs.tcl flow/clock_procs.tcl $(wildcard flow/$(1)/rebalance.tcl)
final_scripts = flow/common.tcl flow/final.tcl
stage_inputs = $(STAGE_COMMON) $(call $(2)_scripts,$(1)) $(wildcard flow/$(1)/layer_rc.tcl) constraints/$(1).sdc
# The GDS recipe reads its settings in the shell.
gds_inputs = $(STAGE_COMMON) scripts/check_gds_vias.py flow/$(1)/config.mk

# Scan stitching
# Chains are stitched by location between placement and the clock tree by
# the stage script named here. With none, the placed database passes
# unchanged.
SCAN_STITCH ?= stitch.tcl

# The SRAM's LEF names leaf cells that its GDS draws inside the macro only.
SRAM_LEAF_CELLS = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# Per-level rules
# Each stage restarts from the saved database of the stage before it, and
# runs again only when the hash of its own inputs changes.
define LEVEL_RULES
ORFS_$(1) = $$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/build/$(1)/orfs RTL_DIR=$(RTL_DIR)

# Synthesis reruns only for a change of the sources or of its own settings.
build/$(1)/synth.hash: FORCE
	@scripts/update_hash.sh $$@ $$$$($(SETTINGS) LEVEL=$(1) RTL_DIR=$(RTL_DIR) | sed -n "s/^VERILOG_FILES='\(.*\)'/\1/p") \
	  <($(SETTINGS) LEVEL=$(1) RTL_DIR=$(RTL_DIR) | grep -E '^(SYNTH_|ABC_|VERILOG_|DONT_USE|LIB_FILES|ADDITIONAL_LIBS|DESIGN_NAME)')


build/$(1)/1_synth.v: build/$(1)/synth.hash
	@echo "== $(1): synthesis"
	rm -rf build/$(1)/orfs
	$$(ORFS_$(1)) $(CURDIR)/build/$(1)/orfs/results/ihp-sg13g2/$(1)/base/1_2_yosys.v > build/$(1)/1_synth.log 2>&1 || \
	  { tail -30 build/$(1)/1_synth.log; exit 1; }
	cp build/$(1)/orfs/results/ihp-sg13g2/$(1)/base/1_2_yosys.v $$@
	$$(SYNTH_FIXUP_$(1))
	cp build/$(1)/orfs/reports/ihp-sg13g2/$(1)/base/synth_stat.txt build/$(1)/1_synth_stat.txt

build/$(1)/2_floorplan.odb: build/$(1)/1_synth.v build/$(1)/floorplan.hash $$(FLOORPLAN_DEPS_$(1))
	@echo "== $(1): floorplan, scan replacement and power grid"
	$$(call run_stage,$(1),$(1)/floorplan.tcl,2_1_floorplan)
	$$(call run_stage,$(1),scan.tcl,2_2_scan)
	$$(call run_stage,$(1),$(1)/pdn.tcl,2_3_pdn)
	cp build/$(1)/2_3_pdn.odb $$@

build/$(1)/3_place.odb: build/$(1)/2_floorplan.odb build/$(1)/place.hash
	@echo "== $(1): global placement"
	$$(call run_stage,$(1),place.tcl,3_place)

build/$(1)/3_stitch.odb: build/$(1)/3_place.odb build/$(1)/stitch.hash
	@echo "== $(1): scan stitching"
	$(if $(SCAN_STITCH),$$(call run_stage,$(1),$(SCAN_STITCH),3_stitch),cp build/$(1)/3_place.odb $$@)

build/$(1)/4_cts.odb: build/$(1)/3_stitch.odb build/$(1)/cts.hash
	@echo "== $(1): clock tree and timing repair"
	$$(call run_stage,$(1),cts.tcl,4_cts)

build/$(1)/5_1_grt.odb: build/$(1)/4_cts.odb build/$(1)/grt.hash
	@echo "== $(1): global routing"
	$$(call run_stage,$(1),global_route.tcl,5_1_grt)

build/$(1)/5_2_route.odb: build/$(1)/5_1_grt.odb build/$(1)/route.hash
	@echo "== $(1): detailed routing"
	$$(call run_stage,$(1),detail_route.tcl,5_2_route)

# Repair on the extracted routing
build/$(1)/5_3_eco.odb: build/$(1)/5_2_route.odb build/$(1)/eco.hash
	@echo "== $(1): routed ECO"
	$$(call run_stage,$(1),eco.tcl,5_3_eco)

build/$(1)/6_final.odb: build/$(1)/5_3_eco.odb build/$(1)/final.hash
	@echo "== $(1): fill, netlist and parasitics"
	$$(call run_stage,$(1),final.tcl,6_final)
	if [ -f build/$(1)/3_stitch.chains ]; then cp build/$(1)/3_stitch.chains build/$(1)/6_final.chains; fi

# Stream the layout
# KLayout finds the LEFs relative to the DEF's folder, so the technology
# file is written beside the DEF. A GDS streamed without them loses its vias
# with a warning only, which the via check catches.
build/$(1)/6_final.gds: build/$(1)/6_final.odb build/$(1)/gds.hash
	@echo "== $(1): GDS"
	set -a && source <($(SETTINGS) LEVEL=$(1) RTL_DIR=$(RTL_DIR)) && set +a && \
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $$$$PLATFORM_DIR/sg13g2.lyt \
	  --output build/$(1)/6_final.lyt --lef-files $$$$TECH_LEF $$$$SC_LEF $$$$ADDITIONAL_LEFS \
	  --reference-dir build/$(1) --map-files $$$$PLATFORM_DIR/sg13g2.map && \
	GDS_ALLOW_EMPTY='$(SRAM_LEAF_CELLS)' klayout -zz -rd design_name=$(1) -rd in_def=build/$(1)/6_final.def \
	  -rd in_files="$$$$PLATFORM_DIR/gds/sg13g2_stdcell.gds $$$$ADDITIONAL_GDS" -rd seal_file= \
	  -rd out_file=$$@ -rd tech_file=build/$(1)/6_final.lyt -rd layer_map=$$$$PLATFORM_DIR/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py > build/$(1)/6_gds.log 2>&1 || { tail -30 build/$(1)/6_gds.log; exit 1; }
	klayout -zz -rd gds=$$@ -rd def_file=build/$(1)/6_final.def -rd top=$(1) -r scripts/check_gds_vias.py \
	  >> build/$(1)/6_gds.log 2>&1 || { tail -20 build/$(1)/6_gds.log; rm -f $$@; exit 1; }
	tail -3 build/$(1)/6_gds.log

$(foreach stage,floorplan place stitch cts grt route eco final,
build/$(1)/$(stage).hash: FORCE
	@scripts/update_hash.sh $$@ $$(call stage_inputs,$(1),$(stage)) \
	  <(scripts/stage_settings.sh $(1) $(RTL_DIR) $$(call $(stage)_scripts,$(1)))
)

build/$(1)/gds.hash: FORCE
	@scripts/update_hash.sh $$@ $$(call gds_inputs,$(1))

synth-$(2): build/$(1)/1_synth.v
floorplan-$(2): build/$(1)/2_floorplan.odb
place-$(2): build/$(1)/3_place.odb
stitch-$(2): build/$(1)/3_stitch.odb
cts-$(2): build/$(1)/4_cts.odb
grt-$(2): build/$(1)/5_1_grt.odb
route-$(2): build/$(1)/5_2_route.odb
eco-$(2): build/$(1)/5_3_eco.odb
final-$(2): build/$(1)/6_final.odb
gds-$(2): build/$(1)/6_final.gds
$(2): gds-$(2)
.PHONY: synth-$(2) floorplan-$(2) place-$(2) stitch-$(2) cts-$(2) grt-$(2) route-$(2) eco-$(2) final-$(2) gds-$(2)
endef

# Run one stage script in OpenROAD with the level's settings
SETTINGS = $(MAKE) --no-print-directory -s -f flow/env.mk
# A constraint that matches nothing stops the build.
run_stage = set -a && source <($(SETTINGS) LEVEL=$(1) RTL_DIR=$(RTL_DIR)) && set +a && \
	STAGE=$(3) $(OPENROAD) -exit -no_init -no_splash -threads $$NUM_CORES flow/$(2) > build/$(1)/$(3).log 2>&1 || \
	{ tail -40 build/$(1)/$(3).log; exit 1; }; \
	! grep -E 'WARNING STA-[0-9]+\] .*(not found|no valid objects)' build/$(1)/$(3).log

# The top places the partition from its abstract
PARTITION_VIEWS = $(addprefix build/bpf_partition/bpf_partition,.lef _slow.lib _typ.lib _fast.lib)
FLOORPLAN_DEPS_bpf_top = $(PARTITION_VIEWS)
# The top's tree stage and routed ECO read the partition's clock latency from
# a file that the abstract writes, so the top's stamps wait for the views.
# Under make -j2 they were taken before the file existed, and a later make
# built the top's tree and ECO again on unchanged inputs (run top 10).
$(foreach stage,floorplan place stitch cts grt route eco final,build/bpf_top/$(stage).hash): $(PARTITION_VIEWS)

# Drop the parameters that Yosys writes on the blackboxed partitions, which
# OpenROAD cannot read. The top never overrides them.
SYNTH_FIXUP_bpf_top = perl -0pi -e 's/(\n\s*bpf_partition)\s*\#\((?:[^()]|\([^()]*\))*\)/$$1/g' build/bpf_top/1_synth.v

$(eval $(call LEVEL_RULES,bpf_partition,partition))
$(eval $(call LEVEL_RULES,bpf_top,top))

# Write the partition's views from its final database
$(PARTITION_VIEWS) &: build/bpf_partition/6_final.odb flow/abstract.tcl
	@echo "== bpf_partition: abstract"
	$(call run_stage,bpf_partition,abstract.tcl,abstract)

# The top merges the partition's GDS
build/bpf_top/6_final.gds: build/bpf_partition/6_final.gds

# Floorplan check
check-floorplan: build/bpf_partition/3_place.odb
	@echo "== bpf_partition: floorplan check"
	$(PYTHON) scripts/check_floorplan.py --level bpf_partition --odb build/bpf_partition/3_place.odb

# Show that the check catches a bad floorplan
check-floorplan-bad:
	@echo "== floorplan check on a bad floorplan, which must fail"
	mkdir -p build/tests
	! $(PYTHON) scripts/check_floorplan.py --level bpf_partition \
	  --def tests/cases/partition_floorplan_bad.def > build/tests/floorplan_bad.log 2>&1
	grep -E '^FAIL' build/tests/floorplan_bad.log
	grep -q 'orientation R180' build/tests/floorplan_bad.log
	grep -q 'on the north edge, 1 elsewhere' build/tests/floorplan_bad.log
	grep -q 'FLOORPLAN CHECK FAILED' build/tests/floorplan_bad.log
	@echo "bad floorplan detected"

# Continuous integration
SIGNOFF_CORES ?= 12
ci: ci-signoff ci-flow ci-early check-floorplan check-floorplan-bad formal formal-bad check-antenna-strict-bad \
	check-extra-rules-bad check-extra-drc-bad ring-race ring-race-bad
	@echo "CI PASSED"

ci-signoff: ci-signoff-bpf_partition ci-signoff-bpf_top

ci-signoff-%:
	@echo "== $*: sign-off of lock, design, bench, coverage and mutants"
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/ci/$*

ci-flow: place-partition

ci-early: place-partition synth-top
	@echo "== sign-off: early constraints"
	$(SIGNOFF) run signoff/bpf_partition.toml --early build/bpf_partition/3_place.odb -j $(SIGNOFF_CORES) \
	  --out build/ci/bpf_partition_early
	$(SIGNOFF) run signoff/bpf_top.toml --early build/bpf_top/1_synth.v -j $(SIGNOFF_CORES) --out build/ci/bpf_top_early

FORCE:

# ---------------------------------------------------------------------------
# Ring node against a racing clk reset
# ---------------------------------------------------------------------------
# The node alone in tb/unit/ring_reset_race_tb.sv, with the clk reset swept
# across each access. ring-race-bad runs it on the node before the mend
# (tests/cases/register_ring_unmended.sv) and passes only when it fails.
RING_RACE = build/unit
ring_race_build = verilator --binary --timing -Wno-fatal --top-module ring_reset_race_tb $(1) rtl/synchronizer.sv \
	tb/unit/ring_reset_race_tb.sv -Mdir $(RING_RACE)/$(2) -o ring_reset_race_tb -j 4 > $(RING_RACE)/$(2).log 2>&1 || \
	{ tail -20 $(RING_RACE)/$(2).log; exit 1; }
.PHONY: ring-race ring-race-bad
ring-race:
	@echo "== ring node: clk reset racing each access"
	mkdir -p $(RING_RACE)
	$(call ring_race_build,rtl/register_ring.sv,good)
	$(RING_RACE)/good/ring_reset_race_tb > $(RING_RACE)/good.run.log 2>&1 || true
	grep -v '^- ' $(RING_RACE)/good.run.log | tail -5
	[ "$$(grep -v '^- ' $(RING_RACE)/good.run.log | tail -1)" = "RING RACE PASS" ]

ring-race-bad:
	@echo "== ring node: the race test on the node before the mend"
	mkdir -p $(RING_RACE)
	$(call ring_race_build,tests/cases/register_ring_unmended.sv,bad)
	$(RING_RACE)/bad/ring_reset_race_tb > $(RING_RACE)/bad.run.log 2>&1 || true
	grep -v '^- ' $(RING_RACE)/bad.run.log | tail -3
	[ "$$(grep -v '^- ' $(RING_RACE)/bad.run.log | tail -1)" = "RING RACE FAIL" ]
	@echo "bad ring node detected"

# ---------------------------------------------------------------------------
# Proofs of the mutant survivors
# ---------------------------------------------------------------------------
# Each proof compares a unit with its mutant, or proves that the mutant's
# condition is never reached, under the guarantees of the logic around it.
# A proof that times out or is undecided fails. The -bad targets run each
# proof once on a bad input and pass only when it fails.

FORMAL = build/formal
PROOFS = plane_reader_start plane_reader_reset prefetcher_start sequencer_guarantees status_register partition_reset \
	partition_frame_start sequencer_frame_time
SBY = (cd formal && sby -f --prefix ../$(FORMAL)/$(1) $(1).sby $(2))

.PHONY: formal formal-bad $(addprefix proof-,$(PROOFS)) $(addprefix proof-bad-,$(PROOFS))
formal: $(addprefix proof-,$(PROOFS))
	@echo "PROOFS PASSED"

formal-bad: $(addprefix proof-bad-,$(PROOFS))
	@echo "bad proofs detected"

# Write the mutated units
$(FORMAL)/plane_reader_start_mutant.sv: rtl/plane_reader.sv formal/mutate.py
	mkdir -p $(FORMAL)
	$(PYTHON) formal/mutate.py rtl/plane_reader.sv $@ --module plane_reader --name plane_reader_start_mutant \
	  --replace 'assign start = load_valid & (~slot_read | last_read);' "assign start = load_valid & (1'b1 | last_read);"

# The reader's slot_read moves to a register of its own without reset.
$(FORMAL)/plane_reader_reset_mutant.sv: rtl/plane_reader.sv formal/mutate.py
	mkdir -p $(FORMAL)
	$(PYTHON) formal/mutate.py rtl/plane_reader.sv $@ --module plane_reader --name plane_reader_reset_mutant \
	  --replace "slot_read <= 1'b0;" "" --replace "slot_read <= 1'b1;" "" --replace "slot_read <= ~last_read;" "" \
	  --replace "assign reader_busy = slot_read;" \
	  "assign reader_busy = slot_read; always_ff @(posedge clk) if (start) slot_read <= 1'b1; else if (slot_read) slot_read <= ~last_read;"

$(FORMAL)/status_register_mutant.sv: rtl/pipeline_register.sv formal/mutate.py
	mkdir -p $(FORMAL)
	$(PYTHON) formal/mutate.py rtl/pipeline_register.sv $@ --module pipeline_register --name status_register_mutant \
	  --replace 'posedge clk or negedge rst_n' 'posedge clk' --replace "data_out <= '0;" 'data_out <= data_in;'

# The bad case of partition_reset sets wr_idle in reset.
$(FORMAL)/partition_reset_mutant.sv: rtl/bpf_partition.sv formal/mutate.py
	mkdir -p $(FORMAL)
	$(PYTHON) formal/mutate.py rtl/bpf_partition.sv $@ --module bpf_partition --name partition_reset_mutant \
	  --replace "wr_idle <= 1'b0;" "wr_idle <= 1'b1;"

# The mutant's frame_start_q is a plain flop that loads frame_start in every cycle, in reset too.
# Yosys reads a data assignment in the reset branch as an asynchronous load, which follows
# frame_start through the reset and would hide the difference.
$(FORMAL)/partition_frame_start_mutant.sv: rtl/bpf_partition.sv formal/mutate.py
	mkdir -p $(FORMAL)
	$(PYTHON) formal/mutate.py rtl/bpf_partition.sv $@ --module bpf_partition --name partition_frame_start_mutant \
	  --replace "frame_start_q <= 1'b0;" "" --replace "frame_start_q <= frame_start;" "" \
	  --replace "logic [2:0]   load_plane_q;" "logic [2:0]   load_plane_q; always_ff @(posedge clk) frame_start_q <= frame_start;"

# The mutant's time_ahead is a flop of its own without reset, which holds its value in reset
# because start_frame and running are low there. The bad case also keeps it at a frame start.
TIME_AHEAD_REMOVED = --replace "time_ahead <= 24'd1;" "" --replace "time_ahead <= 24'd2;" "" \
	  --replace "time_ahead <= next_time + 24'd2;" ""

$(FORMAL)/sequencer_frame_time_mutant.sv: rtl/reset_sequencer.sv formal/mutate.py
	mkdir -p $(FORMAL)
	$(PYTHON) formal/mutate.py rtl/reset_sequencer.sv $@ --module reset_sequencer --name sequencer_frame_time_mutant \
	  $(TIME_AHEAD_REMOVED) --replace "logic [23:0] time_ahead;" \
	  "logic [23:0] time_ahead; always_ff @(posedge clk) if (start_frame) time_ahead <= 24'd2; else if (running) time_ahead <= next_time + 24'd2;"

$(FORMAL)/sequencer_frame_time_bad_mutant.sv: rtl/reset_sequencer.sv formal/mutate.py
	mkdir -p $(FORMAL)
	$(PYTHON) formal/mutate.py rtl/reset_sequencer.sv $@ --module reset_sequencer --name sequencer_frame_time_mutant \
	  $(TIME_AHEAD_REMOVED) --replace "logic [23:0] time_ahead;" \
	  "logic [23:0] time_ahead; always_ff @(posedge clk) if (running && !start_frame) time_ahead <= next_time + 24'd2;"

MUTANTS_plane_reader_start = $(FORMAL)/plane_reader_start_mutant.sv
MUTANTS_plane_reader_reset = $(FORMAL)/plane_reader_reset_mutant.sv
MUTANTS_status_register = $(FORMAL)/status_register_mutant.sv
MUTANTS_partition_reset = $(FORMAL)/partition_reset_mutant.sv
MUTANTS_partition_frame_start = $(FORMAL)/partition_frame_start_mutant.sv
MUTANTS_sequencer_frame_time = $(FORMAL)/sequencer_frame_time_mutant.sv $(FORMAL)/sequencer_frame_time_bad_mutant.sv

# Run each proof, then its bad case
define PROOF_RULES
proof-$(1): $$(MUTANTS_$(1))
	@echo "== proof $(1)"
	$$(call SBY,$(1),proof) > /dev/null || { tail -8 $(FORMAL)/$(1)_proof/logfile.txt; exit 1; }
	grep -q 'DONE (PASS' $(FORMAL)/$(1)_proof/logfile.txt
	grep -m1 'summary: Elapsed clock time' $(FORMAL)/$(1)_proof/logfile.txt

proof-bad-$(1): $$(MUTANTS_$(1))
	@echo "== proof $(1) on a bad input, which must fail"
	$$(call SBY,$(1),bad) > /dev/null || { tail -8 $(FORMAL)/$(1)_bad/logfile.txt; exit 1; }
	grep -q 'DONE (FAIL' $(FORMAL)/$(1)_bad/logfile.txt
	grep -m1 'failed assertion' $(FORMAL)/$(1)_bad/logfile.txt
endef

$(foreach proof,$(PROOFS),$(eval $(call PROOF_RULES,$(proof))))

# ---------------------------------------------------------------------------
# Own checks of the targets that sign-off does not measure
# ---------------------------------------------------------------------------
# The flat checks read the final netlists and parasitics that sign-off
# writes for both levels. Set FLAT_OPTIONS to read others.

FLAT_OPTIONS ?=
TARGET_OPTIONS ?=
FLAT_CASE = --partition-netlist tests/cases/flat_skewed_partition.v --top-netlist tests/cases/flat_skewed_top.v \
	--partition-spef tests/cases/flat_skewed_partition.spef --top-spef tests/cases/flat_skewed_top.spef

.PHONY: own-checks check-clock-tree check-clock-tree-bad check-flat-timing check-flat-timing-bad \
	check-flat-parasitics-bad check-targets check-targets-bad check-reset-xcheck check-reset-xcheck-bad \
	check-antenna-strict check-antenna-strict-bad check-scan
own-checks: check-clock-tree check-flat-timing check-targets check-reset-xcheck check-scan

# Check and flush the scan chains of both levels
check-scan: build/bpf_top/6_final.odb build/bpf_partition/6_final.odb
	@echo "== scan chains of both levels"
	$(PYTHON) scripts/check_scan.py --level bpf_partition --odb build/bpf_partition/6_final.odb
	$(PYTHON) scripts/check_scan.py --level bpf_top --odb build/bpf_top/6_final.odb
	$(PYTHON) scripts/scan_shift_sim.py --odb build/bpf_top/6_final.odb --odb build/bpf_partition/6_final.odb \
	  --work build/scan_sim

# Check the clock tree across both levels
check-clock-tree:
	@echo "== flat clock tree: insertion delay, skew and clock slew"
	$(PYTHON) scripts/flat_sessions.py clock_tree $(FLAT_OPTIONS)

# Show that the check catches a long, unbalanced tree
check-clock-tree-bad:
	@echo "== flat clock tree on a skewed case, which must fail"
	mkdir -p build/tests
	! $(PYTHON) scripts/flat_sessions.py clock_tree $(FLAT_CASE) --sdc tests/cases/flat_clock_slew_bad.sdc \
	  --out build/tests/flat_clock_tree_bad > build/tests/flat_clock_tree_bad.log 2>&1
	grep -E '^FAIL' build/tests/flat_clock_tree_bad.log
	grep -q 'func slow: clk insertion delay' build/tests/flat_clock_tree_bad.log
	grep -q 'func fast: clk skew' build/tests/flat_clock_tree_bad.log
	grep -q 'scan_shift slow: clk clock slew over' build/tests/flat_clock_tree_bad.log
	grep -q 'FLAT CLOCK TREE FAILED' build/tests/flat_clock_tree_bad.log
	@echo "bad clock tree detected"

# Time both levels flat
check-flat-timing:
	@echo "== flat timing in every mode and corner"
	$(PYTHON) scripts/flat_sessions.py timing $(FLAT_OPTIONS)

# Show that the check catches a hold miss across the boundary
check-flat-timing-bad:
	@echo "== flat timing on a skewed case, which must fail"
	mkdir -p build/tests
	! $(PYTHON) scripts/flat_sessions.py timing $(FLAT_CASE) --out build/tests/flat_timing_bad \
	  > build/tests/flat_timing_bad.log 2>&1
	grep -E '^FAIL' build/tests/flat_timing_bad.log
	grep -q 'func fast: hold slack' build/tests/flat_timing_bad.log
	grep -q 'func slow: setup slack' build/tests/flat_timing_bad.log
	grep -q 'FLAT TIMING FAILED' build/tests/flat_timing_bad.log
	@echo "bad flat timing detected"

# Show that the flat read stops on a partition SPEF cut short
check-flat-parasitics-bad:
	@echo "== flat timing with a truncated partition SPEF, which must fail"
	mkdir -p build/tests
	! $(PYTHON) scripts/flat_sessions.py timing $(FLAT_CASE) --partition-spef tests/cases/flat_truncated_partition.spef \
	  --out build/tests/flat_parasitics_bad > build/tests/flat_parasitics_bad.log 2>&1
	grep -E '^FAIL' build/tests/flat_parasitics_bad.log
	grep -q 'func slow: 4 drivers without parasitics and 3 with loads off their network' build/tests/flat_parasitics_bad.log
	grep -q 'scan_shift fast: 4 drivers without parasitics and 3' build/tests/flat_parasitics_bad.log
	! grep -q 'SESSION PASSED' build/tests/flat_parasitics_bad/*/*/sta.log
	grep -q 'FLAT TIMING FAILED' build/tests/flat_parasitics_bad.log
	@echo "truncated parasitics detected"

# Check hold buffers, utilization, outlines, channels and TopMetal2 spacing
check-targets:
	@echo "== layout targets of both levels"
	$(PYTHON) scripts/check_targets.py $(TARGET_OPTIONS)

# Show that the check catches every target missed
check-targets-bad:
	@echo "== layout targets on bad layouts, which must fail"
	mkdir -p build/tests
	! $(PYTHON) scripts/check_targets.py --partition tests/cases/targets_partition_bad.def \
	  --partition-placed tests/cases/targets_partition_bad.def --top tests/cases/targets_top_bad.def --lef tests/cases/partition_stub.lef > build/tests/targets_bad.log 2>&1
	grep -E '^FAIL' build/tests/targets_bad.log
	grep -q 'FAIL  bpf_partition hold buffers 2' build/tests/targets_bad.log
	grep -q 'FAIL  bpf_partition utilization' build/tests/targets_bad.log
	grep -q 'FAIL  bpf_partition 1360 x 3000 um, aspect 2.21:1' build/tests/targets_bad.log
	grep -q 'FAIL  bpf_top 3000 x 1855 um, aspect 1.617:1' build/tests/targets_bad.log
	grep -q 'FAIL  channel u_partition_0 to u_partition_1 60 um' build/tests/targets_bad.log
	grep -q 'FAIL  bpf_top TopMetal2 lines 2, 2 wider than 5 um, 1 pairs' build/tests/targets_bad.log
	grep -q 'TARGET CHECK FAILED' build/tests/targets_bad.log
	@echo "bad layouts detected"

# Simulate reset in four states
check-reset-xcheck:
	@echo "== reset X check"
	tests/reset_xcheck/run.sh good

# Antenna check of the top's layout with a stricter copy of the kit's deck
# The partition's abstract gives the top's checks no antenna data inside the
# partition, and the kit's deck counts a diode that only a higher metal joins,
# so a net across the partition's edge can break the rule in the GDS while
# the router's check and sign-off pass it. The copy counts no diode; a ratio
# over 220 fails, and one between 200 and 220 is listed. Half an hour or more.
ANTENNA_STRICT_THREADS ?= 6
check-antenna-strict: build/bpf_top/6_final.gds
	@echo "== strict antenna check of the top's layout"
	$(PYTHON) scripts/check_antenna_strict.py run build/bpf_top/6_final.gds bpf_top build/antenna_strict \
	  --threads $(ANTENNA_STRICT_THREADS)

# Show that the judge fails on the report of run top 10, whose layout had a
# net at ratio 1,023 on Metal2
check-antenna-strict-bad:
	@echo "== strict antenna judge on run top 10's report, which must fail"
	mkdir -p build/tests
	! $(PYTHON) scripts/check_antenna_strict.py judge tests/cases/antenna_strict/top10.lyrdb \
	  > build/tests/antenna_strict_bad.log 2>&1
	grep -q 'ANTENNA-STRICT FAIL: 3 gate shapes over 220' build/tests/antenna_strict_bad.log
	@echo "antenna ratio over the limit detected"

# Show that the check catches an undriven input
check-reset-xcheck-bad:
	@echo "== reset X check with the ring input undriven, which must fail"
	mkdir -p build/tests
	! tests/reset_xcheck/run.sh undriven -DUNDRIVEN_RING_INPUT > build/tests/reset_xcheck_bad.log 2>&1
	grep -m3 '^ERROR' build/tests/reset_xcheck_bad.log
	grep -q 'ring_out_valid is z\|ring_out_valid is x' build/tests/reset_xcheck_bad.log
	grep -q '^XCHECK FAIL' build/tests/reset_xcheck_bad.log
	@echo "unknown control output detected"

# ---------------------------------------------------------------------------
# Integration documents
# ---------------------------------------------------------------------------
# Each table of the integration documents is written by its own script from
# the final databases, the sign-off reports and the flat report sessions of
# both levels. The databases do not record their run, so DOC_RUNS must name
# the runs that wrote them (for example "runs partition 6 and top 8").

DOC_RUNS ?=
FLAT_REPORT = build/flat/report
FLAT_REPORT_OPTIONS ?= $(SIGNOFF_FLAT)
doc_runs_set = test -n "$(DOC_RUNS)" || { echo "set DOC_RUNS to the runs that wrote the databases"; exit 1; }

.PHONY: clock-sinks clock-sinks-bad doc-tables doc-tables-bad flat-report flat-report-bad flat-tables flat-tables-bad port-budgets \
	port-budgets-bad pin-order pin-order-bad ir-drop-figures ir-drop-figures-bad layout-pictures
doc-tables: flat-tables port-budgets pin-order ir-drop-figures
doc-tables-bad: flat-report-bad flat-tables-bad port-budgets-bad pin-order-bad ir-drop-figures-bad

# Report both levels flat, one session at a time
flat-report:
	@echo "== flat report in every mode and corner"
	$(PYTHON) scripts/flat_sessions.py report --jobs 1 --out $(FLAT_REPORT) $(FLAT_REPORT_OPTIONS)

# Show that the report stops on a partition port in no group
flat-report-bad:
	@echo "== flat report on a partition with unknown ports, which must fail"
	mkdir -p build/tests
	! $(PYTHON) scripts/flat_sessions.py report $(FLAT_CASE) --jobs 1 --out build/tests/flat_report_bad \
	  > build/tests/flat_report_bad.log 2>&1
	grep -q 'partition port data_in is in no group' build/tests/flat_report_bad.log
	grep -q 'FLAT REPORT FAILED' build/tests/flat_report_bad.log
	@echo "unknown partition port detected"

# Write the flat timing and clock insertion tables
flat-tables:
	@echo "== flat timing and clock insertion tables"
	$(doc_runs_set)
	$(PYTHON) scripts/flat_tables.py --flat $(FLAT_REPORT) --runs "$(DOC_RUNS)" --doc doc/integration.rst

# Show that the tables stop on a report line they cannot read
flat-tables-bad:
	@echo "== flat tables from a garbled report, which must fail"
	mkdir -p build/tests
	! $(PYTHON) scripts/flat_tables.py --flat tests/cases/flat_report_bad --runs test \
	  > build/tests/flat_tables_bad.log 2>&1
	grep -q 'line 4 not understood' build/tests/flat_tables_bad.log
	grep -q 'FLAT TABLES FAILED' build/tests/flat_tables_bad.log
	@echo "garbled flat report detected"

# Write the port budget tables
port-budgets:
	@echo "== partition port budgets against the flat measurement"
	$(doc_runs_set)
	$(PYTHON) scripts/port_budgets.py --flat $(FLAT_REPORT) --runs "$(DOC_RUNS)" --doc doc/budgets.rst \
	  --summary doc/integration.rst

# Show that the budgets stop on a port delay they cannot read
port-budgets-bad:
	@echo "== port budgets from an unreadable SDC, which must fail"
	mkdir -p build/tests
	! $(PYTHON) scripts/port_budgets.py --sdc tests/cases/partition_budget_bad.sdc --runs test \
	  > build/tests/port_budgets_bad.log 2>&1
	grep -q 'partition_budget_bad.sdc line 77 not understood' build/tests/port_budgets_bad.log
	grep -q 'PORT BUDGETS FAILED' build/tests/port_budgets_bad.log
	@echo "unreadable budget detected"

# Write the pin order of both levels
pin-order:
	@echo "== pin order of both levels"
	$(doc_runs_set)
	$(OPENROAD) -python -no_splash -exit scripts/pin_order.py --runs "$(DOC_RUNS)" --doc doc/pin_order.rst \
	  --summary doc/integration.rst

# Show that the pin order stops without its database
pin-order-bad:
	@echo "== pin order without the top's database, which must fail"
	mkdir -p build/tests
	! $(OPENROAD) -python -no_splash -exit scripts/pin_order.py --top build/tests/missing.odb --runs test \
	  > build/tests/pin_order_bad.log 2>&1
	grep -q 'no database at build/tests/missing.odb' build/tests/pin_order_bad.log
	grep -q 'PIN ORDER FAILED' build/tests/pin_order_bad.log
	@echo "missing database detected"

# Print and write each level's static IR drop
ir-drop-figures:
	@echo "== static IR drop of both levels"
	$(doc_runs_set)
	$(PYTHON) scripts/ir_drop_figures.py --runs "$(DOC_RUNS)" --doc doc/integration.rst

# Show that the IR figures stop on a drop line they cannot read
ir-drop-figures-bad:
	@echo "== IR drop figures from a garbled report, which must fail"
	mkdir -p build/tests
	! $(PYTHON) scripts/ir_drop_figures.py --report bpf_partition=tests/cases/ir_report_bad.json \
	  > build/tests/ir_drop_bad.log 2>&1
	grep -q 'drop/VSS not understood' build/tests/ir_drop_bad.log
	grep -q 'IR DROP FIGURES FAILED' build/tests/ir_drop_bad.log
	@echo "garbled IR report detected"

# List each level's clock sinks
# Arrivals at slow on sign-off's parasitics, by region, root and clock gate,
# with the earliest and latest sinks.
clock_sinks = set -a && source <($(SETTINGS) LEVEL=$(1) RTL_DIR=$(RTL_DIR)) && set +a && \
	SINKS_LEVEL=$(1) SINKS_ODB=build/$(1)/6_final.odb SINKS_SPEF=$(2) SINKS_SDC=constraints/$(1).sdc \
	SINKS_LIBERTY="$$SLOW_LIB_FILES" SINKS_MODE=func SINKS_OUT=$(3) \
	$(OPENROAD) -python -exit scripts/clock_sinks.py > $(3).log 2>&1 || { tail -20 $(3).log; exit 1; }; \
	sed -n 1,4p $(3)

clock-sinks:
	@echo "== clock sinks at slow"
	mkdir -p build/clock_sinks
	$(call clock_sinks,bpf_partition,$(call signoff_spef,bpf_partition,slow),build/clock_sinks/bpf_partition.txt)
	$(call clock_sinks,bpf_top,$(call signoff_spef,bpf_top,slow),build/clock_sinks/bpf_top.txt)

# Show that the listing stops on a clock net without parasitics
clock-sinks-bad:
	@echo "== clock sinks on parasitics without nets, which must fail"
	mkdir -p build/tests
	! ( $(call clock_sinks,bpf_partition,tests/cases/clock_sinks_empty.spef,build/tests/clock_sinks_bad.txt) )
	grep -q 'has no parasitics' build/tests/clock_sinks_bad.txt.log
	@echo "clock net without parasitics detected"

# Estimate a level's power before routing
# The workload's activity of the level's last sign-off run is matched to a
# trial database by pin name, and the clock tree's new pins take the activity
# of the gate or buffer above them. Wires come from the placement estimate, so
# the figure compares trials of one level and does not replace sign-off.
TRIAL_STAGE ?= 4_cts
TRIAL_ACTIVITY ?= $(SIGNOFF_RUNS)/$(1)/activity/activity.tcl
trial_power = set -a && source <($(SETTINGS) LEVEL=$(1) RTL_DIR=$(RTL_DIR)) && set +a && \
	TRIAL_ODB=$(2) TRIAL_ACTIVITY=$(3) TRIAL_SDC=$$SDC_FILE TRIAL_LAYER_RC=$$FLOW_DIR/$(1)/layer_rc.tcl \
	TRIAL_LIBS="$$PLATFORM_DIR/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(TRIAL_MACRO_LIBS_$(1))" \
	$(OPENROAD) -exit -no_init -no_splash -threads 2 scripts/trial_power.tcl > $(4) 2>&1 || { tail -20 $(4); exit 1; }; \
	tail -11 $(4)
TRIAL_MACRO_LIBS_bpf_partition = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
TRIAL_MACRO_LIBS_bpf_top = $(CURDIR)/build/bpf_partition/bpf_partition_typ.lib

.PHONY: trial-power-partition trial-power-top trial-power-bad
trial-power-partition:
	@echo "== bpf_partition: power of $(TRIAL_STAGE).odb on the workload's activity"
	$(call trial_power,bpf_partition,build/bpf_partition/$(TRIAL_STAGE).odb,$(call TRIAL_ACTIVITY,bpf_partition),build/bpf_partition/trial_power.log)

trial-power-top:
	@echo "== bpf_top: power of $(TRIAL_STAGE).odb on the workload's activity"
	$(call trial_power,bpf_top,build/bpf_top/$(TRIAL_STAGE).odb,$(call TRIAL_ACTIVITY,bpf_top),build/bpf_top/trial_power.log)

# Show that the estimate stops on clock buffers with no activity above them
trial-power-bad:
	@echo "== trial power without the clock tree's activity, which must fail"
	mkdir -p build/tests
	grep -v -E '::so::activity\((clk|.*\.[AX])\)' $(call TRIAL_ACTIVITY,bpf_partition) \
	  > build/tests/trial_power_bad_activity.tcl
	! ( $(call trial_power,bpf_partition,build/bpf_partition/$(TRIAL_STAGE).odb,build/tests/trial_power_bad_activity.tcl,build/tests/trial_power_bad.log) )
	grep -q 'clock buffers have no annotated pin above them' build/tests/trial_power_bad.log
	@echo "clock tree without activity detected"

# Draw both levels by unit
layout-pictures:
	@echo "== layout pictures"
	$(PYTHON) scripts/layout_picture.py --def build/bpf_partition/6_final.def --out runs/partition_final.png --width 860
	$(PYTHON) scripts/layout_picture.py --def build/bpf_top/6_final.def --lef build/bpf_partition/bpf_partition.lef \
	  --out runs/top_final.png --width 1400

# ---------------------------------------------------------------------------
# Sign-off runs and hand-off views
# ---------------------------------------------------------------------------
# Both levels are brought up to GDS by their stage rules, so only the stages
# whose inputs changed run again.

SIGNOFF_RUNS = build/signoff_runs
HANDOFF = build/handoff
SIGNOFF_FLAT = --partition-netlist $(SIGNOFF_RUNS)/bpf_partition/layout/final.v \
	--partition-spef $(SIGNOFF_RUNS)/bpf_partition/parasitics/{corner}.spef \
	--top-netlist $(SIGNOFF_RUNS)/bpf_top/layout/final.v --top-spef $(SIGNOFF_RUNS)/bpf_top/parasitics/{corner}.spef

.PHONY: signoff handoff views-top check-handoff check-handoff-bad

# Judge the partition, then the top, then run the own checks
# Every step runs after a failure too, so that one pass lists every miss.
# Only SIGNOFF PASS counts, because an open run also exits with 0. The
# partition's sign-off needs only its own layout, so with make -j2 it runs
# while the top is built.
.PHONY: signoff-partition
signoff-partition: gds-partition
	mkdir -p $(SIGNOFF_RUNS)
	rm -f $(SIGNOFF_RUNS)/bpf_partition.verdict
	@echo "== bpf_partition: sign-off"
	$(SIGNOFF) run signoff/bpf_partition.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(SIGNOFF_RUNS)/bpf_partition || true
	grep -q '"verdict": "PASS"' $(SIGNOFF_RUNS)/bpf_partition/report.json && echo PASS > $(SIGNOFF_RUNS)/bpf_partition.verdict || \
	  echo FAIL > $(SIGNOFF_RUNS)/bpf_partition.verdict

# The top's sign-off and the strict antenna check of its layout run side by
# side under make -j2.
.PHONY: signoff-top antenna-strict-top
signoff-top: gds-top
	mkdir -p $(SIGNOFF_RUNS)
	rm -f $(SIGNOFF_RUNS)/bpf_top.verdict
	@echo "== bpf_top: sign-off"
	$(SIGNOFF) run signoff/bpf_top.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(SIGNOFF_RUNS)/bpf_top || true
	grep -q '"verdict": "PASS"' $(SIGNOFF_RUNS)/bpf_top/report.json && echo PASS > $(SIGNOFF_RUNS)/bpf_top.verdict || \
	  echo FAIL > $(SIGNOFF_RUNS)/bpf_top.verdict

antenna-strict-top: gds-top
	mkdir -p $(SIGNOFF_RUNS)
	rm -f $(SIGNOFF_RUNS)/antenna_strict.verdict
	$(MAKE) --no-print-directory check-antenna-strict && echo PASS > $(SIGNOFF_RUNS)/antenna_strict.verdict || \
	  echo FAIL > $(SIGNOFF_RUNS)/antenna_strict.verdict

signoff: signoff-partition signoff-top antenna-strict-top
	rm -f $(SIGNOFF_RUNS)/failed
	grep -q PASS $(SIGNOFF_RUNS)/bpf_partition.verdict || echo bpf_partition >> $(SIGNOFF_RUNS)/failed
	grep -q PASS $(SIGNOFF_RUNS)/bpf_top.verdict || echo bpf_top >> $(SIGNOFF_RUNS)/failed
	grep -q PASS $(SIGNOFF_RUNS)/antenna_strict.verdict || echo check-antenna-strict >> $(SIGNOFF_RUNS)/failed
	$(MAKE) --no-print-directory -k own-checks FLAT_OPTIONS="$(SIGNOFF_FLAT)" || echo own-checks >> $(SIGNOFF_RUNS)/failed
	@if [ -s $(SIGNOFF_RUNS)/failed ]; then echo "NOT SIGNED OFF:" $$(cat $(SIGNOFF_RUNS)/failed); exit 1; fi
	@echo "SIGNED OFF"

# Sign-off's parasitics
# The kit's extraction rules hold a single corner. Sign-off extracts each
# level once and scales the capacitance for the slow and fast corners, so the
# hand-off takes sign-off's SPEF rather than extracting again, and needs
# `make signoff` on the same final databases first.
HANDOFF_CORNERS = slow typ fast
SPEF_NAME_slow = slow_1p08V_125C
SPEF_NAME_typ = typ_1p20V_25C
SPEF_NAME_fast = fast_1p32V_m40C
signoff_spef = $(SIGNOFF_RUNS)/$(1)/parasitics/$(SPEF_NAME_$(2)).spef
level_spef = $(foreach corner,$(HANDOFF_CORNERS),$(call signoff_spef,$(1),$(corner)))

define SIGNOFF_SPEF_RULE
$(call level_spef,$(1)): build/$(1)/6_final.odb
	@echo "$$@ is missing or older than build/$(1)/6_final.odb: run make signoff first"; exit 1
endef
$(eval $(call SIGNOFF_SPEF_RULE,bpf_partition))
$(eval $(call SIGNOFF_SPEF_RULE,bpf_top))

# Run one view session on a level's final database
# Arguments: level, view, output, extra settings, log name.
run_view = set -a && source <($(SETTINGS) LEVEL=$(1) RTL_DIR=$(RTL_DIR)) && set +a && \
	FINAL_ODB=build/$(1)/6_final.odb VIEW=$(2) OUTPUT=$(3) SLOW_SPEF=$(call signoff_spef,$(1),slow) \
	TYP_SPEF=$(call signoff_spef,$(1),typ) FAST_SPEF=$(call signoff_spef,$(1),fast) $(4) \
	$(OPENROAD) -exit -no_init -no_splash -threads 2 scripts/handoff_views.tcl > build/$(1)/handoff_$(5).log 2>&1 || \
	{ tail -30 build/$(1)/handoff_$(5).log; exit 1; }; \
	if grep -E 'WARNING STA-[0-9]+\] .*(not found|no valid objects)' build/$(1)/handoff_$(5).log; then exit 1; fi; \
	tail -1 build/$(1)/handoff_$(5).log

# Write the top's abstract and timing models
# The top's settings name no typical corner, so its libraries are given here.
TOP_VIEWS = $(addprefix build/bpf_top/bpf_top,.lef _slow.lib _typ.lib _fast.lib)
TOP_TYP_LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(CURDIR)/build/bpf_partition/bpf_partition_typ.lib

$(TOP_VIEWS) &: build/bpf_top/6_final.odb scripts/handoff_views.tcl constraints/bpf_top.sdc $(PARTITION_VIEWS) \
		$(call level_spef,bpf_top)
	@echo "== bpf_top: abstract and timing models"
	$(call run_view,bpf_top,lef,build/bpf_top/bpf_top.lef,,lef)
	$(call run_view,bpf_top,liberty,build/bpf_top/bpf_top_slow.lib,CORNER=slow,slow)
	$(call run_view,bpf_top,liberty,build/bpf_top/bpf_top_typ.lib,CORNER=typ TYP_LIB_FILES="$(TOP_TYP_LIB_FILES)",typ)
	$(call run_view,bpf_top,liberty,build/bpf_top/bpf_top_fast.lib,CORNER=fast,fast)

views-top: $(TOP_VIEWS)

# Collect the views of both levels
# The partition's abstract and models are the ones that the top was built
# with. Netlists and the top's constraints by mode are written here.
HANDOFF_TOP = bpf_top
HANDOFF_TOP_VIEWS = $(addprefix build/$(HANDOFF_TOP)/bpf_top,.lef _slow.lib _typ.lib _fast.lib)
HANDOFF_SPEF = $(call level_spef,bpf_partition) $(call level_spef,$(HANDOFF_TOP))

handoff: gds-partition build/$(HANDOFF_TOP)/6_final.gds $(PARTITION_VIEWS) $(HANDOFF_TOP_VIEWS) $(HANDOFF_SPEF)
	@echo "== hand-off views of bpf_partition and $(HANDOFF_TOP)"
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/bpf_partition $(HANDOFF)/bpf_top
	cp build/bpf_partition/6_final.gds $(HANDOFF)/bpf_partition/bpf_partition.gds
	cp $(PARTITION_VIEWS) $(HANDOFF)/bpf_partition/
	cp build/$(HANDOFF_TOP)/6_final.gds $(HANDOFF)/bpf_top/bpf_top.gds
	cp $(HANDOFF_TOP_VIEWS) $(HANDOFF)/bpf_top/
	$(foreach corner,$(HANDOFF_CORNERS),\
	  cp $(call signoff_spef,bpf_partition,$(corner)) $(HANDOFF)/bpf_partition/bpf_partition_$(corner).spef; \
	  cp $(call signoff_spef,$(HANDOFF_TOP),$(corner)) $(HANDOFF)/bpf_top/bpf_top_$(corner).spef;)
	$(call run_view,bpf_partition,netlist,$(HANDOFF)/bpf_partition/bpf_partition,,netlist)
	$(call run_view,$(HANDOFF_TOP),netlist,$(HANDOFF)/bpf_top/bpf_top,,netlist)
	$(call run_view,$(HANDOFF_TOP),sdc,$(HANDOFF)/bpf_top/bpf_top_func.sdc,MODE=func,func)
	$(call run_view,$(HANDOFF_TOP),sdc,$(HANDOFF)/bpf_top/bpf_top_scan_shift.sdc,MODE=scan_shift,scan_shift)
	ls -l $(HANDOFF)/*
	$(MAKE) --no-print-directory check-handoff

# Hold both levels' abstracts to an earlier release's pins
# REFERENCE_VIEWS names a folder with that release's bpf_top.lef and
# bpf_partition.lef, built from its commit. Shapes, directions and uses must
# be equal. The antenna data follow the cells at the ports and are counted
# apart.
REFERENCE_VIEWS ?=
.PHONY: check-lef-pins check-lef-pins-bad
check-lef-pins: build/bpf_top/bpf_top.lef $(PARTITION_VIEWS)
	@echo "== LEF pins of both levels against $(REFERENCE_VIEWS)"
	test -d "$(REFERENCE_VIEWS)" || { echo "set REFERENCE_VIEWS to the earlier release's views"; exit 1; }
	$(PYTHON) scripts/compare_lef_pins.py --geometry $(REFERENCE_VIEWS)/bpf_top.lef build/bpf_top/bpf_top.lef
	$(PYTHON) scripts/compare_lef_pins.py --geometry --macro bpf_partition $(REFERENCE_VIEWS)/bpf_partition.lef \
	  build/bpf_partition/bpf_partition.lef

# Show that the comparison catches a moved pin
check-lef-pins-bad: build/bpf_top/bpf_top.lef
	@echo "== LEF pins with vid_valid moved, which must fail"
	mkdir -p build/tests
	perl -0pe 's/(PIN vid_valid\n(?:.*\n)*?\s*RECT\s+)(\S+)/$$1 . ($$2 + 1.0)/e' $< > build/tests/lef_pins_bad.lef
	! $(PYTHON) scripts/compare_lef_pins.py --geometry $< build/tests/lef_pins_bad.lef > build/tests/lef_pins_bad.log 2>&1
	grep -q 'FAIL  pin vid_valid differs' build/tests/lef_pins_bad.log
	grep -q 'LEF PINS FAILED' build/tests/lef_pins_bad.log
	@echo "moved pin detected"

# Read the views back into the tools
check-handoff:
	@echo "== hand-off views read back"
	$(PYTHON) scripts/check_handoff.py --views $(HANDOFF) --out build/handoff_check

# Show that the read-back check catches broken views
# The copy loses the gate area of vid_valid in the LEF, gets the slow model
# under the fast model's name, renames one net of the slow SPEF, names an
# unknown port in the func SDC, has an unknown cell in the netlist with
# supplies, and gets the partition's GDS as the block's.
HANDOFF_BAD = build/tests/handoff_bad
check-handoff-bad:
	@echo "== hand-off check on broken views, which must fail"
	test -d $(HANDOFF) || { echo "no views in $(HANDOFF): run make handoff first"; exit 1; }
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)
	cp -r $(HANDOFF)/bpf_partition $(HANDOFF)/bpf_top $(HANDOFF_BAD)/
	perl -0pi -e 's/(  PIN vid_valid\n.*\n.*\n)    ANTENNAMODEL OXIDE1 ;\n      ANTENNAGATEAREA \S+ ;\n/$$1/' \
	  $(HANDOFF_BAD)/bpf_top/bpf_top.lef
	sed -e 's/bpf_top_slow/bpf_top_fast/' -e 's/nom_voltage .*/nom_voltage : 1.32;/' \
	  $(HANDOFF)/bpf_top/bpf_top_slow.lib > $(HANDOFF_BAD)/bpf_top/bpf_top_fast.lib
	perl -pi -e 's/^(\*1 )(\S+)$$/$$1$$2_lost/' $(HANDOFF_BAD)/bpf_top/bpf_top_slow.spef
	echo 'set_false_path -to [get_ports vid_strobe]' >> $(HANDOFF_BAD)/bpf_top/bpf_top_func.sdc
	perl -pi -e 's/^ sg13g2_buf_1 / sg13g2_buf_99 / && $$done++ < 1' $(HANDOFF_BAD)/bpf_top/bpf_top.pwr.v
	cp $(HANDOFF)/bpf_partition/bpf_partition.gds $(HANDOFF_BAD)/bpf_top/bpf_top.gds
	! $(PYTHON) scripts/check_handoff.py --views $(HANDOFF_BAD) --out $(HANDOFF_BAD)/check \
	  > build/tests/handoff_bad.log 2>&1
	grep -E '^FAIL' build/tests/handoff_bad.log
	grep -q 'FAIL  LEF pin vid_valid: input with no ANTENNAGATEAREA' build/tests/handoff_bad.log
	grep -q 'FAIL  model: clock to dmd_valid .* ns at fast' build/tests/handoff_bad.log
	grep -q 'FAIL  bpf_top slow: .*_lost not found' build/tests/handoff_bad.log
	grep -q 'FAIL  bpf_top SPEF slow: 1 drivers with loads unannotated' build/tests/handoff_bad.log
	grep -q 'FAIL  SDC func: .*vid_strobe' build/tests/handoff_bad.log
	grep -q 'FAIL  bpf_top.pwr.v does not link' build/tests/handoff_bad.log
	grep -q 'FAIL  GDS top cells bpf_partition (expected bpf_top)' build/tests/handoff_bad.log
	grep -q 'HANDOFF CHECK FAILED' build/tests/handoff_bad.log
	@echo "broken views detected"

# Sign-off's DRC with the kit's extra rules
# A release of over 10,000 cells leaves the kit's extra rules out, so they
# run here as sign-off's drc check alone, without --release, after
# `make signoff`. Each top run writes next to the partition's release run in
# $(SIGNOFF_RUNS), where sign-off finds that run and takes the partition as
# a checked black box; the partition's own run checks it inside, with the
# kit's SRAMs as black boxes. The runs end in SIGNOFF PARTIAL, since --only
# leaves the other checks out, so scripts/extra_drc_verdict.py reads the drc
# check of each report: it passes only on a passing check whose notes do not
# say that the extra rules were left out.
EXTRA_DRC_CORES ?= 4
EXTRA_DRC = bpf_partition bpf_top
.PHONY: signoff-extra-drc check-extra-drc-bad
signoff-extra-drc: $(addprefix extra-drc-,$(EXTRA_DRC))
	$(PYTHON) scripts/extra_drc_verdict.py $(foreach name,$(EXTRA_DRC),$(SIGNOFF_RUNS)/drc_extra_$(name)/report.json)

# With make -j3 the three runs go side by side
extra-drc-%:
	test -f $(SIGNOFF_RUNS)/bpf_partition/report.json
	@echo "== $*: sign-off's DRC with the kit's extra rules"
	$(SIGNOFF) run signoff/$*.toml --only drc -j $(EXTRA_DRC_CORES) --out $(SIGNOFF_RUNS)/drc_extra_$* || true

# Show that the verdict fails on a release run's report (extra rules left
# out), on a failed drc check and on a report with no drc check, and passes
# on a passing one
check-extra-drc-bad:
	@echo "== extra DRC verdict on reports that must fail"
	mkdir -p build/tests
	$(PYTHON) scripts/extra_drc_verdict.py tests/cases/extra_drc/good_report.json
	for bad in release_report failed_report no_drc_report; do \
	  ! $(PYTHON) scripts/extra_drc_verdict.py tests/cases/extra_drc/$$bad.json > build/tests/extra_drc_$$bad.log || exit 1; \
	  grep -q 'EXTRA DRC FAIL' build/tests/extra_drc_$$bad.log || exit 1; \
	done
	@echo "bad extra DRC reports detected"

# Extra DRC rules in deep mode
# The kit's same extra deck in deep mode on a whole top, partitions and the
# kit's SRAMs inside: a quicker own look beside signoff-extra-drc above,
# which is the judgement.
EXTRA_RULES_THREADS ?= 4
.PHONY: check-extra-rules-top check-extra-rules-bad
check-extra-rules-top: build/bpf_top/6_final.gds
	@echo "== extra DRC rules on the top, deep mode"
	$(PYTHON) scripts/check_extra_rules.py run $< bpf_top build/extra_rules/bpf_top --threads $(EXTRA_RULES_THREADS)

# Show that the check catches a Metal1 shape under the minimum area
check-extra-rules-bad:
	@echo "== extra DRC rules on a layout with a small Metal1 shape, which must fail"
	mkdir -p build/tests
	klayout -b -r tests/cases/extra_rules_bad.py -rd out=build/tests/extra_rules_bad.gds
	! $(PYTHON) scripts/check_extra_rules.py run build/tests/extra_rules_bad.gds extra_rules_bad \
	  build/tests/extra_rules_bad --threads 2 > build/tests/extra_rules_bad.log 2>&1
	grep -q 'M1.d: 1' build/tests/extra_rules_bad.log
	grep -q 'EXTRA RULES FAIL' build/tests/extra_rules_bad.log
	@echo "small Metal1 shape detected"
