# ============================================================================
# scan_order.tcl    scan chains reordered along the clock tree
# ============================================================================
# Sourced by cts_repair.tcl ahead of the hold repair. Both modes time the
# shift path from one flop's QN to the next flop's SI, which has no logic.
# Chains stitched by location before the tree put neighbours on branches up
# to 100 ps apart, and OCV on the branches that they do not share costs up
# to 20 ps more (runs R01 and C03). Each chain keeps its flops, ports and
# band of the floorplan. Its flops follow the tree depth first, the later
# subtree first, so that the flops of one leaf buffer follow each other.
# The new order goes to scan_chains_ordered.txt, which the netlist checks
# read.

# Scan inputs are mended to this hold slack at FF, estimated on placed
# wires; the routed database gets the flow's own margins in the ECO.
set scan_order_margin 5.0

# ----------------------------------------------------------------------------
# Chains as stitched, and the clock arrival of each flop
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
estimate_parasitics -placement
report_worst_slack -min > /dev/null

# Early clock arrival of each scan flop, by instance name
set scan_arrival {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input"] {
    if {![get_property $pin is_clock]} continue
    set name [get_full_name $pin]
    if {[string match */CLK $name]} {
        dict set scan_arrival [string range $name 0 end-4] [get_property $pin arrival_min_rise]
    }
}
proc early_arrival {inst} {
    return [dict get $::scan_arrival [string map {\\ {}} [$inst getName]]]
}

set chains {}
set handle [open $build/scan_chains.txt]
foreach line [split [read $handle] \n] {
    if {[regexp {^chain (\d+) (\S+) (\d+) (\S+) (\S+)} $line -> chain root count scan_in scan_out]} {
        lappend chains [list $chain $root $scan_in $scan_out]
        set members($chain) {}
    } elseif {[string trim $line] ne ""} {
        set inst [$block findInst [string trim $line]]
        if {$inst eq "NULL"} { error "scan_order: [string trim $line] is not in the design" }
        lappend members($chain) $inst
    }
}
close $handle
if {[llength $chains] != $scan_chains} { error "scan_order: [llength $chains] chains listed, $scan_chains expected" }

# Synchronizer flops never end a chain
set sync_paths {}
set handle [open $reports/sync_instances.txt]
foreach line [split [read $handle] \n] {
    if {$line ne ""} { lappend sync_paths [string map {[ \\[ ] \\]} $line]. }
}
close $handle
proc is_sync {inst} {
    set name [$inst getName]
    foreach path $::sync_paths {
        if {[string first $path $name] == 0} { return 1 }
    }
    return 0
}

# ----------------------------------------------------------------------------
# New order
# ----------------------------------------------------------------------------
proc qn_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getId]_qn"]
        $iterm connect $net
    }
    return $net
}

# Key of a flop's place in the clock tree: from the root down, each tree
# cell's early arrival (later first) and name
set tree_arrival {}
proc tree_node_arrival {inst pin} {
    set name [$inst getName]
    if {![dict exists $::tree_arrival $name]} {
        set found [get_pins -quiet $name/$pin]
        dict set ::tree_arrival $name [expr {$found eq "" ? 0.0 : [get_property $found arrival_min_rise]}]
    }
    return [dict get $::tree_arrival $name]
}
proc tree_key {flop} {
    set key {}
    set net [[$flop findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set arrival [tree_node_arrival $inst [[$driver getMTerm] getName]]
        set key [linsert $key 0 "[format %07.1f [expr {1000.0 - $arrival}]]:[$inst getName]"]
        set net NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { set net [$iterm getNet] }
        }
    }
    return [join $key |]
}

set order_handle [open $build/scan_chains_ordered.txt w]
set moved_ends 0
foreach entry $chains {
    lassign $entry chain root scan_in_name scan_out_name
    set old $members($chain)

    # The net that feeds the chain, and the element that takes its end to
    # the scan output: the port, or the first of the buffers in front of it
    # that serve the port alone
    set chain_in_net [[[lindex $old 0] findITerm SI] getNet]
    set end_load [$block findBTerm $scan_out_name]
    set net [$end_load getNet]
    while {1} {
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
        }
        incr loads [llength [$net getBTerms]]
        if {$driver eq ""} { error "scan_order: $scan_out_name has no driver" }
        set inst [$driver getInst]
        if {$loads == 1 && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            set end_load [$inst findITerm A]
            set net [$end_load getNet]
            continue
        }
        if {$inst ne [lindex $old end] && ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            error "scan_order: $scan_out_name is driven by [$inst getName]"
        }
        break
    }

    # Depth-first through the clock tree, the later subtree first, so that
    # the flops of one leaf buffer follow each other; location order within
    # a leaf
    set keyed {}
    set index 0
    foreach inst $old {
        lappend keyed [list "[tree_key $inst]|[format %05d $index]" $inst]
        incr index
    }
    set order {}
    foreach item [lsort -index 0 $keyed] { lappend order [lindex $item 1] }

    # A synchronizer flop at the end trades places with the nearest flop
    # before it that is none.
    if {[is_sync [lindex $order end]]} {
        for {set k [expr {[llength $order] - 2}]} {$k >= 0} {incr k -1} {
            if {![is_sync [lindex $order $k]]} {
                set last [lindex $order end]
                set order [lreplace $order end end [lindex $order $k]]
                set order [lreplace $order $k $k $last]
                incr moved_ends
                break
            }
        }
    }

    # Restitch: each SI from the QN net of the flop before it
    foreach inst $old { [$inst findITerm SI] disconnect }
    set net $chain_in_net
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [qn_net $inst]
    }
    $end_load disconnect
    $end_load connect $net

    set arrivals {}
    foreach inst $order { lappend arrivals [early_arrival $inst] }
    set arrivals [lsort -real $arrivals]
    set spread [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
    puts $order_handle "chain $chain $root [llength $order] $scan_in_name $scan_out_name"
    foreach inst $order { puts $order_handle "  [$inst getName]" }
    puts [format "scan_order: chain %d, %d flops, early arrival spread %.1f ps" $chain [llength $order] $spread]
}
close $order_handle
puts "scan_order: $moved_ends synchronizer flops moved from a chain end"

# ----------------------------------------------------------------------------
# Buffers left without a load
# ----------------------------------------------------------------------------
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^(BUF|HB)} [$master getName]] || [$inst isFixed]} continue
        set out [$inst findITerm Y]
        set net [$out getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        incr removed
        set again 1
    }
}
puts "scan_order: $removed buffers without a load removed"

# ----------------------------------------------------------------------------
# Hold buffers in front of the scan inputs that still miss
# ----------------------------------------------------------------------------
scan_input_hold scan_order $scan_order_margin scan_order_hold
