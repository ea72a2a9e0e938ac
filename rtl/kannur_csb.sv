// ============================================================================
// kannur_csb.sv  Client clock synthesizer bank, top level
// ============================================================================

module kannur_csb
  import csb_pkg::*;
#(
  parameter int LOOP_LANES = 2
) (
  input  logic                      clk_core,
  input  logic                      clk_reg,
  input  logic                      rst_core_n,
  input  logic                      rst_reg_n,

  input  logic                      in_valid,
  input  logic [CLIENT_BITS-1:0]    in_client,
  input  logic [8*WORD_BYTES-1:0]   in_data,
  input  logic [WORD_BYTES-1:0]     in_mask,

  input  logic                      gmp_valid,
  input  logic [CLIENT_BITS-1:0]    gmp_client,
  input  logic [19:0]               gmp_count,

  output logic                      out_valid,
  output logic [CLIENT_BITS-1:0]    out_client,
  output logic [8*WORD_BYTES-1:0]   out_data,
  output logic [WORD_BYTES-1:0]     out_mask,

  output logic                      tx_valid,
  output logic [CLIENT_BITS-1:0]    tx_client,
  output logic [6:0]                tx_phase,

  input  logic                      reg_req,
  input  logic                      reg_we,
  input  logic [9:0]                reg_addr,
  input  logic [31:0]               reg_wdata,
  output logic                      reg_ack,
  output logic [31:0]               reg_rdata,

  input  logic                      scan_en,
  // The chains are stitched in the layout flow, so scan_in has no load here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]               scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]               scan_out
);

  assign scan_out = '0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst;
  logic reg_rst;
  logic port_rst;

  csb_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_pin_n (rst_core_n),
    .rst       (core_rst)
  );

  csb_reset_sync u_reg_reset (
    .clk       (clk_reg),
    .rst_pin_n (rst_reg_n),
    .rst       (reg_rst)
  );

  csb_reset_sync u_port_reset (
    .clk       (clk_core),
    .rst_pin_n (rst_reg_n),
    .rst       (port_rst)
  );

  // ==========================================================================
  // Register port and registers
  // ==========================================================================

  logic        access_valid;
  logic        access_write;
  logic [9:0]  access_address;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;

  csb_reg_port u_regport (
    .clk_reg        (clk_reg),
    .reg_rst        (reg_rst),
    .scan_en        (scan_en),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .clk_core       (clk_core),
    .port_rst       (port_rst),
    .core_rst       (core_rst),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata)
  );

  logic [SLOTS-1:0]                  cal_enable;
  logic [SLOTS-1:0][CLIENT_BITS-1:0] cal_client;
  logic [CLIENTS-1:0][31:0]          offset;
  logic [CLIENTS-1:0][31:0]          nominal;
  logic [CLIENTS-1:0][5:0]           map_base;
  logic [CLIENTS-1:0][5:0]           map_count;
  logic [15:0]                       gain_gp;
  logic [15:0]                       gain_gi;
  logic [15:0]                       gain_fp;
  logic [15:0]                       gain_fi;
  logic [13:0]                       fill_target;
  logic                              restart_pulse;
  logic [CLIENT_BITS-1:0]            restart_client;
  logic                              flush_pulse;
  logic [CLIENT_BITS-1:0]            flush_client;
  logic                              ecc_test_armed;
  logic [8:0]                        ecc_test_bit0;
  logic [8:0]                        ecc_test_bit1;
  logic                              ecc_test_bit1_enable;
  logic                              ecc_test_used;
  logic [CLIENTS-1:0]                client_active;
  logic                              overflow_event;
  logic                              underrun_event;
  logic                              ecc_corrected_event;
  logic                              ecc_uncorrectable_event;

  csb_regs u_regs (
    .clk                     (clk_core),
    .rst                     (core_rst),
    .scan_en                 (scan_en),
    .access_valid            (access_valid),
    .access_write            (access_write),
    .access_address          (access_address),
    .access_wdata            (access_wdata),
    .access_rdata            (access_rdata),
    .cal_enable              (cal_enable),
    .cal_client              (cal_client),
    .offset                  (offset),
    .nominal                 (nominal),
    .map_base                (map_base),
    .map_count               (map_count),
    .gain_gp                 (gain_gp),
    .gain_gi                 (gain_gi),
    .gain_fp                 (gain_fp),
    .gain_fi                 (gain_fi),
    .fill_target             (fill_target),
    .restart_pulse           (restart_pulse),
    .restart_client          (restart_client),
    .flush_pulse             (flush_pulse),
    .flush_client            (flush_client),
    .ecc_test_armed          (ecc_test_armed),
    .ecc_test_bit0           (ecc_test_bit0),
    .ecc_test_bit1           (ecc_test_bit1),
    .ecc_test_bit1_enable    (ecc_test_bit1_enable),
    .client_active           (client_active),
    .ecc_test_used           (ecc_test_used),
    .overflow_event          (overflow_event),
    .underrun_event          (underrun_event),
    .ecc_corrected_event     (ecc_corrected_event),
    .ecc_uncorrectable_event (ecc_uncorrectable_event)
  );

  // ==========================================================================
  // Ingress packer and elastic store
  // ==========================================================================

  logic                          word_valid;
  logic [CLIENT_BITS-1:0]        word_client;
  logic [8*WORD_BYTES-1:0]       word_data;
  logic [CLIENTS-1:0][4:0]       packer_bytes;

  csb_ingress_packer u_packer (
    .clk          (clk_core),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .in_valid     (in_valid),
    .in_client    (in_client),
    .in_data      (in_data),
    .in_mask      (in_mask),
    .flush_pulse  (flush_pulse),
    .flush_client (flush_client),
    .word_valid   (word_valid),
    .word_client  (word_client),
    .word_data    (word_data),
    .packer_bytes (packer_bytes)
  );

  logic                          take_valid;
  logic [CLIENTS-1:0]            take_hot;
  logic                          read_valid;
  logic [CLIENT_BITS-1:0]        read_client;
  logic [CLIENTS-1:0]            word_ready;
  logic [CLIENTS-1:0][8:0]       store_words;
  logic [8*WORD_BYTES-1:0]       read_data;

  csb_elastic_store u_store (
    .clk                     (clk_core),
    .rst                     (core_rst),
    .scan_en                 (scan_en),
    .word_valid              (word_valid),
    .word_client             (word_client),
    .word_data               (word_data),
    .map_base                (map_base),
    .map_count               (map_count),
    .ecc_test_armed          (ecc_test_armed),
    .ecc_test_bit0           (ecc_test_bit0),
    .ecc_test_bit1           (ecc_test_bit1),
    .ecc_test_bit1_enable    (ecc_test_bit1_enable),
    .ecc_test_used           (ecc_test_used),
    .flush_pulse             (flush_pulse),
    .flush_client            (flush_client),
    .take_valid              (take_valid),
    .take_hot                (take_hot),
    .read_valid              (read_valid),
    .read_client             (read_client),
    .word_ready              (word_ready),
    .store_words             (store_words),
    .read_data               (read_data),
    .overflow_event          (overflow_event),
    .ecc_corrected_event     (ecc_corrected_event),
    .ecc_uncorrectable_event (ecc_uncorrectable_event)
  );

  // ==========================================================================
  // Turn pipeline
  // ==========================================================================

  logic                          turn_valid;
  logic [CLIENT_BITS-1:0]        turn_client;

  csb_calendar u_calendar (
    .clk         (clk_core),
    .rst         (core_rst),
    .cal_enable  (cal_enable),
    .cal_client  (cal_client),
    .turn_valid  (turn_valid),
    .turn_client (turn_client)
  );

  logic [CLIENTS-1:0][31:0]      step;
  logic                          sent_valid;
  logic [CLIENT_BITS-1:0]        sent_client;
  logic [5:0]                    sent_bytes;
  logic [5:0]                    sent_leftover;
  logic [CLIENTS-1:0][5:0]       leftover_bytes;

  csb_phase_bank u_phase (
    .clk            (clk_core),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .turn_valid     (turn_valid),
    .turn_client    (turn_client),
    .step           (step),
    .offset         (offset),
    .restart_pulse  (restart_pulse),
    .restart_client (restart_client),
    .flush_pulse    (flush_pulse),
    .flush_client   (flush_client),
    .word_ready     (word_ready),
    .take_valid     (take_valid),
    .take_hot       (take_hot),
    .read_valid     (read_valid),
    .read_client    (read_client),
    .sent_valid     (sent_valid),
    .sent_client    (sent_client),
    .sent_bytes     (sent_bytes),
    .sent_leftover  (sent_leftover),
    .leftover_bytes (leftover_bytes),
    .underrun_event (underrun_event),
    .tx_valid       (tx_valid),
    .tx_client      (tx_client),
    .tx_phase       (tx_phase)
  );

  csb_egress_funnel u_funnel (
    .clk           (clk_core),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .sent_valid    (sent_valid),
    .sent_client   (sent_client),
    .sent_bytes    (sent_bytes),
    .sent_leftover (sent_leftover),
    .read_valid    (read_valid),
    .read_data     (read_data),
    .out_valid     (out_valid),
    .out_client    (out_client),
    .out_data      (out_data),
    .out_mask      (out_mask)
  );

  // ==========================================================================
  // Rate loop
  // ==========================================================================

  csb_rate_loop #(
    .LOOP_LANES (LOOP_LANES)
  ) u_loop (
    .clk            (clk_core),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .gmp_valid      (gmp_valid),
    .gmp_client     (gmp_client),
    .gmp_count      (gmp_count),
    .sent_valid     (sent_valid),
    .sent_client    (sent_client),
    .sent_bytes     (sent_bytes),
    .packer_bytes   (packer_bytes),
    .store_words    (store_words),
    .leftover_bytes (leftover_bytes),
    .nominal        (nominal),
    .gain_gp        (gain_gp),
    .gain_gi        (gain_gi),
    .gain_fp        (gain_fp),
    .gain_fi        (gain_fi),
    .fill_target    (fill_target),
    .client_active  (client_active),
    .flush_pulse    (flush_pulse),
    .flush_client   (flush_client),
    .step           (step)
  );

endmodule
