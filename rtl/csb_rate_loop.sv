// ============================================================================
// csb_rate_loop.sv  Proportional-integral step control of every client
// ============================================================================

module csb_rate_loop
  import csb_pkg::*;
#(
  parameter int LOOP_LANES = 4
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,

  input  logic                              gmp_valid,
  input  logic [CLIENT_BITS-1:0]            gmp_client,
  input  logic [19:0]                       gmp_count,

  input  logic                              sent_valid,
  input  logic [CLIENT_BITS-1:0]            sent_client,
  input  logic [5:0]                        sent_bytes,

  input  logic [CLIENTS-1:0][4:0]           packer_bytes,
  input  logic [CLIENTS-1:0][8:0]           store_words,
  input  logic [CLIENTS-1:0][5:0]           leftover_bytes,

  input  logic [CLIENTS-1:0][31:0]          nominal,
  input  logic [15:0]                       gain_gp,
  input  logic [15:0]                       gain_gi,
  input  logic [15:0]                       gain_fp,
  input  logic [15:0]                       gain_fi,
  input  logic [13:0]                       fill_target,
  input  logic [CLIENTS-1:0]                client_active,
  input  logic                              flush_pulse,
  input  logic [CLIENT_BITS-1:0]            flush_client,

  output logic [CLIENTS-1:0][31:0]          step
);

  localparam int LANES      = LOOP_LANES;
  localparam int ROUNDS     = (CLIENTS + LANES - 1) / LANES;
  localparam int ROUND_BITS = $clog2(ROUNDS);

  // A refresh writes back at the end of its fifth cycle, just before the
  // next refresh of the client at eight lanes reads it.
  if (LANES < 2 || LANES > 8) begin : g_lanes_check
    $error("LOOP_LANES must be 2 to 8");
  end

  // ==========================================================================
  // Saturation
  // ==========================================================================

  function automatic logic [20:0] count_saturate(input logic [21:0] sum);
    return sum[21] ? '1 : sum[20:0];
  endfunction

  function automatic logic signed [20:0] error_saturate(input logic signed [21:0] difference);
    return (difference[21] != difference[20]) ? 21'sh100000 : difference[20:0];
  endfunction

  function automatic logic signed [31:0] integral_saturate(input logic signed [38:0] sum);
    if (sum[38:31] == '0 || sum[38:31] == '1)
      return sum[31:0];
    else
      return sum[38] ? 32'sh8000_0000 : 32'sh7FFF_FFFF;
  endfunction

  function automatic logic [31:0] step_saturate(input logic signed [47:0] total);
    if (total[47])
      return '0;
    else if (total[46:32] != '0)
      return '1;
    else
      return total[31:0];
  endfunction

  // ==========================================================================
  // Event inputs
  // ==========================================================================

  logic                   gmp_pin_valid;
  logic [CLIENT_BITS-1:0] gmp_pin_client;
  logic [19:0]            gmp_pin_count;
  logic                   sent_taken;
  logic [CLIENT_BITS-1:0] sent_taken_client;
  logic [5:0]             sent_taken_bytes;

  always_ff @(posedge clk) begin
    if (rst) begin
      gmp_pin_valid <= 1'b0;
      sent_taken    <= 1'b0;
    end else begin
      gmp_pin_valid <= gmp_valid;
      sent_taken    <= sent_valid;
    end
  end

  always_ff @(posedge clk) begin
    gmp_pin_client    <= gmp_client;
    gmp_pin_count     <= gmp_count;
    sent_taken_client <= sent_client;
    sent_taken_bytes  <= sent_bytes;
  end

  // ==========================================================================
  // Per-client state
  // ==========================================================================

  // A flush or a deactivation does not write the wide state. It marks it
  // stale instead, every reader takes a stale value as zero, and the next
  // write of fresh data clears the mark. This keeps the state registers
  // free of per-client clear gates.
  logic [CLIENTS-1:0][20:0]        sent_count;
  logic [CLIENTS-1:0]              sent_stale;
  logic [CLIENTS-1:0][20:0]        gmp_error;
  logic [CLIENTS-1:0]              error_stale;
  logic [CLIENTS-1:0]              gmp_new;
  logic [CLIENTS-1:0][31:0]        integral_g;
  logic [CLIENTS-1:0][31:0]        integral_f;
  logic [CLIENTS-1:0]              integral_stale;
  logic [CLIENTS-1:0]              step_full;
  logic [CLIENTS-1:0]              step_zero;

  // Sent count and GMP error, one shared adder each
  logic        gmp_with_turn;
  logic [20:0] sent_selected;
  logic [20:0] gmp_selected;
  logic [20:0] sent_bus;
  logic [20:0] error_bus;

  assign gmp_with_turn = gmp_pin_valid && sent_taken && gmp_pin_client == sent_taken_client;
  assign sent_selected = sent_stale[sent_taken_client] ? '0 : sent_count[sent_taken_client];
  assign gmp_selected  = sent_stale[gmp_pin_client] ? '0 : sent_count[gmp_pin_client];

  always_comb begin
    if (rst)
      sent_bus = '0;
    else if (gmp_with_turn)
      sent_bus = 21'(sent_taken_bytes);
    else
      sent_bus = count_saturate({1'b0, sent_selected} + 22'(sent_taken_bytes));
  end

  assign error_bus = rst ? '0 : error_saturate($signed({2'b00, gmp_pin_count}) - $signed({1'b0, gmp_selected}));

  // ==========================================================================
  // Refresh lanes
  // ==========================================================================

  typedef struct packed {
    logic signed [20:0] gmp_error;
    logic               error_stale;
    logic               gmp_new;
    logic [4:0]         packer_bytes;
    logic [8:0]         store_words;
    logic [5:0]         leftover_bytes;
  } early_view_t;

  // Read two cycles later, after the previous writeback of the client
  typedef struct packed {
    logic               active;
    logic [31:0]        nominal;
    logic signed [31:0] integral_g;
    logic signed [31:0] integral_f;
    logic               integral_stale;
    logic               step_full;
    logic               step_zero;
  } late_view_t;

  logic [ROUND_BITS-1:0] round;
  logic [ROUND_BITS-1:0] round_1;
  logic [ROUND_BITS-1:0] round_2;
  logic [ROUND_BITS-1:0] round_3;
  logic [ROUND_BITS-1:0] round_4;

  always_ff @(posedge clk) begin
    if (rst) begin
      round   <= '0;
      round_1 <= '0;
      round_2 <= '0;
      round_3 <= '0;
      round_4 <= '0;
    end else begin
      round   <= (round == ROUND_BITS'(ROUNDS - 1)) ? '0 : round + 1'b1;
      round_1 <= round;
      round_2 <= round_1;
      round_3 <= round_2;
      round_4 <= round_3;
    end
  end

  // Local copies of the loop settings keep the wires from the register file
  // out of the product stage.
  logic [15:0] gain_gp_local;
  logic [15:0] gain_gi_local;
  logic [15:0] gain_fp_local;
  logic [15:0] gain_fi_local;
  logic [13:0] fill_target_local;

  always_ff @(posedge clk) begin
    gain_gp_local     <= gain_gp;
    gain_gi_local     <= gain_gi;
    gain_fp_local     <= gain_fp;
    gain_fi_local     <= gain_fi;
    fill_target_local <= fill_target;
  end

  // Lane results for writeback
  logic signed [31:0] lane_integral_g [LANES];
  logic signed [31:0] lane_integral_f [LANES];
  logic               lane_read_stale [LANES];
  logic [31:0]        lane_step       [LANES];
  logic               lane_step_full  [LANES];
  logic               lane_step_zero  [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    // Client columns of this lane
    early_view_t [ROUNDS-1:0] early_column;
    late_view_t  [ROUNDS-1:0] late_column;

    for (genvar index = 0; index < ROUNDS; index++) begin : g_round
      if (index * LANES + lane < CLIENTS) begin : g_client
        localparam int CLIENT = index * LANES + lane;

        assign early_column[index] = {gmp_error[CLIENT], error_stale[CLIENT], gmp_new[CLIENT],
                                      packer_bytes[CLIENT], store_words[CLIENT], leftover_bytes[CLIENT]};
        assign late_column[index]  = {client_active[CLIENT], nominal[CLIENT], integral_g[CLIENT],
                                      integral_f[CLIENT], integral_stale[CLIENT], step_full[CLIENT],
                                      step_zero[CLIENT]};
      end else begin : g_idle
        assign early_column[index] = '0;
        assign late_column[index]  = '0;
      end
    end

    // Stage 1: GMP error and fill error of the selected client
    early_view_t        early_0;
    logic signed [20:0] gmp_error_1;
    logic               gmp_new_1;
    logic signed [14:0] fill_error_1;

    assign early_0 = early_column[round];

    always_ff @(posedge clk) begin
      gmp_error_1  <= early_0.error_stale ? '0 : early_0.gmp_error;
      gmp_new_1    <= early_0.gmp_new;
      fill_error_1 <= 15'(early_0.packer_bytes) + {1'b0, early_0.store_words, 5'd0} +
                      15'(early_0.leftover_bytes) - 15'(fill_target_local);
    end

    // Stage 2: products of each 4-bit slice of the gains. A whole 16-bit
    // product with its carry chain does not fit in one cycle.
    logic signed [24:0] gp_slice_2 [4];
    logic signed [24:0] gi_slice_2 [4];
    logic signed [18:0] fp_slice_2 [4];
    logic signed [18:0] fi_slice_2 [4];
    logic               gmp_new_2;
    logic               gmp_positive_2;
    logic               gmp_negative_2;
    logic               fill_positive_2;
    logic               fill_negative_2;

    always_ff @(posedge clk) begin
      for (int slice = 0; slice < 4; slice++) begin
        gp_slice_2[slice] <= 25'(signed'({1'b0, gain_gp_local[4*slice +: 4]})) * 25'(gmp_error_1);
        gi_slice_2[slice] <= 25'(signed'({1'b0, gain_gi_local[4*slice +: 4]})) * 25'(gmp_error_1);
        fp_slice_2[slice] <= 19'(signed'({1'b0, gain_fp_local[4*slice +: 4]})) * 19'(fill_error_1);
        fi_slice_2[slice] <= 19'(signed'({1'b0, gain_fi_local[4*slice +: 4]})) * 19'(fill_error_1);
      end
      gmp_new_2       <= gmp_new_1;
      gmp_positive_2  <= !gmp_error_1[20] && gmp_error_1 != '0;
      gmp_negative_2  <= gmp_error_1[20];
      fill_positive_2 <= !fill_error_1[14] && fill_error_1 != '0;
      fill_negative_2 <= fill_error_1[14];
    end

    // Stage 3: whole products and the client state that they update
    late_view_t         late_2;
    logic signed [37:0] gmp_proportional_3;
    logic signed [37:0] gmp_increment_3;
    logic signed [31:0] fill_proportional_3;
    logic signed [31:0] fill_increment_3;
    logic               gmp_new_3;
    logic               gmp_positive_3;
    logic               gmp_negative_3;
    logic               fill_positive_3;
    logic               fill_negative_3;
    logic               active_3;
    logic [31:0]        nominal_3;
    logic signed [31:0] integral_g_3;
    logic signed [31:0] integral_f_3;
    logic               stale_3;
    logic               step_full_3;
    logic               step_zero_3;

    assign late_2 = late_column[round_2];

    always_ff @(posedge clk) begin
      gmp_proportional_3  <= (38'(gp_slice_2[3]) <<< 12) + (38'(gp_slice_2[2]) <<< 8) +
                             (38'(gp_slice_2[1]) <<< 4) + 38'(gp_slice_2[0]);
      gmp_increment_3     <= (38'(gi_slice_2[3]) <<< 12) + (38'(gi_slice_2[2]) <<< 8) +
                             (38'(gi_slice_2[1]) <<< 4) + 38'(gi_slice_2[0]);
      fill_proportional_3 <= (32'(fp_slice_2[3]) <<< 12) + (32'(fp_slice_2[2]) <<< 8) +
                             (32'(fp_slice_2[1]) <<< 4) + 32'(fp_slice_2[0]);
      fill_increment_3    <= (32'(fi_slice_2[3]) <<< 12) + (32'(fi_slice_2[2]) <<< 8) +
                             (32'(fi_slice_2[1]) <<< 4) + 32'(fi_slice_2[0]);
      gmp_new_3           <= gmp_new_2;
      gmp_positive_3      <= gmp_positive_2;
      gmp_negative_3      <= gmp_negative_2;
      fill_positive_3     <= fill_positive_2;
      fill_negative_3     <= fill_negative_2;
      active_3            <= late_2.active;
      nominal_3           <= late_2.nominal;
      integral_g_3        <= late_2.integral_stale ? '0 : late_2.integral_g;
      integral_f_3        <= late_2.integral_stale ? '0 : late_2.integral_f;
      stale_3             <= late_2.integral_stale;
      step_full_3         <= late_2.step_full;
      step_zero_3         <= late_2.step_zero;
    end

    // Stage 4: sums before saturation. An inactive client gets its nominal
    // step alone and zero integrators.
    logic               gmp_update_3;
    logic               fill_update_3;
    logic signed [47:0] total_4;
    logic signed [38:0] integral_g_4;
    logic signed [38:0] integral_f_4;
    logic               stale_4;

    assign gmp_update_3  = gmp_new_3 && !(step_full_3 && gmp_positive_3) && !(step_zero_3 && gmp_negative_3);
    assign fill_update_3 = !(step_full_3 && fill_positive_3) && !(step_zero_3 && fill_negative_3);

    always_ff @(posedge clk) begin
      if (active_3) begin
        total_4      <= 48'(nominal_3) + (48'(gmp_proportional_3) <<< 8) + (48'(fill_proportional_3) <<< 8) +
                        48'(integral_g_3) + 48'(integral_f_3);
        integral_g_4 <= 39'(integral_g_3) + (gmp_update_3 ? 39'(gmp_increment_3) : 39'sd0);
        integral_f_4 <= 39'(integral_f_3) + (fill_update_3 ? 39'(fill_increment_3) : 39'sd0);
      end else begin
        total_4      <= 48'(nominal_3);
        integral_g_4 <= '0;
        integral_f_4 <= '0;
      end
      stale_4 <= stale_3;
    end

    // Writeback values
    logic [31:0] step_4;

    assign step_4 = step_saturate(total_4);

    assign lane_integral_g[lane] = rst ? '0 : integral_saturate(integral_g_4);
    assign lane_integral_f[lane] = rst ? '0 : integral_saturate(integral_f_4);
    assign lane_read_stale[lane] = stale_4;
    assign lane_step[lane]       = rst ? '0 : step_4;
    assign lane_step_full[lane]  = !rst && step_4 == '1;
    assign lane_step_zero[lane]  = rst || step_4 == '0;
  end

  // ==========================================================================
  // Client state registers
  // ==========================================================================

  for (genvar client = 0; client < CLIENTS; client++) begin : g_client
    localparam int LANE  = client % LANES;
    localparam int ROUND = client / LANES;

    logic active_before;
    logic sent_hit;
    logic gmp_hit;
    logic clear;
    logic read_hit;
    logic write_hit;

    always_ff @(posedge clk) begin
      if (rst)
        active_before <= 1'b0;
      else
        active_before <= client_active[client];
    end

    // Events of an inactive client are dropped, which holds its state at zero
    assign sent_hit  = sent_taken && sent_taken_client == CLIENT_BITS'(client) && client_active[client];
    assign gmp_hit   = gmp_pin_valid && gmp_pin_client == CLIENT_BITS'(client) && client_active[client];
    assign clear     = (flush_pulse && flush_client == CLIENT_BITS'(client)) ||
                       (active_before && !client_active[client]);
    assign read_hit  = round == ROUND_BITS'(ROUND);
    assign write_hit = round_4 == ROUND_BITS'(ROUND);

    // Sent count, cleared by a GMP transfer without a turn
    logic        sent_clk;
    logic [20:0] sent_entry;

    csb_clock_gate u_sent_gate (
      .clk       (clk),
      .enable    (rst || sent_hit),
      .scan_en   (scan_en),
      .gated_clk (sent_clk)
    );

    always_ff @(posedge sent_clk)
      sent_entry <= sent_bus;

    always_ff @(posedge clk) begin
      if (rst)
        sent_stale[client] <= 1'b0;
      else
        sent_stale[client] <= clear || (gmp_hit && !sent_hit) || (sent_stale[client] && !sent_hit);
    end

    assign sent_count[client] = sent_entry;

    // GMP error and its new flag. A refresh consumes the flag when it reads
    // the error, so a GMP transfer during the refresh is kept for the next.
    logic        error_clk;
    logic [20:0] error_entry;

    csb_clock_gate u_error_gate (
      .clk       (clk),
      .enable    (rst || gmp_hit),
      .scan_en   (scan_en),
      .gated_clk (error_clk)
    );

    always_ff @(posedge error_clk)
      error_entry <= error_bus;

    always_ff @(posedge clk) begin
      if (rst)
        error_stale[client] <= 1'b0;
      else
        error_stale[client] <= clear || (error_stale[client] && !gmp_hit);
    end

    assign gmp_error[client] = error_entry;

    always_ff @(posedge clk) begin
      if (rst || clear)
        gmp_new[client] <= 1'b0;
      else if (gmp_hit)
        gmp_new[client] <= 1'b1;
      else if (read_hit)
        gmp_new[client] <= 1'b0;
    end

    // Integrators. A writeback clears the stale mark only when its refresh
    // already read the integrators as stale.
    logic        integral_clk;
    logic [31:0] integral_g_entry;
    logic [31:0] integral_f_entry;

    csb_clock_gate u_integral_gate (
      .clk       (clk),
      .enable    (rst || write_hit),
      .scan_en   (scan_en),
      .gated_clk (integral_clk)
    );

    always_ff @(posedge integral_clk) begin
      integral_g_entry <= lane_integral_g[LANE];
      integral_f_entry <= lane_integral_f[LANE];
    end

    always_ff @(posedge clk) begin
      if (rst)
        integral_stale[client] <= 1'b0;
      else
        integral_stale[client] <= clear || (integral_stale[client] && !(write_hit && lane_read_stale[LANE]));
    end

    assign integral_g[client] = integral_g_entry;
    assign integral_f[client] = integral_f_entry;

    // Step
    logic        step_clk;
    logic [31:0] step_entry;
    logic        full_entry;
    logic        zero_entry;

    csb_clock_gate u_step_gate (
      .clk       (clk),
      .enable    (rst || write_hit),
      .scan_en   (scan_en),
      .gated_clk (step_clk)
    );

    always_ff @(posedge step_clk) begin
      step_entry <= lane_step[LANE];
      full_entry <= lane_step_full[LANE];
      zero_entry <= lane_step_zero[LANE];
    end

    assign step[client]      = step_entry;
    assign step_full[client] = full_entry;
    assign step_zero[client] = zero_entry;
  end

endmodule
