// Correlator chip: links, corner turn, lanes, statistics and merge, Ethernet, host port
//
// Four link receivers hand whole frames to the corner turn, which broadcasts eight
// spectra at a time to the 34 lanes. The lanes drain each sub-integration into the
// statistics, merge and readout unit, whose packets cross to the Ethernet clock in the
// packet FIFO of the MAC. The host reaches the registers over SPI in the core clock.
`default_nettype none

module tc_chip
  import tc_pkg::*;
(
  // Core clock and reset, with the stop that comes ahead of the reset
  input  wire logic                 clk,
  input  wire logic                 core_stop,
  input  wire logic                 rst_n,

  // Ethernet clock and reset, the stop in the core clock
  input  wire logic                 eth_clk,
  input  wire logic                 eth_stop,
  // The packet FIFO also samples this reset in the core clock
  /* verilator lint_off SYNCASYNCNET */
  input  wire logic                 eth_rst_n,
  /* verilator lint_on SYNCASYNCNET */

  // SDRAM clock and reset
  input  wire logic                 sdram_clk,
  input  wire logic                 sdram_rst_n,

  // Reset requests from the registers to the board reset
  output logic                      core_reset_request,
  output logic                      eth_reset_request,
  output logic                      sdram_reset_request,

  // Link receivers, link clock domains
  input  wire logic [NUM_LINKS-1:0] link_clk,
  input  wire logic [15:0]          link_bits [NUM_LINKS],
  output logic      [NUM_LINKS-1:0] link_rst_n,
  output logic      [NUM_LINKS-1:0] link_pause,
  output logic      [3:0]           link_delay_load_n [NUM_LINKS],
  output logic      [3:0]           link_delay_move [NUM_LINKS],
  output logic      [3:0]           link_delay_direction [NUM_LINKS],
  input  wire logic [3:0]           link_delay_limit [NUM_LINKS],

  // Edge-clock restart, core clock
  output logic      [NUM_LINKS-1:0] eclk_stop,
  output logic      [NUM_LINKS-1:0] div_reset,

  // Host SPI
  input  wire logic                 spi_sclk,
  input  wire logic                 spi_cs_n,
  input  wire logic                 spi_mosi,
  output logic                      spi_miso,

  // RGMII transmit, to the output DDR cells
  output logic      [3:0]           rgmii_txd_rise,
  output logic      [3:0]           rgmii_txd_fall,
  output logic                      rgmii_ctl_rise,
  output logic                      rgmii_ctl_fall,

  // PHY management
  output logic                      mdc,
  output logic                      mdio_out,
  output logic                      mdio_oe,
  input  wire logic                 mdio_in,
  output logic                      phy_rst_n,

  // Trace SDRAM
  output logic                      sdram_cke,
  output logic                      sdram_cs_n,
  output logic                      sdram_ras_n,
  output logic                      sdram_cas_n,
  output logic                      sdram_we_n,
  output logic      [1:0]           sdram_ba,
  output logic      [12:0]          sdram_a,
  output logic      [1:0]           sdram_dqm,
  output logic      [15:0]          sdram_dq_out,
  output logic      [15:0]          sdram_dq_oe_n,
  input  wire logic [15:0]          sdram_dq_in
);

  config_t cfg;

  // Link receivers and bridges
  logic [NUM_LINKS-1:0]     item_valid;
  logic [NUM_LINKS-1:0]     item_is_down;
  logic [SPECTRUM_BITS-1:0] item_spectrum [NUM_LINKS];
  logic [NUM_LINKS-1:0]     item_take;
  logic [NUM_LINKS-1:0]     item_drop;
  logic [NUM_LINKS-1:0]     slot_valid;
  logic [5:0]               slot_index [NUM_LINKS];
  logic [31:0]              slot_data [NUM_LINKS];
  logic [NUM_LINKS-1:0]     waiting;
  logic [NUM_LINKS-1:0]     link_up;
  logic [NUM_LINKS-1:0]     link_aligned;
  logic [31:0]              frames_good [NUM_LINKS];
  logic [31:0]              frames_bad [NUM_LINKS];
  logic [31:0]              code_errors [NUM_LINKS];
  logic [31:0]              link_downs [NUM_LINKS];
  logic [3:0]               down_cause [NUM_LINKS];
  logic [NUM_LINKS-1:0]     link_training;
  logic [15:0]              trainings [NUM_LINKS];
  logic [15:0]              trainings_failed [NUM_LINKS];
  logic [3:0][31:0]         pair_eyes [NUM_LINKS];
  logic [NUM_LINKS-1:0]     train_retrain;

  for (genvar link = 0; link < NUM_LINKS; link++) begin : g_link
    logic [31:0] pair_eye [4];

    assign pair_eyes[link] = {pair_eye[3], pair_eye[2], pair_eye[1], pair_eye[0]};

    tc_link #(.LINK(link)) u_link (
      .clk          (clk),
      .core_stop    (core_stop),
      .rst_n        (rst_n),
      .link_enable  (cfg.link_enable[link]),
      .link_reset   (cfg.link_reset[link]),
      .frame_timeout(cfg.frame_timeout),
      .train_enable (cfg.train_enable[link]),
      .train_retrain(train_retrain[link]),
      .train_step   (cfg.train_step),
      .train_window (cfg.train_window),
      .train_min_eye(cfg.train_min_eye),
      .item_valid   (item_valid[link]),
      .item_is_down (item_is_down[link]),
      .item_spectrum(item_spectrum[link]),
      .item_take    (item_take[link]),
      .item_drop    (item_drop[link]),
      .slot_valid   (slot_valid[link]),
      .slot_index   (slot_index[link]),
      .slot_data    (slot_data[link]),
      .waiting      (waiting[link]),
      .eclk_stop    (eclk_stop[link]),
      .div_reset    (div_reset[link]),
      .up           (link_up[link]),
      .aligned      (link_aligned[link]),
      .frames_good  (frames_good[link]),
      .frames_bad   (frames_bad[link]),
      .code_errors  (code_errors[link]),
      .downs        (link_downs[link]),
      .down_cause   (down_cause[link]),
      .training     (link_training[link]),
      .trainings    (trainings[link]),
      .trainings_failed(trainings_failed[link]),
      .pair_eye     (pair_eye),
      .link_clk     (link_clk[link]),
      .link_bits    (link_bits[link]),
      .link_rst_n   (link_rst_n[link]),
      .pause        (link_pause[link]),
      .delay_load_n (link_delay_load_n[link]),
      .delay_move   (link_delay_move[link]),
      .delay_direction(link_delay_direction[link]),
      .delay_limit  (link_delay_limit[link])
    );
  end

  // Corner turn and broadcast
  logic                       bc_valid;
  logic [16*NUM_INPUTS-1:0]   bc_data;
  logic [4:0]                 bc_channel;
  logic [1:0]                 bc_slot;
  logic [2:0]                 bc_spectrum;
  logic                       bc_first;
  logic                       bc_last;
  logic                       bc_bank;
  logic [SUBINT_BITS-1:0]     bc_subint;
  logic [NUM_LINKS-1:0]       bc_link_valid;
  logic [1:0]                 bank_busy;
  logic                       stats_ready;
  logic [NUM_LINKS-1:0]       link_admitted;
  logic [NUM_LINKS-1:0]       link_pending;
  logic [31:0]                frames_dropped [NUM_LINKS];
  logic [SUBINT_BITS-1:0]     corner_subint;

  // Trace tap of the frames the corner turn takes
  logic [1:0]               trace_tap_link;
  logic                     trace_take;
  logic [SPECTRUM_BITS-1:0] trace_spectrum;
  logic                     trace_slot_valid;
  logic [31:0]              trace_slot_data;

  /* verilator lint_off PINCONNECTEMPTY */
  tc_corner_turn u_corner_turn (
    .clk             (clk),
    .rst_n           (rst_n),
    .run             (cfg.run),
    .start_subint    (cfg.start_subint),
    .stats_ready     (stats_ready),
    .item_valid      (item_valid),
    .item_is_down    (item_is_down),
    .item_spectrum   (item_spectrum),
    .item_take       (item_take),
    .item_drop       (item_drop),
    .slot_valid      (slot_valid),
    .slot_index      (slot_index),
    .slot_data       (slot_data),
    .waiting         (waiting),
    .bc_valid        (bc_valid),
    .bc_data         (bc_data),
    .bc_channel      (bc_channel),
    .bc_slot         (bc_slot),
    .bc_spectrum     (bc_spectrum),
    .bc_first        (bc_first),
    .bc_last         (bc_last),
    .bc_bank         (bc_bank),
    .bc_subint       (bc_subint),
    .bc_link_valid   (bc_link_valid),
    .bank_busy       (bank_busy),
    .link_admitted   (link_admitted),
    .link_pending    (link_pending),
    .frames_dropped  (frames_dropped),
    .current_subint  (corner_subint),
    .idle            (),
    .trace_link      (trace_tap_link),
    .trace_take      (trace_take),
    .trace_spectrum  (trace_spectrum),
    .trace_slot_valid(trace_slot_valid),
    .trace_slot_index(),
    .trace_slot_data (trace_slot_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Correlation lanes
  logic                              dr_valid;
  logic [CELL_INDEX_BITS-1:0]        dr_index;
  logic signed [LANE_SUM_BITS-1:0]   dr_re;
  logic signed [LANE_SUM_BITS-1:0]   dr_im;
  logic                              dr_ok;
  logic                              dr_first;
  logic                              dr_last;
  logic [SUBINT_BITS-1:0]            dr_subint;
  logic [NUM_LINKS-1:0]              dr_link_valid;

  tc_lane_array u_lane_array (
    .clk          (clk),
    .rst_n        (rst_n),
    .bc_valid     (bc_valid),
    .bc_data      (bc_data),
    .bc_channel   (bc_channel),
    .bc_slot      (bc_slot),
    .bc_spectrum  (bc_spectrum),
    .bc_first     (bc_first),
    .bc_last      (bc_last),
    .bc_bank      (bc_bank),
    .bc_subint    (bc_subint),
    .bc_link_valid(bc_link_valid),
    .stats_ready  (stats_ready),
    .bank_busy    (bank_busy),
    .dr_valid     (dr_valid),
    .dr_index     (dr_index),
    .dr_re        (dr_re),
    .dr_im        (dr_im),
    .dr_ok        (dr_ok),
    .dr_first     (dr_first),
    .dr_last      (dr_last),
    .dr_subint    (dr_subint),
    .dr_link_valid(dr_link_valid)
  );

  // Statistics, merge and readout
  logic                   pf_valid;
  logic [31:0]            pf_data;
  logic                   pf_last;
  logic                   pf_abort;
  logic                   pf_ready;
  logic                   pf_accepting;
  logic [31:0]            packets_lost;
  logic [31:0]            packets_skipped;
  logic [31:0]            subints_done;
  logic                   in_integration;

  // Observation points of the top-level testbench
  /* verilator lint_off UNUSEDSIGNAL */
  logic                   obs_subint_start;
  logic [SUBINT_BITS-1:0] obs_subint;
  logic [NUM_LINKS-1:0]   obs_link_valid;
  /* verilator lint_on UNUSEDSIGNAL */

  /* verilator lint_off PINCONNECTEMPTY */
  tc_stats_merge u_stats_merge (
    .clk             (clk),
    .rst_n           (rst_n),
    .dr_valid        (dr_valid),
    .dr_index        (dr_index),
    .dr_re           (dr_re),
    .dr_im           (dr_im),
    .dr_ok           (dr_ok),
    .dr_first        (dr_first),
    .dr_last         (dr_last),
    .dr_subint       (dr_subint),
    .dr_link_valid   (dr_link_valid),
    .flag_params     (cfg.flag),
    .stats_ready     (stats_ready),
    .pf_valid        (pf_valid),
    .pf_data         (pf_data),
    .pf_last         (pf_last),
    .pf_abort        (pf_abort),
    .pf_ready        (pf_ready),
    .pf_accepting    (pf_accepting),
    .packets_lost    (packets_lost),
    .packets_skipped (packets_skipped),
    .subints_done    (subints_done),
    .current_subint  (),
    .in_integration  (in_integration),
    .readout_active  (),
    .obs_subint_start(obs_subint_start),
    .obs_subint      (obs_subint),
    .obs_link_valid  (obs_link_valid)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Packet FIFO and MAC
  logic [31:0] packets_sent;
  logic        write_stop;
  logic        eth_write_stop;

  assign write_stop = core_stop || eth_stop;

  // The Ethernet clock takes the stop from this flip-flop alone, because the OR can glitch
  // low when one stop falls in the cycle in which the other rises. It is set in the core
  // reset, as the core stop is, so the Ethernet side stays stopped until the core runs.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) eth_write_stop <= 1'b1;
    else        eth_write_stop <= write_stop;
  end

  tc_eth u_eth (
    .core_clk      (clk),
    .write_stop    (write_stop),
    .eth_write_stop(eth_write_stop),
    .core_rst_n    (rst_n),
    .eth_clk       (eth_clk),
    .eth_rst_n     (eth_rst_n),
    .pf_valid      (pf_valid),
    .pf_data       (pf_data),
    .pf_last       (pf_last),
    .pf_ready      (pf_ready),
    .pf_abort      (pf_abort),
    .pf_accepting  (pf_accepting),
    .eth_dst_mac   (cfg.eth_dst_mac),
    .eth_src_mac   (cfg.eth_src_mac),
    .ip_src        (cfg.ip_src),
    .ip_dst        (cfg.ip_dst),
    .udp_src_port  (cfg.udp_src_port),
    .udp_dst_port  (cfg.udp_dst_port),
    .packets_sent  (packets_sent),
    .rgmii_txd_rise(rgmii_txd_rise),
    .rgmii_txd_fall(rgmii_txd_fall),
    .rgmii_ctl_rise(rgmii_ctl_rise),
    .rgmii_ctl_fall(rgmii_ctl_fall)
  );

  // PHY management
  logic        mdio_start;
  logic [31:0] mdio_command;
  logic        mdio_busy;
  logic [15:0] mdio_read_data;

  tc_mdio u_mdio (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (mdio_start),
    .command  (mdio_command),
    .busy     (mdio_busy),
    .read_data(mdio_read_data),
    .mdc      (mdc),
    .mdio_out (mdio_out),
    .mdio_oe  (mdio_oe),
    .mdio_in  (mdio_in)
  );

  // Host port and registers
  link_status_t link_status [NUM_LINKS];

  for (genvar link = 0; link < NUM_LINKS; link++) begin : g_status
    // Concatenation in field order, because Icarus rejects a named pattern
    assign link_status[link] = {
      link_up[link], link_aligned[link], link_admitted[link], link_pending[link],
      link_training[link], down_cause[link],
      frames_good[link], frames_bad[link], code_errors[link], link_downs[link],
      frames_dropped[link], trainings[link], trainings_failed[link], pair_eyes[link]};
  end

  // Trace capture and SDRAM
  logic                     trace_arm;
  logic [31:0]              trace_status;
  logic [31:0]              trace_frames;
  logic [SPECTRUM_BITS-1:0] trace_stop_spectrum;
  logic                     window_request;
  logic [14:0]              window_address;
  logic                     window_ready;
  logic                     window_refused;
  logic [31:0]              window_data;
  logic                     window_refusal_taken;

  tc_trace u_trace (
    .clk                (clk),
    .rst_n              (rst_n),
    .arm                (trace_arm),
    .trace_link         (cfg.trace_link),
    .trace_start        (cfg.trace_start),
    .read_base          (cfg.trace_read_addr),
    .tap_link           (trace_tap_link),
    .trace_take         (trace_take),
    .trace_spectrum     (trace_spectrum),
    .trace_slot_valid   (trace_slot_valid),
    .trace_slot_data    (trace_slot_data),
    .window_request     (window_request),
    .window_address     (window_address),
    .window_ready       (window_ready),
    .window_refused     (window_refused),
    .window_data        (window_data),
    .window_refusal_taken(window_refusal_taken),
    .trace_status       (trace_status),
    .trace_frames       (trace_frames),
    .trace_stop_spectrum(trace_stop_spectrum),
    .sdram_clk          (sdram_clk),
    .sdram_rst_n        (sdram_rst_n),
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
    .sdram_dq_in        (sdram_dq_in)
  );

  // Registers
  tc_regs u_regs (
    .clk                (clk),
    .rst_n              (rst_n),
    .spi_sclk           (spi_sclk),
    .spi_cs_n           (spi_cs_n),
    .spi_mosi           (spi_mosi),
    .spi_miso           (spi_miso),
    .cfg                (cfg),
    .core_reset_request (core_reset_request),
    .trace_arm          (trace_arm),
    .train_retrain      (train_retrain),
    .mdio_start         (mdio_start),
    .mdio_command       (mdio_command),
    .mdio_busy          (mdio_busy),
    .mdio_read_data     (mdio_read_data),
    .stats_ready        (stats_ready),
    .eth_ready          (pf_accepting),
    .integration_open   (in_integration),
    .current_subint     (corner_subint),
    .subints_done       (subints_done),
    .packets_sent       (packets_sent),
    .packets_lost       (packets_lost),
    .packets_skipped    (packets_skipped),
    .link_status        (link_status),
    .trace_status       (trace_status),
    .trace_frames       (trace_frames),
    .trace_stop_spectrum(trace_stop_spectrum),
    .window_request     (window_request),
    .window_address     (window_address),
    .window_ready       (window_ready),
    .window_refused     (window_refused),
    .window_data        (window_data),
    .window_refusal_taken(window_refusal_taken)
  );

  assign eth_reset_request   = cfg.eth_reset;
  assign sdram_reset_request = cfg.sdram_reset;
  assign phy_rst_n           = cfg.phy_reset_n;

endmodule

`default_nettype wire
