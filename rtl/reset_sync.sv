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

  // Test-mode bypass
  // The two terms are kept apart. As one multiplexer, synthesis added a
  // consensus term that reads the pin with test_mode low, so the raw reset
  // reached the core's registers in the functional mode.
  (* keep *) logic from_pin;
  (* keep *) logic from_stage;

  assign from_pin = test_mode & rst_n_in;
  assign from_stage = ~test_mode & stage[1];
  assign rst_n_out = from_pin | from_stage;

endmodule
