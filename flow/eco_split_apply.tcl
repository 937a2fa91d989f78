# ============================================================================
# eco_split_apply.tcl    the buffers of eco_split.tcl, placed and routed
# ============================================================================
# Reads the routed database as the router wrote it (no extraction in this
# session), inserts each buffer of 5_5_eco_split_edits.txt and each clock
# repeater of 5_5_eco_clock_edits.txt, legalizes the new cells with every
# other cell locked, and gives the nets whose pins
# changed new guides by an incremental global route. ECO_SPLIT_ROUTE then
# chooses the detailed route:
#   full (default)  every signal net loses its wires and the block is routed
#                   again from the guides, like the main route;
#   incremental     every other net keeps its wires and loses its guides, so
#                   that the router routes only the changed nets. With guides
#                   on every net the router routes every net again over the
#                   standing wires. On R20's database (R17's route with its
#                   Vt swaps) this mode ended its first pass with 1,704
#                   markers and its second with 1,378, of which 1,370 were
#                   M1 and M2 spacing that the second pass did not reduce
#                   (R21), so it is not the default.
# The stage fails if a net is left without wires or the router ends with
# markers. With no edit, the routed database is written unchanged.
source flow/late.tcl
source flow/eco_common.tcl
source flow/clock_repeater.tcl
set eco_split_input [expr {[info exists ::env(ECO_SPLIT_INPUT)] ? $::env(ECO_SPLIT_INPUT) : "5_2_route_detail.odb"}]
set eco_split_route [expr {[info exists ::env(ECO_SPLIT_ROUTE)] ? $::env(ECO_SPLIT_ROUTE) : "full"}]
if {$eco_split_route ni {full incremental}} {
    puts "eco_split_apply: ECO_SPLIT_ROUTE must be full or incremental, not $eco_split_route"
    exit 1
}
load_routed_stage $build/$eco_split_input
set block [ord::get_db_block]
set_route_adjustments
set_dont_use $dont_use

set signatures_before [net_signatures]
set placed_before {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { dict set placed_before [$inst getName] 1 }
}

# No edit: the routed database is the stage's output as it stands, and no
# route is run. The slew buffers come from eco_split.tcl, the clock
# repeaters from eco_clock.tcl; both files must be there.
set edit_lines 0
foreach file {5_5_eco_split_edits.txt 5_5_eco_clock_edits.txt} {
    if {![file exists $build/$file]} {
        puts "eco_split_apply: $build/$file is missing"
        exit 1
    }
    set handle [open $build/$file]
    foreach line [split [read $handle] "\n"] {
        if {$line ne "" && ![string match "#*" $line]} { incr edit_lines }
    }
    close $handle
}
if {$edit_lines == 0} {
    puts "eco_split_apply: no edit; $eco_split_input is written unchanged and not routed again"
    write_db $build/5_5_eco_split.odb
    exit 0
}

global_route -start_incremental
set handle [open $build/5_5_eco_split_edits.txt]
set inserted 0
set wrong 0
foreach line [split [read $handle] "\n"] {
    if {$line eq "" || [string match "#*" $line]} continue
    lassign $line buffer master x y net_name load_pins
    set pins [get_pins -quiet $load_pins]
    if {[llength $pins] != [llength $load_pins]} {
        puts "eco_split_apply: $buffer: not every load pin is found"
        incr wrong
        continue
    }
    foreach pin $pins {
        if {[get_full_name [get_nets -of_objects $pin]] ne $net_name} {
            puts "eco_split_apply: $buffer: [get_full_name $pin] is not on $net_name"
            incr wrong
        }
    }
    insert_buffer -buffer_cell $master -load_pins $pins -location [list $x $y] \
        -buffer_name $buffer -net_name [string map {_buf _net} $buffer]
    incr inserted
}
close $handle

# Clock repeaters: each takes the named sinks of a clock net onto a new
# clock net that it drives
set handle [open $build/5_5_eco_clock_edits.txt]
set repeaters 0
foreach line [split [read $handle] "\n"] {
    if {$line eq "" || [string match "#*" $line]} continue
    lassign $line repeater master x y net_name load_pins
    set pins [get_pins -quiet $load_pins]
    if {[llength $pins] != [llength $load_pins]} {
        puts "eco_split_apply: $repeater: not every load pin is found"
        incr wrong
        continue
    }
    set on_net 1
    foreach pin $pins {
        if {[get_full_name [get_nets -of_objects $pin]] ne $net_name} {
            puts "eco_split_apply: $repeater: [get_full_name $pin] is not on $net_name"
            incr wrong
            set on_net 0
        }
    }
    if {!$on_net} continue
    insert_clock_repeater $repeater $master $x $y $net_name $load_pins
    incr repeaters
}
close $handle
if {$wrong} { exit 1 }
puts "eco_split_apply: $inserted buffers and $repeaters clock repeaters inserted"

# Only the new cells move
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $placed_before [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

set touched {}
dict for {name items} [net_signatures] {
    if {[dict exists $signatures_before $name] && [dict get $signatures_before $name] eq $items} continue
    lappend touched $name
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco_split_apply: [llength $touched] nets with changed pins: $touched"
global_route -end_incremental -congestion_report_file $reports/eco_split_congestion.rpt

if {$eco_split_route eq "incremental"} {
    # Guides only where there are no wires
    set kept 0
    set to_route 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} {
            $net clearGuides
            incr kept
        } elseif {[llength [$net getGuides]]} {
            incr to_route
        }
    }
    puts "eco_split_apply: $kept routed nets kept, $to_route nets to route"
    if {$to_route != [llength $touched]} {
        puts "eco_split_apply: $to_route nets to route, [llength $touched] touched"
        exit 1
    }
} else {
    set cleared [remove_signal_wires]
    puts "eco_split_apply: routed wires of $cleared more signal nets removed; the block is routed again from its guides"
}

set_thread_count $route_threads
detailed_route -droute_end_iter $route_end_iter -output_drc $reports/eco_split_drc.rpt -drc_report_iter_step 8 -verbose 1

set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
set markers [detailed_route_num_drvs]
puts "eco_split_apply: [llength $unrouted] signal nets without wires, $markers router markers"
if {[llength $unrouted] || $markers} { exit 1 }
write_db $build/5_5_eco_split.odb
