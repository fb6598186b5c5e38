# Flat reading of both levels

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
# The top goes first, because a top-level read replaces a net's whole network,
# while a read under -path adds the partition's side of a boundary net to it.
# Keep the default path divider whatever the SPEF declares. The flat names of
# both netlists contain a slash, and under another divider they are not found.
foreach spef [list $::env(FLAT_TOP_SPEF) $::env(FLAT_PARTITION_SPEF)] {
    if {![file exists $spef]} {
        error "no parasitics at $spef"
    }
}
read_spef $::env(FLAT_TOP_SPEF)
puts "read [file tail $::env(FLAT_TOP_SPEF)] for bpf_top"
foreach partition $partitions {
    read_spef -path [get_full_name $partition] $::env(FLAT_PARTITION_SPEF)
    puts "read [file tail $::env(FLAT_PARTITION_SPEF)] for [get_full_name $partition]"
}

# Sort the drivers without parasitics
# A driver with no load has no wire to extract and starts no path (the clock
# tree's dummy loads, an unused input port), so it is counted apart. Every
# other driver must have its network, and every load must be on it.
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
set annotation_report [file join $::env(FLAT_OUT) annotation.rpt]
set stream [open $annotation_report w]
puts -nonewline $stream $annotation
close $stream
set section ""
set unannotated {}
set unloaded 0
set partial {}
foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
        set section unannotated
        set unannotated_count $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
        set section partial
        set partial_count $count
    } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
        set pin [get_pins -quiet $name]
        if {![llength $pin] && [llength [get_ports -quiet $name]]} {
            set pin [sta::get_port_pin [get_ports $name]]
        }
        if {![llength $pin]} {
            lappend unannotated $name
            continue
        }
        set loads 0
        set iterator [$pin connected_pin_iterator]
        while {[$iterator has_next]} {
            if {[[$iterator next] is_load]} {
                incr loads
            }
        }
        $iterator finish
        if {$loads} {
            lappend unannotated $name
        } else {
            incr unloaded
        }
    } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
        lappend partial $name
    }
}
if {![info exists unannotated_count] || ![info exists partial_count]
    || $unannotated_count != [llength $unannotated] + $unloaded || $partial_count != [llength $partial]} {
    error "parasitic annotation report not understood, see $annotation_report"
}
puts [format "RESULT parasitics unannotated %d partial %d unloaded %d" \
    [llength $unannotated] [llength $partial] $unloaded]

# Stop on a partial read
# A placement estimate leaves the clock nets out, so it only reports them.
set estimated [expr {[info exists ::env(FLAT_ESTIMATED)] && $::env(FLAT_ESTIMATED)}]
if {[llength $unannotated] || [llength $partial]} {
    foreach name [lrange $unannotated 0 9] {
        puts "  no parasitics at $name"
    }
    foreach name [lrange $partial 0 9] {
        puts "  loads without parasitics at $name"
    }
    if {!$estimated} {
        error [format "%d drivers without parasitics and %d with loads off their network, see %s" \
            [llength $unannotated] [llength $partial] $annotation_report]
    }
}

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
