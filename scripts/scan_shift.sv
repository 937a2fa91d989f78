// ============================================================================
// scan_shift.sv    scan shift testbench for the bir_slice netlist
// ============================================================================
`timescale 1ns/1ps

module scan_shift_tb;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  // CYCLES shift cycles on each clock. FABRIC_CHAINS has a bit set for every
  // chain that shifts on ahb_hclk.
  integer      cycles;
  reg   [15:0] fabric_chains;
  integer      seed;

  initial begin
    if (!$value$plusargs("CYCLES=%d", cycles)) cycles = 1400;
    if (!$value$plusargs("FABRIC_CHAINS=%h", fabric_chains)) fabric_chains = 16'h8000;
    if (!$value$plusargs("SEED=%d", seed)) seed = 1;
  end

  `include "netlist_harness.svh"

  // --------------------------------------------------------------------------
  // Shift mode, 100 MHz clocks
  // --------------------------------------------------------------------------
  // The fabric clock runs 3 ns behind the core clock, as the two are
  // asynchronous in the design. Both resets are held inactive.
  always #5 core_clk = ~core_clk;
  initial begin
    test_mode   = 1'b1;
    scan_en     = 1'b1;
    core_rst_n  = 1'b1;
    ahb_hresetn = 1'b1;
    #3;
    forever #5 ahb_hclk = ~ahb_hclk;
  end

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------
  // On each falling edge the chain outputs are logged, then new random bits
  // are applied, so every line holds one shift cycle of that clock: the
  // outputs after the previous rising edge and the inputs for the next one.
  integer core_count   = 0;
  integer fabric_count = 0;

  always @(negedge core_clk) begin
    if (core_count < cycles) begin
      $display("core %0d %b %b", core_count, scan_out, scan_in);
      scan_in <= (scan_in & fabric_chains) | ($random(seed) & ~fabric_chains);
    end
    core_count <= core_count + 1;
  end

  always @(negedge ahb_hclk) begin
    if (fabric_count < cycles) begin
      $display("fabric %0d %b %b", fabric_count, scan_out, scan_in);
      scan_in <= (scan_in & ~fabric_chains) | ($random(seed) & fabric_chains);
    end
    fabric_count <= fabric_count + 1;
  end

  always @(posedge core_clk) begin
    if (core_count >= cycles && fabric_count >= cycles) begin
      $display("done");
      $finish;
    end
  end

endmodule
