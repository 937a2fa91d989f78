# ============================================================================
# load.tcl    libraries and design loading for OpenROAD stages
# ============================================================================
source flow/settings.tcl
source flow/outline.tcl
set_thread_count $threads
file mkdir $reports

proc read_libraries {} {
    suppress_message STA 1212
    foreach lib [concat [corner_libs SS {L SL R}] [list $::macro_lib]] {
        read_liberty $lib
    }
}

proc read_physical {} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs { read_lef $lef }
    read_lef $::macro_lef
}

# Checkpoint of an earlier stage, with libraries and parasitics estimates
proc load_stage {odb} {
    read_libraries
    read_db $odb
    source $::platform_dir/setRC.tcl
}

proc macros {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::macro_master} { lappend found $inst }
    }
    return $found
}

proc um {dbu} { return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}] }
proc dbu {um} { return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}] }
