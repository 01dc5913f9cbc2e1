// Start-up precharge, per-rank refresh and idle-row close of one channel.
// After reset each rank waits the reset value of tRFC and gets a precharge-all once
// init_complete has been seen. From then on a rank whose tREFI count expires is closed to
// pool commands, precharged if any bank is open and refreshed. A bank whose row sees no
// command and no pending request for the idle timeout is precharged.
module mcs_ch_refresh
  import lodwar_mcs_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 refresh_enable,
  input  logic [13:0]          refresh_interval,
  input  logic [7:0]           idle_timeout,
  input  logic                 init_complete,

  // Command in the DFI register
  input  logic                 broadcast_valid,
  input  logic                 broadcast_pre_all,
  input  logic                 broadcast_refresh,
  input  logic [BANK_W-1:0]    broadcast_bank,
  input  logic                 issue_valid,

  // Pool allocation
  input  logic                 allocate_valid,
  input  logic [BANK_W-1:0]    allocate_bank,

  input  logic [BANKS-1:0]     table_open,
  input  logic [RANKS-1:0]     pre_all_ok,
  input  logic [RANKS-1:0]     refresh_ok,

  output logic                 init_seen,
  output logic [RANKS-1:0]     rank_blocked,
  output logic [RANKS-1:0]     rank_blocked_next,
  output logic [RANKS-1:0]     pre_all_go,
  output logic [RANKS-1:0]     refresh_go,
  output logic [BANKS-1:0]     close_request
);

  localparam int RANK_BANKS = BANK_GROUPS * BANKS_PER_GROUP;
  localparam logic [8:0] START_WAIT = 9'd280;

  // Start-up wait, counted from reset release whether or not init_complete is seen
  logic [8:0] start_count;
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
      pre_all_go[r] = pre_all_ok[r] & ((start_pending[r] & init_seen & start_done) | (~start_pending[r] & refresh_pending[r] & any_open[r]));
      refresh_go[r] = refresh_ok[r] & ~start_pending[r] & refresh_pending[r] & ~any_open[r];
    end
  end

  // Requests pending per bank
  logic [BANKS-1:0][6:0] bank_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_pending <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        bank_pending[b] <= bank_pending[b] + 7'(allocate_valid & (allocate_bank == BANK_W'(b))) - 7'(issue_valid & (broadcast_bank == BANK_W'(b)));
      end
    end
  end

  // Idle-row timers in units of 16 cycles. The prescaler runs freely, so a bank closes only
  // after it has counted one tick more than the timeout, which is at least the full time.
  logic [3:0] idle_prescale;
  logic [BANKS-1:0][8:0] idle_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      idle_prescale <= '0;
      idle_count <= '0;
    end else begin
      idle_prescale <= idle_prescale + 1'b1;
      for (int b = 0; b < BANKS; b++) begin
        logic touched;
        touched = broadcast_valid & ((broadcast_bank == BANK_W'(b)) | ((broadcast_pre_all | broadcast_refresh) & (broadcast_bank[BANK_W-1] == 1'(b / RANK_BANKS))));
        if (touched | ~table_open[b] | (bank_pending[b] != '0)) begin
          idle_count[b] <= '0;
        end else if ((idle_prescale == 4'hf) & (idle_count[b] != 9'h1ff)) begin
          idle_count[b] <= idle_count[b] + 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      close_request[b] = table_open[b] & (bank_pending[b] == '0) & (idle_timeout != '0) & (idle_count[b] > 9'(idle_timeout)) & ~rank_blocked[b / RANK_BANKS];
    end
  end

endmodule
