# Partition flow settings

export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export RTL_DIR ?= $(PROJECT_ROOT)/rtl

export DESIGN_NAME = bpf_partition
export DESIGN_NICKNAME = bpf_partition
export PLATFORM = ihp-sg13g2

# Sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(RTL_DIR)/,bpf_partition.sv diffuser.sv packer.sv fm_interface.sv \
	register_queue.sv prefetcher.sv code_memory.sv sram_512x64.sv plane_reader.sv clock_gate.sv reset_stage.sv)
export SDC_FILE = $(PROJECT_ROOT)/constraints/bpf_partition.sdc

# Macros
SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib

# Corners
PLATFORM_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(PLATFORM_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
# Keep the units as modules so that the floorplan can find their cells by name.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
export REMOVE_ABC_BUFFERS = 1
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

# Timing checks
# Every input has an input delay here.
export ASYNC_INPUTS =

# Run
export NUM_CORES = 4
export OR_SEED = 1

# Floorplan
export DIE_WIDTH = 1360
export DIE_HEIGHT = 1545
export CORE_MARGIN = 10
export TARGET_UTILIZATION = 53
export MACRO_HALO = 10
export MACRO_ORIENTATIONS = R0 MX
# The middle channel takes the pins of SRAMs 1 and 2, about 300 nets, which
# leave it on Metal3 at both ends.
export SRAM_CHANNEL = 140
export SRAM_FACE_DEPTH = 35
export SOUTH_STRIP = 100

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal4
export TOP_SUPPLY_LAYER = TopMetal1
# Crowding Metal2 slows detailed routing. With no Metal5 here, Metal3 keeps
# most of its tracks.
export ROUTING_ADJUSTMENTS = Metal2 0.65 Metal3 0.15 Metal4 0.15

# Placement
export PLACE_DENSITY = 0.62

# Clock tree
# The kit's fanout limit of 8 applies to clock nets as well.
export CTS_CLUSTER_SIZE = 8
export CLOCK_LAYERS = Metal3 Metal4
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 200
export CLOCK_PORT_BUFFER = sg13g2_buf_16
# Delay stages in the clock tree are small buffers, since each one switches
# every cycle: with the full clock buffer for them the partition's clock took
# 15.5 of its 21.0 mW (trial partition 15b).
export CLOCK_DELAY_BUFFER = sg13g2_buf_2
# Each clock gate drives a buffer beside it. Left to drive the wire to its
# tree's root alone, the smallest gate cell took up to 0.84 ns, and the nets
# that crossed the SRAM stack got buffers of their own after the tree was
# balanced (128 registers 1.5 ns late in partition 5).
export CLOCK_GATE_BUFFER = sg13g2_buf_8
# Tree buffers within 120 um of their loads are sized to them: sg13g2_buf_4
# up to 45 fF and sg13g2_buf_8 up to 100 fF (specification, section Power).
export CLOCK_SIZE_LOADS = sg13g2_buf_4 45 sg13g2_buf_8 100
export CLOCK_SIZE_REACH = 120
# The SRAMs join the register tree after it is built, on a tree net near them
# whose arrival is about 0.15 ns ahead of the registers' (flow/cts.tcl). The
# read path had 0.64 ns to spare with its SRAM clocked at the registers'
# median (partition 6), and the skew budget keeps every SRAM pin within the
# registers' spread.
export EARLY_CLOCK_MACRO = $(SRAM)
export EARLY_CLOCK_PIN = A_CLK
export EARLY_CLOCK_SKEW = 0.15
# Within 200 um of SRAM 3's pin the upper region's tree had no net early
# enough for a whole stage, and the pin came 0.11 ns after its target.
export EARLY_CLOCK_REACH = 400
# A clock gate whose registers lie in several regions, or spread further than
# this span in um within one, is copied for each group (flow/bpf_partition/
# clock_tree.tcl).
export GATE_CLONE_SPAN = 500
# The routed ECO pads a gated group or SRAM pin that arrives earlier than its
# target by more than this in ns (flow/bpf_partition/rebalance.tcl).
export REBALANCE_TOLERANCE = 0.08
# Clock wires longer than this reach in um get clock buffers along the way
# (flow/clock_procs.tcl), after the tree is built and again after the global
# route's detours round the SRAM stack.
export CLOCK_REPEATER_REACH = 400
# The routed ECO gives a clock net one more buffer where a register's clock
# edge at slow exceeds this in ns (flow/eco_procs.tcl). At typical, where the
# limit is 150 ps, edges read about 1.2 times faster than at slow (153.5 ps
# against 184 ps at one pin of trial partition 12), so 0.16 ns at slow keeps
# about 15 ps under the limit.
export CLOCK_SINK_SLEW = 0.16
# SRAM inputs driven from farther than this reach in um get a buffer beside
# the macro.
export SRAM_INPUT_BUFFER = sg13g2_buf_4
export SRAM_INPUT_REACH = 60

# Routing effort
# Both routers keep their own defaults for the rounds against overflow and
# violations, so detailed routing ends clean by itself or not at all.
export GRT_ITERATIONS = 50
export DRT_ITERATIONS = 64

# Timing repair
# The flow's repair keeps data edges under this slew in ns (flow/common.tcl).
export FLOW_MAX_SLEW = 0.75
export SETUP_MARGIN = 0.05
export HOLD_MARGIN = 0.05
# Scan paths into the latest gated branches lost about 0.15 ns of hold
# between global routing and extraction.
export ROUTED_HOLD_MARGIN = 0.15
export HOLD_BUFFER_PERCENT = 10
# The routed ECO repairs slew and capacitance with this margin in percent,
# and hold with this margin in ns, on the extracted wires.
export ECO_SLEW_MARGIN = 20
# The kit's extraction rules are nominal, and sign-off takes the slow and fast
# corners at 1.12 and 0.88 times their capacitance. The flow's extraction is
# scaled alike, since on nominal wires it read up to 0.5 ns better setup than
# sign-off (top 9, partition 9).
export EXTRACTION_SCALE = slow 1.12 typ 1.0 fast 0.88
# Nets that the routed ECO adds carry no parasitics while it repairs, so it
# sized their drivers for no wire: a sg13g2_buf_1 that it added drove 0.21 pF
# at 1.3 ns of slew once routed (partition 7), and with that cell barred it
# took a delay cell (partition 8). These cells are kept out of its electrical
# and setup repair.
export ECO_DONT_USE = sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
export ECO_HOLD_MARGIN = 0.05
# Nets over the antenna ratio after the routed ECO's repair rounds get this
# diode under their Metal2 run (flow/antenna_procs.tcl).
export DIODE_CELL = sg13g2_antennanp
