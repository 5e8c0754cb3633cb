// Ledsham-DMAP four-state reset test
`timescale 1ns/1ps

module four_state_tb;

  parameter int SCAN_WIDTH = 16;
  parameter int RUN_CYCLES = 4000;

  localparam real CORE_PERIOD_NS = 7.272;
  localparam real REG_PERIOD_NS = 40.0;
  localparam real REG_DRIVE_NS = 4.0;
  localparam real CORE_RESET_NS = 200.0;
  localparam real LANE_RESET_NS = 64.0;
  localparam real REG_RESET_NS = 200.0;
  localparam real ASSERT_NS = 2.0;
  localparam int MAX_PRINTED = 20;
  localparam int HANDSHAKE_CYCLES = 2000;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_WINDOW = 8'h04;
  localparam logic [7:0] ADDR_LLR_SHIFT = 8'h05;
  localparam logic [7:0] ADDR_WEIGHT_INIT = 8'h07;
  localparam logic [7:0] ADDR_OVERFLOW_COUNT0 = 8'h10;
  localparam logic [7:0] ADDR_GUARD_SUM = 8'h16;
  localparam logic [7:0] ADDR_TABLE_SELECT = 8'h20;
  localparam logic [7:0] ADDR_TABLE_ADDR = 8'h21;
  localparam logic [7:0] ADDR_TABLE_DATA0 = 8'h22;
  localparam logic [7:0] ADDR_TABLE_CMD = 8'h26;

  // Ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic [3:0] lane_clk = '0;
  logic [3:0] lane_rst_n = '1;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b1;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  wire reg_ack;
  wire [15:0] reg_rdata;
  wire llr_valid;
  logic llr_ready = 1'b1;
  wire [63:0] llr_data;
  logic [143:0] mon_in = '0;
  wire [143:0] mon_out;
  logic [SCAN_WIDTH-1:0] scan_in = '0;
  wire [SCAN_WIDTH-1:0] scan_out;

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
    .lane_valid0 (1'b0),
    .lane_valid1 (1'b0),
    .lane_valid2 (1'b0),
    .lane_valid3 (1'b0),
    .lane_data0  (32'h0),
    .lane_data1  (32'h0),
    .lane_data2  (32'h0),
    .lane_data3  (32'h0),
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
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Clocks
  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  always #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;

  initial begin
    #3.1;
    forever begin
      #7.997 lane_clk[0] = 1'b1;
      #7.998 lane_clk[0] = 1'b0;
    end
  end

  initial begin
    #5.3;
    forever begin
      #8.002 lane_clk[1] = 1'b1;
      #8.003 lane_clk[1] = 1'b0;
    end
  end

  initial begin
    #9.7;
    forever begin
      #7.997 lane_clk[2] = 1'b1;
      #7.998 lane_clk[2] = 1'b0;
    end
  end

  initial begin
    #11.9;
    forever begin
      #8.002 lane_clk[3] = 1'b1;
      #8.003 lane_clk[3] = 1'b0;
    end
  end

  // Unknown counters
  bit checking = 0;
  int control_unknowns = 0;
  int data_unknowns = 0;
  int core_samples = 0;
  int reg_samples = 0;
  int printed = 0;
  int failures = 0;

  function automatic void report_unknown(input string what, input bit control);
    if (control)
      control_unknowns++;
    else
      data_unknowns++;
    if (printed < MAX_PRINTED)
      $display("[%0.3f ns] four-state: %s", $realtime, what);
    printed++;
  endfunction

  function automatic void fail(input string message);
    failures++;
    $display("[%0.3f ns] four-state: ERROR %s", $realtime, message);
  endfunction

  // Sample the core outputs
  always @(posedge core_clk) begin
    if (checking) begin
      core_samples++;
      if ($isunknown(llr_valid))
        report_unknown($sformatf("llr_valid is %b", llr_valid), 1'b1);
      if ($isunknown(mon_out))
        report_unknown($sformatf("mon_out is %h", mon_out), 1'b1);
      if ($isunknown(scan_out))
        report_unknown($sformatf("scan_out is %b", scan_out), 1'b1);
      if (llr_valid === 1'b1 && $isunknown(llr_data))
        report_unknown($sformatf("llr_data is %h while llr_valid is 1", llr_data), 1'b0);
    end
  end

  // Sample the register port outputs
  always @(posedge reg_clk) begin
    if (checking) begin
      reg_samples++;
      if ($isunknown(reg_ack))
        report_unknown($sformatf("reg_ack is %b", reg_ack), 1'b1);
      if (reg_ack === 1'b1 && $isunknown(reg_rdata))
        report_unknown($sformatf("reg_rdata is %h while reg_ack is 1", reg_rdata), 1'b0);
    end
  end

  // Four-phase transfer
  task automatic transfer(input bit write, input logic [7:0] address, input logic [15:0] data,
                          output logic [15:0] read_data);
    int cycles;
    read_data = 'x;
    @(posedge reg_clk);
    #(REG_DRIVE_NS);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    cycles = 0;
    do begin
      @(posedge reg_clk);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < HANDSHAKE_CYCLES);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for address 0x%02h within %0d reg_clk cycles", address, cycles));
      reg_req = 1'b0;
      return;
    end
    read_data = reg_rdata;
    #(REG_DRIVE_NS);
    reg_req = 1'b0;
    cycles = 0;
    do begin
      @(posedge reg_clk);
      cycles++;
    end while (reg_ack !== 1'b0 && cycles < HANDSHAKE_CYCLES);
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack stays high after the transfer to 0x%02h", address));
  endtask

  task automatic read_register(input logic [7:0] address, input string name);
    logic [15:0] value;
    transfer(1'b0, address, 16'h0000, value);
    $display("[%0.3f ns] four-state: %s reads %h", $realtime, name, value);
  endtask

  // Reset, then register traffic
  real release_ns;
  real end_ns;

  initial begin
    logic [15:0] value;
    int polls;

    // Assert every reset after time 0, so that each flop sees the edge.
    #(ASSERT_NS / 2.0);
    $display("[%0.3f ns] four-state: before the resets llr_valid %b, reg_ack %b, reg_rdata %h", $realtime,
             llr_valid, reg_ack, reg_rdata);
    if (!$isunknown(llr_valid) && !$isunknown(reg_ack))
      fail("llr_valid and reg_ack are known before any reset, so the flops did not start unknown");
    #(ASSERT_NS / 2.0);
    core_rst_n = 1'b0;
    lane_rst_n = '0;
    reg_rst_n = 1'b0;
    $display("[%0.3f ns] four-state: resets asserted, registers and memories start unknown", $realtime);
    #(LANE_RESET_NS);
    lane_rst_n = '1;
    #(CORE_RESET_NS - LANE_RESET_NS);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    release_ns = $realtime;
    checking = 1'b1;
    $display("[%0.3f ns] four-state: resets released (core and reg %0.0f ns, lanes %0.0f ns)", $realtime,
             CORE_RESET_NS, LANE_RESET_NS);
    end_ns = release_ns + RUN_CYCLES * CORE_PERIOD_NS;

    // Read registers while the initialization sweep runs
    read_register(ADDR_ID, "ID");
    polls = 0;
    do begin
      transfer(1'b0, ADDR_STATUS, 16'h0000, value);
      polls++;
    end while (value[0] !== 1'b1 && polls < 100 && failures == 0);
    if (value[0] !== 1'b1)
      fail($sformatf("STATUS.init_done is not 1 after %0d reads (STATUS %h)", polls, value));
    else
      $display("[%0.3f ns] four-state: init_done after %0d STATUS reads", $realtime, polls);
    read_register(ADDR_WINDOW, "WINDOW");
    read_register(ADDR_LLR_SHIFT, "LLR_SHIFT");
    read_register(ADDR_WEIGHT_INIT, "WEIGHT_INIT");
    for (int n = 0; n < 4; n++)
      read_register(ADDR_OVERFLOW_COUNT0 + 8'(n), $sformatf("OVERFLOW_COUNT%0d", n));
    read_register(ADDR_GUARD_SUM, "GUARD_SUM");

    // Read a flux word, which the initialization sweep has written
    transfer(1'b1, ADDR_TABLE_SELECT, 16'd3, value);
    transfer(1'b1, ADDR_TABLE_ADDR, 16'd17, value);
    transfer(1'b1, ADDR_TABLE_CMD, 16'h0002, value);
    read_register(ADDR_TABLE_DATA0, "flux word 17, weight");
    read_register(ADDR_TABLE_ADDR, "TABLE_ADDR");

    // Keep sampling for the rest of the run
    polls = 0;
    while ($realtime < end_ns && failures == 0) begin
      transfer(1'b0, ADDR_STATUS, 16'h0000, value);
      polls++;
    end
    $display("[%0.3f ns] four-state: %0d more STATUS reads, the last gives %h", $realtime, polls, value);
    if ($realtime < end_ns)
      #(end_ns - $realtime);
    checking = 1'b0;

    $display("[%0.3f ns] four-state: %0d core_clk and %0d reg_clk edges sampled after the resets", $realtime,
             core_samples, reg_samples);
    $display("[%0.3f ns] four-state: %0d unknown control outputs, %0d unknown data words where defined", $realtime,
             control_unknowns, data_unknowns);
    if (control_unknowns == 0 && data_unknowns == 0 && failures == 0)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL");
    $finish;
  end

endmodule
