// Viterbi detector slice

module vd_slice #(
  parameter int ERR_BITS = 5
) (
  input  logic        core_clk,
  input  logic        reg_clk,
  input  logic        core_rst_n,
  input  logic        reg_rst_n,
  input  logic        scan_en,
  input  logic [5:0]  scan_in,
  output logic [5:0]  scan_out,
  input  logic [7:0]  in_sample0,
  input  logic [7:0]  in_sample1,
  input  logic        in_valid,
  input  logic        in_gate,
  input  logic [3:0]  in_set,
  output logic [1:0]  out_decision,
  output logic [7:0]  out_sample0,
  output logic [7:0]  out_sample1,
  output logic        out_valid,
  output logic        out_gate,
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
  input  logic        s_axi_rready
);

  // Internal resets
  logic core_reset_n;
  logic reg_reset_n;

  vd_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_reset_n)
  );

  vd_reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .rst_n_out (reg_reset_n)
  );

  // West port registers
  logic [7:0] sample0_q;
  logic [7:0] sample1_q;
  logic       valid_q;
  logic       gate_q;
  logic [3:0] set_q;

  vd_input u_input (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .in_sample0 (in_sample0),
    .in_sample1 (in_sample1),
    .in_valid   (in_valid),
    .in_gate    (in_gate),
    .in_set     (in_set),
    .sample0_q  (sample0_q),
    .sample1_q  (sample1_q),
    .valid_q    (valid_q),
    .gate_q     (gate_q),
    .set_q      (set_q)
  );

  // Acceptance and working tables
  logic [1:0]      ctrl_shift;
  logic            reload_pulse;
  logic            wreq;
  logic            grant;
  logic            param_csb1;
  logic [7:0]      param_addr1;
  logic [31:0]     param_dout1;
  logic [16*8-1:0] target;
  logic [16*6-1:0] weight;
  logic [16*8-1:0] offset;
  logic            acc_s1;
  logic            live_s1;
  logic [1:0]      shift_s1;
  logic [3:0]      loaded_set;
  logic            tables_valid;
  logic            load_active;
  logic            event_valid_gap;
  logic            event_dropped;

  vd_tables u_tables (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .gate_q          (gate_q),
    .valid_q         (valid_q),
    .set_q           (set_q),
    .ctrl_shift      (ctrl_shift),
    .reload_pulse    (reload_pulse),
    .wreq            (wreq),
    .grant           (grant),
    .param_csb1      (param_csb1),
    .param_addr1     (param_addr1),
    .param_dout1     (param_dout1),
    .target          (target),
    .weight          (weight),
    .offset          (offset),
    .acc_s1          (acc_s1),
    .live_s1         (live_s1),
    .shift_s1        (shift_s1),
    .loaded_set      (loaded_set),
    .tables_valid    (tables_valid),
    .load_active     (load_active),
    .event_valid_gap (event_valid_gap),
    .event_dropped   (event_dropped)
  );

  // Branch metrics
  logic [32*9-1:0] branch_metric;

  vd_bmu #(
    .ERR_BITS (ERR_BITS)
  ) u_bmu (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .sample0_q     (sample0_q),
    .sample1_q     (sample1_q),
    .live_s1       (live_s1),
    .shift_s1      (shift_s1),
    .target        (target),
    .weight        (weight),
    .offset        (offset),
    .branch_metric (branch_metric)
  );

  // Add, compare and select
  logic [15:0] decisions;

  vd_acs u_acs (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .branch_metric (branch_metric),
    .decisions     (decisions)
  );

  // Survivor memory and traceback
  logic [1:0] decision;

  vd_survivor u_survivor (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .decisions (decisions),
    .decision  (decision)
  );

  // Sample delay
  logic [17:0] delay_word;

  vd_sample_delay u_sample_delay (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .sample0_q  (sample0_q),
    .sample1_q  (sample1_q),
    .acc_s1     (acc_s1),
    .live_s1    (live_s1),
    .delay_word (delay_word)
  );

  // East port registers
  vd_output u_output (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .decision     (decision),
    .delay_word   (delay_word),
    .out_decision (out_decision),
    .out_sample0  (out_sample0),
    .out_sample1  (out_sample1),
    .out_valid    (out_valid),
    .out_gate     (out_gate)
  );

  // Register port and parameter store
  vd_regs #(
    .ERR_BITS (ERR_BITS)
  ) u_regs (
    .reg_clk         (reg_clk),
    .rst_n           (reg_reset_n),
    .core_clk        (core_clk),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .grant           (grant),
    .loaded_set      (loaded_set),
    .tables_valid    (tables_valid),
    .load_active     (load_active),
    .event_valid_gap (event_valid_gap),
    .event_dropped   (event_dropped),
    .ctrl_shift      (ctrl_shift),
    .reload_pulse    (reload_pulse),
    .wreq            (wreq),
    .param_csb1      (param_csb1),
    .param_addr1     (param_addr1),
    .param_dout1     (param_dout1)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = 6'd0;

endmodule
