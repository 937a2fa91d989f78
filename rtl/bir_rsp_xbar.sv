// ============================================================================
// bir_rsp_xbar.sv    answer crossbar from the result buffers to egress
// ============================================================================

module bir_rsp_xbar
  import bir_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [NUM_BANKS-1:0][33:0]    result_addr,
  input  logic [NUM_BANKS-1:0][1:0]     result_len,
  input  host_part_t [NUM_BANKS-1:0]    result_host,
  input  device_part_t [NUM_BANKS-1:0]  result_device,
`ifdef BIR_BLOCK_BI
  input  logic [NUM_BANKS-1:0][1:0]     result_device_len,
`endif
  output logic [NUM_BANKS-1:0]          host_taken,
  output logic [NUM_BANKS-1:0]          device_taken,

  input  logic [7:0]                    answer_room,
  input  logic [7:0]                    snoop_room,
  output logic [7:0]                    host_push,
  output logic [7:0]                    host_push_snoop,
  output message_t [7:0]                host_message,

  input  logic [7:0]                    device_room,
  output logic [7:0]                    device_push,
  output message_t [7:0]                device_message
);

  function automatic logic [NUM_BANKS-1:0] banks_after(input logic [NUM_BANKS-1:0] bits);
    logic [NUM_BANKS-1:0] seen;
    seen = bits << 1;
    for (int step = 1; step < NUM_BANKS; step = step * 2)
      seen = seen | (seen << step);
    return seen;
  endfunction

  // Round robin over the banks after the last pick, then from bank 0. Bank
  // b loses to every wanting bank ahead of it. Which banks are ahead depends
  // only on the registered pointer, so each pick is one AND-OR term over the
  // requests instead of a priority chain.
  function automatic logic [NUM_BANKS-1:0] round_robin(input logic [NUM_BANKS-1:0] wanting,
                                                       input logic [NUM_BANKS-1:0] after_last);
    logic [NUM_BANKS-1:0] pick;
    logic                 blocked;
    for (int b = 0; b < NUM_BANKS; b++) begin
      blocked = 1'b0;
      for (int j = 0; j < NUM_BANKS; j++) begin
        if (j < b)
          blocked = blocked | (wanting[j] && (after_last[j] || !after_last[b]));
        else if (j > b)
          blocked = blocked | (wanting[j] && after_last[j] && !after_last[b]);
      end
      pick[b] = wanting[b] && !blocked;
    end
    return pick;
  endfunction

  // --------------------------------------------------------------------------
  // Host destinations
  // --------------------------------------------------------------------------
  logic [NUM_BANKS-1:0] host_after_last [8];
  logic [NUM_BANKS-1:0] host_pick [8];

  always_comb begin
    logic [NUM_BANKS-1:0] wanting;
    host_taken = '0;
    for (int h = 0; h < 8; h++) begin
      for (int b = 0; b < NUM_BANKS; b++)
        wanting[b] = result_host[b].links[h] && (result_host[b].snoop ? snoop_room[h] : answer_room[h]);
      host_pick[h] = round_robin(wanting, host_after_last[h]);
      host_taken   = host_taken | host_pick[h];

      host_push[h]       = |wanting;
      host_push_snoop[h] = 1'b0;
      host_message[h]    = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (host_pick[h][b]) begin
          host_push_snoop[h]     = host_push_snoop[h] | result_host[b].snoop;
          host_message[h].addr   = host_message[h].addr | result_addr[b];
          host_message[h].len    = host_message[h].len | (result_host[b].snoop ? result_len[b] : 2'd0);
          host_message[h].fields = host_message[h].fields | result_host[b].fields;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Device destinations
  // --------------------------------------------------------------------------
  logic [NUM_BANKS-1:0] device_after_last [8];
  logic [NUM_BANKS-1:0] device_pick [8];

  always_comb begin
    logic [NUM_BANKS-1:0] wanting;
    device_taken = '0;
    for (int d = 0; d < 8; d++) begin
      for (int b = 0; b < NUM_BANKS; b++)
        wanting[b] = result_device[b].links[d] && device_room[d];
      device_pick[d] = round_robin(wanting, device_after_last[d]);
      device_taken   = device_taken | device_pick[d];

      device_push[d]    = |wanting;
      device_message[d] = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (device_pick[d][b]) begin
          device_message[d].addr   = device_message[d].addr | result_addr[b];
`ifdef BIR_BLOCK_BI
          device_message[d].len    = device_message[d].len | result_device_len[b];
`else
          device_message[d].len    = device_message[d].len | result_len[b];
`endif
          device_message[d].fields = device_message[d].fields | result_device[b].fields;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Round-robin pointers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < 8; p++) begin
        host_after_last[p]   <= '0;
        device_after_last[p] <= '0;
      end
    end else begin
      for (int p = 0; p < 8; p++) begin
        if (host_push[p])
          host_after_last[p] <= banks_after(host_pick[p]);
        if (device_push[p])
          device_after_last[p] <= banks_after(device_pick[p]);
      end
    end
  end

endmodule
