// ============================================================================
// tfu_tag_array.sv : block tags, lookup and miss allocation
// ============================================================================

module tfu_tag_array
  import tfu_pkg::*;
#(
  parameter int TAG_ENTRIES = 32
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           invalidate,

  input  logic                           tap_valid,
  input  logic [3:0][KEY_BITS-1:0]       tap_key,
  output logic [3:0]                     tap_found,
  output logic [3:0]                     tap_ready,
  output logic [3:0][SLOT_BITS-1:0]      tap_slot,
  output logic [BLOCK_SLOTS-1:0]         tap_used,
  output logic [BLOCK_SLOTS-1:0]         entry_valid,
  input  logic [BLOCK_SLOTS-1:0]         head_used,

  input  logic                           reserve_ready,
  output logic                           reserve,
  output logic                           fetch_valid,
  output logic [SLOT_BITS-1:0]           fetch_slot,
  output logic [KEY_BITS-1:0]            fetch_key,

  input  logic                           check_valid,
  input  logic [SLOT_BITS-1:0]           check_slot,
  output logic                           check_pending,
  output logic [2:0]                     check_map,
  output logic                           check_face,
  output logic                           check_column,

  input  logic                           fill_done,
  input  logic [SLOT_BITS-1:0]           fill_slot
);

  localparam int N = TAG_ENTRIES;

  // lowest set bit of a vector, as a one-hot vector, from a log-depth prefix OR
  function automatic logic [N-1:0] lowest(input logic [N-1:0] vector);
    logic [N-1:0] below;
    below = vector << 1;
    for (int shift = 1; shift < N; shift = 2 * shift)
      below = below | (below << shift);
    return vector & ~below;
  endfunction

  function automatic logic [SLOT_BITS-1:0] encode(input logic [N-1:0] one_hot);
    logic [SLOT_BITS-1:0] index;
    index = '0;
    for (int i = 0; i < N; i++)
      index = index | ({SLOT_BITS{one_hot[i]}} & SLOT_BITS'(i));
    return index;
  endfunction

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  logic [N-1:0][KEY_BITS-1:0] entry_key;
  logic [N-1:0]               pending;
  logic [N-1:0]               arrived;
  logic [N-1:0]               valid;
  logic [N-1:0]               occupied;

  logic [N-1:0]               allocate_one_hot;
  logic [KEY_BITS-1:0]        allocate_key;

  assign occupied = pending | valid;

  // key registers, gated per entry
  for (genvar entry = 0; entry < N; entry++) begin : g_entry
    logic                key_clk;
    logic [KEY_BITS-1:0] key_q;

    tfu_clock_gate u_key_gate (
      .clk         (clk),
      .enable      (allocate_one_hot[entry]),
      .test_enable (scan_en),
      .gated_clk   (key_clk)
    );

    always_ff @(posedge key_clk) begin
      key_q <= allocate_key;
    end

    assign entry_key[entry] = key_q;
  end

  // --------------------------------------------------------------------------
  // Lookup
  // --------------------------------------------------------------------------

  logic [3:0][N-1:0] match;
  logic [N-1:0]      window_used;

  for (genvar tap = 0; tap < 4; tap++) begin : g_lookup
    for (genvar entry = 0; entry < N; entry++) begin : g_compare
      assign match[tap][entry] = occupied[entry] & (tap_key[tap] == entry_key[entry]);
    end

    assign tap_found[tap] = |match[tap];
    assign tap_ready[tap] = |(match[tap] & valid);
    assign tap_slot[tap]  = encode(match[tap]);
  end

  assign window_used = match[0] | match[1] | match[2] | match[3];

  assign tap_used    = BLOCK_SLOTS'(window_used);
  assign entry_valid = BLOCK_SLOTS'(valid);

  // --------------------------------------------------------------------------
  // Allocation request
  // --------------------------------------------------------------------------

  // A miss is registered as a request and allocated in the next cycle, which
  // keeps the compare and the victim search in separate cycles. While a
  // request is open the footprint in F2 cannot move and no entry changes its
  // key, so the registered window mask is still exact.

  logic [3:0]          tap_miss;
  logic                request;
  logic                request_valid;
  logic [KEY_BITS-1:0] request_key;
  logic [N-1:0]        request_used;

  assign tap_miss = {4{tap_valid}} & ~tap_found;
  assign request  = (|tap_miss) & reserve_ready & !request_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      request_valid <= 1'b0;
    else
      request_valid <= request;
  end

  always_ff @(posedge clk) begin
    if (request) begin
      request_key  <= tap_miss[0] ? tap_key[0] :
                      tap_miss[1] ? tap_key[1] :
                      tap_miss[2] ? tap_key[2] : tap_key[3];
      request_used <= window_used;
    end
  end

  // --------------------------------------------------------------------------
  // Allocation
  // --------------------------------------------------------------------------

  logic [N-1:0]         candidate;
  logic [N-1:0]         invalid;
  logic [N-1:0]         after_last;
  logic [N-1:0]         victim_one_hot;
  logic                 allocate;
  logic [SLOT_BITS-1:0] last_allocated;
  logic [SLOT_BITS-1:0] victim_slot;

  assign invalid   = ~occupied;
  assign candidate = ~pending & ~request_used & ~head_used[N-1:0];

  for (genvar entry = 0; entry < N; entry++) begin : g_after
    assign after_last[entry] = (SLOT_BITS'(entry) > last_allocated);
  end

  // Invalid entries go first. Otherwise the search starts after the last
  // entry allocated and wraps.
  assign victim_one_hot = (|invalid)                  ? lowest(invalid) :
                          (|(candidate & after_last)) ? lowest(candidate & after_last) :
                                                        lowest(candidate);

  // An empty candidate set gives an empty one-hot vector, so the key gates
  // do not wait for the candidate OR.
  assign allocate         = request_valid & (|candidate);
  assign allocate_one_hot = {N{request_valid}} & victim_one_hot;
  assign allocate_key     = request_key;
  assign victim_slot      = encode(victim_one_hot);
  assign reserve          = allocate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid    <= 1'b0;
      last_allocated <= '0;
    end else begin
      fetch_valid <= allocate;
      if (allocate)
        last_allocated <= victim_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      fetch_slot <= victim_slot;
      fetch_key  <= request_key;
    end
  end

  // --------------------------------------------------------------------------
  // Returns and fills
  // --------------------------------------------------------------------------

  logic [BLOCK_SLOTS-1:0]               awaiting;
  logic [BLOCK_SLOTS-1:0][KEY_BITS-1:0] slot_key;
  logic [KEY_BITS-1:0]                  check_key;
  logic [N-1:0]                         accept_one_hot;
  logic [N-1:0]                         fill_one_hot;

  // a return is kept only once, while its fetch is outstanding
  assign awaiting = BLOCK_SLOTS'(pending & ~arrived);
  assign slot_key = (BLOCK_SLOTS*KEY_BITS)'(entry_key);

  assign check_pending = awaiting[check_slot];
  assign check_key     = slot_key[check_slot];
  assign check_map     = check_key[21:19];
  assign check_face    = check_key[18];
  assign check_column  = check_key[0];

  for (genvar entry = 0; entry < N; entry++) begin : g_state
    assign accept_one_hot[entry] = check_valid & check_pending & (check_slot == SLOT_BITS'(entry));
    assign fill_one_hot[entry]   = fill_done & (fill_slot == SLOT_BITS'(entry));
  end

  always_ff @(posedge clk) begin
    if (!rst_n | invalidate) begin
      pending <= '0;
      arrived <= '0;
      valid   <= '0;
    end else begin
      pending <= (pending | allocate_one_hot) & ~fill_one_hot;
      arrived <= (arrived | accept_one_hot) & ~allocate_one_hot & ~fill_one_hot;
      valid   <= (valid & ~allocate_one_hot) | fill_one_hot;
    end
  end

endmodule
