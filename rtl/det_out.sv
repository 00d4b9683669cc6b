// Output registers to the detector
module det_out
  import trfe_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic [3:0]          a_valid,
  input  logic [4*Y_BITS-1:0] a_z,
  input  logic [3:0]          b_valid,
  input  logic [4*Y_BITS-1:0] b_z,
  output logic [3:0]          det_a_valid,
  output logic [4*Y_BITS-1:0] det_a_data,
  output logic [3:0]          det_b_valid,
  output logic [4*Y_BITS-1:0] det_b_data
);

  // Port registers stay on the ungated clock, like the sample port.
  always_ff @(posedge clk) begin
    if (reset) begin
      det_a_valid <= '0;
      det_a_data <= '0;
      det_b_valid <= '0;
      det_b_data <= '0;
    end else begin
      det_a_valid <= a_valid;
      det_a_data <= a_z;
      det_b_valid <= b_valid;
      det_b_data <= b_z;
    end
  end

endmodule
