// One reader's four-tap interpolator. The phase register addresses the
// coefficient bank, the word read back is registered, and the partial products
// of the four 10x10 multiplies are reduced with the rounding constant to four
// carry-save rows in the next stage. The last stage finishes the reduction,
// adds, shifts, rounds and saturates into the output.
module lane_interp
  import trfe_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   test_mode,
  input  logic                   ph_valid,
  input  logic [4:0]             ph_phase,
  output logic                   bank_read,
  output logic [4:0]             bank_address,
  input  logic [4*COEF_BITS-1:0] bank_data,
  input  logic [4*Y_BITS-1:0]    window,
  output logic                   ip_valid,
  output logic [Y_BITS-1:0]      ip_data
);

  localparam int SUM_BITS = $clog2(4 * (1 << (COEF_BITS + Y_BITS - 2)) + 256) + 1;
  localparam int ROWS     = 4 * COEF_BITS + 1;
  localparam int SHIFT    = 8;

  // constant row: sign corrections of the four products plus rounding
  localparam int Y_SIGN = 1 << (Y_BITS - 1);
  localparam logic [Y_BITS-1:0] SIGN_BIT = Y_BITS'(Y_SIGN);
  localparam int PRODUCT_OFFSET = -Y_SIGN * ((1 << (COEF_BITS - 1)) - 1) - (Y_SIGN - 1) * (1 << (COEF_BITS - 1));
  localparam logic [SUM_BITS-1:0] CONSTANT_ROW = SUM_BITS'(4 * PRODUCT_OFFSET + (1 << (SHIFT - 1)));

  // phase register, loop cycle 0
  logic       ph_valid_q;
  logic [4:0] ph_phase_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      ph_valid_q <= 1'b0;
      ph_phase_q <= '0;
    end else begin
      ph_valid_q <= ph_valid;
      ph_phase_q <= ph_phase;
    end
  end

  assign bank_read = ph_valid_q;
  assign bank_address = ph_phase_q;

  // stage valids
  logic coef_pending;
  logic coef_valid;
  logic product_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      coef_pending <= 1'b0;
      coef_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      coef_pending <= ph_valid_q;
      coef_valid <= coef_pending;
      product_valid <= coef_valid;
    end
  end

  // coefficient register
  logic                   coef_clk;
  logic [4*COEF_BITS-1:0] coef_q;

  clock_gate u_gate_coef (
    .clk       (clk),
    .enable    (coef_pending),
    .reset     (reset),
    .test_mode (test_mode),
    .gated_clk (coef_clk)
  );

  always_ff @(posedge coef_clk) begin
    if (reset) begin
      coef_q <= '0;
    end else begin
      coef_q <= bank_data;
    end
  end

  // partial products, coefficient bits select the window sample
  logic [ROWS*SUM_BITS-1:0] product_rows;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      for (int j = 0; j < COEF_BITS; j++) begin
        logic              coef_bit;
        logic [Y_BITS-1:0] sample;
        logic [Y_BITS-1:0] selected;

        coef_bit = coef_q[t*COEF_BITS + j];
        sample = window[t*Y_BITS +: Y_BITS];
        if (j == COEF_BITS - 1) begin
          selected = coef_bit ? ~sample : '1;
        end else begin
          selected = coef_bit ? sample : '0;
        end
        product_rows[(t*COEF_BITS + j)*SUM_BITS +: SUM_BITS] = SUM_BITS'(selected ^ SIGN_BIT) << j;
      end
    end
    product_rows[(ROWS-1)*SUM_BITS +: SUM_BITS] = CONSTANT_ROW;
  end

  // partial product bits that can be nonzero
  function automatic logic [ROWS*SUM_BITS-1:0] product_live();
    logic [ROWS*SUM_BITS-1:0] live;
    live = '0;
    for (int t = 0; t < 4; t++) begin
      for (int j = 0; j < COEF_BITS; j++) begin
        live[(t*COEF_BITS + j)*SUM_BITS + j +: Y_BITS] = '1;
      end
    end
    return live;
  endfunction

  // products in carry-save form
  localparam int KEPT_ROWS = 4;

  logic                          product_clk;
  logic [KEPT_ROWS*SUM_BITS-1:0] product_rows_q;

  clock_gate u_gate_product (
    .clk       (clk),
    .enable    (coef_valid),
    .reset     (reset),
    .test_mode (test_mode),
    .gated_clk (product_clk)
  );

  lane_csa_stage #(
    .ROWS        (ROWS),
    .OUT_ROWS    (KEPT_ROWS),
    .WIDTH       (SUM_BITS),
    .INPUT_LIVE  (product_live()),
    .INPUT_VALUE ({CONSTANT_ROW, {((ROWS-1)*SUM_BITS){1'b0}}})
  ) u_products (
    .clk       (product_clk),
    .reset     (reset),
    .rows      (product_rows),
    .reduced_q (product_rows_q)
  );

  // add, shift and saturate
  logic [2*SUM_BITS-1:0]            final_pair;
  logic signed [SUM_BITS-1:0]       total;
  logic signed [SUM_BITS-SHIFT-1:0] shifted;
  logic [Y_BITS-1:0]                z;

  localparam logic signed [SUM_BITS-SHIFT-1:0] Z_MAX = (SUM_BITS-SHIFT)'((1 << (Y_BITS - 1)) - 1);
  localparam logic signed [SUM_BITS-SHIFT-1:0] Z_MIN = (SUM_BITS-SHIFT)'(-(1 << (Y_BITS - 1)));

  lane_csa_tree #(
    .ROWS     (KEPT_ROWS),
    .OUT_ROWS (2),
    .WIDTH    (SUM_BITS)
  ) u_tree_final (
    .rows    (product_rows_q),
    .reduced (final_pair)
  );

  assign total = final_pair[SUM_BITS-1:0] + final_pair[2*SUM_BITS-1:SUM_BITS];
  assign shifted = (SUM_BITS-SHIFT)'(total >>> SHIFT);

  always_comb begin
    if (shifted > Z_MAX) begin
      z = Z_MAX[Y_BITS-1:0];
    end else if (shifted < Z_MIN) begin
      z = Z_MIN[Y_BITS-1:0];
    end else begin
      z = shifted[Y_BITS-1:0];
    end
  end

  // output registers
  always_ff @(posedge clk) begin
    if (reset) begin
      ip_valid <= 1'b0;
      ip_data <= '0;
    end else begin
      ip_valid <= product_valid;
      if (product_valid) begin
        ip_data <= z;
      end
    end
  end

endmodule
