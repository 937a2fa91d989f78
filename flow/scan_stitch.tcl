# ============================================================================
# scan_stitch.tcl    scan chains stitched by placed location
# ============================================================================
# Sourced by place_global.tcl after global placement.

set block [ord::get_db_block]

# Clock port that reaches a flop, through clock gates and buffers
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} { return "" }
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Flops within a few gates behind a flop's D pin
proc input_flops {inst {depth 3}} {
    set found {}
    set frontier [list [[$inst findITerm D] getNet]]
    for {set level 0} {$level < $depth} {incr level} {
        set next {}
        foreach net $frontier {
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set driver [$iterm getInst]
                if {[regexp {^(SDF|DFF)} [[$driver getMaster] getName]]} {
                    lappend found $driver
                    continue
                }
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
                }
            }
        }
        set frontier $next
    }
    return $found
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Scan flops by clock domain
# ----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set root [clock_root [$inst findITerm CLK]]
    if {$root ni {core_clk ahb_hclk}} { error "scan: [$inst getName] is clocked from '$root'" }
    dict set flops [$inst getName] [list $inst $root]
}

# Synchronizer flops move as one unit in stage order, so that a first stage
# always feeds its second stage and never ends a chain.
set sync_paths {}
set handle [open $reports/sync_instances.txt]
foreach line [split [read $handle] \n] {
    if {$line ne ""} { lappend sync_paths [string map {[ \\[ ] \\]} $line]. }
}
close $handle

set units {}
set grouped {}
foreach path $sync_paths {
    set members {}
    dict for {name entry} $flops {
        if {[string first $path $name] == 0} { lappend members [lindex $entry 0] }
    }
    if {![llength $members]} continue
    set ordered {}
    set remaining $members
    while {[llength $remaining]} {
        set next ""
        foreach inst $remaining {
            set fed 0
            foreach source [input_flops $inst] {
                if {$source ne $inst && $source in $remaining} { set fed 1 }
            }
            if {!$fed} { set next $inst; break }
        }
        if {$next eq ""} { set next [lindex $remaining 0] }
        lappend ordered $next
        set remaining [lsearch -all -inline -not -exact $remaining $next]
    }
    set root [lindex [dict get $flops [[lindex $ordered 0] getName]] 1]
    lappend units [list $root [center [lindex $ordered 0]] $ordered 1]
    foreach inst $ordered { dict set grouped [$inst getName] 1 }
}
dict for {name entry} $flops {
    if {[dict exists $grouped $name]} continue
    lassign $entry inst root
    lappend units [list $root [center $inst] [list $inst] 0]
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# The fabric flops take the last chain, the core flops the rest in bands of
# equal count from south to north. Each chain runs east along the lower half
# of its band and back west along the upper half, so both ends sit near the
# west edge where the scan ports are.
set fabric_chain [expr {$scan_chains - 1}]
set core_units   [lsearch -all -inline -index 0 $units core_clk]
set fabric_units [lsearch -all -inline -index 0 $units $fabric_clock]

proc serpentine {units} {
    set by_y [lsort -integer -index {1 1} $units]
    set half [expr {[llength $by_y] / 2}]
    set east [lsort -integer -index {1 0} [lrange $by_y 0 [expr {$half - 1}]]]
    set west [lsort -integer -decreasing -index {1 0} [lrange $by_y $half end]]
    return [concat $east $west]
}

proc flop_count {units} {
    set count 0
    foreach unit $units { incr count [llength [lindex $unit 2]] }
    return $count
}

set chains {}
set core_total [flop_count $core_units]
set sorted [lsort -integer -index {1 1} $core_units]
set cores [expr {$scan_chains - 1}]
set start 0
for {set chain 0} {$chain < $cores} {incr chain} {
    set quota [expr {round(double($core_total) * ($chain + 1) / $cores) - round(double($core_total) * $chain / $cores)}]
    set band {}
    set taken 0
    while {$taken < $quota && $start < [llength $sorted]} {
        set unit [lindex $sorted $start]
        lappend band $unit
        incr taken [llength [lindex $unit 2]]
        incr start
    }
    lappend chains $chain core_clk [serpentine $band]
}
lappend chains $fabric_chain $fabric_clock [serpentine $fabric_units]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getId]_qn"]
        $iterm connect $net
    }
    return $net
}

set handle [open $build/scan_chains.txt w]
foreach {chain root units} $chains {
    set order {}
    foreach unit $units { lappend order {*}[lindex $unit 2] }
    if {![llength $order]} { error "scan: chain $chain is empty" }
    if {[llength $order] > $scan_chain_max} { error "scan: chain $chain has [llength $order] flops" }

    # The last unit may be a lone first stage whose second stage is no scan
    # flop: move it one place up.
    set last [lindex $units end]
    if {[lindex $last 3] && [llength [lindex $last 2]] == 1 && [llength $units] > 1} {
        set units [lreplace $units end-1 end [lindex $units end] [lindex $units end-1]]
        set order {}
        foreach unit $units { lappend order {*}[lindex $unit 2] }
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set net [$scan_in getNet]
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
    }
    if {[$scan_out getNet] ne "NULL"} { $scan_out disconnect }
    $scan_out connect $net

    puts $handle "chain $chain $root [llength $order] [$scan_in getName] [$scan_out getName]"
    foreach inst $order { puts $handle "  [$inst getName]" }
    puts "scan: chain $chain on $root, [llength $order] flops"
}
close $handle

# Tie cells that only fed the scan outputs are left without loads
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
    }
}
