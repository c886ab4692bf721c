// ============================================================================
// tfu_result_fifo.sv : result FIFO and result register of one lane
// ============================================================================

module tfu_result_fifo
  import tfu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   write,
  input  logic [RESULT_BITS-1:0] push_data,
  output logic                   not_empty,

  input  logic                   all_ready,
  input  logic                   res_valid,
  input  logic                   res_ready,
  output logic [RESULT_BITS-1:0] result
);

  localparam int DEPTH        = RESULT_CREDITS;
  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [RESULT_BITS-1:0]  entries [DEPTH];
  logic [RESULT_BITS-1:0]  head;
  logic [RESULT_BITS-1:0]  lane_data;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic                    load;

  logic [POINTER_BITS-1:0] write_pointer_hold;
  logic [POINTER_BITS-1:0] write_pointer_load;
  logic [POINTER_BITS-1:0] read_pointer_load;
  logic [POINTER_BITS:0]   count_hold;
  logic [POINTER_BITS:0]   count_load;

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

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
  assign lane_data = not_empty ? head : push_data;

  // --------------------------------------------------------------------------
  // Result register
  // --------------------------------------------------------------------------

  // Every lane forms its own copy of the load, and res_ready, which comes
  // from the port stage at the south edge about 240 um away, only selects
  // between two values formed from registers. Synthesis keeps this module
  // whole, so it cannot move res_ready deeper into the cone.
  assign load = res_ready ? all_ready : all_ready & !res_valid;

  // The register loads through an enable, not a clock gate. A gate's clock
  // comes about 200 ps ahead of the registers it drives, and this enable,
  // which starts at the slices' result valid, missed setup there by 160 ps
  // at SS.
  always_ff @(posedge clk) begin
    if (load) begin
      result <= lane_data;
    end
  end

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------

  // A load pops the head, or takes the write itself when the FIFO is empty.
  assign write_pointer_hold = write_pointer + POINTER_BITS'(write);
  assign count_hold         = count + (POINTER_BITS+1)'(write);

  assign write_pointer_load = not_empty ? write_pointer_hold : write_pointer;
  assign read_pointer_load  = not_empty ? read_pointer + 1'b1 : read_pointer;
  assign count_load         = not_empty ? count_hold - 1'b1 : count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else if (load) begin
      write_pointer <= write_pointer_load;
      read_pointer  <= read_pointer_load;
      count         <= count_load;
    end else begin
      write_pointer <= write_pointer_hold;
      count         <= count_hold;
    end
  end

endmodule
