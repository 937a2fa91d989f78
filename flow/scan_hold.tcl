# ============================================================================
# scan_hold.tcl    hold delay in front of scan inputs
# ============================================================================
# A stage of its own, because a session that has read the shift
# constraints cannot drop them again. Chains are stitched by location before the
# tree, so neighbours in a chain can sit on branches up to 100 ps apart,
# and the shift path from one flop's QN to the next one's SI has no logic.
# The resizer leaves these paths, because their launching flops also drive
# setup-critical logic. Each scan input that misses hold in the shift
# constraints gets its own chain of hold buffers, which no other path sees.

source flow/late.tcl
load_late_stage $build/4_cts.odb
set ::clock_tree_built 1
read_sdc constraints/bir_slice_shift.sdc
set_placement_padding -global -left 1 -right 1
estimate_parasitics -placement
report_worst_slack -min > /dev/null

unset_dont_use [get_lib_cells */$scan_hold_buffer]
set scan_hold_pins 0
set scan_hold_buffers 0
foreach pin [get_pins */SI] {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack >= $scan_hold_margin} continue
    set count [expr {int(ceil(($scan_hold_margin - $slack) / $scan_hold_step))}]
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $scan_hold_buffer -load_pins [list $pin] \
            -buffer_name scan_hold_$scan_hold_buffers -net_name scan_hold_net_$scan_hold_buffers
        incr scan_hold_buffers
    }
    incr scan_hold_pins
}
detailed_placement
puts "scan_hold: $scan_hold_buffers hold buffers in front of $scan_hold_pins scan inputs"
write_db $build/5_0_scan_hold.odb

estimate_parasitics -placement
report_worst_slack -min
report_checks -path_delay min -digits 1 > $reports/scan_hold_shift.rpt
