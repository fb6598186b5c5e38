# Trial power before routing

# Read the trial database
# The workload's activity comes from a sign-off run of the same RTL, matched
# by pin name. Pins that the trial added on the clock tree take the activity
# of the nearest annotated pin above them, which is the gate or buffer that
# drives their branch. Wires are estimated from placement, so the figure is
# for comparing trials of one level and not for sign-off.
foreach name {TRIAL_ODB TRIAL_ACTIVITY TRIAL_LIBS TRIAL_SDC} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
source $::env(FLOW_DIR)/clock_procs.tcl
foreach lib $::env(TRIAL_LIBS) {
    read_liberty $lib
}
read_db $::env(TRIAL_ODB)
read_sdc $::env(TRIAL_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(TRIAL_LAYER_RC)] && $::env(TRIAL_LAYER_RC) ne ""} {
    set ::env(CORNERS) default
    set ::env(EXTRACTION_SCALE) {default 1.0}
    source $::env(TRIAL_LAYER_RC)
}
set_wire_rc -clock -layers $::env(CLOCK_LAYERS)
estimate_parasitics -placement
puts "read $::env(TRIAL_ODB)"

# Annotate the workload's activity
namespace eval ::so {}
source $::env(TRIAL_ACTIVITY)
set annotated [dict create]
foreach name [array names ::so::activity] {
    dict set annotated $name 1
}
proc activity_name {iterm} {
    string map {\\ {} / .} [[$iterm getInst] getName].[[$iterm getMTerm] getName]
}

# Carry the activity down the clock tree's new pins
set block [ord::get_db_block]
set carried 0
set missing 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
        continue
    }
    set out [$inst findITerm X]
    if {$out eq "NULL"} {
        set out [$inst findITerm Y]
    }
    if {[$out getNet] eq "NULL" || [[$out getNet] getSigType] ne "CLOCK" || [dict exists $annotated [activity_name $out]]} {
        continue
    }
    set source ""
    set net [input_net $inst]
    for {set depth 0} {$depth < 64 && $net ne "NULL" && $source eq ""} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {[llength [$net getBTerms]]} {
            set port [[lindex [$net getBTerms] 0] getName]
            if {[dict exists $annotated $port]} {
                set source $port
            }
            break
        } elseif {$driver eq ""} {
            break
        } elseif {[dict exists $annotated [activity_name $driver]]} {
            set source [activity_name $driver]
        } else {
            set net [input_net [$driver getInst]]
        }
    }
    if {$source eq ""} {
        incr missing
        continue
    }
    foreach iterm [list [$inst findITerm A] $out] {
        set pin [get_pins [string map {\\ {}} [$iterm getName]]]
        sta::set_power_pin_activity $pin {*}$::so::activity($source)
    }
    incr carried
}
puts "clock buffers carried from above: $carried, without a source: $missing"
if {$missing} {
    error "$missing clock buffers have no annotated pin above them"
}

# Report the power
report_power -digits 3
