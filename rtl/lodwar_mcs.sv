// Lodwar-MCS: dual-channel DDR4 request scheduler and address mapper
module lodwar_mcs
  import lodwar_mcs_pkg::*;
#(
  parameter int READ_POOL_DEPTH = 32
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

endmodule
