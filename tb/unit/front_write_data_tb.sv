// Smoke test of write-data steering
module front_write_data_tb;
  import lodwar_mcs_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic rst_early = 1'b1;

  always #1 clk = !clk;

  logic                     host_wd_valid;
  logic                     host_wd_ready;
  logic [DATA_W-1:0]        host_wd_data;
  logic [BE_W-1:0]          host_wd_be;
  logic                     line_valid;
  logic                     line_drop;
  logic                     line_channel;
  logic [WENTRY_W-1:0]      line_entry;
  logic [1:0]               wb_write;
  logic [1:0][WENTRY_W-1:0] wb_entry;
  logic [1:0]               wb_half;
  logic [1:0][BEAT_W-1:0]   wb_data;
  logic [1:0]               write_data_present;
  logic [1:0][WENTRY_W-1:0] write_data_entry;
  logic                     drop_done;

  mcs_write_data u_write_data (.*);

  // Edge counter
  int edge_count = 0;

  always @(posedge clk) edge_count <= edge_count + 1;

  // Lines in write order
  typedef struct {
    logic                drop;
    logic                channel;
    logic [WENTRY_W-1:0] entry;
    logic [BEAT_W-1:0]   beat [2];
    int                  accept_edge;
  } line_t;

  line_t lines [$];
  int    errors = 0;

  function automatic logic [BEAT_W-1:0] random_beat();
    logic [BEAT_W-1:0] value;
    for (int word = 0; word < BEAT_W / 32; word++) value[word*32 +: 32] = $urandom();
    return value;
  endfunction

  // Write buffer model filled by the steering register. Edges are recorded as the edge that
  // writes the macro, one after the edge that loads the steering register.
  logic [BEAT_W-1:0] buffer [2][64];
  int                present_count [2];
  int                present_edge [2][32];
  int                half_edge [2][2][32];
  int                drops = 0;

  always @(posedge clk) begin
    if (!rst) begin
      for (int channel = 0; channel < 2; channel++) begin
        if (wb_write[channel]) begin
          buffer[channel][{wb_entry[channel], wb_half[channel]}] <= wb_data[channel];
          half_edge[channel][wb_half[channel]][wb_entry[channel]] <= edge_count + 1;
        end
        if (write_data_present[channel]) begin
          present_count[channel]++;
          present_edge[channel][write_data_entry[channel]] <= edge_count + 1;
          if (!(wb_write[channel] && wb_half[channel] && wb_entry[channel] == write_data_entry[channel])) begin
            $display("ERROR present without the second half-line");
            errors++;
          end
        end
      end
      if (drop_done) drops++;
    end
  end

  // Request side: line_valid is driven in the cycle before E2 of a request accepted at accept_edge
  line_t requests [$];

  task automatic send_request(logic drop, logic channel, logic [WENTRY_W-1:0] entry);
    line_t line;
    line.drop = drop;
    line.channel = channel;
    line.entry = entry;
    line.beat[0] = random_beat();
    line.beat[1] = random_beat();
    line.accept_edge = edge_count + 1;
    lines.push_back(line);
    requests.push_back(line);
  endtask

  // E0 at the next edge, line_valid in the cycle ending at E2
  line_t pending [$];

  always @(negedge clk) begin
    line_valid = 1'b0;
    line_drop = 1'bx;
    line_channel = 1'bx;
    line_entry = 'x;
    for (int index = 0; index < pending.size(); index++) begin
      if (pending[index].accept_edge + 2 == edge_count + 1) begin
        line_valid = 1'b1;
        line_drop = pending[index].drop;
        line_channel = pending[index].channel;
        line_entry = pending[index].entry;
      end
    end
  end

  // Beats of the lines in order, no earlier than their request
  int beat_index = 0;
  int beat_delay = 0;
  int beat_gap = 0;

  always @(negedge clk) begin
    int line;
    int half;
    line = beat_index / 2;
    half = beat_index % 2;
    host_wd_valid = 1'b0;
    if (line < lines.size() && lines[line].accept_edge <= edge_count + 1 && beat_gap == 0) begin
      host_wd_valid = 1'b1;
      {host_wd_be, host_wd_data} = lines[line].beat[half];
    end
  end

  always @(posedge clk) begin
    if (host_wd_valid && host_wd_ready) begin
      beat_index <= beat_index + 1;
      beat_gap <= beat_delay;
    end else if (beat_gap > 0) begin
      beat_gap <= beat_gap - 1;
    end
  end

  initial begin
    host_wd_valid = 1'b0;
    repeat (3) @(negedge clk);
    rst_early = 1'b0;
    @(negedge clk);
    rst = 1'b0;
    if (host_wd_ready) begin
      $display("ERROR ready high while in reset");
      errors++;
    end
    @(negedge clk);
    if (!host_wd_ready) begin
      $display("ERROR ready low after reset");
      errors++;
    end

    // Directed: beats at E0 and E1 give half-lines at E3 and E4 and present at E4
    for (int index = 0; index < 8; index++) begin
      @(negedge clk);
      send_request(1'b0, index[0], 5'(index * 3));
      pending.push_back(requests[$]);
      repeat (5) @(negedge clk);
    end
    repeat (10) @(posedge clk);
    for (int index = 0; index < 8; index++) begin
      int channel;
      int entry;
      channel = lines[index].channel;
      entry = lines[index].entry;
      if (half_edge[channel][0][entry] != lines[index].accept_edge + 3
          || half_edge[channel][1][entry] != lines[index].accept_edge + 4
          || present_edge[channel][entry] != lines[index].accept_edge + 4) begin
        $display("ERROR line %0d accepted at %0d: halves at %0d %0d, present at %0d", index,
                 lines[index].accept_edge, half_edge[channel][0][entry], half_edge[channel][1][entry],
                 present_edge[channel][entry]);
        errors++;
      end
    end
    check_contents(0);

    // Random: back-to-back requests, late and bursty beats, drops
    for (int index = 0; index < 300; index++) begin
      @(negedge clk);
      beat_delay = $urandom_range(0, 3) == 0 ? $urandom_range(0, 6) : 0;
      send_request($urandom_range(0, 5) == 0, 1'($urandom_range(0, 1)), 5'(index % 32));
      pending.push_back(requests[$]);
      repeat ($urandom_range(0, 2)) @(negedge clk);
      if (index % 32 == 31) begin
        wait (beat_index == 2 * lines.size());
        repeat (4) @(posedge clk);
        check_contents(lines.size() - 32);
      end
    end
    wait (beat_index == 2 * lines.size());
    repeat (4) @(posedge clk);
    if (present_count[0] + present_count[1] + drops != lines.size()) begin
      $display("ERROR %0d present and %0d dropped for %0d lines", present_count[0] + present_count[1], drops,
               lines.size());
      errors++;
    end
    $display("front_write_data_tb: %0d lines, %0d dropped", lines.size(), drops);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  task automatic check_contents(int first);
    for (int index = first; index < lines.size(); index++) begin
      if (!lines[index].drop) begin
        for (int half = 0; half < 2; half++) begin
          if (buffer[lines[index].channel][{lines[index].entry, 1'(half)}] !== lines[index].beat[half]) begin
            $display("ERROR line %0d half %0d wrong in the buffer", index, half);
            errors++;
          end
        end
      end
    end
  endtask

  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
