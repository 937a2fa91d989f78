# ============================================================================
# clock_balance.tcl    re-tap late and early clock branches
# ============================================================================
# Sourced by cts_repair.tcl after the tree is built, with propagated clocks
# and placement parasitics (balance_parasitics). Run again on global-route
# parasitics inside an incremental global route (R06), its moves put the
# registers' spread from 249 to 755 ps, and the next repair stopped with
# EST-0104; it is not used there.
#
# The tree builder balances the clock gates' subtrees against the register
# tree only coarsely, and the leaves of the register tree spread by about
# 300 ps. Each leaf buffer and each clock gate is a branch. A branch whose
# registers are late or early against the mean of all registers is moved to
# the output of a nearby ungated tree buffer whose arrival puts it closest
# to the mean. Buffers take a few branches each, so that no net is
# overloaded.

proc balance_driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc balance_root {net} {
    set path {}
    while {1} {
        # A clock tree is no deeper than this; a longer walk is a loop
        lappend path [$net getName]
        if {[llength $path] > 200} {
            error "clock_balance: the clock network loops through [lrange $path end-7 end]"
        }
        set driver [balance_driver_of $net]
        if {$driver eq "NULL"} {
            set bterms [$net getBTerms]
            return [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : ""}]
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} { return "" }
        set input NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
        }
        if {$input eq "NULL"} { return "" }
        set net $input
    }
}

proc balance_arrival {iterm} {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    return [get_property $pin arrival_max_rise]
}

# Parasitics that a pass measures arrivals on
set balance_parasitics -placement

proc balance_pass {pass tolerance per_net radius} {
    set block [ord::get_db_block]
    estimate_parasitics $::balance_parasitics
    report_worst_slack -max > /dev/null

    # Registers of core_clk and their mean arrival
    set total 0.0
    set count 0
    set register_arrival {}
    foreach pin [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "direction == input"] {
        if {![get_property $pin is_clock]} continue
        set arrival [get_property $pin arrival_max_rise]
        set total [expr {$total + $arrival}]
        incr count
        dict set register_arrival [get_full_name $pin] $arrival
    }
    set mean [expr {$total / $count}]

    # Branches: clock gates and leaf buffers whose loads are registers
    set branches {}
    set taps {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        set is_gate [string match ICG* $master]
        set is_buffer [regexp {^(clkbuf|delaybuf)} [$inst getName]]
        if {!$is_gate && !$is_buffer} continue
        set clock_in [expr {$is_gate ? [$inst findITerm CLK] : [$inst findITerm A]}]
        set clock_out [expr {$is_gate ? [$inst findITerm GCLK] : [$inst findITerm Y]}]
        if {[$clock_in getNet] eq "NULL" || [$clock_out getNet] eq "NULL"} continue
        if {[balance_root [$clock_in getNet]] ne "core_clk"} continue

        if {$is_buffer} {
            lassign [$clock_out getAvgXY] found x y
            lappend taps [list [$clock_out getNet] $x $y [balance_arrival $clock_out] $inst]
        }

        # Register loads, through the gate's own subtree. A buffer that
        # drives other tree cells is no leaf and stays, so that no branch
        # can be hung below itself.
        set leaf 1
        foreach iterm [[$clock_out getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[regexp {^(clkbuf|delaybuf)} [$load getName]] || [string match ICG* [[$load getMaster] getName]]} {
                set leaf 0
            }
        }
        if {$is_buffer && !$leaf} continue
        set loads {}
        set nets [list [$clock_out getNet]]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {[regexp {^(clkbuf|delaybuf)} [$load getName]] && $is_gate} {
                    lappend nets [[$load findITerm Y] getNet]
                    continue
                }
                set name "[string map {\\ {}} [$load getName]]/[[$iterm getMTerm] getName]"
                if {[dict exists $register_arrival $name]} { lappend loads [dict get $register_arrival $name] }
            }
        }
        if {![llength $loads]} continue
        set sum 0.0
        foreach value $loads { set sum [expr {$sum + $value}] }
        set deviation [expr {$sum / [llength $loads] - $mean}]
        if {abs($deviation) <= $tolerance} continue
        lassign [$clock_in getAvgXY] found x y
        set source [balance_driver_of [$clock_in getNet]]
        set source_arrival [expr {$source eq "NULL" ? 0.0 : [balance_arrival $source]}]
        lappend branches [list $inst $clock_in $deviation $x $y $source_arrival]
    }

    # Largest deviation first. A leaf buffer is both a branch and a tap: one
    # whose output has taken a branch in this pass stays where it is, or two
    # leaves could be hung on each other (a loop in base11's fourth pass).
    set moved 0
    set taken {}
    set tapped {}
    foreach branch [lsort -real -decreasing -index 2 [lmap b $branches {lreplace $b 2 2 [expr {abs([lindex $b 2])}] }]] {
        lassign $branch inst clock_in size x y source_arrival
        if {[dict exists $tapped $inst]} continue
        foreach original $branches {
            if {[lindex $original 0] eq $inst} { set deviation [lindex $original 2] }
        }
        set wanted [expr {$source_arrival - $deviation}]
        set best ""
        foreach tap $taps {
            lassign $tap net tx ty arrival tap_inst
            if {$tap_inst eq $inst || $net eq [$clock_in getNet]} continue
            if {abs($tx - $x) + abs($ty - $y) > [dbu $radius]} continue
            if {[dict exists $taken $net] && [dict get $taken $net] >= $per_net} continue
            if {$best eq "" || abs($arrival - $wanted) < abs([lindex $best 3] - $wanted)} { set best $tap }
        }
        if {$best eq ""} continue
        # Only a move that halves the deviation is worth a longer wire
        if {abs([lindex $best 3] - $wanted) > abs($deviation) / 2} continue
        $clock_in disconnect
        $clock_in connect [lindex $best 0]
        dict incr taken [lindex $best 0]
        dict set tapped [lindex $best 4] 1
        incr moved
    }
    puts [format "clock_balance pass %d: mean %.1f ps, %d branches beyond %.0f ps, %d moved" \
        $pass $mean [llength $branches] $tolerance $moved]
    return $moved
}
