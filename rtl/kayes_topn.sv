// Top-N filtered scan engine.
module kayes_topn #(
  parameter int FIFO_DEPTH = 6
) (
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,

  // row stream
  input  logic [511:0] rows_tdata,
  input  logic [63:0]  rows_tkeep,
  input  logic         rows_tlast,
  input  logic         rows_tvalid,
  output logic         rows_tready,

  // result stream
  output logic [127:0] results_tdata,
  output logic         results_tlast,
  output logic         results_tvalid,
  input  logic         results_tready,

  // register port
  input  logic [7:0]   csr_awaddr,
  input  logic         csr_awvalid,
  output logic         csr_awready,
  input  logic [31:0]  csr_wdata,
  input  logic [3:0]   csr_wstrb,
  input  logic         csr_wvalid,
  output logic         csr_wready,
  output logic [1:0]   csr_bresp,
  output logic         csr_bvalid,
  input  logic         csr_bready,
  input  logic [7:0]   csr_araddr,
  input  logic         csr_arvalid,
  output logic         csr_arready,
  output logic [31:0]  csr_rdata,
  output logic [1:0]   csr_rresp,
  output logic         csr_rvalid,
  input  logic         csr_rready,

  // scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // RESETS
  logic         core_reset_async_n;
  logic         core_reset_n;
  logic         cfg_reset_async_n;
  logic         cfg_reset_n;

  // SETTINGS AND COMMANDS
  logic         start_pulse;
  logic         abort_pulse;
  logic [10:0]  top_n;
  logic [31:0]  a_lo;
  logic [31:0]  a_hi;
  logic [31:0]  b_lo;
  logic [31:0]  b_hi;
  logic [10:0]  query_top_n;
  logic [31:0]  query_a_lo;
  logic [31:0]  query_a_hi;
  logic [31:0]  query_b_lo;
  logic [31:0]  query_b_hi;
  logic         query_start;
  logic         query_abort;

  // STATUS
  logic [2:0]   state;
  logic         start_ignored;
  logic         bad_n;
  logic         aborted;
  logic [47:0]  rows_count;
  logic [31:0]  inserts_count;
  logic [10:0]  results_count;

  // ROW PATH
  logic         scan_active;
  logic         discard_active;
  logic         flush;
  logic         insert_enable;
  logic         beat_valid;
  logic         last_accepted;
  logic [3:0]   tuple_valid;
  logic [511:0] tuple_data;
  logic [191:0] tuple_locator;
  logic [15:0]  lane_count;
  logic [447:0] lane_head;
  logic [3:0]   lane_pop;
  logic [3:0]   lane_empty;
  logic         fifos_empty;

  // HEAP
  logic         slot;
  logic         op_valid;
  logic         op_pop;
  logic [63:0]  op_key;
  logic [47:0]  op_locator;
  logic         insert_issued;
  logic         clear_start;
  logic         heap_busy;
  logic         clear_busy;
  logic [1:0]   root_class;
  logic [63:0]  root_key;
  logic [47:0]  root_locator;

  // DRAIN
  logic         drain_active;
  logic         drain_done;
  logic         pop_request;

  // RESET SYNCHRONIZERS
  reset_sync core_reset_sync (
    .clk         (core_clk),
    .rst_in_n    (core_rst_n),
    .rst_async_n (core_reset_async_n),
    .rst_n       (core_reset_n)
  );

  reset_sync cfg_reset_sync (
    .clk         (cfg_clk),
    .rst_in_n    (cfg_rst_n),
    .rst_async_n (cfg_reset_async_n),
    .rst_n       (cfg_reset_n)
  );

  // REGISTERS
  csr_regs registers (
    .clk           (cfg_clk),
    .rst_n         (cfg_reset_n),
    .rst_async_n   (cfg_reset_async_n),
    .scan_en       (scan_en),
    .csr_awaddr    (csr_awaddr),
    .csr_awvalid   (csr_awvalid),
    .csr_awready   (csr_awready),
    .csr_wdata     (csr_wdata),
    .csr_wstrb     (csr_wstrb),
    .csr_wvalid    (csr_wvalid),
    .csr_wready    (csr_wready),
    .csr_bresp     (csr_bresp),
    .csr_bvalid    (csr_bvalid),
    .csr_bready    (csr_bready),
    .csr_araddr    (csr_araddr),
    .csr_arvalid   (csr_arvalid),
    .csr_arready   (csr_arready),
    .csr_rdata     (csr_rdata),
    .csr_rresp     (csr_rresp),
    .csr_rvalid    (csr_rvalid),
    .csr_rready    (csr_rready),
    .core_rst_n    (core_reset_n),
    .core_state    (state),
    .start_ignored (start_ignored),
    .bad_n         (bad_n),
    .aborted       (aborted),
    .rows_count    (rows_count),
    .inserts_count (inserts_count),
    .results_count (results_count),
    .start_pulse   (start_pulse),
    .abort_pulse   (abort_pulse),
    .top_n         (top_n),
    .a_lo          (a_lo),
    .a_hi          (a_hi),
    .b_lo          (b_lo),
    .b_hi          (b_hi)
  );

  // QUERY CONTROL
  query_control control (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .start_pulse    (start_pulse),
    .abort_pulse    (abort_pulse),
    .top_n          (top_n),
    .a_lo           (a_lo),
    .a_hi           (a_hi),
    .b_lo           (b_lo),
    .b_hi           (b_hi),
    .query_top_n    (query_top_n),
    .query_a_lo     (query_a_lo),
    .query_a_hi     (query_a_hi),
    .query_b_lo     (query_b_lo),
    .query_b_hi     (query_b_hi),
    .query_start    (query_start),
    .query_abort    (query_abort),
    .last_accepted  (last_accepted),
    .beat_valid     (beat_valid),
    .fifos_empty    (fifos_empty),
    .insert_issued  (insert_issued),
    .scan_active    (scan_active),
    .discard_active (discard_active),
    .flush          (flush),
    .insert_enable  (insert_enable),
    .heap_busy      (heap_busy),
    .clear_busy     (clear_busy),
    .clear_start    (clear_start),
    .drain_done     (drain_done),
    .drain_active   (drain_active),
    .state          (state),
    .start_ignored  (start_ignored),
    .bad_n          (bad_n),
    .aborted        (aborted),
    .inserts_count  (inserts_count)
  );

  // INGEST
  row_ingest #(
    .FIFO_DEPTH (FIFO_DEPTH)
  ) ingest (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .rst_async_n    (core_reset_async_n),
    .scan_en        (scan_en),
    .rows_tdata     (rows_tdata),
    .rows_tkeep     (rows_tkeep),
    .rows_tlast     (rows_tlast),
    .rows_tvalid    (rows_tvalid),
    .rows_tready    (rows_tready),
    .query_start    (query_start),
    .scan_active    (scan_active),
    .discard_active (discard_active),
    .flush          (flush),
    .lane_count     (lane_count),
    .beat_valid     (beat_valid),
    .last_accepted  (last_accepted),
    .rows_count     (rows_count),
    .tuple_valid    (tuple_valid),
    .tuple_data     (tuple_data),
    .tuple_locator  (tuple_locator)
  );

  // LANES
  for (genvar lane = 0; lane < 4; lane++) begin : lane_slice
    logic         survive;
    logic [111:0] entry;

    predicate_lane test (
      .tuple_valid   (tuple_valid[lane]),
      .tuple_data    (tuple_data[128*lane +: 128]),
      .tuple_locator (tuple_locator[48*lane +: 48]),
      .a_low         (query_a_lo),
      .a_high        (query_a_hi),
      .b_low         (query_b_lo),
      .b_high        (query_b_hi),
      .root_class    (root_class),
      .root_key      (root_key),
      .survive       (survive),
      .entry         (entry)
    );

    lane_fifo #(
      .DEPTH (FIFO_DEPTH)
    ) fifo (
      .clk       (core_clk),
      .rst_n     (core_reset_n),
      .scan_en   (scan_en),
      .flush     (flush),
      .push      (survive),
      .push_data (entry),
      .pop       (lane_pop[lane]),
      .head      (lane_head[112*lane +: 112]),
      .count     (lane_count[4*lane +: 4]),
      .empty     (lane_empty[lane])
    );
  end

  assign fifos_empty = &lane_empty;

  // HEAP
  insert_arbiter arbiter (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .slot          (slot),
    .insert_enable (insert_enable),
    .pop_request   (pop_request),
    .lane_count    (lane_count),
    .lane_head     (lane_head),
    .lane_pop      (lane_pop),
    .op_valid      (op_valid),
    .op_pop        (op_pop),
    .op_key        (op_key),
    .op_locator    (op_locator),
    .insert_issued (insert_issued)
  );

  heap_pipeline heap (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .op_valid     (op_valid),
    .op_pop       (op_pop),
    .op_key       (op_key),
    .op_locator   (op_locator),
    .clear_start  (clear_start),
    .clear_limit  (query_top_n),
    .slot         (slot),
    .busy         (heap_busy),
    .clear_busy   (clear_busy),
    .root_class   (root_class),
    .root_key     (root_key),
    .root_locator (root_locator)
  );

  // DRAIN
  result_drain drain (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .rst_async_n    (core_reset_async_n),
    .query_start    (query_start),
    .drain_active   (drain_active),
    .query_abort    (query_abort),
    .top_n          (query_top_n),
    .drain_done     (drain_done),
    .results_count  (results_count),
    .slot           (slot),
    .op_valid       (op_valid),
    .op_pop         (op_pop),
    .root_class     (root_class),
    .root_key       (root_key),
    .root_locator   (root_locator),
    .pop_request    (pop_request),
    .results_tdata  (results_tdata),
    .results_tlast  (results_tlast),
    .results_tvalid (results_tvalid),
    .results_tready (results_tready)
  );

  // SCAN
  // The chains are stitched in the layout, which drives scan_out.
  assign scan_out = 16'd0;

endmodule
