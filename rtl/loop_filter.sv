// PI loop filter of one reader: integrator and the period for the NCO
module loop_filter
  import trfe_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               test_mode,
  input  logic               run,
  input  logic               ted_valid,
  input  logic signed [14:0] prop,
  input  logic signed [22:0] integ_step,
  input  logic [15:0]        period_nominal,
  output logic [14:0]        period,
  output logic signed [23:0] integ
);

  localparam logic signed [17:0] LOW = 18'(PERIOD_MIN);
  localparam logic signed [17:0] HIGH = 18'(PERIOD_MAX);

  logic signed [24:0] integ_sum;
  logic               integ_high;
  logic               integ_low;
  logic signed [23:0] integ_next;

  assign integ_sum = 25'(integ) + 25'(integ_step);
  assign integ_high = integ_sum > 25'sd8388607;
  assign integ_low = integ_sum < -25'sd8388608;

  always_comb begin
    if (integ_high) begin
      integ_next = {1'b0, {23{1'b1}}};
    end else if (integ_low) begin
      integ_next = {1'b1, 23'b0};
    end else begin
      integ_next = integ_sum[23:0];
    end
  end

  // The period needs integ_next >>> 8. We build it from the upper parts of
  // both operands and the carry out of their low bytes, and beside it the
  // two saturated cases, so the period sum does not wait for the integrator.
  logic signed [17:0] nominal;
  logic signed [17:0] base;
  logic               low_carry;
  logic signed [17:0] sum_free;
  logic signed [17:0] sum_high;
  logic signed [17:0] sum_low;
  logic signed [17:0] period_target;
  logic [14:0]        period_next;

  assign nominal = $signed({2'b0, period_nominal});
  assign base = nominal + 18'(prop);
  assign low_carry = ({1'b0, integ[7:0]} + {1'b0, integ_step[7:0]}) > 9'd255;
  assign sum_free = base + 18'(integ >>> 8) + 18'(integ_step >>> 8) + 18'(low_carry);
  assign sum_high = base + 18'sd32767;
  assign sum_low = base - 18'sd32768;

  // a stopped reader follows its nominal period alone
  always_comb begin
    if (!run) begin
      period_target = nominal;
    end else if (integ_high) begin
      period_target = sum_high;
    end else if (integ_low) begin
      period_target = sum_low;
    end else begin
      period_target = sum_free;
    end
  end

  always_comb begin
    if (period_target < LOW) begin
      period_next = 15'(LOW);
    end else if (period_target > HIGH) begin
      period_next = 15'(HIGH);
    end else begin
      period_next = period_target[14:0];
    end
  end

  // integrator and period
  logic update;
  logic filter_clk;

  assign update = ted_valid | ~run;

  clock_gate u_gate_filter (
    .clk       (clk),
    .enable    (update),
    .reset     (reset),
    .test_mode (test_mode),
    .gated_clk (filter_clk)
  );

  always_ff @(posedge filter_clk) begin
    if (reset || !run) begin
      integ <= '0;
    end else begin
      integ <= integ_next;
    end
  end

  always_ff @(posedge filter_clk) begin
    if (reset) begin
      period <= '0;
    end else begin
      period <= period_next;
    end
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_period_bits;
  assign unused_period_bits = ^period_target[17:15];
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
