// ============================================================================
// tfu_result_fifo.sv : result FIFO of one lane
// ============================================================================

module tfu_result_fifo
  import tfu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   write,
  input  logic                   push,
  input  logic [RESULT_BITS-1:0] push_data,
  input  logic                   pop,
  output logic                   not_empty,
  output logic [RESULT_BITS-1:0] head
);

  localparam int DEPTH        = RESULT_CREDITS;
  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [RESULT_BITS-1:0]  entries [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;

  // A result is written at the write pointer even when it bypasses the FIFO.
  // The entry enable then depends only on the slice valid, not on the late
  // load decision.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic                   entry_clk;
    logic [RESULT_BITS-1:0] value;

    tfu_clock_gate u_gate (
      .clk         (clk),
      .enable      (write && write_pointer == POINTER_BITS'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign entries[entry] = value;
  end

  assign head      = entries[read_pointer];
  assign not_empty = count != '0;

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer + 1'b1;
      count <= count + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(pop);
    end
  end

endmodule
