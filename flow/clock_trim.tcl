# ============================================================================
# clock_trim.tcl    port-register branches trimmed on routed clocks
# ============================================================================
# Sign-off holds the registers on port paths within 50 ps of the core
# clock's mean arrival. On global-route parasitics whole branches of them,
# a clock gate's subtree or a leaf buffer's registers, sit 40 to 90 ps off
# (C09). Each such branch is trimmed where it joins the tree: an early one
# gets clock buffers in front of its gate or leaf buffer, which moves no
# other branch, and a late one is moved to a nearby ungated tree buffer
# that is earlier by its lateness. Every round is routed before the next
# is measured.
source flow/clock_balance.tcl

# A branch's mean within 25 ps leaves its last registers within the 40 ps
# that the global route is held to (C12: at 30 ps they reached +44.3 ps)
set trim_tolerance 25.0
set trim_buffer    BUFx4_ASAP7_75t_L
set trim_step      18.0   ;# delay of one trim buffer with its wire at SS
set trim_radius    60.0

# Registers on port paths, by name
proc trim_port_cells {} {
    set data_inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni {core_clk ahb_hclk scan_en test_mode}} { lappend data_inputs $port }
    }
    set ::port_cells {}
    foreach cell [concat [get_fanout -from $data_inputs -endpoints_only -only_cells -flat] \
            [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]] {
        dict set ::port_cells [get_full_name $cell] 1
    }
}

# Deviation of each branch's port registers from the mean of all registers:
# {branch_iterm deviation x y source_arrival}, gates first, then leaves not
# below a gate that is trimmed
proc trim_branches {tolerance} {
    set block [ord::get_db_block]
    estimate_parasitics -global_routing
    report_worst_slack -max > /dev/null
    set total 0.0
    set count 0
    set arrival {}
    foreach pin [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "direction == input"] {
        if {![get_property $pin is_clock]} continue
        set name [get_full_name $pin]
        if {[string match *u_sram*/clk $name]} continue
        set value [get_property $pin arrival_max_rise]
        set total [expr {$total + $value}]
        incr count
        dict set arrival $name $value
    }
    set ::trim_mean [expr {$total / $count}]

    set gates {}
    set leaves {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        set is_gate [string match ICG* $master]
        if {!$is_gate && ![regexp {^(clkbuf|delaybuf)} [$inst getName]]} continue
        set clock_in [expr {$is_gate ? [$inst findITerm CLK] : [$inst findITerm A]}]
        set clock_out [expr {$is_gate ? [$inst findITerm GCLK] : [$inst findITerm Y]}]
        if {[$clock_in getNet] eq "NULL" || [$clock_out getNet] eq "NULL"} continue
        if {[balance_root [$clock_in getNet]] ne "core_clk"} continue

        # Port registers below the branch: a gate's whole subtree, a leaf
        # buffer's own loads
        set values {}
        set nets [list [$clock_out getNet]]
        set leaf 1
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {[regexp {^(clkbuf|delaybuf)} [$load getName]] || [string match ICG* [[$load getMaster] getName]]} {
                    set leaf 0
                    if {$is_gate && [regexp {^(clkbuf|delaybuf)} [$load getName]]} {
                        lappend nets [[$load findITerm Y] getNet]
                    }
                    continue
                }
                set cell [string map {\\ {}} [$load getName]]
                set name "$cell/[[$iterm getMTerm] getName]"
                if {[dict exists $::port_cells $cell] && [dict exists $arrival $name]} {
                    lappend values [dict get $arrival $name]
                }
            }
        }
        if {!$is_gate && !$leaf} continue
        if {![llength $values]} continue
        set sum 0.0
        foreach value $values { set sum [expr {$sum + $value}] }
        set deviation [expr {$sum / [llength $values] - $::trim_mean}]
        if {abs($deviation) <= $tolerance} continue
        lassign [$clock_in getAvgXY] found x y
        set source [balance_driver_of [$clock_in getNet]]
        set source_arrival [expr {$source eq "NULL" ? 0.0 : [balance_arrival $source]}]
        set entry [list $clock_in $deviation $x $y $source_arrival [llength $values]]
        if {$is_gate} { lappend gates $entry } else { lappend leaves $entry }
    }
    return [concat $gates $leaves]
}

# Ungated tree buffers of the core clock: {net x y arrival inst}
proc trim_taps {} {
    set taps {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(clkbuf|delaybuf)} [$inst getName]]} continue
        set output [$inst findITerm Y]
        set input [[$inst findITerm A] getNet]
        if {[$output getNet] eq "NULL" || $input eq "NULL" || [balance_root $input] ne "core_clk"} continue
        lassign [$output getAvgXY] found x y
        lappend taps [list [$output getNet] $x $y [balance_arrival $output] $inst]
    }
    return $taps
}

# Clock buffers that a move left without loads go, up their chain. The
# detailed router stops on a driver pin that no guide reaches (DRT-0222 on
# four repeaters after R17's trim). The trim's own buffers count too: a
# branch delayed in one round and moved to an earlier tap in a later one
# leaves its trim buffers behind (blk, R25: five unloaded, two of them with
# guides, and the detailed route stopped on those two with DRT-0222).
proc trim_drop_unloaded {} {
    set block [ord::get_db_block]
    set dropped 0
    while 1 {
        set unloaded {}
        foreach inst [$block getInsts] {
            if {![regexp {^(clkbuf|delaybuf|clock_trim_)} [$inst getName]]} continue
            set net [[$inst findITerm Y] getNet]
            if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
                lappend unloaded [list $inst $net]
            }
        }
        if {![llength $unloaded]} break
        foreach entry $unloaded {
            lassign $entry inst net
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
            incr dropped
        }
    }
    return $dropped
}

# One round, measured on the global route and then routed again in full.
# Arrivals are read outside any incremental route, where the timer has none.
#
# Incremental routes do not serve here. The resizer's commands stop with
# EST-0104 when a net lost its parasitics since the last estimate, and an
# incremental route of a few moved clock nets ended with congestion that
# left nets unrouted, so insert_buffer stopped (R14). A round therefore
# moves late branches, estimates every net from placement, inserts the
# buffers of early branches, legalizes them and routes the whole block
# again, which takes about two minutes.
proc trim_round {round} {
    set branches [trim_branches $::trim_tolerance]
    set taps [trim_taps]
    set buffers 0
    set moved 0
    set kept 0
    set done {}
    set early {}

    foreach branch $branches {
        lassign $branch clock_in deviation x y source_arrival ports
        if {$deviation < 0} {
            lappend early $branch
            continue
        }
        set inst [$clock_in getInst]
        set wanted [expr {$source_arrival - $deviation}]
        set best ""
        foreach tap $taps {
            lassign $tap net tx ty arrival tap_inst
            if {$tap_inst eq $inst || $net eq [$clock_in getNet]} continue
            if {abs($tx - $x) + abs($ty - $y) > [dbu $::trim_radius]} continue
            if {[dict exists $done $net]} continue
            if {$best eq "" || abs($arrival - $wanted) < abs([lindex $best 3] - $wanted)} { set best $tap }
        }
        if {$best eq "" || abs([lindex $best 3] - $wanted) > $deviation / 2} {
            incr kept
            continue
        }
        $clock_in disconnect
        $clock_in connect [lindex $best 0]
        dict set done [lindex $best 0] 1
        incr moved
    }

    set dropped [trim_drop_unloaded]
    estimate_parasitics -placement
    foreach branch $early {
        lassign $branch clock_in deviation x y source_arrival ports
        set inst [$clock_in getInst]
        set pin "[$inst getName]/[[$clock_in getMTerm] getName]"
        set count [expr {max(1, int(round(-$deviation / $::trim_step)))}]
        for {set index 0} {$index < $count} {incr index} {
            set name "clock_trim_${round}_$::trim_count"
            insert_buffer -buffer_cell $::trim_buffer -load_pins [list [get_pins $pin]] \
                -location [list [um $x] [um $y]] \
                -buffer_name $name -net_name ${name}_net
            incr ::trim_count
            incr buffers
        }
    }
    detailed_placement
    global_route -congestion_iterations 50 -allow_congestion \
        -congestion_report_file $::reports/clock_trim_congestion_$round.rpt
    puts [format "clock_trim round %d: mean %.1f ps, %d branches beyond %.0f ps: %d delayed by %d buffers, %d moved earlier, %d without an earlier tap, %d unloaded buffers removed" \
        $round $::trim_mean [llength $branches] $::trim_tolerance [llength $early] $buffers $moved $kept $dropped]
    return [expr {[llength $early] + $moved}]
}

proc clock_trim {} {
    trim_port_cells
    set ::trim_count 0
    foreach round {1 2 3 4} {
        if {![trim_round $round]} break
    }
    puts "clock_trim: $::trim_count trim buffers"
}
