// Full-size trace capture into a 256 Mbit SDRAM at the sustained link rate
`default_nettype none
`timescale 1ps/1fs

module tb_trace_full;

  import tb_trace_stream_pkg::*;
  import tb_results_pkg::*;

  localparam time CORE_PERIOD  = 18182;  // 55 MHz
  localparam time SDRAM_PERIOD = 10000;  // 100 MHz

  // Capacity of the chip's trace memory: 2**23 words of 32 bits, a 2-word spectrum
  // number, then 64 words a record
  localparam int     MEMORY_WORDS = 2**23;
  localparam int     FULL_RECORDS = (MEMORY_WORDS - HEADER_WORDS) / RECORD_WORDS;
  localparam int     ROWS         = 4 * 8192;

  // Corner turn pace with backlogged senders: 32 spectra per 4352 core cycles, sent as
  // blocks of 8 frames every 1088 cycles. A frame is a take, 3 idle cycles, 64 slots and
  // 2 idle cycles.
  localparam int     BLOCK_CYCLES = 1088;
  localparam int     BLOCK_FRAMES = 8;
  localparam int     FRAME_CYCLES = 70;

  localparam int     EARLY_FRAMES = 20;

  logic clk = 1'b0;
  logic sdram_clk = 1'b0;
  logic rst_n = 1'b0;
  logic sdram_rst_n = 1'b0;

  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(SDRAM_PERIOD / 2) sdram_clk = ~sdram_clk;

  // DUT, with the parameters of the chip
  logic        arm = 1'b0;
  logic [1:0]  trace_link = 2'd3;
  logic [47:0] trace_start = FIRST_SPECTRUM;
  logic [31:0] read_base = '0;
  logic [1:0]  tap_link;
  logic        trace_take;
  logic [47:0] trace_spectrum;
  logic        trace_slot_valid;
  logic [31:0] trace_slot_data;
  logic        window_request = 1'b0;
  logic [14:0] window_address = '0;
  logic        window_ready;
  logic        window_refused;
  logic [31:0] window_data;
  logic        window_refusal_taken = 1'b0;
  logic [31:0] trace_status;
  logic [31:0] trace_frames;
  logic [47:0] trace_stop_spectrum;
  logic        sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba, sdram_dqm;
  logic [12:0] sdram_a;
  logic [15:0] sdram_dq_out, sdram_dq_oe_n, sdram_dq_in;

  tc_trace dut (.*);

  // Board and the full 4 x 8192 x 512 x 16 device with 64 ms retention
  tb_sdram_board u_board (.*);

  // Tap source
  bit          source_on = 1'b0;
  int          block_cycle = 0;
  logic [47:0] source_spectrum = FIRST_SPECTRUM - 48'(EARLY_FRAMES);
  longint      source_frames = 0;

  always_ff @(posedge clk) begin
    int frame, phase;
    frame = block_cycle / FRAME_CYCLES;
    phase = block_cycle % FRAME_CYCLES;
    trace_take       <= 1'b0;
    trace_slot_valid <= 1'b0;
    if (source_on && frame < BLOCK_FRAMES) begin
      if (phase == 0) begin
        trace_take     <= 1'b1;
        trace_spectrum <= source_spectrum;
      end else if (phase >= 4 && phase < 68) begin
        trace_slot_valid <= 1'b1;
        trace_slot_data  <= payload_word(source_spectrum, phase - 4);
      end
      if (phase == FRAME_CYCLES - 1) begin
        source_spectrum <= source_spectrum + 1'b1;
        source_frames   <= source_frames + 1;
      end
    end
    if (source_on) block_cycle <= (block_cycle == BLOCK_CYCLES - 1) ? 0 : block_cycle + 1;
  end

  // Progress
  always @(posedge clk) begin
    if (trace_take && source_on && trace_spectrum[14:0] == 15'd0)
      $display("%.3f ms: spectrum %h offered, %0d records stored", $realtime / 1.0e9,
               trace_spectrum, trace_frames);
  end

  // Capture span, from the first recorded take to the refused one
  realtime first_take_time = -1.0;
  realtime stop_time = -1.0;

  always @(posedge clk) begin
    if (trace_take && trace_spectrum == FIRST_SPECTRUM && first_take_time < 0)
      first_take_time = $realtime;
    if (trace_take && trace_spectrum == FIRST_SPECTRUM + 48'(FULL_RECORDS) && stop_time < 0)
      stop_time = $realtime;
  end

  // Controller activity in the sdram clock. A cycle is busy when the controller is out of
  // idle or has a refresh or a write burst waiting, so waiting for a full page of data
  // does not count against the efficiency.
  localparam logic [3:0] SDRAM_IDLE = 4'd4;  // S_IDLE of tc_sdram

  bit     counting = 1'b0;
  longint busy_cycles = 0;
  longint write_beats = 0;
  longint write_commands = 0;
  longint resumed_bursts = 0;
  int     fifo_level_max = 0;

  always @(posedge sdram_clk) begin
    if (counting) begin
      if (dut.u_sdram.state != SDRAM_IDLE || dut.u_sdram.refresh_due ||
          (dut.u_sdram.write_request && dut.u_sdram.write_valid))
        busy_cycles++;
      if (sdram_dq_oe_n != '1) write_beats++;
      if ({sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} == 4'b0100) begin
        write_commands++;
        if (sdram_a[8:0] != 9'd0) resumed_bursts++;
      end
      if (int'(dut.fifo_level) > fifo_level_max) fifo_level_max = int'(dut.fifo_level);
    end
  end

  // Readback of every stored word through the window, as a host dumps the memory: read_base
  // steps in blocks of 32768 words and the next read goes out in the cycle after an answer
  localparam int READ_WORDS   = HEADER_WORDS + FULL_RECORDS * RECORD_WORDS;
  localparam int READ_TIMEOUT = 64;

  bit     reading = 1'b0;
  bit     read_done = 1'b0;
  bit     read_waiting = 1'b0;
  int     read_index = 0;
  int     read_wait = 0;
  int     read_wait_max = 0;
  int     header_wrong = 0;
  int     record_wrong = 0;
  int     unanswered = 0;
  int     first_wrong_record = -1;
  int     last_wrong_record = -1;

  always @(posedge clk) begin
    logic [31:0] expected;
    window_request <= 1'b0;
    if (reading && !read_done) begin
      if (read_waiting && (window_ready || read_wait == READ_TIMEOUT)) begin
        expected = stream_word(read_index);
        if (!window_ready || window_data !== expected) begin
          if (header_wrong + record_wrong + unanswered < 5)
            $display("  word %0d (record %0d, slot %0d) read %h, written %h, answered %0d",
                     read_index, (read_index - HEADER_WORDS) / RECORD_WORDS,
                     (read_index - HEADER_WORDS) % RECORD_WORDS, window_data, expected,
                     window_ready);
          if (!window_ready) unanswered++;
          else if (read_index < HEADER_WORDS) header_wrong++;
          else record_wrong++;
          if (read_index >= HEADER_WORDS) begin
            if (first_wrong_record < 0)
              first_wrong_record = (read_index - HEADER_WORDS) / RECORD_WORDS;
            last_wrong_record = (read_index - HEADER_WORDS) / RECORD_WORDS;
          end
        end
        if (read_wait > read_wait_max) read_wait_max = read_wait;
        read_index++;
        read_waiting = 1'b0;
        if (read_index == READ_WORDS) read_done = 1'b1;
        if (read_index % (16384 * RECORD_WORDS) == 0)
          $display("%.3f ms: %0d of %0d words read back", $realtime / 1.0e9, read_index,
                   READ_WORDS);
      end else if (read_waiting) begin
        read_wait++;
      end
      if (!read_waiting && !read_done) begin
        read_base      <= 32'(read_index) & ~32'h7FFF;
        window_address <= 15'(read_index);
        window_request <= 1'b1;
        read_waiting    = 1'b1;
        read_wait       = 1;
      end
    end
  end

  task automatic stop_early();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  endtask

  // Stimulus and checks
  real    capture_seconds, link_mbps, offered_efficiency, busy_efficiency, length_800;
  int     rows_written;
  longint refreshes_before;
  realtime read_start;
  int     corrupt_word, corrupt_bit = 0, corrupt_address;
  logic [15:0] corrupt_half;

  initial begin
    repeat (5) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (3) @(posedge sdram_clk);
    #1 sdram_rst_n = 1'b1;

    // Initialization takes 200 us
    fork
      wait (trace_status[2] === 1'b1);
      #300_000_000;
    join_any
    disable fork;
    check(trace_status[2] === 1'b1, $sformatf("SDRAM ready by %.1f us", $realtime / 1.0e6));
    if (trace_status[2] !== 1'b1) stop_early();

    @(posedge clk);
    #1 arm <= 1'b1;
    @(posedge clk);
    #1 arm <= 1'b0;
    @(posedge clk);
    #1;
    check(trace_status[1:0] == 2'd1 && tap_link == 2'd3, "armed on link 3");
    if (trace_status[1:0] != 2'd1) stop_early();

    refreshes_before = u_board.u_memory.refreshes;
    counting  = 1'b1;
    source_on = 1'b1;
    wait (trace_status[1:0] == 2'd3);
    counting  = 1'b0;
    source_on = 1'b0;
    $display("capture done at %.3f ms, %0d frames offered", $realtime / 1.0e9, source_frames);

    // Stop on full
    check(trace_status[10:8] == 3'd1, $sformatf("stop reason %0d, full is 1", trace_status[10:8]));
    check(trace_frames == 32'(FULL_RECORDS),
          $sformatf("%0d records stored, %0d fit in %0d words", trace_frames, FULL_RECORDS,
                    MEMORY_WORDS));
    check(trace_stop_spectrum == FIRST_SPECTRUM + 48'(FULL_RECORDS),
          $sformatf("stop spectrum %h, the first one that does not fit is %h",
                    trace_stop_spectrum, FIRST_SPECTRUM + 48'(FULL_RECORDS)));

    // Every row of every bank written, refresh kept up, no protocol fault
    rows_written = 0;
    for (int bank = 0; bank < 4; bank++)
      for (int row = 0; row < 8192; row++)
        rows_written += int'(u_board.u_memory.row_written[bank][row]);
    check(rows_written == ROWS, $sformatf("%0d of %0d rows written", rows_written, ROWS));
    check(u_board.u_memory.refresh_interval_max <= 64'd7_812_500,
          $sformatf("%0d refreshes during the capture, longest interval %.3f us",
                    u_board.u_memory.refreshes - refreshes_before,
                    real'(u_board.u_memory.refresh_interval_max) / 1.0e6));
    check(u_board.u_memory.protocol_errors == 0,
          $sformatf("%0d SDRAM protocol faults", u_board.u_memory.protocol_errors));

    // Rates, up to the refused take or else to the end of the capture
    check(stop_time > 0.0, "take of the first record that does not fit seen");
    if (stop_time < 0.0) stop_time = $realtime;
    capture_seconds    = (stop_time - first_take_time) / 1.0e12;
    link_mbps          = real'(trace_frames) * 2048.0 / capture_seconds / 1.0e6;
    offered_efficiency = real'(trace_frames) * 2048.0 / (16.0 * 100.0e6 * capture_seconds);
    busy_efficiency    = real'(write_beats) / real'(busy_cycles);
    length_800         = real'(trace_frames) * 2048.0 / 800.0e6;
    $display("capture of %0d records in %.6f s, %0d write bursts (%0d resumed after a refresh)",
             trace_frames, capture_seconds, write_commands, resumed_bursts);
    $display("payload bits written over 16 bits x 100 MHz x capture time: %.2f %%, %s",
             100.0 * offered_efficiency, "at most the offered load of 828.2 Mb/s over 1600 Mb/s");
    $display("write beats %0d over %0d busy SDRAM cycles, FIFO peak %0d of 2048 words",
             write_beats, busy_cycles, fifo_level_max);
    check(link_mbps >= 828.0,
          $sformatf("link payload offered at %.1f Mb/s, backlogged rate 828 Mb/s", link_mbps));
    check(busy_efficiency >= 0.70,
          $sformatf("SDRAM write efficiency while busy %.2f %%, limit 70 %%",
                    100.0 * busy_efficiency));
    check(length_800 >= 1.0 / 3.0,
          $sformatf("capture length at 800 Mb/s %.4f s, a third of a second needed",
                    length_800));

    // A flipped bit in the stored data must fail the readback
    if ($value$plusargs("corrupt_word=%d", corrupt_word)) begin
      void'($value$plusargs("corrupt_bit=%d", corrupt_bit));
      corrupt_address = 2 * corrupt_word + corrupt_bit / 16;
      corrupt_half    = u_board.u_memory.memory[corrupt_address];
      corrupt_half[corrupt_bit % 16] = !corrupt_half[corrupt_bit % 16];
      u_board.u_memory.memory[corrupt_address] = corrupt_half;
      $display("bit %0d of stored word %0d flipped in the SDRAM model", corrupt_bit, corrupt_word);
    end

    // Every word of the capture read back through the window
    read_start = $realtime;
    reading    = 1'b1;
    wait (read_done);
    reading    = 1'b0;
    $display("%0d words read back in %.3f ms of simulated time, longest answer %0d core cycles",
             READ_WORDS, ($realtime - read_start) / 1.0e9, read_wait_max);
    check(unanswered == 0, $sformatf("%0d of %0d window reads unanswered", unanswered,
                                     READ_WORDS));
    check(header_wrong == 0,
          $sformatf("first spectrum number %h in words 0 and 1, %0d of 2 words differ",
                    FIRST_SPECTRUM, header_wrong));
    check(record_wrong == 0,
          $sformatf("records 0 to %0d read back equal, %0d of %0d words differ%s",
                    FULL_RECORDS - 1, record_wrong, FULL_RECORDS * RECORD_WORDS,
                    record_wrong == 0 ? "" : $sformatf(" (records %0d to %0d)",
                                                       first_wrong_record, last_wrong_record)));
    check(u_board.u_memory.refresh_interval_max <= 64'd7_812_500,
          $sformatf("%0d refreshes in all, longest interval %.3f us",
                    u_board.u_memory.refreshes,
                    real'(u_board.u_memory.refresh_interval_max) / 1.0e6));
    check(u_board.u_memory.protocol_errors == 0,
          $sformatf("%0d SDRAM protocol faults after the readback",
                    u_board.u_memory.protocol_errors));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Time limit, 4 s of simulated time
  initial begin
    #4_000_000_000_000;
    $display("FAIL time limit at %.3f ms, %0d records stored, %0d words read back",
             $realtime / 1.0e9, trace_frames, read_index);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule

`default_nettype wire
