// Decision of one heap stage: whether the entry stays at its node or the smallest child moves up.
module heap_stage #(
  parameter bit FIRST_POSITIONS = 1'b1   // 0 when the level keeps no smallest position
) (
  input  logic [113:0] entry,        // entry being sifted down
  input  logic [113:0] smallest,     // smallest child of the node
  input  logic [1:0]   position,     // node within its word
  input  logic [461:0] node_word,    // word that holds the node
  output logic         descend,      // the smallest child sorts before the entry
  output logic [5:0]   entry_order,  // order bits of the node's word if the node takes the entry
  output logic [5:0]   child_order,  // order bits if the node takes the smallest child
  output logic [3:0]   entry_first,  // smallest position of the word if the node takes the entry
  output logic [3:0]   child_first,  // smallest position if the node takes the smallest child
  output logic         entry_leads,  // the entry would come first in the word
  output logic         child_leads   // the smallest child would come first in the word
);

  // A word holds entry j in bits 114j+113:114j and six order bits in 461:456, one for each
  // pair of positions (0,1) (0,2) (0,3) (1,2) (1,3) (2,3). A set bit means the lower position
  // sorts first.

  // DECISION
  heap_compare u_child_entry (
    .a    (smallest),
    .b    (entry),
    .less (descend)
  );

  // SIBLINGS
  // Both candidates for the node are compared with its siblings here, and the registered
  // decision picks one set of order bits in the next cycle.
  logic [113:0] sibling [3];
  logic [2:0]   entry_precedes;
  logic [2:0]   child_precedes;

  assign sibling[0] = position == 2'd0 ? node_word[227:114] : node_word[113:0];
  assign sibling[1] = position <= 2'd1 ? node_word[341:228] : node_word[227:114];
  assign sibling[2] = position <= 2'd2 ? node_word[455:342] : node_word[341:228];

  for (genvar i = 0; i < 3; i++) begin : candidate
    heap_compare u_entry_sibling (
      .a    (entry),
      .b    (sibling[i]),
      .less (entry_precedes[i])
    );

    heap_compare u_child_sibling (
      .a    (smallest),
      .b    (sibling[i]),
      .less (child_precedes[i])
    );
  end

  // ORDER BITS
  // A new value sorts after a sibling that equals it, which keeps the order among equal
  // entries that of their writes and so consistent.
  function automatic logic [5:0] reorder(input logic [5:0] old, input logic [1:0] place,
                                         input logic [2:0] precedes);
    logic [5:0] order;
    order = old;
    case (place)
      2'd0: begin
        order[0] = precedes[0];
        order[1] = precedes[1];
        order[2] = precedes[2];
      end
      2'd1: begin
        order[0] = ~precedes[0];
        order[3] = precedes[1];
        order[4] = precedes[2];
      end
      2'd2: begin
        order[1] = ~precedes[0];
        order[3] = ~precedes[1];
        order[5] = precedes[2];
      end
      default: begin
        order[2] = ~precedes[0];
        order[4] = ~precedes[1];
        order[5] = ~precedes[2];
      end
    endcase
    return order;
  endfunction

  assign entry_order = reorder(node_word[461:456], position, entry_precedes);
  assign child_order = reorder(node_word[461:456], position, child_precedes);

  // SMALLEST POSITION
  // Position k of the new word comes first when it precedes every other position. For the
  // node itself that is the three compares, for a sibling it is the old order bits among
  // the siblings and one compare, so no decode follows the new order bits.
  assign entry_leads = &entry_precedes;
  assign child_leads = &child_precedes;

  if (FIRST_POSITIONS) begin : positions
    logic [3:0] sibling_first;   // a sibling comes first among the siblings

    heap_smallest u_sibling_first (
      .order   (node_word[461:456]),
      .exclude (4'b0001 << position),
      .first   (sibling_first)
    );

    always_comb
      for (int k = 0; k < 4; k++)
        if (position == 2'(k)) begin
          entry_first[k] = entry_leads;
          child_first[k] = child_leads;
        end else begin
          entry_first[k] = sibling_first[k] & ~entry_precedes[k < position ? k : k - 1];
          child_first[k] = sibling_first[k] & ~child_precedes[k < position ? k : k - 1];
        end
  end else begin : no_positions
    assign entry_first = '0;
    assign child_first = '0;
  end

endmodule
