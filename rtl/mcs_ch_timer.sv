// DRAM timing countdown
module mcs_ch_timer #(
  parameter int WIDTH = 6,
  parameter int LOADS = 1,
  // Loads that never meet a longer count still running, so they skip the compare
  parameter logic [LOADS-1:0] PLAIN = '0
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic [LOADS-1:0]            load,
  input  logic [LOADS-1:0][WIDTH-1:0] value,
  output logic                        ready_next,
  // Count at zero before this cycle's loads, and which loads hold the flag
  output logic                        ready_base,
  output logic [LOADS-1:0]            load_blocks
);

  logic [WIDTH-1:0] count;
  logic [WIDTH-1:0] count_decremented;
  logic [WIDTH-1:0] count_next;
  logic [LOADS-1:0][WIDTH-1:0] loaded;
  logic [LOADS-1:0] blocks;
  logic any_load;

  // Loads come from the DFI register, one cycle after the pick, so a command picked in cycle
  // t loads value - 2 and the count reaches zero in cycle t + value. The pick itself covers
  // the cycle in between.
  assign count_decremented = (count == '0) ? '0 : count - 1'b1;

  always_comb begin
    for (int k = 0; k < LOADS; k++) begin
      logic [WIDTH-1:0] target;
      target = (value[k] < WIDTH'(2)) ? '0 : value[k] - WIDTH'(2);
      loaded[k] = (PLAIN[k] | (target > count_decremented)) ? target : count_decremented;
      blocks[k] = value[k] > WIDTH'(2);
    end
  end

  always_comb begin
    count_next = count_decremented;
    any_load = 1'b0;
    for (int k = 0; k < LOADS; k++) begin
      if (load[k]) begin
        count_next = loaded[k];
      end
      any_load = any_load | (load[k] & blocks[k]);
    end
  end

  assign ready_base = count_decremented == '0;
  assign ready_next = ready_base & ~any_load;
  assign load_blocks = blocks;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

endmodule
