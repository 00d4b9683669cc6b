// Five-level slicer of one reader: level and error sign of each slot
module loop_slicer
  import trfe_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                test_mode,
  input  logic [19:0]         target,
  input  logic                slot_issue,
  input  logic [3:0]          slot_valid,
  input  logic [4*Y_BITS-1:0] slot_z,
  input  logic [11:0]         slot_lane,
  output logic [3:0]          slice_valid,
  output logic [4*Y_BITS-1:0] slice_z,
  output logic [11:0]         slice_lane,
  output logic [11:0]         slice_level,
  output logic [3:0]          slice_sign
);

  // Thresholds and negated ideal values are registered from the target, so
  // that only comparisons stand between the slots and the slicer registers.
  // A new target takes one more cycle to reach them.
  logic signed [9:0]  t1;
  logic signed [9:0]  t2;
  logic signed [10:0] pair;
  logic signed [8:0]  th1;
  logic signed [9:0]  th2;
  logic signed [9:0]  th1_neg;
  logic signed [10:0] th2_neg;
  logic signed [10:0] t1_neg;
  logic signed [10:0] t2_neg;

  assign t1 = $signed(target[9:0]);
  assign t2 = $signed(target[19:10]);
  assign pair = 11'(t1) + 11'(t2);

  always_ff @(posedge clk) begin
    if (reset) begin
      th1 <= '0;
      th2 <= '0;
      th1_neg <= '0;
      th2_neg <= '0;
      t1_neg <= '0;
      t2_neg <= '0;
    end else begin
      th1 <= 9'(t1 >>> 1);
      th2 <= 10'(pair >>> 1);
      th1_neg <= -10'(t1 >>> 1);
      th2_neg <= -11'(pair >>> 1);
      t1_neg <= -11'(t1);
      t2_neg <= -11'(t2);
    end
  end

  // Each slot is compared with every threshold and every ideal value at
  // once, and the level then selects its own error comparison.
  logic [11:0] level_next;
  logic [3:0]  sign_next;

  always_comb begin
    level_next = '0;
    sign_next = '0;
    for (int s = 0; s < 4; s++) begin
      logic signed [11:0] z;
      z = 12'($signed(slot_z[Y_BITS*s +: Y_BITS]));
      if (z >= 12'(th2)) begin
        level_next[3*s +: 3] = 3'sd2;
        sign_next[s] = z < 12'(t2);
      end else if (z >= 12'(th1)) begin
        level_next[3*s +: 3] = 3'sd1;
        sign_next[s] = z < 12'(t1);
      end else if (z > 12'(th1_neg)) begin
        level_next[3*s +: 3] = 3'sd0;
        sign_next[s] = z < 12'sd0;
      end else if (z > 12'(th2_neg)) begin
        level_next[3*s +: 3] = -3'sd1;
        sign_next[s] = z < 12'(t1_neg);
      end else begin
        level_next[3*s +: 3] = -3'sd2;
        sign_next[s] = z < 12'(t2_neg);
      end
    end
  end

  // slicer registers
  logic slice_clk;

  clock_gate u_gate_slice (
    .clk       (clk),
    .enable    (slot_issue),
    .reset     (reset),
    .test_mode (test_mode),
    .gated_clk (slice_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      slice_valid <= '0;
    end else begin
      slice_valid <= slot_valid;
    end
  end

  always_ff @(posedge slice_clk) begin
    if (reset) begin
      slice_z <= '0;
      slice_lane <= '0;
      slice_level <= '0;
      slice_sign <= '0;
    end else begin
      slice_z <= slot_z;
      slice_lane <= slot_lane;
      slice_level <= level_next;
      slice_sign <= sign_next;
    end
  end

endmodule
