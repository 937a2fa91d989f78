# ============================================================================
# pdn.tcl    power grid, M1/M2 rails with M5 and M6 straps
# ============================================================================
source flow/load.tcl
load_stage $build/2_1_floorplan.odb

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Block supply pins on the M6 straps, the top of the grid
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set strap_offset_m5 0.300
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $strap_m5_pitch -offset $strap_offset_m5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_m6_pitch -offset 0.513 \
    -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Channel straps
# A rail between an SRAM column's halo and the channel's first core strap
# is fed from one end only. Beside bank 2 that end is 11 um long and holds
# the clock trees' upper buffers, and VSS dropped 3.11% there (R15). Each
# channel edge whose first core strap is farther than half a pitch gets a
# strap pair of its own, channel_strap_inset outside the halo.
set channel_strap_inset 2.5
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set edges {}
foreach inst [macros] {
    set box [$inst getBBox]
    lappend edges [list [um [$box xMin]] -1] [list [um [$box xMax]] 1]
}
set channel_straps {}
foreach edge [lsort -unique $edges] {
    lassign $edge x side
    set facing 0
    foreach other $edges {
        if {[lindex $other 1] == -$side && abs([lindex $other 0] - $x) < 0.01} { set facing 1 }
    }
    if {$facing} continue
    set strap_x [expr {$x + $side * ($macro_halo + $channel_strap_inset)}]
    set grid_edge [expr {$x + $side * 2 * $row_height - $core_x0 - $strap_offset_m5}]
    set first [expr {$core_x0 + $strap_offset_m5 + $strap_m5_pitch * \
        ($side > 0 ? ceil($grid_edge / $strap_m5_pitch) : floor($grid_edge / $strap_m5_pitch))}]
    if {abs($first - $x) <= $strap_m5_pitch / 2} continue
    if {$strap_x < $core_x0 + 1.0 || $strap_x > [um [$core xMax]] - 1.0} continue
    lappend channel_straps $strap_x
}
foreach strap_x [lsort -real -unique $channel_straps] {
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_m5_pitch \
        -offset [expr {$strap_x - $core_x0}] -number_of_straps 1
}
puts "pdn: [llength $channel_straps] channel strap pairs at [lmap x [lsort -real $channel_straps] {format %.3f $x}] um"

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# The fakeram supply pins are M4 rails across the macro. M5 straps at
# 2.7 um pick them up and meet the M6 straps above.
#
# The core grid's M5 straps stop at this grid's halo, and this grid drops
# no via stack on the standard-cell rails. With the placement halo of four
# rows, the rails on the halo's lower and upper edges ran under the SRAM
# pairs with no stack for 43.2 um, and one of them dropped 4.0% in R08
# (make check_rails, sign-off's ir check). With a halo of two rows the
# core straps reach every rail that cells sit on.
set sram_grid_halo [expr {2 * $row_height}]
define_pdn_grid -name sram -macro -cells $macro_master -grid_over_boundary \
    -halo [list $sram_grid_halo $sram_grid_halo $sram_grid_halo $sram_grid_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_m5_pitch_macros -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# No supply pin in the monitor's keep-out or its halo. The grid stops at
# the floorplan's obstructions there; pin shapes are cut back to be sure.
set block [ord::get_db_block]
set keepout_x0 [dbu [expr {$die_width - $keepout_size - $keepout_halo}]]
set keepout_y0 [dbu [expr {$die_height - $keepout_size - $keepout_halo}]]
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        if {$y1 > $keepout_y0 && $x1 > $keepout_x0} {
            if {$x0 >= $keepout_x0} continue
            set x1 $keepout_x0
        }
        odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
    }
    $bpin setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Every instance, macros and taps too, must reach its net's pins
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $reports/pdn_$net.rpt
}
set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
if {[llength $unconnected]} {
    error "pdn: [llength $unconnected] supply pins on no net, such as [lrange $unconnected 0 4]"
}

write_db $build/2_2_pdn.odb
