// Drain pops, two-entry result buffer and the result stream registers.
module result_drain (
  input  logic         clk,
  input  logic         rst_n,              // synchronous core reset
  input  logic         rst_async_n,        // core reset, asserts at once

  // QUERY CONTROL
  input  logic         query_start,        // a taken START, clears the result counter
  input  logic         drain_active,       // state DRAIN, held until drain_done
  input  logic         query_abort,        // one-cycle ABORT pulse, acts only in DRAIN
  input  logic [10:0]  top_n,              // N as copied at START
  output logic         drain_done,
  output logic [10:0]  results_count,      // RESULTS

  // HEAP
  input  logic         slot,
  input  logic         op_valid,           // heap input register
  input  logic         op_pop,
  input  logic [1:0]   root_class,
  input  logic [63:0]  root_key,
  input  logic [47:0]  root_locator,
  output logic         pop_request,        // to insert_arbiter, only with slot low

  // RESULT STREAM
  output logic [127:0] results_tdata,
  output logic         results_tlast,
  output logic         results_tvalid,     // register gated by both resets, drives the port
  input  logic         results_tready
);

  localparam logic [1:0] CLASS_ROW = 2'd1;

  localparam logic [1:0] CLOSE_NONE = 2'd0;
  localparam logic [1:0] CLOSE_NEXT = 2'd1;        // the next result loaded is the last
  localparam logic [1:0] CLOSE_DONE = 2'd2;        // nothing more is loaded

  logic         out_valid;
  logic         out_last;
  logic [111:0] out_entry;                 // locator 111:64, key 63:0
  logic         spare_valid;
  logic         spare_last;
  logic [111:0] spare_entry;

  logic [10:0]  pops_left;
  logic         pop_pending;
  logic         pending_last;              // the pending pop is the N-th
  logic         packet_open;
  logic [1:0]   close_state;

  logic         accept;
  logic         out_free;
  logic         pop_running;
  logic         capture;
  logic         abort_now;
  logic         close_now;
  logic         drop_now;
  logic         normal_request;
  logic         close_request;

  // HANDSHAKE
  assign results_tvalid = out_valid & rst_async_n & rst_n;
  assign results_tlast = out_last;
  assign results_tdata = {16'd0, out_entry};
  assign accept = results_tvalid & results_tready;
  assign out_free = ~out_valid | accept;

  // POP RESULT
  // The popped entry is the root in the cycle in which the pop runs stage 0.
  // EMPTY entries come first in the drain and are not sent.
  assign pop_running = drain_active & op_valid & op_pop & slot;
  assign capture = pop_running & (root_class == CLASS_ROW);

  // ABORT CLOSURE
  // A presented result goes out as it is. If the packet is open after it, the
  // next result in order is the last one.
  assign abort_now = query_abort & drain_active & (close_state == CLOSE_NONE);
  assign close_now = drain_active & ((close_state == CLOSE_NEXT) | (abort_now & (out_valid ? ~out_last : packet_open)));
  assign drop_now = drain_active & ((close_state == CLOSE_DONE) | (abort_now & (out_valid ? out_last : ~packet_open)));

  // POP REQUEST
  // Room is counted after this cycle's transfer, because with a registered
  // occupancy a pop after back-pressure would land one slot late and leave a
  // gap of three cycles.
  assign normal_request = (close_state == CLOSE_NONE) & ~query_abort & (~spare_valid | accept);
  assign close_request = (close_state == CLOSE_NEXT) & ~spare_valid;
  assign pop_request = drain_active & ~slot & ~pop_pending & (pops_left != 11'd0) & (normal_request | close_request);

  always_ff @(posedge clk) begin
    if (!rst_n || !drain_active) begin
      pop_pending <= 1'b0;
      pending_last <= 1'b0;
    end else if (pop_request) begin
      pop_pending <= 1'b1;
      pending_last <= (pops_left == 11'd1);
    end else if (pop_running) begin
      pop_pending <= 1'b0;
    end
  end

  // The count is loaded outside DRAIN, where the copy of N is stable.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pops_left <= '0;
    end else if (!drain_active) begin
      pops_left <= top_n;
    end else if (pop_request) begin
      pops_left <= pops_left - 11'd1;
    end
  end

  // OUTPUT BUFFER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
      spare_valid <= 1'b0;
      close_state <= CLOSE_NONE;
    end else if (drop_now) begin
      out_valid <= out_valid & ~accept;
      spare_valid <= 1'b0;
      close_state <= CLOSE_DONE;
    end else if (close_now) begin
      close_state <= CLOSE_NEXT;
      if (out_free) begin
        if (spare_valid) begin
          out_valid <= 1'b1;
          out_last <= 1'b1;
          out_entry <= spare_entry;
          spare_valid <= 1'b0;
          close_state <= CLOSE_DONE;
        end else if (capture) begin
          out_valid <= 1'b1;
          out_last <= 1'b1;
          out_entry <= {root_locator, root_key};
          close_state <= CLOSE_DONE;
        end else begin
          out_valid <= 1'b0;
        end
      end else if (capture) begin
        spare_valid <= 1'b1;
        spare_entry <= {root_locator, root_key};
      end
    end else begin
      if (!drain_active) begin
        close_state <= CLOSE_NONE;
      end
      if (out_free) begin
        if (spare_valid) begin
          out_valid <= 1'b1;
          out_last <= spare_last;
          out_entry <= spare_entry;
          spare_valid <= capture;
          if (capture) begin
            spare_last <= pending_last;
            spare_entry <= {root_locator, root_key};
          end
        end else if (capture) begin
          out_valid <= 1'b1;
          out_last <= pending_last;
          out_entry <= {root_locator, root_key};
        end else begin
          out_valid <= 1'b0;
        end
      end else if (capture) begin
        spare_valid <= 1'b1;
        spare_last <= pending_last;
        spare_entry <= {root_locator, root_key};
      end
    end
  end

  // PACKET STATE AND COUNTER
  always_ff @(posedge clk) begin
    if (!rst_n || !drain_active) begin
      packet_open <= 1'b0;
    end else if (accept) begin
      packet_open <= ~out_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || query_start) begin
      results_count <= '0;
    end else if (accept) begin
      results_count <= results_count + 11'd1;
    end
  end

  // DONE
  assign drain_done = drain_active & ((pops_left == 11'd0) | (close_state == CLOSE_DONE)) & ~pop_pending & ~out_valid & ~spare_valid;

endmodule
