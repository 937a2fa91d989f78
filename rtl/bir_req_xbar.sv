// ============================================================================
// bir_req_xbar.sv    request crossbar from 16 links to the banks
// ============================================================================

module bir_req_xbar
  import bir_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic [15:0][NUM_BANKS-1:0]    issue,
  input  lookup_t [15:0]                issue_lookup,
  output logic [NUM_BANKS-1:0]          read_valid,
  output lookup_t [NUM_BANKS-1:0]       read_lookup,
  output logic [NUM_BANKS-1:0][3:0]     read_link
);

  // A bank grants one link per cycle, so at most one link issues to it and
  // each bank takes an AND-OR of the links.
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      read_valid[b]  = 1'b0;
      read_lookup[b] = '0;
      read_link[b]   = '0;
      for (int l = 0; l < 16; l++) begin
        if (issue[l][b]) begin
          read_valid[b]  = 1'b1;
          read_lookup[b] = read_lookup[b] | issue_lookup[l];
          read_link[b]   = read_link[b] | 4'(l);
        end
      end
    end
  end

endmodule
