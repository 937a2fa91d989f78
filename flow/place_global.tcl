# ============================================================================
# place_global.tcl    timing-driven global placement and scan stitching
# ============================================================================
source flow/load.tcl
load_stage $build/2_3_scan.odb
read_sdc constraints/bir_slice_func.sdc

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.25
set_dont_use $dont_use

# Synthesis buffers go; repair_design buffers again on placed wires
remove_buffers

# One tie cell for each load, beside it
repair_tie_fanout */[join $tie_lo /]
repair_tie_fanout */[join $tie_hi /]

# CI places by wire length alone, in a third of the time
set effort [expr {[info exists ::env(PLACE_EFFORT)] && $::env(PLACE_EFFORT) eq "ci" ? {} : {-timing_driven -routability_driven}}]
global_placement {*}$effort -density $place_density -pad_left 1 -pad_right 1

source flow/scan_stitch.tcl

# Legal positions, so that the checkpoint can be checked as placed
detailed_placement

# Stop on an unconstrained endpoint, an unclocked flop or a loop
if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]} {
    error "place_global: the functional constraints leave paths open"
}

write_db $build/3_1_place_global.odb
