// SDRAM read capture across the board round trip, in four-state simulation
`default_nettype none
`timescale 1ps/1fs

module tb_sdram_sweep #(
  // Device and I/O cell input register figures of the interface timing budget. The input
  // delay is the fast end of the cell's path, and any value in its range gives the same
  // results, because r is stepped as a whole.
  parameter longint T_AC          = 5400,
  parameter longint T_OH          = 3000,
  parameter longint CAPTURE_SETUP = 320,
  parameter longint CAPTURE_HOLD  = 260,
  parameter longint INPUT_DELAY   = 600,
  // Round trip r that the budget covers, and the mismatch between DQ traces
  parameter longint BUDGET_LOW    = 3700,
  parameter longint BUDGET_HIGH   = 7600,
  parameter longint MISMATCH      = 200
);

  localparam time SDRAM_PERIOD = 10000;  // 100 MHz
  localparam int  CAS_LATENCY  = 3;
  localparam int  CAPTURE_EDGE = CAS_LATENCY + 1;

  // The device clock and commands leave with no delay and the return path carries all of
  // r, because only the round trip enters the read capture. Holding the clock still also
  // lets one simulation step r without a glitch on the device clock.
  localparam time CLOCK_PATH = 0;

  // Read window in r from the same figures. The device edges fall at T/2 + k T after the
  // READ, the word launched after edge CL - 1 holds until tOH after edge CL, and the
  // capture edge is CL + 1 periods after the READ.
  localparam longint WINDOW_LOW  = CAPTURE_EDGE * SDRAM_PERIOD - SDRAM_PERIOD / 2
                                   - CAS_LATENCY * SDRAM_PERIOD - T_OH + CAPTURE_HOLD;
  localparam longint WINDOW_HIGH = CAPTURE_EDGE * SDRAM_PERIOD - SDRAM_PERIOD / 2
                                   - (CAS_LATENCY - 1) * SDRAM_PERIOD - T_AC - CAPTURE_SETUP;

  // A point this far outside the window must fail
  localparam longint CLEAR_OF_WINDOW = 500;

  // Points within 1 ps of the setup and hold limits count as violations. Every delay of
  // the bench is a multiple of 10 ps, so no event can land on the 1 ps guard itself.
  localparam time GUARD  = 1;
  localparam time WINDOW = CAPTURE_SETUP + CAPTURE_HOLD + 2 * GUARD;

  logic sdram_clk = 1'b0;
  logic rst_n = 1'b0;

  always #(SDRAM_PERIOD / 2) sdram_clk = ~sdram_clk;

  // DUT
  logic        ready;
  logic        write_request = 1'b0;
  logic [23:0] write_address = '0;
  logic        write_valid = 1'b0;
  logic [15:0] write_data = '0;
  logic        write_ready;
  logic        read_request = 1'b0;
  logic [23:0] read_address = '0;
  logic        read_valid;
  logic [31:0] read_data;
  logic        cke, cs_n, ras_n, cas_n, we_n;
  logic [1:0]  ba, dqm;
  logic [12:0] a;
  logic [15:0] dq_out, dq_oe_n, dq_in;

  tc_sdram #(.INIT_CYCLES(1100)) dut (
    .clk(sdram_clk), .rst_n(rst_n), .ready(ready),
    .write_request(write_request), .write_address(write_address), .write_valid(write_valid),
    .write_data(write_data), .write_ready(write_ready),
    .read_request(read_request), .read_address(read_address), .read_valid(read_valid),
    .read_data(read_data),
    .sdram_cke(cke), .sdram_cs_n(cs_n), .sdram_ras_n(ras_n), .sdram_cas_n(cas_n),
    .sdram_we_n(we_n), .sdram_ba(ba), .sdram_a(a), .sdram_dqm(dqm),
    .sdram_dq_out(dq_out), .sdram_dq_oe_n(dq_oe_n), .sdram_dq_in(dq_in));

  // Board out, with the inverted clock of the output DDR cell
  logic        pin_clk = 1'b1;
  logic        pin_cke = 1'b0, pin_cs_n = 1'b1, pin_ras_n = 1'b1, pin_cas_n = 1'b1;
  logic        pin_we_n = 1'b1;
  logic [1:0]  pin_ba = '0, pin_dqm = '1;
  logic [12:0] pin_a = '0;
  logic [15:0] pin_dq_oe_n = '1, pin_dq_out = '0;
  wire  [15:0] pin_dq;

  always @(sdram_clk) pin_clk <= #(CLOCK_PATH) ~sdram_clk;
  always @(cke, cs_n, ras_n, cas_n, we_n, ba, dqm, a, dq_oe_n, dq_out)
    {pin_cke, pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n, pin_ba, pin_dqm, pin_a, pin_dq_oe_n,
     pin_dq_out} <= #(CLOCK_PATH) {cke, cs_n, ras_n, cas_n, we_n, ba, dqm, a, dq_oe_n, dq_out};
  for (genvar pin = 0; pin < 16; pin++) begin : g_dq
    assign pin_dq[pin] = pin_dq_oe_n[pin] ? 1'bz : pin_dq_out[pin];
  end

  sdram_model #(
    .ADDRESS_BITS(17), .T_AC(T_AC), .T_OH(T_OH), .POWER_UP(10_000_000),
    .REFRESH_ROWS(1024), .RETENTION(64'd8_000_000_000)
  ) u_memory (
    .clk(pin_clk), .cke(pin_cke), .cs_n(pin_cs_n), .ras_n(pin_ras_n), .cas_n(pin_cas_n),
    .we_n(pin_we_n), .ba(pin_ba), .a(pin_a), .dqm(pin_dqm), .dq(pin_dq));

  // Board back and the capture register input. The bench sees the register input
  // CAPTURE_HOLD + GUARD ahead of time, so that at each clock edge it already knows
  // whether a bit changes within the setup and hold of that edge. Such a bit is passed
  // on as X, and so is the model's own X between tOH and tAC. Transport delays are used
  // because an inertial delay longer than the X pulse would swallow it.
  //
  // Each DQ bit returns bit_offset later than r, which is therefore the earliest bit's
  // round trip.
  time         round_trip = 5500;
  time         return_delay;
  longint      bit_offset [16];
  logic [15:0] register_ahead = 'z;

  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_capture
    int changes = 0;
    int changes_late = 0;

    always @(pin_dq[bit_index])
      register_ahead[bit_index] <= #(return_delay + bit_offset[bit_index]) pin_dq[bit_index];

    always @(register_ahead[bit_index]) changes = changes + 1;
    always @(changes) changes_late <= #(WINDOW) changes;
    assign dq_in[bit_index] = (changes != changes_late) ? 1'bx : register_ahead[bit_index];
  end

  // Client, with three bursts of 16 words
  logic [23:0] addresses [3];
  logic [15:0] words [3][16];

  task automatic write_burst(input int burst);
    int index;
    index = 0;
    @(negedge sdram_clk);
    write_request = 1'b1;
    write_address = addresses[burst];
    write_valid   = 1'b1;
    write_data    = words[burst][0];
    while (index < 16) begin
      @(posedge sdram_clk);
      if (write_ready) begin
        index++;
        #1;
        if (index < 16) begin
          write_address = addresses[burst] + 24'(index);
          write_data    = words[burst][index];
        end
      end
    end
    #1;
    write_request = 1'b0;
    write_valid   = 1'b0;

    // The controller keeps a burst open while the request stays high, so the next burst
    // must wait until this one has been terminated
    repeat (4) @(posedge sdram_clk);
  endtask

  task automatic read_pair(input logic [23:0] address, output logic [31:0] data,
                           output bit answered);
    int cycles;
    @(negedge sdram_clk);
    read_request = 1'b1;
    read_address = address;
    answered     = 1'b0;
    data         = 'x;
    for (cycles = 0; cycles < 200 && !answered; cycles++) begin
      @(posedge sdram_clk);
      if (read_valid) begin
        answered = 1'b1;
        data     = read_data;
      end
    end
    #1 read_request = 1'b0;
  endtask

  // Write and read back three bursts: walking one in bank 0 up to the end of its page,
  // walking zero from the start of bank 1, and random words in bank 3
  int    mismatches;
  int    unanswered;
  string first_mismatch;

  task automatic run_point(input int salt);
    logic [31:0] data;
    bit          answered;
    int unsigned random_state;

    addresses[0] = {2'd0, 13'(100 + salt), 9'd496};
    addresses[1] = {2'd1, 13'(300 + salt), 9'd0};
    addresses[2] = {2'd3, 13'(500 + salt), 9'd200};
    random_state = 32'h1234_5678 ^ 32'(salt) * 32'h9E37_79B9;
    for (int k = 0; k < 16; k++) begin
      words[0][k]  = 16'd1 << ((k + salt) % 16);
      words[1][k]  = ~(16'd1 << ((k + salt) % 16));
      random_state = random_state * 32'd1664525 + 32'd1013904223;
      words[2][k]  = random_state[31:16];
    end

    mismatches = 0;
    unanswered = 0;
    for (int b = 0; b < 3; b++) write_burst(b);
    for (int b = 0; b < 3; b++) begin
      for (int k = 0; k < 16; k += 2) begin
        read_pair(addresses[b] + 24'(k), data, answered);
        if (!answered) unanswered++;
        else if (data !== {words[b][k + 1], words[b][k]}) begin
          if (mismatches == 0)
            first_mismatch = $sformatf("bank %0d column %0d read %h, written %h",
                                       addresses[b][23:22], addresses[b][8:0] + 9'(k), data,
                                       {words[b][k + 1], words[b][k]});
          mismatches++;
        end
      end
    end
  endtask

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

  function automatic string ns(input longint value);
    return $sformatf("%0d.%02d", value / 1000, (value % 1000) / 10);
  endfunction

  // Sweep points from +start_ps to +stop_ps by +step_ps, plus both ends of the budget
  longint points [$];
  bit     results [$];
  longint start_ps, stop_ps, step_ps, spread;
  longint pass_low, pass_high, fail_low, fail_high;
  int     low_failures, high_failures, inside_points;
  string  verdict, role, pattern, offsets;

  function automatic void add_point(input longint r);
    foreach (points[i]) begin
      if (points[i] == r) return;
      if (points[i] > r) begin
        points.insert(i, r);
        return;
      end
    end
  endfunction

  initial begin
    if (!$value$plusargs("start_ps=%d", start_ps)) start_ps = 1000;
    if (!$value$plusargs("stop_ps=%d", stop_ps)) stop_ps = 11000;
    if (!$value$plusargs("step_ps=%d", step_ps)) step_ps = 500;

    // Per-bit return delays: +spread=alternate puts the odd bits the whole mismatch
    // (+spread_ps) behind the even ones, +spread=ramp spreads it evenly from bit 0 to
    // bit 15 in steps rounded to 10 ps
    if (!$value$plusargs("spread=%s", pattern)) pattern = "none";
    if (!$value$plusargs("spread_ps=%d", spread)) spread = MISMATCH;
    if (pattern == "none") spread = 0;
    for (int k = 0; k < 16; k++) begin
      if (pattern == "alternate") bit_offset[k] = k % 2 ? spread : 0;
      if (pattern == "ramp")      bit_offset[k] = (k * spread + 75) / 150 * 10;
    end
    offsets = "";
    for (int k = 0; k < 16; k++) offsets = {offsets, $sformatf(" %0d", bit_offset[k])};

    for (longint r = start_ps; r <= stop_ps; r += step_ps) points.push_back(r);
    add_point(BUDGET_LOW - spread);
    add_point(BUDGET_LOW);
    add_point(BUDGET_HIGH - spread);
    add_point(BUDGET_HIGH);

    $display("tAC %s, tOH %s, capture setup %s, hold %s, input delay %s ns, capture %0d edges after READ",
             ns(T_AC), ns(T_OH), ns(CAPTURE_SETUP), ns(CAPTURE_HOLD), ns(INPUT_DELAY),
             CAPTURE_EDGE);
    $display("DQ spread %s, %s ns, bit offsets (ps)%s", pattern, ns(spread), offsets);
    $display("window fits r from %s to %s ns, budget r from %s to %s ns",
             ns(WINDOW_LOW), ns(WINDOW_HIGH - spread), ns(BUDGET_LOW - spread), ns(BUDGET_HIGH));
    check(pattern == "none" || pattern == "alternate" || pattern == "ramp",
          $sformatf("spread pattern %s", pattern));
    check(spread >= 0 && spread % 10 == 0, $sformatf("spread of %0d ps", spread));
    check(step_ps > 0 && step_ps <= 500, $sformatf("sweep step %0d ps", step_ps));
    check(points.size() > 0 && points[0] <= WINDOW_LOW - CLEAR_OF_WINDOW &&
          points[$] + spread >= WINDOW_HIGH + CLEAR_OF_WINDOW,
          $sformatf("sweep from %0d to %0d ps reaches %0d ps clear of both ends of the window",
                    start_ps, stop_ps, CLEAR_OF_WINDOW));
    check(start_ps >= CLOCK_PATH + INPUT_DELAY && start_ps >= CLOCK_PATH + CAPTURE_HOLD + GUARD,
          $sformatf("sweep start %0d ps leaves room for the clock path and the input delay",
                    start_ps));
    if (failed != 0) begin
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end

    // Reset and initialization
    repeat (4) @(posedge sdram_clk);
    #1 rst_n = 1'b1;
    wait (ready);

    $display("     r (ns)  result  wrong  lost  budget");
    low_failures  = 0;
    high_failures = 0;
    inside_points = 0;
    foreach (points[i]) begin
      round_trip   = points[i];
      return_delay = round_trip - CLOCK_PATH - CAPTURE_HOLD - GUARD;
      repeat (20) @(posedge sdram_clk);
      run_point(i);
      results.push_back(mismatches == 0 && unanswered == 0);

      // With a spread, a point is inside when any bit is, so the spread reaches past
      // both ends of the budget
      if (round_trip + spread >= BUDGET_LOW && round_trip <= BUDGET_HIGH) role = "inside";
      else if (round_trip <= WINDOW_LOW - CLEAR_OF_WINDOW ||
               round_trip + spread >= WINDOW_HIGH + CLEAR_OF_WINDOW) role = "must fail";
      else role = "";
      verdict = results[i] ? "pass" : "fail";
      $display("%11s  %-6s  %5d  %4d  %s", ns(round_trip), verdict, mismatches, unanswered,
               role);

      if (role == "inside") begin
        inside_points++;
        check(results[i], $sformatf("r %s ns inside the budget: %0d of 24 reads wrong, %0d lost",
                                    ns(round_trip), mismatches, unanswered));
        if (mismatches != 0) $display("  first: %s", first_mismatch);
      end
      if (role == "must fail") begin
        if (round_trip < BUDGET_LOW) low_failures++;
        else high_failures++;
        check(!results[i], $sformatf("r %s ns well outside the window passes", ns(round_trip)));
      end
    end

    // Passing range, which must be one run of points
    pass_low  = -1;
    pass_high = -1;
    foreach (points[i])
      if (results[i]) begin
        if (pass_low < 0) pass_low = points[i];
        pass_high = points[i];
      end
    foreach (points[i])
      if (!results[i] && points[i] > pass_low && points[i] < pass_high)
        check(0, $sformatf("r %s ns fails inside the passing range", ns(points[i])));
    check(inside_points >= 2 && low_failures > 0 && high_failures > 0,
          $sformatf("%0d points inside the budget, %0d and %0d failing ends", inside_points,
                    low_failures, high_failures));
    fail_low  = -1;
    fail_high = -1;
    foreach (points[i]) begin
      if (!results[i] && points[i] < pass_low) fail_low = points[i];
      if (!results[i] && points[i] > pass_high && fail_high < 0) fail_high = points[i];
    end
    if (pass_low >= 0 && fail_low >= 0 && fail_high >= 0) begin
      $display("passing range r %s to %s ns, failing at %s ns and below and at %s ns and above",
               ns(pass_low), ns(pass_high), ns(fail_low), ns(fail_high));
      check(fail_low <= WINDOW_LOW && pass_low > WINDOW_LOW && pass_high + spread < WINDOW_HIGH &&
            fail_high + spread >= WINDOW_HIGH,
            $sformatf("passing range r %s to %s ns is not the window of %s to %s ns to within the step",
                      ns(pass_low), ns(pass_high), ns(WINDOW_LOW), ns(WINDOW_HIGH - spread)));
    end else begin
      check(0, "no passing range with a failing point at each end");
    end
    check(u_memory.protocol_errors == 0,
          $sformatf("%0d SDRAM protocol faults", u_memory.protocol_errors));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Time limit
  initial begin
    #2_000_000_000;
    $display("FAIL time limit");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule

`default_nettype wire
