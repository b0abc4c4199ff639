--- a/rtl/argyle_ser.sv
+++ b/rtl/argyle_ser.sv
@@ -246,6 +246,7 @@
   logic [1:0]       window_error_increment;
   logic             packet_error;
   logic             nak_accepted;
+  logic             replay_timed_out;
 
   logic [7:0]       build_sequence;
   logic [6:0]       build_slot;
@@ -294,6 +295,7 @@
     .window_error_increment (window_error_increment),
     .packet_error           (packet_error),
     .nak_accepted           (nak_accepted),
+    .replay_timed_out       (replay_timed_out),
     .build_sequence         (build_sequence),
     .build_slot             (build_slot),
     .slot_free              (slot_free),
@@ -318,6 +320,7 @@
     .packet_error           (packet_error),
     .lane_error_increment   (lane_error_increment),
     .nak_accepted           (nak_accepted),
+    .replay_timed_out       (replay_timed_out),
     .deskew_locked          (deskew_locked),
     .lane_valid             (deskew_lane_valid),
     .replay_active          (replay_active),
--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -22,6 +22,7 @@
   input  logic             packet_error,
   input  logic [2:0]       lane_error_increment,
   input  logic             nak_accepted,
+  input  logic             replay_timed_out,
 
   // Status
   input  logic             deskew_locked,
@@ -54,22 +55,23 @@
   // Addresses
   // ----------------------------------------------------------------------
 
-  localparam logic [7:0] ADDRESS_ID             = 8'h00;
-  localparam logic [7:0] ADDRESS_CONTROL        = 8'h01;
-  localparam logic [7:0] ADDRESS_WINDOW_LIMIT   = 8'h02;
-  localparam logic [7:0] ADDRESS_REPLAY_TIMEOUT = 8'h03;
-  localparam logic [7:0] ADDRESS_STATUS         = 8'h04;
-  localparam logic [7:0] ADDRESS_OVERFLOW       = 8'h05;
-  localparam logic [7:0] ADDRESS_WINDOW_ERRORS  = 8'h06;
-  localparam logic [7:0] ADDRESS_PACKET_ERRORS  = 8'h07;
-  localparam logic [7:0] ADDRESS_READS_REFUSED  = 8'h08;
-  localparam logic [7:0] ADDRESS_LANE_ERRORS    = 8'h09;
-  localparam logic [7:0] ADDRESS_NAK_COUNT      = 8'h0A;
-  localparam logic [7:0] ADDRESS_FFE_PRE        = 8'h10;
-  localparam logic [7:0] ADDRESS_FFE_MAIN       = 8'h11;
-  localparam logic [7:0] ADDRESS_FFE_POST1      = 8'h12;
-  localparam logic [7:0] ADDRESS_FFE_POST2      = 8'h13;
-  localparam logic [7:0] ADDRESS_TAP_STATUS     = 8'h14;
+  localparam logic [7:0] ADDRESS_ID              = 8'h00;
+  localparam logic [7:0] ADDRESS_CONTROL         = 8'h01;
+  localparam logic [7:0] ADDRESS_WINDOW_LIMIT    = 8'h02;
+  localparam logic [7:0] ADDRESS_REPLAY_TIMEOUT  = 8'h03;
+  localparam logic [7:0] ADDRESS_STATUS          = 8'h04;
+  localparam logic [7:0] ADDRESS_OVERFLOW        = 8'h05;
+  localparam logic [7:0] ADDRESS_WINDOW_ERRORS   = 8'h06;
+  localparam logic [7:0] ADDRESS_PACKET_ERRORS   = 8'h07;
+  localparam logic [7:0] ADDRESS_READS_REFUSED   = 8'h08;
+  localparam logic [7:0] ADDRESS_LANE_ERRORS     = 8'h09;
+  localparam logic [7:0] ADDRESS_NAK_COUNT       = 8'h0A;
+  localparam logic [7:0] ADDRESS_REPLAY_TIMEOUTS = 8'h0B;
+  localparam logic [7:0] ADDRESS_FFE_PRE         = 8'h10;
+  localparam logic [7:0] ADDRESS_FFE_MAIN        = 8'h11;
+  localparam logic [7:0] ADDRESS_FFE_POST1       = 8'h12;
+  localparam logic [7:0] ADDRESS_FFE_POST2       = 8'h13;
+  localparam logic [7:0] ADDRESS_TAP_STATUS      = 8'h14;
 
   localparam logic [15:0] IDENTITY = 16'hA75E;
 
@@ -145,16 +147,18 @@
   logic [15:0] reads_refused_count;
   logic [15:0] lane_error_count;
   logic [15:0] nak_count;
+  logic [15:0] replay_timeout_count;
   logic        read_refused;
 
   always_ff @(posedge clock) begin
     if (reset) begin
-      overflow_count      <= 16'd0;
-      window_error_count  <= 16'd0;
-      packet_error_count  <= 16'd0;
-      reads_refused_count <= 16'd0;
-      lane_error_count    <= 16'd0;
-      nak_count           <= 16'd0;
+      overflow_count       <= 16'd0;
+      window_error_count   <= 16'd0;
+      packet_error_count   <= 16'd0;
+      reads_refused_count  <= 16'd0;
+      lane_error_count     <= 16'd0;
+      nak_count            <= 16'd0;
+      replay_timeout_count <= 16'd0;
     end else begin
       if (write_valid && (write_address == ADDRESS_OVERFLOW)) begin
         overflow_count <= 16'd0;
@@ -191,6 +195,12 @@
       end else if (nak_accepted) begin
         nak_count <= saturating_add(nak_count, 3'd1);
       end
+
+      if (write_valid && (write_address == ADDRESS_REPLAY_TIMEOUTS)) begin
+        replay_timeout_count <= 16'd0;
+      end else if (replay_timed_out) begin
+        replay_timeout_count <= saturating_add(replay_timeout_count, 3'd1);
+      end
     end
   end
 
@@ -202,23 +212,24 @@
 
   always_comb begin
     case (read_address)
-      ADDRESS_ID:             read_value = IDENTITY;
-      ADDRESS_CONTROL:        read_value = {15'd0, timer_enable};
-      ADDRESS_WINDOW_LIMIT:   read_value = {9'd0, window_limit};
-      ADDRESS_REPLAY_TIMEOUT: read_value = replay_timeout;
-      ADDRESS_STATUS:         read_value = {8'd0, taps_ready, restart_acknowledged, replay_active, lane_valid, deskew_locked};
-      ADDRESS_OVERFLOW:       read_value = overflow_count;
-      ADDRESS_WINDOW_ERRORS:  read_value = window_error_count;
-      ADDRESS_PACKET_ERRORS:  read_value = packet_error_count;
-      ADDRESS_READS_REFUSED:  read_value = reads_refused_count;
-      ADDRESS_LANE_ERRORS:    read_value = lane_error_count;
-      ADDRESS_NAK_COUNT:      read_value = nak_count;
-      ADDRESS_FFE_PRE:        read_value = {8'd0, ffe_value[0]};
-      ADDRESS_FFE_MAIN:       read_value = {8'd0, ffe_value[1]};
-      ADDRESS_FFE_POST1:      read_value = {8'd0, ffe_value[2]};
-      ADDRESS_FFE_POST2:      read_value = {8'd0, ffe_value[3]};
-      ADDRESS_TAP_STATUS:     read_value = {14'd0, taps_pending, taps_ready};
-      default:                read_value = 16'd0;
+      ADDRESS_ID:              read_value = IDENTITY;
+      ADDRESS_CONTROL:         read_value = {15'd0, timer_enable};
+      ADDRESS_WINDOW_LIMIT:    read_value = {9'd0, window_limit};
+      ADDRESS_REPLAY_TIMEOUT:  read_value = replay_timeout;
+      ADDRESS_STATUS:          read_value = {8'd0, taps_ready, restart_acknowledged, replay_active, lane_valid, deskew_locked};
+      ADDRESS_OVERFLOW:        read_value = overflow_count;
+      ADDRESS_WINDOW_ERRORS:   read_value = window_error_count;
+      ADDRESS_PACKET_ERRORS:   read_value = packet_error_count;
+      ADDRESS_READS_REFUSED:   read_value = reads_refused_count;
+      ADDRESS_LANE_ERRORS:     read_value = lane_error_count;
+      ADDRESS_NAK_COUNT:       read_value = nak_count;
+      ADDRESS_REPLAY_TIMEOUTS: read_value = replay_timeout_count;
+      ADDRESS_FFE_PRE:         read_value = {8'd0, ffe_value[0]};
+      ADDRESS_FFE_MAIN:        read_value = {8'd0, ffe_value[1]};
+      ADDRESS_FFE_POST1:       read_value = {8'd0, ffe_value[2]};
+      ADDRESS_FFE_POST2:       read_value = {8'd0, ffe_value[3]};
+      ADDRESS_TAP_STATUS:      read_value = {14'd0, taps_pending, taps_ready};
+      default:                 read_value = 16'd0;
     endcase
   end
 
--- a/rtl/link_ctrl.sv
+++ b/rtl/link_ctrl.sv
@@ -35,6 +35,7 @@
   output logic [1:0]  window_error_increment,
   output logic        packet_error,
   output logic        nak_accepted,
+  output logic        replay_timed_out,
 
   // Framer
   output logic [7:0]  build_sequence,
@@ -347,6 +348,7 @@
       build_slot           <= 7'd0;
       restart_acknowledged <= 1'b0;
       nak_accepted         <= 1'b0;
+      replay_timed_out     <= 1'b0;
     end else begin
       base                 <= base_next;
       base_slot            <= base_slot_next;
@@ -360,6 +362,7 @@
       build_slot           <= build_slot_next;
       restart_acknowledged <= acknowledged_next;
       nak_accepted         <= nak_apply;
+      replay_timed_out     <= timeout_apply;
     end
   end
 
