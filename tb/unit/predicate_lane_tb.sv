// Unit bench of predicate_lane at the range edges and the boundary.
module predicate_lane_tb;

  logic         tuple_valid;
  logic [127:0] tuple_data;
  logic [47:0]  tuple_locator;
  logic [31:0]  a_low;
  logic [31:0]  a_high;
  logic [31:0]  b_low;
  logic [31:0]  b_high;
  logic [1:0]   root_class;
  logic [63:0]  root_key;
  logic         survive;
  logic [111:0] entry;

  int errors = 0;
  int survivors = 0;
  int trials = 0;

  predicate_lane dut (
    .tuple_valid  (tuple_valid),
    .tuple_data   (tuple_data),
    .tuple_locator(tuple_locator),
    .a_low        (a_low),
    .a_high       (a_high),
    .b_low        (b_low),
    .b_high       (b_high),
    .root_class   (root_class),
    .root_key     (root_key),
    .survive      (survive),
    .entry        (entry)
  );

  // Picks a value at, next to or away from the limits.
  function automatic logic [31:0] near(input logic [31:0] low, input logic [31:0] high);
    case ($urandom_range(7))
      0: return low;
      1: return high;
      2: return low - 32'd1;
      3: return high + 32'd1;
      4: return 32'd0;
      5: return 32'hffffffff;
      default: return $urandom();
    endcase
  endfunction

  function automatic logic [63:0] near_key(input logic [63:0] boundary);
    case ($urandom_range(5))
      0: return boundary;
      1: return boundary + 64'd1;
      2: return boundary - 64'd1;
      3: return {boundary[63:32], $urandom()};
      default: return {$urandom(), $urandom()};
    endcase
  endfunction

  initial begin
    logic [63:0] key;
    logic [31:0] column_a;
    logic [31:0] column_b;
    logic        expected;

    repeat (200000) begin
      a_low = $urandom();
      a_high = ($urandom_range(3) == 0) ? $urandom() : a_low + $urandom_range(1000);
      b_low = $urandom();
      b_high = ($urandom_range(3) == 0) ? $urandom() : b_low + $urandom_range(1000);
      root_class = 2'($urandom_range(3));
      root_key = {$urandom(), $urandom()};
      key = near_key(root_key);
      column_a = near(a_low, a_high);
      column_b = near(b_low, b_high);
      tuple_valid = ($urandom_range(15) != 0);
      tuple_locator = {$urandom(), 16'($urandom())};
      tuple_data = {column_b, column_a, key};
      #1;
      expected = tuple_valid && column_a >= a_low && column_a <= a_high && column_b >= b_low && column_b <= b_high && (root_class == 2'd0 || key > root_key);
      if (survive !== expected || entry !== {key, tuple_locator}) begin
        $display("ERROR key %h root %0d %h a %h [%h %h] b %h [%h %h]: survive %b", key, root_class, root_key, column_a, a_low, a_high, column_b, b_low, b_high, survive);
        errors++;
      end
      trials++;
      if (survive) begin
        survivors++;
      end
    end
    $display("predicate_lane: %0d trials, %0d survived", trials, survivors);
    if (errors == 0) begin
      $display("PASS predicate_lane_tb");
    end else begin
      $display("FAIL predicate_lane_tb with %0d errors", errors);
    end
    $finish;
  end

endmodule
