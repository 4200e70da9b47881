// Packet FIFO, header crossing and RGMII MAC testbench
`default_nettype none
`timescale 1ps / 1ps

module tb_eth;

  localparam time CORE_PERIOD  = 18182;  // 55 MHz
  localparam time ETH_PERIOD   = 8000;   // 125 MHz
  localparam int  WORDS        = 348;
  localparam int  FRAME_BYTES  = 8 + 14 + 20 + 8 + 4 * WORDS + 4;

  logic core_clk = 1'b0;
  logic eth_clk = 1'b0;
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  initial begin
    #3100;
    forever #(ETH_PERIOD / 2) eth_clk = ~eth_clk;
  end

  logic core_rst_n = 1'b0;
  logic eth_rst_n = 1'b0;

  // Stops ahead of a core or Ethernet reset, four core cycles early as on the board, and the
  // chip's registered copy for the Ethernet clock
  logic core_stop = 1'b1;
  logic eth_stop = 1'b0;
  logic write_stop;
  logic eth_write_stop;

  assign write_stop = core_stop || eth_stop;

  // With +stop_drop the copy falls for one core cycle inside every Ethernet stop, which the
  // stop check below must report
  bit stop_drop = 1'b0;
  int eth_stop_cycles = 0;

  initial stop_drop = $test$plusargs("stop_drop");

  always @(posedge core_clk) eth_stop_cycles <= eth_stop ? eth_stop_cycles + 1 : 0;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) eth_write_stop <= 1'b1;
    else             eth_write_stop <= write_stop && !(stop_drop && eth_stop_cycles == 1);
  end

  function automatic void raise_stop(input bit ethernet);
    if (ethernet) eth_stop = 1'b1;
    else          core_stop = 1'b1;
  endfunction

  task automatic stop_write_side(input bit ethernet);
    @(posedge core_clk);
    #2 raise_stop(ethernet);
    repeat (4) @(posedge core_clk);
  endtask

  // DUT
  logic        pf_valid = 1'b0;
  logic [31:0] pf_data = '0;
  logic        pf_last = 1'b0;
  logic        pf_ready;
  logic        pf_abort = 1'b0;
  logic        pf_accepting;
  logic [47:0] eth_dst_mac = 48'hFFFF_FFFF_FFFF;
  logic [47:0] eth_src_mac = 48'h0200_0000_0001;
  logic [31:0] ip_src = 32'hC0A8_010A;
  logic [31:0] ip_dst = 32'hC0A8_0101;
  logic [15:0] udp_src_port = 16'd4660;
  logic [15:0] udp_dst_port = 16'd4660;
  logic [31:0] packets_sent;
  logic [3:0]  rgmii_txd_rise;
  logic [3:0]  rgmii_txd_fall;
  logic        rgmii_ctl_rise;
  logic        rgmii_ctl_fall;

  tc_eth dut (
    .core_clk(core_clk), .write_stop(write_stop), .eth_write_stop(eth_write_stop),
    .core_rst_n(core_rst_n), .eth_clk(eth_clk), .eth_rst_n(eth_rst_n),
    .pf_valid(pf_valid), .pf_data(pf_data), .pf_last(pf_last), .pf_ready(pf_ready),
    .pf_abort(pf_abort), .pf_accepting(pf_accepting),
    .eth_dst_mac(eth_dst_mac), .eth_src_mac(eth_src_mac), .ip_src(ip_src), .ip_dst(ip_dst),
    .udp_src_port(udp_src_port), .udp_dst_port(udp_dst_port),
    .packets_sent(packets_sent),
    .rgmii_txd_rise(rgmii_txd_rise), .rgmii_txd_fall(rgmii_txd_fall),
    .rgmii_ctl_rise(rgmii_ctl_rise), .rgmii_ctl_fall(rgmii_ctl_fall));

  // Holding registers kept through the resets
  tb_reset_keep #(.NAME("header crossing")) u_keep_header (
    .clk(core_clk), .rst_n(core_rst_n), .cleared(1'b0),
    .value(dut.u_header_cross.held), .events_file(0));

  tb_reset_keep #(.NAME("packet FIFO write crossing")) u_keep_write (
    .clk(core_clk), .rst_n(core_rst_n), .cleared(1'b0),
    .value(dut.u_fifo.u_write_cross.held), .events_file(0));

  tb_reset_keep #(.NAME("packets sent crossing")) u_keep_sent (
    .clk(eth_clk), .rst_n(eth_rst_n), .cleared(1'b0),
    .value(dut.u_packets_sent_cross.held), .events_file(0));

  // Copies of the three crossings with the hold tied low, on the same clocks, resets and
  // words. A copy loads where its original would load without the stop, so the reset cases
  // below time their resets on the copies, and the copies' own checks must fire there.
  // Every copy is 256 bits wide with its word zero-extended, which leaves its timing alone.
  localparam int COPY_BITS = 256;

  tc_cdc_handshake #(.WIDTH(COPY_BITS)) u_free_header (
    .src_clk(core_clk), .src_rst_n(core_rst_n), .src_clear(1'b0), .src_hold(1'b0),
    .src_data(COPY_BITS'(dut.core_header)),
    .dst_clk(eth_clk), .dst_rst_n(eth_rst_n), .dst_clear(1'b0), .dst_data(), .dst_valid());

  tc_cdc_handshake #(.WIDTH(COPY_BITS)) u_free_write (
    .src_clk(core_clk), .src_rst_n(core_rst_n), .src_clear(dut.u_fifo.eth_clear),
    .src_hold(1'b0), .src_data(COPY_BITS'(dut.u_fifo.write_word)),
    .dst_clk(eth_clk), .dst_rst_n(eth_rst_n), .dst_clear(1'b0), .dst_data(), .dst_valid());

  tc_cdc_handshake #(.WIDTH(COPY_BITS)) u_free_sent (
    .src_clk(eth_clk), .src_rst_n(eth_rst_n), .src_clear(1'b0), .src_hold(1'b0),
    .src_data(COPY_BITS'(dut.eth_packets_sent)),
    .dst_clk(core_clk), .dst_rst_n(core_rst_n), .dst_clear(1'b0), .dst_data(), .dst_valid());

  tb_reset_keep #(.NAME("hold-free header copy")) u_keep_free_header (
    .clk(core_clk), .rst_n(core_rst_n), .cleared(1'b0),
    .value(u_free_header.held), .events_file(0));

  tb_reset_keep #(.NAME("hold-free write copy")) u_keep_free_write (
    .clk(core_clk), .rst_n(core_rst_n), .cleared(1'b0),
    .value(u_free_write.held), .events_file(0));

  tb_reset_keep #(.NAME("hold-free packets sent copy")) u_keep_free_sent (
    .clk(eth_clk), .rst_n(eth_rst_n), .cleared(1'b0),
    .value(u_free_sent.held), .events_file(0));

  // Once a stop or the core reset has been up for two core cycles, and the Ethernet domain
  // out of reset for four eth cycles, the Ethernet clock must see the stop until it ends. A
  // stop that falls before its Ethernet reset is therefore reported.
  int  stop_up_cycles = 0;
  int  eth_up_cycles = 0;
  bit  stop_checked = 1'b0;
  int  stop_checks = 0;
  int  stop_breaks = 0;
  int  eth_stops_checked = 0;

  always @(negedge core_clk) begin
    stop_up_cycles = (write_stop || !core_rst_n) ? stop_up_cycles + 1 : 0;
    if (stop_up_cycles == 0) stop_checked = 1'b0;
  end

  always @(negedge eth_clk) begin
    eth_up_cycles = eth_rst_n ? eth_up_cycles + 1 : 0;
    if (stop_up_cycles >= 3 && eth_up_cycles >= 4) begin
      stop_checks++;
      stop_checked = 1'b1;
      if (!dut.eth_stop_seen) begin
        stop_breaks++;
        $display("ERROR Ethernet stop dropped while a stop was up at %0t", $time);
      end
    end
  end

  always @(negedge eth_rst_n) if (eth_stop && stop_checked) eth_stops_checked++;

  // Results
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // Reference CRC-32, table driven
  logic [31:0] crc_table [256];
  initial begin
    for (int n = 0; n < 256; n++) begin
      logic [31:0] c;
      c = 32'(n);
      for (int k = 0; k < 8; k++) c = c[0] ? (32'hEDB8_8320 ^ (c >> 1)) : (c >> 1);
      crc_table[n] = c;
    end
  end

  function automatic logic [31:0] crc32(input logic [7:0] data [$], input int first, input int count);
    logic [31:0] c;
    c = 32'hFFFF_FFFF;
    for (int i = first; i < first + count; i++) c = crc_table[(c ^ 32'(data[i])) & 32'hFF] ^ (c >> 8);
    return ~c;
  endfunction

  // Expected packets with the header they must carry
  typedef struct {
    logic [31:0] words [WORDS];
    int          id;
  } packet_t;

  // Header fields in effect when a frame starts
  typedef struct {
    logic [47:0] dst_mac;
    logic [47:0] src_mac;
    logic [31:0] ip_src;
    logic [31:0] ip_dst;
    logic [15:0] src_port;
    logic [15:0] dst_port;
  } header_t;

  header_t header_at_start;

  packet_t expected [$];
  int frames_good = 0;
  int frames_cut = 0;
  int frames_bad = 0;
  int gap_violations = 0;
  int error_cycles = 0;

  // RGMII receiver, sampled between the Ethernet clock edges
  logic [7:0] frame_bytes [$];
  bit         in_frame = 1'b0;
  int         idle_count = 100;
  bit         gap_exempt = 1'b0;

  task automatic check_frame();
    packet_t     want;
    header_t     head;
    logic [15:0] word16;
    logic [31:0] sum;
    logic [31:0] fcs;
    logic [31:0] got;
    int          mismatches;
    int          base;
    bit          ok;
    string       why;

    if (frame_bytes.size() != FRAME_BYTES) begin
      frames_cut++;
      return;
    end
    if (expected.size() == 0) begin
      frames_bad++;
      $display("FAIL unexpected frame at %0t", $time);
      failed++;
      return;
    end
    want = expected.pop_front();
    if (trace) $display("%0t frame checked against packet %0d", $time, want.id);
    head = header_at_start;
    ok = 1'b1;
    why = "";

    for (int i = 0; i < 7; i++) if (frame_bytes[i] != 8'h55) begin ok = 0; why = "preamble"; end
    if (frame_bytes[7] != 8'hD5) begin ok = 0; why = "SFD"; end

    base = 8;
    for (int i = 0; i < 6; i++) begin
      if (frame_bytes[base + i] != head.dst_mac[47 - 8 * i -: 8]) begin ok = 0; why = "dst MAC"; end
      if (frame_bytes[base + 6 + i] != head.src_mac[47 - 8 * i -: 8]) begin ok = 0; why = "src MAC"; end
    end
    if ({frame_bytes[base + 12], frame_bytes[base + 13]} != 16'h0800) begin ok = 0; why = "EtherType"; end

    base = 22;
    if (frame_bytes[base] != 8'h45 || frame_bytes[base + 1] != 8'h00) begin ok = 0; why = "IP version"; end
    if ({frame_bytes[base + 2], frame_bytes[base + 3]} != 16'd1420) begin ok = 0; why = "IP length"; end
    if ({frame_bytes[base + 4], frame_bytes[base + 5]} != 16'h0000) begin ok = 0; why = "IP id"; end
    if ({frame_bytes[base + 6], frame_bytes[base + 7]} != 16'h4000) begin ok = 0; why = "IP flags"; end
    if (frame_bytes[base + 8] != 8'd64 || frame_bytes[base + 9] != 8'd17) begin ok = 0; why = "TTL/protocol"; end
    for (int i = 0; i < 4; i++) begin
      if (frame_bytes[base + 12 + i] != head.ip_src[31 - 8 * i -: 8]) begin ok = 0; why = "IP src"; end
      if (frame_bytes[base + 16 + i] != head.ip_dst[31 - 8 * i -: 8]) begin ok = 0; why = "IP dst"; end
    end
    sum = 0;
    for (int i = 0; i < 10; i++) begin
      word16 = {frame_bytes[base + 2 * i], frame_bytes[base + 2 * i + 1]};
      sum += 32'(word16);
    end
    sum = (sum & 32'hFFFF) + (sum >> 16);
    sum = (sum & 32'hFFFF) + (sum >> 16);
    if (sum != 32'hFFFF) begin ok = 0; why = $sformatf("IPv4 checksum sum %04h", sum); end

    base = 42;
    if ({frame_bytes[base], frame_bytes[base + 1]} != head.src_port) begin ok = 0; why = "UDP src port"; end
    if ({frame_bytes[base + 2], frame_bytes[base + 3]} != head.dst_port) begin ok = 0; why = "UDP dst port"; end
    if ({frame_bytes[base + 4], frame_bytes[base + 5]} != 16'd1400) begin ok = 0; why = "UDP length"; end
    if ({frame_bytes[base + 6], frame_bytes[base + 7]} != 16'd0) begin ok = 0; why = "UDP checksum"; end

    base = 50;
    mismatches = 0;
    for (int w = WORDS - 1; w >= 0; w--) begin
      got = {frame_bytes[base + 4 * w], frame_bytes[base + 4 * w + 1],
             frame_bytes[base + 4 * w + 2], frame_bytes[base + 4 * w + 3]};
      if (got != want.words[w]) begin
        ok = 0;
        mismatches++;
        why = $sformatf("%0d payload words differ, first is word %0d: %08h, expected %08h",
                        mismatches, w, got, want.words[w]);
      end
    end

    base = 50 + 4 * WORDS;
    fcs = {frame_bytes[base + 3], frame_bytes[base + 2], frame_bytes[base + 1], frame_bytes[base]};
    if (fcs != crc32(frame_bytes, 8, FRAME_BYTES - 12)) begin ok = 0; why = "FCS"; end
    if (crc32(frame_bytes, 8, FRAME_BYTES - 8) != 32'h2144_DF1C) begin ok = 0; why = "FCS residue"; end

    if (ok) frames_good++;
    else begin
      frames_bad++;
      $display("FAIL frame of packet %0d: %s", want.id, why);
      failed++;
    end
  endtask

  always @(negedge eth_clk) begin
    if (rgmii_ctl_rise != rgmii_ctl_fall) error_cycles++;
    if (rgmii_ctl_rise) begin
      if (!in_frame) begin
        if (idle_count < 12 && !gap_exempt) begin
          gap_violations++;
          $display("FAIL gap of %0d bytes at %0t", idle_count, $time);
        end
        gap_exempt = 1'b0;
        frame_bytes = {};
        header_at_start = '{dst_mac: eth_dst_mac, src_mac: eth_src_mac, ip_src: ip_src,
                            ip_dst: ip_dst, src_port: udp_src_port, dst_port: udp_dst_port};
      end
      in_frame = 1'b1;
      frame_bytes.push_back({rgmii_txd_fall, rgmii_txd_rise});
    end else begin
      if (in_frame) begin
        check_frame();
        idle_count = 0;
      end
      in_frame = 1'b0;
      idle_count++;
    end
  end

  bit trace = 1'b0;
  initial trace = $test$plusargs("trace");

  // Writer, the readout's side of the port
  int      next_id = 0;
  bit      spoiled = 1'b0;
  int      ready_low_cycles = 0;

  always @(negedge core_clk) if (pf_valid && !pf_ready && core_rst_n) ready_low_cycles++;

  function automatic packet_t make_packet();
    packet_t p;
    p.id = next_id++;
    for (int w = 0; w < WORDS; w++) p.words[w] = $urandom;
    p.words[0] = {8'h01, 8'(p.id), 16'hC0DE};
    return p;
  endfunction

  task automatic put_word(input logic [31:0] data, input bit last);
    @(negedge core_clk);
    pf_valid = 1'b1;
    pf_data = data;
    pf_last = last;
    while (!pf_ready) @(negedge core_clk);
    @(posedge core_clk);
    #1;
    pf_valid = 1'b0;
    pf_last = 1'b0;
  endtask

  // Send one packet of the given length. It is expected on the wire only if
  // it has the right length and nothing spoiled it on the way in.
  task automatic send_packet(input int length = WORDS, input int gap_every = 0);
    packet_t p;
    p = make_packet();
    spoiled = !pf_accepting;
    for (int w = 0; w < length; w++) begin
      put_word(p.words[w % WORDS], w == length - 1);
      if (!pf_accepting) spoiled = 1'b1;
      if (gap_every != 0 && w % gap_every == 0) repeat (3) @(posedge core_clk);
    end
    if (length == WORDS && !spoiled) expected.push_back(p);
    if (trace) $display("%0t packet %0d written, %s", $time, p.id,
                        (length == WORDS && !spoiled) ? "expected" : "dropped");
  endtask

  task automatic wait_drained(input int limit_us = 200);
    fork : wait_block
      begin
        wait (expected.size() == 0 && !in_frame);
        repeat (40) @(posedge eth_clk);
      end
      begin
        #(64'(limit_us) * 1_000_000);
        $display("FAIL drain time-out with %0d frames outstanding", expected.size());
        failed++;
        expected = {};
      end
    join_any
    disable wait_block;
  endtask

  task automatic wait_frame_bytes(input int count);
    wait (in_frame && frame_bytes.size() >= count);
  endtask

  // The reset lands 2 ps after the edge, after a writer that finished a
  // packet at that edge has recorded it as published.
  task automatic core_reset(input int cycles);
    stop_write_side(1'b0);
    #2 assert_core_reset(cycles);
  endtask

  task automatic eth_reset(input int cycles);
    stop_write_side(1'b1);
    @(posedge eth_clk);
    #1 assert_eth_reset(cycles);
  endtask

  // Reset at once, then release it and the stop
  task automatic assert_core_reset(input int cycles);
    core_rst_n = 1'b0;
    if (trace) $display("%0t core reset", $time);
    spoiled = 1'b1;
    repeat (cycles) @(posedge core_clk);
    #1 core_rst_n = 1'b1;
    core_stop = 1'b0;
  endtask

  // The board holds the Ethernet reset for at least five Ethernet periods, which the FIFO
  // needs to see it in the core clock, so shorter requests are lengthened to that
  localparam int ETH_RESET_MIN_CYCLES = 5;

  task automatic assert_eth_reset(input int cycles);
    eth_rst_n = 1'b0;
    if (trace) $display("%0t Ethernet reset", $time);
    spoiled = 1'b1;
    expected = {};
    gap_exempt = 1'b1;
    repeat (cycles > ETH_RESET_MIN_CYCLES ? cycles : ETH_RESET_MIN_CYCLES) @(posedge eth_clk);
    #1 eth_rst_n = 1'b1;
    eth_stop = 1'b0;
  endtask

  // Resets timed onto loads of the holding registers
  typedef enum {HEADER, WRITE, SENT} crossing_t;

  function automatic int free_errors(input crossing_t crossing);
    case (crossing)
      HEADER:  return u_keep_free_header.errors;
      WRITE:   return u_keep_free_write.errors;
      default: return u_keep_free_sent.errors;
    endcase
  endfunction

  // The last word is taken at an edge at which the write copy loads, so the copy keeps the
  // commit pointer from before the publish, and the stop follows that edge.
  task automatic publish_then_stop(input bit ethernet);
    packet_t p;
    p = make_packet();
    spoiled = !pf_accepting;
    for (int w = 0; w < WORDS - 1; w++) put_word(p.words[w], 1'b0);
    do @(negedge core_clk); while (!(pf_ready && u_free_write.src_load));
    pf_valid = 1'b1;
    pf_data = p.words[WORDS - 1];
    pf_last = 1'b1;
    @(posedge core_clk);
    #1 pf_valid = 1'b0;
    pf_last = 1'b0;
    #1 raise_stop(ethernet);
    if (!spoiled) expected.push_back(p);
  endtask

  // The stop starts right after a load of the hold-free copy, and the word of the crossing
  // changes as the stop begins or while it is up. The reset asserts 2 ps after the fourth
  // core edge of the stop, as on the board. A try lands when the copy loads the new word at
  // the last edge before the reset, which its own check reports, and the original must keep
  // its old word through that edge. Whether the next load of the copy falls on that edge
  // depends on the phase of the two clocks, so a try that misses is repeated.
  bit writing_port = 1'b0;

  task automatic timed_reset(input crossing_t crossing, input bit ethernet, input string name);
    bit landed = 1'b0;
    int tries = 0;
    int errors_before;

    while (!landed && tries < 32) begin
      tries++;
      wait (pf_accepting);
      errors_before = free_errors(crossing);

      // Stop after a load, with the word changing
      case (crossing)
        HEADER: begin
          do @(negedge core_clk); while (!u_free_header.src_load);
          @(posedge core_clk);
          #2 raise_stop(ethernet);
          writing_port = 1'b1;
          fork
            while (writing_port) begin
              #1 udp_src_port = udp_src_port + 16'd1;
              @(posedge core_clk);
            end
          join_none
        end
        WRITE: publish_then_stop(ethernet);
        // The stop is placed a different number of bytes before the frame ends in each try
        SENT: begin
          send_packet();
          wait_frame_bytes(FRAME_BYTES - tries % 12);
          do @(negedge eth_clk); while (!u_free_sent.src_load);
          @(posedge core_clk);
          #2 raise_stop(ethernet);
        end
      endcase

      repeat (4) @(posedge core_clk);
      writing_port = 1'b0;
      #2;
      if (ethernet) assert_eth_reset(10);
      else          assert_core_reset(5);
      landed = free_errors(crossing) == errors_before + 1;

      wait (pf_accepting);
      send_packet();
      wait_drained();
    end

    $display("%s: reset on a load after %0d tries", name, tries);
    check(landed, $sformatf("%s: no reset on a load in %0d tries", name, tries));
  endtask

  bit writer_running = 1'b0;
  int cut_before;
  int good_before;

  initial begin
    repeat (4) @(posedge core_clk);
    #1 core_rst_n = 1'b1;
    @(posedge eth_clk);
    #1 eth_rst_n = 1'b1;
    core_stop = 1'b0;

    // Port closed until both sides have agreed on an empty FIFO
    check(!pf_accepting, "not accepting right after reset");
    wait (pf_accepting);
    check(1, "accepting after reset");

    // Plain packets, back to back and with gaps in the writes
    send_packet();
    send_packet(WORDS, 7);
    send_packet();
    wait_drained();
    check(frames_good == 3, $sformatf("three good frames, got %0d", frames_good));
    repeat (50) @(posedge core_clk);
    check(packets_sent == 32'd3, $sformatf("packets_sent snapshot %0d", packets_sent));

    // Header fields change while a frame is on the wire: that frame keeps the
    // old ones and the next frame takes the new ones.
    send_packet();
    fork
      begin
        wait_frame_bytes(200);
        eth_dst_mac = 48'h0011_2233_4455;
        eth_src_mac = 48'h0266_7788_99AA;
        ip_src = 32'h0A01_0203;
        ip_dst = 32'hE000_00FB;
        udp_src_port = 16'd5000;
        udp_dst_port = 16'd6001;
      end
    join_none
    send_packet();
    wait_drained();
    check(frames_good == 5 && frames_bad == 0, $sformatf("header change, good %0d bad %0d", frames_good, frames_bad));

    // Abort and a malformed packet never reach the wire
    begin
      packet_t p;
      p = make_packet();
      for (int w = 0; w < 100; w++) put_word(p.words[w], 1'b0);
      @(negedge core_clk);
      pf_abort = 1'b1;
      @(negedge core_clk);
      pf_abort = 1'b0;
    end
    send_packet(WORDS - 1);
    send_packet(WORDS + 5);
    send_packet();
    wait_drained();
    check(frames_good == 6 && frames_bad == 0, $sformatf("abort and bad lengths dropped, good %0d bad %0d",
                                                          frames_good, frames_bad));

    // Back-pressure: sixteen packets as fast as the port takes them, which
    // is more than the MAC drains plus the FIFO holds
    ready_low_cycles = 0;
    repeat (16) send_packet();
    check(ready_low_cycles > 0, $sformatf("pf_ready held the writer %0d cycles", ready_low_cycles));
    wait_drained(400);
    check(frames_good == 22 && frames_bad == 0, $sformatf("back-pressure, good %0d bad %0d", frames_good, frames_bad));

    // Core reset in the middle of a packet while a frame is on the wire and
    // two more wait. The frame finishes, the waiting packets go out, the
    // half packet never appears.
    good_before = frames_good;
    cut_before = frames_cut;
    repeat (3) send_packet();
    wait_frame_bytes(100);
    fork : half_packet
      send_packet();
    join_none
    repeat (150) @(posedge core_clk);
    disable half_packet;
    core_reset(20);
    pf_valid = 1'b0;
    pf_last = 1'b0;
    check(!pf_accepting && !pf_ready, "port closed in the first cycle after a core reset");
    fork
      begin
        @(posedge core_clk);
        #1 check(!pf_accepting, "not accepting while the FIFO drains");
      end
    join_none
    wait (pf_accepting);
    check(expected.size() <= 1, "FIFO drained before the port reopens");
    send_packet();
    send_packet();
    wait_drained();
    check(frames_good == good_before + 5 && frames_cut == cut_before && frames_bad == 0,
          $sformatf("core reset mid-packet, good %0d cut %0d bad %0d",
                    frames_good - good_before, frames_cut - cut_before, frames_bad));

    // A writer that starts in the first cycle after a core reset, before the
    // port accepts, loses that packet and only that packet.
    good_before = frames_good;
    core_reset(5);
    send_packet();
    wait (pf_accepting);
    send_packet();
    wait_drained();
    check(frames_good == good_before + 1 && frames_bad == 0,
          $sformatf("packet before accepting dropped, good %0d bad %0d", frames_good - good_before, frames_bad));

    // Ethernet reset in the middle of a frame with packets waiting and the
    // writer in the middle of a packet: the frame is cut, the FIFO emptied,
    // the rest of the written packet dropped. Every later frame must match
    // the next packet expected, so a stale or half packet fails the check.
    cut_before = frames_cut;
    repeat (3) send_packet();
    writer_running = 1'b1;
    fork
      begin
        send_packet();
        send_packet();
        writer_running = 1'b0;
      end
    join_none
    wait_frame_bytes(700);
    eth_reset(10);
    good_before = frames_good;
    check(!pf_accepting, "not accepting right after an Ethernet reset");
    wait (!writer_running);
    wait (pf_accepting);
    send_packet();
    send_packet();
    wait_drained();
    check(frames_cut == cut_before + 1, $sformatf("one frame cut by the Ethernet reset, saw %0d",
                                                  frames_cut - cut_before));
    check(frames_good >= good_before + 2 && frames_bad == 0,
          $sformatf("after Ethernet reset, good %0d bad %0d", frames_good - good_before, frames_bad));

    // Long Ethernet reset while idle, then a write in the first cycle after it
    good_before = frames_good;
    eth_reset(2000);
    check(!pf_accepting, "not accepting in the first cycle after an Ethernet reset");
    send_packet();
    wait (pf_accepting);
    send_packet();
    wait_drained();
    check(frames_good == good_before + 1 && frames_bad == 0,
          $sformatf("after a long Ethernet reset, good %0d bad %0d", frames_good - good_before, frames_bad));

    // Both resets together
    good_before = frames_good;
    fork
      core_reset(7);
      eth_reset(3);
    join
    wait (pf_accepting);
    send_packet();
    wait_drained();
    check(frames_good == good_before + 1 && frames_bad == 0, "after both resets");

    // A core stop that falls as an Ethernet stop rises. The Ethernet stop comes 4 ns after
    // the core stop falls, a skew far wider than two flops have, so that a synchronizer fed
    // by their OR would catch the gap. The Ethernet clock must see one unbroken stop.
    good_before = frames_good;
    for (int round = 0; round < 16; round++) begin
      fork
        core_reset(3 + round % 4);
        begin
          @(posedge core_rst_n);
          #4000 eth_stop = 1'b1;
          repeat (4) @(posedge core_clk);
          @(posedge eth_clk);
          #1 assert_eth_reset(3);
        end
      join
      wait (pf_accepting);
    end
    send_packet();
    wait_drained();
    check(frames_good == good_before + 1 && frames_bad == 0,
          $sformatf("core stop falling as an Ethernet stop rises, good %0d bad %0d",
                    frames_good - good_before, frames_bad));

    // A packet published a few cycles before a core reset is still sent
    good_before = frames_good;
    for (int delay = 0; delay < 8; delay++) begin
      send_packet();
      repeat (delay) @(posedge core_clk);
      core_reset(3);
      wait (pf_accepting);
    end
    wait_drained();
    check(frames_good == good_before + 8 && frames_bad == 0,
          $sformatf("packets published just before a core reset, good %0d of 8", frames_good - good_before));

    // Resets of either domain or both at random points under traffic
    for (int round = 0; round < 30; round++) begin
      int kind;
      kind = $urandom_range(0, 2);
      fork : background
        forever send_packet();
      join_none
      #(64'($urandom_range(1_000, 40_000)) * 1000);
      // A stopped writer must not leave a word on the port
      if (kind == 0) begin
        disable background;
        pf_valid = 1'b0;
        pf_last = 1'b0;
        core_reset($urandom_range(1, 40));
      end else if (kind == 1) begin
        eth_reset($urandom_range(1, 200));
        #(64'($urandom_range(0, 20_000)) * 1000);
        disable background;
        pf_valid = 1'b0;
        pf_last = 1'b0;
      end else begin
        disable background;
        pf_valid = 1'b0;
        pf_last = 1'b0;
        fork
          core_reset($urandom_range(1, 40));
          begin
            #(64'($urandom_range(0, 400)) * 1000);
            eth_reset($urandom_range(1, 200));
          end
        join
      end
      @(negedge core_clk);
      pf_valid = 1'b0;
      pf_last = 1'b0;
      pf_abort = 1'b1;
      @(negedge core_clk);
      pf_abort = 1'b0;
      wait (pf_accepting);
      good_before = frames_good;
      send_packet();
      wait_drained(400);
      check(frames_good > good_before && frames_bad == 0,
            $sformatf("random reset round %0d kind %0d, bad frames %0d", round, kind, frames_bad));
    end

    // Each reset lands on a load of one holding register
    timed_reset(HEADER, 1'b0, "header crossing, core reset");
    timed_reset(WRITE, 1'b0, "write crossing, core reset");
    timed_reset(SENT, 1'b1, "packets sent crossing, Ethernet reset");

    // Kept state over every reset of the bench
    check(u_keep_header.errors == 0 && u_keep_header.checks > 0,
          $sformatf("header crossing held, %0d errors in %0d checks",
                    u_keep_header.errors, u_keep_header.checks));
    check(u_keep_write.errors == 0 && u_keep_write.checks > 0,
          $sformatf("write crossing held, %0d errors in %0d checks",
                    u_keep_write.errors, u_keep_write.checks));
    check(u_keep_sent.errors == 0 && u_keep_sent.checks > 0,
          $sformatf("packets sent crossing held, %0d errors in %0d checks",
                    u_keep_sent.errors, u_keep_sent.checks));
    $display("kept-state checks: header %0d, write %0d, packets sent %0d",
             u_keep_header.checks, u_keep_write.checks, u_keep_sent.checks);

    check(stop_breaks == 0 && eth_stops_checked > 0,
          $sformatf("Ethernet stop seen in %0d checks over %0d Ethernet stops, %0d breaks",
                    stop_checks, eth_stops_checked, stop_breaks));

    check(gap_violations == 0, $sformatf("inter-frame gap violations %0d", gap_violations));
    check(error_cycles == 0, $sformatf("TX_ER cycles %0d", error_cycles));
    check(frames_bad == 0, $sformatf("bad frames %0d", frames_bad));

    $display("frames good %0d cut %0d", frames_good, frames_cut);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(64'd5_000_000_000);
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule

`default_nettype wire
