// Host request input register, pool credits and host_req_ready
//
// Every request field is registered straight from its pin, and the request counts as taken
// when the copy of host_req_ready from the same edge was high. A request takes a credit of
// its kind from both channels one edge after it is accepted, the mapper gives back the
// unused one at E2, and the channel returns the used one when the entry frees. Two requests
// can be past the ready flop and not yet counted, so ready needs at least 2 in every counter.
module mcs_ingress
  import lodwar_mcs_pkg::*;
#(
  parameter int READ_POOL_DEPTH = READ_POOL_DEPTH_DEFAULT
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              rst_early,

  // Host request port
  input  logic              host_req_valid,
  output logic              host_req_ready,
  input  logic [ADDR_W-1:0] host_req_addr,
  input  logic              host_req_write,
  input  logic [ID_W-1:0]   host_req_id,
  input  logic [SRC_W-1:0]  host_req_source,
  input  logic [QOS_W-1:0]  host_req_qos,

  // Accepted request, E0
  output logic              request_valid,
  output logic [ADDR_W-1:0] request_addr,
  output logic              request_write,
  output logic [ID_W-1:0]   request_id,
  output logic [SRC_W-1:0]  request_source,
  output logic [QOS_W-1:0]  request_qos,

  // Credit returns
  input  logic [1:0]        map_return_read,
  input  logic [1:0]        map_return_write,
  input  logic [1:0]        channel_return_read,
  input  logic [1:0]        channel_return_write,
  input  logic              error_credit_ok
);

  localparam int CREDIT_W = $clog2((READ_POOL_DEPTH > WRITE_POOL_DEPTH ? READ_POOL_DEPTH : WRITE_POOL_DEPTH) + 1);
  localparam logic [CREDIT_W-1:0] READ_CREDITS = CREDIT_W'(READ_POOL_DEPTH);
  localparam logic [CREDIT_W-1:0] WRITE_CREDITS = CREDIT_W'(WRITE_POOL_DEPTH);

  // Input register
  logic valid_pin;
  logic ready_sampled;

  always_ff @(posedge clk) begin
    valid_pin <= host_req_valid;
    request_addr <= host_req_addr;
    request_write <= host_req_write;
    request_id <= host_req_id;
    request_source <= host_req_source;
    request_qos <= host_req_qos;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_sampled <= 1'b0;
    end else begin
      ready_sampled <= host_req_ready;
    end
  end

  assign request_valid = valid_pin & ready_sampled;

  // Credit counters
  logic [1:0][CREDIT_W-1:0] read_credits;
  logic [1:0][CREDIT_W-1:0] write_credits;
  logic [1:0][CREDIT_W-1:0] read_credits_next;
  logic [1:0][CREDIT_W-1:0] write_credits_next;
  logic                     take_read;
  logic                     take_write;
  logic                     credits_ok;

  assign take_read = request_valid & !request_write;
  assign take_write = request_valid & request_write;

  always_comb begin
    credits_ok = error_credit_ok;
    for (int channel = 0; channel < 2; channel++) begin
      read_credits_next[channel] = read_credits[channel]
                                 - CREDIT_W'(take_read)
                                 + CREDIT_W'(map_return_read[channel])
                                 + CREDIT_W'(channel_return_read[channel]);
      write_credits_next[channel] = write_credits[channel]
                                  - CREDIT_W'(take_write)
                                  + CREDIT_W'(map_return_write[channel])
                                  + CREDIT_W'(channel_return_write[channel]);
      credits_ok = credits_ok
                 & (read_credits_next[channel] >= CREDIT_W'(2))
                 & (write_credits_next[channel] >= CREDIT_W'(2));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_credits <= {2{READ_CREDITS}};
      write_credits <= {2{WRITE_CREDITS}};
    end else begin
      read_credits <= read_credits_next;
      write_credits <= write_credits_next;
    end
  end

  // Ready flop
  always_ff @(posedge clk) begin
    if (rst | rst_early) begin
      host_req_ready <= 1'b0;
    end else begin
      host_req_ready <= credits_ok;
    end
  end

endmodule
