// Link clock stopped across its own link reset, with every bridge item checked
`default_nettype none
`timescale 1ns/1fs

module tb_bridge_stop;
  import tb_link_pkg::*;

  localparam int  LINK = 2;
  localparam real CORE_PERIOD = 1000.0 / 55.0;
  localparam real LINK_PERIOD = 1000.0 / 120.0;

  // Zero-delay simulation cannot tear a register, so the testbench does it. A link reset
  // that asserts less than TEAR_WINDOW after an edge is taken to reach the flops of that
  // edge at different times, and a kept bridge register that took a bridge input at that
  // edge keeps its old value in a random half of the bits that changed.
  localparam real TEAR_WINDOW = 1.0;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic tb_rst_n = 1'b0;
  logic core_stop = 1'b1;
  logic rst_n;
  int   seed;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  tc_reset_sync u_core_reset (.clk(core_clk), .arst_n(tb_rst_n), .rst_n(rst_n));

  // Once armed, the link clock stops edges_after edges after the one that takes a
  // publish, and comes back with its first rising edge at resume_at
  logic    link_clk = 1'b0;
  bit      stop_armed = 1'b0, stopped = 1'b0;
  int      edges_after = 0, edges_left = -1;
  realtime resume_at = 0, edge_time = 0;

  initial begin
    forever begin
      link_clk  = 1'b1;
      edge_time = $realtime;
      #(LINK_PERIOD / 2.0);
      link_clk = 1'b0;
      #(LINK_PERIOD / 2.0);
      if (stop_armed && u_link.u_bridge.frame_publish) begin
        stop_armed = 1'b0;
        edges_left = edges_after;
      end
      if (edges_left == 0) begin
        stopped = 1'b1;
        wait (resume_at != 0);
        if (resume_at > $realtime) #(resume_at - $realtime);
        resume_at = 0;
        stopped   = 1'b0;
      end
      if (edges_left >= 0) edges_left--;
    end
  end

  // Device under test, with its counters and edge clock controls left open
  logic [15:0] link_bits = '0;
  logic        link_rst_n, pause, up, host_reset = 1'b0;
  logic        item_valid, item_is_down, item_take = 1'b0, item_drop = 1'b0, slot_valid;
  logic [47:0] item_spectrum;
  logic [31:0] slot_data;
  logic [5:0]  slot_index;

  tc_link #(.LINK(LINK)) u_link (
    .clk(core_clk), .core_stop(core_stop), .rst_n(rst_n), .link_enable(1'b1),
    .link_reset(host_reset), .frame_timeout(16'd0), .waiting(1'b0),
    .item_valid(item_valid), .item_is_down(item_is_down), .item_spectrum(item_spectrum),
    .item_take(item_take), .item_drop(item_drop),
    .slot_valid(slot_valid), .slot_index(slot_index), .slot_data(slot_data),
    .eclk_stop(), .div_reset(), .up(up), .aligned(), .frames_good(), .frames_bad(),
    .code_errors(), .downs(),
    .link_clk(link_clk), .link_bits(link_bits), .link_rst_n(link_rst_n), .pause(pause));

  // The minimum hold is skipped here, because it would only add 128 us of idles to each
  // of the 328 returns. The trained-capture bench checks it.
  initial force u_link.hold_done = 1'b1;

  // Results, with at most four failures shown per return time
  int    passed = 0, failed = 0, case_errors = 0, shown = 0;
  string case_name;

  function automatic void fail(input string message);
    if (shown++ < 4) $display("  FAIL %s: %s (t=%0.3f us)", case_name, message, $realtime / 1000.0);
    case_errors++;
  endfunction

  function automatic void begin_case(input string name);
    case_name   = name;
    case_errors = 0;
    shown       = 0;
    $display("case %s", name);
  endfunction

  function automatic void end_case();
    if (case_errors == 0) begin
      passed++;
      $display("  pass %s", case_name);
    end else begin
      failed++;
      $display("  failed %s", case_name);
    end
  endfunction

  function automatic void summary(input int unfinished);
    $display("%0d passed, %0d failed", passed, failed + unfinished);
    $finish;
  endfunction

  // --------------------------------------------------------------------------------
  // Sender, four bits a pair on each link clock. It finishes a frame that has begun and
  // starts the next one only while pause is low.
  bit         bit_queue [4][$];
  logic       sender_rd [4] = '{default: 1'b0};
  logic [8:0] frame_slots [69][4];
  bit         in_frame = 1'b0;
  int         frame_slot = 0, idle_count = 0, frames_wanted = 0;
  longint     next_spectrum = 64'h0000_0FED_CBA9_8700;
  bit         whole [longint];

  function automatic void send_slot(input logic [8:0] symbols [4]);
    for (int p = 0; p < 4; p++) begin
      logic [10:0] encoded = encode(symbols[p][7:0], symbols[p][8], sender_rd[p]);
      sender_rd[p] = encoded[10];
      for (int i = 0; i < 10; i++) bit_queue[p].push_back(encoded[i]);
    end
  endfunction

  function automatic void next_slot();
    logic [8:0] idle [4] = '{default: {1'b1, 8'hBC}};

    if (!in_frame && idle_count >= 2 && frames_wanted > 0 && !pause) begin
      build_frame(next_spectrum, LINK, FAULT_NONE, frame_slots);
      frames_wanted--;
      in_frame   = 1'b1;
      frame_slot = 0;
    end

    if (in_frame) begin
      send_slot(frame_slots[frame_slot]);
      frame_slot++;
      if (frame_slot == 69) begin
        whole[next_spectrum] = 1'b1;
        next_spectrum++;
        in_frame   = 1'b0;
        idle_count = 0;
      end
    end else begin
      send_slot(idle);
      idle_count++;
    end
  endfunction

  always @(negedge link_clk) begin
    if (bit_queue[0].size() < 4) next_slot();
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 4; i++) link_bits[4*p + i] <= bit_queue[p].pop_front();
  end

  // --------------------------------------------------------------------------------
  // Core side: every frame is taken and streamed, every down item dropped. A frame must
  // be one that was sent whole, later than the frame before it, with its own payload.
  longint  received [$];          // spectrum, or -1 for a down item
  longint  last_spectrum = -1, streamed;
  bit      streaming = 1'b0, item_wrong = 1'b0;
  int      cooldown = 0, expected_index = 0, wrong_items = 0;

  function automatic void item_error(input string message);
    if (!item_wrong) begin
      wrong_items++;
      fail(message);
    end
    item_wrong = 1'b1;
  endfunction

  function automatic logic [31:0] sent_word(input longint spectrum, input int index);
    logic [31:0] word;
    for (int k = 0; k < 4; k++) word[8*k +: 8] = payload_byte(spectrum, 4 * index + k);
    return word;
  endfunction

  always @(posedge core_clk) begin
    item_take <= 1'b0;
    item_drop <= 1'b0;

    // Payload of the frame being streamed
    if (slot_valid && (!streaming || int'(slot_index) != expected_index))
      item_error($sformatf("slot %0d of frame %0h out of order", slot_index, streamed));
    else if (slot_valid && slot_data != sent_word(streamed, expected_index))
      item_error($sformatf("slot %0d of frame %0h holds %h, sent %h", slot_index, streamed,
                           slot_data, sent_word(streamed, expected_index)));
    if (slot_valid) expected_index++;
    if (expected_index == 64) streaming = 1'b0;

    // Items

    if (cooldown > 0) begin
      cooldown--;
    end else if (rst_n && item_valid && !streaming) begin
      if (item_is_down) begin
        received.push_back(-1);
        item_drop <= 1'b1;
      end else begin
        longint spectrum;
        spectrum   = longint'(item_spectrum);
        item_wrong = 1'b0;
        received.push_back(spectrum);
        if (!whole.exists(spectrum))
          item_error($sformatf("frame %0h was never sent whole", spectrum));
        else if (spectrum <= last_spectrum)
          item_error($sformatf("frame %0h after frame %0h", spectrum, last_spectrum));
        last_spectrum  = spectrum;
        streamed       = spectrum;
        streaming      = 1'b1;
        expected_index = 0;
        item_take <= 1'b1;
      end
      cooldown = 1;
    end
  end

  // --------------------------------------------------------------------------------
  // Tear model on the kept write side of the bridge
  typedef struct packed {
    logic [10:0] address;
    logic [10:0] base_even;
    logic [10:0] base_odd;
    logic [5:0]  count;
    logic [5:0]  gray;
  } kept_t;

  bit      input_high = 1'b0;
  int      window_hits = 0, tears = 0;
  realtime reset_expected = 0;
  real     return_offset;

  function automatic kept_t kept_now();
    kept_t value;
    value.address   = u_link.u_bridge.write_address;
    value.base_even = u_link.u_bridge.base_pair[0];
    value.base_odd  = u_link.u_bridge.base_pair[1];
    value.count     = u_link.u_bridge.write_count;
    value.gray      = u_link.u_bridge.write_gray;
    return value;
  endfunction

  // The tear is placed 1 ps after the edge rather than at the reset, because the core
  // side samples the gray count on the very core edge that asserts the link reset, and a
  // torn flop never shows the new value at all.
  always @(posedge link_clk) begin
    kept_t previous, changed, torn;
    previous   = kept_now();
    input_high = u_link.u_bridge.frame_begin || u_link.u_bridge.write_valid
                 || u_link.u_bridge.frame_publish;
    if (input_high && reset_expected > $realtime && reset_expected - $realtime < TEAR_WINDOW) begin
      #0.001;
      changed = kept_now() ^ previous;
      if (changed != '0) begin
        torn = kept_now() ^ (changed & kept_t'($bits(kept_t)'({$urandom(), $urandom()})));
        u_link.u_bridge.write_address = torn.address;
        u_link.u_bridge.base_pair[0]  = torn.base_even;
        u_link.u_bridge.base_pair[1]  = torn.base_odd;
        u_link.u_bridge.write_count   = torn.count;
        u_link.u_bridge.write_gray    = torn.gray;
        tears++;
        $display("  return at %0.3f ns: kept registers %h to %h, torn to %h", return_offset,
                 previous, previous ^ changed, torn);
      end
    end
  end

  always @(negedge link_rst_n) begin
    if (rst_n && $realtime - edge_time < TEAR_WINDOW && input_high) window_hits++;
  end

  // Frames counted in by the write side, from the Gray count that crosses to the core
  logic [5:0] count_seen = '0, count_now;
  int         published = 0;

  always @(posedge link_clk) begin
    count_now[5] = u_link.u_bridge.write_gray[5];
    for (int i = 4; i >= 0; i--) count_now[i] = count_now[i+1] ^ u_link.u_bridge.write_gray[i];
    if (rst_n) published += int'(6'(count_now - count_seen));
    count_seen = count_now;
  end

  // --------------------------------------------------------------------------------
  // Helpers
  task automatic cycles(input int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic wait_up(input real timeout_us);
    realtime start = $realtime;
    while (!(up && !pause) && $realtime - start < timeout_us * 1000.0) @(posedge core_clk);
    if (!(up && !pause)) fail("link did not come up");
  endtask

  task automatic wait_received(input longint spectrum, input real timeout_us);
    realtime start = $realtime;
    while (last_spectrum < spectrum && $realtime - start < timeout_us * 1000.0) @(posedge core_clk);
    if (last_spectrum < spectrum) fail($sformatf("frame %0h not read", spectrum));
  endtask

  task automatic core_reset();
    @(posedge core_clk);
    core_stop <= 1'b1;
    repeat (4) @(posedge core_clk);
    tb_rst_n <= 1'b0;
    cycles(20);
    @(posedge core_clk);
    tb_rst_n  <= 1'b1;
    core_stop <= 1'b0;
    streaming     = 1'b0;
    cooldown      = 0;
    last_spectrum = -1;
  endtask

  // Frames that must all arrive: the ones sent while the link is up and clear of a stop
  task automatic send_frames(input int count);
    longint first = next_spectrum;
    frames_wanted = count;
    wait_received(first + count - 1, 20.0 * count);
    for (longint s = first; s < first + count; s++) begin
      bit found = 1'b0;
      foreach (received[i]) if (received[i] == s) found = 1'b1;
      if (!found) fail($sformatf("frame %0h lost", s));
    end
  endtask

  // Stop the link clock at a publish, take the link down, and bring the clock back offset
  // ns from the link reset assertion
  realtime reset_delay = 0;

  task automatic stop_and_return(input real offset, input bit by_host, input int edges,
                                 output realtime seen);
    realtime stop_raised, predicted;

    edges_after   = edges;
    stop_armed    = 1'b1;
    frames_wanted = 1;
    while (!stopped) @(posedge core_clk);
    if (by_host) host_reset <= 1'b1;
    @(posedge u_link.u_monitor.link_stop);
    stop_raised   = $realtime;
    predicted     = stop_raised + reset_delay;
    resume_at     = predicted + offset;
    return_offset = offset;
    if (reset_delay != 0) reset_expected = predicted;
    @(negedge link_rst_n);
    reset_expected = 0;
    seen = $realtime - stop_raised;
    if (reset_delay != 0 && ($realtime - predicted > 0.001 || predicted - $realtime > 0.001))
      fail($sformatf("link reset %0.3f ns after the stop, expected %0.3f", seen, reset_delay));
    while (stopped) @(posedge core_clk);
    cycles(60);
    host_reset <= 1'b0;
    wait_up(by_host ? 50.0 : 100.0);
  endtask

  function automatic string items_text(input longint items [$]);
    string text = "";
    foreach (items[i]) text = {text, items[i] < 0 ? " down" : $sformatf(" %0h", items[i][15:0])};
    return text;
  endfunction

  // --------------------------------------------------------------------------------
  // Cases
  task automatic case_startup();
    begin_case("startup");
    cycles(10);
    tb_rst_n <= 1'b1;
    core_stop <= 1'b0;
    wait_up(100.0);
    send_frames(4);
    end_case();
  endtask

  // The link reset follows the stop after the monitor's bound when no acknowledge comes
  task automatic case_reset_delay();
    realtime seen;
    begin_case("reset_delay_without_clock");
    stop_and_return(1000.0, 1'b1, 0, seen);
    reset_delay = seen;
    $display("  link reset %0.3f ns (%0.2f core cycles) after the stop", seen, seen / CORE_PERIOD);
    if (seen < 7.5 * CORE_PERIOD || seen > 9.5 * CORE_PERIOD) fail("link reset not at the stop bound");
    send_frames(3);
    end_case();
  endtask

  // Each return must read as the stopped frame or nothing, one down item and the three
  // frames sent after the link came back
  task automatic case_sweep(input string name, input bit by_host, input int edges,
                            input real first, input real step, input int count);
    int failing = 0, kept = 0, hits = window_hits, torn = tears, reads = 0;
    int first_published = published;
    begin_case(name);
    for (int i = 0; i < count; i++) begin
      real     offset = first + real'(i) * step;
      int      errors = case_errors, first_item = received.size();
      longint  stopped_frame, expected [$];
      realtime seen;
      shown = 0;
      stop_and_return(offset, by_host, edges, seen);
      stopped_frame = next_spectrum - 1;
      send_frames(3);
      if (received.size() > first_item && received[first_item] == stopped_frame) begin
        expected.push_back(stopped_frame);
        kept++;
      end
      expected.push_back(-1);
      for (longint s = stopped_frame + 1; s < next_spectrum; s++) expected.push_back(s);
      foreach (received[k]) if (k >= first_item && received[k] >= 0) reads++;
      if (received[first_item:$] != expected)
        fail($sformatf("items%s after the stop, expected%s", items_text(received[first_item:$]),
                       items_text(expected)));
      if (case_errors != errors) begin
        failing++;
        $display("  return at %0.3f ns: wrong or missing items", offset);
        core_reset();
        wait_up(100.0);
      end
    end
    $display("  %0d return times from %0.3f to %0.3f ns, %0d with items wrong", count, first,
             first + real'(count - 1) * step, failing);
    $display("  stopped frame read after %0d returns and dropped after %0d", kept, count - kept);
    $display("  %0d frames counted in by the write side, %0d read", published - first_published, reads);
    $display("  %0d resets within %0.1f ns of an edge that took a bridge input, tear model applied %0d times",
             window_hits - hits, TEAR_WINDOW, tears - torn);
    end_case();
  endtask

  task automatic case_totals();
    int frames = 0, down_items = 0;
    begin_case("items_checked");
    foreach (received[i]) if (received[i] < 0) down_items++; else frames++;
    $display("  %0d frames and %0d down items read, %0d wrong", frames, down_items, wrong_items);
    if (wrong_items != 0) fail("wrong items reached the core side");
    end_case();
  endtask

  // --------------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("bridge stop test, seed %0d", seed);
    case_startup();
    case_reset_delay();
    // Stopped with the publish still at the bridge inputs, then one edge further in
    for (int edges = 0; edges < 2; edges++) begin
      case_sweep($sformatf("host_reset_publish_%0d", edges), 1'b1, edges,
                 -2.0 * LINK_PERIOD + LINK_PERIOD / 64.0, LINK_PERIOD / 32.0, 128);
      case_sweep($sformatf("late_return_publish_%0d", edges), 1'b1, edges, 50.0, 100.0, 20);
      case_sweep($sformatf("clock_loss_publish_%0d", edges), 1'b0, edges,
                 -LINK_PERIOD + LINK_PERIOD / 16.0, LINK_PERIOD / 8.0, 16);
    end
    case_totals();
    summary(0);
  end

  initial begin
    #20ms;
    $display("  FAIL watchdog at %0.1f us in %s", $realtime / 1000.0, case_name);
    summary(1);
  end

endmodule

`default_nettype wire
