diff -ru a/tb/four_state_tb.sv b/tb/four_state_tb.sv
--- a/tb/four_state_tb.sv
+++ b/tb/four_state_tb.sv
@@ -14,7 +14,7 @@
   localparam int PROGRESS_CYCLES = 200;
   localparam int MAX_WAITS = 64;
   localparam int REPORT_LIMIT = 20;
-  localparam logic [31:0] BLOCK_ID = 32'h4752_0100;
+  localparam logic [31:0] BLOCK_ID = 32'h4752_0102;
 
   // register offsets
   localparam logic [11:0] ADDR_ID = 12'h000;
@@ -320,7 +320,7 @@
     $display("four-state: configuring at core_clk cycle %0d", core_cycle);
     bus_access(1'b1, ADDR_NODE, 32'h0000_0511, value);
     bus_access(1'b1, ADDR_TIMEOUT, 32'h0000_0010, value);
-    bus_access(1'b1, ADDR_IRQ_ENABLE, 32'h0000_000F, value);
+    bus_access(1'b1, ADDR_IRQ_ENABLE, 32'h0000_001F, value);
     bus_access(1'b1, ADDR_CTRL, 32'h0000_0001, value);
     bus_access(1'b0, ADDR_ID, 32'h0, value);
     if (value !== BLOCK_ID)
diff -ru a/tb/rtr_host.sv b/tb/rtr_host.sv
--- a/tb/rtr_host.sv
+++ b/tb/rtr_host.sv
@@ -41,6 +41,10 @@
     int flits_taken;
     int flits_given;
 
+    // flits taken at loc_in in consecutive cycles, up to the last one
+    int takes_in_row;
+    longint last_take_cycle;
+
     function new(ref_model model);
       sb = model;
       current = null;
@@ -68,6 +72,8 @@
       judge = 0;
       flits_taken = 0;
       flits_given = 0;
+      takes_in_row = 0;
+      last_take_cycle = -2;
     endfunction
 
     // header fields that the local port rewrites get random values here
@@ -140,6 +146,8 @@
 
         sb.host_flit(in_flit);
         flits_given++;
+        takes_in_row = cycle == last_take_cycle + 1 ? takes_in_row + 1 : 1;
+        last_take_cycle = cycle;
         in_valid = 0;
         current_index++;
         if (current_index >= current.flits.size())
diff -ru a/tb/rtr_link_peer.sv b/tb/rtr_link_peer.sv
--- a/tb/rtr_link_peer.sv
+++ b/tb/rtr_link_peer.sv
@@ -60,6 +60,7 @@
     int tx_corrupt_pm;
     int tx_drop_pm;
     int malformed_pm;
+    int malformed_words;
     int rx_corrupt_pm;
     int rx_drop_pm;
     int reject_pm;
@@ -146,6 +147,7 @@
       tx_corrupt_pm = 0;
       tx_drop_pm = 0;
       malformed_pm = 0;
+      malformed_words = 0;
       rx_corrupt_pm = 0;
       rx_drop_pm = 0;
       reject_pm = 0;
@@ -665,8 +667,12 @@
     function link_word_t damage(link_word_t w);
       if (state != LINK_RUNNING)
         return w;
+
+      // the next malformed_words idle words go out malformed
       if (word_idle(w)) begin
-        if (chance(malformed_pm)) begin
+        if (malformed_words > 0 || chance(malformed_pm)) begin
+          if (malformed_words > 0)
+            malformed_words--;
           w.valid = 1;
           w.ack_valid = 1;
           w.nack = 1;
diff -ru a/tb/rtr_ref_model.sv b/tb/rtr_ref_model.sv
--- a/tb/rtr_ref_model.sv
+++ b/tb/rtr_ref_model.sv
@@ -3,6 +3,9 @@
 package rtr_ref_model_pkg;
   import rtr_tb_pkg::*;
 
+  // ID register, Release 1.2
+  localparam logic [31:0] ID_VALUE = 32'h4752_0102;
+
   // a release acknowledgement that the block sent to a source
   typedef struct packed {
     int dest;
@@ -55,6 +58,10 @@
     int expect_cuts;
     int expect_host_errors;
 
+    // HOST_ERROR event and the interrupt enables
+    bit host_event;
+    logic [4:0] irq_enable;
+
     // local-bound flits of paced packets that left at loc_out
     int paced_out;
 
@@ -96,6 +103,8 @@
       host_index = 0;
       host_dropping = 0;
       host_oversize = 0;
+      host_event = 0;
+      irq_enable = '0;
       clear_counts();
     endfunction
 
@@ -105,6 +114,34 @@
       expect_host_errors = 0;
     endfunction
 
+    // a discard at the local input counts once and raises EVENTS[4]
+    function void host_discard();
+      expect_host_errors++;
+      host_event = 1;
+    endfunction
+
+    function void clear_events();
+      host_event = 0;
+    endfunction
+
+    function void write_irq_enable(logic [31:0] value);
+      irq_enable = value[4:0];
+    endfunction
+
+    // IRQ_ENABLE returns to 0 and the events stay
+    function void fabric_reset();
+      irq_enable = '0;
+    endfunction
+
+    // the four link and reorder events are read back, EVENTS[4] is predicted
+    function logic [4:0] expect_events(logic [3:0] other_events);
+      return {host_event, other_events};
+    endfunction
+
+    function bit expect_irq(logic [3:0] other_events);
+      return |(irq_enable & expect_events(other_events));
+    endfunction
+
     function tb_packet new_packet();
       tb_packet p;
       p = new(next_id);
@@ -154,9 +191,11 @@
       end
       host_dropping = 0;
       host_oversize = 0;
+      host_event = 0;
       for (int l = 0; l < 4; l++)
         restarted_since_reset[l] = 0;
       clear_all();
+      clear_counts();
     endfunction
 
     // the mesh has sent the block a release acknowledgement for its packets to dest
@@ -444,14 +483,14 @@
         if (host_packet != null && host_index < 4) begin
           host_packet.expect_flits.push_back(cut_marker(host_packet.seq));
           host_packet.may_cut = 1;
-          expect_host_errors++;
+          host_discard();
         end
         host_packet = null;
         host_dropping = 0;
         host_oversize = 0;
         dest = f_dest(f);
         if (dest == home_node || (int'(f[111:109]) == home_x() && int'(f[108:106]) == HOME_Y)) begin
-          expect_host_errors++;
+          host_discard();
           p.expect_drop = 1;
           host_dropping = !f_tail(f);
           return;
@@ -490,16 +529,18 @@
           host_dropping = 0;
         return;
       end
+      // a lone body flit starts a discard up to the next tail
       if (host_packet == null) begin
-        expect_host_errors++;
+        host_discard();
         p.expect_drop = 1;
+        host_dropping = !f_tail(f);
         return;
       end
       if (host_packet != p)
         fail("bench: host flit of another packet");
       if (host_index >= 4) begin
         if (!host_oversize)
-          expect_host_errors++;
+          host_discard();
         host_oversize = 1;
         if (f_tail(f))
           host_packet = null;
diff -ru a/tb/rtr_tb_pkg.sv b/tb/rtr_tb_pkg.sv
--- a/tb/rtr_tb_pkg.sv
+++ b/tb/rtr_tb_pkg.sv
@@ -39,8 +39,6 @@
   localparam logic [11:0] REG_CUT_PACKETS = 12'h084;
   localparam logic [11:0] REG_HOST_ERRORS = 12'h088;
 
-  localparam logic [31:0] ID_VALUE = 32'h4752_0100;
-
   // command bits
   localparam logic [31:0] CMD_CLEAR_NODE = 32'h100;
   localparam logic [31:0] CMD_CLEAR_ALL = 32'h200;
diff -ru a/tb/rtr_tests.sv b/tb/rtr_tests.sv
--- a/tb/rtr_tests.sv
+++ b/tb/rtr_tests.sv
@@ -99,6 +99,8 @@
       wait_tag(tag);
       if (ahb.error[tag] != expect_error)
         fail($sformatf("write of 0x%03h: %s response", addr, ahb.error[tag] ? "ERROR" : "OKAY"));
+      if (addr == REG_IRQ_ENABLE && !ahb.error[tag])
+        sb.write_irq_enable(data);
     endtask
 
     task automatic reg_read(logic [11:0] addr, output logic [31:0] data, input bit expect_error = 0);
@@ -133,6 +135,8 @@
       reg_write(REG_COMMAND, bits);
       // a snapshot waits for the write, so the command has acted after it
       reg_read(REG_STATUS, status);
+      if (bits & CMD_CLEAR_EVENTS)
+        sb.clear_events();
     endtask
 
     task automatic clear_counters();
@@ -147,6 +151,20 @@
       end
     endtask
 
+    // EVENTS[4], IRQ_ENABLE and ahb_irq against the model, once a discard
+    // has had time to reach the event flag and cross to hclk
+    task automatic check_host_event(string when);
+      logic [31:0] v;
+      repeat (6) @(fabric_tick);
+      reg_read(REG_EVENTS, v);
+      if (v[4] !== sb.host_event)
+        fail($sformatf("%s: EVENTS %h, HOST_ERROR expected %0d", when, v, sb.host_event));
+      reg_expect(REG_IRQ_ENABLE, 32'(sb.irq_enable));
+      if (dut_irq !== sb.expect_irq(v[3:0]))
+        fail($sformatf("%s: ahb_irq %0b with EVENTS %h and IRQ_ENABLE %h", when, dut_irq, v, sb.irq_enable));
+      note($sformatf("%s: EVENTS %h, IRQ_ENABLE %h, ahb_irq %0b", when, v, sb.irq_enable, dut_irq));
+    endtask
+
     function automatic logic [11:0] link_counter(int link, int which);
       return 12'h040 + 12'(16 * link) + 12'(4 * which);
     endfunction
@@ -504,6 +522,24 @@
       end
     endtask
 
+    // a host flit that the local port discards, once the model has counted it
+    task automatic wait_discard(tb_packet p, string what);
+      int counted;
+      int n;
+      counted = sb.expect_host_errors;
+      host.add(p);
+      n = 0;
+      while (sb.expect_host_errors == counted) begin
+        cycles(1);
+        n++;
+        if (n > 3000) begin
+          fail($sformatf("%s: the host flit to discard was never taken", what));
+          finish_run();
+        end
+      end
+      cycles(20);
+    endtask
+
     task automatic wait_window(int src);
       int n;
       n = 0;
@@ -2077,6 +2113,11 @@
       host.round_robin = 0;
       cycles(1200);
 
+      // HOST_ERROR set and enabled before the reset
+      reg_write(REG_IRQ_ENABLE, 32'h10);
+      wait_discard(host.make_stray(TYPE_TAIL), "core reset");
+      check_host_event("core reset: lone tail flit");
+
       // the host stops before the tail of a packet
       host.enabled = 0;
       while (host.busy())
@@ -2130,13 +2171,19 @@
         fail($sformatf("STATUS during core reset reads %h", ahb.rdata[tag]));
       cycles(20);
 
-      // release, with accesses in the first cycle after it
+      // release, with accesses in the first cycle after it; the reset has
+      // cleared HOST_ERROR and the interrupt
       @(core_tick);
       #0.2;
       set_core_reset(1);
       host.hold_last = 0;
-      tag = ahb.queue_access(0, REG_STATUS, 32'h0);
+      tag = ahb.queue_access(0, REG_EVENTS, 32'h0);
+      void'(ahb.queue_access(0, REG_STATUS, 32'h0));
       wait_tag(tag);
+      if (ahb.rdata[tag] !== 32'(sb.expect_events(4'h0)))
+        fail($sformatf("EVENTS after the core reset reads %h", ahb.rdata[tag]));
+      if (dut_irq !== sb.expect_irq(4'h0))
+        fail("ahb_irq high after the core reset");
       cycles(3);
       host.judge = 1;
       for (int l = 0; l < 4; l++) begin
@@ -2181,6 +2228,7 @@
       drain("core reset", 8000, 1);
       reg_expect(REG_DROPS, 32'(sb.expect_drops));
       reg_expect(REG_CUT_PACKETS, 32'h0);
+      check_host_event("core reset: rest of the cut packet held by INJECT_STOP");
       note($sformatf("core reset: %0d stale packets dropped", sb.expect_drops));
       if (sb.expect_drops < 3)
         fail("core reset: the stale packets were not sent after the restart");
@@ -2194,6 +2242,11 @@
         cycles(1);
       cycles(20);
       reg_expect(REG_HOST_ERRORS, 32'h1);
+
+      // the rest of the cut packet is discarded, and HOST_ERROR rises again
+      check_host_event("core reset: rest of the cut packet discarded");
+      command(CMD_CLEAR_EVENTS);
+      reg_write(REG_IRQ_ENABLE, 32'h0);
       clear_counters();
       mesh.inject_stop = 0;
       mixed_traffic(250);
@@ -2257,7 +2310,7 @@
       reg_write(REG_NODE, node_value());
       reg_write(REG_TIMEOUT, 32'h180);
       reg_write(REG_CTRL, 32'h1);
-      reg_write(REG_IRQ_ENABLE, 32'hF);
+      reg_write(REG_IRQ_ENABLE, 32'h1F);
       #(fabric_release + 1000.0 - $realtime);
       @(core_tick);
       #0.2;
@@ -2266,19 +2319,27 @@
       host.judge = 1;
       reg_expect(REG_TIMEOUT, 32'h180);
 
-      // fabric resets in mid-traffic, each with an access in the first cycle after
+      // a lone tail flit between host packets sets HOST_ERROR
       mixed_traffic(250);
       cycles(500);
-      for (int k = 0; k < 3; k++) begin
+      wait_discard(host.make_stray(TYPE_TAIL), "fabric reset");
+      check_host_event("fabric reset: lone tail flit");
+
+      // fabric resets in mid-traffic, each with an access in the first cycle after
+      for (int k = 0; k < 4; k++) begin
         note($sformatf("fabric reset %0d", k));
         @(fabric_tick);
         #0.4;
       set_fabric_reset(0);
+        sb.fabric_reset();
         repeat (12) @(fabric_tick);
+        if (dut_irq !== 1'b0)
+          fail("ahb_irq high during the fabric reset");
         case (k)
           0: tag = ahb.queue_access(0, REG_CTRL, 32'h0);
-          1: tag = ahb.queue_access(1, REG_IRQ_ENABLE, 32'h5);
-          default: tag = ahb.queue_access(1, REG_CTRL, 32'h3);
+          1: tag = ahb.queue_access(1, REG_IRQ_ENABLE, 32'h15);
+          2: tag = ahb.queue_access(1, REG_CTRL, 32'h3);
+          default: tag = ahb.queue_access(0, REG_EVENTS, 32'h0);
         endcase
         #0.3;
       set_fabric_reset(1);
@@ -2287,18 +2348,25 @@
           fail("first access after the fabric reset got ERROR");
         if (k == 0 && ahb.rdata[tag] !== 32'h1)
           fail($sformatf("CTRL after the fabric reset reads %h, the core holds 1", ahb.rdata[tag]));
+        if (k == 1)
+          sb.write_irq_enable(32'h15);
+        if (k == 3 && ahb.rdata[tag][4] !== sb.host_event)
+          fail($sformatf("EVENTS after the fabric reset reads %h, HOST_ERROR expected %0d", ahb.rdata[tag],
+                         sb.host_event));
         reg_expect(REG_NODE, node_value());
         reg_expect(REG_TIMEOUT, 32'h180);
         case (k)
           0: reg_expect(REG_IRQ_ENABLE, 32'h0);
-          1: reg_expect(REG_IRQ_ENABLE, 32'h5);
-          default: begin
+          1: reg_expect(REG_IRQ_ENABLE, 32'h15);
+          2: begin
             reg_expect(REG_CTRL, 32'h3);
             reg_expect(REG_STATUS, 32'h0003_0000, 32'h0003_0000);
             reg_write(REG_CTRL, 32'h1);
             reg_expect(REG_STATUS, 32'h0001_0000, 32'h0003_0000);
           end
+          default: ;
         endcase
+        check_host_event($sformatf("fabric reset %0d", k));
         cycles(300);
       end
       stop_traffic();
@@ -2306,6 +2374,194 @@
       check_counters("fabric reset");
     endtask
 
+    function automatic string discard_name(int kind);
+      case (kind)
+        0: return "lone tail flit";
+        1: return "lone body flit";
+        2: return "head to its own node";
+        3: return "head to its own position";
+        4: return "flits after the fourth";
+        default: return "head inside an open packet";
+      endcase
+    endfunction
+
+    // Case host_error_event: each kind of discard that HOST_ERRORS counts
+    // raises EVENTS[4] alone, and ahb_irq follows it through IRQ_ENABLE[4]
+    task automatic case_host_events();
+      note("case host_error_event: one discard of each kind");
+      reg_write(REG_IRQ_ENABLE, 32'h10);
+      for (int k = 0; k < 6; k++) begin
+        int counted;
+        command(CMD_CLEAR_EVENTS);
+        check_host_event($sformatf("before the %s", discard_name(k)));
+        counted = sb.expect_host_errors;
+        case (k)
+          0: host.add(host.make_stray(TYPE_TAIL));
+          1: host.add(host.make_stray(TYPE_BODY));
+          2: host.add(host.make_packet(home_node, 2));
+          3: begin
+            tb_packet own_position;
+            own_position = host.make_packet(5, 2);
+            own_position.flits[0][111:109] = 3'(home_x());
+            own_position.flits[0][108:106] = 3'(HOME_Y);
+            host.add(own_position);
+          end
+          4: host.add(host.make_packet(13, 6));
+          default: begin
+            host.add(host.make_packet(27, 3, TYPE_HEAD, TYPE_BODY));
+            host.add(host.make_packet(27, 2));
+          end
+        endcase
+        while (host.busy())
+          cycles(1);
+        cycles(20);
+        if (sb.expect_host_errors != counted + 1)
+          fail($sformatf("bench: the %s counts %0d host errors", discard_name(k), sb.expect_host_errors - counted));
+        check_host_event(discard_name(k));
+        reg_expect(REG_EVENTS, 32'h10);
+        reg_expect(REG_HOST_ERRORS, 32'(sb.expect_host_errors));
+
+        // the interrupt follows bit 4 of IRQ_ENABLE alone
+        reg_write(REG_IRQ_ENABLE, 32'h0F);
+        check_host_event($sformatf("%s, HOST_ERROR disabled", discard_name(k)));
+        reg_write(REG_IRQ_ENABLE, 32'h10);
+        check_host_event($sformatf("%s, HOST_ERROR enabled", discard_name(k)));
+      end
+      command(CMD_CLEAR_EVENTS);
+      check_host_event("host errors cleared");
+      reg_expect(REG_EVENTS, 32'h0);
+      reg_write(REG_IRQ_ENABLE, 32'h0);
+      drain("host error event");
+      check_counters("host error event");
+    endtask
+
+    // three events of each kind in consecutive cycles: discards at the local
+    // input, malformed words on link e and stale packets from link w
+    function automatic void start_bursts(int burst);
+      for (int i = 0; i < burst; i++) begin
+        tb_packet p;
+        host.add(host.make_stray(TYPE_TAIL));
+        p = mesh.build(PORT_W, 9, home_node, (mesh.source_next[9] + 9) & 4095, 1, 0, 0, 0);
+        p.expect_drop = 1;
+        peers[PORT_W].push_flit(p.flits[0]);
+      end
+      peers[PORT_E].malformed_words = burst;
+    endfunction
+
+    function automatic string counter_name(int kind);
+      case (kind)
+        0: return "HOST_ERRORS";
+        1: return "CRC_ERRORS of link e";
+        default: return "DROPS";
+      endcase
+    endfunction
+
+    // Case clear_order: one COMMAND write sets CLEAR_COUNTERS and
+    // CLEAR_EVENTS while bursts of events arrive. The cycle in which the
+    // command acts can't be placed from the ports, so the bursts are swept
+    // across it in steps of one core_clk cycle. At every offset each event
+    // flag must be set exactly when its counter is non-zero. A counter that
+    // kept part of a burst shows that the clear met one of its events.
+    //
+    // The command acts 9 to 14 cycles after its write is queued, and a
+    // burst reaches its counter 2 to 8 cycles after it starts, so offsets of
+    // 0 to 16 cycles put whole bursts before the clear and after it as well.
+    task automatic case_clear_order();
+      int burst;
+      int last_offset;
+      int cleared[3];
+      int kept[3];
+      int met[3];
+      int quiet_words;
+      int replays_w;
+      burst = 3;
+      last_offset = 16;
+      for (int k = 0; k < 3; k++) begin
+        cleared[k] = 0;
+        kept[k] = 0;
+        met[k] = 0;
+      end
+      note($sformatf("case clear_order: bursts of %0d events at offsets 0 to %0d cycles from the clearing write", burst,
+                     last_offset));
+      wait_window(9);
+      quiet_words = peers[PORT_E].new_flits_sent + peers[PORT_E].flitless_acks_sent + peers[PORT_E].nacks_sent;
+      replays_w = peers[PORT_W].own_replays;
+      for (int pass = 0; pass < 3; pass++)
+        for (int offset = 0; offset <= last_offset; offset++) begin
+          int tag;
+          int host_counted;
+          int counts[3];
+          int link_total;
+          logic [31:0] v;
+          logic [31:0] events;
+
+          // the write, then the bursts
+          host_counted = sb.expect_host_errors;
+          tag = ahb.queue_access(1, REG_COMMAND, CMD_CLEAR_COUNTERS | CMD_CLEAR_EVENTS);
+          cycles(offset);
+          start_bursts(burst);
+          wait_tag(tag);
+          cycles(60);
+          if (host.takes_in_row < burst || sb.expect_host_errors != host_counted + burst)
+            fail($sformatf("case clear_order: the host discards were not taken in %0d consecutive cycles", burst));
+
+          // counters, then the flags
+          reg_read(REG_HOST_ERRORS, v);
+          counts[0] = int'(v);
+          reg_read(REG_DROPS, v);
+          counts[2] = int'(v);
+          link_total = 0;
+          for (int l = 0; l < 4; l++) begin
+            reg_read(link_counter(l, 0), v);
+            if (l == PORT_E)
+              counts[1] = int'(v);
+            link_total += int'(v);
+            reg_read(link_counter(l, 1), v);
+            link_total += int'(v);
+          end
+          reg_read(REG_EVENTS, events);
+          if (verbose)
+            note($sformatf("case clear_order: offset %0d, HOST_ERRORS %0d, CRC_ERRORS %0d, DROPS %0d, EVENTS %h", offset,
+                           counts[0], counts[1], counts[2], events));
+          if (events[4] !== (counts[0] != 0))
+            fail($sformatf("case clear_order: offset %0d, HOST_ERROR %0b with HOST_ERRORS %0d", offset, events[4],
+                           counts[0]));
+          if (events[0] !== (link_total != 0))
+            fail($sformatf("case clear_order: offset %0d, LINK_ERROR %0b with %0d CRC errors and nacks", offset,
+                           events[0], link_total));
+          if (events[1] !== (counts[2] != 0))
+            fail($sformatf("case clear_order: offset %0d, DROP %0b with DROPS %0d", offset, events[1], counts[2]));
+          for (int k = 0; k < 3; k++)
+            if (counts[k] == 0)
+              cleared[k]++;
+            else if (counts[k] == burst)
+              kept[k]++;
+            else if (counts[k] < burst)
+              met[k]++;
+            else
+              fail($sformatf("case clear_order: offset %0d, %s %0d after a burst of %0d", offset, counter_name(k), counts[k],
+                             burst));
+        end
+
+      // link e sent nothing but the malformed words, and link w sent no replay
+      // between the stale flits
+      if (peers[PORT_E].new_flits_sent + peers[PORT_E].flitless_acks_sent + peers[PORT_E].nacks_sent != quiet_words)
+        fail("case clear_order: link e sent more than the malformed words");
+      if (peers[PORT_W].own_replays != replays_w)
+        fail("case clear_order: link w replayed during the sweep");
+      for (int k = 0; k < 3; k++) begin
+        note($sformatf("case clear_order: %s cleared %0d times, kept %0d times, met by the clear %0d times", counter_name(k),
+                       cleared[k], kept[k], met[k]));
+        if (cleared[k] == 0 || kept[k] == 0 || met[k] == 0)
+          fail($sformatf("case clear_order: the sweep does not cover the clearing cycle for %s", counter_name(k)));
+      end
+      clear_counters();
+      command(CMD_CLEAR_EVENTS);
+      check_host_event("after the clear order sweep");
+      reg_expect(REG_EVENTS, 32'h0);
+      check_counters("clear order");
+    endtask
+
     task automatic test_regs();
       logic [31:0] v;
       logic [11:0] holes[$];
@@ -2314,7 +2570,7 @@
       int injects;
       int last_stop;
       int restart_counts[4];
-      max_cycles = 40000;
+      max_cycles = 70000;
       power_up();
 
       // values after reset
@@ -2340,7 +2596,7 @@
       reg_write(REG_TIMEOUT, 32'hFFFF_F040);
       reg_expect(REG_TIMEOUT, 32'h040);
       reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFF5);
-      reg_expect(REG_IRQ_ENABLE, 32'h5);
+      reg_expect(REG_IRQ_ENABLE, 32'(sb.irq_enable));
       reg_write(REG_IRQ_ENABLE, 32'h0);
       reg_write(REG_TIMEOUT, 32'h200);
       reg_write(REG_CTRL, 32'hFFFF_FFFD);
@@ -2360,7 +2616,7 @@
       wait_running("regs");
       host.judge = 1;
       reg_write(REG_ID, 32'h0);
-      reg_write(REG_EVENTS, 32'hF);
+      reg_write(REG_EVENTS, 32'h1F);
       reg_write(REG_STATUS, 32'hFFFF_FFFF);
       reg_write(REG_DROPS, 32'h1234);
       reg_write(link_counter(PORT_E, 0), 32'h55);
@@ -2424,7 +2680,7 @@
         b = $urandom_range(1);
         pattern = $urandom_range(4);
         t = 32'(16 + $urandom_range(4000));
-        irq_value = 32'($urandom_range(15));
+        irq_value = 32'($urandom_range(31));
         cleared = 0;
         if ((pattern == 2 || pattern == 3) && last_stop == 0) begin
           host.add(host.make_stray(TYPE_TAIL));
@@ -2480,8 +2736,10 @@
           fail($sformatf("round %0d: HOST_ERRORS %0d after CLEAR_COUNTERS", r, ahb.rdata[t_errors]));
         if (pattern == 1 && ahb.rdata[t_timeout] !== t)
           fail($sformatf("round %0d: TIMEOUT reads %h, written %h", r, ahb.rdata[t_timeout], t));
-        if (pattern == 4 && ahb.rdata[t_irq] !== irq_value)
-          fail($sformatf("round %0d: IRQ_ENABLE reads %h, written %h", r, ahb.rdata[t_irq], irq_value));
+        if (pattern == 4)
+          sb.write_irq_enable(irq_value);
+        if (ahb.rdata[t_irq] !== 32'(sb.irq_enable))
+          fail($sformatf("round %0d: IRQ_ENABLE reads %h, expected %h", r, ahb.rdata[t_irq], sb.irq_enable));
         last_stop = b;
         if (cleared)
           sb.clear_counts();
@@ -2572,6 +2830,8 @@
         peers[l].replay_episodes = 0;
         peers[l].rise_episodes = 0;
       end
+      case_host_events();
+      case_clear_order();
 
       // accesses while the core is in reset complete at once
       note("regs: core in reset");
