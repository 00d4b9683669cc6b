// Self-checking testbench of trfe: model cases, registers, coefficient banks and resets
module trfe_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import trfe_pkg::*;

  // register map
  localparam logic [11:0] CTRL_ADDR = 12'h000;
  localparam logic [11:0] ID_ADDR = 12'h004;
  localparam logic [11:0] PERIOD_A_ADDR = 12'h008;
  localparam logic [11:0] PERIOD_B_ADDR = 12'h00C;
  localparam logic [11:0] LOOP_GAIN_ADDR = 12'h010;
  localparam logic [11:0] TARGET_A_ADDR = 12'h014;
  localparam logic [11:0] TARGET_B_ADDR = 12'h018;
  localparam logic [11:0] LMS_CFG_ADDR = 12'h01C;
  localparam logic [11:0] INTEG_A_ADDR = 12'h020;
  localparam logic [11:0] INTEG_B_ADDR = 12'h024;
  localparam logic [11:0] BANK_LANE_ADDR = 12'h028;
  localparam logic [11:0] TAP_A_ADDR = 12'h040;
  localparam logic [11:0] TAP_B_ADDR = 12'h080;
  localparam logic [11:0] BANK_ADDR = 12'h800;
  localparam logic [31:0] ID_VALUE = {16'h5452, 8'(EQ_TAPS), 8'(REVISION)};
  localparam logic [31:0] PERIOD_RESET = 32'h0000_4000;

  localparam int RECORDS = 1 << 16;
  localparam int ERROR_LIMIT = 20;
  localparam int APB_TIMEOUT = 100;

  // The pclk period is 10.004 ns, so its edges walk slowly across the clk
  // cycle and the crossings meet every phase. Edges never coincide with clk
  // edges at 1 ns.
  localparam realtime PCLK_START = 2.337;
  localparam realtime PCLK_HALF = 5.002;
  localparam realtime PCLK_PERIOD = 2 * PCLK_HALF;

  typedef struct {
    logic [11:0] address;
    logic [31:0] reset;
    logic [31:0] mask;
    bit          writable;
  } register_t;

  typedef struct {
    logic [31:0] data;
    logic        error;
    bit          done;
    bit          abandoned;
    int          waits;
    realtime     setup_edge;
    realtime     end_edge;
  } apb_result_t;

  // clocks
  real  period_ns;
  logic clk;
  logic pclk;

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_START);
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  // design
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        test_mode = 1'b0;
  logic        adc_valid = 1'b0;
  logic [35:0] adc_a_data = '0;
  logic [35:0] adc_b_data = '0;
  logic [3:0]  det_a_valid;
  logic [39:0] det_a_data;
  logic [3:0]  det_b_valid;
  logic [39:0] det_b_data;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [15:0] scan_out;

  trfe dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .adc_valid   (adc_valid),
    .adc_a_data  (adc_a_data),
    .adc_b_data  (adc_b_data),
    .det_a_valid (det_a_valid),
    .det_a_data  (det_a_data),
    .det_b_valid (det_b_valid),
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
    .scan_en     (1'b0),
    .test_mode   (test_mode),
    .scan_in     (16'h0000),
    .scan_out    (scan_out)
  );

  // bench state
  string test_name;
  int    errors = 0;
  int    clk_cycles = 0;

  logic [167:0] records [RECORDS];
  bit           record_played [RECORDS];
  bit           record_failed [RECORDS];
  bit           playing = 1'b0;
  bit           det_armed = 1'b0;

  realtime record_time [RECORDS];
  int      window_first = -1;
  int      window_count = 0;

  register_t registers[$];

  logic [3:0]  ctrl_shadow = '0;
  logic [2:0]  bank_lane_shadow = '0;
  logic [19:0] held_shadow = '0;
  logic [39:0] bank_shadow [2][32];
  bit          bank_known [2][32];
  int          rejected[$];
  int          bank_turn = 0;

  int      master_resets = 0;
  int      outcomes [3];
  realtime pclk_rise_time = 0;
  realtime pready_rise_time = -1;
  realtime core_reset_fall = -1;
  realtime core_reset_rise = -1;
  logic [2:0] presetn_samples = 3'b111;

  always @(posedge clk) clk_cycles <= clk_cycles + 1;

  always @(posedge pclk) begin
    pclk_rise_time = $realtime;
    presetn_samples <= {presetn_samples[1:0], presetn};
  end

  always @(posedge apb_pready) pready_rise_time = $realtime;

  // error reporting
  function automatic void fail(string message);
    errors++;
    $display("ERROR t=%0.3f ns cycle %0d: %s", $realtime, clk_cycles, message);
    if (errors >= ERROR_LIMIT) begin
      $display("%0d errors, run stopped", errors);
      $display("BENCH FAIL");
      $fatal(1, "trfe_tb +test=%s failed", test_name);
    end
  endfunction

  function automatic void abort(string message);
    $display("ERROR t=%0.3f ns: %s", $realtime, message);
    $display("BENCH FAIL");
    $fatal(1, "trfe_tb +test=%s: %s", test_name, message);
  endfunction

  // APB reset: no transfer ends while the synchronized reset holds the bus side
  always @(negedge pclk) begin
    if (!presetn_samples[2] && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0)) begin
      fail($sformatf("APB reset: pready %b pslverr %b while presetn is low or in its synchronizer",
                     apb_pready, apb_pslverr));
    end
  end

  // outputs stay quiet outside traffic
  always @(negedge clk) begin
    if (det_armed && !playing && (det_a_valid !== 4'b0 || det_b_valid !== 4'b0)) begin
      fail($sformatf("det_a_valid %b det_b_valid %b with no traffic", det_a_valid, det_b_valid));
    end
  end

  // register map
  function automatic void build_register_map();
    registers.push_back('{CTRL_ADDR, 32'h0, 32'h0000_000F, 1'b1});
    registers.push_back('{ID_ADDR, ID_VALUE, 32'hFFFF_FFFF, 1'b0});
    registers.push_back('{PERIOD_A_ADDR, PERIOD_RESET, 32'h0000_FFFF, 1'b1});
    registers.push_back('{PERIOD_B_ADDR, PERIOD_RESET, 32'h0000_FFFF, 1'b1});
    registers.push_back('{LOOP_GAIN_ADDR, 32'h0000_0C06, 32'h0000_0F0F, 1'b1});
    registers.push_back('{TARGET_A_ADDR, 32'h0100_0080, 32'h03FF_03FF, 1'b1});
    registers.push_back('{TARGET_B_ADDR, 32'h0100_0080, 32'h03FF_03FF, 1'b1});
    registers.push_back('{LMS_CFG_ADDR, 32'h0001_0058, 32'h00FF_FFFF, 1'b1});
    registers.push_back('{INTEG_A_ADDR, 32'h0, 32'hFFFF_FFFF, 1'b0});
    registers.push_back('{INTEG_B_ADDR, 32'h0, 32'hFFFF_FFFF, 1'b0});
    registers.push_back('{BANK_LANE_ADDR, 32'h0, 32'h0000_0007, 1'b1});
    for (int i = 0; i < EQ_TAPS; i++) begin
      registers.push_back('{TAP_A_ADDR + 12'(4 * i), (i == 5) ? 32'd256 : 32'd0, 32'h0000_03FF, 1'b1});
    end
    for (int i = 0; i < EQ_TAPS; i++) begin
      registers.push_back('{TAP_B_ADDR + 12'(4 * i), (i == 5) ? 32'd256 : 32'd0, 32'h0000_03FF, 1'b1});
    end
  endfunction

  function automatic bit is_mapped(logic [11:0] address);
    logic [11:0] word = {address[11:2], 2'b00};
    if (word >= BANK_ADDR && word < 12'hA00) begin
      return 1'b1;
    end
    foreach (registers[i]) begin
      if (registers[i].address == word) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic string reg_name(logic [11:0] address);
    logic [11:0] word = {address[11:2], 2'b00};
    if (word >= BANK_ADDR && word < 12'hA00) begin
      return $sformatf("bank %s phase %0d half %0d (BANK_LANE %0d)", word[8] ? "B" : "A", word[7:3], word[2],
                       bank_lane_shadow);
    end
    if (word >= TAP_A_ADDR && word < TAP_A_ADDR + 12'(4 * EQ_TAPS)) begin
      return $sformatf("TAP_A[%0d]", (word - TAP_A_ADDR) / 4);
    end
    if (word >= TAP_B_ADDR && word < TAP_B_ADDR + 12'(4 * EQ_TAPS)) begin
      return $sformatf("TAP_B[%0d]", (word - TAP_B_ADDR) / 4);
    end
    case (word)
      CTRL_ADDR: return "CTRL";
      ID_ADDR: return "ID";
      PERIOD_A_ADDR: return "PERIOD_A";
      PERIOD_B_ADDR: return "PERIOD_B";
      LOOP_GAIN_ADDR: return "LOOP_GAIN";
      TARGET_A_ADDR: return "TARGET_A";
      TARGET_B_ADDR: return "TARGET_B";
      LMS_CFG_ADDR: return "LMS_CFG";
      INTEG_A_ADDR: return "INTEG_A";
      INTEG_B_ADDR: return "INTEG_B";
      BANK_LANE_ADDR: return "BANK_LANE";
      default: return "unmapped";
    endcase
  endfunction

  function automatic logic [31:0] pattern(int seed);
    logic [63:0] state;
    state = 64'h9E37_79B9_7F4A_7C15 * (64'(seed) + 1);
    state = state ^ (state >> 31);
    state = state * 64'hBF58_476D_1CE4_E5B9;
    return state[63:32] ^ state[31:0];
  endfunction

  function automatic logic [19:0] half_word(int seed);
    logic [31:0] value = pattern(seed);
    return value[19:0];
  endfunction

  function automatic logic [39:0] bank_word(int seed);
    return {half_word(2 * seed + 1), half_word(2 * seed)};
  endfunction

  // shadows of what the core holds
  function automatic void note_core_reset();
    ctrl_shadow = '0;
    bank_lane_shadow = '0;
    held_shadow = '0;
  endfunction

  function automatic void note_write(logic [11:0] address, logic [31:0] data);
    logic [11:0] word = {address[11:2], 2'b00};
    if (word == CTRL_ADDR) begin
      ctrl_shadow = data[3:0];
    end
    if (word == BANK_LANE_ADDR) begin
      bank_lane_shadow = data[2:0];
    end
    if (word >= BANK_ADDR && word < 12'hA00) begin
      if (!word[2]) begin
        held_shadow = data[19:0];
      end
      else begin
        bank_shadow[word[8]][word[7:3]] = {data[19:0], held_shadow};
        bank_known[word[8]][word[7:3]] = 1'b1;
      end
    end
  endfunction

  function automatic string kind(bit write);
    if (write) begin
      return "write";
    end
    return "read";
  endfunction

  function automatic string response(logic error);
    if (error === 1'b1) begin
      return "pslverr";
    end
    if (error === 1'b0) begin
      return "OKAY";
    end
    return $sformatf("pslverr %b", error);
  endfunction

  // APB master. Inputs change at the falling edge of pclk and the slave's
  // outputs are read a quarter period before the rising edge.
  task automatic apb_idle();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  endtask

  // Starts at a falling edge of pclk and returns at the falling edge after
  // the transfer ends, or when an APB reset abandons it.
  task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] data, output apb_result_t result);
    int resets_at_start = master_resets;
    result = '{data: '0, error: 1'b0, done: 1'b0, abandoned: 1'b0, waits: 0, setup_edge: 0, end_edge: 0};
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'h0;
    @(negedge pclk);
    result.setup_edge = pclk_rise_time;
    if (master_resets != resets_at_start) begin
      result.abandoned = 1'b1;
      return;
    end
    apb_penable = 1'b1;
    forever begin
      #(PCLK_HALF / 2.0);
      if (master_resets != resets_at_start) begin
        result.abandoned = 1'b1;
        return;
      end
      if (apb_pready === 1'b1) begin
        result.data = apb_prdata;
        result.error = apb_pslverr;
        @(negedge pclk);
        if (master_resets != resets_at_start) begin
          result.abandoned = 1'b1;
          return;
        end
        result.done = 1'b1;
        result.end_edge = pclk_rise_time;
        apb_idle();
        return;
      end
      if (apb_pready !== 1'b0) begin
        fail($sformatf("APB %s %s (%03h): apb_pready is %b", kind(write), reg_name(address), address,
                       apb_pready));
      end
      @(negedge pclk);
      result.waits++;
      if (result.waits > APB_TIMEOUT) begin
        fail($sformatf("APB %s %s (%03h): no apb_pready after %0d pclk cycles", kind(write),
                       reg_name(address), address, APB_TIMEOUT));
        apb_idle();
        return;
      end
    end
  endtask

  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data, output apb_result_t result);
    @(negedge pclk);
    apb_transfer(write, address, data, result);
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, bit expect_error = 1'b0);
    apb_result_t result;
    apb_access(1'b1, address, data, result);
    if (!result.done) begin
      return;
    end
    if (result.error !== expect_error) begin
      fail($sformatf("APB write %s (%03h) data %08h: expected %s, got %s", reg_name(address), address, data,
                     response(expect_error), response(result.error)));
    end
    else if (!expect_error) begin
      note_write(address, data);
    end
  endtask

  task automatic apb_read(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, bit expect_error = 1'b0);
    apb_result_t result;
    apb_access(1'b0, address, 32'h0, result);
    if (!result.done) begin
      return;
    end
    if (result.error !== expect_error) begin
      fail($sformatf("APB read %s (%03h): expected %s, got %s (prdata %08h)", reg_name(address), address,
                     response(expect_error), response(result.error), result.data));
    end
    else if (!expect_error && (result.data & mask) !== (expected & mask)) begin
      fail($sformatf("APB read %s (%03h): expected %08h (mask %08h), got %08h", reg_name(address), address,
                     expected & mask, mask, result.data));
    end
  endtask

  task automatic apb_read_value(logic [11:0] address, output logic [31:0] value);
    apb_result_t result;
    apb_access(1'b0, address, 32'h0, result);
    value = result.data;
    if (result.done && result.error !== 1'b0) begin
      fail($sformatf("APB read %s (%03h): expected OKAY, got pslverr", reg_name(address), address));
    end
  endtask

  // coefficient banks
  function automatic logic [11:0] bank_address(int reader, int phase, int half);
    return BANK_ADDR | 12'(reader << 8) | 12'(phase << 3) | 12'(half << 2);
  endfunction

  task automatic bank_write(int reader, int phase, logic [39:0] word);
    apb_write(bank_address(reader, phase, 0), {12'h0, word[19:0]});
    apb_write(bank_address(reader, phase, 1), {12'h0, word[39:20]});
  endtask

  task automatic bank_check(int reader, int phase, int lane, logic [39:0] word);
    if (bank_lane_shadow != 3'(lane)) begin
      apb_write(BANK_LANE_ADDR, 32'(lane));
    end
    apb_read(bank_address(reader, phase, 0), {12'h0, word[19:0]}, 32'hFFFF_FFFF);
    apb_read(bank_address(reader, phase, 1), {12'h0, word[39:20]}, 32'hFFFF_FFFF);
  endtask

  // resets
  task automatic core_reset_pulse(int cycles);
    core_reset_fall = $realtime;
    rst_n = 1'b0;
    note_core_reset();
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    core_reset_rise = $realtime;
  endtask

  // The master is reset with the bus unless told otherwise. Release comes
  // 1 ns after a rising edge of pclk.
  task automatic apb_reset_pulse(int cycles, bit master_too = 1'b1);
    presetn = 1'b0;
    if (master_too) begin
      master_resets++;
      apb_idle();
    end
    repeat (cycles) @(posedge pclk);
    #1.0;
    presetn = 1'b1;
  endtask

  task automatic power_on(int cycles);
    rst_n = 1'b0;
    presetn = 1'b0;
    adc_valid = 1'b0;
    apb_idle();
    fork
      repeat (cycles) @(negedge clk);
      repeat (4) @(negedge pclk);
    join
    @(negedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;
    note_core_reset();
    repeat (8) @(negedge pclk);
    det_armed = 1'b1;
  endtask

  // traffic records
  task automatic load_case();
    string path = {"tests/cases/", test_name, "/traffic.hex"};
    int    descriptor;
    for (int k = 0; k < RECORDS; k++) begin
      records[k] = '1;
      record_played[k] = 1'b0;
      record_failed[k] = 1'b0;
    end
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      abort($sformatf("cannot open %s", path));
    end
    $fclose(descriptor);
    $readmemh(path, records);
  endtask

  function automatic void compare_reader(int k, string reader, logic [3:0] want_valid, logic [39:0] want_data,
                                         logic [3:0] got_valid, logic [39:0] got_data);
    logic [9:0] want;
    logic [9:0] got;
    if (got_valid !== want_valid) begin
      record_failed[k] = 1'b1;
      fail($sformatf("record %0d: det_%s_valid expected %b got %b", k, reader, want_valid, got_valid));
    end
    for (int slot = 0; slot < 4; slot++) begin
      want = want_data[10 * slot +: 10];
      got = got_data[10 * slot +: 10];
      if (want_valid[slot] && got !== want) begin
        record_failed[k] = 1'b1;
        fail($sformatf("record %0d: det_%s slot %0d expected %0d (%03h) got %0d (%03h)", k, reader, slot,
                       $signed(want), want, $signed(got), got));
      end
    end
  endfunction

  function automatic void check_record(int k);
    logic [167:0] record = records[k];
    record_played[k] = 1'b1;
    if (record[162]) begin
      compare_reader(k, "a", record[87:84], record[83:44], det_a_valid, det_a_data);
      compare_reader(k, "b", record[43:40], record[39:0], det_b_valid, det_b_data);
    end
  endfunction

  // Record k is driven at the falling edge before edge E_k and its outputs
  // are compared at the falling edge after it.
  task automatic play(int first, int count);
    @(negedge clk);
    playing = 1'b1;
    for (int k = first; k < first + count; k++) begin
      if (k < 0 || k >= RECORDS || records[k][167:163] !== 5'b0) begin
        abort($sformatf("record %0d is not in traffic.hex", k));
      end
      rst_n = records[k][161];
      adc_valid = records[k][160];
      adc_a_data = records[k][159:124];
      adc_b_data = records[k][123:88];
      if (!records[k][161]) begin
        note_core_reset();
      end
      record_time[k] = $realtime;
      @(negedge clk);
      check_record(k);
    end
    rst_n = 1'b1;
    adc_valid = 1'b0;
    @(negedge clk);
    playing = 1'b0;
  endtask

  function automatic bit segment_has_reset(int first, int count);
    for (int k = first; k < first + count && k < RECORDS; k++) begin
      if (records[k][161] !== 1'b1) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic idle(int cycles);
    @(negedge clk);
    repeat (cycles) begin
      @(negedge clk);
      if (det_a_valid !== 4'b0 || det_b_valid !== 4'b0) begin
        fail($sformatf("idle: det_a_valid %b det_b_valid %b", det_a_valid, det_b_valid));
      end
    end
  endtask

  // test sequence
  function automatic void split(string line, ref string words[$]);
    string word = "";
    byte   character;
    words.delete();
    for (int i = 0; i < line.len(); i++) begin
      character = line.getc(i);
      if (character == " " || character == "\t" || character == "\n" || character == "\r") begin
        if (word.len() > 0) begin
          words.push_back(word);
        end
        word = "";
      end
      else begin
        word = {word, string'(character)};
      end
    end
    if (word.len() > 0) begin
      words.push_back(word);
    end
  endfunction

  task automatic run_sequence();
    string       path = {"tests/cases/", test_name, "/seq.txt"};
    string       line;
    string       words[$];
    logic [31:0] value [3];
    int          descriptor;
    int          number = 0;
    int          arguments;
    bit          first_power_on = 1'b1;

    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      abort($sformatf("cannot open %s", path));
    end
    while ($fgets(line, descriptor) != 0) begin
      number++;
      split(line, words);
      if (words.size() == 0 || words[0].getc(0) == "#") begin
        continue;
      end
      for (int i = 0; i < 3; i++) begin
        value[i] = (i + 1 < words.size()) ? 32'(words[i + 1].atohex()) : 32'h0;
      end
      arguments = words.size() - 1;
      case (words[0])
        "power_on", "read_err", "idle": arguments -= 1;
        "write", "write_err", "traffic", "figure_window": arguments -= 2;
        "read": arguments -= 3;
        default: abort($sformatf("seq.txt line %0d: unknown command '%s'", number, words[0]));
      endcase
      if (arguments != 0) begin
        abort($sformatf("seq.txt line %0d: wrong number of arguments: %s", number, line));
      end
      case (words[0])
        "power_on": begin
          power_on(value[0]);
          if (first_power_on && test_name == "registers") begin
            check_registers(1'b0);
          end
          first_power_on = 1'b0;
        end
        "write": apb_write(value[0][11:0], value[1]);
        "write_err": apb_write(value[0][11:0], value[1], 1'b1);
        "read": apb_read(value[0][11:0], value[1], value[2]);
        "read_err": apb_read(value[0][11:0], 32'h0, 32'h0, 1'b1);
        "traffic": traffic(value[0], value[1]);
        "idle": idle(value[0]);
        "figure_window": begin
          window_first = value[0];
          window_count = value[1];
        end
      endcase
    end
    $fclose(descriptor);
  endtask

  // traffic, with the bench's own accesses alongside where the run asks
  task automatic traffic(int first, int count);
    if (test_name == "bank" && ctrl_shadow[1:0] != 2'b00 && !segment_has_reset(first, count)) begin
      fork
        play(first, count);
        bank_accesses_while_running();
      join
    end
    else if (test_name == "reset_apb" && !segment_has_reset(first, count)) begin
      fork
        play(first, count);
        apb_resets_in_traffic();
      join
    end
    else begin
      play(first, count);
    end
  endtask

  function automatic int known_phase(int reader);
    for (int step = 0; step < 32; step++) begin
      int phase = (bank_turn * 11 + step) % 32;
      if (bank_known[reader][phase]) begin
        bank_turn++;
        return phase;
      end
    end
    return -1;
  endfunction

  // A running reader's bank refuses every access while the samples flow.
  task automatic bank_accesses_while_running();
    int phase;
    for (int reader = 0; reader < 2; reader++) begin
      phase = known_phase(reader);
      if (ctrl_shadow[reader] && phase >= 0) begin
        apb_write(bank_address(reader, phase, 0), pattern(phase), 1'b1);
        apb_write(bank_address(reader, phase, 1), pattern(phase + 1), 1'b1);
        apb_read(bank_address(reader, phase, 0), 32'h0, 32'h0, 1'b1);
        apb_read(bank_address(reader, phase, 1), 32'h0, 32'h0, 1'b1);
        rejected.push_back(32 * reader + phase);
      end
    end
    if (ctrl_shadow[1:0] == 2'b01 || ctrl_shadow[1:0] == 2'b10) begin
      stopped_bank_in_traffic(ctrl_shadow[0] ? 1 : 0);
    end
  endtask

  // The other reader runs, and may adapt, while the stopped reader's bank is
  // rewritten and read back from changing lanes. Each word is put back as it
  // was, so the model's later segments still hold. The lanes return bank
  // words and accumulator values on separate ports, and these reads land both
  // in and between rounds.
  task automatic stopped_bank_in_traffic(int stopped);
    logic [39:0] word;
    logic [39:0] other;
    logic [2:0]  lane_before = bank_lane_shadow;
    int          running = 1 - stopped;
    int          phase;
    int          turn = 0;

    while (playing) begin
      phase = (7 * turn + 3) % 32;
      if (bank_known[stopped][phase]) begin
        word = bank_shadow[stopped][phase];
        other = bank_word(500 + turn);
        bank_check(stopped, phase, turn % 6, word);
        bank_write(stopped, phase, other);
        bank_check(stopped, phase, (turn + 3) % 6, other);
        apb_write(bank_address(running, phase, 1), pattern(520 + turn), 1'b1);
        apb_read(bank_address(running, phase, 0), 32'h0, 32'h0, 1'b1);
        bank_write(stopped, phase, word);
        bank_check(stopped, phase, (turn + 5) % 6, word);
      end
      turn++;
    end
    apb_write(BANK_LANE_ADDR, 32'(lane_before));
    $display("bank of reader %s: %0d words rewritten and read back while reader %s ran", stopped ? "B" : "A", turn,
             stopped ? "A" : "B");
  endtask

  // An APB reset in mid-traffic interrupts a read and leaves the core running.
  task automatic apb_resets_in_traffic();
    apb_result_t result;
    realtime     start;
    for (int n = 0; n < 2; n++) begin
      @(negedge pclk);
      start = pclk_rise_time;
      fork
        apb_transfer(1'b0, ID_ADDR, 32'h0, result);
        begin
          #(start + (n + 1) * PCLK_PERIOD + 6.0 - $realtime);
          apb_reset_pulse(2);
        end
      join
      if (result.done && (result.error !== 1'b0 || result.data !== ID_VALUE)) begin
        fail($sformatf("read of ID before an APB reset ended with pslverr %b prdata %08h", result.error, result.data));
      end
      repeat (3) @(negedge pclk);
      apb_read(ID_ADDR, ID_VALUE, 32'hFFFF_FFFF);
    end
  endtask

  // registers
  // The integrators follow the loop, so they are judged only at reset.
  task automatic check_registers(bit after_writes, int seed = 0, bit ctrl_cleared = 1'b0);
    logic [31:0] expected;
    foreach (registers[i]) begin
      expected = registers[i].reset;
      if (after_writes && registers[i].writable) begin
        expected = pattern(seed + i) & registers[i].mask;
      end
      if (ctrl_cleared && registers[i].address == CTRL_ADDR) begin
        expected = 32'h0;
      end
      if (!after_writes || registers[i].writable || registers[i].address == ID_ADDR) begin
        apb_read(registers[i].address, expected, 32'hFFFF_FFFF);
      end
    end
  endtask

  task automatic write_registers(int seed);
    foreach (registers[i]) begin
      if (registers[i].writable) begin
        apb_write(registers[i].address, pattern(seed + i));
      end
    end
  endtask

  task automatic register_tests();
    logic [31:0] value;
    logic [11:0] unmapped[$];

    core_reset_pulse(20);
    repeat (6) @(negedge pclk);
    check_registers(1'b0);

    // masks, one register at a time
    foreach (registers[i]) begin
      if (registers[i].writable) begin
        apb_write(registers[i].address, 32'hFFFF_FFFF);
        apb_read(registers[i].address, registers[i].mask, 32'hFFFF_FFFF);
        apb_write(registers[i].address, 32'h0000_0000);
        apb_read(registers[i].address, 32'h0, 32'hFFFF_FFFF);
        apb_write(registers[i].address, 32'hA5A5_A5A5);
        apb_read(registers[i].address, 32'hA5A5_A5A5 & registers[i].mask, 32'hFFFF_FFFF);
      end
    end

    // no register aliases another
    write_registers(1000);
    check_registers(1'b1, 1000);

    // read-only registers refuse writes
    foreach (registers[i]) begin
      if (!registers[i].writable) begin
        apb_read_value(registers[i].address, value);
        apb_write(registers[i].address, ~value, 1'b1);
        apb_read(registers[i].address, value, 32'hFFFF_FFFF);
      end
    end

    // unmapped addresses
    for (int address = 0; address < 12'h100; address += 4) begin
      if (!is_mapped(12'(address))) begin
        unmapped.push_back(12'(address));
      end
    end
    unmapped.push_back(12'h100);
    unmapped.push_back(12'h108);
    unmapped.push_back(12'h140);
    unmapped.push_back(12'h200);
    unmapped.push_back(12'h400);
    unmapped.push_back(12'h404);
    unmapped.push_back(12'h7FC);
    unmapped.push_back(12'hA00);
    unmapped.push_back(12'hA08);
    unmapped.push_back(12'hC00);
    unmapped.push_back(12'hE04);
    unmapped.push_back(12'hFFC);
    foreach (unmapped[i]) begin
      apb_write(unmapped[i], 32'hFFFF_FFFF, 1'b1);
      apb_read(unmapped[i], 32'h0, 32'h0, 1'b1);
    end
    check_registers(1'b1, 1000);

    // byte address bits 1:0 are ignored
    apb_write(PERIOD_A_ADDR | 12'h3, 32'h0000_2B6D);
    apb_read(PERIOD_A_ADDR | 12'h1, 32'h0000_2B6D, 32'hFFFF_FFFF);
    apb_read(PERIOD_A_ADDR, 32'h0000_2B6D, 32'hFFFF_FFFF);

    // a core reset restores every register
    core_reset_pulse(20);
    repeat (6) @(negedge pclk);
    check_registers(1'b0);
  endtask

  // coefficient banks, readers stopped and running
  task automatic bank_tests();
    logic [39:0] word;
    logic [39:0] other;
    int          reader;
    int          phase;

    apb_write(CTRL_ADDR, 32'h0);

    // refused accesses during traffic left the banks alone
    foreach (rejected[i]) begin
      reader = rejected[i] / 32;
      phase = rejected[i] % 32;
      for (int lane = 0; lane < 6; lane += 5) begin
        bank_check(reader, phase, lane, bank_shadow[reader][phase]);
      end
    end

    // every word, read from every lane
    for (reader = 0; reader < 2; reader++) begin
      for (phase = 0; phase < 32; phase++) begin
        bank_write(reader, phase, bank_word(32 * reader + phase));
      end
    end
    for (int lane = 0; lane < 6; lane++) begin
      for (reader = 0; reader < 2; reader++) begin
        for (phase = 0; phase < 32; phase++) begin
          if (lane == 0 || lane == 5 || (phase + lane) % 4 == 0) begin
            bank_check(reader, phase, lane, bank_shadow[reader][phase]);
          end
        end
      end
    end

    // one reader running: its bank refuses, the other's stays open
    for (reader = 0; reader < 2; reader++) begin
      phase = 9 + reader;
      word = bank_shadow[reader][phase];
      other = bank_word(300 + reader);
      apb_write(CTRL_ADDR, 32'(1 << reader));
      apb_write(bank_address(1 - reader, phase, 0), {12'h0, other[19:0]});
      apb_write(bank_address(reader, phase, 0), pattern(320), 1'b1);
      apb_read(bank_address(reader, phase, 0), 32'h0, 32'h0, 1'b1);
      apb_read(bank_address(reader, phase, 1), 32'h0, 32'h0, 1'b1);
      apb_write(bank_address(reader, phase, 1), pattern(321), 1'b1);
      apb_write(bank_address(1 - reader, phase, 1), {12'h0, other[39:20]});
      bank_check(1 - reader, phase, 2, other);
      apb_write(CTRL_ADDR, 32'(4 << reader));
      bank_check(reader, phase, 3, word);
      apb_write(CTRL_ADDR, 32'h0);
      bank_check(reader, phase, 4, word);
    end

    // BANK_LANE above 5
    for (int lane = 6; lane < 8; lane++) begin
      apb_write(BANK_LANE_ADDR, 32'(lane));
      apb_read(bank_address(0, 3, 0), 32'h0, 32'h0, 1'b1);
      apb_read(bank_address(1, 3, 1), 32'h0, 32'h0, 1'b1);
    end
    bank_write(1, 3, bank_word(330));
    bank_check(1, 3, 0, bank_shadow[1][3]);
    bank_check(1, 3, 5, bank_shadow[1][3]);

    // the held half goes with the next half 1, whatever its phase
    apb_write(bank_address(0, 12, 0), {12'h0, half_word(340)});
    apb_write(bank_address(0, 20, 1), {12'h0, half_word(341)});
    bank_check(0, 20, 1, {half_word(341), half_word(340)});
    bank_check(0, 12, 1, bank_shadow[0][12]);
  endtask

  // a core reset at one point of a transfer
  task automatic core_reset_probe(bit write, int cycle, realtime offset, int width, int index);
    apb_result_t result;
    realtime     start;
    logic [31:0] previous;
    logic [39:0] old_word;
    logic [39:0] new_word;
    logic [31:0] low;
    logic [31:0] high;
    bit          acknowledged;
    bit          refused;
    string       where;
    int          phase = index % 32;
    int          lane = index % 6;

    previous = 32'h1000 + 32'(index * 37 % 4096);
    old_word = bank_word(1000 + 2 * index);
    new_word = bank_word(1001 + 2 * index);
    if (write) begin
      bank_write(0, phase, old_word);
      apb_write(bank_address(0, phase, 0), {12'h0, new_word[19:0]});
    end
    else begin
      apb_write(PERIOD_A_ADDR, previous);
    end

    pready_rise_time = -1;
    @(negedge pclk);
    start = pclk_rise_time;
    fork
      apb_transfer(write, write ? bank_address(0, phase, 1) : PERIOD_A_ADDR, {12'h0, new_word[39:20]}, result);
      begin
        #(start + cycle * PCLK_PERIOD + offset - $realtime);
        core_reset_pulse(width);
      end
    join
    repeat (6) @(negedge pclk);

    where = $sformatf("core reset of %0d cycles at %0.3f ns in cycle %0d of an APB %s (setup edge %0.3f ns)", width,
                      core_reset_fall, cycle, kind(write), result.setup_edge);
    if (!result.done) begin
      fail({where, ": the transfer did not end"});
      return;
    end
    outcomes[result.error === 1'b1 ? 1 : 0]++;
    acknowledged = pready_rise_time >= 0 && pready_rise_time < core_reset_fall;
    refused = core_reset_fall + 3 * period_ns <= result.setup_edge && core_reset_rise >= result.setup_edge;
    if (acknowledged && result.error !== 1'b0) begin
      fail($sformatf("%s: pready rose at %0.3f ns, before the reset, but the transfer ended with pslverr", where,
                     pready_rise_time));
    end
    if (refused && result.error !== 1'b1) begin
      fail({where, ": the core was in reset when the transfer started, but it ended OKAY"});
    end
    if (!write && result.error === 1'b0 && result.data !== previous) begin
      fail($sformatf("%s: OKAY with prdata %08h, expected the value before the reset %08h", where, result.data,
                     previous));
    end
    if (write) begin
      bank_shadow[0][phase] = result.error === 1'b0 ? new_word : old_word;
      apb_write(BANK_LANE_ADDR, 32'(lane));
      apb_read_value(bank_address(0, phase, 0), low);
      apb_read_value(bank_address(0, phase, 1), high);
      if ({high[19:0], low[19:0]} !== bank_shadow[0][phase] || high[31:20] !== 12'h0 || low[31:20] !== 12'h0) begin
        fail($sformatf("%s: ended %s, bank A phase %0d in lane %0d holds %05h_%05h (old %05h_%05h, new %05h_%05h)",
                       where, response(result.error), phase, lane, high, low,
                       old_word[39:20], old_word[19:0], new_word[39:20], new_word[19:0]));
      end
    end
    apb_read(PERIOD_A_ADDR, PERIOD_RESET, 32'hFFFF_FFFF);
  endtask

  // an APB reset at one point of a transfer
  task automatic apb_reset_probe(bit write, int cycle, int width, int index);
    apb_result_t result;
    realtime     start;
    logic [31:0] previous = 32'h2000 + 32'(index);
    logic [31:0] written = 32'h3000 + 32'(index);
    logic [31:0] other = 32'h5000 + 32'(index);
    logic [31:0] value;
    string       where;

    apb_write(PERIOD_A_ADDR, previous);
    apb_write(PERIOD_B_ADDR, other);
    @(negedge pclk);
    start = pclk_rise_time;
    fork
      apb_transfer(write, PERIOD_A_ADDR, written, result);
      begin
        #(start + cycle * PCLK_PERIOD + 6.0 - $realtime);
        apb_reset_pulse(width);
      end
    join
    repeat (3) @(negedge pclk);

    where = $sformatf("APB reset of %0d cycles in cycle %0d of an APB %s", width, cycle, kind(write));
    outcomes[result.done ? (result.error === 1'b1 ? 1 : 0) : 2]++;
    if (result.done && result.error !== 1'b0) begin
      fail({where, ": the transfer ended with pslverr before the reset"});
    end
    if (result.done && !write && result.data !== previous) begin
      fail($sformatf("%s: the read ended before the reset with prdata %08h, expected %08h", where, result.data,
                     previous));
    end

    // the first transfers afterwards see no trace of the old one
    apb_read(PERIOD_B_ADDR, other, 32'hFFFF_FFFF);
    apb_read_value(PERIOD_A_ADDR, value);
    if (!write || cycle == 0) begin
      if (value !== previous) begin
        fail($sformatf("%s: PERIOD_A is %08h, expected %08h", where, value, previous));
      end
    end
    else if (result.done && value !== written) begin
      fail($sformatf("%s: PERIOD_A is %08h after a completed write of %08h", where, value, written));
    end
    else if (value !== previous && value !== written) begin
      fail($sformatf("%s: PERIOD_A is %08h, expected %08h or %08h", where, value, previous, written));
    end
    apb_write(PERIOD_A_ADDR, other + 32'h100);
    repeat (10) @(negedge pclk);
    apb_read(PERIOD_A_ADDR, other + 32'h100, 32'hFFFF_FFFF);
  endtask

  // the outcome of a transfer that may see the core or the bus still in reset
  task automatic check_early_access(string where, bit write, apb_result_t result, logic [31:0] read_expected,
                                    logic [11:0] written, logic [31:0] data, logic [31:0] unchanged);
    if (!result.done) begin
      fail({where, ": the transfer did not end"});
      return;
    end
    if (!write) begin
      if (result.error === 1'b0 && result.data !== read_expected) begin
        fail($sformatf("%s: OKAY with prdata %08h, expected %08h", where, result.data, read_expected));
      end
    end
    else begin
      repeat (6) @(negedge pclk);
      apb_read(written, result.error === 1'b0 ? data : unchanged, 32'hFFFF_FFFF);
    end
  endtask

  task automatic measure_wait_states(output int waits);
    apb_result_t result;
    apb_access(1'b0, ID_ADDR, 32'h0, result);
    waits = result.waits;
    if (!result.done || result.error !== 1'b0 || result.data !== ID_VALUE) begin
      abort($sformatf("reference read of ID failed: pslverr %b prdata %08h", result.error, result.data));
    end
    $display("APB read of ID: %0d wait states", waits);
  endtask

  task automatic core_reset_tests();
    apb_result_t result;
    logic [39:0] word;
    int          waits;
    int          index = 0;
    realtime     offsets[$];

    // every register returns to its reset value
    write_registers(2000);
    check_registers(1'b1, 2000);
    core_reset_pulse(30);
    repeat (6) @(negedge pclk);
    check_registers(1'b0);

    // the held half is a core register
    bank_write(0, 7, bank_word(400));
    apb_write(bank_address(0, 7, 0), {12'h0, half_word(402)});
    core_reset_pulse(10);
    repeat (6) @(negedge pclk);
    apb_write(bank_address(0, 7, 1), {12'h0, half_word(403)});
    bank_check(0, 7, 0, {half_word(403), 20'h0});
    bank_check(0, 7, 5, {half_word(403), 20'h0});

    // accesses while the core is in reset
    word = bank_shadow[0][8];
    if (!bank_known[0][8]) begin
      word = bank_word(410);
      bank_write(0, 8, word);
    end
    apb_write(PERIOD_A_ADDR, 32'h0000_1234);
    @(negedge pclk);
    rst_n = 1'b0;
    note_core_reset();
    repeat (3) @(negedge pclk);
    apb_read(ID_ADDR, 32'h0, 32'h0, 1'b1);
    apb_read(PERIOD_A_ADDR, 32'h0, 32'h0, 1'b1);
    apb_write(PERIOD_A_ADDR, 32'h0000_2345, 1'b1);
    apb_write(bank_address(0, 8, 0), pattern(412), 1'b1);
    apb_write(bank_address(0, 8, 1), pattern(413), 1'b1);
    rst_n = 1'b1;
    repeat (6) @(negedge pclk);
    apb_read(PERIOD_A_ADDR, PERIOD_RESET, 32'hFFFF_FFFF);
    bank_check(0, 8, 2, word);

    // a core reset at every point of a read and of a write
    measure_wait_states(waits);
    outcomes = '{0, 0, 0};
    for (int write = 0; write < 2; write++) begin
      for (int width = 4; width <= 30; width += 26) begin
        for (int cycle = 0; cycle <= waits + 2; cycle++) begin
          offsets.delete();
          if (cycle == 0) begin
            offsets = '{5.3, 7.3, 9.3};
          end
          else if (cycle <= 2) begin
            offsets = '{0.3, 1.3, 2.3, 3.3, 4.3, 5.3, 6.3, 7.3, 8.3, 9.3};
          end
          else begin
            offsets = '{1.3, 4.3, 7.3};
          end
          foreach (offsets[i]) begin
            core_reset_probe(write[0], cycle, offsets[i], width, index);
            index++;
          end
        end
      end
    end

    $display("core reset probes: %0d ended OKAY, %0d with pslverr", outcomes[0], outcomes[1]);

    // an access in the first cycle after the core reset ends
    for (int write = 0; write < 2; write++) begin
      offsets = '{0.3, 3.3, 6.3, 9.3};
      foreach (offsets[i]) begin
        @(negedge pclk);
        rst_n = 1'b0;
        note_core_reset();
        repeat (3) @(negedge pclk);
        #(PCLK_PERIOD - offsets[i]);
        rst_n = 1'b1;
        @(negedge pclk);
        apb_transfer(write[0], write ? PERIOD_A_ADDR : ID_ADDR, 32'h0000_3456 + 32'(i), result);
        check_early_access($sformatf("APB %s starting %0.1f ns after rst_n rose", kind(write[0]),
                                     offsets[i]),
                           write[0], result, ID_VALUE, PERIOD_A_ADDR, 32'h0000_3456 + 32'(i), PERIOD_RESET);
      end
    end

    // one that starts five cycles later ends normally
    @(negedge pclk);
    rst_n = 1'b0;
    note_core_reset();
    repeat (3) @(negedge pclk);
    rst_n = 1'b1;
    repeat (5) @(negedge pclk);
    apb_transfer(1'b1, PERIOD_B_ADDR, 32'h0000_4567, result);
    if (!result.done || result.error !== 1'b0) begin
      fail("APB write five pclk cycles after rst_n rose did not end OKAY");
    end
    apb_read(PERIOD_B_ADDR, 32'h0000_4567, 32'hFFFF_FFFF);
    apb_read(ID_ADDR, ID_VALUE, 32'hFFFF_FFFF);
  endtask

  // Test mode takes the core reset straight from rst_n. Its clock gates are
  // open, so a register may take the request that the bus left behind. The
  // bus idles at CTRL with zero data, so CTRL is written 0 first and is
  // expected to stay 0.
  task automatic test_mode_tests();
    // both resets high: the core and the bus keep running
    write_registers(4000);
    apb_write(CTRL_ADDR, 32'h0);
    @(negedge clk);
    test_mode = 1'b1;
    apb_read(ID_ADDR, ID_VALUE, 32'hFFFF_FFFF);
    repeat (2) @(negedge pclk);
    @(negedge clk);
    test_mode = 1'b0;
    repeat (2) @(negedge pclk);
    check_registers(1'b1, 4000, 1'b1);

    // a low that only the synchronizer saw never reaches the core
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    test_mode = 1'b1;
    repeat (4) @(negedge clk);
    test_mode = 1'b0;
    repeat (6) @(negedge pclk);
    check_registers(1'b1, 4000, 1'b1);

    // one cycle low on the pin resets the core
    @(negedge clk);
    test_mode = 1'b1;
    @(negedge clk);
    rst_n = 1'b0;
    note_core_reset();
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    test_mode = 1'b0;
    repeat (6) @(negedge pclk);
    check_registers(1'b0);
    apb_read(ID_ADDR, ID_VALUE, 32'hFFFF_FFFF);
  endtask

  task automatic apb_reset_tests();
    apb_result_t result;
    logic [31:0] integ [2];
    int          waits;
    int          index = 0;

    // every core register keeps its value
    write_registers(3000);
    apb_read_value(INTEG_A_ADDR, integ[0]);
    apb_read_value(INTEG_B_ADDR, integ[1]);
    @(negedge pclk);
    apb_reset_pulse(4);
    repeat (3) @(negedge pclk);
    check_registers(1'b1, 3000);
    apb_read(INTEG_A_ADDR, integ[0], 32'hFFFF_FFFF);
    apb_read(INTEG_B_ADDR, integ[1], 32'hFFFF_FFFF);

    // an APB reset at every point of a read and of a write
    measure_wait_states(waits);
    outcomes = '{0, 0, 0};
    for (int write = 0; write < 2; write++) begin
      for (int width = 1; width <= 4; width += 3) begin
        for (int cycle = 0; cycle <= waits + 2; cycle++) begin
          apb_reset_probe(write[0], cycle, width, index);
          index++;
        end
      end
    end

    $display("APB reset probes: %0d ended OKAY, %0d with pslverr, %0d abandoned", outcomes[0], outcomes[1],
             outcomes[2]);

    // a transfer held by a master that is not reset
    apb_write(PERIOD_A_ADDR, 32'h0000_1111);
    @(negedge pclk);
    fork
      apb_reset_pulse(3, 1'b0);
      begin
        @(negedge pclk);
        apb_transfer(1'b1, PERIOD_A_ADDR, 32'h0000_2222, result);
      end
    join
    check_early_access("APB write held through an APB reset", 1'b1, result, 32'h0, PERIOD_A_ADDR, 32'h0000_2222,
                       32'h0000_1111);

    // an access in each of the first cycles after the APB reset ends
    for (int write = 0; write < 2; write++) begin
      for (int delay = 0; delay < 4; delay++) begin
        apb_write(PERIOD_A_ADDR, 32'h0000_1111);
        apb_write(PERIOD_B_ADDR, 32'h0000_5555 + 32'(delay));
        @(negedge pclk);
        apb_reset_pulse(3);
        repeat (delay + 1) @(negedge pclk);
        apb_transfer(write[0], write ? PERIOD_A_ADDR : PERIOD_B_ADDR, 32'h0000_3333 + 32'(delay), result);
        check_early_access($sformatf("APB %s %0d cycles after presetn rose", kind(write[0]), delay), write[0],
                           result, 32'h0000_5555 + 32'(delay), PERIOD_A_ADDR, 32'h0000_3333 + 32'(delay),
                           32'h0000_1111);
        apb_read(ID_ADDR, ID_VALUE, 32'hFFFF_FFFF);
      end
    end
  endtask

  // figure of the workload
  task automatic report_figure();
    int valid = 0;
    bit clean = 1'b1;
    if (window_count <= 0) begin
      if (test_name == "workload") begin
        fail("workload: seq.txt has no figure_window");
      end
      return;
    end
    for (int k = window_first; k < window_first + window_count; k++) begin
      if (k < 0 || k >= RECORDS || !record_played[k]) begin
        fail($sformatf("figure window: record %0d was not played", k));
        return;
      end
      if (record_failed[k]) begin
        clean = 1'b0;
      end
      valid += records[k][160];
    end
    if (clean) begin
      $display("FIGURE samples_per_cycle %0.3f", 6.0 * valid / window_count);
      $display("FIGURE window_start_ns %0.1f", record_time[window_first]);
      $display("FIGURE window_end_ns %0.1f", record_time[window_first + window_count - 1] + period_ns);
    end
  endtask

  // watchdog
  initial begin
    #400us;
    abort("watchdog: no verdict after 400 us");
  end

  // main
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      abort("no +test=NAME");
    end
    case (test_name)
      "workload", "bubbles", "extremes", "lms", "reset_core", "reset_apb", "bank", "registers": ;
      default: abort($sformatf("unknown test %s", test_name));
    endcase
    build_register_map();
    foreach (bank_known[reader, phase]) begin
      bank_known[reader][phase] = 1'b0;
    end
    apb_idle();
    load_case();

    run_sequence();
    case (test_name)
      "registers": register_tests();
      "bank": bank_tests();
      "reset_core": begin
        core_reset_tests();
        test_mode_tests();
      end
      "reset_apb": apb_reset_tests();
      default: ;
    endcase
    idle(20);
    report_figure();

    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $fatal(1, "trfe_tb +test=%s failed", test_name);
    end
  end

endmodule
