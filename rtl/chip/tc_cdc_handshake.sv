// Multi-bit word crossing by toggle handshake
`default_nettype none

// The source copies its word into a holding register and flips req. The
// destination captures the holding register when it sees req change and
// flips ack back, and the source then takes a fresh copy. The word crosses
// continuously, so the destination always holds a whole word the source had a
// few cycles earlier. Each side also has a synchronous clear that acts like its
// reset. We wait a short settle count after a reset or clear of either side,
// so the source never reloads the holding register while the other side could
// still be capturing it, and the synchronizers need no clear.
module tc_cdc_handshake #(
  parameter int               WIDTH         = 32,
  parameter logic [WIDTH-1:0] RESET_VALUE   = '0,
  parameter int               SETTLE_CYCLES = 16
) (
  input  wire logic             src_clk,
  input  wire logic             src_rst_n,
  input  wire logic             src_clear,
  input  wire logic             src_hold,
  input  wire logic [WIDTH-1:0] src_data,

  input  wire logic             dst_clk,
  input  wire logic             dst_rst_n,
  input  wire logic             dst_clear,
  output logic      [WIDTH-1:0] dst_data,
  output logic                  dst_valid
);

  localparam int SETTLE_BITS = $clog2(SETTLE_CYCLES + 1);
  localparam logic [SETTLE_BITS-1:0] SETTLE_DONE = SETTLE_BITS'(SETTLE_CYCLES);

  logic             req;
  logic             ack;
  logic             ack_sync;
  logic             req_sync;
  logic [WIDTH-1:0] held;

  // Source side
  logic [SETTLE_BITS-1:0] src_settle;
  logic                   src_load;

  tc_sync u_ack_sync (.clk(src_clk), .rst_n(src_rst_n), .d(ack), .q(ack_sync));

  // The source raises src_hold ahead of its own reset, so the holding register is never
  // loaded in the cycle in which that reset asserts
  assign src_load = (src_settle == SETTLE_DONE) && (req == ack_sync) && !src_clear && !src_hold;

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      src_settle <= '0;
      req        <= 1'b0;
    end else if (src_clear) begin
      src_settle <= '0;
      req        <= 1'b0;
    end else begin
      if (src_settle != SETTLE_DONE) src_settle <= src_settle + 1'b1;
      if (src_load) req <= ~req;
    end
  end

  // The holding register has no reset on purpose. A reset of the source must
  // not change it while the destination may be capturing it.
  always_ff @(posedge src_clk) begin
    if (src_load) held <= src_data;
  end

  // Destination side
  logic [SETTLE_BITS-1:0] dst_settle;

  tc_sync u_req_sync (.clk(dst_clk), .rst_n(dst_rst_n), .d(req), .q(req_sync));

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      dst_settle <= '0;
      ack        <= 1'b0;
      dst_data   <= RESET_VALUE;
      dst_valid  <= 1'b0;
    end else if (dst_clear) begin
      dst_settle <= '0;
      ack        <= 1'b0;
      dst_data   <= RESET_VALUE;
      dst_valid  <= 1'b0;
    end else if (dst_settle != SETTLE_DONE) begin
      dst_settle <= dst_settle + 1'b1;
    end else if (req_sync != ack) begin
      dst_data  <= held;
      dst_valid <= 1'b1;
      ack       <= req_sync;
    end
  end

endmodule

`default_nettype wire
