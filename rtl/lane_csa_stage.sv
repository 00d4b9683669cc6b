// Carry-save reduction followed by its pipeline register. Bits that no input
// can change (zeros below and above the partial products, the constant row,
// carry LSBs) are worked out at elaboration and left as wires, so the stage
// holds no constant flops.
module lane_csa_stage #(
  parameter int                    ROWS        = 3,
  parameter int                    OUT_ROWS    = 2,
  parameter int                    WIDTH       = 8,
  parameter logic [ROWS*WIDTH-1:0] INPUT_LIVE  = '1,
  parameter logic [ROWS*WIDTH-1:0] INPUT_VALUE = '0
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic [ROWS*WIDTH-1:0]     rows,
  output logic [OUT_ROWS*WIDTH-1:0] reduced_q
);

  localparam int BITS     = ROWS * WIDTH;
  localparam int OUT_BITS = OUT_ROWS * WIDTH;

  // live and constant bits of the output rows, {live, value}
  function automatic logic [2*OUT_BITS-1:0] output_state();
    logic [BITS-1:0] live;
    logic [BITS-1:0] value;
    logic [BITS-1:0] next_live;
    logic [BITS-1:0] next_value;
    int              count;
    int              groups;
    int              zeros;
    int              ones;

    live = INPUT_LIVE;
    value = INPUT_VALUE & ~INPUT_LIVE;
    count = ROWS;
    while (count > OUT_ROWS) begin
      groups = count / 3;
      next_live = '0;
      next_value = '0;
      for (int g = 0; g < groups; g++) begin
        for (int b = 0; b < WIDTH; b++) begin
          zeros = 0;
          ones = 0;
          for (int r = 0; r < 3; r++) begin
            if (!live[(3*g + r)*WIDTH + b]) begin
              if (value[(3*g + r)*WIDTH + b]) begin
                ones++;
              end else begin
                zeros++;
              end
            end
          end
          next_live[(2*g)*WIDTH + b] = (zeros + ones) < 3;
          next_value[(2*g)*WIDTH + b] = (zeros + ones) == 3 && (ones % 2) == 1;
          if (b < WIDTH - 1) begin
            next_live[(2*g + 1)*WIDTH + b + 1] = zeros < 2 && ones < 2;
            next_value[(2*g + 1)*WIDTH + b + 1] = ones >= 2;
          end
        end
      end
      for (int r = 0; r < count % 3; r++) begin
        next_live[(2*groups + r)*WIDTH +: WIDTH] = live[(3*groups + r)*WIDTH +: WIDTH];
        next_value[(2*groups + r)*WIDTH +: WIDTH] = value[(3*groups + r)*WIDTH +: WIDTH];
      end
      live = next_live;
      value = next_value;
      count = 2 * groups + count % 3;
    end
    return {live[OUT_BITS-1:0], value[OUT_BITS-1:0]};
  endfunction

  localparam logic [2*OUT_BITS-1:0] STATE = output_state();
  localparam logic [OUT_BITS-1:0]   LIVE  = STATE[2*OUT_BITS-1:OUT_BITS];
  localparam logic [OUT_BITS-1:0]   VALUE = STATE[OUT_BITS-1:0];

  // constant output bits are not read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [OUT_BITS-1:0] reduced;
  /* verilator lint_on UNUSEDSIGNAL */

  lane_csa_tree #(
    .ROWS     (ROWS),
    .OUT_ROWS (OUT_ROWS),
    .WIDTH    (WIDTH)
  ) u_tree (
    .rows    (rows),
    .reduced (reduced)
  );

  for (genvar b = 0; b < OUT_BITS; b++) begin : g_bit
    if (LIVE[b]) begin : g_register
      logic held;

      always_ff @(posedge clk) begin
        if (reset) begin
          held <= 1'b0;
        end else begin
          held <= reduced[b];
        end
      end

      assign reduced_q[b] = held;
    end else begin : g_constant
      assign reduced_q[b] = VALUE[b];
    end
  end

endmodule
