// Address map, E2
//
// The lowest-numbered hit picks the region, whose page policy and channel selection choose
// one of four layouts of the low line-address bits, and the permutation is applied on top.
// A write also takes its entry from the chosen channel's free list in this cycle. The
// result is registered for the chosen channel at E2, while the credits of the other channel
// (or of both, for an unmapped request) and the write's destination go out unregistered.
module mcs_mapper
  import lodwar_mcs_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  region_config_t [REGIONS-1:0] regions,

  // E1 request
  input  logic                         e1_valid,
  input  logic [REGIONS-1:0]           e1_hit,
  input  logic [LINE_W-1:0]            e1_line,
  input  logic                         e1_critical,
  input  logic                         e1_write,
  input  logic [ID_W-1:0]              e1_id,
  input  logic [SRC_W-1:0]             e1_source,
  input  logic [QOS_W-1:0]             e1_qos,

  // Write-entry free lists
  input  logic [1:0][WENTRY_W-1:0]     write_entry_next,
  output logic [1:0]                   write_entry_take,

  // Decision, in the cycle before E2
  output logic                         mapped,
  output logic                         unmapped,
  output logic [1:0]                   return_read,
  output logic [1:0]                   return_write,
  output logic                         line_valid,
  output logic                         line_drop,
  output logic                         line_channel,
  output logic [WENTRY_W-1:0]          line_entry,

  // E2 request toward the channels
  output logic [1:0]                   channel_valid,
  output mapped_request_t              channel_request
);

  // Region select
  region_config_t region;
  logic           any_hit;

  always_comb begin
    region = '0;
    for (int index = REGIONS - 1; index >= 0; index--) begin
      if (e1_hit[index]) begin
        region = regions[index];
      end
    end
  end

  assign any_hit = |e1_hit;

  // Row bits above the DRAM row, and the compare bounds used at E1
  // verilator lint_off UNUSEDSIGNAL
  logic unused_bits;
  // verilator lint_on UNUSEDSIGNAL

  assign unused_bits = ^{e1_line[LINE_W-1:31], region.base, region.limit, region.enable};

  // Layouts
  logic             interleaved;
  logic             channel;
  logic             rank;
  logic [1:0]       bank_group;
  logic [1:0]       bank;
  logic [ROW_W-1:0] row;
  logic [COL_W-1:0] column;

  assign interleaved = region.channel_select[1];

  always_comb begin
    case ({interleaved, region.close_page})
      2'b00: begin
        column = e1_line[6:0];
        bank_group = e1_line[8:7];
        bank = e1_line[10:9];
        rank = e1_line[11];
        row = e1_line[29:12];
        channel = region.channel_select[0];
      end
      2'b01: begin
        bank_group = e1_line[1:0];
        bank = e1_line[3:2];
        rank = e1_line[4];
        column = e1_line[11:5];
        row = e1_line[29:12];
        channel = region.channel_select[0];
      end
      2'b10: begin
        column = e1_line[6:0];
        channel = e1_line[7];
        bank_group = e1_line[9:8];
        bank = e1_line[11:10];
        rank = e1_line[12];
        row = e1_line[30:13];
      end
      default: begin
        channel = e1_line[0];
        bank_group = e1_line[2:1];
        bank = e1_line[4:3];
        rank = e1_line[5];
        column = e1_line[12:6];
        row = e1_line[30:13];
      end
    endcase
  end

  // Permutation
  logic [3:0] bank_select;

  assign bank_select = {bank_group, bank} ^ (row[3:0] & region.permute_mask);

  // Decision
  assign mapped = e1_valid & any_hit;
  assign unmapped = e1_valid & !any_hit;

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      write_entry_take[index] = mapped & e1_write & (channel == index[0]);
      return_read[index] = e1_valid & !e1_write & (!any_hit | (channel != index[0]));
      return_write[index] = e1_valid & e1_write & (!any_hit | (channel != index[0]));
    end
  end

  assign line_valid = e1_valid & e1_write;
  assign line_drop = !any_hit;
  assign line_channel = channel;
  assign line_entry = write_entry_next[channel];

  // E2 register
  always_ff @(posedge clk) begin
    if (rst) begin
      channel_valid <= 2'b00;
    end else begin
      channel_valid <= {mapped & channel, mapped & !channel};
    end
  end

  always_ff @(posedge clk) begin
    if (mapped) begin
      channel_request.write <= e1_write;
      channel_request.rank <= rank;
      channel_request.bank_group <= bank_select[3:2];
      channel_request.bank <= bank_select[1:0];
      channel_request.row <= row;
      channel_request.column <= column;
      channel_request.critical_half <= e1_critical;
      channel_request.id <= e1_id;
      channel_request.source <= e1_source;
      channel_request.qos <= e1_qos;
      channel_request.write_entry <= e1_write ? write_entry_next[channel] : '0;
    end
  end

endmodule
