// Host SPI port, mode 0, oversampled in the core clock
`default_nettype none

// SCLK, CS_N and MOSI are synchronized into the core clock and every action
// happens on a detected SCLK rising edge. MISO is updated right after the
// rising edge that the host has just sampled, which leaves almost a whole SCLK
// period of setup instead of the half period a falling-edge update would
// leave after the synchronizer delay. Reads run ahead: each word is requested
// on the bus eight SCLK periods before its first bit goes out, and its side
// effects wait for bus_read_taken, the edge on which the host clocks that bit.
module tc_spi_slave (
  input  wire logic        clk,
  input  wire logic        rst_n,

  input  wire logic        spi_sclk,
  input  wire logic        spi_cs_n,
  input  wire logic        spi_mosi,
  output logic             spi_miso,

  output logic             bus_write,
  output logic             bus_read,
  output logic             bus_read_taken,
  output logic      [15:0] bus_address,
  output logic      [31:0] bus_write_data,
  input  wire logic        bus_read_valid,
  input  wire logic [31:0] bus_read_data
);

  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] COMMAND_READ  = 8'h03;

  typedef enum logic [2:0] {
    WAIT_IDLE, IDLE, COMMAND, ADDRESS, DUMMY, READ_DATA, WRITE_DATA, IGNORE
  } state_t;

  // The pin synchronizers are left out of the core reset, so the first cycle
  // after a reset already sees the true chip select. A transfer that was cut
  // by the reset is then ignored until CS_N rises.
  logic sclk_sync;
  logic cs_n_sync;
  logic mosi_sync;

  tc_sync #(.WIDTH(3)) u_pin_sync (
    .clk(clk), .rst_n(1'b1),
    .d({spi_sclk, spi_cs_n, spi_mosi}), .q({sclk_sync, cs_n_sync, mosi_sync}));

  state_t      state;
  logic        is_read;
  logic        sclk_last;
  logic        sclk_rise;
  logic [4:0]  bit_count;
  logic [30:0] shift_in;
  logic [31:0] shift_out;
  logic [31:0] read_buffer;
  logic        read_buffer_full;
  logic [31:0] received;

  assign sclk_rise = sclk_sync && !sclk_last;
  assign received  = {shift_in, mosi_sync};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= WAIT_IDLE;
      is_read          <= 1'b0;
      sclk_last        <= 1'b0;
      bit_count        <= '0;
      shift_in         <= '0;
      shift_out        <= '0;
      read_buffer      <= '0;
      read_buffer_full <= 1'b0;
      spi_miso         <= 1'b0;
      bus_write        <= 1'b0;
      bus_read         <= 1'b0;
      bus_read_taken   <= 1'b0;
      bus_address      <= '0;
      bus_write_data   <= '0;
    end else begin
      sclk_last <= sclk_sync;
      bus_write      <= 1'b0;
      bus_read       <= 1'b0;
      bus_read_taken <= 1'b0;

      if (bus_read_valid) begin
        read_buffer      <= bus_read_data;
        read_buffer_full <= 1'b1;
      end

      if (cs_n_sync) begin
        state    <= IDLE;
        spi_miso <= 1'b0;
      end else if (state == IDLE) begin
        state     <= COMMAND;
        bit_count <= '0;
      end else if (sclk_rise) begin
        shift_in  <= received[30:0];
        bit_count <= bit_count + 1'b1;

        case (state)
          COMMAND: begin
            if (bit_count == 5'd7) begin
              bit_count <= '0;
              is_read   <= received[7:0] == COMMAND_READ;
              if (received[7:0] == COMMAND_WRITE || received[7:0] == COMMAND_READ)
                state <= ADDRESS;
              else
                state <= IGNORE;
            end
          end

          ADDRESS: begin
            if (bit_count == 5'd15) begin
              bit_count   <= '0;
              bus_address <= received[15:0];
              if (is_read) begin
                bus_read         <= 1'b1;
                read_buffer_full <= 1'b0;
                state            <= DUMMY;
              end else begin
                state <= WRITE_DATA;
              end
            end
          end

          DUMMY: begin
            if (bit_count == 5'd7) begin
              bit_count <= '0;
              state     <= READ_DATA;
              spi_miso  <= read_buffer_full && read_buffer[31];
              shift_out <= read_buffer_full ? {read_buffer[30:0], 1'b0} : '0;
            end
          end

          READ_DATA: begin
            // A word counts as read once the host has its first bit
            if (bit_count == 5'd0)
              bus_read_taken <= 1'b1;

            // Prefetch the next word, then start it after the last bit
            if (bit_count == 5'd23) begin
              bus_address      <= bus_address + 1'b1;
              bus_read         <= 1'b1;
              read_buffer_full <= 1'b0;
            end
            if (bit_count == 5'd31) begin
              spi_miso  <= read_buffer_full && read_buffer[31];
              shift_out <= read_buffer_full ? {read_buffer[30:0], 1'b0} : '0;
            end else begin
              spi_miso  <= shift_out[31];
              shift_out <= {shift_out[30:0], 1'b0};
            end
          end

          WRITE_DATA: begin
            if (bit_count == 5'd31) begin
              bus_write      <= 1'b1;
              bus_write_data <= received;
            end
            // The address moves on one cycle after the write strobe
          end

          default: ;
        endcase
      end else if (state == WRITE_DATA && bus_write) begin
        bus_address <= bus_address + 1'b1;
      end
    end
  end

endmodule

`default_nettype wire
