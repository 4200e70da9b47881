// MDIO master testbench with a clause 22 PHY model
`default_nettype none
`timescale 1ps / 1ps

module tb_mdio;

  localparam time CORE_PERIOD  = 18182;
  localparam time PHY_DELAY    = 120000;  // PHY output delay after MDC rises
  localparam time SETUP_HOLD   = 10000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #(CORE_PERIOD / 2) clk = ~clk;

  logic        start = 1'b0;
  logic [31:0] command = '0;
  logic        busy;
  logic [15:0] read_data;
  logic        mdc;
  logic        mdio_out;
  logic        mdio_oe;
  logic        mdio_in;

  tc_mdio dut (
    .clk(clk), .rst_n(rst_n), .start(start), .command(command), .busy(busy),
    .read_data(read_data), .mdc(mdc), .mdio_out(mdio_out), .mdio_oe(mdio_oe), .mdio_in(mdio_in));

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // Line with pull-up, driven by the master or the PHY
  logic phy_drive = 1'b0;
  logic phy_value = 1'b1;
  logic line;
  int   contention = 0;

  assign line    = mdio_oe ? mdio_out : (phy_drive ? phy_value : 1'b1);
  assign mdio_in = line;

  always @(posedge clk) if (mdio_oe && phy_drive) contention++;

  // Timing of MDC and of the master's data around the rising edge
  time last_rise = 0;
  time last_change = 0;
  time min_period = 1_000_000_000;
  time high_start = 0;
  time min_high = 1_000_000_000;
  int  setup_violations = 0;
  int  hold_violations = 0;

  always @(mdio_out or mdio_oe) begin
    last_change = $time;
    if (rst_n && $time - last_rise < SETUP_HOLD && last_rise != 0) hold_violations++;
  end

  always @(posedge mdc) begin
    if (last_rise != 0 && $time - last_rise < min_period) min_period = $time - last_rise;
    if (mdio_oe && $time - last_change < SETUP_HOLD) setup_violations++;
    last_rise = $time;
    high_start = $time;
  end

  always @(negedge mdc) if (rst_n && $time - high_start < min_high) min_high = $time - high_start;

  // PHY model: decodes frames bit by bit on the rising edge
  typedef struct {
    bit          is_read;
    logic [4:0]  phy;
    logic [4:0]  register;
    logic [15:0] data;
    int          preamble;
    bit          turnaround_ok;
  } frame_t;

  frame_t frames [$];
  int     frame_errors = 0;

  function automatic logic [15:0] phy_register(input logic [4:0] phy, input logic [4:0] register);
    return 16'h5A00 ^ {1'b0, phy, register, 5'h11};
  endfunction

  int          ones = 0;
  int          position = -1;
  logic [13:0] header;
  frame_t      current;

  always @(posedge mdc) begin
    logic bit_value;
    bit_value = line;
    if (!rst_n) begin
      position = -1;
      ones = 0;
    end else if (position < 0) begin
      // Hunting for the start pattern 01 after the preamble
      if (bit_value) ones++;
      else if (ones >= 32) begin
        position = 0;
        current.preamble = ones;
        header = '0;
      end else begin
        ones = 0;
      end
    end else begin
      position++;
      if (position < 14) begin
        header = {header[12:0], bit_value};
        if (position == 13) begin
          // header holds ST bit 1, OP, PHY address, register address
          if (header[12] != 1'b1) frame_errors++;
          current.is_read = header[11:10] == 2'b10;
          current.phy = header[9:5];
          current.register = header[4:0];
          current.turnaround_ok = 1'b1;
          current.data = '0;
          if (current.is_read) begin
            fork
              begin
                automatic logic [15:0] value = phy_register(current.phy, current.register);
                // Second turnaround bit then 16 data bits, each after a rising edge
                @(posedge mdc);
                #(PHY_DELAY);
                phy_drive = 1'b1;
                phy_value = 1'b0;
                for (int i = 15; i >= 0; i--) begin
                  @(posedge mdc);
                  #(PHY_DELAY);
                  phy_value = value[i];
                end
                @(posedge mdc);
                #(PHY_DELAY);
                phy_drive = 1'b0;
              end
            join_none
          end
        end
      end else if (position < 16) begin
        if (!current.is_read && bit_value != (position == 14)) current.turnaround_ok = 1'b0;
        if (current.is_read && position == 14 && mdio_oe) current.turnaround_ok = 1'b0;
      end else begin
        current.data = {current.data[14:0], bit_value};
        if (position == 31) begin
          frames.push_back(current);
          position = -1;
          ones = 0;
        end
      end
    end
  end

  task automatic run_command(input logic [31:0] value);
    @(negedge clk);
    command = value;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
  endtask

  task automatic wait_idle();
    fork : wait_block
      wait (!busy);
      begin
        #(64'd100_000_000);
        $display("FAIL busy time-out");
        failed++;
      end
    join_any
    disable wait_block;
    #(1_000_000);
  endtask

  function automatic logic [31:0] make_command(input logic [1:0] op, input logic [4:0] phy,
                                               input logic [4:0] register, input logic [15:0] data);
    return {op, phy, register, 4'b0, data};
  endfunction

  initial begin
    repeat (5) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (5) @(posedge clk);
    check(!busy && !mdio_oe, "idle after reset");

    // Write frame
    run_command(make_command(2'b01, 5'h0A, 5'h13, 16'hC3A5));
    @(posedge clk);
    #1 check(busy, "busy right after a command");
    wait_idle();
    check(frames.size() == 1, $sformatf("one write frame, saw %0d", frames.size()));
    if (frames.size() == 1) begin
      frame_t f;
      f = frames.pop_front();
      check(!f.is_read && f.phy == 5'h0A && f.register == 5'h13 && f.data == 16'hC3A5,
            $sformatf("write fields phy %h register %h data %h", f.phy, f.register, f.data));
      check(f.preamble >= 32, $sformatf("preamble of %0d ones", f.preamble));
      check(f.turnaround_ok, "write turnaround 10");
    end
    check(!mdio_oe, "line released after the write");

    // Read frames
    for (int n = 0; n < 3; n++) begin
      logic [4:0] phy;
      logic [4:0] register;
      phy = 5'(n * 7 + 1);
      register = 5'(n * 5 + 2);
      run_command(make_command(2'b10, phy, register, 16'hFFFF));
      wait_idle();
      check(read_data == phy_register(phy, register),
            $sformatf("read phy %0d register %0d: %04h, expected %04h", phy, register, read_data,
                      phy_register(phy, register)));
      check(frames.size() == 1 && frames[0].is_read && frames[0].turnaround_ok,
            "read frame released the line for the turnaround");
      frames = {};
    end

    // A command while busy and a command with another opcode are dropped
    run_command(make_command(2'b01, 5'h01, 5'h02, 16'h1111));
    repeat (100) @(posedge clk);
    run_command(make_command(2'b01, 5'h03, 5'h04, 16'h2222));
    wait_idle();
    run_command(make_command(2'b11, 5'h03, 5'h04, 16'h3333));
    repeat (3) @(posedge clk);
    check(!busy, "opcode 11 ignored");
    run_command(make_command(2'b00, 5'h03, 5'h04, 16'h3333));
    repeat (3) @(posedge clk);
    check(!busy, "opcode 00 ignored");
    #(64'd50_000_000);
    check(frames.size() == 1 && frames[0].data == 16'h1111,
          $sformatf("only the first of two commands ran, frames %0d", frames.size()));
    frames = {};

    // Reset in the middle of a frame
    run_command(make_command(2'b01, 5'h05, 5'h06, 16'h4444));
    #(64'd10_000_000);
    rst_n = 1'b0;
    #1;
    check(!mdio_oe && !mdc && !busy, "line released and MDC low in reset");
    repeat (20) @(posedge clk);
    #1 rst_n = 1'b1;
    run_command(make_command(2'b01, 5'h07, 5'h08, 16'h5555));
    wait_idle();
    check(frames.size() == 1 && frames[0].phy == 5'h07 && frames[0].data == 16'h5555,
          "write right after reset");
    frames = {};

    check(min_period >= 400000, $sformatf("MDC period %0t ps", min_period));
    check(min_high >= 160000, $sformatf("MDC high time %0t ps", min_high));
    check(setup_violations == 0, $sformatf("setup violations %0d", setup_violations));
    check(hold_violations == 0, $sformatf("hold violations %0d", hold_violations));
    check(contention == 0, $sformatf("bus contention %0d", contention));
    check(frame_errors == 0, $sformatf("frame errors %0d", frame_errors));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(64'd2_000_000_000);
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule

`default_nettype wire
