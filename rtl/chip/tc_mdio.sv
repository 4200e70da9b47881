// MDIO master for clause 22 PHY management frames
`default_nettype none

// A command starts one 64-bit frame: 32 preamble ones, start, opcode, PHY and
// register address, turnaround and 16 data bits. MDC is the divided clock.
// We change MDIO one core clock after MDC falls and sample it in the core
// clock just before MDC rises, both found from the edges of the divided clock
// as seen in the core clock, so the same logic serves both divider bodies.
module tc_mdio #(
  parameter int MDC_RATIO = 24
) (
  input  wire logic        clk,
  input  wire logic        rst_n,

  // Register interface
  input  wire logic        start,
  input  wire logic [31:0] command,
  output logic             busy,
  output logic      [15:0] read_data,

  // Pins through the shell
  output logic             mdc,
  output logic             mdio_out,
  output logic             mdio_oe,
  input  wire logic        mdio_in
);

  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_READ  = 2'b10;

  logic [3:0] unused_command_bits;
  assign unused_command_bits = command[19:16];

  // Management clock, 55 MHz / 24 = 2.29 MHz
  logic mdc_free;
  logic mdc_enable;

  tc_clock_div #(.RATIO(MDC_RATIO)) u_mdc_div (
    .clk(clk), .rst_n(rst_n), .div_clk(mdc_free), .div_enable(mdc_enable));

  // MDC runs at the pin only during a frame. The gate changes only while the divided
  // clock is low, so every pulse at the pin is whole, and a core reset while the bus
  // is idle cannot cut a pulse short.
  logic mdc_gate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)         mdc_gate <= 1'b0;
    else if (!mdc_free) mdc_gate <= busy;
  end

  assign mdc = mdc_free && mdc_gate;

  // The edges are taken from the divided clock itself. The divider's enable marks a rising
  // edge only in the FPGA body and is always high in the other.
  logic unused_mdc_enable;
  assign unused_mdc_enable = mdc_enable;

  logic mdc_last;
  logic mdc_rose;
  logic mdc_fell;

  assign mdc_rose = mdc_free && !mdc_last;
  assign mdc_fell = !mdc_free && mdc_last;

  logic mdio_sync;

  tc_sync u_mdio_sync (.clk(clk), .rst_n(rst_n), .d(mdio_in), .q(mdio_sync));

  // Frame sequencer
  logic [63:0] frame;
  logic [5:0]  bit_index;
  logic        is_read;
  logic        active;
  logic        presented;
  logic        finishing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mdc_last  <= 1'b0;
      frame     <= '0;
      bit_index <= '0;
      is_read   <= 1'b0;
      active    <= 1'b0;
      presented <= 1'b0;
      finishing <= 1'b0;
      busy      <= 1'b0;
      read_data <= '0;
      mdio_out  <= 1'b1;
      mdio_oe   <= 1'b0;
    end else begin
      mdc_last <= mdc_free;

      // A command written while busy, or with another opcode, is dropped
      if (start && !busy && (command[31:30] == OP_WRITE || command[31:30] == OP_READ)) begin
        frame     <= {32'hFFFF_FFFF, 2'b01, command[31:30], command[29:25], command[24:20],
                      2'b10, command[15:0]};
        is_read   <= command[31:30] == OP_READ;
        bit_index <= '0;
        busy      <= 1'b1;
        active    <= 1'b1;
        presented <= 1'b0;
      end

      // Drive after the falling edge, release the line for a read's turnaround
      if (mdc_fell) begin
        if (active) begin
          presented <= 1'b1;
          mdio_out  <= frame[63];
          mdio_oe   <= !(is_read && bit_index >= 6'd46);
          frame     <= {frame[62:0], 1'b0};
        end else if (finishing) begin
          mdio_out  <= 1'b1;
          mdio_oe   <= 1'b0;
          finishing <= 1'b0;
          busy      <= 1'b0;
        end
      end

      // The PHY samples at the rising edge and a read is sampled here too.
      // A rising edge before the first bit was driven is not counted.
      if (mdc_rose && active && presented) begin
        if (is_read && bit_index >= 6'd48) read_data <= {read_data[14:0], mdio_sync};
        bit_index <= bit_index + 1'b1;
        if (bit_index == 6'd63) begin
          active    <= 1'b0;
          finishing <= 1'b1;
        end
      end
    end
  end

endmodule

`default_nettype wire
