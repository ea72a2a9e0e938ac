// ============================================================================
// csb_phase_bank.sv  Phase accumulators and byte counts of the turns
// ============================================================================

module csb_phase_bank
  import csb_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,  // assertions only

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
  output logic [CLIENTS-1:0]                take_hot,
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

  // Only the context fields are used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] context_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  logic        context_write;
  logic [63:0] context_write_data;

  logic                   valid_t1;
  logic [CLIENT_BITS-1:0] client_t1;
  logic [CLIENTS-1:0]     hot_t1;
  logic                   near_t1;
  logic                   far_t1;
  logic                   valid_t2;
  logic [CLIENT_BITS-1:0] client_t2;
  logic [CLIENTS-1:0]     hot_t2;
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

  // The turns one and two ahead are compared here, a cycle before the
  // forward is chosen.
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_t1 <= 1'b0;
      near_t1  <= 1'b0;
      far_t1   <= 1'b0;
    end else begin
      valid_t1 <= turn_valid;
      near_t1  <= turn_valid && valid_t1 && client_t1 == turn_client;
      far_t1   <= turn_valid && valid_t2 && client_t2 == turn_client;
    end
  end

  always_ff @(posedge clk) begin
    client_t1 <= turn_client;
    for (int client = 0; client < CLIENTS; client++)
      hot_t1[client] <= turn_client == CLIENT_BITS'(client);
  end

  // ==========================================================================
  // T1  Context, step, offset and flags
  // ==========================================================================

  logic [CLIENTS-1:0] context_valid;
  logic [CLIENTS-1:0] restart_flag;

  logic [31:0] step_select;
  logic [31:0] offset_select;
  logic        context_valid_select;
  logic        restart_select;

  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      logic [CLIENTS-1:0] step_column;
      logic [CLIENTS-1:0] offset_column;
      for (int client = 0; client < CLIENTS; client++) begin
        step_column[client]   = hot_t1[client] & step[client][bit_index];
        offset_column[client] = hot_t1[client] & offset[client][bit_index];
      end
      step_select[bit_index]   = |step_column;
      offset_select[bit_index] = |offset_column;
    end
    context_valid_select = |(hot_t1 & context_valid);
    restart_select       = |(hot_t1 & restart_flag);
  end

  // The turn two ahead wrote its context on the edge that read this one, and
  // the macro returned the old word, so its result comes from T3 instead. The
  // turn one ahead is still in T2 and is forwarded there. Both registers are
  // cleared when the turn starts from zero, so that T2 only has to OR in the
  // forward.
  logic        stored_valid;
  logic        start_zero;
  logic [31:0] accumulator_stored;
  logic [4:0]  leftover_stored;

  assign stored_valid       = far_t1 || context_valid_select;
  assign start_zero         = near_t1 || restart_select || !stored_valid;
  assign accumulator_stored = far_t1 ? accumulator_next_t3 : context_read_data[31:0];
  assign leftover_stored    = far_t1 ? leftover_next_t3 : context_read_data[36:32];

  logic [31:0] accumulator_t2;
  logic [4:0]  leftover_t2;
  logic        near_t2;
  logic        near_keep_t2;
  logic [31:0] step_t2;
  logic [31:0] offset_t2;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_t2     <= 1'b0;
      near_t2      <= 1'b0;
      near_keep_t2 <= 1'b0;
    end else begin
      valid_t2     <= valid_t1;
      near_t2      <= near_t1;
      near_keep_t2 <= near_t1 && !restart_select;
    end
  end

  // Own copy of the one-hot client for the store selects, zero without a turn
  always_ff @(posedge clk) begin
    if (rst)
      take_hot <= '0;
    else
      take_hot <= valid_t1 ? hot_t1 : '0;
  end

  always_ff @(posedge clk) begin
    client_t2      <= client_t1;
    hot_t2         <= hot_t1;
    accumulator_t2 <= start_zero ? '0 : accumulator_stored;
    leftover_t2    <= (near_t1 || !stored_valid) ? '0 : leftover_stored;
    step_t2        <= step_select;
    offset_t2      <= offset_select;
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
      else if (valid_t1 && hot_t1[client])
        restart_flag[client] <= 1'b0;
    end
  end

  // ==========================================================================
  // T2  Accumulate and length decision
  // ==========================================================================

  // At most one of the two terms is nonzero
  logic [4:0]  leftover_used;

  assign leftover_used = leftover_t2 | (near_t2 ? leftover_next_t3 : '0);

  // The carry into bit 27 arrives last. It is formed for both accumulator
  // sources in parallel, as a balanced tree apart from the sums, and every
  // result that depends on it is prepared for both values and chosen at the
  // end.
  function automatic logic carry_into_27(input logic [26:0] first, input logic [26:0] second);
    logic [31:0] carry_generate;
    logic [31:0] carry_propagate;

    carry_generate  = {first & second, 5'd0};
    carry_propagate = {first | second, 5'd0};
    for (int level = 0; level < 5; level++)
      for (int pair = 0; pair < (16 >> level); pair++) begin
        carry_generate[pair]  = carry_generate[2*pair+1]
                                | (carry_propagate[2*pair+1] & carry_generate[2*pair]);
        carry_propagate[pair] = carry_propagate[2*pair+1] & carry_propagate[2*pair];
      end

    return carry_generate[0];
  endfunction

  logic [31:0] sum_stored;
  logic [31:0] sum_forward;
  logic        carry_stored;
  logic        carry_forward;
  logic        carry;

  assign sum_stored    = accumulator_t2 + step_t2;
  assign sum_forward   = accumulator_next_t3 + step_t2;
  assign carry_stored  = carry_into_27(accumulator_t2[26:0], step_t2[26:0]);
  assign carry_forward = carry_into_27(accumulator_next_t3[26:0], step_t2[26:0]);
  assign carry         = near_keep_t2 ? carry_forward : carry_stored;

  logic [4:0] step_bytes;
  logic [1:0] more_bytes;
  logic [1:0][4:0] rest;
  logic [1:0][5:0] byte_count;
  logic       ready;

  assign step_bytes    = step_t2[31:27];
  assign more_bytes[0] = step_bytes > leftover_used;
  assign more_bytes[1] = step_bytes >= leftover_used;
  assign rest[0]       = leftover_used - step_bytes;
  assign rest[1]       = leftover_used + ~step_bytes;
  assign byte_count[0] = {1'b0, step_bytes};
  assign byte_count[1] = {1'b0, step_bytes} + 6'd1;
  assign ready         = |(hot_t2 & word_ready);

  // L + 32 - k after a take and L - k otherwise are equal modulo 32
  logic [1:0]      take_choice;
  logic [1:0]      underrun_choice;
  logic [1:0][4:0] leftover_choice;
  logic [1:0][5:0] sent_choice;

  always_comb begin
    for (int carry_value = 0; carry_value < 2; carry_value++) begin
      take_choice[carry_value]     = valid_t2 && more_bytes[carry_value] && ready;
      underrun_choice[carry_value] = valid_t2 && more_bytes[carry_value] && !ready;
      leftover_choice[carry_value] = underrun_choice[carry_value] ? 5'd0 : rest[carry_value];
      sent_choice[carry_value]     = underrun_choice[carry_value] ? {1'b0, leftover_used}
                                                                  : byte_count[carry_value];
    end
  end

  logic        take;
  logic        underrun;
  logic [4:0]  leftover_next;
  logic [5:0]  sent;
  logic [31:0] accumulator_next;

  assign take             = take_choice[carry];
  assign underrun         = underrun_choice[carry];
  assign leftover_next    = leftover_choice[carry];
  assign sent             = sent_choice[carry];
  assign accumulator_next = near_keep_t2 ? sum_forward : sum_stored;

  assign take_valid = take;

  // Phase, rounded in T3
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] phase_stored;
  logic [31:0] phase_forward;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]  phase;

  assign phase_stored  = accumulator_t2 + offset_t2;
  assign phase_forward = accumulator_next_t3 + offset_t2;
  assign phase         = near_keep_t2 ? phase_forward[31:24] : phase_stored[31:24];

  // Context write back
  assign context_write      = valid_t2;
  assign context_write_data = {27'd0, leftover_next, accumulator_next};

  for (genvar client = 0; client < CLIENTS; client++) begin : g_context
    always_ff @(posedge clk) begin
      if (rst)
        context_valid[client] <= 1'b0;
      else if (flush_pulse && flush_client == CLIENT_BITS'(client))
        context_valid[client] <= 1'b0;
      else if (valid_t2 && hot_t2[client])
        context_valid[client] <= 1'b1;
    end
  end

  // ==========================================================================
  // T3  Turn facts for the store, funnel and rate loop
  // ==========================================================================

  logic [5:0] sent_t3;
  logic [4:0] leftover_used_t3;
  logic [7:0] phase_t3;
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
    phase_t3            <= phase;
  end

  // The leftover copy for the fill is written from the T3 registers, which
  // keeps its 40 loads off the T2 loop. In T3 the fill takes the turn's own
  // result instead, so it sees L_next from the end of T2, in step with the
  // word count.
  logic [CLIENTS-1:0]      hot_t3;
  logic [CLIENTS-1:0][4:0] leftover_copy;

  always_ff @(posedge clk)
    hot_t3 <= hot_t2;

  for (genvar client = 0; client < CLIENTS; client++) begin : g_leftover
    logic fresh;

    assign fresh = valid_t3 && hot_t3[client];

    always_ff @(posedge clk) begin
      if (rst)
        leftover_copy[client] <= '0;
      else if (flush_pulse && flush_client == CLIENT_BITS'(client))
        leftover_copy[client] <= '0;
      else if (fresh)
        leftover_copy[client] <= leftover_next_t3;
    end

    assign leftover_bytes[client] = {1'b0, fresh ? leftover_next_t3 : leftover_copy[client]};
  end

  // Phase code, rounded half up and wrapped
  assign phase_code_t3 = phase_t3[7:1] + {6'd0, phase_t3[0]};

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
    if (!rst && !scan_en && turn_valid)
      assert (turn_client < CLIENT_BITS'(CLIENTS))
        else $error("phase bank turn for client %0d", turn_client);
    if (!rst && !scan_en && valid_t1 && valid_t3 && client_t1 == client_t3)
      assert (far_t1)
        else $error("context of client %0d read and written on one edge without a forward", client_t1);
    if (!rst && !scan_en && valid_t1)
      assert (near_t1 == (valid_t2 && client_t2 == client_t1) && hot_t1[client_t1])
        else $error("phase bank forward flags of client %0d out of step", client_t1);
    if (!rst && !scan_en && valid_t2)
      assert (sent == byte_count[carry] || (underrun && sent < byte_count[carry]))
        else $error("phase bank sent %0d of %0d bytes", sent, byte_count[carry]);
  end

endmodule
