// ============================================================================
// bir_regs.sv    core-side registers, error status and counters
// ============================================================================

module bir_regs
  import bir_pkg::*;
#(
  parameter int NUM_BANKS = 8,
  parameter bit BLOCK_BI  = 1'b0
) (
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         reg_request,
  input  logic [9:0]                   reg_address,
  input  logic                         reg_write,
  input  logic [31:0]                  reg_write_data,
  output logic                         reg_acknowledge,
  output logic [31:0]                  reg_read_data,

  output logic [1:0]                   slice_id,
  output logic [15:0]                  link_enable,

  output logic                         route_write_enable,
  output logic [6:0]                   route_index,
  output logic [3:0]                   route_write_data,
  input  logic [3:0]                   route_read_data,

  input  logic                         walk_done,
  input  logic [NUM_BANKS-1:0]         lookup_event,
  input  logic [NUM_BANKS-1:0]         retry_event,
  input  logic [NUM_BANKS-1:0]         replay_event,
  input  logic [ERR_SOURCES-1:0]       error_event,
  input  logic [ERR_SOURCES*4-1:0]     error_kind,
  input  logic [ERR_SOURCES*4-1:0]     error_link
);

  // ==========================================================================
  // Register map (word addresses)
  // ==========================================================================
  localparam logic [9:0] ADDR_ID           = 10'h000;
  localparam logic [9:0] ADDR_CONTROL      = 10'h001;
  localparam logic [9:0] ADDR_LINK_ENABLE  = 10'h002;
  localparam logic [9:0] ADDR_STATUS       = 10'h003;
  localparam logic [9:0] ADDR_ERROR_STATUS = 10'h004;
  localparam logic [9:0] ADDR_ERROR_INFO   = 10'h005;
  localparam logic [9:0] ADDR_CYCLE_COUNT  = 10'h008;
  localparam logic [9:0] ADDR_LOOKUP_COUNT = 10'h009;
  localparam logic [9:0] ADDR_RETRY_COUNT  = 10'h00A;
  localparam logic [9:0] ADDR_REPLAY_COUNT = 10'h00B;
  localparam logic [9:0] ADDR_ERROR_COUNT  = 10'h00C;
  localparam logic [2:0] ADDR_ROUTE_PAGE   = 3'b010;

  localparam logic [15:0] ID_CODE = 16'h4249;

  // ==========================================================================
  // Handshake, core side
  // ==========================================================================
  typedef enum logic [1:0] {
    WAIT_LOW    = 2'd0,
    IDLE        = 2'd1,
    ACCESS      = 2'd2,
    ACKNOWLEDGE = 2'd3
  } handshake_state_t;

  handshake_state_t state;
  logic             request_synced;
  logic [9:0]       access_address;
  logic             access_write;
  /* verilator lint_off UNUSEDSIGNAL */
  // No register takes write data bits 30 to 16
  logic [31:0]      access_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0]      read_value;

  // The synchronizer resets to 1, so after a core reset a request level that
  // was already high is ignored until it has been seen low.
  bir_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reg_request),
    .q     (request_synced)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state           <= WAIT_LOW;
      reg_acknowledge <= 1'b0;
    end else begin
      case (state)
        WAIT_LOW: begin
          if (!request_synced) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (request_synced) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          state           <= ACKNOWLEDGE;
          reg_acknowledge <= 1'b1;
        end
        default: begin
          if (!request_synced) begin
            state           <= IDLE;
            reg_acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // Held words from the fabric, qualified by the synchronized request
  always_ff @(posedge clk) begin
    if (state == IDLE && request_synced) begin
      access_address <= reg_address;
      access_write   <= reg_write;
      access_data    <= reg_write_data;
    end
  end

  // Read data has no reset, so a core reset never changes it while the
  // fabric side may still be sampling it after an acknowledge.
  always_ff @(posedge clk) begin
    if (state == ACCESS) begin
      reg_read_data <= read_value;
    end
  end

  // ==========================================================================
  // Write decode
  // ==========================================================================
  logic write_strobe;
  logic control_write;
  logic link_enable_write;
  logic error_status_write;
  logic snapshot;
  logic clear;

  assign write_strobe       = state == ACCESS && access_write;
  assign control_write      = write_strobe && access_address == ADDR_CONTROL;
  assign link_enable_write  = write_strobe && access_address == ADDR_LINK_ENABLE;
  assign error_status_write = write_strobe && access_address == ADDR_ERROR_STATUS;
  assign snapshot           = control_write && access_data[8];
  assign clear              = control_write && access_data[9];

  assign route_write_enable = write_strobe && access_address[9:7] == ADDR_ROUTE_PAGE;
  assign route_index        = access_address[6:0];
  assign route_write_data   = {access_data[31], access_data[2:0]};

  // ==========================================================================
  // Configuration
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_id    <= 2'd0;
      link_enable <= 16'hFFFF;
    end else begin
      if (control_write) begin
        slice_id <= access_data[1:0];
      end
      if (link_enable_write) begin
        link_enable <= access_data[15:0];
      end
    end
  end

  // ==========================================================================
  // Event inputs
  // ==========================================================================
  // The events are reduced and registered before they reach the counters and
  // status bits, so every count lags its event by one extra core cycle.
  // Bank events are zero-extended to the width of the error events
  function automatic logic [5:0] count_events(input logic [ERR_SOURCES-1:0] events);
    logic [5:0] total;
    total = 6'd0;
    for (int source = 0; source < ERR_SOURCES; source++) begin
      total = total + 6'(events[source]);
    end
    return total;
  endfunction

  // Lowest source index wins. The records form a heap, leaves in source
  // order from node TREE_LEAVES - 1, and each node takes its left child
  // when that is valid.
  localparam int TREE_LEAVES = 64;

  typedef struct packed {
    logic       valid;
    logic [3:0] kind;
    logic [3:0] link;
  } error_record_t;

  error_record_t [2*TREE_LEAVES-2:0] tree;
  error_record_t                     first_error;
  logic [NUM_ERROR_KINDS-1:0]        error_hit;

  for (genvar leaf = 0; leaf < TREE_LEAVES; leaf++) begin : g_leaf
    if (leaf < ERR_SOURCES) begin : g_source
      assign tree[TREE_LEAVES-1+leaf] = {error_event[leaf], error_kind[4*leaf +: 4], error_link[4*leaf +: 4]};
    end else begin : g_padding
      assign tree[TREE_LEAVES-1+leaf] = '0;
    end
  end

  for (genvar node = 0; node < TREE_LEAVES - 1; node++) begin : g_node
    assign tree[node] = tree[2*node+1].valid ? tree[2*node+1] : tree[2*node+2];
  end

  assign first_error = tree[0];

  always_comb begin
    error_hit = '0;
    for (int source = 0; source < ERR_SOURCES; source++) begin
      for (int kind = 0; kind < NUM_ERROR_KINDS; kind++) begin
        if (error_event[source] && error_kind[4*source +: 4] == 4'(kind)) begin
          error_hit[kind] = 1'b1;
        end
      end
    end
  end

  logic                       cycle_increment;
  logic [3:0]                 lookup_increment;
  logic [3:0]                 retry_increment;
  logic [3:0]                 replay_increment;
  logic [5:0]                 error_increment;
  logic [NUM_ERROR_KINDS-1:0] error_hit_q;
  error_record_t              first_error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_increment  <= 1'b0;
      lookup_increment <= 4'd0;
      retry_increment  <= 4'd0;
      replay_increment <= 4'd0;
      error_increment  <= 6'd0;
      error_hit_q      <= '0;
      first_error_q    <= '0;
    end else begin
      cycle_increment  <= walk_done;
      lookup_increment <= 4'(count_events(ERR_SOURCES'(lookup_event)));
      retry_increment  <= 4'(count_events(ERR_SOURCES'(retry_event)));
      replay_increment <= 4'(count_events(ERR_SOURCES'(replay_event)));
      error_increment  <= count_events(error_event);
      error_hit_q      <= error_hit;
      first_error_q    <= first_error;
    end
  end

  // ==========================================================================
  // Error status and last error
  // ==========================================================================
  logic [NUM_ERROR_KINDS-1:0] error_status;
  logic [3:0]                 error_info_kind;
  logic [3:0]                 error_info_link;
  logic [NUM_ERROR_KINDS-1:0] error_clear;

  // A new error in the cycle of the write-one-to-clear stays set
  assign error_clear = error_status_write ? access_data[NUM_ERROR_KINDS-1:0] : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_status    <= '0;
      error_info_kind <= 4'd0;
      error_info_link <= 4'd0;
    end else begin
      error_status <= (error_status & ~error_clear) | error_hit_q;
      if (first_error_q.valid) begin
        error_info_kind <= first_error_q.kind;
        error_info_link <= first_error_q.link;
      end
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================
  logic [31:0] cycle_running;
  logic [31:0] lookup_running;
  logic [31:0] retry_running;
  logic [31:0] replay_running;
  logic [31:0] error_running;

  logic [31:0] cycle_count;
  logic [31:0] lookup_count;
  logic [31:0] retry_count;
  logic [31:0] replay_count;
  logic [31:0] error_count;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      cycle_running  <= 32'd0;
      lookup_running <= 32'd0;
      retry_running  <= 32'd0;
      replay_running <= 32'd0;
      error_running  <= 32'd0;
    end else begin
      cycle_running  <= cycle_running + 32'(cycle_increment);
      lookup_running <= lookup_running + 32'(lookup_increment);
      retry_running  <= retry_running + 32'(retry_increment);
      replay_running <= replay_running + 32'(replay_increment);
      error_running  <= error_running + 32'(error_increment);
    end
  end

  // With SNAPSHOT and CLEAR together, the copy takes the values before the clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_count  <= 32'd0;
      lookup_count <= 32'd0;
      retry_count  <= 32'd0;
      replay_count <= 32'd0;
      error_count  <= 32'd0;
    end else if (snapshot) begin
      cycle_count  <= cycle_running;
      lookup_count <= lookup_running;
      retry_count  <= retry_running;
      replay_count <= replay_running;
      error_count  <= error_running;
    end
  end

  // ==========================================================================
  // Read mux
  // ==========================================================================
  always_comb begin
    read_value = 32'd0;
    if (access_address[9:7] == ADDR_ROUTE_PAGE) begin
      read_value[31]  = route_read_data[3];
      read_value[2:0] = route_read_data[2:0];
    end else begin
      case (access_address)
        ADDR_ID:           read_value = {ID_CODE, 7'd0, BLOCK_BI, 8'(NUM_BANKS)};
        ADDR_CONTROL:      read_value = {30'd0, slice_id};
        ADDR_LINK_ENABLE:  read_value = {16'd0, link_enable};
        ADDR_STATUS:       read_value = {31'd0, walk_done};
        ADDR_ERROR_STATUS: read_value = 32'(error_status);
        ADDR_ERROR_INFO:   read_value = {20'd0, error_info_kind, 4'd0, error_info_link};
        ADDR_CYCLE_COUNT:  read_value = cycle_count;
        ADDR_LOOKUP_COUNT: read_value = lookup_count;
        ADDR_RETRY_COUNT:  read_value = retry_count;
        ADDR_REPLAY_COUNT: read_value = replay_count;
        ADDR_ERROR_COUNT:  read_value = error_count;
        default:           read_value = 32'd0;
      endcase
    end
  end

endmodule
