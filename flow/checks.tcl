# Placement checks for CI

set failures 0
proc flag {message} {
    global failures
    puts "CHECK FAIL: $message"
    incr failures
}
set block [ord::get_db_block]

proc asynchronous_only {name} {
    set starts [get_fanin -to [get_pins $name] -startpoints_only -flat]
    if {![llength $starts]} {
        return 0
    }
    foreach start $starts {
        if {[get_full_name $start] ni $::env(ASYNC_INPUTS)} {
            return 0
        }
    }
    return 1
}

# Find unconstrained endpoints
# Scan data inputs stay open until the chains are stitched, and scan outputs
# of the partitions are tied low until then. The first stage of a reset
# synchronizer is bounded by set_max_delay from its asynchronous pin alone,
# which check_setup does not count.
puts "checking constraints"
set report $::env(BUILD_DIR)/$::env(STAGE)_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $report
set stream [open $report]
set lines [split [read $stream] "\n"]
close $stream
set open_pins {}
foreach inst [$block getInsts] {
    set pin [$inst findITerm SCD]
    if {$pin ne "NULL" && [$pin getNet] eq "NULL"} {
        dict set open_pins [string map {\\ ""} [$inst getName]]/SCD 1
    }
}
set open_scan 0
set bounded 0
set heading ""
foreach line $lines {
    if {[regexp {^Warning: (.*)} $line -> heading]} {
        if {![string match "*unconstrained endpoints*" $heading]} {
            flag $heading
        }
        continue
    }
    set name [string trim $line]
    if {$name eq ""} {
        continue
    }
    if {[string match "*unconstrained endpoints*" $heading] && [dict exists $open_pins $name]} {
        incr open_scan
    } elseif {[string match "*unconstrained endpoints*" $heading] && [string match "scan_out*" $name]} {
        incr open_scan
    } elseif {[string match "*unconstrained endpoints*" $heading] && [asynchronous_only $name]} {
        incr bounded
    } else {
        flag "$heading $name"
    }
}
puts "open scan pins $open_scan, endpoints bounded by set_max_delay alone $bounded"

# Check macros
puts "checking macros"
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
        flag "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni $::env(MACRO_ORIENTATIONS)} {
        flag "$name has orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        flag "$name lies outside the die"
    }
    lassign [$inst getOrigin] x y
    if {$x % 5 || $y % 5} {
        flag "$name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < $name} {
            continue
        }
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] \
                && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            flag "$name overlaps [$other getName]"
        }
    }
}
puts "macros checked [llength $macros]"

# Check supply connections
puts "checking supplies"
set open 0
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        if {[$pin getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
            incr open
            if {$open <= 10} {
                flag "[$inst getName]/[[$pin getMTerm] getName] has no supply net"
            }
        }
    }
}
# Cells are not on rows before legalization, so the grid is checked alone.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        flag "grid of $net: $message"
    }
}
puts "supply pins without a net $open"

if {$failures} {
    error "$failures placement checks failed"
}
puts "placement checks passed"
