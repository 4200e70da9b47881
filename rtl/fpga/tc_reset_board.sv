// Board-level reset: pin, PLL locks and register requests to per-domain resets
//
// The core and Ethernet resets are preceded by a stop request in the core clock. The stop
// is raised first and the reset asserts STOP_CYCLES core cycles later, so the chip can
// freeze the state it keeps through that reset while its clock still runs. A stop, once
// raised, always ends in a reset. A lost PLL lock resets at once, because its clock can
// no longer be trusted, and a lost core lock takes the Ethernet domain with it.
`default_nettype none

module tc_reset_board #(
  parameter int CORE_REQUEST_CYCLES = 16,
  parameter int STOP_CYCLES         = 4,
  parameter int CORE_PERIOD_PS      = 18182,
  parameter int ETH_PERIOD_PS       = 8000
) (
  input  wire logic rst_pin_n,

  input  wire logic core_clk,
  input  wire logic core_locked,
  input  wire logic core_reset_request,
  output logic      core_stop,
  output logic      core_rst_n,

  input  wire logic eth_clk,
  input  wire logic mem_clk,
  input  wire logic eth_locked,
  input  wire logic eth_reset_request,
  input  wire logic sdram_reset_request,
  output logic      eth_stop,
  output logic      eth_rst_n,
  output logic      sdram_rst_n
);

  // Pin into the core clock
  logic pin_n_sync;

  tc_sync #(.RESET_VALUE(1'b0)) u_pin_sync (
    .clk(core_clk), .rst_n(core_locked), .d(rst_pin_n), .q(pin_n_sync));

  // Register request stretch
  logic [$clog2(CORE_REQUEST_CYCLES+1)-1:0] request_count;
  logic                                     request_hold;

  always_ff @(posedge core_clk or negedge core_locked) begin
    if (!core_locked) begin
      request_count <= '0;
      request_hold  <= 1'b0;
    end else if (core_reset_request && !request_hold) begin
      request_count <= ($bits(request_count))'(CORE_REQUEST_CYCLES + STOP_CYCLES);
      request_hold  <= 1'b1;
    end else if (request_count != '0) begin
      request_count <= request_count - 1'b1;
    end else begin
      request_hold  <= 1'b0;
    end
  end

  // Core stop, then core reset
  logic core_hold;

  tc_reset_stop #(.STOP_CYCLES(STOP_CYCLES), .RESET_VALUE(1'b1)) u_core_stop (
    .clk    (core_clk),
    .arst_n (core_locked),
    .request(!pin_n_sync || request_hold),
    .stop   (core_stop),
    .hold   (core_hold)
  );

  tc_reset_sync u_core_sync (
    .clk   (core_clk),
    .arst_n(core_locked & ~core_hold),
    .rst_n (core_rst_n)
  );

  // Ethernet stop, then Ethernet reset
  logic eth_hold;

  tc_reset_stop #(.STOP_CYCLES(STOP_CYCLES), .RESET_VALUE(1'b0)) u_eth_stop (
    .clk    (core_clk),
    .arst_n (core_locked),
    .request(eth_reset_request),
    .stop   (eth_stop),
    .hold   (eth_hold)
  );

  // The packet FIFO samples eth_rst_n in the core clock, so it must stay low for two core
  // periods and a setup margin. Even a glitch on arst_n holds it low for at least one
  // Ethernet period fewer than the chain has stages, which sets the depth (6 at 55 and 125 MHz).
  localparam int SAMPLE_MARGIN_PS = 1000;
  localparam int ETH_RESET_STAGES =
    (2 * CORE_PERIOD_PS + SAMPLE_MARGIN_PS + ETH_PERIOD_PS - 1) / ETH_PERIOD_PS + 1;

  // A lost core lock also resets the Ethernet domain, because the packet FIFO pointers kept
  // through the core reset may then be torn and must be thrown away with the FIFO
  tc_reset_sync #(.STAGES(ETH_RESET_STAGES)) u_eth_sync (
    .clk   (eth_clk),
    .arst_n(eth_locked & core_locked & ~eth_hold),
    .rst_n (eth_rst_n)
  );

  // Nothing in the SDRAM domain is kept through its own reset, so it needs no stop
  tc_reset_sync u_sdram_sync (
    .clk   (mem_clk),
    .arst_n(eth_locked & ~sdram_reset_request),
    .rst_n (sdram_rst_n)
  );

endmodule

`default_nettype wire
