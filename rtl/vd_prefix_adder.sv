// Parallel-prefix adder

module vd_prefix_adder #(
  parameter int WIDTH = 12
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  // Combine generate and propagate pairs in Kogge-Stone order
  function automatic logic [WIDTH-2:0] prefix_carry(input logic [WIDTH-2:0] generate_bits,
                                                    input logic [WIDTH-2:0] propagate_bits);
    logic [WIDTH-2:0] group_generate;
    logic [WIDTH-2:0] group_propagate;
    group_generate = generate_bits;
    group_propagate = propagate_bits;
    for (int span = 1; span < WIDTH - 1; span = span * 2) begin
      for (int i = WIDTH - 2; i >= span; i--) begin
        group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i-span]);
        group_propagate[i] = group_propagate[i] & group_propagate[i-span];
      end
    end
    return group_generate;
  endfunction

  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-2:0] carry;

  // Form bit generate and propagate
  assign half_sum = a ^ b;

  // Resolve the carries into bits 1 and up
  assign carry = prefix_carry(a[WIDTH-2:0] & b[WIDTH-2:0], half_sum[WIDTH-2:0]);

  // Add the carries
  assign sum = half_sum ^ {carry, 1'b0};

endmodule
