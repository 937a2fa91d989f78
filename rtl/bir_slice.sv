// ============================================================================
// bir_slice.sv    back-invalidate routing and hazard slice
// ============================================================================

module bir_slice
  import bir_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic [7:0]   host_in_valid,
  input  logic [7:0]   host_in_vc,
  input  logic [639:0] host_in_hdr,
  output logic [15:0]  host_in_credit,
  output logic [7:0]   host_out_valid,
  output logic [7:0]   host_out_vc,
  output logic [639:0] host_out_hdr,
  input  logic [15:0]  host_out_credit,
  output logic [7:0]   host_link_up,

  input  logic [7:0]   dev_in_valid,
  input  logic [7:0]   dev_in_vc,
  input  logic [639:0] dev_in_hdr,
  output logic [15:0]  dev_in_credit,
  output logic [7:0]   dev_out_valid,
  output logic [639:0] dev_out_hdr,
  input  logic [7:0]   dev_out_credit,
  output logic [7:0]   dev_link_up,

  input  logic         ahb_hclk,
  input  logic         ahb_hresetn,
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic         ahb_hmastlock,
  input  logic         ahb_hready,
  input  logic [31:0]  ahb_hwdata,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Resets and test controls
  // --------------------------------------------------------------------------
  logic core_reset_n;
  logic fabric_reset_n;
  logic clock_gate_test;

  bir_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  // The fabric releases its reset synchronously to ahb_hclk, so the AHB
  // slave's registers leave reset on the pin itself and take an address
  // phase at the first edge after it rises. The slave's outputs are forced
  // by one flop that clears with the pin.
  bir_reset_sync #(
    .STAGES (1)
  ) u_fabric_reset (
    .clk       (ahb_hclk),
    .rst_in_n  (ahb_hresetn),
    .test_mode (test_mode),
    .rst_out_n (fabric_reset_n)
  );

  assign clock_gate_test = scan_en | test_mode;
  assign scan_out        = '0;

  // --------------------------------------------------------------------------
  // Registers, route table, AHB slave
  // --------------------------------------------------------------------------
  logic                          reg_request;
  logic [9:0]                    reg_address;
  logic                          reg_write;
  logic [31:0]                   reg_write_data;
  logic                          reg_acknowledge;
  logic [31:0]                   reg_read_data;
  logic [1:0]                    slice_id;
  logic [15:0]                   link_enable;
  logic                          route_write_enable;
  logic [6:0]                    route_index;
  logic [3:0]                    route_write_data;
  logic [3:0]                    route_read_data;
  logic [8*4-1:0]                route_ldid;
  logic [7:0]                    route_valid;
  logic [8*3-1:0]                route_host;
  logic                          walk_done;
  logic [NUM_BANKS-1:0]          lookup_event;
  logic [NUM_BANKS-1:0]          retry_event;
  logic [NUM_BANKS-1:0]          replay_event;
  logic [ERR_SOURCES-1:0]        error_event;
  logic [ERR_SOURCES*4-1:0]      error_kind;
  logic [ERR_SOURCES*4-1:0]      error_link;
  logic [15:0]                   rx_error_event;
  logic [15:0][3:0]              rx_error_kind;
  logic [15:0]                   tx_error_event;
  logic [15:0][3:0]              tx_error_kind;

  bir_ahb_slave u_ahb_slave (
    .clk             (ahb_hclk),
    .rst_n           (ahb_hresetn),
    .outputs_reset_n (fabric_reset_n),
    .core_rst_n      (core_reset_n),
    .hsel            (ahb_hsel),
    .haddr           (ahb_haddr),
    .htrans          (ahb_htrans),
    .hwrite          (ahb_hwrite),
    .hsize           (ahb_hsize),
    .hburst          (ahb_hburst),
    .hprot           (ahb_hprot),
    .hmastlock       (ahb_hmastlock),
    .hready          (ahb_hready),
    .hwdata          (ahb_hwdata),
    .hrdata          (ahb_hrdata),
    .hreadyout       (ahb_hreadyout),
    .hresp           (ahb_hresp),
    .reg_request     (reg_request),
    .reg_address     (reg_address),
    .reg_write       (reg_write),
    .reg_write_data  (reg_write_data),
    .reg_acknowledge (reg_acknowledge),
    .reg_read_data   (reg_read_data)
  );

  bir_regs #(
    .NUM_BANKS (NUM_BANKS),
    .BLOCK_BI  (BLOCK_REVISION)
  ) u_regs (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .reg_request        (reg_request),
    .reg_address        (reg_address),
    .reg_write          (reg_write),
    .reg_write_data     (reg_write_data),
    .reg_acknowledge    (reg_acknowledge),
    .reg_read_data      (reg_read_data),
    .slice_id           (slice_id),
    .link_enable        (link_enable),
    .route_write_enable (route_write_enable),
    .route_index        (route_index),
    .route_write_data   (route_write_data),
    .route_read_data    (route_read_data),
    .walk_done          (walk_done),
    .lookup_event       (lookup_event),
    .retry_event        (retry_event),
    .replay_event       (replay_event),
    .error_event        (error_event),
    .error_kind         (error_kind),
    .error_link         (error_link)
  );

  bir_route_table u_route_table (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .write_enable (route_write_enable),
    .index        (route_index),
    .write_data   (route_write_data),
    .read_data    (route_read_data),
    .lookup_ldid  (route_ldid),
    .lookup_valid (route_valid),
    .lookup_host  (route_host)
  );

  // --------------------------------------------------------------------------
  // Link ready
  // --------------------------------------------------------------------------
  // The outputs are gated by the synchronized reset, which asserts
  // asynchronously, so link ready, valid and credit pins fall with
  // core_rst_n instead of at the next clock edge. Every egress link keeps
  // its own copy of link_up, so that no single flop drives all 16 ports.
  logic [NUM_BANKS-1:0] bank_walk_done;
  logic [15:0]          link_up;

  assign walk_done = &bank_walk_done;

  assign host_link_up = link_up[7:0] & {8{core_reset_n}};
  assign dev_link_up  = link_up[15:8] & {8{core_reset_n}};

  // --------------------------------------------------------------------------
  // Bank cadence seen by the links
  // --------------------------------------------------------------------------
  // Bank b is in phase (b + cadence) mod 3 and grants in phases 2 and 0, as
  // in bir_bank. The links use it to prefer banks that grant.
  logic [1:0]           cadence;
  logic [NUM_BANKS-1:0] granting_next;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n)
      cadence <= 2'd1;
    else
      cadence <= (cadence == 2'd2) ? 2'd0 : cadence + 2'd1;
  end

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++)
      granting_next[b] = ((b + 32'(cadence)) % 3) != 1;
  end

  // --------------------------------------------------------------------------
  // Ingress links
  // --------------------------------------------------------------------------
  logic [15:0][NUM_BANKS-1:0]   link_request;
  logic [15:0][NUM_BANKS-1:0]   link_preferred;
  logic [15:0][NUM_BANKS-1:0]   link_grant;
  logic [15:0][NUM_BANKS-1:0]   link_issue;
  lookup_t [15:0]               link_lookup;
  logic [15:0][NUM_BANKS-1:0]   link_report_valid;
  logic [15:0][1:0]             link_credit;
  logic [7:0]                   reserve_valid;
  logic [7:0][2:0]              reserve_host;
  logic [7:0]                   reserve_grant;
  logic [7:0]                   giveback_valid;
  logic [7:0][2:0]              giveback_host;
  logic [NUM_BANKS*8-1:0]       report_slot;
  logic [NUM_BANKS-1:0]         report_final;
  logic [NUM_BANKS-1:0]         report_error;
`ifdef BIR_BLOCK_BI
  logic [NUM_BANKS-1:0]         report_waiter;
  logic [NUM_BANKS-1:0]         promote_valid;
  logic [NUM_BANKS-1:0][2:0]    promote_device;
  logic [NUM_BANKS-1:0][1:0]    result_device_len;

  // The spare entry bit marks form lines, and holds a tag bit at any other
  // bank count
  if (NUM_BANKS != 8) begin : g_block_banks
    $error("the blk revision needs 8 banks");
  end
`endif

  for (genvar l = 0; l < 16; l++) begin : g_rx
    localparam bit IS_HOST = l < 8;
    localparam int PORT    = l % 8;

    logic [3:0] ldid;
    logic       rx_reserve_valid;
    logic [2:0] rx_reserve_host;
    logic       rx_giveback_valid;
    logic [2:0] rx_giveback_host;
`ifdef BIR_BLOCK_BI
    logic            pin_class;
    logic [1:0]      pin_len;
    logic [1:0]      pin_addr;
    logic [3:0]      pin_bank;
    logic            length_bad;
    logic            arriving_form;
    logic [3:0]      load;
    logic            enqueue;
    logic [3:0]      pending;
    logic [3:0]      ordered;
    logic [3:0][1:0] slot_len;
    logic [3:0][3:0] slot_base;
    logic [3:0]      slot_form;
    logic [3:0][3:0] slot_bank;
    logic [3:0][1:0] slot_code;
    logic [3:0][3:0] request_bank;
    logic [3:0]      request_gate;
    logic [3:0]      stalled;
    logic [3:0]      line_final;
    logic [3:0]      line_failed;
    logic [3:0]      hold;
    logic [3:0]      reissue;
    logic [3:0]      park;
`endif

    bir_link_rx #(
      .IS_HOST   (IS_HOST),
      .NUM_BANKS (NUM_BANKS)
    ) u_link_rx (
      .clk             (core_clk),
      .rst_n           (core_reset_n),
      .clock_gate_test (clock_gate_test),
      .in_valid        (IS_HOST ? host_in_valid[PORT] : dev_in_valid[PORT]),
      .in_vc           (IS_HOST ? host_in_vc[PORT] : dev_in_vc[PORT]),
      .in_hdr          (IS_HOST ? host_in_hdr[80*PORT +: 80] : dev_in_hdr[80*PORT +: 80]),
      .in_credit       (link_credit[l]),
      .link_up         (link_up[l]),
      .walk_done       (walk_done),
      .enable          (link_enable[l]),
      .slice_id        (slice_id),
      .route_ldid      (ldid),
      .route_valid     (IS_HOST ? 1'b0 : route_valid[PORT]),
      .route_host      (IS_HOST ? 3'd0 : route_host[3*PORT +: 3]),
      .request         (link_request[l]),
      .preferred       (link_preferred[l]),
      .granting_next   (granting_next),
      .grant           (link_grant[l]),
      .issue           (link_issue[l]),
      .issue_lookup    (link_lookup[l]),
      .report_valid    (link_report_valid[l]),
      .report_slot     (report_slot),
      .report_final    (report_final),
      .report_error    (report_error),
`ifdef BIR_BLOCK_BI
      .form_pin_class    (pin_class),
      .form_pin_len      (pin_len),
      .form_pin_addr     (pin_addr),
      .form_pin_bank     (pin_bank),
      .form_length_bad   (length_bad),
      .form_arriving     (arriving_form),
      .form_load         (load),
      .form_enqueue      (enqueue),
      .form_pending      (pending),
      .form_ordered      (ordered),
      .form_len          (slot_len),
      .form_base         (slot_base),
      .form_active       (slot_form),
      .form_bank         (slot_bank),
      .form_code         (slot_code),
      .form_request_bank (request_bank),
      .form_request_gate (request_gate),
      .form_stalled      (stalled),
      .form_final        (line_final),
      .form_failed       (line_failed),
      .form_hold         (hold),
      .form_reissue      (reissue),
      .form_park         (park),
`endif
      .reserve_valid   (rx_reserve_valid),
      .reserve_host    (rx_reserve_host),
      .reserve_grant   (IS_HOST ? 1'b0 : reserve_grant[PORT]),
      .giveback_valid  (rx_giveback_valid),
      .giveback_host   (rx_giveback_host),
      .error_event     (rx_error_event[l]),
      .error_kind      (rx_error_kind[l])
    );

`ifdef BIR_BLOCK_BI
    bir_blk_split #(
      .IS_HOST   (IS_HOST),
      .PORT      (PORT),
      .NUM_BANKS (NUM_BANKS)
    ) u_blk_split (
      .clk            (core_clk),
      .rst_n          (core_reset_n),
      .pin_class      (pin_class),
      .pin_len        (pin_len),
      .pin_addr       (pin_addr),
      .line_bank      (pin_bank),
      .length_bad     (length_bad),
      .arriving_form  (arriving_form),
      .load           (load),
      .enqueue        (enqueue),
      .pending        (pending),
      .ordered        (ordered),
      .slot_len       (slot_len),
      .slot_base      (slot_base),
      .slot_form      (slot_form),
      .slot_bank      (slot_bank),
      .slot_code      (slot_code),
      .request_bank   (request_bank),
      .request_gate   (request_gate),
      .stalled        (stalled),
      .line_final     (line_final),
      .line_failed    (line_failed),
      .report_valid   (link_report_valid[l]),
      .report_slot    (report_slot),
      .report_waiter  (report_waiter),
      .promote_valid  (promote_valid),
      .promote_device (promote_device),
      .hold           (hold),
      .reissue        (reissue),
      .park           (park)
    );
`endif

    // Host links read no route and reserve no credit
    if (IS_HOST) begin : g_host
      logic unused;
      assign unused = ^{ldid, rx_reserve_valid, rx_reserve_host, rx_giveback_valid, rx_giveback_host};
      assign host_in_credit[2*PORT +: 2] = link_credit[l] & {2{core_reset_n}};
    end else begin : g_device
      assign dev_in_credit[2*PORT +: 2] = link_credit[l] & {2{core_reset_n}};
      assign route_ldid[4*PORT +: 4]    = ldid;
      assign reserve_valid[PORT]        = rx_reserve_valid;
      assign reserve_host[PORT]         = rx_reserve_host;
      assign giveback_valid[PORT]       = rx_giveback_valid;
      assign giveback_host[PORT]        = rx_giveback_host;
    end
  end

  // --------------------------------------------------------------------------
  // Bank arbiters and request crossbar
  // --------------------------------------------------------------------------
  logic [NUM_BANKS-1:0][15:0]  bank_grant;
  logic [NUM_BANKS-1:0]        bank_grant_valid;
  logic [NUM_BANKS-1:0]        bank_grant_enable;
  logic [NUM_BANKS-1:0]        read_valid;
  lookup_t [NUM_BANKS-1:0]     read_lookup;
  logic [NUM_BANKS-1:0][3:0]   read_link;

  // The arbiters register their grants, and each link accepts one of them
  // in the next cycle.
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_arb
    logic [15:0] requesting;
    logic [15:0] preferring;

    for (genvar l = 0; l < 16; l++) begin : g_link
      assign requesting[l]    = link_request[l][b];
      assign preferring[l]    = link_preferred[l][b];
      assign link_grant[l][b] = bank_grant[b][l];
    end

    bir_bank_arb u_arb (
      .clk         (core_clk),
      .rst_n       (core_reset_n),
      .enable      (bank_grant_enable[b]),
      .request     (requesting),
      .preferred   (preferring),
      .grant       (bank_grant[b]),
      .grant_valid (bank_grant_valid[b])
    );
  end

  bir_req_xbar #(
    .NUM_BANKS (NUM_BANKS)
  ) u_req_xbar (
    .issue        (link_issue),
    .issue_lookup (link_lookup),
    .read_valid   (read_valid),
    .read_lookup  (read_lookup),
    .read_link    (read_link)
  );

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------
  logic [NUM_BANKS-1:0]        report_valid;
  logic [NUM_BANKS-1:0][15:0]  report_link;
  logic [NUM_BANKS-1:0][33:0]  result_addr;
  logic [NUM_BANKS-1:0][1:0]   result_len;
  host_part_t [NUM_BANKS-1:0]  result_host;
  device_part_t [NUM_BANKS-1:0] result_device;
  logic [NUM_BANKS-1:0]        host_taken;
  logic [NUM_BANKS-1:0]        device_taken;
  logic [NUM_BANKS-1:0]        bank_error_event;
  logic [NUM_BANKS-1:0][3:0]   bank_error_kind;
  logic [NUM_BANKS-1:0][3:0]   bank_error_link;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
`ifdef BIR_BLOCK_BI
    lookup_t      merge_lookup;
    logic [3:0]   merge_link;
    logic         merge_forward;
    logic         merge_applied;
    logic         merge_hit;
    logic         merge_applies;
    logic [1:0]   merge_occupancy;
    logic         merge_spare;
    logic [2:0]   merge_waiter_port;
    logic         merge_message;
    host_part_t   merge_host;
    device_part_t merge_device;
    logic         merge_read_forward;
    logic         merge_push;
    logic [1:0]   merge_push_len;
    logic [1:0]   merge_push_device_len;
    host_part_t   merge_push_host;
    device_part_t merge_push_device;

`endif
    bir_bank #(
      .BANK_INDEX (b),
      .NUM_BANKS  (NUM_BANKS)
    ) u_bank (
      .clk             (core_clk),
      .rst_n           (core_reset_n),
      .clock_gate_test (clock_gate_test),
      .slice_id        (slice_id),
      .walk_done       (bank_walk_done[b]),
      .grant_enable    (bank_grant_enable[b]),
      .grant_valid     (bank_grant_valid[b]),
      .read_valid      (read_valid[b]),
      .read_lookup     (read_lookup[b]),
      .read_link       (read_link[b]),
      .report_valid    (report_valid[b]),
      .report_link     (report_link[b]),
      .report_slot     (report_slot[8*b +: 8]),
      .report_final    (report_final[b]),
      .report_error    (report_error[b]),
`ifdef BIR_BLOCK_BI
      .merge_lookup          (merge_lookup),
      .merge_link            (merge_link),
      .merge_forward         (merge_forward),
      .merge_applied         (merge_applied),
      .merge_hit             (merge_hit),
      .merge_applies         (merge_applies),
      .merge_occupancy       (merge_occupancy),
      .merge_spare           (merge_spare),
      .merge_waiter_port     (merge_waiter_port),
      .merge_message         (merge_message),
      .merge_host            (merge_host),
      .merge_device          (merge_device),
      .merge_read_forward    (merge_read_forward),
      .merge_push            (merge_push),
      .merge_push_len        (merge_push_len),
      .merge_push_device_len (merge_push_device_len),
      .merge_push_host       (merge_push_host),
      .merge_push_device     (merge_push_device),
      .result_device_len     (result_device_len[b]),
`endif
      .lookup_event    (lookup_event[b]),
      .retry_event     (retry_event[b]),
      .replay_event    (replay_event[b]),
      .error_event     (bank_error_event[b]),
      .error_kind      (bank_error_kind[b]),
      .error_link      (bank_error_link[b]),
      .result_addr     (result_addr[b]),
      .result_len      (result_len[b]),
      .result_host     (result_host[b]),
      .result_device   (result_device[b]),
      .host_taken      (host_taken[b]),
      .device_taken    (device_taken[b])
    );

    for (genvar l = 0; l < 16; l++) begin : g_report
      assign link_report_valid[l][b] = report_valid[b] & report_link[b][l];
    end

`ifdef BIR_BLOCK_BI
    bir_blk_merge u_blk_merge (
      .clk             (core_clk),
      .rst_n           (core_reset_n),
      .read_lookup     (read_lookup[b]),
      .read_link       (read_link[b]),
      .read_forward    (merge_read_forward),
      .lookup          (merge_lookup),
      .lookup_link     (merge_link),
      .forward_valid   (merge_forward),
      .applied         (merge_applied),
      .hit             (merge_hit),
      .match_applies   (merge_applies),
      .match_occupancy (merge_occupancy),
      .match_spare     (merge_spare),
      .waiter_port     (merge_waiter_port),
      .verdict_message (merge_message),
      .verdict_host    (merge_host),
      .verdict_device  (merge_device),
      .push            (merge_push),
      .push_len        (merge_push_len),
      .push_device_len (merge_push_device_len),
      .push_host       (merge_push_host),
      .push_device     (merge_push_device),
      .report_waiter   (report_waiter[b]),
      .promote_valid   (promote_valid[b]),
      .promote_device  (promote_device[b])
    );
`endif
  end

  logic [9:0]      bank_source_event;
  logic [9:0][3:0] bank_source_kind;
  logic [9:0][3:0] bank_source_link;

  always_comb begin
    bank_source_event = '0;
    bank_source_kind  = '0;
    bank_source_link  = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_source_event[b] = bank_error_event[b];
      bank_source_kind[b]  = bank_error_kind[b];
      bank_source_link[b]  = bank_error_link[b];
    end
  end

  // --------------------------------------------------------------------------
  // Answer crossbar
  // --------------------------------------------------------------------------
  logic [7:0]       answer_room;
  logic [7:0]       snoop_room;
  logic [7:0]       host_push;
  logic [7:0]       host_push_snoop;
  message_t [7:0]   host_message;
  logic [7:0]       device_room;
  logic [7:0]       device_push;
  message_t [7:0]   device_message;

  bir_rsp_xbar #(
    .NUM_BANKS (NUM_BANKS)
  ) u_rsp_xbar (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .result_addr     (result_addr),
    .result_len      (result_len),
    .result_host     (result_host),
    .result_device   (result_device),
`ifdef BIR_BLOCK_BI
    .result_device_len (result_device_len),
`endif
    .host_taken      (host_taken),
    .device_taken    (device_taken),
    .answer_room     (answer_room),
    .snoop_room      (snoop_room),
    .host_push       (host_push),
    .host_push_snoop (host_push_snoop),
    .host_message    (host_message),
    .device_room     (device_room),
    .device_push     (device_push),
    .device_message  (device_message)
  );

  // --------------------------------------------------------------------------
  // Egress links
  // --------------------------------------------------------------------------
  logic [7:0][7:0] host_reserve_grant;

  for (genvar l = 0; l < 16; l++) begin : g_tx
    localparam bit IS_HOST = l < 8;
    localparam int PORT    = l % 8;

    logic        tx_valid;
    logic        tx_vc;
    logic [79:0] tx_hdr;
    logic [7:0] tx_request;
    logic [7:0] tx_grant;
    logic [7:0] tx_giveback;
    logic       tx_answer_room;
    logic       tx_snoop_room;

    for (genvar d = 0; d < 8; d++) begin : g_reserve
      assign tx_request[d]  = IS_HOST && reserve_valid[d] && reserve_host[d] == 3'(PORT);
      assign tx_giveback[d] = IS_HOST && giveback_valid[d] && giveback_host[d] == 3'(PORT);
    end

    bir_link_tx #(
      .IS_HOST (IS_HOST)
    ) u_link_tx (
      .clk             (core_clk),
      .rst_n           (core_reset_n),
      .clock_gate_test (clock_gate_test),
      .walk_done       (walk_done),
      .link_up         (link_up[l]),
      .push            (IS_HOST ? host_push[PORT] : device_push[PORT]),
      .push_snoop      (IS_HOST ? host_push_snoop[PORT] : 1'b0),
      .push_message    (IS_HOST ? host_message[PORT] : device_message[PORT]),
      .answer_room     (tx_answer_room),
      .snoop_room      (tx_snoop_room),
      .credit_in       (IS_HOST ? host_out_credit[2*PORT +: 2] : {1'b0, dev_out_credit[PORT]}),
      .out_valid       (tx_valid),
      .out_vc          (tx_vc),
      .out_hdr         (tx_hdr),
      .reserve_request (tx_request),
      .reserve_grant   (tx_grant),
      .giveback        (tx_giveback),
      .error_event     (tx_error_event[l]),
      .error_kind      (tx_error_kind[l])
    );

    if (IS_HOST) begin : g_host
      assign host_out_valid[PORT]     = tx_valid & core_reset_n;
      assign host_out_vc[PORT]        = tx_vc;
      assign host_out_hdr[80*PORT +: 80] = tx_hdr;
      assign answer_room[PORT]        = tx_answer_room;
      assign snoop_room[PORT]         = tx_snoop_room;
      assign host_reserve_grant[PORT] = tx_grant;
    end else begin : g_device
      logic unused;
      assign unused = ^{tx_vc, tx_grant, tx_snoop_room};
      assign dev_out_valid[PORT] = tx_valid & core_reset_n;
      assign dev_out_hdr[80*PORT +: 80] = tx_hdr;
      assign device_room[PORT]   = tx_answer_room;
    end
  end

  always_comb begin
    reserve_grant = '0;
    for (int h = 0; h < 8; h++)
      reserve_grant = reserve_grant | host_reserve_grant[h];
  end

  // --------------------------------------------------------------------------
  // Error sources
  // --------------------------------------------------------------------------
  always_comb begin
    for (int l = 0; l < 16; l++) begin
      error_link[4*l +: 4]                    = 4'(l);
      error_link[4*(ERR_SOURCE_TX + l) +: 4]  = 4'(l);
    end
    for (int s = 0; s < 10; s++)
      error_link[4*(ERR_SOURCE_BANK + s) +: 4] = bank_source_link[s];
  end

  assign error_event = {tx_error_event, bank_source_event, rx_error_event};
  assign error_kind  = {tx_error_kind, bank_source_kind, rx_error_kind};

  logic unused;
  assign unused = ^{scan_in};

endmodule
