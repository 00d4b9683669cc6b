// Testbench of the simulation models of the lane macros
module macro_model_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int WORDS = 32;
  localparam int ERROR_LIMIT = 20;

  real period_ns;
  logic clk;

  logic        sp_ce;
  logic        sp_we;
  logic [4:0]  sp_addr;
  logic [45:0] sp_wdata;
  logic [45:0] sp_rdata;

  logic        tp_wen;
  logic        tp_ren;
  logic [4:0]  tp_waddr;
  logic [4:0]  tp_raddr;
  logic [45:0] tp_wdata;
  logic [45:0] tp_wmask;
  logic [45:0] tp_rdata;

  int errors;

  // clock
  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  fakeram_32x46 u_single (
    .clk     (clk),
    .rd_out  (sp_rdata),
    .we_in   (sp_we),
    .ce_in   (sp_ce),
    .addr_in (sp_addr),
    .wd_in   (sp_wdata)
  );

  fakeregfile_32x46 u_two (
    .rclk      (clk),
    .wclk      (clk),
    .rdata_out (tp_rdata),
    .wen_in    (tp_wen),
    .ren_in    (tp_ren),
    .raddr_in  (tp_raddr),
    .waddr_in  (tp_waddr),
    .wdata_in  (tp_wdata),
    .wmask_in  (tp_wmask)
  );

  function automatic void fail(string message);
    errors++;
    $display("ERROR t=%0.3f ns: %s", $realtime, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL");
      $fatal(1, "macro_model_tb: %0d errors", errors);
    end
  endfunction

  function automatic logic [45:0] pattern(int seed);
    logic [63:0] state;
    state = 64'h9E37_79B9_7F4A_7C15 * (64'(seed) + 1);
    state = state ^ (state >> 29);
    state = state * 64'hBF58_476D_1CE4_E5B9;
    return state[45:0] ^ state[63:18];
  endfunction

  // Inputs change at the falling edge; read data is judged at the next one.
  task automatic sp_cycle(bit write, int address, logic [45:0] data);
    sp_ce = 1'b1;
    sp_we = write;
    sp_addr = 5'(address);
    sp_wdata = data;
    @(negedge clk);
    sp_ce = 1'b0;
    sp_we = 1'b0;
  endtask

  task automatic sp_expect(string what, int address, logic [45:0] expected);
    if (sp_rdata !== expected) begin
      fail($sformatf("single port, %s, word %0d: expected %012h got %012h", what, address, expected, sp_rdata));
    end
  endtask

  task automatic tp_cycle(bit write, int write_address, logic [45:0] data, logic [45:0] mask,
                          bit read, int read_address);
    tp_wen = write;
    tp_waddr = 5'(write_address);
    tp_wdata = data;
    tp_wmask = mask;
    tp_ren = read;
    tp_raddr = 5'(read_address);
    @(negedge clk);
    tp_wen = 1'b0;
    tp_ren = 1'b0;
  endtask

  task automatic tp_expect(string what, int address, logic [45:0] expected);
    if (tp_rdata !== expected) begin
      fail($sformatf("two port, %s, word %0d: expected %012h got %012h", what, address, expected, tp_rdata));
    end
  endtask

  // single port
  task automatic test_single_port();
    logic [45:0] first;
    logic [45:0] second;

    // zero over a word never written
    for (int address = 0; address < WORDS; address++) begin
      sp_cycle(1'b1, address, '0);
      sp_cycle(1'b0, address, '0);
      sp_expect("zero written over an unknown word", address, '0);
    end

    // zero over all ones
    for (int address = 0; address < WORDS; address++) begin
      sp_cycle(1'b1, address, '1);
      sp_cycle(1'b1, address, '0);
      sp_cycle(1'b0, address, '0);
      sp_expect("zero written over all ones", address, '0);
    end

    // every word its own value
    for (int address = 0; address < WORDS; address++) begin
      sp_cycle(1'b1, address, pattern(address));
    end
    for (int address = 0; address < WORDS; address++) begin
      sp_cycle(1'b0, address, '0);
      sp_expect("read back", address, pattern(address));
    end

    // read of the word being written
    for (int address = 0; address < WORDS; address += 7) begin
      first = pattern(100 + address);
      second = ~first;
      sp_cycle(1'b1, address, first);
      sp_cycle(1'b1, address, second);
      sp_expect("read in the cycle of its write", address, first);
      sp_cycle(1'b0, address, '0);
      sp_expect("read after the write", address, second);
    end
  endtask

  // two port
  task automatic test_two_port();
    logic [45:0] old_word;
    logic [45:0] data;
    logic [45:0] mask;
    logic [45:0] masks [6];

    // zero over a word never written
    for (int address = 0; address < WORDS; address++) begin
      tp_cycle(1'b1, address, '0, '1, 1'b0, 0);
      tp_cycle(1'b0, 0, '0, '0, 1'b1, address);
      tp_expect("zero written over an unknown word", address, '0);
    end

    // zero over all ones
    for (int address = 0; address < WORDS; address++) begin
      tp_cycle(1'b1, address, '1, '1, 1'b0, 0);
      tp_cycle(1'b1, address, '0, '1, 1'b0, 0);
      tp_cycle(1'b0, 0, '0, '0, 1'b1, address);
      tp_expect("zero written over all ones", address, '0);
    end

    // masked writes: the three history slots, none, and scattered bits
    masks[0] = 46'h0000_0000_1FFF;
    masks[1] = 46'h0000_03FF_E000;
    masks[2] = 46'h007F_FC00_0000;
    masks[3] = '0;
    masks[4] = pattern(7);
    masks[5] = ~pattern(7);
    for (int address = 0; address < WORDS; address++) begin
      old_word = pattern(200 + address);
      tp_cycle(1'b1, address, old_word, '1, 1'b0, 0);
      for (int step = 0; step < 6; step++) begin
        mask = masks[(address + step) % 6];
        data = pattern(300 + 6 * address + step);
        tp_cycle(1'b1, address, data, mask, 1'b0, 0);
        old_word = (old_word & ~mask) | (data & mask);
        tp_cycle(1'b0, 0, '0, '0, 1'b1, address);
        tp_expect($sformatf("masked write with mask %012h", mask), address, old_word);
      end
    end

    // every word its own value
    for (int address = 0; address < WORDS; address++) begin
      tp_cycle(1'b1, address, pattern(400 + address), '1, 1'b0, 0);
    end
    for (int address = 0; address < WORDS; address++) begin
      tp_cycle(1'b0, 0, '0, '0, 1'b1, address);
      tp_expect("read back", address, pattern(400 + address));
    end

    // read of the word being written, whole word and one slot
    for (int address = 0; address < WORDS; address += 5) begin
      old_word = pattern(400 + address);
      data = pattern(500 + address);
      tp_cycle(1'b1, address, data, '1, 1'b1, address);
      tp_expect("read in the cycle of its write", address, old_word);
      tp_cycle(1'b1, address, ~data, masks[1], 1'b1, address);
      tp_expect("read in the cycle of a masked write", address, data);
      tp_cycle(1'b0, 0, '0, '0, 1'b1, address);
      tp_expect("read after the writes", address, (data & ~masks[1]) | (~data & masks[1]));
    end

    // read and write of different words together
    for (int address = 0; address < WORDS; address++) begin
      tp_cycle(1'b1, address, pattern(400 + address), '1, 1'b0, 0);
    end
    for (int address = 0; address < WORDS; address++) begin
      tp_cycle(1'b1, address, pattern(600 + address), '1, 1'b1, (address + 1) % WORDS);
      if (address + 1 < WORDS) begin
        tp_expect("read beside a write", address + 1, pattern(400 + address + 1));
      end
      else begin
        tp_expect("read beside a write", 0, pattern(600));
      end
    end
  endtask

  // watchdog
  initial begin
    #100us;
    $display("ERROR watchdog: no verdict after 100 us");
    $display("BENCH FAIL");
    $fatal(1, "macro_model_tb: watchdog");
  end

  initial begin
    errors = 0;
    sp_ce = 1'b0;
    sp_we = 1'b0;
    sp_addr = '0;
    sp_wdata = '0;
    tp_wen = 1'b0;
    tp_ren = 1'b0;
    tp_waddr = '0;
    tp_raddr = '0;
    tp_wdata = '0;
    tp_wmask = '0;
    @(negedge clk);

    test_single_port();
    test_two_port();

    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    else begin
      $display("BENCH FAIL");
      $fatal(1, "macro_model_tb: %0d errors", errors);
    end
  end

endmodule
