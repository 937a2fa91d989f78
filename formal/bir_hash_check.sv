// ============================================================================
// bir_hash_check.sv    line hash inverse, for the one-to-one proof
// ============================================================================

module bir_hash_check
  import bir_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input logic [33:0] line
);

  // ==========================================================================
  // Forward hash
  // ==========================================================================
  logic [1:0]  slice;
  logic [7:0]  set;
  logic [3:0]  bank;
  logic [21:0] tag;

  assign slice = hash_slice(line);
  assign set   = hash_set(line);
  assign bank  = hash_bank(line, NUM_BANKS);
  assign tag   = hash_tag(line, NUM_BANKS);

  // ==========================================================================
  // Inverse from the stored fields
  // ==========================================================================
  logic [23:0] wide;
  logic [20:0] upper;
  logic [2:0]  bank_select;
  logic [12:0] fold;
  logic [12:0] mix;
  logic [33:0] recovered;

  // At 8 banks only 21 tag bits are stored, so bit 21 takes no part
  assign wide        = NUM_BANKS == 8 ? {tag[20:0], bank[2:0]}
                                      : 24'(tag) * 24'(NUM_BANKS) + 24'(bank);
  assign upper       = wide[23:3];
  assign bank_select = wide[2:0];
  assign fold        = {set, bank_select[2], slice, bank_select[1:0]};
  assign mix         = upper[12:0] ^ {5'b0, upper[20:13]};
  assign recovered   = {upper, fold ^ mix};

  // ==========================================================================
  // Properties
  // ==========================================================================
  always_comb begin
    assert (recovered == line);
    assert (32'(bank) < NUM_BANKS);
    assert (NUM_BANKS != 8 || !tag[21]);
  end

endmodule
