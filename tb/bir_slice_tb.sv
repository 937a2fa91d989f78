// ============================================================================
// bir_slice_tb.sv    self-checking top-level testbench of bir_slice
// ============================================================================

`timescale 1ns/1ps

module bir_slice_tb;

  import bir_ref_model_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  // The fabric clock is offset so that none of its edges meets a core edge.
  localparam real AHB_PERIOD = 2.5;
  localparam real AHB_PHASE  = 0.37;
  localparam real SETTLE     = 0.05;

  real  core_period = 1.0;
  logic core_clk    = 1'b0;
  logic ahb_hclk    = 1'b0;
  logic core_rst_n  = 1'b0;
  logic ahb_hresetn = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(AHB_PHASE);
    forever begin
      ahb_hclk = 1'b1;
      #(AHB_PERIOD / 2.0);
      ahb_hclk = 1'b0;
      #(AHB_PERIOD / 2.0);
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================
  logic [7:0]   host_in_valid;
  logic [7:0]   host_in_vc;
  logic [639:0] host_in_hdr;
  logic [15:0]  host_in_credit;
  logic [7:0]   host_out_valid;
  logic [7:0]   host_out_vc;
  logic [639:0] host_out_hdr;
  logic [15:0]  host_out_credit;
  logic [7:0]   host_link_up;
  logic [7:0]   dev_in_valid;
  logic [7:0]   dev_in_vc;
  logic [639:0] dev_in_hdr;
  logic [15:0]  dev_in_credit;
  logic [7:0]   dev_out_valid;
  logic [639:0] dev_out_hdr;
  logic [7:0]   dev_out_credit;
  logic [7:0]   dev_link_up;

  logic         ahb_hsel;
  logic [15:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic         ahb_hmastlock;
  logic         ahb_hready;
  logic [31:0]  ahb_hwdata;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;

  logic         scan_en   = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in   = '0;
  logic [15:0]  scan_out;

  bir_slice dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .host_in_valid   (host_in_valid),
    .host_in_vc      (host_in_vc),
    .host_in_hdr     (host_in_hdr),
    .host_in_credit  (host_in_credit),
    .host_out_valid  (host_out_valid),
    .host_out_vc     (host_out_vc),
    .host_out_hdr    (host_out_hdr),
    .host_out_credit (host_out_credit),
    .host_link_up    (host_link_up),
    .dev_in_valid    (dev_in_valid),
    .dev_in_vc       (dev_in_vc),
    .dev_in_hdr      (dev_in_hdr),
    .dev_in_credit   (dev_in_credit),
    .dev_out_valid   (dev_out_valid),
    .dev_out_hdr     (dev_out_hdr),
    .dev_out_credit  (dev_out_credit),
    .dev_link_up     (dev_link_up),
    .ahb_hclk        (ahb_hclk),
    .ahb_hresetn     (ahb_hresetn),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hburst      (ahb_hburst),
    .ahb_hprot       (ahb_hprot),
    .ahb_hmastlock   (ahb_hmastlock),
    .ahb_hready      (ahb_hready),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================
  bir_ref_model model;
  string        test_name = "workload";
  longint       cycle = 0;
  bit           checks_on = 0;
  bit           blk_revision;

  task automatic fail(string text);
    $display("BENCH FAIL %s: %s (cycle %0d, %0t)", test_name, text, cycle, $realtime);
    $finish;
  endtask

  function automatic void fail_now(string text);
    $display("BENCH FAIL %s: %s (cycle %0d, %0t)", test_name, text, cycle, $realtime);
    $finish;
  endfunction

  // Core edges since the last change of core_rst_n
  int reset_edges   = 0;
  int release_edges = 0;

  always @(negedge core_rst_n) reset_edges = 0;
  always @(posedge core_rst_n) release_edges = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) reset_edges++;
    else release_edges++;
  end

  int ahb_reset_edges = 0;
  always @(negedge ahb_hresetn) ahb_reset_edges = 0;
  always @(posedge ahb_hclk) if (!ahb_hresetn) ahb_reset_edges++;

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam bit [15:0] REG_ID           = 16'h000;
  localparam bit [15:0] REG_CONTROL      = 16'h004;
  localparam bit [15:0] REG_LINK_ENABLE  = 16'h008;
  localparam bit [15:0] REG_STATUS       = 16'h00C;
  localparam bit [15:0] REG_ERROR_STATUS = 16'h010;
  localparam bit [15:0] REG_ERROR_INFO   = 16'h014;
  localparam bit [15:0] REG_CYCLE_COUNT  = 16'h020;
  localparam bit [15:0] REG_LOOKUP_COUNT = 16'h024;
  localparam bit [15:0] REG_RETRY_COUNT  = 16'h028;
  localparam bit [15:0] REG_REPLAY_COUNT = 16'h02C;
  localparam bit [15:0] REG_ERROR_COUNT  = 16'h030;
  localparam bit [15:0] REG_ROUTE        = 16'h400;

  // ==========================================================================
  // Link partners
  // ==========================================================================
  typedef struct {
    longint at;
    int     link;
    int     cls;
    hdr_t   hdr;
  } timed_t;

  int        credits [16][2];
  hdr_t      send_queue [16][2][$];
  bit        send_blind [16][2];
  int        egress [16][2];
  int        initial_credits [16][2];
  bit        withhold [16][2];
  int        allow [16][2];
  bit        blocking [8];
  longint    credit_due [16][2][$];
  int        return_min = 1;
  int        return_max = 3;
  bit        up [16];
  int        turn [16];
  longint    full_since [16][2];
  longint    rise_cycle = -1;
  int        rise_edge = -1;
  int        pulses [16][2];
  int        received [16][2];
  timed_t    scheduled [$];
  msg_t      seen [$];
  longint    last_activity = 0;

  bit        auto_settle = 0;
  int        settle_delay = 200;
  bit        junk_when_down = 0;
  bit        auto_complete = 0;
  bit        auto_respond = 0;
  int        react_min = 1;
  int        react_max = 8;

  bit [33:0] req_line [8][4096];
  int        req_dev [8][4096];
  longint    req_sent [8][4096];
  longint    snp_sent [8][4096];
  bit [11:0] next_tag [8];
  bit [11:0] next_bitag [8];

  bit        keep_log = 1;
  bit        log_pulses = 0;
  longint    pulse_log [16][2][$];
  int        snp_ldid_limit = 16;

  bit        measure_latency = 0;
  int        worst_latency = 0;

  // Answer fairness over the banks
  localparam int FAIR_SETTLE = 8;

  int        fair_link = -1;
  int        fair_feed_link;
  int        fair_feed_class;
  hdr_t      fair_feed [$];
  int        fair_feed_bank [$];
  int        fair_in_flight = -1;
  longint    fair_known [16][$];
  int        fair_left [16];
  int        fair_passed [16];
  bit        fair_seen [16];
  longint    fair_previous = -1;
  int        fair_worst = 0;
  int        fair_counted = 0;

  bit        gen_req [8];
  bit        gen_snp [8];
  int        hot_percent = 0;
  int        blk_share = 0;
  int        blk_sent = 0;
  bit [33:0] hot_host_lines [8][$];
  bit [33:0] hot_dev_lines [8][$];
  bit [33:0] shared_lines [$];

  function automatic bit link_up_of(int link);
    return (link < 8) ? host_link_up[link] : dev_link_up[link - 8];
  endfunction

  function automatic bit out_valid_of(int link);
    return (link < 8) ? host_out_valid[link] : dev_out_valid[link - 8];
  endfunction

  function automatic int out_class_of(int link);
    return (link < 8) ? int'(host_out_vc[link]) : 0;
  endfunction

  function automatic hdr_t out_hdr_of(int link);
    return (link < 8) ? hdr_t'(host_out_hdr[80 * link +: 80]) : hdr_t'(dev_out_hdr[80 * (link - 8) +: 80]);
  endfunction

  function automatic bit in_credit_of(int link, int cls);
    return (link < 8) ? host_in_credit[2 * link + cls] : dev_in_credit[2 * (link - 8) + cls];
  endfunction

  function automatic int egress_classes(int link);
    return (link < 8) ? 2 : 1;
  endfunction

  // --------------------------------------------------------------------------
  // Header builders
  // --------------------------------------------------------------------------
  // Reserved bits of every input header carry noise, since the slice ignores them.
  function automatic hdr_t make_hdr(bit [3:0] op, bit [33:0] line, bit [11:0] tag, bit [3:0] ldid,
                                    int port);
    hdr_t h;
    h.opcode = op;
    h.addr = line;
    h.tag = tag;
    h.ldid = ldid;
    h.port = 3'(port);
    h.len = 2'd0;
    h.rsvd = 21'($urandom);
    return h;
  endfunction

  // Lines carry their owner in upper bits: device in [18:16], LD-ID in [22:19]
  function automatic int owner_dev(bit [33:0] line);
    return int'(line[18:16]);
  endfunction

  function automatic int owner_ldid(bit [33:0] line);
    return int'(line[22:19]);
  endfunction

  function automatic bit [20:0] owned_upper(int serial, int dev, int ldid);
    bit [20:0] upper;
    upper = 21'($urandom);
    upper[5:3] = 3'(dev);
    upper[9:6] = 4'(ldid);
    upper[20:10] = 11'(serial) ^ upper[20:10];
    return upper;
  endfunction

  function automatic bit [33:0] random_line(int dev, int ldid);
    bit [33:0] line;
    line = {$urandom, $urandom};
    line[18:16] = 3'(dev);
    line[22:19] = 4'(ldid);
    return force_slice(line, 2'd0);
  endfunction

  // A line of slice 0 in the given bank select and set
  function automatic bit [33:0] set_line(int bank_select, int set, int serial, int dev, int ldid);
    return make_line(2'd0, 3'(bank_select), 8'(set), owned_upper(serial, dev, ldid));
  endfunction

  // As set_line, with bit 0 of the stored tag given
  function automatic bit [33:0] tag_line(int bank_select, int set, int serial, int dev, int ldid, bit tag_bit);
    bit [20:0] upper;
    upper = owned_upper(serial, dev, ldid);
    upper[0] = tag_bit;
    return make_line(2'd0, 3'(bank_select), 8'(set), upper);
  endfunction

  // Default routing: device d, LD l belongs to host (d + l) mod 8
  function automatic int route_host(int dev, int ldid);
    return (dev + ldid) % 8;
  endfunction

  function automatic int ldid_for(int host, int dev);
    return ((host - dev) & 7) + 8 * int'($urandom_range(0, 1));
  endfunction

  // --------------------------------------------------------------------------
  // Sending
  // --------------------------------------------------------------------------
  function automatic hdr_t request_hdr(int host, bit [33:0] line, int dev);
    bit [11:0] tag;
    tag = next_tag[host];
    next_tag[host] = next_tag[host] + 1;
    req_line[host][tag] = line;
    req_dev[host][tag] = dev;
    return make_hdr(OP_REQ, line, tag, 4'd0, dev);
  endfunction

  function automatic bit [11:0] send_req(int host, bit [33:0] line, int dev);
    hdr_t h;
    h = request_hdr(host, line, dev);
    send_queue[host][0].push_back(h);
    return h.tag;
  endfunction

  function automatic bit [11:0] send_snp(int dev, bit [33:0] line, int ldid, bit [3:0] op = 4'h0);
    bit [11:0] bitag;
    bitag = next_bitag[dev];
    next_bitag[dev] = next_bitag[dev] + 1;
    if (op == 4'h0) op = 4'(8 + $urandom_range(0, 2));
    send_queue[8 + dev][1].push_back(make_hdr(op, line, bitag, 4'(ldid), dev));
    return bitag;
  endfunction

  function automatic void send_cmp(int dev, bit [33:0] line, bit [11:0] tag);
    send_queue[8 + dev][0].push_back(make_hdr(OP_CMP, line, tag, 4'd0, dev));
  endfunction

  function automatic void send_rsp(int host, bit [33:0] line, bit [11:0] bitag, int ldid, int dev,
                                   bit [3:0] op = 4'h0, bit [1:0] len = 2'd0);
    hdr_t h;
    if (op == 4'h0) op = 4'(4 + $urandom_range(0, 2));
    h = make_hdr(op, line, bitag, 4'(ldid), dev);
    h.len = len;
    send_queue[host][1].push_back(h);
  endfunction

  // A Blk BISnp of 2 (len 1) or 4 (len 2) lines from an aligned line address
  function automatic bit [11:0] send_snp_form(int dev, bit [33:0] base, int ldid, int len);
    bit [11:0] bitag;
    hdr_t      h;
    bitag = next_bitag[dev];
    next_bitag[dev] = next_bitag[dev] + 1;
    h = make_hdr(4'(8 + $urandom_range(0, 2)), base, bitag, 4'(ldid), dev);
    h.len = 2'(len);
    send_queue[8 + dev][1].push_back(h);
    blk_sent++;
    return bitag;
  endfunction

  function automatic void send_raw(int link, int cls, hdr_t h);
    send_queue[link][cls].push_back(h);
  endfunction

  function automatic void schedule(int link, int cls, hdr_t h, int delay);
    timed_t t;
    t.at = cycle + delay;
    t.link = link;
    t.cls = cls;
    t.hdr = h;
    scheduled.push_back(t);
  endfunction

  // Headers that leave a given number of cycles from now, so that their distance is exact
  function automatic bit [11:0] schedule_req(int host, bit [33:0] line, int dev, int delay);
    bit [11:0] tag;
    tag = next_tag[host];
    next_tag[host] = next_tag[host] + 1;
    req_line[host][tag] = line;
    req_dev[host][tag] = dev;
    schedule(host, 0, make_hdr(OP_REQ, line, tag, 4'd0, dev), delay);
    return tag;
  endfunction

  function automatic bit [11:0] schedule_snp(int dev, bit [33:0] line, int ldid, int delay);
    bit [11:0] bitag;
    bitag = next_bitag[dev];
    next_bitag[dev] = next_bitag[dev] + 1;
    schedule(8 + dev, 1, make_hdr(4'(8 + $urandom_range(0, 2)), line, bitag, 4'(ldid), dev), delay);
    return bitag;
  endfunction

  function automatic bit [11:0] schedule_snp_form(int dev, bit [33:0] base, int ldid, int len, int delay);
    bit [11:0] bitag;
    hdr_t      h;
    bitag = next_bitag[dev];
    next_bitag[dev] = next_bitag[dev] + 1;
    h = make_hdr(4'(8 + $urandom_range(0, 2)), base, bitag, 4'(ldid), dev);
    h.len = 2'(len);
    schedule(8 + dev, 1, h, delay);
    blk_sent++;
    return bitag;
  endfunction

  function automatic void give_credits(int link, int cls, int count);
    for (int i = 0; i < count; i++) credit_due[link][cls].push_back(cycle);
  endfunction

  // --------------------------------------------------------------------------
  // Partner reactions
  // --------------------------------------------------------------------------
  function automatic void react(msg_t m);
    int delay;
    delay = $urandom_range(react_min, react_max);
    if (m.link < 8 && m.cls == 0 && (m.hdr.opcode == OP_GO || m.hdr.opcode == OP_HOLD)) begin
      if (measure_latency) begin
        int latency;
        latency = int'(cycle - req_sent[m.link][m.hdr.tag]);
        if (latency > worst_latency) worst_latency = latency;
      end
    end
    if (auto_complete && m.link < 8 && m.cls == 0 &&
        (m.hdr.opcode == OP_GO || m.hdr.opcode == OP_RELEASE)) begin
      int dev;
      dev = req_dev[m.link][m.hdr.tag];
      schedule(8 + dev, 0, make_hdr(OP_CMP, req_line[m.link][m.hdr.tag], m.hdr.tag, 4'd0, dev), delay);
    end
    if (auto_respond && m.link < 8 && m.cls == 1) begin
      hdr_t h;
      h = make_hdr(4'(4 + $urandom_range(0, 2)), m.hdr.addr, m.hdr.tag, m.hdr.ldid, int'(m.hdr.port));
      h.len = m.hdr.len;
      schedule(m.link, 1, h, delay);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Answer fairness
  // --------------------------------------------------------------------------
  // The feed sends one lookup at a time, so that the next credit pulse of its
  // link and class marks that lookup's final verdict. Its answer is then taken
  // as waiting in its bank FAIR_SETTLE cycles later, the uncontended answer
  // latency, which covers the path from verdict to result buffer.
  function automatic void feed_fairness();
    if (fair_link < 0) return;
    if (fair_in_flight >= 0 && credits[fair_feed_link][fair_feed_class] == 4) begin
      fair_known[fair_in_flight].push_back(cycle + FAIR_SETTLE);
      fair_in_flight = -1;
    end
    if (fair_in_flight < 0 && fair_feed.size() > 0 && credits[fair_feed_link][fair_feed_class] == 4) begin
      send_queue[fair_feed_link][fair_feed_class].push_back(fair_feed.pop_front());
      fair_in_flight = fair_feed_bank.pop_front();
    end
  endfunction

  function automatic int known_by(int bank, longint at);
    int count;
    count = 0;
    foreach (fair_known[bank][i]) if (fair_known[bank][i] <= at) count++;
    return count;
  endfunction

  // Between two answers of one bank on the watched link, an answer of another bank
  // counts against it only if the bank held a waiting answer when the previous
  // header left. This allows for one header that the output took before the
  // bank's answer was ready.
  function automatic void judge_fairness(msg_t m);
    int bank;
    bank = line_bank(m.hdr.addr, model.num_banks);
    for (int b = 0; b < model.num_banks; b++) begin
      if (b == bank || !fair_seen[b] || fair_previous < 0) continue;
      if (known_by(b, fair_previous) <= fair_left[b]) continue;
      fair_passed[b]++;
      fair_counted++;
      if (fair_passed[b] > fair_worst) fair_worst = fair_passed[b];
      if (fair_passed[b] > model.num_banks - 1)
        fail_now($sformatf("%0d answers of other banks passed a waiting answer of bank %0d on link %0d",
                           fair_passed[b], b, fair_link));
    end
    fair_passed[bank] = 0;
    fair_seen[bank] = 1;
    fair_left[bank]++;
    fair_previous = cycle;
  endfunction

  // --------------------------------------------------------------------------
  // Traffic generators
  // --------------------------------------------------------------------------
  function automatic bit [33:0] pick_host_line(int host, output int dev);
    int ldid;
    if (hot_percent > 0 && $urandom_range(0, 99) < hot_percent) begin
      bit [33:0] line;
      if (shared_lines.size() > 0 && $urandom_range(0, 3) == 0) begin
        line = shared_lines[$urandom_range(0, shared_lines.size() - 1)];
      end else begin
        line = hot_host_lines[host][$urandom_range(0, hot_host_lines[host].size() - 1)];
      end
      dev = owner_dev(line);
      return line;
    end
    dev = $urandom_range(0, 7);
    ldid = ldid_for(host, dev);
    return random_line(dev, ldid);
  endfunction

  function automatic bit [33:0] pick_dev_line(int dev, output int ldid);
    if (hot_percent > 0 && $urandom_range(0, 99) < hot_percent && hot_dev_lines[dev].size() > 0) begin
      bit [33:0] line;
      line = hot_dev_lines[dev][$urandom_range(0, hot_dev_lines[dev].size() - 1)];
      ldid = owner_ldid(line);
      return line;
    end
    ldid = $urandom_range(0, snp_ldid_limit - 1);
    return random_line(dev, ldid);
  endfunction

  function automatic void generate_traffic();
    for (int h = 0; h < 8; h++) begin
      if (gen_req[h] && up[h] && send_queue[h][0].size() < 2) begin
        int dev;
        bit [33:0] line;
        line = pick_host_line(h, dev);
        void'(send_req(h, line, dev));
      end
    end
    for (int d = 0; d < 8; d++) begin
      if (gen_snp[d] && up[8 + d] && send_queue[8 + d][1].size() < 2) begin
        int ldid;
        bit [33:0] line;
        line = pick_dev_line(d, ldid);
        if (blk_share > 0 && $urandom_range(0, 99) < blk_share) begin
          int len;
          len = $urandom_range(1, 2);
          void'(send_snp_form(d, line & ~34'((len == 1) ? 1 : 3), ldid, len));
        end else begin
          void'(send_snp(d, line, ldid));
        end
      end
    end
  endfunction

  // Hot sets: a few sets that every host and device shares, so sets fill and lines collide
  task automatic build_hot_pool(int sets, int lines_per_host);
    for (int h = 0; h < 8; h++) hot_host_lines[h].delete();
    for (int d = 0; d < 8; d++) hot_dev_lines[d].delete();
    shared_lines.delete();
    for (int s = 0; s < sets; s++) begin
      int bank_select;
      int set;
      bank_select = $urandom_range(0, 7);
      set = $urandom_range(0, 255);
      for (int h = 0; h < 8; h++) begin
        for (int i = 0; i < lines_per_host; i++) begin
          int dev;
          int ldid;
          bit [33:0] line;
          dev = $urandom_range(0, 7);
          ldid = ldid_for(h, dev);
          line = set_line(bank_select, set, s * 64 + h * 8 + i, dev, ldid);
          hot_host_lines[h].push_back(line);
          hot_dev_lines[dev].push_back(line);
        end
      end
    end
    // Shared lines take requests from every host and never a BISnp
    for (int i = 0; i < 6; i++) begin
      shared_lines.push_back(set_line(i % 2, 77, 1000 + i, $urandom_range(0, 7), $urandom_range(0, 15)));
    end
  endtask

  // --------------------------------------------------------------------------
  // Per-cycle drive and sample of the links
  // --------------------------------------------------------------------------
  // Noise on links that are down stops well earlier the walk can end, because a
  // partner sees link_up one cycle late and must not send once it is 1.
  function automatic bit junk_allowed();
    return junk_when_down && checks_on && (!core_rst_n || release_edges < 250);
  endfunction

  function automatic void drive_links();
    logic [7:0]   hv;
    logic [7:0]   hc;
    logic [639:0] hh;
    logic [7:0]   dv;
    logic [7:0]   dc;
    logic [639:0] dh;
    logic [15:0]  hcredit;
    logic [7:0]   dcredit;

    // due headers move to their queues
    for (int i = scheduled.size() - 1; i >= 0; i--) begin
      if (scheduled[i].at <= cycle) begin
        send_queue[scheduled[i].link][scheduled[i].cls].push_back(scheduled[i].hdr);
        scheduled.delete(i);
      end
    end
    feed_fairness();
    generate_traffic();

    hv = '0;
    hc = '0;
    dv = '0;
    dc = '0;
    for (int i = 0; i < 20; i++) begin
      hh[32 * i +: 32] = $urandom;
      dh[32 * i +: 32] = $urandom;
    end
    for (int link = 0; link < 16; link++) begin
      int cls;
      bit go;
      hdr_t h;
      go = 0;
      cls = 0;
      if (up[link] && core_rst_n) begin
        for (int k = 0; k < 2 && !go; k++) begin
          int c;
          c = (turn[link] + k) % 2;
          if (send_queue[link][c].size() > 0 && (credits[link][c] > 0 || send_blind[link][c])) begin
            go = 1;
            cls = c;
          end
        end
      end else if (junk_allowed()) begin
        go = $urandom_range(0, 1);
        cls = $urandom_range(0, 1);
      end
      if (!go) continue;
      if (up[link] && core_rst_n) begin
        h = send_queue[link][cls].pop_front();
        turn[link] = 1 - cls;
        if (credits[link][cls] > 0) begin
          credits[link][cls]--;
          void'(model.arrive(link, cls, h));
        end else begin
          send_blind[link][cls] = 0;
          model.overrun(link);
        end
        full_since[link][cls] = -1;
        if (link < 8 && cls == 0) req_sent[link][h.tag] = cycle;
        if (link >= 8 && cls == 1) snp_sent[link - 8][h.tag] = cycle;
        last_activity = cycle;
      end else begin
        h = hdr_t'(80'({$urandom, $urandom, $urandom}));
      end
      if (link < 8) begin
        hv[link] = 1'b1;
        hc[link] = 1'(cls);
        hh[80 * link +: 80] = h;
      end else begin
        dv[link - 8] = 1'b1;
        dc[link - 8] = 1'(cls);
        dh[80 * (link - 8) +: 80] = h;
      end
    end

    // egress credits returned by the partners
    hcredit = '0;
    dcredit = '0;
    for (int link = 0; link < 16; link++) begin
      for (int c = 0; c < egress_classes(link); c++) begin
        bit pulse;
        pulse = 0;
        if (up[link]) begin
          if ((!withhold[link][c] || allow[link][c] > 0) && credit_due[link][c].size() > 0 &&
              credit_due[link][c][0] <= cycle) begin
            void'(credit_due[link][c].pop_front());
            if (withhold[link][c]) allow[link][c]--;
            pulse = 1;
          end
        end else if (junk_allowed()) begin
          pulse = $urandom_range(0, 1);
        end
        if (link < 8) hcredit[2 * link + c] = pulse;
        else dcredit[link - 8] = pulse;
      end
    end

    host_in_valid = hv;
    host_in_vc = hc;
    host_in_hdr = hh;
    dev_in_valid = dv;
    dev_in_vc = dc;
    dev_in_hdr = dh;
    host_out_credit = hcredit;
    dev_out_credit = dcredit;
  endfunction

  function automatic void partner_down(int link);
    for (int c = 0; c < 2; c++) begin
      credits[link][c] = 0;
      egress[link][c] = 0;
      send_queue[link][c].delete();
      credit_due[link][c].delete();
      send_blind[link][c] = 0;
      full_since[link][c] = -1;
      allow[link][c] = 0;
    end
  endfunction

  function automatic void sample_links();
    bit judged;
    bit all_up;
    bit any_up;
    judged = checks_on && (core_rst_n ? 1'b1 : (reset_edges >= 1));
    all_up = (host_link_up == 8'hFF) && (dev_link_up == 8'hFF);
    any_up = (host_link_up != 8'h00) || (dev_link_up != 8'h00);
    if (checks_on) begin
      if (!core_rst_n && any_up) fail_now("link_up is 1 while core_rst_n is asserted");
      if (any_up && !all_up) fail_now($sformatf("link_up differs between links: host %b dev %b",
                                                host_link_up, dev_link_up));
    end

    for (int link = 0; link < 16; link++) begin
      bit now_up;
      now_up = link_up_of(link);

      if (!now_up) begin
        if (judged) begin
          if (out_valid_of(link)) fail_now($sformatf("header on link %0d while link_up is 0", link));
          if (in_credit_of(link, 0) || in_credit_of(link, 1))
            fail_now($sformatf("credit pulse on link %0d while link_up is 0", link));
        end
        if (up[link]) begin
          if (core_rst_n && checks_on) fail_now($sformatf("link_up of link %0d fell without a core reset", link));
          partner_down(link);
        end
        up[link] = 0;
        continue;
      end

      if (!up[link]) begin
        if (link == 0) begin
          rise_cycle = cycle;
          rise_edge = release_edges;
        end
        for (int c = 0; c < egress_classes(link); c++)
          for (int i = 0; i < initial_credits[link][c]; i++) credit_due[link][c].push_back(cycle + 1 + i);
      end

      // ingress credits
      for (int c = 0; c < 2; c++) begin
        bit pulse;
        pulse = in_credit_of(link, c);
        if (rise_cycle >= 0 && cycle - rise_cycle < 4 && !pulse)
          fail_now($sformatf("initial credit %0d of link %0d class %0d missing", cycle - rise_cycle, link, c));
        if (pulse) begin
          credits[link][c]++;
          pulses[link][c]++;
          if (log_pulses) pulse_log[link][c].push_back(cycle);
          last_activity = cycle;
          if (credits[link][c] > 4)
            fail_now($sformatf("credit pulse on link %0d class %0d with no entry in use", link, c));
          if (credits[link][c] == 4) full_since[link][c] = cycle;
          // A blocking host frees a BISnp buffer entry only once the slice has taken its BIRsp
          if (link < 8 && c == 1 && blocking[link]) allow[link][1]++;
        end
        if (auto_settle && credits[link][c] == 4 && full_since[link][c] >= 0 &&
            cycle - full_since[link][c] >= settle_delay && model.open_on(link, c) > 0)
          model.settle_queue(link, c);
      end

      // outgoing header
      if (out_valid_of(link)) begin
        msg_t m;
        int c;
        c = out_class_of(link);
        m.link = link;
        m.cls = c;
        m.hdr = out_hdr_of(link);
        m.cycle = cycle;
        if (egress[link][c] <= 0) fail_now({"header sent without an egress credit: ", msg_text(m)});
        egress[link][c]--;
        received[link][c]++;
        last_activity = cycle;
        model.observe(m);
        if (keep_log) seen.push_back(m);
        if (link == fair_link && c == 0) judge_fairness(m);
        credit_due[link][c].push_back(cycle + $urandom_range(return_min, return_max));
        react(m);
      end
      up[link] = 1;
    end

    // credits driven this cycle count once the slice samples them
    for (int link = 0; link < 16; link++) begin
      if (!up[link]) continue;
      for (int c = 0; c < egress_classes(link); c++) begin
        bit pulse;
        pulse = (link < 8) ? host_out_credit[2 * link + c] : dev_out_credit[link - 8];
        if (!pulse) continue;
        if (egress[link][c] >= 15) model.error(CREDIT_OVERFLOW, link);
        else egress[link][c]++;
      end
    end
  endfunction

  always @(negedge core_clk) begin
    model.now = cycle;
    drive_links();
    #(SETTLE);
    sample_links();
    cycle++;
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================
  typedef struct {
    bit        write;
    bit [15:0] addr;
    bit [2:0]  size;
    bit [31:0] wdata;
    bit [1:0]  trans;
    bit        sel;
    bit        resp;
    bit [31:0] rdata;
    int        waits;
    bit        done;
  } ahb_t;

  logic hready_override = 1'b0;
  logic hready_value    = 1'b1;
  assign ahb_hready = hready_override ? hready_value : ahb_hreadyout;

  function automatic ahb_t xfer(bit write, bit [15:0] addr, bit [31:0] wdata = 0, bit [2:0] size = 3'd2,
                                bit [1:0] trans = 2'b10, bit sel = 1);
    ahb_t t;
    t.write = write;
    t.addr = addr;
    t.size = size;
    t.wdata = wdata;
    t.trans = trans;
    t.sel = sel;
    t.resp = 0;
    t.rdata = 0;
    t.waits = 0;
    t.done = 0;
    return t;
  endfunction

  task automatic ahb_idle_address();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 16'($urandom);
    ahb_hwrite = 1'($urandom);
    ahb_hsize = 3'($urandom);
    ahb_hburst = 3'($urandom);
    ahb_hprot = 4'($urandom);
    ahb_hmastlock = 1'($urandom);
  endtask

  initial begin
    ahb_idle_address();
    ahb_hwdata = '0;
  end

  // Idle slave: ready and OKAY, checked on every fabric cycle without a transfer
  bit ahb_busy = 0;
  always @(negedge ahb_hclk) begin
    #(SETTLE);
    if (checks_on && !ahb_hresetn && ahb_reset_edges >= 1 && !ahb_hreadyout)
      fail_now("ahb_hreadyout is 0 during the fabric reset");
    if (checks_on && ahb_hresetn && !ahb_busy && !hready_override && (!ahb_hreadyout || ahb_hresp))
      fail_now("AHB slave not ready and OKAY while idle");
  end

  // Runs a list of transfers with pipelined address and data phases
  task automatic ahb_run(ref ahb_t list [$]);
    int  address_index;
    int  data;
    bit  error_first;
    bit  ready;
    address_index = 0;
    data = -1;
    error_first = 0;
    ahb_busy = 1;
    while (address_index < list.size() || data >= 0) begin
      @(negedge ahb_hclk);
      if (!ahb_hresetn) begin
        ahb_idle_address();
        ahb_busy = 0;
        return;
      end
      if (address_index < list.size()) begin
        ahb_hsel = list[address_index].sel;
        ahb_haddr = list[address_index].addr;
        ahb_htrans = list[address_index].trans;
        ahb_hwrite = list[address_index].write;
        ahb_hsize = list[address_index].size;
        ahb_hburst = 3'($urandom);
        ahb_hprot = 4'($urandom);
        ahb_hmastlock = 1'($urandom);
      end else begin
        ahb_idle_address();
      end
      ahb_hwdata = (data >= 0 && list[data].write) ? list[data].wdata : $urandom;
      #(SETTLE);
      ready = ahb_hready;
      if (data >= 0) begin
        if (!ready) begin
          list[data].waits++;
          if (ahb_hresp) begin
            if (error_first) fail_now("ERROR response longer than two cycles");
            error_first = 1;
          end else if (error_first) begin
            fail_now("ERROR response withdrawn after its first cycle");
          end
          if (list[data].waits > 300) fail_now($sformatf("no AHB response at %h", list[data].addr));
        end else begin
          if (ahb_hresp && !error_first) fail_now($sformatf("one-cycle ERROR response at %h", list[data].addr));
          if (!ahb_hresp && error_first) fail_now("ERROR response ended with OKAY");
          list[data].resp = ahb_hresp;
          list[data].rdata = ahb_hrdata;
          list[data].done = 1;
          error_first = 0;
          data = -1;
        end
      end else if (!ready || ahb_hresp) begin
        fail_now("AHB slave not ready and OKAY without a transfer");
      end
      if (address_index < list.size() && ready) begin
        if (list[address_index].sel && list[address_index].trans[1]) begin
          data = address_index;
        end else begin
          list[address_index].done = 1;
        end
        address_index++;
      end
    end
    @(negedge ahb_hclk);
    ahb_idle_address();
    ahb_busy = 0;
  endtask

  // Every transfer goes through one process, so that the master's code exists once
  ahb_t ahb_job [$];
  bit   ahb_job_pending = 0;

  always begin
    wait (ahb_job_pending);
    ahb_run(ahb_job);
    ahb_job_pending = 0;
  end

  task automatic ahb_do(ref ahb_t list [$]);
    ahb_job = list;
    ahb_job_pending = 1;
    wait (!ahb_job_pending);
    list = ahb_job;
  endtask

  task automatic ahb_single(bit write, bit [15:0] addr, bit [31:0] wdata, bit [2:0] size,
                            output bit resp, output bit [31:0] rdata);
    ahb_t list [$];
    list.push_back(xfer(write, addr, wdata, size));
    ahb_do(list);
    resp = list[0].resp;
    rdata = list[0].rdata;
    if (!list[0].done) fail("AHB transfer cut by a fabric reset");
  endtask

  function automatic void note_write(bit [15:0] addr, bit [31:0] data);
    if (addr == REG_CONTROL) begin
      model.slice_id = data[1:0];
    end else if (addr >= REG_ROUTE && addr < REG_ROUTE + 16'h200) begin
      model.route[(addr - REG_ROUTE) / 4] = data & 32'h8000_0007;
    end else if (addr == REG_ERROR_STATUS) begin
      model.error_status &= ~int'(data[8:0]);
    end else if (addr == REG_LINK_ENABLE) begin
      link_enable = data[15:0];
    end
  endfunction

  bit [15:0] link_enable = 16'hFFFF;

  task automatic reg_write_body(bit [15:0] addr, bit [31:0] data);
    bit resp;
    bit [31:0] rdata;
    ahb_single(1, addr, data, 3'd2, resp, rdata);
    if (resp) fail($sformatf("write to %h answered ERROR", addr));
    note_write(addr, data);
  endtask

  task automatic reg_read_body(bit [15:0] addr, output bit [31:0] data);
    bit resp;
    ahb_single(0, addr, 0, 3'd2, resp, data);
    if (resp) fail($sformatf("read of %h answered ERROR", addr));
  endtask

  task automatic reg_expect_body(bit [15:0] addr, bit [31:0] value, string what);
    bit [31:0] data;
    reg_read_body(addr, data);
    if (data !== value) fail($sformatf("%s: register %h reads %h, expected %h", what, addr, data, value));
  endtask

  task automatic reg_expect_error_body(bit write, bit [15:0] addr, bit [2:0] size, string what);
    bit resp;
    bit [31:0] rdata;
    ahb_single(write, addr, 32'hFFFF_FFFF, size, resp, rdata);
    if (!resp) fail($sformatf("%s: %s of %h size %0d answered OKAY", what, write ? "write" : "read", addr, size));
  endtask

  // ==========================================================================
  // Common steps
  // ==========================================================================
  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_link_up(int limit = 400);
    int waited;
    waited = 0;
    while (!(host_link_up[0] === 1'b1)) begin
      @(negedge core_clk);
      #(SETTLE * 2);
      waited++;
      if (waited > limit) fail("link_up never rose after the core reset");
    end
    if (rise_edge > 262) fail($sformatf("link_up rose %0d core cycles after the reset release (max 262)", rise_edge));
    if (rise_edge < 256) fail($sformatf("link_up rose %0d core cycles after the reset release, before a 256-set walk", rise_edge));
    wait_cycles(6);
  endtask

  task automatic default_partners();
    for (int link = 0; link < 16; link++) begin
      for (int c = 0; c < 2; c++) begin
        initial_credits[link][c] = (c < egress_classes(link)) ? 8 : 0;
        withhold[link][c] = 0;
      end
    end
    for (int i = 0; i < 8; i++) begin
      gen_req[i] = 0;
      gen_snp[i] = 0;
      blocking[i] = 0;
    end
  endtask

  task automatic bring_up(bit keep_partners = 0);
    if (!keep_partners) default_partners();
    core_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    wait_cycles(4);
    checks_on = 1;
    wait_cycles(16);
    @(posedge ahb_hclk);
    #0.2;
    ahb_hresetn = 1'b1;
    repeat (4) @(posedge ahb_hclk);
    release_core();
    check_id();
  endtask

  // Releases core_rst_n between clock edges and checks the walk and initial credits
  task automatic release_core();
    @(posedge ahb_hclk);
    #0.21;
    core_rst_n = 1'b1;
    wait_link_up();
  endtask

  task automatic check_id();
    bit [31:0] id;
    reg_read(REG_ID, id);
    if (id[31:16] != 16'h4249) fail($sformatf("ID reads %h", id));
    if (id[15:9] != 0 || id[7:0] < 7 || id[7:0] > 10) fail($sformatf("ID reads %h", id));
`ifdef BIR_BLOCK_BI
    if (!id[8]) fail("ID shows the base revision in a blk build");
    blk_revision = 1;
`else
    if (id[8]) fail("ID shows the blk revision in a base build");
    blk_revision = 0;
`endif
    model.num_banks = int'(id[7:0]);
    model.blk = blk_revision;
  endtask

  task automatic program_routes();
    ahb_t list [$];
    for (int d = 0; d < 8; d++)
      for (int l = 0; l < 16; l++)
        list.push_back(xfer(1, REG_ROUTE + 16'(4 * (16 * d + l)), 32'h8000_0000 | route_host(d, l)));
    ahb_do(list);
    foreach (list[i]) begin
      if (!list[i].done || list[i].resp) fail("route write answered ERROR");
      note_write(list[i].addr, list[i].wdata);
    end
  endtask

  function automatic bit credits_home();
    for (int link = 0; link < 16; link++) begin
      if (!link_enable[link]) continue;
      for (int c = 0; c < 2; c++) if (credits[link][c] != 4) return 0;
    end
    return 1;
  endfunction

  function automatic bit partners_idle();
    if (scheduled.size() != 0) return 0;
    for (int link = 0; link < 16; link++)
      for (int c = 0; c < 2; c++) if (send_queue[link][c].size() != 0) return 0;
    return 1;
  endfunction

  // Waits until every lookup is final and every expected header has left
  task automatic quiet_body(string where, int limit);
    int waited;
    waited = 0;
    forever begin
      @(negedge core_clk);
      #(SETTLE * 2);
      waited++;
      if (partners_idle() && credits_home() && cycle - last_activity > 40) break;
      if (waited > limit) begin
        for (int link = 0; link < 16; link++)
          $display("  link %0d credits %0d %0d queued %0d %0d egress %0d %0d", link, credits[link][0],
                   credits[link][1], send_queue[link][0].size(), send_queue[link][1].size(),
                   egress[link][0], egress[link][1]);
        foreach (model.owed[i]) $display("  owed %s", msg_text(model.owed[i]));
        fail({where, ": the slice did not settle"});
      end
    end
    model.settle_all();
    model.check_settled(where);
  endtask

  string quiet_where;
  int    quiet_limit;
  bit    quiet_pending = 0;

  always begin
    wait (quiet_pending);
    quiet_body(quiet_where, quiet_limit);
    quiet_pending = 0;
  end

  task automatic wait_quiet(string where, int limit = 3000);
    quiet_where = where;
    quiet_limit = limit;
    quiet_pending = 1;
    wait (!quiet_pending);
  endtask

  // Counters after a quiet point: every final verdict is a lookup, every other lookup a retry
  task automatic check_counters_body(string where, int min_retries = 0, bit no_retries = 0);
    bit [31:0] lookups;
    bit [31:0] retries;
    bit [31:0] errors;
    bit [31:0] replays;
    bit [31:0] control;
    reg_write_body(REG_CONTROL, {22'd0, 1'b0, 1'b1, 6'd0, model.slice_id});
    reg_read_body(REG_LOOKUP_COUNT, lookups);
    reg_read_body(REG_RETRY_COUNT, retries);
    reg_read_body(REG_REPLAY_COUNT, replays);
    reg_read_body(REG_ERROR_COUNT, errors);
    if (no_retries && replays != 0) fail($sformatf("%s: REPLAY_COUNT %0d without contention", where, replays));
    if (errors != model.error_total)
      fail($sformatf("%s: ERROR_COUNT %0d, expected %0d", where, errors, model.error_total));
    if (lookups - retries != model.bank_finals)
      fail($sformatf("%s: LOOKUP_COUNT %0d less RETRY_COUNT %0d is not the %0d final verdicts", where,
                     lookups, retries, model.bank_finals));
    if (retries < min_retries) fail($sformatf("%s: RETRY_COUNT %0d, expected at least %0d", where, retries, min_retries));
    if (no_retries && retries != 0) fail($sformatf("%s: RETRY_COUNT %0d, expected 0", where, retries));
    reg_read_body(REG_CONTROL, control);
    if (control != {30'd0, model.slice_id}) fail($sformatf("%s: CONTROL reads %h after a snapshot", where, control));
  endtask

  task automatic check_errors_body(string where, bit info_known = 1);
    bit [31:0] status;
    bit [31:0] info;
    reg_read_body(REG_ERROR_STATUS, status);
    if (status != 32'(model.error_status))
      fail($sformatf("%s: ERROR_STATUS %h, expected %h", where, status, model.error_status));
    if (info_known) begin
      reg_read_body(REG_ERROR_INFO, info);
      if (info != {20'd0, 4'(model.last_error_kind), 4'd0, 4'(model.last_error_link)})
        fail($sformatf("%s: ERROR_INFO %h, expected kind %0d link %0d", where, info, model.last_error_kind,
                       model.last_error_link));
    end
  endtask

  function automatic int seen_count(int link, int cls, bit [3:0] op, bit [33:0] line);
    int n;
    n = 0;
    foreach (seen[i])
      if (seen[i].link == link && seen[i].cls == cls && seen[i].hdr.opcode == op && seen[i].hdr.addr == line) n++;
    return n;
  endfunction

  function automatic int seen_times(int link, int cls, bit [33:0] line, bit [11:0] tag);
    int count;
    count = 0;
    foreach (seen[i])
      if (seen[i].link == link && seen[i].cls == cls && seen[i].hdr.addr == line && seen[i].hdr.tag == tag) count++;
    return count;
  endfunction

  function automatic bit seen_tag(int link, int cls, bit [3:0] op, bit [33:0] line, bit [11:0] tag);
    foreach (seen[i])
      if (seen[i].link == link && seen[i].cls == cls && (op == 4'h0 || seen[i].hdr.opcode == op) &&
          seen[i].hdr.addr == line && seen[i].hdr.tag == tag) return 1;
    return 0;
  endfunction

  task automatic expect_seen_body(int link, int cls, bit [3:0] op, bit [33:0] line, bit [11:0] tag, string what,
                             int limit = 200);
    int waited;
    waited = 0;
    while (!seen_tag(link, cls, op, line, tag)) begin
      @(negedge core_clk);
      #(SETTLE * 2);
      waited++;
      if (waited > limit)
        fail($sformatf("%s: no header op %h tag %h for line %h on link %0d class %0d", what, op, tag, line, link, cls));
    end
  endtask

  task automatic expect_silence_body(int count, string what);
    int earlier;
    earlier = seen.size();
    wait_cycles(count);
    if (seen.size() != earlier) fail({what, ": unexpected header ", msg_text(seen[earlier])});
  endtask

  // Answer of a BISnp that the host saw, echoing its fields
  function automatic void answer_snoop(int host, bit [33:0] line, bit [11:0] bitag);
    foreach (seen[i]) begin
      if (seen[i].link == host && seen[i].cls == 1 && seen[i].hdr.addr == line && seen[i].hdr.tag == bitag) begin
        send_rsp(host, line, bitag, int'(seen[i].hdr.ldid), int'(seen[i].hdr.port), 4'h0, seen[i].hdr.len);
        return;
      end
    end
    fail_now($sformatf("no BISnp %h for line %h at host %0d to answer", bitag, line, host));
  endfunction

  task automatic finish_pass();
    $display("BENCH PASS");
    $finish;
  endtask


  // ==========================================================================
  // Command process
  // ==========================================================================
  // The bench tasks run in this one process and the tests only post to it.
  // The simulator build copies a task into every place that calls it, and those
  // copies made the build take many minutes.
  typedef struct {
    int        op;
    int        link;
    int        cls;
    bit [3:0]  opcode;
    bit [33:0] line;
    bit [11:0] tag;
    int        count;
    int        limit;
    bit        write;
    bit [15:0] addr;
    bit [31:0] data;
    bit [2:0]  size;
    string     what;
  } command_t;

  localparam int CMD_REG_WRITE    = 0;
  localparam int CMD_REG_READ     = 1;
  localparam int CMD_REG_EXPECT   = 2;
  localparam int CMD_REG_ERROR    = 3;
  localparam int CMD_COUNTERS     = 4;
  localparam int CMD_ERRORS       = 5;
  localparam int CMD_SEEN         = 6;
  localparam int CMD_SILENCE      = 7;
  localparam int CMD_RECEIVED     = 8;
  localparam int CMD_CREDITS      = 9;
  localparam int CMD_EXPECT_ERROR = 10;

  command_t command;
  bit       command_pending = 0;

  always begin
    wait (command_pending);
    case (command.op)
      CMD_REG_WRITE:    reg_write_body(command.addr, command.data);
      CMD_REG_READ:     reg_read_body(command.addr, command.data);
      CMD_REG_EXPECT:   reg_expect_body(command.addr, command.data, command.what);
      CMD_REG_ERROR:    reg_expect_error_body(command.write, command.addr, command.size, command.what);
      CMD_COUNTERS:     check_counters_body(command.what, command.count, command.write);
      CMD_ERRORS:       check_errors_body(command.what, command.write);
      CMD_SEEN:         expect_seen_body(command.link, command.cls, command.opcode, command.line, command.tag,
                                         command.what, command.limit);
      CMD_SILENCE:      expect_silence_body(command.count, command.what);
      CMD_RECEIVED:     wait_received_body(command.link, command.cls, command.count, command.what, command.limit);
      CMD_CREDITS:      wait_credits_body(command.link, command.cls, command.count, command.what, command.limit);
      default:          expect_error_body(command.what, command.count, command.link);
    endcase
    command_pending = 0;
  end

  task automatic run_command(ref command_t c);
    command = c;
    command_pending = 1;
    wait (!command_pending);
    c = command;
  endtask

  task automatic reg_write(bit [15:0] addr, bit [31:0] data);
    command_t c;
    c.op = CMD_REG_WRITE;
    c.addr = addr;
    c.data = data;
    run_command(c);
  endtask

  task automatic reg_read(bit [15:0] addr, output bit [31:0] data);
    command_t c;
    c.op = CMD_REG_READ;
    c.addr = addr;
    run_command(c);
    data = c.data;
  endtask

  task automatic reg_expect(bit [15:0] addr, bit [31:0] value, string what);
    command_t c;
    c.op = CMD_REG_EXPECT;
    c.addr = addr;
    c.data = value;
    c.what = what;
    run_command(c);
  endtask

  task automatic reg_expect_error(bit write, bit [15:0] addr, bit [2:0] size, string what);
    command_t c;
    c.op = CMD_REG_ERROR;
    c.write = write;
    c.addr = addr;
    c.size = size;
    c.what = what;
    run_command(c);
  endtask

  task automatic check_counters(string where, int min_retries = 0, bit no_retries = 0);
    command_t c;
    c.op = CMD_COUNTERS;
    c.what = where;
    c.count = min_retries;
    c.write = no_retries;
    run_command(c);
  endtask

  task automatic check_errors(string where, bit info_known = 1);
    command_t c;
    c.op = CMD_ERRORS;
    c.what = where;
    c.write = info_known;
    run_command(c);
  endtask

  task automatic expect_seen(int link, int cls, bit [3:0] op, bit [33:0] line, bit [11:0] tag, string what,
                             int limit = 200);
    command_t c;
    c.op = CMD_SEEN;
    c.link = link;
    c.cls = cls;
    c.opcode = op;
    c.line = line;
    c.tag = tag;
    c.what = what;
    c.limit = limit;
    run_command(c);
  endtask

  task automatic expect_silence(int count, string what);
    command_t c;
    c.op = CMD_SILENCE;
    c.count = count;
    c.what = what;
    run_command(c);
  endtask

  task automatic wait_received(int link, int cls, int count, string what, int limit = 400);
    command_t c;
    c.op = CMD_RECEIVED;
    c.link = link;
    c.cls = cls;
    c.count = count;
    c.what = what;
    c.limit = limit;
    run_command(c);
  endtask

  task automatic wait_credits(int link, int cls, int value, string what, int limit = 300);
    command_t c;
    c.op = CMD_CREDITS;
    c.link = link;
    c.cls = cls;
    c.count = value;
    c.what = what;
    c.limit = limit;
    run_command(c);
  endtask

  task automatic expect_error(string what, int kind, int link);
    command_t c;
    c.op = CMD_EXPECT_ERROR;
    c.what = what;
    c.count = kind;
    c.link = link;
    run_command(c);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  // --------------------------------------------------------------------------
  // Shared test tasks
  // --------------------------------------------------------------------------
  task automatic snapshot_read(output bit [31:0] cycles, output bit [31:0] lookups, output bit [31:0] retries,
                               output bit [31:0] replays, output longint at);
    reg_write(REG_CONTROL, {22'd0, 1'b0, 1'b1, 6'd0, model.slice_id});
    at = cycle;
    reg_read(REG_CYCLE_COUNT, cycles);
    reg_read(REG_LOOKUP_COUNT, lookups);
    reg_read(REG_RETRY_COUNT, retries);
    reg_read(REG_REPLAY_COUNT, replays);
  endtask

  task automatic all_generators(bit on);
    for (int i = 0; i < 8; i++) begin
      gen_req[i] = on;
      gen_snp[i] = on;
    end
  endtask

  task automatic closed_loop(bit on);
    auto_complete = on;
    auto_respond = on;
  endtask

  // Queue state of one class, for tests that fill it on purpose
  task automatic wait_credits_body(int link, int cls, int value, string what, int limit = 300);
    int waited;
    waited = 0;
    while (credits[link][cls] != value) begin
      @(negedge core_clk);
      #(SETTLE * 2);
      waited++;
      if (waited > limit) fail($sformatf("%s: link %0d class %0d holds %0d credits, expected %0d", what, link, cls,
                                         credits[link][cls], value));
    end
  endtask

  task automatic wait_received_body(int link, int cls, int count, string what, int limit = 400);
    int waited;
    waited = 0;
    while (received[link][cls] < count) begin
      @(negedge core_clk);
      #(SETTLE * 2);
      waited++;
      if (waited > limit) fail($sformatf("%s: link %0d class %0d received %0d headers, expected %0d", what, link,
                                         cls, received[link][cls], count));
    end
  endtask

  task automatic expect_error_body(string what, int kind, int link);
    wait_quiet(what);
    if (model.last_error_kind != kind || model.last_error_link != link)
      fail($sformatf("%s: bench expected %s on link %0d, model holds %s on link %0d", what, kind_name(kind), link,
                     kind_name(model.last_error_kind), model.last_error_link));
    check_errors_body(what);
  endtask

  // ==========================================================================
  // Counterexamples of the protocol models
  // ==========================================================================
  // Leaves the slice's BISnp counter of a host at 0, with the host withholding
  task automatic hold_snp_credits(int host);
    int count;
    int earlier;
    withhold[host][1] = 1;
    allow[host][1] = 0;
    wait_cycles(2);
    count = egress[host][1];
    earlier = received[host][1];
    auto_respond = 1;
    for (int i = 0; i < count; i++) begin
      int ldid;
      ldid = ldid_for(host, i % 8);
      void'(send_snp(i % 8, random_line(i % 8, ldid), ldid));
    end
    wait_received(host, 1, earlier + count, "BISnp credits used up");
    wait_quiet("BISnp credits used up");
    auto_respond = 0;
  endtask

  // Leaves the slice's ANS counter of a host at 0, with the host withholding
  task automatic hold_ans_credits(int host);
    int count;
    int earlier;
    withhold[host][0] = 1;
    allow[host][0] = 0;
    wait_cycles(2);
    count = egress[host][0];
    earlier = received[host][0];
    auto_complete = 1;
    for (int i = 0; i < count; i++) void'(send_req(host, random_line(i % 8, ldid_for(host, i % 8)), i % 8));
    wait_received(host, 0, earlier + count, "ANS credits used up");
    wait_quiet("ANS credits used up");
    auto_complete = 0;
  endtask

  // Leaves the slice's BIRsp counter of a device at 0, with the device withholding
  task automatic hold_birsp_credits(int dev);
    int count;
    int earlier;
    withhold[8 + dev][0] = 1;
    allow[8 + dev][0] = 0;
    wait_cycles(2);
    count = egress[8 + dev][0];
    earlier = received[8 + dev][0];
    auto_respond = 1;
    for (int i = 0; i < count; i++) void'(send_snp(dev, random_line(dev, i), i));
    wait_received(8 + dev, 0, earlier + count, "BIRsp credits used up");
    wait_quiet("BIRsp credits used up");
    auto_respond = 0;
  endtask

  function automatic void answer_latest(int host);
    for (int i = seen.size() - 1; i >= 0; i--) begin
      if (seen[i].link == host && seen[i].cls == 1) begin
        answer_snoop(host, seen[i].hdr.addr, seen[i].hdr.tag);
        return;
      end
    end
    fail_now($sformatf("no BISnp at host %0d to answer", host));
  endfunction

  task automatic wait_phase();
    while (cycle % 6 != 0) wait_cycles(1);
  endtask

  // --------------------------------------------------------------------------
  // Case 1, msg_device_waits: the device completes without waiting for BIRsp
  // --------------------------------------------------------------------------
  task automatic case_device_waits(int host, int dev, int ldid);
    bit [33:0] line;
    bit [11:0] tag [2];
    bit [11:0] bitag;
    line = random_line(dev, ldid);
    tag[0] = send_req(host, line, dev);
    expect_seen(host, 0, OP_GO, line, tag[0], "case 1: REQ entry");
    tag[1] = send_req(host, line, dev);
    expect_seen(host, 0, OP_HOLD, line, tag[1], "case 1: REQ waiter");
    bitag = send_snp(dev, line, ldid);
    expect_silence(60, "case 1: BISnp retried behind a taken waiter");
    send_cmp(dev, line, tag[0]);
    expect_seen(host, 0, OP_RELEASE, line, tag[1], "case 1: CMP of the first REQ releases the waiter");
    expect_silence(40, "case 1: BISnp waits for the second CMP");
    send_cmp(dev, line, tag[1]);
    expect_seen(host, 1, 4'h0, line, bitag, "case 1: BISnp forwarded once both requests completed");
    answer_snoop(host, line, bitag);
    expect_seen(8 + dev, 0, 4'h0, line, bitag, "case 1: BIRsp at the device");
    wait_quiet("case 1");
  endtask

  // --------------------------------------------------------------------------
  // Case 2, msg_order_across: a CMP passes a full SNP queue of retried BISnps
  // --------------------------------------------------------------------------
  task automatic case_order_across(int host, int dev, int ldid);
    bit [33:0] line;
    bit [11:0] tag [2];
    bit [11:0] bitag [4];
    line = random_line(dev, ldid);
    tag[0] = send_req(host, line, dev);
    expect_seen(host, 0, OP_GO, line, tag[0], "case 2: REQ entry");
    tag[1] = send_req(host, line, dev);
    expect_seen(host, 0, OP_HOLD, line, tag[1], "case 2: REQ waiter");
    for (int i = 0; i < 4; i++) bitag[i] = send_snp(dev, line, ldid);
    wait_credits(8 + dev, 1, 0, "case 2: SNP queue full of BISnps of the line");
    wait_cycles(30);
    send_cmp(dev, line, tag[0]);
    expect_seen(host, 0, OP_RELEASE, line, tag[1], "case 2: CMP passed the retried BISnps", 100);
    send_cmp(dev, line, tag[1]);
    auto_respond = 1;
    for (int i = 0; i < 4; i++) begin
      expect_seen(host, 1, 4'h0, line, bitag[i], "case 2: BISnps in arrival order", 300);
      expect_seen(8 + dev, 0, 4'h0, line, bitag[i], "case 2: BIRsp at the device", 300);
    end
    wait_quiet("case 2");
    auto_respond = 0;
  endtask

  // --------------------------------------------------------------------------
  // Case 3, msg_no_reserve: a blocking host with a single BISnp credit
  // --------------------------------------------------------------------------
  task automatic case_no_reserve();
    bit [33:0] x;
    bit [33:0] y;
    int        ldid_x;
    int        ldid_y;
    bit [11:0] bitag [3];
    int        earlier;
    ldid_x = ldid_for(0, 0);
    ldid_y = ldid_for(0, 1);
    for (int round = 0; round < 2; round++) begin
      x = random_line(0, ldid_x);
      y = random_line(1, ldid_y);
      hold_snp_credits(0);
      seen.delete();
      blocking[0] = 1;
      allow[0][1] = 1;
      earlier = received[0][1];
      bitag[0] = send_snp(0, x, ldid_x);
      expect_seen(0, 1, 4'h0, x, bitag[0], "case 3: BISnp X on the only credit");
      if (round == 0) begin
        bitag[1] = send_snp(0, x, ldid_x);
        bitag[2] = send_snp(1, y, ldid_y);
      end else begin
        bitag[2] = send_snp(1, y, ldid_y);
        wait_cycles(3);
        bitag[1] = send_snp(0, x, ldid_x);
      end
      wait_cycles(40);
      answer_snoop(0, x, bitag[0]);
      expect_seen(8, 0, 4'h0, x, bitag[0], "case 3: BIRsp X");
      for (int k = 1; k <= 2; k++) begin
        wait_received(0, 1, earlier + 1 + k, "case 3: next BISnp on the credit of the answered one");
        answer_latest(0);
      end
      expect_seen(8, 0, 4'h0, x, bitag[1], "case 3: BIRsp of the second BISnp X", 300);
      expect_seen(9, 0, 4'h0, y, bitag[2], "case 3: BIRsp Y", 300);
      wait_quiet("case 3");
      blocking[0] = 0;
      withhold[0][1] = 0;
      allow[0][1] = 0;
      wait_quiet("case 3 credits back");
    end
  endtask

  // --------------------------------------------------------------------------
  // Case 4, msg_reserve_any: the free credit goes to the older BISnp of a set
  // --------------------------------------------------------------------------
  task automatic case_reserve_any();
    bit [33:0] x;
    bit [33:0] w;
    int        ldid_x;
    int        ldid_w;
    bit [11:0] bitag_w;
    bit [11:0] bitag [2];
    ldid_x = ldid_for(0, 0);
    ldid_w = ldid_for(1, 0);
    x = random_line(0, ldid_x);
    do w = random_line(0, ldid_w); while (model.set_key(w) == model.set_key(x));
    hold_snp_credits(0);
    hold_snp_credits(1);
    seen.delete();
    bitag_w = send_snp(0, w, ldid_w);
    wait_cycles(20);
    bitag[0] = send_snp(0, x, ldid_x);
    wait_cycles(20);
    allow[1][1] = 1;
    expect_seen(1, 1, 4'h0, w, bitag_w, "case 4: BISnp W on the credit of its host");
    wait_credits(8, 1, 3, "case 4: slot of W freed");
    bitag[1] = send_snp(0, x, ldid_x);
    wait_cycles(20);
    allow[0][1] = 1;
    expect_seen(0, 1, 4'h0, x, bitag[0], "case 4: the free credit went to the older BISnp X0", 100);
    answer_snoop(0, x, bitag[0]);
    allow[0][1] = 1;
    expect_seen(0, 1, 4'h0, x, bitag[1], "case 4: BISnp X1 after X0 was answered");
    answer_snoop(0, x, bitag[1]);
    answer_snoop(1, w, bitag_w);
    wait_quiet("case 4");
    withhold[0][1] = 0;
    withhold[1][1] = 0;
    allow[0][1] = 0;
    allow[1][1] = 0;
    wait_quiet("case 4 credits back");
  endtask

  // --------------------------------------------------------------------------
  // Case 4 over the reservation rotation
  // --------------------------------------------------------------------------
  function automatic bit form_covers(bit [33:0] base, int lines, bit [33:0] line);
    for (int i = 0; i < lines; i++)
      if (line_bank(base + 34'(i), model.num_banks) == line_bank(line, model.num_banks)) return 1;
    return 0;
  endfunction

  // The link offers its pending BISnp slots for a host credit in turn, one a
  // cycle, and X1 sits in a lower slot than the older X0 of its set. The
  // blocking host's only credit comes back at each cycle of the sweep, so that
  // it meets every position of the rotation. Only X0, the oldest BISnp of the
  // set, may take it, since X1 waits behind X0 and would hold the credit that
  // X0 needs.
  task automatic reserve_rotation(int shape, int delay, int set);
    int        host;
    int        dev;
    int        ldid;
    int        other_ldid;
    int        waiting;
    int        serial;
    int        first [2];
    bit [33:0] w;
    bit [33:0] f;
    bit [33:0] x [2];
    bit [11:0] bitag [2];
    bit [11:0] bitag_f;
    string     what;
    host = 0;
    dev = 0;
    ldid = ldid_for(host, dev);
    other_ldid = ldid_for(1, dev);
    serial = 3000 + 8 * set;
    w = set_line(3, set + 1, serial, dev, other_ldid);
    f = set_line(5, set + 2, serial + 1, dev, ldid);
    x[0] = set_line(6, set, serial + 2, dev, ldid);
    x[1] = (shape == 0) ? x[0] : set_line(6, set, serial + 3, dev, ldid);
    case (shape)
      0: what = "X0 and X1 of one line in slots 1 and 0";
      1: what = "X0 and X1 of one set in slots 2 and 0";
      default: begin
        what = $sformatf("Blk form of %0d lines as X0 in slot 1, X1 of its set index in slot 0", 2 * (shape - 1));
        x[0] = set_line((shape == 2) ? 2 : 0, set, serial + 2, dev, ldid) & ~34'((shape == 2) ? 1 : 3);
        while (form_covers(x[0], 2 * (shape - 1), x[1])) x[1] = set_line(6, set, ++serial + 3, dev, ldid);
      end
    endcase
    what = $sformatf("reservation sweep, %s, credit %0d cycles after X1", what, delay);

    hold_snp_credits(host);
    seen.delete();
    blocking[host] = 1;
    auto_respond = 1;

    // W leaves on the credits of host 1 and frees slot 0 for X1
    void'(send_snp(dev, w, other_ldid));
    waiting = 1;
    if (shape == 1) begin
      bitag_f = send_snp(dev, f, ldid);
      waiting = 2;
    end
    if (shape >= 2) bitag[0] = send_snp_form(dev, x[0], ldid, shape - 1);
    else bitag[0] = send_snp(dev, x[0], ldid);
    wait_cycles(40);
    if (credits[8 + dev][1] != 4 - waiting) fail({what, ": slot 0 not freed by W"});
    bitag[1] = send_snp(dev, x[1], ldid);
    wait_cycles(delay);
    allow[host][1] = 1;

    expect_seen(host, 1, 4'h0, x[0], bitag[0], {what, ": older X0 not forwarded"}, 150);
    expect_seen(host, 1, 4'h0, x[1], bitag[1], {what, ": X1 not forwarded after X0"}, 300);
    if (shape == 1) expect_seen(host, 1, 4'h0, f, bitag_f, {what, ": BISnp of another set"}, 300);
    first = '{-1, -1};
    foreach (seen[i])
      for (int k = 0; k < 2; k++)
        if (first[k] < 0 && seen[i].link == host && seen[i].cls == 1 && seen[i].hdr.addr == x[k] &&
            seen[i].hdr.tag == bitag[k]) first[k] = i;
    if (first[1] < first[0]) fail({what, ": X1 forwarded ahead of the older X0"});
    wait_quiet(what);
    blocking[host] = 0;
    withhold[host][1] = 0;
    allow[host][1] = 0;
    auto_respond = 0;
    wait_quiet({what, ": credits back"});
  endtask

  task automatic reserve_sweep();
    for (int delay = 0; delay < 8; delay++) reserve_rotation(0, delay, 100 + 4 * delay);
    for (int delay = 0; delay < 8; delay++) reserve_rotation(1, delay, 132 + 4 * delay);
`ifdef BIR_BLOCK_BI
    for (int delay = 0; delay < 8; delay++) reserve_rotation(2, delay, 164 + 4 * delay);
    for (int delay = 0; delay < 8; delay++) reserve_rotation(3, delay, 196 + 4 * delay);
`endif
  endtask

  // --------------------------------------------------------------------------
  // Case 6, msg_starve: a BISnp on a set that two hosts keep refilling
  // --------------------------------------------------------------------------
  task automatic case_starve();
    bit [33:0] x;
    bit [33:0] y;
    bit [33:0] z;
    int        dev_x;
    int        dev_y;
    int        ldid_z;
    int        host_z;
    bit [11:0] bitag;
    bit        early;
    dev_x = 3;
    dev_y = 6;
    ldid_z = 4;
    host_z = route_host(1, ldid_z);
    x = set_line(2, 33, 700, dev_x, ldid_for(0, dev_x));
    y = set_line(2, 33, 701, dev_y, ldid_for(1, dev_y));
    z = set_line(2, 33, 702, 1, ldid_z);
    seen.delete();
    closed_loop(1);
    for (int i = 0; i < 1500; i++) begin
      if (send_queue[0][0].size() < 2) void'(send_req(0, x, dev_x));
      if (send_queue[1][0].size() < 2) void'(send_req(1, y, dev_y));
      if (i == 60) bitag = send_snp(1, z, ldid_z);
      wait_cycles(1);
    end
    early = seen_tag(host_z, 1, 4'h0, z, bitag);
    $display("case 6: BISnp Z %s while the set was refilled", early ? "was forwarded" : "was retried throughout");
    expect_seen(host_z, 1, 4'h0, z, bitag, "case 6: BISnp Z once the traffic stops", 1000);
    wait_quiet("case 6");
    closed_loop(0);
  endtask

  // --------------------------------------------------------------------------
  // Case 7, bank_no_bypass: REQ X and BISnp X in every relative bank phase
  // --------------------------------------------------------------------------
  task automatic case_bypass(int host, int dev, int ldid);
    react_min = 40;
    react_max = 40;
    closed_loop(1);
    for (int phase = 0; phase < 3; phase++) begin
      for (int offset = -1; offset <= 1; offset++) begin
        bit [33:0] line;
        bit [11:0] tag;
        bit [11:0] bitag;
        bit        go;
        bit        hold;
        bit        forwarded;
        line = random_line(dev, ldid);
        wait_phase();
        tag = schedule_req(host, line, dev, 1 + phase + ((offset > 0) ? offset : 0));
        bitag = schedule_snp(dev, line, ldid, 1 + phase + ((offset < 0) ? -offset : 0));
        wait_cycles(32);
        go = seen_tag(host, 0, OP_GO, line, tag);
        hold = seen_tag(host, 0, OP_HOLD, line, tag);
        forwarded = seen_tag(host, 1, 4'h0, line, bitag);
        if (!(go && !hold && !forwarded) && !(forwarded && hold && !go))
          fail($sformatf("case 7: REQ and BISnp of one line gave GO %0d, HOLD %0d, BISnp %0d", go, hold, forwarded));
        wait_quiet("case 7");
      end
    end
    closed_loop(0);
    react_min = 1;
    react_max = 8;
  endtask

  // --------------------------------------------------------------------------
  // Case 8, bank_no_reserve: one bank's answers to a host without ANS credits,
  // repeated for every bank
  // --------------------------------------------------------------------------
  task automatic case_result_room(int bank);
    int        host;
    int        other;
    int        dev;
    int        ldid;
    int        earlier;
    bit [33:0] x;
    bit [33:0] fresh [4];
    bit [33:0] others [4];
    bit [11:0] tag [2];
    bit [11:0] fresh_tag [4];
    bit [11:0] other_tag [4];
    bit [11:0] bitag;
    host = (3 + bank) % 8;
    other = (4 + bank) % 8;
    dev = (2 + bank) % 8;
    ldid = ldid_for(host, dev);
    hold_ans_credits(host);
    hold_birsp_credits(dev);
    seen.delete();
    earlier = received[host][0];
    auto_complete = 1;
    x = set_line(bank, 40, 800 + 20 * bank, dev, ldid);
    bitag = send_snp(dev, x, ldid);
    expect_seen(host, 1, 4'h0, x, bitag, "case 8: BISnp X to a host without ANS credits");
    tag[0] = send_req(host, x, dev);
    wait_cycles(20);
    answer_snoop(host, x, bitag);
    wait_cycles(20);
    tag[1] = send_req(host, x, dev);
    for (int i = 0; i < 4; i++) begin
      fresh[i] = set_line(bank, 41 + i, 801 + 20 * bank + i, dev, ldid);
      fresh_tag[i] = send_req(host, fresh[i], dev);
      others[i] = set_line(bank, 50 + i, 810 + 20 * bank + i, i, ldid_for(other, i));
      other_tag[i] = send_req(other, others[i], i);
    end
    wait_cycles(150);
    if (received[host][0] != earlier) fail("case 8: answers left for a host without ANS credits");
    return_min = 15;
    return_max = 25;
    withhold[host][0] = 0;
    expect_seen(host, 0, OP_HOLD, x, tag[0], "case 8: HOLD of the REQ on the SNP entry", 1000);
    withhold[8 + dev][0] = 0;
    expect_seen(8 + dev, 0, 4'h0, x, bitag, "case 8: BIRsp X", 1000);
    expect_seen(host, 0, OP_RELEASE, x, tag[0], "case 8: RELEASE after the BIRsp", 1000);
    expect_seen(host, 0, OP_HOLD, x, tag[1], "case 8: HOLD of the second REQ", 1000);
    for (int i = 0; i < 4; i++) begin
      expect_seen(host, 0, OP_GO, fresh[i], fresh_tag[i], "case 8: GO to the slow host", 1000);
      expect_seen(other, 0, OP_GO, others[i], other_tag[i], "case 8: GO to another host of the bank", 1000);
    end
    wait_quiet("case 8");
    return_min = 1;
    return_max = 3;
    auto_complete = 0;
  endtask

  // --------------------------------------------------------------------------
  // Case 9, bank_issue_past: a replayed waiter keeps its place ahead of X3
  // --------------------------------------------------------------------------
  task automatic case_issue_past(int host, int dev, int ldid);
    bit [31:0] cycles [2];
    bit [31:0] lookups [2];
    bit [31:0] retries [2];
    bit [31:0] replays [2];
    longint    at [2];
    int        round;
    int        host_y;
    int        dev_y;
    int        ldid_y;
    round = 0;
    dev_y = (dev + 3) % 8;
    ldid_y = 5;
    host_y = route_host(dev_y, ldid_y);
    snapshot_read(cycles[0], lookups[0], retries[0], replays[0], at[0]);
    for (int tag_bit = 0; tag_bit < 2; tag_bit++) begin
      for (int phase = 0; phase < 3; phase++) begin
        for (int offset = 0; offset < 2; offset++) begin
          bit [33:0] x;
          bit [33:0] y;
          bit [11:0] tag [3];
          bit [11:0] bitag;
          x = tag_line(6, 100 + round, 900 + 2 * round, dev, ldid, 1'(tag_bit));
          y = tag_line(6, 150 + round, 901 + 2 * round, dev_y, ldid_y, 1'(tag_bit));
          round++;
          tag[0] = send_req(host, x, dev);
          expect_seen(host, 0, OP_GO, x, tag[0], "case 9: REQ X1");
          wait_phase();
          bitag = schedule_snp(dev_y, y, ldid_y, 1 + phase);
          tag[1] = schedule_req(host, x, dev, 1 + phase + offset);
          tag[2] = schedule_req(host, x, dev, 2 + phase + offset);
          expect_seen(host, 0, OP_HOLD, x, tag[1], "case 9: X2 becomes the waiter");
          expect_seen(host_y, 1, 4'h0, y, bitag, "case 9: BISnp Y");
          wait_cycles(40);
          if (seen_tag(host, 0, 4'h0, x, tag[2])) fail("case 9: X3 answered while X2 holds the waiter");
          answer_snoop(host_y, y, bitag);
          closed_loop(1);
          send_cmp(dev, x, tag[0]);
          expect_seen(host, 0, OP_RELEASE, x, tag[1], "case 9: X2 released");
          expect_seen(host, 0, 4'h0, x, tag[2], "case 9: X3 answered after X2");
          wait_quiet("case 9");
          closed_loop(0);
        end
      end
    end
    snapshot_read(cycles[1], lookups[1], retries[1], replays[1], at[1]);
    $display("case 9: %0d write-slot replays in %0d rounds", replays[1] - replays[0], round);
  endtask

  // --------------------------------------------------------------------------
  // Case 10, bank_short_walk: set 255 of every bank after a core reset
  // --------------------------------------------------------------------------
  bit [33:0] last_set_line [8][2];
  int        last_set_dev [8][2];

  task automatic fill_last_sets();
    for (int bank = 0; bank < 8; bank++) begin
      for (int way = 0; way < 2; way++) begin
        int host;
        host = (bank + way) % 8;
        last_set_dev[bank][way] = (bank + 3 + 2 * way) % 8;
        last_set_line[bank][way] = set_line(bank, 255, 1100 + 2 * bank + way, last_set_dev[bank][way],
                                            ldid_for(host, last_set_dev[bank][way]));
        void'(send_req(host, last_set_line[bank][way], last_set_dev[bank][way]));
      end
    end
  endtask

  task automatic case_short_walk();
    bit [11:0] tag [8];
    bit [11:0] bitag [8];
    program_routes();
    for (int bank = 0; bank < 8; bank++) begin
      int dev;
      dev = last_set_dev[bank][1];
      tag[bank] = send_req(bank, last_set_line[bank][0], last_set_dev[bank][0]);
      bitag[bank] = send_snp(dev, last_set_line[bank][1], owner_ldid(last_set_line[bank][1]));
    end
    for (int bank = 0; bank < 8; bank++) begin
      expect_seen(bank, 0, OP_GO, last_set_line[bank][0], tag[bank], "case 10: REQ allocates in set 255");
      expect_seen((bank + 1) % 8, 1, 4'h0, last_set_line[bank][1], bitag[bank], "case 10: BISnp allocates in set 255");
    end
    wait_quiet("case 10");
  endtask

  // ==========================================================================
  // Every bank, link and counter
  // ==========================================================================
  // Both ways of one set in every bank, and the set-full retry that a CMP ends
  task automatic every_bank_two_ways();
    for (int bank = 0; bank < 8; bank++) begin
      bit [33:0] line [3];
      bit [11:0] tag [3];
      int        dev [3];
      for (int k = 0; k < 3; k++) begin
        dev[k] = (bank + 2 * k + 1) % 8;
        line[k] = set_line(bank, 200 + bank, 1200 + 3 * bank + k, dev[k], ldid_for((bank + k) % 8, dev[k]));
      end
      tag[0] = send_req(bank, line[0], dev[0]);
      expect_seen(bank, 0, OP_GO, line[0], tag[0], "first way of a set");
      tag[1] = send_req((bank + 1) % 8, line[1], dev[1]);
      expect_seen((bank + 1) % 8, 0, OP_GO, line[1], tag[1], "second way of a set");
      tag[2] = send_req((bank + 2) % 8, line[2], dev[2]);
      expect_silence(40, "third line of a full set");
      send_cmp(dev[0], line[0], tag[0]);
      expect_seen((bank + 2) % 8, 0, OP_GO, line[2], tag[2], "third line after a way was freed");
      send_cmp(dev[1], line[1], tag[1]);
      send_cmp(dev[2], line[2], tag[2]);
      wait_quiet("two ways of every bank");
    end
  endtask

  // Link errors on both classes of every link, one kind at a time from a clear ERROR_STATUS
  task automatic every_link_errors();
    reg_write(REG_ERROR_STATUS, 32'h1FF);
    for (int link = 0; link < 16; link++) begin
      for (int cls = 0; cls < 2; cls++) begin
        hdr_t h;
        int   dev;
        dev = (link < 8) ? (link + 3) % 8 : link - 8;
        h = make_hdr((link < 8) ? 4'h0 : 4'hF, random_line(dev, 1), 12'h40, 4'd1, dev);
        send_raw(link, cls, h);
        expect_error("BAD_OPCODE on every link", BAD_OPCODE, link);
      end
    end
    reg_write(REG_ERROR_STATUS, 32'h1FF);
    for (int link = 0; link < 16; link++) begin
      for (int cls = 0; cls < 2; cls++) begin
        hdr_t h;
        int   dev;
        bit [3:0] op;
        dev = (link < 8) ? (link + 5) % 8 : link - 8;
        op = (link < 8) ? ((cls == 0) ? OP_REQ : 4'h5) : ((cls == 0) ? OP_CMP : 4'h9);
        h = make_hdr(op, random_line(dev, 2) & ~34'h3, 12'h41, 4'd2, dev);
        h.len = 2'd3;
        send_raw(link, cls, h);
        expect_error("BAD_LENGTH on every link", BAD_LENGTH, link);
      end
    end
    reg_write(REG_ERROR_STATUS, 32'h1FF);
    for (int link = 0; link < 16; link++) begin
      for (int cls = 0; cls < 2; cls++) begin
        int       dev;
        bit [3:0] op;
        dev = (link < 8) ? (link + 6) % 8 : link - 8;
        op = (link < 8) ? ((cls == 0) ? OP_REQ : 4'h4) : ((cls == 0) ? OP_CMP : 4'hA);
        send_raw(link, cls, make_hdr(op, force_slice(random_line(dev, 3), 2'(1 + (link + cls) % 3)), 12'h42, 4'd3,
                                     dev));
        expect_error("MISROUTED on every link", MISROUTED, link);
      end
    end
    reg_write(REG_ERROR_STATUS, 32'h1FF);
    for (int dev = 0; dev < 8; dev++) begin
      int ldid;
      ldid = (3 * dev + 1) % 16;
      reg_write(REG_ROUTE + 16'(4 * (16 * dev + ldid)), 32'h0000_0000 | route_host(dev, ldid));
      void'(send_snp(dev, random_line(dev, ldid), ldid));
      expect_error("ROUTE_MISS on every device link", ROUTE_MISS, 8 + dev);
      reg_write(REG_ROUTE + 16'(4 * (16 * dev + ldid)), 32'h8000_0000 | route_host(dev, ldid));
    end
    reg_write(REG_ERROR_STATUS, 32'h1FF);
  endtask

  // A CMP frees a set while six other hosts keep its bank busy with retried REQs to
  // this set and another full one, in every bank. Nothing else can free the set, so
  // a CMP that never reaches the bank is a deadlock.
  task automatic cmp_through_retries();
    closed_loop(0);
    for (int bank = 0; bank < 8; bank++) begin
      begin
        bit [33:0] entry [4];
        bit [11:0] entry_tag [4];
        bit [33:0] waiting [12];
        bit [11:0] waiting_tag [12];
        int        dev;
        int        waited;
        bit        freed;
        dev = (bank + 4) % 8;
        for (int k = 0; k < 4; k++) begin
          entry[k] = set_line(bank, 120 + 2 * dev + k / 2, 1400 + 16 * k, dev, ldid_for((dev + k) % 8, dev));
          entry_tag[k] = send_req((dev + k) % 8, entry[k], dev);
          expect_seen((dev + k) % 8, 0, OP_GO, entry[k], entry_tag[k], "entry of a set that retries keep busy");
        end
        for (int k = 0; k < 12; k++) begin
          int host;
          int owner;
          host = (dev + 2 + k % 6) % 8;
          owner = (dev + 1 + k % 6) % 8;
          waiting[k] = set_line(bank, 120 + 2 * dev + k / 6, 1401 + 16 * k, owner, ldid_for(host, owner));
          waiting_tag[k] = send_req(host, waiting[k], owner);
        end
        wait_cycles(30);
        auto_complete = 1;
        send_cmp(dev, entry[0], entry_tag[0]);
        waited = 0;
        freed = 0;
        while (!freed) begin
          wait_cycles(1);
          waited++;
          for (int k = 0; k < 6; k++) if (seen_tag((dev + 2 + k) % 8, 0, OP_GO, waiting[k], waiting_tag[k])) freed = 1;
          if (waited > 400) fail($sformatf("CMP from device %0d did not free its set in bank %0d among retries", dev, bank));
        end
        for (int k = 1; k < 4; k++) send_cmp(dev, entry[k], entry_tag[k]);
        wait_quiet("CMP through retries");
        auto_complete = 0;
      end
    end
  endtask

  // One host takes BISnps from every bank at the rate of its pins while answers for it
  // leave too, so the classes of its egress alternate
  task automatic one_host_flood();
    closed_loop(1);
    for (int host = 0; host < 8; host++) begin
      for (int dev = 0; dev < 8; dev++) begin
        for (int k = 0; k < 4; k++) begin
          int ldid;
          ldid = ldid_for(host, dev);
          void'(send_snp(dev, random_line(dev, ldid), ldid));
        end
      end
      for (int k = 0; k < 24; k++) void'(send_req(host, random_line(k % 8, ldid_for(host, k % 8)), k % 8));
      wait_quiet("BISnps and answers to one host");
    end
    closed_loop(0);
  endtask

  // BISnps of one bank and, twice as many, of the bank before it stream to a host
  // whose answers wait for ANS credits in the other banks. The host lets its ANS credits through
  // one at a time, so that in the cycle after each one an answer leaves, the last
  // BISnp waits in its egress and the bank's next BISnp is offered.
  task automatic snoop_answer_race(int bank);
    int        host;
    int        earlier;
    bit [33:0] snoop_line [$];
    bit [11:0] snoop_tag [$];
    host = (bank + 5) % 8;
    hold_ans_credits(host);
    seen.delete();
    earlier = received[host][0];
    closed_loop(1);

    for (int k = 0; k < 16; k++) begin
      int dev;
      dev = k % 8;
      void'(send_req(host, set_line((bank + 1 + k % 6) % 8, 100 + k, 1400 + 128 * bank + k, dev,
                                    ldid_for(host, dev)), dev));
    end
    wait_cycles(40);
    if (received[host][0] != earlier) fail("answers left for a host without ANS credits");

    for (int k = 0; k < 96; k++) begin
      int        dev;
      int        ldid;
      bit [33:0] line;
      dev = k % 8;
      ldid = ldid_for(host, dev);
      line = set_line((bank + 7 * int'(k % 3 != 0)) % 8, 120 + k, 1420 + 128 * bank + k, dev, ldid);
      snoop_line.push_back(line);
      snoop_tag.push_back(send_snp(dev, line, ldid));
    end
    wait_cycles(15);
    for (int k = 0; k < 16; k++) begin
      allow[host][0]++;
      wait_cycles(4 + k % 3);
    end

    withhold[host][0] = 0;
    wait_quiet("BISnps and answers meet at one host's egress");
    foreach (snoop_line[k])
      if (seen_times(host, 1, snoop_line[k], snoop_tag[k]) != 1)
        fail($sformatf("BISnp %h of bank %0d reached host %0d %0d times", snoop_line[k], bank, host,
                       seen_times(host, 1, snoop_line[k], snoop_tag[k])));
    closed_loop(0);
  endtask

  // A line of slice 0 owned by the given device and LD, in the given bank and in a
  // set of its own. A third BISnp in one set would be retried until the host answers,
  // and the host answers only once every BISnp has arrived.
  bit fair_set_used [int];

  function automatic bit [33:0] bank_line(int bank, int dev, int ldid);
    bit [33:0] line;
    do line = random_line(dev, ldid);
    while (line_bank(line, model.num_banks) != bank || fair_set_used.exists(model.set_key(line)));
    fair_set_used[model.set_key(line)] = 1;
    return line;
  endfunction

  // Banks of the fed lookups: two rounds over every bank, then random banks
  function automatic int fair_bank(int k);
    return (k < 2 * model.num_banks) ? k % model.num_banks : int'($urandom_range(0, model.num_banks - 1));
  endfunction

  // Runs the feed prepared in fair_feed while the partner of the watched link
  // returns its credits one at a time. Its slice counter must be at 0 and withheld.
  task automatic fairness_drain(int link, int feed_link, int feed_class, string what);
    int total;
    int earlier;
    int waited;
    total = fair_feed.size();
    earlier = received[link][0];
    fair_feed_link = feed_link;
    fair_feed_class = feed_class;
    for (int b = 0; b < 16; b++) begin
      fair_known[b].delete();
      fair_left[b] = 0;
      fair_passed[b] = 0;
      fair_seen[b] = 0;
    end
    fair_in_flight = -1;
    fair_previous = -1;
    fair_worst = 0;
    fair_counted = 0;
    fair_link = link;

    // the first two rounds over the banks wait for credits
    waited = 0;
    while ((fair_feed.size() > total - 2 * model.num_banks || fair_in_flight >= 0) && waited < 400) begin
      wait_cycles(1);
      waited++;
    end
    wait_cycles(FAIR_SETTLE);
    if (received[link][0] != earlier) fail({what, ": answers left without egress credits"});

    // one credit at a time while the feed goes on
    waited = 0;
    while (received[link][0] < earlier + total) begin
      allow[link][0]++;
      wait_cycles($urandom_range(6, 14));
      waited++;
      if (waited > 4 * total) fail($sformatf("%s: %0d of %0d answers arrived", what,
                                             received[link][0] - earlier, total));
    end
    fair_link = -1;
    withhold[link][0] = 0;
    allow[link][0] = 0;
    wait_quiet(what);
    $display("%s: %0d answers, at most %0d of other banks passed a waiting answer (%0d counted)", what, total,
             fair_worst, fair_counted);
  endtask

  // Answers of every bank for one host, which sends its REQs one at a time
  task automatic fairness_host(int host, int count);
    hold_ans_credits(host);
    auto_complete = 1;
    fair_set_used.delete();
    for (int k = 0; k < count; k++) begin
      int dev;
      int bank;
      dev = k % 8;
      bank = fair_bank(k);
      fair_feed.push_back(request_hdr(host, bank_line(bank, dev, ldid_for(host, dev)), dev));
      fair_feed_bank.push_back(bank);
    end
    fairness_drain(host, host, 0, $sformatf("answer fairness on host %0d", host));
    auto_complete = 0;
  endtask

  // BIRsps of every bank for one device. Its BISnps go to one host, which answers
  // them one at a time once all have arrived.
  task automatic fairness_device(int dev, int host, int count);
    int earlier;
    hold_birsp_credits(dev);
    earlier = received[host][1];
    fair_set_used.delete();
    for (int k = 0; k < count; k++) begin
      int        bank;
      int        ldid;
      bit [33:0] line;
      bit [11:0] bitag;
      bank = fair_bank(k);
      ldid = ((host - dev) & 7) + 8 * (k % 2);
      line = bank_line(bank, dev, ldid);
      bitag = send_snp(dev, line, ldid);
      fair_feed.push_back(make_hdr(4'(4 + $urandom_range(0, 2)), line, bitag, 4'(ldid), dev));
      fair_feed_bank.push_back(bank);
    end
    wait_received(host, 1, earlier + count, "BISnps before the BIRsp fairness case", 3000);
    fairness_drain(8 + dev, host, 1, $sformatf("answer fairness on device %0d", dev));
  endtask

  // CREDIT_OVERFLOW on every egress counter
  task automatic every_counter_overflow();
    reg_write(REG_ERROR_STATUS, 32'h1FF);
    for (int link = 0; link < 16; link++) begin
      for (int cls = 0; cls < egress_classes(link); cls++) begin
        give_credits(link, cls, 15 - egress[link][cls]);
        wait_cycles(20);
        give_credits(link, cls, 1);
        expect_error("CREDIT_OVERFLOW on every counter", CREDIT_OVERFLOW, link);
      end
    end
    reg_write(REG_ERROR_STATUS, 32'h1FF);
  endtask

  // UNEXPECTED_RSP and UNEXPECTED_CMP in every bank
  task automatic every_bank_errors();
    reg_write(REG_ERROR_STATUS, 32'h1FF);
    for (int bank = 0; bank < 8; bank++) begin
      send_rsp(bank, set_line(bank, 17, 1300 + bank, (bank + 1) % 8, 5), 12'h50 + 12'(bank), 5, (bank + 1) % 8);
      expect_error("UNEXPECTED_RSP in every bank", UNEXPECTED_RSP, bank);
    end
    reg_write(REG_ERROR_STATUS, 32'h1FF);
    for (int bank = 0; bank < 8; bank++) begin
      int dev;
      dev = (bank + 4) % 8;
      send_cmp(dev, set_line(bank, 19, 1310 + bank, dev, 0), 12'h60 + 12'(bank));
      expect_error("UNEXPECTED_CMP in every bank", UNEXPECTED_CMP, 8 + dev);
    end
    reg_write(REG_ERROR_STATUS, 32'h1FF);
  endtask

  // Four route mismatches at once on every device link; each routed host keeps its whole
  // BISnp budget, so every reserved credit came back
  task automatic every_route_mismatch();
    for (int dev = 0; dev < 8; dev++) begin
      int        owner;
      int        routed;
      int        ldid;
      bit [33:0] line [4];
      bit [11:0] tag [4];
      owner = (dev + 3) % 8;
      routed = dev;
      ldid = ldid_for(routed, dev);
      reg_write(REG_ERROR_STATUS, 32'h1FF);
      for (int k = 0; k < 4; k++) begin
        line[k] = set_line((dev + 2 * k) % 8, 23, 1320 + 4 * dev + k, dev, ldid_for(owner, dev));
        tag[k] = send_req(owner, line[k], dev);
        expect_seen(owner, 0, OP_GO, line[k], tag[k], "REQ entry for a route mismatch");
      end
      for (int k = 0; k < 4; k++) void'(send_snp(dev, line[k], ldid));
      expect_error("four route mismatches on one device link", ROUTE_MISMATCH, 8 + dev);
      for (int k = 0; k < 4; k++) send_cmp(dev, line[k], tag[k]);
      wait_quiet("entries retired after route mismatches");
      hold_snp_credits(routed);
      withhold[routed][1] = 0;
      wait_quiet("BISnp budget after route mismatches");
    end
    reg_write(REG_ERROR_STATUS, 32'h1FF);
  endtask

`ifdef BIR_BLOCK_BI
  // --------------------------------------------------------------------------
  // Blk forms
  // --------------------------------------------------------------------------
  task automatic blk_forms();
    int        host;
    int        dev;
    int        ldid;
    int        other;
    int        other_dev;
    bit [33:0] base;
    bit [33:0] filler [2];
    bit [11:0] filler_tag [2];
    bit [11:0] tag [3];
    bit [11:0] bitag;
    bit [11:0] single;
    host = 3;
    dev = 6;
    ldid = ldid_for(host, dev);
    other = 4;
    other_dev = 1;

    // aligned forms, forwarded on one BISnp credit and answered once
    for (int len = 1; len <= 2; len++) begin
      base = random_line(dev, ldid) & ~34'((len == 1) ? 1 : 3);
      hold_snp_credits(host);
      seen.delete();
      allow[host][1] = 1;
      bitag = send_snp_form(dev, base, ldid, len);
      expect_seen(host, 1, 4'h0, base, bitag, "Blk BISnp on one credit");
      withhold[host][1] = 0;
      allow[host][1] = 0;
      answer_snoop(host, base, bitag);
      expect_seen(8 + dev, 0, 4'h0, base, bitag, "Blk BIRsp");
      wait_quiet("Blk form answered");
      if (seen_times(host, 1, base, bitag) != 1 || seen_times(8 + dev, 0, base, bitag) != 1)
        fail($sformatf("Blk form of %0d lines forwarded %0d times and answered %0d times", 2 * len,
                       seen_times(host, 1, base, bitag), seen_times(8 + dev, 0, base, bitag)));
    end

    // line 2 held by a REQ entry and line 1 retried in a full set
    seen.delete();
    base = random_line(dev, ldid) & ~34'h3;
    tag[0] = send_req(host, base + 2, dev);
    expect_seen(host, 0, OP_GO, base + 2, tag[0], "REQ entry on a line of a Blk form");
    for (int k = 0; k < 2; k++) begin
      filler[k] = set_line(line_bank(base + 1, 8), int'(line_set(base + 1)), 1900 + k, other_dev,
                           ldid_for(other, other_dev));
      filler_tag[k] = send_req(other, filler[k], other_dev);
      expect_seen(other, 0, OP_GO, filler[k], filler_tag[k], "set of a Blk line filled");
    end
    bitag = send_snp_form(dev, base, ldid, 2);
    expect_silence(80, "Blk BISnp with a held line and a retried line");
    send_cmp(other_dev, filler[0], filler_tag[0]);
    expect_silence(60, "Blk BISnp with a held line");
    send_cmp(dev, base + 2, tag[0]);
    expect_seen(host, 1, 4'h0, base, bitag, "Blk BISnp after the promotion of its held line", 300);

    // waiters on the form's lines are promoted line by line at the Blk BIRsp
    for (int i = 0; i < 3; i++) begin
      tag[i] = send_req(host, base + 34'(i), dev);
      expect_seen(host, 0, OP_HOLD, base + 34'(i), tag[i], "REQ held on a Blk line");
    end
    single = send_snp(dev, base + 3, ldid);
    expect_silence(60, "BISnp held on a Blk line");
    answer_snoop(host, base, bitag);
    for (int i = 0; i < 3; i++)
      expect_seen(host, 0, OP_RELEASE, base + 34'(i), tag[i], "REQ released at the Blk BIRsp");
    expect_seen(host, 1, 4'h0, base + 3, single, "BISnp promoted at the Blk BIRsp");
    expect_seen(8 + dev, 0, 4'h0, base, bitag, "Blk BIRsp after every line retired");
    answer_snoop(host, base + 3, single);
    for (int i = 0; i < 3; i++) send_cmp(dev, base + 34'(i), tag[i]);
    send_cmp(other_dev, filler[1], filler_tag[1]);
    wait_quiet("Blk form with waiters");
    if (seen_times(host, 1, base, bitag) != 1 || seen_times(8 + dev, 0, base, bitag) != 1)
      fail("Blk form with waiters not forwarded and answered exactly once");
  endtask

  // Each bank's registers keep the last lookup while the bank is idle. Bank 7
  // is left holding a BISnp waiter of the device, and later a retired line of
  // a form, while the next form works in the other banks. The second form
  // takes slot 1 of its queue behind a single BISnp.
  task automatic blk_forms_every_device();
    for (int dev = 0; dev < 8; dev++) begin
      int        host;
      int        ldid;
      int        len;
      int        held;
      bit [33:0] lone;
      bit [33:0] single;
      bit [33:0] base [2];
      bit [11:0] lone_tag;
      bit [11:0] lone_bitag;
      bit [11:0] single_bitag;
      bit [11:0] held_tag;
      bit [11:0] bitag [2];
      host = (dev + 3) % 8;
      ldid = ldid_for(host, dev);
      len = 1 + dev % 2;
      held = dev % 4;
      if (len == 1) held = held % 2;
      lone = set_line(7, 40 + dev, 2000 + dev, dev, ldid);
      single = set_line(0, 60 + dev, 2020 + dev, dev, ldid);
      base[0] = set_line(4, 50 + dev, 2010 + dev, dev, ldid) & ~34'h3;
      base[1] = set_line(2, 70 + dev, 2030 + dev, dev, ldid) & ~34'h3;

      // waiter in bank 7, then a form of four lines from banks 4 to 7
      lone_tag = send_req(host, lone, dev);
      expect_seen(host, 0, OP_GO, lone, lone_tag, "REQ entry in bank 7");
      lone_bitag = send_snp(dev, lone, ldid);
      expect_silence(40, "BISnp held in bank 7");
      wait_credits(8 + dev, 1, 4, "BISnp waiter in bank 7");
      bitag[0] = send_snp_form(dev, base[0], ldid, 2);
      expect_seen(host, 1, 4'h0, base[0], bitag[0], "Blk BISnp after a waiter in bank 7");
      send_cmp(dev, lone, lone_tag);
      expect_seen(host, 1, 4'h0, lone, lone_bitag, "BISnp promoted in bank 7");
      answer_snoop(host, lone, lone_bitag);
      expect_seen(8 + dev, 0, 4'h0, lone, lone_bitag, "BIRsp of the BISnp promoted in bank 7");
      answer_snoop(host, base[0], bitag[0]);
      expect_seen(8 + dev, 0, 4'h0, base[0], bitag[0], "Blk BIRsp of four lines ending in bank 7");

      // form with a held line in banks 0 to 3, in slot 1
      held_tag = send_req(host, base[1] + 34'(held), dev);
      expect_seen(host, 0, OP_GO, base[1] + 34'(held), held_tag, "REQ entry on a Blk line");
      single_bitag = send_snp(dev, single, ldid);
      bitag[1] = send_snp_form(dev, base[1], ldid, len);
      expect_seen(host, 1, 4'h0, single, single_bitag, "BISnp ahead of a Blk form");
      expect_silence(60, "Blk BISnp with a held line");
      send_cmp(dev, base[1] + 34'(held), held_tag);
      expect_seen(host, 1, 4'h0, base[1], bitag[1], "Blk BISnp after its held line was promoted", 300);
      answer_snoop(host, single, single_bitag);
      answer_snoop(host, base[1], bitag[1]);
      expect_seen(8 + dev, 0, 4'h0, base[1], bitag[1], "Blk BIRsp after a held line");
      wait_quiet($sformatf("Blk forms of device %0d", dev));
      for (int k = 0; k < 2; k++)
        if (seen_times(host, 1, base[k], bitag[k]) != 1 || seen_times(8 + dev, 0, base[k], bitag[k]) != 1)
          fail($sformatf("Blk form %0d of device %0d not forwarded and answered exactly once", k, dev));
    end
  endtask

  // A Blk BIRsp of two lines, one of which matches no entry. The other line
  // retires, but the form is answered only when every line has retired.
  // Mostly the line in the lower bank is missing, so that the failure comes
  // first, in every pair of banks of every host link.
  task automatic blk_answer_unmatched();
    for (int host = 0; host < 8; host++) begin
      for (int pair = 0; pair < 5; pair++) begin
        int        dev;
        int        ldid;
        int        low_bank;
        bit [33:0] base;
        bit [33:0] missing;
        bit [33:0] matched;
        bit [11:0] bitag;
        dev = (host + 2) % 8;
        ldid = ldid_for(host, dev);
        low_bank = 2 * (pair % 4);
        base = set_line(low_bank, 80 + host, 2040 + 5 * host + pair, dev, ldid) & ~34'h1;
        missing = base;
        if ((line_bank(base, model.num_banks) == low_bank) == (pair == 4)) missing = base + 1;
        matched = (missing == base) ? base + 1 : base;
        bitag = send_snp(dev, matched, ldid);
        expect_seen(host, 1, 4'h0, matched, bitag, "BISnp answered by a Blk BIRsp");
        send_rsp(host, base, bitag, ldid, dev, 4'h0, 2'd1);
        expect_error("Blk BIRsp with an unmatched line", UNEXPECTED_RSP, host);
        if (seen_times(8 + dev, 0, base, bitag) != 0 || seen_times(8 + dev, 0, matched, bitag) != 0)
          fail($sformatf("Blk BIRsp of host %0d forwarded with line %h unmatched", host, missing));
      end
    end
    reg_write(REG_ERROR_STATUS, 32'h1FF);
  endtask

  // Host 4 has one BISnp credit and holds the BIRsp of single BISnp S, so form
  // FA of the same device link waits for that credit. Form FB of the link,
  // routed to host 5 on free lines, must still reach host 5 in its usual time.
  // With a leading BISnp to host 5, FA takes slot 1 and FB the freed slot 0.
  task automatic blk_form_pair(int point, int held_len, int free_len, int gap, bit lead, output int latency);
    int        slow;
    int        quick;
    int        dev;
    int        slow_ldid;
    int        quick_ldid;
    int        set;
    bit [33:0] single;
    bit [33:0] held;
    bit [33:0] free;
    bit [33:0] leading;
    bit [11:0] single_bitag;
    bit [11:0] held_bitag;
    bit [11:0] free_bitag;
    bit [11:0] lead_bitag;
    string     what;
    slow = 4;
    quick = 5;
    dev = point % 8;
    slow_ldid = ldid_for(slow, dev);
    quick_ldid = ldid_for(quick, dev);
    set = 16 + 4 * point;
    single = set_line(1, set, 2100 + 4 * point, dev, slow_ldid);
    held = set_line(4, set + 1, 2101 + 4 * point, dev, slow_ldid) & ~34'((held_len == 1) ? 1 : 3);
    free = set_line(0, set + 2, 2102 + 4 * point, dev, quick_ldid) & ~34'((free_len == 1) ? 1 : 3);
    leading = set_line(2, set + 3, 2103 + 4 * point, dev, quick_ldid);
    what = $sformatf("forms of %0d and %0d lines from device link %0d to hosts %0d and %0d", 2 * held_len,
                     2 * free_len, dev, slow, quick);
    what = lead ? {what, ", FA in slot 1"} : $sformatf("%s, %0d idle cycles between them", what, gap);
    seen.delete();

    // S takes the only credit of host 4
    single_bitag = send_snp(dev, single, slow_ldid);
    expect_seen(slow, 1, 4'h0, single, single_bitag, {what, ": BISnp S on the only credit"});
    if (egress[slow][1] != 0) fail({what, ": host 4 gave more than one BISnp credit"});

    // FA waits for the credit, FB passes it
    wait_credits(8 + dev, 1, 4, {what, ": slot of S freed"});
    if (lead) lead_bitag = send_snp(dev, leading, quick_ldid);
    held_bitag = schedule_snp_form(dev, held, slow_ldid, held_len, 1);
    if (lead) begin
      expect_seen(quick, 1, 4'h0, leading, lead_bitag, {what, ": leading BISnp"});
      answer_snoop(quick, leading, lead_bitag);
      wait_credits(8 + dev, 1, 3, {what, ": slot 0 freed by the leading BISnp"});
      free_bitag = schedule_snp_form(dev, free, quick_ldid, free_len, 1);
    end else begin
      free_bitag = schedule_snp_form(dev, free, quick_ldid, free_len, 2 + gap);
    end
    expect_seen(quick, 1, 4'h0, free, free_bitag, {what, ": FB within 60 cycles while host 4 withholds its credit"}, 60);
    foreach (seen[i])
      if (seen[i].link == quick && seen[i].cls == 1 && seen[i].hdr.addr == free && seen[i].hdr.tag == free_bitag)
        latency = int'(seen[i].cycle - snp_sent[dev][free_bitag]);
    answer_snoop(quick, free, free_bitag);
    expect_seen(8 + dev, 0, 4'h0, free, free_bitag, {what, ": BIRsp of FB"});

    // host 4 answers S and its credit comes back for FA
    answer_snoop(slow, single, single_bitag);
    expect_seen(slow, 1, 4'h0, held, held_bitag, {what, ": FA after the credit came back"}, 100);
    answer_snoop(slow, held, held_bitag);
    expect_seen(8 + dev, 0, 4'h0, single, single_bitag, {what, ": BIRsp of S"});
    expect_seen(8 + dev, 0, 4'h0, held, held_bitag, {what, ": BIRsp of FA"});
    wait_quiet(what);
    if (seen_times(slow, 1, single, single_bitag) != 1 || seen_times(8 + dev, 0, single, single_bitag) != 1 ||
        seen_times(slow, 1, held, held_bitag) != 1 || seen_times(8 + dev, 0, held, held_bitag) != 1 ||
        seen_times(quick, 1, free, free_bitag) != 1 || seen_times(8 + dev, 0, free, free_bitag) != 1)
      fail({what, ": a BISnp not forwarded and answered exactly once"});
  endtask

  task automatic blk_forms_two_hosts();
    int gaps [3];
    int point;
    int latency;
    int fastest;
    int slowest;
    gaps = '{0, 3, 10};
    point = 0;
    fastest = 1000;
    slowest = 0;
    hold_snp_credits(4);
    blocking[4] = 1;
    allow[4][1] = 1;
    for (int lead = 0; lead < 2; lead++)
      for (int held_len = 1; held_len <= 2; held_len++)
        for (int free_len = 1; free_len <= 2; free_len++)
          for (int g = 0; g < (lead ? 1 : 3); g++) begin
            blk_form_pair(point, held_len, free_len, gaps[g], lead, latency);
            if (latency < fastest) fastest = latency;
            if (latency > slowest) slowest = latency;
            point++;
          end
    $display("credits: %0d form pairs, the form to the other host forwarded %0d to %0d cycles after its header",
             point, fastest, slowest);
    blocking[4] = 0;
    withhold[4][1] = 0;
    allow[4][1] = 0;
    wait_quiet("forms to two hosts: credits back");
  endtask
`endif

  // ==========================================================================
  // workload: every link saturated, closed-loop partners, throughput figure
  // ==========================================================================
  task automatic test_workload();
    bit [31:0] cycles [2];
    bit [31:0] lookups [2];
    bit [31:0] retries [2];
    bit [31:0] replays [2];
    longint    at [2];
    real       per_cycle;
    real       retry_share;
    bring_up();
    program_routes();
    keep_log = 0;
    closed_loop(1);
    auto_settle = 1;
    return_min = 1;
    return_max = 3;
    react_min = 1;
    react_max = 8;
`ifdef BIR_BLOCK_BI
    blk_share = 10;
`endif
    all_generators(1);
    wait_cycles(1000);
    snapshot_read(cycles[0], lookups[0], retries[0], replays[0], at[0]);
    wait_cycles(6000);
    snapshot_read(cycles[1], lookups[1], retries[1], replays[1], at[1]);
    per_cycle = real'(lookups[1] - lookups[0]) / real'(cycles[1] - cycles[0]);
    retry_share = real'(retries[1] - retries[0]) / real'(lookups[1] - lookups[0]);
    $display("workload: %0d lookups, %0d retries, %0d replays in %0d core cycles",
             lookups[1] - lookups[0], retries[1] - retries[0], replays[1] - replays[0], cycles[1] - cycles[0]);
`ifdef BIR_BLOCK_BI
    $display("workload: %0d Blk BISnps sent", blk_sent);
`endif
    $display("FIGURE lookups_per_cycle %0.3f", per_cycle);
    $display("FIGURE retry_share %0.5f", retry_share);
    if (cycles[1] - cycles[0] < 5000) fail("measurement window shorter than 5,000 cycles");
    if (replays[1] == replays[0] || replays[1] - replays[0] > lookups[1] - lookups[0])
      fail("REPLAY_COUNT does not fit a saturated workload");
    if (int'(cycles[1] - cycles[0]) - int'(at[1] - at[0]) > 12 || int'(at[1] - at[0]) - int'(cycles[1] - cycles[0]) > 12)
      fail($sformatf("CYCLE_COUNT advanced %0d cycles between snapshots %0d cycles apart",
                     cycles[1] - cycles[0], at[1] - at[0]));
    all_generators(0);
    wait_quiet("workload drain", 6000);
    check_counters("workload");
    check_errors("workload", 0);
    if (model.error_total != 0) fail("protocol errors in legal traffic");
  endtask

  // ==========================================================================
  // Read slots of one bank
  // ==========================================================================
  // Two host links stream REQs into one bank while a host link and a device
  // link stay idle, with every slot last used by a lookup of that bank. In blk
  // the idle device link also holds a form that owns the link on a held line,
  // and a form in slot 1 that waits for ownership with its first line in the
  // bank. One link takes a bank at most once in three cycles, so it takes two
  // streams to fill both read slots of the cadence, and they must fill them.
  localparam int STREAM_LOOKUPS = 40;
  localparam int STREAM_MARGIN  = 8;

  task automatic bank_read_round(int round, output int lookups, output int cycles);
    int        bank;
    int        idle_host;
    int        idle_dev;
    int        ldid;
    int        stream [2];
    int        serial;
    int        first;
    int        last;
    bit [33:0] line [4];
    bit [11:0] tag [4];
    bit [33:0] snoop [4];
    bit [11:0] bitag [4];
    bit [33:0] stream_line [2][$];
    bit [11:0] stream_tag [2][$];
    int        stream_dev [2][$];
    longint    go_at [$];
    string     what;
`ifdef BIR_BLOCK_BI
    bit [33:0] form_line [2];
    bit [11:0] form_bitag [2];
    bit [11:0] held_tag;
`endif
    bank = 2 * (round % 4);
    idle_host = round;
    idle_dev = round;
    ldid = ldid_for(idle_host, idle_dev);
    stream[0] = (round + 3) % 8;
    stream[1] = (round + 6) % 8;
    serial = 3000 + 100 * round;
    what = $sformatf("bank %0d streamed by hosts %0d and %0d, host %0d and device %0d idle", bank, stream[0],
                     stream[1], idle_host, idle_dev);
    seen.delete();

    // every slot of the idle links last held a lookup of the bank
    for (int i = 0; i < 4; i++) begin
      line[i] = set_line(bank, 200 + i, serial++, idle_dev, ldid);
      tag[i] = send_req(idle_host, line[i], idle_dev);
      snoop[i] = set_line(bank, 204 + i, serial++, idle_dev, ldid);
      bitag[i] = send_snp(idle_dev, snoop[i], ldid);
    end
    for (int i = 0; i < 4; i++) begin
      expect_seen(idle_host, 0, OP_GO, line[i], tag[i], {what, ": GO before the stream"});
      expect_seen(idle_host, 1, 4'h0, snoop[i], bitag[i], {what, ": BISnp before the stream"});
    end
    for (int i = 0; i < 4; i++) begin
      answer_snoop(idle_host, snoop[i], bitag[i]);
      send_cmp(idle_dev, line[i], tag[i]);
    end
    wait_quiet({what, ": idle links"});

`ifdef BIR_BLOCK_BI
    // the owner waits for the promotion of its first line, the second form for ownership
    for (int k = 0; k < 2; k++) form_line[k] = set_line(bank, 210 + k, serial++, idle_dev, ldid);
    held_tag = send_req(idle_host, form_line[0], idle_dev);
    expect_seen(idle_host, 0, OP_GO, form_line[0], held_tag, {what, ": REQ entry on a form line"});
    form_bitag[0] = send_snp_form(idle_dev, form_line[0] & ~34'h1, ldid, 1);
    expect_silence(40, {what, ": form held on a REQ entry"});
    form_bitag[1] = send_snp_form(idle_dev, form_line[1] & ~34'h1, ldid, 1);
    expect_silence(30, {what, ": form waiting for ownership"});
`endif

    // both streams start together, each in sets of its own
    for (int k = 0; k < STREAM_LOOKUPS; k++) begin
      for (int s = 0; s < 2; s++) begin
        int dev;
        dev = (idle_dev + 1 + (2 * k + s) % 7) % 8;
        stream_line[s].push_back(set_line(bank, 2 * k + s, serial + 2 * k + s, dev, ldid_for(stream[s], dev)));
        stream_dev[s].push_back(dev);
        stream_tag[s].push_back(send_req(stream[s], stream_line[s][k], dev));
      end
    end
    for (int s = 0; s < 2; s++)
      for (int k = 0; k < STREAM_LOOKUPS; k++)
        expect_seen(stream[s], 0, OP_GO, stream_line[s][k], stream_tag[s][k], {what, ": stream"}, 1000);

    foreach (seen[i])
      if ((seen[i].link == stream[0] || seen[i].link == stream[1]) && seen[i].cls == 0 &&
          seen[i].hdr.opcode == OP_GO)
        go_at.push_back(seen[i].cycle);
    if (go_at.size() != 2 * STREAM_LOOKUPS)
      fail($sformatf("%s: %0d GO answers for %0d REQs", what, go_at.size(), 2 * STREAM_LOOKUPS));
    first = STREAM_MARGIN;
    last = 2 * STREAM_LOOKUPS - 1 - STREAM_MARGIN;
    lookups = last - first;
    cycles = int'(go_at[last] - go_at[first]);
    if (2 * cycles > 3 * lookups + 6)
      fail($sformatf("%s: %0d lookups in %0d cycles, more than two read slots left empty", what, lookups,
                     cycles));

    for (int s = 0; s < 2; s++)
      for (int k = 0; k < STREAM_LOOKUPS; k++) send_cmp(stream_dev[s][k], stream_line[s][k], stream_tag[s][k]);
`ifdef BIR_BLOCK_BI
    send_cmp(idle_dev, form_line[0], held_tag);
    for (int k = 0; k < 2; k++) begin
      bit [33:0] base;
      base = form_line[k] & ~34'h1;
      expect_seen(idle_host, 1, 4'h0, base, form_bitag[k], {what, ": form after the stream"}, 400);
      answer_snoop(idle_host, base, form_bitag[k]);
    end
`endif
    wait_quiet({what, ": drain"});
  endtask

  task automatic bank_read_slots();
    int lookups;
    int cycles;
    int fastest;
    int slowest;
    closed_loop(0);
    fastest = 1000;
    slowest = 0;
    for (int round = 0; round < 8; round++) begin
      bank_read_round(round, lookups, cycles);
      if (cycles < fastest) fastest = cycles;
      if (cycles > slowest) slowest = cycles;
    end
    $display("latency: two links streamed %0d lookups into one bank in %0d to %0d cycles", lookups, fastest,
             slowest);
  endtask

  // ==========================================================================
  // latency: uncontended header-to-answer distance
  // ==========================================================================
  task automatic test_latency();
    int serial;
    serial = 0;
    bring_up();
    auto_complete = 1;
    react_min = 60;
    react_max = 60;
    for (int h = 0; h < 8; h++) begin
      for (int b = 0; b < 8; b++) begin
        int dev;
        bit [33:0] line;
        bit [11:0] tag;
        dev = (h + b) % 8;
        line = set_line(b, $urandom_range(0, 255), serial++, dev, ldid_for(h, dev));
        measure_latency = 1;
        tag = send_req(h, line, dev);
        expect_seen(h, 0, OP_GO, line, tag, "latency GO");
        if (b == h % 8) begin
          wait_cycles(20);
          tag = send_req(h, line, dev);
          expect_seen(h, 0, OP_HOLD, line, tag, "latency HOLD");
        end
        measure_latency = 0;
        wait_quiet("latency");
      end
    end
    check_counters("latency", 0, 1);

    // every device link has just looked up the bank, which is then measured at each phase
    program_routes();
    for (int b = 0; b < 8; b++) begin
      auto_respond = 1;
      react_min = 1;
      react_max = 8;
      for (int d = 0; d < 8; d++) begin
        int ldid;
        ldid = (3 * b + d) % 16;
        void'(send_snp(d, set_line(b, 30 + d, serial++, d, ldid), ldid));
      end
      wait_quiet("BISnps before a latency sample");
      auto_respond = 0;
      react_min = 60;
      react_max = 60;
      for (int phase = 0; phase < 6; phase++) begin
        int h;
        int dev;
        bit [33:0] line;
        bit [11:0] tag;
        h = (b + phase) % 8;
        dev = (b + 5) % 8;
        line = set_line(b, 60 + phase, serial++, dev, ldid_for(h, dev));
        wait_phase();
        measure_latency = 1;
        tag = schedule_req(h, line, dev, 1 + phase);
        expect_seen(h, 0, OP_GO, line, tag, "latency GO after device traffic");
        measure_latency = 0;
        wait_quiet("latency after device traffic");
      end
    end
    $display("FIGURE answer_latency %0d", worst_latency);
    if (worst_latency > 8) fail($sformatf("answer at edge %0d after the REQ header (limit 8)", worst_latency));
    bank_read_slots();
    check_counters("latency after device traffic");
    check_errors("latency", 0);
  endtask

  // ==========================================================================
  // verdicts: every row and column of the verdict table
  // ==========================================================================
  task automatic test_verdicts();
    int        host;
    int        dev;
    int        ldid;
    bit [33:0] line [6];
    bit [11:0] tag [12];
    bit [11:0] bitag [12];
    bit [31:0] retry_before;
    bit [31:0] retry_after;
    bit [31:0] value;
    bring_up();
    program_routes();
    host = 1;
    dev = 2;
    ldid = 7;
    for (int k = 0; k < 6; k++) line[k] = set_line(3, 90, k, dev, ldid);

    // REQ row; lines for the second and third way come from other hosts and
    // devices, so that no retried lookup stands ahead of them on their link
    tag[0] = send_req(host, line[0], dev);
    expect_seen(host, 0, OP_GO, line[0], tag[0], "REQ, no match, free way");
    tag[1] = send_req(host, line[0], dev);
    expect_seen(host, 0, OP_HOLD, line[0], tag[1], "REQ, match, no waiter");
    tag[2] = send_req(host, line[0], dev);
    expect_silence(80, "REQ, match, waiter taken");
    tag[3] = send_req(host + 1, line[1], dev);
    expect_seen(host + 1, 0, OP_GO, line[1], tag[3], "REQ into the second way");
    tag[4] = send_req(host + 2, line[2], dev);
    expect_silence(80, "REQ, no match, set full");

    // CMP row: a retire frees the way for the set-full REQ; a waiter is released
    send_cmp(dev, line[1], tag[3]);
    expect_seen(host + 2, 0, OP_GO, line[2], tag[4], "REQ replayed into a freed way");
    send_cmp(dev, line[0], tag[0]);
    expect_seen(host, 0, OP_RELEASE, line[0], tag[1], "CMP, match, waiter taken");
    expect_seen(host, 0, OP_HOLD, line[0], tag[2], "REQ replayed after the waiter moved up");
    send_cmp(dev, line[0], tag[1]);
    expect_seen(host, 0, OP_RELEASE, line[0], tag[2], "second release");
    send_cmp(dev, line[0], tag[2]);
    send_cmp(dev, line[2], tag[4]);
    wait_quiet("REQ and CMP rows");
    check_counters("REQ and CMP rows", 2);

    // SNP row
    bitag[0] = send_snp(dev, line[0], ldid);
    expect_seen(host, 1, 4'h0, line[0], bitag[0], "SNP, no match, free way");
    bitag[1] = send_snp(dev, line[0], ldid);
    expect_silence(60, "SNP, match, no waiter");
    bitag[2] = send_snp(dev, line[0], ldid);
    expect_silence(60, "SNP, match, waiter taken");
    bitag[3] = send_snp(dev + 1, line[1], ldid_for(host, dev + 1));
    expect_seen(host, 1, 4'h0, line[1], bitag[3], "SNP into the second way");
    bitag[4] = send_snp(dev + 2, line[2], ldid_for(host, dev + 2));
    expect_silence(60, "SNP, no match, set full");

    // RSP row: retire frees the way; waiter promotion forwards the held BISnp
    answer_snoop(host, line[1], bitag[3]);
    expect_seen(8 + dev + 1, 0, 4'h0, line[1], bitag[3], "RSP, match, no waiter");
    expect_seen(host, 1, 4'h0, line[2], bitag[4], "SNP replayed into a freed way");
    answer_snoop(host, line[0], bitag[0]);
    expect_seen(8 + dev, 0, 4'h0, line[0], bitag[0], "RSP, match, waiter taken");
    expect_seen(host, 1, 4'h0, line[0], bitag[1], "held BISnp forwarded");
    answer_snoop(host, line[0], bitag[1]);
    expect_seen(host, 1, 4'h0, line[0], bitag[2], "retried BISnp forwarded");
    answer_snoop(host, line[0], bitag[2]);
    answer_snoop(host, line[2], bitag[4]);
    wait_quiet("SNP and RSP rows");
    check_counters("SNP and RSP rows", 2);

    // RSP and CMP without a match, with a free way and with a full set
    send_rsp(host, line[3], 12'h7A1, ldid, dev);
    expect_error("RSP, no match, free way", UNEXPECTED_RSP, host);
    send_cmp(dev, line[3], 12'h7A2);
    expect_error("CMP, no match, free way", UNEXPECTED_CMP, 8 + dev);
    tag[5] = send_req(host, line[0], dev);
    tag[6] = send_req(host, line[1], dev);
    wait_quiet("set filled");
    send_rsp(host, line[3], 12'h7A3, ldid, dev);
    expect_error("RSP, no match, set full", UNEXPECTED_RSP, host);
    send_cmp(dev, line[3], 12'h7A4);
    expect_error("CMP, no match, set full", UNEXPECTED_CMP, 8 + dev);

    // mismatches on live entries leave them unchanged
    send_rsp(host, line[0], tag[5], ldid, dev);
    expect_error("RSP on a REQ entry", UNEXPECTED_RSP, host);
    send_cmp(dev, line[0], tag[5] ^ 12'h800);
    expect_error("CMP with another tag", UNEXPECTED_CMP, 8 + dev);
    send_cmp((dev + 1) % 8, line[0], tag[5]);
    expect_error("CMP from another device", UNEXPECTED_CMP, 8 + (dev + 1) % 8);
    send_cmp(dev, line[0], tag[5]);
    send_cmp(dev, line[1], tag[6]);
    wait_quiet("entries retired after mismatches");
    bitag[5] = send_snp(dev, line[0], ldid);
    expect_seen(host, 1, 4'h0, line[0], bitag[5], "SNP entry");
    send_rsp(host, line[0], bitag[5] ^ 12'h001, ldid, dev);
    expect_error("RSP with another BITag", UNEXPECTED_RSP, host);
    send_cmp(dev, line[0], bitag[5]);
    expect_error("CMP on an SNP entry", UNEXPECTED_CMP, 8 + dev);
    answer_snoop(host, line[0], bitag[5]);
    expect_seen(8 + dev, 0, 4'h0, line[0], bitag[5], "SNP entry still live after mismatches");
    wait_quiet("mismatch rows");

    // REQ held on an SNP entry, released by the BIRsp
    bitag[6] = send_snp(dev, line[0], ldid);
    expect_seen(host, 1, 4'h0, line[0], bitag[6], "SNP entry for a held REQ");
    tag[7] = send_req(host, line[0], dev);
    expect_seen(host, 0, OP_HOLD, line[0], tag[7], "REQ held on an SNP entry");
    answer_snoop(host, line[0], bitag[6]);
    expect_seen(host, 0, OP_RELEASE, line[0], tag[7], "REQ released by a BIRsp");
    send_cmp(dev, line[0], tag[7]);

    // BISnp held on a REQ entry, forwarded at the CMP
    tag[8] = send_req(host, line[1], dev);
    expect_seen(host, 0, OP_GO, line[1], tag[8], "REQ entry for a held BISnp");
    bitag[7] = send_snp(dev, line[1], ldid);
    expect_silence(50, "BISnp held on a REQ");
    tag[9] = send_req(host, line[1], dev);
    expect_silence(50, "REQ behind a held BISnp");
    send_cmp(dev, line[1], tag[8]);
    expect_seen(host, 1, 4'h0, line[1], bitag[7], "held BISnp forwarded at the CMP");
    expect_seen(host, 0, OP_HOLD, line[1], tag[9], "REQ waits on the promoted BISnp");
    answer_snoop(host, line[1], bitag[7]);
    expect_seen(host, 0, OP_RELEASE, line[1], tag[9], "REQ released");
    send_cmp(dev, line[1], tag[9]);
    wait_quiet("promotion across kinds");
    check_counters("verdicts", 3);
    check_errors("verdicts", 0);
    reg_read(REG_ERROR_STATUS, value);
    if (value != 32'h3) fail($sformatf("ERROR_STATUS %h after the verdict table", value));
    every_bank_two_ways();
    check_counters("two ways of every bank", 3);
`ifdef BIR_BLOCK_BI
    blk_forms();
    check_counters("Blk forms", 4);
    check_errors("Blk forms", 0);
    blk_forms_every_device();
    blk_answer_unmatched();
    check_counters("Blk forms on every link", 4);
    check_errors("Blk forms on every link", 0);
`endif
  endtask

  // ==========================================================================
  // errors: every protocol error kind, with status, info, count and W1C
  // ==========================================================================
  task automatic test_errors();
    bit [33:0] line;
    bit [11:0] tag [4];
    bit [11:0] bitag;
    bit [31:0] value;
    int        host;
    int        dev;
    int        ldid;
    bring_up();
    program_routes();

    // BAD_OPCODE on every class
    begin
      bit [3:0] req_ops [4] = '{4'h0, 4'h2, 4'h3, 4'hF};
      bit [3:0] rsp_ops [4] = '{4'h1, 4'h3, 4'h7, 4'h8};
      bit [3:0] cmp_ops [4] = '{4'h1, 4'h3, 4'h4, 4'hA};
      bit [3:0] snp_ops [4] = '{4'h4, 4'h7, 4'hB, 4'hF};
      for (int i = 0; i < 4; i++) begin
        send_raw(3, 0, make_hdr(req_ops[i], random_line(1, 2), 12'h10, 4'd0, 1));
        expect_error("BAD_OPCODE on REQ", BAD_OPCODE, 3);
        send_raw(4, 1, make_hdr(rsp_ops[i], random_line(1, 3), 12'h11, 4'd3, 1));
        expect_error("BAD_OPCODE on RSP", BAD_OPCODE, 4);
        send_raw(8 + 2, 0, make_hdr(cmp_ops[i], random_line(2, 0), 12'h12, 4'd0, 2));
        expect_error("BAD_OPCODE on CMP", BAD_OPCODE, 10);
        send_raw(8 + 5, 1, make_hdr(snp_ops[i], random_line(5, 1), 12'h13, 4'd1, 5));
        expect_error("BAD_OPCODE on SNP", BAD_OPCODE, 13);
      end
    end
    check_counters("BAD_OPCODE");

    // BAD_LENGTH on every class
    for (int len = 1; len < 4; len++) begin
      hdr_t h;
      if (blk_revision && len != 3) continue;
      h = make_hdr(OP_REQ, random_line(0, 0), 12'h20, 4'd0, 0);
      h.len = 2'(len);
      send_raw(0, 0, h);
      expect_error("BAD_LENGTH on REQ", BAD_LENGTH, 0);
      h = make_hdr(4'h5, random_line(0, 1) & ~34'h3, 12'h21, 4'd1, 0);
      h.len = 2'(len);
      send_raw(1, 1, h);
      expect_error("BAD_LENGTH on RSP", BAD_LENGTH, 1);
      h = make_hdr(OP_CMP, random_line(6, 0), 12'h22, 4'd0, 6);
      h.len = 2'(len);
      send_raw(8 + 6, 0, h);
      expect_error("BAD_LENGTH on CMP", BAD_LENGTH, 14);
      h = make_hdr(4'h9, random_line(7, 1) & ~34'h3, 12'h23, 4'd1, 7);
      h.len = 2'(len);
      send_raw(8 + 7, 1, h);
      expect_error("BAD_LENGTH on SNP", BAD_LENGTH, 15);
    end
    if (blk_revision) begin
      hdr_t h;
      h = make_hdr(4'h8, random_line(7, 1) | 34'h1, 12'h24, 4'd1, 7);
      h.len = 2'd1;
      send_raw(8 + 7, 1, h);
      expect_error("unaligned two-line BISnp", BAD_LENGTH, 15);
      h = make_hdr(4'h8, (random_line(7, 1) & ~34'h3) | 34'h2, 12'h25, 4'd1, 7);
      h.len = 2'd2;
      send_raw(8 + 7, 1, h);
      expect_error("unaligned four-line BISnp", BAD_LENGTH, 15);
    end

    // MISROUTED on every class, and with another SLICE_ID
    for (int s = 1; s < 4; s++) begin
      send_raw(5, 0, make_hdr(OP_REQ, force_slice(random_line(0, 0), 2'(s)), 12'h30, 4'd0, 0));
      expect_error("MISROUTED REQ", MISROUTED, 5);
      send_raw(6, 1, make_hdr(4'h6, force_slice(random_line(0, 6), 2'(s)), 12'h31, 4'd6, 0));
      expect_error("MISROUTED RSP", MISROUTED, 6);
      send_raw(8 + 1, 0, make_hdr(OP_CMP, force_slice(random_line(1, 0), 2'(s)), 12'h32, 4'd0, 1));
      expect_error("MISROUTED CMP", MISROUTED, 9);
      send_raw(8 + 4, 1, make_hdr(4'hA, force_slice(random_line(4, 4), 2'(s)), 12'h33, 4'd4, 4));
      expect_error("MISROUTED SNP", MISROUTED, 12);
    end
    reg_write(REG_CONTROL, 32'h2);
    line = force_slice(random_line(2, 3), 2'd2);
    tag[0] = send_req(5, line, 2);
    expect_seen(5, 0, OP_GO, line, tag[0], "REQ to slice 2 with SLICE_ID 2");
    send_cmp(2, line, tag[0]);
    send_raw(5, 0, make_hdr(OP_REQ, random_line(2, 3), 12'h34, 4'd0, 2));
    expect_error("slice 0 line with SLICE_ID 2", MISROUTED, 5);
    reg_write(REG_CONTROL, 32'h0);

    // ROUTE_MISS, and the reserved credit comes back
    reg_write(REG_ROUTE + 16'(4 * (16 * 6 + 5)), 32'h0000_0003);
    void'(send_snp(6, random_line(6, 5), 5));
    expect_error("BISnp on an invalid route", ROUTE_MISS, 14);
    reg_write(REG_ROUTE + 16'(4 * (16 * 6 + 5)), 32'h8000_0000 | route_host(6, 5));

    // ROUTE_MISMATCH: host 2 owns the REQ entry, the BISnp routes to host 3 (case 5,
    // msg_share_lines)
    host = 2;
    dev = 4;
    line = random_line(dev, ldid_for(host, dev));
    tag[1] = send_req(host, line, dev);
    expect_seen(host, 0, OP_GO, line, tag[1], "REQ entry for a route mismatch");
    ldid = ldid_for(3, dev);
    void'(send_snp(dev, line, ldid));
    expect_error("BISnp routed to another host", ROUTE_MISMATCH, 8 + dev);
    send_cmp(dev, line, tag[1]);
    wait_quiet("entry retired after a route mismatch");

    // the reserved BISnp credit of host 3 was given back: its whole budget still flows
    withhold[3][1] = 1;
    seen.delete();
    for (int i = 0; i < 8; i++) void'(send_snp(dev, random_line(dev, ldid), ldid));
    wait_received(3, 1, received[3][1] + 8, "BISnp credits after a route mismatch");
    withhold[3][1] = 0;
    foreach (seen[i]) if (seen[i].link == 3 && seen[i].cls == 1) answer_snoop(3, seen[i].hdr.addr, seen[i].hdr.tag);
    seen.delete();
    wait_quiet("BISnp credits after a route mismatch");
    check_counters("route errors");

    // CREDIT_OVERFLOW on every egress counter
    give_credits(2, 0, 7);
    wait_cycles(20);
    give_credits(2, 0, 1);
    expect_error("ANS credit at 15", CREDIT_OVERFLOW, 2);
    give_credits(5, 1, 7);
    wait_cycles(20);
    give_credits(5, 1, 1);
    expect_error("SNP credit at 15", CREDIT_OVERFLOW, 5);
    give_credits(8 + 7, 0, 7);
    wait_cycles(20);
    give_credits(8 + 7, 0, 1);
    expect_error("BIRsp credit at 15", CREDIT_OVERFLOW, 15);

    // HEADER_OVERRUN on a REQ queue held by retries
    line = random_line(3, ldid_for(0, 3));
    tag[0] = send_req(0, line, 3);
    tag[1] = send_req(0, line, 3);
    expect_seen(0, 0, OP_HOLD, line, tag[1], "waiter for the overrun");
    for (int i = 0; i < 4; i++) void'(send_req(6, line, 3));
    wait_cycles(60);
    wait_credits(6, 0, 0, "REQ queue held by retries");
    send_blind[6][0] = 1;
    void'(send_req(6, random_line(3, 3), 3));
    wait_cycles(30);
    if (!(model.last_error_kind == HEADER_OVERRUN && model.last_error_link == 6)) fail("overrun not sent");
    check_errors("HEADER_OVERRUN on REQ");
    closed_loop(1);
    send_cmp(3, line, tag[0]);
    wait_quiet("REQ queue drained after an overrun");
    closed_loop(0);

    // HEADER_OVERRUN on an SNP queue waiting for BISnp credits
    host = 7;
    dev = 1;
    ldid = ldid_for(host, dev);
    auto_respond = 1;
    withhold[host][1] = 1;
    for (int i = 0; i < 8; i++) void'(send_snp(dev, random_line(dev, ldid), ldid));
    wait_received(host, 1, received[host][1] + 8, "BISnp credits used up");
    for (int i = 0; i < 4; i++) void'(send_snp(dev, random_line(dev, ldid), ldid));
    wait_cycles(60);
    wait_credits(8 + dev, 1, 0, "SNP queue waiting for credits");
    send_blind[8 + dev][1] = 1;
    void'(send_snp(dev, random_line(dev, ldid), ldid));
    wait_cycles(30);
    check_errors("HEADER_OVERRUN on SNP");
    withhold[host][1] = 0;
    wait_quiet("SNP queue drained after an overrun");
    auto_respond = 0;
    check_counters("errors", 1);
    check_errors("errors");

    // the bank errors complete the set
    send_rsp(0, random_line(0, 0), 12'h55, 0, 0);
    expect_error("UNEXPECTED_RSP", UNEXPECTED_RSP, 0);
    send_cmp(0, random_line(0, 0), 12'h56);
    expect_error("UNEXPECTED_CMP", UNEXPECTED_CMP, 8);

    // W1C: all nine bits set; clear them one at a time
    reg_expect(REG_ERROR_STATUS, 32'h1FF, "every kind seen");
    reg_write(REG_ERROR_STATUS, 32'h0);
    reg_expect(REG_ERROR_STATUS, 32'h1FF, "W1C write of zeros");
    for (int k = 0; k < NUM_KINDS; k++) begin
      reg_write(REG_ERROR_STATUS, 32'h1 << k);
      reg_expect(REG_ERROR_STATUS, 32'h1FF & ~((32'h2 << k) - 1), "W1C of one bit");
    end
    reg_write(REG_ERROR_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_ERROR_STATUS, 32'h0, "W1C of a clear register");
    check_counters("errors after W1C", 1);
    every_link_errors();
    every_counter_overflow();
    every_bank_errors();
    every_route_mismatch();
    check_counters("errors on every link and bank", 1);
    check_errors("errors on every link and bank");
  endtask

  // ==========================================================================
  // credits: egress counters at zero and 15, ingress queues full, LINK_ENABLE
  // ==========================================================================
  task automatic check_pulse_train(int link, int cls, int count, string what);
    if (pulse_log[link][cls].size() != count)
      fail($sformatf("%s: %0d credit pulses on link %0d class %0d, expected %0d", what,
                     pulse_log[link][cls].size(), link, cls, count));
    for (int i = 1; i < count; i++)
      if (pulse_log[link][cls][i] != pulse_log[link][cls][i - 1] + 1)
        fail($sformatf("%s: withheld credits of link %0d class %0d not returned one a cycle", what, link, cls));
  endtask

  task automatic test_credits();
    bit [33:0] line;
    bit [33:0] lines [16];
    bit [11:0] tag;
    bit [11:0] bitag;
    int        ldid;
    int        earlier;
    int        count;
    default_partners();
    initial_credits[5][0] = 0;
    initial_credits[6][1] = 0;
    initial_credits[8 + 3][0] = 0;
    initial_credits[2][0] = 15;
    initial_credits[2][1] = 15;
    initial_credits[8 + 4][0] = 15;
    bring_up(1);
    program_routes();

    // egress counters at zero hold their class only
    line = random_line(0, ldid_for(5, 0));
    tag = send_req(5, line, 0);
    expect_silence(100, "ANS credit at zero");
    give_credits(5, 0, 1);
    expect_seen(5, 0, OP_GO, line, tag, "GO after the first ANS credit");
    send_cmp(0, line, tag);
    ldid = ldid_for(6, 1);
    line = random_line(1, ldid);
    bitag = send_snp(1, line, ldid);
    expect_silence(100, "SNP credit at zero");
    give_credits(6, 1, 1);
    expect_seen(6, 1, 4'h0, line, bitag, "BISnp after the first SNP credit");
    answer_snoop(6, line, bitag);
    expect_seen(8 + 1, 0, 4'h0, line, bitag, "BIRsp of the late BISnp");
    ldid = ldid_for(0, 3);
    line = random_line(3, ldid);
    bitag = send_snp(3, line, ldid);
    expect_seen(0, 1, 4'h0, line, bitag, "BISnp from a device without BIRsp credits");
    answer_snoop(0, line, bitag);
    expect_silence(100, "BIRsp credit at zero");
    give_credits(8 + 3, 0, 1);
    expect_seen(8 + 3, 0, 4'h0, line, bitag, "BIRsp after the first credit");
    wait_quiet("egress at zero");

    // egress counters at 15: exactly 15 headers leave on the partner's credits
    closed_loop(1);
    withhold[2][0] = 1;
    earlier = received[2][0];
    for (int i = 0; i < 16; i++) begin
      lines[i] = random_line(i % 8, ldid_for(2, i % 8));
      void'(send_req(2, lines[i], i % 8));
    end
    wait_received(2, 0, earlier + 15, "15 ANS credits");
    wait_cycles(100);
    if (received[2][0] != earlier + 15) fail("ANS counter at 15 let a sixteenth answer through");
    withhold[2][0] = 0;
    wait_received(2, 0, earlier + 16, "ANS credit returned");
    wait_quiet("ANS at 15");

    withhold[2][1] = 1;
    earlier = received[2][1];
    for (int i = 0; i < 16; i++) begin
      ldid = ldid_for(2, i % 8);
      void'(send_snp(i % 8, random_line(i % 8, ldid), ldid));
    end
    wait_received(2, 1, earlier + 15, "15 SNP credits");
    wait_cycles(100);
    if (received[2][1] != earlier + 15) fail("SNP counter at 15 let a sixteenth BISnp through");
    withhold[2][1] = 0;
    wait_received(2, 1, earlier + 16, "SNP credit returned");
    wait_quiet("SNP at 15");

    withhold[8 + 4][0] = 1;
    earlier = received[8 + 4][0];
    for (int i = 0; i < 16; i++) void'(send_snp(4, random_line(4, i), i));
    wait_received(8 + 4, 0, earlier + 15, "15 BIRsp credits");
    wait_cycles(100);
    if (received[8 + 4][0] != earlier + 15) fail("BIRsp counter at 15 let a sixteenth BIRsp through");
    withhold[8 + 4][0] = 0;
    wait_received(8 + 4, 0, earlier + 16, "BIRsp credit returned");
    wait_quiet("BIRsp at 15");

    // every ingress class of every link takes four headers back to back
    for (int h = 0; h < 8; h++)
      for (int i = 0; i < 4; i++) void'(send_req(h, random_line(i, ldid_for(h, i)), i));
    for (int d = 0; d < 8; d++)
      for (int i = 0; i < 4; i++) void'(send_snp(d, random_line(d, i), i));
    wait_quiet("ingress queues full");
    closed_loop(0);
    one_host_flood();
    seen.delete();
    earlier = received[0][0];
    count = received[0][1];
    for (int i = 0; i < 4; i++) begin
      lines[i] = random_line(0, ldid_for(0, 0));
      void'(send_req(0, lines[i], 0));
      ldid = ldid_for(0, 1);
      lines[4 + i] = random_line(1, ldid);
      void'(send_snp(1, lines[4 + i], ldid));
    end
    wait_received(0, 0, earlier + 4, "GO for a full CMP queue");
    wait_received(0, 1, count + 4, "BISnp for a full RSP queue");
    wait_quiet("answers collected");
    foreach (seen[i]) begin
      if (seen[i].link == 0 && seen[i].cls == 0) send_cmp(0, seen[i].hdr.addr, seen[i].hdr.tag);
      if (seen[i].link == 0 && seen[i].cls == 1) send_rsp(0, seen[i].hdr.addr, seen[i].hdr.tag,
                                                          int'(seen[i].hdr.ldid), int'(seen[i].hdr.port));
    end
    wait_quiet("CMP and RSP queues full");
    check_errors("credits at their limits", 0);
    if (model.error_status != 0) fail("errors while credits were at their limits");

    // LINK_ENABLE withholds ingress credits; lookups finish and egress goes on
    closed_loop(1);
    reg_write(REG_LINK_ENABLE, 32'h0000_FDFD);
    wait_cycles(10);
    foreach (pulse_log[l, c]) pulse_log[l][c].delete();
    log_pulses = 1;
    earlier = received[1][0];
    for (int i = 0; i < 4; i++) void'(send_req(1, random_line(5, ldid_for(1, 5)), 5));
    for (int i = 0; i < 4; i++) void'(send_req(0, random_line(1, ldid_for(0, 1)), 1));
    for (int i = 0; i < 4; i++) void'(send_snp(1, random_line(1, ldid_for(3, 1)), ldid_for(3, 1)));
    wait_received(1, 0, earlier + 4, "answers on a disabled link");
    wait_cycles(200);
    if (pulse_log[1][0].size() != 0 || pulse_log[9][0].size() != 0 || pulse_log[9][1].size() != 0)
      fail("a disabled link returned ingress credits");
    if (credits[1][0] != 0 || credits[9][0] != 0 || credits[9][1] != 0) fail("disabled links hold credits");
    reg_write(REG_LINK_ENABLE, 32'h0000_FFFF);
    wait_cycles(40);
    check_pulse_train(1, 0, 4, "host link 1 enabled again");
    check_pulse_train(9, 0, 4, "device link 1 enabled again");
    check_pulse_train(9, 1, 4, "device link 1 enabled again");
    log_pulses = 0;
    wait_quiet("LINK_ENABLE");

    // case 4 with the host's credit at every position of the reservation rotation
    closed_loop(0);
    reserve_sweep();

    // Blk forms of one device link to two hosts
`ifdef BIR_BLOCK_BI
    blk_forms_two_hosts();
`endif
    check_counters("credits");
    check_errors("credits", 0);
    if (model.error_status != 0) fail("errors in the credit test");
  endtask

  // ==========================================================================
  // backpressure: a host without answer credits, a host without BISnp credits
  // ==========================================================================
  task automatic test_backpressure();
    bit [33:0] shared [8];
    bit [33:0] fresh [8];
    bit [11:0] owner_tag [8];
    bit [11:0] waiter_tag [8];
    bit [11:0] fresh_tag [8];
    bit [33:0] line;
    bit [11:0] tag [2];
    bit [11:0] bitag;
    int        slow;
    int        quick;
    int        earlier;
    int        ldid;
    bring_up();
    program_routes();

    // host 4 takes HOLDs on lines that host 5 owns, then stops returning ANS credits
    slow = 4;
    quick = 5;
    for (int i = 0; i < 8; i++) begin
      shared[i] = random_line(i, ldid_for(quick, i));
      owner_tag[i] = send_req(quick, shared[i], i);
    end
    wait_received(quick, 0, 8, "GO for the owning host");
    withhold[slow][0] = 1;
    for (int i = 0; i < 8; i++) waiter_tag[i] = send_req(slow, shared[i], i);
    wait_received(slow, 0, 8, "HOLD for the waiting host");
    for (int i = 0; i < 8; i++) begin
      fresh[i] = random_line(i, ldid_for(slow, i));
      fresh_tag[i] = send_req(slow, fresh[i], i);
    end
    for (int i = 0; i < 8; i++) send_cmp(i, shared[i], owner_tag[i]);
    wait_cycles(300);
    if (received[slow][0] != 8) fail("answers left for a host without ANS credits");

    // the host returns credits slowly; every release and GO must arrive
    closed_loop(1);
    return_min = 15;
    return_max = 25;
    withhold[slow][0] = 0;
    for (int i = 0; i < 8; i++) begin
      expect_seen(slow, 0, OP_RELEASE, shared[i], waiter_tag[i], "release to a slow host", 2000);
      expect_seen(slow, 0, OP_GO, fresh[i], fresh_tag[i], "GO to a slow host", 2000);
    end
    return_min = 1;
    return_max = 3;
    wait_quiet("answers to a slow host");

    // host 6 withholds BISnp credits while it answers; BIRsp and CMP keep moving
    slow = 6;
    withhold[slow][1] = 1;
    earlier = 0;
    for (int d = 0; d < 4; d++) earlier += received[8 + d][0];
    for (int d = 0; d < 4; d++) begin
      ldid = ldid_for(slow, d);
      for (int j = 0; j < 3; j++) void'(send_snp(d, random_line(d, ldid), ldid));
    end
    wait_received(slow, 1, received[slow][1] + 8, "BISnp up to the credit count");
    begin
      int waited;
      int total;
      waited = 0;
      do begin
        wait_cycles(1);
        total = 0;
        for (int d = 0; d < 4; d++) total += received[8 + d][0];
        waited++;
        if (waited > 400) fail("BIRsp stalled behind withheld BISnp credits");
      end while (total < earlier + 8);
    end
    closed_loop(0);
    auto_respond = 1;
    line = random_line(0, ldid_for(7, 0));
    tag[0] = send_req(7, line, 0);
    expect_seen(7, 0, OP_GO, line, tag[0], "GO while BISnp credits are withheld");
    tag[1] = send_req(7, line, 0);
    expect_seen(7, 0, OP_HOLD, line, tag[1], "HOLD while BISnp credits are withheld");
    send_cmp(0, line, tag[0]);
    expect_seen(7, 0, OP_RELEASE, line, tag[1], "CMP passes SNP lookups that wait for credits");
    send_cmp(0, line, tag[1]);
    ldid = ldid_for(1, 0);
    line = random_line(0, ldid);
    bitag = send_snp(0, line, ldid);
    expect_seen(1, 1, 4'h0, line, bitag, "BISnp to another host passes", 300);
    withhold[slow][1] = 0;
    closed_loop(1);
    wait_quiet("BISnp credits returned");
    closed_loop(0);
    case_no_reserve();
    case_reserve_any();
    for (int bank = 0; bank < 8; bank++) case_result_room(bank);
    for (int bank = 0; bank < 8; bank++) snoop_answer_race(bank);
    for (int link = 0; link < 8; link++) begin
      fairness_host(link, 80);
      fairness_device(link, (link + 5) % 8, 80);
    end
    check_counters("backpressure");
    check_errors("backpressure", 0);
    if (model.error_status != 0) fail("errors under back-pressure");
  endtask

  // ==========================================================================
  // routing: every route entry, and a host that owns two LDs of one device
  // ==========================================================================
  task automatic test_routing();
    ahb_t      list [$];
    bit [33:0] line [3];
    bit [11:0] tag [2];
    bit [11:0] bitag [4];
    bring_up();

    // every entry steers its own BISnp
    for (int i = 0; i < 128; i++) list.push_back(xfer(1, REG_ROUTE + 16'(4 * i), 32'h8000_0000 | ((i * 5 + 3) & 7)));
    ahb_do(list);
    foreach (list[i]) begin
      if (list[i].resp) fail("route write answered ERROR");
      note_write(list[i].addr, list[i].wdata);
    end
    auto_respond = 1;
    for (int d = 0; d < 8; d++)
      for (int l = 0; l < 16; l++) void'(send_snp(d, random_line(d, l), l));
    wait_quiet("every route entry", 6000);
    auto_respond = 0;

    // host 3 owns LDs 2 and 10 of device 1; held BISnps keep their own LD-ID
    program_routes();
    seen.delete();
    line[0] = random_line(1, 2);
    line[1] = random_line(1, 10);
    tag[0] = send_req(3, line[0], 1);
    tag[1] = send_req(3, line[1], 1);
    expect_seen(3, 0, OP_GO, line[0], tag[0], "REQ for LD 2");
    expect_seen(3, 0, OP_GO, line[1], tag[1], "REQ for LD 10");
    bitag[0] = send_snp(1, line[0], 10, 4'h8);
    bitag[1] = send_snp(1, line[1], 2, 4'hA);
    expect_silence(60, "BISnps held on requests");
    send_cmp(1, line[0], tag[0]);
    send_cmp(1, line[1], tag[1]);
    expect_seen(3, 1, 4'h8, line[0], bitag[0], "held BISnp for LD 10");
    expect_seen(3, 1, 4'hA, line[1], bitag[1], "held BISnp for LD 2");
    foreach (seen[i]) begin
      if (seen[i].link == 3 && seen[i].cls == 1) begin
        if (seen[i].hdr.addr == line[0] && seen[i].hdr.ldid != 10) fail("held BISnp lost its LD-ID 10");
        if (seen[i].hdr.addr == line[1] && seen[i].hdr.ldid != 2) fail("held BISnp lost its LD-ID 2");
      end
    end
    answer_snoop(3, line[0], bitag[0]);
    answer_snoop(3, line[1], bitag[1]);
    expect_seen(8 + 1, 0, 4'h0, line[0], bitag[0], "BIRsp for LD 10");
    expect_seen(8 + 1, 0, 4'h0, line[1], bitag[1], "BIRsp for LD 2");

    // an SNP waiter on an SNP entry of the other LD
    line[2] = random_line(1, 2);
    bitag[2] = send_snp(1, line[2], 2, 4'h9);
    expect_seen(3, 1, 4'h9, line[2], bitag[2], "BISnp for LD 2");
    bitag[3] = send_snp(1, line[2], 10, 4'hA);
    expect_silence(60, "BISnp for LD 10 held on LD 2");
    answer_snoop(3, line[2], bitag[2]);
    expect_seen(3, 1, 4'hA, line[2], bitag[3], "held BISnp for LD 10 forwarded");
    answer_snoop(3, line[2], bitag[3]);
    wait_quiet("two LDs of one device");

    // a rewritten entry steers the next BISnp
    reg_write(REG_ROUTE + 16'(4 * (16 * 2 + 4)), 32'h8000_0007);
    line[0] = random_line(2, 4);
    bitag[0] = send_snp(2, line[0], 4);
    expect_seen(7, 1, 4'h0, line[0], bitag[0], "BISnp on a rewritten route");
    answer_snoop(7, line[0], bitag[0]);
    wait_quiet("rewritten route");
    check_counters("routing");
    check_errors("routing", 0);
    if (model.error_status != 0) fail("errors in the routing test");
  endtask

  // ==========================================================================
  // registers: reset values, access types, counters, AHB responses
  // ==========================================================================
  function automatic bit mapped(bit [15:0] addr);
    if (addr <= 16'h014) return 1;
    if (addr >= 16'h020 && addr <= 16'h030) return 1;
    if (addr >= REG_ROUTE && addr < REG_ROUTE + 16'h200) return 1;
    return 0;
  endfunction

  task automatic test_registers();
    ahb_t      list [$];
    bit [31:0] value;
    bit [31:0] cycles [3];
    bit [31:0] lookups [3];
    bit [31:0] retries [3];
    bit [31:0] replays [3];
    longint    at [3];
    bit [31:0] pattern [128];
    bit        resp;
    bring_up();

    // reset values
    reg_expect(REG_CONTROL, 32'h0, "CONTROL reset");
    reg_expect(REG_LINK_ENABLE, 32'h0000_FFFF, "LINK_ENABLE reset");
    reg_expect(REG_STATUS, 32'h1, "STATUS after the walk");
    reg_expect(REG_ERROR_STATUS, 32'h0, "ERROR_STATUS reset");
    reg_expect(REG_ERROR_INFO, 32'h0, "ERROR_INFO reset");
    reg_expect(REG_CYCLE_COUNT, 32'h0, "CYCLE_COUNT reset");
    reg_expect(REG_LOOKUP_COUNT, 32'h0, "LOOKUP_COUNT reset");
    reg_expect(REG_RETRY_COUNT, 32'h0, "RETRY_COUNT reset");
    reg_expect(REG_REPLAY_COUNT, 32'h0, "REPLAY_COUNT reset");
    reg_expect(REG_ERROR_COUNT, 32'h0, "ERROR_COUNT reset");
    list.delete();
    for (int i = 0; i < 128; i++) list.push_back(xfer(0, REG_ROUTE + 16'(4 * i)));
    ahb_do(list);
    foreach (list[i]) if (list[i].resp || list[i].rdata != 0) fail($sformatf("ROUTE[%0d] reset reads %h", i, list[i].rdata));

    // read-write bits, with every other bit written as 1
    reg_write(REG_CONTROL, 32'hFFFF_FCFF);
    reg_expect(REG_CONTROL, 32'h3, "CONTROL written with ones");
    reg_write(REG_CONTROL, 32'h0000_0001);
    reg_expect(REG_CONTROL, 32'h1, "CONTROL SLICE_ID 1");
    reg_write(REG_CONTROL, 32'h0);
    reg_write(REG_LINK_ENABLE, 32'hFFFF_FFFF);
    reg_expect(REG_LINK_ENABLE, 32'h0000_FFFF, "LINK_ENABLE written with ones");
    reg_write(REG_LINK_ENABLE, 32'h1234_A5C3);
    reg_expect(REG_LINK_ENABLE, 32'h0000_A5C3, "LINK_ENABLE pattern");
    reg_write(REG_LINK_ENABLE, 32'h0000_5A3C);
    reg_expect(REG_LINK_ENABLE, 32'h0000_5A3C, "LINK_ENABLE inverse pattern");
    reg_write(REG_LINK_ENABLE, 32'h0000_FFFF);
    for (int pass = 0; pass < 2; pass++) begin
      list.delete();
      for (int i = 0; i < 128; i++) begin
        pattern[i] = {$urandom} ;
        pattern[i][31] = 1'((i + pass) % 2);
        list.push_back(xfer(1, REG_ROUTE + 16'(4 * i), pattern[i]));
      end
      ahb_do(list);
      foreach (list[i]) if (list[i].resp) fail("ROUTE write answered ERROR");
      list.delete();
      for (int i = 0; i < 128; i++) list.push_back(xfer(0, REG_ROUTE + 16'(4 * i)));
      ahb_do(list);
      foreach (list[i])
        if (list[i].resp || list[i].rdata != (pattern[i] & 32'h8000_0007))
          fail($sformatf("ROUTE[%0d] reads %h after writing %h", i, list[i].rdata, pattern[i]));
    end

    // read-only registers ignore writes
    reg_read(REG_ID, value);
    foreach (pattern[i]) pattern[i] = 0;
    begin
      bit [15:0] read_only [8] = '{REG_ID, REG_STATUS, REG_ERROR_INFO, REG_CYCLE_COUNT, REG_LOOKUP_COUNT,
                                   REG_RETRY_COUNT, REG_REPLAY_COUNT, REG_ERROR_COUNT};
      bit [31:0] earlier [8];
      foreach (read_only[i]) reg_read(read_only[i], earlier[i]);
      foreach (read_only[i]) reg_write(read_only[i], 32'hFFFF_FFFF);
      foreach (read_only[i]) reg_expect(read_only[i], earlier[i], "read-only register after a write");
      foreach (read_only[i]) reg_write(read_only[i], 32'h0);
      foreach (read_only[i]) reg_expect(read_only[i], earlier[i], "read-only register after a write of zeros");
    end

    // W1C and ERROR_INFO with two error kinds
    program_routes();
    send_raw(0, 0, make_hdr(4'h7, random_line(0, 0), 12'h1, 4'd0, 0));
    expect_error("BAD_OPCODE for W1C", BAD_OPCODE, 0);
    send_raw(8 + 3, 0, make_hdr(OP_CMP, force_slice(random_line(3, 0), 2'd3), 12'h2, 4'd0, 3));
    expect_error("MISROUTED for W1C", MISROUTED, 11);
    reg_expect(REG_ERROR_STATUS, 32'h30, "two sticky bits");
    reg_write(REG_ERROR_STATUS, 32'h0000_FE0F);
    reg_expect(REG_ERROR_STATUS, 32'h30, "W1C of bits that are clear");
    reg_write(REG_ERROR_STATUS, 32'h20);
    reg_expect(REG_ERROR_STATUS, 32'h10, "W1C of BAD_OPCODE");
    reg_expect(REG_ERROR_INFO, 32'h0000_040B, "ERROR_INFO keeps the last error");
    reg_write(REG_ERROR_STATUS, 32'h10);
    reg_expect(REG_ERROR_STATUS, 32'h0, "W1C of MISROUTED");

    // counters: traffic, then snapshots, CLEAR and both together
    closed_loop(1);
    for (int h = 0; h < 8; h++)
      for (int i = 0; i < 6; i++) void'(send_req(h, random_line(i, ldid_for(h, i)), i));
    wait_quiet("counter traffic");
    check_counters("counters after traffic");
    snapshot_read(cycles[0], lookups[0], retries[0], replays[0], at[0]);
    if (int'(cycles[0]) - int'(at[0] - rise_cycle) > 16 || int'(at[0] - rise_cycle) - int'(cycles[0]) > 16)
      fail($sformatf("CYCLE_COUNT %0d at a snapshot %0d cycles after the walk", cycles[0], at[0] - rise_cycle));
    if (lookups[0] != 96 + retries[0]) fail($sformatf("LOOKUP_COUNT %0d for 96 lookups and %0d retries", lookups[0], retries[0]));
    reg_expect(REG_ERROR_COUNT, 32'd2, "ERROR_COUNT after two errors");
    wait_cycles(500);
    reg_expect(REG_CYCLE_COUNT, cycles[0], "CYCLE_COUNT holds between snapshots");
    reg_write(REG_CONTROL, 32'h200);
    at[1] = cycle;
    reg_expect(REG_CONTROL, 32'h0, "CLEAR reads 0");
    reg_expect(REG_LOOKUP_COUNT, lookups[0], "CLEAR leaves the snapshot");
    model.clear_counts();
    reg_write(REG_CONTROL, 32'h300);
    value = 32'(cycle - at[1]);
    at[1] = cycle;
    reg_read(REG_CYCLE_COUNT, cycles[1]);
    reg_expect(REG_LOOKUP_COUNT, 32'h0, "snapshot with CLEAR after a CLEAR");
    if (int'(cycles[1]) - int'(value) > 12 || int'(value) - int'(cycles[1]) > 12)
      fail($sformatf("CYCLE_COUNT %0d for %0d cycles between a CLEAR and a snapshot", cycles[1], value));
    for (int i = 0; i < 4; i++) void'(send_req(2, random_line(i, ldid_for(2, i)), i));
    wait_quiet("counter traffic after CLEAR");
    snapshot_read(cycles[2], lookups[2], retries[2], replays[2], at[2]);
    if (lookups[2] != 8 + retries[2]) fail($sformatf("LOOKUP_COUNT %0d after a CLEAR and 8 lookups", lookups[2]));
    if (int'(cycles[2]) - int'(at[2] - at[1]) > 12 || int'(at[2] - at[1]) - int'(cycles[2]) > 12)
      fail($sformatf("CYCLE_COUNT %0d for %0d cycles since the snapshot with CLEAR", cycles[2], at[2] - at[1]));
    reg_write(REG_CONTROL, 32'h300);
    reg_expect(REG_LOOKUP_COUNT, lookups[2], "snapshot with CLEAR takes the values before the clear");
    model.clear_counts();
    check_counters("counters after clear");

    // bad sizes, unaligned addresses and unmapped addresses answer ERROR
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      reg_expect_error(0, REG_CONTROL, 3'(size), "transfer size");
      reg_expect_error(1, REG_ROUTE + 16'h14, 3'(size), "transfer size");
    end
    for (int offset = 1; offset < 4; offset++) begin
      reg_expect_error(0, REG_ROUTE + 16'h14 + 16'(offset), 3'd2, "unaligned address");
      reg_expect_error(1, REG_ROUTE + 16'h14 + 16'(offset), 3'd2, "unaligned address");
      reg_expect_error(1, REG_ROUTE + 16'h14 + 16'(offset), 3'd0, "unaligned byte");
    end
    reg_expect(REG_ROUTE + 16'h14, 32'h8000_0000 | route_host(0, 5), "route entry after refused writes");
    reg_expect(REG_CONTROL, 32'h0, "CONTROL after refused writes");
    list.delete();
    for (int a = 0; a < 16'h800; a += 4) list.push_back(xfer(0, 16'(a)));
    for (int a = 0; a < 16'h800; a += 4) if (!mapped(16'(a))) list.push_back(xfer(1, 16'(a), 32'hFFFF_FFFF));
    for (int k = 0; k < 5; k++) begin
      bit [15:0] high [5] = '{16'h0800, 16'h1000, 16'h4400, 16'h8004, 16'hFFFC};
      list.push_back(xfer(0, high[k]));
      list.push_back(xfer(1, high[k], 32'hFFFF_FFFF));
    end
    ahb_do(list);
    foreach (list[i]) begin
      if (list[i].resp == mapped(list[i].addr) && list[i].addr < 16'h800)
        fail($sformatf("address %h answered %s", list[i].addr, list[i].resp ? "ERROR" : "OKAY"));
      if (list[i].addr >= 16'h800 && !list[i].resp) fail($sformatf("address %h answered OKAY", list[i].addr));
    end
    reg_expect(REG_CONTROL, 32'h0, "CONTROL after unmapped writes");
    reg_expect(REG_LINK_ENABLE, 32'h0000_FFFF, "LINK_ENABLE after unmapped writes");
    reg_expect(REG_ROUTE, 32'h8000_0000 | route_host(0, 0), "ROUTE[0] after unmapped writes");

    // not selected, IDLE and BUSY transfers do nothing
    list.delete();
    list.push_back(xfer(1, REG_ROUTE + 16'h8, 32'h0, 3'd2, 2'b10, 0));
    list.push_back(xfer(1, REG_ROUTE + 16'h8, 32'h0, 3'd2, 2'b00, 1));
    list.push_back(xfer(1, REG_ROUTE + 16'h8, 32'h0, 3'd2, 2'b01, 1));
    list.push_back(xfer(0, REG_ROUTE + 16'h8));
    ahb_do(list);
    if (list[3].rdata != (32'h8000_0000 | route_host(0, 2))) fail("an unselected or idle write landed");

    // a selected transfer is not taken while hready is low
    @(negedge ahb_hclk);
    hready_override = 1;
    hready_value = 0;
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1;
    ahb_hsize = 3'd2;
    ahb_haddr = REG_ROUTE + 16'hC;
    repeat (4) @(negedge ahb_hclk);
    ahb_idle_address();
    hready_value = 1;
    @(negedge ahb_hclk);
    #(SETTLE);
    if (!ahb_hreadyout || ahb_hresp) fail("slave responded to a transfer offered while hready was low");
    hready_override = 0;
    reg_expect(REG_ROUTE + 16'hC, 32'h8000_0000 | route_host(0, 3), "write offered while hready was low");

    // back-to-back transfers with SEQ addresses and wait states
    list.delete();
    for (int i = 0; i < 8; i++) list.push_back(xfer(1, REG_ROUTE + 16'h100 + 16'(4 * i), 32'h8000_0000 | (7 - i),
                                                    3'd2, i == 0 ? 2'b10 : 2'b11));
    for (int i = 0; i < 8; i++) list.push_back(xfer(0, REG_ROUTE + 16'h100 + 16'(4 * i), 0, 3'd2,
                                                    i == 0 ? 2'b10 : 2'b11));
    list.push_back(xfer(1, 16'h018, 32'h1));
    list.push_back(xfer(0, REG_ID));
    ahb_do(list);
    for (int i = 0; i < 8; i++) begin
      if (list[i].resp || list[8 + i].resp) fail("burst transfer answered ERROR");
      if (list[8 + i].rdata != (32'h8000_0000 | (7 - i))) fail($sformatf("burst read %0d returned %h", i, list[8 + i].rdata));
    end
    if (!list[16].resp || list[17].resp || list[17].rdata[31:16] != 16'h4249) fail("ERROR inside a pipelined sequence");
    check_errors("registers");
  endtask

  // ==========================================================================
  // core_reset: reset in mid-traffic, walk, first header, AHB windows
  // ==========================================================================
  task automatic assert_core_reset();
    @(posedge ahb_hclk);
    #0.21;
    core_rst_n = 1'b0;
    #(SETTLE);
    if (host_link_up !== 8'h00 || dev_link_up !== 8'h00) fail("link_up did not fall with core_rst_n");
  endtask

  // Partners and model forget everything once the links are seen down
  task automatic forget_traffic();
    all_generators(0);
    closed_loop(0);
    auto_settle = 0;
    wait_cycles(2);
    scheduled.delete();
    for (int link = 0; link < 16; link++) partner_down(link);
    model.reset();
    link_enable = 16'hFFFF;
    seen.delete();
  endtask

  task automatic reset_window(int edge_number, bit read_at_release);
    ahb_t      at_assert [$];
    ahb_t      at_release [$];
    bit [15:0] assert_addr;
    bit [15:0] release_addr;
    bit [31:0] release_value;
    assert_addr = REG_ROUTE + 16'(4 * edge_number);
    release_addr = REG_ROUTE + 16'(4 * (32 + edge_number));
    release_value = 32'h8000_0000 | (8 - edge_number);

    assert_core_reset();
    repeat (edge_number - 1) @(negedge ahb_hclk);
    at_assert.push_back(xfer(1, assert_addr, 32'h8000_0000 | edge_number));
    ahb_do(at_assert);
    if (edge_number >= 4 && !at_assert[0].resp)
      fail($sformatf("write at edge %0d after core_rst_n fell answered OKAY", edge_number));
    forget_traffic();
    repeat (4) @(posedge ahb_hclk);
    reg_expect_error(0, REG_ID, 3'd2, "read while the core is in reset");
    wait_cycles(14);

    @(posedge ahb_hclk);
    #0.21;
    core_rst_n = 1'b1;
    repeat (edge_number - 1) @(negedge ahb_hclk);
    at_release.push_back(read_at_release ? xfer(0, REG_STATUS) : xfer(1, release_addr, release_value));
    ahb_do(at_release);
    if (edge_number <= 2 && !at_release[0].resp)
      fail($sformatf("transfer at edge %0d after core_rst_n rose answered OKAY", edge_number));
    if (edge_number >= 5 && at_release[0].resp)
      fail($sformatf("transfer at edge %0d after core_rst_n rose answered ERROR", edge_number));
    if (read_at_release && !at_release[0].resp && at_release[0].rdata != 0)
      fail($sformatf("STATUS reads %h during the walk", at_release[0].rdata));
    wait_link_up();
    reg_expect(assert_addr, 32'h0, "write at core reset assertion");
    if (!read_at_release)
      reg_expect(release_addr, at_release[0].resp ? 32'h0 : release_value, "write at core reset release");
    reg_expect(REG_STATUS, 32'h1, "STATUS after the walk");
  endtask

  // A core reset right after lookups: the walk leaves set 0 free. Every host
  // allocates a line in every bank, all at once, so that every bank fills
  // both read slots and ends with a held write (Microarchitecture, write
  // slot). Each line of bank b has its own tag and lies in sets 1 to 8. After
  // the reset, every host asks set 0 of every bank for the tag of each of its
  // lines, one host at a time, and every REQ must see GO: no entry from
  // before the reset is left in set 0 (Microarchitecture, reset walk).
  task automatic reset_after_allocations();
    bit [20:0] upper [8][8];
    int        dev [8][8];
    bit [11:0] tag [8][8];
    bit [33:0] line [8][8];
    for (int h = 0; h < 8; h++) begin
      for (int j = 0; j < 8; j++) begin
        int b;
        b = (h + j) % 8;
        dev[b][h] = (b + 2 * h + 1) % 8;
        upper[b][h] = owned_upper(1300 + 8 * b + h, dev[b][h], ldid_for(h, dev[b][h]));
        line[b][h] = make_line(2'd0, 3'(b), 8'(1 + h), upper[b][h]);
        tag[b][h] = send_req(h, line[b][h], dev[b][h]);
      end
    end
    for (int h = 0; h < 8; h++)
      for (int b = 0; b < 8; b++)
        expect_seen(h, 0, OP_GO, line[b][h], tag[b][h], "allocation before a core reset");
    wait_quiet("allocations before a core reset");

    assert_core_reset();
    forget_traffic();
    wait_cycles(16);
    release_core();
    program_routes();

    for (int h = 0; h < 8; h++) begin
      for (int b = 0; b < 8; b++) begin
        line[b][h] = make_line(2'd0, 3'(b), 8'd0, upper[b][h]);
        tag[b][h] = send_req(h, line[b][h], dev[b][h]);
      end
      for (int b = 0; b < 8; b++)
        expect_seen(h, 0, OP_GO, line[b][h], tag[b][h],
                    $sformatf("set 0 of bank %0d after a core reset, tag of a line allocated before it", b));
      for (int b = 0; b < 8; b++) send_cmp(dev[b][h], line[b][h], tag[b][h]);
      wait_quiet("set 0 after a core reset");
    end
    check_errors("set 0 after a core reset");
    check_counters("set 0 after a core reset", 0, 1);
  endtask

  task automatic test_core_reset();
    bit [33:0] held [8];
    bit [11:0] held_tag [8];
    int        held_dev [8];
    bit [33:0] fresh [8];
    bit [11:0] first_tag [8];
    bit [11:0] second_tag [8];
    bit [11:0] bitag;
    int        ldid;
    bring_up();
    program_routes();

    // four sets filled with live entries, and a live SNP entry
    for (int s = 0; s < 4; s++) begin
      for (int w = 0; w < 2; w++) begin
        held_dev[2 * s + w] = (s + w) % 8;
        held[2 * s + w] = set_line(s, 10 + 20 * s, w, held_dev[2 * s + w], ldid_for(s, held_dev[2 * s + w]));
        held_tag[2 * s + w] = send_req(s, held[2 * s + w], held_dev[2 * s + w]);
      end
    end
    fill_last_sets();
    ldid = ldid_for(5, 6);
    bitag = send_snp(6, random_line(6, ldid), ldid);
    wait_quiet("entries before the reset");

    // traffic, then the reset in its middle
    closed_loop(1);
    auto_settle = 1;
    all_generators(1);
    wait_cycles(300);
    junk_when_down = 1;
    assert_core_reset();
    forget_traffic();
    repeat (6) @(posedge ahb_hclk);
    reg_expect_error(0, REG_ROUTE, 3'd2, "read during a core reset");
    reg_expect_error(1, REG_ROUTE, 3'd2, "write during a core reset");
    wait_cycles(16);

    // first headers wait in the partners for the first cycle they are allowed
    for (int s = 0; s < 4; s++) begin
      first_tag[s] = send_req(s, held[2 * s], held_dev[2 * s]);
      fresh[s] = set_line(s, 10 + 20 * s, 9, held_dev[2 * s + 1], ldid_for(s, held_dev[2 * s + 1]));
      second_tag[s] = send_req(s, fresh[s], held_dev[2 * s + 1]);
    end
    for (int h = 4; h < 8; h++) begin
      bit [33:0] line;
      do line = random_line(h, ldid_for(h, h)); while (line_set(line) == 8'd255);
      first_tag[h] = send_req(h, line, h);
    end
    for (int s = 0; s < 4; s++) send_cmp(held_dev[2 * s + 1], held[2 * s + 1], held_tag[2 * s + 1]);
    release_core();
    junk_when_down = 0;
    for (int h = 0; h < 8; h++)
      if (req_sent[h][first_tag[h]] != rise_cycle + 1)
        fail($sformatf("first header of host %0d not sent in the first allowed cycle", h));
    for (int s = 0; s < 4; s++) begin
      expect_seen(s, 0, OP_GO, held[2 * s], first_tag[s], "line live before the reset");
      expect_seen(s, 0, OP_GO, fresh[s], second_tag[s], "second way of a set full before the reset");
    end
    wait_quiet("first lookups after the reset");
    check_errors("after the core reset", 0);
    if (model.error_status != 32'h2) fail("only UNEXPECTED_CMP expected after the reset");
    check_counters("after the core reset");
    reg_expect(REG_LINK_ENABLE, 32'h0000_FFFF, "LINK_ENABLE after a core reset");
    reg_expect(REG_CONTROL, 32'h0, "CONTROL after a core reset");
    reg_expect(REG_ROUTE + 16'h40, 32'h0, "ROUTE after a core reset");
    case_short_walk();
    reset_after_allocations();

    // AHB outcome at each edge after core_rst_n falls and rises
    for (int k = 1; k <= 6; k++) reset_window(k, 0);
    reset_window(3, 1);
    reset_window(5, 1);
  endtask

  // ==========================================================================
  // fabric_reset: AHB reset with a register access in flight, core unaffected
  // ==========================================================================
  ahb_t caught [$];

  task automatic test_fabric_reset();
    bit [31:0] cycles [2];
    bit [31:0] lookups [2];
    bit [31:0] retries [2];
    bit [31:0] replays [2];
    longint    at [2];
    bring_up();
    program_routes();
    reg_write(REG_LINK_ENABLE, 32'h0000_FFFF);
    closed_loop(1);
    auto_settle = 1;
    snp_ldid_limit = 8;
    all_generators(1);
    wait_cycles(300);
    snapshot_read(cycles[0], lookups[0], retries[0], replays[0], at[0]);

    for (int trial = 0; trial < 6; trial++) begin
      ahb_t      first [$];
      int        entry;
      bit [31:0] old_value;
      bit [31:0] new_value;
      bit [31:0] value;
      entry = 16 * trial + 12;
      old_value = model.route[entry];
      new_value = 32'h8000_0000 | ((old_value[2:0] + 3) % 8);
      caught.delete();
      caught.push_back((trial < 3) ? xfer(1, REG_ROUTE + 16'(4 * entry), new_value) : xfer(0, REG_ROUTE + 16'(4 * entry)));
      fork
        ahb_do(caught);
      join_none
      repeat (1 + trial % 2) @(posedge ahb_hclk);
      #0.2;
      ahb_hresetn = 1'b0;
      repeat (5) @(posedge ahb_hclk);
      #0.2;
      ahb_hresetn = 1'b1;

      // first transfer at the third edge, with the core busy
      repeat (2) @(negedge ahb_hclk);
      if (trial % 2 == 0) first.push_back(xfer(0, REG_ROUTE + 16'(4 * (16 * trial + 1))));
      else first.push_back(xfer(1, REG_ROUTE + 16'(4 * (16 * trial + 9)), 32'h8000_0000 | trial));
      ahb_do(first);
      if (first[0].resp) fail("transfer at the third edge after the fabric reset answered ERROR");
      if (trial % 2 == 0 && first[0].rdata != model.route[16 * trial + 1])
        fail($sformatf("read at the third edge returned %h", first[0].rdata));
      if (trial % 2 == 1) begin
        note_write(first[0].addr, first[0].wdata);
        reg_expect(first[0].addr, first[0].wdata, "write at the third edge after the fabric reset");
      end
      reg_read(REG_ROUTE + 16'(4 * entry), value);
      if (value != old_value && !(trial < 3 && value == new_value))
        fail($sformatf("ROUTE[%0d] reads %h after a cut transfer (old %h)", entry, value, old_value));
      model.route[entry] = value;
      reg_expect(REG_LINK_ENABLE, 32'h0000_FFFF, "LINK_ENABLE kept through a fabric reset");
      reg_expect(REG_CONTROL, 32'h0, "CONTROL kept through a fabric reset");
      wait_cycles(100);
    end

    // A master reset by the same pin leaves reset at the first edge after
    // ahb_hresetn rises, so its first address phase is sampled at the second.
    // A read and a write there must be served, and so must one at the first
    // edge, the first cycle after the reset ends.
    for (int low = 4; low <= 8; low++) begin
      for (int edge_number = 2; edge_number >= 1; edge_number--) begin
        for (int write = 0; write < 2; write++) begin
          ahb_t      offered [$];
          int        entry;
          bit [31:0] value;
          string     what;
          entry = 16 * (low - 4) + 12 + edge_number;
          what = $sformatf("at edge %0d after ahb_hresetn rose (low for %0d cycles)", edge_number, low);
          what = write ? {"write ", what} : {"read ", what};
          @(posedge ahb_hclk);
          #0.2;
          ahb_hresetn = 1'b0;
          repeat (low) @(posedge ahb_hclk);
          #0.2;
          ahb_hresetn = 1'b1;
          repeat (edge_number - 1) @(negedge ahb_hclk);
          if (write) offered.push_back(xfer(1, REG_ROUTE + 16'(4 * entry), model.route[entry] ^ 32'h0000_0005));
          else offered.push_back(xfer(0, REG_ROUTE + 16'(4 * entry)));
          ahb_do(offered);
          if (!offered[0].done || offered[0].resp) fail({what, " not answered OKAY"});
          if (write) begin
            note_write(offered[0].addr, offered[0].wdata);
            reg_read(offered[0].addr, value);
            if (value != model.route[entry])
              fail($sformatf("%s did not land: ROUTE[%0d] reads %h, written %h", what, entry, value,
                             offered[0].wdata));
          end else if (offered[0].rdata != model.route[entry]) begin
            fail($sformatf("%s returned %h, ROUTE[%0d] holds %h", what, offered[0].rdata, entry, model.route[entry]));
          end
          wait_cycles(40);
        end
      end
    end

    snapshot_read(cycles[1], lookups[1], retries[1], replays[1], at[1]);
    if (int'(cycles[1] - cycles[0]) - int'(at[1] - at[0]) > 12 || int'(at[1] - at[0]) - int'(cycles[1] - cycles[0]) > 12)
      fail("CYCLE_COUNT disturbed by fabric resets");
    if (lookups[1] - lookups[0] < 32'(at[1] - at[0])) fail("core traffic slowed by fabric resets");
    all_generators(0);
    wait_quiet("fabric resets", 6000);
    check_counters("fabric_reset");
    check_errors("fabric_reset", 0);
    if (model.error_status != 0) fail("errors around fabric resets");
  endtask

  // ==========================================================================
  // ordering: same-line order, classes passing retried lookups, Blk in base
  // ==========================================================================
  task automatic test_ordering();
    int        host;
    int        dev;
    int        ldid;
    bit [33:0] line;
    bit [11:0] tag [3];
    bit [11:0] bitag [2];
    bring_up();
    program_routes();
    host = 2;
    dev = 5;
    ldid = ldid_for(host, dev);

    // one link, one class, one line: verdicts in arrival order
    line = random_line(dev, ldid);
    for (int i = 0; i < 3; i++) tag[i] = send_req(host, line, dev);
    expect_seen(host, 0, OP_GO, line, tag[0], "first REQ of a line");
    expect_seen(host, 0, OP_HOLD, line, tag[1], "second REQ of a line");
    expect_silence(60, "third REQ of a line");
    send_cmp(dev, line, tag[0]);
    expect_seen(host, 0, OP_RELEASE, line, tag[1], "release in order");
    expect_seen(host, 0, OP_HOLD, line, tag[2], "third REQ waits");
    send_cmp(dev, line, tag[1]);
    expect_seen(host, 0, OP_RELEASE, line, tag[2], "third REQ released");
    send_cmp(dev, line, tag[2]);
    line = random_line(dev, ldid);
    bitag[0] = send_snp(dev, line, ldid);
    bitag[1] = send_snp(dev, line, ldid);
    expect_seen(host, 1, 4'h0, line, bitag[0], "first BISnp of a line");
    expect_silence(40, "second BISnp of a line waits");
    answer_snoop(host, line, bitag[0]);
    expect_seen(host, 1, 4'h0, line, bitag[1], "second BISnp of a line");
    answer_snoop(host, line, bitag[1]);
    wait_quiet("same-line order");

    // a CMP passes a retried BISnp of its line on the same device link
    case_device_waits(host, dev, ldid);
    case_order_across(host, dev, ldid);

    // a BIRsp passes a retried REQ of its line on the same host link
    line = random_line(dev, ldid);
    bitag[0] = send_snp(dev, line, ldid);
    expect_seen(host, 1, 4'h0, line, bitag[0], "SNP entry");
    bitag[1] = send_snp(dev, line, ldid);
    wait_cycles(30);
    tag[0] = send_req(host, line, dev);
    expect_silence(60, "REQ retried behind a held BISnp");
    answer_snoop(host, line, bitag[0]);
    expect_seen(8 + dev, 0, 4'h0, line, bitag[0], "BIRsp passed the retried REQ");
    expect_seen(host, 1, 4'h0, line, bitag[1], "held BISnp forwarded");
    expect_seen(host, 0, OP_HOLD, line, tag[0], "REQ waits on the new SNP entry");
    answer_snoop(host, line, bitag[1]);
    expect_seen(host, 0, OP_RELEASE, line, tag[0], "REQ released");
    send_cmp(dev, line, tag[0]);
    wait_quiet("BIRsp passing a retried REQ");

    // lookups for one line from two links, and REQ against SNP, in one cycle
    closed_loop(1);
    for (int i = 0; i < 8; i++) begin
      line = random_line(dev, ldid);
      void'(send_req(host, line, dev));
      void'(send_req((host + 1 + i % 7) % 8, line, dev));
      wait_quiet("two hosts on one line");
      line = random_line(dev, ldid);
      void'(send_req(host, line, dev));
      void'(send_snp(dev, line, ldid));
      wait_quiet("REQ and SNP on one line");
    end
    closed_loop(0);
    case_bypass(host, dev, ldid);
    case_issue_past(host, dev, ldid);
    cmp_through_retries();

    // Blk forms: aligned ones are BAD_LENGTH in base, unaligned ones in both revisions
    for (int len = 1; len <= 2; len++) begin
      hdr_t h;
      line = random_line(dev, ldid) & ~34'h3;
      if (!blk_revision) begin
        h = make_hdr(4'hA, line, 12'h3C0, 4'(ldid), dev);
        h.len = 2'(len);
        send_raw(8 + dev, 1, h);
        expect_error("Blk BISnp in base", BAD_LENGTH, 8 + dev);
        h = make_hdr(4'h4, line, 12'h3C1, 4'(ldid), dev);
        h.len = 2'(len);
        send_raw(host, 1, h);
        expect_error("Blk BIRsp in base", BAD_LENGTH, host);
      end
      line = line | ((len == 1) ? 34'h1 : 34'h2);
      h = make_hdr(4'h9, line, 12'h3C2, 4'(ldid), dev);
      h.len = 2'(len);
      send_raw(8 + dev, 1, h);
      expect_error("unaligned Blk BISnp", BAD_LENGTH, 8 + dev);
      h = make_hdr(4'h6, line, 12'h3C3, 4'(ldid), dev);
      h.len = 2'(len);
      send_raw(host, 1, h);
      expect_error("unaligned Blk BIRsp", BAD_LENGTH, host);
    end
    check_counters("ordering", 2);
  endtask

  // ==========================================================================
  // stress: hot sets, shared lines, partners that stall at random
  // ==========================================================================
  task automatic test_stress();
    bit [31:0] cycles [2];
    bit [31:0] lookups [2];
    bit [31:0] retries [2];
    bit [31:0] replays [2];
    longint    at [2];
    bring_up();
    program_routes();
    case_starve();
    build_hot_pool(4, 2);
    hot_percent = 60;
    keep_log = 0;
    closed_loop(1);
    auto_settle = 1;
    react_min = 1;
    react_max = 12;
    return_min = 1;
    return_max = 6;
    all_generators(1);
    snapshot_read(cycles[0], lookups[0], retries[0], replays[0], at[0]);
    for (int i = 0; i < 16; i++) begin
      int link;
      int cls;
      wait_cycles(400);
      link = $urandom_range(0, 15);
      cls = (link < 8) ? $urandom_range(0, 1) : 0;
      withhold[link][cls] = 1;
      wait_cycles(60);
      withhold[link][cls] = 0;
    end
    snapshot_read(cycles[1], lookups[1], retries[1], replays[1], at[1]);
    $display("stress: %0d lookups, %0d retries, %0d replays in %0d cycles", lookups[1] - lookups[0],
             retries[1] - retries[0], replays[1] - replays[0], cycles[1] - cycles[0]);
    if (retries[1] == retries[0]) fail("hot sets gave no retries");
    all_generators(0);
    wait_quiet("stress drain", 8000);
    check_counters("stress", 1);
    check_errors("stress", 0);
    if (model.error_status != 0) fail("protocol errors in legal traffic");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  bit started = 0;

  initial begin
    int seed;
    model = new;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    void'($value$plusargs("trace_line=%h", model.trace_line));
    void'($value$plusargs("test=%s", test_name));
    host_in_valid = '0;
    host_in_vc = '0;
    host_in_hdr = '0;
    dev_in_valid = '0;
    dev_in_vc = '0;
    dev_in_hdr = '0;
    host_out_credit = '0;
    dev_out_credit = '0;
    // every partner variable is set here, since gate-level runs start the bench
    // with random values in whatever has no initializer
    for (int link = 0; link < 16; link++) begin
      partner_down(link);
      up[link] = 0;
      turn[link] = 0;
      for (int c = 0; c < 2; c++) begin
        pulses[link][c] = 0;
        received[link][c] = 0;
        withhold[link][c] = 0;
        initial_credits[link][c] = 0;
      end
    end
    for (int i = 0; i < 8; i++) begin
      next_tag[i] = 0;
      next_bitag[i] = 0;
      gen_req[i] = 0;
      gen_snp[i] = 0;
      blocking[i] = 0;
    end
    started = 1;
  end

  // Each test is its own process, because one process holding them all made
  // a single C++ function too large to compile in reasonable time.
  initial begin wait (started); if (test_name == "workload")     begin test_workload();     finish_pass(); end end
  initial begin wait (started); if (test_name == "latency")      begin test_latency();      finish_pass(); end end
  initial begin wait (started); if (test_name == "verdicts")     begin test_verdicts();     finish_pass(); end end
  initial begin wait (started); if (test_name == "errors")       begin test_errors();       finish_pass(); end end
  initial begin wait (started); if (test_name == "credits")      begin test_credits();      finish_pass(); end end
  initial begin wait (started); if (test_name == "backpressure") begin test_backpressure(); finish_pass(); end end
  initial begin wait (started); if (test_name == "routing")      begin test_routing();      finish_pass(); end end
  initial begin wait (started); if (test_name == "registers")    begin test_registers();    finish_pass(); end end
  initial begin wait (started); if (test_name == "core_reset")   begin test_core_reset();   finish_pass(); end end
  initial begin wait (started); if (test_name == "fabric_reset") begin test_fabric_reset(); finish_pass(); end end
  initial begin wait (started); if (test_name == "ordering")     begin test_ordering();     finish_pass(); end end
  initial begin wait (started); if (test_name == "stress")       begin test_stress();       finish_pass(); end end

  initial begin
    wait (started);
    if (!(test_name inside {"workload", "latency", "verdicts", "errors", "credits", "backpressure", "routing",
                            "registers", "core_reset", "fabric_reset", "ordering", "stress"}))
      fail({"unknown test ", test_name});
  end

  // Watchdog
  initial begin
    real limit_us;
    if (!$value$plusargs("watchdog_us=%f", limit_us)) limit_us = 400.0;
    #(limit_us * 1000.0);
    fail("watchdog expired");
  end

endmodule
