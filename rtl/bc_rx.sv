// ----------------------------------------------------------------------
// bc_rx.sv
// Back-channel byte register and packet parser
// ----------------------------------------------------------------------

module bc_rx (
  input  logic        clock,
  input  logic        reset,
  input  logic [7:0]  bc_data,
  output logic        entry_valid,
  output logic [27:0] entry
);

  localparam logic [3:0] HEADER_MARK = 4'hA;
  localparam logic [7:0] CRC_POLY    = 8'h07;

  // CRC-8, polynomial x^8 + x^2 + x + 1, most significant bit first
  function automatic logic [7:0] crc_update(input logic [7:0] crc_in, input logic [7:0] data);
    logic [7:0] crc;

    crc = crc_in ^ data;
    for (int step = 0; step < 8; step++) begin
      crc = {crc[6:0], 1'b0} ^ (crc[7] ? CRC_POLY : 8'h00);
    end
    return crc;
  endfunction

  // ----------------------------------------------------------------------
  // Input register
  // ----------------------------------------------------------------------

  logic [7:0] data_register;

  always_ff @(posedge clock) begin
    data_register <= bc_data;
  end

  // ----------------------------------------------------------------------
  // Parser
  // ----------------------------------------------------------------------

  logic [2:0] byte_count;
  logic [3:0] packet_type;
  logic [7:0] byte_one;
  logic [7:0] byte_two;
  logic [7:0] byte_three;
  logic [7:0] crc;
  logic [7:0] crc_next;
  logic       hunting;
  logic       header_seen;
  logic       known_type;
  logic       packet_good;

  assign hunting     = byte_count == 3'd0;
  assign header_seen = data_register[7:4] == HEADER_MARK;
  assign crc_next    = crc_update(crc, data_register);
  assign known_type  = (packet_type >= 4'd1) & (packet_type <= 4'd6);

  // A packet is good when the CRC over all five bytes leaves no remainder.
  assign packet_good = (crc_next == 8'h00) & known_type;

  always_ff @(posedge clock) begin
    if (reset) begin
      byte_count <= 3'd0;
    end else if (hunting) begin
      if (header_seen) begin
        byte_count <= 3'd1;
      end
    end else if (byte_count == 3'd4) begin
      byte_count <= 3'd0;
    end else begin
      byte_count <= byte_count + 3'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (hunting) begin
      packet_type <= data_register[3:0];
      crc         <= crc_update(8'h00, data_register);
    end else begin
      crc         <= crc_next;
    end
    if (byte_count == 3'd1) begin
      byte_one <= data_register;
    end
    if (byte_count == 3'd2) begin
      byte_two <= data_register;
    end
    if (byte_count == 3'd3) begin
      byte_three <= data_register;
    end
  end

  // ----------------------------------------------------------------------
  // Entry register
  // ----------------------------------------------------------------------

  // A bad CRC or an unknown type is passed on as type 0 so that the core counts it.
  always_ff @(posedge clock) begin
    if (reset) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= byte_count == 3'd4;
    end
  end

  always_ff @(posedge clock) begin
    if (byte_count == 3'd4) begin
      entry <= {packet_good ? packet_type : 4'd0, byte_one, byte_two, byte_three};
    end
  end

endmodule
