# Shared stage setup

proc read_libraries {} {
    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
        foreach lib $::env([string toupper $corner]_LIB_FILES) {
            read_liberty -corner $corner $lib
        }
    }
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
}

proc load_stage {previous} {
    read_libraries
    read_db $::env(BUILD_DIR)/$previous.odb
    read_sdc $::env(SDC_FILE)
    source $::env(PLATFORM_DIR)/setRC.tcl
    set layer_rc $::env(FLOW_DIR)/$::env(DESIGN_NAME)/layer_rc.tcl
    if {[file exists $layer_rc]} {
        source $layer_rc
    }
}

# Limits of the flow's own repair
# The kit's cells allow an edge of up to about 2.5 ns, and repair left weak
# cells on long wires within it: a sg13g2_buf_1 that placement added drove
# 0.23 pF at 1.4 ns of slew, and 443 drivers of the partition stood over
# 0.75 ns at the slow corner on scaled extraction (trial partition 10, on the
# scripts of commit a72ae27). Such a stage costs about 1.2 ns where a stronger cell
# takes 0.3, and its delay grows with each error in the wire estimate. The
# flow's repair, from placement to the routed ECO, therefore keeps every data
# edge under FLOW_MAX_SLEW. The limit is the flow's: the final stage, sign-off
# and the hand-off read the level's constraints only.
proc flow_limits {} {
    if {[info exists ::env(FLOW_MAX_SLEW)] && $::env(FLOW_MAX_SLEW) ne ""} {
        set_max_transition $::env(FLOW_MAX_SLEW) [current_design]
    }
}

proc save_stage {} {
    write_db $::env(BUILD_DIR)/$::env(STAGE).odb
    puts "saved $::env(STAGE).odb"
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command compare_names $found]
}

proc compare_names {first second} {
    string compare [$first getName] [$second getName]
}

proc microns {value} {
    ord::dbu_to_microns $value
}

proc dbu {value} {
    ord::microns_to_dbu $value
}

proc report_stage {} {
    report_tns -digits 3
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    foreach corner $::env(CORNERS) {
        puts "worst paths at $corner"
        report_checks -path_delay max -scenes $corner -format end -group_path_count 3 -digits 3
        report_checks -path_delay min -scenes $corner -format end -group_path_count 3 -digits 3
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_design_area
}
