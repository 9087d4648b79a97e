// Query sequencing, status flags and the insert counter.
module query_control (
  input  logic        clk,
  input  logic        rst_n,

  // commands and settings from the register clock
  input  logic        start_pulse,
  input  logic        abort_pulse,
  input  logic [10:0] top_n,
  input  logic [31:0] a_lo,
  input  logic [31:0] a_hi,
  input  logic [31:0] b_lo,
  input  logic [31:0] b_hi,

  // copies made at a taken START
  output logic [10:0] query_top_n,
  output logic [31:0] query_a_lo,
  output logic [31:0] query_a_hi,
  output logic [31:0] query_b_lo,
  output logic [31:0] query_b_hi,
  output logic        query_start,     // a taken START
  output logic        query_abort,     // an ABORT event, in any state

  // row path
  input  logic        last_accepted,   // the beat with rows_tlast is taken this cycle
  input  logic        beat_valid,
  input  logic        fifos_empty,
  input  logic        insert_issued,
  output logic        scan_active,
  output logic        discard_active,
  output logic        flush,           // drops rows in the ingest register and lane FIFOs
  output logic        insert_enable,

  // heap
  input  logic        heap_busy,       // an op in the heap input register or a stage
  input  logic        clear_busy,
  output logic        clear_start,

  // drain
  input  logic        drain_done,
  output logic        drain_active,

  // status
  output logic [2:0]  state,
  output logic        start_ignored,
  output logic        bad_n,
  output logic        aborted,
  output logic [31:0] inserts_count
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] CLEAR = 3'd1;
  localparam logic [2:0] SCAN = 3'd2;
  localparam logic [2:0] FLUSH = 3'd3;
  localparam logic [2:0] DRAIN = 3'd4;
  localparam logic [2:0] DONE = 3'd5;
  localparam logic [2:0] DISCARD = 3'd6;

  logic       start_seen;
  logic       abort_seen;
  logic       start_event;
  logic       abort_event;
  logic       top_n_valid;

  logic [2:0] state_next;
  logic       stopping;            // ABORT taken, waiting for the heap to empty
  logic       stopping_next;
  logic       start_taken;
  logic       start_refused;
  logic       start_late;
  logic       abort_taken;

  logic       heap_idle;
  logic       pipeline_empty;
  logic       clear_requested;
  logic       clear_request;

  // COMMAND EVENTS
  // Each command pulse lasts one register clock cycle, two core cycles, and
  // counts once on its rising edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_seen <= 1'b0;
      abort_seen <= 1'b0;
    end else begin
      start_seen <= start_pulse;
      abort_seen <= abort_pulse;
    end
  end

  assign start_event = start_pulse & !start_seen;
  assign abort_event = abort_pulse & !abort_seen;
  assign top_n_valid = (top_n != 11'd0) & (top_n <= 11'd1024);

  // PIPELINE OCCUPANCY
  assign heap_idle = !heap_busy;
  assign pipeline_empty = !beat_valid & fifos_empty & heap_idle;

  // STATE
  always_comb begin
    state_next = state;
    stopping_next = stopping;
    start_taken = 1'b0;
    start_refused = 1'b0;
    abort_taken = 1'b0;

    case (state)
      IDLE, DONE: begin
        if (start_event && top_n_valid) begin
          state_next = CLEAR;
          start_taken = 1'b1;
        end else if (start_event) begin
          start_refused = 1'b1;
        end
      end

      CLEAR: begin
        if (abort_event) begin
          state_next = DISCARD;
          abort_taken = 1'b1;
        end else if (clear_requested && !clear_start && !clear_busy) begin
          state_next = SCAN;
        end
      end

      // An ABORT in the cycle that takes the last beat leaves nothing to discard.
      SCAN: begin
        if (abort_event && last_accepted) begin
          state_next = FLUSH;
          stopping_next = 1'b1;
          abort_taken = 1'b1;
        end else if (abort_event) begin
          state_next = DISCARD;
          abort_taken = 1'b1;
        end else if (last_accepted) begin
          state_next = FLUSH;
        end
      end

      FLUSH: begin
        if (stopping && heap_idle) begin
          state_next = IDLE;
          stopping_next = 1'b0;
        end else if (stopping) begin
          state_next = FLUSH;
        end else if (abort_event) begin
          stopping_next = 1'b1;
          abort_taken = 1'b1;
        end else if (pipeline_empty) begin
          state_next = DRAIN;
        end
      end

      // The drain closes an open packet by itself once it sees the ABORT.
      DRAIN: begin
        if (stopping && drain_done && heap_idle) begin
          state_next = IDLE;
          stopping_next = 1'b0;
        end else if (stopping) begin
          state_next = DRAIN;
        end else if (abort_event) begin
          stopping_next = 1'b1;
          abort_taken = 1'b1;
        end else if (drain_done) begin
          state_next = DONE;
        end
      end

      // After the last beat, rows_tready stays low while ops issued before the
      // ABORT leave the heap.
      DISCARD: begin
        if ((stopping || last_accepted) && heap_idle) begin
          state_next = IDLE;
          stopping_next = 1'b0;
        end else if (last_accepted) begin
          stopping_next = 1'b1;
        end
      end

      default: begin
        state_next = IDLE;
        stopping_next = 1'b0;
      end
    endcase
  end

  assign start_late = start_event & (state != IDLE) & (state != DONE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      stopping <= 1'b0;
    end else begin
      state <= state_next;
      stopping <= stopping_next;
    end
  end

  // QUERY COPIES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      query_top_n <= 11'h400;
      query_a_lo <= 32'h0000_0000;
      query_a_hi <= 32'hFFFF_FFFF;
      query_b_lo <= 32'h0000_0000;
      query_b_hi <= 32'hFFFF_FFFF;
    end else if (start_taken) begin
      query_top_n <= top_n;
      query_a_lo <= a_lo;
      query_a_hi <= a_hi;
      query_b_lo <= b_lo;
      query_b_hi <= b_hi;
    end
  end

  // HEAP CLEAR
  // After an ABORT in CLEAR the old clear may still run, and after DONE the
  // last pops may still be in the heap, so the request waits for both.
  assign clear_request = (state == CLEAR) & !clear_requested & heap_idle & !clear_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_requested <= 1'b0;
      clear_start <= 1'b0;
    end else begin
      clear_start <= clear_request;
      if (start_taken) begin
        clear_requested <= 1'b0;
      end else if (clear_request) begin
        clear_requested <= 1'b1;
      end
    end
  end

  // UNIT CONTROLS
  assign query_start = start_taken;
  assign query_abort = abort_event;
  assign scan_active = (state == SCAN);
  assign discard_active = (state == DISCARD) & !stopping;
  assign insert_enable = ((state == SCAN) | (state == FLUSH)) & !stopping;
  assign flush = !insert_enable;
  assign drain_active = (state == DRAIN);

  // FLAGS AND INSERT COUNTER
  always_ff @(posedge clk) begin
    if (!rst_n || start_taken) begin
      start_ignored <= 1'b0;
      bad_n <= 1'b0;
      aborted <= 1'b0;
    end else begin
      if (start_late) begin
        start_ignored <= 1'b1;
      end
      if (start_refused) begin
        bad_n <= 1'b1;
      end
      if (abort_taken) begin
        aborted <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start_taken) begin
      inserts_count <= 32'd0;
    end else if (insert_issued) begin
      inserts_count <= inserts_count + 32'd1;
    end
  end

endmodule
