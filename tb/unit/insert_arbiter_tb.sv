// Unit bench of insert_arbiter: fullest first, round-robin ties, pops and slots.
module insert_arbiter_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         slot = 1'b0;
  logic         insert_enable = 1'b0;
  logic         pop_request = 1'b0;
  logic [15:0]  lane_count = '0;
  logic [447:0] lane_head = '0;
  logic [3:0]   lane_pop;
  logic         op_valid;
  logic         op_pop;
  logic [63:0]  op_key;
  logic [47:0]  op_locator;
  logic         insert_issued;

  logic [111:0] lane_model [4][$];
  int           errors = 0;
  int           serial = 0;
  int           last_served = 3;
  int           served [4] = '{0, 0, 0, 0};
  int           order_log [$];
  logic         expect_valid = 1'b0;
  logic         expect_pop = 1'b0;
  logic [111:0] expect_entry = '0;
  int           inserts_seen = 0;
  int           pops_seen = 0;

  always #5 clk = ~clk;

  insert_arbiter dut (
    .clk           (clk),
    .rst_n         (rst_n),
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

  // SLOT MODEL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= 1'b0;
    end else begin
      slot <= ~slot;
    end
  end

  task automatic push_lane(input int lane);
    lane_model[lane].push_back({16'(lane), 32'(serial), $urandom(), 32'(serial)});
    serial++;
  endtask

  task automatic drive_lanes();
    for (int lane = 0; lane < 4; lane++) begin
      lane_count[4*lane +: 4] = 4'(lane_model[lane].size());
      lane_head[112*lane +: 112] = (lane_model[lane].size() != 0) ? lane_model[lane][0] : '0;
    end
  endtask

  // REFERENCE CHOICE
  function automatic int expected_lane();
    int best;
    int best_count;
    best = -1;
    best_count = 0;
    for (int step = 1; step <= 4; step++) begin
      int lane;
      lane = (last_served + step) % 4;
      if (lane_model[lane].size() > best_count) begin
        best = lane;
        best_count = lane_model[lane].size();
      end
    end
    return best;
  endfunction

  // ONE CYCLE
  // Inputs are set after the falling edge, outputs checked before the rising
  // edge, and the lane model follows the pop strobes.
  task automatic cycle();
    int choice;
    drive_lanes();
    #1;
    if (op_valid !== expect_valid || (expect_valid && op_pop !== expect_pop)) begin
      $display("ERROR op_valid %b op_pop %b, expected %b %b", op_valid, op_pop, expect_valid, expect_pop);
      errors++;
    end
    if (op_valid && !slot) begin
      $display("ERROR op presented with slot low");
      errors++;
    end
    if (expect_valid && !expect_pop && {op_key, op_locator} !== expect_entry) begin
      $display("ERROR op entry %h, expected %h", {op_key, op_locator}, expect_entry);
      errors++;
    end
    if (insert_issued !== (expect_valid && !expect_pop)) begin
      $display("ERROR insert_issued %b", insert_issued);
      errors++;
    end
    if (op_valid && !op_pop) begin
      inserts_seen++;
    end
    if (op_valid && op_pop) begin
      pops_seen++;
    end
    choice = (!slot && insert_enable) ? expected_lane() : -1;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_pop[lane] !== (lane == choice)) begin
        $display("ERROR lane_pop %b, expected lane %0d, counts %h", lane_pop, choice, lane_count);
        errors++;
        break;
      end
    end
    expect_valid = (choice >= 0) || (!slot && !insert_enable && pop_request);
    expect_pop = (choice < 0);
    if (choice >= 0) begin
      expect_entry = lane_model[choice].pop_front();
      last_served = choice;
      served[choice]++;
      order_log.push_back(choice);
    end
    @(negedge clk);
  endtask

  // TESTS
  initial begin
    int served_before [4];

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // round-robin among four equal lanes kept at the same count
    insert_enable = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      repeat (3) push_lane(lane);
    end
    order_log.delete();
    repeat (64) begin
      if (!slot) begin
        if (lane_model[0].size() == lane_model[1].size() && lane_model[1].size() == lane_model[2].size() && lane_model[2].size() == lane_model[3].size()) begin
          for (int lane = 0; lane < 4; lane++) begin
            push_lane(lane);
          end
        end
      end
      cycle();
    end
    for (int index = 1; index < order_log.size(); index++) begin
      if (order_log[index] != (order_log[index - 1] + 1) % 4) begin
        $display("ERROR equal lanes not served in rotation at %0d", index);
        errors++;
      end
    end
    $display("rotation: %0d inserts in turn over four equal lanes", order_log.size());

    // one long lane is served until it drops to the others
    while (lane_model[0].size() + lane_model[1].size() + lane_model[2].size() + lane_model[3].size() != 0) begin
      cycle();
    end
    repeat (6) push_lane(2);
    push_lane(0);
    push_lane(1);
    order_log.delete();
    repeat (20) cycle();
    if (order_log.size() < 5 || order_log[0] != 2 || order_log[1] != 2 || order_log[2] != 2 || order_log[3] != 2 || order_log[4] != 2) begin
      $display("ERROR fullest lane not served first");
      errors++;
    end

    // random pushes, fairness over a long run at equal load
    for (int lane = 0; lane < 4; lane++) begin
      served_before[lane] = served[lane];
    end
    repeat (40000) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_model[lane].size() < 8 && $urandom_range(99) < 12) begin
          push_lane(lane);
        end
      end
      cycle();
    end
    $display("random run served %0d %0d %0d %0d", served[0] - served_before[0], served[1] - served_before[1], served[2] - served_before[2], served[3] - served_before[3]);

    // drain pops outside the insert states
    insert_enable = 1'b0;
    repeat (4) cycle();
    repeat (100) begin
      pop_request = !slot && ($urandom_range(99) < 70);
      cycle();
    end
    pop_request = 1'b0;
    repeat (4) cycle();

    $display("inserts %0d, pops %0d", inserts_seen, pops_seen);
    if (errors == 0) begin
      $display("PASS insert_arbiter_tb");
    end else begin
      $display("FAIL insert_arbiter_tb with %0d errors", errors);
    end
    $finish;
  end

endmodule
