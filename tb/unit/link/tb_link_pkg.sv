// Link testbench helpers: 8b/10b encoder, CRC-32 and frame contents
`default_nettype none

package tb_link_pkg;

  // Encoder tables, written as the standard lists them (abcdei and fghj, a leftmost),
  // for negative running disparity
  localparam logic [5:0] CODE6_MINUS [32] = '{
    6'b100111, 6'b011101, 6'b101101, 6'b110001, 6'b110101, 6'b101001, 6'b011001, 6'b111000,
    6'b111001, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100, 6'b011100, 6'b010111,
    6'b011011, 6'b100011, 6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b111010,
    6'b110011, 6'b100110, 6'b010110, 6'b110110, 6'b001110, 6'b101110, 6'b011110, 6'b101011};
  localparam logic [3:0] CODE4_MINUS [8] = '{
    4'b1011, 4'b1001, 4'b0101, 4'b1100, 4'b1101, 4'b1010, 4'b0110, 4'b1110};
  localparam logic [3:0] CODE4_K28_MINUS [8] = '{
    4'b1011, 4'b0110, 4'b1010, 4'b1100, 4'b1101, 4'b0101, 4'b1001, 4'b0111};
  localparam logic [3:0] CODE4_ALTERNATE_MINUS = 4'b0111;

  function automatic int ones(input logic [5:0] value, input int width);
    int n = 0;
    for (int i = 0; i < width; i++) n += int'(value[i]);
    return n;
  endfunction

  // A sub-block with more ones than zeros leaves the disparity positive, fewer negative
  function automatic logic disparity_after(input logic rd, input logic [5:0] block, input int width);
    int n = ones(block, width);
    if (2 * n > width) return 1'b1;
    if (2 * n < width) return 1'b0;
    return rd;
  endfunction

  // Returns {rd_out, code} with code bit 0 = a
  function automatic logic [10:0] encode(input logic [7:0] value, input logic is_k,
                                          input logic rd, input logic flip6 = 1'b0);
    logic [4:0] x = value[4:0];
    logic [2:0] y = value[7:5];
    logic [5:0] block6;
    logic [3:0] block4;
    logic       rd6, rd_mid, rd_out, k28, alternate;
    logic [9:0] code;

    k28 = is_k && x == 5'd28;
    block6 = k28 ? 6'b001111 : CODE6_MINUS[x];
    rd6 = flip6 ? !rd : rd;
    if (rd6 && (ones(block6, 6) != 3 || x == 5'd7)) block6 = ~block6;
    rd_mid = disparity_after(rd, block6, 6);

    if (k28) begin
      block4 = CODE4_K28_MINUS[y];
      if (rd_mid) block4 = ~block4;
    end else begin
      alternate = y == 3'd7 && (is_k || (!rd_mid && (x == 5'd17 || x == 5'd18 || x == 5'd20))
                                     || (rd_mid && (x == 5'd11 || x == 5'd13 || x == 5'd14)));
      block4 = alternate ? CODE4_ALTERNATE_MINUS : CODE4_MINUS[y];
      if (rd_mid && (ones({2'b00, block4}, 4) != 2 || y == 3'd3)) block4 = ~block4;
    end
    rd_out = disparity_after(rd_mid, {2'b00, block4}, 4);

    for (int i = 0; i < 6; i++) code[i] = block6[5 - i];
    for (int i = 0; i < 4; i++) code[6 + i] = block4[3 - i];
    return {rd_out, code};
  endfunction

  function automatic logic valid_k(input logic [7:0] value);
    return value[4:0] == 5'd28 || value == 8'hF7 || value == 8'hFB || value == 8'hFD
        || value == 8'hFE;
  endfunction

  // zlib crc32, one byte at a time
  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] value);
    logic [31:0] c = crc ^ {24'h0, value};
    for (int i = 0; i < 8; i++) c = c[0] ? (c >> 1) ^ 32'hEDB88320 : c >> 1;
    return c;
  endfunction

  function automatic logic [7:0] payload_byte(input longint spectrum, input int index);
    logic [31:0] h = 32'(spectrum) * 32'h9E3779B1 ^ 32'(index) * 32'h85EBCA6B ^ 32'(spectrum >> 32);
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    return h[23:16];
  endfunction

  typedef enum int {
    FAULT_NONE, FAULT_CRC, FAULT_LINK, FAULT_VERSION, FAULT_K_IN_DATA, FAULT_NO_END,
    FAULT_CUT, FAULT_CODE, FAULT_DISPARITY
  } fault_t;

  // Frame as 69 slots of four {is_k, byte}, pair 0 first
  typedef logic [8:0] slot_t [4];

  function automatic void build_frame(input longint spectrum, input int link, input fault_t fault,
                                      output logic [8:0] slots [69][4]);
    logic [7:0]  bytes [272];
    logic [31:0] crc = '1;

    for (int i = 0; i < 6; i++) bytes[i] = 8'(spectrum >> (8 * (5 - i)));
    bytes[6] = 8'(link);
    bytes[7] = 8'h01;
    for (int i = 0; i < 256; i++) bytes[8 + i] = payload_byte(spectrum, i);
    if (fault == FAULT_LINK)      bytes[6] = 8'(link + 1);
    if (fault == FAULT_VERSION)   bytes[7] = 8'h02;
    // D.7.1 is neutral in both forms, so a flipped 6b block is a pure disparity error
    if (fault == FAULT_DISPARITY) bytes[8 + 4 * 27 + 2] = 8'h27;
    for (int i = 0; i < 264; i++) crc = crc_byte(crc, bytes[i]);
    crc = ~crc;
    if (fault == FAULT_CRC) crc = crc ^ 32'h0000_0100;
    for (int i = 0; i < 4; i++) bytes[264 + i] = 8'(crc >> (8 * i));

    for (int p = 0; p < 4; p++) begin
      slots[0][p]  = {1'b1, 8'hFB};
      slots[68][p] = {1'b1, 8'hFD};
      for (int s = 1; s < 68; s++) slots[s][p] = {1'b0, bytes[4 * (s - 1) + p]};
    end
    if (fault == FAULT_K_IN_DATA) slots[40][3] = {1'b1, 8'hBC};
    if (fault == FAULT_NO_END)    for (int p = 0; p < 4; p++) slots[68][p] = {1'b1, 8'hBC};
  endfunction

  // Case bookkeeping for benches that print one pass or FAIL line per case
  int    cases_passed = 0, cases_failed = 0, case_errors = 0;
  string case_name = "";

  function automatic void fail(input string message);
    $display("  FAIL %s: %s (t=%0.1f us)", case_name, message, $realtime / 1000.0);
    case_errors++;
  endfunction

  function automatic void check(input bit condition, input string message);
    if (!condition) fail(message);
  endfunction

  function automatic void begin_case(input string name);
    case_name   = name;
    case_errors = 0;
    $display("case %s", name);
  endfunction

  function automatic void end_case();
    if (case_errors != 0) begin
      cases_failed++;
      return;
    end
    cases_passed++;
    $display("  pass %s", case_name);
  endfunction

endpackage

`default_nettype wire
