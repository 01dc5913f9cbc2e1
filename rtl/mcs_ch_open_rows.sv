// Open-row table of one channel, updated from the DFI register
module mcs_ch_open_rows
  import lodwar_mcs_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         test_enable,
  input  logic                         broadcast_act,
  input  logic                         broadcast_pre,
  input  logic                         broadcast_pre_all,
  input  logic [BANK_W-1:0]            broadcast_bank,
  input  logic [ROW_W-1:0]             broadcast_row,
  output logic [BANKS-1:0]             table_open,
  output logic [BANKS-1:0][ROW_W-1:0]  table_row
);

  localparam int RANK_BANKS = BANK_GROUPS * BANKS_PER_GROUP;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_open <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (broadcast_act & (broadcast_bank == BANK_W'(b))) begin
          table_open[b] <= 1'b1;
        end else if (broadcast_pre & (broadcast_bank == BANK_W'(b))) begin
          table_open[b] <= 1'b0;
        end else if (broadcast_pre_all & (broadcast_bank[BANK_W-1] == 1'(b / RANK_BANKS))) begin
          table_open[b] <= 1'b0;
        end
      end
    end
  end

  // Row of a closed bank is never read, so it loads only on ACT, through a clock gate per bank
  for (genvar b = 0; b < BANKS; b++) begin : g_row
    logic gated_clk;

    mcs_clock_gate u_gate (
      .clk         (clk),
      .enable      (broadcast_act & (broadcast_bank == BANK_W'(b))),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    logic [ROW_W-1:0] row;

    always_ff @(posedge gated_clk) begin
      row <= broadcast_row;
    end

    assign table_row[b] = row;
  end

endmodule
