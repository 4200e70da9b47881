// CRC-32/IEEE (reflected) step over WIDTH bits, least significant bit first
`default_nettype none

module tc_link_crc #(
  parameter int WIDTH = 16
) (
  input  wire logic [31:0]      crc,
  input  wire logic [WIDTH-1:0] data,
  output logic      [31:0]      next
);

  localparam logic [31:0] POLY_REFLECTED = 32'hEDB8_8320;

  always_comb begin
    next = crc ^ 32'(data);
    for (int i = 0; i < WIDTH; i++)
      next = (next >> 1) ^ (next[0] ? POLY_REFLECTED : 32'h0);
  end

endmodule

`default_nettype wire
