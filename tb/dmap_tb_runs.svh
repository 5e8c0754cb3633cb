// Runs, schedule and resets

  bit schedule_done = 0;
  int reset_actions = 0;
  int register_reset_position = 0;
  int core_resets = 0;
  real core_release_ns = 0.0;
  bit log_table_loaded = 0;
  bit status_clear_scheduled = 0;
  logic [15:0] table_data2_value = '0;
  int set_up_first_transfer = 0;

  task automatic wait_until(input real at_ns);
    if (at_ns > $realtime)
      #(at_ns - $realtime);
  endtask

  // Transfer in a second thread
  bit side_busy = 0;
  bit side_completed = 0;
  logic [15:0] side_read_data = '0;

  // First-cycle transfer thread
  bit first_busy = 0;
  bit first_completed = 0;
  logic [15:0] first_read_data = '0;

  task automatic start_first_cycle_transfer(input bit write, input logic [7:0] address, input logic [15:0] data,
                                            input real release_ns);
    first_busy = 1'b1;
    first_completed = 1'b0;
    fork
      begin
        wait_until(release_ns - 2.0 * REG_PERIOD_NS);
        reg_acquire();
        reg_transfer_after(write, address, data, release_ns, first_read_data, first_completed);
        reg_release();
        first_busy = 1'b0;
      end
    join_none
  endtask

  task automatic start_side_transfer(input bit write, input logic [7:0] address, input logic [15:0] data,
                                     input real start_ns);
    side_busy = 1'b1;
    side_completed = 1'b0;
    fork
      begin
        wait_until(start_ns);
        reg_acquire();
        reg_transfer(write, address, data, side_read_data, side_completed);
        reg_release();
        side_busy = 1'b0;
      end
    join_none
  endtask

  function automatic real next_reg_edge_after(input real at_ns);
    real cycles;
    cycles = $floor((at_ns - reg_phase_ns) / REG_PERIOD_NS) + 1.0;
    return reg_phase_ns + cycles * REG_PERIOD_NS;
  endfunction

  // Lanes whose reset the schedule starts at time 0
  function automatic logic [3:0] lanes_held_from_power_on();
    logic [3:0] lanes;
    lanes = '0;
    for (int i = 0; i < action_count && schedule[4 * i] == 0; i++)
      if (schedule[4 * i + 1] == 1 && (schedule[4 * i + 2] & 32'h21) == 0)
        lanes |= 4'(schedule[4 * i + 2] >> 1);
    return lanes;
  endfunction

  // Assert the resets after time 0, so that asynchronous resets see an edge before any clock edge.
  // A lane reset at time 0 of the schedule is held from here on, so that the lane writes no word before it.
  task automatic power_on_reset();
    logic [3:0] held;
    held = lanes_held_from_power_on();
    wait_until(0.5);
    core_rst_n = 1'b0;
    lane_rst_n = '0;
    reg_rst_n = 1'b0;
    #(300.0 + $urandom_range(0, 200));
    for (int n = 0; n < 4; n++) begin
      #($urandom_range(1, 9));
      lane_rst_n[n] = ~held[n];
    end
    if (held != '0)
      note($sformatf("lane resets 0x%01h held from the power-on reset", held));
    #($urandom_range(1, 30));
    reg_rst_n = 1'b1;
    #($urandom_range(1, 30));
    core_rst_n = 1'b1;
    core_release_ns = $realtime;
    repeat (8) @(posedge core_clk);
    #(CORE_DRIVE_NS);
    check_outputs_known("after the power-on reset");
    if (llr_valid !== 1'b0)
      fail("llr_valid is high after the power-on reset");
    if (reg_ack !== 1'b0)
      fail("reg_ack is high after the power-on reset");
  endtask

  // Case registers
  task automatic write_case_registers();
    reg_write(ADDR_WINDOW, meta[6][15:0]);
    reg_write(ADDR_LLR_SHIFT, meta[7][15:0]);
    reg_write(ADDR_UPDATE_INTERVAL, meta[15][15:0]);
  endtask

  function automatic bit case_uses_sweeps();
    if (meta[15] != 0 || test_name == "regport")
      return 1'b1;
    for (int i = 0; i < action_count; i++)
      if (schedule[4 * i + 1] == 6 || (schedule[4 * i + 1] == 3 && schedule[4 * i + 2] == 32'(ADDR_UPDATE_CMD)))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit case_uses_codebook1();
    if (test_name == "regport")
      return 1'b1;
    for (int i = 0; i < action_count; i++)
      if ((schedule[4 * i + 1] == 3 && schedule[4 * i + 2] == 32'(ADDR_CONTROL)) || schedule[4 * i + 1] == 5)
        return 1'b1;
    return 1'b0;
  endfunction

  // Log-table sample
  function automatic int log_sample_address(input int i);
    return (i * 37 + 5) % 256;
  endfunction

  task automatic load_log_sample();
    for (int i = 0; i < 16; i++) begin
      reg_write(ADDR_TABLE_ADDR, 16'(log_sample_address(i)));
      if (i == 0)
        reg_write(ADDR_TABLE_SELECT, 16'(TABLE_LOG));
      table_write_entry({48'h0, log_table[log_sample_address(i)]}, 1);
    end
  endtask

  task automatic check_log_sample(input string label);
    logic [63:0] value;
    reg_write(ADDR_TABLE_SELECT, 16'(TABLE_LOG));
    for (int i = 0; i < 16; i++) begin
      reg_write(ADDR_TABLE_ADDR, 16'(log_sample_address(i)));
      table_read_entry(1, value);
      if (value !== {48'h0, log_table[log_sample_address(i)]})
        fail($sformatf("%s: log-table entry %0d reads 0x%04h, written 0x%04h", label, log_sample_address(i),
                       value[15:0], log_table[log_sample_address(i)]));
    end
  endtask

  task automatic check_codebook1_sample(input string label);
    logic [63:0] value;
    table_point(TABLE_CODEBOOK1, 0);
    for (int w = 0; w < codebook_words; w += 6) begin
      reg_write(ADDR_TABLE_ADDR, 16'(w));
      table_read_entry(4, value);
      if (value !== codebook_written[1][w])
        fail($sformatf("%s: codebook 1 word %0d reads 0x%016h, written 0x%016h", label, w, value,
                       codebook_written[1][w]));
    end
  endtask

  task automatic set_up_case();
    logic [15:0] value;
    reg_read(ADDR_ID, value);
    if (value[15:8] != 8'hD0)
      fail($sformatf("ID reads 0x%04h, expected 0xD0 in bits 15:8", value));
    if (int'(value[3:0]) != codewords_per_cycle) begin
      fail($sformatf("ID gives P = %0d, the case was generated for P = %0d", value[3:0], codewords_per_cycle));
      finish_run();
    end
    wait_init_done(core_release_ns, "set-up");
    write_case_registers();
    if (meta[8][15:0] != 16'h0100) begin
      reg_write(ADDR_WEIGHT_INIT, meta[8][15:0]);
      reg_write(ADDR_UPDATE_CMD, 16'h0002);
      repeat (INIT_CYCLES_MAX + 50) @(posedge core_clk);
      reg_check(ADDR_STATUS, 16'h0001, 16'h0003, "STATUS after the second initialization sweep");
    end
    load_codebook(TABLE_CODEBOOK0, 0, codebook_words);

    // Load only the tables that the case reads, to keep the set-up short.
    if (case_uses_codebook1() || test_name == "reset_core" || test_name == "reset_all")
      load_codebook(TABLE_CODEBOOK1, 1, codebook_words);
    if (case_uses_sweeps()) begin
      load_log_table();
      log_table_loaded = 1'b1;
    end else begin
      load_log_sample();
    end
    note($sformatf("set-up done after %0d register transfers, log table %0s", reg_transfers - set_up_first_transfer,
                   log_table_loaded ? "loaded" : "sampled"));
  endtask

  // Restore after a core reset
  task automatic after_core_reset(input real release_ns, input bit first_access_done);
    logic [15:0] status;
    core_resets++;
    resync_after_core_reset(release_ns);
    for (int i = 0; i < 4; i++) begin
      table_data_shadow[i] = 16'h0000;
      table_data_known[i] = 1'b1;
    end
    table_data2_value = 16'h0000;
    if (!first_access_done)
      reg_write(ADDR_WINDOW, meta[6][15:0]);
    reg_read(ADDR_STATUS, status);
    if (!status[STATUS_INIT_DONE] && status[7:4] != 4'h0)
      fail($sformatf("STATUS reads 0x%04h after the core reset: a lane is aligned before init_done", status));
    reg_write(ADDR_LLR_SHIFT, meta[7][15:0]);
    reg_write(ADDR_UPDATE_INTERVAL, meta[15][15:0]);
    reg_check(ADDR_WINDOW, meta[6][15:0], 16'hFFFF, "WINDOW after the core reset");
    reg_check(ADDR_CONTROL, 16'h0000, 16'hFFFF, "CONTROL after the core reset");
    check_outputs_known("after the core reset");
  endtask

  // Mask bit 0 is core_rst_n, bits 1 to 4 the lanes and bit 5 reg_rst_n, each with its own length.
  real reset_length_ns [6] = '{default: 0.0};

  task automatic pulse_resets(input int mask);
    real elapsed_ns;
    real next_ns;
    int pending;
    if (mask[0])
      core_rst_n = 1'b0;
    for (int n = 0; n < 4; n++)
      if (mask[1 + n])
        lane_rst_n[n] = 1'b0;
    if (mask[5])
      reg_rst_n = 1'b0;
    note($sformatf("resets asserted, mask 0x%02h", mask));
    pending = mask;
    elapsed_ns = 0.0;
    while (pending != 0) begin
      next_ns = 1.0e9;
      for (int b = 0; b < 6; b++)
        if (pending[b] && reset_length_ns[b] < next_ns)
          next_ns = reset_length_ns[b];
      #(next_ns - elapsed_ns);
      elapsed_ns = next_ns;
      for (int b = 0; b < 6; b++)
        if (pending[b] && reset_length_ns[b] <= next_ns) begin
          pending[b] = 1'b0;
          case (b)
            0: begin
              core_rst_n = 1'b1;
              core_release_ns = $realtime;
            end
            5: reg_rst_n = 1'b1;
            default: lane_rst_n[b - 1] = 1'b1;
          endcase
        end
    end
  endtask

  // Lane word in a time range
  function automatic int lane_word_in(input int lane, input real from_ns, input real to_ns, output real edge_ns);
    for (int k = lane_sent[lane]; k < lane_count[lane]; k++) begin
      edge_ns = lane_edge_at_or_after(lane, word_target_ns(lane, k));
      if (edge_ns > to_ns)
        return -1;
      if (edge_ns > from_ns)
        return k;
    end
    return -1;
  endfunction

  function automatic bit lane_marker_in(input int lane, input real from_ns, input real to_ns);
    for (int e = 0; e <= epoch_count; e++)
      if (lane_marker_word[lane][e] >= 0 && word_target_ns(lane, lane_marker_word[lane][e]) >= from_ns
          && word_target_ns(lane, lane_marker_word[lane][e]) <= to_ns)
        return 1'b1;
    return 1'b0;
  endfunction

  // Core reset before a lane word
  task automatic core_reset_action(input int mask);
    int lane;
    int word;
    real edge_ns;
    real release_ns;
    lane = reset_actions % 4;
    word = lane_word_in(lane, $realtime + reset_length_ns[0] + 2.0, $realtime + reset_length_ns[0] + 1000.0, edge_ns);
    release_ns = word >= 0 ? edge_ns - 0.5 : $realtime + reset_length_ns[0];
    wait_until(release_ns - reset_length_ns[0]);
    start_first_cycle_transfer(1'b1, ADDR_WINDOW, meta[6][15:0], release_ns);
    pulse_resets(mask);
    wait (!first_busy);
    if (!first_completed)
      fail("the register write in the first cycle after the core reset did not complete");
    note($sformatf("core reset ended %0s, with a register write in the first reg_clk cycle after it",
                   word >= 0 ? $sformatf("0.5 ns before word %0d of lane %0d", word, lane) : "away from lane words"));
    after_core_reset(core_release_ns, 1'b1);
    if (test_name == "reset_core") begin
      check_codebook1_sample("after the core reset");
      check_log_sample("after the core reset");
    end
  endtask

  // Measure a register write
  int plain_transfer_cycles = 0;

  task automatic measure_transfer();
    reg_write(ADDR_TABLE_DATA0 + 8'd2, table_data2_value);
    plain_transfer_cycles = 3 + reg_ack_cycles + reg_release_cycles;
    note($sformatf("a register write takes %0d reg_clk cycles (reg_ack after %0d, its fall after %0d more)",
                   plain_transfer_cycles, reg_ack_cycles, reg_release_cycles));
  endtask

  function automatic int transfer_cycles();
    return plain_transfer_cycles;
  endfunction

  // Register reset in a transfer
  task automatic register_reset_action(input int mask);
    int position;
    logic [15:0] old_value;
    logic [15:0] new_value;
    position = register_reset_position % transfer_cycles();
    register_reset_position++;
    old_value = table_data2_value;
    new_value = 16'($urandom);
    if (new_value == old_value)
      new_value = ~old_value;
    wait (!reg_lock);
    start_side_transfer(1'b1, ADDR_TABLE_DATA0 + 8'd2, new_value, $realtime);
    @(posedge reg_clk);
    repeat (position) @(posedge reg_clk);
    #($urandom_range(1, 38));
    start_first_cycle_transfer(1'b0, ADDR_TABLE_DATA0 + 8'd2, 16'h0000, $realtime + reset_length_ns[5]);
    pulse_resets(mask);
    wait (!side_busy && !first_busy);
    note($sformatf("register reset placed in cycle %0d of %0d of a write (transfer %0s)", position,
                   transfer_cycles(), side_completed ? "completed" : "cut"));
    if (!first_completed)
      fail("the register read in the first cycle after the register reset did not complete");
    if (first_read_data !== old_value && first_read_data !== new_value)
      fail($sformatf("TABLE_DATA2 reads 0x%04h after the register reset, expected 0x%04h or 0x%04h",
                     first_read_data, old_value, new_value));
    table_data2_value = first_read_data;
    table_data_shadow[2] = first_read_data;
    reg_check(ADDR_WINDOW, meta[6][15:0], 16'hFFFF, "WINDOW after the register reset");
    reg_check(ADDR_LLR_SHIFT, meta[7][15:0], 16'hFFFF, "LLR_SHIFT after the register reset");
    reg_check(ADDR_UPDATE_INTERVAL, meta[15][15:0], 16'hFFFF, "UPDATE_INTERVAL after the register reset");
    check_outputs_known("after the register reset");
  endtask

  // Register reset in a table command
  // The delays step through the request's crossing into the core and the
  // table access there. The command rewrites a log-table entry with its own
  // value, so the entry must read the same whether or not the write was done.
  task automatic table_command_register_resets();
    logic [15:0] address;
    logic [63:0] value;
    int entry;
    int completed;
    completed = 0;
    note("register resets in log-table writes");
    for (int k = 0; k < 16; k++) begin
      entry = log_sample_address(k);
      table_point(TABLE_LOG, entry);
      table_data_write(0, log_table[entry]);
      wait (!reg_lock);
      start_side_transfer(1'b1, ADDR_TABLE_CMD, 16'h0001, $realtime);
      wait (reg_req);
      #(30.0 + 5.0 * k);
      reset_length_ns[5] = 200.0;
      pulse_resets(6'h20);
      wait (!side_busy);
      if (side_completed)
        completed++;
      reg_read(ADDR_TABLE_ADDR, address);
      if (address[7:0] != 8'(entry) && address[7:0] != 8'(entry + 1))
        fail($sformatf("TABLE_ADDR reads %0d after a register reset %0.0f ns into a write of log-table entry %0d",
                       address[7:0], 30.0 + 5.0 * k, entry));
      table_point(TABLE_LOG, entry);
      table_read_entry(1, value);
      if (value[15:0] !== log_table[entry])
        fail($sformatf("log-table entry %0d reads 0x%04h after a register reset in its write, written 0x%04h", entry,
                       value[15:0], log_table[entry]));
    end
    note($sformatf("register resets in 16 log-table writes, %0d of them completed", completed));
  endtask

  // The reset lands in one cycle of a register write and a number of core cycles after a lane word.
  int all_reset_total = 0;
  int all_reset_index = 0;

  task automatic all_domains_reset_action(input int mask);
    int position;
    int lane;
    int lane_position;
    int word;
    real edge_ns;
    real assert_ns;
    real transfer_edge_ns;
    real longest_ns;
    if (all_reset_total < 1)
      all_reset_total = 1;
    position = (all_reset_index * transfer_cycles()) / all_reset_total;
    lane = all_reset_index % 4;
    lane_position = all_reset_index % 8;
    all_reset_index++;

    // Place the register write
    word = lane_word_in(lane, $realtime + (position + 2) * REG_PERIOD_NS + 20.0, $realtime + 1000.0, edge_ns);
    if (word < 0)
      edge_ns = $realtime + (position + 2) * REG_PERIOD_NS + 20.0;
    assert_ns = edge_ns + lane_position * core_period_ns + $urandom_range(0, 6500) / 1000.0;
    transfer_edge_ns = next_reg_edge_after(assert_ns) - (position + 1) * REG_PERIOD_NS;
    wait (!reg_lock);
    start_side_transfer(1'b1, ADDR_TABLE_DATA0 + 8'd2, 16'($urandom), transfer_edge_ns - 1.0);
    wait_until(assert_ns);
    longest_ns = reset_length_ns[0] > reset_length_ns[5] ? reset_length_ns[0] : reset_length_ns[5];
    start_first_cycle_transfer(1'b1, ADDR_WINDOW, meta[6][15:0], $realtime + longest_ns);
    pulse_resets(mask);
    wait (!side_busy && !first_busy);
    note($sformatf("all resets placed in cycle %0d of %0d of a register write and %0.1f ns after a word edge of lane %0d",
                   position, transfer_cycles(), assert_ns - edge_ns, lane));
    if (!first_completed)
      fail("the register write in the first cycle after the resets did not complete");
    after_core_reset(core_release_ns, 1'b1);
    reg_check(ADDR_TABLE_DATA0 + 8'd2, 16'h0000, 16'hFFFF, "TABLE_DATA2 after a write cut by every reset");
  endtask

  // The reset is not moved where a marker of the lane is near, so that the lane still sees it.
  task automatic lane_reset_action(input int mask);
    int lanes;
    int lane;
    int word;
    real length_ns;
    real edge_ns;
    lanes = 0;
    lane = 0;
    for (int n = 0; n < 4; n++)
      if (mask[1 + n]) begin
        lanes++;
        lane = n;
      end
    length_ns = reset_length_ns[1 + lane];
    if (lanes == 1 && !lane_marker_in(lane, $realtime - 200.0, $realtime + length_ns + 600.0)) begin
      word = lane_word_in(lane, $realtime + length_ns + 1.0, $realtime + length_ns + 200.0, edge_ns);
      if (word >= 0 && !lane_word[lane][word][31]) begin
        wait_until(edge_ns - 0.5 - length_ns);
        note($sformatf("lane reset ends 0.5 ns before word %0d of lane %0d", word, lane));
      end
    end
    pulse_resets(mask);
    for (int n = 0; n < 4; n++)
      if (mask[1 + n])
        start_rejoin_check(n, $realtime);
  endtask

  // Check the lane rejoins
  task automatic check_lane_rejoin(input int lane, input real release_ns);
    int epoch;
    int word;
    real marker_ns;
    real next_marker_ns;
    logic [15:0] status;
    epoch = -1;
    for (int e = 0; e <= epoch_count; e++) begin
      word = lane_marker_word[lane][e];
      if (word >= 0 && word_target_ns(lane, word) > release_ns + 200.0) begin
        epoch = e;
        break;
      end
    end
    if (epoch < 0 || epoch >= epoch_count)
      return;
    marker_ns = word_target_ns(lane, lane_marker_word[lane][epoch]);
    next_marker_ns = lane_marker_word[lane][epoch + 1] >= 0 ? word_target_ns(lane, lane_marker_word[lane][epoch + 1])
                                                           : marker_ns + 1.0e9;
    if (next_marker_ns - marker_ns < 5000.0)
      return;
    wait_until(marker_ns + 2000.0);
    reg_read(ADDR_STATUS, status);
    if (!status[4 + lane])
      fail($sformatf("lane %0d is not aligned 2 us after its marker of epoch %0d (STATUS 0x%04h)",
                     lane, epoch, status));
    else
      note($sformatf("lane %0d rejoined at its marker of epoch %0d", lane, epoch));
  endtask

  task automatic start_rejoin_check(input int lane, input real release_ns);
    fork
      check_lane_rejoin(lane, release_ns);
    join_none
  endtask

  task automatic reset_action(input int mask);
    reset_actions++;
    if (mask[0] && mask[5]) begin
      all_domains_reset_action(mask);
    end else if (mask[5]) begin
      register_reset_action(mask);
    end else if (mask[0] && test_name == "regport") begin
      presented_transfer_core_reset(reset_length_ns[0], reset_actions % 3, 1'b1);
    end else if (mask[0]) begin
      core_reset_action(mask);
    end else begin
      lane_reset_action(mask);
    end
  endtask

  // Core reset in a presented transfer
  task automatic presented_transfer_core_reset(input real length_ns, input int kind, input bit in_traffic);
    logic [15:0] value;
    logic [15:0] status;
    logic [7:0] address;
    logic [15:0] data;
    bit write;
    bit completed;
    int rises;
    int delay_cycles;
    string label;
    case (kind)
      0: begin
        write = 1'b0;
        address = ADDR_WINDOW;
        data = 16'h0000;
        label = "a read of WINDOW";
      end
      1: begin
        write = 1'b1;
        address = ADDR_WINDOW;
        data = 16'h1234;
        label = "a write of WINDOW";
      end
      default: begin
        table_point(TABLE_LOG, 9);
        write = 1'b1;
        address = ADDR_TABLE_CMD;
        data = 16'h0002;
        label = "a log-table read command";
      end
    endcase
    delay_cycles = (reg_ack_cycles - 2) / 2;
    if (delay_cycles < 0)
      delay_cycles = 0;
    rises = reg_ack_rises;
    start_side_transfer(write, address, data, $realtime);
    wait (reg_req);
    @(posedge reg_clk);
    repeat (delay_cycles) @(posedge reg_clk);
    #(REG_PERIOD_NS / 3.0);
    if (reg_ack)
      fail($sformatf("%s was acknowledged before the core reset could be placed", label));
    reset_length_ns[0] = length_ns;
    pulse_resets(1);
    wait (!side_busy);
    value = side_read_data;
    completed = side_completed;
    note($sformatf("core reset %0d reg_clk cycles into %s: acknowledged with 0x%04h", delay_cycles, label, value));
    if (!completed)
      fail($sformatf("%s cut by the core reset was not acknowledged", label));
    if (reg_ack_rises != rises + 1)
      fail($sformatf("%s cut by the core reset was acknowledged %0d times", label, reg_ack_rises - rises));
    if (value !== 16'h0000)
      fail($sformatf("%s cut by the core reset returned 0x%04h, expected 0", label, value));
    reg_read(ADDR_STATUS, status);
    if (!status[STATUS_REG_ABORTED])
      fail($sformatf("STATUS.reg_aborted is 0 after %s was cut by the core reset (STATUS 0x%04h)", label, status));
    reg_read(ADDR_STATUS, status);
    if (status[STATUS_REG_ABORTED])
      fail("STATUS.reg_aborted stays set after STATUS was read");
    if (kind == 1)
      reg_check(ADDR_WINDOW, window_reset_value(), 16'hFFFF, "WINDOW after a write cut by the core reset");
    if (kind == 2)
      reg_check(ADDR_TABLE_ADDR, 16'h0000, 16'hFFFF, "TABLE_ADDR after a table command cut by the core reset");
    if (in_traffic) begin
      after_core_reset(core_release_ns, 1'b0);
    end else begin
      for (int i = 0; i < 4; i++) begin
        table_data_shadow[i] = 16'h0000;
        table_data_known[i] = 1'b1;
      end
      wait_init_done(core_release_ns, "after the cut transfer");
    end
  endtask

  // Reload a codebook during traffic
  task automatic reload_codebook(input int table_index, input bit must_refuse);
    logic [15:0] status;
    logic [15:0] address;
    logic [63:0] word;
    int attempts;
    if (!has_reload[table_index]) begin
      fail($sformatf("the schedule reloads codebook %0d, the case has no codebook%0d_reload.hex", table_index,
                     table_index));
      return;
    end
    table_point(table_index, 0);
    attempts = 0;
    for (int w = 0; w < codebook_words; w++) begin
      word = with_ignored_noise(codebook_source(2 + table_index, w), w);
      codebook_written[table_index][w] = word;
      for (int i = 0; i < 4; i++)
        table_data_write(i, word[16 * i +: 16]);
      reg_write(ADDR_TABLE_CMD, 16'h0001);
      if (w > 0)
        continue;
      forever begin
        reg_read(ADDR_STATUS, status);
        if (!status[STATUS_CB_REFUSED]) begin
          if (attempts == 0 && must_refuse)
            fail($sformatf("the first write of codebook %0d was not refused", table_index));
          break;
        end
        reg_read(ADDR_TABLE_ADDR, address);
        if (address[7:0] != 8'd0)
          fail($sformatf("TABLE_ADDR moved to %0d on a refused write", address[7:0]));
        reg_write(ADDR_STATUS_CLEAR, 16'(1 << STATUS_CB_REFUSED));
        attempts++;
        if (attempts > 2000) begin
          fail($sformatf("codebook %0d is still refused after %0d attempts", table_index, attempts));
          return;
        end
        #1000.0;
        reg_write(ADDR_TABLE_CMD, 16'h0001);
      end
      note($sformatf("codebook %0d accepted after %0d refused attempt(s)", table_index, attempts));
    end
    reg_check(ADDR_STATUS, 16'h0000, 16'(1 << STATUS_CB_REFUSED), "STATUS.cb_refused after the codebook reload");
    reg_check(ADDR_TABLE_ADDR, 16'(codebook_words), 16'h00FF, "TABLE_ADDR after the codebook reload");
    note($sformatf("codebook %0d reloaded", table_index));
  endtask

  // Table access against the hold sweep
  task automatic hold_sweep_access(input int step, inout int mismatches);
    logic [63:0] value;
    int entry;
    int pixel;
    entry = log_sample_address(step);
    pixel = (step * 53 + 11) % 256;
    case (step % 4)
      0: begin
        table_point(TABLE_LOG, entry);
        table_read_entry(1, value);
        if (value[15:0] !== log_table[entry]) begin
          mismatches++;
          fail($sformatf("log-table entry %0d reads 0x%04h during the sweep, written 0x%04h", entry, value[15:0],
                         log_table[entry]));
        end
      end

      // Rewrite an entry with its own value, so that the sweep must give the same flux words.
      1: begin
        table_point(TABLE_LOG, entry);
        table_write_entry({48'h0, log_table[entry]}, 1);
      end
      2: begin
        table_point(TABLE_FLUX, pixel);
        table_read_entry(3, value);
        if (value[47:0] !== {32'h0, meta[8][15:0]} && value[47:0] !== flux_after[pixel]) begin
          mismatches++;
          fail($sformatf("flux word of pixel %0d reads 0x%012h during the sweep, expected 0x%012h or 0x%012h", pixel,
                         value[47:0], {32'h0, meta[8][15:0]}, flux_after[pixel]));
        end
      end
      default: begin
        table_point(TABLE_HITS, pixel);
        table_read_entry(2, value);
        if (value[31:0] !== hits_after[pixel] && value[31:0] !== 32'h0) begin
          mismatches++;
          fail($sformatf("hit counts of pixel %0d read 0x%08h during the sweep, expected 0x%08h or 0", pixel,
                         value[31:0], hits_after[pixel]));
        end
      end
    endcase
  endtask

  // Hold for a sweep
  task automatic hold_action();
    real start_ns;
    real sweep_start_ns;
    real busy_seen_ns;
    int step;
    logic [63:0] value;
    logic [15:0] status;
    int mismatches;
    start_ns = $realtime;
    #2000.0;
    note("hold: reading the hit counts");
    mismatches = 0;
    table_point(TABLE_HITS, 0);
    for (int i = 0; i < 256; i++) begin
      table_read_entry(2, value);
      if (has_hits_after && value[31:0] !== hits_after[i]) begin
        mismatches++;
        fail($sformatf("hit counts of pixel %0d read 0x%08h, expected 0x%08h", i, value[31:0], hits_after[i]));
      end
    end
    reg_write(ADDR_UPDATE_CMD, 16'h0001);
    sweep_start_ns = $realtime;
    busy_seen_ns = sweep_start_ns;
    step = 0;
    forever begin
      reg_read(ADDR_STATUS, status);
      if (!status[STATUS_SWEEP_BUSY] || $realtime - start_ns >= 2.0e6)
        break;
      busy_seen_ns = $realtime;
      hold_sweep_access(step, mismatches);
      step++;
    end
    if (status[STATUS_SWEEP_BUSY])
      fail("the sweep does not end");

    // Allow one transfer beyond 40 cycles a pixel, because the last poll that saw the sweep busy ended after it.
    if (busy_seen_ns - sweep_start_ns > 256 * 40 * core_period_ns + plain_transfer_cycles * REG_PERIOD_NS)
      fail($sformatf("the sweep with traffic stopped was still busy after %0.0f ns, more than 40 core_clk cycles a pixel",
                     busy_seen_ns - sweep_start_ns));
    note($sformatf("hold: %0d table accesses during the sweep", step));
    note($sformatf("hold: sweep ended within %0.0f ns, reading the flux table", $realtime - sweep_start_ns));
    table_point(TABLE_FLUX, 0);
    for (int i = 0; i < 256; i++) begin
      table_read_entry(3, value);
      if (has_flux_after && value[47:0] !== flux_after[i]) begin
        mismatches++;
        fail($sformatf("flux word of pixel %0d reads 0x%012h, expected 0x%012h", i, value[47:0], flux_after[i]));
      end
    end
    table_point(TABLE_HITS, 0);
    for (int i = 0; i < 256; i++) begin
      table_read_entry(2, value);
      if (value[31:0] !== 32'h0) begin
        mismatches++;
        fail($sformatf("hit counts of pixel %0d read 0x%08h after the sweep", i, value[31:0]));
      end
    end
    if (!has_hits_after || !has_flux_after)
      fail("the case holds for a sweep without hits_after.hex and flux_after.hex");
    note($sformatf("hold: %0d table mismatches, %0.0f ns held", mismatches, $realtime - start_ns));
    hold_total_ns += $realtime - start_ns;
    hold_at_ns = 0.0;
  endtask

  // Rewrite log-table entries with their own values
  // The first rewrites alternate with flux-table reads, which then meet events and the running sweep.
  task automatic rewrite_log_entries(input int first, input int count);
    logic [63:0] value;
    logic [15:0] weight_init;
    int pixel;
    reg_read(ADDR_WEIGHT_INIT, weight_init);
    table_point(TABLE_LOG, first);
    for (int i = 0; i < count; i++) begin
      table_write_entry({48'h0, log_table[(first + i) % 256]}, 1);
      if (i < 8) begin
        pixel = $urandom_range(0, 255);
        table_point(TABLE_FLUX, pixel);
        table_read_entry(3, value);
        if (!flux_word_possible(value[47:0], weight_init))
          fail($sformatf("flux word of pixel %0d reads 0x%012h during the sweep", pixel, value[47:0]));
        table_point(TABLE_LOG, (first + i + 1) % 256);
      end
    end
    note($sformatf("log-table entries %0d to %0d rewritten", first, first + count - 1));
  endtask

  // Split of the hit counts by a sweep during traffic
  task automatic check_sweep_split(input int first, input int count);
    logic [63:0] value;
    logic [15:0] status;
    logic [47:0] flux [256];
    logic [31:0] hits [256];
    int pulse_before;
    int guard_before;
    int pulse_total;
    int guard_total;
    int ratio;
    int failures;
    real start_ns;
    start_ns = $realtime;
    do
      reg_read(ADDR_STATUS, status);
    while (status[STATUS_SWEEP_BUSY] && $realtime - start_ns < 200000.0);
    if (status[STATUS_SWEEP_BUSY])
      fail("the sweep started during traffic does not end");
    table_point(TABLE_FLUX, first);
    for (int i = 0; i < count; i++) begin
      table_read_entry(3, value);
      flux[i] = value[47:0];
    end
    table_point(TABLE_HITS, first);
    for (int i = 0; i < count; i++) begin
      table_read_entry(2, value);
      hits[i] = value[31:0];
    end

    // Check each pixel's counts before and after its clear
    failures = 0;
    for (int i = 0; i < count; i++) begin
      int pixel;
      bit good;
      pixel = (first + i) % 256;
      pulse_total = int'(hits_end[pixel][31:16]);
      guard_total = int'(hits_end[pixel][15:0]);
      ratio = (16 * int'(flux[i][47:32])) / (int'(flux[i][31:16]) + 1);
      if (ratio > 255)
        ratio = 255;
      guard_before = int'(flux[i][31:16]) / 4;
      pulse_before = int'(flux[i][47:32]) + int'(flux[i][31:16]);
      good = flux[i][15:0] == log_table[ratio] && flux[i][17:16] == 2'b00 && guard_before <= guard_total
             && int'(hits[i][15:0]) == guard_total - guard_before && int'(hits[i][31:16]) <= pulse_total;
      if (flux[i][47:32] != 16'h0)
        good &= pulse_before <= pulse_total && int'(hits[i][31:16]) == pulse_total - pulse_before;
      else
        good &= pulse_total - int'(hits[i][31:16]) <= int'(flux[i][31:16]);
      if (!good) begin
        failures++;
        fail($sformatf("pixel %0d after the sweep during traffic: flux word 0x%012h, hit counts 0x%08h, 0x%08h in all",
                       pixel, flux[i], hits[i], hits_end[pixel]));
      end
    end
    note($sformatf("sweep during traffic: %0d of %0d pixels split their hit counts correctly", count - failures, count));
  endtask

  // Flux word that a sweep or an initialization can have written
  function automatic bit flux_word_possible(input logic [47:0] word, input logic [15:0] weight_init);
    int signal;
    int background;
    int ratio;
    if (word == {32'h0, weight_init})
      return 1'b1;
    signal = int'(word[47:32]);
    background = int'(word[31:16]);
    if (background % 4 != 0 && background != 65535)
      return 1'b0;
    ratio = (16 * signal) / (background + 1);
    if (ratio > 255)
      ratio = 255;
    return word[15:0] == log_table[ratio];
  endfunction

  // Initialization sweep during traffic
  // The case runs no update sweep, so the sweep rewrites every weight with
  // the value it already has and the LLRs must stay exact. Flux-table reads
  // during the sweep must give the initialization word.
  task automatic init_during_traffic(input real at_ns);
    logic [63:0] value;
    logic [15:0] status;
    logic [15:0] weight_init;
    int pixel;
    int reads;
    real start_ns;
    wait_until(at_ns);
    reg_read(ADDR_WEIGHT_INIT, weight_init);
    note("initialization sweep during traffic");
    reg_write(ADDR_UPDATE_CMD, 16'h0002);
    start_ns = $realtime;
    reads = 0;
    do begin
      pixel = $urandom_range(0, 255);
      table_point(TABLE_FLUX, pixel);
      table_read_entry(3, value);
      reads++;
      if (value[47:0] !== {32'h0, weight_init})
        fail($sformatf("flux word of pixel %0d reads 0x%012h during the initialization sweep", pixel, value[47:0]));
      reg_read(ADDR_STATUS, status);
    end while (status[STATUS_SWEEP_BUSY] && $realtime - start_ns < 200000.0);
    if (status[STATUS_SWEEP_BUSY])
      fail("the initialization sweep during traffic does not end");
    if ($realtime - start_ns > 256 * 40 * core_period_ns + 2 * plain_transfer_cycles * REG_PERIOD_NS)
      fail($sformatf("the initialization sweep during traffic took %0.0f ns", $realtime - start_ns));
    note($sformatf("initialization sweep during traffic ended, %0d flux-table reads", reads));
  endtask

  bit init_traffic_busy = 0;

  task automatic start_init_during_traffic();
    init_traffic_busy = 1'b1;
    fork
      begin
        init_during_traffic(traffic_start_ns + 20000.0);
        init_traffic_busy = 1'b0;
      end
    join_none
  endtask

  // Count resets of every domain
  function automatic int count_all_domain_resets();
    int total;
    int mask;
    total = 0;
    for (int i = 0; i < action_count; i++) begin
      if (schedule[4 * i + 1] != 1 || (i > 0 && schedule[4 * i - 3] == 1 && schedule[4 * i - 4] == schedule[4 * i]))
        continue;
      mask = int'(schedule[4 * i + 2]);
      for (int j = i + 1; j < action_count && schedule[4 * j + 1] == 1 && schedule[4 * j] == schedule[4 * i]; j++)
        mask |= int'(schedule[4 * j + 2]);
      if (mask[0] && mask[5])
        total++;
    end
    return total;
  endfunction

  task automatic run_schedule();
    real at_ns;
    int code;
    int mask;
    int i;
    logic [31:0] argument0;
    logic [31:0] argument1;
    all_reset_total = count_all_domain_resets();
    i = 0;
    while (i < action_count) begin
      at_ns = real'(schedule[4 * i]);
      code = int'(schedule[4 * i + 1]);
      argument0 = schedule[4 * i + 2];
      argument1 = schedule[4 * i + 3];
      if (code == 6)
        hold_at_ns = traffic_start_ns + at_ns + hold_total_ns;
      wait_until(traffic_start_ns + at_ns + hold_total_ns);
      note($sformatf("action %0d: code %0d, arguments 0x%0h 0x%0h", i, code, argument0, argument1));
      case (code)
        1: begin

          // Merge resets of one time
          mask = 0;
          while (i < action_count && schedule[4 * i + 1] == 1 && real'(schedule[4 * i]) == at_ns) begin
            for (int b = 0; b < 6; b++)
              if (schedule[4 * i + 2][b])
                reset_length_ns[b] = real'(schedule[4 * i + 3]);
            mask |= int'(schedule[4 * i + 2]);
            i++;
          end
          i--;
          reset_action(mask);
        end
        2: stall_until_ns = $realtime + real'(argument0);
        3: begin
          if (argument0[7:0] == ADDR_STATUS_CLEAR)
            status_clear_scheduled = 1'b1;
          reg_write(argument0[7:0], argument1[15:0]);

          // Forget the table data shadow, which a table command of the schedule overwrites
          if (argument0[7:0] == ADDR_TABLE_CMD)
            for (int n = 0; n < 4; n++)
              table_data_known[n] = 1'b0;
        end
        4: reg_check(argument0[7:0], argument1[15:0], 16'hFFFF, $sformatf("action %0d", i));
        5: reload_codebook(int'(argument0), argument1[0]);
        6: hold_action();
        7: rewrite_log_entries(int'(argument0), int'(argument1));
        8: begin
          hold_total_ns -= real'(argument0);
          note($sformatf("time base moves %0d ns ahead", argument0));
        end
        default: fail($sformatf("schedule action %0d has the unknown code %0d", i, code));
      endcase
      i++;
    end
    schedule_done = 1'b1;
  endtask

  // Drain the LLR stream
  task automatic drain();
    real quiet_since_ns;
    wait (schedule_done && lane_done[0] && lane_done[1] && lane_done[2] && lane_done[3]);
    note($sformatf("traffic sent, %0d of %0d LLR words taken", expect_pointer, expect_count));
    forever begin
      #1000.0;
      quiet_since_ns = last_llr_ns > stall_until_ns ? last_llr_ns : stall_until_ns;
      if (stream_may_end() && $realtime - quiet_since_ns > 10000.0)
        break;
      if ($realtime - quiet_since_ns > 200000.0)
        break;
    end
    if (!stream_may_end())
      fail($sformatf("the LLR stream ends at word %0d, the case gives %0d words", expect_pointer, expect_count));
    else if (expect_pointer != expect_count)
      note($sformatf("the LLR stream ends at word %0d inside epoch %0d, which an overflow cuts (%0d words at most)",
                     expect_pointer, current_epoch, expect_count));
    note($sformatf("LLR stream drained: %0d words taken, %0d compared, %0d differ; mon_out checked in %0d cycles",
                   received_words, compared_words, mismatch_count, monitor_checked));
    report_lane_rates();
  endtask

  // Final counters
  task automatic check_counters();
    logic [15:0] late;
    logic [15:0] discard;
    logic [15:0] overflow [4];
    logic [15:0] guard;
    logic [15:0] status;
    int overflow_sum;
    reg_read(ADDR_LATE_COUNT, late);
    reg_read(ADDR_DISCARD_COUNT, discard);
    overflow_sum = 0;
    for (int n = 0; n < 4; n++) begin
      reg_read(ADDR_OVERFLOW_COUNT0 + 8'(n), overflow[n]);
      overflow_sum += int'(overflow[n]);
    end
    reg_read(ADDR_GUARD_SUM, guard);
    reg_read(ADDR_STATUS, status);
    note($sformatf("LATE_COUNT %0d, DISCARD_COUNT %0d, OVERFLOW_COUNT %0d/%0d/%0d/%0d, GUARD_SUM %0d, STATUS 0x%04h",
                   late, discard, overflow[0], overflow[1], overflow[2], overflow[3], guard, status));
    if (counts[0] != 32'hFFFFFFFF && 32'(late) != counts[0])
      fail($sformatf("LATE_COUNT is %0d, expected %0d", late, counts[0]));
    if (counts[1] != 32'hFFFFFFFF && 32'(discard) != counts[1])
      fail($sformatf("DISCARD_COUNT is %0d, expected %0d", discard, counts[1]));
    if (counts[2] != 32'hFFFFFFFF && 32'(overflow_sum) != counts[2])
      fail($sformatf("the overflow counts add up to %0d, expected %0d", overflow_sum, counts[2]));
    if (counts[3] != 32'hFFFFFFFF && 32'(guard) != counts[3])
      fail($sformatf("GUARD_SUM is %0d, expected %0d", guard, counts[3]));
    if (status[7:4] != 4'hF && !case_has_cut_epoch())
      fail($sformatf("STATUS.aligned is 0x%01h after the closing markers", status[7:4]));
    if (!status_clear_scheduled) begin
      for (int n = 0; n < 4; n++)
        if (status[8 + n] != (overflow[n] != 0))
          fail($sformatf("STATUS.overflow[%0d] is %0d with OVERFLOW_COUNT%0d = %0d", n, status[8 + n], n, overflow[n]));
      if (status[STATUS_LATE] != (late != 0) && core_resets == 0)
        fail($sformatf("STATUS.late is %0d with LATE_COUNT = %0d", status[STATUS_LATE], late));
    end
  endtask

  // Workload figures
  function automatic bit case_has_stall();
    for (int i = 0; i < action_count; i++)
      if (schedule[4 * i + 1] == 2)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic report_figures();
    logic [15:0] symbol_cycles;
    logic [15:0] latency;
    int expected_cycles;
    reg_read(ADDR_SYMBOL_CYCLES, symbol_cycles);
    reg_read(ADDR_LLR_LATENCY, latency);
    if (!case_has_stall())
      fail("the workload has no decoder stall, so it builds no scorer backlog");
    $display("FIGURE symbol_cycles %0d", symbol_cycles);
    $display("FIGURE llr_latency_cycles %0d", latency);
    expected_cycles = (256 + codewords_per_cycle - 1) / codewords_per_cycle;
    if (symbol_cycles > 64 || int'(symbol_cycles) != expected_cycles)
      fail($sformatf("SYMBOL_CYCLES is %0d with a backlog, expected ceil(256 / %0d) = %0d", symbol_cycles,
                     codewords_per_cycle, expected_cycles));
    if (int'(latency) - int'(symbol_cycles) > 30)
      fail($sformatf("LLR_LATENCY %0d exceeds SYMBOL_CYCLES %0d by more than 30", latency, symbol_cycles));
  endtask

  // Watchdog
  initial begin
    longint progress;
    longint previous;
    previous = -1;
    forever begin
      #500000.0;
      progress = longint'(lane_sent[0] + lane_sent[1] + lane_sent[2] + lane_sent[3] + received_words + reg_transfers)
                 + (longint'(case_index) << 40);
      if (progress == previous) begin
        fail("watchdog: no lane word, LLR word or register transfer for 500 us");
        finish_run();
      end
      previous = progress;
      if ($realtime > 60.0e6) begin
        fail("watchdog: the run exceeds 60 ms of simulated time");
        finish_run();
      end
    end
  end

  // Clear the state of the case before and start the next one from a power-on reset
  task automatic begin_next_case(input string name);
    traffic_enabled = 1'b0;
    case_index++;
    test_name = name;
    case_dir = {case_root, "/", name};
    hold_total_ns = 0.0;
    hold_at_ns = 0.0;
    for (int n = 0; n < 4; n++) begin
      lane_sent[n] = 0;
      lane_done[n] = 1'b0;
      lane_events[n] = 0;
      lane_first_event_ns[n] = 0.0;
      lane_last_event_ns[n] = 0.0;
    end
    ready_percent = 100;
    ready_burst_on = 0;
    ready_burst_off = 0;
    ready_burst_phase = 0;
    stall_until_ns = 0.0;
    expect_pointer = 0;
    current_epoch = 0;
    received_words = 0;
    compared_words = 0;
    mismatch_count = 0;
    last_llr_ns = 0.0;
    schedule_done = 1'b0;
    reset_actions = 0;
    register_reset_position = 0;
    core_resets = 0;
    log_table_loaded = 1'b0;
    status_clear_scheduled = 1'b0;
    table_data2_value = '0;
    all_reset_total = 0;
    all_reset_index = 0;
    set_up_first_transfer = reg_transfers;
    for (int i = 0; i < 4; i++)
      table_data_known[i] = 1'b0;
    note("next case of the run");
  endtask

  task automatic run_case();
    load_case();
    case (test_name)
      "workload": ready_percent = 70;
      "reset_core", "reset_all", "reset_lane": ready_percent = 40 + $urandom_range(0, 60);
      "stall_recovery": ready_percent = 90;
      default: begin
        ready_burst_on = 3 + $urandom_range(0, 20);
        ready_burst_off = 1 + $urandom_range(0, 6);
      end
    endcase
    if ($value$plusargs("ready_percent=%d", ready_percent)) begin
      ready_burst_on = 0;
      note($sformatf("llr_ready is high in %0d%% of the cycles", ready_percent));
    end
    power_on_reset();
    if (test_name == "regport")
      regport_before_set_up();
    set_up_case();
    if (test_name == "regport")
      regport_tables();
    reg_read(ADDR_TABLE_DATA0 + 8'd2, table_data2_value);
    measure_transfer();

    // Start traffic
    traffic_start_ns = $realtime + 100.0;
    traffic_enabled = 1'b1;
    note($sformatf("traffic starts at %0.1f ns", traffic_start_ns));
    if (test_name == "regport")
      start_regport_during_traffic();
    if (test_name == "dark_lane")
      start_init_during_traffic();
    run_schedule();
    wait (!regport_traffic_busy && !init_traffic_busy);
    drain();
    check_counters();
    if (has_hits_end)
      check_sweep_split(0, 32);
    if (test_name == "update_engine")
      limit_phase_run();
    if (test_name == "reset_reg")
      table_command_register_resets();
    if (test_name == "workload")
      report_figures();
    if (test_name == "regport")
      regport_after_traffic();
    if (test_name == "reset_all") begin
      check_codebook1_sample("after the resets");
      check_log_sample("after the resets");
    end
    check_outputs_known("at the end");
  endtask

  // Run selection
  initial begin
    wait (clocks_configured);
    note($sformatf("seed %0d, core_clk %0.3f ns, lane_clk %0.3f/%0.3f/%0.3f/%0.3f ns", seed, core_period_ns,
                   lane_period_ns[0], lane_period_ns[1], lane_period_ns[2], lane_period_ns[3]));
    foreach (case_names[c]) begin
      if (c > 0)
        begin_next_case(case_names[c]);
      run_case();
    end
    finish_run();
  end
