// ============================================================================
// tfu_result_port.sv : result skid buffer at the south edge
// ============================================================================

module tfu_result_port
  import tfu_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic                              collected_valid,
  output logic                              collected_ready,
  input  logic [NUM_SLICES*RESULT_BITS-1:0] collected_data,

  output logic                              res_valid,
  input  logic                              res_ready,
  output logic [NUM_SLICES*RESULT_BITS-1:0] res_data
);

  logic                              port_free;
  logic                              port_held;
  logic                              skid_valid;
  logic [NUM_SLICES*RESULT_BITS-1:0] skid_data;

  // res_ready arrives late at the pins, so it only enables the port register
  // and selects the next valid. The ready towards the spine is the skid
  // register's empty flag.
  assign port_free  = !res_valid || res_ready;
  assign port_held  = res_valid && !res_ready;
  assign skid_valid = !collected_ready;

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid       <= 1'b0;
      collected_ready <= 1'b1;
    end else begin
      res_valid       <= port_held || skid_valid || collected_valid;
      collected_ready <= !(port_held && (skid_valid || collected_valid));
    end
  end

  // --------------------------------------------------------------------------
  // Skid register
  // --------------------------------------------------------------------------

  // It loads in every cycle in which it is empty, whether or not a result is
  // offered, which keeps res_ready off its enable.
  always_ff @(posedge clk) begin
    if (collected_ready) begin
      skid_data <= collected_data;
    end
  end

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (port_free) begin
      res_data <= skid_valid ? skid_data : collected_data;
    end
  end

endmodule
