# Routed-database ECO

source $::env(FLOW_DIR)/common.tcl
load_stage 5_2_route
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
flow_limits
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

source $::env(FLOW_DIR)/clock_procs.tcl
source $::env(FLOW_DIR)/eco_procs.tcl
source $::env(FLOW_DIR)/antenna_procs.tcl

# Time the routed wires
# Extraction drops the router's patches from the database it runs in, so it
# runs in a session of its own and this one reads its parasitics. The kit's
# rules are nominal, and each corner's capacitance is scaled by its factor of
# EXTRACTION_SCALE, as sign-off scales it.
proc extract_routed {database tag} {
    set script [open $::env(BUILD_DIR)/5_3_eco_extract.tcl w]
    puts $script "read_lef $::env(TECH_LEF)"
    puts $script "read_lef $::env(SC_LEF)"
    foreach lef $::env(ADDITIONAL_LEFS) {
        puts $script "read_lef $lef"
    }
    puts $script "read_db $database"
    puts $script "define_process_corner -ext_model_index 0 X"
    puts $script "extract_parasitics -ext_model_file $::env(RCX_RULES)"
    foreach corner $::env(CORNERS) {
        set factor [dict get $::env(EXTRACTION_SCALE) $corner]
        puts $script "adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor"
        puts $script "write_spef $::env(BUILD_DIR)/5_3_eco_${tag}_$corner.spef"
    }
    close $script
    exec openroad -exit -no_init -no_splash $::env(BUILD_DIR)/5_3_eco_extract.tcl >@ stdout 2>@ stderr
    read_routed $tag
}

proc read_routed {tag} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(BUILD_DIR)/5_3_eco_${tag}_$corner.spef
    }
}

# Repair rounds
# Each round times the extracted wires, repairs, and routes what it changed.
# The repair sizes the cells on rerouted nets for wires that it can only
# estimate: on top 10 the one round ended at +0.046 ns on that estimate and
# -0.102 ns once routed and extracted. With ECO_ROUNDS above one, a further
# round times the new routing and repairs again, until setup and hold are
# met on the extracted wires.
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 1}]
set route_args [list -output_drc $::env(BUILD_DIR)/5_3_eco_drc.rpt -or_seed $::env(OR_SEED) \
    -droute_end_iter $::env(DRT_ITERATIONS) -verbose 1]
for {set round 1} {$round <= $rounds} {incr round} {
    if {$round == 1} {
        set tag before
        extract_routed $::env(BUILD_DIR)/5_2_route.odb $tag
        puts "before the ECO"
    } else {
        set tag round$round
        write_db $::env(BUILD_DIR)/5_3_eco_round.odb
        extract_routed $::env(BUILD_DIR)/5_3_eco_round.odb $tag
        file delete $::env(BUILD_DIR)/5_3_eco_round.odb
        puts "before ECO round $round"
    }
    report_stage
    if {$round > 1 && [sta::worst_slack_cmd max] >= 0.0 && [sta::worst_slack_cmd min] >= 0.0} {
        puts "setup and hold met on the extracted wires; round $round not needed"
        break
    }

    # Note every instance's master and place
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }

    # Balance the level's clock roots again, once
    # The edits fall inside the incremental global route, which routes only
    # the nets changed after it starts: a delay stage added before it, whose
    # cells the legalizer left in place, stayed without a wire (trial
    # partition 15a).
    global_route -start_incremental
    set rebalance $::env(FLOW_DIR)/$::env(DESIGN_NAME)/rebalance.tcl
    if {$round == 1 && [file exists $rebalance]} {
        source $rebalance
    }

    # Give clock sinks with a slow edge a buffer nearer to them, once
    if {$round == 1 && [info exists ::env(CLOCK_SINK_SLEW)]} {
        repeat_slow_clock_sinks $::env(CLOCK_SINK_SLEW)
    }

    # Repair on the extracted wires
    # Delay cells that only make setup misses go first (flow/eco_procs.tcl).
    # Then electrical limits, setup, and hold with a small margin. Nets that
    # the repair changes lose their extracted parasitics, and the session has
    # no estimate for them (EST-0027; setting one up under the extraction
    # stops the repair with EST-0104), so it reads them as bare pins: on top
    # 10 its one round ended at +0.046 ns and sign-off read -0.102 ns. Setup is
    # repaired to ECO_SETUP_MARGIN for that, and the cells of ECO_DONT_USE,
    # which it sized for too little wire (a sg13g2_buf_1 drove 0.21 pF at
    # 1.3 ns of slew once routed, partition 7), are kept out of the electrical
    # and setup repair; only hold repair may use delay cells.
    set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : $::env(SETUP_MARGIN)}]
    set released [release_hold_cells $setup_margin $::env(ECO_HOLD_MARGIN) sg13g2_dlygate*]
    set_dont_use $::env(ECO_DONT_USE)
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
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
    # non-orthogonal pieces by the router. A released delay cell's input net
    # now runs to its loads, and is routed again too.
    set nets {}
    foreach inst $touched {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
                lappend nets $net
            }
        }
    }
    foreach name $released {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "released delay cell's net $name not found"
        }
        if {[lsearch -exact $nets $net] < 0} {
            lappend nets $net
        }
    }
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "ECO round $round touched [llength $touched] cells, rerouting [llength $nets] nets"
    global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/5_3_eco_congestion.rpt \
        -allow_congestion

    # Route the changed nets
    set_routing_layers -signal Metal1-$::env(MAX_ROUTING_LAYER)
    detailed_route {*}$route_args

    # Repair antennas on the rerouted nets
    # The incremental global route above may end with overflow, and
    # repair_antennas then marks every guide that it writes as congested, on
    # whichever nets its diodes join. detailed_route refuses such guides
    # (DRT-0352), so the repair allows congestion as the global route did.
    set antenna_rounds [expr {[info exists ::env(ANTENNA_ROUNDS)] ? $::env(ANTENNA_ROUNDS) : 3}]
    for {set antenna 0} {$antenna < $antenna_rounds && [check_antennas]} {incr antenna} {
        repair_antennas -allow_congestion
        detailed_route {*}$route_args
    }
}

# Diodes under the Metal2 runs of nets that still break the rule
# The repair rounds' diodes stand beside the gate and may be joined from
# above the run that breaks the rule: on run top 21, five of them left one
# channel net at ratio 1,044.68 (flow/antenna_procs.tcl). Each net left gets
# a diode under its Metal2 run and is routed again.
set left_report $::env(BUILD_DIR)/5_3_eco_antennas_left.rpt
set left [check_antennas -report_file $left_report]
if {$left > 0} {
    set_routing_layers -signal Metal1-$::env(MAX_ROUTING_LAYER)
    puts "diodes under Metal2 runs: [protect_metal2_runs $left_report $left $route_args]"
}
check_antennas -report_file $::env(BUILD_DIR)/5_3_eco_antennas.rpt
global_connect
check_placement -verbose

save_stage
