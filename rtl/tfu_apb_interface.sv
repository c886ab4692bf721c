// ============================================================================
// tfu_apb_interface.sv : APB slave and request side of the crossing
// ============================================================================

module tfu_apb_interface (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        crossing_rst_n,
  input  logic        scan_en,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        request_toggle,
  output logic        access_write,
  output logic [4:0]  access_select,
  output logic [31:0] access_data,
  input  logic        acknowledge_toggle,
  input  logic [31:0] read_data
);

  localparam logic [31:0] ID_VALUE = 32'h5446_5530;

  // The crossing reset can be released up to two edges after the APB reset
  // or rst_n. An access that finds it asserted is held for three cycles
  // before it is answered with an error, to avoid an error just after reset.
  localparam logic [1:0] DEFER_CYCLES = 2'd3;

  typedef enum logic [1:0] {
    IDLE,
    DEFER,
    WAIT_CORE,
    RESPOND
  } state_t;

  state_t      state;
  logic [1:0]  defer_count;
  logic [9:0]  word;
  logic        id_register;
  logic        core_register;
  logic        descriptor;
  logic        launch;
  logic        acknowledge_synced;
  logic        core_answered;
  logic        answer;
  logic        hold_answer;
  logic        answer_error;
  logic [31:0] answer_data;
  logic        access_clk;
  logic        answer_clk;

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  assign word          = apb_paddr[11:2];
  assign descriptor    = word[9:4] == 6'h04;
  assign id_register   = word == 10'h000;
  assign core_register = descriptor || (word >= 10'h001 && word <= 10'h004);

  // --------------------------------------------------------------------------
  // Access sequence
  // --------------------------------------------------------------------------

  // pready stays high until the master is in its access phase
  assign hold_answer   = state == RESPOND && !apb_penable;
  assign launch        = (state == IDLE || state == DEFER) && apb_psel && core_register && crossing_rst_n;
  assign core_answered = acknowledge_synced == request_toggle;

  always_comb begin
    answer       = 1'b0;
    answer_error = 1'b0;
    answer_data  = '0;
    if (state == IDLE && apb_psel && !core_register) begin
      answer       = 1'b1;
      answer_error = !id_register;
      answer_data  = id_register ? ID_VALUE : '0;
    end else if (state == DEFER && !crossing_rst_n && defer_count == '0) begin
      answer       = 1'b1;
      answer_error = 1'b1;
    end else if (state == WAIT_CORE && !crossing_rst_n) begin
      answer       = 1'b1;
      answer_error = 1'b1;
    end else if (state == WAIT_CORE && core_answered) begin
      answer       = 1'b1;
      answer_data  = read_data;
    end
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      state       <= IDLE;
      defer_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (launch)
            state <= WAIT_CORE;
          else if (answer)
            state <= RESPOND;
          else if (apb_psel && core_register)
            state <= DEFER;
          defer_count <= DEFER_CYCLES - 2'd1;
        end
        DEFER: begin
          if (launch)
            state <= WAIT_CORE;
          else if (answer)
            state <= RESPOND;
          defer_count <= defer_count - 2'd1;
        end
        WAIT_CORE: begin
          if (answer)
            state <= RESPOND;
        end
        default: begin
          if (apb_penable)
            state <= IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Response registers
  // --------------------------------------------------------------------------

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready  <= answer | hold_answer;
      apb_pslverr <= answer ? answer_error : apb_pslverr & hold_answer;
    end
  end

  tfu_clock_gate u_answer_gate (
    .clk         (pclk),
    .enable      (answer | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (!rst_n)
      apb_prdata <= '0;
    else
      apb_prdata <= answer_data;
  end

  // --------------------------------------------------------------------------
  // Crossing to the core
  // --------------------------------------------------------------------------

  tfu_clock_gate u_access_gate (
    .clk         (pclk),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write  <= apb_pwrite;
    access_select <= {descriptor, word[3:0]};
    access_data   <= apb_pwdata;
  end

  always_ff @(posedge pclk) begin
    if (!crossing_rst_n)
      request_toggle <= 1'b0;
    else if (launch)
      request_toggle <= !request_toggle;
  end

  tfu_sync u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (crossing_rst_n),
    .d     (acknowledge_toggle),
    .q     (acknowledge_synced)
  );

endmodule
