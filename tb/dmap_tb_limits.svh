// LLR limits and update saturation

  localparam int LIMIT_GROUPS = 10;
  localparam int LIMIT_SYMBOLS = 4;
  localparam int LIMIT_LANE_WORDS = 32;
  localparam logic [15:0] LIMIT_WEIGHT = 16'd100;
  localparam int LIMIT_CODEWORD = 8'h5A;

  // Event groups: lane, pixel, symbol, first slot, events, slot step
  // Slots -1 and -2 stand for the two slots of codeword LIMIT_CODEWORD, so
  // that one symbol has a single dominant pattern and limits at both +127
  // and -127.
  int limit_event [LIMIT_GROUPS][6] = '{
    '{0, 3, 0, 5, 3, 0},
    '{1, 7, 0, 20, 2, 0},
    '{2, 11, 0, 0, 10, 2},
    '{2, 11, 2, -1, 10, 0},
    '{1, 7, 2, -1, 10, 0},
    '{3, 13, 2, -2, 3, 0},
    '{3, 13, 2, 35, 1, 0},
    '{3, 13, 3, 0, 1, 0},
    '{0, 3, 3, 31, 1, 0},
    '{0, 3, 3, 36, 1, 0}
  };

  bit limit_phase = 0;
  bit limit_traffic = 0;
  real limit_base_ns = 0.0;
  logic [23:0] limit_start = '0;
  logic [31:0] limit_word [4][LIMIT_LANE_WORDS];
  int limit_word_count [4] = '{default: 0};
  bit limit_lane_done [4] = '{default: 0};
  logic [63:0] limit_expect [16];
  int limit_expect_count = 0;
  int limit_received = 0;

  function automatic int limit_units(input logic [31:0] word);
    return int'((word[23:0] - limit_start) & 24'hFFFFFF);
  endfunction

  function automatic real limit_target_ns(input logic [31:0] word);
    return limit_base_ns + real'(limit_units(word)) * time_unit_ns;
  endfunction

  // Drive the lanes
  for (genvar n = 0; n < 4; n++) begin : limit_driver
    initial begin
      int k;
      wait (limit_traffic);
      k = 0;
      while (k < limit_word_count[n]) begin
        @(posedge lane_clk[n]);
        #(lane_drive_ns[n]);
        if ($realtime + lane_period_ns[n] >= limit_target_ns(limit_word[n][k]) - 0.001) begin
          lane_valid[n] = 1'b1;
          lane_data[n] = limit_word[n][k];
          k++;
        end else begin
          lane_valid[n] = 1'b0;
          lane_data[n] = 32'($urandom);
        end
      end
      @(posedge lane_clk[n]);
      #(lane_drive_ns[n]);
      lane_valid[n] = 1'b0;
      limit_lane_done[n] = 1'b1;
    end
  end

  // Check an LLR word of the phase
  function automatic void accept_limit_llr(input logic [63:0] word);
    if (limit_received >= limit_expect_count)
      fail($sformatf("LLR word 0x%016h arrived after the %0d words of the limit traffic", word, limit_expect_count));
    else if (word !== limit_expect[limit_received])
      fail($sformatf("limit traffic LLR word %0d is 0x%016h, expected 0x%016h", limit_received, word,
                     limit_expect[limit_received]));
    limit_received++;
  endfunction

  // Score one symbol from its metrics
  function automatic logic [63:0] score_symbol(input int metric [40], input int table_index, input int shift);
    int best [2][8];
    int pattern;
    int difference;
    logic [9:0] field;
    logic [63:0] word;
    for (int k = 0; k < 8; k++) begin
      best[0][k] = -1;
      best[1][k] = -1;
    end
    for (int i = 0; i < 256; i++) begin
      field = codebook_written[table_index][i / codewords_per_cycle][10 * (i % codewords_per_cycle) +: 10];
      pattern = metric[field[4:0]] + metric[field[9:5]];
      for (int k = 0; k < 8; k++)
        if (pattern > best[i[k]][k])
          best[i[k]][k] = pattern;
    end
    word = '0;
    for (int k = 0; k < 8; k++) begin
      difference = (best[0][k] - best[1][k]) >>> shift;
      if (difference > 127)
        difference = 127;
      if (difference < -127)
        difference = -127;
      word[8 * k +: 8] = 8'(difference);
    end
    return word;
  endfunction

  // Flux word that a sweep writes for these hit counts
  function automatic logic [47:0] swept_flux_word(input logic [31:0] hits);
    int background;
    int signal;
    int ratio;
    background = 4 * int'(hits[15:0]);
    if (background > 65535)
      background = 65535;
    signal = int'(hits[31:16]) > background ? int'(hits[31:16]) - background : 0;
    ratio = (16 * signal) / (background + 1);
    if (ratio > 255)
      ratio = 255;
    return {16'(signal), 16'(background), log_table[ratio]};
  endfunction

  // Wait for the running sweep
  task automatic wait_sweep_end(input string label);
    logic [15:0] status;
    real start_ns;
    start_ns = $realtime;
    do
      reg_read(ADDR_STATUS, status);
    while ((status[STATUS_SWEEP_BUSY] || !status[STATUS_INIT_DONE]) && $realtime - start_ns < 200000.0);
    if (status[STATUS_SWEEP_BUSY])
      fail($sformatf("%s does not end", label));
  endtask

  // Run the phase after the case
  task automatic limit_phase_run();
    int metric [LIMIT_SYMBOLS][40];
    bit scored [LIMIT_SYMBOLS];
    logic [31:0] hits_expected [4];
    logic [31:0] last_marker;
    logic [15:0] counters_before [6];
    logic [63:0] entry;
    logic [47:0] flux_word;
    int pixel [4];
    int lane;
    int shift;
    int slot;
    logic [9:0] pair;
    int time_unit;
    int guard_sum;
    real deadline_ns;

    // Set up the registers
    note("limits: LLR_SHIFT 0, new weights, no automatic sweeps");
    reg_read(ADDR_LATE_COUNT, counters_before[0]);
    reg_read(ADDR_DISCARD_COUNT, counters_before[1]);
    for (int n = 0; n < 4; n++)
      reg_read(ADDR_OVERFLOW_COUNT0 + 8'(n), counters_before[2 + n]);
    shift = 0;
    reg_write(ADDR_UPDATE_INTERVAL, 16'h0000);
    reg_write(ADDR_LLR_SHIFT, 16'(shift));
    reg_write(ADDR_CONTROL, 16'h0000);
    reg_write(ADDR_WEIGHT_INIT, LIMIT_WEIGHT);
    wait_sweep_end("the sweep before the limit traffic");
    reg_write(ADDR_UPDATE_CMD, 16'h0002);
    wait_sweep_end("the initialization sweep before the limit traffic");

    // Build the lane words of one new epoch
    last_marker = lane_word[0][lane_count[0] - 1];
    if (!last_marker[31])
      fail("lane 0 does not end with a marker");
    limit_start = last_marker[23:0] + 24'd640;
    for (int n = 0; n < 4; n++) begin
      limit_word[n][0] = {1'b1, 1'b0, last_marker[29:24] + 6'd1, limit_start};
      limit_word_count[n] = 1;
    end
    foreach (metric[s, m])
      metric[s][m] = 0;
    foreach (scored[s])
      scored[s] = 1'b0;
    foreach (hits_expected[i])
      hits_expected[i] = '0;
    entry = codebook_written[0][LIMIT_CODEWORD / codewords_per_cycle];
    pair = entry[10 * (LIMIT_CODEWORD % codewords_per_cycle) +: 10];
    for (int g = 0; g < LIMIT_GROUPS; g++) begin
      lane = limit_event[g][0];
      pixel[lane] = 64 * lane + limit_event[g][1];
      for (int c = 0; c < limit_event[g][4]; c++) begin
        slot = limit_event[g][3] + c * limit_event[g][5];
        if (slot == -1)
          slot = int'(pair[4:0]);
        if (slot == -2)
          slot = int'(pair[9:5]);
        time_unit = 320 * limit_event[g][2] + 8 * slot + 3;
        limit_word[lane][limit_word_count[lane]] = {1'b0, 1'($urandom), 6'(limit_event[g][1]),
                                                    limit_start + 24'(time_unit)};
        limit_word_count[lane]++;
        metric[limit_event[g][2]][slot] += int'(LIMIT_WEIGHT);
        if (slot < 32)
          hits_expected[lane][31:16] += 16'd1;
        else
          hits_expected[lane][15:0] += 16'd1;
      end
      scored[limit_event[g][2]] = 1'b1;
    end

    // Sort each lane's events by time
    for (int n = 0; n < 4; n++)
      for (int i = 2; i < limit_word_count[n]; i++)
        for (int j = i; j > 1 && limit_units(limit_word[n][j - 1]) > limit_units(limit_word[n][j]); j--) begin
          logic [31:0] word;
          word = limit_word[n][j];
          limit_word[n][j] = limit_word[n][j - 1];
          limit_word[n][j - 1] = word;
        end
    for (int n = 0; n < 4; n++) begin
      limit_word[n][limit_word_count[n]] = {1'b1, 1'b0, last_marker[29:24] + 6'd2,
                                            limit_start + 24'(320 * LIMIT_SYMBOLS)};
      limit_word_count[n]++;
    end

    // Expect the old epoch's two empty symbols, then one word a symbol
    limit_expect_count = 0;
    limit_expect[limit_expect_count++] = 64'h0;
    limit_expect[limit_expect_count++] = 64'h0;
    for (int s = 0; s < LIMIT_SYMBOLS; s++)
      limit_expect[limit_expect_count++] = scored[s] ? score_symbol(metric[s], 0, shift) : 64'h0;
    for (int w = 2; w < limit_expect_count; w++)
      note($sformatf("limits: symbol %0d expects 0x%016h", w - 2, limit_expect[w]));

    // Send the traffic
    limit_received = 0;
    limit_phase = 1'b1;
    limit_base_ns = $realtime + 200.0;
    limit_traffic = 1'b1;
    note($sformatf("limits: %0d/%0d/%0d/%0d lane words in epoch %0d", limit_word_count[0], limit_word_count[1],
                   limit_word_count[2], limit_word_count[3], last_marker[29:24] + 6'd1));
    wait (limit_lane_done[0] && limit_lane_done[1] && limit_lane_done[2] && limit_lane_done[3]);
    deadline_ns = $realtime + 100000.0;
    while (limit_received < limit_expect_count && $realtime < deadline_ns)
      #1000.0;
    #2000.0;
    if (limit_received != limit_expect_count)
      fail($sformatf("the limit traffic gave %0d LLR words, expected %0d", limit_received, limit_expect_count));
    note($sformatf("limits: %0d LLR words taken", limit_received));

    // Check the counters and the guard sum
    reg_check(ADDR_LATE_COUNT, counters_before[0], 16'hFFFF, "LATE_COUNT after the limit traffic");
    reg_check(ADDR_DISCARD_COUNT, counters_before[1], 16'hFFFF, "DISCARD_COUNT after the limit traffic");
    for (int n = 0; n < 4; n++)
      reg_check(ADDR_OVERFLOW_COUNT0 + 8'(n), counters_before[2 + n], 16'hFFFF,
                "OVERFLOW_COUNT after the limit traffic");
    guard_sum = 0;
    for (int m = 32; m < 40; m++)
      guard_sum += metric[LIMIT_SYMBOLS - 1][m];
    reg_check(ADDR_GUARD_SUM, 16'(guard_sum), 16'hFFFF, "GUARD_SUM after the limit traffic");

    // Check the hit counts, then the flux words after a sweep
    for (int n = 0; n < 4; n++) begin
      table_point(TABLE_HITS, pixel[n]);
      table_read_entry(2, entry);
      if (entry[31:0] !== hits_expected[n])
        fail($sformatf("hit counts of pixel %0d read 0x%08h after the limit traffic, expected 0x%08h", pixel[n],
                       entry[31:0], hits_expected[n]));
    end
    reg_write(ADDR_UPDATE_CMD, 16'h0001);
    wait_sweep_end("the sweep after the limit traffic");
    for (int n = 0; n < 4; n++) begin
      flux_word = swept_flux_word(hits_expected[n]);
      table_point(TABLE_FLUX, pixel[n]);
      table_read_entry(3, entry);
      if (entry[47:0] !== flux_word)
        fail($sformatf("flux word of pixel %0d reads 0x%012h after the sweep, expected 0x%012h", pixel[n],
                       entry[47:0], flux_word));
      else
        note($sformatf("limits: flux word of pixel %0d is 0x%012h", pixel[n], entry[47:0]));
    end
    limit_phase = 1'b0;
  endtask
