// Lodwar-MCS: dual-channel DDR4 request scheduler and address mapper
module lodwar_mcs
  import lodwar_mcs_pkg::*;
#(
  parameter int READ_POOL_DEPTH = READ_POOL_DEPTH_DEFAULT
) (
  // Clocks, resets and test
  input  logic                mclk,
  input  logic                mclk_rst_n,
  input  logic                cfg_clk,
  input  logic                cfg_rst_n,
  input  logic                test_mode,
  input  logic                scan_en,
  input  logic [7:0]          scan_in,
  output logic [7:0]          scan_out,

  // Host request, north edge
  input  logic                host_req_valid,
  output logic                host_req_ready,
  input  logic [ADDR_W-1:0]   host_req_addr,
  input  logic                host_req_write,
  input  logic [ID_W-1:0]     host_req_id,
  input  logic [SRC_W-1:0]    host_req_source,
  input  logic [QOS_W-1:0]    host_req_qos,

  // Host write data, north edge
  input  logic                host_wd_valid,
  output logic                host_wd_ready,
  input  logic [DATA_W-1:0]   host_wd_data,
  input  logic [BE_W-1:0]     host_wd_be,

  // DFI command, channel 0, south edge
  output logic [RANKS-1:0]    dfi0_cs_n_p0,
  output logic                dfi0_act_n_p0,
  output logic [DFI_ADDR_W-1:0] dfi0_address_p0,
  output logic [1:0]          dfi0_bg_p0,
  output logic [1:0]          dfi0_bank_p0,
  input  logic                dfi0_init_complete,

  // DFI command, channel 1, south edge
  output logic [RANKS-1:0]    dfi1_cs_n_p0,
  output logic                dfi1_act_n_p0,
  output logic [DFI_ADDR_W-1:0] dfi1_address_p0,
  output logic [1:0]          dfi1_bg_p0,
  output logic [1:0]          dfi1_bank_p0,
  input  logic                dfi1_init_complete,

  // Data path, channel 0, east edge
  output logic                dp0_wr_valid,
  output logic                dp0_wr_last,
  output logic [DATA_W-1:0]   dp0_wr_data,
  output logic [BE_W-1:0]     dp0_wr_be,
  output logic                dp0_tag_valid,
  output logic                dp0_tag_write,
  output logic                dp0_tag_error,
  output logic                dp0_tag_critical,
  output logic [ID_W-1:0]     dp0_tag_id,
  output logic [SRC_W-1:0]    dp0_tag_source,
  output logic [QOS_W-1:0]    dp0_tag_qos,

  // Data path, channel 1, east edge
  output logic                dp1_wr_valid,
  output logic                dp1_wr_last,
  output logic [DATA_W-1:0]   dp1_wr_data,
  output logic [BE_W-1:0]     dp1_wr_be,
  output logic                dp1_tag_valid,
  output logic                dp1_tag_write,
  output logic                dp1_tag_error,
  output logic                dp1_tag_critical,
  output logic [ID_W-1:0]     dp1_tag_id,
  output logic [SRC_W-1:0]    dp1_tag_source,
  output logic [QOS_W-1:0]    dp1_tag_qos,

  // Register port, west edge, cfg_clk
  input  logic                reg_req,
  input  logic                reg_write,
  input  logic [15:0]         reg_addr,
  input  logic [31:0]         reg_wdata,
  output logic                reg_ack,
  output logic [31:0]         reg_rdata
);

  // Resets
  logic mclk_rst;
  logic mclk_rst_early;
  logic cfg_rst;
  logic cfg_rst_early;

  mcs_reset_sync u_mclk_reset (
    .clk       (mclk),
    .rst_n     (mclk_rst_n),
    .test_mode (test_mode),
    .rst       (mclk_rst),
    .rst_early (mclk_rst_early)
  );

  mcs_reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_n     (cfg_rst_n),
    .test_mode (test_mode),
    .rst       (cfg_rst),
    .rst_early (cfg_rst_early)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // verilator lint_off UNUSEDSIGNAL
  logic [7:0] unused_scan_in;
  // verilator lint_on UNUSEDSIGNAL

  assign unused_scan_in = scan_in;

  // Configuration
  sched_config_t                scheduler_config;
  region_config_t [REGIONS-1:0] regions;

  // Request pipeline
  logic              e0_valid;
  logic [ADDR_W-1:0] e0_addr;
  logic              e0_write;
  logic [ID_W-1:0]   e0_id;
  logic [SRC_W-1:0]  e0_source;
  logic [QOS_W-1:0]  e0_qos;

  logic               e1_valid;
  logic [REGIONS-1:0] e1_hit;
  logic [LINE_W-1:0]  e1_line;
  logic               e1_critical;
  logic               e1_write;
  logic [ID_W-1:0]    e1_id;
  logic [SRC_W-1:0]   e1_source;
  logic [QOS_W-1:0]   e1_qos;

  logic                     mapped;
  logic                     unmapped;
  logic [1:0]               map_return_read;
  logic [1:0]               map_return_write;
  logic                     line_valid;
  logic                     line_drop;
  logic                     line_channel;
  logic [WENTRY_W-1:0]      line_entry;
  logic [1:0]               channel_valid;
  mapped_request_t          channel_request;

  // Channel handshakes
  logic [1:0][WENTRY_W-1:0]  write_entry_next;
  logic [1:0]                write_entry_take;
  logic [1:0]                channel_return_read;
  logic [1:0]                channel_return_write;
  logic [1:0]                init_complete;
  logic [1:0]                init_seen;
  logic [1:0]                channel_idle;

  // Write data
  logic [1:0]                wb_write;
  logic [1:0][WENTRY_W-1:0]  wb_entry;
  logic [1:0]                wb_half;
  logic [1:0][BEAT_W-1:0]    wb_data;
  logic [1:0]                write_data_present;
  logic [1:0][WENTRY_W-1:0]  write_data_entry;
  logic                      drop_done;

  // Error tags and status
  logic              error_credit_ok;
  logic              error_tag_valid;
  tag_t              error_tag;
  logic              error_tag_ready;
  logic              status_clear;
  logic              status_unmapped;
  logic [LINE_W-1:0] status_line;
  logic [ID_W-1:0]   status_id;
  logic [SRC_W-1:0]  status_source;
  logic [QOS_W-1:0]  status_qos;
  logic              status_write;

  // E0
  mcs_ingress #(
    .READ_POOL_DEPTH (READ_POOL_DEPTH)
  ) u_ingress (
    .clk                  (mclk),
    .rst                  (mclk_rst),
    .rst_early            (mclk_rst_early),
    .host_req_valid       (host_req_valid),
    .host_req_ready       (host_req_ready),
    .host_req_addr        (host_req_addr),
    .host_req_write       (host_req_write),
    .host_req_id          (host_req_id),
    .host_req_source      (host_req_source),
    .host_req_qos         (host_req_qos),
    .request_valid        (e0_valid),
    .request_addr         (e0_addr),
    .request_write        (e0_write),
    .request_id           (e0_id),
    .request_source       (e0_source),
    .request_qos          (e0_qos),
    .map_return_read      (map_return_read),
    .map_return_write     (map_return_write),
    .channel_return_read  (channel_return_read),
    .channel_return_write (channel_return_write),
    .error_credit_ok      (error_credit_ok)
  );

  // E1
  mcs_region_decode u_region_decode (
    .clk            (mclk),
    .rst            (mclk_rst),
    .regions        (regions),
    .request_valid  (e0_valid),
    .request_addr   (e0_addr),
    .request_write  (e0_write),
    .request_id     (e0_id),
    .request_source (e0_source),
    .request_qos    (e0_qos),
    .e1_valid       (e1_valid),
    .e1_hit         (e1_hit),
    .e1_line        (e1_line),
    .e1_critical    (e1_critical),
    .e1_write       (e1_write),
    .e1_id          (e1_id),
    .e1_source      (e1_source),
    .e1_qos         (e1_qos)
  );

  // E2
  mcs_mapper u_mapper (
    .clk              (mclk),
    .rst              (mclk_rst),
    .regions          (regions),
    .e1_valid         (e1_valid),
    .e1_hit           (e1_hit),
    .e1_line          (e1_line),
    .e1_critical      (e1_critical),
    .e1_write         (e1_write),
    .e1_id            (e1_id),
    .e1_source        (e1_source),
    .e1_qos           (e1_qos),
    .write_entry_next (write_entry_next),
    .write_entry_take (write_entry_take),
    .mapped           (mapped),
    .unmapped         (unmapped),
    .return_read      (map_return_read),
    .return_write     (map_return_write),
    .line_valid       (line_valid),
    .line_drop        (line_drop),
    .line_channel     (line_channel),
    .line_entry       (line_entry),
    .channel_valid    (channel_valid),
    .channel_request  (channel_request)
  );

  // Write data
  mcs_write_data u_write_data (
    .clk                (mclk),
    .rst                (mclk_rst),
    .rst_early          (mclk_rst_early),
    .host_wd_valid      (host_wd_valid),
    .host_wd_ready      (host_wd_ready),
    .host_wd_data       (host_wd_data),
    .host_wd_be         (host_wd_be),
    .line_valid         (line_valid),
    .line_drop          (line_drop),
    .line_channel       (line_channel),
    .line_entry         (line_entry),
    .wb_write           (wb_write),
    .wb_entry           (wb_entry),
    .wb_half            (wb_half),
    .wb_data            (wb_data),
    .write_data_present (write_data_present),
    .write_data_entry   (write_data_entry),
    .drop_done          (drop_done)
  );

  // Unmapped requests
  mcs_error_tags u_error_tags (
    .clk             (mclk),
    .rst             (mclk_rst),
    .request_taken   (e0_valid),
    .mapped          (mapped),
    .credit_ok       (error_credit_ok),
    .unmapped        (unmapped),
    .line            (e1_line),
    .critical        (e1_critical),
    .write           (e1_write),
    .id              (e1_id),
    .source          (e1_source),
    .qos             (e1_qos),
    .drop_done       (drop_done),
    .error_tag_valid (error_tag_valid),
    .error_tag       (error_tag),
    .error_tag_ready (error_tag_ready),
    .status_clear    (status_clear),
    .status_unmapped (status_unmapped),
    .status_line     (status_line),
    .status_id       (status_id),
    .status_source   (status_source),
    .status_qos      (status_qos),
    .status_write    (status_write)
  );

  // Channels and their data paths
  // Outputs of the instances below are unpacked arrays, which four-state simulators
  // also accept as port connections inside a generate loop.
  logic                  entry_available [2];
  logic [WENTRY_W-1:0]   entry_next [2];
  logic                  return_read [2];
  logic                  return_write [2];
  logic                  idle [2];
  logic                  seen [2];
  logic                  payload_write_valid [2];
  logic                  payload_write_is_write [2];
  logic [5:0]            payload_write_entry [2];
  tag_t                  payload_write_tag [2];
  logic                  issue_valid [2];
  logic                  issue_write [2];
  logic [5:0]            issue_entry [2];
  logic [RANKS-1:0]      dfi_cs_n [2];
  logic                  dfi_act_n [2];
  logic [DFI_ADDR_W-1:0] dfi_address [2];
  logic [1:0]            dfi_bg [2];
  logic [1:0]            dfi_bank [2];
  logic                  dp_wr_valid [2];
  logic                  dp_wr_last [2];
  logic [DATA_W-1:0]     dp_wr_data [2];
  logic [BE_W-1:0]       dp_wr_be [2];
  logic                  dp_tag_valid [2];
  tag_t                  dp_tag [2];
  logic                  channel_error_valid [2];
  tag_t                  channel_error_tag [2];
  logic                  error_tag_ready_channel [2];

  mcs_sync u_init_sync_0 (
    .clk (mclk),
    .d   (dfi0_init_complete),
    .q   (init_complete[0])
  );

  mcs_sync u_init_sync_1 (
    .clk (mclk),
    .d   (dfi1_init_complete),
    .q   (init_complete[1])
  );

  for (genvar index = 0; index < 2; index++) begin : g_channel
    // Scheduler settings are copied next to each channel, so that the register file in the
    // west strip is one full cycle away from the pick logic; a write lands one cycle later.
    sched_config_t channel_config;

    always_ff @(posedge mclk) begin
      channel_config <= scheduler_config;
    end

    mcs_channel #(
      .READ_POOL_DEPTH (READ_POOL_DEPTH),
      .CHANNEL         (index)
    ) u_channel (
      .clk                    (mclk),
      .rst                    (mclk_rst),
      .test_mode              (test_mode),
      .scan_en                (scan_en),
      .config_i               (channel_config),
      .init_complete          (init_complete[index]),
      .req_valid              (channel_valid[index]),
      .req                    (channel_request),
      .write_entry_available  (entry_available[index]),
      .write_entry_next       (entry_next[index]),
      .write_entry_take       (write_entry_take[index]),
      .write_data_present     (write_data_present[index]),
      .write_data_entry       (write_data_entry[index]),
      .read_credit_return     (return_read[index]),
      .write_credit_return    (return_write[index]),
      .payload_write_valid    (payload_write_valid[index]),
      .payload_write_is_write (payload_write_is_write[index]),
      .payload_write_entry    (payload_write_entry[index]),
      .payload_write_tag      (payload_write_tag[index]),
      .issue_valid            (issue_valid[index]),
      .issue_write            (issue_write[index]),
      .issue_entry            (issue_entry[index]),
      .idle                   (idle[index]),
      .init_seen              (seen[index]),
      .dfi_cs_n               (dfi_cs_n[index]),
      .dfi_act_n              (dfi_act_n[index]),
      .dfi_address            (dfi_address[index]),
      .dfi_bg                 (dfi_bg[index]),
      .dfi_bank               (dfi_bank[index])
    );

    mcs_datapath u_datapath (
      .clk                    (mclk),
      .rst                    (mclk_rst),
      .wb_write               (wb_write[index]),
      .wb_entry               (wb_entry[index]),
      .wb_half                (wb_half[index]),
      .wb_data                (wb_data[index]),
      .payload_write_valid    (payload_write_valid[index]),
      .payload_write_is_write (payload_write_is_write[index]),
      .payload_write_entry    (payload_write_entry[index]),
      .payload_write_tag      (payload_write_tag[index]),
      .issue_valid            (issue_valid[index]),
      .issue_write            (issue_write[index]),
      .issue_entry            (issue_entry[index]),
      .error_tag_valid        (channel_error_valid[index]),
      .error_tag              (channel_error_tag[index]),
      .error_tag_ready        (error_tag_ready_channel[index]),
      .dp_wr_valid            (dp_wr_valid[index]),
      .dp_wr_last             (dp_wr_last[index]),
      .dp_wr_data             (dp_wr_data[index]),
      .dp_wr_be               (dp_wr_be[index]),
      .dp_tag_valid           (dp_tag_valid[index]),
      .dp_tag                 (dp_tag[index])
    );
  end

  // Error tags leave on channel 0 only
  assign channel_error_valid[0] = error_tag_valid;
  assign channel_error_valid[1] = 1'b0;
  assign channel_error_tag[0] = error_tag;
  assign channel_error_tag[1] = '0;
  assign error_tag_ready = error_tag_ready_channel[0];
  assign write_entry_next = {entry_next[1], entry_next[0]};
  assign channel_return_read = {return_read[1], return_read[0]};
  assign channel_return_write = {return_write[1], return_write[0]};
  assign channel_idle = {idle[1], idle[0]};
  assign init_seen = {seen[1], seen[0]};

  // The free lists cannot run dry: every write at E2 holds a write credit of its channel.
  // verilator lint_off UNUSEDSIGNAL
  logic [1:0] unused_entry_available;
  // verilator lint_on UNUSEDSIGNAL

  assign unused_entry_available = {entry_available[1], entry_available[0]};

  // verilator lint_off UNUSEDSIGNAL
  logic unused_error_tag_ready;
  // verilator lint_on UNUSEDSIGNAL

  assign unused_error_tag_ready = error_tag_ready_channel[1];

  // Register port
  logic        access_request;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_wdata;
  logic        access_acknowledge;
  logic [31:0] access_rdata;

  mcs_reg_port u_reg_port (
    .clk                (cfg_clk),
    .rst                (cfg_rst),
    .rst_early          (cfg_rst_early),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_wdata       (access_wdata),
    .access_acknowledge (access_acknowledge),
    .access_rdata       (access_rdata)
  );

  mcs_reg_file u_reg_file (
    .clk                (mclk),
    .rst                (mclk_rst),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_wdata       (access_wdata),
    .access_acknowledge (access_acknowledge),
    .access_rdata       (access_rdata),
    .init_seen          (init_seen),
    .channel_idle       (channel_idle),
    .status_unmapped    (status_unmapped),
    .status_line        (status_line),
    .status_id          (status_id),
    .status_source      (status_source),
    .status_qos         (status_qos),
    .status_write       (status_write),
    .status_clear       (status_clear),
    .scheduler_config   (scheduler_config),
    .regions            (regions)
  );

  // Port connections
  assign dfi0_cs_n_p0 = dfi_cs_n[0];
  assign dfi0_act_n_p0 = dfi_act_n[0];
  assign dfi0_address_p0 = dfi_address[0];
  assign dfi0_bg_p0 = dfi_bg[0];
  assign dfi0_bank_p0 = dfi_bank[0];

  assign dfi1_cs_n_p0 = dfi_cs_n[1];
  assign dfi1_act_n_p0 = dfi_act_n[1];
  assign dfi1_address_p0 = dfi_address[1];
  assign dfi1_bg_p0 = dfi_bg[1];
  assign dfi1_bank_p0 = dfi_bank[1];

  assign dp0_wr_valid = dp_wr_valid[0];
  assign dp0_wr_last = dp_wr_last[0];
  assign dp0_wr_data = dp_wr_data[0];
  assign dp0_wr_be = dp_wr_be[0];
  assign dp0_tag_valid = dp_tag_valid[0];
  assign {dp0_tag_write, dp0_tag_error, dp0_tag_critical, dp0_tag_id, dp0_tag_source, dp0_tag_qos} = dp_tag[0];

  assign dp1_wr_valid = dp_wr_valid[1];
  assign dp1_wr_last = dp_wr_last[1];
  assign dp1_wr_data = dp_wr_data[1];
  assign dp1_wr_be = dp_wr_be[1];
  assign dp1_tag_valid = dp_tag_valid[1];
  assign {dp1_tag_write, dp1_tag_error, dp1_tag_critical, dp1_tag_id, dp1_tag_source, dp1_tag_qos} = dp_tag[1];

endmodule
