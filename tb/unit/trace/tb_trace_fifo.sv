// Trace FIFO against a queue of the words written, under every pattern of pops
`default_nettype none
`timescale 1ps/1fs

module tb_trace_fifo;

  import tb_results_pkg::*;

  // A small RAM reaches full often. The read side holds three words more than the RAM.
  localparam int DEPTH    = 16;
  localparam int ABITS    = $clog2(DEPTH);
  localparam int CAPACITY = DEPTH + 3;

  time write_half = 9091;  // 55 MHz
  time read_half  = 5000;  // 100 MHz

  logic write_clk = 1'b0;
  logic read_clk = 1'b0;
  logic write_rst_n = 1'b0;
  logic read_rst_n = 1'b0;

  always #(write_half) write_clk = ~write_clk;
  always #(read_half) read_clk = ~read_clk;

  // DUT
  logic             write_clear = 1'b0;
  logic             write_enable = 1'b0;
  logic [31:0]      write_data;
  logic             write_full;
  logic             read_clear = 1'b0;
  logic             read_valid;
  logic [31:0]      read_data;
  logic             read_pop = 1'b0;
  logic [ABITS:0]   read_level;

  tc_trace_fifo #(.DEPTH(DEPTH)) dut (.*);

  // Words written and not yet read, in order. Each word is the count of words accepted
  // before it times an odd constant, so every word of a run differs in many bits.
  logic [31:0] expected[$];
  int          accepted = 0;
  int          write_percent = 0;

  assign write_data = 32'(accepted) * 32'h9E37_79B1;

  always @(posedge write_clk) begin
    if (write_rst_n && write_enable && !write_full && !write_clear) begin
      expected.push_back(write_data);
      accepted <= accepted + 1;
    end
    write_enable <= $urandom_range(99) < write_percent;
  end

  // Reader and its checks. Errors are counted by kind and the first few printed.
  int  pop_percent = 0;
  int  wrong_words = 0;
  int  extra_words = 0;
  int  level_errors = 0;
  int  shown_with_none = 0;
  int  bubbles = 0;
  bit  count_bubbles = 1'b0;
  bit  popped_last = 1'b0;
  bit  valid_last = 1'b0;
  int  popped = 0;

  // Coverage of the patterns the bench is meant to produce
  int  pops_on_arrival = 0;
  int  pops_when_empty = 0;
  int  pops_when_full = 0;
  int  pops_back_to_back = 0;

  always @(posedge read_clk) begin
    logic [31:0] word;
    int          held_before;
    bit          popped_before;
    popped_before = popped_last;
    popped_last   = 1'b0;
    held_before   = expected.size() + int'(popped_before);

    if (read_rst_n && !read_clear) begin
      if (read_valid && expected.size() == 0) shown_with_none++;

      // The level is a cycle old, so it may still count the word popped in the last cycle
      if (int'(read_level) > held_before) begin
        if (level_errors < 5)
          $display("  %0t: level %0d with %0d words held", $time, read_level, held_before);
        level_errors++;
      end

      if (read_pop && !read_valid) pops_when_empty++;
      if (count_bubbles && !read_valid && expected.size() != 0) bubbles++;

      if (read_pop && read_valid) begin
        if (!valid_last) pops_on_arrival++;
        if (int'(read_level) == CAPACITY) pops_when_full++;
        if (popped_before) pops_back_to_back++;
        if (expected.size() == 0) begin
          extra_words++;
        end else begin
          word = expected.pop_front();
          if (read_data !== word) begin
            if (wrong_words < 5)
              $display("  %0t: read %h, expected %h (word %0d)", $time, read_data, word, popped);
            wrong_words++;
          end
        end
        popped++;
        popped_last = 1'b1;
      end
    end
    valid_last = read_valid && !read_clear;

    read_pop <= pop_percent >= 100 || $urandom_range(99) < pop_percent;
  end

  // Steering
  task automatic read_cycles(input int cycles);
    repeat (cycles) @(posedge read_clk);
    #1;
  endtask

  task automatic traffic(input int writes, input int pops, input int cycles);
    write_percent = writes;
    pop_percent   = pops;
    read_cycles(cycles);
  endtask

  // Random rates in blocks of 64 read cycles
  task automatic random_traffic(input int blocks);
    int rates[5] = '{0, 10, 50, 90, 100};
    repeat (blocks) traffic(rates[$urandom_range(4)], rates[$urandom_range(4)], 64);
  endtask

  // Stop both sides and wait until every word written is visible on the read side
  task automatic settle();
    traffic(0, 0, 12);
  endtask

  function automatic bit settled_right();
    return int'(read_level) == expected.size() && read_valid == (expected.size() != 0);
  endfunction

  task automatic check_settled(input string what);
    settle();
    check(settled_right(), $sformatf("%s: level %0d, valid %0d with %0d words held", what,
                                     read_level, read_valid, expected.size()));
  endtask

  task automatic drain(input string what);
    traffic(0, 100, 4 * CAPACITY);
    check_settled($sformatf("%s, drained", what));
  endtask

  // Clear in the order that the trace port gives it: the read side first, then the write
  // side through its synchronizer, released in the same order
  task automatic clear_both();
    @(posedge read_clk) read_clear <= 1'b1;
    repeat (3) @(posedge write_clk);
    write_clear <= 1'b1;
    repeat (8) @(posedge write_clk);
    expected.delete();
    popped_last = 1'b0;
    @(posedge read_clk) read_clear <= 1'b0;
    repeat (3) @(posedge write_clk);
    write_clear <= 1'b0;
  endtask

  task automatic check_errors(input string what);
    check(wrong_words == 0 && extra_words == 0,
          $sformatf("%s: %0d words wrong or out of order, %0d words read that were not written",
                    what, wrong_words, extra_words));
    check(level_errors == 0 && shown_with_none == 0,
          $sformatf("%s: %0d cycles with the level above the words held, %0d %s", what,
                    level_errors, shown_with_none, "with a word shown and none held"));
    wrong_words     = 0;
    extra_words     = 0;
    level_errors    = 0;
    shown_with_none = 0;
  endtask

  // Stimulus
  int clears_wrong;

  initial begin
    read_cycles(4);
    write_rst_n = 1'b1;
    read_rst_n  = 1'b1;
    read_cycles(4);
    check_settled("after reset");

    // Random pops and writes, the core clock slower
    random_traffic(2000);
    drain("random, core 55 MHz");
    check_errors("random, core 55 MHz");

    // Pops in every cycle, so each word is taken in the cycle it is shown
    pops_on_arrival = 0;
    traffic(100, 100, 3000);
    traffic(30, 100, 3000);
    drain("pops every cycle");
    check(pops_on_arrival > 500,
          $sformatf("pops every cycle: %0d words popped in the cycle they were shown",
                    pops_on_arrival));
    check_errors("pops every cycle");

    // Full, then drained with a pop in every cycle. With the writes stopped every word is
    // already inside, so a cycle without a shown word is lost throughput.
    traffic(100, 0, 4 * CAPACITY);
    settle();
    check(expected.size() == CAPACITY && int'(read_level) == CAPACITY,
          $sformatf("full: %0d words taken, level %0d, capacity %0d", expected.size(), read_level,
                    CAPACITY));
    count_bubbles = 1'b1;
    traffic(0, 100, 2 * CAPACITY);
    count_bubbles = 1'b0;
    check(bubbles == 0 && expected.size() == 0,
          $sformatf("full drained at one word a cycle: %0d cycles without a word, %0d left",
                    bubbles, expected.size()));
    check(pops_when_full > 0, $sformatf("full: %0d pops at full", pops_when_full));
    check_errors("full then drained");

    // Random again with the core clock faster, so the RAM stays full and the pops decide
    write_half = 4000;
    read_half  = 10000;
    random_traffic(1500);
    traffic(100, 90, 2000);
    traffic(100, 100, 2000);
    drain("random, core 125 MHz, sdram 50 MHz");
    check_errors("random, core 125 MHz, sdram 50 MHz");
    write_half = 9091;
    read_half  = 5000;

    // Clears in mid-stream at random points, on a full FIFO and on an empty queue
    clears_wrong = 0;
    repeat (200) begin
      random_traffic($urandom_range(1, 6));
      write_percent = 100;
      pop_percent   = $urandom_range(0, 2) * 50;
      read_cycles($urandom_range(0, 40));
      clear_both();
      settle();
      if (!settled_right()) clears_wrong++;
    end
    check(clears_wrong == 0,
          $sformatf("200 clears at random points: %0d settled with a wrong level or valid",
                    clears_wrong));
    traffic(100, 0, 4 * CAPACITY);
    clear_both();
    check_settled("clear on a full FIFO");
    traffic(100, 100, 500);
    clear_both();
    check_settled("clear in a stream popped every cycle");
    random_traffic(500);
    drain("after clears");
    check_errors("clears in mid-stream");

    check(pops_when_empty > 0 && pops_back_to_back > 1000,
          $sformatf("coverage: %0d pops against an empty queue, %0d back to back, %0d words read",
                    pops_when_empty, pops_back_to_back, popped));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Time limit
  initial begin
    #50_000_000_000;
    $display("FAIL time limit after %0d words read", popped);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule

`default_nettype wire
