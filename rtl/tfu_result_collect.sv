// ============================================================================
// tfu_result_collect.sv : result FIFOs and result register
// ============================================================================

module tfu_result_collect
  import tfu_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic [NUM_SLICES-1:0]             result_valid,
  input  logic [NUM_SLICES*RESULT_BITS-1:0] result_data,
  output logic                              result_credit,

  output logic                              res_valid,
  input  logic                              res_ready,
  output logic [NUM_SLICES*RESULT_BITS-1:0] res_data
);

  logic [NUM_SLICES-1:0] fifo_not_empty;
  logic [NUM_SLICES-1:0] lane_ready;
  logic                  all_ready;
  logic                  load;

  // --------------------------------------------------------------------------
  // Lanes, FIFOs bypassed when empty
  // --------------------------------------------------------------------------

  for (genvar lane = 0; lane < NUM_SLICES; lane++) begin : g_lane
    localparam int LOW = lane * RESULT_BITS;

    tfu_result_fifo u_fifo (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .write     (result_valid[lane]),
      .push_data (result_data[LOW +: RESULT_BITS]),
      .not_empty (fifo_not_empty[lane]),
      .all_ready (all_ready),
      .res_valid (res_valid),
      .res_ready (res_ready),
      .result    (res_data[LOW +: RESULT_BITS])
    );

    assign lane_ready[lane] = fifo_not_empty[lane] | result_valid[lane];
  end

  assign all_ready = &lane_ready;

  // --------------------------------------------------------------------------
  // Result valid
  // --------------------------------------------------------------------------

  assign load = res_ready ? all_ready : all_ready & !res_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid     <= 1'b0;
      result_credit <= 1'b0;
    end else begin
      res_valid     <= load | (res_valid & !res_ready);
      result_credit <= load;
    end
  end

endmodule
