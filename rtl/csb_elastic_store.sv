// ============================================================================
// csb_elastic_store.sv  Client FIFOs of the store with SEC-DED
// ============================================================================

module csb_elastic_store
  import csb_pkg::*;
  import csb_hsiao_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,

  input  logic                                 word_valid,
  input  logic [CLIENT_BITS-1:0]               word_client,
  input  logic [8*WORD_BYTES-1:0]              word_data,

  input  logic [CLIENTS-1:0][5:0]              map_base,
  input  logic [CLIENTS-1:0][5:0]              map_count,
  input  logic                                 ecc_test_armed,
  input  logic [8:0]                           ecc_test_bit0,
  input  logic [8:0]                           ecc_test_bit1,
  input  logic                                 ecc_test_bit1_enable,
  output logic                                 ecc_test_used,
  input  logic                                 flush_pulse,
  input  logic [CLIENT_BITS-1:0]               flush_client,

  input  logic                                 take_valid,
  input  logic [CLIENTS-1:0]                   take_hot,
  input  logic                                 read_valid,
  input  logic [CLIENT_BITS-1:0]               read_client,
  output logic [CLIENTS-1:0]                   word_ready,
  output logic [CLIENTS-1:0][8:0]              store_words,
  output logic [8*WORD_BYTES-1:0]              read_data,

  output logic                                 overflow_event,
  output logic                                 ecc_corrected_event,
  output logic                                 ecc_uncorrectable_event
);

  localparam int BANKS        = 3;
  localparam int COLUMNS      = 5;
  localparam int QUARTERS     = 4;
  localparam int DATA_BITS    = 8 * WORD_BYTES;
  localparam int STORED_BITS  = DATA_BITS + 8 * QUARTERS;

  // Per client state
  logic [CLIENTS-1:0][8:0] write_pointer;
  logic [CLIENTS-1:0][8:0] read_pointer;
  logic [CLIENTS-1:0][8:0] turn_count;

  // ==========================================================================
  // Client selects
  // ==========================================================================

  // The writing client is decoded here, and the turn client arrives one-hot
  // from a register. Both drive AND-OR selects, which run in parallel with
  // the late take decision.
  logic [CLIENTS-1:0] write_hot;

  always_comb
    for (int client = 0; client < CLIENTS; client++)
      write_hot[client] = word_client == CLIENT_BITS'(client);

  // Capacity tests of every client, ahead of the select
  logic [CLIENTS-1:0] at_capacity;
  logic [CLIENTS-1:0] below_capacity;

  always_comb
    for (int client = 0; client < CLIENTS; client++) begin
      at_capacity[client]    = turn_count[client] == {map_count[client], 3'b000};
      below_capacity[client] = turn_count[client][2:0] == 3'b111
                               && turn_count[client][8:3] == map_count[client] - 6'd1;
    end

  logic [8:0] write_pointer_select;
  logic [8:0] write_words_select;
  logic [5:0] write_base_select;
  logic [5:0] write_count_select;
  logic [8:0] read_pointer_select;
  logic [8:0] take_words_select;
  logic [5:0] read_base_select;
  logic [5:0] read_count_select;

  always_comb begin
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      logic [CLIENTS-1:0] write_pointer_column;
      logic [CLIENTS-1:0] write_words_column;
      logic [CLIENTS-1:0] read_pointer_column;
      logic [CLIENTS-1:0] take_words_column;
      for (int client = 0; client < CLIENTS; client++) begin
        write_pointer_column[client] = write_hot[client] & write_pointer[client][bit_index];
        write_words_column[client]   = write_hot[client] & turn_count[client][bit_index];
        read_pointer_column[client]  = take_hot[client] & read_pointer[client][bit_index];
        take_words_column[client]    = take_hot[client] & turn_count[client][bit_index];
      end
      write_pointer_select[bit_index] = |write_pointer_column;
      write_words_select[bit_index]   = |write_words_column;
      read_pointer_select[bit_index]  = |read_pointer_column;
      take_words_select[bit_index]    = |take_words_column;
    end

    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      logic [CLIENTS-1:0] write_base_column;
      logic [CLIENTS-1:0] write_count_column;
      logic [CLIENTS-1:0] read_base_column;
      logic [CLIENTS-1:0] read_count_column;
      for (int client = 0; client < CLIENTS; client++) begin
        write_base_column[client]  = write_hot[client] & map_base[client][bit_index];
        write_count_column[client] = write_hot[client] & map_count[client][bit_index];
        read_base_column[client]   = take_hot[client] & map_base[client][bit_index];
        read_count_column[client]  = take_hot[client] & map_count[client][bit_index];
      end
      write_base_select[bit_index]  = |write_base_column;
      write_count_select[bit_index] = |write_count_column;
      read_base_select[bit_index]   = |read_base_column;
      read_count_select[bit_index]  = |read_count_column;
    end
  end

  // ==========================================================================
  // Write decision
  // ==========================================================================

  // The packer-side count is the turn-side count plus the word that a turn in
  // T3 took and reads at the end of this cycle. Its place is not free yet.
  logic       read_pending;
  logic       full;
  logic       write_accept;
  logic [9:0] write_address;
  logic [8:0] write_pointer_next;

  always_comb begin
    read_pending       = read_valid && read_client == word_client;
    full               = read_pending ? |(write_hot & below_capacity) : |(write_hot & at_capacity);
    write_accept       = word_valid && !full;
    write_address      = {1'b0, write_base_select, 3'b000} + {1'b0, write_pointer_select};
    write_pointer_next = (write_pointer_select[2:0] == 3'b111
                          && write_pointer_select[8:3] == write_count_select - 6'd1)
                         ? '0 : write_pointer_select + 9'd1;
  end

  // ==========================================================================
  // Encode and test inversion
  // ==========================================================================

  logic [STORED_BITS-1:0] encoded_word;
  logic [STORED_BITS-1:0] test_flip;

  always_comb begin
    encoded_word[DATA_BITS-1:0] = word_data;
    for (int quarter = 0; quarter < QUARTERS; quarter++)
      encoded_word[DATA_BITS + 8*quarter +: 8] = hsiao_check(word_data[64*quarter +: 64]);

    for (int index = 0; index < STORED_BITS; index++)
      test_flip[index] = ecc_test_armed
                         && (ecc_test_bit0 == 9'(index)
                             || (ecc_test_bit1_enable && ecc_test_bit1 == 9'(index)));
  end

  // The armed flag must fall on the same edge, or a word in the next cycle
  // would be inverted too.
  assign ecc_test_used = write_accept && ecc_test_armed;

  // ==========================================================================
  // Write stage registers
  // ==========================================================================

  logic                   write_enable_w2;
  logic [9:0]             write_address_w2;
  logic [STORED_BITS-1:0] write_word_w2;
  logic                   write_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable_w2 <= 1'b0;
      overflow_event  <= 1'b0;
    end else begin
      write_enable_w2 <= write_accept;
      overflow_event  <= word_valid && full;
    end
  end

  csb_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_accept),
    .scan_en   (scan_en),
    .gated_clk (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_address_w2 <= write_address;
    write_word_w2    <= encoded_word ^ test_flip;
  end

  // ==========================================================================
  // Read address
  // ==========================================================================

  logic [8:0] read_pointer_next;
  logic [8:0] read_address_t3;

  assign read_pointer_next = (read_pointer_select[2:0] == 3'b111
                              && read_pointer_select[8:3] == read_count_select - 6'd1)
                             ? '0 : read_pointer_select + 9'd1;

  always_ff @(posedge clk)
    read_address_t3 <= {read_base_select, 3'b000} + read_pointer_select;

  // ==========================================================================
  // Client pointers and counts
  // ==========================================================================

  // The write acceptance and the take come late in the cycle, so they only
  // choose among next values formed in advance for the writing and the taking
  // client. The clock gates open on the early client decodes alone, and a
  // gate that opens without a write or take reloads the old value.
  logic       same_client;
  logic [8:0] write_place_next;
  logic [8:0] read_place_next;
  logic [8:0] write_words_next;
  logic       write_ready_next;
  logic [8:0] take_words_next;
  logic       take_ready_next;

  assign same_client = word_valid && |(write_hot & take_hot);

  assign write_place_next = write_accept ? write_pointer_next : write_pointer_select;
  assign read_place_next  = take_valid ? read_pointer_next : read_pointer_select;

  // Write side, for a client that is not taking
  logic [8:0] words_up;
  logic       write_ready_held;

  assign words_up         = write_words_select + 9'd1;
  assign write_ready_held = write_words_select != 9'd0;
  assign write_words_next = write_accept ? words_up : write_words_select;
  assign write_ready_next = write_accept || write_ready_held;

  // Take side, with a write of the same client folded in
  logic [8:0] take_words_up;
  logic [8:0] take_words_down;
  logic       take_ready_held;
  logic       take_ready_down;
  logic       same_accept;

  assign take_words_up   = take_words_select + 9'd1;
  assign take_words_down = take_words_select - 9'd1;
  assign take_ready_held = take_words_select != 9'd0;
  assign take_ready_down = take_words_select != 9'd1;
  assign same_accept     = same_client && write_accept;

  always_comb
    case ({take_valid, same_accept})
      2'b10:   begin take_words_next = take_words_down;   take_ready_next = take_ready_down; end
      2'b01:   begin take_words_next = take_words_up;     take_ready_next = 1'b1;            end
      default: begin take_words_next = take_words_select; take_ready_next = take_ready_held; end
    endcase

  for (genvar client = 0; client < CLIENTS; client++) begin : g_client
    logic       word_offered;
    logic       clear;
    logic       place_write_clock;
    logic       place_read_clock;
    logic       words_clock;
    logic [8:0] write_place;
    logic [8:0] read_place;
    logic [8:0] words;
    logic       ready;

    assign word_offered = word_valid && write_hot[client];
    assign clear      = rst || (flush_pulse && flush_client == CLIENT_BITS'(client));

    csb_clock_gate u_write_place_gate (
      .clk       (clk),
      .enable    (clear || word_offered),
      .scan_en   (scan_en),
      .gated_clk (place_write_clock)
    );

    always_ff @(posedge place_write_clock)
      write_place <= clear ? '0 : write_place_next;

    csb_clock_gate u_read_place_gate (
      .clk       (clk),
      .enable    (clear || take_hot[client]),
      .scan_en   (scan_en),
      .gated_clk (place_read_clock)
    );

    always_ff @(posedge place_read_clock)
      read_place <= clear ? '0 : read_place_next;

    csb_clock_gate u_words_gate (
      .clk       (clk),
      .enable    (clear || word_offered || take_hot[client]),
      .scan_en   (scan_en),
      .gated_clk (words_clock)
    );

    always_ff @(posedge words_clock) begin
      if (clear) begin
        words <= '0;
        ready <= 1'b0;
      end else if (take_hot[client]) begin
        words <= take_words_next;
        ready <= take_ready_next;
      end else begin
        words <= write_words_next;
        ready <= write_ready_next;
      end
    end

    assign write_pointer[client] = write_place;
    assign read_pointer[client]  = read_place;
    assign turn_count[client]    = words;
    assign word_ready[client]    = ready;
  end

  assign store_words = turn_count;

  // ==========================================================================
  // Macro array
  // ==========================================================================

  logic [BANKS-1:0]                    bank_write;
  logic [BANKS-1:0]                    bank_read;
  logic [COLUMNS-1:0][63:0]            column_data;
  logic [BANKS-1:0][COLUMNS-1:0][63:0] macro_data;

  for (genvar column = 0; column < COLUMNS - 1; column++) begin : g_column_data
    assign column_data[column] = write_word_w2[64*column +: 64];
  end

  assign column_data[COLUMNS-1] = {32'd0, write_word_w2[STORED_BITS-1:DATA_BITS]};

  // A write address of 384 or more, from a map past the last segment, matches
  // no bank and reaches no macro.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    assign bank_write[bank] = write_enable_w2 && write_address_w2[9:7] == 3'(bank);
    assign bank_read[bank]  = read_valid && read_address_t3[8:7] == 2'(bank);

    for (genvar column = 0; column < COLUMNS; column++) begin : g_column
      csb_rf_128x64 u_ram (
        .clk           (clk),
        .read_enable   (bank_read[bank]),
        .read_address  (read_address_t3[6:0]),
        .read_data     (macro_data[bank][column]),
        .write_enable  (bank_write[bank]),
        .write_address (write_address_w2[6:0]),
        .write_data    (column_data[column])
      );
    end
  end

  // ==========================================================================
  // T4  Bank registers beside the macros
  // ==========================================================================

  logic [BANKS-1:0]                  bank_read_t4;
  logic [BANKS-1:0]                  bank_read_t5;
  logic [BANKS-1:0][STORED_BITS-1:0] bank_word_t5;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_read_t4 <= '0;
      bank_read_t5 <= '0;
    end else begin
      bank_read_t4 <= bank_read;
      bank_read_t5 <= bank_read_t4;
    end
  end

  // A bank register that was not read holds zero, so T5 merges the banks with
  // a plain OR instead of a select. It is clocked once more after a read to
  // clear it, and during reset, because no valid bit hides a stale word.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_register
    logic                   bank_clock;
    logic [STORED_BITS-1:0] word;

    csb_clock_gate u_gate (
      .clk       (clk),
      .enable    (rst || bank_read_t4[bank] || bank_read_t5[bank]),
      .scan_en   (scan_en),
      .gated_clk (bank_clock)
    );

    always_ff @(posedge bank_clock)
      word <= (bank_read_t4[bank] && !rst)
              ? {macro_data[bank][COLUMNS-1][8*QUARTERS-1:0],
                 macro_data[bank][3], macro_data[bank][2],
                 macro_data[bank][1], macro_data[bank][0]}
              : '0;

    assign bank_word_t5[bank] = word;
  end

  // ==========================================================================
  // T5  Bank merge and correction
  // ==========================================================================

  logic [STORED_BITS-1:0]   stored_word;
  logic [DATA_BITS-1:0]     corrected_word;
  logic [QUARTERS-1:0][7:0] syndrome;

  always_comb begin
    stored_word = '0;
    for (int bank = 0; bank < BANKS; bank++)
      stored_word = stored_word | bank_word_t5[bank];
  end

  for (genvar quarter = 0; quarter < QUARTERS; quarter++) begin : g_quarter
    /* verilator lint_off UNUSEDSIGNAL */
    hsiao_result_t result;
    /* verilator lint_on UNUSEDSIGNAL */

    assign result = hsiao_decode(stored_word[64*quarter +: 64],
                                 stored_word[DATA_BITS + 8*quarter +: 8]);

    assign corrected_word[64*quarter +: 64] = result.data;
    assign syndrome[quarter] = hsiao_syndrome(stored_word[64*quarter +: 64],
                                              stored_word[DATA_BITS + 8*quarter +: 8]);
  end

  logic read_valid_t5;
  logic read_clock;

  assign read_valid_t5 = |bank_read_t5;

  csb_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_valid_t5),
    .scan_en   (scan_en),
    .gated_clk (read_clock)
  );

  always_ff @(posedge read_clock)
    read_data <= corrected_word;

  // ==========================================================================
  // T6  Quarter flags
  // ==========================================================================

  // The syndromes are registered and classified a cycle later, because the
  // flags sit behind the 64 column matches of the correction. The decode of a
  // zero data quarter with the syndrome as its check bits gives the flags.
  logic                     read_valid_t6;
  logic [QUARTERS-1:0][7:0] syndrome_t6;
  logic [QUARTERS-1:0]      quarter_corrected_t6;
  logic [QUARTERS-1:0]      quarter_uncorrectable_t6;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_t6 <= 1'b0;
      syndrome_t6   <= '0;
    end else begin
      read_valid_t6 <= read_valid_t5;
      syndrome_t6   <= syndrome;
    end
  end

  for (genvar quarter = 0; quarter < QUARTERS; quarter++) begin : g_flag
    /* verilator lint_off UNUSEDSIGNAL */
    hsiao_result_t flags;
    /* verilator lint_on UNUSEDSIGNAL */

    assign flags = hsiao_decode('0, syndrome_t6[quarter]);

    assign quarter_corrected_t6[quarter]     = flags.corrected;
    assign quarter_uncorrectable_t6[quarter] = flags.uncorrectable;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ecc_corrected_event     <= 1'b0;
      ecc_uncorrectable_event <= 1'b0;
    end else begin
      ecc_corrected_event     <= read_valid_t6 && |quarter_corrected_t6 && !(|quarter_uncorrectable_t6);
      ecc_uncorrectable_event <= read_valid_t6 && |quarter_uncorrectable_t6;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always @(posedge clk) begin
    if (!rst && !scan_en)
      assert (!(|(bank_write & bank_read) && write_address_w2[6:0] == read_address_t3[6:0]))
        else $error("store word %0d read and written on one edge", read_address_t3);
    if (!rst && !scan_en && take_valid)
      assert ($onehot(take_hot) && |(take_hot & word_ready) && take_words_select != 9'd0)
        else $error("store take with no word, clients %h", take_hot);
    if (!rst && !scan_en && word_valid)
      assert (word_client < CLIENT_BITS'(CLIENTS))
        else $error("store write for client %0d", word_client);
  end

endmodule
