// Buffer occupancy probe
`timescale 1ns/1ps

module workload_probe #(
    parameter real WINDOW_NS = 500000.0
) (
    input logic        core_clk,
    input logic        core_rst_n,
    input logic [3:0]  lane_clk,
    input logic [3:0]  lane_rst_n,
    input logic [3:0]  lane_valid,
    input logic [19:0] write_gray,
    input logic [19:0] read_freed,
    input logic [19:0] read_gray,
    input logic [4:0]  ring_slots
);

    localparam int WINDOWS = 256;

    bit armed = 1'b0;
    int samples = 0;
    int lane_peak [4] = '{default: 0};
    int lane_seen_peak [4] = '{default: 0};
    int lane_full_edges [4] = '{default: 0};
    int lane_demand_peak [4] = '{default: 0};
    int lane_valid_edges [4] = '{default: 0};
    real lane_first_edge_ns [4] = '{default: -1.0};
    real lane_first_valid_ns [4] = '{default: -1.0};
    real lane_last_valid_ns [4] = '{default: -1.0};
    int ring_peak = 0;
    int ring_window_peak [WINDOWS] = '{default: -1};
    int last_window = 0;

    function automatic logic [4:0] gray_to_binary(input logic [4:0] gray);
        logic [4:0] binary;
        for (int i = 0; i < 5; i++)
            binary[i] = ^(gray >> i);
        return binary;
    endfunction

    // Count the words held, and the words as the lane side counts them for its full flag
    function automatic int lane_occupancy(input int n);
        return int'(5'(gray_to_binary(write_gray[5 * n +: 5]) - gray_to_binary(read_freed[5 * n +: 5])));
    endfunction

    function automatic int lane_seen_occupancy(input int n);
        return int'(5'(gray_to_binary(write_gray[5 * n +: 5]) - gray_to_binary(read_gray[5 * n +: 5])));
    endfunction

    // Arm after the first core reset
    always @(posedge core_rst_n)
        armed = 1'b1;

    // Sample the lane buffers on every edge that moves a pointer
    task automatic sample_lanes();
        int value;
        if (!armed || !core_rst_n || lane_rst_n != 4'hF)
            return;
        for (int n = 0; n < 4; n++) begin
            value = lane_occupancy(n);
            if (value > lane_peak[n])
                lane_peak[n] = value;
            value = lane_seen_occupancy(n);
            if (value > lane_seen_peak[n])
                lane_seen_peak[n] = value;
        end
    endtask

    always @(posedge core_clk) begin
        int window;
        sample_lanes();
        if (armed && core_rst_n) begin
            samples++;
            if (int'(ring_slots) > ring_peak)
                ring_peak = int'(ring_slots);
            window = int'($realtime / WINDOW_NS);
            if (window < WINDOWS) begin
                if (int'(ring_slots) > ring_window_peak[window])
                    ring_window_peak[window] = int'(ring_slots);
                last_window = window;
            end
        end
    end

    // Count the lane edges at which the lane side sees its buffer full
    //
    // The demand is the lane side's count plus the word offered on that edge,
    // so 17 is a dropped word. The edge and write times let an offline model
    // rebuild the bench's send times.
    for (genvar n = 0; n < 4; n++) begin : g_lane
        always @(posedge lane_clk[n]) begin
            int demand;
            if (lane_first_edge_ns[n] < 0.0)
                lane_first_edge_ns[n] = $realtime;
            sample_lanes();
            if (armed && core_rst_n && lane_rst_n == 4'hF) begin
                if (lane_seen_occupancy(n) == 16)
                    lane_full_edges[n]++;
                if (lane_valid[n]) begin
                    demand = lane_seen_occupancy(n) + 1;
                    if (demand > lane_demand_peak[n])
                        lane_demand_peak[n] = demand;
                    if (lane_valid_edges[n] == 0)
                        lane_first_valid_ns[n] = $realtime;
                    lane_last_valid_ns[n] = $realtime;
                    lane_valid_edges[n]++;
                end
            end
        end
    end

    // Print the peaks at the end of the run
    final begin
        string line;
        $display("FIGURE probe_core_cycles %0d", samples);
        for (int n = 0; n < 4; n++) begin
            $display("FIGURE lane_buffer_peak%0d %0d", n, lane_peak[n]);
            $display("FIGURE lane_full_count_peak%0d %0d", n, lane_seen_peak[n]);
            $display("FIGURE lane_full_edges%0d %0d", n, lane_full_edges[n]);
            $display("FIGURE lane_demand_peak%0d %0d", n, lane_demand_peak[n]);
            $display("FIGURE lane_valid_edges%0d %0d", n, lane_valid_edges[n]);
            $display("FIGURE lane_first_edge_ns%0d %0.3f", n, lane_first_edge_ns[n]);
            $display("FIGURE lane_first_valid_ns%0d %0.3f", n, lane_first_valid_ns[n]);
            $display("FIGURE lane_last_valid_ns%0d %0.3f", n, lane_last_valid_ns[n]);
        end
        $display("FIGURE ring_slots_peak %0d", ring_peak);
        line = "";
        for (int w = 0; w <= last_window; w++)
            line = {line, $sformatf(" %0d", ring_window_peak[w])};
        $display("ring slots in use, peak in each %0.0f us:%s", WINDOW_NS / 1000.0, line);
    end

endmodule
