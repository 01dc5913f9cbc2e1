`timescale 1ns / 1ps
// Lodwar-MCS top-level testbench
module lodwar_mcs_tb;
  import lodwar_mcs_pkg::*;
  import lodwar_mcs_ref_pkg::*;

  // Pool depth of the block's default build
  localparam int READ_POOL_DEPTH = READ_POOL_DEPTH_DEFAULT;

  // Start-up count, and the edge after mclk_rst_n rises that registers rank 0's PRE all
  localparam int START_WAIT = 1024;
  localparam int START_EDGE = START_WAIT + 6;

  // Register addresses
  localparam logic [15:0] REG_ID = 16'h000;
  localparam logic [15:0] REG_CTRL = 16'h004;
  localparam logic [15:0] REG_STATUS = 16'h008;
  localparam logic [15:0] REG_UNMAPPED_ADDR_LO = 16'h00C;
  localparam logic [15:0] REG_UNMAPPED_ADDR_HI = 16'h010;
  localparam logic [15:0] REG_UNMAPPED_TAG = 16'h014;
  localparam logic [15:0] REG_TIMING0 = 16'h020;
  localparam logic [15:0] REG_TIMING1 = 16'h024;
  localparam logic [15:0] REG_TIMING2 = 16'h028;
  localparam logic [15:0] REG_TIMING3 = 16'h02C;
  localparam logic [15:0] REG_TIMING4 = 16'h030;
  localparam logic [15:0] REG_WRITE_MARKS = 16'h040;
  localparam logic [15:0] REG_AGE_CAP = 16'h044;
  localparam logic [15:0] REG_IDLE_TIMEOUT = 16'h048;
  localparam logic [15:0] REG_REGION = 16'h100;
  localparam logic [31:0] ID_VALUE = 32'h4C57_0100;

  // Clocks and resets
  real period_ns = 1.25;
  real cfg_period_ns = 10.0;
  logic mclk = 1'b0;
  logic cfg_clk = 1'b0;
  // The resets start high so that bring_up gives them a falling edge at time 0. An event-driven
  // simulator applies the asynchronous assertion only on that edge, not on a pin that is low from the start.
  logic mclk_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic test_mode = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) mclk = ~mclk;
  end

  // cfg_clk starts at an odd phase so that its edges never line up with mclk
  initial begin
    #3.71;
    forever #(cfg_period_ns / 2.0) cfg_clk = ~cfg_clk;
  end

  longint cycle = 0;
  always @(posedge mclk)
    cycle <= cycle + 1;

  // Block ports
  logic                  host_req_valid;
  logic                  host_req_ready;
  logic [ADDR_W-1:0]     host_req_addr;
  logic                  host_req_write;
  logic [ID_W-1:0]       host_req_id;
  logic [SRC_W-1:0]      host_req_source;
  logic [QOS_W-1:0]      host_req_qos;
  logic                  host_wd_valid;
  logic                  host_wd_ready;
  logic [DATA_W-1:0]     host_wd_data;
  logic [BE_W-1:0]       host_wd_be;
  logic [1:0]            dfi_init_complete = 2'b00;
  logic [RANKS-1:0]      dfi_cs_n [2];
  logic                  dfi_act_n [2];
  logic [DFI_ADDR_W-1:0] dfi_address [2];
  logic [1:0]            dfi_bg [2];
  logic [1:0]            dfi_bank [2];
  logic                  dp_wr_valid [2];
  logic                  dp_wr_last [2];
  logic [DATA_W-1:0]     dp_wr_data [2];
  logic [BE_W-1:0]       dp_wr_be [2];
  logic                  dp_tag_valid [2];
  logic                  dp_tag_write [2];
  logic                  dp_tag_error [2];
  logic                  dp_tag_critical [2];
  logic [ID_W-1:0]       dp_tag_id [2];
  logic [SRC_W-1:0]      dp_tag_source [2];
  logic [QOS_W-1:0]      dp_tag_qos [2];
  logic                  reg_req = 1'b0;
  logic                  reg_write = 1'b0;
  logic [15:0]           reg_addr = '0;
  logic [31:0]           reg_wdata = '0;
  logic                  reg_ack;
  logic [31:0]           reg_rdata;
  logic [7:0]            scan_out;

  // The mesh stop's side is reset with mclk_rst_n, so its valids drop at once
  logic driver_req_valid = 1'b0;
  logic driver_wd_valid = 1'b0;
  assign host_req_valid = driver_req_valid & mclk_rst_n;
  assign host_wd_valid = driver_wd_valid & mclk_rst_n;

  lodwar_mcs dut (
    .mclk               (mclk),
    .mclk_rst_n         (mclk_rst_n),
    .cfg_clk            (cfg_clk),
    .cfg_rst_n          (cfg_rst_n),
    .test_mode          (test_mode),
    .scan_en            (1'b0),
    .scan_in            (8'h00),
    .scan_out           (scan_out),
    .host_req_valid     (host_req_valid),
    .host_req_ready     (host_req_ready),
    .host_req_addr      (host_req_addr),
    .host_req_write     (host_req_write),
    .host_req_id        (host_req_id),
    .host_req_source    (host_req_source),
    .host_req_qos       (host_req_qos),
    .host_wd_valid      (host_wd_valid),
    .host_wd_ready      (host_wd_ready),
    .host_wd_data       (host_wd_data),
    .host_wd_be         (host_wd_be),
    .dfi0_cs_n_p0       (dfi_cs_n[0]),
    .dfi0_act_n_p0      (dfi_act_n[0]),
    .dfi0_address_p0    (dfi_address[0]),
    .dfi0_bg_p0         (dfi_bg[0]),
    .dfi0_bank_p0       (dfi_bank[0]),
    .dfi0_init_complete (dfi_init_complete[0]),
    .dfi1_cs_n_p0       (dfi_cs_n[1]),
    .dfi1_act_n_p0      (dfi_act_n[1]),
    .dfi1_address_p0    (dfi_address[1]),
    .dfi1_bg_p0         (dfi_bg[1]),
    .dfi1_bank_p0       (dfi_bank[1]),
    .dfi1_init_complete (dfi_init_complete[1]),
    .dp0_wr_valid       (dp_wr_valid[0]),
    .dp0_wr_last        (dp_wr_last[0]),
    .dp0_wr_data        (dp_wr_data[0]),
    .dp0_wr_be          (dp_wr_be[0]),
    .dp0_tag_valid      (dp_tag_valid[0]),
    .dp0_tag_write      (dp_tag_write[0]),
    .dp0_tag_error      (dp_tag_error[0]),
    .dp0_tag_critical   (dp_tag_critical[0]),
    .dp0_tag_id         (dp_tag_id[0]),
    .dp0_tag_source     (dp_tag_source[0]),
    .dp0_tag_qos        (dp_tag_qos[0]),
    .dp1_wr_valid       (dp_wr_valid[1]),
    .dp1_wr_last        (dp_wr_last[1]),
    .dp1_wr_data        (dp_wr_data[1]),
    .dp1_wr_be          (dp_wr_be[1]),
    .dp1_tag_valid      (dp_tag_valid[1]),
    .dp1_tag_write      (dp_tag_write[1]),
    .dp1_tag_error      (dp_tag_error[1]),
    .dp1_tag_critical   (dp_tag_critical[1]),
    .dp1_tag_id         (dp_tag_id[1]),
    .dp1_tag_source     (dp_tag_source[1]),
    .dp1_tag_qos        (dp_tag_qos[1]),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata)
  );

  // Reference model and the bench's copy of the programmed configuration
  mcs_reference model = new();
  sched_config_t timing_config;
  longint refresh_restart = 0;
  longint refresh_off_cycle = 0;
  longint idle_restart = 0;

  function automatic sched_config_t reset_config();
    sched_config_t c;
    c.t_rcd = 11;
    c.t_rp = 11;
    c.t_ras = 26;
    c.t_rc = 37;
    c.t_rrd_s = 2;
    c.t_rrd_l = 4;
    c.t_faw = 17;
    c.t_ccd_s = 2;
    c.t_ccd_l = 4;
    c.t_rtr = 3;
    c.t_wtr_s = 12;
    c.t_wtr_l = 16;
    c.t_rtw = 6;
    c.t_rtp = 6;
    c.t_wr = 22;
    c.t_rfc = 280;
    c.t_refi = 6240;
    c.refresh_enable = 1'b1;
    c.write_high_mark = 24;
    c.write_low_mark = 8;
    c.age_cap = 32;
    c.idle_timeout = 8;
    return c;
  endfunction

  initial
    timing_config = reset_config();

  // DFI monitors
  logic                  command_valid [2];
  int                    command_kind [2];
  logic                  command_rank [2];
  logic [1:0]            command_bg [2];
  logic [1:0]            command_bank [2];
  logic [ROW_W-1:0]      command_row [2];
  logic [COL_W-1:0]      command_column [2];
  longint                command_cycle [2];
  longint                command_earliest [2];
  logic [BANKS-1:0]      bank_open [2];
  longint                precharge_legal [2][BANKS];
  logic [RANKS-1:0]      refresh_pending [2];

  for (genvar ch = 0; ch < 2; ch++) begin : g_monitor
    mcs_tb_dfi_monitor #(
      .CHANNEL(ch)
    ) u_monitor (
      .clk             (mclk),
      .rst_n           (mclk_rst_n),
      .cycle           (cycle),
      .init_complete   (dfi_init_complete[ch]),
      .timing          (timing_config),
      .refresh_restart (refresh_restart),
      .cs_n            (dfi_cs_n[ch]),
      .act_n           (dfi_act_n[ch]),
      .address         (dfi_address[ch]),
      .bg              (dfi_bg[ch]),
      .bank            (dfi_bank[ch]),
      .command_valid   (command_valid[ch]),
      .command_kind    (command_kind[ch]),
      .command_rank    (command_rank[ch]),
      .command_bg      (command_bg[ch]),
      .command_bank    (command_bank[ch]),
      .command_row     (command_row[ch]),
      .command_column  (command_column[ch]),
      .command_cycle   (command_cycle[ch]),
      .command_earliest(command_earliest[ch]),
      .bank_open       (bank_open[ch]),
      .precharge_legal (precharge_legal[ch]),
      .refresh_pending (refresh_pending[ch])
    );
  end

  // ---------------------------------------------------------------------------------------------
  // Host driver
  typedef struct {
    logic [DATA_W-1:0] data;
    logic [BE_W-1:0]   be;
    bit                hold;
  } beat_t;

  host_item_t request_queue[$];
  beat_t      beat_queue[$];
  bit         head_started = 0;
  int         gap_left = 0;
  int         beat_gap_percent = 0;
  bit         beats_held = 0;
  bit         beats_paused = 0;
  int         accept_count = 0;
  longint     last_accept_cycle = 0;
  longint     last_beat_cycle = 0;
  longint     first_ready_after_reset = -1;
  longint     first_accept_after_reset = -1;
  int         next_id = 0;

  initial begin
    host_req_addr = '0;
    host_req_write = 1'b0;
    host_req_id = '0;
    host_req_source = '0;
    host_req_qos = '0;
    host_wd_data = '0;
    host_wd_be = '0;
  end

  // Transfers are judged at the falling edge, where the block's flops and our inputs are both settled
  always begin
    @(negedge mclk);

    // transfers at the coming rising edge, whose index is cycle
    if (host_req_valid && host_req_ready) begin
      automatic host_item_t item = request_queue.pop_front();
      model.accept(item, cycle);
      accept_count++;
      last_accept_cycle = cycle;
      if (first_accept_after_reset < 0)
        first_accept_after_reset = cycle;
      head_started = 0;
      if (item.write) begin
        beat_queue.push_back('{item.data[DATA_W-1:0], item.be[BE_W-1:0], item.hold_beats});
        beat_queue.push_back('{item.data[LINE_BITS-1:DATA_W], item.be[LINE_BYTES-1:BE_W], 1'b0});
      end
    end
    if (host_wd_valid && host_wd_ready) begin
      if (beat_queue.size() == 0)
        fail($sformatf("cycle %0d: bench sent a write beat with no write request", cycle));
      else
        void'(beat_queue.pop_front());
      last_beat_cycle = cycle;
    end

    // drive the next cycle once the block's ready flops have settled
    @(posedge mclk);
    #(period_ns * 0.2);
    if (!mclk_rst_n) begin
      request_queue.delete();
      beat_queue.delete();
      head_started = 0;
      driver_req_valid <= 1'b0;
      driver_wd_valid <= 1'b0;
    end else begin
      automatic bit offer_request = 0;
      if (request_queue.size() > 0) begin
        if (!head_started) begin
          head_started = 1;
          gap_left = request_queue[0].gap;
        end
        if (gap_left > 0)
          gap_left--;
        else
          offer_request = 1;
      end
      driver_req_valid <= offer_request;
      if (offer_request) begin
        host_req_addr <= request_queue[0].addr;
        host_req_write <= request_queue[0].write;
        host_req_id <= request_queue[0].id;
        host_req_source <= request_queue[0].source;
        host_req_qos <= request_queue[0].qos;
      end

      // A write's first beat goes with its request only when ready is already high, so it never leads it
      if (beats_paused) begin
        driver_wd_valid <= 1'b0;
      end else if (beat_queue.size() > 0 && !(beat_queue[0].hold && beats_held) &&
          $urandom_range(99) >= beat_gap_percent) begin
        driver_wd_valid <= 1'b1;
        host_wd_data <= beat_queue[0].data;
        host_wd_be <= beat_queue[0].be;
      end else if (beat_queue.size() == 0 && offer_request && request_queue[0].write && host_req_ready &&
                   !(request_queue[0].hold_beats && beats_held) && $urandom_range(99) >= beat_gap_percent) begin
        driver_wd_valid <= 1'b1;
        host_wd_data <= request_queue[0].data[DATA_W-1:0];
        host_wd_be <= request_queue[0].be[BE_W-1:0];
      end else begin
        driver_wd_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Register port driver, four-phase on cfg_clk
  bit register_aborted = 0;
  longint register_ack_time = 0;

  task automatic register_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                                 output logic [31:0] rdata);
    int waited = 0;
    register_aborted = 0;
    rdata = '0;
    if (write)
      prepare_register_write(addr, wdata);
    @(negedge cfg_clk);
    reg_write <= write;
    reg_addr <= addr;
    reg_wdata <= wdata;
    reg_req <= 1'b1;

    // the requester side samples and drives on the falling edge of cfg_clk
    do begin
      @(negedge cfg_clk);
      waited++;
      if (!cfg_rst_n) begin
        register_aborted = 1;
        reg_req <= 1'b0;
        return;
      end
    end while (!reg_ack && waited < 100);
    if (!reg_ack) begin
      fail($sformatf("register access to 0x%03h got no acknowledge in %0d cfg_clk cycles", addr, waited));
      reg_req <= 1'b0;
      return;
    end
    rdata = reg_rdata;
    register_ack_time = cycle;
    if (write && reg_rdata !== '0)
      fail($sformatf("reg_rdata 0x%08h during the acknowledge of a write to 0x%03h", reg_rdata, addr));
    reg_req <= 1'b0;

    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (reg_ack && waited < 400 && cfg_rst_n);
    if (reg_ack)
      fail($sformatf("reg_ack stayed high after the request to 0x%03h was lowered", addr));
    reg_write <= 1'b0;
    reg_addr <= '0;
    reg_wdata <= '0;
    if (write)
      apply_register_write(addr, wdata);
  endtask

  task automatic register_write(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    register_access(1'b1, addr, wdata, unused);
  endtask

  task automatic register_read(input logic [15:0] addr, output logic [31:0] rdata);
    register_access(1'b0, addr, '0, rdata);
  endtask

  task automatic register_expect(input logic [15:0] addr, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] value;
    register_read(addr, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", addr, value, expected, mask));
  endtask

  // The block may act on a write before its acknowledge comes back, so checks that a write relaxes are
  // relaxed from the start of the access
  function automatic void prepare_register_write(logic [15:0] addr, logic [31:0] data);
    if (addr == REG_CTRL && data[0] != timing_config.refresh_enable) begin
      timing_config.refresh_enable = data[0];
      refresh_restart = cycle;
      if (!data[0])
        refresh_off_cycle = cycle;
    end
    if (addr == REG_IDLE_TIMEOUT && timing_config.idle_timeout != 0 &&
        (data[7:0] == 0 || data[7:0] > timing_config.idle_timeout)) begin
      timing_config.idle_timeout = data[7:0];
      idle_restart = cycle;
    end
  endfunction

  // Keep the bench's copy of what the block now holds
  function automatic void apply_register_write(logic [15:0] addr, logic [31:0] data);
    int r;
    case (addr)
      REG_CTRL:
        if (data[0])
          refresh_restart = cycle;
      REG_STATUS:
        if (data[2])
          model.unmapped_flag = 0;
      REG_TIMING0: begin
        timing_config.t_rcd = data[5:0];
        timing_config.t_rp = data[13:8];
        timing_config.t_ras = data[22:16];
        timing_config.t_rc = data[30:24];
      end
      REG_TIMING1: begin
        timing_config.t_rrd_s = data[3:0];
        timing_config.t_rrd_l = data[7:4];
        timing_config.t_faw = data[13:8];
        timing_config.t_ccd_s = data[19:16];
        timing_config.t_ccd_l = data[23:20];
        timing_config.t_rtr = data[27:24];
      end
      REG_TIMING2: begin
        timing_config.t_wtr_s = data[4:0];
        timing_config.t_wtr_l = data[12:8];
        timing_config.t_rtw = data[20:16];
        timing_config.t_rtp = data[28:24];
      end
      REG_TIMING3: begin
        timing_config.t_wr = data[5:0];
        timing_config.t_rfc = data[25:16];
      end
      // a refresh counter may finish the interval it was loaded with before it takes the new one
      REG_TIMING4: begin
        refresh_restart = cycle;
        if (timing_config.t_refi > data[13:0])
          refresh_restart = cycle + timing_config.t_refi - data[13:0];
        timing_config.t_refi = data[13:0];
      end
      REG_WRITE_MARKS: begin
        timing_config.write_high_mark = data[5:0];
        timing_config.write_low_mark = data[13:8];
      end
      REG_AGE_CAP:
        timing_config.age_cap = data[7:0];
      REG_IDLE_TIMEOUT: begin
        timing_config.idle_timeout = data[7:0];
        idle_restart = cycle;
      end
      default:
        if (addr >= REG_REGION && addr < REG_REGION + 16'h080) begin
          r = (addr - REG_REGION) / 16;
          case (addr[3:0])
            4'h0: model.regions[r].base = data[STRIPE_W-1:0];
            4'h4: model.regions[r].limit = data[STRIPE_W-1:0];
            4'h8: begin
              model.regions[r].enable = data[0];
              model.regions[r].close_page = data[1];
              model.regions[r].channel_select = data[3:2];
              model.regions[r].permute_mask = data[7:4];
            end
            default: ;
          endcase
        end
    endcase
  endfunction

  task automatic program_region(int r, region_config_t region);
    register_write(REG_REGION + 16'(16 * r), 32'(region.base));
    register_write(REG_REGION + 16'(16 * r) + 16'h4, 32'(region.limit));
    register_write(REG_REGION + 16'(16 * r) + 16'h8,
                   {24'b0, region.permute_mask, region.channel_select, region.close_page, region.enable});
  endtask

  function automatic region_config_t make_region(bit interleave, bit channel, bit close_page, logic [3:0] mask,
                                                 int base, int limit);
    region_config_t region;
    region.enable = 1'b1;
    region.close_page = close_page;
    region.channel_select = interleave ? 2'b10 : {1'b0, channel};
    region.permute_mask = mask;
    region.base = STRIPE_W'(base);
    region.limit = STRIPE_W'(limit);
    return region;
  endfunction

  // Register port protocol
  logic [31:0] held_rdata;
  logic held_ack = 1'b0;
  logic held_req = 1'b0;
  int cfg_reset_edges = 0;
  bit cfg_reset_applied = 0;
  always @(posedge cfg_clk) begin
    if (!cfg_rst_n)
      cfg_reset_edges++;
    else
      cfg_reset_edges = 0;
    if (cfg_reset_edges >= 4)
      cfg_reset_applied = 1;
    if (!cfg_reset_applied) begin
      // nothing to judge before the first reset has acted
    end else if (reg_ack && held_ack && held_rdata !== reg_rdata)
      fail($sformatf("reg_rdata changed from 0x%08h to 0x%08h while reg_ack was high", held_rdata, reg_rdata));
    if (cfg_reset_applied && reg_ack && !held_ack && !held_req)
      fail("reg_ack rose with no request");
    if (cfg_reset_edges >= 4 && reg_ack)
      fail("reg_ack high while the cfg_clk side is in reset");
    held_rdata <= reg_rdata;
    held_ack <= reg_ack;
    held_req <= reg_req;
  end

  // ---------------------------------------------------------------------------------------------
  // Scoreboard: tags, write beats, DRAM model, idle rows, figures
  typedef struct {
    longint        cycle;
    bit            write;
    dram_address_t target;
    bit            matched;
    bit            lost;
    request_t      request;
    logic [DATA_W-1:0] first_data;
    logic [BE_W-1:0]   first_be;
  } column_t;

  column_t column_queue [2][$];
  int      mclk_reset_edges = 0;
  bit      reset_seen = 0;
  longint  release_edge = 0;
  longint  rd_cycles [2][$];
  longint  ref_cycles [2][$];
  int      ref_count [2][RANKS];
  int      command_count [2];
  int      column_count [2];
  int      write_count [2];
  int      last_kind [2];
  dram_address_t last_target [2];
  longint  last_command_cycle [2];
  longint  bank_activity [2][BANKS];
  bit      idle_reported [2][BANKS];
  bit      check_outputs = 0;
  bit      reset_applied = 0;
  bit      exact_timing = 0;
  int      exact_checked = 0;
  longint  act_cycle [2][BANKS];
  longint  column_cycle [2][BANKS];
  longint  precharge_cycle [2][BANKS];

  // An idle open bank is closed by this many cycles past IDLE_TIMEOUT x 16, counted from the later of its
  // last use and its first legal PRE
  localparam int IDLE_CLOSE_SLACK = 150;

  // Refresh hold, counted from each rank's start-up PRE all
  typedef struct {
    longint cycle;
    int     kind;
    logic   rank;
  } issued_t;

  // The counter loads from the DFI output register a cycle after the PRE all, and refresh is decided a
  // cycle ahead, so the hold starts two cycles after a whole number of T_REFI from the start-up PRE all
  localparam int REFRESH_DUE_DELAY = 2;
  bit      hold_check = 0;
  longint  startup_prea [2][RANKS];
  longint  refresh_due [2][RANKS];
  bit      refresh_started [2][RANKS];
  longint  last_pool_command [2][RANKS];
  int      hold_exact [2][RANKS];
  issued_t recent_commands [2][$];

  // Start-up PRE alls, counted in edges after mclk_rst_n rises
  bit      startup_waiting [2][RANKS];
  longint  startup_edge [2][RANKS];
  longint  init_low_cycle [2];
  bit      release_in_use = 0;

  // Spacing survey of column commands and ACTs
  bit            spacing_survey = 0;
  longint        previous_column [2];
  dram_address_t previous_column_target [2];
  bit            previous_column_write [2];
  longint        previous_act [2];
  dram_address_t previous_act_target [2];
  longint        closest_columns [2];
  int            rank_switches_at_two [2];
  int            group_switches_at_two [2];
  int            acts_at_one [2];

  initial
    for (int ch = 0; ch < 2; ch++) begin
      command_count[ch] = 0;
      init_low_cycle[ch] = 0;
      column_count[ch] = 0;
      write_count[ch] = 0;
      for (int r = 0; r < RANKS; r++) begin
        ref_count[ch][r] = 0;
        startup_prea[ch][r] = -1;
        refresh_due[ch][r] = -1;
        refresh_started[ch][r] = 0;
        startup_waiting[ch][r] = 0;
        startup_edge[ch][r] = -1;
        last_pool_command[ch][r] = -1;
        hold_exact[ch][r] = 0;
      end
      for (int b = 0; b < BANKS; b++) begin
        bank_activity[ch][b] = 0;
        idle_reported[ch][b] = 0;
      end
    end

  function automatic tag_t sampled_tag(int ch);
    tag_t tag;
    tag.write = dp_tag_write[ch];
    tag.error = dp_tag_error[ch];
    tag.critical_half = dp_tag_critical[ch];
    tag.id = dp_tag_id[ch];
    tag.source = dp_tag_source[ch];
    tag.qos = dp_tag_qos[ch];
    return tag;
  endfunction

  // A lone request's command goes at its E6 or at the first cycle the timing rules allow, whichever is later.
  // The monitor stamps each command one edge after it was registered, so E6 shows as accept + 7.
  function automatic void check_lone_command(int ch, dram_address_t target);
    longint expected;
    if (model.outstanding_count() != 1)
      return;
    foreach (model.outstanding[id]) begin
      request_t request = model.outstanding[id];
      if (request.target.channel != 1'(ch) || request.target.rank != target.rank ||
          request.target.bank_group != target.bank_group || request.target.bank != target.bank)
        return;
      expected = request.accept_cycle + 7;
      if (command_earliest[ch] > expected)
        expected = command_earliest[ch];
      exact_checked++;
      if (command_cycle[ch] != expected)
        fail($sformatf("cycle %0d ch%0d: %s of lone id 0x%0h (%s, accepted at %0d) registered at %0d, expected %0d",
                       command_cycle[ch], ch, command_name(command_kind[ch]), id, bank_name(target),
                       request.accept_cycle, command_cycle[ch] - 1, expected - 1));
    end
  endfunction

  // First cycle from the given one that a refresh or idle-close command of the other rank leaves free.
  // Such a command is decided a cycle ahead, so it also takes the cycle after its own.
  function automatic longint first_free_slot(int ch, logic rank, longint from);
    longint slot = from;
    bit taken;
    do begin
      taken = 0;
      foreach (recent_commands[ch][i])
        if ((recent_commands[ch][i].cycle == slot || recent_commands[ch][i].cycle == slot - 1) &&
            recent_commands[ch][i].rank != rank && recent_commands[ch][i].kind inside {CMD_PRE, CMD_PREA, CMD_REF})
          taken = 1;
      if (taken)
        slot++;
    end while (taken);
    return slot;
  endfunction

  // A command registered at edge k after the release is stamped release_edge + k. With init_complete
  // high well before the count runs out, rank 0's PRE all goes at START_EDGE, and rank 1's always
  // three edges after rank 0's. Test mode shortens the reset pipeline, so its counts are not checked.
  function automatic void startup_step(int ch, int kind, logic rank, longint t);
    longint edge_count = t - release_edge;
    bit init_early = init_low_cycle[ch] + 16 < release_edge + START_WAIT;
    string bound = init_early ? "" : "no earlier than ";
    if (!startup_waiting[ch][rank] || kind != CMD_PREA)
      return;
    startup_waiting[ch][rank] = 0;
    startup_edge[ch][rank] = edge_count;
    if (!release_in_use)
      return;

    if (rank == 0 && (edge_count < START_EDGE || (init_early && edge_count != START_EDGE)))
      fail($sformatf("cycle %0d ch%0d: start-up PRE all of rank 0 at edge %0d after mclk_rst_n rose, expected %s%0d",
                     t, ch, edge_count, bound, START_EDGE));
    if (rank == 1) begin
      if (startup_waiting[ch][0])
        fail($sformatf("cycle %0d ch%0d: start-up PRE all of rank 1 ahead of rank 0's", t, ch));
      else if (edge_count != startup_edge[ch][0] + 3)
        fail($sformatf("cycle %0d ch%0d: start-up PRE all of rank 1 at edge %0d after mclk_rst_n rose, rank 0's at %0d",
                       t, ch, edge_count, startup_edge[ch][0]));
      $display("start-up: ch%0d PRE alls at edges %0d and %0d after mclk_rst_n rose", ch, startup_edge[ch][0],
               edge_count);
    end
  endfunction

  // From the due point until the REF, the rank gets no pool command, its PRE all goes as soon as the
  // bank rules allow and the REF T_RP later. The monitor holds the rank for T_RFC after the REF.
  function automatic void refresh_hold_step(int ch, int kind, logic rank, longint t, longint earliest);
    longint due = refresh_due[ch][rank];
    longint expected;
    longint slot;
    if (kind == CMD_PREA && startup_prea[ch][rank] < 0)
      startup_prea[ch][rank] = t;
    recent_commands[ch].push_back('{t, kind, rank});
    if (recent_commands[ch].size() > 32)
      void'(recent_commands[ch].pop_front());
    if (!hold_check || due < 0)
      return;

    case (kind)
      CMD_ACT, CMD_PRE, CMD_RD, CMD_WR: begin
        if (t >= due)
          fail($sformatf("cycle %0d ch%0d: %s to rank %0d while its refresh is pending (due at %0d)", t, ch,
                         command_name(kind), rank, due));
        last_pool_command[ch][rank] = t;
      end

      CMD_PREA, CMD_REF: begin
        if (t < due) begin
          fail($sformatf("cycle %0d ch%0d: %s to rank %0d before its refresh is due at %0d", t, ch, command_name(kind),
                         rank, due));
          return;
        end
        expected = earliest;
        if (kind == CMD_PREA || !refresh_started[ch][rank])
          expected = (earliest > due) ? earliest : due;
        slot = first_free_slot(ch, rank, expected);
        if (kind == CMD_PREA && expected > due)
          hold_exact[ch][rank]++;

        // a side command is decided a cycle ahead from registered timer flags, so it may take one cycle more
        if (t > slot + 1)
          fail($sformatf("cycle %0d ch%0d: %s of rank %0d registered at %0d, the rules allow it from %0d (due at %0d)",
                         t, ch, command_name(kind), rank, t - 1, slot - 1, due));
        if (kind == CMD_PREA || !refresh_started[ch][rank])
          $display("drain_refresh: ch%0d rank %0d due at %0d, last pool command at %0d, %s at %0d, rules allow %0d",
                   ch, rank, due, last_pool_command[ch][rank], command_name(kind), t, earliest);
        refresh_started[ch][rank] = 1;
        if (kind == CMD_REF) begin
          refresh_due[ch][rank] += longint'(timing_config.t_refi);
          refresh_started[ch][rank] = 0;
        end
      end

      default: ;
    endcase
  endfunction

  function automatic void scoreboard_step(int ch, longint e);
    tag_t tag = sampled_tag(ch);
    int tag_slot = -1;
    int beat_slot = -1;
    bit dropping = mclk_reset_edges >= 4;

    // command registered by the monitor at the previous edge
    if (command_valid[ch]) begin
      dram_address_t target = '0;
      target.mapped = 1'b1;
      target.channel = 1'(ch);
      target.rank = command_rank[ch];
      target.bank_group = command_bg[ch];
      target.bank = command_bank[ch];
      target.row = command_row[ch];
      target.column = command_column[ch];
      command_count[ch]++;
      last_kind[ch] = command_kind[ch];
      last_target[ch] = target;
      last_command_cycle[ch] = command_cycle[ch];
      if (command_kind[ch] == CMD_REF) begin
        if (!timing_config.refresh_enable && command_cycle[ch] > refresh_off_cycle + 150)
          fail($sformatf("cycle %0d ch%0d: REF while REFRESH_ENABLE has been 0 since cycle %0d", command_cycle[ch], ch,
                         refresh_off_cycle));
        ref_cycles[ch].push_back(command_cycle[ch]);
        ref_count[ch][command_rank[ch]]++;
      end
      if (command_kind[ch] != CMD_REF && command_kind[ch] != CMD_PREA)
        bank_activity[ch][bank_index(target.rank, target.bank_group, target.bank)] = command_cycle[ch];
      if (command_kind[ch] == CMD_ACT) begin
        act_cycle[ch][bank_index(target.rank, target.bank_group, target.bank)] = command_cycle[ch];
        if (spacing_survey && command_cycle[ch] - previous_act[ch] == 1 &&
            target.rank == previous_act_target[ch].rank && target.bank_group != previous_act_target[ch].bank_group)
          acts_at_one[ch]++;
        previous_act[ch] = command_cycle[ch];
        previous_act_target[ch] = target;
      end
      if (command_kind[ch] == CMD_PRE)
        precharge_cycle[ch][bank_index(target.rank, target.bank_group, target.bank)] = command_cycle[ch];
      startup_step(ch, command_kind[ch], command_rank[ch], command_cycle[ch]);
      refresh_hold_step(ch, command_kind[ch], command_rank[ch], command_cycle[ch], command_earliest[ch]);
      if (exact_timing && command_kind[ch] != CMD_REF && command_kind[ch] != CMD_PREA)
        check_lone_command(ch, target);
      if (command_kind[ch] == CMD_RD || command_kind[ch] == CMD_WR) begin
        column_t column;
        column.cycle = command_cycle[ch];
        column.write = command_kind[ch] == CMD_WR;
        column.target = target;
        column.matched = 0;
        column.lost = 0;
        column_queue[ch].push_back(column);
        column_count[ch]++;
        column_cycle[ch][bank_index(target.rank, target.bank_group, target.bank)] = command_cycle[ch];

        // only pairs that T_RTR or T_CCD_S governs count as switches, RD to WR being T_RTW's
        if (spacing_survey) begin
          longint spacing = command_cycle[ch] - previous_column[ch];
          if (spacing < closest_columns[ch])
            closest_columns[ch] = spacing;
          if (spacing == 2 && target.rank != previous_column_target[ch].rank &&
              (previous_column_write[ch] || !column.write))
            rank_switches_at_two[ch]++;
          if (spacing == 2 && target.rank == previous_column_target[ch].rank &&
              target.bank_group != previous_column_target[ch].bank_group && previous_column_write[ch] == column.write)
            group_switches_at_two[ch]++;
        end
        previous_column[ch] = command_cycle[ch];
        previous_column_target[ch] = target;
        previous_column_write[ch] = column.write;
        if (column.write)
          write_count[ch]++;
        if (!column.write)
          rd_cycles[ch].push_back(command_cycle[ch]);
      end
    end

    foreach (column_queue[ch][i]) begin
      if (column_queue[ch][i].cycle == e - 2)
        tag_slot = i;
      if (column_queue[ch][i].cycle == e - 3 && column_queue[ch][i].write)
        beat_slot = i;
    end

    // tag port
    if (tag_slot >= 0) begin
      column_t column = column_queue[ch][tag_slot];
      if (!dp_tag_valid[ch]) begin
        if (!dropping)
          fail($sformatf("cycle %0d ch%0d: no tag for the %s at cycle %0d", e, ch, column.write ? "WR" : "RD",
                         column.cycle));
        column.lost = 1;
      end else if (tag.error) begin
        fail($sformatf("cycle %0d ch%0d: error tag in the slot of the column command at cycle %0d", e, ch,
                       column.cycle));
        column.lost = 1;
      end else if (tag.write !== column.write) begin
        fail($sformatf("cycle %0d ch%0d: tag write bit %0d for a %s", e, ch, tag.write, column.write ? "WR" : "RD"));
        column.lost = 1;
      end else begin
        column.matched = model.take_tag(ch, column.write, column.target, tag, e, column.request);
        column.lost = !column.matched;
      end
      if (column.write) begin
        if (!dp_wr_valid[ch]) begin
          if (!dropping)
            fail($sformatf("cycle %0d ch%0d: no first write beat for the WR at cycle %0d", e, ch, column.cycle));
          column.lost = 1;
        end else begin
          if (dp_wr_last[ch] !== 1'b0)
            fail($sformatf("cycle %0d ch%0d: first write beat has wr_last set", e, ch));
          if (column.matched && (dp_wr_data[ch] !== column.request.item.data[DATA_W-1:0] ||
                                 dp_wr_be[ch] !== column.request.item.be[BE_W-1:0]))
            fail($sformatf("cycle %0d ch%0d: first write beat of id 0x%0h differs from the host's", e, ch,
                           column.request.item.id));
          column.first_data = dp_wr_data[ch];
          column.first_be = dp_wr_be[ch];
        end
      end
      column_queue[ch][tag_slot] = column;
    end else if (dp_tag_valid[ch]) begin
      if (dropping)
        fail($sformatf("cycle %0d ch%0d: tag valid during mclk reset", e, ch));
      else if (ch == 0 && tag.error)
        model.take_error_tag(tag, e);
      else
        fail($sformatf("cycle %0d ch%0d: tag id 0x%0h with no column command two cycles before", e, ch, tag.id));
    end else if (tag !== '0) begin
      fail($sformatf("cycle %0d ch%0d: tag fields not zero while dp%0d_tag_valid is low", e, ch, ch));
    end

    // second write beat
    if (beat_slot >= 0) begin
      column_t column = column_queue[ch][beat_slot];
      bit [30:0] key = line_key(column.target);
      if (!dp_wr_valid[ch]) begin
        if (!dropping)
          fail($sformatf("cycle %0d ch%0d: no second write beat for the WR at cycle %0d", e, ch, column.cycle));
        model.dram_lose(key);
      end else if (column.lost) begin
        model.dram_lose(key);
      end else begin
        if (dp_wr_last[ch] !== 1'b1)
          fail($sformatf("cycle %0d ch%0d: second write beat without wr_last", e, ch));
        if (column.matched && (dp_wr_data[ch] !== column.request.item.data[LINE_BITS-1:DATA_W] ||
                               dp_wr_be[ch] !== column.request.item.be[LINE_BYTES-1:BE_W]))
          fail($sformatf("cycle %0d ch%0d: second write beat of id 0x%0h differs from the host's", e, ch,
                         column.request.item.id));
        model.dram_write(key, {dp_wr_data[ch], column.first_data}, {dp_wr_be[ch], column.first_be});
      end
    end else if (tag_slot < 0 || !column_queue[ch][tag_slot].write) begin
      if (dp_wr_valid[ch])
        fail($sformatf("cycle %0d ch%0d: write beat with no WR", e, ch));
      else if (dp_wr_last[ch] !== 1'b0 || dp_wr_data[ch] !== '0 || dp_wr_be[ch] !== '0)
        fail($sformatf("cycle %0d ch%0d: write beat fields not zero while dp%0d_wr_valid is low", e, ch, ch));
    end

    while (column_queue[ch].size() > 0 && column_queue[ch][0].cycle <= e - 3)
      void'(column_queue[ch].pop_front());

    // idle rows close within the bound, unless the rank's refresh falls due first
    for (int b = 0; b < BANKS; b++) begin
      if (model.pending_per_bank[ch][b] > 0 || bank_activity[ch][b] < idle_restart || !mclk_rst_n)
        bank_activity[ch][b] = e;
      if (!bank_open[ch][b]) begin
        idle_reported[ch][b] = 0;
      end else if (timing_config.idle_timeout != 0 && !idle_reported[ch][b] && !refresh_pending[ch][b / 16] &&
                   e > idle_deadline(ch, b)) begin
        fail($sformatf("cycle %0d ch%0d: bank %0d (rank %0d bg %0d bank %0d) still open, last use at %0d, PRE legal from %0d, closed by %0d at the latest",
                       e, ch, b, b / 16, (b / 4) % 4, b % 4, bank_activity[ch][b], precharge_legal[ch][b],
                       idle_deadline(ch, b)));
        idle_reported[ch][b] = 1;
      end
    end
  endfunction

  function automatic longint idle_deadline(int ch, int b);
    longint start = bank_activity[ch][b];
    if (idle_restart > start)
      start = idle_restart;
    if (precharge_legal[ch][b] > start)
      start = precharge_legal[ch][b];
    return start + 16 * longint'(timing_config.idle_timeout) + IDLE_CLOSE_SLACK;
  endfunction

  always @(posedge mclk) begin
    automatic longint e = cycle;

    if (!mclk_rst_n) begin
      mclk_reset_edges++;
      if (mclk_reset_edges >= 4)
        reset_applied = 1;
    end else if (mclk_reset_edges != 0) begin
      mclk_reset_edges = 0;
      release_edge = e;
      release_in_use = !test_mode;
      for (int ch = 0; ch < 2; ch++)
        for (int r = 0; r < RANKS; r++)
          startup_waiting[ch][r] = 1;
      first_ready_after_reset = -1;
      first_accept_after_reset = -1;
    end
    for (int ch = 0; ch < 2; ch++)
      if (!dfi_init_complete[ch])
        init_low_cycle[ch] = e;

    if (reset_applied)
      for (int ch = 0; ch < 2; ch++)
        scoreboard_step(ch, e);

    // no port takes a transfer in reset, and every output is known after reset
    if (mclk_reset_edges >= 4) begin
      if (host_req_ready || host_wd_ready)
        fail($sformatf("cycle %0d: host ready high during mclk reset", e));
    end
    if (mclk_rst_n && host_req_ready && first_ready_after_reset < 0)
      first_ready_after_reset = e;
    if (check_outputs && (mclk_reset_edges == 0 || mclk_reset_edges >= 4) &&
        $isunknown({host_req_ready, host_wd_ready, dfi_cs_n[0], dfi_act_n[0], dfi_address[0], dfi_bg[0],
                    dfi_bank[0], dfi_cs_n[1], dfi_act_n[1], dfi_address[1], dfi_bg[1], dfi_bank[1],
                    dp_wr_valid[0], dp_wr_last[0], dp_wr_data[0], dp_wr_be[0], dp_tag_valid[0],
                    dp_tag_write[0], dp_tag_error[0], dp_tag_critical[0], dp_tag_id[0], dp_tag_source[0],
                    dp_tag_qos[0], dp_wr_valid[1], dp_wr_last[1], dp_wr_data[1], dp_wr_be[1],
                    dp_tag_valid[1], dp_tag_write[1], dp_tag_error[1], dp_tag_critical[1], dp_tag_id[1],
                    dp_tag_source[1], dp_tag_qos[1], reg_ack, reg_rdata, scan_out}))
      fail($sformatf("cycle %0d: unknown value on an output", e));
  end

  // ---------------------------------------------------------------------------------------------
  // Stimulus helpers
  int seed = 1;

  function automatic logic [LINE_BYTES-1:0] random_be();
    logic [LINE_BYTES-1:0] be;
    case ($urandom_range(9))
      0: be = '0;
      1, 2, 3: be = {$urandom(), $urandom()};
      default: be = '1;
    endcase
    return be;
  endfunction

  function automatic logic [LINE_BITS-1:0] random_line_data();
    logic [LINE_BITS-1:0] data;
    for (int i = 0; i < LINE_BITS / 32; i++)
      data[i*32 +: 32] = $urandom();
    return data;
  endfunction

  function automatic host_item_t make_request(bit write, logic [LINE_W-1:0] line, int gap);
    host_item_t item;
    item.addr = {line, 1'($urandom_range(1)), 5'($urandom_range(31))};
    item.write = write;
    item.id = ID_W'(next_id);
    next_id = (next_id + 1) % (1 << ID_W);
    item.source = SRC_W'($urandom());
    item.qos = QOS_W'($urandom());
    item.data = write ? random_line_data() : '0;
    item.be = write ? random_be() : '0;
    item.gap = gap;
    item.hold_beats = 0;
    return item;
  endfunction

  task automatic send(bit write, logic [LINE_W-1:0] line, int gap = 0);
    request_queue.push_back(make_request(write, line, gap));
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge mclk);
  endtask

  task automatic wait_accepted(int count);
    int limit = 0;
    while (accept_count < count && limit < 20000) begin
      @(posedge mclk);
      limit++;
    end
    if (accept_count < count)
      fail($sformatf("only %0d of %0d requests accepted", accept_count, count));
  endtask

  task automatic wait_start_up();
    int waited = 0;
    while ((startup_waiting[0][0] || startup_waiting[0][1] || startup_waiting[1][0] || startup_waiting[1][1]) &&
           waited < START_WAIT + 2000) begin
      @(posedge mclk);
      waited++;
    end
    if (startup_waiting[0][0] || startup_waiting[0][1] || startup_waiting[1][0] || startup_waiting[1][1])
      fail($sformatf("cycle %0d: start-up PRE alls still missing %0d cycles after the release", cycle,
                     cycle - release_edge));
  endtask

  task automatic wait_drain(int limit = 5000);
    int waited = 0;
    while ((request_queue.size() > 0 || beat_queue.size() > 0 || model.outstanding_count() > 0) && waited < limit) begin
      @(posedge mclk);
      waited++;
    end
    if (model.outstanding_count() > 0 || request_queue.size() > 0) begin
      fail($sformatf("cycle %0d: %0d requests still outstanding, %0d not yet accepted, after %0d cycles", cycle,
                     model.outstanding_count(), request_queue.size(), waited));
      foreach (model.outstanding[id])
        $display("  outstanding id 0x%0h %s %s accepted at %0d", id, model.outstanding[id].item.write ? "write" : "read",
                 bank_name(model.outstanding[id].target), model.outstanding[id].accept_cycle);
    end
    wait_cycles(4);
  endtask

  // All banks of both channels closed within the idle-close bound after the last request
  task automatic check_rows_close();
    longint deadline = cycle;
    logic [BANKS-1:0] late [2];
    for (int ch = 0; ch < 2; ch++)
      for (int b = 0; b < BANKS; b++)
        if (bank_open[ch][b] && idle_deadline(ch, b) > deadline)
          deadline = idle_deadline(ch, b);
    wait_cycles(int'(deadline - cycle) + 1);

    for (int ch = 0; ch < 2; ch++) begin
      late[ch] = bank_open[ch];
      for (int b = 0; b < BANKS; b++)
        if (refresh_pending[ch][b / 16])
          late[ch][b] = 1'b0;
      if (late[ch] != '0)
        fail($sformatf("cycle %0d ch%0d: banks 0x%08h still open after the idle-close bound", cycle, ch, late[ch]));
    end
  endtask

  task automatic bring_up(bit raise_init = 1);
    mclk_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    dfi_init_complete = 2'b00;
    #(83.3);
    cfg_rst_n = 1'b1;
    @(negedge mclk);
    mclk_rst_n = 1'b1;
    wait_cycles(6);
    check_outputs = 1;
    if (raise_init) begin
      wait_cycles(4);
      dfi_init_complete = 2'b11;
    end
  endtask

  // Interleaved open-page region over stripes 0..2*rows-1, used by most runs
  region_config_t stream_region;

  task automatic program_stream_region(int rows = 1, logic [3:0] mask = 4'b0000);
    stream_region = make_region(1, 0, 0, mask, 0, 2 * rows - 1);
    program_region(0, stream_region);
  endtask

  function automatic logic [LINE_W-1:0] stream_line(int ch, int rank, int bg, int bank, int row, int column);
    return compose_line(stream_region, 1'(ch), 1'(rank), 2'(bg), 2'(bank), ROW_W'(row), COL_W'(column));
  endfunction

  task automatic wait_until_ready_low(int quiet_cycles, int limit = 5000);
    int quiet = 0;
    int waited = 0;
    while (quiet < quiet_cycles && waited < limit) begin
      @(negedge mclk);
      waited++;
      if (host_req_valid && !host_req_ready)
        quiet++;
      else
        quiet = 0;
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Runs

  task automatic run_workload();
    int total = 2600;
    real gbps [2];
    bring_up();
    program_stream_region(1);
    for (int i = 0; i < total; i++)
      send(0, stream_line(i % 2, 0, (i / 2) % 4, (i / 1024) % 4, 0, (i / 8) % 128));
    wait_drain(30000);

    // lower channel over 2,048 cycles with no REF, starting once the stream is steady
    for (int ch = 0; ch < 2; ch++) begin
      longint start;
      int count = 0;
      if (rd_cycles[ch].size() < 200) begin
        fail($sformatf("ch%0d issued only %0d RDs", ch, rd_cycles[ch].size()));
        gbps[ch] = 0.0;
        continue;
      end
      start = rd_cycles[ch][100];
      foreach (ref_cycles[ch][i])
        if (ref_cycles[ch][i] >= start && ref_cycles[ch][i] < start + 2048)
          start = ref_cycles[ch][i] + 1;
      foreach (rd_cycles[ch][i])
        if (rd_cycles[ch][i] >= start && rd_cycles[ch][i] < start + 2048)
          count++;
      gbps[ch] = count * 64.0 / (2048.0 * period_ns);
      $display("ch%0d: %0d RDs in the 2048 cycles from cycle %0d, %0.2f GB/s", ch, count, start, gbps[ch]);
    end
    $display("FIGURE read_gbps %0.2f", gbps[0] < gbps[1] ? gbps[0] : gbps[1]);
  endtask

  task automatic run_random();
    region_config_t regions [5];
    int requests = 1600;
    regions[0] = make_region(1, 0, 0, 4'b0101, 0, 3);
    regions[1] = make_region(1, 0, 1, 4'b1010, 4, 7);
    regions[1].channel_select = 2'b11;
    regions[2] = make_region(0, 0, 0, 4'b0011, 8, 9);
    regions[3] = make_region(0, 1, 1, 4'b0000, 10, 11);
    regions[4] = make_region(0, 0, 1, 4'b1111, 32'h800_0010, 32'h800_0010);
    bring_up();
    for (int r = 0; r < 5; r++)
      program_region(r, regions[r]);
    beat_gap_percent = 20;

    for (int i = 0; i < requests; i++) begin
      int r = $urandom_range(4);
      int ch = $urandom_range(1);
      int row;
      int column = ($urandom_range(9) == 0) ? $urandom_range(127) : $urandom_range(3);
      int gap = ($urandom_range(9) < 6) ? 0 : $urandom_range(4);
      case (r)
        0: row = $urandom_range(1);
        1: row = 2 + $urandom_range(1);
        2: row = 8 + $urandom_range(1);
        3: row = 10 + $urandom_range(1);
        default: row = 'h10;
      endcase
      send($urandom_range(1), compose_line(regions[r], 1'(ch), 1'($urandom_range(1)), 2'($urandom_range(3)),
                                           2'($urandom_range(1)), ROW_W'(row), COL_W'(column)), gap);
    end
    wait_drain(40000);
    $display("random: %0d reads checked against the reference, %0d requests", model.checked_reads, model.completed);
  endtask

  task automatic run_latency();
    int worst = -1;
    int measured = 0;
    bring_up();
    program_stream_region(2);

    // Rows stay open during the run, so that no idle-row PRE lands in a measurement
    register_write(REG_IDLE_TIMEOUT, 255);
    wait_start_up();
    wait_cycles(60);

    for (int ch = 0; ch < 2; ch++)
      for (int write = 0; write < 2; write++)
        for (int slot = 0; slot < 3; slot++)
          for (int state = 0; state < 3; state++) begin
            int rank = slot % 2;
            int bg = slot + write;
            int bank = (slot + 2 * write) % 4;
            logic [LINE_W-1:0] line = stream_line(ch, rank, bg % 4, bank, state == 2, 10 * slot + state);
            host_item_t item = make_request(1'(write), line, 0);
            dram_address_t target = model.map(item.addr);
            int commands_before = command_count[ch];
            int accepted = accept_count;
            longint accept_edge;
            int latency;
            int waited = 0;

            request_queue.push_back(item);
            wait_accepted(accepted + 1);
            accept_edge = last_accept_cycle;
            while (command_count[ch] == commands_before && waited < 200) begin
              @(posedge mclk);
              waited++;
            end
            if (command_count[ch] == commands_before) begin
              fail($sformatf("latency: no command for id 0x%0h", item.id));
              continue;
            end
            latency = int'(last_command_cycle[ch] - 1 - accept_edge);
            if (last_target[ch].rank != target.rank || last_target[ch].bank_group != target.bank_group ||
                last_target[ch].bank != target.bank)
              fail($sformatf("latency: first command after id 0x%0h went to %s, the request maps to %s", item.id,
                             bank_name(last_target[ch]), bank_name(target)));
            $display("latency: ch%0d %s, bank %s, first command %s after %0d cycles", ch, write ? "write" : "read",
                     state == 0 ? "closed" : state == 1 ? "open on the row" : "open on another row",
                     command_name(last_kind[ch]), latency);
            if (write && last_beat_cycle > accept_edge + 1)
              $display("latency: beats of id 0x%0h accepted at %0d, after E1; not counted", item.id, last_beat_cycle);
            else begin
              measured++;
              if (latency > worst)
                worst = latency;
            end
            wait_drain();
            wait_cycles(40);
          end
    $display("latency: %0d requests measured", measured);
    $display("FIGURE idle_latency_cycles %0d", worst);

    exact_timing_sweep();
    register_write(REG_IDLE_TIMEOUT, 8);
  endtask

  task automatic wait_command(int ch, int kind, int limit = 400);
    int seen = command_count[ch];
    repeat (limit) begin
      @(posedge mclk);
      #(period_ns * 0.1);
      if (command_count[ch] != seen && last_kind[ch] == kind)
        return;
      seen = command_count[ch];
    end
    fail($sformatf("cycle %0d ch%0d: no %s within %0d cycles", cycle, ch, command_name(kind), limit));
  endtask

  // Two reads to closed banks of one rank, accepted on consecutive edges
  task automatic act_pair(int ch, int first_bank, int second_bank, int gap);
    host_item_t first = make_request(0, bank_line(ch, first_bank, 4, 50), 0);
    host_item_t second = make_request(0, bank_line(ch, second_bank, 4, 51), 0);
    longint first_expected;
    longint second_expected;
    request_queue.push_back(first);
    request_queue.push_back(second);
    wait_drain();
    first_expected = model.accept_cycle_of[int'(first.id)] + 7;
    second_expected = model.accept_cycle_of[int'(second.id)] + 7;
    if (first_expected + gap > second_expected)
      second_expected = first_expected + gap;
    $display("latency: ch%0d ACTs to banks %0d and %0d at cycles %0d and %0d, T_RRD %0d", ch, first_bank,
             second_bank, act_cycle[ch][first_bank] - 1, act_cycle[ch][second_bank] - 1, gap);
    if (act_cycle[ch][first_bank] != first_expected || act_cycle[ch][second_bank] != second_expected)
      fail($sformatf("latency: ch%0d ACTs to banks %0d and %0d registered at %0d and %0d, expected %0d and %0d", ch,
                     first_bank, second_bank, act_cycle[ch][first_bank] - 1, act_cycle[ch][second_bank] - 1,
                     first_expected - 1, second_expected - 1));
  endtask

  function automatic logic [LINE_W-1:0] bank_line(int ch, int b, int row, int column);
    return stream_line(ch, b / 16, (b / 4) % 4, b % 4, row, column);
  endfunction

  // Row conflicts in every bank, one request at a time. Each request after the first arrives while the
  // previous one still holds its row, so its PRE waits on T_RAS, T_WR or T_RTP and its ACT on T_RP or T_RC.
  task automatic exact_timing_pass();
    for (int ch = 0; ch < 2; ch++)
      for (int b = 0; b < BANKS; b++) begin
        send(0, bank_line(ch, b, 2, 40));
        wait_drain();
        wait_cycles(60);
        send(0, bank_line(ch, b, 3, 41));
        wait_command(ch, CMD_ACT);
        send(1, bank_line(ch, b, 2, 42));
        wait_command(ch, CMD_WR);
        send(0, bank_line(ch, b, 3, 43));
        wait_drain();
      end
  endtask

  task automatic exact_timing_sweep();
    int checked_before = exact_checked;
    program_stream_region(8);
    register_write(REG_CTRL, 0);
    register_write(REG_IDLE_TIMEOUT, 0);

    // ACT pairs to banks that the latency cases left closed
    for (int ch = 0; ch < 2; ch++) begin
      act_pair(ch, 1, 2, 4);
      act_pair(ch, 3, 5, 2);
    end
    register_write(REG_TIMING1, {4'd0, 4'd3, 4'd4, 4'd2, 2'b0, 6'd17, 4'd1, 4'd1});
    for (int ch = 0; ch < 2; ch++) begin
      act_pair(ch, 16, 17, 1);
      act_pair(ch, 18, 30, 1);
    end
    register_write(REG_TIMING1, 32'h0342_1142);

    exact_timing = 1;
    exact_timing_pass();

    // short bank timings, several under three cycles
    exact_timing = 0;
    register_write(REG_TIMING0, {8'd5, 8'd3, 8'd2, 8'd1});
    register_write(REG_TIMING2, {8'd1, 8'd6, 8'd16, 8'd12});
    register_write(REG_TIMING3, {6'd0, 10'd280, 10'd0, 6'd2});
    exact_timing = 1;
    exact_timing_pass();
    exact_timing = 0;
    register_write(REG_TIMING0, 32'h251A_0B0B);
    register_write(REG_TIMING2, 32'h0606_100C);
    register_write(REG_TIMING3, 32'h0118_0016);
    $display("latency: %0d commands of lone requests checked for exact timing", exact_checked - checked_before);

    // four-activate window on every rank, from closed banks
    register_write(REG_IDLE_TIMEOUT, 1);
    check_rows_close();
    register_write(REG_IDLE_TIMEOUT, 0);
    register_write(REG_TIMING1, {4'd0, 4'd3, 4'd4, 4'd2, 2'b0, 6'd16, 4'd2, 4'd2});
    for (int ch = 0; ch < 2; ch++)
      for (int rank = 0; rank < RANKS; rank++)
        activate_burst(ch, rank);
    register_write(REG_TIMING1, 32'h0342_1142);
    register_write(REG_CTRL, 1);
  endtask

  // Six reads to closed banks of one rank over all four bank groups, accepted on consecutive edges. With
  // T_RRD at 2 and T_FAW at 16 the fifth ACT waits for the window and nothing else, and the RDs fall in the
  // odd cycles after the ACTs, so every ACT goes in the first cycle its own rules allow.
  task automatic activate_burst(int ch, int rank);
    host_item_t burst [6];
    int banks [6];
    longint acts [6];
    longint expected;
    longint rrd_bound;
    for (int i = 0; i < 6; i++) begin
      banks[i] = 16 * rank + 4 * (i % 4) + i / 4;
      burst[i] = make_request(0, bank_line(ch, banks[i], 6, 80 + i), 0);
      request_queue.push_back(burst[i]);
    end
    wait_drain();

    for (int i = 0; i < 6; i++) begin
      acts[i] = act_cycle[ch][banks[i]];
      expected = model.accept_cycle_of[int'(burst[i].id)] + 7;
      rrd_bound = expected;
      if (i > 0 && acts[i - 1] + timing_config.t_rrd_s > rrd_bound)
        rrd_bound = acts[i - 1] + timing_config.t_rrd_s;
      expected = rrd_bound;
      if (i >= 4 && acts[i - 4] + timing_config.t_faw > expected)
        expected = acts[i - 4] + timing_config.t_faw;

      // a window that never binds would let a two-ACT window pass
      if (i == 4 && expected <= rrd_bound)
        fail($sformatf("latency: ch%0d rank %0d fifth ACT not held by T_FAW (E6 or T_RRD allow %0d)", ch, rank,
                       rrd_bound - 1));
      if (acts[i] != expected)
        fail($sformatf("latency: ch%0d rank %0d ACT %0d of the burst (bank %0d) registered at %0d, expected %0d", ch,
                       rank, i + 1, banks[i], acts[i] - 1, expected - 1));
    end
    $display("latency: ch%0d rank %0d burst ACTs at %0d %0d %0d %0d %0d %0d, T_RRD %0d, T_FAW %0d", ch, rank,
             acts[0] - 1, acts[1] - 1, acts[2] - 1, acts[3] - 1, acts[4] - 1, acts[5] - 1, timing_config.t_rrd_s,
             timing_config.t_faw);
  endtask

  task automatic run_same_line();
    string orders [4] = '{"RR", "RW", "WR", "WW"};
    int slot = 0;
    int cases = 0;
    bring_up();
    program_stream_region(2);
    register_write(REG_IDLE_TIMEOUT, 2);

    for (int order = 0; order < 4; order++)
      for (int state = 0; state < 3; state++)
        for (int step = 0; step < 11; step++) begin
          int gap = (state == 0) ? step : (state == 1) ? 4 + 2 * step : 10 + 3 * step;
          int ch = slot % 2;
          int rank = (slot / 2) % 2;
          int bg = (slot / 4) % 4;
          int bank = (slot / 16) % 4;
          int column = cases % 120;
          logic [LINE_W-1:0] line = stream_line(ch, rank, bg, bank, 0, column);
          slot = (slot + 1) % 64;
          cases++;

          // bank state ahead of the older request: open on the row, closed, or open on another row
          if (state == 0)
            send(0, stream_line(ch, rank, bg, bank, 0, column + 1));
          else if (state == 2)
            send(0, stream_line(ch, rank, bg, bank, 1, column));
          if (state != 1)
            wait_drain();

          send(orders[order][0] == "W", line);
          send(orders[order][1] == "W", line, gap);
          if (step % 3 == 2)
            send(0, line, $urandom_range(6));
          wait_drain();
        end
    $display("same_line: %0d pairs, %0d reads checked", cases, model.checked_reads);

    for (int ch = 0; ch < 2; ch++) begin
      reads_behind_held_writes(ch, 16, 0);
      reads_behind_held_writes(ch, 32, 16);
    end
  endtask

  // Reads of lines whose writes wait for their beats, so that only each read's pointer keeps its RD
  // behind the WR. Write entries are taken lowest first, so a stream of writes into an empty pool
  // fills them in order. The writes below first get their beats and issue, which returns the credits
  // that the reads need, and the writes from first on keep theirs held. The reads come long after
  // their writes, which are then in the pool and no longer in a pipeline stage.
  task automatic reads_behind_held_writes(int ch, int count, int first);
    int accepted = accept_count;
    int waited = 0;
    logic [LINE_W-1:0] lines [$];

    for (int k = 0; k < count; k++) begin
      host_item_t write = make_request(1, stream_line(ch, k % 2, (k / 2) % 4, (k / 8) % 4, 1, 100 + k), 0);
      write.hold_beats = k == 0 || k == first;
      request_queue.push_back(write);
      if (k >= first)
        lines.push_back(write.addr[ADDR_W-1:6]);
    end
    beats_held = 1;
    while (request_queue.size() > 0 && waited < 200) begin
      @(posedge mclk);
      waited++;
    end
    if (first > 0 && beat_queue.size() > 0)
      beat_queue[0].hold = 0;
    waited = 0;
    while (model.pending_writes(ch) > count - first && waited < 1000) begin
      @(posedge mclk);
      waited++;
    end

    foreach (lines[i])
      send(0, lines[i]);
    wait_cycles(100);
    $display("same_line: ch%0d %0d writes, %0d reads behind the held writes from entry %0d, %0d requests in while held",
             ch, count, lines.size(), first, accept_count - accepted);
    beats_held = 0;
    wait_drain();
  endtask

  task automatic run_pool_full();
    bring_up();
    program_stream_region(1);
    wait_start_up();
    wait_cycles(40);

    for (int ch = 0; ch < 2; ch++)
      for (int kind = 0; kind < 2; kind++) begin
        int reads_before = model.accepted_reads;
        int writes_before = model.accepted_writes;
        int taken;
        int commands_before = command_count[ch];
        logic [LINE_W-1:0] line = stream_line(ch, 0, 1, 2, 0, 9);
        host_item_t blocker = make_request(1, line, 0);

        // a write whose beats are held back blocks every later write and each read of its line
        blocker.hold_beats = 1;
        beats_held = 1;
        request_queue.push_back(blocker);
        for (int i = 0; i < 60; i++)
          if (kind == 0)
            send(0, line);
          else
            send(1, stream_line(ch, 0, i % 4, 3, 0, i));
        wait_until_ready_low(100);

        if (kind == 0) begin
          taken = model.accepted_reads - reads_before;
          if (taken < READ_POOL_DEPTH - 1 || taken > READ_POOL_DEPTH)
            fail($sformatf("pool_full: ch%0d read pool took %0d reads, expected %0d or %0d", ch, taken,
                           READ_POOL_DEPTH - 1, READ_POOL_DEPTH));
        end else begin
          taken = model.accepted_writes - writes_before;
          if (taken < WRITE_POOL_DEPTH - 1 || taken > WRITE_POOL_DEPTH)
            fail($sformatf("pool_full: ch%0d write pool took %0d writes, expected %0d or %0d", ch, taken,
                           WRITE_POOL_DEPTH - 1, WRITE_POOL_DEPTH));
        end
        $display("pool_full: ch%0d %s pool accepted %0d before ready stayed low", ch, kind ? "write" : "read", taken);
        if (command_count[ch] != commands_before && column_count[ch] != 0)
          $display("pool_full: ch%0d issued %0d commands while blocked", ch, command_count[ch] - commands_before);

        beats_held = 0;
        wait_drain();
      end
  endtask

  // A read and then a write to another row of its bank, accepted on consecutive edges, with T_RCD
  // above T_RAS and no age cap. The write's PRE meets T_RAS while the read still waits for T_RCD, so
  // it must wait for the RD, or the read's ACT and the write's PRE take turns on the bank for ever.
  task automatic read_write_row_pair();
    region_config_t pair_region = make_region(1, 0, 0, 4'b1111, 'h598, 'h59B);
    host_item_t read;
    host_item_t write;
    int accepted = accept_count;
    int second_act;
    int bound;
    int acts = 0;
    int pres = 0;
    longint read_accept;
    longint deadline;
    longint act_seen = -1;
    longint rd_seen = -1;
    longint wr_seen = -1;
    longint closed_at = -1;

    program_region(1, pair_region);
    register_write(REG_CTRL, 0);
    register_write(REG_IDLE_TIMEOUT, 0);
    register_write(REG_AGE_CAP, 0);
    register_write(REG_TIMING0, {8'd91, 8'd26, 8'd11, 8'd50});
    wait_start_up();
    if (bank_open[0] != '0 || bank_open[1] != '0)
      fail($sformatf("row_conflict: banks open ahead of the row pair (0x%08h, 0x%08h)", bank_open[0], bank_open[1]));

    read = make_request(0, compose_line(pair_region, 0, 0, 2'd1, 2'd2, 18'h2CC, 7'd5), 0);
    write = make_request(1, compose_line(pair_region, 0, 0, 2'd1, 2'd2, 18'h2CD, 7'd9), 0);
    request_queue.push_back(read);
    request_queue.push_back(write);
    wait_accepted(accepted + 2);
    read_accept = model.accept_cycle_of[int'(read.id)];
    if (model.accept_cycle_of[int'(write.id)] != read_accept + 1)
      fail($sformatf("row_conflict: row pair accepted at %0d and %0d, not on consecutive edges", read_accept,
                     model.accept_cycle_of[int'(write.id)]));

    // Bound from the read's accept edge to the write's tag: the read's ACT at E6, the write's ACT
    // after RD + T_RTP + T_RP or ACT + T_RC, whichever is later, then T_RCD to the WR, and 20 cycles
    // for the tag and the pick's blocking.
    second_act = int'(timing_config.t_rcd) + int'(timing_config.t_rtp) + int'(timing_config.t_rp);
    if (second_act < int'(timing_config.t_rc))
      second_act = int'(timing_config.t_rc);
    bound = 7 + second_act + int'(timing_config.t_rcd) + 20;
    deadline = read_accept + bound;

    while ((model.outstanding.exists(int'(read.id)) || model.outstanding.exists(int'(write.id))) &&
           cycle < deadline) begin
      @(posedge mclk);
      #(period_ns * 0.1);
      if (command_valid[0] && command_rank[0] == 1'b0 &&
          (command_kind[0] == CMD_PREA || (command_bg[0] == 2'd1 && command_bank[0] == 2'd2)))
        case (command_kind[0])
          CMD_ACT: begin
            acts++;
            if (act_seen < 0)
              act_seen = command_cycle[0];
          end
          CMD_RD:
            if (rd_seen < 0)
              rd_seen = command_cycle[0];
          CMD_WR:
            wr_seen = command_cycle[0];
          default: begin
            pres++;
            if (act_seen >= 0 && rd_seen < 0 && closed_at < 0)
              closed_at = command_cycle[0];
          end
        endcase
    end

    $display("row_conflict: row pair on ch0 rank 0 bg 1 bank 2, ACT at %0d, RD at %0d, WR at %0d, %0d ACTs, %0d PREs",
             act_seen - 1, rd_seen - 1, wr_seen - 1, acts, pres);
    if (closed_at >= 0)
      fail($sformatf("row_conflict: PRE at %0d closed row 0x2cc %0d cycles after its ACT, before the read's RD",
                     closed_at - 1, closed_at - act_seen));
    if (act_seen >= 0 && rd_seen >= 0 && rd_seen - act_seen != timing_config.t_rcd)
      fail($sformatf("row_conflict: row pair RD %0d cycles after its ACT, expected T_RCD %0d", rd_seen - act_seen,
                     timing_config.t_rcd));

    // A read of the written line would force the write out, so it is sent only once the pair is done
    if (model.outstanding.exists(int'(read.id)) || model.outstanding.exists(int'(write.id))) begin
      string missing = (rd_seen < 0) ? "no RD" : (wr_seen < 0) ? "no WR" : "a tag missing";
      fail($sformatf("row_conflict: read id 0x%0h and write id 0x%0h to rows 0x2cc and 0x2cd of one bank not done %0d cycles after acceptance, %0d ACTs, %0d PREs, %s",
                     read.id, write.id, bound, acts, pres, missing));
    end else
      send(0, compose_line(pair_region, 0, 0, 2'd1, 2'd2, 18'h2CD, 7'd9));

    // the age cap also ends a pair that is stuck, so that T_RCD goes back only once the channel is idle
    register_write(REG_AGE_CAP, 32);
    register_write(REG_IDLE_TIMEOUT, 8);
    register_write(REG_CTRL, 1);
    wait_drain();
    register_write(REG_TIMING0, 32'h251A_0B0B);
  endtask

  task automatic run_row_conflict();
    bring_up();
    program_stream_region(3);
    idle_order_phase();
    check_rows_close();
    read_write_row_pair();

    // stale row-hit pattern swept over the gap between the conflict and the next hit
    for (int gap = 0; gap < 16; gap++) begin
      send(0, stream_line(0, 0, 1, 2, 0, gap));
      send(gap % 2, stream_line(0, 0, 1, 2, 1, gap), gap % 4);
      send(0, stream_line(0, 0, 1, 2, 0, gap), gap);
      send(0, stream_line(0, 0, 1, 2, 0, gap + 1));
      send(1, stream_line(0, 0, 1, 2, 2, gap), gap / 2);
      send(0, stream_line(0, 0, 2, 2, 0, gap));
      if (gap % 4 == 3)
        wait_drain();
    end
    wait_drain();

    // random conflicts in two banks of each channel
    for (int i = 0; i < 500; i++) begin
      int ch = $urandom_range(1);
      int bg = ($urandom_range(3) == 0) ? 3 : 1;
      send($urandom_range(1), stream_line(ch, 0, bg, 2, $urandom_range(2), $urandom_range(3)), $urandom_range(3));
    end
    wait_drain();
  endtask

  // Requests whose wait is bounded, by id
  task automatic check_wait(logic [ID_W-1:0] id, int bound, string what);
    longint waited;
    if (!model.issue_cycle.exists(int'(id))) begin
      fail($sformatf("%s id 0x%0h never issued", what, id));
      return;
    end
    waited = model.issue_cycle[int'(id)] - model.accept_cycle_of[int'(id)];
    $display("%s id 0x%0h accepted at cycle %0d, issued %0d cycles later (bound %0d)", what, id,
             model.accept_cycle_of[int'(id)], waited, bound);
    if (waited > bound)
      fail($sformatf("%s id 0x%0h accepted at cycle %0d waited %0d cycles for its column command, bound %0d", what,
                     id, model.accept_cycle_of[int'(id)], waited, bound));
  endtask

  task automatic run_starvation();
    int age_cap = 8;
    int bound = 16 * age_cap + 200;
    host_item_t victim_write;
    host_item_t forcing_write;
    host_item_t forced_read;
    host_item_t other_rank;
    host_item_t older_read;
    host_item_t row_write;
    host_item_t second_chain [3];
    bring_up();
    program_stream_region(2);

    // age cap: a write and a read in the other rank under a row-hit read stream
    register_write(REG_AGE_CAP, age_cap);
    for (int i = 0; i < 900; i++) begin
      request_queue.push_back(make_request(0, stream_line(0, 0, i % 4, 0, 0, (i / 4) % 128), 0));
      if (i == 250) begin
        victim_write = make_request(1, stream_line(0, 0, 0, 1, 0, 5), 0);
        request_queue.push_back(victim_write);
      end
      if (i == 600) begin
        other_rank = make_request(0, stream_line(0, 1, 0, 0, 0, 7), 0);
        request_queue.push_back(other_rank);
      end
    end
    wait_drain(30000);
    check_wait(victim_write.id, bound, "starvation: write under a read stream");
    check_wait(other_rank.id, bound, "starvation: read to the other rank");

    // no age cap: only the read waiting on the write can get the write out of the stream, once the
    // older read of the read-write-read chain has issued
    register_write(REG_AGE_CAP, 0);
    for (int i = 0; i < 700; i++) begin
      request_queue.push_back(make_request(0, stream_line(0, 0, i % 4, 0, 0, (i / 4) % 128), 0));
      if (i == 200) begin
        older_read = make_request(0, stream_line(0, 0, 2, 0, 0, 100), 0);
        forcing_write = make_request(1, stream_line(0, 0, 2, 0, 0, 100), 0);
        forced_read = make_request(0, stream_line(0, 0, 2, 0, 0, 100), 0);
        request_queue.push_back(older_read);
        request_queue.push_back(forcing_write);
        request_queue.push_back(forced_read);
      end

      // the same chain in bank group 0, behind a lone write that the stream holds, so the forcing write
      // is not alone in the write pool
      if (i == 450)
        send(1, stream_line(0, 0, 3, 3, 0, 9));
      if (i == 460) begin
        second_chain[0] = make_request(0, stream_line(0, 0, 0, 0, 0, 60), 0);
        second_chain[1] = make_request(1, stream_line(0, 0, 0, 0, 0, 60), 0);
        second_chain[2] = make_request(0, stream_line(0, 0, 0, 0, 0, 60), 0);
        foreach (second_chain[k])
          request_queue.push_back(second_chain[k]);
      end
    end
    wait_drain(30000);
    check_wait(forcing_write.id, 200, "starvation: write that a read waits on");
    check_wait(forced_read.id, 400, "starvation: read behind that write");
    check_wait(second_chain[1].id, 200, "starvation: write that a read waits on, behind another write");
    check_wait(second_chain[2].id, 400, "starvation: read behind that write");

    // age cap: a write to another row of a bank whose row-hit reads arrive one at a time
    register_write(REG_AGE_CAP, age_cap);
    for (int i = 0; i < 250; i++) begin
      send(0, stream_line(0, 0, 3, 3, 0, i % 128), 3);
      if (i == 20) begin
        row_write = make_request(1, stream_line(0, 0, 3, 3, 1, 9), 3);
        request_queue.push_back(row_write);
      end
    end
    wait_drain(30000);
    check_wait(row_write.id, bound, "starvation: write to another row under row-hit reads");

    // Age cap on channel 1, in rank 1. The read just ahead of the other-rank read opens its row, so that
    // one becomes an over-age row hit that waits only on the rank turnaround.
    for (int i = 0; i < 700; i++) begin
      send(0, stream_line(1, 1, i % 4, 2, 0, (i / 4) % 128));
      if (i == 150) begin
        victim_write = make_request(1, stream_line(1, 1, 1, 3, 0, 5), 0);
        request_queue.push_back(victim_write);
      end
      if (i == 398)
        send(0, stream_line(1, 0, 3, 1, 0, 6));
      if (i == 400) begin
        other_rank = make_request(0, stream_line(1, 0, 3, 1, 0, 7), 0);
        request_queue.push_back(other_rank);
      end
    end
    wait_drain(30000);
    check_wait(victim_write.id, bound, "starvation: ch1 write under a read stream");
    check_wait(other_rank.id, bound, "starvation: ch1 read to the other rank");

    // the same age cap for writes that find the write pool nearly full
    for (int ch = 0; ch < 2; ch++) begin
      crowded_write_age(ch, bound);
      crowded_bank_age(ch, bound);
    end

    // Reads go first, and T_RTW keeps a WR out while RDs go every two cycles, so with no cap a write
    // that no read waits on stays behind a row-hit stream for as long as the stream runs. Refresh is off,
    // so the stream never pauses, and the write must also wait for the reads accepted well after it.
    register_write(REG_AGE_CAP, 0);
    register_write(REG_CTRL, 0);
    for (int ch = 0; ch < 2; ch++) begin
      int stream_reads [$];
      longint last_stream_rd = 0;
      host_item_t lone_write;
      for (int i = 0; i < 300; i++) begin
        host_item_t read = make_request(0, stream_line(ch, 0, i % 4, 1, 0, (i / 4) % 128), 0);
        request_queue.push_back(read);
        if (i <= 250)
          stream_reads.push_back(int'(read.id));
        if (i == 100) begin
          lone_write = make_request(1, stream_line(ch, 0, 2, 3, 0, 9), 0);
          request_queue.push_back(lone_write);
        end
      end
      wait_drain(30000);
      foreach (stream_reads[k])
        if (model.issue_cycle.exists(stream_reads[k]) && model.issue_cycle[stream_reads[k]] > last_stream_rd)
          last_stream_rd = model.issue_cycle[stream_reads[k]];
      check_wait(lone_write.id, 2000, $sformatf("starvation: ch%0d write behind a read stream", ch));
      if (model.issue_cycle.exists(int'(lone_write.id)) && model.issue_cycle[int'(lone_write.id)] < last_stream_rd)
        fail($sformatf("starvation: ch%0d write id 0x%0h issued at %0d with no age cap, while the read stream ran until %0d",
                       ch, lone_write.id, model.issue_cycle[int'(lone_write.id)], last_stream_rd));
    end
    register_write(REG_CTRL, 1);
    register_write(REG_AGE_CAP, 32);
  endtask

  // A write allocated behind 28 older writes, so into one of the last free entries, then left alone under
  // a row-hit read stream. The first write's beats are held until all 29 are in, which keeps every later
  // beat back, and the victim's own beats are held until the others have issued. Its WR must then come
  // within the age-cap bound of its second beat, since a write waits for late beats.
  task automatic crowded_write_age(int ch, int bound);
    host_item_t blocker = make_request(1, stream_line(ch, 0, 1, 2, 1, 0), 0);
    host_item_t victim = make_request(1, stream_line(ch, 0, 0, 1, 0, 5), 0);
    int accepted = accept_count;
    int waited = 0;
    longint released;
    longint waited_for_write;

    blocker.hold_beats = 1;
    victim.hold_beats = 1;
    beats_held = 1;
    request_queue.push_back(blocker);
    for (int i = 1; i < 28; i++)
      send(1, stream_line(ch, 0, i % 4, 2, 1, i));
    request_queue.push_back(victim);
    wait_accepted(accepted + 29);
    wait_cycles(10);

    // the other 28 writes go out with no read in the way
    beat_queue[0].hold = 0;
    while (model.pending_writes(ch) > 1 && waited < 2000) begin
      @(posedge mclk);
      waited++;
    end
    if (model.pending_writes(ch) != 1)
      fail($sformatf("starvation: ch%0d %0d writes pending ahead of the crowded write", ch, model.pending_writes(ch)));

    for (int i = 0; i < 700; i++)
      send(0, stream_line(ch, 0, i % 4, 0, 0, (i / 4) % 128));
    wait_accepted(accept_count + 100);
    beats_held = 0;
    while (beat_queue.size() > 0)
      @(posedge mclk);
    released = last_beat_cycle;
    wait_drain(30000);

    if (!model.issue_cycle.exists(int'(victim.id))) begin
      fail($sformatf("starvation: ch%0d crowded write id 0x%0h never issued", ch, victim.id));
      return;
    end
    waited_for_write = model.issue_cycle[int'(victim.id)] - released;
    $display("starvation: ch%0d crowded write id 0x%0h issued %0d cycles after its second beat (bound %0d)", ch,
             victim.id, waited_for_write, bound);
    if (waited_for_write > bound)
      fail($sformatf("starvation: ch%0d crowded write id 0x%0h waited %0d cycles after its second beat, bound %0d", ch,
                     victim.id, waited_for_write, bound));
  endtask

  // An over-age row miss and a younger over-age row hit of one bank, both writes, allocated behind 27
  // older writes so that the pool is nearly full. The bank serves its open row first, so the row hit's
  // WR goes before the miss. All 29 writes are held by the first one's beats until they are in, and the
  // row hit's own beats are held until the 27 older ones have issued. A long T_WR from the last of those,
  // to the same bank, keeps the miss's PRE back meanwhile, so the miss is the oldest forcing write when
  // the row hit becomes schedulable.
  task automatic crowded_bank_age(int ch, int bound);
    host_item_t blocker = make_request(1, stream_line(ch, 1, 0, 2, 0, 0), 0);
    host_item_t miss = make_request(1, stream_line(ch, 0, 1, 1, 1, 30), 0);
    host_item_t hit = make_request(1, stream_line(ch, 0, 1, 1, 0, 31), 0);
    int accepted = accept_count;
    int waited = 0;
    longint released;
    longint waited_for_write;

    // no refresh, whose PRE all would turn the row hit into a miss
    register_write(REG_CTRL, 0);
    register_write(REG_TIMING3, {6'd0, 10'd280, 10'd0, 6'd50});
    blocker.hold_beats = 1;
    hit.hold_beats = 1;
    beats_held = 1;
    request_queue.push_back(blocker);
    for (int i = 1; i < 27; i++)
      if (i < 24)
        send(1, stream_line(ch, 1, i % 4, 2, 0, i));
      else
        send(1, stream_line(ch, 0, 1, 1, 0, i));
    request_queue.push_back(miss);
    request_queue.push_back(hit);
    wait_accepted(accepted + 29);
    wait_cycles(16 * int'(timing_config.age_cap) + 20);

    beat_queue[0].hold = 0;
    while (model.pending_writes(ch) > 2 && waited < 2000) begin
      @(posedge mclk);
      waited++;
    end
    if (model.outstanding.exists(int'(miss.id)) == 0)
      fail($sformatf("starvation: ch%0d row miss id 0x%0h issued ahead of the older writes to its bank", ch, miss.id));
    beats_held = 0;
    while (beat_queue.size() > 0)
      @(posedge mclk);
    released = last_beat_cycle;
    wait_drain();
    register_write(REG_TIMING3, 32'h0118_0016);
    register_write(REG_CTRL, 1);

    if (!model.issue_cycle.exists(int'(hit.id)) || !model.issue_cycle.exists(int'(miss.id))) begin
      fail($sformatf("starvation: ch%0d crowded bank writes never issued", ch));
      return;
    end
    waited_for_write = model.issue_cycle[int'(hit.id)] - released;
    $display("starvation: ch%0d crowded row hit id 0x%0h issued %0d cycles after its second beat, row miss id 0x%0h %0d cycles after it",
             ch, hit.id, waited_for_write, miss.id, model.issue_cycle[int'(miss.id)] - model.issue_cycle[int'(hit.id)]);
    if (waited_for_write > bound)
      fail($sformatf("starvation: ch%0d crowded row hit id 0x%0h waited %0d cycles after its second beat, bound %0d",
                     ch, hit.id, waited_for_write, bound));
    if (model.issue_cycle[int'(miss.id)] < model.issue_cycle[int'(hit.id)])
      fail($sformatf("starvation: ch%0d over-age row miss id 0x%0h went before the over-age row hit id 0x%0h of its bank",
                     ch, miss.id, hit.id));
  endtask

  task automatic run_drain_refresh();
    int high = 12;
    int low = 4;
    longint high_cycle = -1;
    int writes_at_high = 0;
    bit drained = 0;
    int refs_before [2][RANKS];
    bring_up(0);
    program_stream_region(2);
    refresh_hold_phase();

    // write drain marks under a read stream
    register_write(REG_AGE_CAP, 0);
    register_write(REG_WRITE_MARKS, (low << 8) | high);
    for (int i = 0; i < 900; i++) begin
      send(0, stream_line(0, 0, i % 4, 0, 0, (i / 4) % 128));
      if (i == 200)
        for (int w = 0; w < high + 2; w++)
          send(1, stream_line(0, 0, w % 4, 1 + w % 3, 0, w));
    end
    while (request_queue.size() > 0) begin
      int pending = model.pending_writes(0);
      @(posedge mclk);
      if (high_cycle < 0 && pending >= high) begin
        high_cycle = cycle;
        writes_at_high = write_count[0];
      end
      if (high_cycle >= 0 && !drained && pending <= low) begin
        drained = 1;
        $display("drain_refresh: write pool reached %0d at cycle %0d and drained to %0d by cycle %0d", high,
                 high_cycle, low, cycle);
      end
      if (high_cycle >= 0 && !drained && cycle > high_cycle + 400) begin
        fail($sformatf("drain_refresh: write pool at the high mark from cycle %0d did not drain to %0d, %0d writes pending and %0d WRs issued by cycle %0d (last write beat taken at cycle %0d, %0d beats not yet sent)",
                       high_cycle, low, pending, write_count[0] - writes_at_high, cycle, last_beat_cycle,
                       beat_queue.size()));
        drained = 1;
      end
    end
    if (high_cycle < 0)
      $display("drain_refresh: note, the write pool never reached the high mark");
    wait_drain();
    register_write(REG_WRITE_MARKS, (8 << 8) | 24);
    register_write(REG_AGE_CAP, 32);

    // refresh under load with a short interval
    register_write(REG_TIMING4, 1000);
    for (int ch = 0; ch < 2; ch++)
      for (int r = 0; r < RANKS; r++)
        refs_before[ch][r] = ref_count[ch][r];
    for (int i = 0; i < 1500; i++)
      send($urandom_range(1), stream_line($urandom_range(1), $urandom_range(1), $urandom_range(3),
                                          $urandom_range(3), $urandom_range(1), $urandom_range(7)),
           $urandom_range(2));
    wait_drain(30000);
    for (int ch = 0; ch < 2; ch++)
      for (int r = 0; r < RANKS; r++) begin
        $display("drain_refresh: ch%0d rank %0d got %0d REFs under load", ch, r, ref_count[ch][r] - refs_before[ch][r]);
        if (ref_count[ch][r] - refs_before[ch][r] < 2)
          fail($sformatf("drain_refresh: ch%0d rank %0d got too few REFs", ch, r));
      end

    // no REF while refresh is switched off
    register_write(REG_CTRL, 0);
    random_traffic(500, 50);
    wait_drain(30000);
    register_write(REG_CTRL, 1);

    // idle rows close after a short timeout
    register_write(REG_IDLE_TIMEOUT, 4);
    for (int i = 0; i < 40; i++)
      send(i % 3 == 0, stream_line(i % 2, (i / 2) % 2, (i / 4) % 4, i % 4, 0, i));
    wait_drain();
    check_rows_close();

    // Row-hit reads to the rank being refreshed keep arriving, so some request is in its compare stage
    // when the PRE all and the REF go out
    register_write(REG_TIMING3, {6'd0, 10'd40, 10'd0, 6'd22});
    register_write(REG_TIMING4, 200);
    for (int ch = 0; ch < 2; ch++)
      for (int r = 0; r < RANKS; r++)
        for (int i = 0; i < 450; i++)
          send(0, stream_line(ch, r, i % 4, i % 3, 0, (i / 4) % 128), $urandom_range(2));
    wait_drain(30000);
    register_write(REG_TIMING4, 6240);
    register_write(REG_TIMING3, 32'h0118_0016);
  endtask

  // Row-hit writes, then row-hit reads, to one rank of each channel across that rank's refresh due point.
  // The counters take T_REFI at their start-up PRE all, so it is programmed before training ends.
  task automatic refresh_hold_phase();
    int interval = 600;
    longint due;
    register_write(REG_TIMING3, {6'd0, 10'd100, 10'd0, 6'd22});
    register_write(REG_TIMING4, interval);
    dfi_init_complete = 2'b11;
    wait_start_up();
    for (int ch = 0; ch < 2; ch++)
      for (int r = 0; r < RANKS; r++) begin
        if (startup_prea[ch][r] < 0)
          fail($sformatf("drain_refresh: ch%0d rank %0d has no start-up PRE all", ch, r));
        refresh_due[ch][r] = startup_prea[ch][r] + interval + REFRESH_DUE_DELAY;
        hold_exact[ch][r] = 0;
      end
    $display("drain_refresh: start-up PRE alls at %0d and %0d on ch0, %0d and %0d on ch1, T_REFI %0d",
             startup_prea[0][0], startup_prea[0][1], startup_prea[1][0], startup_prea[1][1], interval);
    hold_check = 1;

    for (int step = 0; step < 4; step++) begin
      bit write = step < 2;
      int rank = step % 2;
      int count = write ? 70 : 130;
      due = startup_prea[0][rank] + (step + 1) * interval;
      while (cycle < due - 130)
        @(posedge mclk);
      for (int i = 0; i < count; i++) begin
        send(write, stream_line(0, rank, i % 4, 0, 0, (i / 4) % 128));
        send(write, stream_line(1, 1 - rank, i % 4, 0, 0, (i / 4) % 128));
      end
      wait_drain(3000);
      for (int ch = 0; ch < 2; ch++) begin
        int target = (ch == 0) ? rank : 1 - rank;
        if (hold_exact[ch][target] == 0)
          fail($sformatf("drain_refresh: ch%0d rank %0d refresh under row-hit %s never met a bank rule", ch, target,
                         write ? "writes" : "reads"));
        hold_exact[ch][target] = 0;
      end
    end

    // Row-hit writes to every bank of the rank, all becoming schedulable after the due point. A long
    // T_RAS from an ACT just before it keeps the rows open until the last of them is in.
    register_write(REG_IDLE_TIMEOUT, 0);
    register_write(REG_TIMING0, {8'd37, 8'd120, 8'd11, 8'd11});
    for (int step = 4; step < 6; step++) begin
      int rank = step % 2;
      due = startup_prea[0][rank] + (step + 1) * interval;
      while (cycle < due - 150)
        @(posedge mclk);
      for (int b = 1; b < 16; b++) begin
        send(0, stream_line(0, rank, b / 4, b % 4, 0, b));
        send(0, stream_line(1, 1 - rank, b / 4, b % 4, 0, b));
      end
      while (cycle < due - 30)
        @(posedge mclk);
      send(0, stream_line(0, rank, 0, 0, 0, 0));
      send(0, stream_line(1, 1 - rank, 0, 0, 0, 0));
      for (int b = 0; b < 16; b++) begin
        host_item_t first = make_request(1, stream_line(0, rank, b / 4, b % 4, 0, 20 + b), 0);
        first.hold_beats = b == 0;
        request_queue.push_back(first);
        send(1, stream_line(1, 1 - rank, b / 4, b % 4, 0, 20 + b));
      end
      beats_held = 1;
      while (cycle < due + REFRESH_DUE_DELAY)
        @(posedge mclk);
      beats_held = 0;
      wait_drain(3000);
      for (int ch = 0; ch < 2; ch++) begin
        int target = (ch == 0) ? rank : 1 - rank;
        if (hold_exact[ch][target] == 0)
          fail($sformatf("drain_refresh: ch%0d rank %0d refresh after row-hit writes to every bank never met a bank rule",
                         ch, target));
        hold_exact[ch][target] = 0;
      end
    end
    register_write(REG_TIMING0, 32'h251A_0B0B);
    register_write(REG_IDLE_TIMEOUT, 8);

    hold_check = 0;
    register_write(REG_TIMING4, 6240);
    register_write(REG_TIMING3, 32'h0118_0016);
  endtask

  task automatic check_unmapped_status(logic [LINE_W-1:0] line, host_item_t item);
    register_expect(REG_STATUS, 32'h4, 32'h4);
    register_expect(REG_UNMAPPED_ADDR_LO, line[31:0], 32'hFFFF_FFFF);
    register_expect(REG_UNMAPPED_ADDR_HI, {24'b0, line[39:32]}, 32'hFFFF_FFFF);
    register_expect(REG_UNMAPPED_TAG, {5'b0, item.write, item.qos, item.source, item.id}, 32'hFFFF_FFFF);
  endtask

  task automatic run_unmapped();
    logic [LINE_W-1:0] nowhere = {28'h0000_123, 12'h456};
    logic [LINE_W-1:0] nowhere_high = {28'hFF0_0001, 12'h0AB};
    logic [LINE_W-1:0] mapped = 40'h0;
    int edge_stripes [6] = '{3, 4, 5, 6, 8, 9};
    host_item_t first;
    host_item_t second;
    host_item_t third;
    bring_up();
    program_stream_region(1);
    mapped = stream_line(0, 0, 1, 1, 0, 3);
    register_expect(REG_STATUS, 32'h0, 32'h4);

    // alone: a read, then a write whose beats must be dropped, then mapped traffic
    first = make_request(0, nowhere, 0);
    second = make_request(1, nowhere_high, 3);
    request_queue.push_back(first);
    request_queue.push_back(second);
    send(1, mapped, 2);
    send(0, mapped, 0);
    wait_drain();
    check_unmapped_status(nowhere, first);

    // clear, and the next one is captured
    register_write(REG_STATUS, 32'h4);
    register_expect(REG_STATUS, 32'h0, 32'h4);
    third = make_request(1, nowhere_high, 0);
    request_queue.push_back(third);
    wait_drain();
    check_unmapped_status(nowhere_high, third);

    // stripes on and just outside a fixed region, and a disabled region
    program_region(1, make_region(0, 1, 0, 4'b0110, 4, 5));
    begin
      region_config_t disabled = make_region(0, 0, 0, 4'b0000, 8, 9);
      disabled.enable = 1'b0;
      program_region(2, disabled);
    end
    foreach (edge_stripes[i])
      for (int k = 0; k < 3; k++)
        send($urandom_range(1), {28'(edge_stripes[i]), 12'($urandom())}, $urandom_range(2));
    wait_drain();

    // under a read stream on channel 0, error tags must find free tag slots
    for (int i = 0; i < 500; i++) begin
      send(0, stream_line(0, 0, i % 4, 0, 0, (i / 4) % 128));
      if (i % 7 == 3)
        send($urandom_range(1), {28'h0000_200 + 28'(i), 12'(i)});
      if (i % 50 == 25)
        send(1, stream_line(0, 0, 3, 3, 0, i % 128));
      if (i == 250)
        for (int k = 0; k < 12; k++)
          send(k % 2, {28'h0000_300 + 28'(k), 12'(k)});
    end
    wait_drain(20000);
    $display("unmapped: %0d error tags checked", model.error_tags);
  endtask

  task automatic run_registers();
    bring_up();
    wait_cycles(20);

    // reset values
    register_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
    register_expect(REG_CTRL, 32'h1, 32'hFFFF_FFFF);
    register_expect(REG_STATUS, 32'h1B, 32'hFFFF_FFFF);
    register_expect(REG_TIMING0, 32'h251A_0B0B, 32'hFFFF_FFFF);
    register_expect(REG_TIMING1, 32'h0342_1142, 32'hFFFF_FFFF);
    register_expect(REG_TIMING2, 32'h0606_100C, 32'hFFFF_FFFF);
    register_expect(REG_TIMING3, 32'h0118_0016, 32'hFFFF_FFFF);
    register_expect(REG_TIMING4, 32'h0000_1860, 32'hFFFF_FFFF);
    register_expect(REG_WRITE_MARKS, 32'h0000_0818, 32'hFFFF_FFFF);
    register_expect(REG_AGE_CAP, 32'h20, 32'hFFFF_FFFF);
    register_expect(REG_IDLE_TIMEOUT, 32'h8, 32'hFFFF_FFFF);
    for (int r = 0; r < REGIONS; r++)
      for (int k = 0; k < 3; k++)
        register_expect(REG_REGION + 16'(16 * r + 4 * k), 32'h0, 32'hFFFF_FFFF);

    // read-only and unlisted addresses
    register_write(REG_ID, 32'h0);
    register_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
    begin
      logic [15:0] nothing [11] = '{16'h005, 16'h018, 16'h01C, 16'h034, 16'h04C, 16'h0FC, 16'h102, 16'h10C, 16'h180,
                                     16'h200, 16'hFFFC};
      foreach (nothing[i]) begin
        register_write(nothing[i], 32'hFFFF_FFFF);
        register_expect(nothing[i], 32'h0, 32'hFFFF_FFFF);
      end
    end
    register_write(REG_STATUS, 32'hFFFF_FFFB);
    register_expect(REG_STATUS, 32'h1B, 32'hFFFF_FFFF);

    // every writable field, then back to reset values
    begin
      logic [15:0] address [9] = '{REG_CTRL, REG_TIMING0, REG_TIMING1, REG_TIMING2, REG_TIMING3, REG_TIMING4,
                                    REG_WRITE_MARKS, REG_AGE_CAP, REG_IDLE_TIMEOUT};
      logic [31:0] mask [9] = '{32'h1, 32'h7F7F_3F3F, 32'h0FFF_3FFF, 32'h1F1F_1F1F, 32'h03FF_003F, 32'h3FFF,
                                 32'h3F3F, 32'hFF, 32'hFF};
      logic [31:0] reset_value [9] = '{32'h1, 32'h251A_0B0B, 32'h0342_1142, 32'h0606_100C, 32'h0118_0016,
                                        32'h1860, 32'h0818, 32'h20, 32'h8};
      foreach (address[i]) begin
        register_write(address[i], 32'hFFFF_FFFF);
        register_expect(address[i], mask[i], 32'hFFFF_FFFF);
        register_write(address[i], 32'h5A5A_A5A5);
        register_expect(address[i], 32'h5A5A_A5A5 & mask[i], 32'hFFFF_FFFF);
        register_write(address[i], reset_value[i]);
      end
    end
    for (int r = 0; r < REGIONS; r++) begin
      register_write(REG_REGION + 16'(16 * r), 32'hFFFF_FFFF);
      register_write(REG_REGION + 16'(16 * r + 4), 32'hA5A5_A5A5);
      register_write(REG_REGION + 16'(16 * r + 8), 32'hFFFF_FFFE);
      register_expect(REG_REGION + 16'(16 * r), 32'h0FFF_FFFF, 32'hFFFF_FFFF);
      register_expect(REG_REGION + 16'(16 * r + 4), 32'h05A5_A5A5, 32'hFFFF_FFFF);
      register_expect(REG_REGION + 16'(16 * r + 8), 32'hFE, 32'hFFFF_FFFF);
      for (int k = 0; k < 3; k++)
        register_write(REG_REGION + 16'(16 * r + 4 * k), 32'h0);
    end

    // traffic under slower programmed timings, with register traffic alongside
    register_write(REG_TIMING0, {8'd44, 8'd30, 8'd13, 8'd14});
    register_write(REG_TIMING1, {4'd0, 4'd4, 4'd5, 4'd3, 2'b0, 6'd20, 4'd5, 4'd3});
    register_write(REG_TIMING2, {8'd7, 8'd7, 8'd17, 8'd13});
    register_write(REG_TIMING3, {6'd0, 10'd300, 10'd0, 6'd24});
    register_write(REG_TIMING4, 1500);
    program_stream_region(2, 4'b1001);
    for (int i = 0; i < 700; i++)
      send($urandom_range(1), stream_line($urandom_range(1), $urandom_range(1), $urandom_range(3),
                                          $urandom_range(3), $urandom_range(1), $urandom_range(15)),
           $urandom_range(3));
    fork
      wait_drain(30000);
      begin
        repeat (3) begin
          register_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
          register_expect(REG_STATUS, 32'h3, 32'h7);
          register_expect(REG_TIMING0, {8'd44, 8'd30, 8'd13, 8'd14}, 32'hFFFF_FFFF);
          register_write(REG_AGE_CAP, 12);
          register_expect(REG_AGE_CAP, 12, 32'hFFFF_FFFF);
          register_write(REG_IDLE_TIMEOUT, 3);
          register_expect(REG_IDLE_TIMEOUT, 3, 32'hFFFF_FFFF);
          register_write(REG_WRITE_MARKS, (6 << 8) | 16);
          register_expect(REG_WRITE_MARKS, (6 << 8) | 16, 32'hFFFF_FFFF);
          register_write(REG_CTRL, 0);
          register_expect(REG_CTRL, 0, 32'hFFFF_FFFF);
          register_write(REG_CTRL, 1);
          register_write(REG_REGION + 16'h070, 32'h0FF_FFF0);
          register_write(REG_REGION + 16'h074, 32'h0FF_FFF1);
          register_write(REG_REGION + 16'h078, 32'h9);
          register_expect(REG_REGION + 16'h078, 32'h9, 32'hFFFF_FFFF);
          register_write(REG_REGION + 16'h078, 32'h0);
          register_write(REG_AGE_CAP, 32);
          register_write(REG_IDLE_TIMEOUT, 8);
          register_write(REG_WRITE_MARKS, 32'h0818);
        end
      end
    join
    wait_drain(30000);
    register_expect(REG_STATUS, 32'h1B, 32'hFFFF_FFFF);

    // short timings, where the two-cycle column spacing binds
    register_write(REG_TIMING0, {8'd12, 8'd8, 8'd4, 8'd4});
    register_write(REG_TIMING2, {8'd2, 8'd2, 8'd3, 8'd2});
    register_write(REG_TIMING3, {6'd0, 10'd30, 10'd0, 6'd4});
    register_write(REG_TIMING4, 300);
    short_turnaround_phase(1);

    // The timers load T - 2 with a floor at 0. Without the floor a setting of 0 or 1 would wrap and
    // hold the next column command or ACT for many cycles.
    short_turnaround_phase(0);
  endtask

  // T_RTR, T_CCD_S and T_RRD_S below two cycles, under traffic on both ranks and for lone requests
  task automatic short_turnaround_phase(int turnaround);
    logic [31:0] timing1 = {4'd0, 4'(turnaround), 4'd2, 4'(turnaround), 2'b0, 6'd6, 4'd2, 4'(turnaround)};
    int pairs = 0;
    int checked_before;
    register_write(REG_TIMING1, timing1);
    register_expect(REG_TIMING1, timing1, 32'hFFFF_FFFF);
    program_stream_region(2, 4'b1001);

    // traffic
    for (int ch = 0; ch < 2; ch++) begin
      closest_columns[ch] = 1000;
      rank_switches_at_two[ch] = 0;
      group_switches_at_two[ch] = 0;
      acts_at_one[ch] = 0;
    end
    spacing_survey = 1;
    for (int i = 0; i < 500; i++)
      send($urandom_range(1), stream_line($urandom_range(1), $urandom_range(1), $urandom_range(3),
                                          $urandom_range(3), $urandom_range(1), $urandom_range(15)),
           ($urandom_range(3) == 0) ? 1 : 0);
    wait_drain(30000);
    spacing_survey = 0;
    for (int ch = 0; ch < 2; ch++) begin
      $display("registers: turnaround %0d, ch%0d columns at least %0d apart, %0d rank and %0d bank-group switches at 2 cycles, %0d ACT pairs at 1 cycle",
               turnaround, ch, closest_columns[ch], rank_switches_at_two[ch], group_switches_at_two[ch],
               acts_at_one[ch]);
      if (closest_columns[ch] < 2)
        fail($sformatf("registers: ch%0d column commands %0d cycles apart", ch, closest_columns[ch]));

      // a setting that the traffic never reached would pass unseen
      if (rank_switches_at_two[ch] == 0 || group_switches_at_two[ch] == 0 || acts_at_one[ch] == 0)
        fail($sformatf("registers: turnaround %0d not reached on ch%0d, %0d rank and %0d bank-group switches at 2 cycles, %0d ACT pairs at 1 cycle",
                       turnaround, ch, rank_switches_at_two[ch], group_switches_at_two[ch], acts_at_one[ch]));
    end

    // lone requests, once every bank has closed
    check_rows_close();
    register_write(REG_CTRL, 0);
    register_write(REG_IDLE_TIMEOUT, 0);
    program_stream_region(8);
    checked_before = exact_checked;
    exact_timing = 1;
    for (int ch = 0; ch < 2; ch++) begin
      act_pair(ch, 17, 21, turnaround);
      act_pair(ch, 1, 5, turnaround);
      for (int delay = 0; delay < 3; delay++) begin
        column_pair(ch, 1, 17, delay);
        column_pair(ch, 21, 5, delay);
        column_pair(ch, 1, 5, delay);
        pairs += 3;
      end
    end
    exact_timing = 0;
    $display("registers: turnaround %0d, %0d read pairs on open rows and %0d commands of lone requests checked",
             turnaround, pairs, exact_checked - checked_before);
    register_write(REG_IDLE_TIMEOUT, 8);
    register_write(REG_CTRL, 1);
  endtask

  // Two reads to open rows, the second offered delay cycles after the first is accepted. Each RD goes at its
  // E6 unless the column spacing of the two banks holds the second later.
  task automatic column_pair(int ch, int first_bank, int second_bank, int delay);
    host_item_t first = make_request(0, bank_line(ch, first_bank, 4, 60 + delay), 0);
    host_item_t second = make_request(0, bank_line(ch, second_bank, 4, 70 + delay), delay);
    int spacing = timing_config.t_ccd_l;
    longint first_expected;
    longint second_expected;
    if (first_bank / 16 != second_bank / 16)
      spacing = timing_config.t_rtr;
    else if (first_bank / 4 != second_bank / 4)
      spacing = timing_config.t_ccd_s;
    if (spacing < 2)
      spacing = 2;
    request_queue.push_back(first);
    request_queue.push_back(second);
    wait_drain();
    first_expected = model.accept_cycle_of[int'(first.id)] + 7;
    second_expected = model.accept_cycle_of[int'(second.id)] + 7;
    if (first_expected + spacing > second_expected)
      second_expected = first_expected + spacing;
    if (column_cycle[ch][first_bank] != first_expected || column_cycle[ch][second_bank] != second_expected)
      fail($sformatf("registers: ch%0d RDs to banks %0d and %0d registered at %0d and %0d, expected %0d and %0d", ch,
                     first_bank, second_bank, column_cycle[ch][first_bank] - 1, column_cycle[ch][second_bank] - 1,
                     first_expected - 1, second_expected - 1));
  endtask

  task automatic random_traffic(int count, int percent_writes);
    for (int i = 0; i < count; i++)
      send($urandom_range(99) < percent_writes,
           stream_line($urandom_range(1), $urandom_range(1), $urandom_range(3), $urandom_range(3),
                       $urandom_range(1), $urandom_range(7)),
           $urandom_range(2));
  endtask

  bit side_done = 0;

  task automatic run_reset_mclk();
    logic [31:0] in_flight_value;
    logic [31:0] pending_value;
    realtime request_time;
    bring_up();
    program_stream_region(2);
    register_write(REG_REGION + 16'h010, 32'h40);
    beat_gap_percent = 40;

    // writes and reads in flight, then a register read whose request has crossed when the reset falls
    random_traffic(400, 60);
    wait_accepted(150);
    begin
      int waited = 0;
      while (beat_queue.size() % 2 == 0 && waited < 2000) begin
        @(posedge mclk);
        waited++;
      end
    end
    beats_paused = 1;
    $display("reset_mclk: %s", beat_queue.size() % 2 ? "a write line is cut after its first beat"
                                                     : "note, no write line could be cut");
    side_done = 0;
    fork
      begin
        register_read(REG_REGION + 16'h010, in_flight_value);
        side_done = 1;
      end
    join_none
    @(posedge reg_req);
    request_time = $realtime;
    #(14.0);
    @(posedge mclk);
    #(period_ns * 0.37);
    $display("reset_mclk: reg_req rose at %0.2f ns, mclk_rst_n falls at %0.2f ns (cycle %0d) with %0d requests outstanding, %0d beats queued",
             request_time, $realtime, cycle, model.outstanding_count(), beat_queue.size());
    mclk_rst_n = 1'b0;
    model.reset_begin();
    timing_config = reset_config();
    beats_paused = 0;
    #(60.0);
    $display("reset_mclk: mclk_rst_n rises at %0.2f ns (cycle %0d), register read %s", $realtime, cycle,
             side_done ? "already acknowledged" : "still waiting");
    model.reset_end();
    mclk_rst_n = 1'b1;

    // the first request after the reset goes at the first edge with ready high; no region is programmed yet
    send(1, {28'h0000_777, 12'h001});
    send(0, stream_line(0, 0, 0, 0, 0, 0));
    wait (side_done);
    $display("reset_mclk: register read in flight acknowledged at cycle %0d with 0x%08h", register_ack_time,
             in_flight_value);
    if (in_flight_value !== 32'h40)
      fail($sformatf("reset_mclk: register read in flight at the reset returned 0x%08h, expected 0x40",
                     in_flight_value));
    wait_drain();
    $display("reset_mclk: ready first high at cycle %0d, first request accepted at cycle %0d", first_ready_after_reset,
             first_accept_after_reset);
    if (first_accept_after_reset != first_ready_after_reset || first_accept_after_reset < 0)
      fail("reset_mclk: the first request after the reset was not taken at the first edge with ready high");

    // a register access made during a reset waits for its end and sees reset values
    register_write(REG_REGION + 16'h010, 32'h40);
    @(posedge mclk);
    #(period_ns * 0.61);
    mclk_rst_n = 1'b0;
    model.reset_begin();
    timing_config = reset_config();
    #(25.0);
    side_done = 0;
    fork
      begin
        register_read(REG_REGION + 16'h010, pending_value);
        side_done = 1;
      end
    join_none
    #(80.0);
    if (side_done)
      fail("reset_mclk: register access acknowledged while mclk_rst_n was low");
    model.reset_end();
    mclk_rst_n = 1'b1;
    wait (side_done);
    if (pending_value !== 32'h0)
      fail($sformatf("reset_mclk: register read made during the reset returned 0x%08h, expected 0", pending_value));

    // Traffic again, including reads of lines written before the reset. T_RFC and T_REFI are set
    // before the start-up PRE alls, which load the refresh counters.
    program_stream_region(2);
    register_write(REG_TIMING3, {6'd0, 10'd440, 10'd0, 6'd22});
    register_write(REG_TIMING4, 2000);
    random_traffic(300, 50);
    wait_drain();
    if (model.unmapped_queue.size() != 0)
      fail("reset_mclk: error tags still owed");
    reset_after_refresh();

    // idle reset pulses edge by edge, in use and then in test mode
    reset_pulse_edges(0);
    @(negedge mclk);
    test_mode = 1'b1;
    reset_pulse_edges(1);
    @(negedge mclk);
    test_mode = 1'b0;
  endtask

  // A short mclk reset right after a REF. The DRAM is not reset and still counts the 440-cycle T_RFC of
  // that REF, while the register returns to 280, so the monitor holds the rank to the older value.
  task automatic reset_after_refresh();
    int waited = 0;
    bit refresh_seen = 0;
    longint ref_cycle;

    // REF to rank 0 of channel 0 on the pins, registered at the edge before
    while (!refresh_seen && waited < int'(timing_config.t_refi) + 1500) begin
      @(negedge mclk);
      waited++;
      refresh_seen = dfi_cs_n[0] === 2'b10 && dfi_act_n[0] === 1'b1 && dfi_address[0] === 18'h04000;
    end
    if (!refresh_seen) begin
      fail($sformatf("reset_mclk: no REF to ch0 rank 0 within %0d cycles", waited));
      return;
    end
    ref_cycle = cycle;
    mclk_rst_n = 1'b0;
    model.reset_begin();
    timing_config = reset_config();
    repeat (2) @(negedge mclk);
    model.reset_end();
    mclk_rst_n = 1'b1;

    // requests to every rank wait for the start-up PRE alls
    program_stream_region(2);
    for (int ch = 0; ch < 2; ch++)
      for (int r = 0; r < RANKS; r++) begin
        send(1, stream_line(ch, r, 2, 1, 0, 40 + r));
        send(0, stream_line(ch, r, 2, 1, 0, 40 + r));
        send(0, stream_line(ch, r, 3, 0, 1, 7));
      end
    wait_start_up();
    $display("reset_mclk: REF to ch0 rank 0 at cycle %0d, mclk_rst_n low for two cycles, start-up PRE alls %0d and %0d cycles after the REF",
             ref_cycle - 1, release_edge + startup_edge[0][0] - ref_cycle, release_edge + startup_edge[0][1] - ref_cycle);
    wait_drain();
  endtask

  // An mclk reset with nothing in flight. In test mode the pin bypasses the synchronizer and the two
  // plain flops, so the readies fall one edge sooner and rise four edges sooner than in use.
  task automatic reset_pulse_edges(bit bypass);
    string mode = bypass ? "test mode" : "in use";
    int low_from = bypass ? 1 : 2;
    int high_at = bypass ? 1 : 5;
    int accepted;
    host_item_t probe = make_request(0, {28'h0000_555, 12'h0C3}, 0);

    @(negedge mclk);
    mclk_rst_n = 1'b0;
    model.reset_begin();
    timing_config = reset_config();
    for (int k = 1; k <= 6; k++) begin
      @(posedge mclk);
      #(period_ns * 0.1);
      if (host_req_ready !== 1'(k < low_from) || host_wd_ready !== 1'(k < low_from))
        fail($sformatf("reset_mclk, %s: readies %b%b at edge %0d after mclk_rst_n fell, expected low from edge %0d",
                       mode, host_req_ready, host_wd_ready, k, low_from));
      if (k >= low_from && (dfi_cs_n[0] !== 2'b11 || dfi_cs_n[1] !== 2'b11 || dp_tag_valid[0] || dp_tag_valid[1]))
        fail($sformatf("reset_mclk, %s: DFI or tag output active at edge %0d of the reset", mode, k));
    end

    // no region survives the reset, so the probe read leaves as an error tag
    @(negedge mclk);
    model.reset_end();
    mclk_rst_n = 1'b1;
    accepted = accept_count;
    request_queue.push_back(probe);
    for (int k = 1; k <= high_at + 1; k++) begin
      @(posedge mclk);
      #(period_ns * 0.1);
      if (k <= high_at && host_req_ready !== 1'(k == high_at))
        fail($sformatf("reset_mclk, %s: host_req_ready %b at edge %0d after mclk_rst_n rose, expected to rise at edge %0d",
                       mode, host_req_ready, k, high_at));
    end
    if (accept_count != accepted + 1)
      fail($sformatf("reset_mclk, %s: the probe read was not taken at edge %0d after the release", mode, high_at + 1));
    wait_drain();
    $display("reset_mclk, %s: readies low from edge %0d of the reset, high again at edge %0d after it", mode, low_from,
             high_at);
  endtask

  task automatic run_reset_cfg();
    logic [31:0] value;
    int commands_before;
    bring_up(0);
    program_stream_region(2);
    register_expect(REG_STATUS, 32'h0, 32'h3);

    // requests wait while both channels are untrained
    random_traffic(30, 50);
    wait_cycles(START_WAIT + 150);
    if (command_count[0] != 0 || command_count[1] != 0)
      fail("reset_cfg: commands issued before dfi init_complete");
    dfi_init_complete[0] = 1'b1;
    wait_cycles(400);
    register_expect(REG_STATUS, 32'h1, 32'h3);
    if (command_count[1] != 0)
      fail("reset_cfg: channel 1 issued before its init_complete");
    dfi_init_complete[1] = 1'b1;
    wait_drain();
    register_expect(REG_STATUS, 32'h3, 32'h3);

    // cfg reset with a register write in progress and traffic running
    random_traffic(500, 50);
    wait_accepted(accept_count + 100);
    commands_before = command_count[0] + command_count[1];
    fork
      register_write(REG_IDLE_TIMEOUT, 5);
      begin
        @(posedge reg_req);
        #(15.3);
        cfg_rst_n = 1'b0;
        #(47.9);
        cfg_rst_n = 1'b1;
      end
    join
    if (!register_aborted)
      $display("reset_cfg: the register write finished before the reset");
    register_read(REG_IDLE_TIMEOUT, value);
    if (value !== 32'h5 && value !== 32'h8)
      fail($sformatf("reset_cfg: IDLE_TIMEOUT reads 0x%0h after the cfg reset, expected 8 or 5", value));
    timing_config.idle_timeout = value[7:0];
    idle_restart = cycle;
    if (command_count[0] + command_count[1] == commands_before)
      fail("reset_cfg: mclk traffic stopped during the cfg reset");
    register_write(REG_IDLE_TIMEOUT, 6);
    register_expect(REG_IDLE_TIMEOUT, 6, 32'hFFFF_FFFF);
    wait_drain();

    // a read held across a cfg_clk reset, in use and then in test mode
    held_request_reset(0);
    @(negedge cfg_clk);
    test_mode = 1'b1;
    held_request_reset(1);
    @(negedge cfg_clk);
    test_mode = 1'b0;
    register_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
  endtask

  // A read of ID whose reg_req stays high through a cfg_clk reset. The mclk side has already answered,
  // so reg_ack returns at the first edge after the cfg_clk side leaves reset. In test mode the pin
  // bypasses the synchronizer and the two plain flops, so both counts start from the pin itself.
  task automatic held_request_reset(bit bypass);
    string mode = bypass ? "test mode" : "in use";
    int low_from = bypass ? 1 : 2;
    int high_at = bypass ? 1 : 5;
    int waited = 0;

    @(negedge cfg_clk);
    reg_write <= 1'b0;
    reg_addr <= REG_ID;
    reg_wdata <= '0;
    reg_req <= 1'b1;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (!reg_ack && waited < 100);
    if (!reg_ack)
      fail($sformatf("reset_cfg, %s: no acknowledge for the ID read", mode));

    cfg_rst_n = 1'b0;
    for (int k = 1; k <= 6; k++) begin
      @(posedge cfg_clk);
      #(1.0);
      if (reg_ack !== 1'(k < low_from))
        fail($sformatf("reset_cfg, %s: reg_ack %b at edge %0d after cfg_rst_n fell, expected low from edge %0d", mode,
                       reg_ack, k, low_from));
    end

    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    for (int k = 1; k <= high_at; k++) begin
      @(posedge cfg_clk);
      #(1.0);
      if (reg_ack !== 1'(k == high_at))
        fail($sformatf("reset_cfg, %s: reg_ack %b at edge %0d after cfg_rst_n rose, expected to rise at edge %0d", mode,
                       reg_ack, k, high_at));
    end
    if (reg_ack && reg_rdata !== ID_VALUE)
      fail($sformatf("reset_cfg, %s: held ID read returned 0x%08h", mode, reg_rdata));

    @(negedge cfg_clk);
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (reg_ack && waited < 100);
    if (reg_ack)
      fail($sformatf("reset_cfg, %s: reg_ack stayed high after the request fell", mode));
    reg_addr <= '0;
    $display("reset_cfg, %s: reg_ack low from edge %0d of the reset, high again at edge %0d after it", mode, low_from,
             high_at);
  endtask

  // Reads stream over banks 0 to 30 of channel 1 under a one-unit idle timeout, so that some of them are
  // always due for closing. One read opens bank 31 meanwhile, and its idle close must not wait for the stream.
  task automatic idle_order_phase();
    int ch = 1;
    int lone_bank = BANKS - 1;
    int next_bank = 0;
    int sent = 0;
    bit lone_sent = 0;
    longint start;
    longint reference;
    longint deadline;
    int waited = 0;
    register_write(REG_CTRL, 0);
    register_write(REG_IDLE_TIMEOUT, 1);
    wait_start_up();
    wait_cycles(60);

    // one read every other cycle, at most 16 waiting
    start = cycle;
    while (cycle < start + 3000) begin
      if (request_queue.size() == 0 && model.outstanding_count() < 16) begin
        if (!lone_sent && cycle >= start + 600) begin
          send(0, bank_line(ch, lone_bank, 0, 5), 1);
          lone_sent = 1;
        end else begin
          send(0, bank_line(ch, next_bank, 0, sent % 128), 1);
          next_bank = (next_bank + 1) % lone_bank;
          sent++;
        end
      end
      @(posedge mclk);
    end
    wait_drain();
    while (bank_open[ch][lone_bank] && waited < 400) begin
      @(posedge mclk);
      waited++;
    end
    // the scoreboard records a command an edge after the monitor has closed the bank
    wait_cycles(2);

    // bank 31 opened and read once, then closed in time
    if (act_cycle[ch][lone_bank] <= start + 600 || column_cycle[ch][lone_bank] <= act_cycle[ch][lone_bank]) begin
      fail($sformatf("row_conflict: bank %0d of ch%0d was not opened and read during the stream", lone_bank, ch));
      return;
    end
    reference = column_cycle[ch][lone_bank];
    if (precharge_legal[ch][lone_bank] > reference)
      reference = precharge_legal[ch][lone_bank];
    deadline = reference + 16 * longint'(timing_config.idle_timeout) + IDLE_CLOSE_SLACK;
    $display("row_conflict: %0d reads to banks 0 to %0d from cycle %0d; bank %0d ACT at %0d, RD at %0d, PRE legal from %0d, closed by %0d at the latest",
             sent, lone_bank - 1, start, lone_bank, act_cycle[ch][lone_bank] - 1, column_cycle[ch][lone_bank] - 1,
             precharge_legal[ch][lone_bank] - 1, deadline - 1);
    if (precharge_cycle[ch][lone_bank] <= column_cycle[ch][lone_bank])
      fail($sformatf("row_conflict: bank %0d of ch%0d still open at cycle %0d, the stream ended at %0d", lone_bank, ch,
                     cycle, start + 3000));
    else if (precharge_cycle[ch][lone_bank] > deadline)
      fail($sformatf("row_conflict: bank %0d of ch%0d PRE at %0d, %0d cycles past the bound", lone_bank, ch,
                     precharge_cycle[ch][lone_bank] - 1, precharge_cycle[ch][lone_bank] - deadline));
    else
      $display("row_conflict: bank %0d PRE at %0d", lone_bank, precharge_cycle[ch][lone_bank] - 1);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Run selection, watchdog and verdict
  string test_name = "workload";

  longint watchdog_cycles = 60000;

  task automatic finish_run();
    $display("run %s: %0d cycles, %0d requests completed, %0d reads checked, %0d error tags", test_name, cycle,
             model.completed, model.checked_reads, model.error_tags);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("run %s, seed %0d, mclk period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": watchdog_cycles = 8000;
      "random": watchdog_cycles = 10000;
      "latency": watchdog_cycles = 30000;
      "same_line": watchdog_cycles = 16000;
      "pool_full": watchdog_cycles = 5000;
      "row_conflict": watchdog_cycles = 15000;
      "starvation": watchdog_cycles = 16000;
      "drain_refresh": watchdog_cycles = 24000;
      "unmapped": watchdog_cycles = 7000;
      "registers": watchdog_cycles = 30000;
      "reset_mclk": watchdog_cycles = 8000;
      "reset_cfg": watchdog_cycles = 6000;
      default: ;
    endcase

    case (test_name)
      "workload": run_workload();
      "random": run_random();
      "latency": run_latency();
      "same_line": run_same_line();
      "pool_full": run_pool_full();
      "row_conflict": run_row_conflict();
      "starvation": run_starvation();
      "drain_refresh": run_drain_refresh();
      "unmapped": run_unmapped();
      "registers": run_registers();
      "reset_mclk": run_reset_mclk();
      "reset_cfg": run_reset_cfg();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    wait_drain();
    if (timing_config.idle_timeout != 0)
      check_rows_close();
    finish_run();
  end

  // Watchdog
  always @(posedge mclk)
    if (cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: run %s still going at cycle %0d", test_name, cycle));
      finish_run();
    end

endmodule
