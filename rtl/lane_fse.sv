// One reader's EQ_TAPS-tap equalizer over three stages. The first stage forms
// every partial product of the 6-bit samples and the 10-bit taps and reduces
// them with the rounding constant to seven carry-save rows, the second
// finishes the reduction, adds and shifts, and the third saturates.
// Partial products use the inverted-sign form, so all rows are unsigned and
// their sign corrections fold into the constant row.
module lane_fse
  import trfe_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           test_mode,
  input  logic [2:0]                     stage_valid,
  input  logic [EQ_TAPS*SAMPLE_BITS-1:0] window,
  input  logic                           tap_write,
  input  logic [TAP_INDEX_BITS-1:0]      tap_index,
  input  logic [TAP_BITS-1:0]            tap_value,
  output logic [Y_BITS-1:0]              y
);

  localparam int SUM_BITS   = $clog2(EQ_TAPS * (1 << (SAMPLE_BITS + TAP_BITS - 2)) + 16) + 1;
  localparam int ROWS       = EQ_TAPS * SAMPLE_BITS + 1;
  localparam int FIRST_ROWS = 7;
  localparam int SHIFT      = 4;

  // same reset value as the master taps
  localparam int MAIN_TAP_RESET = 5;
  localparam logic [TAP_BITS-1:0] UNIT_GAIN = TAP_BITS'(256);

  // constant row: sign corrections of every product plus rounding
  localparam int TAP_SIGN = 1 << (TAP_BITS - 1);
  localparam logic [TAP_BITS-1:0] SIGN_BIT = TAP_BITS'(TAP_SIGN);
  localparam int PRODUCT_OFFSET = -TAP_SIGN * ((1 << (SAMPLE_BITS - 1)) - 1) - (TAP_SIGN - 1) * (1 << (SAMPLE_BITS - 1));
  localparam logic [SUM_BITS-1:0] CONSTANT_ROW = SUM_BITS'(EQ_TAPS * PRODUCT_OFFSET + (1 << (SHIFT - 1)));

  // taps
  logic                tap_clk;
  logic [TAP_BITS-1:0] taps [EQ_TAPS];

  clock_gate u_gate_taps (
    .clk       (clk),
    .enable    (tap_write),
    .reset     (reset),
    .test_mode (test_mode),
    .gated_clk (tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    if (reset) begin
      for (int i = 0; i < EQ_TAPS; i++) begin
        taps[i] <= (i == MAIN_TAP_RESET) ? UNIT_GAIN : '0;
      end
    end else begin
      for (int i = 0; i < EQ_TAPS; i++) begin
        if (tap_index == TAP_INDEX_BITS'(i)) begin
          taps[i] <= tap_value;
        end
      end
    end
  end

  // partial products
  logic [ROWS*SUM_BITS-1:0] product_rows;

  always_comb begin
    for (int i = 0; i < EQ_TAPS; i++) begin
      for (int j = 0; j < SAMPLE_BITS; j++) begin
        logic                sample_bit;
        logic [TAP_BITS-1:0] selected;

        sample_bit = window[i*SAMPLE_BITS + j];
        if (j == SAMPLE_BITS - 1) begin
          selected = sample_bit ? ~taps[i] : '1;
        end else begin
          selected = sample_bit ? taps[i] : '0;
        end
        product_rows[(i*SAMPLE_BITS + j)*SUM_BITS +: SUM_BITS] = SUM_BITS'(selected ^ SIGN_BIT) << j;
      end
    end
    product_rows[(ROWS-1)*SUM_BITS +: SUM_BITS] = CONSTANT_ROW;
  end

  // partial product bits that can be nonzero
  function automatic logic [ROWS*SUM_BITS-1:0] product_live();
    logic [ROWS*SUM_BITS-1:0] live;
    live = '0;
    for (int i = 0; i < EQ_TAPS; i++) begin
      for (int j = 0; j < SAMPLE_BITS; j++) begin
        live[(i*SAMPLE_BITS + j)*SUM_BITS + j +: TAP_BITS] = '1;
      end
    end
    return live;
  endfunction

  // stage 1
  logic                           stage1_clk;
  logic [FIRST_ROWS*SUM_BITS-1:0] stage1_rows_q;

  clock_gate u_gate_stage1 (
    .clk       (clk),
    .enable    (stage_valid[0]),
    .reset     (reset),
    .test_mode (test_mode),
    .gated_clk (stage1_clk)
  );

  lane_csa_stage #(
    .ROWS        (ROWS),
    .OUT_ROWS    (FIRST_ROWS),
    .WIDTH       (SUM_BITS),
    .INPUT_LIVE  (product_live()),
    .INPUT_VALUE ({CONSTANT_ROW, {((ROWS-1)*SUM_BITS){1'b0}}})
  ) u_stage1 (
    .clk       (stage1_clk),
    .reset     (reset),
    .rows      (product_rows),
    .reduced_q (stage1_rows_q)
  );

  // stage 2: reduce, add and shift
  logic                             stage2_clk;
  logic [2*SUM_BITS-1:0]            stage2_pair;
  logic signed [SUM_BITS-1:0]       total;
  logic signed [SUM_BITS-SHIFT-1:0] shifted_q;

  lane_csa_tree #(
    .ROWS     (FIRST_ROWS),
    .OUT_ROWS (2),
    .WIDTH    (SUM_BITS)
  ) u_tree_second (
    .rows    (stage1_rows_q),
    .reduced (stage2_pair)
  );

  clock_gate u_gate_stage2 (
    .clk       (clk),
    .enable    (stage_valid[1]),
    .reset     (reset),
    .test_mode (test_mode),
    .gated_clk (stage2_clk)
  );

  assign total = stage2_pair[SUM_BITS-1:0] + stage2_pair[2*SUM_BITS-1:SUM_BITS];

  always_ff @(posedge stage2_clk) begin
    if (reset) begin
      shifted_q <= '0;
    end else begin
      shifted_q <= (SUM_BITS-SHIFT)'(total >>> SHIFT);
    end
  end

  // stage 3: saturate
  logic [Y_BITS-1:0] y_next;

  localparam logic signed [SUM_BITS-SHIFT-1:0] Y_MAX = (SUM_BITS-SHIFT)'((1 << (Y_BITS - 1)) - 1);
  localparam logic signed [SUM_BITS-SHIFT-1:0] Y_MIN = (SUM_BITS-SHIFT)'(-(1 << (Y_BITS - 1)));

  always_comb begin
    if (shifted_q > Y_MAX) begin
      y_next = Y_MAX[Y_BITS-1:0];
    end else if (shifted_q < Y_MIN) begin
      y_next = Y_MIN[Y_BITS-1:0];
    end else begin
      y_next = shifted_q[Y_BITS-1:0];
    end
  end

  // y drives the ring ports, so it is a plain enabled register
  always_ff @(posedge clk) begin
    if (reset) begin
      y <= '0;
    end else if (stage_valid[2]) begin
      y <= y_next;
    end
  end

endmodule
