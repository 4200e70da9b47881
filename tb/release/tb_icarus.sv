// Four-state run of tc_fpga_top: idle links, one SPI read, no unknown control output after reset
`default_nettype none
`timescale 1ps/1fs

module tb_icarus;

  logic        clk_25m = 1'b0;
  logic        rst_pin_n = 1'b0;
  logic [3:0]  link_clk = '0;
  logic [15:0] link_data = '0;
  wire  [3:0]  link_pause;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  wire         spi_miso;
  wire         rgmii_txc;
  wire  [3:0]  rgmii_txd;
  wire         rgmii_tx_ctl;
  wire         mdc;
  wire         mdio;
  wire         phy_rst_n;
  wire         sdram_clk;
  wire         sdram_cke;
  wire         sdram_cs_n;
  wire         sdram_ras_n;
  wire         sdram_cas_n;
  wire         sdram_we_n;
  wire  [1:0]  sdram_ba;
  wire  [12:0] sdram_a;
  wire  [1:0]  sdram_dqm;
  wire  [15:0] sdram_dq;

  // Board pull-up on MDIO
  pullup (mdio);

  tc_fpga_top dut (
    .clk_25m(clk_25m), .rst_pin_n(rst_pin_n),
    .link_clk(link_clk), .link_data(link_data), .link_pause(link_pause),
    .spi_sclk(spi_sclk), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
    .rgmii_txc(rgmii_txc), .rgmii_txd(rgmii_txd), .rgmii_tx_ctl(rgmii_tx_ctl),
    .mdc(mdc), .mdio(mdio), .phy_rst_n(phy_rst_n),
    .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
    .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
    .sdram_ba(sdram_ba), .sdram_a(sdram_a), .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq));

  always #20000 clk_25m = ~clk_25m;

  // Idle links: K28.5 on every pair at 480 Mb/s, forwarded clock centred on the data
  localparam real BIT_PS = 1.0e6 / 480.0;
  localparam logic [19:0] COMMAS = 20'b1100000101_0011111010;  // RD- then RD+, sent LSB first

  initial begin
    int bit_index;
    bit_index = 0;
    #(1000);
    forever begin
      for (int pair = 0; pair < 16; pair++) link_data[pair] = COMMAS[bit_index];
      bit_index = (bit_index + 1) % 20;
      #(BIT_PS / 2.0);
      link_clk = ~link_clk;
      #(BIT_PS / 2.0);
    end
  end

  // SPI host, mode 0 at 10 MHz
  task automatic spi_shift(input logic [7:0] out_byte, output logic [7:0] in_byte);
    for (int b = 7; b >= 0; b--) begin
      spi_mosi = out_byte[b];
      #50000;
      spi_sclk = 1'b1;
      in_byte[b] = spi_miso;
      #50000;
      spi_sclk = 1'b0;
    end
  endtask

  task automatic spi_read(input logic [15:0] address, output logic [31:0] value);
    logic [7:0] in_byte;
    spi_cs_n = 1'b0;
    #50000;
    spi_shift(8'h03, in_byte);
    spi_shift(address[15:8], in_byte);
    spi_shift(address[7:0], in_byte);
    spi_shift(8'h00, in_byte);
    for (int k = 3; k >= 0; k--) begin
      spi_shift(8'h00, in_byte);
      value[8*k +: 8] = in_byte;
    end
    spi_mosi = 1'b0;
    #50000;
    spi_cs_n = 1'b1;
  endtask

  // Control outputs, sampled every 100 ns once the settling time has passed
  wire [31:0] controls = {link_pause, rgmii_txc, rgmii_txd, rgmii_tx_ctl, spi_miso, mdc,
                          dut.mdio_oe, phy_rst_n, sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n,
                          sdram_cas_n, sdram_we_n, sdram_ba, sdram_dqm, &dut.sdram_dq_oe_n, 5'b0};
  wire [12:0] address_pins = sdram_a;

  int passed = 0;
  int failed = 0;
  int unknown_samples = 0;
  real settle_us;
  real run_us;
  realtime last_unknown = 0;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
      $display("PASS %s", message);
    end else begin
      failed++;
      $display("FAIL %s", message);
    end
  endtask

  initial begin
    logic [31:0] id;
    if (!$value$plusargs("settle_us=%f", settle_us)) settle_us = 30.0;
    if (!$value$plusargs("run_us=%f", run_us)) run_us = 260.0;

    #(1.0e6);
    rst_pin_n = 1'b1;

    fork
      begin
        #(settle_us * 1.0e6);
        while ($realtime < run_us * 1.0e6) begin
          if ($isunknown(controls) || $isunknown(address_pins) || $isunknown(mdio) ||
              $isunknown(dut.sdram_dq_oe_n) ||
              $isunknown(sdram_dq) && dut.sdram_dq_oe_n !== '1) begin
            if (unknown_samples < 5)
              $display("%0t unknown control output: pins %b sdram_a %b mdio %b", $time, controls,
                       address_pins, mdio);
            unknown_samples++;
            last_unknown = $realtime;
          end
          #(100000);
        end
      end
      begin
        #((settle_us + 20.0) * 1.0e6);
        spi_read(16'h0000, id);
        check(id === 32'h5443_4F52, $sformatf("ID read over SPI after reset is %h", id));
      end
    join

    check(unknown_samples == 0,
          $sformatf("no unknown control output from %0.1f to %0.1f us (%0d bad samples, last at %0.2f us)",
                    settle_us, run_us, unknown_samples, last_unknown / 1.0e6));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

`default_nettype wire
