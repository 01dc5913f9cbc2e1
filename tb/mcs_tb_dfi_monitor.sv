`timescale 1ns / 1ps
// DDR4 command decoder, bank-state and timing monitor for one DFI channel
module mcs_tb_dfi_monitor
  import lodwar_mcs_pkg::*;
  import lodwar_mcs_ref_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  longint                cycle,
  input  logic                  init_complete,
  input  sched_config_t         timing,
  input  longint                refresh_restart,

  input  logic [RANKS-1:0]      cs_n,
  input  logic                  act_n,
  input  logic [DFI_ADDR_W-1:0] address,
  input  logic [1:0]            bg,
  input  logic [1:0]            bank,

  output logic                  command_valid,
  output int                    command_kind,
  output logic                  command_rank,
  output logic [1:0]            command_bg,
  output logic [1:0]            command_bank,
  output logic [ROW_W-1:0]      command_row,
  output logic [COL_W-1:0]      command_column,
  output longint                command_cycle,
  output longint                command_earliest,
  output logic [BANKS-1:0]      bank_open,
  output longint                precharge_legal [BANKS],
  output logic [RANKS-1:0]      refresh_pending
);

  localparam longint LONG_AGO = -1000000;
  localparam int START_WAIT = 1024;
  localparam int REFRESH_SLACK = 300;

  // Bank state
  logic [ROW_W-1:0] open_row [BANKS];
  bit               rank_ready [RANKS];
  longint           release_cycle = 0;
  int               reset_low_edges = 0;
  int               init_high_edges = 0;
  bit               armed = 0;

  // Command history
  longint last_act [BANKS];
  longint last_pre [BANKS];
  longint last_rd [BANKS];
  longint last_wr [BANKS];
  longint last_act_group [RANKS][BANK_GROUPS];
  longint last_rd_group [RANKS][BANK_GROUPS];
  longint last_wr_group [RANKS][BANK_GROUPS];
  longint last_rd_rank [RANKS];
  longint last_wr_rank [RANKS];
  longint last_ref [RANKS];
  int     ref_t_rfc [RANKS];
  int     programmed_t_rfc = 0;
  longint refresh_base [RANKS];
  bit     refresh_late_reported [RANKS];
  longint act_window [RANKS][$];
  longint last_column = LONG_AGO;
  longint last_rd_any = LONG_AGO;

  // Refresh due points, counted as the rank's own counter counts them
  longint refresh_count_start [RANKS];
  longint refresh_last_due [RANKS];
  bit     refresh_counting = 0;

  // First cycle that every rule checked so far allows, for the command being decoded
  longint earliest_allowed = LONG_AGO;

  // Commands to one bank are at least three cycles apart, whatever shorter rule is programmed
  localparam int BANK_TURNAROUND = 3;
  longint last_bank_command [BANKS];

  initial begin
    for (int b = 0; b < BANKS; b++) begin
      last_act[b] = LONG_AGO;
      last_pre[b] = LONG_AGO;
      last_rd[b] = LONG_AGO;
      last_wr[b] = LONG_AGO;
      last_bank_command[b] = LONG_AGO;
      open_row[b] = '0;
    end
    for (int r = 0; r < RANKS; r++) begin
      for (int g = 0; g < BANK_GROUPS; g++) begin
        last_act_group[r][g] = LONG_AGO;
        last_rd_group[r][g] = LONG_AGO;
        last_wr_group[r][g] = LONG_AGO;
      end
      last_rd_rank[r] = LONG_AGO;
      last_wr_rank[r] = LONG_AGO;
      last_ref[r] = LONG_AGO;
      ref_t_rfc[r] = 0;
      refresh_base[r] = 0;
      refresh_late_reported[r] = 0;
      rank_ready[r] = 0;
      refresh_count_start[r] = 0;
      refresh_last_due[r] = LONG_AGO;
    end
    bank_open = '0;
    refresh_pending = '0;
    for (int b = 0; b < BANKS; b++)
      precharge_legal[b] = LONG_AGO;
    command_valid = 1'b0;
    command_kind = CMD_NONE;
    command_rank = 1'b0;
    command_bg = '0;
    command_bank = '0;
    command_row = '0;
    command_column = '0;
    command_cycle = 0;
    command_earliest = 0;
  end

  function automatic void rule(bit ok, string name, longint t, string detail);
    if (!ok)
      fail($sformatf("cycle %0d ch%0d: %s violated (%s)", t, CHANNEL, name, detail));
  endfunction

  function automatic void spacing(longint earlier, int minimum, string name, longint t, string detail);
    if (earlier + minimum > earliest_allowed)
      earliest_allowed = earlier + minimum;
    if (t - earlier < minimum)
      fail($sformatf("cycle %0d ch%0d: %s violated, %0d cycles after the earlier command, needs %0d (%s)", t,
                     CHANNEL, name, t - earlier, minimum, detail));
  endfunction

  function automatic string where(int r, int g, int b);
    return $sformatf("rank %0d bg %0d bank %0d", r, g, b);
  endfunction

  function automatic longint later(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  // Precharge rules for one bank
  function automatic void check_precharge(int index, longint t, string detail);
    if (!bank_open[index])
      return;
    spacing(last_act[index], timing.t_ras, "T_RAS (ACT to PRE)", t, detail);
    spacing(last_rd[index], timing.t_rtp, "T_RTP (RD to PRE)", t, detail);
    spacing(last_wr[index], timing.t_wr, "T_WR (WR to PRE)", t, detail);
  endfunction

  always @(posedge clk) begin
    longint t;
    int kind;
    int r;
    int g;
    int b;
    int index;
    string detail;
    logic [2:0] ras_cas_we;

    t = cycle;
    command_valid <= 1'b0;

    // reset and init_complete tracking
    if (!rst_n) begin
      reset_low_edges++;
      if (reset_low_edges >= 4)
        armed = 1;
    end else if (reset_low_edges != 0) begin
      // rows left open by the reset are unknown until the rank's PRE all
      reset_low_edges = 0;
      release_cycle = t;
      bank_open = '0;
      for (int k = 0; k < RANKS; k++) begin
        rank_ready[k] = 0;
        refresh_last_due[k] = LONG_AGO;
      end
    end
    if (init_complete)
      init_high_edges++;

    // decode, once the first reset has acted
    kind = CMD_NONE;
    r = cs_n[0] ? 1 : 0;
    g = int'(bg);
    b = int'(bank);
    index = bank_index(1'(r), bg, bank);
    ras_cas_we = address[16:14];
    detail = where(r, g, b);

    if (!armed) begin
      kind = CMD_NONE;
    end else if (cs_n == 2'b11) begin
      if (act_n !== 1'b1 || address !== '0 || bg !== '0 || bank !== '0)
        fail($sformatf("cycle %0d ch%0d: deselect with act_n %0d address 0x%0h bg %0d bank %0d", t, CHANNEL, act_n,
                       address, bg, bank));
    end else if (cs_n == 2'b00 || $isunknown(cs_n)) begin
      fail($sformatf("cycle %0d ch%0d: chip selects 2'b%b", t, CHANNEL, cs_n));
    end else if (act_n === 1'b0) begin
      kind = CMD_ACT;
    end else begin
      case (ras_cas_we)
        3'b101: kind = CMD_RD;
        3'b100: kind = CMD_WR;
        3'b010: kind = address[10] ? CMD_PREA : CMD_PRE;
        3'b001: kind = CMD_REF;
        default:
          fail($sformatf("cycle %0d ch%0d: illegal command, act_n 1 with A16..A14 = %03b (address 0x%0h)", t, CHANNEL,
                         ras_cas_we, address));
      endcase
    end

    if (kind != CMD_NONE) begin
      earliest_allowed = LONG_AGO;

      // no command before init_complete, in reset, or before the rank's PRE all
      if (init_high_edges < 2)
        fail($sformatf("cycle %0d ch%0d: command before dfi%0d_init_complete was high", t, CHANNEL, CHANNEL));
      if (!rst_n && reset_low_edges >= 4)
        fail($sformatf("cycle %0d ch%0d: command %0d edges into mclk reset", t, CHANNEL, reset_low_edges - 1));
      if (!rank_ready[r]) begin
        if (kind != CMD_PREA)
          fail($sformatf("cycle %0d ch%0d: rank %0d gets a %s before its PRE all after reset", t, CHANNEL, r,
                         command_name(kind)));
        else if (t < release_cycle + START_WAIT)
          fail($sformatf("cycle %0d ch%0d: rank %0d PRE all only %0d cycles after reset release, needs %0d", t,
                         CHANNEL, r, t - release_cycle, START_WAIT));
      end

      // An mclk reset leaves the DRAM alone, so a REF from before it still holds the rank for the
      // T_RFC that was programmed when it issued, not for the register's reset value
      spacing(last_ref[r], ref_t_rfc[r], "T_RFC (REF to any command)", t, detail);

      case (kind)
        CMD_ACT: begin
          rule(!bank_open[index], "ACT only to a closed bank", t, detail);
          spacing(last_pre[index], timing.t_rp, "T_RP (PRE to ACT)", t, detail);
          spacing(last_act[index], timing.t_rc, "T_RC (ACT to ACT, same bank)", t, detail);
          for (int k = 0; k < BANK_GROUPS; k++)
            spacing(last_act_group[r][k], k == g ? timing.t_rrd_l : timing.t_rrd_s,
                    k == g ? "T_RRD_L" : "T_RRD_S", t, detail);
          if (act_window[r].size() >= 4)
            spacing(act_window[r][act_window[r].size() - 4], timing.t_faw, "T_FAW (fifth ACT)", t, detail);
          act_window[r].push_back(t);
          if (act_window[r].size() > 4)
            void'(act_window[r].pop_front());
          bank_open[index] = 1'b1;
          open_row[index] = address[ROW_W-1:0];
          last_act[index] = t;
          last_act_group[r][g] = t;
        end

        CMD_RD, CMD_WR: begin
          automatic bit write = (kind == CMD_WR);
          if (address[12] !== 1'b1 || address[10] !== 1'b0 || address[2:0] !== 3'b000 || address[17] !== 1'b0 ||
              address[13] !== 1'b0 || address[11] !== 1'b0)
            fail($sformatf("cycle %0d ch%0d: column command address 0x%0h has wrong fixed bits", t, CHANNEL, address));
          rule(bank_open[index], write ? "WR only to an open bank" : "RD only to an open bank", t, detail);
          spacing(last_act[index], timing.t_rcd, "T_RCD (ACT to column)", t, detail);
          spacing(last_column, 2, "two cycles between column commands", t, detail);
          for (int k = 0; k < BANK_GROUPS; k++) begin
            if (write)
              spacing(last_wr_group[r][k], k == g ? timing.t_ccd_l : timing.t_ccd_s,
                      k == g ? "T_CCD_L (WR to WR)" : "T_CCD_S (WR to WR)", t, detail);
            else begin
              spacing(last_rd_group[r][k], k == g ? timing.t_ccd_l : timing.t_ccd_s,
                      k == g ? "T_CCD_L (RD to RD)" : "T_CCD_S (RD to RD)", t, detail);
              spacing(last_wr_group[r][k], k == g ? timing.t_wtr_l : timing.t_wtr_s,
                      k == g ? "T_WTR_L (WR to RD)" : "T_WTR_S (WR to RD)", t, detail);
            end
          end
          if (write)
            spacing(last_rd_any, timing.t_rtw, "T_RTW (RD to WR)", t, detail);
          for (int k = 0; k < RANKS; k++) begin
            if (k == r)
              continue;
            spacing(last_wr_rank[k], timing.t_rtr, "T_RTR (column to column, other rank)", t, detail);
            if (!write)
              spacing(last_rd_rank[k], timing.t_rtr, "T_RTR (column to column, other rank)", t, detail);
          end
          last_column = t;
          if (write) begin
            last_wr[index] = t;
            last_wr_group[r][g] = t;
            last_wr_rank[r] = t;
          end else begin
            last_rd[index] = t;
            last_rd_group[r][g] = t;
            last_rd_rank[r] = t;
            last_rd_any = t;
          end
        end

        CMD_PRE: begin
          check_precharge(index, t, detail);
          bank_open[index] = 1'b0;
          last_pre[index] = t;
        end

        CMD_PREA: begin
          if (bg !== '0 || bank !== '0)
            fail($sformatf("cycle %0d ch%0d: PRE all with bg %0d bank %0d", t, CHANNEL, bg, bank));
          for (int k = 0; k < BANK_GROUPS * BANKS_PER_GROUP; k++) begin
            automatic int each = r * BANK_GROUPS * BANKS_PER_GROUP + k;
            check_precharge(each, t, where(r, k / BANKS_PER_GROUP, k % BANKS_PER_GROUP));
            bank_open[each] = 1'b0;
            last_pre[each] = t;
          end
          if (!rank_ready[r]) begin
            rank_ready[r] = 1;
            refresh_base[r] = t;
            refresh_count_start[r] = t;
          end
        end

        CMD_REF: begin
          if (address !== 18'h04000 || bg !== '0 || bank !== '0)
            fail($sformatf("cycle %0d ch%0d: REF with address 0x%0h bg %0d bank %0d", t, CHANNEL, address, bg, bank));
          for (int k = 0; k < BANK_GROUPS * BANKS_PER_GROUP; k++) begin
            automatic int each = r * BANK_GROUPS * BANKS_PER_GROUP + k;
            rule(!bank_open[each], "REF only with the rank precharged", t,
                 where(r, k / BANKS_PER_GROUP, k % BANKS_PER_GROUP));
            spacing(last_pre[each], timing.t_rp, "T_RP (PRE to REF)", t, detail);
          end
          last_ref[r] = t;
          ref_t_rfc[r] = programmed_t_rfc;
          refresh_late_reported[r] = 0;
        end

        default: ;
      endcase

      if (kind == CMD_ACT || kind == CMD_PRE || kind == CMD_RD || kind == CMD_WR) begin
        if (last_bank_command[index] + BANK_TURNAROUND > earliest_allowed)
          earliest_allowed = last_bank_command[index] + BANK_TURNAROUND;
        last_bank_command[index] = t;
      end else begin
        for (int k = 0; k < BANK_GROUPS * BANKS_PER_GROUP; k++)
          last_bank_command[r * BANK_GROUPS * BANKS_PER_GROUP + k] = t;
      end

      command_valid <= 1'b1;
      command_kind <= kind;
      command_rank <= 1'(r);
      command_bg <= bg;
      command_bank <= bank;
      command_row <= (kind == CMD_ACT) ? address[ROW_W-1:0] : open_row[index];
      command_column <= address[9:3];
      command_cycle <= t;
      command_earliest <= earliest_allowed;
    end

    // The bench returns its timing copy to reset values as the reset falls, and a REF registered
    // just before that is sampled at the next edge, so the T_RFC it gets is the one from before.
    if (rst_n)
      programmed_t_rfc = timing.t_rfc;

    // refresh interval
    for (int k = 0; k < RANKS; k++) begin
      automatic longint base = refresh_base[k];
      if (last_ref[k] > base)
        base = last_ref[k];
      if (refresh_restart > base)
        base = refresh_restart;
      if (rst_n && rank_ready[k] && timing.refresh_enable && !refresh_late_reported[k] &&
          t - base > longint'(timing.t_refi) + REFRESH_SLACK) begin
        fail($sformatf("cycle %0d ch%0d: rank %0d has had no REF for %0d cycles (T_REFI %0d)", t, CHANNEL, k,
                       t - base, timing.t_refi));
        refresh_late_reported[k] = 1;
      end
    end

    // Refresh due points. Setting REFRESH_ENABLE counts from the start of the register access, so a due
    // point found here is no later than the block's.
    for (int k = 0; k < RANKS; k++) begin
      if (timing.refresh_enable && !refresh_counting)
        refresh_count_start[k] = t;
      if (rank_ready[k] && timing.refresh_enable && t >= refresh_count_start[k] + longint'(timing.t_refi)) begin
        refresh_count_start[k] = t;
        refresh_last_due[k] = t;
      end
      refresh_pending[k] <= rank_ready[k] && refresh_last_due[k] > last_ref[k];
    end
    refresh_counting = timing.refresh_enable;

    // first cycle in which a PRE to each bank is legal
    for (int k = 0; k < BANKS; k++)
      precharge_legal[k] <= later(later(last_act[k] + timing.t_ras, last_rd[k] + timing.t_rtp),
                                  last_wr[k] + timing.t_wr);
  end

endmodule
