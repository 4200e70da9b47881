// Ethernet and SDRAM PLL: 125 MHz, 125 MHz at 90 degrees and 100 MHz from one 500 MHz VCO
`default_nettype none

module tc_pll_eth (
  input  wire logic clk_25m,
  output logic      eth_clk,
  output logic      eth90_clk,
  output logic      mem_clk,
  output logic      locked
);

  // Feedback from CLKOP: 25 / 1 * 5 = 125 MHz, VCO 125 * 4 = 500 MHz. CLKOS is 7/8 of a
  // VCO period (1.75 ns) behind CLKOP: no coarse step over CLKOP_CPHASE and seven fine
  // steps of 0.25 ns. This puts TXC one fine step before the 90 degree point, in the
  // middle of the PHY's window.
  (* BEL = "X125/Y4/EHXPLL_UR" *)
  // Unused PLL outputs stay open
  /* verilator lint_off PINCONNECTEMPTY */
  EHXPLLL #(
    .CLKI_DIV      (1),
    .CLKFB_DIV     (5),
    .CLKOP_DIV     (4),
    .CLKOS_DIV     (4),
    .CLKOS2_DIV    (5),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOS2_ENABLE ("ENABLED"),
    .CLKOP_CPHASE  (1),
    .CLKOP_FPHASE  (0),
    .CLKOS_CPHASE  (1),
    .CLKOS_FPHASE  (7),
    .CLKOS2_CPHASE (1),
    .CLKOS2_FPHASE (0),
    .FEEDBK_PATH   ("CLKOP"),
    .PLLRST_ENA    ("DISABLED"),
    .INTFB_WAKE    ("DISABLED"),
    .STDBY_ENABLE  ("DISABLED"),
    .DPHASE_SOURCE ("DISABLED")
  ) u_pll (
    .CLKI        (clk_25m),
    .CLKFB       (eth_clk),
    .PHASESEL1   (1'b0),
    .PHASESEL0   (1'b0),
    .PHASEDIR    (1'b1),
    .PHASESTEP   (1'b1),
    .PHASELOADREG(1'b1),
    .STDBY       (1'b0),
    .PLLWAKESYNC (1'b0),
    .RST         (1'b0),
    .ENCLKOP     (1'b0),
    .ENCLKOS     (1'b0),
    .ENCLKOS2    (1'b0),
    .ENCLKOS3    (1'b0),
    .CLKOP       (eth_clk),
    .CLKOS       (eth90_clk),
    .CLKOS2      (mem_clk),
    .CLKOS3      (),
    .LOCK        (locked),
    .INTLOCK     (),
    .REFCLK      (),
    .CLKINTFB    ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule

`default_nettype wire
