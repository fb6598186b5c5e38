# Read-back sessions of the hand-off views

if {[catch {
    set session $::env(SESSION)
    set design $::env(DESIGN)

    # Read the kit's LEF and the view's macros
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }

    # Load each corner's libraries
    set corners $::env(CORNERS)
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib $::env([string toupper $corner]_LIBS) {
            read_liberty -corner $corner $lib
        }
    }

    # Report each unannotated driver that drives a load
    # Dummy clock loads and the last partition's unused err_out drive no
    # net, so they have nothing to annotate.
    proc check_annotation {corner} {
        sta::with_output_to_variable text \
            [list report_parasitic_annotation -report_unannotated]
        if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
            error "no annotation report for $corner"
        }
        set idle 0
        set missing 0
        foreach line [split $text \n] {
            if {![regexp {^ (\S+)$} $line -> name]} {
                continue
            }
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                set pin [get_ports -quiet $name]
            }
            set net [get_nets -quiet -of_objects $pin]
            set loads 0
            if {$net ne "" && $net ne "NULL"} {
                foreach other [get_pins -quiet -of_objects $net] {
                    if {[get_property $other direction] ne "output"} {
                        incr loads
                    }
                }
            }
            if {$loads} {
                puts "unannotated $name, driving $loads loads on [get_full_name $net]"
                incr missing
            } else {
                incr idle
            }
        }
        if {$idle + $missing != $count} {
            error "read $idle + $missing of $count unannotated drivers at $corner"
        }
        puts "RESULT annotation $corner $missing $idle"
    }

    switch $session {
        model {
            # Link a small top around the block and time one path each way
            read_verilog $::env(TEST_TOP)
            link_design $design
            create_clock -name clk -period 8.333 [get_ports clk]
            set_propagated_clock [get_clocks clk]
            set corner [lindex $corners 0]
            foreach {name option pin} {input -to u_block/vid_valid output -through u_block/dmd_valid} {
                report_checks -path_delay max $option $pin -format full_clock_expanded -digits 3
                set path [lindex [find_timing_paths -path_delay max $option $pin] 0]
                if {$path eq ""} {
                    error "no path $option $pin"
                }
                puts [format "RESULT path %s %s %.4f %.4f" $name $corner \
                    [get_property [lindex [get_property $path points] end] arrival] [get_property $path slack]]
            }
        }

        netlist {
            # Link the netlist against the cell and macro views
            read_verilog $::env(NETLIST)
            link_design $design
            puts "RESULT instances [llength [get_cells *]]"
            foreach port [get_ports *] {
                puts "RESULT port [get_full_name $port]"
            }

            # Annotate every corner from its own SPEF
            foreach corner $corners {
                read_spef -corner $corner $::env([string toupper $corner]_SPEF)
                check_annotation $corner
            }
        }

        constraints {
            # Read one mode's constraints on the annotated netlist
            read_verilog $::env(NETLIST)
            link_design $design
            set corner [lindex $corners 0]
            read_spef -corner $corner $::env([string toupper $corner]_SPEF)
            puts "reading $::env(SDC)"
            read_sdc $::env(SDC)
            puts "read $::env(SDC)"
            puts "RESULT period [get_property [get_clocks clk] period]"
            foreach side {max min} {
                puts [format "RESULT slack %s %.4f" $side [worst_slack -$side]]
            }
        }

        default {
            error "unknown session $session"
        }
    }
    puts "SESSION PASSED"
} message]} {
    puts "ERROR $message"
    exit 1
}
