// ============================================================================
// csb_ingress_packer.sv  Byte packer of the ingress bus
// ============================================================================

module csb_ingress_packer
  import csb_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,

  input  logic                                 in_valid,
  input  logic [CLIENT_BITS-1:0]               in_client,
  input  logic [8*WORD_BYTES-1:0]              in_data,
  input  logic [WORD_BYTES-1:0]                in_mask,

  input  logic                                 flush_pulse,
  input  logic [CLIENT_BITS-1:0]               flush_client,

  output logic                                 word_valid,
  output logic [CLIENT_BITS-1:0]               word_client,
  output logic [8*WORD_BYTES-1:0]              word_data,
  output logic [CLIENTS-1:0][4:0]              packer_bytes
);

  localparam int LANES = WORD_BYTES;

  // ==========================================================================
  // Pin registers
  // ==========================================================================

  logic                       pin_valid;
  logic [CLIENT_BITS-1:0]     pin_client;
  logic [LANES-1:0][7:0]      pin_data;
  logic [LANES-1:0]           pin_mask;

  always_ff @(posedge clk) begin
    if (rst)
      pin_valid <= 1'b0;
    else
      pin_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    pin_client <= in_client;
    pin_data   <= in_data;
    pin_mask   <= in_mask;
  end

  // ==========================================================================
  // Compaction
  // ==========================================================================

  // Zero count below each lane
  for (genvar level = 0; level <= 5; level++) begin : g_zero
    logic [LANES-1:0][5:0] sum;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      if (level == 0) begin : g_start
        assign sum[lane] = {5'd0, ~pin_mask[lane]};
      end else if (lane >= (1 << (level - 1))) begin : g_add
        assign sum[lane] = g_zero[level-1].sum[lane] + g_zero[level-1].sum[lane-(1<<(level-1))];
      end else begin : g_pass
        assign sum[lane] = g_zero[level-1].sum[lane];
      end
    end
  end

  logic [LANES-1:0][4:0] lane_shift;
  logic [5:0]            transfer_bytes;

  assign lane_shift[0]  = 5'd0;
  for (genvar lane = 1; lane < LANES; lane++) begin : g_shift
    assign lane_shift[lane] = g_zero[5].sum[lane-1][4:0];
  end

  assign transfer_bytes = 6'(LANES) - g_zero[5].sum[LANES-1];

  // Move each valid byte down by its zero count, low shift bit first.
  // This order never lands two bytes on one lane.
  logic [4:0][LANES-1:0] lane_collision;

  for (genvar level = 0; level <= 5; level++) begin : g_compact
    logic [LANES-1:0][7:0] data;
    logic [LANES-1:0]      valid;

    // The last level's shift amounts are spent
    /* verilator lint_off UNUSEDSIGNAL */
    logic [LANES-1:0][4:0] shift;
    /* verilator lint_on UNUSEDSIGNAL */

    if (level == 0) begin : g_start
      assign data  = pin_data;
      assign shift = lane_shift;
      assign valid = pin_mask;
    end else begin : g_step
      localparam int DISTANCE = 1 << (level - 1);

      for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        logic moves;
        logic stays;

        if (lane + DISTANCE < LANES) begin : g_above
          assign moves = g_compact[level-1].valid[lane+DISTANCE]
                         && g_compact[level-1].shift[lane+DISTANCE][level-1];
          assign data[lane]  = moves ? g_compact[level-1].data[lane+DISTANCE]
                                     : g_compact[level-1].data[lane];
          assign shift[lane] = moves ? g_compact[level-1].shift[lane+DISTANCE]
                                     : g_compact[level-1].shift[lane];
        end else begin : g_top
          assign moves       = 1'b0;
          assign data[lane]  = g_compact[level-1].data[lane];
          assign shift[lane] = g_compact[level-1].shift[lane];
        end

        assign stays       = g_compact[level-1].valid[lane] && !g_compact[level-1].shift[lane][level-1];
        assign valid[lane] = moves || stays;
        assign lane_collision[level-1][lane] = moves && stays;
      end
    end
  end

  // ==========================================================================
  // Byte counts
  // ==========================================================================

  logic                   accept;
  logic [CLIENTS-1:0]     client_select;
  logic [CLIENTS-1:0][4:0] byte_count;
  logic [4:0]             held_bytes;
  logic [5:0]             byte_total;

  always_comb begin
    accept = pin_valid && (pin_client < CLIENT_BITS'(CLIENTS));
    for (int client = 0; client < CLIENTS; client++)
      client_select[client] = accept && (pin_client == CLIENT_BITS'(client));

    held_bytes = '0;
    for (int client = 0; client < CLIENTS; client++)
      held_bytes |= byte_count[client] & {5{client_select[client]}};

    byte_total = {1'b0, held_bytes} + transfer_bytes;
  end

  // Flush wins over a transfer of the same client
  always_ff @(posedge clk) begin
    if (rst)
      byte_count <= '0;
    else
      for (int client = 0; client < CLIENTS; client++)
        if (flush_pulse && flush_client == CLIENT_BITS'(client))
          byte_count[client] <= '0;
        else if (client_select[client])
          byte_count[client] <= byte_total[4:0];
  end

  assign packer_bytes = byte_count;

  // ==========================================================================
  // Append stage registers
  // ==========================================================================

  logic                   has_bytes;
  logic                   append_load;
  logic                   append_clock;
  logic                   append_valid;
  logic [CLIENTS-1:0]     append_select;
  logic [CLIENT_BITS-1:0] append_client;
  logic [LANES-1:0][7:0]  append_data;
  logic [4:0]             append_shift;
  logic [LANES-1:0]       append_keep;
  logic                   append_complete;
  logic [LANES-1:0]       keep_lanes;

  always_comb begin
    has_bytes   = |pin_mask;
    append_load = accept && has_bytes;
    for (int lane = 0; lane < LANES; lane++)
      keep_lanes[lane] = lane < held_bytes;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      append_valid  <= 1'b0;
      append_select <= '0;
    end else begin
      append_valid  <= append_load;
      append_select <= has_bytes ? client_select : '0;
    end
  end

  csb_clock_gate u_append_gate (
    .clk       (clk),
    .enable    (append_load),
    .scan_en   (scan_en),
    .gated_clk (append_clock)
  );

  always_ff @(posedge append_clock) begin
    append_client   <= pin_client;
    append_data     <= g_compact[5].data;
    append_shift    <= held_bytes;
    append_keep     <= keep_lanes;
    append_complete <= byte_total[5];
  end

  // ==========================================================================
  // Append and complete
  // ==========================================================================

  // Rotate the new bytes to start at the held count
  for (genvar level = 0; level <= 5; level++) begin : g_rotate
    logic [LANES-1:0][7:0] data;

    if (level == 0) begin : g_start
      assign data = append_data;
    end else begin : g_step
      localparam int DISTANCE = 1 << (level - 1);

      for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        assign data[lane] = append_shift[level-1] ? g_rotate[level-1].data[(lane-DISTANCE+LANES)%LANES]
                                                  : g_rotate[level-1].data[lane];
      end
    end
  end

  // Partial word of the client
  logic [CLIENTS-1:0][LANES-1:0][7:0] partial_word;
  logic [LANES-1:0][7:0]              partial_read;

  always_comb begin
    partial_read = '0;
    for (int client = 0; client < CLIENTS; client++)
      partial_read |= partial_word[client] & {8*LANES{append_select[client]}};
  end

  // Merge per lane
  logic [LANES-1:0][7:0] merged_word;
  logic [LANES-1:0][7:0] partial_next;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      merged_word[lane]  = append_keep[lane] ? partial_read[lane] : g_rotate[5].data[lane];
      partial_next[lane] = (append_keep[lane] && !append_complete) ? partial_read[lane]
                                                                   : g_rotate[5].data[lane];
    end
  end

  // Partial word storage
  for (genvar client = 0; client < CLIENTS; client++) begin : g_client
    logic                  partial_clock;
    logic [LANES-1:0][7:0] stored;

    csb_clock_gate u_gate (
      .clk       (clk),
      .enable    (append_select[client]),
      .scan_en   (scan_en),
      .gated_clk (partial_clock)
    );

    always_ff @(posedge partial_clock)
      stored <= partial_next;

    assign partial_word[client] = stored;
  end

  // ==========================================================================
  // Complete word output
  // ==========================================================================

  logic word_load;
  logic word_clock;

  assign word_load = append_valid && append_complete;

  always_ff @(posedge clk) begin
    if (rst)
      word_valid <= 1'b0;
    else
      word_valid <= word_load;
  end

  csb_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (word_load),
    .scan_en   (scan_en),
    .gated_clk (word_clock)
  );

  always_ff @(posedge word_clock) begin
    word_client <= append_client;
    word_data   <= merged_word;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always @(posedge clk) begin
    if (!rst && accept) begin
      assert (lane_collision == '0)
        else $error("packer compaction put two bytes on one lane, mask %h", pin_mask);
      assert (g_compact[5].valid == LANES'((64'd1 << transfer_bytes) - 1))
        else $error("packer compaction left mask %h from %h", g_compact[5].valid, pin_mask);
    end
    if (!rst)
      assert ((append_select & (append_select - 1'b1)) == '0)
        else $error("packer append select not one-hot: %h", append_select);
    if (!rst && append_valid)
      assert (append_select == (CLIENTS'(1) << append_client))
        else $error("packer append select %h disagrees with client %0d", append_select, append_client);
  end

endmodule
