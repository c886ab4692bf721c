// ============================================================================
// tfu_sample_buffer.sv : slice input register and sample FIFO
// ============================================================================

module tfu_sample_buffer
  import tfu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   sample_valid,
  input  logic [SAMPLE_BITS-1:0] sample_data,
  output logic                   sample_credit,

  output logic                   out_valid,
  output logic [SAMPLE_BITS-1:0] out_data,
  input  logic                   out_ready,

  output logic                   empty
);

  localparam int DEPTH = SAMPLE_CREDITS;

  logic                              input_valid;
  logic [SAMPLE_BITS-1:0]            input_data;

  logic [DEPTH-1:0][SAMPLE_BITS-1:0] entries;
  logic [2:0]                        read_pointer;
  logic [2:0]                        write_pointer;
  logic [2:0]                        count;

  logic                              stored;
  logic                              take;
  logic                              push;
  logic                              pop;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n)
      input_valid <= 1'b0;
    else
      input_valid <= sample_valid;
  end

  always_ff @(posedge clk) begin
    input_data <= sample_data;
  end

  // --------------------------------------------------------------------------
  // FIFO with bypass
  // --------------------------------------------------------------------------

  assign stored    = (count != 3'd0);
  assign out_valid = stored | input_valid;
  assign out_data  = stored ? entries[read_pointer] : input_data;

  assign take = out_valid & out_ready;
  assign pop  = stored & out_ready;
  assign push = input_valid & (stored | !out_ready);

  // The write does not wait for the bypass decision, to keep the late ready
  // off the storage enables. The credit count never lets a write land on an
  // entry that is still queued.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic                   entry_clk;
    logic [SAMPLE_BITS-1:0] entry_data;

    tfu_clock_gate u_gate (
      .clk         (clk),
      .enable      (input_valid & (write_pointer == 3'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= input_data;
    end

    assign entries[entry] = entry_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer  <= 3'd0;
      write_pointer <= 3'd0;
      count         <= 3'd0;
    end else begin
      if (pop)
        read_pointer <= (read_pointer == 3'(DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;
      if (push)
        write_pointer <= (write_pointer == 3'(DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
      count <= count + 3'(push) - 3'(pop);
    end
  end

  // --------------------------------------------------------------------------
  // Credit return
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n)
      sample_credit <= 1'b0;
    else
      sample_credit <= take;
  end

  assign empty = !out_valid;

endmodule
