// ============================================================================
// tfu_etc_eac_parse.sv : EAC block base and modifier magnitudes
// ============================================================================

module tfu_etc_eac_parse (
  input  logic [63:0] block,
  input  logic        eleven_bit,
  output logic [7:0]  base,
  output logic [63:0] magnitude
);

  // Every table's positive modifiers are its negative magnitudes less one, so
  // only the negative half is stored, smallest first.
  function automatic logic [15:0] negative_modifiers(input logic [3:0] table_index);
    case (table_index)
      4'd0:    return {4'd3, 4'd6, 4'd9, 4'd15};
      4'd1:    return {4'd3, 4'd7, 4'd10, 4'd13};
      4'd2:    return {4'd2, 4'd5, 4'd8, 4'd13};
      4'd3:    return {4'd2, 4'd4, 4'd6, 4'd13};
      4'd4:    return {4'd3, 4'd6, 4'd8, 4'd12};
      4'd5:    return {4'd3, 4'd7, 4'd9, 4'd11};
      4'd6:    return {4'd4, 4'd7, 4'd8, 4'd11};
      4'd7:    return {4'd3, 4'd5, 4'd8, 4'd11};
      4'd8:    return {4'd2, 4'd6, 4'd8, 4'd10};
      4'd9:    return {4'd2, 4'd5, 4'd8, 4'd10};
      4'd10:   return {4'd2, 4'd4, 4'd8, 4'd10};
      4'd11:   return {4'd2, 4'd5, 4'd7, 4'd10};
      4'd12:   return {4'd3, 4'd4, 4'd7, 4'd10};
      4'd13:   return {4'd1, 4'd2, 4'd3, 4'd10};
      4'd14:   return {4'd4, 4'd6, 4'd8, 4'd9};
      default: return {4'd3, 4'd5, 4'd7, 4'd9};
    endcase
  endfunction

  logic [3:0]  multiplier;
  logic [15:0] modifiers;
  logic        unscaled;

  assign base       = block[63:56];
  assign multiplier = block[55:52];
  assign modifiers  = negative_modifiers(block[51:48]);

  // An 11-bit block with multiplier 0 adds the bare modifier to base*8+4.
  // After the divide by 8 both signs reduce to (|modifier| + 3) div 8.
  assign unscaled = eleven_bit & (multiplier == 4'd0);

  // entry j below 4 is subtracted, entry j+4 added
  for (genvar index = 0; index < 4; index++) begin : g_entry
    logic [3:0] negative;
    logic [3:0] positive;
    logic [4:0] rounded;
    logic [7:0] negative_product;
    logic [7:0] positive_product;

    assign negative         = modifiers[15 - 4*index -: 4];
    assign positive         = negative - 4'd1;
    assign rounded          = {1'b0, negative} + 5'd3;
    assign negative_product = negative * multiplier;
    assign positive_product = positive * multiplier;

    assign magnitude[8*index +: 8]       = unscaled ? {6'd0, rounded[4:3]} : negative_product;
    assign magnitude[8*(index + 4) +: 8] = unscaled ? {6'd0, rounded[4:3]} : positive_product;
  end

endmodule
