// Codeword scorer

module symbol_scorer #(
    parameter int CODEWORDS_PER_CYCLE = 4
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,

    input  logic         cq_valid,
    output logic         cq_ready,
    input  logic         cq_run,
    input  logic [23:0]  cq_count,
    input  logic [19:0]  cq_mask,
    input  logic         cq_tag,

    output logic         ring_a_read,
    output logic         ring_b_read,
    output logic [7:0]   ring_addr,
    input  logic [31:0]  ring_a_rdata,
    input  logic [31:0]  ring_b_rdata,

    output logic         slot_free,
    output logic         tag_done,
    output logic         tag_done_sel,

    input  logic [3:0]   llr_shift,

    input  logic         cb_req,
    input  logic         cb_write,
    input  logic         cb_select,
    input  logic [5:0]   cb_addr,
    input  logic [63:0]  cb_wdata,
    output logic         cb_ack,
    output logic [63:0]  cb_rdata,

    output logic         lw_valid,
    input  logic         lw_ready,
    output logic [63:0]  lw_data,

    output logic [15:0]  guard_sum,
    output logic [15:0]  symbol_cycles,
    output logic [15:0]  llr_latency,
    input  logic         perf_clear
);

    localparam int P = CODEWORDS_PER_CYCLE;
    localparam int GROUPS = (256 + P - 1) / P;
    localparam int PAIRS = P * (P - 1) / 2;
    localparam logic [5:0] LAST_GROUP = 6'(GROUPS - 1);

    function automatic int pair_index(input int first, input int second);
        return first * P - (first * (first + 1)) / 2 + second - first - 1;
    endfunction

    // Track output queue room
    logic [2:0]   out_count_q;
    logic [1:0]   out_head_q;
    logic [1:0]   out_tail_q;
    logic [3:0]   out_filled_q;
    logic [3:0]   out_symbol_q;
    logic [3:0]   out_tag_q;
    logic [63:0]  out_data_q [4];
    logic         out_pop;
    logic         out_room;

    assign out_room = (out_count_q != 3'd4);

    // Take jobs from the queue
    logic         stage_valid_q;
    logic         stage_ready_q;
    logic         stage_tag_q;
    logic         stage_ready;
    logic         read_active_q;
    logic [4:0]   read_index_q;
    logic [7:0]   read_addr_q;
    logic [18:0]  read_mask_q;
    logic         read_bank_q;
    logic [4:0]   ring_slot_q;
    logic [7:0]   ring_base_q;
    logic         pop;
    logic         pop_symbol;
    logic         pop_run;
    logic         start;

    assign cq_ready = !stage_valid_q && !read_active_q && out_room;
    assign pop = cq_valid && cq_ready;
    assign pop_symbol = pop && !cq_run;
    assign pop_run = pop && cq_run;

    // Read out the ring
    logic         ring_a_read_q;
    logic         ring_b_read_q;
    logic [7:0]   ring_addr_q;
    logic         slot_free_q;
    logic         read1_valid_q;
    logic [4:0]   read1_index_q;
    logic         read1_used_q;
    logic         read1_bank_q;
    logic         read2_valid_q;
    logic [4:0]   read2_index_q;
    logic         read2_used_q;
    logic         read2_bank_q;
    logic         read3_valid_q;
    logic [4:0]   read3_index_q;
    logic         read3_used_q;
    logic         read3_bank_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_active_q <= 1'b0;
            read_index_q <= '0;
            read_addr_q <= '0;
            read_mask_q <= '0;
            read_bank_q <= 1'b0;
            ring_slot_q <= '0;
            ring_base_q <= '0;
            ring_a_read_q <= 1'b0;
            ring_b_read_q <= 1'b0;
            ring_addr_q <= '0;
            slot_free_q <= 1'b0;
            read1_valid_q <= 1'b0;
            read1_index_q <= '0;
            read1_used_q <= 1'b0;
            read1_bank_q <= 1'b0;
        end else begin
            ring_a_read_q <= 1'b0;
            ring_b_read_q <= 1'b0;
            read1_valid_q <= 1'b0;
            slot_free_q <= 1'b0;

            // Issue word 0 in the pop cycle
            if (pop_symbol) begin
                ring_addr_q <= ring_base_q;
                ring_a_read_q <= cq_mask[0] && !ring_slot_q[0];
                ring_b_read_q <= cq_mask[0] && ring_slot_q[0];
                read1_valid_q <= 1'b1;
                read1_index_q <= '0;
                read1_used_q <= cq_mask[0];
                read1_bank_q <= ring_slot_q[0];
                read_active_q <= 1'b1;
                read_index_q <= 5'd1;
                read_addr_q <= ring_base_q + 8'd1;
                read_mask_q <= cq_mask[19:1];
                read_bank_q <= ring_slot_q[0];

                // Step to the next ring slot
                if (ring_slot_q == 5'd23) begin
                    ring_slot_q <= '0;
                    ring_base_q <= '0;
                end else begin
                    ring_slot_q <= ring_slot_q + 5'd1;
                    if (ring_slot_q[0]) begin
                        ring_base_q <= ring_base_q + 8'd20;
                    end
                end
            end else if (read_active_q) begin
                ring_addr_q <= read_addr_q;
                ring_a_read_q <= read_mask_q[0] && !read_bank_q;
                ring_b_read_q <= read_mask_q[0] && read_bank_q;
                read1_valid_q <= 1'b1;
                read1_index_q <= read_index_q;
                read1_used_q <= read_mask_q[0];
                read1_bank_q <= read_bank_q;
                read_index_q <= read_index_q + 5'd1;
                read_addr_q <= read_addr_q + 8'd1;
                read_mask_q <= {1'b0, read_mask_q[18:1]};

                // Release the slot with its last read
                if (read_index_q == 5'd19) begin
                    read_active_q <= 1'b0;
                    slot_free_q <= 1'b1;
                end
            end
        end
    end

    assign ring_a_read = ring_a_read_q;
    assign ring_b_read = ring_b_read_q;
    assign ring_addr = ring_addr_q;
    assign slot_free = slot_free_q;

    // Track reads through the macro and capture stage
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read2_valid_q <= 1'b0;
            read2_index_q <= '0;
            read2_used_q <= 1'b0;
            read2_bank_q <= 1'b0;
            read3_valid_q <= 1'b0;
            read3_index_q <= '0;
            read3_used_q <= 1'b0;
            read3_bank_q <= 1'b0;
        end else begin
            read2_valid_q <= read1_valid_q;
            read2_index_q <= read1_index_q;
            read2_used_q <= read1_used_q;
            read2_bank_q <= read1_bank_q;
            read3_valid_q <= read2_valid_q;
            read3_index_q <= read2_index_q;
            read3_used_q <= read2_used_q;
            read3_bank_q <= read2_bank_q;
        end
    end

    // Capture ring data straight from the macros
    logic [31:0]  capture_a_q;
    logic [31:0]  capture_b_q;
    logic [31:0]  ring_word;

    always_ff @(posedge clk) begin
        capture_a_q <= ring_a_rdata;
        capture_b_q <= ring_b_rdata;
    end

    assign ring_word = !read3_used_q ? 32'h0 : (read3_bank_q ? capture_b_q : capture_a_q);

    // Load pulse words into staging
    logic [511:0] staging_flat;

    for (genvar w = 0; w < 16; w++) begin : g_staging
        logic        staging_clk;
        logic [31:0] word_q;

        clock_gate u_staging_gate (
            .clk       (clk),
            .enable    (read3_valid_q && (read3_index_q == 5'(w))),
            .test_mode (test_mode),
            .gclk      (staging_clk)
        );

        always_ff @(posedge staging_clk) begin
            word_q <= ring_word;
        end

        assign staging_flat[32 * w +: 32] = word_q;
    end

    // Track the staged symbol
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid_q <= 1'b0;
            stage_ready_q <= 1'b0;
            stage_tag_q <= 1'b0;
        end else begin
            if (pop_symbol) begin
                stage_valid_q <= 1'b1;
                stage_ready_q <= 1'b0;
                stage_tag_q <= cq_tag;
            end else begin
                if (start) begin
                    stage_valid_q <= 1'b0;
                end
                if (read3_valid_q && read3_index_q == 5'd15) begin
                    stage_ready_q <= 1'b1;
                end
            end
        end
    end

    // Start while word 15 is still in the capture stage, because it reaches staging two cycles before the transfer.
    assign stage_ready = stage_ready_q || (read3_valid_q && read3_index_q == 5'd15);

    // Sum the guard metrics
    logic         guard_valid_q;
    logic         guard_first_q;
    logic         guard_last_q;
    logic [16:0]  guard_pair_q;
    logic [15:0]  guard_total_q;
    logic [15:0]  guard_sum_q;
    logic [17:0]  guard_add;
    logic [15:0]  guard_next;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            guard_valid_q <= 1'b0;
            guard_first_q <= 1'b0;
            guard_last_q <= 1'b0;
        end else begin
            guard_valid_q <= read3_valid_q && read3_index_q[4];
            guard_first_q <= (read3_index_q == 5'd16);
            guard_last_q <= (read3_index_q == 5'd19);
        end
    end

    always_ff @(posedge clk) begin
        guard_pair_q <= {1'b0, ring_word[15:0]} + {1'b0, ring_word[31:16]};
    end

    assign guard_add = {2'b00, guard_first_q ? 16'h0 : guard_total_q} + {1'b0, guard_pair_q};
    assign guard_next = (guard_add[17:16] != 2'b00) ? 16'hffff : guard_add[15:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            guard_total_q <= '0;
            guard_sum_q <= '0;
        end else if (guard_valid_q) begin
            guard_total_q <= guard_next;
            if (guard_last_q) begin
                guard_sum_q <= guard_next;
            end
        end
    end

    assign guard_sum = guard_sum_q;

    // Issue codeword groups
    logic         a_valid_q;
    logic         a_first_q;
    logic         a_last_q;
    logic         a_tag_q;
    logic [5:0]   a_group_q;
    logic [1:0]   a_entry_q;
    logic         more_groups;
    logic         issue_valid;
    logic         issue_tag;
    logic [5:0]   issue_group;

    assign more_groups = a_valid_q && !a_last_q;
    assign start = !more_groups && stage_valid_q && stage_ready && out_room;
    assign issue_valid = more_groups || start;
    assign issue_tag = more_groups ? a_tag_q : stage_tag_q;
    assign issue_group = more_groups ? (a_group_q + 6'd1) : 6'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_valid_q <= 1'b0;
            a_first_q <= 1'b0;
            a_last_q <= 1'b0;
            a_tag_q <= 1'b0;
            a_group_q <= '0;
            a_entry_q <= '0;
        end else begin
            a_valid_q <= issue_valid;
            a_first_q <= start;
            a_last_q <= issue_valid && (issue_group == LAST_GROUP);
            a_tag_q <= issue_tag;
            a_group_q <= issue_group;
            if (start) begin
                a_entry_q <= out_tail_q;
            end
        end
    end

    // Register the codebook read request
    // The codebook enable, write and address registers sit beside their macros, far from the issue
    // logic, so they are loaded only from this request, the registered group (a_group_q) and the
    // access registers. A separate group register would equal a_group_q and be merged with it.
    logic [1:0]   read_request_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_request_q <= '0;
        end else begin
            read_request_q[0] <= issue_valid && !issue_tag;
            read_request_q[1] <= issue_valid && issue_tag;
        end
    end

    // Serve register-port codebook access
    logic         access_busy_q;
    logic         access_pending_q;
    logic         access_select_q;
    logic         access_write_q;
    logic [5:0]   access_addr_q;
    logic [1:0]   access_wait_q;
    logic         cb_ack_q;
    logic [63:0]  codebook_wdata_q;
    logic         access_accept;
    logic         access_fire;

    assign access_accept = cb_req && !access_busy_q && !cb_ack_q;
    assign access_fire = access_pending_q && !read_request_q[access_select_q];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_busy_q <= 1'b0;
            access_pending_q <= 1'b0;
            access_select_q <= 1'b0;
            access_write_q <= 1'b0;
            access_addr_q <= '0;
            access_wait_q <= '0;
            cb_ack_q <= 1'b0;
        end else begin
            cb_ack_q <= access_wait_q[1];
            access_wait_q <= {access_wait_q[0], access_fire};
            if (access_accept) begin
                access_busy_q <= 1'b1;
                access_pending_q <= 1'b1;
                access_select_q <= cb_select;
                access_write_q <= cb_write;
                access_addr_q <= cb_addr;
            end
            if (access_fire) begin
                access_pending_q <= 1'b0;
            end
            if (access_wait_q[1]) begin
                access_busy_q <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (access_accept) begin
            codebook_wdata_q <= cb_wdata;
        end
    end

    // Drive the codebook macros
    logic [1:0]   codebook_enable_q;
    logic [1:0]   codebook_write_q;
    logic [5:0]   codebook_addr_q [2];
    logic [63:0]  codebook_rdata [2];
    logic [63:0]  codeword_q [2];

    for (genvar n = 0; n < 2; n++) begin : g_codebook
        logic access_here;

        assign access_here = access_pending_q && (access_select_q == 1'(n)) && !read_request_q[n];

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                codebook_enable_q[n] <= 1'b0;
                codebook_write_q[n] <= 1'b0;
                codebook_addr_q[n] <= '0;
            end else begin
                codebook_enable_q[n] <= read_request_q[n] || access_here;
                codebook_write_q[n] <= access_here && access_write_q;
                codebook_addr_q[n] <= read_request_q[n] ? a_group_q : access_addr_q;
            end
        end

        // Capture the codebook word straight from the macro
        always_ff @(posedge clk) begin
            codeword_q[n] <= codebook_rdata[n];
        end
    end

    sram_1p_64x64 u_codebook0 (
        .clk    (clk),
        .enable (codebook_enable_q[0]),
        .write  (codebook_write_q[0]),
        .addr   (codebook_addr_q[0]),
        .wdata  (codebook_wdata_q),
        .rdata  (codebook_rdata[0])
    );

    sram_1p_64x64 u_codebook1 (
        .clk    (clk),
        .enable (codebook_enable_q[1]),
        .write  (codebook_write_q[1]),
        .addr   (codebook_addr_q[1]),
        .wdata  (codebook_wdata_q),
        .rdata  (codebook_rdata[1])
    );

    assign cb_ack = cb_ack_q;
    assign cb_rdata = codeword_q[access_select_q];

    // Hold the group beside the codebook address
    logic         addressed_valid_q;
    logic         addressed_first_q;
    logic         addressed_last_q;
    logic         addressed_tag_q;
    logic [5:0]   addressed_group_q;
    logic [1:0]   addressed_entry_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            addressed_valid_q <= 1'b0;
            addressed_first_q <= 1'b0;
            addressed_last_q <= 1'b0;
            addressed_tag_q <= 1'b0;
            addressed_group_q <= '0;
            addressed_entry_q <= '0;
        end else begin
            addressed_valid_q <= a_valid_q;
            addressed_first_q <= a_first_q;
            addressed_last_q <= a_last_q;
            addressed_tag_q <= a_tag_q;
            addressed_group_q <= a_group_q;
            addressed_entry_q <= a_entry_q;
        end
    end

    // Wait for the codebook word
    logic         b_valid_q;
    logic         b_first_q;
    logic         b_last_q;
    logic         b_tag_q;
    logic [5:0]   b_group_q;
    logic [1:0]   b_entry_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            b_valid_q <= 1'b0;
            b_first_q <= 1'b0;
            b_last_q <= 1'b0;
            b_tag_q <= 1'b0;
            b_group_q <= '0;
            b_entry_q <= '0;
        end else begin
            b_valid_q <= addressed_valid_q;
            b_first_q <= addressed_first_q;
            b_last_q <= addressed_last_q;
            b_tag_q <= addressed_tag_q;
            b_group_q <= addressed_group_q;
            b_entry_q <= addressed_entry_q;
        end
    end

    // Transfer staging to evaluation with the first group
    logic [511:0] eval_q;
    logic         eval_clk;

    clock_gate u_eval_gate (
        .clk       (clk),
        .enable    (b_valid_q && b_first_q),
        .test_mode (test_mode),
        .gclk      (eval_clk)
    );

    always_ff @(posedge eval_clk) begin
        eval_q <= staging_flat;
    end

    // Gather 2P metrics
    logic         c_valid_q;
    logic         c_first_q;
    logic         c_last_q;
    logic         c_tag_q;
    logic [5:0]   c_group_q;
    logic [1:0]   c_entry_q;
    logic [63:0]  codeword;
    logic [15:0]  eval_metric [32];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            c_valid_q <= 1'b0;
            c_first_q <= 1'b0;
            c_last_q <= 1'b0;
            c_tag_q <= 1'b0;
            c_group_q <= '0;
            c_entry_q <= '0;
        end else begin
            c_valid_q <= b_valid_q;
            c_first_q <= b_first_q;
            c_last_q <= b_last_q;
            c_tag_q <= b_tag_q;
            c_group_q <= b_group_q;
            c_entry_q <= b_entry_q;
        end
    end

    assign codeword = codeword_q[c_tag_q];

    for (genvar m = 0; m < 32; m++) begin : g_eval_metric
        assign eval_metric[m] = eval_q[16 * m +: 16];
    end

    logic         d_valid_q;
    logic         d_first_q;
    logic         d_last_q;
    logic [5:0]   d_group_q;
    logic [1:0]   d_entry_q;
    logic [15:0]  d_metric_a_q [P];
    logic [15:0]  d_metric_b_q [P];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            d_valid_q <= 1'b0;
            d_first_q <= 1'b0;
            d_last_q <= 1'b0;
            d_group_q <= '0;
            d_entry_q <= '0;
        end else begin
            d_valid_q <= c_valid_q;
            d_first_q <= c_first_q;
            d_last_q <= c_last_q;
            d_group_q <= c_group_q;
            d_entry_q <= c_entry_q;
        end
    end

    always_ff @(posedge clk) begin
        for (int j = 0; j < P; j++) begin
            d_metric_a_q[j] <= eval_metric[codeword[10 * j +: 5]];
            d_metric_b_q[j] <= eval_metric[codeword[10 * j + 5 +: 5]];
        end
    end

    // Add pairs and number codewords
    logic         e_valid_q;
    logic         e_first_q;
    logic         e_last_q;
    logic [1:0]   e_entry_q;
    logic [16:0]  e_sum_q [P];
    logic [7:0]   e_index_q [P];
    logic [P-1:0] e_inrange_q;
    logic [8:0]   codeword_index [P];

    always_comb begin
        for (int j = 0; j < P; j++) begin
            codeword_index[j] = 9'(P) * {3'b000, d_group_q} + 9'(j);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            e_valid_q <= 1'b0;
            e_first_q <= 1'b0;
            e_last_q <= 1'b0;
            e_entry_q <= '0;
        end else begin
            e_valid_q <= d_valid_q;
            e_first_q <= d_first_q;
            e_last_q <= d_last_q;
            e_entry_q <= d_entry_q;
        end
    end

    always_ff @(posedge clk) begin
        for (int j = 0; j < P; j++) begin
            e_sum_q[j] <= {1'b0, d_metric_a_q[j]} + {1'b0, d_metric_b_q[j]};
            e_index_q[j] <= codeword_index[j][7:0];
            e_inrange_q[j] <= !codeword_index[j][8];
        end
    end

    // Pick the largest sum per bit value
    logic         f_valid_q;
    logic         f_first_q;
    logic         f_last_q;
    logic [1:0]   f_entry_q;
    logic [16:0]  f_sum_q [P];
    logic [P-1:0] f_winner_q [8][2];
    logic [PAIRS-1:0] greater_equal;
    logic [P-1:0] beats [P];
    logic [P-1:0] member [8][2];
    logic [P-1:0] winner [8][2];

    always_comb begin
        for (int j = 0; j < P; j++) begin
            for (int l = j + 1; l < P; l++) begin
                greater_equal[pair_index(j, l)] = (e_sum_q[j] >= e_sum_q[l]);
            end
        end
    end

    // Ties go to the lower codeword, so exactly one member of a nonempty set wins.
    always_comb begin
        for (int j = 0; j < P; j++) begin
            for (int l = 0; l < P; l++) begin
                if (l == j) begin
                    beats[j][l] = 1'b1;
                end else if (j < l) begin
                    beats[j][l] = greater_equal[pair_index(j, l)];
                end else begin
                    beats[j][l] = !greater_equal[pair_index(l, j)];
                end
            end
        end
    end

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            for (int v = 0; v < 2; v++) begin
                for (int j = 0; j < P; j++) begin
                    member[k][v][j] = e_inrange_q[j] && (e_index_q[j][k] == 1'(v));
                end
                for (int j = 0; j < P; j++) begin
                    winner[k][v][j] = member[k][v][j] && ((beats[j] | ~member[k][v]) == {P{1'b1}});
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            f_valid_q <= 1'b0;
            f_first_q <= 1'b0;
            f_last_q <= 1'b0;
            f_entry_q <= '0;
        end else begin
            f_valid_q <= e_valid_q;
            f_first_q <= e_first_q;
            f_last_q <= e_last_q;
            f_entry_q <= e_entry_q;
        end
    end

    always_ff @(posedge clk) begin
        f_sum_q <= e_sum_q;
        f_winner_q <= winner;
    end

    // Update the running maxima
    logic [16:0]  best [8][2];
    logic [16:0]  base [8][2];
    logic [16:0]  maximum_q [8][2];
    logic         maximum_clk;

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            for (int v = 0; v < 2; v++) begin
                best[k][v] = '0;
                for (int j = 0; j < P; j++) begin
                    best[k][v] = best[k][v] | (f_winner_q[k][v][j] ? f_sum_q[j] : 17'h0);
                end
                base[k][v] = f_first_q ? 17'h0 : maximum_q[k][v];
            end
        end
    end

    clock_gate u_maximum_gate (
        .clk       (clk),
        .enable    (f_valid_q),
        .test_mode (test_mode),
        .gclk      (maximum_clk)
    );

    always_ff @(posedge maximum_clk) begin
        for (int k = 0; k < 8; k++) begin
            for (int v = 0; v < 2; v++) begin
                maximum_q[k][v] <= (best[k][v] > base[k][v]) ? best[k][v] : base[k][v];
            end
        end
    end

    // Subtract the final maxima
    logic         g_valid_q;
    logic [1:0]   g_entry_q;
    logic         h_valid_q;
    logic [1:0]   h_entry_q;
    logic [17:0]  difference_q [8];
    logic         difference_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            g_valid_q <= 1'b0;
            g_entry_q <= '0;
            h_valid_q <= 1'b0;
            h_entry_q <= '0;
        end else begin
            g_valid_q <= f_valid_q && f_last_q;
            g_entry_q <= f_entry_q;
            h_valid_q <= g_valid_q;
            h_entry_q <= g_entry_q;
        end
    end

    clock_gate u_difference_gate (
        .clk       (clk),
        .enable    (g_valid_q),
        .test_mode (test_mode),
        .gclk      (difference_clk)
    );

    always_ff @(posedge difference_clk) begin
        for (int k = 0; k < 8; k++) begin
            difference_q[k] <= {1'b0, maximum_q[k][0]} - {1'b0, maximum_q[k][1]};
        end
    end

    // Shift and limit to -127..127
    logic [17:0]  shifted [8];
    logic [63:0]  llr_word;

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            shifted[k] = 18'($signed(difference_q[k]) >>> llr_shift);
            if (!shifted[k][17] && shifted[k][16:7] != 10'h000) begin
                llr_word[8 * k +: 8] = 8'h7f;
            end else if (shifted[k][17] && (shifted[k][16:7] != 10'h3ff || shifted[k][6:0] == 7'h00)) begin
                llr_word[8 * k +: 8] = 8'h81;
            end else begin
                llr_word[8 * k +: 8] = shifted[k][7:0];
            end
        end
    end

    // Queue LLR words in job order
    // An entry is taken when its job starts and filled when the word is known, so a run never overtakes a symbol.
    logic         out_allocate;
    logic [63:0]  run_word;

    assign out_allocate = start || pop_run;
    assign out_pop = lw_valid && lw_ready;
    assign run_word = {8'h80, 32'h0, cq_count};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_count_q <= '0;
            out_head_q <= '0;
            out_tail_q <= '0;
            out_filled_q <= '0;
            out_symbol_q <= '0;
            out_tag_q <= '0;
        end else begin
            out_count_q <= out_count_q + 3'(out_allocate) - 3'(out_pop);
            if (out_pop) begin
                out_head_q <= out_head_q + 2'd1;
            end
            if (out_allocate) begin
                out_tail_q <= out_tail_q + 2'd1;
                out_filled_q[out_tail_q] <= pop_run;
                out_symbol_q[out_tail_q] <= start;
                out_tag_q[out_tail_q] <= stage_tag_q;
            end
            if (h_valid_q) begin
                out_filled_q[h_entry_q] <= 1'b1;
            end
        end
    end

    for (genvar i = 0; i < 4; i++) begin : g_out_entry
        always_ff @(posedge clk) begin
            if (h_valid_q && h_entry_q == 2'(i)) begin
                out_data_q[i] <= llr_word;
            end else if (pop_run && out_tail_q == 2'(i)) begin
                out_data_q[i] <= run_word;
            end
        end
    end

    assign lw_valid = (out_count_q != 3'd0) && out_filled_q[out_head_q];
    assign lw_data = out_data_q[out_head_q];

    // Release the codebook tag when the word leaves
    logic         tag_done_q;
    logic         tag_done_sel_q;
    logic         symbol_done;

    assign symbol_done = out_pop && out_symbol_q[out_head_q];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_done_q <= 1'b0;
            tag_done_sel_q <= 1'b0;
        end else begin
            tag_done_q <= symbol_done;
            if (symbol_done) begin
                tag_done_sel_q <= out_tag_q[out_head_q];
            end
        end
    end

    assign tag_done = tag_done_q;
    assign tag_done_sel = tag_done_sel_q;

    // Measure scorer interval and latency
    logic         head_seen_q;
    logic [2:0]   presented_q;
    logic [15:0]  latency_count_q;
    logic [15:0]  interval_count_q;
    logic         ready_backlog_q;
    logic         interval_backlog_q;
    logic [15:0]  symbol_cycles_q;
    logic [15:0]  llr_latency_q;
    logic         present;
    logic [2:0]   waiting;
    logic         word_held;
    logic [2:0]   interval_held_q;

    assign present = cq_valid && !cq_run && !head_seen_q;
    assign word_held = lw_valid && !lw_ready;
    assign waiting = presented_q + 3'(present);

    // The latency count runs one ahead, because the buffer write follows the hand-over by one cycle.
    // An interval counts only when the later symbol was presented before the earlier one became ready.
    // Cycles in which a word waits for LLR-buffer space are the decoder's, so neither count takes them,
    // Intervals are left out from a waiting word until five words later, since the four-word output queue
    // held up the scorer and it restarts from an empty pipeline.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_seen_q <= 1'b0;
            presented_q <= '0;
            latency_count_q <= '0;
            interval_count_q <= '0;
            ready_backlog_q <= 1'b0;
            interval_backlog_q <= 1'b0;
            interval_held_q <= '0;
            symbol_cycles_q <= '0;
            llr_latency_q <= '0;
        end else begin
            head_seen_q <= cq_valid && !cq_ready;
            presented_q <= waiting - 3'(symbol_done);

            if (symbol_done && waiting >= 3'd2) begin
                latency_count_q <= 16'd1;
                ready_backlog_q <= (waiting >= 3'd3);
            end else if (present && presented_q == 3'd0) begin
                latency_count_q <= 16'd2;
                ready_backlog_q <= 1'b0;
            end else if (latency_count_q != 16'hffff && !word_held) begin
                latency_count_q <= latency_count_q + 16'd1;
            end

            if (word_held) begin
                interval_held_q <= 3'd5;
            end else if (symbol_done && interval_held_q != 3'd0) begin
                interval_held_q <= interval_held_q - 3'd1;
            end

            if (symbol_done) begin
                interval_count_q <= 16'd1;
                interval_backlog_q <= ready_backlog_q;
            end else if (interval_count_q != 16'hffff && !word_held) begin
                interval_count_q <= interval_count_q + 16'd1;
            end

            if (perf_clear) begin
                symbol_cycles_q <= '0;
                llr_latency_q <= '0;
            end else if (symbol_done) begin
                if (interval_backlog_q && interval_held_q == 3'd0 && interval_count_q > symbol_cycles_q) begin
                    symbol_cycles_q <= interval_count_q;
                end
                if (latency_count_q > llr_latency_q) begin
                    llr_latency_q <= latency_count_q;
                end
            end
        end
    end

    assign symbol_cycles = symbol_cycles_q;
    assign llr_latency = llr_latency_q;

endmodule
