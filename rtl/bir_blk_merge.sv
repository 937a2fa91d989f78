// ============================================================================
// bir_blk_merge.sv    Blk form messages of one hazard bank
// ============================================================================

module bir_blk_merge
  import bir_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  lookup_t      read_lookup,
  input  logic [3:0]   read_link,
  output logic         read_forward,

  input  lookup_t      lookup,
  input  logic [3:0]   lookup_link,
  input  logic         forward_valid,
  input  logic         applied,
  input  logic         hit,
  input  logic         match_applies,
  input  logic [1:0]   match_occupancy,
  input  logic         match_spare,
  input  logic [2:0]   waiter_port,
  input  logic         verdict_message,
  input  host_part_t   verdict_host,
  input  device_part_t verdict_device,

  output logic         push,
  output logic [1:0]   push_len,
  output logic [1:0]   push_device_len,
  output host_part_t   push_host,
  output device_part_t push_device,

  output logic         report_waiter,
  output logic         promote_valid,
  output logic [2:0]   promote_device
);

  logic is_device;
  logic is_req;
  logic is_rsp;
  logic is_snp;

  assign is_device = lookup_link[3];
  assign is_req    = !is_device && !lookup.entry[2];
  assign is_rsp    = !is_device &&  lookup.entry[2];
  assign is_snp    =  is_device &&  lookup.entry[2];

  // --------------------------------------------------------------------------
  // Forward pass
  // --------------------------------------------------------------------------
  // The forward pass of a BISnp form only carries its header to the result
  // buffer. The bank gives it no compare, so it stays off the SRAM path.
  assign read_forward = read_link[3] && read_lookup.entry[2] && read_lookup.form == FORM_FORWARD;

  // --------------------------------------------------------------------------
  // Message of a form line
  // --------------------------------------------------------------------------
  // Only the last line of a form forwards it. A promoted waiter of a form
  // line is reported to its device link instead of forwarded.
  logic         keep_device;
  logic         message;
  host_part_t   host;
  device_part_t device;

  assign keep_device = is_rsp && lookup.form != FORM_LINE && lookup.form != FORM_SILENT;

  always_comb begin
    message = verdict_message;
    host    = verdict_host;
    device  = verdict_device;
    if (is_snp && lookup.form == FORM_LINE) begin
      message = 1'b0;
      host    = '0;
    end
    if (!is_req && !is_snp) begin
      if (match_occupancy == ENTRY_SNP_WAITER && match_spare)
        host = '0;
      if (!keep_device)
        device = '0;
      message = match_applies &&
                (keep_device || match_occupancy == ENTRY_REQ_WAITER ||
                 (match_occupancy == ENTRY_SNP_WAITER && !match_spare));
    end
  end

  // --------------------------------------------------------------------------
  // Result buffer entry
  // --------------------------------------------------------------------------
  // len goes with the host message and device_len with the device message,
  // because a BIRsp form line can promote a single-line BISnp
  assign push            = (applied && message) || forward_valid;
  assign push_len        = is_device ? lookup.len : 2'd0;
  assign push_device_len = is_device ? 2'd0 : lookup.len;

  // The forward pass sends the BISnp that the last line would have sent
  always_comb begin
    push_host   = host;
    push_device = device;
    if (forward_valid) begin
      push_host               = '0;
      push_host.snoop         = 1'b1;
      push_host.links         = 8'(1) << lookup.port;
      push_host.fields.opcode = lookup.opcode;
      push_host.fields.tag    = lookup.id;
      push_host.fields.ldid   = lookup.ldid;
      push_host.fields.port   = lookup_link[2:0];
      push_device             = '0;
    end
  end

  // --------------------------------------------------------------------------
  // Waiter report and promotion notice
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n)
      promote_valid <= 1'b0;
    else
      promote_valid <= applied && !is_req && !is_snp && match_applies &&
                       match_occupancy == ENTRY_SNP_WAITER && match_spare;
    report_waiter  <= !forward_valid && is_snp && hit && match_applies;
    promote_device <= waiter_port;
  end

  // Fields that only the bank uses
  logic unused;
  assign unused = ^{read_lookup.set, read_lookup.tag, read_lookup.id, read_lookup.ldid, read_lookup.opcode,
                    read_lookup.port, read_lookup.len, read_lookup.entry[1:0], read_link[2:0],
                    lookup.set, lookup.tag};

endmodule
