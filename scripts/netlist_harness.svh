// ============================================================================
// netlist_harness.svh    bir_slice netlist instance with idle traffic ports
// ============================================================================
// Included inside a testbench module, which drives the clocks, resets, mode
// and scan inputs.

reg          core_clk    = 1'b0;
reg          ahb_hclk    = 1'b0;
reg          core_rst_n  = 1'b0;
reg          ahb_hresetn = 1'b0;
reg          test_mode   = 1'b0;
reg          scan_en     = 1'b0;
reg  [15:0]  scan_in     = 16'h0000;
wire [15:0]  scan_out;

wire [31:0]  ahb_hrdata;
wire         ahb_hreadyout;
wire         ahb_hresp;
wire [15:0]  host_in_credit;
wire [7:0]   host_out_valid;
wire [7:0]   host_out_vc;
wire [639:0] host_out_hdr;
wire [7:0]   host_link_up;
wire [15:0]  dev_in_credit;
wire [7:0]   dev_out_valid;
wire [639:0] dev_out_hdr;
wire [7:0]   dev_link_up;

// No link traffic or credits, and an idle AHB master
bir_slice dut (
  .core_clk        (core_clk),
  .core_rst_n      (core_rst_n),
  .ahb_hclk        (ahb_hclk),
  .ahb_hresetn     (ahb_hresetn),
  .scan_en         (scan_en),
  .test_mode       (test_mode),
  .scan_in         (scan_in),
  .scan_out        (scan_out),
  .ahb_hsel        (1'b0),
  .ahb_haddr       (16'h0000),
  .ahb_htrans      (2'b00),
  .ahb_hwrite      (1'b0),
  .ahb_hsize       (3'b010),
  .ahb_hburst      (3'b000),
  .ahb_hprot       (4'b0011),
  .ahb_hmastlock   (1'b0),
  .ahb_hready      (1'b1),
  .ahb_hwdata      (32'h0),
  .ahb_hrdata      (ahb_hrdata),
  .ahb_hreadyout   (ahb_hreadyout),
  .ahb_hresp       (ahb_hresp),
  .host_in_valid   (8'h00),
  .host_in_vc      (8'h00),
  .host_in_hdr     (640'h0),
  .host_in_credit  (host_in_credit),
  .host_out_valid  (host_out_valid),
  .host_out_vc     (host_out_vc),
  .host_out_hdr    (host_out_hdr),
  .host_out_credit (16'h0000),
  .host_link_up    (host_link_up),
  .dev_in_valid    (8'h00),
  .dev_in_vc       (8'h00),
  .dev_in_hdr      (640'h0),
  .dev_in_credit   (dev_in_credit),
  .dev_out_valid   (dev_out_valid),
  .dev_out_hdr     (dev_out_hdr),
  .dev_out_credit  (8'h00),
  .dev_link_up     (dev_link_up)
);
