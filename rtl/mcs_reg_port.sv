// Register port, cfg_clk side of the four-phase handshake
//
// The pins are registered as they come, and these flops are what the mclk side sees: the
// request through its synchronizer, and address, write flag and data as held values, since
// the requester keeps them stable until reg_ack is high. The acknowledge returns through a
// synchronizer, and the read data is taken from the mclk holding register as reg_ack rises.
module mcs_reg_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_early,

  // Register port pins
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Toward the mclk side
  output logic        access_request,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_wdata,
  input  logic        access_acknowledge,
  input  logic [31:0] access_rdata
);

  // Input register
  always_ff @(posedge clk) begin
    access_request <= reg_req;
    access_write <= reg_write;
    access_address <= reg_addr;
    access_wdata <= reg_wdata;
  end

  // Acknowledge synchronizer
  logic acknowledge;

  mcs_sync u_acknowledge_sync (
    .clk (clk),
    .d   (access_acknowledge),
    .q   (acknowledge)
  );

  // reg_ack rises with the acknowledge while the request is high, and stays high until both
  // are low. The mclk side has then seen the request fall before the next one can start.
  logic ack_next;

  always_comb begin
    if (reg_ack) begin
      ack_next = access_request | acknowledge;
    end else begin
      ack_next = access_request & acknowledge;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | rst_early) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= ack_next;
    end
  end

  // The holding register is stable while the acknowledge is high
  always_ff @(posedge clk) begin
    if (rst | rst_early) begin
      reg_rdata <= '0;
    end else if (!reg_ack & ack_next) begin
      reg_rdata <= access_rdata;
    end else if (!ack_next) begin
      reg_rdata <= '0;
    end
  end

endmodule
