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
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef -corner slow $build/6_final.spef
read_spef -corner fast $build/6_final.spef
report_stage_timing final
set ::clock_report_no_stop 1
source scripts/clock_report.tcl
