// Add-compare-select state

module vd_acs_state (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [4*12-1:0] predecessor_metric,
  input  logic [4*9-1:0]  branch_metric,
  output logic [11:0]     state_metric,
  output logic [1:0]      decision
);

  logic [3:0][11:0] candidate;
  logic             less_1_0;
  logic             less_2_0;
  logic             less_3_0;
  logic             less_2_1;
  logic             less_3_1;
  logic             less_3_2;
  logic [3:0]       select;
  logic [11:0]      metric_next;

  // Add the branch metrics
  for (genvar d = 0; d < 4; d++) begin : add
    vd_prefix_adder #(
      .WIDTH(12)
    ) u_adder (
      .a  (predecessor_metric[12*d +: 12]),
      .b  ({3'b000, branch_metric[9*d +: 9]}),
      .sum(candidate[d])
    );
  end

  // Compare every pair modulo 4096
  vd_prefix_less #(.WIDTH(12)) u_less_1_0 (.a(candidate[1]), .b(candidate[0]), .less(less_1_0));
  vd_prefix_less #(.WIDTH(12)) u_less_2_0 (.a(candidate[2]), .b(candidate[0]), .less(less_2_0));
  vd_prefix_less #(.WIDTH(12)) u_less_3_0 (.a(candidate[3]), .b(candidate[0]), .less(less_3_0));
  vd_prefix_less #(.WIDTH(12)) u_less_2_1 (.a(candidate[2]), .b(candidate[1]), .less(less_2_1));
  vd_prefix_less #(.WIDTH(12)) u_less_3_1 (.a(candidate[3]), .b(candidate[1]), .less(less_3_1));
  vd_prefix_less #(.WIDTH(12)) u_less_3_2 (.a(candidate[3]), .b(candidate[2]), .less(less_3_2));

  // Decode the winner, ties to the lower predecessor
  // The terms are one-hot only because a state's candidates lie within 2047 of each other,
  // which keeps the modulo comparisons transitive.
  assign select[0] = !less_1_0 & !less_2_0 & !less_3_0;
  assign select[1] = less_1_0 & !less_2_1 & !less_3_1;
  assign select[2] = less_2_0 & less_2_1 & !less_3_2;
  assign select[3] = less_3_0 & less_3_1 & less_3_2;

  // Select the winning candidate as an AND-OR of one-hot terms
  assign metric_next = ({12{select[0]}} & candidate[0])
                     | ({12{select[1]}} & candidate[1])
                     | ({12{select[2]}} & candidate[2])
                     | ({12{select[3]}} & candidate[3]);

  // Register the state metric
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_metric <= '0;
    end else begin
      state_metric <= metric_next;
    end
  end

  // Register the decision
  always_ff @(posedge clk) begin
    decision <= {select[2] | select[3], select[1] | select[3]};
  end

endmodule
