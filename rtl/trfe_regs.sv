// Register file in the core clock domain and the core side of the APB
// handshake. We take a request once its synchronized level is high, perform
// it once and raise ack, which drops only after the request does. A request
// that meets a core reset before its ack is refused instead, and the refusal
// is held until the request drops, so the bus side always gets exactly one
// answer. Bank accesses go to the lanes over ib_*, and a read waits for the
// bank word before it is acknowledged.
module trfe_regs
  import trfe_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        test_mode,
  input  logic                        req,
  input  logic [9:0]                  req_addr,
  input  logic                        req_write,
  input  logic [31:0]                 req_wdata,
  output logic                        ack,
  output logic                        reject,
  output logic [31:0]                 rdata,
  output logic                        error,
  output logic [1:0]                  run,
  output logic [1:0]                  lms_en,
  output logic [15:0]                 period_a,
  output logic [15:0]                 period_b,
  output logic [3:0]                  kp,
  output logic [3:0]                  ki,
  output logic [19:0]                 target_a,
  output logic [19:0]                 target_b,
  output logic [3:0]                  mu,
  output logic [3:0]                  main_tap,
  output logic [15:0]                 lms_period,
  input  logic [23:0]                 integ_a,
  input  logic [23:0]                 integ_b,
  input  logic [EQ_TAPS*TAP_BITS-1:0] taps_a,
  input  logic [EQ_TAPS*TAP_BITS-1:0] taps_b,
  output logic                        tap_write,
  output logic                        tap_write_reader,
  output logic [TAP_INDEX_BITS-1:0]   tap_write_index,
  output logic [TAP_BITS-1:0]         tap_write_value,
  output logic                        ib_en,
  output logic                        ib_write,
  output logic                        ib_reader,
  output logic [4:0]                  ib_addr,
  output logic [4*COEF_BITS-1:0]      ib_wdata,
  input  logic [LANES*4*COEF_BITS-1:0] ib_rdata
);

  localparam logic [31:0] ID_VALUE = {16'h5452, 8'(EQ_TAPS), 8'(REVISION)};
  localparam int WORD_BITS = 4 * COEF_BITS;

  logic req_sync;

  sync_bit u_sync_req (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  // address decode
  logic       bank_hit;
  logic       bank_reader;
  logic [4:0] bank_phase;
  logic       bank_half;
  logic       tap_a_hit;
  logic       tap_b_hit;

  assign bank_hit = req_addr[9:7] == 3'b100;
  assign bank_reader = req_addr[6];
  assign bank_phase = req_addr[5:1];
  assign bank_half = req_addr[0];
  assign tap_a_hit = req_addr[9:4] == 6'd1 && req_addr[3:0] < TAP_INDEX_BITS'(EQ_TAPS);
  assign tap_b_hit = req_addr[9:4] == 6'd2 && req_addr[3:0] < TAP_INDEX_BITS'(EQ_TAPS);

  logic [2:0]  bank_lane;
  logic [31:0] read_value;
  logic        register_hit;
  logic        writable;

  always_comb begin
    read_value = '0;
    register_hit = 1'b1;
    writable = 1'b1;
    case (req_addr)
      10'd0: read_value = {28'b0, lms_en, run};
      10'd1: begin
        read_value = ID_VALUE;
        writable = 1'b0;
      end
      10'd2: read_value = {16'b0, period_a};
      10'd3: read_value = {16'b0, period_b};
      10'd4: read_value = {20'b0, ki, 4'b0, kp};
      10'd5: read_value = {6'b0, target_a[19:10], 6'b0, target_a[9:0]};
      10'd6: read_value = {6'b0, target_b[19:10], 6'b0, target_b[9:0]};
      10'd7: read_value = {8'b0, lms_period, main_tap, mu};
      10'd8: begin
        read_value = {{8{integ_a[23]}}, integ_a};
        writable = 1'b0;
      end
      10'd9: begin
        read_value = {{8{integ_b[23]}}, integ_b};
        writable = 1'b0;
      end
      10'd10: read_value = {29'b0, bank_lane};
      default: register_hit = 1'b0;
    endcase
    for (int i = 0; i < EQ_TAPS; i++) begin
      if (req_addr[3:0] == TAP_INDEX_BITS'(i)) begin
        if (tap_a_hit) begin
          read_value = {22'b0, taps_a[TAP_BITS*i +: TAP_BITS]};
        end
        if (tap_b_hit) begin
          read_value = {22'b0, taps_b[TAP_BITS*i +: TAP_BITS]};
        end
      end
    end
  end

  // A transfer can start on the bus up to about 23 cycles before its request
  // reaches us (one pclk period of setup, two to see the last ack drop, and
  // the synchronizer), so a reset in that time is invisible here. We refuse
  // every request that first arrives within SETTLE_CYCLES of a reset, which
  // still serves any transfer that starts four pclk cycles after rst_n rises.
  localparam int SETTLE_CYCLES = 32;

  logic [5:0] settle_count;
  logic       settling;

  always_ff @(posedge clk) begin
    if (reset) begin
      settle_count <= 6'(SETTLE_CYCLES);
    end else if (settling) begin
      settle_count <= settle_count - 6'd1;
    end
  end

  assign settling = settle_count != '0;

  // what the request does
  logic       reading;
  logic [1:0] wait_count;
  logic       start;
  logic       access_error;
  logic       bank_start;
  logic       read_start;
  logic       hold_write;
  logic       config_write;
  logic       complete;
  logic       read_complete;

  assign start = req_sync & ~ack & ~reject & ~reading & ~reset & ~settling;

  always_comb begin
    if (bank_hit) begin
      access_error = run[bank_reader] | (~req_write & (bank_lane > 3'd5));
    end else begin
      access_error = ~(register_hit | tap_a_hit | tap_b_hit) | (req_write & ~writable);
    end
  end

  assign bank_start = start & bank_hit & ~access_error & (bank_half | ~req_write);
  assign read_start = bank_start & ~req_write;
  assign hold_write = start & bank_hit & ~access_error & req_write & ~bank_half;
  assign config_write = start & req_write & register_hit & writable;
  assign tap_write = start & req_write & (tap_a_hit | tap_b_hit);
  assign tap_write_reader = tap_b_hit;
  assign tap_write_index = req_addr[3:0];
  assign tap_write_value = req_wdata[TAP_BITS-1:0];

  // A bank write is acknowledged as it leaves for the lanes, because the
  // lanes carry it out even if the core reset arrives in the next cycle.
  // A read waits until the bank word is back.
  assign read_complete = reading && wait_count == 2'd3;
  assign complete = (start & ~read_start) | read_complete;

  always_ff @(posedge clk) begin
    if (reset) begin
      reading <= 1'b0;
      wait_count <= '0;
    end else begin
      reading <= read_start | (reading & ~read_complete);
      wait_count <= reading ? wait_count + 2'd1 : 2'd0;
    end
  end

  // The ack and the refusal keep their own rules through a core reset, so an
  // access acknowledged before the reset still completes on the bus.
  always_ff @(posedge clk) begin
    if (reset) begin
      ack <= ack & req_sync;
      reject <= req_sync & ~ack;
    end else begin
      ack <= (ack | complete) & req_sync;
      reject <= (reject | (settling & ~ack)) & req_sync;
    end
  end

  // held answer for the bus side, kept through a core reset
  logic                 answer_clk;
  logic [WORD_BITS-1:0] lane_word;

  always_comb begin
    lane_word = '0;
    for (int l = 0; l < LANES; l++) begin
      if (bank_lane == 3'(l)) begin
        lane_word = ib_rdata[WORD_BITS*l +: WORD_BITS];
      end
    end
  end

  clock_gate u_gate_answer (
    .clk       (clk),
    .enable    (start | read_complete),
    .reset     (1'b0),
    .test_mode (test_mode),
    .gated_clk (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (read_complete) begin
      rdata <= {12'b0, bank_half ? lane_word[39:20] : lane_word[19:0]};
    end else begin
      rdata <= read_value;
    end
    error <= access_error & ~read_complete;
  end

  // configuration registers
  logic       config_clk;
  logic [3:0] control;

  assign run = control[1:0];
  assign lms_en = control[3:2];

  clock_gate u_gate_config (
    .clk       (clk),
    .enable    (config_write),
    .reset     (reset),
    .test_mode (test_mode),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (reset) begin
      control <= '0;
      period_a <= 16'h4000;
      period_b <= 16'h4000;
      kp <= 4'd6;
      ki <= 4'd12;
      target_a <= {10'd256, 10'd128};
      target_b <= {10'd256, 10'd128};
      mu <= 4'd8;
      main_tap <= 4'd5;
      lms_period <= 16'd256;
      bank_lane <= '0;
    end else begin
      case (req_addr)
        10'd0: control <= req_wdata[3:0];
        10'd2: period_a <= req_wdata[15:0];
        10'd3: period_b <= req_wdata[15:0];
        10'd4: begin
          kp <= req_wdata[3:0];
          ki <= req_wdata[11:8];
        end
        10'd5: target_a <= {req_wdata[25:16], req_wdata[9:0]};
        10'd6: target_b <= {req_wdata[25:16], req_wdata[9:0]};
        10'd7: begin
          mu <= req_wdata[3:0];
          main_tap <= req_wdata[7:4];
          lms_period <= req_wdata[23:8];
        end
        10'd10: bank_lane <= req_wdata[2:0];
        default: ;
      endcase
    end
  end

  // held half 0 of a bank word
  logic                   hold_clk;
  logic [2*COEF_BITS-1:0] hold;

  clock_gate u_gate_hold (
    .clk       (clk),
    .enable    (hold_write),
    .reset     (reset),
    .test_mode (test_mode),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (reset) begin
      hold <= '0;
    end else begin
      hold <= req_wdata[2*COEF_BITS-1:0];
    end
  end

  // bank requests to the lanes
  logic request_clk;

  clock_gate u_gate_request (
    .clk       (clk),
    .enable    (bank_start),
    .reset     (reset),
    .test_mode (test_mode),
    .gated_clk (request_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      ib_en <= 1'b0;
    end else begin
      ib_en <= bank_start;
    end
  end

  always_ff @(posedge request_clk) begin
    if (reset) begin
      ib_write <= 1'b0;
      ib_reader <= 1'b0;
      ib_addr <= '0;
      ib_wdata <= '0;
    end else begin
      ib_write <= req_write;
      ib_reader <= bank_reader;
      ib_addr <= bank_phase;
      ib_wdata <= {req_wdata[2*COEF_BITS-1:0], hold};
    end
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_wdata_bits;
  assign unused_wdata_bits = ^req_wdata[31:26];
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
