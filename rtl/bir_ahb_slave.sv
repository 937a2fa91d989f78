// ============================================================================
// bir_ahb_slave.sv    AHB-Lite slave, fabric side of the handshake
// ============================================================================

module bir_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        outputs_reset_n,
  input  logic        core_rst_n,

  input  logic        hsel,
  input  logic [15:0] haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  // IDLE and BUSY differ from NONSEQ and SEQ in bit 1 alone
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  // Bursts, protection and locking do not change how a transfer is served
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic        hmastlock,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  output logic        reg_request,
  output logic [9:0]  reg_address,
  output logic        reg_write,
  output logic [31:0] reg_write_data,
  input  logic        reg_acknowledge,
  input  logic [31:0] reg_read_data
);

  // ==========================================================================
  // Synchronizers
  // ==========================================================================
  logic core_running;
  logic acknowledge_synced;

  // Both reset to 1. The core is taken as running, so that a transfer at the
  // first edge after a fabric reset is served, and the acknowledge as high,
  // so that no request starts before the core's acknowledge has been seen low.
  bir_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_rst_n),
    .q     (core_running)
  );

  bir_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reg_acknowledge),
    .q     (acknowledge_synced)
  );

  // ==========================================================================
  // Address decode
  // ==========================================================================
  logic transfer;
  logic mapped;
  logic legal;

  assign transfer = hsel && hready && htrans[1];

  always_comb begin
    mapped = 1'b0;
    if (haddr[15:11] == 5'b00000) begin
      if (haddr[10:9] == 2'b10) begin
        mapped = 1'b1;
      end else if (haddr[10:6] == 5'b00000) begin
        case (haddr[5:2])
          4'h0, 4'h1, 4'h2, 4'h3, 4'h4, 4'h5: mapped = 1'b1;
          4'h8, 4'h9, 4'hA, 4'hB, 4'hC:       mapped = 1'b1;
          default:                            mapped = 1'b0;
        endcase
      end
    end
  end

  assign legal = hsize == 3'b010 && haddr[1:0] == 2'b00 && mapped;

  // ==========================================================================
  // Transfer state
  // ==========================================================================
  // Bit 0 of the code is the registered hreadyout and bit 1 the registered
  // hresp, so both outputs come straight from flops.
  typedef enum logic [2:0] {
    IDLE         = 3'b001,
    WAIT_CORE    = 3'b000,
    DONE         = 3'b101,
    ERROR_FIRST  = 3'b010,
    ERROR_SECOND = 3'b011
  } transfer_state_t;

  transfer_state_t state;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      reg_request <= 1'b0;
      hrdata      <= 32'd0;
    end else begin
      case (state)
        WAIT_CORE: begin
          if (!core_running) begin
            state       <= ERROR_FIRST;
            reg_request <= 1'b0;
          end else if (reg_request && acknowledge_synced) begin
            state       <= DONE;
            reg_request <= 1'b0;
            hrdata      <= reg_read_data;
          end else if (!acknowledge_synced) begin
            reg_request <= 1'b1;
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_SECOND;
        end
        default: begin
          if (transfer && (!legal || !core_running)) begin
            state <= ERROR_FIRST;
          end else if (transfer) begin
            state <= WAIT_CORE;
          end else begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Held words have no reset. A fabric reset then cannot change them while
  // the core may still sample a request that the reset withdrew.
  always_ff @(posedge clk) begin
    if (state[0] && transfer) begin
      reg_address <= haddr[11:2];
      reg_write   <= hwrite;
    end
    if (state == WAIT_CORE && !reg_request) begin
      reg_write_data <= hwdata;
    end
  end

  // Ready during the fabric reset, before the first clock edge as well. The
  // outputs follow a reset flop that clears with the pin, so that no timed
  // path runs from the reset pin to the bus.
  assign hreadyout = state[0] || !outputs_reset_n;
  assign hresp     = state[1] && outputs_reset_n;

endmodule
