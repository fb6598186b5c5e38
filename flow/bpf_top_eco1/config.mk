# ECO 1 settings

include $(dir $(lastword $(MAKEFILE_LIST)))../bpf_top/config.mk

# Start
export ECO_START = $(PROJECT_ROOT)/build/bpf_top/6_final
export ECO_PREFIX = eco1_

# Clock hookup
# A new flop joins a leaf of the top's tree with fewer sinks than the kit's
# fanout limit, among the leaves of the registers within this reach in um.
export ECO_CLOCK_REACH = 150
# Its arrival on the estimated wires must lie within the arrivals of that
# leaf's registers, widened by this tolerance in ns.
export ECO_CLOCK_TOLERANCE = 0.02
