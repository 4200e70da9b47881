// Link framer: frame boundaries, header and CRC checks, FIFO writes
//
// A start set opens a frame if the bridge has room for it. Slots 1 to 66 (header and
// payload) are written, slots 1 to 67 are folded into the CRC, and slot 68 must be the
// end set. The frame is published one clock after its end set if the CRC register then
// holds the CRC-32 residue. Any other character where data is expected, a lost lane
// lock, or a new start set makes the frame bad.
`default_nettype none

module tc_link_framer #(
  parameter int LINK = 0
) (
  input  wire logic        clk,
  input  wire logic        rst_n,
  input  wire logic        slot_valid,
  input  wire logic [39:0] slot,          // pair p at [10p +: 10] as {error, is_k, data}
  input  wire logic        slip,

  input  wire logic        frame_room,
  output logic             frame_begin,
  output logic             frame_open,
  output logic             write_valid,
  output logic      [31:0] write_data,
  output logic             frame_publish,

  output logic             frame_good,
  output logic      [1:0]  frames_bad
);

  localparam logic [9:0]  START_SYMBOL = {1'b0, 1'b1, tc_pkg::K_START};
  localparam logic [9:0]  END_SYMBOL   = {1'b0, 1'b1, tc_pkg::K_END};
  localparam logic [31:0] CRC_RESIDUE  = 32'hDEBB_20E3;
  localparam int          LAST_SLOT    = tc_pkg::FRAME_SLOTS + 2;

  logic [31:0] word, crc, crc_next;
  logic [15:0] crc_data;
  logic        is_data, is_start, is_end;
  logic        in_frame, header_ok, closing, end_ok;
  logic        crc_low, crc_high;
  logic [6:0]  index;

  // Slot classes
  always_comb begin
    is_data  = 1'b1;
    is_start = 1'b1;
    is_end   = 1'b1;
    for (int p = 0; p < 4; p++) begin
      word[8*p +: 8] = slot[10*p +: 8];
      if (slot[10*p + 8] || slot[10*p + 9]) is_data = 1'b0;
      if (slot[10*p +: 10] != START_SYMBOL) is_start = 1'b0;
      if (slot[10*p +: 10] != END_SYMBOL)   is_end   = 1'b0;
    end
  end

  assign frame_open = in_frame;

  // CRC, half a slot per clock from the registered slot word. Slots are at least two
  // clocks apart, so both halves are in before the next slot or the closing check.
  assign crc_data = crc_high ? write_data[31:16] : write_data[15:0];

  tc_link_crc #(.WIDTH(16)) u_crc (.crc(crc), .data(crc_data), .next(crc_next));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc <= '1;
    end else if (slot_valid && is_start) begin
      crc <= '1;
    end else if (crc_low || crc_high) begin
      crc <= crc_next;
    end
  end

  // Frame state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame      <= 1'b0;
      index         <= '0;
      header_ok     <= 1'b0;
      closing       <= 1'b0;
      end_ok        <= 1'b0;
      crc_low       <= 1'b0;
      crc_high      <= 1'b0;
      frame_begin   <= 1'b0;
      write_valid   <= 1'b0;
      write_data    <= '0;
      frame_publish <= 1'b0;
      frame_good    <= 1'b0;
      frames_bad    <= '0;
    end else begin
      frame_begin   <= 1'b0;
      write_valid   <= 1'b0;
      frame_publish <= 1'b0;
      frame_good    <= 1'b0;
      frames_bad    <= '0;
      closing       <= 1'b0;
      crc_low       <= 1'b0;
      crc_high      <= crc_low;
      if (slot_valid) write_data <= word;

      // Close the frame one clock after its end set, when the CRC is complete
      if (closing) begin
        frame_publish <= end_ok && crc == CRC_RESIDUE;
        frame_good    <= end_ok && crc == CRC_RESIDUE;
        frames_bad    <= 2'(!(end_ok && crc == CRC_RESIDUE));
      end

      if (slip) begin
        if (in_frame) frames_bad <= 2'd1;
        in_frame <= 1'b0;

      end else if (slot_valid && is_start) begin
        // A start inside a frame ends the old one as bad; a frame without room is dropped
        frames_bad  <= 2'(in_frame) + 2'(!frame_room);
        in_frame    <= frame_room;
        frame_begin <= frame_room;
        index       <= 7'd1;
        header_ok   <= 1'b1;

      end else if (slot_valid && in_frame) begin
        if (index == 7'(LAST_SLOT)) begin
          in_frame <= 1'b0;
          closing  <= 1'b1;
          end_ok   <= is_end && header_ok;
        end else if (!is_data) begin
          in_frame   <= 1'b0;
          frames_bad <= 2'd1;
        end else begin
          index       <= index + 7'd1;
          write_valid <= index <= 7'(tc_pkg::FRAME_SLOTS);
          crc_low     <= 1'b1;
          if (index == 7'd2)
            header_ok <= word[23:16] == 8'(LINK) && word[31:24] == tc_pkg::FRAME_VERSION;
        end
      end
    end
  end

endmodule

`default_nettype wire
