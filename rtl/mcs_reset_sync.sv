// Reset synchronizer with a two-flop release pipeline
module mcs_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst,
  output logic rst_early
);

  logic [1:0] sync_n;
  logic [1:0] pipeline_n;

  // Asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_n <= 2'b00;
    end else begin
      sync_n <= {sync_n[0], 1'b1};
    end
  end

  // The plain flops after the synchronizer put assertion on a clock edge too, so every
  // synchronous-reset flop sees both edges of the reset in the same cycle.
  always_ff @(posedge clk) begin
    pipeline_n <= {pipeline_n[0], sync_n[1]};
  end

  // rst_early leads rst by one edge. The ready flops use it so that they are low before
  // the logic behind them enters reset.
  assign rst_early = test_mode ? !rst_n : !pipeline_n[0];
  assign rst = test_mode ? !rst_n : !pipeline_n[1];

endmodule
