// PPM slot demapper top level

module dmap #(
    parameter int CODEWORDS_PER_CYCLE = 4
) (
    input  logic          core_clk,
    input  logic          core_rst_n,

    input  logic          lane_clk0,
    input  logic          lane_clk1,
    input  logic          lane_clk2,
    input  logic          lane_clk3,
    input  logic          lane_rst_n0,
    input  logic          lane_rst_n1,
    input  logic          lane_rst_n2,
    input  logic          lane_rst_n3,
    input  logic          lane_valid0,
    input  logic          lane_valid1,
    input  logic          lane_valid2,
    input  logic          lane_valid3,
    input  logic [31:0]   lane_data0,
    input  logic [31:0]   lane_data1,
    input  logic [31:0]   lane_data2,
    input  logic [31:0]   lane_data3,

    input  logic          reg_clk,
    input  logic          reg_rst_n,
    input  logic          reg_req,
    input  logic          reg_we,
    input  logic [7:0]    reg_addr,
    input  logic [15:0]   reg_wdata,
    output logic          reg_ack,
    output logic [15:0]   reg_rdata,

    output logic          llr_valid,
    input  logic          llr_ready,
    output logic [63:0]   llr_data,

    input  logic [143:0]  mon_in,
    output logic [143:0]  mon_out,

    input  logic          test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic          scan_en,
    input  logic [16:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [16:0]   scan_out
);

    logic          rst_n;

    logic [3:0][30:0] head_word;
    logic [3:0]       head_valid;
    logic [3:0][23:0] newest_time;
    logic [3:0]       newest_valid;
    logic [3:0]       newest_clear;
    logic [3:0]       flush;
    logic [3:0]       drop_pulse;
    logic [3:0]       head_stale;
    logic [3:0]       pop;

    logic          ev_valid;
    logic          ev_ready;
    logic          ev_marker;
    logic [7:0]    ev_pixel;
    logic [23:0]   ev_time;
    logic          marker_pulse;
    logic [2:0]    discard_pulse;
    logic [3:0]    aligned;

    logic          dv_valid;
    logic          dv_ready;
    logic          dv_marker;
    logic [7:0]    dv_pixel;
    logic [14:0]   dv_symbol;
    logic [5:0]    dv_slot;
    logic          dv_last_valid;
    logic [14:0]   dv_last_symbol;
    logic          decode_late_pulse;

    logic          wt_valid;
    logic          wt_ready;
    logic          wt_marker;
    logic [14:0]   wt_symbol;
    logic [5:0]    wt_slot;
    logic [15:0]   wt_weight;
    logic          wt_last_valid;
    logic [14:0]   wt_last_symbol;

    logic          op_valid;
    logic          op_ready;
    logic [2:0]    op_kind;
    logic [7:0]    op_pixel;
    logic [47:0]   op_flux;
    logic          rsp_valid;
    logic [47:0]   rsp_data;

    logic          ring_write_a;
    logic          ring_write_b;
    logic [7:0]    ring_write_addr;
    logic [31:0]   ring_wdata;
    logic          ring_read_a;
    logic          ring_read_b;
    logic [7:0]    ring_read_addr;
    logic [31:0]   ring_a_rdata;
    logic [31:0]   ring_b_rdata;
    logic [31:0]   ring_a_unused_rdata;
    logic [31:0]   ring_b_unused_rdata;

    logic          cq_valid;
    logic          cq_ready;
    logic          cq_run;
    logic [23:0]   cq_count;
    logic [19:0]   cq_mask;
    logic          cq_tag;
    logic          slot_free;
    logic          tag_open;
    logic          tag_open_sel;
    logic          tag_done;
    logic          tag_done_sel;
    logic          accumulate_late_pulse;

    logic          lw_valid;
    logic          lw_ready;
    logic [63:0]   lw_data;

    logic          core_req;
    logic          core_we;
    logic [7:0]    core_addr;
    logic [15:0]   core_wdata;
    logic          core_ack;
    logic [15:0]   core_rdata;
    logic          reg_reset_seen;

    logic          cb_select;
    logic [15:0]   window;
    logic [3:0]    llr_shift;
    logic [15:0]   weight_init;
    logic          sweep_start;
    logic          init_start;
    logic          perf_clear;
    logic          init_done;
    logic          sweep_busy;
    logic [15:0]   guard_sum;
    logic [15:0]   symbol_cycles;
    logic [15:0]   llr_latency;

    logic          tbl_req;
    logic          tbl_write;
    logic [2:0]    tbl_select;
    logic [7:0]    tbl_addr;
    logic [63:0]   tbl_wdata;
    logic          tbl_ack;
    logic [63:0]   tbl_rdata;
    logic          cb_req;
    logic          cb_write;
    logic          cb_access_select;
    logic [5:0]    cb_addr;
    logic [63:0]   cb_wdata;
    logic          cb_ack;
    logic [63:0]   cb_rdata;

    // Synchronize the core reset on both edges, so that no macro sees it
    // change in mid-cycle and the tables survive it
    reset_sync #(
        .ASYNC_ASSERT (1'b0)
    ) u_core_reset (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (rst_n)
    );

    // Cross the four lanes
    lane_buffer u_lane_buffer0 (
        .lane_clk       (lane_clk0),
        .lane_rst_n     (lane_rst_n0),
        .lane_valid     (lane_valid0),
        .lane_data      (lane_data0),
        .core_clk       (core_clk),
        .core_rst_raw_n (core_rst_n),
        .rst_n          (rst_n),
        .test_mode      (test_mode),
        .pop            (pop[0]),
        .newest_clear   (newest_clear[0]),
        .head_word      (head_word[0]),
        .head_valid     (head_valid[0]),
        .newest_time    (newest_time[0]),
        .newest_valid   (newest_valid[0]),
        .flush          (flush[0]),
        .drop_pulse     (drop_pulse[0]),
        .head_stale     (head_stale[0])
    );

    lane_buffer u_lane_buffer1 (
        .lane_clk       (lane_clk1),
        .lane_rst_n     (lane_rst_n1),
        .lane_valid     (lane_valid1),
        .lane_data      (lane_data1),
        .core_clk       (core_clk),
        .core_rst_raw_n (core_rst_n),
        .rst_n          (rst_n),
        .test_mode      (test_mode),
        .pop            (pop[1]),
        .newest_clear   (newest_clear[1]),
        .head_word      (head_word[1]),
        .head_valid     (head_valid[1]),
        .newest_time    (newest_time[1]),
        .newest_valid   (newest_valid[1]),
        .flush          (flush[1]),
        .drop_pulse     (drop_pulse[1]),
        .head_stale     (head_stale[1])
    );

    lane_buffer u_lane_buffer2 (
        .lane_clk       (lane_clk2),
        .lane_rst_n     (lane_rst_n2),
        .lane_valid     (lane_valid2),
        .lane_data      (lane_data2),
        .core_clk       (core_clk),
        .core_rst_raw_n (core_rst_n),
        .rst_n          (rst_n),
        .test_mode      (test_mode),
        .pop            (pop[2]),
        .newest_clear   (newest_clear[2]),
        .head_word      (head_word[2]),
        .head_valid     (head_valid[2]),
        .newest_time    (newest_time[2]),
        .newest_valid   (newest_valid[2]),
        .flush          (flush[2]),
        .drop_pulse     (drop_pulse[2]),
        .head_stale     (head_stale[2])
    );

    lane_buffer u_lane_buffer3 (
        .lane_clk       (lane_clk3),
        .lane_rst_n     (lane_rst_n3),
        .lane_valid     (lane_valid3),
        .lane_data      (lane_data3),
        .core_clk       (core_clk),
        .core_rst_raw_n (core_rst_n),
        .rst_n          (rst_n),
        .test_mode      (test_mode),
        .pop            (pop[3]),
        .newest_clear   (newest_clear[3]),
        .head_word      (head_word[3]),
        .head_valid     (head_valid[3]),
        .newest_time    (newest_time[3]),
        .newest_valid   (newest_valid[3]),
        .flush          (flush[3]),
        .drop_pulse     (drop_pulse[3]),
        .head_stale     (head_stale[3])
    );

    // Merge, decode, weight and accumulate the events
    event_merge u_event_merge (
        .clk           (core_clk),
        .rst_n         (rst_n),
        .head_word     (head_word),
        .head_valid    (head_valid),
        .newest_time   (newest_time),
        .newest_valid  (newest_valid),
        .newest_clear  (newest_clear),
        .flush         (flush),
        .drop_pulse    (drop_pulse),
        .head_stale    (head_stale),
        .pop           (pop),
        .window        (window),
        .init_done     (init_done),
        .ev_valid      (ev_valid),
        .ev_ready      (ev_ready),
        .ev_marker     (ev_marker),
        .ev_pixel      (ev_pixel),
        .ev_time       (ev_time),
        .marker_pulse  (marker_pulse),
        .discard_pulse (discard_pulse),
        .aligned       (aligned)
    );

    slot_decode u_slot_decode (
        .clk            (core_clk),
        .rst_n          (rst_n),
        .ev_valid       (ev_valid),
        .ev_ready       (ev_ready),
        .ev_marker      (ev_marker),
        .ev_pixel       (ev_pixel),
        .ev_time        (ev_time),
        .dv_valid       (dv_valid),
        .dv_ready       (dv_ready),
        .dv_marker      (dv_marker),
        .dv_pixel       (dv_pixel),
        .dv_symbol      (dv_symbol),
        .dv_slot        (dv_slot),
        .dv_last_valid  (dv_last_valid),
        .dv_last_symbol (dv_last_symbol),
        .late_pulse     (decode_late_pulse)
    );

    pixel_weight u_pixel_weight (
        .clk            (core_clk),
        .rst_n          (rst_n),
        .dv_valid       (dv_valid),
        .dv_ready       (dv_ready),
        .dv_marker      (dv_marker),
        .dv_pixel       (dv_pixel),
        .dv_symbol      (dv_symbol),
        .dv_slot        (dv_slot),
        .dv_last_valid  (dv_last_valid),
        .dv_last_symbol (dv_last_symbol),
        .wt_valid       (wt_valid),
        .wt_ready       (wt_ready),
        .wt_marker      (wt_marker),
        .wt_symbol      (wt_symbol),
        .wt_slot        (wt_slot),
        .wt_weight      (wt_weight),
        .wt_last_valid  (wt_last_valid),
        .wt_last_symbol (wt_last_symbol),
        .op_valid       (op_valid),
        .op_ready       (op_ready),
        .op_kind        (op_kind),
        .op_pixel       (op_pixel),
        .op_flux        (op_flux),
        .rsp_valid      (rsp_valid),
        .rsp_data       (rsp_data)
    );

    flux_update u_flux_update (
        .clk         (core_clk),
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

    slot_accumulate u_slot_accumulate (
        .clk            (core_clk),
        .rst_n          (rst_n),
        .test_mode      (test_mode),
        .wt_valid       (wt_valid),
        .wt_ready       (wt_ready),
        .wt_marker      (wt_marker),
        .wt_symbol      (wt_symbol),
        .wt_slot        (wt_slot),
        .wt_weight      (wt_weight),
        .wt_last_valid  (wt_last_valid),
        .wt_last_symbol (wt_last_symbol),
        .cb_select      (cb_select),
        .ring_a_enable  (ring_write_a),
        .ring_b_enable  (ring_write_b),
        .ring_addr      (ring_write_addr),
        .ring_wdata     (ring_wdata),
        .cq_valid       (cq_valid),
        .cq_ready       (cq_ready),
        .cq_run         (cq_run),
        .cq_count       (cq_count),
        .cq_mask        (cq_mask),
        .cq_tag         (cq_tag),
        .slot_free      (slot_free),
        .tag_open       (tag_open),
        .tag_open_sel   (tag_open_sel),
        .late_pulse     (accumulate_late_pulse)
    );

    // Write the ring on port B and read it on port A
    sram_2p_256x32 u_ring_bank_a (
        .a_clk    (core_clk),
        .a_enable (ring_read_a),
        .a_write  (1'b0),
        .a_addr   (ring_read_addr),
        .a_wdata  (32'h0),
        .a_rdata  (ring_a_rdata),
        .b_clk    (core_clk),
        .b_enable (ring_write_a),
        .b_write  (1'b1),
        .b_addr   (ring_write_addr),
        .b_wdata  (ring_wdata),
        .b_rdata  (ring_a_unused_rdata)
    );

    sram_2p_256x32 u_ring_bank_b (
        .a_clk    (core_clk),
        .a_enable (ring_read_b),
        .a_write  (1'b0),
        .a_addr   (ring_read_addr),
        .a_wdata  (32'h0),
        .a_rdata  (ring_b_rdata),
        .b_clk    (core_clk),
        .b_enable (ring_write_b),
        .b_write  (1'b1),
        .b_addr   (ring_write_addr),
        .b_wdata  (ring_wdata),
        .b_rdata  (ring_b_unused_rdata)
    );

    symbol_scorer #(
        .CODEWORDS_PER_CYCLE (CODEWORDS_PER_CYCLE)
    ) u_symbol_scorer (
        .clk           (core_clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .cq_valid      (cq_valid),
        .cq_ready      (cq_ready),
        .cq_run        (cq_run),
        .cq_count      (cq_count),
        .cq_mask       (cq_mask),
        .cq_tag        (cq_tag),
        .ring_a_read   (ring_read_a),
        .ring_b_read   (ring_read_b),
        .ring_addr     (ring_read_addr),
        .ring_a_rdata  (ring_a_rdata),
        .ring_b_rdata  (ring_b_rdata),
        .slot_free     (slot_free),
        .tag_done      (tag_done),
        .tag_done_sel  (tag_done_sel),
        .llr_shift     (llr_shift),
        .cb_req        (cb_req),
        .cb_write      (cb_write),
        .cb_select     (cb_access_select),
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

    // Connect the LLR output, whose llr_valid the raw reset clears
    llr_output u_llr_output (
        .clk            (core_clk),
        .rst_n          (rst_n),
        .core_rst_raw_n (core_rst_n),
        .test_mode      (test_mode),
        .lw_valid       (lw_valid),
        .lw_ready       (lw_ready),
        .lw_data        (lw_data),
        .llr_valid      (llr_valid),
        .llr_ready      (llr_ready),
        .llr_data       (llr_data)
    );

    // Connect the register port
    reg_port u_reg_port (
        .reg_clk        (reg_clk),
        .reg_rst_n      (reg_rst_n),
        .core_rst_raw_n (core_rst_n),
        .test_mode      (test_mode),
        .reg_req        (reg_req),
        .reg_we         (reg_we),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_ack        (reg_ack),
        .reg_rdata      (reg_rdata),
        .core_clk       (core_clk),
        .rst_n          (rst_n),
        .core_req       (core_req),
        .core_we        (core_we),
        .core_addr      (core_addr),
        .core_wdata     (core_wdata),
        .core_ack       (core_ack),
        .core_rdata     (core_rdata),
        .reg_reset_seen (reg_reset_seen)
    );

    control_regs #(
        .CODEWORDS_PER_CYCLE (CODEWORDS_PER_CYCLE)
    ) u_control_regs (
        .clk                   (core_clk),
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

    // Pass the monitor bus through
    monitor_pipe u_monitor_pipe (
        .clk     (core_clk),
        .mon_in  (mon_in),
        .mon_out (mon_out)
    );

    // Tie off the scan outputs until the chains are stitched
    assign scan_out = 17'h0;

endmodule
