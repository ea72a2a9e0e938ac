// ============================================================================
// csb_calendar.sv  Slot counter and turn lookup
// ============================================================================

module csb_calendar
  import csb_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,

  input  logic [SLOTS-1:0]                 cal_enable,
  input  logic [SLOTS-1:0][CLIENT_BITS-1:0] cal_client,

  output logic                             turn_valid,
  output logic [CLIENT_BITS-1:0]           turn_client
);

  // ==========================================================================
  // Slot counter
  // ==========================================================================

  logic [5:0] slot;
  logic [5:0] next_slot;

  assign next_slot = (slot == 6'(SLOTS - 1)) ? 6'd0 : slot + 6'd1;

  always_ff @(posedge clk) begin
    if (rst)
      slot <= '0;
    else
      slot <= next_slot;
  end

  // ==========================================================================
  // Lookup one slot ahead
  // ==========================================================================

  logic                   entry_enable;
  logic [CLIENT_BITS-1:0] entry_client;

  always_comb begin
    entry_enable = 1'b0;
    entry_client = '0;
    for (int index = 0; index < SLOTS; index++)
      if (next_slot == 6'(index)) begin
        entry_enable = cal_enable[index];
        entry_client = cal_client[index];
      end
  end

  always_ff @(posedge clk) begin
    if (rst)
      turn_valid <= 1'b0;
    else
      turn_valid <= entry_enable && entry_client < CLIENT_BITS'(CLIENTS);
  end

  always_ff @(posedge clk)
    turn_client <= entry_client;

endmodule
