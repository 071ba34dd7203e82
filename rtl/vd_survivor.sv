// Survivor memory and traceback

module vd_survivor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] decisions,
  output logic [1:0]  decision
);

  // Count the schedule
  // Before edge e the count holds e - 129 modulo 2048, so that bits 5:0 are the index of the
  // traceback read issued at that edge, bits 10:6 its block, and bit 0 marks the write edges.
  logic [10:0] schedule;

  always_ff @(posedge clk) begin
    if (!rst_n)
      schedule <= 11'd1919;
    else
      schedule <= schedule + 11'd1;
  end

  // Pack two steps per word
  logic [15:0] newer_step;
  logic [15:0] older_step;

  always_ff @(posedge clk) begin
    newer_step <= decisions;
    older_step <= newer_step;
  end

  // Issue one write and one read
  logic [4:0]  write_block;
  logic [4:0]  read_block;
  logic [3:0]  write_bank;
  logic [3:0]  read_bank;
  logic [7:0]  write_address;
  logic [7:0]  read_address;
  logic [3:0]  bank_csb;
  logic [3:0]  bank_web;

  always_comb begin
    write_block = schedule[10:6] + 5'd2;
    read_block = schedule[10:6] + {4'd0, !schedule[5]};
    for (int bank = 0; bank < 4; bank++) begin
      write_bank[bank] = schedule[0] && write_block[1:0] == bank[1:0];
      read_bank[bank] = read_block[1:0] == bank[1:0];
    end
  end

  always_ff @(posedge clk) begin
    write_address <= {write_block[4:2], schedule[5:1]};
    read_address <= {read_block[4:2], ~schedule[4:0]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_csb <= 4'b1111;
      bank_web <= 4'b1111;
    end else begin
      bank_csb <= ~(write_bank | read_bank);
      bank_web <= ~write_bank;
    end
  end

  // Connect the survivor banks
  // Port 1 is never read, so it is tied off with its clock. Left on the clock, its pins at the
  // far core edges took a clock branch of about 900 um and over 2.8 ns of slew (run r15).
  logic [7:0]  bank_address [4];
  logic [31:0] bank_data [4];
  logic [31:0] bank_unused [4];

  always_comb begin
    for (int bank = 0; bank < 4; bank++)
      bank_address[bank] = bank_web[bank] ? read_address : write_address;
  end

  vd_sram_256x32 u_bank0 (
    .clk0   (clk),
    .csb0   (bank_csb[0]),
    .web0   (bank_web[0]),
    .wmask0 (4'b1111),
    .addr0  (bank_address[0]),
    .din0   ({newer_step, older_step}),
    .dout0  (bank_data[0]),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  (bank_unused[0])
  );

  vd_sram_256x32 u_bank1 (
    .clk0   (clk),
    .csb0   (bank_csb[1]),
    .web0   (bank_web[1]),
    .wmask0 (4'b1111),
    .addr0  (bank_address[1]),
    .din0   ({newer_step, older_step}),
    .dout0  (bank_data[1]),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  (bank_unused[1])
  );

  vd_sram_256x32 u_bank2 (
    .clk0   (clk),
    .csb0   (bank_csb[2]),
    .web0   (bank_web[2]),
    .wmask0 (4'b1111),
    .addr0  (bank_address[2]),
    .din0   ({newer_step, older_step}),
    .dout0  (bank_data[2]),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  (bank_unused[2])
  );

  vd_sram_256x32 u_bank3 (
    .clk0   (clk),
    .csb0   (bank_csb[3]),
    .web0   (bank_web[3]),
    .wmask0 (4'b1111),
    .addr0  (bank_address[3]),
    .din0   ({newer_step, older_step}),
    .dout0  (bank_data[3]),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  (bank_unused[3])
  );

  // Select the bank read at this edge
  logic [3:0] read_select;

  always_ff @(posedge clk) begin
    read_select <= ~bank_csb & bank_web;
  end

  // Register the read word
  logic [31:0] read_word;
  logic [31:0] selected_word;

  always_comb begin
    selected_word = 32'd0;
    for (int bank = 0; bank < 4; bank++)
      selected_word = selected_word | ({32{read_select[bank]}} & bank_data[bank]);
  end

  always_ff @(posedge clk) begin
    read_word <= selected_word;
  end

  // Flag the word stage
  logic [6:0] word_index;
  logic       word_first;
  logic [1:0] reverse_load;

  always_comb begin
    word_index = schedule[6:0] - 7'd2;
  end

  always_ff @(posedge clk) begin
    word_first <= word_index[5:0] == 6'd0;
    reverse_load[0] <= word_index[5] && !word_index[6];
    reverse_load[1] <= word_index[5] && word_index[6];
  end

  // Step the pointer through both halves of the word
  logic [2:0] pointer;
  logic [2:0] pointer_start;
  logic [2:0] pointer_middle;
  logic [1:0] high_choice;
  logic [1:0] low_choice;
  logic [1:0] pair_odd;
  logic [1:0] pair_even;

  always_comb begin
    pointer_start = word_first ? 3'd0 : pointer;
    high_choice = read_word[16 + 2 * pointer_start +: 2];
    pointer_middle = {high_choice, pointer_start[2]};
    low_choice = read_word[2 * pointer_middle +: 2];
    pair_odd = pointer_start[1:0];
    pair_even = pointer_middle[1:0];
  end

  always_ff @(posedge clk) begin
    pointer <= {low_choice, pointer_middle[2]};
  end

  // Gate the reversal halves
  logic [1:0] reverse_clk;

  vd_clock_gate u_reverse_gate0 (
    .clk         (clk),
    .enable      (reverse_load[0]),
    .test_enable (scan_en),
    .gated_clk   (reverse_clk[0])
  );

  vd_clock_gate u_reverse_gate1 (
    .clk         (clk),
    .enable      (reverse_load[1]),
    .test_enable (scan_en),
    .gated_clk   (reverse_clk[1])
  );

  // Shift decoded pairs into the reversal halves
  // Words arrive from the last to the first, so after 32 loads the pair of step m of the block
  // sits at bits 2m+1:2m.
  logic [127:0] reverse0;
  logic [127:0] reverse1;

  always_ff @(posedge reverse_clk[0]) begin
    reverse0 <= {reverse0[123:0], pair_odd, pair_even};
  end

  always_ff @(posedge reverse_clk[1]) begin
    reverse1 <= {reverse1[123:0], pair_odd, pair_even};
  end

  // Arrange the pairs by count value
  // The pair of step m of a block leaves at the edge where the count is 64h + m + 66 modulo 128,
  // h being the block's half. Step 0 leaves at the same edge that decodes it, so its pair comes
  // straight from the pointer logic instead of the buffer.
  logic [1:0] leaving [128];

  always_comb begin
    for (int index = 0; index < 128; index++) begin
      if ((index + 62) % 64 == 0)
        leaving[index] = pair_even;
      else if ((index + 62) % 128 < 64)
        leaving[index] = reverse0[2 * ((index + 62) % 64) +: 2];
      else
        leaving[index] = reverse1[2 * ((index + 62) % 64) +: 2];
    end
  end

  // Register the pair for the east port
  always_ff @(posedge clk) begin
    decision <= leaving[schedule[6:0]];
  end

endmodule
