// Position of the smallest entry of a word, decoded from its order bits.
module heap_smallest (
  input  logic       enable,
  input  logic [5:0] order,   // pairs (0,1) (0,2) (0,3) (1,2) (1,3) (2,3), set when the lower sorts first
  output logic [3:0] first    // one-hot, zero when not enabled
);

  assign first[0] = enable & order[0] & order[1] & order[2];
  assign first[1] = enable & ~order[0] & order[3] & order[4];
  assign first[2] = enable & ~order[1] & ~order[3] & order[5];
  assign first[3] = enable & ~order[2] & ~order[4] & ~order[5];

endmodule
