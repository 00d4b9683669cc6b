Release 1.2 of Viviers-TRFE: the change to the top, built into each revision's routed top as an ECO.
Written by eco/export_patch.sh against the base; it also applies after drop.patch; make applies it with patch -p1.

diff --git a/model/test_model.py b/model/test_model.py
index 52f9bee..a4a5dd5 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -113,3 +113,3 @@ class Elaboration(unittest.TestCase):
             self.assertEqual((model.history_beats, model.kept_beats), (history, kept))
-            self.assertEqual(model.apb_read(0x004), (True, 0x54520000 | taps << 8))
+            self.assertEqual(model.apb_read(0x004), (True, 0x54520010 | taps << 8))
 
diff --git a/model/trfe_model.py b/model/trfe_model.py
index eddbc76..9ab6d03 100644
--- a/model/trfe_model.py
+++ b/model/trfe_model.py
@@ -18,2 +18,3 @@ PHASES = 32
 READERS = "AB"
+RELEASE_LEVEL = 1
 
@@ -274,3 +275,3 @@ class TrfeModel:
         if addr == ID:
-            return True, 0x5452 << 16 | self.taps << 8 | self.revision
+            return True, 0x5452 << 16 | self.taps << 8 | RELEASE_LEVEL << 4 | self.revision
         if addr in (PERIOD_A, PERIOD_B):
diff --git a/rtl/apb_if.sv b/rtl/apb_if.sv
index d5a8aee..465baf3 100644
--- a/rtl/apb_if.sv
+++ b/rtl/apb_if.sv
@@ -64,5 +64,8 @@ module apb_if (
 
-  // The raw presetn also blocks a new transfer, which the synchronized reset
-  // would otherwise let through in its first two cycles.
-  assign accept = (state == IDLE) & psel & presetn & ~bus_reset & ~ack_sync & ~reject_sync;
+  // Only the synchronized reset blocks a new transfer. The raw pin would
+  // reach the request flop, the state and the request gate's enable on
+  // separate paths, and a reset edge inside their aperture could leave them
+  // disagreeing, so a transfer that starts in the synchronizer's two cycles
+  // is taken whole instead.
+  assign accept = (state == IDLE) & psel & ~bus_reset & ~ack_sync & ~reject_sync;
   assign answer = (state == WAIT) & (ack_sync | reject_sync);
diff --git a/rtl/trfe_pkg.sv b/rtl/trfe_pkg.sv
index e4f696f..a98f681 100644
--- a/rtl/trfe_pkg.sv
+++ b/rtl/trfe_pkg.sv
@@ -2,2 +2,5 @@ package trfe_pkg;
 
+  // release level of the top's logic
+  localparam int RELEASE_LEVEL = 1;
+
   // sizing
diff --git a/rtl/trfe_regs.sv b/rtl/trfe_regs.sv
index 531bd74..cd3ef06 100644
--- a/rtl/trfe_regs.sv
+++ b/rtl/trfe_regs.sv
@@ -48,3 +48,3 @@ module trfe_regs
 
-  localparam logic [31:0] ID_VALUE = {16'h5452, 8'(EQ_TAPS), 8'(REVISION)};
+  localparam logic [31:0] ID_VALUE = {16'h5452, 8'(EQ_TAPS), 4'(RELEASE_LEVEL), 4'(REVISION)};
   localparam int WORD_BITS = 4 * COEF_BITS;
diff --git a/tb/apb_reset_tb.sv b/tb/apb_reset_tb.sv
new file mode 100644
index 0000000..cc763e3
--- /dev/null
+++ b/tb/apb_reset_tb.sv
@@ -0,0 +1,524 @@
+// Unit testbench of apb_if: APB and core resets around a transfer, against a model of the core side
+module apb_reset_tb;
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  localparam int RESET_CYCLES = 4;
+  localparam int SETTLE_CYCLES = 4;
+  localparam int CORE_RESET_CYCLES = 20;
+  localparam int READ_WAIT = 3;
+  localparam int APB_TIMEOUT = 60;
+  localparam int ERROR_LIMIT = 20;
+  localparam logic [9:0] ERROR_BASE = 10'h3F0;
+
+  // The pclk edges fall 0.23 ns after a clk edge, so the two clocks never
+  // share an edge.
+  localparam realtime PCLK_START = 0.23;
+
+  typedef enum {
+    NO_RESET,
+    RESET_AT_DECISION,
+    RESET_IN_WAIT
+  } reset_point_t;
+
+  // how the elements that sample accept settle at the decision edge
+  typedef enum {
+    NO_SPLIT,
+    REQUEST_GATE_SHUT,
+    GATE_OPEN_NO_REQUEST,
+    REQUEST_RUNT_CLOCK
+  } split_t;
+
+  typedef enum {
+    PENDING,
+    OKAY,
+    SLVERR,
+    ABANDONED
+  } outcome_t;
+
+  typedef struct {
+    string       scenario;
+    bit          write;
+    logic [9:0]  address;
+    logic [31:0] data;
+    outcome_t    outcome;
+    int          taken;
+    bit          acked;
+    bit          rejected;
+  } transfer_t;
+
+  // clocks
+  logic clk = 1'b0;
+  logic pclk = 1'b0;
+
+  initial begin
+    forever #0.5 clk = ~clk;
+  end
+
+  initial begin
+    #(PCLK_START);
+    forever #5.0 pclk = ~pclk;
+  end
+
+  // design
+  logic        presetn = 1'b0;
+  logic        psel = 1'b0;
+  logic        penable = 1'b0;
+  logic        pwrite = 1'bx;
+  logic [11:0] paddr = 'x;
+  logic [31:0] pwdata = 'x;
+  logic [31:0] prdata;
+  logic        pready;
+  logic        pslverr;
+  logic        req;
+  logic [9:0]  req_addr;
+  logic        req_write;
+  logic [31:0] req_wdata;
+  logic        ack = 1'b0;
+  logic        reject = 1'b0;
+  logic [31:0] core_rdata = '0;
+  logic        core_error = 1'b0;
+
+  apb_if u_dut (
+    .pclk       (pclk),
+    .presetn    (presetn),
+    .test_mode  (1'b0),
+    .psel       (psel),
+    .penable    (penable),
+    .pwrite     (pwrite),
+    .paddr      (paddr),
+    .pwdata     (pwdata),
+    .prdata     (prdata),
+    .pready     (pready),
+    .pslverr    (pslverr),
+    .req        (req),
+    .req_addr   (req_addr),
+    .req_write  (req_write),
+    .req_wdata  (req_wdata),
+    .ack        (ack),
+    .reject     (reject),
+    .core_rdata (core_rdata),
+    .core_error (core_error)
+  );
+
+  // error reporting
+  int errors = 0;
+
+  function automatic void fail(string message);
+    errors++;
+    $display("ERROR t=%0.3f ns: %s", $realtime, message);
+    if (errors >= ERROR_LIMIT) begin
+      $display("%0d errors, run stopped", errors);
+      $display("BENCH FAIL");
+      $fatal(1, "apb_reset_tb failed");
+    end
+  endfunction
+
+  // transfers the bus has started
+  transfer_t transfers[$];
+  int        accesses = 0;
+  int        splits = 0;
+  int        probes = 0;
+  logic      split_request;
+  logic      split_gate;
+
+  function automatic string describe(int id);
+    return $sformatf("transfer %0d (%s, %s %03h data %08h)", id, transfers[id].scenario,
+                     transfers[id].write ? "write" : "read", transfers[id].address, transfers[id].data);
+  endfunction
+
+  function automatic int find_transfer(bit write, logic [9:0] address, logic [31:0] data);
+    foreach (transfers[i]) begin
+      if (transfers[i].write == write && transfers[i].address === address
+          && (!write || transfers[i].data === data)) begin
+        return i;
+      end
+    end
+    return -1;
+  endfunction
+
+  function automatic logic [31:0] read_value(logic [9:0] address);
+    return {8'hA5, 4'h0, address, ~address};
+  endfunction
+
+  // Addresses and data are unique per transfer, so a repeated access counts
+  // twice against one transfer and a mixed word matches none.
+  int transfer_count = 0;
+
+  function automatic logic [9:0] next_address();
+    transfer_count++;
+    return 10'((transfer_count * 37 + 5) % 512);
+  endfunction
+
+  function automatic logic [31:0] next_data();
+    return 32'(transfer_count) * 32'h9E37_79B9;
+  endfunction
+
+  // core side
+  logic [1:0] req_stage = '0;
+  logic       req_sync;
+  logic       core_reset = 1'b1;
+  logic       busy = 1'b0;
+  int         wait_count = 0;
+  int         current = -1;
+
+  assign req_sync = req_stage[1];
+
+  always @(posedge clk) begin
+    req_stage <= {req_stage[0], req};
+  end
+
+  always @(posedge clk) begin
+    bit start;
+    bit complete;
+    bit request;
+    int id;
+
+    request = req_sync === 1'b1;
+    start = request && !ack && !reject && !busy && !core_reset;
+    complete = busy && wait_count == 0 && !core_reset;
+
+    if (core_reset) begin
+      busy <= 1'b0;
+      ack <= ack & request;
+      reject <= request & ~ack;
+      if (request && !ack && !reject) begin
+        id = find_transfer(req_write, req_addr, req_wdata);
+        if (id >= 0) begin
+          transfers[id].rejected = 1'b1;
+        end
+      end
+    end
+    else begin
+      // take the access
+      if (start) begin
+        accesses++;
+        id = find_transfer(req_write, req_addr, req_wdata);
+        if (id < 0) begin
+          fail($sformatf("core took %s %03h data %08h, which matches no transfer on the bus",
+                         req_write ? "write" : "read", req_addr, req_wdata));
+        end
+        else begin
+          transfers[id].taken++;
+          if (transfers[id].taken > 1) begin
+            fail($sformatf("core took %s %0d times", describe(id), transfers[id].taken));
+          end
+        end
+        current = id;
+        busy <= 1'b1;
+        wait_count <= req_write ? 0 : READ_WAIT;
+        core_rdata <= read_value(req_addr);
+        core_error <= req_addr >= ERROR_BASE;
+      end
+      else if (busy && !complete) begin
+        wait_count <= wait_count - 1;
+      end
+
+      // answer
+      if (complete) begin
+        busy <= 1'b0;
+        if (request && current >= 0) begin
+          transfers[current].acked = 1'b1;
+        end
+      end
+      ack <= (ack | complete) & request;
+      reject <= reject & request;
+    end
+  end
+
+  // bus monitor
+  always @(posedge pclk) begin
+    if ($isunknown({pready, pslverr})) begin
+      fail($sformatf("pready %b pslverr %b", pready, pslverr));
+    end
+    if (pready === 1'b1 && !(psel === 1'b1 && penable === 1'b1)) begin
+      fail("pready outside an access phase");
+    end
+  end
+
+  // APB master
+  // Inputs change at the falling edge of pclk. The master shares presetn
+  // with the slave, so it drops a transfer at the first falling edge that
+  // finds presetn low.
+  task automatic apb_idle();
+    psel = 1'b0;
+    penable = 1'b0;
+    pwrite = 1'bx;
+    paddr = 'x;
+    pwdata = 'x;
+  endtask
+
+  // The pin steers the decision when accept differs between presetn forced
+  // high and low just before the edge. A metastable settle can then leave
+  // the request flop and the request gate's enable on opposite values, which
+  // we force for that one edge.
+  task automatic reset_at_decision(split_t split);
+    logic accept_high;
+    logic accept_low;
+
+    #4.5;
+    presetn = 1'b0;
+
+    // probe the decision
+    #0.1;
+    force u_dut.presetn = 1'b1;
+    #0.01;
+    accept_high = u_dut.accept;
+    force u_dut.presetn = 1'b0;
+    #0.01;
+    accept_low = u_dut.accept;
+    release u_dut.presetn;
+    probes++;
+
+    if (accept_high !== 1'b1) begin
+      fail($sformatf("accept is %b with presetn high, so the handshake was not idle at the decision edge",
+                     accept_high));
+    end
+    if (accept_high === accept_low) begin
+      $display("t=%0.3f ns: accept is %b with presetn high or low, no split", $realtime, accept_low);
+      return;
+    end
+    $display("t=%0.3f ns: accept is %b with presetn high, %b with presetn low, split %s", $realtime, accept_high,
+             accept_low, split.name());
+    if (split == NO_SPLIT) begin
+      return;
+    end
+    splits++;
+
+    // settle the elements apart
+    split_request = split != GATE_OPEN_NO_REQUEST;
+    split_gate = split == GATE_OPEN_NO_REQUEST;
+    force u_dut.accept = split_request;
+    force u_dut.u_gate_request.u_cell.ENA = split_gate;
+    @(posedge pclk);
+    #0.3;
+    if (split == REQUEST_RUNT_CLOCK) begin
+      force u_dut.req_addr = paddr[11:2];
+      release u_dut.req_addr;
+    end
+    release u_dut.accept;
+    release u_dut.u_gate_request.u_cell.ENA;
+  endtask
+
+  // Starts at a falling edge of pclk and ends at one, with the bus idle.
+  task automatic apb_transfer(string scenario, bit write, logic [9:0] address, logic [31:0] data,
+                              reset_point_t reset_point = NO_RESET, split_t split = NO_SPLIT);
+    int id;
+    int waits;
+    logic [31:0] read_data;
+    logic error;
+
+    id = transfers.size();
+    transfers.push_back('{scenario, write, address, write ? data : 32'hx, PENDING, 0, 1'b0, 1'b0});
+
+    // setup phase
+    psel = 1'b1;
+    penable = 1'b0;
+    pwrite = write;
+    paddr = {address, 2'b00};
+    pwdata = write ? data : 'x;
+    if (reset_point == RESET_AT_DECISION) begin
+      reset_at_decision(split);
+    end
+
+    // access phase
+    @(negedge pclk);
+    if (presetn !== 1'b1) begin
+      transfers[id].outcome = ABANDONED;
+      apb_idle();
+      return;
+    end
+    penable = 1'b1;
+    if (reset_point == RESET_IN_WAIT) begin
+      #2.0;
+      if (req !== 1'b1) begin
+        fail($sformatf("%s: no request when presetn falls in wait", describe(id)));
+      end
+      presetn = 1'b0;
+    end
+
+    waits = 0;
+    while (pready !== 1'b1) begin
+      @(negedge pclk);
+      if (presetn !== 1'b1) begin
+        transfers[id].outcome = ABANDONED;
+        apb_idle();
+        return;
+      end
+      waits++;
+      if (waits > APB_TIMEOUT) begin
+        fail($sformatf("%s: no pready after %0d pclk cycles", describe(id), APB_TIMEOUT));
+        transfers[id].outcome = ABANDONED;
+        apb_idle();
+        return;
+      end
+    end
+    read_data = prdata;
+    error = pslverr;
+    @(negedge pclk);
+    apb_idle();
+
+    // outcome against what the core did
+    transfers[id].outcome = error ? SLVERR : OKAY;
+    if (error === 1'b0) begin
+      if (transfers[id].taken != 1 || !transfers[id].acked || address >= ERROR_BASE) begin
+        fail($sformatf("%s ended OKAY, core took it %0d times, acked %0b", describe(id), transfers[id].taken,
+                       transfers[id].acked));
+      end
+      if (!write && read_data !== read_value(address)) begin
+        fail($sformatf("%s read %08h, core gave %08h", describe(id), read_data, read_value(address)));
+      end
+    end
+    else if (!(transfers[id].acked && address >= ERROR_BASE)
+             && !(transfers[id].rejected && !transfers[id].acked)) begin
+      fail($sformatf("%s ended SLVERR, core took it %0d times, acked %0b, rejected %0b", describe(id),
+                     transfers[id].taken, transfers[id].acked, transfers[id].rejected));
+    end
+  endtask
+
+  task automatic apb_write(string scenario, reset_point_t reset_point = NO_RESET, split_t split = NO_SPLIT);
+    logic [9:0] address;
+    address = next_address();
+    apb_transfer(scenario, 1'b1, address, next_data(), reset_point, split);
+  endtask
+
+  task automatic apb_read(string scenario, reset_point_t reset_point = NO_RESET);
+    apb_transfer(scenario, 1'b0, next_address(), 'x, reset_point);
+  endtask
+
+  task automatic idle(int cycles);
+    repeat (cycles) @(negedge pclk);
+  endtask
+
+  task automatic ordinary(string scenario);
+    apb_write(scenario);
+    apb_read(scenario);
+    apb_write(scenario);
+  endtask
+
+  // APB reset with its release, then an access in the first cycle after it
+  task automatic end_bus_reset(string scenario);
+    idle(RESET_CYCLES);
+    presetn = 1'b1;
+    apb_write({scenario, ", first cycle after presetn"});
+    ordinary(scenario);
+  endtask
+
+  // The previous transfer, a write, is complete and the handshake idle when
+  // presetn falls inside the setup phase of the next write.
+  task automatic bus_reset_at_decision(string scenario, split_t split);
+    apb_write({scenario, ", previous write"});
+    idle(SETTLE_CYCLES);
+    apb_write(scenario, RESET_AT_DECISION, split);
+    end_bus_reset(scenario);
+  endtask
+
+  task automatic core_reset_for(int cycles);
+    @(negedge clk);
+    core_reset = 1'b1;
+    repeat (cycles) @(negedge clk);
+    core_reset = 1'b0;
+  endtask
+
+  initial begin
+    realtime core_reset_end;
+    realtime first_start;
+    int      outcomes[outcome_t];
+
+    // both resets
+    idle(2 * RESET_CYCLES);
+    core_reset = 1'b0;
+    presetn = 1'b1;
+    idle(SETTLE_CYCLES);
+
+    // normal operation, with one refused address
+    ordinary("normal");
+    apb_transfer("normal, error address", 1'b0, ERROR_BASE, 'x);
+    ordinary("normal");
+
+    // APB reset at the decision edge of a write
+    bus_reset_at_decision("presetn at decision edge", NO_SPLIT);
+    bus_reset_at_decision("split: request, gate shut", REQUEST_GATE_SHUT);
+    bus_reset_at_decision("split: gate open, no request", GATE_OPEN_NO_REQUEST);
+    bus_reset_at_decision("split: request, runt clock", REQUEST_RUNT_CLOCK);
+
+    // APB reset while the transfer waits for the core
+    idle(SETTLE_CYCLES);
+    apb_write("presetn in wait, write", RESET_IN_WAIT);
+    end_bus_reset("presetn in wait, write");
+    idle(SETTLE_CYCLES);
+    apb_read("presetn in wait, read", RESET_IN_WAIT);
+    end_bus_reset("presetn in wait, read");
+
+    // core reset before the request arrives
+    fork
+      apb_write("core reset before request");
+      begin
+        @(posedge req);
+        core_reset_for(CORE_RESET_CYCLES);
+      end
+    join
+
+    // core reset between taking a read and its ack
+    fork
+      apb_read("core reset before ack");
+      begin
+        @(posedge busy);
+        core_reset_for(CORE_RESET_CYCLES);
+      end
+    join
+
+    // core reset after the ack of a read
+    fork
+      apb_read("core reset after ack");
+      begin
+        @(posedge ack);
+        core_reset_for(CORE_RESET_CYCLES);
+      end
+    join
+
+    // access in the first pclk cycle after a core reset
+    idle(1);
+    core_reset_for(CORE_RESET_CYCLES);
+    core_reset_end = $realtime;
+    @(negedge pclk);
+    first_start = $realtime;
+    apb_write("first cycle after core reset");
+    $display("first transfer after the core reset started %0.3f ns after it ended", first_start - core_reset_end);
+    ordinary("after core reset");
+    idle(SETTLE_CYCLES);
+
+    // every transfer and what the core took of it
+    outcomes = '{default: 0};
+    foreach (transfers[i]) begin
+      outcomes[transfers[i].outcome]++;
+      if (transfers[i].outcome == PENDING) begin
+        fail($sformatf("%s never ended", describe(i)));
+      end
+      if (transfers[i].outcome == ABANDONED) begin
+        $display("%s: abandoned on the bus, taken %0d times by the core, acked %0b", describe(i),
+                 transfers[i].taken, transfers[i].acked);
+      end
+    end
+    $display("%0d transfers (%0d OKAY, %0d SLVERR, %0d abandoned), %0d core accesses, %0d probes, %0d splits",
+             transfers.size(), outcomes[OKAY], outcomes[SLVERR], outcomes[ABANDONED], accesses, probes, splits);
+
+    if (errors == 0) begin
+      $display("BENCH PASS");
+      $finish;
+    end
+    else begin
+      $display("%0d errors", errors);
+      $display("BENCH FAIL");
+      $fatal(1, "apb_reset_tb failed");
+    end
+  end
+
+  initial begin
+    #100us;
+    $display("time-out");
+    $display("BENCH FAIL");
+    $fatal(1, "apb_reset_tb timed out");
+  end
+
+endmodule
diff --git a/tb/trfe_tb.sv b/tb/trfe_tb.sv
index 2a84f2f..386490a 100644
--- a/tb/trfe_tb.sv
+++ b/tb/trfe_tb.sv
@@ -29,2 +29,6 @@ module trfe_tb;
 
+  // ID_VALUE leaves the release level in bits 7:4 at 0, and this is release
+  // 1.2, whose level is 1.
+  localparam logic [31:0] ID_EXPECTED = ID_VALUE | 32'h0000_0010;
+
   // The pclk period is 10.004 ns, so its edges walk slowly across the clk
@@ -195,3 +199,3 @@ module trfe_tb;
     registers.push_back('{CTRL_ADDR, 32'h0, 32'h0000_000F, 1'b1});
-    registers.push_back('{ID_ADDR, ID_VALUE, 32'hFFFF_FFFF, 1'b0});
+    registers.push_back('{ID_ADDR, ID_EXPECTED, 32'hFFFF_FFFF, 1'b0});
     registers.push_back('{PERIOD_A_ADDR, PERIOD_RESET, 32'h0000_FFFF, 1'b1});
@@ -741,3 +745,3 @@ module trfe_tb;
       join
-      if (result.done && (result.error !== 1'b0 || result.data !== ID_VALUE)) begin
+      if (result.done && (result.error !== 1'b0 || result.data !== ID_EXPECTED)) begin
         fail($sformatf("read of ID before an APB reset ended with pslverr %b prdata %08h", result.error, result.data));
@@ -745,3 +749,3 @@ module trfe_tb;
       repeat (3) @(negedge pclk);
-      apb_read(ID_ADDR, ID_VALUE, 32'hFFFF_FFFF);
+      apb_read(ID_ADDR, ID_EXPECTED, 32'hFFFF_FFFF);
     end
@@ -1059,3 +1063,3 @@ module trfe_tb;
     waits = result.waits;
-    if (!result.done || result.error !== 1'b0 || result.data !== ID_VALUE) begin
+    if (!result.done || result.error !== 1'b0 || result.data !== ID_EXPECTED) begin
       abort($sformatf("reference read of ID failed: pslverr %b prdata %08h", result.error, result.data));
@@ -1149,3 +1153,3 @@ module trfe_tb;
                                      offsets[i]),
-                           write[0], result, ID_VALUE, PERIOD_A_ADDR, 32'h0000_3456 + 32'(i), PERIOD_RESET);
+                           write[0], result, ID_EXPECTED, PERIOD_A_ADDR, 32'h0000_3456 + 32'(i), PERIOD_RESET);
       end
@@ -1165,3 +1169,3 @@ module trfe_tb;
     apb_read(PERIOD_B_ADDR, 32'h0000_4567, 32'hFFFF_FFFF);
-    apb_read(ID_ADDR, ID_VALUE, 32'hFFFF_FFFF);
+    apb_read(ID_ADDR, ID_EXPECTED, 32'hFFFF_FFFF);
   endtask
@@ -1178,3 +1182,3 @@ module trfe_tb;
     test_mode = 1'b1;
-    apb_read(ID_ADDR, ID_VALUE, 32'hFFFF_FFFF);
+    apb_read(ID_ADDR, ID_EXPECTED, 32'hFFFF_FFFF);
     repeat (2) @(negedge pclk);
@@ -1208,3 +1212,3 @@ module trfe_tb;
     check_registers(1'b0);
-    apb_read(ID_ADDR, ID_VALUE, 32'hFFFF_FFFF);
+    apb_read(ID_ADDR, ID_EXPECTED, 32'hFFFF_FFFF);
   endtask
@@ -1268,3 +1272,3 @@ module trfe_tb;
                            32'h0000_1111);
-        apb_read(ID_ADDR, ID_VALUE, 32'hFFFF_FFFF);
+        apb_read(ID_ADDR, ID_EXPECTED, 32'hFFFF_FFFF);
       end
diff --git a/tests/cases/registers/seq.txt b/tests/cases/registers/seq.txt
index 2416703..0443ca3 100644
--- a/tests/cases/registers/seq.txt
+++ b/tests/cases/registers/seq.txt
@@ -3,3 +3,3 @@ power_on 10
 read 000 0 ffffffff
-read 004 54520e00 ffffffff
+read 004 54520e10 ffffffff
 read 008 4000 ffffffff
@@ -100,3 +100,3 @@ read_err a00
 read_err ffc
-read 004 54520e00 ffffffff
+read 004 54520e10 ffffffff
 write 008 4666
