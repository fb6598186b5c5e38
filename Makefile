# Bedstraw-BPF build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
FLOW_HOME ?= /opt/orfs/flow
RTL_DIR ?= $(CURDIR)/rtl
OPENROAD ?= openroad
PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: all partition top ci ci-signoff ci-flow ci-early check-floorplan check-floorplan-bad FORCE
all: partition top

# Stage inputs
STAGE_COMMON = flow/common.tcl scripts/update_hash.sh
LEVEL_INPUTS = flow/$(1)/config.mk constraints/$(1).sdc

floorplan_inputs = $(STAGE_COMMON) flow/$(1)/floorplan.tcl flow/scan.tcl flow/$(1)/pdn.tcl $(call LEVEL_INPUTS,$(1))
place_inputs = $(STAGE_COMMON) flow/place.tcl flow/checks.tcl $(call LEVEL_INPUTS,$(1))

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

build/$(1)/floorplan.hash: FORCE
	@scripts/update_hash.sh $$@ $$(call floorplan_inputs,$(1))

build/$(1)/place.hash: FORCE
	@scripts/update_hash.sh $$@ $$(call place_inputs,$(1))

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

synth-$(2): build/$(1)/1_synth.v
floorplan-$(2): build/$(1)/2_floorplan.odb
place-$(2): build/$(1)/3_place.odb
$(2): place-$(2)
.PHONY: synth-$(2) floorplan-$(2) place-$(2)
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

# Drop the parameters that Yosys writes on the blackboxed partitions, which
# OpenROAD cannot read. The top never overrides them.
SYNTH_FIXUP_bpf_top = perl -0pi -e 's/(\n\s*bpf_partition)\s*\#\((?:[^()]|\([^()]*\))*\)/$$1/g' build/bpf_top/1_synth.v

$(eval $(call LEVEL_RULES,bpf_partition,partition))
$(eval $(call LEVEL_RULES,bpf_top,top))

$(PARTITION_VIEWS) &: build/bpf_partition/3_place.odb flow/abstract.tcl
	@echo "== bpf_partition: abstract"
	$(call run_stage,bpf_partition,abstract.tcl,abstract)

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
ci: ci-signoff ci-flow ci-early check-floorplan check-floorplan-bad
	@echo "CI PASSED"

ci-signoff: ci-signoff-bpf_partition ci-signoff-bpf_top

ci-signoff-%:
	@echo "== $*: sign-off of lock, design, bench and mutants"
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out build/ci/$*

ci-flow: place-partition

ci-early: place-partition synth-top $(PARTITION_VIEWS)
	@echo "== sign-off: early constraints"
	$(SIGNOFF) run signoff/bpf_partition.toml --early build/bpf_partition/3_place.odb -j $(SIGNOFF_CORES) \
	  --out build/ci/bpf_partition_early
	$(SIGNOFF) run signoff/bpf_top.toml --early build/bpf_top/1_synth.v -j $(SIGNOFF_CORES) --out build/ci/bpf_top_early

FORCE:
