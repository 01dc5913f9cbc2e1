// Read or write preference, forcing and the column hold of one channel.
// Reads go first until the write pool reaches the high mark, then writes drain to the low
// mark. A schedulable entry that is over age, or a write that a read waits on, forces its
// own pool, the oldest of them deciding. While that entry is an over-age row hit that needs
// a bus turnaround (other direction or other rank than the last column command), we hold the
// column commands of every other entry, so the turnaround it waits for comes free.
// The decision is pipelined over three cycles, which only delays a force or a hold.
module mcs_ch_mode
  import lodwar_mcs_pkg::*;
#(
  parameter int READ_POOL_DEPTH = 32,
  localparam int ENTRIES = READ_POOL_DEPTH + WRITE_POOL_DEPTH
) (
  input  logic                               clk,
  input  logic                               rst,
  input  logic [5:0]                         write_high_mark,
  input  logic [5:0]                         write_low_mark,
  input  logic [5:0]                         write_count,
  input  logic [ENTRIES-1:0]                 entry_schedulable,
  input  logic [ENTRIES-1:0]                 entry_over_age,
  input  logic [ENTRIES-1:0]                 entry_row_hit,
  input  logic [ENTRIES-1:0][BANK_W-1:0]     entry_bank,
  input  logic [ENTRIES-1:0][ENTRIES-1:0]    entry_older,
  input  logic [WRITE_POOL_DEPTH-1:0]        write_waited_on,
  input  logic [BANKS-1:0]                   column_bank_ok,
  input  logic                               issue_valid,
  input  logic                               issue_write,
  input  logic                               issue_rank,
  output logic                               read_first,
  output logic [ENTRIES-1:0]                 column_held
);

  localparam int READS = READ_POOL_DEPTH;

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

  // Forcing entries, then the oldest of them
  logic [ENTRIES-1:0] forcing;
  logic [ENTRIES-1:0] forcing_registered;
  logic [ENTRIES-1:0] forcing_oldest;
  logic [ENTRIES-1:0] forcing_oldest_registered;
  logic force_read;
  logic force_write;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (i < READS) begin
        forcing[i] = entry_schedulable[i] & entry_over_age[i];
      end else begin
        forcing[i] = entry_schedulable[i] & (entry_over_age[i] | write_waited_on[i - READS]);
      end
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_oldest
    logic passed;

    always_comb begin
      passed = 1'b0;
      for (int j = 0; j < ENTRIES; j++) begin
        if (j != i) begin
          passed = passed | (forcing_registered[j] & ~entry_older[i][j]);
        end
      end
    end

    assign forcing_oldest[i] = forcing_registered[i] & ~passed;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      forcing_registered <= '0;
      forcing_oldest_registered <= '0;
    end else begin
      forcing_registered <= forcing;
      forcing_oldest_registered <= forcing_oldest;
    end
  end

  assign force_read = forcing_oldest_registered[READS-1:0] != '0;
  assign force_write = forcing_oldest_registered[ENTRIES-1:READS] != '0;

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

  // Column hold
  logic [BANK_W-1:0] held_bank;
  logic held_row_hit;
  logic turnaround;
  logic hold;

  always_comb begin
    held_bank = '0;
    held_row_hit = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      held_bank = held_bank | (entry_bank[i] & {BANK_W{forcing_oldest_registered[i]}});
      held_row_hit = held_row_hit | (forcing_oldest_registered[i] & entry_over_age[i] & entry_row_hit[i]);
    end
  end

  assign turnaround = (force_write != last_write) | (held_bank[BANK_W-1] != last_rank);
  assign hold = held_row_hit & turnaround & column_bank_ok[held_bank];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_first <= 1'b1;
      column_held <= '0;
    end else begin
      read_first <= force_read | (~force_write & ~write_mode);
      column_held <= {ENTRIES{hold}} & ~forcing_oldest_registered;
    end
  end

endmodule
