// ============================================================================
// bir_link_tx.sv    egress link: class queues, credits, pin register
// ============================================================================

module bir_link_tx
  import bir_pkg::*;
#(
  parameter bit IS_HOST     = 1'b1,
  parameter int QUEUE_DEPTH = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clock_gate_test,
  input  logic        walk_done,
  output logic        link_up,

  input  logic        push,
  input  logic        push_snoop,
  input  message_t    push_message,
  output logic        answer_room,
  output logic        snoop_room,

  input  logic [1:0]  credit_in,
  output logic        out_valid,
  output logic        out_vc,
  output logic [79:0] out_hdr,

  input  logic [7:0]  reserve_request,
  output logic [7:0]  reserve_grant,
  input  logic [7:0]  giveback,

  output logic        error_event,
  output logic [3:0]  error_kind
);

  // Class 0 is the answer queue of a host or the BIRsp queue of a device.
  localparam int CLASSES       = IS_HOST ? 2 : 1;
  localparam int POINTER_WIDTH = (QUEUE_DEPTH > 1) ? $clog2(QUEUE_DEPTH) : 1;
  localparam int COUNT_WIDTH   = $clog2(QUEUE_DEPTH + 1);

  // --------------------------------------------------------------------------
  // Link ready
  // --------------------------------------------------------------------------
  // Registered here, so that each port has its own copy beside its pins.
  // The copies are identical and must not be merged.
  always_ff @(posedge clk) begin
    if (!rst_n)
      link_up <= 1'b0;
    else
      link_up <= walk_done;
  end

  // --------------------------------------------------------------------------
  // Class queues
  // --------------------------------------------------------------------------
  logic [1:0]               queue_push;
  logic [1:0]               queue_pop;
  logic [1:0]               queue_ready;
  logic [3:0]               credit [2];
  logic [3:0]               credit_next [2];
  logic [1:0]               credit_ok;
  logic [COUNT_WIDTH-1:0]   queue_count [2];
  logic [POINTER_WIDTH-1:0] queue_head [2];
  logic [POINTER_WIDTH-1:0] queue_tail [2];
  message_t                 queue_front [2];
  message_t                 stored_message [2];

  assign queue_push[0] = push && !(IS_HOST && push_snoop);
  assign queue_push[1] = push && IS_HOST && push_snoop;

  // Answers carry no LD-ID and one line, so those bits are not stored.
  always_comb begin
    stored_message[0] = push_message;
    stored_message[1] = push_message;
    if (IS_HOST) begin
      stored_message[0].fields.ldid = '0;
      stored_message[0].len         = '0;
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_queue
    if (c < CLASSES) begin : g_used
      message_t queue_slot [QUEUE_DEPTH];

      for (genvar q = 0; q < QUEUE_DEPTH; q++) begin : g_slot
        logic     slot_clock;
        message_t stored;

        bir_clock_gate u_gate (
          .clk         (clk),
          .enable      (queue_push[c] && queue_tail[c] == POINTER_WIDTH'(q)),
          .test_enable (clock_gate_test),
          .gated_clk   (slot_clock)
        );

        always_ff @(posedge slot_clock)
          stored <= stored_message[c];

        assign queue_slot[q] = stored;
      end

      assign queue_front[c] = queue_slot[queue_head[c]];

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          queue_head[c]  <= '0;
          queue_tail[c]  <= '0;
          queue_count[c] <= '0;
        end else begin
          if (queue_push[c])
            queue_tail[c] <= (queue_tail[c] == POINTER_WIDTH'(QUEUE_DEPTH - 1)) ? '0 : queue_tail[c] + 1'b1;
          if (queue_pop[c])
            queue_head[c] <= (queue_head[c] == POINTER_WIDTH'(QUEUE_DEPTH - 1)) ? '0 : queue_head[c] + 1'b1;
          queue_count[c] <= queue_count[c] + COUNT_WIDTH'(queue_push[c]) - COUNT_WIDTH'(queue_pop[c]);
        end
      end

      assign queue_ready[c] = queue_count[c] != '0 && credit_ok[c];
    end else begin : g_unused
      assign queue_front[c] = '0;
      assign queue_head[c]  = '0;
      assign queue_tail[c]  = '0;
      assign queue_count[c] = '0;
      assign queue_ready[c] = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Class choice
  // --------------------------------------------------------------------------
  // The queue slots drive the pins through the class mux, so a message is on
  // the pins in the cycle after it enters its queue. The pins see the queue
  // registers, the credit counters and two gates.
  logic     last_snoop;
  logic     send_snoop;
  logic     out_class;
  message_t out_message;

  assign send_snoop   = queue_ready[1] && (!queue_ready[0] || !last_snoop);
  assign queue_pop[0] = queue_ready[0] && !send_snoop;
  assign queue_pop[1] = send_snoop;
  assign out_valid    = |queue_pop;
  assign out_class    = send_snoop;
  assign out_message  = send_snoop ? queue_front[1] : queue_front[0];

  always_ff @(posedge clk) begin
    if (!rst_n)
      last_snoop <= 1'b0;
    else if (|queue_pop)
      last_snoop <= send_snoop;
  end

  always_comb begin
    header_t header;
    header          = '0;
    header.opcode   = IS_HOST ? {out_class, 1'b0, out_message.fields.opcode}
                              : {2'b01, out_message.fields.opcode};
    header.addr     = out_message.addr;
    header.tag      = out_message.fields.tag;
    header.ldid     = out_message.fields.ldid;
    header.port     = out_message.fields.port;
    header.len      = out_message.len;
`ifdef BIR_BLOCK_BI
    // A Blk form carries the address of its last line. The form is aligned,
    // so clearing the low bits gives its first line.
    header.addr[0]  = out_message.addr[0] && out_message.len == LEN_ONE;
    header.addr[1]  = out_message.addr[1] && out_message.len != LEN_FOUR;
`endif
    out_hdr         = header;
  end

  assign out_vc = IS_HOST && out_class;

  // --------------------------------------------------------------------------
  // Room
  // --------------------------------------------------------------------------
  // A queue that sends in a cycle has room in it, so one slot keeps the rate.
  // The room flags are registered from the next state of the queues, credits
  // and class choice, so the answer crossbar reads flops. The next room is
  // worked out for each push case ahead of the push (none, answer, BISnp),
  // which leaves only a mux after the late push from the crossbar.
  logic [1:0] room_case [3];
  logic [1:0] credit_left;

  // A credit that arrives keeps the counter above zero, and a counter that
  // sends needs two credits to stay there. This keeps the credit pins off the
  // counter adder.
  always_comb begin
    for (int c = 0; c < 2; c++)
      credit_left[c] = (link_up && credit_in[c]) || (queue_pop[c] ? credit[c] > 4'd1 : credit_ok[c]);
  end

  always_comb begin
    logic [COUNT_WIDTH-1:0] count_next [2];
    logic [1:0]             ready_next;
    logic                   last_snoop_next;
    logic                   send_snoop_next;
    logic [1:0]             pop_next;

    for (int k = 0; k < 3; k++) begin
      for (int c = 0; c < 2; c++) begin
        count_next[c] = queue_count[c] + COUNT_WIDTH'(k == c + 1) - COUNT_WIDTH'(queue_pop[c]);
        ready_next[c] = c < CLASSES && count_next[c] != '0 && credit_left[c];
      end
      last_snoop_next = (|queue_pop) ? send_snoop : last_snoop;
      send_snoop_next = ready_next[1] && (!ready_next[0] || !last_snoop_next);
      pop_next[0]     = ready_next[0] && !send_snoop_next;
      pop_next[1]     = send_snoop_next;
      room_case[k][0] = count_next[0] != COUNT_WIDTH'(QUEUE_DEPTH) || pop_next[0];
      room_case[k][1] = IS_HOST && (count_next[1] != COUNT_WIDTH'(QUEUE_DEPTH) || pop_next[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_room <= 1'b1;
      snoop_room  <= IS_HOST;
    end else begin
      {snoop_room, answer_room} <= queue_push[1] ? room_case[2] :
                                   queue_push[0] ? room_case[1] : room_case[0];
    end
  end

  // --------------------------------------------------------------------------
  // Credits and BISnp reservation
  // --------------------------------------------------------------------------
  // Reserved BISnp credits stay in the SNP counter until the BISnp is sent,
  // so a forwarded BISnp always finds the counter above zero.
  logic [1:0] overflow;
  logic [3:0] reserved;
  logic [7:0] request_masked;
  logic [7:0] request_after;
  logic [7:0] request_pick;
  logic [7:0] grant_next;
  logic [3:0] given_back;

  function automatic logic [7:0] after_any(input logic [7:0] bits);
    logic [7:0] seen;
    seen = bits << 1;
    seen = seen | (seen << 1);
    seen = seen | (seen << 2);
    seen = seen | (seen << 4);
    return seen;
  endfunction

  function automatic logic [7:0] first_one(input logic [7:0] bits);
    return bits & ~after_any(bits);
  endfunction

  always_comb begin
    for (int c = 0; c < 2; c++)
      overflow[c] = c < CLASSES && link_up && credit_in[c] && credit[c] == 4'd15;
  end

  // A device granted in the last cycle still shows its old request
  assign request_masked = reserve_request & ~reserve_grant;
  assign request_pick   = (|(request_masked & request_after)) ? first_one(request_masked & request_after)
                                                              : first_one(request_masked);
  assign grant_next     = (IS_HOST && credit[1] > reserved) ? request_pick : 8'd0;

  always_comb begin
    given_back = '0;
    for (int d = 0; d < 8; d++)
      given_back = given_back + 4'(giveback[d]);
  end

  // A flag beside each counter tells that it is not zero, so the room seen
  // by the answer crossbar comes from registers and two gates.
  always_comb begin
    for (int c = 0; c < 2; c++)
      credit_next[c] = credit[c] + 4'(link_up && credit_in[c] && !overflow[c]) - 4'(queue_pop[c]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit[0]     <= '0;
      credit[1]     <= '0;
      credit_ok     <= '0;
      reserved      <= '0;
      reserve_grant <= '0;
      request_after <= '0;
      error_event   <= 1'b0;
      error_kind    <= ERR_CREDIT_OVERFLOW;
    end else begin
      for (int c = 0; c < CLASSES; c++) begin
        credit[c]    <= credit_next[c];
        credit_ok[c] <= credit_next[c] != 4'd0;
      end
      if (IS_HOST) begin
        reserved      <= reserved + 4'(|grant_next) - 4'(queue_pop[1]) - given_back;
        reserve_grant <= grant_next;
        if (|grant_next)
          request_after <= after_any(grant_next);
      end
      error_event <= |overflow;
    end
  end

  // The SNP queue exists only in host copies
  logic unused;
  assign unused = ^{queue_head[1], queue_tail[1], queue_push[1], credit_ok[1]};

endmodule
