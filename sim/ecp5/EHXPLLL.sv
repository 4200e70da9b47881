// Behavioural model of the ECP5 EHXPLLL for simulation
//
// The model measures the CLKI period, derives the VCO period from the dividers (feedback
// taken from the output named by FEEDBK_PATH) and runs each enabled output from it, with
// the phase offset that its CPHASE and FPHASE give relative to CLKOP. LOCK rises after
// LOCK_CYCLES stable reference periods and falls when the reference stops or drifts.
`default_nettype none
`timescale 1ps/1fs

module EHXPLLL #(
  parameter integer CLKI_DIV      = 1,
  parameter integer CLKFB_DIV     = 1,
  parameter integer CLKOP_DIV     = 8,
  parameter integer CLKOS_DIV     = 8,
  parameter integer CLKOS2_DIV    = 8,
  parameter integer CLKOS3_DIV    = 8,
  parameter         CLKOP_ENABLE  = "ENABLED",
  parameter         CLKOS_ENABLE  = "DISABLED",
  parameter         CLKOS2_ENABLE = "DISABLED",
  parameter         CLKOS3_ENABLE = "DISABLED",
  parameter integer CLKOP_CPHASE  = 0,
  parameter integer CLKOS_CPHASE  = 0,
  parameter integer CLKOS2_CPHASE = 0,
  parameter integer CLKOS3_CPHASE = 0,
  parameter integer CLKOP_FPHASE  = 0,
  parameter integer CLKOS_FPHASE  = 0,
  parameter integer CLKOS2_FPHASE = 0,
  parameter integer CLKOS3_FPHASE = 0,
  parameter         FEEDBK_PATH   = "CLKOP",
  parameter         CLKOP_TRIM_POL   = "RISING",
  parameter integer CLKOP_TRIM_DELAY = 0,
  parameter         CLKOS_TRIM_POL   = "RISING",
  parameter integer CLKOS_TRIM_DELAY = 0,
  parameter         OUTDIVIDER_MUXA = "DIVA",
  parameter         OUTDIVIDER_MUXB = "DIVB",
  parameter         OUTDIVIDER_MUXC = "DIVC",
  parameter         OUTDIVIDER_MUXD = "DIVD",
  parameter integer PLL_LOCK_MODE   = 0,
  parameter integer PLL_LOCK_DELAY  = 200,
  parameter         STDBY_ENABLE    = "DISABLED",
  parameter         REFIN_RESET     = "DISABLED",
  parameter         SYNC_ENABLE     = "DISABLED",
  parameter         INT_LOCK_STICKY = "ENABLED",
  parameter         DPHASE_SOURCE   = "DISABLED",
  parameter         PLLRST_ENA      = "DISABLED",
  parameter         INTFB_WAKE      = "DISABLED",
  parameter integer LOCK_CYCLES     = 16
) (
  input  wire CLKI,
  input  wire CLKFB,
  input  wire PHASESEL1,
  input  wire PHASESEL0,
  input  wire PHASEDIR,
  input  wire PHASESTEP,
  input  wire PHASELOADREG,
  input  wire STDBY,
  input  wire PLLWAKESYNC,
  input  wire RST,
  input  wire ENCLKOP,
  input  wire ENCLKOS,
  input  wire ENCLKOS2,
  input  wire ENCLKOS3,
  output reg  CLKOP,
  output reg  CLKOS,
  output reg  CLKOS2,
  output reg  CLKOS3,
  output reg  LOCK,
  output wire INTLOCK,
  output wire REFCLK,
  output wire CLKINTFB
);

  // Strings of unequal length compare as zero-extended vectors
  /* verilator lint_off WIDTHEXPAND */
  localparam integer FEEDBACK_DIV = (FEEDBK_PATH == "CLKOS")  ? CLKOS_DIV  :
                                    (FEEDBK_PATH == "CLKOS2") ? CLKOS2_DIV :
                                    (FEEDBK_PATH == "CLKOS3") ? CLKOS3_DIV : CLKOP_DIV;
  /* verilator lint_on WIDTHEXPAND */

  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = 1'b0;

  // Reference period
  realtime last_edge = 0;
  realtime ref_period = 0;
  realtime vco_period = 0;
  int      stable_count = 0;
  bit      running = 0;

  initial begin
    CLKOP  = 1'b0;
    CLKOS  = 1'b0;
    CLKOS2 = 1'b0;
    CLKOS3 = 1'b0;
    LOCK   = 1'b0;
  end

  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      stable_count = 0;
      LOCK         = 1'b0;
    end else begin
      if (last_edge > 0) begin
        if (ref_period > 0 && ($realtime - last_edge > 1.01 * ref_period ||
                               $realtime - last_edge < 0.99 * ref_period))
          stable_count = 0;
        ref_period = $realtime - last_edge;
        if (stable_count < LOCK_CYCLES) stable_count++;
      end
      last_edge = $realtime;
      vco_period = ref_period * CLKI_DIV / (CLKFB_DIV * FEEDBACK_DIV);
      if (stable_count >= LOCK_CYCLES) begin
        LOCK    = 1'b1;
        running = 1'b1;
      end else begin
        LOCK = 1'b0;
      end
    end
  end

  // Reference lost: no edge for four periods drops LOCK
  always begin
    if (ref_period > 0) begin
      #(ref_period);
      if ($realtime - last_edge > 4 * ref_period) begin
        LOCK         = 1'b0;
        stable_count = 0;
      end
    end else begin
      #1000;
    end
  end

  // Outputs, started together once the loop is locked so their phases hold
  function automatic realtime start_offset(input integer divider, input integer cphase,
                                           input integer fphase);
    realtime offset;
    offset = ((cphase - CLKOP_CPHASE) + fphase / 8.0) * vco_period;
    while (offset < 0) offset += divider * vco_period;
    return offset;
  endfunction

  initial begin
    if (CLKOP_ENABLE == "ENABLED") begin
      wait (running);
      #(start_offset(CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE));
      forever begin
        CLKOP = 1'b1;
        #(CLKOP_DIV * vco_period / 2.0);
        CLKOP = 1'b0;
        #(CLKOP_DIV * vco_period / 2.0);
      end
    end
  end

  initial begin
    if (CLKOS_ENABLE == "ENABLED") begin
      wait (running);
      #(start_offset(CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE));
      forever begin
        CLKOS = 1'b1;
        #(CLKOS_DIV * vco_period / 2.0);
        CLKOS = 1'b0;
        #(CLKOS_DIV * vco_period / 2.0);
      end
    end
  end

  initial begin
    if (CLKOS2_ENABLE == "ENABLED") begin
      wait (running);
      #(start_offset(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE));
      forever begin
        CLKOS2 = 1'b1;
        #(CLKOS2_DIV * vco_period / 2.0);
        CLKOS2 = 1'b0;
        #(CLKOS2_DIV * vco_period / 2.0);
      end
    end
  end

  initial begin
    if (CLKOS3_ENABLE == "ENABLED") begin
      wait (running);
      #(start_offset(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE));
      forever begin
        CLKOS3 = 1'b1;
        #(CLKOS3_DIV * vco_period / 2.0);
        CLKOS3 = 1'b0;
        #(CLKOS3_DIV * vco_period / 2.0);
      end
    end
  end

endmodule

`default_nettype wire
