# ============================================================================
# route_global.tcl    global route, repair on routed wires
# ============================================================================
source flow/late.tcl
source flow/eco_common.tcl
load_late_stage $build/5_0_scan_hold.odb
set ::clock_tree_built 1
read_sdc constraints/bir_slice_func.sdc

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set_route_adjustments
set_dont_use $dont_use
set_placement_padding -global -left 1 -right 1

# ----------------------------------------------------------------------------
# Clock trunks
# ----------------------------------------------------------------------------
create_ndr -name clock_spacing -spacing $clock_ndr_spacing
set trunk_nets [clock_trunk_nets]
if {$clock_ndr} {
    foreach net $trunk_nets {
        assign_ndr -ndr clock_spacing -net [$net getName]
    }
}
puts "route_global: [llength $trunk_nets] clock trunk nets, clock nets on $min_clock_layer to $max_route_layer, spacing rule [expr {$clock_ndr ? {on} : {off}}], adjustments $route_adjustments"

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Without -allow_congestion the router stops on overflow, so detailed
# routing never starts on a congested design.

# An incremental route after a repair may end with a little congestion where
# the repair grew cells into a full region (blk, R15: GRT-0116 after the
# second setup repair). The router takes it with a warning (GRT-0115), and
# the detailed router, which must end with no marker, resolves it or shows
# it. This OpenROAD writes no congestion report for an incremental route
# (blk, R16), so the amount is not counted here: the stage's log is searched
# for GRT-0115 after the stage (Makefile), and a report that does appear is
# summed.
proc end_incremental_route {name} {
    global reports
    set report $reports/route_global_congestion_$name.rpt
    file delete -force $report
    global_route -end_incremental -allow_congestion -congestion_report_file $report
    if {![file exists $report]} {
        puts "route_global: incremental route after $name: no congestion report written"
        return
    }
    set gcells 0
    set overflow 0
    set handle [open $report]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {overflow:(\d+)} $line -> amount]} {
            incr gcells
            incr overflow $amount
        }
    }
    close $handle
    puts "route_global: incremental route after $name: $gcells congested gcells, overflow $overflow"
}

pin_access
global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $reports/route_global_congestion.rpt \
    -congestion_report_iter_step 5
source scripts/clock_detours.tcl
clock_detours $reports/route_global_clock_nets.rpt

estimate_parasitics -global_routing
set ::clock_report_no_stop 1
set clock_report_file $reports/route_global_routed_clocks.rpt
source scripts/clock_report.tcl

# ----------------------------------------------------------------------------
# Port-register branches
# ----------------------------------------------------------------------------
# CLOCK_TRIM=0 leaves the port registers as routed
if {![info exists ::env(CLOCK_TRIM)] || $::env(CLOCK_TRIM)} {
    source flow/clock_trim.tcl
    clock_trim
    clock_detours $reports/route_global_clock_nets_trimmed.rpt
} else {
    puts "route_global: clock trim not run (CLOCK_TRIM=0)"
}

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_stage_timing route_global_before_repair
set clock_report_file $reports/route_global_before_repair_clocks.rpt
source scripts/clock_report.tcl

# Slew is repaired to 15% under the library's 320 ps limit, for the detailed
# route's drift: R17's route, repaired here to the limit itself, left 12
# pins over it at sign-off (R20) and 157 within 5% of it, and each slew
# miss left after the route costs a slew ECO and a second full detailed
# route (eco_split, 1 h 45 min at 43 GB in R23).
set route_slew_margin 15
repair_design_both_modes -slew_margin $route_slew_margin

global_route -start_incremental
detailed_placement
end_incremental_route repair

estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent
detailed_placement
end_incremental_route timing

# Hold is repaired in functional mode; shift paths have hold buffers of
# their own (scan_hold.tcl). The repair reads the global route's
# parasitics, written to a SPEF and read back over placement estimates, so
# that the resizer estimates from placement only the nets that it changes.
# On the global route's parasitics themselves every hold buffer makes the
# router route its nets again (est::updateParasitics,
# grt::updateDirtyRoutes): R14's repair of 7,233 endpoints printed no
# progress after its first row in 70 minutes. On placement estimates alone
# (HOLD_PARASITICS=placement) the repair saw the clock arrivals of the
# estimate, not of the routed clock nets: R17 found 4,214 hold endpoints
# there against 1,626 on the global route and placed 6,220 hold buffers.
set hold_parasitics [expr {[info exists ::env(HOLD_PARASITICS)] ? $::env(HOLD_PARASITICS) : "global_routing_spef"}]
puts "route_global: hold repaired on $hold_parasitics parasitics"
if {$hold_parasitics eq "global_routing_spef"} {
    set hold_spef $build/5_1_hold.spef
    foreach file [glob -nocomplain $build/5_1_hold*.spef] { file delete $file }
    estimate_parasitics -global_routing -spef_file $hold_spef
    set written [lsort [glob -nocomplain $build/5_1_hold*.spef]]
    puts "route_global: global-route parasitics written to $written"
    estimate_parasitics -placement
    foreach corner {slow fast} {
        set file [lsearch -inline -glob $written "*_${corner}*"]
        if {$file eq ""} { set file $hold_spef }
        if {![file exists $file]} {
            puts "route_global: no SPEF of the global route for the $corner corner"
            exit 1
        }
        read_spef -corner $corner $file
    }
} else {
    estimate_parasitics -$hold_parasitics
}
set hold_endpoints [sta::endpoint_violation_count min]
set cells_before [llength [[ord::get_db_block] getInsts]]
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 10
detailed_placement
end_incremental_route hold
set hold_buffers [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]
puts "route_global: $hold_endpoints hold endpoints before repair, $hold_buffers hold buffers"

# Design repair once more. The hold buffers and the setup repair come after
# the first one and leave slew misses that sign-off then reads: R15 ended
# the stage with output20335/A at 406.9 ps against the 320 ps limit, and
# sign-off read 403.2 ps there.
estimate_parasitics -global_routing
repair_design_both_modes -slew_margin $route_slew_margin

global_route -start_incremental
detailed_placement
end_incremental_route design_after_hold

# Setup once more on global-route parasitics. The hold buffers were placed
# against estimated arrivals and cost setup on the routed clocks: R14 went
# from +7.5 ps after its setup repair to -69.2 ps after the hold repair.
estimate_parasitics -global_routing
report_stage_timing route_global_after_hold
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent
detailed_placement
end_incremental_route setup

# Slew misses that the design repairs leave. After the second repair, blk
# kept 36 pins over the 320 ps limit (up to 602.6 ps) on global-route
# parasitics (R24), on nets whose routes run far round their pins: a BUFx3
# 105 um from its eight loads, scan hops of 50 to 60 um whose routes turn
# round the congestion. The resizer buffers such a net on its own Steiner
# estimate, and the incremental route then puts the detour back. Each net
# with a pin over the margin is split by one buffer (split_nets, as the
# slew ECO does on the routed block), in both modes, and routed again; a
# second round takes what the first one leaves.
set route_split_slew [expr {320.0 * (1.0 - $route_slew_margin / 100.0)}]
for {set round 1} {$round <= 2} {incr round} {
    estimate_parasitics -global_routing
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
    set nets {}
    foreach name [slew_violators $route_split_slew] {
        set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
        if {[llength $net]} { dict lappend nets [get_full_name $net] $name }
    }
    puts "route_global: split round $round, [dict size $nets] nets with a pin over [format %.0f $route_split_slew] ps"
    if {[dict size $nets]} {
        global_route -start_incremental
        set edits [split_nets $nets route_split_$round]
        detailed_placement
        end_incremental_route split_$round
    }
    set_max_transition 320.0 [current_design]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
    if {![dict size $nets]} break
}

# Setup once more after the splits. blk's setup repair reached -16.1 ps and
# the 44 split buffers after it left -61.7 ps (R26). The repair keeps to the
# 320 ps limit, not to the margin, so the pins that it leaves over the
# margin are counted.
estimate_parasitics -global_routing
report_stage_timing route_global_after_split
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent
detailed_placement
end_incremental_route setup_after_split
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set over_margin [llength [slew_violators $route_split_slew]]
set_max_transition 320.0 [current_design]
set over_limit [llength [slew_violators]]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
puts "route_global: after the last setup repair, $over_margin pins over [format %.0f $route_split_slew] ps and $over_limit over 320 ps"
check_placement -verbose

# No net may end the stage with a single pin (scripts/check_lone_pins.tcl
# makes the same test on a written database)
set lone [lone_pin_nets]
if {[llength $lone]} {
    puts "route_global: [llength $lone] nets with a single pin:"
    foreach line $lone { puts "  $line" }
    exit 1
}

write_db $build/5_1_route_global.odb
write_guides $build/5_1_route_global.guide

estimate_parasitics -global_routing
report_stage_timing route_global
set handle [open $reports/route_global_timing.rpt a]
puts $handle "Hold endpoints before repair: $hold_endpoints, hold buffers: $hold_buffers"
close $handle
clock_detours $reports/route_global_clock_nets_final.rpt
set clock_report_file $reports/route_global_clocks.rpt
source scripts/clock_report.tcl
