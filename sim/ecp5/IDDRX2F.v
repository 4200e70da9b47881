// ECP5 IDDRX2F simulation model: 1:4 input gearing, Q0 is the earliest bit
`default_nettype none

module IDDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  wire D,
  input  wire SCLK,
  input  wire ECLK,
  input  wire RST,
  input  wire ALIGNWD,
  output reg  Q3,
  output reg  Q2,
  output reg  Q1,
  output reg  Q0
);

  reg [1:0] rise_bits;
  reg       fall_bit;
  reg [3:0] word;

  // Samples on both edge clock edges
  always @(posedge ECLK or posedge RST) begin
    if (RST) rise_bits <= 2'b00;
    else     rise_bits <= {rise_bits[0], D};
  end

  // The word is closed on the falling edge before SCLK rises, as the cell's own
  // update register does, so SCLK never samples a half-shifted word
  always @(negedge ECLK or posedge RST) begin
    if (RST) begin
      fall_bit <= 1'b0;
      word     <= 4'b0000;
    end else begin
      fall_bit <= D;
      if (!SCLK) word <= {D, rise_bits[0], fall_bit, rise_bits[1]};
    end
  end

  always @(posedge SCLK or posedge RST) begin
    if (RST) {Q3, Q2, Q1, Q0} <= 4'b0000;
    else     {Q3, Q2, Q1, Q0} <= word;
  end

  // Word alignment goes through CLKDIVF; this model does not shift on ALIGNWD
  always @(posedge ALIGNWD) $error("IDDRX2F: ALIGNWD is not modelled");

  wire unused = &{1'b0, GSR != ""};

endmodule

`default_nettype wire
