// Decoder model and LLR checker

  int ready_percent = 100;
  int ready_burst_on = 0;
  int ready_burst_off = 0;
  int ready_burst_phase = 0;
  real stall_until_ns = 0.0;

  int expect_pointer = 0;
  int current_epoch = 0;
  int received_words = 0;
  int compared_words = 0;
  int mismatch_count = 0;
  int progress_step = 1000;
  real last_llr_ns = 0.0;

  logic previous_valid = '0;
  logic previous_ready = '0;
  logic [63:0] previous_data = '0;
  bit previous_known = 0;
  logic [143:0] monitor_history [2];
  int monitor_good_edges = 0;
  int monitor_checked = 0;

  function automatic logic next_ready();
    if ($realtime < stall_until_ns)
      return 1'b0;
    if (ready_burst_on > 0) begin
      ready_burst_phase = (ready_burst_phase + 1) % (ready_burst_on + ready_burst_off);
      return ready_burst_phase < ready_burst_on;
    end
    if (ready_percent >= 100)
      return 1'b1;
    return $urandom_range(0, 99) < ready_percent;
  endfunction

  function automatic void advance_epoch();
    while (current_epoch < epoch_count && expect_pointer >= int'(epoch_first[current_epoch + 1]))
      current_epoch++;
  endfunction

  function automatic void accept_llr(input logic [63:0] word);
    int code;
    received_words++;
    last_llr_ns = $realtime;
    for (int k = 0; k < 8; k++)
      if (word[8 * k +: 8] == 8'h80)
        fail($sformatf("LLR byte %0d of word %0d is 0x80", k, received_words - 1));
    if (!traffic_enabled) begin
      fail($sformatf("LLR word 0x%016h arrived before traffic started", word));
      return;
    end
    if (limit_phase) begin
      accept_limit_llr(word);
      return;
    end
    if (expect_pointer >= expect_count) begin
      fail($sformatf("LLR word 0x%016h arrived after the last expected word (%0d)", word, expect_count));
      return;
    end
    advance_epoch();
    code = int'(check_code[current_epoch]);
    case (code)
      0, 2, 5: begin
        compared_words++;
        if (word !== expect_word[expect_pointer]) begin
          mismatch_count++;
          fail($sformatf("LLR word %0d (epoch %0d, symbol %0d) is 0x%016h, expected 0x%016h",
                         expect_pointer, current_epoch, expect_pointer - int'(epoch_first[current_epoch]),
                         word, expect_word[expect_pointer]));
        end
      end
      1, 3: ;
      default:
        fail($sformatf("LLR word %0d arrived in epoch %0d, which passes while the core is in reset",
                       expect_pointer, current_epoch));
    endcase
    expect_pointer++;
    if (expect_pointer % progress_step == 0)
      note($sformatf("%0d of %0d LLR words taken, %0d compared", expect_pointer, expect_count, compared_words));
  endfunction

  // The stream may stop inside an epoch that an overflow cuts, if no later epoch gives a word
  function automatic bit stream_may_end();
    if (expect_pointer == expect_count)
      return 1'b1;
    advance_epoch();
    return check_code[current_epoch] == 5 && int'(epoch_first[current_epoch + 1]) == expect_count;
  endfunction

  function automatic bit case_has_cut_epoch();
    for (int e = 0; e < epoch_count; e++)
      if (check_code[e] == 5)
        return 1'b1;
    return 1'b0;
  endfunction

  // Resynchronize after a core reset
  function automatic void resync_after_core_reset(input real release_ns);
    int target;
    target = -1;
    for (int e = 0; e < epoch_count; e++)
      if (check_code[e] == 3 && epoch_start_ns(e) > release_ns) begin
        target = e;
        break;
      end
    if (target < 0) begin
      fail("no epoch of check code 3 follows this core reset");
      return;
    end
    if (expect_pointer > int'(epoch_first[target]))
      fail($sformatf("%0d LLR words arrived before the core reset, epoch %0d starts at word %0d",
                     expect_pointer, target, epoch_first[target]));
    note($sformatf("checker moves from word %0d to word %0d, the first of epoch %0d",
                   expect_pointer, epoch_first[target], target));
    expect_pointer = int'(epoch_first[target]);
    current_epoch = target;
  endfunction

  // Decoder port and monitor bus
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      if (llr_valid !== 1'b0)
        fail("llr_valid is not 0 during core_rst_n");
      previous_known = 1'b0;
      monitor_good_edges = 0;
    end else begin
      if ($isunknown(llr_valid))
        fail("llr_valid is unknown");
      if (llr_valid === 1'b1 && $isunknown(llr_data))
        fail("llr_data is unknown while llr_valid is high");
      if (previous_known && previous_valid === 1'b1 && previous_ready === 1'b0) begin
        if (llr_valid !== 1'b1)
          fail("llr_valid fell before the decoder took the word");
        else if (llr_data !== previous_data)
          fail($sformatf("llr_data changed from 0x%016h to 0x%016h while llr_ready was low",
                         previous_data, llr_data));
      end
      if (llr_valid === 1'b1 && llr_ready === 1'b1)
        accept_llr(llr_data);
      previous_valid = llr_valid;
      previous_ready = llr_ready;
      previous_data = llr_data;
      previous_known = 1'b1;
      if (monitor_good_edges >= 6) begin
        monitor_checked++;
        if (mon_out !== monitor_history[1])
          fail($sformatf("mon_out is 0x%036h, expected mon_in of two cycles before, 0x%036h",
                         mon_out, monitor_history[1]));
      end
      monitor_good_edges++;
    end
    monitor_history[1] = monitor_history[0];
    monitor_history[0] = mon_in;
    #(CORE_DRIVE_NS);
    llr_ready = next_ready();
    mon_in = {$urandom, $urandom, $urandom, $urandom, 16'($urandom)};
    scan_in = 17'($urandom);
  end

  // Check llr_valid gating
  always @(negedge core_rst_n) begin
    #0.1;
    if (!core_rst_n && llr_valid !== 1'b0)
      fail("llr_valid is not 0 right after core_rst_n asserted");
  end

  // Check outputs for unknowns
  task automatic check_outputs_known(input string label);
    if ($isunknown(reg_ack) || $isunknown(reg_rdata) || $isunknown(llr_valid) || $isunknown(llr_data)
        || $isunknown(mon_out) || $isunknown(scan_out))
      fail($sformatf("%s: an output is unknown (reg_ack %b, llr_valid %b, reg_rdata %h, llr_data %h)",
                     label, reg_ack, llr_valid, reg_rdata, llr_data));
  endtask
