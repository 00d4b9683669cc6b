// Two-register synchronizer for a level
module sync_bit (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic [1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[0], d};
  end

  assign q = stage[1];

endmodule
