// Merge after a marker that leaves a silent lane behind

module stale_stamp_formal (
    input logic        clk,
    input logic [23:0] start_in,
    input logic [23:0] length_in,
    input logic [23:0] distance_in,
    input logic [15:0] window_in,
    input logic [1:0]  marker_delay_in,
    input logic [1:0]  event_delay_in
);

    localparam int LAST = 30;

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
    logic [15:0]      window;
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
    logic [23:0] start_time;
    logic [23:0] length;
    logic [23:0] distance;
    logic [1:0]  marker_delay;
    logic [1:0]  event_delay;

    always_ff @(posedge clk) begin
        if (cycle == '0) begin
            start_time <= start_in;
            length <= length_in;
            distance <= distance_in;
            window <= window_in;
            marker_delay <= marker_delay_in;
            event_delay <= event_delay_in;
        end
    end

    // Keep to the interface: an epoch shorter than half the wrap less 128,
    // and an event that expires marker 2 by its own lane's time stamp
    always_comb begin
        if (cycle != '0) begin
            assume (window != '0);
            assume (length != '0 && length < 24'h7FFF80);
            assume (distance >= 24'(window) && !distance[23]);
        end
    end

    assign rst_n     = cycle >= 6'd2;
    assign init_done = rst_n;
    assign ev_ready  = 1'b1;
    assign flush     = 4'b0100;
    assign drop_pulse = '0;
    assign head_stale = '0;

    // Write the words of lanes 0, 1 and 3
    //
    // All three send marker 1 at start_time. Lanes 0 and 1 then send marker
    // 2 at start_time + length, lane 1 first, and lane 0 an event distance
    // later. Lane 3 stays silent. Each buffer presents its head and time
    // stamp as lane_buffer does, and a clear drops the stamp until the next
    // word.
    logic [23:0] marker2_time;
    logic [23:0] event_time;

    assign marker2_time = start_time + length;
    assign event_time   = marker2_time + distance;

    function automatic logic [30:0] lane_word(input int lane, input int index,
                                              input logic [23:0] first, input logic [23:0] second,
                                              input logic [23:0] third);
        if (index == 0) begin
            return {1'b1, 6'd1, first};
        end else if (index == 1) begin
            return {1'b1, 6'd2, second};
        end
        return {1'b0, 6'(lane), third};
    endfunction

    logic [3:0][1:0] written;
    logic [3:0][1:0] written_q;
    logic [3:0][1:0] read_q;
    logic [3:0]      head_valid_q;
    logic [3:0]      seen_q;
    logic [3:0][23:0] stamp_q;

    always_comb begin
        logic [5:0] marker2_cycle;
        marker2_cycle = 6'd8 + 6'(marker_delay);
        written = '0;
        if (cycle >= 6'd3) begin
            written[0] = 2'd1;
            written[1] = 2'd1;
            written[3] = 2'd1;
        end
        if (cycle >= 6'd8) begin
            written[1] = 2'd2;
        end
        if (cycle >= marker2_cycle) begin
            written[0] = 2'd2;
        end
        if (cycle >= marker2_cycle + 6'd1 + 6'(event_delay)) begin
            written[0] = 2'd3;
        end
    end

    always_ff @(posedge clk) begin
        for (int lane = 0; lane < 4; lane++) begin
            logic [1:0] read_next;
            read_next = read_q[lane] + 2'(pop[lane] & head_valid_q[lane]);
            if (!rst_n) begin
                read_q[lane] <= '0;
                head_valid_q[lane] <= 1'b0;
                seen_q[lane] <= 1'b0;
                written_q[lane] <= '0;
            end else begin
                read_q[lane] <= read_next;
                head_valid_q[lane] <= written[lane] > read_next;
                if (!head_valid_q[lane] || pop[lane]) begin
                    head_word[lane] <= lane_word(lane, int'(read_next), start_time, marker2_time, event_time);
                end
                written_q[lane] <= written[lane];
                seen_q[lane] <= (seen_q[lane] & ~newest_clear[lane]) | (written[lane] != written_q[lane]);
                if (written[lane] != '0) begin
                    stamp_q[lane] <= (written[lane] == 2'd1) ? start_time
                                   : (written[lane] == 2'd2) ? marker2_time : event_time;
                end
            end
        end
    end

    assign head_valid   = head_valid_q;
    assign newest_time  = stamp_q;
    assign newest_valid = seen_q;

    // Check that the event waits for lane 1
    //
    // Once marker 2 has left with lanes 0 and 1, lane 1 is aligned, holds no
    // word, and its time stamp is older than the event, so the event must
    // wait, however old the time stamp that lane 3 had.
    logic [3:0] aligned_q;
    logic       event_out;
    logic       marker2_out = 1'b0;

    always_ff @(posedge clk) begin
        aligned_q <= aligned;
        if (ev_valid && ev_marker && ev_pixel == 8'd2) begin
            marker2_out <= 1'b1;
        end
    end

    assign event_out = ev_valid && !ev_marker;

    always_ff @(posedge clk) begin
        if (rst_n && cycle > 6'd3) begin
            assert (!(event_out && aligned_q[1]));
        end
        if (cycle == 6'(LAST)) begin
            assert (marker2_out);
        end
        cover (cycle == 6'(LAST) && aligned[1] && !aligned[3]);
    end

endmodule
