// Link receiver and bridge unit testbench
`default_nettype none

module tb_link;
  import tb_link_pkg::*;

  localparam int  LINK = 2;
  localparam int  PAUSE_LATENCY_SLOTS = 32;
  localparam real CORE_PERIOD = 1000.0 / 55.0;
  localparam real PIPELINE = 150.0;     // ns from the last bit sent to the frame's publication
  localparam real MARGIN = 300.0;       // ns either side of a reset edge where a frame is not judged
  localparam real TRAINING_US = 250.0;  // added to every bring-up by the training at its reset settings
  localparam int  SKEW_BITS [4] = '{0, 17, 6, 11};

  // Clocks and resets
  logic core_clk = 1'b0;
  logic tb_rst_n = 1'b0;
  logic rst_n;
  real  ui;
  int   ppm;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  tc_reset_sync u_core_reset (.clk(core_clk), .arst_n(tb_rst_n), .rst_n(rst_n));

  // The board raises the stop four core cycles ahead of the core reset
  logic core_stop = 1'b1;

  task automatic core_reset_assert();
    @(posedge core_clk);
    core_stop <= 1'b1;
    repeat (4) @(posedge core_clk);
    tb_rst_n <= 1'b0;
  endtask

  task automatic core_reset_release();
    @(posedge core_clk);
    tb_rst_n  <= 1'b1;
    core_stop <= 1'b0;
  endtask

  // Line side
  logic       fwd_clk = 1'b0;
  logic [3:0] data_raw = '0;
  wire  [3:0] data_pins;
  logic       pause_pin;

  // Sub-bit skew on top of the whole-bit skew, well inside the half bit of margin
  assign          data_pins[0] = data_raw[0];
  assign #(0.150) data_pins[1] = data_raw[1];
  assign #(0.400) data_pins[2] = data_raw[2];
  assign #(0.250) data_pins[3] = data_raw[3];

  // Device under test
  logic        eclk_stop, div_reset, link_clk, link_rst_n, pause;
  logic [15:0] link_bits;
  logic        link_enable = 1'b1, host_reset = 1'b0, slot_reset = 1'b0, waiting = 1'b0;
  logic        item_valid, item_is_down, item_take = 1'b0, item_drop = 1'b0;
  logic [47:0] item_spectrum;
  logic        slot_valid;
  logic [5:0]  slot_index;
  logic [31:0] slot_data;
  logic        up, aligned;
  logic [31:0] frames_good, frames_bad, code_errors, downs;
  logic [3:0]  delay_load_n, delay_move, delay_direction, delay_limit;

  tc_link_io u_io (
    .clk_pin(fwd_clk), .data_pins(data_pins), .pause_pin(pause_pin),
    .eclk_stop(eclk_stop), .div_reset(div_reset),
    .delay_load_n(delay_load_n), .delay_move(delay_move), .delay_direction(delay_direction),
    .delay_limit(delay_limit),
    .link_clk(link_clk), .link_bits(link_bits), .link_rst_n(link_rst_n), .pause(pause));

  tc_link #(.LINK(LINK)) u_link (
    .clk(core_clk), .core_stop(core_stop), .rst_n(rst_n), .link_enable(link_enable), .link_reset(host_reset || slot_reset),
    .frame_timeout(16'd2200), .train_enable(1'b1), .train_retrain(1'b0),
    .train_step(tc_pkg::TRAIN_STEP_RESET), .train_window(tc_pkg::TRAIN_WINDOW_RESET),
    .train_min_eye(tc_pkg::TRAIN_MIN_EYE_RESET),
    .item_valid(item_valid), .item_is_down(item_is_down), .item_spectrum(item_spectrum),
    .item_take(item_take), .item_drop(item_drop),
    .slot_valid(slot_valid), .slot_index(slot_index), .slot_data(slot_data), .waiting(waiting),
    .eclk_stop(eclk_stop), .div_reset(div_reset), .up(up), .aligned(aligned),
    .frames_good(frames_good), .frames_bad(frames_bad), .code_errors(code_errors), .downs(downs),
    .down_cause(), .training(), .trainings(), .trainings_failed(), .pair_eye(),
    .link_clk(link_clk), .link_bits(link_bits), .link_rst_n(link_rst_n), .pause(pause),
    .delay_load_n(delay_load_n), .delay_move(delay_move), .delay_direction(delay_direction),
    .delay_limit(delay_limit));

  // Results
  int passed = 0, failed = 0, case_errors = 0;
  string case_name;

  function automatic void fail(input string message);
    $display("  FAIL %s: %s (t=%0.1f us)", case_name, message, $realtime / 1000.0);
    case_errors++;
  endfunction

  function automatic void check(input bit condition, input string message);
    if (!condition) fail(message);
  endfunction

  function automatic void begin_case(input string name);
    case_name   = name;
    case_errors = 0;
    $display("case %s", name);
  endfunction

  function automatic void end_case();
    if (case_errors == 0) begin
      passed++;
      $display("  pass %s", case_name);
    end else begin
      failed++;
    end
  endfunction

  // --------------------------------------------------------------------------------
  // Sender
  typedef struct {
    longint  spectrum;
    fault_t  fault;
    realtime start_time;
    realtime end_time;
    bit      lost;
    bit      ambiguous;
  } sent_t;

  longint     frame_queue [$];
  fault_t     fault_queue [$];
  sent_t      sent [$];
  bit         bit_queue [4][$];
  logic       sender_rd [4] = '{default: 1'b0};
  bit         pause_line [$];
  bit         clock_running = 1'b1;
  bit         abort_frame = 1'b0;
  bit         in_frame = 1'b0, start_now = 1'b0;
  int         frame_slot = 0, idle_count = 0, idle_errors = 0, current = -1;
  logic [8:0] frame_slots [69][4];
  longint     next_spectrum = 64'h0000_1234_5678_9A00;

  function automatic void queue_frame(input fault_t fault = FAULT_NONE);
    frame_queue.push_back(next_spectrum);
    fault_queue.push_back(fault);
    next_spectrum++;
  endfunction

  function automatic void send_symbol(input int p, input logic [8:0] value, input bit broken,
                                      input bit flip6);
    logic [10:0] encoded;
    if (broken) begin
      encoded = {sender_rd[p], 10'h3FF};    // an invalid symbol leaves the disparity alone
    end else begin
      encoded = encode(value[7:0], value[8], sender_rd[p], flip6);
    end
    sender_rd[p] = encoded[10];
    for (int i = 0; i < 10; i++) bit_queue[p].push_back(encoded[i]);
  endfunction

  function automatic void send_slot(input logic [8:0] symbols [4], input int broken_pair,
                                    input int flipped_pair);
    for (int p = 0; p < 4; p++) send_symbol(p, symbols[p], p == broken_pair, p == flipped_pair);
  endfunction

  function automatic void next_slot();
    logic [8:0] idle [4] = '{default: {1'b1, 8'hBC}};
    bit         paused;

    pause_line.push_back(pause_pin);
    paused = pause_line[0];
    if (pause_line.size() > PAUSE_LATENCY_SLOTS) void'(pause_line.pop_front());

    // A sender whose clock came back starts afresh, with no stale view of pause
    if (abort_frame) begin
      pause_line  = '{pause_pin};
      paused      = pause_pin;
      abort_frame = 1'b0;
      in_frame    = 1'b0;
      start_now   = 1'b0;
      idle_count  = 0;
    end

    if (!in_frame && (idle_count >= 2 || start_now) && frame_queue.size() != 0 && !paused) begin
      sent_t record;
      record.spectrum   = frame_queue.pop_front();
      record.fault      = fault_queue.pop_front();
      record.start_time = $realtime;
      record.end_time   = 0;
      record.lost       = 1'b0;
      record.ambiguous  = 1'b0;
      build_frame(record.spectrum, LINK, record.fault, frame_slots);
      sent.push_back(record);
      current    = sent.size() - 1;
      in_frame   = 1'b1;
      frame_slot = 0;
    end
    start_now = 1'b0;

    if (in_frame) begin
      fault_t fault = sent[current].fault;
      send_slot(frame_slots[frame_slot],
                (fault == FAULT_CODE && frame_slot == 20) ? 1 : -1,
                (fault == FAULT_DISPARITY && frame_slot == 30) ? 2 : -1);
      frame_slot++;
      if (frame_slot == 69 || (fault == FAULT_CUT && frame_slot == 31)) begin
        in_frame   = 1'b0;
        idle_count = 0;
        start_now  = fault == FAULT_CUT;
        sent[current].end_time = $realtime + 10.0 * ui;
      end
    end else begin
      send_slot(idle, idle_errors > 0 ? 0 : -1, -1);
      if (idle_errors > 0) idle_errors--;
      idle_count++;
    end
  endfunction

  // Serializer: the clock edge sits in the middle of every bit
  int bit_phase = 0;

  initial begin
    if (!$value$plusargs("ppm=%d", ppm)) ppm = 100;
    ui = 1000.0 / 480.0 / (1.0 + real'(ppm) * 1.0e-6);
    for (int p = 0; p < 4; p++) repeat (SKEW_BITS[p]) bit_queue[p].push_back(1'b0);
    forever begin
      if (!clock_running && !fwd_clk) wait (clock_running);
      #(ui / 2.0) fwd_clk = ~fwd_clk;
      #(ui / 2.0);
      if (bit_phase == 0) next_slot();
      bit_phase = (bit_phase + 1) % 10;
      for (int p = 0; p < 4; p++) data_raw[p] = bit_queue[p].pop_front();
    end
  end

  // Link reset intervals as the link clock domain saw them. A frame that overlaps one is
  // lost, and one whose end or start is too close to an edge cannot be judged.
  realtime reset_from [$] = '{0.0}, reset_to [$];

  always @(negedge link_rst_n) reset_from.push_back($realtime);
  always @(posedge link_rst_n) reset_to.push_back($realtime);

  function automatic void judge_frames(input int first_sent);
    for (int i = first_sent; i < sent.size(); i++) begin
      realtime frame_end = sent[i].end_time == 0 ? 1.0e15 : sent[i].end_time + PIPELINE;
      for (int k = 0; k < reset_from.size(); k++) begin
        realtime to = k < reset_to.size() ? reset_to[k] : 1.0e15;
        if (reset_from[k] < frame_end && to > sent[i].start_time) sent[i].lost = 1'b1;
        if (sent[i].end_time != 0 && reset_from[k] > frame_end - MARGIN
            && reset_from[k] < frame_end + MARGIN)
          sent[i].ambiguous = 1'b1;
        if (to > sent[i].start_time - MARGIN && to < sent[i].start_time + MARGIN)
          sent[i].ambiguous = 1'b1;
      end
    end
  endfunction

  // --------------------------------------------------------------------------------
  // Consumer in the core domain
  typedef struct {
    bit      is_down;
    longint  spectrum;
    realtime time_seen;
  } item_t;

  item_t   received [$];
  bit      consume = 1'b0, drop_some = 1'b0, streaming = 1'b0, reset_at_slot = 1'b0;
  int      cooldown = 0, expected_index = 0, payload_errors = 0, slots_read = 0;
  longint  streamed;
  realtime reset_event_time;

  always @(posedge core_clk) begin
    item_take <= 1'b0;
    item_drop <= 1'b0;

    if (slot_valid) begin
      logic [31:0] expected;
      for (int k = 0; k < 4; k++) expected[8*k +: 8] = payload_byte(streamed, 4 * int'(slot_index) + k);
      if (!streaming || int'(slot_index) != expected_index || slot_data != expected) begin
        payload_errors++;
        if (payload_errors < 5)
          $display("  slot error: spectrum %0d index %0d (want %0d) data %h want %h", streamed,
                   slot_index, expected_index, slot_data, expected);
      end
      slot_reset <= 1'b0;
      if (reset_at_slot && slot_index == 6'd40) begin
        slot_reset       <= 1'b1;
        reset_at_slot    = 1'b0;
        reset_event_time = $realtime;
      end
      expected_index++;
      slots_read++;
      if (expected_index == 64) streaming = 1'b0;
    end

    if (cooldown > 0) begin
      cooldown--;
    end else if (consume && item_valid && !streaming) begin
      item_t item;
      item.is_down   = item_is_down;
      item.spectrum  = item_is_down ? -1 : longint'(item_spectrum);
      item.time_seen = $realtime;
      received.push_back(item);
      if (item_is_down || (drop_some && item_spectrum % 7 == 3)) begin
        item_drop <= 1'b1;
      end else begin
        item_take      <= 1'b1;
        streaming      = 1'b1;
        streamed       = longint'(item_spectrum);
        expected_index = 0;
      end
      cooldown = 1;
    end
  end

  // Item timing: one clock after a drop, or one clock after the last slot of a take, the
  // next item must show when the bridge already held it
  int  timing_checks = 0, timing_errors = 0;
  int  drop_watch = 0, slot_watch = 0;
  bit  drop_expect = 1'b0, slot_expect = 1'b0;

  always @(posedge core_clk) begin
    if (drop_watch == 2) begin
      if (item_valid) timing_errors++;
      drop_watch = 1;
    end else if (drop_watch == 1) begin
      if (drop_expect) begin
        timing_checks++;
        if (!item_valid) timing_errors++;
      end
      drop_watch = 0;
    end
    if (slot_watch == 2) begin
      if (item_valid) timing_errors++;
      slot_watch = 1;
    end else if (slot_watch == 1) begin
      if (slot_expect) begin
        timing_checks++;
        if (!item_valid) timing_errors++;
      end
      slot_watch = 0;
    end
    if (item_valid && item_drop && rst_n) begin
      drop_watch  = 2;
      drop_expect = int'(u_link.u_bridge.unread) >= 2;
    end
    if (slot_valid && slot_index == 6'd63) begin
      slot_watch  = 2;
      slot_expect = int'(u_link.u_bridge.unread) >= 2;
    end
  end

  // Observers
  int div_resets = 0, max_occupied = 0;

  realtime restart_times [$];

  always @(posedge div_reset) begin
    div_resets++;
    restart_times.push_back($realtime);
  end

  // The decoder and the CRC take two clocks per slot, so slots must never be adjacent
  int  adjacent_slots = 0;
  bit  last_slot = 1'b0;

  always @(posedge link_clk) begin
    if (int'(u_link.u_bridge.occupied) > max_occupied) max_occupied = int'(u_link.u_bridge.occupied);
    if (u_link.raw_valid && last_slot) adjacent_slots++;
    last_slot = u_link.raw_valid;
  end

  // --------------------------------------------------------------------------------
  // Helpers
  task automatic cycles(input int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic wait_items(input int count, input real timeout_us);
    realtime start = $realtime;
    while (received.size() < count && $realtime - start < timeout_us * 1000.0) @(posedge core_clk);
    if (received.size() < count) fail($sformatf("%0d of %0d items in %0.0f us", received.size(), count, timeout_us));
  endtask

  task automatic wait_sent(input int count, input real timeout_us);
    realtime start = $realtime;
    while (sent.size() < count && $realtime - start < timeout_us * 1000.0) @(posedge core_clk);
    if (sent.size() < count) fail($sformatf("sender stuck at %0d of %0d frames", sent.size(), count));
  endtask

  task automatic wait_idle_sender(input real timeout_us);
    realtime start = $realtime;
    while ((in_frame || frame_queue.size() != 0) && $realtime - start < timeout_us * 1000.0)
      @(posedge core_clk);
    if (in_frame || frame_queue.size() != 0) fail("sender did not finish its queue");
  endtask

  task automatic wait_up(input real timeout_us);
    realtime start = $realtime;
    while (!(up && aligned && !pause_pin) && $realtime - start < timeout_us * 1000.0)
      @(posedge core_clk);
    if (!(up && aligned && !pause_pin)) fail("link did not come up");
  endtask

  // Sender frames from index first on, good and not lost, with a down item after the
  // frames that ended before the event when there was one
  function automatic void expect_items(input int first_sent, input int first_item,
                                       input realtime down_time, input bit with_down);
    item_t expected [$];
    item_t item;
    bit    down_placed = !with_down;

    judge_frames(first_sent);
    for (int i = first_sent; i < sent.size(); i++) begin
      if (sent[i].ambiguous) fail($sformatf("frame %0d ended too close to the event", sent[i].spectrum));
      if (sent[i].fault != FAULT_NONE || sent[i].lost) continue;
      if (!down_placed && sent[i].start_time > down_time) begin
        item.is_down = 1'b1;
        item.spectrum = -1;
        expected.push_back(item);
        down_placed = 1'b1;
      end
      item.is_down  = 1'b0;
      item.spectrum = sent[i].spectrum;
      expected.push_back(item);
    end
    if (!down_placed) begin
      item.is_down = 1'b1;
      item.spectrum = -1;
      expected.push_back(item);
    end

    begin
      int lost = 0;
      for (int i = first_sent; i < sent.size(); i++) lost += int'(sent[i].lost);
      $display("  %0d items checked, %0d frames sent, %0d lost to resets", expected.size(),
               sent.size() - first_sent, lost);
    end
    if (received.size() - first_item != expected.size())
      fail($sformatf("%0d items, expected %0d", received.size() - first_item, expected.size()));
    for (int i = 0; i < expected.size() && first_item + i < received.size(); i++) begin
      item_t got = received[first_item + i];
      if (got.is_down != expected[i].is_down || got.spectrum != expected[i].spectrum) begin
        fail($sformatf("item %0d is %s %0d, expected %s %0d", i, got.is_down ? "down" : "frame",
                       got.spectrum, expected[i].is_down ? "down" : "frame", expected[i].spectrum));
        break;
      end
    end
  endfunction

  typedef struct {
    int good, bad, errors, downs, payload;
  } counts_t;

  function automatic counts_t snapshot();
    counts_t c;
    c.good    = int'(frames_good);
    c.bad     = int'(frames_bad);
    c.errors  = int'(code_errors);
    c.downs   = int'(downs);
    c.payload = payload_errors;
    return c;
  endfunction

  task automatic check_counts(input counts_t baseline, input int good, input int bad,
                              input int errors_min, input int errors_max, input int down_count);
    counts_t now;
    cycles(40);   // let the counter snapshot catch up
    now = snapshot();
    check(now.good - baseline.good == good,
          $sformatf("frames_good +%0d, expected +%0d", now.good - baseline.good, good));
    check(now.bad - baseline.bad == bad,
          $sformatf("frames_bad +%0d, expected +%0d", now.bad - baseline.bad, bad));
    check(now.errors - baseline.errors >= errors_min && now.errors - baseline.errors <= errors_max,
          $sformatf("code_errors +%0d, expected %0d..%0d", now.errors - baseline.errors,
                    errors_min, errors_max));
    check(now.downs - baseline.downs == down_count,
          $sformatf("downs +%0d, expected +%0d", now.downs - baseline.downs, down_count));
    check(now.payload == baseline.payload, $sformatf("%0d payload mismatches", now.payload - baseline.payload));
  endtask

  // --------------------------------------------------------------------------------
  // Cases
  logic [7:0]  probe_data;
  logic        probe_is_k, probe_error, probe_rd_out;
  logic [9:0]  probe_code;
  logic        probe_rd, probe_clk = 1'b0;

  tc_link_8b10b u_probe (
    .clk(probe_clk), .code(probe_code), .rd_in(probe_rd), .rd_from_code(1'b0),
    .data(probe_data), .is_k(probe_is_k), .error(probe_error), .rd_out(probe_rd_out));

  task automatic probe(input logic [9:0] code, input logic rd);
    probe_code = code;
    probe_rd   = rd;
    #1 probe_clk = 1'b1;
    #1 probe_clk = 1'b0;
  endtask

  task automatic case_decoder();
    bit     legal [2][1024];
    logic [8:0] meaning [2][1024];
    logic [10:0] encoded;
    int     mistakes = 0;

    begin_case("decoder_exhaustive");
    foreach (legal[r, c]) legal[r][c] = 1'b0;
    for (int rd = 0; rd < 2; rd++) begin
      for (int v = 0; v < 512; v++) begin
        if (v[8] && !valid_k(8'(v))) continue;
        encoded = encode(8'(v), v[8], rd[0]);
        legal[rd][encoded[9:0]]   = 1'b1;
        meaning[rd][encoded[9:0]] = 9'(v);
        probe(encoded[9:0], rd[0]);
        if (probe_error || {probe_is_k, probe_data} != 9'(v) || probe_rd_out != encoded[10]) begin
          mistakes++;
          if (mistakes < 5)
            $display("  %s.%0d.%0d rd%s: code %b decoded k=%b %h err=%b rd=%b", v[8] ? "K" : "D",
                     v % 32, (v / 32) % 8, rd ? "+" : "-", encoded[9:0], probe_is_k, probe_data,
                     probe_error, probe_rd_out);
        end
      end
    end
    for (int rd = 0; rd < 2; rd++) begin
      for (int c = 0; c < 1024; c++) begin
        probe(10'(c), rd[0]);
        if (probe_error == legal[rd][c]) begin
          mistakes++;
          if (mistakes < 5) $display("  code %b rd%s: error=%b, legal=%b", 10'(c), rd ? "+" : "-",
                                     probe_error, legal[rd][c]);
        end
      end
    end
    check(mistakes == 0, $sformatf("%0d decoder mismatches", mistakes));
    end_case();
  endtask

  task automatic case_startup();
    bit pause_early = 1'b0;
    begin_case("startup");
    core_reset_assert();
    #200;
    check(pause_pin === 1'b1, "pause not preset in reset");
    core_reset_release();
    while (!aligned) begin
      @(posedge core_clk);
      if (pause_pin !== 1'b1 && !aligned && !(&u_link.pair_aligned)) pause_early = 1'b1;
    end
    check(!pause_early, "pause released before the pairs aligned");
    wait_up(200.0 + TRAINING_US);
    consume = 1'b1;
    end_case();
  endtask

  task automatic case_nominal();
    int first_sent = sent.size(), first_item = received.size();
    counts_t baseline = snapshot();
    begin_case("nominal_frames");
    drop_some = 1'b1;
    repeat (24) queue_frame();
    wait_items(first_item + 24, 100.0);
    wait_idle_sender(10.0);
    expect_items(first_sent, first_item, 0, 1'b0);
    check_counts(baseline, 24, 0, 0, 0, 0);
    drop_some = 1'b0;
    end_case();
  endtask

  task automatic case_bad_frames();
    int first_sent = sent.size(), first_item = received.size();
    counts_t baseline = snapshot();
    begin_case("bad_frames_dropped");
    queue_frame(); queue_frame(FAULT_CRC);
    queue_frame(); queue_frame(FAULT_LINK);
    queue_frame(); queue_frame(FAULT_VERSION);
    queue_frame(); queue_frame(FAULT_K_IN_DATA);
    queue_frame(); queue_frame(FAULT_NO_END);
    queue_frame(); queue_frame(FAULT_CUT);
    queue_frame(); queue_frame();
    wait_items(first_item + 8, 100.0);
    wait_idle_sender(10.0);
    cycles(200);
    expect_items(first_sent, first_item, 0, 1'b0);
    check_counts(baseline, 8, 6, 0, 0, 0);
    end_case();
  endtask

  task automatic case_code_errors();
    int first_sent = sent.size(), first_item = received.size();
    counts_t baseline = snapshot();
    begin_case("code_errors");
    queue_frame(); queue_frame(FAULT_CODE);
    queue_frame(); queue_frame(FAULT_DISPARITY);
    queue_frame();
    wait_items(first_item + 3, 100.0);
    wait_idle_sender(10.0);
    idle_errors = 1;
    cycles(200);
    expect_items(first_sent, first_item, 0, 1'b0);
    check_counts(baseline, 3, 2, 3, 3, 0);
    check(up, "link went down on three code errors");
    end_case();
  endtask

  task automatic case_backlog();
    int first_sent = sent.size(), first_item = received.size();
    counts_t baseline = snapshot();
    begin_case("backlog_held_by_pause");
    consume      = 1'b0;
    max_occupied = 0;
    drop_some    = 1'b1;
    repeat (60) queue_frame();
    cycles(int'(120000.0 / CORE_PERIOD));
    check(pause_pin === 1'b1, "pause not asserted with a full bridge");
    check(frame_queue.size() > 0, "sender was never held off");
    check(max_occupied >= 19 && max_occupied <= 23,
          $sformatf("bridge held %0d frames", max_occupied));
    consume = 1'b1;
    timing_checks = 0;
    timing_errors = 0;
    wait_items(first_item + 60, 400.0);
    wait_idle_sender(10.0);
    drop_some = 1'b0;
    expect_items(first_sent, first_item, 0, 1'b0);
    check_counts(baseline, 60, 0, 0, 0, 0);
    check(timing_checks > 20 && timing_errors == 0,
          $sformatf("item gap wrong %0d times in %0d checks", timing_errors, timing_checks));
    $display("  %0d item gaps checked", timing_checks);
    end_case();
  endtask

  task automatic case_link_reset_mid_frame();
    int first_sent = sent.size(), first_item = received.size();
    counts_t baseline = snapshot();
    realtime event_time;
    bit pause_dropped = 1'b0;
    begin_case("link_reset_mid_frame");
    consume = 1'b0;
    repeat (9) queue_frame();
    wait_sent(first_sent + 6, 100.0);
    while (!(in_frame && frame_slot == 30)) @(posedge core_clk);
    host_reset <= 1'b1;
    event_time = $realtime;
    cycles(3);
    check(pause_pin === 1'b1, "pause not preset by the link reset");
    repeat (int'(1000.0 / CORE_PERIOD)) begin
      @(posedge core_clk);
      if (pause_pin !== 1'b1) pause_dropped = 1'b1;
    end
    host_reset <= 1'b0;
    // The first cycle after the reset register clears is also the first read
    consume = 1'b1;
    wait_items(first_item + 1, 10.0);
    wait_idle_sender(200.0 + TRAINING_US);
    wait_up(50.0 + TRAINING_US);
    cycles(400);
    check(!pause_dropped, "pause released while the link was in reset");
    expect_items(first_sent, first_item, event_time, 1'b1);
    end_case();
  endtask

  task automatic case_link_reset_mid_read();
    int first_sent = sent.size(), first_item = received.size();
    begin_case("link_reset_mid_read");
    consume = 1'b0;
    repeat (3) queue_frame();
    wait_idle_sender(50.0);
    cycles(100);
    reset_at_slot = 1'b1;
    consume       = 1'b1;
    wait_items(first_item + 4, 20.0);
    check(!reset_at_slot, "reset was not applied during the read");
    repeat (3) queue_frame();
    wait_up(100.0 + TRAINING_US);
    wait_items(first_item + 7, 50.0);
    wait_idle_sender(10.0);
    cycles(200);
    expect_items(first_sent, first_item, reset_event_time, 1'b1);
    end_case();
  endtask

  task automatic case_clock_stop();
    int first_sent = sent.size(), first_item = received.size();
    int restarts;
    counts_t baseline = snapshot();
    realtime event_time, resume_time, first_after = 0, up_time = 0;
    begin_case("clock_stop_restart");
    repeat (12) queue_frame();
    wait_sent(first_sent + 4, 100.0);
    while (!(in_frame && frame_slot == 35)) @(posedge core_clk);
    clock_running = 1'b0;
    event_time = $realtime;
    restarts = div_resets;
    #60000;
    check(!up, "link still up with its clock stopped");
    check(div_resets - restarts >= 2, $sformatf("%0d restarts in 60 us", div_resets - restarts));
    for (int i = restart_times.size() - div_resets + restarts + 1; i < restart_times.size(); i++) begin
      realtime period = restart_times[i] - restart_times[i - 1];
      check(period > 1099.5 * CORE_PERIOD && period < 1100.5 * CORE_PERIOD,
            $sformatf("restarts %0.2f us apart", period / 1000.0));
    end
    for (int i = first_item; i < received.size(); i++) begin
      if (received[i].is_down) begin
        realtime detect = received[i].time_seen - event_time;
        $display("  down item %0.2f us after the clock stopped", detect / 1000.0);
        check(detect > 10000.0 && detect < 11000.0, "heartbeat loss not seen between 10 and 11 us");
      end
    end
    abort_frame   = 1'b1;
    clock_running = 1'b1;
    resume_time   = $realtime;
    while (!up && $realtime - resume_time < 1.0e6) @(posedge core_clk);
    up_time = $realtime;
    while ($realtime - resume_time < 1.0e6) begin
      @(posedge core_clk);
      for (int i = first_item; i < received.size(); i++)
        if (received[i].is_down && i + 1 < received.size()) first_after = received[i + 1].time_seen;
      if (first_after != 0) break;
    end
    check(first_after != 0 && first_after - resume_time < 1.0e6, "no frame within 1 ms of the clock");
    $display("  up %0.1f us and first frame %0.1f us after the clock returned",
             (up_time - resume_time) / 1000.0, (first_after - resume_time) / 1000.0);
    wait_idle_sender(200.0);
    cycles(400);
    expect_items(first_sent, first_item, event_time, 1'b1);
    cycles(40);
    check(int'(downs) - baseline.downs == 1, $sformatf("downs +%0d", int'(downs) - baseline.downs));
    check(payload_errors == baseline.payload, "payload mismatches");
    end_case();
  endtask

  task automatic case_frame_timeout();
    int first_sent = sent.size(), first_item = received.size();
    realtime start;
    begin_case("frame_timeout");
    cycles(100);
    waiting <= 1'b1;
    start = $realtime;
    while (received.size() == first_item && $realtime - start < 100000.0) @(posedge core_clk);
    waiting <= 1'b0;
    check(received.size() > first_item && received[first_item].is_down, "no down item");
    if (received.size() > first_item)
      check(received[first_item].time_seen - start >= 2200 * CORE_PERIOD
            && received[first_item].time_seen - start <= 2250 * CORE_PERIOD,
            $sformatf("down after %0.2f us", (received[first_item].time_seen - start) / 1000.0));
    wait_up(100.0 + TRAINING_US);
    repeat (4) queue_frame();
    wait_items(first_item + 5, 50.0);
    wait_idle_sender(10.0);
    cycles(200);
    expect_items(first_sent, first_item, start, 1'b1);
    end_case();
  endtask

  task automatic case_error_burst();
    int first_sent = sent.size(), first_item = received.size();
    counts_t baseline = snapshot();
    realtime start;
    begin_case("code_error_burst");
    idle_errors = 20;
    start = $realtime;
    while (received.size() == first_item && $realtime - start < 20000.0) @(posedge core_clk);
    wait_up(100.0 + TRAINING_US);
    repeat (3) queue_frame();
    wait_items(first_item + 4, 50.0);
    wait_idle_sender(10.0);
    cycles(200);
    expect_items(first_sent, first_item, start, 1'b1);
    check_counts(baseline, 3, 0, 16, 20, 1);
    end_case();
  endtask

  task automatic case_link_disable();
    int first_sent = sent.size(), first_item = received.size();
    realtime event_time;
    begin_case("link_enable_cleared");
    repeat (6) queue_frame();
    wait_sent(first_sent + 3, 50.0);
    while (!(in_frame && frame_slot == 20)) @(posedge core_clk);
    link_enable <= 1'b0;
    event_time = $realtime;
    cycles(int'(30000.0 / CORE_PERIOD));
    check(!up && pause_pin === 1'b1, "link not held down while disabled");
    link_enable <= 1'b1;
    wait_up(100.0 + TRAINING_US);
    wait_idle_sender(100.0);
    cycles(400);
    expect_items(first_sent, first_item, event_time, 1'b1);
    end_case();
  endtask

  task automatic case_core_reset();
    int first_item;
    int first_sent = sent.size();
    realtime event_time;
    bit item_in_reset = 1'b0;
    begin_case("core_reset_mid_traffic");
    consume = 1'b0;
    repeat (8) queue_frame();
    wait_sent(first_sent + 5, 100.0);
    core_reset_assert();
    event_time = $realtime;
    // Requests held on through the reset must be ignored
    force item_take = 1'b1;
    force item_drop = 1'b1;
    #50;
    check(pause_pin === 1'b1, "pause not preset by the core reset");
    repeat (50) begin
      @(posedge core_clk);
      if (item_valid || slot_valid) item_in_reset = 1'b1;
    end
    check(!item_in_reset, "items shown in reset");
    core_reset_release();
    // Drop and take stay asserted into the first cycle out of reset
    @(posedge rst_n);
    @(posedge core_clk);
    release item_take;
    release item_drop;
    first_item = received.size();
    consume = 1'b1;
    wait_up(100.0 + TRAINING_US);
    wait_idle_sender(200.0);
    cycles(400);
    begin
      // Everything sent before the reset is gone with the bridge
      int first_after = sent.size();
      for (int i = first_sent; i < sent.size(); i++)
        if (sent[i].start_time > event_time && first_after == sent.size()) first_after = i;
      expect_items(first_after, first_item, 0, 1'b0);
    end
    cycles(40);
    check(int'(downs) == 0, "downs not cleared by the core reset");
    check(int'(frames_good) == received.size() - first_item,
          $sformatf("frames_good %0d after reset", frames_good));
    end_case();
  endtask

  // --------------------------------------------------------------------------------
  initial begin
    #1;
    $display("link unit test, %0d ppm", ppm);
    case_decoder();
    case_startup();
    case_nominal();
    case_bad_frames();
    case_code_errors();
    case_backlog();
    case_link_reset_mid_frame();
    case_link_reset_mid_read();
    case_clock_stop();
    case_frame_timeout();
    case_error_burst();
    case_link_disable();
    case_core_reset();
    begin_case("slot_spacing");
    check(adjacent_slots == 0, $sformatf("%0d slots on adjacent clocks", adjacent_slots));
    end_case();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #7ms;
    $display("  FAIL watchdog at %0.1f us in %s", $realtime / 1000.0, case_name);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule

`default_nettype wire
