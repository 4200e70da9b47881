// 8b/10b code tables for the testbench link senders
`default_nettype none

package tb_code_pkg;

  // Symbols are kept as written in the code tables, {a,b,c,d,e,i,f,g,h,j},
  // so bit 9 (a) goes on the wire first.
  typedef struct packed {
    logic [9:0] symbol;
    logic       rd_positive;
  } coded_t;

  function automatic logic [5:0] code6_negative(input logic [4:0] x);
    case (x)
      5'd0:  return 6'b100111;
      5'd1:  return 6'b011101;
      5'd2:  return 6'b101101;
      5'd3:  return 6'b110001;
      5'd4:  return 6'b110101;
      5'd5:  return 6'b101001;
      5'd6:  return 6'b011001;
      5'd7:  return 6'b111000;
      5'd8:  return 6'b111001;
      5'd9:  return 6'b100101;
      5'd10: return 6'b010101;
      5'd11: return 6'b110100;
      5'd12: return 6'b001101;
      5'd13: return 6'b101100;
      5'd14: return 6'b011100;
      5'd15: return 6'b010111;
      5'd16: return 6'b011011;
      5'd17: return 6'b100011;
      5'd18: return 6'b010011;
      5'd19: return 6'b110010;
      5'd20: return 6'b001011;
      5'd21: return 6'b101010;
      5'd22: return 6'b011010;
      5'd23: return 6'b111010;
      5'd24: return 6'b110011;
      5'd25: return 6'b100110;
      5'd26: return 6'b010110;
      5'd27: return 6'b110110;
      5'd28: return 6'b001110;
      5'd29: return 6'b101110;
      5'd30: return 6'b011110;
      default: return 6'b101011;
    endcase
  endfunction

  function automatic int ones(input logic [9:0] v, input int width);
    int n = 0;
    for (int i = 0; i < width; i++) n += int'(v[i]);
    return n;
  endfunction

  // Encode one byte; is_k selects the control code (K28.y, K23.7, K27.7, K29.7, K30.7)
  function automatic coded_t encode(input logic [7:0] value, input logic is_k,
                                    input logic rd_positive);
    logic [4:0] low;
    logic [2:0] high;
    logic [5:0] six;
    logic [3:0] four;
    logic       rd;
    logic       alternate;
    coded_t     result;

    low  = value[4:0];
    high = value[7:5];

    // 5b/6b
    six = (is_k && low == 5'd28) ? 6'b001111 : code6_negative(low);
    if (rd_positive && (ones({4'b0, six}, 6) != 3 || six == 6'b111000)) six = ~six;
    rd = (ones({4'b0, six}, 6) == 3) ? rd_positive : (ones({4'b0, six}, 6) > 3);

    // 3b/4b, with the alternate D.x.7 where the plain one would make a run of five
    alternate = (!rd && (low == 5'd17 || low == 5'd18 || low == 5'd20)) ||
                ( rd && (low == 5'd11 || low == 5'd13 || low == 5'd14));
    if (is_k) begin
      case (high)
        3'd0: four = 4'b1011;
        3'd1: four = 4'b0110;
        3'd2: four = 4'b1010;
        3'd3: four = 4'b1100;
        3'd4: four = 4'b1101;
        3'd5: four = 4'b0101;
        3'd6: four = 4'b1001;
        default: four = 4'b0111;
      endcase
      if (rd) four = ~four;
    end else begin
      case (high)
        3'd0: four = 4'b1011;
        3'd1: four = 4'b1001;
        3'd2: four = 4'b0101;
        3'd3: four = 4'b1100;
        3'd4: four = 4'b1101;
        3'd5: four = 4'b1010;
        3'd6: four = 4'b0110;
        default: four = alternate ? 4'b0111 : 4'b1110;
      endcase
      if (rd && (ones({6'b0, four}, 4) != 2 || four == 4'b1100)) four = ~four;
    end
    if (ones({6'b0, four}, 4) != 2) rd = ones({6'b0, four}, 4) > 2;

    result.symbol      = {six, four};
    result.rd_positive = rd;
    return result;
  endfunction

endpackage

`default_nettype wire
