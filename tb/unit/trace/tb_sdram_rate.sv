// SDRAM write efficiency of the trace port and controller with a source that never runs dry
`default_nettype none
`timescale 1ps/1fs

module tb_sdram_rate #(
  parameter int REFRESH_CYCLES = 750
);

  import tb_trace_stream_pkg::*;
  import tb_results_pkg::*;

  localparam time CORE_PERIOD  = 18182;  // 55 MHz
  localparam time SDRAM_PERIOD = 10000;  // 100 MHz

  localparam int MEMORY_WORDS = 2**23;
  localparam int BANK_WORDS   = MEMORY_WORDS / 4;
  localparam int FIFO_DEPTH   = 2048;
  localparam int LEVEL_BITS   = $clog2(FIFO_DEPTH) + 1;

  logic clk = 1'b0;
  logic sdram_clk = 1'b0;
  logic rst_n = 1'b0;
  logic sdram_rst_n = 1'b0;

  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(SDRAM_PERIOD / 2) sdram_clk = ~sdram_clk;

  // Core side of the crossing, as tc_trace_capture drives it
  logic        core_alive;
  logic        port_ready, ready;
  logic        fifo_write, fifo_full;
  logic [31:0] fifo_write_data;
  logic        flush_toggle = 1'b0;
  logic [23:0] flush_words = '0;
  logic        flush_done_toggle, flush_done;
  logic        window_toggle = 1'b0;
  logic [22:0] window_word = '0;
  logic        window_done_toggle;
  logic [31:0] window_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) core_alive <= 1'b0;
    else        core_alive <= 1'b1;
  end

  tc_sync u_ready_sync (.clk(clk), .rst_n(rst_n), .d(port_ready), .q(ready));
  tc_sync u_flush_sync (.clk(clk), .rst_n(rst_n), .d(flush_done_toggle), .q(flush_done));

  // The trace's FIFO, port and controller, connected as in tc_trace
  logic                  fifo_clear, fifo_valid, fifo_pop;
  logic [31:0]           fifo_data;
  logic [LEVEL_BITS-1:0] fifo_level;

  tc_trace_fifo #(.DEPTH(FIFO_DEPTH)) u_fifo (
    .write_clk(clk), .write_rst_n(rst_n), .write_clear(!ready), .write_enable(fifo_write),
    .write_data(fifo_write_data), .write_full(fifo_full),
    .read_clk(sdram_clk), .read_rst_n(sdram_rst_n), .read_clear(fifo_clear),
    .read_valid(fifo_valid), .read_data(fifo_data), .read_pop(fifo_pop),
    .read_level(fifo_level));

  logic        sdram_ready;
  logic        write_request, write_valid, write_ready;
  logic [23:0] write_address;
  logic [15:0] write_data;
  logic        read_request, read_valid;
  logic [23:0] read_address;
  logic [31:0] read_data;

  tc_trace_port #(.LEVEL_BITS(LEVEL_BITS)) u_port (.clk(sdram_clk), .rst_n(sdram_rst_n), .*);

  logic        sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba, sdram_dqm;
  logic [12:0] sdram_a;
  logic [15:0] sdram_dq_out, sdram_dq_oe_n, sdram_dq_in;

  tc_sdram #(.INIT_CYCLES(20000), .REFRESH_CYCLES(REFRESH_CYCLES)) u_sdram (
    .clk(sdram_clk), .rst_n(sdram_rst_n), .ready(sdram_ready), .*);

  tb_sdram_board u_board (.*);

  // Settings. The window ends with the last beat of word window_words - 1, and the source
  // offers 4096 words more, so that it is still waiting on a full FIFO when the window ends.
  int window_words = BANK_WORDS + 16384;
  int offered_words;
  int source_gap = 0;

  // Source in the core clock, a word in every cycle that the FIFO is not full (1760 Mb/s)
  bit source_on = 1'b0;
  int source_words = 0;
  int gap_count = 0;

  assign fifo_write      = source_on && ready && !fifo_full && source_words < offered_words &&
                           gap_count == 0;
  assign fifo_write_data = stream_word(source_words);

  always @(posedge clk) begin
    if (fifo_write) begin
      source_words <= source_words + 1;
      gap_count    <= source_gap;
    end else if (gap_count != 0) begin
      gap_count <= gap_count - 1;
    end
  end

  // Controller activity in the sdram clock, from the stream's first ACTIVE to the window's
  // last beat
  localparam logic [3:0] CMD_ACTIVE  = 4'b0011;
  localparam logic [3:0] CMD_WRITE   = 4'b0100;
  localparam logic [3:0] CMD_REFRESH = 4'b0001;

  logic [3:0] command;
  assign command = {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n};

  bit     measuring = 1'b0;
  bit     window_over = 1'b0;
  longint window_beats;
  longint cycles = 0;
  longint beats = 0;
  longint starved_cycles = 0;
  longint refreshes = 0;
  longint activates = 0;
  longint resumed_bursts = 0;
  int     bank_crossings = 0;
  logic [1:0] last_bank = '0;
  int     fifo_level_min = FIFO_DEPTH;

  always @(posedge sdram_clk) begin
    if (!measuring && !window_over && command == CMD_ACTIVE) measuring = 1'b1;
    if (measuring) begin
      cycles++;
      if (!(write_request && write_valid)) starved_cycles++;
      if (int'(fifo_level) < fifo_level_min) fifo_level_min = int'(fifo_level);
      if (command == CMD_REFRESH) refreshes++;
      if (command == CMD_ACTIVE) begin
        activates++;
        if (activates > 1 && sdram_ba != last_bank) bank_crossings++;
        last_bank = sdram_ba;
      end
      if (command == CMD_WRITE && sdram_a[8:0] != 9'd0) resumed_bursts++;
      if (sdram_dq_oe_n != '1) begin
        beats++;
        if (beats % (2 * longint'(BANK_WORDS)) == 0)
          $display("%.3f ms: bank %0d written, %.2f %% of the cycles so far carried a beat",
                   $realtime / 1.0e9, beats / (2 * BANK_WORDS) - 1,
                   100.0 * real'(beats) / real'(cycles));
        if (beats == window_beats) begin
          measuring   = 1'b0;
          window_over = 1'b1;
        end
      end
    end
  end

  // Stimulus and checks
  real    efficiency, payload_gbps;
  longint payload_beats;
  int     wrong;
  logic [31:0] stored;

  initial begin
    void'($value$plusargs("window_words=%d", window_words));
    void'($value$plusargs("source_gap=%d", source_gap));
    offered_words = (window_words + 4096 > MEMORY_WORDS) ? MEMORY_WORDS : window_words + 4096;
    window_beats  = 2 * longint'(window_words);
    $display("window of %0d words, %0d offered, %0d idle core cycles after each word",
             window_words, offered_words, source_gap);

    repeat (5) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (3) @(posedge sdram_clk);
    #1 sdram_rst_n = 1'b1;

    fork
      wait (ready === 1'b1);
      #300_000_000;
    join_any
    disable fork;
    check(ready === 1'b1, $sformatf("SDRAM ready by %.1f us", $realtime / 1.0e6));
    if (ready !== 1'b1) begin
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end

    @(posedge clk);
    #1 source_on = 1'b1;
    wait (window_over);
    $display("window ends at %.3f ms", $realtime / 1.0e9);

    // Flush the rest, as a capture does when it stops
    wait (source_words == offered_words);
    @(posedge clk);
    #1 flush_words = 24'(offered_words);
    @(posedge clk);
    #1 flush_toggle = 1'b1;
    fork
      wait (flush_done === 1'b1);
      #10_000_000_000;
    join_any
    disable fork;
    check(flush_done === 1'b1, $sformatf("flush of %0d words acknowledged", offered_words));

    // Efficiency over the window, the spectrum number left out of the payload
    payload_beats = window_beats - 2 * HEADER_WORDS;
    efficiency    = real'(payload_beats) / real'(cycles);
    payload_gbps  = 1.6 * efficiency;
    $display("%0d beats in %0d cycles from the first ACTIVE, %0d refreshes, %0d activations",
             window_beats, cycles, refreshes, activates);
    $display("%0d bank crossings, %0d bursts resumed after a refresh, FIFO level at least %0d",
             bank_crossings, resumed_bursts, fifo_level_min);
    check(starved_cycles == 0,
          $sformatf("write data offered in every cycle of the window (%0d cycles without)",
                    starved_cycles));
    check(bank_crossings >= 1 && refreshes >= 1000,
          $sformatf("window spans %0d bank crossings and %0d refresh intervals",
                    bank_crossings, refreshes));
    check(efficiency >= 0.70,
          $sformatf("payload bits over 16 bits x 100 MHz x time %.2f %% (%.3f Gb/s), %s",
                    100.0 * efficiency, payload_gbps, "limit 70 % (1.12 Gb/s)"));

    // Every stored word equals the stream
    wrong = 0;
    for (int index = 0; index < offered_words; index++) begin
      stored = {u_board.u_memory.memory[2 * index + 1], u_board.u_memory.memory[2 * index]};
      if (stored !== stream_word(index)) begin
        if (wrong < 3)
          $display("  word %0d stored %h, offered %h", index, stored, stream_word(index));
        wrong++;
      end
    end
    check(wrong == 0, $sformatf("%0d of %0d words stored differ from the stream",
                                wrong, offered_words));
    check(u_board.u_memory.refresh_interval_max <= 64'd7_812_500,
          $sformatf("longest refresh interval %.3f us",
                    real'(u_board.u_memory.refresh_interval_max) / 1.0e6));
    check(u_board.u_memory.protocol_errors == 0,
          $sformatf("%0d SDRAM protocol faults", u_board.u_memory.protocol_errors));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Time limit, 0.25 s of simulated time
  initial begin
    #250_000_000_000;
    $display("FAIL time limit at %.3f ms, %0d words offered", $realtime / 1.0e9, source_words);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule

`default_nettype wire
