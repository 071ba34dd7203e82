// Detector slice testbench

`timescale 1ns / 1ps

module vd_slice_tb;

  // Register map
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_EVENTS = 12'h00C;
  localparam logic [11:0] ADDRESS_STORE = 12'h400;
  localparam logic [31:0] ID_VALUE = 32'h5644_0105;
  localparam int          LATENCY = 202;
  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;

  // Case storage
  localparam int          MAX_STEPS = 16384;
  localparam int          MAX_CONTROL = 256;
  localparam logic [31:0] EMPTY = 32'hFFFF_FFFF;

  // Run settings
  real    period_ns = 13.333;
  string  test_name = "workload";
  string  case_name = "";
  int     seed = 1;
  real    watchdog_us = 1000.0;
  realtime drive_delay = 3.0;
  realtime sample_delay = 1.5;

  // Pins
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
  wire  [5:0]  scan_out;
  wire  [1:0]  out_decision;
  wire  [7:0]  out_sample0;
  wire  [7:0]  out_sample1;
  wire         out_valid;
  wire         out_gate;
  wire  [11:0] s_axi_awaddr;
  wire         s_axi_awvalid;
  wire         s_axi_awready;
  wire  [31:0] s_axi_wdata;
  wire  [3:0]  s_axi_wstrb;
  wire         s_axi_wvalid;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  wire         s_axi_bready;
  wire  [11:0] s_axi_araddr;
  wire         s_axi_arvalid;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  wire         s_axi_rready;

  // Reset synchronizer models
  // Both domains pass their reset pin through two flops, so the bench knows at every edge whether the
  // design's flops see their internal reset. Edge 0 is the first core edge that does not.
  bit     core_sync1 = 1'b0;
  bit     core_sync2 = 1'b0;
  bit     reg_sync1 = 1'b0;
  bit     reg_sync2 = 1'b0;
  bit     core_in_reset = 1'b1;
  bit     reg_in_reset = 1'b1;
  longint core_cycle = 0;
  longint edge0_cycle = -1;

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

  // Register port master
  vd_axi_master u_axi (
    .clk            (reg_clk),
    .slave_in_reset (reg_in_reset),
    .awaddr         (s_axi_awaddr),
    .awvalid        (s_axi_awvalid),
    .awready        (s_axi_awready),
    .wdata          (s_axi_wdata),
    .wstrb          (s_axi_wstrb),
    .wvalid         (s_axi_wvalid),
    .wready         (s_axi_wready),
    .bresp          (s_axi_bresp),
    .bvalid         (s_axi_bvalid),
    .bready         (s_axi_bready),
    .araddr         (s_axi_araddr),
    .arvalid        (s_axi_arvalid),
    .arready        (s_axi_arready),
    .rdata          (s_axi_rdata),
    .rresp          (s_axi_rresp),
    .rvalid         (s_axi_rvalid),
    .rready         (s_axi_rready)
  );

  // Error count
  int errors = 0;
  int error_prints = 0;

  function automatic void fail(input string message);
    errors++;
    if (error_prints < 200) begin
      error_prints++;
      $display("BENCH FAIL core cycle %0d: %s", core_cycle, message);
    end
  endfunction

  // Cases
  logic [31:0] case_meta [0:3];
  logic [31:0] case_store [0:255];
  logic [31:0] case_stim [0:MAX_STEPS-1];
  logic [31:0] case_expect [0:MAX_STEPS-1];
  logic [31:0] case_control [0:MAX_CONTROL-1];
  int          case_steps = 0;
  int          case_controls = 0;
  string       case_loaded = "";
  int          case_step = -1;
  bit          control_writer_done = 1'b1;

  // Clocks
  // reg_clk toggles at every core_clk rise, so it rises with every second one. The synchronizer models
  // take the reset pins at the edge, before the clocks move; the bench never changes a reset pin at an edge.
  initial begin : clocks
    longint  period_ps;
    realtime high_time;
    realtime low_time;
    bit      leaving_reset;

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 13.333;
    period_ps = longint'(period_ns * 1000.0 + 0.5);
    high_time = (period_ps / 2) / 1000.0;
    low_time = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_time);
      core_cycle++;
      leaving_reset = core_in_reset && core_sync2;
      core_in_reset = !core_sync2;
      if (leaving_reset)
        edge0_cycle = core_cycle;
      core_sync2 = core_sync1;
      core_sync1 = core_rst_n;
      if (!reg_clk) begin
        reg_in_reset = !reg_sync2;
        reg_sync2 = reg_sync1;
        reg_sync1 = reg_rst_n;
      end
      core_clk = 1'b1;
      reg_clk = !reg_clk;
      #(high_time);
      core_clk = 1'b0;
    end
  end

  // Wait for the drive point after the next core edge
  task automatic core_tick();
    @(posedge core_clk);
    #(drive_delay);
  endtask

  task automatic core_ticks(input int count);
    repeat (count)
      core_tick();
  endtask

  // Wait for the drive point after the next reg edge
  task automatic reg_tick();
    @(posedge reg_clk);
    #(drive_delay);
  endtask

  // Wait until the drive point after core edge cycle
  task automatic wait_cycle(input longint cycle);
    while (core_cycle < cycle)
      core_tick();
  endtask

  // Random time inside the current core cycle, clear of both edges
  function automatic realtime inside_cycle();
    return 1.0 + ($urandom_range(0, 1000) / 1000.0) * (period_ns - drive_delay - 3.0);
  endfunction

  // Pin words {set, gate, valid, sample1, sample0}
  function automatic logic [23:0] pins_word(input logic [3:0] set, input logic gate, input logic valid,
                                            input logic [7:0] sample1, input logic [7:0] sample0);
    return {2'b00, set, gate, valid, sample1, sample0};
  endfunction

  task automatic drive_pins(input logic [23:0] word);
    in_sample0 = word[7:0];
    in_sample1 = word[15:8];
    in_valid = word[16];
    in_gate = word[17];
    in_set = word[21:18];
  endtask

  // Random pins for the current core cycle
  // Datasets of random length on random sets, with in_valid mostly high inside a gate.
  int random_run_left = 0;
  logic [3:0] random_sets [$];

  task automatic random_pins();
    if (random_run_left == 0) begin
      if (in_gate) begin
        in_gate = 1'b0;
        random_run_left = 1 + $urandom_range(0, 30);
        if (random_sets.size() > 0 && $urandom_range(0, 2) == 0)
          in_set = random_sets[$urandom_range(0, random_sets.size() - 1)];
      end else begin
        in_gate = 1'b1;
        random_run_left = 1 + $urandom_range(0, 60);
      end
    end
    random_run_left--;
    in_valid = in_gate ? ($urandom_range(0, 15) != 0) : 1'($urandom_range(0, 1));
    in_sample0 = 8'($urandom());
    in_sample1 = 8'($urandom());
  endtask

  task automatic random_pins_for(input int cycles);
    repeat (cycles) begin
      random_pins();
      core_tick();
    end
  endtask

  // Hold the gate low with the given set
  task automatic quiet_pins(input logic [3:0] set);
    drive_pins(pins_word(set, 1'b0, 1'b1, 8'($urandom()), 8'($urandom())));
  endtask

  // East port checks
  // After every core edge: all zero while the core is in reset and through edge 201 after it, out_valid
  // only inside out_gate, and during a case the model's word for the edge.
  bit          case_compare = 1'b0;
  longint      case_edge0 = -1;
  int          case_compare_steps = 0;
  int          case_mismatches = 0;
  logic [19:0] east_history [0:MAX_STEPS-1];
  logic [17:0] west_history [0:MAX_STEPS-1];

  function automatic string east_text(input logic [19:0] word);
    return $sformatf("gate %b valid %b decision %b sample1 %02h sample0 %02h",
                     word[19], word[18], word[17:16], word[15:8], word[7:0]);
  endfunction

  initial forever begin : east_checker
    logic [19:0] east;
    longint      edge_index;

    @(posedge core_clk);
    #(sample_delay);
    east = {out_gate, out_valid, out_decision, out_sample1, out_sample0};

    // Check the mask once the synchronizer has taken the reset pin
    if (core_cycle >= 3) begin
      if (core_in_reset && east !== 20'd0)
        fail($sformatf("east outputs not zero during core reset: %s", east_text(east)));
      if (!core_in_reset && edge0_cycle >= 0 && core_cycle - edge0_cycle < LATENCY && east !== 20'd0)
        fail($sformatf("east outputs not zero at edge %0d after the core reset: %s",
                       core_cycle - edge0_cycle, east_text(east)));
      if (out_valid && !out_gate)
        fail("out_valid high with out_gate low");
    end

    if (case_compare) begin
      edge_index = core_cycle - case_edge0;
      if (edge_index >= 0 && edge_index < case_compare_steps) begin
        east_history[edge_index] = east;
        west_history[edge_index] = {in_gate, in_valid, in_sample1, in_sample0};
        if (east !== case_expect[edge_index][19:0]) begin
          case_mismatches++;
          if (case_mismatches <= 20)
            fail($sformatf("%s edge %0d: east %s, model %s", case_loaded, edge_index, east_text(east),
                           east_text(case_expect[edge_index][19:0])));
          else
            errors++;
        end
      end
    end
  end

  // Watchdog
  initial begin : watchdog
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run still going after %0.0f us", watchdog_us));
    finish_run();
  end

  // Register access with checks
  logic [1:0] control_shadow = 2'd0;

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input logic [1:0] expected_response, input string what,
                           input int aw_delay = 0, input int w_delay = 0, input int b_delay = 0);
    logic [1:0] response;
    bit         aborted;

    u_axi.write(address, data, strobe, response, aborted, aw_delay, w_delay, b_delay);
    if (address[11:2] == ADDRESS_CONTROL[11:2] && strobe[0] && !aborted)
      control_shadow = data[1:0];
    if (aborted)
      fail($sformatf("%s: write of 0x%03h abandoned", what, address));
    else if (response !== expected_response)
      fail($sformatf("%s: write of 0x%03h answered %b, expected %b", what, address, response,
                     expected_response));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data,
                          input logic [1:0] expected_response, input string what, input int r_delay = 0);
    logic [1:0] response;
    bit         aborted;

    u_axi.read(address, data, response, aborted, r_delay);
    if (aborted)
      fail($sformatf("%s: read of 0x%03h abandoned", what, address));
    else if (response !== expected_response)
      fail($sformatf("%s: read of 0x%03h answered %b, expected %b", what, address, response,
                     expected_response));
  endtask

  task automatic reg_check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                           input string what, input logic [1:0] expected_response = OKAY, input int r_delay = 0);
    logic [31:0] data;

    reg_read(address, data, expected_response, what, r_delay);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, data,
                     expected, mask));
  endtask

  // Parameter store shadow
  logic [31:0] shadow_store [0:255];
  bit          shadow_known [0:255];

  function automatic logic [31:0] merge_bytes(input logic [31:0] old_word, input logic [31:0] new_word,
                                              input logic [3:0] strobe);
    logic [31:0] result;

    for (int b = 0; b < 4; b++)
      result[8 * b +: 8] = strobe[b] ? new_word[8 * b +: 8] : old_word[8 * b +: 8];
    return result;
  endfunction

  task automatic store_write(input int word, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                             input string what = "store write", input int aw_delay = 0, input int w_delay = 0);
    reg_write(ADDRESS_STORE + 12'(4 * word), data, strobe, OKAY, what, aw_delay, w_delay);
    shadow_store[word] = merge_bytes(shadow_store[word], data, strobe);
    if (strobe != 4'hF && !shadow_known[word])
      fail("bench: partial write to a word of unknown content");
    shadow_known[word] = shadow_known[word] || strobe == 4'hF;
  endtask

  task automatic store_check(input int word, input string what);
    reg_check(ADDRESS_STORE + 12'(4 * word), shadow_store[word], 32'hFFFF_FFFF, what);
  endtask

  // Resolve a store write cut by a register reset
  // The word must hold either its old value or the whole write.
  task automatic store_resolve(input int word, input logic [31:0] old_word, input logic [31:0] new_word,
                               input string what);
    logic [31:0] data;

    reg_read(ADDRESS_STORE + 12'(4 * word), data, OKAY, what);
    if (data !== old_word && data !== new_word)
      fail($sformatf("%s: store word %0d reads 0x%08h, neither the old 0x%08h nor the written 0x%08h",
                     what, word, data, old_word, new_word));
    shadow_store[word] = data;
    shadow_known[word] = 1'b1;
  endtask

  // STATUS word from its fields
  function automatic logic [31:0] status_word(input logic load_active, input logic tables_valid,
                                              input logic [3:0] loaded_set);
    return {7'd0, 9'(LATENCY), 10'd0, load_active, tables_valid, loaded_set};
  endfunction

  // STATUS polling
  // Back-to-back reads record load_active with the core cycle of each read's completion. Every read
  // takes the same number of cycles, so differences between completion cycles are exact.
  longint status_cycles [$];
  logic [31:0] status_values [$];
  bit     status_poll_stop = 1'b0;
  bit     status_poll_running = 1'b0;

  task automatic status_poll();
    logic [31:0] data;

    status_poll_running = 1'b1;
    while (!status_poll_stop) begin
      reg_read(ADDRESS_STATUS, data, OKAY, "STATUS poll");
      status_cycles.push_back(core_cycle);
      status_values.push_back(data);
    end
    status_poll_running = 1'b0;
  endtask

  task automatic status_poll_start();
    status_cycles.delete();
    status_values.delete();
    status_poll_stop = 1'b0;
    fork
      status_poll();
    join_none
    core_tick();
  endtask

  task automatic status_poll_end();
    status_poll_stop = 1'b1;
    wait (!status_poll_running);
  endtask

  // Check that the polled STATUS shows exactly one load
  // A load holds load_active for 17 core edges, so the reads that see it complete within 16 cycles of
  // each other, and no read between them sees it low. Reads completing at or before quiet_until must
  // see no load.
  task automatic check_one_load(input string what, input longint quiet_until, input logic [3:0] loaded_set);
    int     first;
    int     last;
    longint widest;

    first = -1;
    last = -1;
    widest = 0;
    for (int i = 0; i < status_cycles.size(); i++) begin
      if (status_values[i][5]) begin
        if (first < 0)
          first = i;
        last = i;
        if (status_cycles[i] <= quiet_until)
          fail($sformatf("%s: load active at cycle %0d, before the load may start", what, status_cycles[i]));
      end
      if (i > 0 && status_cycles[i] - status_cycles[i - 1] > widest)
        widest = status_cycles[i] - status_cycles[i - 1];
      if (status_values[i][24:16] !== 9'(LATENCY))
        fail($sformatf("%s: STATUS latency field %0d", what, status_values[i][24:16]));
    end
    if (widest > 12)
      fail($sformatf("%s: STATUS reads %0d cycles apart, too slow to see a load", what, widest));
    if (first < 0) begin
      fail($sformatf("%s: no load seen in %0d STATUS reads", what, status_cycles.size()));
      return;
    end
    if (status_cycles[last] - status_cycles[first] > 16)
      fail($sformatf("%s: load_active seen from cycle %0d to %0d, longer than one load", what,
                     status_cycles[first], status_cycles[last]));
    for (int i = first; i <= last; i++)
      if (!status_values[i][5])
        fail($sformatf("%s: load_active low at cycle %0d between two loads", what, status_cycles[i]));
    if (status_values[status_values.size() - 1][5:0] !== {2'b01, loaded_set})
      fail($sformatf("%s: STATUS ends as 0x%02h, expected 0x%02h", what,
                     status_values[status_values.size() - 1][5:0], {2'b01, loaded_set}));
    $display("  %s: one load seen from cycle %0d to %0d in %0d STATUS reads", what, status_cycles[first],
             status_cycles[last], status_cycles.size());
  endtask

  // Check that the polled STATUS shows no load
  task automatic check_no_load(input string what);
    foreach (status_values[i])
      if (status_values[i][5])
        fail($sformatf("%s: load active at cycle %0d", what, status_cycles[i]));
  endtask

  // Reset pulses
  // The pin falls at a random time inside a core cycle and rises the same time later, so a pulse of
  // n cycles is seen low by exactly n core edges. Returns the cycle of the last edge before the fall.
  task automatic core_reset_pulse(input int cycles, output longint fall_cycle);
    realtime offset;

    offset = inside_cycle();
    #(offset);
    fall_cycle = core_cycle;
    core_rst_n = 1'b0;
    #(cycles * period_ns);
    core_rst_n = 1'b1;
    #(period_ns - offset);
  endtask

  task automatic reg_reset_start();
    #(inside_cycle());
    reg_rst_n = 1'b0;
    u_axi.reset_pin_low = 1'b1;
    control_shadow = 2'd0;
  endtask

  task automatic reg_reset_end();
    #(inside_cycle());
    reg_rst_n = 1'b1;
    u_axi.reset_pin_low = 1'b0;
  endtask

  // Hold reg_rst_n low for the given number of reg cycles, from a drive point after a reg edge
  task automatic reg_reset_pulse(input int reg_cycles);
    realtime offset;

    offset = inside_cycle();
    #(offset);
    reg_rst_n = 1'b0;
    u_axi.reset_pin_low = 1'b1;
    control_shadow = 2'd0;
    #(2 * reg_cycles * period_ns);
    reg_rst_n = 1'b1;
    u_axi.reset_pin_low = 1'b0;
    #(period_ns - offset);
  endtask

  // Release core_rst_n in the current core cycle; edge 0 is three edges on
  task automatic core_reset_release(output longint edge0);
    #(inside_cycle());
    edge0 = core_cycle + 3;
    core_rst_n = 1'b1;
    core_tick();
  endtask

  // Step to a drive point whose edge 0 after a release would fall on the wanted reg_clk phase
  // reg_clk is high after a core edge that is also a reg edge; edge 0 is three core edges later.
  task automatic align_edge0(input bit on_reg_edge);
    if ((reg_clk == 1'b0) != on_reg_edge)
      core_tick();
  endtask

  // Read a case folder written by the model
  task automatic load_case(input string name);
    string folder;
    bit    bad;

    folder = {"tests/cases/", name, "/"};
    foreach (case_meta[i])
      case_meta[i] = EMPTY;
    foreach (case_store[i])
      case_store[i] = EMPTY;
    foreach (case_stim[i])
      case_stim[i] = EMPTY;
    foreach (case_expect[i])
      case_expect[i] = EMPTY;
    foreach (case_control[i])
      case_control[i] = EMPTY;
    $readmemh({folder, "meta.hex"}, case_meta);
    $readmemh({folder, "store.hex"}, case_store);
    $readmemh({folder, "stim.hex"}, case_stim);
    $readmemh({folder, "expect.hex"}, case_expect);
    $readmemh({folder, "control.hex"}, case_control);

    // Check every file's length
    case_steps = int'(case_meta[0]);
    case_controls = int'(case_meta[1]);
    bad = case_meta[3] === EMPTY || case_steps < 1 || case_steps > MAX_STEPS || case_controls > MAX_CONTROL;
    bad = bad || case_store[255] === EMPTY;
    if (!bad) begin
      bad = case_stim[case_steps - 1] === EMPTY || case_expect[case_steps - 1] === EMPTY;
      if (case_steps < MAX_STEPS)
        bad = bad || case_stim[case_steps] !== EMPTY || case_expect[case_steps] !== EMPTY;
      bad = bad || case_control[case_controls > 0 ? case_controls - 1 : 0] === EMPTY;
      bad = bad || case_control[case_controls > 0 ? case_controls : 1] !== EMPTY;
    end
    if (bad) begin
      fail($sformatf("case %s missing or malformed in %s", name, folder));
      finish_run();
    end
    case_loaded = name;
    $display("case %s: %0d steps, %0d control entries, EVENTS %0h, STATUS %02h after the case", name,
             case_steps, case_controls, case_meta[2][1:0], case_meta[3][5:0]);
  endtask

  // Value of CONTROL.bm_shift that the case has written by step
  function automatic logic [1:0] case_shift_at(input int step);
    logic [1:0] value;

    value = case_controls > 0 ? case_control[0][1:0] : 2'd0;
    for (int i = 1; i < case_controls; i++)
      if (int'(case_control[i][31:8]) <= step)
        value = case_control[i][1:0];
    return value;
  endfunction

  // Bring the store to the case's contents, writing only words that differ
  task automatic write_case_store(input bit every_word);
    int written;

    written = 0;
    for (int word = 0; word < 256; word++)
      if (every_word || !shadow_known[word] || shadow_store[word] !== case_store[word]) begin
        store_write(word, case_store[word], 4'hF, "case store");
        written++;
      end
    $display("  %0d store words written", written);
  endtask

  // Both resets, store and CONTROL as the case needs, core reset held
  task automatic case_setup(input bit every_word);
    core_tick();
    #(inside_cycle());
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    u_axi.reset_pin_low = 1'b1;
    control_shadow = 2'd0;
    core_ticks(8);
    reg_reset_end();
    core_tick();
    write_case_store(every_word);
    reg_write(ADDRESS_CONTROL, {30'd0, case_shift_at(0)}, 4'hF, OKAY, "case CONTROL");
  endtask

  // Later CONTROL entries, each written when the stimulus reaches its step
  task automatic case_control_writer();
    for (int i = 1; i < case_controls; i++) begin
      wait (case_step >= int'(case_control[i][31:8]));
      reg_write(ADDRESS_CONTROL, {30'd0, case_control[i][1:0]}, 4'hF, OKAY, "case CONTROL entry");
    end
    control_writer_done = 1'b1;
  endtask

  // Drive a case from a core reset release and compare every edge
  // The caller has released core_rst_n with edge 0 at edge0. Pins before step 0 are random, which
  // the core must ignore while in reset. Comparison stops after edge steps - 1.
  task automatic case_run(input longint edge0, input int steps, input bit random_before = 1'b1);
    case_edge0 = edge0;
    case_compare_steps = steps;
    case_mismatches = 0;
    case_step = -1;
    control_writer_done = 1'b0;
    fork
      case_control_writer();
    join_none
    if (core_cycle >= edge0)
      fail("bench: case started after its edge 0");
    while (core_cycle < edge0 - 1) begin
      if (random_before)
        random_pins();
      core_tick();
    end
    case_compare = 1'b1;
    for (int k = 0; k < steps; k++) begin
      drive_pins(case_stim[k][23:0]);
      case_step = k;
      core_tick();
      if (k % 2000 == 1999)
        $display("  %s: edge %0d, %0d mismatches", case_loaded, k, case_mismatches);
    end
    case_compare = 1'b0;
    if (edge0_cycle != edge0)
      fail($sformatf("bench: edge 0 at cycle %0d, expected %0d", edge0_cycle, edge0));
    $display("  %s: %0d edges compared, %0d mismatches", case_loaded, steps, case_mismatches);
  endtask

  // EVENTS and STATUS after the case
  task automatic case_finish();
    wait (control_writer_done);
    core_ticks(12);
    reg_check(ADDRESS_EVENTS, {30'd0, case_meta[2][1:0]}, 32'hFFFF_FFFF, {case_loaded, " EVENTS"});
    reg_check(ADDRESS_STATUS, status_word(case_meta[3][5], case_meta[3][4], case_meta[3][3:0]), 32'hFFFF_FFFF,
              {case_loaded, " STATUS"});
  endtask

  // Whole case from both resets
  task automatic run_whole_case(input string name, input bit edge0_on_reg_edge);
    longint edge0;

    load_case(name);
    case_setup(1'b1);
    align_edge0(edge0_on_reg_edge);
    core_reset_release(edge0);
    $display("  core reset released, edge 0 at cycle %0d (%s reg_clk edge)", edge0,
             edge0_on_reg_edge ? "on a" : "between");
    case_run(edge0, case_steps);
    case_finish();
  endtask

  // Throughput and latency at the pins
  // The steady window is the longest out_gate run. The latency is the shift that maps every east
  // sample pair of the window onto the west pins, with the west gate rising at the window's start.
  task automatic measure_figures(input int steps);
    int  run_start;
    int  run_length;
    int  best_start;
    int  best_length;
    int  valid_steps;
    int  latency;
    bit  fits;
    real mbps;

    best_start = 0;
    best_length = 0;
    run_start = 0;
    run_length = 0;
    for (int e = 0; e < steps; e++) begin
      if (east_history[e][19]) begin
        if (run_length == 0)
          run_start = e;
        run_length++;
        if (run_length > best_length) begin
          best_length = run_length;
          best_start = run_start;
        end
      end else begin
        run_length = 0;
      end
    end
    valid_steps = 0;
    for (int e = best_start; e < best_start + best_length; e++)
      valid_steps += east_history[e][18];
    if (best_length < 10000)
      fail($sformatf("steady window of %0d steps, at least 10000 needed", best_length));
    mbps = 2.0 * valid_steps / best_length * 1000.0 / period_ns;
    $display("  window edges %0d to %0d: %0d valid steps in %0d core cycles", best_start,
             best_start + best_length - 1, valid_steps, best_length);
    $display("FIGURE mbps %0.3f", mbps);

    // Find the latency
    latency = -1;
    for (int shift = 1; shift <= best_start && latency < 0; shift++) begin
      fits = best_start - shift - 1 >= 0 && !west_history[best_start - shift - 1][17];
      for (int e = best_start; e < best_start + best_length && fits; e++)
        fits = west_history[e - shift][17] && west_history[e - shift][15:0] == east_history[e][15:0];
      if (fits)
        latency = shift;
    end
    if (latency < 0) begin
      fail("no latency maps the east window onto the west pins");
    end else begin
      $display("FIGURE latency_cycles %0d", latency);
      if (latency != LATENCY)
        fail($sformatf("latency %0d core cycles, specified %0d", latency, LATENCY));
      if (latency > 272)
        fail($sformatf("latency %0d core cycles over the limit of 272", latency));
    end
  endtask

  // End of run
  task automatic finish_run();
    int total;

    total = errors + u_axi.errors;
    $display("FIGURE cycles %0d", core_cycle);
    $display("run %s: %0d core cycles, %0d bench errors, %0d bus errors", test_name, core_cycle, errors,
             u_axi.errors);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", total);
    $finish;
  endtask

  // Runs on a single case
  task automatic test_case(input string name, input bit edge0_on_reg_edge);
    $display("run %s: case from both resets, compared every cycle, then EVENTS and STATUS", name);
    run_whole_case(name, edge0_on_reg_edge);
  endtask

  task automatic test_workload();
    $display("run workload: long dataset compared every cycle, throughput and latency at the pins");
    run_whole_case("workload", 1'b1);
    measure_figures(case_steps);
  endtask

  // Read and write of one address accepted in the same cycle
  task automatic same_cycle_access(input logic [11:0] address, input logic [31:0] new_value,
                                   input logic [31:0] old_value, input logic [31:0] mask, input string what);
    logic [31:0] data;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    bit          write_aborted;
    bit          read_aborted;

    reg_tick();
    fork
      u_axi.write(address, new_value, 4'hF, write_response, write_aborted);
      u_axi.read(address, data, read_response, read_aborted);
    join
    if (write_aborted || read_aborted || write_response !== OKAY || read_response !== OKAY)
      fail($sformatf("%s: same-cycle access failed", what));
    if (u_axi.aw_cycle != u_axi.ar_cycle)
      fail($sformatf("%s: read accepted at reg cycle %0d, write at %0d", what, u_axi.ar_cycle, u_axi.aw_cycle));
    if ((data & mask) !== (old_value & mask))
      fail($sformatf("%s: same-cycle read returned 0x%08h, expected the old value 0x%08h", what, data, old_value));
    reg_check(address, new_value, mask, {what, " afterwards"});
  endtask

  // Event against its clear
  // Inside one accepted dataset, a step with in_valid low raises valid_gap while EVENTS is read and
  // cleared by a read and a write accepted in the same cycle. The event moves from well before to well
  // after that cycle. Every event must either be returned by the read or survive the clear.
  task automatic event_clear_sweep();
    logic [31:0] data;
    logic [31:0] final_value;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    bit          write_aborted;
    bit          read_aborted;
    longint      present;
    longint      probe;
    bit          read_bits [$];
    bit          final_bits [$];
    int          changes;

    in_gate = 1'b1;
    in_valid = 1'b1;
    core_ticks(4);
    for (int offset = -14; offset <= 8; offset++) begin
      reg_write(ADDRESS_EVENTS, 32'h3, 4'hF, OKAY, "EVENTS clear");
      reg_check(ADDRESS_EVENTS, 32'h0, 32'hFFFF_FFFF, "EVENTS before the probe");
      reg_tick();
      present = core_cycle + 20;
      probe = present + offset;
      fork
        begin
          wait_cycle(probe);
          in_valid = 1'b0;
          core_tick();
          in_valid = 1'b1;
        end
        begin
          wait_cycle(present);
          fork
            u_axi.write(ADDRESS_EVENTS, 32'h1, 4'hF, write_response, write_aborted);
            u_axi.read(ADDRESS_EVENTS, data, read_response, read_aborted);
          join
        end
      join
      if (u_axi.aw_cycle != u_axi.ar_cycle)
        fail($sformatf("EVENTS read and clear not accepted in the same cycle at offset %0d (read %0d, write %0d)",
                       offset, u_axi.ar_cycle, u_axi.aw_cycle));
      core_ticks(12);
      reg_read(ADDRESS_EVENTS, final_value, OKAY, "EVENTS after the probe");
      if (!data[0] && !final_value[0])
        fail($sformatf("valid_gap at offset %0d lost: cleared without being read", offset));
      if (data[0] && final_value[0])
        fail($sformatf("valid_gap at offset %0d both read before the clear and left after it", offset));
      read_bits.push_back(data[0]);
      final_bits.push_back(final_value[0]);
    end
    in_gate = 1'b0;

    // One change from events that were cleared to events that survived
    changes = 0;
    for (int i = 1; i < read_bits.size(); i++)
      if (read_bits[i] != read_bits[i - 1])
        changes++;
    if (changes != 1 || read_bits[0] != 1'b1 || final_bits[final_bits.size() - 1] != 1'b1)
      fail($sformatf("EVENTS against clear: %0d changes over the sweep, first read %b, last final %b", changes,
                     read_bits[0], final_bits[final_bits.size() - 1]));
    $display("  event against clear: %0d offsets, read bits %p", read_bits.size(), read_bits);
  endtask

  // Registers
  task automatic test_registers();
    logic [11:0] unmapped [$] = '{12'h010, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h040, 12'h080, 12'h100,
                                  12'h200, 12'h3FC, 12'h800, 12'h804, 12'hA00, 12'hBFC, 12'hC00, 12'hFFC};
    logic [3:0]  strobes [$] = '{4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0101, 4'b1010, 4'b0000, 4'b1111};
    int          words [$] = '{0, 37, 128, 255};
    logic [31:0] data;
    logic [1:0]  response;
    bit          aborted;
    longint      edge0;
    longint      start;

    $display("run registers: register map, strobes, events, bus handshakes");

    // Reset values with the core held in reset
    $display("registers: identity and reset values");
    core_tick();
    #(inside_cycle());
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    u_axi.reset_pin_low = 1'b1;
    control_shadow = 2'd0;
    quiet_pins(4'd5);
    core_ticks(8);
    reg_reset_end();
    core_tick();
    reg_check(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    reg_check(12'h001, ID_VALUE, 32'hFFFF_FFFF, "ID at address 0x001");
    reg_check(12'h002, ID_VALUE, 32'hFFFF_FFFF, "ID at address 0x002");
    reg_check(12'h007, 32'h0, 32'hFFFF_FFFF, "CONTROL at address 0x007");
    reg_check(ADDRESS_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after reset");
    reg_check(ADDRESS_EVENTS, 32'h0, 32'hFFFF_FFFF, "EVENTS after reset");
    reg_check(ADDRESS_STATUS, status_word(1'b0, 1'b0, 4'd0), 32'hFFFF_FFF0, "STATUS with the core in reset");

    // Unmapped addresses
    $display("registers: unmapped addresses");
    foreach (unmapped[i])
      reg_check(unmapped[i], 32'h0, 32'hFFFF_FFFF, "unmapped read", SLVERR);

    // Store window
    $display("registers: 256 store words written and read back");
    for (int word = 0; word < 256; word++)
      store_write(word, $urandom());
    for (int word = 0; word < 256; word++)
      store_check(word, "store read back");

    // Writes that must change nothing
    $display("registers: writes to unmapped and read-only addresses");
    reg_write(ADDRESS_CONTROL, 32'h2, 4'hF, OKAY, "CONTROL");
    foreach (unmapped[i])
      reg_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, SLVERR, "unmapped write");
    u_axi.write(ADDRESS_ID, 32'h0, 4'hF, response, aborted);
    u_axi.write(ADDRESS_STATUS, 32'hFFFF_FFFF, 4'hF, response, aborted);
    reg_check(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after writes");
    reg_check(ADDRESS_CONTROL, 32'h2, 32'hFFFF_FFFF, "CONTROL after unmapped writes");
    reg_check(ADDRESS_EVENTS, 32'h0, 32'hFFFF_FFFF, "EVENTS after unmapped writes");
    reg_check(ADDRESS_STATUS, status_word(1'b0, 1'b0, 4'd0), 32'hFFFF_FFF0, "STATUS after writes");
    foreach (words[i])
      store_check(words[i], "store after unmapped writes");
    store_check(1, "store after unmapped writes");

    // Store byte strobes
    $display("registers: store byte strobes");
    foreach (words[i])
      foreach (strobes[j]) begin
        store_write(words[i], $urandom(), strobes[j], "store strobe write");
        store_check(words[i], $sformatf("store after strobe %b", strobes[j]));
      end

    // CONTROL fields and strobes
    $display("registers: CONTROL fields and byte strobes");
    reg_write(ADDRESS_CONTROL, 32'h3, 4'hF, OKAY, "CONTROL");
    reg_check(ADDRESS_CONTROL, 32'h3, 32'hFFFF_FFFF, "CONTROL bm_shift 3");
    reg_write(ADDRESS_CONTROL, 32'hFFFF_FEFE, 4'hF, OKAY, "CONTROL other bits");
    reg_check(ADDRESS_CONTROL, 32'h2, 32'hFFFF_FFFF, "CONTROL ignores other bits");
    reg_write(ADDRESS_CONTROL, 32'h1, 4'b1110, OKAY, "CONTROL without byte 0");
    reg_check(ADDRESS_CONTROL, 32'h2, 32'hFFFF_FFFF, "CONTROL keeps bm_shift without its strobe");
    reg_write(ADDRESS_CONTROL, 32'h1, 4'b0001, OKAY, "CONTROL byte 0");
    reg_check(ADDRESS_CONTROL, 32'h1, 32'hFFFF_FFFF, "CONTROL bm_shift 1");

    // Post-reset load
    $display("registers: core released, post-reset load of set 5");
    align_edge0(seed % 2 == 0);
    status_poll_start();
    core_reset_release(edge0);
    wait_cycle(edge0 + 50);
    status_poll_end();
    if (status_values[0][4])
      fail("tables valid before the post-reset load");
    check_one_load("post-reset load", edge0, 4'd5);

    // Reload bit and its strobe
    $display("registers: reload bit");
    status_poll_start();
    reg_write(ADDRESS_CONTROL, 32'h0000_0101, 4'b0001, OKAY, "CONTROL reload without byte 1");
    core_ticks(40);
    status_poll_end();
    check_no_load("reload without its strobe");
    status_poll_start();
    start = core_cycle;
    reg_write(ADDRESS_CONTROL, 32'h0000_0100, 4'b0010, OKAY, "CONTROL reload");
    core_ticks(40);
    status_poll_end();
    check_one_load("reload in a gap", start, 4'd5);
    reg_check(ADDRESS_CONTROL, 32'h1, 32'hFFFF_FFFF, "CONTROL after reload, reload reads 0");

    // Second reload during a load
    status_poll_start();
    reg_write(ADDRESS_CONTROL, 32'h0000_0101, 4'hF, OKAY, "CONTROL reload");
    reg_write(ADDRESS_CONTROL, 32'h0000_0101, 4'hF, OKAY, "CONTROL reload during a load");
    core_ticks(60);
    status_poll_end();
    check_two_loads("reload during a load");

    // Dropped dataset
    $display("registers: EVENTS dropped, sticky, write one to clear");
    quiet_pins(4'd6);
    core_ticks(3);
    in_gate = 1'b1;
    core_ticks(25);
    in_gate = 1'b0;
    core_ticks(30);
    reg_check(ADDRESS_EVENTS, 32'h2, 32'hFFFF_FFFF, "EVENTS after a dropped dataset");
    reg_check(ADDRESS_EVENTS, 32'h2, 32'hFFFF_FFFF, "EVENTS dropped stays set");
    reg_write(ADDRESS_EVENTS, 32'h1, 4'hF, OKAY, "EVENTS clear valid_gap");
    reg_check(ADDRESS_EVENTS, 32'h2, 32'hFFFF_FFFF, "EVENTS dropped after clearing valid_gap");
    reg_write(ADDRESS_EVENTS, 32'h2, 4'b1110, OKAY, "EVENTS clear without byte 0");
    reg_check(ADDRESS_EVENTS, 32'h2, 32'hFFFF_FFFF, "EVENTS dropped after a clear without its strobe");
    reg_write(ADDRESS_EVENTS, 32'h2, 4'b0001, OKAY, "EVENTS clear dropped");
    reg_check(ADDRESS_EVENTS, 32'h0, 32'hFFFF_FFFF, "EVENTS after clearing dropped");

    // Gap in in_valid
    $display("registers: EVENTS valid_gap");
    in_gate = 1'b1;
    core_ticks(10);
    in_valid = 1'b0;
    core_tick();
    in_valid = 1'b1;
    core_ticks(10);
    in_gate = 1'b0;
    core_ticks(10);
    reg_check(ADDRESS_EVENTS, 32'h1, 32'hFFFF_FFFF, "EVENTS after in_valid low in a gate");
    reg_write(ADDRESS_EVENTS, 32'h2, 4'hF, OKAY, "EVENTS clear dropped");
    reg_check(ADDRESS_EVENTS, 32'h1, 32'hFFFF_FFFF, "EVENTS valid_gap after clearing dropped");
    reg_write(ADDRESS_EVENTS, 32'h1, 4'hF, OKAY, "EVENTS clear valid_gap");
    reg_check(ADDRESS_EVENTS, 32'h0, 32'hFFFF_FFFF, "EVENTS after clearing valid_gap");

    // Event against its clear
    $display("registers: valid_gap against its clear, in every phase");
    event_clear_sweep();

    // Back-pressure
    $display("registers: BREADY and RREADY held low");
    reg_write(ADDRESS_CONTROL, 32'h2, 4'hF, OKAY, "CONTROL with BREADY low", 0, 0, 12);
    reg_check(ADDRESS_CONTROL, 32'h2, 32'hFFFF_FFFF, "CONTROL with RREADY low", OKAY, 12);
    reg_check(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "ID with RREADY low", OKAY, 9);
    data = $urandom();
    reg_write(ADDRESS_STORE + 12'(4 * 77), data, 4'hF, OKAY, "store with BREADY low", 0, 0, 10);
    shadow_store[77] = data;
    reg_check(ADDRESS_STORE + 12'(4 * 77), data, 32'hFFFF_FFFF, "store with RREADY low", OKAY, 7);

    // Channel order
    $display("registers: AW before W and W before AW");
    reg_write(ADDRESS_CONTROL, 32'h3, 4'hF, OKAY, "CONTROL, AW first", 0, 5);
    reg_check(ADDRESS_CONTROL, 32'h3, 32'hFFFF_FFFF, "CONTROL after AW first");
    reg_write(ADDRESS_CONTROL, 32'h1, 4'hF, OKAY, "CONTROL, W first", 4, 0);
    reg_check(ADDRESS_CONTROL, 32'h1, 32'hFFFF_FFFF, "CONTROL after W first");
    store_write(200, $urandom(), 4'hF, "store, AW first", 0, 3);
    store_check(200, "store after AW first");
    store_write(201, $urandom(), 4'hF, "store, W first", 6, 0);
    store_check(201, "store after W first");

    // Read and write in the same cycle
    $display("registers: read and write of one address in the same cycle");
    same_cycle_access(ADDRESS_CONTROL, 32'h2, 32'h1, 32'hFFFF_FFFF, "CONTROL");
    data = $urandom();
    same_cycle_access(ADDRESS_STORE + 12'(4 * 9), data, shadow_store[9], 32'hFFFF_FFFF, "store word 9");
    shadow_store[9] = data;
    store_check(9, "store word 9");
  endtask

  // Check that the polled STATUS shows two loads back to back
  task automatic check_two_loads(input string what);
    int     first;
    int     last;

    first = -1;
    last = -1;
    foreach (status_values[i])
      if (status_values[i][5]) begin
        if (first < 0)
          first = i;
        last = i;
      end
    if (first < 0) begin
      fail($sformatf("%s: no load seen", what));
      return;
    end
    if (status_cycles[last] - status_cycles[first] < 17 || status_cycles[last] - status_cycles[first] > 40)
      fail($sformatf("%s: load_active seen from cycle %0d to %0d, not two loads", what, status_cycles[first],
                     status_cycles[last]));
    else
      $display("  %s: loads seen from cycle %0d to %0d", what, status_cycles[first], status_cycles[last]);
  endtask

  // Random register traffic
  // Store writes go to set 15 only, which no short case reads.
  bit         random_axi_stop = 1'b0;
  bit         random_axi_running = 1'b0;

  task automatic random_axi();
    int word;

    random_axi_running = 1'b1;
    while (!random_axi_stop) begin
      word = 240 + $urandom_range(0, 15);
      case ($urandom_range(0, 5))
        0: reg_check(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "random ID read");
        1: if (shadow_known[word])
             store_check(word, "random store read");
        2: store_write(word, $urandom(), shadow_known[word] ? 4'($urandom()) : 4'hF, "random store write");
        3: begin
          control_shadow = 2'($urandom());
          reg_write(ADDRESS_CONTROL, {30'd0, control_shadow}, 4'hF, OKAY, "random CONTROL write");
        end
        4: reg_check(ADDRESS_CONTROL, {30'd0, control_shadow}, 32'hFFFF_FFFF, "random CONTROL read");
        default: reg_check(12'h800 + 12'(4 * $urandom_range(0, 511)), 32'h0, 32'hFFFF_FFFF, "random unmapped read",
                           SLVERR);
      endcase
    end
    random_axi_running = 1'b0;
  endtask

  // Random pins and register traffic, then a quiet gate
  task automatic random_start(input int cycles);
    random_axi_stop = 1'b0;
    fork
      random_axi();
    join_none
    random_pins_for(cycles);
    random_axi_stop = 1'b1;
    quiet_pins(in_set);
    random_run_left = 0;
    wait (!random_axi_running);
  endtask

  // Write the parameter sets that the first steps of the loaded case use
  task automatic write_case_sets(input int steps);
    bit used [16];

    foreach (used[i])
      used[i] = 1'b0;
    for (int k = 0; k < steps; k++)
      used[case_stim[k][21:18]] = 1'b1;
    for (int set = 0; set < 16; set++)
      if (used[set])
        for (int word = 16 * set; word < 16 * set + 16; word++)
          if (!shadow_known[word] || shadow_store[word] !== case_store[word])
            store_write(word, case_store[word], 4'hF, "case set");
  endtask

  // EVENTS that the model's outputs imply for the first steps of the loaded case
  // A rise whose step is not gated at the east port was dropped, and a gated step without valid is a
  // gap. Steps whose outputs lie beyond the compared edges may add a dropped event for each rise and a
  // gap for each gated step without valid. A case whose whole run has no event has none in any prefix.
  task automatic prefix_events(input int steps, output logic [1:0] must, output logic [1:0] may);
    must = 2'b00;
    may = 2'b00;
    if (case_meta[2][1:0] == 2'b00)
      return;
    for (int n = 1; n < steps; n++) begin
      if (n + LATENCY >= steps) begin
        if (case_stim[n][17] && !case_stim[n - 1][17])
          may[1] = 1'b1;
        if (case_stim[n][17] && !case_stim[n][16])
          may[0] = 1'b1;
      end else begin
        if (case_stim[n][17] && !case_stim[n - 1][17] && !case_expect[n + LATENCY][19])
          must[1] = 1'b1;
        if (case_expect[n + LATENCY][19] && !case_expect[n + LATENCY][18])
          must[0] = 1'b1;
      end
    end
    may = may | must;
  endtask

  // Short case after a reset, from edge 0
  task automatic short_case(input longint edge0, input int steps);
    logic [31:0] data;
    logic [1:0]  must;
    logic [1:0]  may;

    case_run(edge0, steps, 1'b1);
    wait (control_writer_done);
    prefix_events(steps, must, may);
    reg_read(ADDRESS_EVENTS, data, OKAY, "EVENTS after the short case");
    if ((data[1:0] & must) != must || (data & ~{30'd0, may}) != 32'd0)
      fail($sformatf("%s: EVENTS 0x%0h after %0d steps, the model implies bits %b and allows %b", case_loaded,
                     data, steps, must, may));
  endtask

  // Resets at their minimum length in each phase of a transfer between the clocks
  localparam int TRANSFER_LOAD = 0;
  localparam int TRANSFER_RELOAD = 1;
  localparam int TRANSFER_STORE = 2;
  localparam int RESET_CORE = 0;
  localparam int RESET_REG = 1;
  localparam int RESET_BOTH = 2;

  int     scenario_count = 0;
  bit     transfer_done = 1'b1;
  bit     reg_done = 1'b1;
  longint aw_seen = 0;

  task automatic reset_scenario(input int transfer, input int kind, input int phase);
    string       names [3] = '{"load", "reload", "store write"};
    string       kinds [3] = '{"core", "reg", "both"};
    string       short_name;
    int          short_steps;
    longint      set_step;
    longint      edge0;
    longint      fall;
    int          word;
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [1:0]  shift;

    scenario_count++;
    short_name = kind == RESET_CORE && transfer != TRANSFER_STORE ? "gaps" : "gate_at_release";
    short_steps = short_name == "gaps" ? 300 : 400;
    if (kind != RESET_REG)
      load_case(short_name);
    shift = case_shift_at(0);

    // Random start state
    random_start(20 + $urandom_range(0, 60));
    quiet_pins(4'd9);
    core_ticks(24);
    if (kind == RESET_CORE) begin
      reg_write(ADDRESS_CONTROL, {30'd0, shift}, 4'hF, OKAY, "CONTROL before the reset");
      reg_write(ADDRESS_EVENTS, 32'h3, 4'hF, OKAY, "EVENTS clear before the reset");
    end

    // Start the transfer and wait for the reset phase
    transfer_done = 1'b1;
    case (transfer)
      TRANSFER_LOAD: begin
        quiet_pins(4'd7);
        set_step = core_cycle + 1;
        wait_cycle(set_step + phase);
      end
      TRANSFER_RELOAD: begin
        control_shadow = shift;
        aw_seen = u_axi.aw_cycle;
        transfer_done = 1'b0;
        fork
          begin
            logic [1:0] response;
            bit         aborted;
            u_axi.write(ADDRESS_CONTROL, {23'd0, 1'b1, 6'd0, shift}, 4'hF, response, aborted);
            transfer_done = 1'b1;
          end
        join_none
        wait (u_axi.aw_cycle != aw_seen);
        core_ticks(phase);
      end
      default: begin
        if (kind == RESET_CORE) begin
          word = 16 * 4 + phase;
          store_write(word, ~case_store[word], 4'hF, "store word spoiled before the reset");
          new_word = case_store[word];
        end else begin
          word = 240 + phase;
          new_word = $urandom();
        end
        old_word = shadow_store[word];
        quiet_pins(4'd7);
        set_step = core_cycle + 1;
        core_ticks(3);
        transfer_done = 1'b0;
        fork
          begin
            logic [1:0] response;
            bit         aborted;
            u_axi.write(ADDRESS_STORE + 12'(4 * word), new_word, 4'hF, response, aborted);
            if (kind == RESET_CORE && (aborted || response !== OKAY))
              fail("store write waiting for its grant failed across a core reset");
            transfer_done = 1'b1;
          end
        join_none
        wait_cycle(set_step + 12 + phase);
      end
    endcase
    $display("resets: %s reset in phase %0d of a %s (scenario %0d)", kinds[kind], phase, names[transfer],
             scenario_count);

    // Reset at its minimum length
    edge0 = core_cycle + 7;
    reg_done = 1'b1;
    if (kind != RESET_CORE) begin
      reg_done = 1'b0;
      fork
        begin
          reg_reset_pulse(4);
          wait (transfer_done);
          reg_check(ADDRESS_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after the register reset");
          reg_check(ADDRESS_EVENTS, 32'h0, 32'hFFFF_FFFF, "EVENTS after the register reset");
          if (transfer == TRANSFER_STORE)
            store_resolve(word, old_word, new_word, "store write cut by the register reset");
          if (kind == RESET_BOTH)
            reg_write(ADDRESS_CONTROL, {30'd0, shift}, 4'hF, OKAY, "CONTROL after the register reset");
          reg_done = 1'b1;
        end
      join_none
    end
    if (kind == RESET_REG) begin
      wait (reg_done);
      return;
    end
    core_reset_pulse(4, fall);
    if (fall + 7 != edge0)
      fail("bench: core reset pulse misplaced");

    // Short case from edge 0
    short_case(edge0, short_steps);
    wait (reg_done && transfer_done);
    if (transfer == TRANSFER_STORE && kind == RESET_CORE) begin
      shadow_store[word] = new_word;
      store_check(word, "store word written across the core reset");
    end
  endtask

  // Present a CONTROL write, an ID read or a store write delay reg cycles after the start of a register
  // reset, with the pin falling in the first or second core cycle of a reg cycle
  task automatic presented_at_reset(input int delay, input int kind, input bit late_fall);
    logic [31:0] data;
    logic [31:0] value;
    logic [1:0]  response;
    bit          aborted;

    wait (!reg_in_reset);
    repeat (2)
      reg_tick();
    value = kind == 0 ? {30'd0, 2'(delay + 1)} : $urandom();
    u_axi.hold_in_reset = 1'b1;
    fork
      begin
        if (late_fall)
          core_tick();
        reg_reset_pulse(4);
      end
      begin
        repeat (delay)
          reg_tick();
        if (kind == 1)
          u_axi.read(ADDRESS_ID, data, response, aborted);
        else if (kind == 0)
          u_axi.write(ADDRESS_CONTROL, value, 4'hF, response, aborted);
        else
          u_axi.write(ADDRESS_STORE + 12'(4 * 239), value, 4'hF, response, aborted);
      end
    join
    u_axi.hold_in_reset = 1'b0;
    if (delay >= 1 && (aborted || response !== OKAY))
      fail($sformatf("transfer %0d presented %0d reg cycles into a register reset: aborted %b, response %b",
                     kind, delay, aborted, response));
    if (delay >= 1 && kind == 1 && data !== ID_VALUE)
      fail($sformatf("ID read presented during a register reset returned 0x%08h", data));
    if (delay >= 1 && kind == 0)
      reg_check(ADDRESS_CONTROL, value, 32'hFFFF_FFFF, "CONTROL written during a register reset");
    if (delay >= 1 && kind == 2) begin
      shadow_store[239] = value;
      shadow_known[239] = 1'b1;
      store_check(239, "store word written during a register reset");
    end
    if (delay == 0 && kind == 2)
      store_resolve(239, shadow_store[239], value, "store write taken as a register reset began");
  endtask

  // Resets
  task automatic test_resets();
    logic [31:0] data;
    logic [1:0]  response;
    bit          aborted;
    bit          read_aborted;
    longint      edge0;
    longint      fall;
    int          word;
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] held_word;
    int          next_rise;

    $display("run resets: each reset alone in mid-traffic, minimum resets in every phase of a transfer");

    // Both resets, then the parameter sets of both short cases
    core_tick();
    #(inside_cycle());
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    u_axi.reset_pin_low = 1'b1;
    control_shadow = 2'd0;
    core_ticks(8);
    reg_reset_end();
    load_case("gaps");
    write_case_sets(300);
    for (int word = 240; word < 256; word++)
      store_write(word, $urandom(), 4'hF, "spare set");
    load_case("gate_at_release");
    write_case_sets(case_steps);
    random_sets = '{4'd1, 4'd4, 4'd7, 4'd9, 4'd15};
    align_edge0(1'b0);
    core_reset_release(edge0);

    // Core reset alone in a dataset
    $display("resets: core reset alone in a dataset, register traffic during the reset");
    random_start(150);
    quiet_pins(4'd9);
    core_ticks(24);
    quiet_pins(4'd7);
    core_ticks(2);
    in_gate = 1'b1;
    core_ticks(20);
    reg_write(ADDRESS_CONTROL, 32'h3, 4'hF, OKAY, "CONTROL before the core reset");
    word = 16 * 4 + 5;
    store_write(word, ~case_store[word], 4'hF, "store word spoiled before the core reset");
    in_set = 4'd4;
    core_ticks(10);
    #(inside_cycle());
    core_rst_n = 1'b0;
    reg_check(ADDRESS_CONTROL, 32'h3, 32'hFFFF_FFFF, "CONTROL kept in a core reset");
    reg_check(ADDRESS_EVENTS, 32'h2, 32'h0000_0002, "EVENTS kept in a core reset");
    reg_check(ADDRESS_STATUS, status_word(1'b0, 1'b0, 4'd0), 32'hFFFF_FFF0, "STATUS in a core reset");
    store_write(word, case_store[word], 4'hF, "store write in a core reset");
    if (core_rst_n)
      fail("bench: core reset ended before the store write");
    store_check(word, "store word written in a core reset");
    reg_write(ADDRESS_CONTROL, {30'd0, case_shift_at(0)}, 4'hF, OKAY, "CONTROL in a core reset");
    reg_write(ADDRESS_EVENTS, 32'h3, 4'hF, OKAY, "EVENTS clear in a core reset");
    reg_check(ADDRESS_EVENTS, 32'h0, 32'hFFFF_FFFF, "EVENTS cleared in a core reset");
    core_tick();
    align_edge0($urandom_range(0, 1));
    core_reset_release(edge0);
    $display("  core reset released with the gate high, edge 0 at cycle %0d", edge0);
    case_run(edge0, case_steps, 1'b0);
    case_finish();

    // Register reset alone in a dataset
    $display("resets: register reset alone in a dataset, accesses held through it");
    core_tick();
    #(inside_cycle());
    core_rst_n = 1'b0;
    reg_write(ADDRESS_CONTROL, {30'd0, case_shift_at(0)}, 4'hF, OKAY, "CONTROL in a core reset");
    reg_write(ADDRESS_EVENTS, 32'h3, 4'hF, OKAY, "EVENTS clear in a core reset");
    core_ticks(2);
    align_edge0($urandom_range(0, 1));
    core_reset_release(edge0);
    next_rise = 0;
    for (int k = 240; k < case_steps && next_rise == 0; k++)
      if (case_stim[k][17] && !case_stim[k - 1][17])
        next_rise = k;
    fork
      case_run(edge0, case_steps);
      begin
        wait (case_step >= 230);
        if (!case_stim[case_step][17])
          fail("bench: register reset meant inside a dataset");

        // Store write cut by the reset, then accesses presented during it
        word = 250;
        old_word = shadow_store[word];
        new_word = $urandom();
        held_word = $urandom();
        reg_tick();
        fork
          begin
            u_axi.write(ADDRESS_STORE + 12'(4 * word), new_word, 4'hF, response, aborted);
            wait (reg_in_reset);
            u_axi.write(ADDRESS_STORE + 12'(4 * 251), held_word, 4'hF, response, aborted);
            if (aborted || response !== OKAY)
              fail("store write held through the register reset failed");
          end
          begin
            core_ticks(1);
            reg_reset_start();
            u_axi.hold_in_reset = 1'b1;
            wait (reg_in_reset);
            reg_tick();
            u_axi.read(ADDRESS_ID, data, response, read_aborted);
            if (read_aborted || response !== OKAY || data !== ID_VALUE)
              fail($sformatf("ID read held through the register reset returned 0x%08h, %b", data, response));
          end
          begin
            core_ticks(1);
            repeat (8)
              reg_tick();
            reg_reset_end();
          end
        join
        u_axi.hold_in_reset = 1'b0;
        if (u_axi.reset_edges == 0)
          fail("bench: register reset not seen");
        shadow_store[251] = held_word;
        store_check(251, "store word written after the register reset");
        store_resolve(word, old_word, new_word, "store write cut by the register reset");
        reg_check(ADDRESS_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after the register reset");
        reg_check(ADDRESS_EVENTS, 32'h0, 32'hFFFF_FFFF, "EVENTS after the register reset");
        reg_write(ADDRESS_CONTROL, {30'd0, case_shift_at(case_step)}, 4'hF, OKAY, "CONTROL restored");
        if (case_step >= next_rise - 2)
          fail("bench: CONTROL restored after the next dataset began");
      end
    join
    case_finish();

    // Minimum resets in every phase of each transfer
    for (int phase = 0; phase <= 18; phase++)
      reset_scenario(TRANSFER_LOAD, RESET_CORE, phase);
    for (int phase = 0; phase <= 7; phase++)
      for (int kind = RESET_CORE; kind <= RESET_BOTH; kind++)
        reset_scenario(TRANSFER_RELOAD, kind, phase);
    for (int phase = 0; phase <= 9; phase++)
      for (int kind = RESET_CORE; kind <= RESET_REG; kind++)
        reset_scenario(TRANSFER_STORE, kind, phase);

    // Transfers presented as a register reset begins
    // Each is held through the reset. None may be taken at an edge at which the register domain is in
    // reset, and one first presented after the first edge that sees the pin low is taken after it.
    $display("resets: register resets as a transfer is presented");
    store_write(239, $urandom(), 4'hF, "store word before the presented transfers");
    for (int phase = 0; phase < 24; phase++)
      presented_at_reset(phase / 3, phase % 3, phase % 2);
    reg_write(ADDRESS_CONTROL, 32'h0, 4'hF, OKAY, "CONTROL after the presented transfers");

    // Short case after the last register reset
    $display("resets: core reset after the last register reset");
    load_case("gate_at_release");
    reg_write(ADDRESS_CONTROL, {30'd0, case_shift_at(0)}, 4'hF, OKAY, "CONTROL before the reset");
    core_reset_pulse(4, fall);
    short_case(fall + 7, 400);
  endtask

  // Store writes against loads
  // Each write lands on the word that the load reads in the cycle the write is presented, from before
  // the load starts to after it ends. The store wrapper's assertions stop the run on any overlap.
  longint write_done_cycle = 0;

  task automatic collision_write(input int word, input longint present, input string what);
    logic [31:0] data;

    data = $urandom();
    wait_cycle(present);
    store_write(word, data, 4'hF, what);
    write_done_cycle = core_cycle;
  endtask

  // Check that a write requested during a load waited for the grant
  // A write presented at or after the edge before a load start cannot raise its request before that
  // start, so the load runs and the grant stays low through edge start + 16. The write registers
  // follow at a reg edge after start + 17, the macro captures one reg cycle later, and only then
  // may the response come. Its handshake is therefore no earlier than start + 20.
  task automatic check_write_waited(input longint load_start, input string what);
    if (write_done_cycle < load_start + 20)
      fail($sformatf("%s: store write answered at cycle %0d, inside the load that started at %0d", what,
                     write_done_cycle, load_start));
  endtask

  // First case step at or after from with the given gate level
  function automatic int case_gate_step(input int from, input logic level);
    for (int k = from; k < case_steps; k++)
      if (case_stim[k][17] == level)
        return k;
    return case_steps;
  endfunction

  task automatic test_collision();
    int          set_now;
    int          set_next;
    int          pattern;
    int          active_set;
    int          spare_set;
    int          first_rise;
    int          rise;
    int          fall;
    int          second_fall;
    int          third_rise;
    int          loads_seen;
    longint      present;
    longint      set_step;
    longint      edge0;
    longint      fall_cycle;
    longint      start;

    $display("run collision: store writes against table loads, reloads in a gap and in a dataset");
    load_case("reload");
    active_set = case_stim[0][21:18];

    // Both resets, then the case's store
    core_tick();
    #(inside_cycle());
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    u_axi.reset_pin_low = 1'b1;
    control_shadow = 2'd0;
    core_ticks(8);
    reg_reset_end();
    write_case_store(1'b1);
    set_now = 8;
    quiet_pins(4'(set_now));
    align_edge0(1'b0);
    core_reset_release(edge0);
    core_ticks(30);

    // Writes around a load start
    $display("collision: store writes in every phase around a load start");
    for (int offset = -6; offset <= 24; offset++) begin
      set_next = set_now == 8 ? 13 : 8;
      pattern = offset < 2 ? 0 : offset > 17 ? 15 : offset - 2;
      reg_tick();
      present = core_cycle + 32;
      set_step = present - offset;
      fork
        begin
          wait_cycle(set_step - 1);
          quiet_pins(4'(set_next));
        end
        collision_write(16 * set_next + pattern, present, $sformatf("store write at offset %0d", offset));
      join
      if (offset >= 0 && offset <= 16)
        check_write_waited(set_step + 1, $sformatf("offset %0d after the set change", offset));
      core_ticks(30);
      store_check(16 * set_next + pattern, "store word written against a load");
      reg_check(ADDRESS_STATUS, status_word(1'b0, 1'b1, 4'(set_next)), 32'hFFFF_FFFF, "STATUS after the load");
      set_now = set_next;
    end

    // Writes around a core reset release on either phase of reg_clk
    // The bus only moves on reg_clk edges, so each release phase takes the offsets of one parity.
    for (int phase = 0; phase <= 1; phase++) begin
      $display("collision: store writes around a core reset released %s a reg_clk edge",
               phase == 0 ? "between" : "on");
      for (int offset = -6; offset <= 20; offset++) begin
        align_edge0(phase == 1);
        edge0 = core_cycle + 7;
        present = edge0 + offset;
        if (reg_clk == ((present - core_cycle) % 2 == 1))
          continue;
        pattern = offset < 2 ? 0 : offset > 17 ? 15 : offset - 2;
        fork
          begin
            core_reset_pulse(4, fall_cycle);
            if (fall_cycle + 7 != edge0)
              fail("bench: core reset pulse misplaced");
          end
          collision_write(16 * set_now + pattern, present, $sformatf("store write at offset %0d", offset));
        join
        if (offset >= 0 && offset <= 16)
          check_write_waited(edge0 + 1, $sformatf("offset %0d after edge 0", offset));
        wait_cycle(edge0 + 30);
        store_check(16 * set_now + pattern, "store word written against the post-reset load");
        reg_check(ADDRESS_STATUS, status_word(1'b0, 1'b1, 4'(set_now)), 32'hFFFF_FFFF,
                  "STATUS after the post-reset load");
      end
    end

    // Case with the active set spoiled, rewritten in the first gap and reloaded
    $display("collision: set %0d spoiled, rewritten in a gap and reloaded, then compared with the model",
             active_set);
    first_rise = 0;
    for (int k = 1; k < case_steps && first_rise == 0; k++)
      if (case_stim[k][17] && !case_stim[k - 1][17])
        first_rise = k;
    fall = 0;
    for (int k = first_rise; k < case_steps && fall == 0; k++)
      if (!case_stim[k][17])
        fall = k;
    rise = 0;
    for (int k = fall; k < case_steps && rise == 0; k++)
      if (case_stim[k][17])
        rise = k;
    core_tick();
    #(inside_cycle());
    core_rst_n = 1'b0;
    write_case_store(1'b0);
    for (int word = 16 * active_set; word < 16 * active_set + 16; word++)
      store_write(word, ~case_store[word], 4'hF, "active set spoiled");
    reg_write(ADDRESS_CONTROL, {30'd0, case_shift_at(0)}, 4'hF, OKAY, "case CONTROL");
    reg_write(ADDRESS_EVENTS, 32'h3, 4'hF, OKAY, "EVENTS clear");
    core_tick();
    align_edge0(1'b1);
    core_reset_release(edge0);
    fork
      case_run(edge0, case_steps);
      begin
        wait_cycle(edge0 + 20);
        reg_check(ADDRESS_STATUS, status_word(1'b0, 1'b1, 4'(active_set)), 32'hFFFF_FFFF,
                  "STATUS after the post-reset load");
        for (int word = 16 * active_set; word < 16 * active_set + 16; word++)
          store_write(word, case_store[word], 4'hF, "active set rewritten");

        // Reload in the gap
        status_poll_start();
        start = core_cycle;
        reg_write(ADDRESS_CONTROL, {23'd0, 1'b1, 6'd0, case_shift_at(0)}, 4'hF, OKAY, "reload in a gap");
        core_ticks(40);
        status_poll_end();
        check_one_load("reload in a gap", start, 4'(active_set));
        if (case_step >= first_rise - 1)
          fail($sformatf("bench: gap too short, reload done at step %0d, dataset at %0d", case_step, first_rise));

        // Reload during a dataset
        wait (case_step >= fall - 120);
        status_poll_start();
        reg_write(ADDRESS_CONTROL, {23'd0, 1'b1, 6'd0, case_shift_at(case_step)}, 4'hF, OKAY,
                  "reload in a dataset");
        wait (case_step >= fall + 30);
        status_poll_end();
        check_one_load("reload in a dataset", edge0 + fall, 4'(active_set));
        if (rise - fall < 25)
          fail("bench: gap after the dataset too short for the reload");
      end
    join
    case_finish();

    // Case with the active set rewritten in a dataset, kept through a gate fall, then reloaded
    // The case holds the new words of its set in the set above it.
    load_case("rewrite");
    active_set = case_stim[0][21:18];
    spare_set = (active_set + 1) % 16;
    first_rise = case_gate_step(1, 1'b1);
    fall = case_gate_step(first_rise, 1'b0);
    rise = case_gate_step(fall, 1'b1);
    second_fall = case_gate_step(rise, 1'b0);
    third_rise = case_gate_step(second_fall, 1'b1);
    $display("collision: set %0d rewritten in a dataset, no load at the gate fall, reload in a later gap",
             active_set);
    core_tick();
    #(inside_cycle());
    core_rst_n = 1'b0;
    write_case_store(1'b0);
    reg_write(ADDRESS_CONTROL, {30'd0, case_shift_at(0)}, 4'hF, OKAY, "case CONTROL");
    reg_write(ADDRESS_EVENTS, 32'h3, 4'hF, OKAY, "EVENTS clear");
    core_tick();
    align_edge0(1'b0);
    core_reset_release(edge0);
    fork
      case_run(edge0, case_steps);
      begin
        // Rewrite every word of the active set without a reload
        wait (case_step >= first_rise + 20);
        for (int word = 16 * active_set; word < 16 * active_set + 16; word++)
          store_write(word, case_store[word + 16 * (spare_set - active_set)], 4'hF,
                      "active set rewritten in a dataset");
        for (int word = 16 * active_set; word < 16 * active_set + 16; word++)
          store_check(word, "active set rewritten in a dataset");
        if (case_step >= fall - 40)
          fail($sformatf("bench: rewrite done at step %0d, too close to the gate fall at %0d", case_step, fall));

        // Poll STATUS from before the gate fall to the next rise
        wait (case_step >= fall - 20);
        status_poll_start();
        wait (case_step >= rise);
        status_poll_end();
        check_no_load("gate fall after the rewrite");
        loads_seen = 0;
        for (int i = 0; i < status_values.size(); i++) begin
          loads_seen += status_values[i][5];
          if (status_values[i] !== status_word(1'b0, 1'b1, 4'(active_set)))
            fail($sformatf("gate fall after the rewrite: STATUS 0x%08h at cycle %0d", status_values[i],
                           status_cycles[i]));
          if (i > 0 && status_cycles[i] - status_cycles[i - 1] > 12)
            fail($sformatf("gate fall after the rewrite: STATUS reads %0d cycles apart, too slow to see a load",
                           status_cycles[i] - status_cycles[i - 1]));
        end
        if (status_cycles.size() == 0 || status_cycles[0] > edge0 + fall
            || status_cycles[status_cycles.size() - 1] < edge0 + fall + 17)
          fail("gate fall after the rewrite: STATUS reads do not cover the gate fall and a load after it");
        $display("  gate fall after the rewrite: load seen in %0d of %0d STATUS reads from cycle %0d to %0d",
                 loads_seen, status_cycles.size(), status_cycles[0], status_cycles[status_cycles.size() - 1]);

        // Reload in the gap after the second dataset
        wait (case_step >= second_fall + 4);
        status_poll_start();
        start = core_cycle;
        reg_write(ADDRESS_CONTROL, {23'd0, 1'b1, 6'd0, case_shift_at(case_step)}, 4'hF, OKAY,
                  "reload after the rewrite");
        core_ticks(40);
        status_poll_end();
        check_one_load("reload after the rewrite", start, 4'(active_set));
        if (case_step >= third_rise - 1)
          fail($sformatf("bench: gap too short, reload done at step %0d, dataset at %0d", case_step,
                         third_rise));
      end
    join
    case_finish();
  endtask

  // Run selection
  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    foreach (shadow_known[i])
      shadow_known[i] = 1'b0;
    $display("run %s, seed %0d", test_name, seed);

    case (test_name)
      "workload": test_workload();
      "registers": test_registers();
      "resets": test_resets();
      "collision": test_collision();
      "case": test_case(case_name, seed % 2 == 1);
      "gaps", "extremes", "valid_gap", "gate_at_release": test_case(test_name, seed % 2 == 1);
      default: begin
        if (test_name.substr(0, 6) == "random_")
          test_case(test_name, seed % 2 == 1);
        else
          fail($sformatf("unknown test %s", test_name));
      end
    endcase
    finish_run();
  end

endmodule
