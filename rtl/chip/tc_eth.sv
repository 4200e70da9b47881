// Ethernet transmit path: packet FIFO, crossings and MAC
`default_nettype none

module tc_eth (
  input  wire logic        core_clk,
  input  wire logic        write_stop,
  input  wire logic        eth_write_stop,
  input  wire logic        core_rst_n,
  input  wire logic        eth_clk,
  // The packet FIFO also samples this reset in the core clock
  /* verilator lint_off SYNCASYNCNET */
  input  wire logic        eth_rst_n,
  /* verilator lint_on SYNCASYNCNET */

  // Packet write port from the readout, core clock
  input  wire logic        pf_valid,
  input  wire logic [31:0] pf_data,
  input  wire logic        pf_last,
  output logic             pf_ready,
  input  wire logic        pf_abort,
  output logic             pf_accepting,

  // Header registers, core clock
  input  wire logic [47:0] eth_dst_mac,
  input  wire logic [47:0] eth_src_mac,
  input  wire logic [31:0] ip_src,
  input  wire logic [31:0] ip_dst,
  input  wire logic [15:0] udp_src_port,
  input  wire logic [15:0] udp_dst_port,

  // Frames sent, snapshot in the core clock
  output logic      [31:0] packets_sent,

  // RGMII transmit, Ethernet clock
  output logic       [3:0] rgmii_txd_rise,
  output logic       [3:0] rgmii_txd_fall,
  output logic             rgmii_ctl_rise,
  output logic             rgmii_ctl_fall
);

  typedef struct packed {
    logic [47:0] eth_dst_mac;
    logic [47:0] eth_src_mac;
    logic [31:0] ip_src;
    logic [31:0] ip_dst;
    logic [15:0] udp_src_port;
    logic [15:0] udp_dst_port;
  } header_t;

  // Concatenations in field order, because Icarus rejects named patterns
  localparam header_t HEADER_RESET = {
    tc_pkg::ETH_DST_MAC_RESET, tc_pkg::ETH_SRC_MAC_RESET, tc_pkg::IP_SRC_RESET,
    tc_pkg::IP_DST_RESET, tc_pkg::UDP_SRC_PORT_RESET, tc_pkg::UDP_DST_PORT_RESET};

  header_t core_header;
  header_t eth_header;
  logic    eth_header_valid;

  assign core_header = {eth_dst_mac, eth_src_mac, ip_src, ip_dst, udp_src_port, udp_dst_port};

  // Header fields into the Ethernet clock
  tc_cdc_handshake #(.WIDTH($bits(header_t)), .RESET_VALUE(HEADER_RESET)) u_header_cross (
    .src_clk(core_clk), .src_rst_n(core_rst_n), .src_clear(1'b0), .src_hold(write_stop),
    .src_data(core_header),
    .dst_clk(eth_clk),  .dst_rst_n(eth_rst_n),  .dst_clear(1'b0), .dst_data(eth_header),
    .dst_valid(eth_header_valid));

  // Packet FIFO
  logic        rd_packet_available;
  logic        rd_enable;
  logic [31:0] rd_data;

  tc_pkt_fifo u_fifo (
    .core_clk(core_clk), .write_stop(write_stop), .core_rst_n(core_rst_n),
    .pf_valid(pf_valid), .pf_data(pf_data), .pf_last(pf_last), .pf_ready(pf_ready),
    .pf_abort(pf_abort), .pf_accepting(pf_accepting),
    .eth_clk(eth_clk), .eth_rst_n(eth_rst_n),
    .rd_packet_available(rd_packet_available), .rd_enable(rd_enable), .rd_data(rd_data));

  // MAC
  logic [31:0] eth_packets_sent;

  tc_eth_tx u_tx (
    .clk(eth_clk), .rst_n(eth_rst_n),
    .header_valid(eth_header_valid),
    .eth_dst_mac(eth_header.eth_dst_mac), .eth_src_mac(eth_header.eth_src_mac),
    .ip_src(eth_header.ip_src), .ip_dst(eth_header.ip_dst),
    .udp_src_port(eth_header.udp_src_port), .udp_dst_port(eth_header.udp_dst_port),
    .rd_packet_available(rd_packet_available), .rd_enable(rd_enable), .rd_data(rd_data),
    .rgmii_txd_rise(rgmii_txd_rise), .rgmii_txd_fall(rgmii_txd_fall),
    .rgmii_ctl_rise(rgmii_ctl_rise), .rgmii_ctl_fall(rgmii_ctl_fall),
    .packets_sent(eth_packets_sent));

  // Counter snapshot back into the core clock, held from the stop ahead of an Ethernet reset
  logic packets_sent_valid;
  logic eth_stop_seen;

  // The synchronizer must take a flip-flop output, so it gets the registered stop while the
  // core-side holds keep the combinational one and its full lead on the core reset
  tc_sync u_stop_sync (.clk(eth_clk), .rst_n(eth_rst_n), .d(eth_write_stop), .q(eth_stop_seen));

  tc_cdc_handshake #(.WIDTH(32)) u_packets_sent_cross (
    .src_clk(eth_clk),  .src_rst_n(eth_rst_n),  .src_clear(1'b0), .src_hold(eth_stop_seen),
    .src_data(eth_packets_sent),
    .dst_clk(core_clk), .dst_rst_n(core_rst_n), .dst_clear(1'b0), .dst_data(packets_sent),
    .dst_valid(packets_sent_valid));

  // The snapshot reads zero until its first crossing, which is its reset value
  logic unused_packets_sent_valid;
  assign unused_packets_sent_valid = packets_sent_valid;

endmodule

`default_nettype wire
