// Ledsham-DMAP top-level testbench
`timescale 1ns/1ps

module dmap_tb;

  localparam int MAX_LANE_WORDS = 1 << 18;
  localparam int MAX_LLR_WORDS = 1 << 17;
  localparam int MAX_EPOCHS = 8192;
  localparam int MAX_ACTIONS = 2048;
  localparam int MAX_ERRORS_PRINTED = 40;
  localparam int MAX_ERRORS = 400;

  localparam real REG_PERIOD_NS = 40.0;
  localparam real REG_DRIVE_NS = 4.0;
  localparam real CORE_DRIVE_NS = 1.0;
  localparam int INIT_CYCLES_MAX = 2000;

  // Register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_STATUS_CLEAR = 8'h02;
  localparam logic [7:0] ADDR_CONTROL = 8'h03;
  localparam logic [7:0] ADDR_WINDOW = 8'h04;
  localparam logic [7:0] ADDR_LLR_SHIFT = 8'h05;
  localparam logic [7:0] ADDR_UPDATE_INTERVAL = 8'h06;
  localparam logic [7:0] ADDR_WEIGHT_INIT = 8'h07;
  localparam logic [7:0] ADDR_UPDATE_CMD = 8'h08;
  localparam logic [7:0] ADDR_OVERFLOW_COUNT0 = 8'h10;
  localparam logic [7:0] ADDR_DISCARD_COUNT = 8'h14;
  localparam logic [7:0] ADDR_LATE_COUNT = 8'h15;
  localparam logic [7:0] ADDR_GUARD_SUM = 8'h16;
  localparam logic [7:0] ADDR_SYMBOL_CYCLES = 8'h17;
  localparam logic [7:0] ADDR_LLR_LATENCY = 8'h18;
  localparam logic [7:0] ADDR_PERF_CLEAR = 8'h19;
  localparam logic [7:0] ADDR_TABLE_SELECT = 8'h20;
  localparam logic [7:0] ADDR_TABLE_ADDR = 8'h21;
  localparam logic [7:0] ADDR_TABLE_DATA0 = 8'h22;
  localparam logic [7:0] ADDR_TABLE_CMD = 8'h26;

  localparam int STATUS_INIT_DONE = 0;
  localparam int STATUS_SWEEP_BUSY = 1;
  localparam int STATUS_CB_REFUSED = 12;
  localparam int STATUS_REG_ABORTED = 13;
  localparam int STATUS_LATE = 14;

  localparam int TABLE_CODEBOOK0 = 0;
  localparam int TABLE_CODEBOOK1 = 1;
  localparam int TABLE_LOG = 2;
  localparam int TABLE_FLUX = 3;
  localparam int TABLE_HITS = 4;

  // Run state
  string test_name;
  string case_dir;
  string case_root;
  string case_names [$];
  int case_index = 0;
  int unsigned seed = 0;
  int error_count = 0;
  bit run_finished = 0;
  real core_period_ns = 7.272;
  real lane_period_ns [4] = '{default: 0.0};
  real lane_phase_ns [4] = '{default: 0.0};
  real lane_drive_ns [4] = '{default: 0.0};
  real reg_phase_ns = 0.0;
  bit clocks_configured = 0;

  // Ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic [3:0] lane_clk = '0;
  logic [3:0] lane_rst_n = '1;
  logic [3:0] lane_valid = '0;
  logic [31:0] lane_data [4];
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b1;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  wire reg_ack;
  wire [15:0] reg_rdata;
  wire llr_valid;
  logic llr_ready = 1'b0;
  wire [63:0] llr_data;
  logic [143:0] mon_in = '0;
  wire [143:0] mon_out;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  wire [16:0] scan_out;

  dmap dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .lane_clk0   (lane_clk[0]),
    .lane_clk1   (lane_clk[1]),
    .lane_clk2   (lane_clk[2]),
    .lane_clk3   (lane_clk[3]),
    .lane_rst_n0 (lane_rst_n[0]),
    .lane_rst_n1 (lane_rst_n[1]),
    .lane_rst_n2 (lane_rst_n[2]),
    .lane_rst_n3 (lane_rst_n[3]),
    .lane_valid0 (lane_valid[0]),
    .lane_valid1 (lane_valid[1]),
    .lane_valid2 (lane_valid[2]),
    .lane_valid3 (lane_valid[3]),
    .lane_data0  (lane_data[0]),
    .lane_data1  (lane_data[1]),
    .lane_data2  (lane_data[2]),
    .lane_data3  (lane_data[3]),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .llr_valid   (llr_valid),
    .llr_ready   (llr_ready),
    .llr_data    (llr_data),
    .mon_in      (mon_in),
    .mon_out     (mon_out),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Failure reporting
  function automatic void fail(string message);
    error_count++;
    if (error_count <= MAX_ERRORS_PRINTED)
      $display("[%0.3f ns] ERROR %s: %s", $realtime, test_name, message);
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s: %s", $realtime, test_name, message);
  endfunction

  task automatic finish_run();
    if (run_finished)
      return;
    run_finished = 1'b1;
    if (error_count > 0) begin
      $display("[%0.3f ns] %s: %0d check(s) failed", $realtime, test_name, error_count);
      $display("BENCH FAIL");
    end else begin
      $display("[%0.3f ns] %s: every check passed", $realtime, test_name);
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // Split a list of cases such as +test=dark_lane,window_wrap, which run one after the other
  function automatic void read_case_names(input string list);
    int first;
    first = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        if (i > first)
          case_names.push_back(list.substr(first, i - 1));
        first = i + 1;
      end
  endfunction

  // Clock set-up
  initial begin
    string list;
    if (!$value$plusargs("test=%s", list))
      list = "workload";
    read_case_names(list);
    if (case_names.size() == 0)
      case_names.push_back("workload");
    test_name = case_names[0];
    void'($value$plusargs("period_ns=%f", core_period_ns));
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    for (int i = 0; i < test_name.len(); i++)
      seed = seed * 31 + test_name[i];
    void'($urandom(seed));
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases";
    case_dir = {case_root, "/", test_name};
    lane_period_ns[0] = 15.995;
    lane_period_ns[1] = 16.005;
    lane_period_ns[2] = 15.995;
    lane_period_ns[3] = 16.005;
    for (int n = 0; n < 4; n++) begin
      lane_phase_ns[n] = 2.0 + $urandom_range(0, 15990) / 1000.0;
      lane_drive_ns[n] = 1.0 + $urandom_range(0, 6000) / 1000.0;
    end
    reg_phase_ns = 3.0 + $urandom_range(0, 39000) / 1000.0;
    clocks_configured = 1'b1;
  end

  // Core clock
  initial begin
    wait (clocks_configured);
    #1.0;
    forever begin
      #(core_period_ns / 2.0) core_clk = ~core_clk;
    end
  end

  // Lane clocks
  for (genvar n = 0; n < 4; n++) begin : lane_clock
    initial begin
      real high_ns;
      real low_ns;
      wait (clocks_configured);
      high_ns = $floor(lane_period_ns[n] * 500.0) / 1000.0;
      low_ns = lane_period_ns[n] - high_ns;
      #(lane_phase_ns[n]);
      forever begin
        lane_clk[n] = 1'b1;
        #(high_ns);
        lane_clk[n] = 1'b0;
        #(low_ns);
      end
    end
  end

  // Housekeeping clock
  initial begin
    wait (clocks_configured);
    #(reg_phase_ns);
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD_NS / 2.0);
      reg_clk = 1'b0;
      #(REG_PERIOD_NS / 2.0);
    end
  end

  `include "dmap_tb_case.svh"
  `include "dmap_tb_port.svh"
  `include "dmap_tb_lanes.svh"
  `include "dmap_tb_llr.svh"
  `include "dmap_tb_regport.svh"
  `include "dmap_tb_limits.svh"
  `include "dmap_tb_runs.svh"

endmodule
