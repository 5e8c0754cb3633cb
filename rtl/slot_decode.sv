// Symbol and slot decode

module slot_decode (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        ev_valid,
    output logic        ev_ready,
    input  logic        ev_marker,
    input  logic [7:0]  ev_pixel,
    input  logic [23:0] ev_time,

    output logic        dv_valid,
    input  logic        dv_ready,
    output logic        dv_marker,
    output logic [7:0]  dv_pixel,
    output logic [14:0] dv_symbol,
    output logic [5:0]  dv_slot,
    output logic        dv_last_valid,
    output logic [14:0] dv_last_symbol,

    output logic        late_pulse
);

    // One step of long division by 5
    //
    // The offset is divided by 320 as (offset >> 6) div 5. Each step brings
    // in one dividend bit, MSB first, and keeps a remainder below 5.
    function automatic logic [3:0] divide_step(input logic [2:0] remainder, input logic bit_in);
        logic [3:0] partial;
        partial = {remainder, bit_in};
        if (partial >= 4'd5) begin
            return {1'b1, 3'(partial - 4'd5)};
        end
        return {1'b0, partial[2:0]};
    endfunction

    // Stage handshakes
    logic capture_valid_q;
    logic skid_valid_q;
    logic offset_valid_q;
    logic high_valid_q;
    logic low_valid_q;
    logic out_valid_q;
    logic offset_ready;
    logic high_ready;
    logic low_ready;
    logic out_ready;
    logic offset_take;

    // Advance every stage together, so that dv_ready drives one gate
    assign out_ready    = ~out_valid_q | dv_ready;
    assign low_ready    = out_ready;
    assign high_ready   = out_ready;
    assign offset_ready = out_ready;
    assign offset_take  = capture_valid_q & offset_ready;

    // Capture the event stream
    //
    // The input is registered with a skid entry, so that ev_ready and the
    // offset adder both start at flip-flops. The stream crosses the monitor
    // slice, and its wires are long.
    logic [32:0] capture_q;
    logic [32:0] skid_q;
    logic [32:0] arriving;
    logic        arrive;

    assign arriving = {ev_marker, ev_pixel, ev_time};
    assign arrive   = ev_valid & ~skid_valid_q;
    assign ev_ready = ~skid_valid_q;

    always_ff @(posedge clk) begin
        if (!capture_valid_q || offset_take) begin
            capture_q <= skid_valid_q ? skid_q : arriving;
        end
        if (!skid_valid_q) begin
            skid_q <= arriving;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_valid_q <= 1'b0;
            skid_valid_q    <= 1'b0;
        end else begin
            if (skid_valid_q) begin
                if (offset_take) begin
                    skid_valid_q <= 1'b0;
                end
            end else if (arrive) begin
                if (!capture_valid_q || offset_take) begin
                    capture_valid_q <= 1'b1;
                end else begin
                    skid_valid_q <= 1'b1;
                end
            end else if (offset_take) begin
                capture_valid_q <= 1'b0;
            end
        end
    end

    // Keep the epoch start
    logic        capture_marker;
    logic [7:0]  capture_pixel;
    logic [23:0] capture_time;
    logic [23:0] epoch_start_q;
    logic        epoch_open_q;

    assign capture_marker = capture_q[32];
    assign capture_pixel  = capture_q[31:24];
    assign capture_time   = capture_q[23:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            epoch_start_q <= '0;
            epoch_open_q  <= 1'b0;
        end else if (offset_take && capture_marker) begin
            epoch_start_q <= capture_time;
            epoch_open_q  <= 1'b1;
        end
    end

    // Form the offset in the open epoch
    //
    // A marker takes offset - 1 from the same adder, because its last symbol
    // is the one that holds the time just before it.
    logic [23:0] offset_q;
    logic        offset_marker_q;
    logic [7:0]  offset_pixel_q;
    logic        offset_open_q;

    always_ff @(posedge clk) begin
        if (offset_ready) begin
            offset_q        <= capture_time + ~epoch_start_q + {23'd0, ~capture_marker};
            offset_marker_q <= capture_marker;
            offset_pixel_q  <= capture_pixel;
            offset_open_q   <= epoch_open_q;
        end
    end

    // Drop late events and qualify the marker's last symbol
    logic offset_late;
    logic offset_last_valid;

    assign offset_late       = ~offset_marker_q & (~offset_open_q | offset_q[23]);
    assign offset_last_valid = offset_marker_q & offset_open_q & ~offset_q[23]
                             & (offset_q[22:0] != 23'h7fffff);

    // Divide the upper dividend bits
    //
    // The dividend is offset[22:6]. Its two top bits stay below 5, so they
    // seed the remainder and the quotient has 15 bits.
    logic [10:0] high_dividend_q;
    logic [3:0]  high_quotient_q;
    logic [2:0]  high_remainder_q;
    logic [2:0]  high_fraction_q;
    logic        high_marker_q;
    logic [7:0]  high_pixel_q;
    logic        high_last_valid_q;

    always_ff @(posedge clk) begin
        if (high_ready) begin
            logic [2:0] remainder;
            logic [3:0] quotient;
            logic [3:0] step;
            remainder = {1'b0, offset_q[22:21]};
            for (int b = 14; b >= 11; b--) begin
                step            = divide_step(remainder, offset_q[b+6]);
                quotient[b-11]  = step[3];
                remainder       = step[2:0];
            end
            high_quotient_q   <= quotient;
            high_remainder_q  <= remainder;
            high_dividend_q   <= offset_q[16:6];
            high_fraction_q   <= offset_q[5:3];
            high_marker_q     <= offset_marker_q;
            high_pixel_q      <= offset_pixel_q;
            high_last_valid_q <= offset_last_valid;
        end
    end

    // Divide the middle six dividend bits
    logic [4:0]  low_dividend_q;
    logic [9:0]  low_quotient_q;
    logic [2:0]  low_remainder_q;
    logic [2:0]  low_fraction_q;
    logic        low_marker_q;
    logic [7:0]  low_pixel_q;
    logic        low_last_valid_q;

    always_ff @(posedge clk) begin
        if (low_ready) begin
            logic [2:0] remainder;
            logic [5:0] quotient;
            logic [3:0] step;
            remainder = high_remainder_q;
            for (int b = 10; b >= 5; b--) begin
                step           = divide_step(remainder, high_dividend_q[b]);
                quotient[b-5]  = step[3];
                remainder      = step[2:0];
            end
            low_quotient_q   <= {high_quotient_q, quotient};
            low_remainder_q  <= remainder;
            low_dividend_q   <= high_dividend_q[4:0];
            low_fraction_q   <= high_fraction_q;
            low_marker_q     <= high_marker_q;
            low_pixel_q      <= high_pixel_q;
            low_last_valid_q <= high_last_valid_q;
        end
    end

    // Divide the last five bits and form symbol and slot
    logic [14:0] out_symbol_q;
    logic [5:0]  out_slot_q;
    logic        out_marker_q;
    logic [7:0]  out_pixel_q;
    logic        out_last_valid_q;

    always_ff @(posedge clk) begin
        if (out_ready) begin
            logic [2:0] remainder;
            logic [4:0] quotient;
            logic [3:0] step;
            remainder = low_remainder_q;
            for (int b = 4; b >= 0; b--) begin
                step        = divide_step(remainder, low_dividend_q[b]);
                quotient[b] = step[3];
                remainder   = step[2:0];
            end
            out_marker_q     <= low_marker_q;
            out_pixel_q      <= low_pixel_q;
            out_last_valid_q <= low_last_valid_q;
            if (low_marker_q) begin
                out_symbol_q <= low_last_valid_q ? {low_quotient_q, quotient} : '0;
                out_slot_q   <= '0;
            end else begin
                out_symbol_q <= {low_quotient_q, quotient};
                out_slot_q   <= {remainder, low_fraction_q};
            end
        end
    end

    // Advance the valid bits
    logic late_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            offset_valid_q <= 1'b0;
            high_valid_q   <= 1'b0;
            low_valid_q    <= 1'b0;
            out_valid_q    <= 1'b0;
            late_q         <= 1'b0;
        end else begin
            if (offset_ready) begin
                offset_valid_q <= capture_valid_q;
            end
            if (high_ready) begin
                high_valid_q <= offset_valid_q & ~offset_late;
            end
            if (low_ready) begin
                low_valid_q <= high_valid_q;
            end
            if (out_ready) begin
                out_valid_q <= low_valid_q;
            end
            late_q <= offset_valid_q & high_ready & offset_late;
        end
    end

    assign dv_valid       = out_valid_q;
    assign dv_marker      = out_marker_q;
    assign dv_pixel       = out_pixel_q;
    assign dv_symbol      = out_marker_q ? '0 : out_symbol_q;
    assign dv_slot        = out_slot_q;
    assign dv_last_valid  = out_marker_q & out_last_valid_q;
    assign dv_last_symbol = out_symbol_q;
    assign late_pulse     = late_q;

endmodule
