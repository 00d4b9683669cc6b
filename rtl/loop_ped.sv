// Decision-directed phase detector of one reader, using the slicer levels.
// The detector output is registered already shifted by KP and KI, which
// leaves the loop filter's cycle to the integrator and the period.
module loop_ped
  import trfe_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                run,
  input  logic [3:0]          kp,
  input  logic [3:0]          ki,
  input  logic [3:0]          slice_valid,
  input  logic [4*Y_BITS-1:0] slice_z,
  input  logic [11:0]         slice_level,
  output logic signed [14:0]  prop,
  output logic signed [22:0]  integ_step,
  output logic                ted_valid
);

  logic signed [Y_BITS-1:0] last_z;
  logic signed [2:0]        last_level;
  logic signed [14:0]       ted_next;
  logic signed [Y_BITS-1:0] end_z;
  logic signed [2:0]        end_level;

  // Each product z*L is z or 2z, inverted for a negative level. The +1 of
  // every inversion is counted apart, so all eight products and the count
  // meet in one carry-save sum.
  logic [7:0][14:0] operand;
  logic [7:0]       negated;

  always_comb begin
    logic signed [Y_BITS-1:0] z;
    logic signed [2:0]        level;
    logic signed [Y_BITS-1:0] z_before;
    logic signed [2:0]        level_before;
    logic signed [Y_BITS-1:0] factor [2];
    logic signed [2:0]        weight [2];
    z_before = last_z;
    level_before = last_level;
    for (int j = 0; j < 4; j++) begin
      z = slice_z[Y_BITS*j +: Y_BITS];
      level = slice_level[3*j +: 3];
      factor[0] = z;
      weight[0] = level_before;
      factor[1] = z_before;
      weight[1] = -level;
      for (int k = 0; k < 2; k++) begin
        logic signed [14:0] magnitude;
        magnitude = (weight[k] == 3'sd2 || weight[k] == -3'sd2) ? 15'(factor[k]) <<< 1 : 15'(factor[k]);
        if (!slice_valid[j] || weight[k] == 3'sd0) begin
          operand[2*j+k] = '0;
          negated[2*j+k] = 1'b0;
        end else if (weight[k] < 3'sd0) begin
          operand[2*j+k] = ~magnitude;
          negated[2*j+k] = 1'b1;
        end else begin
          operand[2*j+k] = magnitude;
          negated[2*j+k] = 1'b0;
        end
      end
      z_before = z;
      level_before = level;
    end
  end

  always_comb begin
    logic [3:0] corrections;
    corrections = '0;
    for (int k = 0; k < 8; k++) begin
      corrections = corrections + 4'(negated[k]);
    end
    ted_next = $signed(operand[0] + operand[1] + operand[2] + operand[3] + operand[4] + operand[5] + operand[6] + operand[7] + 15'(corrections));
  end

  // last valid slot of the beat
  always_comb begin
    end_z = last_z;
    end_level = last_level;
    for (int j = 0; j < 4; j++) begin
      if (slice_valid[j]) begin
        end_z = slice_z[Y_BITS*j +: Y_BITS];
        end_level = slice_level[3*j +: 3];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || !run) begin
      prop <= '0;
      integ_step <= '0;
      ted_valid <= 1'b0;
      last_z <= '0;
      last_level <= '0;
    end else begin
      prop <= ted_next >>> kp;
      integ_step <= $signed({ted_next, 8'b0}) >>> ki;
      ted_valid <= |slice_valid;
      last_z <= end_z;
      last_level <= end_level;
    end
  end

endmodule
