// Core clock PLL: 25 MHz in, 55 MHz out (upper-left corner)
`default_nettype none

module tc_pll_core (
  input  wire logic clk_25m,
  output logic      core_clk,
  output logic      locked
);

  // 25 / 5 * 11 = 55 MHz, PFD 5 MHz, VCO 55 * 11 = 605 MHz
  (* BEL = "X1/Y4/EHXPLL_UL" *)
  // Unused PLL outputs stay open
  /* verilator lint_off PINCONNECTEMPTY */
  EHXPLLL #(
    .CLKI_DIV     (5),
    .CLKFB_DIV    (11),
    .CLKOP_DIV    (11),
    .CLKOP_ENABLE ("ENABLED"),
    .CLKOP_CPHASE (5),
    .CLKOP_FPHASE (0),
    .FEEDBK_PATH  ("CLKOP"),
    .PLLRST_ENA   ("DISABLED"),
    .INTFB_WAKE   ("DISABLED"),
    .STDBY_ENABLE ("DISABLED"),
    .DPHASE_SOURCE("DISABLED")
  ) u_pll (
    .CLKI        (clk_25m),
    .CLKFB       (core_clk),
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
    .CLKOP       (core_clk),
    .CLKOS       (),
    .CLKOS2      (),
    .CLKOS3      (),
    .LOCK        (locked),
    .INTLOCK     (),
    .REFCLK      (),
    .CLKINTFB    ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule

`default_nettype wire
