// Simple dual-port SRAM, one clock, registered read (ecp5 body)
`default_nettype none

module tc_sram_1r1w #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 512,
  localparam int ABITS = $clog2(DEPTH)
) (
  input  wire logic             clk,
  input  wire logic             we,
  input  wire logic [ABITS-1:0] waddr,
  input  wire logic [WIDTH-1:0] wdata,
  input  wire logic             re,
  input  wire logic [ABITS-1:0] raddr,
  output logic      [WIDTH-1:0] rdata
);

  (* ram_style = "block" *) logic [WIDTH-1:0] mem [DEPTH];

  always_ff @(posedge clk) begin
    if (we) mem[waddr] <= wdata;
  end

  // Read during write to one address returns the old word
  always_ff @(posedge clk) begin
    if (re) rdata <= mem[raddr];
  end

endmodule

`default_nettype wire
