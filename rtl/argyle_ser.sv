// ----------------------------------------------------------------------
// argyle_ser.sv
// PAM4 serializer link layer, top level
// ----------------------------------------------------------------------

module argyle_ser
  import argyle_pkg::*;
(
  input  logic         lane0_clk,
  input  logic         lane0_rst_n,
  input  logic [39:0]  lane0_data,
  input  logic         lane1_clk,
  input  logic         lane1_rst_n,
  input  logic [39:0]  lane1_data,
  input  logic         lane2_clk,
  input  logic         lane2_rst_n,
  input  logic [39:0]  lane2_data,
  input  logic         lane3_clk,
  input  logic         lane3_rst_n,
  input  logic [39:0]  lane3_data,

  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         bc_clk,
  input  logic         bc_rst_n,
  input  logic [7:0]   bc_data,

  output logic [127:0] dac_code,

  input  logic [255:0] stream_in,
  output logic [255:0] stream_out,

  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  localparam int LANES = 4;

  // ----------------------------------------------------------------------
  // Scan
  // ----------------------------------------------------------------------

  // Chains are stitched after placement, so the RTL only reserves the pins.
  assign scan_out = '0;

  // ----------------------------------------------------------------------
  // Lane ports
  // ----------------------------------------------------------------------

  logic [LANES-1:0]       lane_clock;
  logic [LANES-1:0]       lane_reset_n;
  logic [LANES-1:0][39:0] lane_data;

  assign lane_clock[0]   = lane0_clk;
  assign lane_clock[1]   = lane1_clk;
  assign lane_clock[2]   = lane2_clk;
  assign lane_clock[3]   = lane3_clk;
  assign lane_reset_n[0] = lane0_rst_n;
  assign lane_reset_n[1] = lane1_rst_n;
  assign lane_reset_n[2] = lane2_rst_n;
  assign lane_reset_n[3] = lane3_rst_n;
  assign lane_data[0]    = lane0_data;
  assign lane_data[1]    = lane1_data;
  assign lane_data[2]    = lane2_data;
  assign lane_data[3]    = lane3_data;

  // ----------------------------------------------------------------------
  // Domain resets
  // ----------------------------------------------------------------------

  logic core_reset;
  logic bc_reset;

  reset_sync u_core_reset_sync (
    .clock     (core_clk),
    .reset_n   (core_rst_n),
    .test_mode (test_mode),
    .reset     (core_reset)
  );

  reset_sync u_bc_reset_sync (
    .clock     (bc_clk),
    .reset_n   (bc_rst_n),
    .test_mode (test_mode),
    .reset     (bc_reset)
  );

  // ----------------------------------------------------------------------
  // Lane receivers and lane buffers
  // ----------------------------------------------------------------------

  logic [LANES-1:0]       lane_read_valid;
  logic [LANES-1:0][38:0] lane_read_entry;
  logic [LANES-1:0]       lane_read_ready;
  logic [LANES-1:0][4:0]  lane_read_level;
  logic [LANES-1:0]       lane_read_pop;

  for (genvar n = 0; n < LANES; n++) begin : g_lane

    logic        reset;
    logic [37:0] entry;

    reset_sync u_reset_sync (
      .clock     (lane_clock[n]),
      .reset_n   (lane_reset_n[n]),
      .test_mode (test_mode),
      .reset     (reset)
    );

    // Symbol lock is not reported, only lane validity as the deskew sees it.
    /* verilator lint_off PINCONNECTEMPTY */
    lane_rx u_lane_rx (
      .clock     (lane_clock[n]),
      .reset     (reset),
      .lane_data (lane_data[n]),
      .entry     (entry),
      .locked    ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    lane_fifo u_lane_fifo (
      .write_clock        (lane_clock[n]),
      .write_port_reset_n (lane_reset_n[n]),
      .read_clock         (core_clk),
      .read_port_reset_n  (core_rst_n),
      .test_mode          (test_mode),
      .scan_en            (scan_en),
      .write_entry        (entry),
      .read_pop           (lane_read_pop[n]),
      .read_valid         (lane_read_valid[n]),
      .read_entry         (lane_read_entry[n]),
      .read_ready         (lane_read_ready[n]),
      .read_level         (lane_read_level[n])
    );

  end

  // ----------------------------------------------------------------------
  // Deskew and line buffer
  // ----------------------------------------------------------------------

  logic             deskew_token_valid;
  logic [1:0]       deskew_token_kind;
  logic [31:0]      deskew_token_data;
  logic             deskew_token_ready;
  logic             deskew_locked;
  logic [LANES-1:0] deskew_lane_valid;
  logic [2:0]       lane_error_increment;

  logic             token_valid;
  logic [1:0]       token_kind;
  logic [31:0]      token_data;
  logic             token_pop;
  logic [6:0]       line_count;

  deskew u_deskew (
    .clock                (core_clk),
    .reset                (core_reset),
    .lane_entry_valid     (lane_read_valid),
    .lane_entry           (lane_read_entry),
    .lane_ready           (lane_read_ready),
    .lane_level           (lane_read_level),
    .lane_pop             (lane_read_pop),
    .token_ready          (deskew_token_ready),
    .token_valid          (deskew_token_valid),
    .token_kind           (deskew_token_kind),
    .token_data           (deskew_token_data),
    .locked               (deskew_locked),
    .lane_valid           (deskew_lane_valid),
    .lane_error_increment (lane_error_increment)
  );

  line_buffer u_line_buffer (
    .clock      (core_clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .push_valid (deskew_token_valid),
    .push_kind  (deskew_token_kind),
    .push_data  (deskew_token_data),
    .pop        (token_pop),
    .head_valid (token_valid),
    .head_kind  (token_kind),
    .head_data  (token_data),
    .count      (line_count),
    .ready      (deskew_token_ready)
  );

  // ----------------------------------------------------------------------
  // Back channel
  // ----------------------------------------------------------------------

  logic        bc_entry_write;
  logic [27:0] bc_entry;
  logic        bc_entry_valid;
  logic [27:0] bc_head;
  logic        bc_pop;

  bc_rx u_bc_rx (
    .clock       (bc_clk),
    .reset       (bc_reset),
    .bc_data     (bc_data),
    .entry_valid (bc_entry_write),
    .entry       (bc_entry)
  );

  // link_ctrl reads the buffer only when an entry is valid, so it needs no ready.
  /* verilator lint_off PINCONNECTEMPTY */
  bc_fifo u_bc_fifo (
    .write_clock        (bc_clk),
    .write_port_reset_n (bc_rst_n),
    .read_clock         (core_clk),
    .read_port_reset_n  (core_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .write_valid        (bc_entry_write),
    .write_entry        (bc_entry),
    .read_pop           (bc_pop),
    .read_valid         (bc_entry_valid),
    .read_entry         (bc_head),
    .read_ready         ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ----------------------------------------------------------------------
  // Link control and register space
  // ----------------------------------------------------------------------

  logic             tap_update_valid;
  logic [1:0]       tap_update_index;
  logic [7:0]       tap_update_step;
  logic             csr_write_valid;
  logic [7:0]       csr_write_address;
  logic [15:0]      csr_write_data;
  logic             csr_read_valid;
  logic [7:0]       csr_read_address;
  logic             timer_enable;
  logic [6:0]       window_limit;
  logic [15:0]      replay_timeout;
  logic             replay_active;
  logic             restart_acknowledged;
  logic [1:0]       window_error_increment;
  logic             packet_error;
  logic             nak_accepted;

  logic [7:0]       build_sequence;
  logic [6:0]       build_slot;
  logic             slot_free;
  logic             restart_due;
  logic             frame_built;
  logic             restart_built;
  logic             overflow_event;

  logic             next_frame_stored;
  logic [10:0]      next_frame_address;
  logic             frame_taken;

  logic             ffe_write_valid;
  logic [1:0]       ffe_write_index;
  logic [7:0]       ffe_write_value;
  logic [3:0][7:0]  ffe_value;
  logic             taps_ready;
  logic             taps_pending;

  logic [2:0]       read_count;
  logic [3:0][7:0]  response_address;
  logic [3:0][15:0] response_data;
  logic             read_take;
  logic [2:0]       read_take_count;

  link_ctrl u_link_ctrl (
    .clock                  (core_clk),
    .reset                  (core_reset),
    .entry_valid            (bc_entry_valid),
    .entry                  (bc_head),
    .entry_pop              (bc_pop),
    .tap_update_valid       (tap_update_valid),
    .tap_update_index       (tap_update_index),
    .tap_update_step        (tap_update_step),
    .csr_write_valid        (csr_write_valid),
    .csr_write_address      (csr_write_address),
    .csr_write_data         (csr_write_data),
    .csr_read_valid         (csr_read_valid),
    .csr_read_address       (csr_read_address),
    .timer_enable           (timer_enable),
    .window_limit           (window_limit),
    .replay_timeout         (replay_timeout),
    .replay_active          (replay_active),
    .restart_acknowledged   (restart_acknowledged),
    .window_error_increment (window_error_increment),
    .packet_error           (packet_error),
    .nak_accepted           (nak_accepted),
    .build_sequence         (build_sequence),
    .build_slot             (build_slot),
    .slot_free              (slot_free),
    .restart_due            (restart_due),
    .frame_built            (frame_built),
    .restart_built          (restart_built),
    .next_frame_stored      (next_frame_stored),
    .next_frame_address     (next_frame_address),
    .frame_taken            (frame_taken)
  );

  csr u_csr (
    .clock                  (core_clk),
    .reset                  (core_reset),
    .write_valid            (csr_write_valid),
    .write_address          (csr_write_address),
    .write_data             (csr_write_data),
    .read_valid             (csr_read_valid),
    .read_address           (csr_read_address),
    .overflow_event         (overflow_event),
    .window_error_increment (window_error_increment),
    .packet_error           (packet_error),
    .lane_error_increment   (lane_error_increment),
    .nak_accepted           (nak_accepted),
    .deskew_locked          (deskew_locked),
    .lane_valid             (deskew_lane_valid),
    .replay_active          (replay_active),
    .restart_acknowledged   (restart_acknowledged),
    .taps_ready             (taps_ready),
    .taps_pending           (taps_pending),
    .ffe_value              (ffe_value),
    .timer_enable           (timer_enable),
    .window_limit           (window_limit),
    .replay_timeout         (replay_timeout),
    .ffe_write_valid        (ffe_write_valid),
    .ffe_write_index        (ffe_write_index),
    .ffe_write_value        (ffe_write_value),
    .read_count             (read_count),
    .response_address       (response_address),
    .response_data          (response_data),
    .read_take              (read_take),
    .read_take_count        (read_take_count)
  );

  // ----------------------------------------------------------------------
  // Framer and replay buffer
  // ----------------------------------------------------------------------

  logic        write_valid;
  logic [10:0] write_address;
  logic [63:0] write_data;
  logic        write_ready;
  logic        read_valid;
  logic [10:0] read_address;
  logic        read_ready;
  logic [63:0] read_data;
  logic        read_data_valid;

  framer u_framer (
    .clock            (core_clk),
    .reset            (core_reset),
    .token_valid      (token_valid),
    .token_kind       (token_kind),
    .token_data       (token_data),
    .token_pop        (token_pop),
    .line_count       (line_count),
    .build_sequence   (build_sequence),
    .build_slot       (build_slot),
    .slot_free        (slot_free),
    .restart_due      (restart_due),
    .frame_built      (frame_built),
    .restart_built    (restart_built),
    .read_count       (read_count),
    .response_address (response_address),
    .response_data    (response_data),
    .read_take        (read_take),
    .read_take_count  (read_take_count),
    .write_valid      (write_valid),
    .write_address    (write_address),
    .write_data       (write_data),
    .write_ready      (write_ready),
    .overflow_event   (overflow_event)
  );

  replay_buffer u_replay_buffer (
    .clock           (core_clk),
    .reset           (core_reset),
    .write_valid     (write_valid),
    .write_address   (write_address),
    .write_data      (write_data),
    .write_ready     (write_ready),
    .read_valid      (read_valid),
    .read_address    (read_address),
    .read_ready      (read_ready),
    .read_data       (read_data),
    .read_data_valid (read_data_valid)
  );

  // ----------------------------------------------------------------------
  // Transmit path
  // ----------------------------------------------------------------------

  logic [31:0]                        line_word;
  logic                               line_start;
  logic [31:0]                        coded_word;
  logic                               coded_start;
  logic [31:0]                        symbols;
  logic                               symbols_start;
  logic [FIR_TAPS-1:0][TAP_WIDTH-1:0] shadow_taps;
  logic                               taps_load;

  tx_scheduler u_tx_scheduler (
    .clock              (core_clk),
    .reset              (core_reset),
    .next_frame_stored  (next_frame_stored),
    .next_frame_address (next_frame_address),
    .frame_taken        (frame_taken),
    .read_valid         (read_valid),
    .read_address       (read_address),
    .read_ready         (read_ready),
    .read_data          (read_data),
    .read_data_valid    (read_data_valid),
    .word_out           (line_word),
    .start_out          (line_start)
  );

  rs_encoder u_rs_encoder (
    .clock     (core_clk),
    .reset     (core_reset),
    .word_in   (line_word),
    .start_in  (line_start),
    .word_out  (coded_word),
    .start_out (coded_start)
  );

  pam4_mapper u_pam4_mapper (
    .clock       (core_clk),
    .reset       (core_reset),
    .word_in     (coded_word),
    .start_in    (coded_start),
    .symbols_out (symbols),
    .start_out   (symbols_start)
  );

  tap_engine u_tap_engine (
    .clock            (core_clk),
    .reset            (core_reset),
    .tap_update_valid (tap_update_valid),
    .tap_update_index (tap_update_index),
    .tap_update_step  (tap_update_step),
    .ffe_write_valid  (ffe_write_valid),
    .ffe_write_index  (ffe_write_index),
    .ffe_write_value  (ffe_write_value),
    .taps_load        (taps_load),
    .shadow_taps      (shadow_taps),
    .taps_ready       (taps_ready),
    .taps_pending     (taps_pending),
    .ffe              (ffe_value)
  );

  tx_fir u_tx_fir (
    .clock       (core_clk),
    .reset       (core_reset),
    .symbols_in  (symbols),
    .start_in    (symbols_start),
    .shadow_taps (shadow_taps),
    .taps_ready  (taps_ready),
    .taps_load   (taps_load),
    .dac_code    (dac_code)
  );

  // ----------------------------------------------------------------------
  // Pass-through
  // ----------------------------------------------------------------------

  stream_pipe u_stream_pipe (
    .clock      (core_clk),
    .reset      (core_reset),
    .stream_in  (stream_in),
    .stream_out (stream_out)
  );

endmodule
