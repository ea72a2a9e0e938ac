module kannur_csb (clk_core, in_valid, out_valid, scan_en, tx_phase, tx_valid);
  input clk_core;
  input in_valid;
  output out_valid;
  input scan_en;
  output [6:0] tx_phase;
  output tx_valid;
endmodule
