// East port registers

module vd_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  decision,
  input  logic [17:0] delay_word,
  output logic [1:0]  out_decision,
  output logic [7:0]  out_sample0,
  output logic [7:0]  out_sample1,
  output logic        out_valid,
  output logic        out_gate
);

  // Count the pipeline fill after reset
  logic [7:0] fill_count;
  logic       filled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_count <= 8'd0;
      filled <= 1'b0;
    end else if (!filled) begin
      fill_count <= fill_count + 8'd1;
      filled <= fill_count == 8'd201;
    end
  end

  // Register the east outputs, zero in reset and until filled
  logic open;

  always_comb begin
    open = rst_n && filled;
  end

  always_ff @(posedge clk) begin
    out_decision <= open ? decision : 2'b00;
    out_sample0 <= open ? delay_word[7:0] : 8'd0;
    out_sample1 <= open ? delay_word[15:8] : 8'd0;
    out_valid <= open && delay_word[16];
    out_gate <= open && delay_word[17];
  end

endmodule
