// ============================================================================
// bir_link_rx.sv    ingress link: checks, lookup queues, issue, credits
// ============================================================================

module bir_link_rx
  import bir_pkg::*;
#(
  parameter bit IS_HOST    = 1'b1,
  parameter int NUM_BANKS  = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   clock_gate_test,

  input  logic                   in_valid,
  input  logic                   in_vc,
  input  logic [79:0]            in_hdr,
  output logic [1:0]             in_credit,

  input  logic                   link_up,
  input  logic                   walk_done,
  input  logic                   enable,
  input  logic [1:0]             slice_id,

  output logic [3:0]             route_ldid,
  input  logic                   route_valid,
  input  logic [2:0]             route_host,

  output logic [NUM_BANKS-1:0]   request,
  output logic [NUM_BANKS-1:0]   preferred,
  input  logic [NUM_BANKS-1:0]   granting_next,
  input  logic [NUM_BANKS-1:0]   grant,
  output logic [NUM_BANKS-1:0]   issue,
  output lookup_t                issue_lookup,

  input  logic [NUM_BANKS-1:0]   report_valid,
  input  logic [NUM_BANKS*8-1:0] report_slot,
  input  logic [NUM_BANKS-1:0]   report_final,
  input  logic [NUM_BANKS-1:0]   report_error,
`ifdef BIR_BLOCK_BI
  output logic                   form_pin_class,
  output logic [1:0]             form_pin_len,
  output logic [1:0]             form_pin_addr,
  output logic [3:0]             form_pin_bank,
  input  logic                   form_length_bad,
  input  logic                   form_arriving,
  output logic [3:0]             form_load,
  output logic                   form_enqueue,
  output logic [3:0]             form_pending,
  output logic [3:0]             form_ordered,
  output logic [3:0][1:0]        form_len,
  output logic [3:0][3:0]        form_base,
  input  logic [3:0]             form_active,
  input  logic [3:0][3:0]        form_bank,
  input  logic [3:0][1:0]        form_code,
  input  logic [3:0][3:0]        form_request_bank,
  input  logic [3:0]             form_request_gate,
  input  logic [3:0]             form_stalled,
  output logic [3:0]             form_final,
  output logic [3:0]             form_failed,
  input  logic [3:0]             form_hold,
  input  logic [3:0]             form_reissue,
  input  logic [3:0]             form_park,
`endif

  output logic                   reserve_valid,
  output logic [2:0]             reserve_host,
  input  logic                   reserve_grant,
  output logic                   giveback_valid,
  output logic [2:0]             giveback_host,

  output logic                   error_event,
  output logic [3:0]             error_kind
);

  localparam int SLOTS = 8;

  localparam logic [1:0] SLOT_FREE    = 2'd0;
  localparam logic [1:0] SLOT_PENDING = 2'd1;
  localparam logic [1:0] SLOT_FLIGHT  = 2'd2;
  localparam logic [1:0] SLOT_RETURN  = 2'd3;

  // Class 1 of a device link is the BISnp class, which needs a reserved
  // host credit. The response class (RSP or CMP) issues first.
  localparam bit NEEDS_RESERVE  = !IS_HOST;
  localparam int RESPONSE_CLASS = IS_HOST ? 1 : 0;

  function automatic logic [3:0] first_of_four(input logic [3:0] bits);
    return bits & ~{bits[2:0] | {bits[1:0], 1'b0} | {bits[0], 2'b0}, 1'b0};
  endfunction

  function automatic logic [NUM_BANKS-1:0] banks_after(input logic [NUM_BANKS-1:0] bits);
    logic [NUM_BANKS-1:0] seen;
    seen = bits << 1;
    for (int step = 1; step < NUM_BANKS; step = step * 2)
      seen = seen | (seen << step);
    return seen;
  endfunction

  function automatic logic [NUM_BANKS-1:0] first_bank(input logic [NUM_BANKS-1:0] bits);
    return bits & ~banks_after(bits);
  endfunction

  // Slots above a slot index
  function automatic logic [3:0] slots_after(input logic [1:0] index);
    return 4'b1110 << index;
  endfunction

  function automatic logic [7:0] first_of_eight(input logic [7:0] bits);
    logic [7:0] seen;
    seen = bits << 1;
    seen = seen | (seen << 1);
    seen = seen | (seen << 2);
    seen = seen | (seen << 4);
    return bits & ~seen;
  endfunction

  function automatic logic [2:0] encode_eight(input logic [7:0] one_hot);
    logic [2:0] index;
    index = '0;
    for (int i = 0; i < 8; i++)
      if (one_hot[i])
        index = index | 3'(i);
    return index;
  endfunction

`ifdef BIR_BLOCK_BI
  function automatic lookup_t with_form(input lookup_t fields, input logic [1:0] form);
    lookup_t marked;
    marked      = fields;
    marked.form = form;
    return marked;
  endfunction

`endif
  function automatic logic [1:0] encode_four(input logic [3:0] one_hot);
    logic [1:0] index;
    index = '0;
    for (int i = 0; i < 4; i++)
      if (one_hot[i])
        index = index | 2'(i);
    return index;
  endfunction

  // --------------------------------------------------------------------------
  // Pin register
  // --------------------------------------------------------------------------
  logic    pin_valid;
  logic    pin_class;
  header_t pin_header;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pin_valid <= 1'b0;
    else
      pin_valid <= in_valid & link_up;
    pin_class  <= in_vc;
    pin_header <= in_hdr;
  end

  // --------------------------------------------------------------------------
  // Hash and checks
  // --------------------------------------------------------------------------
  logic [3:0]  line_bank;
  logic [7:0]  line_set;
  logic [21:0] line_tag;
  logic        opcode_good;
  logic        length_bad;
  logic        misrouted;
  logic        route_miss;

  assign line_bank = hash_bank(pin_header.addr, NUM_BANKS);
  assign line_set  = hash_set(pin_header.addr);
  assign line_tag  = hash_tag(pin_header.addr, NUM_BANKS);

  assign route_ldid = IS_HOST ? 4'd0 : pin_header.ldid;

  always_comb begin
    if (IS_HOST)
      opcode_good = pin_class ? (pin_header.opcode == OP_BIRSP_I || pin_header.opcode == OP_BIRSP_S ||
                                 pin_header.opcode == OP_BIRSP_E)
                              : (pin_header.opcode == OP_REQ);
    else
      opcode_good = pin_class ? (pin_header.opcode == OP_BISNP_CUR || pin_header.opcode == OP_BISNP_DATA ||
                                 pin_header.opcode == OP_BISNP_INV)
                              : (pin_header.opcode == OP_CMP);
  end

`ifdef BIR_BLOCK_BI
  assign form_pin_class = pin_class;
  assign form_pin_len   = pin_header.len;
  assign form_pin_addr  = pin_header.addr[1:0];
  assign form_pin_bank  = line_bank;
  assign length_bad     = form_length_bad;
`else
  assign length_bad = pin_header.len != LEN_ONE;
`endif
  assign misrouted  = hash_slice(pin_header.addr) != slice_id;
  assign route_miss = !IS_HOST && pin_class && !route_valid;

  // --------------------------------------------------------------------------
  // Slot states
  // --------------------------------------------------------------------------
  logic [1:0]       slot_state [SLOTS];
  logic [3:0]       slot_after [SLOTS];
  logic [3:0]       reserved;
  logic [SLOTS-1:0] pending;
  logic [SLOTS-1:0] active;
  logic [SLOTS-1:0] free;

  always_comb begin
    for (int e = 0; e < SLOTS; e++) begin
      pending[e] = slot_state[e] == SLOT_PENDING;
      active[e]  = slot_state[e] == SLOT_PENDING || slot_state[e] == SLOT_FLIGHT;
      free[e]    = slot_state[e] == SLOT_FREE;
    end
  end

  // --------------------------------------------------------------------------
  // Enqueue
  // --------------------------------------------------------------------------
  logic [3:0]       class_free;
  logic [3:0]       free_pick;
  logic [SLOTS-1:0] load;
  logic             queue_full;
  logic             header_error;
  logic [3:0]       header_error_kind;
  logic             enqueue;

  assign class_free = pin_class ? free[7:4] : free[3:0];
  assign free_pick  = first_of_four(class_free);
  assign queue_full = class_free == 4'd0;
  assign load       = pin_valid ? (pin_class ? {free_pick, 4'd0} : {4'd0, free_pick}) : '0;

  always_comb begin
    header_error      = 1'b1;
    header_error_kind = ERR_HEADER_OVERRUN;
    if (queue_full)
      header_error_kind = ERR_HEADER_OVERRUN;
    else if (!opcode_good)
      header_error_kind = ERR_BAD_OPCODE;
    else if (length_bad)
      header_error_kind = ERR_BAD_LENGTH;
    else if (misrouted)
      header_error_kind = ERR_MISROUTED;
    else if (route_miss)
      header_error_kind = ERR_ROUTE_MISS;
    else
      header_error = 1'b0;
  end

  assign enqueue = pin_valid & ~header_error;

`ifdef BIR_BLOCK_BI
  // Class 1 slots as the form split sees them. A form is ready to own the
  // link when it waits for no older lookup of its set and holds its host
  // credit, so that the form in work never waits for a credit.
  assign form_load    = load[7:4];
  assign form_enqueue = enqueue;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      form_pending[s] = pending[4 + s];
      form_ordered[s] = slot_after[4 + s] == 4'd0 && reserved[s];
    end
  end
`endif

  // --------------------------------------------------------------------------
  // Slot storage
  // --------------------------------------------------------------------------
  // Only the fields that the class uses are stored, the rest load constants.
  // In base every accepted header has len 0, so len is not stored either.
  lookup_t    arriving [2];
  logic [3:0] slot_bank   [SLOTS];
  lookup_t    slot_lookup [SLOTS];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      arriving[c]     = '0;
      arriving[c].set = line_set;
      arriving[c].tag = line_tag;
      arriving[c].id  = pin_header.tag;
      if (c == 1) begin
        arriving[c].ldid   = pin_header.ldid;
        arriving[c].opcode = pin_header.opcode[1:0];
        arriving[c].len    = BLOCK_REVISION ? pin_header.len : LEN_ONE;
      end
      if (IS_HOST && c == 0)
        arriving[c].port = pin_header.port;
      if (!IS_HOST && c == 1)
        arriving[c].port = route_host;
    end
  end

  for (genvar e = 0; e < SLOTS; e++) begin : g_slot
    logic       slot_clock;
    logic [3:0] bank;
    lookup_t    fields;

    bir_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[e]),
      .test_enable (clock_gate_test),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      bank   <= line_bank;
      fields <= arriving[e / 4];
    end

`ifdef BIR_BLOCK_BI
    // A form slot works on one line at a time, so its bank follows the line
    if (e >= 4) begin : g_form
      assign form_len[e - 4]  = fields.len;
      assign form_base[e - 4] = bank;
      assign slot_bank[e]     = form_bank[e - 4];
      assign slot_lookup[e]   = with_form(fields, form_code[e - 4]);
    end else begin : g_single
      assign slot_bank[e]   = bank;
      assign slot_lookup[e] = fields;
    end
`else
    assign slot_bank[e]   = bank;
    assign slot_lookup[e] = fields;
`endif
  end

  // --------------------------------------------------------------------------
  // Verdict reports
  // --------------------------------------------------------------------------
  logic [SLOTS-1:0] reported;
  logic [SLOTS-1:0] finished;
  logic [SLOTS-1:0] failed;

`ifdef BIR_BLOCK_BI
  // A form slot is finished only by its last line or forward pass
  logic [SLOTS-1:0] line_final;

  always_comb begin
    reported   = '0;
    line_final = '0;
    failed     = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (report_valid[b]) begin
        reported = reported | report_slot[8*b +: 8];
        if (report_final[b])
          line_final = line_final | report_slot[8*b +: 8];
        if (report_error[b])
          failed = failed | report_slot[8*b +: 8];
      end
    end
  end

  assign finished    = {line_final[7:4] & ~form_hold, line_final[3:0]};
  assign form_final  = line_final[7:4];
  assign form_failed = failed[7:4];
`else
  always_comb begin
    reported = '0;
    finished = '0;
    failed   = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (report_valid[b]) begin
        reported = reported | report_slot[8*b +: 8];
        if (report_final[b])
          finished = finished | report_slot[8*b +: 8];
        if (report_error[b])
          failed = failed | report_slot[8*b +: 8];
      end
    end
  end
`endif

  // --------------------------------------------------------------------------
  // Same-line order
  // --------------------------------------------------------------------------
  // A lookup waits for every older lookup of its class to the same bank and
  // set. Comparing the set instead of the whole line keeps the comparators
  // small and orders only lookups that would share a set anyway.
  logic [3:0] same_set [2];

`ifdef BIR_BLOCK_BI
  // A form covers four banks of one set, so the set alone orders it
  always_comb begin
    for (int c = 0; c < 2; c++)
      for (int s = 0; s < 4; s++)
        same_set[c][s] = active[4*c + s] && !finished[4*c + s] &&
                         (slot_bank[4*c + s] == line_bank || (c == 1 && (form_active[s] || form_arriving))) &&
                         slot_lookup[4*c + s].set == line_set;
  end
`else
  always_comb begin
    for (int c = 0; c < 2; c++)
      for (int s = 0; s < 4; s++)
        same_set[c][s] = active[4*c + s] && !finished[4*c + s] &&
                         slot_bank[4*c + s] == line_bank &&
                         slot_lookup[4*c + s].set == line_set;
  end
`endif

  // --------------------------------------------------------------------------
  // Issue
  // --------------------------------------------------------------------------
  logic [NUM_BANKS-1:0] bank_decode [SLOTS];
  logic [SLOTS-1:0]     issuable;
  logic [SLOTS-1:0]     candidate [NUM_BANKS];
  logic [NUM_BANKS-1:0] accepted_bank;
  logic [SLOTS-1:0]     accepted;
  logic [SLOTS-1:0]     issue_slot;

  always_comb begin
    for (int e = 0; e < SLOTS; e++) begin
      bank_decode[e] = '0;
      for (int b = 0; b < NUM_BANKS; b++)
        bank_decode[e][b] = slot_bank[e] == 4'(b);
      issuable[e] = pending[e] && slot_after[e] == 4'd0 &&
                    (!NEEDS_RESERVE || e < 4 || reserved[e - 4]);
`ifdef BIR_BLOCK_BI
      if (e >= 4 && form_stalled[e % 4])
        issuable[e] = 1'b0;
`endif
    end
  end

  // A preferred bank takes precedence in every arbiter, and its grant in
  // the link, so that grants seldom collide at one link. The link keeps one
  // bank as its target until that bank grants it, which keeps the arbiters
  // fair. In a cycle in which the target bank does not grant, the link
  // prefers another bank that does. Both are registered, so they add no
  // logic to the grant path.
  logic [NUM_BANKS-1:0] target;
  logic [NUM_BANKS-1:0] target_next;
  logic [NUM_BANKS-1:0] preference;
  logic [NUM_BANKS-1:0] preference_next;

  assign preferred = preference & request;

  // The grants arrive registered, one cycle after the request that they
  // answer, so the accept compares them with the preference of that cycle.
  logic [NUM_BANKS-1:0] preferred_sent;

  always_comb begin
    logic [NUM_BANKS-1:0] others;
    logic [NUM_BANKS-1:0] later;
    others      = request & ~issue & ~grant;
    later       = others & banks_after(target);
    target_next = target;
    if ((target & others) == '0)
      target_next = (|later) ? first_bank(later) : first_bank(others);
    if ((target_next & granting_next) != '0)
      preference_next = target_next;
    else
      preference_next = first_bank(others & granting_next);
  end

  // One candidate slot for each bank, from registers, so that only the
  // choice of the bank waits for the grants. The response class goes first
  // and the lowest slot within a class. A retried lookup cannot hold back
  // the response class, which is what frees its set.
  always_comb begin
    logic [SLOTS-1:0] ranked;
    logic [SLOTS-1:0] first;
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int e = 0; e < SLOTS; e++)
        ranked[e] = issuable[e] && bank_decode[e][b];
      if (RESPONSE_CLASS == 1)
        ranked = {ranked[3:0], ranked[7:4]};
      first        = first_of_eight(ranked);
      candidate[b] = (RESPONSE_CLASS == 1) ? {first[3:0], first[7:4]} : first;
    end
  end

  // Accept the preferred bank if it granted, else the lowest granted bank.
  // A grant can come for a bank whose last slot was accepted in the cycle
  // before, so only banks with a candidate count.
  logic [NUM_BANKS-1:0] usable;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++)
      usable[b] = grant[b] && |candidate[b];
  end

  assign accepted_bank = (|(usable & preferred_sent)) ? (usable & preferred_sent) : first_bank(usable);

  always_comb begin
    accepted = '0;
    for (int b = 0; b < NUM_BANKS; b++)
      if (accepted_bank[b])
        accepted = accepted | candidate[b];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue          <= '0;
      issue_slot     <= '0;
      target         <= '0;
      preference     <= '0;
      preferred_sent <= '0;
    end else begin
      issue          <= accepted_bank;
      issue_slot     <= accepted;
      target         <= target_next;
      preference     <= preference_next;
      preferred_sent <= preferred;
    end
  end

  always_comb begin
    issue_lookup = '0;
    for (int e = 0; e < SLOTS; e++)
      if (issue_slot[e])
        issue_lookup = issue_lookup | slot_lookup[e];
    issue_lookup.entry = encode_eight(issue_slot);
  end

  // --------------------------------------------------------------------------
  // BISnp credit reservation
  // --------------------------------------------------------------------------
  // The request moves to the next unreserved slot in every cycle, so that a
  // host that withholds its credits holds back only the slots routed to it.
  // A grant answers the request of the cycle before.
  logic [3:0] reserve_need;
  logic [3:0] reserve_later;
  logic [3:0] reserve_pick;
  logic [1:0] reserve_slot;
  logic [1:0] reserve_slot_sent;
  logic [3:0] returning;
  logic [3:0] return_pick;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      // Only the oldest pending slot of its set may hold a credit: a younger
      // one that took the last credit would wait behind an older one that
      // needs it. A form slot requests its credit while it waits to own the
      // link, since ownership passes only to a form that holds its credit.
      reserve_need[s] = NEEDS_RESERVE && pending[4 + s] && !reserved[s] &&
                        slot_after[4 + s] == 4'd0;
      returning[s]    = NEEDS_RESERVE && slot_state[4 + s] == SLOT_RETURN;
    end
    if (reserve_grant)
      reserve_need[reserve_slot_sent] = 1'b0;
  end

  assign reserve_later = reserve_need & slots_after(reserve_slot);
  assign reserve_pick  = (|reserve_later) ? first_of_four(reserve_later) : first_of_four(reserve_need);
  assign return_pick   = first_of_four(returning);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserve_valid     <= 1'b0;
      reserve_slot      <= '0;
      reserve_slot_sent <= '0;
      reserve_host      <= '0;
      giveback_valid    <= 1'b0;
      giveback_host     <= '0;
    end else begin
      reserve_valid     <= |reserve_pick;
      reserve_slot      <= encode_four(reserve_pick);
      reserve_slot_sent <= reserve_slot;
      reserve_host      <= slot_lookup[4 + 32'(encode_four(reserve_pick))].port;
      giveback_valid    <= |return_pick;
      giveback_host     <= slot_lookup[4 + 32'(encode_four(return_pick))].port;
    end
  end

  // --------------------------------------------------------------------------
  // Slot state update
  // --------------------------------------------------------------------------
  // The next state leaves out this cycle's accept, so that the request
  // vector for the next cycle can be registered without waiting for the
  // grants. The accepted slot is taken out of it by its bank alone.
  logic [SLOTS-1:0]     released;
  logic [1:0]           state_next [SLOTS];
  logic [3:0]           after_next [SLOTS];
  logic [3:0]           reserved_next;
  logic [NUM_BANKS-1:0] request_next;

  always_comb begin
    for (int e = 0; e < SLOTS; e++) begin
      state_next[e] = slot_state[e];
      after_next[e] = slot_after[e];
      for (int s = 0; s < 4; s++)
        if (finished[4 * (e / 4) + s])
          after_next[e][s] = 1'b0;

      case (slot_state[e])
        SLOT_FREE: begin
          if (load[e] && enqueue) begin
            state_next[e] = SLOT_PENDING;
            after_next[e] = same_set[e / 4];
          end
        end
        SLOT_PENDING: ;
        SLOT_FLIGHT: begin
          if (reported[e]) begin
            if (!finished[e])
              state_next[e] = SLOT_PENDING;
            else if (failed[e] && NEEDS_RESERVE && e >= 4)
              state_next[e] = SLOT_RETURN;
            else
              state_next[e] = SLOT_FREE;
          end
        end
        default: begin
          if (return_pick[e % 4] && e >= 4)
            state_next[e] = SLOT_FREE;
        end
      endcase
`ifdef BIR_BLOCK_BI
      if (e >= 4) begin
        if (form_reissue[e % 4])
          state_next[e] = SLOT_PENDING;
        if (form_park[e % 4])
          state_next[e] = SLOT_FLIGHT;
      end
`endif
    end

    reserved_next = reserved;
    for (int s = 0; s < 4; s++)
      if (load[4 + s] && enqueue)
        reserved_next[s] = 1'b0;
    if (reserve_grant)
      reserved_next[reserve_slot_sent] = 1'b1;
  end

  always_comb begin
    logic [3:0] bank;
    request_next = '0;
    for (int e = 0; e < SLOTS; e++) begin
`ifdef BIR_BLOCK_BI
      bank = (e >= 4) ? form_request_bank[e % 4] : (load[e] ? line_bank : slot_bank[e]);
      if (state_next[e] == SLOT_PENDING && after_next[e] == 4'd0 &&
          (!NEEDS_RESERVE || e < 4 || reserved_next[e - 4]) &&
          (e < 4 || form_request_gate[e % 4]))
        for (int b = 0; b < NUM_BANKS; b++)
          if (bank == 4'(b))
            request_next[b] = 1'b1;
`else
      bank = load[e] ? line_bank : slot_bank[e];
      if (state_next[e] == SLOT_PENDING && after_next[e] == 4'd0 &&
          (!NEEDS_RESERVE || e < 4 || reserved_next[e - 4]))
        for (int b = 0; b < NUM_BANKS; b++)
          if (bank == 4'(b))
            request_next[b] = 1'b1;
`endif
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < SLOTS; e++) begin
        slot_state[e] <= SLOT_FREE;
        slot_after[e] <= '0;
      end
      reserved <= '0;
      request  <= '0;
    end else begin
      for (int e = 0; e < SLOTS; e++) begin
        slot_state[e] <= accepted[e] ? SLOT_FLIGHT : state_next[e];
        slot_after[e] <= after_next[e];
      end
      reserved <= reserved_next;
      request  <= request_next & ~accepted_bank;
    end
  end

  // --------------------------------------------------------------------------
  // Credit return
  // --------------------------------------------------------------------------
  logic [2:0] owed [2];
  logic [2:0] freed [2];
  logic [1:0] pulse;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      freed[c] = '0;
      for (int s = 0; s < 4; s++) begin
        released[4*c + s] = (slot_state[4*c + s] == SLOT_FLIGHT && finished[4*c + s] &&
                             !(failed[4*c + s] && NEEDS_RESERVE && c == 1)) ||
                            (slot_state[4*c + s] == SLOT_RETURN && return_pick[s] && c == 1);
        freed[c] = freed[c] + 3'(released[4*c + s]);
      end
      if (pin_valid && header_error && !queue_full && pin_class == 1'(c))
        freed[c] = freed[c] + 3'd1;
      pulse[c] = walk_done && enable && (owed[c] != 3'd0 || freed[c] != 3'd0);
    end
  end

  // The owed count leaves reset at 4, which are the initial credits. The
  // pulses follow walk_done, the value that link_up takes at the next edge,
  // so the first one comes with link_up.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed[0]   <= 3'd4;
      owed[1]   <= 3'd4;
      in_credit <= '0;
    end else begin
      for (int c = 0; c < 2; c++)
        owed[c] <= owed[c] + freed[c] - 3'(pulse[c]);
      in_credit <= pulse;
    end
  end

  // --------------------------------------------------------------------------
  // Error event
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_event <= 1'b0;
      error_kind  <= '0;
    end else begin
      error_event <= pin_valid & header_error;
      error_kind  <= header_error_kind;
    end
  end

  // Reserved header bits are ignored, and host links read no route
  logic unused;
  assign unused = ^{route_valid, route_host, pin_header.reserved};

endmodule
