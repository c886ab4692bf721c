// ============================================================================
// tfu_top.sv : DIKDIK-TFU top level and spine
// ============================================================================

module tfu_top
  import tfu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [319:0] req_data,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [383:0] res_data,

  output logic         l1_req_valid,
  output logic [31:0]  l1_req_addr,
  output logic [7:0]   l1_req_tag,
  input  logic         l1_credit,
  input  logic         l1_ret_valid,
  input  logic [7:0]   l1_ret_tag,
  input  logic [127:0] l1_ret_data,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic [511:0] lrb_in,
  output logic [511:0] lrb_out,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [36:0]  scan_in,
  output logic [36:0]  scan_out
);

  // resets
  logic core_rst_n;
  logic req_ready_q;
  logic res_valid_q;
  logic l1_req_valid_q;
  logic core_crossing_rst_n;
  logic apb_rst_n;
  logic apb_crossing_rst_n;
  logic slice_rst_n;

  // requests and results
  logic                              hold_requests;
  logic                              requests_stopped;
  logic [NUM_SLICES-1:0]             sample_valid;
  logic [NUM_SLICES*SAMPLE_BITS-1:0] sample_data;
  logic [NUM_SLICES-1:0]             sample_credit;
  logic [NUM_SLICES-1:0]             result_valid;
  logic [NUM_SLICES*RESULT_BITS-1:0] result_data;
  logic                              result_credit;
  logic                              collected_valid;
  logic                              collected_ready;
  logic [NUM_SLICES*RESULT_BITS-1:0] collected_data;

  // descriptors and control
  logic [NUM_SLICES*28-1:0]              map_base;
  logic [NUM_SLICES*MAP_CONFIG_BITS-1:0] map_config;
  logic                                  invalidate;
  logic [NUM_SLICES-1:0]                 slice_idle;

  // block fetch and return
  logic [NUM_SLICES-1:0]                      fetch_valid;
  logic [NUM_SLICES*SLOT_BITS-1:0]            fetch_slot;
  logic [NUM_SLICES*KEY_BITS-1:0]             fetch_key;
  logic [NUM_SLICES-1:0]                      queue_not_empty;
  logic [NUM_SLICES-1:0]                      queue_several;
  logic [NUM_SLICES-1:0]                      queue_pop;
  logic [NUM_SLICES*(SLOT_BITS+KEY_BITS)-1:0] queue_head;
  logic                                       pick_valid;
  logic [7:0]                                 pick_tag;
  logic [KEY_BITS-1:0]                        pick_key;
  logic                                       address_busy;
  logic                                       fetch_busy;
  logic [NUM_SLICES-1:0]                      return_valid;
  logic [SLOT_BITS-1:0]                       return_slot;
  logic [127:0]                               return_data;
  logic [NUM_SLICES-1:0]                      return_drop;
  logic [15:0]                                dropped;
  logic                                       credit_taken;

  // register crossing
  logic        request_toggle;
  logic        access_write;
  logic [4:0]  access_select;
  logic [31:0] access_data;
  logic        acknowledge_toggle;
  logic [31:0] read_data;

  // MBIST
  logic        mbist_start;
  logic        mbist_busy;
  logic        mbist_done;
  logic [31:0] mbist_fail;
  logic        bist_active;
  logic        bist_write;
  logic        bist_read;
  logic [5:0]  bist_addr;
  logic        bist_background;
  logic        bist_invert;
  logic        bist_clear;
  logic [31:0] bist_fail;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  tfu_reset_sync u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_rst_n)
  );

  tfu_reset_sync u_core_crossing_reset (
    .clk         (clk),
    .async_rst_n (rst_n & presetn),
    .test_mode   (test_mode),
    .sync_rst_n  (core_crossing_rst_n)
  );

  tfu_reset_sync u_apb_reset (
    .clk         (pclk),
    .async_rst_n (presetn),
    .test_mode   (test_mode),
    .sync_rst_n  (apb_rst_n)
  );

  tfu_reset_sync u_apb_crossing_reset (
    .clk         (pclk),
    .async_rst_n (presetn & rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (apb_crossing_rst_n)
  );

  // slice reset register
  always_ff @(posedge clk) begin
    slice_rst_n <= core_rst_n;
  end

  // --------------------------------------------------------------------------
  // Requests and results
  // --------------------------------------------------------------------------

  tfu_request_credits u_request (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .hold_requests    (hold_requests | mbist_busy),
    .req_valid        (req_valid),
    .req_ready        (req_ready_q),
    .req_data         (req_data),
    .sample_valid     (sample_valid),
    .sample_data      (sample_data),
    .sample_credit    (sample_credit),
    .requests_stopped (requests_stopped)
  );

  tfu_result_collect u_result (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .result_valid  (result_valid),
    .result_data   (result_data),
    .result_credit (result_credit),
    .res_valid     (collected_valid),
    .res_ready     (collected_ready),
    .res_data      (collected_data)
  );

  // Placed in the south edge strip beside the result pins, so that neither
  // res_ready nor res_data crosses to the spine within a cycle.
  tfu_result_port u_result_port (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .collected_valid (collected_valid),
    .collected_ready (collected_ready),
    .collected_data  (collected_data),
    .res_valid       (res_valid_q),
    .res_ready       (res_ready),
    .res_data        (res_data)
  );

  // --------------------------------------------------------------------------
  // Block fetch
  // --------------------------------------------------------------------------

  for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : g_fetch
    tfu_fetch_queue u_queue (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .fetch_valid (fetch_valid[slice]),
      .fetch_slot  (fetch_slot[slice*SLOT_BITS +: SLOT_BITS]),
      .fetch_key   (fetch_key[slice*KEY_BITS +: KEY_BITS]),
      .pop         (queue_pop[slice]),
      .not_empty   (queue_not_empty[slice]),
      .several     (queue_several[slice]),
      .head        (queue_head[slice*(SLOT_BITS+KEY_BITS) +: SLOT_BITS+KEY_BITS])
    );
  end

  tfu_fetch_arbiter u_arbiter (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .l1_credit       (l1_credit),
    .credit_taken    (credit_taken),
    .queue_not_empty (queue_not_empty),
    .queue_several   (queue_several),
    .queue_head      (queue_head),
    .queue_pop       (queue_pop),
    .pick_valid      (pick_valid),
    .pick_tag        (pick_tag),
    .pick_key        (pick_key)
  );

  tfu_block_address u_address (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .pick_valid   (pick_valid),
    .pick_tag     (pick_tag),
    .pick_key     (pick_key),
    .map_base     (map_base),
    .map_config   (map_config),
    .l1_req_valid (l1_req_valid_q),
    .l1_req_addr  (l1_req_addr),
    .l1_req_tag   (l1_req_tag),
    .busy         (address_busy)
  );

  assign fetch_busy = address_busy | (|queue_not_empty);

  // --------------------------------------------------------------------------
  // Block return
  // --------------------------------------------------------------------------

  tfu_return_path u_return (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .credit_taken (credit_taken),
    .l1_ret_valid (l1_ret_valid),
    .l1_ret_tag   (l1_ret_tag),
    .l1_ret_data  (l1_ret_data),
    .return_valid (return_valid),
    .return_slot  (return_slot),
    .return_data  (return_data),
    .return_drop  (return_drop),
    .dropped      (dropped)
  );

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  tfu_apb_interface u_apb (
    .pclk               (pclk),
    .rst_n              (apb_rst_n),
    .crossing_rst_n     (apb_crossing_rst_n),
    .scan_en            (scan_en),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .request_toggle     (request_toggle),
    .access_write       (access_write),
    .access_select      (access_select),
    .access_data        (access_data),
    .acknowledge_toggle (acknowledge_toggle),
    .read_data          (read_data)
  );

  tfu_register_engine u_engine (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .crossing_rst_n     (core_crossing_rst_n),
    .scan_en            (scan_en),
    .request_toggle     (request_toggle),
    .access_write       (access_write),
    .access_select      (access_select),
    .access_data        (access_data),
    .acknowledge_toggle (acknowledge_toggle),
    .read_data          (read_data),
    .requests_stopped   (requests_stopped),
    .fetch_busy         (fetch_busy),
    .slice_idle         (slice_idle),
    .hold_requests      (hold_requests),
    .invalidate         (invalidate),
    .map_base           (map_base),
    .map_config         (map_config),
    .mbist_start        (mbist_start),
    .mbist_busy         (mbist_busy),
    .mbist_done         (mbist_done),
    .mbist_fail         (mbist_fail),
    .dropped            (dropped)
  );

  tfu_mbist_controller u_mbist (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .start           (mbist_start),
    .busy            (mbist_busy),
    .done            (mbist_done),
    .fail            (mbist_fail),
    .slice_fail      (bist_fail),
    .bist_active     (bist_active),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_invert     (bist_invert),
    .bist_clear      (bist_clear)
  );

  // --------------------------------------------------------------------------
  // Load-return bus
  // --------------------------------------------------------------------------

  tfu_load_return_bus u_load_return (
    .clk     (clk),
    .lrb_in  (lrb_in),
    .lrb_out (lrb_out)
  );

  // --------------------------------------------------------------------------
  // Slices
  // --------------------------------------------------------------------------

  tfu_slice u_slice_0 (
    .clk             (clk),
    .rst_n           (slice_rst_n),
    .sample_valid    (sample_valid[0]),
    .sample_data     (sample_data[39:0]),
    .sample_credit   (sample_credit[0]),
    .result_valid    (result_valid[0]),
    .result_data     (result_data[47:0]),
    .result_credit   (result_credit),
    .map_config      (map_config),
    .invalidate      (invalidate),
    .idle            (slice_idle[0]),
    .fetch_valid     (fetch_valid[0]),
    .fetch_slot      (fetch_slot[4:0]),
    .fetch_key       (fetch_key[21:0]),
    .return_valid    (return_valid[0]),
    .return_slot     (return_slot),
    .return_data     (return_data),
    .return_drop     (return_drop[0]),
    .bist_active     (bist_active),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_invert     (bist_invert),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[3:0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0])
  );

  tfu_slice u_slice_1 (
    .clk             (clk),
    .rst_n           (slice_rst_n),
    .sample_valid    (sample_valid[1]),
    .sample_data     (sample_data[79:40]),
    .sample_credit   (sample_credit[1]),
    .result_valid    (result_valid[1]),
    .result_data     (result_data[95:48]),
    .result_credit   (result_credit),
    .map_config      (map_config),
    .invalidate      (invalidate),
    .idle            (slice_idle[1]),
    .fetch_valid     (fetch_valid[1]),
    .fetch_slot      (fetch_slot[9:5]),
    .fetch_key       (fetch_key[43:22]),
    .return_valid    (return_valid[1]),
    .return_slot     (return_slot),
    .return_data     (return_data),
    .return_drop     (return_drop[1]),
    .bist_active     (bist_active),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_invert     (bist_invert),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[7:4]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4])
  );

  tfu_slice u_slice_2 (
    .clk             (clk),
    .rst_n           (slice_rst_n),
    .sample_valid    (sample_valid[2]),
    .sample_data     (sample_data[119:80]),
    .sample_credit   (sample_credit[2]),
    .result_valid    (result_valid[2]),
    .result_data     (result_data[143:96]),
    .result_credit   (result_credit),
    .map_config      (map_config),
    .invalidate      (invalidate),
    .idle            (slice_idle[2]),
    .fetch_valid     (fetch_valid[2]),
    .fetch_slot      (fetch_slot[14:10]),
    .fetch_key       (fetch_key[65:44]),
    .return_valid    (return_valid[2]),
    .return_slot     (return_slot),
    .return_data     (return_data),
    .return_drop     (return_drop[2]),
    .bist_active     (bist_active),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_invert     (bist_invert),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[11:8]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8])
  );

  tfu_slice u_slice_3 (
    .clk             (clk),
    .rst_n           (slice_rst_n),
    .sample_valid    (sample_valid[3]),
    .sample_data     (sample_data[159:120]),
    .sample_credit   (sample_credit[3]),
    .result_valid    (result_valid[3]),
    .result_data     (result_data[191:144]),
    .result_credit   (result_credit),
    .map_config      (map_config),
    .invalidate      (invalidate),
    .idle            (slice_idle[3]),
    .fetch_valid     (fetch_valid[3]),
    .fetch_slot      (fetch_slot[19:15]),
    .fetch_key       (fetch_key[87:66]),
    .return_valid    (return_valid[3]),
    .return_slot     (return_slot),
    .return_data     (return_data),
    .return_drop     (return_drop[3]),
    .bist_active     (bist_active),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_invert     (bist_invert),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[15:12]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12])
  );

  tfu_slice u_slice_4 (
    .clk             (clk),
    .rst_n           (slice_rst_n),
    .sample_valid    (sample_valid[4]),
    .sample_data     (sample_data[199:160]),
    .sample_credit   (sample_credit[4]),
    .result_valid    (result_valid[4]),
    .result_data     (result_data[239:192]),
    .result_credit   (result_credit),
    .map_config      (map_config),
    .invalidate      (invalidate),
    .idle            (slice_idle[4]),
    .fetch_valid     (fetch_valid[4]),
    .fetch_slot      (fetch_slot[24:20]),
    .fetch_key       (fetch_key[109:88]),
    .return_valid    (return_valid[4]),
    .return_slot     (return_slot),
    .return_data     (return_data),
    .return_drop     (return_drop[4]),
    .bist_active     (bist_active),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_invert     (bist_invert),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[19:16]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[19:16]),
    .scan_out        (scan_out[19:16])
  );

  tfu_slice u_slice_5 (
    .clk             (clk),
    .rst_n           (slice_rst_n),
    .sample_valid    (sample_valid[5]),
    .sample_data     (sample_data[239:200]),
    .sample_credit   (sample_credit[5]),
    .result_valid    (result_valid[5]),
    .result_data     (result_data[287:240]),
    .result_credit   (result_credit),
    .map_config      (map_config),
    .invalidate      (invalidate),
    .idle            (slice_idle[5]),
    .fetch_valid     (fetch_valid[5]),
    .fetch_slot      (fetch_slot[29:25]),
    .fetch_key       (fetch_key[131:110]),
    .return_valid    (return_valid[5]),
    .return_slot     (return_slot),
    .return_data     (return_data),
    .return_drop     (return_drop[5]),
    .bist_active     (bist_active),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_invert     (bist_invert),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[23:20]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[23:20]),
    .scan_out        (scan_out[23:20])
  );

  tfu_slice u_slice_6 (
    .clk             (clk),
    .rst_n           (slice_rst_n),
    .sample_valid    (sample_valid[6]),
    .sample_data     (sample_data[279:240]),
    .sample_credit   (sample_credit[6]),
    .result_valid    (result_valid[6]),
    .result_data     (result_data[335:288]),
    .result_credit   (result_credit),
    .map_config      (map_config),
    .invalidate      (invalidate),
    .idle            (slice_idle[6]),
    .fetch_valid     (fetch_valid[6]),
    .fetch_slot      (fetch_slot[34:30]),
    .fetch_key       (fetch_key[153:132]),
    .return_valid    (return_valid[6]),
    .return_slot     (return_slot),
    .return_data     (return_data),
    .return_drop     (return_drop[6]),
    .bist_active     (bist_active),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_invert     (bist_invert),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[27:24]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[27:24]),
    .scan_out        (scan_out[27:24])
  );

  tfu_slice u_slice_7 (
    .clk             (clk),
    .rst_n           (slice_rst_n),
    .sample_valid    (sample_valid[7]),
    .sample_data     (sample_data[319:280]),
    .sample_credit   (sample_credit[7]),
    .result_valid    (result_valid[7]),
    .result_data     (result_data[383:336]),
    .result_credit   (result_credit),
    .map_config      (map_config),
    .invalidate      (invalidate),
    .idle            (slice_idle[7]),
    .fetch_valid     (fetch_valid[7]),
    .fetch_slot      (fetch_slot[39:35]),
    .fetch_key       (fetch_key[175:154]),
    .return_valid    (return_valid[7]),
    .return_slot     (return_slot),
    .return_data     (return_data),
    .return_drop     (return_drop[7]),
    .bist_active     (bist_active),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_invert     (bist_invert),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[31:28]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[31:28]),
    .scan_out        (scan_out[31:28])
  );

  // the top's own chains are stitched in the netlist
  assign scan_out[36:32] = '0;

  // --------------------------------------------------------------------------
  // Handshake outputs in reset
  // --------------------------------------------------------------------------

  // The synchronised reset asserts without a clock edge, so these go low as
  // soon as rst_n falls rather than at the next edge.
  assign req_ready    = req_ready_q && core_rst_n;
  assign res_valid    = res_valid_q && core_rst_n;
  assign l1_req_valid = l1_req_valid_q && core_rst_n;

endmodule
