// ============================================================================
// bir_reset_sync.sv    reset synchronizer, asynchronous assert
// ============================================================================

module bir_reset_sync #(
  // 2 for a reset that its source releases at any time. 1 for one that its
  // source releases synchronously to clk, which the flop then passes on at
  // the first edge after the release.
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  // These flops are the only ones in the design with an asynchronous reset.
  // They map to DFFASRHQNx1 with its set input tied off. With one stage,
  // stage_1 loads nothing and synthesis removes it.
  logic stage_1;
  logic stage_2;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= 1'b1;
      stage_2 <= STAGES == 1 ? 1'b1 : stage_1;
    end
  end

  // Scan takes the reset straight from the pin in test mode
  assign rst_out_n = test_mode ? rst_in_n : stage_2;

endmodule
