// Smoke bench of one mcs_channel, selected by +test= (latency, stream, starvation, drain, random)
`timescale 1ns/1ps
module ch_smoke_tb;
  import lodwar_mcs_pkg::*;

  localparam int READS = 32;
  localparam int MAX_REQUESTS = 4096;
  localparam int HISTORY = 1024;

  localparam int ACT = 0;
  localparam int RD = 1;
  localparam int WR = 2;
  localparam int PRE = 3;
  localparam int PREA = 4;
  localparam int REF = 5;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #0.625 clk = ~clk;

  sched_config_t config_i;
  logic init_complete = 1'b0;
  logic req_valid = 1'b0;
  mapped_request_t req = '0;
  logic write_entry_available;
  logic [WENTRY_W-1:0] write_entry_next;
  logic write_entry_take = 1'b0;
  logic write_data_present = 1'b0;
  logic [WENTRY_W-1:0] write_data_entry = '0;
  logic read_credit_return;
  logic write_credit_return;
  logic payload_write_valid;
  logic payload_write_is_write;
  logic [5:0] payload_write_entry;
  tag_t payload_write_tag;
  logic issue_valid;
  logic issue_write;
  logic [5:0] issue_entry;
  logic idle;
  logic init_seen;
  logic [RANKS-1:0] dfi_cs_n;
  logic dfi_act_n;
  logic [DFI_ADDR_W-1:0] dfi_address;
  logic [1:0] dfi_bg;
  logic [1:0] dfi_bank;

  mcs_channel #(.READ_POOL_DEPTH(READS), .CHANNEL(0)) dut (
    .clk (clk), .rst (rst), .test_mode (1'b0), .scan_en (1'b0),
    .config_i (config_i), .init_complete (init_complete),
    .req_valid (req_valid), .req (req),
    .write_entry_available (write_entry_available), .write_entry_next (write_entry_next),
    .write_entry_take (write_entry_take),
    .write_data_present (write_data_present), .write_data_entry (write_data_entry),
    .read_credit_return (read_credit_return), .write_credit_return (write_credit_return),
    .payload_write_valid (payload_write_valid), .payload_write_is_write (payload_write_is_write),
    .payload_write_entry (payload_write_entry), .payload_write_tag (payload_write_tag),
    .issue_valid (issue_valid), .issue_write (issue_write), .issue_entry (issue_entry),
    .idle (idle), .init_seen (init_seen),
    .dfi_cs_n (dfi_cs_n), .dfi_act_n (dfi_act_n), .dfi_address (dfi_address),
    .dfi_bg (dfi_bg), .dfi_bank (dfi_bank)
  );

  // Requests by ID, in E2 order
  int request_count = 0;
  int issued_count = 0;
  logic request_write [MAX_REQUESTS];
  logic [BANK_W-1:0] request_bank [MAX_REQUESTS];
  logic [ROW_W-1:0] request_row [MAX_REQUESTS];
  logic [COL_W-1:0] request_column [MAX_REQUESTS];
  int request_cycle [MAX_REQUESTS];
  int request_first_command [MAX_REQUESTS];
  logic request_issued [MAX_REQUESTS];
  int request_issue_cycle [MAX_REQUESTS];
  int entry_id [2][64];

  int cycle = 0;
  int errors = 0;
  int release_cycle = 0;
  int reads_outstanding = 0;

  // Command history for the timing checks
  int history_cycle [HISTORY];
  int history_type [HISTORY];
  logic [BANK_W-1:0] history_bank [HISTORY];
  int history_count = 0;
  logic bank_open [BANKS];
  logic [ROW_W-1:0] bank_row [BANKS];
  logic rank_started [RANKS];
  int last_read_cycle = -1;
  int type_count [6] = '{0, 0, 0, 0, 0, 0};
  int longest_wait = 0;
  int read_gaps [$];

  task automatic fail(input string text);
    $display("ERROR cycle %0d: %s", cycle, text);
    errors++;
  endtask

  function automatic int minimum_gap(input int a_type, input logic [BANK_W-1:0] a_bank,
                                     input int b_type, input logic [BANK_W-1:0] b_bank);
    int gap;
    logic same_rank;
    logic same_group;
    logic same_bank;
    logic covers;
    logic a_column;
    logic b_column;
    gap = 0;
    same_rank = a_bank[4] == b_bank[4];
    same_group = same_rank & (a_bank[3:2] == b_bank[3:2]);
    same_bank = a_bank == b_bank;
    covers = same_rank & ((a_type == PREA) | (b_type == PREA) | same_bank);
    a_column = (a_type == RD) | (a_type == WR);
    b_column = (b_type == RD) | (b_type == WR);
    if ((a_type == REF) & same_rank) gap = int'(config_i.t_rfc);
    if ((a_type == ACT) & b_column & same_bank) gap = max(gap, int'(config_i.t_rcd));
    if (((a_type == PRE) | (a_type == PREA)) & (b_type == ACT) & covers) gap = max(gap, int'(config_i.t_rp));
    if ((a_type == ACT) & ((b_type == PRE) | (b_type == PREA)) & covers) gap = max(gap, int'(config_i.t_ras));
    if ((a_type == ACT) & (b_type == ACT) & same_bank) gap = max(gap, int'(config_i.t_rc));
    if ((a_type == RD) & ((b_type == PRE) | (b_type == PREA)) & covers) gap = max(gap, int'(config_i.t_rtp));
    if ((a_type == WR) & ((b_type == PRE) | (b_type == PREA)) & covers) gap = max(gap, int'(config_i.t_wr));
    if (((a_type == PRE) | (a_type == PREA)) & (b_type == REF) & same_rank) gap = max(gap, int'(config_i.t_rp));
    if ((a_type == ACT) & (b_type == ACT) & same_rank & ~same_bank) gap = max(gap, same_group ? int'(config_i.t_rrd_l) : int'(config_i.t_rrd_s));
    if (a_column & b_column) begin
      gap = max(gap, 2);
      if ((a_type == RD) & (b_type == WR)) gap = max(gap, int'(config_i.t_rtw));
      else if (~same_rank) gap = max(gap, int'(config_i.t_rtr));
      else if (a_type == b_type) gap = max(gap, same_group ? int'(config_i.t_ccd_l) : int'(config_i.t_ccd_s));
      else if (a_type == WR) gap = max(gap, same_group ? int'(config_i.t_wtr_l) : int'(config_i.t_wtr_s));
    end
    return gap;
  endfunction

  function automatic int max(input int a, input int b);
    return (a > b) ? a : b;
  endfunction

  // DFI monitor, sampled at the falling edge after the command was registered
  always @(negedge clk) begin
    if (~rst) begin
      int command;
      logic [BANK_W-1:0] bank;
      command = -1;
      bank = {~dfi_cs_n[1] ? 1'b1 : 1'b0, dfi_bg, dfi_bank};
      if (dfi_cs_n != 2'b11) begin
        if (dfi_cs_n == 2'b00) fail("both chip selects low");
        if (~dfi_act_n) command = ACT;
        else if (dfi_address[16:14] == 3'b101) command = RD;
        else if (dfi_address[16:14] == 3'b100) command = WR;
        else if ((dfi_address[16:14] == 3'b010) & dfi_address[10]) command = PREA;
        else if (dfi_address[16:14] == 3'b010) command = PRE;
        else if (dfi_address[16:14] == 3'b001) command = REF;
        else fail($sformatf("unknown command %h", dfi_address));
      end else if ((dfi_address != '0) | ~dfi_act_n | (dfi_bg != '0) | (dfi_bank != '0)) begin
        fail("idle command register not cleared");
      end

      if (command >= 0) begin
        if (~init_seen) fail("command before init_complete");
        if (~rank_started[bank[4]]) begin
          if (command != PREA) fail("first command to a rank is not PRE all");
          if (cycle - release_cycle < 280) fail($sformatf("start precharge %0d cycles after reset", cycle - release_cycle));
          rank_started[bank[4]] = 1'b1;
        end

        // Pairwise timing against the recent history
        for (int k = history_count - 1; k >= 0 && k >= history_count - HISTORY; k--) begin
          int gap;
          int index;
          index = k % HISTORY;
          if (cycle - history_cycle[index] > 400) break;
          gap = minimum_gap(history_type[index], history_bank[index], command, bank);
          if (cycle - history_cycle[index] < gap) begin
            fail($sformatf("type %0d bank %0d after type %0d bank %0d: %0d cycles, need %0d",
                           command, bank, history_type[index], history_bank[index], cycle - history_cycle[index], gap));
          end
        end

        // Four-activate window
        if (command == ACT) begin
          int acts;
          acts = 0;
          for (int k = history_count - 1; k >= 0 && k >= history_count - HISTORY; k--) begin
            int index;
            index = k % HISTORY;
            if (cycle - history_cycle[index] >= int'(config_i.t_faw)) break;
            if ((history_type[index] == ACT) & (history_bank[index][4] == bank[4])) acts++;
          end
          if (acts >= 4) fail("four-activate window");
        end

        // Bank state
        case (command)
          ACT: begin
            if (bank_open[bank]) fail("ACT to an open bank");
            bank_open[bank] = 1'b1;
            bank_row[bank] = dfi_address;
          end
          PRE: bank_open[bank] = 1'b0;
          PREA: for (int b = 0; b < 16; b++) bank_open[{bank[4], 4'(b)}] = 1'b0;
          REF: for (int b = 0; b < 16; b++) if (bank_open[{bank[4], 4'(b)}]) fail("REF with an open bank");
          default: ;
        endcase

        // Column command against its request
        if ((command == RD) | (command == WR)) begin
          int id;
          if (~issue_valid | (issue_write != (command == WR))) fail("issue register does not match the command");
          id = entry_id[issue_write][issue_entry];
          if (id < 0) begin
            fail("issue of an empty entry");
          end else begin
            if (request_issued[id]) fail("request issued twice");
            if (request_bank[id] != bank) fail("column command to the wrong bank");
            if (dfi_address[9:0] != {request_column[id], 3'b000}) fail("column command with the wrong column");
            if (~bank_open[bank] | (bank_row[bank] != request_row[id])) fail("column command to a closed bank or another row");
            for (int older = 0; older < id; older++) begin
              if (~request_issued[older] & (request_bank[older] == request_bank[id]) & (request_row[older] == request_row[id])
                  & (request_column[older] == request_column[id]) & (request_write[older] | request_write[id])) begin
                fail($sformatf("request %0d passed older request %0d to its line", id, older));
              end
            end
            request_issued[id] = 1'b1;
            request_issue_cycle[id] = cycle;
            if (cycle - request_cycle[id] > longest_wait) longest_wait = cycle - request_cycle[id];
            issued_count++;
            entry_id[issue_write][issue_entry] = -1;
          end
          if (command == RD) begin
            if (last_read_cycle >= 0) read_gaps.push_back(cycle - last_read_cycle);
            last_read_cycle = cycle;
          end
        end else if (issue_valid) begin
          fail("issue without a column command");
        end

        // First command to the bank of each waiting request
        for (int id = 0; id < request_count; id++) begin
          if ((request_first_command[id] < 0) & (request_bank[id] == bank) & (command != PREA) & (command != REF)) begin
            request_first_command[id] = cycle;
          end
        end

        type_count[command]++;
        history_cycle[history_count % HISTORY] = cycle;
        history_type[history_count % HISTORY] = command;
        history_bank[history_count % HISTORY] = bank;
        history_count++;
      end

      // Payload store maps entries to request IDs
      if (payload_write_valid) begin
        entry_id[payload_write_is_write][payload_write_entry] = int'(payload_write_tag.id);
        if (payload_write_tag.write != payload_write_is_write) fail("payload tag kind");
      end
      if (read_credit_return) reads_outstanding--;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Control outputs known after reset, for the four-state run (Icarus)
  logic [42:0] control_outputs;

  assign control_outputs = {dfi_cs_n, dfi_act_n, dfi_address, dfi_bg, dfi_bank, issue_valid, issue_write, issue_entry,
                            read_credit_return, write_credit_return, payload_write_valid, write_entry_available, idle,
                            init_seen};

  always @(posedge clk) begin
    if (!rst && ((^control_outputs) === 1'bx)) begin
      fail($sformatf("control output unknown: %b", control_outputs));
    end
  end

  // Request driver: a request decided at one falling edge takes its write entry at the next
  // rising edge (its E2) and is presented to the channel from the following falling edge.
  logic next_valid = 1'b0;
  mapped_request_t next_request;
  logic present_next = 1'b0;
  logic [WENTRY_W-1:0] present_entry_next = '0;

  task automatic send(input logic write, input logic [BANK_W-1:0] bank, input logic [ROW_W-1:0] row,
                      input logic [COL_W-1:0] column);
    mapped_request_t request;
    request = '0;
    // Wait for a pool credit
    while ((write & ~write_entry_available) | (~write & (reads_outstanding >= READS))) begin
      step_driver(1'b0, request);
      @(negedge clk);
    end
    request.write = write;
    request.rank = bank[4];
    request.bank_group = bank[3:2];
    request.bank = bank[1:0];
    request.row = row;
    request.column = column;
    request.id = 12'(request_count);
    request.write_entry = write_entry_next;
    request_write[request_count] = write;
    request_bank[request_count] = bank;
    request_row[request_count] = row;
    request_column[request_count] = column;
    request_first_command[request_count] = -1;
    request_issued[request_count] = 1'b0;
    request_count++;
    if (~write) reads_outstanding++;
    step_driver(1'b1, request);
    @(negedge clk);
  endtask

  // Called right after a falling edge
  task automatic step_driver(input logic launch, input mapped_request_t request);
    req_valid = next_valid;
    req = next_request;
    if (next_valid) request_cycle[int'(next_request.id)] = cycle;
    write_data_present = present_next;
    write_data_entry = present_entry_next;
    present_next = next_valid & next_request.write;
    present_entry_next = next_request.write_entry;
    next_valid = launch;
    next_request = request;
    write_entry_take = launch & request.write;
  endtask

  task automatic idle_cycles(input int count);
    mapped_request_t none;
    none = '0;
    for (int k = 0; k < count; k++) begin
      step_driver(1'b0, none);
      @(negedge clk);
    end
  endtask

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while ((issued_count < request_count) & (waited < limit)) begin
      idle_cycles(1);
      waited++;
    end
    if (issued_count < request_count) fail($sformatf("%0d requests never issued", request_count - issued_count));
  endtask

  string test;
  int seed;

  initial begin
    config_i = '0;
    config_i.t_rcd = 11;
    config_i.t_rp = 11;
    config_i.t_ras = 26;
    config_i.t_rc = 37;
    config_i.t_rrd_s = 2;
    config_i.t_rrd_l = 4;
    config_i.t_faw = 17;
    config_i.t_ccd_s = 2;
    config_i.t_ccd_l = 4;
    config_i.t_rtr = 3;
    config_i.t_wtr_s = 12;
    config_i.t_wtr_l = 16;
    config_i.t_rtw = 6;
    config_i.t_rtp = 6;
    config_i.t_wr = 22;
    config_i.t_rfc = 280;
    config_i.t_refi = 6240;
    config_i.refresh_enable = 1'b1;
    config_i.write_high_mark = 24;
    config_i.write_low_mark = 8;
    config_i.age_cap = 32;
    config_i.idle_timeout = 8;
    for (int b = 0; b < BANKS; b++) bank_open[b] = 1'b0;
    for (int r = 0; r < RANKS; r++) rank_started[r] = 1'b0;
    for (int k = 0; k < 64; k++) begin
      entry_id[0][k] = -1;
      entry_id[1][k] = -1;
    end
    if (!$value$plusargs("test=%s", test)) test = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    repeat (5) @(negedge clk);
    rst = 1'b0;
    release_cycle = cycle;
    idle_cycles(40);
    init_complete = 1'b1;
    idle_cycles(300);
    if (~rank_started[0] | ~rank_started[1]) fail("no start precharge");

    if (test == "latency") begin
      // Closed bank, open row, and the same for a write
      send(1'b0, 5'd3, 18'h100, 7'd1);
      idle_cycles(60);
      send(1'b0, 5'd3, 18'h100, 7'd2);
      idle_cycles(60);
      send(1'b1, 5'd9, 18'h200, 7'd3);
      idle_cycles(60);
      send(1'b1, 5'd9, 18'h200, 7'd4);
      idle_cycles(60);
      send(1'b0, 5'd20, 18'h300, 7'd5);
      idle_cycles(60);
      for (int id = 0; id < request_count; id++) begin
        int latency;
        latency = request_first_command[id] - request_cycle[id];
        $display("request %0d: first command %0d cycles after its E2 edge (E%0d)", id, latency, latency + 2);
        if (latency != 4) fail("idle request not registered at E6");
      end
    end else if (test == "stream") begin
      // Row hits alternating between two bank groups of rank 0
      config_i.refresh_enable = 1'b0;
      send(1'b0, 5'b0_00_00, 18'h40, 7'd0);
      send(1'b0, 5'b0_01_00, 18'h41, 7'd0);
      idle_cycles(40);
      read_gaps.delete();
      last_read_cycle = -1;
      for (int k = 1; k <= 96; k++) begin
        send(1'b0, (k % 2 == 0) ? 5'b0_00_00 : 5'b0_01_00, (k % 2 == 0) ? 18'h40 : 18'h41, 7'(k / 2));
      end
      drain(2000);
      begin
        int slow;
        slow = 0;
        foreach (read_gaps[k]) if (read_gaps[k] != 2) slow++;
        $display("stream: %0d RD gaps, %0d not 2 cycles", read_gaps.size(), slow);
        if ((read_gaps.size() < 90) | (slow > 2)) fail("row-hit stream below one RD every 2 cycles");
      end
    end else if (test == "starvation") begin
      // A write and a read of the other rank under a row-hit read stream, then a read that
      // waits on a write to its line
      config_i.refresh_enable = 1'b0;
      config_i.age_cap = 4;
      send(1'b0, 5'b0_00_00, 18'h40, 7'd0);
      send(1'b0, 5'b0_01_00, 18'h41, 7'd0);
      idle_cycles(40);
      for (int k = 1; k <= 300; k++) begin
        send(1'b0, (k % 2 == 0) ? 5'b0_00_00 : 5'b0_01_00, (k % 2 == 0) ? 18'h40 : 18'h41, 7'(k % 128));
        if (k == 20) send(1'b1, 5'b0_10_00, 18'h50, 7'd9);
        if (k == 22) send(1'b0, 5'b1_00_00, 18'h60, 7'd9);
        if (k == 150) send(1'b1, 5'b0_00_00, 18'h40, 7'd100);
        if (k == 151) send(1'b0, 5'b0_00_00, 18'h40, 7'd100);
      end
      drain(3000);
      for (int id = 0; id < request_count; id++) begin
        if ((request_bank[id] != 5'b0_00_00 | request_column[id] == 7'd100) & (request_bank[id] != 5'b0_01_00)) begin
          $display("request %0d (write %0d, bank %0d) waited %0d cycles", id, request_write[id], request_bank[id],
                   request_issue_cycle[id] - request_cycle[id]);
          if (request_issue_cycle[id] - request_cycle[id] > 4 * 16 + 60) fail("starved request");
        end
      end
    end else if (test == "drain") begin
      // Writes to open rows build up behind a read stream until the high mark
      config_i.refresh_enable = 1'b0;
      config_i.age_cap = 0;
      for (int k = 0; k < 200; k++) begin
        send((k % 3) == 0, 5'(k % 4), 18'h7, 7'(k % 128));
      end
      drain(5000);
    end else begin
      // Random mix with short refresh interval and a low age cap
      config_i.t_refi = 900;
      config_i.age_cap = 6;
      config_i.idle_timeout = 3;
      // Short timings put several commands a cycle apart and fill the four-activate window
      if ($test$plusargs("short")) begin
        config_i.t_rcd = 3;
        config_i.t_rp = 3;
        config_i.t_ras = 5;
        config_i.t_rc = 8;
        config_i.t_rrd_s = 1;
        config_i.t_rrd_l = 2;
        config_i.t_faw = 9;
        config_i.t_ccd_s = 1;
        config_i.t_ccd_l = 3;
        config_i.t_rtr = 2;
        config_i.t_wtr_s = 3;
        config_i.t_wtr_l = 4;
        config_i.t_rtw = 3;
        config_i.t_rtp = 2;
        config_i.t_wr = 4;
        config_i.t_rfc = 20;
        config_i.t_refi = 300;
      end
      for (int k = 0; k < 600; k++) begin
        logic write;
        logic [BANK_W-1:0] bank;
        write = ($urandom % 100) < 40;
        bank = 5'($urandom % 3) | (($urandom % 2) == 1 ? 5'b1_01_00 : 5'b0_00_00) | 5'(($urandom % 2) << 3);
        send(write, bank, 18'($urandom % 3), 7'($urandom % 4));
        if (($urandom % 4) == 0) idle_cycles($urandom % 6);
      end
      drain(20000);
      idle_cycles(2000);
    end

    drain(5000);
    idle_cycles(4);
    if (~idle) fail("channel not idle after the drain");
    $display("%0d requests, %0d issued, %0d commands, longest wait %0d cycles", request_count, issued_count, history_count, longest_wait);
    $display("ACT %0d RD %0d WR %0d PRE %0d PREA %0d REF %0d", type_count[ACT], type_count[RD], type_count[WR], type_count[PRE], type_count[PREA], type_count[REF]);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
