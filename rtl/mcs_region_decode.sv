// Region hit vector, E1
module mcs_region_decode
  import lodwar_mcs_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  region_config_t [REGIONS-1:0] regions,

  // E0 request
  input  logic                         request_valid,
  input  logic [ADDR_W-1:0]            request_addr,
  input  logic                         request_write,
  input  logic [ID_W-1:0]              request_id,
  input  logic [SRC_W-1:0]             request_source,
  input  logic [QOS_W-1:0]             request_qos,

  // E1 request
  output logic                         e1_valid,
  output logic [REGIONS-1:0]           e1_hit,
  output logic [LINE_W-1:0]            e1_line,
  output logic                         e1_critical,
  output logic                         e1_write,
  output logic [ID_W-1:0]              e1_id,
  output logic [SRC_W-1:0]             e1_source,
  output logic [QOS_W-1:0]             e1_qos
);

  logic [STRIPE_W-1:0] stripe;
  logic [REGIONS-1:0]  hit;

  assign stripe = request_addr[ADDR_W-1 -: STRIPE_W];

  // Base and limit compare
  always_comb begin
    for (int region = 0; region < REGIONS; region++) begin
      hit[region] = regions[region].enable
                  & (stripe >= regions[region].base)
                  & (stripe <= regions[region].limit);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      e1_valid <= 1'b0;
    end else begin
      e1_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      e1_hit <= hit;
      e1_line <= request_addr[ADDR_W-1 -: LINE_W];
      e1_critical <= request_addr[ADDR_W-LINE_W-1];
      e1_write <= request_write;
      e1_id <= request_id;
      e1_source <= request_source;
      e1_qos <= request_qos;
    end
  end

endmodule
