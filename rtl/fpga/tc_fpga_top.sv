// FPGA shell of the correlator: PLLs, board reset, I/O cells and the chip
//
// Two PLLs make the core clock and the Ethernet and SDRAM clocks from the 25 MHz
// oscillator. Each link has its own edge-clock receiver (tc_link_io) that hands the
// chip a 120 MHz clock and 16 bits per cycle. RGMII leaves through output DDR cells,
// with TXC forwarded from the 90 degree clock so the PHY sees data centred on it.
`default_nettype none

module tc_fpga_top (
  input  wire logic        clk_25m,
  input  wire logic        rst_pin_n,

  input  wire logic [3:0]  link_clk,
  input  wire logic [15:0] link_data,
  output logic      [3:0]  link_pause,

  input  wire logic        spi_sclk,
  input  wire logic        spi_cs_n,
  input  wire logic        spi_mosi,
  output logic             spi_miso,

  output logic             rgmii_txc,
  output logic      [3:0]  rgmii_txd,
  output logic             rgmii_tx_ctl,
  output logic             mdc,
  inout  wire              mdio,
  output logic             phy_rst_n,

  output logic             sdram_clk,
  output logic             sdram_cke,
  output logic             sdram_cs_n,
  output logic             sdram_ras_n,
  output logic             sdram_cas_n,
  output logic             sdram_we_n,
  output logic      [1:0]  sdram_ba,
  output logic      [12:0] sdram_a,
  output logic      [1:0]  sdram_dqm,
  inout  wire       [15:0] sdram_dq
);

  localparam int NUM_LINKS = tc_pkg::NUM_LINKS;

  // Clocks
  logic core_clk;
  logic core_locked;
  logic eth_clk;
  logic eth90_clk;
  logic mem_clk;
  logic eth_locked;

  tc_pll_core u_pll_core (
    .clk_25m (clk_25m),
    .core_clk(core_clk),
    .locked  (core_locked)
  );

  tc_pll_eth u_pll_eth (
    .clk_25m  (clk_25m),
    .eth_clk  (eth_clk),
    .eth90_clk(eth90_clk),
    .mem_clk  (mem_clk),
    .locked   (eth_locked)
  );

  // Resets
  logic core_stop;
  logic core_rst_n;
  logic eth_stop;
  logic eth_rst_n;
  logic sdram_rst_n;
  logic core_reset_request;
  logic eth_reset_request;
  logic sdram_reset_request;

  tc_reset_board u_reset (
    .rst_pin_n          (rst_pin_n),
    .core_clk           (core_clk),
    .core_locked        (core_locked),
    .core_reset_request (core_reset_request),
    .core_stop          (core_stop),
    .core_rst_n         (core_rst_n),
    .eth_clk            (eth_clk),
    .mem_clk            (mem_clk),
    .eth_locked         (eth_locked),
    .eth_reset_request  (eth_reset_request),
    .sdram_reset_request(sdram_reset_request),
    .eth_stop           (eth_stop),
    .eth_rst_n          (eth_rst_n),
    .sdram_rst_n        (sdram_rst_n)
  );

  // Link receivers
  logic [NUM_LINKS-1:0] link_div_clk;
  logic [15:0]          link_bits [NUM_LINKS];
  logic [NUM_LINKS-1:0] link_rst_n;
  logic [NUM_LINKS-1:0] link_pause_int;
  logic [NUM_LINKS-1:0] eclk_stop;
  logic [NUM_LINKS-1:0] div_reset;
  logic [3:0]           link_delay_load_n [NUM_LINKS];
  logic [3:0]           link_delay_move [NUM_LINKS];
  logic [3:0]           link_delay_direction [NUM_LINKS];
  logic [3:0]           link_delay_limit [NUM_LINKS];

  for (genvar link = 0; link < NUM_LINKS; link++) begin : g_link_io
    tc_link_io u_link_io (
      .clk_pin        (link_clk[link]),
      .data_pins      (link_data[4*link +: 4]),
      .pause_pin      (link_pause[link]),
      .eclk_stop      (eclk_stop[link]),
      .div_reset      (div_reset[link]),
      .link_clk       (link_div_clk[link]),
      .link_rst_n     (link_rst_n[link]),
      .link_bits      (link_bits[link]),
      .pause          (link_pause_int[link]),
      .delay_load_n   (link_delay_load_n[link]),
      .delay_move     (link_delay_move[link]),
      .delay_direction(link_delay_direction[link]),
      .delay_limit    (link_delay_limit[link])
    );
  end

  // Chip
  logic [3:0] rgmii_txd_rise;
  logic [3:0] rgmii_txd_fall;
  logic       rgmii_ctl_rise;
  logic       rgmii_ctl_fall;
  logic       mdio_out;
  logic       mdio_oe;
  logic [15:0] sdram_dq_out;
  logic [15:0] sdram_dq_oe_n;

  tc_chip u_chip (
    .clk                (core_clk),
    .core_stop          (core_stop),
    .rst_n              (core_rst_n),
    .eth_clk            (eth_clk),
    .eth_stop           (eth_stop),
    .eth_rst_n          (eth_rst_n),
    .sdram_clk          (mem_clk),
    .sdram_rst_n        (sdram_rst_n),
    .core_reset_request (core_reset_request),
    .eth_reset_request  (eth_reset_request),
    .sdram_reset_request(sdram_reset_request),
    .link_clk           (link_div_clk),
    .link_bits          (link_bits),
    .link_rst_n         (link_rst_n),
    .link_pause         (link_pause_int),
    .link_delay_load_n  (link_delay_load_n),
    .link_delay_move    (link_delay_move),
    .link_delay_direction(link_delay_direction),
    .link_delay_limit   (link_delay_limit),
    .eclk_stop          (eclk_stop),
    .div_reset          (div_reset),
    .spi_sclk           (spi_sclk),
    .spi_cs_n           (spi_cs_n),
    .spi_mosi           (spi_mosi),
    .spi_miso           (spi_miso),
    .rgmii_txd_rise     (rgmii_txd_rise),
    .rgmii_txd_fall     (rgmii_txd_fall),
    .rgmii_ctl_rise     (rgmii_ctl_rise),
    .rgmii_ctl_fall     (rgmii_ctl_fall),
    .mdc                (mdc),
    .mdio_out           (mdio_out),
    .mdio_oe            (mdio_oe),
    .mdio_in            (mdio),
    .phy_rst_n          (phy_rst_n),
    .sdram_cke          (sdram_cke),
    .sdram_cs_n         (sdram_cs_n),
    .sdram_ras_n        (sdram_ras_n),
    .sdram_cas_n        (sdram_cas_n),
    .sdram_we_n         (sdram_we_n),
    .sdram_ba           (sdram_ba),
    .sdram_a            (sdram_a),
    .sdram_dqm          (sdram_dqm),
    .sdram_dq_out       (sdram_dq_out),
    .sdram_dq_oe_n      (sdram_dq_oe_n),
    .sdram_dq_in        (sdram_dq)
  );

  // RGMII transmit
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_txd
    ODDRX1F u_oddr (
      .SCLK(eth_clk),
      .RST (1'b0),
      .D0  (rgmii_txd_rise[bit_index]),
      .D1  (rgmii_txd_fall[bit_index]),
      .Q   (rgmii_txd[bit_index])
    );
  end

  ODDRX1F u_oddr_ctl (
    .SCLK(eth_clk),
    .RST (1'b0),
    .D0  (rgmii_ctl_rise),
    .D1  (rgmii_ctl_fall),
    .Q   (rgmii_tx_ctl)
  );

  ODDRX1F u_oddr_txc (
    .SCLK(eth90_clk),
    .RST (1'b0),
    .D0  (1'b1),
    .D1  (1'b0),
    .Q   (rgmii_txc)
  );

  // MDIO
  assign mdio = mdio_oe ? mdio_out : 1'bz;

  // SDRAM, clock forwarded inverted so the commands settle before its rising edge
  ODDRX1F u_oddr_sdram_clk (
    .SCLK(mem_clk),
    .RST (1'b0),
    .D0  (1'b0),
    .D1  (1'b1),
    .Q   (sdram_clk)
  );

  for (genvar pin = 0; pin < 16; pin++) begin : g_dq
    assign sdram_dq[pin] = sdram_dq_oe_n[pin] ? 1'bz : sdram_dq_out[pin];
  end

endmodule

`default_nettype wire
