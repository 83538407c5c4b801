module synchronizer (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic first_stage;

  // the first stage may go metastable, so it feeds nothing but the second
  always_ff @(posedge clk) begin
    first_stage <= data_in;
    data_out <= first_stage;
  end

endmodule
