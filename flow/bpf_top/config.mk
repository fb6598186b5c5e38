# Top-level flow settings

export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export RTL_DIR ?= $(PROJECT_ROOT)/rtl

export DESIGN_NAME = bpf_top
export DESIGN_NICKNAME = bpf_top
export PLATFORM = ihp-sg13g2

# Sources
# The partition is a hard macro here, placed from its abstract. Its RTL is
# read only for its ports, with the SRAM known from its Liberty.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
export SYNTH_BLACKBOXES = bpf_partition
export SDC_FILE = $(PROJECT_ROOT)/constraints/bpf_top.sdc

# Macros
PARTITION_DIR = $(PROJECT_ROOT)/build/bpf_partition
export ADDITIONAL_LEFS = $(PARTITION_DIR)/bpf_partition.lef

# Corners
PLATFORM_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(PARTITION_DIR)/bpf_partition_slow.lib
export FAST_LIB_FILES = $(PLATFORM_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(PARTITION_DIR)/bpf_partition_fast.lib
SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
export ADDITIONAL_LIBS = $(SRAM_LIB)
export LIB_FILES = $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LIB)

# Synthesis
# Keep the units as modules so that the floorplan can find the stations by name.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
export REMOVE_ABC_BUFFERS = 1
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

# Timing checks
# Inputs bounded by set_max_delay alone, with no input delay
export ASYNC_INPUTS = rst_n ring_rst_n

# Run
# Detailed routing takes most of the top's run, so it gets eight threads.
export NUM_CORES = 8
export OR_SEED = 1

# Floorplan
export DIE_WIDTH = 5570
export DIE_HEIGHT = 1855
export CORE_MARGIN = 5
# The south strip holds the sequencer, whose wiring overflowed Metal3 and
# Metal5 at 110 um, so 25 um of the plan's north strip moves to it.
export SOUTH_STRIP = 135
# Units held in each strip, by instance name
export NORTH_UNITS = u_fm_arbiter/* u_register_ring/* u_ring_reset_synchronizer/* \
	gen_station?*?.u_write_station/* gen_station?*?.u_read_request_station/*
export SOUTH_UNITS = u_video_in/* u_reset_sequencer/* u_dmd_port/* gen_station?*?.u_pixel_station/* \
	gen_station?*?.u_*_register/* u_reset_synchronizer/* u_top_reset_stage_?/* gen_partition_reset?*?.*
export NORTH_STRIP = 175
export PARTITION_CHANNEL = 40
export MACRO_HALO = 5
export MACRO_ORIENTATIONS = R0

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export TOP_SUPPLY_LAYER = TopMetal2
# Crowding Metal2 slows detailed routing, but the 5 um gap west of partition
# 0 carries a dozen upright nets between the strips on it. Metal3 and Metal5
# carry the strips' buses and keep nearly all their tracks.
export ROUTING_ADJUSTMENTS = Metal2 0.2 Metal3 0.1 Metal4 0.15 Metal5 0.05

# Placement
export PLACE_DENSITY = 0.6
export PLACE_MAX_DISPLACEMENT = 1000 800

# Clock tree
# The kit's fanout limit of 8 applies to clock nets as well.
export CTS_CLUSTER_SIZE = 8
export CLOCK_LAYERS = Metal4 Metal5
export CTS_CLUSTER_DIAMETER = 60
# Long trunk stages on Metal4 and Metal5 keep the top's share of the
# insertion delay to about 2 ns over the 5.5 mm row.
export CTS_BUF_DISTANCE = 400
export CLOCK_PORT_BUFFER = sg13g2_buf_16
# Delay stages in the clock tree are small buffers, since each one switches
# every cycle: with the full clock buffer for them the partition's clock took
# 15.5 of its 21.0 mW (trial partition 15b).
export CLOCK_DELAY_BUFFER = sg13g2_buf_2
# Each clock gate drives a buffer beside it, as in the partition.
export CLOCK_GATE_BUFFER = sg13g2_buf_8
# Tree buffers within 120 um of their loads are sized to them: sg13g2_buf_4
# up to 45 fF and sg13g2_buf_8 up to 100 fF (specification, section Power).
export CLOCK_SIZE_LOADS = sg13g2_buf_4 45 sg13g2_buf_8 100
export CLOCK_SIZE_REACH = 120
# Each partition's clock pin gets a trunk of its own from the port, and each
# strip a root of its own (flow/bpf_top/clock_tree.tcl). The strips' registers
# are delayed to the pins' arrival plus the partition registers' median
# latency, which the partition's abstract stage notes.
export BLOCK_CLOCK_PIN = clk
export BLOCK_CLOCK_LATENCY = $(shell cat $(PARTITION_DIR)/bpf_partition_latency.txt 2>/dev/null)
# A clock gate whose registers spread wider than this in um gets copies, each
# with the registers of a stretch of the strip.
export GATE_CLONE_SPAN = 700
# The routed ECO pads a gated group that arrives earlier than its target by
# more than this in ns (flow/bpf_top/rebalance.tcl).
export REBALANCE_TOLERANCE = 0.08
# Clock wires inside a strip longer than this reach in um get clock buffers
# along the way (flow/clock_procs.tcl).
export CLOCK_REPEATER_REACH = 400
# Every partition pin on the strips gets a buffer beside it: outputs so that
# hold repair can add delay behind them, inputs so that no top driver carries
# a wire to two partitions.
export BLOCK_OUTPUT_BUFFER = sg13g2_buf_2
export BLOCK_INPUT_BUFFER = sg13g2_buf_2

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
# With the wire estimate fitted to extraction (flow/bpf_top/layer_rc.tcl),
# hold at global routing read 0.13 ns better than extraction on average on
# top 8, most of it at the clock's channel crossings, which the top tree now
# leaves out. The routed ECO repairs what is left on the extracted wires.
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
# The routed ECO repairs on estimated wires for the nets that it reroutes: on
# top 10 its one round ended at +0.046 ns and sign-off read -0.102 ns. A
# second round repairs on the new extraction (flow/eco.tcl).
export ECO_ROUNDS = 2
# The repair reads the nets that it changes as bare pins, which read the
# gate enables 0.1 ns better than they routed in the first round of a trial
# on top 10's routing and 0.03 ns in the second, so setup is repaired to a
# margin above that.
export ECO_SETUP_MARGIN = 0.15
# Antenna repair rounds after detailed routing and after each ECO round; each
# reroutes the nets of its diodes. On top 10 the ECO's three rounds went from
# 13 violations to 3, 2 and 1, and stopped with one left.
export ANTENNA_ROUNDS = 5
# Nets still over the ratio after those rounds get this diode under their
# Metal2 run (flow/antenna_procs.tcl).
export DIODE_CELL = sg13g2_antennanp

# Global routing
# Global routing stops unless the partition's abstract gives its inputs an
# antenna gate area, which the antenna repair needs to see the nets into it.
export BLOCK_MASTER = bpf_partition

# Layout
export ADDITIONAL_GDS = $(PARTITION_DIR)/6_final.gds
