# ============================================================================
# bir_slice_shift.sdc    scan shift mode constraints (ps, fF)
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 75 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

create_clock -name ahb_hclk -period 10000 [get_ports ahb_hclk]
set_clock_uncertainty -setup 75 [get_clocks ahb_hclk]
set_clock_uncertainty -hold  8  [get_clocks ahb_hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift mode selects the scan inputs of every flop.
set_case_analysis 1 [get_ports scan_en]
# Test mode opens the clock gates and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Both resets are held inactive while the chains shift.
set_case_analysis 1 [get_ports core_rst_n]
# The fabric reset likewise.
set_case_analysis 1 [get_ports ahb_hresetn]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its arcs and checks carry 10%. Both
# check factors are 1.10, since a smaller hold requirement would help.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Ports, 20% of the period
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ahb_outside  [at_mean_arrival ahb_hclk]

set core_inputs [get_ports {host_in_valid[*] host_in_vc[*] host_in_hdr[*] host_out_credit[*]
    dev_in_valid[*] dev_in_vc[*] dev_in_hdr[*] dev_out_credit[*] core_rst_n scan_en test_mode}]
set core_outputs [get_ports {host_in_credit[*] host_out_valid[*] host_out_vc[*] host_out_hdr[*] host_link_up[*]
    dev_in_credit[*] dev_out_valid[*] dev_out_hdr[*] dev_link_up[*]}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*]
    ahb_hprot[*] ahb_hmastlock ahb_hready ahb_hwdata[*] ahb_hresetn scan_in[15]}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp scan_out[15]}]
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_inputs  [get_ports "scan_in\[$chain\]"]
    lappend core_outputs [get_ports "scan_out\[$chain\]"]
}

set_input_delay  {*}$core_outside -max 2000 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs
set_input_delay  {*}$ahb_outside  -max 2000 $ahb_inputs
set_input_delay  {*}$ahb_outside  -min 0    $ahb_inputs
set_output_delay {*}$ahb_outside  -max 2000 $ahb_outputs
set_output_delay {*}$ahb_outside  -min 0    $ahb_outputs

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------
# Chains never cross domains, and the functional crossings are synchronized
# as in functional mode. Each is bounded by one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ahb_hclk]
# Same bound from the fabric side into the core.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ahb_hclk] -to [get_clocks core_clk]
# The clocks are asynchronous, so a hold check across them means nothing.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ahb_hclk]
# Likewise from the fabric side.
set_false_path -hold -from [get_clocks ahb_hclk] -to [get_clocks core_clk]
