`timescale 1ns / 1ps
// Lodwar-MCS transaction-level reference model and DRAM image
package lodwar_mcs_ref_pkg;
  import lodwar_mcs_pkg::*;

  localparam int LINE_BITS = 2 * DATA_W;
  localparam int LINE_BYTES = LINE_BITS / 8;

  // Decoded DFI commands
  localparam int CMD_NONE = 0;
  localparam int CMD_ACT = 1;
  localparam int CMD_RD = 2;
  localparam int CMD_WR = 3;
  localparam int CMD_PRE = 4;
  localparam int CMD_PREA = 5;
  localparam int CMD_REF = 6;

  function automatic string command_name(int kind);
    case (kind)
      CMD_ACT: return "ACT";
      CMD_RD: return "RD";
      CMD_WR: return "WR";
      CMD_PRE: return "PRE";
      CMD_PREA: return "PRE all";
      CMD_REF: return "REF";
      default: return "no command";
    endcase
  endfunction

  typedef struct packed {
    logic             mapped;
    logic [2:0]       region;
    logic             channel;
    logic             rank;
    logic [1:0]       bank_group;
    logic [1:0]       bank;
    logic [ROW_W-1:0] row;
    logic [COL_W-1:0] column;
  } dram_address_t;

  typedef struct {
    logic [ADDR_W-1:0]     addr;
    logic                  write;
    logic [ID_W-1:0]       id;
    logic [SRC_W-1:0]      source;
    logic [QOS_W-1:0]      qos;
    logic [LINE_BITS-1:0]  data;
    logic [LINE_BYTES-1:0] be;
    int                    gap;
    bit                    hold_beats;
  } host_item_t;

  typedef struct {
    longint                seq;
    host_item_t            item;
    dram_address_t         target;
    logic [LINE_BITS-1:0]  expected;
    bit                    poisoned;
    longint                accept_cycle;
    bit                    cut;
  } request_t;

  // Bench-wide error count
  int error_count = 0;
  int error_limit = 20;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= error_limit)
      $display("ERROR: %s", message);
    if (error_count == error_limit) begin
      $display("ERROR: too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic string bank_name(dram_address_t a);
    return $sformatf("ch%0d rank %0d bg %0d bank %0d row 0x%0h col %0d",
                     a.channel, a.rank, a.bank_group, a.bank, a.row, a.column);
  endfunction

  function automatic bit [30:0] line_key(dram_address_t a);
    return {a.channel, a.rank, a.bank_group, a.bank, a.row, a.column};
  endfunction

  function automatic int bank_index(logic rank, logic [1:0] bank_group, logic [1:0] bank);
    return {rank, bank_group, bank};
  endfunction

  // Content of a line never written by the bench
  function automatic logic [LINE_BITS-1:0] initial_line(bit [30:0] key);
    logic [LINE_BITS-1:0] value;
    logic [31:0] word;
    for (int i = 0; i < LINE_BITS / 32; i++) begin
      word = (32'(key) * 32'h9E37_79B1) ^ (32'(i) * 32'h85EB_CA6B) ^ 32'h5A5A_0F0F;
      value[i*32 +: 32] = word;
    end
    return value;
  endfunction

  function automatic logic [LINE_BITS-1:0] merge_bytes(logic [LINE_BITS-1:0] old_data,
                                                       logic [LINE_BITS-1:0] new_data,
                                                       logic [LINE_BYTES-1:0] be);
    logic [LINE_BITS-1:0] value = old_data;
    for (int b = 0; b < LINE_BYTES; b++)
      if (be[b])
        value[b*8 +: 8] = new_data[b*8 +: 8];
    return value;
  endfunction

  // Address map
  function automatic dram_address_t map_line(region_config_t regions[REGIONS], logic [LINE_W-1:0] line);
    dram_address_t a = '0;
    logic [STRIPE_W-1:0] stripe = line[LINE_W-1:STRIPE_SHIFT];
    int hit = -1;
    logic [3:0] bank_bits;

    for (int r = 0; r < REGIONS; r++)
      if (hit < 0 && regions[r].enable && regions[r].base <= stripe && stripe <= regions[r].limit)
        hit = r;
    if (hit < 0)
      return a;

    a.mapped = 1'b1;
    a.region = 3'(hit);
    if (regions[hit].channel_select[1]) begin
      a.row = line[30:13];
      if (!regions[hit].close_page) begin
        a.column = line[6:0];
        a.channel = line[7];
        a.bank_group = line[9:8];
        a.bank = line[11:10];
        a.rank = line[12];
      end else begin
        a.channel = line[0];
        a.bank_group = line[2:1];
        a.bank = line[4:3];
        a.rank = line[5];
        a.column = line[12:6];
      end
    end else begin
      a.channel = regions[hit].channel_select[0];
      a.row = line[29:12];
      if (!regions[hit].close_page) begin
        a.column = line[6:0];
        a.bank_group = line[8:7];
        a.bank = line[10:9];
        a.rank = line[11];
      end else begin
        a.bank_group = line[1:0];
        a.bank = line[3:2];
        a.rank = line[4];
        a.column = line[11:5];
      end
    end

    bank_bits = {a.bank_group, a.bank} ^ (a.row[3:0] & regions[hit].permute_mask);
    a.bank_group = bank_bits[3:2];
    a.bank = bank_bits[1:0];
    return a;
  endfunction

  // Inverse of the map for one region, used to aim requests at a bank and row.
  // The row must belong to the region (interleaved: stripe pair row, fixed: stripe row).
  function automatic logic [LINE_W-1:0] compose_line(region_config_t region, logic channel, logic rank,
                                                     logic [1:0] bank_group, logic [1:0] bank,
                                                     logic [ROW_W-1:0] row, logic [COL_W-1:0] column);
    logic [LINE_W-1:0] line = '0;
    logic [3:0] bank_bits = {bank_group, bank} ^ (row[3:0] & region.permute_mask);
    if (region.channel_select[1]) begin
      line[30:13] = row;
      if (!region.close_page) begin
        line[6:0] = column;
        line[7] = channel;
        line[11:8] = {bank_bits[1:0], bank_bits[3:2]};
        line[12] = rank;
      end else begin
        line[0] = channel;
        line[4:1] = {bank_bits[1:0], bank_bits[3:2]};
        line[5] = rank;
        line[12:6] = column;
      end
      line[39:31] = 9'(region.base >> 19);
    end else begin
      line[29:12] = row;
      if (!region.close_page) begin
        line[6:0] = column;
        line[10:7] = {bank_bits[1:0], bank_bits[3:2]};
        line[11] = rank;
      end else begin
        line[3:0] = {bank_bits[1:0], bank_bits[3:2]};
        line[4] = rank;
        line[11:5] = column;
      end
      line[39:30] = 10'(region.base >> 18);
    end
    return line;
  endfunction

  class mcs_reference;
    region_config_t regions[REGIONS];

    // Outstanding requests by ID and the error tags still owed, in request order
    request_t outstanding[int];
    request_t unmapped_queue[$];
    longint next_seq = 0;

    // Bench image of every line in request order, and the DRAM's own image from the WR beats
    logic [LINE_BITS-1:0] shadow[bit [30:0]];
    bit shadow_poison[bit [30:0]];
    logic [LINE_BITS-1:0] dram[bit [30:0]];
    bit dram_poison[bit [30:0]];

    // Completion record, for tests that bound a wait
    longint issue_cycle[int];
    longint accept_cycle_of[int];
    int pending_per_bank[2][BANKS];

    // First unmapped request, as STATUS.UNMAPPED captures it
    bit unmapped_flag = 0;
    logic [LINE_W-1:0] unmapped_line;
    logic [31:0] unmapped_tag;

    int accepted_reads = 0;
    int accepted_writes = 0;
    int completed = 0;
    int error_tags = 0;
    int checked_reads = 0;

    function new();
      reset_regions();
    endfunction

    function void reset_regions();
      foreach (regions[r])
        regions[r] = '0;
      unmapped_flag = 0;
    endfunction

    function dram_address_t map(logic [ADDR_W-1:0] addr);
      return map_line(regions, addr[ADDR_W-1:6]);
    endfunction

    function logic [LINE_BITS-1:0] image(bit [30:0] key, bit from_dram);
      if (from_dram && dram.exists(key))
        return dram[key];
      if (!from_dram && shadow.exists(key))
        return shadow[key];
      return initial_line(key);
    endfunction

    function void accept(host_item_t item, longint cycle);
      request_t request;
      bit [30:0] key;

      request.seq = next_seq++;
      request.item = item;
      request.target = map(item.addr);
      request.accept_cycle = cycle;
      request.cut = 0;
      request.poisoned = 0;
      request.expected = '0;
      accept_cycle_of[int'(item.id)] = cycle;

      if (!request.target.mapped) begin
        unmapped_queue.push_back(request);
        if (!unmapped_flag) begin
          unmapped_flag = 1;
          unmapped_line = item.addr[ADDR_W-1:6];
          unmapped_tag = {5'b0, item.write, item.qos, item.source, item.id};
        end
        return;
      end

      if (outstanding.exists(int'(item.id)))
        fail($sformatf("bench reused outstanding id 0x%0h", item.id));

      key = line_key(request.target);
      if (item.write) begin
        shadow[key] = merge_bytes(image(key, 0), item.data, item.be);
        accepted_writes++;
      end else begin
        request.expected = image(key, 0);
        request.poisoned = shadow_poison.exists(key);
        accepted_reads++;
      end
      outstanding[int'(item.id)] = request;
      pending_per_bank[request.target.channel][bank_index(request.target.rank, request.target.bank_group,
                                                          request.target.bank)]++;
    endfunction

    function int outstanding_count();
      return outstanding.size() + unmapped_queue.size();
    endfunction

    function int pending_writes(int channel);
      int count = 0;
      foreach (outstanding[id])
        if (outstanding[id].item.write && outstanding[id].target.channel == channel)
          count++;
      return count;
    endfunction

    // A RD or WR tag: find its request, check it against the command, retire it.
    // Returns 0 when the command and tag disagree.
    function bit take_tag(int channel, bit write, dram_address_t target, tag_t tag, longint cycle,
                          output request_t request);
      bit [30:0] key = line_key(target);
      string what = write ? "WR" : "RD";

      if (!outstanding.exists(int'(tag.id))) begin
        fail($sformatf("cycle %0d ch%0d: %s tag id 0x%0h names no outstanding request", cycle, channel, what,
                       tag.id));
        return 0;
      end
      request = outstanding[int'(tag.id)];

      if (request.item.write != write) begin
        fail($sformatf("cycle %0d ch%0d: %s tag id 0x%0h belongs to a %s", cycle, channel, what, tag.id,
                       request.item.write ? "write" : "read"));
        return 0;
      end
      if (line_key(request.target) != key) begin
        fail($sformatf("cycle %0d ch%0d: %s to %s but its tag id 0x%0h was mapped to %s", cycle, channel, what,
                       bank_name(target), tag.id, bank_name(request.target)));
        return 0;
      end
      if (tag.source !== request.item.source || tag.qos !== request.item.qos || tag.error !== 1'b0 ||
          (!write && tag.critical_half !== request.item.addr[5]))
        fail($sformatf("cycle %0d ch%0d: %s tag fields wrong for id 0x%0h: source 0x%0h qos %0d critical %0d error %0d",
                       cycle, channel, what, tag.id, tag.source, tag.qos, tag.critical_half, tag.error));

      // same-line order: RD after older WR, WR after older RD or WR
      foreach (outstanding[other]) begin
        if (other == int'(tag.id) || outstanding[other].seq > request.seq)
          continue;
        if (line_key(outstanding[other].target) != key)
          continue;
        if (outstanding[other].item.write || write)
          fail($sformatf("cycle %0d ch%0d: %s id 0x%0h to %s passed older pending %s id 0x%0h", cycle, channel,
                         what, tag.id, bank_name(target), outstanding[other].item.write ? "write" : "read", other));
      end

      if (!write && !request.poisoned && !dram_poison.exists(key)) begin
        logic [LINE_BITS-1:0] seen = image(key, 1);
        checked_reads++;
        if (seen !== request.expected) begin
          for (int b = 0; b < LINE_BYTES; b++)
            if (seen[b*8 +: 8] !== request.expected[b*8 +: 8]) begin
              fail($sformatf("cycle %0d ch%0d: RD id 0x%0h to %s returns wrong data, byte %0d is 0x%02h, expected 0x%02h",
                             cycle, channel, tag.id, bank_name(target), b, seen[b*8 +: 8], request.expected[b*8 +: 8]));
              break;
            end
        end
      end

      retire(int'(tag.id), cycle);
      return 1;
    endfunction

    function void retire(int id, longint cycle);
      request_t request = outstanding[id];
      pending_per_bank[request.target.channel][bank_index(request.target.rank, request.target.bank_group,
                                                          request.target.bank)]--;
      outstanding.delete(id);
      issue_cycle[id] = cycle;
      completed++;
    endfunction

    function void take_error_tag(tag_t tag, longint cycle);
      request_t request;
      if (unmapped_queue.size() == 0) begin
        fail($sformatf("cycle %0d ch0: error tag id 0x%0h with no unmapped request owed", cycle, tag.id));
        return;
      end
      request = unmapped_queue.pop_front();
      error_tags++;
      if (tag.id !== request.item.id || tag.write !== request.item.write || tag.source !== request.item.source ||
          tag.qos !== request.item.qos || tag.critical_half !== request.item.addr[5])
        fail($sformatf("cycle %0d ch0: error tag id 0x%0h write %0d source 0x%0h qos %0d critical %0d, expected id 0x%0h write %0d source 0x%0h qos %0d critical %0d",
                       cycle, tag.id, tag.write, tag.source, tag.qos, tag.critical_half, request.item.id,
                       request.item.write, request.item.source, request.item.qos, request.item.addr[5]));
      issue_cycle[int'(request.item.id)] = cycle;
    endfunction

    function void dram_write(bit [30:0] key, logic [LINE_BITS-1:0] data, logic [LINE_BYTES-1:0] be);
      dram[key] = merge_bytes(image(key, 1), data, be);
    endfunction

    function void dram_lose(bit [30:0] key);
      dram_poison[key] = 1;
    endfunction

    // mclk reset: requests in flight are cut; their late tags are still taken until the reset ends
    function void reset_begin();
      foreach (outstanding[id])
        outstanding[id].cut = 1;
      foreach (unmapped_queue[i])
        unmapped_queue[i].cut = 1;
      reset_regions();
    endfunction

    function void reset_end();
      int cut_ids[$];
      foreach (outstanding[id])
        if (outstanding[id].cut)
          cut_ids.push_back(id);
      foreach (cut_ids[i])
        retire(cut_ids[i], -1);
      while (unmapped_queue.size() > 0 && unmapped_queue[0].cut)
        void'(unmapped_queue.pop_front());

      // the DRAM keeps what was written, so the request-order image restarts from it
      shadow = dram;
      shadow_poison = dram_poison;
    endfunction
  endclass

endpackage
