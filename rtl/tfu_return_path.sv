// ============================================================================
// tfu_return_path.sv : block return registers and drop counter
// ============================================================================

module tfu_return_path
  import tfu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  credit_taken,

  input  logic                  l1_ret_valid,
  input  logic [7:0]            l1_ret_tag,
  input  logic [127:0]          l1_ret_data,

  output logic [NUM_SLICES-1:0] return_valid,
  output logic [SLOT_BITS-1:0]  return_slot,
  output logic [127:0]          return_data,

  input  logic [NUM_SLICES-1:0] return_drop,
  output logic [15:0]           dropped
);

  logic                  credit_seen;
  logic                  return_open;
  logic                  stale_drop;
  logic [NUM_SLICES-1:0] drop_seen;
  logic [3:0]            drop_count;
  logic [16:0]           dropped_sum;

  // --------------------------------------------------------------------------
  // Return registers
  // --------------------------------------------------------------------------

  // Every return before the first credit after a core reset answers a
  // request from before that reset. It is dropped here, because a slice may
  // already have made its slot pending again for a fetch still queued.
  always_ff @(posedge clk) begin
    if (!rst_n)
      credit_seen <= 1'b0;
    else if (credit_taken)
      credit_seen <= 1'b1;
  end

  assign return_open = credit_seen || credit_taken;

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      if (!rst_n)
        return_valid[slice] <= 1'b0;
      else
        return_valid[slice] <= l1_ret_valid && return_open && l1_ret_tag[7:5] == 3'(slice);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      stale_drop <= 1'b0;
    else
      stale_drop <= l1_ret_valid && !return_open;
  end

  always_ff @(posedge clk) begin
    return_slot <= l1_ret_tag[SLOT_BITS-1:0];
    return_data <= l1_ret_data;
  end

  // --------------------------------------------------------------------------
  // Dropped returns
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n)
      drop_seen <= '0;
    else
      drop_seen <= return_drop;
  end

  always_comb begin
    drop_count = 4'(stale_drop);
    for (int slice = 0; slice < NUM_SLICES; slice++)
      drop_count = drop_count + 4'(drop_seen[slice]);
  end

  assign dropped_sum = {1'b0, dropped} + 17'(drop_count);

  always_ff @(posedge clk) begin
    if (!rst_n)
      dropped <= '0;
    else if (dropped_sum[16])
      dropped <= 16'hffff;
    else
      dropped <= dropped_sum[15:0];
  end

endmodule
