// Register port master

  bit reg_lock = 0;
  int reg_ack_cycles = 0;
  int reg_release_cycles = 0;
  int reg_timeout_cycles = 25000;
  int reg_ack_rises = 0;
  int reg_transfers = 0;
  logic [15:0] table_data_shadow [4] = '{default: '0};
  bit table_data_known [4] = '{default: 0};

  // Drop the request on reg_rst_n
  always @(negedge reg_rst_n) begin
    reg_req = 1'b0;
    #0.1;
    if (reg_ack !== 1'b0)
      fail("reg_ack is not 0 right after reg_rst_n asserted");
  end

  task automatic reg_acquire();
    wait (!reg_lock);
    reg_lock = 1'b1;
  endtask

  task automatic reg_release();
    reg_lock = 1'b0;
  endtask

  // The master abandons the transfer when reg_rst_n asserts, as a master in the same reset domain would.
  task automatic reg_handshake(input logic [7:0] address, output logic [15:0] read_data, output bit completed);
    int cycles;
    completed = 1'b0;
    read_data = '0;
    reg_req = 1'b1;
    cycles = 0;
    forever begin
      @(posedge reg_clk);
      if (!reg_rst_n || !reg_req)
        return;
      cycles++;
      if (reg_ack)
        break;
      if (cycles >= reg_timeout_cycles) begin
        fail($sformatf("no reg_ack within %0d reg_clk cycles for address 0x%02h", cycles, address));
        reg_req = 1'b0;
        return;
      end
    end
    read_data = reg_rdata;
    reg_ack_cycles = cycles;
    #(REG_DRIVE_NS);
    reg_req = 1'b0;
    reg_we = 1'($urandom);
    reg_addr = 8'($urandom);
    reg_wdata = 16'($urandom);
    cycles = 0;
    forever begin
      @(posedge reg_clk);
      if (!reg_ack || !reg_rst_n)
        break;
      cycles++;
      if (cycles >= reg_timeout_cycles) begin
        fail($sformatf("reg_ack stays high after reg_req fell, address 0x%02h", address));
        return;
      end
    end
    reg_release_cycles = cycles;
    reg_transfers++;
    completed = 1'b1;
  endtask

  // Run one transfer
  task automatic reg_transfer(input bit write, input logic [7:0] address, input logic [15:0] data,
                              output logic [15:0] read_data, output bit completed);
    completed = 1'b0;
    read_data = '0;
    @(posedge reg_clk);
    #(REG_DRIVE_NS);
    if (!reg_rst_n)
      return;
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : 16'($urandom);
    @(posedge reg_clk);
    #(REG_DRIVE_NS);
    if (!reg_rst_n)
      return;
    reg_handshake(address, read_data, completed);
  endtask

  // Transfer in the first cycle after a reset
  task automatic reg_transfer_after(input bit write, input logic [7:0] address, input logic [15:0] data,
                                    input real release_ns, output logic [15:0] read_data, output bit completed);
    real edge_ns;
    real request_ns;
    edge_ns = reg_phase_ns + ($floor((release_ns - reg_phase_ns) / REG_PERIOD_NS) + 1.0) * REG_PERIOD_NS;
    request_ns = edge_ns - REG_PERIOD_NS + REG_DRIVE_NS;
    if (request_ns < release_ns + 0.01)
      request_ns = release_ns + 0.01;
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : 16'($urandom);
    if (request_ns > $realtime)
      #(request_ns - $realtime);
    if ($realtime >= edge_ns)
      fail("the bench missed the first reg_clk cycle after a reset");
    reg_handshake(address, read_data, completed);
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [15:0] data);
    logic [15:0] unused;
    bit completed;
    reg_acquire();
    reg_transfer(1'b1, address, data, unused, completed);
    reg_release();
    if (!completed)
      fail($sformatf("write of 0x%04h to 0x%02h did not complete", data, address));
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [15:0] data);
    bit completed;
    reg_acquire();
    reg_transfer(1'b0, address, 16'h0000, data, completed);
    reg_release();
    if (!completed)
      fail($sformatf("read of 0x%02h did not complete", address));
  endtask

  task automatic reg_check(input logic [7:0] address, input logic [15:0] expected, input logic [15:0] mask,
                           input string label);
    logic [15:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%02h reads 0x%04h, expected 0x%04h (mask 0x%04h)",
                     label, address, value, expected, mask));
  endtask

  // Check the handshake
  logic monitor_ack = '0;
  logic monitor_req = '0;
  logic monitor_reg_rst_n = '0;
  logic [15:0] monitor_rdata = '0;
  int core_reset_reg_edges = 0;

  always @(posedge reg_clk) begin
    if (!core_rst_n)
      core_reset_reg_edges++;
    else
      core_reset_reg_edges = 0;
    if (reg_rst_n && monitor_reg_rst_n && $isunknown(reg_ack))
      fail("reg_ack is unknown");
    if (reg_ack === 1'b1 && $isunknown(reg_rdata))
      fail("reg_rdata is unknown while reg_ack is high");
    if (reg_ack === 1'b1 && monitor_ack === 1'b0) begin
      reg_ack_rises++;
      if (monitor_req !== 1'b1)
        fail("reg_ack rose while reg_req was low");
      if (core_reset_reg_edges > 3)
        fail("reg_ack rose during core_rst_n");
    end
    if (reg_ack === 1'b0 && monitor_ack === 1'b1 && monitor_req === 1'b1 && reg_rst_n && core_rst_n)
      fail("reg_ack fell while reg_req was high");
    if (reg_ack === 1'b1 && monitor_ack === 1'b1 && reg_rdata !== monitor_rdata)
      fail("reg_rdata changed while reg_ack was high");
    if (!reg_rst_n && reg_ack !== 1'b0)
      fail("reg_ack is high during reg_rst_n");
    monitor_ack = reg_ack;
    monitor_req = reg_req;
    monitor_reg_rst_n = reg_rst_n;
    monitor_rdata = reg_rdata;
  end

  // Table access
  task automatic table_point(input int table_index, input int address);
    reg_write(ADDR_TABLE_SELECT, 16'(table_index));
    reg_write(ADDR_TABLE_ADDR, 16'(address));
  endtask

  task automatic table_data_write(input int index, input logic [15:0] value);
    if (table_data_known[index] && table_data_shadow[index] == value)
      return;
    reg_write(ADDR_TABLE_DATA0 + 8'(index), value);
    table_data_shadow[index] = value;
    table_data_known[index] = 1'b1;
  endtask

  task automatic table_write_entry(input logic [63:0] value, input int words);
    for (int i = 0; i < words; i++)
      table_data_write(i, value[16 * i +: 16]);
    reg_write(ADDR_TABLE_CMD, 16'h0001);
  endtask

  task automatic table_read_entry(input int words, output logic [63:0] value);
    logic [15:0] part;
    value = '0;
    reg_write(ADDR_TABLE_CMD, 16'h0002);
    for (int i = 0; i < words; i++) begin
      reg_read(ADDR_TABLE_DATA0 + 8'(i), part);
      value[16 * i +: 16] = part;
      table_data_shadow[i] = part;
      table_data_known[i] = 1'b1;
    end
    for (int i = words; i < 4; i++)
      table_data_known[i] = 1'b0;
  endtask

  function automatic logic [63:0] codebook_source(input int source, input int word_index);
    case (source)
      0: return codebook0[word_index];
      1: return codebook1[word_index];
      2: return codebook0_reload[word_index];
      default: return codebook1_reload[word_index];
    endcase
  endfunction

  // Fields above codeword 255 and bits above 10P - 1 are ignored by the block, so they carry noise.
  logic [63:0] codebook_written [2][64];

  function automatic logic [63:0] with_ignored_noise(input logic [63:0] word, input int word_index);
    logic [63:0] keep;
    keep = '0;
    for (int j = 0; j < codewords_per_cycle; j++)
      if (codewords_per_cycle * word_index + j <= 255)
        keep[10 * j +: 10] = 10'h3FF;
    return (word & keep) | ({$urandom, $urandom} & ~keep);
  endfunction

  // Load a codebook before traffic
  task automatic load_codebook(input int table_index, input int source, input int words);
    logic [15:0] value;
    logic [63:0] word;
    table_point(table_index, 0);
    for (int w = 0; w < words; w++) begin
      word = with_ignored_noise(codebook_source(source, w), w);
      codebook_written[table_index][w] = word;
      table_write_entry(word, 4);
    end
    reg_read(ADDR_TABLE_ADDR, value);
    if (value[7:0] != 8'(words))
      fail($sformatf("TABLE_ADDR reads %0d after loading %0d words of codebook %0d", value[7:0], words, table_index));
  endtask

  task automatic load_log_table();
    table_point(TABLE_LOG, 0);
    for (int i = 0; i < 256; i++)
      table_write_entry({48'h0, log_table[i]}, 1);
  endtask

  // Wait for init_done
  task automatic wait_init_done(input real release_ns, input string label);
    logic [15:0] status;
    real deadline_ns;
    deadline_ns = release_ns + INIT_CYCLES_MAX * core_period_ns + 4 * 14 * REG_PERIOD_NS;
    do begin
      reg_read(ADDR_STATUS, status);
      if (!status[STATUS_INIT_DONE] && !status[STATUS_SWEEP_BUSY])
        fail($sformatf("%s: STATUS reads 0x%04h during the initialization sweep, sweep_busy is 0", label, status));
      if (!status[STATUS_INIT_DONE] && $realtime > deadline_ns) begin
        fail($sformatf("%s: STATUS.init_done is still 0 %0.0f ns after the core reset ended", label,
                       $realtime - release_ns));
        return;
      end
    end while (!status[STATUS_INIT_DONE]);
    note($sformatf("%s: init_done seen %0.0f ns after the core reset ended", label, $realtime - release_ns));
  endtask
