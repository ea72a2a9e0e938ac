// ============================================================================
// csb_model_pkg.sv  Reference model of the Kannur-CSB bank
// ============================================================================

package csb_model_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================
  localparam int SLOTS         = 40;
  localparam int CLIENTS       = 40;
  localparam int LATENCY       = 8;
  localparam int WORD_BYTES    = 32;
  localparam int SEGMENT_WORDS = 8;
  localparam int COUNT_MAX     = 16'hFFFF;

  // The ports leave these times open within bounds, in core cycles. A word is
  // on in_data in cycle t_in and must be seen by a turn's T2 in t_in + 8. A
  // new nominal step reaches S within one refresh of the fewest lanes.
  localparam int AVAILABLE_MAX = 8;
  localparam int DECIDE_AFTER  = 14;
  localparam int REFRESH_MAX   = 20;
  localparam int NEVER         = 32'h3FFF_FFFF;

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [9:0] ADDR_CAL         = 10'h000;
  localparam logic [9:0] ADDR_OFFSET      = 10'h040;
  localparam logic [9:0] ADDR_STORE_MAP   = 10'h080;
  localparam logic [9:0] ADDR_NOMINAL     = 10'h0C0;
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

  localparam int EVENT_OVERFLOW      = 0;
  localparam int EVENT_UNDERRUN      = 1;
  localparam int EVENT_CORRECTED     = 2;
  localparam int EVENT_UNCORRECTABLE = 3;

  // Writable bits of a configuration register, zero for every other address
  function automatic logic [31:0] config_mask(logic [9:0] address);
    if (address < 10'h028)                               return 32'h0000_013F;
    if (address >= ADDR_OFFSET && address < 10'h068)     return 32'hFFFF_FFFF;
    if (address >= ADDR_STORE_MAP && address < 10'h0A8)  return 32'h0000_3F3F;
    if (address >= ADDR_NOMINAL && address < 10'h0E8)    return 32'hFFFF_FFFF;
    if (address >= ADDR_GAIN_GP && address <= ADDR_GAIN_FI) return 32'h0000_FFFF;
    if (address == ADDR_FILL_TARGET)                     return 32'h0000_3FFF;
    return 32'h0;
  endfunction

  function automatic bit is_count(logic [9:0] address);
    return address >= ADDR_OVERFLOWS && address <= ADDR_UNCORRECTED;
  endfunction

  // ==========================================================================
  // Turn arithmetic
  // ==========================================================================
  function automatic logic [6:0] phase_code(logic [31:0] accumulator, logic [31:0] offset);
    logic [31:0] phase;
    phase = accumulator + offset;
    return phase[31:25] + {6'd0, phase[24]};
  endfunction

  function automatic int step_bytes(logic [31:0] accumulator, logic [31:0] step);
    logic [27:0] low;
    low = {1'b0, accumulator[26:0]} + {1'b0, step[26:0]};
    return int'(step[31:27]) + int'(low[27]);
  endfunction

  function automatic logic [31:0] low_mask(int bytes);
    return (bytes >= 32) ? 32'hFFFF_FFFF : ((32'd1 << bytes) - 32'd1);
  endfunction

  // ==========================================================================
  // Port values of one core cycle
  // ==========================================================================
  typedef struct packed {
    logic         tx_valid;
    logic [5:0]   tx_client;
    logic [6:0]   tx_phase;
    logic         out_valid;
    logic [5:0]   out_client;
    logic [31:0]  out_mask;
    logic [255:0] out_data;
  } outputs_t;

  function automatic string describe(outputs_t value);
    return $sformatf("tx %0b/%0d/%02h out %0b/%0d/%08h data %064h", value.tx_valid,
                     value.tx_client, value.tx_phase, value.out_valid, value.out_client,
                     value.out_mask, value.out_data);
  endfunction

  // ==========================================================================
  // Store word
  // ==========================================================================
  typedef enum logic [1:0] {
    WORD_PENDING = 2'd0,
    WORD_STORED  = 2'd1,
    WORD_MAYBE   = 2'd2
  } word_state_t;

  typedef struct packed {
    logic [287:0] flips;
    logic [255:0] data;
    int           t_in;
    int           ident;
    word_state_t  state;
  } word_t;

  // ==========================================================================
  // Write history of one configuration register
  // ==========================================================================
  // A write takes effect at a serve edge that the ports do not show, so each
  // write is kept with the window of cycles in which it may have landed.
  class csb_history;
    logic [31:0] base;
    logic [31:0] value[$];
    int          first[$];
    int          last[$];

    function new();
      base = '0;
    endfunction

    function void clear();
      base = '0;
      value.delete();
      first.delete();
      last.delete();
    endfunction

    function void begin_write(logic [31:0] data, int cycle);
      value.push_back(data);
      first.push_back(cycle);
      last.push_back(NEVER);
    endfunction

    function void end_write(int cycle);
      if (last.size() > 0)
        last[last.size() - 1] = cycle;
    endfunction

    function logic [31:0] current();
      return (value.size() > 0) ? value[value.size() - 1] : base;
    endfunction

    // Register contents for a read raised in cycle t
    function logic [31:0] value_at(int t);
      logic [31:0] result;
      result = base;
      foreach (value[i])
        if (first[i] <= t)
          result = value[i];
      return result;
    endfunction

    // Values that a use in cycle t may see, the settled one first
    function int candidates(int t, output logic [3:0][31:0] list);
      logic [31:0] settled;
      int          count;
      settled = base;
      list    = '0;
      foreach (value[i])
        if (last[i] < t)
          settled = value[i];
      list[0] = settled;
      count   = 1;
      foreach (value[i])
        if (first[i] <= t && t <= last[i] && value[i] != settled && count < 4) begin
          list[count] = value[i];
          count++;
        end
      return count;
    endfunction

    function void prune(int t);
      while (value.size() > 0 && last[0] < t - 400) begin
        base = value.pop_front();
        void'(first.pop_front());
        void'(last.pop_front());
      end
    endfunction
  endclass

  // ==========================================================================
  // Event count or status bit
  // ==========================================================================
  // Each event carries the window of cycles in which the block may count it,
  // and each clear its own window, so a read gives a range. Reads are checked
  // some cycles late, so the clears are kept as a list.
  class csb_event_count;
    int tmin[$];
    int tmax[$];
    bit sure[$];
    int ident[$];
    int clear_first[$];
    int clear_last[$];

    function new();
      reset(0);
    endfunction

    function void reset(int t);
      tmin.delete();
      tmax.delete();
      sure.delete();
      ident.delete();
      clear_first.delete();
      clear_last.delete();
      clear_first.push_back(t);
      clear_last.push_back(t);
    endfunction

    function void begin_clear(int t);
      clear_first.push_back(t);
      clear_last.push_back(NEVER);
    endfunction

    function void end_clear(int t);
      int i;
      clear_last[clear_last.size() - 1] = t;
      // Keep the clears of the last few hundred cycles and one before them
      while (clear_first.size() > 1 && clear_last[1] < t - 400) begin
        void'(clear_first.pop_front());
        void'(clear_last.pop_front());
      end
      i = 0;
      while (i < tmax.size()) begin
        if (tmax[i] < clear_first[0]) begin
          tmin.delete(i);
          tmax.delete(i);
          sure.delete(i);
          ident.delete(i);
        end else begin
          i++;
        end
      end
    endfunction

    function void add(int low, int high, bit certain, int id);
      tmin.push_back(low);
      tmax.push_back(high);
      sure.push_back(certain);
      ident.push_back(id);
    endfunction

    function void resolve(int id, bit happened);
      foreach (ident[i])
        if (ident[i] == id) begin
          if (happened) begin
            sure[i] = 1'b1;
          end else begin
            tmin.delete(i);
            tmax.delete(i);
            sure.delete(i);
            ident.delete(i);
          end
          return;
        end
    endfunction

    // Count held at a serve edge within [first, last], after the last clear
    // raised before the read
    function void range(int first, int last, output int low, output int high);
      int from;
      int to;
      from = clear_first[0];
      to   = clear_last[0];
      foreach (clear_first[i])
        if (clear_first[i] <= first) begin
          from = clear_first[i];
          to   = clear_last[i];
        end
      low  = 0;
      high = 0;
      foreach (tmin[i]) begin
        if (sure[i] && tmin[i] >= to && tmax[i] < first)
          low++;
        if (tmax[i] >= from && tmin[i] <= last)
          high++;
      end
      if (low > COUNT_MAX)
        low = COUNT_MAX;
      if (high > COUNT_MAX)
        high = COUNT_MAX;
    endfunction
  endclass

  // ==========================================================================
  // Bank model
  // ==========================================================================
  typedef enum int {
    RESTART_CLEAR  = 0,
    RESTART_SET    = 1,
    RESTART_WINDOW = 2
  } restart_state_t;

  class csb_model;

    // ------------------------------------------------------------------------
    // Run state
    // ------------------------------------------------------------------------
    string       name;
    int          trace_client;
    int          errors;
    int          error_limit;
    bit          started;
    bit          in_reset;
    bit          wiped;
    int          reset_cycle;
    int          base;
    int          accept_from;
    int          now;
    int          next_ident;

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------
    csb_history     settings[1024];
    logic [31:0]    ecc_test;
    bit             ecc_armed;
    bit             loop_seen;
    bit             loop_clean[CLIENTS];
    csb_event_count counts[4];
    csb_event_count status[4];

    // Steps that the bench computes from its own rate-loop arithmetic
    bit             given_steps;
    csb_history     given_step[CLIENTS];

    // ------------------------------------------------------------------------
    // Client state
    // ------------------------------------------------------------------------
    logic [255:0]   packer_data[CLIENTS];
    int             packer_count[CLIENTS];
    // Arrays of queues have 64 entries: Verilator 5.046 loses the contents of
    // a queue pushed through a bounds-checked index of a 40-entry array.
    word_t          fifo[64][$];
    int             read_cycles[64][$];
    logic [255:0]   leftover[CLIENTS];
    int             left[CLIENTS];
    logic [31:0]    accumulator[CLIENTS];
    logic [31:0]    alternatives[64][$];
    bit             context_valid[CLIENTS];
    bit             position_known[CLIENTS];
    int             position[CLIENTS];
    restart_state_t restart_state[CLIENTS];
    int             restart_first[CLIENTS];
    int             restart_last[CLIENTS];

    // ------------------------------------------------------------------------
    // Statistics
    // ------------------------------------------------------------------------
    longint bytes_in[CLIENTS];
    longint bytes_out[CLIENTS];
    longint bytes_dropped[CLIENTS];
    int     turns[CLIENTS];
    int     underruns[CLIENTS];
    int     restarts[CLIENTS];
    int     takes[CLIENTS];
    int     ambiguous_turns;
    int     first_turn_cycle[CLIENTS];
    logic [6:0] first_turn_phase[CLIENTS];
    logic [7:0] first_byte[CLIENTS];
    bit     first_byte_seen[CLIENTS];

    function new(string label);
      name        = label;
      trace_client = -1;
      errors      = 0;
      error_limit = 10;
      started     = 1'b0;
      in_reset    = 1'b0;
      wiped       = 1'b1;
      base        = NEVER;
      accept_from = NEVER;
      reset_cycle = 0;
      now         = 0;
      next_ident  = 1;
      for (int address = 0; address < 1024; address++)
        if (config_mask(10'(address)) != 0)
          settings[address] = new();
      for (int kind = 0; kind < 4; kind++) begin
        counts[kind] = new();
        status[kind] = new();
      end
      for (int c = 0; c < CLIENTS; c++)
        given_step[c] = new();
      wipe(0);
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= error_limit)
        $display("ERROR %s cycle %0d: %s", name, now, message);
    endfunction

    // ========================================================================
    // Reset
    // ========================================================================
    function void wipe(int t);
      for (int address = 0; address < 1024; address++)
        if (settings[address] != null)
          settings[address].clear();
      ecc_test    = '0;
      ecc_armed   = 1'b0;
      loop_seen   = 1'b0;
      given_steps = 1'b0;
      for (int kind = 0; kind < 4; kind++) begin
        counts[kind].reset(t);
        status[kind].reset(t);
      end
      for (int c = 0; c < CLIENTS; c++) begin
        given_step[c].clear();
        packer_data[c]      = '0;
        packer_count[c]     = 0;
        fifo[c].delete();
        read_cycles[c].delete();
        leftover[c]         = '0;
        left[c]             = 0;
        accumulator[c]      = '0;
        alternatives[c].delete();
        context_valid[c]    = 1'b0;
        position_known[c]   = 1'b0;
        position[c]         = 0;
        restart_state[c]    = RESTART_CLEAR;
        loop_clean[c]       = 1'b1;
        first_turn_cycle[c] = NEVER;
        first_byte_seen[c]  = 1'b0;
      end
      wiped = 1'b1;
    endfunction

    // rst_core_n driven low during cycle t
    function void core_reset_assert(int t);
      started     = 1'b1;
      in_reset    = 1'b1;
      wiped       = 1'b0;
      reset_cycle = t;
      accept_from = NEVER;
    endfunction

    // rst_core_n driven high during cycle t: e0 is the edge that ends cycle t
    function void core_reset_release(int t);
      if (!wiped)
        wipe(t);
      base        = t + 4;
      accept_from = t + 4;
    endfunction

    function int slot_of(int t0);
      return (t0 - base) % SLOTS;
    endfunction

    // ========================================================================
    // Register port
    // ========================================================================
    function bit gains_zero();
      for (int address = ADDR_GAIN_GP; address <= ADDR_GAIN_FI; address++)
        if (settings[address].current() != 0)
          return 1'b0;
      return 1'b1;
    endfunction

    function bit loop_mode(int c);
      return loop_seen && !loop_clean[c] && !given_steps;
    endfunction

    function void reg_write_begin(logic [9:0] address, logic [31:0] data, int t);
      logic [31:0] mask;
      int          c;
      mask = config_mask(address);
      c    = int'(data[5:0]);
      if (mask != 0) begin
        settings[address].begin_write(data & mask, t);
        if (address >= ADDR_GAIN_GP && address <= ADDR_GAIN_FI && (data & mask) != 0) begin
          loop_seen = 1'b1;
          for (int client = 0; client < CLIENTS; client++)
            loop_clean[client] = 1'b0;
        end
      end else if (address == ADDR_ECC_TEST) begin
        ecc_test  = data & 32'hC1FF_01FF;
        ecc_armed = data[31];
      end else if (address == ADDR_STATUS) begin
        for (int bit_index = 0; bit_index < 4; bit_index++)
          if (data[bit_index])
            status[bit_index].begin_clear(t);
      end else if (is_count(address)) begin
        counts[int'(address - ADDR_OVERFLOWS)].begin_clear(t);
      end else if (address == ADDR_RESTART && c < CLIENTS) begin
        if (restart_state[c] != RESTART_CLEAR)
          fail($sformatf("bench wrote RESTART of client %0d while its flag may be set", c));
        restart_state[c] = RESTART_WINDOW;
        restart_first[c] = t;
        restart_last[c]  = NEVER;
      end
    endfunction

    function void reg_write_end(logic [9:0] address, logic [31:0] data, int t);
      int c;
      c = int'(data[5:0]);
      if (config_mask(address) != 0) begin
        if (address >= ADDR_NOMINAL && address < 10'h0E8)
          settings[address].end_write(t + REFRESH_MAX + 4);
        else
          settings[address].end_write(t);
      end else if (address == ADDR_STATUS) begin
        for (int bit_index = 0; bit_index < 4; bit_index++)
          if (data[bit_index])
            status[bit_index].end_clear(t);
      end else if (is_count(address)) begin
        counts[int'(address - ADDR_OVERFLOWS)].end_clear(t);
      end else if (address == ADDR_RESTART && c < CLIENTS) begin
        restart_last[c] = t;
      end else if (address == ADDR_FLUSH && c < CLIENTS) begin
        flush(c);
      end
    endfunction

    // The bench orders a flush after the client's slots and ingress have stopped
    function void flush(int c);
      foreach (fifo[c][i])
        if (fifo[c][i].state != WORD_STORED)
          resolve_overflow(fifo[c][i].ident, 1'b0);
      packer_count[c]   = 0;
      fifo[c].delete();
      read_cycles[c].delete();
      left[c]           = 0;
      alternatives[c].delete();
      context_valid[c]  = 1'b0;
      position_known[c] = 1'b0;
      restart_state[c]  = RESTART_CLEAR;
      loop_clean[c]     = gains_zero();
      first_turn_cycle[c] = NEVER;
      first_byte_seen[c]  = 1'b0;
    endfunction

    // Value of a plain register as the bench sets it after an outcome it decided
    function void force_config(logic [9:0] address, logic [31:0] data);
      settings[address].clear();
      settings[address].base = data & config_mask(address);
    endfunction

    // Expected read data; returns 1 when the value is acceptable
    function bit read_check(logic [9:0] address, logic [31:0] data, int t_req, int t_ack);
      logic [31:0]      mask;
      int               low;
      int               high;
      logic [31:0]      must;
      logic [31:0]      may;
      mask = config_mask(address);
      if (mask != 0) begin
        must = settings[address].value_at(t_req);
        if (data == must)
          return 1'b1;
        fail($sformatf("read of 0x%03h gave %08h, expected %08h", address, data, must));
        return 1'b0;
      end
      if (address == ADDR_ECC_TEST) begin
        if (data != ecc_test) begin
          fail($sformatf("read of ECC_TEST gave %08h, expected %08h", data, ecc_test));
          return 1'b0;
        end
        return 1'b1;
      end
      if (address == ADDR_STATUS) begin
        must = '0;
        may  = '0;
        for (int bit_index = 0; bit_index < 4; bit_index++) begin
          status[bit_index].range(t_req, t_ack, low, high);
          must[bit_index] = (low > 0);
          may[bit_index]  = (high > 0);
        end
        if ((data & ~may) != 0 || (data & must) != must) begin
          fail($sformatf("read of STATUS gave %08h, expected bits %04b set and no bits outside %04b",
                         data, must[3:0], may[3:0]));
          return 1'b0;
        end
        return 1'b1;
      end
      if (is_count(address)) begin
        counts[int'(address - ADDR_OVERFLOWS)].range(t_req, t_ack, low, high);
        if (data > 32'(high) || data < 32'(low)) begin
          fail($sformatf("read of count 0x%03h gave %0d, expected %0d to %0d", address, data, low, high));
          return 1'b0;
        end
        return 1'b1;
      end
      if (data != 0) begin
        fail($sformatf("read of 0x%03h gave %08h, expected zero", address, data));
        return 1'b0;
      end
      return 1'b1;
    endfunction

    function logic [31:0] register_value(logic [9:0] address);
      if (config_mask(address) != 0)
        return settings[address].current();
      if (address == ADDR_ECC_TEST)
        return ecc_test;
      return '0;
    endfunction

    function void count_range(int kind, output int low, output int high);
      counts[kind].range(now, now, low, high);
    endfunction

    // ========================================================================
    // Events
    // ========================================================================
    function void add_event(int kind, int low, int high, bit certain, int id);
      counts[kind].add(low, high, certain, id);
      status[kind].add(low, high, certain, id);
    endfunction

    function void resolve_overflow(int id, bit happened);
      counts[EVENT_OVERFLOW].resolve(id, happened);
      status[EVENT_OVERFLOW].resolve(id, happened);
    endfunction

    // ========================================================================
    // Ingress packer
    // ========================================================================
    function void ingress(int t, bit valid, logic [5:0] client, logic [255:0] data, logic [31:0] mask);
      int c;
      now = t;
      if (!valid || t < accept_from || client >= CLIENTS)
        return;
      c = int'(client);
      for (int lane = 0; lane < WORD_BYTES; lane++)
        if (mask[lane]) begin
          packer_data[c][8*packer_count[c] +: 8] = data[8*lane +: 8];
          packer_count[c]++;
          bytes_in[c]++;
          if (packer_count[c] == WORD_BYTES) begin
            complete_word(c, t, packer_data[c]);
            packer_count[c] = 0;
            packer_data[c]  = '0;
          end
        end
    endfunction

    function void complete_word(int c, int t, logic [255:0] data);
      word_t word;
      int    capacity;
      word.data  = data;
      word.flips = '0;
      word.t_in  = t;
      word.ident = next_ident++;
      word.state = WORD_PENDING;
      capacity   = capacity_of(c);
      if (capacity == 0) begin
        add_event(EVENT_OVERFLOW, t + 1, t + AVAILABLE_MAX + 1, 1'b1, word.ident);
        bytes_dropped[c] += WORD_BYTES;
        return;
      end
      if (ecc_armed) begin
        word.flips[ecc_test[8:0]] = 1'b1;
        if (ecc_test[30])
          word.flips[ecc_test[24:16]] = ~word.flips[ecc_test[24:16]];
        ecc_armed    = 1'b0;
        ecc_test[31] = 1'b0;
      end
      add_event(EVENT_OVERFLOW, t + 1, t + AVAILABLE_MAX + 1, 1'b0, word.ident);
      fifo[c].push_back(word);
      if (c == trace_client)
        $display("trace cycle %0d: client %0d word %0d complete, %0d words queued", t, c, word.ident,
                 fifo[c].size());
    endfunction

    function int capacity_of(int c);
      logic [31:0] entry;
      entry = settings[ADDR_STORE_MAP + c].current();
      return SEGMENT_WORDS * int'(entry[13:8]);
    endfunction

    // Words in the client's store at cycle x as the packer's full test sees it
    function int occupancy(int c, int index, int x, bit count_maybe);
      int words;
      words = 0;
      for (int i = 0; i < index; i++)
        if (fifo[c][i].state == WORD_STORED || count_maybe)
          words++;
      foreach (read_cycles[c][i])
        if (read_cycles[c][i] >= x)
          words++;
      return words;
    endfunction

    function void decide_words(int c, int t);
      int capacity;
      int i;
      capacity = capacity_of(c);
      i = 0;
      while (i < fifo[c].size()) begin
        if (fifo[c][i].state == WORD_PENDING && t >= fifo[c][i].t_in + DECIDE_AFTER) begin
          if (occupancy(c, i, fifo[c][i].t_in + AVAILABLE_MAX, 1'b0) >= capacity) begin
            resolve_overflow(fifo[c][i].ident, 1'b1);
            bytes_dropped[c] += WORD_BYTES;
            fifo[c].delete(i);
            continue;
          end
          if (occupancy(c, i, fifo[c][i].t_in + 1, 1'b1) < capacity) begin
            fifo[c][i].state = WORD_STORED;
            resolve_overflow(fifo[c][i].ident, 1'b0);
          end else begin
            fifo[c][i].state = WORD_MAYBE;
          end
        end
        i++;
      end
      while (read_cycles[c].size() > 0 && read_cycles[c][0] < t - 64)
        void'(read_cycles[c].pop_front());
    endfunction

    // Overflow outcome learnt from the count register
    function void settle_maybe(int c, bit dropped);
      foreach (fifo[c][i])
        if (fifo[c][i].state != WORD_STORED) begin
          resolve_overflow(fifo[c][i].ident, dropped);
          if (dropped) begin
            bytes_dropped[c] += WORD_BYTES;
            fifo[c].delete(i);
          end else begin
            fifo[c][i].state = WORD_STORED;
          end
          return;
        end
    endfunction

    function int maybe_words(int c);
      int words;
      words = 0;
      foreach (fifo[c][i])
        if (fifo[c][i].state != WORD_STORED)
          words++;
      return words;
    endfunction

    function void tick(int t);
      now = t;
      for (int c = 0; c < CLIENTS; c++)
        if (fifo[c].size() > 0)
          decide_words(c, t);
      if (t % 256 == 0)
        for (int address = 0; address < 1024; address++)
          if (settings[address] != null)
            settings[address].prune(t);
    endfunction

    // ========================================================================
    // Word read with SEC-DED
    // ========================================================================
    function logic [255:0] delivered(word_t word, output bit corrected, output bit uncorrectable);
      logic [255:0] data;
      int           errors_in_quarter;
      data          = word.data;
      corrected     = 1'b0;
      uncorrectable = 1'b0;
      for (int q = 0; q < 4; q++) begin
        errors_in_quarter = $countones(word.flips[64*q +: 64]) + $countones(word.flips[256 + 8*q +: 8]);
        if (errors_in_quarter == 1)
          corrected = 1'b1;
        else if (errors_in_quarter >= 2) begin
          uncorrectable = 1'b1;
          data[64*q +: 64] = data[64*q +: 64] ^ word.flips[64*q +: 64];
        end
      end
      if (uncorrectable)
        corrected = 1'b0;
      return data;
    endfunction

    // ========================================================================
    // Output check of one core cycle
    // ========================================================================
    function void check_cycle(int t, outputs_t seen);
      now = t;
      if (!started)
        return;
      if (in_reset && !wiped) begin
        // Turns in flight may still leave until the reset reaches the outputs
        if (t - LATENCY >= base && base != NEVER)
          process_turn(t - LATENCY, seen, 1'b1);
        if (t >= reset_cycle + 3)
          wipe(t);
        return;
      end
      if (base == NEVER || t - LATENCY < base) begin
        if (seen != '0 && t >= reset_cycle + 4)
          fail($sformatf("outputs not zero while the core is in reset: %s", describe(seen)));
        return;
      end
      in_reset = 1'b0;
      process_turn(t - LATENCY, seen, 1'b0);
    endfunction

    // Client of a turn, from the calendar entries that its lookup may see
    function void process_turn(int t0, outputs_t seen, bit allow_zero);
      logic [3:0][31:0] entries;
      int               count;
      int               chosen;
      int               slot;
      bit               enabled;
      int               c;
      slot   = slot_of(t0);
      count  = settings[ADDR_CAL + slot].candidates(t0 - 1, entries);
      chosen = 0;
      for (int i = 0; i < count; i++) begin
        enabled = entries[i][8] && entries[i][5:0] < CLIENTS;
        if ((!enabled && !seen.tx_valid) || (enabled && seen.tx_valid && seen.tx_client == entries[i][5:0])) begin
          chosen = i;
          break;
        end
      end
      if (count > 1)
        ambiguous_turns++;
      enabled = entries[chosen][8] && entries[chosen][5:0] < CLIENTS;
      if (!enabled) begin
        if (seen != '0)
          fail($sformatf("slot %0d has no turn but outputs are %s", slot, describe(seen)));
        return;
      end
      if (allow_zero && seen == '0)
        return;
      c = int'(entries[chosen][5:0]);
      if (loop_mode(c))
        loop_turn(c, t0, slot, seen);
      else
        exact_turn(c, t0, slot, seen);
    endfunction

    // ------------------------------------------------------------------------
    // Turn helpers
    // ------------------------------------------------------------------------
    function int restart_options(int c, int t1, output bit [1:0] options);
      options = '0;
      case (restart_state[c])
        RESTART_SET: begin
          options[0] = 1'b1;
          return 1;
        end
        RESTART_WINDOW: begin
          if (t1 < restart_first[c])
            return 1;
          if (t1 > restart_last[c]) begin
            options[0] = 1'b1;
            return 1;
          end
          options[0] = 1'b0;
          options[1] = 1'b1;
          return 2;
        end
        default: return 1;
      endcase
    endfunction

    // A word is surely there for a turn when it left in_data 8 cycles before T2
    function bit must_take(int c, int t0);
      foreach (fifo[c][i])
        if (fifo[c][i].state == WORD_STORED && fifo[c][i].t_in + AVAILABLE_MAX <= t0 + 2)
          return 1'b1;
      return 1'b0;
    endfunction

    function bit may_take(int c, int t0);
      foreach (fifo[c][i])
        if (fifo[c][i].t_in <= t0 + 1)
          return 1'b1;
      return 1'b0;
    endfunction

    // Store words that the taken word may be, when those ahead may be dropped
    function int word_options(int c, int t0);
      int count;
      count = 0;
      foreach (fifo[c][i]) begin
        if (fifo[c][i].t_in > t0 + 1)
          break;
        count++;
        if (fifo[c][i].state == WORD_STORED)
          break;
      end
      return count;
    endfunction

    function outputs_t build(int c, int m, int l, bit take, logic [255:0] word_data,
                             logic [6:0] code);
      outputs_t result;
      result           = '0;
      result.tx_valid  = 1'b1;
      result.tx_client = 6'(c);
      result.tx_phase  = code;
      if (m > 0) begin
        result.out_valid  = 1'b1;
        result.out_client = 6'(c);
        result.out_mask   = low_mask(m);
        for (int j = 0; j < m; j++)
          if (j < l)
            result.out_data[8*j +: 8] = leftover[c][8*(WORD_BYTES - l + j) +: 8];
          else
            result.out_data[8*j +: 8] = word_data[8*(j - l) +: 8];
      end
      return result;
    endfunction

    // Effects of a turn's choice on the client's state
    function void commit(int c, int t0, bit restart, int l, int m, bit take, int word_index,
                         logic [255:0] word_data, bit corrected, bit uncorrectable,
                         bit underrun, bit underrun_sure);
      if (restart) begin
        restart_state[c] = RESTART_CLEAR;
        restarts[c]++;
      end
      if (take) begin
        for (int i = 0; i < word_index; i++) begin
          resolve_overflow(fifo[c][0].ident, 1'b1);
          bytes_dropped[c] += WORD_BYTES;
          void'(fifo[c].pop_front());
        end
        if (fifo[c][0].state != WORD_STORED)
          resolve_overflow(fifo[c][0].ident, 1'b0);
        void'(fifo[c].pop_front());
        read_cycles[c].push_back(t0 + 3);
        if (corrected)
          add_event(EVENT_CORRECTED, t0 + 2, t0 + 8, 1'b1, 0);
        if (uncorrectable)
          add_event(EVENT_UNCORRECTABLE, t0 + 2, t0 + 8, 1'b1, 0);
        leftover[c] = word_data;
        left[c]     = l + WORD_BYTES - m;
        takes[c]++;
      end else begin
        left[c] = l - m;
      end
      if (underrun) begin
        add_event(EVENT_UNDERRUN, t0 + 1, t0 + 6, underrun_sure, 0);
        if (underrun_sure)
          underruns[c]++;
      end
      context_valid[c] = 1'b1;
      bytes_out[c] += m;
      turns[c]++;
    endfunction

    function void trace_turn(int c, int t0, int l, outputs_t seen);
      if (c == trace_client)
        $display("trace cycle %0d: client %0d turn T0 %0d slot %0d L %0d words %0d must %0b may %0b A %08h seen %s",
                 now, c, t0, slot_of(t0), l, fifo[c].size(), must_take(c, t0), may_take(c, t0),
                 accumulator[c], describe(seen));
    endfunction

    function void note_first(int c, int t0, outputs_t seen);
      if (first_turn_cycle[c] == NEVER) begin
        first_turn_cycle[c] = t0;
        first_turn_phase[c] = seen.tx_phase;
      end
      if (!first_byte_seen[c] && seen.out_valid) begin
        first_byte_seen[c] = 1'b1;
        first_byte[c]      = seen.out_data[7:0];
      end
    endfunction

    // ------------------------------------------------------------------------
    // Turn with a known step: every field is exact
    // ------------------------------------------------------------------------
    // A step or restart that may have landed either side of a turn can leave
    // two accumulators that give the same outputs. Both are kept until a later
    // phase code tells them apart.
    function void exact_turn(int c, int t0, int slot, outputs_t seen);
      bit [1:0]         restart_list;
      logic [3:0][31:0] offsets;
      logic [3:0][31:0] steps;
      logic [31:0]      hypotheses[$];
      logic [31:0]      next_accumulators[$];
      int               restart_count;
      int               offset_count;
      int               step_count;
      int               word_count;
      int               l;
      bit               must;
      bit               may;
      outputs_t         expected;
      outputs_t         preferred;
      bit               found;
      bit               have_preferred;
      logic [31:0]      a_used;
      logic [31:0]      a_next;
      int               k;
      logic [6:0]       code;
      logic [255:0]     data;
      bit               corrected;
      bit               uncorrectable;
      bit               best_restart;
      logic [31:0]      best_step;
      logic [31:0]      best_a;
      int               best_m;
      bit               best_take;
      int               best_word;
      logic [255:0]     best_data;
      bit               best_corrected;
      bit               best_uncorrectable;
      bit               best_underrun;
      int               option_count;
      bit [1:0]         option_take;
      bit [1:0]         option_under;
      int               option_m[2];
      bit               known;

      restart_count = restart_options(c, t0 + 1, restart_list);
      offset_count  = settings[ADDR_OFFSET + c].candidates(t0 + 1, offsets);
      if (given_steps)
        step_count = given_step[c].candidates(t0 + 1, steps);
      else
        step_count = settings[ADDR_NOMINAL + c].candidates(t0 + 1, steps);
      l             = context_valid[c] ? left[c] : 0;
      must          = must_take(c, t0);
      may           = may_take(c, t0);
      word_count    = word_options(c, t0);
      found          = 1'b0;
      have_preferred = 1'b0;
      if (restart_count > 1 || offset_count > 1 || step_count > 1 || alternatives[c].size() > 0)
        ambiguous_turns++;
      trace_turn(c, t0, l, seen);
      hypotheses.push_back(accumulator[c]);
      foreach (alternatives[c][i])
        hypotheses.push_back(alternatives[c][i]);

      foreach (hypotheses[h])
      for (int r = 0; r < restart_count; r++)
        for (int s = 0; s < step_count; s++)
          for (int o = 0; o < offset_count; o++) begin
            a_used = (restart_list[r] || !context_valid[c]) ? 32'h0 : hypotheses[h];
            k      = step_bytes(a_used, steps[s]);
            code   = phase_code(a_used, offsets[o]);
            option_count = 1;
            option_take  = 2'b00;
            option_under = 2'b00;
            option_m[0]  = k;
            if (k > l) begin
              if (must) begin
                option_take[0] = 1'b1;
              end else if (may) begin
                option_count    = 2;
                option_take[0]  = 1'b1;
                option_under[1] = 1'b1;
                option_m[1]     = l;
              end else begin
                option_under[0] = 1'b1;
                option_m[0]     = l;
              end
            end
            for (int option = 0; option < option_count; option++) begin
              bit take;
              bit underrun;
              int m;
              take     = option_take[option];
              underrun = option_under[option];
              m        = option_m[option];
              for (int w = 0; w < (take ? word_count : 1); w++) begin
                data          = '0;
                corrected     = 1'b0;
                uncorrectable = 1'b0;
                if (take)
                  data = delivered(fifo[c][w], corrected, uncorrectable);
                expected = build(c, m, l, take, data, code);
                if (found) begin
                  // Further matches with the same effects only add accumulators
                  if (expected == seen && restart_list[r] == best_restart && m == best_m &&
                      take == best_take && w == best_word) begin
                    a_next = a_used + steps[s];
                    known  = 1'b0;
                    foreach (next_accumulators[i])
                      if (next_accumulators[i] == a_next)
                        known = 1'b1;
                    if (!known)
                      next_accumulators.push_back(a_next);
                  end
                  continue;
                end
                if (!have_preferred || expected == seen) begin
                  have_preferred     = 1'b1;
                  preferred          = expected;
                  best_restart       = restart_list[r];
                  best_step          = steps[s];
                  best_a             = a_used;
                  best_m             = m;
                  best_take          = take;
                  best_word          = w;
                  best_data          = data;
                  best_corrected     = corrected;
                  best_uncorrectable = uncorrectable;
                  best_underrun      = underrun;
                end
                if (expected == seen) begin
                  found = 1'b1;
                  next_accumulators.push_back(a_used + steps[s]);
                end
              end
            end
          end

      if (!found)
        fail($sformatf("slot %0d client %0d turn at T0 %0d (A %08h S %08h L %0d k %0d)\n  expected %s\n  seen     %s",
                       slot, c, t0, best_a, best_step, l, step_bytes(best_a, best_step),
                       describe(preferred), describe(seen)));
      if (next_accumulators.size() > 16)
        fail($sformatf("client %0d has %0d possible accumulators", c, next_accumulators.size()));
      if (c == trace_client)
        $display("trace cycle %0d: client %0d step %08h, %0d accumulators", now, c, best_step,
                 next_accumulators.size());
      note_first(c, t0, seen);
      accumulator[c] = found ? next_accumulators[0] : best_a + best_step;
      alternatives[c].delete();
      for (int i = 1; i < next_accumulators.size() && i < 16; i++)
        alternatives[c].push_back(next_accumulators[i]);

      // Byte position for the turns that follow if the rate loop takes over
      position[c]       = int'(accumulator[c][31:27]);
      position_known[c] = 1'b1;
      foreach (alternatives[c][i])
        if (alternatives[c][i][31:27] != accumulator[c][31:27])
          position_known[c] = 1'b0;
      commit(c, t0, best_restart, l, best_m, best_take, best_word, best_data, best_corrected,
             best_uncorrectable, best_underrun, 1'b1);
    endfunction

    // ------------------------------------------------------------------------
    // Turn while the rate loop steers the step: the bytes are exact, k is
    // taken from the outputs and the code is held to the byte position
    // ------------------------------------------------------------------------
    function void loop_turn(int c, int t0, int slot, outputs_t seen);
      bit [1:0]         restart_list;
      logic [3:0][31:0] offsets;
      int               restart_count;
      int               offset_count;
      int               l;
      int               m;
      bit               must;
      bit               may;
      bit               take;
      int               word_count;
      bit               restart;
      bit               known_zero;
      logic [6:0]       low_code;
      bit               phase_ok;
      outputs_t         expected;
      logic [255:0]     data;
      bit               corrected;
      bit               uncorrectable;
      int               chosen;
      bit               k_known;

      restart_count = restart_options(c, t0 + 1, restart_list);
      offset_count  = settings[ADDR_OFFSET + c].candidates(t0 + 1, offsets);
      l             = context_valid[c] ? left[c] : 0;
      must          = must_take(c, t0);
      may           = may_take(c, t0);
      word_count    = word_options(c, t0);

      trace_turn(c, t0, l, seen);
      m = seen.out_valid ? $countones(seen.out_mask) : 0;
      if (m > l + WORD_BYTES) begin
        fail($sformatf("slot %0d client %0d sent %0d bytes with %0d left", slot, c, m, l));
        m = l;
      end
      take = (m > l);
      if (take && !may) begin
        fail($sformatf("slot %0d client %0d sent %0d bytes with %0d left and no word stored",
                       slot, c, m, l));
        take = 1'b0;
        m    = l;
      end

      // Restart: the code of A = 0 tells whether the flag was sampled
      restart = restart_list[0];
      if (restart_count > 1) begin
        restart = 1'b0;
        for (int o = 0; o < offset_count; o++)
          if (seen.tx_phase == phase_code(32'h0, offsets[o]))
            restart = 1'b1;
      end
      known_zero = restart || !context_valid[c];

      phase_ok = 1'b0;
      for (int o = 0; o < offset_count; o++) begin
        if (known_zero) begin
          if (seen.tx_phase == phase_code(32'h0, offsets[o]))
            phase_ok = 1'b1;
        end else if (position_known[c]) begin
          low_code = phase_code({5'(position[c]), 27'd0}, offsets[o]);
          if (7'(seen.tx_phase - low_code) <= 7'd4)
            phase_ok = 1'b1;
        end else begin
          phase_ok = 1'b1;
        end
      end

      // Bytes: the taken word is the first that the stream matches
      chosen        = 0;
      data          = '0;
      corrected     = 1'b0;
      uncorrectable = 1'b0;
      expected      = build(c, m, l, 1'b0, data, seen.tx_phase);
      if (take) begin
        for (int w = 0; w < word_count; w++) begin
          bit fixed;
          bit broken;
          logic [255:0] candidate;
          candidate = delivered(fifo[c][w], fixed, broken);
          expected  = build(c, m, l, 1'b1, candidate, seen.tx_phase);
          if (w == 0 || expected == seen) begin
            chosen        = w;
            data          = candidate;
            corrected     = fixed;
            uncorrectable = broken;
          end
          if (expected == seen)
            break;
        end
        expected = build(c, m, l, 1'b1, data, seen.tx_phase);
      end

      if (!phase_ok)
        fail($sformatf("slot %0d client %0d turn at T0 %0d: phase code %02h does not fit byte position %0d",
                       slot, c, t0, seen.tx_phase, position[c]));
      if (expected != seen)
        fail($sformatf("slot %0d client %0d turn at T0 %0d (L %0d, %0d bytes sent)\n  expected %s\n  seen     %s",
                       slot, c, t0, l, m, describe(expected), describe(seen)));

      // Byte position: k is known unless the turn may have underrun
      k_known = (m != l) || must;
      if (known_zero)
        position[c] = 0;
      if (k_known && (known_zero || position_known[c])) begin
        position[c]       = (position[c] + m) % WORD_BYTES;
        position_known[c] = 1'b1;
      end else begin
        position_known[c] = 1'b0;
      end
      note_first(c, t0, seen);
      commit(c, t0, restart, l, m, take, chosen, data, corrected, uncorrectable,
             !k_known, 1'b0);
    endfunction

  endclass

endpackage
