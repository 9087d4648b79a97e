// Unit bench of ingest, lanes, lane FIFOs and the insert arbiter on a heap model.
module datapath_tb;

  parameter int FIFO_DEPTH = 6;

  localparam int MAX_ROWS = 1 << 17;
  localparam int HEAP_SIZE = 32;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         rst_async_n = 1'b0;

  // ROW SOURCE
  logic [511:0] rows_tdata = '0;
  logic [63:0]  rows_tkeep = '0;
  logic         rows_tlast = 1'b0;
  logic         rows_tvalid = 1'b0;
  logic         rows_tready;

  // QUERY CONTROL MODEL
  logic         query_start = 1'b0;
  logic         scan_active = 1'b0;
  logic         discard_active = 1'b0;
  logic         flush = 1'b0;
  logic         insert_enable = 1'b0;
  logic [31:0]  a_low = '0;
  logic [31:0]  a_high = '1;
  logic [31:0]  b_low = '0;
  logic [31:0]  b_high = '1;

  // HEAP MODEL
  logic         slot = 1'b0;
  logic [1:0]   root_class = 2'd0;
  logic [63:0]  root_key = '0;
  logic [47:0]  root_locator = '0;
  logic         heap_bypass = 1'b1;        // root held EMPTY, every row in range survives
  logic [113:0] heap [$];

  // DESIGN SIGNALS
  logic [15:0]  lane_count;
  logic [447:0] lane_head;
  logic [3:0]   lane_pop;
  logic [3:0]   tuple_valid;
  logic [511:0] tuple_data;
  logic [191:0] tuple_locator;
  logic         beat_valid;
  logic         last_accepted;
  logic [47:0]  rows_count;
  logic [3:0]   survive;
  logic [447:0] lane_entry;
  logic         op_valid;
  logic         op_pop;
  logic [63:0]  op_key;
  logic [47:0]  op_locator;
  logic         insert_issued;

  // SCOREBOARD
  logic [63:0]  key_of [MAX_ROWS];
  logic [1:0]   lane_of [MAX_ROWS];
  logic         passes [MAX_ROWS];
  logic         issued [MAX_ROWS];
  longint       last_issued [4];
  int           next_locator = 0;
  int           accepted_rows = 0;
  int           errors = 0;
  int           cycles = 0;
  int           accepted_beats = 0;
  int           ready_low_cycles = 0;
  int           inserts = 0;
  logic         expect_ready = 1'b0;
  int           lone_tuple = -1;           // when set, only this tuple passes

  always #5 clk = ~clk;

  // WATCHDOG
  // A depth below three never gives credit, so a stalled source ends the run.
  int stalled_cycles = 0;

  always @(posedge clk) begin
    if (rows_tvalid && !rows_tready) begin
      stalled_cycles++;
    end else begin
      stalled_cycles = 0;
    end
    if (stalled_cycles > 10000) begin
      $display("FAIL datapath_tb FIFO_DEPTH %0d, rows_tready stayed low", FIFO_DEPTH);
      $finish;
    end
  end

  // DESIGN UNDER TEST
  row_ingest #(.FIFO_DEPTH(FIFO_DEPTH)) ingest (
    .clk           (clk),
    .rst_n         (rst_n),
    .rst_async_n   (rst_async_n),
    .scan_en       (1'b0),
    .rows_tdata    (rows_tdata),
    .rows_tkeep    (rows_tkeep),
    .rows_tlast    (rows_tlast),
    .rows_tvalid   (rows_tvalid),
    .rows_tready   (rows_tready),
    .query_start   (query_start),
    .scan_active   (scan_active),
    .discard_active(discard_active),
    .flush         (flush),
    .lane_count    (lane_count),
    .beat_valid    (beat_valid),
    .last_accepted (last_accepted),
    .rows_count    (rows_count),
    .tuple_valid   (tuple_valid),
    .tuple_data    (tuple_data),
    .tuple_locator (tuple_locator)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : lane_slice
    predicate_lane predicate (
      .tuple_valid  (tuple_valid[lane]),
      .tuple_data   (tuple_data[128*lane +: 128]),
      .tuple_locator(tuple_locator[48*lane +: 48]),
      .a_low        (a_low),
      .a_high       (a_high),
      .b_low        (b_low),
      .b_high       (b_high),
      .root_class   (root_class),
      .root_key     (root_key),
      .survive      (survive[lane]),
      .entry        (lane_entry[112*lane +: 112])
    );

    lane_fifo #(.DEPTH(FIFO_DEPTH)) fifo (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (1'b0),
      .flush    (flush),
      .push     (survive[lane]),
      .push_data(lane_entry[112*lane +: 112]),
      .pop      (lane_pop[lane]),
      .head     (lane_head[112*lane +: 112]),
      .count    (lane_count[4*lane +: 4]),
      .empty    ()
    );
  end

  insert_arbiter arbiter (
    .clk          (clk),
    .rst_n        (rst_n),
    .slot         (slot),
    .insert_enable(insert_enable),
    .pop_request  (1'b0),
    .lane_count   (lane_count),
    .lane_head    (lane_head),
    .lane_pop     (lane_pop),
    .op_valid     (op_valid),
    .op_pop       (op_pop),
    .op_key       (op_key),
    .op_locator   (op_locator),
    .insert_issued(insert_issued)
  );

  // HEAP MODEL
  // Stage 0 of an insert replaces the root when the row beats it. The model
  // keeps the heap sorted and shows its minimum as the root from the next cycle.
  function automatic logic [113:0] sort_value(input logic [1:0] class_bits, input logic [63:0] key, input logic [47:0] locator);
    return {class_bits, key, ~locator};
  endfunction

  task automatic heap_reset();
    heap.delete();
    repeat (HEAP_SIZE) heap.push_back('0);
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      slot <= 1'b0;
    end else begin
      slot <= ~slot;
    end
    if (rst_n && op_valid && slot && !op_pop) begin
      logic [113:0] value;
      int position;
      value = sort_value(2'd1, op_key, op_locator);
      if (value > heap[0]) begin
        void'(heap.pop_front());
        position = 0;
        while (position < heap.size() && heap[position] < value) begin
          position++;
        end
        heap.insert(position, value);
      end
    end
    root_class <= heap_bypass ? 2'd0 : heap[0][113:112];
    root_key <= heap[0][111:48];
    root_locator <= ~heap[0][47:0];
  end

  // MONITORS
  always @(posedge clk) begin
    if (rst_n) begin
      cycles++;

      // ready register rule
      if (rows_tready !== expect_ready) begin
        $display("ERROR rows_tready %b, expected %b at cycle %0d", rows_tready, expect_ready, cycles);
        errors++;
      end
      expect_ready = scan_active || discard_active;
      for (int lane = 0; lane < 4; lane++) begin
        if (scan_active && lane_count[4*lane +: 4] + 3 > FIFO_DEPTH) begin
          expect_ready = 1'b0;
        end
      end
      if (rows_tvalid && rows_tready && rows_tlast) begin
        expect_ready = 1'b0;
      end
      if (scan_active && !rows_tready) begin
        ready_low_cycles++;
      end

      // FIFO room
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_count[4*lane +: 4] > FIFO_DEPTH) begin
          $display("ERROR lane %0d count %0d", lane, lane_count[4*lane +: 4]);
          errors++;
        end
        if (survive[lane] && lane_count[4*lane +: 4] == FIFO_DEPTH && !lane_pop[lane] && !flush) begin
          $display("ERROR lane %0d pushed while full, row lost", lane);
          errors++;
        end
      end

      // slot rule and issued rows
      if (op_valid && !slot) begin
        $display("ERROR op presented with slot low");
        errors++;
      end
      if (op_valid && slot && !op_pop) begin
        inserts++;
        if (op_locator >= 48'(next_locator)) begin
          $display("ERROR insert of unknown locator %0d", op_locator);
          errors++;
        end else if (issued[op_locator]) begin
          $display("ERROR locator %0d issued twice", op_locator);
          errors++;
        end else begin
          if (op_key !== key_of[op_locator]) begin
            $display("ERROR key of locator %0d", op_locator);
            errors++;
          end
          if (!passes[op_locator]) begin
            $display("ERROR locator %0d failed its range test", op_locator);
            errors++;
          end
          if (longint'(op_locator) <= last_issued[lane_of[op_locator]]) begin
            $display("ERROR lane %0d out of order at locator %0d", lane_of[op_locator], op_locator);
            errors++;
          end
          issued[op_locator] = 1'b1;
          last_issued[lane_of[op_locator]] = longint'(op_locator);
        end
      end
      if (insert_issued !== (op_valid && !op_pop)) begin
        $display("ERROR insert_issued");
        errors++;
      end

      // accepted rows
      if (rows_tvalid && rows_tready) begin
        accepted_beats++;
        if (scan_active) begin
          for (int tuple = 0; tuple < 4; tuple++) begin
            if (rows_tkeep[16*tuple]) begin
              accepted_rows++;
            end
          end
        end
      end
    end
  end

  // ROW SOURCE
  // Each beat is built with the locators it will get, which the source knows
  // because it holds a beat until it is taken.
  task automatic make_beat(input int keep_percent, input int pass_per_10000, input logic last);
    int locator;
    locator = next_locator;
    for (int tuple = 0; tuple < 4; tuple++) begin
      logic [63:0] key;
      logic [31:0] column_a;
      logic [31:0] column_b;
      logic        present;
      logic        pass;
      present = ($urandom_range(99) < keep_percent);
      pass = ($urandom_range(9999) < pass_per_10000);
      if (lone_tuple >= 0) begin
        pass = (tuple == lone_tuple);
      end
      key = {$urandom(), $urandom()};
      if ($urandom_range(9) == 0) begin
        key = 64'(locator % 7);
      end
      column_a = pass ? $urandom_range(32'h7fff, 32'h1000) : (($urandom_range(1) == 0) ? 32'h0fff : 32'h8000);
      column_b = pass ? $urandom_range(32'h7fff, 32'h1000) : $urandom();
      rows_tdata[128*tuple +: 128] = {column_b, column_a, key};
      rows_tkeep[16*tuple +: 16] = present ? 16'hffff : 16'h0;
      if (present) begin
        key_of[locator] = key;
        lane_of[locator] = 2'(tuple);
        passes[locator] = (column_a >= a_low && column_a <= a_high && column_b >= b_low && column_b <= b_high);
        locator++;
      end
    end
    rows_tlast = last;
  endtask

  task automatic advance_locator();
    for (int tuple = 0; tuple < 4; tuple++) begin
      if (rows_tkeep[16*tuple]) begin
        next_locator++;
      end
    end
  endtask

  // Sends one beat and returns after the falling edge that follows its
  // acceptance.
  task automatic send_beat(input int keep_percent, input int pass_per_10000, input int valid_percent, input logic last);
    make_beat(keep_percent, pass_per_10000, last);
    rows_tvalid = 1'b0;
    while ($urandom_range(99) >= valid_percent) begin
      @(negedge clk);
    end
    rows_tvalid = 1'b1;
    @(posedge clk);
    while (!rows_tready) begin
      @(posedge clk);
    end
    if (scan_active) begin
      advance_locator();
    end
    @(negedge clk);
    rows_tvalid = 1'b0;
    if (last) begin
      scan_active = 1'b0;
      discard_active = 1'b0;
    end
    rows_tlast = 1'b0;
  endtask

  // Sends a packet of beats. An ABORT can arrive after a given number of
  // accepted beats, which turns the rest into DISCARD.
  task automatic send_packet(input int beats, input int keep_percent, input int pass_per_10000, input int valid_percent, input int abort_after);
    for (int sent = 1; sent <= beats; sent++) begin
      send_beat(keep_percent, pass_per_10000, valid_percent, sent == beats);
      if (sent == abort_after && scan_active) begin
        scan_active = 1'b0;
        discard_active = 1'b1;
        insert_enable = 1'b0;
        flush = 1'b1;
        @(negedge clk);
        flush = 1'b0;
      end
    end
  endtask

  task automatic start_query(input logic bypass);
    for (int index = 0; index < MAX_ROWS; index++) begin
      issued[index] = 1'b0;
      passes[index] = 1'b0;
    end
    for (int lane = 0; lane < 4; lane++) begin
      last_issued[lane] = -1;
    end
    next_locator = 0;
    accepted_rows = 0;
    heap_bypass = bypass;
    heap_reset();
    query_start = 1'b1;
    flush = 1'b1;
    @(negedge clk);
    query_start = 1'b0;
    flush = 1'b0;
    repeat (3) @(negedge clk);
    scan_active = 1'b1;
    insert_enable = 1'b1;
  endtask

  task automatic finish_query(input string name, input logic expect_all);
    int missing;
    int survivors;
    logic [113:0] best [$];
    int timeout;
    timeout = 0;
    while ((beat_valid || lane_count != 0 || op_valid) && timeout < 1000) begin
      @(negedge clk);
      timeout++;
    end
    repeat (2) @(negedge clk);
    insert_enable = 1'b0;
    if (rows_count != 48'(accepted_rows)) begin
      $display("ERROR %s rows_count %0d, expected %0d", name, rows_count, accepted_rows);
      errors++;
    end
    missing = 0;
    survivors = 0;
    for (int locator = 0; locator < next_locator; locator++) begin
      if (passes[locator]) begin
        survivors++;
        best.push_back(sort_value(2'd1, key_of[locator], 48'(locator)));
        if (expect_all && !issued[locator]) begin
          missing++;
        end
      end
    end
    if (missing != 0) begin
      $display("ERROR %s %0d rows lost", name, missing);
      errors++;
    end
    if (!expect_all) begin
      best.rsort();
      for (int index = 0; index < HEAP_SIZE; index++) begin
        logic [113:0] wanted;
        wanted = (index < best.size()) ? best[index] : '0;
        if (heap[HEAP_SIZE - 1 - index] !== wanted) begin
          $display("ERROR %s heap entry %0d differs from the best rows", name, index);
          errors++;
          break;
        end
      end
    end
    $display("%s: %0d rows, %0d in range, %0d inserts", name, next_locator, survivors, inserts);
  endtask

  // TESTS
  initial begin
    int window_cycles;
    int window_beats;
    int window_low;
    int survivor_rate [2] = '{625, 1136};        // per 10,000 rows

    for (int index = 0; index < MAX_ROWS; index++) begin
      key_of[index] = '0;
      lane_of[index] = '0;
    end
    a_low = 32'h1000;
    a_high = 32'h7fff;
    b_low = 32'h1000;
    b_high = 32'h7fff;
    repeat (2) @(negedge clk);
    rst_async_n = 1'b1;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // every row survives, the source never pauses
    start_query(1'b1);
    window_cycles = cycles;
    window_beats = accepted_beats;
    send_packet(300, 100, 10000, 100, -1);
    $display("full survival: %0d beats in %0d cycles", accepted_beats - window_beats, cycles - window_cycles);
    finish_query("full survival", 1'b1);

    // random presence, filter and pauses against the heap model
    for (int round = 0; round < 4; round++) begin
      start_query(1'b0);
      send_packet(2000, 70, 5000, 80, -1);
      finish_query("random", 1'b0);
    end

    // ABORT in SCAN, then the rest of the packet is dropped
    start_query(1'b1);
    send_packet(200, 100, 10000, 100, 60);
    if (rows_count != 48'(accepted_rows)) begin
      $display("ERROR discard changed rows_count");
      errors++;
    end
    repeat (4) @(negedge clk);
    if (rows_tready || beat_valid || lane_count != 0) begin
      $display("ERROR state after discard");
      errors++;
    end
    $display("discard: %0d rows kept of 800 sent", accepted_rows);

    // sparse survivors, one per four and one per 2.2 cycles on average
    foreach (survivor_rate[index]) begin
      start_query(1'b1);
      send_beat(100, 0, 100, 1'b0);
      window_cycles = cycles;
      window_beats = accepted_beats;
      window_low = ready_low_cycles;
      send_packet(20000, 100, survivor_rate[index], 100, -1);
      $display("survivors %0d in 10000 rows: %0d beats in %0d cycles, accepted share %0.3f%%", survivor_rate[index], accepted_beats - window_beats, cycles - window_cycles, 100.0 * (accepted_beats - window_beats) / (cycles - window_cycles));
      finish_query("sparse", 1'b1);
    end

    // lone survivors on both slot phases, the ready must never drop
    start_query(1'b1);
    repeat (4) send_beat(100, 0, 100, 1'b0);
    window_low = ready_low_cycles;
    for (int gap = 0; gap < 40; gap++) begin
      lone_tuple = gap % 4;
      send_beat(100, 0, 100, 1'b0);
      lone_tuple = -1;
      repeat (5 + (gap / 4) % 2) send_beat(100, 0, 100, 1'b0);
    end
    send_beat(100, 0, 100, 1'b1);
    $display("lone survivors: ready low in %0d cycles", ready_low_cycles - window_low);
    if (FIFO_DEPTH >= 4 && ready_low_cycles != window_low) begin
      $display("ERROR ready dropped for a lone survivor");
      errors++;
    end
    finish_query("lone", 1'b1);

    if (errors == 0) begin
      $display("PASS datapath_tb FIFO_DEPTH %0d", FIFO_DEPTH);
    end else begin
      $display("FAIL datapath_tb FIFO_DEPTH %0d with %0d errors", FIFO_DEPTH, errors);
    end
    $finish;
  end

endmodule
