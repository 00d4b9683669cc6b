// Simulation model of fakeregfile_32x46
module fakeregfile_32x46 (
  rclk,
  wclk,
  rdata_out,
  wen_in,
  ren_in,
  raddr_in,
  waddr_in,
  wdata_in,
  wmask_in
);

  input         rclk;
  input         wclk;
  output [45:0] rdata_out;
  input         wen_in;
  input         ren_in;
  input  [4:0]  raddr_in;
  input  [4:0]  waddr_in;
  input  [45:0] wdata_in;
  input  [45:0] wmask_in;

  reg [45:0] mem [0:31];
  reg [45:0] rdata_out;

  // masked write
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // A read in the cycle of a write to the same word returns the old word.
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
