// Read or write preference, forcing and the holds of one channel.
// Reads go first until the write pool reaches the high mark, then writes drain to the low
// mark and hold reads while a write is schedulable. A schedulable entry that is over age, or
// a write that a read waits on, forces its own kind and holds every command of the other kind.
// The oldest forcing entry of each pool is found on the pool's age matrix, and between the two
// pools the larger age counter decides, the write on a tie because it may free a read.
// The decision is pipelined over two cycles, which only delays a force or a hold.
module mcs_ch_mode
  import lodwar_mcs_pkg::*;
#(
  parameter int READ_POOL_DEPTH = READ_POOL_DEPTH_DEFAULT,
  localparam int ENTRIES = READ_POOL_DEPTH + WRITE_POOL_DEPTH
) (
  input  logic                                         clk,
  input  logic                                         rst,
  input  logic [5:0]                                   write_high_mark,
  input  logic [5:0]                                   write_low_mark,
  input  logic [5:0]                                   write_count,
  input  logic [ENTRIES-1:0]                           entry_schedulable,
  input  logic [ENTRIES-1:0]                           entry_over_age,
  input  logic [ENTRIES-1:0]                           entry_row_hit,
  input  logic [ENTRIES-1:0][BANK_W-1:0]               entry_bank,
  input  logic [ENTRIES-1:0][7:0]                      entry_age,
  input  logic [READ_POOL_DEPTH-1:0][READ_POOL_DEPTH-1:0]   read_older,
  input  logic [WRITE_POOL_DEPTH-1:0][WRITE_POOL_DEPTH-1:0] write_older,
  input  logic [WRITE_POOL_DEPTH-1:0]                  write_waited_on,
  input  logic [BANKS-1:0]                             column_bank_ok,
  input  logic                                         issue_valid,
  input  logic                                         issue_write,
  input  logic                                         issue_rank,

  // Oldest forcing entry of each pool, for the bank pick
  output logic [ENTRIES-1:0]                           forced_entry,
  output logic                                         read_forced,
  output logic [BANK_W-1:0]                            read_forced_bank,
  output logic                                         write_forced,
  output logic [BANK_W-1:0]                            write_forced_bank,

  // Channel pick controls
  output logic                                         read_first,
  output logic                                         read_held,
  output logic                                         write_held,
  output logic                                         column_hold
);

  localparam int READS = READ_POOL_DEPTH;
  localparam int WRITES = WRITE_POOL_DEPTH;

  // Write drain
  logic write_mode;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_mode <= 1'b0;
    end else if (write_count >= write_high_mark) begin
      write_mode <= 1'b1;
    end else if (write_count <= write_low_mark) begin
      write_mode <= 1'b0;
    end
  end

  // Forcing entries
  logic [ENTRIES-1:0] forcing;
  logic write_waiting;

  always_comb begin
    for (int i = 0; i < READS; i++) begin
      forcing[i] = entry_schedulable[i] & entry_over_age[i];
    end
    for (int i = 0; i < WRITES; i++) begin
      forcing[READS + i] = entry_schedulable[READS + i] & (entry_over_age[READS + i] | write_waited_on[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_waiting <= 1'b0;
    end else begin
      write_waiting <= entry_schedulable[ENTRIES-1:READS] != '0;
    end
  end

  // Oldest forcing entry of each pool
  logic [READS-1:0] read_oldest;
  logic [WRITES-1:0] write_oldest;
  logic read_oldest_any;
  logic write_oldest_any;

  mcs_ch_oldest #(
    .DEPTH (READS)
  ) u_read_oldest (
    .request (forcing[READS-1:0]),
    .older   (read_older),
    .grant   (read_oldest),
    .any     (read_oldest_any)
  );

  mcs_ch_oldest #(
    .DEPTH (WRITES)
  ) u_write_oldest (
    .request (forcing[ENTRIES-1:READS]),
    .older   (write_older),
    .grant   (write_oldest),
    .any     (write_oldest_any)
  );

  logic [BANK_W-1:0] read_oldest_bank;
  logic [BANK_W-1:0] write_oldest_bank;

  always_comb begin
    read_oldest_bank = '0;
    write_oldest_bank = '0;
    for (int i = 0; i < READS; i++) begin
      read_oldest_bank = read_oldest_bank | (entry_bank[i] & {BANK_W{read_oldest[i]}});
    end
    for (int i = 0; i < WRITES; i++) begin
      write_oldest_bank = write_oldest_bank | (entry_bank[READS + i] & {BANK_W{write_oldest[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      forced_entry <= '0;
      read_forced <= 1'b0;
      write_forced <= 1'b0;
    end else begin
      forced_entry <= {write_oldest, read_oldest};
      read_forced <= read_oldest_any;
      write_forced <= write_oldest_any;
    end
  end

  always_ff @(posedge clk) begin
    read_forced_bank <= read_oldest_bank;
    write_forced_bank <= write_oldest_bank;
  end

  // Forced kind: the larger age of the two oldest forcing entries, the write on a tie
  logic [7:0] read_forced_age;
  logic [7:0] write_forced_age;
  logic read_forced_hit;
  logic write_forced_hit;
  logic read_forced_over_age;
  logic write_forced_over_age;
  logic force_read;
  logic force_write;

  always_comb begin
    read_forced_age = '0;
    write_forced_age = '0;
    read_forced_hit = 1'b0;
    write_forced_hit = 1'b0;
    read_forced_over_age = 1'b0;
    write_forced_over_age = 1'b0;
    for (int i = 0; i < READS; i++) begin
      read_forced_age = read_forced_age | (entry_age[i] & {8{forced_entry[i]}});
      read_forced_hit = read_forced_hit | (forced_entry[i] & entry_row_hit[i]);
      read_forced_over_age = read_forced_over_age | (forced_entry[i] & entry_over_age[i]);
    end
    for (int i = 0; i < WRITES; i++) begin
      write_forced_age = write_forced_age | (entry_age[READS + i] & {8{forced_entry[READS + i]}});
      write_forced_hit = write_forced_hit | (forced_entry[READS + i] & entry_row_hit[READS + i]);
      write_forced_over_age = write_forced_over_age | (forced_entry[READS + i] & entry_over_age[READS + i]);
    end
  end

  assign force_write = write_forced & (~read_forced | (write_forced_age >= read_forced_age));
  assign force_read = read_forced & ~force_write;

  // Direction and rank of the last column command
  logic last_write;
  logic last_rank;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_write <= 1'b0;
      last_rank <= 1'b0;
    end else if (issue_valid) begin
      last_write <= issue_write;
      last_rank <= issue_rank;
    end
  end

  // Column hold for an over-age row hit that waits only on the bus turnaround. The hold is
  // registered a cycle after the forcing entry that it exempts, so when that entry changes the
  // hold can exempt the wrong entry for one cycle.
  logic [BANK_W-1:0] held_bank;
  logic held_row_hit;
  logic turnaround;
  logic hold;

  assign held_bank = force_write ? write_forced_bank : read_forced_bank;
  assign held_row_hit = force_write ? (write_forced_hit & write_forced_over_age) : (force_read & read_forced_hit & read_forced_over_age);
  assign turnaround = (force_write != last_write) | (held_bank[BANK_W-1] != last_rank);
  assign hold = held_row_hit & turnaround & column_bank_ok[held_bank];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_first <= 1'b1;
      read_held <= 1'b0;
      write_held <= 1'b0;
      column_hold <= 1'b0;
    end else begin
      read_first <= force_read | (~force_write & ~write_mode);
      read_held <= force_write | (~force_read & write_mode & write_waiting);
      write_held <= force_read;
      column_hold <= hold;
    end
  end

endmodule
