// ----------------------------------------------------------------------
// csr.sv
// Register space of the configuration packets
// ----------------------------------------------------------------------

module csr
  import argyle_pkg::*;
(
  input  logic             clock,
  input  logic             reset,

  // Accesses from link_ctrl
  input  logic             write_valid,
  input  logic [7:0]       write_address,
  input  logic [15:0]      write_data,
  input  logic             read_valid,
  input  logic [7:0]       read_address,

  // Events
  input  logic             overflow_event,
  input  logic [1:0]       window_error_increment,
  input  logic             packet_error,
  input  logic [2:0]       lane_error_increment,
  input  logic             nak_accepted,

  // Status
  input  logic             deskew_locked,
  input  logic [3:0]       lane_valid,
  input  logic             replay_active,
  input  logic             restart_acknowledged,
  input  logic             taps_ready,
  input  logic             taps_pending,
  input  logic [3:0][7:0]  ffe_value,

  // Configuration
  output logic             timer_enable,
  output logic [6:0]       window_limit,
  output logic [15:0]      replay_timeout,

  // FFE writes to tap_engine
  output logic             ffe_write_valid,
  output logic [1:0]       ffe_write_index,
  output logic [7:0]       ffe_write_value,

  // Read queue to the framer
  output logic [2:0]       read_count,
  output logic [3:0][7:0]  response_address,
  output logic [3:0][15:0] response_data,
  input  logic             read_take,
  input  logic [2:0]       read_take_count
);

  // ----------------------------------------------------------------------
  // Addresses
  // ----------------------------------------------------------------------

  localparam logic [7:0] ADDRESS_ID             = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL        = 8'h01;
  localparam logic [7:0] ADDRESS_WINDOW_LIMIT   = 8'h02;
  localparam logic [7:0] ADDRESS_REPLAY_TIMEOUT = 8'h03;
  localparam logic [7:0] ADDRESS_STATUS         = 8'h04;
  localparam logic [7:0] ADDRESS_OVERFLOW       = 8'h05;
  localparam logic [7:0] ADDRESS_WINDOW_ERRORS  = 8'h06;
  localparam logic [7:0] ADDRESS_PACKET_ERRORS  = 8'h07;
  localparam logic [7:0] ADDRESS_READS_REFUSED  = 8'h08;
  localparam logic [7:0] ADDRESS_LANE_ERRORS    = 8'h09;
  localparam logic [7:0] ADDRESS_NAK_COUNT      = 8'h0A;
  localparam logic [7:0] ADDRESS_FFE_PRE        = 8'h10;
  localparam logic [7:0] ADDRESS_FFE_MAIN       = 8'h11;
  localparam logic [7:0] ADDRESS_FFE_POST1      = 8'h12;
  localparam logic [7:0] ADDRESS_FFE_POST2      = 8'h13;
  localparam logic [7:0] ADDRESS_TAP_STATUS     = 8'h14;

  localparam logic [15:0] IDENTITY = 16'hA75E;

  function automatic logic [15:0] saturating_add(input logic [15:0] value, input logic [2:0] amount);
    logic [16:0] sum;
    sum = {1'b0, value} + {14'd0, amount};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // ----------------------------------------------------------------------
  // Configuration registers
  // ----------------------------------------------------------------------

  logic        write_window;
  logic [6:0]  window_written;

  assign write_window = write_valid && (write_address == ADDRESS_WINDOW_LIMIT);

  // Clamp to 1..71
  always_comb begin
    if (write_data == 16'd0) begin
      window_written = 7'd1;
    end else if (write_data > 16'(WINDOW_MAX)) begin
      window_written = 7'(WINDOW_MAX);
    end else begin
      window_written = write_data[6:0];
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      timer_enable   <= 1'b1;
      window_limit   <= 7'(WINDOW_DEFAULT);
      replay_timeout <= 16'(TIMEOUT_DEFAULT);
    end else begin
      if (write_valid && (write_address == ADDRESS_CONTROL)) begin
        timer_enable <= write_data[0];
      end

      if (write_window) begin
        window_limit <= window_written;
      end

      if (write_valid && (write_address == ADDRESS_REPLAY_TIMEOUT)) begin
        replay_timeout <= write_data;
      end
    end
  end

  // FFE writes
  always_ff @(posedge clock) begin
    if (reset) begin
      ffe_write_valid <= 1'b0;
    end else begin
      ffe_write_valid <= write_valid && (write_address[7:2] == ADDRESS_FFE_PRE[7:2]);
    end
  end

  always_ff @(posedge clock) begin
    ffe_write_index <= write_address[1:0];
    ffe_write_value <= write_data[7:0];
  end

  // ----------------------------------------------------------------------
  // Counters
  // ----------------------------------------------------------------------

  // A write clears a counter and wins over an increment in the same cycle.

  logic [15:0] overflow_count;
  logic [15:0] window_error_count;
  logic [15:0] packet_error_count;
  logic [15:0] reads_refused_count;
  logic [15:0] lane_error_count;
  logic [15:0] nak_count;
  logic        read_refused;

  always_ff @(posedge clock) begin
    if (reset) begin
      overflow_count      <= 16'd0;
      window_error_count  <= 16'd0;
      packet_error_count  <= 16'd0;
      reads_refused_count <= 16'd0;
      lane_error_count    <= 16'd0;
      nak_count           <= 16'd0;
    end else begin
      if (write_valid && (write_address == ADDRESS_OVERFLOW)) begin
        overflow_count <= 16'd0;
      end else if (overflow_event) begin
        overflow_count <= saturating_add(overflow_count, 3'd1);
      end

      if (write_valid && (write_address == ADDRESS_WINDOW_ERRORS)) begin
        window_error_count <= 16'd0;
      end else begin
        window_error_count <= saturating_add(window_error_count, {1'b0, window_error_increment});
      end

      if (write_valid && (write_address == ADDRESS_PACKET_ERRORS)) begin
        packet_error_count <= 16'd0;
      end else if (packet_error) begin
        packet_error_count <= saturating_add(packet_error_count, 3'd1);
      end

      if (write_valid && (write_address == ADDRESS_READS_REFUSED)) begin
        reads_refused_count <= 16'd0;
      end else if (read_refused) begin
        reads_refused_count <= saturating_add(reads_refused_count, 3'd1);
      end

      if (write_valid && (write_address == ADDRESS_LANE_ERRORS)) begin
        lane_error_count <= 16'd0;
      end else begin
        lane_error_count <= saturating_add(lane_error_count, lane_error_increment);
      end

      if (write_valid && (write_address == ADDRESS_NAK_COUNT)) begin
        nak_count <= 16'd0;
      end else if (nak_accepted) begin
        nak_count <= saturating_add(nak_count, 3'd1);
      end
    end
  end

  // ----------------------------------------------------------------------
  // Read value
  // ----------------------------------------------------------------------

  logic [15:0] read_value;

  always_comb begin
    case (read_address)
      ADDRESS_ID:             read_value = IDENTITY;
      ADDRESS_CONTROL:        read_value = {15'd0, timer_enable};
      ADDRESS_WINDOW_LIMIT:   read_value = {9'd0, window_limit};
      ADDRESS_REPLAY_TIMEOUT: read_value = replay_timeout;
      ADDRESS_STATUS:         read_value = {8'd0, taps_ready, restart_acknowledged, replay_active, lane_valid, deskew_locked};
      ADDRESS_OVERFLOW:       read_value = overflow_count;
      ADDRESS_WINDOW_ERRORS:  read_value = window_error_count;
      ADDRESS_PACKET_ERRORS:  read_value = packet_error_count;
      ADDRESS_READS_REFUSED:  read_value = reads_refused_count;
      ADDRESS_LANE_ERRORS:    read_value = lane_error_count;
      ADDRESS_NAK_COUNT:      read_value = nak_count;
      ADDRESS_FFE_PRE:        read_value = {8'd0, ffe_value[0]};
      ADDRESS_FFE_MAIN:       read_value = {8'd0, ffe_value[1]};
      ADDRESS_FFE_POST1:      read_value = {8'd0, ffe_value[2]};
      ADDRESS_FFE_POST2:      read_value = {8'd0, ffe_value[3]};
      ADDRESS_TAP_STATUS:     read_value = {14'd0, taps_pending, taps_ready};
      default:                read_value = 16'd0;
    endcase
  end

  // ----------------------------------------------------------------------
  // Read queue
  // ----------------------------------------------------------------------

  // The queue is judged full at the start of the cycle, so a read that meets a
  // take of a full queue is still refused.

  logic       read_accepted;
  logic [2:0] taken;
  logic [2:0] remaining;

  logic [3:0][7:0]  next_address;
  logic [3:0][15:0] next_data;

  assign read_refused  = read_valid && (read_count == 3'(READ_QUEUE_DEPTH));
  assign read_accepted = read_valid && (read_count != 3'(READ_QUEUE_DEPTH));
  assign taken         = read_take ? read_take_count : 3'd0;
  assign remaining     = read_count - taken;

  always_comb begin
    next_address = response_address;
    next_data    = response_data;

    for (int i = 0; i < READ_QUEUE_DEPTH; i++) begin
      if ((i + int'(taken)) < READ_QUEUE_DEPTH) begin
        next_address[i] = response_address[i + int'(taken)];
        next_data[i]    = response_data[i + int'(taken)];
      end
    end

    if (read_accepted) begin
      next_address[remaining[1:0]] = read_address;
      next_data[remaining[1:0]]    = read_value;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      read_count <= 3'd0;
    end else begin
      read_count <= remaining + {2'd0, read_accepted};
    end
  end

  // Entries at and above read_count are never read
  always_ff @(posedge clock) begin
    response_address <= next_address;
    response_data    <= next_data;
  end

  take_within_queue : assert property (@(posedge clock) disable iff (reset)
    !read_take || ((read_take_count != 3'd0) && (read_take_count <= read_count)));

endmodule
