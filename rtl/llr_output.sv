// LLR output buffer

module llr_output (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         core_rst_raw_n,
    input  logic         test_mode,

    input  logic         lw_valid,
    output logic         lw_ready,
    input  logic [63:0]  lw_data,

    output logic         llr_valid,
    input  logic         llr_ready,
    output logic [63:0]  llr_data
);

    // Track the buffer fill
    logic [7:0]   write_pointer_q;
    logic [7:0]   read_pointer_q;
    logic [8:0]   fill_q;
    logic         write;
    logic         read;

    // Hold the output word and one more
    logic         out_valid_q;
    logic         out_run_q;
    logic [23:0]  out_count_q;
    logic [63:0]  out_data_q;
    logic         hold_valid_q;
    logic [63:0]  hold_data_q;

    // Count reads in flight
    logic         read_access_q;
    logic         read_output_q;
    logic         capture_valid_q;
    logic [63:0]  capture_q;
    logic [2:0]   occupied;

    assign lw_ready = (fill_q != 9'd256);
    assign write = lw_valid && lw_ready;

    // Writes go first, so a word reaches the buffer in the cycle after its hand-over.
    assign occupied = 3'(out_valid_q) + 3'(hold_valid_q) + 3'(read_access_q) + 3'(read_output_q) + 3'(capture_valid_q);
    assign read = !write && (fill_q != 9'd0) && (occupied < 3'd2);

    // Drive the buffer macro
    logic         buffer_enable_q;
    logic         buffer_write_q;
    logic [7:0]   buffer_addr_q;
    logic [63:0]  buffer_wdata_q;
    logic [63:0]  buffer_rdata;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_enable_q <= 1'b0;
            buffer_write_q <= 1'b0;
            buffer_addr_q <= '0;
            write_pointer_q <= '0;
            read_pointer_q <= '0;
            fill_q <= '0;
            read_access_q <= 1'b0;
            read_output_q <= 1'b0;
            capture_valid_q <= 1'b0;
        end else begin
            buffer_enable_q <= write || read;
            buffer_write_q <= write;
            if (write) begin
                buffer_addr_q <= write_pointer_q;
                write_pointer_q <= write_pointer_q + 8'd1;
            end else if (read) begin
                buffer_addr_q <= read_pointer_q;
                read_pointer_q <= read_pointer_q + 8'd1;
            end
            fill_q <= fill_q + 9'(write) - 9'(read);
            read_access_q <= read;
            read_output_q <= read_access_q;
            capture_valid_q <= read_output_q;
        end
    end

    always_ff @(posedge clk) begin
        if (write) begin
            buffer_wdata_q <= lw_data;
        end
    end

    sram_1p_256x64 u_llr_buffer (
        .clk    (clk),
        .enable (buffer_enable_q),
        .write  (buffer_write_q),
        .addr   (buffer_addr_q),
        .wdata  (buffer_wdata_q),
        .rdata  (buffer_rdata)
    );

    // Capture read data straight from the macro
    always_ff @(posedge clk) begin
        capture_q <= buffer_rdata;
    end

    // Advance the skid register
    logic         take;
    logic         out_done;
    logic         out_free;
    logic         load_out;
    logic [63:0]  load_word;
    logic         load_run;

    // Use the ungated valid here: the raw reset only gates the port, and a word that it hides is
    // cleared two cycles later by the synchronized reset anyway.
    assign take = out_valid_q && llr_ready;
    assign out_done = take && (!out_run_q || out_count_q <= 24'd1);
    assign out_free = !out_valid_q || out_done;
    assign load_out = out_free && (hold_valid_q || capture_valid_q);
    assign load_word = hold_valid_q ? hold_data_q : capture_q;

    // A run word carries 0x80 in its top byte, a value that no LLR takes.
    assign load_run = (load_word[63:56] == 8'h80);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid_q <= 1'b0;
            out_run_q <= 1'b0;
            out_count_q <= '0;
            hold_valid_q <= 1'b0;
        end else begin
            if (load_out) begin
                out_valid_q <= 1'b1;
                out_run_q <= load_run;
                out_count_q <= load_word[23:0];
            end else if (out_done) begin
                out_valid_q <= 1'b0;
            end else if (take && out_run_q) begin
                out_count_q <= out_count_q - 24'd1;
            end

            if (capture_valid_q && !(out_free && !hold_valid_q)) begin
                hold_valid_q <= 1'b1;
            end else if (load_out && hold_valid_q) begin
                hold_valid_q <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (load_out) begin
            out_data_q <= load_run ? 64'h0 : load_word;
        end
        if (capture_valid_q && !(out_free && !hold_valid_q)) begin
            hold_data_q <= capture_q;
        end
    end

    // Drive llr_valid from a flip-flop of its own
    //
    // A reset synchronizer with asynchronous assertion clears it as soon as
    // the raw reset falls, so the port is blocked before the synchronized
    // core reset arrives. The timing model then has a single clock-to-output
    // arc.
    logic port_reset_n;
    logic port_clear_n;
    logic port_valid_q;

    reset_sync #(
        .ASYNC_ASSERT (1'b1)
    ) u_port_reset (
        .clk       (clk),
        .rst_n_in  (core_rst_raw_n),
        .test_mode (test_mode),
        .rst_n_out (port_reset_n)
    );

    assign port_clear_n = port_reset_n & rst_n;

    always_ff @(posedge clk or negedge port_clear_n) begin
        if (!port_clear_n) begin
            port_valid_q <= 1'b0;
        end else if (load_out) begin
            port_valid_q <= 1'b1;
        end else if (out_done) begin
            port_valid_q <= 1'b0;
        end
    end

    assign llr_valid = port_valid_q;
    assign llr_data = out_data_q;

endmodule
