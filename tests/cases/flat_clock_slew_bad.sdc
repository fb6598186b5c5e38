# Top constraints with a tight clock-path slew limit

source [file join [file dirname [info script]] .. .. constraints bpf_top.sdc]

# Limit clock-path slew
set_max_transition -clock_path 0.3 [get_clocks clk]
