// Board-level reset: pin, PLL locks and register requests to per-domain resets
//
// Every domain reset is asserted asynchronously and released through tc_reset_sync in
// its own clock. A core reset requested by register is stretched here, in logic that
// only the pin and the core PLL lock can reset, because the request bit itself is
// cleared by the reset it causes.
`default_nettype none

module tc_reset_board #(
  parameter int CORE_REQUEST_CYCLES = 16
) (
  input  wire logic rst_pin_n,

  input  wire logic core_clk,
  input  wire logic core_locked,
  input  wire logic core_reset_request,
  output logic      core_rst_n,

  input  wire logic eth_clk,
  input  wire logic mem_clk,
  input  wire logic eth_locked,
  input  wire logic eth_reset_request,
  input  wire logic sdram_reset_request,
  output logic      eth_rst_n,
  output logic      sdram_rst_n
);

  // Pin and core lock
  logic board_arst_n;
  assign board_arst_n = rst_pin_n & core_locked;

  // Register request stretch
  logic [$clog2(CORE_REQUEST_CYCLES+1)-1:0] request_count;
  logic                                     request_hold;

  always_ff @(posedge core_clk or negedge board_arst_n) begin
    if (!board_arst_n) begin
      request_count <= '0;
      request_hold  <= 1'b0;
    end else if (core_reset_request && !request_hold) begin
      request_count <= CORE_REQUEST_CYCLES[$bits(request_count)-1:0];
      request_hold  <= 1'b1;
    end else if (request_count != '0) begin
      request_count <= request_count - 1'b1;
    end else begin
      request_hold  <= 1'b0;
    end
  end

  // Core domain
  tc_reset_sync u_core_sync (
    .clk   (core_clk),
    .arst_n(board_arst_n & ~request_hold),
    .rst_n (core_rst_n)
  );

  // Ethernet and SDRAM domains
  tc_reset_sync u_eth_sync (
    .clk   (eth_clk),
    .arst_n(eth_locked & ~eth_reset_request),
    .rst_n (eth_rst_n)
  );

  tc_reset_sync u_sdram_sync (
    .clk   (mem_clk),
    .arst_n(eth_locked & ~sdram_reset_request),
    .rst_n (sdram_rst_n)
  );

endmodule

`default_nettype wire
