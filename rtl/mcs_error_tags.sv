// Error tags of unmapped requests, their credits and the unmapped status
//
// An unmapped request leaves its tag in an 8-deep FIFO at E2, guarded by 8 credits that every
// accepted request takes and that a mapped request returns at E2. The tag of an unmapped write
// waits at the head until both of its beats have been dropped, which bounds the write-data
// destination queue. The first unmapped request after a clear is kept for the registers.
module mcs_error_tags
  import lodwar_mcs_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  // Credits
  input  logic              request_taken,
  input  logic              mapped,
  output logic              credit_ok,

  // Unmapped request, in the cycle before E2
  input  logic              unmapped,
  input  logic [LINE_W-1:0] line,
  input  logic              critical,
  input  logic              write,
  input  logic [ID_W-1:0]   id,
  input  logic [SRC_W-1:0]  source,
  input  logic [QOS_W-1:0]  qos,
  input  logic              drop_done,

  // Toward channel 0's data path
  output logic              error_tag_valid,
  output tag_t              error_tag,
  input  logic              error_tag_ready,

  // Status
  input  logic              status_clear,
  output logic              status_unmapped,
  output logic [LINE_W-1:0] status_line,
  output logic [ID_W-1:0]   status_id,
  output logic [SRC_W-1:0]  status_source,
  output logic [QOS_W-1:0]  status_qos,
  output logic              status_write
);

  localparam int DEPTH = 8;
  localparam int POINTER_W = $clog2(DEPTH);

  // Tag FIFO
  tag_t [DEPTH-1:0]   fifo;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W:0]   count;
  logic [POINTER_W:0]   dropped_lines;
  tag_t                 incoming;
  logic                 pop;

  always_comb begin
    incoming.write = write;
    incoming.error = 1'b1;
    incoming.critical_half = critical;
    incoming.id = id;
    incoming.source = source;
    incoming.qos = qos;
  end

  always_ff @(posedge clk) begin
    if (unmapped) begin
      fifo[write_pointer] <= incoming;
    end
  end

  assign error_tag = fifo[read_pointer];
  assign error_tag_valid = (count != '0) & (!error_tag.write | (dropped_lines != '0));
  assign pop = error_tag_valid & error_tag_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      dropped_lines <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_W'(unmapped);
      read_pointer <= read_pointer + POINTER_W'(pop);
      count <= count + (POINTER_W + 1)'(unmapped) - (POINTER_W + 1)'(pop);
      dropped_lines <= dropped_lines + (POINTER_W + 1)'(drop_done) - (POINTER_W + 1)'(pop & error_tag.write);
    end
  end

  // Credits
  logic [POINTER_W:0] credits;
  logic [POINTER_W:0] credits_next;

  assign credits_next = credits - (POINTER_W + 1)'(request_taken) + (POINTER_W + 1)'(mapped) + (POINTER_W + 1)'(pop);
  assign credit_ok = credits_next >= (POINTER_W + 1)'(2);

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= (POINTER_W + 1)'(DEPTH);
    end else begin
      credits <= credits_next;
    end
  end

  // Status capture. A request that arrives with the clear is kept, so none goes unrecorded.
  logic capture;

  assign capture = unmapped & (!status_unmapped | status_clear);

  always_ff @(posedge clk) begin
    if (rst) begin
      status_unmapped <= 1'b0;
    end else if (capture) begin
      status_unmapped <= 1'b1;
    end else if (status_clear) begin
      status_unmapped <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      status_line <= '0;
      status_id <= '0;
      status_source <= '0;
      status_qos <= '0;
      status_write <= 1'b0;
    end else if (capture) begin
      status_line <= line;
      status_id <= id;
      status_source <= source;
      status_qos <= qos;
      status_write <= write;
    end
  end

endmodule
