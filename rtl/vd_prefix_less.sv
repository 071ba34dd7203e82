// Modulo less-than comparator

module vd_prefix_less #(
  parameter int WIDTH = 12
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic             less
);

  // Combine generate and propagate pairs in Kogge-Stone order
  function automatic logic prefix_carry(input logic [WIDTH-2:0] generate_bits,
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
    return group_generate[WIDTH-2];
  endfunction

  logic [WIDTH-1:0] inverse;
  logic [WIDTH-2:0] bit_generate;
  logic             carry;

  // Subtract as a + ~b + 1
  assign inverse = ~b;

  // Fold the carry-in into bit 0
  assign bit_generate = {a[WIDTH-2:1] & inverse[WIDTH-2:1], a[0] | inverse[0]};

  // Resolve the carry into the sign bit
  assign carry = prefix_carry(bit_generate, a[WIDTH-2:0] | inverse[WIDTH-2:0]);

  // Take the sign of the difference
  assign less = a[WIDTH-1] ^ inverse[WIDTH-1] ^ carry;

endmodule
