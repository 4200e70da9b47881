// Clock divider by an even ratio (generic body)
`default_nettype none

module tc_clock_div #(
  parameter int RATIO = 2
) (
  input  wire logic clk,
  input  wire logic rst_n,
  output logic      div_clk,
  output logic      div_enable
);

  localparam int BITS = $clog2(RATIO);
  localparam logic [BITS-1:0] HALF_LAST = BITS'(RATIO / 2 - 1);

  logic [BITS-1:0] count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count   <= '0;
      div_clk <= 1'b0;
    end else if (count == HALF_LAST) begin
      count   <= '0;
      div_clk <= ~div_clk;
    end else begin
      count <= count + 1'b1;
    end
  end

  assign div_enable = 1'b1;

endmodule

`default_nettype wire
