# ============================================================================
# eco_clock.tcl    clock slew repair by leaf repeaters, decided on the
#                  routed database
# ============================================================================
# Sign-off bounds the slew at every clock sink (register, clock gate and
# SRAM clock pins) to 60 ps at TT. On R27's routed base it found 15
# register clock pins at 60.1 to 74.7 ps, all on one leaf net of bank 3:
# 14 registers 20 to 34 um below their BUFx12, reached by one 29 um M4 run.
# The flow's extraction at TT put 20 sinks over 60 ps and 4 nets with a
# sink over 55 ps. The tree builder's leaf buffers are BUFx12 already, the
# largest clock buffer.
#
# Each net with a sink over eco_clock_slew gets a repeater of its driver's
# master at the centroid of the sinks farther from the driver than half of
# the farthest one, which move to it; the long wire then carries one input
# pin. A second driver on the same input net (a clone) was tried first on
# R27's base: it took the long wire's delay off the moved registers, 25 to
# 30 ps at TT, and a hold path from the clock gates of a receive link went
# from +15.8 to -13.6 ps at TT. The repeater adds its own delay in place of
# the wire's: the moved sinks' arrival changed by -1.7 to +15.8 ps, and the
# worst hold slack from or to the registers behind them stayed at +16.6 ps
# or more at TT in this session's estimate; after the full route those
# +16.6 ps came back as -2.9 ps at FF, which the Vt-swap stage's hold round
# mends (runs/r28_base_eco.rst).
#
# This session reads the extraction that eco_split.tcl wrote of the same
# database, at TT alone (sign-off's clock slew corner), and writes its
# decisions to 5_5_eco_clock_edits.txt; eco_split_apply.tcl makes them with
# the slew buffers and routes the block again, which moves every clock wire
# a little, so the stage acts from 55 ps.
source flow/late.tcl
source flow/eco_common.tcl
source flow/clock_repeater.tcl
set eco_clock_input [expr {[info exists ::env(ECO_SPLIT_INPUT)] ? $::env(ECO_SPLIT_INPUT) : "5_2_route_detail.odb"}]
set eco_clock_slew 55.0   ;# ps at TT
set eco_clock_rule 60.0   ;# ps at TT, sign-off's

suppress_message STA 1212
foreach lib [concat [corner_libs TT {L SL R}] [list $::macro_lib]] {
    read_liberty $lib
}
read_db $build/$eco_clock_input
source $::platform_dir/setRC.tcl
set_wire_rc -clock -layer $::clock_wire_layer
set ::clock_tree_built 1
read_sdc constraints/bir_slice_func.sdc
set block [ord::get_db_block]

# New nets estimated from placement; every routed net from the extraction
estimate_parasitics -placement
set spef $build/5_5_eco_split_before.spef
if {![file exists $spef]} {
    puts "eco_clock: $spef is missing (eco_split.tcl writes it)"
    exit 1
}
read_spef $spef

proc pin_slew {pin} {
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
# Clock sinks: the clock pins of registers, clock gates and SRAMs, which
# sign-off's rule covers; the tree's own buffers and inverters are not sinks
proc is_sink {iterm} {
    return [expr {![regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]}]
}
# Clock sink pins, with their slew at TT and their net
proc clock_load_slews {} {
    set slews {}
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![is_sink $iterm]} continue
            set pin [get_pins -quiet [sta_pin_name $iterm]]
            if {![llength $pin]} continue
            dict set slews [get_full_name $pin] [list [pin_slew $pin] [$net getName]]
        }
    }
    return $slews
}

# Registers (and SRAMs) whose clock passes through the given sink pins: the
# pin's own cell, or for a clock gate every register of its gated tree
proc clocked_cells {pins} {
    set cells {}
    foreach name $pins {
        set pin [get_pins $name]
        set cell [get_cells -of_objects $pin]
        if {[regexp {^ICG} [get_property $cell ref_name]]} {
            foreach inst [tree_sinks [[sta::sta_to_db_pin $pin] getInst]] {
                dict set cells [string map {\\ {}} [$inst getName]] 1
            }
        } else {
            dict set cells [get_full_name $cell] 1
        }
    }
    return [dict keys $cells]
}
# Sink instances below a tree cell: through buffers and inverters
proc tree_sinks {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} continue
            if {[is_sink $load]} { lappend found [$load getInst] } else { lappend found {*}[tree_sinks [$load getInst]] }
        }
    }
    return $found
}
# Worst hold and setup slack (ps) of paths launched from and captured at
# the cells, at TT: {hold_from hold_to setup_from setup_to}
proc launch_capture_slacks {cells} {
    set result {}
    foreach delay {min max} {
        foreach dir {from to} {
            set ends [find_timing_paths -$dir [get_cells $cells] -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
            set worst ""
            foreach end $ends {
                set slack [get_property $end slack]
                if {$worst eq "" || $slack < $worst} { set worst $slack }
            }
            lappend result [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
        }
    }
    return $result
}

set slews [clock_load_slews]
set over_rule 0
set worst 0.0
set nets {}
dict for {pin entry} $slews {
    lassign $entry slew net_name
    if {$slew > $worst} { set worst $slew }
    if {$slew > $eco_clock_rule} { incr over_rule }
    if {$slew > $eco_clock_slew} { dict lappend nets $net_name $pin }
}
puts [format "eco_clock: %d clock pins, worst %.1f ps at TT, %d over %.0f ps, %d nets with a pin over %.0f ps" \
    [dict size $slews] $worst $over_rule $eco_clock_rule [dict size $nets] $eco_clock_slew]

set edits {}
set index 0
dict for {net_name pins} $nets {
    set net [$block findNet $net_name]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal] && [is_sink $iterm]} { lappend loads $iterm }
    }
    if {$driver eq ""} {
        puts "eco_clock: $net_name has no cell driver; left as it is"
        continue
    }
    set driver_inst [$driver getInst]
    set master [[$driver_inst getMaster] getName]
    if {![string match BUF* $master]} {
        puts "eco_clock: $net_name is driven by $master, not a buffer; left as it is"
        continue
    }
    set input_net ""
    foreach iterm [$driver_inst getITerms] {
        if {[$iterm isInputSignal]} { set input_net [$iterm getNet] }
    }
    lassign [iterm_xy $driver] xd yd
    set far 0.0
    set distances {}
    foreach iterm $loads {
        lassign [iterm_xy $iterm] x y
        set distance [expr {abs($x - $xd) + abs($y - $yd)}]
        dict set distances $iterm $distance
        if {$distance > $far} { set far $distance }
    }
    set moved {}
    set sx 0.0
    set sy 0.0
    foreach iterm $loads {
        if {[dict get $distances $iterm] > 0.5 * $far} {
            lappend moved $iterm
            lassign [iterm_xy $iterm] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
    }
    set count [llength $moved]
    set x [expr {$sx / $count}]
    set y [expr {$sy / $count}]
    set load_pins [lmap iterm $moved { sta_pin_name $iterm }]
    set repeater "clkbuf_eco_${index}"
    set net_name [get_full_name [get_nets -of_objects [get_pins [lindex $load_pins 0]]]]
    incr index
    puts [format "eco_clock: %s (%d loads, %.1f um to the farthest, worst %.1f ps): %s %s at (%.2f, %.2f) takes %d loads" \
        $net_name [llength $loads] $far [tcl::mathfunc::max {*}[lmap p $pins { lindex [dict get $slews $p] 0 }]] \
        $master $repeater $x $y $count]
    set before {}
    foreach pin $load_pins { dict set before $pin [list [pin_slew [get_pins $pin]] [get_property [get_pins $pin] arrival_max_rise]] }
    set cells [clocked_cells $load_pins]
    set slacks_before [launch_capture_slacks $cells]
    insert_clock_repeater $repeater $master $x $y $net_name $load_pins
    foreach pin $load_pins {
        lassign [dict get $before $pin] slew arrival
        puts [format "eco_clock:   %-70s slew %.1f -> %.1f ps, arrival %.1f -> %.1f ps" $pin $slew [pin_slew [get_pins $pin]] \
            $arrival [get_property [get_pins $pin] arrival_max_rise]]
    }
    set slacks_after [launch_capture_slacks $cells]
    puts [format "eco_clock:   %d registers clocked through the moved pins; at TT, hold from them %s -> %s ps, hold to them %s -> %s ps, setup from them %s -> %s ps, setup to them %s -> %s ps" \
        [llength $cells] {*}[join [lmap b $slacks_before a $slacks_after { list $b $a }]]]
    lappend edits [list $repeater $master $x $y $net_name $load_pins]
}

# The repeaters as this session's timer sees them (their nets estimated on
# the clock layer, the rest extracted)
set over_after 0
set worst_after 0.0
dict for {pin entry} [clock_load_slews] {
    set slew [lindex $entry 0]
    if {$slew > $worst_after} { set worst_after $slew }
    if {$slew > $eco_clock_rule} { incr over_after }
}
puts [format "eco_clock: %d repeaters; after them worst %.1f ps at TT, %d pins over %.0f ps" \
    [llength $edits] $worst_after $over_after $eco_clock_rule]

set handle [open $build/5_5_eco_clock_edits.txt w]
puts $handle "# eco_clock.tcl: repeater master x_um y_um net load_pins, written from [file tail $eco_clock_input]"
foreach edit $edits { puts $handle $edit }
close $handle
