// Lane deskew of the four pairs on the start set
//
// Each pair writes its raw 10-bit symbols into a 4-entry queue. Out of lock, a queue
// discards symbols until its head is a start character (K27.7 of either disparity),
// and when all four heads are start characters they leave together and the link is
// locked. In lock the four queues are read in step, one slot whenever all hold a
// symbol. A slot with a start character on some pairs only, or a queue overflow, drops
// the lock and pulses slip.
`default_nettype none

module tc_link_deskew (
  input  wire logic        clk,
  input  wire logic        rst_n,
  input  wire logic [3:0]  symbol_valid,
  input  wire logic [39:0] symbol,        // pair p at [10p +: 10], bit 0 = a
  output logic             slot_valid,
  output logic      [39:0] slot,          // held until the next slot
  output logic             slip
);

  localparam int DEPTH = 4;
  localparam logic [9:0] START_MINUS = 10'b0001011011;   // 110110 1000
  localparam logic [9:0] START_PLUS  = 10'b1110100100;   // 001001 0111

  // Entries hold {start, code}. The queues shift towards entry 0, so the heads are
  // registers, and the pop is decided one clock ahead from registered state. No pop is
  // decided in the clock a pop is applied, which is fine because a pair delivers at
  // most one symbol in two clocks. The same spacing holds for the slots.
  logic [10:0]      queue    [4][DEPTH];
  logic [DEPTH-1:0] filled   [4];      // thermometer code from entry 0
  logic [10:0]      incoming [4];
  logic [3:0]       ready, head_start, pop, pop_next, overflow;
  logic             all_ready, all_start, any_start, flush_all, locked, deciding;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      incoming[p]   = {symbol[10*p +: 10] == START_MINUS || symbol[10*p +: 10] == START_PLUS,
                       symbol[10*p +: 10]};
      ready[p]      = filled[p][0];
      head_start[p] = ready[p] && queue[p][0][10];
      overflow[p]   = symbol_valid[p] && filled[p][DEPTH-1] && !pop[p];
    end
  end

  assign all_ready = &ready;
  assign all_start = &head_start;
  assign any_start = |head_start;
  assign flush_all = locked && (|overflow);
  assign deciding  = pop == '0 && !flush_all;

  // Pop decision for the next clock
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      if (!deciding)                pop_next[p] = 1'b0;
      else if (locked || all_start) pop_next[p] = all_ready;
      else                          pop_next[p] = ready[p] && !head_start[p] && !overflow[p];
    end
  end

  // Queues
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < DEPTH; i++) begin
        logic shift, first_free;
        shift      = pop[p] && i + 1 < DEPTH && filled[p][(i + 1) % DEPTH];
        first_free = pop[p] ? filled[p][i] && (i + 1 == DEPTH || !filled[p][(i + 1) % DEPTH])
                            : !filled[p][i] && (i == 0 || filled[p][(i + DEPTH - 1) % DEPTH]);
        if (shift)                              queue[p][i] <= queue[p][(i + 1) % DEPTH];
        else if (symbol_valid[p] && first_free) queue[p][i] <= incoming[p];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) filled[p] <= '0;
      pop <= '0;
    end else begin
      pop <= pop_next;
      for (int p = 0; p < 4; p++) begin
        if (flush_all || overflow[p])        filled[p] <= '0;
        else if (symbol_valid[p] && !pop[p]) filled[p] <= {filled[p][DEPTH-2:0], 1'b1};
        else if (pop[p] && !symbol_valid[p]) filled[p] <= filled[p] >> 1;
      end
    end
  end

  // Lock and slot output, decided together with the pop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked     <= 1'b0;
      slip       <= 1'b0;
      slot_valid <= 1'b0;
      slot       <= '0;
    end else begin
      slip       <= 1'b0;
      slot_valid <= 1'b0;
      if (flush_all) begin
        locked <= 1'b0;
        slip   <= 1'b1;
      end else if (deciding && locked && all_ready) begin
        slot_valid <= !(any_start && !all_start);
        if (any_start && !all_start) begin
          locked <= 1'b0;
          slip   <= 1'b1;
        end
      end else if (deciding && !locked && all_start) begin
        locked     <= 1'b1;
        slot_valid <= 1'b1;
      end
      if (deciding && all_ready && (locked || all_start))
        slot <= {queue[3][0][9:0], queue[2][0][9:0], queue[1][0][9:0], queue[0][0][9:0]};
    end
  end

endmodule

`default_nettype wire
