// Bit-instant NCO of one reader. At each issue of a running reader we place
// the instants tau + j*P of the beat, keep those before the beat end and move
// tau on by the instants taken, less one beat. Every instant is one adder
// from tau, and the beat end 6*8192 has its low 14 bits clear, so comparing
// with it and subtracting it touch only the top bits. The accumulator thus
// closes through one adder and a priority select.
module loop_nco
  import trfe_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  test_mode,
  input  logic                  run,
  input  logic                  issue,
  input  logic [14:0]           period,
  output logic [LANES-1:0]      ph_valid,
  output logic [LANES*5-1:0]    ph_phase
);

  localparam logic [16:0] BEAT_END = 17'(BEAT_SAMPLES);

  logic [14:0]      tau;
  logic             step;
  logic [4:1][16:0] instant;
  logic [3:1]       before_end;
  logic [16:0]      first_out;
  logic [14:0]      tau_next;

  assign step = issue & run;

  // tau + k*P for k = 1 to 4
  assign instant[1] = 17'(tau) + 17'(period);
  assign instant[2] = 17'(tau) + {1'b0, period, 1'b0};
  assign instant[3] = 17'(tau) + 17'(period) + {1'b0, period, 1'b0};
  assign instant[4] = 17'(tau) + {period, 2'b0};

  always_comb begin
    for (int k = 1; k <= 3; k++) begin
      before_end[k] = instant[k] < BEAT_END;
    end
  end

  // the first instant past the beat end gives the next tau
  always_comb begin
    if (!before_end[1]) begin
      first_out = instant[1];
    end else if (!before_end[2]) begin
      first_out = instant[2];
    end else if (!before_end[3]) begin
      first_out = instant[3];
    end else begin
      first_out = instant[4];
    end
  end

  assign tau_next = 15'(first_out - BEAT_END);

  always_ff @(posedge clk) begin
    if (reset || !run) begin
      tau <= '0;
    end else if (issue) begin
      tau <= tau_next;
    end
  end

  // instants of the beat
  logic              instant_clk;
  logic              stepped;
  logic [3:0]        take;
  logic [3:0][2:0]   lane;
  logic [3:0][4:0]   phase;

  clock_gate u_gate_instants (
    .clk       (clk),
    .enable    (step),
    .reset     (reset),
    .test_mode (test_mode),
    .gated_clk (instant_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      stepped <= 1'b0;
      take <= '0;
    end else begin
      stepped <= step;
      take <= {before_end, 1'b1} & {4{step}};
    end
  end

  always_ff @(posedge instant_clk) begin
    if (reset) begin
      lane <= '0;
      phase <= '0;
    end else begin
      lane[0] <= {1'b0, tau[14:13]};
      phase[0] <= tau[12:8];
      for (int k = 1; k <= 3; k++) begin
        lane[k] <= instant[k][15:13];
        phase[k] <= instant[k][12:8];
      end
    end
  end

  // phases to the lanes
  logic [LANES-1:0]   ph_valid_next;
  logic [LANES*5-1:0] ph_phase_next;
  logic               phase_clk;

  always_comb begin
    ph_valid_next = '0;
    ph_phase_next = '0;
    for (int l = 0; l < LANES; l++) begin
      for (int j = 0; j < 4; j++) begin
        if (take[j] && lane[j] == 3'(l)) begin
          ph_valid_next[l] = 1'b1;
          ph_phase_next[5*l +: 5] = phase[j];
        end
      end
    end
  end

  clock_gate u_gate_phase (
    .clk       (clk),
    .enable    (stepped),
    .reset     (reset),
    .test_mode (test_mode),
    .gated_clk (phase_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      ph_valid <= '0;
    end else begin
      ph_valid <= ph_valid_next;
    end
  end

  always_ff @(posedge phase_clk) begin
    if (reset) begin
      ph_phase <= '0;
    end else begin
      ph_phase <= ph_phase_next;
    end
  end

endmodule
