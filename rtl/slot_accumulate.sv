// Slot metric accumulator

module slot_accumulate (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,

    input  logic         wt_valid,
    output logic         wt_ready,
    input  logic         wt_marker,
    input  logic [14:0]  wt_symbol,
    input  logic [5:0]   wt_slot,
    input  logic [15:0]  wt_weight,
    input  logic         wt_last_valid,
    input  logic [14:0]  wt_last_symbol,

    input  logic         cb_select,

    output logic         ring_a_enable,
    output logic         ring_b_enable,
    output logic [7:0]   ring_addr,
    output logic [31:0]  ring_wdata,

    output logic         cq_valid,
    input  logic         cq_ready,
    output logic         cq_run,
    output logic [23:0]  cq_count,
    output logic [19:0]  cq_mask,
    output logic         cq_tag,

    input  logic         slot_free,
    output logic         tag_open,
    output logic         tag_open_sel,
    output logic         late_pulse
);

    localparam int DEPTH = 32;
    localparam int RING_SLOTS = 24;

    // Register the input word
    logic         head_valid_q;
    logic         head_marker_q;
    logic [14:0]  head_symbol_q;
    logic [15:0]  head_symbol_next_q;
    logic         head_later_q;
    logic         head_earlier_q;
    logic [5:0]   head_slot_q;
    logic [15:0]  head_weight_q;
    logic         head_last_valid_q;
    logic         head_last_reaches_q;
    logic [15:0]  head_last_next_q;
    logic         advance;
    logic [14:0]  compare_symbol;

    assign wt_ready = !head_valid_q || advance;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid_q <= 1'b0;
        end else if (wt_ready) begin
            head_valid_q <= wt_valid;
        end
    end

    // Compare against the open symbol as it will be after the word ahead, to keep the compare out of the update path.
    always_ff @(posedge clk) begin
        if (wt_ready && wt_valid) begin
            head_marker_q <= wt_marker;
            head_symbol_q <= wt_symbol;
            head_symbol_next_q <= {1'b0, wt_symbol} + 16'd1;
            head_later_q <= wt_symbol > compare_symbol;
            head_earlier_q <= wt_symbol < compare_symbol;
            head_slot_q <= wt_slot;
            head_weight_q <= wt_weight;
            head_last_valid_q <= wt_last_valid;
            head_last_reaches_q <= wt_last_symbol >= compare_symbol;
            head_last_next_q <= {1'b0, wt_last_symbol} + 16'd1;
        end
    end

    // Hold the open symbol
    logic         epoch_open_q;
    logic [14:0]  open_symbol_q;
    logic [15:0]  open_next_q;
    logic [15:0]  complete_from_q;
    logic         open_used_q;
    logic [19:0]  open_mask_q;
    logic         open_tag_q;
    logic         open_bank_q;
    logic [7:0]   open_base_q;
    logic [4:0]   ring_slot_q;
    logic [7:0]   ring_base_q;
    logic [4:0]   slots_used_q;
    logic [5:0]   queue_count_q;

    // Classify the head word
    logic         is_event;
    logic         is_marker;
    logic         event_later;
    logic         event_late;
    logic         accumulate;
    logic         allocate;
    logic         complete;
    logic         push_symbol;
    logic [15:0]  marker_bound;
    logic [15:0]  run_end;
    logic [15:0]  empty_count;
    logic         stall;
    logic         record_busy;

    assign is_event = head_valid_q && !head_marker_q;
    assign is_marker = head_valid_q && head_marker_q;
    assign event_later = head_later_q;
    assign event_late = is_event && (!epoch_open_q || head_earlier_q);
    assign accumulate = is_event && !event_late;
    assign allocate = accumulate && (event_later || !open_used_q);
    assign complete = epoch_open_q && ((is_event && event_later) || is_marker);
    assign push_symbol = complete && open_used_q;

    // Count empty symbols to complete
    assign marker_bound = (head_last_valid_q && head_last_reaches_q) ? head_last_next_q : open_next_q;
    assign run_end = head_marker_q ? marker_bound : {1'b0, head_symbol_q};
    assign empty_count = run_end - complete_from_q;

    always_comb begin
        if (advance && allocate) begin
            compare_symbol = head_symbol_q;
        end else if (advance && is_marker) begin
            compare_symbol = '0;
        end else begin
            compare_symbol = open_symbol_q;
        end
    end

    assign stall = (allocate && slots_used_q == 5'(RING_SLOTS)) || (complete && (record_busy || queue_count_q > 6'(DEPTH - 3)));
    assign advance = head_valid_q && !stall;

    // Read the metric pair
    // An update still in the add stage is forwarded, so events on one slot can follow each other every cycle.
    logic [15:0]  metric_q [40];
    logic         update_valid_q;
    logic [5:0]   update_slot_q;
    logic [15:0]  update_old_q;
    logic [15:0]  update_partner_q;
    logic [15:0]  update_weight_q;
    logic         update_bank_q;
    logic [7:0]   update_addr_q;
    logic [15:0]  update_new;
    logic [15:0]  stored_old;
    logic [15:0]  stored_partner;
    logic [15:0]  current_old;
    logic [15:0]  current_partner;
    logic         write_bank;
    logic [7:0]   write_base;

    assign stored_old = metric_q[head_slot_q];
    assign stored_partner = metric_q[{head_slot_q[5:1], !head_slot_q[0]}];

    always_comb begin
        current_old = stored_old;
        current_partner = stored_partner;
        if (update_valid_q && update_slot_q == head_slot_q) begin
            current_old = update_new;
        end
        if (update_valid_q && update_slot_q == {head_slot_q[5:1], !head_slot_q[0]}) begin
            current_partner = update_new;
        end
    end

    assign write_bank = allocate ? ring_slot_q[0] : open_bank_q;
    assign write_base = allocate ? ring_base_q : open_base_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_valid_q <= 1'b0;
        end else begin
            update_valid_q <= advance && accumulate;
        end
    end

    always_ff @(posedge clk) begin
        if (advance && accumulate) begin
            update_slot_q <= head_slot_q;
            update_old_q <= allocate ? 16'h0 : current_old;
            update_partner_q <= allocate ? 16'h0 : current_partner;
            update_weight_q <= head_weight_q;
            update_bank_q <= write_bank;
            update_addr_q <= write_base + {3'b000, head_slot_q[5:1]};
        end
    end

    // Add the weight with saturation
    logic [16:0]  update_sum;
    logic [31:0]  update_word;

    assign update_sum = {1'b0, update_old_q} + {1'b0, update_weight_q};
    assign update_new = update_sum[16] ? 16'hffff : update_sum[15:0];
    assign update_word = update_slot_q[0] ? {update_new, update_partner_q} : {update_partner_q, update_new};

    // Write or clear the metrics
    logic         clear;

    assign clear = advance && allocate;

    for (genvar i = 0; i < 40; i++) begin : g_metric
        logic        hit;
        logic        metric_clk;
        logic [15:0] value_q;

        assign hit = update_valid_q && (update_slot_q == 6'(i));

        clock_gate u_metric_gate (
            .clk       (clk),
            .enable    (hit || clear),
            .test_mode (test_mode),
            .gclk      (metric_clk)
        );

        // An update of the completed symbol is still written to the ring, so the clear may win here.
        always_ff @(posedge metric_clk) begin
            value_q <= (hit && !clear) ? update_new : 16'h0;
        end

        assign metric_q[i] = value_q;
    end

    // Write the pair through
    logic         ring_a_enable_q;
    logic         ring_b_enable_q;
    logic [7:0]   ring_addr_q;
    logic [31:0]  ring_wdata_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_a_enable_q <= 1'b0;
            ring_b_enable_q <= 1'b0;
            ring_addr_q <= '0;
        end else begin
            ring_a_enable_q <= update_valid_q && !update_bank_q;
            ring_b_enable_q <= update_valid_q && update_bank_q;
            if (update_valid_q) begin
                ring_addr_q <= update_addr_q;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (update_valid_q) begin
            ring_wdata_q <= update_word;
        end
    end

    assign ring_a_enable = ring_a_enable_q;
    assign ring_b_enable = ring_b_enable_q;
    assign ring_addr = ring_addr_q;
    assign ring_wdata = ring_wdata_q;

    // Update the open symbol
    logic         tag_open_q;
    logic         tag_open_sel_q;
    logic         late_pulse_q;
    logic [19:0]  word_bit;

    assign word_bit = 20'(1) << head_slot_q[5:1];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            epoch_open_q <= 1'b0;
            open_symbol_q <= '0;
            open_next_q <= 16'd1;
            complete_from_q <= '0;
            open_used_q <= 1'b0;
            open_mask_q <= '0;
            open_tag_q <= 1'b0;
            open_bank_q <= 1'b0;
            open_base_q <= '0;
            ring_slot_q <= '0;
            ring_base_q <= '0;
            slots_used_q <= '0;
            tag_open_q <= 1'b0;
            tag_open_sel_q <= 1'b0;
            late_pulse_q <= 1'b0;
        end else begin
            tag_open_q <= 1'b0;
            late_pulse_q <= advance && event_late;
            slots_used_q <= slots_used_q + 5'(advance && allocate) - 5'(slot_free);

            if (advance && is_marker) begin
                epoch_open_q <= 1'b1;
                open_symbol_q <= '0;
                open_next_q <= 16'd1;
                complete_from_q <= '0;
                open_used_q <= 1'b0;
            end

            if (advance && accumulate) begin
                open_mask_q <= allocate ? word_bit : (open_mask_q | word_bit);
            end

            if (advance && allocate) begin
                open_symbol_q <= head_symbol_q;
                open_next_q <= head_symbol_next_q;
                complete_from_q <= head_symbol_next_q;
                open_used_q <= 1'b1;
                open_tag_q <= cb_select;
                open_bank_q <= ring_slot_q[0];
                open_base_q <= ring_base_q;
                tag_open_q <= 1'b1;
                tag_open_sel_q <= cb_select;

                // Take ring slots in order, modulo 24
                if (ring_slot_q == 5'(RING_SLOTS - 1)) begin
                    ring_slot_q <= '0;
                    ring_base_q <= '0;
                end else begin
                    ring_slot_q <= ring_slot_q + 5'd1;
                    if (ring_slot_q[0]) begin
                        ring_base_q <= ring_base_q + 8'd20;
                    end
                end
            end
        end
    end

    assign tag_open = tag_open_q;
    assign tag_open_sel = tag_open_sel_q;
    assign late_pulse = late_pulse_q;

    // Record completed symbols
    logic         record_symbol_q;
    logic         record_run_q;
    logic [20:0]  record_payload_q;
    logic [15:0]  record_count_q;
    logic         merge;
    logic         write_entry;
    logic         record_leaving;

    // One item leaves the record a cycle, the symbol first.
    assign record_leaving = write_entry || merge;
    assign record_busy = (record_symbol_q && record_run_q) || ((record_symbol_q || record_run_q) && !record_leaving);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record_symbol_q <= 1'b0;
            record_run_q <= 1'b0;
        end else if (advance && complete) begin
            record_symbol_q <= push_symbol;
            record_run_q <= (run_end != complete_from_q);
        end else if (record_leaving) begin
            if (record_symbol_q) begin
                record_symbol_q <= 1'b0;
            end else begin
                record_run_q <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (advance && complete) begin
            record_payload_q <= {open_tag_q, open_mask_q};
            record_count_q <= empty_count;
        end
    end

    // Queue completions
    logic [24:0]  entry_q [DEPTH];
    logic [4:0]   write_pointer_q;
    logic [4:0]   read_pointer_q;
    logic [4:0]   tail_pointer_q;
    logic         tail_run_q;
    logic [23:0]  tail_count_q;
    logic [24:0]  entry_in;
    logic         queue_pop;

    // Merge into a tail run over two cycles. The tail stays clear of the head for both because three entries are queued.
    // Only tails below 65536 take more symbols, which keeps the add at 16 bits. A longer run starts a new entry.
    logic         merge_pending_q;
    logic [23:0]  merge_sum_q;

    assign merge = record_run_q && !record_symbol_q && tail_run_q && queue_count_q >= 6'd3 && tail_count_q[23:16] == 8'h00 && !merge_pending_q;
    assign write_entry = !merge_pending_q && (record_symbol_q || (record_run_q && !merge));
    assign queue_pop = cq_valid && cq_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            merge_pending_q <= 1'b0;
        end else begin
            merge_pending_q <= merge;
        end
    end

    always_ff @(posedge clk) begin
        if (merge) begin
            merge_sum_q <= {7'h00, {1'b0, tail_count_q[15:0]} + {1'b0, record_count_q}};
        end
    end

    always_comb begin
        if (merge_pending_q) begin
            entry_in = {1'b1, merge_sum_q};
        end else if (record_symbol_q) begin
            entry_in = {4'b0000, record_payload_q};
        end else begin
            entry_in = {1'b1, 8'h00, record_count_q};
        end
    end

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic        entry_clk;
        logic [24:0] value_q;

        clock_gate u_entry_gate (
            .clk       (clk),
            .enable    ((write_entry && write_pointer_q == 5'(i)) || (merge_pending_q && tail_pointer_q == 5'(i))),
            .test_mode (test_mode),
            .gclk      (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            value_q <= entry_in;
        end

        assign entry_q[i] = value_q;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer_q <= '0;
            read_pointer_q <= '0;
            tail_pointer_q <= '0;
            tail_run_q <= 1'b0;
            tail_count_q <= '0;
            queue_count_q <= '0;
        end else begin
            queue_count_q <= queue_count_q + 6'(write_entry) - 6'(queue_pop);
            if (queue_pop) begin
                read_pointer_q <= read_pointer_q + 5'd1;
            end
            if (write_entry) begin
                write_pointer_q <= write_pointer_q + 5'd1;
                tail_pointer_q <= write_pointer_q;
                tail_run_q <= !record_symbol_q;
                tail_count_q <= {8'h00, record_count_q};
            end else if (merge_pending_q) begin
                tail_count_q <= merge_sum_q;
            end
        end
    end

    assign cq_valid = (queue_count_q != 6'd0);
    assign cq_run = entry_q[read_pointer_q][24];
    assign cq_count = entry_q[read_pointer_q][23:0];
    assign cq_mask = entry_q[read_pointer_q][19:0];
    assign cq_tag = entry_q[read_pointer_q][20];

endmodule
