// ============================================================================
// bir_bank.sv    hazard bank: two ways, verdicts, result buffer
// ============================================================================

module bir_bank
  import bir_pkg::*;
#(
  parameter int BANK_INDEX   = 0,
  parameter int NUM_BANKS    = 8,
  parameter int RESULT_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clock_gate_test,
  input  logic [1:0]   slice_id,
  output logic         walk_done,

  output logic         grant_enable,
  input  logic         grant_valid,

  input  logic         read_valid,
  input  lookup_t      read_lookup,
  input  logic [3:0]   read_link,

  output logic         report_valid,
  output logic [15:0]  report_link,
  output logic [7:0]   report_slot,
  output logic         report_final,
  output logic         report_error,
`ifdef BIR_BLOCK_BI
  output lookup_t      merge_lookup,
  output logic [3:0]   merge_link,
  output logic         merge_forward,
  output logic         merge_applied,
  output logic         merge_hit,
  output logic         merge_applies,
  output logic [1:0]   merge_occupancy,
  output logic         merge_spare,
  output logic [2:0]   merge_waiter_port,
  output logic         merge_message,
  output host_part_t   merge_host,
  output device_part_t merge_device,
  input  logic         merge_read_forward,
  input  logic         merge_push,
  input  logic [1:0]   merge_push_len,
  input  logic [1:0]   merge_push_device_len,
  input  host_part_t   merge_push_host,
  input  device_part_t merge_push_device,
  output logic [1:0]   result_device_len,
`endif

  output logic         lookup_event,
  output logic         retry_event,
  output logic         replay_event,
  output logic         error_event,
  output logic [3:0]   error_kind,
  output logic [3:0]   error_link,

  output logic [33:0]  result_addr,
  output logic [1:0]   result_len,
  output host_part_t   result_host,
  output device_part_t result_device,
  input  logic         host_taken,
  input  logic         device_taken
);

  localparam logic [1:0] PHASE_WRITE  = 2'd0;
  localparam logic [1:0] PHASE_READ_B = 2'd2;

  localparam int COUNT_WIDTH   = $clog2(RESULT_DEPTH + 1);

  function automatic logic [21:0] stored_tag(input logic spare, input logic [20:0] tag);
    return (NUM_BANKS == 8) ? {1'b0, tag} : {spare, tag};
  endfunction

  // --------------------------------------------------------------------------
  // Cadence and reset walk
  // --------------------------------------------------------------------------
  // Banks start at different phases so that grants spread over the cycles.
  logic [1:0] phase;
  logic [7:0] walk_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase     <= 2'(BANK_INDEX % 3);
      walk_set  <= '0;
      walk_done <= 1'b0;
    end else begin
      phase <= (phase == PHASE_READ_B) ? PHASE_WRITE : phase + 2'd1;
      if (!walk_done) begin
        walk_set <= walk_set + 8'd1;
        if (walk_set == 8'd255)
          walk_done <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Compare stage
  // --------------------------------------------------------------------------
  logic       lookup_valid;
  lookup_t    lookup;
  logic [3:0] lookup_link;
  logic       same_set;
  logic       lookup_clock;

  bir_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (clock_gate_test),
    .gated_clk   (lookup_clock)
  );

  always_ff @(posedge lookup_clock) begin
    lookup      <= read_lookup;
    lookup_link <= read_link;
  end

  // B compares against the held write of A when both use one set. The flag
  // is taken from registers here, so the compare cycle only sees a mux.
`ifdef BIR_BLOCK_BI
  // A forward pass takes no compare
  logic forward_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid  <= 1'b0;
      forward_valid <= 1'b0;
      same_set      <= 1'b0;
    end else begin
      lookup_valid  <= read_valid && phase != PHASE_WRITE && !merge_read_forward;
      forward_valid <= read_valid && phase != PHASE_WRITE && merge_read_forward;
      same_set      <= lookup.set == read_lookup.set;
    end
  end
`else
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      same_set     <= 1'b0;
    end else begin
      lookup_valid <= read_valid && phase != PHASE_WRITE;
      same_set     <= lookup.set == read_lookup.set;
    end
  end
`endif

  // --------------------------------------------------------------------------
  // Ways
  // --------------------------------------------------------------------------
  logic        held_valid;
  logic        held_way;
  logic [7:0]  held_set;
  entry_t      held_data;
  logic [63:0] way_read [2];
  logic [1:0]  bypass;
  entry_t      way [2];
  logic [1:0]  sram_enable;
  logic [1:0]  sram_write;
  logic [7:0]  sram_address [2];
  logic [63:0] sram_data [2];

  for (genvar w = 0; w < 2; w++) begin : g_way
    bir_sram_256x64 u_sram (
      .clk          (clk),
      .chip_enable  (sram_enable[w]),
      .write_enable (sram_write[w]),
      .address      (sram_address[w]),
      .write_data   (sram_data[w]),
      .read_data    (way_read[w])
    );

    assign bypass[w] = held_valid && same_set && held_way == 1'(w);
    assign way[w]    = bypass[w] ? held_data : entry_t'(way_read[w]);
  end

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------
  logic         is_device;
  logic         is_req;
  logic         is_rsp;
  logic         is_snp;
  logic [2:0]   self_port;
  logic [1:0]   hit;
  logic [1:0]   vacant;
  entry_t       changed [2];
  logic [2:0]   way_host [2];
  logic [1:0]   applies;
  logic [1:0]   match_occupancy;
  waiter_t      match_waiter;
  logic [2:0]   match_source;
  logic         match_applies;
  logic         preferred_way;
  logic [2:0]   entry_host;
  entry_t       allocated;
  waiter_t      new_waiter;

  logic         verdict_write;
  logic         verdict_way;
  logic         held_way_next;
  entry_t       verdict_entry;
  logic         verdict_retry;
  logic         verdict_message;
  logic         verdict_error;
  logic [3:0]   verdict_error_kind;
  host_part_t   verdict_host;
  device_part_t verdict_device;

  assign is_device = lookup_link[3];
  assign is_req    = !is_device && !lookup.entry[2];
  assign is_rsp    = !is_device &&  lookup.entry[2];
  assign is_snp    =  is_device &&  lookup.entry[2];
  assign self_port = lookup_link[2:0];

  // The held entry is compared on its own, early, so the bypass selects a
  // hit instead of delaying the SRAM data before the compare.
  logic   held_vacant;
  logic   held_hit;
  entry_t read_entry [2];

  assign held_vacant = held_data.occupancy == ENTRY_FREE;
  assign held_hit    = !held_vacant && stored_tag(held_data.spare, held_data.tag) == lookup.tag;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      read_entry[w] = entry_t'(way_read[w]);
      vacant[w]     = bypass[w] ? held_vacant : read_entry[w].occupancy == ENTRY_FREE;
      hit[w]        = bypass[w] ? held_hit :
                      read_entry[w].occupancy != ENTRY_FREE &&
                      stored_tag(read_entry[w].spare, read_entry[w].tag) == lookup.tag;
    end
  end

  assign match_occupancy = hit[0] ? way[0].occupancy : way[1].occupancy;
  assign match_waiter    = hit[0] ? way[0].waiter : way[1].waiter;
  assign match_source    = hit[0] ? way[0].source : way[1].source;
  assign entry_host      = hit[0] ? way_host[0] : way_host[1];
  assign match_applies   = |(hit & applies);


  // Entries are placed by tag bit 0, so a retiring lookup mostly finds its
  // entry in the way that its tag predicts. A avoids the way that a retiring
  // B in another set is predicted to write, and B avoids the held way. A's
  // choice reads the crossbar, so it only feeds the held write and stays off
  // the replay and write path of B.
  logic next_retires;
  logic next_way;

  logic preferred_way_a;

  assign next_retires    = read_valid && (read_link[3] ^ read_lookup.entry[2]) &&
                           read_lookup.set != lookup.set;
  assign next_way        = read_lookup.tag[0];
  assign preferred_way   = held_valid ? !held_way : lookup.tag[0];
  assign preferred_way_a = next_retires ? !next_way : lookup.tag[0];

  // New entry
  always_comb begin
    allocated             = '0;
    allocated.occupancy   = ENTRY_ALONE;
    allocated.kind        = is_snp ? KIND_SNP : KIND_REQ;
    allocated.tag         = lookup.tag[20:0];
`ifdef BIR_BLOCK_BI
    allocated.spare       = lookup.form != FORM_NONE;
`else
    allocated.spare       = (NUM_BANKS == 8) ? 1'b0 : lookup.tag[21];
`endif
    allocated.id          = lookup.id;
    allocated.source      = self_port;
    allocated.destination = lookup.port;
  end

  // Waiter of a REQ or an SNP lookup
  always_comb begin
    new_waiter      = '0;
    new_waiter.port = self_port;
    new_waiter.tag  = lookup.id;
    if (is_snp) begin
      new_waiter.opcode = lookup.opcode;
      new_waiter.extra  = lookup.ldid;
    end else begin
      new_waiter.extra  = {1'b0, lookup.port};
    end
  end

  // Each way's entry as the lookup would leave it on a hit there, built
  // beside the tag compare so that the hit only selects it at the end. A hit
  // that takes no write (retry or protocol error) leaves the entry as read,
  // so writing it back is harmless.
  // Whether the lookup changes an entry that it hits. The held entry is
  // judged on its own, as for the hit.
  function automatic logic entry_applies(input logic [1:0] occupancy, input logic kind,
                                         input logic [11:0] id, input logic [2:0] source,
                                         input logic [2:0] destination);
    logic [2:0] host;
    host = (kind == KIND_SNP) ? destination : source;
    if (is_req || is_snp)
      return occupancy == ENTRY_ALONE && !(is_snp && host != lookup.port);
    if (is_rsp)
      return kind == KIND_SNP && id == lookup.id;
    return kind == KIND_REQ && id == lookup.id && destination == self_port;
  endfunction

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      way_host[w] = (way[w].kind == KIND_SNP) ? way[w].destination : way[w].source;
      applies[w]  = bypass[w] ? entry_applies(held_data.occupancy, held_data.kind, held_data.id,
                                              held_data.source, held_data.destination)
                              : entry_applies(read_entry[w].occupancy, read_entry[w].kind,
                                              read_entry[w].id, read_entry[w].source,
                                              read_entry[w].destination);

      changed[w] = way[w];
      if (is_req || is_snp) begin
        changed[w].occupancy = is_snp ? ENTRY_SNP_WAITER : ENTRY_REQ_WAITER;
        changed[w].waiter    = new_waiter;
`ifdef BIR_BLOCK_BI
        // The spare bit follows the SNP waiter, whose promotion must know
        // whether it belongs to a form
        if (is_snp)
          changed[w].spare = lookup.form != FORM_NONE;
`endif
      end else begin
        changed[w].occupancy = ENTRY_ALONE;
        changed[w].waiter    = '0;
        changed[w].id        = way[w].waiter.tag;
        changed[w].source    = way[w].waiter.port;
        if (way[w].occupancy == ENTRY_SNP_WAITER) begin
          changed[w].kind        = KIND_SNP;
          changed[w].destination = way_host[w];
        end else begin
          changed[w].kind        = KIND_REQ;
          changed[w].destination = way[w].waiter.extra[2:0];
        end
        if (way[w].occupancy == ENTRY_ALONE)
          changed[w] = '0;
      end
      if (!applies[w])
        changed[w] = way[w];
    end
  end

  always_comb begin
    verdict_write      = 1'b0;
    verdict_way        = hit[1] && !hit[0];
    held_way_next      = hit[1] && !hit[0];
    verdict_entry      = hit[0] ? changed[0] : changed[1];
    verdict_retry      = 1'b0;
    verdict_message    = 1'b0;
    verdict_error      = 1'b0;
    verdict_error_kind = ERR_UNEXPECTED_RSP;
    verdict_host       = '0;
    verdict_device     = '0;

    if (is_req || is_snp) begin
      if (|hit) begin
        if (match_applies) begin
          verdict_write = 1'b1;
          if (is_req) begin
            verdict_message             = 1'b1;
            verdict_host.links          = 8'(1) << self_port;
            verdict_host.fields.opcode  = OP_HOLD[1:0];
            verdict_host.fields.tag     = lookup.id;
            verdict_host.fields.port    = lookup.port;
          end
        end else if (is_snp && entry_host != lookup.port) begin
          verdict_error      = 1'b1;
          verdict_error_kind = ERR_ROUTE_MISMATCH;
        end else begin
          verdict_retry = 1'b1;
        end
      end else if (|vacant) begin
        verdict_write = 1'b1;
        verdict_way   = vacant[preferred_way] ? preferred_way : !preferred_way;
        held_way_next = vacant[preferred_way_a] ? preferred_way_a : !preferred_way_a;
        verdict_entry = allocated;
        verdict_message            = 1'b1;
        verdict_host.snoop         = is_snp;
        verdict_host.links         = 8'(1) << (is_snp ? lookup.port : self_port);
        verdict_host.fields.opcode = is_snp ? lookup.opcode : OP_GO[1:0];
        verdict_host.fields.tag    = lookup.id;
        verdict_host.fields.ldid   = is_snp ? lookup.ldid : 4'd0;
        verdict_host.fields.port   = is_snp ? self_port : lookup.port;
      end else begin
        verdict_retry = 1'b1;
      end
    end else begin
      if (match_applies) begin
        verdict_write = 1'b1;
        if (is_rsp) begin
          verdict_message              = 1'b1;
          verdict_device.links         = 8'(1) << match_source;
          verdict_device.fields.opcode = lookup.opcode;
          verdict_device.fields.tag    = lookup.id;
          verdict_device.fields.ldid   = lookup.ldid;
          verdict_device.fields.port   = self_port;
        end
        if (match_occupancy == ENTRY_REQ_WAITER) begin
          verdict_message            = 1'b1;
          verdict_host.links         = 8'(1) << match_waiter.port;
          verdict_host.fields.opcode = OP_RELEASE[1:0];
          verdict_host.fields.tag    = match_waiter.tag;
          verdict_host.fields.port   = match_waiter.extra[2:0];
        end
        if (match_occupancy == ENTRY_SNP_WAITER) begin
          verdict_message            = 1'b1;
          verdict_host.snoop         = 1'b1;
          verdict_host.links         = 8'(1) << entry_host;
          verdict_host.fields.opcode = match_waiter.opcode;
          verdict_host.fields.tag    = match_waiter.tag;
          verdict_host.fields.ldid   = match_waiter.extra;
          verdict_host.fields.port   = match_waiter.port;
        end
      end else begin
        verdict_error      = 1'b1;
        verdict_error_kind = is_rsp ? ERR_UNEXPECTED_RSP : ERR_UNEXPECTED_CMP;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write slot
  // --------------------------------------------------------------------------
  // A is held and written in the write cycle. B writes straight from its
  // verdict. B is replayed when it needs the held way in another set, and
  // also when it would allocate into the held way of its own set. With that
  // rule the write data of a way is chosen by registered flags and the hit
  // of that way alone, which keeps the loop from read data to write data short.
  logic       compare_b;
  logic       replay;
  logic       applied;
  logic [1:0] held_here;
  logic [1:0] write_b;
  logic [1:0] write_held;
  logic       held_clock;
  entry_t     fallback [2];

  assign compare_b = phase == PHASE_WRITE;

  always_comb begin
    for (int w = 0; w < 2; w++)
      held_here[w] = held_valid && held_way == 1'(w);
  end

  assign replay  = compare_b && lookup_valid && verdict_write && held_here[verdict_way] &&
                   !(same_set && hit[verdict_way]);
  assign applied = lookup_valid && !replay;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      write_b[w]    = compare_b && lookup_valid && verdict_write && !replay && verdict_way == 1'(w);
      write_held[w] = held_here[w] && !write_b[w];
    end
  end

  bir_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (phase == PHASE_READ_B && lookup_valid),
    .test_enable (clock_gate_test),
    .gated_clk   (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_way  <= held_way_next;
    held_set  <= lookup.set;
    held_data <= verdict_entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      held_valid <= 1'b0;
    else
      held_valid <= phase == PHASE_READ_B && lookup_valid && verdict_write;
  end

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      fallback[w]  = held_here[w] ? held_data : (walk_done ? allocated : '0);
      sram_data[w] = (lookup_valid && hit[w] && !(held_here[w] && !same_set)) ? changed[w] : fallback[w];
      if (!walk_done) begin
        sram_enable[w]  = 1'b1;
        sram_write[w]   = 1'b1;
        sram_address[w] = walk_set;
      end else if (compare_b) begin
        sram_enable[w]  = held_valid | lookup_valid;
        sram_write[w]   = write_b[w] | write_held[w];
        sram_address[w] = held_here[w] ? held_set : lookup.set;
      end else begin
        sram_enable[w]  = read_valid;
        sram_write[w]   = 1'b0;
        sram_address[w] = read_lookup.set;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Report and events
  // --------------------------------------------------------------------------
`ifdef BIR_BLOCK_BI
  // A forward pass is reported final and counts as no lookup
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
      lookup_event <= 1'b0;
      retry_event  <= 1'b0;
      replay_event <= 1'b0;
      error_event  <= 1'b0;
    end else begin
      report_valid <= lookup_valid || forward_valid;
      lookup_event <= applied;
      retry_event  <= applied && verdict_retry;
      replay_event <= lookup_valid && replay;
      error_event  <= applied && verdict_error;
    end
    report_link  <= 16'(1) << lookup_link;
    report_slot  <= 8'(1) << lookup.entry;
    report_final <= forward_valid || (!replay && !verdict_retry);
    report_error <= !forward_valid && verdict_error;
    error_kind   <= verdict_error_kind;
    error_link   <= lookup_link;
  end

  // Compare results for the form merge
  assign merge_lookup      = lookup;
  assign merge_link        = lookup_link;
  assign merge_forward     = forward_valid;
  assign merge_applied     = applied;
  assign merge_hit         = |hit;
  assign merge_applies     = match_applies;
  assign merge_occupancy   = match_occupancy;
  assign merge_spare       = hit[0] ? way[0].spare : way[1].spare;
  assign merge_waiter_port = match_waiter.port;
  assign merge_message     = verdict_message;
  assign merge_host        = verdict_host;
  assign merge_device      = verdict_device;
`else
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
      lookup_event <= 1'b0;
      retry_event  <= 1'b0;
      replay_event <= 1'b0;
      error_event  <= 1'b0;
    end else begin
      report_valid <= lookup_valid;
      lookup_event <= applied;
      retry_event  <= applied && verdict_retry;
      replay_event <= lookup_valid && replay;
      error_event  <= applied && verdict_error;
    end
    report_link  <= 16'(1) << lookup_link;
    report_slot  <= 8'(1) << lookup.entry;
    report_final <= !replay && !verdict_retry;
    report_error <= verdict_error;
    error_kind   <= verdict_error_kind;
    error_link   <= lookup_link;
  end
`endif

  // --------------------------------------------------------------------------
  // Result buffer
  // --------------------------------------------------------------------------
  typedef struct packed {
`ifdef BIR_BLOCK_BI
    // len belongs to the host part and device_len to the device part. A form
    // carries the address of its last line, which the egress link clears.
    logic [1:0]   device_len;
`endif
    logic [33:0]  addr;
    logic [1:0]   len;
    host_part_t   host;
    device_part_t device;
  } result_t;

  logic [RESULT_DEPTH-1:0]  result_head;
  logic [RESULT_DEPTH-1:0]  result_tail;
  logic [RESULT_DEPTH-1:0]  result_used;
  logic [RESULT_DEPTH-1:0]  result_following;
  logic                     head_used;
  logic                     following_used;
  logic [COUNT_WIDTH-1:0]   result_count;
  logic                     result_push;
  logic                     result_pop;
  result_t                  result_in;
  result_t                  result_slot [RESULT_DEPTH];
  result_t                  head;
  result_t                  following;

`ifdef BIR_BLOCK_BI
  logic result_load;

  assign result_push = merge_push;
  assign result_load = lookup_valid || forward_valid;

  always_comb begin
    result_in            = '0;
    result_in.addr       = hash_line(slice_id, 4'(BANK_INDEX), lookup.set, lookup.tag, NUM_BANKS);
    result_in.len        = merge_push_len;
    result_in.device_len = merge_push_device_len;
    result_in.host       = merge_push_host;
    result_in.device     = merge_push_device;
  end
`else
  assign result_push = applied && verdict_message;

  always_comb begin
    result_in        = '0;
    result_in.addr   = hash_line(slice_id, 4'(BANK_INDEX), lookup.set, lookup.tag, NUM_BANKS);
    result_in.len    = lookup.len;
    result_in.host   = verdict_host;
    result_in.device = verdict_device;
  end
`endif

  // The tail slot loads on every compare, because it is free whenever a
  // lookup is in flight. That keeps the verdict off the clock gate enable.
  for (genvar r = 0; r < RESULT_DEPTH; r++) begin : g_result
    logic result_clock;

    bir_clock_gate u_gate (
      .clk         (clk),
`ifdef BIR_BLOCK_BI
      .enable      (result_load && result_tail[r]),
`else
      .enable      (lookup_valid && result_tail[r]),
`endif
      .test_enable (clock_gate_test),
      .gated_clk   (result_clock)
    );

    result_t stored;

    always_ff @(posedge result_clock)
      stored <= result_in;

    assign result_slot[r] = stored;
  end

  // Head and following slot
  assign result_following = {result_head[RESULT_DEPTH-2:0], result_head[RESULT_DEPTH-1]};
  assign head_used        = |(result_used & result_head);
  assign following_used   = |(result_used & result_following);

  always_comb begin
    head      = '0;
    following = '0;
    for (int r = 0; r < RESULT_DEPTH; r++) begin
      if (result_head[r])
        head = head | result_slot[r];
      if (result_following[r])
        following = following | result_slot[r];
    end
  end

  // The destinations of the head that have not moved yet are kept in
  // registers, so the answer crossbar sees flops and one gate. A result that
  // becomes the head as it is pushed is named by the fresh copy, which loads
  // the verdict straight, so the waiting registers stay off the compare path.
  logic       fresh;
  logic [7:0] fresh_host;
  logic       fresh_snoop;
  logic [7:0] fresh_device;
  logic [7:0] waiting_host;
  logic       waiting_snoop;
  logic [7:0] waiting_device;
  logic [7:0] head_host;
  logic [7:0] head_device;
  logic       host_waits;
  logic       device_waits;

  assign head_host   = waiting_host | (fresh ? fresh_host : 8'd0);
  assign head_device = waiting_device | (fresh ? fresh_device : 8'd0);

  always_comb begin
    result_addr         = head.addr;
    result_len          = head.len;
    result_host         = head.host;
    result_device       = head.device;
    result_host.links   = head_host;
    result_host.snoop   = waiting_snoop | (fresh && fresh_snoop);
    result_device.links = head_device;
  end

`ifdef BIR_BLOCK_BI
  assign result_device_len = head.device_len;
`endif

  always_comb begin
    result_count = '0;
    for (int r = 0; r < RESULT_DEPTH; r++)
      result_count = result_count + COUNT_WIDTH'(result_used[r]);
  end

  // A stored result always has a message, so a result whose parts have all
  // been taken is popped in that cycle.
  assign host_waits   = |head_host;
  assign device_waits = |head_device;
  assign result_pop   = (host_taken || device_taken) &&
                        (!host_waits || host_taken) && (!device_waits || device_taken);

  // Next head destinations
  logic       fresh_next;
  logic [7:0] waiting_host_next;
  logic       waiting_snoop_next;
  logic [7:0] waiting_device_next;

  always_comb begin
    fresh_next          = 1'b0;
    waiting_host_next   = '0;
    waiting_snoop_next  = 1'b0;
    waiting_device_next = '0;
    if (result_pop) begin
      if (following_used) begin
        waiting_host_next   = following.host.links;
        waiting_snoop_next  = following.host.snoop;
        waiting_device_next = following.device.links;
      end else begin
        fresh_next = result_push;
      end
    end else if (head_used) begin
      waiting_host_next   = host_taken ? 8'd0 : head_host;
      waiting_snoop_next  = result_host.snoop;
      waiting_device_next = device_taken ? 8'd0 : head_device;
    end else begin
      fresh_next = result_push;
    end
  end

  logic fresh_clock;

`ifdef BIR_BLOCK_BI
  bir_clock_gate u_fresh_gate (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (clock_gate_test),
    .gated_clk   (fresh_clock)
  );

  always_ff @(posedge fresh_clock) begin
    fresh_host   <= result_in.host.links;
    fresh_snoop  <= result_in.host.snoop;
    fresh_device <= result_in.device.links;
  end
`else
  bir_clock_gate u_fresh_gate (
    .clk         (clk),
    .enable      (lookup_valid),
    .test_enable (clock_gate_test),
    .gated_clk   (fresh_clock)
  );

  always_ff @(posedge fresh_clock) begin
    fresh_host   <= verdict_host.links;
    fresh_snoop  <= verdict_host.snoop;
    fresh_device <= verdict_device.links;
  end
`endif

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_head    <= RESULT_DEPTH'(1);
      result_tail    <= RESULT_DEPTH'(1);
      result_used    <= '0;
      fresh          <= 1'b0;
      waiting_host   <= '0;
      waiting_snoop  <= 1'b0;
      waiting_device <= '0;
    end else begin
      if (result_push)
        result_tail <= {result_tail[RESULT_DEPTH-2:0], result_tail[RESULT_DEPTH-1]};
      if (result_pop)
        result_head <= result_following;
      result_used    <= (result_used & ~(result_pop ? result_head : '0)) | (result_push ? result_tail : '0);
      fresh          <= fresh_next;
      waiting_host   <= waiting_host_next;
      waiting_snoop  <= waiting_snoop_next;
      waiting_device <= waiting_device_next;
    end
  end

  // A grant is accepted in the next cycle and read in the one after, so
  // the arbiter works in the two cycles before each read. It grants only
  // with room for the results of every lookup granted or in flight.
  logic grant_accepting;

  always_ff @(posedge clk) begin
    if (!rst_n)
      grant_accepting <= 1'b0;
    else
      grant_accepting <= grant_valid;
  end

`ifdef BIR_BLOCK_BI
  assign grant_enable = walk_done && (phase == PHASE_READ_B || phase == PHASE_WRITE) &&
                        (32'(result_count) + 32'(grant_valid) + 32'(grant_accepting) +
                         32'(result_load) < RESULT_DEPTH);
`else
  assign grant_enable = walk_done && (phase == PHASE_READ_B || phase == PHASE_WRITE) &&
                        (32'(result_count) + 32'(grant_valid) + 32'(grant_accepting) +
                         32'(lookup_valid) < RESULT_DEPTH);
`endif

endmodule
