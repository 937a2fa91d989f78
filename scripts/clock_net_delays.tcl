# ============================================================================
# clock_net_delays.tcl    clock nets on placement against global-route parasitics
# ============================================================================
# Usage: openroad -no_init -exit clock_net_delays.tcl, with FLOW_BUILD set.
# Reads the scan-hold checkpoint, measures each clock net's delay from its
# driver to its latest load (SS, late) on placement parasitics, routes
# globally as the global-route stage does, measures again, and writes the
# nets by growth to $reports/clock_net_delays.rpt (record R07).
source flow/late.tcl
load_late_stage $build/5_0_scan_hold.odb
set ::clock_tree_built 1
read_sdc constraints/bir_slice_func.sdc
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set_route_adjustments
set block [ord::get_db_block]

proc clock_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "CLOCK"} { lappend nets $net }
    }
    return $nets
}
# per clock net: driver pin arrival (slow, max rise) and worst load arrival
proc net_delays {} {
    report_worst_slack -max > /dev/null
    set result {}
    foreach net [clock_nets] {
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            if {[$iterm isOutputSignal]} { set driver $name } else { lappend loads $name }
        }
        if {$driver eq "" || ![llength $loads]} continue
        set d [get_property [get_pins $driver] arrival_max_rise]
        set worst 0.0
        foreach load $loads {
            set a [get_property [get_pins $load] arrival_max_rise]
            if {$a ne "" && $a - $d > $worst} { set worst [expr {$a - $d}] }
        }
        dict set result [$net getName] [list $d $worst [llength $loads]]
    }
    return $result
}
estimate_parasitics -placement
set before [net_delays]
pin_access
global_route -congestion_iterations 50
estimate_parasitics -global_routing
set after [net_delays]
set rows {}
dict for {name values} $after {
    if {![dict exists $before $name]} continue
    lassign [dict get $before $name] d0 w0 n
    lassign $values d1 w1
    lappend rows [list $name $n $d0 $w0 $d1 $w1 [expr {$w1 - $w0}]]
}
set f [open $reports/clock_net_delays.rpt w]
puts $f [format "%-50s %5s %8s %8s %8s %8s %8s" net loads drv_pl wire_pl drv_grt wire_grt dwire]
foreach row [lsort -real -decreasing -index 6 $rows] {
    puts $f [format "%-50s %5d %8.1f %8.1f %8.1f %8.1f %8.1f" {*}$row]
}
close $f
