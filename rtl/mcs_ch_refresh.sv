// Start-up precharge, per-rank refresh and idle-row close of one channel.
// After reset each rank waits the largest tRFC that the register holds and gets a precharge-all once
// init_complete has been seen. From then on a rank whose tREFI count expires is closed to
// pool commands, precharged if any bank is open and refreshed. A bank whose row sees no
// command and no pending request for the idle timeout is precharged. These side commands are
// chosen a cycle ahead and registered, so the channel pick only has to let them through.
module mcs_ch_refresh
  import lodwar_mcs_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 refresh_enable,
  input  logic [13:0]          refresh_interval,
  input  logic [7:0]           idle_timeout,
  input  logic                 idle_tick,
  input  logic                 init_complete,

  // Command in the DFI register
  input  logic                 broadcast_valid,
  input  logic                 broadcast_side,
  input  logic                 broadcast_pre_all,
  input  logic                 broadcast_refresh,
  input  logic [BANK_W-1:0]    broadcast_bank,

  // Banks with a valid pool entry
  input  logic [BANKS-1:0]     bank_pending,

  input  logic [BANKS-1:0]     table_open,
  input  logic [BANKS-1:0]     pre_ok,
  input  logic [RANKS-1:0]     pre_all_ok,
  input  logic [RANKS-1:0]     refresh_ok,

  output logic                 init_seen,
  output logic [RANKS-1:0]     rank_blocked,
  output logic [RANKS-1:0]     rank_blocked_next,

  // Side command for the next edge
  input  logic                 side_taken,
  output logic                 side_valid,
  output logic                 side_pre,
  output logic                 side_pre_all,
  output logic [BANK_W-1:0]    side_bank
);

  localparam int RANK_BANKS = BANK_GROUPS * BANKS_PER_GROUP;
  // A REF may have issued just before the reset, and the reset returns T_RFC to its reset value,
  // so the wait covers the largest T_RFC that the register holds.
  localparam logic [10:0] START_WAIT = 11'd1024;

  // Start-up wait, counted from reset release whether or not init_complete is seen
  logic [10:0] start_count;
  logic start_done;
  logic init_seen_next;

  assign start_done = start_count == '0;
  assign init_seen_next = init_seen | init_complete;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_count <= START_WAIT;
      init_seen <= 1'b0;
    end else begin
      if (~start_done) begin
        start_count <= start_count - 1'b1;
      end
      init_seen <= init_seen_next;
    end
  end

  // Per-rank state, cleared by the command in the DFI register
  logic [RANKS-1:0] start_pending;
  logic [RANKS-1:0] start_pending_next;
  logic [RANKS-1:0] refresh_pending;
  logic [RANKS-1:0] refresh_pending_next;
  logic [RANKS-1:0][13:0] refresh_count;
  logic [RANKS-1:0] any_open;

  always_comb begin
    for (int r = 0; r < RANKS; r++) begin
      logic this_rank;
      logic expired;
      this_rank = broadcast_bank[BANK_W-1] == 1'(r);
      expired = ~start_pending[r] & refresh_enable & (refresh_count[r] + 1'b1 >= refresh_interval);
      any_open[r] = table_open[r*RANK_BANKS +: RANK_BANKS] != '0;
      start_pending_next[r] = start_pending[r] & ~(broadcast_pre_all & this_rank);
      refresh_pending_next[r] = (refresh_pending[r] & ~(broadcast_refresh & this_rank)) | expired;
      rank_blocked_next[r] = ~init_seen_next | start_pending_next[r] | refresh_pending_next[r];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      start_pending <= '1;
      refresh_pending <= '0;
      refresh_count <= '0;
    end else begin
      start_pending <= start_pending_next;
      refresh_pending <= refresh_pending_next;
      for (int r = 0; r < RANKS; r++) begin
        if (start_pending[r] | ~refresh_enable | (refresh_count[r] + 1'b1 >= refresh_interval)) begin
          refresh_count[r] <= '0;
        end else begin
          refresh_count[r] <= refresh_count[r] + 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int r = 0; r < RANKS; r++) begin
      rank_blocked[r] = ~init_seen | start_pending[r] | refresh_pending[r];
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

  // Idle-row timers in units of 16 cycles. The prescaler runs freely, so a bank closes after
  // between timeout - 1 and timeout units.
  logic [BANKS-1:0][7:0] idle_count;
  logic [BANKS-1:0] close_request;

  always_ff @(posedge clk) begin
    if (rst) begin
      idle_count <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (bank_busy[b] | ~table_open[b] | bank_pending[b]) begin
          idle_count[b] <= '0;
        end else if (idle_tick & (idle_count[b] != 8'hff)) begin
          idle_count[b] <= idle_count[b] + 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      close_request[b] = table_open[b] & ~bank_pending[b] & (idle_timeout != '0) & (idle_count[b] >= idle_timeout) & ~rank_blocked[b / RANK_BANKS];
    end
  end

  // Side command for the edge after next. The timing flags cover commands up to the one in
  // the DFI register, which the busy terms cover, and pool commands to a refreshing rank or
  // an idle bank cannot fall on the edge in between. One side command at a time, so the
  // open-row table has caught up with the last one before the next is chosen. A side command
  // that the pick did not take is chosen afresh.
  // The close search starts one past the bank of the last idle close. A fixed order would let
  // traffic to lower-numbered banks, which keeps some of them due, pass over a bank for ever.
  logic [RANKS-1:0] pre_all_go;
  logic [RANKS-1:0] refresh_go;
  logic [BANKS-1:0] close_go;
  logic [BANKS-1:0] close_after_last;
  logic side_free;
  logic side_any;
  logic side_rank;
  logic [BANK_W-1:0] close_last;
  logic [BANK_W-1:0] close_first;
  logic [BANK_W-1:0] close_wrapped;
  logic [BANK_W-1:0] close_bank;

  always_comb begin
    for (int r = 0; r < RANKS; r++) begin
      pre_all_go[r] = pre_all_ok[r] & ~rank_busy[r] & ((start_pending[r] & init_seen & start_done) | (~start_pending[r] & refresh_pending[r] & any_open[r]));
      refresh_go[r] = refresh_ok[r] & ~rank_busy[r] & ~start_pending[r] & refresh_pending[r] & ~any_open[r];
    end
    close_go = close_request & pre_ok & ~bank_busy;
    for (int b = 0; b < BANKS; b++) begin
      close_after_last[b] = close_go[b] & (BANK_W'(b) > close_last);
    end
    close_first = '0;
    close_wrapped = '0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (close_after_last[b]) begin
        close_first = BANK_W'(b);
      end
      if (close_go[b]) begin
        close_wrapped = BANK_W'(b);
      end
    end
    close_bank = (close_after_last != '0) ? close_first : close_wrapped;
  end

  assign side_free = ~side_taken & ~broadcast_side;
  assign side_any = (pre_all_go != '0) | (refresh_go != '0);
  assign side_rank = ~(pre_all_go[0] | refresh_go[0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      side_valid <= 1'b0;
      side_pre <= 1'b0;
      side_pre_all <= 1'b0;
      side_bank <= '0;
    end else begin
      side_valid <= side_free & (side_any | (close_go != '0));
      side_pre <= ~side_any;
      side_pre_all <= side_any & pre_all_go[side_rank];
      side_bank <= side_any ? {side_rank, {(BANK_W-1){1'b0}}} : close_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      close_last <= '1;
    end else if (side_taken & side_pre) begin
      close_last <= side_bank;
    end
  end

endmodule
