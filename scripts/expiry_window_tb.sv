// Merge expiry against the window rule

module expiry_window_tb;

    localparam int HALF = 1 << 23;
    localparam int WRAP = 1 << 24;
    localparam int SPAN = 70000;
    localparam int PARK = WRAP - 1;

    logic             clk = 1'b0;
    logic             rst_n = 1'b0;
    logic [3:0][30:0] head_word = '0;
    logic [3:0]       head_valid = '0;
    logic [3:0][23:0] newest_time = '0;
    logic [3:0]       newest_valid = '0;
    logic [3:0]       newest_clear;
    logic [3:0]       flush = '1;
    logic [3:0]       drop_pulse = '0;
    logic [3:0]       head_stale = '0;
    logic [3:0]       pop;
    logic [15:0]      window = '0;
    logic             init_done = 1'b0;
    logic             ev_valid;
    logic             ev_ready = 1'b1;
    logic             ev_marker;
    logic [7:0]       ev_pixel;
    logic [23:0]      ev_time;
    logic             marker_pulse;
    logic [2:0]       discard_pulse;
    logic [3:0]       aligned;

    // The release 1.4 merge has no newest_clear, and the implicit connection
    // leaves it open there.
    event_merge dut (.*);

    always #5 clk = ~clk;

    int markers = 0;
    int checks = 0;
    int misses = 0;

    always @(posedge clk) begin
        if (marker_pulse) begin
            markers <= markers + 1;
        end
    end

    // Present one word on a lane as its buffer does
    //
    // Inputs change on the falling edge. The word is stable a cycle before
    // head_valid rises, and head_valid falls after the edge that pops it.
    task automatic present(input int lane, input logic [30:0] word);
        head_word[lane] = word;
        @(negedge clk);
        head_valid[lane] = 1'b1;
        while (1) begin
            @(negedge clk);
            if (pop[lane]) begin
                @(negedge clk);
                head_valid[lane] = 1'b0;
                break;
            end
        end
    endtask

    function automatic logic [30:0] marker(input int epoch, input int time_stamp);
        return {1'b1, 6'(epoch), 24'(time_stamp)};
    endfunction

    // Give a lane a new newest time stamp
    task automatic stamp(input int lane, input int time_stamp);
        newest_time[lane] = 24'(time_stamp);
        newest_valid[lane] = 1'b1;
        @(negedge clk);
    endtask

    task automatic wait_cycles(input int count);
        repeat (count) @(negedge clk);
    endtask

    // Align the head lane alone and open epoch 1
    int epoch;

    task automatic start(input int head_lane, input int stamp_lane, input int window_value);
        rst_n = 1'b0;
        init_done = 1'b0;
        flush = '1;
        head_valid = '0;
        newest_valid = '0;
        window = 16'(window_value);
        wait_cycles(3);
        rst_n = 1'b1;
        init_done = 1'b1;
        flush[head_lane] = 1'b0;
        wait_cycles(2);
        present(head_lane, marker(1, 0));
        wait_cycles(4);
        epoch = 2;
        flush[stamp_lane] = 1'b0;
        stamp(stamp_lane, PARK);
    endtask

    // Check one lag of the stamp lane behind a presented marker
    //
    // The stamp lane is out of flush but never presents a marker, so the
    // presented one can only leave by expiry.
    logic [23:0] head_time;

    task automatic check_lag(input int head_lane, input int stamp_lane, input int lag);
        int count_before;
        logic expected;
        logic issued;
        count_before = markers;
        stamp(stamp_lane, (int'(head_time) + lag) % WRAP);
        wait_cycles(6);
        expected = (int'(window) <= lag) && (lag < HALF);
        issued = markers != count_before;
        checks++;
        if (issued != expected) begin
            misses++;
            if (misses <= 10) begin
                $display("MISS head lane %0d, stamp lane %0d, window %0d, head %06h, lag %0d: expired %0d, rule %0d",
                         head_lane, stamp_lane, window, head_time, lag, issued, expected);
            end
        end
        if (issued) begin
            stamp(stamp_lane, (int'(head_time) + PARK) % WRAP);
            fork
                present(head_lane, marker(epoch, int'(head_time)));
            join_none
            epoch = (epoch + 1) % 64;
            wait_cycles(8);
        end
    endtask

    task automatic sweep(input int head_lane, input int stamp_lane, input int window_value,
                         input logic [23:0] head_value);
        int misses_before;
        misses_before = misses;
        start(head_lane, stamp_lane, window_value);
        head_time = head_value;
        stamp(stamp_lane, (int'(head_time) + PARK) % WRAP);
        fork
            present(head_lane, marker(epoch, int'(head_time)));
        join_none
        epoch = epoch + 1;
        wait_cycles(8);
        for (int lag = HALF - SPAN; lag <= HALF + SPAN; lag++) begin
            check_lag(head_lane, stamp_lane, lag);
        end
        for (int lag = WRAP - SPAN; lag < WRAP + SPAN; lag++) begin
            check_lag(head_lane, stamp_lane, lag % WRAP);
        end
        $display("head lane %0d, stamp lane %0d, window %0d, head %06h: %0d misses",
                 head_lane, stamp_lane, window_value, head_value, misses - misses_before);
    endtask

    initial begin
        int windows [4] = '{0, 1, 208, 65535};
        for (int w = 0; w < 4; w++) begin
            sweep(0, 3, windows[w], 24'h000040);
            sweep(3, 1, windows[w], 24'hFFFFC0);
        end
        $display("%0d lags checked, %0d misses", checks, misses);
        if (misses == 0 && checks > 0) begin
            $display("EXPIRY CHECK PASS");
        end else begin
            $display("EXPIRY CHECK FAIL");
        end
        $finish;
    end

endmodule
