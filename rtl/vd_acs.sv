// Add-compare-select array

module vd_acs (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [32*9-1:0] branch_metric,
  output logic [15:0]     decisions
);

  logic [8*12-1:0]   state_metric;
  logic [8*4*12-1:0] predecessor_metric;
  logic [8*4*9-1:0]  state_branch_metric;

  // Route predecessor 2d + (s >> 2) and branch 8d + s to state s
  for (genvar s = 0; s < 8; s++) begin : route
    for (genvar d = 0; d < 4; d++) begin : predecessor
      assign predecessor_metric[48*s + 12*d +: 12] = state_metric[12*(2*d + s/4) +: 12];
      assign state_branch_metric[36*s + 9*d +: 9] = branch_metric[9*(8*d + s) +: 9];
    end
  end

  // Update the eight states
  vd_acs_state u_state [7:0] (
    .clk               (clk),
    .rst_n             (rst_n),
    .predecessor_metric(predecessor_metric),
    .branch_metric     (state_branch_metric),
    .state_metric      (state_metric),
    .decision          (decisions)
  );

endmodule
