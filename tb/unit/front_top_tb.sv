// Smoke test of the front end at the top-level pins: credits, readies around resets, write data
// through the write buffers, tags and error tags
module front_top_tb;
  import lodwar_mcs_pkg::*;

  logic mclk = 1'b0;
  logic cfg_clk = 1'b0;

  always #625 mclk = !mclk;
  always #5037 cfg_clk = !cfg_clk;

  logic mclk_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  logic                  host_req_valid = 1'b0;
  logic                  host_req_ready;
  logic [ADDR_W-1:0]     host_req_addr = '0;
  logic                  host_req_write = 1'b0;
  logic [ID_W-1:0]       host_req_id = '0;
  logic [SRC_W-1:0]      host_req_source = '0;
  logic [QOS_W-1:0]      host_req_qos = '0;
  logic                  host_wd_valid = 1'b0;
  logic                  host_wd_ready;
  logic [DATA_W-1:0]     host_wd_data = '0;
  logic [BE_W-1:0]       host_wd_be = '0;
  logic [7:0]            scan_out;
  logic [1:0]            dfi0_cs_n_p0;
  logic                  dfi0_act_n_p0;
  logic [DFI_ADDR_W-1:0] dfi0_address_p0;
  logic [1:0]            dfi0_bg_p0;
  logic [1:0]            dfi0_bank_p0;
  logic [1:0]            dfi1_cs_n_p0;
  logic                  dfi1_act_n_p0;
  logic [DFI_ADDR_W-1:0] dfi1_address_p0;
  logic [1:0]            dfi1_bg_p0;
  logic [1:0]            dfi1_bank_p0;
  logic                  init_complete = 1'b0;
  logic [1:0]            dp_wr_valid;
  logic [1:0]            dp_wr_last;
  logic [1:0][DATA_W-1:0] dp_wr_data;
  logic [1:0][BE_W-1:0]  dp_wr_be;
  logic [1:0]            dp_tag_valid;
  logic [1:0]            dp_tag_write;
  logic [1:0]            dp_tag_error;
  logic [1:0]            dp_tag_critical;
  logic [1:0][ID_W-1:0]  dp_tag_id;
  logic [1:0][SRC_W-1:0] dp_tag_source;
  logic [1:0][QOS_W-1:0] dp_tag_qos;
  logic                  reg_req = 1'b0;
  logic                  reg_write = 1'b0;
  logic [15:0]           reg_addr = '0;
  logic [31:0]           reg_wdata = '0;
  logic                  reg_ack;
  logic [31:0]           reg_rdata;

  lodwar_mcs dut (
    .mclk, .mclk_rst_n, .cfg_clk, .cfg_rst_n, .test_mode (1'b0), .scan_en (1'b0), .scan_in (8'h00), .scan_out,
    .host_req_valid, .host_req_ready, .host_req_addr, .host_req_write, .host_req_id, .host_req_source,
    .host_req_qos, .host_wd_valid, .host_wd_ready, .host_wd_data, .host_wd_be,
    .dfi0_cs_n_p0, .dfi0_act_n_p0, .dfi0_address_p0, .dfi0_bg_p0, .dfi0_bank_p0,
    .dfi0_init_complete (init_complete),
    .dfi1_cs_n_p0, .dfi1_act_n_p0, .dfi1_address_p0, .dfi1_bg_p0, .dfi1_bank_p0,
    .dfi1_init_complete (init_complete),
    .dp0_wr_valid (dp_wr_valid[0]), .dp0_wr_last (dp_wr_last[0]), .dp0_wr_data (dp_wr_data[0]),
    .dp0_wr_be (dp_wr_be[0]), .dp0_tag_valid (dp_tag_valid[0]), .dp0_tag_write (dp_tag_write[0]),
    .dp0_tag_error (dp_tag_error[0]), .dp0_tag_critical (dp_tag_critical[0]), .dp0_tag_id (dp_tag_id[0]),
    .dp0_tag_source (dp_tag_source[0]), .dp0_tag_qos (dp_tag_qos[0]),
    .dp1_wr_valid (dp_wr_valid[1]), .dp1_wr_last (dp_wr_last[1]), .dp1_wr_data (dp_wr_data[1]),
    .dp1_wr_be (dp_wr_be[1]), .dp1_tag_valid (dp_tag_valid[1]), .dp1_tag_write (dp_tag_write[1]),
    .dp1_tag_error (dp_tag_error[1]), .dp1_tag_critical (dp_tag_critical[1]), .dp1_tag_id (dp_tag_id[1]),
    .dp1_tag_source (dp_tag_source[1]), .dp1_tag_qos (dp_tag_qos[1]),
    .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata
  );

  int errors = 0;

  // Register access
  task automatic register_access(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                                 output logic [31:0] rdata);
    @(negedge cfg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = wdata;
    do @(negedge cfg_clk); while (!reg_ack);
    rdata = reg_rdata;
    reg_req = 1'b0;
    do @(negedge cfg_clk); while (reg_ack);
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    register_access(1'b1, address, value, ignored);
  endtask

  // Region 0: channel 0, stripes 0..15. Region 1: channel 1, stripes 16..31.
  // Region 2: interleaved close page, stripes 32..63. Region 3: interleaved open page, stripes 64..127.
  // Stripes from 128 up are unmapped.
  task automatic program_regions();
    register_write(16'h100, 32'd0);
    register_write(16'h104, 32'd15);
    register_write(16'h108, 32'h01);
    register_write(16'h110, 32'd16);
    register_write(16'h114, 32'd31);
    register_write(16'h118, 32'h05);
    register_write(16'h120, 32'd32);
    register_write(16'h124, 32'd63);
    register_write(16'h128, 32'h3B);
    register_write(16'h130, 32'd64);
    register_write(16'h134, 32'd127);
    register_write(16'h138, 32'h59);
  endtask

  // Host request driver
  typedef struct {
    logic [ADDR_W-1:0] address;
    logic              write;
    logic [ID_W-1:0]   id;
    logic [SRC_W-1:0]  source;
    logic [QOS_W-1:0]  qos;
  } request_t;

  typedef struct {
    logic              write;
    logic              error;
    logic              critical;
    logic [SRC_W-1:0]  source;
    logic [QOS_W-1:0]  qos;
    logic [BEAT_W-1:0] beat [2];
  } expected_t;

  request_t          requests [$];
  logic [BEAT_W-1:0] beats [$];
  int                beats_released = 0;
  int                accepted = 0;
  int                beats_accepted = 0;
  expected_t         expected [logic [ID_W-1:0]];
  logic [ID_W-1:0]   error_order [$];
  bit                stop_host = 0;
  bit                hold_beats = 0;

  always @(negedge mclk) begin
    host_req_valid = 1'b0;
    if (!stop_host && requests.size() != 0) begin
      host_req_valid = 1'b1;
      host_req_addr = requests[0].address;
      host_req_write = requests[0].write;
      host_req_id = requests[0].id;
      host_req_source = requests[0].source;
      host_req_qos = requests[0].qos;
    end
    host_wd_valid = 1'b0;
    if (!stop_host && !hold_beats && beats_released > 0) begin
      host_wd_valid = 1'b1;
      {host_wd_be, host_wd_data} = beats[0];
    end
  end

  always @(posedge mclk) begin
    if (host_req_valid && host_req_ready) begin
      accepted++;
      if (requests[0].write) beats_released += 2;
      void'(requests.pop_front());
    end
    if (host_wd_valid && host_wd_ready) begin
      beats_accepted++;
      beats_released--;
      void'(beats.pop_front());
    end
  end

  function automatic logic [BEAT_W-1:0] random_beat();
    logic [BEAT_W-1:0] value;
    for (int word = 0; word < BEAT_W / 32; word++) value[word*32 +: 32] = $urandom();
    return value;
  endfunction

  logic [ID_W-1:0] next_id = '0;

  task automatic queue_request(input logic [27:0] stripe, input logic write);
    request_t request;
    expected_t entry;
    request.address = {stripe, 12'($urandom()), 6'($urandom())};
    request.write = write;
    request.id = next_id;
    request.source = 10'($urandom());
    request.qos = 4'($urandom());
    next_id++;
    entry.write = write;
    entry.error = stripe >= 128;
    entry.critical = write ? 1'b0 : request.address[5];
    entry.source = request.source;
    entry.qos = request.qos;
    if (write) begin
      entry.beat[0] = random_beat();
      entry.beat[1] = random_beat();
      beats.push_back(entry.beat[0]);
      beats.push_back(entry.beat[1]);
    end
    if (entry.error) begin
      entry.critical = request.address[5];
      error_order.push_back(request.id);
    end
    expected[request.id] = entry;
    requests.push_back(request);
  endtask

  // Tag and beat monitor
  int tags_seen = 0;
  int beats_seen = 0;
  logic [1:0] beat_due;
  logic [1:0][BEAT_W-1:0] beat_expected;

  always @(posedge mclk) begin
    if (mclk_rst_n) begin
      for (int channel = 0; channel < 2; channel++) begin
        if (beat_due[channel]) begin
          beat_due[channel] <= 1'b0;
          if (!dp_wr_valid[channel] || !dp_wr_last[channel]
              || {dp_wr_be[channel], dp_wr_data[channel]} !== beat_expected[channel]) begin
            $display("ERROR channel %0d second beat", channel);
            errors++;
          end
          beats_seen++;
        end else if (dp_wr_valid[channel] && !(dp_tag_valid[channel] && dp_tag_write[channel])) begin
          $display("ERROR channel %0d beat without a write tag", channel);
          errors++;
        end
        if (!dp_wr_valid[channel] && (dp_wr_data[channel] != '0 || dp_wr_be[channel] != '0)) begin
          $display("ERROR channel %0d write data not zero while idle", channel);
          errors++;
        end
        if (dp_tag_valid[channel]) begin
          logic [ID_W-1:0] id;
          id = dp_tag_id[channel];
          tags_seen++;
          if (!expected.exists(id)) begin
            $display("ERROR channel %0d unexpected tag %h", channel, id);
            errors++;
          end else begin
            if (dp_tag_write[channel] !== expected[id].write || dp_tag_error[channel] !== expected[id].error
                || dp_tag_critical[channel] !== expected[id].critical
                || dp_tag_source[channel] !== expected[id].source || dp_tag_qos[channel] !== expected[id].qos) begin
              $display("ERROR channel %0d tag %h fields", channel, id);
              errors++;
            end
            if (expected[id].error) begin
              if (channel != 0 || error_order.size() == 0 || error_order[0] !== id) begin
                $display("ERROR error tag %h out of order or on channel %0d", id, channel);
                errors++;
              end else begin
                void'(error_order.pop_front());
              end
            end else if (expected[id].write) begin
              if (!dp_wr_valid[channel] || dp_wr_last[channel]
                  || {dp_wr_be[channel], dp_wr_data[channel]} !== expected[id].beat[0]) begin
                $display("ERROR channel %0d first beat of %h", channel, id);
                errors++;
              end
              beats_seen++;
              beat_due[channel] <= 1'b1;
              beat_expected[channel] <= expected[id].beat[1];
            end
            expected.delete(id);
          end
        end
      end
    end else begin
      beat_due <= 2'b00;
    end
  end

  // Reset with its pin-level timing checks
  task automatic mclk_reset();
    int ready_edge;
    @(negedge mclk);
    #100;
    mclk_rst_n = 1'b0;
    for (int edge_index = 1; edge_index <= 6; edge_index++) begin
      @(negedge mclk);
      if (edge_index >= 2 && (host_req_ready || host_wd_ready)) begin
        $display("ERROR ready high after edge %0d of reset", edge_index);
        errors++;
      end
      if (edge_index >= 3 && (dp_wr_valid != 2'b00 || dp_tag_valid != 2'b00 || dfi0_cs_n_p0 != 2'b11
                              || dfi1_cs_n_p0 != 2'b11)) begin
        $display("ERROR outputs not idle after edge %0d of reset", edge_index);
        errors++;
      end
    end
    requests.delete();
    beats.delete();
    beats_released = 0;
    expected.delete();
    error_order.delete();
    #100;
    mclk_rst_n = 1'b1;
    ready_edge = 0;
    for (int edge_index = 1; edge_index <= 8 && ready_edge == 0; edge_index++) begin
      @(negedge mclk);
      if (host_req_ready && host_wd_ready) ready_edge = edge_index;
    end
    if (ready_edge != 5) begin
      $display("ERROR readies rose after edge %0d of the release, expected 5", ready_edge);
      errors++;
    end
  endtask

  // Offer requests of one kind to one stripe until ready stays low
  task automatic fill_pool(input logic [27:0] stripe, input logic write, input int expected_count);
    int start;
    start = accepted;
    for (int index = 0; index < 60; index++) queue_request(stripe, write);
    repeat (200) @(negedge mclk);
    if (accepted - start != expected_count || host_req_ready) begin
      $display("ERROR %0d requests accepted with nothing issuing, expected %0d", accepted - start, expected_count);
      errors++;
    end else begin
      $display("pool fill: %0d %s accepted on stripe %0d", accepted - start, write ? "writes" : "reads", stripe);
    end
  endtask

  string test_name;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "credits";
    #20000;
    cfg_rst_n = 1'b1;
    mclk_rst_n = 1'b1;
    #30000;
    program_regions();

    if (test_name == "credits") begin
      fill_pool(28'd3, 1'b0, 32);
      mclk_reset();
      program_regions();
      fill_pool(28'd20, 1'b1, 32);
      mclk_reset();
      program_regions();
      fill_pool(28'd20, 1'b0, 32);
      mclk_reset();
      program_regions();
      // Unmapped requests drain through dp0 even with no channel running
      for (int index = 0; index < 40; index++) queue_request(28'd500, 1'($urandom_range(0, 1)));
      repeat (400) @(negedge mclk);
      if (requests.size() != 0 || expected.size() != 0) begin
        $display("ERROR %0d unmapped requests not accepted, %0d tags missing", requests.size(), expected.size());
        errors++;
      end

      // The tag of an unmapped write waits for its beats, so with the beats held back the
      // eight error-tag credits stop the host after exactly eight such writes
      begin
        int start;
        start = accepted;
        hold_beats = 1;
        for (int index = 0; index < 12; index++) queue_request(28'd600, 1'b1);
        repeat (200) @(negedge mclk);
        if (accepted - start != 8 || host_req_ready || tags_seen != 40) begin
          $display("ERROR %0d unmapped writes accepted and %0d tags out with their beats held", accepted - start,
                   tags_seen - 40);
          errors++;
        end
        hold_beats = 0;
        repeat (200) @(negedge mclk);
        if (requests.size() != 0 || expected.size() != 0) begin
          $display("ERROR unmapped writes left after their beats were sent");
          errors++;
        end
      end
    end else begin
      logic [31:0] value;
      init_complete = 1'b1;
      for (int index = 0; index < 2000; index++) begin
        logic [27:0] stripe;
        case ($urandom_range(0, 9))
          0, 1: stripe = 28'($urandom_range(0, 15));
          2, 3: stripe = 28'($urandom_range(16, 31));
          4, 5: stripe = 28'($urandom_range(32, 63));
          6, 7, 8: stripe = 28'($urandom_range(64, 127));
          default: stripe = 28'($urandom_range(128, 4000));
        endcase
        queue_request(stripe, 1'($urandom_range(0, 1)));
      end
      repeat (6000) @(negedge mclk);
      if (requests.size() != 0 || expected.size() != 0) begin
        $display("ERROR %0d requests not accepted, %0d tags missing", requests.size(), expected.size());
        errors++;
      end
      register_access(1'b0, 16'h008, '0, value);
      if (value[4:0] !== 5'b11111) begin
        $display("ERROR status %h after traffic", value);
        errors++;
      end
    end

    $display("front_top_tb %s: %0d accepted, %0d beats in, %0d tags and %0d beats out", test_name, accepted,
             beats_accepted, tags_seen, beats_seen);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #100000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
