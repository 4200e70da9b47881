// Sdram side of the trace: FIFO words to write bursts, window reads, flush
`default_nettype none

// A write burst is requested once the FIFO holds the rest of the current page, so every
// burst runs to the page end without waiting for data. At the end of a capture the
// core sends the number of words it pushed, and the rest is written in one short
// burst before the flush is acknowledged and the word count returns to zero. While the
// core side is down the port and the FIFO read side are held clear.
module tc_trace_port #(
  parameter int LEVEL_BITS = 12
) (
  input  wire logic                  clk,
  input  wire logic                  rst_n,

  // Core side alive, asynchronous
  input  wire logic                  core_alive,

  // FIFO read side
  output logic                       fifo_clear,
  input  wire logic                  fifo_valid,
  input  wire logic [31:0]           fifo_data,
  input  wire logic [LEVEL_BITS-1:0] fifo_level,
  output logic                       fifo_pop,

  // From the core: toggles, and words that are stable when their toggle moves
  input  wire logic                  flush_toggle,
  input  wire logic [23:0]           flush_words,
  output logic                       flush_done_toggle,
  input  wire logic                  window_toggle,
  input  wire logic [22:0]           window_word,
  output logic                       window_done_toggle,
  output logic      [31:0]           window_data,

  // Controller
  input  wire logic                  sdram_ready,
  output logic                       port_ready,
  output logic                       write_request,
  output logic      [23:0]           write_address,
  output logic                       write_valid,
  output logic      [15:0]           write_data,
  input  wire logic                  write_ready,
  output logic                       read_request,
  output logic      [23:0]           read_address,
  input  wire logic                  read_valid,
  input  wire logic [31:0]           read_data
);

  // Crossings. The toggles take one stage more than core_alive, so a toggle that a core
  // reset drops is never seen before the clear it causes.
  logic       core_up, clear;
  logic [1:0] toggles_sync, toggles;
  logic       flush_toggle_sync, window_toggle_sync;

  tc_sync u_core_sync (
    .clk(clk), .rst_n(rst_n), .d(core_alive), .q(core_up));

  tc_sync #(.WIDTH(2)) u_toggle_sync (
    .clk(clk), .rst_n(rst_n), .d({flush_toggle, window_toggle}), .q(toggles_sync));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) toggles <= '0;
    else        toggles <= toggles_sync;
  end

  assign {flush_toggle_sync, window_toggle_sync} = toggles;
  assign clear      = !core_up;
  assign fifo_clear = !port_ready;

  // Write stream, low half of each word first
  logic [23:0] words_written;
  logic        high_half;
  logic        flushing;
  logic [23:0] flush_target;
  logic [8:0]  page_left;
  logic        flush_seen;

  assign page_left     = 9'd256 - {1'b0, words_written[7:0]};
  assign write_address = {words_written[22:0], high_half};
  assign write_valid   = fifo_valid;
  assign write_data    = high_half ? fifo_data[31:16] : fifo_data[15:0];
  assign fifo_pop      = write_ready && high_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_written     <= '0;
      high_half         <= 1'b0;
      flushing          <= 1'b0;
      flush_target      <= '0;
      flush_seen        <= 1'b0;
      flush_done_toggle <= 1'b0;
      port_ready        <= 1'b0;
      write_request     <= 1'b0;
    end else if (clear) begin
      words_written     <= '0;
      high_half         <= 1'b0;
      flushing          <= 1'b0;
      flush_seen        <= 1'b0;
      flush_done_toggle <= 1'b0;
      port_ready        <= 1'b0;
      write_request     <= 1'b0;
    end else begin
      port_ready    <= sdram_ready;
      write_request <= port_ready && fifo_valid &&
                       (32'(fifo_level) >= 32'(page_left) || flushing);

      if (write_ready) begin
        high_half <= !high_half;
        if (high_half) words_written <= words_written + 1'b1;
      end

      if (flush_toggle_sync != flush_seen) begin
        flush_seen   <= flush_toggle_sync;
        flushing     <= 1'b1;
        flush_target <= flush_words;
      end else if (flushing && words_written == flush_target && !high_half) begin
        flushing          <= 1'b0;
        words_written     <= '0;
        flush_done_toggle <= !flush_done_toggle;
      end
    end
  end

  // Window reads, one word each
  logic window_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_seen        <= 1'b0;
      read_request       <= 1'b0;
      read_address       <= '0;
      window_done_toggle <= 1'b0;
      window_data        <= '0;
    end else if (clear) begin
      window_seen        <= 1'b0;
      read_request       <= 1'b0;
      window_done_toggle <= 1'b0;
    end else begin
      if (window_toggle_sync != window_seen && !read_request) begin
        window_seen  <= window_toggle_sync;
        read_request <= 1'b1;
        read_address <= {window_word, 1'b0};
      end
      if (read_request && read_valid) begin
        read_request       <= 1'b0;
        window_data        <= read_data;
        window_done_toggle <= !window_done_toggle;
      end
    end
  end

endmodule

`default_nettype wire
