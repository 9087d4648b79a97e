// Sort order of heap entries.
module heap_compare (
  input  logic [113:0] a,
  input  logic [113:0] b,
  output logic         less
);

  // The locator sorts in reverse, so of two rows with one key the earlier row is the larger entry.
  logic [127:0] left;
  logic [127:0] right;

  assign left = {14'd0, a[113:48], b[47:0]};
  assign right = {14'd0, b[113:48], a[47:0]};

  // The compare is a tree of four-bit groups, each giving {less, equal}, which keeps it at
  // log depth on the macro read path.
  function automatic logic [1:0] merge(input logic [1:0] high, input logic [1:0] low);
    return {high[1] | (high[0] & low[1]), high[0] & low[0]};
  endfunction

  function automatic logic [1:0] group(input logic [7:0] pairs);
    return merge(merge(pairs[7:6], pairs[5:4]), merge(pairs[3:2], pairs[1:0]));
  endfunction

  logic [255:0] bit_order;
  logic [63:0]  order4;
  logic [15:0]  order16;
  logic [3:0]   order64;
  logic [1:0]   order128;

  for (genvar i = 0; i < 128; i++) begin : bits
    assign bit_order[2*i +: 2] = {~left[i] & right[i], left[i] ~^ right[i]};
  end

  for (genvar i = 0; i < 32; i++) begin : groups4
    assign order4[2*i +: 2] = group(bit_order[8*i +: 8]);
  end

  for (genvar i = 0; i < 8; i++) begin : groups16
    assign order16[2*i +: 2] = group(order4[8*i +: 8]);
  end

  for (genvar i = 0; i < 2; i++) begin : groups64
    assign order64[2*i +: 2] = group(order16[8*i +: 8]);
  end

  assign order128 = merge(order64[3:2], order64[1:0]);

  assign less = order128[1];

endmodule
