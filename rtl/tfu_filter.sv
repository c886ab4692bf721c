// ============================================================================
// tfu_filter.sv : four-channel bilinear filter
// ============================================================================

module tfu_filter
  import tfu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   texel_valid,
  input  logic [3:0][31:0]       texels,
  input  logic [7:0]             weight_x,
  input  logic [8:0]             weight_x_complement,
  input  logic [7:0]             weight_y,

  output logic                   busy,
  output logic                   result_valid,
  output logic [RESULT_BITS-1:0] result_data
);

  logic blend_valid;
  logic product_valid;

  logic blend_clk;
  logic product_clk;
  logic result_clk;

  // --------------------------------------------------------------------------
  // B1: horizontal blends
  // --------------------------------------------------------------------------

  logic [3:0][15:0] top_row;
  logic [3:0][15:0] bottom_row;
  logic [7:0]       blend_weight_y;
  logic [8:0]       blend_weight_y_complement;

  tfu_clock_gate u_blend_gate (
    .clk         (clk),
    .enable      (texel_valid),
    .test_enable (scan_en),
    .gated_clk   (blend_clk)
  );

  for (genvar channel = 0; channel < 4; channel++) begin : g_blend
    logic [7:0] c0;
    logic [7:0] c1;
    logic [7:0] c2;
    logic [7:0] c3;

    assign c0 = texels[0][8*channel +: 8];
    assign c1 = texels[1][8*channel +: 8];
    assign c2 = texels[2][8*channel +: 8];
    assign c3 = texels[3][8*channel +: 8];

    always_ff @(posedge blend_clk) begin
      top_row[channel]    <= 16'(c0) * 16'(weight_x_complement) + 16'(c1) * 16'(weight_x);
      bottom_row[channel] <= 16'(c2) * 16'(weight_x_complement) + 16'(c3) * 16'(weight_x);
    end
  end

  always_ff @(posedge blend_clk) begin
    blend_weight_y            <= weight_y;
    blend_weight_y_complement <= 9'd256 - {1'b0, weight_y};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      blend_valid <= 1'b0;
    else
      blend_valid <= texel_valid;
  end

  // --------------------------------------------------------------------------
  // B2: vertical products
  // --------------------------------------------------------------------------

  logic [3:0][23:0] top_product;
  logic [3:0][23:0] bottom_product;

  tfu_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (blend_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  for (genvar channel = 0; channel < 4; channel++) begin : g_product
    always_ff @(posedge product_clk) begin
      top_product[channel]    <= 24'(top_row[channel]) * 24'(blend_weight_y_complement);
      bottom_product[channel] <= 24'(bottom_row[channel]) * 24'(blend_weight_y);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      product_valid <= 1'b0;
    else
      product_valid <= blend_valid;
  end

  // --------------------------------------------------------------------------
  // O: sum, rounding and result register
  // --------------------------------------------------------------------------

  // The final add of the vertical blend sits in front of the result
  // register, which keeps the 24-bit carry out of the B2 multiplies.
  logic [RESULT_BITS-1:0] rounded;

  for (genvar channel = 0; channel < 4; channel++) begin : g_round
    logic [23:0] sum;

    // adding 2048 before the shift rounds half up
    assign sum = top_product[channel] + bottom_product[channel] + 24'd2048;

    assign rounded[12*channel +: 12] = sum[23:12];
  end

  tfu_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_data <= rounded;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      result_valid <= 1'b0;
    else
      result_valid <= product_valid;
  end

  assign busy = blend_valid | product_valid | result_valid;

endmodule
