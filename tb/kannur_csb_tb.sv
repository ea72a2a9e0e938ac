// ============================================================================
// kannur_csb_tb.sv  Self-checking top-level testbench of Kannur-CSB
// ============================================================================

`timescale 1ns/1ps

module kannur_csb_tb;
  import csb_model_pkg::*;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic         clk_core;
  logic         clk_reg;
  logic         rst_core_n;
  logic         rst_reg_n;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  logic         in_valid;
  logic [5:0]   in_client;
  logic [255:0] in_data;
  logic [31:0]  in_mask;
  logic         gmp_valid;
  logic [5:0]   gmp_client;
  logic [19:0]  gmp_count;

  logic         out_valid;
  logic [5:0]   out_client;
  logic [255:0] out_data;
  logic [31:0]  out_mask;
  logic         tx_valid;
  logic [5:0]   tx_client;
  logic [6:0]   tx_phase;

  logic         reg_req;
  logic         reg_we;
  logic [9:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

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
  // Pseudo-random source
  // ==========================================================================
  // The bench keeps its own generator so that a run repeats exactly whatever
  // seed the simulator gives $urandom.
  logic [31:0] random_state;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random() % 32'(high - low + 1));
  endfunction

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int i = 0; i < 8; i++)
      word[32*i +: 32] = next_random();
    return word;
  endfunction

  // ==========================================================================
  // Ingress traffic
  // ==========================================================================
  // Each client's stream is a byte sequence whose low three bits carry the
  // word index, so consecutive words differ in every byte.
  function automatic logic [7:0] stream_byte(int c, int epoch, longint index);
    logic [31:0] mix;
    mix = 32'(c) * 32'h9E37_79B1 ^ 32'(epoch) * 32'h85EB_CA77 ^ 32'(index) * 32'hC2B2_AE3D;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2C1B_3C6D;
    mix = mix ^ (mix >> 12);
    return {mix[7:3], 3'(index >> 5)};
  endfunction

  class csb_traffic;
    real    rate[CLIENTS];
    real    credit[CLIENTS];
    longint sent[CLIENTS];
    int     epoch[CLIENTS];
    longint limit[CLIENTS];
    int     burst[CLIENTS];
    int     junk_percent;
    int     partial_percent;
    int     scheduled_cycle[$];
    int     scheduled_client[$];
    int     scheduled_bytes[$];

    function new();
      for (int c = 0; c < CLIENTS; c++) begin
        rate[c]   = 0.0;
        credit[c] = 0.0;
        sent[c]   = 0;
        epoch[c]  = 0;
        limit[c]  = -1;
        burst[c]  = 0;
      end
      junk_percent    = 10;
      partial_percent = 20;
    endfunction

    // Start a new stream, as after a flush or a core reset
    function void restart_stream(int c);
      epoch[c]++;
      sent[c]   = 0;
      credit[c] = 0.0;
      limit[c]  = -1;
      burst[c]  = 0;
    endfunction

    function void stop(int c);
      rate[c]   = 0.0;
      credit[c] = 0.0;
      burst[c]  = 0;
    endfunction

    // Stop at the next word boundary of the stream
    function void stop_at_word(int c);
      limit[c] = ((sent[c] + 31) / 32) * 32;
    endfunction

    function void schedule(int cycle, int c, int bytes);
      scheduled_cycle.push_back(cycle);
      scheduled_client.push_back(c);
      scheduled_bytes.push_back(bytes);
    endfunction

    function logic [31:0] scatter(int bytes);
      logic [31:0] mask;
      if (bytes >= 32)
        return 32'hFFFF_FFFF;
      if (bytes > 16) begin
        mask = 32'hFFFF_FFFF;
        while ($countones(mask) > bytes)
          mask[next_random() % 32] = 1'b0;
      end else begin
        mask = '0;
        while ($countones(mask) < bytes)
          mask[next_random() % 32] = 1'b1;
      end
      return mask;
    endfunction

    function void fill(int c, int bytes, output logic [5:0] client, output logic [255:0] data,
                       output logic [31:0] mask);
      client = 6'(c);
      mask   = scatter(bytes);
      data   = random_word();
      for (int lane = 0; lane < 32; lane++)
        if (mask[lane]) begin
          data[8*lane +: 8] = stream_byte(c, epoch[c], sent[c]);
          sent[c]++;
        end
    endfunction

    function longint room(int c);
      return (limit[c] < 0) ? 64'd1 << 40 : limit[c] - sent[c];
    endfunction

    function void next(int cycle, output bit valid, output logic [5:0] client,
                       output logic [255:0] data, output logic [31:0] mask);
      int   best;
      real  best_credit;
      int   bytes;
      valid  = 1'b0;
      client = 6'(next_random());
      data   = random_word();
      mask   = next_random();

      for (int c = 0; c < CLIENTS; c++)
        if (rate[c] > 0.0 && room(c) > 0)
          credit[c] += rate[c];

      // Transfers at fixed cycles first
      if (scheduled_cycle.size() > 0 && scheduled_cycle[0] <= cycle) begin
        int c;
        c     = scheduled_client.pop_front();
        bytes = scheduled_bytes.pop_front();
        void'(scheduled_cycle.pop_front());
        valid = 1'b1;
        fill(c, bytes, client, data, mask);
        return;
      end

      for (int c = 0; c < CLIENTS; c++)
        if (burst[c] > 0 && room(c) > 0) begin
          bytes = (burst[c] > 32) ? 32 : burst[c];
          if (longint'(bytes) > room(c))
            bytes = int'(room(c));
          burst[c] -= bytes;
          valid = 1'b1;
          fill(c, bytes, client, data, mask);
          return;
        end

      best        = -1;
      best_credit = 0.999;
      for (int c = 0; c < CLIENTS; c++)
        if (credit[c] > best_credit && room(c) > 0) begin
          best        = c;
          best_credit = credit[c];
        end

      bytes = 0;
      if (best >= 0) begin
        if (best_credit >= 32.0)
          bytes = (int'(next_random() % 100) < partial_percent) ? pick(20, 32) : 32;
        else if (int'(next_random() % 100) < partial_percent)
          bytes = pick(1, int'($floor(best_credit)));
        if (longint'(bytes) > room(best))
          bytes = int'(room(best));
      end

      if (bytes > 0) begin
        valid = 1'b1;
        fill(best, bytes, client, data, mask);
        credit[best] -= real'(bytes);
        return;
      end

      // Transfers that carry nothing: an empty mask, or a client of 40 or more
      if (int'(next_random() % 100) < junk_percent) begin
        valid = 1'b1;
        if (next_random() % 2 == 0) begin
          client = 6'(pick(CLIENTS, 63));
        end else begin
          client = 6'(pick(0, CLIENTS - 1));
          mask   = '0;
        end
      end
    endfunction
  endclass

  // ==========================================================================
  // Bench state
  // ==========================================================================
  csb_model   model;
  csb_traffic traffic;
  string      test_name;
  int         seed;
  int         core_cycle;
  int         cycle_limit;
  bit         finishing;

  real        core_period;
  real        core_high;
  real        functional_period;
  real        reg_start;
  real        reg_half      = 2.0;
  bit         core_clock_on = 1'b1;
  bit         reg_clock_on  = 1'b1;

  // The model's cycle checks can be set aside for a test that follows its
  // clients itself. Over a scan shift and the resets after it the bench
  // neither drives traffic nor checks the ports.
  bit         model_checks  = 1'b1;
  bit         bench_active  = 1'b1;

  // GMP counts: one per client and period, each the bytes sent in it
  int         gmp_period[CLIENTS];
  int         gmp_next[CLIENTS];
  longint     gmp_mark[CLIENTS];
  int         gmp_fixed_count[$];
  int         gmp_fixed_client[$];
  int         gmp_fixed_cycle[$];

  // Register port
  bit         reg_in_reset;
  bit         reg_quiet;
  bit         reg_abort;
  int         reg_release_cycle;

  // Measurement window
  bit         window_open;
  longint     window_turns;
  longint     window_bytes;
  int         window_first;
  int         window_last;
  int         latency_client;
  int         latency_slot;
  int         latency_seen;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.941;
    core_high         = $floor(core_period * 500.0) / 1000.0;
    functional_period = core_period;
    clk_core          = 1'b0;
    forever begin
      wait (core_clock_on);
      #(core_period - core_high) clk_core = 1'b1;
      #(core_high) clk_core = 1'b0;
    end
  end

  initial begin
    clk_reg = 1'b0;
    #0.01;
    #(reg_start);
    forever begin
      wait (reg_clock_on);
      #(reg_half) clk_reg = 1'b1;
      #(reg_half) clk_reg = 1'b0;
    end
  end

  always @(posedge clk_core)
    core_cycle = core_cycle + 1;

  // ==========================================================================
  // Checks of every core cycle
  // ==========================================================================
  always @(negedge clk_core) begin
    outputs_t   seen;
    bit         valid;
    logic [5:0] client;
    logic [255:0] data;
    logic [31:0] mask;

    if (model != null && !finishing && bench_active) begin
      seen.tx_valid   = tx_valid;
      seen.tx_client  = tx_client;
      seen.tx_phase   = tx_phase;
      seen.out_valid  = out_valid;
      seen.out_client = out_client;
      seen.out_mask   = out_mask;
      seen.out_data   = out_data;
      if (model_checks) begin
        model.check_cycle(core_cycle, seen);
        model.tick(core_cycle);
        loop_follow();
      end

      if (window_open) begin
        window_turns += tx_valid;
        window_bytes += $countones(out_mask);
      end
      if (latency_seen < 0 && tx_valid && int'(tx_client) == latency_client && model.base != NEVER)
        latency_seen = (core_cycle - model.base - latency_slot) % SLOTS;

      traffic.next(core_cycle, valid, client, data, mask);
      in_valid  = valid;
      in_client = client;
      in_data   = data;
      in_mask   = mask;
      model.ingress(core_cycle, valid, client, data, mask);
      drive_gmp();

      if (model.errors > 0)
        finish_fail("model check");
      if (core_cycle > cycle_limit)
        finish_fail("watchdog");
    end
  end

  function automatic void drive_gmp();
    gmp_valid  = 1'b0;
    gmp_client = 6'(next_random());
    gmp_count  = 20'(next_random());
    if (gmp_fixed_cycle.size() > 0 && gmp_fixed_cycle[0] <= core_cycle) begin
      void'(gmp_fixed_cycle.pop_front());
      gmp_valid  = 1'b1;
      gmp_client = 6'(gmp_fixed_client.pop_front());
      gmp_count  = 20'(gmp_fixed_count.pop_front());
      return;
    end
    for (int c = 0; c < CLIENTS; c++)
      if (gmp_period[c] > 0 && core_cycle >= gmp_next[c]) begin
        gmp_valid   = 1'b1;
        gmp_client  = 6'(c);
        gmp_count   = 20'(traffic.sent[c] - gmp_mark[c]);
        gmp_mark[c] = traffic.sent[c];
        gmp_next[c] = core_cycle + gmp_period[c];
        return;
      end
    if (next_random() % 50 == 0) begin
      gmp_valid  = 1'b1;
      gmp_client = 6'(pick(CLIENTS, 63));
    end
  endfunction

  // ==========================================================================
  // Register port checks on clk_reg
  // ==========================================================================
  // The block sees reg_req one cycle late at the earliest, so a rising
  // acknowledge is held to the request of the previous cycle. A request cut
  // by the register reset may still be acknowledged until the reset reaches
  // the port logic.
  logic        ack_before;
  logic        req_before;
  logic [31:0] rdata_before;

  always @(negedge clk_reg) begin
    if (model != null && !finishing) begin
      if (bench_active) begin
        if (!reg_ack && reg_rdata != 0 && !(reg_in_reset && !reg_quiet))
          model.fail($sformatf("reg_rdata %08h while reg_ack is low", reg_rdata));
        if (reg_quiet && reg_ack)
          model.fail("reg_ack high while the register port is in reset");
        if (reg_ack && !ack_before && !req_before && !reg_in_reset)
          model.fail("reg_ack raised without a request");
        if (reg_ack && ack_before && reg_rdata != rdata_before)
          model.fail("reg_rdata changed while reg_ack is high");
      end
      ack_before   = reg_ack;
      req_before   = reg_req;
      rdata_before = reg_rdata;
    end
  end

  // ==========================================================================
  // End of run
  // ==========================================================================
  task automatic finish_fail(string reason);
    if (finishing)
      return;
    finishing = 1'b1;
    $display("test %s failed (%s) at core cycle %0d with %0d errors", test_name, reason,
             core_cycle, model.errors);
    $display("BENCH FAIL");
    $finish;
  endtask

  task automatic finish_pass();
    repeat (LATENCY + 4) @(negedge clk_core);
    if (model.errors > 0)
      finish_fail("model check");
    finishing = 1'b1;
    $display("test %s passed at core cycle %0d, %0d ambiguous turns resolved", test_name,
             core_cycle, model.ambiguous_turns);
    $display("BENCH PASS");
    $finish;
  endtask

  function automatic void check(bit condition, string message);
    if (!condition)
      model.fail(message);
  endfunction

  // ==========================================================================
  // Waits
  // ==========================================================================
  // Waits start once every queued register access is done
  task automatic wait_core(int cycles);
    reg_sync();
    repeat (cycles) @(negedge clk_core);
  endtask

  // Plain wait, for use while an access is in flight
  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic wait_reg(int cycles);
    repeat (cycles) @(negedge clk_reg);
  endtask

  // Wait until the slot counter is at a given position, in cycles of T0
  task automatic wait_slot(int slot);
    do
      @(negedge clk_core);
    while (model.slot_of(core_cycle) != slot);
  endtask

  // ==========================================================================
  // Register access: four-phase handshake on clk_reg
  // ==========================================================================
  // One engine process runs every handshake, and tests queue their requests,
  // so the handshake code is built once.
  bit          queued_write[$];
  logic [9:0]  queued_address[$];
  logic [31:0] queued_data[$];
  bit          queued_model[$];
  int          queued_timeout[$];
  int          requests_issued;
  bit          trace_registers;
  int          requests_done;
  logic [31:0] done_data[int];
  int          done_req[int];
  int          done_ack[int];

  function automatic int reg_post(bit write, logic [9:0] address, logic [31:0] data, bit to_model,
                                  int timeout);
    queued_write.push_back(write);
    queued_address.push_back(address);
    queued_data.push_back(data);
    queued_model.push_back(to_model);
    queued_timeout.push_back(timeout);
    requests_issued++;
    return requests_issued - 1;
  endfunction

  task automatic reg_access(input bit write, input logic [9:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output int t_req, output int t_ack,
                            input bit to_model, input int timeout);
    int ticket;
    ticket = reg_post(write, address, data, to_model, timeout);
    wait (requests_done > ticket);
    read_data = done_data[ticket];
    t_req     = done_req[ticket];
    t_ack     = done_ack[ticket];
    done_data.delete(ticket);
    done_req.delete(ticket);
    done_ack.delete(ticket);
  endtask

  initial begin : register_engine
    bit          write;
    logic [9:0]  address;
    logic [31:0] data;
    bit          to_model;
    int          timeout;
    int          waited;
    int          t_req;
    int          t_ack;
    logic [31:0] read_data;
    requests_issued = 0;
    requests_done   = 0;
    forever begin
      wait (requests_issued > requests_done);
      write    = queued_write.pop_front();
      address  = queued_address.pop_front();
      data     = queued_data.pop_front();
      to_model = queued_model.pop_front();
      timeout  = queued_timeout.pop_front();

      @(negedge clk_reg);
      reg_we    = write;
      reg_addr  = address;
      reg_wdata = write ? data : next_random();
      reg_req   = 1'b1;
      t_req     = core_cycle;
      read_data = '0;
      t_ack     = NEVER;
      if (write && to_model)
        model.reg_write_begin(address, data, t_req);

      waited = 0;
      do begin
        @(negedge clk_reg);
        waited++;
      end while (!reg_ack && waited < timeout && !reg_abort);

      if (reg_abort) begin
        reg_req = 1'b0;
      end else if (!reg_ack) begin
        model.fail($sformatf("no reg_ack within %0d clk_reg cycles for address 0x%03h", timeout, address));
        reg_req = 1'b0;
      end else begin
        t_ack     = core_cycle;
        read_data = reg_rdata;
        if (write && reg_rdata != 0)
          model.fail($sformatf("reg_rdata %08h on the acknowledge of a write", reg_rdata));
        if (write && to_model)
          model.reg_write_end(address, data, t_ack);
        if (!write && to_model)
          check_read_later(address, read_data, t_req, t_ack);

        // The request fields are free once the acknowledge is seen
        reg_req   = 1'b0;
        reg_we    = next_random();
        reg_addr  = next_random();
        reg_wdata = next_random();
        waited = 0;
        do begin
          @(negedge clk_reg);
          waited++;
        end while (reg_ack && waited < 50 && !reg_abort);
        if (reg_ack && !reg_abort)
          model.fail("reg_ack stays high after reg_req fell");
        reg_we = 1'b0;
      end
      if (trace_registers)
        $display("register cycle %0d to %0d: %s 0x%03h data %08h", t_req, t_ack, write ? "write" : "read",
                 address, write ? data : read_data);
      done_data[requests_done] = read_data;
      done_req[requests_done]  = t_req;
      done_ack[requests_done]  = t_ack;
      requests_done++;
    end
  end

  // Counts and status take their events some cycles after the turn, so the
  // check waits until the model has seen every turn up to the acknowledge.
  int          pending_check_cycle[$];
  logic [9:0]  pending_check_address[$];
  logic [31:0] pending_check_data[$];
  int          pending_check_req[$];
  int          pending_check_ack[$];

  function automatic void check_read_later(logic [9:0] address, logic [31:0] data, int t_req, int t_ack);
    if (address != ADDR_STATUS && !is_count(address)) begin
      void'(model.read_check(address, data, t_req, t_ack));
      return;
    end
    pending_check_cycle.push_back(core_cycle + 24);
    pending_check_address.push_back(address);
    pending_check_data.push_back(data);
    pending_check_req.push_back(t_req);
    pending_check_ack.push_back(t_ack);
  endfunction

  always @(negedge clk_core)
    while (pending_check_cycle.size() > 0 && pending_check_cycle[0] <= core_cycle) begin
      void'(pending_check_cycle.pop_front());
      void'(model.read_check(pending_check_address.pop_front(), pending_check_data.pop_front(),
                             pending_check_req.pop_front(), pending_check_ack.pop_front()));
    end

  // Queued accesses, with a wait until all of them are done
  function automatic void post_write(logic [9:0] address, logic [31:0] data);
    void'(reg_post(1'b1, address, data, 1'b1, 400));
  endfunction

  function automatic void post_check(logic [9:0] address);
    void'(reg_post(1'b0, address, 32'h0, 1'b1, 400));
  endfunction

  task automatic reg_sync();
    wait (requests_done == requests_issued);
  endtask

  task automatic reg_write(logic [9:0] address, logic [31:0] data);
    post_write(address, data);
    reg_sync();
  endtask

  task automatic reg_read(logic [9:0] address, output logic [31:0] data);
    int ticket;
    ticket = reg_post(1'b0, address, 32'h0, 1'b1, 400);
    wait (requests_done > ticket);
    data = done_data[ticket];
  endtask

  task automatic reg_check(logic [9:0] address);
    post_check(address);
    reg_sync();
  endtask

  task automatic reg_expect(logic [9:0] address, logic [31:0] expected);
    logic [31:0] data;
    reg_read(address, data);
    check(data == expected, $sformatf("read of 0x%03h gave %08h, expected %08h", address, data, expected));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic assert_core_reset();
    @(negedge clk_core);
    #0.05;
    rst_core_n = 1'b0;
    model.core_reset_assert(core_cycle);
  endtask

  task automatic release_core_reset();
    @(negedge clk_core);
    #0.05;
    rst_core_n = 1'b1;
    model.core_reset_release(core_cycle);
    for (int c = 0; c < CLIENTS; c++)
      traffic.restart_stream(c);
  endtask

  task automatic assert_reg_reset();
    @(negedge clk_reg);
    #0.05;
    rst_reg_n    = 1'b0;
    reg_in_reset = 1'b1;
    reg_abort    = 1'b1;
    reg_req      = 1'b0;
    // The reset reaches the port logic through a two-flop synchronizer and
    // two plain flops, and clears reg_ack and reg_rdata at the fifth edge.
    // Until then they hold what they held, which after a random start is
    // anything.
    fork
      begin
        repeat (5) @(negedge clk_reg);
        if (reg_in_reset)
          reg_quiet = 1'b1;
      end
    join_none
  endtask

  // Returns in the first clk_reg cycle after the register port leaves reset
  task automatic release_reg_reset();
    @(negedge clk_reg);
    #0.05;
    rst_reg_n = 1'b1;
    repeat (3) @(negedge clk_reg);
    reg_in_reset = 1'b0;
    reg_quiet    = 1'b0;
    reg_abort    = 1'b0;
    @(posedge clk_reg);
  endtask

  task automatic core_reset_pulse(int cycles);
    reg_sync();
    assert_core_reset();
    wait_cycles(cycles);
    release_core_reset();
  endtask

  // Traffic stopped and drained, then both resets as at power-up
  task automatic reset_both();
    for (int c = 0; c < CLIENTS; c++)
      traffic.stop(c);
    wait_core(200);
    reg_sync();
    assert_core_reset();
    assert_reg_reset();
    wait_reg(10);
    release_resets();
  endtask

  // Both resets together, released in a random order
  task automatic power_up();
    model.core_reset_assert(0);
    assert_reg_reset();
    wait_reg(10);
    release_resets();
  endtask

  task automatic release_resets();
    if (next_random() % 2 == 0) begin
      release_reg_reset();
      wait_core(pick(0, 9));
      release_core_reset();
    end else begin
      release_core_reset();
      wait_core(pick(0, 9));
      release_reg_reset();
    end
    while (core_cycle < model.base + 1)
      @(negedge clk_core);
  endtask

  // ==========================================================================
  // Configuration helpers
  // ==========================================================================
  function automatic logic [31:0] nominal_step(real bytes_per_turn);
    real value;
    value = bytes_per_turn / 32.0 * 4294967296.0;
    if (value > 4294967295.0)
      value = 4294967295.0;
    return 32'(longint'(value));
  endfunction

  function automatic void program_client(int c, int first_segment, int segments, logic [31:0] nominal,
                                        logic [31:0] offset);
    post_write(ADDR_STORE_MAP + 10'(c), {18'd0, 6'(segments), 2'd0, 6'(first_segment)});
    post_write(ADDR_NOMINAL + 10'(c), nominal);
    post_write(ADDR_OFFSET + 10'(c), offset);
  endfunction

  function automatic void set_slot(int slot, int c, bit enable);
    post_write(ADDR_CAL + 10'(slot), {23'd0, enable, 2'd0, 6'(c)});
  endfunction

  function automatic void set_gains(int gp, int gi, int fp, int fi, int target);
    post_write(ADDR_GAIN_GP, 32'(gp));
    post_write(ADDR_GAIN_GI, 32'(gi));
    post_write(ADDR_GAIN_FP, 32'(fp));
    post_write(ADDR_GAIN_FI, 32'(fi));
    post_write(ADDR_FILL_TARGET, 32'(target));
  endfunction

  // Ingress bytes per cycle that match a step on n slots
  function automatic real matched_rate(logic [31:0] nominal, int slots);
    return real'(nominal) / 4294967296.0 * 32.0 * real'(slots) / real'(SLOTS);
  endfunction

  function automatic void clear_events();
    post_write(ADDR_STATUS, 32'hF);
    for (int kind = 0; kind < 4; kind++)
      post_write(ADDR_OVERFLOWS + 10'(kind), next_random());
  endfunction

  function automatic void check_events();
    post_check(ADDR_STATUS);
    for (int kind = 0; kind < 4; kind++)
      post_check(ADDR_OVERFLOWS + 10'(kind));
  endfunction

  task automatic expect_count(int kind, int expected);
    logic [31:0] data;
    reg_read(ADDR_OVERFLOWS + 10'(kind), data);
    check(data == 32'(expected), $sformatf("count 0x%03h is %0d, expected %0d",
                                           ADDR_OVERFLOWS + 10'(kind), data, expected));
  endtask

  // Wait until a client has nothing left to send
  task automatic wait_drained(int c, int limit);
    int waited;
    waited = 0;
    while ((model.fifo[c].size() > 0 || model.left[c] > 0) && waited < limit) begin
      @(negedge clk_core);
      waited++;
    end
    check(waited < limit, $sformatf("client %0d did not drain in %0d cycles", c, limit));
  endtask

  task automatic check_drained(int c);
    check(model.bytes_out[c] + model.bytes_dropped[c] + longint'(model.packer_count[c]) == model.bytes_in[c],
          $sformatf("client %0d: %0d bytes in, %0d out, %0d dropped, %0d in the packer", c,
                    model.bytes_in[c], model.bytes_out[c], model.bytes_dropped[c], model.packer_count[c]));
  endtask

  // ==========================================================================
  // Test: sustained workload at the full line rate
  // ==========================================================================
  localparam real LINE_BYTES_PER_TURN = 23.56;

  task automatic test_workload();
    int   segments[CLIENTS];
    int   owner[SLOTS];
    int   order[SLOTS];
    int   clients;
    int   first_segment;
    int   window;
    int   turn_figure;
    int   byte_figure;
    logic [31:0] data;

    // Client sizes: a few multi-slot clients, the rest single slots
    clients = 0;
    foreach (segments[c])
      segments[c] = 0;
    segments[0] = 8;
    segments[1] = 4;
    segments[2] = 3;
    segments[3] = 2;
    segments[4] = 2;
    clients = 5;
    for (int total = 19; total < SLOTS; total++)
      segments[clients++] = 1;

    // Slots in a shuffled order, so some clients get neighbours
    for (int s = 0; s < SLOTS; s++)
      order[s] = s;
    for (int s = SLOTS - 1; s > 0; s--) begin
      int other;
      int keep;
      other        = pick(0, s);
      keep         = order[s];
      order[s]     = order[other];
      order[other] = keep;
    end
    begin
      int next_slot;
      next_slot = 0;
      for (int c = 0; c < clients; c++)
        for (int i = 0; i < segments[c]; i++)
          owner[order[next_slot++]] = c;
    end
    // One pair of consecutive slots for client 3 at least
    owner[17] = 3;
    owner[18] = 3;
    begin
      int count;
      for (int c = 0; c < clients; c++) begin
        count = 0;
        for (int s = 0; s < SLOTS; s++)
          count += (owner[s] == c);
        segments[c] = count;
      end
    end

    // Client IDs in a shuffled order over 0 to 39
    begin
      int ident[CLIENTS];
      int sizes[CLIENTS];
      for (int c = 0; c < CLIENTS; c++) begin
        ident[c] = c;
        sizes[c] = segments[c];
        segments[c] = 0;
      end
      for (int c = CLIENTS - 1; c > 0; c--) begin
        int other;
        int keep;
        other        = pick(0, c);
        keep         = ident[c];
        ident[c]     = ident[other];
        ident[other] = keep;
      end
      for (int c = 0; c < CLIENTS; c++)
        segments[ident[c]] = sizes[c];
      for (int s = 0; s < SLOTS; s++)
        owner[s] = ident[owner[s]];
    end

    set_gains(256, 4096, 16384, 1024, 128);
    first_segment = 0;
    for (int c = 0; c < CLIENTS; c++) begin
      real skew;
      if (segments[c] == 0)
        continue;
      skew = 1.0 + real'(pick(-10, 10)) / 1000.0;
      program_client(c, first_segment, segments[c], nominal_step(LINE_BYTES_PER_TURN * skew),
                     next_random());
      first_segment += segments[c];
    end
    wait_core(40);
    for (int s = 0; s < SLOTS; s++)
      set_slot(s, owner[s], 1'b1);

    reg_sync();
    for (int c = 0; c < CLIENTS; c++) begin
      if (segments[c] == 0)
        continue;
      traffic.rate[c]  = LINE_BYTES_PER_TURN * real'(segments[c]) / real'(SLOTS);
      traffic.burst[c] = 64 * segments[c];
      gmp_period[c]    = 4000;
      gmp_next[c]      = core_cycle + 1000 + 97 * c;
      gmp_mark[c]      = 0;
      if (segments[c] == 1 && latency_client < 0) begin
        latency_client = c;
        for (int s = 0; s < SLOTS; s++)
          if (owner[s] == c)
            latency_slot = s;
      end
    end
    latency_seen = -1;

    // Settle, then measure a window with the events cleared
    wait_core(8000);
    clear_events();
    wait_core(100);
    window = 24000;
    window_turns = 0;
    window_bytes = 0;
    window_first = core_cycle;
    window_open  = 1'b1;
    wait_core(window);
    window_open  = 1'b0;
    window_last  = core_cycle;
    check_events();
    reg_read(ADDR_STATUS, data);
    check(data[1:0] == 2'b00, $sformatf("overflow or underrun in the settled window, STATUS %08h", data));
    expect_count(EVENT_OVERFLOW, 0);
    expect_count(EVENT_UNDERRUN, 0);

    turn_figure = int'(window_turns * 1000 / longint'(window));
    byte_figure = int'(window_bytes * 1000 / longint'(window));
    $display("FIGURE turns_per_kcycle %0d", turn_figure);
    $display("FIGURE egress_bytes_per_kcycle %0d", byte_figure);
    $display("FIGURE latency_cycles %0d", latency_seen);
    check(turn_figure == 1000, "not one turn per cycle with all slots enabled");
    check(latency_seen == LATENCY, $sformatf("turn of slot %0d left %0d cycles after T0", latency_slot,
                                             latency_seen));
  endtask

  // ==========================================================================
  // Test: consecutive and spaced slots, open loop
  // ==========================================================================
  task automatic test_slots();
    int          slot_owner[SLOTS];
    int          slot_count[CLIENTS];
    logic [31:0] steps[CLIENTS];
    int          first_segment;

    foreach (slot_owner[s])
      slot_owner[s] = -1;
    // s, s+1, s+2, s+3
    for (int s = 4; s <= 7; s++)
      slot_owner[s] = 1;
    // s and s+3 with two clients between
    slot_owner[10] = 2;
    slot_owner[11] = 3;
    slot_owner[12] = 4;
    slot_owner[13] = 2;
    // s and s+2
    slot_owner[20] = 5;
    slot_owner[21] = 6;
    slot_owner[22] = 5;
    // a pair, a single slot, and a run across the wrap of the slot counter
    slot_owner[30] = 7;
    slot_owner[31] = 7;
    slot_owner[35] = 8;
    slot_owner[39] = 9;
    slot_owner[0]  = 9;
    slot_owner[1]  = 9;
    slot_owner[2]  = 10;
    slot_owner[26] = 10;

    // Clients 30 to 39
    foreach (slot_owner[s])
      if (slot_owner[s] >= 0)
        slot_owner[s] += 29;

    foreach (slot_count[c])
      slot_count[c] = 0;
    foreach (slot_owner[s])
      if (slot_owner[s] >= 0)
        slot_count[slot_owner[s]]++;

    first_segment = 0;
    for (int c = 30; c < CLIENTS; c++) begin
      steps[c] = 32'(pick(32'h1000_0000, 32'hF800_0000)) | 32'h0000_0001;
      program_client(c, first_segment, slot_count[c], steps[c], next_random());
      first_segment += slot_count[c];
    end
    wait_core(40);
    for (int s = 0; s < SLOTS; s++)
      if (slot_owner[s] >= 0)
        set_slot(s, slot_owner[s], 1'b1);
    reg_sync();
    for (int c = 30; c < CLIENTS; c++) begin
      traffic.rate[c]  = matched_rate(steps[c], slot_count[c]);
      traffic.burst[c] = 96;
    end
    wait_core(3000);

    // Offsets rewritten under traffic
    for (int c = 30; c < CLIENTS; c++)
      reg_write(ADDR_OFFSET + 10'(c), next_random());
    wait_core(2000);
    check_events();

    store_bases(slot_owner);
  endtask

  // ==========================================================================
  // Store map bases of every client
  // ==========================================================================
  // Five layouts of two groups of eight clients: group g takes segments 32 to
  // 39 in layout g and 31 down to 24 in layout g - 1, so each client reads
  // from a base with each of the six base bits set. A base bit lost in the
  // read select moves the read to a segment that holds other words.
  localparam int BASE_GROUPS = 5;

  function automatic int base_member(int group, int index);
    return 8 * (group % BASE_GROUPS) + index;
  endfunction

  task automatic store_bases(int slot_owner[SLOTS]);
    int upper;
    int lower;

    // Clients of the first part off and flushed
    for (int c = 30; c < CLIENTS; c++)
      traffic.stop(c);
    for (int s = 0; s < SLOTS; s++)
      if (slot_owner[s] >= 0)
        set_slot(s, slot_owner[s], 1'b0);
    reg_sync();
    for (int c = 30; c < CLIENTS; c++) begin
      post_write(ADDR_FLUSH, 32'(c));
      traffic.restart_stream(c);
    end

    // Every turn takes a word while one is stored
    for (int c = 0; c < CLIENTS; c++)
      post_write(ADDR_NOMINAL + 10'(c), 32'hFFFF_FFFF);
    wait_core(2 * SLOTS);

    for (int layout = 0; layout < BASE_GROUPS; layout++) begin
      upper = layout;
      lower = layout + 1;

      // Clients of the last layout off, flushed, and the leaving group
      // unmapped before the others move, so no two map entries overlap
      if (layout > 0) begin
        for (int i = 0; i < 8; i++) begin
          set_slot(base_member(upper - 1, i), base_member(upper - 1, i), 1'b0);
          set_slot(base_member(upper, i), base_member(upper, i), 1'b0);
        end
        reg_sync();
        for (int i = 0; i < 8; i++) begin
          post_write(ADDR_FLUSH, 32'(base_member(upper - 1, i)));
          post_write(ADDR_FLUSH, 32'(base_member(upper, i)));
          traffic.restart_stream(base_member(upper - 1, i));
          traffic.restart_stream(base_member(upper, i));
        end
        for (int i = 0; i < 8; i++)
          post_write(ADDR_STORE_MAP + 10'(base_member(upper - 1, i)), 32'h0);
      end

      // One segment each, on slots of the same number
      for (int i = 0; i < 8; i++)
        post_write(ADDR_STORE_MAP + 10'(base_member(upper, i)), {18'd0, 6'd1, 2'd0, 6'(32 + i)});
      for (int i = 0; i < 8; i++)
        post_write(ADDR_STORE_MAP + 10'(base_member(lower, i)), {18'd0, 6'd1, 2'd0, 6'(31 - i)});
      for (int i = 0; i < 8; i++) begin
        set_slot(base_member(upper, i), base_member(upper, i), 1'b1);
        set_slot(base_member(lower, i), base_member(lower, i), 1'b1);
      end
      reg_sync();

      // Two words each, sent out in full
      for (int i = 0; i < 8; i++) begin
        traffic.burst[base_member(upper, i)] = 2 * 32;
        traffic.burst[base_member(lower, i)] = 2 * 32;
      end
      wait_bursts();
      for (int i = 0; i < 8; i++) begin
        wait_drained(base_member(upper, i), 400);
        wait_drained(base_member(lower, i), 400);
      end
    end
    check_events();
  endtask

  // ==========================================================================
  // Test: restart sweep
  // ==========================================================================
  localparam logic [31:0] GOLDEN_STEP = 32'h9E37_79B9;

  task automatic restart_sweep(int c, int writes);
    int waited;
    int restarts_before;
    for (int i = 0; i < writes; i++) begin
      wait_slot(i % SLOTS);
      wait_core(pick(0, 3));
      restarts_before = model.restarts[c];
      reg_write(ADDR_RESTART, 32'(c) | (next_random() & 32'hFFFF_FFC0));
      waited = 0;
      while (model.restart_state[c] != RESTART_CLEAR && waited < 200) begin
        @(negedge clk_core);
        waited++;
      end
      check(model.restarts[c] == restarts_before + 1, $sformatf("restart %0d of client %0d was not seen once", i, c));
    end
  endtask

  task automatic test_restart();
    // A client on two consecutive slots among others
    program_client(27, 0, 2, GOLDEN_STEP, 32'h1234_5678);
    program_client(8, 2, 1, 32'h6000_0001, 32'h8000_0000);
    program_client(39, 3, 2, 32'hB000_0003, 32'hFF00_0000);
    wait_core(40);
    set_slot(10, 27, 1'b1);
    set_slot(11, 27, 1'b1);
    set_slot(12, 8, 1'b1);
    set_slot(30, 39, 1'b1);
    set_slot(9, 39, 1'b1);
    reg_sync();
    traffic.rate[27]  = matched_rate(GOLDEN_STEP, 2);
    traffic.rate[8]   = matched_rate(32'h6000_0001, 1);
    traffic.rate[39]  = matched_rate(32'hB000_0003, 2);
    traffic.burst[27] = 96;
    traffic.burst[39] = 64;
    wait_core(400);
    restart_sweep(27, 2 * SLOTS);

    // Writes of a client ID of 40 or more restart nothing
    reg_write(ADDR_RESTART, 32'd40);
    reg_write(ADDR_RESTART, 32'd63);
    wait_core(200);

    // A client of all 40 slots, after a core reset
    core_reset_pulse(12);
    program_client(33, 0, 40, GOLDEN_STEP, 32'h0F0F_0F0F);
    wait_core(40);
    for (int s = 0; s < SLOTS; s++)
      set_slot(s, 33, 1'b1);
    reg_sync();
    traffic.rate[33]  = matched_rate(GOLDEN_STEP, SLOTS);
    traffic.burst[33] = 256;
    wait_core(200);
    restart_sweep(33, SLOTS);
    wait_core(100);
  endtask

  // ==========================================================================
  // Test: underrun mid-word and resume
  // ==========================================================================
  task automatic test_underrun();
    logic [31:0] high_step;
    high_step = 32'hF400_0007;
    program_client(35, 0, 3, high_step, 32'h0400_0000);
    program_client(26, 3, 2, 32'h7000_0000, 32'h2222_2222);
    wait_core(40);
    set_slot(5, 35, 1'b1);
    set_slot(6, 35, 1'b1);
    set_slot(20, 35, 1'b1);
    set_slot(21, 26, 1'b1);
    set_slot(33, 26, 1'b1);
    reg_sync();
    traffic.rate[35]  = matched_rate(high_step, 3);
    traffic.rate[26]  = matched_rate(32'h7000_0000, 2);
    traffic.burst[35] = 128;
    traffic.burst[26] = 64;
    wait_core(1500);
    clear_events();
    wait_core(50);

    // Stop mid-word and starve for about 100 turns
    traffic.limit[35] = traffic.sent[35] + 17 + longint'(32 - traffic.sent[35] % 32);
    wait_core(100 * 40 / 3);
    check(model.underruns[35] > 50, $sformatf("only %0d underruns while starved", model.underruns[35]));
    traffic.limit[35]  = -1;
    traffic.credit[35] = 0.0;
    traffic.burst[35]  = 64;
    wait_core(2500);
    expect_count(EVENT_CORRECTED, 0);
    expect_count(EVENT_UNCORRECTABLE, 0);
    check_events();
    reg_write(ADDR_STATUS, 32'h2);
    wait_core(30);
    reg_check(ADDR_STATUS);
    reg_write(ADDR_UNDERRUNS, 32'h0);
    reg_check(ADDR_UNDERRUNS);
    wait_core(300);
  endtask

  // ==========================================================================
  // Test: clients of 40 and of 5 slots at full-size GMP counts
  // ==========================================================================
  localparam int SLOT_MULTIFRAME_BYTES = 15232;

  task automatic big_client(int c, int slots, int slot_list[$]);
    longint    multiframe;
    logic [31:0] step;
    logic [31:0] data;
    step       = nominal_step(LINE_BYTES_PER_TURN);
    multiframe = longint'(SLOT_MULTIFRAME_BYTES) * longint'(slots);
    program_client(c, 0, slots, step, next_random());
    wait_core(40);
    foreach (slot_list[i])
      set_slot(slot_list[i], c, 1'b1);
    reg_sync();
    traffic.rate[c]  = LINE_BYTES_PER_TURN * real'(slots) / real'(SLOTS);
    traffic.limit[c] = multiframe;
    while (traffic.sent[c] < multiframe)
      @(negedge clk_core);
    // Count of the whole multiframe, announced at its end
    gmp_fixed_cycle.push_back(core_cycle + 1);
    gmp_fixed_client.push_back(c);
    gmp_fixed_count.push_back(int'(multiframe));
    traffic.limit[c] = -1;
    wait_core(3000);
    reg_read(ADDR_STATUS, data);
    check(data[0] == 1'b0, $sformatf("overflow with a %0d-slot client, STATUS %08h", slots, data));
    expect_count(EVENT_OVERFLOW, 0);

    // Drain: every byte that went in comes out
    traffic.stop_at_word(c);
    while (traffic.sent[c] < traffic.limit[c])
      @(negedge clk_core);
    wait_core(20);
    set_gains(0, 0, 0, 0, 128);
    wait_drained(c, 20000);
    check_drained(c);
    check(model.bytes_dropped[c] == 0, "bytes dropped");
  endtask

  task automatic test_bigclient();
    int slot_list[$];
    set_gains(256, 4096, 16384, 1024, 128);
    for (int s = 0; s < SLOTS; s++)
      slot_list.push_back(s);
    big_client(31, SLOTS, slot_list);
    traffic.stop(31);
    core_reset_pulse(10);
    slot_list = '{3, 11, 19, 27, 35};
    set_gains(256, 4096, 16384, 1024, 128);
    big_client(38, 5, slot_list);
  endtask

  // ==========================================================================
  // Test: step at its limits
  // ==========================================================================
  task automatic test_steps();
    logic [31:0] steps[8];
    int          slots[8];
    steps = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h07FF_FFFF, 32'h0800_0000, 32'hF800_0000,
              32'hFFFF_FFFF, 32'h8000_0001, 32'h0000_0001};
    slots = '{2, 1, 1, 1, 1, 4, 1, 1};
    // The offsets of clients 2 and 4 put the phase of their second turn one
    // below a carry into bit 24, so that any step bit set in error raises its
    // code.
    program_client(1, 0, 2, steps[0], 32'h0100_0000);
    program_client(2, 2, 1, steps[1], 32'h02FF_FFFF);
    program_client(3, 3, 1, steps[2], 32'hFF00_0000);
    program_client(4, 4, 1, steps[3], 32'h00FF_FFFF);
    program_client(5, 5, 1, steps[4], 32'h7F00_0000);
    program_client(6, 6, 4, steps[5], 32'h0280_0000);
    program_client(7, 10, 1, steps[6], 32'h8100_0000);
    program_client(0, 11, 1, steps[7], 32'hFEFF_FFFF);
    wait_core(40);
    set_slot(8, 1, 1'b1);
    set_slot(9, 1, 1'b1);
    set_slot(15, 2, 1'b1);
    set_slot(20, 3, 1'b1);
    set_slot(21, 4, 1'b1);
    set_slot(22, 5, 1'b1);
    for (int s = 30; s <= 33; s++)
      set_slot(s, 6, 1'b1);
    set_slot(36, 7, 1'b1);
    set_slot(0, 0, 1'b1);
    reg_sync();
    traffic.rate[1] = 1.6;
    traffic.rate[3] = 0.02;
    traffic.rate[4] = 0.025;
    traffic.rate[5] = 31.0 / 40.0;
    traffic.rate[6] = 3.2;
    traffic.rate[7] = 16.0 / 40.0;
    traffic.burst[1] = 128;
    traffic.burst[5] = 64;
    traffic.burst[6] = 256;
    traffic.burst[2] = 64;
    wait_core(4000);
    check(model.bytes_out[2] == 0, "bytes sent at step 0");
    check(model.turns[2] > 50, "no turns at step 0");
    check_events();
    wait_core(40);
    loop_steps();
  endtask

  // ==========================================================================
  // Rate loop steps that the bench computes
  // ==========================================================================
  // Without ingress and with KI_F at 0 the fill changes only at the
  // client's own turns, and the GMP term changes only at a GMP transfer, so
  // each step is known once two refreshes have passed. The refresh interval
  // is taken at 2 lanes, the longest that the specification allows, so the
  // windows hold for every lane count. At 2 lanes they reach past the
  // client's next T1, and that turn may see either step.
  localparam int LOOP_REFRESH = 20;

  logic [31:0] loop_nominal[CLIENTS];
  longint      loop_ig[CLIENTS];
  longint      loop_fp;
  longint      loop_target;
  longint      loop_gp;
  longint      loop_gi;
  longint      loop_mark[CLIENTS];
  logic [31:0] loop_step_now[CLIENTS];
  bit          loop_follow_on[CLIENTS];
  int          loop_turns_seen[CLIENTS];

  function automatic longint loop_fill(int c);
    return longint'(model.packer_count[c]) + 64'd32 * longint'(model.fifo[c].size()) + longint'(model.left[c]);
  endfunction

  function automatic logic [31:0] loop_sum(int c, longint eg, longint ig);
    longint sum;
    sum = longint'(loop_nominal[c]) + ((loop_gp * eg) <<< 8) + ig + ((loop_fp * (loop_fill(c) - loop_target)) <<< 8);
    if (sum < 0)
      return 32'h0;
    if (sum > 64'hFFFF_FFFF)
      return 32'hFFFF_FFFF;
    return 32'(sum);
  endfunction

  // Every client holds one slot in this part
  int          loop_owner[SLOTS];

  function automatic logic [31:0] loop_settle(int c, logic [31:0] step, int t_req, int t_ack);
    model.given_step[c].begin_write(step, t_req);
    model.given_step[c].end_write(t_ack + 2 * LOOP_REFRESH + 8);
    loop_step_now[c] = step;
    return step;
  endfunction

  // Called once the model has taken the turns of the cycle. A turn changes
  // the fill at the end of its T2, and the step follows within two refreshes.
  function automatic void loop_follow();
    int t2;
    t2 = core_cycle - LATENCY + 2;
    for (int c = 0; c < CLIENTS; c++)
      if (model.turns[c] != loop_turns_seen[c]) begin
        loop_turns_seen[c] = model.turns[c];
        if (loop_follow_on[c] && loop_fp != 0)
          void'(loop_settle(c, loop_sum(c, 0, loop_ig[c]), t2, t2));
      end
  endfunction

  // Each slot is written just after its own T0, so that the client's step
  // settles before its next turn. The order steps 27 slots at a time, a
  // stride prime to 40 so that every slot is written once.
  task automatic loop_slot(int slot, bit enable);
    logic [31:0] unused;
    int          t_req;
    int          t_ack;
    int          c;
    c = loop_owner[slot];
    wait_slot(slot);
    loop_follow_on[c] = enable;
    reg_access(1'b1, ADDR_CAL + 10'(slot), {23'd0, enable, 2'd0, 6'(c)}, unused, t_req, t_ack, 1'b1, 400);
    // SC counts from the enable, and the client's next turn is a slot period away
    loop_mark[c] = model.bytes_out[c];
    void'(loop_settle(c, enable ? loop_sum(c, 0, 0) : loop_nominal[c], t_req, t_ack));
  endtask

  task automatic loop_calendar(bit enable);
    for (int i = 0; i < SLOTS; i++)
      loop_slot((27 * i) % SLOTS, enable);
  endtask

  // One GMP transfer for every client, each 12 cycles after its own turn.
  // A count below zero is not possible, so EG is at least -SC. With a gap,
  // some clients get a first transfer of a random count and a second one
  // gap cycles later, which finds SC cleared by the first. The clients
  // taken are those whose slot plus phase is a multiple of the stride, the
  // least even number above gap, so that the transfers never overlap. A
  // refresh may fall between the two, so KI_G must be 0 then, and the step
  // of the first count is one that the next turn may see.
  task automatic loop_round(longint delta_low, longint delta_high, int gap = 0, int phase = 0);
    longint      sent;
    longint      count;
    longint      delta;
    longint      increment;
    longint      ig_next;
    logic [31:0] first_step;
    logic [31:0] second_step;
    int          slot;
    int          c;
    int          g;
    int          stride;
    stride = 2 * ((gap + 2) / 2);
    reg_sync();
    for (int n = 0; n < SLOTS; n++) begin
      @(negedge clk_core);
      slot = model.slot_of(core_cycle - 11);
      if (gap > 0 && (slot + phase) % stride != 0)
        continue;
      c     = loop_owner[slot];
      g     = core_cycle + 1;
      sent  = model.bytes_out[c] - loop_mark[c];
      if (gap > 0) begin
        count = pick(0, 20'hF_FFFF);
        gmp_fixed_cycle.push_back(g);
        gmp_fixed_client.push_back(c);
        gmp_fixed_count.push_back(int'(count));
        model.given_step[c].begin_write(loop_sum(c, count - sent, loop_ig[c]), g);
        model.given_step[c].end_write(g + gap + 2 * LOOP_REFRESH + 8);
        g    += gap;
        sent  = 0;
      end
      delta = longint'(pick(int'(delta_low), int'(delta_high)));
      count = sent + delta;
      if (count < 0)
        count = 0;
      if (count > 20'hF_FFFF)
        count = 20'hF_FFFF;
      delta = count - sent;
      gmp_fixed_cycle.push_back(g);
      gmp_fixed_client.push_back(c);
      gmp_fixed_count.push_back(int'(count));
      loop_mark[c] = model.bytes_out[c];

      increment = loop_gi * delta;
      ig_next   = loop_ig[c];
      if (!(loop_step_now[c] == 32'hFFFF_FFFF && increment > 0) && !(loop_step_now[c] == 0 && increment < 0))
        ig_next = loop_ig[c] + increment;
      if (ig_next > 64'sh7FFF_FFFF)
        ig_next = 64'sh7FFF_FFFF;
      if (ig_next < -64'sh8000_0000)
        ig_next = -64'sh8000_0000;
      first_step  = loop_sum(c, delta, loop_ig[c]);
      second_step = loop_sum(c, delta, ig_next);
      loop_ig[c]  = ig_next;
      model.given_step[c].begin_write(first_step, g);
      model.given_step[c].end_write(g + 2 * LOOP_REFRESH + 8);
      model.given_step[c].begin_write(second_step, g);
      model.given_step[c].end_write(g + 4 * LOOP_REFRESH + 8);
      loop_step_now[c] = second_step;
      if (c == model.trace_client)
        $display("trace cycle %0d: client %0d GMP at %0d count %0d sent %0d, steps %08h then %08h", core_cycle, c,
                 g, count, sent, first_step, second_step);
    end
    wait_core(3 * SLOTS);
    loop_collapse();
  endtask

  // RESTART written just after the client's turn, so that its next turn
  // surely samples the flag. A write that may land either side of a turn
  // is ambiguous when both outcomes give the same outputs.
  task automatic loop_restart(int c);
    int slot;
    slot = 0;
    while (loop_owner[slot] != c)
      slot++;
    wait_slot(slot);
    reg_write(ADDR_RESTART, 32'(c));
  endtask

  // The turn after a GMP transfer may see the step before or after the IG
  // update, and a small update leaves two accumulators that the phase codes
  // do not tell apart for many turns. A client with several of them gets a
  // restart, after which one remains.
  task automatic loop_collapse();
    int chosen[$];
    int waited;
    bit busy;
    for (int c = 0; c < CLIENTS; c++)
      if (model.alternatives[c].size() >= 3 && model.restart_state[c] == RESTART_CLEAR) begin
        loop_restart(c);
        chosen.push_back(c);
      end
    waited = 0;
    do begin
      @(negedge clk_core);
      waited++;
      busy = 1'b0;
      foreach (chosen[i])
        busy |= model.restart_state[chosen[i]] != RESTART_CLEAR;
    end while (busy && waited < 200);
    check(!busy, "restarts of the rate-loop clients were not taken");
  endtask

  // Offsets and steps whose low 24 bits add up to exactly 2^24. The second
  // turn after a context reset has A = S, so its code shows a carry into
  // bit 24 that every set low bit of the offset and of the step takes part in.
  logic [31:0] loop_offset[CLIENTS];

  function automatic logic [31:0] carry_offset(logic [31:0] step);
    logic [31:0] offset;
    offset       = next_random();
    offset[23:0] = 24'd0 - step[23:0];
    offset[24]   = step[24];
    return offset;
  endfunction

  function automatic logic [31:0] carry_step(logic [23:0] offset_low);
    logic [31:0] step;
    step       = 32'(pick(8'h10, 8'hBF)) << 24;
    step[23:0] = 24'd0 - offset_low;
    return step;
  endfunction

  task automatic loop_disable();
    for (int c = 0; c < CLIENTS; c++)
      traffic.stop(c);
    loop_calendar(1'b0);
  endtask

  // Ingress below each client's nominal rate, so that a store seldom fills.
  // The overflow decision of a nearly full store depends on edges that the
  // ports do not show, and the model keeps such words open until a turn.
  task automatic loop_enable();
    for (int c = 0; c < CLIENTS; c++) begin
      traffic.rate[c]  = 0.8 * matched_rate(loop_nominal[c], 1);
      traffic.burst[c] = 32;
    end
    loop_calendar(1'b1);
  endtask

  task automatic loop_steps();
    int          order[SLOTS];
    logic [15:0] gain[2];
    // No ingress from the first part, so that the fill changes only at turns
    for (int c = 0; c < CLIENTS; c++)
      traffic.stop(c);
    core_reset_pulse(10);
    wait_core(10);
    for (int s = 0; s < SLOTS; s++)
      order[s] = s;
    for (int s = SLOTS - 1; s > 0; s--) begin
      int other;
      int keep;
      other        = pick(0, s);
      keep         = order[s];
      order[s]     = order[other];
      order[other] = keep;
    end

    loop_gp     = 0;
    loop_gi     = 0;
    loop_fp     = 0;
    loop_target = 0;
    for (int s = 0; s < SLOTS; s++) begin
      int c;
      c = order[s];
      loop_owner[s]      = c;
      loop_nominal[c]    = 32'(pick(32'h1000_0000, 32'hC000_0000));
      loop_ig[c]         = 0;
      loop_mark[c]       = 0;
      loop_step_now[c]   = loop_nominal[c];
      loop_follow_on[c]  = 1'b0;
      loop_turns_seen[c] = 0;
      post_write(ADDR_STORE_MAP + 10'(c), {18'd0, 6'd1, 2'd0, 6'(s)});
      post_write(ADDR_NOMINAL + 10'(c), loop_nominal[c]);
    end
    wait_core(2 * SLOTS);
    model.given_steps = 1'b1;
    for (int c = 0; c < CLIENTS; c++)
      model.given_step[c].base = loop_nominal[c];

    // Fill term alone, with words held from ingress before the enable. The
    // slots drain them, so the fill falls turn by turn. The second KP_F is
    // the complement of the first, so that every gain bit is used. Both keep
    // bit 15 set, so that the step a turn may or may not have seen differs
    // enough to show in the next phase code.
    gain[0] = 16'(next_random()) | 16'h8000;
    gain[1] = ~gain[0] | 16'h8000;
    for (int part = 0; part < 2; part++) begin
      // Second store layout, after a flush of every client. Bits 0 to 4 of a
      // base below 32 are inverted, and bits 0 to 2 of one above, so each
      // client reads from two segments that differ in those bits.
      if (part == 1) begin
        for (int s = 0; s < SLOTS; s++) begin
          post_write(ADDR_FLUSH, 32'(loop_owner[s]));
          post_write(ADDR_STORE_MAP + 10'(loop_owner[s]), {18'd0, 6'd1, 2'd0, 6'((s < 32) ? s ^ 31 : s ^ 7)});
          traffic.restart_stream(loop_owner[s]);
        end
        reg_sync();
      end
      for (int c = 0; c < CLIENTS; c++)
        traffic.burst[c] = pick(70, 250);
      wait_bursts();
      loop_fp     = longint'(gain[part]);
      loop_target = 150;
      if (part == 0)
        for (int c = 0; c < CLIENTS; c++) begin
          loop_offset[c] = carry_offset(loop_sum(c, 0, 0));
          post_write(ADDR_OFFSET + 10'(c), loop_offset[c]);
        end
      set_gains(0, 0, int'(loop_fp), 0, int'(loop_target));
      wait_core(2 * SLOTS);
      loop_calendar(1'b1);
      wait_core(10 * SLOTS);
      loop_calendar(1'b0);
    end

    // GMP term with ingress and no fill term, after all slots were off
    loop_gp = 300;
    loop_gi = 2000;
    loop_fp = 0;
    set_gains(300, 2000, 0, 0, 0);
    wait_core(2 * SLOTS);
    loop_enable();
    wait_core(2 * SLOTS);
    loop_round(-3000, 3000);
    loop_round(-3000, 3000);
    loop_round(0, 0);

    // Two GMP transfers of a client in consecutive cycles
    reg_write(ADDR_GAIN_GI, 32'd0);
    loop_gi = 0;
    loop_round(-3000, 3000, 1);
    loop_round(0, 0);

    // The second transfer two cycles after the first, for every client. SC
    // is a few turns' bytes by then, and KP_G is raised so that a second EG
    // that still counted them would move the step by whole phase codes.
    reg_write(ADDR_GAIN_GP, 32'd4096);
    loop_gp = 4096;
    for (int phase = 0; phase < 4; phase++)
      loop_round(-40, 40, 2, phase);
    loop_round(0, 0);

    // Gains of random bits and then of their complements. KP_G works on
    // errors small enough to keep the step in range, and KI_G works alone.
    // EG is zero at each gain write, so the steps do not move with it.
    gain[0] = 16'(next_random());
    gain[1] = ~gain[0];
    for (int part = 0; part < 4; part++) begin
      loop_gp = (part < 2) ? longint'(gain[part]) : 0;
      loop_gi = (part < 2) ? 0 : longint'(gain[part - 2]);
      reg_write(ADDR_GAIN_GP, 32'(loop_gp));
      reg_write(ADDR_GAIN_GI, 32'(loop_gi));
      if (part < 2)
        loop_round(-40, 40);
      else
        loop_round(-3000, 3000);
      loop_round(0, 0);
    end

    // Without KI_G the step saturates at both ends
    reg_write(ADDR_GAIN_GI, 32'd0);
    reg_write(ADDR_GAIN_GP, 32'd65535);
    loop_gi = 0;
    loop_gp = 65535;
    wait_core(SLOTS);
    loop_round(-400, 50000);
    loop_round(0, 0);
    loop_round(-3000, 3000);

    // A client whose slot goes off while the others run keeps EG and IG at
    // zero through a GMP transfer, and its step returns to N
    for (int i = 0; i < 4; i++) begin
      int slot;
      slot = pick(0, SLOTS - 1);
      loop_slot(slot, 1'b0);
      gmp_fixed_cycle.push_back(core_cycle + 2);
      gmp_fixed_client.push_back(loop_owner[slot]);
      gmp_fixed_count.push_back(12345);
      wait_core(3 * LOOP_REFRESH);
      loop_ig[loop_owner[slot]] = 0;
      loop_slot(slot, 1'b1);
    end

    // With no enabled slot the integrators, EG and SC return to zero and a
    // GMP transfer has no effect. EG is not zero when the slots go off, and
    // the round after the enable shows that SC counts from it.
    loop_disable();
    for (int c = 0; c < CLIENTS; c += 7) begin
      gmp_fixed_cycle.push_back(core_cycle + 2 + c);
      gmp_fixed_client.push_back(c);
      gmp_fixed_count.push_back(12345);
    end
    loop_gp = 300;
    loop_gi = 2000;
    set_gains(300, 2000, 0, 0, 0);
    wait_core(2 * SLOTS);
    for (int c = 0; c < CLIENTS; c++)
      loop_ig[c] = 0;
    loop_enable();
    wait_core(2 * SLOTS);
    loop_round(-3000, 3000);

    loop_flush();

    // A restart of every client
    for (int c = 0; c < CLIENTS; c++) begin
      int restarts_before;
      restarts_before = model.restarts[c];
      loop_restart(c);
      wait_core(SLOTS + 4);
      check(model.restarts[c] == restarts_before + 1, $sformatf("restart of client %0d was not seen once", c));
    end
    loop_round(-3000, 3000);
  endtask

  task automatic wait_bursts();
    bit busy;
    do begin
      @(negedge clk_core);
      busy = 1'b0;
      for (int c = 0; c < CLIENTS; c++)
        busy |= traffic.burst[c] > 0;
    end while (busy);
    wait_core(DECIDE_AFTER);
  endtask

  // Flush of each client in turn while the others run, with two words and a
  // partial word held, then a new stream on a new step and offset. The low
  // offset bits are the complement of the first ones, so that each bit is
  // seen set once.
  task automatic loop_flush();
    logic [31:0] unused;
    logic [23:0] offset_low;
    logic [31:0] step;
    int          t_req;
    int          t_ack;
    int          slot;
    int          c;
    for (c = 0; c < CLIENTS; c++) begin
      traffic.stop(c);
      traffic.rate[c] = 0.8 * matched_rate(loop_nominal[c], 1);
    end
    for (int i = 0; i < SLOTS; i++) begin
      slot = (27 * i) % SLOTS;
      c    = loop_owner[slot];
      loop_slot(slot, 1'b0);
      traffic.stop(c);
      traffic.burst[c] = 80;
      while (traffic.burst[c] > 0)
        @(negedge clk_core);
      wait_core(DECIDE_AFTER);
      check(model.fifo[c].size() + model.packer_count[c] > 0, $sformatf("client %0d holds nothing before its flush", c));
      reg_write(ADDR_FLUSH, 32'(c));
      traffic.restart_stream(c);
      loop_ig[c] = 0;

      // A GMP transfer while the client has no slot has no effect
      gmp_fixed_cycle.push_back(core_cycle + 2);
      gmp_fixed_client.push_back(c);
      gmp_fixed_count.push_back(12345);

      offset_low      = ~loop_offset[c][23:0];
      step            = carry_step(offset_low);
      loop_nominal[c] = step;
      loop_offset[c]  = {7'(next_random()), step[24], offset_low};
      reg_access(1'b1, ADDR_NOMINAL + 10'(c), step, unused, t_req, t_ack, 1'b1, 400);
      void'(loop_settle(c, step, t_req, t_ack));
      reg_write(ADDR_OFFSET + 10'(c), loop_offset[c]);
      wait_core(2 * LOOP_REFRESH);
      traffic.rate[c]  = 0.8 * matched_rate(step, 1);
      traffic.burst[c] = 32;
      loop_slot(slot, 1'b1);
    end
    wait_core(10 * SLOTS);
  endtask

  // ==========================================================================
  // Test: SEC-DED through ECC_TEST
  // ==========================================================================
  task automatic inject(int c, int first_bit, int second_bit, bit second_enable);
    logic [31:0] value;
    logic [31:0] data;
    int          waited;
    value = {1'b1, second_enable, 5'd0, 9'(second_bit), 7'd0, 9'(first_bit)};
    reg_write(ADDR_ECC_TEST, value);
    reg_expect(ADDR_ECC_TEST, value);
    traffic.schedule(core_cycle + 2, c, 32);
    wait_core(30);
    reg_expect(ADDR_ECC_TEST, value & 32'h7FFF_FFFF);
    waited = 0;
    while (model.fifo[c].size() > 0 && waited < 400) begin
      @(negedge clk_core);
      waited++;
    end
    wait_core(40);
    check_events();
  endtask

  // Every column of the check matrix: one error in each quarter of a word,
  // data bit b of quarters 0 and 1 with the same bit of quarters 2 and 3,
  // then each check bit of bytes 0 and 1 with the same bit of bytes 2 and 3.
  // Each word must come out corrected and count as one corrected word.
  localparam int ECC_PAIRS = 128 + 16;

  task automatic ecc_columns();
    int c;
    int first_bit;
    int second_bit;
    c = 5;
    program_client(c, 10, 2, 32'hFFFF_FFFF, 32'h0);
    wait_core(40);
    for (int s = 8; s < SLOTS; s += 10)
      set_slot(s, c, 1'b1);
    reg_sync();

    // The word follows the acknowledge of each arming, and the next arming
    // waits until the word is stored, so no arming meets a store write
    for (int pair = 0; pair < ECC_PAIRS; pair++) begin
      first_bit  = (pair < 128) ? pair : 256 + (pair - 128);
      second_bit = (pair < 128) ? first_bit + 128 : first_bit + 16;
      reg_write(ADDR_ECC_TEST, {1'b1, 1'b1, 5'd0, 9'(second_bit), 7'd0, 9'(first_bit)});
      traffic.schedule(core_cycle + 1, c, 32);
      wait_core(AVAILABLE_MAX + 4);
    end
    wait_drained(c, 400);
    wait_core(40);
    check_events();
  endtask

  task automatic test_ecc();
    int c;
    logic [31:0] data;
    c = 32;
    program_client(c, 7, 1, 32'h8000_0000, 32'h0);
    program_client(13, 8, 2, 32'h5000_0000, 32'h1111_1111);
    wait_core(40);
    set_slot(17, c, 1'b1);
    set_slot(3, 13, 1'b1);
    set_slot(4, 13, 1'b1);
    reg_sync();
    traffic.burst[c] = 96;
    wait_core(400);

    inject(c, 77, 0, 1'b0);                   // data bit
    inject(c, 256 + 8*2 + 5, 0, 1'b0);        // check bit
    inject(c, 3, 60, 1'b1);                   // two data bits of quarter 0
    inject(c, 130, 256 + 8*2 + 1, 1'b1);      // data and check bit of quarter 2
    inject(c, 10, 200, 1'b1);                 // one bit in each of two quarters
    inject(c, 255, 287, 1'b1);                // last data and last check bit
    inject(c, 287, 100, 1'b0);                // second bit named but not enabled
    inject(c, 64, 64 + 63, 1'b1);             // both ends of quarter 1

    ecc_columns();

    // Write one to clear, one bit at a time, and count clears
    reg_write(ADDR_STATUS, 32'h4);
    reg_check(ADDR_STATUS);
    reg_write(ADDR_STATUS, 32'h8);
    reg_check(ADDR_STATUS);
    reg_write(ADDR_CORRECTED, 32'hFFFF_FFFF);
    reg_check(ADDR_CORRECTED);
    reg_check(ADDR_UNCORRECTED);
    reg_write(ADDR_UNCORRECTED, 32'h0);
    reg_check(ADDR_UNCORRECTED);

    // Other clients' words are not touched by the next arming
    traffic.rate[13] = matched_rate(32'h5000_0000, 2);
    traffic.burst[13] = 64;
    wait_core(300);
    reg_write(ADDR_ECC_TEST, 32'h8000_0021);
    wait_core(200);
    reg_expect(ADDR_ECC_TEST, 32'h0000_0021);
    wait_core(300);
    check_events();
  endtask

  // ==========================================================================
  // Test: FIFO overflow, and a word written at the place just taken
  // ==========================================================================
  task automatic test_overflow();
    int          c;
    int          t0;
    int          t_in;
    int          drops;
    int          available;
    int          low;
    int          high;
    logic [31:0] data;
    int          outcome[$];
    c = 34;
    program_client(c, 5, 1, 32'h0, 32'h0);
    program_client(15, 0, 0, 32'h4000_0000, 32'h0);
    program_client(36, 6, 3, 32'h6000_0005, 32'h3000_0000);
    wait_core(40);
    set_slot(14, c, 1'b1);
    set_slot(1, 36, 1'b1);
    set_slot(2, 36, 1'b1);
    set_slot(25, 36, 1'b1);
    reg_sync();
    traffic.rate[36]  = matched_rate(32'h6000_0005, 3);
    traffic.burst[36] = 64;

    // Eight words and 20 bytes, then one word too many
    traffic.burst[c] = 8 * 32 + 20;
    wait_core(300);
    expect_count(EVENT_OVERFLOW, 0);
    traffic.burst[c] = 32;
    wait_core(60);
    expect_count(EVENT_OVERFLOW, 1);
    reg_read(ADDR_STATUS, data);
    check(data[0], "overflow flag not set");

    // A client without a store segment drops every word
    traffic.burst[15] = 64;
    wait_core(60);
    expect_count(EVENT_OVERFLOW, 3);
    reg_write(ADDR_STATUS, 32'h1);
    reg_check(ADDR_STATUS);
    reg_write(ADDR_OVERFLOWS, 32'h0);
    expect_count(EVENT_OVERFLOW, 0);

    // Drain at 16 bytes a turn: the words before the drop, then byte 288 on
    set_slot(14, c, 1'b0);
    reg_write(ADDR_NOMINAL + 10'(c), 32'h8000_0000);
    wait_core(40);
    set_slot(14, c, 1'b1);
    wait_core(800);

    // Availability: the fewest cycles from a word's last byte to a T2 that
    // takes it, with the store empty. The packer completes the partial word
    // first, and each probe starts after a turn that found nothing.
    traffic.schedule(core_cycle + 1, c, 12);
    wait_core(200);
    available = 0;
    for (int e = 1; e <= AVAILABLE_MAX && available == 0; e++) begin
      int takes_before;
      do
        wait_slot(14);
      while (model.left[c] != 0 || model.fifo[c].size() != 0 || model.packer_count[c] != 0);
      takes_before = model.takes[c];
      t0 = core_cycle + SLOTS;
      traffic.schedule(t0 + 2 - e, c, 32);
      while (core_cycle < t0 + LATENCY + 1)
        @(negedge clk_core);
      if (model.takes[c] > takes_before)
        available = e;
      wait_core(2 * SLOTS);
    end
    $display("words available to a T2 %0d cycles after their last byte", available);
    check(available > 0, "no word available within the specification's 8 cycles");

    traffic.burst[c] = 12 + 7 * 32;
    wait_core(100);

    // Full store: each taken place gets a new word d cycles from the turn
    for (int d = -12; d <= 12; d++) begin
      // Find a turn that will take a word, with the store full
      forever begin
        wait_slot(14);
        wait_core(LATENCY + 1);
        if (model.left[c] == 0 && model.fifo[c].size() == 8)
          break;
        for (int i = model.fifo[c].size(); i < 8; i++)
          traffic.schedule(core_cycle + 1 + i, c, 32);
      end
      t0   = core_cycle - LATENCY - 1 + SLOTS;
      t_in = t0 + d;
      traffic.schedule(t_in, c, 32);
      while (core_cycle < t_in + DECIDE_AFTER + 2)
        @(negedge clk_core);
      if (model.maybe_words(c) > 0) begin
        model.count_range(EVENT_OVERFLOW, low, high);
        reg_read(ADDR_OVERFLOWS, data);
        model.settle_maybe(c, int'(data) > low);
      end
      reg_read(ADDR_OVERFLOWS, data);
      drops = int'(data);
      outcome.push_back(drops);
      if (drops > 0)
        reg_write(ADDR_OVERFLOWS, 32'h0);
    end
    // A word's full test falls in the cycle before the first T2 that could
    // take it, at t_in + available - 1. The place taken at T2 stays full up
    // to the read at the end of T3, so a word tested at T3 or earlier is
    // dropped and a later one is kept.
    $display("full-store sweep, drops for d = -12 to 12: %p", outcome);
    foreach (outcome[i])
      if (outcome[i] != int'(i - 12 <= 4 - available)) begin
        if (outcome[i] != 0)
          model.fail($sformatf("word %0d cycles after the turn's T0 dropped after the place was read", i - 12));
        else
          model.fail($sformatf("word %0d cycles after the turn's T0 kept before the place was read", i - 12));
      end
    wait_core(1200);
    check_events();

    overflow_every_client(available);
  endtask

  // ==========================================================================
  // Full test of every client with its read pending
  // ==========================================================================
  // Each client gets one segment and a step just under 32 bytes, so that
  // every turn with a word stored takes one. Eight words follow one turn,
  // and a ninth has its full test in the T3 of the next turn, when the count
  // is one below capacity and the taken place is not read yet: it must be
  // dropped.
  task automatic overflow_every_client(int available);
    logic [31:0] data;
    int          low;
    int          high;
    int          drops;
    int          t0;
    int          t_in;

    // Clients of the first part off and flushed
    traffic.stop(36);
    set_slot(1, 36, 1'b0);
    set_slot(2, 36, 1'b0);
    set_slot(25, 36, 1'b0);
    set_slot(14, 34, 1'b0);
    reg_sync();
    post_write(ADDR_FLUSH, 32'd15);
    post_write(ADDR_FLUSH, 32'd34);
    post_write(ADDR_FLUSH, 32'd36);
    traffic.restart_stream(15);
    traffic.restart_stream(34);
    traffic.restart_stream(36);

    // Segment c and slot c for client c
    for (int c = 0; c < CLIENTS; c++) begin
      post_write(ADDR_STORE_MAP + 10'(c), {18'd0, 6'd1, 2'd0, 6'(c)});
      post_write(ADDR_NOMINAL + 10'(c), 32'hFFFF_FFFF);
    end
    wait_core(2 * SLOTS);
    for (int s = 0; s < SLOTS; s++)
      set_slot(s, s, 1'b1);
    reg_write(ADDR_OVERFLOWS, 32'h0);
    wait_core(SLOTS);

    drops = 0;
    for (int c = 0; c < CLIENTS; c++) begin
      wait_slot(c);
      wait_core(LATENCY + 1);
      for (int i = 0; i < 8; i++)
        traffic.schedule(core_cycle + 1 + i, c, 32);
      t0   = core_cycle - LATENCY - 1 + SLOTS;
      t_in = t0 + 4 - available;
      traffic.schedule(t_in, c, 32);
      while (core_cycle < t_in + DECIDE_AFTER + 2)
        @(negedge clk_core);
      model.count_range(EVENT_OVERFLOW, low, high);
      reg_read(ADDR_OVERFLOWS, data);
      if (model.maybe_words(c) > 0)
        model.settle_maybe(c, int'(data) > low);
      check(int'(data) == drops + 1, $sformatf("client %0d kept a word tested in the T3 of a take from a full store", c));
      drops = int'(data);
    end
    wait_core(8 * SLOTS);
    check_events();
  endtask

  // ==========================================================================
  // Test: core reset alone
  // ==========================================================================
  task automatic program_small_set();
    program_client(1, 0, 2, 32'hA000_0011, 32'h0100_0000);
    program_client(2, 2, 1, 32'h7777_7777, 32'h5000_0000);
    program_client(3, 3, 3, 32'hC123_4567, 32'hE000_0000);
    wait_core(40);
    set_slot(0, 1, 1'b1);
    set_slot(1, 1, 1'b1);
    set_slot(9, 2, 1'b1);
    set_slot(10, 3, 1'b1);
    set_slot(11, 3, 1'b1);
    set_slot(30, 3, 1'b1);
  endtask

  task automatic start_small_set();
    reg_sync();
    traffic.rate[1] = matched_rate(32'hA000_0011, 2);
    traffic.rate[2] = matched_rate(32'h7777_7777, 1);
    traffic.rate[3] = matched_rate(32'hC123_4567, 3);
  endtask

  task automatic read_all_config(bit expect_zero);
    logic [31:0] data;
    for (int address = 0; address < 10'h120; address++)
      if (config_mask(10'(address)) != 0 || address == ADDR_ECC_TEST || address == ADDR_STATUS ||
          is_count(10'(address))) begin
        reg_read(10'(address), data);
        if (expect_zero)
          check(data == 0, $sformatf("register 0x%03h reads %08h after a reset", address, data));
      end
  endtask

  // Core reset at a chosen core cycle of one access
  task automatic reset_during_access(bit write, int delay);
    logic [31:0] before_value;
    logic [31:0] new_value;
    logic [31:0] data;
    int          t_req;
    int          t_ack;
    int          release_edge;
    int          check_req;
    int          check_ack;
    logic [9:0]  address;
    address      = ADDR_OFFSET + 10'd39;
    before_value = next_random() | 32'h1;
    new_value    = next_random() | 32'h2;
    reg_write(address, before_value);
    fork
      reg_access(write, address, new_value, data, t_req, t_ack, 1'b0, 600);
      begin
        wait (reg_req === 1'b1);
        wait_cycles(delay);
        assert_core_reset();
        wait_cycles(40);
        release_core_reset();
      end
    join
    release_edge = model.base;
    while (core_cycle < release_edge + 2)
      @(negedge clk_core);
    // Served before the reset: the write is gone with the configuration.
    // Served after it: the write stands, and a read sees the reset value.
    if (write) begin
      reg_access(1'b0, address, 32'h0, data, check_req, check_ack, 1'b0, 400);
      if (t_ack < release_edge)
        check(data == 0, $sformatf("write acknowledged before the core reset served again (delay %0d)", delay));
      else
        check(data == new_value, $sformatf("write pending over the core reset lost (delay %0d): %08h", delay, data));
      model.force_config(address, data);
    end else begin
      if (t_ack < release_edge)
        check(data == before_value, $sformatf("read before the core reset gave %08h, expected %08h (delay %0d)",
                                              data, before_value, delay));
      else
        check(data == 0, $sformatf("read after the core reset gave %08h (delay %0d)", data, delay));
    end
  endtask

  task automatic test_corereset();
    logic [31:0] data;
    int          t_req;
    int          t_ack;
    int          first_cycle;

    program_small_set();
    start_small_set();
    traffic.burst[1] = 64;
    traffic.burst[3] = 96;
    wait_core(1500);
    check(model.left[1] > 0 || model.left[3] > 0, "no leftover bytes before the core reset");

    // Reset in mid-traffic, with ingress and a register read during it
    reg_sync();
    assert_core_reset();
    fork
      begin
        wait_cycles(4);
        reg_access(1'b0, ADDR_CAL + 10'd1, 32'h0, data, t_req, t_ack, 1'b0, 400);
        check(t_ack >= model.base, "register read acknowledged while the core was in reset");
        check(data == 0, $sformatf("CAL[1] reads %08h after the core reset", data));
      end
      begin
        wait_cycles(14);
        traffic.stop(1);
        traffic.stop(2);
        traffic.stop(3);
        release_core_reset();
        // Bytes in the first cycle after the reset ends are kept
        first_cycle = model.base;
        traffic.schedule(first_cycle, 1, 20);
      end
    join
    read_all_config(1'b1);
    program_small_set();
    start_small_set();
    wait_core(1500);
    check(model.first_turn_phase[1] == phase_code(32'h0, 32'h0100_0000), "first code after reset is not the offset's");
    check(model.first_byte[1] == stream_byte(1, traffic.epoch[1], 0), "first byte after reset is not the first byte in");
    check_events();

    // A core reset swept over every core cycle of a write and of a read
    traffic.stop(1);
    traffic.stop(2);
    traffic.stop(3);
    for (int delay = 0; delay <= 20; delay++) begin
      reset_during_access(1'b1, delay);
      reset_during_access(1'b0, delay);
    end

    // Access in the first cycle after a reset ends
    reg_sync();
    assert_core_reset();
    wait_cycles(12);
    release_core_reset();
    while (core_cycle < model.base)
      @(negedge clk_core);
    reg_write(ADDR_NOMINAL + 10'd4, 32'h1234_5678);
    reg_expect(ADDR_NOMINAL + 10'd4, 32'h1234_5678);
  endtask

  // ==========================================================================
  // Test: register reset alone
  // ==========================================================================
  task automatic test_regreset();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    int          t_req;
    int          t_ack;
    program_small_set();
    start_small_set();
    traffic.burst[1] = 64;
    traffic.burst[3] = 96;
    wait_core(800);

    // Mid-traffic, no request in flight
    assert_reg_reset();
    wait_reg(10);
    release_reg_reset();
    reg_check(ADDR_CAL + 10'd10);
    read_all_config(1'b0);
    wait_core(500);

    // A write in flight at every clk_reg cycle of its handshake
    for (int delay = 0; delay < 8; delay++) begin
      old_value = next_random();
      new_value = next_random();
      reg_write(ADDR_OFFSET + 10'd38, old_value);
      fork
        reg_access(1'b1, ADDR_OFFSET + 10'd38, new_value, data, t_req, t_ack, 1'b0, 400);
        begin
          wait (reg_req === 1'b1);
          wait_cycles(delay * 2 + pick(0, 1));
          assert_reg_reset();
        end
      join
      wait_reg(9);
      release_reg_reset();
      reg_access(1'b0, ADDR_OFFSET + 10'd38, 32'h0, data, t_req, t_ack, 1'b0, 400);
      check(data == old_value || data == new_value,
            $sformatf("write cut by the register reset left %08h (old %08h, new %08h)", data, old_value, new_value));
      model.force_config(ADDR_OFFSET + 10'd38, data);
    end

    // A read in flight
    for (int delay = 0; delay < 8; delay++) begin
      fork
        reg_access(1'b0, ADDR_CAL + 10'd0, 32'h0, data, t_req, t_ack, 1'b0, 400);
        begin
          wait (reg_req === 1'b1);
          wait_cycles(delay * 2);
          assert_reg_reset();
        end
      join
      wait_reg(9);
      release_reg_reset();
      reg_check(ADDR_CAL + 10'd0);
    end
    wait_core(500);
    check_events();
  endtask

  // ==========================================================================
  // Test: register map
  // ==========================================================================
  task automatic test_registers();
    logic [31:0] data;
    int          addresses[$];
    int          mapped[$];

    // First accesses after power-up: every register holds its reset value, so
    // no request was left pending from the state before the resets
    read_all_config(1'b1);

    // Every configuration register with random data, read back in random order
    for (int address = 0; address < 10'h120; address++)
      if (config_mask(10'(address)) != 0)
        mapped.push_back(address);
    for (int round = 0; round < 2; round++) begin
      addresses = mapped;
      addresses.shuffle();
      foreach (addresses[i]) begin
        wait_core(pick(0, 5));
        reg_write(10'(addresses[i]), next_random());
      end
      addresses.shuffle();
      foreach (addresses[i]) begin
        wait_core(pick(0, 5));
        reg_check(10'(addresses[i]));
      end
    end
    reg_write(ADDR_ECC_TEST, next_random() & 32'h7FFF_FFFF);
    reg_check(ADDR_ECC_TEST);
    reg_write(ADDR_ECC_TEST, next_random() | 32'h8000_0000);
    reg_check(ADDR_ECC_TEST);
    reg_write(ADDR_ECC_TEST, 32'h0);
    reg_check(ADDR_RESTART);
    reg_check(ADDR_FLUSH);

    // Unmapped addresses read zero and ignore writes
    addresses.delete();
    for (int address = 0; address < 10'h120; address++)
      if (config_mask(10'(address)) == 0 && address != ADDR_ECC_TEST && address != ADDR_STATUS &&
          !is_count(10'(address)))
        addresses.push_back(address);
    for (int i = 0; i < 40; i++)
      addresses.push_back(pick(10'h120, 10'h3FF));
    foreach (addresses[i])
      if (addresses[i] != ADDR_RESTART && addresses[i] != ADDR_FLUSH && i % 3 == 0)
        reg_write(10'(addresses[i]), next_random());
    foreach (addresses[i])
      reg_check(10'(addresses[i]));
    foreach (mapped[i])
      reg_check(10'(mapped[i]));

    // A fresh configuration for traffic
    for (int c = 0; c < CLIENTS; c++)
      reg_write(ADDR_STORE_MAP + 10'(c), 32'h0);
    for (int s = 0; s < SLOTS; s++)
      set_slot(s, s, 1'b0);
    for (int address = ADDR_GAIN_GP; address <= ADDR_GAIN_FI; address++)
      reg_write(10'(address), 32'h0);
    for (int c = 0; c < CLIENTS; c++) begin
      traffic.restart_stream(c);
    end
    reg_write(ADDR_STATUS, 32'hF);
    wait_core(100);
    for (int c = 0; c < CLIENTS; c++)
      reg_write(ADDR_FLUSH, 32'(c));
    wait_core(40);
    registers_traffic();
  endtask

  // Events, calendar changes and a flush under traffic
  task automatic registers_traffic();
    logic [31:0] data;
    program_client(20, 0, 3, 32'h9000_0001, 32'h4000_0000);
    program_client(37, 3, 2, 32'h6600_0000, 32'h0);
    program_client(22, 5, 2, 32'hC000_0000, 32'h2000_0000);
    program_client(23, 7, 0, 32'h1000_0000, 32'h0);       // no store segment
    program_client(28, 7, 1, 32'h4000_0000, 32'h0);       // no ingress, underruns
    wait_core(40);
    set_slot(0, 20, 1'b1);
    set_slot(13, 20, 1'b1);
    set_slot(26, 20, 1'b1);
    set_slot(5, 37, 1'b1);
    set_slot(6, 37, 1'b1);
    set_slot(20, 22, 1'b1);
    set_slot(21, 22, 1'b1);
    set_slot(33, 28, 1'b1);
    reg_sync();
    traffic.rate[20] = matched_rate(32'h9000_0001, 3);
    traffic.rate[37] = matched_rate(32'h6600_0000, 2);
    traffic.rate[22] = matched_rate(32'hC000_0000, 2);
    traffic.rate[23] = 0.5;
    traffic.burst[20] = 64;
    traffic.burst[37] = 64;
    traffic.burst[22] = 64;
    wait_core(600);

    // Clears and reads while overflows and underruns keep coming
    for (int i = 0; i < 6; i++) begin
      check_events();
      reg_write(ADDR_STATUS, 32'(1 << (i % 4)));
      reg_write(ADDR_OVERFLOWS + 10'(i % 4), next_random());
      wait_core(pick(0, 30));
    end
    traffic.stop(23);

    // Calendar change mid-frame: a slot moves, one is dropped, one is added
    set_slot(13, 37, 1'b1);
    set_slot(26, 20, 1'b0);
    set_slot(27, 22, 1'b1);
    set_slot(33, 28, 1'b0);
    reg_sync();
    traffic.rate[20] = matched_rate(32'h9000_0001, 1);
    traffic.rate[37] = matched_rate(32'h6600_0000, 3);
    traffic.rate[22] = matched_rate(32'hC000_0000, 3);
    wait_core(1500);

    // Flush of client 37, new store map, re-enable with a new stream
    traffic.stop(37);
    set_slot(5, 37, 1'b0);
    set_slot(6, 37, 1'b0);
    set_slot(13, 37, 1'b0);
    reg_write(ADDR_FLUSH, 32'd37);
    reg_write(ADDR_STORE_MAP + 10'd37, {18'd0, 6'd3, 2'd0, 6'd9});
    reg_write(ADDR_NOMINAL + 10'd37, 32'h5555_5555);
    traffic.restart_stream(37);
    wait_core(40);
    set_slot(5, 37, 1'b1);
    set_slot(13, 37, 1'b1);
    set_slot(14, 37, 1'b1);
    reg_sync();
    traffic.rate[37] = matched_rate(32'h5555_5555, 3);
    traffic.burst[37] = 64;
    // Flush of client IDs 40 and above does nothing
    reg_write(ADDR_FLUSH, 32'd40);
    reg_write(ADDR_FLUSH, 32'd63);
    wait_core(2000);
    check(model.first_turn_cycle[37] != NEVER, "flushed client sent nothing after re-enable");
    check_events();
  endtask

  // ==========================================================================
  // Test: integrator windup before traffic
  // ==========================================================================
  // Bytes sent in the saturated-step part: from S = 0 at least those above
  // the fill target, and from S = 2^32 - 1 in 15 turns at most 10 turns of
  // 16 bytes and 5 of 32
  localparam int WINDUP_RISE_BYTES = 480 - 64;
  localparam int WINDUP_FALL_BYTES = 10 * 16 + 5 * 32;

  // With a fill target of 400 bytes the proportional term alone holds S at 0
  // while the store is empty (40000 x 256 x 400 is above N). Without the
  // anti-windup rule IF reaches -2^31 within the idle time, and S then
  // reaches N only at a fill error of 2^31 / (40000 x 256) = 210 bytes,
  // above the 175 bytes that two segments hold over the target.
  task automatic test_windup();
    logic [31:0] data;
    logic [31:0] step;
    step = nominal_step(LINE_BYTES_PER_TURN);
    set_gains(256, 4096, 40000, 4096, 400);
    program_client(29, 0, 2, step, 32'h0);
    program_client(10, 2, 4, step, 32'h3000_0000);
    wait_core(40);
    set_slot(5, 29, 1'b1);
    set_slot(25, 29, 1'b1);
    for (int s = 10; s < 14; s++)
      set_slot(s, 10, 1'b1);
    reg_sync();
    traffic.rate[10] = LINE_BYTES_PER_TURN * 4.0 / real'(SLOTS);
    gmp_period[10]   = 3000;
    gmp_next[10]     = core_cycle + 3000;

    // About 1 ms of enabled slots with an empty store
    wait_core(20000);
    clear_events();
    traffic.rate[29] = LINE_BYTES_PER_TURN * 2.0 / real'(SLOTS);
    gmp_period[29]   = 3000;
    gmp_next[29]     = core_cycle + 3000;
    gmp_mark[29]     = traffic.sent[29];
    wait_core(6000);
    reg_read(ADDR_STATUS, data);
    check(data[0] == 1'b0, $sformatf("overflow after the idle time, STATUS %08h", data));
    expect_count(EVENT_OVERFLOW, 0);
    check(model.bytes_out[29] > 2000, $sformatf("client 29 sent only %0d bytes", model.bytes_out[29]));
    check_events();

    // Integrators at their limits: KI_F at its maximum against the largest
    // fill target drives IF to -2^31 in three refreshes, and a GMP count at
    // its maximum drives IG to 2^31 - 1 in one
    set_gains(0, 65535, 0, 65535, 16383);
    wait_core(200);
    gmp_period[29] = 0;
    gmp_fixed_cycle.push_back(core_cycle + 2);
    gmp_fixed_client.push_back(29);
    gmp_fixed_count.push_back(20'hF_FFFF);
    wait_core(400);

    // Integrator updates against a saturated step. An update is skipped at
    // S = 0 only for a negative increment, and at S = 2^32 - 1 only for a
    // positive one. Both clients hold 480 bytes before their slots come on,
    // and KI_F acts alone.
    program_client(17, 6, 2, 32'h0000_0000, 32'h0);
    program_client(18, 8, 2, 32'hFFFF_FFFF, 32'h0);
    wait_core(40);
    traffic.burst[17] = 480;
    traffic.burst[18] = 480;
    wait_bursts();

    // From S = 0 with the fill above target only IF can raise the step
    set_gains(0, 0, 0, 65535, 64);
    set_slot(15, 17, 1'b1);
    reg_sync();
    wait_core(4000);
    check(model.bytes_out[17] >= WINDUP_RISE_BYTES,
          $sformatf("client 17 sent %0d bytes from a zero step with the fill above target",
                    model.bytes_out[17]));

    // From S = 2^32 - 1 with the fill below target IF takes the step down to
    // N - 2^31 within a few refreshes, about 16 bytes a turn
    set_gains(0, 0, 0, 65535, 16383);
    set_slot(16, 18, 1'b1);
    reg_sync();
    wait_core(15 * SLOTS);
    check(model.bytes_out[18] <= WINDUP_FALL_BYTES,
          $sformatf("client 18 sent %0d bytes in 15 turns from a full step with the fill below target",
                    model.bytes_out[18]));
  endtask

  // ==========================================================================
  // Test: store map past the last segment beside a legal client
  // ==========================================================================
  // Client 1's map runs to segment 83, which breaks base + count <= 40, so
  // its data, its counts and the STATUS bits it raises are undefined. The
  // model is set aside and the bench follows client 0's stream itself.
  localparam int BADMAP_LEGAL_WORDS  = 120;
  localparam int BADMAP_BROKEN_WORDS = 520;

  // Word of client 1's stream that holds the bytes of one turn, or -1
  function automatic int badmap_source(logic [255:0] data, int bytes, int offset, int epoch);
    bit same;
    for (int word = 0; word < BADMAP_BROKEN_WORDS; word++) begin
      same = 1'b1;
      for (int i = 0; i < bytes && offset + i < WORD_BYTES; i++)
        same &= data[8*i +: 8] == stream_byte(1, epoch, longint'(WORD_BYTES * word + offset + i));
      if (same)
        return word;
    end
    return -1;
  endfunction

  task automatic test_badmap();
    longint     expected_total;
    longint     received;
    int         legal_epoch;
    int         broken_epoch;
    int         first_cycle;
    int         bytes;
    int         waited;
    int         bad_word;
    logic [7:0] expected;

    model_checks = 1'b0;
    program_client(0, 0, 16, 32'h8000_0000, 32'h0);
    set_slot(0, 0, 1'b1);
    program_client(1, 20, 63, 32'h0800_0000, 32'h0);
    set_slot(20, 1, 1'b1);
    reg_sync();

    // Full transfers on consecutive cycles, client 0 first
    legal_epoch  = traffic.epoch[0];
    broken_epoch = traffic.epoch[1];
    first_cycle  = core_cycle + 1;
    for (int i = 0; i < BADMAP_LEGAL_WORDS; i++)
      traffic.schedule(first_cycle + i, 0, WORD_BYTES);
    for (int i = 0; i < BADMAP_BROKEN_WORDS; i++)
      traffic.schedule(first_cycle + BADMAP_LEGAL_WORDS + i, 1, WORD_BYTES);

    // Client 0's bytes in order, at 16 a turn
    expected_total = longint'(WORD_BYTES * BADMAP_LEGAL_WORDS);
    received       = 0;
    bad_word       = -1;
    waited         = 0;
    while (received < expected_total && waited < 2 * SLOTS * BADMAP_LEGAL_WORDS + 2000) begin
      @(negedge clk_core);
      waited++;
      if (tx_valid && tx_client > 6'd1)
        model.fail($sformatf("turn of client %0d, which has no slot", tx_client));
      if (!out_valid || out_client != 6'd0)
        continue;
      bytes = $countones(out_mask);
      check(out_mask == low_mask(bytes) && (out_data >> (8 * bytes)) == 0,
            $sformatf("client 0 turn with mask %08h and data %064h", out_mask, out_data));
      for (int i = 0; i < bytes; i++) begin
        expected = stream_byte(0, legal_epoch, received);
        if (out_data[8*i +: 8] != expected && int'(received / WORD_BYTES) != bad_word) begin
          bad_word = int'(received / WORD_BYTES);
          model.fail($sformatf("client 0 word %0d byte %0d is %02h, expected %02h; the turn's bytes are word %0d of client 1",
                               bad_word, received % WORD_BYTES, out_data[8*i +: 8], expected,
                               badmap_source(out_data >> (8 * i), bytes - i, int'(received % WORD_BYTES), broken_epoch)));
        end
        received++;
      end
    end
    check(received == expected_total, $sformatf("client 0 received %0d of %0d bytes", received, expected_total));
    check(traffic.sent[1] == longint'(WORD_BYTES * BADMAP_BROKEN_WORDS), "client 1's transfers were not all sent");
  endtask

  // ==========================================================================
  // Test: scan shift between two stretches of traffic
  // ==========================================================================
  localparam real         SHIFT_PERIOD  = 10.0;
  localparam int          SHIFT_CYCLES  = 400;
  localparam int          SHIFT_CLIENTS = 4;
  localparam logic [31:0] SHIFT_STEP    = 32'hC000_0000;
  localparam logic [31:0] SHIFT_WDATA   = 32'hFFFF_0200;

  bit shift_running = 1'b0;

  // Both clocks end low, and stay low until started again
  task automatic stop_clocks();
    core_clock_on = 1'b0;
    reg_clock_on  = 1'b0;
    #(2.0 * SHIFT_PERIOD);
  endtask

  task automatic start_clocks(real core_ns, real reg_ns);
    core_period   = core_ns;
    core_high     = $floor(core_ns * 500.0) / 1000.0;
    reg_half      = reg_ns / 2.0;
    core_clock_on = 1'b1;
    #(real'(pick(100, 3900)) / 1000.0);
    reg_clock_on  = 1'b1;
  endtask

  // Four clients of ten interleaved slots and one segment each
  task automatic shift_clients();
    for (int c = 0; c < SHIFT_CLIENTS; c++)
      program_client(c, c, 1, SHIFT_STEP, next_random());
    wait_core(40);
    for (int s = 0; s < SLOTS; s++)
      set_slot(s, s % SHIFT_CLIENTS, 1'b1);
    reg_sync();
    for (int c = 0; c < SHIFT_CLIENTS; c++) begin
      traffic.rate[c]  = matched_rate(SHIFT_STEP, SLOTS / SHIFT_CLIENTS);
      traffic.burst[c] = 64;
    end
  endtask

  // Any values on every input but the clocks, resets and scan_en. The write
  // data stays at one value: with the clock gates open in shift, every
  // client's map, step and offset load it, so all clients share two segments
  // at base 0 and a step near 32 bytes, and the store is written and read on
  // most edges.
  task automatic shift_stretch();
    shift_running = 1'b1;
    fork
      while (shift_running) begin
        @(negedge clk_reg);
        if (shift_running) begin
          reg_req   = next_random() % 2 == 0;
          reg_we    = next_random() % 2 == 0;
          reg_addr  = 10'(next_random());
          reg_wdata = SHIFT_WDATA;
        end
      end
    join_none
    repeat (SHIFT_CYCLES) begin
      @(negedge clk_core);
      in_valid   = next_random() % 4 != 0;
      in_client  = 6'(pick(0, SHIFT_CLIENTS - 1));
      in_data    = random_word();
      in_mask    = next_random();
      gmp_valid  = next_random() % 2 == 0;
      gmp_client = 6'(next_random());
      gmp_count  = 20'(next_random());
      scan_in    = 16'(next_random());
    end
    shift_running = 1'b0;
  endtask

  task automatic quiet_inputs();
    in_valid   = 1'b0;
    in_client  = '0;
    in_data    = '0;
    in_mask    = '0;
    gmp_valid  = 1'b0;
    gmp_client = '0;
    gmp_count  = '0;
    scan_in    = '0;
    reg_req    = 1'b0;
    reg_we     = 1'b0;
    reg_addr   = '0;
    reg_wdata  = '0;
  endtask

  task automatic test_shift();
    realtime shift_start;

    // Functional traffic first
    shift_clients();
    wait_core(1000);
    check_events();
    reg_sync();
    wait_core(30);

    // Shift with the design's assertions on
    for (int c = 0; c < CLIENTS; c++)
      traffic.stop(c);
    bench_active = 1'b0;
    stop_clocks();
    scan_en = 1'b1;
    start_clocks(SHIFT_PERIOD, SHIFT_PERIOD);
    shift_start = $realtime;
    shift_stretch();
    stop_clocks();
    $display("scan shift of %0d core cycles at %0.1f ns from %0.1f ns to %0.1f ns", SHIFT_CYCLES, SHIFT_PERIOD,
             shift_start, $realtime);

    // Every register is undefined from here until both resets have reached
    // the logic, so the assertions are held off over that window, as they
    // are by the reset at power-up.
    $assertoff;
    scan_en = 1'b0;
    quiet_inputs();
    start_clocks(functional_period, 4.0);
    assert_core_reset();
    assert_reg_reset();
    wait_reg(10);
    $asserton;
    release_resets();
    bench_active = 1'b1;

    // Reset values, then traffic as after a core reset
    read_all_config(1'b1);
    program_small_set();
    start_small_set();
    traffic.burst[1] = 64;
    traffic.burst[3] = 96;
    wait_core(1500);
    check(model.first_turn_phase[1] == phase_code(32'h0, 32'h0100_0000), "first code after the shift is not the offset's");
    check(model.first_byte[1] == stream_byte(1, traffic.epoch[1], 0), "first byte after the shift is not the first byte in");
    check(model.first_byte_seen[2] && model.first_byte_seen[3], "clients 2 and 3 sent nothing after the shift");
    check_events();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    void'(next_random());
    reg_start = real'(pick(0, 3999)) / 1000.0;

    model          = new(test_name);
    if (!$value$plusargs("trace=%d", model.trace_client))
      model.trace_client = -1;
    trace_registers = $test$plusargs("trace_registers");
    traffic        = new();
    core_cycle     = 0;
    finishing      = 1'b0;
    window_open    = 1'b0;
    latency_client = -1;
    latency_slot   = 0;
    latency_seen   = -1;
    cycle_limit    = 120000;
    foreach (gmp_period[c]) begin
      gmp_period[c] = 0;
      gmp_next[c]   = 0;
      gmp_mark[c]   = 0;
    end
    scan_en      = 1'b0;
    scan_in      = '0;
    rst_core_n   = 1'b0;
    rst_reg_n    = 1'b0;
    reg_req      = 1'b0;
    reg_we       = 1'b0;
    reg_addr     = '0;
    reg_wdata    = '0;
    reg_in_reset = 1'b1;
    reg_quiet    = 1'b0;
    reg_abort    = 1'b0;
    ack_before   = 1'b0;
    req_before   = 1'b0;
    rdata_before = '0;
    in_valid     = 1'b0;
    in_client    = '0;
    in_data      = '0;
    in_mask      = '0;
    gmp_valid    = 1'b0;
    gmp_client   = '0;
    gmp_count    = '0;

    power_up();
    test_go = 1'b1;
  end

  // Each test runs in its own process, which keeps the built code of any one
  // process small.
  bit test_go = 1'b0;

  initial begin
    wait (test_go);
    if (test_name == "workload") begin
      test_workload();
      finish_pass();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "slots") begin
      test_slots();
      finish_pass();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "restart") begin
      test_restart();
      finish_pass();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "underrun") begin
      test_underrun();
      finish_pass();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "bigclient") begin
      cycle_limit = 160000;
      test_bigclient();
      finish_pass();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "steps") begin
      test_steps();
      finish_pass();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "ecc") begin
      test_ecc();
      finish_pass();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "overflow") begin
      test_overflow();
      finish_pass();
    end
  end

  // The bench is held to 12 runs, so the shift test follows the core reset
  // test and the broken map test the register reset test, each after both
  // resets. Either also runs alone by its own name.
  initial begin
    wait (test_go);
    if (test_name == "corereset") begin
      test_corereset();
      reset_both();
      test_shift();
      finish_pass();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "regreset") begin
      test_regreset();
      reset_both();
      test_badmap();
      finish_pass();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "registers") begin
      test_registers();
      finish_pass();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "windup") begin
      test_windup();
      finish_pass();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "badmap") begin
      test_badmap();
      finish_pass();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "shift") begin
      test_shift();
      finish_pass();
    end
  end

  initial begin
    wait (test_go);
    if (!(test_name inside {"workload", "slots", "restart", "underrun", "bigclient", "steps", "ecc", "overflow", "corereset", "regreset", "registers", "windup",
                            "badmap", "shift"}))
      finish_fail($sformatf("unknown test %s", test_name));
  end

endmodule
