// Reset synchronizer

module vd_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  // Pass assertion and release through two stages
  // Neither stage has an asynchronous reset, so the internal reset changes only at a clock edge and
  // every register behind it is reset on an ordinary timed path.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  assign rst_n_out = stage2;

endmodule
