// Registers the sample bus, keeps the EQ_TAPS-1 samples before the current
// beat (INGRESS_BEATS beats, less the samples that no lane's window reaches)
// and hands each equalizer the EQ_TAPS samples that end at the lane's phase.
// The history moves on valid beats only, so the stream runs on across bubbles.
// It also carries the beat valid through the equalizer stages and flags an
// issue, which is every valid beat after the first since reset.
module lane_ingress
  import trfe_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           test_mode,
  input  logic [2:0]                     lane_id,
  input  logic                           smp_valid,
  input  logic [6*SAMPLE_BITS-1:0]       smp_a,
  input  logic [6*SAMPLE_BITS-1:0]       smp_b,
  output logic [3:0]                     stage_valid,
  output logic                           issue,
  output logic [EQ_TAPS*SAMPLE_BITS-1:0] window_a,
  output logic [EQ_TAPS*SAMPLE_BITS-1:0] window_b
);

  localparam int BEAT_BITS = 6 * SAMPLE_BITS;

  logic                 smp_valid_q;
  logic [BEAT_BITS-1:0] smp_a_q;
  logic [BEAT_BITS-1:0] smp_b_q;
  logic [3:1]           valid_pipe;
  logic                 seen_beat;

  // input registers
  always_ff @(posedge clk) begin
    if (reset) begin
      smp_valid_q <= 1'b0;
      smp_a_q <= '0;
      smp_b_q <= '0;
    end else begin
      smp_valid_q <= smp_valid;
      smp_a_q <= smp_a;
      smp_b_q <= smp_b;
    end
  end

  // beat valid through the equalizer
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_pipe <= '0;
      seen_beat <= 1'b0;
    end else begin
      valid_pipe <= {valid_pipe[2:1], smp_valid_q};
      if (smp_valid_q) begin
        seen_beat <= 1'b1;
      end
    end
  end

  assign stage_valid = {valid_pipe, smp_valid_q};
  assign issue = smp_valid_q & seen_beat;

  // the EQ_TAPS-1 samples before the current beat
  localparam int HISTORY_BITS = (EQ_TAPS - 1) * SAMPLE_BITS;

  logic                                history_clk;
  logic [HISTORY_BITS-1:0]             history_a;
  logic [HISTORY_BITS-1:0]             history_b;
  logic [HISTORY_BITS+BEAT_BITS-1:0]   span_a;
  logic [HISTORY_BITS+BEAT_BITS-1:0]   span_b;

  assign span_a = {smp_a_q, history_a};
  assign span_b = {smp_b_q, history_b};

  clock_gate u_gate_history (
    .clk       (clk),
    .enable    (smp_valid_q),
    .reset     (reset),
    .test_mode (test_mode),
    .gated_clk (history_clk)
  );

  always_ff @(posedge history_clk) begin
    if (reset) begin
      history_a <= '0;
      history_b <= '0;
    end else begin
      history_a <= span_a[HISTORY_BITS+BEAT_BITS-1 -: HISTORY_BITS];
      history_b <= span_b[HISTORY_BITS+BEAT_BITS-1 -: HISTORY_BITS];
    end
  end

  // tap i takes x[6m+k-i]
  always_comb begin
    window_a = '0;
    window_b = '0;
    for (int k = 0; k < LANES; k++) begin
      if (lane_id == 3'(k)) begin
        for (int i = 0; i < EQ_TAPS; i++) begin
          window_a[i*SAMPLE_BITS +: SAMPLE_BITS] = span_a[(EQ_TAPS - 1 + k - i)*SAMPLE_BITS +: SAMPLE_BITS];
          window_b[i*SAMPLE_BITS +: SAMPLE_BITS] = span_b[(EQ_TAPS - 1 + k - i)*SAMPLE_BITS +: SAMPLE_BITS];
        end
      end
    end
  end

endmodule
