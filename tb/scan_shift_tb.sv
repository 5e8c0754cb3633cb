// Scan shift testbench

`timescale 1ns / 10ps

module scan_shift_tb;

    parameter int CHAINS = 17;
    parameter int PATTERN_BITS = 1024;
    parameter int SEED = 1;

    localparam realtime HALF_PERIOD = 20.0;

    logic              test_clock = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    // Every clock port runs from the one test clock
    always #(HALF_PERIOD) test_clock = ~test_clock;

    dmap dut (
        .core_clk    (test_clock),
        .lane_clk0   (test_clock),
        .lane_clk1   (test_clock),
        .lane_clk2   (test_clock),
        .lane_clk3   (test_clock),
        .reg_clk     (test_clock),
        .core_rst_n  (1'b1),
        .lane_rst_n0 (1'b1),
        .lane_rst_n1 (1'b1),
        .lane_rst_n2 (1'b1),
        .lane_rst_n3 (1'b1),
        .reg_rst_n   (1'b1),
        .test_mode   (1'b1),
        .scan_en     (1'b1),
        .scan_in     (scan_in),
        .scan_out    (scan_out),
        .lane_valid0 (1'b0),
        .lane_valid1 (1'b0),
        .lane_valid2 (1'b0),
        .lane_valid3 (1'b0),
        .lane_data0  (32'h0),
        .lane_data1  (32'h0),
        .lane_data2  (32'h0),
        .lane_data3  (32'h0),
        .reg_req     (1'b0),
        .reg_we      (1'b0),
        .reg_addr    (8'h0),
        .reg_wdata   (16'h0),
        .reg_ack     (),
        .reg_rdata   (),
        .llr_valid   (),
        .llr_ready   (1'b0),
        .llr_data    (),
        .mon_in      (144'h0),
        .mon_out     ()
    );

    logic [PATTERN_BITS-1:0] pattern [CHAINS];
    integer                  length [CHAINS];
    logic                    invert [CHAINS];
    logic                    traced [CHAINS];
    reg [8*16-1:0]           clock_name [CHAINS];
    integer                  compared [CHAINS];
    integer                  mismatches [CHAINS];
    integer                  unknown [CHAINS];
    integer                  first_error [CHAINS];

    integer table_file;
    integer chain;
    integer fields;
    integer number;
    integer chain_length;
    integer chain_invert;
    integer chain_traced;
    reg [8*16-1:0] chain_clock;
    integer longest;
    integer cycle;
    integer position;
    integer seed;
    integer failed;
    reg [8*256-1:0] table_path;
    logic expected;
    logic observed;

    initial begin
        // Read the traced chains
        if (!$value$plusargs("table=%s", table_path)) begin
            $display("ERROR no +table= given");
            $display("RESULT FAIL");
            $finish;
        end
        table_file = $fopen(table_path, "r");
        if (table_file == 0) begin
            $display("ERROR cannot open the chain table %0s", table_path);
            $display("RESULT FAIL");
            $finish;
        end
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            length[chain] = 0;
            invert[chain] = 1'b0;
            traced[chain] = 1'b0;
            clock_name[chain] = "-";
            compared[chain] = 0;
            mismatches[chain] = 0;
            unknown[chain] = 0;
            first_error[chain] = -1;
        end
        while (!$feof(table_file)) begin
            fields = $fscanf(table_file, "%d %d %d %d %s\n", number, chain_length, chain_invert, chain_traced,
                             chain_clock);
            if (fields == 5 && number >= 0 && number < CHAINS) begin
                length[number] = chain_length;
                invert[number] = chain_invert[0];
                traced[number] = chain_traced[0];
                clock_name[number] = chain_clock;
            end
        end
        $fclose(table_file);
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (length[chain] > longest) longest = length[chain];
        end
        if (longest >= PATTERN_BITS) begin
            $display("ERROR the longest chain has %0d flops, the pattern only %0d bits", longest, PATTERN_BITS);
            $display("RESULT FAIL");
            $finish;
        end

        // Draw one pseudo-random pattern per chain
        seed = SEED;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            for (position = 0; position < PATTERN_BITS; position = position + 1) begin
                pattern[chain][position] = $random(seed);
            end
        end
        $display("Shifting %0d bits into %0d chains, longest %0d flops", PATTERN_BITS, CHAINS, longest);

        // Shift on the falling edge and compare what left the chain before it
        for (cycle = 0; cycle < PATTERN_BITS + longest; cycle = cycle + 1) begin
            @(negedge test_clock);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                position = cycle - length[chain];
                if (length[chain] > 0 && position >= 0 && position < PATTERN_BITS) begin
                    expected = pattern[chain][position] ^ invert[chain];
                    observed = scan_out[chain];
                    compared[chain] = compared[chain] + 1;
                    if (observed !== expected) begin
                        if (observed === 1'bx || observed === 1'bz) unknown[chain] = unknown[chain] + 1;
                        else mismatches[chain] = mismatches[chain] + 1;
                        if (first_error[chain] < 0) first_error[chain] = position;
                    end
                end
                scan_in[chain] = cycle < PATTERN_BITS ? pattern[chain][cycle] : 1'b0;
            end
            if (cycle % 256 == 0) $display("  cycle %0d", cycle);
        end

        // Report every chain
        failed = 0;
        $display("");
        $display("chain  clock       length  compared  mismatches  unknown  result");
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (!traced[chain] || length[chain] == 0 || compared[chain] != PATTERN_BITS ||
                mismatches[chain] != 0 || unknown[chain] != 0) begin
                failed = failed + 1;
                $display("%5d  %-10s  %6d  %8d  %10d  %7d  FAIL", chain, clock_name[chain], length[chain],
                         compared[chain], mismatches[chain], unknown[chain]);
            end else begin
                $display("%5d  %-10s  %6d  %8d  %10d  %7d  pass", chain, clock_name[chain], length[chain],
                         compared[chain], mismatches[chain], unknown[chain]);
            end
        end
        $display("");
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (!traced[chain]) $display("FAIL chain %0d: rejected by the netlist trace", chain);
            if (length[chain] == 0) $display("FAIL chain %0d: length 0, nothing compared", chain);
            if (first_error[chain] >= 0)
                $display("FAIL chain %0d: first wrong bit is pattern bit %0d (%0d wrong, %0d unknown)", chain,
                         first_error[chain], mismatches[chain], unknown[chain]);
        end
        $display("%0d of %0d chains failed", failed, CHAINS);
        if (failed == 0) $display("RESULT PASS");
        else $display("RESULT FAIL");
        $finish;
    end

endmodule
