// Trace word FIFO from the core clock to the sdram clock, gray-coded pointers
`default_nettype none

// Words cross in a block RAM under gray-coded pointers. On the read side a word is
// fetched whenever the RAM's output register and the two flip-flop slots that it feeds,
// counted from registers, have room, and the slots are shown in turn. The RAM read
// enable, the read pointer and the slot loads therefore never wait on read_pop, which the
// SDRAM controller decides late in its cycle. A pop only moves the slot index and flags.
//
// Each side resets only with its own domain. A reset of the other side is seen as a
// synchronous clear, held until both pointers are back at zero, because a pointer that
// jumps to zero under its own reset is not gray-coded for the synchronizer.

module tc_trace_fifo #(
  parameter int DEPTH = 2048,
  localparam int ABITS = $clog2(DEPTH)
) (
  // Write side, core clock
  input  wire logic             write_clk,
  input  wire logic             write_rst_n,
  input  wire logic             write_clear,
  input  wire logic             write_enable,
  input  wire logic [31:0]      write_data,
  output logic                  write_full,

  // Read side, sdram clock, first word shown ahead
  input  wire logic             read_clk,
  input  wire logic             read_rst_n,
  input  wire logic             read_clear,
  output logic                  read_valid,
  output logic      [31:0]      read_data,
  input  wire logic             read_pop,
  output logic      [ABITS:0]   read_level
);

  function automatic logic [ABITS:0] to_gray(input logic [ABITS:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [ABITS:0] from_gray(input logic [ABITS:0] value);
    logic [ABITS:0] result;
    result[ABITS] = value[ABITS];
    for (int bit_index = ABITS - 1; bit_index >= 0; bit_index--)
      result[bit_index] = result[bit_index + 1] ^ value[bit_index];
    return result;
  endfunction

  logic [ABITS:0] write_pointer, write_gray, read_gray_sync;
  logic [ABITS:0] read_pointer, read_gray, write_gray_sync, write_pointer_sync;
  logic [31:0]    ram_data;
  logic [31:0]    slot_data [2];
  logic [1:0]     slot_valid;
  logic           head, target, ram_valid, move, fetch, pop;

  // Write pointer

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (write_clear) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (write_enable && !write_full) begin
      write_pointer <= write_pointer + 1'b1;
      write_gray    <= to_gray(write_pointer + 1'b1);
    end
  end

  tc_sync #(.WIDTH(ABITS + 1)) u_read_gray_sync (
    .clk(write_clk), .rst_n(write_rst_n), .d(read_gray), .q(read_gray_sync));

  assign write_full = write_gray == {~read_gray_sync[ABITS:ABITS-1], read_gray_sync[ABITS-2:0]};

  // Read pointer counts words fetched from the RAM, up to three of which wait on the read side
  tc_sync #(.WIDTH(ABITS + 1)) u_write_gray_sync (
    .clk(read_clk), .rst_n(read_rst_n), .d(write_gray), .q(write_gray_sync));

  // The gray decode and the level are registered for the 133 MHz target, so the level
  // is a cycle old. It only steers when a burst starts, and read_valid guards the data.
  assign fetch = !read_clear && !(ram_valid && slot_valid == 2'b11) &&
                 read_pointer != write_pointer_sync;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      write_pointer_sync <= '0;
      read_level         <= '0;
    end else if (read_clear) begin
      write_pointer_sync <= '0;
      read_level         <= '0;
    end else begin
      write_pointer_sync <= from_gray(write_gray_sync);
      read_level         <= write_pointer_sync - read_pointer + (ABITS + 1)'(slot_valid[0]) +
                            (ABITS + 1)'(slot_valid[1]) + (ABITS + 1)'(ram_valid);
    end
  end

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (read_clear) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (fetch) begin
      read_pointer <= read_pointer + 1'b1;
      read_gray    <= to_gray(read_pointer + 1'b1);
    end
  end

  // Slots. The word in the RAM's output register moves into the slot behind the shown one
  // (head), or into the head if it is empty. A fetch needs a free stage, so that word
  // always moves on at the edge that replaces it.
  assign move   = ram_valid && slot_valid != 2'b11;
  assign target = head ^ read_valid;
  assign pop    = read_pop && read_valid;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      head       <= 1'b0;
      slot_valid <= '0;
      ram_valid  <= 1'b0;
      read_valid <= 1'b0;
    end else if (read_clear) begin
      head       <= 1'b0;
      slot_valid <= '0;
      ram_valid  <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      head       <= head ^ pop;
      ram_valid  <= fetch || (ram_valid && !move);
      read_valid <= move || (pop ? slot_valid[!head] : read_valid);
      for (int slot = 0; slot < 2; slot++) begin
        if (move && target == 1'(slot)) slot_valid[slot] <= 1'b1;
        else if (pop && head == 1'(slot)) slot_valid[slot] <= 1'b0;
      end
    end
  end

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      slot_data[0] <= '0;
      slot_data[1] <= '0;
    end else if (move) begin
      slot_data[target] <= ram_data;
    end
  end

  assign read_data = slot_data[head];

  // Storage
  tc_sram_dc #(.WIDTH(32), .DEPTH(DEPTH)) u_ram (
    .wclk (write_clk),
    .we   (write_enable && !write_full && !write_clear),
    .waddr(write_pointer[ABITS-1:0]),
    .wdata(write_data),
    .rclk (read_clk),
    .re   (fetch),
    .raddr(read_pointer[ABITS-1:0]),
    .rdata(ram_data)
  );

endmodule

`default_nettype wire
