// Relative age of the entries of one pool
module mcs_ch_age_matrix #(
  parameter int DEPTH = 32
) (
  input  logic                          clk,
  input  logic [DEPTH-1:0]              allocate,
  output logic [DEPTH-1:0][DEPTH-1:0]   older
);

  // Upper triangle only: bit (i, j) with i < j is set when entry i is older than entry j.
  // No reset, because a bit is read only while both of its entries are valid.
  for (genvar i = 0; i < DEPTH; i++) begin : g_row
    for (genvar j = 0; j < DEPTH; j++) begin : g_column
      if (i < j) begin : g_stored
        logic bit_older;

        always_ff @(posedge clk) begin
          if (allocate[j]) begin
            bit_older <= 1'b1;
          end else if (allocate[i]) begin
            bit_older <= 1'b0;
          end
        end

        assign older[i][j] = bit_older;
        assign older[j][i] = ~bit_older;
      end else if (i == j) begin : g_diagonal
        assign older[i][j] = 1'b0;
      end
    end
  end

endmodule
