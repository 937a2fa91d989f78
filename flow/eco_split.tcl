# ============================================================================
# eco_split.tcl    slew repair by load splitting on the routed database
# ============================================================================
# The slew misses of the detailed route, each mended by a buffer. A swap to
# SLVT cannot mend them all: R20's last twelve had SLVT drivers, and the
# output slew of a large buffer hardly follows its input slew (swapping the
# five BUFx24 stages ahead of the scan enables' last repeater to SLVT took
# 0.02 ps off their 326.4 ps at FF). Each net over the margin gets one
# buffer: the loads farther from the driver than half of the farthest one
# move to it, and it stands halfway between the driver and their centroid,
# so that a long wire to a few far loads (a scan hop) and a wide fan of
# loads (a scan enable) are both cut in two. The Vt-swap stage (eco_vt.tcl)
# follows and takes the setup misses of the new route.
#
# This session reads the extraction and decides; it writes no database,
# since a database written after an extraction in the same session loses
# wire ends and vias (R19). eco_split_apply.tcl makes the same insertions on
# the routed database in a session of its own, and routes them.
source flow/late.tcl
source flow/eco_common.tcl
set eco_split_input [expr {[info exists ::env(ECO_SPLIT_INPUT)] ? $::env(ECO_SPLIT_INPUT) : "5_2_route_detail.odb"}]
load_late_stage $build/$eco_split_input
set ::clock_tree_built 1
read_sdc constraints/bir_slice_func.sdc
set_dont_use $dont_use
set block [ord::get_db_block]

# Both modes: scan_en and test_mode free, so that the scan enables and the
# shift paths have slews (the misses of R20 are the same in both modes)
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Placement estimates first, so that the nets that the insertions make are
# estimated; the SPEF then replaces every routed net's estimate
estimate_parasitics -placement
read_extracted_parasitics $build/5_5_eco_split_before.spef

# The library's limit is 320 ps. The block is routed again after the
# insertions, and that route moves every net's slew. From R22's first round
# (buffers on pins within 2.5% of the limit, then the full route) to its
# route's extraction, the worst load slew of each net moved by up to
# +90.4 ps on nets of 16 loads or more (the scan-enable repeater nets, 50
# to 95 loads: one went from 252.7 to 343.1 ps) and by up to +35.3 ps on
# the others. So a net of 16 loads or more is split from 220 ps, and any
# other net from 285 ps.
set eco_split_library_slew 320.0
set eco_split_wide_fanout 16
set eco_split_wide_slew 220.0
set eco_split_slew 285.0

# The stage acts only on a route that has a pin within 2.5% of the limit
# (312 ps): a route without one is kept, since any edit costs a full route
# again, which moves every net's slew as above. Once it acts, every net
# over the thresholds above is split.
set eco_split_trigger_slew 312.0
set trigger [slew_violators $eco_split_trigger_slew]
set narrow [slew_violators $eco_split_slew]
set wide [slew_violators $eco_split_wide_slew]
if {![llength $trigger]} {
    puts "eco_split: no pin over [format %.0f $eco_split_trigger_slew] ps; no edit"
    set narrow {}
    set wide {}
} else {
    puts "eco_split: [llength $trigger] pins over [format %.0f $eco_split_trigger_slew] ps"
}
puts "eco_split: [llength $narrow] pins over [format %.0f $eco_split_slew] ps and [llength $wide] over [format %.0f $eco_split_wide_slew] ps before"
set nets {}
foreach {list all_nets} [list $narrow 1 $wide 0] {
    foreach name $list {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} continue
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} continue
        if {!$all_nets && [net_loads $net] < $eco_split_wide_fanout} continue
        dict lappend nets [get_full_name $net] $name
    }
}
puts "eco_split: [dict size $nets] nets to split"

set edits [split_nets $nets eco_split]

# The insertions as this session's timer sees them: new nets estimated from
# placement, the rest extracted
set left [slew_violators $eco_split_library_slew]
set left_margin [slew_violators $eco_split_slew]
set left_wide 0
foreach name [slew_violators $eco_split_wide_slew] {
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {[llength $net] && [net_loads $net] >= $eco_split_wide_fanout} { incr left_wide }
}
puts "eco_split: [llength $edits] buffers; after them [llength $left] pins over [format %.0f $eco_split_library_slew] ps, [llength $left_margin] over [format %.0f $eco_split_slew] ps, $left_wide on nets of $eco_split_wide_fanout loads or more over [format %.0f $eco_split_wide_slew] ps"
set_max_transition $eco_split_library_slew [current_design]
foreach edit $edits {
    lassign $edit buffer master x y net_name load_pins made
    foreach pin [list $made/A [lindex $load_pins 0]] {
        set sta_pin [get_pins $pin]
        puts [format "eco_split:   %s slew %.1f ps" $pin \
            [expr {max([get_property $sta_pin slew_max_rise], [get_property $sta_pin slew_max_fall])}]]
    }
}
# Timing in functional mode, as the other stages report it
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
report_stage_timing eco_split_estimate

set handle [open $build/5_5_eco_split_edits.txt w]
puts $handle "# eco_split.tcl: buffer master x_um y_um net load_pins, written from [file tail $eco_split_input]"
foreach edit $edits { puts $handle [lrange $edit 0 5] }
close $handle
if {[llength $left]} {
    puts "eco_split: pins still over the library's limit in this session's estimate: [lrange $left 0 9]"
}
