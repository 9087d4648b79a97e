`timescale 1ps/1ps
// Wiring bench of the top, running queries, ABORT and a core reset through every unit.
module top_tb;

  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] TOP_N = 8'h08;
  localparam logic [7:0] A_LO = 8'h0C;
  localparam logic [7:0] A_HI = 8'h10;
  localparam logic [7:0] B_LO = 8'h14;
  localparam logic [7:0] B_HI = 8'h18;
  localparam logic [7:0] ROWS_LO = 8'h1C;
  localparam logic [7:0] ROWS_HI = 8'h20;
  localparam logic [7:0] INSERTS = 8'h24;
  localparam logic [7:0] RESULTS = 8'h28;

  localparam logic [31:0] IDLE = 32'd0;
  localparam logic [31:0] SCAN = 32'd2;
  localparam logic [31:0] DONE = 32'd5;
  localparam logic [31:0] ABORTED = 32'h400;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  always begin
    #469;
    core_clk = 1'b1;
    cfg_clk = 1'b1;
    #469;
    core_clk = 1'b0;
    #469;
    core_clk = 1'b1;
    cfg_clk = 1'b0;
    #469;
    core_clk = 1'b0;
  end

  // PORTS
  logic [511:0] rows_tdata = '0;
  logic [63:0]  rows_tkeep = '0;
  logic         rows_tlast = 1'b0;
  logic         rows_tvalid = 1'b0;
  logic         rows_tready;
  logic [127:0] results_tdata;
  logic         results_tlast;
  logic         results_tvalid;
  logic         results_tready = 1'b1;
  logic [7:0]   csr_awaddr = '0;
  logic         csr_awvalid = 1'b0;
  logic         csr_awready;
  logic [31:0]  csr_wdata = '0;
  logic [3:0]   csr_wstrb = 4'hF;
  logic         csr_wvalid = 1'b0;
  logic         csr_wready;
  logic [1:0]   csr_bresp;
  logic         csr_bvalid;
  logic         csr_bready = 1'b0;
  logic [7:0]   csr_araddr = '0;
  logic         csr_arvalid = 1'b0;
  logic         csr_arready;
  logic [31:0]  csr_rdata;
  logic [1:0]   csr_rresp;
  logic         csr_rvalid;
  logic         csr_rready = 1'b0;
  logic [15:0]  scan_out;

  kayes_topn dut (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .rows_tdata     (rows_tdata),
    .rows_tkeep     (rows_tkeep),
    .rows_tlast     (rows_tlast),
    .rows_tvalid    (rows_tvalid),
    .rows_tready    (rows_tready),
    .results_tdata  (results_tdata),
    .results_tlast  (results_tlast),
    .results_tvalid (results_tvalid),
    .results_tready (results_tready),
    .csr_awaddr     (csr_awaddr),
    .csr_awvalid    (csr_awvalid),
    .csr_awready    (csr_awready),
    .csr_wdata      (csr_wdata),
    .csr_wstrb      (csr_wstrb),
    .csr_wvalid     (csr_wvalid),
    .csr_wready     (csr_wready),
    .csr_bresp      (csr_bresp),
    .csr_bvalid     (csr_bvalid),
    .csr_bready     (csr_bready),
    .csr_araddr     (csr_araddr),
    .csr_arvalid    (csr_arvalid),
    .csr_arready    (csr_arready),
    .csr_rdata      (csr_rdata),
    .csr_rresp      (csr_rresp),
    .csr_rvalid     (csr_rvalid),
    .csr_rready     (csr_rready),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // MONITORS
  logic         aw_fire = 1'b0;
  logic         w_fire = 1'b0;
  logic         b_fire = 1'b0;
  logic         ar_fire = 1'b0;
  logic         r_fire = 1'b0;
  logic [1:0]   b_seen;
  logic [31:0]  r_seen;
  logic         row_fire = 1'b0;
  int           beats_accepted = 0;
  logic [111:0] results [$];
  logic         result_lasts [$];
  int           errors = 0;

  always @(posedge cfg_clk) begin
    aw_fire <= csr_awvalid & csr_awready;
    w_fire <= csr_wvalid & csr_wready;
    b_fire <= csr_bvalid & csr_bready;
    ar_fire <= csr_arvalid & csr_arready;
    r_fire <= csr_rvalid & csr_rready;
    b_seen <= csr_bresp;
    r_seen <= csr_rdata;
  end

  always @(posedge core_clk) begin
    row_fire <= rows_tvalid & rows_tready;
    if (rows_tvalid && rows_tready) begin
      beats_accepted <= beats_accepted + 1;
    end
    if (results_tvalid && results_tready) begin
      results.push_back(results_tdata[111:0]);
      result_lasts.push_back(results_tlast);
      if (results_tdata[127:112] != 16'd0) begin
        fail("reserved result bits set");
      end
    end
  end

  // ROW MODEL
  // A present row is kept as {key, ~locator} with its two columns, so that a
  // larger value beats a smaller one.
  logic [111:0] row_value [$];
  logic [31:0]  row_a [$];
  logic [31:0]  row_b [$];
  logic [31:0]  limit_a_lo = 32'd0;
  logic [31:0]  limit_a_hi = 32'hFFFF_FFFF;
  logic [31:0]  limit_b_lo = 32'd0;
  logic [31:0]  limit_b_hi = 32'hFFFF_FFFF;
  logic [111:0] expected [$];

  // HELPERS
  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t ps: %s", $time, message);
  endtask

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      fail(message);
    end
  endtask

  task automatic cfg_cycle();
    @(posedge cfg_clk);
    #1;
  endtask

  task automatic core_cycle();
    @(posedge core_clk);
    #1;
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] data);
    csr_awaddr = address;
    csr_awvalid = 1'b1;
    csr_wdata = data;
    csr_wvalid = 1'b1;
    csr_bready = 1'b1;
    fork
      begin
        do cfg_cycle(); while (!aw_fire);
        csr_awvalid = 1'b0;
      end
      begin
        do cfg_cycle(); while (!w_fire);
        csr_wvalid = 1'b0;
      end
    join
    do cfg_cycle(); while (!b_fire);
    csr_bready = 1'b0;
    check(b_seen == 2'b00, $sformatf("write of %02h answered %0d", address, b_seen));
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] data);
    csr_araddr = address;
    csr_arvalid = 1'b1;
    do cfg_cycle(); while (!ar_fire);
    csr_arvalid = 1'b0;
    csr_rready = 1'b1;
    do cfg_cycle(); while (!r_fire);
    csr_rready = 1'b0;
    data = r_seen;
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] data;
    read(address, data);
    check(data == expected, $sformatf("read of %02h gave %08h, expected %08h", address, data, expected));
  endtask

  task automatic wait_status(input logic [31:0] expected, input int limit);
    logic [31:0] data;
    int count;
    count = 0;
    read(STATUS, data);
    while (data != expected && count < limit) begin
      cfg_cycle();
      read(STATUS, data);
      count++;
    end
    check(data == expected, $sformatf("STATUS %08h, expected %08h", data, expected));
  endtask

  task automatic set_limits(input logic [31:0] a_lo, input logic [31:0] a_hi, input logic [31:0] b_lo, input logic [31:0] b_hi);
    write(A_LO, a_lo);
    write(A_HI, a_hi);
    write(B_LO, b_lo);
    write(B_HI, b_hi);
    limit_a_lo = a_lo;
    limit_a_hi = a_hi;
    limit_b_lo = b_lo;
    limit_b_hi = b_hi;
  endtask

  task automatic start(input int n);
    write(TOP_N, n);
    write(CONTROL, 32'h1);
    row_value.delete();
    row_a.delete();
    row_b.delete();
    results.delete();
    result_lasts.delete();
  endtask

  // Beats of random tuples. Keys come from a small range, so equal keys occur.
  task automatic send_beats(input int count, input logic last);
    logic [127:0] tuple;
    for (int beat = 0; beat < count; beat++) begin
      rows_tkeep = '0;
      for (int t = 0; t < 4; t++) begin
        tuple[63:0] = 64'($urandom_range(0, 200));
        tuple[95:64] = $urandom_range(0, 15);
        tuple[127:96] = $urandom_range(0, 15);
        rows_tdata[128*t +: 128] = tuple;
        rows_tkeep[16*t +: 16] = ($urandom_range(0, 3) != 0) ? 16'hFFFF : 16'h0000;
      end
      rows_tlast = last && (beat == count - 1);
      rows_tvalid = 1'b1;
      do core_cycle(); while (!row_fire);
      for (int t = 0; t < 4; t++) begin
        if (rows_tkeep[16*t]) begin
          row_value.push_back({rows_tdata[128*t +: 64], ~48'(row_value.size())});
          row_a.push_back(rows_tdata[128*t+64 +: 32]);
          row_b.push_back(rows_tdata[128*t+96 +: 32]);
        end
      end
      rows_tvalid = 1'b0;
      rows_tlast = 1'b0;
      if ($urandom_range(0, 3) == 0) begin
        core_cycle();
      end
    end
  endtask

  function automatic int expected_count(input int n);
    int survivors;
    survivors = 0;
    foreach (row_value[i]) begin
      if (row_a[i] >= limit_a_lo && row_a[i] <= limit_a_hi && row_b[i] >= limit_b_lo && row_b[i] <= limit_b_hi) begin
        survivors++;
      end
    end
    return (survivors < n) ? survivors : n;
  endfunction

  // Results in ascending order, worst kept row first, as {locator, key}.
  task automatic expected_results(input int n);
    logic [111:0] kept [$];
    logic [111:0] value;
    int count;
    int place;
    foreach (row_value[i]) begin
      if (row_a[i] >= limit_a_lo && row_a[i] <= limit_a_hi && row_b[i] >= limit_b_lo && row_b[i] <= limit_b_hi) begin
        value = row_value[i];
        place = kept.size();
        while (place > 0 && kept[place-1] > value) begin
          place--;
        end
        kept.insert(place, value);
      end
    end
    count = expected_count(n);
    expected.delete();
    for (int i = kept.size() - count; i < kept.size(); i++) begin
      value = kept[i];
      expected.push_back({~value[47:0], value[111:48]});
    end
  endtask

  task automatic check_results(input int n, input int limit);
    int count;
    expected_results(n);
    count = 0;
    while (results.size() < expected.size() && count < limit) begin
      core_cycle();
      count++;
    end
    core_cycles_quiet(20);
    check(results.size() == expected.size(), $sformatf("%0d results, expected %0d", results.size(), expected.size()));
    foreach (results[i]) begin
      if (i < expected.size()) begin
        check(results[i] == expected[i], $sformatf("result %0d is %028h, expected %028h", i, results[i], expected[i]));
        check(result_lasts[i] == (i == expected.size() - 1), $sformatf("tlast wrong on result %0d", i));
      end
    end
  endtask

  task automatic core_cycles_quiet(input int count);
    repeat (count) core_cycle();
  endtask

  // TESTS
  task automatic test_queries();
    $display("test full queries");
    set_limits(32'd2, 32'd12, 32'd0, 32'd15);
    start(4);
    wait_status(SCAN, 400);
    send_beats(40, 1'b1);
    check_results(4, 2000);
    wait_status(DONE, 20);
    expect_read(ROWS_LO, row_value.size());
    expect_read(ROWS_HI, 32'd0);
    expect_read(RESULTS, 32'd4);

    // fewer survivors than N, with back-pressure on the results
    set_limits(32'd3, 32'd3, 32'd5, 32'd9);
    start(20);
    wait_status(SCAN, 400);
    fork
      send_beats(30, 1'b1);
      begin
        repeat (3000) begin
          results_tready = ($urandom_range(0, 2) == 0);
          core_cycle();
        end
        results_tready = 1'b1;
      end
    join_any
    check_results(20, 4000);
    wait fork;
    wait_status(DONE, 20);
    expect_read(RESULTS, expected_count(20));

    // no survivor
    set_limits(32'd100, 32'd200, 32'd0, 32'd15);
    start(8);
    wait_status(SCAN, 400);
    send_beats(10, 1'b1);
    wait_status(DONE, 200);
    check(results.size() == 0, "results sent with no survivor");
    expect_read(RESULTS, 32'd0);
  endtask

  task automatic test_abort_scan();
    int beats;
    $display("test ABORT in SCAN");
    set_limits(32'd0, 32'd15, 32'd0, 32'd15);
    start(6);
    wait_status(SCAN, 400);
    send_beats(10, 1'b0);
    write(CONTROL, 32'h2);
    beats = beats_accepted;
    send_beats(12, 1'b1);
    check(beats_accepted == beats + 12, "beats after ABORT not all taken");
    wait_status(ABORTED | IDLE, 40);
    core_cycles_quiet(10);
    check(!rows_tready, "rows_tready high in IDLE");
    check(results.size() == 0, "results after ABORT in SCAN");

    // the next query sees none of the aborted rows
    start(6);
    wait_status(SCAN, 400);
    send_beats(20, 1'b1);
    check_results(6, 2000);
    wait_status(DONE, 20);
  endtask

  task automatic test_abort_drain();
    $display("test ABORT in DRAIN");
    set_limits(32'd0, 32'd15, 32'd0, 32'd15);
    start(8);
    wait_status(SCAN, 400);
    results_tready = 1'b0;
    send_beats(30, 1'b1);
    while (!results_tvalid) begin
      core_cycle();
    end
    write(CONTROL, 32'h2);
    core_cycles_quiet(10);
    results_tready = 1'b1;
    core_cycles_quiet(40);
    expected_results(8);
    check(results.size() == 2, $sformatf("%0d results after ABORT in DRAIN, expected 2", results.size()));
    foreach (results[i]) begin
      check(results[i] == expected[i], $sformatf("result %0d after ABORT is not the prefix", i));
      check(result_lasts[i] == (i == 1), $sformatf("tlast wrong on result %0d after ABORT", i));
    end
    wait_status(ABORTED | IDLE, 20);
    expect_read(RESULTS, 32'd2);
  endtask

  task automatic test_core_reset();
    int beats;
    $display("test core reset in mid-scan");
    set_limits(32'd0, 32'd15, 32'd0, 32'd15);
    start(5);
    wait_status(SCAN, 400);
    send_beats(6, 1'b0);

    // the reset falls in the cycle before a handshake
    core_cycle();
    while (!rows_tready) begin
      core_cycle();
    end
    rows_tvalid = 1'b1;
    beats = beats_accepted;
    #300;
    core_rst_n = 1'b0;
    #1;
    check(!rows_tready, "rows_tready high after the reset fell");
    repeat (4) @(posedge core_clk);
    check(beats_accepted == beats, "beat taken in reset");
    rows_tvalid = 1'b0;
    #200;
    core_rst_n = 1'b1;
    expect_read(STATUS, 32'h10);
    wait_status(IDLE, 4);
    expect_read(TOP_N, 32'd5);
    expect_read(ROWS_LO, 32'd0);
    expect_read(INSERTS, 32'd0);

    // a result presented when the reset falls
    start(3);
    wait_status(SCAN, 400);
    results_tready = 1'b0;
    send_beats(8, 1'b1);
    while (!results_tvalid) begin
      core_cycle();
    end
    #300;
    core_rst_n = 1'b0;
    #1;
    check(!results_tvalid, "results_tvalid high after the reset fell");
    repeat (4) @(posedge core_clk);
    #200;
    core_rst_n = 1'b1;
    results_tready = 1'b1;
    core_cycles_quiet(10);
    check(results.size() == 0, "result sent in reset");

    // the first query after the reset
    start(5);
    wait_status(SCAN, 400);
    send_beats(16, 1'b1);
    check_results(5, 2000);
    wait_status(DONE, 20);
  endtask

  // RUN
  initial begin
    #1;
    repeat (4) cfg_cycle();
    cfg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait (csr_awready === 1'b1);
    check(scan_out == 16'd0, "scan_out");

    test_queries();
    test_abort_scan();
    test_abort_drain();
    test_core_reset();

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200_000_000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
