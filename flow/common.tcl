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
