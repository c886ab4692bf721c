// ============================================================================
// tfu_fetch_queue.sv : block fetch queue of one slice
// ============================================================================

module tfu_fetch_queue
  import tfu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          fetch_valid,
  input  logic [SLOT_BITS-1:0]          fetch_slot,
  input  logic [KEY_BITS-1:0]           fetch_key,

  input  logic                          pop,
  output logic                          not_empty,
  output logic                          several,
  output logic [SLOT_BITS+KEY_BITS-1:0] head
);

  localparam int POINTER_BITS = $clog2(FETCH_QUEUE);

  // A slice has at most FETCH_QUEUE fetches outstanding, so a push never
  // finds the queue full.
  logic [SLOT_BITS+KEY_BITS-1:0] entries [FETCH_QUEUE];
  logic [POINTER_BITS-1:0]       write_pointer;
  logic [POINTER_BITS-1:0]       read_pointer;
  logic [POINTER_BITS:0]         count;

  // storage
  for (genvar entry = 0; entry < FETCH_QUEUE; entry++) begin : g_entry
    logic                          entry_clk;
    logic [SLOT_BITS+KEY_BITS-1:0] value;

    tfu_clock_gate u_gate (
      .clk         (clk),
      .enable      (fetch_valid && write_pointer == POINTER_BITS'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {fetch_slot, fetch_key};
    end

    assign entries[entry] = value;
  end

  assign head      = entries[read_pointer];
  assign not_empty = count != '0;
  assign several   = count > (POINTER_BITS+1)'(1);

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (fetch_valid)
        write_pointer <= write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer + 1'b1;
      count <= count + (POINTER_BITS+1)'(fetch_valid) - (POINTER_BITS+1)'(pop);
    end
  end

endmodule
