diff -ru a/rtl/grysbok_rtr.v b/rtl/grysbok_rtr.v
--- a/rtl/grysbok_rtr.v
+++ b/rtl/grysbok_rtr.v
@@ -200,11 +200,12 @@
     wire [3:0]  event_timeout;
     wire [3:0]  event_link_down;
     wire        event_drop;
+    wire        event_host_error;
     wire [15:0] drops;
     wire [15:0] cut_packets;
     wire [15:0] host_errors;
     wire        drained;
-    wire [3:0]  events;
+    wire [4:0]  events;
 
     assign link_up = {link_w_up, link_s_up, link_e_up, link_n_up};
 
@@ -679,7 +680,9 @@
         .cmd_clear_node     (cmd_clear_node),
         .cmd_clear_all      (cmd_clear_all),
         .cmd_clear_counters (cmd_clear_counters),
+        .cmd_clear_events   (cmd_clear_events),
         .host_errors        (host_errors),
+        .event_host_error   (event_host_error),
         .drained            (local_drained)
     );
 
@@ -690,6 +693,7 @@
     assign events[1] = event_drop;
     assign events[2] = |event_timeout;
     assign events[3] = |event_link_down;
+    assign events[4] = event_host_error;
 
     // register block
     regs u_regs (
diff -ru a/rtl/link_unit.v b/rtl/link_unit.v
--- a/rtl/link_unit.v
+++ b/rtl/link_unit.v
@@ -189,10 +189,14 @@
     assign clear_counters = cmd_valid & cmd_clear_counters;
 
     always @(posedge clk) begin
-        if (!rst_n | clear_counters) begin
+        if (!rst_n) begin
             crc_error_count <= 16'd0;
             nack_count      <= 16'd0;
             replay_count    <= 16'd0;
+        end else if (clear_counters) begin
+            crc_error_count <= {15'd0, crc_error};
+            nack_count      <= {15'd0, nack_issue};
+            replay_count    <= {15'd0, replay_start};
         end else begin
             if (crc_error & (crc_error_count != 16'hFFFF)) begin
                 crc_error_count <= crc_error_count + 16'd1;
@@ -256,4 +260,42 @@
                          | cfg_update
                          | cmd_valid;
 
+    // clears against events in the same cycle
+    property clear_keeps_crc_error;
+        @(posedge clk) disable iff (rst_n !== 1'b1)
+        clear_counters & crc_error |=> (crc_error_count == 16'd1);
+    endproperty
+
+    property clear_keeps_nack;
+        @(posedge clk) disable iff (rst_n !== 1'b1)
+        clear_counters & nack_issue |=> (nack_count == 16'd1);
+    endproperty
+
+    property clear_keeps_replay;
+        @(posedge clk) disable iff (rst_n !== 1'b1)
+        clear_counters & replay_start |=> (replay_count == 16'd1);
+    endproperty
+
+    property clear_keeps_link_error;
+        @(posedge clk) disable iff (rst_n !== 1'b1)
+        clear_events & (crc_error | nack_issue) |=> link_error_flag;
+    endproperty
+
+    property clear_keeps_timeout;
+        @(posedge clk) disable iff (rst_n !== 1'b1)
+        clear_events & timeout_event |=> timeout_flag;
+    endproperty
+
+    property clear_keeps_link_down;
+        @(posedge clk) disable iff (rst_n !== 1'b1)
+        clear_events & link_fall & cfg_valid |=> link_down_flag;
+    endproperty
+
+    assert property (clear_keeps_crc_error);
+    assert property (clear_keeps_nack);
+    assert property (clear_keeps_replay);
+    assert property (clear_keeps_link_error);
+    assert property (clear_keeps_timeout);
+    assert property (clear_keeps_link_down);
+
 endmodule
diff -ru a/rtl/local_port.v b/rtl/local_port.v
--- a/rtl/local_port.v
+++ b/rtl/local_port.v
@@ -47,8 +47,10 @@
     input  wire         cmd_clear_node,
     input  wire         cmd_clear_all,
     input  wire         cmd_clear_counters,
+    input  wire         cmd_clear_events,
     // status
     output reg  [15:0]  host_errors,
+    output reg          event_host_error,
     output wire         drained
 );
 
@@ -364,12 +366,21 @@
         if (!rst_n) begin
             host_errors <= 16'd0;
         end else if (cmd_valid & cmd_clear_counters) begin
-            host_errors <= 16'd0;
+            host_errors <= {15'd0, host_error};
         end else if (host_error & (host_errors != 16'hFFFF)) begin
             host_errors <= host_errors + 16'd1;
         end
     end
 
+    // sticky discard event, a new discard wins over a clear in the same cycle
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            event_host_error <= 1'b0;
+        end else begin
+            event_host_error <= host_error | (event_host_error & ~(cmd_valid & cmd_clear_events));
+        end
+    end
+
     // clock request
     reg reset_recent;
 
@@ -408,4 +419,18 @@
     assert property (take_inside_window);
     assert property (skid_only_behind_main);
 
+    // clears against a discard in the same cycle
+    property clear_keeps_host_error;
+        @(posedge clk) disable iff (rst_n !== 1'b1)
+        cmd_valid & cmd_clear_counters & host_error |=> (host_errors == 16'd1);
+    endproperty
+
+    property clear_keeps_host_event;
+        @(posedge clk) disable iff (rst_n !== 1'b1)
+        cmd_valid & cmd_clear_events & host_error |=> event_host_error;
+    endproperty
+
+    assert property (clear_keeps_host_error);
+    assert property (clear_keeps_host_event);
+
 endmodule
diff -ru a/rtl/regs.v b/rtl/regs.v
--- a/rtl/regs.v
+++ b/rtl/regs.v
@@ -42,7 +42,7 @@
     input  wire [15:0]  drops,
     input  wire [15:0]  cut_packets,
     input  wire [15:0]  host_errors,
-    input  wire [3:0]   events
+    input  wire [4:0]   events
 );
 
     // crossing between the halves
@@ -52,7 +52,7 @@
     wire [8:0]   hold_command;
     wire         acknowledge;
     wire [273:0] snapshot;
-    wire [3:0]   event_levels;
+    wire [4:0]   event_levels;
 
     regs_ahb u_ahb (
         .hclk           (hclk),
diff -ru a/rtl/regs_ahb.v b/rtl/regs_ahb.v
--- a/rtl/regs_ahb.v
+++ b/rtl/regs_ahb.v
@@ -26,13 +26,13 @@
     output reg  [8:0]   hold_command,
     input  wire         acknowledge,
     input  wire [273:0] snapshot,
-    input  wire [3:0]   event_levels
+    input  wire [4:0]   event_levels
 );
 
     localparam [1:0]  KIND_CONFIG   = 2'd1;
     localparam [1:0]  KIND_COMMAND  = 2'd2;
     localparam [1:0]  KIND_SNAPSHOT = 2'd3;
-    localparam [31:0] BLOCK_ID      = 32'h4752_0100;
+    localparam [31:0] BLOCK_ID      = 32'h4752_0102;
     localparam [11:0] TIMEOUT_RESET = 12'h200;
     localparam [2:0]  QUIET_CYCLES  = 3'd7;
 
@@ -52,7 +52,7 @@
     // synchronizers
     wire       acknowledge_sync;
     wire       core_rst_n_hclk;
-    wire [3:0] events_sync;
+    wire [4:0] events_sync;
     wire       core_in_reset;
 
     rtr_sync u_acknowledge_sync (
@@ -68,7 +68,7 @@
     );
 
     rtr_sync #(
-        .WIDTH (4)
+        .WIDTH (5)
     ) u_events_sync (
         .clk      (hclk),
         .async_in (event_levels),
@@ -148,7 +148,7 @@
     reg [2:0]   reg_y;
     reg [4:0]   reg_number;
     reg [11:0]  reg_timeout;
-    reg [3:0]   reg_irq_enable;
+    reg [4:0]   reg_irq_enable;
     reg [273:0] status_copy;
 
     // data phase
@@ -296,10 +296,10 @@
     // A read whose address phase meets the data phase of a write returns
     // the value being written, since both take effect at the same edge.
     wire [24:0] config_read;
-    wire [3:0]  irq_enable_read;
+    wire [4:0]  irq_enable_read;
 
     assign config_read     = dp_write_done ? config_next : config_now;
-    assign irq_enable_read = (dp_write_done & (dp_word == WORD_IRQ_ENABLE)) ? ahb_hwdata[3:0] : reg_irq_enable;
+    assign irq_enable_read = (dp_write_done & (dp_word == WORD_IRQ_ENABLE)) ? ahb_hwdata[4:0] : reg_irq_enable;
 
     // read data
     wire [5:0]  read_word;
@@ -325,10 +325,10 @@
                 read_value[11:0] = config_read[24:13];
             end
             WORD_IRQ_ENABLE: begin
-                read_value[3:0] = irq_enable_read;
+                read_value[4:0] = irq_enable_read;
             end
             WORD_EVENTS: begin
-                read_value[3:0] = events_sync;
+                read_value[4:0] = events_sync;
             end
             WORD_STATUS: begin
                 read_value[0]     = core_in_reset;
@@ -380,7 +380,7 @@
             reg_y            <= 3'd0;
             reg_number       <= 5'd0;
             reg_timeout      <= TIMEOUT_RESET;
-            reg_irq_enable   <= 4'd0;
+            reg_irq_enable   <= 5'd0;
         end else if (copy_apply) begin
             reg_config_valid <= status_copy[0];
             reg_inject_stop  <= status_copy[1];
@@ -396,7 +396,7 @@
             reg_number       <= config_next[12:8];
             reg_timeout      <= config_next[24:13];
             if (dp_word == WORD_IRQ_ENABLE) begin
-                reg_irq_enable <= ahb_hwdata[3:0];
+                reg_irq_enable <= ahb_hwdata[4:0];
             end
         end
     end
diff -ru a/rtl/regs_core.v b/rtl/regs_core.v
--- a/rtl/regs_core.v
+++ b/rtl/regs_core.v
@@ -10,7 +10,7 @@
     input  wire [8:0]   hold_command,
     output reg          acknowledge,
     output reg  [273:0] snapshot,
-    output reg  [3:0]   event_levels,
+    output reg  [4:0]   event_levels,
     // configuration and commands
     output reg          cfg_valid,
     output reg          cfg_inject_stop,
@@ -35,7 +35,7 @@
     input  wire [15:0]  drops,
     input  wire [15:0]  cut_packets,
     input  wire [15:0]  host_errors,
-    input  wire [3:0]   events
+    input  wire [4:0]   events
 );
 
     localparam [1:0]  KIND_CONFIG     = 2'd1;
@@ -170,7 +170,7 @@
     // event levels for the hclk synchronizer
     always @(posedge core_clk) begin
         if (!core_rst_n_sync) begin
-            event_levels <= 4'd0;
+            event_levels <= 5'd0;
         end else begin
             event_levels <= events;
         end
diff -ru a/rtl/reorder.v b/rtl/reorder.v
--- a/rtl/reorder.v
+++ b/rtl/reorder.v
@@ -613,4 +613,24 @@
         end
     end
 
+    // clears against events in the same cycle
+    property clear_keeps_drop;
+        @(posedge clk) disable iff (rst_n !== 1'b1)
+        clear_counters & drop_taken |=> (drops == 16'd1);
+    endproperty
+
+    property clear_keeps_cut_packet;
+        @(posedge clk) disable iff (rst_n !== 1'b1)
+        clear_counters & marker_taken |=> (cut_packets == 16'd1);
+    endproperty
+
+    property clear_keeps_drop_event;
+        @(posedge clk) disable iff (rst_n !== 1'b1)
+        clear_events & drop_taken |=> event_drop;
+    endproperty
+
+    assert property (clear_keeps_drop);
+    assert property (clear_keeps_cut_packet);
+    assert property (clear_keeps_drop_event);
+
 endmodule
