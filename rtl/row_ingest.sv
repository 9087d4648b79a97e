// Row stream input register, tuple presence, locators and the registered ready.
module row_ingest #(
  parameter int FIFO_DEPTH = 6
) (
  input  logic         clk,
  input  logic         rst_n,              // synchronous core reset
  input  logic         rst_async_n,        // core reset, asserts at once
  input  logic         scan_en,

  // ROW STREAM
  input  logic [511:0] rows_tdata,
  input  logic [63:0]  rows_tkeep,
  input  logic         rows_tlast,
  input  logic         rows_tvalid,
  output logic         rows_tready,        // register gated by both resets, drives the port

  // QUERY CONTROL
  input  logic         query_start,        // a taken START, clears the row counter
  input  logic         scan_active,        // state SCAN
  input  logic         discard_active,     // state DISCARD
  input  logic         flush,              // drops the beat in the register
  input  logic [15:0]  lane_count,         // FIFO counts, lane t in bits 4t+3:4t
  output logic         beat_valid,         // a row is in the register
  output logic         last_accepted,      // the beat with rows_tlast is taken this cycle
  output logic [47:0]  rows_count,         // ROWS, one cycle behind the acceptance

  // TO THE LANES
  output logic [3:0]   tuple_valid,
  output logic [511:0] tuple_data,         // tuple t in bits 128t+127:128t
  output logic [191:0] tuple_locator       // tuple t in bits 48t+47:48t
);

  logic       ready_register;
  logic       accept;
  logic       load;
  logic       credit;
  logic       ready_next;
  logic [2:0] present_total;
  logic [1:0] tuple_offset [4];             // present tuples ahead in the beat

  // HANDSHAKE
  assign rows_tready = ready_register & rst_async_n & rst_n;
  assign accept = rows_tvalid & rows_tready;
  assign load = accept & scan_active;
  assign last_accepted = accept & rows_tlast;

  // LANE CREDIT
  // A ready set now lets one beat in at the next edge. Before that beat, a lane
  // can still receive the tuple in the register and a beat taken at this edge,
  // which only a high ready can take. The credit holds while the count and
  // those rows leave room for the next beat in every lane.
  always_comb begin
    credit = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      if (int'(lane_count[4*lane +: 4]) + int'(tuple_valid[lane]) + int'(ready_register) > FIFO_DEPTH - 1) begin
        credit = 1'b0;
      end
    end
  end

  // The state leaves SCAN or DISCARD at the same edge that takes the last beat,
  // too late for this register, so the last beat clears the ready itself and
  // keeps the next packet out.
  assign ready_next = ((scan_active & credit) | discard_active) & ~last_accepted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_register <= 1'b0;
    end else begin
      ready_register <= ready_next;
    end
  end

  // INPUT REGISTER
  // One gate per tuple, opened only for a present tuple of a SCAN beat.
  for (genvar tuple = 0; tuple < 4; tuple++) begin : tuple_slice
    logic         tuple_clock;
    logic [127:0] tuple_register;

    clock_gate gate (
      .clk        (clk),
      .enable     (load & rows_tkeep[16*tuple]),
      .test_enable(scan_en),
      .gated_clk  (tuple_clock)
    );

    always_ff @(posedge tuple_clock) begin
      tuple_register <= rows_tdata[128*tuple +: 128];
    end

    assign tuple_data[128*tuple +: 128] = tuple_register;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      tuple_valid <= '0;
    end else begin
      for (int tuple = 0; tuple < 4; tuple++) begin
        tuple_valid[tuple] <= load & rows_tkeep[16*tuple];
      end
    end
  end

  assign beat_valid = |tuple_valid;

  // LOCATORS
  // The counter holds the rows ahead of the registered beat, so the adders
  // start from flops and not from the port.
  assign present_total = 3'(tuple_valid[0]) + 3'(tuple_valid[1]) + 3'(tuple_valid[2]) + 3'(tuple_valid[3]);

  always_ff @(posedge clk) begin
    if (!rst_n || query_start) begin
      rows_count <= '0;
    end else begin
      rows_count <= rows_count + 48'(present_total);
    end
  end

  assign tuple_offset[0] = 2'd0;
  assign tuple_offset[1] = 2'(tuple_valid[0]);
  assign tuple_offset[2] = 2'(tuple_valid[0]) + 2'(tuple_valid[1]);
  assign tuple_offset[3] = 2'(tuple_valid[0]) + 2'(tuple_valid[1]) + 2'(tuple_valid[2]);

  for (genvar tuple = 0; tuple < 4; tuple++) begin : locator_slice
    assign tuple_locator[48*tuple +: 48] = rows_count + 48'(tuple_offset[tuple]);
  end

endmodule
