// ----------------------------------------------------------------------
// argyle_pkg.sv
// Shared sizes and constants of the link layer
// ----------------------------------------------------------------------

package argyle_pkg;

  // Transmit FIR
  localparam int FIR_TAPS         = 9;
  localparam int SHAPE_TAPS       = FIR_TAPS - 3;
  localparam int TAP_WIDTH        = 10;
  localparam int FFE_WIDTH        = 8;

  // Frames and replay slots
  localparam int FRAME_WORDS      = 56;
  localparam int LINE_FRAME_WORDS = 60;
  localparam int PAYLOAD_WORDS    = 54;
  localparam int SLOTS            = 72;
  localparam int SLOT_ENTRIES     = 28;
  localparam logic [7:0] MARKER   = 8'hD5;

  // Frame types
  localparam logic [1:0] TYPE_FILL    = 2'b00;
  localparam logic [1:0] TYPE_DATA    = 2'b01;
  localparam logic [1:0] TYPE_CONTROL = 2'b10;
  localparam logic [1:0] TYPE_RESTART = 2'b11;

  // Token kinds from the deskew
  localparam logic [1:0] TOKEN_DATA          = 2'b00;
  localparam logic [1:0] TOKEN_LINE_START    = 2'b01;
  localparam logic [1:0] TOKEN_PICTURE_START = 2'b10;
  localparam logic [1:0] TOKEN_END           = 2'b11;

  // Back-channel packet types
  localparam logic [3:0] PACKET_ERROR   = 4'd0;
  localparam logic [3:0] PACKET_ACK     = 4'd1;
  localparam logic [3:0] PACKET_NAK     = 4'd2;
  localparam logic [3:0] PACKET_ACK_NAK = 4'd3;
  localparam logic [3:0] PACKET_TAP     = 4'd4;
  localparam logic [3:0] PACKET_WRITE   = 4'd5;
  localparam logic [3:0] PACKET_READ    = 4'd6;

  // Link control
  localparam int QUIET_CYCLES         = 4096;
  localparam int WINDOW_DEFAULT       = 36;
  localparam int WINDOW_MAX           = 71;
  localparam int TIMEOUT_DEFAULT      = 256;
  localparam int READ_QUEUE_DEPTH     = 4;
  localparam int LINE_BUFFER_DEPTH    = 64;
  localparam int SCAN_CHAINS          = 16;
  localparam logic [7:0] DAC_IDLE     = 8'h80;

endpackage
