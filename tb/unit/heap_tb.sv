// Unit testbench of the heap pipeline against a multiset model and a sorted list of the best rows.
module heap_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [113:0] EMPTY   = '0;
  localparam logic [113:0] DRAINED = {2'd3, 112'd0};

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        op_valid = 1'b0;
  logic        op_pop = 1'b0;
  logic [63:0] op_key = '0;
  logic [47:0] op_locator = '0;
  logic        clear_start = 1'b0;
  logic [10:0] clear_limit = 11'd1;
  logic        slot;
  logic        busy;
  logic        clear_busy;
  logic [1:0]  root_class;
  logic [63:0] root_key;
  logic [47:0] root_locator;

  always #0.5 clk = ~clk;

  heap_pipeline dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .op_valid     (op_valid),
    .op_pop       (op_pop),
    .op_key       (op_key),
    .op_locator   (op_locator),
    .clear_start  (clear_start),
    .clear_limit  (clear_limit),
    .slot         (slot),
    .busy         (busy),
    .clear_busy   (clear_busy),
    .root_class   (root_class),
    .root_key     (root_key),
    .root_locator (root_locator)
  );

  // MODELS
  // The heap always holds exactly N entries: an insert replaces the smallest when it beats
  // it, a pop returns the smallest and puts a drained entry in its place.
  logic [113:0] held [1024];
  logic [113:0] best [$];
  int           size;
  int           errors;
  int           checks;
  int           accepted;
  int           rejected;
  int           pops;
  int           latest_op;
  int           cycle;
  logic [47:0]  next_locator;

  function automatic logic sorts_before(logic [113:0] a, logic [113:0] b);
    return {a[113:48], b[47:0]} < {b[113:48], a[47:0]};
  endfunction

  function automatic int smallest();
    int found = 0;
    for (int i = 1; i < size; i++)
      if (sorts_before(held[i], held[found]))
        found = i;
    return found;
  endfunction

  function automatic void keep_best(logic [113:0] row);
    int place = 0;
    if (best.size() == size) begin
      if (!sorts_before(best[0], row))
        return;
      best.delete(0);
    end
    while (place < best.size() && sorts_before(best[place], row))
      place++;
    best.insert(place, row);
  endfunction

  function automatic void fail(string what, logic [113:0] seen, logic [113:0] expected);
    errors++;
    if (errors <= 10)
      $display("ERROR cycle %0d: %s: seen %h expected %h", cycle, what, seen, expected);
  endfunction

  always @(posedge clk)
    cycle <= cycle + 1;

  // DRIVER
  // Inputs change on the falling edge, so the root seen there is the one an op in this
  // cycle runs against.
  task automatic next_cycle();
    @(negedge clk);
    op_valid = 1'b0;
    op_pop = 1'b0;
    clear_start = 1'b0;
  endtask

  task automatic check_root();
    logic [113:0] root;
    root = {root_class, root_key, root_locator};
    checks++;
    if (root !== held[smallest()])
      fail("root", root, held[smallest()]);
  endtask

  task automatic clear(int limit);
    int length = 0;
    clear_limit = 11'(limit);
    clear_start = 1'b1;
    next_cycle();
    while (clear_busy) begin
      length++;
      next_cycle();
    end
    if (length != 256)
      fail("clear length", 114'(length), 114'd256);
    size = limit;
    for (int i = 0; i < limit; i++)
      held[i] = EMPTY;
    best.delete();
  endtask

  // Presents one op in a slot, after the given number of empty slots.
  task automatic issue(bit pop, logic [113:0] row, int gap);
    int index;
    while (!slot)
      next_cycle();
    repeat (gap) begin
      next_cycle();
      next_cycle();
    end
    check_root();
    index = smallest();
    op_valid = 1'b1;
    op_pop = pop;
    op_key = row[111:48];
    op_locator = row[47:0];
    latest_op = cycle;
    if (pop) begin
      pops++;
      held[index] = DRAINED;
    end else if (sorts_before(held[index], row)) begin
      accepted++;
      held[index] = row;
    end else begin
      rejected++;
    end
    next_cycle();
  endtask

  task automatic wait_idle();
    while (busy)
      next_cycle();
    if (cycle - latest_op > 8)
      fail("busy too long", 114'(cycle - latest_op), 114'd8);
  endtask

  function automatic logic [113:0] random_row(int key_bits);
    logic [63:0] key;
    key = {$urandom, $urandom};
    if (key_bits < 64)
      key = key & ((64'd1 << key_bits) - 64'd1);
    next_locator = next_locator + 48'($urandom_range(1, 3));
    return {2'd1, key, next_locator * 48'h9e37_79b9_7f4b};
  endfunction

  // ROUNDS
  // Inserts only, then N pops whose order must be that of the sorted list.
  task automatic sorted_round(int limit, int rows, int key_bits, int issue_percent, bit clear_early);
    logic [113:0] row;
    logic [113:0] popped;
    int           empty_count;
    clear(limit);
    for (int r = 0; r < rows; r++) begin
      row = random_row(key_bits);
      keep_best(row);
      issue(1'b0, row, $urandom_range(0, 99) < issue_percent ? 0 : $urandom_range(1, 3));
    end
    empty_count = size - best.size();
    for (int p = 0; p < limit; p++) begin
      while (!slot)
        next_cycle();
      popped = {root_class, root_key, root_locator};
      if (p < empty_count) begin
        if (popped !== EMPTY)
          fail("pop, empty expected", popped, EMPTY);
      end else if (popped !== best[p - empty_count]) begin
        fail("pop order", popped, best[p - empty_count]);
      end
      issue(1'b1, DRAINED, 0);
    end
    while (!slot)
      next_cycle();
    if (root_class != 2'd3)
      fail("root after N pops", {root_class, root_key, root_locator}, DRAINED);
    if (!clear_early)
      wait_idle();
  endtask

  // Random mix of inserts and pops against the multiset model.
  task automatic mixed_round(int limit, int ops, int key_bits, int pop_percent, int issue_percent);
    clear(limit);
    for (int o = 0; o < ops; o++)
      issue($urandom_range(0, 99) < pop_percent, random_row(key_bits),
            $urandom_range(0, 99) < issue_percent ? 0 : $urandom_range(1, 3));
    for (int p = 0; p < limit; p++)
      issue(1'b1, DRAINED, 0);
    while (!slot)
      next_cycle();
    check_root();
    wait_idle();
  endtask

  // A clear that arrives while inserts are still in the pipeline, some cycles after the last.
  task automatic abort_round(int limit, int rows, int delay);
    clear(limit);
    for (int r = 0; r < rows; r++)
      issue(1'b0, random_row(64), 0);
    repeat (delay) next_cycle();
  endtask

  // COVERAGE
  int forwards [3:5];
  int deepest;
  int stopped;

  always @(posedge clk) begin
    if (dut.valid2 && dut.u_level3.take_held)
      forwards[3] <= forwards[3] + 1;
    if (dut.valid3 && dut.u_level4.take_held)
      forwards[4] <= forwards[4] + 1;
    if (dut.valid4 && dut.u_level5.take_held)
      forwards[5] <= forwards[5] + 1;
    if (dut.valid5)
      deepest <= deepest + 1;
    if (dut.clear_start && dut.busy)
      stopped <= stopped + 1;
  end

  // MAIN
  // A short run, for a four-state simulator, reaches every level with fewer rounds.
  int limits [] = '{1, 5, 21, 85, 341, 1024, 2, 3, 4, 6, 20, 22, 84, 86, 340, 342, 777, 1023, 9, 130};
  int seed;
  bit short_run;

  always @(negedge clk)
    if (rst_n && (^{slot, busy, clear_busy}) === 1'bx)
      fail("control output unknown", '0, '0);

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    $display("heap_tb seed %0d", seed);
    void'($urandom(seed));
    short_run = $test$plusargs("short");
    if (short_run)
      limits = '{5, 90, 400};
    next_locator = 48'd0;
    repeat (4) next_cycle();
    rst_n = 1'b1;
    next_cycle();
    if (slot !== 1'b1 || clear_busy !== 1'b0 || busy !== 1'b0)
      fail("state after reset", 114'({slot, clear_busy, busy}), 114'b100);

    // Fewer, as many and more rows than N, with duplicate keys and every slot used.
    foreach (limits[i]) begin
      sorted_round(limits[i], 2 * limits[i] + 3, 64, 60, 1'b0);
      if (!short_run) begin
        sorted_round(limits[i], limits[i] / 2, 4, 100, 1'b0);
        sorted_round(limits[i], 3 * limits[i] + 7, 3, 100, 1'b1);
      end
    end

    // Random N.
    repeat (short_run ? 0 : 6) begin
      int limit;
      limit = $urandom_range(1, 1024);
      sorted_round(limit, $urandom_range(0, 3 * limit), $urandom_range(1, 12), 90, 1'($urandom_range(0, 1)));
    end

    // Inserts and pops mixed, drained entries inside the first N.
    foreach (limits[i])
      mixed_round(limits[i], 3 * limits[i] + 20, 5, 25, 80);

    // A clear that stops ops in every stage, each followed by a checked round.
    for (int delay = 0; delay < (short_run ? 1 : 8); delay++) begin
      abort_round(1024, 200, delay);
      sorted_round(short_run ? 400 : 1024, short_run ? 600 : 1500, 64, 100, 1'b0);
    end

    $display("coverage: forwards used on levels 3 4 5: %0d %0d %0d, ops in stage 5: %0d, clears over busy pipeline: %0d",
             forwards[3], forwards[4], forwards[5], deepest, stopped);
    if (errors == 0)
      $display("PASS heap_tb: %0d root checks, %0d inserts kept, %0d rejected, %0d pops, %0d cycles",
               checks, accepted, rejected, pops, cycle);
    else
      $display("FAIL heap_tb: %0d errors", errors);
    $finish;
  end

endmodule
