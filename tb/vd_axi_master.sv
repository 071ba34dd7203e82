// AXI4-Lite master and bus monitor

`timescale 1ns / 1ps

module vd_axi_master (
  input  logic        clk,
  input  logic        slave_in_reset,
  output logic [11:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [11:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  // Bench controls
  // The bench sets reset_pin_low while reg_rst_n is low. Transfers in their response phase are then
  // abandoned, and address phases are held only when hold_in_reset is set.
  realtime drive_delay = 3.0;
  realtime sample_delay = 1.5;
  int      timeout_cycles = 600;
  int      errors = 0;
  int      error_prints = 0;
  bit      reset_pin_low = 1'b0;
  bit      hold_in_reset = 1'b0;
  bit      verbose = 1'b0;
  longint  cycle = 0;
  realtime last_edge_time = -1.0;

  // Channel locks
  bit write_busy = 1'b0;
  bit read_busy = 1'b0;

  // Last handshake cycles
  longint aw_cycle;
  longint w_cycle;
  longint ar_cycle;
  longint b_cycle;
  longint r_cycle;

  // Transfer counters
  int writes_done = 0;
  int reads_done = 0;

  initial begin
    awaddr = '0;
    awvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    wvalid = 1'b0;
    bready = 1'b0;
    araddr = '0;
    arvalid = 1'b0;
    rready = 1'b0;
  end

  // Report a bus error
  function automatic void fail(input string message);
    errors++;
    if (error_prints < 20) begin
      error_prints++;
      $display("BENCH FAIL axi reg cycle %0d: %s", cycle, message);
    end
  endfunction

  // Count reg_clk edges
  always @(posedge clk) begin
    cycle <= cycle + 1;
    last_edge_time = $realtime;
  end

  // Wait for the drive point after the next edge
  task automatic tick();
    @(posedge clk);
    #(drive_delay);
  endtask

  // Align to a drive point unless already there
  task automatic align();
    if (last_edge_time < 0.0 || $realtime != last_edge_time + drive_delay)
      tick();
  endtask

  // Write one word
  // aw_delay and w_delay hold each channel back by that many reg cycles, b_delay holds bready low.
  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [1:0] response, output bit aborted,
                       input int aw_delay = 0, input int w_delay = 0, input int b_delay = 0);
    int  count;
    bit  aw_done;
    bit  w_done;
    bit  aw_next;
    bit  w_next;
    bit  b_next;
    logic [1:0] b_sample;

    while (write_busy)
      tick();
    write_busy = 1'b1;
    align();
    response = 2'bxx;
    aborted = 1'b0;
    aw_done = 1'b0;
    w_done = 1'b0;
    count = 0;
    awaddr = address;
    wdata = data;
    wstrb = strobe;

    // Address and data phases
    while (!(aw_done && w_done)) begin
      if (reset_pin_low && !hold_in_reset) begin
        aborted = 1'b1;
        break;
      end
      if (count >= aw_delay && !aw_done)
        awvalid = 1'b1;
      if (count >= w_delay && !w_done)
        wvalid = 1'b1;
      aw_next = awvalid && awready;
      w_next = wvalid && wready;
      tick();
      count++;
      if (aw_next) begin
        awvalid = 1'b0;
        aw_done = 1'b1;
        aw_cycle = cycle;
      end
      if (w_next) begin
        wvalid = 1'b0;
        w_done = 1'b1;
        w_cycle = cycle;
      end
      if (count > timeout_cycles) begin
        fail($sformatf("write 0x%03h: no AWREADY/WREADY in %0d cycles", address, timeout_cycles));
        aborted = 1'b1;
        break;
      end
    end
    awvalid = 1'b0;
    wvalid = 1'b0;

    // Response phase
    count = 0;
    while (!aborted) begin
      bready = count >= b_delay;
      b_next = bvalid && bready;
      b_sample = bresp;
      tick();
      count++;
      if (b_next) begin
        response = b_sample;
        b_cycle = cycle;
        writes_done++;
        break;
      end
      if (reset_pin_low) begin
        aborted = 1'b1;
        break;
      end
      if (count > timeout_cycles + b_delay) begin
        fail($sformatf("write 0x%03h: no BVALID in %0d cycles", address, timeout_cycles));
        aborted = 1'b1;
        break;
      end
    end
    bready = 1'b0;
    if (verbose)
      $display("axi write 0x%03h data 0x%08h strobe %b resp %b%s", address, data, strobe, response,
               aborted ? " aborted" : "");
    write_busy = 1'b0;
  endtask

  // Read one word
  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                      output bit aborted, input int r_delay = 0);
    int  count;
    bit  ar_next;
    bit  r_next;
    logic [31:0] r_data;
    logic [1:0]  r_resp;

    while (read_busy)
      tick();
    read_busy = 1'b1;
    align();
    data = 'x;
    response = 2'bxx;
    aborted = 1'b0;
    count = 0;
    araddr = address;

    // Address phase
    forever begin
      if (reset_pin_low && !hold_in_reset) begin
        aborted = 1'b1;
        break;
      end
      arvalid = 1'b1;
      ar_next = arvalid && arready;
      tick();
      count++;
      if (ar_next) begin
        ar_cycle = cycle;
        break;
      end
      if (count > timeout_cycles) begin
        fail($sformatf("read 0x%03h: no ARREADY in %0d cycles", address, timeout_cycles));
        aborted = 1'b1;
        break;
      end
    end
    arvalid = 1'b0;

    // Data phase
    count = 0;
    while (!aborted) begin
      rready = count >= r_delay;
      r_next = rvalid && rready;
      r_data = rdata;
      r_resp = rresp;
      tick();
      count++;
      if (r_next) begin
        data = r_data;
        response = r_resp;
        r_cycle = cycle;
        reads_done++;
        break;
      end
      if (reset_pin_low) begin
        aborted = 1'b1;
        break;
      end
      if (count > timeout_cycles + r_delay) begin
        fail($sformatf("read 0x%03h: no RVALID in %0d cycles", address, timeout_cycles));
        aborted = 1'b1;
        break;
      end
    end
    rready = 1'b0;
    if (verbose)
      $display("axi read 0x%03h data 0x%08h resp %b%s", address, data, response, aborted ? " aborted" : "");
    read_busy = 1'b0;
  endtask

  // Monitor state, values after the previous edge
  logic        awready_prev = 1'b0;
  logic        wready_prev = 1'b0;
  logic        arready_prev = 1'b0;
  logic        bvalid_prev = 1'b0;
  logic [1:0]  bresp_prev = 2'b00;
  logic        rvalid_prev = 1'b0;
  logic [31:0] rdata_prev = '0;
  logic [1:0]  rresp_prev = 2'b00;
  int          writes_open = 0;
  int          reads_open = 0;
  int          reset_edges = 0;

  // Check the slave after every edge
  // Master outputs still hold their pre-edge values at the sample point, the slave outputs their new ones.
  initial forever begin
    @(posedge clk);
    #(sample_delay);

    // Judge nothing before the synchronizer has taken the reset pin
    if (cycle < 3) begin
      writes_open = 0;
      reads_open = 0;
    end else if (slave_in_reset) begin
      reset_edges++;
      if (awready || wready || arready || bvalid || rvalid)
        fail($sformatf("slave handshake during reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                       awready, wready, arready, bvalid, rvalid));
      if ((awvalid && awready_prev) || (wvalid && wready_prev) || (arvalid && arready_prev))
        fail($sformatf("transfer taken at an edge in reset: aw %b w %b ar %b",
                       awvalid && awready_prev, wvalid && wready_prev, arvalid && arready_prev));
      writes_open = 0;
      reads_open = 0;
    end else begin

      // Write address and data together
      if (awready !== wready)
        fail($sformatf("AWREADY %b and WREADY %b differ", awready, wready));
      if (awready && awready_prev)
        fail("AWREADY high for two cycles");
      if (awready && !(awvalid && wvalid))
        fail("AWREADY raised without both AWVALID and WVALID");
      if (awvalid && awready_prev && wvalid && wready_prev)
        writes_open++;

      // Write response held until taken
      if (bvalid_prev && !bready && !(bvalid && bresp == bresp_prev))
        fail("BVALID or BRESP changed before BREADY");
      if (bvalid_prev && bready)
        writes_open--;
      if (bvalid && !(bvalid_prev && !bready) && writes_open <= 0)
        fail("BVALID without an accepted write");

      // Read address
      if (arready && arready_prev)
        fail("ARREADY high for two cycles");
      if (arready && !arvalid)
        fail("ARREADY raised without ARVALID");
      if (arvalid && arready_prev)
        reads_open++;

      // Read data held until taken
      if (rvalid_prev && !rready && !(rvalid && rdata == rdata_prev && rresp == rresp_prev))
        fail("RVALID, RDATA or RRESP changed before RREADY");
      if (rvalid_prev && rready)
        reads_open--;
      if (rvalid && !(rvalid_prev && !rready) && reads_open <= 0)
        fail("RVALID without an accepted read");
    end

    awready_prev = awready;
    wready_prev = wready;
    arready_prev = arready;
    bvalid_prev = bvalid;
    bresp_prev = bresp;
    rvalid_prev = rvalid;
    rdata_prev = rdata;
    rresp_prev = rresp;
  end

endmodule
