// ============================================================================
// tfu_cache.sv : decoded-block cache, texel select and fill
// ============================================================================

module tfu_cache (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  lookup_enable,
  input  logic                  read,
  input  logic [3:0][5:0]       read_address,
  input  logic [3:0][2:0]       read_select,
  input  logic [7:0]            read_weight_x,
  input  logic [7:0]            read_weight_y,

  output logic                  lookup_busy,
  output logic                  texel_valid,
  output logic [3:0][31:0]      texels,
  output logic [7:0]            weight_x,
  output logic [8:0]            weight_x_complement,
  output logic [7:0]            weight_y,

  input  logic                  block_taken,
  input  logic                  row_valid,
  input  logic [1:0]            row_index,
  input  logic [4:0]            row_slot,
  input  logic [127:0]          row_texels,
  output logic                  fill_write,
  output logic [4:0]            fill_slot,
  output logic                  fill_done,
  output logic                  fill_idle,

  input  logic                  bist_active,
  input  logic                  bist_write,
  input  logic                  bist_read,
  input  logic [5:0]            bist_addr,
  input  logic                  bist_background,
  input  logic                  bist_invert,
  input  logic                  bist_clear,
  output logic [3:0]            bist_fail
);

  // --------------------------------------------------------------------------
  // MBIST input registers
  // --------------------------------------------------------------------------

  logic       bist_active_q;
  logic       bist_write_q;
  logic       bist_read_q;
  logic [5:0] bist_addr_q;
  logic       bist_background_q;
  logic       bist_invert_q;
  logic       bist_clear_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_active_q <= 1'b0;
      bist_write_q  <= 1'b0;
      bist_read_q   <= 1'b0;
      bist_clear_q  <= 1'b0;
    end else begin
      bist_active_q <= bist_active;
      bist_write_q  <= bist_write;
      bist_read_q   <= bist_read;
      bist_clear_q  <= bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr_q       <= bist_addr;
    bist_background_q <= bist_background;
    bist_invert_q     <= bist_invert;
  end

  // --------------------------------------------------------------------------
  // Fill assembly
  // --------------------------------------------------------------------------

  logic         fill_low_clk;
  logic         fill_high_clk;
  logic [127:0] fill_low;
  logic [127:0] fill_high;
  logic [255:0] fill_data;
  logic         fill_half;
  logic [2:0]   decode_count;

  tfu_clock_gate u_fill_low_gate (
    .clk         (clk),
    .enable      (row_valid & !row_index[0]),
    .test_enable (scan_en),
    .gated_clk   (fill_low_clk)
  );

  tfu_clock_gate u_fill_high_gate (
    .clk         (clk),
    .enable      (row_valid & row_index[0]),
    .test_enable (scan_en),
    .gated_clk   (fill_high_clk)
  );

  // rows 0 and 2 fill the low half, rows 1 and 3 the high half
  always_ff @(posedge fill_low_clk) begin
    fill_low <= row_texels;
  end

  always_ff @(posedge fill_high_clk) begin
    fill_high <= row_texels;
    fill_slot <= row_slot;
    fill_half <= row_index[1];
  end

  assign fill_data = {fill_high, fill_low};

  always_ff @(posedge clk) begin
    if (!rst_n)
      fill_write <= 1'b0;
    else
      fill_write <= row_valid & row_index[0];
  end

  assign fill_done = fill_write & fill_half;

  // blocks taken by the decoder and not yet written
  always_ff @(posedge clk) begin
    if (!rst_n)
      decode_count <= 3'd0;
    else
      decode_count <= decode_count + 3'(block_taken) - 3'(fill_done);
  end

  assign fill_idle = (decode_count == 3'd0);

  // --------------------------------------------------------------------------
  // SRAMs
  // --------------------------------------------------------------------------

  logic              sram_enable;
  logic              sram_access;
  logic [3:0][5:0]   sram_address;
  logic [3:0][255:0] read_data;

  // A lookup reads its SRAMs whether or not it proceeds, so ce_in does not
  // wait for the tag match. The texel register takes only a real read.
  assign sram_enable = lookup_enable | fill_write;
  assign sram_access = sram_enable;

  for (genvar tap = 0; tap < 4; tap++) begin : g_address
    assign sram_address[tap] = fill_write ? {fill_slot, fill_half} : read_address[tap];
  end

  tfu_sram u_sram_0 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .enable          (sram_enable),
    .access          (sram_access),
    .write           (fill_write),
    .address         (sram_address[0]),
    .write_data      (fill_data),
    .read_data       (read_data[0]),
    .bist_active     (bist_active_q),
    .bist_write      (bist_write_q),
    .bist_read       (bist_read_q),
    .bist_addr       (bist_addr_q),
    .bist_background (bist_background_q),
    .bist_invert     (bist_invert_q),
    .bist_clear      (bist_clear_q),
    .bist_fail       (bist_fail[0])
  );

  tfu_sram u_sram_1 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .enable          (sram_enable),
    .access          (sram_access),
    .write           (fill_write),
    .address         (sram_address[1]),
    .write_data      (fill_data),
    .read_data       (read_data[1]),
    .bist_active     (bist_active_q),
    .bist_write      (bist_write_q),
    .bist_read       (bist_read_q),
    .bist_addr       (bist_addr_q),
    .bist_background (bist_background_q),
    .bist_invert     (bist_invert_q),
    .bist_clear      (bist_clear_q),
    .bist_fail       (bist_fail[1])
  );

  tfu_sram u_sram_2 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .enable          (sram_enable),
    .access          (sram_access),
    .write           (fill_write),
    .address         (sram_address[2]),
    .write_data      (fill_data),
    .read_data       (read_data[2]),
    .bist_active     (bist_active_q),
    .bist_write      (bist_write_q),
    .bist_read       (bist_read_q),
    .bist_addr       (bist_addr_q),
    .bist_background (bist_background_q),
    .bist_invert     (bist_invert_q),
    .bist_clear      (bist_clear_q),
    .bist_fail       (bist_fail[2])
  );

  tfu_sram u_sram_3 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .enable          (sram_enable),
    .access          (sram_access),
    .write           (fill_write),
    .address         (sram_address[3]),
    .write_data      (fill_data),
    .read_data       (read_data[3]),
    .bist_active     (bist_active_q),
    .bist_write      (bist_write_q),
    .bist_read       (bist_read_q),
    .bist_addr       (bist_addr_q),
    .bist_background (bist_background_q),
    .bist_invert     (bist_invert_q),
    .bist_clear      (bist_clear_q),
    .bist_fail       (bist_fail[3])
  );

  // --------------------------------------------------------------------------
  // Lookup register
  // --------------------------------------------------------------------------

  logic            lookup_valid;
  logic [3:0][2:0] lookup_select;
  logic [7:0]      lookup_weight_x;
  logic [7:0]      lookup_weight_y;

  always_ff @(posedge clk) begin
    if (!rst_n)
      lookup_valid <= 1'b0;
    else
      lookup_valid <= read;
  end

  // loaded every cycle to keep the late read decision off their enables
  always_ff @(posedge clk) begin
    lookup_select   <= read_select;
    lookup_weight_x <= read_weight_x;
    lookup_weight_y <= read_weight_y;
  end

  // --------------------------------------------------------------------------
  // Texel select and register
  // --------------------------------------------------------------------------

  logic texel_clk;

  tfu_clock_gate u_texel_gate (
    .clk         (clk),
    .enable      (lookup_valid),
    .test_enable (scan_en),
    .gated_clk   (texel_clk)
  );

  for (genvar tap = 0; tap < 4; tap++) begin : g_select
    always_ff @(posedge texel_clk) begin
      texels[tap] <= read_data[tap][32*lookup_select[tap] +: 32];
    end
  end

  always_ff @(posedge texel_clk) begin
    weight_x            <= lookup_weight_x;
    weight_x_complement <= 9'd256 - {1'b0, lookup_weight_x};
    weight_y            <= lookup_weight_y;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      texel_valid <= 1'b0;
    else
      texel_valid <= lookup_valid;
  end

  assign lookup_busy = lookup_valid;

endmodule
