// Per-bank candidates (E5): one read and one write candidate per bank.
// Entries of one bank share its timing, so the oldest-first channel pick already takes the
// oldest of a bank for a given command. Here we only keep a row miss from closing a row that
// still has a schedulable row hit of its own pool or of the pool that goes first, and let the
// oldest forcing entry of each pool take its bank. The registered ready bit means that the entry's next command meets timing.
module mcs_ch_bank_pick
  import lodwar_mcs_pkg::*;
#(
  parameter int READ_POOL_DEPTH = READ_POOL_DEPTH_DEFAULT,
  localparam int ENTRIES = READ_POOL_DEPTH + WRITE_POOL_DEPTH
) (
  input  logic                               clk,
  input  logic                               rst,
  input  logic [ENTRIES-1:0]                 entry_schedulable,
  input  logic [ENTRIES-1:0][BANK_W-1:0]     entry_bank,
  input  logic [ENTRIES-1:0]                 entry_row_hit,
  input  logic [ENTRIES-1:0]                 entry_over_age,
  input  logic [BANKS-1:0]                   table_open,
  input  logic                               read_first,

  // Oldest forcing entry of each pool and its bank
  input  logic [ENTRIES-1:0]                 forced_entry,
  input  logic                               read_forced,
  input  logic [BANK_W-1:0]                  read_forced_bank,
  input  logic                               write_forced,
  input  logic [BANK_W-1:0]                  write_forced_bank,

  // Timing for the next cycle: flags from the counts, and what the command in the DFI
  // register holds by relation to its bank
  input  logic [BANK_W-1:0]                  registered_bank,
  input  logic [BANKS-1:0]                   act_base,
  input  logic [BANKS-1:0]                   pre_base,
  input  logic [BANKS-1:0]                   read_base,
  input  logic [BANKS-1:0]                   write_base,
  input  logic [RANKS-1:0]                   rank_ok_next,
  input  logic [RANKS-1:0]                   act_rank_ok_next,
  input  logic [3:0]                         act_relation_hold,
  input  logic [3:0]                         pre_relation_hold,
  input  logic [3:0]                         read_relation_hold,
  input  logic [3:0]                         write_relation_hold,

  output logic [ENTRIES-1:0]                 candidate_ready,

  // Banks with a valid entry, for the idle-row close
  input  logic [ENTRIES-1:0]                 entry_valid,
  output logic [BANKS-1:0]                   bank_pending
);

  localparam int READS = READ_POOL_DEPTH;

  // Bank of each entry, one-hot
  logic [ENTRIES-1:0][BANKS-1:0] entry_bank_hot;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      logic [BANKS-1:0] hot;
      for (int b = 0; b < BANKS; b++) begin
        hot[b] = entry_bank[i] == BANK_W'(b);
      end
      entry_bank_hot[i] = hot;
    end
  end

  // Banks with a schedulable row hit, per pool
  logic [BANKS-1:0] read_hit_bank;
  logic [BANKS-1:0] write_hit_bank;

  always_comb begin
    read_hit_bank = '0;
    write_hit_bank = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (i < READS) begin
        read_hit_bank = read_hit_bank | (entry_bank_hot[i] & {BANKS{entry_schedulable[i] & entry_row_hit[i]}});
      end else begin
        write_hit_bank = write_hit_bank | (entry_bank_hot[i] & {BANKS{entry_schedulable[i] & entry_row_hit[i]}});
      end
    end
  end

  // Relation of a bank to the one in the DFI register: same bank, same group, same rank or
  // other rank, one-hot in that bit order
  function automatic logic [3:0] relation(input logic [BANK_W-1:0] bank, input logic [BANK_W-1:0] registered);
    logic same_rank;
    logic same_group;
    logic same_bank;
    same_rank = bank[BANK_W-1] == registered[BANK_W-1];
    same_group = bank[BANK_W-1:2] == registered[BANK_W-1:2];
    same_bank = bank == registered;
    return {~same_rank, same_rank & ~same_group, same_group & ~same_bank, same_bank};
  endfunction

  // Per-bank flags with the rank gates folded in, for a column command and for a row miss
  // (PRE on an open bank, else ACT). A row miss of an open bank also waits while its pool has
  // a schedulable row hit there, except for a forcing entry. A write's row miss waits on read
  // row hits too while reads go first, because its PRE comes due at T_RAS after a read's ACT
  // and would close the row before the read's RD. Reads never wait on write row hits, since
  // in read mode a write may not reach its column command for as long as reads stream.
  logic [BANKS-1:0] read_column_ok;
  logic [BANKS-1:0] write_column_ok;
  logic [BANKS-1:0] miss_forced_ok;
  logic [BANKS-1:0] read_miss_ok;
  logic [BANKS-1:0] write_miss_ok;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic rank;
      rank = b >= BANKS / RANKS;
      read_column_ok[b] = read_base[b] & rank_ok_next[rank];
      write_column_ok[b] = write_base[b] & rank_ok_next[rank];
      miss_forced_ok[b] = table_open[b] ? (pre_base[b] & rank_ok_next[rank]) : (act_base[b] & act_rank_ok_next[rank]);
      read_miss_ok[b] = miss_forced_ok[b] & ~(table_open[b] & read_hit_bank[b]);
      write_miss_ok[b] = miss_forced_ok[b] & ~(table_open[b] & (write_hit_bank[b] | (read_first & read_hit_bank[b])));
    end
  end

  // Next command of a bank meets timing in the next cycle. The flags from the counts are looked
  // up through the registered one-hot bank, and the DFI register's hold through the relation.
  function automatic logic timing_met(
    input logic [BANKS-1:0] bank_hot,
    input logic [3:0]       bank_relation,
    input logic             row_hit,
    input logic [BANKS-1:0] open,
    input logic [BANKS-1:0] column_ok,
    input logic [BANKS-1:0] miss_ok,
    input logic [3:0]       column_hold,
    input logic [3:0]       pre_hold,
    input logic [3:0]       act_hold
  );
    logic flag;
    logic [3:0] hold;
    if (row_hit) begin
      flag = (bank_hot & column_ok) != '0;
      hold = column_hold;
    end else begin
      flag = (bank_hot & miss_ok) != '0;
      hold = ((bank_hot & open) != '0) ? pre_hold : act_hold;
    end
    return flag & ((bank_relation & hold) == '0);
  endfunction

  // Forcing entries
  logic read_forced_hit;
  logic write_forced_hit;
  logic read_forced_ok;
  logic write_forced_ok;

  always_comb begin
    read_forced_hit = 1'b0;
    write_forced_hit = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (i < READS) begin
        read_forced_hit = read_forced_hit | (forced_entry[i] & entry_row_hit[i]);
      end else begin
        write_forced_hit = write_forced_hit | (forced_entry[i] & entry_row_hit[i]);
      end
    end
  end

  logic [BANKS-1:0] read_forced_hot;
  logic [BANKS-1:0] write_forced_hot;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      read_forced_hot[b] = read_forced_bank == BANK_W'(b);
      write_forced_hot[b] = write_forced_bank == BANK_W'(b);
    end
  end

  assign read_forced_ok = timing_met(read_forced_hot, relation(read_forced_bank, registered_bank), read_forced_hit,
                                     table_open, read_column_ok, miss_forced_ok,
                                     read_relation_hold, pre_relation_hold, act_relation_hold);
  assign write_forced_ok = timing_met(write_forced_hot, relation(write_forced_bank, registered_bank), write_forced_hit,
                                      table_open, write_column_ok, miss_forced_ok,
                                      write_relation_hold, pre_relation_hold, act_relation_hold);

  // Entries in each pool's forced bank, and over-age row hits among them. Those row hits still
  // go ahead of the forcing entry's PRE, so a bank whose entries are all over age serves its open
  // row before it switches rows.
  logic [ENTRIES-1:0] in_forced_bank;
  logic read_forced_bank_hit;
  logic write_forced_bank_hit;

  always_comb begin
    read_forced_bank_hit = 1'b0;
    write_forced_bank_hit = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (i < READS) begin
        in_forced_bank[i] = read_forced & (entry_bank[i] == read_forced_bank) & ~forced_entry[i];
        read_forced_bank_hit = read_forced_bank_hit | (in_forced_bank[i] & entry_schedulable[i] & entry_row_hit[i] & entry_over_age[i]);
      end else begin
        in_forced_bank[i] = write_forced & (entry_bank[i] == write_forced_bank) & ~forced_entry[i];
        write_forced_bank_hit = write_forced_bank_hit | (in_forced_bank[i] & entry_schedulable[i] & entry_row_hit[i] & entry_over_age[i]);
      end
    end
  end

  // Ready bit of every entry
  logic [ENTRIES-1:0] ready_next;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      logic [3:0] bank_relation;
      logic timing_ok;
      logic forced_ok;
      logic bank_ok;
      bank_relation = relation(entry_bank[i], registered_bank);
      if (i < READS) begin
        timing_ok = timing_met(entry_bank_hot[i], bank_relation, entry_row_hit[i],
                               table_open, read_column_ok, read_miss_ok,
                               read_relation_hold, pre_relation_hold, act_relation_hold);
        forced_ok = read_forced_ok & (read_forced_hit | ~read_forced_bank_hit);
      end else begin
        timing_ok = timing_met(entry_bank_hot[i], bank_relation, entry_row_hit[i],
                               table_open, write_column_ok, write_miss_ok,
                               write_relation_hold, pre_relation_hold, act_relation_hold);
        forced_ok = write_forced_ok & (write_forced_hit | ~write_forced_bank_hit);
      end
      bank_ok = ~in_forced_bank[i] | (entry_row_hit[i] & entry_over_age[i]);
      ready_next[i] = entry_schedulable[i] & (forced_entry[i] ? forced_ok : (bank_ok & timing_ok));
    end
  end

  // Row state never changes under a set ready bit, because a bank's flags drop in the cycle of
  // each ACT or PRE in the DFI register, so the pick takes the command kind from the entry.
  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_ready <= '0;
    end else begin
      candidate_ready <= ready_next;
    end
  end

  always_comb begin
    bank_pending = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      bank_pending = bank_pending | (entry_bank_hot[i] & {BANKS{entry_valid[i]}});
    end
  end

endmodule
