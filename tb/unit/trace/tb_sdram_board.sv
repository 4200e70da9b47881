// Board delays and a full-size SDRAM model for the full-size trace benches
`default_nettype none
`timescale 1ps/1fs

module tb_sdram_board #(
  parameter time CLOCK_OUT_DELAY = 4500,
  parameter time PIN_OUT_DELAY   = 4500,
  parameter time RETURN_DELAY    = 1000
) (
  input  wire logic        sdram_clk,
  input  wire logic        sdram_cke,
  input  wire logic        sdram_cs_n,
  input  wire logic        sdram_ras_n,
  input  wire logic        sdram_cas_n,
  input  wire logic        sdram_we_n,
  input  wire logic [1:0]  sdram_ba,
  input  wire logic [12:0] sdram_a,
  input  wire logic [1:0]  sdram_dqm,
  input  wire logic [15:0] sdram_dq_out,
  input  wire logic [15:0] sdram_dq_oe_n,
  output logic      [15:0] sdram_dq_in
);

  // The device clock is the inverted sdram clock, as the output DDR cell sends it
  logic        device_clk;
  logic [21:0] device_control;
  logic [15:0] device_dq_oe_n;
  logic [15:0] device_dq_out;
  wire  [15:0] device_dq;

  assign #(CLOCK_OUT_DELAY) device_clk = ~sdram_clk;
  assign #(PIN_OUT_DELAY) device_control = {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n,
                                            sdram_we_n, sdram_ba, sdram_dqm, sdram_a};
  assign #(PIN_OUT_DELAY) {device_dq_oe_n, device_dq_out} = {sdram_dq_oe_n, sdram_dq_out};
  for (genvar pin = 0; pin < 16; pin++) begin : g_dq
    assign device_dq[pin] = device_dq_oe_n[pin] ? 1'bz : device_dq_out[pin];
  end
  assign #(RETURN_DELAY) sdram_dq_in = device_dq;

  // Full 4 x 8192 x 512 x 16 device with 64 ms retention
  sdram_model u_memory (
    .clk(device_clk), .cke(device_control[21]), .cs_n(device_control[20]),
    .ras_n(device_control[19]), .cas_n(device_control[18]), .we_n(device_control[17]),
    .ba(device_control[16:15]), .dqm(device_control[14:13]), .a(device_control[12:0]),
    .dq(device_dq));

endmodule

`default_nettype wire
