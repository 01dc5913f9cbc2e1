// Per-bank candidates (E5): one read and one write candidate per bank.
// Entries of one bank share its timing, so the oldest-first channel pick already takes the
// oldest of a bank for a given command. Here we only keep a row miss from closing a row that
// still has a schedulable row hit of its pool, and let the oldest forcing entry of each pool
// take its bank. The registered ready bit means that the entry's next command meets timing.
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

  // Oldest forcing entry of each pool and its bank
  input  logic [ENTRIES-1:0]                 forced_entry,
  input  logic                               read_forced,
  input  logic [BANK_W-1:0]                  read_forced_bank,
  input  logic                               write_forced,
  input  logic [BANK_W-1:0]                  write_forced_bank,

  // Timing flags for the next cycle
  input  logic [BANKS-1:0]                   act_next,
  input  logic [BANKS-1:0]                   pre_next,
  input  logic [BANKS-1:0]                   read_next,
  input  logic [BANKS-1:0]                   write_next,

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

  // Command timing per bank for a row hit and for a row miss of each pool
  logic [BANKS-1:0] read_miss_ok;
  logic [BANKS-1:0] write_miss_ok;
  logic [BANKS-1:0] miss_forced_ok;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      miss_forced_ok[b] = table_open[b] ? pre_next[b] : act_next[b];
      read_miss_ok[b] = miss_forced_ok[b] & ~(table_open[b] & read_hit_bank[b]);
      write_miss_ok[b] = miss_forced_ok[b] & ~(table_open[b] & write_hit_bank[b]);
    end
  end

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

  assign read_forced_ok = read_forced_hit ? read_next[read_forced_bank] : miss_forced_ok[read_forced_bank];
  assign write_forced_ok = write_forced_hit ? write_next[write_forced_bank] : miss_forced_ok[write_forced_bank];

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
      logic timing_ok;
      logic forced_ok;
      logic bank_ok;
      if (i < READS) begin
        timing_ok = entry_row_hit[i] ? ((entry_bank_hot[i] & read_next) != '0) : ((entry_bank_hot[i] & read_miss_ok) != '0);
        forced_ok = read_forced_ok & (read_forced_hit | ~read_forced_bank_hit);
      end else begin
        timing_ok = entry_row_hit[i] ? ((entry_bank_hot[i] & write_next) != '0) : ((entry_bank_hot[i] & write_miss_ok) != '0);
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
