// Channel pick (E6) and the DFI command register of one channel.
// Each cycle we take the oldest ready candidate of the preferred pool, or of the other pool
// when none of the preferred is ready, behind refresh and ahead of idle-row closes. The ready
// bits arrive registered from the bank pick, and only the command now in the DFI register is
// applied to them here, so the loop from the pick back to its own inputs holds no timer.
module mcs_ch_pick
  import lodwar_mcs_pkg::*;
#(
  parameter int READ_POOL_DEPTH = 32,
  localparam int ENTRIES = READ_POOL_DEPTH + WRITE_POOL_DEPTH
) (
  input  logic                               clk,
  input  logic                               rst,

  // Bank candidates and entry fields
  input  logic [ENTRIES-1:0]                 candidate_ready,
  input  logic [ENTRIES-1:0]                 candidate_column,
  input  logic [ENTRIES-1:0]                 candidate_pre,
  input  logic [ENTRIES-1:0][BANK_W-1:0]     entry_bank,
  input  logic [ENTRIES-1:0][ROW_W-1:0]      entry_row,
  input  logic [ENTRIES-1:0][COL_W-1:0]      entry_column,
  input  logic [ENTRIES-1:0][ENTRIES-1:0]    entry_older,

  // Registered flags
  input  logic [BANKS-1:0]                   pre_ok,
  input  logic [RANKS-1:0]                   faw_after_act_ok,
  input  logic                               act_gap_same_group,
  input  logic                               act_gap_other_group,
  input  logic                               read_first,
  input  logic [ENTRIES-1:0]                 column_held,
  input  logic [RANKS-1:0]                   pre_all_go,
  input  logic [RANKS-1:0]                   refresh_go,
  input  logic [BANKS-1:0]                   close_request,

  // Command in the DFI register, decoded
  output logic                               broadcast_valid,
  output logic                               broadcast_act,
  output logic                               broadcast_pre,
  output logic                               broadcast_pre_all,
  output logic                               broadcast_refresh,
  output logic [BANK_W-1:0]                  broadcast_bank,
  output logic [ROW_W-1:0]                   broadcast_row,

  output logic                               issue_valid,
  output logic                               issue_write,
  output logic [5:0]                         issue_entry,
  output logic                               read_credit_return,
  output logic                               write_credit_return,

  output logic [RANKS-1:0]                   dfi_cs_n,
  output logic                               dfi_act_n,
  output logic [DFI_ADDR_W-1:0]              dfi_address,
  output logic [1:0]                         dfi_bg,
  output logic [1:0]                         dfi_bank
);

  localparam int READS = READ_POOL_DEPTH;
  localparam int RANK_BANKS = BANK_GROUPS * BANKS_PER_GROUP;

  // Command in the DFI register against each entry. Any command to the entry's bank, a
  // precharge-all or refresh of its rank, any column command before a column command, and an
  // ACT of its rank with tRRD or the four-activate window above one cycle hold it for a cycle.
  logic act_blocks_group;
  logic act_blocks_rank;
  logic [ENTRIES-1:0] ready;

  assign act_blocks_group = broadcast_act & (act_gap_same_group | ~faw_after_act_ok[broadcast_bank[BANK_W-1]]);
  assign act_blocks_rank = broadcast_act & (act_gap_other_group | ~faw_after_act_ok[broadcast_bank[BANK_W-1]]);

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      logic same_bank;
      logic same_group;
      logic same_rank;
      logic needs_act;
      logic blocked;
      same_bank = entry_bank[i] == broadcast_bank;
      same_group = entry_bank[i][BANK_W-1:2] == broadcast_bank[BANK_W-1:2];
      same_rank = entry_bank[i][BANK_W-1] == broadcast_bank[BANK_W-1];
      needs_act = ~candidate_column[i] & ~candidate_pre[i];
      blocked = (broadcast_valid & same_bank)
              | ((broadcast_pre_all | broadcast_refresh) & same_rank)
              | (candidate_column[i] & issue_valid)
              | (needs_act & same_rank & (same_group ? act_blocks_group : act_blocks_rank));
      ready[i] = candidate_ready[i] & ~blocked & ~(column_held[i] & candidate_column[i]);
    end
  end

  // Oldest ready entry, with every ready entry of the preferred pool counted older than any
  // of the other pool. This folds the pool preference into the one wide AND.
  logic [ENTRIES-1:0] selected;
  logic entry_any;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_oldest
    logic passed;

    always_comb begin
      passed = 1'b0;
      for (int j = 0; j < ENTRIES; j++) begin
        logic wins;
        if ((i < READS) == (j < READS)) begin
          wins = entry_older[i][j];
        end else if (i < READS) begin
          wins = read_first;
        end else begin
          wins = ~read_first;
        end
        if (j != i) begin
          passed = passed | (ready[j] & ~wins);
        end
      end
    end

    assign selected[i] = ready[i] & ~passed;
  end

  assign entry_any = ready != '0;

  // DFI command word of every entry, formed from registers ahead of the pick
  logic [ENTRIES-1:0][DFI_ADDR_W-1:0] entry_address;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_address[i] = '0;
      if (candidate_column[i]) begin
        entry_address[i][16] = 1'b1;
        entry_address[i][14] = i < READS;
        entry_address[i][12] = 1'b1;
        entry_address[i][9:0] = {entry_column[i], 3'b000};
      end else if (candidate_pre[i]) begin
        entry_address[i][15] = 1'b1;
      end else begin
        entry_address[i] = entry_row[i];
      end
    end
  end

  // Selected entry fields
  logic [BANK_W-1:0] selected_bank;
  logic [ROW_W-1:0] selected_row;
  logic [DFI_ADDR_W-1:0] selected_address;
  logic [5:0] selected_entry;
  logic selected_is_column;
  logic selected_is_pre;
  logic selected_is_write;
  logic selected_is_act;

  always_comb begin
    selected_bank = '0;
    selected_row = '0;
    selected_address = '0;
    selected_entry = '0;
    selected_is_column = 1'b0;
    selected_is_pre = 1'b0;
    selected_is_write = 1'b0;
    selected_is_act = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      logic [5:0] local_entry;
      local_entry = (i < READS) ? 6'(i) : 6'(i - READS);
      selected_bank = selected_bank | (entry_bank[i] & {BANK_W{selected[i]}});
      selected_row = selected_row | (entry_row[i] & {ROW_W{selected[i]}});
      selected_address = selected_address | (entry_address[i] & {DFI_ADDR_W{selected[i]}});
      selected_entry = selected_entry | (local_entry & {6{selected[i]}});
      selected_is_column = selected_is_column | (selected[i] & candidate_column[i]);
      selected_is_pre = selected_is_pre | (selected[i] & candidate_pre[i]);
      selected_is_write = selected_is_write | (selected[i] & (i >= READS));
      selected_is_act = selected_is_act | (selected[i] & ~candidate_column[i] & ~candidate_pre[i]);
    end
  end

  // Banks and ranks touched by the command in the DFI register
  logic [BANKS-1:0] bank_busy;
  logic [RANKS-1:0] rank_busy;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_busy[b] = broadcast_valid & ((broadcast_bank == BANK_W'(b)) | ((broadcast_pre_all | broadcast_refresh) & (broadcast_bank[BANK_W-1] == 1'(b / RANK_BANKS))));
    end
    for (int r = 0; r < RANKS; r++) begin
      rank_busy[r] = broadcast_valid & (broadcast_bank[BANK_W-1] == 1'(r));
    end
  end

  // Idle-row close, lowest bank first
  logic [BANKS-1:0] close_go;
  logic close_any;
  logic [BANK_W-1:0] close_bank;

  assign close_go = close_request & pre_ok & ~bank_busy;
  assign close_any = close_go != '0;

  always_comb begin
    close_bank = '0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (close_go[b]) begin
        close_bank = BANK_W'(b);
      end
    end
  end

  // Command choice: refresh, then pool entries, then idle closes. A rank is refreshed only
  // in a cycle after one with no command to it, because its timers lag the DFI register.
  logic [RANKS-1:0] pre_all_now;
  logic [RANKS-1:0] refresh_now;
  logic refresh_any;
  logic refresh_rank;
  logic command_act;
  logic command_pre;
  logic command_pre_all;
  logic command_read;
  logic command_write;
  logic command_refresh;
  logic command_any;
  logic [BANK_W-1:0] command_bank;

  assign pre_all_now = pre_all_go & ~rank_busy;
  assign refresh_now = refresh_go & ~rank_busy;
  assign refresh_any = (pre_all_now != '0) | (refresh_now != '0);
  assign refresh_rank = ~(pre_all_now[0] | refresh_now[0]);

  // The selected entry fields are zero when no entry is ready, so the idle close is ORed in
  // only then, and the late entry_any never steers a wide multiplexer.
  logic close_only;

  assign close_only = close_any & ~entry_any;
  assign command_act = ~refresh_any & selected_is_act;
  assign command_pre = ~refresh_any & (selected_is_pre | close_only);
  assign command_read = ~refresh_any & selected_is_column & ~selected_is_write;
  assign command_write = ~refresh_any & selected_is_column & selected_is_write;
  assign command_pre_all = refresh_any & pre_all_now[refresh_rank];
  assign command_refresh = refresh_any & ~pre_all_now[refresh_rank];
  assign command_bank = refresh_any ? {refresh_rank, {(BANK_W-1){1'b0}}} : (selected_bank | (close_only ? close_bank : '0));

  assign command_any = command_act | command_pre | command_pre_all | command_read | command_write | command_refresh;

  // DFI command encoding. The selected entry word is zero when no entry is ready, so an
  // idle close is ORed in only when no entry is ready.
  logic [DFI_ADDR_W-1:0] address_next;
  logic [DFI_ADDR_W-1:0] refresh_address;
  logic [DFI_ADDR_W-1:0] close_address;
  logic [RANKS-1:0] cs_n_next;

  always_comb begin
    refresh_address = '0;
    refresh_address[15] = command_pre_all;
    refresh_address[14] = ~command_pre_all;
    refresh_address[10] = command_pre_all;
    close_address = '0;
    close_address[15] = close_only;
    address_next = refresh_any ? refresh_address : (selected_address | close_address);
  end

  always_comb begin
    cs_n_next = '1;
    if (command_any) begin
      cs_n_next[command_bank[BANK_W-1]] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dfi_cs_n <= '1;
      dfi_act_n <= 1'b1;
      dfi_address <= '0;
      dfi_bg <= '0;
      dfi_bank <= '0;
    end else begin
      dfi_cs_n <= cs_n_next;
      dfi_act_n <= ~command_act;
      dfi_address <= address_next;
      dfi_bg <= command_bank[3:2];
      dfi_bank <= command_bank[1:0];
    end
  end

  // Issue and credit return
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      issue_write <= 1'b0;
      issue_entry <= '0;
      read_credit_return <= 1'b0;
      write_credit_return <= 1'b0;
    end else begin
      issue_valid <= command_read | command_write;
      issue_write <= command_write;
      issue_entry <= selected_entry;
      read_credit_return <= command_read;
      write_credit_return <= command_write;
    end
  end

  // Decoded copy of the DFI register for the row-state broadcast
  always_ff @(posedge clk) begin
    if (rst) begin
      broadcast_valid <= 1'b0;
      broadcast_act <= 1'b0;
      broadcast_pre <= 1'b0;
      broadcast_pre_all <= 1'b0;
      broadcast_refresh <= 1'b0;
    end else begin
      broadcast_valid <= command_any;
      broadcast_act <= command_act;
      broadcast_pre <= command_pre;
      broadcast_pre_all <= command_pre_all;
      broadcast_refresh <= command_refresh;
    end
  end

  always_ff @(posedge clk) begin
    broadcast_bank <= command_bank;
    broadcast_row <= selected_row;
  end

endmodule
