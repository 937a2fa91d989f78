# ============================================================================
# eco_common.tcl    procedures that the ECO stages share
# ============================================================================
# Sourced after late.tcl by eco.tcl, eco_route.tcl, eco_vt.tcl, eco_split.tcl,
# eco_split_apply.tcl and route_global.tcl.

# Pins and places of every signal net, to find the nets that an ECO touches:
# the router keeps the wires of a net whose pins have moved, so those wires
# are removed.
proc net_signatures {} {
    set signatures {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set items {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend items "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[$inst getOrient]"
        }
        dict set signatures [$net getName] [lsort $items]
    }
    return $signatures
}

# Pins over the slew limit in the timer's view; with a limit (in ps), over
# that limit instead of the library's
proc slew_violators {{limit ""}} {
    if {$limit ne ""} { set_max_transition $limit [current_design] }
    with_output_to_variable text { report_check_types -max_slew -violators }
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
            dict set pins $name 1
        }
    }
    return [dict keys $pins]
}

# Removes the routed wires of every signal net and returns their count
proc remove_signal_wires {} {
    set cleared 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    return $cleared
}

# Nets with one pin: each signal net whose only terminal is one instance
# pin, a driver without a load or an input without a driver. The detailed
# router stops on such a pin if the net has guides (DRT-0222), and a clock
# buffer left so still loads its tree. Unused input ports (a port and no
# pin) are not counted.
proc lone_pin_nets {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getBTerms]]} continue
        set iterms [$net getITerms]
        if {[llength $iterms] != 1} continue
        set iterm [lindex $iterms 0]
        lappend found [format "%s/%s (net %s, %s, %d guides)" [[$iterm getInst] getName] \
            [[$iterm getMTerm] getName] [$net getName] [$net getSigType] [llength [$net getGuides]]]
    }
    return $found
}

proc net_loads {net} {
    return [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
}
# Pin places from the database, in microns
proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
proc sta_pin_name {iterm} {
    return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# Splits each net of the dictionary nets (net name -> pins over a limit) by
# one buffer: the loads farther from the driver than half of the farthest
# one move to a new buffer (BUFx4f up to 8 loads, BUFx12f up to 24, BUFx24
# above, all SLVT), placed halfway between the driver and their centroid,
# so that a long wire to a few far loads (a scan hop) and a wide fan of
# loads (a scan enable) are both cut in two. New cells are named after
# prefix. Returns the edits, each {buffer master x y net load_pins made}.
proc split_nets {nets prefix} {
    set edits {}
    set index 0
    dict for {net_name pins} $nets {
        set net [sta::sta_to_db_net [get_nets $net_name]]
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {$driver eq "" || [llength $loads] < 1} {
            puts "$prefix: net $net_name has no cell driver or no load; left as it is"
            continue
        }
        lassign [iterm_xy $driver] xd yd
        set distances {}
        set far 0.0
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
        set x [expr {($xd + $sx / $count) / 2.0}]
        set y [expr {($yd + $sy / $count) / 2.0}]
        set master [expr {$count <= 8 ? "BUFx4f_ASAP7_75t_SL" : ($count <= 24 ? "BUFx12f_ASAP7_75t_SL" : "BUFx24_ASAP7_75t_SL")}]
        # Base names: the resizer appends a number to each
        set buffer "${prefix}_${index}_buf"
        set new_net "${prefix}_${index}_net"
        incr index
        set load_pins [lmap iterm $moved { sta_pin_name $iterm }]
        puts [format "$prefix: %s (%d loads, %.1f um to the farthest): %s at (%.2f, %.2f) takes %d loads" \
            $net_name [llength $loads] $far $master $x $y $count]
        insert_buffer -buffer_cell $master -load_pins [get_pins $load_pins] -location [list $x $y] \
            -buffer_name $buffer -net_name $new_net
        set made [get_full_name [get_cells ${buffer}*]]
        puts "$prefix:   inserted $made"
        lappend edits [list $buffer $master $x $y $net_name $load_pins $made]
    }
    return $edits
}
