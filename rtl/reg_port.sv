// Register port handshake and crossing

module reg_port (
    input  logic        reg_clk,
    input  logic        reg_rst_n,
    input  logic        core_rst_raw_n,
    input  logic        test_mode,
    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [7:0]  reg_addr,
    input  logic [15:0] reg_wdata,
    output logic        reg_ack,
    output logic [15:0] reg_rdata,

    input  logic        core_clk,
    input  logic        rst_n,
    output logic        core_req,
    output logic        core_we,
    output logic [7:0]  core_addr,
    output logic [15:0] core_wdata,
    input  logic        core_ack,
    input  logic [15:0] core_rdata,
    output logic        reg_reset_seen
);

    localparam logic [7:0] ADDR_STATUS = 8'h01;
    localparam int STATUS_ABORTED_BIT = 13;

    typedef enum logic [2:0] {
        PORT_RESET,
        PORT_IDLE,
        PORT_WAIT,
        PORT_ACK,
        PORT_RELEASE,
        PORT_ABORT
    } port_state_t;

    port_state_t state_q;

    logic        reg_side_rst_n;
    logic        core_running;
    logic        core_running_q;
    logic        ack_seen;
    logic        req_q;
    logic        ack_q;
    logic        ack_shown_q;
    logic        aborted_q;
    logic        held_we_q;
    logic [7:0]  held_addr_q;
    logic [15:0] held_wdata_q;
    logic        capture_we_q;
    logic [7:0]  capture_addr_q;
    logic [15:0] capture_wdata_q;
    logic [15:0] rdata_q;
    logic        status_read;
    logic        start;
    logic        reg_rst_seen_n;

    // Synchronize the port's own reset and learn of the core reset
    reset_sync #(
        .ASYNC_ASSERT (1'b1)
    ) u_reg_reset (
        .clk       (reg_clk),
        .rst_n_in  (reg_rst_n),
        .test_mode (test_mode),
        .rst_n_out (reg_side_rst_n)
    );

    reset_sync #(
        .ASYNC_ASSERT (1'b1)
    ) u_core_running (
        .clk       (reg_clk),
        .rst_n_in  (core_rst_raw_n),
        .test_mode (test_mode),
        .rst_n_out (core_running)
    );

    // Take the core reset into the state machine on a reg_clk edge
    //
    // core_running falls at any time, so every state bit takes this copy,
    // which has a whole cycle to settle first. Only ack_q is cleared by
    // core_running itself.
    always_ff @(posedge reg_clk or negedge reg_side_rst_n) begin
        if (!reg_side_rst_n) begin
            core_running_q <= 1'b0;
        end else begin
            core_running_q <= core_running;
        end
    end

    // Bring the core acknowledge over
    sync_2ff #(
        .WIDTH (1)
    ) u_ack_sync (
        .clk   (reg_clk),
        .rst_n (reg_side_rst_n),
        .d     (core_ack),
        .q     (ack_seen)
    );

    assign status_read = ~held_we_q & (held_addr_q == ADDR_STATUS);
    assign start = reg_req & core_running_q & ~ack_seen;

    // Run the four-phase transfer on reg_clk
    always_ff @(posedge reg_clk or negedge reg_side_rst_n) begin
        if (!reg_side_rst_n) begin
            state_q <= PORT_RESET;
            req_q <= 1'b0;
            ack_shown_q <= 1'b0;
            aborted_q <= 1'b0;
            rdata_q <= 16'h0;
        end else begin
            case (state_q)
                PORT_RESET: begin
                    state_q <= PORT_IDLE;
                end
                PORT_IDLE: begin
                    if (start) begin
                        req_q <= 1'b1;
                        state_q <= PORT_WAIT;
                    end
                end
                PORT_WAIT: begin
                    if (!core_running_q) begin
                        req_q <= 1'b0;
                        state_q <= PORT_ABORT;
                    end else if (ack_seen) begin
                        ack_shown_q <= 1'b1;
                        rdata_q <= core_rdata;
                        if (status_read) begin
                            rdata_q[STATUS_ABORTED_BIT] <= core_rdata[STATUS_ABORTED_BIT] | aborted_q;
                            aborted_q <= 1'b0;
                        end
                        state_q <= PORT_ACK;
                    end
                end
                PORT_ACK: begin
                    if (!core_running_q) begin
                        // The core reset has cleared ack_q, at a moment that
                        // core_running_q may see a cycle later than the
                        // master. A master that saw the acknowledge lowers
                        // reg_req before the core runs again, and the transfer
                        // is then complete. One that still holds reg_req then
                        // gets the transfer completed as an aborted one.
                        req_q <= 1'b0;
                        ack_shown_q <= 1'b0;
                        if (!reg_req) begin
                            state_q <= PORT_RELEASE;
                        end
                    end else if (!reg_req) begin
                        req_q <= 1'b0;
                        state_q <= PORT_RELEASE;
                    end else if (!ack_shown_q) begin
                        state_q <= PORT_ABORT;
                    end
                end
                PORT_RELEASE: begin
                    if (!ack_seen) begin
                        state_q <= PORT_IDLE;
                    end
                end
                PORT_ABORT: begin
                    if (core_running_q && !ack_seen) begin
                        ack_shown_q <= 1'b1;
                        aborted_q <= 1'b1;
                        rdata_q <= 16'h0;
                        state_q <= PORT_ACK;
                    end
                end
                default: begin
                    state_q <= PORT_IDLE;
                end
            endcase
        end
    end

    // Load the request fields only when a transfer starts, never in reset, so
    // a request that a port reset cuts short keeps its address and data
    // stable while the core may still see it.
    always_ff @(posedge reg_clk) begin
        if (state_q == PORT_IDLE && start) begin
            held_we_q <= reg_we;
            held_addr_q <= reg_addr;
            held_wdata_q <= reg_wdata;
        end
    end

    // Drive the acknowledge from one flip-flop
    //
    // The core reset clears it asynchronously through the core-running
    // synchronizer, so reg_ack still drops at once when the core enters
    // reset, and the timing model has a single clock-to-output arc. It is
    // set only with core_running_q, as the state enters PORT_ACK.
    logic ack_clear_n;
    logic ack_set;
    logic ack_drop;

    assign ack_clear_n = reg_side_rst_n & core_running;
    assign ack_set     = core_running_q && ((state_q == PORT_WAIT && ack_seen) || (state_q == PORT_ABORT && !ack_seen));
    assign ack_drop    = state_q == PORT_RELEASE && !ack_seen;

    always_ff @(posedge reg_clk or negedge ack_clear_n) begin
        if (!ack_clear_n) begin
            ack_q <= 1'b0;
        end else if (ack_set) begin
            ack_q <= 1'b1;
        end else if (ack_drop) begin
            ack_q <= 1'b0;
        end
    end

    assign reg_ack = ack_q;
    assign reg_rdata = rdata_q;

    // Bring the request and the port reset over to the core
    sync_2ff #(
        .WIDTH (1)
    ) u_req_sync (
        .clk   (core_clk),
        .rst_n (rst_n),
        .d     (req_q),
        .q     (core_req)
    );

    sync_2ff #(
        .WIDTH (1)
    ) u_reg_reset_sync (
        .clk   (core_clk),
        .rst_n (rst_n),
        .d     (reg_rst_n),
        .q     (reg_rst_seen_n)
    );

    assign reg_reset_seen = ~reg_rst_seen_n;

    // Capture the held fields on the synchronized request
    // The fields are loaded on reg_clk before the request rises and hold until well after it has
    // fallen on this side, so they are stable whenever the synchronized request is high. Keeping
    // every capture flop here, beside u_req_sync, bounds their skew in one place.
    always_ff @(posedge core_clk) begin
        if (core_req) begin
            capture_we_q <= held_we_q;
            capture_addr_q <= held_addr_q;
            capture_wdata_q <= held_wdata_q;
        end
    end

    assign core_we = capture_we_q;
    assign core_addr = capture_addr_q;
    assign core_wdata = capture_wdata_q;

endmodule
