// Corner turn: admission by spectrum number, block buffers and sample broadcast
`default_nettype none

// At each sub-int boundary the sequencer waits for the admitted links' heads and for the
// other links to be read up, admits pending links whose B has come, and then idles, jumps or
// processes the sub-int as four blocks of eight spectra. Each block is filled by every
// admitted link into one of two block buffers, and the broadcast sends a full buffer as 1024
// words of 16 inputs (channel, then slot, then spectrum). A first block waits until the
// lanes' bank of its sub-int is no longer being drained or queued for the drain.
module tc_corner_turn
  import tc_pkg::*;
(
  input  wire logic                         clk,
  input  wire logic                         rst_n,
  input  wire logic                         run,
  input  wire logic [SUBINT_BITS-1:0]       start_subint,
  input  wire logic                         stats_ready,

  // Item streams
  input  wire logic [NUM_LINKS-1:0]         item_valid,
  input  wire logic [NUM_LINKS-1:0]         item_is_down,
  input  wire logic [SPECTRUM_BITS-1:0]     item_spectrum [NUM_LINKS],
  output logic      [NUM_LINKS-1:0]         item_take,
  output logic      [NUM_LINKS-1:0]         item_drop,
  input  wire logic [NUM_LINKS-1:0]         slot_valid,
  input  wire logic [5:0]                   slot_index [NUM_LINKS],
  input  wire logic [31:0]                  slot_data [NUM_LINKS],
  output logic      [NUM_LINKS-1:0]         waiting,

  // Broadcast bus
  output logic                              bc_valid,
  output logic      [16*NUM_INPUTS-1:0]     bc_data,
  output logic      [4:0]                   bc_channel,
  output logic      [1:0]                   bc_slot,
  output logic      [2:0]                   bc_spectrum,
  output logic                              bc_first,
  output logic                              bc_last,
  output logic                              bc_bank,
  output logic      [SUBINT_BITS-1:0]       bc_subint,
  output logic      [NUM_LINKS-1:0]         bc_link_valid,
  input  wire logic [1:0]                   bank_busy,

  // Status
  output logic      [NUM_LINKS-1:0]         link_admitted,
  output logic      [NUM_LINKS-1:0]         link_pending,
  output logic      [31:0]                  frames_dropped [NUM_LINKS],
  output logic      [SUBINT_BITS-1:0]       current_subint,
  output logic                              idle,

  // Trace tap
  input  wire logic [1:0]                   trace_link,
  output logic                              trace_take,
  output logic      [SPECTRUM_BITS-1:0]     trace_spectrum,
  output logic                              trace_slot_valid,
  output logic      [5:0]                   trace_slot_index,
  output logic      [31:0]                  trace_slot_data
);

  // A sub-int end reaches the lane array's drain queue two cycles after its last read, so a
  // new first block waits this long before it trusts bank_busy
  localparam int END_GAP = 4;

  typedef enum logic [2:0] {SEQ_IDLE, SEQ_MIN, SEQ_BOUNDARY, SEQ_ADMIT, SEQ_FILL_WAIT,
                            SEQ_FILL} seq_state_t;

  seq_state_t             seq_state;
  logic [SUBINT_BITS-1:0] subint;
  logic [1:0]             block;
  logic                   fill_buffer, fill_start;
  logic [NUM_LINKS-1:0]   admit;
  logic [NUM_LINKS-1:0]   start_mask, fault_mask;

  // Links
  logic [NUM_LINKS-1:0]   fill_busy, fault, first_due, head_ready, head_beyond, settled;
  logic [NUM_LINKS-1:0]   pending_ready, taken, stream_valid;
  logic [SUBINT_BITS-1:0] first_subint [NUM_LINKS];
  logic [SUBINT_BITS-1:0] head_subint [NUM_LINKS];
  logic [63:0]            read_data [NUM_LINKS];
  logic [SPECTRUM_BITS-1:0] taken_spectrum [NUM_LINKS];
  logic [5:0]             stream_index [NUM_LINKS];
  logic [31:0]            stream_data [NUM_LINKS];
  logic                   read_enable;
  logic [8:0]             read_addr;

  for (genvar link = 0; link < NUM_LINKS; link++) begin : g_link
    tc_corner_turn_link u_link (
      .clk            (clk),
      .rst_n          (rst_n),
      .run            (run),
      .start_subint   (start_subint),
      .item_valid     (item_valid[link]),
      .item_is_down   (item_is_down[link]),
      .item_spectrum  (item_spectrum[link]),
      .item_take      (item_take[link]),
      .item_drop      (item_drop[link]),
      .slot_valid     (slot_valid[link]),
      .slot_index     (slot_index[link]),
      .slot_data      (slot_data[link]),
      .waiting        (waiting[link]),
      .subint         (subint),
      .at_boundary    (seq_state == SEQ_BOUNDARY),
      .admit          (admit[link]),
      .fill_start     (fill_start),
      .fill_block     (block),
      .fill_buffer    (fill_buffer),
      .fill_busy      (fill_busy[link]),
      .fault          (fault[link]),
      .admitted       (link_admitted[link]),
      .pending        (link_pending[link]),
      .first_subint   (first_subint[link]),
      .first_due      (first_due[link]),
      .head_ready     (head_ready[link]),
      .head_beyond    (head_beyond[link]),
      .head_subint    (head_subint[link]),
      .settled        (settled[link]),
      .pending_ready  (pending_ready[link]),
      .read_enable    (read_enable),
      .read_addr      (read_addr),
      .read_data      (read_data[link]),
      .taken          (taken[link]),
      .taken_spectrum (taken_spectrum[link]),
      .stream_valid   (stream_valid[link]),
      .stream_index   (stream_index[link]),
      .stream_data    (stream_data[link]),
      .frames_dropped (frames_dropped[link])
    );
  end

  // Boundary conditions
  logic heads_ready, caught_up, all_beyond;

  assign heads_ready = &(~link_admitted | head_ready);
  assign caught_up   = &(link_admitted | settled);
  assign all_beyond  = &(~link_admitted | head_beyond);

  // Minimum over the links, one link per cycle, for a jump or for leaving idle
  logic                   min_heads;
  logic [1:0]             min_link;
  logic [SUBINT_BITS-1:0] min_value, candidate;

  always_comb begin
    candidate = '1;
    if (min_heads && link_admitted[min_link]) candidate = head_subint[min_link];
    else if (link_pending[min_link])          candidate = first_subint[min_link];
  end

  // Block buffers
  logic [1:0]             buffer_full;
  logic [SUBINT_BITS-1:0] buffer_subint [2];
  logic [1:0]             buffer_block [2];
  logic [NUM_LINKS-1:0]   buffer_link_valid [2];
  logic                   block_filled, block_sent;

  // Sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_state   <= SEQ_IDLE;
      subint      <= '0;
      block       <= '0;
      fill_buffer <= 1'b0;
      admit       <= '0;
      fill_start  <= 1'b0;
      start_mask  <= '0;
      fault_mask  <= '0;
      min_heads   <= 1'b0;
      min_link    <= '0;
      min_value   <= '0;
    end else begin
      admit      <= '0;
      fill_start <= 1'b0;
      fault_mask <= fault_mask | fault;

      unique case (seq_state)
        // Every link must be read up before the lowest B is taken, or a first frame
        // published just before the exit would join after its own boundary
        SEQ_IDLE: begin
          if (run && |pending_ready && caught_up) begin
            seq_state <= SEQ_MIN;
            min_heads <= 1'b0;
            min_link  <= '0;
            min_value <= '1;
          end
        end

        SEQ_MIN: begin
          if (candidate < min_value) min_value <= candidate;
          min_link <= min_link + 2'd1;
          if (!run) begin
            seq_state <= SEQ_IDLE;
          end else if (min_link == 2'(NUM_LINKS - 1)) begin
            seq_state <= SEQ_BOUNDARY;
            subint    <= candidate < min_value ? candidate : min_value;
          end
        end

        SEQ_BOUNDARY: begin
          if (!run) begin
            seq_state <= SEQ_IDLE;
          end else if (heads_ready && caught_up) begin
            if (|first_due) begin
              admit     <= first_due;
              seq_state <= SEQ_ADMIT;
            end else if (link_admitted == '0) begin
              seq_state <= SEQ_IDLE;
            end else if (all_beyond) begin
              seq_state <= SEQ_MIN;
              min_heads <= 1'b1;
              min_link  <= '0;
              min_value <= '1;
            end else if (stats_ready) begin
              seq_state  <= SEQ_FILL_WAIT;
              block      <= '0;
              start_mask <= link_admitted;
              fault_mask <= '0;
            end
          end
        end

        // The admitted states settle before the boundary is looked at again
        SEQ_ADMIT: seq_state <= SEQ_BOUNDARY;

        SEQ_FILL_WAIT: begin
          if (!buffer_full[fill_buffer]) begin
            fill_start <= 1'b1;
            seq_state  <= SEQ_FILL;
          end
        end

        SEQ_FILL: begin
          if (!fill_start && fill_busy == '0) begin
            fill_buffer <= !fill_buffer;
            block       <= block + 2'd1;
            if (block == 2'd3) begin
              subint    <= subint + 1'b1;
              seq_state <= SEQ_BOUNDARY;
            end else begin
              seq_state <= SEQ_FILL_WAIT;
            end
          end
        end

        default: seq_state <= SEQ_IDLE;
      endcase
    end
  end

  assign block_filled = seq_state == SEQ_FILL && !fill_start && fill_busy == '0;

  always_ff @(posedge clk) begin
    if (block_filled) begin
      buffer_subint[fill_buffer]     <= subint;
      buffer_block[fill_buffer]      <= block;
      buffer_link_valid[fill_buffer] <= start_mask & ~(fault_mask | fault);
    end
  end

  assign current_subint = subint;
  assign idle           = seq_state == SEQ_IDLE;

  // Broadcast
  logic                   bcast_active, bcast_buffer, bcast_first_ok;
  logic [9:0]             bcast_count;
  logic [2:0]             end_gap;
  logic [SUBINT_BITS-1:0] bcast_subint;
  logic [1:0]             bcast_block;
  logic [NUM_LINKS-1:0]   bcast_link_valid;
  logic                   bcast_start, bcast_done;

  assign bcast_first_ok = end_gap == 0 && !bank_busy[buffer_subint[bcast_buffer][0]];
  assign bcast_start    = !bcast_active && buffer_full[bcast_buffer]
                          && (buffer_block[bcast_buffer] != 2'd0 || bcast_first_ok);
  assign bcast_done     = bcast_active && bcast_count == 10'd1023;
  assign block_sent     = bcast_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_full <= '0;
    end else begin
      if (block_filled) buffer_full[fill_buffer]  <= 1'b1;
      if (block_sent)   buffer_full[bcast_buffer] <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bcast_active <= 1'b0;
      bcast_buffer <= 1'b0;
      bcast_count  <= '0;
      end_gap      <= '0;
    end else begin
      if (end_gap != 0) end_gap <= end_gap - 3'd1;
      if (bcast_start) begin
        bcast_active <= 1'b1;
        bcast_count  <= '0;
      end else if (bcast_active) begin
        bcast_count <= bcast_count + 10'd1;
        if (bcast_done) begin
          bcast_active <= 1'b0;
          bcast_buffer <= !bcast_buffer;
          if (bcast_block == 2'd3) end_gap <= 3'(END_GAP);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bcast_start) begin
      bcast_subint     <= buffer_subint[bcast_buffer];
      bcast_block      <= buffer_block[bcast_buffer];
      bcast_link_valid <= buffer_link_valid[bcast_buffer];
    end
  end

  // Word order: channel, then slot, then spectrum
  logic [4:0] word_channel;
  logic [1:0] word_slot;
  logic [2:0] word_spectrum;

  assign {word_channel, word_slot, word_spectrum} = bcast_count;
  assign read_enable = bcast_active;
  assign read_addr   = {bcast_buffer, word_spectrum, word_channel};

  // Output registers, one cycle behind the EBR read
  logic       issue_valid;
  logic [4:0] issue_channel;
  logic [1:0] issue_slot;
  logic [2:0] issue_spectrum;
  logic       issue_first, issue_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      bc_valid    <= 1'b0;
    end else begin
      issue_valid <= bcast_active;
      bc_valid    <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_channel  <= word_channel;
    issue_slot     <= word_slot;
    issue_spectrum <= word_spectrum;
    issue_first    <= bcast_block == 2'd0;
    issue_last     <= bcast_block == 2'd3;
    bc_channel     <= issue_channel;
    bc_slot        <= issue_slot;
    bc_spectrum    <= issue_spectrum;
    bc_first       <= issue_first;
    bc_last        <= issue_last;
    bc_bank        <= bcast_subint[0];
    bc_subint      <= bcast_subint;
    bc_link_valid  <= bcast_link_valid;
    for (int link = 0; link < NUM_LINKS; link++) bc_data[64*link +: 64] <= read_data[link];
  end

  // Trace tap of the selected link
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_take       <= 1'b0;
      trace_slot_valid <= 1'b0;
    end else begin
      trace_take       <= taken[trace_link];
      trace_slot_valid <= stream_valid[trace_link];
    end
  end

  always_ff @(posedge clk) begin
    trace_spectrum   <= taken_spectrum[trace_link];
    trace_slot_index <= stream_index[trace_link];
    trace_slot_data  <= stream_data[trace_link];
  end

endmodule

`default_nettype wire
