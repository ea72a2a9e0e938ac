// ============================================================================
// csb_reset_sync.sv  Reset synchronizer with two retiming flops
// ============================================================================

module csb_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst
);

  logic released;
  logic held;

  csb_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_pin_n),
    .d     (1'b1),
    .q     (released)
  );

  // Assertion and release both reach the logic on a clock edge, because
  // these two flops have no asynchronous clear.
  always_ff @(posedge clk) begin
    held <= ~released;
    rst  <= held;
  end

endmodule
