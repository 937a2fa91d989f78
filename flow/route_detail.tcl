# ============================================================================
# route_detail.tcl    detailed route and its DRC report
# ============================================================================
source flow/late.tcl
load_routed_stage $build/5_1_route_global.odb

# The router scales with threads, so it gets a count of its own, pinned
# like the others so that a route repeats. Twelve leave memory for one
# more stage beside it (R02 peaked at 38.5 GB on 14).
set_thread_count $route_threads

# ASAP7 has no antenna rules in its technology LEF, so no antenna repair
# runs. check_antennas below shows that nothing is judged.
detailed_route -droute_end_iter $route_end_iter -output_drc $reports/route_drc.rpt -drc_report_iter_step 8 \
    -verbose 1

write_db $build/5_2_route_detail.odb
check_antennas -report_file $reports/route_antenna.rpt
