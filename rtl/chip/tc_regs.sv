// Register file behind the host SPI port
`default_nettype none

// The SPI port issues one bus read or write per 32-bit word. A write lands
// the cycle after its strobe. A read answers one cycle after the request
// with the value present in the request cycle, and trace window reads are
// passed on to the trace unit. The port reads one word ahead, so a read's
// latch or refusal count is held until the host takes the word. The file
// resets with the core, so a core reset request returns every setting to its
// reset value.
module tc_regs
  import tc_pkg::*;
(
  input  wire logic        clk,
  input  wire logic        rst_n,

  // Host pins, asynchronous
  input  wire logic        spi_sclk,
  input  wire logic        spi_cs_n,
  input  wire logic        spi_mosi,
  output logic             spi_miso,

  // Settings and commands
  output config_t          cfg,
  output logic             core_reset_request,
  output logic             trace_arm,
  output logic [NUM_LINKS-1:0] train_retrain,
  output logic             mdio_start,
  output logic      [31:0] mdio_command,

  // Status and counters, all in the core clock
  input  wire logic        mdio_busy,
  input  wire logic [15:0] mdio_read_data,
  input  wire logic        stats_ready,
  input  wire logic        eth_ready,
  input  wire logic        integration_open,
  input  wire logic [SUBINT_BITS-1:0] current_subint,
  input  wire logic [31:0] subints_done,
  input  wire logic [31:0] packets_sent,
  input  wire logic [31:0] packets_lost,
  input  wire logic [31:0] packets_skipped,
  input  wire link_status_t link_status [NUM_LINKS],
  input  wire logic [31:0] trace_status,
  input  wire logic [31:0] trace_frames,
  input  wire logic [47:0] trace_stop_spectrum,

  // Trace window, word address 0x8000 + window_address
  output logic             window_request,
  output logic      [14:0] window_address,
  input  wire logic        window_ready,
  input  wire logic        window_refused,
  input  wire logic [31:0] window_data,
  output logic             window_refusal_taken
);

  // Reset values of registers without a package constant
  localparam logic                 RUN_RESET         = 1'b1;
  localparam logic [NUM_LINKS-1:0] LINK_ENABLE_RESET = '1;
  localparam logic                 PHY_RESET_N_RESET = 1'b1;
  localparam logic [NUM_LINKS-1:0] TRAIN_ENABLE_RESET = '1;

  // A window read not answered within this many cycles reads as zero
  localparam int WINDOW_TIMEOUT = 32;

  localparam int TRACE_ARM_BIT = 31;

  // SPI port
  logic        bus_write;
  logic        bus_read;
  logic        bus_read_taken;
  logic [15:0] bus_address;
  logic [31:0] bus_write_data;
  logic        bus_read_valid;
  logic [31:0] bus_read_data;

  tc_spi_slave u_spi (
    .clk(clk), .rst_n(rst_n),
    .spi_sclk(spi_sclk), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
    .bus_write(bus_write), .bus_read(bus_read), .bus_read_taken(bus_read_taken),
    .bus_address(bus_address),
    .bus_write_data(bus_write_data),
    .bus_read_valid(bus_read_valid), .bus_read_data(bus_read_data));

  // Training settings are stored clamped, so no setting can take a sweep past its budget
  function automatic logic [4:0] clamp_step(input logic [4:0] value);
    if (value < TRAIN_STEP_MIN) return TRAIN_STEP_MIN;
    if (value > TRAIN_STEP_MAX) return TRAIN_STEP_MAX;
    return value;
  endfunction

  // Back-pressure must stay under the sender's hold-off, so the timeout has a ceiling
  function automatic logic [15:0] clamp_timeout(input logic [15:0] value);
    return value > FRAME_TIMEOUT_MAX ? FRAME_TIMEOUT_MAX : value;
  endfunction

  function automatic logic [7:0] clamp_window(input logic [7:0] value);
    if (value < TRAIN_WINDOW_MIN) return TRAIN_WINDOW_MIN;
    if (value > TRAIN_WINDOW_MAX) return TRAIN_WINDOW_MAX;
    return value;
  endfunction

  // Writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg                 <= '0;
      cfg.run             <= RUN_RESET;
      cfg.link_enable     <= LINK_ENABLE_RESET;
      cfg.frame_timeout   <= FRAME_TIMEOUT_RESET;
      cfg.flag            <= FLAG_PARAMS_RESET;
      cfg.eth_dst_mac     <= ETH_DST_MAC_RESET;
      cfg.eth_src_mac     <= ETH_SRC_MAC_RESET;
      cfg.ip_src          <= IP_SRC_RESET;
      cfg.ip_dst          <= IP_DST_RESET;
      cfg.udp_src_port    <= UDP_SRC_PORT_RESET;
      cfg.udp_dst_port    <= UDP_DST_PORT_RESET;
      cfg.phy_reset_n     <= PHY_RESET_N_RESET;
      cfg.train_enable    <= TRAIN_ENABLE_RESET;
      cfg.train_step      <= TRAIN_STEP_RESET;
      cfg.train_window    <= TRAIN_WINDOW_RESET;
      cfg.train_min_eye   <= TRAIN_MIN_EYE_RESET;
      core_reset_request  <= 1'b0;
      trace_arm           <= 1'b0;
      train_retrain       <= '0;
      mdio_start          <= 1'b0;
      mdio_command        <= '0;
    end else begin
      core_reset_request <= 1'b0;
      trace_arm          <= 1'b0;
      train_retrain      <= '0;
      mdio_start         <= 1'b0;

      if (bus_write) begin
        case (bus_address)
          REG_CONTROL:        cfg.run <= bus_write_data[0];
          REG_RESET: begin
            core_reset_request <= bus_write_data[0];
            cfg.link_reset     <= bus_write_data[7:4];
            cfg.eth_reset      <= bus_write_data[8];
            cfg.sdram_reset    <= bus_write_data[9];
          end
          REG_LINK_ENABLE:    cfg.link_enable <= bus_write_data[NUM_LINKS-1:0];
          REG_START_LO:       cfg.start_subint[31:0] <= bus_write_data;
          REG_START_HI:       cfg.start_subint[SUBINT_BITS-1:32] <= bus_write_data[SUBINT_BITS-33:0];
          REG_FRAME_TIMEOUT:  cfg.frame_timeout <= clamp_timeout(bus_write_data[15:0]);
          REG_INT_LENGTH:
            cfg.flag.int_length <= (bus_write_data[7:0] < INT_LENGTH_MIN) ? INT_LENGTH_MIN
                                                                           : bus_write_data[7:0];
          REG_FLAG_K:         cfg.flag.flag_k <= bus_write_data[7:0];
          REG_STEP_SHIFT:     cfg.flag.step_shift <= bus_write_data[3:0];
          REG_MAD_FLOOR:      cfg.flag.mad_floor <= bus_write_data[15:0];
          REG_WARMUP:         cfg.flag.warmup <= bus_write_data[3:0];
          REG_ETH_DST_MAC_HI: cfg.eth_dst_mac[47:32] <= bus_write_data[15:0];
          REG_ETH_DST_MAC_LO: cfg.eth_dst_mac[31:0] <= bus_write_data;
          REG_ETH_SRC_MAC_HI: cfg.eth_src_mac[47:32] <= bus_write_data[15:0];
          REG_ETH_SRC_MAC_LO: cfg.eth_src_mac[31:0] <= bus_write_data;
          REG_IP_SRC:         cfg.ip_src <= bus_write_data;
          REG_IP_DST:         cfg.ip_dst <= bus_write_data;
          REG_UDP_PORTS: begin
            cfg.udp_src_port <= bus_write_data[31:16];
            cfg.udp_dst_port <= bus_write_data[15:0];
          end
          REG_MDIO_COMMAND: begin
            mdio_command <= bus_write_data;
            mdio_start   <= 1'b1;
          end
          REG_PHY_CONTROL:    cfg.phy_reset_n <= bus_write_data[0];
          REG_TRAIN_ENABLE:   cfg.train_enable <= bus_write_data[NUM_LINKS-1:0];
          REG_TRAIN_RETRAIN:  train_retrain <= bus_write_data[NUM_LINKS-1:0];
          REG_TRAIN_STEP:     cfg.train_step <= clamp_step(bus_write_data[4:0]);
          REG_TRAIN_WINDOW:   cfg.train_window <= clamp_window(bus_write_data[7:0]);
          REG_TRAIN_MIN_EYE:
            cfg.train_min_eye <= bus_write_data[6:0] < TRAIN_MIN_EYE_MIN ? TRAIN_MIN_EYE_MIN
                                                                          : bus_write_data[6:0];
          REG_TRACE_CONTROL: begin
            cfg.trace_link <= bus_write_data[1:0];
            trace_arm      <= bus_write_data[TRACE_ARM_BIT];
          end
          REG_TRACE_START_LO: cfg.trace_start[31:0] <= bus_write_data;
          REG_TRACE_START_HI: cfg.trace_start[47:32] <= bus_write_data[15:0];
          REG_TRACE_READ_ADDR: cfg.trace_read_addr <= bus_write_data;
          default: ;
        endcase
      end
    end
  end

  // Read selection
  logic [SUBINT_BITS-33:0] subint_high;
  logic [15:0]             trace_stop_high;
  logic [31:0]             register_value;
  /* verilator lint_off UNUSEDSIGNAL */
  link_status_t            selected_link;  // its pair words are read below, by another address
  /* verilator lint_on UNUSEDSIGNAL */

  assign selected_link = link_status[bus_address[4:3]];

  // Up bits and PAIR_EYE words through a copy of each element, because Icarus fails on
  // a member select of an array element
  logic [NUM_LINKS-1:0] links_up;
  logic [3:0][31:0]     pair_eyes [NUM_LINKS];
  logic [31:0]          pair_eye_word;

  for (genvar link = 0; link < NUM_LINKS; link++) begin : g_up
    /* verilator lint_off UNUSEDSIGNAL */
    link_status_t status;  // only the up bit and the pair words are read here
    /* verilator lint_on UNUSEDSIGNAL */
    assign status          = link_status[link];
    assign links_up[link]  = status.up;
    assign pair_eyes[link] = status.pair_eye;
  end

  // Link at address bits [3:2], pair at [1:0]
  assign pair_eye_word = pair_eyes[bus_address[3:2]][bus_address[1:0]];

  always_comb begin
    register_value = '0;
    if (bus_address[15:5] == REG_LINK_BASE[15:5]) begin
      case (int'(bus_address[2:0]))
        LINK_FRAMES_GOOD:    register_value = selected_link.frames_good;
        LINK_FRAMES_BAD:     register_value = selected_link.frames_bad;
        LINK_CODE_ERRORS:    register_value = selected_link.code_errors;
        LINK_DOWNS:          register_value = selected_link.downs;
        LINK_FRAMES_DROPPED: register_value = selected_link.frames_dropped;
        LINK_STATE:          register_value = {20'b0, selected_link.down_cause, 3'b0,
                                               selected_link.training, selected_link.pending,
                                               selected_link.admitted, selected_link.aligned,
                                               selected_link.up};
        LINK_TRAININGS:      register_value = {selected_link.trainings_failed, selected_link.trainings};
        default: ;
      endcase
    end else if (bus_address[15:4] == REG_PAIR_EYE_BASE[15:4]) begin
      register_value = pair_eye_word;
    end else begin
      case (bus_address)
        REG_ID:              register_value = ID_VALUE;
        REG_VERSION:         register_value = VERSION_VALUE;
        REG_CONTROL:         register_value = {31'b0, cfg.run};
        REG_RESET:           register_value = {22'b0, cfg.sdram_reset, cfg.eth_reset,
                                               cfg.link_reset, 4'b0};
        REG_LINK_ENABLE:     register_value = 32'(cfg.link_enable);
        REG_START_LO:        register_value = cfg.start_subint[31:0];
        REG_START_HI:        register_value = 32'(cfg.start_subint[SUBINT_BITS-1:32]);
        REG_FRAME_TIMEOUT:   register_value = {16'b0, cfg.frame_timeout};
        REG_INT_LENGTH:      register_value = {24'b0, cfg.flag.int_length};
        REG_FLAG_K:          register_value = {24'b0, cfg.flag.flag_k};
        REG_STEP_SHIFT:      register_value = {28'b0, cfg.flag.step_shift};
        REG_MAD_FLOOR:       register_value = {16'b0, cfg.flag.mad_floor};
        REG_WARMUP:          register_value = {28'b0, cfg.flag.warmup};
        REG_ETH_DST_MAC_HI:  register_value = {16'b0, cfg.eth_dst_mac[47:32]};
        REG_ETH_DST_MAC_LO:  register_value = cfg.eth_dst_mac[31:0];
        REG_ETH_SRC_MAC_HI:  register_value = {16'b0, cfg.eth_src_mac[47:32]};
        REG_ETH_SRC_MAC_LO:  register_value = cfg.eth_src_mac[31:0];
        REG_IP_SRC:          register_value = cfg.ip_src;
        REG_IP_DST:          register_value = cfg.ip_dst;
        REG_UDP_PORTS:       register_value = {cfg.udp_src_port, cfg.udp_dst_port};
        REG_MDIO_COMMAND:    register_value = mdio_command;
        REG_MDIO_STATUS:     register_value = {15'b0, mdio_busy, mdio_read_data};
        REG_PHY_CONTROL:     register_value = {31'b0, cfg.phy_reset_n};
        REG_STATUS:          register_value = {24'b0, links_up, 1'b0, integration_open,
                                               eth_ready, stats_ready};
        REG_SUBINT_LO:       register_value = current_subint[31:0];
        REG_SUBINT_HI:       register_value = 32'(subint_high);
        REG_SUBINTS_DONE:    register_value = subints_done;
        REG_PACKETS_SENT:    register_value = packets_sent;
        REG_PACKETS_LOST:    register_value = packets_lost;
        REG_PACKETS_SKIPPED: register_value = packets_skipped;
        REG_TRACE_CONTROL:   register_value = {30'b0, cfg.trace_link};
        REG_TRACE_START_LO:  register_value = cfg.trace_start[31:0];
        REG_TRACE_START_HI:  register_value = {16'b0, cfg.trace_start[47:32]};
        REG_TRACE_STATUS:    register_value = trace_status;
        REG_TRACE_FRAMES:    register_value = trace_frames;
        REG_TRACE_STOP_LO:   register_value = trace_stop_spectrum[31:0];
        REG_TRACE_STOP_HI:   register_value = {16'b0, trace_stop_high};
        REG_TRACE_READ_ADDR: register_value = cfg.trace_read_addr;
        REG_TRAIN_ENABLE:    register_value = 32'(cfg.train_enable);
        REG_TRAIN_STEP:      register_value = 32'(cfg.train_step);
        REG_TRAIN_WINDOW:    register_value = 32'(cfg.train_window);
        REG_TRAIN_MIN_EYE:   register_value = 32'(cfg.train_min_eye);
        default: ;
      endcase
    end
  end

  // Read response. Reading a low half latches its high half, so a
  // 48-bit value read low word first is never torn.
  logic        window_pending;
  logic [5:0]  window_wait;
  logic        latch_subint;
  logic        latch_trace_stop;
  logic [15:0] latch_high;
  logic        refusal_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_read_valid       <= 1'b0;
      bus_read_data        <= '0;
      subint_high          <= '0;
      trace_stop_high      <= '0;
      window_request       <= 1'b0;
      window_address       <= '0;
      window_pending       <= 1'b0;
      window_wait          <= '0;
      latch_subint         <= 1'b0;
      latch_trace_stop     <= 1'b0;
      latch_high           <= '0;
      refusal_pending      <= 1'b0;
      window_refusal_taken <= 1'b0;
    end else begin
      bus_read_valid       <= 1'b0;
      window_request       <= 1'b0;
      window_refusal_taken <= 1'b0;

      // Effects of an untaken word are dropped by the next read
      if (bus_read) begin
        latch_subint     <= 1'b0;
        latch_trace_stop <= 1'b0;
        refusal_pending  <= 1'b0;
      end

      if (bus_read && bus_address[15]) begin
        window_request <= 1'b1;
        window_address <= bus_address[14:0];
        window_pending <= 1'b1;
        window_wait    <= '0;
      end else if (bus_read) begin
        bus_read_valid <= 1'b1;
        bus_read_data  <= register_value;
        if (bus_address == REG_SUBINT_LO) begin
          latch_subint <= 1'b1;
          latch_high   <= 16'(current_subint[SUBINT_BITS-1:32]);
        end
        if (bus_address == REG_TRACE_STOP_LO) begin
          latch_trace_stop <= 1'b1;
          latch_high       <= trace_stop_spectrum[47:32];
        end
      end else if (window_pending) begin
        window_wait <= window_wait + 1'b1;
        if (window_ready) begin
          bus_read_valid  <= 1'b1;
          bus_read_data   <= window_data;
          window_pending  <= 1'b0;
          refusal_pending <= window_refused;
        end else if (window_wait == 6'(WINDOW_TIMEOUT - 1)) begin
          bus_read_valid <= 1'b1;
          bus_read_data  <= '0;
          window_pending <= 1'b0;
        end
      end

      // The host has the word
      if (bus_read_taken) begin
        if (latch_subint)     subint_high     <= latch_high[SUBINT_BITS-33:0];
        if (latch_trace_stop) trace_stop_high <= latch_high;
        window_refusal_taken <= refusal_pending;
        latch_subint         <= 1'b0;
        latch_trace_stop     <= 1'b0;
        refusal_pending      <= 1'b0;
      end
    end
  end

`ifndef SYNTHESIS
  // Answers take at most 33 cycles, and at 10 MHz a word is taken about 50 after its read
  always @(posedge clk) begin
    assert (!(bus_read_taken && (bus_read || window_pending)))
      else $error("tc_regs: word taken before its read was answered");
  end
`endif

endmodule

`default_nettype wire
