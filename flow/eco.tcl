# ============================================================================
# eco.tcl    timing and slew repair on the routed database
# ============================================================================
# One round on extracted parasitics: the repairs are legalized with every
# other cell locked, inside an incremental global route, and only the nets
# whose pins they touch lose their wires. The checkpoint 5_3_eco_placed.odb
# holds the repaired placement and the incremental route's guides;
# eco_route.tcl routes it in a session of its own.
#
# The detailed router's memory follows the area that its pass has covered,
# not its thread count: on R15's global route it grew by 133 MB/s on 12
# threads and by 10 MB/s on one, to 13.6 GB at 10% of the first pass, and
# jemalloc in place of the system's allocator did not keep it down
# (runs/r16_blk_route.rst). In the same
# session as the repairs it was stopped by the system at 49 GB on R15, so
# the route has a session of its own (eco_route.tcl), where the repairs'
# memory is free. It is a full detailed route: eco_route.tcl says why.
source flow/late.tcl
source flow/eco_common.tcl
# ECO_INPUT names a routed ECO database for a further round
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_2_route_detail.odb"}]
load_routed_stage $build/$eco_input
set block [ord::get_db_block]
set_route_adjustments
set_dont_use $dont_use
set_placement_padding -global -left 1 -right 1

# ----------------------------------------------------------------------------
# Parasitics of the routed wires, read into each corner
# ----------------------------------------------------------------------------
# Placement estimates first, so that the resizer estimates each net that it
# changes: without them it ran on wire-load models (EST-0027), that is with
# no wire on the new and resized nets, and met setup with 60 resized cells
# where 189 were needed on placement estimates (R18). The SPEF read after
# them replaces the estimate of every routed net; the nets that the repair
# leaves alone keep their extracted values.
estimate_parasitics -placement
read_extracted_parasitics $build/5_3_eco_before.spef
report_stage_timing eco_before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# eco_route.tcl routes every signal net again from its guides, so each
# path's wires can come back a few ps different from the ones extracted
# here, and the nets that the repair changes are estimated from placement
# until they are routed: setup is repaired with 10 ps of margin, slew and
# capacitance with 10%, hold with 5 ps.
set eco_setup_margin 10
set eco_hold_margin  5
set eco_electrical_margin 10

proc cell_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}
set signatures_before [net_signatures]
set masters_before [cell_masters]

global_route -start_incremental
repair_design_both_modes -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns $repair_tns_percent
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0 -max_buffer_percent 5

# Only new and resized cells move: every other placed cell is locked while
# they are legalized, so that the routed wires around them stay valid.
set locked {}
set moving 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    } else {
        incr moving
    }
}
puts "eco: $moving new or resized cells legalized, [llength $locked] locked"
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

set touched 0
dict for {name items} [net_signatures] {
    if {[dict exists $signatures_before $name] && [dict get $signatures_before $name] eq $items} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr touched
    }
}
puts "eco: routed wires of $touched touched nets removed"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
write_db $build/5_3_eco_placed.odb
