// ============================================================================
// tfu_mbist_controller.sv : March C- controller for every SRAM
// ============================================================================

module tfu_mbist_controller (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  output logic        busy,
  output logic        done,
  output logic [31:0] fail,
  input  logic [31:0] slice_fail,

  output logic        bist_active,
  output logic        bist_write,
  output logic        bist_read,
  output logic [5:0]  bist_addr,
  output logic        bist_background,
  output logic        bist_invert,
  output logic        bist_clear
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // A read reaches the slice register, the SRAM, the compare register and
  // the sticky fail bit before it shows at the slice port. Eight cycles cover
  // that with room for one more register on either side.
  localparam int DRAIN_CYCLES = 8;

  logic       gated_clk;
  logic       gate_enable;
  logic       bist_active_q;

  logic       running;
  logic [2:0] element;
  logic [5:0] address;
  logic       second_operation;
  logic       background;
  logic [3:0] drain;

  logic       descending;
  logic       two_operations;
  logic       operation_write;
  logic       operation_value;
  logic       last_operation;
  logic       last_address;
  logic       element_done;
  logic       run_done;
  logic       drain_done;

  // --------------------------------------------------------------------------
  // Datapath clock gate
  // --------------------------------------------------------------------------

  assign gate_enable = start | busy | !rst_n;

  tfu_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // --------------------------------------------------------------------------
  // March C- sequence
  // --------------------------------------------------------------------------

  // up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  assign descending      = element == 3'd3 || element == 3'd4;
  assign two_operations  = element != 3'd0 && element != LAST_ELEMENT;
  assign operation_write = element == 3'd0 || second_operation;
  assign operation_value = operation_write ? (element == 3'd1 || element == 3'd3)
                                           : (element == 3'd2 || element == 3'd4);

  assign last_operation = !two_operations || second_operation;
  assign last_address   = descending ? address == 6'd0 : address == 6'd63;
  assign element_done   = last_operation && last_address;
  assign run_done       = element_done && element == LAST_ELEMENT && background;
  assign drain_done     = drain == 4'(DRAIN_CYCLES - 1);

  always_ff @(posedge gated_clk) begin
    if (!rst_n || start) begin
      running          <= start;
      element          <= '0;
      address          <= '0;
      second_operation <= 1'b0;
      background       <= 1'b0;
      drain            <= '0;
    end else if (running) begin
      if (run_done) begin
        running <= 1'b0;
      end else if (element_done) begin
        second_operation <= 1'b0;
        if (element == LAST_ELEMENT) begin
          element    <= '0;
          background <= 1'b1;
          address    <= '0;
        end else begin
          element <= element + 3'd1;
          address <= (element == 3'd2 || element == 3'd3) ? 6'd63 : 6'd0;
        end
      end else if (!last_operation) begin
        second_operation <= 1'b1;
      end else begin
        second_operation <= 1'b0;
        address          <= descending ? address - 6'd1 : address + 6'd1;
      end
    end else begin
      drain <= drain + 4'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Broadcast registers
  // --------------------------------------------------------------------------

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      bist_active_q   <= 1'b0;
      bist_write      <= 1'b0;
      bist_read       <= 1'b0;
      bist_clear      <= 1'b0;
    end else begin
      bist_active_q   <= start | (busy & !(drain_done & !running));
      bist_write      <= running & operation_write;
      bist_read       <= running & !operation_write;
      bist_clear      <= start;
    end
  end

  always_ff @(posedge gated_clk) begin
    bist_addr       <= address;
    bist_background <= background;
    bist_invert     <= operation_value;
  end

  // mode mbist holds this register at 1 by case analysis
  assign bist_active = bist_active_q;

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  always_ff @(posedge gated_clk) begin
    if (!rst_n || start) begin
      busy <= start;
      done <= 1'b0;
      fail <= '0;
    end else if (busy && !running && drain_done) begin
      busy <= 1'b0;
      done <= 1'b1;
      fail <= slice_fail;
    end
  end

endmodule
