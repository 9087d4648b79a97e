// Position of the smallest entry of a word, decoded from its order bits.
module heap_smallest (
  input  logic [5:0] order,     // pairs (0,1) (0,2) (0,3) (1,2) (1,3) (2,3), set when the lower sorts first
  input  logic [3:0] exclude,   // positions left out of the choice
  output logic [3:0] first      // one-hot, zero when all are left out
);

  // Position k comes first when it precedes every position still in the choice.
  assign first[0] = ~exclude[0] & (exclude[1] | order[0]) & (exclude[2] | order[1]) & (exclude[3] | order[2]);
  assign first[1] = ~exclude[1] & (exclude[0] | ~order[0]) & (exclude[2] | order[3]) & (exclude[3] | order[4]);
  assign first[2] = ~exclude[2] & (exclude[0] | ~order[1]) & (exclude[1] | ~order[3]) & (exclude[3] | order[5]);
  assign first[3] = ~exclude[3] & (exclude[0] | ~order[2]) & (exclude[1] | ~order[4]) & (exclude[2] | ~order[5]);

endmodule
