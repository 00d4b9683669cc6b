// Sample port registers and the issue flag
module adc_capture
  import trfe_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     adc_valid,
  input  logic [6*SAMPLE_BITS-1:0] adc_a_data,
  input  logic [6*SAMPLE_BITS-1:0] adc_b_data,
  output logic                     smp_valid,
  output logic [6*SAMPLE_BITS-1:0] smp_a,
  output logic [6*SAMPLE_BITS-1:0] smp_b,
  output logic                     issue
);

  logic seen_beat;

  // Port registers stay on the ungated clock, so the west-edge inputs all
  // see the same clock arrival.
  always_ff @(posedge clk) begin
    if (reset) begin
      smp_valid <= 1'b0;
      smp_a <= '0;
      smp_b <= '0;
    end else begin
      smp_valid <= adc_valid;
      smp_a <= adc_a_data;
      smp_b <= adc_b_data;
    end
  end

  // each valid beat after the first issues the one before it
  always_ff @(posedge clk) begin
    if (reset) begin
      seen_beat <= 1'b0;
      issue <= 1'b0;
    end else begin
      seen_beat <= seen_beat | smp_valid;
      issue <= smp_valid & seen_beat;
    end
  end

endmodule
