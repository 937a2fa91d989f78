# ============================================================================
# place.tcl    design repair, detailed placement and placement reports
# ============================================================================
source flow/load.tcl
load_stage $build/3_1_place_global.odb
read_sdc constraints/bir_slice_func.sdc
set block [ord::get_db_block]

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.25
set_dont_use $dont_use

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
# buffer_ports passes over inputs under case analysis, so the scan enable and
# test mode get their port buffers by hand.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach port {scan_en test_mode} {
    set net [[$block findBTerm $port] getNet]
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name ${port}_port_buffer
}

# The scan enable and test mode fan out to every flop and clock gate. Case
# analysis would hide those nets from repair, so it is lifted for repair
# and set again for the reports.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

detailed_placement

# Setup repair on placed wires. The answer crossbar's loop between banks
# crosses the macro band and needs sizing and buffering at this stage.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/3_2_place.odb

# ----------------------------------------------------------------------------
# Timing at SS
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set handle [open $reports/place_timing.rpt w]
puts $handle "Setup at SS, functional constraints, ideal clocks, placement parasitics"
puts $handle [format "WNS %.1f ps, TNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $handle "\nWorst 20 paths\n"
puts $handle [format "%8s  %-60s  %s" slack startpoint endpoint]
set paths {}
foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1] {
    lappend paths [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}
foreach entry [lrange [lsort -real -index 0 $paths] 0 19] {
    puts $handle [format "%8.1f  %-60s  %s" {*}$entry]
}

# Failing endpoints by unit, for the RTL owners
proc unit_of {pin} {
    if {![regexp {^((g_[a-z_]+\[[0-9]+\]\.)?u_[a-z_]+)} $pin -> unit]} { return "ports and top" }
    return [regsub -all {\[[0-9]+\]} $unit {[*]}]
}
set units {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set key "[unit_of [get_full_name [get_property $path startpoint]]] -> [unit_of [get_full_name [get_property $path endpoint]]]"
    set slack [get_property $path slack]
    if {![dict exists $units $key]} { dict set units $key [list $slack 0] }
    lassign [dict get $units $key] worst count
    dict set units $key [list [expr {min($worst, $slack)}] [incr count]]
}
puts $handle "\nFailing endpoints by start and end unit\n"
puts $handle [format "%8s %6s  %s" worst count "start unit -> end unit"]
foreach {key value} [lsort -stride 2 -real -index {1 0} $units] {
    puts $handle [format "%8.1f %6d  %s" {*}$value $key]
}
close $handle
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $reports/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
puts [exec cat $reports/place_timing.rpt]

# ----------------------------------------------------------------------------
# Band densities
# ----------------------------------------------------------------------------
# Regions follow the macros: north band above them, south band below, and
# between the columns the west strip and the four channels.
set core [$block getCoreArea]
set columns {}
set band_y0 [$core yMax]
set band_y1 [$core yMin]
foreach inst [macros] {
    set box [$inst getBBox]
    lappend columns [list [$box xMin] [$box xMax]]
    set band_y0 [expr {min($band_y0, [$box yMin])}]
    set band_y1 [expr {max($band_y1, [$box yMax])}]
}
set columns [lsort -unique -integer -index 0 $columns]

set regions [list \
    north [list [$core xMin] $band_y1 [$core xMax] [$core yMax]] \
    south [list [$core xMin] [$core yMin] [$core xMax] $band_y0] \
    west  [list [$core xMin] $band_y0 [lindex $columns 0 0] $band_y1]]
set channel 0
for {set index 0} {$index < [llength $columns] - 1} {incr index} {
    set left [lindex $columns $index 1]
    set right [lindex $columns [expr {$index + 1}] 0]
    if {$right - $left > [dbu 1.0]} {
        lappend regions "channel_$channel" [list $left $band_y0 $right $band_y1]
        incr channel
    }
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
    return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}

set blocked {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set handle [open $reports/place_density.rpt w]
puts $handle "Standard-cell density by region after detailed placement (taps included)\n"
puts $handle [format "%-10s %9s %10s %10s %8s" region width_um free_um2 cells_um2 density]
set scale [expr {double([$block getDbUnitsPerMicron]) ** 2}]
foreach {name region} $regions {
    set free [overlap $region $region]
    foreach box $blocked { set free [expr {$free - [overlap $region $box]}] }
    set used 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set used [expr {$used + [overlap $region [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]}]
    }
    puts $handle [format "%-10s %9.1f %10.1f %10.1f %7.1f%%" $name [um [expr {[lindex $region 2] - [lindex $region 0]}]] \
        [expr {$free / $scale}] [expr {$used / $scale}] [expr {100 * $used / $free}]]
}
close $handle
puts [exec cat $reports/place_density.rpt]

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------
# The clock net is still one unbuffered net, so it stays out of the estimate
tee -file $reports/place_congestion.rpt {
    global_route -allow_congestion -congestion_iterations 10 -skip_large_fanout_nets 1000 -verbose \
        -congestion_report_file $reports/place_congestion_markers.rpt
}

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
gui::show "source flow/place_image.tcl" false
