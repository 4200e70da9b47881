// 8b/10b decode of deskewed slots, two pairs per clock
//
// Slots are at least two clocks apart, so two decoders serve the four pairs. Each
// decoder takes two clocks, pairs 0 and 1 enter in the clock the slot arrives and pairs
// 2 and 3 in the next, and each pair keeps its own running disparity. After lock the
// first slot is the start set, which sets the disparity of every pair.
`default_nettype none

module tc_link_decode (
  input  wire logic        clk,
  input  wire logic        rst_n,
  input  wire logic        slot_valid,
  input  wire logic [39:0] slot,          // raw, held for two clocks
  input  wire logic        slip,
  output logic             decoded_valid,
  output logic      [39:0] decoded,       // pair p at [10p +: 10] as {error, is_k, data}
  output logic      [3:0]  code_error,
  output logic             decoded_slip
);

  logic [7:0]  data   [2];
  logic        is_k   [2];
  logic        error  [2];
  logic        rd_out [2];
  logic [3:0]  rd, rd_known;
  logic        first_out, second_out;
  logic [19:0] first_pairs;
  logic [2:0]  slip_delay;

  for (genvar d = 0; d < 2; d++) begin : g_decoder
    tc_link_8b10b u_8b10b (
      .clk(clk), .code(slot_valid ? slot[10*d +: 10] : slot[10*d + 20 +: 10]),
      .rd_in(second_out ? rd[d + 2] : rd[d]),
      .rd_from_code(second_out ? !rd_known[d + 2] : !rd_known[d]),
      .data(data[d]), .is_k(is_k[d]), .error(error[d]), .rd_out(rd_out[d]));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd            <= '0;
      rd_known      <= '0;
      first_out     <= 1'b0;
      second_out    <= 1'b0;
      first_pairs   <= '0;
      decoded_valid <= 1'b0;
      decoded       <= '0;
      code_error    <= '0;
      slip_delay    <= '0;
      decoded_slip  <= 1'b0;
    end else begin
      first_out     <= slot_valid;
      second_out    <= first_out;
      decoded_valid <= second_out;
      slip_delay    <= {slip_delay[1:0], slip};
      decoded_slip  <= slip_delay[2];

      if (first_out) begin
        first_pairs   <= {error[1], is_k[1], data[1], error[0], is_k[0], data[0]};
        rd[1:0]       <= {rd_out[1], rd_out[0]};
        rd_known[1:0] <= 2'b11;
      end

      if (second_out) begin
        decoded       <= {error[1], is_k[1], data[1], error[0], is_k[0], data[0], first_pairs};
        code_error    <= {error[1], error[0], first_pairs[19], first_pairs[9]};
        rd[3:2]       <= {rd_out[1], rd_out[0]};
        rd_known[3:2] <= 2'b11;
      end else begin
        code_error <= '0;
      end

      if (slip) rd_known <= '0;
    end
  end

endmodule

`default_nettype wire
