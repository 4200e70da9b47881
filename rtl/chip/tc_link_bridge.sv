// Link bridge FIFO from the link clock to the core clock, one frame item at a time
//
// Frames of 66 slots are stored back to back in a 1536-slot ring, and the two sides
// exchange only gray-coded frame counts, advanced by the writer when it publishes a
// frame and by the reader after a drop or a streamed frame. The read side shows the head
// frame's spectrum number as an item and streams its 64 payload slots on a take. A down
// marker is shown once every published frame has been read.
`default_nettype none

module tc_link_bridge (
  // Link side
  input  wire logic        link_clk,
  input  wire logic        link_bridge_rst_n,
  input  wire logic        frame_begin,
  input  wire logic        frame_open,
  input  wire logic        write_valid,
  input  wire logic [31:0] write_data,
  input  wire logic        frame_publish,
  output logic             frame_room,
  output logic             fill_high,

  // Core side
  input  wire logic        clk,
  input  wire logic        rst_n,
  input  wire logic        down_mark,
  output logic             down_pending,
  output logic             item_present,
  output logic             item_valid,
  output logic             item_is_down,
  output logic      [47:0] item_spectrum,
  input  wire logic        item_take,
  input  wire logic        item_drop,
  output logic             slot_valid,
  output logic      [5:0]  slot_index,
  output logic      [31:0] slot_data
);

  localparam int DEPTH = 1536;
  localparam int ABITS = $clog2(DEPTH);
  localparam int FRAMES = DEPTH / tc_pkg::FRAME_SLOTS;   // 23
  localparam int PAUSE_FILL = FRAMES - 3;                // free space below 4 frames
  localparam logic [ABITS-1:0] LAST_ADDRESS = ABITS'(DEPTH - 1);
  localparam logic [ABITS-1:0] FRAME_STRIDE = ABITS'(tc_pkg::FRAME_SLOTS);
  localparam logic [ABITS-1:0] STRIDE_WRAP  = ABITS'(DEPTH - tc_pkg::FRAME_SLOTS);

  function automatic logic [ABITS-1:0] next_address(input logic [ABITS-1:0] address);
    return (address == LAST_ADDRESS) ? '0 : address + 1'b1;
  endfunction

  function automatic logic [5:0] to_gray(input logic [5:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [5:0] from_gray(input logic [5:0] gray);
    logic [5:0] value;
    value[5] = gray[5];
    for (int i = 4; i >= 0; i--) value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  // Frame counts, gray coded across the clocks
  logic [5:0]       write_count, write_gray, write_gray_core, write_count_core;
  logic [5:0]       read_count, read_gray, read_gray_link;

  // Write side. The published count is kept in Gray code, and the base of the frame being
  // written waits in the spare entry of base_pair, which the count's parity selects. A
  // publish therefore changes exactly one kept flop. When the link clock returns just as
  // the link reset clears frame_publish, that flop settles old or new and the count and
  // base stay whole, where a binary count and a base register could be left half updated.
  logic [ABITS-1:0] write_address, write_base;
  logic [ABITS-1:0] base_pair [2];
  logic             parity;
  logic [5:0]       read_count_link, occupied;

  tc_sync #(.WIDTH(6)) u_read_sync (
    .clk(link_clk), .rst_n(link_bridge_rst_n), .d(read_gray), .q(read_gray_link));

  assign parity     = ^write_gray;
  assign write_base = base_pair[parity];

  // Room and fill are registered and lag a publish by two clocks, which is harmless
  // because the next start set is at least two slots behind the end set
  assign occupied = write_count - read_count_link;

  always_ff @(posedge link_clk or negedge link_bridge_rst_n) begin
    if (!link_bridge_rst_n) begin
      write_address   <= '0;
      base_pair[0]    <= '0;
      base_pair[1]    <= '0;
      write_gray      <= '0;
      write_count     <= '0;
      read_count_link <= '0;
      frame_room      <= 1'b0;
      fill_high       <= 1'b1;
    end else begin
      // The framer writes exactly 66 slots before it publishes, so the address after
      // the last write is the next frame's base
      if (frame_begin) begin
        write_address <= write_base;
      end else if (write_valid) begin
        write_address      <= next_address(write_address);
        base_pair[!parity] <= next_address(write_address);
      end
      if (frame_publish) write_gray <= to_gray(write_count + 6'd1);

      // The binary count keeps the Gray decode off the room and fill paths. It is rebuilt
      // from write_gray on every clock without a publish, so a racing publish can leave it
      // wrong for one clock, while the framer is in reset.
      write_count     <= frame_publish ? write_count + 6'd1 : from_gray(write_gray);
      read_count_link <= from_gray(read_gray_link);
      frame_room      <= occupied < 6'(FRAMES);
      fill_high       <= occupied >= (frame_open ? 6'(PAUSE_FILL - 1) : 6'(PAUSE_FILL));
    end
  end

  // Frame store
  logic             read_enable;
  logic [ABITS-1:0] read_address;
  logic [31:0]      read_data;

  tc_sram_dc #(.WIDTH(32), .DEPTH(DEPTH)) u_store (
    .wclk(link_clk), .we(write_valid), .waddr(write_address), .wdata(write_data),
    .rclk(clk), .re(read_enable), .raddr(read_address), .rdata(read_data));

  // Read side. The headers of up to two published frames are fetched ahead, so that one
  // clock after a drop, or one clock after the last slot of a take, the next item shows
  // if it is there. A header fetch takes the read port ahead of the payload stream.
  typedef enum logic [1:0] {FETCH_IDLE, FETCH_FIRST, FETCH_SECOND} fetch_state_t;

  fetch_state_t     fetch_state;
  logic [ABITS-1:0] fetch_base, head_base, stream_address;
  logic [47:0]      queued_spectrum [2];
  logic [47:0]      fetched_spectrum;
  logic [31:0]      fetched_high;
  logic [1:0]       queued;
  logic             queue_read, queue_write;
  logic [5:0]       unread, return_index;
  logic [6:0]       stream_count;
  logic             fetch_start, stream_read, streaming, return_payload, last_return;
  logic             consume, install;

  tc_sync #(.WIDTH(6)) u_write_sync (
    .clk(clk), .rst_n(rst_n), .d(write_gray), .q(write_gray_core));

  assign write_count_core = from_gray(write_gray_core);
  assign unread           = write_count_core - read_count;
  assign item_present     = unread != '0 || down_pending;

  // Read port
  assign fetch_start  = fetch_state == FETCH_IDLE && queued != 2'd2 && unread > 6'(queued);
  assign stream_read  = streaming && !stream_count[6] && !fetch_start && fetch_state != FETCH_FIRST;
  assign read_enable  = fetch_start || fetch_state == FETCH_FIRST || stream_read;
  assign read_address = fetch_start                ? fetch_base
                      : fetch_state == FETCH_FIRST ? next_address(fetch_base)
                      :                              stream_address;

  assign item_spectrum = queued_spectrum[queue_read];
  assign slot_valid    = return_payload;
  assign slot_index    = return_index;
  assign slot_data     = read_data;
  assign last_return   = return_payload && return_index == 6'(tc_pkg::PAYLOAD_SLOTS - 1);

  // The header slots hold h0..h3 and h4..h7 with h0 in the low byte, and h0 is the
  // most significant byte of the spectrum number
  assign fetched_spectrum = {fetched_high, read_data[7:0], read_data[15:8]};

  // The head frame is done after a drop or when its last slot has come back
  assign install = fetch_state == FETCH_SECOND;
  assign consume = (item_valid && item_drop && !item_is_down) || last_return;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_state        <= FETCH_IDLE;
      fetch_base         <= '0;
      fetched_high       <= '0;
      queued             <= '0;
      queue_read         <= 1'b0;
      queue_write        <= 1'b0;
      queued_spectrum[0] <= '0;
      queued_spectrum[1] <= '0;
    end else begin
      unique case (fetch_state)
        FETCH_IDLE: begin
          if (fetch_start) fetch_state <= FETCH_FIRST;
        end
        FETCH_FIRST: begin
          fetched_high <= {read_data[7:0], read_data[15:8], read_data[23:16], read_data[31:24]};
          fetch_state  <= FETCH_SECOND;
        end
        FETCH_SECOND: begin
          fetch_base  <= (fetch_base >= STRIDE_WRAP) ? fetch_base - STRIDE_WRAP
                                                     : fetch_base + FRAME_STRIDE;
          fetch_state <= FETCH_IDLE;
        end
        default: fetch_state <= FETCH_IDLE;
      endcase

      // Header queue, popped by a consumed frame and pushed by a finished fetch
      if (install) begin
        queued_spectrum[queue_write] <= fetched_spectrum;
        queue_write                  <= !queue_write;
      end
      if (consume) queue_read <= !queue_read;
      queued <= queued + 2'(install) - 2'(consume);
    end
  end

  // Items and payload stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_base      <= '0;
      stream_address <= '0;
      stream_count   <= '0;
      streaming      <= 1'b0;
      return_payload <= 1'b0;
      return_index   <= '0;
      read_count     <= '0;
      read_gray      <= '0;
      down_pending   <= 1'b0;
      item_valid     <= 1'b0;
      item_is_down   <= 1'b0;
    end else begin
      return_payload <= stream_read;
      return_index   <= stream_count[5:0];
      if (down_mark) down_pending <= 1'b1;

      if (stream_read) begin
        stream_address <= next_address(stream_address);
        stream_count   <= stream_count + 7'd1;
      end

      if (consume) begin
        head_base  <= (head_base >= STRIDE_WRAP) ? head_base - STRIDE_WRAP
                                                 : head_base + FRAME_STRIDE;
        read_count <= read_count + 6'd1;
        read_gray  <= to_gray(read_count + 6'd1);
      end
      if (last_return) streaming <= 1'b0;

      // Published frames always come out ahead of the down marker
      if (item_valid) begin
        if (item_drop) begin
          item_valid <= 1'b0;
          if (item_is_down) down_pending <= 1'b0;
        end else if (item_take && !item_is_down) begin
          item_valid     <= 1'b0;
          streaming      <= 1'b1;
          stream_count   <= '0;
          stream_address <= next_address(next_address(head_base));
        end
      end else if (!streaming) begin
        if (queued != 2'd0) begin
          item_valid   <= 1'b1;
          item_is_down <= 1'b0;
        end else if (down_pending && unread == '0) begin
          item_valid   <= 1'b1;
          item_is_down <= 1'b1;
        end
      end
    end
  end

`ifndef SYNTHESIS
  // Published item hidden past the corner turn's quiet time
  localparam int ITEM_GAP_LIMIT = tc_pkg::LINK_QUIET_CYCLES;

  int item_gap;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      item_gap <= 0;
    end else if (item_present && !item_valid && !streaming) begin
      if (item_gap < ITEM_GAP_LIMIT) item_gap <= item_gap + 1;
      if (item_gap == ITEM_GAP_LIMIT - 1)
        $error("tc_link_bridge: published item hidden for %0d cycles", ITEM_GAP_LIMIT);
    end else begin
      item_gap <= 0;
    end
  end
`endif

endmodule

`default_nettype wire
