// Bank, bank-group, rank and channel timing of one DRAM channel.
// The timers load from the command in the DFI register, one cycle after it was picked. The
// flags for the current cycle therefore cover every command but the one in the DFI register,
// whose effect on the next pick the channel pick applies itself. For the per-entry ready bits
// that the bank pick registers, the next-cycle flags come in two parts: per-bank flags from the
// counts alone, and what the command in the DFI register holds, by the entry's relation to its
// bank. The bank decode of that command then stays off the path to the ready bits.
module mcs_ch_timing
  import lodwar_mcs_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  // The refresh and policy fields are used elsewhere
  // verilator lint_off UNUSEDSIGNAL
  input  sched_config_t       config_i,
  // verilator lint_on UNUSEDSIGNAL

  // Command in the DFI register
  input  logic                registered_act,
  input  logic                registered_pre,
  input  logic                registered_pre_all,
  input  logic                registered_read,
  input  logic                registered_write,
  input  logic                registered_refresh,
  input  logic [BANK_W-1:0]   registered_bank,

  // Ranks closed to pool commands (refresh or start-up), now and in the next cycle
  input  logic [RANKS-1:0]    rank_blocked,
  input  logic [RANKS-1:0]    rank_blocked_next,

  // Flags for the next cycle, for pool entries, without the command in the DFI register
  output logic [BANKS-1:0]    act_base,
  output logic [BANKS-1:0]    pre_base,
  output logic [BANKS-1:0]    read_base,
  output logic [BANKS-1:0]    write_base,
  output logic [RANKS-1:0]    rank_ok_next,
  output logic [RANKS-1:0]    act_rank_ok_next,

  // Kinds held by the command in the DFI register, by relation to its bank
  // (bit 0 same bank, 1 same group, 2 same rank, 3 other rank)
  output logic [3:0]          act_relation_hold,
  output logic [3:0]          pre_relation_hold,
  output logic [3:0]          read_relation_hold,
  output logic [3:0]          write_relation_hold,

  // Flags for this cycle
  output logic [BANKS-1:0]    pre_ok,
  output logic [BANKS-1:0]    column_bank_ok,
  output logic [RANKS-1:0]    pre_all_ok,
  output logic [RANKS-1:0]    refresh_ok,
  output logic [RANKS-1:0]    faw_after_act_ok
);

  localparam int GROUPS = RANKS * BANK_GROUPS;
  localparam int RANK_BANKS = BANK_GROUPS * BANKS_PER_GROUP;

  // Command decode
  logic [BANKS-1:0] hit_bank;
  logic [GROUPS-1:0] hit_group;
  logic [RANKS-1:0] hit_rank;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      hit_bank[b] = registered_bank == BANK_W'(b);
    end
    for (int g = 0; g < GROUPS; g++) begin
      hit_group[g] = registered_bank[BANK_W-1:2] == 3'(g);
    end
    for (int r = 0; r < RANKS; r++) begin
      hit_rank[r] = registered_bank[BANK_W-1] == 1'(r);
    end
  end

  // Per-bank timers
  logic [BANKS-1:0] bank_act_base;
  logic [BANKS-1:0] bank_column_next;
  logic [BANKS-1:0] bank_column_base;
  logic [BANKS-1:0] bank_pre_next;
  logic [BANKS-1:0] bank_pre_base;
  // Only the first timer's copy is read
  // verilator lint_off UNUSEDSIGNAL
  logic [BANKS-1:0][2:0] bank_pre_blocks;
  // verilator lint_on UNUSEDSIGNAL

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic act_here;
    logic pre_here;
    assign act_here = registered_act & hit_bank[b];
    assign pre_here = (registered_pre & hit_bank[b]) | (registered_pre_all & hit_rank[b / RANK_BANKS]);

    // Every load of these two timers is an ACT or PRE, which the row change covers
    mcs_ch_timer #(.WIDTH(7), .LOADS(2), .PLAIN(2'b01)) u_act (
      .clk         (clk),
      .rst         (rst),
      .load        ({pre_here, act_here}),
      .value       ({7'(config_i.t_rp), config_i.t_rc}),
      .ready_next  (),
      .ready_base  (bank_act_base[b]),
      .load_blocks ()
    );

    mcs_ch_timer #(.WIDTH(6), .LOADS(1), .PLAIN(1'b1)) u_column (
      .clk         (clk),
      .rst         (rst),
      .load        (act_here),
      .value       (config_i.t_rcd),
      .ready_next  (bank_column_next[b]),
      .ready_base  (bank_column_base[b]),
      .load_blocks ()
    );

    mcs_ch_timer #(.WIDTH(7), .LOADS(3), .PLAIN(3'b001)) u_pre (
      .clk         (clk),
      .rst         (rst),
      .load        ({registered_write & hit_bank[b], registered_read & hit_bank[b], act_here}),
      .value       ({7'(config_i.t_wr), 7'(config_i.t_rtp), config_i.t_ras}),
      .ready_next  (bank_pre_next[b]),
      .ready_base  (bank_pre_base[b]),
      .load_blocks (bank_pre_blocks[b])
    );
  end

  // Per-group timers
  logic [GROUPS-1:0] group_act_base;
  logic [GROUPS-1:0] group_read_base;
  logic [GROUPS-1:0] group_write_base;
  // Only the first timer's copy is read
  // verilator lint_off UNUSEDSIGNAL
  logic [GROUPS-1:0] group_act_blocks;
  logic [GROUPS-1:0][1:0] group_read_blocks;
  logic [GROUPS-1:0] group_write_blocks;
  // verilator lint_on UNUSEDSIGNAL

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    mcs_ch_timer #(.WIDTH(4), .LOADS(1), .PLAIN(1'b1)) u_act (
      .clk         (clk),
      .rst         (rst),
      .load        (registered_act & hit_group[g]),
      .value       (config_i.t_rrd_l),
      .ready_next  (),
      .ready_base  (group_act_base[g]),
      .load_blocks (group_act_blocks[g])
    );

    mcs_ch_timer #(.WIDTH(5), .LOADS(2)) u_read (
      .clk         (clk),
      .rst         (rst),
      .load        ({registered_write & hit_group[g], registered_read & hit_group[g]}),
      .value       ({config_i.t_wtr_l, 5'(config_i.t_ccd_l)}),
      .ready_next  (),
      .ready_base  (group_read_base[g]),
      .load_blocks (group_read_blocks[g])
    );

    mcs_ch_timer #(.WIDTH(4), .LOADS(1), .PLAIN(1'b1)) u_write (
      .clk         (clk),
      .rst         (rst),
      .load        (registered_write & hit_group[g]),
      .value       (config_i.t_ccd_l),
      .ready_next  (),
      .ready_base  (group_write_base[g]),
      .load_blocks (group_write_blocks[g])
    );
  end

  // Per-rank timers
  logic [RANKS-1:0] rank_act_base;
  logic [RANKS-1:0] rank_read_base;
  logic [RANKS-1:0] rank_write_base;
  // Only the first timer's copy is read
  // verilator lint_off UNUSEDSIGNAL
  logic [RANKS-1:0] rank_act_blocks;
  logic [RANKS-1:0][2:0] rank_read_blocks;
  logic [RANKS-1:0][1:0] rank_write_blocks;
  // verilator lint_on UNUSEDSIGNAL
  logic [RANKS-1:0] rank_free_next;
  logic [RANKS-1:0] rank_refresh_next;
  logic [RANKS-1:0] faw_next;

  for (genvar r = 0; r < RANKS; r++) begin : g_rank
    logic column_other;
    logic write_other;
    logic pre_in_rank;
    assign column_other = (registered_read | registered_write) & ~hit_rank[r];
    assign write_other = registered_write & ~hit_rank[r];
    assign pre_in_rank = (registered_pre | registered_pre_all) & hit_rank[r];

    mcs_ch_timer #(.WIDTH(4), .LOADS(1), .PLAIN(1'b1)) u_act (
      .clk         (clk),
      .rst         (rst),
      .load        (registered_act & hit_rank[r]),
      .value       (config_i.t_rrd_s),
      .ready_next  (),
      .ready_base  (rank_act_base[r]),
      .load_blocks (rank_act_blocks[r])
    );

    mcs_ch_timer #(.WIDTH(5), .LOADS(3)) u_read (
      .clk         (clk),
      .rst         (rst),
      .load        ({column_other, registered_write & hit_rank[r], registered_read & hit_rank[r]}),
      .value       ({5'(config_i.t_rtr), config_i.t_wtr_s, 5'(config_i.t_ccd_s)}),
      .ready_next  (),
      .ready_base  (rank_read_base[r]),
      .load_blocks (rank_read_blocks[r])
    );

    mcs_ch_timer #(.WIDTH(4), .LOADS(2)) u_write (
      .clk         (clk),
      .rst         (rst),
      .load        ({write_other, registered_write & hit_rank[r]}),
      .value       ({config_i.t_rtr, config_i.t_ccd_s}),
      .ready_next  (),
      .ready_base  (rank_write_base[r]),
      .load_blocks (rank_write_blocks[r])
    );

    mcs_ch_timer #(.WIDTH(6), .LOADS(1), .PLAIN(1'b1)) u_refresh (
      .clk         (clk),
      .rst         (rst),
      .load        (pre_in_rank),
      .value       (config_i.t_rp),
      .ready_next  (rank_refresh_next[r]),
      .ready_base  (),
      .load_blocks ()
    );

    mcs_ch_timer #(.WIDTH(10), .LOADS(1), .PLAIN(1'b1)) u_busy (
      .clk         (clk),
      .rst         (rst),
      .load        (registered_refresh & hit_rank[r]),
      .value       (config_i.t_rfc),
      .ready_next  (rank_free_next[r]),
      .ready_base  (),
      .load_blocks ()
    );

    // Four-activate window. The slot at the pointer holds the oldest of the last four ACTs
    // loaded, and the one after it becomes the oldest once the ACT in the DFI register loads.
    logic [3:0][5:0] faw_slot;
    logic [3:0][5:0] faw_slot_next;
    logic [1:0] faw_pointer;
    logic [1:0] faw_pointer_next;
    logic [5:0] faw_target;
    assign faw_target = (config_i.t_faw < 6'd2) ? '0 : config_i.t_faw - 6'd2;

    always_comb begin
      for (int k = 0; k < 4; k++) begin
        faw_slot_next[k] = (faw_slot[k] == '0) ? '0 : faw_slot[k] - 1'b1;
      end
      faw_pointer_next = faw_pointer;
      if (registered_act & hit_rank[r]) begin
        faw_slot_next[faw_pointer] = faw_target;
        faw_pointer_next = faw_pointer + 1'b1;
      end
    end

    assign faw_next[r] = faw_slot_next[faw_pointer_next] == '0;

    always_ff @(posedge clk) begin
      if (rst) begin
        faw_slot <= '0;
        faw_pointer <= '0;
        faw_after_act_ok[r] <= 1'b1;
      end else begin
        faw_slot <= faw_slot_next;
        faw_pointer <= faw_pointer_next;
        faw_after_act_ok[r] <= faw_slot_next[faw_pointer_next + 1'b1] == '0;
      end
    end
  end

  // Channel timer
  logic channel_write_base;
  logic channel_write_blocks;

  mcs_ch_timer #(.WIDTH(5), .LOADS(1), .PLAIN(1'b1)) u_read_to_write (
    .clk         (clk),
    .rst         (rst),
    .load        (registered_read),
    .value       (config_i.t_rtw),
    .ready_next  (),
    .ready_base  (channel_write_base),
    .load_blocks (channel_write_blocks)
  );

  // Next-cycle flags from the counts
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      act_base[b] = bank_act_base[b] & group_act_base[b / BANKS_PER_GROUP] & rank_act_base[b / RANK_BANKS];
      pre_base[b] = bank_pre_base[b];
      read_base[b] = bank_column_base[b] & group_read_base[b / BANKS_PER_GROUP] & rank_read_base[b / RANK_BANKS];
      write_base[b] = bank_column_base[b] & group_write_base[b / BANKS_PER_GROUP] & rank_write_base[b / RANK_BANKS] & channel_write_base;
    end
    for (int r = 0; r < RANKS; r++) begin
      rank_ok_next[r] = rank_free_next[r] & ~rank_blocked_next[r];
      act_rank_ok_next[r] = rank_ok_next[r] & faw_next[r];
    end
  end

  // What the command in the DFI register holds, by relation. A bank that sees ACT or PRE
  // there stays out of the next cycle too, because its row-hit bits only change at the edge
  // that ends this one. Which loads hold a flag depends only on the settings, so the first
  // bank, group and rank timers stand for all.
  localparam logic [3:0] SAME_GROUP = 4'b0011;
  localparam logic [3:0] SAME_RANK = 4'b0111;
  localparam logic [3:0] OTHER_RANK = 4'b1000;
  logic [3:0] row_change;
  logic read_group_load;
  logic read_rank_load;

  assign row_change = {1'b0, {2{registered_pre_all}}, registered_act | registered_pre | registered_pre_all};
  assign read_group_load = (registered_write & group_read_blocks[0][1]) | (registered_read & group_read_blocks[0][0]);
  assign read_rank_load = (registered_write & rank_read_blocks[0][1]) | (registered_read & rank_read_blocks[0][0]);

  assign act_relation_hold = row_change
                  | ({4{registered_act & group_act_blocks[0]}} & SAME_GROUP)
                  | ({4{registered_act & rank_act_blocks[0]}} & SAME_RANK);
  assign pre_relation_hold = row_change
                  | {3'b000, (registered_write & bank_pre_blocks[0][2]) | (registered_read & bank_pre_blocks[0][1])};
  assign read_relation_hold = row_change
                   | ({4{read_group_load}} & SAME_GROUP)
                   | ({4{read_rank_load}} & SAME_RANK)
                   | ({4{(registered_read | registered_write) & rank_read_blocks[0][2]}} & OTHER_RANK);
  assign write_relation_hold = row_change
                    | ({4{registered_write & group_write_blocks[0]}} & SAME_GROUP)
                    | ({4{registered_write & rank_write_blocks[0][0]}} & SAME_RANK)
                    | ({4{registered_write & rank_write_blocks[0][1]}} & OTHER_RANK)
                    | {4{registered_read & channel_write_blocks}};

  // Flags for this cycle
  logic [BANKS-1:0] bank_column_ready;
  logic [BANKS-1:0] bank_pre_ready;
  logic [RANKS-1:0] rank_refresh_ready;
  logic [RANKS-1:0] rank_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_column_ready <= '1;
      bank_pre_ready <= '1;
      rank_refresh_ready <= '1;
      rank_free <= '1;
    end else begin
      bank_column_ready <= bank_column_next;
      bank_pre_ready <= bank_pre_next;
      rank_refresh_ready <= rank_refresh_next;
      rank_free <= rank_free_next;
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic rank_open;
      rank_open = rank_free[b / RANK_BANKS] & ~rank_blocked[b / RANK_BANKS];
      pre_ok[b] = bank_pre_ready[b] & rank_open;
      column_bank_ok[b] = bank_column_ready[b] & rank_open;
    end
    for (int r = 0; r < RANKS; r++) begin
      pre_all_ok[r] = (&bank_pre_ready[r*RANK_BANKS +: RANK_BANKS]) & rank_free[r];
      refresh_ok[r] = rank_refresh_ready[r] & rank_free[r];
    end
  end

endmodule
