// Two clocks joined by a Gray pointer, a handshake and a reset synchronizer
`default_nettype none

module crossing_top (
  input  wire logic       clk_a,
  input  wire logic       clk_b,
  input  wire logic       rst_pin_n,
  output logic      [3:0] count_b,
  output logic      [5:0] word_b
);

  // Resets
  logic a_rst_n, b_rst_n;

  tc_reset_sync u_a_reset (.clk(clk_a), .arst_n(rst_pin_n), .rst_n(a_rst_n));
  tc_reset_sync u_b_reset (.clk(clk_b), .arst_n(a_rst_n), .rst_n(b_rst_n));

  // Gray pointer from a to b
  logic [3:0] count_a, gray_a, gray_b;

  always_ff @(posedge clk_a or negedge a_rst_n) begin
    if (!a_rst_n) begin
      count_a <= '0;
      gray_a  <= '0;
    end else begin
      count_a <= count_a + 4'd1;
      gray_a  <= (count_a + 4'd1) ^ ((count_a + 4'd1) >> 1);
    end
  end

  tc_sync #(.WIDTH(4)) u_gray_sync (.clk(clk_b), .rst_n(b_rst_n), .d(gray_a), .q(gray_b));

  always_ff @(posedge clk_b or negedge b_rst_n) begin
    if (!b_rst_n) count_b <= '0;
    else          count_b <= {gray_b[3], gray_b[3] ^ gray_b[2], ^gray_b[3:1], ^gray_b};
  end

  // Handshake word from a to b, whose acknowledge is the only path from b to a
  logic [5:0] word_a;
  logic       word_valid;

  always_ff @(posedge clk_a or negedge a_rst_n) begin
    if (!a_rst_n) word_a <= '0;
    else          word_a <= word_a + 6'd3;
  end

  tc_cdc_handshake #(.WIDTH(6), .SETTLE_CYCLES(4)) u_word_cross (
    .src_clk(clk_a), .src_rst_n(a_rst_n), .src_clear(1'b0), .src_hold(1'b0), .src_data(word_a),
    .dst_clk(clk_b), .dst_rst_n(b_rst_n), .dst_clear(1'b0), .dst_data(word_b),
    .dst_valid(word_valid));

  logic unused_word_valid;
  assign unused_word_valid = word_valid;

endmodule

`default_nettype wire
