// Flop FIFO of surviving rows for one lane, one clock gate per entry.
module lane_fifo #(
  parameter int DEPTH = 6                  // 2 to 8
) (
  input  logic         clk,
  input  logic         rst_n,              // synchronous core reset
  input  logic         scan_en,
  input  logic         flush,              // empties the FIFO, a push in the same cycle is dropped

  // WRITE SIDE
  input  logic         push,
  input  logic [111:0] push_data,          // key 111:48, locator 47:0

  // READ SIDE
  input  logic         pop,                // only when not empty, may meet a push
  output logic [111:0] head,
  output logic [3:0]   count,              // registered occupancy
  output logic         empty
);

  logic [DEPTH-1:0]     write_select;      // one-hot write pointer
  logic [DEPTH-1:0]     read_select;       // one-hot read pointer
  logic [112*DEPTH-1:0] entry_data;        // entry i in bits 112i+111:112i
  logic [3:0]           count_after_pop;
  logic [3:0]           count_after_push;

  // ENTRIES
  // The write enable of each entry is its gate enable, so the late push from
  // the lane sees one AND before the gate.
  for (genvar index = 0; index < DEPTH; index++) begin : entry_slice
    logic         entry_clock;
    logic [111:0] entry_register;

    clock_gate gate (
      .clk        (clk),
      .enable     (push & write_select[index]),
      .test_enable(scan_en),
      .gated_clk  (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_register <= push_data;
    end

    assign entry_data[112*index +: 112] = entry_register;
  end

  // POINTERS AND COUNT
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      count <= '0;
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count <= push ? count_after_push : count_after_pop;
    end
  end

  // The push arrives late from the boundary test, so both counts are formed
  // ahead and the push only selects one.
  assign count_after_pop = count - 4'(pop);
  assign count_after_push = count + 4'd1 - 4'(pop);

  assign empty = (count == 4'd0);

  // HEAD SELECT
  always_comb begin
    head = '0;
    for (int index = 0; index < DEPTH; index++) begin
      head = head | (entry_data[112*index +: 112] & {112{read_select[index]}});
    end
  end

endmodule
