# ============================================================================
# settings.tcl    flow settings for bir_slice, by stage
# ============================================================================

set top          bir_slice
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# ----------------------------------------------------------------------------
# Common
# ----------------------------------------------------------------------------
# Pinned so that placement and repair repeat run to run.
set threads 8

set variant [expr {[info exists ::env(VARIANT)] ? $::env(VARIANT) : "base"}]
set build   [expr {[info exists ::env(FLOW_BUILD)] && $::env(FLOW_BUILD) ne "" ? $::env(FLOW_BUILD) : "build/flow/$variant"}]
set reports $build/reports

set macro_master fakeram_256x64
set macro_lef    $lef_dir/fakeram_256x64.lef
set macro_lib    $lib_dir/fakeram_256x64.lib

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef]

# Liberty of one corner by Vt flavour. RVT is read only for the clock-gate
# wrapper's ICG.
proc corner_libs {corner flavours} {
    set files {}
    foreach vt $flavours {
        foreach group {AO INVBUF OA SIMPLE} {
            lappend files {*}[glob $::lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib.gz]
        }
        lappend files {*}[glob $::lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_*.lib]
    }
    return $files
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# LVT first, so flops and clock buffers are LVT. SLVT may take 28% of cells.
set synth_vt        {L SL}
set synth_flop_lib  [lindex [corner_libs SS L] end]
set slvt_share_max  0.28

# DFFHQx4 and DFFLQx4 have no scan twin. The x1p and xp cells crowd pins.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set abc_script $::env(FLOW_HOME)/scripts/abc_speed.script
set abc_driver BUFx2_ASAP7_75t_L
set abc_load   3.898

set tie_hi {TIEHIx1_ASAP7_75t_L H}
set tie_lo {TIELOx1_ASAP7_75t_L L}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set site        asap7sc7p5t
set row_height  0.270
set tap_cell    TAPCELL_ASAP7_75t_L
set tap_pitch   25

# Regions
set keepout_size   24.0
set keepout_halo   0.5
set macro_halo     1.08
set west_strip_min 10.0
set channel_target 23.0
set ways_gap       1.032

set pin_layers_ns  {M5 M7}
set pin_layers_w   {M4 M6}
set west_span      120.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# M5 at twice the first pitch: the rails' share of the drop stays far
# below the budget, and half the M2 to M5 via stacks leave M2 to M4
set strap_m5_pitch        10.8
set strap_m5_pitch_macros 2.7
set strap_m6_pitch        5.4

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density   0.62
set port_buffer     BUFx4_ASAP7_75t_L
set min_route_layer M2
set max_route_layer M7
# Clock nets from M4 up: the global router kept trunks on M6 and M7 in its
# overflow iterations for over half an hour where M4 to M7 took 12 minutes
# (R14), and M4 gave fewer detours than M2 (2 nets over three times their
# HPWL against 5) and 196 ps of register spread against 280.
set min_clock_layer M4

set scan_chains     16
set scan_chain_max  1400
set fabric_clock    ahb_hclk
