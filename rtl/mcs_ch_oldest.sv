// Oldest requesting entry of one pool, as a one-hot grant
module mcs_ch_oldest #(
  parameter int DEPTH = 32
) (
  input  logic [DEPTH-1:0]              request,
  input  logic [DEPTH-1:0][DEPTH-1:0]   older,
  output logic [DEPTH-1:0]              grant,
  output logic                          any
);

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [DEPTH-1:0] passed;

    always_comb begin
      for (int j = 0; j < DEPTH; j++) begin
        passed[j] = request[j] & ~older[i][j] & (j != i);
      end
    end

    assign grant[i] = request[i] & (passed == '0);
  end

  assign any = request != '0;

endmodule
