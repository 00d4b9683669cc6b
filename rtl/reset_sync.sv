// Two-register reset synchronizer, taken straight from the pin in test mode
module reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic [1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[0], rst_n_in};
  end

  assign rst_n_out = test_mode ? rst_n_in : stage[1];

endmodule
