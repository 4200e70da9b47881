// Clock gate, latch-based (generic body)
`default_nettype none

module tc_clock_gate (
  input  wire logic clk,
  input  wire logic enable,
  input  wire logic test_enable,
  output logic      gated_clk,
  output logic      gated_enable
);

  logic latched;

  always_latch begin
    if (!clk) latched = enable | test_enable;
  end

  assign gated_clk    = clk & latched;
  assign gated_enable = 1'b1;

endmodule

`default_nettype wire
