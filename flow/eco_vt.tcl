# ============================================================================
# eco_vt.tcl    slew and setup repair by threshold-voltage swaps, routed
# ============================================================================
# The last slew and setup misses after the ECO route, repaired without a
# route: the only move is a swap to another threshold voltage of the same
# cell. In this library the L, SL and R variants of a cell have the same
# size, pins and routing-layer shapes (their LEF macros differ only in the
# FOREIGN name and the LVTN/SLVTN implant shapes), so every routed wire
# stays as it is and the extraction stays valid. The stage fails if any
# other change is found.
#
# On R17's routed database (setup -45.6 ps, 81 slew pins at sign-off's SS)
# it swapped 26 slew drivers and 58 cells on setup paths in 4 min 24 s at
# 5.9 GB: setup +5.5 ps and hold +5.8 ps on the extraction, with 12 pins
# still over the slew limit in the flow's view, all behind SLVT drivers
# (R18). Those need a buffer or a larger cell, that is the ECO route.
source flow/late.tcl
source flow/eco_common.tcl
set eco_vt_input [expr {[info exists ::env(ECO_VT_INPUT)] ? $::env(ECO_VT_INPUT) : "5_5_eco_split.odb"}]
# Loaded without routing layers, so that the global router never starts:
# inside an incremental global route the swaps cost 95 nets their routed
# wires (R18, sign-off's routing check: 95 opens), and outside one the
# router's callback on a swapped cell stopped the session (signal 11 in
# GlobalRouter::addDirtyNet).
load_late_stage $build/$eco_vt_input
set ::clock_tree_built 1
read_sdc constraints/bir_slice_func.sdc
set block [ord::get_db_block]
set_dont_use $dont_use

read_extracted_parasitics $build/5_4_eco_vt_before.spef
report_stage_timing eco_vt_before

# Setup margin as the flow's, since sign-off extracts on its own
set eco_vt_setup_margin 5

proc vt_family {master} {
    regsub {_ASAP7_75t_(L|SL|R)$} $master {} family
    return $family
}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set nets_before [llength [$block getNets]]

# Slew: the driver of each pin over the limit takes the SLVT variant of
# its cell, if it has one and is not SLVT already, and keeps it if no hold
# path through it then misses. Sign-off's slew limit is the library's
# (320 ps); the flow's timer has the SS and FF corners.
proc fastest_variant {master} {
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> family vt]} { return "" }
    set cell [get_lib_cells -quiet */${family}_ASAP7_75t_SL]
    return [expr {[llength $cell] ? "${family}_ASAP7_75t_SL" : ""}]
}
proc slew_swaps {round} {
    set drivers {}
    set unswappable 0
    foreach name [slew_violators] {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} continue
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set inst [get_cells -of_objects $driver]
            set master [get_property $inst ref_name]
            set target [fastest_variant $master]
            if {$target eq ""} { incr unswappable; continue }
            dict set drivers [get_full_name $inst] [list $master $target]
        }
    }
    dict for {inst pair} $drivers {
        replace_cell [get_cells $inst] [lindex $pair 1]
    }
    # A swap that leaves a hold miss behind is undone
    set undone 0
    dict for {inst pair} $drivers {
        set worst 1e9
        foreach pin [get_pins -quiet -of_objects [get_cells $inst] -filter "direction == output"] {
            set slack [get_property $pin slack_min]
            if {$slack ne "" && $slack < $worst} { set worst $slack }
        }
        if {$worst < $::eco_vt_hold_floor} {
            replace_cell [get_cells $inst] [lindex $pair 0]
            incr undone
        }
    }
    set left [llength [slew_violators]]
    puts "eco_vt: slew round $round: [dict size $drivers] drivers to SLVT, $undone undone for hold, $unswappable pins' drivers without a faster variant, $left pins over the limit after"
    return [expr {[dict size $drivers] - $undone}]
}
set eco_vt_hold_floor 2.0  ;# ps, as get_property gives it

proc routed_nets {} {
    set routed {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} { dict set routed [$net getName] 1 }
    }
    return $routed
}
set routed_before [routed_nets]
foreach round {1 2 3} {
    if {![slew_swaps $round]} break
}
# Setup: every cell on a path that misses the margin takes its SLVT
# variant, round by round. The resizer's own Vt swap (repair_timing
# -sequence vt_swap) cannot serve here: outside an incremental global
# route it stops the session (signal 11 in GlobalRouter::addDirtyNet, on
# R17's and on R18's routed databases), and inside one the route takes
# the wires of every net that it touches (R18: 95 opens at sign-off).
# ECO_VT_SWAP=sizeup swaps to the next larger cell instead; it is the
# failing case of the check below (make test_eco_vt).
proc larger_variant {master} {
    if {![regexp {^(.*)x([0-9]+)(_ASAP7_75t_.*)$} $master -> stem size suffix]} { return "" }
    foreach bigger {2 3 4 5 6 8 10 12 16} {
        if {$bigger > $size && [llength [get_lib_cells -quiet */${stem}x${bigger}${suffix}]]} { return "${stem}x${bigger}${suffix}" }
    }
    return ""
}
set eco_vt_swap [expr {[info exists ::env(ECO_VT_SWAP)] ? $::env(ECO_VT_SWAP) : "vt"}]
foreach round {1 2 3 4 5 6} {
    set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
        -slack_max $eco_vt_setup_margin]
    set swaps 0
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set inst [get_cells -of_objects $pin]
            set master [get_property $inst ref_name]
            set target [expr {$eco_vt_swap eq "vt" ? [fastest_variant $master] : [larger_variant $master]}]
            if {$target eq ""} continue
            replace_cell $inst $target
            incr swaps
        }
    }
    puts [format "eco_vt: setup round %d: %d paths under %.1f ps, %d cells swapped, WNS now %.1f ps" \
        $round [llength $paths] $eco_vt_setup_margin $swaps [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    if {!$swaps} break
}

# The resizer may have re-estimated the nets of the swapped cells; their
# wires are unchanged, so the extraction is read again before the report
read_spef -corner slow $build/5_4_eco_vt_before.spef
read_spef -corner fast $build/5_4_eco_vt_before.spef

# A setup swap that leaves a hold miss behind is undone
set undone 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [lindex [dict get $before $name] 0]
    if {[[$inst getMaster] getName] eq $master} continue
    set sta_inst [get_cells [string map {\\ {}} $name]]
    set worst 1e9
    foreach pin [get_pins -quiet -of_objects $sta_inst -filter "direction == output"] {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    if {$worst < $eco_vt_hold_floor} {
        replace_cell $sta_inst $master
        incr undone
    }
}
if {$undone} {
    read_spef -corner slow $build/5_4_eco_vt_before.spef
    read_spef -corner fast $build/5_4_eco_vt_before.spef
}
puts "eco_vt: $undone swaps undone for hold"

# Hold: each combinational cell on a path under the hold floor takes its
# RVT variant, the slowest, if every setup path through it keeps the setup
# margin; round by round. R28's base came back from the slew ECO's full
# route at hold -2.9 ps at FF in the flow's extraction (8 endpoints, all
# within a receive link, behind clock gates that a clock repeater delays);
# sign-off's hold has matched the flow's within 0.1 ps (R27: +0.8 ps both).
proc slowest_variant {master} {
    if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> family vt]} { return "" }
    set cell [get_lib_cells -quiet */${family}_ASAP7_75t_R]
    return [expr {[llength $cell] ? "${family}_ASAP7_75t_R" : ""}]
}
set hold_swaps 0
foreach round {1 2 3 4} {
    set paths [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
        -slack_max $eco_vt_hold_floor]
    # Candidates first: a swap invalidates the paths that the timer found
    set candidates {}
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set inst [get_cells -of_objects $pin]
            set master [get_property $inst ref_name]
            if {[regexp {^(DFF|SDF|ICG|DHL|DLL|fakeram)} $master]} continue
            set db_net [[sta::sta_to_db_pin $pin] getNet]
            if {$db_net eq "NULL" || [$db_net getSigType] eq "CLOCK"} continue
            if {[slowest_variant $master] eq ""} continue
            dict set candidates [get_full_name $inst] [get_full_name $pin]
        }
    }
    set swaps 0
    set kept_back 0
    dict for {name pin_name} $candidates {
        set inst [get_cells $name]
        set master [get_property $inst ref_name]
        replace_cell $inst [slowest_variant $master]
        set setup [get_property [get_pins $pin_name] slack_max]
        if {$setup eq "" || $setup < $eco_vt_setup_margin} {
            replace_cell $inst $master
            incr kept_back
        } else {
            incr swaps
        }
    }
    incr hold_swaps $swaps
    puts [format "eco_vt: hold round %d: %d paths under %.1f ps, %d cells to RVT, %d kept for setup, hold WNS now %.1f ps" \
        $round [llength $paths] $eco_vt_hold_floor $swaps $kept_back [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    if {!$swaps} break
}
if {$hold_swaps} {
    read_spef -corner slow $build/5_4_eco_vt_before.spef
    read_spef -corner fast $build/5_4_eco_vt_before.spef
}

# Every change, the setup, slew and hold swaps alike, must be a swap
# within one cell family, in place
set swapped 0
set wrong {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} { lappend wrong "$name: new instance"; continue }
    lassign [dict get $before $name] master location orient
    set now [[$inst getMaster] getName]
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} { lappend wrong "$name: moved" }
    if {$now eq $master} continue
    if {[vt_family $now] ne [vt_family $master]} { lappend wrong "$name: $master -> $now" } else { incr swapped }
}
if {[llength [$block getInsts]] != [dict size $before]} { lappend wrong "instance count changed" }
if {[llength [$block getNets]] != $nets_before} { lappend wrong "net count changed" }
set routed_after [routed_nets]
dict for {name one} $routed_before {
    if {![dict exists $routed_after $name]} { lappend wrong "$name: routed wires lost" }
}
if {[llength $wrong]} {
    puts "eco_vt: [llength $wrong] changes beyond threshold-voltage swaps:"
    foreach line [lrange $wrong 0 19] { puts "  $line" }
    exit 1
}
puts "eco_vt: $swapped threshold-voltage swaps, no cell moved, no net changed"

report_stage_timing eco_vt

# The swaps go to a list, and eco_vt_apply.tcl makes them on the routed
# database in a session of its own: the extraction above rewrites the
# routed wires in memory, and R18's and R19's databases, written after it,
# lost wire ends (sign-off's GDS check: M2 wires 3 nm short) and broke
# 25,830 V1 enclosures at sign-off's DRC.
set handle [open $build/5_4_eco_vt_swaps.txt w]
puts $handle "# instance from to, written by flow/eco_vt.tcl"
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [lindex [dict get $before $name] 0]
    set now [[$inst getMaster] getName]
    if {$now ne $master} { puts $handle [list $name $master $now] }
}
close $handle
