// Corner turn and lane array against expected drained cells
`timescale 1ns / 1ps
`default_nettype none

module tb_core;
  import tc_pkg::*;

  localparam int LINKS = NUM_LINKS;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #9.09 clk = !clk;

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // DUT
  logic                     run = 1'b1;
  logic [SUBINT_BITS-1:0]   start_subint = '0;
  logic                     stats_ready = 1'b0;
  logic [LINKS-1:0]         item_valid = '0, item_is_down = '0, item_take, item_drop;
  logic [SPECTRUM_BITS-1:0] item_spectrum [LINKS];
  logic [LINKS-1:0]         slot_valid = '0, waiting;
  logic [5:0]               slot_index [LINKS];
  logic [31:0]              slot_data [LINKS];

  logic                     bc_valid, bc_first, bc_last, bc_bank;
  logic [255:0]             bc_data;
  logic [4:0]               bc_channel;
  logic [1:0]               bc_slot;
  logic [2:0]               bc_spectrum;
  logic [SUBINT_BITS-1:0]   bc_subint;
  logic [LINKS-1:0]         bc_link_valid;
  logic [1:0]               bank_busy;

  logic [LINKS-1:0]         link_admitted, link_pending;
  logic [31:0]              frames_dropped [LINKS];
  logic [SUBINT_BITS-1:0]   current_subint;
  logic                     idle;
  logic                     trace_take, trace_slot_valid;
  logic [SPECTRUM_BITS-1:0] trace_spectrum;
  logic [5:0]               trace_slot_index;
  logic [31:0]              trace_slot_data;

  logic                       dr_valid, dr_ok, dr_first, dr_last;
  logic [CELL_INDEX_BITS-1:0] dr_index;
  logic [LANE_SUM_BITS-1:0]   dr_re, dr_im;
  logic [SUBINT_BITS-1:0]     dr_subint;
  logic [LINKS-1:0]           dr_link_valid;

  tc_corner_turn u_corner_turn (
    .clk, .rst_n, .run, .start_subint, .stats_ready,
    .item_valid, .item_is_down, .item_spectrum, .item_take, .item_drop,
    .slot_valid, .slot_index, .slot_data, .waiting,
    .bc_valid, .bc_data, .bc_channel, .bc_slot, .bc_spectrum, .bc_first, .bc_last, .bc_bank,
    .bc_subint, .bc_link_valid, .bank_busy,
    .link_admitted, .link_pending, .frames_dropped, .current_subint, .idle,
    .trace_link(2'd2), .trace_take, .trace_spectrum, .trace_slot_valid, .trace_slot_index,
    .trace_slot_data
  );

  tc_lane_array u_lanes (
    .clk, .rst_n,
    .bc_valid, .bc_data, .bc_channel, .bc_slot, .bc_spectrum, .bc_first, .bc_last, .bc_bank,
    .bc_subint, .bc_link_valid, .stats_ready, .bank_busy,
    .dr_valid, .dr_index, .dr_re, .dr_im, .dr_ok, .dr_first, .dr_last, .dr_subint,
    .dr_link_valid
  );

  // Stimulus
  typedef struct {
    longint      cycle;
    bit          down;
    longint      spectrum;
    logic [2047:0] payload;
  } item_t;

  typedef struct {
    longint cycle;
    bit     value;
    longint start;
  } run_event_t;

  item_t      items [LINKS][$];
  run_event_t run_events [$];
  longint     config_start = 0, config_stats = 0, config_gap = 0, config_seed = 1;
  longint     config_period = 0, config_limit = 0;

  int  exp_sigma [$];
  int  exp_mask [$];
  int  exp_re [$];
  int  exp_im [$];
  bit  exp_ok [$];

  int passed = 0, failed = 0;

  task automatic fail(input string what);
    failed++;
    $display("FAIL %s", what);
  endtask

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else           fail(what);
  endtask

  task automatic load(input string folder);
    int     file, code, link;
    string  tag, kind, key;
    longint value, at, spectrum, start;
    logic [2047:0] payload;

    file = $fopen({folder, "/stimulus.txt"}, "r");
    if (file == 0) $fatal(1, "cannot open %s/stimulus.txt", folder);
    forever begin
      code = $fscanf(file, "%s", tag);
      if (code != 1 || tag == "E") break;
      if (tag == "C") begin
        code = $fscanf(file, "%s %d", key, value);
        case (key)
          "start_subint": config_start  = value;
          "stats_ready":  config_stats  = value;
          "gap_percent":  config_gap    = value;
          "seed":         config_seed   = value;
          "period_max":   config_period = value;
          "limit":        config_limit  = value;
          default: $fatal(1, "unknown setting %s", key);
        endcase
      end else if (tag == "R") begin
        code = $fscanf(file, "%d %d %d", at, value, start);
        run_events.push_back('{cycle: at, value: value[0], start: start});
      end else if (tag == "I") begin
        code = $fscanf(file, "%d %d %s", link, at, kind);
        if (kind == "D") begin
          items[link].push_back('{cycle: at, down: 1'b1, spectrum: 0, payload: '0});
        end else begin
          code = $fscanf(file, "%d %h", spectrum, payload);
          if (code != 2) $fatal(1, "bad frame line");
          items[link].push_back('{cycle: at, down: 1'b0, spectrum: spectrum, payload: payload});
        end
      end else begin
        $fatal(1, "bad stimulus line %s", tag);
      end
    end
    $fclose(file);

    file = $fopen({folder, "/expected.txt"}, "r");
    if (file == 0) $fatal(1, "cannot open %s/expected.txt", folder);
    forever begin
      int sigma, mask, re, im, ok;
      code = $fscanf(file, "%s", tag);
      if (code != 1 || tag == "E") break;
      if (tag != "S") $fatal(1, "bad expected line %s", tag);
      code = $fscanf(file, "%d %d", sigma, mask);
      exp_sigma.push_back(sigma);
      exp_mask.push_back(mask);
      for (int entry = 0; entry < NUM_CELLS; entry++) begin
        code = $fscanf(file, "%d %d %d", re, im, ok);
        if (code != 3) $fatal(1, "short expected file");
        exp_re.push_back(re);
        exp_im.push_back(im);
        exp_ok.push_back(ok[0]);
      end
    end
    $fclose(file);
  endtask

  // Behavioural bridges: registered item stream with the bridge's latencies
  int  head [LINKS];
  int  stale [LINKS];
  int  hold [LINKS];
  bit  fresh [LINKS];
  bit  streaming [LINKS];
  int  stream_delay [LINKS];
  int  next_slot [LINKS];
  int  stream_item [LINKS];
  int  protocol_errors = 0;
  int  frames_taken [LINKS];
  int  items_dropped [LINKS];
  int  frames_refused [LINKS];

  function automatic int chance(input int percent);
    return ($urandom % 100) < percent;
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      for (int link = 0; link < LINKS; link++) begin
        // Consumption of the item shown in this cycle
        if (item_take[link] || item_drop[link]) begin
          if (!fresh[link] || (item_take[link] && item_drop[link])) begin
            protocol_errors++;
            $display("link %0d: take/drop of no shown item at cycle %0d", link, cycle);
          end else if (item_take[link] && items[link][head[link]].down) begin
            protocol_errors++;
            $display("link %0d: take of a down item at cycle %0d", link, cycle);
          end else begin
            if (item_take[link]) begin
              streaming[link]    = 1'b1;
              stream_delay[link] = 1 + $urandom % 3;
              next_slot[link]    = 0;
              stream_item[link]  = head[link];
              frames_taken[link]++;
              if (link == TRACED) begin
                taken_spectra.push_back(items[link][head[link]].spectrum);
                taken_payloads.push_back(items[link][head[link]].payload);
              end
            end else begin
              items_dropped[link]++;
              if (!items[link][head[link]].down) frames_refused[link]++;
              hold[link] = $urandom % 7;
            end
            head[link]++;
            stale[link] = $urandom % 2;
          end
        end

        // Outputs for the next cycle
        slot_valid[link] <= 1'b0;
        fresh[link] = 1'b0;
        if (stale[link] > 0) begin
          stale[link]--;
        end else if (streaming[link]) begin
          item_valid[link] <= 1'b0;
          if (stream_delay[link] > 0) begin
            stream_delay[link]--;
          end else if (!chance(int'(config_gap))) begin
            slot_valid[link] <= 1'b1;
            slot_index[link] <= 6'(next_slot[link]);
            slot_data[link]  <= items[link][stream_item[link]].payload[32*next_slot[link] +: 32];
            next_slot[link]++;
            if (next_slot[link] == 64) begin
              streaming[link] = 1'b0;
              hold[link] = $urandom % 4;
            end
          end
        end else if (hold[link] > 0) begin
          item_valid[link] <= 1'b0;
          hold[link]--;
        end else if (head[link] < items[link].size() && items[link][head[link]].cycle <= cycle) begin
          item_valid[link]    <= 1'b1;
          item_is_down[link]  <= items[link][head[link]].down;
          item_spectrum[link] <= SPECTRUM_BITS'(items[link][head[link]].spectrum);
          fresh[link] = 1'b1;
        end else begin
          item_valid[link] <= 1'b0;
        end
      end
    end
  end

  // Run register and statistics readiness
  always @(posedge clk) begin
    if (rst_n) begin
      if (cycle >= config_stats) stats_ready <= 1'b1;
      foreach (run_events[event_index]) begin
        if (run_events[event_index].cycle == cycle) begin
          run <= run_events[event_index].value;
          if (run_events[event_index].value) start_subint <= SUBINT_BITS'(run_events[event_index].start);
        end
      end
    end
  end

  // Drain checker
  int     current = -1;
  int     position = 0;
  int     errors_in_subint = 0;
  bit     extra_subint = 1'b0;
  int     subints_seen = 0;
  longint first_cycle [$];
  bit     early_cell = 1'b0;

  function automatic int expected_index(input int at);
    int p, lane, channel, slot;
    p       = at / NUM_LANES;
    lane    = at % NUM_LANES;
    channel = p / 4;
    slot    = p % 4;
    return channel * NUM_BASELINES + 4 * lane + slot;
  endfunction

  always @(posedge clk) begin
    if (rst_n && dr_valid) begin
      if (!stats_ready) early_cell = 1'b1;
      if (dr_first) begin
        if (current >= 0 && position != NUM_CELLS)
          fail($sformatf("sub-int %0d drained %0d cells", exp_sigma[current], position));
        current++;
        position = 0;
        errors_in_subint = 0;
        first_cycle.push_back(cycle);
        subints_seen++;
        if (current >= exp_sigma.size()) begin
          extra_subint = 1'b1;
          $display("unexpected sub-int %0d mask %b at cycle %0d", dr_subint, dr_link_valid, cycle);
        end else if (dr_subint != SUBINT_BITS'(exp_sigma[current])
                     || dr_link_valid != LINKS'(exp_mask[current])) begin
          errors_in_subint++;
          $display("sub-int %0d mask %b, expected %0d mask %b", dr_subint, dr_link_valid,
                   exp_sigma[current], LINKS'(exp_mask[current]));
        end
      end
      if (current >= 0 && current < exp_sigma.size() && position < NUM_CELLS) begin
        int cell_index, base;
        bit ok;
        cell_index = expected_index(position);
        base = current * NUM_CELLS + cell_index;
        ok   = exp_ok[base];
        if (dr_index != CELL_INDEX_BITS'(cell_index) || dr_ok != ok
            || (ok && (dr_re != LANE_SUM_BITS'(exp_re[base]) || dr_im != LANE_SUM_BITS'(exp_im[base])))
            || dr_last != (position == NUM_CELLS - 1)) begin
          if (errors_in_subint < 5)
            $display("sub-int %0d position %0d: index %0d ok %0d re %0d im %0d last %0d, expected index %0d ok %0d re %0d im %0d",
                     exp_sigma[current], position, dr_index, dr_ok, $signed(dr_re), $signed(dr_im),
                     dr_last, cell_index, ok, exp_re[base], exp_im[base]);
          errors_in_subint++;
        end
        position++;
        if (position == NUM_CELLS)
          check(errors_in_subint == 0, $sformatf("sub-int %0d: %0d wrong cells", exp_sigma[current],
                                                 errors_in_subint));
      end
    end
  end

  // Admission trace with +debug
  logic [LINKS-1:0] shown_admitted = '0, shown_pending = '0;

  always @(posedge clk) begin
    if ($test$plusargs("debug")
        && (link_admitted != shown_admitted || link_pending != shown_pending)) begin
      $display("%0d: admitted %b pending %b sub-int %0d idle %0d", cycle, link_admitted,
               link_pending, current_subint, idle);
      shown_admitted <= link_admitted;
      shown_pending  <= link_pending;
    end
  end

  // Trace tap of link 2
  localparam int TRACED = 2;

  longint        taken_spectra [$];
  logic [2047:0] taken_payloads [$];
  longint        traced_spectra [$];
  logic [2047:0] traced_payloads [$];
  logic [2047:0] trace_words;
  int            trace_next = 0;
  int            trace_errors = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (trace_take) begin
        if (trace_next != 0 && trace_next != 64) trace_errors++;
        traced_spectra.push_back(longint'(trace_spectrum));
        trace_next = 0;
      end
      if (trace_slot_valid) begin
        if (int'(trace_slot_index) != trace_next) trace_errors++;
        trace_words[32*trace_slot_index +: 32] = trace_slot_data;
        trace_next++;
        if (trace_next == 64) traced_payloads.push_back(trace_words);
      end
    end
  end

  string folder;
  longint period, period_max_seen;

  initial begin
    if (!$value$plusargs("case=%s", folder)) $fatal(1, "no +case=");
    load(folder);
    void'($urandom(int'(config_seed)));
    for (int link = 0; link < LINKS; link++) begin
      head[link] = 0; stale[link] = 0; hold[link] = 0; fresh[link] = 0; streaming[link] = 0;
      frames_taken[link] = 0; items_dropped[link] = 0; frames_refused[link] = 0;
      item_spectrum[link] = '0; slot_index[link] = '0; slot_data[link] = '0;
    end
    start_subint = SUBINT_BITS'(config_start);
    repeat (5) @(posedge clk);
    rst_n = 1'b1;

    while (cycle < config_limit) @(posedge clk);

    check(current + 1 == exp_sigma.size(),
          $sformatf("%0d of %0d sub-ints drained", current + 1, exp_sigma.size()));
    check(!extra_subint, "sub-ints drained that should not be");
    check(protocol_errors == 0, $sformatf("%0d item protocol errors", protocol_errors));
    check(!early_cell, "cells drained before stats_ready");

    for (int link = 0; link < LINKS; link++)
      check(frames_dropped[link] == 32'(frames_refused[link]),
            $sformatf("link %0d counts %0d frames dropped, %0d were", link, frames_dropped[link],
                      frames_refused[link]));
    if (taken_spectra.size() != traced_spectra.size() || taken_payloads.size() != traced_payloads.size())
      trace_errors++;
    else
      foreach (taken_spectra[index]) begin
        if (taken_spectra[index] != traced_spectra[index] || taken_payloads[index] != traced_payloads[index]) begin
          if (trace_errors < 3)
            $display("trace frame %0d: spectrum %0d, expected %0d", index, traced_spectra[index], taken_spectra[index]);
          trace_errors++;
        end
      end
    check(trace_errors == 0,
          $sformatf("trace of link %0d: %0d frames taken, %0d traced, %0d slot errors", TRACED,
                    taken_spectra.size(), traced_spectra.size(), trace_errors));

    period_max_seen = 0;
    for (int index = 2; index < first_cycle.size(); index++) begin
      period = first_cycle[index] - first_cycle[index-1];
      if (period > period_max_seen) period_max_seen = period;
    end
    if (first_cycle.size() > 2)
      $display("cycles per sub-int (longest, from the third drain on): %0d", period_max_seen);
    if (config_period > 0)
      check(first_cycle.size() > 2 && period_max_seen <= config_period,
            $sformatf("cycles per sub-int %0d over %0d", period_max_seen, config_period));

    for (int link = 0; link < LINKS; link++)
      $display("link %0d: %0d frames taken, %0d items dropped, %0d frames counted dropped, %0d items left",
               link, frames_taken[link], items_dropped[link], frames_dropped[link],
               items[link].size() - head[link]);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

`default_nettype wire
