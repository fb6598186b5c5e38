# Partition abstract

source $::env(FLOW_DIR)/common.tcl

# Write the LEF
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_db $::env(BUILD_DIR)/6_final.odb

# The LEF is first written under another name, so that a failure below
# leaves no abstract without antenna values.
set raw_abstract $::env(BUILD_DIR)/abstract_raw.lef
write_abstract_lef -bloat_occupied_layers $raw_abstract

# Read the cells' antenna areas
# Where a pin lists several layers, the largest value is kept, as the
# antenna checker does.
proc read_antenna_areas {lef_file} {
    global antenna_area
    set channel [open $lef_file]
    set macro ""
    set pin ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
            set pin ""
        } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
            continue
        } elseif {$pin ne "" && [regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+(\S+)(?:\s+LAYER\s+(\S+))?} \
                $line -> kind area layer]} {
            set key $kind,$macro/$pin
            if {![info exists antenna_area($key)] || $area > [lindex $antenna_area($key) 0]} {
                set antenna_area($key) [list $area $layer]
            }
        }
    }
    close $channel
}
array set antenna_area {}
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_antenna_areas $lef
}

# Sum the areas behind each pin
# An input carries the gate area of the cells that its net reaches inside,
# an output the diffusion area of its driver. Diodes inside the block are not
# counted, so the top protects its own wires to an input. The checker reads
# one value a pin, so areas on different layers are summed under the lowest.
set tech [ord::get_db_tech]
set pin_antennas [dict create]
set bare_pins {}
set unknown_cells {}
set unconnected {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] == 0} {
        lappend unconnected [$bterm getName]
        continue
    }
    set gate 0.0
    set diff 0.0
    set gate_layers {}
    set diff_layers {}
    foreach iterm [$net getITerms] {
        set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
        if {[info exists antenna_area(GATE,$key)]} {
            lassign $antenna_area(GATE,$key) area layer
            set gate [expr {$gate + $area}]
            lappend gate_layers $layer
        } elseif {[$iterm getIoType] eq "INPUT" && ![info exists antenna_area(DIFF,$key)]} {
            lappend unknown_cells $key
        }
        if {[$iterm getIoType] eq "OUTPUT"} {
            if {[info exists antenna_area(DIFF,$key)]} {
                lassign $antenna_area(DIFF,$key) area layer
                set diff [expr {$diff + $area}]
                lappend diff_layers $layer
            } else {
                lappend unknown_cells $key
            }
        }
    }
    set lines {}
    foreach {kind area layers} [list GATE $gate $gate_layers DIFF $diff $diff_layers] {
        if {$area == 0} {
            continue
        }
        set lowest [lindex [lsort -unique $layers] 0]
        foreach layer [lsort -unique $layers] {
            if {[[$tech findLayer $layer] getRoutingLevel] < [[$tech findLayer $lowest] getRoutingLevel]} {
                set lowest $layer
            }
        }
        if {$kind eq "GATE"} {
            lappend lines "    ANTENNAMODEL OXIDE1 ;"
        }
        lappend lines [format "    ANTENNA%sAREA %.4f LAYER %s ;" $kind $area $lowest]
    }
    set direction [$bterm getIoType]
    if {($direction eq "INPUT" && $gate == 0) || ($direction eq "OUTPUT" && $diff == 0)
            || $direction ni {INPUT OUTPUT}} {
        lappend bare_pins "[$bterm getName] ($direction)"
    }
    dict set pin_antennas [$bterm getName] $lines
}
if {[llength $bare_pins] > 0 || [llength $unknown_cells] > 0} {
    error "[llength $bare_pins] pins without an antenna area, such as [lrange $bare_pins 0 4],\
        cell pins without LEF values: [lsort -unique $unknown_cells]"
}

# Write the areas into the abstract
# They go after the pin's USE statement, ahead of its ports.
set channel [open $raw_abstract]
set text [split [read -nonewline $channel] \n]
close $channel
set pin ""
set written 0
set abstract $::env(BUILD_DIR)/$::env(DESIGN_NAME).lef
set channel [open $abstract.part w]
foreach line $text {
    puts $channel $line
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        continue
    }
    if {[regexp {^\s*USE\s} $line] && [dict exists $pin_antennas $pin]} {
        foreach antenna [dict get $pin_antennas $pin] {
            puts $channel $antenna
        }
        incr written
    }
}
close $channel
if {$written != [dict size $pin_antennas]} {
    error "antenna areas written to $written of [dict size $pin_antennas] pins"
}
file rename -force $abstract.part $abstract
# Remove the raw abstract, because KLayout reads every LEF beside the DEF
# when it streams the level's GDS and stops on the repeated macro.
file delete $raw_abstract
if {[llength $unconnected] > 0} {
    puts "no antenna area on [llength $unconnected] pins that reach no cell: $unconnected"
}
puts "wrote $::env(DESIGN_NAME).lef with antenna areas on $written pins"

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
    puts $script "read_spef $::env(BUILD_DIR)/6_final_$corner.spef"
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
