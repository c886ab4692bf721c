// ============================================================================
// tfu_etc_decoder.sv : ETC2 and EAC block decoder
// ============================================================================

module tfu_etc_decoder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         block_valid,
  output logic         block_ready,
  input  logic [127:0] block_data,
  input  logic [2:0]   block_format,
  input  logic         block_half,
  input  logic [4:0]   block_slot,
  output logic         row_valid,
  output logic [1:0]   row_index,
  output logic [4:0]   row_slot,
  output logic [127:0] row_texels
);

  import tfu_pkg::*;

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  logic       take;
  logic       held_valid;
  logic       row_active;
  logic [1:0] row_count;

  assign take = block_valid & block_ready;

  // Ready returns while row 2 is decoded, so that a block taken at the next
  // edge reaches the setup stage exactly as row 3 leaves it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_ready <= 1'b0;
      held_valid  <= 1'b0;
      row_active  <= 1'b0;
      row_count   <= 2'd0;
      row_valid   <= 1'b0;
    end else begin
      block_ready <= ~take & ~held_valid & ~(row_active & (row_count == 2'd0));
      held_valid  <= take;
      row_valid   <= row_active;
      if (held_valid) begin
        row_active <= 1'b1;
        row_count  <= 2'd0;
      end else if (row_active) begin
        row_active <= (row_count != 2'd3);
        row_count  <= row_count + 2'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

  logic held_clk;
  logic setup_clk;
  logic row_clk;
  logic row_enable;

  assign row_enable = held_valid | row_active;

  tfu_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  tfu_clock_gate u_setup_gate (
    .clk         (clk),
    .enable      (held_valid),
    .test_enable (scan_en),
    .gated_clk   (setup_clk)
  );

  tfu_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_enable),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  // --------------------------------------------------------------------------
  // Held block
  // --------------------------------------------------------------------------

  logic [2:0]  format_code;
  logic [63:0] eac_half;
  logic [63:0] colour_half;
  logic [2:0]  held_format;
  logic [4:0]  held_slot;
  logic [63:0] held_eac;
  logic [63:0] held_colour;

  // the block word is big-endian, its first byte in bits 63:56
  function automatic logic [63:0] block_word(input logic [63:0] bytes);
    for (int index = 0; index < 8; index++) begin
      block_word[63 - 8*index -: 8] = bytes[8*index +: 8];
    end
  endfunction

  assign format_code = (block_format > FORMAT_RG11) ? FORMAT_RGB8 : block_format;

  // EAC alpha or red, then ETC2 colour or EAC green
  assign eac_half    = (format_code == FORMAT_R11 && block_half) ? block_data[127:64] : block_data[63:0];
  assign colour_half = (format_code == FORMAT_RGBA8 || format_code == FORMAT_RG11 || block_half) ? block_data[127:64] : block_data[63:0];

  always_ff @(posedge held_clk) begin
    held_format <= format_code;
    held_slot   <= block_slot;
    held_eac    <= block_word(eac_half);
    held_colour <= block_word(colour_half);
  end

  // --------------------------------------------------------------------------
  // Block parse
  // --------------------------------------------------------------------------

  logic        punch_through;
  logic        eleven_bit;
  logic        green_eac;
  logic        parsed_t_mode;
  logic        parsed_h_mode;
  logic        parsed_planar_mode;
  logic        parsed_flip;
  logic        parsed_transparent;
  logic [23:0] parsed_base_one;
  logic [23:0] parsed_base_two;
  logic [31:0] parsed_magnitude;
  logic [35:0] planar_start;
  logic [29:0] parsed_step_x;
  logic [32:0] parsed_step_x3;
  logic [29:0] parsed_step_y;
  logic [7:0]  parsed_eac_base;
  logic [63:0] parsed_eac_magnitude;
  logic [7:0]  parsed_green_base;
  logic [63:0] parsed_green_magnitude;

  assign punch_through = (held_format == FORMAT_RGB8A1);
  assign eleven_bit    = (held_format != FORMAT_RGBA8);
  assign green_eac     = (held_format == FORMAT_RG11);

  tfu_etc_rgb_parse u_rgb_parse (
    .block               (held_colour),
    .punch_through       (punch_through),
    .t_mode              (parsed_t_mode),
    .h_mode              (parsed_h_mode),
    .planar_mode         (parsed_planar_mode),
    .flip                (parsed_flip),
    .transparent_allowed (parsed_transparent),
    .base_one            (parsed_base_one),
    .base_two            (parsed_base_two),
    .magnitude           (parsed_magnitude),
    .planar_start        (planar_start),
    .planar_step_x       (parsed_step_x),
    .planar_step_x3      (parsed_step_x3),
    .planar_step_y       (parsed_step_y)
  );

  tfu_etc_eac_parse u_eac_parse (
    .block      (held_eac),
    .eleven_bit (eleven_bit),
    .base       (parsed_eac_base),
    .magnitude  (parsed_eac_magnitude)
  );

  tfu_etc_eac_parse u_green_parse (
    .block      (held_colour),
    .eleven_bit (1'b1),
    .base       (parsed_green_base),
    .magnitude  (parsed_green_magnitude)
  );

  // --------------------------------------------------------------------------
  // Setup stage
  // --------------------------------------------------------------------------

  logic [2:0]  setup_format;
  logic [4:0]  setup_slot;
  logic        setup_planar_mode;
  logic        setup_transparent;
  logic [23:0] setup_base_one;
  logic [23:0] setup_base_two;
  logic [63:0] setup_colour_magnitude;
  logic [29:0] setup_step_x;
  logic [32:0] setup_step_x3;
  logic [29:0] setup_step_y;
  logic [7:0]  setup_eac_base;
  logic [63:0] setup_eac_magnitude;

  // The ETC2 magnitudes are indexed by {sub-block, msb, lsb} and repeated
  // over msb. The RG11 green block takes all eight entries with its own
  // index, and of the colour datapath it uses only the green base.
  always_ff @(posedge setup_clk) begin
    setup_format           <= held_format;
    setup_slot             <= held_slot;
    setup_planar_mode      <= parsed_planar_mode & ~green_eac;
    setup_transparent      <= parsed_transparent;
    setup_base_one         <= {parsed_base_one[23:16], green_eac ? parsed_green_base : parsed_base_one[15:8], parsed_base_one[7:0]};
    setup_base_two         <= parsed_base_two;
    setup_colour_magnitude <= green_eac ? parsed_green_magnitude : {parsed_magnitude[31:16], parsed_magnitude[31:16], parsed_magnitude[15:0], parsed_magnitude[15:0]};
    setup_step_x           <= parsed_step_x;
    setup_step_x3          <= parsed_step_x3;
    setup_step_y           <= parsed_step_y;
    setup_eac_base         <= parsed_eac_base;
    setup_eac_magnitude    <= parsed_eac_magnitude;
  end

  // --------------------------------------------------------------------------
  // Pixel codes
  // --------------------------------------------------------------------------

  logic [79:0] colour_codes;
  logic [47:0] eac_codes;
  logic [79:0] row_colour_codes;
  logic [47:0] row_eac_codes;

  // Every pixel gets its code at load, in column-major order. A colour code
  // is {base two, negative, magnitude entry}, the entry being the EAC index
  // or {sub-block, msb, lsb} for ETC2. The codes shift down one pixel per
  // row, so texel x always reads pixel 4x and no select hangs on the row.
  for (genvar pixel = 0; pixel < 16; pixel++) begin : g_code
    logic       sub_block;
    logic       msb;
    logic       lsb;
    logic       base_two;
    logic       negative;
    logic [2:0] green_index;

    assign sub_block   = parsed_flip ? pixel[1] : pixel[3];
    assign msb         = held_colour[16 + pixel];
    assign lsb         = held_colour[pixel];
    assign green_index = held_colour[45 - 3*pixel +: 3];

    // paint colour 0 of T mode is the only one on base one
    assign base_two = parsed_h_mode ? msb : (parsed_t_mode ? (msb | lsb) : sub_block);
    assign negative = parsed_h_mode ? lsb : msb;

    assign colour_codes[5*pixel +: 5] = green_eac ? {1'b0, ~green_index[2], green_index} : {base_two, negative, sub_block, msb, lsb};
    assign eac_codes[3*pixel +: 3]    = held_eac[45 - 3*pixel +: 3];
  end

  // --------------------------------------------------------------------------
  // Row decode
  // --------------------------------------------------------------------------

  logic [35:0]  planar_row;
  logic [35:0]  planar_next;
  logic [127:0] texels;

  // planar start plus y times the vertical step
  for (genvar channel = 0; channel < 3; channel++) begin : g_planar_row
    assign planar_next[12*channel +: 12] = planar_row[12*channel +: 12] + {{2{setup_step_y[10*channel + 9]}}, setup_step_y[10*channel +: 10]};
  end

  for (genvar column = 0; column < 4; column++) begin : g_texel
    tfu_etc_texel #(
      .COLUMN (column)
    ) u_texel (
      .format              (setup_format),
      .planar_mode         (setup_planar_mode),
      .transparent_allowed (setup_transparent),
      .colour_code         (row_colour_codes[20*column +: 5]),
      .base_one            (setup_base_one),
      .base_two            (setup_base_two),
      .colour_magnitude    (setup_colour_magnitude),
      .planar_row          (planar_row),
      .planar_step_x       (setup_step_x),
      .planar_step_x3      (setup_step_x3),
      .eac_code            (row_eac_codes[12*column +: 3]),
      .eac_base            (setup_eac_base),
      .eac_magnitude       (setup_eac_magnitude),
      .texel               (texels[32*column +: 32])
    );
  end

  always_ff @(posedge row_clk) begin
    planar_row       <= held_valid ? planar_start : planar_next;
    row_colour_codes <= held_valid ? colour_codes : {5'd0, row_colour_codes[79:5]};
    row_eac_codes    <= held_valid ? eac_codes : {3'd0, row_eac_codes[47:3]};
    row_index        <= row_count;
    row_slot         <= setup_slot;
    row_texels       <= texels;
  end

endmodule
