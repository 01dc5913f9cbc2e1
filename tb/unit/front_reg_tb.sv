// Smoke test of the register port handshake and register map
module front_reg_tb;
  import lodwar_mcs_pkg::*;

  // Clocks with no common period
  logic mclk = 1'b0;
  logic cfg_clk = 1'b0;

  always #625 mclk = !mclk;
  always #5037 cfg_clk = !cfg_clk;

  logic mclk_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic mclk_rst;
  logic mclk_rst_early;
  logic cfg_rst;
  logic cfg_rst_early;

  mcs_reset_sync u_mclk_reset (.clk (mclk), .rst_n (mclk_rst_n), .test_mode (1'b0), .rst (mclk_rst),
                               .rst_early (mclk_rst_early));
  mcs_reset_sync u_cfg_reset (.clk (cfg_clk), .rst_n (cfg_rst_n), .test_mode (1'b0), .rst (cfg_rst),
                              .rst_early (cfg_rst_early));

  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic        access_request;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_wdata;
  logic        access_acknowledge;
  logic [31:0] access_rdata;

  logic [1:0]                   init_seen = 2'b10;
  logic [1:0]                   channel_idle = 2'b01;
  logic                         status_unmapped = 1'b1;
  logic [LINE_W-1:0]            status_line = 40'hA5_1234_5678;
  logic [ID_W-1:0]              status_id = 12'hABC;
  logic [SRC_W-1:0]             status_source = 10'h2D5;
  logic [QOS_W-1:0]             status_qos = 4'h9;
  logic                         status_write = 1'b1;
  logic                         status_clear;
  sched_config_t                scheduler_config;
  region_config_t [REGIONS-1:0] regions;

  mcs_reg_port u_reg_port (
    .clk (cfg_clk), .rst (cfg_rst), .rst_early (cfg_rst_early),
    .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata,
    .access_request, .access_write, .access_address, .access_wdata, .access_acknowledge, .access_rdata
  );

  mcs_reg_file u_reg_file (
    .clk (mclk), .rst (mclk_rst),
    .access_request, .access_write, .access_address, .access_wdata, .access_acknowledge, .access_rdata,
    .init_seen, .channel_idle, .status_unmapped, .status_line, .status_id, .status_source, .status_qos,
    .status_write, .status_clear, .scheduler_config, .regions
  );

  int errors = 0;
  int clears = 0;
  int kept_reads = 0;
  int reset_reads = 0;

  always @(posedge mclk) if (status_clear) clears++;

  // Four-phase access from the cfg_clk side
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    int wait_cycles;
    @(negedge cfg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = wdata;
    wait_cycles = 0;
    do begin
      @(negedge cfg_clk);
      wait_cycles++;
    end while (!reg_ack && wait_cycles < 100);
    if (!reg_ack) begin
      $display("ERROR no acknowledge for %h", address);
      errors++;
    end
    rdata = reg_rdata;
    reg_req = 1'b0;
    reg_write = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
    wait_cycles = 0;
    do begin
      @(negedge cfg_clk);
      wait_cycles++;
    end while (reg_ack && wait_cycles < 100);
    if (reg_ack) begin
      $display("ERROR acknowledge stuck for %h", address);
      errors++;
    end
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] value;
    access(1'b0, address, '0, value);
    if (value !== expected) begin
      $display("ERROR read %h gave %h, expected %h", address, value, expected);
      errors++;
    end
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    access(1'b1, address, value, ignored);
    if (ignored !== 32'h0) begin
      $display("ERROR write returned %h", ignored);
      errors++;
    end
  endtask

  // Writable registers and their masks
  typedef struct {
    logic [15:0] address;
    logic [31:0] mask;
    logic [31:0] reset_value;
  } register_t;

  register_t registers [$];

  initial begin
    registers.push_back('{16'h004, 32'h0000_0001, 32'h0000_0001});
    registers.push_back('{16'h020, 32'h7F7F_3F3F, {1'b0, 7'd37, 1'b0, 7'd26, 2'b0, 6'd11, 2'b0, 6'd11}});
    registers.push_back('{16'h024, 32'h0FFF_3FFF, {4'b0, 4'd3, 4'd4, 4'd2, 2'b0, 6'd17, 4'd4, 4'd2}});
    registers.push_back('{16'h028, 32'h1F1F_1F1F, {3'b0, 5'd6, 3'b0, 5'd6, 3'b0, 5'd16, 3'b0, 5'd12}});
    registers.push_back('{16'h02C, 32'h03FF_003F, {6'b0, 10'd280, 10'b0, 6'd22}});
    registers.push_back('{16'h030, 32'h0000_3FFF, 32'd6240});
    registers.push_back('{16'h040, 32'h0000_3F3F, {18'b0, 6'd8, 2'b0, 6'd24}});
    registers.push_back('{16'h044, 32'h0000_00FF, 32'd32});
    registers.push_back('{16'h048, 32'h0000_00FF, 32'd8});
    for (int region = 0; region < REGIONS; region++) begin
      registers.push_back('{16'(16'h100 + 16 * region), 32'h0FFF_FFFF, 32'h0});
      registers.push_back('{16'(16'h104 + 16 * region), 32'h0FFF_FFFF, 32'h0});
      registers.push_back('{16'(16'h108 + 16 * region), 32'h0000_00FF, 32'h0});
    end
  end

  logic [31:0] shadow [logic [15:0]];

  task automatic check_all();
    foreach (registers[index]) begin
      expect_read(registers[index].address, shadow[registers[index].address]);
    end
  endtask

  task automatic reset_shadow();
    foreach (registers[index]) shadow[registers[index].address] = registers[index].reset_value;
  endtask

  initial begin
    logic [31:0] value;
    #100000;
    mclk_rst_n = 1'b1;
    #13000;
    cfg_rst_n = 1'b1;
    #50000;

    // Constant and status registers
    expect_read(16'h000, 32'h4C57_0100);
    expect_read(16'h008, 32'h0000_000E);
    expect_read(16'h00C, 32'h1234_5678);
    expect_read(16'h010, 32'h0000_00A5);
    expect_read(16'h014, {5'b0, 1'b1, 4'h9, 10'h2D5, 12'hABC});

    // Reset values
    reset_shadow();
    check_all();

    // Random values, then unlisted addresses
    foreach (registers[index]) begin
      value = $urandom();
      write(registers[index].address, value);
      shadow[registers[index].address] = value & registers[index].mask;
    end
    check_all();
    begin
      logic [15:0] unlisted [11] = '{16'h001, 16'h018, 16'h01C, 16'h034, 16'h04C, 16'h0FC, 16'h10C, 16'h17C,
                                     16'h180, 16'h8100, 16'hFFFC};
      foreach (unlisted[index]) begin
        write(unlisted[index], 32'hFFFF_FFFF);
        expect_read(unlisted[index], 32'h0);
      end
    end
    check_all();

    // Configuration outputs follow the registers
    if (scheduler_config.t_rc !== shadow[16'h020][30:24] || scheduler_config.t_rfc !== shadow[16'h02C][25:16]
        || scheduler_config.write_low_mark !== shadow[16'h040][13:8] || scheduler_config.refresh_enable !== shadow[16'h004][0]
        || regions[5].base !== shadow[16'h150][27:0] || regions[7].permute_mask !== shadow[16'h178][7:4]
        || regions[2].channel_select !== shadow[16'h128][3:2]) begin
      $display("ERROR configuration outputs differ from the registers");
      errors++;
    end

    // Write 1 to clear
    write(16'h008, 32'h0000_0004);
    write(16'h008, 32'h0000_0003);
    if (clears != 1) begin
      $display("ERROR %0d clear pulses", clears);
      errors++;
    end

    // cfg_clk reset alone in the middle of accesses, with traffic to the register file going on
    for (int delay = 0; delay < 40; delay++) begin
      fork
        begin
          logic [31:0] ignored;
          access(1'b1, 16'h044, 32'(delay), ignored);
        end
        begin
          #(delay * 1000 + 2000);
          cfg_rst_n = 1'b0;
          #7000;
          cfg_rst_n = 1'b1;
        end
      join_any
      disable fork;
      reg_req = 1'b0;
      cfg_rst_n = 1'b1;
      #80000;
      write(16'h048, 32'(delay + 100));
      expect_read(16'h048, 32'(delay + 100));
    end
    shadow[16'h048] = 32'd139;

    // mclk reset alone during a read, swept over the access. The read returns either the value
    // before the reset or the reset value, and nothing else.
    for (int delay = 0; delay < 60; delay++) begin
      write(16'h030, 32'h0000_1234);
      fork
        begin
          access(1'b0, 16'h030, '0, value);
        end
        begin
          #(delay * 700);
          mclk_rst_n = 1'b0;
          #3000;
          mclk_rst_n = 1'b1;
        end
      join
      if (value === 32'h0000_1234) kept_reads++;
      if (value === 32'd6240) reset_reads++;
      if (value !== 32'h0000_1234 && value !== 32'd6240) begin
        $display("ERROR read during mclk reset (delay %0d) gave %h", delay, value);
        errors++;
      end
      expect_read(16'h030, 32'd6240);
    end

    // A write whose request is still crossing when mclk reset asserts is performed after it
    fork
      begin
        logic [31:0] ignored;
        access(1'b1, 16'h044, 32'h55, ignored);
      end
      begin
        @(posedge reg_req);
        mclk_rst_n = 1'b0;
        #3000;
        mclk_rst_n = 1'b1;
      end
    join
    expect_read(16'h044, 32'h55);

    $display("front_reg_tb: %0d registers, reads across an mclk reset: %0d before, %0d after", registers.size(),
             kept_reads, reset_reads);
    if (kept_reads == 0 || reset_reads == 0) begin
      $display("ERROR the reset sweep missed one of its outcomes");
      errors++;
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #400000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
