// Simulation model of fakeram_32x46
module fakeram_32x46 (
  clk,
  rd_out,
  we_in,
  ce_in,
  addr_in,
  wd_in
);

  input         clk;
  output [45:0] rd_out;
  input         we_in;
  input         ce_in;
  input  [4:0]  addr_in;
  input  [45:0] wd_in;

  reg [45:0] mem [0:31];
  reg [45:0] rd_out;

  // A write replaces the whole word, and a read of the word being written
  // returns the old word.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
