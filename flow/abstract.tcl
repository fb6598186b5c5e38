# Partition abstract

source $::env(FLOW_DIR)/common.tcl

# Write the LEF
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_db $::env(BUILD_DIR)/6_final.odb
write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/$::env(DESIGN_NAME).lef
puts "wrote $::env(DESIGN_NAME).lef"

# Write one timing view a session
# With several corners loaded, every view gets the slow clock-to-output, which
# hides hold misses at the top. The clock port drives ideally, because a
# driving cell there would be counted into every arc.
foreach corner {slow typ fast} {
    set script [open $::env(BUILD_DIR)/abstract_$corner.tcl w]
    puts $script "read_lef $::env(TECH_LEF)"
    puts $script "read_lef $::env(SC_LEF)"
    foreach lef $::env(ADDITIONAL_LEFS) {
        puts $script "read_lef $lef"
    }
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        puts $script "read_liberty $lib"
    }
    puts $script "read_db $::env(BUILD_DIR)/6_final.odb"
    puts $script "set ::clock_tree_built 1"
    puts $script "read_sdc $::env(SDC_FILE)"
    puts $script "set_drive 0 \[get_ports clk\]"
    puts $script "read_spef $::env(BUILD_DIR)/6_final.spef"
    puts $script "report_clock_latency -include_internal_latency -digits 3"
    # Note the registers' median latency, to which the top balances its own
    if {$corner eq "slow"} {
        puts $script {
            set arrivals {}
            foreach pin [get_pins -hierarchical */CLK] {
                if {![string match *gcp* [get_property [get_cells -of_objects $pin] ref_name]]} {
                    lappend arrivals [get_property $pin arrival_max_rise]
                }
            }
            set arrivals [lsort -real $arrivals]
            set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
            puts [format "register clock latency %.3f to %.3f ns, median %.3f ns" \
                [lindex $arrivals 0] [lindex $arrivals end] $median]
        }
        puts $script "set latency \[open $::env(BUILD_DIR)/$::env(DESIGN_NAME)_latency.txt w\]"
        puts $script {puts $latency [format %.3f $median]}
        puts $script {close $latency}
    }
    puts $script "write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(BUILD_DIR)/$::env(DESIGN_NAME)_$corner.lib"
    close $script
    exec openroad -exit -no_init -no_splash $::env(BUILD_DIR)/abstract_$corner.tcl >@ stdout 2>@ stderr
    puts "wrote $::env(DESIGN_NAME)_$corner.lib"
}
