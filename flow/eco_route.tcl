# ============================================================================
# eco_route.tcl    detailed route of the ECO's repairs
# ============================================================================
# A stage of its own after eco.tcl, whose checkpoint holds the repaired
# cells and the incremental global route, so that a router that runs out
# of memory costs only itself: twice the router was stopped for memory
# while sign-off ran beside it.
source flow/late.tcl
load_routed_stage $build/5_3_eco_placed.odb

# Eight threads, pinned, so that the round repeats and leaves memory for
# a stage beside it.
set_thread_count $eco_route_threads
detailed_route -droute_end_iter $route_end_iter -output_drc $reports/eco_drc.rpt -verbose 1

write_db $build/5_3_eco.odb

read_extracted_parasitics $build/5_3_eco.spef
report_stage_timing eco
