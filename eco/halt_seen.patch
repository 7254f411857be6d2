# ---------------------------------------------------------------------------
# halt_seen.patch: STATUS.HALT_SEEN on the release 1.2 sources
# ---------------------------------------------------------------------------
diff --git a/model/nfa_model.sv b/model/nfa_model.sv
index 8c1671e..37388d7 100644
--- a/model/nfa_model.sv
+++ b/model/nfa_model.sv
@@ -23,6 +23,9 @@ package nfa_model_pkg;
 
   typedef logic [STATES-1:0] state_vector_t;
 
+  // a status flag as the bench can know it
+  typedef enum {FLAG_CLEAR, FLAG_SET, FLAG_EITHER} flag_t;
+
   typedef struct packed {
     logic [2:0]  tile;
     logic [8:0]  state;
@@ -78,6 +81,10 @@ package nfa_model_pkg;
     // events of the last byte, per tile in output order
     match_event_t  byte_events [TILES][$];
 
+    // STATUS.HALT_SEEN, either value where a halt or a lost read may have
+    // changed it
+    flag_t         halt_seen;
+
     // class bit of every state for every byte value, rebuilt after a change
     protected state_vector_t class_bits [TILES][256];
     protected bit            class_bits_valid [TILES];
@@ -121,6 +128,7 @@ package nfa_model_pkg;
           count[t][u] = '0;
         byte_events[t].delete();
       end
+      halt_seen = FLAG_CLEAR;
     endfunction
 
     // -----------------------------------------------------------------------
@@ -203,6 +211,30 @@ package nfa_model_pkg;
       class_bits_valid[tile] = 1'b1;
     endfunction
 
+    // -----------------------------------------------------------------------
+    // Halt flag
+    // -----------------------------------------------------------------------
+    // a cycle in which the halt may be asserted
+    function void halt_possible();
+      if (halt_seen == FLAG_CLEAR)
+        halt_seen = FLAG_EITHER;
+    endfunction
+
+    // A served STATUS read clears the flag, and a halt in the serving cycle,
+    // which the read returns as STATUS.HALT, sets it again.
+    function void status_served(bit halt, bit halt_since);
+      if (halt)
+        halt_seen = FLAG_SET;
+      else
+        halt_seen = halt_since ? FLAG_EITHER : FLAG_CLEAR;
+    endfunction
+
+    // a STATUS read that the core side may or may not have served
+    function void status_lost();
+      if (halt_seen == FLAG_SET)
+        halt_seen = FLAG_EITHER;
+    endfunction
+
     // -----------------------------------------------------------------------
     // One byte through every tile
     // -----------------------------------------------------------------------
diff --git a/rtl/top/core_registers.sv b/rtl/top/core_registers.sv
index 40bc949..075ec31 100644
--- a/rtl/top/core_registers.sv
+++ b/rtl/top/core_registers.sv
@@ -156,8 +156,9 @@ module core_registers (
   // its own register and the spine register, and one more brings it here.
   logic [31:0] status_word;
   logic [31:0] window_rdata;
+  logic        halt_seen;
 
-  assign status_word = {16'd0, bist_fail, 3'd0, halt, bist_done, bist_running, busy, enable};
+  assign status_word = {16'd0, bist_fail, 2'd0, halt_seen, halt, bist_done, bist_running, busy, enable};
 
   // one-hot read selects, registered so that the wide mux starts at a flop
   logic [7:0] class_read;
@@ -247,6 +248,22 @@ module core_registers (
     end
   end
 
+  // Sticky halt flag, returned and cleared by the cycle that serves a
+  // STATUS read. A halt in that cycle sets it again, so none is lost. The
+  // APB side answers STATUS writes itself, and the read term ties the
+  // clear to the access that returns the flag.
+  logic status_served;
+
+  assign status_served = (state == CHECK) & is_status & ~access_write;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      halt_seen <= 1'b0;
+    end else begin
+      halt_seen <= halt | halt_seen & ~status_served;
+    end
+  end
+
   // The stream converter stops issuing bytes while the SRAMs or the tile
   // configuration are in use, since a packet may still be open.
   assign pause = (state == WAIT) | bist_running;
diff --git a/tb/nfa_engine_tb.sv b/tb/nfa_engine_tb.sv
index 6edcfdf..fb71f7c 100644
--- a/tb/nfa_engine_tb.sv
+++ b/tb/nfa_engine_tb.sv
@@ -225,6 +225,12 @@ module nfa_engine_tb;
   bit           disable_barrier;
   int           packets_started;
 
+  // halt flag: cycles in which a halt may be asserted, STATUS reads
+  int           halt_window;
+  longint       halt_cycles;
+  int           status_reads;
+  int           status_judged;
+
   // =========================================================================
   // Reset observation
   // =========================================================================
@@ -271,9 +277,47 @@ module nfa_engine_tb;
     next_sop             = 1'b1;
     beat_opens_packet    = 1'b1;
     converter_free_cycle = 0;
+    halt_window          = 0;
     model.reset();
   end
 
+  // =========================================================================
+  // Halt flag
+  // =========================================================================
+  // The halt needs a snapshot waiting in a tile or a nearly full match
+  // queue, so it can be asserted only while events are expected and for a
+  // few cycles after, until the registered halt has fallen.
+  localparam int HALT_TAIL_CYCLES = 4;
+
+  always @(posedge clk) begin : halt_watch
+    if (pending_events > 0)
+      halt_window = HALT_TAIL_CYCLES;
+    else if (halt_window > 0)
+      halt_window--;
+    if (halt_window > 0) begin
+      halt_cycles++;
+      model.halt_possible();
+    end
+  end
+
+  // Every STATUS read is judged against the model where the model knows
+  // the flag. halt_since tells whether a halt may have come during the read.
+  function automatic void check_halt_seen(bit error, bit aborted, logic [31:0] data, bit halt_since);
+    bit expected_value;
+    status_reads++;
+    if (aborted || error) begin
+      model.status_lost();
+      return;
+    end
+    if (model.halt_seen != FLAG_EITHER) begin
+      status_judged++;
+      expected_value = model.halt_seen == FLAG_SET;
+      if (data[STATUS_HALT_SEEN] !== expected_value)
+        fail($sformatf("STATUS %h: HALT_SEEN %b, expected %0d", data, data[STATUS_HALT_SEEN], expected_value));
+    end
+    model.status_served(data[STATUS_HALT] === 1'b1, halt_since);
+  endfunction
+
   // =========================================================================
   // Stream source
   // =========================================================================
@@ -605,11 +649,13 @@ module nfa_engine_tb;
 
   task automatic apb_transfer(bit write, logic [19:0] address, logic [31:0] data,
                               output apb_result_t result);
+    longint halt_cycles_before;
     result = '{default: '0};
     wait (!apb_busy);
     apb_busy = 1'b1;
     @(posedge pclk);
-    result.start_time = $realtime;
+    result.start_time  = $realtime;
+    halt_cycles_before = halt_cycles;
     apb_psel    <= 1'b1;
     apb_penable <= 1'b0;
     apb_pwrite  <= write;
@@ -638,6 +684,8 @@ module nfa_engine_tb;
     result.end_time = $realtime;
     apb_psel    <= 1'b0;
     apb_penable <= 1'b0;
+    if (!write && address == ADDR_STATUS)
+      check_halt_seen(result.error, result.aborted, result.data, halt_cycles != halt_cycles_before);
     apb_busy = 1'b0;
   endtask
 
@@ -1267,6 +1315,143 @@ module nfa_engine_tb;
                    byte_serial, events_received, halts_seen));
     if (halts_seen == 0)
       fail("STATUS.HALT never seen under alternating backpressure");
+    run_halt_seen();
+  endtask
+
+  // -------------------------------------------------------------------------
+  // STATUS.HALT_SEEN
+  // -------------------------------------------------------------------------
+  // Tile 2 accepts every byte, so a packet of z with the host stopped fills
+  // the match queue, and the halt holds until the host takes events again.
+  localparam int FILL_BYTES    = 16;
+  localparam int RELEASE_WAIT  = 12;
+  localparam int LEAD_FIRST    = 20;
+
+  task automatic send_fill();
+    byte_string_t packet;
+    repeat (FILL_BYTES)
+      packet.push_back("z");
+    sink_mode = SINK_STOPPED;
+    send_packet(packet, 1'b0);
+  endtask
+
+  // The last read sees STATUS.HALT, so the model holds the flag as set.
+  task automatic fill_to_halt(string what);
+    send_fill();
+    wait_status(STATUS_HALT, 1'b1, 20, what);
+  endtask
+
+  task automatic expect_halt_seen(bit value, string what);
+    logic [31:0] status;
+    read_status(status);
+    if (status[STATUS_HALT_SEEN] !== value)
+      fail($sformatf("STATUS.HALT_SEEN reads %b %s, expected %0d", status[STATUS_HALT_SEEN], what, value));
+  endtask
+
+  task automatic run_halt_seen();
+    logic [31:0] data;
+    apb_result_t result;
+    bit          found;
+    int          kept;
+
+    sink_mode = SINK_READY;
+    pclk_fast();
+    read_status(data);
+    expect_halt_seen(1'b0, "with no halt since the last read");
+
+    // a halt between two reads
+    send_fill();
+    wait_cycles(80);
+    sink_mode = SINK_READY;
+    drain();
+    expect_halt_seen(1'b1, "after a halt between two reads");
+    expect_halt_seen(1'b0, "after the read that returned the halt");
+
+    // The read starts one cycle earlier each time against the host's
+    // release, until the halt still holds in the cycle that serves it. The
+    // read clears the flag there and the halt sets it again.
+    found = 1'b0;
+    for (int lead = LEAD_FIRST; lead >= 0 && !found; lead--) begin
+      fill_to_halt("halt before the clearing read");
+      @(posedge pclk);
+      fork
+        begin
+          wait_cycles(lead);
+          apb_transfer(1'b0, ADDR_STATUS, '0, result);
+        end
+        begin
+          wait_cycles(RELEASE_WAIT);
+          @(negedge clk);
+          sink_mode = SINK_READY;
+        end
+      join
+      drain();
+      if (result.data[STATUS_HALT]) begin
+        found = 1'b1;
+        note($sformatf("halt in the clearing cycle at a lead of %0d cycles", lead));
+        if (lead == LEAD_FIRST)
+          fail("halt still asserted at the first read after the host's release");
+        expect_halt_seen(1'b1, $sformatf("after a halt in the clearing cycle (lead %0d)", lead));
+      end
+      expect_halt_seen(1'b0, $sformatf("after the halt has ended (lead %0d)", lead));
+    end
+    if (!found)
+      fail("no read was served while the halt held");
+
+    // refused accesses and other registers leave the flag
+    fill_to_halt("halt before refused accesses");
+    sink_mode = SINK_READY;
+    drain();
+    expect_refused(1'b1, ADDR_STATUS, 32'h0, "STATUS write");
+    expect_refused(1'b0, class_address(2, "z"), '0, "CLASS read while enabled");
+    expect_refused(1'b1, ADDR_BIST, 32'h1, "BIST start while enabled");
+    read_expect(ADDR_CTRL, 32'h1, '1, "CTRL with HALT_SEEN set");
+    expect_halt_seen(1'b1, "after refused accesses");
+    expect_halt_seen(1'b0, "after the read that followed refused accesses");
+
+    // An APB reset during a STATUS read, early and late in the access. The
+    // core side may serve the read and clear the flag, and then the flag is
+    // lost with the response.
+    pclk_normal();
+    kept = 0;
+    for (int round = 0; round < 2; round++) begin
+      fill_to_halt("halt before an APB reset");
+      sink_mode = SINK_READY;
+      drain();
+      fork
+        apb_transfer(1'b0, ADDR_STATUS, '0, result);
+        begin
+          repeat (1 + 2 * round) @(posedge pclk);
+          #(0.3);
+          apb_reset_pulse();
+        end
+      join
+      if (!result.aborted)
+        fail($sformatf("STATUS read completed across an APB reset (round %0d)", round));
+      apb_transfer(1'b0, ADDR_STATUS, '0, result);
+      if (result.aborted || result.error)
+        fail($sformatf("first STATUS read after an APB reset: error %0d", result.error));
+      kept += int'(result.data[STATUS_HALT_SEEN]);
+      expect_halt_seen(1'b0, "after the first read after an APB reset");
+    end
+    note($sformatf("HALT_SEEN kept through %0d of 2 APB resets in a STATUS read", kept));
+
+    // core reset with the queue full and beats waiting: the flag clears
+    fill_to_halt("halt before the core reset");
+    send_fill();
+    core_reset_pulse();
+    apb_transfer(1'b0, ADDR_STATUS, '0, result);
+    if (result.aborted)
+      fail("first STATUS read after the core reset aborted");
+    if (!result.error && result.data[STATUS_HALT_SEEN])
+      fail($sformatf("STATUS %h in the first read after the core reset", result.data));
+    do
+      read_fast(ADDR_PSTATUS, data);
+    while (data[0]);
+    expect_halt_seen(1'b0, "after the core reset");
+    sink_mode = SINK_READY;
+    start_engine();
+    drain();
   endtask
 
   // =========================================================================
@@ -1864,7 +2049,7 @@ module nfa_engine_tb;
     read_status(data);
     if (data[STATUS_ENABLE] != !result.error)
       fail($sformatf("first write after core reset: error %0d, STATUS %h", result.error, data));
-    if (data[15:2] != '0)
+    if (data[15:6] != '0 || data[4:2] != '0)
       fail($sformatf("STATUS %h after core reset", data));
     if (result.error)
       start_engine();
@@ -2267,6 +2452,10 @@ module nfa_engine_tb;
     flow_frontier        = FLOW_ALL;
     flow_quiet           = 0;
     flow_checks          = 0;
+    halt_window          = 0;
+    halt_cycles          = 0;
+    status_reads         = 0;
+    status_judged        = 0;
     for (int t = 0; t < TILES; t++)
       tile_due[t] = 0;
     forget_classes();
@@ -2329,6 +2518,7 @@ module nfa_engine_tb;
                        expected[t].size(), t, event_text(expected[t][0].match)));
 
     note($sformatf("%0d events, %0d cycles, %0d with an event due", events_received, cycle, flow_checks));
+    note($sformatf("%0d STATUS reads, HALT_SEEN judged in %0d", status_reads, status_judged));
     $display("FIGURE cycles %0d", cycle);
     if (error_count == 0)
       $display("BENCH PASS");
diff --git a/tb/nfa_tb_pkg.sv b/tb/nfa_tb_pkg.sv
index 1b2848b..ff4aa2e 100644
--- a/tb/nfa_tb_pkg.sv
+++ b/tb/nfa_tb_pkg.sv
@@ -25,6 +25,7 @@ package nfa_tb_pkg;
   localparam int STATUS_BIST_RUNNING = 2;
   localparam int STATUS_BIST_DONE    = 3;
   localparam int STATUS_HALT         = 4;
+  localparam int STATUS_HALT_SEEN    = 5;
 
   localparam int LATENCY_LIMIT     = 12;
   localparam int FIRST_EVENT_EDGES = 9;
