// Lane elastic buffer

module lane_buffer (
    input  logic        lane_clk,
    input  logic        lane_rst_n,
    input  logic        lane_valid,
    input  logic [31:0] lane_data,

    input  logic        core_clk,
    input  logic        core_rst_raw_n,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        pop,
    input  logic        newest_clear,
    output logic [30:0] head_word,
    output logic        head_valid,
    output logic [23:0] newest_time,
    output logic        newest_valid,
    output logic        flush,
    output logic        drop_pulse,
    output logic        head_stale
);

    logic buffer_rst_raw_n;
    logic unused_reserved;

    assign buffer_rst_raw_n = lane_rst_n & core_rst_raw_n;
    assign unused_reserved  = lane_data[30];

    // Lane side reset
    logic lane_side_rst_n;

    reset_sync #(
        .ASYNC_ASSERT (1'b1)
    ) u_lane_reset (
        .clk       (lane_clk),
        .rst_n_in  (buffer_rst_raw_n),
        .test_mode (test_mode),
        .rst_n_out (lane_side_rst_n)
    );

    // Bring the read pointer to the lane side
    logic [4:0] read_gray_q;
    logic [4:0] read_gray_lane;

    sync_2ff #(
        .WIDTH (5)
    ) u_read_sync (
        .clk   (lane_clk),
        .rst_n (lane_side_rst_n),
        .d     (read_gray_q),
        .q     (read_gray_lane)
    );

    // Write pointer and drop counter
    logic [4:0] write_binary_q;
    logic [4:0] write_gray_q;
    logic [4:0] write_next;
    logic [3:0] drop_gray_q;
    logic [3:0] drop_binary;
    logic [3:0] drop_next;
    logic       full;
    logic       write_enable;
    logic       drop;

    assign full         = write_gray_q == {~read_gray_lane[4:3], read_gray_lane[2:0]};
    assign write_enable = lane_valid & ~full & lane_side_rst_n;
    assign drop         = lane_valid & full;
    assign write_next   = write_binary_q + 5'd1;

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            drop_binary[i] = ^(drop_gray_q >> i);
        end
    end

    assign drop_next = drop_binary + 4'd1;

    always_ff @(posedge lane_clk or negedge lane_side_rst_n) begin
        if (!lane_side_rst_n) begin
            write_binary_q <= '0;
            write_gray_q   <= '0;
            drop_gray_q    <= '0;
        end else begin
            if (write_enable) begin
                write_binary_q <= write_next;
                write_gray_q   <= write_next ^ (write_next >> 1);
            end
            if (drop) begin
                drop_gray_q <= drop_next ^ (drop_next >> 1);
            end
        end
    end

    // Store words behind one clock gate each
    //
    // Every enable is qualified by the lane reset. The write pointer clears
    // under that same reset, so the enables are already low when the decoded
    // pointer moves, and no stored word changes while the core can read it.
    logic [15:0][30:0] words;

    for (genvar i = 0; i < 16; i++) begin : g_word
        logic        word_enable;
        logic        word_clk;
        logic [30:0] word_q;

        assign word_enable = write_enable & (write_binary_q[3:0] == 4'(i));

        clock_gate u_word_gate (
            .clk       (lane_clk),
            .enable    (word_enable),
            .test_mode (test_mode),
            .gclk      (word_clk)
        );

        always_ff @(posedge word_clk) begin
            word_q <= {lane_data[31], lane_data[29:0]};
        end

        assign words[i] = word_q;
    end

    // Learn of the buffer reset on the core side
    //
    // The pointers and this flag both cross in two stages, so a pointer that
    // jumped or was half cleared under the asynchronous reset can arrive one
    // core cycle before flush. Every output derived from the pointers passes
    // one more register and is masked with flush, which is up by then.
    logic lane_live;

    sync_2ff #(
        .WIDTH (1)
    ) u_flush_sync (
        .clk   (core_clk),
        .rst_n (rst_n),
        .d     (buffer_rst_raw_n),
        .q     (lane_live)
    );

    assign flush = ~lane_live;

    // Bring the write pointer and drop counter to the core side
    logic [4:0] write_gray_core;
    logic [3:0] drop_gray_core;

    sync_2ff #(
        .WIDTH (5)
    ) u_write_sync (
        .clk   (core_clk),
        .rst_n (rst_n),
        .d     (write_gray_q),
        .q     (write_gray_core)
    );

    sync_2ff #(
        .WIDTH (4)
    ) u_drop_sync (
        .clk   (core_clk),
        .rst_n (rst_n),
        .d     (drop_gray_q),
        .q     (drop_gray_core)
    );

    // Read pointer, newest word and drop steps
    logic [4:0]  read_binary_q;
    logic [4:0]  read_next;
    logic [4:0]  read_gray_next;
    logic        head_next;
    logic [4:0]  freed_next;
    logic [30:0] head_q;
    logic        head_valid_q;
    logic [4:0]  write_binary_core;
    logic        newest_valid_q;
    logic [3:0]  drop_reference_q;
    logic        drop_seen;
    logic        drop_pulse_q;
    logic [4:0]  stale_end_q;
    logic        stale_q;
    logic        newest_parity_q;
    logic        arrived;

    assign read_next      = read_binary_q + {4'd0, pop & head_valid};
    assign read_gray_next = read_next ^ (read_next >> 1);
    assign head_next      = write_gray_core != read_gray_next;
    assign freed_next     = read_next + {4'd0, head_next};

    always_comb begin
        for (int i = 0; i < 5; i++) begin
            write_binary_core[i] = ^(write_gray_core >> i);
        end
    end

    assign drop_seen = drop_gray_core != drop_reference_q;

    // Detect a new word by the parity of the synchronized Gray pointer
    //
    // Each write flips exactly one pointer bit, and the core clock is more
    // than twice the lane clock, so no two writes fall between two samples.
    // No pointer arrives while the core side flushes. A marker that the
    // merge issues without this lane clears the time stamp until the next
    // word, and a word in the same cycle keeps it.
    assign arrived = write_binary_core[0] ^ newest_parity_q;

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_binary_q    <= '0;
            read_gray_q      <= '0;
            head_valid_q     <= 1'b0;
            newest_valid_q   <= 1'b0;
            drop_reference_q <= '0;
            drop_pulse_q     <= 1'b0;
        end else if (flush) begin
            read_binary_q    <= '0;
            read_gray_q      <= '0;
            head_valid_q     <= 1'b0;
            newest_valid_q   <= 1'b0;
            drop_reference_q <= drop_gray_core;
            drop_pulse_q     <= 1'b0;
        end else begin
            read_binary_q    <= read_next;
            read_gray_q      <= freed_next ^ (freed_next >> 1);
            head_valid_q     <= head_next;
            newest_valid_q   <= (newest_valid_q & ~newest_clear) | arrived;
            drop_reference_q <= drop_gray_core;
            drop_pulse_q     <= drop_seen;
        end
    end

    // Mark the words taken before the last drop
    //
    // The write pointer of the last word before a drop crosses no later than
    // the drop count, because a lane clock period is longer than a core_clk
    // period plus the 5 ns bound on the first stages. Every word below the
    // synchronized write pointer of the cycle that sees the drop was
    // therefore taken before it, and the head word stays stale until the
    // read pointer reaches that place. The word of the next lane edge may be
    // marked too, which only discards it.
    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            stale_end_q <= '0;
            stale_q     <= 1'b0;
        end else if (flush) begin
            stale_end_q <= '0;
            stale_q     <= 1'b0;
        end else if (drop_seen) begin
            stale_end_q <= write_binary_core;
            stale_q     <= read_next != write_binary_core;
        end else begin
            stale_q     <= stale_q & (read_next != stale_end_q);
        end
    end

    // Register the head word
    //
    // The word at the next read pointer is loaded until it is marked valid,
    // once the synchronized write pointer has passed it, and then held until
    // it is popped. The pointer sent to the lane side counts a valid head
    // word as read, so the lane may reuse its place in the array.
    always_ff @(posedge core_clk) begin
        if (!head_valid_q || pop) begin
            head_q <= words[read_next[3:0]];
        end
    end

    // Register the newest time stamp
    // The crossing ends in this register, so the merge's compares stay inside core_clk.
    logic [23:0] newest_time_q;
    logic        newest_seen_q;

    always_ff @(posedge core_clk) begin
        newest_time_q <= words[write_binary_core[3:0] - 4'd1][23:0];
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            newest_seen_q   <= 1'b0;
            newest_parity_q <= 1'b0;
        end else begin
            newest_seen_q   <= ((newest_valid_q & ~newest_clear) | arrived) & ~flush;
            newest_parity_q <= write_binary_core[0];
        end
    end

    // Read the newest word
    //
    // The newest word cannot be rewritten while it is addressed: the lane
    // would have to run 15 words ahead of the synchronized write pointer,
    // which lags by at most two lane words.
    assign head_word    = head_q;
    assign head_valid   = head_valid_q & ~flush;
    assign newest_time  = newest_time_q;
    assign newest_valid = newest_seen_q & ~flush;
    assign drop_pulse   = drop_pulse_q & ~flush;
    assign head_stale   = stale_q;

endmodule
