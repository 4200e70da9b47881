// Ethernet FCS, CRC-32 one byte per clock, reflected as zlib.crc32
`default_nettype none

module tc_eth_fcs (
  input  wire logic       clk,
  input  wire logic       rst_n,
  input  wire logic       init,
  input  wire logic       enable,
  input  wire logic [7:0] data,
  output logic     [31:0] crc
);

  localparam logic [31:0] POLY_REFLECTED = 32'hEDB8_8320;

  function automatic logic [31:0] crc_byte(input logic [31:0] state, input logic [7:0] value);
    logic [31:0] next;
    next = state;
    for (int i = 0; i < 8; i++) begin
      if (next[0] ^ value[i]) next = (next >> 1) ^ POLY_REFLECTED;
      else                    next = next >> 1;
    end
    return next;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)      crc <= '1;
    else if (init)   crc <= '1;
    else if (enable) crc <= crc_byte(crc, data);
  end

endmodule

`default_nettype wire
