// Monitor bus pipeline

module monitor_pipe (
    input  logic         clk,
    input  logic [143:0] mon_in,
    output logic [143:0] mon_out
);

    logic [143:0] stage1_q;
    logic [143:0] stage2_q;

    // Register once near each edge
    always_ff @(posedge clk) begin
        stage1_q <= mon_in;
        stage2_q <= stage1_q;
    end

    assign mon_out = stage2_q;

endmodule
