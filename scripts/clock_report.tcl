# ============================================================================
# clock_report.tcl    insertion delay and skew of every clock tree
# ============================================================================
# Sourced in a session that holds a database with its clock trees, both
# corners and parasitics. Arrivals at the slow corner are the late ones, at
# the fast corner the early ones. Writes $reports/clock_tree.rpt, or the
# file that clock_report_file names, and stops with an error on a miss
# unless clock_report_no_stop is set.

set clock_failures {}
set clock_report_path [expr {[info exists ::clock_report_file] ? $::clock_report_file : "$reports/clock_tree.rpt"}]
set clock_handle [open $clock_report_path w]
report_worst_slack -max > /dev/null

proc clock_stats {values} {
    set count [llength $values]
    if {$count == 0} { return {0 0 0 0} }
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    return [list $count [tcl::mathfunc::min {*}$values] [expr {$sum / $count}] [tcl::mathfunc::max {*}$values]]
}

proc clock_arrival {pin corner} {
    set property [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]
    set value [get_property $pin $property]
    if {$value eq "" || abs($value) > 1e6} { return "" }
    return $value
}

# ----------------------------------------------------------------------------
# Registers and SRAMs by clock
# ----------------------------------------------------------------------------
puts $clock_handle "Clock arrival at register and SRAM clock pins, ps (slow: late, fast: early)\n"
puts $clock_handle [format "%-9s %-6s %-10s %7s %8s %8s %8s %8s" clock corner sinks count min mean max skew]

set sram_pins {}
foreach inst [macros] {
    if {[[$inst findITerm clk] getNet] eq "NULL"} {
        lappend clock_failures "SRAM [$inst getName] has its clock pin on no net"
        continue
    }
    set pin [get_pins [$inst getName]/clk]
    lappend sram_pins [list [string map {\\ {}} [$inst getName]] $pin]
}

foreach clock {core_clk ahb_hclk} {
    set register_pins {}
    foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "direction == input"] {
        if {![get_property $pin is_clock]} continue
        if {[string match */clk [get_full_name $pin]] && [string match *u_sram* [get_full_name $pin]]} continue
        lappend register_pins $pin
    }
    foreach corner {slow fast} {
        set values {}
        foreach pin $register_pins {
            set arrival [clock_arrival $pin $corner]
            if {$arrival ne ""} { lappend values $arrival }
        }
        lassign [clock_stats $values] count low mean high
        if {$count == 0} {
            lappend clock_failures "$clock has no register with a clock arrival"
            continue
        }
        dict set clock_mean $clock $corner $mean
        puts $clock_handle [format "%-9s %-6s %-10s %7d %8.1f %8.1f %8.1f %8.1f" $clock $corner registers \
            $count $low $mean $high [expr {$high - $low}]]
        if {$clock eq "core_clk"} {
            set values {}
            foreach entry $sram_pins {
                set arrival [clock_arrival [lindex $entry 1] $corner]
                if {$arrival eq ""} {
                    lappend clock_failures "SRAM [lindex $entry 0] has no $clock arrival at $corner"
                } else {
                    lappend values $arrival
                }
            }
            lassign [clock_stats $values] count low mean high
            puts $clock_handle [format "%-9s %-6s %-10s %7d %8.1f %8.1f %8.1f %8.1f" $clock $corner srams \
                $count $low $mean $high [expr {$high - $low}]]
        }
    }
}

# ----------------------------------------------------------------------------
# SRAMs against their bank
# ----------------------------------------------------------------------------
# Each SRAM must be clocked no later than the mean of its own bank's
# registers, so that its input hold is covered by the tree, and by no more
# than about two buffers ahead of them, as on its bank's branch.
puts $clock_handle "\nSRAM clock lead on its bank's registers at the slow corner, ps\n"
puts $clock_handle [format "%-40s %8s %10s %8s" sram sram bank_mean lead]
foreach entry $sram_pins {
    lassign $entry name pin
    regexp {^(g_bank\[[0-9]+\]\.u_bank)} $name -> bank
    set values {}
    foreach register [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "direction == input"] {
        if {![get_property $register is_clock]} continue
        set full [get_full_name $register]
        if {[string first $bank $full] != 0 || [string match *u_sram* $full]} continue
        set arrival [clock_arrival $register slow]
        if {$arrival ne ""} { lappend values $arrival }
    }
    lassign [clock_stats $values] count low mean high
    set arrival [clock_arrival $pin slow]
    if {$arrival eq "" || $count == 0} continue
    set lead [expr {$mean - $arrival}]
    puts $clock_handle [format "%-40s %8.1f %10.1f %8.1f" $name $arrival $mean $lead]
    if {$lead < 0} { lappend clock_failures "SRAM $name is clocked [format %.1f [expr {-$lead}]] ps after its bank" }
    if {$lead > $sram_lead_max} {
        lappend clock_failures "SRAM $name leads its bank by [format %.1f $lead] ps, off its branch (limit $sram_lead_max)"
    }
}

# ----------------------------------------------------------------------------
# Port registers against the mean
# ----------------------------------------------------------------------------
# Sign-off holds the registers on port paths to the mean arrival of their
# clock, within 5% of the period or the window below, whichever is wider.
puts $clock_handle "\nRegisters on port paths against their clock's mean arrival, ps\n"
puts $clock_handle [format "%-9s %-6s %7s %10s %10s %8s" clock corner count below_mean above_mean limit]
# The clocks, the scan enable and test mode reach every register and are
# no data ports.
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {core_clk ahb_hclk scan_en test_mode}} { lappend data_inputs $port }
}
set port_cells [concat \
    [get_fanout -from $data_inputs -endpoints_only -only_cells -flat] \
    [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]]
foreach clock {core_clk ahb_hclk} {
    set port_pins {}
    foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "direction == input"] {
        if {![get_property $pin is_clock]} continue
        lappend port_pins $pin
    }
    set port_names {}
    foreach cell $port_cells { dict set port_names [get_full_name $cell] 1 }
    set port_limit [expr {max($port_register_window, 0.05 * [get_property [get_clocks $clock] period])}]
    foreach corner {slow fast} {
        if {![dict exists $clock_mean $clock $corner]} continue
        set mean [dict get $clock_mean $clock $corner]
        set low 0.0
        set high 0.0
        set count 0
        foreach pin $port_pins {
            set cell [get_full_name [get_cells -of_objects $pin]]
            if {![dict exists $port_names $cell]} continue
            set arrival [clock_arrival $pin $corner]
            if {$arrival eq ""} continue
            incr count
            set low [expr {min($low, $arrival - $mean)}]
            set high [expr {max($high, $arrival - $mean)}]
        }
        puts $clock_handle [format "%-9s %-6s %7d %10.1f %10.1f %8.1f" $clock $corner $count $low $high $port_limit]
        if {$high > $port_limit || -$low > $port_limit} {
            lappend clock_failures "$clock port registers reach [format %.1f [expr {max($high, -$low)}]] ps from the mean at $corner"
        }
    }
}

puts $clock_handle ""
if {[llength $clock_failures]} {
    foreach failure $clock_failures { puts $clock_handle "FAIL $failure" }
} else {
    puts $clock_handle "PASS clock trees"
}
close $clock_handle
puts [exec cat $clock_report_path]
if {[llength $clock_failures] && ![info exists ::clock_report_no_stop]} {
    error "clock_report: [llength $clock_failures] misses"
}
