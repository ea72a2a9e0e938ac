// ============================================================================
// csb_pkg.sv  Sizes and register map of the bank
// ============================================================================

package csb_pkg;

  // Shared by every unit, so a unit that leaves one unused is not a fault
  /* verilator lint_off UNUSEDPARAM */

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int CLIENTS       = 40;
  localparam int SLOTS         = 40;
  localparam int CLIENT_BITS   = 6;
  localparam int WORD_BYTES    = 32;
  localparam int STORE_WORDS   = 320;
  localparam int SEGMENT_WORDS = 8;

  // ==========================================================================
  // Register map
  // ==========================================================================

  // Table bases, 64 words apart
  localparam logic [9:0] ADDR_CAL         = 10'h000;
  localparam logic [9:0] ADDR_OFFSET      = 10'h040;
  localparam logic [9:0] ADDR_STORE_MAP   = 10'h080;
  localparam logic [9:0] ADDR_NOMINAL     = 10'h0C0;

  // Single registers
  localparam logic [9:0] ADDR_RESTART     = 10'h100;
  localparam logic [9:0] ADDR_FLUSH       = 10'h101;
  localparam logic [9:0] ADDR_GAIN_GP     = 10'h104;
  localparam logic [9:0] ADDR_GAIN_GI     = 10'h105;
  localparam logic [9:0] ADDR_GAIN_FP     = 10'h106;
  localparam logic [9:0] ADDR_GAIN_FI     = 10'h107;
  localparam logic [9:0] ADDR_FILL_TARGET = 10'h108;
  localparam logic [9:0] ADDR_STATUS      = 10'h110;
  localparam logic [9:0] ADDR_OVERFLOWS   = 10'h111;
  localparam logic [9:0] ADDR_UNDERRUNS   = 10'h112;
  localparam logic [9:0] ADDR_CORRECTED   = 10'h113;
  localparam logic [9:0] ADDR_UNCORRECTED = 10'h114;
  localparam logic [9:0] ADDR_ECC_TEST    = 10'h118;

  /* verilator lint_on UNUSEDPARAM */

endpackage
