// Pixel weight lookup and hit counting

module pixel_weight (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        dv_valid,
    output logic        dv_ready,
    input  logic        dv_marker,
    input  logic [7:0]  dv_pixel,
    input  logic [14:0] dv_symbol,
    input  logic [5:0]  dv_slot,
    input  logic        dv_last_valid,
    input  logic [14:0] dv_last_symbol,

    output logic        wt_valid,
    input  logic        wt_ready,
    output logic        wt_marker,
    output logic [14:0] wt_symbol,
    output logic [5:0]  wt_slot,
    output logic [15:0] wt_weight,
    output logic        wt_last_valid,
    output logic [14:0] wt_last_symbol,

    input  logic        op_valid,
    output logic        op_ready,
    input  logic [2:0]  op_kind,
    input  logic [7:0]  op_pixel,
    input  logic [47:0] op_flux,
    output logic        rsp_valid,
    output logic [47:0] rsp_data
);

    localparam logic [2:0] OP_INIT = 3'd0;
    localparam logic [2:0] OP_READ_CLEAR = 3'd1;
    localparam logic [2:0] OP_WRITE_FLUX = 3'd2;
    localparam logic [2:0] OP_READ_FLUX = 3'd3;
    localparam logic [2:0] OP_READ_COUNT = 3'd4;

    // A beat holds its queue entry for three cycles at full rate. The ready
    // flag is registered, so one more entry keeps one beat a cycle.
    localparam int QUEUE_DEPTH = 4;

    logic        accept_beat;
    logic        accept_event;
    logic        accept_op;
    logic        op_flux_write;
    logic        op_flux_read;
    logic        op_count_read;
    logic        op_count_clear;
    logic        op_respond;

    logic [7:0]  table_addr;
    logic        flux_enable;
    logic        flux_write;
    logic [47:0] flux_rdata;
    logic        count_read_enable;
    logic [31:0] count_rdata;
    logic [31:0] count_unused_rdata;

    logic        stage1_queued_q;
    logic        stage1_event_q;
    logic        stage1_clear_q;
    logic        stage1_respond_q;
    logic        stage1_respond_flux_q;
    logic        stage1_guard_q;
    logic [7:0]  stage1_pixel_q;

    logic        stage2_queued_q;
    logic        stage2_event_q;
    logic        stage2_clear_q;
    logic        stage2_respond_q;
    logic        stage2_respond_flux_q;
    logic        stage2_guard_q;
    logic [7:0]  stage2_pixel_q;
    logic [47:0] stage2_flux_q;
    logic [31:0] stage2_count_q;
    logic        stage2_match_write_q;
    logic        stage2_match_history1_q;
    logic        stage2_match_history2_q;

    logic        write_valid_q;
    logic [7:0]  write_pixel_q;
    logic [31:0] write_data_q;
    logic        history1_valid_q;
    logic [7:0]  history1_pixel_q;
    logic [31:0] history1_data_q;
    logic [31:0] history2_data_q;

    logic        stage2_writes;
    logic [31:0] count_current;
    logic [15:0] pulse_count;
    logic [15:0] guard_count;
    logic [15:0] pulse_next;
    logic [15:0] guard_next;
    logic [31:0] count_next;

    logic [2:0]  alloc_pointer_q;
    logic [2:0]  done_pointer_q;
    logic [2:0]  read_pointer_q;
    logic [2:0]  alloc_pointer_next;
    logic [2:0]  read_pointer_next;
    logic        queue_full_q;
    logic        queue_marker_q      [QUEUE_DEPTH];
    logic [14:0] queue_symbol_q      [QUEUE_DEPTH];
    logic [5:0]  queue_slot_q        [QUEUE_DEPTH];
    logic [15:0] queue_weight_q      [QUEUE_DEPTH];
    logic        queue_last_valid_q  [QUEUE_DEPTH];
    logic [14:0] queue_last_symbol_q [QUEUE_DEPTH];

    logic        rsp_valid_q;
    logic [47:0] rsp_data_q;

    // Accept one beat or one operation a cycle
    assign dv_ready = ~queue_full_q;
    assign accept_beat = dv_valid & dv_ready;
    assign accept_event = accept_beat & ~dv_marker;
    assign op_ready = ~accept_beat;
    assign accept_op = op_valid & op_ready;

    // Decode the operation
    assign op_flux_write = (op_kind == OP_INIT) | (op_kind == OP_WRITE_FLUX);
    assign op_flux_read = (op_kind == OP_READ_FLUX);
    assign op_count_read = (op_kind == OP_READ_CLEAR) | (op_kind == OP_READ_COUNT);
    assign op_count_clear = (op_kind == OP_INIT) | (op_kind == OP_READ_CLEAR);
    assign op_respond = op_flux_read | op_count_read;

    // Drive the flux table and the hit-count read port
    assign table_addr = accept_beat ? dv_pixel : op_pixel;
    assign flux_enable = accept_event | (accept_op & (op_flux_write | op_flux_read));
    assign flux_write = ~accept_beat & op_flux_write;
    assign count_read_enable = accept_event | (accept_op & op_count_read);

    sram_1p_256x48 u_flux_table (
        .clk    (clk),
        .enable (flux_enable),
        .write  (flux_write),
        .addr   (table_addr),
        .wdata  (op_flux),
        .rdata  (flux_rdata)
    );

    sram_2p_256x32 u_hit_count (
        .a_clk    (clk),
        .a_enable (count_read_enable),
        .a_write  (1'b0),
        .a_addr   (table_addr),
        .a_wdata  (32'h0),
        .a_rdata  (count_rdata),
        .b_clk    (clk),
        .b_enable (write_valid_q),
        .b_write  (1'b1),
        .b_addr   (write_pixel_q),
        .b_wdata  (write_data_q),
        .b_rdata  (count_unused_rdata)
    );

    // Register the accepted beat
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_queued_q <= 1'b0;
            stage1_event_q <= 1'b0;
            stage1_clear_q <= 1'b0;
            stage1_respond_q <= 1'b0;
        end else begin
            stage1_queued_q <= accept_beat;
            stage1_event_q <= accept_event;
            stage1_clear_q <= accept_op & op_count_clear;
            stage1_respond_q <= accept_op & op_respond;
        end
    end

    always_ff @(posedge clk) begin
        stage1_respond_flux_q <= op_flux_read;
        stage1_guard_q <= dv_slot[5];
        stage1_pixel_q <= table_addr;
    end

    // Capture the table data
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2_queued_q <= 1'b0;
            stage2_event_q <= 1'b0;
            stage2_clear_q <= 1'b0;
            stage2_respond_q <= 1'b0;
        end else begin
            stage2_queued_q <= stage1_queued_q;
            stage2_event_q <= stage1_event_q;
            stage2_clear_q <= stage1_clear_q;
            stage2_respond_q <= stage1_respond_q;
        end
    end

    // The hit-count macro returns undefined data when port B writes the word
    // that port A reads in the same cycle, so the three writes that the read
    // cannot have seen are forwarded here.
    always_ff @(posedge clk) begin
        stage2_respond_flux_q <= stage1_respond_flux_q;
        stage2_guard_q <= stage1_guard_q;
        stage2_pixel_q <= stage1_pixel_q;
        stage2_flux_q <= flux_rdata;
        stage2_count_q <= count_rdata;
        stage2_match_write_q <= stage2_writes & (stage2_pixel_q == stage1_pixel_q);
        stage2_match_history1_q <= write_valid_q & (write_pixel_q == stage1_pixel_q);
        stage2_match_history2_q <= history1_valid_q & (history1_pixel_q == stage1_pixel_q);
    end

    // Select the newest hit counts of the pixel
    assign stage2_writes = stage2_event_q | stage2_clear_q;

    always_comb begin
        if (stage2_match_write_q) begin
            count_current = write_data_q;
        end else if (stage2_match_history1_q) begin
            count_current = history1_data_q;
        end else if (stage2_match_history2_q) begin
            count_current = history2_data_q;
        end else begin
            count_current = stage2_count_q;
        end
    end

    // Count the event with saturation
    assign pulse_count = count_current[31:16];
    assign guard_count = count_current[15:0];
    assign pulse_next = (pulse_count == 16'hFFFF) ? pulse_count : pulse_count + 16'd1;
    assign guard_next = (guard_count == 16'hFFFF) ? guard_count : guard_count + 16'd1;

    always_comb begin
        if (stage2_clear_q) begin
            count_next = 32'h0;
        end else if (stage2_guard_q) begin
            count_next = {pulse_count, guard_next};
        end else begin
            count_next = {pulse_next, guard_count};
        end
    end

    // Write back and keep two cycles of history
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid_q <= 1'b0;
            history1_valid_q <= 1'b0;
        end else begin
            write_valid_q <= stage2_writes;
            history1_valid_q <= write_valid_q;
        end
    end

    always_ff @(posedge clk) begin
        write_pixel_q <= stage2_pixel_q;
        write_data_q <= count_next;
        history1_pixel_q <= write_pixel_q;
        history1_data_q <= write_data_q;
        history2_data_q <= history1_data_q;
    end

    // Return operation responses in order
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rsp_valid_q <= 1'b0;
        end else begin
            rsp_valid_q <= stage2_respond_q;
        end
    end

    always_ff @(posedge clk) begin
        if (stage2_respond_q) begin
            rsp_data_q <= stage2_respond_flux_q ? stage2_flux_q : {16'h0, count_current};
        end
    end

    assign rsp_valid = rsp_valid_q;
    assign rsp_data = rsp_data_q;

    // Track queue allocation, completion and hand-off
    assign alloc_pointer_next = alloc_pointer_q + {2'b00, accept_beat};
    assign read_pointer_next = read_pointer_q + {2'b00, wt_valid & wt_ready};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            alloc_pointer_q <= 3'd0;
            done_pointer_q <= 3'd0;
            read_pointer_q <= 3'd0;
            queue_full_q <= 1'b0;
        end else begin
            alloc_pointer_q <= alloc_pointer_next;
            read_pointer_q <= read_pointer_next;
            queue_full_q <= (alloc_pointer_next - read_pointer_next) == 3'(QUEUE_DEPTH);
            if (stage2_queued_q) begin
                done_pointer_q <= done_pointer_q + 3'd1;
            end
        end
    end

    // Store the beat on acceptance and its weight two cycles later
    always_ff @(posedge clk) begin
        if (accept_beat) begin
            queue_marker_q[alloc_pointer_q[1:0]] <= dv_marker;
            queue_symbol_q[alloc_pointer_q[1:0]] <= dv_symbol;
            queue_slot_q[alloc_pointer_q[1:0]] <= dv_slot;
            queue_last_valid_q[alloc_pointer_q[1:0]] <= dv_last_valid;
            queue_last_symbol_q[alloc_pointer_q[1:0]] <= dv_last_symbol;
        end
        if (stage2_queued_q) begin
            queue_weight_q[done_pointer_q[1:0]] <= stage2_flux_q[15:0];
        end
    end

    assign wt_valid = (read_pointer_q != done_pointer_q);
    assign wt_marker = queue_marker_q[read_pointer_q[1:0]];
    assign wt_symbol = queue_symbol_q[read_pointer_q[1:0]];
    assign wt_slot = queue_slot_q[read_pointer_q[1:0]];
    assign wt_weight = queue_weight_q[read_pointer_q[1:0]];
    assign wt_last_valid = queue_last_valid_q[read_pointer_q[1:0]];
    assign wt_last_symbol = queue_last_symbol_q[read_pointer_q[1:0]];

endmodule
