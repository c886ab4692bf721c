// ============================================================================
// tfu_etc_rgb_parse.sv : ETC2 colour block mode and parameters
// ============================================================================

module tfu_etc_rgb_parse (
  input  logic [63:0] block,
  input  logic        punch_through,
  output logic        t_mode,
  output logic        h_mode,
  output logic        planar_mode,
  output logic        flip,
  output logic        transparent_allowed,
  output logic [23:0] base_one,
  output logic [23:0] base_two,
  output logic [31:0] magnitude,
  output logic [35:0] planar_start,
  output logic [29:0] planar_step_x,
  output logic [32:0] planar_step_x3,
  output logic [29:0] planar_step_y
);

  // --------------------------------------------------------------------------
  // Tables
  // --------------------------------------------------------------------------

  function automatic logic [7:0] small_modifier(input logic [2:0] codeword);
    case (codeword)
      3'd0:    return 8'd2;
      3'd1:    return 8'd5;
      3'd2:    return 8'd9;
      3'd3:    return 8'd13;
      3'd4:    return 8'd18;
      3'd5:    return 8'd24;
      3'd6:    return 8'd33;
      default: return 8'd47;
    endcase
  endfunction

  function automatic logic [7:0] large_modifier(input logic [2:0] codeword);
    case (codeword)
      3'd0:    return 8'd8;
      3'd1:    return 8'd17;
      3'd2:    return 8'd29;
      3'd3:    return 8'd42;
      3'd4:    return 8'd60;
      3'd5:    return 8'd80;
      3'd6:    return 8'd106;
      default: return 8'd183;
    endcase
  endfunction

  function automatic logic [7:0] paint_distance(input logic [2:0] index);
    case (index)
      3'd0:    return 8'd3;
      3'd1:    return 8'd6;
      3'd2:    return 8'd11;
      3'd3:    return 8'd16;
      3'd4:    return 8'd23;
      3'd5:    return 8'd32;
      3'd6:    return 8'd41;
      default: return 8'd64;
    endcase
  endfunction

  function automatic logic [7:0] extend4(input logic [3:0] value);
    return {value, value};
  endfunction

  function automatic logic [7:0] extend5(input logic [4:0] value);
    return {value, value[4:2]};
  endfunction

  function automatic logic [7:0] extend6(input logic [5:0] value);
    return {value, value[5:4]};
  endfunction

  function automatic logic [7:0] extend7(input logic [6:0] value);
    return {value, value[6]};
  endfunction

  // --------------------------------------------------------------------------
  // Mode
  // --------------------------------------------------------------------------

  logic       opaque;
  logic       differential;
  logic [5:0] red_sum;
  logic [5:0] green_sum;
  logic [5:0] blue_sum;

  // RGB8A1 has no individual mode and keeps its opaque flag in bit 33
  assign opaque       = block[33];
  assign differential = block[33] | punch_through;
  assign flip         = block[32];

  assign red_sum   = {1'b0, block[63:59]} + {{3{block[58]}}, block[58:56]};
  assign green_sum = {1'b0, block[55:51]} + {{3{block[50]}}, block[50:48]};
  assign blue_sum  = {1'b0, block[47:43]} + {{3{block[42]}}, block[42:40]};

  // a second base colour outside 0 to 31 selects T, H or planar
  assign t_mode      = differential & red_sum[5];
  assign h_mode      = differential & ~red_sum[5] & green_sum[5];
  assign planar_mode = differential & ~red_sum[5] & ~green_sum[5] & blue_sum[5];

  assign transparent_allowed = punch_through & ~opaque & ~planar_mode;

  // --------------------------------------------------------------------------
  // Base colours
  // --------------------------------------------------------------------------

  logic [23:0] individual_one;
  logic [23:0] individual_two;
  logic [23:0] differential_one;
  logic [23:0] differential_two;
  logic [23:0] t_one;
  logic [23:0] t_two;
  logic [23:0] h_one;
  logic [23:0] h_two;

  assign individual_one   = {extend4(block[47:44]), extend4(block[55:52]), extend4(block[63:60])};
  assign individual_two   = {extend4(block[43:40]), extend4(block[51:48]), extend4(block[59:56])};
  assign differential_one = {extend5(block[47:43]), extend5(block[55:51]), extend5(block[63:59])};
  assign differential_two = {extend5(blue_sum[4:0]), extend5(green_sum[4:0]), extend5(red_sum[4:0])};
  assign t_one            = {extend4(block[51:48]), extend4(block[55:52]), extend4({block[60:59], block[57:56]})};
  assign t_two            = {extend4(block[39:36]), extend4(block[43:40]), extend4(block[47:44])};
  assign h_one            = {extend4({block[51], block[49:47]}), extend4({block[58:56], block[52]}), extend4(block[62:59])};
  assign h_two            = {extend4(block[38:35]), extend4(block[42:39]), extend4(block[46:43])};

  always_comb begin
    if (t_mode) begin
      base_one = t_one;
      base_two = t_two;
    end else if (h_mode) begin
      base_one = h_one;
      base_two = h_two;
    end else if (differential) begin
      base_one = differential_one;
      base_two = differential_two;
    end else begin
      base_one = individual_one;
      base_two = individual_two;
    end
  end

  // --------------------------------------------------------------------------
  // Modifier magnitudes
  // --------------------------------------------------------------------------

  logic       h_order;
  logic [7:0] t_distance;
  logic [7:0] h_distance;
  logic [7:0] distance;
  logic [7:0] first_small;
  logic [7:0] second_small;

  // the H distance index takes its low bit from the order of the base colours
  assign h_order    = {block[62:59], block[58:56], block[52], block[51], block[49:47]} >= {block[46:43], block[42:39], block[38:35]};
  assign t_distance = paint_distance({block[35:34], block[32]});
  assign h_distance = paint_distance({block[34], block[32], h_order});
  assign distance   = t_mode ? t_distance : h_distance;

  // RGB8A1 without the opaque flag replaces the small modifiers with zero
  assign first_small  = (punch_through & ~opaque) ? 8'd0 : small_modifier(block[39:37]);
  assign second_small = (punch_through & ~opaque) ? 8'd0 : small_modifier(block[36:34]);

  // T takes 0 or the distance and H the distance alone. Both are repeated
  // for the second sub-block, so the texel select needs no mode.
  assign magnitude[7:0]   = h_mode ? distance : (t_mode ? 8'd0 : first_small);
  assign magnitude[15:8]  = (t_mode | h_mode) ? distance : large_modifier(block[39:37]);
  assign magnitude[23:16] = h_mode ? distance : (t_mode ? 8'd0 : second_small);
  assign magnitude[31:24] = (t_mode | h_mode) ? distance : large_modifier(block[36:34]);

  // --------------------------------------------------------------------------
  // Planar
  // --------------------------------------------------------------------------

  logic [23:0] origin;
  logic [23:0] horizontal;
  logic [23:0] vertical;

  assign origin     = {extend6({block[48], block[44:43], block[41:39]}), extend7({block[56], block[54:49]}), extend6(block[62:57])};
  assign horizontal = {extend6(block[24:19]), extend7(block[31:25]), extend6({block[38:34], block[32]})};
  assign vertical   = {extend6(block[5:0]), extend7(block[12:6]), extend6(block[18:13])};

  // The rounding constant 2 is placed in the row start, so every texel
  // needs one add of its column step.
  for (genvar channel = 0; channel < 3; channel++) begin : g_planar
    logic [9:0] step_x;

    assign step_x = {2'b00, horizontal[8*channel +: 8]} - {2'b00, origin[8*channel +: 8]};

    assign planar_step_x[10*channel +: 10]  = step_x;
    assign planar_step_x3[11*channel +: 11] = {step_x[9], step_x} + {step_x, 1'b0};
    assign planar_step_y[10*channel +: 10]  = {2'b00, vertical[8*channel +: 8]} - {2'b00, origin[8*channel +: 8]};
    assign planar_start[12*channel +: 12]   = {2'b00, origin[8*channel +: 8], 2'b10};
  end

endmodule
