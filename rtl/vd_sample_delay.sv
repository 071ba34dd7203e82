// Sample delay memory

module vd_sample_delay (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  sample0_q,
  input  logic [7:0]  sample1_q,
  input  logic        acc_s1,
  input  logic        live_s1,
  output logic [17:0] delay_word
);

  // Copy samples to S1
  logic [15:0] samples_s1;

  always_ff @(posedge clk) begin
    samples_s1 <= {sample1_q, sample0_q};
  end

  // Register the write word
  logic [17:0] write_word;

  always_ff @(posedge clk) begin
    write_word <= {acc_s1, live_s1, samples_s1};
  end

  // Step the write address and keep both ports idle in reset
  logic [7:0] write_address;
  logic       ram_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address <= 8'd0;
      ram_idle <= 1'b1;
    end else begin
      write_address <= write_address + 8'd1;
      ram_idle <= 1'b0;
    end
  end

  // Read the word written 198 captures earlier
  // Add 59 rather than 58, because the read register loads at the same edge as the next write
  // address.
  logic [7:0] read_address;

  always_ff @(posedge clk) begin
    read_address <= write_address + 8'd59;
  end

  // Connect the delay memory
  logic [13:0] read_spare_unused;
  logic [31:0] write_data_unused;

  vd_sram_256x32 u_delay_ram (
    .clk0   (clk),
    .csb0   (ram_idle),
    .web0   (1'b0),
    .wmask0 (4'b1111),
    .addr0  (write_address),
    .din0   ({14'd0, write_word}),
    .dout0  (write_data_unused),
    .clk1   (clk),
    .csb1   (ram_idle),
    .addr1  (read_address),
    .dout1  ({read_spare_unused, delay_word})
  );

endmodule
