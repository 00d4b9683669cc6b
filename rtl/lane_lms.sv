// Sign-error LMS accumulators of both readers. Every valid beat writes the
// lane's own raw samples into one slot of the history RAM, and every issue
// reads its beat back ten cycles later, so the slot lands beside that beat's
// error signs. The last KEPT_BEATS read-back beats are kept, and tap i of lane
// k adds its sample of beat m'-(k+i)/6 against the error of position (k+i)%6.
module lane_lms
  import trfe_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      test_mode,
  input  logic [2:0]                lane_id,
  input  logic                      beat_valid,
  input  logic                      issue,
  input  logic [SAMPLE_BITS-1:0]    own_a,
  input  logic [SAMPLE_BITS-1:0]    own_b,
  input  logic [5:0]                err_a_valid,
  input  logic [5:0]                err_a_sign,
  input  logic [5:0]                err_b_valid,
  input  logic [5:0]                err_b_sign,
  input  logic                      acc_rd,
  input  logic [TAP_INDEX_BITS-1:0] acc_tap,
  output logic [ACC_BITS-1:0]       acc_a_data,
  output logic [ACC_BITS-1:0]       acc_b_data,
  output logic                      hist_write,
  output logic [4:0]                hist_write_address,
  output logic [45:0]               hist_write_data,
  output logic [45:0]               hist_write_mask,
  output logic                      hist_read,
  output logic [4:0]                hist_read_address,
  input  logic [38:0]               hist_read_data
);

  localparam int SLOT_BITS = 2 * SAMPLE_BITS + 1;
  localparam int WRITTEN = SLOT_BITS - 1;
  localparam int TERM_BITS = SAMPLE_BITS + 1;

  // issue to read request, A+1 to A+10
  localparam int READ_DELAY = 9;

  // history write request
  logic [4:0]           write_word;
  logic [1:0]           write_slot;
  logic [1:0]           write_slot_q;
  logic [SLOT_BITS-1:0] write_entry_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_word <= '0;
      write_slot <= '0;
      hist_write <= 1'b0;
      hist_write_address <= '0;
      write_slot_q <= '0;
      write_entry_q <= '0;
    end else begin
      hist_write <= beat_valid;
      if (beat_valid) begin
        hist_write_address <= write_word;
        write_slot_q <= write_slot;
        write_entry_q <= {1'b1, own_b, own_a};
        if (write_slot == 2'd2) begin
          write_slot <= 2'd0;
          write_word <= write_word + 5'd1;
        end else begin
          write_slot <= write_slot + 2'd1;
        end
      end
    end
  end

  assign hist_write_data = {7'd0, write_entry_q, write_entry_q, write_entry_q};
  assign hist_write_mask = {7'd0, {SLOT_BITS{write_slot_q == 2'd2}}, {SLOT_BITS{write_slot_q == 2'd1}}, {SLOT_BITS{write_slot_q == 2'd0}}};

  // history read request
  logic [READ_DELAY-1:0] issue_delay;
  logic [4:0]            read_word;
  logic [1:0]            read_slot;
  logic [1:0]            read_slot_q;
  logic                  read_pending;
  logic [1:0]            pending_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_delay <= '0;
      read_word <= '0;
      read_slot <= '0;
      hist_read <= 1'b0;
      hist_read_address <= '0;
      read_slot_q <= '0;
      read_pending <= 1'b0;
      pending_slot <= '0;
    end else begin
      issue_delay <= {issue_delay[READ_DELAY-2:0], issue};
      hist_read <= issue_delay[READ_DELAY-1];
      if (issue_delay[READ_DELAY-1]) begin
        hist_read_address <= read_word;
        read_slot_q <= read_slot;
        if (read_slot == 2'd2) begin
          read_slot <= 2'd0;
          read_word <= read_word + 5'd1;
        end else begin
          read_slot <= read_slot + 2'd1;
        end
      end
      read_pending <= hist_read;
      pending_slot <= read_slot_q;
    end
  end

  // read-back beats, index d holds beat m'-d
  logic                 readback_clk;
  logic [SLOT_BITS-1:0] slot_data;
  logic [SLOT_BITS-1:0] readback [KEPT_BEATS+1];

  always_comb begin
    case (pending_slot)
      2'd0: slot_data = hist_read_data[SLOT_BITS-1:0];
      2'd1: slot_data = hist_read_data[2*SLOT_BITS-1:SLOT_BITS];
      2'd2: slot_data = hist_read_data[3*SLOT_BITS-1:2*SLOT_BITS];
      default: slot_data = '0;
    endcase
  end

  clock_gate u_gate_readback (
    .clk       (clk),
    .enable    (read_pending),
    .reset     (reset),
    .test_mode (test_mode),
    .gated_clk (readback_clk)
  );

  always_ff @(posedge readback_clk) begin
    if (reset) begin
      for (int d = 0; d <= KEPT_BEATS; d++) begin
        readback[d] <= '0;
      end
    end else begin
      readback[0] <= slot_data;
      for (int d = 1; d <= KEPT_BEATS; d++) begin
        readback[d] <= readback[d-1];
      end
    end
  end

  // error and accumulator request registers
  logic [5:0]                err_a_valid_q;
  logic [5:0]                err_a_sign_q;
  logic [5:0]                err_b_valid_q;
  logic [5:0]                err_b_sign_q;
  logic                      acc_rd_q;
  logic [TAP_INDEX_BITS-1:0] acc_tap_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      err_a_valid_q <= '0;
      err_a_sign_q <= '0;
      err_b_valid_q <= '0;
      err_b_sign_q <= '0;
      acc_rd_q <= 1'b0;
      acc_tap_q <= '0;
    end else begin
      err_a_valid_q <= err_a_valid;
      err_a_sign_q <= err_a_sign;
      err_b_valid_q <= err_b_valid;
      err_b_sign_q <= err_b_sign;
      acc_rd_q <= acc_rd;
      acc_tap_q <= acc_tap;
    end
  end

  // terms: position (k+i)%6, beat (k+i)/6 back
  logic                        term_a_valid [EQ_TAPS];
  logic                        term_b_valid [EQ_TAPS];
  logic signed [TERM_BITS-1:0] term_a [EQ_TAPS];
  logic signed [TERM_BITS-1:0] term_b [EQ_TAPS];

  always_comb begin
    for (int i = 0; i < EQ_TAPS; i++) begin
      logic signed [TERM_BITS-1:0] sample_a;
      logic signed [TERM_BITS-1:0] sample_b;
      logic                        negate_a;
      logic                        negate_b;

      term_a_valid[i] = 1'b0;
      term_b_valid[i] = 1'b0;
      sample_a = '0;
      sample_b = '0;
      negate_a = 1'b0;
      negate_b = 1'b0;
      for (int k = 0; k < LANES; k++) begin
        if (lane_id == 3'(k)) begin
          term_a_valid[i] = err_a_valid_q[(k+i) % LANES] & readback[(k+i) / LANES][WRITTEN];
          term_b_valid[i] = err_b_valid_q[(k+i) % LANES] & readback[(k+i) / LANES][WRITTEN];
          negate_a = err_a_sign_q[(k+i) % LANES];
          negate_b = err_b_sign_q[(k+i) % LANES];
          sample_a = TERM_BITS'($signed(readback[(k+i) / LANES][SAMPLE_BITS-1:0]));
          sample_b = TERM_BITS'($signed(readback[(k+i) / LANES][2*SAMPLE_BITS-1:SAMPLE_BITS]));
        end
      end
      term_a[i] = negate_a ? -sample_a : sample_a;
      term_b[i] = negate_b ? -sample_b : sample_b;
    end
  end

  // accumulators
  localparam logic signed [ACC_BITS-1:0] ACC_MAX = {1'b0, {(ACC_BITS-1){1'b1}}};
  localparam logic signed [ACC_BITS-1:0] ACC_MIN = {1'b1, {(ACC_BITS-1){1'b0}}};

  function automatic logic signed [ACC_BITS-1:0] saturating_add(logic signed [ACC_BITS-1:0] value, logic signed [TERM_BITS-1:0] term);
    logic signed [ACC_BITS:0] sum;
    sum = (ACC_BITS+1)'(value) + (ACC_BITS+1)'(term);
    if (sum[ACC_BITS] != sum[ACC_BITS-1]) begin
      return sum[ACC_BITS] ? ACC_MIN : ACC_MAX;
    end
    return sum[ACC_BITS-1:0];
  endfunction

  logic                       acc_a_clk;
  logic                       acc_b_clk;
  logic signed [ACC_BITS-1:0] acc_a [EQ_TAPS];
  logic signed [ACC_BITS-1:0] acc_b [EQ_TAPS];

  clock_gate u_gate_acc_a (
    .clk       (clk),
    .enable    ((|err_a_valid_q) | acc_rd_q),
    .reset     (reset),
    .test_mode (test_mode),
    .gated_clk (acc_a_clk)
  );

  clock_gate u_gate_acc_b (
    .clk       (clk),
    .enable    ((|err_b_valid_q) | acc_rd_q),
    .reset     (reset),
    .test_mode (test_mode),
    .gated_clk (acc_b_clk)
  );

  // a read restarts the accumulator from this cycle's term
  always_ff @(posedge acc_a_clk) begin
    if (reset) begin
      for (int i = 0; i < EQ_TAPS; i++) begin
        acc_a[i] <= '0;
      end
    end else begin
      for (int i = 0; i < EQ_TAPS; i++) begin
        if (acc_rd_q && acc_tap_q == TAP_INDEX_BITS'(i)) begin
          acc_a[i] <= term_a_valid[i] ? ACC_BITS'(term_a[i]) : '0;
        end else if (term_a_valid[i]) begin
          acc_a[i] <= saturating_add(acc_a[i], term_a[i]);
        end
      end
    end
  end

  always_ff @(posedge acc_b_clk) begin
    if (reset) begin
      for (int i = 0; i < EQ_TAPS; i++) begin
        acc_b[i] <= '0;
      end
    end else begin
      for (int i = 0; i < EQ_TAPS; i++) begin
        if (acc_rd_q && acc_tap_q == TAP_INDEX_BITS'(i)) begin
          acc_b[i] <= term_b_valid[i] ? ACC_BITS'(term_b[i]) : '0;
        end else if (term_b_valid[i]) begin
          acc_b[i] <= saturating_add(acc_b[i], term_b[i]);
        end
      end
    end
  end

  // read data registers
  logic [ACC_BITS-1:0] selected_a;
  logic [ACC_BITS-1:0] selected_b;

  always_comb begin
    selected_a = '0;
    selected_b = '0;
    for (int i = 0; i < EQ_TAPS; i++) begin
      if (acc_tap_q == TAP_INDEX_BITS'(i)) begin
        selected_a = acc_a[i];
        selected_b = acc_b[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      acc_a_data <= '0;
      acc_b_data <= '0;
    end else if (acc_rd_q) begin
      acc_a_data <= selected_a;
      acc_b_data <= selected_b;
    end
  end

endmodule
