--- a/tb/argyle_model_pkg.sv
+++ b/tb/argyle_model_pkg.sv
@@ -624,4 +624,29 @@
     return dac_clamp(sum);
   endfunction
 
+  // ----------------------------------------------------------------------
+  // Replay timer and event counters
+  // ----------------------------------------------------------------------
+
+  // Cycles from a cycle that clears the replay timer to its expiry: it counts from the
+  // next cycle and expires 16 x REPLAY_TIMEOUT + 1 cycles later, 0 acting as 1
+  function automatic int replay_period(input int timeout);
+    /*verilator no_inline_task*/
+    return 16 * ((timeout == 0) ? 1 : timeout) + 2;
+  endfunction
+
+  // Timeouts of a timer cleared in cycle start and next cleared by an ACK, a NAK or its
+  // disable in cycle stop. A timeout in cycle stop is dropped.
+  function automatic longint replay_timeouts(input int timeout, input longint start, input longint stop);
+    /*verilator no_inline_task*/
+    if (stop <= start) return 0;
+    return (stop - start - 1) / replay_period(timeout);
+  endfunction
+
+  function automatic int counter_add(input int value, input longint amount);
+    /*verilator no_inline_task*/
+    if (longint'(value) + amount > 65535) return 65535;
+    return value + int'(amount);
+  endfunction
+
 endpackage
--- a/tb/argyle_model_tb.sv
+++ b/tb/argyle_model_tb.sv
@@ -154,6 +154,14 @@
     expect_equal("third start word", frames[110], start_word(TYPE_DATA, 8'h00, 1'b0, 1'b0, 22));
     expect_equal("fourth start word", frames[165], start_word(TYPE_DATA, 8'h00, 1'b1, 1'b0, 1));
 
+    // Replay timer: 18 cycles at a timeout of 0, and a timeout in the clearing cycle dropped
+    expect_equal("replay period 0", replay_period(0), 18);
+    expect_equal("replay period 256", replay_period(256), 4098);
+    expect_equal("timeout in the stop cycle", replay_timeouts(0, 100, 118), 0);
+    expect_equal("timeout before the stop cycle", replay_timeouts(0, 100, 119), 1);
+    expect_equal("timeouts to saturation", replay_timeouts(0, 0, 18 * 65535 + 1), 65535);
+    expect_equal("counter saturation", counter_add(65534, 5), 65535);
+
     if (errors == 0) $display("MODEL PASS");
     else $display("MODEL FAIL %0d errors", errors);
     $finish;
--- a/tb/argyle_bench_pkg.sv
+++ b/tb/argyle_bench_pkg.sv
@@ -718,6 +718,18 @@
       sync_deadline = cycle + 4 * LINE_FRAME_WORDS;
     endfunction
 
+    // Decoding stops, and starts again at a fill frame after a fill frame
+    function void pause();
+      mode = 0;
+      count = 0;
+    endfunction
+
+    function void resume(input longint cycle, input int cycles);
+      mode = 1;
+      count = 0;
+      sync_deadline = cycle + cycles;
+    endfunction
+
     function void load_taps(input int h);
       first_tap[h] = FIR_TAPS;
       for (int j = FIR_TAPS - 1; j >= 0; j--) begin
@@ -1115,6 +1127,10 @@
     longint       watch_resend_abs;
     longint       first_sent_cycle [longint];
 
+    // replays: a numbered frame at or below the one before it
+    longint       last_numbered_abs;
+    int           replays_seen;
+
     function new(input real period);
       core_period = period;
       epoch_started = 1'b0;
@@ -1171,6 +1187,8 @@
       timer_enabled = 1'b1;
       timer_resends_checked = 0;
       watch_armed = 1'b0;
+      last_numbered_abs = -1;
+      replays_seen = 0;
     endfunction
 
     function void arm_watch();
@@ -1618,6 +1636,7 @@
         restarts_seen++;
         expected_abs = 1;
         highest_abs = 0;
+        last_numbered_abs = 0;
         signature.delete();
         signature[0] = {words[0], words[FRAME_WORDS - 1]};
         base_time = {};
@@ -1655,6 +1674,8 @@
         bench_log::fail($sformatf("first numbered frame after the restart frame has seq %0d", seq));
       first_after_restart = 1'b0;
       abs = abs_of(seq);
+      if (abs <= last_numbered_abs) replays_seen++;
+      last_numbered_abs = abs;
       mark = {words[0], words[FRAME_WORDS - 1]};
       if (signature.exists(abs)) begin
         if (signature[abs] != mark)
--- a/tb/argyle_ser_tb.sv
+++ b/tb/argyle_ser_tb.sv
@@ -112,6 +112,8 @@
   bit             check_lane_errors;
   bit             check_nak_count;
   int             naks_in_ack_nak;
+  int             expect_replay_timeouts;
+  int             expect_replay_timeouts_max;
   int             window_limit_register;
   int             timeout_register;
   int             control_register;
@@ -227,6 +229,8 @@
     window_limit_register = WINDOW_DEFAULT;
     timeout_register = TIMEOUT_DEFAULT;
     control_register = 1;
+    expect_replay_timeouts = 0;
+    expect_replay_timeouts_max = 0;
     core_reset_pending_release = 1'b1;
     #(width);
     core_rst_n = 1'b1;
@@ -357,12 +361,19 @@
     wait_reads(4000.0);
     read_register(8'h06, 16'(expect_window_errors), expect_window_errors_max > expect_window_errors ? 16'h0000 : 16'hFFFF);
     if (taps_settled) read_register(8'h14, 16'h0000, 16'h0003);
+    read_register(8'h0B, 16'(expect_replay_timeouts),
+                  expect_replay_timeouts_max > expect_replay_timeouts ? 16'h0000 : 16'hFFFF);
     wait_packets(2000.0);
     wait_reads(4000.0);
     if (expect_window_errors_max > expect_window_errors &&
         (receiver.last_read_data[6] < expect_window_errors || receiver.last_read_data[6] > expect_window_errors_max))
       bench_log::fail($sformatf("WINDOW_ERRORS reads %0d, expected %0d to %0d", receiver.last_read_data[6],
                                 expect_window_errors, expect_window_errors_max));
+    if (expect_replay_timeouts_max > expect_replay_timeouts &&
+        (receiver.last_read_data[8'h0B] < expect_replay_timeouts ||
+         receiver.last_read_data[8'h0B] > expect_replay_timeouts_max))
+      bench_log::fail($sformatf("REPLAY_TIMEOUTS reads %0d, expected %0d to %0d", receiver.last_read_data[8'h0B],
+                                expect_replay_timeouts, expect_replay_timeouts_max));
     if (check_nak_count) begin
       read_register(8'h0A, 16'(sender.naks_sent + naks_in_ack_nak), 16'hFFFF);
       wait_reads(4000.0);
@@ -459,28 +470,26 @@
     longint start_edge;
     longint expected_boundary;
     longint expected_abs;
+    longint timeouts;
     real    write_time;
     real    sample_time;
     real    hold;
     real    limit;
     int     period;
+    bit     empty;
 
     // The timer counts from the cycle after the boundary and fires 16 x REPLAY_TIMEOUT + 1
     // cycles after that
     period = 16 * timeout_register + 2;
-    video.paused = 1'b1;
-    limit = $realtime + 8000.0;
-    highest = -1;
-    while ((receiver.highest_abs != highest || receiver.base_before($realtime - 100.0) != highest + 1) &&
-           $realtime < limit) begin
-      highest = receiver.highest_abs;
-      #(300.0);
-    end
-    if (receiver.base_before($realtime - 100.0) != receiver.highest_abs + 1) begin
-      bench_log::fail($sformatf("window not empty before the timeout case: base %0d, highest frame sent %0d",
-                                receiver.base_before($realtime - 100.0), receiver.highest_abs));
-      return;
-    end
+    wait_window_empty(empty);
+    if (!empty) return;
+
+    // REPLAY_TIMEOUTS from 0, cleared while the empty window stops the timer
+    write_register(8'h0B, 16'h8000 >> lag);
+    wait_packets(500.0);
+    wait_ns(50.0);
+    expect_replay_timeouts = 0;
+    expect_replay_timeouts_max = 0;
     hold_acks();
     highest = receiver.highest_abs;
     receiver.arm_watch();
@@ -545,11 +554,121 @@
                                 first, lag, fire, receiver.watch_resend_abs, receiver.watch_resend_cycle, expected_abs,
                                 expected_boundary + BOUNDARY_TO_DAC));
     receiver.watch_armed = 1'b0;
+
+    // Only at lag 1 is the expiry before the ACK counted. The ACK restarts the timer, which
+    // then runs until CONTROL bit 0 is cleared.
+    stop_timer(fire + lag, cycle, timeouts);
+    expect_replay_timeouts = counter_add(int'(replay_timeouts(timeout_register, boundary, fire + lag)), timeouts);
+    expect_replay_timeouts_max = expect_replay_timeouts;
     sender.ack_enabled = 1'b1;
+    read_register(8'h0B, 16'(expect_replay_timeouts), 16'hFFFF);
+    wait_reads(3000.0);
+    write_register(8'h01, 16'h0001);
+    expect_replay_timeouts_max = 65535;
     video.load = 0.7;
     wait_lines(2, 4000.0);
   endtask
 
+  // Waits until every frame sent is acknowledged, with the video paused, so that the replay
+  // timer is stopped
+  task automatic wait_window_empty(output bit empty);
+    longint highest;
+    real    limit;
+    video.paused = 1'b1;
+    limit = $realtime + 8000.0;
+    highest = -1;
+    while ((receiver.highest_abs != highest || receiver.base_before($realtime - 100.0) != highest + 1) &&
+           $realtime < limit) begin
+      highest = receiver.highest_abs;
+      #(300.0);
+    end
+    empty = receiver.base_before($realtime - 100.0) == receiver.highest_abs + 1;
+    if (!empty)
+      bench_log::fail($sformatf("window not empty before the timeout case: base %0d, highest frame sent %0d",
+                                receiver.base_before($realtime - 100.0), receiver.highest_abs));
+  endtask
+
+  // From an empty window, ACKs are held and one frame is let out; its boundary cycle clears
+  // the timer for the last time before it runs
+  task automatic start_timer(output longint start);
+    longint highest;
+    real    limit;
+    hold_acks();
+    highest = receiver.highest_abs;
+    receiver.arm_watch();
+    video.load = 0.95;
+    video.paused = 1'b0;
+    limit = $realtime + 3000.0;
+    while (receiver.watch_new_cycle < 0 && $realtime < limit) #(1.0);
+    video.paused = 1'b1;
+    receiver.watch_armed = 1'b0;
+    start = receiver.watch_new_cycle - BOUNDARY_TO_DAC;
+    if (receiver.watch_new_cycle < 0 || receiver.watch_new_abs != highest + 1) begin
+      bench_log::fail($sformatf("no frame %0d sent after the window was empty", highest + 1));
+      start = cycle;
+    end
+  endtask
+
+  // bc_clk edge that starts a packet whose entry takes effect SAMPLE_TO_APPLY cycles after its
+  // first sample, at or after cycle not_before and at least 5 cycles from every expiry of a
+  // timer cleared in cycle start
+  function automatic longint edge_between_expiries(input longint start, input longint not_before,
+                                                   output longint effect);
+    longint start_edge;
+    real    write_time;
+    int     period;
+    int     phase;
+    period = replay_period(timeout_register);
+    start_edge = sender.current_edge + 6;
+    forever begin
+      write_time = sender.time_of_edge(start_edge + 4) + 3.0 * BC_PERIOD;
+      effect = cycle + longint'($floor((write_time - cycle_time) / core_period)) + 1 + SAMPLE_TO_APPLY;
+      phase = int'((effect - start) % period);
+      if (effect >= not_before && phase >= 5 && period - phase >= 5) break;
+      start_edge++;
+    end
+    return start_edge;
+  endfunction
+
+  task automatic send_timed(input logic [39:0] packet, input longint start_edge);
+    sender.send_at(packet, start_edge);
+    while (sender.timed_pending || sender.byte_index < 5) #(1.0);
+  endtask
+
+  // The model's timeouts up to a packet's effect, which must not change within 3 cycles of it
+  function automatic longint timeouts_until(input longint start, input longint effect);
+    longint timeouts;
+    timeouts = replay_timeouts(timeout_register, start, effect);
+    if (replay_timeouts(timeout_register, start, effect - 3) != timeouts ||
+        replay_timeouts(timeout_register, start, effect + 3) != timeouts)
+      bench_log::fail($sformatf("packet effect at cycle %0d within 3 cycles of a timer expiry", effect));
+    return timeouts;
+  endfunction
+
+  // CONTROL bit 0 cleared between two expiries of a timer cleared in cycle start
+  task automatic stop_timer(input longint start, input longint not_before, output longint timeouts);
+    longint start_edge;
+    longint effect;
+    start_edge = edge_between_expiries(start, not_before, effect);
+    timeouts = timeouts_until(start, effect);
+    send_timed(make_packet(PACKET_WRITE, 8'h01, 8'h00, 8'h00), start_edge);
+    control_register = 0;
+    bench_log::note($sformatf("replay timer stopped in cycle %0d, %0d timeouts after cycle %0d", effect, timeouts,
+                              start));
+  endtask
+
+  // REPLAY_TIMEOUTS read between two expiries of the running timer
+  task automatic read_timeouts_between(input longint start, input longint not_before);
+    longint start_edge;
+    longint effect;
+    int     value;
+    start_edge = edge_between_expiries(start, not_before, effect);
+    value = counter_add(0, timeouts_until(start, effect));
+    receiver.expect_read(8'h0B, 16'(value), 16'hFFFF, 0);
+    send_timed(make_packet(PACKET_READ, 8'h0B, 8'h00, 8'h00), start_edge);
+    bench_log::note($sformatf("REPLAY_TIMEOUTS read in cycle %0d, expected %0d", effect, value));
+  endtask
+
   task automatic finish_test();
     finished = 1'b1;
     $display("FIGURE cycles %0d", cycle);
@@ -959,6 +1078,7 @@
     while (video.active_left() < 20) #(1.0);
     core_reset_pulse(12.0);
     release_time = $realtime;
+    expect_replay_timeouts_max = 65535;
     bench_log::note($sformatf("core reset with the deserializer expecting frame %0d", old_expected));
     receiver.hold_restart_ack = 1'b1;
     wait_ns(2000.0);
@@ -1047,7 +1167,8 @@
     wait_link(1, 9000.0);
     wait_lines(4, 4000.0);
 
-    // Default limit 36
+    // Default limit 36; the timeouts while ACKs are withheld are not predicted
+    expect_replay_timeouts_max = 65535;
     withhold(36, 3000.0);
     video.paused = 1'b1;
     sender.ack_enabled = 1'b1;
@@ -1168,7 +1289,10 @@
     receiver.corrupt_data = 1;
     wait_lines(3, 3000.0);
 
-    // All slots full: reads queue, then refusals, then reads and an ACK together
+    // All slots full: reads queue, then refusals, then reads and an ACK together. ACKs are
+    // held for about 7 us, which the replay timer's 4098 cycles fit into once, or twice at most.
+    expect_replay_timeouts = 1;
+    expect_replay_timeouts_max = 2;
     sender.ack_enabled = 1'b0;
     receiver.overflow_accounting = 1'b1;
     video.load = 0.85;
@@ -1198,6 +1322,7 @@
     check_registers();
 
     // Replay timer at a programmed timeout of 40 x 16 cycles while ACKs are held back
+    expect_replay_timeouts_max = 65535;
     write_register(8'h03, 16'd40);
     read_register(8'h03, 16'd40, 16'hFFFF);
     wait_reads(3000.0);
@@ -1232,6 +1357,9 @@
     read_register(8'h06, 16'h0000, 16'hFFFF);
     read_register(8'h03, 16'd256, 16'hFFFF);
     wait_reads(3000.0);
+    write_register(8'h0B, 16'h0001);
+    read_register(8'h0B, 16'h0000, 16'hFFFF);
+    wait_reads(3000.0);
   endtask
 
   // Lane code and disparity errors, back-channel CRC errors and unknown types
@@ -1300,6 +1428,104 @@
     wait_reads(3000.0);
   endtask
 
+  // REPLAY_TIMEOUTS: each timeout counted, a clear by any write, saturation, and a core reset
+  // alone in mid-traffic with reads as soon as the back channel takes packets again
+  task automatic test_replay_timeouts();
+    longint start;
+    longint timeouts;
+    int     replays;
+    int     answered;
+    bit     empty;
+    wait_link(1, 9000.0);
+    wait_lines(2, 3000.0);
+
+    // Timeout of 4 x 16 cycles, more than a frame, so each timeout is a resend from base
+    wait_window_empty(empty);
+    write_register(8'h03, 16'd4);
+    wait_packets(500.0);
+    replays = receiver.replays_seen;
+    start_timer(start);
+    stop_timer(start, start + 7 * replay_period(timeout_register), timeouts);
+    wait_ns(250.0);
+    if (receiver.replays_seen - replays != timeouts)
+      bench_log::fail($sformatf("%0d replays seen at dac_code, the model counts %0d timeouts",
+                                receiver.replays_seen - replays, timeouts));
+    expect_replay_timeouts = counter_add(0, timeouts);
+    expect_replay_timeouts_max = expect_replay_timeouts;
+    sender.ack_enabled = 1'b1;
+    read_register(8'h0B, 16'(expect_replay_timeouts), 16'hFFFF);
+    wait_reads(3000.0);
+
+    // Cleared by a write of any data
+    write_register(8'h03, 16'd256);
+    wait_window_empty(empty);
+    write_register(8'h0B, 16'hC35A);
+    read_register(8'h0B, 16'h0000, 16'hFFFF);
+    write_register(8'h01, 16'h0001);
+    wait_reads(3000.0);
+    expect_replay_timeouts = 0;
+    expect_replay_timeouts_max = 0;
+
+    // Timeout of 0, acting as 1: a timeout every 18 cycles saturates the count after 1.18 ms.
+    // The DAC decoder is paused meanwhile, since the line carries only resends of base, and
+    // the frames that it misses are resent by the timer afterwards.
+    write_register(8'h03, 16'd0);
+    wait_packets(500.0);
+    wait_window_empty(empty);
+    start_timer(start);
+    read_timeouts_between(start, start + 20 * replay_period(0));
+    decoder.pause();
+    wait_ns(real'(start + 65530 * replay_period(0) - 500 - cycle) * core_period);
+    read_timeouts_between(start, start + 65530 * replay_period(0));
+    stop_timer(start, start + 65545 * replay_period(0), timeouts);
+    expect_replay_timeouts = counter_add(0, timeouts);
+    expect_replay_timeouts_max = expect_replay_timeouts;
+    read_register(8'h0B, 16'(expect_replay_timeouts), 16'hFFFF);
+    wait_packets(1000.0);
+
+    // The timer, still stopped, leaves fill frames once the replay ends, where the decoder finds
+    // the frame boundary again; the frames that it missed are then resent by the timer
+    decoder.resume(cycle, 4000);
+    while (decoder.mode == 1) #(10.0);
+    sender.ack_enabled = 1'b1;
+    write_register(8'h01, 16'h0001);
+    wait_reads(20000.0);
+    write_register(8'h03, 16'd256);
+    wait_packets(500.0);
+    drain(8000.0);
+
+    // Core reset alone in mid-line, with the count at 16'hFFFF. Four reads follow back to back
+    // from within the reset, and those that end before the back-channel buffer's handshake are
+    // lost, so the first answered is taken within a packet time of the first cycle possible.
+    video.load = 0.7;
+    wait_lines(3, 4000.0);
+    while (video.active_left() < 20) #(1.0);
+    hold_acks();
+    answered = receiver.reads_answered;
+    fork
+      core_reset_pulse(61.3);
+      begin
+        wait_ns(20.0);
+        for (int i = 0; i < 4; i++) begin
+          receiver.expect_read(8'h0B, 16'h0000, 16'hFFFF, 2);
+          sender.send(PACKET_READ, 8'h0B, 8'h00, 8'h00);
+        end
+      end
+    join
+    wait_packets(1000.0);
+    sender.ack_enabled = 1'b1;
+    wait_link(2, 9000.0);
+    wait_reads(3000.0);
+    if (receiver.reads_answered == answered)
+      bench_log::fail("no read of REPLAY_TIMEOUTS answered after the core reset");
+    else
+      bench_log::note($sformatf("reads after the core reset: read %0d of 4 is the first answered",
+                                5 - (receiver.reads_answered - answered)));
+    wait_lines(2, 4000.0);
+    drain(6000.0);
+    check_registers();
+  endtask
+
   // Register reads during active video and lines of odd lengths
   task automatic test_control_frames();
     longint column;
@@ -1377,6 +1603,8 @@
     check_lane_errors = 1'b1;
     check_nak_count = 1'b0;
     naks_in_ack_nak = 0;
+    expect_replay_timeouts = 0;
+    expect_replay_timeouts_max = 0;
     window_limit_register = WINDOW_DEFAULT;
     timeout_register = TIMEOUT_DEFAULT;
     control_register = 1;
@@ -1402,6 +1630,7 @@
     if (test_name == "resets") watchdog_ns = 50000.0;
     if (test_name == "window") watchdog_ns = 50000.0;
     if (test_name == "collisions") watchdog_ns = 50000.0;
+    if (test_name == "replay_timeouts") watchdog_ns = 1400000.0;
     if (test_name == "control_frames") begin
       video.lines_per_picture = 4;
       video.load = 0.8;
@@ -1461,18 +1690,19 @@
                               test_name, seed, core_period, FIR_TAPS, serializer[0].skew, serializer[1].skew,
                               serializer[2].skew, serializer[3].skew, ssc_enabled));
     case (test_name)
-      "workload":       test_workload();
-      "resets":         test_resets();
-      "skew":           test_skew();
-      "taps":           test_taps();
-      "read_lost":      test_read_lost();
-      "restart":        test_restart();
-      "lock_mid":       test_lock_mid();
-      "window":         test_window();
-      "collisions":     test_collisions();
-      "errors":         test_errors();
-      "control_frames": test_control_frames();
-      default:          bench_log::fail($sformatf("unknown test %s", test_name));
+      "workload":        test_workload();
+      "resets":          test_resets();
+      "skew":            test_skew();
+      "taps":            test_taps();
+      "read_lost":       test_read_lost();
+      "restart":         test_restart();
+      "lock_mid":        test_lock_mid();
+      "window":          test_window();
+      "collisions":      test_collisions();
+      "errors":          test_errors();
+      "control_frames":  test_control_frames();
+      "replay_timeouts": test_replay_timeouts();
+      default:           bench_log::fail($sformatf("unknown test %s", test_name));
     endcase
     if (!finished) finish_test();
   end
--- a/design.json
+++ b/design.json
@@ -60,7 +60,8 @@
       "+test=window",
       "+test=collisions",
       "+test=errors",
-      "+test=control_frames"
+      "+test=control_frames",
+      "+test=replay_timeouts"
     ]
   },
   "spec": "doc/plan.rst",
