// Dual-clock SRAM, write port on one clock, registered read on the other (generic body)
`default_nettype none

module tc_sram_dc #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 512,
  localparam int ABITS = $clog2(DEPTH)
) (
  input  wire logic             wclk,
  input  wire logic             we,
  input  wire logic [ABITS-1:0] waddr,
  input  wire logic [WIDTH-1:0] wdata,
  input  wire logic             rclk,
  input  wire logic             re,
  input  wire logic [ABITS-1:0] raddr,
  output logic      [WIDTH-1:0] rdata
);

  logic [WIDTH-1:0] mem [DEPTH];

  always_ff @(posedge wclk) begin
    if (we) mem[waddr] <= wdata;
  end

  always_ff @(posedge rclk) begin
    if (re) rdata <= mem[raddr];
  end

endmodule

`default_nettype wire
