// ============================================================================
// tfu_return_buffer.sv : block return register, buffer and reservations
// ============================================================================

module tfu_return_buffer
  import tfu_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic [8*MAP_CONFIG_BITS-1:0] map_config,

  input  logic                         return_valid,
  input  logic [SLOT_BITS-1:0]         return_slot,
  input  logic [127:0]                 return_data,
  output logic                         return_drop,

  output logic                         check_valid,
  output logic [SLOT_BITS-1:0]         check_slot,
  input  logic                         check_pending,
  input  logic [2:0]                   check_map,
  input  logic                         check_face,
  input  logic                         check_column,

  input  logic                         reserve,
  output logic                         reserve_ready,
  output logic                         reserve_idle,

  output logic                         block_valid,
  input  logic                         block_ready,
  output logic [127:0]                 block_data,
  output logic [2:0]                   block_format,
  output logic                         block_half,
  output logic [SLOT_BITS-1:0]         block_slot,
  output logic                         block_taken
);

  localparam int DEPTH = 4;

  // --------------------------------------------------------------------------
  // Return register
  // --------------------------------------------------------------------------

  logic         data_clk;
  logic [127:0] return_data_q;

  tfu_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (return_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    return_data_q <= return_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      check_valid <= 1'b0;
    else
      check_valid <= return_valid;
  end

  always_ff @(posedge clk) begin
    check_slot <= return_slot;
  end

  // --------------------------------------------------------------------------
  // Block attributes
  // --------------------------------------------------------------------------

  logic [MAP_CONFIG_BITS-1:0] config_byte;
  logic [2:0]                 format;
  logic                       half;
  logic                       accept;

  assign config_byte = map_config[MAP_CONFIG_BITS*check_map +: MAP_CONFIG_BITS];
  assign format      = config_byte[7:5];

  // The 8-byte half is bit 0 of the block offset. A 4-texel map has one
  // block per face, so there the face bit selects it.
  assign half = (config_byte[3:0] == 4'd2) ? check_face : check_column;

  assign accept = check_valid & check_pending;

  always_ff @(posedge clk) begin
    if (!rst_n)
      return_drop <= 1'b0;
    else
      return_drop <= check_valid & !check_pending;
  end

  // --------------------------------------------------------------------------
  // Buffer
  // --------------------------------------------------------------------------

  logic [DEPTH-1:0][127:0]         entry_data;
  logic [DEPTH-1:0][2:0]           entry_format;
  logic [DEPTH-1:0]                entry_half;
  logic [DEPTH-1:0][SLOT_BITS-1:0] entry_slot;

  logic [1:0]           read_pointer;
  logic [1:0]           write_pointer;
  logic [2:0]           stored;
  logic [2:0]           reserved;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic                 entry_clk;
    logic [127:0]         data_q;
    logic [2:0]           format_q;
    logic                 half_q;
    logic [SLOT_BITS-1:0] slot_q;

    tfu_clock_gate u_gate (
      .clk         (clk),
      .enable      (accept & (write_pointer == 2'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q   <= return_data_q;
      format_q <= format;
      half_q   <= half;
      slot_q   <= check_slot;
    end

    assign entry_data[entry]   = data_q;
    assign entry_format[entry] = format_q;
    assign entry_half[entry]   = half_q;
    assign entry_slot[entry]   = slot_q;
  end

  assign block_valid  = (stored != 3'd0);
  assign block_data   = entry_data[read_pointer];
  assign block_format = entry_format[read_pointer];
  assign block_half   = entry_half[read_pointer];
  assign block_slot   = entry_slot[read_pointer];
  assign block_taken  = block_valid & block_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer  <= 2'd0;
      write_pointer <= 2'd0;
      stored        <= 3'd0;
    end else begin
      if (block_taken)
        read_pointer <= read_pointer + 2'd1;
      if (accept)
        write_pointer <= write_pointer + 2'd1;
      stored <= stored + 3'(accept) - 3'(block_taken);
    end
  end

  // --------------------------------------------------------------------------
  // Reservations
  // --------------------------------------------------------------------------

  // A fetch reserves its entry when it is sent, so a return always finds room.
  always_ff @(posedge clk) begin
    if (!rst_n)
      reserved <= 3'd0;
    else
      reserved <= reserved + 3'(reserve) - 3'(block_taken);
  end

  assign reserve_ready = (reserved != 3'(DEPTH));
  assign reserve_idle  = (reserved == 3'd0);

endmodule
