// ECP5 ECLKSYNCB simulation model: edge clock gate with a glitch-free STOP
`default_nettype none

module ECLKSYNCB (
  input  wire ECLKI,
  input  wire STOP,
  output wire ECLKO
);

  // STOP is synchronized on falling edges, so the output stops and restarts low
  reg [1:0] stop_sync;

  initial stop_sync = 2'b00;

  always @(negedge ECLKI) stop_sync <= {stop_sync[0], STOP};

  assign ECLKO = ECLKI & ~stop_sync[1];

endmodule

`default_nettype wire
