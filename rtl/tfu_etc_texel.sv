// ============================================================================
// tfu_etc_texel.sv : one decoded texel of the current row
// ============================================================================

module tfu_etc_texel #(
  parameter int COLUMN = 0
) (
  input  logic [2:0]  format,
  input  logic        planar_mode,
  input  logic        transparent_allowed,
  input  logic [4:0]  colour_code,
  input  logic [23:0] base_one,
  input  logic [23:0] base_two,
  input  logic [63:0] colour_magnitude,
  input  logic [35:0] planar_row,
  input  logic [29:0] planar_step_x,
  input  logic [32:0] planar_step_x3,
  input  logic [2:0]  eac_code,
  input  logic [7:0]  eac_base,
  input  logic [63:0] eac_magnitude,
  output logic [31:0] texel
);

  import tfu_pkg::*;

  function automatic logic [7:0] clamp_scaled(input logic [12:0] sum);
    if (sum[12])
      return 8'd0;
    else if (sum[11:10] != 2'b00)
      return 8'd255;
    else
      return sum[9:2];
  endfunction

  // --------------------------------------------------------------------------
  // Colour offset
  // --------------------------------------------------------------------------

  logic        use_base_two;
  logic        negative;
  logic [7:0]  offset;
  logic [12:0] scaled_offset;
  logic        carry;

  assign use_base_two = colour_code[4];
  assign negative     = colour_code[3];
  assign offset       = colour_magnitude[8*colour_code[2:0] +: 8];

  // Non-planar operands are scaled by 4 to share the planar adder. A negative
  // offset is inverted here and completed by the carry into the adder.
  assign scaled_offset = {3'b000, offset, 2'b00} ^ {13{negative}};
  assign carry         = negative & ~planar_mode;

  // --------------------------------------------------------------------------
  // Colour channels
  // --------------------------------------------------------------------------

  logic [23:0] colour;

  for (genvar channel = 0; channel < 3; channel++) begin : g_channel
    logic [12:0] column_step;
    logic [7:0]  base;
    logic [12:0] first;
    logic [12:0] second;
    logic [12:0] sum;

    // x times the horizontal step
    if (COLUMN == 0) begin : g_zero
      assign column_step = 13'd0;
    end else if (COLUMN == 1) begin : g_single
      assign column_step = {{3{planar_step_x[10*channel + 9]}}, planar_step_x[10*channel +: 10]};
    end else if (COLUMN == 2) begin : g_double
      assign column_step = {{2{planar_step_x[10*channel + 9]}}, planar_step_x[10*channel +: 10], 1'b0};
    end else begin : g_triple
      assign column_step = {{2{planar_step_x3[11*channel + 10]}}, planar_step_x3[11*channel +: 11]};
    end

    assign base   = use_base_two ? base_two[8*channel +: 8] : base_one[8*channel +: 8];
    assign first  = planar_mode ? {planar_row[12*channel + 11], planar_row[12*channel +: 12]} : {3'b000, base, 2'b00};
    assign second = planar_mode ? column_step : scaled_offset;
    assign sum    = first + second + {12'd0, carry};

    assign colour[8*channel +: 8] = clamp_scaled(sum);
  end

  // --------------------------------------------------------------------------
  // EAC alpha or red
  // --------------------------------------------------------------------------

  logic [7:0] eac_offset;
  logic       eac_negative;
  logic [9:0] eac_sum;
  logic [7:0] eac_value;

  assign eac_offset   = eac_magnitude[8*eac_code +: 8];
  assign eac_negative = ~eac_code[2];
  assign eac_sum      = {2'b00, eac_base} + ({2'b00, eac_offset} ^ {10{eac_negative}}) + {9'd0, eac_negative};
  assign eac_value    = eac_sum[9] ? 8'd0 : (eac_sum[8] ? 8'd255 : eac_sum[7:0]);

  // --------------------------------------------------------------------------
  // Texel
  // --------------------------------------------------------------------------

  logic transparent;

  // index 2 of a non-opaque RGB8A1 block
  assign transparent = transparent_allowed & colour_code[1] & ~colour_code[0];

  always_comb begin
    case (format)
      FORMAT_RGB8A1: texel = transparent ? 32'd0 : {8'd255, colour};
      FORMAT_RGBA8:  texel = {eac_value, colour};
      FORMAT_R11:    texel = {8'd255, 16'd0, eac_value};
      FORMAT_RG11:   texel = {8'd255, 8'd0, colour[15:8], eac_value};
      default:       texel = {8'd255, colour};
    endcase
  end

endmodule
