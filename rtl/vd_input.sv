// West port registers

module vd_input (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] in_sample0,
  input  logic [7:0] in_sample1,
  input  logic       in_valid,
  input  logic       in_gate,
  input  logic [3:0] in_set,
  output logic [7:0] sample0_q,
  output logic [7:0] sample1_q,
  output logic       valid_q,
  output logic       gate_q,
  output logic [3:0] set_q
);

  // Capture the samples
  always_ff @(posedge clk) begin
    sample0_q <= in_sample0;
    sample1_q <= in_sample1;
  end

  // Capture the controls
  // The gate resets high, so a dataset that runs through a core reset shows no rise and is dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      gate_q <= 1'b1;
      set_q <= 4'd0;
    end else begin
      valid_q <= in_valid;
      gate_q <= in_gate;
      set_q <= in_set;
    end
  end

endmodule
