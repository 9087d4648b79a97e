// Heap input register, loaded from the fullest lane FIFO or with a drain pop.
module insert_arbiter (
  input  logic         clk,
  input  logic         rst_n,              // synchronous core reset

  // ISSUE CONTROL
  input  logic         slot,               // from the heap, ops run stage 0 when high
  input  logic         insert_enable,      // states SCAN and FLUSH
  input  logic         pop_request,        // from result_drain, in a cycle with slot low

  // LANE FIFOS
  input  logic [15:0]  lane_count,         // lane t in bits 4t+3:4t
  input  logic [447:0] lane_head,          // lane t in bits 112t+111:112t
  output logic [3:0]   lane_pop,

  // HEAP INPUT REGISTER
  output logic         op_valid,           // high only in cycles with slot high
  output logic         op_pop,
  output logic [63:0]  op_key,
  output logic [47:0]  op_locator,
  output logic         insert_issued       // an insert runs stage 0 this cycle
);

  logic [3:0]   lane_ready;
  logic [1:0]   last_served;
  logic [1:0]   rank [4];                  // tie order, 0 is served first
  logic [3:0]   winner;
  logic [1:0]   winner_index;
  logic         insert_load;
  logic         pop_load;
  logic [111:0] selected_head;

  // FULLEST FIRST
  // Lane i wins against lane j on a larger count, or on an equal count when it
  // comes earlier in the round-robin order after the last lane served. The
  // order is total, so exactly one nonempty lane wins.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_ready[lane] = (lane_count[4*lane +: 4] != 4'd0);
      rank[lane] = 2'(lane) - last_served - 2'd1;
    end
    for (int lane = 0; lane < 4; lane++) begin
      winner[lane] = lane_ready[lane];
      for (int other = 0; other < 4; other++) begin
        if (other != lane) begin
          if (lane_count[4*lane +: 4] < lane_count[4*other +: 4]) begin
            winner[lane] = 1'b0;
          end
          if (lane_count[4*lane +: 4] == lane_count[4*other +: 4] && rank[lane] > rank[other]) begin
            winner[lane] = 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    winner_index = 2'd0;
    selected_head = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (winner[lane]) begin
        winner_index = 2'(lane);
      end
      selected_head = selected_head | (lane_head[112*lane +: 112] & {112{winner[lane]}});
    end
  end

  // ISSUE
  // The register loads at the end of a cycle with slot low and presents the op
  // in the next cycle, which has slot high. Pops are taken only outside the
  // insert states, which keeps the drain request off the FIFO pop path.
  assign insert_load = ~slot & insert_enable & (|lane_ready);
  assign pop_load = ~slot & ~insert_enable & pop_request;
  assign lane_pop = winner & {4{insert_load}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      op_pop <= 1'b0;
      last_served <= 2'd3;
    end else begin
      op_valid <= insert_load | pop_load;
      op_pop <= pop_load;
      if (insert_load) begin
        last_served <= winner_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (insert_load) begin
      op_key <= selected_head[111:48];
      op_locator <= selected_head[47:0];
    end
  end

  assign insert_issued = op_valid & ~op_pop;

endmodule
