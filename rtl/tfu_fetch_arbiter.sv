// ============================================================================
// tfu_fetch_arbiter.sv : round-robin fetch arbiter with L1 credits
// ============================================================================

module tfu_fetch_arbiter
  import tfu_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,

  input  logic                                       l1_credit,
  output logic                                       credit_taken,

  input  logic [NUM_SLICES-1:0]                      queue_not_empty,
  input  logic [NUM_SLICES-1:0]                      queue_several,
  input  logic [NUM_SLICES*(SLOT_BITS+KEY_BITS)-1:0] queue_head,
  output logic [NUM_SLICES-1:0]                      queue_pop,

  output logic                                       pick_valid,
  output logic [7:0]                                 pick_tag,
  output logic [KEY_BITS-1:0]                        pick_key
);

  localparam int ENTRY_BITS        = SLOT_BITS + KEY_BITS;
  localparam int SLICE_BITS        = $clog2(NUM_SLICES);
  localparam int COUNT_BITS        = $clog2(L1_CREDITS + 1);
  localparam int SYNC_EDGES        = 2;
  // The L1 may grant from its fifth edge after rst_n rises. Counting from
  // the fourth edge of this count keeps that credit when the synchroniser
  // resolves one edge late.
  localparam int FIRST_CREDIT_EDGE = 4;

  logic [2:0]            edge_number;
  logic [2:0]            current_edge;
  logic                  credit_in;
  logic [COUNT_BITS-1:0] credits;
  logic                  spend;

  logic [SLICE_BITS-1:0] last_grant;
  logic [NUM_SLICES-1:0] requesting;
  logic [NUM_SLICES-1:0] after_last;
  logic [NUM_SLICES-1:0] masked;
  logic [NUM_SLICES-1:0] grant;
  logic [SLICE_BITS-1:0] grant_index;
  logic [NUM_SLICES-1:0] granted;
  logic [SLICE_BITS-1:0] granted_index;
  logic [ENTRY_BITS-1:0] granted_entry;

  // --------------------------------------------------------------------------
  // L1 credits
  // --------------------------------------------------------------------------

  assign current_edge = edge_number + 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n)
      edge_number <= 3'(SYNC_EDGES);
    else if (current_edge <= 3'(FIRST_CREDIT_EDGE))
      edge_number <= current_edge;
  end

  always_ff @(posedge clk) begin
    credit_in <= l1_credit && current_edge >= 3'(FIRST_CREDIT_EDGE);
  end

  assign credit_taken = credit_in;

  always_ff @(posedge clk) begin
    if (!rst_n)
      credits <= '0;
    else if (credit_in && !spend && credits != COUNT_BITS'(L1_CREDITS))
      credits <= credits + 1'b1;
    else if (spend && !credit_in)
      credits <= credits - 1'b1;
  end

  // --------------------------------------------------------------------------
  // Round robin
  // --------------------------------------------------------------------------

  // A grant is registered and pops its queue one cycle later, so a queue
  // granted last cycle still counts the entry being popped and must hold
  // two to be granted again.
  always_comb begin
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      requesting[slice] = credits != '0 && (granted[slice] ? queue_several[slice] : queue_not_empty[slice]);
      after_last[slice] = slice > int'(last_grant);
    end
  end

  assign masked = requesting & after_last;
  assign grant  = (masked != '0) ? (masked & -masked) : (requesting & -requesting);
  assign spend  = grant != '0;

  always_comb begin
    grant_index = '0;
    for (int slice = 0; slice < NUM_SLICES; slice++)
      grant_index = grant_index | (grant[slice] ? SLICE_BITS'(slice) : '0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      last_grant <= SLICE_BITS'(NUM_SLICES - 1);
    else if (spend)
      last_grant <= grant_index;
  end

  // --------------------------------------------------------------------------
  // Grant register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n)
      granted <= '0;
    else
      granted <= grant;
  end

  always_ff @(posedge clk) begin
    granted_index <= grant_index;
  end

  assign queue_pop = granted;

  // one-hot select
  always_comb begin
    granted_entry = '0;
    for (int slice = 0; slice < NUM_SLICES; slice++)
      granted_entry = granted_entry | (granted[slice] ? queue_head[slice*ENTRY_BITS +: ENTRY_BITS] : '0);
  end

  // --------------------------------------------------------------------------
  // Pick register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n)
      pick_valid <= 1'b0;
    else
      pick_valid <= granted != '0;
  end

  always_ff @(posedge clk) begin
    pick_tag <= {granted_index, granted_entry[ENTRY_BITS-1 -: SLOT_BITS]};
    pick_key <= granted_entry[KEY_BITS-1:0];
  end

endmodule
