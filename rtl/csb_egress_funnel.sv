// ============================================================================
// csb_egress_funnel.sv  Leftover merge and byte alignment of the egress
// ============================================================================

module csb_egress_funnel
  import csb_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,

  input  logic                                 sent_valid,
  input  logic [CLIENT_BITS-1:0]               sent_client,
  input  logic [5:0]                           sent_bytes,
  input  logic [5:0]                           sent_leftover,
  input  logic                                 read_valid,

  input  logic [8*WORD_BYTES-1:0]              read_data,

  output logic                                 out_valid,
  output logic [CLIENT_BITS-1:0]               out_client,
  output logic [8*WORD_BYTES-1:0]              out_data,
  output logic [WORD_BYTES-1:0]                out_mask
);

  localparam int LANES = WORD_BYTES;
  localparam int PARTS = 4;

  // Turn facts from T4 to T7, indexed by stage
  logic [6:4]                  valid;
  logic [6:4]                  take;
  logic [5:4]                  need;
  logic [7:4][CLIENT_BITS-1:0] client;
  logic [7:4][5:0]             bytes;
  logic [6:4][4:0]             leftover;

  logic                        need_t3;
  logic                        took_t6;
  logic [LANES-1:0][7:0]       new_word;

  // ==========================================================================
  // T3  Leftover read
  // ==========================================================================

  // The leftover word matters only while bytes of it are unsent
  assign need_t3  = sent_valid && sent_leftover != 6'd0;
  assign took_t6  = valid[6] && take[6];
  assign new_word = read_data;

  logic [PARTS-1:0][63:0] leftover_read;

  for (genvar part = 0; part < PARTS; part++) begin : g_part
    csb_rf_64x64 u_leftover_ram (
      .clk           (clk),
      .read_enable   (need_t3),
      .read_address  (sent_client),
      .read_data     (leftover_read[part]),
      .write_enable  (took_t6),
      .write_address (client[6]),
      .write_data    (new_word[8*part +: 8])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      take  <= '0;
      need  <= '0;
    end else begin
      valid <= {valid[5:4], sent_valid};
      take  <= {take[5:4], read_valid};
      need  <= {need[4], need_t3};
    end
  end

  always_ff @(posedge clk) begin
    client   <= {client[6:4], sent_client};
    bytes    <= {bytes[6:4], sent_bytes};
    leftover <= {leftover[5:4], sent_leftover[4:0]};
  end

  // ==========================================================================
  // Leftover forwarding
  // ==========================================================================

  // A turn in T6 that took a word writes it as the new leftover word at the
  // end of T6. Later turns of the client read the macro before that write
  // lands, or on the same edge, so they take the word from T6 directly: at
  // distance 3 into a holding register in T3, at 2 in T4 and at 1 in T5. The
  // hits at distance 2 and 1 are compared a cycle ahead, while the taking
  // turn is still in T5.
  logic [5:3] forward_hit;
  logic       forward_next_t4;
  logic       forward_next_t5;
  logic [5:4] forward_early;

  assign forward_next_t4 = need_t3 && valid[5] && take[5] && sent_client == client[5];
  assign forward_next_t5 = need[4] && valid[5] && take[5] && client[4] == client[5];

  always_ff @(posedge clk) begin
    if (rst)
      forward_early <= '0;
    else
      forward_early <= {forward_next_t5, forward_next_t4};
  end

  assign forward_hit = {forward_early, need_t3 && took_t6 && sent_client == client[6]};

  logic                  held_valid_t4;
  logic [LANES-1:0][7:0] held_word_t4;
  logic                  held_clock;

  always_ff @(posedge clk) begin
    if (rst)
      held_valid_t4 <= 1'b0;
    else
      held_valid_t4 <= forward_hit[3];
  end

  csb_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (forward_hit[3]),
    .scan_en   (scan_en),
    .gated_clk (held_clock)
  );

  always_ff @(posedge held_clock)
    held_word_t4 <= new_word;

  // ==========================================================================
  // T4 and T5  Leftover registers
  // ==========================================================================

  logic [LANES-1:0][7:0] leftover_macro_t4;
  logic [LANES-1:0][7:0] leftover_word_t5;
  logic [LANES-1:0][7:0] leftover_word_t6;
  logic                  leftover_clock_t5;
  logic                  leftover_clock_t6;

  assign leftover_macro_t4 = leftover_read;

  csb_clock_gate u_leftover_gate_t5 (
    .clk       (clk),
    .enable    (need[4]),
    .scan_en   (scan_en),
    .gated_clk (leftover_clock_t5)
  );

  always_ff @(posedge leftover_clock_t5) begin
    if (forward_hit[4])
      leftover_word_t5 <= new_word;
    else if (held_valid_t4)
      leftover_word_t5 <= held_word_t4;
    else
      leftover_word_t5 <= leftover_macro_t4;
  end

  csb_clock_gate u_leftover_gate_t6 (
    .clk       (clk),
    .enable    (need[5]),
    .scan_en   (scan_en),
    .gated_clk (leftover_clock_t6)
  );

  always_ff @(posedge leftover_clock_t6)
    leftover_word_t6 <= forward_hit[5] ? new_word : leftover_word_t5;

  // ==========================================================================
  // T6  Per-lane merge
  // ==========================================================================

  // Keep both words in place: the unsent leftover bytes sit in the top L lanes
  // and the new word fills the lanes below them.
  logic [LANES-1:0][7:0] merged_word;
  logic                  sending;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_merge
    assign merged_word[lane] = (6'(lane) + {1'b0, leftover[6]} >= 6'(LANES))
                               ? leftover_word_t6[lane] : new_word[lane];
  end

  assign sending = valid[6] && bytes[6] != 6'd0;

  logic                  sending_t7;
  logic [4:0]            pointer_t7;
  logic [LANES-1:0][7:0] merged_word_t7;
  logic                  merge_clock;

  always_ff @(posedge clk) begin
    if (rst)
      sending_t7 <= 1'b0;
    else
      sending_t7 <= sending;
  end

  csb_clock_gate u_merge_gate (
    .clk       (clk),
    .enable    (sending),
    .scan_en   (scan_en),
    .gated_clk (merge_clock)
  );

  always_ff @(posedge merge_clock) begin
    merged_word_t7 <= merged_word;
    pointer_t7     <= 5'd0 - leftover[6];
  end

  // ==========================================================================
  // T7  Rotate by 32 - L and mask
  // ==========================================================================

  logic [LANES-1:0][7:0] rotate_stage [6];
  logic [LANES-1:0]      lane_enable;
  logic [LANES-1:0][7:0] aligned_word;

  always_comb begin
    rotate_stage[0] = merged_word_t7;
    for (int level = 0; level < 5; level++)
      for (int lane = 0; lane < LANES; lane++)
        rotate_stage[level+1][lane] = pointer_t7[level]
                                      ? rotate_stage[level][(lane + (1 << level)) % LANES]
                                      : rotate_stage[level][lane];
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign lane_enable[lane]  = sending_t7 && 6'(lane) < bytes[7];
    assign aligned_word[lane] = lane_enable[lane] ? rotate_stage[5][lane] : 8'd0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid  <= 1'b0;
      out_client <= '0;
      out_data   <= '0;
      out_mask   <= '0;
    end else begin
      out_valid  <= sending_t7;
      out_client <= sending_t7 ? client[7] : '0;
      out_data   <= aligned_word;
      out_mask   <= lane_enable;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always @(posedge clk) begin
    if (!rst && !scan_en && need[4] && took_t6 && client[4] == client[6])
      assert (forward_hit[4])
        else $error("leftover forward at distance 2 missed for client %0d", client[4]);
    if (!rst && !scan_en && need[5] && took_t6 && client[5] == client[6])
      assert (forward_hit[5])
        else $error("leftover forward at distance 1 missed for client %0d", client[5]);
    if (!rst && !scan_en && need_t3 && took_t6 && sent_client == client[6])
      assert (forward_hit[3])
        else $error("leftover word of client %0d read and written on one edge without a forward",
                    sent_client);
    if (!rst && !scan_en && sent_valid)
      assert (sent_bytes <= 6'd32 && sent_leftover < 6'd32)
        else $error("funnel turn of %0d bytes with %0d left over", sent_bytes, sent_leftover);
    if (!rst && !scan_en && sent_valid && !read_valid)
      assert (sent_bytes <= sent_leftover)
        else $error("funnel turn sends %0d bytes without a word and %0d left over",
                    sent_bytes, sent_leftover);
  end

endmodule
