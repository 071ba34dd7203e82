// Acceptance, table loader and working tables

module vd_tables (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            gate_q,
  input  logic            valid_q,
  input  logic [3:0]      set_q,
  input  logic [1:0]      ctrl_shift,
  input  logic            reload_pulse,
  input  logic            wreq,
  output logic            grant,
  output logic            param_csb1,
  output logic [7:0]      param_addr1,
  input  logic [31:0]     param_dout1,
  output logic [16*8-1:0] target,
  output logic [16*6-1:0] weight,
  output logic [16*8-1:0] offset,
  output logic            acc_s1,
  output logic            live_s1,
  output logic [1:0]      shift_s1,
  output logic [3:0]      loaded_set,
  output logic            tables_valid,
  output logic            load_active,
  output logic            event_valid_gap,
  output logic            event_dropped
);

  // Decide readiness
  logic gate1;
  logic reload_prev;
  logic reload_pending;
  logic wreq_seen;
  logic table_write;
  logic rise;
  logic load_wanted;
  logic ready;
  logic accept;
  logic acc_next;
  logic valid_gap;
  logic dropped;
  logic dropped_q;
  logic reload_event;
  logic load_start;
  logic load_end;

  always_comb begin
    rise = gate_q && !gate1;
    load_wanted = !tables_valid || set_q != loaded_set || reload_pending;
    ready = tables_valid && !load_active && !load_wanted;
    accept = rise && ready;
    acc_next = gate_q && (rise ? ready : acc_s1);
    valid_gap = acc_next && !valid_q;
    dropped = rise && !ready;
    reload_event = reload_pulse && !reload_prev;
    load_start = load_wanted && !load_active && !gate_q && !wreq && !wreq_seen;
    load_end = table_write && param_csb1;
  end

  // Accept datasets and stretch the events
  // The registered step already holds the previous cycle's gap condition, so acc_s1 and live_s1
  // stand in for the second stretch register of valid_gap.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate1 <= 1'b1;
      acc_s1 <= 1'b0;
      live_s1 <= 1'b0;
      shift_s1 <= 2'd0;
      dropped_q <= 1'b0;
      event_dropped <= 1'b0;
      event_valid_gap <= 1'b0;
    end else begin
      gate1 <= gate_q;
      acc_s1 <= acc_next;
      live_s1 <= acc_next && valid_q;
      if (accept)
        shift_s1 <= ctrl_shift;
      dropped_q <= dropped;
      event_dropped <= dropped || dropped_q;
      event_valid_gap <= valid_gap || (acc_s1 && !live_s1);
    end
  end

  // Track reloads and store write requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reload_prev <= 1'b1;
      reload_pending <= 1'b1;
      wreq_seen <= 1'b1;
    end else begin
      reload_prev <= reload_pulse;
      reload_pending <= reload_event || (reload_pending && !load_start);
      wreq_seen <= wreq;
    end
  end

  // Sequence a load
  // Read p is captured at edge e + 1 + p and entry p is written one edge later, after the read
  // address has already moved on to p + 1.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_active <= 1'b0;
      grant <= 1'b1;
      param_csb1 <= 1'b1;
      table_write <= 1'b0;
      tables_valid <= 1'b0;
      loaded_set <= 4'd0;
    end else begin
      load_active <= load_start || (load_active && !load_end);
      grant <= !(load_start || (load_active && !load_end));
      param_csb1 <= !load_start && (param_csb1 || param_addr1[3:0] == 4'd15);
      table_write <= !param_csb1;
      if (load_end) begin
        tables_valid <= 1'b1;
        loaded_set <= param_addr1[7:4];
      end
    end
  end

  // Step the load address
  always_ff @(posedge clk) begin
    if (load_start)
      param_addr1 <= {set_q, 4'd0};
    else if (!param_csb1)
      param_addr1[3:0] <= param_addr1[3:0] + 4'd1;
  end

  // Write each entry through its own clock gate
  logic [15:0] entry_write;
  logic [15:0] entry_clk;

  for (genvar p = 0; p < 16; p++) begin : g_entry
    assign entry_write[p] = table_write && param_addr1[3:0] == 4'(p + 1);

    vd_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[p]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[p])
    );

    logic [21:0] entry;

    always_ff @(posedge entry_clk[p]) begin
      entry <= param_dout1[21:0];
    end

    assign target[8*p +: 8] = entry[7:0];
    assign weight[6*p +: 6] = entry[13:8];
    assign offset[8*p +: 8] = entry[21:14];
  end

endmodule
