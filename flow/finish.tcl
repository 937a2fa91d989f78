# ============================================================================
# finish.tcl    fill, final database, netlist and parasitics
# ============================================================================
source flow/late.tcl
load_late_stage $build/$finish_input
set ::clock_tree_built 1
read_sdc constraints/bir_slice_func.sdc

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement $filler_cells
global_connect
check_placement -verbose

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [list {*}$filler_cells $tap_cell] $build/6_final.v
write_sdc $build/6_final.sdc

# ----------------------------------------------------------------------------
# Extraction and final timing
# ----------------------------------------------------------------------------
read_extracted_parasitics $build/6_final.spef
report_stage_timing final
set ::clock_report_no_stop 1
source scripts/clock_report.tcl
