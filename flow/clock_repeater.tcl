# ============================================================================
# clock_repeater.tcl    a repeater for some sinks of a clock net
# ============================================================================
# Sourced by eco_clock.tcl, which decides the repeaters, and by
# eco_split_apply.tcl, which makes them on the routed database.
# A repeater for some loads of a clock net: a new instance of master, named
# name, at (x, y) in microns, with its input on the net and its output on a
# new clock net that takes load_pins, each of which must be on the net.
# Returns the new instance.
proc insert_clock_repeater {name master x y net_name load_pins} {
    set block [ord::get_db_block]
    set net [sta::sta_to_db_net [get_nets $net_name]]
    foreach pin $load_pins {
        set iterm [sta::sta_to_db_pin [get_pins $pin]]
        if {[$iterm getNet] ne $net} { error "insert_clock_repeater: $pin is not on $net_name" }
    }
    set db_master [[ord::get_db] findMaster $master]
    if {$db_master eq "NULL"} { error "insert_clock_repeater: no master $master" }
    set inst [odb::dbInst_create $block $db_master $name]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    set new_net [odb::dbNet_create $block ${name}_net]
    $new_net setSigType CLOCK
    foreach pin $load_pins {
        set iterm [sta::sta_to_db_pin [get_pins $pin]]
        $iterm disconnect
        $iterm connect $new_net
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $net }
        if {[$iterm isOutputSignal]} { $iterm connect $new_net }
    }
    return $inst
}
