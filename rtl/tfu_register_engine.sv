// ============================================================================
// tfu_register_engine.sv : core registers, descriptors and quiesce
// ============================================================================

module tfu_register_engine
  import tfu_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  crossing_rst_n,
  input  logic                                  scan_en,

  input  logic                                  request_toggle,
  input  logic                                  access_write,
  input  logic [4:0]                            access_select,
  input  logic [31:0]                           access_data,
  output logic                                  acknowledge_toggle,
  output logic [31:0]                           read_data,

  input  logic                                  requests_stopped,
  input  logic                                  fetch_busy,
  input  logic [NUM_SLICES-1:0]                 slice_idle,
  output logic                                  hold_requests,
  output logic                                  invalidate,

  output logic [NUM_SLICES*28-1:0]              map_base,
  output logic [NUM_SLICES*MAP_CONFIG_BITS-1:0] map_config,

  output logic                                  mbist_start,
  input  logic                                  mbist_busy,
  input  logic                                  mbist_done,
  input  logic [31:0]                           mbist_fail,
  input  logic [15:0]                           dropped
);

  localparam logic [3:0] SELECT_CTRL    = 4'd1;
  localparam logic [3:0] SELECT_STATUS  = 4'd2;
  localparam logic [3:0] SELECT_FAIL    = 4'd3;
  localparam logic [3:0] SELECT_DROPPED = 4'd4;

  // A slice idle seen here can be three registers older than the last sample
  // sent (slice input, slice idle and the idle register below). Idle is
  // trusted only after six quiet cycles, twice that lag.
  localparam int QUIET_CYCLES = 6;

  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    QUIESCE,
    APPLY,
    ANSWER
  } state_t;

  state_t      state;
  logic        request_synced;
  logic        request_seen;
  logic        request_edge;
  logic        capture_clk;
  logic        read_clk;

  logic        held_write;
  logic [4:0]  held_select;
  logic [31:0] held_data;
  logic        held_descriptor;
  logic [2:0]  held_map;
  logic        held_config;
  logic        held_mbist_start;
  logic        needs_quiesce;

  logic [NUM_SLICES-1:0] idle;
  logic                  quiet;
  logic [2:0]            quiet_count;

  logic [3:0]  size_clamped;
  logic [2:0]  format_clamped;
  logic [31:0] read_value;

  // --------------------------------------------------------------------------
  // Request from the APB domain
  // --------------------------------------------------------------------------

  tfu_sync u_request_sync (
    .clk   (clk),
    .rst_n (crossing_rst_n),
    .d     (request_toggle),
    .q     (request_synced)
  );

  always_ff @(posedge clk) begin
    if (!crossing_rst_n)
      request_seen <= 1'b0;
    else
      request_seen <= request_synced;
  end

  assign request_edge = request_synced ^ request_seen;

  // held access, taken only on the synchronised edge
  tfu_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (request_edge),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    held_write  <= access_write;
    held_select <= access_select;
    held_data   <= access_data;
  end

  assign held_descriptor  = held_select[4];
  assign held_map         = held_select[3:1];
  assign held_config      = held_select[0];
  assign held_mbist_start = !held_descriptor && held_select[3:0] == SELECT_CTRL && held_data[0];
  assign needs_quiesce    = held_write && (held_descriptor || (held_mbist_start && !mbist_busy));

  // --------------------------------------------------------------------------
  // Access and quiesce sequence
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    idle <= slice_idle;
  end

  assign quiet = requests_stopped && !fetch_busy && (&idle);

  always_ff @(posedge clk) begin
    if (!crossing_rst_n) begin
      state              <= IDLE;
      quiet_count        <= '0;
      acknowledge_toggle <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request_edge)
            state <= EXECUTE;
        end
        EXECUTE: begin
          quiet_count <= '0;
          if (needs_quiesce) begin
            state <= QUIESCE;
          end else begin
            state              <= IDLE;
            acknowledge_toggle <= !acknowledge_toggle;
          end
        end
        QUIESCE: begin
          if (!quiet)
            quiet_count <= '0;
          else if (quiet_count == 3'(QUIET_CYCLES - 1))
            state <= APPLY;
          else
            quiet_count <= quiet_count + 3'd1;
        end
        APPLY: begin
          state <= ANSWER;
        end
        default: begin
          state              <= IDLE;
          acknowledge_toggle <= !acknowledge_toggle;
        end
      endcase
    end
  end

  assign hold_requests = state == QUIESCE || state == APPLY || state == ANSWER;
  assign mbist_start   = state == APPLY && !held_descriptor;

  // Invalidate is registered in the apply cycle itself, so a crossing reset
  // cannot separate a new descriptor from the invalidate that must follow it.
  always_ff @(posedge clk) begin
    if (!rst_n)
      invalidate <= 1'b0;
    else
      invalidate <= state == APPLY;
  end

  // --------------------------------------------------------------------------
  // Descriptors
  // --------------------------------------------------------------------------

  assign size_clamped   = held_data[3:0] < 4'd2  ? 4'd2
                        : held_data[3:0] > 4'd11 ? 4'd11
                        : held_data[3:0];
  assign format_clamped = held_data[7:5] > FORMAT_RG11 ? FORMAT_RGB8 : held_data[7:5];

  for (genvar map = 0; map < NUM_SLICES; map++) begin : g_map
    logic                       write_map;
    logic                       map_clk;
    logic [27:0]                base;
    logic [MAP_CONFIG_BITS-1:0] config_value;

    assign write_map = state == APPLY && held_descriptor && held_map == 3'(map);

    tfu_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_map | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (map_clk)
    );

    always_ff @(posedge map_clk) begin
      if (!rst_n) begin
        base         <= '0;
        config_value <= 8'h02;
      end else if (held_config) begin
        config_value <= {format_clamped, held_data[4], size_clamped};
      end else begin
        base         <= held_data[31:4];
      end
    end

    assign map_base[map*28 +: 28]                             = base;
    assign map_config[map*MAP_CONFIG_BITS +: MAP_CONFIG_BITS] = config_value;
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  always_comb begin
    read_value = '0;
    if (held_descriptor && held_config)
      read_value = {24'd0, map_config[held_map*MAP_CONFIG_BITS +: MAP_CONFIG_BITS]};
    else if (held_descriptor)
      read_value = {map_base[held_map*28 +: 28], 4'd0};
    else if (held_select[3:0] == SELECT_STATUS)
      read_value = {29'd0, |mbist_fail, mbist_busy, mbist_done};
    else if (held_select[3:0] == SELECT_FAIL)
      read_value = mbist_fail;
    else if (held_select[3:0] == SELECT_DROPPED)
      read_value = {16'd0, dropped};
  end

  tfu_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (state == EXECUTE),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_value;
  end

endmodule
