// Four-state reset check

`timescale 1ns / 1ps

module vd_slice_xcheck;

  // Run settings
  localparam realtime    CORE_PERIOD = 13.333;
  localparam int         CORE_RESET_CYCLES = 4;
  localparam int         REG_RESET_CYCLES = 4;
  localparam int         LATENCY = 202;
  localparam int         LOAD_GAP = 24;
  localparam int         DATASET_STEPS = 40;
  localparam logic [3:0] DATASET_SET = 4'd5;
  localparam int         DRAIN_CYCLES = 16;
  localparam int         HANDSHAKE_LIMIT = 64;
  localparam int         WATCHDOG_CYCLES = 2000;
  localparam int         REPORT_LIMIT = 20;

  // Register map
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_STORE = 12'h400;
  // The ID of the design under test, revision 0x01 unless the run names another
`ifndef XCHECK_ID
  `define XCHECK_ID 32'h5644_0105
`endif
  localparam logic [31:0] ID_VALUE = `XCHECK_ID;
  localparam logic [1:0]  OKAY = 2'b00;

  // Pins at their idle values, both resets asserted from the start
  logic        core_clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        scan_en = 1'b0;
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

  // Design under test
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
  // Its VERBOSE parameter defaults to 1. Icarus only warns about a defparam that names no
  // instance, so scripts/run_xcheck.sh stops on that warning. The flat netlist names each macro by
  // its RTL path in one escaped name.
`ifdef XCHECK_NETLIST
  defparam dut.\u_survivor/u_bank0.u_sram .VERBOSE = 0;
  defparam dut.\u_survivor/u_bank1.u_sram .VERBOSE = 0;
  defparam dut.\u_survivor/u_bank2.u_sram .VERBOSE = 0;
  defparam dut.\u_survivor/u_bank3.u_sram .VERBOSE = 0;
  defparam dut.\u_sample_delay/u_delay_ram.u_sram .VERBOSE = 0;
  defparam dut.\u_regs/u_param_ram.u_sram .VERBOSE = 0;
`else
  defparam dut.u_survivor.u_bank0.u_sram.VERBOSE = 0;
  defparam dut.u_survivor.u_bank1.u_sram.VERBOSE = 0;
  defparam dut.u_survivor.u_bank2.u_sram.VERBOSE = 0;
  defparam dut.u_survivor.u_bank3.u_sram.VERBOSE = 0;
  defparam dut.u_sample_delay.u_delay_ram.u_sram.VERBOSE = 0;
  defparam dut.u_regs.u_param_ram.u_sram.VERBOSE = 0;
`endif

  // Divide reg_clk from core_clk in the same time step
  always #(CORE_PERIOD / 2) begin
    core_clk = !core_clk;
    if (core_clk)
      reg_clk = !reg_clk;
  end

  // Findings
  int unknown_count = 0;
  int error_count = 0;
  int report_count = 0;

  function automatic void report(input string message);
    if (report_count < REPORT_LIMIT)
      $display("xcheck: %s", message);
    else if (report_count == REPORT_LIMIT)
      $display("xcheck: further findings are counted but not printed");
    report_count++;
  endfunction

  // Keep the first place of every signal found unknown
  string first_names [$];
  string first_places [$];

  function automatic void unknown(input string name, input string place, input string value);
    bit known_before;

    unknown_count++;
    report($sformatf("UNKNOWN %s = %s at %s", name, value, place));
    known_before = 1'b0;
    foreach (first_names[index])
      if (first_names[index] == name)
        known_before = 1'b1;
    if (!known_before) begin
      first_names.push_back(name);
      first_places.push_back(place);
    end
  endfunction

  function automatic void error(input string message);
    error_count++;
    $display("xcheck: ERROR %s", message);
  endfunction

  // Model both reset synchronizers
  // The flip-flops behind a synchronizer see their reset at every edge at which its second stage
  // holds 0. Edge 0 of the core is the first edge after those at which the stage holds 1.
  logic core_stage1;
  logic core_stage2;
  logic reg_stage1;
  logic reg_stage2;
  int   core_edge = 0;
  int   reg_edge = 0;
  int   core_reset_first = -1;
  int   edge0 = -1;
  int   reg_reset_first = -1;
  bit   reg_in_reset = 1'b0;
  bit   reg_released = 1'b0;

  always @(posedge core_clk) begin
    core_edge = core_edge + 1;
    if (core_stage2 === 1'b0 && core_reset_first < 0)
      core_reset_first = core_edge;
    if (core_stage2 === 1'b0)
      edge0 = -1;
    else if (core_stage2 === 1'b1 && core_reset_first >= 0 && edge0 < 0)
      edge0 = core_edge;
    core_stage2 = core_stage1;
    core_stage1 = core_rst_n;
  end

  always @(posedge reg_clk) begin
    reg_edge = reg_edge + 1;
    reg_in_reset = reg_stage2 === 1'b0;
    if (reg_in_reset && reg_reset_first < 0)
      reg_reset_first = reg_edge;
    reg_released = reg_reset_first >= 0 && reg_stage2 === 1'b1;
    reg_stage2 = reg_stage1;
    reg_stage1 = reg_rst_n;
  end

  // Check the east port after every core edge
  // From the first edge that sees the core reset through edge 201 every east output must read 0.
  // After that out_valid and out_gate must be known, and the data must be known with out_valid.
  int east_checks = 0;
  int valid_count = 0;
  int gate_count = 0;
  int first_valid_edge = -1;

  always @(negedge core_clk) begin
    string place;

    place = $sformatf("core edge %0d (edge %0d after the release)", core_edge,
                      edge0 < 0 ? -1 : core_edge - edge0);
    if (core_reset_first >= 0) begin
      east_checks++;
      if (edge0 < 0 || core_edge < edge0 + LATENCY) begin
        if (out_valid !== 1'b0)
          unknown("out_valid", {place, ", must be 0"}, $sformatf("%b", out_valid));
        if (out_gate !== 1'b0)
          unknown("out_gate", {place, ", must be 0"}, $sformatf("%b", out_gate));
        if (out_decision !== 2'd0)
          unknown("out_decision", {place, ", must be 0"}, $sformatf("%b", out_decision));
        if (out_sample0 !== 8'd0)
          unknown("out_sample0", {place, ", must be 0"}, $sformatf("%b", out_sample0));
        if (out_sample1 !== 8'd0)
          unknown("out_sample1", {place, ", must be 0"}, $sformatf("%b", out_sample1));
      end else begin
        if ($isunknown(out_valid))
          unknown("out_valid", place, $sformatf("%b", out_valid));
        if ($isunknown(out_gate))
          unknown("out_gate", place, $sformatf("%b", out_gate));
        if (out_valid === 1'b1) begin
          if ($isunknown(out_decision))
            unknown("out_decision", {place, " with out_valid"}, $sformatf("%b", out_decision));
          if ($isunknown(out_sample0))
            unknown("out_sample0", {place, " with out_valid"}, $sformatf("%b", out_sample0));
          if ($isunknown(out_sample1))
            unknown("out_sample1", {place, " with out_valid"}, $sformatf("%b", out_sample1));
        end
      end
    end
    if (out_valid === 1'b1) begin
      valid_count++;
      if (first_valid_edge < 0)
        first_valid_edge = core_edge;
    end
    if (out_gate === 1'b1)
      gate_count++;
    if (core_edge % 100 == 0)
      $display("xcheck: core edge %0d, %0d unknown values so far", core_edge, unknown_count);
  end

  // Check the register port after every core edge
  // From the first edge that sees the register reset the handshake outputs must read 0 while it
  // lasts and until the first request. Every control output must be known after the reset, and
  // RDATA must be known with RVALID.
  bit bus_requested = 1'b0;
  int reg_checks = 0;

  always @(negedge core_clk) begin
    string place;
    string idle;

    if (reg_reset_first >= 0) begin
      reg_checks++;
      place = $sformatf("reg edge %0d (core edge %0d)", reg_edge, core_edge);
      idle = reg_in_reset ? " in reset, must be 0" : " before any request, must be 0";
      if ($isunknown(s_axi_bresp))
        unknown("s_axi_bresp", place, $sformatf("%b", s_axi_bresp));
      if ($isunknown(s_axi_rresp))
        unknown("s_axi_rresp", place, $sformatf("%b", s_axi_rresp));
      if (reg_in_reset || !bus_requested) begin
        if (s_axi_awready !== 1'b0)
          unknown("s_axi_awready", {place, idle}, $sformatf("%b", s_axi_awready));
        if (s_axi_wready !== 1'b0)
          unknown("s_axi_wready", {place, idle}, $sformatf("%b", s_axi_wready));
        if (s_axi_bvalid !== 1'b0)
          unknown("s_axi_bvalid", {place, idle}, $sformatf("%b", s_axi_bvalid));
        if (s_axi_arready !== 1'b0)
          unknown("s_axi_arready", {place, idle}, $sformatf("%b", s_axi_arready));
        if (s_axi_rvalid !== 1'b0)
          unknown("s_axi_rvalid", {place, idle}, $sformatf("%b", s_axi_rvalid));
      end else begin
        if ($isunknown(s_axi_awready))
          unknown("s_axi_awready", place, $sformatf("%b", s_axi_awready));
        if ($isunknown(s_axi_wready))
          unknown("s_axi_wready", place, $sformatf("%b", s_axi_wready));
        if ($isunknown(s_axi_bvalid))
          unknown("s_axi_bvalid", place, $sformatf("%b", s_axi_bvalid));
        if ($isunknown(s_axi_arready))
          unknown("s_axi_arready", place, $sformatf("%b", s_axi_arready));
        if ($isunknown(s_axi_rvalid))
          unknown("s_axi_rvalid", place, $sformatf("%b", s_axi_rvalid));
        if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rdata))
          unknown("s_axi_rdata", {place, " with s_axi_rvalid"}, $sformatf("%h", s_axi_rdata));
      end
    end
  end

  // Wait for the core falling edge after the next reg_clk rise
  task automatic next_reg_cycle();
    @(posedge reg_clk);
    @(negedge core_clk);
  endtask

  // Write one register
  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobe);
    int waited;

    bus_requested = 1'b1;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    waited = 0;
    while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1) && waited < HANDSHAKE_LIMIT) begin
      next_reg_cycle();
      waited++;
    end
    if (waited == HANDSHAKE_LIMIT)
      error($sformatf("no AWREADY and WREADY for the write of 0x%03h", address));
    next_reg_cycle();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_awaddr = 12'd0;
    s_axi_wdata = 32'd0;
    s_axi_wstrb = 4'd0;
    s_axi_bready = 1'b1;
    waited = 0;
    while (s_axi_bvalid !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
      next_reg_cycle();
      waited++;
    end
    if (waited == HANDSHAKE_LIMIT)
      error($sformatf("no BVALID for the write of 0x%03h", address));
    else if (s_axi_bresp !== OKAY)
      error($sformatf("BRESP %b for the write of 0x%03h", s_axi_bresp, address));
    next_reg_cycle();
    s_axi_bready = 1'b0;
  endtask

  // Read one register
  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    int waited;

    bus_requested = 1'b1;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    while (s_axi_arready !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
      next_reg_cycle();
      waited++;
    end
    if (waited == HANDSHAKE_LIMIT)
      error($sformatf("no ARREADY for the read of 0x%03h", address));
    next_reg_cycle();
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 12'd0;
    s_axi_rready = 1'b1;
    waited = 0;
    while (s_axi_rvalid !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
      next_reg_cycle();
      waited++;
    end
    data = s_axi_rdata;
    if (waited == HANDSHAKE_LIMIT)
      error($sformatf("no RVALID for the read of 0x%03h", address));
    else if (s_axi_rresp !== OKAY)
      error($sformatf("RRESP %b for the read of 0x%03h", s_axi_rresp, address));
    next_reg_cycle();
    s_axi_rready = 1'b0;
  endtask

  // Read one register and compare it
  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;

    read_register(address, data);
    $display("xcheck: read 0x%03h = 0x%08h at core edge %0d", address, data, core_edge);
    if (data !== expected)
      error($sformatf("read 0x%03h = 0x%08h, expected 0x%08h", address, data, expected));
  endtask

  // Make the store word of one pattern
  // The target is EPR4 at 16 per level, the weight is 1.0 and the offset grows with the pattern.
  function automatic logic [31:0] pattern_word(input int pattern);
    int          level;
    logic [7:0]  target;
    logic [5:0]  weight;
    logic [7:0]  offset;

    level = (pattern[3] ? 1 : -1) + (pattern[2] ? 1 : -1) - (pattern[1] ? 1 : -1)
            - (pattern[0] ? 1 : -1);
    target = 8'(16 * level);
    weight = 6'd16;
    offset = 8'(pattern);
    return {10'd0, offset, weight, target};
  endfunction

  // Give every sample pair of the dataset a known value
  function automatic logic [7:0] dataset_sample(input int step, input int index);
    return 8'((step * 37 + index * 91 + 11) % 151 - 75);
  endfunction

  // Report the result and stop
  task automatic finish_run();
    foreach (first_names[index])
      $display("xcheck: %s first unknown at %s", first_names[index], first_places[index]);
    if (unknown_count == 0 && error_count == 0) begin
      $display("XCHECK PASS: %0d core cycles, no unknown control output", core_edge);
      $finish;
    end else begin
      $display("XCHECK FAIL: %0d unknown values, %0d other errors in %0d core cycles",
               unknown_count, error_count, core_edge);
      $fatal(1, "xcheck failed");
    end
  endtask

  // Stop a run that hangs
  initial begin
    #(CORE_PERIOD * WATCHDOG_CYCLES);
    error($sformatf("the run did not finish within %0d core cycles", WATCHDOG_CYCLES));
    finish_run();
  end

  // Run the sequence
  int dataset_first_edge = -1;

  initial begin
    $display("xcheck: core_clk %0.3f ns, reg_clk %0.3f ns, both resets asserted at 0 ns",
             CORE_PERIOD, 2 * CORE_PERIOD);

    // Confirm that the outputs start unknown
    #1;
    if (!($isunknown(out_valid) && $isunknown(out_gate) && $isunknown(s_axi_awready)
          && $isunknown(s_axi_wready) && $isunknown(s_axi_bvalid) && $isunknown(s_axi_arready)
          && $isunknown(s_axi_rvalid) && $isunknown(s_axi_bresp) && $isunknown(s_axi_rresp)))
      error("a control output is known before the first clock edge");
    else
      $display("xcheck: every control output is unknown before the first clock edge");

    // Release both resets after their minimum lengths
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(negedge core_clk);
        core_rst_n = 1'b1;
        $display("xcheck: core_rst_n released at %0.3f ns after %0d core cycles", $realtime,
                 CORE_RESET_CYCLES);
      end
      begin
        repeat (2 * REG_RESET_CYCLES) @(negedge core_clk);
        reg_rst_n = 1'b1;
        $display("xcheck: reg_rst_n released at %0.3f ns after %0d reg cycles", $realtime,
                 REG_RESET_CYCLES);
      end
    join
    while (!reg_released)
      next_reg_cycle();
    $display("xcheck: core reset acted from core edge %0d, edge 0 is core edge %0d",
             core_reset_first, edge0);
    $display("xcheck: register reset acted from reg edge %0d, released at reg edge %0d",
             reg_reset_first, reg_edge);

    // Read the ID and write the parameter set
    expect_register(ADDRESS_ID, ID_VALUE);
    $display("xcheck: writing the 16 store words of set %0d", DATASET_SET);
    for (int pattern = 0; pattern < 16; pattern++)
      write_register(ADDRESS_STORE + 12'(4 * (16 * DATASET_SET + pattern)), pattern_word(pattern),
                     4'b1111);

    // Write and read back CONTROL
    write_register(ADDRESS_CONTROL, 32'h0000_0001, 4'b0001);
    expect_register(ADDRESS_CONTROL, 32'h0000_0001);

    // Select the set and wait for its load
    in_set = DATASET_SET;
    $display("xcheck: in_set %0d presented at core edge %0d", DATASET_SET, core_edge);
    repeat (LOAD_GAP) @(negedge core_clk);
    expect_register(ADDRESS_STATUS, {7'd0, 9'(LATENCY), 10'd0, 1'b0, 1'b1, DATASET_SET});

    // Run a short dataset with a store read during it
    fork
      begin
        dataset_first_edge = core_edge + 1;
        $display("xcheck: dataset of %0d steps from core edge %0d", DATASET_STEPS,
                 dataset_first_edge);
        for (int step = 0; step < DATASET_STEPS; step++) begin
          in_gate = 1'b1;
          in_valid = 1'b1;
          in_sample0 = dataset_sample(step, 0);
          in_sample1 = dataset_sample(step, 1);
          @(negedge core_clk);
        end
        in_gate = 1'b0;
        in_valid = 1'b0;
        in_sample0 = 8'd0;
        in_sample1 = 8'd0;
      end
      begin
        repeat (4) @(negedge core_clk);
        expect_register(ADDRESS_STORE + 12'(4 * (16 * DATASET_SET + 3)), pattern_word(3));
      end
    join

    // Wait for the dataset at the east port
    while (core_edge < dataset_first_edge + DATASET_STEPS + LATENCY + DRAIN_CYCLES)
      @(negedge core_clk);

    // Confirm that the data checks ran
    $display("xcheck: %0d east checks, %0d register checks, %0d valid and %0d gate steps seen",
             east_checks, reg_checks, valid_count, gate_count);
    if (valid_count != DATASET_STEPS || gate_count != DATASET_STEPS)
      error($sformatf("%0d valid and %0d gate steps at the east port, expected %0d", valid_count,
                      gate_count, DATASET_STEPS));
    else if (first_valid_edge != dataset_first_edge + LATENCY)
      error($sformatf("the dataset reached the east port at core edge %0d, expected %0d",
                      first_valid_edge, dataset_first_edge + LATENCY));

    finish_run();
  end

endmodule
