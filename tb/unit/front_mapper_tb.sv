// Smoke test of region decode and address map
module front_mapper_tb;
  import lodwar_mcs_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = !clk;

  region_config_t [REGIONS-1:0] regions;

  logic              request_valid;
  logic [ADDR_W-1:0] request_addr;
  logic              request_write;
  logic [ID_W-1:0]   request_id;
  logic [SRC_W-1:0]  request_source;
  logic [QOS_W-1:0]  request_qos;

  logic               e1_valid;
  logic [REGIONS-1:0] e1_hit;
  logic [LINE_W-1:0]  e1_line;
  logic               e1_critical;
  logic               e1_write;
  logic [ID_W-1:0]    e1_id;
  logic [SRC_W-1:0]   e1_source;
  logic [QOS_W-1:0]   e1_qos;

  logic [1:0][WENTRY_W-1:0] write_entry_next;
  logic [1:0]               write_entry_take;
  logic                     mapped;
  logic                     unmapped;
  logic [1:0]               return_read;
  logic [1:0]               return_write;
  logic                     line_valid;
  logic                     line_drop;
  logic                     line_channel;
  logic [WENTRY_W-1:0]      line_entry;
  logic [1:0]               channel_valid;
  mapped_request_t          channel_request;

  mcs_region_decode u_region_decode (.*,
    .request_valid (request_valid), .request_addr (request_addr), .request_write (request_write),
    .request_id (request_id), .request_source (request_source), .request_qos (request_qos));

  mcs_mapper u_mapper (.*);

  assign write_entry_next[0] = 5'd5;
  assign write_entry_next[1] = 5'd17;

  // Reference map, written from the address-map rules
  typedef struct {
    logic hit;
    logic channel;
    mapped_request_t request;
  } expected_t;

  function automatic expected_t reference(logic [ADDR_W-1:0] address, logic write, logic [ID_W-1:0] id,
                                          logic [SRC_W-1:0] source, logic [QOS_W-1:0] qos);
    expected_t result;
    logic [LINE_W-1:0] line;
    logic [1:0] bank_group;
    logic [1:0] bank;
    int region;
    line = address[45:6];
    result = '{hit: 1'b0, channel: 1'b0, request: '0};
    result.request.write = write;
    region = -1;
    for (int index = REGIONS - 1; index >= 0; index--) begin
      if (regions[index].enable && line[39:12] >= regions[index].base && line[39:12] <= regions[index].limit) begin
        region = index;
      end
    end
    if (region < 0) begin
      return result;
    end
    result.hit = 1'b1;
    if (regions[region].channel_select[1]) begin
      if (!regions[region].close_page) begin
        result.request.column = line[6:0];
        result.channel = line[7];
        bank_group = line[9:8];
        bank = line[11:10];
        result.request.rank = line[12];
        result.request.row = line[30:13];
      end else begin
        result.channel = line[0];
        bank_group = line[2:1];
        bank = line[4:3];
        result.request.rank = line[5];
        result.request.column = line[12:6];
        result.request.row = line[30:13];
      end
    end else begin
      result.channel = regions[region].channel_select[0];
      if (!regions[region].close_page) begin
        result.request.column = line[6:0];
        bank_group = line[8:7];
        bank = line[10:9];
        result.request.rank = line[11];
        result.request.row = line[29:12];
      end else begin
        bank_group = line[1:0];
        bank = line[3:2];
        result.request.rank = line[4];
        result.request.column = line[11:5];
        result.request.row = line[29:12];
      end
    end
    bank_group = bank_group ^ (result.request.row[3:2] & regions[region].permute_mask[3:2]);
    bank = bank ^ (result.request.row[1:0] & regions[region].permute_mask[1:0]);
    result.request.bank_group = bank_group;
    result.request.bank = bank;
    result.request.write = write;
    result.request.critical_half = address[5];
    result.request.id = id;
    result.request.source = source;
    result.request.qos = qos;
    result.request.write_entry = write ? write_entry_next[result.channel] : '0;
    return result;
  endfunction

  expected_t pipeline [2];
  logic      pipeline_valid [2];
  int        errors = 0;
  int        checked = 0;
  int        unmapped_seen = 0;
  int        layouts_seen [4];

  // Three layouts of each kind, one disabled region that would match everything, and a gap
  initial begin
    regions = '0;
    regions[0] = '{enable: 1'b1, close_page: 1'b0, channel_select: 2'd2, permute_mask: 4'hF,
                   base: 28'h0000010, limit: 28'h000001F};
    regions[1] = '{enable: 1'b1, close_page: 1'b1, channel_select: 2'd3, permute_mask: 4'h5,
                   base: 28'h0000020, limit: 28'h000003F};
    regions[2] = '{enable: 1'b1, close_page: 1'b0, channel_select: 2'd1, permute_mask: 4'h0,
                   base: 28'h0000100, limit: 28'h0000107};
    regions[3] = '{enable: 1'b1, close_page: 1'b1, channel_select: 2'd0, permute_mask: 4'hA,
                   base: 28'h0000108, limit: 28'h000010F};
    regions[4] = '{enable: 1'b0, close_page: 1'b0, channel_select: 2'd0, permute_mask: 4'h0,
                   base: 28'h0000000, limit: 28'hFFFFFFF};
    regions[5] = '{enable: 1'b1, close_page: 1'b0, channel_select: 2'd0, permute_mask: 4'h3,
                   base: 28'h0000000, limit: 28'h0000017};
    regions[6] = '{enable: 1'b1, close_page: 1'b1, channel_select: 2'd1, permute_mask: 4'hC,
                   base: 28'hFFFFFF0, limit: 28'hFFFFFFF};
  end

  initial begin
    request_valid = 1'b0;
    request_addr = '0;
    request_write = 1'b0;
    request_id = '0;
    request_source = '0;
    request_qos = '0;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    for (int cycle = 0; cycle < 4000; cycle++) begin
      logic [27:0] stripe;
      int pick;
      pick = $urandom_range(0, 6);
      case (pick)
        0: stripe = 28'(16 + $urandom_range(0, 15));
        1: stripe = 28'(32 + $urandom_range(0, 31));
        2: stripe = 28'(256 + $urandom_range(0, 7));
        3: stripe = 28'(264 + $urandom_range(0, 7));
        4: stripe = 28'($urandom_range(0, 23));
        5: stripe = 28'hFFFFFF0 + 28'($urandom_range(0, 15));
        default: stripe = 28'(64 + $urandom_range(0, 100));
      endcase
      @(negedge clk);
      request_valid = ($urandom_range(0, 3) != 0);
      request_addr = {stripe, 12'($urandom()), 6'($urandom())};
      request_write = $urandom_range(0, 1) == 1;
      request_id = 12'($urandom());
      request_source = 10'($urandom());
      request_qos = 4'($urandom());
    end
    @(negedge clk);
    request_valid = 1'b0;
    repeat (4) @(posedge clk);
    $display("front_mapper_tb: %0d requests checked, %0d unmapped, layouts %0d %0d %0d %0d",
             checked, unmapped_seen, layouts_seen[0], layouts_seen[1], layouts_seen[2], layouts_seen[3]);
    if (errors == 0 && checked > 2000 && unmapped_seen > 100) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Reference registered with E1, so stage 0 lines up with E1 and stage 1 with E2
  always @(posedge clk) begin
    if (!rst) begin
      pipeline[0] <= reference(request_addr, request_write, request_id, request_source, request_qos);
      pipeline_valid[0] <= request_valid;
      pipeline[1] <= pipeline[0];
      pipeline_valid[1] <= pipeline_valid[0];
    end else begin
      pipeline_valid[0] <= 1'b0;
      pipeline_valid[1] <= 1'b0;
    end
  end

  // Decision in the cycle before E2
  always @(negedge clk) begin
    if (!rst && pipeline_valid[0]) begin
      expected_t expected;
      expected = pipeline[0];
      if (mapped !== expected.hit || unmapped !== !expected.hit) begin
        $display("ERROR mapped %b, expected hit %b", mapped, expected.hit);
        errors++;
      end
      for (int channel = 0; channel < 2; channel++) begin
        logic take;
        logic give_read;
        logic give_write;
        take = expected.hit && expected.request.write && expected.channel == channel[0];
        give_read = !expected.request.write && (!expected.hit || expected.channel != channel[0]);
        give_write = expected.request.write && (!expected.hit || expected.channel != channel[0]);
        if (write_entry_take[channel] !== take || return_read[channel] !== give_read
            || return_write[channel] !== give_write) begin
          $display("ERROR channel %0d take %b return %b %b", channel, write_entry_take[channel],
                   return_read[channel], return_write[channel]);
          errors++;
        end
      end
      if (line_valid !== expected.request.write
          || (line_valid && (line_drop !== !expected.hit
                             || (expected.hit && (line_channel !== expected.channel
                                                  || line_entry !== expected.request.write_entry))))) begin
        $display("ERROR write destination");
        errors++;
      end
    end
    if (!rst && !pipeline_valid[0] && (mapped || unmapped || line_valid || |write_entry_take)) begin
      $display("ERROR decision without a request");
      errors++;
    end
  end

  always @(negedge clk) begin
    if (!rst && pipeline_valid[1]) begin
      expected_t expected;
      expected = pipeline[1];
      if (!expected.hit) begin
        unmapped_seen++;
        if (channel_valid !== 2'b00) begin
          $display("ERROR unmapped request reached a channel");
          errors++;
        end
      end else begin
        checked++;
        if (channel_valid !== (expected.channel ? 2'b10 : 2'b01) || channel_request !== expected.request) begin
          $display("ERROR E2 valid %b request %h, expected channel %0d request %h",
                   channel_valid, channel_request, expected.channel, expected.request);
          errors++;
        end
      end
    end else if (!rst && channel_valid !== 2'b00) begin
      $display("ERROR E2 valid without a request");
      errors++;
    end
  end

  always @(posedge clk) begin
    if (!rst && e1_valid && |e1_hit) begin
      int first;
      first = 0;
      while (!e1_hit[first]) first++;
      layouts_seen[{regions[first].channel_select[1], regions[first].close_page}]++;
    end
  end

endmodule
