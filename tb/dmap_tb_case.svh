// Case files

  logic [31:0] meta [32];
  logic [31:0] word_buffer [MAX_LANE_WORDS];
  logic [31:0] lane_word [4][MAX_LANE_WORDS];
  logic [63:0] expect_word [MAX_LLR_WORDS];
  logic [31:0] epoch_first [MAX_EPOCHS + 1];
  logic [31:0] check_code [MAX_EPOCHS];
  logic [31:0] schedule [MAX_ACTIONS * 4];
  logic [31:0] counts [4] = '{default: '0};
  logic [63:0] codebook0 [64];
  logic [63:0] codebook1 [64];
  logic [63:0] codebook0_reload [64];
  logic [63:0] codebook1_reload [64];
  logic [15:0] log_table [256];
  logic [31:0] hits_after [256];
  logic [47:0] flux_after [256];
  logic [31:0] hits_end [256];

  int lane_count [4] = '{default: 0};
  int expect_count = 0;
  int epoch_count = 0;
  int codewords_per_cycle = 0;
  int codebook_words = 0;
  int action_count = 0;
  real time_unit_ns = 0.0;
  real lane_offset_ns [4] = '{default: 0.0};
  logic [23:0] time_origin = '0;
  longint epoch_units [MAX_EPOCHS + 1];
  int lane_marker_word [4][MAX_EPOCHS + 1];
  bit has_reload [2] = '{default: 0};
  bit has_hits_after = 0;
  bit has_flux_after = 0;
  bit has_hits_end = 0;

  function automatic bit file_exists(string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  function automatic longint word_units(logic [31:0] word);
    return longint'((word[23:0] - time_origin) & 24'hFFFFFF);
  endfunction

  task automatic read_required(string name, output bit ok);
    ok = file_exists({case_dir, "/", name});
    if (!ok)
      fail($sformatf("case file %s/%s is missing", case_dir, name));
  endtask

  task automatic load_case();
    bit ok;
    bit all_ok;
    int units_to_epoch [longint];
    longint units;
    int index;
    string names [9];
    int errors_before;

    errors_before = error_count;
    names = '{"meta.hex", "lane0.hex", "lane1.hex", "lane2.hex", "lane3.hex", "expect.hex",
              "epochs.hex", "check.hex", "schedule.hex"};
    all_ok = 1'b1;
    foreach (names[i]) begin
      read_required(names[i], ok);
      all_ok &= ok;
    end
    read_required("counts.hex", ok);
    all_ok &= ok;
    read_required("codebook0.hex", ok);
    all_ok &= ok;
    read_required("codebook1.hex", ok);
    all_ok &= ok;
    read_required("logtable.hex", ok);
    all_ok &= ok;
    if (!all_ok) begin
      note("the case is incomplete, so the run cannot start");
      finish_run();
    end

    // Read scalar files
    foreach (meta[i])
      meta[i] = '0;
    $readmemh({case_dir, "/meta.hex"}, meta);
    $readmemh({case_dir, "/counts.hex"}, counts);
    $readmemh({case_dir, "/codebook0.hex"}, codebook0);
    $readmemh({case_dir, "/codebook1.hex"}, codebook1);
    $readmemh({case_dir, "/logtable.hex"}, log_table);
    for (int n = 0; n < 4; n++)
      lane_count[n] = int'(meta[n]);
    expect_count = int'(meta[4]);
    codewords_per_cycle = int'(meta[5]);
    epoch_count = int'(meta[14]);
    codebook_words = int'(meta[16]);
    time_unit_ns = real'(meta[9]) / 1.0e6;
    for (int n = 0; n < 4; n++)
      lane_offset_ns[n] = real'(meta[10 + n]) / 1.0e3;

    // Check sizes
    if (codewords_per_cycle < 4 || codewords_per_cycle > 6)
      fail($sformatf("meta.hex gives P = %0d, outside 4 to 6", codewords_per_cycle));
    if (codebook_words != (256 + codewords_per_cycle - 1) / codewords_per_cycle)
      fail($sformatf("meta.hex gives %0d codebook words for P = %0d", codebook_words, codewords_per_cycle));
    if (expect_count > MAX_LLR_WORDS || epoch_count >= MAX_EPOCHS)
      fail("the case is larger than the bench's arrays");
    for (int n = 0; n < 4; n++)
      if (lane_count[n] < 1 || lane_count[n] > MAX_LANE_WORDS)
        fail($sformatf("lane %0d has %0d words", n, lane_count[n]));
    if (error_count > errors_before)
      finish_run();

    // Read lane words
    for (int n = 0; n < 4; n++) begin
      $readmemh({case_dir, "/lane", $sformatf("%0d", n), ".hex"}, word_buffer);
      for (int k = 0; k < lane_count[n]; k++)
        lane_word[n][k] = word_buffer[k];
    end
    $readmemh({case_dir, "/expect.hex"}, expect_word);
    $readmemh({case_dir, "/epochs.hex"}, epoch_first);
    $readmemh({case_dir, "/check.hex"}, check_code);
    foreach (schedule[i])
      schedule[i] = '0;
    $readmemh({case_dir, "/schedule.hex"}, schedule);

    // Read optional tables
    for (int n = 0; n < 2; n++) begin
      has_reload[n] = file_exists({case_dir, "/codebook", $sformatf("%0d", n), "_reload.hex"});
    end
    if (has_reload[0])
      $readmemh({case_dir, "/codebook0_reload.hex"}, codebook0_reload);
    if (has_reload[1])
      $readmemh({case_dir, "/codebook1_reload.hex"}, codebook1_reload);
    has_hits_after = file_exists({case_dir, "/hits_after.hex"});
    has_flux_after = file_exists({case_dir, "/flux_after.hex"});
    if (has_hits_after)
      $readmemh({case_dir, "/hits_after.hex"}, hits_after);
    if (has_flux_after)
      $readmemh({case_dir, "/flux_after.hex"}, flux_after);
    has_hits_end = file_exists({case_dir, "/hits_end.hex"});
    if (has_hits_end)
      $readmemh({case_dir, "/hits_end.hex"}, hits_end);

    // Count schedule actions
    action_count = 0;
    while (action_count < MAX_ACTIONS && schedule[4 * action_count + 1] != 0)
      action_count++;
    if (action_count == MAX_ACTIONS)
      fail("schedule.hex has no end action");

    // Check the first words
    time_origin = lane_word[0][0][23:0];
    for (int n = 0; n < 4; n++)
      if (!lane_word[n][0][31] || lane_word[n][0][23:0] != time_origin)
        fail($sformatf("lane %0d does not start with the marker of epoch 0", n));
    if (epoch_first[epoch_count] != expect_count)
      fail($sformatf("epochs.hex ends with %0d, meta.hex gives %0d LLR words", epoch_first[epoch_count], expect_count));

    // Number the epochs by their start times
    for (int n = 0; n < 4; n++)
      for (int k = 0; k < lane_count[n]; k++)
        if (lane_word[n][k][31])
          units_to_epoch[word_units(lane_word[n][k])] = 0;
    index = 0;
    if (units_to_epoch.first(units)) begin
      do begin
        units_to_epoch[units] = index;
        if (index <= MAX_EPOCHS)
          epoch_units[index] = units;
        index++;
      end while (units_to_epoch.next(units));
    end
    if (index != epoch_count + 1)
      fail($sformatf("the lanes carry %0d epoch markers, meta.hex gives %0d epochs and a closing marker",
                     index, epoch_count));
    for (int n = 0; n < 4; n++) begin
      for (int e = 0; e <= epoch_count; e++)
        lane_marker_word[n][e] = -1;
      for (int k = 0; k < lane_count[n]; k++)
        if (lane_word[n][k][31])
          lane_marker_word[n][units_to_epoch[word_units(lane_word[n][k])]] = k;
    end

    note($sformatf("case %s: P %0d, lanes %0d/%0d/%0d/%0d words, %0d LLR words in %0d epochs, %0d actions",
                   case_dir, codewords_per_cycle, lane_count[0], lane_count[1], lane_count[2], lane_count[3],
                   expect_count, epoch_count, action_count));
    if (error_count > errors_before)
      finish_run();
  endtask

  // Reset value of WINDOW for the case's P
  function automatic logic [15:0] window_reset_value();
    logic [15:0] value;
    value = 16'd320;
    if (codewords_per_cycle == 4)
      value = 16'd208;
    if (codewords_per_cycle == 5)
      value = 16'd256;
    return value;
  endfunction
