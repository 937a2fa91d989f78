// ============================================================================
// bir_route_table.sv    device port and LD-ID to host port
// ============================================================================

module bir_route_table (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            write_enable,
  input  logic [6:0]      index,
  input  logic [3:0]      write_data,
  output logic [3:0]      read_data,
  input  logic [8*4-1:0]  lookup_ldid,
  output logic [7:0]      lookup_valid,
  output logic [8*3-1:0]  lookup_host
);

  // Entry {valid, host[2:0]} at 16 * device + LD-ID
  logic [127:0][3:0] entries;
  logic [127:0]      selected;
  logic [3:0]        load_value;

  // Reset shares the write path, so each bit needs only one load mux
  assign load_value = rst_n ? write_data : 4'd0;

  for (genvar entry = 0; entry < 128; entry++) begin : g_entry
    assign selected[entry] = index == 7'(entry);

    always_ff @(posedge clk) begin
      if (!rst_n || (write_enable && selected[entry])) begin
        entries[entry] <= load_value;
      end
    end
  end

  // One-hot read, sharing the write decode
  always_comb begin
    read_data = 4'd0;
    for (int entry = 0; entry < 128; entry++) begin
      read_data = read_data | (entries[entry] & {4{selected[entry]}});
    end
  end

  // --------------------------------------------------------------------------
  // Lookup ports
  // --------------------------------------------------------------------------
  // Each device link reads only its own 16 entries.
  for (genvar device = 0; device < 8; device++) begin : g_lookup
    logic [3:0] ldid;
    logic [3:0] entry;

    assign ldid = lookup_ldid[4*device +: 4];

    always_comb begin
      entry = 4'd0;
      for (int slot = 0; slot < 16; slot++) begin
        entry = entry | (entries[16*device + slot] & {4{ldid == 4'(slot)}});
      end
    end

    assign lookup_valid[device]       = entry[3];
    assign lookup_host[3*device +: 3] = entry[2:0];
  end

endmodule
