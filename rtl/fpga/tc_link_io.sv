// Link I/O: edge clock, divider, 1:4 input gearing and the pause output register
`default_nettype none

module tc_link_io (
  input  wire logic        clk_pin,      // forwarded 240 MHz clock, PCLK pair
  input  wire logic [3:0]  data_pins,
  output logic             pause_pin,

  input  wire logic        eclk_stop,    // core domain restart controls
  input  wire logic        div_reset,

  output logic             link_clk,
  output logic      [15:0] link_bits,    // pair k at [4k+3:4k], bit 4k earliest
  input  wire logic        link_rst_n,
  input  wire logic        pause,
  input  wire logic [3:0]  delay_load_n,   // per pair, link clock domain
  input  wire logic [3:0]  delay_move,
  input  wire logic [3:0]  delay_direction,
  output logic      [3:0]  delay_limit     // CFLAG, not synchronized
);

  logic edge_clk;

  ECLKSYNCB u_eclksync (.ECLKI(clk_pin), .STOP(eclk_stop), .ECLKO(edge_clk));

  CLKDIVF #(.DIV("2.0")) u_clkdiv (
    .CLKI(edge_clk), .RST(div_reset), .ALIGNWD(1'b0), .CDIVX(link_clk));

  // The gearing cells share the divider reset, so the word phase is fixed by the restart.
  // Each pair is delayed in its own IOLOGIC, and the link trains the delay to the middle
  // of the pair's eye.
  for (genvar k = 0; k < 4; k++) begin : g_pair
    logic data_delayed;

    // LOADN restores DEL_VALUE. The 11 taps are what nextpnr programs for ECLK_CENTERED,
    // so a delay held in load matches the fixed delay of the earlier releases.
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(11)) u_delay (
      .A(data_pins[k]), .LOADN(delay_load_n[k]), .MOVE(delay_move[k]),
      .DIRECTION(delay_direction[k]), .Z(data_delayed), .CFLAG(delay_limit[k]));

    IDDRX2F u_iddr (
      .D(data_delayed), .SCLK(link_clk), .ECLK(edge_clk), .RST(div_reset), .ALIGNWD(1'b0),
      .Q0(link_bits[4*k]), .Q1(link_bits[4*k + 1]), .Q2(link_bits[4*k + 2]),
      .Q3(link_bits[4*k + 3]));
  end

  // Pause output, preset while the link is in reset even without a clock
  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) pause_pin <= 1'b1;
    else             pause_pin <= pause;
  end

endmodule

`default_nettype wire
