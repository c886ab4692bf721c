// ============================================================================
// tfu_block_address.sv : block address and L1 request registers
// ============================================================================

module tfu_block_address
  import tfu_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  input  logic                                  pick_valid,
  input  logic [7:0]                            pick_tag,
  input  logic [KEY_BITS-1:0]                   pick_key,

  input  logic [NUM_SLICES*28-1:0]              map_base,
  input  logic [NUM_SLICES*MAP_CONFIG_BITS-1:0] map_config,

  output logic                                  l1_req_valid,
  output logic [31:0]                           l1_req_addr,
  output logic [7:0]                            l1_req_tag,

  output logic                                  busy
);

  localparam int OFFSET_BITS = 19;

  logic [2:0]                 map;
  logic                       face;
  logic [8:0]                 row;
  logic [8:0]                 column;
  logic [27:0]                base;
  logic [MAP_CONFIG_BITS-1:0] config_word;
  logic [3:0]                 shift;
  logic                       wide_block;
  logic [OFFSET_BITS-1:0]     offset;
  logic [OFFSET_BITS-1:0]     line;

  logic                       line_valid;
  logic [7:0]                 line_tag;
  logic [27:0]                line_base;
  logic [OFFSET_BITS-1:0]     line_offset;

  // --------------------------------------------------------------------------
  // Block offset
  // --------------------------------------------------------------------------

  assign map    = pick_key[21:19];
  assign face   = pick_key[18];
  assign row    = pick_key[17:9];
  assign column = pick_key[8:0];

  assign base        = map_base[map*28 +: 28];
  assign config_word = map_config[map*MAP_CONFIG_BITS +: MAP_CONFIG_BITS];
  assign shift       = config_word[3:0] - 4'd2;
  assign wide_block  = config_word[7:5] == FORMAT_RGBA8 || config_word[7:5] == FORMAT_RG11;

  // The row and column of a key are below 2^shift, so the three fields of
  // the offset never overlap and an OR stands in for the sum.
  assign offset = (OFFSET_BITS'(face) << (2 * shift))
                | (OFFSET_BITS'(row)  << shift)
                |  OFFSET_BITS'(column);

  // 16-byte line index: an 8-byte block shares its line with its neighbour
  assign line = wide_block ? offset : (offset >> 1);

  always_ff @(posedge clk) begin
    if (!rst_n)
      line_valid <= 1'b0;
    else
      line_valid <= pick_valid;
  end

  always_ff @(posedge clk) begin
    line_tag    <= pick_tag;
    line_base   <= base;
    line_offset <= line;
  end

  // --------------------------------------------------------------------------
  // Request registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n)
      l1_req_valid <= 1'b0;
    else
      l1_req_valid <= line_valid;
  end

  always_ff @(posedge clk) begin
    l1_req_tag  <= line_tag;
    l1_req_addr <= {line_base + 28'(line_offset), 4'b0};
  end

  assign busy = pick_valid | line_valid | l1_req_valid;

endmodule
