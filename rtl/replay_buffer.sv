// ----------------------------------------------------------------------
// replay_buffer.sv
// Eight replay SRAMs with alternating write and read phases
// ----------------------------------------------------------------------

module replay_buffer (
  input  logic        clock,
  input  logic        reset,

  // Framer writes, even cycles
  input  logic        write_valid,
  input  logic [10:0] write_address,
  input  logic [63:0] write_data,
  output logic        write_ready,

  // Scheduler reads, odd cycles
  input  logic        read_valid,
  input  logic [10:0] read_address,
  output logic        read_ready,
  output logic [63:0] read_data,
  output logic        read_data_valid
);

  localparam int BANKS = 8;

  // ----------------------------------------------------------------------
  // Phase
  // ----------------------------------------------------------------------

  logic read_phase;

  always_ff @(posedge clock) begin
    if (reset) begin
      read_phase <= 1'b0;
    end else begin
      read_phase <= !read_phase;
    end
  end

  assign write_ready = !read_phase;
  assign read_ready  = read_phase;

  // ----------------------------------------------------------------------
  // Banks
  // ----------------------------------------------------------------------

  logic [10:0]            access_address;
  logic                   access_valid;
  logic [BANKS-1:0][63:0] bank_data;

  assign access_address = read_phase ? read_address : write_address;
  assign access_valid   = read_phase ? read_valid : write_valid;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic bank_enable;

    assign bank_enable = access_valid && (access_address[10:8] == 3'(bank));

    sram_256x64 u_sram (
      .clock        (clock),
      .enable       (bank_enable),
      .write_enable (!read_phase),
      .address      (access_address[7:0]),
      .write_data   (write_data),
      .read_data    (bank_data[bank])
    );
  end

  // ----------------------------------------------------------------------
  // Read data
  // ----------------------------------------------------------------------

  logic        request_valid;
  logic [2:0]  request_bank;
  logic        selected_valid;
  logic [63:0] selected_data;

  always_ff @(posedge clock) begin
    if (reset) begin
      request_valid   <= 1'b0;
      selected_valid  <= 1'b0;
      read_data_valid <= 1'b0;
    end else begin
      request_valid   <= read_phase && read_valid;
      selected_valid  <= request_valid;
      read_data_valid <= selected_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (read_phase && read_valid) begin
      request_bank <= read_address[10:8];
    end
  end

  // Bank multiplexer register, then the transport register at the scheduler
  always_ff @(posedge clock) begin
    if (request_valid) begin
      selected_data <= bank_data[request_bank];
    end

    if (selected_valid) begin
      read_data <= selected_data;
    end
  end

endmodule
