// Carry-save reduction of ROWS addends to OUT_ROWS rows with levels of 3:2
// counters. Every level takes the rows in groups of three and passes the rest,
// so the tree depth is set by the row count. Rows wrap at WIDTH bits, which is
// exact as long as the true sum fits.
module lane_csa_tree #(
  parameter int ROWS     = 3,
  parameter int OUT_ROWS = 2,
  parameter int WIDTH    = 8
) (
  input  logic [ROWS*WIDTH-1:0]     rows,
  output logic [OUT_ROWS*WIDTH-1:0] reduced
);

  // row count after a given number of levels
  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int l = 0; l < levels; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > OUT_ROWS) begin
      levels++;
    end
    return levels;
  endfunction

  // first row of each level in the row stack
  function automatic int level_base(int level);
    int base;
    base = 0;
    for (int l = 0; l < level; l++) begin
      base += rows_after(l);
    end
    return base;
  endfunction

  localparam int LEVELS     = level_count();
  localparam int FINAL_ROWS = rows_after(LEVELS);
  localparam int STACK_ROWS = level_base(LEVELS + 1);

  logic [STACK_ROWS*WIDTH-1:0] stack;

  assign stack[ROWS*WIDTH-1:0] = rows;

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int COUNT  = rows_after(l);
    localparam int GROUPS = COUNT / 3;
    localparam int BASE   = level_base(l);
    localparam int NEXT   = level_base(l + 1);

    for (genvar g = 0; g < GROUPS; g++) begin : g_counter
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-2:0] majority;

      assign a = stack[(BASE + 3*g) * WIDTH +: WIDTH];
      assign b = stack[(BASE + 3*g + 1) * WIDTH +: WIDTH];
      assign c = stack[(BASE + 3*g + 2) * WIDTH +: WIDTH];
      assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
      assign stack[(NEXT + 2*g) * WIDTH +: WIDTH] = a ^ b ^ c;
      assign stack[(NEXT + 2*g + 1) * WIDTH +: WIDTH] = {majority, 1'b0};
    end

    for (genvar r = 0; r < COUNT % 3; r++) begin : g_pass
      assign stack[(NEXT + 2*GROUPS + r) * WIDTH +: WIDTH] = stack[(BASE + 3*GROUPS + r) * WIDTH +: WIDTH];
    end
  end

  assign reduced[FINAL_ROWS*WIDTH-1:0] = stack[level_base(LEVELS)*WIDTH +: FINAL_ROWS*WIDTH];

  if (FINAL_ROWS < OUT_ROWS) begin : g_pad
    assign reduced[OUT_ROWS*WIDTH-1:FINAL_ROWS*WIDTH] = '0;
  end

endmodule
