// Check that state kept through a reset is frozen at the edges around its assertion
`default_nettype none
`timescale 1ps/1fs

module tb_reset_keep #(
  // Wide enough for every group below, which is zero-extended into it
  parameter int    WIDTH = 256,
  parameter string NAME  = "kept state"
) (
  input wire logic             clk,
  input wire logic             rst_n,
  input wire logic             cleared,   // another reset clears the state at the same time
  input wire logic [WIDTH-1:0] value,
  input int                    events_file
);

  // Totals for a testbench that reads them at its end
  int errors = 0;
  int checks = 0;

  // Value before the latest edge, read ahead of the design's own updates, and the times of
  // the last two edges
  logic [WIDTH-1:0] before_edge;
  realtime          last_edge     = 0;
  realtime          previous_edge = 0;

  always @(posedge clk) begin
    before_edge   = value;
    previous_edge = last_edge;
    last_edge     = $realtime;
  end

  // Edge before the assertion
  logic [WIDTH-1:0] at_assertion;
  bit               watching = 1'b0;
  bit               skipped;
  int               edges_after;

  // A reset that asserts more than a period after the last edge comes with a stopped
  // clock, so that edge's update cannot race it.
  always @(negedge rst_n) begin
    skipped      = cleared;
    at_assertion = value;
    if (!skipped && value !== before_edge && $realtime - last_edge <= last_edge - previous_edge)
      report("changed at the edge before its reset asserted");
    watching    = 1'b1;
    edges_after = 0;
  end

  // Edge after the assertion, whose result is seen before the second edge
  always @(posedge clk) begin
    if (watching) begin
      if (cleared) skipped = 1'b1;
      edges_after++;
      if (edges_after == 2) begin
        watching = 1'b0;
        if (!skipped) begin
          if (value !== at_assertion) report("changed at the first edge after its reset asserted");
          checks++;
          if (events_file != 0) $fdisplay(events_file, "%0d reset_keep %s", $time, NAME);
        end
      end
    end
  end

  task automatic report(input string message);
    errors++;
    $display("%0t ERROR %s %s", $time, NAME, message);
    if (events_file != 0) $fdisplay(events_file, "%0d error %s %s", $time, NAME, message);
  endtask

endmodule

`default_nettype wire
