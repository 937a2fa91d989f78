// ============================================================================
// bir_bank_arb.sv    round-robin grant of one bank read slot
// ============================================================================

module bir_bank_arb (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic [15:0] request,
  input  logic [15:0] preferred,
  output logic [15:0] grant,
  output logic        grant_valid
);

  logic [15:0] after_last;
  logic [15:0] candidates;
  logic [15:0] masked;
  logic [15:0] pick;

  // Positions above any set bit, as a log-depth prefix OR
  function automatic logic [15:0] after_any(input logic [15:0] bits);
    logic [15:0] seen;
    seen = bits << 1;
    seen = seen | (seen << 1);
    seen = seen | (seen << 2);
    seen = seen | (seen << 4);
    seen = seen | (seen << 8);
    return seen;
  endfunction

  function automatic logic [15:0] first_one(input logic [15:0] bits);
    return bits & ~after_any(bits);
  endfunction

  // Links that prefer this bank first, then links after the last grant. A
  // link granted at the last edge still shows the request that it answers,
  // so it waits one cycle. The pointer follows the registered grant, a cycle
  // late, which keeps it off the grant path.
  logic [15:0] fresh_request;
  logic [15:0] fresh_preferred;

  assign fresh_request   = request & ~grant;
  assign fresh_preferred = preferred & ~grant;
  assign candidates      = (|fresh_preferred) ? fresh_preferred : fresh_request;
  assign masked          = candidates & after_last;
  assign pick            = (|masked) ? first_one(masked) : first_one(candidates);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant       <= '0;
      grant_valid <= 1'b0;
      after_last  <= '0;
    end else begin
      grant       <= enable ? pick : '0;
      grant_valid <= enable & (|fresh_request);
      if (|grant)
        after_last <= after_any(grant);
    end
  end

endmodule
