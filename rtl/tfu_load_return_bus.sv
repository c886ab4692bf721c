// ============================================================================
// tfu_load_return_bus.sv : two-stage load-return bus pipeline
// ============================================================================

module tfu_load_return_bus (
  input  logic         clk,
  input  logic [511:0] lrb_in,
  output logic [511:0] lrb_out
);

  // No reset and no enable, so the latency holds in every mode and through
  // both resets.
  logic [511:0] first_stage;
  logic [511:0] second_stage;

  always_ff @(posedge clk) begin
    first_stage  <= lrb_in;
    second_stage <= first_stage;
  end

  assign lrb_out = second_stage;

endmodule
