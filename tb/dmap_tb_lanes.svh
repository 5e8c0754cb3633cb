// Lane drivers

  bit traffic_enabled = 0;
  real traffic_start_ns = 0.0;
  real hold_total_ns = 0.0;
  real hold_at_ns = 0.0;
  int lane_sent [4] = '{default: 0};
  bit lane_done [4] = '{default: 0};
  int lane_events [4] = '{default: 0};
  real lane_first_event_ns [4] = '{default: 0.0};
  real lane_last_event_ns [4] = '{default: 0.0};

  function automatic real word_target_ns(input int n, input int k);
    return traffic_start_ns + lane_offset_ns[n] + real'(word_units(lane_word[n][k])) * time_unit_ns
           + hold_total_ns;
  endfunction

  function automatic real epoch_start_ns(input int e);
    real earliest;
    earliest = lane_offset_ns[0];
    for (int n = 1; n < 4; n++)
      if (lane_offset_ns[n] < earliest)
        earliest = lane_offset_ns[n];
    return traffic_start_ns + earliest + real'(epoch_units[e]) * time_unit_ns + hold_total_ns;
  endfunction

  // First lane edge at or after a time
  function automatic real lane_edge_at_or_after(input int n, input real at_ns);
    real cycles;
    cycles = $ceil((at_ns - lane_phase_ns[n]) / lane_period_ns[n] - 1.0e-6);
    if (cycles < 0.0)
      cycles = 0.0;
    return lane_phase_ns[n] + cycles * lane_period_ns[n];
  endfunction

  // Bit 30 is reserved and ignored by the block, so it carries noise.
  for (genvar n = 0; n < 4; n++) begin : lane_driver
    initial begin
      int k;
      real edge_ns;
      real target_ns;
      logic [31:0] word;
      lane_valid[n] = 1'b0;
      lane_data[n] = 32'($urandom);
      forever begin
        wait (traffic_enabled);
        k = 0;
        while (k < lane_count[n]) begin
          @(posedge lane_clk[n]);
          edge_ns = $realtime;
          #(lane_drive_ns[n]);
          target_ns = word_target_ns(n, k);
          if ((hold_at_ns == 0.0 || target_ns < hold_at_ns) && edge_ns + lane_period_ns[n] >= target_ns - 0.001) begin
            word = lane_word[n][k];
            word[30] = 1'($urandom);
            lane_valid[n] = 1'b1;
            lane_data[n] = word;
            k++;
            lane_sent[n] = k;
            if (!word[31]) begin
              if (lane_events[n] == 0)
                lane_first_event_ns[n] = edge_ns;
              lane_last_event_ns[n] = edge_ns;
              lane_events[n]++;
            end
          end else begin
            lane_valid[n] = 1'b0;
            lane_data[n] = 32'($urandom);
          end
        end
        @(posedge lane_clk[n]);
        #(lane_drive_ns[n]);
        lane_valid[n] = 1'b0;
        lane_done[n] = 1'b1;

        // Wait for the next case of the run
        wait (!traffic_enabled);
      end
    end
  end

  // Event rate of each lane
  task automatic report_lane_rates();
    real span_ns;
    for (int n = 0; n < 4; n++) begin
      span_ns = lane_last_event_ns[n] - lane_first_event_ns[n];
      if (lane_events[n] > 1 && span_ns > 0.0)
        note($sformatf("lane %0d sent %0d events in %0.1f us, %0.2f M events/s", n, lane_events[n], span_ns / 1000.0,
                       real'(lane_events[n] - 1) * 1000.0 / span_ns));
      else
        note($sformatf("lane %0d sent %0d events", n, lane_events[n]));
    end
  endtask
