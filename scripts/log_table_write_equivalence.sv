// Log table write equivalence environment

// The log table macro in functional mode, with the stored entry replaced by
// an input. Both copies read the same address in the same cycle and write
// equal data, so one shared input stands for the entry that either would
// read. A write with A_REN high passes the written bits to A_DOUT, as the
// kit's model does. The wrapper ties the BIST pins off, so they are unused.
module log_macro_proof (
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [7:0]  A_ADDR,
    input  logic [15:0] A_DIN,
    input  logic        A_DLY,
    output logic [15:0] A_DOUT,
    input  logic [15:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [7:0]  A_BIST_ADDR,
    input  logic [15:0] A_BIST_DIN,
    input  logic [15:0] A_BIST_BM,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [15:0] PROOF_ENTRY
);

    logic [15:0] dout_q;

    always_ff @(posedge A_CLK) begin
        if (A_MEN && A_WEN) begin
            if (A_REN)
                dout_q <= (PROOF_ENTRY & ~A_BM) | (A_DIN & A_BM);
        end else if (A_MEN && A_REN) begin
            dout_q <= PROOF_ENTRY;
        end
    end

    assign A_DOUT = dout_q;

endmodule

// The update engine with the control registers, its only reader of
// tbl_rdata. The other blocks of the core become free inputs.
module log_env_original (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [15:0]  log_entry,
    input  logic         op_ready,
    input  logic         rsp_valid,
    input  logic [47:0]  rsp_data,
    input  logic         core_req,
    input  logic         core_we,
    input  logic [7:0]   core_addr,
    input  logic [15:0]  core_wdata,
    input  logic         reg_reset_seen,
    input  logic [3:0]   aligned,
    input  logic [3:0]   drop_pulse,
    input  logic [2:0]   discard_pulse,
    input  logic         decode_late_pulse,
    input  logic         accumulate_late_pulse,
    input  logic         marker_pulse,
    input  logic [15:0]  guard_sum,
    input  logic [15:0]  symbol_cycles,
    input  logic [15:0]  llr_latency,
    input  logic         tag_open,
    input  logic         tag_open_sel,
    input  logic         tag_done,
    input  logic         tag_done_sel,
    input  logic         cb_ack,
    input  logic [63:0]  cb_rdata,
    output logic         op_valid,
    output logic [2:0]   op_kind,
    output logic [7:0]   op_pixel,
    output logic [47:0]  op_flux,
    output logic         init_done,
    output logic         sweep_busy,
    output logic         core_ack,
    output logic [15:0]  core_rdata,
    output logic         cb_select,
    output logic [15:0]  window,
    output logic [3:0]   llr_shift,
    output logic         perf_clear,
    output logic         cb_req,
    output logic         cb_write,
    output logic         cb_access_select,
    output logic [5:0]   cb_addr,
    output logic [63:0]  cb_wdata
);

    logic        sweep_start;
    logic        init_start;
    logic [15:0] weight_init;
    logic        tbl_req;
    logic        tbl_write;
    logic [2:0]  tbl_select;
    logic [7:0]  tbl_addr;
    logic [63:0] tbl_wdata;
    logic        tbl_ack;
    logic [63:0] tbl_rdata;

    flux_update_original flux (
        .proof_entry (log_entry),
        .clk         (clk),
        .rst_n       (rst_n),
        .op_valid    (op_valid),
        .op_ready    (op_ready),
        .op_kind     (op_kind),
        .op_pixel    (op_pixel),
        .op_flux     (op_flux),
        .rsp_valid   (rsp_valid),
        .rsp_data    (rsp_data),
        .sweep_start (sweep_start),
        .init_start  (init_start),
        .weight_init (weight_init),
        .init_done   (init_done),
        .sweep_busy  (sweep_busy),
        .tbl_req     (tbl_req),
        .tbl_write   (tbl_write),
        .tbl_select  (tbl_select),
        .tbl_addr    (tbl_addr),
        .tbl_wdata   (tbl_wdata),
        .tbl_ack     (tbl_ack),
        .tbl_rdata   (tbl_rdata)
    );

    control_regs regs (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .core_req              (core_req),
        .core_we               (core_we),
        .core_addr             (core_addr),
        .core_wdata            (core_wdata),
        .core_ack              (core_ack),
        .core_rdata            (core_rdata),
        .reg_reset_seen        (reg_reset_seen),
        .cb_select             (cb_select),
        .window                (window),
        .llr_shift             (llr_shift),
        .weight_init           (weight_init),
        .sweep_start           (sweep_start),
        .init_start            (init_start),
        .perf_clear            (perf_clear),
        .init_done             (init_done),
        .sweep_busy            (sweep_busy),
        .aligned               (aligned),
        .drop_pulse            (drop_pulse),
        .discard_pulse         (discard_pulse),
        .decode_late_pulse     (decode_late_pulse),
        .accumulate_late_pulse (accumulate_late_pulse),
        .marker_pulse          (marker_pulse),
        .guard_sum             (guard_sum),
        .symbol_cycles         (symbol_cycles),
        .llr_latency           (llr_latency),
        .tag_open              (tag_open),
        .tag_open_sel          (tag_open_sel),
        .tag_done              (tag_done),
        .tag_done_sel          (tag_done_sel),
        .tbl_req               (tbl_req),
        .tbl_write             (tbl_write),
        .tbl_select            (tbl_select),
        .tbl_addr              (tbl_addr),
        .tbl_wdata             (tbl_wdata),
        .tbl_ack               (tbl_ack),
        .tbl_rdata             (tbl_rdata),
        .cb_req                (cb_req),
        .cb_write              (cb_write),
        .cb_access_select      (cb_access_select),
        .cb_addr               (cb_addr),
        .cb_wdata              (cb_wdata),
        .cb_ack                (cb_ack),
        .cb_rdata              (cb_rdata)
    );

endmodule
