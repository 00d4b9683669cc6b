// Scan shift through every chain of a routed netlist, lane or top
module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // TOP_LEVEL, CHAINS, LENGTH and INVERTED, as traced from the netlist
  `include "scan_chains.svh"

  // Each chain takes a walking one, an alternating run and then
  // pseudo-random bits, and every chain's are its own, so that two chains
  // crossed over cannot pass. The longest chain is compared for PATTERN + 1
  // cycles, the others for more.
  localparam int WALK = 32;
  localparam int ALTERNATE = 32;
  localparam int PATTERN = 128;
  localparam int ERROR_LIMIT = 8;

  function automatic int longest_chain();
    int length = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > length) begin
        length = LENGTH[chain];
      end
    end
    return length;
  endfunction

  localparam int CYCLES = longest_chain() + PATTERN;

  // shift clocks, 100 MHz
  logic clk = 1'b0;
  wire  pclk = clk;

  always #5.0 clk = ~clk;

  // Shift mode with both resets inactive, so that test mode alone has to
  // hold every clock gate open. The functional inputs are left open and
  // float, so nothing on the chains may depend on them.
  logic              rst_n = 1'b1;
  logic              presetn = 1'b1;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  if (TOP_LEVEL) begin : g_top
    trfe dut (
      .clk       (clk),
      .rst_n     (rst_n),
      .pclk      (pclk),
      .presetn   (presetn),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .scan_in   (scan_in),
      .scan_out  (scan_out)
    );
  end else begin : g_lane
    trfe_lane dut (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .scan_in   (scan_in),
      .scan_out  (scan_out)
    );
  end

  // stimulus and check
  bit          sent [CHAINS][CYCLES];
  int          compared [CHAINS];
  int          wrong [CHAINS];
  int          unknown [CHAINS];
  logic [31:0] noise = 32'h2545_f491;

  function automatic bit pattern_bit(int chain, int cycle, logic [31:0] random);
    if (cycle < WALK) begin
      return cycle == 4 + chain % (WALK - 4);
    end
    if (cycle < WALK + ALTERNATE) begin
      return (cycle + chain) % 2 == 1;
    end
    return random[chain % 32];
  endfunction

  // Bits go in before the rising edge and come out after it. Chain c of
  // length L shows after edge k the bit that went in before edge k - L + 1.
  initial begin
    automatic int errors = 0;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = pattern_bit(chain, cycle, noise);
        scan_in[chain] = sent[chain][cycle];
      end
      noise ^= noise << 13;
      noise ^= noise >> 17;
      noise ^= noise << 5;

      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain] - 1) begin
          logic expected;
          expected = sent[chain][cycle - LENGTH[chain] + 1] ^ INVERTED[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            if ($isunknown(scan_out[chain])) begin
              unknown[chain]++;
            end
            if (wrong[chain] <= ERROR_LIMIT) begin
              $display("scan: chain %0d after edge %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], expected);
            end
          end
        end
      end
    end

    // verdict
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d, %0d flops, %0d bits compared, %0d wrong, %0d of them unknown", chain,
               LENGTH[chain], compared[chain], wrong[chain], unknown[chain]);
      if (wrong[chain] > 0) begin
        $error("chain %0d does not shift through its %0d flops", chain, LENGTH[chain]);
        errors++;
      end
    end
    if (errors == 0) begin
      $display("scan: %0d chains shift through %0d cycles", CHAINS, CYCLES);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
