// Trained capture, minimum hold and link watchdog unit testbench
`default_nettype none

module tb_link_train #(
  // Minimum hold and watchdog, both in link clocks. Pause is registered behind the end of
  // the hold, so it falls one clock after it. The watchdog's expiry flag
  // (u_link.watchdog_expired, the one signal of the RTL that the bench reads for this)
  // rises at the edge that counts the last clock, and the down then crosses into the core
  // clock.
  parameter int MIN_HOLD_CYCLES = 15_360,
  parameter int WATCHDOG_CYCLES = 16_384,
  parameter int PAUSE_LAG = 1,
  parameter int EXPIRY_LAG = 0,
  parameter int CROSSING_CYCLES = 12
);
  import tb_link_pkg::*;

  localparam int  LINK = 1;
  localparam int  PAUSE_LATENCY_SLOTS = 32;
  localparam real CORE_PERIOD = 1000.0 / 55.0;
  localparam int  SKEW_BITS [4] = '{0, 13, 4, 9};

  // Delay line as the DELAYF model has it (ns)
  localparam real TAP = 0.025;
  localparam int  TAPS = 128;
  localparam int  INITIAL_TAP = 11;

  // Every pin, clock included, sits this far behind the sender, so that an early data edge
  // never needs a negative delay
  localparam real BOARD_DELAY = 1.0;

  // Peak data edge jitter either side, as in the link input budget
  localparam real JITTER = 0.025;

  // Training registers at their reset values
  localparam int STEP_RESET = 2;
  localparam int WINDOW_RESET = 128;
  localparam int MIN_EYE_RESET = 16;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic tb_rst_n = 1'b0;
  logic rst_n;
  logic core_stop = 1'b1;
  real  ui;
  int   ppm, seed;
  bit   full;
  string group;

  // Capture window of the IDDRX2F model, which reads the same plusargs (ns)
  real  setup_time, hold_time;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  tc_reset_sync u_core_reset (.clk(core_clk), .arst_n(tb_rst_n), .rst_n(rst_n));

  // Line side
  logic       fwd_clk = 1'b0;
  logic       clk_pin = 1'b0;
  logic [3:0] data_pins = '0;
  logic       pause_pin;
  real        pair_skew [4] = '{default: 0.0};
  real        pair_jitter [4] = '{default: 0.0};
  bit         pair_static [4] = '{default: 1'b0};

  // Device under test
  logic        eclk_stop, div_reset, link_clk, link_rst_n, pause;
  logic [15:0] link_bits;
  logic [3:0]  delay_load_n, delay_move, delay_direction, delay_limit;
  logic        link_enable = 1'b1, host_reset = 1'b0, waiting = 1'b0;
  logic        item_valid, item_is_down, item_take = 1'b0, item_drop = 1'b0;
  logic [47:0] item_spectrum;
  logic        slot_valid;
  logic [5:0]  slot_index;
  logic [31:0] slot_data;
  logic        up, aligned;
  logic [31:0] frames_good, frames_bad, code_errors, downs;

  logic        train_enable = 1'b1, train_retrain = 1'b0;
  logic [4:0]  train_step = 5'(STEP_RESET);
  logic [7:0]  train_window = 8'(WINDOW_RESET);
  logic [6:0]  train_min_eye = 7'(MIN_EYE_RESET);
  logic        training;
  logic [3:0]  down_cause;
  logic [15:0] trainings, trainings_failed;
  logic [31:0] pair_eye [4];

  tc_link_io u_io (
    .clk_pin(clk_pin), .data_pins(data_pins), .pause_pin(pause_pin),
    .eclk_stop(eclk_stop), .div_reset(div_reset),
    .delay_load_n(delay_load_n), .delay_move(delay_move), .delay_direction(delay_direction),
    .delay_limit(delay_limit),
    .link_clk(link_clk), .link_bits(link_bits), .link_rst_n(link_rst_n), .pause(pause));

  tc_link #(.LINK(LINK)) u_link (
    .clk(core_clk), .core_stop(core_stop), .rst_n(rst_n), .link_enable(link_enable),
    .link_reset(host_reset), .frame_timeout(16'd2200),
    .train_enable(train_enable), .train_retrain(train_retrain), .train_step(train_step),
    .train_window(train_window), .train_min_eye(train_min_eye),
    .item_valid(item_valid), .item_is_down(item_is_down), .item_spectrum(item_spectrum),
    .item_take(item_take), .item_drop(item_drop),
    .slot_valid(slot_valid), .slot_index(slot_index), .slot_data(slot_data), .waiting(waiting),
    .eclk_stop(eclk_stop), .div_reset(div_reset), .up(up), .aligned(aligned),
    .training(training), .down_cause(down_cause), .trainings(trainings),
    .trainings_failed(trainings_failed), .pair_eye(pair_eye),
    .frames_good(frames_good), .frames_bad(frames_bad), .code_errors(code_errors), .downs(downs),
    .link_clk(link_clk), .link_bits(link_bits), .link_rst_n(link_rst_n), .pause(pause),
    .delay_load_n(delay_load_n), .delay_move(delay_move), .delay_direction(delay_direction),
    .delay_limit(delay_limit));

  // PAIR_EYE fields
  function automatic int eye_left(input int k);    return int'(pair_eye[k][6:0]);   endfunction
  function automatic int eye_right(input int k);   return int'(pair_eye[k][14:8]);  endfunction
  function automatic int eye_chosen(input int k);  return int'(pair_eye[k][22:16]); endfunction
  function automatic bit eye_passed(input int k);  return pair_eye[k][23];          endfunction
  function automatic int eye_failures(input int k); return int'(pair_eye[k][31:24]); endfunction

  // --------------------------------------------------------------------------------
  // Sender
  longint     frame_queue [$];
  longint     sent [$];
  bit         bit_queue [4][$];
  logic       sender_rd [4] = '{default: 1'b0};
  logic       last_bit [4] = '{default: 1'b0};
  bit         pause_line [$];
  bit         in_frame = 1'b0;
  int         frame_slot = 0, idle_count = 0;
  longint     slot_number = 0;
  longint     error_slots [$];
  logic [8:0] frame_slots [69][4];
  longint     next_spectrum = 64'h0000_0AB0_0000_1000;
  bit         corrupt_next = 1'b0;

  function automatic void queue_frames(input int count);
    repeat (count) begin
      frame_queue.push_back(next_spectrum);
      next_spectrum++;
    end
  endfunction

  function automatic void send_symbol(input int p, input logic [8:0] value, input bit broken);
    logic [10:0] encoded;
    if (broken) encoded = {sender_rd[p], 10'h3FF};
    else        encoded = encode(value[7:0], value[8], sender_rd[p]);
    sender_rd[p] = encoded[10];
    for (int i = 0; i < 10; i++) bit_queue[p].push_back(encoded[i]);
  endfunction

  function automatic void next_slot();
    logic [8:0] idle = {1'b1, 8'hBC};
    bit         paused, broken;

    pause_line.push_back(pause_pin);
    paused = pause_line[0];
    if (pause_line.size() > PAUSE_LATENCY_SLOTS) void'(pause_line.pop_front());

    if (!in_frame && idle_count >= 2 && frame_queue.size() != 0 && !paused) begin
      sent.push_back(frame_queue.pop_front());
      build_frame(sent[$], LINK, corrupt_next ? FAULT_CRC : FAULT_NONE, frame_slots);
      corrupt_next = 1'b0;
      in_frame   = 1'b1;
      frame_slot = 0;
    end

    broken = error_slots.size() != 0 && error_slots[0] == slot_number;
    if (broken) void'(error_slots.pop_front());

    if (in_frame) begin
      for (int p = 0; p < 4; p++) send_symbol(p, frame_slots[frame_slot][p], 1'b0);
      frame_slot++;
      if (frame_slot == 69) begin
        in_frame   = 1'b0;
        idle_count = 0;
      end
    end else begin
      for (int p = 0; p < 4; p++) send_symbol(p, idle, broken && p == 0);
      idle_count++;
    end
    slot_number++;
  endfunction

  function automatic real uniform(input real peak);
    return (real'($urandom) / 4294967296.0 * 2.0 - 1.0) * peak;
  endfunction

  // Each data edge is scheduled on its own, so edges that are closer together than the
  // delay are all kept
  task automatic drive_pin(input int p, input logic value, input real delay);
    fork
      begin
        #(delay) data_pins[p] = value;
      end
    join_none
  endtask

  task automatic drive_clock(input logic value);
    fork
      begin
        #(BOARD_DELAY) clk_pin = value;
      end
    join_none
  endtask

  // Serializer: the clock edge sits in the middle of every bit
  int bit_phase = 0;

  initial begin
    if (!$value$plusargs("ppm=%d", ppm)) ppm = 100;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    full = $test$plusargs("full");
    if (!$value$plusargs("group=%s", group)) group = "train";
    setup_time = 0.32;
    hold_time  = 0.32;
    begin
      int picoseconds;
      if ($value$plusargs("iddr_setup_ps=%d", picoseconds)) setup_time = real'(picoseconds) / 1000.0;
      if ($value$plusargs("iddr_hold_ps=%d", picoseconds)) hold_time = real'(picoseconds) / 1000.0;
    end
    void'($urandom(seed));
    ui = 1000.0 / 480.0 / (1.0 + real'(ppm) * 1.0e-6);
    for (int p = 0; p < 4; p++) repeat (SKEW_BITS[p]) bit_queue[p].push_back(1'b0);
    forever begin
      #(ui / 2.0);
      fwd_clk = ~fwd_clk;
      drive_clock(fwd_clk);
      #(ui / 2.0);
      if (bit_phase == 0) next_slot();
      bit_phase = (bit_phase + 1) % 10;
      for (int p = 0; p < 4; p++) begin
        logic value;
        value = bit_queue[p].pop_front();
        if (pair_static[p]) value = 1'b0;
        if (value != last_bit[p]) begin
          last_bit[p] = value;
          drive_pin(p, value, BOARD_DELAY + pair_skew[p] + uniform(pair_jitter[p]));
        end
      end
    end
  end

  // --------------------------------------------------------------------------------
  // Consumer: takes every frame and checks its payload, unless it is stalled
  longint received [$];
  int     payload_errors = 0, expected_index = 0;
  bit     streaming = 1'b0, cooldown = 1'b0, consume = 1'b1;
  longint streamed;

  always @(posedge core_clk) begin
    item_take <= 1'b0;
    item_drop <= 1'b0;

    if (slot_valid) begin
      logic [31:0] expected;
      for (int k = 0; k < 4; k++) expected[8*k +: 8] = payload_byte(streamed, 4 * int'(slot_index) + k);
      if (!streaming || int'(slot_index) != expected_index || slot_data != expected) payload_errors++;
      expected_index++;
      if (expected_index == 64) streaming = 1'b0;
    end

    if (cooldown) begin
      cooldown = 1'b0;
    end else if (item_valid && !streaming && rst_n && consume) begin
      if (item_is_down) begin
        item_drop <= 1'b1;
      end else begin
        received.push_back(longint'(item_spectrum));
        item_take      <= 1'b1;
        streaming      = 1'b1;
        streamed       = longint'(item_spectrum);
        expected_index = 0;
      end
      cooldown = 1'b1;
    end
  end

  // --------------------------------------------------------------------------------
  // Idle check on the captured bits: each pair must show K28.5 in alternating disparity
  // once it has found a comma. It sees the pins through the delay lines and the gearing
  // only, so it judges a pair whatever the receiver behind it does.
  localparam logic [9:0] COMMA_MINUS = 10'b0101111100;
  localparam logic [9:0] COMMA_PLUS  = 10'b1010000011;

  bit         idle_check = 1'b0;
  logic [9:0] idle_history [4];
  bit         idle_locked [4];
  int         idle_phase [4], idle_symbols [4], idle_errors [4];
  logic [9:0] idle_expected [4];

  always @(posedge link_clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!idle_check) begin
        idle_locked[p]  = 1'b0;
        idle_phase[p]   = 0;
        idle_symbols[p] = 0;
        idle_errors[p]  = 0;
      end else begin
        for (int i = 0; i < 4; i++) begin
          idle_history[p] = {link_bits[4*p + i], idle_history[p][9:1]};
          if (!idle_locked[p]) begin
            if (idle_phase[p] < 10) begin
              idle_phase[p]++;
            end else if (idle_history[p] == COMMA_MINUS || idle_history[p] == COMMA_PLUS) begin
              idle_locked[p]   = 1'b1;
              idle_phase[p]    = 0;
              idle_expected[p] = idle_history[p] == COMMA_MINUS ? COMMA_PLUS : COMMA_MINUS;
            end
          end else if (++idle_phase[p] == 10) begin
            idle_phase[p] = 0;
            idle_symbols[p]++;
            if (idle_history[p] != idle_expected[p]) idle_errors[p]++;
            idle_expected[p] = idle_expected[p] == COMMA_MINUS ? COMMA_PLUS : COMMA_MINUS;
          end
        end
      end
    end
  end

  // Checks the idle stream of every pair for the given number of symbols and returns
  // which pairs were clean
  task automatic idle_verdict(input int symbols, output bit clean [4]);
    realtime start = $realtime;
    idle_check = 1'b1;
    while ($realtime - start < real'(symbols + 20) * 10.0 * ui) @(posedge core_clk);
    idle_check = 1'b0;
    for (int p = 0; p < 4; p++) clean[p] = idle_locked[p] && idle_errors[p] == 0 && idle_symbols[p] >= symbols;
  endtask

  // --------------------------------------------------------------------------------
  // Expected eyes

  // Where the pair's data edges fall after the capture edge, in ns within one bit
  function automatic real edge_phase(input real skew, input real tap);
    real x = skew + tap * TAP - ui / 2.0;
    return x - ui * $floor(x / ui);
  endfunction

  // A position passes when no edge, moved by up to the jitter, falls in the window
  function automatic bit position_clear(input real skew, input int tap, input real jitter);
    real x = edge_phase(skew, real'(tap));
    return x >= hold_time + jitter && x <= ui - setup_time - jitter;
  endfunction

  function automatic bit position_closed(input real skew, input int tap, input real jitter);
    real x = edge_phase(skew, real'(tap));
    return x < hold_time - jitter || x > ui - setup_time + jitter;
  endfunction

  // Runs of passing delay on the continuous tap scale, clipped to the sweep
  typedef struct {
    real left;
    real right;
  } run_t;

  function automatic void nominal_runs(input real skew, input int step, output run_t runs [$]);
    real c = skew - ui / 2.0;
    real last = real'(((TAPS - 1) / step) * step);
    runs = {};
    for (int k = -1; k < 4; k++) begin
      run_t r;
      r.left  = (hold_time - c + real'(k) * ui) / TAP;
      r.right = (ui - setup_time - c + real'(k) * ui) / TAP;
      if (r.right < 0.0 || r.left > last) continue;
      if (r.left < 0.0) r.left = 0.0;
      if (r.right > last) r.right = last;
      runs.push_back(r);
    end
  endfunction

  // Measured results of one training, kept for the edge comparison
  typedef struct {
    string label;
    real   skew;
    real   jitter;
    int    step;
    int    left, right, chosen;
    bit    passed;
  } measured_t;

  measured_t measured [$];

  function automatic void record_training(input string label, input int step);
    for (int k = 0; k < 4; k++) begin
      measured_t m;
      m.label  = $sformatf("%s pair %0d", label, k);
      m.skew   = pair_skew[k];
      m.jitter = pair_jitter[k];
      m.step   = step;
      m.left   = eye_left(k);
      m.right  = eye_right(k);
      m.chosen = eye_chosen(k);
      m.passed = eye_passed(k);
      measured.push_back(m);
    end
  endfunction

  // The measured run must match one nominal run that is within the jitter and one step of
  // the widest. With the tap count rounded down for the chosen tap, the bounds are
  //   left   in [a - j, a + j + STEP)
  //   right  in (b - j - STEP, b + j]
  //   chosen in (m - j - STEP/2 - 1, m + j + STEP/2)
  // for a nominal run [a, b] with middle m and j the jitter in taps.
  localparam real BOUNDARY = 0.2;   // taps, for the model's own rounding at the window edge

  function automatic string judge_training(input measured_t m);
    run_t  runs [$];
    real   j = m.jitter / TAP + BOUNDARY;
    real   step = real'(m.step);
    real   widest = 0.0;
    string verdict = "";

    nominal_runs(m.skew, m.step, runs);
    foreach (runs[i]) if (runs[i].right - runs[i].left > widest) widest = runs[i].right - runs[i].left;
    if (!m.passed) return "no passing run reported";
    foreach (runs[i]) begin
      real a = runs[i].left, b = runs[i].right, middle = (a + b) / 2.0;
      if (runs[i].right - runs[i].left < widest - 2.0 * (j + step)) continue;
      if (real'(m.left) >= a - j && real'(m.left) < a + j + step
          && real'(m.right) > b - j - step && real'(m.right) <= b + j
          && real'(m.chosen) > middle - j - step / 2.0 - 1.0 && real'(m.chosen) < middle + j + step / 2.0)
        return "";
      verdict = {verdict, $sformatf(" [%0.1f, %0.1f] middle %0.1f", a, b, middle)};
    end
    return $sformatf("left %0d right %0d chosen %0d, expected within %0.1f taps of%s", m.left,
                     m.right, m.chosen, j + step, verdict);
  endfunction

  // --------------------------------------------------------------------------------
  // Helpers
  task automatic cycles(input int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic wait_us(input real us);
    #(us * 1000.0);
  endtask

  realtime training_start, training_end;
  real     results_lag;
  real     reset_lengths [$];

  task automatic wait_training_start(input real limit_us);
    realtime start = $realtime;
    while (!training && $realtime - start < limit_us * 1000.0) @(posedge core_clk);
    training_start = $realtime;
  endtask

  // Pause must stay high all through a training. The training bit crosses into the core
  // clock, so an opening within 0.5 us of its fall is left to that crossing.
  task automatic wait_training_end(input real limit_us, output real length_us);
    realtime opened = 0;
    while (training && $realtime - training_start < limit_us * 1000.0) begin
      if (pause_pin !== 1'b1) opened = $realtime;
      @(posedge core_clk);
    end
    training_end = $realtime;
    length_us = (training_end - training_start) / 1000.0;
    if (opened != 0 && training_end - opened > 500.0)
      fail($sformatf("pause low %0.1f us into a training", (opened - training_start) / 1000.0));
  endtask

  // Waits for a training to start and end, and returns its length in us (0 when none)
  task automatic wait_training(input real start_limit_us, input real length_limit_us,
                               output real length_us);
    length_us = 0.0;
    wait_training_start(start_limit_us);
    if (training) wait_training_end(length_limit_us, length_us);
  endtask

  // Results cross after the training bit falls, so they are read once the count moves
  task automatic wait_results(input int previous);
    realtime start = $realtime;
    while (int'(trainings) == previous && $realtime - start < 10_000.0) @(posedge core_clk);
    check(int'(trainings) != previous, "training count did not move within 10 us of the training");
  endtask

  task automatic wait_link_open(input real timeout_us);
    realtime start = $realtime;
    while (!(up && aligned && !pause_pin) && $realtime - start < timeout_us * 1000.0)
      @(posedge core_clk);
  endtask

  task automatic wait_sender(input real timeout_us);
    realtime start = $realtime;
    while ((in_frame || frame_queue.size() != 0) && $realtime - start < timeout_us * 1000.0)
      @(posedge core_clk);
  endtask

  task automatic link_reset_pulse();
    @(posedge core_clk);
    host_reset <= 1'b1;
    cycles(60);
    host_reset <= 1'b0;
  endtask

  task automatic retrain_pulse();
    @(posedge core_clk);
    train_retrain <= 1'b1;
    @(posedge core_clk);
    train_retrain <= 1'b0;
  endtask

  typedef struct {
    int good, bad, errors, downs, trainings, failures;
  } counts_t;

  task automatic snapshot(output counts_t c);
    cycles(40);
    c.good      = int'(frames_good);
    c.bad       = int'(frames_bad);
    c.errors    = int'(code_errors);
    c.downs     = int'(downs);
    c.trainings = int'(trainings);
    c.failures  = int'(trainings_failed);
  endtask

  // Sends frames and requires every one back whole, with no code error and no down
  task automatic expect_clean_frames(input int count);
    counts_t earlier, later;
    int      first = received.size();
    snapshot(earlier);
    queue_frames(count);
    wait_sender(100.0);
    cycles(400);
    snapshot(later);
    check(received.size() - first == count,
          $sformatf("%0d of %0d frames received", received.size() - first, count));
    for (int i = first; i < received.size(); i++)
      if (received[i] != sent[sent.size() - count + i - first]) begin
        fail($sformatf("frame %0d is spectrum %0h", i - first, received[i]));
        break;
      end
    check(later.good - earlier.good == count, $sformatf("frames_good +%0d", later.good - earlier.good));
    check(later.bad == earlier.bad, $sformatf("frames_bad +%0d", later.bad - earlier.bad));
    check(later.errors == earlier.errors, $sformatf("code_errors +%0d", later.errors - earlier.errors));
    check(later.downs == earlier.downs, $sformatf("downs +%0d", later.downs - earlier.downs));
    check(payload_errors == 0, $sformatf("%0d payload slot errors", payload_errors));
  endtask

  // Sends frames where the link is expected to fail, and requires that it does not carry
  // them cleanly, then forgets whatever the sender still holds
  task automatic expect_broken_link(input int count, input real wait_limit_us);
    counts_t earlier, later;
    int      first = received.size();
    snapshot(earlier);
    queue_frames(count);
    wait_us(wait_limit_us);
    while (in_frame) @(posedge core_clk);
    frame_queue.delete();
    cycles(400);
    snapshot(later);
    check(received.size() - first < count || later.errors != earlier.errors
          || later.bad != earlier.bad || later.downs != earlier.downs,
          "link carried every frame cleanly outside its window");
  endtask

  // Trains and requires a passing result, clean idles on every pair and clean frames
  task automatic train_and_check(input string label, input int step);
    real     length;
    counts_t earlier, later;
    bit      clean [4];
    snapshot(earlier);
    wait_training(200.0, 1000.0, length);
    check(length > 0.0, "no training started");
    if (step == STEP_RESET) reset_lengths.push_back(length);
    wait_results(earlier.trainings);
    results_lag = ($realtime - training_end) / 1000.0;
    wait_link_open(150.0);
    check(up && aligned && !pause_pin, "link did not open after training");
    snapshot(later);
    check(later.trainings == earlier.trainings + 1,
          $sformatf("trainings +%0d", later.trainings - earlier.trainings));
    check(later.failures == earlier.failures,
          $sformatf("failed trainings +%0d", later.failures - earlier.failures));
    check(later.downs == earlier.downs, "down during a passing training");
    $display("  %s: training %0.1f us, results %0.2f us later, eyes %0d-%0d-%0d %0d-%0d-%0d %0d-%0d-%0d %0d-%0d-%0d",
             label, length, results_lag, eye_left(0), eye_chosen(0), eye_right(0), eye_left(1), eye_chosen(1),
             eye_right(1), eye_left(2), eye_chosen(2), eye_right(2), eye_left(3), eye_chosen(3),
             eye_right(3));
    record_training(label, step);
    idle_verdict(256, clean);
    for (int p = 0; p < 4; p++)
      check(clean[p], $sformatf("pair %0d idles not clean after training (%0d errors in %0d symbols)",
                                p, idle_errors[p], idle_symbols[p]));
    expect_clean_frames(12);
  endtask

  // --------------------------------------------------------------------------------
  // Cases

  task automatic case_startup();
    begin_case("startup_training");
    core_stop  = 1'b1;
    tb_rst_n   = 1'b0;
    #500;
    check(pause_pin === 1'b1, "pause not preset in reset");
    @(posedge core_clk);
    tb_rst_n  <= 1'b1;
    core_stop <= 1'b0;
    train_and_check("startup", STEP_RESET);
    end_case();
  endtask

  // Skews across the delay range in quarter bits, rotated over the pairs so that every pair
  // meets every skew. The grid is placed so that the fixed delay's window edges fall
  // between grid points.
  task automatic case_skew_sweep();
    real grid [$];
    real fixed_center = ui / 2.0 + (hold_time - setup_time) / 2.0 - real'(INITIAL_TAP) * TAP;
    real spacing = full ? ui / 16.0 : ui / 4.0;
    real first = fixed_center - spacing * $floor(fixed_center / spacing);

    begin_case("skew_sweep");
    for (real s = first; s <= real'(TAPS) * TAP; s += spacing) grid.push_back(s);
    for (int r = 0; r < grid.size(); r++) begin
      bit fixed_ok [4], fixed_bad [4], clean [4], all_ok = 1'b1;
      real length;

      host_reset <= 1'b1;
      cycles(20);
      for (int p = 0; p < 4; p++) begin
        pair_skew[p]   = grid[(r + p) % grid.size()];
        pair_jitter[p] = JITTER;
        fixed_ok[p]    = position_clear(pair_skew[p], INITIAL_TAP, JITTER + BOUNDARY * TAP);
        fixed_bad[p]   = position_closed(pair_skew[p], INITIAL_TAP, JITTER + BOUNDARY * TAP);
        all_ok &= fixed_ok[p];
        check(fixed_ok[p] || fixed_bad[p], $sformatf("skew %0.3f ns at the fixed delay's window edge",
                                                     pair_skew[p]));
      end
      cycles(40);
      host_reset <= 1'b0;
      train_and_check($sformatf("skews %0.3f %0.3f %0.3f %0.3f", pair_skew[0], pair_skew[1],
                                pair_skew[2], pair_skew[3]), STEP_RESET);

      // Same skews at the fixed delay
      train_enable <= 1'b0;
      link_reset_pulse();
      wait_training(80.0, 10.0, length);
      check(length == 0.0, "training ran with the enable cleared");
      wait_link_open(200.0);
      idle_verdict(256, clean);
      for (int p = 0; p < 4; p++) begin
        if (fixed_ok[p])
          check(clean[p], $sformatf("fixed delay: pair %0d at %0.3f ns has %0d idle errors", p,
                                    pair_skew[p], idle_errors[p]));
        else if (fixed_bad[p])
          check(!clean[p], $sformatf("fixed delay: pair %0d at %0.3f ns clean outside its window",
                                     p, pair_skew[p]));
      end
      if (all_ok) expect_clean_frames(8);
      else        expect_broken_link(4, 60.0);
      train_enable <= 1'b1;
    end
    $display("  %0d skew sets from %0.3f ns in steps of %0.3f ns", grid.size(), first, spacing);
    end_case();
  endtask

  // Finds a skew whose sweep at the given step shows exactly two runs of which the lower is
  // wider (want 0), the upper is wider (want 1) or both are equal (want 2), with every
  // position clear of the window edges by the margin. An exact tie at a step of 2 leaves
  // only about a fifth of a tap of play, so the tie is searched with half the usual margin.
  function automatic real two_eye_skew(input int want, input int step, input real margin);
    for (int i = 0; i < 2000; i++) begin
      real skew = ui * real'(i) / 2000.0;
      int  runs [$], widths [$], run = 0;
      bit  robust = 1'b1, last_pass = 1'b0;
      for (int p = 0; p < TAPS; p += step) begin
        bit pass = position_clear(skew, p, margin * TAP);
        if (!pass && !position_closed(skew, p, margin * TAP)) robust = 1'b0;
        if (pass && !last_pass) widths.push_back(0);
        if (pass) widths[widths.size() - 1] += step;
        last_pass = pass;
      end
      if (!robust || widths.size() != 2 || widths[0] < MIN_EYE_RESET || widths[1] < MIN_EYE_RESET)
        continue;
      if (want == 0 && widths[0] > widths[1] + 4 * step) return skew;
      if (want == 1 && widths[1] > widths[0] + 4 * step) return skew;
      if (want == 2 && widths[0] == widths[1]) return skew;
    end
    return -1.0;
  endfunction

  // A skew from the given one on, in 1 ps steps, whose positions at the step are all clear
  // of the window edges, with the width of its widest run
  function automatic real robust_skew(input int step, input real from, output int width);
    for (int i = 0; i < 2000; i++) begin
      real skew = from + real'(i) * 0.001;
      bit  robust = 1'b1;
      int  run = 0;
      width = 0;
      for (int p = 0; p < TAPS; p += step) begin
        bit pass = position_clear(skew, p, BOUNDARY * TAP);
        if (!pass && !position_closed(skew, p, BOUNDARY * TAP)) robust = 1'b0;
        run = pass ? run + step : 0;
        if (run > width) width = run;
      end
      if (robust) return skew;
    end
    width = 0;
    return from;
  endfunction

  task automatic case_two_eyes();
    real skews [4];
    begin_case("two_eyes");
    skews[0] = two_eye_skew(0, STEP_RESET, BOUNDARY);
    skews[1] = two_eye_skew(1, STEP_RESET, BOUNDARY);
    skews[2] = two_eye_skew(2, STEP_RESET, BOUNDARY / 2.0);
    skews[3] = skews[2] + ui;
    for (int p = 0; p < 4; p++) check(skews[p] >= 0.0, $sformatf("no two-eye skew for pair %0d", p));
    host_reset <= 1'b1;
    cycles(20);
    for (int p = 0; p < 4; p++) begin
      pair_skew[p]   = skews[p];
      pair_jitter[p] = 0.0;
    end
    cycles(40);
    host_reset <= 1'b0;
    train_and_check("two eyes", STEP_RESET);

    // Pair 0 wider low, pair 1 wider high, pairs 2 and 3 tied and resolved low
    begin
      run_t runs [$];
      for (int p = 0; p < 4; p++) begin
        real a, b;
        nominal_runs(pair_skew[p], STEP_RESET, runs);
        check(runs.size() == 2, $sformatf("pair %0d: %0d nominal runs", p, runs.size()));
        if (runs.size() != 2) continue;
        a = p == 1 ? runs[1].left : runs[0].left;
        b = p == 1 ? runs[1].right : runs[0].right;
        check(real'(eye_left(p)) > a - 1.0 - BOUNDARY && real'(eye_left(p)) < a + STEP_RESET + BOUNDARY
              && real'(eye_right(p)) > b - STEP_RESET - BOUNDARY && real'(eye_right(p)) < b + BOUNDARY,
              $sformatf("pair %0d took run %0d-%0d, expected [%0.1f, %0.1f]", p, eye_left(p),
                        eye_right(p), a, b));
        check(eye_chosen(p) == (eye_left(p) + eye_right(p)) / 2,
              $sformatf("pair %0d chose %0d in run %0d-%0d", p, eye_chosen(p), eye_left(p), eye_right(p)));
      end
    end
    end_case();
  endtask

  // Pair 2 jittered so that its eye is narrower than MIN_EYE: every training fails, the
  // link stays closed and the failures are counted until the jitter goes
  task automatic case_closed_eye();
    counts_t earlier, later;
    real     length;
    int      first = received.size(), trained = 0, failures_before [4];
    bit      opened = 1'b0;
    realtime start;

    begin_case("closed_eye");
    for (int k = 0; k < 4; k++) failures_before[k] = eye_failures(k);
    host_reset <= 1'b1;
    cycles(20);
    for (int p = 0; p < 4; p++) begin
      pair_skew[p]   = 0.3 + 0.4 * real'(p);
      pair_jitter[p] = JITTER;
    end
    pair_jitter[2] = 0.62;
    cycles(40);
    snapshot(earlier);
    host_reset <= 1'b0;
    queue_frames(4);

    start = $realtime;
    while ($realtime - start < 800_000.0) begin
      @(posedge core_clk);
      if (!pause_pin) opened = 1'b1;
      if (training && !trained[0]) trained++;
      if (!training && trained[0]) trained++;
    end
    snapshot(later);
    $display("  %0d trainings started, %0d failed, %0d downs, cause %0d, pair 2 failures %0d",
             (trained + 1) / 2, later.failures - earlier.failures, later.downs - earlier.downs,
             down_cause, eye_failures(2));
    check(!opened, "pause released with a closed eye");
    check(received.size() == first, "frames received with a closed eye");
    check(later.failures - earlier.failures >= 2,
          $sformatf("%0d failed trainings in 800 us", later.failures - earlier.failures));
    check(later.trainings - earlier.trainings == later.failures - earlier.failures,
          "a training passed with a closed eye");
    check(later.downs - earlier.downs >= later.failures - earlier.failures,
          $sformatf("%0d downs for %0d failures", later.downs - earlier.downs,
                    later.failures - earlier.failures));
    check(down_cause == 3'd5, $sformatf("down cause %0d, expected 5", down_cause));
    check(!eye_passed(2), "pair 2 reported passing");
    check(eye_failures(2) >= 2, $sformatf("pair 2 failures %0d", eye_failures(2)));
    for (int p = 0; p < 4; p++) begin
      if (p == 2) continue;
      check(eye_passed(p), $sformatf("pair %0d failed with its eye open", p));
      check(eye_failures(p) == failures_before[p], $sformatf("pair %0d failure count moved", p));
    end

    // The jitter goes as a failed training ends, so that the next training sees a clean pair
    // from its start and the link opens after it
    while (!training) @(posedge core_clk);
    while (training) @(posedge core_clk);
    pair_jitter[2] = JITTER;
    snapshot(earlier);
    start = $realtime;
    while (!(up && aligned && !pause_pin) && $realtime - start < 300_000.0) @(posedge core_clk);
    check(up && aligned && !pause_pin, "link not back after the first training without the jitter");
    $display("  link open %0.1f us after the jitter went", ($realtime - start) / 1000.0);

    // The failed training's count can still be crossing, so wait for a passing one
    start = $realtime;
    while (int'(trainings) - int'(trainings_failed) == earlier.trainings - earlier.failures
           && $realtime - start < 10_000.0)
      @(posedge core_clk);
    check(int'(trainings) - int'(trainings_failed) == earlier.trainings - earlier.failures + 1,
          "no passing training counted");
    wait_sender(50.0);
    cycles(400);
    check(received.size() - first == 4, $sformatf("%0d of 4 held frames received", received.size() - first));
    record_training("after closed eye", STEP_RESET);
    end_case();
  endtask

  task automatic case_eye_edges();
    int judged = 0;
    begin_case("eye_edges");
    foreach (measured[i]) begin
      string verdict = judge_training(measured[i]);
      judged++;
      if (verdict != "") fail({measured[i].label, ": ", verdict});
    end
    check(judged >= 32, $sformatf("only %0d pair trainings judged", judged));
    $display("  %0d pair trainings judged", judged);
    end_case();
  endtask

  // One code error in each of two consecutive 4096-slot windows takes the link down, a
  // single error and errors in windows that are never adjacent do not. Errors 4096 slots
  // apart always fall in consecutive windows and errors 10240 slots apart never do,
  // wherever the windows start.
  localparam int WINDOW_SLOTS = 4096;

  realtime down_times [$];

  always @(negedge up) down_times.push_back($realtime);

  // A frame every 40 us keeps the watchdog fed through the long error windows. Frames
  // keep clear of the error slots, so every error still lands on an idle.
  bit trickle = 1'b0;

  always begin
    #40us;
    if (trickle && up && !pause_pin && !in_frame && frame_queue.size() == 0) begin
      bit clear = 1'b1;
      foreach (error_slots[i])
        if (error_slots[i] >= slot_number && error_slots[i] < slot_number + 200) clear = 1'b0;
      if (clear) queue_frames(1);
    end
  end

  task automatic wait_slot(input longint slot);
    while (slot_number <= slot) @(posedge core_clk);
  endtask

  task automatic case_low_rate();
    counts_t earlier, later;
    longint  base;
    realtime adjacent_time;
    int      first_down;
    real     window_us;

    begin_case("low_rate_errors");
    window_us = real'(WINDOW_SLOTS) * 10.0 * ui / 1000.0;
    expect_clean_frames(2);
    trickle = 1'b1;
    snapshot(earlier);
    first_down = down_times.size();
    base = slot_number + 200;
    error_slots = '{base, base + 10240, base + 20480, base + 20480 + WINDOW_SLOTS};

    // Single error, then one two and a half windows later
    wait_slot(base + 20480 - 100);
    snapshot(later);
    check(down_times.size() == first_down, "down on errors in windows that were never adjacent");
    check(later.errors - earlier.errors == 2,
          $sformatf("code_errors +%0d after two single errors", later.errors - earlier.errors));

    // A third error and one exactly a window later
    wait_slot(base + 20480 + WINDOW_SLOTS);
    adjacent_time = $realtime;
    while (down_times.size() == first_down && $realtime - adjacent_time < 2.0 * window_us * 1000.0)
      @(posedge core_clk);
    check(down_times.size() == first_down + 1, "no down within two windows of the adjacent error");
    if (down_times.size() > first_down) begin
      realtime delay = down_times[first_down] - adjacent_time;
      $display("  down %0.1f us after the adjacent error, %0.1f us after the one before (window %0.1f us)",
               delay / 1000.0, (delay / 1000.0) + window_us, window_us);
      check(delay > 0.0, "down before the adjacent error arrived");
      check(delay <= (window_us + 2.0) * 1000.0, "down later than the end of the error's window");
    end
    cycles(100);
    snapshot(later);
    check(later.errors - earlier.errors == 4, $sformatf("code_errors +%0d, expected +4",
                                                        later.errors - earlier.errors));
    check(down_cause == 3'd3, $sformatf("down cause %0d, expected 3", down_cause));
    trickle = 1'b0;
    train_and_check("after low-rate down", STEP_RESET);
    end_case();
  endtask

  // Training settings, the enable, a retrain command and a reset in mid-training
  task automatic case_settings();
    real       length, length_next;
    counts_t   earlier, later;
    logic [31:0] eyes_before [4];
    bit        loadn_held = 1'b1, moved = 1'b0;
    realtime   start;

    begin_case("train_settings");

    // Settings written during a training are used by the next one
    retrain_pulse();
    cycles(100);
    check(down_cause == 3'd7, $sformatf("down cause %0d after a retrain command", down_cause));
    wait_training(200.0, 20.0, length);
    train_step   <= 5'd4;
    train_window <= 8'd64;
    wait_training(0.0, 1000.0, length);
    length += 20.0;
    wait_link_open(50.0);
    link_reset_pulse();
    cycles(100);
    check(down_cause == 3'd6, $sformatf("down cause %0d after a host reset", down_cause));
    snapshot(earlier);
    wait_training(200.0, 1000.0, length_next);
    wait_results(earlier.trainings);
    $display("  training at step 2 with a write of step 4 in it: %0.1f us, the next one %0.1f us",
             length, length_next);
    check(length > 220.0, "the training in progress took the new step");
    check(length_next > 60.0 && length_next < 90.0, "the next training did not take the new step");
    for (int k = 0; k < 4; k++)
      check(eye_left(k) % 4 == 0 && eye_right(k) % 4 == 0,
            $sformatf("pair %0d edges %0d and %0d not on the step of 4", k, eye_left(k), eye_right(k)));
    train_step   <= 5'(STEP_RESET);
    train_window <= 8'(WINDOW_RESET);
    wait_link_open(50.0);

    // A link reset in mid-training ends it and keeps the last results
    link_reset_pulse();
    wait_training(200.0, 100.0, length);
    snapshot(earlier);
    for (int k = 0; k < 4; k++) eyes_before[k] = pair_eye[k];
    host_reset <= 1'b1;
    start = $realtime;
    while (training && $realtime - start < 2000.0) @(posedge core_clk);
    check(!training, "training not ended within 2 us of the link reset");
    cycles(20);
    check(delay_load_n === 4'h0, $sformatf("delays not loaded in reset (LOADN %b)", delay_load_n));
    cycles(200);
    host_reset <= 1'b0;
    snapshot(later);
    check(later.trainings == earlier.trainings && later.failures == earlier.failures,
          "a cut training was counted");
    for (int k = 0; k < 4; k++)
      check(pair_eye[k] == eyes_before[k], $sformatf("pair %0d result changed by a cut training", k));
    train_and_check("after a cut training", STEP_RESET);

    // A retrain command for a link held in reset is ignored
    snapshot(earlier);
    host_reset <= 1'b1;
    cycles(20);
    retrain_pulse();
    cycles(100);
    host_reset <= 1'b0;
    wait_training(200.0, 1000.0, length);
    wait_link_open(50.0);
    snapshot(later);
    check(later.downs - earlier.downs == 1, $sformatf("downs +%0d for one reset and an ignored retrain",
                                                     later.downs - earlier.downs));
    check(down_cause == 3'd6, $sformatf("down cause %0d, expected 6", down_cause));

    // Clearing the enable changes nothing until the next realignment, which then keeps
    // every delay at its initial value with no training
    snapshot(earlier);
    for (int k = 0; k < 4; k++) eyes_before[k] = pair_eye[k];
    train_enable <= 1'b0;
    start = $realtime;
    begin
      logic [7:0] controls = {delay_load_n, delay_move};
      while ($realtime - start < 20_000.0) begin
        @(posedge link_clk);
        if ({delay_load_n, delay_move} !== controls) moved = 1'b1;
      end
    end
    snapshot(later);
    check(!moved, "delays changed when the enable was cleared on a running link");
    check(later.downs == earlier.downs, "down when the enable was cleared");

    host_reset <= 1'b1;
    cycles(20);
    for (int p = 0; p < 4; p++) pair_skew[p] = 0.05 * real'(p);
    cycles(40);
    host_reset <= 1'b0;
    start = $realtime;
    begin
      logic [3:0] last_move = delay_move;
      while (!(up && aligned && !pause_pin) && $realtime - start < 200_000.0) begin
        @(posedge link_clk);
        if (link_rst_n && delay_load_n !== 4'h0) loadn_held = 1'b0;
        if (|(last_move & ~delay_move & delay_load_n)) moved = 1'b1;
        if (training) moved = 1'b1;
        last_move = delay_move;
      end
    end
    check(up && aligned && !pause_pin, "link not open at the fixed delay");
    $display("  open at the fixed delay %0.1f us after the reset", ($realtime - start) / 1000.0);
    check(!moved, "a delay moved or training ran with the enable cleared");
    check(loadn_held, "LOADN not held with the enable cleared");
    expect_clean_frames(8);
    snapshot(later);
    check(later.trainings == earlier.trainings, "a skipped training was counted");
    for (int k = 0; k < 4; k++)
      check(pair_eye[k] == eyes_before[k], $sformatf("pair %0d result changed without training", k));

    train_enable <= 1'b1;
    link_reset_pulse();
    train_and_check("enable set again", STEP_RESET);

    // The widest settings and the MIN_EYE boundary: a run exactly MIN_EYE wide passes and
    // one tap more fails the pair
    begin
      int widths [4], narrowest = TAPS;
      host_reset <= 1'b1;
      cycles(20);
      for (int p = 0; p < 4; p++) begin
        pair_skew[p]   = robust_skew(16, 0.3 + 0.45 * real'(p), widths[p]);
        pair_jitter[p] = 0.0;
        if (widths[p] < narrowest) narrowest = widths[p];
      end
      train_step    <= 5'd16;
      train_window  <= 8'd16;
      train_min_eye <= 7'(narrowest);
      cycles(40);
      host_reset <= 1'b0;
      train_and_check($sformatf("step 16, window 16, MIN_EYE %0d", narrowest), 16);
      for (int k = 0; k < 4; k++) begin
        check(eye_left(k) % 16 == 0 && eye_right(k) % 16 == 0,
              $sformatf("pair %0d edges %0d and %0d not on the step of 16", k, eye_left(k), eye_right(k)));
        check(eye_right(k) - eye_left(k) + 16 == widths[k],
              $sformatf("pair %0d run %0d-%0d, expected %0d taps wide", k, eye_left(k), eye_right(k),
                        widths[k]));
      end

      snapshot(earlier);
      train_min_eye <= 7'(narrowest + 1);
      retrain_pulse();
      wait_training(200.0, 100.0, length);
      wait_results(earlier.trainings);
      snapshot(later);
      check(later.failures - earlier.failures == 1,
            $sformatf("failed trainings +%0d with MIN_EYE %0d", later.failures - earlier.failures,
                      narrowest + 1));
      for (int k = 0; k < 4; k++)
        check(eye_passed(k) == (widths[k] > narrowest),
              $sformatf("pair %0d with a %0d-tap run %s at MIN_EYE %0d", k, widths[k],
                        eye_passed(k) ? "passed" : "failed", narrowest + 1));
      train_step    <= 5'(STEP_RESET);
      train_window  <= 8'(WINDOW_RESET);
      train_min_eye <= 7'(MIN_EYE_RESET);
      while (training) @(posedge core_clk);
      train_and_check("settings back at reset", STEP_RESET);
    end

    // A core reset clears the results and counts that a link reset keeps
    core_stop <= 1'b1;
    cycles(4);
    tb_rst_n <= 1'b0;
    cycles(20);
    tb_rst_n  <= 1'b1;
    core_stop <= 1'b0;
    cycles(40);
    check(trainings == 0 && trainings_failed == 0,
          $sformatf("core reset left %0d trainings and %0d failures", trainings, trainings_failed));
    for (int k = 0; k < 4; k++)
      check(pair_eye[k] == 0, $sformatf("core reset left pair %0d at %h", k, pair_eye[k]));
    train_and_check("after a core reset", STEP_RESET);
    end_case();
  endtask

  // Training time at the reset values and at the longest setting. For the longest time
  // pair 3 carries no data, so that every position waits out the lock limit, and pairs 0
  // to 2 sit a third of a bit apart, so that at every position one of them locks and the
  // window is checked. Those trainings fail on pair 3 and the link trains again at once.
  task automatic case_sweep_time();
    real     length, longest = 0.0;
    counts_t earlier, later;
    begin_case("sweep_time");
    foreach (reset_lengths[i]) if (reset_lengths[i] > longest) longest = reset_lengths[i];
    $display("  longest of %0d passing trainings at STEP 2, WINDOW 128: %0.1f us", reset_lengths.size(),
             longest);
    check(longest <= 237.0 * 1.01, "a training took longer than 237 us");

    host_reset <= 1'b1;
    cycles(20);
    for (int p = 0; p < 3; p++) begin
      pair_skew[p]   = 0.25 + ui * real'(p) / 3.0;
      pair_jitter[p] = JITTER;
    end
    pair_static[3] = 1'b1;
    snapshot(earlier);
    host_reset <= 1'b0;
    wait_training_start(200.0);
    train_step <= 5'd1;
    wait_training_end(1000.0, length);
    $display("  STEP 2, WINDOW 128, pair 3 static: %0.1f us against 237 us", length);
    check(length > 237.0 * 0.97 && length < 237.0 * 1.03, "training time off 237 us by more than 3 %");

    wait_training(200.0, 1000.0, length);
    pair_static[3] = 1'b0;
    $display("  STEP 1, WINDOW 128, pair 3 static: %0.1f us against 468 us", length);
    check(length > 468.0 * 0.97 && length < 468.0 * 1.03, "training time off 468 us by more than 3 %");
    wait_results(earlier.trainings + 1);
    snapshot(later);
    check(later.trainings - earlier.trainings == 2 && later.failures - earlier.failures == 2,
          $sformatf("%0d trainings and %0d failures with pair 3 static, expected 2 of each",
                    later.trainings - earlier.trainings, later.failures - earlier.failures));
    check(pair_eye[3][23:0] == '0, $sformatf("static pair 3 shows %h, expected no run", pair_eye[3]));

    train_and_check("step 1", 1);
    train_step <= 5'(STEP_RESET);
    end_case();
  endtask


  // --------------------------------------------------------------------------------
  // Minimum hold and link watchdog

  localparam int DOWN_WATCHDOG = 8;

  // Link clock edges are numbered, and every event is dated by the edge at which the
  // link's flops changed. The bench samples before those flops update, so a change seen
  // at edge k happened at edge k - 1. The watchdog below is the specification's, fed with
  // what the link's own flops see at each edge.
  longint link_edge = 0;
  longint release_edge = -1, train_end_edge = -1, pause_fall_edge = -1;
  longint watchdog_start = -1, expiry_edge = -1, last_publish_edge = -1, up_fall_edge = -1;
  longint expiry_flag_edge = -1;
  int     releases = 0, releases_at_down = 0, watchdog_count = 0, frozen_cycles = 0;
  logic   seen_rst_n = 1'b0, seen_train_hold = 1'b1, seen_pause = 1'b1, seen_expiry = 1'b0;

  always @(posedge link_clk) begin
    link_edge++;

    if (link_rst_n !== seen_rst_n) begin
      seen_rst_n = link_rst_n;
      if (link_rst_n === 1'b1) begin
        release_edge     = link_edge - 1;
        train_end_edge   = -1;
        pause_fall_edge  = -1;
        watchdog_start   = -1;
        expiry_edge      = -1;
        expiry_flag_edge = -1;
        watchdog_count   = 0;
        frozen_cycles    = 0;
        seen_train_hold  = 1'b1;
        seen_pause       = 1'b1;
        releases++;
      end
    end

    if (link_rst_n === 1'b1) begin
      if (seen_train_hold && u_link.train_hold === 1'b0) train_end_edge = link_edge - 1;
      seen_train_hold = u_link.train_hold;
      if (seen_pause && pause === 1'b0 && pause_fall_edge < 0) pause_fall_edge = link_edge - 1;
      seen_pause = pause;
      if (watchdog_start < 0 && train_end_edge >= 0)
        watchdog_start = train_end_edge > release_edge + MIN_HOLD_CYCLES ? train_end_edge
                                                                        : release_edge + MIN_HOLD_CYCLES;
      if (u_link.kept_publish) last_publish_edge = link_edge;
      if (watchdog_start >= 0 && link_edge > watchdog_start && expiry_edge < 0) begin
        if (u_link.kept_publish)  watchdog_count = 0;
        else if (u_link.fill_high) frozen_cycles++;
        else                       watchdog_count++;
        if (watchdog_count == WATCHDOG_CYCLES) expiry_edge = link_edge;
      end
      if (!seen_expiry && u_link.watchdog_expired === 1'b1 && expiry_flag_edge < 0)
        expiry_flag_edge = link_edge - 1;
      seen_expiry = u_link.watchdog_expired === 1'b1;
    end
  end

  // The link restarts within a few microseconds of a down, so the watchdog's state is kept
  // as it stood at the down
  longint down_start, down_expiry, down_flag, down_release;
  int     down_frozen;

  always @(negedge up) begin
    up_fall_edge     = link_edge;
    releases_at_down = releases;
    down_start       = watchdog_start;
    down_expiry      = expiry_edge;
    down_flag        = expiry_flag_edge;
    down_frozen      = frozen_cycles;
    down_release     = release_edge;
  end

  task automatic wait_release(input int previous, input real limit_us);
    realtime start = $realtime;
    while (releases == previous && $realtime - start < limit_us * 1000.0) @(posedge core_clk);
    check(releases != previous, $sformatf("no release of the link reset within %0.0f us", limit_us));
  endtask

  // Pause must not fall before the hold has passed, and must fall as soon as the hold and
  // the training have both ended
  task automatic check_hold(input string label);
    realtime start = $realtime;
    longint  expected;
    while (pause_fall_edge < 0 && $realtime - start < 400_000.0) @(posedge link_clk);
    if (pause_fall_edge < 0) begin
      fail($sformatf("%s: pause still high %0.0f us after the release", label,
                     ($realtime - start) / 1000.0));
      return;
    end
    expected = (train_end_edge > release_edge + MIN_HOLD_CYCLES ? train_end_edge
                                                                : release_edge + MIN_HOLD_CYCLES) + PAUSE_LAG;
    $display("  %s: pause fell %0d link clocks after the release (training ended at %0d)", label,
             pause_fall_edge - release_edge, train_end_edge - release_edge);
    check(pause_fall_edge - release_edge >= MIN_HOLD_CYCLES,
          $sformatf("%s: pause fell %0d link clocks after the release, inside the hold of %0d", label,
                    pause_fall_edge - release_edge, MIN_HOLD_CYCLES));
    check(pause_fall_edge == expected,
          $sformatf("%s: pause fell at link clock %0d after the release, expected %0d", label,
                    pause_fall_edge - release_edge, expected - release_edge));
  endtask

  // The link must stay up until the watchdog expires, then go down with its cause.
  // Frames still in the sender's queue are forgotten at the down.
  task automatic check_watchdog_down(input string label, input counts_t earlier);
    realtime start = $realtime;
    counts_t later;
    while (up && $realtime - start < 800_000.0) @(posedge core_clk);
    if (up) begin
      fail($sformatf("%s: no down within %0.0f us", label, ($realtime - start) / 1000.0));
      return;
    end
    cycles(20);
    snapshot(later);
    if (down_start < 0 || down_expiry < 0) begin
      fail($sformatf("%s: down %0d link clocks after the release, before the watchdog expired (%s)", label,
                     up_fall_edge - down_release,
                     down_start < 0 ? "not started" : $sformatf("started at %0d", down_start - down_release)));
    end else begin
      $display("  %s: down %0d link clocks after the watchdog start (expiry at %0d, %0d frozen), cause %0d",
               label, up_fall_edge - down_start, down_expiry - down_start, down_frozen, down_cause);
      check(up_fall_edge >= down_expiry && up_fall_edge <= down_expiry + CROSSING_CYCLES,
            $sformatf("%s: up fell at link clock %0d after the watchdog start, expected %0d to %0d", label,
                      up_fall_edge - down_start, down_expiry - down_start,
                      down_expiry + CROSSING_CYCLES - down_start));
      check(down_flag == down_expiry + EXPIRY_LAG,
            $sformatf("%s: expiry flag at link clock %0d after the watchdog start, expected %0d", label,
                      down_flag - down_start, down_expiry + EXPIRY_LAG - down_start));
    end
    check(int'(down_cause) == DOWN_WATCHDOG, $sformatf("%s: down cause %0d, expected %0d", label,
                                                      down_cause, DOWN_WATCHDOG));
    check(later.downs - earlier.downs == 1, $sformatf("%s: downs +%0d, expected +1", label,
                                                     later.downs - earlier.downs));
    frame_queue.delete();
  endtask

  // Skews around the middle of the fixed delay's window, which the 11 taps capture cleanly
  task automatic fixed_delay_skews();
    real middle = ui + (hold_time - setup_time) / 2.0 - real'(INITIAL_TAP) * TAP;
    for (int p = 0; p < 4; p++) begin
      pair_skew[p]   = middle + 0.05 * (real'(p) - 1.5);
      pair_jitter[p] = 0.0;
      pair_static[p] = 1'b0;
      check(position_clear(pair_skew[p], INITIAL_TAP, 0.2), $sformatf("pair %0d at %0.3f ns not clear at the fixed delay",
                                                                     p, pair_skew[p]));
    end
  endtask

  // +case=<name> runs the start-up case and that one alone
  function automatic bit selected(input string name);
    string only;
    return !$value$plusargs("case=%s", only) || only == name;
  endfunction

  // Settings are taken by the link while it is not up, so a host reset applies them
  task automatic restart_with(input bit enable, input int step, input int window,
                              output counts_t earlier);
    int previous;
    consume       = 1'b1;
    frame_queue.delete();
    train_enable  <= enable;
    train_step    <= 5'(step);
    train_window  <= 8'(window);
    train_min_eye <= 7'(MIN_EYE_RESET);
    cycles(4);
    previous = releases;
    link_reset_pulse();
    wait_release(previous, 100.0);
    snapshot(earlier);
  endtask

  task automatic case_hold_untrained();
    counts_t earlier, later;
    realtime aligned_at = 0;
    begin_case("hold_untrained");
    core_stop = 1'b1;
    tb_rst_n  = 1'b0;
    fixed_delay_skews();
    train_enable = 1'b0;
    #500;
    @(posedge core_clk);
    tb_rst_n  <= 1'b1;
    core_stop <= 1'b0;
    wait_release(0, 100.0);
    snapshot(earlier);
    fork
      begin
        while (!aligned) @(posedge core_clk);
        aligned_at = $realtime;
      end
    join_none
    check_hold("no training");
    check(aligned_at != 0 && aligned_at < $realtime - 50_000.0,
          "pairs not aligned well before the hold ended");
    check(train_end_edge >= 0 && train_end_edge - release_edge < 8,
          $sformatf("trainer hold fell %0d link clocks after the release with training disabled",
                    train_end_edge - release_edge));

    // An idle sender: the watchdog counts from the end of the hold
    check_watchdog_down("idle sender", earlier);

    // The link comes back up with the same hold, and frames keep it up
    wait_release(releases_at_down, 100.0);
    check_hold("after the watchdog");
    expect_clean_frames(6);
    snapshot(later);
    check(later.trainings == earlier.trainings, "a training ran with training disabled");
    end_case();
  endtask

  task automatic case_hold_short_training();
    counts_t earlier, later;
    begin_case("hold_short_training");
    restart_with(1'b1, 16, 16, earlier);
    check_hold("STEP 16, WINDOW 16");
    check(train_end_edge > release_edge && train_end_edge < release_edge + MIN_HOLD_CYCLES / 4,
          $sformatf("short training ended %0d link clocks after the release", train_end_edge - release_edge));
    check_watchdog_down("idle sender", earlier);
    snapshot(later);
    check(later.trainings - earlier.trainings == 1 && later.failures == earlier.failures,
          $sformatf("trainings +%0d, failed +%0d, expected one passing", later.trainings - earlier.trainings,
                    later.failures - earlier.failures));
    wait_release(releases_at_down, 100.0);
    check_hold("after the watchdog");
    expect_clean_frames(6);
    end_case();
  endtask

  // At the reset values training outlasts the hold, and the watchdog counts from its end
  task automatic case_watchdog_after_training();
    counts_t earlier;
    begin_case("watchdog_after_training");
    restart_with(1'b1, STEP_RESET, WINDOW_RESET, earlier);
    check_hold("STEP 2, WINDOW 128");
    check(train_end_edge > release_edge + MIN_HOLD_CYCLES,
          $sformatf("training ended %0d link clocks after the release, inside the hold",
                    train_end_edge - release_edge));
    check(pause_fall_edge - train_end_edge < 16,
          $sformatf("pause fell %0d link clocks after the training", pause_fall_edge - train_end_edge));
    check(watchdog_start == train_end_edge, "watchdog start is not the end of training");
    check_watchdog_down("idle sender", earlier);
    end_case();
  endtask

  // Every published frame starts the count again
  task automatic case_watchdog_restarted();
    counts_t earlier;
    longint  first_publish;
    begin_case("watchdog_restarted_by_frames");
    restart_with(1'b0, STEP_RESET, WINDOW_RESET, earlier);
    check_hold("no training");
    for (int burst = 0; burst < 3; burst++) begin
      wait_us(60.0);
      check(up, $sformatf("link down before frame burst %0d", burst));
      expect_clean_frames(2);
      if (burst == 0) first_publish = last_publish_edge;
    end
    check(last_publish_edge - watchdog_start > WATCHDOG_CYCLES,
          $sformatf("last frame published %0d link clocks after the watchdog start, not past its time",
                    last_publish_edge - watchdog_start));
    check_watchdog_down("after the last frame", earlier);
    check(down_expiry < 0 || down_expiry == last_publish_edge + WATCHDOG_CYCLES,
          $sformatf("watchdog expiry %0d link clocks after the last publish", down_expiry - last_publish_edge));
    end_case();
  endtask

  // Link up without training, then frames sent to a reader that takes none
  task automatic stop_reader(input int frames, output counts_t earlier, output int first);
    restart_with(1'b0, STEP_RESET, WINDOW_RESET, earlier);
    check_hold("no training");
    first   = received.size();
    consume = 1'b0;
    queue_frames(frames);
  endtask

  // A reader that stops holds the FIFO above its pause level, and the watchdog stands
  // still for three of its times. Once the reader takes the frames, the count goes on
  // from the last frame.
  task automatic case_watchdog_stalled_reader();
    counts_t earlier, later;
    int      first;
    realtime start;
    begin_case("watchdog_stalled_reader");
    stop_reader(30, earlier, first);
    wait_us(50.0);
    check(u_link.fill_high === 1'b1 && pause === 1'b1, "FIFO not above its pause level with the reader stopped");
    check(frame_queue.size() > 0, "sender never held off");
    wait_us(3.0 * real'(WATCHDOG_CYCLES) / 120.0);
    snapshot(later);
    check(up && later.downs == earlier.downs, "link went down while the reader was stalled");
    $display("  %0d link clocks frozen with the FIFO above its pause level, count %0d", frozen_cycles,
             watchdog_count);
    check(frozen_cycles > 3 * WATCHDOG_CYCLES - 2000, $sformatf("only %0d link clocks frozen", frozen_cycles));
    consume = 1'b1;
    start = $realtime;
    while (received.size() - first < 30 && $realtime - start < 100_000.0) @(posedge core_clk);
    snapshot(later);
    check(received.size() - first == 30,
          $sformatf("%0d of 30 frames received after the stall (good +%0d, bad +%0d, %0d still queued)",
                    received.size() - first, later.good - earlier.good, later.bad - earlier.bad,
                    frame_queue.size()));
    check_watchdog_down("after the stall", earlier);
    end_case();
  endtask

  // A stall that begins with the count at three quarters of its time. The bridge raises
  // fill_high at a publish, which clears the count anyway, or for one open frame, so the
  // case forces the flag for two watchdog times instead. Pause rises with it as it would
  // for a full FIFO. A count that froze expires after the rest of its time, one that
  // restarted a whole watchdog time after the stall.
  task automatic case_watchdog_frozen_midway();
    counts_t earlier, later;
    longint  publishes, stall_start, stall_end;
    int      count_before, count_after, frozen_before, frozen_stall;
    begin_case("watchdog_frozen_midway");
    restart_with(1'b0, STEP_RESET, WINDOW_RESET, earlier);
    check_hold("no training");
    publishes = last_publish_edge;

    // Stall from three quarters of the count
    while (up && watchdog_count < 3 * WATCHDOG_CYCLES / 4) @(negedge link_clk);
    count_before  = watchdog_count;
    frozen_before = frozen_cycles;
    stall_start   = link_edge;
    check(count_before == 3 * WATCHDOG_CYCLES / 4, $sformatf("stall starts at count %0d", count_before));
    force u_link.fill_high = 1'b1;
    repeat (2 * WATCHDOG_CYCLES) @(negedge link_clk);
    snapshot(later);
    check(up && later.downs == earlier.downs, "link went down during the stall");
    check(pause === 1'b1, "pause low during the stall");
    check(u_link.watchdog_expired === 1'b0, "watchdog expired during the stall");
    check(watchdog_count == count_before,
          $sformatf("reference count moved from %0d to %0d in the stall", count_before, watchdog_count));
    @(negedge link_clk);
    release u_link.fill_high;
    stall_end = link_edge;
    $display("  stall of %0d link clocks from count %0d (%0.1f us after the watchdog start)",
             stall_end - stall_start, count_before, real'(stall_start - watchdog_start) / 120.0);

    // Expiry once the counts before and after the stall make up the watchdog time
    check_watchdog_down("after the stall", earlier);
    check(last_publish_edge == publishes, "a frame was published during the case");
    frozen_stall = down_frozen - frozen_before;
    count_after  = int'(down_expiry - stall_start) - frozen_stall;
    $display("  expiry %0d link clocks after the stall, counts %0d before and %0d after it",
             down_expiry - stall_end, count_before, count_after);
    check(count_before + count_after == WATCHDOG_CYCLES,
          $sformatf("counts %0d before and %0d after the stall (%0d frozen)", count_before, count_after,
                    frozen_stall));
    end_case();
  endtask

  // The one stall that the bridge starts without a publish: with 19 frames held by a
  // stopped reader, a frame that opens takes the FIFO to its pause level until it closes.
  // The frame carries a bad CRC, so nothing is published, and the count must go on from
  // three quarters of its time once the frame has closed.
  task automatic case_watchdog_frozen_by_open_frame();
    counts_t earlier, later;
    longint  publishes;
    int      first, count_before, count_after, frozen_before, frozen_frame;
    realtime start;
    begin_case("watchdog_frozen_by_open_frame");
    stop_reader(19, earlier, first);
    wait_sender(100.0);
    cycles(100);
    check(u_link.fill_high === 1'b0 && pause === 1'b0, "FIFO at its pause level with 19 frames");
    publishes = last_publish_edge;

    // Bad frame from three quarters of the count
    while (up && watchdog_count < 3 * WATCHDOG_CYCLES / 4) @(negedge link_clk);
    count_before  = watchdog_count;
    frozen_before = frozen_cycles;
    check(count_before == 3 * WATCHDOG_CYCLES / 4, $sformatf("frame opens at count %0d", count_before));
    corrupt_next = 1'b1;
    queue_frames(1);
    wait_sender(20.0);
    cycles(20);
    frozen_frame = frozen_cycles - frozen_before;
    $display("  open frame froze the count at %0d for %0d link clocks", count_before, frozen_frame);
    check(frozen_frame > 100, $sformatf("only %0d link clocks frozen by the open frame", frozen_frame));

    check_watchdog_down("after the open frame", earlier);
    snapshot(later);
    check(later.bad - earlier.bad == 1, $sformatf("frames_bad +%0d, expected +1", later.bad - earlier.bad));
    check(last_publish_edge == publishes, "a frame was published after the 19th");
    count_after = int'(down_expiry - publishes) - count_before - (down_frozen - frozen_before);
    $display("  counts %0d before and %0d after the open frame", count_before, count_after);
    check(count_before + count_after == WATCHDOG_CYCLES,
          $sformatf("counts %0d before and %0d after the open frame", count_before, count_after));

    // Drain the FIFO
    consume = 1'b1;
    start   = $realtime;
    while (received.size() - first < 19 && $realtime - start < 100_000.0) @(posedge core_clk);
    check(received.size() - first == 19, $sformatf("%0d of 19 frames received", received.size() - first));
    end_case();
  endtask

  // Pair 1 goes silent once the sweep is over, so its last lock fails. The training
  // passes, pause stays high and only the watchdog takes the link down.
  task automatic case_pair_silent_after_sweep();
    counts_t earlier, later;
    int      phase = 0;
    realtime start;
    begin_case("pair_silent_after_sweep");
    for (int p = 0; p < 4; p++) begin
      pair_skew[p]   = 0.3 + 0.4 * real'(p);
      pair_jitter[p] = JITTER;
      pair_static[p] = 1'b0;
    end
    restart_with(1'b1, STEP_RESET, WINDOW_RESET, earlier);

    // The first move down (DELAYF DIRECTION 1) after the sweep's moves up starts the
    // return to the chosen tap
    start = $realtime;
    while (phase < 2 && $realtime - start < 300_000.0) begin
      @(posedge link_clk);
      if (delay_move[0] && delay_direction[0] == 1'b0) phase = 1;
      if (delay_move[0] && delay_direction[0] == 1'b1 && phase == 1) begin
        pair_static[1] = 1'b1;
        phase = 2;
      end
    end
    check(phase == 2, "no move back after the sweep");
    $display("  pair 1 silent %0.1f us after the release", real'(link_edge - release_edge) / 120.0);

    while (train_end_edge < 0 && $realtime - start < 300_000.0) @(posedge core_clk);
    cycles(100);
    check(!aligned && pause === 1'b1, "link aligned without pair 1");
    check(watchdog_start == train_end_edge, "watchdog start is not the end of training");
    check_watchdog_down("silent pair", earlier);
    pair_static[1] = 1'b0;
    snapshot(later);
    check(later.trainings - earlier.trainings == 1 && later.failures == earlier.failures,
          "the training with pair 1 silent after the sweep did not pass");
    train_and_check("pair 1 back", STEP_RESET);
    end_case();
  endtask

  // --------------------------------------------------------------------------------
  initial begin
    #1;
    $display("trained capture unit test, %0d ppm, seed %0d, %s cases", ppm, seed, group);
    if (full) $display("full skew sweep");
    if (group == "hold") begin
      case_hold_untrained();
      if (selected("hold_short_training")) case_hold_short_training();
      if (selected("watchdog_after_training")) case_watchdog_after_training();
      if (selected("watchdog_restarted_by_frames")) case_watchdog_restarted();
      if (selected("watchdog_stalled_reader")) case_watchdog_stalled_reader();
      if (selected("watchdog_frozen_midway")) case_watchdog_frozen_midway();
      if (selected("watchdog_frozen_by_open_frame")) case_watchdog_frozen_by_open_frame();
      if (selected("pair_silent_after_sweep")) case_pair_silent_after_sweep();
    end else begin
      case_startup();
      case_skew_sweep();
      case_two_eyes();
      case_sweep_time();
      case_closed_eye();
      case_low_rate();
      case_settings();
      case_eye_edges();
    end
    $display("%0d passed, %0d failed", cases_passed, cases_failed);
    $finish;
  end

  initial begin
    #40ms;
    $display("  FAIL watchdog at %0.1f us in %s", $realtime / 1000.0, case_name);
    $display("%0d passed, %0d failed", cases_passed, cases_failed + 1);
    $finish;
  end

endmodule

`default_nettype wire
