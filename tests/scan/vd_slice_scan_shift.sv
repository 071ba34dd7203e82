// Scan shift flush

`timescale 1ns / 1ps

module vd_slice_scan_shift;

  // Run settings
  localparam realtime SHIFT_PERIOD = 40.0;
  localparam realtime DRIVE_DELAY = 10.0;
  localparam realtime SAMPLE_LEAD = 5.0;
  localparam int      CHAIN_COUNT = 6;
  localparam int      EXTRA_CYCLES = 256;
  localparam int      MAX_CYCLES = 4096;
  localparam int      SEARCH_RANGE = 16;
  localparam int      REPORT_LIMIT = 5;
  localparam real     BALANCE_LIMIT = 1.05;

  // Pins in mode shift, resets held inactive
  logic        core_clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        reg_rst_n = 1'b1;
  logic        scan_en = 1'b1;
  logic [5:0]  scan_in = 6'd0;
  logic [7:0]  in_sample0 = 8'd0;
  logic [7:0]  in_sample1 = 8'd0;
  logic        in_valid = 1'b0;
  logic        in_gate = 1'b0;
  logic [3:0]  in_set = 4'd0;
  logic [11:0] s_axi_awaddr = 12'd0;
  logic        s_axi_awvalid = 1'b0;
  logic [31:0] s_axi_wdata = 32'd0;
  logic [3:0]  s_axi_wstrb = 4'd0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = 12'd0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_rready = 1'b0;
  wire  [5:0]  scan_out;
  wire  [1:0]  out_decision;
  wire  [7:0]  out_sample0;
  wire  [7:0]  out_sample1;
  wire         out_valid;
  wire         out_gate;
  wire         s_axi_awready;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;

  // Stitched netlist
  vd_slice dut (
    .core_clk      (core_clk),
    .reg_clk       (reg_clk),
    .core_rst_n    (core_rst_n),
    .reg_rst_n     (reg_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .in_sample0    (in_sample0),
    .in_sample1    (in_sample1),
    .in_valid      (in_valid),
    .in_gate       (in_gate),
    .in_set        (in_set),
    .out_decision  (out_decision),
    .out_sample0   (out_sample0),
    .out_sample1   (out_sample1),
    .out_valid     (out_valid),
    .out_gate      (out_gate),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready)
  );

  // Keep the kit's SRAM model from printing every access
  // Its VERBOSE parameter defaults to 1. The flat netlist names each macro by its RTL path in
  // one escaped name. Icarus only warns about a defparam that names no instance, so
  // scripts/run_scan_shift.sh stops on that warning.
  defparam dut.\u_survivor/u_bank0.u_sram .VERBOSE = 0;
  defparam dut.\u_survivor/u_bank1.u_sram .VERBOSE = 0;
  defparam dut.\u_survivor/u_bank2.u_sram .VERBOSE = 0;
  defparam dut.\u_survivor/u_bank3.u_sram .VERBOSE = 0;
  defparam dut.\u_sample_delay/u_delay_ram.u_sram .VERBOSE = 0;
  defparam dut.\u_regs/u_param_ram.u_sram .VERBOSE = 0;

  // Run both clocks with the same waveform
  always #(SHIFT_PERIOD / 2) core_clk = ~core_clk;
  always #(SHIFT_PERIOD / 2) reg_clk = ~reg_clk;

  int       lengths [CHAIN_COUNT];
  int       inversions [CHAIN_COUNT];
  logic     driven [CHAIN_COUNT][MAX_CYCLES];
  logic     seen [CHAIN_COUNT][MAX_CYCLES];
  bit [31:0] lfsr [CHAIN_COUNT];
  int       cycles;
  int       failures;

  // Read the chain lengths traced from the database
  task automatic read_chains(input string path);
    int file;
    int fields;
    int chain;
    int length;
    int parity;
    int changes;
    string first;
    string last;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN FAIL: could not run, no chain file %s", path);
      $fatal(1);
    end
    for (int line = 0; line < CHAIN_COUNT; line++) begin
      fields = $fscanf(file, "%d %d %d %d %s %s\n", chain, length, parity, changes, first, last);
      if (fields != 6 || chain != line || length <= 0) begin
        $display("SCAN FAIL: could not run, line %0d of %s does not parse", line + 1, path);
        $fatal(1);
      end
      lengths[chain] = length;
      inversions[chain] = parity;
      $display("scan: chain %0d has %0d flip-flops, %0d clock changes, from %s to %s", chain, length,
               changes, first, last);
    end
    $fclose(file);
  endtask

  // Check that the chain lengths are balanced
  function automatic bit balanced();
    int shortest;
    int longest;
    shortest = lengths[0];
    longest = lengths[0];
    foreach (lengths[chain]) begin
      if (lengths[chain] < shortest) shortest = lengths[chain];
      if (lengths[chain] > longest) longest = lengths[chain];
    end
    $display("scan: chain lengths %0d to %0d, limit %0.2f times the shortest", shortest, longest,
             BALANCE_LIMIT);
    return real'(longest) <= BALANCE_LIMIT * real'(shortest);
  endfunction

  // Count the bits of a chain that differ from its input at one delay
  function automatic int mismatches(input int chain, input int delay);
    int count;
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if (seen[chain][cycle] !== (driven[chain][cycle - delay] ^ inversions[chain][0])) count++;
    end
    return count;
  endfunction

  // Judge one chain and look for the delay that it does show
  function automatic bit judge(input int chain);
    int errors;
    int shown;
    int unknown;
    errors = mismatches(chain, lengths[chain]);
    unknown = 0;
    for (int cycle = lengths[chain]; cycle < cycles; cycle++) begin
      if (seen[chain][cycle] !== 1'b0 && seen[chain][cycle] !== 1'b1) unknown++;
    end
    if (errors == 0) begin
      $display("scan: chain %0d PASS, %0d bits out after %0d shifts as they went in, %0d and %0d wrong one shift early and late",
               chain, cycles - lengths[chain], lengths[chain], mismatches(chain, lengths[chain] - 1),
               mismatches(chain, lengths[chain] + 1));
      return 1'b1;
    end
    shown = -1;
    for (int delay = lengths[chain] - SEARCH_RANGE; delay <= lengths[chain] + SEARCH_RANGE; delay++) begin
      if (delay > 0 && delay < cycles && mismatches(chain, delay) == 0) shown = delay;
    end
    $display("SCAN ERROR: chain %0d, %0d of %0d bits wrong at delay %0d, %0d unknown", chain, errors,
             cycles - lengths[chain], lengths[chain], unknown);
    if (shown >= 0) begin
      $display("SCAN ERROR: chain %0d shifts as a chain of %0d flip-flops", chain, shown);
    end else begin
      $display("SCAN ERROR: chain %0d matches no delay within %0d of its length", chain, SEARCH_RANGE);
    end
    return 1'b0;
  endfunction

  // Step every chain's pattern generator
  function automatic bit next_bit(input int chain);
    lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
    return lfsr[chain][0];
  endfunction

  initial begin
    string path;
    int longest;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN FAIL: could not run, no +chains= file given");
      $fatal(1);
    end
    read_chains(path);
    if (!balanced()) begin
      $display("SCAN FAIL: the chains are not balanced within 5%%");
      $fatal(1);
    end
    longest = 0;
    foreach (lengths[chain]) begin
      if (lengths[chain] > longest) longest = lengths[chain];
      lfsr[chain] = 32'h1d87_2b41 + 32'h0101_0101 * chain;
    end
    cycles = longest + EXTRA_CYCLES;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: could not run, %0d cycles exceed the bench limit of %0d", cycles, MAX_CYCLES);
      $fatal(1);
    end

    // Shift the patterns in and record the outputs
    $display("scan: shifting %0d cycles at %0.1f ns with scan_en high", cycles, SHIFT_PERIOD);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge core_clk);
      #(DRIVE_DELAY);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        driven[chain][cycle] = next_bit(chain);
        scan_in[chain] = driven[chain][cycle];
      end
      #(SHIFT_PERIOD - DRIVE_DELAY - SAMPLE_LEAD);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        seen[chain][cycle] = scan_out[chain];
      end
      if ((cycle + 1) % 100 == 0) begin
        $display("scan: %0d of %0d cycles shifted at %0.0f ns", cycle + 1, cycles, $realtime);
      end
    end

    // Compare each output with its input
    failures = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (!judge(chain)) failures++;
    end
    if (failures == 0) begin
      $display("SCAN PASS: all %0d chains flushed", CHAIN_COUNT);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains did not flush", failures, CHAIN_COUNT);
    end
    $finish;
  end

endmodule
