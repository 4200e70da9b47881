// Core side of the trace: arm, record the tap's frames, stop, window reads
`default_nettype none

// A capture writes the first record's spectrum number once, in words 0 and 1 (bits
// [31:0], then [47:32] in the low half), and then one 64-word record per taken frame of
// the selected link, payload slots 0 to 63 as the tap gives them. The first record is the
// first frame at or after the start spectrum. The capture stops at the first gap in
// spectrum numbers, so the records are consecutive spectra, and also when the next record
// would not fit, on abort, on an sdram reset or when the FIFO overflows. The words pushed
// are then flushed to the SDRAM before the state reads done.
module tc_trace_capture #(
  parameter int MEMORY_WORDS = 2**23
) (
  input  wire logic        clk,
  input  wire logic        rst_n,

  // Host settings and commands
  input  wire logic        arm,
  input  wire logic [1:0]  trace_link,
  input  wire logic [47:0] trace_start,
  input  wire logic [31:0] read_base,
  output logic      [1:0]  tap_link,

  // Corner turn tap
  input  wire logic        trace_take,
  input  wire logic [47:0] trace_spectrum,
  input  wire logic        trace_slot_valid,
  input  wire logic [31:0] trace_slot_data,

  // SPI data window
  input  wire logic        window_request,
  input  wire logic [14:0] window_address,
  output logic             window_ready,
  output logic             window_refused,
  output logic      [31:0] window_data,
  input  wire logic        window_refusal_taken,

  // Status
  output logic      [31:0] trace_status,
  output logic      [31:0] trace_frames,
  output logic      [47:0] trace_stop_spectrum,

  // FIFO write side
  output logic             fifo_clear,
  output logic             fifo_write,
  output logic      [31:0] fifo_data,
  input  wire logic        fifo_full,

  // To and from the sdram side
  output logic             core_alive,
  input  wire logic        port_ready,
  output logic             flush_toggle,
  output logic      [23:0] flush_words,
  input  wire logic        flush_done_toggle,
  output logic             window_toggle,
  output logic      [22:0] window_word,
  input  wire logic        window_done_toggle,
  input  wire logic [31:0] window_read_data
);

  localparam int HEADER_WORDS = 2;
  localparam int RECORD_WORDS = 64;

  typedef enum logic [1:0] {
    TRACE_IDLE = 2'd0, TRACE_ARMED = 2'd1, TRACE_CAPTURING = 2'd2, TRACE_DONE = 2'd3
  } trace_state_t;

  typedef enum logic [2:0] {
    STOP_NONE = 3'd0, STOP_FULL = 3'd1, STOP_GAP = 3'd2, STOP_ABORT = 3'd3,
    STOP_SDRAM_RESET = 3'd4, STOP_OVERRUN = 3'd5
  } stop_reason_t;

  // Crossings. The done toggles take one stage more than ready, so a toggle that an
  // sdram reset drops is never seen before ready falls.
  logic       ready, flush_done_sync, window_done_sync;
  logic [1:0] done_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) core_alive <= 1'b0;
    else        core_alive <= 1'b1;
  end

  tc_sync u_ready_sync (
    .clk(clk), .rst_n(rst_n), .d(port_ready), .q(ready));

  tc_sync #(.WIDTH(2)) u_done_sync (
    .clk(clk), .rst_n(rst_n), .d({flush_done_toggle, window_done_toggle}), .q(done_sync));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) {flush_done_sync, window_done_sync} <= '0;
    else        {flush_done_sync, window_done_sync} <= done_sync;
  end

  assign fifo_clear = !ready;

  // Word queue in front of the FIFO, because the first take brings two words in one cycle
  logic [31:0] queue [4];
  logic [2:0]  queue_count;
  logic [1:0]  queue_head;
  logic        queue_push_one, queue_push_two, queue_pop;
  logic        arrive_one, arrive_two;
  logic [31:0] push_first, push_second;
  logic        queue_overflow;

  assign queue_pop      = queue_count != '0 && !fifo_full && ready;
  assign fifo_write     = queue_pop;
  assign fifo_data      = queue[queue_head];
  assign queue_overflow = {1'b0, queue_count} + (arrive_two ? 4'd2 : {3'b0, arrive_one}) >
                          4'd4 + {3'b0, queue_pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_head  <= '0;
    end else if (!ready) begin
      queue_count <= '0;
    end else if (!queue_overflow) begin
      queue_head  <= queue_head + 2'(queue_pop);
      queue_count <= queue_count - 3'(queue_pop) +
                     (queue_push_two ? 3'd2 : 3'(queue_push_one));
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push_one || queue_push_two)
      queue[queue_head + 2'(queue_count)] <= push_first;
    if (queue_push_two)
      queue[queue_head + 2'(queue_count) + 2'd1] <= push_second;
  end

  // Capture
  trace_state_t state;
  stop_reason_t reason;
  logic         flushing;
  logic         flush_sent;
  logic         settle;
  logic         recording;
  logic [5:0]   slot_count;
  logic [47:0]  start_spectrum;
  logic [47:0]  next_spectrum;
  logic [23:0]  stored_words;
  logic [23:0]  pushed_words;
  logic [15:0]  refused;
  logic         flush_seen;

  logic take, accept, busy, fits, in_order, stop, record_start, record_end;
  stop_reason_t stop_reason;

  assign busy       = (state == TRACE_ARMED || state == TRACE_CAPTURING) && !flushing;
  // The tap follows tap_link one cycle late, so after a change of link the first take is
  // still the old link's and is ignored
  assign take       = busy && !settle && trace_take;
  assign fits       = 32'(stored_words) + RECORD_WORDS <= MEMORY_WORDS;
  assign accept     = take && (state == TRACE_CAPTURING || trace_spectrum >= start_spectrum);
  assign in_order   = trace_spectrum == next_spectrum;
  assign record_end = recording && trace_slot_valid && slot_count == 6'd63;

  // Stop decisions, the sdram reset first
  always_comb begin
    stop        = 1'b0;
    stop_reason = STOP_NONE;
    if (busy) begin
      if (!ready) begin
        stop = 1'b1;  stop_reason = STOP_SDRAM_RESET;
      end else if (arm) begin
        stop = 1'b1;  stop_reason = STOP_ABORT;
      end else if (queue_overflow) begin
        stop = 1'b1;  stop_reason = STOP_OVERRUN;
      end else if (take && state == TRACE_CAPTURING && !in_order) begin
        stop = 1'b1;  stop_reason = STOP_GAP;
      end else if (accept && !fits) begin
        stop = 1'b1;  stop_reason = STOP_FULL;
      end
    end
  end

  assign record_start   = !stop && accept;
  assign arrive_two     = accept && state == TRACE_ARMED;
  assign arrive_one     = recording && trace_slot_valid;
  assign queue_push_two = !stop && arrive_two;
  assign queue_push_one = !stop && arrive_one;
  assign push_first     = queue_push_two ? trace_spectrum[31:0] : trace_slot_data;
  assign push_second    = {16'h0000, trace_spectrum[47:32]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state               <= TRACE_IDLE;
      reason              <= STOP_NONE;
      flushing            <= 1'b0;
      flush_sent          <= 1'b0;
      settle              <= '0;
      recording           <= 1'b0;
      slot_count          <= '0;
      tap_link            <= '0;
      start_spectrum      <= '0;
      next_spectrum       <= '0;
      stored_words        <= '0;
      pushed_words        <= '0;
      trace_frames        <= '0;
      trace_stop_spectrum <= '0;
      flush_toggle        <= 1'b0;
      flush_words         <= '0;
      flush_seen          <= 1'b0;
    end else begin
      settle <= 1'b0;
      pushed_words <= pushed_words + 24'(queue_pop);

      // Arm, only with the sdram side ready
      if ((state == TRACE_IDLE || state == TRACE_DONE) && arm && ready) begin
        state          <= TRACE_ARMED;
        reason         <= STOP_NONE;
        settle         <= trace_link != tap_link;
        tap_link       <= trace_link;
        start_spectrum <= trace_start;
        next_spectrum  <= trace_start;
        stored_words   <= 24'(HEADER_WORDS);
        pushed_words   <= '0;
        trace_frames   <= '0;
        recording      <= 1'b0;
      end

      // Records
      if (record_start) begin
        state         <= TRACE_CAPTURING;
        recording     <= 1'b1;
        slot_count    <= '0;
        next_spectrum <= trace_spectrum;
      end else if (queue_push_one) begin
        slot_count <= slot_count + 1'b1;
        if (record_end) begin
          recording     <= 1'b0;
          next_spectrum <= next_spectrum + 1'b1;
          stored_words  <= stored_words + 24'(RECORD_WORDS);
          trace_frames  <= trace_frames + 1'b1;
        end
      end

      // Stop, let the queue drain, then flush what reached the FIFO
      if (stop) begin
        reason              <= stop_reason;
        recording           <= 1'b0;
        trace_stop_spectrum <= (stop_reason == STOP_GAP || stop_reason == STOP_FULL)
                               ? trace_spectrum : next_spectrum;
        if (stop_reason == STOP_SDRAM_RESET) begin
          state <= TRACE_DONE;
        end else begin
          flushing   <= 1'b1;
          flush_sent <= 1'b0;
          state      <= TRACE_CAPTURING;
        end
      end

      if (flushing && !flush_sent && queue_count == '0 && ready) begin
        flush_sent   <= 1'b1;
        flush_words  <= pushed_words;
        flush_toggle <= !flush_toggle;
      end

      if (flushing && flush_sent && flush_done_sync != flush_seen) begin
        flush_seen <= flush_done_sync;
        flushing   <= 1'b0;
        state      <= TRACE_DONE;
      end else if (flushing && !ready) begin
        flushing <= 1'b0;
        reason   <= STOP_SDRAM_RESET;
        state    <= TRACE_DONE;
      end

      // The crossing toggles restart from zero with the sdram side
      if (!ready) begin
        flush_toggle <= 1'b0;
        flush_seen   <= 1'b0;
      end
    end
  end

  // Window reads are served only while the capture is stopped and flushed. A refusal
  // is counted when the host takes the word, because the SPI port reads one ahead.
  logic window_pending;
  logic window_seen;
  logic serve;

  assign serve = (state == TRACE_IDLE || state == TRACE_DONE) && !flushing && ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_pending <= 1'b0;
      window_seen    <= 1'b0;
      window_toggle  <= 1'b0;
      window_word    <= '0;
      window_ready   <= 1'b0;
      window_refused <= 1'b0;
      window_data    <= '0;
      refused        <= '0;
    end else begin
      window_ready   <= 1'b0;
      window_refused <= 1'b0;

      if (window_request && serve && !window_pending) begin
        window_pending <= 1'b1;
        window_word    <= 23'(read_base + 32'(window_address)) & 23'(MEMORY_WORDS - 1);
        window_toggle  <= !window_toggle;
      end else if (window_request) begin
        window_ready   <= 1'b1;
        window_refused <= 1'b1;
        window_data    <= '0;
      end

      if (window_pending && window_done_sync != window_seen) begin
        window_seen    <= window_done_sync;
        window_pending <= 1'b0;
        window_ready   <= 1'b1;
        window_data    <= window_read_data;
      end else if (window_pending && !ready) begin
        window_pending <= 1'b0;
        window_ready   <= 1'b1;
        window_refused <= 1'b1;
        window_data    <= '0;
      end

      if (window_refusal_taken && refused != '1)
        refused <= refused + 1'b1;

      if (!ready) begin
        window_toggle <= 1'b0;
        window_seen   <= 1'b0;
      end
    end
  end

  assign trace_status = {refused, 5'b0, 3'(reason), 2'b0, tap_link, 1'b0, ready, state};

endmodule

`default_nettype wire
