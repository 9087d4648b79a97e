// AXI4-Lite register slave on the register clock.
module csr_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_async_n,
  input  logic        scan_en,

  // write address and data
  input  logic [7:0]  csr_awaddr,
  input  logic        csr_awvalid,
  output logic        csr_awready,
  input  logic [31:0] csr_wdata,
  input  logic [3:0]  csr_wstrb,
  input  logic        csr_wvalid,
  output logic        csr_wready,

  // write response
  output logic [1:0]  csr_bresp,
  output logic        csr_bvalid,
  input  logic        csr_bready,

  // read
  input  logic [7:0]  csr_araddr,
  input  logic        csr_arvalid,
  output logic        csr_arready,
  output logic [31:0] csr_rdata,
  output logic [1:0]  csr_rresp,
  output logic        csr_rvalid,
  input  logic        csr_rready,

  // core status, read in place
  input  logic        core_rst_n,
  input  logic [2:0]  core_state,
  input  logic        start_ignored,
  input  logic        bad_n,
  input  logic        aborted,
  input  logic [47:0] rows_count,
  input  logic [31:0] inserts_count,
  input  logic [10:0] results_count,

  // commands and settings to the core
  output logic        start_pulse,
  output logic        abort_pulse,
  output logic [10:0] top_n,
  output logic [31:0] a_lo,
  output logic [31:0] a_hi,
  output logic [31:0] b_lo,
  output logic [31:0] b_hi
);

  localparam logic [5:0] REG_CONTROL = 6'd0;
  localparam logic [5:0] REG_STATUS = 6'd1;
  localparam logic [5:0] REG_TOP_N = 6'd2;
  localparam logic [5:0] REG_A_LO = 6'd3;
  localparam logic [5:0] REG_A_HI = 6'd4;
  localparam logic [5:0] REG_B_LO = 6'd5;
  localparam logic [5:0] REG_B_HI = 6'd6;
  localparam logic [5:0] REG_ROWS_LO = 6'd7;
  localparam logic [5:0] REG_ROWS_HI = 6'd8;
  localparam logic [5:0] REG_INSERTS = 6'd9;
  localparam logic [5:0] REG_RESULTS = 6'd10;

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  logic        port_enable;
  logic        aw_ready;
  logic        w_ready;
  logic        b_valid;
  logic        ar_ready;
  logic        r_valid;

  logic        aw_accept;
  logic        w_accept;
  logic        b_accept;
  logic        ar_accept;
  logic        r_accept;

  logic [5:0]  write_index;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_apply;

  logic        core_in_reset;
  logic        control_write;
  logic        control_refused;
  logic        write_error;

  logic        bank_write;
  logic        bank_enable;
  logic        bank_clk;
  logic        top_n_write;
  logic        a_lo_write;
  logic        a_hi_write;
  logic        b_lo_write;
  logic        b_hi_write;

  logic [5:0]  read_index;
  logic [31:0] read_value;
  logic [15:0] rows_high;

  // HANDSHAKES
  // Ready and valid leave gated by both resets, and every transfer is taken from
  // the gated values.
  assign port_enable = rst_async_n & rst_n;

  assign csr_awready = aw_ready & port_enable;
  assign csr_wready = w_ready & port_enable;
  assign csr_bvalid = b_valid & port_enable;
  assign csr_arready = ar_ready & port_enable;
  assign csr_rvalid = r_valid & port_enable;

  assign aw_accept = csr_awvalid & csr_awready;
  assign w_accept = csr_wvalid & csr_wready;
  assign b_accept = csr_bvalid & csr_bready;
  assign ar_accept = csr_arvalid & csr_arready;
  assign r_accept = csr_rvalid & csr_rready;

  // A low ready means its holding register is full. The apply is formed from
  // registers and the synchronous reset alone, so the pulse registers and the
  // settings bank, which the core samples, change only at cfg_clk edges.
  assign write_apply = !aw_ready & !w_ready & !b_valid & rst_n;

  // WRITE ADDRESS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_ready <= 1'b1;
    end else if (aw_accept) begin
      aw_ready <= 1'b0;
    end else if (write_apply) begin
      aw_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_accept) begin
      write_index <= csr_awaddr[7:2];
    end
  end

  // WRITE DATA
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_ready <= 1'b1;
    end else if (w_accept) begin
      w_ready <= 1'b0;
    end else if (write_apply) begin
      w_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (w_accept) begin
      write_data <= csr_wdata;
      write_strobe <= csr_wstrb;
    end
  end

  // CONTROL COMMANDS
  // This flop samples in reset too, so that the first access after a register
  // reset already sees the core's own state.
  always_ff @(posedge clk) begin
    core_in_reset <= !core_rst_n;
  end

  assign control_write = (write_index == REG_CONTROL) & write_strobe[0] & (write_data[0] | write_data[1]);
  assign control_refused = control_write & core_in_reset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pulse <= 1'b0;
      abort_pulse <= 1'b0;
    end else begin
      start_pulse <= write_apply & control_write & !core_in_reset & write_data[0] & !write_data[1];
      abort_pulse <= write_apply & control_write & !core_in_reset & write_data[1];
    end
  end

  // WRITE RESPONSE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      write_error <= 1'b0;
    end else if (write_apply) begin
      b_valid <= 1'b1;
      write_error <= control_refused;
    end else if (b_accept) begin
      b_valid <= 1'b0;
    end
  end

  assign csr_bresp = write_error ? RESPONSE_SLVERR : RESPONSE_OKAY;

  // SETTINGS BANK
  assign top_n_write = write_apply & (write_index == REG_TOP_N);
  assign a_lo_write = write_apply & (write_index == REG_A_LO);
  assign a_hi_write = write_apply & (write_index == REG_A_HI);
  assign b_lo_write = write_apply & (write_index == REG_B_LO);
  assign b_hi_write = write_apply & (write_index == REG_B_HI);

  assign bank_write = top_n_write | a_lo_write | a_hi_write | b_lo_write | b_hi_write;
  assign bank_enable = bank_write | !rst_n;

  clock_gate bank_gate (
    .clk         (clk),
    .enable      (bank_enable),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      top_n <= 11'h400;
      a_lo <= 32'h0000_0000;
      a_hi <= 32'hFFFF_FFFF;
      b_lo <= 32'h0000_0000;
      b_hi <= 32'hFFFF_FFFF;
    end else begin
      if (top_n_write && write_strobe[0]) begin
        top_n[7:0] <= write_data[7:0];
      end
      if (top_n_write && write_strobe[1]) begin
        top_n[10:8] <= write_data[10:8];
      end
      for (int byte_index = 0; byte_index < 4; byte_index++) begin
        if (write_strobe[byte_index]) begin
          if (a_lo_write) begin
            a_lo[8*byte_index +: 8] <= write_data[8*byte_index +: 8];
          end
          if (a_hi_write) begin
            a_hi[8*byte_index +: 8] <= write_data[8*byte_index +: 8];
          end
          if (b_lo_write) begin
            b_lo[8*byte_index +: 8] <= write_data[8*byte_index +: 8];
          end
          if (b_hi_write) begin
            b_hi[8*byte_index +: 8] <= write_data[8*byte_index +: 8];
          end
        end
      end
    end
  end

  // READ
  // Core status and counters are read in place. The path from a core flop to
  // the read data register is timed as one core period.
  assign read_index = csr_araddr[7:2];

  always_comb begin
    case (read_index)
      REG_STATUS: read_value = {21'd0, aborted, bad_n, start_ignored, 3'd0, core_in_reset, 1'b0, core_state};
      REG_TOP_N: read_value = {21'd0, top_n};
      REG_A_LO: read_value = a_lo;
      REG_A_HI: read_value = a_hi;
      REG_B_LO: read_value = b_lo;
      REG_B_HI: read_value = b_hi;
      REG_ROWS_LO: read_value = rows_count[31:0];
      REG_ROWS_HI: read_value = {16'd0, rows_high};
      REG_INSERTS: read_value = inserts_count;
      REG_RESULTS: read_value = {21'd0, results_count};
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_ready <= 1'b1;
      r_valid <= 1'b0;
    end else if (ar_accept) begin
      ar_ready <= 1'b0;
      r_valid <= 1'b1;
    end else if (r_accept) begin
      ar_ready <= 1'b1;
      r_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_accept) begin
      csr_rdata <= read_value;
    end
  end

  // ROWS_HI follows the last read of ROWS_LO
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_high <= 16'd0;
    end else if (ar_accept && read_index == REG_ROWS_LO) begin
      rows_high <= rows_count[47:32];
    end
  end

  assign csr_rresp = RESPONSE_OKAY;

endmodule
