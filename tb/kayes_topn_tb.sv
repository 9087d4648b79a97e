module kayes_topn_tb;
  timeunit 1ps;
  timeprecision 1ps;

  // PORTS
  logic         core_clk;
  logic         cfg_clk;
  logic         core_rst_n;
  logic         cfg_rst_n;
  logic [511:0] rows_tdata;
  logic [63:0]  rows_tkeep;
  logic         rows_tlast;
  logic         rows_tvalid;
  logic         rows_tready;
  logic [127:0] results_tdata;
  logic         results_tlast;
  logic         results_tvalid;
  logic         results_tready;
  logic [7:0]   csr_awaddr;
  logic         csr_awvalid;
  logic         csr_awready;
  logic [31:0]  csr_wdata;
  logic [3:0]   csr_wstrb;
  logic         csr_wvalid;
  logic         csr_wready;
  logic [1:0]   csr_bresp;
  logic         csr_bvalid;
  logic         csr_bready;
  logic [7:0]   csr_araddr;
  logic         csr_arvalid;
  logic         csr_arready;
  logic [31:0]  csr_rdata;
  logic [1:0]   csr_rresp;
  logic         csr_rvalid;
  logic         csr_rready;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  // A build of our own may set the lane FIFO depth (tb/unit/depth.mk). signoff's runs and the
  // netlists, which have no parameters, take the default.
`ifdef BENCH_FIFO_DEPTH
  kayes_topn #(
    .FIFO_DEPTH (`BENCH_FIFO_DEPTH)
  ) dut (
`else
  kayes_topn dut (
`endif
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
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // REGISTER MAP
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

  localparam int IDLE = 0;
  localparam int CLEAR = 1;
  localparam int SCAN = 2;
  localparam int FLUSH = 3;
  localparam int DRAIN = 4;
  localparam int DONE = 5;
  localparam int DISCARD = 6;
  localparam logic [31:0] CORE_RESET = 32'h10;
  localparam logic [31:0] START_IGNORED = 32'h100;
  localparam logic [31:0] BAD_N = 32'h200;
  localparam logic [31:0] ABORTED = 32'h400;
  localparam logic [31:0] START = 32'h1;
  localparam logic [31:0] ABORT = 32'h2;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // RUN SETTINGS
  string test_name;
  real period_ns;
  longint unsigned seed;
  longint watchdog_cycles;

  // FAILURE
  bit failed = 0;

  function automatic void fail(string message);
    if (failed)
      return;
    failed = 1;
    $display("BENCH FAIL %s (core cycle %0d, test %s)", message, cycle, test_name);
    $finish;
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // CLOCKS AND STROBES
  // Inputs change at the falling edge of core_clk and outputs are sampled 1 ps before each rising edge,
  // so the bench never races the design. cfg_clk rises with every second core_clk edge.
  event core_sample;
  event cfg_sample;
  event core_drive;
  event cfg_drive;
  longint cycle;
  longint core_start_ps;

  function automatic longint edge_ps(longint number);
    return core_start_ps + longint'(real'(number) * period_ns * 1000.0);
  endfunction

  initial begin : clocks
    longint number;
    core_clk = 0;
    cfg_clk = 0;
    cycle = 0;
    core_start_ps = 10000;
    number = 0;
    #1;
    forever begin
      #(edge_ps(number) - 1 - $time);
      cycle = number;
      -> core_sample;
      if (number % 2 == 0)
        -> cfg_sample;
      #1;
      core_clk = 1;
      cfg_clk = number % 2 == 0;
      #((edge_ps(number) + edge_ps(number + 1)) / 2 - $time);
      core_clk = 0;
      -> core_drive;
      if (number % 2 == 0)
        -> cfg_drive;
      number++;
    end
  end

  task automatic core_wait(int count);
    repeat (count) @(core_drive);
  endtask

  task automatic cfg_wait(int count);
    repeat (count) @(cfg_drive);
  endtask

  // RANDOM NUMBERS
  longint unsigned random_state;

  function automatic longint unsigned random64();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return random_state * 64'h2545F4914F6CDD1D;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return limit == 0 ? 0 : int'(random64() % 64'(limit));
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // BEATS
  typedef struct {
    logic [511:0] data;
    logic [63:0]  keep;
    logic         last;
    int           gap;  // idle cycles before the beat, -1 for the source's random gaps
    int           tag;  // measurement window of the workload, 0 outside
  } beat_t;

  function automatic logic [127:0] tuple_word(logic [63:0] key, logic [31:0] a, logic [31:0] b);
    return {b, a, key};
  endfunction

  function automatic void set_tuple(ref beat_t beat, input int lane, input logic [127:0] word, input bit present);
    logic [15:0] junk;
    junk = 16'(random64());
    beat.data[128 * lane +: 128] = word;
    beat.keep[16 * lane +: 16] = {junk[15:1], present};
  endfunction

  function automatic beat_t empty_beat();
    beat_t beat;
    beat.data = {8{random64()}};
    beat.keep = 64'(random64()) & ~64'h0001_0001_0001_0001;
    beat.last = 0;
    beat.gap = -1;
    beat.tag = 0;
    return beat;
  endfunction

  // ROW SOURCE
  beat_t source_queue[$];
  bit source_manual;        // rows_* driven by a test task instead of the queue
  int source_gap_percent;   // chance of idle cycles before a beat
  int source_gap_most;
  bit source_loaded;
  int source_wait;
  bit source_taken;

  always @(core_drive) begin
    if (!source_manual) begin
      if (!rows_tvalid || source_taken) begin
        rows_tvalid = 0;
        if (source_queue.size() != 0) begin
          if (!source_loaded) begin
            source_wait = source_queue[0].gap >= 0 ? source_queue[0].gap
                          : chance(source_gap_percent) ? 1 + random_below(source_gap_most) : 0;
            source_loaded = 1;
          end
          if (source_wait > 0)
            source_wait--;
          else begin
            rows_tdata = source_queue[0].data;
            rows_tkeep = source_queue[0].keep;
            rows_tlast = source_queue[0].last;
            rows_tvalid = 1;
          end
        end
      end
    end
    source_taken = 0;
  end

  function automatic void source_reset();
    source_queue.delete();
    source_loaded = 0;
    source_taken = 0;
    rows_tvalid = 0;
  endfunction

  // QUERY AS THE BENCH EXPECTS IT
  bit          query_live;       // rows and results of a started query are expected
  bit          query_scan_done;  // the beat with rows_tlast was accepted
  bit          query_abort;      // ABORT written: results may end in a closed prefix
  bit          idle_known;       // STATUS has shown IDLE or DONE and no START has been written since
  int          query_n;
  logic [31:0] query_a_lo;
  logic [31:0] query_a_hi;
  logic [31:0] query_b_lo;
  logic [31:0] query_b_hi;
  longint      query_rows;
  logic [31:0] query_first_insert;  // INSERTS at the first beat, 0 unless preloaded
  longint      query_passing;
  longint      query_least;
  longint      query_beats;
  longint      last_beat_cycle;
  int          kept_count;
  logic [63:0] kept_key [1024];
  logic [47:0] kept_locator [1024];
  logic [127:0] received [$];
  bit          results_closed;
  longint      last_result_cycle;
  bit          ready_held;
  int          results_since_low;
  int          drain_interval_most;

  // SCOREBOARD
  // The kept rows stay sorted as the heap drains them, worst first. Of two rows with one key the
  // smaller locator ranks higher. A new row has the largest locator so far, except after ROWS
  // wraps at 2^48.
  function automatic void score_row(logic [63:0] key, logic [31:0] a, logic [31:0] b);
    int low;
    int high;
    int middle;
    logic [47:0] locator;
    locator = 48'(query_rows);
    query_rows++;
    if (a < query_a_lo || a > query_a_hi || b < query_b_lo || b > query_b_hi)
      return;
    query_passing++;
    if (kept_count == query_n && key <= kept_key[0])
      return;
    query_least++;
    low = 0;
    high = kept_count;
    while (low < high) begin
      middle = (low + high) / 2;
      if (kept_key[middle] < key || (kept_key[middle] == key && kept_locator[middle] > locator))
        low = middle + 1;
      else
        high = middle;
    end
    if (kept_count == query_n) begin
      for (int i = 0; i < low - 1; i++) begin
        kept_key[i] = kept_key[i + 1];
        kept_locator[i] = kept_locator[i + 1];
      end
      kept_key[low - 1] = key;
      kept_locator[low - 1] = locator;
    end else begin
      for (int i = kept_count; i > low; i--) begin
        kept_key[i] = kept_key[i - 1];
        kept_locator[i] = kept_locator[i - 1];
      end
      kept_key[low] = key;
      kept_locator[low] = locator;
      kept_count++;
    end
  endfunction

  function automatic logic [127:0] expected_result(int index);
    return {16'b0, kept_locator[index], kept_key[index]};
  endfunction

  function automatic void query_begin(int n, logic [31:0] a_lo, logic [31:0] a_hi, logic [31:0] b_lo, logic [31:0] b_hi);
    idle_known = 0;
    query_live = 1;
    query_scan_done = 0;
    query_abort = 0;
    query_n = n;
    query_a_lo = a_lo;
    query_a_hi = a_hi;
    query_b_lo = b_lo;
    query_b_hi = b_hi;
    query_rows = 0;
    query_first_insert = 0;
    query_passing = 0;
    query_least = 0;
    query_beats = 0;
    kept_count = 0;
    received.delete();
    results_closed = 0;
  endfunction

  // ROW MONITOR
  longint window_cycles [3];
  longint window_accepted [3];
  bit     tready_watch;
  longint tready_drops;
  bit     tready_seen_first;

  always @(core_sample) begin
    if (rows_tvalid && !source_manual && source_queue.size() != 0 && source_queue[0].tag != 0) begin
      window_cycles[source_queue[0].tag]++;
      if (rows_tready)
        window_accepted[source_queue[0].tag]++;
    end
    if (tready_watch && rows_tvalid) begin
      if (rows_tready)
        tready_seen_first = 1;
      else if (tready_seen_first && !query_scan_done)
        tready_drops++;
    end
    if (rows_tvalid && rows_tready) begin
      if (!query_live)
        fail("a row beat was accepted with no query in CLEAR, SCAN or DISCARD");
      if (query_scan_done)
        fail("a row beat was accepted after the beat with rows_tlast");
      query_beats++;
      for (int lane = 0; lane < 4; lane++)
        if (rows_tkeep[16 * lane])
          score_row(rows_tdata[128 * lane +: 64], rows_tdata[128 * lane + 64 +: 32], rows_tdata[128 * lane + 96 +: 32]);
      if (rows_tlast) begin
        query_scan_done = 1;
        last_beat_cycle = cycle;
      end
      if (!source_manual && source_queue.size() != 0) begin
        void'(source_queue.pop_front());
        source_loaded = 0;
        source_taken = 1;
      end
    end
  end

  // IDLE AND DONE
  always @(core_sample)
    if (idle_known && (rows_tready || results_tvalid))
      fail("rows_tready or results_tvalid high in IDLE or DONE");

  // RESULT SINK
  int  sink_ready_percent;
  int  sink_stall_percent;
  int  sink_stall_most;
  int  sink_stall_left;
  bit  sink_hold;           // results_tready held low by a test
  bit  previous_valid;
  bit  previous_ready;
  logic [127:0] previous_data;
  logic previous_last;
  int  previous_epoch;

  always @(core_drive) begin
    if (sink_hold)
      results_tready = 0;
    else if (sink_stall_left > 0) begin
      sink_stall_left--;
      results_tready = 0;
    end else if (chance(sink_stall_percent)) begin
      sink_stall_left = 1 + random_below(sink_stall_most);
      results_tready = 0;
    end else
      results_tready = chance(sink_ready_percent);
  end

  always @(core_sample) begin
    if (previous_valid && !previous_ready && previous_epoch == core_reset_epoch && core_rst_n) begin
      if (!results_tvalid)
        fail("results_tvalid fell while results_tready was low");
      if (results_tdata != previous_data || results_tlast != previous_last)
        fail("results_tdata or results_tlast changed while results_tready was low");
    end
    if (!results_tready) begin
      ready_held = 0;
      results_since_low = 0;
    end
    if (results_tvalid && results_tready)
      result_arrived(results_tdata, results_tlast);
    previous_valid = results_tvalid;
    previous_ready = results_tready;
    previous_data = results_tdata;
    previous_last = results_tlast;
    previous_epoch = core_reset_epoch;
  end

  function automatic void result_arrived(logic [127:0] data, logic last);
    int index;
    longint interval;
    index = received.size();
    if (!query_live)
      fail($sformatf("result %h sent with no query draining", data));
    if (!query_scan_done)
      fail($sformatf("result %h sent before the beat with rows_tlast was accepted", data));
    if (results_closed)
      fail($sformatf("result %h sent after results_tlast", data));
    if (index >= kept_count)
      fail($sformatf("result %0d sent, but the query keeps only %0d rows", index + 1, kept_count));
    if (data[127:112] != 0)
      fail($sformatf("result %0d has reserved bits set: %h", index, data));
    if (data != expected_result(index))
      fail($sformatf("result %0d is key %h locator %0d, expected key %h locator %0d", index, data[63:0], data[111:64],
                     kept_key[index], kept_locator[index]));
    if (last != (index == kept_count - 1) && !(last && query_abort))
      fail($sformatf("result %0d of %0d has results_tlast %0d", index + 1, kept_count, last));
    // The output register and the two-entry buffer hold at most three results, so only those
    // may leave in consecutive cycles once results_tready rises again.
    if (index > 0) begin
      interval = cycle - last_result_cycle;
      if (interval < 2 && results_since_low >= 3)
        fail($sformatf("results %0d and %0d left in consecutive cycles, %0d results after back-pressure", index, index + 1,
                       results_since_low));
      if (ready_held && !query_abort) begin
        if (interval > 2)
          fail($sformatf("results %0d and %0d left %0d cycles apart with results_tready high", index, index + 1, interval));
        if (int'(interval) > drain_interval_most)
          drain_interval_most = int'(interval);
      end
    end
    received.push_back(data);
    results_since_low++;
    results_closed = last;
    last_result_cycle = cycle;
    ready_held = 1;
  endfunction

  // RESET MONITOR
  // Ready and valid outputs must fall with the port and stay low until two cycles after the
  // synchronizer releases, which is the fourth edge of the clock after the port rises.
  int core_reset_epoch;
  int cfg_reset_epoch;
  int core_edges_after_rise;
  int cfg_edges_after_rise;
  bit reset_checks;

  always @(posedge core_clk)
    if (core_rst_n)
      core_edges_after_rise++;

  always @(posedge cfg_clk)
    if (cfg_rst_n)
      cfg_edges_after_rise++;

  always @(negedge core_rst_n) begin
    core_reset_epoch++;
    core_edges_after_rise = 0;
    #1;
    if (reset_checks && (rows_tready || results_tvalid))
      fail("rows_tready or results_tvalid did not fall with core_rst_n");
  end

  always @(negedge cfg_rst_n) begin
    cfg_reset_epoch++;
    cfg_edges_after_rise = 0;
    #1;
    if (reset_checks && (csr_awready || csr_wready || csr_bvalid || csr_arready || csr_rvalid))
      fail("a CSR ready or valid output did not fall with cfg_rst_n");
  end

  always @(posedge core_rst_n)
    core_edges_after_rise = 0;

  always @(posedge cfg_rst_n)
    cfg_edges_after_rise = 0;

  always @(core_sample)
    if (reset_checks && (!core_rst_n || core_edges_after_rise < 4) && (rows_tready || results_tvalid))
      fail($sformatf("rows_tready or results_tvalid high in core reset (%0d edges after release)", core_edges_after_rise));

  always @(cfg_sample)
    if (reset_checks && (!cfg_rst_n || cfg_edges_after_rise < 4) && (csr_awready || csr_wready || csr_bvalid || csr_arready || csr_rvalid))
      fail($sformatf("a CSR ready or valid output high in register reset (%0d edges after release)", cfg_edges_after_rise));

  // RESET DRIVERS
  // A reset falls at a chosen offset into a core cycle, away from the edges and the sample point.
  function automatic longint core_min_ps();
    return longint'(4.0 * period_ns * 1000.0) + 1;
  endfunction

  function automatic longint cfg_min_ps();
    return longint'(8.0 * period_ns * 1000.0) + 1;
  endfunction

  function automatic longint random_offset_ps();
    return 5 + longint'(random_below(int'(period_ns * 1000.0) - 12));
  endfunction

  task automatic pulse_reset(bit core, bit cfg, longint offset_ps, longint length_ps, bit drop_source);
    @(core_sample);
    #(1 + offset_ps);
    if (core) begin
      core_rst_n = 0;
      query_live = 0;
      if (drop_source)
        source_reset();
    end
    if (cfg)
      cfg_rst_n = 0;
    #(length_ps);
    while (edge_distance_ps() < 3)
      #1;
    core_rst_n = 1;
    cfg_rst_n = 1;
  endtask

  function automatic longint edge_distance_ps();
    longint now;
    longint best;
    now = $time;
    best = 1000000;
    for (longint n = cycle - 1; n <= cycle + 2; n++) begin
      longint distance;
      distance = edge_ps(n) - now;
      if (distance < 0)
        distance = -distance;
      if (distance < best)
        best = distance;
    end
    return best;
  endfunction

  // CSR MASTER
  // One access at a time. Channel order and handshake delays are random in runs that ask for it.
  bit csr_random;
  bit csr_busy;
  logic [31:0] shadow [11];   // register values as written, by word offset

  task automatic csr_lock();
    while (csr_busy)
      @(cfg_drive);
    csr_busy = 1;
  endtask

  task automatic csr_write_raw(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                               output logic [1:0] response, output bit dropped, input bit through_reset = 0);
    int aw_delay;
    int w_delay;
    int b_delay;
    bit aw_done;
    bit w_done;
    bit b_done;
    int epoch;
    int guard;
    csr_lock();
    aw_delay = csr_random && chance(40) ? random_below(4) : 0;
    w_delay = csr_random && chance(40) ? random_below(4) : 0;
    b_delay = csr_random && chance(40) ? random_below(4) : 0;
    aw_done = 0;
    w_done = 0;
    b_done = 0;
    dropped = 0;
    response = 2'bxx;
    guard = 0;
    @(cfg_drive);
    epoch = cfg_reset_epoch;
    while (!b_done && !dropped) begin
      csr_awaddr = address;
      csr_wdata = data;
      csr_wstrb = strobe;
      csr_awvalid = !aw_done && aw_delay == 0;
      csr_wvalid = !w_done && w_delay == 0;
      csr_bready = aw_done && w_done && b_delay == 0;
      if (aw_delay > 0)
        aw_delay--;
      if (w_delay > 0)
        w_delay--;
      if (aw_done && w_done && b_delay > 0)
        b_delay--;
      @(cfg_sample);
      if (cfg_reset_epoch != epoch || !cfg_rst_n) begin
        if (through_reset) begin
          epoch = cfg_reset_epoch;
          aw_done = 0;
          w_done = 0;
          guard = 0;
        end else
          dropped = 1;
      end else begin
        if (csr_awvalid && csr_awready)
          aw_done = 1;
        if (csr_wvalid && csr_wready)
          w_done = 1;
        if (csr_bvalid && csr_bready) begin
          b_done = 1;
          response = csr_bresp;
        end
      end
      @(cfg_drive);
      guard++;
      if (guard > 100)
        fail($sformatf("CSR write of %h to %h got no response", data, address));
    end
    csr_awvalid = 0;
    csr_wvalid = 0;
    csr_bready = 0;
    csr_busy = 0;
    if (!dropped && response == OKAY)
      shadow_write(address, data, strobe);
  endtask

  task automatic csr_read_raw(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response,
                              output bit dropped, input bit through_reset = 0);
    int ar_delay;
    int r_delay;
    bit ar_done;
    bit r_done;
    int epoch;
    int guard;
    csr_lock();
    ar_delay = csr_random && chance(40) ? random_below(4) : 0;
    r_delay = csr_random && chance(40) ? random_below(4) : 0;
    ar_done = 0;
    r_done = 0;
    dropped = 0;
    data = 'x;
    response = 2'bxx;
    guard = 0;
    @(cfg_drive);
    epoch = cfg_reset_epoch;
    while (!r_done && !dropped) begin
      csr_araddr = address;
      csr_arvalid = !ar_done && ar_delay == 0;
      csr_rready = ar_done && r_delay == 0;
      if (ar_delay > 0)
        ar_delay--;
      if (ar_done && r_delay > 0)
        r_delay--;
      @(cfg_sample);
      if (cfg_reset_epoch != epoch || !cfg_rst_n) begin
        if (through_reset) begin
          epoch = cfg_reset_epoch;
          ar_done = 0;
          guard = 0;
        end else
          dropped = 1;
      end else begin
        if (csr_arvalid && csr_arready)
          ar_done = 1;
        else if (csr_rvalid && csr_rready) begin
          r_done = 1;
          data = csr_rdata;
          response = csr_rresp;
        end
      end
      @(cfg_drive);
      guard++;
      if (guard > 100)
        fail($sformatf("CSR read of %h got no data", address));
    end
    csr_arvalid = 0;
    csr_rready = 0;
    csr_busy = 0;
  endtask

  function automatic logic [31:0] register_mask(logic [7:0] address);
    case (address[7:2])
      6'h02: return 32'h7FF;
      6'h03, 6'h04, 6'h05, 6'h06: return 32'hFFFF_FFFF;
      default: return 0;
    endcase
  endfunction

  function automatic void shadow_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe);
    int word;
    word = int'(address[7:2]);
    if (register_mask(address) == 0)
      return;
    for (int i = 0; i < 4; i++)
      if (strobe[i])
        shadow[word][8 * i +: 8] = data[8 * i +: 8];
    shadow[word] &= register_mask(address);
  endfunction

  function automatic void shadow_reset();
    for (int i = 0; i < 11; i++)
      shadow[i] = 0;
    shadow[2] = 32'h400;
    shadow[4] = 32'hFFFF_FFFF;
    shadow[6] = 32'hFFFF_FFFF;
  endfunction

  task automatic csr_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    bit dropped;
    csr_write_raw(address, data, strobe, response, dropped);
    if (dropped || response != OKAY)
      fail($sformatf("write of %h to %h: response %b, dropped %0d", data, address, response, dropped));
  endtask

  task automatic csr_read(input logic [7:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit dropped;
    csr_read_raw(address, data, response, dropped);
    if (dropped || response != OKAY)
      fail($sformatf("read of %h: response %b, dropped %0d", address, response, dropped));
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] value, string what);
    logic [31:0] data;
    csr_read(address, data);
    if (data !== value)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, value));
  endtask

  // CSR MONITOR
  int  monitor_writes;       // write addresses accepted and not answered
  int  monitor_data;         // write data accepted and not answered
  bit  monitor_read_open;
  bit  monitor_read_due;
  bit  monitor_previous_b;
  bit  monitor_previous_r;
  logic [1:0] monitor_bresp;
  logic [31:0] monitor_rdata;
  logic [1:0] monitor_rresp;
  int  monitor_epoch;

  always @(cfg_sample) begin
    if (monitor_epoch != cfg_reset_epoch || !cfg_rst_n) begin
      monitor_writes = 0;
      monitor_data = 0;
      monitor_read_open = 0;
      monitor_read_due = 0;
      monitor_previous_b = 0;
      monitor_previous_r = 0;
      monitor_epoch = cfg_reset_epoch;
    end else begin
      if (monitor_previous_b && (!csr_bvalid || csr_bresp != monitor_bresp))
        fail("csr_bvalid or csr_bresp changed before csr_bready");
      if (monitor_previous_r && (!csr_rvalid || csr_rdata != monitor_rdata || csr_rresp != monitor_rresp))
        fail("csr_rvalid, csr_rdata or csr_rresp changed before csr_rready");
      if (csr_bvalid && (monitor_writes == 0 || monitor_data == 0))
        fail("csr_bvalid with no complete write");
      if (monitor_read_due && !csr_rvalid)
        fail("read data did not follow in the cycle after the address");
      if (csr_rvalid && !monitor_read_open)
        fail("csr_rvalid with no read");
      monitor_read_due = 0;
      if (csr_awvalid && csr_awready)
        monitor_writes++;
      if (csr_wvalid && csr_wready)
        monitor_data++;
      if (monitor_writes > 1 || monitor_data > 1)
        fail("the slave accepted a second write before answering the first");
      if (csr_bvalid && csr_bready) begin
        monitor_writes--;
        monitor_data--;
      end
      if (csr_rvalid && csr_rready)
        monitor_read_open = 0;
      if (csr_arvalid && csr_arready) begin
        if (monitor_read_open)
          fail("the slave accepted a second read before returning the first");
        monitor_read_open = 1;
        monitor_read_due = 1;
      end
      monitor_previous_b = csr_bvalid && !csr_bready;
      monitor_previous_r = csr_rvalid && !csr_rready;
      monitor_bresp = csr_bresp;
      monitor_rdata = csr_rdata;
      monitor_rresp = csr_rresp;
    end
  end

  // QUERY STEPS
  task automatic configure(int n, logic [31:0] a_lo, logic [31:0] a_hi, logic [31:0] b_lo, logic [31:0] b_hi);
    csr_write(TOP_N, n);
    csr_write(A_LO, a_lo);
    csr_write(A_HI, a_hi);
    csr_write(B_LO, b_lo);
    csr_write(B_HI, b_hi);
  endtask

  // Scoring starts before the write, since the row source may present the packet in CLEAR.
  task automatic start_query();
    query_begin(int'(shadow[2]), shadow[3], shadow[4], shadow[5], shadow[6]);
    csr_write(CONTROL, START);
  endtask

  task automatic read_status(output logic [31:0] status);
    csr_read(STATUS, status);
  endtask

  task automatic wait_state(int state, int most_cycles, string what);
    logic [31:0] status;
    longint deadline;
    deadline = cycle + most_cycles;
    forever begin
      read_status(status);
      if (int'(status[2:0]) == state)
        return;
      if (cycle > deadline)
        fail($sformatf("%s: STATE is %0d after %0d cycles, expected %0d", what, status[2:0], most_cycles, state));
      core_wait(6);
    end
  endtask

  // Waits for DONE and checks the stream and the counters against the scoreboard.
  task automatic finish_query(string what, logic [31:0] flags = 0, bit exact_inserts = 0);
    logic [31:0] value;
    wait_state(DONE, 400 + 8 * int'(query_beats) + 8 * source_queue.size() * (1 + source_gap_most) + 6 * query_n
               + 64 * sink_stall_most, what);
    if (source_queue.size() != 0)
      fail($sformatf("%s: DONE with %0d beats of the packet not accepted", what, source_queue.size()));
    if (received.size() != kept_count)
      fail($sformatf("%s: %0d results sent, expected %0d", what, received.size(), kept_count));
    if (kept_count > 0 && !results_closed)
      fail($sformatf("%s: the last result had no results_tlast", what));
    expect_register(STATUS, DONE | flags, what);
    expect_register(ROWS_LO, query_rows[31:0], what);
    expect_register(ROWS_HI, 32'(query_rows[47:32]), what);
    expect_register(RESULTS, kept_count, what);
    csr_read(INSERTS, value);
    value -= query_first_insert;
    if (exact_inserts ? value != query_least : value < query_least || value > query_passing)
      fail($sformatf("%s: INSERTS is %0d, expected %0d to %0d", what, value, query_least, exact_inserts ? query_least : query_passing));
    idle_known = 1;
  endtask

  // RANDOM PACKETS
  function automatic void queue_random_packet(int beats, int present_percent, int key_bits, int gap = -1);
    for (int number = 0; number < beats; number++) begin
      beat_t beat;
      beat = empty_beat();
      for (int lane = 0; lane < 4; lane++) begin
        logic [63:0] key;
        key = random64();
        if (key_bits < 64)
          key &= (64'b1 << key_bits) - 1;
        set_tuple(beat, lane, tuple_word(key, 32'(random64()), 32'(random64())), chance(present_percent));
      end
      beat.last = number == beats - 1;
      beat.gap = gap;
      source_queue.push_back(beat);
    end
  endfunction

  task automatic random_query(string what, int n, int beats);
    logic [31:0] a_lo;
    logic [31:0] b_lo;
    a_lo = 32'(random64());
    b_lo = 32'(random64());
    configure(n, chance(30) ? 0 : a_lo >> 2, chance(30) ? 32'hFFFF_FFFF : a_lo >> 2 | 32'hC000_0000,
              chance(50) ? 0 : b_lo >> 1, 32'hFFFF_FFFF);
    start_query();
    queue_random_packet(beats, 20 + random_below(81), chance(30) ? 4 + random_below(8) : 64);
    finish_query(what);
  endtask

  // DIRECTED CASES
  // A case file is a list of 132-bit records written by scripts/gen_cases.py; the top four bits give the kind.
  logic [131:0] case_memory [16384];
  int case_gap;
  int case_beats;
  longint case_rows;
  longint case_inserts_least;
  longint case_inserts_most;
  logic [47:0] case_first_row;
  logic [31:0] case_first_insert;
  bit case_preloaded;
  logic [127:0] case_results [$];

  task automatic load_case(string name);
    int index;
    int tuples;
    beat_t beat;
    for (int i = 0; i < 16384; i++)
      case_memory[i] = {4'hF, 128'b0};
    $readmemh({"tests/cases/", name, ".hex"}, case_memory);
    case_results.delete();
    case_preloaded = 0;
    case_first_row = 0;
    case_first_insert = 0;
    tuples = 0;
    index = 0;
    beat = empty_beat();
    while (case_memory[index][131:128] != 4'hF) begin
      logic [127:0] payload;
      payload = case_memory[index][127:0];
      case (case_memory[index][131:128])
        4'h0: configure(int'(shadow[2]), payload[127:96], payload[95:64], payload[63:32], payload[31:0]);
        4'h1: begin
          csr_write(TOP_N, payload[127:96]);
          case_beats = int'(payload[95:64]);
          case_gap = int'(payload[63:32]);
        end
        4'h2, 4'h3: begin
          set_tuple(beat, tuples % 4, payload, case_memory[index][131:128] == 4'h2);
          tuples++;
          if (tuples % 4 == 0) begin
            beat.last = tuples / 4 == case_beats;
            beat.gap = case_gap > 0 ? case_gap : -1;
            source_queue.push_back(beat);
            beat = empty_beat();
          end
        end
        4'h4: case_results.push_back(payload);
        4'h5: begin
          case_rows = longint'(payload[127:64]);
          case_inserts_least = longint'(payload[63:32]);
          case_inserts_most = longint'(payload[31:0]);
        end
        4'h6: begin
          case_preloaded = 1;
          case_first_row = payload[111:64];
          case_first_insert = payload[31:0];
        end
        default: fail($sformatf("case %s: unknown record %h", name, case_memory[index]));
      endcase
      index++;
    end
    if (tuples != 4 * case_beats || tuples == 0)
      fail($sformatf("case %s: %0d tuples for %0d beats", name, tuples, case_beats));
  endtask

  // The packet is queued before START, so beats wait on rows_tready through CLEAR. A case with
  // preloaded counters holds its packet back until the counters are set in SCAN.
  task automatic play_case(string name, bit quiet = 0);
    logic [31:0] value;
    beat_t held [$];
    source_reset();
    query_live = 0;
    load_case(name);
    if (case_preloaded) begin
      held = source_queue;
      source_queue.delete();
    end
    start_query();
    if (case_preloaded) begin
      wait_state(SCAN, 2000, {"case ", name, " before the preload"});
      preload_counters(case_first_row, case_first_insert);
      query_rows = longint'(case_first_row);
      query_first_insert = case_first_insert;
      source_queue = held;
    end
    finish_query({"case ", name});
    if (received.size() != case_results.size())
      fail($sformatf("case %s: %0d results, the model expects %0d", name, received.size(), case_results.size()));
    foreach (case_results[i])
      if (received[i] != case_results[i])
        fail($sformatf("case %s: result %0d is %h, the model expects %h", name, i, received[i], case_results[i]));
    if (48'(query_rows) != 48'(case_rows))
      fail($sformatf("case %s: ROWS %0d scored, the model counts %0d", name, 48'(query_rows), case_rows));
    csr_read(INSERTS, value);
    if (32'(value - case_inserts_least) > 32'(case_inserts_most - case_inserts_least))
      fail($sformatf("case %s: INSERTS is %0d, the model expects %0d to %0d", name, value, case_inserts_least, case_inserts_most));
    if (!quiet)
      note($sformatf("case %s: %0d results, INSERTS %0d, as the model expects", name, received.size(), value));
  endtask

  // COUNTER PRELOAD
  // ROWS and INSERTS are deposited inside the design, which only our own RTL build does
  // (tb/unit/preload.mk defines PRELOAD). signoff forbids its bench to reach inside dut, and its
  // netlists and mutants have no RTL names, so no signoff run plays a preloaded case. The deposit
  // is made in SCAN before the first beat, while neither counter moves.
`ifdef PRELOAD
`ifndef PRELOAD_ROWS
`define PRELOAD_ROWS dut.ingest.rows_count
`endif
`ifndef PRELOAD_INSERTS
`define PRELOAD_INSERTS dut.control.inserts_count
`endif
  task automatic preload_counters(logic [47:0] rows, logic [31:0] inserts);
    @(core_drive);
    if (`PRELOAD_ROWS != 0 || `PRELOAD_INSERTS != 0)
      fail("ROWS or INSERTS not 0 in SCAN before the first beat");
    `PRELOAD_ROWS = rows;
    `PRELOAD_INSERTS = inserts;
  endtask
`else
  task automatic preload_counters(logic [47:0] rows, logic [31:0] inserts);
    fail("a preloaded case needs the bench built with PRELOAD");
  endtask
`endif

  // POWER-ON
  task automatic power_on();
    rows_tvalid = 0;
    rows_tdata = 0;
    rows_tkeep = 0;
    rows_tlast = 0;
    results_tready = 0;
    csr_awvalid = 0;
    csr_awaddr = 0;
    csr_wvalid = 0;
    csr_wdata = 0;
    csr_wstrb = 0;
    csr_bready = 0;
    csr_arvalid = 0;
    csr_araddr = 0;
    csr_rready = 0;
    scan_en = 0;
    scan_in = 0;
    core_rst_n = 1;
    cfg_rst_n = 1;
    #(3000);
    core_rst_n = 0;
    cfg_rst_n = 0;
    reset_checks = 1;
    shadow_reset();

    // Both resets at their shortest once the clocks run, so that runs from a random start
    // (gate-level runs and +verilator+rand+reset+2) show that this length clears any state.
    #(edge_ps(0) - 200 - $time);
    #(cfg_min_ps());
    while (edge_distance_ps() < 3)
      #1;
    core_rst_n = 1;
    cfg_rst_n = 1;
    core_wait(12);
  endtask

  // TEST HELPERS
  task automatic wait_received(int count, int most_cycles, string what);
    longint deadline;
    deadline = cycle + most_cycles;
    while (received.size() < count) begin
      if (cycle > deadline)
        fail($sformatf("%s: %0d results after %0d cycles, expected %0d", what, received.size(), most_cycles, count));
      core_wait(1);
    end
  endtask

  task automatic wait_source_empty(int most_cycles, string what);
    longint deadline;
    deadline = cycle + most_cycles;
    while (source_queue.size() != 0 || rows_tvalid) begin
      if (cycle > deadline)
        fail($sformatf("%s: %0d beats still waiting after %0d cycles", what, source_queue.size(), most_cycles));
      core_wait(1);
    end
  endtask

  task automatic wait_core_ready(string what);
    logic [31:0] status;
    longint deadline;
    deadline = cycle + 200;
    forever begin
      read_status(status);
      if (!status[4])
        return;
      if (status != CORE_RESET)
        fail($sformatf("%s: STATUS %h in core reset, expected %h", what, status, CORE_RESET));
      if (cycle > deadline)
        fail($sformatf("%s: STATUS.CORE_RESET still set 200 cycles after the reset", what));
    end
  endtask

  task automatic check_registers_kept(string what);
    for (int word = 2; word <= 6; word++)
      expect_register(8'(4 * word), shadow[word], what);
  endtask

  task automatic check_core_cleared(string what);
    expect_register(STATUS, IDLE, what);
    expect_register(ROWS_LO, 0, what);
    expect_register(ROWS_HI, 0, what);
    expect_register(INSERTS, 0, what);
    expect_register(RESULTS, 0, what);
    idle_known = 1;
  endtask

  task automatic abort_write();
    query_abort = 1;
    csr_write(CONTROL, ABORT);
  endtask

  // The results of an aborted query: a closed prefix, counted by RESULTS, and STATE IDLE with ABORTED.
  // Where the end of the outcome is seen at a port, STATE must be IDLE eight cycles later; the read
  // starts four cycles after that to allow for its own sampling.
  task automatic check_aborted(string what, logic [31:0] flags = ABORTED, longint outcome_cycle = -1);
    if (outcome_cycle < 0)
      core_wait(40);
    else
      while (cycle < outcome_cycle + 12)
        core_wait(1);
    if (received.size() != 0 && !results_closed)
      fail($sformatf("%s: %0d results sent after ABORT without results_tlast", what, received.size()));
    expect_register(STATUS, IDLE | flags, what);
    expect_register(RESULTS, received.size(), what);
    query_live = 0;
    idle_known = 1;
  endtask

  task automatic pulse_reset_now(bit core, bit cfg, longint length_ps, bit drop_source);
    if (core) begin
      core_rst_n = 0;
      query_live = 0;
      if (drop_source)
        source_reset();
    end
    if (cfg) begin
      cfg_rst_n = 0;
      shadow_reset();
    end
    #(length_ps);
    while (edge_distance_ps() < 3)
      #1;
    core_rst_n = 1;
    cfg_rst_n = 1;
  endtask

  task automatic minimum_reset(bit core, bit cfg, bit drop_source = 1);
    @(core_sample);
    #(1 + random_offset_ps());
    pulse_reset_now(core, cfg, cfg ? cfg_min_ps() : core_min_ps(), drop_source);
  endtask

  function automatic beat_t lone_beat(logic [63:0] key, int lane, bit pass);
    beat_t beat;
    beat = empty_beat();
    set_tuple(beat, lane, tuple_word(key, pass ? 32'(random_below(32'h7FFF_FFFF)) : 32'h8000_0000 | 32'(random64()), 32'(random64())), 1);
    return beat;
  endfunction

  task automatic manual_beat(beat_t beat, string what);
    @(core_drive);
    rows_tdata = beat.data;
    rows_tkeep = beat.keep;
    rows_tlast = beat.last;
    rows_tvalid = 1;
    @(core_sample);
    if (!rows_tready)
      fail($sformatf("%s: rows_tready low in SCAN with empty lanes", what));
  endtask

  // BOUNDARY LATENCY
  // The lead beat is accepted at edge c and a probe of the same key at edge c + offset. The probe is
  // compared in the cycle after its acceptance, so it survives only while the lanes see the old root.
  // INSERTS tells whether it survived.
  task automatic boundary_trial(bit burst, int phase, int offset, logic [63:0] key, output bit survived);
    beat_t lead;
    beat_t probe;
    logic [31:0] inserts_before;
    logic [31:0] inserts_after;
    int lead_rows;
    lead_rows = burst ? 4 : 1;
    lead = empty_beat();
    if (burst)
      for (int lane = 0; lane < 4; lane++)
        set_tuple(lead, lane, tuple_word(key + 64'(lane), 1, 1), 1);
    else
      lead = lone_beat(key, random_below(4), 1);
    probe = lone_beat(key, random_below(4), 1);
    csr_read(INSERTS, inserts_before);
    core_wait(24);
    while ((cycle + 1) % 2 != phase)
      core_wait(1);
    manual_beat(lead, "lead beat");
    for (int step = 1; step < offset; step++) begin
      @(core_drive);
      rows_tvalid = 0;
    end
    manual_beat(probe, "probe beat");
    @(core_drive);
    rows_tvalid = 0;
    core_wait(40);
    csr_read(INSERTS, inserts_after);
    if (inserts_after - inserts_before != lead_rows && inserts_after - inserts_before != lead_rows + 1)
      fail($sformatf("boundary trial: INSERTS rose by %0d, expected %0d or %0d", inserts_after - inserts_before, lead_rows, lead_rows + 1));
    survived = inserts_after - inserts_before == lead_rows + 1;
  endtask

  task automatic boundary_sweep(bit burst, int most_offset, output int figure);
    logic [63:0] key;
    bit survived;
    int latest;
    configure(burst ? 4 : 1, 0, 32'h7FFF_FFFF, 0, 32'hFFFF_FFFF);
    source_reset();
    start_query();
    wait_state(SCAN, 600, "boundary sweep");
    source_manual = 1;
    rows_tvalid = 0;
    key = 64'h100;
    if (burst)
      for (int row = 0; row < 4; row++) begin
        manual_beat(lone_beat(64'(row + 1), row, 1), "heap fill");
        @(core_drive);
        rows_tvalid = 0;
        core_wait(30);
      end
    figure = 2;
    for (int phase = 0; phase < 2; phase++) begin
      latest = 0;
      for (int offset = 1; offset <= most_offset; offset++) begin
        boundary_trial(burst, phase, offset, key, survived);
        key += 16;
        if (survived)
          latest = offset;
      end
      if (latest == most_offset)
        fail($sformatf("boundary sweep: a probe %0d cycles behind still passed the lanes", most_offset));
      note($sformatf("%0d survivors in the lead beat, accepted on edges of parity %0d: probe passes up to offset %0d, boundary %0d cycles",
                     burst ? 4 : 1, phase, latest, latest + 2));
      if (latest + 2 > figure)
        figure = latest + 2;
    end
    manual_beat('{data: 0, keep: 0, last: 1, gap: 0, tag: 0}, "closing beat");
    @(core_drive);
    rows_tvalid = 0;
    source_manual = 0;
    finish_query($sformatf("boundary sweep with %0d survivors in a beat", burst ? 4 : 1));
  endtask

  // LONE SURVIVORS AT FULL RATE
  // Every fourth or fifth beat carries one survivor, alternating the slot phase, and rows_tvalid
  // never falls. With empty FIFOs the credit rule must keep rows_tready high throughout.
  task automatic lone_survivor_stream(int beats);
    logic [63:0] key;
    int next;
    configure(64, 0, 32'h7FFF_FFFF, 0, 32'hFFFF_FFFF);
    source_reset();
    key = 64'h1000;
    next = 3;
    for (int number = 0; number < beats; number++) begin
      beat_t beat;
      beat = empty_beat();
      for (int lane = 0; lane < 4; lane++)
        set_tuple(beat, lane, tuple_word(key, 32'h8000_0000 | 32'(random64()), 0), 1);
      if (number == next) begin
        beat = lone_beat(key + 1, random_below(4), 1);
        for (int lane = 0; lane < 4; lane++)
          if (!beat.keep[16 * lane])
            set_tuple(beat, lane, tuple_word(key, 32'h8000_0000 | 32'(random64()), 0), 1);
        next += number % 2 == 0 ? 4 : 5;
      end
      key += 2;
      beat.gap = 0;
      beat.last = number == beats - 1;
      source_queue.push_back(beat);
    end
    tready_watch = 1;
    tready_drops = 0;
    tready_seen_first = 0;
    start_query();
    finish_query("lone survivors at full rate");
    tready_watch = 0;
    if (tready_drops != 0)
      fail($sformatf("lone survivors at full rate: rows_tready fell in %0d cycles", tready_drops));
    note($sformatf("lone survivors at full rate: %0d beats, rows_tready never fell", beats));
  endtask

  // WORKLOAD
  // Survival is set by column A against A_HI = 0x7FFFFFFF, and survivors take rising keys,
  // so every survivor beats the root.
  function automatic void queue_workload(int beats, int tag, int first_gap, longint unsigned threshold, ref logic [63:0] key);
    for (int number = 0; number < beats; number++) begin
      beat_t beat;
      beat = empty_beat();
      for (int lane = 0; lane < 4; lane++) begin
        bit pass;
        pass = (random64() >> 32) < threshold;
        set_tuple(beat, lane, tuple_word(key, pass ? 32'(random64()) >> 1 : 32'h8000_0000 | 32'(random64()), 32'(random64())), 1);
        key++;
      end
      beat.gap = number == 0 ? first_gap : 0;
      beat.tag = tag;
      source_queue.push_back(beat);
    end
  endfunction

  task automatic test_workload();
    int boundary;
    int burst_boundary;
    logic [63:0] key;
    beat_t closing;
    real sparse;
    real dense;
    source_gap_percent = 0;
    sink_ready_percent = 100;
    csr_random = 0;

    boundary_sweep(0, 14, boundary);
    boundary_sweep(1, 22, burst_boundary);
    lone_survivor_stream(600);

    // fill, one survivor per four cycles, then one per 2.2 cycles
    configure(1024, 0, 32'h7FFF_FFFF, 0, 32'hFFFF_FFFF);
    source_reset();
    key = 64'h1_0000_0000;
    queue_workload(256, 0, 0, 64'h1_0000_0000, key);
    queue_workload(20480, 1, 400, 64'h1000_0000, key);
    queue_workload(20480, 2, 400, 64'd488064931, key);
    closing = lone_beat(0, 0, 0);
    closing.last = 1;
    closing.gap = 0;
    source_queue.push_back(closing);
    start_query();
    drain_interval_most = 0;
    finish_query("workload", 0, 1);
    sparse = 64.0 * real'(window_accepted[1]) / (real'(window_cycles[1]) * period_ns);
    dense = 64.0 * real'(window_accepted[2]) / (real'(window_cycles[2]) * period_ns);
    note($sformatf("workload: %0d beats in %0d cycles at one survivor per four cycles, %0d in %0d at one per 2.2",
                   window_accepted[1], window_cycles[1], window_accepted[2], window_cycles[2]));
    note($sformatf("workload: %0d survivors, %0d results", query_passing, received.size()));
    $display("FIGURE ingest_gbps %0.3f", sparse);
    $display("FIGURE dense_ingest_gbps %0.3f", dense);
    $display("FIGURE boundary_cycles %0d", boundary > burst_boundary ? boundary : burst_boundary);
    $display("FIGURE lone_boundary_cycles %0d", boundary);
    $display("FIGURE drain_interval_cycles %0d", drain_interval_most);
  endtask

  // DIRECTED CASES
  task automatic test_cases();
    string names [$];
    names = '{"n1_random", "n1_spaced", "n1024_full", "n1024_partial", "empty_absent", "empty_filtered", "tkeep_mix",
              "equal_keys", "equal_keys_spaced", "range_edges", "single_beat", "key_extremes", "small_mix",
              "equal_keys_deep", "key_bit_steps"};
    foreach (names[i]) begin
      source_gap_percent = i % 3 == 0 ? 0 : 30;
      sink_ready_percent = i % 2 == 0 ? 100 : 60;
      play_case(names[i]);
    end
  endtask

  // PRELOADED COUNTERS
  // Locators near bits 23, 24, 32, 33 and 38 and across the wrap of ROWS, and INSERTS across its wrap.
  task automatic test_preload();
    string names [$];
    names = '{"preload_bit23", "preload_bit24", "preload_bit32", "preload_bit33", "preload_bit38", "preload_wrap",
              "preload_wrap_full"};
    foreach (names[i]) begin
      source_gap_percent = i % 3 == 0 ? 0 : 30;
      sink_ready_percent = i % 2 == 0 ? 100 : 60;
      play_case(names[i]);
    end
  endtask

  // BACK-PRESSURE AND GAPS
  task automatic test_stalls();
    logic [31:0] value;
    source_gap_percent = 50;
    source_gap_most = 24;
    sink_ready_percent = 50;
    sink_stall_percent = 4;
    sink_stall_most = 700;
    play_case("n1024_full");
    play_case("equal_keys");
    random_query("stalls, N = 1", 1, 80);
    random_query("stalls, N = 1,024", 1024, 400);
    for (int i = 0; i < 4; i++)
      random_query($sformatf("stalls, query %0d", i), 2 + random_below(300), 40 + random_below(160));

    // counters read while the streams stand still
    configure(48, 0, 32'hFFFF_FFFF, 0, 32'hFFFF_FFFF);
    source_reset();
    start_query();
    queue_random_packet(50, 70, 64);
    source_queue[$].last = 0;
    wait_source_empty(3000, "counters during SCAN");
    core_wait(40);
    expect_register(ROWS_LO, query_rows[31:0], "ROWS with the row source paused");
    csr_read(INSERTS, value);
    if (value < query_least || value > query_passing)
      fail($sformatf("INSERTS with the row source paused is %0d, expected %0d to %0d", value, query_least, query_passing));
    expect_register(STATUS, SCAN, "STATUS with the row source paused");
    queue_random_packet(30, 70, 64);
    wait_received(10, 20000, "counters during DRAIN");
    sink_hold = 1;
    core_wait(30);
    expect_register(RESULTS, received.size(), "RESULTS with the result sink stalled");
    expect_register(STATUS, DRAIN, "STATUS with the result sink stalled");
    core_wait(500);
    sink_hold = 0;
    finish_query("counters during a query");
  endtask

  // ABORT
  task automatic test_abort();
    logic [31:0] status;
    bit tlast_beat_out;
    beat_t last_beat;
    int held;
    longint rows_in_scan;
    source_gap_percent = 20;
    sink_ready_percent = 80;

    // IDLE: no effect, ABORTED stays clear
    abort_write();
    core_wait(20);
    expect_register(STATUS, IDLE, "ABORT in IDLE");
    play_case("small_mix", 1);

    // DONE: no effect
    abort_write();
    core_wait(20);
    expect_register(STATUS, DONE, "ABORT in DONE");
    expect_register(RESULTS, received.size(), "ABORT in DONE");
    play_case("small_mix", 1);

    // CLEAR: the packet is accepted and dropped
    configure(16, 0, 32'hFFFF_FFFF, 0, 32'hFFFF_FFFF);
    source_reset();
    start_query();
    abort_write();
    expect_register(STATUS, DISCARD | ABORTED, "ABORT in CLEAR, packet not yet sent");
    core_wait(4);
    if (!rows_tready)
      fail("rows_tready low in DISCARD");
    queue_random_packet(12, 80, 64);
    wait_source_empty(2000, "DISCARD after ABORT in CLEAR");
    // the interrupted clear runs to its end before IDLE
    check_aborted("ABORT in CLEAR", ABORTED, last_beat_cycle + 280);
    expect_register(ROWS_LO, 0, "ROWS after ABORT in CLEAR");
    play_case("small_mix", 1);

    // SCAN, then ABORT and START in DISCARD
    configure(16, 0, 32'hFFFF_FFFF, 0, 32'hFFFF_FFFF);
    source_reset();
    start_query();
    queue_random_packet(10, 80, 64);
    source_queue[$].last = 0;
    wait_source_empty(2000, "SCAN before ABORT");
    expect_register(STATUS, SCAN, "before ABORT in SCAN");
    rows_in_scan = query_rows;
    abort_write();
    expect_register(STATUS, DISCARD | ABORTED, "ABORT in SCAN");
    abort_write();
    expect_register(STATUS, DISCARD | ABORTED, "ABORT in DISCARD");
    csr_write(CONTROL, START);
    expect_register(STATUS, DISCARD | ABORTED | START_IGNORED, "START in DISCARD");
    queue_random_packet(10, 80, 64);
    wait_source_empty(2000, "DISCARD after ABORT in SCAN");
    check_aborted("ABORT in SCAN", ABORTED | START_IGNORED, last_beat_cycle);
    expect_register(ROWS_LO, rows_in_scan[31:0], "ROWS counts beats accepted in SCAN only");
    play_case("small_mix", 1);

    // START and ABORT in one write act as ABORT; either without csr_wstrb[0] does nothing
    csr_write(CONTROL, START | ABORT);
    core_wait(20);
    expect_register(STATUS, DONE, "START and ABORT in DONE");
    csr_write(CONTROL, START, 4'b1110);
    core_wait(20);
    expect_register(STATUS, DONE, "START without csr_wstrb[0]");
    configure(16, 0, 32'hFFFF_FFFF, 0, 32'hFFFF_FFFF);
    source_reset();
    start_query();
    queue_random_packet(6, 80, 64);
    source_queue[$].last = 0;
    wait_source_empty(2000, "SCAN before START and ABORT");
    csr_write(CONTROL, ABORT, 4'b0010);
    core_wait(20);
    expect_register(STATUS, SCAN, "ABORT without csr_wstrb[0]");
    rows_in_scan = query_rows;
    query_abort = 1;
    csr_write(CONTROL, START | ABORT);
    expect_register(STATUS, DISCARD | ABORTED, "START and ABORT in SCAN");
    queue_random_packet(4, 80, 64);
    wait_source_empty(2000, "DISCARD after START and ABORT");
    check_aborted("START and ABORT in SCAN", ABORTED, last_beat_cycle);
    expect_register(ROWS_LO, rows_in_scan[31:0], "ROWS after START and ABORT in SCAN");
    play_case("small_mix", 1);

    // the cycle of rows_tlast, FLUSH and DRAIN: the beat with rows_tlast is offered at offsets
    // around the ABORT write, and the next packet waits on the port behind it
    for (int offset = -4; offset <= 18; offset++) begin
      configure(8, 0, 32'hFFFF_FFFF, 0, 32'hFFFF_FFFF);
      source_reset();
      start_query();
      queue_random_packet(5, 100, 64);
      last_beat = source_queue[$];
      void'(source_queue.pop_back());
      wait_source_empty(2000, "packet before rows_tlast");
      source_manual = 1;
      tlast_beat_out = 0;
      fork
        abort_write();
        begin
          @(cfg_drive);
          core_wait(offset + 4);
          @(core_drive);
          rows_tdata = last_beat.data;
          rows_tkeep = last_beat.keep;
          rows_tlast = 1;
          rows_tvalid = 1;
          forever begin
            @(core_sample);
            if (rows_tready)
              break;
          end
          @(core_drive);
          rows_tvalid = 0;
          tlast_beat_out = 1;
        end
      join
      while (!tlast_beat_out)
        core_wait(1);
      source_manual = 0;
      core_wait(60);
      read_status(status);
      if (status == DONE) begin
        if (received.size() != kept_count)
          fail($sformatf("late ABORT: DONE after %0d of %0d results", received.size(), kept_count));
      end else
        check_aborted($sformatf("ABORT with rows_tlast at offset %0d", offset));
      play_case("small_mix", 1);
    end

    // FLUSH with a backlog in the FIFOs
    configure(1024, 0, 32'hFFFF_FFFF, 0, 32'hFFFF_FFFF);
    source_reset();
    source_gap_percent = 0;
    start_query();
    queue_random_packet(24, 100, 64);
    while (!query_scan_done)
      core_wait(1);
    read_status(status);
    abort_write();
    note($sformatf("ABORT after STATUS read %0d with a full backlog", status[2:0]));
    check_aborted("ABORT in FLUSH");
    source_gap_percent = 20;
    play_case("small_mix", 1);

    // DRAIN with a result held on the port: that result and exactly one more, with results_tlast
    configure(64, 0, 32'hFFFF_FFFF, 0, 32'hFFFF_FFFF);
    source_reset();
    start_query();
    queue_random_packet(40, 100, 64);
    wait_received(10, 20000, "DRAIN before ABORT");
    sink_hold = 1;
    core_wait(20);
    if (!results_tvalid || results_tlast)
      fail("DRAIN before ABORT: no open result held on the port");
    held = received.size();
    abort_write();
    core_wait(60);
    sink_hold = 0;
    core_wait(60);
    if (received.size() != held + 2)
      fail($sformatf("ABORT in DRAIN: %0d results after the held one, expected it and one more", received.size() - held));
    check_aborted("ABORT in DRAIN with a held result", ABORTED, last_result_cycle);
    play_case("small_mix", 1);

    // DRAIN while the first pops still return EMPTY: nothing is sent
    configure(1024, 0, 32'hFFFF_FFFF, 0, 32'hFFFF_FFFF);
    source_reset();
    start_query();
    queue_random_packet(5, 100, 64);
    wait_state(DRAIN, 2000, "DRAIN before ABORT");
    core_wait(200);
    abort_write();
    if (received.size() != 0)
      fail("ABORT in DRAIN before any result: results were sent");
    check_aborted("ABORT in DRAIN before any result");
    play_case("small_mix", 1);

    // The same in the first query after a core reset, when no result has been sent since the reset:
    // the packet is not open, so nothing is sent and the query ends at once with ABORTED
    minimum_reset(1, 0);
    wait_core_ready("core reset before ABORT in DRAIN");
    check_core_cleared("core reset before ABORT in DRAIN");
    configure(1024, 0, 32'hFFFF_FFFF, 0, 32'hFFFF_FFFF);
    start_query();
    queue_random_packet(5, 100, 64);
    wait_state(DRAIN, 2000, "DRAIN after a core reset before ABORT");
    core_wait(200);
    abort_write();
    if (received.size() != 0)
      fail("ABORT in DRAIN before any result after a core reset: results were sent");
    check_aborted("ABORT in DRAIN before any result after a core reset");
    core_wait(2000);
    if (received.size() != 0)
      fail($sformatf("ABORT in DRAIN before any result after a core reset: %0d results sent after the query ended", received.size()));
    play_case("small_mix", 1);

    // DRAIN while results flow under random back-pressure
    configure(200, 0, 32'hFFFF_FFFF, 0, 32'hFFFF_FFFF);
    source_reset();
    start_query();
    queue_random_packet(60, 100, 64);
    wait_received(20 + random_below(20), 20000, "DRAIN before ABORT");
    abort_write();
    for (int waited = 0; !results_closed; waited++) begin
      if (waited > 2000)
        fail("ABORT in DRAIN: the open result packet was not closed");
      core_wait(1);
    end
    check_aborted("ABORT in DRAIN", ABORTED, last_result_cycle);
    play_case("small_mix", 1);
  endtask

  // CONTROL AND REGISTERS
  task automatic test_control();
    logic [31:0] value;
    logic [31:0] expected;
    source_gap_percent = 20;
    sink_ready_percent = 80;

    // map, byte strobes, ignored address bits, read-only and unused offsets
    for (int word = 0; word < 64; word++)
      expect_register(8'(4 * word + random_below(4)), word < 11 ? shadow[word] : 0, "reset value");
    for (int access = 0; access < 120; access++) begin
      int word;
      word = 1 + random_below(access < 60 ? 11 : 63);
      csr_write(8'(4 * word + random_below(4)), 32'(random64()), 4'(random64()));
      word = random_below(12);
      expect_register(8'(4 * word + random_below(4)), word < 11 ? shadow[word] : 0, "register map");
    end

    // every byte strobe on every register that can be written
    for (int word = 2; word <= 6; word++)
      for (int strobe = 0; strobe < 16; strobe++) begin
        csr_write(8'(4 * word), 32'(random64()), 4'(strobe));
        expect_register(8'(4 * word), shadow[word], "byte strobes");
      end

    // BAD_N
    csr_write(TOP_N, 0);
    csr_write(CONTROL, START);
    expect_register(STATUS, IDLE | BAD_N, "START with TOP_N 0");
    csr_write(TOP_N, 1025);
    csr_write(CONTROL, START);
    expect_register(STATUS, IDLE | BAD_N, "START with TOP_N 1,025");
    csr_write(TOP_N, 32'hFFFF_FFFF);
    expect_register(TOP_N, 32'h7FF, "TOP_N keeps bits 10:0");
    csr_write(CONTROL, START);
    expect_register(STATUS, IDLE | BAD_N, "START with TOP_N 2,047");
    configure(1, 0, 32'hFFFF_FFFF, 0, 32'hFFFF_FFFF);
    csr_write(TOP_N, 32'h801);
    expect_register(TOP_N, 1, "TOP_N keeps bits 10:0");
    source_reset();
    start_query();
    expect_register(STATUS, CLEAR, "a taken START clears BAD_N");
    queue_random_packet(8, 90, 64);
    finish_query("N = 1 after BAD_N");
    csr_write(TOP_N, 0);
    csr_write(CONTROL, START);
    core_wait(10);
    expect_register(STATUS, DONE | BAD_N, "START with TOP_N 0 in DONE");
    expect_register(RESULTS, 1, "START with TOP_N 0 in DONE");
    expect_register(ROWS_LO, query_rows[31:0], "START with TOP_N 0 in DONE");

    // START while busy, in CLEAR, SCAN and DRAIN, one query each, and writes that take effect at the next START
    configure(16, 0, 32'hFFFF_FFFF, 0, 32'hFFFF_FFFF);
    source_reset();
    start_query();
    csr_write(CONTROL, START);
    expect_register(STATUS, CLEAR | START_IGNORED, "START in CLEAR");
    queue_random_packet(10, 80, 64);
    finish_query("START in CLEAR", START_IGNORED);
    configure(1024, 0, 32'hFFFF_FFFF, 0, 32'hFFFF_FFFF);
    start_query();
    expect_register(STATUS, CLEAR, "a taken START clears START_IGNORED");
    queue_random_packet(20, 80, 64);
    source_queue[$].last = 0;
    wait_source_empty(3000, "SCAN");
    csr_write(CONTROL, START);
    expect_register(STATUS, SCAN | START_IGNORED, "START in SCAN");
    configure(3, 32'h1000_0000, 32'h9000_0000, 32'h2000_0000, 32'hF000_0000);
    queue_random_packet(10, 80, 64);
    finish_query("START in SCAN", START_IGNORED);
    check_registers_kept("writes during a query");
    sink_hold = 1;
    start_query();
    expect_register(STATUS, CLEAR, "a taken START clears START_IGNORED");
    queue_random_packet(60, 90, 64);
    wait_state(DRAIN, 3000, "DRAIN with the result sink stalled");
    csr_write(CONTROL, START);
    expect_register(STATUS, DRAIN | START_IGNORED, "START in DRAIN");
    sink_hold = 0;
    finish_query("START in DRAIN, on the limits written during the previous query", START_IGNORED);

    // counters stay after the query ends
    core_wait(300);
    expect_register(ROWS_LO, query_rows[31:0], "ROWS after DONE");
    expect_register(RESULTS, kept_count, "RESULTS after DONE");
    csr_read(INSERTS, value);
    if (value < query_least || value > query_passing)
      fail("INSERTS after DONE out of range");

    // back-to-back queries from DONE
    for (int i = 0; i < 3; i++)
      random_query($sformatf("control, query %0d", i), 1 + random_below(40), 10 + random_below(40));
    csr_random = 0;
    random_query("control, plain handshakes", 16, 30);
  endtask

  // RESETS AT THE PORTS
  bit reset_done;

  function automatic string reset_name(int kind);
    case (kind)
      0: return "core";
      1: return "register";
      default: return "core and register";
    endcase
  endfunction

  task automatic background_reads();
    logic [31:0] data;
    logic [1:0] response;
    bit dropped;
    while (!reset_done) begin
      csr_read_raw(8'(4 * random_below(11)), data, response, dropped);
      core_wait(random_below(30));
    end
  endtask

  task automatic hold_result_on_port(string what);
    longint deadline;
    deadline = cycle + 20000;
    sink_hold = 1;
    while (!results_tvalid) begin
      if (cycle > deadline)
        fail($sformatf("%s: no result presented", what));
      core_wait(1);
    end
  endtask

  // CORE RESET RELEASE SEEN FROM THE REGISTER SIDE
  // The synchronizer releases at the second core_clk edge after the port rises and rst_n two
  // edges later, so rst_n is high from edge 4. core_in_reset takes it at the next cfg_clk edge.
  // A CONTROL write taken at edge 4 or earlier therefore gets SLVERR, and a STATUS read taken
  // at edge 6 or earlier shows CORE_RESET. The write is an ABORT, which has no effect in IDLE.
  task automatic release_probe(int edge_number, bit read);
    longint target;
    logic [1:0] response;
    logic [31:0] data;
    string what;
    what = $sformatf("%s taken at core edge %0d after the core reset", read ? "STATUS read" : "ABORT write", edge_number);
    csr_lock();

    // fall in a core cycle chosen so that the probed edge is a cfg_clk edge
    do
      @(core_sample);
    while ((cycle + longint'(edge_number)) % 2 != 0);
    target = cycle + 4 + longint'(edge_number);
    fork
      begin
        #(1 + random_offset_ps());
        pulse_reset_now(1, 0, core_min_ps(), 0);
      end
      begin
        do
          @(core_drive);
        while (cycle != target - 1);
        if (read) begin
          csr_araddr = STATUS;
          csr_arvalid = 1;
        end else begin
          csr_awaddr = CONTROL;
          csr_wdata = ABORT;
          csr_wstrb = 4'hF;
          csr_awvalid = 1;
          csr_wvalid = 1;
        end
        @(core_sample);
        if (core_edges_after_rise != edge_number - 1 || cycle % 2 != 0)
          fail($sformatf("%s: bench timing, %0d edges after the release", what, core_edges_after_rise));
        if (read ? !csr_arready : (!csr_awready || !csr_wready))
          fail($sformatf("%s: not accepted", what));
        @(core_drive);
        csr_arvalid = 0;
        csr_awvalid = 0;
        csr_wvalid = 0;
        csr_rready = read;
        csr_bready = !read;
        do
          @(cfg_sample);
        while (read ? !csr_rvalid : !csr_bvalid);
        response = read ? csr_rresp : csr_bresp;
        data = csr_rdata;
        @(cfg_drive);
        csr_rready = 0;
        csr_bready = 0;
      end
    join
    csr_busy = 0;

    if (read && (response != OKAY || data != (edge_number <= 6 ? CORE_RESET : 0)))
      fail($sformatf("%s: STATUS %h, expected %h", what, data, edge_number <= 6 ? CORE_RESET : 0));
    if (!read && response != (edge_number <= 4 ? SLVERR : OKAY))
      fail($sformatf("%s: response %b, expected %b", what, response, edge_number <= 4 ? SLVERR : OKAY));
  endtask

  task automatic test_reset_ports();
    logic [31:0] value;
    logic [1:0] response;
    bit dropped;
    beat_t beat;
    source_gap_percent = 20;
    sink_ready_percent = 80;

    // register reset alone with a finished query in the core
    random_query("before the register reset", 12, 30);
    configure(7, 32'h11, 32'h22, 32'h33, 32'h44);
    minimum_reset(0, 1);
    check_registers_kept("reset values after a register reset alone");
    expect_register(CONTROL, 0, "CONTROL after a register reset alone");
    expect_register(STATUS, DONE, "STATUS after a register reset alone");
    expect_register(ROWS_LO, query_rows[31:0], "ROWS after a register reset alone");
    expect_register(ROWS_HI, 0, "ROWS_HI after a register reset alone");
    expect_register(RESULTS, kept_count, "RESULTS after a register reset alone");
    csr_read(INSERTS, value);
    if (value < query_least || value > query_passing)
      fail("INSERTS changed by a register reset alone");
    for (int word = 11; word < 64; word++)
      expect_register(8'(4 * word), 0, "unused offset after a register reset alone");

    // register reset alone with the core idle after its own reset
    minimum_reset(1, 0);
    wait_core_ready("core reset before the register reset");
    configure(99, 1, 2, 3, 4);
    minimum_reset(0, 1);
    check_registers_kept("reset values after both resets");
    check_core_cleared("reset values after both resets");

    // SLVERR for CONTROL while the core is in reset, with flags set before it
    configure(16, 0, 32'hFFFF_FFFF, 0, 32'hFFFF_FFFF);
    source_reset();
    start_query();
    csr_write(CONTROL, START);
    queue_random_packet(6, 90, 64);
    finish_query("before the long core reset", START_IGNORED);
    @(core_sample);
    #(1 + random_offset_ps());
    core_rst_n = 0;
    query_live = 0;
    source_reset();
    core_wait(10);
    expect_register(STATUS, CORE_RESET, "STATUS in core reset");
    for (int i = 1; i < 4; i++) begin
      logic [31:0] data;
      data = 32'(i);
      csr_write_raw(CONTROL, data, 4'hF, response, dropped);
      if (dropped || response != SLVERR)
        fail($sformatf("CONTROL write of %h in core reset: response %b, expected SLVERR", data, response));
    end
    csr_write(CONTROL, 0);
    csr_write(CONTROL, START, 4'b1110);
    csr_write(TOP_N, 9);
    expect_register(TOP_N, 9, "TOP_N written in core reset");
    expect_register(ROWS_LO, 0, "ROWS in core reset");
    expect_register(INSERTS, 0, "INSERTS in core reset");
    expect_register(RESULTS, 0, "RESULTS in core reset");
    @(core_sample);
    #(1 + random_offset_ps());
    core_rst_n = 1;
    wait_core_ready("after the long core reset");
    core_wait(300);
    check_core_cleared("CONTROL writes refused in core reset");

    // ready and valid outputs fall with the port
    configure(16, 0, 32'hFFFF_FFFF, 0, 32'hFFFF_FFFF);
    source_reset();
    start_query();
    queue_random_packet(4, 90, 64);
    source_queue[$].last = 0;
    wait_source_empty(2000, "SCAN before the core reset");
    core_wait(4);
    if (!rows_tready)
      fail("rows_tready low in SCAN with empty lanes");
    minimum_reset(1, 0);
    wait_core_ready("core reset in SCAN");
    check_core_cleared("core reset in SCAN");
    configure(16, 0, 32'hFFFF_FFFF, 0, 32'hFFFF_FFFF);
    start_query();
    queue_random_packet(10, 90, 64);
    hold_result_on_port("DRAIN before the core reset");
    minimum_reset(1, 0);
    sink_hold = 0;
    wait_core_ready("core reset in DRAIN");
    check_core_cleared("core reset in DRAIN");
    for (int channel = 0; channel < 3; channel++) begin
      longint deadline;
      csr_lock();
      @(cfg_drive);
      csr_awaddr = TOP_N;
      csr_wdata = 5;
      csr_wstrb = 4'hF;
      csr_araddr = A_HI;
      csr_awvalid = channel == 1;
      csr_wvalid = channel == 1;
      csr_arvalid = channel == 2;
      deadline = cycle + 40;
      if (channel > 0)
        forever begin
          bit aw_taken;
          bit w_taken;
          bit ar_taken;
          @(cfg_sample);
          aw_taken = csr_awvalid && csr_awready;
          w_taken = csr_wvalid && csr_wready;
          ar_taken = csr_arvalid && csr_arready;
          if (channel == 1 ? csr_bvalid : csr_rvalid)
            break;
          if (cycle > deadline)
            fail("no CSR response to hold");
          @(cfg_drive);
          if (aw_taken)
            csr_awvalid = 0;
          if (w_taken)
            csr_wvalid = 0;
          if (ar_taken)
            csr_arvalid = 0;
        end
      core_wait(3);
      #(random_below(400));
      pulse_reset_now(0, 1, cfg_min_ps(), 0);
      csr_awvalid = 0;
      csr_wvalid = 0;
      csr_arvalid = 0;
      csr_busy = 0;
      cfg_wait(10);
      expect_register(TOP_N, 32'h400, "a write answered just before the register reset");
    end

    // a reset in the cycle before a handshake: nothing completes
    configure(16, 0, 32'hFFFF_FFFF, 0, 32'hFFFF_FFFF);
    source_reset();
    start_query();
    queue_random_packet(3, 90, 64);
    source_queue[$].last = 0;
    wait_source_empty(2000, "SCAN before the row handshake");
    core_wait(4);
    source_manual = 1;
    beat = lone_beat(5, 0, 1);
    @(core_drive);
    rows_tdata = beat.data;
    rows_tkeep = beat.keep;
    rows_tlast = 0;
    rows_tvalid = 1;
    #(100);
    pulse_reset_now(1, 0, core_min_ps(), 0);
    rows_tvalid = 0;
    source_manual = 0;
    wait_core_ready("core reset before a row handshake");
    check_core_cleared("core reset before a row handshake");

    configure(16, 0, 32'hFFFF_FFFF, 0, 32'hFFFF_FFFF);
    start_query();
    queue_random_packet(10, 90, 64);
    hold_result_on_port("DRAIN before the result handshake");
    @(core_drive);
    sink_hold = 0;
    sink_ready_percent = 100;
    #(100);
    pulse_reset_now(1, 0, core_min_ps(), 0);
    sink_ready_percent = 80;
    if (received.size() != 0)
      fail("a result completed in core reset");
    wait_core_ready("core reset before a result handshake");
    check_core_cleared("core reset before a result handshake");

    for (int channel = 0; channel < 2; channel++) begin
      csr_lock();
      @(cfg_drive);
      csr_awaddr = TOP_N;
      csr_wdata = 6;
      csr_wstrb = 4'hF;
      csr_araddr = TOP_N;
      csr_awvalid = channel == 0;
      csr_wvalid = channel == 0;
      csr_arvalid = channel == 1;
      #(100);
      pulse_reset_now(0, 1, cfg_min_ps(), 0);
      csr_awvalid = 0;
      csr_wvalid = 0;
      csr_arvalid = 0;
      csr_busy = 0;
      cfg_wait(10);
      expect_register(TOP_N, 32'h400, "a write offered in the cycle before the register reset");
    end

    // an access in the first cycles after the register reset ends, and one held through it
    for (int wait_cycles = 0; wait_cycles < 7; wait_cycles++) begin
      minimum_reset(0, 1);
      cfg_wait(wait_cycles);
      csr_write(TOP_N, 100 + wait_cycles);
      expect_register(TOP_N, 100 + wait_cycles, "a write just after the register reset");
      expect_register(A_HI, 32'hFFFF_FFFF, "a read just after the register reset");
    end

    // the same after both resets, with STATUS read first
    for (int wait_cycles = 0; wait_cycles < 7; wait_cycles++) begin
      minimum_reset(1, 1);
      cfg_wait(wait_cycles);
      read_status(value);
      if (value != IDLE && value != CORE_RESET)
        fail($sformatf("STATUS %h just after both resets, expected %h or %h", value, IDLE, CORE_RESET));
      csr_write(TOP_N, 200 + wait_cycles);
      expect_register(TOP_N, 200 + wait_cycles, "a write just after both resets");
      expect_register(B_HI, 32'hFFFF_FFFF, "a read just after both resets");
      wait_core_ready("both resets");
      check_core_cleared("both resets");
    end
    fork
      minimum_reset(0, 1);
      begin
        core_wait(2);
        csr_write_raw(TOP_N, 55, 4'hF, response, dropped, 1);
      end
    join
    if (dropped || response != OKAY)
      fail("a write held through the register reset did not complete");
    expect_register(TOP_N, 55, "a write held through the register reset");
    fork
      minimum_reset(0, 1);
      begin
        core_wait(2);
        csr_read_raw(TOP_N, value, response, dropped, 1);
      end
    join
    if (dropped || response != OKAY || value != 32'h400)
      fail($sformatf("a read held through the register reset returned %h", value));

    // a CONTROL write and a STATUS read at each cfg_clk edge around the core reset release
    for (int edge_number = 1; edge_number <= 8; edge_number++) begin
      release_probe(edge_number, 0);
      release_probe(edge_number, 1);
    end
    wait_core_ready("ABORT around the core reset release");
    check_core_cleared("ABORT around the core reset release");

    // a row beat waits through the core reset, and START follows its end at every delay
    for (int wait_cycles = 0; wait_cycles < 9; wait_cycles++) begin
      configure(16, 0, 32'hFFFF_FFFF, 0, 32'hFFFF_FFFF);
      source_reset();
      queue_random_packet(4, 100, 64);
      core_wait(3);
      minimum_reset(1, 0, 0);
      cfg_wait(wait_cycles);
      query_begin(int'(shadow[2]), shadow[3], shadow[4], shadow[5], shadow[6]);
      csr_write_raw(CONTROL, START, 4'hF, response, dropped);
      if (dropped)
        fail("START after the core reset was dropped");
      if (response == SLVERR) begin
        query_live = 0;
        core_wait(300);
        wait_core_ready("START refused after the core reset");
        expect_register(STATUS, IDLE, "START refused after the core reset");
        start_query();
      end else if (response != OKAY)
        fail("START after the core reset: bad response");
      finish_query($sformatf("START %0d cycles after the core reset", wait_cycles));
    end
  endtask

  task automatic test_reset_traffic();
    source_gap_percent = 20;
    sink_ready_percent = 80;

    // each reset alone and both, in SCAN and in DRAIN
    for (int kind = 0; kind < 3; kind++)
      for (int place = 0; place < 2; place++) begin
        bit core;
        bit cfg;
        string what;
        core = kind != 1;
        cfg = kind != 0;
        what = {reset_name(kind), " reset in SCAN"};
        if (place == 1)
          what = {reset_name(kind), " reset in DRAIN"};
        configure(place == 0 ? 20 : 200, 32'h1000_0000, 32'hF000_0000, 0, 32'hFFFF_0000);
        source_reset();
        start_query();
        queue_random_packet(60, 90, 64);
        if (place == 0)
          while (query_beats < 25)
            core_wait(1);
        else
          wait_received(30, 20000, what);
        minimum_reset(core, cfg);
        if (core) begin
          wait_core_ready(what);
          check_core_cleared(what);
          check_registers_kept(what);
          core_wait(100);
        end else begin
          finish_query(what);
          check_registers_kept(what);
        end
        random_query({"after ", what}, 1 + random_below(30), 20);
      end

    // the shortest resets from random states, with reads in flight
    for (int trial = 0; trial < 15; trial++) begin
      int kind;
      int delay;
      string what;
      kind = trial % 3;
      what = $sformatf("shortest %s reset, trial %0d", reset_name(kind), trial);
      configure(1 + random_below(64), 0, 32'hFFFF_FFFF, 0, 32'hFFFF_FFFF);
      source_reset();
      start_query();
      queue_random_packet(10 + random_below(60), 90, 64);
      delay = random_below(900);
      reset_done = 0;
      fork
        begin
          core_wait(delay);
          minimum_reset(kind != 1, kind != 0);
          reset_done = 1;
        end
        background_reads();
      join
      if (kind != 1) begin
        wait_core_ready(what);
        check_core_cleared(what);
        check_registers_kept(what);
      end else begin
        finish_query(what);
        check_registers_kept(what);
      end
      play_case("small_mix", 1);
    end
  endtask

  // RESETS DURING TRANSFERS BETWEEN THE CLOCKS
  // A START write crosses into the core and a STATUS read crosses out of it. The reset falls in
  // each core cycle of the transfer, so on both phases of cfg_clk.
  task automatic test_reset_crossing();
    logic [31:0] status;
    logic [31:0] data;
    logic [1:0] response;
    bit dropped;
    source_gap_percent = 0;
    sink_ready_percent = 100;
    csr_random = 0;
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < 16; offset++) begin
        bit core;
        bit cfg;
        string what;
        core = kind != 1;
        cfg = kind != 0;
        what = $sformatf("%s reset %0d cycles into a START write", reset_name(kind), offset);
        configure(16, 0, 32'hFFFF_FFFF, 0, 32'hFFFF_FFFF);
        source_reset();
        queue_random_packet(3, 100, 64);
        sink_hold = 1;
        query_begin(16, 0, 32'hFFFF_FFFF, 0, 32'hFFFF_FFFF);
        fork
          csr_write_raw(CONTROL, START, 4'hF, response, dropped);
          begin
            @(cfg_drive);
            core_wait(offset);
            #(20 + random_below(400));
            pulse_reset_now(core, cfg, cfg ? cfg_min_ps() : core_min_ps(), 1);
          end
        join
        core_wait(16);
        wait_core_ready(what);
        read_status(status);
        if (status[2:0] == IDLE || status[2:0] == DONE) begin
          if (!core && !dropped)
            fail($sformatf("%s: START answered %b but no query ran", what, response));
          if (query_beats != 0)
            fail($sformatf("%s: beats accepted with no query", what));
          if (cfg)
            configure(16, 0, 32'hFFFF_FFFF, 0, 32'hFFFF_FFFF);
          source_reset();
          start_query();
          queue_random_packet(3, 100, 64);
        end else if (core) begin
          if (cfg || dropped || response != OKAY)
            fail($sformatf("%s: a query ran after START was dropped or refused, STATUS %h", what, status));
          query_begin(int'(shadow[2]), shadow[3], shadow[4], shadow[5], shadow[6]);
          queue_random_packet(3, 100, 64);
        end
        sink_hold = 0;
        finish_query(what);
      end

    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < 16; offset++) begin
        bit core;
        bit cfg;
        string what;
        core = kind != 1;
        cfg = kind != 0;
        what = $sformatf("%s reset %0d cycles into a STATUS read", reset_name(kind), offset);
        configure(16, 0, 32'hFFFF_FFFF, 0, 32'hFFFF_FFFF);
        source_reset();
        start_query();
        queue_random_packet(3, 100, 64);
        source_queue[$].last = 0;
        wait_source_empty(2000, what);
        fork
          csr_read_raw(STATUS, data, response, dropped);
          begin
            @(cfg_drive);
            core_wait(offset);
            #(20 + random_below(400));
            pulse_reset_now(core, cfg, cfg ? cfg_min_ps() : core_min_ps(), 1);
          end
        join
        if (!dropped && response != OKAY)
          fail($sformatf("%s: response %b", what, response));
        if (!dropped && data != SCAN && !(core && (data == CORE_RESET || data == IDLE)))
          fail($sformatf("%s: STATUS read %h", what, data));
        core_wait(16);
        wait_core_ready(what);
        if (core) begin
          check_core_cleared(what);
          if (cfg)
            configure(16, 0, 32'hFFFF_FFFF, 0, 32'hFFFF_FFFF);
          start_query();
          queue_random_packet(2, 100, 64);
        end else
          queue_random_packet(1, 100, 64);
        finish_query(what);
      end

    // An ABORT crosses into the core in SCAN. After a core reset the state is IDLE with no flag,
    // since the reset clears an earlier pulse and a later one finds IDLE. After a register reset
    // alone the core saw the whole pulse or none, and an answered ABORT was taken.
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < 16; offset++) begin
        bit core;
        bit cfg;
        string what;
        core = kind != 1;
        cfg = kind != 0;
        what = $sformatf("%s reset %0d cycles into an ABORT write", reset_name(kind), offset);
        configure(16, 0, 32'hFFFF_FFFF, 0, 32'hFFFF_FFFF);
        source_reset();
        start_query();
        queue_random_packet(3, 100, 64);
        source_queue[$].last = 0;
        wait_source_empty(2000, what);
        query_abort = 1;
        fork
          csr_write_raw(CONTROL, ABORT, 4'hF, response, dropped);
          begin
            @(cfg_drive);
            core_wait(offset);
            #(20 + random_below(400));
            pulse_reset_now(core, cfg, cfg ? cfg_min_ps() : core_min_ps(), 1);
          end
        join
        core_wait(16);
        wait_core_ready(what);
        read_status(status);
        if (core) begin
          if (status != IDLE)
            fail($sformatf("%s: STATUS %h, expected %h", what, status, IDLE));
          check_core_cleared(what);
          if (cfg)
            configure(16, 0, 32'hFFFF_FFFF, 0, 32'hFFFF_FFFF);
          query_abort = 0;
          start_query();
          queue_random_packet(2, 100, 64);
          finish_query(what);
        end else if (status == (DISCARD | ABORTED)) begin
          queue_random_packet(1, 100, 64);
          wait_source_empty(2000, what);
          check_aborted(what, ABORTED, last_beat_cycle);
        end else begin
          if (status != SCAN || (!dropped && response == OKAY))
            fail($sformatf("%s: STATUS %h after ABORT answered %b, dropped %0d", what, status, response, dropped));
          query_abort = 0;
          queue_random_packet(1, 100, 64);
          finish_query(what);
        end
      end
  endtask

  // REGISTER RESET IN THE APPLY CYCLE
  // cfg_rst_n alone falls between edge E-1, which takes a CONTROL write, and edge E, which applies
  // it. The core samples the START and ABORT pulse registers on its own clock, so their inputs and
  // write_apply, which also enables the settings bank's clock gate, must hold until E. The probe
  // reads csr_regs inside the design, which only our own RTL build does (tb/unit/apply.mk).
`ifdef APPLY_PROBE
`ifndef APPLY_REGISTERS
`define APPLY_REGISTERS dut.registers
`endif
  logic       start_pulse_input;
  logic       abort_pulse_input;
  logic [3:0] apply_inputs;       // start and abort pulse inputs, write_apply, bank_enable
  logic [3:0] apply_reference;
  bit         apply_window;
  string      apply_what;

  assign start_pulse_input = !`APPLY_REGISTERS.rst_n ? 1'b0
                             : `APPLY_REGISTERS.write_apply & `APPLY_REGISTERS.control_write & !`APPLY_REGISTERS.core_in_reset
                               & `APPLY_REGISTERS.write_data[0] & !`APPLY_REGISTERS.write_data[1];
  assign abort_pulse_input = !`APPLY_REGISTERS.rst_n ? 1'b0
                             : `APPLY_REGISTERS.write_apply & `APPLY_REGISTERS.control_write & !`APPLY_REGISTERS.core_in_reset
                               & `APPLY_REGISTERS.write_data[1];
  assign apply_inputs = {start_pulse_input, abort_pulse_input, `APPLY_REGISTERS.write_apply, `APPLY_REGISTERS.bank_enable};

  always @(apply_inputs)
    if (apply_window && apply_inputs !== apply_reference)
      fail($sformatf("%s: pulse register inputs went from %b to %b between cfg_clk edges", apply_what, apply_reference,
                     apply_inputs));

  // Both channels are offered together and taken at E-1. The valids stay high until after E,
  // where the reset already holds the readies low, so cfg_rst_n is the only input that moves
  // in the apply cycle.
  task automatic apply_reset_write(logic [31:0] command, longint offset_ps, string what);
    logic [3:0] expected;
    csr_lock();
    @(cfg_drive);
    csr_awaddr = CONTROL;
    csr_wdata = command;
    csr_wstrb = 4'hF;
    csr_awvalid = 1;
    csr_wvalid = 1;
    @(cfg_sample);
    if (!csr_awready || !csr_wready)
      fail($sformatf("%s: not accepted", what));
    #(1 + offset_ps);
    expected = {command == START, command == ABORT, 2'b10};
    if (apply_inputs !== expected)
      fail($sformatf("%s: pulse register inputs %b in the apply cycle, expected %b", what, apply_inputs, expected));
    apply_reference = apply_inputs;
    apply_what = what;
    apply_window = 1;
    fork
      pulse_reset_now(0, 1, cfg_min_ps(), 0);
      begin
        @(cfg_sample);
        if (apply_inputs !== apply_reference)
          fail($sformatf("%s: pulse register inputs %b before E, %b at the fall", what, apply_inputs, apply_reference));
        apply_window = 0;
        @(cfg_drive);
        if ({`APPLY_REGISTERS.start_pulse, `APPLY_REGISTERS.abort_pulse} !== apply_reference[3:2])
          fail($sformatf("%s: START and ABORT pulses %b after E, inputs held at %b", what,
                         {`APPLY_REGISTERS.start_pulse, `APPLY_REGISTERS.abort_pulse}, apply_reference[3:2]));
        csr_awvalid = 0;
        csr_wvalid = 0;
      end
    join
    csr_busy = 0;
  endtask

  task automatic test_apply_reset();
    longint cfg_ps;
    longint offsets [$];
    logic [31:0] status;
    source_gap_percent = 0;
    sink_ready_percent = 100;
    csr_random = 0;
    apply_window = 0;
    cfg_ps = longint'(2.0 * period_ns * 1000.0);
    offsets = '{2, cfg_ps / 3, cfg_ps / 2 - 20, cfg_ps / 2 + 20, 2 * cfg_ps / 3, cfg_ps - 2};
    foreach (offsets[i]) begin
      string what;

      // START from IDLE or DONE
      what = $sformatf("START write, register reset %0d ps into the apply cycle", offsets[i]);
      configure(16, 0, 32'hFFFF_FFFF, 0, 32'hFFFF_FFFF);
      source_reset();
      query_begin(16, 0, 32'hFFFF_FFFF, 0, 32'hFFFF_FFFF);
      apply_reset_write(START, offsets[i], what);
      cfg_wait(10);
      read_status(status);
      if (status == CLEAR || status == SCAN) begin
        note($sformatf("%s: START taken", what));
        queue_random_packet(3, 100, 64);
        finish_query(what);
      end else if (status[2:0] == IDLE || status[2:0] == DONE) begin
        note($sformatf("%s: START not taken", what));
        query_live = 0;
        idle_known = 1;
      end else
        fail($sformatf("%s: STATUS %h", what, status));
      check_registers_kept(what);

      // ABORT in SCAN
      what = $sformatf("ABORT write, register reset %0d ps into the apply cycle", offsets[i]);
      configure(16, 0, 32'hFFFF_FFFF, 0, 32'hFFFF_FFFF);
      source_reset();
      start_query();
      queue_random_packet(3, 100, 64);
      source_queue[$].last = 0;
      wait_source_empty(2000, what);
      query_abort = 1;
      apply_reset_write(ABORT, offsets[i], what);
      cfg_wait(10);
      read_status(status);
      if (status == (DISCARD | ABORTED)) begin
        note($sformatf("%s: ABORT taken", what));
        queue_random_packet(1, 100, 64);
        wait_source_empty(2000, what);
        check_aborted(what, ABORTED, last_beat_cycle);
      end else if (status == SCAN) begin
        note($sformatf("%s: ABORT not taken", what));
        query_abort = 0;
        queue_random_packet(1, 100, 64);
        finish_query(what);
      end else
        fail($sformatf("%s: STATUS %h", what, status));
      check_registers_kept(what);
    end

    // back to a plain query
    minimum_reset(0, 1);
    check_registers_kept("after the register resets in the apply cycle");
    random_query("after the register resets in the apply cycle", 1 + random_below(40), 20);
  endtask
`else
  task automatic test_apply_reset();
    fail("the apply cycle probe needs the bench built with APPLY_PROBE");
  endtask
`endif

  // RANDOM QUERIES
  task automatic test_random();
    for (int query = 0; query < 16; query++) begin
      int n;
      int pick;
      source_gap_percent = random_below(60);
      source_gap_most = 1 + random_below(20);
      sink_ready_percent = 30 + random_below(71);
      sink_stall_percent = random_below(3);
      sink_stall_most = 1 + random_below(300);
      csr_random = chance(70);
      pick = random_below(5);
      n = pick == 0 ? 1 : pick == 1 ? 1024 : pick == 2 ? 2 + random_below(15) : 1 + random_below(1024);
      random_query($sformatf("random query %0d, N = %0d", query, n), n, 1 + random_below(pick == 1 ? 400 : 120));
    end
  endtask

  // NEAR TIES
  // Keys come from a few bases with at most one bit flipped, so the heap compares entries that
  // differ in a single key bit, and equal keys across locators above 2^14.
  function automatic void queue_near_ties(int beats, int bases);
    logic [63:0] base [4];
    for (int i = 0; i < 4; i++)
      base[i] = random64();
    for (int number = 0; number < beats; number++) begin
      beat_t beat;
      beat = empty_beat();
      for (int lane = 0; lane < 4; lane++) begin
        logic [63:0] key;
        key = base[random_below(bases)];
        if (chance(60))
          key ^= 64'b1 << random_below(64);
        set_tuple(beat, lane, tuple_word(key, 32'(random64()), 32'(random64())), chance(95));
      end
      beat.last = number == beats - 1;
      source_queue.push_back(beat);
    end
  endfunction

  // ONE KEY ACROSS LOCATOR 2^14
  // A few rows of the first beat and the rows from locator 16,384 on share one key, and rows
  // that fail column A fill the locators between. The heap then orders rows of one key whose
  // locators first differ in bit 14. The later rows fill the lanes unevenly, so the
  // fullest-first arbiter also inserts them out of locator order.
  function automatic void queue_filtered(int beats);
    for (int number = 0; number < beats; number++) begin
      beat_t beat;
      beat = empty_beat();
      for (int lane = 0; lane < 4; lane++)
        set_tuple(beat, lane, tuple_word(random64(), 32'h8000_0000 | 32'(random64()), 32'(random64())), 1);
      beat.gap = 0;
      source_queue.push_back(beat);
    end
  endfunction

  function automatic void queue_one_key(logic [63:0] key, int beats, int pass_percent);
    for (int number = 0; number < beats; number++) begin
      beat_t beat;
      beat = empty_beat();
      for (int lane = 0; lane < 4; lane++)
        set_tuple(beat, lane, tuple_word(key, chance(pass_percent) ? 32'(random_below(32'h7FFF_FFFF)) : 32'h8000_0000 | 32'(random64()),
                                         32'(random64())), 1);
      beat.last = number == beats - 1;
      beat.gap = 0;
      source_queue.push_back(beat);
    end
  endfunction

  task automatic test_ties();
    source_gap_percent = 5;
    sink_ready_percent = 90;
    csr_random = 0;
    configure(1024, 0, 32'hFFFF_FFFF, 0, 32'hFFFF_FFFF);
    source_reset();
    start_query();
    queue_near_ties(6000, 2);
    finish_query("near ties, N = 1,024");
    note($sformatf("near ties: %0d rows, %0d survivors kept", query_rows, kept_count));
    for (int n = 1; n <= 21; n += 4) begin
      configure(n, 0, 32'hFFFF_FFFF, 0, 32'hFFFF_FFFF);
      start_query();
      queue_near_ties(300, 1 + random_below(4));
      finish_query($sformatf("near ties, N = %0d", n));
    end

    // small heaps with fewer, as many and more survivors than N
    for (int n = 1; n <= 8; n++)
      for (int pick = 0; pick < 6; pick++) begin
        int survivors;
        survivors = pick == 0 ? 0 : pick == 1 ? 1 : pick == 2 ? n - 1 : pick == 3 ? n : pick == 4 ? n + 1 : 2 * n + 3;
        configure(n, 0, 32'h7FFF_FFFF, 0, 32'hFFFF_FFFF);
        start_query();
        for (int row = 0; row < survivors || row == 0; row += 4) begin
          beat_t beat;
          beat = empty_beat();
          for (int lane = 0; lane < 4; lane++)
            if (row + lane < survivors)
              set_tuple(beat, lane, tuple_word(64'(random_below(6)) << random_below(64), 32'(random_below(32'h7FFF_FFFF)), 0), 1);
            else
              set_tuple(beat, lane, tuple_word(random64(), 32'h8000_0000, 0), chance(50));
          beat.last = row + 4 >= survivors;
          source_queue.push_back(beat);
        end
        finish_query($sformatf("N = %0d with %0d survivors", n, survivors));
      end

    // one key below and from locator 16,384, with one to three rows below it
    for (int pick = 0; pick < 6; pick++) begin
      int n;
      int below;
      logic [63:0] key;
      beat_t first;
      n = pick == 5 ? 21 : 4 + pick;
      below = 1 + (pick + 1) % 3;
      key = random64();
      configure(n, 0, 32'h7FFF_FFFF, 0, 32'hFFFF_FFFF);
      start_query();
      first = empty_beat();
      for (int lane = 0; lane < 4; lane++)
        set_tuple(first, lane, tuple_word(key, lane < below ? 32'(random_below(32'h7FFF_FFFF)) : 32'h8000_0000 | 32'(random64()),
                                          32'(random64())), 1);
      first.gap = 0;
      source_queue.push_back(first);
      queue_filtered(4095);
      queue_one_key(key, 12, pick % 2 == 0 ? 90 : 50);
      finish_query($sformatf("one key across locator 16,384, N = %0d with %0d rows below it", n, below));
    end
  endtask

  // LANE CREDIT AT THE BUILD'S DEPTH
  // At depth 2 a lane has room for one row in flight, so rows_tready takes one beat at a time.
  task automatic test_depth();
`ifdef BENCH_FIFO_DEPTH
    note($sformatf("lane FIFO depth %0d", `BENCH_FIFO_DEPTH));
`endif
    source_gap_percent = 0;
    sink_ready_percent = 100;
    csr_random = 0;

    // four best of three full beats
    configure(4, 0, 32'hFFFF_FFFF, 0, 32'hFFFF_FFFF);
    source_reset();
    start_query();
    queue_random_packet(3, 100, 64, 0);
    finish_query("four best rows of three full beats");
    if (received.size() != 4)
      fail($sformatf("four best rows of three full beats: %0d results", received.size()));
    note($sformatf("four best rows of three full beats: %0d results as the scoreboard expects", received.size()));

    // every row kept, beats back to back
    configure(1024, 0, 32'hFFFF_FFFF, 0, 32'hFFFF_FFFF);
    start_query();
    queue_random_packet(48, 100, 64, 0);
    finish_query("every row of 48 full beats kept");
    configure(1024, 0, 32'hFFFF_FFFF, 0, 32'hFFFF_FFFF);
    start_query();
    queue_random_packet(24, 100, 3, 0);
    finish_query("every row of 24 full beats kept, eight keys");

    // random queries with gaps and back-pressure
    for (int query = 0; query < 8; query++) begin
      source_gap_percent = query % 2 == 0 ? 0 : 30;
      source_gap_most = 1 + random_below(8);
      sink_ready_percent = query % 3 == 0 ? 100 : 40 + random_below(61);
      csr_random = chance(50);
      random_query($sformatf("depth, query %0d", query), 1 + random_below(query % 4 == 0 ? 1024 : 40), 8 + random_below(100));
    end
  endtask

  // RUN SELECTION
  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "cases": test_cases();
      "preload": test_preload();
      "stalls": test_stalls();
      "abort": test_abort();
      "control": test_control();
      "reset_ports": test_reset_ports();
      "reset_traffic": test_reset_traffic();
      "reset_crossing": test_reset_crossing();
      "random": test_random();
      "ties": test_ties();
      "depth": test_depth();
      "apply_reset": test_apply_reset();
      default: fail($sformatf("no test named %s", test_name));
    endcase
  endtask

  // MAIN
  initial begin : main
    int seed_value;
    failed = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "cases";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.9375;
    if ($value$plusargs("seed=%d", seed_value))
      seed = longint'(seed_value);
    else begin
      seed = 1;
      foreach (test_name[i])
        seed = seed * 131 + longint'(test_name[i]);
    end
    random_state = seed | 1;
    source_manual = 0;
    source_gap_percent = 20;
    source_gap_most = 4;
    sink_ready_percent = 80;
    sink_stall_percent = 0;
    sink_stall_most = 0;
    sink_stall_left = 0;
    sink_hold = 0;
    csr_random = 1;
    csr_busy = 0;
    query_live = 0;
    idle_known = 0;
    query_scan_done = 0;
    drain_interval_most = 0;
    tready_watch = 0;
    tready_drops = 0;
    tready_seen_first = 0;
    core_reset_epoch = 0;
    cfg_reset_epoch = 0;
    core_edges_after_rise = 0;
    cfg_edges_after_rise = 0;
    reset_checks = 0;
    monitor_epoch = 0;
    monitor_writes = 0;
    monitor_data = 0;
    monitor_read_open = 0;
    monitor_read_due = 0;
    monitor_previous_b = 0;
    monitor_previous_r = 0;
    results_since_low = 0;
    source_loaded = 0;
    source_taken = 0;
    source_wait = 0;
    previous_valid = 0;
    previous_ready = 0;
    previous_epoch = 0;
    ready_held = 0;
    for (int i = 0; i < 3; i++) begin
      window_cycles[i] = 0;
      window_accepted[i] = 0;
    end
    watchdog_cycles = 400000;
    power_on();
    run_test();
    core_wait(20);
    $display("BENCH PASS");
    $finish;
  end

  initial begin : watchdog
    #(20000);
    while (cycle < watchdog_cycles)
      #(100000);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
  end
endmodule
