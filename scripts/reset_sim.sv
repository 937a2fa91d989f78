// ============================================================================
// reset_sim.sv    four-state reset testbench for the bir_slice netlist
// ============================================================================
`timescale 1ns/1ps

module reset_sim_tb;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  // RESET_CYCLES core cycles in reset, RUN_CYCLES core cycles after release
  integer reset_cycles;
  integer run_cycles;

  initial begin
    if (!$value$plusargs("RESET_CYCLES=%d", reset_cycles)) reset_cycles = 16;
    if (!$value$plusargs("RUN_CYCLES=%d", run_cycles)) run_cycles = 300;
  end

  `include "netlist_harness.svh"

  // --------------------------------------------------------------------------
  // Functional mode, 1.0 GHz and 400 MHz
  // --------------------------------------------------------------------------
  always #0.5  core_clk = ~core_clk;
  always #1.25 ahb_hclk = ~ahb_hclk;

  // --------------------------------------------------------------------------
  // Reset sequence
  // --------------------------------------------------------------------------
  // Both resets are released a quarter cycle away from any clock edge, so
  // neither synchronizer sees a release on its own edge.
  string phase = "reset";

  initial begin
    #(reset_cycles * 1.0 + 0.25);
    core_rst_n  = 1'b1;
    ahb_hresetn = 1'b1;
    phase = "run";
    $display("release %0t", $realtime);
    #(run_cycles * 1.0);
    $display("done");
    $finish;
  end

  // --------------------------------------------------------------------------
  // Control outputs, sampled on falling edges
  // --------------------------------------------------------------------------
  always @(negedge core_clk)
    $display("core %s %0t %b %b %b %b %b %b", phase, $realtime,
             host_in_credit, host_out_valid, host_link_up,
             dev_in_credit, dev_out_valid, dev_link_up);

  always @(negedge ahb_hclk)
    $display("fabric %s %0t %b %b", phase, $realtime, ahb_hreadyout, ahb_hresp);

endmodule
