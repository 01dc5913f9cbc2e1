// Write buffer, payload stores and data-path output register of one channel
//
// The write buffer holds 32 lines as 64 half-lines across five 64x64 macros, filled from the
// steering register. A column command registered at edge c reads its payload and the first
// half-line at c+1 and the second half-line at c+2, so the tag and first beat are registered at
// c+2 and the second beat at c+3. Error tags take the tag slot in cycles that carry no command tag.
module mcs_datapath
  import lodwar_mcs_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // Write-buffer fill
  input  logic                  wb_write,
  input  logic [WENTRY_W-1:0]   wb_entry,
  input  logic                  wb_half,
  input  logic [BEAT_W-1:0]     wb_data,

  // From the channel
  input  logic                  payload_write_valid,
  input  logic                  payload_write_is_write,
  input  logic [5:0]            payload_write_entry,
  input  tag_t                  payload_write_tag,
  input  logic                  issue_valid,
  input  logic                  issue_write,
  input  logic [5:0]            issue_entry,

  // Error tags
  input  logic                  error_tag_valid,
  input  tag_t                  error_tag,
  output logic                  error_tag_ready,

  // Data-path output register
  output logic                  dp_wr_valid,
  output logic                  dp_wr_last,
  output logic [DATA_W-1:0]     dp_wr_data,
  output logic [BE_W-1:0]       dp_wr_be,
  output logic                  dp_tag_valid,
  output tag_t                  dp_tag
);

  localparam int BUFFER_MACROS = 5;
  localparam int BUFFER_W = BUFFER_MACROS * 64;

  localparam int READ_PAYLOAD_W = 1 + ID_W + SRC_W + QOS_W;
  localparam int WRITE_PAYLOAD_W = ID_W + SRC_W + QOS_W;

  // Write-buffer read sequence
  logic                second_read;
  logic                last_beat;
  logic [WENTRY_W-1:0] second_entry;
  logic                buffer_read_enable;
  logic [5:0]          buffer_read_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      second_read <= 1'b0;
      last_beat <= 1'b0;
    end else begin
      second_read <= issue_valid & issue_write;
      last_beat <= second_read;
    end
  end

  always_ff @(posedge clk) begin
    second_entry <= issue_entry[WENTRY_W-1:0];
  end

  // At c+1 only the channel's issue register holds the entry, so the read address passes a
  // 2:1 mux and the read enable an AND-OR ahead of the macros. These are the only gates
  // between a flop and a macro pin.
  assign buffer_read_enable = second_read | (issue_valid & issue_write);
  assign buffer_read_address = second_read ? {second_entry, 1'b1} : {issue_entry[WENTRY_W-1:0], 1'b0};

  // Write buffer
  logic [BUFFER_W-1:0] buffer_write_data;
  logic [BUFFER_W-1:0] buffer_read_data;

  assign buffer_write_data = {{(BUFFER_W - BEAT_W){1'b0}}, wb_data};

  for (genvar index = 0; index < BUFFER_MACROS; index++) begin : g_buffer
    mcs_sram_64x64 u_sram (
      .clk           (clk),
      .write_enable  (wb_write),
      .write_address ({wb_entry, wb_half}),
      .write_data    (buffer_write_data[index*64 +: 64]),
      .read_enable   (buffer_read_enable),
      .read_address  (buffer_read_address),
      .read_data     (buffer_read_data[index*64 +: 64])
    );
  end

  // Payload write register. The channel registers the payload at E4, so the macro is
  // written at E6, one edge before the earliest read of that entry.
  logic                       read_payload_write;
  logic                       write_payload_write;
  logic [5:0]                 payload_entry;
  logic [READ_PAYLOAD_W-1:0]  payload_fields;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_payload_write <= 1'b0;
      write_payload_write <= 1'b0;
    end else begin
      read_payload_write <= payload_write_valid & !payload_write_is_write;
      write_payload_write <= payload_write_valid & payload_write_is_write;
    end
  end

  always_ff @(posedge clk) begin
    if (payload_write_valid) begin
      payload_entry <= payload_write_entry;
      payload_fields <= {payload_write_tag.critical_half, payload_write_tag.id,
                         payload_write_tag.source, payload_write_tag.qos};
    end
  end

  // Payload stores. Both are read at every column command, which keeps logic off the
  // read pins at the cost of one unused macro read.
  logic [63:0] read_payload_out;
  logic [45:0] write_payload_out;

  mcs_sram_64x64 u_read_payload (
    .clk           (clk),
    .write_enable  (read_payload_write),
    .write_address (payload_entry),
    .write_data    ({{(64 - READ_PAYLOAD_W){1'b0}}, payload_fields}),
    .read_enable   (issue_valid),
    .read_address  (issue_entry),
    .read_data     (read_payload_out)
  );

  mcs_sram_32x46 u_write_payload (
    .clk           (clk),
    .write_enable  (write_payload_write),
    .write_address (payload_entry[WENTRY_W-1:0]),
    .write_data    ({{(46 - WRITE_PAYLOAD_W){1'b0}}, payload_fields[WRITE_PAYLOAD_W-1:0]}),
    .read_enable   (issue_valid),
    .read_address  (issue_entry[WENTRY_W-1:0]),
    .read_data     (write_payload_out)
  );

  // Tag slot
  logic tag_pending;
  logic tag_pending_write;
  tag_t command_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_pending <= 1'b0;
    end else begin
      tag_pending <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    tag_pending_write <= issue_write;
  end

  always_comb begin
    command_tag = '0;
    command_tag.write = tag_pending_write;
    if (tag_pending_write) begin
      {command_tag.id, command_tag.source, command_tag.qos} = write_payload_out[WRITE_PAYLOAD_W-1:0];
    end else begin
      {command_tag.critical_half, command_tag.id, command_tag.source, command_tag.qos} =
        read_payload_out[READ_PAYLOAD_W-1:0];
    end
  end

  assign error_tag_ready = !tag_pending & !rst;

  // Fields that the macros pad or that the tag slot fills itself
  // verilator lint_off UNUSEDSIGNAL
  logic unused_bits;
  // verilator lint_on UNUSEDSIGNAL

  assign unused_bits = ^{payload_write_tag.write, payload_write_tag.error,
                         buffer_read_data[BUFFER_W-1:BEAT_W],
                         read_payload_out[63:READ_PAYLOAD_W],
                         write_payload_out[45:WRITE_PAYLOAD_W]};

  // Output register
  always_ff @(posedge clk) begin
    if (rst) begin
      dp_tag_valid <= 1'b0;
      dp_tag <= '0;
    end else if (tag_pending) begin
      dp_tag_valid <= 1'b1;
      dp_tag <= command_tag;
    end else if (error_tag_valid) begin
      dp_tag_valid <= 1'b1;
      dp_tag <= error_tag;
    end else begin
      dp_tag_valid <= 1'b0;
      dp_tag <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | !(second_read | last_beat)) begin
      dp_wr_valid <= 1'b0;
      dp_wr_last <= 1'b0;
      dp_wr_data <= '0;
      dp_wr_be <= '0;
    end else begin
      dp_wr_valid <= 1'b1;
      dp_wr_last <= last_beat;
      dp_wr_data <= buffer_read_data[DATA_W-1:0];
      dp_wr_be <= buffer_read_data[BEAT_W-1:DATA_W];
    end
  end

endmodule
