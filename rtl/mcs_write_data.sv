// Write-data FIFO and steering into the write buffers
//
// Beats are registered from the pins, wait in a four-beat FIFO and leave it in write order,
// two per line, into the steering register of the line's channel, whose flops drive that
// channel's write-buffer macros. Each write leaves its destination (channel and entry, or drop
// for an unmapped write) in a queue at E2. When the queue is empty the destination is taken
// straight from the mapper, so the first beat of a line is written at E3 if it was already here.
module mcs_write_data
  import lodwar_mcs_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       rst_early,

  // Host write-data port
  input  logic                       host_wd_valid,
  output logic                       host_wd_ready,
  input  logic [DATA_W-1:0]          host_wd_data,
  input  logic [BE_W-1:0]            host_wd_be,

  // Destination of the write in the cycle before E2
  input  logic                       line_valid,
  input  logic                       line_drop,
  input  logic                       line_channel,
  input  logic [WENTRY_W-1:0]        line_entry,

  // Steering register, one per channel
  output logic [1:0]                 wb_write,
  output logic [1:0][WENTRY_W-1:0]   wb_entry,
  output logic [1:0]                 wb_half,
  output logic [1:0][BEAT_W-1:0]     wb_data,

  // Both halves of the entry are written at the edge that ends this cycle
  output logic [1:0]                 write_data_present,
  output logic [1:0][WENTRY_W-1:0]   write_data_entry,

  // Second beat of an unmapped write dropped
  output logic                       drop_done
);

  localparam int FIFO_DEPTH = 4;
  localparam int FIFO_W = $clog2(FIFO_DEPTH);

  // Every write in the queue holds a pool credit of its channel or an error-tag credit
  // until its second beat has left, so 2 x 32 + 8 entries cannot overflow.
  localparam int QUEUE_DEPTH = 2 * WRITE_POOL_DEPTH + 8;
  localparam int QUEUE_W = $clog2(QUEUE_DEPTH);

  // Input register
  logic              valid_pin;
  logic              ready_sampled;
  logic [BEAT_W-1:0] beat_pin;
  logic              beat_valid;

  always_ff @(posedge clk) begin
    valid_pin <= host_wd_valid;
    beat_pin <= {host_wd_be, host_wd_data};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_sampled <= 1'b0;
    end else begin
      ready_sampled <= host_wd_ready;
    end
  end

  assign beat_valid = valid_pin & ready_sampled;

  // Beat FIFO
  logic [FIFO_DEPTH-1:0][BEAT_W-1:0] fifo;
  logic [FIFO_W-1:0]                 fifo_write_pointer;
  logic [FIFO_W-1:0]                 fifo_read_pointer;
  logic [FIFO_W:0]                   fifo_count;
  logic [FIFO_W:0]                   fifo_count_next;
  logic                              fifo_pop;

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      fifo[fifo_write_pointer] <= beat_pin;
    end
  end

  assign fifo_count_next = fifo_count + (FIFO_W + 1)'(beat_valid) - (FIFO_W + 1)'(fifo_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_write_pointer <= '0;
      fifo_read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      fifo_write_pointer <= fifo_write_pointer + FIFO_W'(beat_valid);
      fifo_read_pointer <= fifo_read_pointer + FIFO_W'(fifo_pop);
      fifo_count <= fifo_count_next;
    end
  end

  // A beat in the input register and one more at the next edge are not counted yet
  always_ff @(posedge clk) begin
    if (rst | rst_early) begin
      host_wd_ready <= 1'b0;
    end else begin
      host_wd_ready <= fifo_count_next <= (FIFO_W + 1)'(FIFO_DEPTH - 2);
    end
  end

  // Destination queue
  typedef struct packed {
    logic                drop;
    logic                channel;
    logic [WENTRY_W-1:0] entry;
  } destination_t;

  destination_t [QUEUE_DEPTH-1:0] queue;
  logic [QUEUE_W-1:0]             queue_write_pointer;
  logic [QUEUE_W-1:0]             queue_read_pointer;
  logic [QUEUE_W:0]               queue_count;
  logic                           queue_pop;
  destination_t                   incoming;
  destination_t                   destination;
  logic                           destination_valid;

  assign incoming = {line_drop, line_channel, line_entry};

  always_ff @(posedge clk) begin
    if (line_valid) begin
      queue[queue_write_pointer] <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (line_valid) begin
        queue_write_pointer <= (queue_write_pointer == QUEUE_W'(QUEUE_DEPTH - 1)) ? '0 : queue_write_pointer + 1'b1;
      end
      if (queue_pop) begin
        queue_read_pointer <= (queue_read_pointer == QUEUE_W'(QUEUE_DEPTH - 1)) ? '0 : queue_read_pointer + 1'b1;
      end
      queue_count <= queue_count + (QUEUE_W + 1)'(line_valid) - (QUEUE_W + 1)'(queue_pop);
    end
  end

  // Queue head, or the write at E2 when the queue is empty
  assign destination_valid = (queue_count != '0) | line_valid;
  assign destination = (queue_count != '0) ? queue[queue_read_pointer] : incoming;

  // Steering
  logic half;
  logic steer;

  assign steer = destination_valid & (fifo_count != '0);
  assign fifo_pop = steer;
  assign queue_pop = steer & half;

  always_ff @(posedge clk) begin
    if (rst) begin
      half <= 1'b0;
    end else if (steer) begin
      half <= !half;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_write <= 2'b00;
      write_data_present <= 2'b00;
      drop_done <= 1'b0;
    end else begin
      for (int channel = 0; channel < 2; channel++) begin
        wb_write[channel] <= steer & !destination.drop & (destination.channel == channel[0]);
        write_data_present[channel] <= steer & half & !destination.drop & (destination.channel == channel[0]);
      end
      drop_done <= steer & half & destination.drop;
    end
  end

  always_ff @(posedge clk) begin
    for (int channel = 0; channel < 2; channel++) begin
      if (steer & !destination.drop & (destination.channel == channel[0])) begin
        wb_entry[channel] <= destination.entry;
        wb_half[channel] <= half;
        wb_data[channel] <= fifo[fifo_read_pointer];
      end
    end
  end

  assign write_data_entry = wb_entry;

endmodule
