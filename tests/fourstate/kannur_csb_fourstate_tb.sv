// ============================================================================
// kannur_csb_fourstate_tb.sv  Unknown control outputs after reset, in Icarus
// ============================================================================

`timescale 1ns/1ps

module kannur_csb_fourstate_tb;

  // ==========================================================================
  // Ports
  // ==========================================================================
  reg          clk_core;
  reg          clk_reg;
  reg          rst_core_n;
  reg          rst_reg_n;
  reg          scan_en;
  reg  [15:0]  scan_in;
  wire [15:0]  scan_out;

  reg          in_valid;
  reg  [5:0]   in_client;
  reg  [255:0] in_data;
  reg  [31:0]  in_mask;
  reg          gmp_valid;
  reg  [5:0]   gmp_client;
  reg  [19:0]  gmp_count;

  wire         out_valid;
  wire [5:0]   out_client;
  wire [255:0] out_data;
  wire [31:0]  out_mask;
  wire         tx_valid;
  wire [5:0]   tx_client;
  wire [6:0]   tx_phase;

  reg          reg_req;
  reg          reg_we;
  reg  [9:0]   reg_addr;
  reg  [31:0]  reg_wdata;
  wire         reg_ack;
  wire [31:0]  reg_rdata;

  kannur_csb dut (
    .clk_core   (clk_core),
    .clk_reg    (clk_reg),
    .rst_core_n (rst_core_n),
    .rst_reg_n  (rst_reg_n),
    .in_valid   (in_valid),
    .in_client  (in_client),
    .in_data    (in_data),
    .in_mask    (in_mask),
    .gmp_valid  (gmp_valid),
    .gmp_client (gmp_client),
    .gmp_count  (gmp_count),
    .out_valid  (out_valid),
    .out_client (out_client),
    .out_data   (out_data),
    .out_mask   (out_mask),
    .tx_valid   (tx_valid),
    .tx_client  (tx_client),
    .tx_phase   (tx_phase),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================
  initial begin
    clk_core = 1'b0;
    forever begin
      #0.471 clk_core = 1'b1;
      #0.470 clk_core = 1'b0;
    end
  end

  initial begin
    clk_reg = 1'b0;
    #1.3;
    forever #2.0 clk_reg = ~clk_reg;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  // Each output is judged once the reset that clears it has acted: four
  // cycles of its own clock after the reset pin fell.
  integer core_cycle;
  integer reg_cycle;
  integer core_checked_from;
  integer reg_checked_from;
  integer unknown_count;
  integer core_checks;
  integer reg_checks;
  integer turns;
  integer bytes_out;

  initial begin
    core_cycle        = 0;
    reg_cycle         = 0;
    core_checked_from = 32'h7FFF_FFFF;
    reg_checked_from  = 32'h7FFF_FFFF;
    unknown_count     = 0;
    core_checks       = 0;
    reg_checks        = 0;
    turns             = 0;
    bytes_out         = 0;
  end

  always @(negedge clk_core) begin
    core_cycle = core_cycle + 1;
    if (core_cycle >= core_checked_from) begin
      core_checks = core_checks + 1;
      if ((^{out_valid, out_mask, out_client, tx_valid, tx_client, tx_phase}) === 1'bx) begin
        unknown_count = unknown_count + 1;
        if (unknown_count <= 10)
          $display("unknown at core cycle %0d: out_valid %b out_mask %h out_client %h tx_valid %b tx_client %h tx_phase %h",
                   core_cycle, out_valid, out_mask, out_client, tx_valid, tx_client, tx_phase);
      end
      if (tx_valid === 1'b1)
        turns = turns + 1;
      if (out_valid === 1'b1)
        bytes_out = bytes_out + $countones(out_mask);
    end
  end

  always @(negedge clk_reg) begin
    reg_cycle = reg_cycle + 1;
    if (reg_cycle >= reg_checked_from) begin
      reg_checks = reg_checks + 1;
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1) begin
        unknown_count = unknown_count + 1;
        if (unknown_count <= 10)
          $display("unknown reg_ack at clk_reg cycle %0d", reg_cycle);
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  integer seed;

  task reg_write(input [9:0] address, input [31:0] data);
    integer waited;
    begin
      @(negedge clk_reg);
      reg_we    = 1'b1;
      reg_addr  = address;
      reg_wdata = data;
      reg_req   = 1'b1;
      waited    = 0;
      while (reg_ack !== 1'b1 && waited < 200) begin
        @(negedge clk_reg);
        waited = waited + 1;
      end
      if (reg_ack !== 1'b1) begin
        $display("no reg_ack for address %h", address);
        unknown_count = unknown_count + 1;
      end
      reg_req = 1'b0;
      waited  = 0;
      while (reg_ack !== 1'b0 && waited < 50) begin
        @(negedge clk_reg);
        waited = waited + 1;
      end
    end
  endtask

  task send(input [5:0] client, input integer bytes);
    integer lane;
    begin
      @(negedge clk_core);
      in_valid  = 1'b1;
      in_client = client;
      in_mask   = 32'h0;
      for (lane = 0; lane < 32; lane = lane + 1) begin
        in_data[8*lane +: 8] = $random(seed);
        if (lane < bytes)
          in_mask[lane] = 1'b1;
      end
      @(negedge clk_core);
      in_valid = 1'b0;
    end
  endtask

  initial begin
    seed       = 7;
    scan_en    = 1'b0;
    scan_in    = 16'h0;
    in_valid   = 1'b0;
    in_client  = 6'd0;
    in_data    = 256'h0;
    in_mask    = 32'h0;
    gmp_valid  = 1'b0;
    gmp_client = 6'd0;
    gmp_count  = 20'd0;
    reg_req    = 1'b0;
    reg_we     = 1'b0;
    reg_addr   = 10'h0;
    reg_wdata  = 32'h0;

    // Both resets for 10 clk_reg cycles; the negative case leaves one out
`ifdef FOURSTATE_NO_CORE_RESET
    rst_core_n = 1'b1;
`else
    rst_core_n = 1'b0;
`endif
    rst_reg_n = 1'b0;
    #0.1;
    core_checked_from = core_cycle + 4;
    reg_checked_from  = reg_cycle + 4;
    repeat (10) @(negedge clk_reg);
    rst_reg_n = 1'b1;
    repeat (3) @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (8) @(negedge clk_reg);

    // Two clients, one with ingress and one that underruns
    reg_write(10'h108, 32'd96);
    reg_write(10'h106, 32'd2048);
    reg_write(10'h081, {18'd0, 6'd2, 2'd0, 6'd0});
    reg_write(10'h0C1, 32'hA000_0000);
    reg_write(10'h041, 32'h1234_5678);
    reg_write(10'h082, {18'd0, 6'd1, 2'd0, 6'd2});
    reg_write(10'h0C2, 32'h4000_0000);
    reg_write(10'h000, {23'd0, 1'b1, 2'd0, 6'd1});
    reg_write(10'h001, {23'd0, 1'b1, 2'd0, 6'd1});
    reg_write(10'h014, {23'd0, 1'b1, 2'd0, 6'd2});
    repeat (20) begin
      send(6'd1, 32);
      send(6'd1, 17);
      repeat (12) @(negedge clk_core);
    end
    @(negedge clk_core);
    gmp_valid  = 1'b1;
    gmp_client = 6'd1;
    gmp_count  = 20'd1000;
    @(negedge clk_core);
    gmp_valid = 1'b0;
    reg_write(10'h100, 32'd1);
    repeat (400) @(negedge clk_core);

    if (turns == 0 || bytes_out == 0) begin
      $display("the programmed run made %0d turns and sent %0d bytes", turns, bytes_out);
      unknown_count = unknown_count + 1;
    end
    $display("%0d core cycles and %0d clk_reg cycles checked, %0d turns, %0d bytes out",
             core_checks, reg_checks, turns, bytes_out);
    if (unknown_count == 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL %0d", unknown_count);
    $finish;
  end

  initial begin
    #20000;
    $display("FOURSTATE FAIL time-out");
    $finish;
  end

endmodule
