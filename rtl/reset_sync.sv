// Reset synchronizer of one clock domain.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_async_n,  // asserts with the port, releases on the second edge
  output logic rst_n         // both edges synchronous
);

  logic stage_one_qn;
  logic rst_delay_n;

  // ASYNCHRONOUS STAGES
  // Kit cells with an asynchronous clear have no scan equivalent, so these two
  // stay out of the chains. The first stage is cleared to 0, the second set to 1,
  // and both outputs are inverted.
  DFFASRHQNx1_ASAP7_75t_R stage_one (
    .QN     (stage_one_qn),
    .D      (1'b1),
    .RESETN (rst_in_n),
    .SETN   (1'b1),
    .CLK    (clk)
  );

  DFFASRHQNx1_ASAP7_75t_R stage_two (
    .QN     (rst_async_n),
    .D      (stage_one_qn),
    .RESETN (1'b1),
    .SETN   (rst_in_n),
    .CLK    (clk)
  );

  // SYNCHRONOUS STAGES
  always_ff @(posedge clk) begin
    rst_delay_n <= rst_async_n;
    rst_n <= rst_delay_n;
  end

endmodule
