// ============================================================================
// csb_reg_port.sv  Register port handshake across the clock domains
// ============================================================================

module csb_reg_port (
  input  logic        clk_reg,
  input  logic        reg_rst,
  input  logic        scan_en,  // assertions only

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        clk_core,
  input  logic        port_rst,
  input  logic        core_rst,

  output logic        access_valid,
  output logic        access_write,
  output logic [9:0]  access_address,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  // Crossing levels
  logic        request;
  logic        request_sync;
  logic        done;
  logic        done_sync;
  logic [31:0] read_hold;

  // ==========================================================================
  // Register clock half
  // ==========================================================================

  logic        pin_req;
  logic        pin_we;
  logic [9:0]  pin_addr;
  logic [31:0] pin_wdata;

  // Pin registers. The command fields stop loading while a request is in
  // flight, so they are the held copy that the core samples.
  always_ff @(posedge clk_reg) begin
    if (reg_rst)
      pin_req <= 1'b0;
    else
      pin_req <= reg_req;
  end

  always_ff @(posedge clk_reg) begin
    if (!request) begin
      pin_we    <= reg_we;
      pin_addr  <= reg_addr;
      pin_wdata <= reg_wdata;
    end
  end

  // Request level and acknowledge
  always_ff @(posedge clk_reg) begin
    if (reg_rst) begin
      request   <= 1'b0;
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      if (request && done_sync) begin
        request   <= 1'b0;
        reg_ack   <= 1'b1;
        reg_rdata <= pin_we ? '0 : read_hold;
      end else begin
        if (!request && !reg_ack && pin_req && !done_sync)
          request <= 1'b1;
        if (reg_ack && !pin_req) begin
          reg_ack   <= 1'b0;
          reg_rdata <= '0;
        end
      end
    end
  end

  csb_sync #(
    .WIDTH (1)
  ) u_done_sync (
    .clk   (clk_reg),
    .rst_n (1'b1),
    .d     (done),
    .q     (done_sync)
  );

  // ==========================================================================
  // Core clock half
  // ==========================================================================

  logic taken;
  logic pending;
  logic settled;

  csb_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_sync)
  );

  // A pending request waits here through a core reset, so that it is served
  // once and only after the registers are out of reset. It is served one
  // cycle after capture at the earliest, once the registers have decoded the
  // held address.
  assign access_valid = pending && settled && !core_rst;

  always_ff @(posedge clk_core) begin
    if (port_rst)
      settled <= 1'b0;
    else
      settled <= pending && !access_valid;
  end

  always_ff @(posedge clk_core) begin
    if (port_rst) begin
      taken   <= 1'b0;
      pending <= 1'b0;
      done    <= 1'b0;
    end else if (request_sync && !taken) begin
      taken   <= 1'b1;
      pending <= 1'b1;
    end else if (access_valid) begin
      pending <= 1'b0;
      done    <= 1'b1;
    end else if (!request_sync && !pending) begin
      taken   <= 1'b0;
      done    <= 1'b0;
    end
  end

  // Command capture and read data hold
  always_ff @(posedge clk_core) begin
    if (request_sync && !taken) begin
      access_write   <= pin_we;
      access_address <= pin_addr;
      access_wdata   <= pin_wdata;
    end
  end

  always_ff @(posedge clk_core) begin
    if (access_valid)
      read_hold <= access_rdata;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always @(posedge clk_core) begin
    if (!port_rst && !scan_en && access_valid)
      assert (taken && !done);
  end

  always @(posedge clk_reg) begin
    if (!reg_rst && !scan_en && request)
      assert (!reg_ack);
  end

endmodule
