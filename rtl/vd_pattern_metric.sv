// Pattern metric unit

module vd_pattern_metric #(
  parameter int ERR_BITS = 5
) (
  input  logic       clk,
  input  logic [7:0] sample,
  input  logic [7:0] target,
  input  logic [5:0] weight,
  input  logic [7:0] offset,
  output logic [9:0] metric
);

  localparam int MAGNITUDE_BITS = ERR_BITS - 1;
  localparam int SQUARE_BITS = 2 * MAGNITUDE_BITS;
  localparam int PRODUCT_BITS = SQUARE_BITS + 6;
  localparam int SCALED_BITS = PRODUCT_BITS - 4;

  logic [8:0]                error;
  logic [8:0]                magnitude;
  logic [MAGNITUDE_BITS-1:0] clipped;
  logic [MAGNITUDE_BITS-1:0] magnitude_s1;
  logic [SQUARE_BITS-1:0]    square_s2;
  logic [PRODUCT_BITS-1:0]   product;
  logic [SCALED_BITS-1:0]    scaled;
  logic [9:0]                scaled_s3;
  logic                      overflow_s3;
  logic [10:0]               total;

  // Subtract the target
  assign error = {sample[7], sample} - {target[7], target};

  // Take the magnitude
  assign magnitude = error[8] ? -error : error;

  // Clip to the error range
  assign clipped = (magnitude[8:MAGNITUDE_BITS] != '0) ? '1 : magnitude[MAGNITUDE_BITS-1:0];

  // Register the clipped magnitude
  always_ff @(posedge clk) begin
    magnitude_s1 <= clipped;
  end

  // Square the magnitude
  always_ff @(posedge clk) begin
    square_s2 <= SQUARE_BITS'(magnitude_s1) * SQUARE_BITS'(magnitude_s1);
  end

  // Weight the square and drop four fraction bits
  assign product = PRODUCT_BITS'(weight) * PRODUCT_BITS'(square_s2);
  assign scaled = SCALED_BITS'(product >> 4);

  // Register the low ten bits and a flag for anything above them
  always_ff @(posedge clk) begin
    scaled_s3 <= scaled[9:0];
    overflow_s3 <= (scaled >> 10) != '0;
  end

  // Add the offset
  assign total = {1'b0, scaled_s3} + {3'b000, offset};

  // Saturate at 1023
  always_ff @(posedge clk) begin
    metric <= (overflow_s3 | total[10]) ? 10'h3ff : total[9:0];
  end

endmodule
