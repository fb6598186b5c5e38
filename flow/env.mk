# Level settings for the project's own stages

FLOW_HOME ?= /opt/orfs/flow
BEFORE := $(.VARIABLES)
include flow/$(LEVEL)/config.mk
PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
BUILD_DIR = $(PROJECT_ROOT)/build/$(LEVEL)
FLOW_DIR = $(PROJECT_ROOT)/flow
RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
SETTINGS := $(sort $(foreach name,$(.VARIABLES),$(if $(findstring %,$(name))$(filter $(name),$(BEFORE) BEFORE),,$(name))))

.PHONY: print
print:
	@$(foreach name,$(SETTINGS),echo "$(name)='$(strip $($(name)))'";)
