// Scorer read-out equivalence environment

// Each copy of the scorer gets its own ring read ports. A port that reads
// takes the word that the shared input gives for this cycle, which is what
// both ring banks return while both copies drive equal addresses and the
// accumulator writes equal data. The codebook read data are shared in the
// same way, and the proof shows that both copies drive the codebook macros
// alike. test_mode is 0, as in functional operation.
module ring_env_original (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         cq_valid,
    input  logic         cq_run,
    input  logic [23:0]  cq_count,
    input  logic [19:0]  cq_mask,
    input  logic         cq_tag,
    input  logic [3:0]   llr_shift,
    input  logic         cb_req,
    input  logic         cb_write,
    input  logic         cb_select,
    input  logic [5:0]   cb_addr,
    input  logic [63:0]  cb_wdata,
    input  logic         lw_ready,
    input  logic         perf_clear,
    input  logic [63:0]  codebook_word0,
    input  logic [63:0]  codebook_word1,
    input  logic [31:0]  ring_a_word,
    input  logic [31:0]  ring_b_word,
    output logic         cq_ready,
    output logic         ring_b_read,
    output logic [7:0]   ring_addr,
    output logic         slot_free,
    output logic         tag_done,
    output logic         tag_done_sel,
    output logic         cb_ack,
    output logic [63:0]  cb_rdata,
    output logic         lw_valid,
    output logic [63:0]  lw_data,
    output logic [15:0]  guard_sum,
    output logic [15:0]  symbol_cycles,
    output logic [15:0]  llr_latency
);

    logic        ring_a_read;
    logic [31:0] ring_a_dout;
    logic [31:0] ring_b_dout;

    always_ff @(posedge clk) begin
        if (ring_a_read)
            ring_a_dout <= ring_a_word;
        if (ring_b_read)
            ring_b_dout <= ring_b_word;
    end

    symbol_scorer scorer (
        .proof_codebook_rdata0 (codebook_word0),
        .proof_codebook_rdata1 (codebook_word1),
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (1'b0),
        .cq_valid      (cq_valid),
        .cq_ready      (cq_ready),
        .cq_run        (cq_run),
        .cq_count      (cq_count),
        .cq_mask       (cq_mask),
        .cq_tag        (cq_tag),
        .ring_a_read   (ring_a_read),
        .ring_b_read   (ring_b_read),
        .ring_addr     (ring_addr),
        .ring_a_rdata  (ring_a_dout),
        .ring_b_rdata  (ring_b_dout),
        .slot_free     (slot_free),
        .tag_done      (tag_done),
        .tag_done_sel  (tag_done_sel),
        .llr_shift     (llr_shift),
        .cb_req        (cb_req),
        .cb_write      (cb_write),
        .cb_select     (cb_select),
        .cb_addr       (cb_addr),
        .cb_wdata      (cb_wdata),
        .cb_ack        (cb_ack),
        .cb_rdata      (cb_rdata),
        .lw_valid      (lw_valid),
        .lw_ready      (lw_ready),
        .lw_data       (lw_data),
        .guard_sum     (guard_sum),
        .symbol_cycles (symbol_cycles),
        .llr_latency   (llr_latency),
        .perf_clear    (perf_clear)
    );

endmodule

module ring_env_mutant (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         cq_valid,
    input  logic         cq_run,
    input  logic [23:0]  cq_count,
    input  logic [19:0]  cq_mask,
    input  logic         cq_tag,
    input  logic [3:0]   llr_shift,
    input  logic         cb_req,
    input  logic         cb_write,
    input  logic         cb_select,
    input  logic [5:0]   cb_addr,
    input  logic [63:0]  cb_wdata,
    input  logic         lw_ready,
    input  logic         perf_clear,
    input  logic [63:0]  codebook_word0,
    input  logic [63:0]  codebook_word1,
    input  logic [31:0]  ring_a_word,
    input  logic [31:0]  ring_b_word,
    output logic         cq_ready,
    output logic         ring_b_read,
    output logic [7:0]   ring_addr,
    output logic         slot_free,
    output logic         tag_done,
    output logic         tag_done_sel,
    output logic         cb_ack,
    output logic [63:0]  cb_rdata,
    output logic         lw_valid,
    output logic [63:0]  lw_data,
    output logic [15:0]  guard_sum,
    output logic [15:0]  symbol_cycles,
    output logic [15:0]  llr_latency
);

    logic        ring_a_read;
    logic [31:0] ring_a_dout;
    logic [31:0] ring_b_dout;

    always_ff @(posedge clk) begin
        if (ring_a_read)
            ring_a_dout <= ring_a_word;
        if (ring_b_read)
            ring_b_dout <= ring_b_word;
    end

    symbol_scorer_mutant scorer (
        .proof_codebook_rdata0 (codebook_word0),
        .proof_codebook_rdata1 (codebook_word1),
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (1'b0),
        .cq_valid      (cq_valid),
        .cq_ready      (cq_ready),
        .cq_run        (cq_run),
        .cq_count      (cq_count),
        .cq_mask       (cq_mask),
        .cq_tag        (cq_tag),
        .ring_a_read   (ring_a_read),
        .ring_b_read   (ring_b_read),
        .ring_addr     (ring_addr),
        .ring_a_rdata  (ring_a_dout),
        .ring_b_rdata  (ring_b_dout),
        .slot_free     (slot_free),
        .tag_done      (tag_done),
        .tag_done_sel  (tag_done_sel),
        .llr_shift     (llr_shift),
        .cb_req        (cb_req),
        .cb_write      (cb_write),
        .cb_select     (cb_select),
        .cb_addr       (cb_addr),
        .cb_wdata      (cb_wdata),
        .cb_ack        (cb_ack),
        .cb_rdata      (cb_rdata),
        .lw_valid      (lw_valid),
        .lw_ready      (lw_ready),
        .lw_data       (lw_data),
        .guard_sum     (guard_sum),
        .symbol_cycles (symbol_cycles),
        .llr_latency   (llr_latency),
        .perf_clear    (perf_clear)
    );

endmodule

// Keep both environments in one design
module ring_env_pair;

    ring_env_original original ();
    ring_env_mutant mutant ();

endmodule
