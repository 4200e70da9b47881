// RGMII transmit monitor: frame checks and UDP payload capture
`default_nettype none
`timescale 1ps/1fs

module tb_rgmii_monitor (
  input wire logic       txc,
  input wire logic [3:0] txd,
  input wire logic       tx_ctl
);

  localparam int MAX_BYTES = 2048;
  localparam int FRAME_BYTES = 1446;     // preamble and SFD to FCS
  localparam int PAYLOAD_BYTES = 1392;

  // Expected header fields, set by the testbench top
  logic [47:0] dst_mac  = 48'hFFFF_FFFF_FFFF;
  logic [47:0] src_mac  = 48'h0200_0000_0001;
  logic [31:0] ip_src   = 32'hC0A8_010A;
  logic [31:0] ip_dst   = 32'hC0A8_0101;
  logic [15:0] udp_src  = 16'd4660;
  logic [15:0] udp_dst  = 16'd4660;

  int  log_file = 0;
  int  events_file = 0;
  int  packets = 0;
  int  errors = 0;
  bit  armed = 1;

  logic [7:0] frame [MAX_BYTES];
  int         length = 0;
  logic [3:0] low_nibble;
  logic       enable_rise;
  logic       enable_fall;
  bit         in_frame = 0;
  bit         cut = 0;
  int         gap_cycles = 1000;
  int         gap_before = 0;
  longint     frame_start = 0;

  function automatic logic [31:0] crc32(input int first, input int count);
    logic [31:0] crc = 32'hFFFF_FFFF;
    for (int i = first; i < first + count; i++) begin
      crc ^= {24'b0, frame[i]};
      for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic logic [15:0] word16(input int at);
    return {frame[at], frame[at + 1]};
  endfunction

  function automatic logic [31:0] word32(input int at);
    return {frame[at], frame[at + 1], frame[at + 2], frame[at + 3]};
  endfunction

  task automatic report(input string message);
    errors++;
    if (events_file != 0) $fdisplay(events_file, "%0d error rgmii %s", $time, message);
    $display("%0t rgmii: %s", $time, message);
  endtask

  // Frame checks
  task automatic check_frame();
    logic [31:0] sum;
    logic [31:0] fcs;
    int          ip;
    string       text;

    if (cut) begin
      if (events_file != 0) $fdisplay(events_file, "%0d truncated %0d", $time, length);
      return;
    end
    // a frame cut by a reset must not end in a valid FCS
    if (length != FRAME_BYTES) begin
      if (length >= 12 &&
          crc32(8, length - 12) == {frame[length - 1], frame[length - 2], frame[length - 3],
                                    frame[length - 4]})
        report($sformatf("frame of %0d bytes with a good FCS", length));
      else if (events_file != 0)
        $fdisplay(events_file, "%0d truncated %0d", $time, length);
      return;
    end
    for (int i = 0; i < 7; i++)
      if (frame[i] != 8'h55) report($sformatf("preamble byte %0d is %02x", i, frame[i]));
    if (frame[7] != 8'hD5) report($sformatf("SFD is %02x", frame[7]));
    if (gap_before < 12) report($sformatf("inter-frame gap of %0d bytes", gap_before));

    fcs = {frame[length - 1], frame[length - 2], frame[length - 3], frame[length - 4]};
    if (crc32(8, length - 12) != fcs)
      report($sformatf("FCS %08x, computed %08x", fcs, crc32(8, length - 12)));

    // Ethernet header
    if ({frame[8], frame[9], frame[10], frame[11], frame[12], frame[13]} != dst_mac)
      report("destination MAC");
    if ({frame[14], frame[15], frame[16], frame[17], frame[18], frame[19]} != src_mac)
      report("source MAC");
    if (word16(20) != 16'h0800) report("EtherType");

    // IPv4 header
    ip = 22;
    if (frame[ip] != 8'h45 || frame[ip + 1] != 8'h00) report("IPv4 version, IHL or TOS");
    if (word16(ip + 2) != 16'd1420) report($sformatf("IPv4 total length %0d", word16(ip + 2)));
    if (word16(ip + 4) != 16'd0) report("IPv4 identification");
    if (word16(ip + 6) != 16'h4000) report("IPv4 flags and fragment offset");
    if (frame[ip + 8] != 8'd64) report("IPv4 TTL");
    if (frame[ip + 9] != 8'd17) report("IPv4 protocol");
    if (word32(ip + 12) != ip_src) report("IPv4 source address");
    if (word32(ip + 16) != ip_dst) report("IPv4 destination address");
    sum = 0;
    for (int i = 0; i < 20; i += 2) sum += {16'b0, word16(ip + i)};
    while (sum[31:16] != 0) sum = {16'b0, sum[15:0]} + {16'b0, sum[31:16]};
    if (sum[15:0] != 16'hFFFF) report($sformatf("IPv4 header checksum %04x", word16(ip + 10)));

    // UDP header
    if (word16(42) != udp_src) report("UDP source port");
    if (word16(44) != udp_dst) report("UDP destination port");
    if (word16(46) != 16'd1400) report($sformatf("UDP length %0d", word16(46)));
    if (word16(48) != 16'd0) report("UDP checksum not zero");

    packets++;
    if (log_file != 0) begin
      text = "";
      for (int i = 50; i < 50 + PAYLOAD_BYTES; i++) text = {text, $sformatf("%02x", frame[i])};
      $fdisplay(log_file, "packet %s", text);
    end
    if (events_file != 0) begin
      $fdisplay(events_file, "%0d wire %0d %0d %0d", $time, frame_start, length, gap_before);
      text = "";
      for (int i = 8; i < length; i++) text = {text, $sformatf("%02x", frame[i])};
      $fdisplay(events_file, "%0d packet %0d %0d %s", $time, frame[51], gap_before, text);
    end
  endtask

  // Pins as the PHY sees them. +rgmii_txc_shift_ps moves TXC against the data (later if
  // positive, earlier if negative) to show the skew check failing.
  longint     txc_shift = 0;
  logic       txc_phy = 1'b0;
  logic [3:0] txd_phy = '0;
  logic       tx_ctl_phy = 1'b0;

  initial begin
    if (!$value$plusargs("rgmii_txc_shift_ps=%d", txc_shift)) txc_shift = 0;
    if (txc_shift != 0) $display("rgmii: TXC shifted by %0d ps against the data", txc_shift);
  end

  always @(txc) begin
    if (txc_shift > 0) txc_phy <= #(txc_shift) txc;
    else               txc_phy = txc;
  end

  always @(txd, tx_ctl) begin
    if (txc_shift < 0) {txd_phy, tx_ctl_phy} <= #(-txc_shift) {txd, tx_ctl};
    else               {txd_phy, tx_ctl_phy} = {txd, tx_ctl};
  end

  // Data to clock skew at the PHY, TskewR of RGMII 1.3. Every change of TXD or TX_CTL is
  // timed to the next TXC edge. Changes count only while TXC runs (its last two edges
  // within a period), because the data settles from reset while the PLL is still locking.
  // An edge that finds the value it found at the edge before is skipped, so the zero-width
  // glitches of the DDR cell model at its own clock edges are not counted.
  localparam longint SKEW_MIN   = 1000;
  localparam longint SKEW_MAX   = 2600;
  localparam longint TXC_PERIOD = 8000;

  longint txc_time = -1;
  longint txc_time_before = -1;
  longint first_change = -1;
  longint last_change = -1;
  longint skew_smallest = 64'h7FFF_FFFF_FFFF_FFFF;
  longint skew_largest = -1;
  int     skew_edges = 0;
  int     skew_violations = 0;
  int     txc_edges = 0;
  int     frame_skew_edges = 0;
  logic [4:0] sampled_before = '0;

  always @(txd_phy, tx_ctl_phy) begin
    if (txc_time_before >= 0 && txc_time - txc_time_before <= TXC_PERIOD &&
        longint'($time) - txc_time <= TXC_PERIOD) begin
      if (first_change < 0) first_change = $time;
      last_change = $time;
    end
  end

  always @(txc_phy) begin
    longint skew_short;
    longint skew_long;
    txc_time_before = txc_time;
    txc_time        = $time;
    txc_edges++;
    if (last_change >= 0 && {txd_phy, tx_ctl_phy} != sampled_before) begin
      skew_short = txc_time - last_change;
      skew_long  = txc_time - first_change;
      skew_edges++;
      if (skew_short < skew_smallest) skew_smallest = skew_short;
      if (skew_long > skew_largest) skew_largest = skew_long;
      if (skew_short < SKEW_MIN || skew_long > SKEW_MAX) begin
        skew_violations++;
        if (skew_violations <= 3)
          report($sformatf("data to TXC skew %0d to %0d ps, outside %0d to %0d ps", skew_short,
                           skew_long, SKEW_MIN, SKEW_MAX));
      end
    end
    first_change   = -1;
    last_change    = -1;
    sampled_before = {txd_phy, tx_ctl_phy};
  end

  final begin
    if (skew_edges == 0)
      $display("rgmii skew: no TXC edge sampled a change (%0d edges)", txc_edges);
    else
      $display("rgmii skew: %0d of %0d TXC edges sampled a change, skew %0d to %0d ps, %0d outside %0d to %0d ps",
               skew_edges, txc_edges, skew_smallest, skew_largest, skew_violations, SKEW_MIN,
               SKEW_MAX);
  end

  // DDR sampling, low nibble and TX_EN on the rising edge
  always @(posedge txc_phy) begin
    low_nibble  <= txd_phy;
    enable_rise <= tx_ctl_phy;
  end

  always @(negedge txc_phy) begin
    enable_fall = tx_ctl_phy ^ enable_rise;
    if (enable_rise) begin
      if (!in_frame) begin
        in_frame         = 1;
        cut              = 0;
        length           = 0;
        gap_before       = gap_cycles;
        frame_start      = $time;
        frame_skew_edges = skew_edges;
      end
      if (enable_fall) cut = 1;
      if (length < MAX_BYTES) frame[length] = {txd_phy, low_nibble};
      length++;
    end else begin
      if (enable_fall) report("TX_ER without TX_EN");
      if (in_frame) begin
        in_frame = 0;
        gap_cycles = 0;
        if (skew_edges == frame_skew_edges) report("frame sent with no TXD change timed to TXC");
        if (armed) check_frame();
      end
      gap_cycles++;
    end
  end

endmodule

`default_nettype wire
