// Register file, mclk side of the register port
//
// The request is synchronized, and the edge that first sees it captures address, write flag
// and data, which the cfg_clk side holds while its request is high. The access is performed
// one edge later, and the acknowledge is held until the request falls. The handshake flops
// here have no reset, so an access that was seen before an mclk reset is still acknowledged,
// with the data it read, and one that was not is started once the reset ends.
module mcs_reg_file
  import lodwar_mcs_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,

  // From the cfg_clk side
  input  logic                         access_request,
  input  logic                         access_write,
  input  logic [15:0]                  access_address,
  input  logic [31:0]                  access_wdata,
  output logic                         access_acknowledge,
  output logic [31:0]                  access_rdata,

  // Status inputs
  input  logic [1:0]                   init_seen,
  input  logic [1:0]                   channel_idle,
  input  logic                         status_unmapped,
  input  logic [LINE_W-1:0]            status_line,
  input  logic [ID_W-1:0]              status_id,
  input  logic [SRC_W-1:0]             status_source,
  input  logic [QOS_W-1:0]             status_qos,
  input  logic                         status_write,
  output logic                         status_clear,

  // Configuration
  output sched_config_t                scheduler_config,
  output region_config_t [REGIONS-1:0] regions
);

  // Register offsets
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CTRL = 16'h0004;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0008;
  localparam logic [15:0] ADDRESS_UNMAPPED_LO = 16'h000C;
  localparam logic [15:0] ADDRESS_UNMAPPED_HI = 16'h0010;
  localparam logic [15:0] ADDRESS_UNMAPPED_TAG = 16'h0014;
  localparam logic [15:0] ADDRESS_TIMING0 = 16'h0020;
  localparam logic [15:0] ADDRESS_TIMING1 = 16'h0024;
  localparam logic [15:0] ADDRESS_TIMING2 = 16'h0028;
  localparam logic [15:0] ADDRESS_TIMING3 = 16'h002C;
  localparam logic [15:0] ADDRESS_TIMING4 = 16'h0030;
  localparam logic [15:0] ADDRESS_WRITE_MARKS = 16'h0040;
  localparam logic [15:0] ADDRESS_AGE_CAP = 16'h0044;
  localparam logic [15:0] ADDRESS_IDLE_TIMEOUT = 16'h0048;
  localparam logic [8:0]  REGION_PAGE = 9'h002;

  localparam logic [31:0] ID_VALUE = 32'h4C57_0100;

  // Request synchronizer
  logic request;

  mcs_sync u_request_sync (
    .clk (clk),
    .d   (access_request),
    .q   (request)
  );

  // Handshake
  logic        started;
  logic        start;
  logic        perform;
  logic        write;
  logic [15:0] address;
  logic [31:0] wdata;

  assign start = request & !started & !rst;

  always_ff @(posedge clk) begin
    started <= request & (started | start);
    perform <= start;
    access_acknowledge <= request & (access_acknowledge | perform);
  end

  always_ff @(posedge clk) begin
    if (start) begin
      write <= access_write;
      address <= access_address;
      wdata <= access_wdata;
    end
  end

  // Address decode
  logic                    region_access;
  logic [2:0]              region_index;
  logic                    write_enable;

  assign region_access = address[15:7] == REGION_PAGE;
  assign region_index = address[6:4];
  assign write_enable = perform & write & !rst;

  // Scheduler registers
  sched_config_t config_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      config_q.refresh_enable <= 1'b1;
      config_q.t_rcd <= 6'd11;
      config_q.t_rp <= 6'd11;
      config_q.t_ras <= 7'd26;
      config_q.t_rc <= 7'd37;
      config_q.t_rrd_s <= 4'd2;
      config_q.t_rrd_l <= 4'd4;
      config_q.t_faw <= 6'd17;
      config_q.t_ccd_s <= 4'd2;
      config_q.t_ccd_l <= 4'd4;
      config_q.t_rtr <= 4'd3;
      config_q.t_wtr_s <= 5'd12;
      config_q.t_wtr_l <= 5'd16;
      config_q.t_rtw <= 5'd6;
      config_q.t_rtp <= 5'd6;
      config_q.t_wr <= 6'd22;
      config_q.t_rfc <= 10'd280;
      config_q.t_refi <= 14'd6240;
      config_q.write_high_mark <= 6'd24;
      config_q.write_low_mark <= 6'd8;
      config_q.age_cap <= 8'd32;
      config_q.idle_timeout <= 8'd8;
    end else if (write_enable) begin
      case (address)
        ADDRESS_CTRL: begin
          config_q.refresh_enable <= wdata[0];
        end
        ADDRESS_TIMING0: begin
          config_q.t_rcd <= wdata[5:0];
          config_q.t_rp <= wdata[13:8];
          config_q.t_ras <= wdata[22:16];
          config_q.t_rc <= wdata[30:24];
        end
        ADDRESS_TIMING1: begin
          config_q.t_rrd_s <= wdata[3:0];
          config_q.t_rrd_l <= wdata[7:4];
          config_q.t_faw <= wdata[13:8];
          config_q.t_ccd_s <= wdata[19:16];
          config_q.t_ccd_l <= wdata[23:20];
          config_q.t_rtr <= wdata[27:24];
        end
        ADDRESS_TIMING2: begin
          config_q.t_wtr_s <= wdata[4:0];
          config_q.t_wtr_l <= wdata[12:8];
          config_q.t_rtw <= wdata[20:16];
          config_q.t_rtp <= wdata[28:24];
        end
        ADDRESS_TIMING3: begin
          config_q.t_wr <= wdata[5:0];
          config_q.t_rfc <= wdata[25:16];
        end
        ADDRESS_TIMING4: begin
          config_q.t_refi <= wdata[13:0];
        end
        ADDRESS_WRITE_MARKS: begin
          config_q.write_high_mark <= wdata[5:0];
          config_q.write_low_mark <= wdata[13:8];
        end
        ADDRESS_AGE_CAP: begin
          config_q.age_cap <= wdata[7:0];
        end
        ADDRESS_IDLE_TIMEOUT: begin
          config_q.idle_timeout <= wdata[7:0];
        end
        default: begin
        end
      endcase
    end
  end

  assign scheduler_config = config_q;

  // Region registers. REGION_CFG keeps its register layout: permutation, channel
  // selection, page policy and enable from bit 7 down.
  logic [STRIPE_W-1:0] region_base [REGIONS];
  logic [STRIPE_W-1:0] region_limit [REGIONS];
  logic [7:0]          region_control [REGIONS];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int region = 0; region < REGIONS; region++) begin
        region_base[region] <= '0;
        region_limit[region] <= '0;
        region_control[region] <= '0;
      end
    end else if (write_enable & region_access) begin
      case (address[3:0])
        4'h0: region_base[region_index] <= wdata[STRIPE_W-1:0];
        4'h4: region_limit[region_index] <= wdata[STRIPE_W-1:0];
        4'h8: region_control[region_index] <= wdata[7:0];
        default: begin
        end
      endcase
    end
  end

  for (genvar region = 0; region < REGIONS; region++) begin : g_region
    assign regions[region] = {region_control[region][0],
                              region_control[region][1],
                              region_control[region][3:2],
                              region_control[region][7:4],
                              region_base[region],
                              region_limit[region]};
  end

  // Write 1 to clear the unmapped flag
  assign status_clear = write_enable & (address == ADDRESS_STATUS) & wdata[2];

  // verilator lint_off UNUSEDSIGNAL
  logic unused_wdata;
  // verilator lint_on UNUSEDSIGNAL

  assign unused_wdata = wdata[31];

  // Read mux
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (address)
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_CTRL: read_value[0] = config_q.refresh_enable;
      ADDRESS_STATUS: read_value[4:0] = {channel_idle, status_unmapped, init_seen};
      ADDRESS_UNMAPPED_LO: read_value = status_line[31:0];
      ADDRESS_UNMAPPED_HI: read_value[7:0] = status_line[LINE_W-1:32];
      ADDRESS_UNMAPPED_TAG: read_value[26:0] = {status_write, status_qos, status_source, status_id};
      ADDRESS_TIMING0: begin
        read_value[5:0] = config_q.t_rcd;
        read_value[13:8] = config_q.t_rp;
        read_value[22:16] = config_q.t_ras;
        read_value[30:24] = config_q.t_rc;
      end
      ADDRESS_TIMING1: begin
        read_value[3:0] = config_q.t_rrd_s;
        read_value[7:4] = config_q.t_rrd_l;
        read_value[13:8] = config_q.t_faw;
        read_value[19:16] = config_q.t_ccd_s;
        read_value[23:20] = config_q.t_ccd_l;
        read_value[27:24] = config_q.t_rtr;
      end
      ADDRESS_TIMING2: begin
        read_value[4:0] = config_q.t_wtr_s;
        read_value[12:8] = config_q.t_wtr_l;
        read_value[20:16] = config_q.t_rtw;
        read_value[28:24] = config_q.t_rtp;
      end
      ADDRESS_TIMING3: begin
        read_value[5:0] = config_q.t_wr;
        read_value[25:16] = config_q.t_rfc;
      end
      ADDRESS_TIMING4: read_value[13:0] = config_q.t_refi;
      ADDRESS_WRITE_MARKS: begin
        read_value[5:0] = config_q.write_high_mark;
        read_value[13:8] = config_q.write_low_mark;
      end
      ADDRESS_AGE_CAP: read_value[7:0] = config_q.age_cap;
      ADDRESS_IDLE_TIMEOUT: read_value[7:0] = config_q.idle_timeout;
      default: begin
        if (region_access) begin
          case (address[3:0])
            4'h0: read_value[STRIPE_W-1:0] = region_base[region_index];
            4'h4: read_value[STRIPE_W-1:0] = region_limit[region_index];
            4'h8: read_value[7:0] = region_control[region_index];
            default: begin
            end
          endcase
        end
      end
    endcase
  end

  // Holding register, no reset and loaded only by an access
  always_ff @(posedge clk) begin
    if (perform) begin
      access_rdata <= write ? 32'h0 : read_value;
    end
  end

endmodule
