// Lane partition for sample phase cfg_lane_id of both readers: equalizers,
// ring, interpolators, LMS accumulators and the three RAMs. Every port except
// the clock and test pins goes straight into, or comes straight from, a flop.
// The coefficient banks serve the interpolator and the top's bank accesses,
// which only reach a stopped reader.
module trfe_lane
  import trfe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,
  input  logic [2:0]  cfg_lane_id,
  input  logic        smp_valid,
  input  logic [35:0] smp_a,
  input  logic [35:0] smp_b,
  input  logic        ph_a_valid,
  input  logic [4:0]  ph_a_phase,
  input  logic        ph_b_valid,
  input  logic [4:0]  ph_b_phase,
  output logic        ip_a_valid,
  output logic [9:0]  ip_a_data,
  output logic        ip_b_valid,
  output logic [9:0]  ip_b_data,
  input  logic [5:0]  err_a_valid,
  input  logic [5:0]  err_a_sign,
  input  logic [5:0]  err_b_valid,
  input  logic [5:0]  err_b_sign,
  input  logic        eqw_en,
  input  logic        eqw_reader,
  input  logic [3:0]  eqw_tap,
  input  logic [9:0]  eqw_value,
  input  logic        acc_rd,
  input  logic [3:0]  acc_tap,
  output logic [17:0] acc_a_data,
  output logic [17:0] acc_b_data,
  input  logic        ib_en,
  input  logic        ib_write,
  input  logic        ib_reader,
  input  logic [4:0]  ib_addr,
  input  logic [39:0] ib_wdata,
  output logic [39:0] ib_rdata,
  input  logic [19:0] ring_l_in,
  output logic [19:0] ring_l_out,
  input  logic [19:0] ring_r_in1,
  input  logic [19:0] ring_r_in2,
  output logic [19:0] ring_r_out,
  input  logic [7:0]  asym_a_gain,
  input  logic [7:0]  asym_b_gain,
  input  logic [5:0]  asym_a_dc,
  input  logic [5:0]  asym_b_dc,
  output logic [3:0]  asym_a_term,
  output logic [3:0]  asym_b_term
);

  // Scan chains are stitched in the layout, and the asymmetry correction
  // belongs to the final drop, so these pins have no logic here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_pins;
  assign unused_pins = ^{scan_en, scan_in, asym_a_gain, asym_b_gain, asym_a_dc, asym_b_dc};
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_out = '0;
  assign asym_a_term = '0;
  assign asym_b_term = '0;

  // reset and lane number
  logic       rst_n_q;
  logic       reset;
  logic [2:0] lane_id;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset = ~rst_n_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_id <= '0;
    end else begin
      lane_id <= cfg_lane_id;
    end
  end

  // tap copy registers
  logic                      eqw_en_q;
  logic                      eqw_reader_q;
  logic [TAP_INDEX_BITS-1:0] eqw_tap_q;
  logic [TAP_BITS-1:0]       eqw_value_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      eqw_en_q <= 1'b0;
      eqw_reader_q <= 1'b0;
      eqw_tap_q <= '0;
      eqw_value_q <= '0;
    end else begin
      eqw_en_q <= eqw_en;
      eqw_reader_q <= eqw_reader;
      eqw_tap_q <= eqw_tap;
      eqw_value_q <= eqw_value;
    end
  end

  // ingress
  logic [3:0]                     stage_valid;
  logic                           issue;
  logic [EQ_TAPS*SAMPLE_BITS-1:0] window_a;
  logic [EQ_TAPS*SAMPLE_BITS-1:0] window_b;

  lane_ingress u_ingress (
    .clk         (clk),
    .reset       (reset),
    .test_mode   (test_mode),
    .lane_id     (lane_id),
    .smp_valid   (smp_valid),
    .smp_a       (smp_a),
    .smp_b       (smp_b),
    .stage_valid (stage_valid),
    .issue       (issue),
    .window_a    (window_a),
    .window_b    (window_b)
  );

  // equalizers
  logic [Y_BITS-1:0] y_a;
  logic [Y_BITS-1:0] y_b;

  lane_fse u_fse_a (
    .clk         (clk),
    .reset       (reset),
    .test_mode   (test_mode),
    .stage_valid (stage_valid[2:0]),
    .window      (window_a),
    .tap_write   (eqw_en_q & ~eqw_reader_q),
    .tap_index   (eqw_tap_q),
    .tap_value   (eqw_value_q),
    .y           (y_a)
  );

  lane_fse u_fse_b (
    .clk         (clk),
    .reset       (reset),
    .test_mode   (test_mode),
    .stage_valid (stage_valid[2:0]),
    .window      (window_b),
    .tap_write   (eqw_en_q & eqw_reader_q),
    .tap_index   (eqw_tap_q),
    .tap_value   (eqw_value_q),
    .y           (y_b)
  );

  assign ring_l_out = {y_b, y_a};
  assign ring_r_out = {y_b, y_a};

  // ring and interpolation window
  logic [4*Y_BITS-1:0] interp_window_a;
  logic [4*Y_BITS-1:0] interp_window_b;

  lane_ring u_ring (
    .clk        (clk),
    .reset      (reset),
    .test_mode  (test_mode),
    .lane_id    (lane_id),
    .y_valid    (stage_valid[3]),
    .own_y      ({y_b, y_a}),
    .ring_l_in  (ring_l_in),
    .ring_r_in1 (ring_r_in1),
    .ring_r_in2 (ring_r_in2),
    .window_a   (interp_window_a),
    .window_b   (interp_window_b)
  );

  // coefficient bank requests
  logic        ib_en_q;
  logic        ib_write_q;
  logic        ib_reader_q;
  logic [4:0]  ib_addr_q;
  logic [39:0] ib_wdata_q;
  logic        ib_read_pending;
  logic        ib_read_reader;

  always_ff @(posedge clk) begin
    if (reset) begin
      ib_en_q <= 1'b0;
      ib_write_q <= 1'b0;
      ib_reader_q <= 1'b0;
      ib_addr_q <= '0;
      ib_wdata_q <= '0;
      ib_read_pending <= 1'b0;
      ib_read_reader <= 1'b0;
    end else begin
      ib_en_q <= ib_en;
      ib_write_q <= ib_write;
      ib_reader_q <= ib_reader;
      ib_addr_q <= ib_addr;
      ib_wdata_q <= ib_wdata;
      ib_read_pending <= ib_en_q & ~ib_write_q;
      ib_read_reader <= ib_reader_q;
    end
  end

  // coefficient banks
  logic        bank_a_read;
  logic [4:0]  bank_a_address;
  logic        bank_b_read;
  logic [4:0]  bank_b_address;
  logic        access_a;
  logic        access_b;
  logic [45:0] coef_a_data;
  logic [45:0] coef_b_data;

  assign access_a = ib_en_q & ~ib_reader_q;
  assign access_b = ib_en_q & ib_reader_q;

  // The interpolator wins the port, but the top never drives both at once.
  sram_sp_32x46 u_coef_a (
    .clk          (clk),
    .chip_enable  (bank_a_read | access_a),
    .write_enable (~bank_a_read & access_a & ib_write_q),
    .address      (bank_a_read ? bank_a_address : ib_addr_q),
    .write_data   ({6'd0, ib_wdata_q}),
    .read_data    (coef_a_data)
  );

  sram_sp_32x46 u_coef_b (
    .clk          (clk),
    .chip_enable  (bank_b_read | access_b),
    .write_enable (~bank_b_read & access_b & ib_write_q),
    .address      (bank_b_read ? bank_b_address : ib_addr_q),
    .write_data   ({6'd0, ib_wdata_q}),
    .read_data    (coef_b_data)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      ib_rdata <= '0;
    end else if (ib_read_pending) begin
      ib_rdata <= ib_read_reader ? coef_b_data[39:0] : coef_a_data[39:0];
    end
  end

  // interpolators
  lane_interp u_interp_a (
    .clk          (clk),
    .reset        (reset),
    .test_mode    (test_mode),
    .ph_valid     (ph_a_valid),
    .ph_phase     (ph_a_phase),
    .bank_read    (bank_a_read),
    .bank_address (bank_a_address),
    .bank_data    (coef_a_data[39:0]),
    .window       (interp_window_a),
    .ip_valid     (ip_a_valid),
    .ip_data      (ip_a_data)
  );

  lane_interp u_interp_b (
    .clk          (clk),
    .reset        (reset),
    .test_mode    (test_mode),
    .ph_valid     (ph_b_valid),
    .ph_phase     (ph_b_phase),
    .bank_read    (bank_b_read),
    .bank_address (bank_b_address),
    .bank_data    (coef_b_data[39:0]),
    .window       (interp_window_b),
    .ip_valid     (ip_b_valid),
    .ip_data      (ip_b_data)
  );

  // history RAM and LMS
  logic        hist_write;
  logic [4:0]  hist_write_address;
  logic [45:0] hist_write_data;
  logic [45:0] hist_write_mask;
  logic        hist_read;
  logic [4:0]  hist_read_address;
  logic [45:0] hist_read_data;

  lane_lms u_lms (
    .clk                (clk),
    .reset              (reset),
    .test_mode          (test_mode),
    .lane_id            (lane_id),
    .beat_valid         (stage_valid[0]),
    .issue              (issue),
    .own_a              (window_a[SAMPLE_BITS-1:0]),
    .own_b              (window_b[SAMPLE_BITS-1:0]),
    .err_a_valid        (err_a_valid),
    .err_a_sign         (err_a_sign),
    .err_b_valid        (err_b_valid),
    .err_b_sign         (err_b_sign),
    .acc_rd             (acc_rd),
    .acc_tap            (acc_tap),
    .acc_a_data         (acc_a_data),
    .acc_b_data         (acc_b_data),
    .hist_write         (hist_write),
    .hist_write_address (hist_write_address),
    .hist_write_data    (hist_write_data),
    .hist_write_mask    (hist_write_mask),
    .hist_read          (hist_read),
    .hist_read_address  (hist_read_address),
    .hist_read_data     (hist_read_data[38:0])
  );

  sram_tp_32x46 u_hist (
    .clk           (clk),
    .read_enable   (hist_read),
    .read_address  (hist_read_address),
    .read_data     (hist_read_data),
    .write_enable  (hist_write),
    .write_address (hist_write_address),
    .write_data    (hist_write_data),
    .write_mask    (hist_write_mask)
  );

  // spare RAM bits are never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_ram_bits;
  assign unused_ram_bits = ^{coef_a_data[45:40], coef_b_data[45:40], hist_read_data[45:39]};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
