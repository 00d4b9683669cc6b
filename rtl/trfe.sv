// Top level of the timing front end: six lane partitions, the two readers'
// phase loops, the equalizer adaptation, the output registers and the APB
// registers. Samples are captured once and fanned out to every lane. Each
// issue steps the NCOs, the lanes interpolate at the phases they are given,
// and the results come back here for compaction, slicing and the loop.
module trfe
  import trfe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        adc_valid,
  input  logic [35:0] adc_a_data,
  input  logic [35:0] adc_b_data,
  output logic [3:0]  det_a_valid,
  output logic [3:0]  det_b_valid,
  output logic [39:0] det_a_data,
  output logic [39:0] det_b_data,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // core reset
  logic rst_n_core;
  logic reset;

  reset_sync u_reset_sync (
    .clk       (clk),
    .test_mode (test_mode),
    .rst_n_in  (rst_n),
    .rst_n_out (rst_n_core)
  );

  assign reset = ~rst_n_core;

  // sample capture
  logic        smp_valid;
  logic [35:0] smp_a;
  logic [35:0] smp_b;
  logic        issue;

  adc_capture u_capture (
    .clk        (clk),
    .reset      (reset),
    .adc_valid  (adc_valid),
    .adc_a_data (adc_a_data),
    .adc_b_data (adc_b_data),
    .smp_valid  (smp_valid),
    .smp_a      (smp_a),
    .smp_b      (smp_b),
    .issue      (issue)
  );

  // registers
  logic [1:0]                  run;
  logic [1:0]                  lms_en;
  logic [15:0]                 period_nominal_a;
  logic [15:0]                 period_nominal_b;
  logic [3:0]                  kp;
  logic [3:0]                  ki;
  logic [19:0]                 target_a;
  logic [19:0]                 target_b;
  logic [3:0]                  mu;
  logic [3:0]                  main_tap;
  logic [15:0]                 lms_period;
  logic signed [23:0]          integ_a;
  logic signed [23:0]          integ_b;
  logic [EQ_TAPS*TAP_BITS-1:0] taps_a;
  logic [EQ_TAPS*TAP_BITS-1:0] taps_b;
  logic                        tap_write;
  logic                        tap_write_reader;
  logic [TAP_INDEX_BITS-1:0]   tap_write_index;
  logic [TAP_BITS-1:0]         tap_write_value;
  logic                        ib_en;
  logic                        ib_write;
  logic                        ib_reader;
  logic [4:0]                  ib_addr;
  logic [39:0]                 ib_wdata;
  logic [LANES*40-1:0]         ib_rdata;
  logic                        req;
  logic [9:0]                  req_addr;
  logic                        req_write;
  logic [31:0]                 req_wdata;
  logic                        ack;
  logic                        reject;
  logic [31:0]                 core_rdata;
  logic                        core_error;

  apb_if u_apb (
    .pclk       (pclk),
    .presetn    (presetn),
    .test_mode  (test_mode),
    .psel       (apb_psel),
    .penable    (apb_penable),
    .pwrite     (apb_pwrite),
    .paddr      (apb_paddr),
    .pwdata     (apb_pwdata),
    .prdata     (apb_prdata),
    .pready     (apb_pready),
    .pslverr    (apb_pslverr),
    .req        (req),
    .req_addr   (req_addr),
    .req_write  (req_write),
    .req_wdata  (req_wdata),
    .ack        (ack),
    .reject     (reject),
    .core_rdata (core_rdata),
    .core_error (core_error)
  );

  trfe_regs u_regs (
    .clk              (clk),
    .reset            (reset),
    .test_mode        (test_mode),
    .req              (req),
    .req_addr         (req_addr),
    .req_write        (req_write),
    .req_wdata        (req_wdata),
    .ack              (ack),
    .reject           (reject),
    .rdata            (core_rdata),
    .error            (core_error),
    .run              (run),
    .lms_en           (lms_en),
    .period_a         (period_nominal_a),
    .period_b         (period_nominal_b),
    .kp               (kp),
    .ki               (ki),
    .target_a         (target_a),
    .target_b         (target_b),
    .mu               (mu),
    .main_tap         (main_tap),
    .lms_period       (lms_period),
    .integ_a          (integ_a),
    .integ_b          (integ_b),
    .taps_a           (taps_a),
    .taps_b           (taps_b),
    .tap_write        (tap_write),
    .tap_write_reader (tap_write_reader),
    .tap_write_index  (tap_write_index),
    .tap_write_value  (tap_write_value),
    .ib_en            (ib_en),
    .ib_write         (ib_write),
    .ib_reader        (ib_reader),
    .ib_addr          (ib_addr),
    .ib_wdata         (ib_wdata),
    .ib_rdata         (ib_rdata)
  );

  // NCOs
  logic [14:0]        period_a;
  logic [14:0]        period_b;
  logic [LANES-1:0]   ph_a_valid;
  logic [LANES*5-1:0] ph_a_phase;
  logic [LANES-1:0]   ph_b_valid;
  logic [LANES*5-1:0] ph_b_phase;

  loop_nco u_nco_a (
    .clk       (clk),
    .reset     (reset),
    .test_mode (test_mode),
    .run       (run[0]),
    .issue     (issue),
    .period    (period_a),
    .ph_valid  (ph_a_valid),
    .ph_phase  (ph_a_phase)
  );

  loop_nco u_nco_b (
    .clk       (clk),
    .reset     (reset),
    .test_mode (test_mode),
    .run       (run[1]),
    .issue     (issue),
    .period    (period_b),
    .ph_valid  (ph_b_valid),
    .ph_phase  (ph_b_phase)
  );

  // lanes
  logic [LANES-1:0]        ip_a_valid;
  logic [LANES*Y_BITS-1:0] ip_a_data;
  logic [LANES-1:0]        ip_b_valid;
  logic [LANES*Y_BITS-1:0] ip_b_data;
  logic [LANES-1:0]        err_a_valid;
  logic [LANES-1:0]        err_a_sign;
  logic [LANES-1:0]        err_b_valid;
  logic [LANES-1:0]        err_b_sign;
  logic                    eqw_en;
  logic                    eqw_reader;
  logic [3:0]              eqw_tap;
  logic [9:0]              eqw_value;
  logic                    acc_rd;
  logic [3:0]              acc_tap;
  logic [LANES*18-1:0]     acc_a_data;
  logic [LANES*18-1:0]     acc_b_data;
  logic [LANES*20-1:0]     ring_l_out;
  logic [LANES*20-1:0]     ring_r_out;
  logic [LANES*4-1:0]      asym_a_term;
  logic [LANES*4-1:0]      asym_b_term;

  trfe_lane u_lane0 (
    .clk         (clk),
    .rst_n       (rst_n_core),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[1:0]),
    .scan_out    (scan_out[1:0]),
    .cfg_lane_id (3'd0),
    .smp_valid   (smp_valid),
    .smp_a       (smp_a),
    .smp_b       (smp_b),
    .ph_a_valid  (ph_a_valid[0]),
    .ph_a_phase  (ph_a_phase[4:0]),
    .ph_b_valid  (ph_b_valid[0]),
    .ph_b_phase  (ph_b_phase[4:0]),
    .ip_a_valid  (ip_a_valid[0]),
    .ip_a_data   (ip_a_data[9:0]),
    .ip_b_valid  (ip_b_valid[0]),
    .ip_b_data   (ip_b_data[9:0]),
    .err_a_valid (err_a_valid),
    .err_a_sign  (err_a_sign),
    .err_b_valid (err_b_valid),
    .err_b_sign  (err_b_sign),
    .eqw_en      (eqw_en),
    .eqw_reader  (eqw_reader),
    .eqw_tap     (eqw_tap),
    .eqw_value   (eqw_value),
    .acc_rd      (acc_rd),
    .acc_tap     (acc_tap),
    .acc_a_data  (acc_a_data[17:0]),
    .acc_b_data  (acc_b_data[17:0]),
    .ib_en       (ib_en),
    .ib_write    (ib_write),
    .ib_reader   (ib_reader),
    .ib_addr     (ib_addr),
    .ib_wdata    (ib_wdata),
    .ib_rdata    (ib_rdata[39:0]),
    .ring_l_in   (ring_r_out[119:100]),
    .ring_l_out  (ring_l_out[19:0]),
    .ring_r_in1  (ring_l_out[39:20]),
    .ring_r_in2  (ring_l_out[59:40]),
    .ring_r_out  (ring_r_out[19:0]),
    .asym_a_gain (8'd0),
    .asym_b_gain (8'd0),
    .asym_a_dc   (6'd0),
    .asym_b_dc   (6'd0),
    .asym_a_term (asym_a_term[3:0]),
    .asym_b_term (asym_b_term[3:0])
  );

  trfe_lane u_lane1 (
    .clk         (clk),
    .rst_n       (rst_n_core),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[3:2]),
    .scan_out    (scan_out[3:2]),
    .cfg_lane_id (3'd1),
    .smp_valid   (smp_valid),
    .smp_a       (smp_a),
    .smp_b       (smp_b),
    .ph_a_valid  (ph_a_valid[1]),
    .ph_a_phase  (ph_a_phase[9:5]),
    .ph_b_valid  (ph_b_valid[1]),
    .ph_b_phase  (ph_b_phase[9:5]),
    .ip_a_valid  (ip_a_valid[1]),
    .ip_a_data   (ip_a_data[19:10]),
    .ip_b_valid  (ip_b_valid[1]),
    .ip_b_data   (ip_b_data[19:10]),
    .err_a_valid (err_a_valid),
    .err_a_sign  (err_a_sign),
    .err_b_valid (err_b_valid),
    .err_b_sign  (err_b_sign),
    .eqw_en      (eqw_en),
    .eqw_reader  (eqw_reader),
    .eqw_tap     (eqw_tap),
    .eqw_value   (eqw_value),
    .acc_rd      (acc_rd),
    .acc_tap     (acc_tap),
    .acc_a_data  (acc_a_data[35:18]),
    .acc_b_data  (acc_b_data[35:18]),
    .ib_en       (ib_en),
    .ib_write    (ib_write),
    .ib_reader   (ib_reader),
    .ib_addr     (ib_addr),
    .ib_wdata    (ib_wdata),
    .ib_rdata    (ib_rdata[79:40]),
    .ring_l_in   (ring_r_out[19:0]),
    .ring_l_out  (ring_l_out[39:20]),
    .ring_r_in1  (ring_l_out[59:40]),
    .ring_r_in2  (ring_l_out[79:60]),
    .ring_r_out  (ring_r_out[39:20]),
    .asym_a_gain (8'd0),
    .asym_b_gain (8'd0),
    .asym_a_dc   (6'd0),
    .asym_b_dc   (6'd0),
    .asym_a_term (asym_a_term[7:4]),
    .asym_b_term (asym_b_term[7:4])
  );

  trfe_lane u_lane2 (
    .clk         (clk),
    .rst_n       (rst_n_core),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[5:4]),
    .scan_out    (scan_out[5:4]),
    .cfg_lane_id (3'd2),
    .smp_valid   (smp_valid),
    .smp_a       (smp_a),
    .smp_b       (smp_b),
    .ph_a_valid  (ph_a_valid[2]),
    .ph_a_phase  (ph_a_phase[14:10]),
    .ph_b_valid  (ph_b_valid[2]),
    .ph_b_phase  (ph_b_phase[14:10]),
    .ip_a_valid  (ip_a_valid[2]),
    .ip_a_data   (ip_a_data[29:20]),
    .ip_b_valid  (ip_b_valid[2]),
    .ip_b_data   (ip_b_data[29:20]),
    .err_a_valid (err_a_valid),
    .err_a_sign  (err_a_sign),
    .err_b_valid (err_b_valid),
    .err_b_sign  (err_b_sign),
    .eqw_en      (eqw_en),
    .eqw_reader  (eqw_reader),
    .eqw_tap     (eqw_tap),
    .eqw_value   (eqw_value),
    .acc_rd      (acc_rd),
    .acc_tap     (acc_tap),
    .acc_a_data  (acc_a_data[53:36]),
    .acc_b_data  (acc_b_data[53:36]),
    .ib_en       (ib_en),
    .ib_write    (ib_write),
    .ib_reader   (ib_reader),
    .ib_addr     (ib_addr),
    .ib_wdata    (ib_wdata),
    .ib_rdata    (ib_rdata[119:80]),
    .ring_l_in   (ring_r_out[39:20]),
    .ring_l_out  (ring_l_out[59:40]),
    .ring_r_in1  (ring_l_out[79:60]),
    .ring_r_in2  (ring_l_out[99:80]),
    .ring_r_out  (ring_r_out[59:40]),
    .asym_a_gain (8'd0),
    .asym_b_gain (8'd0),
    .asym_a_dc   (6'd0),
    .asym_b_dc   (6'd0),
    .asym_a_term (asym_a_term[11:8]),
    .asym_b_term (asym_b_term[11:8])
  );

  trfe_lane u_lane3 (
    .clk         (clk),
    .rst_n       (rst_n_core),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:6]),
    .scan_out    (scan_out[7:6]),
    .cfg_lane_id (3'd3),
    .smp_valid   (smp_valid),
    .smp_a       (smp_a),
    .smp_b       (smp_b),
    .ph_a_valid  (ph_a_valid[3]),
    .ph_a_phase  (ph_a_phase[19:15]),
    .ph_b_valid  (ph_b_valid[3]),
    .ph_b_phase  (ph_b_phase[19:15]),
    .ip_a_valid  (ip_a_valid[3]),
    .ip_a_data   (ip_a_data[39:30]),
    .ip_b_valid  (ip_b_valid[3]),
    .ip_b_data   (ip_b_data[39:30]),
    .err_a_valid (err_a_valid),
    .err_a_sign  (err_a_sign),
    .err_b_valid (err_b_valid),
    .err_b_sign  (err_b_sign),
    .eqw_en      (eqw_en),
    .eqw_reader  (eqw_reader),
    .eqw_tap     (eqw_tap),
    .eqw_value   (eqw_value),
    .acc_rd      (acc_rd),
    .acc_tap     (acc_tap),
    .acc_a_data  (acc_a_data[71:54]),
    .acc_b_data  (acc_b_data[71:54]),
    .ib_en       (ib_en),
    .ib_write    (ib_write),
    .ib_reader   (ib_reader),
    .ib_addr     (ib_addr),
    .ib_wdata    (ib_wdata),
    .ib_rdata    (ib_rdata[159:120]),
    .ring_l_in   (ring_r_out[59:40]),
    .ring_l_out  (ring_l_out[79:60]),
    .ring_r_in1  (ring_l_out[99:80]),
    .ring_r_in2  (ring_l_out[119:100]),
    .ring_r_out  (ring_r_out[79:60]),
    .asym_a_gain (8'd0),
    .asym_b_gain (8'd0),
    .asym_a_dc   (6'd0),
    .asym_b_dc   (6'd0),
    .asym_a_term (asym_a_term[15:12]),
    .asym_b_term (asym_b_term[15:12])
  );

  trfe_lane u_lane4 (
    .clk         (clk),
    .rst_n       (rst_n_core),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[9:8]),
    .scan_out    (scan_out[9:8]),
    .cfg_lane_id (3'd4),
    .smp_valid   (smp_valid),
    .smp_a       (smp_a),
    .smp_b       (smp_b),
    .ph_a_valid  (ph_a_valid[4]),
    .ph_a_phase  (ph_a_phase[24:20]),
    .ph_b_valid  (ph_b_valid[4]),
    .ph_b_phase  (ph_b_phase[24:20]),
    .ip_a_valid  (ip_a_valid[4]),
    .ip_a_data   (ip_a_data[49:40]),
    .ip_b_valid  (ip_b_valid[4]),
    .ip_b_data   (ip_b_data[49:40]),
    .err_a_valid (err_a_valid),
    .err_a_sign  (err_a_sign),
    .err_b_valid (err_b_valid),
    .err_b_sign  (err_b_sign),
    .eqw_en      (eqw_en),
    .eqw_reader  (eqw_reader),
    .eqw_tap     (eqw_tap),
    .eqw_value   (eqw_value),
    .acc_rd      (acc_rd),
    .acc_tap     (acc_tap),
    .acc_a_data  (acc_a_data[89:72]),
    .acc_b_data  (acc_b_data[89:72]),
    .ib_en       (ib_en),
    .ib_write    (ib_write),
    .ib_reader   (ib_reader),
    .ib_addr     (ib_addr),
    .ib_wdata    (ib_wdata),
    .ib_rdata    (ib_rdata[199:160]),
    .ring_l_in   (ring_r_out[79:60]),
    .ring_l_out  (ring_l_out[99:80]),
    .ring_r_in1  (ring_l_out[119:100]),
    .ring_r_in2  (ring_l_out[19:0]),
    .ring_r_out  (ring_r_out[99:80]),
    .asym_a_gain (8'd0),
    .asym_b_gain (8'd0),
    .asym_a_dc   (6'd0),
    .asym_b_dc   (6'd0),
    .asym_a_term (asym_a_term[19:16]),
    .asym_b_term (asym_b_term[19:16])
  );

  trfe_lane u_lane5 (
    .clk         (clk),
    .rst_n       (rst_n_core),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[11:10]),
    .scan_out    (scan_out[11:10]),
    .cfg_lane_id (3'd5),
    .smp_valid   (smp_valid),
    .smp_a       (smp_a),
    .smp_b       (smp_b),
    .ph_a_valid  (ph_a_valid[5]),
    .ph_a_phase  (ph_a_phase[29:25]),
    .ph_b_valid  (ph_b_valid[5]),
    .ph_b_phase  (ph_b_phase[29:25]),
    .ip_a_valid  (ip_a_valid[5]),
    .ip_a_data   (ip_a_data[59:50]),
    .ip_b_valid  (ip_b_valid[5]),
    .ip_b_data   (ip_b_data[59:50]),
    .err_a_valid (err_a_valid),
    .err_a_sign  (err_a_sign),
    .err_b_valid (err_b_valid),
    .err_b_sign  (err_b_sign),
    .eqw_en      (eqw_en),
    .eqw_reader  (eqw_reader),
    .eqw_tap     (eqw_tap),
    .eqw_value   (eqw_value),
    .acc_rd      (acc_rd),
    .acc_tap     (acc_tap),
    .acc_a_data  (acc_a_data[107:90]),
    .acc_b_data  (acc_b_data[107:90]),
    .ib_en       (ib_en),
    .ib_write    (ib_write),
    .ib_reader   (ib_reader),
    .ib_addr     (ib_addr),
    .ib_wdata    (ib_wdata),
    .ib_rdata    (ib_rdata[239:200]),
    .ring_l_in   (ring_r_out[99:80]),
    .ring_l_out  (ring_l_out[119:100]),
    .ring_r_in1  (ring_l_out[19:0]),
    .ring_r_in2  (ring_l_out[39:20]),
    .ring_r_out  (ring_r_out[119:100]),
    .asym_a_gain (8'd0),
    .asym_b_gain (8'd0),
    .asym_a_dc   (6'd0),
    .asym_b_dc   (6'd0),
    .asym_a_term (asym_a_term[23:20]),
    .asym_b_term (asym_b_term[23:20])
  );

  // Chains 12 to 15 are the top's own, stitched in the layout, and the
  // asymmetry terms belong to the final drop.
  assign scan_out[15:12] = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_top_pins;
  assign unused_top_pins = ^{scan_in[15:12], asym_a_term, asym_b_term};
  /* verilator lint_on UNUSEDSIGNAL */

  // compaction
  logic [3:0]          slot_a_valid;
  logic [4*Y_BITS-1:0] slot_a_z;
  logic [11:0]         slot_a_lane;
  logic                slot_a_issue;
  logic [3:0]          slot_b_valid;
  logic [4*Y_BITS-1:0] slot_b_z;
  logic [11:0]         slot_b_lane;
  logic                slot_b_issue;

  loop_compact u_compact_a (
    .clk        (clk),
    .reset      (reset),
    .test_mode  (test_mode),
    .ph_valid   (ph_a_valid),
    .ip_valid   (ip_a_valid),
    .ip_data    (ip_a_data),
    .slot_valid (slot_a_valid),
    .slot_z     (slot_a_z),
    .slot_lane  (slot_a_lane),
    .slot_issue (slot_a_issue)
  );

  loop_compact u_compact_b (
    .clk        (clk),
    .reset      (reset),
    .test_mode  (test_mode),
    .ph_valid   (ph_b_valid),
    .ip_valid   (ip_b_valid),
    .ip_data    (ip_b_data),
    .slot_valid (slot_b_valid),
    .slot_z     (slot_b_z),
    .slot_lane  (slot_b_lane),
    .slot_issue (slot_b_issue)
  );

  // slicers
  logic [3:0]          slice_a_valid;
  logic [4*Y_BITS-1:0] slice_a_z;
  logic [11:0]         slice_a_lane;
  logic [11:0]         slice_a_level;
  logic [3:0]          slice_a_sign;
  logic [3:0]          slice_b_valid;
  logic [4*Y_BITS-1:0] slice_b_z;
  logic [11:0]         slice_b_lane;
  logic [11:0]         slice_b_level;
  logic [3:0]          slice_b_sign;

  loop_slicer u_slicer_a (
    .clk         (clk),
    .reset       (reset),
    .test_mode   (test_mode),
    .target      (target_a),
    .slot_issue  (slot_a_issue),
    .slot_valid  (slot_a_valid),
    .slot_z      (slot_a_z),
    .slot_lane   (slot_a_lane),
    .slice_valid (slice_a_valid),
    .slice_z     (slice_a_z),
    .slice_lane  (slice_a_lane),
    .slice_level (slice_a_level),
    .slice_sign  (slice_a_sign)
  );

  loop_slicer u_slicer_b (
    .clk         (clk),
    .reset       (reset),
    .test_mode   (test_mode),
    .target      (target_b),
    .slot_issue  (slot_b_issue),
    .slot_valid  (slot_b_valid),
    .slot_z      (slot_b_z),
    .slot_lane   (slot_b_lane),
    .slice_valid (slice_b_valid),
    .slice_z     (slice_b_z),
    .slice_lane  (slice_b_lane),
    .slice_level (slice_b_level),
    .slice_sign  (slice_b_sign)
  );

  // phase detectors and loop filters
  logic signed [14:0] prop_a;
  logic signed [22:0] integ_step_a;
  logic               ted_a_valid;
  logic signed [14:0] prop_b;
  logic signed [22:0] integ_step_b;
  logic               ted_b_valid;

  loop_ped u_ped_a (
    .clk         (clk),
    .reset       (reset),
    .run         (run[0]),
    .kp          (kp),
    .ki          (ki),
    .slice_valid (slice_a_valid),
    .slice_z     (slice_a_z),
    .slice_level (slice_a_level),
    .prop        (prop_a),
    .integ_step  (integ_step_a),
    .ted_valid   (ted_a_valid)
  );

  loop_ped u_ped_b (
    .clk         (clk),
    .reset       (reset),
    .run         (run[1]),
    .kp          (kp),
    .ki          (ki),
    .slice_valid (slice_b_valid),
    .slice_z     (slice_b_z),
    .slice_level (slice_b_level),
    .prop        (prop_b),
    .integ_step  (integ_step_b),
    .ted_valid   (ted_b_valid)
  );

  loop_filter u_filter_a (
    .clk            (clk),
    .reset          (reset),
    .test_mode      (test_mode),
    .run            (run[0]),
    .ted_valid      (ted_a_valid),
    .prop           (prop_a),
    .integ_step     (integ_step_a),
    .period_nominal (period_nominal_a),
    .period         (period_a),
    .integ          (integ_a)
  );

  loop_filter u_filter_b (
    .clk            (clk),
    .reset          (reset),
    .test_mode      (test_mode),
    .run            (run[1]),
    .ted_valid      (ted_b_valid),
    .prop           (prop_b),
    .integ_step     (integ_step_b),
    .period_nominal (period_nominal_b),
    .period         (period_b),
    .integ          (integ_b)
  );

  // outputs to the detector
  det_out u_det (
    .clk         (clk),
    .reset       (reset),
    .a_valid     (slice_a_valid),
    .a_z         (slice_a_z),
    .b_valid     (slice_b_valid),
    .b_z         (slice_b_z),
    .det_a_valid (det_a_valid),
    .det_a_data  (det_a_data),
    .det_b_valid (det_b_valid),
    .det_b_data  (det_b_data)
  );

  // adaptation and tap copies
  lms_update u_lms (
    .clk              (clk),
    .reset            (reset),
    .test_mode        (test_mode),
    .issue            (issue),
    .lms_period       (lms_period),
    .mu               (mu),
    .main_tap         (main_tap),
    .lms_en           (lms_en),
    .a_valid          (slice_a_valid),
    .a_lane           (slice_a_lane),
    .a_sign           (slice_a_sign),
    .b_valid          (slice_b_valid),
    .b_lane           (slice_b_lane),
    .b_sign           (slice_b_sign),
    .err_a_valid      (err_a_valid),
    .err_a_sign       (err_a_sign),
    .err_b_valid      (err_b_valid),
    .err_b_sign       (err_b_sign),
    .acc_rd           (acc_rd),
    .acc_tap          (acc_tap),
    .acc_a_data       (acc_a_data),
    .acc_b_data       (acc_b_data),
    .tap_write        (tap_write),
    .tap_write_reader (tap_write_reader),
    .tap_write_index  (tap_write_index),
    .tap_write_value  (tap_write_value),
    .taps_a           (taps_a),
    .taps_b           (taps_b),
    .eqw_en           (eqw_en),
    .eqw_reader       (eqw_reader),
    .eqw_tap          (eqw_tap),
    .eqw_value        (eqw_value)
  );

endmodule
