// Reset synchronizer

module reset_sync #(
    parameter bit ASYNC_ASSERT = 1'b1
) (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode,
    output logic rst_n_out
);

    logic stage1_q;
    logic stage2_q;

    generate
        if (ASYNC_ASSERT) begin : g_async_assert
            logic clear_n;

            // Hold the clear inactive in scan test so both stages stay controllable
            assign clear_n = rst_n_in | test_mode;

            always_ff @(posedge clk or negedge clear_n) begin
                if (!clear_n) begin
                    stage1_q <= 1'b0;
                    stage2_q <= 1'b0;
                end else begin
                    stage1_q <= 1'b1;
                    stage2_q <= stage1_q;
                end
            end
        end else begin : g_sync_assert
            always_ff @(posedge clk) begin
                stage1_q <= rst_n_in;
                stage2_q <= stage1_q;
            end
        end
    endgenerate

    assign rst_n_out = stage2_q | test_mode;

endmodule
