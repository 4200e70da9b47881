// Clock divider as a clock enable (FPGA body)
`default_nettype none

module tc_clock_div #(
  parameter int RATIO = 2
) (
  input  wire logic clk,
  input  wire logic rst_n,
  output logic      div_clk,
  output logic      div_enable
);

  // div_clk is the square wave for ports that need it, div_enable marks the
  // clk cycle just before its rising edge; logic behind it runs on clk
  localparam int BITS = $clog2(RATIO);
  localparam logic [BITS-1:0] LAST      = BITS'(RATIO - 1);
  localparam logic [BITS-1:0] HALF_LAST = BITS'(RATIO / 2 - 1);

  logic [BITS-1:0] count;
  logic            square;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count  <= '0;
      square <= 1'b0;
    end else begin
      count  <= (count == LAST) ? '0 : count + 1'b1;
      square <= (count >= HALF_LAST) && (count != LAST);
    end
  end

  assign div_clk    = square;
  assign div_enable = (count == HALF_LAST);

endmodule

`default_nettype wire
