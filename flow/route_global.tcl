# ============================================================================
# route_global.tcl    global route, repair on routed wires
# ============================================================================
source flow/late.tcl
load_late_stage $build/5_0_scan_hold.odb
set ::clock_tree_built 1
read_sdc constraints/bir_slice_func.sdc

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set_route_adjustments
set_dont_use $dont_use
set_placement_padding -global -left 1 -right 1

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Without -allow_congestion the router stops on overflow, so detailed
# routing never starts on a congested design.
pin_access
global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $reports/route_global_congestion.rpt

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_stage_timing route_global_before_repair
set ::clock_report_no_stop 1
set clock_report_file $reports/route_global_before_repair_clocks.rpt
source scripts/clock_report.tcl

unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_global_congestion_repair.rpt

estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent

# Hold is repaired on the routed database (eco.tcl). Inside the
# incremental global route, hold repair of 6,893 endpoints had not ended
# after 45 minutes (run R01).
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_global_congestion_timing.rpt
check_placement -verbose

write_db $build/5_1_route_global.odb
write_guides $build/5_1_route_global.guide

estimate_parasitics -global_routing
report_stage_timing route_global
set clock_report_file $reports/route_global_clocks.rpt
source scripts/clock_report.tcl
