// ============================================================================
// bir_blk_split.sv    Blk form lines of one ingress link
// ============================================================================

module bir_blk_split
  import bir_pkg::*;
#(
  parameter bit IS_HOST   = 1'b1,
  parameter int PORT      = 0,
  parameter int NUM_BANKS = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      pin_class,
  input  logic [1:0]                pin_len,
  input  logic [1:0]                pin_addr,
  input  logic [3:0]                line_bank,
  output logic                      length_bad,
  output logic                      arriving_form,

  input  logic [3:0]                load,
  input  logic                      enqueue,
  input  logic [3:0]                pending,
  input  logic [3:0]                ordered,
  input  logic [3:0][1:0]           slot_len,
  input  logic [3:0][3:0]           slot_base,
  output logic [3:0]                slot_form,
  output logic [3:0][3:0]           slot_bank,
  output logic [3:0][1:0]           slot_code,
  output logic [3:0][3:0]           request_bank,
  output logic [3:0]                request_gate,
  output logic [3:0]                stalled,

  input  logic [3:0]                line_final,
  input  logic [3:0]                line_failed,
  input  logic [NUM_BANKS-1:0]      report_valid,
  input  logic [NUM_BANKS*8-1:0]    report_slot,
  input  logic [NUM_BANKS-1:0]      report_waiter,
  input  logic [NUM_BANKS-1:0]      promote_valid,
  input  logic [NUM_BANKS-1:0][2:0] promote_device,
  output logic [3:0]                hold,
  output logic [3:0]                reissue,
  output logic [3:0]                park
);

  // Class 1 of a device link is the BISnp class
  localparam bit NEEDS_RESERVE = !IS_HOST;

  function automatic logic [3:0] first_of_four(input logic [3:0] bits);
    return bits & ~{bits[2:0] | {bits[1:0], 1'b0} | {bits[0], 2'b0}, 1'b0};
  endfunction

  // --------------------------------------------------------------------------
  // Length check
  // --------------------------------------------------------------------------
  // Only a BISnp or BIRsp can be a Blk form, and only from an aligned line
  assign length_bad = pin_len == 2'd3 ||
                      (pin_len != LEN_ONE && (!pin_class || pin_addr[0] || (pin_len == LEN_FOUR && pin_addr[1])));

  assign arriving_form = pin_class && pin_len != LEN_ONE;

  // --------------------------------------------------------------------------
  // Line reports and promotion notice
  // --------------------------------------------------------------------------
  logic [3:0] line_waiter;
  logic       promote;

  always_comb begin
    line_waiter = '0;
    for (int b = 0; b < NUM_BANKS; b++)
      if (report_valid[b] && report_waiter[b])
        line_waiter = line_waiter | report_slot[8*b + 4 +: 4];
  end

  always_comb begin
    promote = 1'b0;
    for (int b = 0; b < NUM_BANKS; b++)
      if (promote_valid[b] && promote_device[b] == 3'(PORT))
        promote = !IS_HOST;
  end

  // --------------------------------------------------------------------------
  // Form progress
  // --------------------------------------------------------------------------
  // A form works on one line at a time, in ascending bank order, and moves
  // on only when the line holds its entry (allocated, or promoted from
  // waiter) or was dropped as an error. Forms that meet on a set then take
  // their ways in the same order, so they cannot wait on each other.
  //
  // The last line of a BISnp form forwards the whole form if it allocates.
  // If it became a waiter or ended in an error after a good line, the slot
  // issues once more as a forward pass, which only sends the header. The
  // slot ends, and returns its credit, with the last line or forward pass.
  logic [1:0] line [4];
  logic [1:0] line_next [4];
  logic [3:0] waiting;
  logic [3:0] forward;
  logic [3:0] good;
  logic [3:0] failed;
  logic [3:0] owner;
  logic [3:0] owner_next;
  logic [3:0] four;
  logic [3:0] last;
  logic [3:0] advance;
  logic [3:0] to_wait;
  logic [3:0] to_forward;
  logic [3:0] line_good;
  logic [1:0] arriving_line;

  assign arriving_line = (pin_len == LEN_FOUR) ? 2'b00 : {line_bank[1], 1'b0};

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_form[s]  = slot_len[s] != LEN_ONE;
      four[s]       = slot_len[s] == LEN_FOUR;
      last[s]       = line[s][0] && (!four[s] || line[s][1]);
      slot_bank[s]  = slot_form[s] ? {slot_base[s][3:2], line[s]} : slot_base[s];
      advance[s]    = 1'b0;
      to_wait[s]    = 1'b0;
      to_forward[s] = 1'b0;
      line_good[s]  = 1'b0;
      if (NEEDS_RESERVE) begin
        if (line_final[s] && !forward[s]) begin
          if (line_waiter[s]) begin
            to_wait[s] = 1'b1;
          end else begin
            line_good[s]  = !line_failed[s];
            advance[s]    = !last[s];
            to_forward[s] = last[s] && line_failed[s] && good[s];
          end
        end
        if (waiting[s] && promote) begin
          line_good[s]  = 1'b1;
          advance[s]    = !last[s];
          to_forward[s] = last[s];
        end
      end else begin
        advance[s] = line_final[s] && !last[s];
      end
      if (!slot_form[s]) begin
        advance[s]    = 1'b0;
        to_wait[s]    = 1'b0;
        to_forward[s] = 1'b0;
      end
      hold[s]    = advance[s] || to_wait[s] || to_forward[s];
      reissue[s] = advance[s] || to_forward[s];
      park[s]    = to_wait[s];

      if (!slot_form[s])
        slot_code[s] = FORM_NONE;
      else if (NEEDS_RESERVE)
        slot_code[s] = forward[s] ? FORM_FORWARD : (last[s] ? FORM_LAST : FORM_LINE);
      else
        slot_code[s] = !last[s] ? FORM_LINE : (failed[s] ? FORM_SILENT : FORM_LAST);
    end
  end

  // --------------------------------------------------------------------------
  // Form owner
  // --------------------------------------------------------------------------
  // One BISnp form of a link is in work at a time, because a promotion is
  // reported by device link alone. The owner is taken by a pending form that
  // waits for no older lookup and holds its host credit (ordered), so an
  // owner never waits on another slot or on a host.
  always_comb begin
    logic [3:0] keep;
    logic [3:0] ready;
    keep  = owner & ~(line_final & ~hold);
    ready = slot_form & pending & ordered;
    owner_next = NEEDS_RESERVE ? ((|keep) ? keep : first_of_four(ready)) : 4'd0;
  end

  assign stalled = NEEDS_RESERVE ? slot_form & ~owner : 4'd0;

  // --------------------------------------------------------------------------
  // Request of the next cycle
  // --------------------------------------------------------------------------
  // A slot that loads takes the bank of the arriving header, and a form
  // slot the bank of its next line
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic form;
      line_next[s]    = load[s] ? arriving_line : line[s] + 2'(advance[s]);
      form            = load[s] ? arriving_form : slot_form[s];
      request_bank[s] = load[s] ? line_bank : slot_bank[s];
      if (form)
        request_bank[s] = {load[s] ? line_bank[3:2] : slot_base[s][3:2], line_next[s]};
      request_gate[s] = !NEEDS_RESERVE || !form || owner_next[s];
    end
  end

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++)
        line[s] <= '0;
      waiting <= '0;
      forward <= '0;
      good    <= '0;
      failed  <= '0;
      owner   <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        line[s] <= line_next[s];
        if (load[s] && enqueue) begin
          waiting[s] <= 1'b0;
          forward[s] <= 1'b0;
          good[s]    <= 1'b0;
          failed[s]  <= 1'b0;
        end else begin
          if (to_wait[s])
            waiting[s] <= 1'b1;
          else if (promote)
            waiting[s] <= 1'b0;
          if (to_forward[s])
            forward[s] <= 1'b1;
          if (line_good[s])
            good[s] <= 1'b1;
          if (line_final[s] && line_failed[s])
            failed[s] <= 1'b1;
        end
      end
      owner <= owner_next;
    end
  end

endmodule
