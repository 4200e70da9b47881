// Top-level testbench of tc_fpga_top
`default_nettype none
`timescale 1ps/1fs

`ifdef TB_NETLIST
`define TB_CORE_CLK dut.core_clk
`define TB_CORE_RST_N dut.core_rst_n
`endif
`ifndef TB_CHIP
`define TB_CHIP dut.u_chip
`endif
`ifndef TB_CORE_CLK
`define TB_CORE_CLK `TB_CHIP.clk
`endif
`ifndef TB_CORE_RST_N
`define TB_CORE_RST_N `TB_CHIP.rst_n
`endif

module tb_top;

  localparam int NUM_LINKS = 4;

  // Board
  logic        clk_25m = 1'b0;
  logic        rst_pin_n = 1'b0;
  logic [3:0]  link_clk;
  logic [15:0] link_data;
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

  always #20000 clk_25m = ~clk_25m;

  tc_fpga_top dut (
    .clk_25m      (clk_25m),
    .rst_pin_n    (rst_pin_n),
    .link_clk     (link_clk),
    .link_data    (link_data),
    .link_pause   (link_pause),
    .spi_sclk     (spi_sclk),
    .spi_cs_n     (spi_cs_n),
    .spi_mosi     (spi_mosi),
    .spi_miso     (spi_miso),
    .rgmii_txc    (rgmii_txc),
    .rgmii_txd    (rgmii_txd),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .mdc          (mdc),
    .mdio         (mdio),
    .phy_rst_n    (phy_rst_n),
    .sdram_clk    (sdram_clk),
    .sdram_cke    (sdram_cke),
    .sdram_cs_n   (sdram_cs_n),
    .sdram_ras_n  (sdram_ras_n),
    .sdram_cas_n  (sdram_cas_n),
    .sdram_we_n   (sdram_we_n),
    .sdram_ba     (sdram_ba),
    .sdram_a      (sdram_a),
    .sdram_dqm    (sdram_dqm),
    .sdram_dq     (sdram_dq)
  );

`ifndef TB_NO_SDRAM
  // Board between the FPGA and the SDRAM. The clock and commands reach the device 4.5 ns
  // late, because the read capture edge is placed for a round trip of 4.1 to 9.1 ns and
  // reads unknown data with none. DQ has no delay, since Verilator cannot delay a
  // tristate net, so the round trip is 4.5 ns.
  wire        board_clk;
  wire        board_cke, board_cs_n, board_ras_n, board_cas_n, board_we_n;
  wire [1:0]  board_ba, board_dqm;
  wire [12:0] board_a;

  assign #4500 board_clk = sdram_clk;
  assign #4500 {board_cke, board_cs_n, board_ras_n, board_cas_n, board_we_n, board_ba,
                board_dqm, board_a} = {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n,
                                       sdram_we_n, sdram_ba, sdram_dqm, sdram_a};

  sdram_model u_sdram (
    .clk   (board_clk),
    .cke   (board_cke),
    .cs_n  (board_cs_n),
    .ras_n (board_ras_n),
    .cas_n (board_cas_n),
    .we_n  (board_we_n),
    .ba    (board_ba),
    .a     (board_a),
    .dqm   (board_dqm),
    .dq    (sdram_dq)
  );
`endif

  tb_rgmii_monitor u_rgmii (
    .txc    (rgmii_txc),
    .txd    (rgmii_txd),
    .tx_ctl (rgmii_tx_ctl)
  );

  tb_mdio_phy #(.ADDRESS(5'd1)) u_phy (
    .mdc       (mdc),
    .mdio      (mdio),
    .phy_rst_n (phy_rst_n)
  );

  // Files
  string case_dir;
  int    log_file;
  int    events_file;
  int    errors = 0;

  task automatic error(input string message);
    errors++;
    $fdisplay(events_file, "%0d error %s", $time, message);
    $display("%0t ERROR %s", $time, message);
  endtask

  // Link senders
  for (genvar L = 0; L < NUM_LINKS; L++) begin : g_sender
    wire [3:0] data;
    wire       clk;
    tb_link_sender #(.LINK(L)) u_sender (
      .clk_out  (clk),
      .data_out (data),
      .pause_in (link_pause[L])
    );
    assign link_clk[L]          = clk;
    assign link_data[4*L +: 4]  = data;
  end

  // Skew limit between senders. A sender stays within 12 spectra of the others, inside the
  // 16 that the admission rule assumes, and one back from an outage rejoins near them. A
  // case can raise it to the 16 of the link frames rule, or turn it off with a negative
  // limit, so that only pause and the hold-off set how far a sender falls behind.
  longint next_of   [NUM_LINKS];
  bit     active_of [NUM_LINKS];
  int     sender_skew_limit = 12;

  for (genvar L = 0; L < NUM_LINKS; L++) begin : g_skew_probe
    always @(g_sender[L].u_sender.next_spectrum or g_sender[L].u_sender.active or
             g_sender[L].u_sender.clock_run or g_sender[L].u_sender.hold) begin
      next_of[L]   = g_sender[L].u_sender.next_spectrum;
      active_of[L] = g_sender[L].u_sender.active && g_sender[L].u_sender.clock_run &&
                     !g_sender[L].u_sender.hold;
    end
  end

  function automatic longint skew_limit(input int link);
    longint limit = 64'h7fff_ffff_ffff_ffff;
    if (sender_skew_limit < 0) return limit;
    for (int m = 0; m < NUM_LINKS; m++)
      if (m != link && active_of[m] && next_of[m] + sender_skew_limit < limit)
        limit = next_of[m] + sender_skew_limit;
    return limit;
  endfunction

  function automatic longint skew_floor(input int link);
    longint floor_value = 64'h7fff_ffff_ffff_ffff;
    if (sender_skew_limit < 0) return 0;
    for (int m = 0; m < NUM_LINKS; m++)
      if (m != link && active_of[m] && next_of[m] - 4 < floor_value) floor_value = next_of[m] - 4;
    return floor_value == 64'h7fff_ffff_ffff_ffff ? 0 : floor_value;
  endfunction

  always #10000 begin
    g_sender[0].u_sender.limit_spectrum = skew_limit(0);
    g_sender[1].u_sender.limit_spectrum = skew_limit(1);
    g_sender[2].u_sender.limit_spectrum = skew_limit(2);
    g_sender[3].u_sender.limit_spectrum = skew_limit(3);
    g_sender[0].u_sender.floor_spectrum = skew_floor(0);
    g_sender[1].u_sender.floor_spectrum = skew_floor(1);
    g_sender[2].u_sender.floor_spectrum = skew_floor(2);
    g_sender[3].u_sender.floor_spectrum = skew_floor(3);
  end

  // Frame the sender loaded, by spectrum
  function automatic int frame_index(input int link, input longint spectrum);
    case (link)
      0: return g_sender[0].u_sender.index_of(spectrum);
      1: return g_sender[1].u_sender.index_of(spectrum);
      2: return g_sender[2].u_sender.index_of(spectrum);
      default: return g_sender[3].u_sender.index_of(spectrum);
    endcase
  endfunction

  function automatic string frame_payload(input int link, input int index);
    case (link)
      0: return g_sender[0].u_sender.payload_hex(index);
      1: return g_sender[1].u_sender.payload_hex(index);
      2: return g_sender[2].u_sender.payload_hex(index);
      default: return g_sender[3].u_sender.payload_hex(index);
    endcase
  endfunction

  function automatic bit sender_frame_good(input int link, input int index);
    case (link)
      0: return g_sender[0].u_sender.frame_good[index];
      1: return g_sender[1].u_sender.frame_good[index];
      2: return g_sender[2].u_sender.frame_good[index];
      default: return g_sender[3].u_sender.frame_good[index];
    endcase
  endfunction

  // Observation of the corner turn's item streams
  longint last_item [NUM_LINKS] = '{-1, -1, -1, -1};
  longint items_seen [NUM_LINKS] = '{0, 0, 0, 0};

  task automatic log_item(input int link, input bit take, input bit is_down, input longint spectrum);
    int index;
    if (is_down) begin
      if (take) error($sformatf("link %0d: take of a down item", link));
      $fdisplay(log_file, "item %0d down", link);
      $fdisplay(events_file, "%0d item %0d drop down", $time, link);
      return;
    end
    index = frame_index(link, spectrum);
    if (index < 0) begin
      error($sformatf("link %0d: item for spectrum %0d that was never sent", link, spectrum));
      return;
    end
    if (!sender_frame_good(link, index))
      error($sformatf("link %0d: item for spectrum %0d that was sent damaged", link, spectrum));
    if (spectrum <= last_item[link])
      error($sformatf("link %0d: item %0d after item %0d", link, spectrum, last_item[link]));
    last_item[link] = spectrum;
    items_seen[link]++;
    $fdisplay(log_file, "item %0d frame %0d %s", link, spectrum, frame_payload(link, index));
    $fdisplay(events_file, "%0d item %0d %s frame %0d", $time, link, take ? "take" : "drop",
              spectrum);
  endtask

  longint subint_count = 0;
  longint last_subint = -1;
  bit     subint_seen_since_reset = 0;

`ifndef TB_NETLIST
  for (genvar L = 0; L < NUM_LINKS; L++) begin : g_item_probe
    always @(posedge `TB_CORE_CLK) begin
      if (log_file != 0 && (`TB_CHIP.g_link[L].u_link.item_take === 1'b1 ||
                            `TB_CHIP.g_link[L].u_link.item_drop === 1'b1)) begin
        if (`TB_CHIP.g_link[L].u_link.item_valid !== 1'b1)
          error($sformatf("link %0d: take or drop without a valid item", L));
        else
          log_item(L, `TB_CHIP.g_link[L].u_link.item_take === 1'b1,
                   `TB_CHIP.g_link[L].u_link.item_is_down === 1'b1,
                   longint'(`TB_CHIP.g_link[L].u_link.item_spectrum));
      end
    end
  end

  always @(posedge `TB_CORE_CLK) begin
    if (log_file != 0 && `TB_CHIP.obs_subint_start === 1'b1) begin
      last_subint = longint'(`TB_CHIP.obs_subint);
      subint_count++;
      subint_seen_since_reset = 1;
      $fdisplay(log_file, "subint %0d %0d", `TB_CHIP.obs_subint, `TB_CHIP.obs_link_valid);
      $fdisplay(events_file, "%0d subint %0d %0d", $time, `TB_CHIP.obs_subint,
                `TB_CHIP.obs_link_valid);
    end
  end

  // Frames the bridges publish, for the link skew check
  // The spectrum number is taken from the first two header words as the framer writes
  // them, h0 (the most significant byte) in the low byte of the first word.
  for (genvar L = 0; L < NUM_LINKS; L++) begin : g_publish_probe
    logic [31:0] header_words [2];
    int          words_written = 0;

    always @(posedge `TB_CHIP.link_clk[L]) begin
      if (`TB_CHIP.g_link[L].u_link.kept_begin === 1'b1) words_written = 0;
      if (`TB_CHIP.g_link[L].u_link.kept_write === 1'b1) begin
        if (words_written < 2) header_words[words_written] = `TB_CHIP.g_link[L].u_link.write_data;
        words_written++;
      end
      if (`TB_CHIP.g_link[L].u_link.kept_publish === 1'b1 && events_file != 0)
        $fdisplay(events_file, "%0d publish %0d %0d", $time, L,
                  {header_words[0][7:0], header_words[0][15:8], header_words[0][23:16],
                   header_words[0][31:24], header_words[1][7:0], header_words[1][15:8]});
    end
  end

  // Core reset release
  always @(posedge `TB_CORE_RST_N) begin
    if (log_file != 0) begin
      $fdisplay(log_file, "reset");
      $fdisplay(events_file, "%0d reset_release core", $time);
      subint_seen_since_reset = 0;
    end
  end

  always @(negedge `TB_CORE_RST_N) begin
    if (events_file != 0) $fdisplay(events_file, "%0d reset_assert core", $time);
  end
`endif

  // Pause pins
  for (genvar L = 0; L < NUM_LINKS; L++) begin : g_pause_probe
    always @(link_pause[L]) begin
      if (events_file != 0) $fdisplay(events_file, "%0d pause %0d %0d", $time, L, link_pause[L]);
    end
  end

`ifndef TB_NETLIST
  function automatic logic item_take_seen(input int link);
    case (link)
      0: return `TB_CHIP.g_link[0].u_link.item_take;
      1: return `TB_CHIP.g_link[1].u_link.item_take;
      2: return `TB_CHIP.g_link[2].u_link.item_take;
      default: return `TB_CHIP.g_link[3].u_link.item_take;
    endcase
  endfunction

  // Link reset synchronizer input and output, for the first-cycle cases
  function automatic logic link_run_seen(input int link);
    case (link)
      0: return `TB_CHIP.g_link[0].u_link.link_run;
      1: return `TB_CHIP.g_link[1].u_link.link_run;
      2: return `TB_CHIP.g_link[2].u_link.link_run;
      default: return `TB_CHIP.g_link[3].u_link.link_run;
    endcase
  endfunction

  for (genvar L = 0; L < NUM_LINKS; L++) begin : g_link_reset_probe
    always @(posedge `TB_CHIP.link_rst_n[L]) begin
      if (events_file != 0) $fdisplay(events_file, "%0d link_reset_release %0d", $time, L);
    end
  end

  // State kept through a reset of its own domain
  tb_reset_keep #(.NAME("packet FIFO pointers and core crossings")) u_keep_core (
    .clk        (`TB_CORE_CLK),
    .rst_n      (`TB_CORE_RST_N),
    .cleared    (`TB_CHIP.u_eth.u_fifo.eth_clear),
    .value      ({`TB_CHIP.u_eth.u_fifo.write_pointer, `TB_CHIP.u_eth.u_fifo.commit_pointer,
                  `TB_CHIP.u_eth.u_fifo.u_write_cross.held, `TB_CHIP.u_eth.u_header_cross.held}),
    .events_file(events_file)
  );

  tb_reset_keep #(.NAME("packet FIFO write crossing")) u_keep_fifo_write (
    .clk        (`TB_CORE_CLK),
    .rst_n      (`TB_CORE_RST_N),
    .cleared    (1'b0),
    .value      (`TB_CHIP.u_eth.u_fifo.u_write_cross.held),
    .events_file(events_file)
  );

  tb_reset_keep #(.NAME("packets sent crossing")) u_keep_eth (
    .clk        (`TB_CHIP.eth_clk),
    .rst_n      (`TB_CHIP.eth_rst_n),
    .cleared    (1'b0),
    .value      (`TB_CHIP.u_eth.u_packets_sent_cross.held),
    .events_file(events_file)
  );

  for (genvar L = 0; L < NUM_LINKS; L++) begin : g_keep_link
    tb_reset_keep #(.NAME($sformatf("link %0d bridge and counters", L))) u_keep (
      .clk        (`TB_CHIP.link_clk[L]),
      .rst_n      (`TB_CHIP.link_rst_n[L]),
      .cleared    (!`TB_CHIP.g_link[L].u_link.link_bridge_rst_n),
      .value      ({`TB_CHIP.g_link[L].u_link.u_bridge.write_address,
                    `TB_CHIP.g_link[L].u_link.u_bridge.write_base,
                    `TB_CHIP.g_link[L].u_link.u_bridge.write_count,
                    `TB_CHIP.g_link[L].u_link.u_bridge.write_gray,
                    `TB_CHIP.g_link[L].u_link.u_counters.good_count,
                    `TB_CHIP.g_link[L].u_link.u_counters.bad_count,
                    `TB_CHIP.g_link[L].u_link.u_counters.error_count}),
      .events_file(events_file)
    );
  end

  // Once a stop or the core reset has been up for two core cycles, and the Ethernet domain
  // out of reset for four eth cycles, the Ethernet clock must see the stop until it ends. A
  // stop that falls before its Ethernet reset is therefore reported.
  int stop_up_cycles = 0;
  int eth_up_cycles = 0;

  always @(negedge `TB_CORE_CLK) begin
    stop_up_cycles = (`TB_CHIP.core_stop === 1'b1 || `TB_CHIP.eth_stop === 1'b1 ||
                      `TB_CORE_RST_N !== 1'b1) ? stop_up_cycles + 1 : 0;
  end

  always @(negedge `TB_CHIP.eth_clk) begin
    eth_up_cycles = `TB_CHIP.eth_rst_n === 1'b1 ? eth_up_cycles + 1 : 0;
    if (stop_up_cycles >= 3 && eth_up_cycles >= 4 && `TB_CHIP.u_eth.eth_stop_seen !== 1'b1)
      error("Ethernet stop dropped while a stop was up");
  end

  // With +eth_stop_drop the chip's stop register is forced low for one core cycle inside
  // every Ethernet stop, which the check above must report
  bit eth_stop_drop = 1'b0;
  int eth_stop_cycles = 0;

  initial eth_stop_drop = $test$plusargs("eth_stop_drop");

  always @(posedge `TB_CORE_CLK) begin
    eth_stop_cycles <= `TB_CHIP.eth_stop === 1'b1 ? eth_stop_cycles + 1 : 0;
  end

  always @(negedge `TB_CORE_CLK) begin
    if (eth_stop_drop && eth_stop_cycles == 1) force `TB_CHIP.eth_write_stop = 1'b0;
    else if (eth_stop_drop)                    release `TB_CHIP.eth_write_stop;
  end

  // Core cycle count, and the cycles at which the packet FIFO starts accepting and the
  // readout writes its first word after it
  longint core_cycle = 0;
  longint accept_cycle = -1;
  longint first_write_cycle = -1;
  bit     accepting_before = 1'b0;

  always @(posedge `TB_CORE_CLK) begin
    core_cycle++;
    if (`TB_CHIP.pf_accepting === 1'b1 && !accepting_before) begin
      accept_cycle      = core_cycle;
      first_write_cycle = -1;
    end
    if (`TB_CHIP.pf_valid === 1'b1 && first_write_cycle < 0) first_write_cycle = core_cycle;
    accepting_before = `TB_CHIP.pf_accepting === 1'b1;
  end
`else
  function automatic logic item_take_seen(input int link);
    return 1'b0;
  endfunction

  function automatic logic link_run_seen(input int link);
    return 1'b0;
  endfunction
`endif

  // SPI host, mode 0
  real spi_half_ps = 50000.0;

  task automatic spi_shift(input logic [7:0] out_byte, output logic [7:0] in_byte);
    for (int b = 7; b >= 0; b--) begin
      spi_mosi = out_byte[b];
      #(spi_half_ps);
      spi_sclk = 1'b1;
      in_byte[b] = spi_miso;
      #(spi_half_ps);
      spi_sclk = 1'b0;
    end
  endtask

  task automatic spi_begin(input logic [7:0] command, input logic [15:0] address);
    logic [7:0] unused;
    spi_cs_n = 1'b0;
    #(spi_half_ps);
    spi_shift(command, unused);
    spi_shift(address[15:8], unused);
    spi_shift(address[7:0], unused);
  endtask

  task automatic spi_end();
    spi_mosi = 1'b0;
    #(spi_half_ps);
    spi_cs_n = 1'b1;
    #(4 * spi_half_ps);
  endtask

  task automatic spi_write(input logic [15:0] address, input logic [31:0] value);
    logic [7:0] unused;
    spi_begin(8'h02, address);
    for (int k = 3; k >= 0; k--) spi_shift(value[8*k +: 8], unused);
    spi_end();
  endtask

  // Write whose last bit lands a set number of core cycles after a take on one link
  task automatic spi_write_at_take(input logic [15:0] address, input logic [31:0] value,
                                   input int link, input int cycles);
    logic [7:0] unused;
    spi_begin(8'h02, address);
    for (int b = 31; b >= 1; b--) begin
      spi_mosi = value[b];
      #(spi_half_ps);
      spi_sclk = 1'b1;
      #(spi_half_ps);
      spi_sclk = 1'b0;
    end
    spi_mosi = value[0];
    do @(posedge `TB_CORE_CLK); while (item_take_seen(link) !== 1'b1);
    repeat (cycles) @(posedge `TB_CORE_CLK);
    spi_sclk = 1'b1;
    #(spi_half_ps);
    spi_sclk = 1'b0;
    spi_end();
  endtask

  task automatic spi_read(input logic [15:0] address, output logic [31:0] value);
    logic [7:0] in_byte;
    spi_begin(8'h03, address);
    spi_shift(8'h00, in_byte);
    for (int k = 3; k >= 0; k--) begin
      spi_shift(8'h00, in_byte);
      value[8*k +: 8] = in_byte;
    end
    spi_end();
  endtask

  // Read abandoned after part of the dummy byte
  task automatic spi_read_cut(input logic [15:0] address, input int bits);
    spi_begin(8'h03, address);
    for (int b = 0; b < bits; b++) begin
      spi_mosi = 1'b0;
      #(spi_half_ps);
      spi_sclk = 1'b1;
      #(spi_half_ps);
      spi_sclk = 1'b0;
    end
    spi_end();
  endtask

  // Burst read of the trace window, one event line per 66 words read
  task automatic spi_read_records(input string tag, input int words);
    logic [7:0]  in_byte;
    logic [31:0] value;
    string       record;
    spi_begin(8'h03, 16'h8000);
    spi_shift(8'h00, in_byte);
    record = "";
    for (int w = 0; w < words; w++) begin
      for (int k = 3; k >= 0; k--) begin
        spi_shift(8'h00, in_byte);
        value[8*k +: 8] = in_byte;
      end
      record = {record, $sformatf(" %08x", value)};
      if (w % 66 == 65 || w == words - 1) begin
        $fdisplay(events_file, "%0d trace_record %s %0d%s", $time, tag, w / 66, record);
        record = "";
      end
    end
    spi_end();
  endtask

  // SPI write whose last SCLK edge is on a core clock edge chosen by the caller
  task automatic spi_write_hold_last(input logic [15:0] address, input logic [31:0] value);
    spi_begin(8'h02, address);
    for (int b = 31; b >= 1; b--) begin
      spi_mosi = value[b];
      #(spi_half_ps);
      spi_sclk = 1'b1;
      #(spi_half_ps);
      spi_sclk = 1'b0;
    end
    spi_mosi = value[0];
    #(spi_half_ps);
  endtask

  task automatic spi_write_finish();
    spi_sclk = 1'b1;
    #(spi_half_ps);
    spi_sclk = 1'b0;
    spi_end();
  endtask

  // Header fields the RGMII monitor expects
  task automatic expect_header(input string name, input longint value);
    if (name == "eth_dst_mac") u_rgmii.dst_mac = value[47:0];
    if (name == "eth_src_mac") u_rgmii.src_mac = value[47:0];
    if (name == "ip_src") u_rgmii.ip_src = value[31:0];
    if (name == "ip_dst") u_rgmii.ip_dst = value[31:0];
    if (name == "udp_src_port") u_rgmii.udp_src = value[15:0];
    if (name == "udp_dst_port") u_rgmii.udp_dst = value[15:0];
  endtask

  // Director
  int     script_file;

  task automatic set_sender(input int link, input string field, input real value);
    case (link)
      0: begin
           if (field == "ppm") g_sender[0].u_sender.ppm = value;
           if (field == "latency") g_sender[0].u_sender.pause_latency = int'(value);
           if (field == "paced") g_sender[0].u_sender.paced = value != 0.0;
           if (field == "idle") g_sender[0].u_sender.min_idle = int'(value);
           if (field == "delay") g_sender[0].u_sender.start_delay_ps = value;
         end
      1: begin
           if (field == "ppm") g_sender[1].u_sender.ppm = value;
           if (field == "latency") g_sender[1].u_sender.pause_latency = int'(value);
           if (field == "paced") g_sender[1].u_sender.paced = value != 0.0;
           if (field == "idle") g_sender[1].u_sender.min_idle = int'(value);
           if (field == "delay") g_sender[1].u_sender.start_delay_ps = value;
         end
      2: begin
           if (field == "ppm") g_sender[2].u_sender.ppm = value;
           if (field == "latency") g_sender[2].u_sender.pause_latency = int'(value);
           if (field == "paced") g_sender[2].u_sender.paced = value != 0.0;
           if (field == "idle") g_sender[2].u_sender.min_idle = int'(value);
           if (field == "delay") g_sender[2].u_sender.start_delay_ps = value;
         end
      default: begin
           if (field == "ppm") g_sender[3].u_sender.ppm = value;
           if (field == "latency") g_sender[3].u_sender.pause_latency = int'(value);
           if (field == "paced") g_sender[3].u_sender.paced = value != 0.0;
           if (field == "idle") g_sender[3].u_sender.min_idle = int'(value);
           if (field == "delay") g_sender[3].u_sender.start_delay_ps = value;
         end
    endcase
  endtask

  task automatic set_skew(input int link, input int pair, input int bits);
    case (link)
      0: g_sender[0].u_sender.pair_skew[pair] = bits;
      1: g_sender[1].u_sender.pair_skew[pair] = bits;
      2: g_sender[2].u_sender.pair_skew[pair] = bits;
      default: g_sender[3].u_sender.pair_skew[pair] = bits;
    endcase
  endtask

  task automatic load_sender(input int link);
    string path = $sformatf("%s/link%0d.txt", case_dir, link);
    case (link)
      0: begin g_sender[0].u_sender.events_file = events_file; g_sender[0].u_sender.load(path); end
      1: begin g_sender[1].u_sender.events_file = events_file; g_sender[1].u_sender.load(path); end
      2: begin g_sender[2].u_sender.events_file = events_file; g_sender[2].u_sender.load(path); end
      default: begin g_sender[3].u_sender.events_file = events_file; g_sender[3].u_sender.load(path); end
    endcase
  endtask

  // Sender controls by name
  task automatic control_sender(input int link, input string what, input longint value);
    case (link)
      0: begin
           if (what == "enable") g_sender[0].u_sender.enabled = 1;
           if (what == "clock") g_sender[0].u_sender.clock_run = value != 0;
           if (what == "hold") g_sender[0].u_sender.hold = value != 0;
           if (what == "catch_up") g_sender[0].u_sender.catch_up = value != 0;
           if (what == "stop_after") g_sender[0].u_sender.stop_after = int'(value);
           if (what == "slip") g_sender[0].u_sender.slip_request = int'(value);
           if (what == "ignore_pause") g_sender[0].u_sender.ignore_pause = value != 0;
         end
      1: begin
           if (what == "enable") g_sender[1].u_sender.enabled = 1;
           if (what == "clock") g_sender[1].u_sender.clock_run = value != 0;
           if (what == "hold") g_sender[1].u_sender.hold = value != 0;
           if (what == "catch_up") g_sender[1].u_sender.catch_up = value != 0;
           if (what == "stop_after") g_sender[1].u_sender.stop_after = int'(value);
           if (what == "slip") g_sender[1].u_sender.slip_request = int'(value);
           if (what == "ignore_pause") g_sender[1].u_sender.ignore_pause = value != 0;
         end
      2: begin
           if (what == "enable") g_sender[2].u_sender.enabled = 1;
           if (what == "clock") g_sender[2].u_sender.clock_run = value != 0;
           if (what == "hold") g_sender[2].u_sender.hold = value != 0;
           if (what == "catch_up") g_sender[2].u_sender.catch_up = value != 0;
           if (what == "stop_after") g_sender[2].u_sender.stop_after = int'(value);
           if (what == "slip") g_sender[2].u_sender.slip_request = int'(value);
           if (what == "ignore_pause") g_sender[2].u_sender.ignore_pause = value != 0;
         end
      default: begin
           if (what == "enable") g_sender[3].u_sender.enabled = 1;
           if (what == "clock") g_sender[3].u_sender.clock_run = value != 0;
           if (what == "hold") g_sender[3].u_sender.hold = value != 0;
           if (what == "catch_up") g_sender[3].u_sender.catch_up = value != 0;
           if (what == "stop_after") g_sender[3].u_sender.stop_after = int'(value);
           if (what == "slip") g_sender[3].u_sender.slip_request = int'(value);
           if (what == "ignore_pause") g_sender[3].u_sender.ignore_pause = value != 0;
         end
    endcase
  endtask

  function automatic bit sender_clock_running(input int link);
    case (link)
      0: return g_sender[0].u_sender.clock_run;
      1: return g_sender[1].u_sender.clock_run;
      2: return g_sender[2].u_sender.clock_run;
      default: return g_sender[3].u_sender.clock_run;
    endcase
  endfunction

  task automatic wait_time(input real microseconds);
    #(microseconds * 1.0e6);
  endtask

  task automatic wait_subints(input longint count, input real limit_us);
    longint target = subint_count + count;
    realtime limit_time = $realtime + limit_us * 1.0e6;
    while (subint_count < target && $realtime < limit_time) #(100000);
    if (subint_count < target) error($sformatf("time-out waiting for %0d sub-ints", count));
  endtask

  task automatic wait_packets(input int count, input real limit_us);
    realtime limit_time = $realtime + limit_us * 1.0e6;
    while (u_rgmii.packets < count && $realtime < limit_time) #(100000);
    if (u_rgmii.packets < count) error($sformatf("time-out waiting for %0d packets", count));
  endtask

  // Wait for a hierarchical condition by polling, used for the first-cycle accesses
  task automatic wait_core_reset_release(input real limit_us);
    realtime limit_time = $realtime + limit_us * 1.0e6;
    while (`TB_CORE_RST_N !== 1'b1 && $realtime < limit_time) @(posedge `TB_CORE_CLK);
  endtask

  longint readout_delay = 0;
  longint release_delay = 0;

  task automatic run_script();
    string      line, command, name, text;
    int         code, link, pair, count;
    longint     number;
    logic [31:0] address, value, readback;
    logic [31:0] address_2, value_2;
    real        amount, limit;
    longint     sigma;
    longint     subints_before;

    while (!$feof(script_file)) begin
      line = "";
      code = $fgets(line, script_file);
      if (code == 0) break;
      if (line.len() == 0 || line[0] == "#" || line == "\n") continue;
      code = $sscanf(line, "%s", command);
      $fdisplay(events_file, "%0d script %s", $time, line.substr(0, line.len() - 2));

      if (command == "wait_us") begin
        code = $sscanf(line, "%s %f", command, amount);
        wait_time(amount);
      end else if (command == "wait_subints") begin
        code = $sscanf(line, "%s %d %f", command, number, limit);
        wait_subints(number, limit);
      end else if (command == "wait_packets") begin
        code = $sscanf(line, "%s %d %f", command, count, limit);
        wait_packets(count, limit);
      end else if (command == "write") begin
        code = $sscanf(line, "%s %h %h", command, address, value);
        spi_write(address[15:0], value);
      end else if (command == "reg") begin
        // logged value in effect from the sub-int after the last one observed
        code = $sscanf(line, "%s %s %d %h %h %h %h", command, name, number, address, value,
                       address_2, value_2);
        sigma = subint_seen_since_reset ? last_subint + 1 : 0;
        subints_before = subint_count;
        spi_write(address[15:0], value);
        if (code == 7) spi_write(address_2[15:0], value_2);
        if (subint_count != subints_before)
          error($sformatf("register %s written across a sub-int start", name));
        $fdisplay(log_file, "reg %0d %s %0d", sigma, name, number);
        expect_header(name, number);
        $fdisplay(events_file, "%0d reg %0d %s %0d", $time, sigma, name, number);
      end else if (command == "restart") begin
        code = $sscanf(line, "%s %d %h %h", command, number, address, value);
        spi_write(address[15:0], value);
        $fdisplay(log_file, "restart %0d", number);
      end else if (command == "write_at_take") begin
        code = $sscanf(line, "%s %h %h %d %d", command, address, value, link, count);
        spi_write_at_take(address[15:0], value, link, count);
        $fdisplay(events_file, "%0d write_at_take done", $time);
      end else if (command == "wait_rgmii_frame") begin
        code = $sscanf(line, "%s %f %f", command, amount, limit);
        limit = $realtime + limit * 1.0e6;
        while (!u_rgmii.in_frame && $realtime < limit) #(1000);
        if (!u_rgmii.in_frame) error("time-out waiting for an Ethernet frame");
        wait_time(amount);
        $fdisplay(events_file, "%0d mark rgmii_frame", $time);
      end else if (command == "read") begin
        code = $sscanf(line, "%s %h %s", command, address, name);
        spi_read(address[15:0], readback);
        $fdisplay(events_file, "%0d read %s %0d", $time, name, readback);
      end else if (command == "read_cut") begin
        code = $sscanf(line, "%s %h %d %s", command, address, count, name);
        spi_read_cut(address[15:0], count);
        $fdisplay(events_file, "%0d read_cut %s %0d", $time, name, count);
      end else if (command == "read_after_core_reset") begin
        // SPI access that starts in the first core cycle after the reset is released
        code = $sscanf(line, "%s %h %s %f", command, address, name, limit);
        wait_core_reset_release(limit);
        spi_read(address[15:0], readback);
        $fdisplay(events_file, "%0d read %s %0d", $time, name, readback);
      end else if (command == "pin_reset") begin
        code = $sscanf(line, "%s %f", command, amount);
        rst_pin_n = 1'b0;
        wait_time(amount);
        rst_pin_n = 1'b1;
      end else if (command == "sender") begin
        code = $sscanf(line, "%s %d %s %d", command, link, name, number);
        control_sender(link, name, number);
        $fdisplay(events_file, "%0d sender %0d %s %0d", $time, link, name, number);
      end else if (command == "wait_clock_stop") begin
        code = $sscanf(line, "%s %d %f", command, link, limit);
        amount = $realtime + limit * 1.0e6;
        while (sender_clock_running(link) && $realtime < amount) #(10000);
        if (sender_clock_running(link)) error($sformatf("link %0d clock did not stop", link));
        $fdisplay(events_file, "%0d clock_stopped %0d", $time, link);
      end else if (command == "wait_trace" || command == "wait_reg") begin
        // poll a status register until (status & mask) == value
        code = $sscanf(line, "%s %h %h %h %f", command, address, value, value_2, limit);
        amount = $realtime + limit * 1.0e6;
        readback = '0;
        do begin
          spi_read(address[15:0], readback);
          if ((readback & value) == value_2) break;
          #(5.0e6);
        end while ($realtime < amount);
        if ((readback & value) != value_2)
          error($sformatf("time-out waiting for status %h under %h at %h, read %h", value_2,
                          value, address[15:0], readback));
        if (command == "wait_reg") $fdisplay(events_file, "%0d reg_status %0d", $time, readback);
        else                       $fdisplay(events_file, "%0d trace_status %0d", $time, readback);
      end else if (command == "trace_dump") begin
        // status, frames and stop spectrum, then the complete records through the window
        code = $sscanf(line, "%s %s %h %d", command, name, address, count);
        spi_read(address[15:0], readback);
        spi_read(address[15:0] + 16'd1, value);
        spi_read(address[15:0] + 16'd2, address_2);
        spi_read(address[15:0] + 16'd3, value_2);
        $fdisplay(events_file, "%0d trace %s status %0d frames %0d stop %0d", $time, name,
                  readback, value, {16'(value_2), address_2});
        if (2 + value * 64 < count) count = 2 + value * 64;
        if (count > 0) spi_read_records(name, count);
      end else if (command == "frame_at_link_release") begin
        // the sender starts a frame a set time after the link reset synchronizer is released
        code = $sscanf(line, "%s %d %h %h %f", command, link, address, value, amount);
        fork
          begin
            automatic int  release_link = link;
            automatic real delay_ps     = amount;
            while (link_run_seen(release_link) === 1'b1) #(1000);
            while (link_run_seen(release_link) !== 1'b1) #(1000);
            #(delay_ps);
            control_sender(release_link, "ignore_pause", 1);
            control_sender(release_link, "hold", 0);
            $fdisplay(events_file, "%0d mark link_run_rise_plus_delay", $time);
            // Only the frame started here ignores pause, so the link can train behind it
            #(2.0e6);
            control_sender(release_link, "ignore_pause", 0);
          end
        join_none
        spi_write(address[15:0], value);
`ifndef TB_NETLIST
      end else if (command == "measure_readout") begin
        // core cycles from the drain start of a sub-int to the next first word of a packet
        code = $sscanf(line, "%s %d %f", command, sigma, limit);
        amount = $realtime + limit * 1.0e6;
        while (!(`TB_CHIP.obs_subint_start === 1'b1 && longint'(`TB_CHIP.obs_subint) == sigma)
               && $realtime < amount)
          @(posedge `TB_CORE_CLK);
        number = core_cycle;
        while (`TB_CHIP.pf_valid !== 1'b1 && $realtime < amount) @(posedge `TB_CORE_CLK);
        readout_delay = core_cycle - number;
        if ($realtime >= amount) error($sformatf("no readout after sub-int %0d", sigma));
        $fdisplay(events_file, "%0d readout_delay %0d", $time, readout_delay);
      end else if (command == "wait_corner") begin
        // until the corner turn's current sub-int reaches sigma
        code = $sscanf(line, "%s %d %f", command, sigma, limit);
        amount = $realtime + limit * 1.0e6;
        while (longint'(`TB_CHIP.corner_subint) < sigma && $realtime < amount)
          @(posedge `TB_CORE_CLK);
        if (longint'(`TB_CHIP.corner_subint) < sigma)
          error($sformatf("time-out waiting for the corner turn to reach sub-int %0d", sigma));
        $fdisplay(events_file, "%0d corner %0d", $time, `TB_CHIP.corner_subint);
      end else if (command == "measure_eth_release") begin
        // core cycles from the last SCLK edge of the release write to pf_accepting
        code = $sscanf(line, "%s %h %h", command, address, value);
        spi_write_hold_last(address[15:0], value);
        @(posedge `TB_CORE_CLK);
        number = core_cycle;
        accept_cycle = -1;
        spi_write_finish();
        amount = $realtime + 100.0e6;
        while (accept_cycle < 0 && $realtime < amount) @(posedge `TB_CORE_CLK);
        if (accept_cycle < 0) error("packet FIFO not accepting after the eth reset");
        release_delay = accept_cycle - number;
        $fdisplay(events_file, "%0d release_delay %0d", $time, release_delay);
      end else if (command == "eth_release_at_readout") begin
        // release the eth reset so that the FIFO starts accepting <offset> core cycles
        // after the readout of the integration closed by sub-int <sigma> would start
        code = $sscanf(line, "%s %d %h %h %d %f", command, sigma, address, value, count, limit);
        amount = $realtime + limit * 1.0e6;
        spi_write_hold_last(address[15:0], value);
        while (!(`TB_CHIP.obs_subint_start === 1'b1 && longint'(`TB_CHIP.obs_subint) == sigma)
               && $realtime < amount)
          @(posedge `TB_CORE_CLK);
        number = core_cycle;
        repeat (readout_delay - release_delay + count - 1) @(posedge `TB_CORE_CLK);
        accept_cycle = -1;
        spi_write_finish();
        #(200.0e6);
        $fdisplay(events_file, "%0d eth_boundary target %0d accept %0d first_write %0d", $time,
                  count, accept_cycle - number - readout_delay,
                  first_write_cycle < 0 ? -1000000 : first_write_cycle - number - readout_delay);
`endif
      end else if (command == "mark") begin
        code = $sscanf(line, "%s %s", command, name);
        $fdisplay(events_file, "%0d mark %s", $time, name);
      end else if (command == "finish") begin
        break;
      end else if (is_training_command(command)) begin
        run_training_command(line);
      end else begin
        error($sformatf("unknown script command %s", command));
        break;
      end
    end
  endtask

  // Trained capture: sender timing
  real capture_setup_ps = 0.0;
  real capture_hold_ps  = 0.0;
  real tap_ps           = 0.0;
  real delay_set  [NUM_LINKS][4];
  real jitter_set [NUM_LINKS];

  function automatic bit is_timing_field(input string field);
    return field == "jitter" || field == "clock_jitter" || field == "jitter_seed" || field == "capture_setup" ||
           field == "capture_hold" || field == "tap";
  endfunction

  task automatic sender_timing(input int link, input string field, input int pair,
                               input real value);
    case (link)
      0: g_sender[0].u_sender.set_timing(field, pair, value);
      1: g_sender[1].u_sender.set_timing(field, pair, value);
      2: g_sender[2].u_sender.set_timing(field, pair, value);
      default: g_sender[3].u_sender.set_timing(field, pair, value);
    endcase
  endtask

  task automatic set_pair_delay(input int link, input int pair, input real delay_ps);
    delay_set[link][pair] = delay_ps;
    sender_timing(link, "pair_delay", pair, delay_ps);
  endtask

  task automatic set_sender_timing(input int link, input string field, input real value);
    if (field == "capture_setup") capture_setup_ps = value;
    if (field == "capture_hold") capture_hold_ps = value;
    if (field == "tap") tap_ps = value;
    if (field == "jitter") jitter_set[link] = value;
    sender_timing(link, field, 0, value);
  endtask

  // Newest spectrum of the senders in the skew limiter, where a backlogged sender resumes
  function automatic longint newest_other(input int link);
    longint newest = -1;
    for (int m = 0; m < NUM_LINKS; m++)
      if (m != link && active_of[m] && next_of[m] > newest) newest = next_of[m];
    return newest;
  endfunction

  for (genvar L = 0; L < NUM_LINKS; L++) begin : g_newest
    always #10000 g_sender[L].u_sender.newest_spectrum = newest_other(L);
  end

  // Trained capture: director commands
`ifndef TB_NETLIST
  function automatic logic link_reset_released(input int link);
    case (link)
      0: return `TB_CHIP.link_rst_n[0];
      1: return `TB_CHIP.link_rst_n[1];
      2: return `TB_CHIP.link_rst_n[2];
      default: return `TB_CHIP.link_rst_n[3];
    endcase
  endfunction
`else
  function automatic logic link_reset_released(input int link);
    return 1'b0;
  endfunction
`endif

  function automatic bit is_training_command(input string command);
    return command == "pair_delay" || command == "pair_static" || command == "drift" ||
           command == "read_burst" || command == "read_burst_after" ||
           command == "wait_pause" || command == "wait_link_release" ||
           command == "wait_at_least" || command == "wait_first_training";
  endfunction

  task automatic spi_read_burst(input logic [15:0] address, input int count, input string tag);
    logic [7:0]  in_byte;
    logic [31:0] value;
    spi_begin(8'h03, address);
    spi_shift(8'h00, in_byte);
    for (int w = 0; w < count; w++) begin
      for (int k = 3; k >= 0; k--) begin
        spi_shift(8'h00, in_byte);
        value[8*k +: 8] = in_byte;
      end
      $fdisplay(events_file, "%0d read %s_%0d %0d", $time, tag, w, value);
    end
    spi_end();
  endtask

  // Delay that puts a pair's data edges the given distance inside its eye edge, taken
  // from the tap that training chose, so that only the jitter tail reaches the window
  task automatic drift_pair(input int link, input int pair, input logic [15:0] eye_address,
                            input string side, input real reach_ps);
    logic [31:0] eye;
    real unit, phase, target, delay;
    int  chosen;
    spi_read(eye_address, eye);
    chosen = int'(eye[22:16]);
    unit   = 1.0e6 / 480.0;
    delay  = delay_set[link][pair];
    phase  = unit / 2.0 + delay + chosen * tap_ps;
    phase  = phase - unit * $floor(phase / unit);
    if (side == "hold") target = capture_hold_ps + jitter_set[link] - reach_ps;
    else                target = unit - capture_setup_ps - jitter_set[link] + reach_ps;
    delay = delay + target - phase;
    if (delay < 0.0) delay += unit;
    set_pair_delay(link, pair, delay);
    $fdisplay(events_file, "%0d drift %0d %0d chosen %0d delay %0.1f", $time, link, pair, chosen,
              delay);
  endtask

  task automatic run_training_command(input string line);
    string       command, tag, side, when;
    int          code, link, pair, count, level;
    real         amount, limit;
    logic [31:0] address, mask, minimum, readback;
    realtime     deadline;

    code = $sscanf(line, "%s", command);
    if (command == "pair_delay") begin
      code = $sscanf(line, "%s %d %d %f", command, link, pair, amount);
      set_pair_delay(link, pair, amount);
    end else if (command == "pair_static") begin
      code = $sscanf(line, "%s %d %d %d", command, link, pair, level);
      sender_timing(link, "pair_static", pair, real'(level));
    end else if (command == "drift") begin
      code = $sscanf(line, "%s %d %d %h %s %f", command, link, pair, address, side, amount);
      drift_pair(link, pair, address[15:0], side, amount);
    end else if (command == "read_burst") begin
      code = $sscanf(line, "%s %h %d %s", command, address, count, tag);
      spi_read_burst(address[15:0], count, tag);
    end else if (command == "read_burst_after") begin
      // read_burst_after <core | link> <link> <address> <words> <tag> <limit us>: the
      // transfer starts in the first core cycle after that reset has ended
      code = $sscanf(line, "%s %s %d %h %d %s %f", command, when, link, address, count, tag,
                     limit);
      deadline = $realtime + limit * 1.0e6;
      if (when == "core") wait_core_reset_release(limit);
      else
        while (link_reset_released(link) !== 1'b1 && $realtime < deadline)
          @(posedge `TB_CORE_CLK);
      if ($realtime >= deadline) error($sformatf("time-out waiting for the %s reset to end", when));
      @(posedge `TB_CORE_CLK);
      $fdisplay(events_file, "%0d mark %s_released", $time,
                when == "core" ? when : $sformatf("link%0d", link));
      spi_read_burst(address[15:0], count, tag);
    end else if (command == "wait_pause") begin
      code = $sscanf(line, "%s %d %d %f", command, link, level, limit);
      deadline = $realtime + limit * 1.0e6;
      while (link_pause[link] !== 1'(level) && $realtime < deadline) #(10000);
      if (link_pause[link] !== 1'(level))
        error($sformatf("time-out waiting for pause %0d on link %0d", level, link));
    end else if (command == "wait_first_training") begin
      // The senders idle until every link has trained, and their time base moves on by the
      // same time, so the streams start as they did when the links aligned within 30 us
      code = $sscanf(line, "%s %h %f", command, mask, limit);
      deadline = $realtime + limit * 1.0e6;
      amount = $realtime;
      while ((link_pause & mask[3:0]) !== 4'b0000 && $realtime < deadline) #(10000);
      if ((link_pause & mask[3:0]) !== 4'b0000)
        error("time-out waiting for the first training of the enabled links");
      for (int l = 0; l < NUM_LINKS; l++)
        if (mask[l]) sender_timing(l, "pace_shift", 0, $realtime - amount);
      $fdisplay(events_file, "%0d first_training %0.0f", $time, $realtime - amount);
    end else if (command == "wait_link_release") begin
      code = $sscanf(line, "%s %d %f", command, link, limit);
      deadline = $realtime + limit * 1.0e6;
      while (link_reset_released(link) === 1'b1 && $realtime < deadline) #(10000);
      while (link_reset_released(link) !== 1'b1 && $realtime < deadline) #(10000);
      if ($realtime >= deadline) error($sformatf("time-out waiting for link %0d to leave reset", link));
    end else if (command == "wait_at_least") begin
      // wait_at_least <address> <mask> <minimum> <limit us>: polls until the masked value
      // reaches the minimum
      code = $sscanf(line, "%s %h %h %h %f", command, address, mask, minimum, limit);
      deadline = $realtime + limit * 1.0e6;
      do begin
        spi_read(address[15:0], readback);
        if ((readback & mask) >= minimum) break;
        #(5.0e6);
      end while ($realtime < deadline);
      if ((readback & mask) < minimum)
        error($sformatf("time-out waiting for %h under %h at %h to reach %h", readback, mask,
                        address[15:0], minimum));
      $fdisplay(events_file, "%0d reg_status %0d", $time, readback);
    end
  endtask

  // Settings and start
  task automatic read_config();
    int     fd, code, link;
    string  field, path;
    real    value;
    int     skew [4];
    real    delays [4];
    path = {case_dir, "/config.txt"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("ERROR cannot open %s", path);
      $finish;
    end
    while (!$feof(fd)) begin
      code = $fscanf(fd, "%d %s", link, field);
      if (code != 2) break;
      if (field == "skew") begin
        code = $fscanf(fd, "%d %d %d %d\n", skew[0], skew[1], skew[2], skew[3]);
        for (int p = 0; p < 4; p++) set_skew(link, p, skew[p]);
      end else if (field == "pair_delay") begin
        code = $fscanf(fd, "%f %f %f %f\n", delays[0], delays[1], delays[2], delays[3]);
        for (int p = 0; p < 4; p++) set_pair_delay(link, p, delays[p]);
      end else if (field == "skew_limit") begin
        code = $fscanf(fd, "%f\n", value);
        sender_skew_limit = int'(value);
      end else if (is_timing_field(field)) begin
        code = $fscanf(fd, "%f\n", value);
        set_sender_timing(link, field, value);
      end else begin
        code = $fscanf(fd, "%f\n", value);
        set_sender(link, field, value);
      end
    end
    $fclose(fd);
  endtask

  initial begin
    real max_us;
    if (!$value$plusargs("dir=%s", case_dir)) begin
      $display("ERROR +dir=<case folder> missing");
      $finish;
    end
    if (!$value$plusargs("max_us=%f", max_us)) max_us = 20000.0;
    events_file = $fopen({case_dir, "/events.txt"}, "w");
    log_file    = $fopen({case_dir, "/tb.log"}, "w");
    script_file = $fopen({case_dir, "/script.txt"}, "r");
    if (events_file == 0 || log_file == 0 || script_file == 0) begin
      $display("ERROR cannot open the files of %s", case_dir);
      $finish;
    end
    u_rgmii.log_file    = log_file;
    u_rgmii.events_file = events_file;
    u_phy.events_file   = events_file;

    read_config();
    for (int l = 0; l < NUM_LINKS; l++) load_sender(l);

    fork
      begin
        #(max_us * 1.0e6);
        error("simulation time limit reached");
      end
      begin
        run_script();
      end
    join_any

`ifndef TB_NO_SDRAM
    $fdisplay(events_file, "%0d end errors %0d rgmii_errors %0d packets %0d sdram_errors %0d",
              $time, errors, u_rgmii.errors, u_rgmii.packets, u_sdram.protocol_errors);
`else
    $fdisplay(events_file, "%0d end errors %0d rgmii_errors %0d packets %0d", $time, errors,
              u_rgmii.errors, u_rgmii.packets);
`endif
    $fclose(log_file);
    $fclose(events_file);
    $finish;
  end

endmodule

`default_nettype wire
