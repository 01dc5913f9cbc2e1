// Bank, bank-group, rank and channel timing of one DRAM channel.
// The timers load from the command in the DFI register, one cycle after it was picked. The
// flags for the current cycle therefore cover every command but the one in the DFI register,
// whose effect on the next pick the channel pick applies itself. The next-cycle flags feed
// the per-entry ready bits that the bank pick registers.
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

  // Flags for the next cycle, for pool entries
  output logic [BANKS-1:0]    act_next,
  output logic [BANKS-1:0]    pre_next,
  output logic [BANKS-1:0]    read_next,
  output logic [BANKS-1:0]    write_next,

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
  logic [BANKS-1:0] bank_act_next;
  logic [BANKS-1:0] bank_column_next;
  logic [BANKS-1:0] bank_pre_next;
  logic [BANKS-1:0] row_change;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic act_here;
    logic pre_here;
    assign act_here = registered_act & hit_bank[b];
    assign pre_here = (registered_pre & hit_bank[b]) | (registered_pre_all & hit_rank[b / RANK_BANKS]);
    assign row_change[b] = act_here | pre_here;

    mcs_ch_timer #(.WIDTH(7), .LOADS(2), .PLAIN(2'b01)) u_act (
      .clk        (clk),
      .rst        (rst),
      .load       ({pre_here, act_here}),
      .value      ({7'(config_i.t_rp), config_i.t_rc}),
      .ready_next (bank_act_next[b])
    );

    mcs_ch_timer #(.WIDTH(6), .LOADS(1), .PLAIN(1'b1)) u_column (
      .clk        (clk),
      .rst        (rst),
      .load       (act_here),
      .value      (config_i.t_rcd),
      .ready_next (bank_column_next[b])
    );

    mcs_ch_timer #(.WIDTH(7), .LOADS(3), .PLAIN(3'b001)) u_pre (
      .clk        (clk),
      .rst        (rst),
      .load       ({registered_write & hit_bank[b], registered_read & hit_bank[b], act_here}),
      .value      ({7'(config_i.t_wr), 7'(config_i.t_rtp), config_i.t_ras}),
      .ready_next (bank_pre_next[b])
    );
  end

  // Per-group timers
  logic [GROUPS-1:0] group_act_next;
  logic [GROUPS-1:0] group_read_next;
  logic [GROUPS-1:0] group_write_next;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    mcs_ch_timer #(.WIDTH(4), .LOADS(1), .PLAIN(1'b1)) u_act (
      .clk        (clk),
      .rst        (rst),
      .load       (registered_act & hit_group[g]),
      .value      (config_i.t_rrd_l),
      .ready_next (group_act_next[g])
    );

    mcs_ch_timer #(.WIDTH(5), .LOADS(2)) u_read (
      .clk        (clk),
      .rst        (rst),
      .load       ({registered_write & hit_group[g], registered_read & hit_group[g]}),
      .value      ({config_i.t_wtr_l, 5'(config_i.t_ccd_l)}),
      .ready_next (group_read_next[g])
    );

    mcs_ch_timer #(.WIDTH(4), .LOADS(1), .PLAIN(1'b1)) u_write (
      .clk        (clk),
      .rst        (rst),
      .load       (registered_write & hit_group[g]),
      .value      (config_i.t_ccd_l),
      .ready_next (group_write_next[g])
    );
  end

  // Per-rank timers
  logic [RANKS-1:0] rank_act_next;
  logic [RANKS-1:0] rank_read_next;
  logic [RANKS-1:0] rank_write_next;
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
      .clk        (clk),
      .rst        (rst),
      .load       (registered_act & hit_rank[r]),
      .value      (config_i.t_rrd_s),
      .ready_next (rank_act_next[r])
    );

    mcs_ch_timer #(.WIDTH(5), .LOADS(3)) u_read (
      .clk        (clk),
      .rst        (rst),
      .load       ({column_other, registered_write & hit_rank[r], registered_read & hit_rank[r]}),
      .value      ({5'(config_i.t_rtr), config_i.t_wtr_s, 5'(config_i.t_ccd_s)}),
      .ready_next (rank_read_next[r])
    );

    mcs_ch_timer #(.WIDTH(4), .LOADS(2)) u_write (
      .clk        (clk),
      .rst        (rst),
      .load       ({write_other, registered_write & hit_rank[r]}),
      .value      ({config_i.t_rtr, config_i.t_ccd_s}),
      .ready_next (rank_write_next[r])
    );

    mcs_ch_timer #(.WIDTH(6), .LOADS(1), .PLAIN(1'b1)) u_refresh (
      .clk        (clk),
      .rst        (rst),
      .load       (pre_in_rank),
      .value      (config_i.t_rp),
      .ready_next (rank_refresh_next[r])
    );

    mcs_ch_timer #(.WIDTH(10), .LOADS(1), .PLAIN(1'b1)) u_busy (
      .clk        (clk),
      .rst        (rst),
      .load       (registered_refresh & hit_rank[r]),
      .value      (config_i.t_rfc),
      .ready_next (rank_free_next[r])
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
  logic channel_write_next;

  mcs_ch_timer #(.WIDTH(5), .LOADS(1), .PLAIN(1'b1)) u_read_to_write (
    .clk        (clk),
    .rst        (rst),
    .load       (registered_read),
    .value      (config_i.t_rtw),
    .ready_next (channel_write_next)
  );

  // Next-cycle flags. A bank that has just seen ACT or PRE in the DFI register stays out of
  // the next cycle too, because its row-hit bits only change at the edge that ends this one.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic rank_open;
      rank_open = rank_free_next[b / RANK_BANKS] & ~rank_blocked_next[b / RANK_BANKS] & ~row_change[b];
      act_next[b] = bank_act_next[b] & group_act_next[b / BANKS_PER_GROUP] & rank_act_next[b / RANK_BANKS] & faw_next[b / RANK_BANKS] & rank_open;
      pre_next[b] = bank_pre_next[b] & rank_open;
      read_next[b] = bank_column_next[b] & group_read_next[b / BANKS_PER_GROUP] & rank_read_next[b / RANK_BANKS] & rank_open;
      write_next[b] = bank_column_next[b] & group_write_next[b / BANKS_PER_GROUP] & rank_write_next[b / RANK_BANKS] & channel_write_next & rank_open;
    end
  end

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
