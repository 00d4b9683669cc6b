// Four-state reset check of trfe: no control output is unknown after reset
module reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [11:0] CTRL_ADDR = 12'h000;
  localparam logic [11:0] INTEG_A_ADDR = 12'h020;
  localparam logic [11:0] BANK_ADDR = 12'h800;
  localparam logic [31:0] RUN_BOTH = 32'h0000_0003;

  // Both resets are held for 40 core cycles, which is four pclk cycles. The
  // core clears at its fourth edge (two synchronizer stages, the lanes' port
  // register, then the reset itself) and the bus side at its third pclk edge.
  // The core registers have their own synchronous resets, so pipeline depth
  // adds nothing, but 40 cycles still exceed the synchronizers plus the
  // deepest stage (A+14), so a stage that only clears by flushing is covered.
  localparam int RESET_CYCLES = 40;
  localparam int IDLE_CYCLES = 300;
  localparam int TRAFFIC_CYCLES = 400;
  localparam int DRAIN_CYCLES = 64;
  localparam int APB_TIMEOUT = 100;
  localparam int ERROR_LIMIT = 20;

  // clocks
  realtime pclk_start;
  logic    clk;
  logic    pclk;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // The pclk phase is drawn from the seed in 10 ps steps that keep 50 ps
  // away from every clk edge, so the two clocks never share an edge.
  initial begin
    pclk = 1'b0;
    pclk_start = 0.5 * $urandom_range(19, 0) + 0.01 * $urandom_range(45, 5);
    #(pclk_start);
    forever #5.0 pclk = ~pclk;
  end

  // design
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        adc_valid = 1'b0;
  logic [35:0] adc_a_data = 'x;
  logic [35:0] adc_b_data = 'x;
  logic [3:0]  det_a_valid;
  logic [3:0]  det_b_valid;
  logic [39:0] det_a_data;
  logic [39:0] det_b_data;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'bx;
  logic [11:0] apb_paddr = 'x;
  logic [31:0] apb_pwdata = 'x;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = 'x;
  logic [15:0] scan_out;

  trfe dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .adc_valid   (adc_valid),
    .adc_a_data  (adc_a_data),
    .adc_b_data  (adc_b_data),
    .det_a_valid (det_a_valid),
    .det_b_valid (det_b_valid),
    .det_a_data  (det_a_data),
    .det_b_data  (det_b_data),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // error reporting
  int errors = 0;
  int checked_cycles = 0;
  int slots_seen = 0;
  bit checking = 1'b0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR t=%0.3f ns: %s", $realtime, message);
    if (errors >= ERROR_LIMIT) begin
      $display("%0d errors, run stopped", errors);
      $display("BENCH FAIL");
      $fatal(1, "reset_x_tb failed");
    end
  endfunction

  // output check, half a cycle after every clk edge
  always @(negedge clk) begin
    if (checking) begin
      checked_cycles++;
      if ($isunknown({det_a_valid, det_b_valid})) begin
        fail($sformatf("det_a_valid %b det_b_valid %b", det_a_valid, det_b_valid));
      end
      if ($isunknown({apb_pready, apb_pslverr})) begin
        fail($sformatf("apb_pready %b apb_pslverr %b", apb_pready, apb_pslverr));
      end
      for (int slot = 0; slot < 4; slot++) begin
        if (det_a_valid[slot] === 1'b1) begin
          slots_seen++;
          if ($isunknown(det_a_data[10*slot +: 10])) begin
            fail($sformatf("det_a_data slot %0d is %b while valid", slot, det_a_data[10*slot +: 10]));
          end
        end
        if (det_b_valid[slot] === 1'b1) begin
          slots_seen++;
          if ($isunknown(det_b_data[10*slot +: 10])) begin
            fail($sformatf("det_b_data slot %0d is %b while valid", slot, det_b_data[10*slot +: 10]));
          end
        end
      end
    end
  end

  // APB master
  // Inputs change at the falling edge of pclk, so a rising edge never meets
  // a change. Address and data are unknown while the bus is idle.
  task automatic apb_idle();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'bx;
    apb_paddr = 'x;
    apb_pwdata = 'x;
  endtask

  task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data,
                              output logic error);
    int waits = 0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 'x;
    @(negedge pclk);
    apb_penable = 1'b1;
    while (apb_pready !== 1'b1) begin
      @(negedge pclk);
      waits++;
      if (waits > APB_TIMEOUT) begin
        fail($sformatf("APB %s %03h: no apb_pready after %0d pclk cycles", write ? "write" : "read", address,
                       APB_TIMEOUT));
        apb_idle();
        read_data = 'x;
        error = 1'bx;
        return;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    if ($isunknown(error)) begin
      fail($sformatf("APB %s %03h: apb_pslverr %b", write ? "write" : "read", address, error));
    end
    if (!write && $isunknown(read_data)) begin
      fail($sformatf("APB read %03h: apb_prdata %h", address, read_data));
    end
    @(negedge pclk);
    apb_idle();
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] read_data;
    logic        error;
    apb_transfer(1'b1, address, data, read_data, error);
    if (error !== 1'b0) begin
      fail($sformatf("APB write %03h: response %b, OKAY expected", address, error));
    end
  endtask

  // Linear interpolation between y[n] and y[n+1], so that the interpolated
  // samples of the traffic are known.
  task automatic load_banks();
    logic [9:0] early;
    logic [9:0] late;
    for (int reader = 0; reader < 2; reader++) begin
      for (int phase = 0; phase < 32; phase++) begin
        early = 10'(256 - 8 * phase);
        late = 10'(8 * phase);
        apb_write(BANK_ADDR + 12'(256 * reader + 8 * phase), {12'b0, early, 10'b0});
        apb_write(BANK_ADDR + 12'(256 * reader + 8 * phase + 4), {22'b0, late});
      end
    end
  endtask

  // Valid beats carry random samples, bubbles unknown ones.
  task automatic play_traffic(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      adc_valid = $urandom_range(3, 0) != 0;
      if (adc_valid) begin
        adc_a_data = 36'({$urandom(), $urandom()});
        adc_b_data = 36'({$urandom(), $urandom()});
      end
      else begin
        adc_a_data = 'x;
        adc_b_data = 'x;
      end
    end
    @(negedge clk);
    adc_valid = 1'b0;
    adc_a_data = 'x;
    adc_b_data = 'x;
  endtask

  initial begin
    logic [31:0] read_data;
    logic        error;

    // reset with adc_valid low throughout
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    checking = 1'b1;
    $display("pclk phase %0.2f ns, resets released at %0.1f ns", pclk_start, $realtime);

    repeat (IDLE_CYCLES) @(negedge clk);

    // one read and one write
    apb_transfer(1'b0, INTEG_A_ADDR, 'x, read_data, error);
    $display("INTEG_A read: %h, pslverr %b", read_data, error);
    load_banks();
    apb_transfer(1'b1, CTRL_ADDR, RUN_BOTH, read_data, error);
    $display("CTRL write: pslverr %b", error);
    if (error !== 1'b0) begin
      fail("CTRL write refused, so the readers do not run");
    end

    // traffic with bubbles, then drain
    play_traffic(TRAFFIC_CYCLES);
    repeat (DRAIN_CYCLES) @(negedge clk);
    checking = 1'b0;

    if (slots_seen == 0) begin
      fail("no det_* valid seen during traffic");
    end
    $display("%0d cycles checked, %0d valid slots", checked_cycles, slots_seen);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $fatal(1, "reset_x_tb failed");
    end
  end

endmodule
