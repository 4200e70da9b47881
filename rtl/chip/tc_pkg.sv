// Correlator sizes, register map and shared types
`default_nettype none

// Not every unit uses every constant
/* verilator lint_off UNUSEDPARAM */
package tc_pkg;

  // Array and spectrum sizes
  localparam int NUM_LINKS        = 4;
  localparam int INPUTS_PER_LINK  = 4;
  localparam int NUM_INPUTS       = 16;
  localparam int NUM_CHANNELS     = 32;
  localparam int NUM_BASELINES    = 136;
  localparam int NUM_LANES        = 34;
  localparam int SLOTS_PER_LANE   = 4;
  localparam int NUM_CELLS        = NUM_CHANNELS * NUM_BASELINES;
  localparam int CELLS_PER_LANE   = NUM_CHANNELS * SLOTS_PER_LANE;
  localparam int BLOCK_SPECTRA    = 8;
  localparam int SUBINT_SPECTRA   = 32;
  localparam int SUBINT_BLOCKS    = SUBINT_SPECTRA / BLOCK_SPECTRA;
  localparam int SPECTRUM_BITS    = 48;
  localparam int SUBINT_BITS      = SPECTRUM_BITS - 5;
  localparam int CELL_INDEX_BITS  = 13;
  localparam int LANE_SUM_BITS    = 22;
  localparam int PAYLOAD_SLOTS    = 64;
  localparam int FRAME_SLOTS      = 66;
  localparam int PACKET_WORDS     = 348;

  // Link framing
  localparam logic [7:0] K_IDLE  = 8'hBC;  // K28.5
  localparam logic [7:0] K_START = 8'hFB;  // K27.7
  localparam logic [7:0] K_END   = 8'hFD;  // K29.7
  localparam logic [9:0] COMMA_MINUS = 10'b0101111100;  // K28.5, 001111 1010 sent a first
  localparam logic [9:0] COMMA_PLUS  = 10'b1010000011;  // 110000 0101
  localparam logic [7:0] FRAME_VERSION  = 8'h01;
  localparam logic [7:0] PACKET_VERSION = 8'h02;

  // Timing constants in core cycles (55 MHz)
  localparam int HEARTBEAT_LOSS_CYCLES = 550;   // 10 us
  localparam int RESTART_PERIOD_CYCLES = 1100;  // 20 us
  localparam int CODE_ERROR_LIMIT      = 15;
  localparam int CODE_ERROR_WINDOW     = 4096;  // slots

  // Trained capture, in link clocks and symbols
  localparam int TRAIN_TAPS          = 128;
  localparam int TRAIN_SETTLE_CYCLES = 32;
  localparam int TRAIN_LOCK_SYMBOLS  = 32;

  // Realignment bounds, in link clocks (120 MHz)
  localparam int LINK_MIN_HOLD_CYCLES = 15360;  // 128.0 us
  localparam int LINK_WATCHDOG_CYCLES = 16384;  // 136.5 us

  // Causes of the last down, as LINK_STATE shows them
  localparam logic [3:0] DOWN_NONE      = 4'd0;
  localparam logic [3:0] DOWN_HEARTBEAT = 4'd1;
  localparam logic [3:0] DOWN_BURST     = 4'd2;
  localparam logic [3:0] DOWN_LOW_RATE  = 4'd3;
  localparam logic [3:0] DOWN_TIMEOUT   = 4'd4;
  localparam logic [3:0] DOWN_TRAINING  = 4'd5;
  localparam logic [3:0] DOWN_HOST      = 4'd6;
  localparam logic [3:0] DOWN_RETRAIN   = 4'd7;
  localparam logic [3:0] DOWN_WATCHDOG  = 4'd8;

  // The corner turn counts a link as read up after this many cycles without an item, so the
  // bridge must never hide a published item for as long
  localparam int LINK_QUIET_CYCLES     = 12;

  // Baseline of lane and slot, and its input pair
  function automatic int baseline_of(input int lane, input int slot);
    return lane * SLOTS_PER_LANE + slot;
  endfunction

  function automatic int baseline_index(input int i, input int j);
    // i <= j, row-major over the upper triangle
    return i * NUM_INPUTS - (i * (i - 1)) / 2 + (j - i);
  endfunction

  function automatic int baseline_first_input(input int b);
    int i, base;
    base = 0;
    for (i = 0; i < NUM_INPUTS; i++) begin
      if (b < base + (NUM_INPUTS - i)) return i;
      base += NUM_INPUTS - i;
    end
    return NUM_INPUTS - 1;
  endfunction

  function automatic int baseline_second_input(input int b);
    int i, base;
    base = 0;
    for (i = 0; i < NUM_INPUTS; i++) begin
      if (b < base + (NUM_INPUTS - i)) return i + (b - base);
      base += NUM_INPUTS - i;
    end
    return NUM_INPUTS - 1;
  endfunction

  // Register word addresses
  localparam logic [15:0] REG_ID             = 16'h0000;
  localparam logic [15:0] REG_VERSION        = 16'h0001;
  localparam logic [15:0] REG_CONTROL        = 16'h0002;
  localparam logic [15:0] REG_RESET          = 16'h0003;
  localparam logic [15:0] REG_LINK_ENABLE    = 16'h0004;
  localparam logic [15:0] REG_START_LO       = 16'h0005;
  localparam logic [15:0] REG_START_HI       = 16'h0006;
  localparam logic [15:0] REG_FRAME_TIMEOUT  = 16'h0007;
  localparam logic [15:0] REG_INT_LENGTH     = 16'h0008;
  localparam logic [15:0] REG_FLAG_K         = 16'h0009;
  localparam logic [15:0] REG_STEP_SHIFT     = 16'h000A;
  localparam logic [15:0] REG_MAD_FLOOR      = 16'h000B;
  localparam logic [15:0] REG_WARMUP         = 16'h000C;
  localparam logic [15:0] REG_ETH_DST_MAC_HI = 16'h0010;
  localparam logic [15:0] REG_ETH_DST_MAC_LO = 16'h0011;
  localparam logic [15:0] REG_ETH_SRC_MAC_HI = 16'h0012;
  localparam logic [15:0] REG_ETH_SRC_MAC_LO = 16'h0013;
  localparam logic [15:0] REG_IP_SRC         = 16'h0014;
  localparam logic [15:0] REG_IP_DST         = 16'h0015;
  localparam logic [15:0] REG_UDP_PORTS      = 16'h0016;
  localparam logic [15:0] REG_MDIO_COMMAND   = 16'h0018;
  localparam logic [15:0] REG_MDIO_STATUS    = 16'h0019;
  localparam logic [15:0] REG_PHY_CONTROL    = 16'h001A;
  localparam logic [15:0] REG_STATUS         = 16'h0020;
  localparam logic [15:0] REG_SUBINT_LO      = 16'h0021;
  localparam logic [15:0] REG_SUBINT_HI      = 16'h0022;
  localparam logic [15:0] REG_SUBINTS_DONE   = 16'h0023;
  localparam logic [15:0] REG_PACKETS_SENT   = 16'h0024;
  localparam logic [15:0] REG_PACKETS_LOST   = 16'h0025;
  localparam logic [15:0] REG_PACKETS_SKIPPED= 16'h0026;
  localparam logic [15:0] REG_TRAIN_ENABLE   = 16'h0030;
  localparam logic [15:0] REG_TRAIN_RETRAIN  = 16'h0031;
  localparam logic [15:0] REG_TRAIN_STEP     = 16'h0032;
  localparam logic [15:0] REG_TRAIN_WINDOW   = 16'h0033;
  localparam logic [15:0] REG_TRAIN_MIN_EYE  = 16'h0034;
  localparam logic [15:0] REG_LINK_BASE      = 16'h0040;  // + 8 * link
  localparam logic [15:0] REG_PAIR_EYE_BASE  = 16'h00C0;  // + 4 * link + pair
  localparam logic [15:0] REG_TRACE_CONTROL  = 16'h0080;
  localparam logic [15:0] REG_TRACE_START_LO = 16'h0081;
  localparam logic [15:0] REG_TRACE_START_HI = 16'h0082;
  localparam logic [15:0] REG_TRACE_STATUS   = 16'h0083;
  localparam logic [15:0] REG_TRACE_FRAMES   = 16'h0084;
  localparam logic [15:0] REG_TRACE_STOP_LO  = 16'h0085;
  localparam logic [15:0] REG_TRACE_STOP_HI  = 16'h0086;
  localparam logic [15:0] REG_TRACE_READ_ADDR= 16'h0087;
  localparam logic [15:0] REG_TRACE_WINDOW   = 16'h8000;  // 0x8000..0xFFFF

  // Per-link register offsets
  localparam int LINK_FRAMES_GOOD    = 0;
  localparam int LINK_FRAMES_BAD     = 1;
  localparam int LINK_CODE_ERRORS    = 2;
  localparam int LINK_DOWNS          = 3;
  localparam int LINK_FRAMES_DROPPED = 4;
  localparam int LINK_STATE          = 5;
  localparam int LINK_TRAININGS      = 6;

  // Reset values
  localparam logic [31:0] ID_VALUE           = 32'h54434F52;  // "TCOR"
  localparam logic [31:0] VERSION_VALUE      = 32'h0001_0000;
  localparam logic [15:0] FRAME_TIMEOUT_RESET= 16'd2200;      // 40 us
  localparam logic [15:0] FRAME_TIMEOUT_MAX  = 16'd2750;      // 50 us
  localparam logic [7:0]  INT_LENGTH_MIN     = 8'd16;
  localparam logic [7:0]  INT_LENGTH_RESET   = 8'd16;
  localparam logic [7:0]  FLAG_K_RESET       = 8'd214;
  localparam logic [3:0]  STEP_SHIFT_RESET   = 4'd2;
  localparam logic [15:0] MAD_FLOOR_RESET    = 16'd128;
  localparam logic [3:0]  WARMUP_RESET       = 4'd15;
  localparam logic [47:0] ETH_DST_MAC_RESET  = 48'hFFFF_FFFF_FFFF;
  localparam logic [47:0] ETH_SRC_MAC_RESET  = 48'h0200_0000_0001;
  localparam logic [31:0] IP_SRC_RESET       = 32'hC0A8_010A;  // 192.168.1.10
  localparam logic [31:0] IP_DST_RESET       = 32'hC0A8_0101;  // 192.168.1.1
  localparam logic [15:0] UDP_SRC_PORT_RESET = 16'd4660;
  localparam logic [15:0] UDP_DST_PORT_RESET = 16'd4660;
  localparam logic [4:0]  TRAIN_STEP_MIN     = 5'd2;
  localparam logic [4:0]  TRAIN_STEP_MAX     = 5'd16;
  localparam logic [4:0]  TRAIN_STEP_RESET   = 5'd2;
  localparam logic [7:0]  TRAIN_WINDOW_MIN   = 8'd16;
  localparam logic [7:0]  TRAIN_WINDOW_MAX   = 8'd128;
  localparam logic [7:0]  TRAIN_WINDOW_RESET = 8'd128;
  localparam logic [6:0]  TRAIN_MIN_EYE_MIN  = 7'd1;
  localparam logic [6:0]  TRAIN_MIN_EYE_RESET= 7'd16;

  // Flagging parameters as one bundle, so shadows load together
  typedef struct packed {
    logic [7:0]  int_length;
    logic [7:0]  flag_k;
    logic [3:0]  step_shift;
    logic [15:0] mad_floor;
    logic [3:0]  warmup;
  } flag_params_t;

  // Concatenation in field order, because Icarus rejects a named pattern here
  localparam flag_params_t FLAG_PARAMS_RESET = {
    INT_LENGTH_RESET, FLAG_K_RESET, STEP_SHIFT_RESET, MAD_FLOOR_RESET, WARMUP_RESET};

  // Training settings of one link, static while the link runs
  typedef struct packed {
    logic       enable;
    logic [4:0] step;
    logic [7:0] window;
    logic [6:0] min_eye;
  } train_config_t;

  localparam train_config_t TRAIN_CONFIG_RESET = {
    1'b1, TRAIN_STEP_RESET, TRAIN_WINDOW_RESET, TRAIN_MIN_EYE_RESET};

  // One pair in the last completed training
  typedef struct packed {
    logic [6:0] left;
    logic [6:0] right;
    logic [6:0] chosen;
    logic       passed;
  } pair_eye_t;

  // Core-domain configuration from the register file
  typedef struct packed {
    logic                   run;
    logic [NUM_LINKS-1:0]   link_enable;
    logic [SUBINT_BITS-1:0] start_subint;
    logic [15:0]            frame_timeout;
    flag_params_t           flag;
    logic [NUM_LINKS-1:0]   link_reset;
    logic                   eth_reset;
    logic                   sdram_reset;
    logic [47:0]            eth_dst_mac;
    logic [47:0]            eth_src_mac;
    logic [31:0]            ip_src;
    logic [31:0]            ip_dst;
    logic [15:0]            udp_src_port;
    logic [15:0]            udp_dst_port;
    logic                   phy_reset_n;
    logic [1:0]             trace_link;
    logic [47:0]            trace_start;
    logic [31:0]            trace_read_addr;
    logic [NUM_LINKS-1:0]   train_enable;
    logic [4:0]             train_step;
    logic [7:0]             train_window;
    logic [6:0]             train_min_eye;
  } config_t;

  // Per-link status and counters
  typedef struct packed {
    logic        up;
    logic        aligned;
    logic        admitted;
    logic        pending;
    logic        training;
    logic [3:0]  down_cause;
    logic [31:0] frames_good;
    logic [31:0] frames_bad;
    logic [31:0] code_errors;
    logic [31:0] downs;
    logic [31:0] frames_dropped;
    logic [15:0] trainings;
    logic [15:0] trainings_failed;
    logic [3:0][31:0] pair_eye;
  } link_status_t;

endpackage
/* verilator lint_on UNUSEDPARAM */

`default_nettype wire
