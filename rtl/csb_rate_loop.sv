// ============================================================================
// csb_rate_loop.sv  Proportional-integral step control of every client
// ============================================================================

module csb_rate_loop
  import csb_pkg::*;
#(
  parameter int LOOP_LANES = 2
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

  // A refresh reads the integrators and the previous step in its fourth
  // cycle and writes them back at the end of its sixth. These three cycles
  // fit within the five between two refreshes of a client at eight lanes, so
  // the depth is the same for every lane count.
  if (LANES < 2 || LANES > 8) begin : g_lanes_check
    $error("LOOP_LANES must be 2 to 8");
  end

  // ==========================================================================
  // Arithmetic
  // ==========================================================================

  typedef logic [47:0] row_t;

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

  // Full adder on every bit: sum in row 0, carry in row 1
  function automatic logic [1:0][47:0] add3(input row_t a, input row_t b, input row_t c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  // Four rows to two. The carry out of the first three rows enters the next
  // bit, so the sum passes three exclusive-or gates.
  function automatic logic [1:0][47:0] add4(input row_t a, input row_t b, input row_t c, input row_t d);
    row_t carry_in;
    row_t parity;
    carry_in = ((a & b) | (a & c) | (b & c)) << 1;
    parity   = (a ^ b) ^ (c ^ d);
    return {((parity & carry_in) | (~parity & d)) << 1, parity ^ carry_in};
  endfunction

  // Partial products of a signed error and an unsigned 16-bit gain, which
  // add up to the product modulo 2^48. Each row holds the inverted sign
  // term, and the constant that restores the signs sits in free bits: one
  // bit above the sign in row 0 and the bits above row 15.
  function automatic logic [15:0][47:0] gmp_rows(input logic [20:0] error, input logic [15:0] gain);
    logic [15:0][47:0] rows;
    logic [15:0]       sign;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      sign[bit_index] = gain[bit_index] & error[20];
      rows[bit_index] = row_t'({~sign[bit_index], error[19:0] & {20{gain[bit_index]}}}) << bit_index;
    end
    rows[0][21:20] = {~sign[0], sign[0]};
    rows[15][47:36] = '1;
    return rows;
  endfunction

  function automatic logic [15:0][47:0] fill_rows(input logic [14:0] error, input logic [15:0] gain);
    logic [15:0][47:0] rows;
    logic [15:0]       sign;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      sign[bit_index] = gain[bit_index] & error[14];
      rows[bit_index] = row_t'({~sign[bit_index], error[13:0] & {14{gain[bit_index]}}}) << bit_index;
    end
    rows[0][15:14] = {~sign[0], sign[0]};
    rows[15][47:30] = '1;
    return rows;
  endfunction

  // Carry-save tree of 16 rows to 2
  function automatic logic [1:0][47:0] compress(input logic [15:0][47:0] rows);
    logic [7:0][47:0] level_1;
    logic [3:0][47:0] level_2;
    for (int group = 0; group < 4; group++)
      level_1[2*group +: 2] = add4(rows[4*group], rows[4*group+1], rows[4*group+2], rows[4*group+3]);
    for (int group = 0; group < 2; group++)
      level_2[2*group +: 2] = add4(level_1[4*group], level_1[4*group+1], level_1[4*group+2], level_1[4*group+3]);
    return add4(level_2[0], level_2[1], level_2[2], level_2[3]);
  endfunction

  // Kogge-Stone carry tree. Written out, because the adder that synthesis
  // builds from a plus sign has nearly twice the depth at 48 bits, and the
  // mapper relaxes it further where it sees slack. Unused high bits of a
  // narrow sum are removed by synthesis.
  function automatic row_t prefix_add(input row_t a, input row_t b);
    row_t carry;
    row_t propagate;
    carry     = a & b;
    propagate = a ^ b;
    for (int distance = 1; distance < 48; distance *= 2) begin
      carry     = carry | (propagate & (carry << distance));
      propagate = propagate & (propagate << distance);
    end
    return (a ^ b) ^ (carry << 1);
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

  // ==========================================================================
  // Sent count and GMP error
  // ==========================================================================

  // An event reads the sent count of its client in the cycle after its pin
  // register, adds in the next cycle and is written in the one after. The
  // activity of the client and a clear are sampled in the add cycle.
  logic [CLIENTS-1:0] active_before;
  logic [CLIENTS-1:0] clear;
  logic [CLIENTS-1:0] sent_pin_select;
  logic [CLIENTS-1:0] gmp_pin_select;

  always_ff @(posedge clk) begin
    if (rst)
      active_before <= '0;
    else
      active_before <= client_active;
  end

  always_comb begin
    for (int client = 0; client < CLIENTS; client++) begin
      clear[client]           = (flush_pulse && flush_client == CLIENT_BITS'(client)) ||
                                (active_before[client] && !client_active[client]);
      sent_pin_select[client] = sent_taken && sent_taken_client == CLIENT_BITS'(client);
      gmp_pin_select[client]  = gmp_pin_valid && gmp_pin_client == CLIENT_BITS'(client);
    end
  end

  // Add stage
  logic [CLIENTS-1:0] sent_select;
  logic [CLIENTS-1:0] gmp_select;
  logic [5:0]         sent_add_bytes;
  logic [19:0]        gmp_add_count;
  logic               gmp_with_turn;
  logic [20:0]        sent_read;
  logic [20:0]        gmp_read;
  logic [2:0]         sent_source;
  logic [2:0]         gmp_source;

  // Write stage
  logic [21:0]        sent_sum;
  logic [5:0]         sent_sum_bytes;
  logic               sent_restart;
  logic signed [21:0] error_difference;
  logic [CLIENTS-1:0] sent_write;
  logic [CLIENTS-1:0] gmp_write;
  logic [CLIENTS-1:0] clear_write;
  logic [20:0]        sent_result;
  logic [20:0]        sent_result_before;
  logic [20:0]        error_result;

  // The read misses the writes of the two events ahead, at the end of the
  // read cycle and of the add cycle, so both are forwarded. Each gives its
  // new count, or zero for a stale mark or a clear, and the later one wins.
  // The source is one-hot: later write, earlier write, register read.
  logic [CLIENTS-1:0] later_written;
  logic [CLIENTS-1:0] later_blanked;
  logic [CLIENTS-1:0] earlier_written;
  logic [CLIENTS-1:0] earlier_blanked;

  assign later_written   = ~clear & sent_select & client_active;
  assign later_blanked   = clear | (gmp_select & ~sent_select & client_active);
  assign earlier_written = ~clear_write & sent_write;
  assign earlier_blanked = clear_write | (gmp_write & ~sent_write);

  function automatic logic [2:0] count_source(input logic [CLIENTS-1:0] select);
    logic later_hit;
    logic earlier_hit;
    later_hit   = |(select & (later_written | later_blanked));
    earlier_hit = |(select & (earlier_written | earlier_blanked));
    return {|(select & later_written), !later_hit && |(select & earlier_written), !later_hit && !earlier_hit};
  endfunction

  function automatic logic [20:0] count_read(input logic [CLIENTS-1:0] select);
    logic [20:0] value;
    value = '0;
    for (int client = 0; client < CLIENTS; client++)
      value |= sent_count[client] & {21{select[client] && !sent_stale[client]}};
    return value;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      sent_select   <= '0;
      gmp_select    <= '0;
      gmp_with_turn <= 1'b0;
      sent_source   <= '0;
      gmp_source    <= '0;
    end else begin
      sent_select   <= sent_pin_select;
      gmp_select    <= gmp_pin_select;
      gmp_with_turn <= gmp_pin_valid && sent_taken && gmp_pin_client == sent_taken_client;
      sent_source   <= count_source(sent_pin_select);
      gmp_source    <= count_source(gmp_pin_select);
    end
  end

  always_ff @(posedge clk) begin
    sent_add_bytes <= sent_taken_bytes;
    gmp_add_count  <= gmp_pin_count;
    sent_read      <= count_read(sent_pin_select);
    gmp_read       <= count_read(gmp_pin_select);
  end

  // Shared adders
  logic [20:0] sent_before;
  logic [20:0] gmp_before;

  assign sent_before = (sent_result & {21{sent_source[2]}}) | (sent_result_before & {21{sent_source[1]}}) |
                       (sent_read & {21{sent_source[0]}});
  assign gmp_before  = (sent_result & {21{gmp_source[2]}}) | (sent_result_before & {21{gmp_source[1]}}) |
                       (gmp_read & {21{gmp_source[0]}});

  always_ff @(posedge clk) begin
    if (rst) begin
      sent_sum           <= '0;
      sent_sum_bytes     <= '0;
      sent_restart       <= 1'b0;
      error_difference   <= '0;
      sent_write         <= '0;
      gmp_write          <= '0;
      clear_write        <= '0;
      sent_result_before <= '0;
    end else begin
      sent_sum           <= {1'b0, sent_before} + 22'(sent_add_bytes);
      sent_sum_bytes     <= sent_add_bytes;
      sent_restart       <= gmp_with_turn;
      error_difference   <= $signed({2'b00, gmp_add_count}) - $signed({1'b0, gmp_before});
      sent_write         <= sent_select & client_active;
      gmp_write          <= gmp_select & client_active;
      clear_write        <= clear;
      sent_result_before <= sent_result;
    end
  end

  // A GMP transfer with a turn of its client starts the count again
  assign sent_result  = sent_restart ? 21'(sent_sum_bytes) : count_saturate(sent_sum);
  assign error_result = error_saturate(error_difference);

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

  // Read three cycles later, after the previous writeback of the client
  typedef struct packed {
    logic               active;
    logic [31:0]        nominal;
    logic signed [31:0] integral_g;
    logic signed [31:0] integral_f;
    logic               integral_stale;
    logic               step_full;
    logic               step_zero;
  } late_view_t;

  // Round of the early read, delayed to the late read and the writeback
  logic [ROUND_BITS-1:0] round;
  logic [ROUND_BITS-1:0] round_1;
  logic [ROUND_BITS-1:0] round_2;
  logic [ROUND_BITS-1:0] round_3;
  logic [ROUND_BITS-1:0] round_4;
  logic [ROUNDS-1:0]     early_select;
  logic [ROUNDS-1:0]     late_select;
  logic [ROUNDS-1:0]     write_select;

  always_ff @(posedge clk) begin
    if (rst) begin
      round        <= '0;
      round_1      <= '0;
      round_2      <= '0;
      round_3      <= '0;
      round_4      <= '0;
      early_select <= ROUNDS'(1);
      late_select  <= ROUNDS'(1);
      write_select <= ROUNDS'(1);
    end else begin
      round        <= (round == ROUND_BITS'(ROUNDS - 1)) ? '0 : round + 1'b1;
      round_1      <= round;
      round_2      <= round_1;
      round_3      <= round_2;
      round_4      <= round_3;
      early_select <= {early_select[ROUNDS-2:0], early_select[ROUNDS-1]};
      for (int index = 0; index < ROUNDS; index++) begin
        late_select[index]  <= round_2 == ROUND_BITS'(index);
        write_select[index] <= round_4 == ROUND_BITS'(index);
      end
    end
  end

  // Local copies of the loop settings keep the wires from the register file
  // out of the product stage.
  logic [15:0] gain_gp_local;
  logic [15:0] gain_gi_local;
  logic [15:0] gain_fp_local;
  logic [15:0] gain_fi_local;
  logic [14:0] fill_offset;

  always_ff @(posedge clk) begin
    gain_gp_local <= gain_gp;
    gain_gi_local <= gain_gi;
    gain_fp_local <= gain_fp;
    gain_fi_local <= gain_fi;
    fill_offset   <= ~{1'b0, fill_target};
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

        logic late_used;

        assign late_used           = client_active[CLIENT] && !integral_stale[CLIENT];
        assign early_column[index] = {gmp_error[CLIENT], error_stale[CLIENT], gmp_new[CLIENT],
                                      packer_bytes[CLIENT], store_words[CLIENT], leftover_bytes[CLIENT]};
        assign late_column[index]  = {client_active[CLIENT], nominal[CLIENT],
                                      integral_g[CLIENT] & {32{late_used}},
                                      integral_f[CLIENT] & {32{late_used}},
                                      integral_stale[CLIENT], step_full[CLIENT], step_zero[CLIENT]};
      end else begin : g_idle
        assign early_column[index] = '0;
        assign late_column[index]  = '0;
      end
    end

    // Stage 1: early view of the selected client
    early_view_t        early_0;
    logic signed [20:0] gmp_error_1;
    logic               gmp_new_1;
    logic [4:0]         packer_bytes_1;
    logic [8:0]         store_words_1;
    logic [5:0]         leftover_bytes_1;

    always_comb begin
      early_0 = '0;
      for (int index = 0; index < ROUNDS; index++)
        early_0 |= early_column[index] & {$bits(early_view_t){early_select[index]}};
    end

    always_ff @(posedge clk) begin
      gmp_error_1      <= early_0.error_stale ? '0 : early_0.gmp_error;
      gmp_new_1        <= early_0.gmp_new;
      packer_bytes_1   <= early_0.packer_bytes;
      store_words_1    <= early_0.store_words;
      leftover_bytes_1 <= early_0.leftover_bytes;
    end

    // Stage 2: GMP products in carry-save form, and the fill error with the
    // target subtracted as its complement plus one in the free low bit of the
    // carry row
    logic [1:0][47:0]   fill_sum_1;
    logic [1:0][47:0]   fill_sum_2;
    logic [1:0][47:0]   gmp_proportional_1;
    logic [1:0][47:0]   gmp_increment_1;
    logic [1:0][37:0]   gmp_proportional_2;
    logic [1:0][36:0]   gmp_increment_2;
    logic signed [14:0] fill_error_2;
    logic               gmp_new_2;
    logic               gmp_positive_2;
    logic               gmp_negative_2;

    assign gmp_proportional_1 = compress(gmp_rows(gmp_error_1, gain_gp_local));
    assign gmp_increment_1    = compress(gmp_rows(gmp_error_1, gain_gi_local));

    assign fill_sum_1 = add3(row_t'({store_words_1, 5'd0}), row_t'(packer_bytes_1), row_t'(leftover_bytes_1));
    assign fill_sum_2 = add3(fill_sum_1[0], fill_sum_1[1] | row_t'(1), row_t'(fill_offset));

    always_ff @(posedge clk) begin
      for (int row = 0; row < 2; row++) begin
        gmp_proportional_2[row] <= 38'(gmp_proportional_1[row]);
        gmp_increment_2[row]    <= 37'(gmp_increment_1[row]);
      end
      fill_error_2   <= 15'(prefix_add(fill_sum_2[0], fill_sum_2[1]));
      gmp_new_2      <= gmp_new_1;
      gmp_positive_2 <= !gmp_error_1[20] && gmp_error_1 != '0;
      gmp_negative_2 <= gmp_error_1[20];
    end

    // Stage 3: fill products in carry-save form, whole GMP products. The
    // proportional rows keep 40 bits, which is what survives the shift by 8
    // in the 48-bit total.
    logic [1:0][47:0]   fill_proportional_2;
    logic [1:0][47:0]   fill_increment_2;
    logic [1:0][39:0]   fill_proportional_3;
    logic [1:0][30:0]   fill_increment_3;
    logic signed [37:0] gmp_proportional_3;
    logic signed [36:0] gmp_increment_3;
    logic               gmp_new_3;
    logic               gmp_positive_3;
    logic               gmp_negative_3;
    logic               fill_positive_3;
    logic               fill_negative_3;

    assign fill_proportional_2 = compress(fill_rows(fill_error_2, gain_fp_local));
    assign fill_increment_2    = compress(fill_rows(fill_error_2, gain_fi_local));

    always_ff @(posedge clk) begin
      for (int row = 0; row < 2; row++) begin
        fill_proportional_3[row] <= 40'(fill_proportional_2[row]);
        fill_increment_3[row]    <= 31'(fill_increment_2[row]);
      end
      gmp_proportional_3 <= 38'(prefix_add(row_t'(gmp_proportional_2[0]), row_t'(gmp_proportional_2[1])));
      gmp_increment_3    <= 37'(prefix_add(row_t'(gmp_increment_2[0]), row_t'(gmp_increment_2[1])));
      gmp_new_3          <= gmp_new_2;
      gmp_positive_3     <= gmp_positive_2;
      gmp_negative_3     <= gmp_negative_2;
      fill_positive_3    <= !fill_error_2[14] && fill_error_2 != '0;
      fill_negative_3    <= fill_error_2[14];
    end

    // Stage 4: the six rows of the step reduced to two, and the client state
    // that they update. The integrators of an inactive or stale client
    // are read as zero, and the products of an inactive client are dropped,
    // so that it gets its nominal step alone and zero integrators.
    late_view_t         late_3;
    logic [1:0][47:0]   proportional_3;
    logic [1:0][47:0]   proportional_used_3;
    logic [1:0][47:0]   base_3;
    logic [1:0][47:0]   total_sum_3;
    logic [1:0][47:0]   total_4;
    logic signed [36:0] gmp_increment_4;
    logic signed [30:0] fill_increment_4;
    logic signed [31:0] integral_g_4;
    logic signed [31:0] integral_f_4;
    logic               gmp_update_4;
    logic               fill_update_4;
    logic               stale_4;

    always_comb begin
      late_3 = '0;
      for (int index = 0; index < ROUNDS; index++)
        late_3 |= late_column[index] & {$bits(late_view_t){late_select[index]}};
    end

    assign proportional_3      = add3(row_t'(fill_proportional_3[0]) << 8, row_t'(fill_proportional_3[1]) << 8,
                                      row_t'(gmp_proportional_3) << 8);
    assign proportional_used_3 = proportional_3 & {96{late_3.active}};
    assign base_3              = add3(48'(late_3.nominal), 48'(late_3.integral_g), 48'(late_3.integral_f));
    assign total_sum_3         = add4(proportional_used_3[0], proportional_used_3[1], base_3[0], base_3[1]);

    always_ff @(posedge clk) begin
      total_4          <= total_sum_3;
      gmp_increment_4  <= gmp_increment_3;
      fill_increment_4 <= 31'(prefix_add(row_t'(fill_increment_3[0]), row_t'(fill_increment_3[1])));
      integral_g_4     <= late_3.integral_g;
      integral_f_4     <= late_3.integral_f;
      gmp_update_4     <= late_3.active && gmp_new_3 && !(late_3.step_full && gmp_positive_3) &&
                          !(late_3.step_zero && gmp_negative_3);
      fill_update_4    <= late_3.active && !(late_3.step_full && fill_positive_3) &&
                          !(late_3.step_zero && fill_negative_3);
      stale_4          <= late_3.integral_stale;
    end

    // Stage 5: sums before saturation
    logic signed [47:0] total_5;
    logic signed [38:0] integral_g_5;
    logic signed [38:0] integral_f_5;
    logic               stale_5;

    always_ff @(posedge clk) begin
      total_5      <= prefix_add(total_4[0], total_4[1]);
      integral_g_5 <= 39'(prefix_add(48'(integral_g_4), gmp_update_4 ? 48'(gmp_increment_4) : '0));
      integral_f_5 <= 39'(prefix_add(48'(integral_f_4), fill_update_4 ? 48'(fill_increment_4) : '0));
      stale_5      <= stale_4;
    end

    // Writeback values
    logic [31:0] step_5;

    assign step_5 = step_saturate(total_5);

    assign lane_integral_g[lane] = rst ? '0 : integral_saturate(integral_g_5);
    assign lane_integral_f[lane] = rst ? '0 : integral_saturate(integral_f_5);
    assign lane_read_stale[lane] = stale_5;
    assign lane_step[lane]       = rst ? '0 : step_5;
    assign lane_step_full[lane]  = !rst && step_5 == '1;
    assign lane_step_zero[lane]  = rst || step_5 == '0;
  end

  // ==========================================================================
  // Client state registers
  // ==========================================================================

  for (genvar client = 0; client < CLIENTS; client++) begin : g_client
    localparam int LANE  = client % LANES;
    localparam int ROUND = client / LANES;

    logic sent_hit;
    logic gmp_hit;
    logic read_hit;
    logic write_hit;

    // Events of an inactive client are dropped, which holds its state at zero
    assign sent_hit  = sent_write[client];
    assign gmp_hit   = gmp_write[client];
    assign read_hit  = early_select[ROUND];
    assign write_hit = write_select[ROUND];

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
      sent_entry <= sent_result;

    always_ff @(posedge clk) begin
      if (rst)
        sent_stale[client] <= 1'b0;
      else
        sent_stale[client] <= clear_write[client] || (gmp_hit && !sent_hit) || (sent_stale[client] && !sent_hit);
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
      error_entry <= error_result;

    always_ff @(posedge clk) begin
      if (rst)
        error_stale[client] <= 1'b0;
      else
        error_stale[client] <= clear_write[client] || (error_stale[client] && !gmp_hit);
    end

    assign gmp_error[client] = error_entry;

    always_ff @(posedge clk) begin
      if (rst || clear_write[client])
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
        integral_stale[client] <= clear[client] || (integral_stale[client] && !(write_hit && lane_read_stale[LANE]));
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
