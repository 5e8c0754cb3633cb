// Control and status registers

module control_regs #(
    parameter int CODEWORDS_PER_CYCLE = 4
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        core_req,
    input  logic        core_we,
    input  logic [7:0]  core_addr,
    input  logic [15:0] core_wdata,
    output logic        core_ack,
    output logic [15:0] core_rdata,
    input  logic        reg_reset_seen,

    output logic        cb_select,
    output logic [15:0] window,
    output logic [3:0]  llr_shift,
    output logic [15:0] weight_init,
    output logic        sweep_start,
    output logic        init_start,
    output logic        perf_clear,

    input  logic        init_done,
    input  logic        sweep_busy,
    input  logic [3:0]  aligned,
    input  logic [3:0]  drop_pulse,
    input  logic [2:0]  discard_pulse,
    input  logic        decode_late_pulse,
    input  logic        accumulate_late_pulse,
    input  logic        marker_pulse,
    input  logic [15:0] guard_sum,
    input  logic [15:0] symbol_cycles,
    input  logic [15:0] llr_latency,
    input  logic        tag_open,
    input  logic        tag_open_sel,
    input  logic        tag_done,
    input  logic        tag_done_sel,

    output logic        tbl_req,
    output logic        tbl_write,
    output logic [2:0]  tbl_select,
    output logic [7:0]  tbl_addr,
    output logic [63:0] tbl_wdata,
    input  logic        tbl_ack,
    input  logic [63:0] tbl_rdata,

    output logic        cb_req,
    output logic        cb_write,
    output logic        cb_access_select,
    output logic [5:0]  cb_addr,
    output logic [63:0] cb_wdata,
    input  logic        cb_ack,
    input  logic [63:0] cb_rdata
);

    // Delay the request to match the held fields
    // reg_port loads core_we, core_addr and core_wdata on the synchronized request, so they are
    // valid from the cycle after it, and the request is delayed by one cycle to match.
    logic        request_q;
    logic        write_q;
    logic [7:0]  address_q;
    logic [15:0] write_data_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_q <= 1'b0;
        end else begin
            request_q <= core_req;
        end
    end

    assign write_q = core_we;
    assign address_q = core_addr;
    assign write_data_q = core_wdata;

    localparam logic [7:0] ADDR_ID = 8'h00;
    localparam logic [7:0] ADDR_STATUS = 8'h01;
    localparam logic [7:0] ADDR_STATUS_CLEAR = 8'h02;
    localparam logic [7:0] ADDR_CONTROL = 8'h03;
    localparam logic [7:0] ADDR_WINDOW = 8'h04;
    localparam logic [7:0] ADDR_LLR_SHIFT = 8'h05;
    localparam logic [7:0] ADDR_UPDATE_INTERVAL = 8'h06;
    localparam logic [7:0] ADDR_WEIGHT_INIT = 8'h07;
    localparam logic [7:0] ADDR_UPDATE_CMD = 8'h08;
    localparam logic [7:0] ADDR_OVERFLOW_COUNT0 = 8'h10;
    localparam logic [7:0] ADDR_OVERFLOW_COUNT1 = 8'h11;
    localparam logic [7:0] ADDR_OVERFLOW_COUNT2 = 8'h12;
    localparam logic [7:0] ADDR_OVERFLOW_COUNT3 = 8'h13;
    localparam logic [7:0] ADDR_DISCARD_COUNT = 8'h14;
    localparam logic [7:0] ADDR_LATE_COUNT = 8'h15;
    localparam logic [7:0] ADDR_GUARD_SUM = 8'h16;
    localparam logic [7:0] ADDR_SYMBOL_CYCLES = 8'h17;
    localparam logic [7:0] ADDR_LLR_LATENCY = 8'h18;
    localparam logic [7:0] ADDR_PERF_CLEAR = 8'h19;
    localparam logic [7:0] ADDR_TABLE_SELECT = 8'h20;
    localparam logic [7:0] ADDR_TABLE_ADDR = 8'h21;
    localparam logic [7:0] ADDR_TABLE_DATA0 = 8'h22;
    localparam logic [7:0] ADDR_TABLE_DATA1 = 8'h23;
    localparam logic [7:0] ADDR_TABLE_DATA2 = 8'h24;
    localparam logic [7:0] ADDR_TABLE_DATA3 = 8'h25;
    localparam logic [7:0] ADDR_TABLE_CMD = 8'h26;

    localparam logic [15:0] ID_VALUE = {8'hD0, 4'h0, 4'(CODEWORDS_PER_CYCLE)};

    // Reset window of about 310 ns at the sustained symbol rate of each P
    localparam logic [15:0] WINDOW_RESET = (CODEWORDS_PER_CYCLE == 4) ? 16'd208 : (CODEWORDS_PER_CYCLE == 5) ? 16'd256 : 16'd320;

    typedef enum logic [1:0] {
        ACCESS_IDLE,
        ACCESS_TABLE,
        ACCESS_ACK
    } access_state_t;

    access_state_t state_q;

    logic        start;
    logic        write_strobe;
    logic        table_command;
    logic        table_write_command;
    logic        codebook_selected;
    logic        codebook_busy;
    logic        codebook_outside;
    logic        flux_side_selected;
    logic        table_done;
    logic [63:0] table_rdata;

    logic        core_ack_q;
    logic [15:0] core_rdata_q;
    logic        drop_q;
    logic        table_write_q;
    logic        tbl_req_q;
    logic        cb_req_q;

    logic        cb_select_q;
    logic [15:0] window_q;
    logic [3:0]  llr_shift_q;
    logic [15:0] update_interval_q;
    logic [15:0] weight_init_q;
    logic [2:0]  table_select_q;
    logic [7:0]  table_addr_q;
    logic [15:0] table_data_q [4];

    logic        sweep_start_q;
    logic        init_start_q;
    logic        perf_clear_q;
    logic        marker_sweep;
    logic [15:0] marker_count_q;

    logic [15:0] overflow_count_q [4];
    logic [15:0] discard_count_q;
    logic [15:0] late_count_q;
    logic [16:0] discard_sum;
    logic [16:0] late_sum;
    logic [3:0]  overflow_sticky_q;
    logic        cb_refused_q;
    logic        late_sticky_q;
    logic        cb_refused_set;
    logic        table_local;
    logic        table_remote;
    logic [15:0] status_value;
    logic [15:0] read_value;

    logic [5:0]  outstanding_q [2];

    // Decode the transfer
    assign start = (state_q == ACCESS_IDLE) & request_q & ~core_ack_q & ~reg_reset_seen;
    assign write_strobe = start & write_q;
    assign table_command = write_strobe & (address_q == ADDR_TABLE_CMD)
                         & (write_data_q[0] | write_data_q[1]);
    assign table_write_command = write_data_q[0];

    // Pick the table path
    assign codebook_selected = (table_select_q[2:1] == 2'b00);
    assign codebook_busy = (outstanding_q[table_select_q[0]] != 6'd0);
    assign codebook_outside = (table_addr_q[7:6] != 2'b00);
    assign flux_side_selected = (table_select_q == 3'd2) | (table_select_q == 3'd3)
                              | (table_select_q == 3'd4);
    assign cb_refused_set = table_command & codebook_selected & codebook_busy;
    assign table_local = table_command & ~cb_refused_set
                       & ((codebook_selected & codebook_outside)
                          | ~(codebook_selected | flux_side_selected));
    assign table_remote = table_command & ~cb_refused_set & ~table_local;
    assign table_done = (tbl_req_q & tbl_ack) | (cb_req_q & cb_ack);
    assign table_rdata = cb_req_q ? cb_rdata : tbl_rdata;

    // Sequence the transfer
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q <= ACCESS_IDLE;
            core_ack_q <= 1'b0;
            drop_q <= 1'b0;
            tbl_req_q <= 1'b0;
            cb_req_q <= 1'b0;
            table_write_q <= 1'b0;
        end else begin
            case (state_q)
                ACCESS_IDLE: begin
                    drop_q <= 1'b0;
                    if (start) begin
                        if (table_remote) begin
                            table_write_q <= table_write_command;
                            tbl_req_q <= flux_side_selected;
                            cb_req_q <= codebook_selected;
                            state_q <= ACCESS_TABLE;
                        end else begin
                            core_ack_q <= 1'b1;
                            state_q <= ACCESS_ACK;
                        end
                    end
                end
                ACCESS_TABLE: begin
                    if (reg_reset_seen) begin
                        drop_q <= 1'b1;
                    end
                    if (table_done) begin
                        tbl_req_q <= 1'b0;
                        cb_req_q <= 1'b0;
                        if (reg_reset_seen || drop_q) begin
                            state_q <= ACCESS_IDLE;
                        end else begin
                            core_ack_q <= 1'b1;
                            state_q <= ACCESS_ACK;
                        end
                    end
                end
                default: begin
                    if (!request_q || reg_reset_seen) begin
                        core_ack_q <= 1'b0;
                        state_q <= ACCESS_IDLE;
                    end
                end
            endcase
        end
    end

    assign core_ack = core_ack_q;
    assign core_rdata = core_rdata_q;

    assign tbl_req = tbl_req_q;
    assign tbl_write = table_write_q;
    assign tbl_select = table_select_q;
    assign tbl_addr = table_addr_q;
    assign tbl_wdata = {table_data_q[3], table_data_q[2], table_data_q[1], table_data_q[0]};
    assign cb_req = cb_req_q;
    assign cb_write = table_write_q;
    assign cb_access_select = table_select_q[0];
    assign cb_addr = table_addr_q[5:0];
    assign cb_wdata = tbl_wdata;

    // Write the configuration registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cb_select_q <= 1'b0;
            window_q <= WINDOW_RESET;
            llr_shift_q <= 4'd4;
            update_interval_q <= 16'd0;
            weight_init_q <= 16'h0100;
            table_select_q <= 3'd0;
        end else if (write_strobe) begin
            case (address_q)
                ADDR_CONTROL: cb_select_q <= write_data_q[0];
                ADDR_WINDOW: window_q <= write_data_q;
                ADDR_LLR_SHIFT: llr_shift_q <= write_data_q[3:0];
                ADDR_UPDATE_INTERVAL: update_interval_q <= write_data_q;
                ADDR_WEIGHT_INIT: weight_init_q <= write_data_q;
                ADDR_TABLE_SELECT: table_select_q <= write_data_q[2:0];
                default: begin
                end
            endcase
        end
    end

    assign cb_select = cb_select_q;
    assign window = window_q;
    assign llr_shift = llr_shift_q;
    assign weight_init = weight_init_q;

    // Step the table address after each access
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_addr_q <= 8'd0;
            table_data_q[0] <= 16'h0;
            table_data_q[1] <= 16'h0;
            table_data_q[2] <= 16'h0;
            table_data_q[3] <= 16'h0;
        end else begin
            if (write_strobe) begin
                case (address_q)
                    ADDR_TABLE_ADDR: table_addr_q <= write_data_q[7:0];
                    ADDR_TABLE_DATA0: table_data_q[0] <= write_data_q;
                    ADDR_TABLE_DATA1: table_data_q[1] <= write_data_q;
                    ADDR_TABLE_DATA2: table_data_q[2] <= write_data_q;
                    ADDR_TABLE_DATA3: table_data_q[3] <= write_data_q;
                    default: begin
                    end
                endcase
            end

            // Finish an access that reaches no table
            if (table_local) begin
                table_addr_q <= table_addr_q + 8'd1;
                if (!table_write_command) begin
                    table_data_q[0] <= 16'h0;
                    table_data_q[1] <= 16'h0;
                    table_data_q[2] <= 16'h0;
                    table_data_q[3] <= 16'h0;
                end
            end

            // Finish a table access
            if (state_q == ACCESS_TABLE && table_done) begin
                table_addr_q <= table_addr_q + 8'd1;
                if (!table_write_q) begin
                    table_data_q[0] <= table_rdata[15:0];
                    table_data_q[1] <= table_rdata[31:16];
                    table_data_q[2] <= table_rdata[47:32];
                    table_data_q[3] <= table_rdata[63:48];
                end
            end
        end
    end

    // Issue command pulses
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_start_q <= 1'b0;
            init_start_q <= 1'b0;
            perf_clear_q <= 1'b0;
        end else begin
            sweep_start_q <= (write_strobe & (address_q == ADDR_UPDATE_CMD) & write_data_q[0])
                           | marker_sweep;
            init_start_q <= write_strobe & (address_q == ADDR_UPDATE_CMD) & write_data_q[1];
            perf_clear_q <= write_strobe & (address_q == ADDR_PERF_CLEAR);
        end
    end

    assign sweep_start = sweep_start_q;
    assign init_start = init_start_q;
    assign perf_clear = perf_clear_q;

    // Count markers between automatic sweeps
    assign marker_sweep = marker_pulse & (update_interval_q != 16'd0)
                        & ({1'b0, marker_count_q} + 17'd1 >= {1'b0, update_interval_q});

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            marker_count_q <= 16'd0;
        end else if (write_strobe && address_q == ADDR_UPDATE_INTERVAL) begin
            marker_count_q <= 16'd0;
        end else if (marker_pulse) begin
            if (marker_sweep || update_interval_q == 16'd0) begin
                marker_count_q <= 16'd0;
            end else begin
                marker_count_q <= marker_count_q + 16'd1;
            end
        end
    end

    // Count outstanding symbols per codebook
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            outstanding_q[0] <= 6'd0;
            outstanding_q[1] <= 6'd0;
        end else begin
            for (int book = 0; book < 2; book++) begin
                if ((tag_open && tag_open_sel == book[0]) && !(tag_done && tag_done_sel == book[0])) begin
                    outstanding_q[book] <= outstanding_q[book] + 6'd1;
                end else if (!(tag_open && tag_open_sel == book[0]) && (tag_done && tag_done_sel == book[0])) begin
                    outstanding_q[book] <= outstanding_q[book] - 6'd1;
                end
            end
        end
    end

    // Count with saturation
    assign discard_sum = {1'b0, discard_count_q} + {14'h0, discard_pulse};
    assign late_sum = {1'b0, late_count_q} + {16'h0, decode_late_pulse}
                    + {16'h0, accumulate_late_pulse};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overflow_count_q[0] <= 16'd0;
            overflow_count_q[1] <= 16'd0;
            overflow_count_q[2] <= 16'd0;
            overflow_count_q[3] <= 16'd0;
            discard_count_q <= 16'd0;
            late_count_q <= 16'd0;
        end else begin
            for (int lane = 0; lane < 4; lane++) begin
                if (drop_pulse[lane] && overflow_count_q[lane] != 16'hFFFF) begin
                    overflow_count_q[lane] <= overflow_count_q[lane] + 16'd1;
                end
            end
            discard_count_q <= discard_sum[16] ? 16'hFFFF : discard_sum[15:0];
            late_count_q <= late_sum[16] ? 16'hFFFF : late_sum[15:0];
        end
    end

    // Hold the sticky status bits. A new event wins over a clear in the same
    // cycle, so no event goes unreported.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overflow_sticky_q <= 4'h0;
            cb_refused_q <= 1'b0;
            late_sticky_q <= 1'b0;
        end else begin
            if (write_strobe && address_q == ADDR_STATUS_CLEAR) begin
                overflow_sticky_q <= (overflow_sticky_q & ~write_data_q[11:8]) | drop_pulse;
                cb_refused_q <= (cb_refused_q & ~write_data_q[12]) | cb_refused_set;
                late_sticky_q <= (late_sticky_q & ~write_data_q[14])
                               | decode_late_pulse | accumulate_late_pulse;
            end else begin
                overflow_sticky_q <= overflow_sticky_q | drop_pulse;
                cb_refused_q <= cb_refused_q | cb_refused_set;
                late_sticky_q <= late_sticky_q | decode_late_pulse | accumulate_late_pulse;
            end
        end
    end

    // Select the read data
    assign status_value = {1'b0, late_sticky_q, 1'b0, cb_refused_q, overflow_sticky_q,
                           aligned, 2'b00, sweep_busy, init_done};

    always_comb begin
        case (address_q)
            ADDR_ID: read_value = ID_VALUE;
            ADDR_STATUS: read_value = status_value;
            ADDR_CONTROL: read_value = {15'h0, cb_select_q};
            ADDR_WINDOW: read_value = window_q;
            ADDR_LLR_SHIFT: read_value = {12'h0, llr_shift_q};
            ADDR_UPDATE_INTERVAL: read_value = update_interval_q;
            ADDR_WEIGHT_INIT: read_value = weight_init_q;
            ADDR_OVERFLOW_COUNT0: read_value = overflow_count_q[0];
            ADDR_OVERFLOW_COUNT1: read_value = overflow_count_q[1];
            ADDR_OVERFLOW_COUNT2: read_value = overflow_count_q[2];
            ADDR_OVERFLOW_COUNT3: read_value = overflow_count_q[3];
            ADDR_DISCARD_COUNT: read_value = discard_count_q;
            ADDR_LATE_COUNT: read_value = late_count_q;
            ADDR_GUARD_SUM: read_value = guard_sum;
            ADDR_SYMBOL_CYCLES: read_value = symbol_cycles;
            ADDR_LLR_LATENCY: read_value = llr_latency;
            ADDR_TABLE_SELECT: read_value = {13'h0, table_select_q};
            ADDR_TABLE_ADDR: read_value = {8'h0, table_addr_q};
            ADDR_TABLE_DATA0: read_value = table_data_q[0];
            ADDR_TABLE_DATA1: read_value = table_data_q[1];
            ADDR_TABLE_DATA2: read_value = table_data_q[2];
            ADDR_TABLE_DATA3: read_value = table_data_q[3];
            default: read_value = 16'h0;
        endcase
    end

    always_ff @(posedge clk) begin
        if (start) begin
            core_rdata_q <= write_q ? 16'h0 : read_value;
        end
    end

endmodule
