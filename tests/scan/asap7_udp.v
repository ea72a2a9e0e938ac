// ============================================================================
// asap7_udp.v  Two-state stand-ins for the ASAP7 kit primitives
// ============================================================================

`timescale 1ns/10ps

// Rising-edge flop
module altos_dff (output reg q, input v, input clk, input d, input xcr);
  always @(posedge clk) q <= d;
endmodule

// Flop with set and reset, reset dominant
module altos_dff_sr_0 (output reg q, input v, input clk, input d, input s, input r, input xcr);
  always @(posedge clk or posedge s or posedge r)
    if (r)
      q <= 1'b0;
    else if (s)
      q <= 1'b1;
    else
      q <= d;
endmodule

// Latch, open while clk is high
module altos_latch (output reg q, input v, input clk, input d);
  always_latch
    if (clk)
      q = d;
endmodule

// Clock-to-X detectors, idle in two-state simulation
module altos_dff_err (output q, input clk, input d);
  assign q = 1'b0;
endmodule

module altos_dff_sr_err (output q, input clk, input d, input s, input r);
  assign q = 1'b0;
endmodule
