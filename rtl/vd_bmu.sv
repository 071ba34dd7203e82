// Branch metric unit

module vd_bmu #(
  parameter int ERR_BITS = 5
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [7:0]      sample0_q,
  input  logic [7:0]      sample1_q,
  input  logic            live_s1,
  input  logic [1:0]      shift_s1,
  input  logic [16*8-1:0] target,
  input  logic [16*6-1:0] weight,
  input  logic [16*8-1:0] offset,
  output logic [32*9-1:0] branch_metric
);

  logic [16*10-1:0] metric0;
  logic [16*10-1:0] metric1;
  logic             live_s2;
  logic             live_s3;
  logic             live_s4;
  logic [1:0]       shift_s2;
  logic [1:0]       shift_s3;
  logic [1:0]       shift_s4;
  logic [32*9-1:0]  branch_next;

  // Score sample 0 against every pattern
  vd_pattern_metric #(
    .ERR_BITS(ERR_BITS)
  ) u_metric0 [15:0] (
    .clk   (clk),
    .sample(sample0_q),
    .target(target),
    .weight(weight),
    .offset(offset),
    .metric(metric0)
  );

  // Score sample 1 against every pattern
  vd_pattern_metric #(
    .ERR_BITS(ERR_BITS)
  ) u_metric1 [15:0] (
    .clk   (clk),
    .sample(sample1_q),
    .target(target),
    .weight(weight),
    .offset(offset),
    .metric(metric1)
  );

  // Pipe the live flag to S4
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_s2 <= 1'b0;
      live_s3 <= 1'b0;
      live_s4 <= 1'b0;
    end else begin
      live_s2 <= live_s1;
      live_s3 <= live_s2;
      live_s4 <= live_s3;
    end
  end

  // Pipe the shift to S4
  always_ff @(posedge clk) begin
    shift_s2 <= shift_s1;
    shift_s3 <= shift_s2;
    shift_s4 <= shift_s3;
  end

  // Sum, shift and saturate each branch
  for (genvar i = 0; i < 32; i++) begin : branch
    logic [10:0] sum;
    logic [10:0] shifted;
    logic [8:0]  saturated;

    assign sum = {1'b0, metric0[10*(i/2) +: 10]} + {1'b0, metric1[10*(i%16) +: 10]};
    assign shifted = sum >> shift_s4;
    assign saturated = (shifted[10:9] != 2'b00) ? 9'h1ff : shifted[8:0];
    assign branch_next[9*i +: 9] = live_s4 ? saturated : 9'h000;
  end

  // Register the branch metrics
  always_ff @(posedge clk) begin
    branch_metric <= branch_next;
  end

endmodule
