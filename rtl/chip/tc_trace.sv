// Trace capture of one link's frames into SDR SDRAM, and its readback
`default_nettype none

// The capture side records the corner turn's taken frames in the core clock and pushes
// them through a FIFO into the sdram clock, where the port turns them into full-page
// write bursts and serves the host's window reads. Each side resets with its own
// domain only and sees the other side's reset through a synchronized ready level.
module tc_trace #(
  parameter int MEMORY_WORDS = 2**23,
  parameter int FIFO_DEPTH   = 2048,
  parameter int INIT_CYCLES  = 20000
) (
  // Core clock
  input  wire logic        clk,
  input  wire logic        rst_n,

  input  wire logic        arm,
  input  wire logic [1:0]  trace_link,
  input  wire logic [47:0] trace_start,
  input  wire logic [31:0] read_base,
  output logic      [1:0]  tap_link,

  input  wire logic        trace_take,
  input  wire logic [47:0] trace_spectrum,
  input  wire logic        trace_slot_valid,
  input  wire logic [31:0] trace_slot_data,

  input  wire logic        window_request,
  input  wire logic [14:0] window_address,
  output logic             window_ready,
  output logic             window_refused,
  output logic      [31:0] window_data,
  input  wire logic        window_refusal_taken,

  output logic      [31:0] trace_status,
  output logic      [31:0] trace_frames,
  output logic      [47:0] trace_stop_spectrum,

  // Sdram clock and device pins
  input  wire logic        sdram_clk,
  input  wire logic        sdram_rst_n,
  output logic             sdram_cke,
  output logic             sdram_cs_n,
  output logic             sdram_ras_n,
  output logic             sdram_cas_n,
  output logic             sdram_we_n,
  output logic      [1:0]  sdram_ba,
  output logic      [12:0] sdram_a,
  output logic      [1:0]  sdram_dqm,
  output logic      [15:0] sdram_dq_out,
  output logic      [15:0] sdram_dq_oe_n,
  input  wire logic [15:0] sdram_dq_in
);

  localparam int LEVEL_BITS = $clog2(FIFO_DEPTH) + 1;

  // Core side
  logic        fifo_write_clear, fifo_write, fifo_full;
  logic [31:0] fifo_write_data;
  logic        core_alive, port_ready;
  logic        flush_toggle, flush_done_toggle, window_toggle, window_done_toggle;
  logic [23:0] flush_words;
  logic [22:0] window_word;
  logic [31:0] window_read_data;

  tc_trace_capture #(.MEMORY_WORDS(MEMORY_WORDS)) u_capture (
    .clk                (clk),
    .rst_n              (rst_n),
    .arm                (arm),
    .trace_link         (trace_link),
    .trace_start        (trace_start),
    .read_base          (read_base),
    .tap_link           (tap_link),
    .trace_take         (trace_take),
    .trace_spectrum     (trace_spectrum),
    .trace_slot_valid   (trace_slot_valid),
    .trace_slot_data    (trace_slot_data),
    .window_request     (window_request),
    .window_address     (window_address),
    .window_ready       (window_ready),
    .window_refused     (window_refused),
    .window_data        (window_data),
    .window_refusal_taken(window_refusal_taken),
    .trace_status       (trace_status),
    .trace_frames       (trace_frames),
    .trace_stop_spectrum(trace_stop_spectrum),
    .fifo_clear         (fifo_write_clear),
    .fifo_write         (fifo_write),
    .fifo_data          (fifo_write_data),
    .fifo_full          (fifo_full),
    .core_alive         (core_alive),
    .port_ready         (port_ready),
    .flush_toggle       (flush_toggle),
    .flush_words        (flush_words),
    .flush_done_toggle  (flush_done_toggle),
    .window_toggle      (window_toggle),
    .window_word        (window_word),
    .window_done_toggle (window_done_toggle),
    .window_read_data   (window_read_data)
  );

  // Crossing
  logic                  fifo_read_clear, fifo_valid, fifo_pop;
  logic [31:0]           fifo_read_data;
  logic [LEVEL_BITS-1:0] fifo_level;

  tc_trace_fifo #(.DEPTH(FIFO_DEPTH)) u_fifo (
    .write_clk   (clk),
    .write_rst_n (rst_n),
    .write_clear (fifo_write_clear),
    .write_enable(fifo_write),
    .write_data  (fifo_write_data),
    .write_full  (fifo_full),
    .read_clk    (sdram_clk),
    .read_rst_n  (sdram_rst_n),
    .read_clear  (fifo_read_clear),
    .read_valid  (fifo_valid),
    .read_data   (fifo_read_data),
    .read_pop    (fifo_pop),
    .read_level  (fifo_level)
  );

  // Sdram side
  logic        sdram_ready;
  logic        write_request, write_valid, write_ready;
  logic [23:0] write_address;
  logic [15:0] write_data;
  logic        read_request, read_valid;
  logic [23:0] read_address;
  logic [31:0] read_data;

  tc_trace_port #(.LEVEL_BITS(LEVEL_BITS)) u_port (
    .clk               (sdram_clk),
    .rst_n             (sdram_rst_n),
    .core_alive        (core_alive),
    .fifo_clear        (fifo_read_clear),
    .fifo_valid        (fifo_valid),
    .fifo_data         (fifo_read_data),
    .fifo_level        (fifo_level),
    .fifo_pop          (fifo_pop),
    .flush_toggle      (flush_toggle),
    .flush_words       (flush_words),
    .flush_done_toggle (flush_done_toggle),
    .window_toggle     (window_toggle),
    .window_word       (window_word),
    .window_done_toggle(window_done_toggle),
    .window_data       (window_read_data),
    .sdram_ready       (sdram_ready),
    .port_ready        (port_ready),
    .write_request     (write_request),
    .write_address     (write_address),
    .write_valid       (write_valid),
    .write_data        (write_data),
    .write_ready       (write_ready),
    .read_request      (read_request),
    .read_address      (read_address),
    .read_valid        (read_valid),
    .read_data         (read_data)
  );

  tc_sdram #(.INIT_CYCLES(INIT_CYCLES)) u_sdram (
    .clk          (sdram_clk),
    .rst_n        (sdram_rst_n),
    .ready        (sdram_ready),
    .write_request(write_request),
    .write_address(write_address),
    .write_valid  (write_valid),
    .write_data   (write_data),
    .write_ready  (write_ready),
    .read_request (read_request),
    .read_address (read_address),
    .read_valid   (read_valid),
    .read_data    (read_data),
    .sdram_cke    (sdram_cke),
    .sdram_cs_n   (sdram_cs_n),
    .sdram_ras_n  (sdram_ras_n),
    .sdram_cas_n  (sdram_cas_n),
    .sdram_we_n   (sdram_we_n),
    .sdram_ba     (sdram_ba),
    .sdram_a      (sdram_a),
    .sdram_dqm    (sdram_dqm),
    .sdram_dq_out (sdram_dq_out),
    .sdram_dq_oe_n(sdram_dq_oe_n),
    .sdram_dq_in  (sdram_dq_in)
  );

endmodule

`default_nettype wire
