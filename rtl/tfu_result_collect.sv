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

  logic [NUM_SLICES-1:0]             fifo_not_empty;
  logic [NUM_SLICES-1:0]             fifo_push;
  logic [NUM_SLICES-1:0]             fifo_pop;
  logic [NUM_SLICES-1:0]             lane_ready;
  logic [NUM_SLICES*RESULT_BITS-1:0] fifo_head;
  logic [NUM_SLICES*RESULT_BITS-1:0] lane_data;
  logic                              load;

  // --------------------------------------------------------------------------
  // Lane FIFOs, bypassed when empty
  // --------------------------------------------------------------------------

  for (genvar lane = 0; lane < NUM_SLICES; lane++) begin : g_lane
    localparam int LOW = lane * RESULT_BITS;

    tfu_result_fifo u_fifo (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .write     (result_valid[lane]),
      .push      (fifo_push[lane]),
      .push_data (result_data[LOW +: RESULT_BITS]),
      .pop       (fifo_pop[lane]),
      .not_empty (fifo_not_empty[lane]),
      .head      (fifo_head[LOW +: RESULT_BITS])
    );

    assign lane_ready[lane] = fifo_not_empty[lane] | result_valid[lane];
    assign fifo_pop[lane]   = load & fifo_not_empty[lane];
    assign fifo_push[lane]  = result_valid[lane] & !(load & !fifo_not_empty[lane]);

    assign lane_data[LOW +: RESULT_BITS] = fifo_not_empty[lane] ? fifo_head[LOW +: RESULT_BITS]
                                                                : result_data[LOW +: RESULT_BITS];
  end

  // --------------------------------------------------------------------------
  // Result register
  // --------------------------------------------------------------------------

  assign load = (&lane_ready) & (!res_valid | res_ready);

  always_ff @(posedge clk) begin
    if (load)
      res_data <= lane_data;
  end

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
