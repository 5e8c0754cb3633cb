// Merge expiry against the window rule, for every time, lag and window

module expiry_window_formal (
    input logic        clk,
    input logic [23:0] head_time_in,
    input logic [23:0] lag_in,
    input logic [23:0] step_in,
    input logic [1:0]  gap_in,
    input logic [15:0] window_in
);

    localparam int FREE = 8;
    localparam int SECOND = 10;
    localparam int STAMP = 14;
    localparam int CHECK = 26;

    logic [23:0] head_time;
    logic [23:0] lag;
    logic [23:0] step;
    logic [1:0]  gap;
    logic [15:0] window;

    logic [3:0][30:0] head_word;
    logic [3:0]       head_valid;
    logic [3:0][23:0] newest_time;
    logic [3:0]       newest_valid;
    logic [3:0]       newest_clear;
    logic [3:0]       flush;
    logic [3:0]       drop_pulse;
    logic [3:0]       head_stale;
    logic [3:0]       pop;
    logic             rst_n;
    logic             init_done;
    logic             ev_valid;
    logic             ev_ready;
    logic             ev_marker;
    logic [7:0]       ev_pixel;
    logic [23:0]      ev_time;
    logic             marker_pulse;
    logic [2:0]       discard_pulse;
    logic [3:0]       aligned;

    // The release 1.4 merge has no newest_clear, and the implicit connection
    // leaves it open there.
    event_merge dut (.*);

    // Count cycles from power-up
    logic [5:0] cycle = '0;

    always_ff @(posedge clk) begin
        if (cycle != '1) begin
            cycle <= cycle + 6'd1;
        end
    end

    // Take the free values once, so that they hold for the run
    always_ff @(posedge clk) begin
        if (cycle == '0) begin
            head_time <= head_time_in;
            lag <= lag_in;
            step <= step_in;
            gap <= gap_in;
            window <= window_in;
        end
    end

    // Keep lane 3's words in time order
    always_comb begin
        if (cycle != '0) begin
            assume (!step[23]);
        end
    end

    assign rst_n     = cycle >= 6'd2;
    assign init_done = rst_n;
    assign ev_ready  = 1'b1;

    // Present marker 1 at time 0 and then marker 2 at head_time on lane 0
    //
    // Each word stands a cycle before head_valid rises, as from a lane
    // buffer. Lanes 1 and 2 stay in flush. Lane 3 leaves flush once marker 1
    // has left, so marker 2 cannot meet its barrier. Lane 3 then gets a time
    // stamp at head_time + lag, and one to four cycles later a second one,
    // step further on.
    logic [23:0] first_stamp;
    logic [23:0] second_stamp;
    logic        second;

    assign first_stamp  = head_time + lag;
    assign second_stamp = first_stamp + step;
    assign second       = cycle > 6'(STAMP) + 6'(gap);

    logic [1:0] word_index = '0;
    logic       word_valid = 1'b0;

    always_ff @(posedge clk) begin
        if (word_valid && pop[0]) begin
            word_index <= word_index + 2'd1;
            word_valid <= 1'b0;
        end else if (rst_n && (word_index == 2'd0 || (word_index == 2'd1 && cycle >= 6'(SECOND)))) begin
            word_valid <= 1'b1;
        end
    end

    always_comb begin
        head_word = '0;
        head_word[0] = (word_index == 2'd0) ? {1'b1, 6'd1, 24'd0} : {1'b1, 6'd2, head_time};
        head_valid = {3'b000, word_valid};
        newest_time = '0;
        newest_time[3] = second ? second_stamp : first_stamp;
        newest_valid = {cycle >= 6'(STAMP), 3'b000};
        flush = (cycle >= 6'(FREE)) ? 4'b0110 : 4'b1110;
        drop_pulse = '0;
        head_stale = '0;
    end

    // Count the issued markers
    logic [1:0] markers = '0;

    always_ff @(posedge clk) begin
        if (marker_pulse && markers != '1) begin
            markers <= markers + 2'd1;
        end
    end

    // Marker 2 can only leave by expiry on lane 3
    //
    // It must leave only if the time stamp that lane 3 had two cycles before
    // the marker pulse, when the expiry was formed, passes the window rule,
    // and it must have left once the second stamp does.
    logic [23:0] second_lag;
    logic        first_rule;
    logic        second_rule;
    logic [1:0]  second_before = '0;

    assign second_lag  = lag + step;
    assign first_rule  = (lag >= 24'(window)) && !lag[23];
    assign second_rule = (second_lag >= 24'(window)) && !second_lag[23];

    always_ff @(posedge clk) begin
        second_before <= {second_before[0], second};
    end

    always_ff @(posedge clk) begin
        if (cycle == 6'(FREE)) begin
            assert (markers == 2'd1);
        end
        if (cycle > 6'(FREE)) begin
            assert (markers == 2'd1 || first_rule || second_rule);
        end
        if (cycle > 6'(FREE) && marker_pulse) begin
            assert (second_before[1] ? second_rule : first_rule);
        end
        if (cycle == 6'(CHECK)) begin
            assert (markers == 2'd2 || !second_rule);
        end
        cover (cycle == 6'(CHECK) && markers == 2'd2 && !first_rule);
        cover (cycle == 6'(CHECK) && markers == 2'd2 && !second_rule);
    end

endmodule
