// Checks in four-state simulation that no control output is unknown once the resets have released.
`timescale 1ps/1fs
module four_state_tb;

  reg core_clk = 1'b0;
  reg cfg_clk = 1'b0;
  reg core_rst_n = 1'b0;
  reg cfg_rst_n = 1'b0;
  reg [511:0] rows_tdata = 512'd0;
  reg [63:0] rows_tkeep = 64'd0;
  reg rows_tlast = 1'b0;
  reg rows_tvalid = 1'b0;
  reg results_tready = 1'b0;
  reg [7:0] csr_awaddr = 8'd0;
  reg csr_awvalid = 1'b0;
  reg [31:0] csr_wdata = 32'd0;
  reg [3:0] csr_wstrb = 4'd0;
  reg csr_wvalid = 1'b0;
  reg csr_bready = 1'b0;
  reg [7:0] csr_araddr = 8'd0;
  reg csr_arvalid = 1'b0;
  reg csr_rready = 1'b0;

  wire rows_tready;
  wire [127:0] results_tdata;
  wire results_tlast;
  wire results_tvalid;
  wire csr_awready;
  wire csr_wready;
  wire [1:0] csr_bresp;
  wire csr_bvalid;
  wire csr_arready;
  wire [31:0] csr_rdata;
  wire [1:0] csr_rresp;
  wire csr_rvalid;
  wire [15:0] scan_out;

  integer checking = 0;
  integer errors = 0;
  integer cycles = 0;
  integer results = 0;
  integer tuple;
  reg [31:0] read_value;

  // CLOCKS
  // cfg_clk is core_clk divided by two, rising edges aligned.
  always #468.75 core_clk = ~core_clk;
  always @(posedge core_clk)
    cfg_clk <= ~cfg_clk;

  kayes_topn dut (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .rows_tdata     (rows_tdata),
    .rows_tkeep     (rows_tkeep),
    .rows_tlast     (rows_tlast),
    .rows_tvalid    (rows_tvalid),
    .rows_tready    (rows_tready),
    .results_tdata  (results_tdata),
    .results_tlast  (results_tlast),
    .results_tvalid (results_tvalid),
    .results_tready (results_tready),
    .csr_awaddr     (csr_awaddr),
    .csr_awvalid    (csr_awvalid),
    .csr_awready    (csr_awready),
    .csr_wdata      (csr_wdata),
    .csr_wstrb      (csr_wstrb),
    .csr_wvalid     (csr_wvalid),
    .csr_wready     (csr_wready),
    .csr_bresp      (csr_bresp),
    .csr_bvalid     (csr_bvalid),
    .csr_bready     (csr_bready),
    .csr_araddr     (csr_araddr),
    .csr_arvalid    (csr_arvalid),
    .csr_arready    (csr_arready),
    .csr_rdata      (csr_rdata),
    .csr_rresp      (csr_rresp),
    .csr_rvalid     (csr_rvalid),
    .csr_rready     (csr_rready),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // CONTROL OUTPUTS
  // Sampled at every falling edge of core_clk once both resets have released.
  wire [11:0] controls = {rows_tready, results_tvalid, results_tlast, csr_awready, csr_wready,
                          csr_bvalid, csr_bresp, csr_arready, csr_rvalid, csr_rresp};

  always @(negedge core_clk)
    if (checking) begin
      cycles = cycles + 1;
      if ((^controls) === 1'bx) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("X at %t ps: rows_tready %b results_tvalid %b results_tlast %b awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b",
                   $time, rows_tready, results_tvalid, results_tlast, csr_awready, csr_wready, csr_bvalid,
                   csr_bresp, csr_arready, csr_rvalid, csr_rresp);
      end
    end

  // REGISTER ACCESS
  task write_register(input [7:0] address, input [31:0] value);
    begin
      @(negedge cfg_clk);
      csr_awaddr = address;
      csr_awvalid = 1'b1;
      csr_wdata = value;
      csr_wstrb = 4'hF;
      csr_wvalid = 1'b1;
      csr_bready = 1'b1;
      while (csr_awvalid || csr_wvalid) begin
        @(posedge cfg_clk);
        if (csr_awready)
          csr_awvalid <= 1'b0;
        if (csr_wready)
          csr_wvalid <= 1'b0;
        @(negedge cfg_clk);
      end
      while (csr_bvalid !== 1'b1)
        @(negedge cfg_clk);
      @(negedge cfg_clk);
      csr_bready = 1'b0;
    end
  endtask

  task read_register(input [7:0] address, output [31:0] value);
    begin
      @(negedge cfg_clk);
      csr_araddr = address;
      csr_arvalid = 1'b1;
      csr_rready = 1'b1;
      @(posedge cfg_clk);
      while (csr_arready !== 1'b1)
        @(posedge cfg_clk);
      @(negedge cfg_clk);
      csr_arvalid = 1'b0;
      while (csr_rvalid !== 1'b1)
        @(negedge cfg_clk);
      value = csr_rdata;
      @(negedge cfg_clk);
      csr_rready = 1'b0;
    end
  endtask

  // SEQUENCE
  // Both resets for 8 cfg_clk cycles, idle cycles, register accesses, and one
  // query of a single beat of four rows with N = 4, drained to its end.
  initial begin
    $timeformat(-12, 0, "", 0);
    repeat (8) @(posedge cfg_clk);
    #100;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    checking = 1;
    repeat (20) @(posedge core_clk);

    write_register(8'h08, 32'd4);
    read_register(8'h08, read_value);
    if (read_value !== 32'd4) begin
      $display("TOP_N reads %h", read_value);
      errors = errors + 1;
    end
    read_register(8'h04, read_value);
    if ((^read_value) === 1'bx) begin
      $display("STATUS reads %h before START", read_value);
      errors = errors + 1;
    end
    write_register(8'h00, 32'd1);

    for (tuple = 0; tuple < 4; tuple = tuple + 1) begin
      rows_tdata[128 * tuple +: 64] = 64'd100 + tuple;
      rows_tdata[128 * tuple + 64 +: 64] = 64'd0;
    end
    rows_tkeep = 64'h0001_0001_0001_0001;
    rows_tlast = 1'b1;
    @(negedge core_clk);
    rows_tvalid = 1'b1;
    @(posedge core_clk);
    while (rows_tready !== 1'b1)
      @(posedge core_clk);
    @(negedge core_clk);
    rows_tvalid = 1'b0;
    rows_tlast = 1'b0;

    results_tready = 1'b1;
    repeat (400) begin
      @(posedge core_clk);
      if (results_tvalid === 1'b1)
        results = results + 1;
    end
    read_register(8'h04, read_value);
    if ((^read_value) === 1'bx) begin
      $display("STATUS reads %h after the query", read_value);
      errors = errors + 1;
    end

    // VERDICT
    $display("FOUR-STATE %0d cycles checked, %0d results, STATUS %h", cycles, results, read_value);
    if (results != 4) begin
      $display("expected 4 results");
      errors = errors + 1;
    end
    if (errors == 0)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL %0d", errors);
    $finish;
  end

  initial begin
    #5000000;
    $display("FOUR-STATE FAIL watchdog, %0d cycles checked, %0d with an unknown control output", cycles, errors);
    $finish;
  end

endmodule
