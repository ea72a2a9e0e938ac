// ============================================================================
// csb_phase_bank.sv  Phase accumulators and byte counts of the turns
// ============================================================================

module csb_phase_bank
  import csb_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,

  input  logic                              turn_valid,
  input  logic [CLIENT_BITS-1:0]            turn_client,

  input  logic [CLIENTS-1:0][31:0]          step,
  input  logic [CLIENTS-1:0][31:0]          offset,
  input  logic                              restart_pulse,
  input  logic [CLIENT_BITS-1:0]            restart_client,
  input  logic                              flush_pulse,
  input  logic [CLIENT_BITS-1:0]            flush_client,

  input  logic [CLIENTS-1:0]                word_ready,
  output logic                              take_valid,
  output logic [CLIENT_BITS-1:0]            take_client,
  output logic                              read_valid,
  output logic [CLIENT_BITS-1:0]            read_client,

  output logic                              sent_valid,
  output logic [CLIENT_BITS-1:0]            sent_client,
  output logic [5:0]                        sent_bytes,
  output logic [5:0]                        sent_leftover,
  output logic [CLIENTS-1:0][5:0]           leftover_bytes,
  output logic                              underrun_event,

  output logic                              tx_valid,
  output logic [CLIENT_BITS-1:0]            tx_client,
  output logic [6:0]                        tx_phase
);

  // ==========================================================================
  // T0  Context read
  // ==========================================================================

  // Only the carry of the low sum, the top bits of the phase and the
  // context fields are used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] context_read_data;
  logic [27:0] low_sum;
  logic [31:0] phase;
  /* verilator lint_on UNUSEDSIGNAL */

  logic        context_write;
  logic [63:0] context_write_data;

  logic                   valid_t1;
  logic [CLIENT_BITS-1:0] client_t1;
  logic                   valid_t2;
  logic [CLIENT_BITS-1:0] client_t2;
  logic                   valid_t3;
  logic [CLIENT_BITS-1:0] client_t3;
  logic [31:0]            accumulator_next_t3;
  logic [4:0]             leftover_next_t3;

  csb_rf_64x64 u_context_ram (
    .clk           (clk),
    .read_enable   (turn_valid),
    .read_address  (turn_client),
    .read_data     (context_read_data),
    .write_enable  (context_write),
    .write_address (client_t2),
    .write_data    (context_write_data)
  );

  always_ff @(posedge clk) begin
    if (rst)
      valid_t1 <= 1'b0;
    else
      valid_t1 <= turn_valid;
  end

  always_ff @(posedge clk)
    client_t1 <= turn_client;

  // ==========================================================================
  // T1  Context, step, offset and flags
  // ==========================================================================

  logic [CLIENTS-1:0] context_valid;
  logic [CLIENTS-1:0] restart_flag;

  logic        forward_far;
  logic [31:0] step_select;
  logic [31:0] offset_select;
  logic        context_valid_select;
  logic        restart_select;

  always_comb begin
    step_select          = '0;
    offset_select        = '0;
    context_valid_select = 1'b0;
    restart_select       = 1'b0;
    for (int client = 0; client < CLIENTS; client++)
      if (client_t1 == CLIENT_BITS'(client)) begin
        step_select          = step[client];
        offset_select        = offset[client];
        context_valid_select = context_valid[client];
        restart_select       = restart_flag[client];
      end
  end

  // The turn two ahead wrote its context on the edge that read this one, and
  // the macro returned the old word, so take the result from T3 instead.
  assign forward_far = valid_t3 && client_t3 == client_t1;

  logic [31:0] accumulator_t2;
  logic [4:0]  leftover_t2;
  logic        context_valid_t2;
  logic        forward_near_t2;
  logic [31:0] step_t2;
  logic [31:0] offset_t2;
  logic        restart_t2;

  always_ff @(posedge clk) begin
    if (rst)
      valid_t2 <= 1'b0;
    else
      valid_t2 <= valid_t1;
  end

  always_ff @(posedge clk) begin
    client_t2        <= client_t1;
    accumulator_t2   <= forward_far ? accumulator_next_t3 : context_read_data[31:0];
    leftover_t2      <= forward_far ? leftover_next_t3 : context_read_data[36:32];
    context_valid_t2 <= forward_far || context_valid_select;
    forward_near_t2  <= valid_t2 && client_t2 == client_t1;
    step_t2          <= step_select;
    offset_t2        <= offset_select;
    restart_t2       <= restart_select;
  end

  // Sample and clear the restart flag; a register write in the same cycle wins
  for (genvar client = 0; client < CLIENTS; client++) begin : g_restart
    always_ff @(posedge clk) begin
      if (rst)
        restart_flag[client] <= 1'b0;
      else if (restart_pulse && restart_client == CLIENT_BITS'(client))
        restart_flag[client] <= 1'b1;
      else if (flush_pulse && flush_client == CLIENT_BITS'(client))
        restart_flag[client] <= 1'b0;
      else if (valid_t1 && client_t1 == CLIENT_BITS'(client))
        restart_flag[client] <= 1'b0;
    end
  end

  // ==========================================================================
  // T2  Accumulate and length decision
  // ==========================================================================

  logic [31:0] accumulator_previous;
  logic [4:0]  leftover_previous;
  logic        context_used;
  logic [31:0] accumulator_used;
  logic [4:0]  leftover_used;

  // The turn one ahead is in T3 with its own result
  always_comb begin
    accumulator_previous = forward_near_t2 ? accumulator_next_t3 : accumulator_t2;
    leftover_previous    = forward_near_t2 ? leftover_next_t3 : leftover_t2;
    context_used         = forward_near_t2 || context_valid_t2;
    accumulator_used     = (restart_t2 || !context_used) ? '0 : accumulator_previous;
    leftover_used        = context_used ? leftover_previous : '0;
  end

  // The carry into bit 27 arrives last, so every result that depends on it is
  // prepared for both values and selected at the end.
  logic        carry;
  logic [31:0] accumulator_next;
  logic [4:0]  step_bytes;
  logic [5:0]  byte_count;
  logic        more_bytes;
  logic [4:0]  rest_no_carry;
  logic [4:0]  rest;
  logic        ready;
  logic        take;
  logic        underrun;
  logic [4:0]  leftover_next;
  logic [5:0]  sent;

  assign low_sum          = {1'b0, accumulator_used[26:0]} + {1'b0, step_t2[26:0]};
  assign carry            = low_sum[27];
  assign accumulator_next = accumulator_used + step_t2;
  assign step_bytes       = step_t2[31:27];
  assign byte_count       = {1'b0, step_bytes} + {5'd0, carry};
  assign more_bytes       = carry ? step_bytes >= leftover_used : step_bytes > leftover_used;
  assign rest_no_carry    = leftover_used - step_bytes;
  assign rest             = carry ? rest_no_carry - 5'd1 : rest_no_carry;

  always_comb begin
    ready = 1'b0;
    for (int client = 0; client < CLIENTS; client++)
      if (client_t2 == CLIENT_BITS'(client))
        ready = word_ready[client];
  end

  // L + 32 - k after a take and L - k otherwise are equal modulo 32
  always_comb begin
    take          = valid_t2 && more_bytes && ready;
    underrun      = valid_t2 && more_bytes && !ready;
    leftover_next = underrun ? 5'd0 : rest;
    sent          = underrun ? {1'b0, leftover_used} : byte_count;
  end

  assign take_valid  = take;
  assign take_client = client_t2;

  // Phase code, rounded half up and wrapped
  logic [6:0]  phase_code;

  assign phase      = accumulator_used + offset_t2;
  assign phase_code = phase[31:25] + {6'd0, phase[24]};

  // Context write back
  assign context_write      = valid_t2;
  assign context_write_data = {27'd0, leftover_next, accumulator_next};

  for (genvar client = 0; client < CLIENTS; client++) begin : g_context
    always_ff @(posedge clk) begin
      if (rst)
        context_valid[client] <= 1'b0;
      else if (flush_pulse && flush_client == CLIENT_BITS'(client))
        context_valid[client] <= 1'b0;
      else if (valid_t2 && client_t2 == CLIENT_BITS'(client))
        context_valid[client] <= 1'b1;
    end
  end

  // Leftover copy for the fill
  logic [CLIENTS-1:0][4:0] leftover_copy;

  for (genvar client = 0; client < CLIENTS; client++) begin : g_leftover
    always_ff @(posedge clk) begin
      if (rst)
        leftover_copy[client] <= '0;
      else if (flush_pulse && flush_client == CLIENT_BITS'(client))
        leftover_copy[client] <= '0;
      else if (valid_t2 && client_t2 == CLIENT_BITS'(client))
        leftover_copy[client] <= leftover_next;
    end

    assign leftover_bytes[client] = {1'b0, leftover_copy[client]};
  end

  // ==========================================================================
  // T3  Turn facts for the store, funnel and rate loop
  // ==========================================================================

  logic [5:0] sent_t3;
  logic [4:0] leftover_used_t3;
  logic [6:0] phase_code_t3;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_t3       <= 1'b0;
      read_valid     <= 1'b0;
      underrun_event <= 1'b0;
    end else begin
      valid_t3       <= valid_t2;
      read_valid     <= take;
      underrun_event <= underrun;
    end
  end

  always_ff @(posedge clk) begin
    client_t3           <= client_t2;
    accumulator_next_t3 <= accumulator_next;
    leftover_next_t3    <= leftover_next;
    sent_t3             <= sent;
    leftover_used_t3    <= leftover_used;
    phase_code_t3       <= phase_code;
  end

  assign read_client   = client_t3;
  assign sent_valid    = valid_t3;
  assign sent_client   = client_t3;
  assign sent_bytes    = sent_t3;
  assign sent_leftover = {1'b0, leftover_used_t3};

  // ==========================================================================
  // T4 to T7  Phase code to the pins
  // ==========================================================================

  logic [7:4]                        valid_late;
  logic [7:4][CLIENT_BITS-1:0]       client_late;
  logic [7:4][6:0]                   phase_code_late;

  always_ff @(posedge clk) begin
    if (rst)
      valid_late <= '0;
    else
      valid_late <= {valid_late[6:4], valid_t3};
  end

  always_ff @(posedge clk) begin
    client_late     <= {client_late[6:4], client_t3};
    phase_code_late <= {phase_code_late[6:4], phase_code_t3};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_valid  <= 1'b0;
      tx_client <= '0;
      tx_phase  <= '0;
    end else begin
      tx_valid  <= valid_late[7];
      tx_client <= valid_late[7] ? client_late[7] : '0;
      tx_phase  <= valid_late[7] ? phase_code_late[7] : '0;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always @(posedge clk) begin
    if (!rst && turn_valid)
      assert (turn_client < CLIENT_BITS'(CLIENTS))
        else $error("phase bank turn for client %0d", turn_client);
    if (!rst && valid_t1 && valid_t3 && client_t1 == client_t3)
      assert (forward_far)
        else $error("context of client %0d read and written on one edge without a forward", client_t1);
    if (!rst && valid_t2)
      assert (sent == byte_count || (underrun && sent < byte_count))
        else $error("phase bank sent %0d of %0d bytes", sent, byte_count);
  end

endmodule
