# Hand-off views of one level

set design $::env(DESIGN_NAME)
set view $::env(VIEW)
set output $::env(OUTPUT)
puts "== $design: $view view"

# Read the kit and the macros
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}

# Load the libraries of the view's corners
# The timing model gets one corner a session, because with several corners
# loaded every model takes the slow clock-to-output.
if {$view eq "liberty"} {
    set corners [list $::env(CORNER)]
} else {
    set corners {slow fast}
}
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(FINAL_ODB)
set block [ord::get_db_block]

# Read the parasitics of each corner
proc read_parasitics {corners} {
    foreach corner $corners {
        set spef $::env([string toupper $corner]_SPEF)
        read_spef -corner $corner $spef
        puts "read $spef"
    }
}

# Sum the antenna areas of each cell pin in the LEF files
# A pin that gives its gate area on several layers counts the largest.
proc antenna_areas {lef_files} {
    set areas {}
    foreach file $lef_files {
        set channel [open $file]
        set macro ""
        set pin ""
        while {[gets $channel line] >= 0} {
            set words [regexp -all -inline {\S+} $line]
            switch -- [lindex $words 0] {
                MACRO {
                    set macro [lindex $words 1]
                }
                PIN {
                    set pin [lindex $words 1]
                }
                ANTENNAGATEAREA -
                ANTENNADIFFAREA {
                    set key [list $macro $pin [lindex $words 0]]
                    set value [lindex $words 1]
                    if {![dict exists $areas {*}$key] || [dict get $areas {*}$key] < $value} {
                        dict set areas {*}$key $value
                    }
                }
            }
        }
        close $channel
    }
    return $areas
}

switch $view {
    lef {
        # Write the abstract
        set raw $output.raw
        write_abstract_lef -bloat_occupied_layers $raw

        # Sum the gate and diffusion area on the net of each signal pin
        set areas [antenna_areas [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]]
        set pin_areas {}
        set unknown 0
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] ne "SIGNAL"} {
                continue
            }
            set gate 0.0
            set diff 0.0
            foreach iterm [[$bterm getNet] getITerms] {
                set master [[$iterm getInst] getMaster]
                set key [list [$master getName] [[$iterm getMTerm] getName]]
                if {![dict exists $areas {*}$key]} {
                    puts "ERROR: [$bterm getName] reaches [[$iterm getInst] getName]/[lindex $key 1], whose LEF has no antenna area"
                    incr unknown
                    continue
                }
                set found [dict get $areas {*}$key]
                if {[dict exists $found ANTENNAGATEAREA]} {
                    set gate [expr {$gate + [dict get $found ANTENNAGATEAREA]}]
                }
                if {[dict exists $found ANTENNADIFFAREA]} {
                    set diff [expr {$diff + [dict get $found ANTENNADIFFAREA]}]
                }
            }
            dict set pin_areas [$bterm getName] [list $gate $diff [$bterm getIoType]]
        }
        if {$unknown} {
            error "$unknown cell pins on port nets have no antenna area"
        }

        # Add the areas under each pin's USE line
        set source [open $raw]
        set target [open $output w]
        set pin ""
        set written 0
        while {[gets $source line] >= 0} {
            puts $target $line
            if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
                continue
            }
            if {![regexp {^\s*USE SIGNAL ;} $line] || ![dict exists $pin_areas $pin]} {
                continue
            }
            lassign [dict get $pin_areas $pin] gate diff direction
            if {$diff > 0} {
                puts $target [format "    ANTENNADIFFAREA %.4f ;" $diff]
            }
            if {$gate > 0} {
                puts $target "    ANTENNAMODEL OXIDE1 ;"
                puts $target [format "      ANTENNAGATEAREA %.4f ;" $gate]
            }
            if {($direction eq "INPUT" && $gate == 0) || ($direction eq "OUTPUT" && $diff == 0)} {
                error "$direction pin $pin has no [expr {$direction eq "INPUT" ? "gate" : "diffusion"}] area"
            }
            incr written
        }
        close $source
        close $target
        file delete $raw
        if {$written != [dict size $pin_areas]} {
            error "antenna areas written on $written of [dict size $pin_areas] signal pins"
        }
        puts "antenna areas on $written signal pins"
        puts "wrote $output"
    }

    netlist {
        # Leave out the cells that have no signal pin
        set physical {}
        foreach lib [[ord::get_db] getLibs] {
            foreach master [$lib getMasters] {
                set signals 0
                foreach mterm [$master getMTerms] {
                    if {[$mterm getSigType] ni {POWER GROUND}} {
                        incr signals
                    }
                }
                if {!$signals} {
                    lappend physical [$master getName]
                }
            }
        }
        puts "left out: [lsort $physical]"

        # Write the netlist with and without supply pins
        write_verilog -remove_cells $physical $output.v
        write_verilog -include_pwr_gnd -remove_cells $physical $output.pwr.v
        puts "wrote $output.v and $output.pwr.v"
    }

    liberty {
        # Time the routed block at the one corner
        set corner $::env(CORNER)
        set ::clock_tree_built 1
        read_sdc $::env(SDC_FILE)
        read_parasitics $corner

        # Drive the clock ports ideally, so that no driving cell is counted
        # into the model's clock arcs and insertion delay
        set_drive 0 [get_ports {clk ring_clk}]
        report_clock_latency -include_internal_latency -digits 3
        write_timing_model -library_name ${design}_$corner $output.raw

        # Measure the insertion delay of each clock to its last sinks
        # write_timing_model takes a partition's clock pin for a sink and
        # leaves out the partition's own tree, so its minimum for clk is the
        # pin's arrival. Both tree paths are measured again through the
        # partitions' trees, with the derates off as the model writes them.
        set_timing_derate -early 1.0
        set_timing_derate -late 1.0
        set insertion {}
        foreach clock {clk ring_clk} {
            sta::with_output_to_variable text \
                [list report_clock_latency -clock $clock -include_internal_latency -digits 5]
            set edges [regexp -all -inline -line {^\s*(\S+)\s+(\S+)\s+latency$} $text]
            if {[llength $edges] != 6} {
                error "no rise and fall latency for $clock in:\n$text"
            }
            foreach {line minimum maximum} $edges edge {rise fall} {
                dict set insertion $clock min_clock_tree_path $edge $minimum
                dict set insertion $clock max_clock_tree_path $edge $maximum
                puts "$clock $edge insertion delay $minimum to $maximum ns without derates"
            }
        }

        # Write the measured tree paths and the outline's area into the model
        set source [open $output.raw]
        set target [open $output w]
        set pin ""
        set path ""
        set edge ""
        set replaced 0
        set die [$block getDieArea]
        set area [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]
        while {[gets $source line] >= 0} {
            if {[regexp {^\s*area : } $line]} {
                set line [format "    area : %.3f;" $area]
            } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
                set path ""
            } elseif {[regexp {timing_type : (\w+);} $line -> path]} {
            } elseif {[regexp {cell_(rise|fall)\(} $line -> edge]} {
            } elseif {[regexp {values\(} $line] && [dict exists $insertion $pin $path $edge]} {
                regsub {values\("[^"]*"\)} $line "values(\"[dict get $insertion $pin $path $edge]\")" line
                incr replaced
            }
            puts $target $line
        }
        close $source
        close $target
        file delete $output.raw
        if {$replaced != 8} {
            error "replaced $replaced of 8 clock tree path values in $output"
        }
        puts "wrote $output"
    }

    sdc {
        # Read the constraints in one mode, with both corners' parasitics so
        # that the port budgets' reference register is chosen at both
        set ::SIGNOFF_MODE $::env(MODE)
        set ::clock_tree_built 1
        read_parasitics $corners
        read_sdc $::env(SDC_FILE)
        write_sdc -digits 4 $output.raw

        # Name the mode and the source above what write_sdc wrote
        set source [open $output.raw]
        set text [read $source]
        close $source
        set target [open $output w]
        puts $target "# $design constraints, mode $::env(MODE)"
        puts $target "# Written by scripts/handoff_views.tcl from constraints/[file tail $::env(SDC_FILE)] on the final database."
        puts -nonewline $target $text
        close $target
        file delete $output.raw
        puts "wrote $output"
    }

    default {
        error "unknown view $view"
    }
}
