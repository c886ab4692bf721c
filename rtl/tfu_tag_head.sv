// ============================================================================
// tfu_tag_head.sv : head footprint, result credits and SRAM read
// ============================================================================

module tfu_tag_head
  import tfu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      result_credit,

  input  logic                      tap_valid,
  input  logic [3:0]                tap_found,
  input  logic [3:0]                tap_ready,
  input  logic [3:0][SLOT_BITS-1:0] tap_slot,
  input  logic [BLOCK_SLOTS-1:0]    tap_used,
  input  logic [3:0]                tap_word,
  input  logic [3:0][2:0]           tap_select,
  input  logic [7:0]                weight_x,
  input  logic [7:0]                weight_y,
  output logic                      tap_leave,

  input  logic [BLOCK_SLOTS-1:0]    entry_valid,
  input  logic                      fill_write,

  output logic [BLOCK_SLOTS-1:0]    head_used,
  output logic                      head_busy,

  output logic                      lookup_enable,
  output logic                      read,
  output logic [3:0][5:0]           read_address,
  output logic [3:0][2:0]           read_select,
  output logic [7:0]                read_weight_x,
  output logic [7:0]                read_weight_y
);

  // --------------------------------------------------------------------------
  // Result credits
  // --------------------------------------------------------------------------

  logic       result_credit_q;
  logic [3:0] credits;
  logic       credit_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_credit_q <= 1'b0;
      credits         <= 4'(RESULT_CREDITS);
    end else begin
      result_credit_q <= result_credit;
      credits         <= credits + 4'(result_credit_q) - 4'(tap_leave);
    end
  end

  assign credit_free = (credits != 4'd0);

  // --------------------------------------------------------------------------
  // Read decision
  // --------------------------------------------------------------------------

  logic                 head_valid;
  logic [3:0][5:0]      head_address;
  logic [3:0][2:0]      head_select;
  logic [7:0]           head_weight_x;
  logic [7:0]           head_weight_y;

  logic                 head_ready;
  logic                 head_read;
  logic                 tap_read;
  logic                 tap_to_head;
  logic [3:0][5:0]      tap_address;

  // every entry the head holds is one of its slots
  assign head_ready = ((head_used & ~entry_valid) == '0);

  assign head_read   = head_valid & head_ready & !fill_write;
  assign tap_read    = tap_valid & (&tap_ready) & credit_free & !head_valid & !fill_write;
  assign tap_leave   = tap_valid & (&tap_found) & credit_free & (!head_valid | head_read);
  assign tap_to_head = tap_leave & !tap_read;

  assign read = head_read | tap_read;

  for (genvar tap = 0; tap < 4; tap++) begin : g_address
    assign tap_address[tap] = {tap_slot[tap], tap_word[tap]};
  end

  // The head has priority, so its valid bit alone selects the address and
  // the late tag match only reaches the data input of this mux.
  assign read_address  = head_valid ? head_address  : tap_address;
  assign read_select   = head_valid ? head_select   : tap_select;
  assign read_weight_x = head_valid ? head_weight_x : weight_x;
  assign read_weight_y = head_valid ? head_weight_y : weight_y;

  // SRAM clock gate enable, ahead of the exact access
  assign lookup_enable = (tap_valid & credit_free) | head_valid;

  // --------------------------------------------------------------------------
  // Head register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n)
      head_valid <= 1'b0;
    else
      head_valid <= tap_to_head | (head_valid & !head_read);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      head_used <= '0;
    else if (tap_to_head)
      head_used <= tap_used;
    else if (head_read)
      head_used <= '0;
  end

  always_ff @(posedge clk) begin
    if (tap_to_head) begin
      head_address  <= tap_address;
      head_select   <= tap_select;
      head_weight_x <= weight_x;
      head_weight_y <= weight_y;
    end
  end

  assign head_busy = head_valid;

endmodule
