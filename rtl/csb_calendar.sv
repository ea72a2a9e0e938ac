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

  // One-hot ring of the slot looked up, one ahead of the slot in T0. Reset
  // leaves slot 0 in T0, so the ring starts at slot 1.
  logic [SLOTS-1:0] lookup_slot;

  always_ff @(posedge clk) begin
    if (rst)
      lookup_slot <= SLOTS'(2);
    else
      lookup_slot <= {lookup_slot[SLOTS-2:0], lookup_slot[SLOTS-1]};
  end

  // ==========================================================================
  // Lookup one slot ahead
  // ==========================================================================

  logic [SLOTS-1:0]       entry_usable;
  logic                   entry_enable;
  logic [CLIENT_BITS-1:0] entry_client;

  always_comb begin
    for (int index = 0; index < SLOTS; index++)
      entry_usable[index] = cal_enable[index] && cal_client[index] < CLIENT_BITS'(CLIENTS);
    entry_enable = |(lookup_slot & entry_usable);

    for (int bit_index = 0; bit_index < CLIENT_BITS; bit_index++) begin
      logic [SLOTS-1:0] column;
      for (int index = 0; index < SLOTS; index++)
        column[index] = lookup_slot[index] & cal_client[index][bit_index];
      entry_client[bit_index] = |column;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      turn_valid <= 1'b0;
    else
      turn_valid <= entry_enable;
  end

  always_ff @(posedge clk)
    turn_client <= entry_client;

endmodule
