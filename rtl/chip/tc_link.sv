// Link receiver and speed bridge
//
// On the link clock each pair's 4 bits per clock become aligned symbols, the four pairs
// are deskewed and decoded, and whole good frames are written into the bridge FIFO,
// with pause driven from the write side's own fill. On the core clock the FIFO is read
// as a stream of frame and down items, and the link state handles loss and restart.
// After every link reset the trainer finds each pair's eye while pause holds the sender
// on idles, for at least the minimum hold, so the sender always drops what it could not
// send. A watchdog then takes the link down when no frame is published for 136.5 us.
// The link reset drops only the unpublished frame, since the FIFO pointers,
// the counters and the training results are reset by the core reset alone. A stop,
// synchronized into the link clock and acknowledged back, freezes them before the link
// reset asserts.
`default_nettype none

module tc_link #(
  parameter int LINK = 0
) (
  // Core domain
  input  wire logic        clk,
  input  wire logic        core_stop,
  input  wire logic        rst_n,
  input  wire logic        link_enable,
  input  wire logic        link_reset,
  input  wire logic [15:0] frame_timeout,
  input  wire logic        train_enable,
  input  wire logic        train_retrain,
  input  wire logic [4:0]  train_step,
  input  wire logic [7:0]  train_window,
  input  wire logic [6:0]  train_min_eye,

  output logic             item_valid,
  output logic             item_is_down,
  output logic      [47:0] item_spectrum,
  input  wire logic        item_take,
  input  wire logic        item_drop,
  output logic             slot_valid,
  output logic      [5:0]  slot_index,
  output logic      [31:0] slot_data,
  input  wire logic        waiting,

  output logic             eclk_stop,
  output logic             div_reset,
  output logic             up,
  output logic             aligned,
  output logic      [31:0] frames_good,
  output logic      [31:0] frames_bad,
  output logic      [31:0] code_errors,
  output logic      [31:0] downs,
  output logic      [3:0]  down_cause,
  output logic             training,
  output logic      [15:0] trainings,
  output logic      [15:0] trainings_failed,
  output logic      [31:0] pair_eye [4],       // PAIR_EYE register words

  // Link clock domain
  input  wire logic        link_clk,
  input  wire logic [15:0] link_bits,      // pair k at [4k+3:4k], bit 4k earliest
  output logic             link_rst_n,
  output logic             pause,
  output logic      [3:0]  delay_load_n,
  output logic      [3:0]  delay_move,
  output logic      [3:0]  delay_direction,
  input  wire logic [3:0]  delay_limit     // CFLAG, asynchronous
);

  logic link_run, link_bridge_rst_n;

  tc_reset_sync u_link_reset (.clk(link_clk), .arst_n(link_run), .rst_n(link_rst_n));
  tc_reset_sync u_bridge_reset (.clk(link_clk), .arst_n(rst_n), .rst_n(link_bridge_rst_n));

  // Stop ahead of the link reset
  logic link_stop, stop_seen, stop_acknowledge;

  tc_sync #(.RESET_VALUE(1'b1)) u_stop_sync (
    .clk(link_clk), .rst_n(link_bridge_rst_n), .d(link_stop), .q(stop_seen));

  tc_sync #(.RESET_VALUE(1'b1)) u_stop_acknowledge_sync (
    .clk(clk), .rst_n(rst_n), .d(stop_seen), .q(stop_acknowledge));

  // Per pair gearbox and alignment
  logic [3:0]  pair_aligned, symbol_valid, aligned_valid, search;
  logic [39:0] symbols;

  for (genvar p = 0; p < 4; p++) begin : g_pair
    tc_link_align u_align (
      .clk(link_clk), .rst_n(link_rst_n), .bits(link_bits[4*p +: 4]), .search(search[p]),
      .symbol_valid(symbol_valid[p]), .symbol(symbols[10*p +: 10]),
      .aligned(pair_aligned[p]));
  end

  // Training settings cross as static values. The core copy changes only while the link
  // is not up, and the trainer reads it once, after the link reset synchronizer has let
  // go, at least two link clock periods after the copy last changed.
  tc_pkg::train_config_t train_settings;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)         train_settings <= tc_pkg::TRAIN_CONFIG_RESET;
    else if (!up)       train_settings <= {train_enable, train_step, train_window, train_min_eye};
  end

  // Trainer
  logic              train_hold, train_active, train_failed, train_done;
  tc_pkg::pair_eye_t [3:0] train_eye;

  tc_link_train u_train (
    .clk(link_clk), .rst_n(link_rst_n), .settings(train_settings),
    .symbol_valid(symbol_valid), .symbols(symbols), .aligned(pair_aligned),
    .delay_limit(delay_limit), .search(search), .delay_load_n(delay_load_n),
    .delay_move(delay_move), .delay_direction(delay_direction),
    .hold(train_hold), .active(train_active), .failed(train_failed), .done(train_done),
    .eye(train_eye));

  // Nothing reaches the deskew while the trainer moves the delays, so a start set made
  // up of errors cannot lock it. The gate is registered to keep it off the path from the
  // symbols into the deskew queues, and it opens one clock after a pair aligns.
  logic [3:0] deskew_aligned;

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) deskew_aligned <= '0;
    else             deskew_aligned <= pair_aligned & ~{4{train_hold}};
  end

  assign aligned_valid = symbol_valid & deskew_aligned;

  // Deskew, decode and framing
  logic        raw_valid, raw_slip, slot_in_valid, slip;
  logic [39:0] raw_slot, slot_in;
  logic [3:0]  code_error;
  logic        frame_room, frame_begin, frame_open, write_valid, frame_publish, fill_high;
  logic [31:0] write_data;
  logic        frame_good;
  logic [1:0]  frames_bad_step;

  tc_link_deskew u_deskew (
    .clk(link_clk), .rst_n(link_rst_n), .symbol_valid(aligned_valid), .symbol(symbols),
    .slot_valid(raw_valid), .slot(raw_slot), .slip(raw_slip));

  // The deskew queues sit by the pins and the decoders nearer the core, so a register
  // stage between them takes the long wire out of the decoders' select logic.
  logic        deskewed_valid, deskewed_slip;
  logic [39:0] deskewed_slot;

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      deskewed_valid <= 1'b0;
      deskewed_slip  <= 1'b0;
      deskewed_slot  <= '0;
    end else begin
      deskewed_valid <= raw_valid;
      deskewed_slip  <= raw_slip;
      deskewed_slot  <= raw_slot;
    end
  end

  tc_link_decode u_decode (
    .clk(link_clk), .rst_n(link_rst_n), .slot_valid(deskewed_valid), .slot(deskewed_slot),
    .slip(deskewed_slip), .decoded_valid(slot_in_valid), .decoded(slot_in),
    .code_error(code_error), .decoded_slip(slip));

  tc_link_framer #(.LINK(LINK)) u_framer (
    .clk(link_clk), .rst_n(link_rst_n), .slot_valid(slot_in_valid), .slot(slot_in), .slip(slip),
    .frame_room(frame_room), .frame_begin(frame_begin), .frame_open(frame_open),
    .write_valid(write_valid), .write_data(write_data), .frame_publish(frame_publish),
    .frame_good(frame_good), .frames_bad(frames_bad_step));

  // Minimum hold. It must outlast the sender's 100 us hold-off, so a sender never comes
  // back from a realignment with spectra older than the link skew.
  localparam int HOLD_BITS = $clog2(tc_pkg::LINK_MIN_HOLD_CYCLES);

  logic [HOLD_BITS-1:0] hold_count;
  logic                 hold_done;

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      hold_count <= '0;
      hold_done  <= 1'b0;
    end else if (!hold_done) begin
      hold_count <= hold_count + 1'b1;
      hold_done  <= hold_count == HOLD_BITS'(tc_pkg::LINK_MIN_HOLD_CYCLES - 1);
    end
  end

  // Pause rises with the stop, is preset by the link reset and waits for the hold, the
  // training and for all four pairs to align
  logic all_aligned;

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      all_aligned <= 1'b0;
      pause       <= 1'b1;
    end else begin
      all_aligned <= &pair_aligned;
      pause       <= !all_aligned || train_hold || !hold_done || fill_high || stop_seen;
    end
  end

  // Everything kept through the link reset is updated only through these gates
  logic       kept_begin, kept_write, kept_publish, kept_good;
  logic [1:0] kept_bad;
  logic [3:0] kept_code_error;

  assign kept_begin      = frame_begin && !stop_seen;
  assign kept_write      = write_valid && !stop_seen;
  assign kept_publish    = frame_publish && !stop_seen;
  assign kept_good       = frame_good && !stop_seen;
  assign kept_bad        = stop_seen ? 2'd0 : frames_bad_step;
  assign kept_code_error = stop_seen ? 4'd0 : code_error;

  // Bridge
  logic down_mark, down_pending, item_present;

  tc_link_bridge u_bridge (
    .link_clk(link_clk), .link_bridge_rst_n(link_bridge_rst_n),
    .frame_begin(kept_begin), .frame_open(frame_open), .write_valid(kept_write),
    .write_data(write_data), .frame_publish(kept_publish), .frame_room(frame_room),
    .fill_high(fill_high),
    .clk(clk), .rst_n(rst_n), .down_mark(down_mark), .down_pending(down_pending),
    .item_present(item_present), .item_valid(item_valid), .item_is_down(item_is_down),
    .item_spectrum(item_spectrum), .item_take(item_take), .item_drop(item_drop),
    .slot_valid(slot_valid), .slot_index(slot_index), .slot_data(slot_data));

  // Watchdog. It starts once both the hold and the training are over, whether or not
  // pause has fallen, and stands still while the core holds the sender through the FIFO.
  localparam int WATCHDOG_BITS = $clog2(tc_pkg::LINK_WATCHDOG_CYCLES);

  logic [WATCHDOG_BITS-1:0] watchdog_count;
  logic                     watchdog_expired;

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      watchdog_count   <= '0;
      watchdog_expired <= 1'b0;
    end else if (kept_publish) begin
      watchdog_count <= '0;
    end else if (hold_done && !train_hold && !fill_high && !stop_seen && !watchdog_expired) begin
      watchdog_count <= watchdog_count + 1'b1;
      if (watchdog_count == WATCHDOG_BITS'(tc_pkg::LINK_WATCHDOG_CYCLES - 1))
        watchdog_expired <= 1'b1;
    end
  end

  // Heartbeat runs whenever the link clock does, link reset or not
  logic [4:0] heartbeat_count;

  always_ff @(posedge link_clk or negedge link_bridge_rst_n) begin
    if (!link_bridge_rst_n) heartbeat_count <= '0;
    else                    heartbeat_count <= heartbeat_count + 5'd1;
  end

  // Training results, kept through a link reset and written to the core as one word
  // per training
  logic                    result_toggle, result_seen;
  tc_pkg::pair_eye_t [3:0] result_eye, crossed_eye;
  logic                    crossed_toggle, crossed_valid;

  always_ff @(posedge link_clk or negedge link_bridge_rst_n) begin
    if (!link_bridge_rst_n) begin
      result_toggle <= 1'b0;
      result_eye    <= '0;
    end else if (train_done && !stop_seen) begin
      result_toggle <= !result_toggle;
      result_eye    <= train_eye;
    end
  end

  tc_cdc_handshake #(.WIDTH(89)) u_result_cross (
    .src_clk(link_clk), .src_rst_n(link_bridge_rst_n), .src_clear(1'b0), .src_hold(stop_seen),
    .src_data({result_toggle, result_eye}),
    .dst_clk(clk), .dst_rst_n(rst_n), .dst_clear(1'b0),
    .dst_data({crossed_toggle, crossed_eye}), .dst_valid(crossed_valid));

  logic [3:0] crossed_passed;

  for (genvar p = 0; p < 4; p++) begin : g_crossed
    assign crossed_passed[p] = crossed_eye[p].passed;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_seen      <= 1'b0;
      trainings        <= '0;
      trainings_failed <= '0;
      for (int p = 0; p < 4; p++) pair_eye[p] <= '0;
    end else if (crossed_valid && crossed_toggle != result_seen) begin
      result_seen <= crossed_toggle;
      if (trainings != '1) trainings <= trainings + 16'd1;
      if (crossed_passed != '1 && trainings_failed != '1) trainings_failed <= trainings_failed + 16'd1;
      for (int p = 0; p < 4; p++) begin
        pair_eye[p][23:0] <= {crossed_passed[p], crossed_eye[p].chosen, 1'b0,
                              crossed_eye[p].right, 1'b0, crossed_eye[p].left};
        if (!crossed_passed[p] && pair_eye[p][31:24] != '1)
          pair_eye[p][31:24] <= pair_eye[p][31:24] + 8'd1;
      end
    end
  end

  // The training bit falls only once the core holds the training's results, so a host
  // that sees it clear reads the new PAIR_EYE words
  logic result_seen_link, train_busy;

  tc_sync u_result_seen_sync (
    .clk(link_clk), .rst_n(link_bridge_rst_n), .d(result_seen), .q(result_seen_link));

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) train_busy <= 1'b0;
    else             train_busy <= train_active || train_done || result_toggle != result_seen_link;
  end

  tc_sync u_training_sync (.clk(clk), .rst_n(rst_n), .d(train_busy), .q(training));

  // Link state and counters
  logic error_burst, low_rate;

  tc_link_monitor u_monitor (
    .clk(clk), .rst_n(rst_n), .core_stop(core_stop), .link_enable(link_enable),
    .link_reset(link_reset), .frame_timeout(frame_timeout), .waiting(waiting),
    .item_present(item_present), .down_pending(down_pending), .heartbeat(heartbeat_count[4]),
    .error_burst(error_burst), .low_rate(low_rate), .train_failed(train_failed),
    .watchdog(watchdog_expired),
    .retrain(train_retrain),
    .stop_acknowledge(stop_acknowledge), .link_stop(link_stop), .link_run(link_run),
    .down_mark(down_mark), .eclk_stop(eclk_stop), .div_reset(div_reset),
    .up(up), .downs(downs), .down_cause(down_cause));

  tc_link_counters u_counters (
    .link_clk(link_clk), .link_rst_n(link_rst_n), .link_bridge_rst_n(link_bridge_rst_n),
    .code_error(kept_code_error), .frame_good(kept_good), .frames_bad_in(kept_bad),
    .error_burst(error_burst), .low_rate(low_rate),
    .clk(clk), .rst_n(rst_n), .frames_good(frames_good), .frames_bad(frames_bad),
    .code_errors(code_errors));

  tc_sync u_aligned_sync (.clk(clk), .rst_n(rst_n), .d(all_aligned), .q(aligned));

endmodule

`default_nettype wire
