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

  localparam int LANES       = WORD_BYTES;
  localparam int GROUP_LANES = 8;
  localparam int GROUPS      = LANES / GROUP_LANES;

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
  // Compaction in groups of eight lanes
  // ==========================================================================

  // Each group is compacted on its own here, and the groups are joined in the
  // next stage. A full prefix count over 32 lanes does not fit one cycle.
  logic [GROUPS-1:0][GROUP_LANES-1:0][7:0] group_data;
  logic [GROUPS-1:0][GROUP_LANES-1:0]      group_valid;
  logic [LANES-1:0][2:0]                   lane_collision;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [GROUP_LANES-1:0][2:0] gap;
    logic [3:0]                  bytes;

    // Empty lanes below each lane
    always_comb begin
      for (int lane = 0; lane < GROUP_LANES; lane++) begin
        gap[lane] = '0;
        for (int below = 0; below < lane; below++)
          gap[lane] += 3'(!pin_mask[GROUP_LANES*group + below]);
      end

      bytes = '0;
      for (int lane = 0; lane < GROUP_LANES; lane++)
        bytes += 4'(pin_mask[GROUP_LANES*group + lane]);
    end

    // Move each valid byte down by its gap, low gap bit first. This order
    // never lands two bytes on one lane.
    for (genvar level = 0; level <= 3; level++) begin : g_level
      logic [GROUP_LANES-1:0][7:0] data;
      logic [GROUP_LANES-1:0]      valid;

      // The last level's gaps are spent
      /* verilator lint_off UNUSEDSIGNAL */
      logic [GROUP_LANES-1:0][2:0] shift;
      /* verilator lint_on UNUSEDSIGNAL */

      if (level == 0) begin : g_start
        assign data  = pin_data[GROUP_LANES*group +: GROUP_LANES];
        assign valid = pin_mask[GROUP_LANES*group +: GROUP_LANES];
        assign shift = gap;
      end else begin : g_step
        localparam int DISTANCE = 1 << (level - 1);

        for (genvar lane = 0; lane < GROUP_LANES; lane++) begin : g_lane
          logic moves;
          logic stays;

          if (lane + DISTANCE < GROUP_LANES) begin : g_above
            assign moves = g_level[level-1].valid[lane+DISTANCE]
                           && g_level[level-1].shift[lane+DISTANCE][level-1];
            assign data[lane]  = moves ? g_level[level-1].data[lane+DISTANCE]
                                       : g_level[level-1].data[lane];
            assign shift[lane] = moves ? g_level[level-1].shift[lane+DISTANCE]
                                       : g_level[level-1].shift[lane];
          end else begin : g_top
            assign moves       = 1'b0;
            assign data[lane]  = g_level[level-1].data[lane];
            assign shift[lane] = g_level[level-1].shift[lane];
          end

          assign stays       = g_level[level-1].valid[lane] && !g_level[level-1].shift[lane][level-1];
          assign valid[lane] = moves || stays;
          assign lane_collision[GROUP_LANES*group + lane][level-1] = moves && stays;
        end
      end
    end

    assign group_data[group]  = g_level[3].data;
    assign group_valid[group] = g_level[3].valid;

    always @(posedge clk)
      if (!rst && !scan_en && pin_valid)
        assert (group_valid[group] == GROUP_LANES'((9'd1 << bytes) - 9'd1))
          else $error("packer compaction left mask %h in group %0d, mask %h", group_valid[group], group, pin_mask);
  end

  // First lane of each group after the join, in a balanced sum
  logic [1:0][4:0]        pair_bytes;
  logic [GROUPS-1:1][4:0] group_start;
  logic [5:0]             transfer_bytes;

  always_comb begin
    pair_bytes[0]  = 5'(g_group[0].bytes) + 5'(g_group[1].bytes);
    pair_bytes[1]  = 5'(g_group[2].bytes) + 5'(g_group[3].bytes);
    group_start[1] = 5'(g_group[0].bytes);
    group_start[2] = pair_bytes[0];
    group_start[3] = pair_bytes[0] + 5'(g_group[2].bytes);
    transfer_bytes = 6'(pair_bytes[0]) + 6'(pair_bytes[1]);
  end

  // ==========================================================================
  // Split stage registers
  // ==========================================================================

  logic                                    split_load;
  logic                                    split_clock;
  logic [CLIENTS-1:0]                      client_select;
  logic                                    split_valid;
  logic [CLIENTS-1:0]                      split_select;
  logic [CLIENT_BITS-1:0]                  split_client;
  logic [GROUPS-1:0][GROUP_LANES-1:0][7:0] split_data;
  logic [GROUPS-1:1][4:0]                  split_start;
  logic [5:0]                              split_bytes;

  // A transfer without bytes changes no state, so it stops here. A client of
  // 40 or more matches no select and is dropped the same way.
  always_comb begin
    split_load = 1'b0;
    for (int client = 0; client < CLIENTS; client++) begin
      client_select[client] = pin_valid && |pin_mask && pin_client == CLIENT_BITS'(client);
      split_load |= client_select[client];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      split_valid  <= 1'b0;
      split_select <= '0;
    end else begin
      split_valid  <= split_load;
      split_select <= client_select;
    end
  end

  csb_clock_gate u_split_gate (
    .clk       (clk),
    .enable    (split_load),
    .scan_en   (scan_en),
    .gated_clk (split_clock)
  );

  always_ff @(posedge split_clock) begin
    split_client <= pin_client;
    split_data   <= group_data;
    split_start  <= group_start;
    split_bytes  <= transfer_bytes;
  end

  // ==========================================================================
  // Join of the groups
  // ==========================================================================

  // Group g fills lanes start[g] up to start[g+1]. Its byte j lands on lane
  // start[g] + j, which is lane (start[g] + j) mod 8 of the rotated group.
  logic [GROUPS:0][5:0]                    join_start;
  logic [GROUPS-1:0][GROUP_LANES-1:0][7:0] join_rotated;
  logic [GROUPS:0][LANES-1:0]              join_above;
  logic [LANES-1:0][7:0]                   join_data;

  always_comb begin
    join_start[0]      = '0;
    for (int group = 1; group < GROUPS; group++)
      join_start[group] = {1'b0, split_start[group]};
    join_start[GROUPS] = split_bytes;

    for (int group = 0; group < GROUPS; group++)
      for (int lane = 0; lane < GROUP_LANES; lane++)
        join_rotated[group][lane] = split_data[group][3'(unsigned'(lane - int'(join_start[group][2:0])))];

    for (int group = 0; group <= GROUPS; group++)
      for (int lane = 0; lane < LANES; lane++)
        join_above[group][lane] = 6'(lane) >= join_start[group];

    join_data = '0;
    for (int group = 0; group < GROUPS; group++)
      for (int lane = 0; lane < LANES; lane++)
        if (join_above[group][lane] && !join_above[group+1][lane])
          join_data[lane] |= join_rotated[group][lane % GROUP_LANES];
  end

  // ==========================================================================
  // Byte counts
  // ==========================================================================

  // The count is read and written in this one stage, so a transfer of the
  // same client in the next cycle needs no forward.
  logic [CLIENTS-1:0][4:0] byte_count;
  logic [4:0]              held_bytes;
  logic [5:0]              byte_total;

  always_comb begin
    held_bytes = '0;
    for (int client = 0; client < CLIENTS; client++)
      held_bytes |= byte_count[client] & {5{split_select[client]}};

    byte_total = {1'b0, held_bytes} + split_bytes;
  end

  // Flush wins over a transfer of the same client
  always_ff @(posedge clk) begin
    if (rst)
      byte_count <= '0;
    else
      for (int client = 0; client < CLIENTS; client++)
        if (flush_pulse && flush_client == CLIENT_BITS'(client))
          byte_count[client] <= '0;
        else if (split_select[client])
          byte_count[client] <= byte_total[4:0];
  end

  assign packer_bytes = byte_count;

  // ==========================================================================
  // Append stage registers
  // ==========================================================================

  logic                   append_clock;
  logic                   append_valid;
  logic [CLIENTS-1:0]     append_select;
  logic [CLIENT_BITS-1:0] append_client;
  logic [LANES-1:0][7:0]  append_data;
  logic [4:0]             append_shift;
  logic [LANES-1:0]       append_keep;
  logic                   append_complete;
  logic [LANES-1:0]       keep_lanes;

  always_comb
    for (int lane = 0; lane < LANES; lane++)
      keep_lanes[lane] = lane < held_bytes;

  always_ff @(posedge clk) begin
    if (rst) begin
      append_valid  <= 1'b0;
      append_select <= '0;
    end else begin
      append_valid  <= split_valid;
      append_select <= split_select;
    end
  end

  csb_clock_gate u_append_gate (
    .clk       (clk),
    .enable    (split_valid),
    .scan_en   (scan_en),
    .gated_clk (append_clock)
  );

  always_ff @(posedge append_clock) begin
    append_client   <= split_client;
    append_data     <= join_data;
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
    if (!rst && !scan_en && pin_valid) begin
      assert (lane_collision == '0)
        else $error("packer compaction put two bytes on one lane, mask %h", pin_mask);
    end
    if (!rst && !scan_en && split_valid)
      assert (split_select == (CLIENTS'(1) << split_client))
        else $error("packer split select %h disagrees with client %0d", split_select, split_client);
    if (!rst && !scan_en)
      assert ((append_select & (append_select - 1'b1)) == '0)
        else $error("packer append select not one-hot: %h", append_select);
    if (!rst && !scan_en && append_valid)
      assert (append_select == (CLIENTS'(1) << append_client))
        else $error("packer append select %h disagrees with client %0d", append_select, append_client);
  end

endmodule
