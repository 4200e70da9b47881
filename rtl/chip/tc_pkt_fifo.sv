// Packet FIFO from the core to the Ethernet clock
`default_nettype none

// Store-and-forward FIFO of whole packets. The write side publishes a packet
// at pf_last and the read side only ever sees published packets, so the MAC
// never starts a frame it cannot finish. The two sides exchange their
// pointers through handshake crossings together with a small link protocol.
// After a core reset the write side stays unlinked, the read side drains up
// to the published pointer and acknowledges it, and only then does the write
// side accept packets again. An Ethernet reset clears both sides, so the FIFO
// is emptied and both start from pointer zero. The write side sees that reset
// only through a synchronizer, as a synchronous clear in the core clock.
module tc_pkt_fifo #(
  parameter int DEPTH        = 2048,
  parameter int PACKET_WORDS = tc_pkg::PACKET_WORDS
) (
  // Write side, core clock
  input  wire logic        core_clk,
  input  wire logic        write_stop,
  input  wire logic        core_rst_n,
  input  wire logic        pf_valid,
  input  wire logic [31:0] pf_data,
  input  wire logic        pf_last,
  output logic             pf_ready,
  input  wire logic        pf_abort,
  output logic             pf_accepting,

  // Read side, Ethernet clock
  input  wire logic        eth_clk,
  input  wire logic        eth_rst_n,
  output logic             rd_packet_available,
  input  wire logic        rd_enable,
  output logic      [31:0] rd_data
);

  localparam int ABITS = $clog2(DEPTH);
  localparam int PBITS = ABITS + 1;
  localparam int CBITS = $clog2(PACKET_WORDS);

  typedef enum logic [1:0] {
    READ_RESET  = 2'd0,
    READ_ACK    = 2'd1,
    READ_FOLLOW = 2'd2,
    READ_DRAIN  = 2'd3
  } read_state_t;

  typedef struct packed {
    logic             linked;
    logic [PBITS-1:0] commit;
  } write_word_t;

  typedef struct packed {
    read_state_t      state;
    logic [PBITS-1:0] pointer;
  } read_word_t;

  // Ethernet reset into the core clock. The synchronizer has no reset, so a
  // core reset cannot end a clear early, and the board holds eth_rst_n low
  // long enough for two core edges to see it.
  logic eth_rst_seen_n;
  logic eth_clear;

  tc_sync u_eth_reset_sync (.clk(core_clk), .rst_n(1'b1), .d(eth_rst_n), .q(eth_rst_seen_n));

  assign eth_clear = !eth_rst_seen_n;

  // Crossings
  write_word_t write_word;
  write_word_t write_seen;
  read_word_t  read_word;
  read_word_t  read_seen;
  logic        write_seen_valid;
  logic        read_seen_valid;

  tc_cdc_handshake #(.WIDTH($bits(write_word_t))) u_write_cross (
    .src_clk(core_clk), .src_rst_n(core_rst_n), .src_clear(eth_clear), .src_hold(write_stop),
    .src_data(write_word),
    .dst_clk(eth_clk),  .dst_rst_n(eth_rst_n),  .dst_clear(1'b0),      .dst_data(write_seen),
    .dst_valid(write_seen_valid));

  tc_cdc_handshake #(.WIDTH($bits(read_word_t))) u_read_cross (
    .src_clk(eth_clk),  .src_rst_n(eth_rst_n),  .src_clear(1'b0),      .src_hold(1'b0),
    .src_data(read_word),
    .dst_clk(core_clk), .dst_rst_n(core_rst_n), .dst_clear(eth_clear), .dst_data(read_seen),
    .dst_valid(read_seen_valid));

  // Write side
  logic             linked;
  logic [PBITS-1:0] write_pointer;
  logic [PBITS-1:0] commit_pointer;
  logic [CBITS-1:0] word_count;
  logic             packet_bad;
  logic             in_packet;
  logic             discarding;
  logic             write_alive;
  logic             full;
  logic             accept;
  logic             store;

  assign full   = (write_pointer - read_seen.pointer) == PBITS'(DEPTH);
  assign accept = pf_valid && pf_ready && !pf_abort;
  assign store  = accept && linked && !discarding;

  // While unlinked the port takes words and drops them, so a packet cut by a
  // reset of the other side cannot hold the writer up. The stop ahead of a
  // reset holds the writer instead, so nothing is stored or counted then.
  assign pf_ready = write_alive && !write_stop && (!linked || discarding || !full);

  assign pf_accepting = linked;
  assign write_word   = {linked, commit_pointer};

  logic publish;

  assign publish = store && pf_last && !packet_bad && word_count == CBITS'(PACKET_WORDS - 1);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_alive <= 1'b0;
      linked      <= 1'b0;
      word_count  <= '0;
      packet_bad  <= 1'b0;
    end else if (eth_clear) begin
      write_alive <= 1'b0;
      linked      <= 1'b0;
      word_count  <= '0;
      packet_bad  <= 1'b0;
    end else begin
      write_alive <= 1'b1;

      // Link again only where both sides see the same empty FIFO
      if (!linked && write_alive && read_seen_valid && read_seen.state == READ_ACK &&
          read_seen.pointer == commit_pointer)
        linked <= 1'b1;

      // Publish only packets of exactly PACKET_WORDS, so the MAC framing
      // cannot slip on a malformed packet.
      if (!linked || pf_abort || (store && pf_last)) begin
        word_count <= '0;
        packet_bad <= 1'b0;
      end else if (store) begin
        if (word_count == CBITS'(PACKET_WORDS - 1)) packet_bad <= 1'b1;
        else                                        word_count <= word_count + 1'b1;
      end
    end
  end

  // The pointers are kept through a core reset, so a packet published just
  // before it still reaches the read side with the unlinked word. Only an
  // Ethernet reset clears them, together with the read side. They are frozen
  // from the stop on, so the asynchronous core reset never meets an update.
  always_ff @(posedge core_clk) begin
    if (eth_clear) begin
      write_pointer  <= '0;
      commit_pointer <= '0;
    end else if (write_alive && !write_stop) begin
      if (!linked || pf_abort) begin
        write_pointer <= commit_pointer;
      end else if (store) begin
        if (publish) begin
          write_pointer  <= write_pointer + 1'b1;
          commit_pointer <= write_pointer + 1'b1;
        end else if (pf_last) begin
          write_pointer <= commit_pointer;
        end else begin
          write_pointer <= write_pointer + 1'b1;
        end
      end
    end
  end

  // Packet framing of the writer survives an Ethernet reset, so the rest of a
  // packet cut by that reset is dropped instead of starting a packet.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      in_packet  <= 1'b0;
      discarding <= 1'b0;
    end else begin
      if (pf_abort) begin
        in_packet  <= 1'b0;
        discarding <= 1'b0;
      end else if (accept) begin
        in_packet  <= !pf_last;
        discarding <= !pf_last && (discarding || !linked);
      end else if (!linked && in_packet) begin
        discarding <= 1'b1;
      end
    end
  end

  // Storage
  logic [PBITS-1:0] read_pointer;

  tc_sram_dc #(.WIDTH(32), .DEPTH(DEPTH)) u_ram (
    .wclk(core_clk), .we(store), .waddr(write_pointer[ABITS-1:0]), .wdata(pf_data),
    .rclk(eth_clk),  .re(rd_enable), .raddr(read_pointer[ABITS-1:0]), .rdata(rd_data));

  // Read side
  read_state_t      read_state;
  logic [PBITS-1:0] read_pointer_next;
  logic [PBITS-1:0] published;

  assign read_word = {read_state, read_pointer};

  // Kept as its own net so that synthesis cannot merge this decode with
  // rd_enable, which must stay one LUT from the pointer flops.
  (* keep *) logic read_load;

  assign read_load = read_state == READ_RESET && write_seen_valid && !write_seen.linked;

  always_ff @(posedge eth_clk or negedge eth_rst_n) begin
    if (!eth_rst_n) begin
      read_state          <= READ_RESET;
      read_pointer        <= '0;
      read_pointer_next   <= PBITS'(1);
      published           <= '0;
      rd_packet_available <= 1'b0;
    end else begin
      // Read pointer, its increment prepared a clock ahead
      if (read_load) begin
        read_pointer      <= write_seen.commit;
        read_pointer_next <= write_seen.commit + 1'b1;
      end else if (rd_enable) begin
        read_pointer      <= read_pointer_next;
        read_pointer_next <= read_pointer_next + 1'b1;
      end

      case (read_state)
        READ_RESET: begin
          if (read_load) begin
            published  <= write_seen.commit;
            read_state <= READ_ACK;
          end
        end
        READ_ACK: begin
          if (write_seen.linked) begin
            published  <= write_seen.commit;
            read_state <= READ_FOLLOW;
          end else if (write_seen.commit != read_pointer) begin
            published  <= write_seen.commit;
            read_state <= READ_DRAIN;
          end
        end
        READ_FOLLOW: begin
          published <= write_seen.commit;
          if (!write_seen.linked) read_state <= READ_DRAIN;
        end
        READ_DRAIN: begin
          // Linked words seen here are older than the unlink and are ignored.
          // The exit needs no test of rd_enable, because the MAC never reads
          // at the published pointer (checked below). That keeps rd_enable
          // one LUT from every flop.
          if (!write_seen.linked) published <= write_seen.commit;
          if (read_pointer == published) read_state <= READ_ACK;
        end
      endcase

      // A whole packet is waiting when the MAC is between frames
      rd_packet_available <= (read_state == READ_FOLLOW || read_state == READ_DRAIN) &&
                             (published - read_pointer) >= PBITS'(PACKET_WORDS);
    end
  end

`ifndef SYNTHESIS
  // Reads stay below the published pointer
  always @(posedge eth_clk) begin
    if (read_state != READ_RESET)
      assert (!(rd_enable && read_pointer == published))
        else $error("packet FIFO: read at the published pointer %0d", read_pointer);
  end

  // Every Ethernet reset must span two core edges, so that the synchronizer
  // sees it even when the first edge finds it metastable. A toggle marks each
  // reset, and the core clock counts its edges from the first one after it.
  bit eth_reset_toggle;
  bit eth_reset_toggle_seen;
  int eth_reset_edges;
  bit write_side_cleared;

  always @(negedge eth_rst_n) eth_reset_toggle <= !eth_reset_toggle;

  always @(posedge core_clk) begin
    eth_reset_toggle_seen <= eth_reset_toggle;
    if (eth_reset_toggle != eth_reset_toggle_seen) begin
      eth_reset_edges    <= 1;
      write_side_cleared <= 1'b0;
    end else begin
      if (eth_reset_edges < 3) eth_reset_edges <= eth_reset_edges + 1;
      if (eth_reset_edges >= 2 && eth_clear) write_side_cleared <= 1'b1;
    end

    // eth_clear at the third edge comes from the sample at the first
    if (eth_reset_toggle == eth_reset_toggle_seen && eth_reset_edges == 2)
      assert (eth_clear) else $error("packet FIFO: Ethernet reset not seen in the core clock");
  end

  always @(posedge eth_rst_n) begin
    assert (eth_reset_toggle == eth_reset_toggle_seen && eth_reset_edges >= 2)
      else $error("packet FIFO: Ethernet reset shorter than two core edges");
  end

  // The settle count of the write crossing holds its Ethernet side off until
  // the core side has been cleared, so no word from before the reset arrives
  always @(posedge write_seen_valid) begin
    assert (eth_reset_toggle == eth_reset_toggle_seen && write_side_cleared)
      else $error("packet FIFO: write word captured before the core side was cleared");
  end
`endif

endmodule

`default_nettype wire
