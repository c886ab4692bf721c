// ============================================================================
// tfu_slice.sv : fetch and filter slice, one lane
// ============================================================================

module tfu_slice
  import tfu_pkg::*;
#(
  parameter int TAG_ENTRIES = 16
) (
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         sample_valid,
  input  logic [SAMPLE_BITS-1:0]       sample_data,
  output logic                         sample_credit,
  output logic                         result_valid,
  output logic [RESULT_BITS-1:0]       result_data,
  input  logic                         result_credit,

  input  logic [8*MAP_CONFIG_BITS-1:0] map_config,
  input  logic                         invalidate,
  output logic                         idle,

  output logic                         fetch_valid,
  output logic [SLOT_BITS-1:0]         fetch_slot,
  output logic [KEY_BITS-1:0]          fetch_key,
  input  logic                         return_valid,
  input  logic [SLOT_BITS-1:0]         return_slot,
  input  logic [127:0]                 return_data,
  output logic                         return_drop,

  input  logic                         bist_active,
  input  logic                         bist_write,
  input  logic                         bist_read,
  input  logic [5:0]                   bist_addr,
  input  logic                         bist_background,
  input  logic                         bist_invert,
  input  logic                         bist_clear,
  output logic [3:0]                   bist_fail,

  input  logic                         scan_en,
  input  logic                         test_mode,
  input  logic [SLICE_CHAINS-1:0]      scan_in,
  output logic [SLICE_CHAINS-1:0]      scan_out
);

  // --------------------------------------------------------------------------
  // Control input registers
  // --------------------------------------------------------------------------

  logic [8*MAP_CONFIG_BITS-1:0] map_config_q;
  logic                         invalidate_q;

  always_ff @(posedge clk) begin
    map_config_q <= map_config;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      invalidate_q <= 1'b0;
    else
      invalidate_q <= invalidate;
  end

  // --------------------------------------------------------------------------
  // Samples and fold
  // --------------------------------------------------------------------------

  logic                   buffer_valid;
  logic [SAMPLE_BITS-1:0] buffer_data;
  logic                   buffer_ready;
  logic                   buffer_empty;

  logic                   f1_busy;
  logic                   tap_valid;
  logic [3:0][KEY_BITS-1:0] tap_key;
  logic [3:0]             tap_word;
  logic [3:0][2:0]        tap_select;
  logic [7:0]             tap_weight_x;
  logic [7:0]             tap_weight_y;
  logic                   tap_leave;

  tfu_sample_buffer u_sample_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .sample_valid  (sample_valid),
    .sample_data   (sample_data),
    .sample_credit (sample_credit),
    .out_valid     (buffer_valid),
    .out_data      (buffer_data),
    .out_ready     (buffer_ready),
    .empty         (buffer_empty)
  );

  tfu_fold u_fold (
    .clk        (clk),
    .rst_n      (rst_n),
    .map_config (map_config_q),
    .in_valid   (buffer_valid),
    .in_data    (buffer_data),
    .in_ready   (buffer_ready),
    .f1_busy    (f1_busy),
    .tap_valid  (tap_valid),
    .tap_key    (tap_key),
    .tap_word   (tap_word),
    .tap_select (tap_select),
    .weight_x   (tap_weight_x),
    .weight_y   (tap_weight_y),
    .tap_leave  (tap_leave)
  );

  // --------------------------------------------------------------------------
  // Tag lookup and miss tracking
  // --------------------------------------------------------------------------

  logic [3:0]                 tap_found;
  logic [3:0]                 tap_ready;
  logic [3:0][SLOT_BITS-1:0]  tap_slot;
  logic [BLOCK_SLOTS-1:0]     tap_used;
  logic [BLOCK_SLOTS-1:0]     entry_valid;
  logic [BLOCK_SLOTS-1:0]     head_used;
  logic                       head_busy;

  logic                       reserve;
  logic                       reserve_ready;
  logic                       reserve_idle;

  logic                       check_valid;
  logic [SLOT_BITS-1:0]       check_slot;
  logic                       check_pending;
  logic [2:0]                 check_map;
  logic                       check_face;
  logic                       check_column;

  logic                       fill_write;
  logic [SLOT_BITS-1:0]       fill_slot;
  logic                       fill_done;
  logic                       fill_idle;

  logic                       lookup_enable;
  logic                       read;
  logic [3:0][5:0]            read_address;
  logic [3:0][2:0]            read_select;
  logic [7:0]                 read_weight_x;
  logic [7:0]                 read_weight_y;

  tfu_tag_array #(
    .TAG_ENTRIES (TAG_ENTRIES)
  ) u_tag_array (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .invalidate    (invalidate_q),
    .tap_valid     (tap_valid),
    .tap_key       (tap_key),
    .tap_found     (tap_found),
    .tap_ready     (tap_ready),
    .tap_slot      (tap_slot),
    .tap_used      (tap_used),
    .entry_valid   (entry_valid),
    .head_used     (head_used),
    .reserve_ready (reserve_ready),
    .reserve       (reserve),
    .fetch_valid   (fetch_valid),
    .fetch_slot    (fetch_slot),
    .fetch_key     (fetch_key),
    .check_valid   (check_valid),
    .check_slot    (check_slot),
    .check_pending (check_pending),
    .check_map     (check_map),
    .check_face    (check_face),
    .check_column  (check_column),
    .fill_done     (fill_done),
    .fill_slot     (fill_slot)
  );

  tfu_tag_head u_tag_head (
    .clk           (clk),
    .rst_n         (rst_n),
    .result_credit (result_credit),
    .tap_valid     (tap_valid),
    .tap_found     (tap_found),
    .tap_ready     (tap_ready),
    .tap_slot      (tap_slot),
    .tap_used      (tap_used),
    .tap_word      (tap_word),
    .tap_select    (tap_select),
    .weight_x      (tap_weight_x),
    .weight_y      (tap_weight_y),
    .tap_leave     (tap_leave),
    .entry_valid   (entry_valid),
    .fill_write    (fill_write),
    .head_used     (head_used),
    .head_busy     (head_busy),
    .lookup_enable (lookup_enable),
    .read          (read),
    .read_address  (read_address),
    .read_select   (read_select),
    .read_weight_x (read_weight_x),
    .read_weight_y (read_weight_y)
  );

  // --------------------------------------------------------------------------
  // Block return and decode
  // --------------------------------------------------------------------------

  logic                 block_valid;
  logic                 block_ready;
  logic [127:0]         block_data;
  logic [2:0]           block_format;
  logic                 block_half;
  logic [SLOT_BITS-1:0] block_slot;
  logic                 block_taken;

  logic                 row_valid;
  logic [1:0]           row_index;
  logic [SLOT_BITS-1:0] row_slot;
  logic [127:0]         row_texels;

  tfu_return_buffer u_return_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .map_config    (map_config_q),
    .return_valid  (return_valid),
    .return_slot   (return_slot),
    .return_data   (return_data),
    .return_drop   (return_drop),
    .check_valid   (check_valid),
    .check_slot    (check_slot),
    .check_pending (check_pending),
    .check_map     (check_map),
    .check_face    (check_face),
    .check_column  (check_column),
    .reserve       (reserve),
    .reserve_ready (reserve_ready),
    .reserve_idle  (reserve_idle),
    .block_valid   (block_valid),
    .block_ready   (block_ready),
    .block_data    (block_data),
    .block_format  (block_format),
    .block_half    (block_half),
    .block_slot    (block_slot),
    .block_taken   (block_taken)
  );

  tfu_etc_decoder u_decoder (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .block_valid  (block_valid),
    .block_ready  (block_ready),
    .block_data   (block_data),
    .block_format (block_format),
    .block_half   (block_half),
    .block_slot   (block_slot),
    .row_valid    (row_valid),
    .row_index    (row_index),
    .row_slot     (row_slot),
    .row_texels   (row_texels)
  );

  // --------------------------------------------------------------------------
  // Cache and filter
  // --------------------------------------------------------------------------

  logic                   lookup_busy;
  logic                   texel_valid;
  logic [3:0][31:0]       texels;
  logic [7:0]             texel_weight_x;
  logic [8:0]             texel_weight_x_complement;
  logic [7:0]             texel_weight_y;
  logic                   filter_busy;

  tfu_cache u_cache (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .lookup_enable       (lookup_enable),
    .read                (read),
    .read_address        (read_address),
    .read_select         (read_select),
    .read_weight_x       (read_weight_x),
    .read_weight_y       (read_weight_y),
    .lookup_busy         (lookup_busy),
    .texel_valid         (texel_valid),
    .texels              (texels),
    .weight_x            (texel_weight_x),
    .weight_x_complement (texel_weight_x_complement),
    .weight_y            (texel_weight_y),
    .block_taken         (block_taken),
    .row_valid           (row_valid),
    .row_index           (row_index),
    .row_slot            (row_slot),
    .row_texels          (row_texels),
    .fill_write          (fill_write),
    .fill_slot           (fill_slot),
    .fill_done           (fill_done),
    .fill_idle           (fill_idle),
    .bist_active         (bist_active),
    .bist_write          (bist_write),
    .bist_read           (bist_read),
    .bist_addr           (bist_addr),
    .bist_background     (bist_background),
    .bist_invert         (bist_invert),
    .bist_clear          (bist_clear),
    .bist_fail           (bist_fail)
  );

  tfu_filter u_filter (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .texel_valid         (texel_valid),
    .texels              (texels),
    .weight_x            (texel_weight_x),
    .weight_x_complement (texel_weight_x_complement),
    .weight_y            (texel_weight_y),
    .busy                (filter_busy),
    .result_valid        (result_valid),
    .result_data         (result_data)
  );

  // --------------------------------------------------------------------------
  // Idle
  // --------------------------------------------------------------------------

  logic all_empty;

  assign all_empty = buffer_empty
                   & !f1_busy
                   & !tap_valid
                   & !head_busy
                   & !lookup_busy
                   & !texel_valid
                   & !filter_busy
                   & reserve_idle
                   & fill_idle;

  always_ff @(posedge clk) begin
    if (!rst_n)
      idle <= 1'b1;
    else
      idle <= all_empty;
  end

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // chains are stitched in the netlist
  assign scan_out = '0;

endmodule
