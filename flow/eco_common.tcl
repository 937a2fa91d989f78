# ============================================================================
# eco_common.tcl    procedures that the ECO stages share
# ============================================================================
# Sourced after late.tcl by eco.tcl, eco_route.tcl, eco_vt.tcl, eco_split.tcl
# and eco_split_apply.tcl.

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
