// ECP5 DELAYF simulation model: 128-tap input delay, USER_DEFINED mode only
`default_nettype none

module DELAYF #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  wire A,
  input  wire LOADN,
  input  wire MOVE,
  input  wire DIRECTION,
  output wire Z,
  output wire CFLAG
);

  localparam realtime TAP = 25ps;

  reg [6:0] taps;

  initial begin
    if (DEL_MODE != "USER_DEFINED") $fatal(1, "DELAYF: only DEL_MODE \"USER_DEFINED\" is modelled");
    if (DEL_VALUE < 0 || DEL_VALUE > 127) $fatal(1, "DELAYF: DEL_VALUE %0d is outside 0 to 127", DEL_VALUE);
    taps = DEL_VALUE[6:0];
  end

  // LOADN low holds the counter at DEL_VALUE. A move is taken on the falling edge of MOVE,
  // and DIRECTION 0 adds a tap.
  always @(negedge LOADN or negedge MOVE) begin
    if (!LOADN)      taps <= DEL_VALUE[6:0];
    else if (!CFLAG) taps <= DIRECTION ? taps - 7'd1 : taps + 7'd1;
  end

  assign CFLAG = DIRECTION ? taps == 7'd0 : taps == 7'd127;

  // Transport delay, so that a pulse shorter than the delay still passes. Verilator 5.046
  // drops an intra-assignment delay when two are already pending, so the edges are queued.
  realtime due [$];
  reg      value [$];
  reg      delayed;
  event    pushed;

  // A testbench must drive the pins without an assign #0, which in Verilator 5.046 does
  // not wake this process
  always @(A) begin
    due.push_back($realtime + taps * TAP);
    value.push_back(A);
    -> pushed;
  end

  /* verilator lint_off ZERODLY */
  always begin
    if (due.size() == 0) @(pushed);
    if (due[0] > $realtime) #(due[0] - $realtime);
    delayed = value.pop_front();
    void'(due.pop_front());
  end
  /* verilator lint_on ZERODLY */

  assign Z = delayed;

endmodule

`default_nettype wire
