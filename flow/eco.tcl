# Routed-database ECO

source $::env(FLOW_DIR)/common.tcl
load_stage 5_2_route
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
flow_limits
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Time the routed wires
# Extraction drops the router's patches from the database it runs in, so it
# runs in a session of its own and this one reads its parasitics. The kit's
# rules are nominal, and each corner's capacitance is scaled by its factor of
# EXTRACTION_SCALE, as sign-off scales it.
set script [open $::env(BUILD_DIR)/5_3_eco_extract.tcl w]
puts $script "read_lef $::env(TECH_LEF)"
puts $script "read_lef $::env(SC_LEF)"
foreach lef $::env(ADDITIONAL_LEFS) {
    puts $script "read_lef $lef"
}
puts $script "read_db $::env(BUILD_DIR)/5_2_route.odb"
puts $script "define_process_corner -ext_model_index 0 X"
puts $script "extract_parasitics -ext_model_file $::env(RCX_RULES)"
foreach corner $::env(CORNERS) {
    set factor [dict get $::env(EXTRACTION_SCALE) $corner]
    puts $script "adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor"
    puts $script "write_spef $::env(BUILD_DIR)/5_3_eco_before_$corner.spef"
}
close $script
exec openroad -exit -no_init -no_splash $::env(BUILD_DIR)/5_3_eco_extract.tcl >@ stdout 2>@ stderr
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(BUILD_DIR)/5_3_eco_before_$corner.spef
}
puts "before the ECO"
report_stage

# Note every instance's master and place
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Balance the level's clock roots again
set rebalance $::env(FLOW_DIR)/$::env(DESIGN_NAME)/rebalance.tcl
if {[file exists $rebalance]} {
    source $rebalance
}

# Repair on the extracted wires
# Electrical limits first, then setup, then hold with a small margin. The
# nets that the repair adds carry no parasitics while it runs, so it would
# size their drivers for no wire. The cells of ECO_DONT_USE are kept out of
# the electrical and setup repair, and only hold repair may use delay cells.
global_route -start_incremental
set_dont_use $::env(ECO_DONT_USE)
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
unset_dont_use $::env(ECO_DONT_USE)
set_dont_use $::env(DONT_USE_CELLS)
if {[catch {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) \
        -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)} message]} {
    puts "hold repair stopped: $message"
}

# Legalize the new and resized cells only
# Every other cell is locked, so that only what the repair touched moves.
set touched {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend touched $inst
    }
}
detailed_placement -max_displacement {1000 800}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Free the wires of every net on a touched cell
# Routed wires that end on a moved or resized pin would be read as
# non-orthogonal pieces by the router.
set nets {}
foreach inst $touched {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
            lappend nets $net
        }
    }
}
foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO touched [llength $touched] cells, rerouting [llength $nets] nets"
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/5_3_eco_congestion.rpt \
    -allow_congestion

# Route the changed nets
set_routing_layers -signal Metal1-$::env(MAX_ROUTING_LAYER)
set violations $::env(BUILD_DIR)/5_3_eco_drc.rpt
set route_args [list -output_drc $violations -or_seed $::env(OR_SEED) \
    -droute_end_iter $::env(DRT_ITERATIONS) -verbose 1]
detailed_route {*}$route_args

# Repair antennas on the rerouted nets
# The incremental global route above may end with overflow, and
# repair_antennas then marks every guide that it writes as congested, on
# whichever nets its diodes join. detailed_route refuses such guides
# (DRT-0352), so the repair allows congestion as the global route did.
set rounds [expr {[info exists ::env(ANTENNA_ROUNDS)] ? $::env(ANTENNA_ROUNDS) : 3}]
for {set round 0} {$round < $rounds && [check_antennas]} {incr round} {
    repair_antennas -allow_congestion
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(BUILD_DIR)/5_3_eco_antennas.rpt
global_connect
check_placement -verbose

save_stage
