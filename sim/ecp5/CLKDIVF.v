// ECP5 CLKDIVF simulation model: edge clock divider, DIV "2.0" only
`default_nettype none

module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input  wire CLKI,
  input  wire RST,
  input  wire ALIGNWD,
  output reg  CDIVX
);

  // ALIGNWD held high at a rising edge skips one toggle, moving the divided clock by
  // one edge clock cycle
  always @(posedge CLKI or posedge RST) begin
    if (RST)           CDIVX <= 1'b0;
    else if (!ALIGNWD) CDIVX <= ~CDIVX;
  end

  initial begin
    if (DIV != "2.0") $fatal(1, "CLKDIVF: only DIV \"2.0\" is modelled");
  end

  wire unused = &{1'b0, GSR != ""};

endmodule

`default_nettype wire
