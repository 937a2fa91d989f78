# ============================================================================
# clock_wires.tcl    repeaters on long clock wires
# ============================================================================
# Sourced by cts.tcl after the tree is built and by cts_repair.tcl after the
# branches are balanced. On global-route parasitics, 25 clock nets grew by
# more than 20 ps and up to 126 ps over their placement estimate (R07). All
# were upper tree nets, delay-buffer nets or balanced taps that run 100 to
# 150 um without a buffer and that the global router detoured to about
# twice their span; on ASAP7's resistive wires the delay of such a net
# grows with the square of its length. Every tree cell that a clock net
# drives from farther than clock_wire_max gets a chain of repeaters, so that
# no such wire spans more than about that length and a detour costs little.
#
# Register leaves get the same treatment beyond clock_leaf_max. The tree
# builder drives the registers of a clock gate's subtree from branch
# buffers that stand where its branches meet, and a gate's registers lie
# wherever their data put them: on R15's routed base, all 55 clock nets
# whose registers broke the 60 ps slew rule at TT (461 pins) were such
# nets, 44 of them with registers 60 to 170 um from their BUFx12. A cluster
# of far registers gets its last repeater at its centre. The repeaters are
# named like the tree builder's buffers, so the balancing and the SRAM
# hookup take them as tree buffers.

set clock_wire_max      50.0   ;# um, driver to farthest load
set clock_leaf_max      40.0   ;# um, driver to farthest register
set clock_wire_cluster  20.0   ;# um, loads that share a repeater
set clock_wire_buffer   BUFx8_ASAP7_75t_L

# Macro outlines with their halo, in which no repeater may stand
proc clock_wire_blocked {} {
    set boxes {}
    set halo [dbu $::macro_halo]
    foreach inst [macros] {
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    return $boxes
}

# A point moved out of any macro to the nearest edge, and into the core
proc clock_wire_legal_point {x y boxes core} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
            [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
        lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
    set x [expr {max([$core xMin], min([$core xMax] - [dbu 2.0], $x))}]
    set y [expr {max([$core yMin], min([$core yMax] - [dbu 1.0], $y))}]
    return [list $x $y]
}

proc clock_wire_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# One round over all clock nets. Returns the number of repeaters added.
proc clock_split_long_nets {stage} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set boxes [clock_wire_blocked]
    set limit [dbu $::clock_wire_max]
    set leaf_limit [dbu $::clock_leaf_max]
    set radius [dbu $::clock_wire_cluster]
    set step [expr {0.8 * $limit}]
    set master [[ord::get_db] findMaster $::clock_wire_buffer]
    if {![info exists ::clock_wire_count]} { set ::clock_wire_count 0 }
    set added 0
    set split_nets 0

    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} { lappend nets $net }
    }
    foreach net $nets {
        set driver [clock_wire_driver $net]
        if {$driver eq "NULL"} continue
        lassign [$driver getAvgXY] found dx dy
        set far_cells {}
        set far_registers {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [$iterm getAvgXY] found x y
            set distance [expr {abs($x - $dx) + abs($y - $dy)}]
            if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [[[$iterm getInst] getMaster] getName]]} {
                if {$distance > $leaf_limit} { lappend far_registers [list $iterm $x $y $distance] }
            } elseif {$distance > $limit} {
                lappend far_cells [list $iterm $x $y $distance]
            }
        }
        if {![llength $far_cells] && ![llength $far_registers]} continue
        incr split_nets

        # Clusters of far loads of one kind, the farthest first
        foreach far [list $far_cells $far_registers] registers {0 1} {
            set far [lsort -integer -decreasing -index 3 $far]
            while {[llength $far]} {
                lassign [lindex $far 0] seed sx sy
                set cluster {}
                set rest {}
                foreach load $far {
                    lassign $load iterm x y
                    if {abs($x - $sx) + abs($y - $sy) <= $radius} { lappend cluster $load } else { lappend rest $load }
                }
                set far $rest
                set cx 0.0
                set cy 0.0
                foreach load $cluster {
                    set cx [expr {$cx + [lindex $load 1]}]
                    set cy [expr {$cy + [lindex $load 2]}]
                }
                set cx [expr {$cx / [llength $cluster]}]
                set cy [expr {$cy / [llength $cluster]}]

                # Repeaters from the loads back toward the driver, each segment
                # at most 0.8 of the limit; a register cluster's first repeater
                # stands at the cluster's centre
                set span [expr {abs($cx - $dx) + abs($cy - $dy)}]
                set segments [expr {max($registers ? 1 : 2, int(ceil($span / $step)))}]
                # Repeaters are made in the database, as the SRAM clock buffers
                # are (cts_repair.tcl), so that names need no escaping.
                set loads [lmap load $cluster {lindex $load 0}]
                for {set k [expr {$registers ? $segments : $segments - 1}]} {$k >= 1} {incr k -1} {
                    set t [expr {double($k) / $segments}]
                    lassign [clock_wire_legal_point [expr {round($dx + ($cx - $dx) * $t)}] \
                        [expr {round($dy + ($cy - $dy) * $t)}] $boxes $core] px py
                    set repeater [odb::dbInst_create $block $master clkbuf_wire_$::clock_wire_count]
                    $repeater setLocation $px $py
                    $repeater setPlacementStatus PLACED
                    set wire [odb::dbNet_create $block clknet_wire_$::clock_wire_count]
                    $wire setSigType CLOCK
                    foreach iterm $loads {
                        $iterm disconnect
                        $iterm connect $wire
                    }
                    [$repeater findITerm Y] connect $wire
                    [$repeater findITerm A] connect $net
                    incr ::clock_wire_count
                    incr added
                    set loads [list [$repeater findITerm A]]
                }
            }
        }
    }
    global_connect
    puts "$stage: $added clock repeaters on $split_nets clock nets with tree cells beyond $::clock_wire_max um or registers beyond $::clock_leaf_max um"
    return $added
}
