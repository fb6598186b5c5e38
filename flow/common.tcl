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
