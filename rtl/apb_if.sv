// APB3 slave in the pclk domain. Each transfer is handed to the core as a
// request level with the address and data held beside it, and ends when the
// synchronized ack or refusal comes back, so every transfer has wait states.
// A new request waits until the core has dropped its answer to the last one.
module apb_if (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        test_mode,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        req,
  output logic [9:0]  req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic        reject,
  input  logic [31:0] core_rdata,
  input  logic        core_error
);

  logic presetn_sync;
  logic bus_reset;
  logic ack_sync;
  logic reject_sync;

  reset_sync u_reset (
    .clk       (pclk),
    .test_mode (test_mode),
    .rst_n_in  (presetn),
    .rst_n_out (presetn_sync)
  );

  assign bus_reset = ~presetn_sync;

  sync_bit u_sync_ack (
    .clk (pclk),
    .d   (ack),
    .q   (ack_sync)
  );

  sync_bit u_sync_reject (
    .clk (pclk),
    .d   (reject),
    .q   (reject_sync)
  );

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    DONE
  } state_t;

  state_t state;
  logic   accept;
  logic   answer;
  logic   pready_q;
  logic   pslverr_q;

  // The raw presetn also blocks a new transfer, which the synchronized reset
  // would otherwise let through in its first two cycles.
  assign accept = (state == IDLE) & psel & presetn & ~bus_reset & ~ack_sync & ~reject_sync;
  assign answer = (state == WAIT) & (ack_sync | reject_sync);

  always_ff @(posedge pclk) begin
    if (bus_reset) begin
      state <= IDLE;
      req <= 1'b0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            req <= 1'b1;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (answer) begin
            req <= 1'b0;
            pready_q <= 1'b1;
            pslverr_q <= ack_sync ? core_error : 1'b1;
            state <= DONE;
          end
        end
        default: begin
          pready_q <= 1'b0;
          pslverr_q <= 1'b0;
          state <= IDLE;
        end
      endcase
    end
  end

  // The held request keeps no reset, so that it never changes under a
  // request that the core is still taking.
  logic request_clk;

  clock_gate u_gate_request (
    .clk       (pclk),
    .enable    (accept),
    .reset     (1'b0),
    .test_mode (test_mode),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    req_addr <= paddr[11:2];
    req_write <= pwrite;
    req_wdata <= pwdata;
  end

  // read data, taken while the core holds it
  logic read_clk;

  clock_gate u_gate_read (
    .clk       (pclk),
    .enable    (answer & ack_sync & ~req_write),
    .reset     (bus_reset),
    .test_mode (test_mode),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (bus_reset) begin
      prdata <= '0;
    end else begin
      prdata <= core_rdata;
    end
  end

  // no response reaches the bus while presetn is low
  assign pready = pready_q & presetn;
  assign pslverr = pslverr_q & presetn;

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_bus_bits;
  assign unused_bus_bits = ^{penable, paddr[1:0]};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
