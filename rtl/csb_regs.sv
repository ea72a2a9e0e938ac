// ============================================================================
// csb_regs.sv  Configuration and status registers
// ============================================================================

module csb_regs
  import csb_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,

  input  logic                                 access_valid,
  input  logic                                 access_write,
  input  logic [9:0]                           access_address,
  input  logic [31:0]                          access_wdata,
  output logic [31:0]                          access_rdata,

  output logic [SLOTS-1:0]                     cal_enable,
  output logic [SLOTS-1:0][CLIENT_BITS-1:0]    cal_client,
  output logic [CLIENTS-1:0][31:0]             offset,
  output logic [CLIENTS-1:0][31:0]             nominal,
  output logic [CLIENTS-1:0][5:0]              map_base,
  output logic [CLIENTS-1:0][5:0]              map_count,
  output logic [15:0]                          gain_gp,
  output logic [15:0]                          gain_gi,
  output logic [15:0]                          gain_fp,
  output logic [15:0]                          gain_fi,
  output logic [13:0]                          fill_target,
  output logic                                 restart_pulse,
  output logic [CLIENT_BITS-1:0]               restart_client,
  output logic                                 flush_pulse,
  output logic [CLIENT_BITS-1:0]               flush_client,
  output logic                                 ecc_test_armed,
  output logic [8:0]                           ecc_test_bit0,
  output logic [8:0]                           ecc_test_bit1,
  output logic                                 ecc_test_bit1_enable,
  output logic [CLIENTS-1:0]                   client_active,

  input  logic                                 ecc_test_used,
  input  logic                                 overflow_event,
  input  logic                                 underrun_event,
  input  logic                                 ecc_corrected_event,
  input  logic                                 ecc_uncorrectable_event
);

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic       write;
  logic [3:0] table_select;
  logic [5:0] index;
  logic       index_valid;

  assign write        = access_valid && access_write;
  assign table_select = access_address[9:6];
  assign index        = access_address[5:0];
  assign index_valid  = index < 6'(CLIENTS);

  logic write_cal;
  logic write_offset;
  logic write_store_map;
  logic write_nominal;

  assign write_cal       = write && index_valid && table_select == ADDR_CAL[9:6];
  assign write_offset    = write && index_valid && table_select == ADDR_OFFSET[9:6];
  assign write_store_map = write && index_valid && table_select == ADDR_STORE_MAP[9:6];
  assign write_nominal   = write && index_valid && table_select == ADDR_NOMINAL[9:6];

  logic       write_restart;
  logic       write_flush;
  logic       write_gain_gp;
  logic       write_gain_gi;
  logic       write_gain_fp;
  logic       write_gain_fi;
  logic       write_fill_target;
  logic       write_status;
  logic       write_ecc_test;
  logic [3:0] write_count;

  assign write_restart     = write && access_address == ADDR_RESTART;
  assign write_flush       = write && access_address == ADDR_FLUSH;
  assign write_gain_gp     = write && access_address == ADDR_GAIN_GP;
  assign write_gain_gi     = write && access_address == ADDR_GAIN_GI;
  assign write_gain_fp     = write && access_address == ADDR_GAIN_FP;
  assign write_gain_fi     = write && access_address == ADDR_GAIN_FI;
  assign write_fill_target = write && access_address == ADDR_FILL_TARGET;
  assign write_status      = write && access_address == ADDR_STATUS;
  assign write_ecc_test    = write && access_address == ADDR_ECC_TEST;
  assign write_count[0]    = write && access_address == ADDR_OVERFLOWS;
  assign write_count[1]    = write && access_address == ADDR_UNDERRUNS;
  assign write_count[2]    = write && access_address == ADDR_CORRECTED;
  assign write_count[3]    = write && access_address == ADDR_UNCORRECTED;

  // ==========================================================================
  // Calendar
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      cal_enable <= '0;
      cal_client <= '0;
    end else if (write_cal) begin
      cal_enable[index] <= access_wdata[8];
      cal_client[index] <= access_wdata[5:0];
    end
  end

  // Client activity from the calendar
  always_ff @(posedge clk) begin
    if (rst) begin
      client_active <= '0;
    end else begin
      for (int client = 0; client < CLIENTS; client++) begin
        client_active[client] <= 1'b0;
        for (int slot = 0; slot < SLOTS; slot++)
          if (cal_enable[slot] && cal_client[slot] == CLIENT_BITS'(client))
            client_active[client] <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Per-client tables
  // ==========================================================================

  // Offsets, nominal steps and store map entries are written rarely, so each
  // entry sits behind its own clock gate instead of an enable mux per bit.
  for (genvar client = 0; client < CLIENTS; client++) begin : g_client
    logic        entry_hit;
    logic        offset_clk;
    logic        nominal_clk;
    logic        map_clk;
    logic [31:0] offset_entry;
    logic [31:0] nominal_entry;
    logic [11:0] map_entry;

    assign entry_hit = index == 6'(client);

    csb_clock_gate u_offset_gate (
      .clk       (clk),
      .enable    (rst || (write_offset && entry_hit)),
      .scan_en   (scan_en),
      .gated_clk (offset_clk)
    );

    csb_clock_gate u_nominal_gate (
      .clk       (clk),
      .enable    (rst || (write_nominal && entry_hit)),
      .scan_en   (scan_en),
      .gated_clk (nominal_clk)
    );

    csb_clock_gate u_map_gate (
      .clk       (clk),
      .enable    (rst || (write_store_map && entry_hit)),
      .scan_en   (scan_en),
      .gated_clk (map_clk)
    );

    always_ff @(posedge offset_clk) begin
      if (rst)
        offset_entry <= '0;
      else
        offset_entry <= access_wdata;
    end

    always_ff @(posedge nominal_clk) begin
      if (rst)
        nominal_entry <= '0;
      else
        nominal_entry <= access_wdata;
    end

    always_ff @(posedge map_clk) begin
      if (rst)
        map_entry <= '0;
      else
        map_entry <= {access_wdata[13:8], access_wdata[5:0]};
    end

    assign offset[client]    = offset_entry;
    assign nominal[client]   = nominal_entry;
    assign map_count[client] = map_entry[11:6];
    assign map_base[client]  = map_entry[5:0];
  end

  // ==========================================================================
  // Loop settings
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      gain_gp     <= '0;
      gain_gi     <= '0;
      gain_fp     <= '0;
      gain_fi     <= '0;
      fill_target <= '0;
    end else begin
      if (write_gain_gp)
        gain_gp <= access_wdata[15:0];
      if (write_gain_gi)
        gain_gi <= access_wdata[15:0];
      if (write_gain_fp)
        gain_fp <= access_wdata[15:0];
      if (write_gain_fi)
        gain_fi <= access_wdata[15:0];
      if (write_fill_target)
        fill_target <= access_wdata[13:0];
    end
  end

  // ==========================================================================
  // Restart and flush pulses
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      restart_pulse <= 1'b0;
      flush_pulse   <= 1'b0;
    end else begin
      restart_pulse <= write_restart && access_wdata[5:0] < 6'(CLIENTS);
      flush_pulse   <= write_flush && access_wdata[5:0] < 6'(CLIENTS);
    end
  end

  always_ff @(posedge clk) begin
    restart_client <= access_wdata[5:0];
    flush_client   <= access_wdata[5:0];
  end

  // ==========================================================================
  // Status and event counts
  // ==========================================================================

  logic [3:0]       events;
  logic [3:0]       status;
  logic [3:0][15:0] counts;
  logic [15:0]      overflow_count;
  logic [15:0]      underrun_count;
  logic [15:0]      corrected_count;
  logic [15:0]      uncorrected_count;

  assign events = {ecc_uncorrectable_event, ecc_corrected_event, underrun_event, overflow_event};

  assign overflow_count    = counts[0];
  assign underrun_count    = counts[1];
  assign corrected_count   = counts[2];
  assign uncorrected_count = counts[3];

  // An event wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      status <= '0;
      counts <= '0;
    end else begin
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        if (write_status && access_wdata[bit_index])
          status[bit_index] <= events[bit_index];
        else if (events[bit_index])
          status[bit_index] <= 1'b1;

        if (write_count[bit_index])
          counts[bit_index] <= {15'd0, events[bit_index]};
        else if (events[bit_index] && counts[bit_index] != 16'hFFFF)
          counts[bit_index] <= counts[bit_index] + 16'd1;
      end
    end
  end

  // ==========================================================================
  // ECC test
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      ecc_test_armed       <= 1'b0;
      ecc_test_bit0        <= '0;
      ecc_test_bit1        <= '0;
      ecc_test_bit1_enable <= 1'b0;
    end else if (write_ecc_test) begin
      ecc_test_armed       <= access_wdata[31];
      ecc_test_bit0        <= access_wdata[8:0];
      ecc_test_bit1        <= access_wdata[24:16];
      ecc_test_bit1_enable <= access_wdata[30];
    end else if (ecc_test_used) begin
      ecc_test_armed       <= 1'b0;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  // The address is held from its capture until the access is served a cycle
  // or more later, so its decode is registered. One-hot entry selects let the
  // tables read through AND-OR trees.
  logic [CLIENTS-1:0] entry_hot;
  logic [3:0]         read_table;
  logic [9:0]         read_address;
  logic [8:0]         cal_read;
  logic [31:0]        offset_read;
  logic [11:0]        map_read;
  logic [31:0]        nominal_read;

  always_ff @(posedge clk) begin
    for (int client = 0; client < CLIENTS; client++)
      entry_hot[client] <= index == 6'(client);
    read_table   <= table_select;
    read_address <= access_address;
  end

  always_comb begin

    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      logic [CLIENTS-1:0] offset_column;
      logic [CLIENTS-1:0] nominal_column;
      for (int client = 0; client < CLIENTS; client++) begin
        offset_column[client]  = entry_hot[client] & offset[client][bit_index];
        nominal_column[client] = entry_hot[client] & nominal[client][bit_index];
      end
      offset_read[bit_index]  = |offset_column;
      nominal_read[bit_index] = |nominal_column;
    end

    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      logic [CLIENTS-1:0] cal_column;
      logic [CLIENTS-1:0] base_column;
      logic [CLIENTS-1:0] count_column;
      for (int client = 0; client < CLIENTS; client++) begin
        cal_column[client]   = entry_hot[client] & cal_client[client][bit_index];
        base_column[client]  = entry_hot[client] & map_base[client][bit_index];
        count_column[client] = entry_hot[client] & map_count[client][bit_index];
      end
      cal_read[bit_index]     = |cal_column;
      map_read[bit_index]     = |base_column;
      map_read[6 + bit_index] = |count_column;
    end

    cal_read[8:6] = {|(entry_hot & cal_enable), 2'd0};
  end

  always_comb begin
    access_rdata = '0;
    if (read_table == ADDR_CAL[9:6])
      access_rdata = {23'd0, cal_read};
    else if (read_table == ADDR_OFFSET[9:6])
      access_rdata = offset_read;
    else if (read_table == ADDR_STORE_MAP[9:6])
      access_rdata = {18'd0, map_read[11:6], 2'd0, map_read[5:0]};
    else if (read_table == ADDR_NOMINAL[9:6])
      access_rdata = nominal_read;
    else begin
      case (read_address)
        ADDR_GAIN_GP:     access_rdata = {16'd0, gain_gp};
        ADDR_GAIN_GI:     access_rdata = {16'd0, gain_gi};
        ADDR_GAIN_FP:     access_rdata = {16'd0, gain_fp};
        ADDR_GAIN_FI:     access_rdata = {16'd0, gain_fi};
        ADDR_FILL_TARGET: access_rdata = {18'd0, fill_target};
        ADDR_STATUS:      access_rdata = {28'd0, status};
        ADDR_OVERFLOWS:   access_rdata = {16'd0, overflow_count};
        ADDR_UNDERRUNS:   access_rdata = {16'd0, underrun_count};
        ADDR_CORRECTED:   access_rdata = {16'd0, corrected_count};
        ADDR_UNCORRECTED: access_rdata = {16'd0, uncorrected_count};
        ADDR_ECC_TEST:    access_rdata = {ecc_test_armed, ecc_test_bit1_enable, 5'd0, ecc_test_bit1,
                                          7'd0, ecc_test_bit0};
        default:          access_rdata = '0;
      endcase
    end
  end

endmodule
