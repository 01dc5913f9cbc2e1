// Per-bank candidate pick (E5): one read and one write candidate per bank.
// Within a bank and pool an over-age entry goes first, then the oldest row hit, then the
// oldest entry. The pick is a wide AND over the age matrix. We register per entry whether
// it is a candidate that meets timing in the next cycle, together with the command it needs,
// so the channel pick only has to apply the command that it issued last.
module mcs_ch_bank_pick
  import lodwar_mcs_pkg::*;
#(
  parameter int READ_POOL_DEPTH = 32,
  localparam int ENTRIES = READ_POOL_DEPTH + WRITE_POOL_DEPTH
) (
  input  logic                               clk,
  input  logic                               rst,
  input  logic [ENTRIES-1:0]                 entry_schedulable,
  input  logic [ENTRIES-1:0][BANK_W-1:0]     entry_bank,
  input  logic [ENTRIES-1:0]                 entry_row_hit,
  input  logic [ENTRIES-1:0]                 entry_bank_open,
  input  logic [ENTRIES-1:0]                 entry_over_age,
  input  logic [ENTRIES-1:0][ENTRIES-1:0]    entry_older,
  input  logic [BANKS-1:0]                   act_next,
  input  logic [BANKS-1:0]                   pre_next,
  input  logic [BANKS-1:0]                   read_next,
  input  logic [BANKS-1:0]                   write_next,
  output logic [ENTRIES-1:0]                 candidate_ready,
  output logic [ENTRIES-1:0]                 candidate_column,
  output logic [ENTRIES-1:0]                 candidate_pre
);

  localparam int READS = READ_POOL_DEPTH;

  logic [ENTRIES-1:0] candidate_next;

  // Entry j beats entry i when it is in a higher class, or in the same class and older. The
  // classes are over age, then row hit, then the rest.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic beaten;

    always_comb begin
      beaten = 1'b0;
      for (int j = 0; j < ENTRIES; j++) begin
        logic beats;
        logic same_class;
        same_class = (entry_over_age[j] & entry_over_age[i])
                   | (~entry_over_age[j] & ~entry_over_age[i] & (entry_row_hit[j] == entry_row_hit[i]));
        beats = (entry_over_age[j] & ~entry_over_age[i])
              | (~entry_over_age[j] & ~entry_over_age[i] & entry_row_hit[j] & ~entry_row_hit[i])
              | (same_class & entry_older[j][i]);
        if ((j != i) & ((i < READS) == (j < READS))) begin
          beaten = beaten | (entry_schedulable[j] & (entry_bank[j] == entry_bank[i]) & beats);
        end
      end
    end

    assign candidate_next[i] = entry_schedulable[i] & ~beaten;
  end

  // Timing of the command each entry needs next
  logic [ENTRIES-1:0] timing_next;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (entry_row_hit[i]) begin
        timing_next[i] = (i < READS) ? read_next[entry_bank[i]] : write_next[entry_bank[i]];
      end else if (entry_bank_open[i]) begin
        timing_next[i] = pre_next[entry_bank[i]];
      end else begin
        timing_next[i] = act_next[entry_bank[i]];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_ready <= '0;
    end else begin
      candidate_ready <= candidate_next & timing_next;
    end
  end

  always_ff @(posedge clk) begin
    candidate_column <= entry_row_hit;
    candidate_pre <= ~entry_row_hit & entry_bank_open;
  end

endmodule
