// ============================================================================
// tfu_request_credits.sv : request registers and sample credits
// ============================================================================

module tfu_request_credits
  import tfu_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                hold_requests,

  input  logic                                req_valid,
  output logic                                req_ready,
  input  logic [NUM_SLICES*SAMPLE_BITS-1:0]   req_data,

  output logic [NUM_SLICES-1:0]               sample_valid,
  output logic [NUM_SLICES*SAMPLE_BITS-1:0]   sample_data,
  input  logic [NUM_SLICES-1:0]               sample_credit,

  output logic                                requests_stopped
);

  localparam int CREDIT_BITS = $clog2(SAMPLE_CREDITS + 1);

  logic                   take;
  logic [NUM_SLICES-1:0]  credit_returned;
  logic [CREDIT_BITS-1:0] credits      [NUM_SLICES];
  logic [CREDIT_BITS-1:0] credits_next [NUM_SLICES];
  logic [NUM_SLICES-1:0]  lane_has_credit;

  assign take = req_valid & req_ready;

  // --------------------------------------------------------------------------
  // Request registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    sample_data <= req_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid    <= '0;
      credit_returned <= '0;
    end else begin
      sample_valid    <= {NUM_SLICES{take}};
      credit_returned <= sample_credit;
    end
  end

  // --------------------------------------------------------------------------
  // Sample credits
  // --------------------------------------------------------------------------

  for (genvar lane = 0; lane < NUM_SLICES; lane++) begin : g_lane
    assign credits_next[lane] = credits[lane] - CREDIT_BITS'(take) + CREDIT_BITS'(credit_returned[lane]);

    always_ff @(posedge clk) begin
      if (!rst_n)
        credits[lane] <= CREDIT_BITS'(SAMPLE_CREDITS);
      else
        credits[lane] <= credits_next[lane];
    end

    assign lane_has_credit[lane] = credits_next[lane] != '0;
  end

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n)
      req_ready <= 1'b0;
    else
      req_ready <= !hold_requests && (&lane_has_credit);
  end

  assign requests_stopped = !req_ready && sample_valid == '0;

endmodule
