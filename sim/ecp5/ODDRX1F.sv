// Behavioural model of the ECP5 ODDRX1F for simulation
`default_nettype none
`timescale 1ps/1fs

module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  wire SCLK,
  input  wire RST,
  input  wire D0,
  input  wire D1,
  output wire Q
);

  // D0 goes out while SCLK is high and D1 while it is low, both taken at the rising edge
  reg first;
  reg second;
  reg second_late;

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      first  <= 1'b0;
      second <= 1'b0;
    end else begin
      first  <= D0;
      second <= D1;
    end
  end

  always @(negedge SCLK or posedge RST) begin
    if (RST) second_late <= 1'b0;
    else     second_late <= second;
  end

  assign Q = SCLK ? first : second_late;

endmodule

`default_nettype wire
