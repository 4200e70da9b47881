// Bidirectional ECP5 TRELLIS_IO for netlist simulation, since Verilator refuses the installed model's test of T against z
`default_nettype none
`timescale 1ps/1fs

module TRELLIS_IO #(
  parameter DIR = "BIDIR"
) (
  inout  wire B,
  input  wire I,
  input  wire T,
  output wire O
);

  // Only the DQ buffers that synthesis maps are instances in the netlist
  initial if (DIR != "BIDIR") $fatal(1, "TRELLIS_IO model: DIR %s is not modelled", DIR);

  assign B = T ? 1'bz : I;
  assign O = B;

endmodule

`default_nettype wire
