// Pools, scheduler and DFI command register of one DDR4 channel.
// Requests mapped to this channel are compared and queued in the read and write pools, each
// bank offers a read and a write candidate, and the channel pick sends the oldest ready
// command of the preferred pool to the DFI register. The timers load from that register a
// cycle later while the pick applies the command it has just issued, so a command can issue
// in every cycle. Refresh, start-up precharge and idle-row closes are chosen a cycle ahead.
module mcs_channel
  import lodwar_mcs_pkg::*;
#(
  parameter int READ_POOL_DEPTH = READ_POOL_DEPTH_DEFAULT,
  // Both channels are built alike, so the channel number is not used inside
  // verilator lint_off UNUSEDPARAM
  parameter int CHANNEL = 0
  // verilator lint_on UNUSEDPARAM
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  sched_config_t         config_i,
  input  logic                  init_complete,

  // E2 request
  input  logic                  req_valid,
  input  mapped_request_t       req,

  // Write-entry free list
  output logic                  write_entry_available,
  output logic [WENTRY_W-1:0]   write_entry_next,
  input  logic                  write_entry_take,
  input  logic                  write_data_present,
  input  logic [WENTRY_W-1:0]   write_data_entry,

  // Credits
  output logic                  read_credit_return,
  output logic                  write_credit_return,

  // Payload store
  output logic                  payload_write_valid,
  output logic                  payload_write_is_write,
  output logic [5:0]            payload_write_entry,
  output tag_t                  payload_write_tag,

  // Column command issue
  output logic                  issue_valid,
  output logic                  issue_write,
  output logic [5:0]            issue_entry,

  // Status
  output logic                  idle,
  output logic                  init_seen,

  // DFI command register
  output logic [RANKS-1:0]      dfi_cs_n,
  output logic                  dfi_act_n,
  output logic [DFI_ADDR_W-1:0] dfi_address,
  output logic [1:0]            dfi_bg,
  output logic [1:0]            dfi_bank
);

  localparam int ENTRIES = READ_POOL_DEPTH + WRITE_POOL_DEPTH;
  localparam int READS = READ_POOL_DEPTH;
  localparam int WRITES = WRITE_POOL_DEPTH;

  // Pool state
  logic [ENTRIES-1:0][BANK_W-1:0] entry_bank;
  logic [ENTRIES-1:0][ROW_W-1:0] entry_row;
  logic [ENTRIES-1:0][COL_W-1:0] entry_column;
  logic [ENTRIES-1:0] entry_row_hit;
  logic [ENTRIES-1:0] entry_bank_open;
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_schedulable;
  logic [ENTRIES-1:0] entry_over_age;
  logic [ENTRIES-1:0][7:0] entry_age;
  logic [READS-1:0][READS-1:0] read_older;
  logic [WRITES-1:0][WRITES-1:0] write_older;
  logic [WRITES-1:0] write_waited_on;
  logic [5:0] write_count;
  logic pool_empty;
  logic pipeline_busy;

  // DFI register, decoded
  logic broadcast_valid;
  logic broadcast_side;
  logic broadcast_act;
  logic broadcast_pre;
  logic broadcast_pre_all;
  logic broadcast_refresh;
  logic [BANK_W-1:0] broadcast_bank;
  logic [ROW_W-1:0] broadcast_row;

  // Open-row table
  logic [BANKS-1:0] table_open;
  logic [BANKS-1:0][ROW_W-1:0] table_row;

  // Candidates and flags
  logic [ENTRIES-1:0] candidate_ready;
  logic [BANKS-1:0] bank_pending;
  logic [BANKS-1:0] act_base;
  logic [BANKS-1:0] pre_base;
  logic [BANKS-1:0] read_base;
  logic [BANKS-1:0] write_base;
  logic [RANKS-1:0] rank_ok_next;
  logic [RANKS-1:0] act_rank_ok_next;
  logic [3:0] act_relation_hold;
  logic [3:0] pre_relation_hold;
  logic [3:0] read_relation_hold;
  logic [3:0] write_relation_hold;
  logic [BANKS-1:0] pre_ok;
  logic [BANKS-1:0] column_bank_ok;
  logic [RANKS-1:0] pre_all_ok;
  logic [RANKS-1:0] refresh_ok;
  logic [RANKS-1:0] faw_after_act_ok;
  logic act_gap_same_group;
  logic act_gap_other_group;
  logic [RANKS-1:0] rank_blocked;
  logic [RANKS-1:0] rank_blocked_next;

  // Mode
  logic [ENTRIES-1:0] forced_entry;
  logic read_forced;
  logic [BANK_W-1:0] read_forced_bank;
  logic write_forced;
  logic [BANK_W-1:0] write_forced_bank;
  logic read_first;
  logic read_held;
  logic write_held;
  logic column_hold;

  // Side command
  logic side_valid;
  logic side_taken;
  logic side_pre;
  logic side_pre_all;
  logic [BANK_W-1:0] side_bank;

  assign act_gap_same_group = config_i.t_rrd_l > 4'd1;
  assign act_gap_other_group = config_i.t_rrd_s > 4'd1;

  // Age and idle-row prescaler, 16 cycles
  logic [3:0] prescale;
  logic tick;

  always_ff @(posedge clk) begin
    if (rst) begin
      prescale <= '0;
    end else begin
      prescale <= prescale + 1'b1;
    end
  end

  assign tick = prescale == 4'hf;

  mcs_ch_pool #(
    .READ_POOL_DEPTH (READ_POOL_DEPTH)
  ) u_pool (
    .clk                    (clk),
    .rst                    (rst),
    .test_enable            (scan_en | test_mode),
    .age_tick               (tick),
    .age_cap                (config_i.age_cap),
    .req_valid              (req_valid),
    .req                    (req),
    .write_entry_available  (write_entry_available),
    .write_entry_next       (write_entry_next),
    .write_entry_take       (write_entry_take),
    .write_data_present     (write_data_present),
    .write_data_entry       (write_data_entry),
    .free_valid             (issue_valid),
    .free_write             (issue_write),
    .free_entry             (issue_entry),
    .broadcast_act          (broadcast_act),
    .broadcast_pre          (broadcast_pre),
    .broadcast_pre_all      (broadcast_pre_all),
    .broadcast_bank         (broadcast_bank),
    .broadcast_row          (broadcast_row),
    .table_open             (table_open),
    .table_row              (table_row),
    .entry_bank             (entry_bank),
    .entry_row              (entry_row),
    .entry_column           (entry_column),
    .entry_row_hit          (entry_row_hit),
    .entry_bank_open        (entry_bank_open),
    .entry_valid            (entry_valid),
    .entry_schedulable      (entry_schedulable),
    .entry_over_age         (entry_over_age),
    .entry_age              (entry_age),
    .read_older             (read_older),
    .write_older            (write_older),
    .write_waited_on        (write_waited_on),
    .write_count            (write_count),
    .pool_empty             (pool_empty),
    .pipeline_busy          (pipeline_busy),
    .payload_write_valid    (payload_write_valid),
    .payload_write_is_write (payload_write_is_write),
    .payload_write_entry    (payload_write_entry),
    .payload_write_tag      (payload_write_tag)
  );

  mcs_ch_open_rows u_open_rows (
    .clk               (clk),
    .rst               (rst),
    .test_enable       (scan_en | test_mode),
    .broadcast_act     (broadcast_act),
    .broadcast_pre     (broadcast_pre),
    .broadcast_pre_all (broadcast_pre_all),
    .broadcast_bank    (broadcast_bank),
    .broadcast_row     (broadcast_row),
    .table_open        (table_open),
    .table_row         (table_row)
  );

  mcs_ch_bank_pick #(
    .READ_POOL_DEPTH (READ_POOL_DEPTH)
  ) u_bank_pick (
    .clk                 (clk),
    .rst                 (rst),
    .entry_schedulable   (entry_schedulable),
    .entry_bank          (entry_bank),
    .entry_row_hit       (entry_row_hit),
    .entry_over_age      (entry_over_age),
    .table_open          (table_open),
    .read_first          (read_first),
    .forced_entry        (forced_entry),
    .read_forced         (read_forced),
    .read_forced_bank    (read_forced_bank),
    .write_forced        (write_forced),
    .write_forced_bank   (write_forced_bank),
    .registered_bank     (broadcast_bank),
    .act_base            (act_base),
    .pre_base            (pre_base),
    .read_base           (read_base),
    .write_base          (write_base),
    .rank_ok_next        (rank_ok_next),
    .act_rank_ok_next    (act_rank_ok_next),
    .act_relation_hold   (act_relation_hold),
    .pre_relation_hold   (pre_relation_hold),
    .read_relation_hold  (read_relation_hold),
    .write_relation_hold (write_relation_hold),
    .candidate_ready     (candidate_ready),
    .entry_valid         (entry_valid),
    .bank_pending        (bank_pending)
  );

  mcs_ch_mode #(
    .READ_POOL_DEPTH (READ_POOL_DEPTH)
  ) u_mode (
    .clk               (clk),
    .rst               (rst),
    .write_high_mark   (config_i.write_high_mark),
    .write_low_mark    (config_i.write_low_mark),
    .write_count       (write_count),
    .entry_schedulable (entry_schedulable),
    .entry_over_age    (entry_over_age),
    .entry_row_hit     (entry_row_hit),
    .entry_bank        (entry_bank),
    .entry_age         (entry_age),
    .read_older        (read_older),
    .write_older       (write_older),
    .write_waited_on   (write_waited_on),
    .column_bank_ok    (column_bank_ok),
    .issue_valid       (issue_valid),
    .issue_write       (issue_write),
    .issue_rank        (broadcast_bank[BANK_W-1]),
    .forced_entry      (forced_entry),
    .read_forced       (read_forced),
    .read_forced_bank  (read_forced_bank),
    .write_forced      (write_forced),
    .write_forced_bank (write_forced_bank),
    .read_first        (read_first),
    .read_held         (read_held),
    .write_held        (write_held),
    .column_hold       (column_hold)
  );

  mcs_ch_timing u_timing (
    .clk                 (clk),
    .rst                 (rst),
    .config_i            (config_i),
    .registered_act      (broadcast_act),
    .registered_pre      (broadcast_pre),
    .registered_pre_all  (broadcast_pre_all),
    .registered_read     (issue_valid & ~issue_write),
    .registered_write    (issue_write),
    .registered_refresh  (broadcast_refresh),
    .registered_bank     (broadcast_bank),
    .rank_blocked        (rank_blocked),
    .rank_blocked_next   (rank_blocked_next),
    .act_base            (act_base),
    .pre_base            (pre_base),
    .read_base           (read_base),
    .write_base          (write_base),
    .rank_ok_next        (rank_ok_next),
    .act_rank_ok_next    (act_rank_ok_next),
    .act_relation_hold   (act_relation_hold),
    .pre_relation_hold   (pre_relation_hold),
    .read_relation_hold  (read_relation_hold),
    .write_relation_hold (write_relation_hold),
    .pre_ok              (pre_ok),
    .column_bank_ok      (column_bank_ok),
    .pre_all_ok          (pre_all_ok),
    .refresh_ok          (refresh_ok),
    .faw_after_act_ok    (faw_after_act_ok)
  );

  mcs_ch_refresh u_refresh (
    .clk               (clk),
    .rst               (rst),
    .refresh_enable    (config_i.refresh_enable),
    .refresh_interval  (config_i.t_refi),
    .idle_timeout      (config_i.idle_timeout),
    .idle_tick         (tick),
    .init_complete     (init_complete),
    .broadcast_valid   (broadcast_valid),
    .broadcast_side    (broadcast_side),
    .broadcast_pre_all (broadcast_pre_all),
    .broadcast_refresh (broadcast_refresh),
    .broadcast_bank    (broadcast_bank),
    .bank_pending      (bank_pending),
    .table_open        (table_open),
    .pre_ok            (pre_ok),
    .pre_all_ok        (pre_all_ok),
    .refresh_ok        (refresh_ok),
    .init_seen         (init_seen),
    .rank_blocked      (rank_blocked),
    .rank_blocked_next (rank_blocked_next),
    .side_taken        (side_taken),
    .side_valid        (side_valid),
    .side_pre          (side_pre),
    .side_pre_all      (side_pre_all),
    .side_bank         (side_bank)
  );

  mcs_ch_pick #(
    .READ_POOL_DEPTH (READ_POOL_DEPTH)
  ) u_pick (
    .clk                 (clk),
    .rst                 (rst),
    .candidate_ready     (candidate_ready),
    .entry_row_hit       (entry_row_hit),
    .entry_bank_open     (entry_bank_open),
    .entry_bank          (entry_bank),
    .entry_row           (entry_row),
    .entry_column        (entry_column),
    .read_older          (read_older),
    .write_older         (write_older),
    .faw_after_act_ok    (faw_after_act_ok),
    .act_gap_same_group  (act_gap_same_group),
    .act_gap_other_group (act_gap_other_group),
    .read_first          (read_first),
    .read_held           (read_held),
    .write_held          (write_held),
    .forced_entry        (forced_entry),
    .column_hold         (column_hold),
    .side_valid          (side_valid),
    .side_pre            (side_pre),
    .side_pre_all        (side_pre_all),
    .side_bank           (side_bank),
    .side_taken          (side_taken),
    .broadcast_valid     (broadcast_valid),
    .broadcast_side      (broadcast_side),
    .broadcast_act       (broadcast_act),
    .broadcast_pre       (broadcast_pre),
    .broadcast_pre_all   (broadcast_pre_all),
    .broadcast_refresh   (broadcast_refresh),
    .broadcast_bank      (broadcast_bank),
    .broadcast_row       (broadcast_row),
    .issue_valid         (issue_valid),
    .issue_write         (issue_write),
    .issue_entry         (issue_entry),
    .read_credit_return  (read_credit_return),
    .write_credit_return (write_credit_return),
    .dfi_cs_n            (dfi_cs_n),
    .dfi_act_n           (dfi_act_n),
    .dfi_address         (dfi_address),
    .dfi_bg              (dfi_bg),
    .dfi_bank            (dfi_bank)
  );

  // Status
  always_ff @(posedge clk) begin
    if (rst) begin
      idle <= 1'b1;
    end else begin
      idle <= pool_empty & ~pipeline_busy;
    end
  end

endmodule
