// ECP5 IDDRX2F simulation model: 1:4 input gearing, Q0 is the earliest bit, with a
// setup and hold window that captures a random bit
`default_nettype none

module IDDRX2F #(
  parameter GSR      = "ENABLED",
  parameter SETUP_PS = 320,
  parameter HOLD_PS  = 320
) (
  input  wire D,
  input  wire SCLK,
  input  wire ECLK,
  input  wire RST,
  input  wire ALIGNWD,
  output reg  Q3,
  output reg  Q2,
  output reg  Q1,
  output reg  Q0
);

  // Window and seed, overridden by +iddr_setup_ps, +iddr_hold_ps and +iddr_seed
  integer  setup_ps, hold_ps, seed;
  integer  window_violations;
  string   path;

  initial begin
    if (!$value$plusargs("iddr_setup_ps=%d", setup_ps)) setup_ps = SETUP_PS;
    if (!$value$plusargs("iddr_hold_ps=%d", hold_ps)) hold_ps = HOLD_PS;
    if (!$value$plusargs("iddr_seed=%d", seed)) seed = 1;
    window_violations = 0;

    // Each pair draws its own bits
    path = $sformatf("%m");
    for (int i = 0; i < path.len(); i++) seed = seed * 31 + {24'd0, path[i]};
  end

  function automatic reg random_bit();
    window_violations = window_violations + 1;
    return (($random(seed) >>> 16) & 1) != 0;
  endfunction

  reg [1:0] rise_bits;
  reg       fall_bit;
  reg [3:0] word;
  reg       eclk_seen, word_closed;
  realtime  last_change, last_edge;

  initial begin
    last_change = -1.0e6 * 1ps;
    last_edge   = -1.0e6 * 1ps;
  end

  // Edges and data changes share one process, so that a change inside the hold time can
  // replace the bit that the edge before it has already stored
  /* verilator lint_off BLKSEQ */
  always @(posedge ECLK or negedge ECLK or posedge D or negedge D or posedge RST) begin : capture
    reg bit_now;

    if (RST) begin
      rise_bits   = 2'b00;
      fall_bit    = 1'b0;
      word        = 4'b0000;
      eclk_seen   = ECLK;
      word_closed = 1'b0;
    end else if (ECLK !== eclk_seen) begin
      if (hold_ps * 1ps >= $realtime - last_edge)
        $fatal(1, "IDDRX2F: hold time of %0d ps is not under half the edge clock period", hold_ps);
      bit_now = $realtime - last_change < setup_ps * 1ps ? random_bit() : D;

      // The word is closed on the falling edge before SCLK rises, as the cell's own
      // update register does, so SCLK never samples a half-shifted word
      if (ECLK) begin
        rise_bits = {rise_bits[0], bit_now};
      end else begin
        word_closed = !SCLK;
        if (word_closed) word = {bit_now, rise_bits[0], fall_bit, rise_bits[1]};
        fall_bit = bit_now;
      end
      eclk_seen = ECLK;
      last_edge = $realtime;
    end else begin
      if ($realtime - last_edge < hold_ps * 1ps) begin
        if (eclk_seen) begin
          rise_bits[0] = random_bit();
        end else begin
          fall_bit = random_bit();
          if (word_closed) word[3] = fall_bit;
        end
      end
      last_change = $realtime;
    end
  end
  /* verilator lint_on BLKSEQ */

  always @(posedge SCLK or posedge RST) begin
    if (RST) {Q3, Q2, Q1, Q0} <= 4'b0000;
    else     {Q3, Q2, Q1, Q0} <= word;
  end

  // Word alignment goes through CLKDIVF; this model does not shift on ALIGNWD
  always @(posedge ALIGNWD) $error("IDDRX2F: ALIGNWD is not modelled");

  wire unused = &{1'b0, GSR != ""};

endmodule

`default_nettype wire
