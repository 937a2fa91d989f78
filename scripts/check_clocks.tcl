# ============================================================================
# check_clocks.tcl    clock insertion delay and skew of a built tree
# ============================================================================
# CHECK_ODB names a database other than the final one of VARIANT. With the
# final database, the flow's own extraction is read; otherwise placement
# estimates stand in.
source flow/late.tcl

set checked [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build/6_final.odb"}]
if {![file exists $checked]} {
    puts "FAIL inputs: $checked is missing"
    exit 1
}
load_late_stage $checked
set ::clock_tree_built 1
read_sdc constraints/bir_slice_func.sdc

set spef [file rootname $checked].spef
if {[file exists $spef]} {
    read_spef -corner slow $spef
    read_spef -corner fast $spef
} else {
    estimate_parasitics -placement
}

if {[catch {source scripts/clock_report.tcl} message]} {
    puts "FAIL $message"
    exit 1
}
