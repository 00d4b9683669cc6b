// Equalizer adaptation at the top. Every max(LMS_PERIOD, 32)-th issue starts
// a round that reads one accumulator tap a cycle from all six lanes. We turn
// the six-lane sum of every tap into its step and, once the last sum is in,
// update the master taps of the readers with LMS_EN set. The main tap is held and its
// two neighbours move by the mean of their sums, so the equalizer cannot
// drift against the phase loop. Any change of the master taps, by a round or
// by a register write, is copied to the lanes by a sweep of one tap a cycle.
module lms_update
  import trfe_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          test_mode,
  input  logic                          issue,
  input  logic [15:0]                   lms_period,
  input  logic [3:0]                    mu,
  input  logic [3:0]                    main_tap,
  input  logic [1:0]                    lms_en,
  input  logic [3:0]                    a_valid,
  input  logic [11:0]                   a_lane,
  input  logic [3:0]                    a_sign,
  input  logic [3:0]                    b_valid,
  input  logic [11:0]                   b_lane,
  input  logic [3:0]                    b_sign,
  output logic [LANES-1:0]              err_a_valid,
  output logic [LANES-1:0]              err_a_sign,
  output logic [LANES-1:0]              err_b_valid,
  output logic [LANES-1:0]              err_b_sign,
  output logic                          acc_rd,
  output logic [TAP_INDEX_BITS-1:0]     acc_tap,
  input  logic [LANES*ACC_BITS-1:0]     acc_a_data,
  input  logic [LANES*ACC_BITS-1:0]     acc_b_data,
  input  logic                          tap_write,
  input  logic                          tap_write_reader,
  input  logic [TAP_INDEX_BITS-1:0]     tap_write_index,
  input  logic [TAP_BITS-1:0]           tap_write_value,
  output logic [EQ_TAPS*TAP_BITS-1:0]   taps_a,
  output logic [EQ_TAPS*TAP_BITS-1:0]   taps_b,
  output logic                          eqw_en,
  output logic                          eqw_reader,
  output logic [TAP_INDEX_BITS-1:0]     eqw_tap,
  output logic [TAP_BITS-1:0]           eqw_value
);

  localparam int SUM_BITS = ACC_BITS + 3;
  localparam logic [TAP_INDEX_BITS-1:0] LAST_TAP = TAP_INDEX_BITS'(EQ_TAPS - 1);

  // error signs back to the lanes they came from
  logic [LANES-1:0] map_a_valid;
  logic [LANES-1:0] map_a_sign;
  logic [LANES-1:0] map_b_valid;
  logic [LANES-1:0] map_b_sign;

  always_comb begin
    map_a_valid = '0;
    map_a_sign = '0;
    map_b_valid = '0;
    map_b_sign = '0;
    for (int s = 0; s < 4; s++) begin
      for (int p = 0; p < LANES; p++) begin
        if (a_valid[s] && a_lane[3*s +: 3] == 3'(p)) begin
          map_a_valid[p] = 1'b1;
          map_a_sign[p] = a_sign[s];
        end
        if (b_valid[s] && b_lane[3*s +: 3] == 3'(p)) begin
          map_b_valid[p] = 1'b1;
          map_b_sign[p] = b_sign[s];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      err_a_valid <= '0;
      err_a_sign <= '0;
      err_b_valid <= '0;
      err_b_sign <= '0;
    end else begin
      err_a_valid <= map_a_valid;
      err_a_sign <= map_a_sign;
      err_b_valid <= map_b_valid;
      err_b_sign <= map_b_sign;
    end
  end

  // round counter in issues
  logic [15:0] issue_count;
  logic [16:0] count_next;
  logic [15:0] round_period;
  logic        round_start;

  assign count_next = {1'b0, issue_count} + 17'd1;
  assign round_period = (lms_period < 16'd32) ? 16'd32 : lms_period;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_count <= '0;
      round_start <= 1'b0;
    end else begin
      round_start <= issue & (count_next >= {1'b0, round_period});
      if (issue) begin
        issue_count <= (count_next >= {1'b0, round_period}) ? 16'd0 : count_next[15:0];
      end
    end
  end

  // accumulator reads, one tap a cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      acc_rd <= 1'b0;
      acc_tap <= '0;
    end else if (round_start) begin
      acc_rd <= 1'b1;
      acc_tap <= '0;
    end else if (acc_rd && acc_tap != LAST_TAP) begin
      acc_tap <= acc_tap + 1'b1;
    end else begin
      acc_rd <= 1'b0;
      acc_tap <= '0;
    end
  end

  // A read leaves at N+1+i, the lanes answer at N+3+i, we take the six
  // values at N+4+i and the sum at N+5+i.
  logic [3:1]                         read_pipe;
  logic [3:1][TAP_INDEX_BITS-1:0]     tap_pipe;
  logic                               round_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pipe <= '0;
      tap_pipe <= '0;
      round_done <= 1'b0;
    end else begin
      read_pipe <= {read_pipe[2:1], acc_rd};
      tap_pipe <= {tap_pipe[2:1], acc_tap};
      round_done <= read_pipe[3] && tap_pipe[3] == LAST_TAP;
    end
  end

  logic                         acc_clk;
  logic [LANES*ACC_BITS-1:0]    acc_a_q;
  logic [LANES*ACC_BITS-1:0]    acc_b_q;

  clock_gate u_gate_acc (
    .clk       (clk),
    .enable    (read_pipe[2]),
    .reset     (reset),
    .test_mode (test_mode),
    .gated_clk (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    if (reset) begin
      acc_a_q <= '0;
      acc_b_q <= '0;
    end else begin
      acc_a_q <= acc_a_data;
      acc_b_q <= acc_b_data;
    end
  end

  // six-lane sum of the tap just read
  function automatic logic signed [SUM_BITS-1:0] lane_sum(input logic [LANES*ACC_BITS-1:0] values);
    lane_sum = '0;
    for (int l = 0; l < LANES; l++) begin
      lane_sum = lane_sum + SUM_BITS'($signed(values[ACC_BITS*l +: ACC_BITS]));
    end
  endfunction

  logic                       sum_clk;
  logic                       sum_valid;
  logic [TAP_INDEX_BITS-1:0]  sum_tap;
  logic signed [SUM_BITS-1:0] sum_a;
  logic signed [SUM_BITS-1:0] sum_b;

  clock_gate u_gate_sum (
    .clk       (clk),
    .enable    (read_pipe[3]),
    .reset     (reset),
    .test_mode (test_mode),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
      sum_tap <= '0;
    end else begin
      sum_valid <= read_pipe[3];
      sum_tap <= tap_pipe[3];
    end
  end

  always_ff @(posedge sum_clk) begin
    if (reset) begin
      sum_a <= '0;
      sum_b <= '0;
    end else begin
      sum_a <= lane_sum(acc_a_q);
      sum_b <= lane_sum(acc_b_q);
    end
  end

  // Each tap's step D >>> MU is formed from its sum in the next cycle and
  // kept clamped to 11 bits, which changes no saturated result, so the
  // update itself is a 10-bit subtraction per tap. Tap c-1 keeps its full
  // sum until tap c+1 arrives, and both then take the step of their mean.
  localparam int STEP_BITS = TAP_BITS + 1;

  function automatic logic signed [STEP_BITS-1:0] clamp_step(input logic signed [SUM_BITS-1:0] sum, input logic [3:0] shift);
    logic signed [SUM_BITS-1:0] shifted;
    shifted = sum >>> shift;
    if (shifted > SUM_BITS'(1023)) begin
      clamp_step = 11'sd1023;
    end else if (shifted < -SUM_BITS'(1024)) begin
      clamp_step = -11'sd1024;
    end else begin
      clamp_step = shifted[STEP_BITS-1:0];
    end
  endfunction

  logic                      main_in;
  logic                      both_neighbours;
  logic [TAP_INDEX_BITS-1:0] left_tap;
  logic [TAP_INDEX_BITS-1:0] right_tap;

  assign main_in = main_tap < TAP_INDEX_BITS'(EQ_TAPS);
  assign both_neighbours = main_in && main_tap != '0 && main_tap != LAST_TAP;
  assign left_tap = main_tap - 1'b1;
  assign right_tap = main_tap + 1'b1;

  logic signed [SUM_BITS-1:0]  own_sum [2];
  logic signed [SUM_BITS-1:0]  left_sum [2];
  logic signed [STEP_BITS-1:0] new_step [2];
  logic                        take_left;
  logic                        take_mean;

  assign own_sum[0] = sum_a;
  assign own_sum[1] = sum_b;
  assign take_left = sum_valid && both_neighbours && sum_tap == left_tap;
  assign take_mean = both_neighbours && sum_tap == right_tap;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      logic signed [SUM_BITS:0] pair;
      pair = (SUM_BITS+1)'(left_sum[r]) + (SUM_BITS+1)'(own_sum[r]);
      if (take_mean) begin
        new_step[r] = clamp_step(SUM_BITS'(pair >>> 1), mu);
      end else begin
        new_step[r] = clamp_step(own_sum[r], mu);
      end
    end
  end

  // sum of tap c-1, held for the mean
  logic left_clk;

  clock_gate u_gate_left (
    .clk       (clk),
    .enable    (take_left),
    .reset     (reset),
    .test_mode (test_mode),
    .gated_clk (left_clk)
  );

  always_ff @(posedge left_clk) begin
    if (reset) begin
      left_sum[0] <= '0;
      left_sum[1] <= '0;
    end else begin
      left_sum[0] <= own_sum[0];
      left_sum[1] <= own_sum[1];
    end
  end

  // Steps of the round, one register group per tap. The last tap's step, and
  // that of tap c-1 when c+1 is the last tap, are still being stored in the
  // cycle of the update, so the update takes them as they are formed.
  logic signed [STEP_BITS-1:0] step_a [EQ_TAPS];
  logic signed [STEP_BITS-1:0] step_b [EQ_TAPS];

  for (genvar i = 0; i < EQ_TAPS; i++) begin : g_step
    logic                        step_clk;
    logic                        step_load;
    logic signed [STEP_BITS-1:0] tap_step_a;
    logic signed [STEP_BITS-1:0] tap_step_b;

    assign step_load = sum_valid && (sum_tap == TAP_INDEX_BITS'(i) || (take_mean && left_tap == TAP_INDEX_BITS'(i)));

    clock_gate u_gate_step (
      .clk       (clk),
      .enable    (step_load),
      .reset     (reset),
      .test_mode (test_mode),
      .gated_clk (step_clk)
    );

    always_ff @(posedge step_clk) begin
      if (reset) begin
        tap_step_a <= '0;
        tap_step_b <= '0;
      end else begin
        tap_step_a <= new_step[0];
        tap_step_b <= new_step[1];
      end
    end

    assign step_a[i] = step_load ? new_step[0] : tap_step_a;
    assign step_b[i] = step_load ? new_step[1] : tap_step_b;
  end

  // master tap update
  logic signed [TAP_BITS-1:0] master [2][EQ_TAPS];
  logic signed [TAP_BITS-1:0] adapted [2][EQ_TAPS];

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int i = 0; i < EQ_TAPS; i++) begin
        logic signed [TAP_BITS+1:0] moved;
        moved = (TAP_BITS+2)'(master[r][i]) - (TAP_BITS+2)'((r == 0) ? step_a[i] : step_b[i]);
        if (main_in && main_tap == TAP_INDEX_BITS'(i)) begin
          adapted[r][i] = master[r][i];
        end else if (moved > 12'sd511) begin
          adapted[r][i] = 10'sd511;
        end else if (moved < -12'sd512) begin
          adapted[r][i] = -10'sd512;
        end else begin
          adapted[r][i] = moved[TAP_BITS-1:0];
        end
      end
    end
  end

  // A register write in the cycle of an update wins for its own tap.
  logic master_clk;
  logic taps_changed;

  assign taps_changed = tap_write | (round_done & (|lms_en));

  clock_gate u_gate_master (
    .clk       (clk),
    .enable    (taps_changed),
    .reset     (reset),
    .test_mode (test_mode),
    .gated_clk (master_clk)
  );

  always_ff @(posedge master_clk) begin
    for (int r = 0; r < 2; r++) begin
      for (int i = 0; i < EQ_TAPS; i++) begin
        if (reset) begin
          master[r][i] <= (i == 5) ? 10'sd256 : 10'sd0;
        end else if (tap_write && tap_write_reader == r[0] && tap_write_index == TAP_INDEX_BITS'(i)) begin
          master[r][i] <= tap_write_value;
        end else if (round_done && lms_en[r]) begin
          master[r][i] <= adapted[r][i];
        end
      end
    end
  end

  for (genvar i = 0; i < EQ_TAPS; i++) begin : g_taps
    assign taps_a[TAP_BITS*i +: TAP_BITS] = master[0][i];
    assign taps_b[TAP_BITS*i +: TAP_BITS] = master[1][i];
  end

  // Sweep of tap copies. A change during a sweep is held as pending and
  // starts a new sweep right after the last copy.
  logic                      sweep_pending;
  logic                      sweep_free;
  logic                      next_en;
  logic                      next_reader;
  logic [TAP_INDEX_BITS-1:0] next_tap;

  assign sweep_free = !eqw_en || (eqw_reader && eqw_tap == LAST_TAP);

  always_comb begin
    if (sweep_free) begin
      next_en = sweep_pending;
      next_reader = 1'b0;
      next_tap = '0;
    end else if (eqw_tap == LAST_TAP) begin
      next_en = 1'b1;
      next_reader = 1'b1;
      next_tap = '0;
    end else begin
      next_en = 1'b1;
      next_reader = eqw_reader;
      next_tap = eqw_tap + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_pending <= 1'b0;
      eqw_en <= 1'b0;
      eqw_reader <= 1'b0;
      eqw_tap <= '0;
      eqw_value <= '0;
    end else begin
      sweep_pending <= taps_changed | (sweep_pending & ~sweep_free);
      eqw_en <= next_en;
      eqw_reader <= next_reader;
      eqw_tap <= next_tap;
      for (int i = 0; i < EQ_TAPS; i++) begin
        if (next_en && next_tap == TAP_INDEX_BITS'(i)) begin
          eqw_value <= next_reader ? master[1][i] : master[0][i];
        end
      end
    end
  end

endmodule
