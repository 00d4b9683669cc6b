// Registers the neighbours' y and keeps the previous valid beat's copies, then
// takes the interpolation window y[n-1..n+2] of the issued beat. Index 0 is the
// newest valid beat in the ring registers and index 1 the beat earlier it. Lane
// 0 takes y[n-1] from two beats back, and lanes 4 and 5 reach into the newest
// beat for the samples past the end of their own.
module lane_ring
  import trfe_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  test_mode,
  input  logic [2:0]            lane_id,
  input  logic                  y_valid,
  input  logic [2*Y_BITS-1:0]   own_y,
  input  logic [2*Y_BITS-1:0]   ring_l_in,
  input  logic [2*Y_BITS-1:0]   ring_r_in1,
  input  logic [2*Y_BITS-1:0]   ring_r_in2,
  output logic [4*Y_BITS-1:0]   window_a,
  output logic [4*Y_BITS-1:0]   window_b
);

  localparam int PAIR_BITS = 2 * Y_BITS;

  // ring input registers, index 0
  logic                 ring_valid;
  logic [PAIR_BITS-1:0] left_0;
  logic [PAIR_BITS-1:0] own_0;
  logic [PAIR_BITS-1:0] right1_0;
  logic [PAIR_BITS-1:0] right2_0;

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_valid <= 1'b0;
      left_0 <= '0;
      own_0 <= '0;
      right1_0 <= '0;
      right2_0 <= '0;
    end else begin
      ring_valid <= y_valid;
      left_0 <= ring_l_in;
      own_0 <= own_y;
      right1_0 <= ring_r_in1;
      right2_0 <= ring_r_in2;
    end
  end

  // previous valid beats
  logic                 window_clk;
  logic [PAIR_BITS-1:0] left_1;
  logic [PAIR_BITS-1:0] left_2;
  logic [PAIR_BITS-1:0] own_1;
  logic [PAIR_BITS-1:0] right1_1;
  logic [PAIR_BITS-1:0] right2_1;

  clock_gate u_gate_window (
    .clk       (clk),
    .enable    (ring_valid),
    .reset     (reset),
    .test_mode (test_mode),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (reset) begin
      left_1 <= '0;
      left_2 <= '0;
      own_1 <= '0;
      right1_1 <= '0;
      right2_1 <= '0;
    end else begin
      left_1 <= left_0;
      left_2 <= left_1;
      own_1 <= own_0;
      right1_1 <= right1_0;
      right2_1 <= right2_0;
    end
  end

  // window selection by lane
  logic [PAIR_BITS-1:0] earlier;
  logic [PAIR_BITS-1:0] later1;
  logic [PAIR_BITS-1:0] later2;

  assign earlier = (lane_id == 3'd0) ? left_2 : left_1;
  assign later1 = (lane_id == 3'd5) ? right1_0 : right1_1;
  assign later2 = (lane_id == 3'd4 || lane_id == 3'd5) ? right2_0 : right2_1;

  always_ff @(posedge window_clk) begin
    if (reset) begin
      window_a <= '0;
      window_b <= '0;
    end else begin
      window_a <= {later2[Y_BITS-1:0], later1[Y_BITS-1:0], own_1[Y_BITS-1:0], earlier[Y_BITS-1:0]};
      window_b <= {later2[PAIR_BITS-1:Y_BITS], later1[PAIR_BITS-1:Y_BITS], own_1[PAIR_BITS-1:Y_BITS], earlier[PAIR_BITS-1:Y_BITS]};
    end
  end

endmodule
