// SRAM macro wrapper

module vd_sram_256x32 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);

  // Instantiate the macro
  sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
    .clk0   (clk0),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (dout0),
    .clk1   (clk1),
    .csb1   (csb1),
    .addr1  (addr1),
    .dout1  (dout1)
  );

  // Hold the collision check state
  // A port 0 write is in flight from the clk0 edge that captures it until the next clk0 edge. Each
  // side reads the other side's state only as it was before a shared edge, and the check runs one
  // clk1 edge late, so coincident clk0 and clk1 edges are told apart by recorded edge parities and
  // never by process order. The two-deep record assumes clk0 is no faster than clk1. The initial
  // values and the arm flags keep the check quiet until both ports have been deselected once,
  // which their owners do in reset.
  // verilator lint_off PROCASSINIT
  logic       write_parity = 1'b0;
  logic       read_parity = 1'b0;
  logic       write_idle_seen = 1'b0;
  logic       read_idle_seen = 1'b0;
  logic [1:0] write_valid = 2'b00;
  logic [7:0] write_address [2];
  logic [1:0] write_read_parity = 2'b00;
  logic       read_armed = 1'b0;
  logic       read_valid = 1'b0;
  logic [7:0] read_address = 8'd0;
  logic       read_write_parity = 1'b0;
  logic       read_own_parity = 1'b0;
  // verilator lint_on PROCASSINIT
  logic       write_newer;
  logic       write_coincident;
  logic       write_slot;
  logic       collision;

  // Record port 0 captures, two deep
  always_ff @(posedge clk0) begin
    write_parity <= !write_parity;
    if (csb0)
      write_idle_seen <= 1'b1;
    write_valid[write_parity] <= !csb0 && !web0;
    write_address[write_parity] <= addr0;
    write_read_parity[write_parity] <= read_parity;
  end

  // Find the write in flight at the last port 1 capture
  always_comb begin
    write_newer = write_parity != read_write_parity;
    write_coincident = write_newer && write_read_parity[read_write_parity] == read_own_parity;
    write_slot = write_coincident ? read_write_parity : !read_write_parity;
    collision = read_armed && read_valid && write_valid[write_slot]
                && write_address[write_slot] == read_address;
  end

  // Record port 1 captures and check the previous one
  always_ff @(posedge clk1) begin
    read_parity <= !read_parity;
    if (csb1)
      read_idle_seen <= 1'b1;
    read_armed <= write_idle_seen && read_idle_seen;
    read_valid <= !csb1;
    read_address <= addr1;
    read_write_parity <= write_parity;
    read_own_parity <= read_parity;
    assert (!collision);
  end

endmodule
