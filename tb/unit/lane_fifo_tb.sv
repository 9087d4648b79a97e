// Unit bench of lane_fifo against a queue model.
module lane_fifo_tb;

  parameter int DEPTH = 6;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         flush = 1'b0;
  logic         push = 1'b0;
  logic [111:0] push_data = '0;
  logic         pop = 1'b0;
  logic [111:0] head;
  logic [3:0]   count;
  logic         empty;

  logic [111:0] model [$];
  int           errors = 0;
  int           pushes = 0;
  int           pops = 0;
  int           full_both = 0;
  int           full_seen = 0;
  int           serial = 0;

  always #5 clk = ~clk;

  lane_fifo #(.DEPTH(DEPTH)) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .flush     (flush),
    .push      (push),
    .push_data (push_data),
    .pop       (pop),
    .head      (head),
    .count     (count),
    .empty     (empty)
  );

  // CHECK AND UPDATE
  // Inputs change at the falling edge. The model follows the cycle that the
  // rising edge has just ended.
  task automatic check_outputs();
    if (count != 4'(model.size())) begin
      $display("ERROR count %0d, model %0d", count, model.size());
      errors++;
    end
    if (empty != (model.size() == 0)) begin
      $display("ERROR empty %0b with %0d entries", empty, model.size());
      errors++;
    end
    if (model.size() != 0 && head !== model[0]) begin
      $display("ERROR head %h, model %h", head, model[0]);
      errors++;
    end
  endtask

  task automatic step(input logic do_push, input logic do_pop, input logic do_flush);
    logic [111:0] value;
    value = {32'(serial), $urandom(), $urandom(), 16'(serial)};
    serial++;
    push = do_push;
    pop = do_pop;
    flush = do_flush;
    push_data = value;
    if (do_push && do_pop && !do_flush && model.size() == DEPTH) begin
      full_both++;
    end
    @(posedge clk);
    #1;
    if (do_flush) begin
      model.delete();
    end else begin
      if (do_pop) begin
        void'(model.pop_front());
        pops++;
      end
      if (do_push) begin
        model.push_back(value);
        pushes++;
      end
    end
    if (model.size() > DEPTH) begin
      $display("ERROR model over depth");
      errors++;
    end
    if (model.size() == DEPTH) begin
      full_seen++;
    end
    @(negedge clk);
    check_outputs();
  endtask

  // TESTS
  initial begin
    logic do_push;
    logic do_pop;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    check_outputs();

    // fill and empty
    repeat (DEPTH) step(1'b1, 1'b0, 1'b0);
    repeat (DEPTH) step(1'b0, 1'b1, 1'b0);

    // push and pop together at full and at one entry
    repeat (DEPTH) step(1'b1, 1'b0, 1'b0);
    repeat (3 * DEPTH) step(1'b1, 1'b1, 1'b0);
    repeat (DEPTH - 1) step(1'b0, 1'b1, 1'b0);
    repeat (3 * DEPTH) step(1'b1, 1'b1, 1'b0);
    step(1'b0, 1'b1, 1'b0);

    // flush drops a push in the same cycle
    repeat (DEPTH - 1) step(1'b1, 1'b0, 1'b0);
    step(1'b1, 1'b1, 1'b1);
    step(1'b1, 1'b0, 1'b0);
    step(1'b0, 1'b1, 1'b0);

    // random traffic inside the legal use
    repeat (20000) begin
      do_pop = (model.size() != 0) && ($urandom_range(99) < 50);
      do_push = ($urandom_range(99) < 55) && (model.size() < DEPTH || do_pop);
      step(do_push, do_pop, ($urandom_range(999) == 0));
    end

    $display("lane_fifo DEPTH %0d: %0d pushes, %0d pops, %0d cycles full, %0d push-pop at full", DEPTH, pushes, pops, full_seen, full_both);
    if (errors == 0) begin
      $display("PASS lane_fifo_tb DEPTH %0d", DEPTH);
    end else begin
      $display("FAIL lane_fifo_tb DEPTH %0d with %0d errors", DEPTH, errors);
    end
    $finish;
  end

endmodule
