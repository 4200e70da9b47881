// 8b/10b symbol decoder with running disparity check, over two clocks
//
// The first clock looks up both sub-blocks without the running disparity: the 5b/6b
// table, and the 3b/4b table for the code as sent and inverted. The second clock applies
// the disparity, picks the inverted 3b/4b result for K28 after 110000, and checks the
// disparity rules and the alternate x.7 forms.
`default_nettype none

module tc_link_8b10b (
  input  wire logic       clk,
  input  wire logic [9:0] code,        // bit 0 = a, first on the wire
  input  wire logic       rd_in,       // before the symbol taken one clock earlier, 1 = positive
  input  wire logic       rd_from_code,
  output logic      [7:0] data,
  output logic            is_k,
  output logic            error,
  output logic            rd_out
);

  // Sub-block classes: need_minus and need_plus give the disparity the block must
  // start from, flip says it is unbalanced and sets the disparity to its own sign.
  // Both needs at once mark an invalid block, which leaves the disparity alone.
  typedef struct packed {
    logic [2:0] y;
    logic       minus, plus, flip, alternate;
  } block4_t;

  function automatic block4_t decode4(input logic [3:0] four);
    unique case (four)
      4'b1011: return '{3'd0, 1'b1, 1'b0, 1'b1, 1'b0};
      4'b0100: return '{3'd0, 1'b0, 1'b1, 1'b1, 1'b0};
      4'b1001: return '{3'd1, 1'b0, 1'b0, 1'b0, 1'b0};
      4'b0101: return '{3'd2, 1'b0, 1'b0, 1'b0, 1'b0};
      4'b1100: return '{3'd3, 1'b1, 1'b0, 1'b0, 1'b0};
      4'b0011: return '{3'd3, 1'b0, 1'b1, 1'b0, 1'b0};
      4'b1101: return '{3'd4, 1'b1, 1'b0, 1'b1, 1'b0};
      4'b0010: return '{3'd4, 1'b0, 1'b1, 1'b1, 1'b0};
      4'b1010: return '{3'd5, 1'b0, 1'b0, 1'b0, 1'b0};
      4'b0110: return '{3'd6, 1'b0, 1'b0, 1'b0, 1'b0};
      4'b1110: return '{3'd7, 1'b1, 1'b0, 1'b1, 1'b0};
      4'b0001: return '{3'd7, 1'b0, 1'b1, 1'b1, 1'b0};
      4'b0111: return '{3'd7, 1'b1, 1'b0, 1'b1, 1'b1};
      4'b1000: return '{3'd7, 1'b0, 1'b1, 1'b1, 1'b1};
      default: return '{3'd0, 1'b1, 1'b1, 1'b0, 1'b0};
    endcase
  endfunction

  logic [5:0]  six;
  logic [3:0]  four;
  logic [11:0] entry6;
  logic [4:0]  invert_bits;

  assign six  = {code[0], code[1], code[2], code[3], code[4], code[5]};   // abcdei
  assign four = {code[6], code[7], code[8], code[9]};                     // fghj

  // 5b/6b. Most codes carry EDCBA as edcba, so the table gives the bits to invert,
  // which also maps to fewer LUTs than the decoded value. The last fields mark the
  // x whose D.x.7 takes the alternate 3b/4b code at positive or negative disparity,
  // and the x of K23.7, K27.7, K29.7 and K30.7.
  always_comb begin
    unique case (six)
      6'b100111: entry6 = {5'b11001, 1'b0, 3'b101, 2'b00, 1'b0};  // D.0
      6'b011000: entry6 = {5'b00110, 1'b0, 3'b011, 2'b00, 1'b0};  // D.0
      6'b011101: entry6 = {5'b01111, 1'b0, 3'b101, 2'b00, 1'b0};  // D.1
      6'b100010: entry6 = {5'b10000, 1'b0, 3'b011, 2'b00, 1'b0};  // D.1
      6'b101101: entry6 = {5'b01111, 1'b0, 3'b101, 2'b00, 1'b0};  // D.2
      6'b010010: entry6 = {5'b10000, 1'b0, 3'b011, 2'b00, 1'b0};  // D.2
      6'b110001: entry6 = {5'b00000, 1'b0, 3'b000, 2'b00, 1'b0};  // D.3
      6'b110101: entry6 = {5'b01111, 1'b0, 3'b101, 2'b00, 1'b0};  // D.4
      6'b001010: entry6 = {5'b10000, 1'b0, 3'b011, 2'b00, 1'b0};  // D.4
      6'b101001: entry6 = {5'b00000, 1'b0, 3'b000, 2'b00, 1'b0};  // D.5
      6'b011001: entry6 = {5'b00000, 1'b0, 3'b000, 2'b00, 1'b0};  // D.6
      6'b111000: entry6 = {5'b00000, 1'b0, 3'b100, 2'b00, 1'b0};  // D.7
      6'b000111: entry6 = {5'b11111, 1'b0, 3'b010, 2'b00, 1'b0};  // D.7
      6'b111001: entry6 = {5'b01111, 1'b0, 3'b101, 2'b00, 1'b0};  // D.8
      6'b000110: entry6 = {5'b10000, 1'b0, 3'b011, 2'b00, 1'b0};  // D.8
      6'b100101: entry6 = {5'b00000, 1'b0, 3'b000, 2'b00, 1'b0};  // D.9
      6'b010101: entry6 = {5'b00000, 1'b0, 3'b000, 2'b00, 1'b0};  // D.10
      6'b110100: entry6 = {5'b00000, 1'b0, 3'b000, 2'b10, 1'b0};  // D.11
      6'b001101: entry6 = {5'b00000, 1'b0, 3'b000, 2'b00, 1'b0};  // D.12
      6'b101100: entry6 = {5'b00000, 1'b0, 3'b000, 2'b10, 1'b0};  // D.13
      6'b011100: entry6 = {5'b00000, 1'b0, 3'b000, 2'b10, 1'b0};  // D.14
      6'b010111: entry6 = {5'b10101, 1'b0, 3'b101, 2'b00, 1'b0};  // D.15
      6'b101000: entry6 = {5'b01010, 1'b0, 3'b011, 2'b00, 1'b0};  // D.15
      6'b011011: entry6 = {5'b00110, 1'b0, 3'b101, 2'b00, 1'b0};  // D.16
      6'b100100: entry6 = {5'b11001, 1'b0, 3'b011, 2'b00, 1'b0};  // D.16
      6'b100011: entry6 = {5'b00000, 1'b0, 3'b000, 2'b01, 1'b0};  // D.17
      6'b010011: entry6 = {5'b00000, 1'b0, 3'b000, 2'b01, 1'b0};  // D.18
      6'b110010: entry6 = {5'b00000, 1'b0, 3'b000, 2'b00, 1'b0};  // D.19
      6'b001011: entry6 = {5'b00000, 1'b0, 3'b000, 2'b01, 1'b0};  // D.20
      6'b101010: entry6 = {5'b00000, 1'b0, 3'b000, 2'b00, 1'b0};  // D.21
      6'b011010: entry6 = {5'b00000, 1'b0, 3'b000, 2'b00, 1'b0};  // D.22
      6'b111010: entry6 = {5'b00000, 1'b0, 3'b101, 2'b00, 1'b1};  // D.23
      6'b000101: entry6 = {5'b11111, 1'b0, 3'b011, 2'b00, 1'b1};  // D.23
      6'b110011: entry6 = {5'b01011, 1'b0, 3'b101, 2'b00, 1'b0};  // D.24
      6'b001100: entry6 = {5'b10100, 1'b0, 3'b011, 2'b00, 1'b0};  // D.24
      6'b100110: entry6 = {5'b00000, 1'b0, 3'b000, 2'b00, 1'b0};  // D.25
      6'b010110: entry6 = {5'b00000, 1'b0, 3'b000, 2'b00, 1'b0};  // D.26
      6'b110110: entry6 = {5'b00000, 1'b0, 3'b101, 2'b00, 1'b1};  // D.27
      6'b001001: entry6 = {5'b11111, 1'b0, 3'b011, 2'b00, 1'b1};  // D.27
      6'b001110: entry6 = {5'b00000, 1'b0, 3'b000, 2'b00, 1'b0};  // D.28
      6'b101110: entry6 = {5'b00000, 1'b0, 3'b101, 2'b00, 1'b1};  // D.29
      6'b010001: entry6 = {5'b11111, 1'b0, 3'b011, 2'b00, 1'b1};  // D.29
      6'b011110: entry6 = {5'b00000, 1'b0, 3'b101, 2'b00, 1'b1};  // D.30
      6'b100001: entry6 = {5'b11111, 1'b0, 3'b011, 2'b00, 1'b1};  // D.30
      6'b101011: entry6 = {5'b01010, 1'b0, 3'b101, 2'b00, 1'b0};  // D.31
      6'b010100: entry6 = {5'b10101, 1'b0, 3'b011, 2'b00, 1'b0};  // D.31
      6'b001111: entry6 = {5'b00000, 1'b1, 3'b101, 2'b00, 1'b0};  // K.28
      6'b110000: entry6 = {5'b11111, 1'b1, 3'b011, 2'b00, 1'b0};  // K.28
      default:   entry6 = {5'b00000, 1'b0, 3'b110, 2'b00, 1'b0};
    endcase
  end

  assign invert_bits = entry6[11:7];

  // First clock
  logic [4:0] x;
  logic       k28, minus6, plus6, flip6, alternate_plus, alternate_minus, k_x7, first_bit;
  logic       p7_sent, p7_inverted;
  block4_t    sent, inverted;

  always_ff @(posedge clk) begin
    x           <= {code[4], code[3], code[2], code[1], code[0]} ^ invert_bits;
    {k28, minus6, plus6, flip6, alternate_plus, alternate_minus, k_x7} <= entry6[6:0];
    sent        <= decode4(four);
    inverted    <= decode4(~four);
    p7_sent     <= four == 4'b0001;
    p7_inverted <= four == 4'b1110;
    first_bit   <= code[0];
  end

  // Second clock. A start character's bit a gives the sender's disparity (110110 is
  // sent at negative disparity), which the caller uses for the first symbol after lock.
  logic    rd, rd_mid, invert, alternate_needed, error4, error7;
  block4_t block4;

  assign rd     = rd_from_code ? !first_bit : rd_in;
  assign rd_mid = flip6 ? minus6 : rd;

  // K28 sends the neutral 3b/4b codes inverted after 110000
  assign invert = k28 && !rd_mid;
  assign block4 = invert ? inverted : sent;

  // An inverted K28 block is flipped back for the disparity it leaves
  assign rd_out = block4.flip ? block4.minus ^ invert : rd_mid;
  assign data   = {block4.y, x};

  assign alternate_needed = rd_mid ? alternate_plus : alternate_minus;

  // After the inversion a K28 block must come from the positive set, P7 excluded
  assign error4 = k28 ? block4.minus || (invert ? p7_inverted : p7_sent)
                      : (block4.minus && rd_mid) || (block4.plus && !rd_mid);
  assign error7 = !k28 && block4.y == 3'd7
               && (block4.alternate ? !alternate_needed && !k_x7 : alternate_needed);

  assign is_k  = k28 || (block4.alternate && k_x7);
  assign error = (minus6 && rd) || (plus6 && !rd) || error4 || error7;

endmodule

`default_nettype wire
