// Clock gate as a clock enable (FPGA body)
`default_nettype none

module tc_clock_gate (
  input  wire logic clk,
  input  wire logic enable,
  input  wire logic test_enable,
  output logic      gated_clk,
  output logic      gated_enable
);

  // The clock runs free and the logic behind the gate uses gated_enable
  assign gated_clk    = clk;
  assign gated_enable = enable | test_enable;

endmodule

`default_nettype wire
