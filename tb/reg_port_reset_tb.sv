// Register port core-reset split test
`timescale 1ns/1ps

module reg_port_reset_tb;

  localparam real REG_PERIOD_NS = 40.0;
  localparam real REG_DRIVE_NS = 4.0;
  localparam real CORE_RESET_NS = 200.0;
  localparam real SPLIT_NS = 0.5;
  localparam real SAMPLE_NS = 0.1;
  localparam int TIMEOUT_EDGES = 150;
  localparam int MAX_UNITS = 12;
  localparam int MAX_EDGES = 64;

  localparam logic [7:0] FIRST_ADDR = 8'h21;
  localparam logic [15:0] FIRST_DATA = 16'h1234;
  localparam logic [7:0] SPLIT_ADDR = 8'h22;
  localparam logic [15:0] SPLIT_DATA = 16'hBEEF;
  localparam logic [7:0] NEXT_ADDR = 8'h23;
  localparam logic [15:0] NEXT_DATA = 16'h5A5A;

  localparam int TRIAL_PLAIN = 0;
  localparam int TRIAL_OLD = 1;
  localparam int TRIAL_NEW = 2;
  localparam int TRIAL_MIX = 3;

  // The core clock runs at 8 ns with a fixed phase to reg_clk, so that every trial replays the same
  // cycles up to the split edge. +core_phase_ns moves that phase.
  real core_period_ns = 8.0;
  real core_phase_ns = 3.1;
  real reg_phase_ns = 10.0;

  logic reg_clk = 1'b0;
  logic core_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic core_rst_raw_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  wire reg_ack;
  wire [15:0] reg_rdata;
  wire rst_n;
  wire core_req;
  wire core_we;
  wire [7:0] core_addr;
  wire [15:0] core_wdata;
  logic core_ack = 1'b0;
  logic [15:0] core_rdata = '0;
  wire reg_reset_seen;

  reg_port dut (
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .core_rst_raw_n (core_rst_raw_n),
    .test_mode      (1'b0),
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

  // Synchronize the core reset on assertion and release, as the block does
  reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_raw_n),
    .test_mode (1'b0),
    .rst_n_out (rst_n)
  );

  `include "reg_port_state.svh"

  // Clocks
  initial begin
    void'($value$plusargs("core_phase_ns=%f", core_phase_ns));
    #(reg_phase_ns);
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD_NS / 2.0);
      reg_clk = 1'b0;
      #(REG_PERIOD_NS / 2.0);
    end
  end

  initial begin
    #(reg_phase_ns + core_phase_ns);
    forever begin
      core_clk = 1'b1;
      #(core_period_ns / 2.0);
      core_clk = 1'b0;
      #(core_period_ns / 2.0);
    end
  end

  int edge_count = 0;
  always @(posedge reg_clk)
    edge_count++;

  // Core side: take each request once, record writes, acknowledge
  int core_state = 0;
  int core_wait = 0;
  int split_writes = 0;
  int next_writes = 0;
  int other_writes = 0;
  logic [15:0] next_data_seen = '0;

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      core_state <= 0;
      core_ack <= 1'b0;
    end else begin
      case (core_state)
        0: if (core_req) core_state <= 1;
        1: begin
          if (core_we && core_addr == SPLIT_ADDR)
            split_writes++;
          else if (core_we && core_addr == NEXT_ADDR) begin
            next_writes++;
            next_data_seen = core_wdata;
          end else
            other_writes++;
          core_wait <= 2;
          core_state <= 2;
        end
        2: begin
          if (core_wait == 0) begin
            core_ack <= 1'b1;
            core_state <= 3;
          end else
            core_wait <= core_wait - 1;
        end
        3: if (!core_req) begin
          core_ack <= 1'b0;
          core_state <= 0;
        end
        default: core_state <= 0;
      endcase
    end
  end

  // Master transfer of one write, holding the request until reg_ack as the protocol asks
  task automatic master_write(input logic [7:0] address, input logic [15:0] data, output bit completed);
    int start;
    completed = 1'b0;
    @(posedge reg_clk);
    #(REG_DRIVE_NS);
    reg_we = 1'b1;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    start = edge_count;
    forever begin
      @(posedge reg_clk);
      if (reg_ack === 1'b1)
        break;
      if (edge_count - start > TIMEOUT_EDGES)
        return;
    end
    #(REG_DRIVE_NS);
    reg_req = 1'b0;
    forever begin
      @(posedge reg_clk);
      if (reg_ack === 1'b0)
        break;
      if (edge_count - start > 2 * TIMEOUT_EDGES)
        return;
    end
    completed = 1'b1;
  endtask

  // Split state at the chosen edge
  logic [63:0] old_value [STATE_REGISTERS];
  logic [63:0] new_value [STATE_REGISTERS];
  logic [63:0] seen_value [STATE_REGISTERS];
  int unit_register [MAX_UNITS];
  int unit_bit [MAX_UNITS];
  int unit_count = 0;
  logic [63:0] state_before = '0;

  task automatic read_all(input int kind);
    for (int r = 0; r < STATE_REGISTERS; r++)
      case (kind)
        TRIAL_OLD: old_value[r] = state_read(r);
        TRIAL_NEW: new_value[r] = state_read(r);
        default: seen_value[r] = state_read(r);
      endcase
  endtask

  // Split each differing bit of a narrow register alone, and a wide data register whole
  function automatic logic [63:0] unit_mask(input int u);
    if (unit_bit[u] < 0)
      return {64{1'b1}};
    return 64'd1 << unit_bit[u];
  endfunction

  task automatic deposit_mix(input logic [MAX_UNITS-1:0] mix);
    logic [63:0] value;
    for (int r = 0; r < STATE_REGISTERS; r++) begin
      value = new_value[r];
      for (int u = 0; u < unit_count; u++)
        if (unit_register[u] == r && mix[u])
          value = (value & ~unit_mask(u)) | (old_value[r] & unit_mask(u));
      if (value != state_read(r))
        state_deposit(r, value);
    end
  endtask

  function automatic string mix_text(input logic [MAX_UNITS-1:0] mix);
    string text;
    logic [63:0] value;
    text = "";
    for (int r = 0; r < STATE_REGISTERS; r++) begin
      value = new_value[r];
      for (int u = 0; u < unit_count; u++)
        if (unit_register[u] == r && mix[u])
          value = (value & ~unit_mask(u)) | (old_value[r] & unit_mask(u));
      if (old_value[r] != new_value[r])
        text = {text, $sformatf(" %s=%0h (old %0h, new %0h)", state_name(r), value, old_value[r], new_value[r])};
    end
    return text;
  endfunction

  // One trial: reset, a first write, the write under test with the core reset at edge k, and a next write
  bit trial_ok;
  string trial_error;
  int trial_edges;

  task automatic run_trial(input int kind, input int edge_index, input logic [MAX_UNITS-1:0] mix);
    bit first_done;
    bit split_done;
    bit next_done;
    int base;
    trial_ok = 1'b1;
    trial_error = "";

    // Reset both sides
    @(posedge reg_clk);
    #1.0;
    reg_req = 1'b0;
    reg_rst_n = 1'b0;
    core_rst_raw_n = 1'b0;
    repeat (6) @(posedge reg_clk);
    #(REG_DRIVE_NS);
    core_rst_raw_n = 1'b1;
    @(posedge reg_clk);
    #(REG_DRIVE_NS);
    reg_rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);
    split_writes = 0;
    next_writes = 0;
    other_writes = 0;

    // Load the held fields with another write first
    master_write(FIRST_ADDR, FIRST_DATA, first_done);
    if (!first_done || other_writes != 1) begin
      trial_ok = 1'b0;
      trial_error = "the first write did not complete once";
      return;
    end
    repeat (2) @(posedge reg_clk);

    // Run the write under test beside the core reset
    base = edge_count + 1;
    fork
      begin
        master_write(SPLIT_ADDR, SPLIT_DATA, split_done);
        trial_edges = edge_count - base;
      end
      if (kind != TRIAL_PLAIN) begin
        wait (edge_count == base + edge_index - 1);
        #(REG_PERIOD_NS - 1.0);
        state_before = state_read(STATE_MAIN);
        if (kind == TRIAL_OLD) begin
          wait (edge_count == base + edge_index);
          #(SAMPLE_NS);
          read_all(TRIAL_OLD);
          #(SPLIT_NS - SAMPLE_NS);
          core_rst_raw_n = 1'b0;
        end else begin
          #(1.0 - SPLIT_NS);
          core_rst_raw_n = 1'b0;
          wait (edge_count == base + edge_index);
          #(SAMPLE_NS);
          if (kind == TRIAL_NEW)
            read_all(TRIAL_NEW);
          else begin
            read_all(TRIAL_MIX);
            for (int r = 0; r < STATE_REGISTERS; r++)
              if (seen_value[r] !== new_value[r]) begin
                trial_ok = 1'b0;
                trial_error = $sformatf("the trial did not replay: %s is %0h, was %0h", state_name(r),
                                        seen_value[r], new_value[r]);
              end
            deposit_mix(mix);
          end
        end
        #(CORE_RESET_NS);
        core_rst_raw_n = 1'b1;
      end
    join
    if (!trial_ok)
      return;
    if (!split_done) begin
      trial_ok = 1'b0;
      trial_error = $sformatf("the write under test never completed (%s %0d)", state_name(STATE_MAIN),
                              state_read(STATE_MAIN));
      return;
    end
    if (split_writes > 1) begin
      trial_ok = 1'b0;
      trial_error = $sformatf("the write under test took effect %0d times", split_writes);
      return;
    end
    if (kind == TRIAL_PLAIN && split_writes != 1) begin
      trial_ok = 1'b0;
      trial_error = "the write without a reset did not take effect";
      return;
    end

    // Check that the port still works
    repeat (2) @(posedge reg_clk);
    master_write(NEXT_ADDR, NEXT_DATA, next_done);
    if (!next_done) begin
      trial_ok = 1'b0;
      trial_error = $sformatf("the next write never completed (%s %0d)", state_name(STATE_MAIN),
                              state_read(STATE_MAIN));
    end else if (next_writes != 1 || next_data_seen != NEXT_DATA) begin
      trial_ok = 1'b0;
      trial_error = $sformatf("the next write took effect %0d times", next_writes);
    end else if (split_writes > 1) begin
      trial_ok = 1'b0;
      trial_error = $sformatf("the write under test took effect %0d times", split_writes);
    end
  endtask

  // Sweep every edge of the write handshake
  initial begin
    int failures;
    int trials;
    int edges;
    int edge_failures;
    int mixes;
    int registers_split;
    logic [MAX_UNITS-1:0] mix;
    failures = 0;
    trials = 0;
    $display("reg_port_reset: core clock %0.1f ns at phase %0.1f ns, %0d state registers checked", core_period_ns,
             core_phase_ns, STATE_REGISTERS);
    for (int r = 0; r < STATE_REGISTERS; r++)
      $display("reg_port_reset: state register %s, %0d bits", state_name(r), state_width(r));

    run_trial(TRIAL_PLAIN, 0, '0);
    if (!trial_ok) begin
      $display("reg_port_reset: ERROR without a reset: %s", trial_error);
      $display("REG-PORT-RESET FAIL");
      $finish;
    end
    edges = trial_edges;
    $display("reg_port_reset: the write takes %0d reg_clk edges from its request to the fall of reg_ack", edges);
    if (edges + 1 > MAX_EDGES) begin
      $display("reg_port_reset: ERROR the write takes more than %0d edges", MAX_EDGES);
      $display("REG-PORT-RESET FAIL");
      $finish;
    end

    for (int k = 1; k <= edges + 1; k++) begin
      run_trial(TRIAL_OLD, k, '0);
      trials++;
      if (!trial_ok) begin
        failures++;
        $display("reg_port_reset: ERROR edge %0d, reset just after the edge: %s", k, trial_error);
      end
      run_trial(TRIAL_NEW, k, '0);
      trials++;
      if (!trial_ok) begin
        failures++;
        $display("reg_port_reset: ERROR edge %0d, reset just before the edge: %s", k, trial_error);
      end

      // List the bits that the asynchronous reset leaves to chance at this edge
      unit_count = 0;
      registers_split = 0;
      for (int r = 0; r < STATE_REGISTERS; r++) begin
        if (old_value[r] == new_value[r])
          continue;
        registers_split++;
        for (int b = 0; b < state_width(r); b++) begin
          if (state_width(r) > 4 ? b > 0 : old_value[r][b] == new_value[r][b])
            continue;
          if (unit_count == MAX_UNITS) begin
            $display("reg_port_reset: ERROR edge %0d splits more than %0d units", k, MAX_UNITS);
            $display("REG-PORT-RESET FAIL");
            $finish;
          end
          unit_register[unit_count] = r;
          unit_bit[unit_count] = state_width(r) > 4 ? -1 : b;
          unit_count++;
        end
      end

      // Try every mix of old and new values
      mixes = 1 << unit_count;
      edge_failures = 0;
      for (int m = 0; m < mixes; m++) begin
        mix = m[MAX_UNITS-1:0];
        run_trial(TRIAL_MIX, k, mix);
        trials++;
        if (!trial_ok) begin
          edge_failures++;
          failures++;
          if (edge_failures <= 3)
            $display("reg_port_reset: ERROR edge %0d (state_q %0d before it), mix%s: %s", k, state_before,
                     mix_text(mix), trial_error);
        end
      end
      $display("reg_port_reset: edge %0d (state_q %0d before it): %0d registers and %0d units split, %0d mixes, %0d failed",
               k, state_before, registers_split, unit_count, mixes, edge_failures);
    end

    $display("reg_port_reset: %0d trials, %0d failed", trials, failures);
    if (failures > 0)
      $display("REG-PORT-RESET FAIL");
    else
      $display("REG-PORT-RESET PASS");
    $finish;
  end

endmodule
