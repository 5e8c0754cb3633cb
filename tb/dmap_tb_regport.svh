// Register port run

  // Reset values and decoding
  task automatic regport_before_set_up();
    logic [15:0] value;
    logic [7:0] address;
    logic [7:0] writable [11];
    logic [15:0] field [11];
    logic [15:0] reset_value [11];
    logic [15:0] window_value;
    logic [15:0] patterns [3];
    int unlisted;

    note("regport: reset values");
    reg_read(ADDR_STATUS, value);
    if ((value & 16'hFFFC) != 16'h0000)
      fail($sformatf("STATUS reads 0x%04h after reset, expected 0 apart from init_done and sweep_busy", value));
    if (!value[STATUS_INIT_DONE] && value[7:4] != 4'h0)
      fail("a lane is aligned before init_done");
    reg_check(ADDR_ID, {8'hD0, 4'h0, 4'(codewords_per_cycle)}, 16'hFF0F, "ID");
    writable = '{ADDR_CONTROL, ADDR_WINDOW, ADDR_LLR_SHIFT, ADDR_UPDATE_INTERVAL, ADDR_WEIGHT_INIT,
                 ADDR_TABLE_SELECT, ADDR_TABLE_ADDR, ADDR_TABLE_DATA0, ADDR_TABLE_DATA0 + 8'd1,
                 ADDR_TABLE_DATA0 + 8'd2, ADDR_TABLE_DATA0 + 8'd3};
    field = '{16'h0001, 16'hFFFF, 16'h000F, 16'hFFFF, 16'hFFFF, 16'h0007, 16'h00FF, 16'hFFFF, 16'hFFFF,
              16'hFFFF, 16'hFFFF};
    window_value = window_reset_value();
    reset_value = '{16'h0000, window_value, 16'h0004, 16'h0000, 16'h0100, 16'h0000, 16'h0000, 16'h0000, 16'h0000,
                    16'h0000, 16'h0000};
    foreach (writable[i])
      reg_check(writable[i], reset_value[i], 16'hFFFF, "reset value");
    for (address = ADDR_OVERFLOW_COUNT0; address <= ADDR_LLR_LATENCY; address++)
      reg_check(address, 16'h0000, 16'hFFFF, "reset value");
    wait_init_done(core_release_ns, "regport");

    // Write and read back
    note("regport: read and write");
    patterns = '{16'h5A5A, 16'hA5A5, 16'hFFFF};
    foreach (writable[i]) begin
      foreach (patterns[j]) begin
        reg_write(writable[i], patterns[j] & field[i]);
        reg_check(writable[i], patterns[j] & field[i], field[i], "read-back");
      end
      reg_write(writable[i], reset_value[i]);
    end
    for (int i = 0; i < 4; i++) begin
      table_data_shadow[i] = 16'h0000;
      table_data_known[i] = 1'b1;
    end

    // Write read-only registers
    reg_write(ADDR_ID, 16'h0000);
    reg_check(ADDR_ID, {8'hD0, 4'h0, 4'(codewords_per_cycle)}, 16'hFF0F, "ID after a write");
    for (address = ADDR_OVERFLOW_COUNT0; address <= ADDR_LLR_LATENCY; address++) begin
      reg_write(address, 16'hFFFF);
      reg_check(address, 16'h0000, 16'hFFFF, "read-only register after a write");
    end
    reg_write(ADDR_STATUS, 16'hFFFF);
    reg_check(ADDR_STATUS, 16'h0001, 16'hFFFD, "STATUS after a write");

    // Sweep unlisted addresses
    note("regport: unlisted addresses");
    unlisted = 0;
    for (int a = 0; a < 256; a++) begin
      address = 8'(a);
      if (address <= ADDR_UPDATE_CMD || (address >= ADDR_OVERFLOW_COUNT0 && address <= ADDR_PERF_CLEAR)
          || (address >= ADDR_TABLE_SELECT && address <= ADDR_TABLE_CMD))
        continue;
      if (a % 16 == 9 || a == 255)
        reg_write(address, 16'hFFFF);
      reg_check(address, 16'h0000, 16'hFFFF, "unlisted address");
      unlisted++;
    end
    note($sformatf("regport: %0d unlisted addresses read", unlisted));
    foreach (writable[i])
      reg_check(writable[i], reset_value[i], 16'hFFFF, "after writes to unlisted addresses");
  endtask

  // Table read-back
  task automatic regport_tables();
    logic [63:0] value;
    logic [63:0] word;
    logic [15:0] address;
    logic [15:0] weight_init;

    // Fill unused codebook words
    note("regport: codebook read-back");
    for (int t = 0; t < 2; t++) begin
      table_point(t, codebook_words);
      for (int w = codebook_words; w < 64; w++) begin
        word = {$urandom, $urandom};
        codebook_written[t][w] = word;
        table_write_entry(word, 4);
      end
      reg_check(ADDR_TABLE_ADDR, 16'd64, 16'h00FF, "TABLE_ADDR after word 63");
      table_point(t, 0);
      for (int w = 0; w < 64; w++) begin
        table_read_entry(4, value);
        if (value !== codebook_written[t][w])
          fail($sformatf("codebook %0d word %0d reads 0x%016h, written 0x%016h", t, w, value,
                         codebook_written[t][w]));
      end
      reg_check(ADDR_TABLE_ADDR, 16'd64, 16'h00FF, "TABLE_ADDR after reading word 63");

      // Access entries above 63
      table_point(t, 64);
      table_write_entry(64'hFEDC_BA98_7654_3210, 4);
      reg_check(ADDR_TABLE_ADDR, 16'd65, 16'h00FF, "TABLE_ADDR after a write to entry 64");
      table_point(t, 64);
      table_read_entry(4, value);
      if (value !== 64'h0)
        fail($sformatf("codebook %0d entry 64 reads 0x%016h", t, value));
      table_point(t, 255);
      table_read_entry(4, value);
      if (value !== 64'h0)
        fail($sformatf("codebook %0d entry 255 reads 0x%016h", t, value));
      reg_check(ADDR_TABLE_ADDR, 16'd0, 16'h00FF, "TABLE_ADDR after entry 255");
      table_read_entry(4, value);
      if (value !== codebook_written[t][0])
        fail($sformatf("codebook %0d word 0 reads 0x%016h after writes above 63", t, value));
    end

    // Log table
    note("regport: log-table read-back");
    table_point(TABLE_LOG, 0);
    for (int i = 0; i < 256; i++) begin
      table_read_entry(1, value);
      if (value !== {48'h0, log_table[i]})
        fail($sformatf("log-table entry %0d reads 0x%04h, written 0x%04h", i, value[15:0], log_table[i]));
    end
    reg_check(ADDR_TABLE_ADDR, 16'd0, 16'h00FF, "TABLE_ADDR after log-table entry 255");

    // Read-only tables
    note("regport: flux table and hit counts");
    reg_read(ADDR_WEIGHT_INIT, weight_init);
    for (int t = TABLE_FLUX; t <= TABLE_HITS; t++) begin
      table_point(t, 0);
      for (int i = 0; i < 256; i += 15) begin
        reg_write(ADDR_TABLE_ADDR, 16'(i));
        table_read_entry(t == TABLE_FLUX ? 3 : 2, value);
        if (t == TABLE_FLUX && value !== {16'h0, 32'h0, weight_init})
          fail($sformatf("flux word %0d reads 0x%012h after the initialization sweep", i, value[47:0]));
        if (t == TABLE_HITS && value !== 64'h0)
          fail($sformatf("hit counts %0d read 0x%08h after the initialization sweep", i, value[31:0]));
      end
      table_point(t, 30);
      table_write_entry(64'h0000_7777_8888_9999, 3);
      table_point(t, 30);
      table_read_entry(t == TABLE_FLUX ? 3 : 2, value);
      if (t == TABLE_FLUX && value !== {16'h0, 32'h0, weight_init})
        fail($sformatf("flux word 30 reads 0x%012h after a write through the register port", value[47:0]));
      if (t == TABLE_HITS && value !== 64'h0)
        fail($sformatf("hit counts 30 read 0x%08h after a write through the register port", value[31:0]));
    end
  endtask

  // Refused codebook access
  task automatic regport_during_traffic();
    logic [15:0] status;
    wait_until(traffic_start_ns + 1500.0);
    note("regport: codebook 0 access during traffic");
    table_point(TABLE_CODEBOOK0, 5);
    reg_write(ADDR_TABLE_CMD, 16'h0002);
    reg_read(ADDR_STATUS, status);
    if (!status[STATUS_CB_REFUSED])
      fail($sformatf("a read of codebook 0 during traffic was not refused (STATUS 0x%04h)", status));
    reg_check(ADDR_TABLE_ADDR, 16'd5, 16'h00FF, "TABLE_ADDR after a refused read");
    reg_write(ADDR_STATUS_CLEAR, 16'(1 << STATUS_CB_REFUSED));
    reg_check(ADDR_STATUS, 16'h0000, 16'(1 << STATUS_CB_REFUSED), "STATUS.cb_refused after STATUS_CLEAR");
    table_write_entry(~codebook_written[0][5], 4);
    reg_read(ADDR_STATUS, status);
    if (!status[STATUS_CB_REFUSED])
      fail($sformatf("a write of codebook 0 during traffic was not refused (STATUS 0x%04h)", status));
    reg_check(ADDR_TABLE_ADDR, 16'd5, 16'h00FF, "TABLE_ADDR after a refused write");
    reg_write(ADDR_STATUS_CLEAR, 16'(1 << STATUS_CB_REFUSED));
    if (action_count > 0 && $realtime > traffic_start_ns + real'(schedule[0]))
      note("regport: the refused-access test ran into the first scheduled action");
    note("regport: codebook 0 access during traffic checked");
  endtask

  bit regport_traffic_busy = 0;

  task automatic start_regport_during_traffic();
    regport_traffic_busy = 1'b1;
    fork
      begin
        regport_during_traffic();
        regport_traffic_busy = 1'b0;
      end
    join_none
  endtask

  // Checks after traffic
  task automatic regport_after_traffic();
    logic [63:0] value;
    logic [15:0] symbol_cycles;
    note("regport: PERF_CLEAR");
    reg_read(ADDR_SYMBOL_CYCLES, symbol_cycles);
    reg_write(ADDR_PERF_CLEAR, 16'h0001);
    reg_check(ADDR_SYMBOL_CYCLES, 16'h0000, 16'hFFFF, "SYMBOL_CYCLES after PERF_CLEAR");
    reg_check(ADDR_LLR_LATENCY, 16'h0000, 16'hFFFF, "LLR_LATENCY after PERF_CLEAR");

    table_point(TABLE_CODEBOOK0, 5);
    table_read_entry(4, value);
    if (value !== codebook_written[0][5])
      fail($sformatf("codebook 0 word 5 reads 0x%016h after a refused write, expected 0x%016h", value,
                     codebook_written[0][5]));

    // Read untagged codebook 1
    table_point(TABLE_CODEBOOK1, 7);
    table_read_entry(4, value);
    reg_check(ADDR_STATUS, 16'h0000, 16'(1 << STATUS_CB_REFUSED), "STATUS.cb_refused after a codebook 1 read");
    if (value !== codebook_written[1][7])
      fail($sformatf("codebook 1 word 7 reads 0x%016h, written 0x%016h", value, codebook_written[1][7]));
    reg_check(ADDR_TABLE_ADDR, 16'd8, 16'h00FF, "TABLE_ADDR after reading codebook 1 word 7");

    note("regport: core resets during presented transfers");
    for (int kind = 0; kind < 3; kind++)
      presented_transfer_core_reset(200.0, kind, 1'b0);
    reg_check(ADDR_WINDOW, window_reset_value(), 16'hFFFF, "WINDOW after the core resets");
    transfer_cycle_core_resets();
    check_outputs_known("after the core resets of the register port run");
  endtask

  // Core reset in each cycle of a read
  // A reset that lands while reg_ack is high may come before or after the
  // master samples it, so the read returns either the register or an aborted
  // 0 with STATUS.reg_aborted set, and exactly one acknowledge in both cases.
  task automatic transfer_cycle_core_resets();
    logic [15:0] status;
    logic [15:0] expected;
    int rises;
    int aborted;
    aborted = 0;
    expected = window_reset_value();
    for (int position = 0; position < transfer_cycles() + 1; position++) begin
      rises = reg_ack_rises;
      start_side_transfer(1'b0, ADDR_WINDOW, 16'h0000, $realtime);
      wait (reg_req);
      repeat (position) @(posedge reg_clk);
      #($urandom_range(1, 38));
      reset_length_ns[0] = 200.0;
      pulse_resets(1);
      wait (!side_busy);
      if (!side_completed)
        fail($sformatf("a read of WINDOW with a core reset in cycle %0d was not acknowledged", position));
      if (reg_ack_rises != rises + 1)
        fail($sformatf("a read of WINDOW with a core reset in cycle %0d was acknowledged %0d times", position,
                       reg_ack_rises - rises));
      reg_read(ADDR_STATUS, status);
      if (side_read_data === 16'h0000) begin
        aborted++;
        if (!status[STATUS_REG_ABORTED])
          fail($sformatf("a read of WINDOW returned 0 after a core reset in cycle %0d, STATUS.reg_aborted is 0",
                         position));
      end else if (side_read_data !== expected) begin
        fail($sformatf("a read of WINDOW with a core reset in cycle %0d returned 0x%04h, expected 0x%04h or 0",
                       position, side_read_data, expected));
      end
      for (int i = 0; i < 4; i++) begin
        table_data_shadow[i] = 16'h0000;
        table_data_known[i] = 1'b1;
      end
      wait_init_done(core_release_ns, $sformatf("core reset in cycle %0d of a read", position));
    end
    note($sformatf("regport: core resets in %0d cycles of a read, %0d reads aborted", transfer_cycles() + 1, aborted));
  endtask
