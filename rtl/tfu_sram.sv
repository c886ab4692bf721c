// ============================================================================
// tfu_sram.sv : SRAM wrapper with MBIST mux and compare
// ============================================================================

module tfu_sram (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         enable,
  input  logic         access,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data,

  input  logic         bist_active,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic [5:0]   bist_addr,
  input  logic         bist_background,
  input  logic         bist_invert,
  input  logic         bist_clear,
  output logic         bist_fail
);

  logic         gated_clk;
  logic         gate_enable;
  logic         macro_access;
  logic         macro_write;
  logic [5:0]   macro_address;
  logic [255:0] macro_write_data;

  logic         pattern_even;
  logic         pattern_odd;
  logic [255:0] pattern;

  logic         compare_valid;
  logic         expected_even;
  logic         expected_odd;
  logic [127:0] even_bits;
  logic [127:0] odd_bits;
  logic         mismatch;

  // --------------------------------------------------------------------------
  // Test pattern
  // --------------------------------------------------------------------------

  // checkerboard: bit b of word a is (b mod 2) xor (a mod 2) for data "0"
  assign pattern_even = bist_invert ^ (bist_background &  bist_addr[0]);
  assign pattern_odd  = bist_invert ^ (bist_background & !bist_addr[0]);
  assign pattern      = {128{pattern_odd, pattern_even}};

  // --------------------------------------------------------------------------
  // Test mux and clock gate
  // --------------------------------------------------------------------------

  assign macro_access     = bist_active ? (bist_write | bist_read) : access;
  assign macro_write      = bist_active ? bist_write               : write;
  assign macro_address    = bist_active ? bist_addr                : address;
  assign macro_write_data = bist_active ? pattern                  : write_data;

  // The gate opens on an early enable and the access itself is qualified by
  // ce_in, so the late tag match stays off the gate's setup path.
  assign gate_enable = bist_active ? (bist_write | bist_read) : enable;

  tfu_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  fakeram7_64x256 u_ram (
    .rd_out  (read_data),
    .addr_in (macro_address),
    .we_in   (macro_write),
    .wd_in   (macro_write_data),
    .clk     (gated_clk),
    .ce_in   (macro_access)
  );

  // --------------------------------------------------------------------------
  // Read compare
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n)
      compare_valid <= 1'b0;
    else
      compare_valid <= bist_active & bist_read;
  end

  always_ff @(posedge clk) begin
    expected_even <= pattern_even;
    expected_odd  <= pattern_odd;
  end

  for (genvar bit_pair = 0; bit_pair < 128; bit_pair++) begin : g_split
    assign even_bits[bit_pair] = read_data[2*bit_pair];
    assign odd_bits[bit_pair]  = read_data[2*bit_pair+1];
  end

  // Each half of the word holds one expected value, so AND and OR trees
  // replace a 256-bit XOR.
  assign mismatch = (expected_even ? !(&even_bits) : |even_bits)
                  | (expected_odd  ? !(&odd_bits)  : |odd_bits);

  always_ff @(posedge clk) begin
    if (!rst_n)
      bist_fail <= 1'b0;
    else if (bist_clear)
      bist_fail <= 1'b0;
    else if (compare_valid & mismatch)
      bist_fail <= 1'b1;
  end

endmodule
