// Trace capture and SDRAM controller testbench with a behavioural tap and SDRAM
`default_nettype none
`timescale 1ps/1fs

module tb_trace;

  localparam time CORE_PERIOD  = 18182;  // 55 MHz
  localparam time SDRAM_PERIOD = 10000;  // 100 MHz

  // Board delays, the middle of the ranges in the interface timing budget
  localparam time CLOCK_OUT_DELAY = 4500;
  localparam time PIN_OUT_DELAY   = 4500;
  localparam time RETURN_DELAY    = 1000;

  // Memory reduced to 32768 words (511 records) so that a full stop is reached in
  // simulation, and retention scaled by 1/8 with it (1024 refresh rows, 8 ms)
  localparam int MEMORY_WORDS    = 32768;
  localparam int HEADER_WORDS    = 2;
  localparam int RECORD_WORDS    = 64;
  localparam int FULL_FRAMES     = (MEMORY_WORDS - HEADER_WORDS) / RECORD_WORDS;
  localparam int WINDOW_TIMEOUT  = 32;

  localparam logic [1:0] IDLE = 2'd0, ARMED = 2'd1, CAPTURING = 2'd2, DONE = 2'd3;
  localparam logic [2:0] NONE = 3'd0, FULL = 3'd1, GAP = 3'd2, ABORT = 3'd3,
                         SDRAM_RESET = 3'd4, OVERRUN = 3'd5;

  logic clk = 1'b0;
  logic sdram_clk = 1'b0;
  logic rst_n = 1'b0;
  logic sdram_rst_n = 1'b0;

  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(SDRAM_PERIOD / 2) sdram_clk = ~sdram_clk;

  // DUT
  logic        arm = 1'b0;
  logic [1:0]  trace_link = 2'd0;
  logic [47:0] trace_start = '0;
  logic [31:0] read_base = '0;
  logic [1:0]  tap_link;
  logic        trace_take = 1'b0;
  logic [47:0] trace_spectrum = '0;
  logic        trace_slot_valid = 1'b0;
  logic [31:0] trace_slot_data = '0;
  logic        window_request = 1'b0;
  logic [14:0] window_address = '0;
  logic        window_ready;
  logic        window_refused;
  logic [31:0] window_data;
  logic        window_refusal_taken;
  logic [31:0] trace_status;
  logic [31:0] trace_frames;
  logic [47:0] trace_stop_spectrum;
  logic        cke, cs_n, ras_n, cas_n, we_n;
  logic [1:0]  ba, dqm;
  logic [12:0] a;
  logic [15:0] dq_out, dq_in;
  logic [15:0] dq_oe_n;

  tc_trace #(.MEMORY_WORDS(MEMORY_WORDS)) dut (
    .clk(clk), .rst_n(rst_n),
    .arm(arm), .trace_link(trace_link), .trace_start(trace_start), .read_base(read_base),
    .tap_link(tap_link),
    .trace_take(trace_take), .trace_spectrum(trace_spectrum),
    .trace_slot_valid(trace_slot_valid), .trace_slot_data(trace_slot_data),
    .window_request(window_request), .window_address(window_address),
    .window_ready(window_ready), .window_refused(window_refused), .window_data(window_data),
    .window_refusal_taken(window_refusal_taken),
    .trace_status(trace_status), .trace_frames(trace_frames),
    .trace_stop_spectrum(trace_stop_spectrum),
    .sdram_clk(sdram_clk), .sdram_rst_n(sdram_rst_n),
    .sdram_cke(cke), .sdram_cs_n(cs_n), .sdram_ras_n(ras_n), .sdram_cas_n(cas_n),
    .sdram_we_n(we_n), .sdram_ba(ba), .sdram_a(a), .sdram_dqm(dqm),
    .sdram_dq_out(dq_out), .sdram_dq_oe_n(dq_oe_n), .sdram_dq_in(dq_in));

  // Board: the SDRAM clock is the inverted sdram clock, as the output DDR cell sends it
  wire        pin_clk, pin_cke, pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n;
  wire [1:0]  pin_ba, pin_dqm;
  wire [12:0] pin_a;
  wire [15:0] pin_dq;

  assign #(CLOCK_OUT_DELAY) pin_clk = ~sdram_clk;
  assign #(PIN_OUT_DELAY) {pin_cke, pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n, pin_ba, pin_dqm, pin_a} =
    {cke, cs_n, ras_n, cas_n, we_n, ba, dqm, a};
  logic [15:0] dq_oe_n_late, dq_out_late, dq_return;

  assign #(PIN_OUT_DELAY) {dq_oe_n_late, dq_out_late} = {dq_oe_n, dq_out};
  for (genvar pin = 0; pin < 16; pin++) begin : g_dq
    assign pin_dq[pin] = dq_oe_n_late[pin] ? 1'bz : dq_out_late[pin];
  end
  assign dq_return = pin_dq;
  assign #(RETURN_DELAY) dq_in = dq_return;

  sdram_model #(
    .ADDRESS_BITS(17), .REFRESH_ROWS(1024), .RETENTION(64'd8_000_000_000)
  ) u_memory (
    .clk(pin_clk), .cke(pin_cke), .cs_n(pin_cs_n), .ras_n(pin_ras_n), .cas_n(pin_cas_n),
    .we_n(pin_we_n), .ba(pin_ba), .a(pin_a), .dqm(pin_dqm), .dq(pin_dq));

  // The bench takes every answer at once, so a refusal counts one cycle after it
  assign window_refusal_taken = window_ready && window_refused;

  // Results
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  function automatic logic [1:0] state_of();
    return trace_status[1:0];
  endfunction

  function automatic logic [2:0] reason_of();
    return trace_status[10:8];
  endfunction

  function automatic bit ready_of();
    return trace_status[2];
  endfunction

  function automatic logic [15:0] refused_of();
    return trace_status[31:16];
  endfunction

  // Unused status bits must read 0
  bit status_unused_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n && (trace_status[3] || trace_status[7:6] != 2'b00 || trace_status[15:11] != '0))
      status_unused_seen <= 1'b1;
  end

  // Stimulus changes and checks happen 1 ps after the edge, never at it
  task automatic tick(input int cycles = 1);
    repeat (cycles) begin
      @(posedge clk);
      #1;
    end
  endtask

  // Payload of slot k of spectrum s
  function automatic logic [31:0] slot_word(input logic [47:0] s, input int k);
    logic [31:0] mixed;
    mixed = s[31:0] * 32'h9E37_79B1 ^ 32'(k) * 32'h85EB_CA77 ^ {s[47:32], 16'h5A3C};
    return mixed ^ (mixed >> 15);
  endfunction

  // Tap source. Slots follow the take after take_gap idle cycles, with slot_gap idle
  // cycles between slots.
  bit cut_frame = 1'b0;

  task automatic send_frame(input logic [47:0] s, input int take_gap = 3, input int slot_gap = 0,
                            input int idle = 2);
    trace_take     <= 1'b1;
    trace_spectrum <= s;
    tick();
    trace_take     <= 1'b0;
    trace_spectrum <= 48'hDEAD_BEEF_0000;
    tick(take_gap);
    for (int k = 0; k < 64; k++) begin
      if (cut_frame && k == 30) break;
      trace_slot_valid <= 1'b1;
      trace_slot_data  <= slot_word(s, k);
      tick();
      trace_slot_valid <= 1'b0;
      trace_slot_data  <= 32'hFFFF_FFFF;
      tick(slot_gap);
    end
    tick(idle);
  endtask

  // Frames at the corner turn's peak: 16 at once, then 8 per 1024 cycles
  task automatic send_frames(input logic [47:0] first, input int count);
    for (int index = 0; index < count; index++) begin
      if (index >= 16 && index % 8 == 0) tick(1024 - 8 * 70);
      send_frame(first + 48'(index));
    end
  endtask

  // Host
  task automatic arm_trace(input logic [47:0] start, input logic [1:0] link = 2'd1);
    tick();
    trace_start <= start;
    trace_link  <= link;
    arm         <= 1'b1;
    tick();
    arm         <= 1'b0;
    tick();
  endtask

  int window_latency_max = 0;

  task automatic window_read(input logic [14:0] address, output logic [31:0] data,
                             output bit answered);
    int cycles;
    window_request <= 1'b1;
    window_address <= address;
    tick();
    window_request <= 1'b0;
    cycles   = 1;
    answered = 1'b0;
    data     = '0;
    while (cycles <= WINDOW_TIMEOUT) begin
      if (window_ready) begin
        answered = 1'b1;
        data     = window_data;
        break;
      end
      tick();
      cycles++;
    end
    if (cycles > window_latency_max) window_latency_max = cycles;
  endtask

  task automatic wait_state(input logic [1:0] state, input int limit = 200000);
    for (int cycle = 0; cycle < limit && state_of() != state; cycle++) begin
      tick();
    end
  endtask

  task automatic wait_ready(input int limit = 30000);
    for (int cycle = 0; cycle < limit && !ready_of(); cycle++) begin
      tick();
    end
  endtask

  // Reads the header and records [0, frames) and compares them with spectra first,
  // first + 1, ...
  task automatic check_readback(input logic [47:0] first, input int frames, input string what);
    logic [31:0] data, sent;
    bit          answered;
    int          errors, unanswered, words;
    errors     = 0;
    unanswered = 0;
    words      = HEADER_WORDS + frames * RECORD_WORDS;
    read_base <= '0;
    for (int w = 0; w < words; w++) begin
      if (w == 0)                 sent = first[31:0];
      else if (w < HEADER_WORDS)  sent = {16'h0000, first[47:32]};
      else                        sent = slot_word(first + 48'((w - HEADER_WORDS) / RECORD_WORDS),
                                                   (w - HEADER_WORDS) % RECORD_WORDS);
      window_read(15'(w), data, answered);
      if (!answered) unanswered++;
      else if (data !== sent) begin
        if (errors < 5)
          $display("  %s: word %0d read %h, sent %h", what, w, data, sent);
        errors++;
      end
    end
    check(unanswered == 0, $sformatf("%s: %0d window reads unanswered", what, unanswered));
    check(errors == 0, $sformatf("%s: %0d of %0d words differ", what, errors, words));
  endtask

  // Stimulus
  logic [31:0] data;
  bit          answered;
  logic [15:0] refused_before;

  initial begin
    // Access in the first cycle after the core reset ends, SDRAM still in reset
    tick(5);
    rst_n = 1'b1;
    arm            <= 1'b1;
    window_request <= 1'b1;
    window_address <= 15'd0;
    tick();
    arm            <= 1'b0;
    window_request <= 1'b0;
    check(window_ready && window_data == 0, "window read after core reset answered with 0");
    tick(4);
    check(state_of() == IDLE, "arm refused while the SDRAM is in reset");
    check(refused_of() == 16'd1, "refused window read counted");

    // Access in the first cycle after the sdram reset ends, SDRAM not yet initialized
    repeat (3) @(posedge sdram_clk);
    #1 sdram_rst_n = 1'b1;
    tick();
    window_read(15'd0, data, answered);
    tick();
    check(answered && data == 0 && refused_of() == 16'd2,
          "window read during SDRAM initialization refused");
    wait_ready();
    check(ready_of(), "SDRAM ready after initialization");

    // Access in the first cycle with ready
    arm_trace(48'h0001_2345_0000 + 48'd1000);
    check(state_of() == ARMED && tap_link == 2'd1, "armed in the first cycle with ready");

    // Capture of 300 frames ending at a gap, frames before the start ignored
    fork
      begin
        send_frames(48'h0001_2345_0000 + 48'd990, 310);
        send_frame(48'h0001_2345_0000 + 48'd1301);
      end
      begin
        wait_state(CAPTURING);
        window_read(15'd0, data, answered);
        check(answered && data == 0, "window read during capture returns 0");
      end
    join
    wait_state(DONE);
    check(state_of() == DONE && reason_of() == GAP, "gap stops the capture");
    check(trace_frames == 32'd300, $sformatf("gap: %0d frames stored", trace_frames));
    check(trace_stop_spectrum == 48'h0001_2345_0000 + 48'd1301, "gap: stop spectrum");
    check(refused_of() == 16'd3, "window read during capture counted");
    check_readback(48'h0001_2345_0000 + 48'd1000, 300, "gap readback");

    // Read base offset into the third record
    read_base <= 32'(HEADER_WORDS + 2 * RECORD_WORDS);
    tick();
    window_read(15'd5, data, answered);
    check(answered && data == slot_word(48'h0001_2345_0000 + 48'd1002, 5), "read base offset");
    read_base <= '0;

    // Stop on full
    arm_trace(48'd5000, 2'd2);
    send_frames(48'd5000, FULL_FRAMES + 4);
    wait_state(DONE);
    check(reason_of() == FULL, "memory full stops the capture");
    check(trace_frames == 32'(FULL_FRAMES), $sformatf("full: %0d frames stored", trace_frames));
    check(trace_stop_spectrum == 48'd5000 + 48'(FULL_FRAMES), "full: stop spectrum");
    check_readback(48'd5000, FULL_FRAMES, "full readback");

    // Abort in the middle of a frame
    arm_trace(48'd7000);
    fork
      send_frames(48'd7000, 21);
      begin
        wait (trace_frames == 32'd20);
        tick(30);
        arm <= 1'b1;
        tick();
        arm <= 1'b0;
      end
    join
    wait_state(DONE);
    check(reason_of() == ABORT, "abort stops the capture");
    check(trace_frames == 32'd20, $sformatf("abort: %0d frames stored", trace_frames));
    check(trace_stop_spectrum == 48'd7020, "abort: stop spectrum is the cut frame");
    check_readback(48'd7000, 20, "abort readback");

    // SDRAM reset in the middle of a capture, a 25 ns pulse
    arm_trace(48'd9000);
    fork
      send_frames(48'd9000, 40);
      begin
        wait (trace_frames == 32'd17);
        tick(20);
        #3000 sdram_rst_n = 1'b0;
        #25000;
        @(negedge sdram_clk) sdram_rst_n = 1'b1;
      end
    join
    check(state_of() == DONE && reason_of() == SDRAM_RESET, "sdram reset stops the capture");
    check(trace_frames == 32'd17, $sformatf("sdram reset: %0d frames stored", trace_frames));
    check(!ready_of(), "not ready while the SDRAM initializes again");
    refused_before = refused_of();
    arm_trace(48'd9100);
    check(state_of() == DONE, "arm refused during initialization");
    window_read(15'd0, data, answered);
    tick();
    check(answered && data == 0 && refused_of() == refused_before + 16'd1,
          "window read refused during initialization");
    wait_ready();
    check(ready_of(), "ready again after the sdram reset");
    arm_trace(48'd9200);
    send_frames(48'd9200, 12);
    send_frame(48'd9100);
    wait_state(DONE);
    check(reason_of() == GAP && trace_frames == 32'd12, "capture after the sdram reset");
    check_readback(48'd9200, 12, "readback after the sdram reset");

    // Core reset in the middle of a capture
    arm_trace(48'd11000);
    fork
      send_frames(48'd11000, 30);
      begin
        wait (trace_frames == 32'd9);
        tick(7);
        #2000 rst_n = 1'b0;
        tick(3);
        rst_n = 1'b1;
        arm            <= 1'b1;
        window_request <= 1'b1;
        window_address <= 15'd0;
        tick();
        arm            <= 1'b0;
        window_request <= 1'b0;
        check(window_ready && window_data == 0, "window read after core reset refused");
        check(state_of() == IDLE && trace_frames == 0, "idle after core reset, arm refused");
      end
    join
    wait_ready(200);
    check(ready_of(), "ready soon after a core reset alone");
    arm_trace(48'd12000);
    send_frames(48'd12000, 25);
    send_frame(48'd12030);
    wait_state(DONE);
    check(reason_of() == GAP && trace_frames == 32'd25, "capture after the core reset");
    check_readback(48'd12000, 25, "readback after the core reset");

    // Frames faster than the corner turn can deliver overrun the FIFO
    arm_trace(48'd20000);
    for (int index = 0; index < FULL_FRAMES && reason_of() == NONE; index++)
      send_frame(48'd20000 + 48'(index), 0, 0, 1);
    wait_state(DONE);
    check(reason_of() == OVERRUN, $sformatf("back-to-back frames overrun (reason %0d)", reason_of()));
    check(trace_frames > 32'd100 && trace_frames < 32'(FULL_FRAMES),
          $sformatf("overrun: %0d frames stored", trace_frames));
    check_readback(48'd20000, int'(trace_frames), "overrun readback");

    // Protocol, refresh and window latency
    check(u_memory.protocol_errors == 0,
          $sformatf("%0d SDRAM protocol faults", u_memory.protocol_errors));
    check(u_memory.refreshes > 1000, $sformatf("%0d refreshes", u_memory.refreshes));
    check(u_memory.refresh_interval_max <= 64'd7_812_500,
          $sformatf("longest refresh interval %0d ps", u_memory.refresh_interval_max));
    check(window_latency_max < WINDOW_TIMEOUT - 4,
          $sformatf("longest window read %0d core cycles", window_latency_max));
    $display("longest refresh interval %0d ps, %0d refreshes, longest window read %0d cycles",
             u_memory.refresh_interval_max, u_memory.refreshes, window_latency_max);

    check(!status_unused_seen, "unused trace status bits stayed 0");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Time limit
  initial begin
    #100_000_000_000;
    $display("FAIL time limit");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule

`default_nettype wire
