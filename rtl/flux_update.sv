// Flux table update engine

module flux_update (
    input  logic        clk,
    input  logic        rst_n,

    output logic        op_valid,
    input  logic        op_ready,
    output logic [2:0]  op_kind,
    output logic [7:0]  op_pixel,
    output logic [47:0] op_flux,
    input  logic        rsp_valid,
    input  logic [47:0] rsp_data,

    input  logic        sweep_start,
    input  logic        init_start,
    input  logic [15:0] weight_init,
    output logic        init_done,
    output logic        sweep_busy,

    input  logic        tbl_req,
    input  logic        tbl_write,
    input  logic [2:0]  tbl_select,
    input  logic [7:0]  tbl_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0] tbl_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        tbl_ack,
    output logic [63:0] tbl_rdata
);

    localparam logic [2:0] OP_INIT = 3'd0;
    localparam logic [2:0] OP_READ_CLEAR = 3'd1;
    localparam logic [2:0] OP_WRITE_FLUX = 3'd2;
    localparam logic [2:0] OP_READ_FLUX = 3'd3;
    localparam logic [2:0] OP_READ_COUNT = 3'd4;

    localparam logic [2:0] SELECT_LOG = 3'd2;
    localparam logic [2:0] SELECT_FLUX = 3'd3;
    localparam logic [2:0] SELECT_COUNT = 3'd4;

    typedef enum logic [3:0] {
        SWEEP_IDLE,
        SWEEP_INIT,
        SWEEP_READ,
        SWEEP_WAIT,
        SWEEP_SPLIT,
        SWEEP_DIVIDE,
        SWEEP_LOOKUP,
        SWEEP_LOOKUP_WAIT,
        SWEEP_LOOKUP_DATA,
        SWEEP_WRITE
    } sweep_state_t;

    typedef enum logic [2:0] {
        TABLE_IDLE,
        TABLE_LOG,
        TABLE_LOG_READ,
        TABLE_OP,
        TABLE_OP_WAIT,
        TABLE_DONE
    } table_state_t;

    sweep_state_t sweep_state_q;
    table_state_t table_state_q;

    logic        op_valid_q;
    logic [2:0]  op_kind_q;
    logic [7:0]  op_pixel_q;
    logic        op_last_q;
    logic        op_free;
    logic        sweep_load;
    logic        table_load;
    logic        response_pending_q;

    logic        init_done_q;
    logic        sweep_busy_q;
    logic        sweep_is_init_q;
    logic [7:0]  pixel_q;

    logic [15:0] guard;
    logic [15:0] background;
    logic [16:0] excess;
    logic [15:0] signal;
    logic [15:0] background_q;
    logic [15:0] signal_q;
    logic [19:0] remainder_q;
    logic [24:0] divisor_q;
    logic [8:0]  quotient_q;
    logic [3:0]  step_q;
    logic [16:0] divisor_start;
    logic        divide_phase_q;
    logic [20:0] difference_q;
    logic        divisor_above;
    logic [7:0]  ratio;

    logic        log_enable;
    logic        log_write;
    logic [7:0]  log_addr;
    logic [15:0] log_rdata;
    logic [15:0] log_data_q;
    logic [15:0] weight_q;
    logic        table_log_grant;

    logic        tbl_ack_q;

    // Load the operation register when it is empty or being taken
    assign op_free = ~op_valid_q | op_ready;
    assign sweep_load = op_free & ((sweep_state_q == SWEEP_INIT)
                                 | (sweep_state_q == SWEEP_WRITE)
                                 | ((sweep_state_q == SWEEP_READ) & ~response_pending_q));
    assign table_load = op_free & ~sweep_load & ~response_pending_q
                      & (table_state_q == TABLE_OP);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            op_valid_q <= 1'b0;
            op_last_q <= 1'b0;
        end else if (sweep_load) begin
            op_valid_q <= 1'b1;
            op_last_q <= (pixel_q == 8'd255) & (sweep_state_q != SWEEP_READ);
        end else if (table_load) begin
            op_valid_q <= 1'b1;
            op_last_q <= 1'b0;
        end else if (op_ready) begin
            op_valid_q <= 1'b0;
            op_last_q <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (sweep_load) begin
            op_pixel_q <= pixel_q;
            case (sweep_state_q)
                SWEEP_INIT: op_kind_q <= OP_INIT;
                SWEEP_READ: op_kind_q <= OP_READ_CLEAR;
                default: op_kind_q <= OP_WRITE_FLUX;
            endcase
        end else if (table_load) begin
            op_pixel_q <= tbl_addr;
            op_kind_q <= (tbl_select == SELECT_FLUX) ? OP_READ_FLUX : OP_READ_COUNT;
        end
    end

    assign op_valid = op_valid_q;
    assign op_kind = op_kind_q;
    assign op_pixel = op_pixel_q;

    // Take the flux word from the sweep's own registers, which hold until the
    // write is taken, instead of a copy in the operation register
    assign op_flux = sweep_is_init_q ? {32'h0, weight_init} : {signal_q, background_q, weight_q};

    // Allow one operation response outstanding
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            response_pending_q <= 1'b0;
        end else if ((sweep_load && sweep_state_q == SWEEP_READ) || table_load) begin
            response_pending_q <= 1'b1;
        end else if (rsp_valid) begin
            response_pending_q <= 1'b0;
        end
    end

    // Split the hit counts into new signal and background, one cycle after
    // the pulse count and the background are registered
    assign guard = rsp_data[15:0];
    assign background = (guard[15:14] != 2'b00) ? 16'hFFFF : {guard[13:0], 2'b00};
    assign excess = {1'b0, signal_q} - {1'b0, background_q};
    assign signal = excess[16] ? 16'h0 : excess[15:0];

    // Divide one quotient bit per two cycles, most significant first, with the
    // subtraction registered between them to keep its carry chain out of the
    // select. Nine steps give quotients up to 511, and bit 8 clips the ratio.
    assign divisor_start = {1'b0, background_q} + 17'd1;
    assign divisor_above = (divisor_q[24:20] != 5'h0) | difference_q[20];
    assign ratio = quotient_q[8] ? 8'hFF : quotient_q[7:0];

    // Sequence the sweeps
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_state_q <= SWEEP_INIT;
            sweep_busy_q <= 1'b1;
            sweep_is_init_q <= 1'b1;
            init_done_q <= 1'b0;
            pixel_q <= 8'd0;
            step_q <= 4'd0;
        end else begin
            case (sweep_state_q)
                SWEEP_IDLE: begin
                    pixel_q <= 8'd0;
                    if (sweep_busy_q) begin
                        sweep_state_q <= SWEEP_IDLE;
                    end else if (init_start) begin
                        sweep_state_q <= SWEEP_INIT;
                        sweep_busy_q <= 1'b1;
                        sweep_is_init_q <= 1'b1;
                    end else if (sweep_start) begin
                        sweep_state_q <= SWEEP_READ;
                        sweep_busy_q <= 1'b1;
                        sweep_is_init_q <= 1'b0;
                    end
                end
                SWEEP_INIT: begin
                    if (sweep_load) begin
                        pixel_q <= pixel_q + 8'd1;
                        if (pixel_q == 8'd255) begin
                            sweep_state_q <= SWEEP_IDLE;
                        end
                    end
                end
                SWEEP_READ: begin
                    if (sweep_load) begin
                        sweep_state_q <= SWEEP_WAIT;
                    end
                end
                SWEEP_WAIT: begin
                    if (rsp_valid) begin
                        sweep_state_q <= SWEEP_SPLIT;
                    end
                end
                SWEEP_SPLIT: begin
                    step_q <= 4'd8;
                    sweep_state_q <= SWEEP_DIVIDE;
                end
                SWEEP_DIVIDE: begin
                    if (divide_phase_q) begin
                        step_q <= step_q - 4'd1;
                        if (step_q == 4'd0) begin
                            sweep_state_q <= SWEEP_LOOKUP;
                        end
                    end
                end
                SWEEP_LOOKUP: begin
                    sweep_state_q <= SWEEP_LOOKUP_WAIT;
                end
                SWEEP_LOOKUP_WAIT: begin
                    sweep_state_q <= SWEEP_LOOKUP_DATA;
                end
                SWEEP_LOOKUP_DATA: begin
                    sweep_state_q <= SWEEP_WRITE;
                end
                default: begin
                    if (sweep_load) begin
                        pixel_q <= pixel_q + 8'd1;
                        if (pixel_q == 8'd255) begin
                            sweep_state_q <= SWEEP_IDLE;
                        end else begin
                            sweep_state_q <= SWEEP_READ;
                        end
                    end
                end
            endcase

            // End the sweep when its last operation is taken
            if (op_valid_q && op_ready && op_last_q) begin
                sweep_busy_q <= 1'b0;
                if (sweep_is_init_q) begin
                    init_done_q <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (sweep_state_q == SWEEP_WAIT) begin
            signal_q <= rsp_data[31:16];
            background_q <= background;
        end else if (sweep_state_q == SWEEP_SPLIT) begin
            signal_q <= signal;
            remainder_q <= {signal, 4'h0};
            divisor_q <= {divisor_start, 8'h0};
            quotient_q <= 9'h0;
            divide_phase_q <= 1'b0;
        end else if (sweep_state_q == SWEEP_DIVIDE) begin
            divide_phase_q <= ~divide_phase_q;
            if (!divide_phase_q) begin
                difference_q <= {1'b0, remainder_q} - {1'b0, divisor_q[19:0]};
            end else begin
                if (!divisor_above) begin
                    remainder_q <= difference_q[19:0];
                end
                quotient_q <= {quotient_q[7:0], ~divisor_above};
                divisor_q <= divisor_q >> 1;
            end
        end
    end

    assign init_done = init_done_q;
    assign sweep_busy = sweep_busy_q;

    // Share the log table between the lookup and the table port
    assign table_log_grant = (table_state_q == TABLE_LOG)
                           & (sweep_state_q != SWEEP_LOOKUP)
                           & (sweep_state_q != SWEEP_LOOKUP_WAIT);
    assign log_enable = (sweep_state_q == SWEEP_LOOKUP) | table_log_grant;
    assign log_write = table_log_grant & tbl_write;
    assign log_addr = table_log_grant ? tbl_addr : ratio;

    sram_1p_256x16 u_log_table (
        .clk    (clk),
        .enable (log_enable),
        .write  (log_write),
        .addr   (log_addr),
        .wdata  (tbl_wdata[15:0]),
        .rdata  (log_rdata)
    );

    // Capture the macro output every cycle, then keep the looked-up weight
    // for the write
    always_ff @(posedge clk) begin
        log_data_q <= log_rdata;
        if (sweep_state_q == SWEEP_LOOKUP_DATA) begin
            weight_q <= log_data_q;
        end
    end

    // Serve the table port
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_state_q <= TABLE_IDLE;
            tbl_ack_q <= 1'b0;
        end else begin
            tbl_ack_q <= 1'b0;
            case (table_state_q)
                TABLE_IDLE: begin
                    if (tbl_req) begin
                        if (tbl_select == SELECT_LOG) begin
                            table_state_q <= TABLE_LOG;
                        end else if (!tbl_write && (tbl_select == SELECT_FLUX || tbl_select == SELECT_COUNT)) begin
                            table_state_q <= TABLE_OP;
                        end else begin
                            tbl_ack_q <= 1'b1;
                            table_state_q <= TABLE_DONE;
                        end
                    end
                end
                TABLE_LOG: begin
                    if (table_log_grant) begin
                        if (tbl_write) begin
                            tbl_ack_q <= 1'b1;
                            table_state_q <= TABLE_DONE;
                        end else begin
                            table_state_q <= TABLE_LOG_READ;
                        end
                    end
                end
                TABLE_LOG_READ: begin
                    tbl_ack_q <= 1'b1;
                    table_state_q <= TABLE_DONE;
                end
                TABLE_OP: begin
                    if (table_load) begin
                        table_state_q <= TABLE_OP_WAIT;
                    end
                end
                TABLE_OP_WAIT: begin
                    if (rsp_valid) begin
                        table_state_q <= TABLE_DONE;
                    end
                end
                default: begin
                    if (!tbl_req) begin
                        table_state_q <= TABLE_IDLE;
                    end
                end
            endcase
        end
    end

    // Acknowledge an operation read with the response itself
    assign tbl_ack = tbl_ack_q | ((table_state_q == TABLE_OP_WAIT) & rsp_valid);
    assign tbl_rdata = (table_state_q == TABLE_OP_WAIT) ? {16'h0, rsp_data} : {48'h0, log_data_q};

endmodule
