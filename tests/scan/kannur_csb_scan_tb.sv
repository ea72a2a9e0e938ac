// ============================================================================
// kannur_csb_scan_tb.sv  Scan shift testbench of the kannur_csb netlist
// ============================================================================

`timescale 1ns/10ps

module kannur_csb_scan_tb;

  localparam int      CHAINS      = 16;
  localparam int      CORE_CHAINS = 15;
  localparam int      PATTERN     = 2000;
  localparam int      MAX_LENGTH  = 8192;
  localparam int      MAX_CYCLES  = PATTERN + MAX_LENGTH;
  localparam int      ADDRESSES   = 1024;
  localparam realtime CORE_HALF   = 0.47;
  localparam realtime REG_HALF    = 2.0;

  // Shift clocks, both at 100 MHz, with clk_reg offset from clk_core. Both
  // take their functional periods when scan_en falls. A request left by the
  // shift can only outrun the register reset when clk_core is the faster one.
  logic    clk_core  = 1'b0;
  logic    clk_reg   = 1'b0;
  realtime core_half = 5.0;
  realtime reg_half  = 5.0;

  always #(core_half) clk_core = ~clk_core;

  initial begin
    #2;
    forever #(reg_half) clk_reg = ~clk_reg;
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  // Both resets are held through the shift and for reset_cycles clk_reg
  // cycles after it, by default the 8 of the specification, section 3.4
  logic        rst_n     = 1'b0;
  logic        scan_en   = 1'b1;
  logic        reg_req   = 1'b0;
  logic        reg_we    = 1'b0;
  logic [9:0]  reg_addr  = '0;
  logic [31:0] reg_wdata = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;

  kannur_csb dut (
    .clk_core   (clk_core),
    .clk_reg    (clk_reg),
    .rst_core_n (rst_n),
    .rst_reg_n  (rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .in_valid   (1'b0),
    .in_client  (6'd0),
    .in_data    (256'd0),
    .in_mask    (32'd0),
    .gmp_valid  (1'b0),
    .gmp_client (6'd0),
    .gmp_count  (20'd0),
    .out_valid  (),
    .out_client (),
    .out_data   (),
    .out_mask   (),
    .tx_valid   (),
    .tx_client  (),
    .tx_phase   (),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata)
  );

  // ==========================================================================
  // Chain lengths and patterns
  // ==========================================================================

  int length [CHAINS];
  bit pattern [CHAINS][MAX_CYCLES];
  bit seen [CHAINS][MAX_CYCLES];
  int shift_cycles;
  int reset_cycles = 8;
  bit lengths_ok   = 1'b1;
  bit options_ok   = 1'b1;

  // Flop p of a chain, counted from scan_in, ends the shift with pattern bit
  // shift_cycles - 1 - p, inverted once by each QN before it. Those bits lie
  // after the part that the check compares.
  task automatic load_state(input string path);
    int file;
    int fields;
    int chain;
    int position;
    int value;
    int count = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("shift state: cannot read %s", path);
      options_ok = 1'b0;
      return;
    end
    forever begin
      fields = $fscanf(file, "%d %d %d\n", chain, position, value);
      if (fields != 3)
        break;
      if (chain < 0 || chain >= CHAINS || position < 0 || position >= length[chain] || value < 0 || value > 1) begin
        $display("shift state: no flop %0d of chain %0d for the value %0d", position, chain, value);
        options_ok = 1'b0;
      end else begin
        pattern[chain][shift_cycles - 1 - position] = 1'(value) ^ 1'(position % 2);
        count++;
      end
    end
    if (!$feof(file) || count == 0) begin
      $display("shift state: %s not read to its end", path);
      options_ok = 1'b0;
    end
    $fclose(file);
    $display("shift state: %0d flops set from %s", count, path);
  endtask

  initial begin
    int seed = 32'h5ca9_0001;
    int value;
    string path;
    shift_cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), value) || value < 1 || value > MAX_LENGTH) begin
        $display("chain %2d  no usable length given", chain);
        lengths_ok = 1'b0;
        value = 1;
      end
      length[chain] = value;
      shift_cycles = (PATTERN + value > shift_cycles) ? PATTERN + value : shift_cycles;
      for (int bit_index = 0; bit_index < MAX_CYCLES; bit_index++)
        pattern[chain][bit_index] = 1'($random(seed));
    end

    if ($value$plusargs("reset_cycles=%d", value)) begin
      if (value < 0 || value > 1000) begin
        $display("after shift: no usable reset length %0d", value);
        options_ok = 1'b0;
      end else
        reset_cycles = value;
    end
    if ($value$plusargs("shift_state=%s", path))
      load_state(path);
  end

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Bit t enters before rising edge t+1, and seen[t+1] holds scan_out after
  // that edge. The output is sampled on the falling edge, before the next
  // bit is driven. Both clocks shift for the same number of cycles and end
  // within one tick, so that no chain goes on shifting its last bit while
  // the other clock finishes.
  bit core_done = 1'b0;
  bit reg_done  = 1'b0;

  initial begin
    #1;
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      for (int chain = 0; chain < CORE_CHAINS; chain++)
        scan_in[chain] = pattern[chain][cycle];
      @(posedge clk_core);
      @(negedge clk_core);
      for (int chain = 0; chain < CORE_CHAINS; chain++)
        seen[chain][cycle + 1] = scan_out[chain];
    end
    core_done = 1'b1;
  end

  initial begin
    #1;
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      for (int chain = CORE_CHAINS; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][cycle];
      @(posedge clk_reg);
      @(negedge clk_reg);
      for (int chain = CORE_CHAINS; chain < CHAINS; chain++)
        seen[chain][cycle + 1] = scan_out[chain];
    end
    reg_done = 1'b1;
  end

  // ==========================================================================
  // Check
  // ==========================================================================

  function automatic int mismatches(int chain, int delay, bit invert);
    int count = 0;
    for (int bit_index = 0; bit_index < PATTERN; bit_index++)
      if (seen[chain][delay + bit_index] != (pattern[chain][bit_index] ^ invert))
        count++;
    return count;
  endfunction

  // Delay and polarity at which the whole pattern does come out, if any
  function automatic string found_at(int chain, int cycles);
    for (int delay = 1; delay + PATTERN <= cycles + 1; delay++)
      for (int invert = 0; invert < 2; invert++)
        if (mismatches(chain, delay, 1'(invert)) == 0)
          return $sformatf("pattern found after %0d cycles, %s", delay, invert ? "inverted" : "true");
    return "pattern not found at any delay";
  endfunction

  // ==========================================================================
  // Register port after the shift
  // ==========================================================================

  // The shift leaves a random request in the register port. In the 40
  // clk_reg cycles after both resets, before the first request, reg_ack must
  // stay low. Every address must then read its reset value of zero, which a
  // stale write served after the core reset would change, and a first write
  // must read back.
  int  after_failures = 0;
  bit  after_done     = 1'b0;
  bit  checking_ack   = 1'b0;
  int  unasked_acks   = 0;

  always @(posedge clk_reg)
    if (checking_ack && reg_ack && !reg_req)
      unasked_acks++;

  task automatic access(input bit write, input logic [9:0] address, input logic [31:0] data,
                        output logic [31:0] read, output bit ok);
    int waited = 0;
    @(negedge clk_reg);
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    reg_req   = 1'b1;
    while (!reg_ack && waited < 200) begin
      @(negedge clk_reg);
      waited++;
    end
    ok   = reg_ack;
    read = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack && waited < 200) begin
      @(negedge clk_reg);
      waited++;
    end
    ok = ok && !reg_ack;
  endtask

  task automatic expect_read(input logic [9:0] address, input logic [31:0] value, input string what);
    logic [31:0] read;
    bit ok;
    access(1'b0, address, '0, read, ok);
    if (!ok) begin
      $display("after shift: read of %s not acknowledged", what);
      after_failures++;
    end else if (read !== value) begin
      $display("after shift: %s read 0x%08x, expected 0x%08x", what, read, value);
      after_failures++;
    end
  endtask

  initial begin
    logic [31:0] read;
    bit ok;
    int wrong = 0;
    wait (core_done && reg_done);
    scan_en   = 1'b0;
    core_half = CORE_HALF;
    reg_half  = REG_HALF;
    repeat (reset_cycles) @(negedge clk_reg);
    rst_n = 1'b1;
    checking_ack = 1'b1;
    repeat (40) @(negedge clk_reg);
    checking_ack = 1'b0;

    // Reset values
    for (int address = 0; address < ADDRESSES; address++) begin
      access(1'b0, 10'(address), '0, read, ok);
      if (!ok) begin
        $display("after shift: read of 0x%03x not acknowledged", address);
        after_failures++;
        break;
      end
      if (read !== '0) begin
        if (wrong < 4)
          $display("after shift: 0x%03x read 0x%08x, expected its reset value 0", address, read);
        wrong++;
      end
    end
    if (wrong != 0) begin
      $display("after shift: %0d of %0d addresses not at their reset value", wrong, ADDRESSES);
      after_failures++;
    end

    // First write
    access(1'b1, 10'h045, 32'hdead_beef, read, ok);
    if (!ok) begin
      $display("after shift: write of OFFSET[5] not acknowledged");
      after_failures++;
    end
    expect_read(10'h045, 32'hdead_beef, "OFFSET[5]");
    if (unasked_acks != 0) begin
      $display("after shift: reg_ack high without a request in %0d of 40 clk_reg cycles", unasked_acks);
      after_failures++;
    end
    $display("after shift: resets for %0d clk_reg cycle%s, %0d reset values, first write and read %s",
             reset_cycles, reset_cycles == 1 ? "" : "s", ADDRESSES, after_failures == 0 ? "PASS" : "FAIL");
    after_done = 1'b1;
  end

  initial begin
    int failures = 0;
    wait (core_done && reg_done && after_done);

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic bit    invert   = 1'(length[chain] % 2);
      automatic int    wrong    = mismatches(chain, length[chain], invert);
      automatic string heading  = $sformatf("chain %2d  %s  length %4d  %s", chain,
                                            chain < CORE_CHAINS ? "clk_core" : "clk_reg ", length[chain],
                                            invert ? "inverted" : "true    ");
      if (wrong == 0 && lengths_ok)
        $display("%s  PASS", heading);
      else begin
        $display("%s  FAIL  %0d of %0d bits wrong, %s", heading, wrong, PATTERN, found_at(chain, shift_cycles));
        failures++;
      end
    end

    if (failures == 0 && lengths_ok && options_ok && after_failures == 0)
      $display("SCAN PASS");
    else if (!options_ok)
      $display("SCAN FAIL  options of the run not usable");
    else if (failures == 0 && lengths_ok)
      $display("SCAN FAIL  register port after the shift");
    else
      $display("SCAN FAIL  %0d of %0d chains failed", failures, CHAINS);
    $finish;
  end

endmodule
