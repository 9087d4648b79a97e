// Unit bench of result_drain with insert_arbiter and a heap model.
module result_drain_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         rst_async_n = 1'b0;

  // QUERY CONTROL MODEL
  logic         query_start = 1'b0;
  logic         drain_active = 1'b0;
  logic         query_abort = 1'b0;
  logic [10:0]  top_n = 11'd1;
  logic         drain_done;
  logic [10:0]  results_count;

  // HEAP MODEL
  logic         slot = 1'b0;
  logic [1:0]   root_class = 2'd0;
  logic [63:0]  root_key = '0;
  logic [47:0]  root_locator = '0;
  logic [113:0] heap [$];

  // DESIGN SIGNALS
  logic         pop_request;
  logic         op_valid;
  logic         op_pop;
  logic [63:0]  op_key;
  logic [47:0]  op_locator;
  logic [3:0]   lane_pop;
  logic         insert_issued;
  logic [127:0] results_tdata;
  logic         results_tlast;
  logic         results_tvalid;
  logic         results_tready = 1'b0;

  // SCOREBOARD
  logic [113:0] expected [$];
  logic [113:0] received [$];
  logic         received_last [$];
  int           errors = 0;
  int           cycles = 0;
  int           pops_run = 0;
  int           pops_after_abort = 0;
  int           abort_cycle = -1;
  int           last_accept_cycle = -1;
  logic         ready_dropped = 1'b0;
  int           worst_gap = 0;
  logic         held_valid = 1'b0;
  logic [128:0] held_beat = '0;

  always #5 clk = ~clk;

  // DESIGN UNDER TEST
  result_drain drain (
    .clk           (clk),
    .rst_n         (rst_n),
    .rst_async_n   (rst_async_n),
    .query_start   (query_start),
    .drain_active  (drain_active),
    .query_abort   (query_abort),
    .top_n         (top_n),
    .drain_done    (drain_done),
    .results_count (results_count),
    .slot          (slot),
    .op_valid      (op_valid),
    .op_pop        (op_pop),
    .root_class    (root_class),
    .root_key      (root_key),
    .root_locator  (root_locator),
    .pop_request   (pop_request),
    .results_tdata (results_tdata),
    .results_tlast (results_tlast),
    .results_tvalid(results_tvalid),
    .results_tready(results_tready)
  );

  insert_arbiter arbiter (
    .clk          (clk),
    .rst_n        (rst_n),
    .slot         (slot),
    .insert_enable(1'b0),
    .pop_request  (pop_request),
    .lane_count   (16'd0),
    .lane_head    ('0),
    .lane_pop     (lane_pop),
    .op_valid     (op_valid),
    .op_pop       (op_pop),
    .op_key       (op_key),
    .op_locator   (op_locator),
    .insert_issued(insert_issued)
  );

  // HEAP MODEL
  // A pop replaces the root with DRAINED at the end of its stage 0 cycle. The
  // model is a sorted queue, its minimum is the root from the next cycle.
  always @(posedge clk) begin
    if (!rst_n) begin
      slot <= 1'b0;
    end else begin
      slot <= ~slot;
    end
    if (rst_n && op_valid && op_pop && slot) begin
      void'(heap.pop_front());
      heap.push_back({2'd3, 112'd0});
      pops_run++;
      if (abort_cycle >= 0 && cycles > abort_cycle) begin
        pops_after_abort++;
      end
    end
    if (heap.size() != 0) begin
      root_class <= heap[0][113:112];
      root_key <= heap[0][111:48];
      root_locator <= ~heap[0][47:0];
    end
  end

  // MONITOR
  always @(posedge clk) begin
    cycles <= cycles + 1;
  end

  always @(posedge clk) begin
    if (held_valid && (!results_tvalid || {results_tlast, results_tdata} !== held_beat)) begin
      $display("ERROR result changed while results_tready was low at cycle %0d", cycles);
      errors++;
    end
    held_valid = results_tvalid && !results_tready;
    held_beat = {results_tlast, results_tdata};
    if (!results_tready) begin
      ready_dropped = 1'b1;
    end
    if (results_tvalid && results_tready) begin
      received.push_back({2'd1, results_tdata[63:0], ~results_tdata[111:64]});
      received_last.push_back(results_tlast);
      if (results_tdata[127:112] != 16'd0) begin
        $display("ERROR reserved bits set");
        errors++;
      end
      if (last_accept_cycle >= 0 && !ready_dropped && cycles - last_accept_cycle > worst_gap) begin
        worst_gap = cycles - last_accept_cycle;
      end
      last_accept_cycle = cycles;
      ready_dropped = 1'b0;
    end
    if (pop_request && slot) begin
      $display("ERROR pop requested with slot high");
      errors++;
    end
  end

  // ONE DRAIN
  // ready_mode: 0 always high, 1 half the cycles, 2 nine in ten, 3 long stalls.
  task automatic run_drain(input int n, input int rows, input int ready_mode, input int abort_at, input string name);
    logic [113:0] rows_made [$];
    int           kept;
    int           timeout;
    int           sent_before;
    logic         presented;
    logic         presented_last;
    logic         closed_before;
    int           total;

    // heap contents
    rows_made.delete();
    for (int index = 0; index < rows; index++) begin
      logic [63:0] key;
      key = ($urandom_range(3) == 0) ? 64'($urandom_range(5)) : {$urandom(), $urandom()};
      rows_made.push_back({2'd1, key, ~48'(index)});
    end
    rows_made.rsort();
    kept = (rows < n) ? rows : n;
    heap.delete();
    expected.delete();
    for (int index = 0; index < n - kept; index++) begin
      heap.push_back('0);
    end
    for (int index = kept - 1; index >= 0; index--) begin
      heap.push_back(rows_made[index]);
      expected.push_back(rows_made[index]);
    end
    received.delete();
    received_last.delete();
    pops_run = 0;
    pops_after_abort = 0;
    abort_cycle = -1;
    last_accept_cycle = -1;
    worst_gap = 0;

    // start and drain
    top_n = 11'(n);
    query_start = 1'b1;
    @(negedge clk);
    query_start = 1'b0;
    repeat ($urandom_range(2)) @(negedge clk);
    drain_active = 1'b1;
    timeout = 0;
    sent_before = 0;
    presented = 1'b0;
    presented_last = 1'b0;
    closed_before = 1'b0;
    while (!drain_done && timeout < 8 * n + 4000) begin
      case (ready_mode)
        0: results_tready = 1'b1;
        1: results_tready = ($urandom_range(1) == 0);
        2: results_tready = ($urandom_range(9) != 0);
        default: results_tready = ((timeout / 37) % 3 == 2) ? 1'b0 : ($urandom_range(7) != 0);
      endcase
      if (timeout == abort_at) begin
        query_abort = 1'b1;
        abort_cycle = cycles;
        sent_before = received.size();
        presented = results_tvalid;
        presented_last = results_tlast;
        closed_before = (received_last.size() != 0) && received_last[received_last.size() - 1];
      end
      @(negedge clk);
      query_abort = 1'b0;
      timeout++;
    end
    if (!drain_done) begin
      $display("ERROR %s drain_done never rose", name);
      errors++;
    end
    drain_active = 1'b0;
    results_tready = 1'b1;
    repeat (4) @(negedge clk);
    if (results_tvalid) begin
      $display("ERROR %s result after done", name);
      errors++;
    end

    // expected count
    total = expected.size();
    if (abort_cycle >= 0 && !closed_before) begin
      if (presented) begin
        total = sent_before + (presented_last ? 1 : 2);
      end else begin
        total = (sent_before > 0) ? sent_before + 1 : 0;
      end
    end
    if (abort_cycle >= 0 && closed_before) begin
      total = sent_before;
    end

    // order, count and results_tlast
    if (received.size() != total) begin
      $display("ERROR %s %0d results, expected %0d", name, received.size(), total);
      errors++;
    end
    for (int index = 0; index < received.size() && index < expected.size(); index++) begin
      if (received[index] !== expected[index]) begin
        $display("ERROR %s result %0d out of order", name, index);
        errors++;
        break;
      end
      if (received_last[index] !== (index == received.size() - 1)) begin
        $display("ERROR %s results_tlast %b on result %0d of %0d", name, received_last[index], index, received.size());
        errors++;
        break;
      end
    end
    if (results_count != 11'(received.size())) begin
      $display("ERROR %s results_count %0d", name, results_count);
      errors++;
    end
    if (abort_cycle < 0 && pops_run != n) begin
      $display("ERROR %s %0d pops for N %0d", name, pops_run, n);
      errors++;
    end
    if (abort_cycle >= 0 && pops_after_abort > ((total > sent_before + int'(presented)) ? 1 : 0)) begin
      $display("ERROR %s %0d pops after ABORT", name, pops_after_abort);
      errors++;
    end
    if (ready_mode == 0 && abort_cycle < 0 && worst_gap > 2) begin
      $display("ERROR %s gap of %0d cycles with results_tready high", name, worst_gap);
      errors++;
    end
  endtask

  // TESTS
  initial begin
    int gap_all;
    int drains;

    repeat (2) @(negedge clk);
    rst_async_n = 1'b1;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // directed sizes
    run_drain(8, 5, 0, -1, "N 8, 5 rows");
    $display("N 8, 5 rows: %0d results, worst gap %0d", received.size(), worst_gap);
    run_drain(8, 0, 0, -1, "N 8, no rows");
    run_drain(1, 1, 0, -1, "N 1, 1 row");
    run_drain(1, 0, 0, -1, "N 1, no rows");
    run_drain(1, 9, 1, -1, "N 1, 9 rows");
    run_drain(1024, 1500, 0, -1, "N 1024, full");
    $display("N 1024 full: %0d results, %0d pops, worst gap %0d", received.size(), pops_run, worst_gap);
    run_drain(1024, 3, 0, -1, "N 1024, 3 rows");

    // back-pressure
    gap_all = 0;
    drains = 0;
    repeat (60) begin
      run_drain($urandom_range(40, 1), $urandom_range(50), $urandom_range(3, 1), -1, "back-pressure");
      if (worst_gap > gap_all) begin
        gap_all = worst_gap;
      end
      drains++;
    end
    $display("back-pressure: %0d drains, worst gap with results_tready high %0d", drains, gap_all);
    if (gap_all > 2) begin
      $display("ERROR gap after back-pressure");
      errors++;
    end

    // ABORT in every cycle of a short drain
    for (int ready_mode = 0; ready_mode < 4; ready_mode++) begin
      for (int abort_at = 0; abort_at < 40; abort_at++) begin
        run_drain(8, 6, ready_mode, abort_at, "abort");
      end
    end
    repeat (300) begin
      run_drain($urandom_range(30, 1), $urandom_range(40), $urandom_range(3), $urandom_range(80), "random abort");
    end
    $display("abort: %0d drains checked", 4 * 40 + 300);

    // reset in mid-drain with a result held
    run_drain(8, 8, 0, -1, "before reset");
    top_n = 11'd8;
    drain_active = 1'b1;
    results_tready = 1'b0;
    repeat (12) @(negedge clk);
    #2;
    rst_async_n = 1'b0;
    #1;
    if (results_tvalid) begin
      $display("ERROR results_tvalid high with the reset asserted");
      errors++;
    end
    @(negedge clk);
    rst_n = 1'b0;
    drain_active = 1'b0;
    repeat (2) @(negedge clk);
    rst_async_n = 1'b1;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    results_tready = 1'b1;
    repeat (4) @(negedge clk);
    if (results_tvalid || drain_done) begin
      $display("ERROR drain state after reset");
      errors++;
    end
    run_drain(8, 4, 0, -1, "after reset");

    if (errors == 0) begin
      $display("PASS result_drain_tb");
    end else begin
      $display("FAIL result_drain_tb with %0d errors", errors);
    end
    $finish;
  end

endmodule
