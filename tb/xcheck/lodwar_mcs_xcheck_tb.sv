`timescale 1ns / 1ps
// Four-state check: no control output is unknown once reset has acted
module lodwar_mcs_xcheck_tb;
  import lodwar_mcs_pkg::*;

  logic mclk = 1'b0;
  logic cfg_clk = 1'b0;
  logic mclk_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  always #0.625 mclk = ~mclk;
  always #5.037 cfg_clk = ~cfg_clk;

  // Inputs idle, then a little traffic on the register port
  logic                reg_req = 1'b0;
  logic                reg_write = 1'b0;
  logic [15:0]         reg_addr = 16'h0;
  logic [31:0]         reg_wdata = 32'h0;
  logic                host_req_valid = 1'b0;
  logic [ADDR_W-1:0]   host_req_addr = '0;
  logic                host_req_write = 1'b0;
  logic                host_wd_valid = 1'b0;
  logic                init_complete = 1'b0;

  // Outputs
  logic                host_req_ready;
  logic                host_wd_ready;
  logic                reg_ack;
  logic [31:0]         reg_rdata;
  logic [7:0]          scan_out;
  logic [1:0]          cs_n [2];
  logic                act_n [2];
  logic [17:0]         address [2];
  logic [1:0]          bg [2];
  logic [1:0]          bank [2];
  logic                wr_valid [2];
  logic                wr_last [2];
  logic [DATA_W-1:0]   wr_data [2];
  logic [BE_W-1:0]     wr_be [2];
  logic                tag_valid [2];
  logic                tag_write [2];
  logic                tag_error [2];
  logic                tag_critical [2];
  logic [ID_W-1:0]     tag_id [2];
  logic [SRC_W-1:0]    tag_source [2];
  logic [QOS_W-1:0]    tag_qos [2];

  lodwar_mcs dut (
    .mclk, .mclk_rst_n, .cfg_clk, .cfg_rst_n,
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(8'h0), .scan_out,
    .host_req_valid, .host_req_ready, .host_req_addr, .host_req_write,
    .host_req_id(12'h0), .host_req_source(10'h0), .host_req_qos(4'h0),
    .host_wd_valid, .host_wd_ready, .host_wd_data('0), .host_wd_be('0),
    .dfi0_cs_n_p0(cs_n[0]), .dfi0_act_n_p0(act_n[0]), .dfi0_address_p0(address[0]),
    .dfi0_bg_p0(bg[0]), .dfi0_bank_p0(bank[0]), .dfi0_init_complete(init_complete),
    .dfi1_cs_n_p0(cs_n[1]), .dfi1_act_n_p0(act_n[1]), .dfi1_address_p0(address[1]),
    .dfi1_bg_p0(bg[1]), .dfi1_bank_p0(bank[1]), .dfi1_init_complete(init_complete),
    .dp0_wr_valid(wr_valid[0]), .dp0_wr_last(wr_last[0]), .dp0_wr_data(wr_data[0]), .dp0_wr_be(wr_be[0]),
    .dp0_tag_valid(tag_valid[0]), .dp0_tag_write(tag_write[0]), .dp0_tag_error(tag_error[0]),
    .dp0_tag_critical(tag_critical[0]), .dp0_tag_id(tag_id[0]), .dp0_tag_source(tag_source[0]),
    .dp0_tag_qos(tag_qos[0]),
    .dp1_wr_valid(wr_valid[1]), .dp1_wr_last(wr_last[1]), .dp1_wr_data(wr_data[1]), .dp1_wr_be(wr_be[1]),
    .dp1_tag_valid(tag_valid[1]), .dp1_tag_write(tag_write[1]), .dp1_tag_error(tag_error[1]),
    .dp1_tag_critical(tag_critical[1]), .dp1_tag_id(tag_id[1]), .dp1_tag_source(tag_source[1]),
    .dp1_tag_qos(tag_qos[1]),
    .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata
  );

  // Control outputs, sampled just before each rising mclk edge
  logic [31:0] unknown;
  int          checked = 0;
  int          failures = 0;
  bit          armed = 1'b0;
  bit          cfg_armed = 1'b0;

  always @(negedge mclk) begin
    unknown = '0;
    unknown[0] = $isunknown(host_req_ready);
    unknown[1] = $isunknown(host_wd_ready);
    unknown[2] = cfg_armed & $isunknown(reg_ack);
    unknown[3] = $isunknown(cs_n[0]);
    unknown[4] = $isunknown(cs_n[1]);
    unknown[5] = $isunknown(act_n[0]);
    unknown[6] = $isunknown(act_n[1]);
    unknown[7] = $isunknown(wr_valid[0]);
    unknown[8] = $isunknown(wr_valid[1]);
    unknown[9] = $isunknown(tag_valid[0]);
    unknown[10] = $isunknown(tag_valid[1]);
    unknown[11] = $isunknown(wr_last[0]);
    unknown[12] = $isunknown(wr_last[1]);
    unknown[13] = $isunknown(tag_write[0]);
    unknown[14] = $isunknown(tag_write[1]);
    unknown[15] = $isunknown(tag_error[0]);
    unknown[16] = $isunknown(tag_error[1]);
    if (armed) begin
      checked++;
      if (unknown != '0) begin
        failures++;
        if (failures <= 10) begin
          $display("XCHECK unknown control output at %0.3f ns: mask %b", $realtime, unknown[16:0]);
        end
      end
    end
  end

  // One register access in cfg_clk
  task automatic register_access(input logic write, input logic [15:0] address_value, input logic [31:0] data);
    @(posedge cfg_clk);
    reg_write <= write;
    reg_addr <= address_value;
    reg_wdata <= data;
    reg_req <= 1'b1;
    wait (reg_ack === 1'b1);
    @(posedge cfg_clk);
    reg_req <= 1'b0;
    wait (reg_ack === 1'b0);
  endtask

  // The register port's reset acts at the second cfg_clk edge
  initial begin
    repeat (3) @(posedge cfg_clk);
    cfg_armed = 1'b1;
  end

  initial begin
    // Reset acts within three mclk edges; check from then on, in reset and after it
    repeat (4) @(posedge mclk);
    armed = 1'b1;
    repeat (40) @(posedge mclk);
    @(negedge mclk);
    mclk_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (20) @(posedge mclk);

    // Registers and a request that matches no region
    register_access(1'b0, 16'h000, 32'h0);
    register_access(1'b1, 16'h044, 32'h10);
    init_complete = 1'b1;
    @(posedge mclk);
    host_req_valid <= 1'b1;
    host_req_addr <= 46'h1000;
    wait (host_req_ready === 1'b1);
    @(posedge mclk);
    host_req_valid <= 1'b0;
    repeat (400) @(posedge mclk);

    if (failures == 0 && checked > 400) begin
      $display("XCHECK PASS: %0d cycles with every control output known", checked);
    end else begin
      $display("XCHECK FAIL: %0d of %0d cycles with an unknown control output", failures, checked);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20000;
    $display("XCHECK FAIL: watchdog");
    $finish;
  end
endmodule
