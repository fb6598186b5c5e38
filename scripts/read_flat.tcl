# Flat reading of both levels

proc read_parasitics {spef args} {
    if {![file exists $spef]} {
        error "no parasitics at $spef"
    }
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef {*}$args $spef
    sta::set_path_divider /
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
puts "reading $mode at $corner"

# Read the corner's libraries
foreach lib $::env(FLAT_LIBERTY) {
    read_liberty $lib
}

# Link the top over the partition netlist
foreach netlist $::env(FLAT_NETLISTS) {
    if {![file exists $netlist]} {
        error "no netlist at $netlist"
    }
    read_verilog $netlist
}
link_design bpf_top
set partitions [get_cells -filter "ref_name == bpf_partition" *]
if {![llength $partitions]} {
    error "bpf_top holds no bpf_partition instance, so the partition netlist was not linked"
}
puts "linked bpf_top with [llength $partitions] partitions"

# Read the parasitics of each level
read_parasitics $::env(FLAT_TOP_SPEF)
foreach partition $partitions {
    read_parasitics $::env(FLAT_PARTITION_SPEF) -path [get_full_name $partition]
}
with_output_to_variable annotation {
    report_parasitic_annotation
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "parasitic annotation report not understood"
}
puts "RESULT unannotated $unannotated"

# Read the sign-off constraints
# The tree is taken as built, so that the port budgets count from the mean
# clock arrival as sign-off counts them.
set ::SIGNOFF_MODE $mode
set ::SIGNOFF_ROLE $corner
set ::SIGNOFF_CORNER $::env(FLAT_CORNER_NAME)
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_ROLE) $corner
set ::env(SIGNOFF_CORNER) $::env(FLAT_CORNER_NAME)
set propagated [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
set ::clock_tree_built $propagated
read_sdc $::env(FLAT_SDC)
if {$propagated} {
    set_propagated_clock [all_clocks]
}
puts "constraints read, clocks $::env(FLAT_CLOCKS)"
