// Logic ahead of synchronizers, some of it open to glitches
`default_nettype none

module glitch_top (
  input  wire logic       clk_a,
  input  wire logic       clk_b,
  input  wire logic       rst_pin_n,
  output logic      [4:0] seen_b
);

  // Resets
  // keep holds the register names that the crossing table uses
  (* keep *) logic a_rst_n, b_rst_n;

  tc_reset_sync u_a_reset (.clk(clk_a), .arst_n(rst_pin_n), .rst_n(a_rst_n));
  tc_reset_sync u_b_reset (.clk(clk_b), .arst_n(a_rst_n), .rst_n(b_rst_n));

  // Sources in clock a
  logic [5:0] count_a;
  (* keep *) logic stop_one, stop_two, level_a, term_one, term_two, hold;

  always_ff @(posedge clk_a or negedge a_rst_n) begin
    if (!a_rst_n) begin
      count_a  <= '0;
      stop_one <= 1'b0;
      stop_two <= 1'b0;
      level_a  <= 1'b0;
      term_one <= 1'b0;
      term_two <= 1'b0;
      hold     <= 1'b0;
    end else begin
      count_a  <= count_a + 6'd1;
      stop_one <= count_a[0];
      stop_two <= count_a[1];
      level_a  <= count_a[2];
      term_one <= count_a[3];
      term_two <= count_a[4];
      hold     <= count_a[5];
    end
  end

  // Data in clock b
  (* keep *) logic data_b;

  always_ff @(posedge clk_b or negedge b_rst_n) begin
    if (!b_rst_n) data_b <= 1'b0;
    else          data_b <= !data_b;
  end

  // An OR of two stops can glitch, an inverted level cannot
  tc_sync u_or_sync (.clk(clk_b), .rst_n(b_rst_n), .d(stop_one || stop_two), .q(seen_b[0]));
  tc_sync u_inverted_sync (.clk(clk_b), .rst_n(b_rst_n), .d(!level_a), .q(seen_b[1]));

  // Reset gates: a data term, an XOR, and an AND of active-low terms with an inverted hold
  tc_reset_sync u_data_reset (.clk(clk_b), .arst_n(a_rst_n & !data_b), .rst_n(seen_b[2]));
  tc_reset_sync u_xor_reset (.clk(clk_b), .arst_n(term_one ^ term_two), .rst_n(seen_b[3]));
  tc_reset_sync u_and_reset (.clk(clk_b), .arst_n(a_rst_n & rst_pin_n & !hold), .rst_n(seen_b[4]));

endmodule

`default_nettype wire
