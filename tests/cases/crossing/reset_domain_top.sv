// A flag in clock b cleared by a reset from clock a, counted in clock b
`default_nettype none

module reset_domain_top #(
  // async: the count keeps clock b's own asynchronous reset
  // cleared: the count is cleared with the flag
  // sync: the count has a synchronous reset
  // synchronizer: the flag reaches the count through a synchronizer
  parameter string SINK = "async"
) (
  input  wire logic       clk_a,
  input  wire logic       clk_b,
  input  wire logic       rst_pin_n,
  output logic      [3:0] count
);

  // Resets
  // The side reset covers both resets, so the flag is cleared by either. keep holds the
  // register names that the crossing table uses.
  (* keep *) logic a_rst_n, b_rst_n, side_rst_n;

  tc_reset_sync u_a_reset (.clk(clk_a), .arst_n(rst_pin_n), .rst_n(a_rst_n));
  tc_reset_sync u_b_reset (.clk(clk_b), .arst_n(rst_pin_n), .rst_n(b_rst_n));
  tc_reset_sync u_side_reset (.clk(clk_b), .arst_n(a_rst_n & b_rst_n), .rst_n(side_rst_n));

  // Flag
  (* keep *) logic linked;

  always_ff @(posedge clk_b or negedge side_rst_n) begin
    if (!side_rst_n) linked <= 1'b0;
    else             linked <= !linked;
  end

  // Count
  logic step;

  if (SINK == "synchronizer") begin : g_synchronized
    tc_sync u_linked_sync (.clk(clk_b), .rst_n(b_rst_n), .d(linked), .q(step));
  end else begin : g_direct
    assign step = linked;
  end

  if (SINK == "cleared") begin : g_cleared
    always_ff @(posedge clk_b or negedge side_rst_n) begin
      if (!side_rst_n) count <= '0;
      else             count <= count + 4'(step);
    end
  end else if (SINK == "sync") begin : g_sync
    always_ff @(posedge clk_b) begin
      if (!b_rst_n) count <= '0;
      else          count <= count + 4'(step);
    end
  end else begin : g_own
    always_ff @(posedge clk_b or negedge b_rst_n) begin
      if (!b_rst_n) count <= '0;
      else          count <= count + 4'(step);
    end
  end

endmodule

`default_nettype wire
