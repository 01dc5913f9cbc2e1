// Shared sizes, field layouts and configuration of Lodwar-MCS
package lodwar_mcs_pkg;

  // Host request
  localparam int ADDR_W = 46;
  localparam int LINE_W = 40;
  localparam int ID_W = 12;
  localparam int SRC_W = 10;
  localparam int QOS_W = 4;

  // Write data beat: 256 data bits and 32 byte enables
  localparam int DATA_W = 256;
  localparam int BE_W = 32;
  localparam int BEAT_W = DATA_W + BE_W;

  // DRAM geometry of one channel
  localparam int RANKS = 2;
  localparam int BANK_GROUPS = 4;
  localparam int BANKS_PER_GROUP = 4;
  localparam int BANKS = RANKS * BANK_GROUPS * BANKS_PER_GROUP;
  localparam int BANK_W = $clog2(BANKS);
  localparam int ROW_W = 18;
  localparam int COL_W = 7;
  localparam int DFI_ADDR_W = 18;

  // Pools: the read pool depth was set from the first synthesis (24 to 48 allowed)
  localparam int READ_POOL_DEPTH_DEFAULT = 24;
  localparam int WRITE_POOL_DEPTH = 32;
  localparam int WENTRY_W = $clog2(WRITE_POOL_DEPTH);

  // Address map
  localparam int REGIONS = 8;
  localparam int STRIPE_SHIFT = 12;
  localparam int STRIPE_W = LINE_W - STRIPE_SHIFT;

  // Timing and policy registers, all counts in mclk (DFI) cycles
  typedef struct packed {
    logic [5:0]  t_rcd;
    logic [5:0]  t_rp;
    logic [6:0]  t_ras;
    logic [6:0]  t_rc;
    logic [3:0]  t_rrd_s;
    logic [3:0]  t_rrd_l;
    logic [5:0]  t_faw;
    logic [3:0]  t_ccd_s;
    logic [3:0]  t_ccd_l;
    logic [4:0]  t_wtr_s;
    logic [4:0]  t_wtr_l;
    logic [4:0]  t_rtw;
    logic [4:0]  t_rtp;
    logic [5:0]  t_wr;
    logic [3:0]  t_rtr;
    logic [9:0]  t_rfc;
    logic [13:0] t_refi;
    logic        refresh_enable;
    logic [5:0]  write_high_mark;
    logic [5:0]  write_low_mark;
    logic [7:0]  age_cap;
    logic [7:0]  idle_timeout;
  } sched_config_t;

  typedef struct packed {
    logic                enable;
    logic                close_page;
    logic [1:0]          channel_select;
    logic [3:0]          permute_mask;
    logic [STRIPE_W-1:0] base;
    logic [STRIPE_W-1:0] limit;
  } region_config_t;

  // Request after the mapper, as handed to a channel at E2
  typedef struct packed {
    logic                write;
    logic                rank;
    logic [1:0]          bank_group;
    logic [1:0]          bank;
    logic [ROW_W-1:0]    row;
    logic [COL_W-1:0]    column;
    logic                critical_half;
    logic [ID_W-1:0]     id;
    logic [SRC_W-1:0]    source;
    logic [QOS_W-1:0]    qos;
    logic [WENTRY_W-1:0] write_entry;
  } mapped_request_t;

  // Tag toward a data-path block
  typedef struct packed {
    logic             write;
    logic             error;
    logic             critical_half;
    logic [ID_W-1:0]  id;
    logic [SRC_W-1:0] source;
    logic [QOS_W-1:0] qos;
  } tag_t;

endpackage
