// Register file and SPI port testbench with its own SPI host
`default_nettype none
`timescale 1ps / 1ps

module tb_regs;
  import tc_pkg::*;

  localparam time CORE_PERIOD = 18182;   // 55 MHz
  localparam time SCLK_HALF   = 50000;   // 10 MHz

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #(CORE_PERIOD / 2) clk = ~clk;

  // DUT
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        spi_miso;
  config_t     cfg;
  logic        core_reset_request;
  logic        trace_arm;
  logic        mdio_start;
  logic [31:0] mdio_command;
  logic        mdio_busy = 1'b0;
  logic [15:0] mdio_read_data = 16'hBEEF;
  logic        stats_ready = 1'b1;
  logic        eth_ready = 1'b0;
  logic        integration_open = 1'b1;
  logic [42:0] current_subint = 43'h5AB_1234_5678;
  logic [31:0] subints_done = 32'd0;
  logic [31:0] packets_sent = 32'h0000_1111;
  logic [31:0] packets_lost = 32'h0000_2222;
  logic [31:0] packets_skipped = 32'h0000_3333;
  link_status_t link_status [NUM_LINKS];
  logic [31:0] trace_status = 32'h0000_0005;
  logic [31:0] trace_frames = 32'h0001_0000;
  logic [47:0] trace_stop_spectrum = 48'hABCD_0123_4567;
  logic        window_request;
  logic [14:0] window_address;
  logic        window_ready = 1'b0;
  logic        window_refused = 1'b0;
  logic [31:0] window_data = '0;
  logic        window_refusal_taken;

  tc_regs dut (
    .clk(clk), .rst_n(rst_n),
    .spi_sclk(spi_sclk), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
    .cfg(cfg), .core_reset_request(core_reset_request), .trace_arm(trace_arm),
    .mdio_start(mdio_start), .mdio_command(mdio_command),
    .mdio_busy(mdio_busy), .mdio_read_data(mdio_read_data),
    .stats_ready(stats_ready), .eth_ready(eth_ready), .integration_open(integration_open),
    .current_subint(current_subint), .subints_done(subints_done),
    .packets_sent(packets_sent), .packets_lost(packets_lost), .packets_skipped(packets_skipped),
    .link_status(link_status),
    .trace_status(trace_status), .trace_frames(trace_frames),
    .trace_stop_spectrum(trace_stop_spectrum),
    .window_request(window_request), .window_address(window_address),
    .window_ready(window_ready), .window_refused(window_refused), .window_data(window_data),
    .window_refusal_taken(window_refusal_taken));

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

  task automatic check_word(input logic [31:0] got, input logic [31:0] expected, input string what);
    check(got === expected, $sformatf("%s: read %08h, expected %08h", what, got, expected));
  endtask

  // SPI host, mode 0: MOSI changes while SCLK is low, MISO sampled at the rising edge
  task automatic spi_select();
    spi_cs_n = 1'b0;
    #(SCLK_HALF);
  endtask

  task automatic spi_deselect();
    #(SCLK_HALF);
    spi_cs_n = 1'b1;
    #(4 * SCLK_HALF);
  endtask

  task automatic spi_bits(input int count, input logic [31:0] out_value, output logic [31:0] in_value);
    in_value = '0;
    for (int i = count - 1; i >= 0; i--) begin
      spi_mosi = out_value[i];
      #(SCLK_HALF);
      spi_sclk = 1'b1;
      in_value[i] = spi_miso;
      #(SCLK_HALF);
      spi_sclk = 1'b0;
    end
  endtask

  task automatic spi_write(input logic [15:0] address, input logic [31:0] words [$]);
    logic [31:0] ignored;
    spi_select();
    spi_bits(8, 32'h02, ignored);
    spi_bits(16, 32'(address), ignored);
    foreach (words[i]) spi_bits(32, words[i], ignored);
    spi_deselect();
  endtask

  task automatic spi_read(input logic [15:0] address, input int count, output logic [31:0] words [$]);
    logic [31:0] value;
    words = {};
    spi_select();
    spi_bits(8, 32'h03, value);
    spi_bits(16, 32'(address), value);
    spi_bits(8, 32'h00, value);
    for (int i = 0; i < count; i++) begin
      spi_bits(32, 32'h0, value);
      words.push_back(value);
    end
    spi_deselect();
  endtask

  task automatic write1(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] words [$];
    words = {value};
    spi_write(address, words);
  endtask

  task automatic read1(input logic [15:0] address, output logic [31:0] value);
    logic [31:0] words [$];
    spi_read(address, 1, words);
    value = words[0];
  endtask

  // Expected map: addresses and package reset values, plus the values of the
  // status inputs driven below
  typedef struct {
    logic [15:0] address;
    logic [31:0] reset_value;
    logic [31:0] write_mask;
    string       name;
  } register_t;

  register_t registers [$];

  task automatic check_stored(input logic [15:0] address, input logic [31:0] written,
                              input logic [31:0] stored);
    logic [31:0] value;
    string       name = $sformatf("%04h", address);
    foreach (registers[i]) if (registers[i].address == address) name = registers[i].name;
    write1(address, written);
    read1(address, value);
    check_word(value, stored, $sformatf("%s written %08h", name, written));
  endtask

  task automatic add(input logic [15:0] address, input logic [31:0] reset_value,
                     input logic [31:0] write_mask, input string name);
    register_t entry;
    entry.address = address;
    entry.reset_value = reset_value;
    entry.write_mask = write_mask;
    entry.name = name;
    registers.push_back(entry);
  endtask

  function automatic logic [31:0] link_word(input int link, input int offset);
    case (offset)
      0: return link_status[link].frames_good;
      1: return link_status[link].frames_bad;
      2: return link_status[link].code_errors;
      3: return link_status[link].downs;
      4: return link_status[link].frames_dropped;
      5: return {28'b0, link_status[link].pending, link_status[link].admitted,
                 link_status[link].aligned, link_status[link].up};
      default: return 32'h0;
    endcase
  endfunction

  initial begin
    add(REG_ID,              ID_VALUE,                          32'h0,         "ID");
    add(REG_VERSION,         VERSION_VALUE,                     32'h0,         "VERSION");
    add(REG_CONTROL,         32'h0000_0001,                     32'h0000_0001, "CONTROL");
    add(REG_RESET,           32'h0000_0000,                     32'h0000_03F0, "RESET");
    add(REG_LINK_ENABLE,     32'h0000_000F,                     32'h0000_000F, "LINK_ENABLE");
    add(REG_START_LO,        32'h0000_0000,                     32'hFFFF_FFFF, "START_LO");
    add(REG_START_HI,        32'h0000_0000,                     32'h0000_07FF, "START_HI");
    add(REG_FRAME_TIMEOUT,   32'(FRAME_TIMEOUT_RESET),          32'h0000_FFFF, "FRAME_TIMEOUT");
    add(REG_INT_LENGTH,      32'(INT_LENGTH_RESET),             32'h0000_00FF, "INT_LENGTH");
    add(REG_FLAG_K,          32'(FLAG_K_RESET),                 32'h0000_00FF, "FLAG_K");
    add(REG_STEP_SHIFT,      32'(STEP_SHIFT_RESET),             32'h0000_000F, "STEP_SHIFT");
    add(REG_MAD_FLOOR,       32'(MAD_FLOOR_RESET),              32'h0000_FFFF, "MAD_FLOOR");
    add(REG_WARMUP,          32'(WARMUP_RESET),                 32'h0000_000F, "WARMUP");
    add(REG_ETH_DST_MAC_HI,  32'(ETH_DST_MAC_RESET[47:32]),     32'h0000_FFFF, "ETH_DST_MAC_HI");
    add(REG_ETH_DST_MAC_LO,  ETH_DST_MAC_RESET[31:0],           32'hFFFF_FFFF, "ETH_DST_MAC_LO");
    add(REG_ETH_SRC_MAC_HI,  32'(ETH_SRC_MAC_RESET[47:32]),     32'h0000_FFFF, "ETH_SRC_MAC_HI");
    add(REG_ETH_SRC_MAC_LO,  ETH_SRC_MAC_RESET[31:0],           32'hFFFF_FFFF, "ETH_SRC_MAC_LO");
    add(REG_IP_SRC,          IP_SRC_RESET,                      32'hFFFF_FFFF, "IP_SRC");
    add(REG_IP_DST,          IP_DST_RESET,                      32'hFFFF_FFFF, "IP_DST");
    add(REG_UDP_PORTS,       {UDP_SRC_PORT_RESET, UDP_DST_PORT_RESET}, 32'hFFFF_FFFF, "UDP_PORTS");
    add(REG_MDIO_COMMAND,    32'h0000_0000,                     32'hFFFF_FFFF, "MDIO_COMMAND");
    add(REG_MDIO_STATUS,     32'h0000_BEEF,                     32'h0,         "MDIO_STATUS");
    add(REG_PHY_CONTROL,     32'h0000_0001,                     32'h0000_0001, "PHY_CONTROL");
    add(REG_STATUS,          32'h0000_00A5,                     32'h0,         "STATUS");
    add(REG_SUBINT_LO,       32'h1234_5678,                     32'h0,         "SUBINT_LO");
    add(REG_SUBINT_HI,       32'h0000_05AB,                     32'h0,         "SUBINT_HI");
    add(REG_PACKETS_SENT,    32'h0000_1111,                     32'h0,         "PACKETS_SENT");
    add(REG_PACKETS_LOST,    32'h0000_2222,                     32'h0,         "PACKETS_LOST");
    add(REG_PACKETS_SKIPPED, 32'h0000_3333,                     32'h0,         "PACKETS_SKIPPED");
    add(REG_TRACE_CONTROL,   32'h0000_0000,                     32'h0000_0003, "TRACE_CONTROL");
    add(REG_TRACE_START_LO,  32'h0000_0000,                     32'hFFFF_FFFF, "TRACE_START_LO");
    add(REG_TRACE_START_HI,  32'h0000_0000,                     32'h0000_FFFF, "TRACE_START_HI");
    add(REG_TRACE_STATUS,    32'h0000_0005,                     32'h0,         "TRACE_STATUS");
    add(REG_TRACE_FRAMES,    32'h0001_0000,                     32'h0,         "TRACE_FRAMES");
    add(REG_TRACE_STOP_LO,   32'h0123_4567,                     32'h0,         "TRACE_STOP_LO");
    add(REG_TRACE_STOP_HI,   32'h0000_ABCD,                     32'h0,         "TRACE_STOP_HI");
    add(REG_TRACE_READ_ADDR, 32'h0000_0000,                     32'hFFFF_FFFF, "TRACE_READ_ADDR");
    add(REG_TRAIN_ENABLE,    32'h0000_000F,                     32'h0000_000F, "TRAIN_ENABLE");
    add(REG_TRAIN_RETRAIN,   32'h0000_0000,                     32'h0,         "TRAIN_RETRAIN");
    add(REG_TRAIN_STEP,      32'd2,                             32'h0000_001F, "TRAIN_STEP");
    add(REG_TRAIN_WINDOW,    32'd128,                           32'h0000_00FF, "TRAIN_WINDOW");
    add(REG_TRAIN_MIN_EYE,   32'd16,                            32'h0000_007F, "TRAIN_MIN_EYE");
  end

  // Registers stored clamped get a pattern inside their range in the write sweep
  function automatic logic [31:0] sweep_pattern(input logic [15:0] address);
    case (address)
      REG_FRAME_TIMEOUT: return 32'hA5C3_0A5C;
      REG_INT_LENGTH:    return 32'h0000_00C8;
      REG_TRAIN_STEP:    return 32'hA5C3_9EE9;
      REG_TRAIN_WINDOW:  return 32'hA5C3_9E4D;
      default:           return 32'hA5C3_9E71 ^ (32'(address) * 32'h0101_0101);
    endcase
  endfunction

  // Link status inputs
  initial begin
    for (int link = 0; link < NUM_LINKS; link++) begin
      link_status[link].up             = link[0];
      link_status[link].aligned        = 1'b1;
      link_status[link].admitted       = link[1];
      link_status[link].pending        = !link[1];
      link_status[link].frames_good    = 32'h1000_0000 + 32'(link);
      link_status[link].frames_bad     = 32'h2000_0000 + 32'(link);
      link_status[link].code_errors    = 32'h3000_0000 + 32'(link);
      link_status[link].downs          = 32'h4000_0000 + 32'(link);
      link_status[link].frames_dropped = 32'h5000_0000 + 32'(link);
    end
  end

  // MISO must be low while deselected or in reset
  int miso_violations = 0;
  int cs_high_cycles = 0;
  always @(posedge clk) begin
    cs_high_cycles <= spi_cs_n ? cs_high_cycles + 1 : 0;
    if ((cs_high_cycles > 3 || !rst_n) && spi_miso !== 1'b0) miso_violations++;
  end

  // Pulse counters
  int core_reset_pulses = 0;
  int trace_arm_pulses = 0;
  int mdio_start_pulses = 0;
  always @(posedge clk) begin
    if (core_reset_request) core_reset_pulses++;
    if (trace_arm) trace_arm_pulses++;
    if (mdio_start) mdio_start_pulses++;
  end

  // Trace window model: answers after window_latency cycles, or never
  int  window_latency = 3;
  bit  window_present = 1'b1;
  int  window_requests = 0;
  always @(posedge clk) begin
    if (window_request) begin
      window_requests++;
      if (window_present) begin
        automatic logic [14:0] address = window_address;
        fork
          begin
            repeat (window_latency) @(posedge clk);
            window_ready <= 1'b1;
            window_data  <= {17'h1A5A5, address};
            @(posedge clk);
            window_ready <= 1'b0;
          end
        join_none
      end
    end
  end

  task automatic reset_core();
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    #1 rst_n = 1'b1;
  endtask

  task automatic check_map_reset(input string when);
    logic [31:0] value;
    foreach (registers[i]) begin
      read1(registers[i].address, value);
      check_word(value, registers[i].reset_value, {when, " ", registers[i].name});
    end
  endtask

  logic [31:0] words [$];
  logic [31:0] value;
  logic [31:0] before_value;
  logic [31:0] after_value;

  initial begin
    reset_core();
    repeat (10) @(posedge clk);

    // Reset values, one word per transfer
    check_map_reset("reset");

    // The same registers in one auto-incrementing read
    spi_read(16'h0000, 39, words);
    foreach (registers[i]) begin
      if (registers[i].address < 16'h0027) begin
        check_word(words[registers[i].address], registers[i].reset_value,
                   {"burst ", registers[i].name});
      end
    end
    check_word(words[16'h000D], 32'h0, "burst unmapped 0x000D");
    check_word(words[16'h0023], 32'h0, "burst SUBINTS_DONE");

    // Per-link registers
    spi_read(16'h0040, 32, words);
    for (int link = 0; link < NUM_LINKS; link++)
      for (int offset = 0; offset < 8; offset++)
        check_word(words[8 * link + offset], link_word(link, offset),
                   $sformatf("link %0d offset %0d", link, offset));

    // Write every writable register with a pattern, then read it back
    foreach (registers[i]) begin
      if (registers[i].write_mask != 0 && registers[i].address != 16'h0003) begin
        automatic logic [31:0] pattern = sweep_pattern(registers[i].address);
        write1(registers[i].address, pattern);
        read1(registers[i].address, value);
        check_word(value, pattern & registers[i].write_mask, {"write ", registers[i].name});
      end
    end
    check(cfg.ip_src == (32'hA5C3_9E71 ^ (32'h14 * 32'h0101_0101)), "cfg.ip_src follows its register");
    check(cfg.flag.int_length == 8'd200, "cfg.flag.int_length follows its register");
    check(mdio_start_pulses == 1, $sformatf("one MDIO start per command write, saw %0d", mdio_start_pulses));
    check(mdio_command == (32'hA5C3_9E71 ^ (32'h18 * 32'h0101_0101)), "MDIO command output");
    check(trace_arm_pulses == 0, "no trace arm without bit 31");

    // Writes to read-only and unmapped addresses change nothing
    write1(16'h0000, 32'hFFFF_FFFF);
    write1(16'h0021, 32'hFFFF_FFFF);
    write1(16'h000D, 32'hFFFF_FFFF);
    read1(16'h0000, value);
    check_word(value, ID_VALUE, "ID after write");
    read1(16'h000D, value);
    check_word(value, 32'h0, "unmapped after write");

    // Integration length below 16 stores 16
    write1(16'h0008, 32'd5);
    read1(16'h0008, value);
    check_word(value, 32'd16, "INT_LENGTH 5 stores 16");
    write1(16'h0008, 32'd15);
    read1(16'h0008, value);
    check_word(value, 32'd16, "INT_LENGTH 15 stores 16");
    write1(16'h0008, 32'd17);
    read1(16'h0008, value);
    check_word(value, 32'd17, "INT_LENGTH 17");

    // Training settings and the frame timeout beyond both ends of their clamps, and
    // TRAIN_ENABLE with bits set above its field
    check_stored(REG_TRAIN_STEP,     32'd0,         32'd2);
    check_stored(REG_TRAIN_STEP,     32'd1,         32'd2);
    check_stored(REG_TRAIN_STEP,     32'd2,         32'd2);
    check_stored(REG_TRAIN_STEP,     32'd9,         32'd9);
    check_stored(REG_TRAIN_STEP,     32'd16,        32'd16);
    check_stored(REG_TRAIN_STEP,     32'd17,        32'd16);
    check_stored(REG_TRAIN_STEP,     32'd31,        32'd16);
    check_stored(REG_TRAIN_STEP,     32'hFFFF_FFE1, 32'd2);
    check_stored(REG_TRAIN_WINDOW,   32'd0,         32'd16);
    check_stored(REG_TRAIN_WINDOW,   32'd15,        32'd16);
    check_stored(REG_TRAIN_WINDOW,   32'd16,        32'd16);
    check_stored(REG_TRAIN_WINDOW,   32'd77,        32'd77);
    check_stored(REG_TRAIN_WINDOW,   32'd128,       32'd128);
    check_stored(REG_TRAIN_WINDOW,   32'd129,       32'd128);
    check_stored(REG_TRAIN_WINDOW,   32'd255,       32'd128);
    check_stored(REG_TRAIN_WINDOW,   32'h0000_0110, 32'd16);
    check_stored(REG_TRAIN_MIN_EYE,  32'd0,         32'd1);
    check_stored(REG_TRAIN_MIN_EYE,  32'd1,         32'd1);
    check_stored(REG_TRAIN_MIN_EYE,  32'd50,        32'd50);
    check_stored(REG_TRAIN_MIN_EYE,  32'd127,       32'd127);
    check_stored(REG_TRAIN_MIN_EYE,  32'h0000_0080, 32'd1);
    check_stored(REG_TRAIN_MIN_EYE,  32'hFFFF_FFFF, 32'd127);
    check_stored(REG_FRAME_TIMEOUT,  32'd0,         32'd0);
    check_stored(REG_FRAME_TIMEOUT,  32'd1,         32'd1);
    check_stored(REG_FRAME_TIMEOUT,  32'd2200,      32'd2200);
    check_stored(REG_FRAME_TIMEOUT,  32'd2750,      32'd2750);
    check_stored(REG_FRAME_TIMEOUT,  32'd2751,      32'd2750);
    check_stored(REG_FRAME_TIMEOUT,  32'd7150,      32'd2750);
    check_stored(REG_FRAME_TIMEOUT,  32'd65535,     32'd2750);
    check_stored(REG_FRAME_TIMEOUT,  32'h0001_0000, 32'd0);
    check_stored(REG_FRAME_TIMEOUT,  32'hFFFF_0ABE, 32'd2750);
    check_stored(REG_TRAIN_ENABLE,   32'hFFFF_FFF5, 32'h5);
    check_stored(REG_TRAIN_ENABLE,   32'h0000_0130, 32'h0);
    check_stored(REG_TRAIN_ENABLE,   32'h0000_00FA, 32'hA);

    // The stored values are the ones the links get
    write1(REG_TRAIN_STEP, 32'd1);
    write1(REG_TRAIN_WINDOW, 32'd200);
    write1(REG_TRAIN_MIN_EYE, 32'd0);
    write1(REG_FRAME_TIMEOUT, 32'd7150);
    write1(REG_TRAIN_ENABLE, 32'hFFFF_FFF6);
    check(cfg.train_step == 5'd2 && cfg.train_window == 8'd128 && cfg.train_min_eye == 7'd1
          && cfg.frame_timeout == 16'd2750 && cfg.train_enable == 4'h6,
          $sformatf("clamped settings reach the links as step %0d, window %0d, MIN_EYE %0d, timeout %0d, enable %h",
                    cfg.train_step, cfg.train_window, cfg.train_min_eye, cfg.frame_timeout,
                    cfg.train_enable));

    // Auto-increment write across three registers
    words = {32'h0A00_0001, 32'h0A00_0002, 32'hABCD_4321};
    spi_write(16'h0014, words);
    spi_read(16'h0014, 3, words);
    check_word(words[0], 32'h0A00_0001, "burst write IP_SRC");
    check_word(words[1], 32'h0A00_0002, "burst write IP_DST");
    check_word(words[2], 32'hABCD_4321, "burst write UDP_PORTS");
    check(cfg.udp_src_port == 16'hABCD && cfg.udp_dst_port == 16'h4321, "cfg UDP ports");

    // Reset register: bit 0 pulses, the rest are levels
    write1(16'h0003, 32'h0000_02A0);
    check(cfg.link_reset == 4'hA && !cfg.eth_reset && cfg.sdram_reset, "reset levels");
    check(core_reset_pulses == 0, "no core reset request for bit 0 clear");
    read1(16'h0003, value);
    check_word(value, 32'h0000_02A0, "RESET readback");
    write1(16'h0003, 32'h0000_0001);
    check(core_reset_pulses == 1, $sformatf("core reset request pulses %0d", core_reset_pulses));
    read1(16'h0003, value);
    check_word(value, 32'h0, "RESET bit 0 reads zero");

    // Trace arm
    write1(16'h0080, 32'h8000_0002);
    check(trace_arm_pulses == 1 && cfg.trace_link == 2'd2, "trace arm pulse and link");

    // A write takes effect at its 32nd bit, before CS_N rises
    begin
      logic [31:0] ignored;
      logic [7:0]  old_flag_k;
      old_flag_k = cfg.flag.flag_k;
      spi_select();
      spi_bits(8, 32'h02, ignored);
      spi_bits(16, 32'h0009, ignored);
      spi_bits(31, 32'h0000_0033 >> 1, ignored);
      repeat (8) @(posedge clk);
      check(cfg.flag.flag_k == old_flag_k, "no change before the 32nd bit");
      spi_bits(1, 32'h1, ignored);
      repeat (5) @(posedge clk);
      check(cfg.flag.flag_k == 8'h33, $sformatf("change after the 32nd bit, flag_k %02h", cfg.flag.flag_k));
      spi_deselect();
    end

    // Counter read while it increments: the value is one the counter held
    // between the start of the transfer and its end.
    fork
      begin : count_up
        forever @(posedge clk) subints_done <= subints_done + 1;
      end
      begin
        before_value = subints_done;
        read1(16'h0023, value);
        after_value = subints_done;
      end
    join_any
    disable count_up;
    check(value >= before_value && value <= after_value,
          $sformatf("counter read %0d within %0d..%0d", value, before_value, after_value));

    // Low half latches the high half
    read1(16'h0021, value);
    current_subint[42:32] = 11'h123;
    read1(16'h0022, value);
    check_word(value, 32'h0000_05AB, "SUBINT_HI latched by SUBINT_LO");
    read1(16'h0021, value);
    read1(16'h0022, value);
    check_word(value, 32'h0000_0123, "SUBINT_HI after a new SUBINT_LO read");
    current_subint[42:32] = 11'h5AB;

    // Trace window with a responder
    spi_read(16'h8000, 4, words);
    foreach (words[i]) check_word(words[i], {17'h1A5A5, 15'(i)}, $sformatf("window word %0d", i));
    spi_read(16'hFFFE, 3, words);
    check_word(words[0], {17'h1A5A5, 15'h7FFE}, "window 0xFFFE");
    check_word(words[1], {17'h1A5A5, 15'h7FFF}, "window 0xFFFF");
    check_word(words[2], ID_VALUE, "address wraps to ID");

    // A late or missing responder reads as zero
    window_latency = 40;
    spi_read(16'h8010, 1, words);
    check_word(words[0], 32'h0, "late window answer reads zero");
    repeat (60) @(posedge clk);
    window_present = 1'b0;
    window_latency = 3;
    spi_read(16'h8010, 2, words);
    check_word(words[0], 32'h0, "absent window reads zero");
    check_word(words[1], 32'h0, "absent window second word");
    window_present = 1'b1;
    read1(16'h0000, value);
    check_word(value, ID_VALUE, "register read after window timeouts");

    // Core reset in the middle of a write: the rest of the transfer is ignored
    begin
      logic [31:0] ignored;
      spi_select();
      spi_bits(8, 32'h02, ignored);
      spi_bits(16, 32'h0014, ignored);
      spi_bits(12, 32'h0000_0ABC, ignored);
      fork reset_core(); join_none
      spi_bits(20, 32'h000D_EF01, ignored);
      spi_bits(32, 32'h0203_0405, ignored);
      spi_deselect();
    end
    check(cfg.ip_src == IP_SRC_RESET && cfg.ip_dst == IP_DST_RESET,
          "write cut by a core reset is ignored");

    // The tail of a cut transfer that looks like a whole write is ignored too
    begin
      logic [31:0] ignored;
      spi_select();
      spi_bits(4, 32'h0, ignored);
      reset_core();
      spi_bits(8, 32'h02, ignored);
      spi_bits(16, 32'(REG_IP_SRC), ignored);
      spi_bits(32, 32'h0BAD_F00D, ignored);
      spi_deselect();
    end
    check(cfg.ip_src == IP_SRC_RESET, "command-like tail of a cut transfer is ignored");
    check_map_reset("after reset");

    // Access in the first cycle after a core reset ends
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    #1 rst_n = 1'b1;
    write1(16'h0009, 32'h0000_0042);
    check(cfg.flag.flag_k == 8'h42, "write in the first cycle after reset");
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    #1 rst_n = 1'b1;
    read1(16'h0000, value);
    check_word(value, ID_VALUE, "read in the first cycle after reset");

    // A reset while the host reads: MISO goes low at once
    begin
      logic [31:0] ignored;
      logic [31:0] captured;
      spi_select();
      spi_bits(8, 32'h03, ignored);
      spi_bits(16, 32'h0000, ignored);
      spi_bits(8, 32'h0, ignored);
      spi_bits(8, 32'h0, captured);
      check(captured[7:0] == ID_VALUE[31:24], "read starts before the reset");
      rst_n = 1'b0;
      #1;
      check(spi_miso === 1'b0, "MISO low in reset");
      spi_bits(24, 32'h0, captured);
      check(captured[23:0] == 24'h0, "MISO low for the rest of a transfer cut by reset");
      #1 rst_n = 1'b1;
      spi_bits(32, 32'h0, captured);
      check(captured == 32'h0, "transfer cut by reset stays ignored after it ends");
      spi_deselect();
    end
    read1(16'h0001, value);
    check_word(value, 32'h0001_0000, "next transfer after a cut read");

    check(miso_violations == 0, $sformatf("MISO high while idle or in reset %0d times", miso_violations));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(64'd20_000_000_000);
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule

`default_nettype wire
