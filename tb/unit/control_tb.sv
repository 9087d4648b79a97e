`timescale 1ps/1ps
// Unit bench of the register slave, query control and reset synchronizers.
module control_tb;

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

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] CLEAR = 3'd1;
  localparam logic [2:0] SCAN = 3'd2;
  localparam logic [2:0] FLUSH = 3'd3;
  localparam logic [2:0] DRAIN = 3'd4;
  localparam logic [2:0] DONE = 3'd5;
  localparam logic [2:0] DISCARD = 3'd6;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int STATUS_CORE_RESET = 4;
  localparam int STATUS_START_IGNORED = 8;
  localparam int STATUS_BAD_N = 9;
  localparam int STATUS_ABORTED = 10;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic scan_en = 1'b0;

  // rising edges aligned, cfg_clk at half the rate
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

  // REGISTER PORT
  logic [7:0]  csr_awaddr = '0;
  logic        csr_awvalid = 1'b0;
  logic        csr_awready;
  logic [31:0] csr_wdata = '0;
  logic [3:0]  csr_wstrb = '0;
  logic        csr_wvalid = 1'b0;
  logic        csr_wready;
  logic [1:0]  csr_bresp;
  logic        csr_bvalid;
  logic        csr_bready = 1'b0;
  logic [7:0]  csr_araddr = '0;
  logic        csr_arvalid = 1'b0;
  logic        csr_arready;
  logic [31:0] csr_rdata;
  logic [1:0]  csr_rresp;
  logic        csr_rvalid;
  logic        csr_rready = 1'b0;

  // CORE STAND-INS
  logic        last_accepted = 1'b0;
  logic        beat_valid = 1'b0;
  logic        fifos_empty = 1'b1;
  logic        insert_issued = 1'b0;
  logic        heap_busy = 1'b0;
  logic        clear_busy;
  logic        drain_done = 1'b0;
  logic [47:0] rows_count = '0;
  logic [10:0] results_count = '0;
  int          clear_left;

  // DESIGN SIGNALS
  logic        core_reset_async_n;
  logic        core_reset_n;
  logic        cfg_reset_async_n;
  logic        cfg_reset_n;
  logic        start_pulse;
  logic        abort_pulse;
  logic [10:0] top_n;
  logic [31:0] a_lo;
  logic [31:0] a_hi;
  logic [31:0] b_lo;
  logic [31:0] b_hi;
  logic [10:0] query_top_n;
  logic [31:0] query_a_lo;
  logic [31:0] query_a_hi;
  logic [31:0] query_b_lo;
  logic [31:0] query_b_hi;
  logic        query_start;
  logic        query_abort;
  logic        scan_active;
  logic        discard_active;
  logic        flush;
  logic        insert_enable;
  logic        clear_start;
  logic        drain_active;
  logic [2:0]  state;
  logic        start_ignored;
  logic        bad_n;
  logic        aborted;
  logic [31:0] inserts_count;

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

  // HEAP CLEAR MODEL
  // Busy from the cycle after clear_start for 256 cycles.
  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      clear_left <= 0;
    end else if (clear_start) begin
      clear_left <= 256;
    end else if (clear_left != 0) begin
      clear_left <= clear_left - 1;
    end
  end

  assign clear_busy = (clear_left != 0);

  // HANDSHAKE MONITOR
  logic        aw_fire = 1'b0;
  logic        w_fire = 1'b0;
  logic        b_fire = 1'b0;
  logic        ar_fire = 1'b0;
  logic        r_fire = 1'b0;
  logic [1:0]  b_seen;
  logic [31:0] r_seen;
  int          handshakes = 0;
  logic        hold_b = 1'b0;
  logic        hold_r = 1'b0;
  logic [1:0]  held_bresp;
  logic [31:0] held_rdata;
  int          errors = 0;

  always @(posedge cfg_clk) begin
    aw_fire <= csr_awvalid & csr_awready;
    w_fire <= csr_wvalid & csr_wready;
    b_fire <= csr_bvalid & csr_bready;
    ar_fire <= csr_arvalid & csr_arready;
    r_fire <= csr_rvalid & csr_rready;
    b_seen <= csr_bresp;
    r_seen <= csr_rdata;
    handshakes <= handshakes + int'(csr_awvalid && csr_awready) + int'(csr_wvalid && csr_wready) + int'(csr_bvalid && csr_bready) + int'(csr_arvalid && csr_arready) + int'(csr_rvalid && csr_rready);

    // a response waiting on the master holds still
    if (hold_b && cfg_reset_async_n && cfg_reset_n && (!csr_bvalid || csr_bresp != held_bresp)) begin
      fail("write response changed under back-pressure");
    end
    if (hold_r && cfg_reset_async_n && cfg_reset_n && (!csr_rvalid || csr_rdata != held_rdata)) begin
      fail("read data changed under back-pressure");
    end
    hold_b <= csr_bvalid & !csr_bready;
    hold_r <= csr_rvalid & !csr_rready;
    held_bresp <= csr_bresp;
    held_rdata <= csr_rdata;
  end

  // CORE EVENT COUNTERS
  int clear_starts = 0;
  int query_starts = 0;
  int query_aborts = 0;
  logic counting = 1'b0;

  always @(posedge core_clk) begin
    if (counting) begin
      clear_starts <= clear_starts + int'(clear_start);
      query_starts <= query_starts + int'(query_start);
      query_aborts <= query_aborts + int'(query_abort);
    end
  end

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

  task automatic cfg_cycles(input int count);
    repeat (count) cfg_cycle();
  endtask

  task automatic core_cycles(input int count);
    repeat (count) core_cycle();
  endtask

  // AW and W are raised after their own delays in cycles, and bready after its own.
  task automatic write_register(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                input int aw_delay, input int w_delay, input int b_delay, output logic [1:0] response);
    fork
      begin
        cfg_cycles(aw_delay);
        csr_awaddr = address;
        csr_awvalid = 1'b1;
        do cfg_cycle(); while (!aw_fire);
        csr_awvalid = 1'b0;
        csr_awaddr = 8'hEE;
      end
      begin
        cfg_cycles(w_delay);
        csr_wdata = data;
        csr_wstrb = strobe;
        csr_wvalid = 1'b1;
        do cfg_cycle(); while (!w_fire);
        csr_wvalid = 1'b0;
        csr_wdata = 32'hDEAD_BEEF;
        csr_wstrb = 4'hF;
      end
      begin
        csr_bready = 1'b0;
        cfg_cycles(b_delay);
        csr_bready = 1'b1;
        do cfg_cycle(); while (!b_fire);
        csr_bready = 1'b0;
        response = b_seen;
      end
    join
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] data);
    logic [1:0] response;
    write_register(address, data, 4'hF, 0, 0, 0, response);
    check(response == OKAY, $sformatf("write of %02h answered %0d", address, response));
  endtask

  task automatic write_expect(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe, input logic [1:0] expected);
    logic [1:0] response;
    write_register(address, data, strobe, 0, 0, 0, response);
    check(response == expected, $sformatf("write of %02h answered %0d, expected %0d", address, response, expected));
  endtask

  task automatic read_register(input logic [7:0] address, input int r_delay, output logic [31:0] data);
    csr_araddr = address;
    csr_arvalid = 1'b1;
    do cfg_cycle(); while (!ar_fire);
    csr_arvalid = 1'b0;
    csr_araddr = 8'hEE;
    check(csr_rvalid && !csr_arready, "read data not valid in the cycle after the address");
    cfg_cycles(r_delay);
    csr_rready = 1'b1;
    do cfg_cycle(); while (!r_fire);
    csr_rready = 1'b0;
    data = r_seen;
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] data;
    read_register(address, 0, data);
    check(data == expected, $sformatf("read of %02h gave %08h, expected %08h", address, data, expected));
  endtask

  task automatic expect_state(input logic [2:0] expected, input string where);
    check(state == expected, $sformatf("%s: state %0d, expected %0d", where, state, expected));
  endtask

  task automatic wait_state(input logic [2:0] expected, input int limit);
    int count;
    count = 0;
    while (state != expected && count < limit) begin
      core_cycle();
      count++;
    end
    check(state == expected, $sformatf("state %0d not reached in %0d cycles", expected, limit));
  endtask

  // One core cycle pulse of a stand-in input.
  task automatic pulse_last_accepted();
    last_accepted = 1'b1;
    core_cycle();
    last_accepted = 1'b0;
  endtask

  task automatic start_query();
    write(CONTROL, 32'h1);
    wait_state(CLEAR, 8);
  endtask

  task automatic abort_query();
    write(CONTROL, 32'h2);
    core_cycles(4);
  endtask

  // CLEAR, SCAN and a tlast beat, leaving the query in FLUSH.
  task automatic run_to_flush();
    start_query();
    wait_state(SCAN, 600);
    pulse_last_accepted();
    expect_state(FLUSH, "after the last beat");
  endtask

  task automatic run_to_drain();
    run_to_flush();
    wait_state(DRAIN, 8);
  endtask

  task automatic run_to_done();
    run_to_drain();
    drain_done = 1'b1;
    core_cycle();
    drain_done = 1'b0;
    expect_state(DONE, "after drain_done");
  endtask

  task automatic cfg_reset_alone();
    cfg_rst_n = 1'b0;
    cfg_cycles(4);
    #300;
    cfg_rst_n = 1'b1;
    wait (csr_awready === 1'b1);
    cfg_cycle();
  endtask

  task automatic core_reset_alone();
    core_rst_n = 1'b0;
    core_cycles(4);
    #200;
    core_rst_n = 1'b1;
    wait (core_reset_n === 1'b1);
    cfg_cycles(2);
  endtask

  // TESTS
  task automatic test_reset_values();
    $display("test reset values");
    expect_read(CONTROL, 32'h0);
    expect_read(STATUS, 32'h0);
    expect_read(TOP_N, 32'h400);
    expect_read(A_LO, 32'h0);
    expect_read(A_HI, 32'hFFFF_FFFF);
    expect_read(B_LO, 32'h0);
    expect_read(B_HI, 32'hFFFF_FFFF);
    expect_read(ROWS_LO, 32'h0);
    expect_read(ROWS_HI, 32'h0);
    expect_read(INSERTS, 32'h0);
    expect_read(RESULTS, 32'h0);
    expect_read(8'h2C, 32'h0);
    expect_read(8'hFC, 32'h0);
    check(csr_rresp == OKAY, "read response not OKAY");
    check(state == IDLE && !scan_active && !discard_active && flush && !insert_enable && !drain_active, "core controls after reset");
  endtask

  task automatic test_write_orders();
    logic [1:0] response;
    logic [31:0] data;
    $display("test write orders and back-pressure");
    write_register(A_LO, 32'h1111_0001, 4'hF, 0, 4, 0, response);
    check(response == OKAY, "AW before W");
    expect_read(A_LO, 32'h1111_0001);
    write_register(A_HI, 32'h2222_0002, 4'hF, 5, 0, 0, response);
    check(response == OKAY, "W before AW");
    expect_read(A_HI, 32'h2222_0002);
    write_register(B_LO, 32'h3333_0003, 4'hF, 2, 2, 0, response);
    check(response == OKAY, "AW and W together");
    expect_read(B_LO, 32'h3333_0003);
    write_register(B_HI, 32'h4444_0004, 4'hF, 0, 0, 8, response);
    check(response == OKAY, "B back-pressure");
    expect_read(B_HI, 32'h4444_0004);
    write_register(TOP_N, 32'h0000_0123, 4'hF, 3, 1, 5, response);
    check(response == OKAY, "W first with B back-pressure");
    expect_read(TOP_N, 32'h123);
    read_register(A_HI, 6, data);
    check(data == 32'h2222_0002, "read with R back-pressure");

    // a second write is held until the first response is taken
    csr_awaddr = A_LO;
    csr_awvalid = 1'b1;
    csr_wdata = 32'h5555_0005;
    csr_wstrb = 4'hF;
    csr_wvalid = 1'b1;
    cfg_cycle();
    check(aw_fire && w_fire, "first write taken");
    csr_awvalid = 1'b0;
    csr_wvalid = 1'b0;
    cfg_cycle();
    check(csr_bvalid && a_lo == 32'h5555_0005, "first write applied");
    csr_awaddr = A_LO;
    csr_awvalid = 1'b1;
    csr_wdata = 32'h6666_0006;
    csr_wvalid = 1'b1;
    cfg_cycle();
    check(aw_fire && w_fire, "second write taken into the holding registers");
    csr_awvalid = 1'b0;
    csr_wvalid = 1'b0;
    cfg_cycles(3);
    check(csr_bvalid && !csr_awready && !csr_wready && a_lo == 32'h5555_0005, "second write applied before the first response");
    csr_bready = 1'b1;
    cfg_cycle();
    check(b_fire, "first response");
    csr_bready = 1'b0;
    check(!csr_bvalid, "response repeated");
    cfg_cycle();
    check(csr_bvalid && a_lo == 32'h6666_0006, "second write applied after the first response");
    csr_bready = 1'b1;
    cfg_cycle();
    check(b_fire, "second response");
    csr_bready = 1'b0;
    expect_read(A_LO, 32'h6666_0006);
  endtask

  task automatic test_strobes();
    $display("test write strobes and ignored writes");
    write(A_LO, 32'h1122_3344);
    write_expect(A_LO, 32'hAABB_CCDD, 4'b0101, OKAY);
    expect_read(A_LO, 32'h11BB_33DD);
    write_expect(A_LO, 32'h99AA_BBCC, 4'b1010, OKAY);
    expect_read(A_LO, 32'h99BB_BBDD);
    write_expect(A_LO, 32'h0, 4'b0000, OKAY);
    expect_read(A_LO, 32'h99BB_BBDD);
    write(TOP_N, 32'h0000_0010);
    write_expect(TOP_N, 32'hFFFF_FFFF, 4'b0010, OKAY);
    expect_read(TOP_N, 32'h0000_0710);
    write_expect(TOP_N, 32'hFFFF_FF05, 4'b1101, OKAY);
    expect_read(TOP_N, 32'h0000_0705);
    write_expect(8'h0B, 32'h0000_0040, 4'hF, OKAY);
    expect_read(8'h09, 32'h40);
    write_expect(STATUS, 32'hFFFF_FFFF, 4'hF, OKAY);
    write_expect(ROWS_LO, 32'hFFFF_FFFF, 4'hF, OKAY);
    write_expect(8'h80, 32'hFFFF_FFFF, 4'hF, OKAY);
    expect_read(STATUS, 32'h0);
    expect_read(TOP_N, 32'h40);
    write_expect(CONTROL, 32'h3, 4'b1110, OKAY);
    core_cycles(4);
    expect_state(IDLE, "CONTROL write without byte 0");
    check(clear_starts == 0 && query_aborts == 0, "CONTROL write without byte 0 acted");
  endtask

  task automatic test_rows_snapshot();
    $display("test ROWS snapshot and counters");
    rows_count = 48'h1234_89AB_CDEF;
    results_count = 11'd77;
    expect_read(ROWS_HI, 32'h0);
    expect_read(ROWS_LO, 32'h89AB_CDEF);
    rows_count = 48'h5678_0000_0001;
    expect_read(ROWS_HI, 32'h1234);
    expect_read(ROWS_LO, 32'h0000_0001);
    expect_read(ROWS_HI, 32'h5678);
    expect_read(RESULTS, 32'd77);
    rows_count = '0;
    results_count = '0;
  endtask

  task automatic test_start_cases();
    logic [31:0] status;
    int starts;
    $display("test START cases");

    // ABORT in IDLE has no effect
    write(CONTROL, 32'h2);
    core_cycles(4);
    expect_state(IDLE, "ABORT in IDLE");
    check(!aborted && query_aborts == 1, "ABORT in IDLE");

    // bad N leaves IDLE
    write(TOP_N, 32'd0);
    write(CONTROL, 32'h1);
    core_cycles(4);
    expect_state(IDLE, "START with N = 0");
    expect_read(STATUS, 32'h1 << STATUS_BAD_N);
    write(TOP_N, 32'd1025);
    write(CONTROL, 32'h1);
    core_cycles(4);
    expect_state(IDLE, "START with N = 1025");
    check(clear_starts == 0, "a refused START cleared the heap");

    // a taken START copies the settings and clears the flags
    write(TOP_N, 32'd1024);
    write(A_LO, 32'h10);
    write(A_HI, 32'h20);
    write(B_LO, 32'h30);
    write(B_HI, 32'h40);
    starts = query_starts;
    start_query();
    check(query_starts == starts + 1, "one query_start for one START");
    check(query_top_n == 11'd1024 && query_a_lo == 32'h10 && query_a_hi == 32'h20 && query_b_lo == 32'h30 && query_b_hi == 32'h40, "query copies");
    expect_read(STATUS, 32'(CLEAR));
    check(flush && !insert_enable && !scan_active, "controls in CLEAR");

    // START during the query is ignored, and settings wait for the next START
    write(CONTROL, 32'h1);
    core_cycles(4);
    expect_state(CLEAR, "START in CLEAR");
    expect_read(STATUS, (32'h1 << STATUS_START_IGNORED) | 32'(CLEAR));
    write(TOP_N, 32'd5);
    write(A_LO, 32'h11);
    check(query_top_n == 11'd1024 && query_a_lo == 32'h10, "copies changed by a write during the query");
    check(clear_starts == 1, "clear_start count in CLEAR");
    wait_state(SCAN, 600);
    check(scan_active && insert_enable && !flush, "controls in SCAN");
    write(CONTROL, 32'h1);
    core_cycles(4);
    expect_state(SCAN, "START in SCAN");
    pulse_last_accepted();
    expect_state(FLUSH, "tlast in SCAN");
    beat_valid = 1'b1;
    write(CONTROL, 32'h1);
    core_cycles(4);
    expect_state(FLUSH, "START in FLUSH");

    // FLUSH waits for every part of the pipeline
    beat_valid = 1'b0;
    fifos_empty = 1'b0;
    core_cycles(3);
    expect_state(FLUSH, "FLUSH with a FIFO occupied");
    fifos_empty = 1'b1;
    heap_busy = 1'b1;
    core_cycles(3);
    expect_state(FLUSH, "FLUSH with the heap busy");
    heap_busy = 1'b0;
    core_cycle();
    core_cycle();
    expect_state(DRAIN, "FLUSH with an empty pipeline");
    check(drain_active && !insert_enable, "controls in DRAIN");
    write(CONTROL, 32'h1);
    core_cycles(4);
    expect_state(DRAIN, "START in DRAIN");
    drain_done = 1'b1;
    core_cycle();
    drain_done = 1'b0;
    expect_state(DONE, "drain_done");
    read_register(STATUS, 0, status);
    check(status == ((32'h1 << STATUS_START_IGNORED) | 32'(DONE)), "STATUS in DONE");

    // START in DONE takes the new settings and clears flags and counters
    insert_issued = 1'b1;
    core_cycles(3);
    insert_issued = 1'b0;
    expect_read(INSERTS, 32'd3);
    write(TOP_N, 32'd1);
    start_query();
    check(query_top_n == 11'd1 && query_a_lo == 32'h11, "copies at a START in DONE");
    expect_read(STATUS, 32'(CLEAR));
    expect_read(INSERTS, 32'd0);

    // START in DISCARD is ignored
    abort_query();
    expect_state(DISCARD, "ABORT in CLEAR");
    write(CONTROL, 32'h1);
    core_cycles(4);
    expect_state(DISCARD, "START in DISCARD");
    expect_read(STATUS, (32'h1 << STATUS_START_IGNORED) | (32'h1 << STATUS_ABORTED) | 32'(DISCARD));
    pulse_last_accepted();
    expect_state(IDLE, "tlast in DISCARD");

    // START and ABORT together act as ABORT alone
    starts = clear_starts;
    write(CONTROL, 32'h3);
    core_cycles(4);
    expect_state(IDLE, "START and ABORT in IDLE");
    check(clear_starts == starts, "START with ABORT started a query");
    write(TOP_N, 32'd3);
    start_query();
    write(CONTROL, 32'h3);
    core_cycles(4);
    expect_state(DISCARD, "START and ABORT in CLEAR");
    pulse_last_accepted();
    expect_state(IDLE, "tlast after START and ABORT");

    // one write, one event
    starts = query_starts;
    run_to_done();
    check(query_starts == starts + 1, "one START write gave more than one start");
  endtask

  task automatic test_abort_cases();
    logic [1:0] response;
    int aborts;
    $display("test ABORT cases");

    // no effect in DONE
    expect_state(DONE, "start of the ABORT cases");
    write(TOP_N, 32'd8);
    write(CONTROL, 32'h2);
    core_cycles(4);
    expect_state(DONE, "ABORT in DONE");
    check(!aborted, "ABORT in DONE set ABORTED");

    // CLEAR: rows_tready high until the last beat, then the heap empties
    start_query();
    abort_query();
    expect_state(DISCARD, "ABORT in CLEAR");
    check(discard_active && flush && !insert_enable && !scan_active, "controls in DISCARD");
    check(aborted, "ABORTED after ABORT in CLEAR");
    write(CONTROL, 32'h2);
    core_cycles(4);
    expect_state(DISCARD, "ABORT in DISCARD");
    heap_busy = 1'b1;
    pulse_last_accepted();
    expect_state(DISCARD, "tlast in DISCARD with the heap busy");
    check(!discard_active, "rows still taken after the last beat");
    core_cycles(4);
    expect_state(DISCARD, "waiting for the heap");
    heap_busy = 1'b0;
    core_cycle();
    core_cycle();
    expect_state(IDLE, "heap empty after DISCARD");

    // a START right after an ABORT in CLEAR waits for the old clear to end
    wait (clear_left == 0);
    start_query();
    core_cycles(3);
    check(clear_busy, "clear not running");
    abort_query();
    pulse_last_accepted();
    expect_state(IDLE, "ABORT in CLEAR with a short packet");
    aborts = clear_starts;
    start_query();
    core_cycles(3);
    check(clear_busy && clear_starts == aborts, "second clear issued over a running clear");
    wait (clear_left == 0);
    core_cycles(3);
    check(clear_starts == aborts + 1, "second clear never issued");
    wait_state(SCAN, 600);

    // SCAN to DISCARD
    abort_query();
    expect_state(DISCARD, "ABORT in SCAN");
    pulse_last_accepted();
    expect_state(IDLE, "tlast after ABORT in SCAN");
    expect_read(STATUS, (32'h1 << STATUS_ABORTED) | 32'(IDLE));

    // SCAN, ABORT in the cycle of the last beat
    start_query();
    wait_state(SCAN, 600);
    fork
      begin
        write_register(CONTROL, 32'h2, 4'hF, 0, 0, 0, response);
      end
      begin
        wait (abort_pulse === 1'b1);
        #1;
        last_accepted = 1'b1;
        heap_busy = 1'b1;
        check(state == SCAN && query_abort, "ABORT event not in this cycle");
        core_cycle();
        last_accepted = 1'b0;
        check(state != DISCARD && !discard_active && !scan_active && flush, "ABORT with the last beat accepted more beats");
      end
    join
    core_cycles(3);
    check(state != IDLE, "IDLE with the heap busy");
    heap_busy = 1'b0;
    core_cycle();
    core_cycle();
    expect_state(IDLE, "ABORT with the last beat");
    check(aborted, "ABORTED after ABORT with the last beat");

    // FLUSH
    run_to_flush();
    beat_valid = 1'b1;
    heap_busy = 1'b1;
    abort_query();
    check(state == FLUSH && flush && !insert_enable, "FLUSH after ABORT");
    beat_valid = 1'b0;
    core_cycles(2);
    expect_state(FLUSH, "ABORT in FLUSH with the heap busy");
    heap_busy = 1'b0;
    core_cycle();
    core_cycle();
    expect_state(IDLE, "ABORT in FLUSH");
    check(aborted, "ABORTED after ABORT in FLUSH");

    // DRAIN: the drain closes the packet, then the heap empties
    run_to_drain();
    aborts = query_aborts;
    abort_query();
    check(query_aborts == aborts + 1, "drain did not see the ABORT");
    expect_state(DRAIN, "DRAIN while closing");
    check(drain_active, "drain stopped before closing");
    heap_busy = 1'b1;
    drain_done = 1'b1;
    core_cycles(3);
    expect_state(DRAIN, "DRAIN closed with the heap busy");
    heap_busy = 1'b0;
    core_cycle();
    core_cycle();
    drain_done = 1'b0;
    expect_state(IDLE, "ABORT in DRAIN");
    check(aborted, "ABORTED after ABORT in DRAIN");

    // DRAIN, ABORT in the cycle the drain finishes
    run_to_drain();
    fork
      begin
        write_register(CONTROL, 32'h2, 4'hF, 0, 0, 0, response);
      end
      begin
        wait (abort_pulse === 1'b1);
        #1;
        drain_done = 1'b1;
        core_cycle();
        expect_state(DRAIN, "ABORT as the drain finishes");
      end
    join
    core_cycle();
    drain_done = 1'b0;
    expect_state(IDLE, "ABORT as the drain finishes, then IDLE");

    // the next START clears ABORTED
    start_query();
    check(!aborted && !start_ignored && !bad_n, "flags after a taken START");
    abort_query();
    pulse_last_accepted();
    wait_state(IDLE, 4);
  endtask

  task automatic test_cfg_reset_alone();
    $display("test register reset alone");
    write(TOP_N, 32'd9);
    write(A_LO, 32'h100);
    write(A_HI, 32'h200);
    write(B_LO, 32'h300);
    write(B_HI, 32'h400);
    rows_count = 48'h0007_0000_0003;
    expect_read(ROWS_LO, 32'h3);
    start_query();
    wait_state(SCAN, 600);
    insert_issued = 1'b1;
    core_cycles(2);
    insert_issued = 1'b0;
    cfg_reset_alone();
    expect_read(TOP_N, 32'h400);
    expect_read(A_LO, 32'h0);
    expect_read(A_HI, 32'hFFFF_FFFF);
    expect_read(B_LO, 32'h0);
    expect_read(B_HI, 32'hFFFF_FFFF);
    expect_read(ROWS_HI, 32'h0);
    expect_read(STATUS, 32'(SCAN));
    expect_read(INSERTS, 32'd2);
    expect_state(SCAN, "query across a register reset");
    check(query_top_n == 11'd9 && query_a_lo == 32'h100 && query_b_hi == 32'h400, "query copies changed by a register reset");
    pulse_last_accepted();
    wait_state(DRAIN, 8);
    drain_done = 1'b1;
    core_cycle();
    drain_done = 1'b0;
    expect_state(DONE, "query ended after a register reset");
    rows_count = '0;
  endtask

  task automatic test_core_reset();
    logic [1:0] response;
    $display("test core reset and SLVERR");
    write(TOP_N, 32'd12);
    start_query();
    wait_state(SCAN, 600);
    insert_issued = 1'b1;
    core_cycle();
    insert_issued = 1'b0;

    core_rst_n = 1'b0;
    cfg_cycles(3);
    expect_read(STATUS, 32'h1 << STATUS_CORE_RESET);
    expect_read(INSERTS, 32'h0);
    expect_read(TOP_N, 32'd12);
    write_expect(CONTROL, 32'h1, 4'hF, SLVERR);
    write_expect(CONTROL, 32'h2, 4'hF, SLVERR);
    write_expect(CONTROL, 32'h3, 4'b0001, SLVERR);
    write_expect(CONTROL, 32'h1, 4'b1110, OKAY);
    write_expect(CONTROL, 32'h0, 4'hF, OKAY);
    write_expect(TOP_N, 32'd13, 4'hF, OKAY);
    expect_read(TOP_N, 32'd13);

    // the first access after the core reset ends is taken
    core_rst_n = 1'b1;
    wait (core_reset_n === 1'b1);
    check(state == IDLE && !start_pulse, "core state at the end of its reset");
    write_expect(CONTROL, 32'h1, 4'hF, OKAY);
    wait_state(CLEAR, 8);
    check(query_top_n == 11'd13, "N copied after the core reset");

    // a CONTROL write as the reset falls may get OKAY, and is dropped
    core_rst_n = 1'b0;
    write_register(CONTROL, 32'h2, 4'hF, 0, 0, 0, response);
    core_cycles(6);
    core_rst_n = 1'b1;
    wait (core_reset_n === 1'b1);
    core_cycles(4);
    expect_state(IDLE, "core after a reset in CLEAR");
    check(!aborted && !start_ignored && !bad_n && inserts_count == 0, "flags and counters after a core reset");

    // four cycles is enough
    core_reset_alone();
    expect_read(STATUS, 32'h0);
  endtask

  // A reset that falls in the cycle before a handshake lets none complete.
  task automatic test_reset_before_handshake();
    int count;
    int starts;
    logic [31:0] data;
    $display("test reset before a handshake");

    // AW and W of a START
    starts = clear_starts;
    csr_awaddr = CONTROL;
    csr_awvalid = 1'b1;
    csr_wdata = 32'h1;
    csr_wstrb = 4'hF;
    csr_wvalid = 1'b1;
    count = handshakes;
    #400;
    cfg_rst_n = 1'b0;
    #1;
    check(!csr_awready && !csr_wready && !csr_arready && !csr_bvalid && !csr_rvalid, "ports open after the reset fell");
    cfg_cycle();
    check(handshakes == count, "handshake completed in reset");
    csr_awvalid = 1'b0;
    csr_wvalid = 1'b0;
    cfg_cycles(4);
    cfg_rst_n = 1'b1;
    wait (csr_awready === 1'b1);
    core_cycles(8);
    check(clear_starts == starts && state == IDLE, "START dropped by the reset still acted");

    // both halves held, the reset falls before the write applies
    csr_awaddr = CONTROL;
    csr_awvalid = 1'b1;
    csr_wdata = 32'h1;
    csr_wstrb = 4'hF;
    csr_wvalid = 1'b1;
    csr_bready = 1'b1;
    cfg_cycle();
    check(aw_fire && w_fire, "setup handshakes");
    csr_awvalid = 1'b0;
    csr_wvalid = 1'b0;
    count = handshakes;
    #400;
    cfg_rst_n = 1'b0;
    cfg_cycles(4);
    csr_bready = 1'b0;
    cfg_rst_n = 1'b1;
    wait (csr_awready === 1'b1);
    core_cycles(8);
    check(handshakes == count, "response after the reset");
    check(clear_starts == starts && state == IDLE, "write in progress acted across the reset");

    // B and R
    csr_bready = 1'b0;
    fork
      begin
        csr_awaddr = A_LO;
        csr_awvalid = 1'b1;
        csr_wdata = 32'h77;
        csr_wvalid = 1'b1;
        cfg_cycle();
        csr_awvalid = 1'b0;
        csr_wvalid = 1'b0;
      end
      begin
        csr_araddr = TOP_N;
        csr_arvalid = 1'b1;
        cfg_cycle();
        csr_arvalid = 1'b0;
      end
    join
    cfg_cycles(2);
    check(csr_bvalid && csr_rvalid, "responses pending");
    count = handshakes;
    csr_bready = 1'b1;
    csr_rready = 1'b1;
    #400;
    cfg_rst_n = 1'b0;
    cfg_cycle();
    check(handshakes == count, "response taken in reset");
    csr_bready = 1'b0;
    csr_rready = 1'b0;
    cfg_cycles(3);
    cfg_rst_n = 1'b1;

    // the first cycle out of reset takes a transfer
    wait (csr_awready === 1'b1);
    check(csr_wready && csr_arready && !csr_bvalid && !csr_rvalid, "ports after the register reset");
    #10;
    csr_araddr = A_LO;
    csr_arvalid = 1'b1;
    cfg_cycle();
    check(ar_fire, "read in the first cycle after the reset");
    csr_arvalid = 1'b0;
    csr_rready = 1'b1;
    cfg_cycle();
    check(r_fire && r_seen == 32'h0, "A_LO after the reset");
    csr_rready = 1'b0;
    expect_read(TOP_N, 32'h400);
    wait (csr_awready === 1'b1);
    write(A_HI, 32'h1234);
    expect_read(A_HI, 32'h1234);

    // both resets together
    cfg_rst_n = 1'b0;
    core_rst_n = 1'b0;
    cfg_cycles(4);
    cfg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait (csr_awready === 1'b1);
    check(state == IDLE, "state after both resets");
    expect_read(A_HI, 32'hFFFF_FFFF);
    expect_read(STATUS, 32'h0);
    start_query();
    abort_query();
    pulse_last_accepted();
    wait_state(IDLE, 4);
  endtask

  // RUN
  initial begin
    #1;
    cfg_cycles(4);
    cfg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait (csr_awready === 1'b1);
    wait (core_reset_n === 1'b1);
    cfg_cycle();
    counting = 1'b1;

    test_reset_values();
    test_write_orders();
    test_strobes();
    test_rows_snapshot();
    test_start_cases();
    test_abort_cases();
    test_cfg_reset_alone();
    test_core_reset();
    test_reset_before_handshake();

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100_000_000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
