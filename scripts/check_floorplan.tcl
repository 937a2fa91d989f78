# ============================================================================
# check_floorplan.tcl    placed design against floorplan and scan targets
# ============================================================================
# CHECK_ODB names a placed database other than the global placement of
# VARIANT.
source flow/settings.tcl
source flow/outline.tcl

set placed [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build/3_1_place_global.odb"}]
set start  $build/2_1_floorplan.odb
# After the clock tree the chains follow the tree (scan_order.tcl), and a
# database from that stage on is checked against that order.
set chains $build/scan_chains.txt
if {[info exists ::env(CHECK_ODB)] && [file exists $build/scan_chains_ordered.txt]} {
    set chains $build/scan_chains_ordered.txt
}
set limits signoff/bir_slice.limits.toml
if {![file exists $placed]} {
    puts "FAIL inputs: $placed is missing"
    exit 1
}
read_db $placed
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set misses 0

proc result {name ok text} {
    puts [format "%-4s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
    if {!$ok} { incr ::misses }
}

proc um {dbu} { return [expr {double($dbu) / $::scale}] }

proc box_list {box} { return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }

# First of the files that an item reads and that is missing
proc missing {paths} {
    foreach path $paths {
        if {![file exists $path]} { return $path }
    }
    return ""
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

set die [box_list [$block getDieArea]]
set core [box_list [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
set keepout_dbu [expr {round($keepout_size * $scale)}]
set keepout [list [expr {$die_x1 - $keepout_dbu}] [expr {$die_y1 - $keepout_dbu}] $die_x1 $die_y1]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set expected [list 0 0 [expr {round($die_width * $scale)}] [expr {round($die_height * $scale)}]]
result outline [expr {$die eq $expected}] \
    [format "die %.3f x %.3f um, frozen %.3f x %.3f um" [um $die_x1] [um $die_y1] $die_width $die_height]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# Standard cells with taps, without fill, over the core less macros and the
# keep-out. The starting figure comes from the floorplan of the same build.
proc utilization {block} {
    set core [box_list [$block getCoreArea]]
    lassign $core x0 y0 x1 y1
    set free [expr {double($x1 - $x0) * ($y1 - $y0)}]
    set cells 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set box [$inst getBBox]
        set area [expr {double([$box getDX]) * [$box getDY]}]
        if {[$master isBlock]} {
            set free [expr {$free - $area}]
        } elseif {[$master getType] ni {CORE_SPACER}} {
            set cells [expr {$cells + $area}]
        }
    }
    lassign $::keepout kx0 ky0
    set free [expr {$free - double($x1 - max($kx0, $x0)) * ($y1 - max($ky0, $y0))}]
    return [expr {100.0 * $cells / $free}]
}

if {[set absent [missing [list $start]]] ne ""} {
    result utilization 0 "$absent is missing"
} else {
    set start_db [odb::dbDatabase_create]
    odb::read_db $start_db $start
    set starting [utilization [[$start_db getChip] getBlock]]
    set placed_util [utilization $block]
    set target [expr {$variant eq "blk" ? 48.0 : 44.0}]
    set tolerance [expr {$variant eq "blk" ? 2.0 : 1.0}]
    result utilization [expr {abs($starting - $target) <= $tolerance}] \
        [format "%.1f%% at the floorplan, target %.0f%% +/- %.0f; %.1f%% placed" $starting $target $tolerance $placed_util]
}

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------
# Cells, pins and the block's own metal on M1 to M7 must stay out of the
# monitor's square and its halo. The floorplan's obstructions there are not
# metal and are not read.
set halo_dbu [expr {round($keepout_halo * $scale)}]
set zone_x0  [expr {$die_x1 - $keepout_dbu - $halo_dbu}]
set zone_y0  [expr {$die_y1 - $keepout_dbu - $halo_dbu}]
set zone     [list $zone_x0 $zone_y0 $die_x1 $die_y1]
set keepout_layers {M1 M2 M3 M4 M5 M6 M7}

proc in_zone {shape} {
    expr {[$shape xMax] > $::zone_x0 && [$shape yMax] > $::zone_y0 \
        && [$shape xMin] < $::die_x1 && [$shape yMin] < $::die_y1}
}

proc box_text {box} {
    return "([join [lmap value $box {format %.3f [um $value]}]])"
}

# Lowest layer of a wire or via shape, and its name as reported. Special
# boxes give their generated vias by getBlockVia, wire shapes by getVia.
proc shape_layers {shape block_via} {
    if {![$shape isVia]} {
        set name [[$shape getTechLayer] getName]
        return [list $name $name]
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} { set via [$shape $block_via] }
    set bottom [[$via getBottomLayer] getName]
    return [list $bottom "$bottom-[[$via getTopLayer] getName] via"]
}

array set tally {instances 0 pins 0 special 0 wires 0}
array set examples {instances {} pins {} special {} wires {}}
proc found {kind text} {
    incr ::tally($kind)
    if {[llength $::examples($kind)] < 3 && $text ni $::examples($kind)} { lappend ::examples($kind) $text }
}

foreach inst [$block getInsts] {
    if {[in_zone [$inst getBBox]]} { found instances [$inst getName] }
}

foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[in_zone $box]} { found pins "[$bterm getName] [[$box getTechLayer] getName]" }
        }
    }
}

foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![in_zone $box]} continue
            lassign [shape_layers $box getBlockVia] bottom layer
            if {$bottom in $keepout_layers} { found special "[$net getName] $layer [box_text [box_list $box]]" }
        }
    }
}

# Every path shape of every routed net is visited, because dbWire getBBox
# returns a type that Tcl cannot read. The path iterator skips the router's
# patches, so a second walk reads them from the wire's encoding. Both walks
# run in a proc, where Tcl runs them about a third faster than at top level.
proc routed_in_zone {block} {
    set routed 0
    set nets {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        incr routed
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {![in_zone $shape]} continue
                lassign [shape_layers $shape getVia] bottom layer
                if {$bottom ni $::keepout_layers} continue
                found wires "[$net getName] $layer [box_text [box_list $shape]]"
                dict set nets [$net getName] 1
            }
        }
    }

    # A patch is stored as four offsets from the point before it, which
    # getCoord returns. Tcl cannot call the decoder's getRect.
    set decoder [odb::dbWireDecoder]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $decoder begin $wire
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op != $odb::dbWireDecoder_RECT} continue
            set index [$decoder getJunctionId]
            lassign [$wire getCoord $index] x y
            set patch {}
            foreach offset {0 1 2 3} origin [list $x $y $x $y] {
                lappend patch [expr {$origin + [$wire getData [expr {$index + $offset}]]}]
            }
            set layer [[$decoder getLayer] getName]
            if {[overlaps $patch $::zone] && $layer in $::keepout_layers} {
                found wires "[$net getName] $layer patch [box_text $patch]"
                dict set nets [$net getName] 1
            }
        }
    }
    return [list $routed [dict size $nets]]
}
lassign [routed_in_zone $block] routed wire_nets

set total [expr {$tally(instances) + $tally(pins) + $tally(special) + $tally(wires)}]
set text [format "%d cells or macros, %d pin shapes, %d special-wire shapes, %d wire shapes on %d nets" \
    $tally(instances) $tally(pins) $tally(special) $tally(wires) $wire_nets]
append text " in the northeast $keepout_size um square and $keepout_halo um halo ($routed routed nets read)"
set named [concat $examples(instances) $examples(pins) $examples(special) $examples(wires)]
if {[llength $named]} { append text ": [join $named {, }]" }
result keep-out [expr {$total == 0}] $text

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Host ports on the north edge and device ports on the south edge, port p in
# the p-th eighth of the usable edge; the rest on the west edge.
proc side_of {bterm} {
    set sides {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lassign [box_list $box] x0 y0 x1 y1
            lassign $::die dx0 dy0 dx1 dy1
            if {$y1 == $dy1} { lappend sides north }
            if {$y0 == $dy0} { lappend sides south }
            if {$x0 == $dx0} { lappend sides west }
            if {$x1 == $dx1} { lappend sides east }
            lappend sides [[$box getTechLayer] getName] [expr {($x0 + $x1) / 2}]
        }
    }
    return $sides
}

set edge_dbu [expr {round(1.0 * $scale)}]
set bus_width {}
foreach bterm [$block getBTerms] {
    dict incr bus_width [regsub {\[[0-9]+\]$} [$bterm getName] ""]
}
set wrong {}
set checked 0
set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_pins
    set name [$bterm getName]
    lassign [side_of $bterm] side layer x
    switch -glob $name {
        host_* { set want north; set layers $pin_layers_ns; set to [expr {$die_x1 - $keepout_dbu - $edge_dbu}] }
        dev_*  { set want south; set layers $pin_layers_ns; set to [expr {$die_x1 - $edge_dbu}] }
        default { set want west; set layers $pin_layers_w }
    }
    if {$side ne $want || $layer ni $layers} {
        lappend wrong "$name ($side $layer)"
        continue
    }
    if {$want ne "west"} {
        set base [regsub {\[[0-9]+\]$} $name ""]
        regexp {\[([0-9]+)\]$} $name -> bit
        set port [expr {$bit / ([dict get $bus_width $base] / 8)}]
        set segment [expr {double($to - $edge_dbu) / 8}]
        set low [expr {$edge_dbu + $port * $segment}]
        if {$x < $low || $x > $low + $segment} {
            lappend wrong "$name (port $port at [um $x] um)"
            continue
        }
    }
    incr checked
}
result pins [expr {![llength $wrong]}] \
    "$checked of $signal_pins signal pins on their side, layer and port eighth [lrange $wrong 0 3]"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Signal pins face a channel of 15 to 25 um whose other side faces back, and
# each clock pin lies within 2 um of its column's centre line.
set rams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} { lappend rams $inst }
}
proc pin_side {inst} {
    set box [$inst getBBox]
    set pin [[$inst findITerm clk] getBBox]
    return [expr {[$pin xMin] == [$box xMin] ? "west" : ([$pin xMax] == [$box xMax] ? "east" : "none")}]
}
set faults {}
foreach inst $rams {
    set box [$inst getBBox]
    set side [pin_side $inst]
    set facing ""
    set gap ""
    foreach other $rams {
        set obox [$other getBBox]
        if {[$obox yMin] != [$box yMin]} continue
        if {$side eq "east" && [$obox xMin] >= [$box xMax]} { set distance [expr {[$obox xMin] - [$box xMax]}] } \
        elseif {$side eq "west" && [$obox xMax] <= [$box xMin]} { set distance [expr {[$box xMin] - [$obox xMax]}] } \
        else continue
        if {$gap eq "" || $distance < $gap} { set gap $distance; set facing $other }
    }
    set name [$inst getName]
    if {$side eq "none" || $facing eq ""} { lappend faults "$name faces no macro"; continue }
    if {[um $gap] < 15.0 || [um $gap] > 25.0} { lappend faults "$name channel [um $gap] um" }
    if {[pin_side $facing] eq $side} { lappend faults "$name and [$facing getName] face the same way" }

    set column {}
    foreach other $rams {
        if {[[$other getBBox] xMin] == [$box xMin]} { lappend column $other }
    }
    set top 0
    set bottom $die_y1
    foreach other $column {
        set top [expr {max($top, [[$other getBBox] yMax])}]
        set bottom [expr {min($bottom, [[$other getBBox] yMin])}]
    }
    set clock_pin [[$inst findITerm clk] getBBox]
    set offset [um [expr {abs(([$clock_pin yMin] + [$clock_pin yMax]) / 2 - ($top + $bottom) / 2)}]]
    if {[llength $column] != 2 || $offset > 2.0} { lappend faults "$name clock pin [format %.2f $offset] um off the centre line" }
}
result macros [expr {[llength $rams] == 16 && ![llength $faults]}] \
    "[llength $rams] macros, pins facing their channels [lrange $faults 0 3]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# The chain list must match the netlist: scan_in to SI, QN to SI, QN to
# scan_out, every scan flop once, the fabric chain alone on ahb_hclk.
set faults {}
set sync_paths {}
set listed {}
if {[set absent [missing [list $reports/sync_instances.txt $chains]]] ne ""} {
    lappend faults "$absent is missing"
} else {
    set handle [open $reports/sync_instances.txt]
    foreach line [split [read $handle] \n] {
        if {$line ne ""} { lappend sync_paths [string map {[ \\[ ] \\]} $line]. }
    }
    close $handle

    set handle [open $chains]
    foreach line [split [read $handle] \n] {
        if {[regexp {^chain ([0-9]+) (\S+)} $line -> chain clock]} {
            dict set listed $chain [list $clock {}]
        } elseif {[string trim $line] ne ""} {
            set entry [dict get $listed $chain]
            dict set listed $chain [list [lindex $entry 0] [concat [lindex $entry 1] [list [string trim $line]]]]
        }
    }
    close $handle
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

# A net and the nets that buffers repeat it on, hold buffers (HB*) included
proc repeated {net} {
    set found [list $net]
    for {set index 0} {$index < [llength $found]} {incr index} {
        foreach iterm [[lindex $found $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && ([string match BUF* [[$inst getMaster] getName]] || [string match HB* [[$inst getMaster] getName]])} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL" && $out ni $found} { lappend found $out }
            }
        }
    }
    return $found
}

set seen {}
set longest 0
dict for {chain entry} $listed {
    lassign $entry clock flops
    set longest [expr {max($longest, [llength $flops])}]
    if {[llength $flops] > $scan_chain_max} { lappend faults "chain $chain has [llength $flops] flops" }
    if {($chain == $scan_chains - 1) != ($clock eq $fabric_clock)} { lappend faults "chain $chain on $clock" }
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach name $flops {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst findITerm SI] eq "NULL"} { lappend faults "no scan flop $name"; break }
        if {[[$inst findITerm SI] getNet] ni [repeated $net]} { lappend faults "chain $chain broken at $name"; break }
        dict set seen $name $chain
        set net [[$inst findITerm QN] getNet]
    }
    if {[[$block findBTerm "scan_out\[$chain\]"] getNet] ni [repeated $net]} { lappend faults "chain $chain does not reach scan_out" }
    set last [lindex $flops end]
    foreach path $sync_paths {
        if {[string first $path $last] != 0 || [$block findInst $last] eq "NULL"} continue
        set first 1
        foreach source [input_flops [$block findInst $last]] {
            if {[string first $path [$source getName]] == 0 && [$source getName] ne $last} { set first 0 }
        }
        if {$first} { lappend faults "chain $chain ends on the first stage $last" }
    }
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    incr scan_flops
    if {![dict exists $seen [$inst getName]]} { lappend faults "[$inst getName] on no chain" }
}
result scan [expr {[dict size $listed] == $scan_chains && ![llength $faults]}] \
    "[dict size $listed] chains, $scan_flops scan flops, longest $longest (at most $scan_chain_max) [lrange $faults 0 3]"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
if {[set absent [missing [list $limits]]] ne ""} {
    result layers 0 "$absent is missing"
} else {
    set handle [open $limits]
    regexp {top_layer\s*=\s*"(M[0-9]+)"} [read $handle] -> top_layer
    close $handle
    set tech [ord::get_db_tech]
    set top_level [[$tech findLayer $top_layer] getRoutingLevel]
    set above {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend above [$bterm getName] }
            }
        }
    }
    set routed 0
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} continue
        incr routed
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION} {
                if {[[$decoder getLayer] getRoutingLevel] > $top_level} { lappend above [$net getName]; break }
            }
        }
    }
    result layers [expr {$max_route_layer eq $top_layer && $min_route_layer eq "M2" && ![llength $above]}] \
        "flow routes $min_route_layer to $max_route_layer with M1 rails, limit $top_layer; $routed nets routed, [llength $above] pins or nets above it"
}

# ----------------------------------------------------------------------------
# Vt mix
# ----------------------------------------------------------------------------
set counts {L 0 SL 0 R 0}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(L|SL|R)$} $master -> flavour] && ![string match TAPCELL* $master]} {
        dict incr counts $flavour
    }
}
set total [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts R]}]
set share [expr {100.0 * [dict get $counts SL] / $total}]
result vt [expr {$share <= 100 * $slvt_share_max}] \
    [format "SLVT %.1f%% of %d cells (at most %.0f%%)" $share $total [expr {100 * $slvt_share_max}]]

puts [expr {$misses ? "check_floorplan: $misses misses" : "check_floorplan: all targets met"}]
exit [expr {$misses ? 1 : 0}]
