diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -48,6 +48,7 @@
 LITE_STREAM = 0x18
 DROP_RACE = 0x19
 DROP_IRQ = 0x1A
+HANDOVER = 0x1B
 
 HEADER_MAGIC = 0x4B565055
 
@@ -69,7 +70,7 @@
 SHARED_DUMP = 1024
 
 TESTS = ["alu", "mac", "enable", "memory", "move", "axi", "lite",
-         "reset_core", "reset_lite", "reset_both", "workload", "drop"]
+         "reset_core", "reset_lite", "reset_both", "workload", "drop", "handover", "drop_handover"]
 
 # a no-operation that names no cluster, dropped whatever CTRL holds
 DROPPED_OP = encode(cls=ref.NOP, mask=0)
@@ -219,6 +220,19 @@
             self.model.lite_write(ref.REG_IRQ_STATUS, 0x2)
             self.model.issue(DROPPED_OP)
 
+    def handover(self, first, second):
+        """Hand over the first burst's response at the edge that takes the second burst's address."""
+        self.entry(HANDOVER)
+        for burst in (first, second):
+            assert burst.get("length", len(burst.get("data", [0])) - 1) == 0, "handover bursts have one beat"
+            if "data" in burst:
+                self.axi_write(**burst)
+            else:
+                self.axi_read(**burst)
+        # the testbench clears IRQ_STATUS bit 0 while the first response is held
+        self.model.lite_write(ref.REG_IRQ_STATUS, 0x1)
+        self.model.irq_status |= 1
+
     def lite_half(self, kind, address=0, data=0):
         self.entry(LITE_HALF, kind, address, a=data)
 
@@ -1489,11 +1503,54 @@
     s.lite_read(ref.REG_COUNT_OPS, s.model.count_ops)
 
 
+def test_handover(s):
+    s.phase("setup")
+    s.axi_write(0x7100, [s.word128() for _ in range(4)], ident=1)
+    s.wait_idle(0x3F)
+    s.lite_write(ref.REG_ERROR, 0x3F)
+    s.lite_write(ref.REG_IRQ_STATUS, 0x7)
+    s.lite_write(ref.REG_IRQ_ENABLE, 0x1)
+    s.lite_read(ref.REG_IRQ_ENABLE, 0x1)
+    s.irq_level(0)
+    s.axi_read(0x7100, 3, ident=2)
+    s.wait_idle(0x3F)
+    s.lite_read(ref.REG_IRQ_STATUS, 0x1, 0x7)
+    s.irq_level(1)
+
+    s.phase("R handed over with a new AR")
+    s.handover(dict(address=0x7100, ident=3), dict(address=0x7110, ident=4))
+
+    s.phase("R handed over with a new AW")
+    s.handover(dict(address=0x7120, ident=5), dict(address=0x7200, data=[s.word128()], ident=6))
+
+    s.phase("B handed over with a new AR")
+    s.handover(dict(address=0x7210, data=[s.word128()], ident=7), dict(address=0x7200, ident=8))
+
+    s.phase("B handed over with a new AW")
+    s.handover(dict(address=0x7220, data=[s.word128()], ident=9),
+               dict(address=0x7230, data=[s.word128()], ident=10))
+
+    s.phase("written words read back")
+    s.axi_read(0x7200, 3, ident=11)
+    s.wait_idle(0x3F)
+    s.lite_read(ref.REG_ERROR, 0)
+    s.lite_write(ref.REG_IRQ_STATUS, 0x7)
+    s.lite_write(ref.REG_IRQ_ENABLE, 0)
+    s.irq_level(0)
+
+
+# The sign-off command's bench holds twelve runs at most, so its description
+# of the patched sources runs drop and handover as this one script.
+def test_drop_handover(s):
+    test_drop(s)
+    test_handover(s)
+
+
 BUILDERS = {
     "alu": test_alu, "mac": test_mac, "enable": test_enable, "memory": test_memory,
     "move": test_move, "axi": test_axi, "lite": test_lite, "reset_core": test_reset_core,
     "reset_lite": test_reset_lite, "reset_both": test_reset_both, "workload": test_workload,
-    "drop": test_drop,
+    "drop": test_drop, "handover": test_handover, "drop_handover": test_drop_handover,
 }
 
 
diff -ruN a/rtl/kvpu_axi_port.sv b/rtl/kvpu_axi_port.sv
--- a/rtl/kvpu_axi_port.sv
+++ b/rtl/kvpu_axi_port.sv
@@ -762,8 +762,9 @@
       write_beat_taken <= 1'b0;
       decerr_sent <= 1'b0;
     end else begin
-      burst_active <= aw_count != 3'd0 || ar_count != 3'd0 || read_active || write_state != WRITE_IDLE
-                      || order_count != 5'd0 || axi_rvalid || axi_bvalid;
+      // an address taken at the last edge is not in its queue yet
+      burst_active <= aw_push || ar_push || aw_count != 3'd0 || ar_count != 3'd0 || read_active
+                      || write_state != WRITE_IDLE || order_count != 5'd0 || axi_rvalid || axi_bvalid;
       read_beat_sent <= axi_rvalid && axi_rready;
       write_beat_taken <= w_push;
       decerr_sent <= (axi_rvalid && axi_rready && axi_rresp == RESP_DECERR)
diff -ruN a/tb/kvpu_tb.sv b/tb/kvpu_tb.sv
--- a/tb/kvpu_tb.sv
+++ b/tb/kvpu_tb.sv
@@ -31,6 +31,7 @@
   localparam logic [7:0] CMD_LITE_STREAM = 8'h18;
   localparam logic [7:0] CMD_DROP_RACE = 8'h19;
   localparam logic [7:0] CMD_DROP_IRQ = 8'h1A;
+  localparam logic [7:0] CMD_HANDOVER = 8'h1B;
   localparam logic [31:0] HEADER_MAGIC = 32'h4B56_5055;
 
   localparam int SCRIPT_DEPTH = 8192;
@@ -38,6 +39,7 @@
   localparam int HANDSHAKE_LIMIT = 1000;
   localparam int POLL_LIMIT = 1000;
   localparam int REPORT_LIMIT = 30;
+  localparam int IDLE_IRQ_EDGES = 8;
 
   localparam logic [11:0] REG_ID = 12'h000;
   localparam logic [11:0] REG_CTRL = 12'h004;
@@ -1034,6 +1036,227 @@
     end
   endtask
 
+  // STATUS across an AXI4 address taken at the edge that hands over the last response
+
+  // AXI4 channels, in the order of the handshake records
+  localparam int AW = 0;
+  localparam int W = 1;
+  localparam int B = 2;
+  localparam int AR = 3;
+  localparam int R = 4;
+
+  int unsigned handshake_count [5] = '{default: 0};
+  int unsigned handshake_edge [5] = '{default: 0};
+  bit irq_watch = 1'b0;
+  int unsigned irq_rise = 0;
+
+  // Sampled at the falling edge, between the bench's input changes and the
+  // rising edge that takes a transfer, so the records never race the stimulus.
+  always @(negedge clk) begin
+    logic [4:0] fire;
+    fire[AW] = axi_awvalid && axi_awready === 1'b1;
+    fire[W] = axi_wvalid && axi_wready === 1'b1;
+    fire[B] = axi_bvalid === 1'b1 && axi_bready;
+    fire[AR] = axi_arvalid && axi_arready === 1'b1;
+    fire[R] = axi_rvalid === 1'b1 && axi_rready;
+    for (int channel = 0; channel < 5; channel++) begin
+      if (fire[channel]) begin
+        handshake_count[channel]++;
+        handshake_edge[channel] = cycle + 1;
+      end
+    end
+    if (irq_watch && irq_rise == 0 && lite_irq === 1'b1) irq_rise = cycle;
+  end
+
+  // a one-beat burst's address, and for a write its W beat, as the script entry at 'at' gives them
+  task automatic offer_burst(input int at);
+    logic [23:0] argument;
+    argument = argument_of(at);
+    if (script[at][319:312] == CMD_AXI_WRITE) begin
+      axi_awid = argument[16:13];
+      axi_awaddr = script[at][287:256];
+      axi_awlen = argument[7:0];
+      axi_awsize = argument[10:8];
+      axi_awburst = argument[12:11];
+      axi_awvalid = 1'b1;
+      axi_wdata = script[at + 1][255:128];
+      axi_wstrb = script[at + 1][15:0];
+      axi_wlast = 1'b1;
+      axi_wvalid = 1'b1;
+    end else begin
+      axi_arid = argument[16:13];
+      axi_araddr = script[at][287:256];
+      axi_arlen = argument[7:0];
+      axi_arsize = argument[10:8];
+      axi_arburst = argument[12:11];
+      axi_arvalid = 1'b1;
+    end
+  endtask
+
+  // each valid falls once its handshake has been recorded
+  task automatic finish_offer(input int unsigned aw_before, input int unsigned w_before,
+                              input int unsigned ar_before, input string where);
+    int guard;
+    guard = 0;
+    forever begin
+      if (handshake_count[AW] != aw_before) axi_awvalid = 1'b0;
+      if (handshake_count[W] != w_before) begin
+        axi_wvalid = 1'b0;
+        axi_wlast = 1'b0;
+      end
+      if (handshake_count[AR] != ar_before) axi_arvalid = 1'b0;
+      if (!(axi_awvalid || axi_wvalid || axi_arvalid)) break;
+      tick();
+      if (++guard > HANDSHAKE_LIMIT) begin
+        give_up($sformatf("%s: address or W beat not accepted", where));
+        return;
+      end
+    end
+  endtask
+
+  task automatic await_response(input bit writing, input string where);
+    int guard;
+    guard = 0;
+    while ((writing ? axi_bvalid : axi_rvalid) !== 1'b1) begin
+      tick();
+      if (++guard > HANDSHAKE_LIMIT) begin
+        give_up($sformatf("%s: no %s response", where, writing ? "B" : "R"));
+        return;
+      end
+    end
+  endtask
+
+  // the response held on R or B, against the expectation in the script entry at 'at'
+  task automatic check_response(input int at, input string where);
+    logic [319:0] expect_entry;
+    logic [23:0] argument;
+    argument = argument_of(at);
+    expect_entry = script[at + 1];
+    if (script[at][319:312] == CMD_AXI_WRITE) begin
+      check(axi_bid === argument[16:13] && axi_bresp === argument[20:19],
+            $sformatf("%s: BID %h BRESP %b, expected %h %b", where, axi_bid, axi_bresp, argument[16:13],
+                      argument[20:19]));
+    end else begin
+      check(axi_rid === argument[16:13] && axi_rresp === expect_entry[289:288] && axi_rlast === 1'b1,
+            $sformatf("%s: RID %h RRESP %b RLAST %b", where, axi_rid, axi_rresp, axi_rlast));
+      check((axi_rdata & expect_entry[127:0]) === (expect_entry[255:128] & expect_entry[127:0]),
+            $sformatf("%s: read got %h expected %h", where, axi_rdata, expect_entry[255:128]));
+    end
+  endtask
+
+  // The first burst's response is held until IRQ_STATUS bit 0 has been
+  // cleared, then handed over at the edge that takes the second burst's
+  // address. IRQ_STATUS bit 0 and lite_irq must stay low while the second
+  // burst is in the port, and the idle interrupt must follow its response.
+  task automatic handover(input int at);
+    int first;
+    int second;
+    bit first_write;
+    bit second_write;
+    int response;
+    int address;
+    int last_response;
+    string name;
+    string where;
+    int unsigned checks_before;
+    int unsigned failures_before;
+    int unsigned counted [5];
+    int unsigned handed;
+    int unsigned answered;
+    int guard;
+    logic [31:0] data;
+    logic [1:0] resp;
+    first = at + 1;
+    second = at + 3;
+    first_write = script[first][319:312] == CMD_AXI_WRITE;
+    second_write = script[second][319:312] == CMD_AXI_WRITE;
+    response = first_write ? B : R;
+    address = second_write ? AW : AR;
+    last_response = second_write ? B : R;
+    name = {first_write ? "b" : "r", "_", second_write ? "aw" : "ar"};
+    where = {"handover ", name};
+    checks_before = checks;
+    failures_before = failures;
+    lite_expect(REG_STATUS, 32'h0, 32'h3F, {where, ": before the first burst"});
+
+    // first burst, its response held
+    axi_rready = 1'b0;
+    axi_bready = 1'b0;
+    counted = handshake_count;
+    offer_burst(first);
+    finish_offer(counted[AW], counted[W], counted[AR], where);
+    await_response(first_write, where);
+    lite_write(REG_IRQ_STATUS, 32'h1, 4'hF, resp);
+    check(resp === 2'b00, {where, ": IRQ_STATUS write response"});
+    repeat (3) lite_tick();
+    check(lite_irq === 1'b0, $sformatf("%s: lite_irq %b after IRQ_STATUS bit 0 was cleared", where, lite_irq));
+
+    // the response and the second address at one edge
+    guard = 0;
+    while ((first_write ? axi_bvalid : axi_rvalid) !== 1'b1
+           || (second_write ? axi_awready : axi_arready) !== 1'b1) begin
+      tick();
+      if (++guard > HANDSHAKE_LIMIT) begin
+        give_up($sformatf("%s: %s never ready while the response was held", where, second_write ? "AW" : "AR"));
+        return;
+      end
+    end
+    check_response(first, {where, ": first burst"});
+    counted = handshake_count;
+    if (first_write) axi_bready = 1'b1;
+    else axi_rready = 1'b1;
+    offer_burst(second);
+    tick();
+    handed = cycle;
+    axi_bready = 1'b0;
+    axi_rready = 1'b0;
+    irq_rise = 0;
+    irq_watch = 1'b1;
+    check(handshake_count[response] == counted[response] + 1 && handshake_edge[response] == handed
+          && handshake_count[address] == counted[address] + 1 && handshake_edge[address] == handed,
+          $sformatf("%s: response and address not both taken at edge %0d (response %0d at %0d, address %0d at %0d)",
+                    where, handed, handshake_count[response] - counted[response], handshake_edge[response],
+                    handshake_count[address] - counted[address], handshake_edge[address]));
+    finish_offer(counted[AW], counted[W], counted[AR], where);
+
+    // second burst in the port, its response held for two register reads
+    await_response(second_write, where);
+    lite_read(REG_IRQ_STATUS, data, resp);
+    check(resp === 2'b00 && data[0] === 1'b0,
+          $sformatf("%s: IRQ_STATUS read 0x%08h before the second response", where, data));
+    lite_read(REG_STATUS, data, resp);
+    check(resp === 2'b00 && data[5] === 1'b1,
+          $sformatf("%s: STATUS read 0x%08h with the second response pending", where, data));
+    check_response(second, {where, ": second burst"});
+    counted = handshake_count;
+    if (second_write) axi_bready = 1'b1;
+    else axi_rready = 1'b1;
+    tick();
+    answered = cycle;
+    axi_bready = 1'b0;
+    axi_rready = 1'b0;
+    check(handshake_count[last_response] == counted[last_response] + 1 && handshake_edge[last_response] == answered,
+          $sformatf("%s: second response not taken at edge %0d", where, answered));
+    check(irq_rise == 0,
+          $sformatf("%s: lite_irq rose at edge %0d, %0d edges after the hand-over at edge %0d, %s", where, irq_rise,
+                    irq_rise - handed, handed, "before the second response"));
+
+    // The idle interrupt must follow the second response. The wait has a
+    // fixed length, so the stimulus never depends on lite_irq and the port
+    // traces of two designs stay in step.
+    repeat (2 * IDLE_IRQ_EDGES) tick();
+    irq_watch = 1'b0;
+    check(irq_rise != 0 && irq_rise <= answered + IDLE_IRQ_EDGES,
+          $sformatf("%s: no idle interrupt within %0d edges of the second response at edge %0d", where,
+                    IDLE_IRQ_EDGES, answered));
+    lite_read(REG_IRQ_STATUS, data, resp);
+    check(resp === 2'b00 && data[0] === 1'b1,
+          $sformatf("%s: IRQ_STATUS read 0x%08h after the second response", where, data));
+    $display("%s: response and address at edge %0d, second response at edge %0d, lite_irq high from edge %0d", where,
+             handed, answered, irq_rise);
+    $display("SUMMARY %s: %0d checks, %0d failed", where, checks - checks_before, failures - failures_before);
+  endtask
+
   // a lite transaction left in flight for rst_lite_n to drop
   task automatic lite_half(input int kind, input logic [11:0] address, input logic [31:0] data);
     int guard;
@@ -1805,6 +2028,11 @@
           drop_irq(int'(argument[7:0]));
           pc++;
         end
+        CMD_HANDOVER: begin
+          wait (reads_busy == 0 && writes_busy == 0 && op_backlog.size() == 0 && !op_sender_busy);
+          handover(pc);
+          pc += 5;
+        end
         CMD_LITE_QUIET: begin
           lite_quiet(int'(address));
           pc++;
