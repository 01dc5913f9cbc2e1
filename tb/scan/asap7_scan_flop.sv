// Model of the kit's mux-scan flop (SDFH*), equal to its Liberty function
module asap7_scan_flop (
  input  logic CLK,
  input  logic D,
  input  logic SE,
  input  logic SI,
  output logic QN
);

  // Written as a mux so that a constant scan enable removes the D cone from the bench
  always_ff @(posedge CLK) begin
    QN <= ~(SE ? SI : D);
  end

endmodule
