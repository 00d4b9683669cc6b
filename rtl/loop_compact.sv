// Input registers for one reader's interpolated samples, and the compaction
// that packs them into four slots in lane order. The lanes answer five cycles
// after the phases leave, so we delay the phase valids by as much. They tell
// which lanes will answer, so the slot of each lane is worked out a cycle
// early, and lane valids outside the expected cycle are dropped.
module loop_compact
  import trfe_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    test_mode,
  input  logic [LANES-1:0]        ph_valid,
  input  logic [LANES-1:0]        ip_valid,
  input  logic [LANES*Y_BITS-1:0] ip_data,
  output logic [3:0]              slot_valid,
  output logic [4*Y_BITS-1:0]     slot_z,
  output logic [11:0]             slot_lane,
  output logic                    slot_issue
);

  localparam int LANE_LATENCY = 5;

  // phase valids, delayed to the cycle the lanes answer
  logic [LANE_LATENCY:1][LANES-1:0] expect_pipe;
  logic [LANES-1:0]                 expected;
  logic                             expect_issue;

  always_ff @(posedge clk) begin
    if (reset) begin
      expect_pipe <= '0;
    end else begin
      expect_pipe <= {expect_pipe[LANE_LATENCY-1:1], ph_valid};
    end
  end

  assign expected = expect_pipe[LANE_LATENCY];
  assign expect_issue = |expected;

  // slot s takes the s-th expected lane
  logic [3:0][LANES-1:0] select_next;

  always_comb begin
    logic [2:0] count;
    select_next = '0;
    count = '0;
    for (int l = 0; l < LANES; l++) begin
      if (expected[l]) begin
        for (int s = 0; s < 4; s++) begin
          if (count == 3'(s)) begin
            select_next[s][l] = 1'b1;
          end
        end
        count = count + 3'd1;
      end
    end
  end

  // input registers
  logic                    ip_clk;
  logic                    ip_issue;
  logic [LANES-1:0]        ip_valid_q;
  logic [LANES*Y_BITS-1:0] ip_data_q;
  logic [3:0][LANES-1:0]   select;

  clock_gate u_gate_input (
    .clk       (clk),
    .enable    (expect_issue),
    .reset     (reset),
    .test_mode (test_mode),
    .gated_clk (ip_clk)
  );

  // The lanes take their reset one edge after the top, so a valid that
  // arrives outside the expected cycle is dropped here.
  always_ff @(posedge clk) begin
    if (reset) begin
      ip_valid_q <= '0;
      ip_issue <= 1'b0;
    end else begin
      ip_valid_q <= ip_valid & expected;
      ip_issue <= expect_issue;
    end
  end

  always_ff @(posedge ip_clk) begin
    if (reset) begin
      ip_data_q <= '0;
      select <= '0;
    end else begin
      ip_data_q <= ip_data;
      select <= select_next;
    end
  end

  // compaction
  logic [3:0]          pack_valid;
  logic [4*Y_BITS-1:0] pack_z;
  logic [11:0]         pack_lane;

  always_comb begin
    pack_valid = '0;
    pack_z = '0;
    pack_lane = '0;
    for (int s = 0; s < 4; s++) begin
      pack_valid[s] = |(select[s] & ip_valid_q);
      for (int l = 0; l < LANES; l++) begin
        if (select[s][l]) begin
          pack_z[Y_BITS*s +: Y_BITS] = pack_z[Y_BITS*s +: Y_BITS] | ip_data_q[Y_BITS*l +: Y_BITS];
          pack_lane[3*s +: 3] = pack_lane[3*s +: 3] | 3'(l);
        end
      end
    end
  end

  logic slot_clk;

  clock_gate u_gate_slots (
    .clk       (clk),
    .enable    (ip_issue),
    .reset     (reset),
    .test_mode (test_mode),
    .gated_clk (slot_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= '0;
      slot_issue <= 1'b0;
    end else begin
      slot_valid <= pack_valid;
      slot_issue <= ip_issue;
    end
  end

  always_ff @(posedge slot_clk) begin
    if (reset) begin
      slot_z <= '0;
      slot_lane <= '0;
    end else begin
      slot_z <= pack_z;
      slot_lane <= pack_lane;
    end
  end

endmodule
