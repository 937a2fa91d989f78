// ============================================================================
// bir_pkg.sv    header layout, opcodes and line hash
// ============================================================================

// The testbench and the reference model use the sizes and line counts that
// the RTL does not.
/* verilator lint_off UNUSEDPARAM */
package bir_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int HDR_WIDTH   = 80;
  localparam int LINE_WIDTH  = 34;
  localparam int TAG_WIDTH   = 12;
  localparam int LDID_WIDTH  = 4;
  localparam int PORT_WIDTH  = 3;
  localparam int NUM_PORTS   = 8;
  localparam int NUM_LINKS   = 16;
  localparam int SET_WIDTH   = 8;

  // --------------------------------------------------------------------------
  // Header
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [20:0] reserved;
    logic [1:0]  len;
    logic [2:0]  port;
    logic [3:0]  ldid;
    logic [11:0] tag;
    logic [33:0] addr;
    logic [3:0]  opcode;
  } header_t;

  // Opcodes by class
  localparam logic [3:0] OP_REQ        = 4'h1;
  localparam logic [3:0] OP_CMP        = 4'h2;
  localparam logic [3:0] OP_BIRSP_I    = 4'h4;
  localparam logic [3:0] OP_BIRSP_S    = 4'h5;
  localparam logic [3:0] OP_BIRSP_E    = 4'h6;
  localparam logic [3:0] OP_BISNP_CUR  = 4'h8;
  localparam logic [3:0] OP_BISNP_DATA = 4'h9;
  localparam logic [3:0] OP_BISNP_INV  = 4'hA;
  localparam logic [3:0] OP_GO         = 4'h1;
  localparam logic [3:0] OP_HOLD       = 4'h2;
  localparam logic [3:0] OP_RELEASE    = 4'h3;

  // Line counts
  localparam logic [1:0] LEN_ONE  = 2'd0;
  localparam logic [1:0] LEN_TWO  = 2'd1;
  localparam logic [1:0] LEN_FOUR = 2'd2;

  // --------------------------------------------------------------------------
  // Protocol error kinds (ERROR_STATUS bit, ERROR_INFO code)
  // --------------------------------------------------------------------------
  localparam logic [3:0] ERR_UNEXPECTED_RSP  = 4'd0;
  localparam logic [3:0] ERR_UNEXPECTED_CMP  = 4'd1;
  localparam logic [3:0] ERR_ROUTE_MISS      = 4'd2;
  localparam logic [3:0] ERR_ROUTE_MISMATCH  = 4'd3;
  localparam logic [3:0] ERR_MISROUTED       = 4'd4;
  localparam logic [3:0] ERR_BAD_OPCODE      = 4'd5;
  localparam logic [3:0] ERR_BAD_LENGTH      = 4'd6;
  localparam logic [3:0] ERR_CREDIT_OVERFLOW = 4'd7;
  localparam logic [3:0] ERR_HEADER_OVERRUN  = 4'd8;
  localparam int         NUM_ERROR_KINDS     = 9;

  // Error event sources: link_rx 0-15, banks 16-25, link_tx 26-41. Ten
  // bank sources cover every allowed bank count.
  localparam int ERR_SOURCES = 42;

  // --------------------------------------------------------------------------
  // Line hash
  // --------------------------------------------------------------------------
  /* verilator lint_off UNUSEDSIGNAL */
  // The fold X and the upper bits T determine the line, so slice, bank,
  // set and stored tag together identify it exactly.
  function automatic logic [12:0] hash_fold(input logic [33:0] line);
    logic [20:0] upper;
    upper = line[33:13];
    return line[12:0] ^ upper[12:0] ^ {5'b0, upper[20:13]};
  endfunction

  function automatic logic [1:0] hash_slice(input logic [33:0] line);
    logic [12:0] fold;
    fold = hash_fold(line);
    return fold[3:2];
  endfunction

  function automatic logic [7:0] hash_set(input logic [33:0] line);
    logic [12:0] fold;
    fold = hash_fold(line);
    return fold[12:5];
  endfunction

  // Bank select and upper bits before the reduction to NUM_BANKS
  function automatic logic [23:0] hash_wide(input logic [33:0] line);
    logic [12:0] fold;
    fold = hash_fold(line);
    return {line[33:13], fold[4], fold[1:0]};
  endfunction

  function automatic logic [3:0] hash_bank(input logic [33:0] line, input int num_banks);
    logic [23:0] wide;
    wide = hash_wide(line);
    if (num_banks == 8)
      return {1'b0, wide[2:0]};
    return 4'(wide % 24'(num_banks));
  endfunction

  function automatic logic [21:0] hash_tag(input logic [33:0] line, input int num_banks);
    logic [23:0] wide;
    wide = hash_wide(line);
    if (num_banks == 8)
      return {1'b0, wide[23:3]};
    return 22'(wide / 24'(num_banks));
  endfunction

  /* verilator lint_on UNUSEDSIGNAL */

  // --------------------------------------------------------------------------
  // Sizes that follow the bank count
  // --------------------------------------------------------------------------
  function automatic int bank_width(input int num_banks);
    return (num_banks > 8) ? 4 : 3;
  endfunction

  function automatic int tag_width(input int num_banks);
    return (num_banks == 8) ? 21 : 22;
  endfunction

  // Line address from its slice, bank, set and stored tag
  function automatic logic [33:0] hash_line(input logic [1:0] slice, input logic [3:0] bank,
                                            input logic [7:0] set, input logic [21:0] tag,
                                            input int num_banks);
    logic [23:0] wide;
    logic [20:0] upper;
    logic [12:0] fold;
    if (num_banks == 8)
      wide = {tag[20:0], bank[2:0]};
    else
      wide = 24'(tag) * 24'(num_banks) + 24'(bank);
    upper = wide[23:3];
    fold  = {set, wide[2], slice, wide[1:0]};
    return {upper, fold ^ upper[12:0] ^ {5'b0, upper[20:13]}};
  endfunction

  // --------------------------------------------------------------------------
  // Bank entry
  // --------------------------------------------------------------------------
  localparam logic [1:0] ENTRY_FREE       = 2'b00;
  localparam logic [1:0] ENTRY_ALONE      = 2'b01;
  localparam logic [1:0] ENTRY_REQ_WAITER = 2'b10;
  localparam logic [1:0] ENTRY_SNP_WAITER = 2'b11;

  localparam logic KIND_REQ = 1'b0;
  localparam logic KIND_SNP = 1'b1;

  // REQ waiter: port is the host, extra[2:0] the target device.
  // SNP waiter: port is the device, extra the LD-ID.
  typedef struct packed {
    logic [1:0]  opcode;
    logic [3:0]  extra;
    logic [11:0] tag;
    logic [2:0]  port;
  } waiter_t;

  // At a bank count other than 8 the spare bit holds tag bit 21.
  typedef struct packed {
    logic        spare;
    waiter_t     waiter;
    logic [2:0]  destination;
    logic [2:0]  source;
    logic [11:0] id;
    logic [20:0] tag;
    logic        kind;
    logic [1:0]  occupancy;
  } entry_t;

  // --------------------------------------------------------------------------
  // Lookup through the request crossbar
  // --------------------------------------------------------------------------
  // entry is {class, slot} in the link queue. port is the target device of a
  // REQ and the routed host of an SNP. opcode keeps the low two bits.
  typedef struct packed {
`ifdef BIR_BLOCK_BI
    logic [1:0]  form;
`endif
    logic [2:0]  entry;
    logic [1:0]  len;
    logic [2:0]  port;
    logic [1:0]  opcode;
    logic [3:0]  ldid;
    logic [11:0] id;
    logic [21:0] tag;
    logic [7:0]  set;
  } lookup_t;

  // --------------------------------------------------------------------------
  // Outgoing messages
  // --------------------------------------------------------------------------
  // The opcode keeps its low two bits. The egress class gives the upper two:
  // 00 for an answer, 10 for a BISnp and 01 for a BIRsp.
  typedef struct packed {
    logic [1:0]  opcode;
    logic [11:0] tag;
    logic [3:0]  ldid;
    logic [2:0]  port;
  } fields_t;

  typedef struct packed {
    logic [33:0] addr;
    logic [1:0]  len;
    fields_t     fields;
  } message_t;

  // A message part names its destination link one-hot, all zero when the
  // result has no such part.
  typedef struct packed {
    logic        snoop;
    logic [7:0]  links;
    fields_t     fields;
  } host_part_t;

  typedef struct packed {
    logic [7:0]  links;
    fields_t     fields;
  } device_part_t;

  // Revision
`ifdef BIR_BLOCK_BI
  localparam bit BLOCK_REVISION = 1'b1;
`else
  localparam bit BLOCK_REVISION = 1'b0;
`endif

`ifdef BIR_BLOCK_BI
  // Role of a lookup in a Blk form. The last code is the forward pass of a
  // BISnp form and the last line of a BIRsp form that had an error.
  localparam logic [1:0] FORM_NONE    = 2'd0;
  localparam logic [1:0] FORM_LINE    = 2'd1;
  localparam logic [1:0] FORM_LAST    = 2'd2;
  localparam logic [1:0] FORM_FORWARD = 2'd3;
  localparam logic [1:0] FORM_SILENT  = 2'd3;

`endif
  // First error source of the banks and of the egress links
  localparam int ERR_SOURCE_BANK = 16;
  localparam int ERR_SOURCE_TX   = 26;

endpackage
/* verilator lint_on UNUSEDPARAM */
