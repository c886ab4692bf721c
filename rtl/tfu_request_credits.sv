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
  logic [CREDIT_BITS-1:0] credits       [NUM_SLICES];
  logic [CREDIT_BITS-1:0] credits_kept  [NUM_SLICES];
  logic [CREDIT_BITS-1:0] credits_spent [NUM_SLICES];
  logic [NUM_SLICES-1:0]  credit_kept;
  logic [NUM_SLICES-1:0]  credit_spent;
  logic                   ready_kept;
  logic                   ready_spent;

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

  // The credits and the next ready are formed for both values of the take,
  // and req_valid, which arrives late from the south edge, selects between them.
  for (genvar lane = 0; lane < NUM_SLICES; lane++) begin : g_lane
    assign credits_kept[lane]  = credits[lane] + CREDIT_BITS'(credit_returned[lane]);
    assign credits_spent[lane] = credits[lane] - CREDIT_BITS'(!credit_returned[lane]);

    always_ff @(posedge clk) begin
      if (!rst_n)
        credits[lane] <= CREDIT_BITS'(SAMPLE_CREDITS);
      else if (take)
        credits[lane] <= credits_spent[lane];
      else
        credits[lane] <= credits_kept[lane];
    end

    assign credit_kept[lane]  = credits_kept[lane] != '0;
    assign credit_spent[lane] = credits_spent[lane] != '0;
  end

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------

  assign ready_kept  = !hold_requests && (&credit_kept);
  assign ready_spent = !hold_requests && (&credit_spent);

  always_ff @(posedge clk) begin
    if (!rst_n)
      req_ready <= 1'b0;
    else if (take)
      req_ready <= ready_spent;
    else
      req_ready <= ready_kept;
  end

  assign requests_stopped = !req_ready && sample_valid == '0;

endmodule
