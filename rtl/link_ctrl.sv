// ----------------------------------------------------------------------
// link_ctrl.sv
// Back-channel commands, go-back-N pointers and replay timer
// ----------------------------------------------------------------------

module link_ctrl
  import argyle_pkg::*;
(
  input  logic        clock,
  input  logic        reset,

  // bc_fifo read side
  input  logic        entry_valid,
  input  logic [27:0] entry,
  output logic        entry_pop,

  // Tap updates to tap_engine
  output logic        tap_update_valid,
  output logic [1:0]  tap_update_index,
  output logic [7:0]  tap_update_step,

  // Accesses to csr
  output logic        csr_write_valid,
  output logic [7:0]  csr_write_address,
  output logic [15:0] csr_write_data,
  output logic        csr_read_valid,
  output logic [7:0]  csr_read_address,

  // Configuration and status
  input  logic        timer_enable,
  input  logic [6:0]  window_limit,
  input  logic [15:0] replay_timeout,
  output logic        replay_active,
  output logic        restart_acknowledged,
  output logic [1:0]  window_error_increment,
  output logic        packet_error,
  output logic        nak_accepted,

  // Framer
  output logic [7:0]  build_sequence,
  output logic [6:0]  build_slot,
  output logic        slot_free,
  output logic        restart_due,
  input  logic        frame_built,
  input  logic        restart_built,

  // Scheduler
  output logic        next_frame_stored,
  output logic [10:0] next_frame_address,
  input  logic        frame_taken
);

  // ----------------------------------------------------------------------
  // Slot arithmetic
  // ----------------------------------------------------------------------

  // A slot's first entry is 28 x slot, kept as 7 x slot (a quarter address)
  // beside each slot counter so that no multiply sits in the NAK path.
  localparam int QUARTER_SLOT = SLOT_ENTRIES / 4;
  localparam int QUARTER_WRAP = SLOTS * QUARTER_SLOT;

  function automatic logic [6:0] slot_add(input logic [6:0] slot, input logic [6:0] offset);
    logic [7:0] sum;
    sum = {1'b0, slot} + {1'b0, offset};
    return (sum >= 8'(SLOTS)) ? 7'(sum - 8'(SLOTS)) : sum[6:0];
  endfunction

  function automatic logic [8:0] quarter_add(input logic [8:0] quarter, input logic [6:0] offset);
    logic [9:0] sum;
    sum = {1'b0, quarter} + 10'(offset) * 10'(QUARTER_SLOT);
    return (sum >= 10'(QUARTER_WRAP)) ? 9'(sum - 10'(QUARTER_WRAP)) : sum[8:0];
  endfunction

  // ----------------------------------------------------------------------
  // Quiet period after reset
  // ----------------------------------------------------------------------

  logic [11:0] quiet_count;
  logic        quiet;
  logic        restart_built_seen;

  always_ff @(posedge clock) begin
    if (reset) begin
      quiet_count        <= 12'd0;
      quiet              <= 1'b1;
      restart_built_seen <= 1'b0;
      restart_due        <= 1'b0;
    end else begin
      if (quiet) begin
        quiet_count <= quiet_count + 12'd1;
      end

      if (quiet_count == 12'(QUIET_CYCLES - 1)) begin
        quiet <= 1'b0;
      end

      if (restart_built) begin
        restart_built_seen <= 1'b1;
      end

      restart_due <= !quiet && !restart_built_seen && !restart_built;
    end
  end

  // ----------------------------------------------------------------------
  // Entry read and decode
  // ----------------------------------------------------------------------

  // One entry is taken in every cycle that holds one.

  logic [3:0] entry_type;
  logic [7:0] entry_byte1;
  logic [7:0] entry_byte2;
  logic [7:0] entry_byte3;
  logic       entry_ack;
  logic       entry_nak;

  logic       decode_ack;
  logic       decode_nak;
  logic [7:0] decode_ack_sequence;
  logic [7:0] decode_ack_next;
  logic [7:0] decode_nak_sequence;

  assign entry_pop = entry_valid;

  assign {entry_type, entry_byte1, entry_byte2, entry_byte3} = entry;

  // ACKs and NAKs of the quiet period are dropped uncounted.
  assign entry_ack = entry_valid && !quiet && ((entry_type == PACKET_ACK) || (entry_type == PACKET_ACK_NAK));
  assign entry_nak = entry_valid && !quiet && ((entry_type == PACKET_NAK) || (entry_type == PACKET_ACK_NAK));

  always_ff @(posedge clock) begin
    if (reset) begin
      decode_ack       <= 1'b0;
      decode_nak       <= 1'b0;
      tap_update_valid <= 1'b0;
      csr_write_valid  <= 1'b0;
      csr_read_valid   <= 1'b0;
      packet_error     <= 1'b0;
    end else begin
      decode_ack       <= entry_ack;
      decode_nak       <= entry_nak;
      tap_update_valid <= entry_valid && (entry_type == PACKET_TAP) && (entry_byte1[7:2] == 6'd0);
      csr_write_valid  <= entry_valid && (entry_type == PACKET_WRITE);
      csr_read_valid   <= entry_valid && (entry_type == PACKET_READ);
      packet_error     <= entry_valid && ((entry_type == PACKET_ERROR) || (entry_type > PACKET_READ));
    end
  end

  always_ff @(posedge clock) begin
    decode_ack_sequence <= entry_byte1;
    decode_ack_next     <= entry_byte1 + 8'd1;
    decode_nak_sequence <= (entry_type == PACKET_ACK_NAK) ? entry_byte2 : entry_byte1;
    tap_update_index    <= entry_byte1[1:0];
    tap_update_step     <= entry_byte2;
    csr_write_address   <= entry_byte1;
    csr_write_data      <= {entry_byte3, entry_byte2};
    csr_read_address    <= entry_byte1;
  end

  // ----------------------------------------------------------------------
  // Pointers
  // ----------------------------------------------------------------------

  // Offsets count from base: send_offset = next_send - base, sent_offset =
  // sent_high + 1 - base and build_offset = next_build - base, 0 to 72 each.

  logic [7:0] base;
  logic [6:0] base_slot;
  logic [8:0] base_quarter;
  logic [6:0] send_offset;
  logic [6:0] send_slot;
  logic [8:0] send_quarter;
  logic [6:0] sent_offset;
  logic [6:0] build_offset;

  // ----------------------------------------------------------------------
  // Window check
  // ----------------------------------------------------------------------

  // The check runs against the base that the apply stage writes in the same
  // cycle, so that two entries in consecutive cycles see each other. A number
  // n is in the window when advance <= n - base < sent_offset, where advance
  // is that base move.

  logic       check_ack_ok;
  logic       check_nak_ok;
  logic [7:0] check_ack_next;
  logic [7:0] check_nak;
  logic [6:0] check_ack_offset;
  logic [6:0] check_ack_advance;
  logic [6:0] check_nak_offset;

  logic       ack_apply;
  logic       nak_apply;
  logic [6:0] advance;

  logic [7:0] ack_distance;
  logic [7:0] nak_distance;
  logic       ack_in_window;
  logic       nak_in_window;
  logic       ack_ok;
  logic       nak_ok;

  assign ack_apply = check_ack_ok;
  assign nak_apply = check_nak_ok;

  always_comb begin
    if (nak_apply) begin
      advance = check_nak_offset;
    end else if (ack_apply) begin
      advance = check_ack_advance;
    end else begin
      advance = 7'd0;
    end
  end

  assign ack_distance  = decode_ack_sequence - base;
  assign nak_distance  = decode_nak_sequence - base;
  assign ack_in_window = (ack_distance >= {1'b0, advance}) && (ack_distance < {1'b0, sent_offset});
  assign nak_in_window = (nak_distance >= {1'b0, advance}) && (nak_distance < {1'b0, sent_offset});
  assign ack_ok        = decode_ack && ack_in_window;

  // In an ACK+NAK packet the NAK must lie beyond an accepted ACK.
  assign nak_ok = decode_nak && nak_in_window && !(ack_ok && (nak_distance <= ack_distance));

  always_ff @(posedge clock) begin
    if (reset) begin
      check_ack_ok           <= 1'b0;
      check_nak_ok           <= 1'b0;
      window_error_increment <= 2'd0;
    end else begin
      check_ack_ok           <= ack_ok;
      check_nak_ok           <= nak_ok;
      window_error_increment <= 2'(decode_ack && !ack_ok) + 2'(decode_nak && !nak_ok);
    end
  end

  always_ff @(posedge clock) begin
    check_ack_next    <= decode_ack_next;
    check_nak         <= decode_nak_sequence;
    check_ack_offset  <= 7'(decode_ack_sequence - base - {1'b0, advance});
    check_ack_advance <= 7'(decode_ack_next - base - {1'b0, advance});
    check_nak_offset  <= 7'(decode_nak_sequence - base - {1'b0, advance});
  end

  // ----------------------------------------------------------------------
  // Replay timer
  // ----------------------------------------------------------------------

  logic [19:0] timer_count;
  logic        timer_fire;
  logic        timer_clear;
  logic        timeout_apply;
  logic [15:0] timeout_units;

  assign timeout_units = (replay_timeout == 16'd0) ? 16'd1 : replay_timeout;

  // An applied ACK clears the timer, so a timeout in its cycle is dropped.
  assign timeout_apply = timer_fire && !ack_apply && !nak_apply;
  assign timer_clear   = ack_apply || nak_apply || timeout_apply || !timer_enable || (sent_offset == 7'd0);

  always_ff @(posedge clock) begin
    if (reset || timer_clear) begin
      timer_count <= 20'd0;
      timer_fire  <= 1'b0;
    end else begin
      timer_count <= timer_count + 20'd1;
      timer_fire  <= timer_count == {timeout_units, 4'd0};
    end
  end

  // ----------------------------------------------------------------------
  // Apply
  // ----------------------------------------------------------------------

  // next_send priority: NAK, timeout, ACK catch-up, then the frame taken.

  logic       new_taken;
  logic       catch_up;
  logic       redirect;
  logic [7:0] base_next;
  logic [6:0] base_slot_next;
  logic [8:0] base_quarter_next;
  logic [6:0] send_offset_next;
  logic [6:0] send_slot_next;
  logic [8:0] send_quarter_next;
  logic [6:0] sent_offset_next;
  logic [6:0] build_offset_next;
  logic [6:0] build_slot_next;
  logic       acknowledged_next;
  logic [6:0] limit_next;

  assign new_taken = frame_taken && (send_offset == sent_offset);
  assign catch_up  = ack_apply && (send_offset <= check_ack_offset);
  assign redirect  = nak_apply || timeout_apply || catch_up;

  always_comb begin
    if (nak_apply) begin
      base_next         = check_nak;
      base_slot_next    = slot_add(base_slot, check_nak_offset);
      base_quarter_next = quarter_add(base_quarter, check_nak_offset);
    end else if (ack_apply) begin
      base_next         = check_ack_next;
      base_slot_next    = slot_add(base_slot, check_ack_advance);
      base_quarter_next = quarter_add(base_quarter, check_ack_advance);
    end else begin
      base_next         = base;
      base_slot_next    = base_slot;
      base_quarter_next = base_quarter;
    end

    if (redirect) begin
      send_offset_next  = 7'd0;
      send_slot_next    = base_slot_next;
      send_quarter_next = base_quarter_next;
    end else if (frame_taken) begin
      send_offset_next  = send_offset + 7'd1 - advance;
      send_slot_next    = slot_add(send_slot, 7'd1);
      send_quarter_next = quarter_add(send_quarter, 7'd1);
    end else begin
      send_offset_next  = send_offset - advance;
      send_slot_next    = send_slot;
      send_quarter_next = send_quarter;
    end
  end

  assign sent_offset_next  = sent_offset - advance + 7'(new_taken);
  assign build_offset_next = build_offset - advance + 7'(frame_built);
  assign build_slot_next   = frame_built ? slot_add(build_slot, 7'd1) : build_slot;
  assign acknowledged_next = restart_acknowledged || ack_apply;

  // Only the restart frame may be outstanding until its ACK.
  assign limit_next = acknowledged_next ? window_limit : 7'd1;

  always_ff @(posedge clock) begin
    if (reset) begin
      base                 <= 8'd0;
      base_slot            <= 7'd0;
      base_quarter         <= 9'd0;
      send_offset          <= 7'd0;
      send_slot            <= 7'd0;
      send_quarter         <= 9'd0;
      sent_offset          <= 7'd0;
      build_offset         <= 7'd0;
      build_sequence       <= 8'd0;
      build_slot           <= 7'd0;
      restart_acknowledged <= 1'b0;
      nak_accepted         <= 1'b0;
    end else begin
      base                 <= base_next;
      base_slot            <= base_slot_next;
      base_quarter         <= base_quarter_next;
      send_offset          <= send_offset_next;
      send_slot            <= send_slot_next;
      send_quarter         <= send_quarter_next;
      sent_offset          <= sent_offset_next;
      build_offset         <= build_offset_next;
      build_sequence       <= build_sequence + 8'(frame_built);
      build_slot           <= build_slot_next;
      restart_acknowledged <= acknowledged_next;
      nak_accepted         <= nak_apply;
    end
  end

  assign next_frame_address = {send_quarter, 2'b00};

  // ----------------------------------------------------------------------
  // Offer and free slot, from the next pointer values
  // ----------------------------------------------------------------------

  // resend_gap = sent_offset - send_offset and build_gap = build_offset -
  // send_offset are kept as registers so that the offer needs no subtraction
  // after the pointer update.

  logic [6:0] resend_gap;
  logic [6:0] build_gap;
  logic [6:0] resend_gap_next;
  logic [6:0] build_gap_next;
  logic       window_open_next;
  logic       buffer_full_next;

  always_comb begin
    if (redirect) begin
      resend_gap_next = sent_offset_next;
      build_gap_next  = build_offset_next;
    end else begin
      resend_gap_next = resend_gap - 7'(frame_taken && !new_taken);
      build_gap_next  = build_gap + 7'(frame_built) - 7'(frame_taken);
    end
  end

  assign window_open_next = redirect || ({1'b0, send_offset} + 8'(frame_taken) < {1'b0, limit_next} + {1'b0, advance});

  // build_offset is 72 only when no frame is being built.
  assign buffer_full_next = (advance == 7'd0)
                         && ((build_offset == 7'(SLOTS)) || ((build_offset == 7'(SLOTS - 1)) && frame_built));

  // The scheduler reads a taken frame's slot on every other cycle for 55
  // cycles. The framer must not start into that slot although an ACK may
  // already have freed it.
  localparam logic [5:0] READ_CYCLES = 6'(2 * (SLOT_ENTRIES - 1) + 1);

  logic [5:0] reading_count;
  logic [6:0] reading_slot;
  logic [5:0] reading_count_next;
  logic [6:0] reading_slot_next;

  always_comb begin
    if (frame_taken) begin
      reading_count_next = READ_CYCLES;
      reading_slot_next  = send_slot;
    end else begin
      reading_count_next = (reading_count == 6'd0) ? 6'd0 : reading_count - 6'd1;
      reading_slot_next  = reading_slot;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      resend_gap        <= 7'd0;
      build_gap         <= 7'd0;
      reading_count     <= 6'd0;
      reading_slot      <= 7'd0;
      next_frame_stored <= 1'b0;
      replay_active     <= 1'b0;
      slot_free         <= 1'b0;
    end else begin
      resend_gap        <= resend_gap_next;
      build_gap         <= build_gap_next;
      reading_count     <= reading_count_next;
      reading_slot      <= reading_slot_next;
      replay_active     <= resend_gap_next != 7'd0;
      next_frame_stored <= (resend_gap_next != 7'd0) || ((build_gap_next != 7'd0) && window_open_next);
      slot_free         <= !buffer_full_next
                        && !((reading_count_next != 6'd0) && (reading_slot_next == build_slot_next));
    end
  end

  // ----------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------

  pointers_in_order : assert property (@(posedge clock) disable iff (reset)
    (send_offset <= sent_offset) && (sent_offset <= build_offset) && (build_offset <= 7'(SLOTS)));

  gaps_match_offsets : assert property (@(posedge clock) disable iff (reset)
    (resend_gap == sent_offset - send_offset) && (build_gap == build_offset - send_offset));

  quarter_matches_slot : assert property (@(posedge clock) disable iff (reset)
    (base_quarter == 9'(base_slot) * 9'(QUARTER_SLOT)) && (send_quarter == 9'(send_slot) * 9'(QUARTER_SLOT)));

endmodule
