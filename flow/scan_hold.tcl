# ============================================================================
# scan_hold.tcl    hold delay in front of scan inputs
# ============================================================================
# A stage of its own, because a session that has read the shift
# constraints cannot drop them again. The chains are reordered by clock
# arrival and their scan inputs mended in functional mode before
# (scan_order.tcl); this stage takes what only the shift constraints show,
# the paths from the scan input ports. The resizer leaves these paths,
# because their launching flops also drive setup-critical logic. Each scan
# input that misses hold in the shift constraints gets its own chain of hold
# buffers, which no other path sees.

source flow/late.tcl
load_late_stage $build/4_cts.odb
set ::clock_tree_built 1
read_sdc constraints/bir_slice_shift.sdc
set_placement_padding -global -left 1 -right 1

scan_input_hold scan_hold $scan_hold_margin scan_hold
detailed_placement
write_db $build/5_0_scan_hold.odb

estimate_parasitics -placement
report_worst_slack -min
report_checks -path_delay min -digits 1 > $reports/scan_hold_shift.rpt
