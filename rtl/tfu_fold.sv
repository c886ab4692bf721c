// ============================================================================
// tfu_fold.sv : tap coordinates, weights and fold (F1, F2)
// ============================================================================

module tfu_fold
  import tfu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic [8*MAP_CONFIG_BITS-1:0] map_config,

  input  logic                        in_valid,
  input  logic [SAMPLE_BITS-1:0]      in_data,
  output logic                        in_ready,

  output logic                        f1_busy,
  output logic                        tap_valid,
  output logic [3:0][KEY_BITS-1:0]    tap_key,
  output logic [3:0]                  tap_word,
  output logic [3:0][2:0]             tap_select,
  output logic [7:0]                  weight_x,
  output logic [7:0]                  weight_y,
  input  logic                        tap_leave
);

  // --------------------------------------------------------------------------
  // F1: scale and split
  // --------------------------------------------------------------------------

  logic [17:0]                u;
  logic [17:0]                v;
  logic                       face;
  logic [2:0]                 map;
  logic [MAP_CONFIG_BITS-1:0] config_byte;
  logic [3:0]                 log2_size;

  logic [28:0]                scaled_u;
  logic [28:0]                scaled_v;

  logic                       f1_valid;
  logic                       f1_ready;
  logic                       f2_ready;
  logic [10:0]                f1_texel_x;
  logic [10:0]                f1_texel_y;
  logic                       f1_upper_x;
  logic                       f1_upper_y;
  logic [7:0]                 f1_weight_x;
  logic [7:0]                 f1_weight_y;
  logic                       f1_face;
  logic [2:0]                 f1_map;
  logic [3:0]                 f1_log2_size;
  logic                       f1_type;

  assign u    = in_data[17:0];
  assign v    = in_data[35:18];
  assign face = in_data[36];
  assign map  = in_data[39:37];

  assign config_byte = map_config[MAP_CONFIG_BITS*map +: MAP_CONFIG_BITS];
  assign log2_size   = config_byte[3:0];

  assign scaled_u = {11'd0, u} << log2_size;
  assign scaled_v = {11'd0, v} << log2_size;

  assign f2_ready = !tap_valid | tap_leave;
  assign f1_ready = !f1_valid | f2_ready;
  assign in_ready = f1_ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      f1_valid <= 1'b0;
    else if (f1_ready)
      f1_valid <= in_valid;
  end

  // Half a texel (2^17) is subtracted in F2. Here it only inverts bit 17,
  // which turns into the top bit of the weight.
  always_ff @(posedge clk) begin
    if (f1_ready & in_valid) begin
      f1_texel_x   <= scaled_u[28:18];
      f1_texel_y   <= scaled_v[28:18];
      f1_upper_x   <= scaled_u[17];
      f1_upper_y   <= scaled_v[17];
      f1_weight_x  <= {!scaled_u[17], scaled_u[16:10]};
      f1_weight_y  <= {!scaled_v[17], scaled_v[16:10]};
      f1_face      <= face;
      f1_map       <= map;
      f1_log2_size <= log2_size;
      f1_type      <= config_byte[4];
    end
  end

  assign f1_busy = f1_valid;

  // --------------------------------------------------------------------------
  // F2: four taps, folded
  // --------------------------------------------------------------------------

  // A coordinate is kept as an in-range value with two flags, below (-1) and
  // above (N). The flags come from compares on the F1 value, so the folds
  // below are muxes and XORs with N-1 and need no subtractor.

  logic [10:0] last;
  logic        left_low;
  logic        right_high;
  logic        top_low;
  logic        bottom_high;
  logic [10:0] left_x;
  logic [10:0] right_x;
  logic [10:0] top_y;
  logic [10:0] bottom_y;

  assign last = 11'((12'd1 << f1_log2_size) - 12'd1);

  assign left_low    = !f1_upper_x & (f1_texel_x == 11'd0);
  assign right_high  =  f1_upper_x & (f1_texel_x == last);
  assign top_low     = !f1_upper_y & (f1_texel_y == 11'd0);
  assign bottom_high =  f1_upper_y & (f1_texel_y == last);

  // x0 = floor((u * 2^s - 2^17) / 2^18) and x1 = x0 + 1, y alike
  assign left_x   = f1_upper_x ? f1_texel_x : f1_texel_x - 11'd1;
  assign right_x  = f1_upper_x ? f1_texel_x + 11'd1 : f1_texel_x;
  assign top_y    = f1_upper_y ? f1_texel_y : f1_texel_y - 11'd1;
  assign bottom_y = f1_upper_y ? f1_texel_y + 11'd1 : f1_texel_y;

  logic [3:0][KEY_BITS-1:0] next_key;
  logic [3:0]               next_word;
  logic [3:0][2:0]          next_select;

  for (genvar tap = 0; tap < 4; tap++) begin : g_tap

    logic [10:0] x;
    logic [10:0] y;
    logic        x_low;
    logic        x_high;
    logic        y_low;
    logic        y_high;

    // octahedral: x first, then the result in y
    logic [10:0] x_folded;
    logic [10:0] y_folded;
    logic        y_folded_low;
    logic        y_folded_high;
    logic [10:0] octahedral_x;
    logic [10:0] octahedral_y;

    // dual paraboloid: clamp and change hemisphere
    logic [10:0] clamped_y;
    logic        paraboloid_face;

    logic [10:0] final_x;
    logic [10:0] final_y;
    logic        final_face;

    assign x      = (tap % 2 == 1) ? right_x : left_x;
    assign x_low  = (tap % 2 == 0) & left_low;
    assign x_high = (tap % 2 == 1) & right_high;
    assign y      = (tap / 2 == 1) ? bottom_y : top_y;
    assign y_low  = (tap / 2 == 0) & top_low;
    assign y_high = (tap / 2 == 1) & bottom_high;

    assign x_folded      = x_low  ? 11'd0 :
                           x_high ? last  : x;
    assign y_folded      = (x_low | x_high) ? y ^ last : y;
    assign y_folded_low  = (x_low | x_high) ? y_high : y_low;
    assign y_folded_high = (x_low | x_high) ? y_low  : y_high;

    assign octahedral_x = (y_folded_low | y_folded_high) ? x_folded ^ last : x_folded;
    assign octahedral_y = y_folded_low  ? 11'd0 :
                          y_folded_high ? last  : y_folded;

    assign clamped_y       = y_low  ? 11'd0 :
                             y_high ? last  : y;
    assign paraboloid_face = f1_face ^ (x_low | x_high | y_low | y_high);

    assign final_x    = (f1_type == MAP_PARABOLOID) ? x_folded  : octahedral_x;
    assign final_y    = (f1_type == MAP_PARABOLOID) ? clamped_y : octahedral_y;
    assign final_face = (f1_type == MAP_PARABOLOID) & paraboloid_face;

    assign next_key[tap]    = {f1_map, final_face, final_y[10:2], final_x[10:2]};
    assign next_word[tap]   = final_y[1];
    assign next_select[tap] = {final_y[0], final_x[1:0]};

    // one register set per tap, each feeding its own 32 compares
    always_ff @(posedge clk) begin
      if (f2_ready & f1_valid) begin
        tap_key[tap]    <= next_key[tap];
        tap_word[tap]   <= next_word[tap];
        tap_select[tap] <= next_select[tap];
      end
    end

  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      tap_valid <= 1'b0;
    else if (f2_ready)
      tap_valid <= f1_valid;
  end

  always_ff @(posedge clk) begin
    if (f2_ready & f1_valid) begin
      weight_x <= f1_weight_x;
      weight_y <= f1_weight_y;
    end
  end

endmodule
