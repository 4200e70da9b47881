// Gearbox from 4 bits per link clock to 10-bit symbols, aligned on K28.5
//
// Every 2 or 3 clocks a symbol is taken from the last 13 bits. Until a K28.5 has been
// seen, each symbol that is not one moves the next boundary one bit later, so the
// search walks through all ten phases. It relies on the sender idling with commas while
// pause is asserted, which is the case whenever the link has just left reset. The
// trainer holds search high to drop the lock after it moves the pair's delay.
`default_nettype none

module tc_link_align (
  input  wire logic       clk,
  input  wire logic       rst_n,
  input  wire logic [3:0] bits,          // bit 0 earliest
  input  wire logic       search,
  output logic            symbol_valid,
  output logic      [9:0] symbol,        // bit 0 = a
  output logic            aligned
);

  logic [8:0]  history;
  logic [12:0] window;
  logic [3:0]  fill;
  logic [1:0]  last_bit;
  logic        emit, slip;

  // window[0] is the oldest bit; fill counts the bits of the next symbol in history
  assign window   = {bits, history};
  assign emit     = fill >= 4'd6;
  assign last_bit = 2'(4'd9 - fill);

  // A slip is decided on the registered symbol, one clock after it was taken, and the
  // extra bit is added to the symbol in progress
  assign slip = symbol_valid && !aligned && symbol != tc_pkg::COMMA_MINUS
                && symbol != tc_pkg::COMMA_PLUS;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history      <= '0;
      fill         <= '0;
      aligned      <= 1'b0;
      symbol_valid <= 1'b0;
      symbol       <= '0;
    end else begin
      history      <= window[12:4];
      symbol_valid <= emit;
      if (emit) symbol <= window[4'(last_bit) +: 10];
      fill <= (emit ? fill - 4'd6 : fill + 4'd4) - 4'(slip);

      // Once locked we stay locked until the trainer searches again. A slipped pair
      // shows up as code errors and the loss detector restarts the link.
      if (search)                    aligned <= 1'b0;
      else if (symbol_valid && !slip) aligned <= 1'b1;
    end
  end

endmodule

`default_nettype wire
