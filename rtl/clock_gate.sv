// Integrated clock gate; reset opens the gate so synchronous resets are always clocked
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_mode,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (enable | reset),
    .SE   (test_mode),
    .GCLK (gated_clk)
  );

endmodule
