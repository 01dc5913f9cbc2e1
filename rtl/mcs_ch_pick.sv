// Channel pick (E6) and the DFI command register of one channel.
// The oldest ready read and the oldest ready write are picked in parallel on their pools'
// age matrices, and the mode chooses between them as late as possible. Refresh, start-up
// precharge and idle closes are decided a cycle ahead and take the cycle from the pools.
// The ready bits arrive registered from the bank pick, and only the command now in the DFI
// register is applied to them here, so the loop from the pick back to its inputs holds no timer.
module mcs_ch_pick
  import lodwar_mcs_pkg::*;
#(
  parameter int READ_POOL_DEPTH = READ_POOL_DEPTH_DEFAULT,
  localparam int ENTRIES = READ_POOL_DEPTH + WRITE_POOL_DEPTH
) (
  input  logic                                         clk,
  input  logic                                         rst,

  // Bank candidates and entry fields
  input  logic [ENTRIES-1:0]                           candidate_ready,
  input  logic [ENTRIES-1:0]                           entry_row_hit,
  input  logic [ENTRIES-1:0]                           entry_bank_open,
  input  logic [ENTRIES-1:0][BANK_W-1:0]               entry_bank,
  input  logic [ENTRIES-1:0][ROW_W-1:0]                entry_row,
  input  logic [ENTRIES-1:0][COL_W-1:0]                entry_column,
  input  logic [READ_POOL_DEPTH-1:0][READ_POOL_DEPTH-1:0]   read_older,
  input  logic [WRITE_POOL_DEPTH-1:0][WRITE_POOL_DEPTH-1:0] write_older,

  // Registered controls
  input  logic [RANKS-1:0]                             faw_after_act_ok,
  input  logic                                         act_gap_same_group,
  input  logic                                         act_gap_other_group,
  input  logic                                         read_first,
  input  logic                                         read_held,
  input  logic                                         write_held,
  input  logic [ENTRIES-1:0]                           forced_entry,
  input  logic                                         column_hold,

  // Refresh, start-up precharge or idle close that owns this cycle
  input  logic                                         side_valid,
  input  logic                                         side_pre,
  input  logic                                         side_pre_all,
  input  logic [BANK_W-1:0]                            side_bank,
  output logic                                         side_taken,

  // Command in the DFI register, decoded
  output logic                                         broadcast_valid,
  output logic                                         broadcast_side,
  output logic                                         broadcast_act,
  output logic                                         broadcast_pre,
  output logic                                         broadcast_pre_all,
  output logic                                         broadcast_refresh,
  output logic [BANK_W-1:0]                            broadcast_bank,
  output logic [ROW_W-1:0]                             broadcast_row,

  output logic                                         issue_valid,
  output logic                                         issue_write,
  output logic [5:0]                                   issue_entry,
  output logic                                         read_credit_return,
  output logic                                         write_credit_return,

  output logic [RANKS-1:0]                             dfi_cs_n,
  output logic                                         dfi_act_n,
  output logic [DFI_ADDR_W-1:0]                        dfi_address,
  output logic [1:0]                                   dfi_bg,
  output logic [1:0]                                   dfi_bank
);

  localparam int READS = READ_POOL_DEPTH;
  localparam int WRITES = WRITE_POOL_DEPTH;
  localparam int WORD_W = 3 + BANK_W + ROW_W;

  // Command in the DFI register against each entry. Any command to the entry's bank, a
  // precharge-all or refresh of its rank, any column command before a column command, and an
  // ACT of its rank with tRRD or the four-activate window above one cycle hold it for a cycle.
  logic [ENTRIES-1:0] column;
  logic [ENTRIES-1:0] precharge;
  logic [ENTRIES-1:0] ready;

  assign column = entry_row_hit;
  assign precharge = ~entry_row_hit & entry_bank_open;

  // The four-activate window is looked up by the entry's own rank, which equals the DFI
  // register's wherever it counts, so the broadcast bank feeds no gate shared by the entries.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      logic [BANK_W-1:0] bank;
      logic same_bank;
      logic same_group;
      logic same_rank;
      logic needs_act;
      logic act_gap;
      logic blocked;
      logic held;
      bank = entry_bank[i];
      same_bank = bank == broadcast_bank;
      same_group = bank[BANK_W-1:2] == broadcast_bank[BANK_W-1:2];
      same_rank = bank[BANK_W-1] == broadcast_bank[BANK_W-1];
      needs_act = ~column[i] & ~precharge[i];
      act_gap = ~faw_after_act_ok[bank[BANK_W-1]] | (same_group ? act_gap_same_group : act_gap_other_group);
      blocked = (broadcast_valid & same_bank)
              | ((broadcast_pre_all | broadcast_refresh) & same_rank)
              | (column[i] & issue_valid)
              | (needs_act & same_rank & broadcast_act & act_gap);
      held = (i < READS) ? read_held : write_held;
      ready[i] = candidate_ready[i] & ~blocked & ~held & ~(column_hold & ~forced_entry[i] & column[i]);
    end
  end

  // Oldest ready entry of each pool
  logic [READS-1:0] read_grant;
  logic [WRITES-1:0] write_grant;
  logic read_any;
  logic write_any;

  mcs_ch_oldest #(
    .DEPTH (READS)
  ) u_read_oldest (
    .request (ready[READS-1:0]),
    .older   (read_older),
    .grant   (read_grant),
    .any     (read_any)
  );

  mcs_ch_oldest #(
    .DEPTH (WRITES)
  ) u_write_oldest (
    .request (ready[ENTRIES-1:READS]),
    .older   (write_older),
    .grant   (write_grant),
    .any     (write_any)
  );

  // Command word of every entry, formed from registers ahead of the pick. Bits 9 to 3 of the
  // address carry the column of a RD or WR and the row of an ACT, the rest is set after the mux.
  logic [ENTRIES-1:0][WORD_W-1:0] entry_word;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      logic [ROW_W-1:0] address;
      address = entry_row[i];
      if (column[i]) begin
        address[9:3] = entry_column[i];
      end
      entry_word[i] = {~column[i] & ~precharge[i], precharge[i], column[i], entry_bank[i], address};
    end
  end

  // Granted word and entry number of each pool
  logic [WORD_W-1:0] read_word;
  logic [WORD_W-1:0] write_word;
  logic [5:0] read_index;
  logic [5:0] write_index;

  always_comb begin
    read_word = '0;
    write_word = '0;
    read_index = '0;
    write_index = '0;
    for (int i = 0; i < READS; i++) begin
      read_word = read_word | (entry_word[i] & {WORD_W{read_grant[i]}});
      read_index = read_index | (6'(i) & {6{read_grant[i]}});
    end
    for (int i = 0; i < WRITES; i++) begin
      write_word = write_word | (entry_word[READS + i] & {WORD_W{write_grant[i]}});
      write_index = write_index | (6'(i) & {6{write_grant[i]}});
    end
  end

  // Mode select, then the side command
  logic use_write;
  logic [WORD_W-1:0] pool_word;
  logic pool_any;
  logic [WORD_W-1:0] side_word;
  logic [WORD_W-1:0] command_word;
  logic command_any;
  logic command_act;
  logic command_pre;
  logic command_column;
  logic [BANK_W-1:0] command_bank;
  logic [ROW_W-1:0] command_mixed;
  logic [DFI_ADDR_W-1:0] command_address;

  assign use_write = read_first ? ~read_any : write_any;
  assign pool_word = use_write ? write_word : read_word;
  assign pool_any = read_any | write_any;

  always_comb begin
    side_word = '0;
    side_word[WORD_W-2] = side_pre | side_pre_all;
    side_word[ROW_W +: BANK_W] = side_bank;
  end

  // An idle close waits for a cycle in which no column command can issue, so that it never
  // costs a RD or WR slot of a row-hit stream.
  logic column_waiting;

  assign column_waiting = ((candidate_ready & column & {{WRITES{~write_held}}, {READS{~read_held}}}) != '0) & ~issue_valid;
  assign side_taken = side_valid & ~(side_pre & column_waiting);

  assign command_word = side_taken ? side_word : pool_word;
  assign command_any = side_taken | pool_any;
  assign command_act = command_word[WORD_W-1];
  assign command_pre = command_word[WORD_W-2];
  assign command_column = command_word[WORD_W-3];
  assign command_bank = command_word[ROW_W +: BANK_W];
  assign command_mixed = command_word[ROW_W-1:0];

  // DFI address. A side command has a zero row field, so its refresh and precharge-all bits
  // come straight from the side registers.
  always_comb begin
    command_address = '0;
    if (command_column) begin
      command_address[9:3] = command_mixed[9:3];
    end
    if (command_act) begin
      command_address = command_mixed;
    end
    command_address[16] = command_act ? command_mixed[16] : command_column;
    command_address[15] = command_act ? command_mixed[15] : command_pre;
    command_address[14] = command_act ? command_mixed[14] : ((command_column & ~use_write) | (side_taken & ~side_pre & ~side_pre_all));
    command_address[12] = command_act ? command_mixed[12] : command_column;
    command_address[10] = command_act ? command_mixed[10] : (side_taken & side_pre_all);
  end

  // DFI command register
  always_ff @(posedge clk) begin
    if (rst) begin
      dfi_cs_n <= '1;
      dfi_act_n <= 1'b1;
      dfi_address <= '0;
      dfi_bg <= '0;
      dfi_bank <= '0;
    end else begin
      dfi_cs_n <= {~(command_any & command_bank[BANK_W-1]), ~(command_any & ~command_bank[BANK_W-1])};
      dfi_act_n <= ~command_act;
      dfi_address <= command_address;
      dfi_bg <= command_bank[3:2];
      dfi_bank <= command_bank[1:0];
    end
  end

  // Issue and credit return
  logic command_read;
  logic command_write;

  assign command_read = ~side_taken & command_column & ~use_write;
  assign command_write = ~side_taken & command_column & use_write;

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
      issue_entry <= use_write ? write_index : read_index;
      read_credit_return <= command_read;
      write_credit_return <= command_write;
    end
  end

  // Decoded copy of the DFI register for the row-state broadcast
  always_ff @(posedge clk) begin
    if (rst) begin
      broadcast_valid <= 1'b0;
      broadcast_side <= 1'b0;
      broadcast_act <= 1'b0;
      broadcast_pre <= 1'b0;
      broadcast_pre_all <= 1'b0;
      broadcast_refresh <= 1'b0;
    end else begin
      broadcast_valid <= command_any;
      broadcast_side <= side_taken;
      broadcast_act <= command_act;
      broadcast_pre <= command_pre & ~(side_taken & side_pre_all);
      broadcast_pre_all <= side_taken & side_pre_all;
      broadcast_refresh <= side_taken & ~side_pre & ~side_pre_all;
    end
  end

  always_ff @(posedge clk) begin
    broadcast_bank <= command_bank;
    broadcast_row <= command_address;
  end

endmodule
