# ============================================================================
# bir_slice_func.sdc    functional mode constraints (ps, fF)
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

create_clock -name ahb_hclk -period 2500 [get_ports ahb_hclk]
set_clock_uncertainty -setup 75 [get_clocks ahb_hclk]
set_clock_uncertainty -hold  8  [get_clocks ahb_hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off, so the reset synchronizers and clock gates work normally.
set_case_analysis 0 [get_ports test_mode]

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
# Port budgets
# ----------------------------------------------------------------------------
# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ahb_outside  [at_mean_arrival ahb_hclk]

# ----------------------------------------------------------------------------
# Host links (core_clk)
# ----------------------------------------------------------------------------
set host_inputs  [get_ports {host_in_valid[*] host_in_vc[*] host_in_hdr[*] host_out_credit[*]}]
set host_outputs [get_ports {host_in_credit[*] host_out_valid[*] host_out_vc[*] host_out_hdr[*] host_link_up[*]}]
set_input_delay  {*}$core_outside -max 450 $host_inputs
set_input_delay  {*}$core_outside -min 0   $host_inputs
set_output_delay {*}$core_outside -max 450 $host_outputs
set_output_delay {*}$core_outside -min 0   $host_outputs

# ----------------------------------------------------------------------------
# Device links (core_clk)
# ----------------------------------------------------------------------------
set dev_inputs  [get_ports {dev_in_valid[*] dev_in_vc[*] dev_in_hdr[*] dev_out_credit[*]}]
set dev_outputs [get_ports {dev_in_credit[*] dev_out_valid[*] dev_out_hdr[*] dev_link_up[*]}]
set_input_delay  {*}$core_outside -max 400 $dev_inputs
set_input_delay  {*}$core_outside -min 0   $dev_inputs
set_output_delay {*}$core_outside -max 400 $dev_outputs
set_output_delay {*}$core_outside -min 0   $dev_outputs

# ----------------------------------------------------------------------------
# AHB-Lite slave (ahb_hclk)
# ----------------------------------------------------------------------------
# The fabric releases ahb_hresetn synchronously to ahb_hclk, so its release is
# timed like the bus: recovery and removal at the reset flop of the slave.
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*]
    ahb_hprot[*] ahb_hmastlock ahb_hready ahb_hwdata[*] ahb_hresetn}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay  {*}$ahb_outside -max 1250 $ahb_inputs
set_input_delay  {*}$ahb_outside -min 0    $ahb_inputs
set_output_delay {*}$ahb_outside -max 1250 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0    $ahb_outputs

# ----------------------------------------------------------------------------
# Scan and test ports
# ----------------------------------------------------------------------------
# Chain 15 holds the ahb_hclk flops, the other chains core_clk flops.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core_outside -max 200 [concat $core_scan_in [get_ports {scan_en test_mode}]]
set_input_delay  {*}$core_outside -min 0   [concat $core_scan_in [get_ports {scan_en test_mode}]]
set_output_delay {*}$core_outside -max 200 $core_scan_out
set_output_delay {*}$core_outside -min 0   $core_scan_out
set_input_delay  {*}$ahb_outside  -max 500 [get_ports {scan_in[15]}]
set_input_delay  {*}$ahb_outside  -min 0   [get_ports {scan_in[15]}]
set_output_delay {*}$ahb_outside  -max 500 [get_ports {scan_out[15]}]
set_output_delay {*}$ahb_outside  -min 0   [get_ports {scan_out[15]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# The core reset asserts asynchronously and is released through its own
# synchronizer, so it is bounded by one core period instead of a budget.
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
# No hold check at the synchronizer's asynchronous input.
set_false_path -hold -from [get_ports core_rst_n]

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------
# The register handshake crosses by two-stage synchronizers on request and
# acknowledge, with address and data held stable. Each crossing is bounded by
# one core period, well inside the synchronizers' two-cycle latency.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ahb_hclk]
# Same bound from the fabric side into the core.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ahb_hclk] -to [get_clocks core_clk]
# The clocks are asynchronous, so a hold check across them means nothing.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ahb_hclk]
# Likewise from the fabric side.
set_false_path -hold -from [get_clocks ahb_hclk] -to [get_clocks core_clk]
