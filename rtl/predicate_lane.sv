// Range and boundary test of one tuple, feeding its lane FIFO directly.
module predicate_lane (
  // TUPLE FROM THE INGEST REGISTER
  input  logic         tuple_valid,
  input  logic [127:0] tuple_data,         // key 63:0, column A 95:64, column B 127:96
  input  logic [47:0]  tuple_locator,

  // QUERY LIMITS AND BOUNDARY
  input  logic [31:0]  a_low,
  input  logic [31:0]  a_high,
  input  logic [31:0]  b_low,
  input  logic [31:0]  b_high,
  input  logic [1:0]   root_class,
  input  logic [63:0]  root_key,

  // TO THE LANE FIFO
  output logic         survive,            // push strobe
  output logic [111:0] entry               // key 111:48, locator 47:0
);

  localparam logic [1:0] CLASS_EMPTY = 2'd0;

  logic [63:0] key;
  logic [31:0] column_a;
  logic [31:0] column_b;
  logic        in_range;
  logic        beats_root;

  assign key = tuple_data[63:0];
  assign column_a = tuple_data[95:64];
  assign column_b = tuple_data[127:96];

  // RANGE TESTS
  assign in_range = tuple_valid & (column_a >= a_low) & (column_a <= a_high) & (column_b >= b_low) & (column_b <= b_high);

  // BOUNDARY TEST
  // The root arrives late from the heap, so it meets the range result only in
  // the final AND.
  assign beats_root = (root_class == CLASS_EMPTY) | (key > root_key);

  assign survive = in_range & beats_root;
  assign entry = {key, tuple_locator};

endmodule
