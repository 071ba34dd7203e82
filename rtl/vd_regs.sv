// Register port and parameter store

module vd_regs #(
  parameter int ERR_BITS = 5
) (
  input  logic        reg_clk,
  input  logic        rst_n,
  input  logic        core_clk,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  input  logic        grant,
  input  logic [3:0]  loaded_set,
  input  logic        tables_valid,
  input  logic        load_active,
  input  logic        event_valid_gap,
  input  logic        event_dropped,
  output logic [1:0]  ctrl_shift,
  output logic        reload_pulse,
  output logic        wreq,
  input  logic        param_csb1,
  input  logic [7:0]  param_addr1,
  output logic [31:0] param_dout1
);

  // Register words
  localparam logic [9:0] ID_WORD = 10'h000;
  localparam logic [9:0] CONTROL_WORD = 10'h001;
  localparam logic [9:0] STATUS_WORD = 10'h002;
  localparam logic [9:0] EVENTS_WORD = 10'h003;
  localparam logic [31:0] ID_VALUE = {16'h5644, 8'h01, 8'(ERR_BITS)};
  localparam logic [8:0] LATENCY = 9'd202;

  // Transaction state
  logic        write_ready;
  logic        write_pending;
  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_error;
  logic        read_ready;
  logic        read_pending;
  logic [9:0]  read_word;
  logic        read_captured;
  logic        read_error;
  logic [1:0]  events;
  logic        port_csb0;
  logic        port_web0;
  logic [7:0]  port_addr0;
  logic [31:0] store_data;

  // Decode the captured addresses
  logic write_take;
  logic write_idle;
  logic write_store;
  logic write_unmapped;
  logic write_control;
  logic write_events;
  logic read_take;
  logic read_idle;
  logic read_store;
  logic read_unmapped;
  logic port_write_busy;
  logic port_read_busy;
  logic port_read_issue;
  logic port_write_issue;

  always_comb begin
    write_take = write_ready && s_axi_awvalid && s_axi_wvalid;
    write_idle = !(write_ready || write_pending || wreq || s_axi_bvalid);
    write_store = write_word[9:8] == 2'b01;
    write_unmapped = !write_store && write_word > EVENTS_WORD;
    write_control = write_pending && write_word == CONTROL_WORD;
    write_events = write_pending && write_word == EVENTS_WORD;
    read_take = read_ready && s_axi_arvalid;
    port_write_busy = !port_csb0 && !port_web0;
    port_read_busy = !port_csb0 && port_web0;
    read_idle = !(read_ready || read_pending || port_read_busy || read_captured || s_axi_rvalid);
    read_store = read_word[9:8] == 2'b01;
    read_unmapped = !read_store && read_word > EVENTS_WORD;
    port_read_issue = read_pending && read_store;
    port_write_issue = wreq && grant && !port_write_busy && !port_read_issue;
  end

  // Accept a write
  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      write_ready <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      write_ready <= s_axi_awvalid && s_axi_wvalid && write_idle;
      write_pending <= write_take;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (write_take) begin
      write_word <= s_axi_awaddr[11:2];
      write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
  end

  // Perform register writes and request store writes
  // A store write holds wreq until the macro captures it, which then gives the response.
  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      wreq <= 1'b0;
      s_axi_bvalid <= 1'b0;
      write_error <= 1'b0;
      ctrl_shift <= 2'd0;
      reload_pulse <= 1'b0;
    end else begin
      wreq <= (write_pending && write_store) || (wreq && !port_write_busy);
      s_axi_bvalid <= (write_pending && !write_store) || port_write_busy
                      || (s_axi_bvalid && !s_axi_bready);
      if (write_pending)
        write_error <= write_unmapped;
      if (write_control && write_strobe[0])
        ctrl_shift <= write_data[1:0];
      reload_pulse <= write_control && write_strobe[1] && write_data[8];
    end
  end

  // Keep the events sticky
  // A new event wins over a clear in the same cycle.
  always_ff @(posedge reg_clk) begin
    if (!rst_n)
      events <= 2'b00;
    else if (write_events && write_strobe[0])
      events <= (events & ~write_data[1:0]) | {event_dropped, event_valid_gap};
    else
      events <= events | {event_dropped, event_valid_gap};
  end

  // Accept a read
  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      read_ready <= 1'b0;
      read_pending <= 1'b0;
      read_captured <= 1'b0;
      s_axi_rvalid <= 1'b0;
      read_error <= 1'b0;
    end else begin
      read_ready <= s_axi_arvalid && read_idle;
      read_pending <= read_take;
      read_captured <= port_read_busy;
      s_axi_rvalid <= (read_pending && !read_store) || read_captured
                      || (s_axi_rvalid && !s_axi_rready);
      if (read_pending)
        read_error <= read_unmapped;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (read_take)
      read_word <= s_axi_araddr[11:2];
  end

  // Select the read data
  // Registers are read before a write performed at the same edge takes effect.
  logic [31:0] register_value;

  always_comb begin
    case (read_word)
      ID_WORD:      register_value = ID_VALUE;
      CONTROL_WORD: register_value = {30'd0, ctrl_shift};
      STATUS_WORD:  register_value = {7'd0, LATENCY, 10'd0, load_active, tables_valid, loaded_set};
      EVENTS_WORD:  register_value = {30'd0, events};
      default:      register_value = 32'd0;
    endcase
  end

  always_ff @(posedge reg_clk) begin
    if (read_captured)
      s_axi_rdata <= store_data;
    else if (read_pending)
      s_axi_rdata <= register_value;
  end

  // Drive port 0 of the store
  // A store read takes the port before a granted write waiting in the same cycle.
  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      port_csb0 <= 1'b1;
      port_web0 <= 1'b1;
    end else begin
      port_csb0 <= !(port_read_issue || port_write_issue);
      port_web0 <= !port_write_issue;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (port_read_issue)
      port_addr0 <= read_word[7:0];
    else if (port_write_issue)
      port_addr0 <= write_word[7:0];
  end

  // Parameter store
  vd_sram_256x32 u_param_ram (
    .clk0   (reg_clk),
    .csb0   (port_csb0),
    .web0   (port_web0),
    .wmask0 (write_strobe),
    .addr0  (port_addr0),
    .din0   (write_data),
    .dout0  (store_data),
    .clk1   (core_clk),
    .csb1   (param_csb1),
    .addr1  (param_addr1),
    .dout1  (param_dout1)
  );

  // Drop the readies with the reset
  // A ready registered at the edge at which the reset takes effect would otherwise stand at the first
  // edge of the reset, which would take the transfer and clear it unanswered. rst_n is the last
  // synchronizer stage, so this costs one gate on the way out.
  assign s_axi_awready = write_ready && rst_n;
  assign s_axi_wready = write_ready && rst_n;
  assign s_axi_arready = read_ready && rst_n;
  assign s_axi_bresp = {write_error, 1'b0};
  assign s_axi_rresp = {read_error, 1'b0};

  // Mark a store write in flight until the next reg_clk edge
  logic store_write_flight;

  always_ff @(posedge reg_clk) begin
    store_write_flight <= port_write_busy;
  end

  // Arm the check once each side has shown its reset state
  // Both flags start low so that the power-up state of either domain is never judged.
  // verilator lint_off PROCASSINIT
  logic reg_side_armed = 1'b0;
  logic core_side_armed = 1'b0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge reg_clk) begin
    reg_side_armed <= reg_side_armed || !rst_n;
  end

  always_ff @(posedge core_clk) begin
    core_side_armed <= core_side_armed || param_csb1;
  end

  // Check that no load read is captured while a store write is issued or in flight
  // Both domains update on nonblocking assignments, so a core edge that meets a reg_clk edge sees
  // the reg_clk state from before that edge whatever the process order.
  always_ff @(posedge core_clk) begin
    if (reg_side_armed && core_side_armed && !param_csb1)
      assert (!port_write_busy && !store_write_flight);
  end

endmodule
