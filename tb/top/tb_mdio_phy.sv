// Clause 22 PHY on the MDC and MDIO pins
`default_nettype none
`timescale 1ps/1fs

module tb_mdio_phy #(
  parameter logic [4:0] ADDRESS = 5'd1
) (
  input  wire mdc,
  inout  wire mdio,
  input  wire phy_rst_n
);

  // Clause 22 timing at the PHY
  localparam realtime MIN_PERIOD = 400000;
  localparam realtime MIN_PULSE  = 160000;
  localparam realtime MIN_SETUP  = 10000;
  localparam realtime MIN_HOLD   = 10000;
  localparam realtime DRIVE_DELAY = 20000;

  int events_file = 0;
  int errors = 0;

  logic [15:0] registers [32];

  initial begin
    for (int r = 0; r < 32; r++) registers[r] = '0;
    registers[2] = 16'h8C1D;
  end

  // Line, with the board pull-up
  logic drive = 1'b0;
  logic drive_bit = 1'b0;

  assign mdio = drive ? drive_bit : 1'bz;
  pullup (mdio);

  task automatic error(input string message);
    errors++;
    if (events_file != 0) $fdisplay(events_file, "%0d error mdio: %s", $time, message);
    $display("%0t ERROR mdio: %s", $time, message);
  endtask

  typedef enum {PREAMBLE, HEADER, TURNAROUND, DATA} phase_t;

  phase_t phase = PREAMBLE;

  // MDC pulse widths, setup and hold of the master's bits
  realtime rise_time = 0;
  realtime fall_time = 0;
  realtime change_time = 0;

  always @(posedge mdc) begin
    if (phy_rst_n === 1'b1 && rise_time > 0 && fall_time > rise_time) begin
      if ($realtime - rise_time < MIN_PERIOD)
        error($sformatf("MDC period %0.1f ns", ($realtime - rise_time) / 1000.0));
      if ($realtime - fall_time < MIN_PULSE)
        error($sformatf("MDC low for %0.1f ns", ($realtime - fall_time) / 1000.0));
    end
    if (!drive && $realtime - change_time < MIN_SETUP)
      error($sformatf("MDIO setup %0.1f ns", ($realtime - change_time) / 1000.0));
    rise_time = $realtime;
  end

  always @(negedge mdc) begin
    if (phy_rst_n === 1'b1 && rise_time > 0 && $realtime - rise_time < MIN_PULSE)
      error($sformatf("MDC high for %0.1f ns", ($realtime - rise_time) / 1000.0));
    fall_time = $realtime;
  end

  always @(mdio) begin
    if (!drive && rise_time > 0 && $realtime - rise_time < MIN_HOLD)
      error($sformatf("MDIO hold %0.1f ns", ($realtime - rise_time) / 1000.0));
    change_time = $realtime;
  end

  // Frame decoder
  int          ones = 0;
  int          count = 0;
  logic [12:0] header;
  logic [1:0]  turnaround;
  logic [15:0] data;
  logic        is_read, addressed;
  logic [4:0]  register_index;

  function automatic string op_name(input logic [1:0] op);
    return op == 2'b01 ? "write" : op == 2'b10 ? "read" : "bad";
  endfunction

  // A read's reply changes DRIVE_DELAY after the rising edge, as a PHY output does
  task automatic reply(input logic enable, input logic value);
    #(DRIVE_DELAY);
    drive_bit = value;
    drive     = enable;
  endtask

  always @(posedge mdc) begin
    automatic logic line = mdio === 1'b0 ? 1'b0 : 1'b1;

    if (phy_rst_n !== 1'b1) begin
      phase = PREAMBLE;
      ones  = 0;
    end else begin
      unique case (phase)
        PREAMBLE: begin
          if (line) begin
            ones++;
          end else if (ones >= 32) begin
            count = 0;
            phase = HEADER;
          end else begin
            error($sformatf("start after %0d preamble ones", ones));
            ones = 0;
          end
        end

        // second start bit, opcode, PHY address, register
        HEADER: begin
          header = {header[11:0], line};
          count++;
          if (count == 13) begin
            is_read        = header[11:10] == 2'b10;
            addressed      = header[9:5] == ADDRESS;
            register_index = header[4:0];
            if (header[12] != 1'b1 || header[11:10] == 2'b00 || header[11:10] == 2'b11)
              error($sformatf("bad start or opcode 0%b", header[12:10]));
            count = 0;
            phase = TURNAROUND;
          end
        end

        TURNAROUND: begin
          turnaround[1 - count] = line;
          count++;
          if (count == 2) begin
            if (!is_read && turnaround != 2'b10)
              error($sformatf("write turnaround %b", turnaround));
            if (is_read && turnaround[1] != 1'b1)
              error("line not released in the first turnaround bit of a read");
            count = 0;
            data  = '0;
            phase = DATA;
            if (is_read && addressed) reply(1'b1, registers[register_index][15]);
          end else if (is_read && addressed) begin
            reply(1'b1, 1'b0);
          end
        end

        DATA: begin
          data = {data[14:0], line};
          count++;
          if (count == 16) begin
            if (!is_read && addressed) registers[register_index] = data;
            // Log what was on the line, so a read from another address shows the pull-up
            if (events_file != 0)
              $fdisplay(events_file, "%0d mdio %s %0d %0d %04x", $time, op_name(header[11:10]),
                        header[9:5], register_index, data);
            ones  = 0;
            phase = PREAMBLE;
            if (is_read && addressed) reply(1'b0, 1'b0);
          end else if (is_read && addressed) begin
            reply(1'b1, registers[register_index][15 - count]);
          end
        end
      endcase
    end
  end

endmodule

`default_nettype wire
