// IPv4 header checksum of the fixed packet header, three clocks of latency
`default_nettype none

module tc_eth_ip_checksum (
  input  wire logic        clk,
  input  wire logic        rst_n,
  input  wire logic [31:0] ip_src,
  input  wire logic [31:0] ip_dst,
  output logic      [15:0] checksum
);

  // Sum of the constant header words: 0x4500, total length 1420 (0x058C),
  // identification 0, 0x4000 (don't fragment), TTL 64 with protocol 17
  localparam logic [18:0] CONSTANT_SUM = 19'h0_4500 + 19'h0_058C + 19'h0_4000 + 19'h0_4011;

  logic [16:0] source_sum;
  logic [16:0] destination_sum;
  logic [18:0] header_sum;
  logic [16:0] folded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      source_sum      <= '0;
      destination_sum <= '0;
      header_sum      <= '0;
      folded          <= '0;
    end else begin
      source_sum      <= {1'b0, ip_src[31:16]} + {1'b0, ip_src[15:0]};
      destination_sum <= {1'b0, ip_dst[31:16]} + {1'b0, ip_dst[15:0]};
      header_sum      <= CONSTANT_SUM + {2'b0, source_sum} + {2'b0, destination_sum};
      folded          <= {1'b0, header_sum[15:0]} + {14'b0, header_sum[18:16]};
    end
  end

  // The first fold leaves at most one carry and the second cannot carry again
  assign checksum = ~(folded[15:0] + {15'b0, folded[16]});

endmodule

`default_nettype wire
