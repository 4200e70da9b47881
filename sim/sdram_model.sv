// Behavioural SDR SDRAM, 4 banks x 8192 rows x 512 columns x 16 bits
//
// The model decodes the commands at each rising clock edge with CKE high, keeps one
// open row per bank and runs read and write bursts of the length set in the mode
// register, including full-page bursts that wrap until a burst terminate, precharge or
// new read or write. Read data for edge READ + CAS latency is driven from tOH after the
// edge before it (unknown until tAC), so the controller's capture point is checked
// against realistic output timing. DQM masks write bytes at once and read bytes two
// edges later. Every protocol or timing fault is counted in protocol_errors and
// printed. A row whose data has gone longer than RETENTION without a refresh or an
// activation reads back as unknown and counts as a fault. The refresh interval is
// checked between consecutive REFRESH commands with CKE high throughout, because a
// controller reset drops CKE and then runs the initialization again.
`default_nettype none
`timescale 1ps/1fs

module sdram_model #(
  parameter int     ADDRESS_BITS  = 24,
  // Timing in ps, -75 class figures at CAS latency 3 unless a test sets others
  parameter longint T_CK_MIN      = 7500,
  parameter longint T_AC          = 5400,
  parameter longint T_OH          = 3000,
  parameter longint T_RCD         = 20000,
  parameter longint T_RP          = 20000,
  parameter longint T_RAS         = 44000,
  parameter longint T_RC          = 66000,
  parameter longint T_RFC         = 66000,
  parameter longint T_WR          = 15000,
  parameter int     T_MRD_CYCLES  = 2,
  parameter longint POWER_UP      = 100_000_000,
  // Refresh: the interval between any two REFRESH commands, and the retention of a row
  // with REFRESH_ROWS rows refreshed in turn
  parameter longint REFRESH_MAX   = 7_812_500,
  parameter int     REFRESH_ROWS  = 8192,
  parameter longint RETENTION     = 64'd64_000_000_000
) (
  input  wire        clk,
  input  wire        cke,
  input  wire        cs_n,
  input  wire        ras_n,
  input  wire        cas_n,
  input  wire        we_n,
  input  wire [1:0]  ba,
  input  wire [12:0] a,
  input  wire [1:0]  dqm,
  inout  wire [15:0] dq
);

  localparam int COLUMNS = 512;
  localparam int ROWS    = 8192;

  // Storage, folded onto ADDRESS_BITS of {bank, row, column} for smaller simulations
  logic [15:0] memory [2**ADDRESS_BITS];

  // Bank and mode state
  bit          row_open [4];
  logic [12:0] open_row [4];
  longint      active_time [4];
  longint      precharge_time [4];
  longint      write_time [4];
  int          cas_latency;
  int          burst_length;
  bit          mode_set;
  int          mode_edge;
  int          edge_count;
  int          protocol_errors;

  // Initialization and refresh
  bit          clock_seen;
  longint      first_edge;
  bit          init_precharged;
  int          init_refreshes;
  int          refreshes;
  longint      refresh_time;
  longint      refresh_interval_max;
  int          refresh_row;
  longint      restore_time [4][ROWS];
  bit          row_written [4][ROWS];
  longint      previous_edge;

  // Burst in progress
  bit          reading;
  bit          writing;
  logic [1:0]  burst_bank;
  logic [8:0]  burst_column;
  int          burst_left;

  // Read data pipeline, index 0 goes to the pins
  logic [15:0] pipe_data  [4];
  bit          pipe_valid [4];
  logic [1:0]  dqm_previous;
  logic [15:0] dq_out;
  logic [1:0]  dq_enable;
  bit          driving;

  assign dq[7:0]  = dq_enable[0] ? dq_out[7:0]  : 8'bz;
  assign dq[15:8] = dq_enable[1] ? dq_out[15:8] : 8'bz;

  initial begin
    cas_latency          = 3;
    burst_length         = 1;
    mode_set             = 0;
    edge_count           = 0;
    refreshes            = 0;
    init_refreshes       = 0;
    init_precharged      = 0;
    clock_seen           = 0;
    refresh_time         = -1;
    refresh_interval_max = 0;
    refresh_row          = 0;
    protocol_errors      = 0;
    reading              = 0;
    writing              = 0;
    burst_bank           = 0;
    dq_enable            = 0;
    driving              = 0;
    dqm_previous         = '1;
    previous_edge        = -1;
    for (int bank = 0; bank < 4; bank++) begin
      active_time[bank]    = -1_000_000;
      precharge_time[bank] = -1_000_000;
      write_time[bank]     = -1_000_000;
    end
  end

  function automatic logic [ADDRESS_BITS-1:0] address(input logic [1:0] bank,
                                                      input logic [12:0] row,
                                                      input logic [8:0] column);
    logic [23:0] full;
    full = {bank, row, column};
    return full[ADDRESS_BITS-1:0];
  endfunction

  task automatic fault(input string message);
    protocol_errors++;
    $display("%0t sdram_model: %s", $time, message);
  endtask

  function automatic bit initialized();
    return mode_set && init_refreshes >= 2;
  endfunction

  task automatic check_gap(input longint since, input longint minimum, input string what);
    if (longint'($time) - since < minimum)
      fault($sformatf("%s after %0d ps, needs %0d ps", what, longint'($time) - since, minimum));
  endtask

  // A row that an ACTIVE or REFRESH reaches after its retention has lost its data
  task automatic restore(input int bank, input int row);
    if (row_written[bank][row] && longint'($time) - restore_time[bank][row] > RETENTION) begin
      fault($sformatf("bank %0d row %0d not refreshed for %0d ps, data lost", bank, row,
                      longint'($time) - restore_time[bank][row]));
      for (int column = 0; column < COLUMNS; column++)
        memory[address(2'(bank), 13'(row), 9'(column))] = 'x;
      row_written[bank][row] = 0;
    end
    restore_time[bank][row] = $time;
  endtask

  task automatic start_burst(input bit is_read);
    if (!initialized()) fault("READ or WRITE before initialization");
    if (!row_open[ba]) fault($sformatf("%s to bank %0d with no open row",
                                       is_read ? "READ" : "WRITE", ba));
    if (a[10]) fault("auto precharge is not modelled");
    check_gap(active_time[ba], T_RCD, "READ or WRITE after ACTIVE");
    reading      = is_read;
    writing      = !is_read;
    burst_bank   = ba;
    burst_column = a[8:0];
    burst_left   = burst_length;
  endtask

  task automatic precharge(input logic [1:0] bank);
    if (row_open[bank]) begin
      check_gap(active_time[bank], T_RAS, "PRECHARGE after ACTIVE");
      check_gap(write_time[bank], T_WR, "PRECHARGE after write data");
    end
    row_open[bank]       = 0;
    precharge_time[bank] = $time;
  endtask

  // The model updates its state in order within one edge, as a behavioural model
  /* verilator lint_off BLKSEQ */
  always @(posedge clk) begin
    logic [15:0]             word;
    logic [ADDRESS_BITS-1:0] location;
    bit                      any_open;
    logic [15:0]             drive_data;
    logic [1:0]              drive_enable;

    edge_count++;
    if (previous_edge >= 0 && longint'($time) - previous_edge < T_CK_MIN)
      fault($sformatf("clock period %0d ps", longint'($time) - previous_edge));
    previous_edge = $time;

    // Read pipeline
    for (int stage = 0; stage < 3; stage++) begin
      pipe_data[stage]  = pipe_data[stage + 1];
      pipe_valid[stage] = pipe_valid[stage + 1];
    end
    pipe_valid[3] = 0;

    if (cke && !clock_seen) begin
      clock_seen = 1;
      first_edge = $time;
    end
    // CKE low (a controller reset) restarts the interval check
    if (!cke) refresh_time = -1;

    any_open = row_open[0] || row_open[1] || row_open[2] || row_open[3];

    if (cke && !cs_n && {ras_n, cas_n, we_n} != 3'b111) begin
      if (longint'($time) - first_edge < POWER_UP)
        fault("command before the power-up wait");
      if (refresh_time >= 0) check_gap(refresh_time, T_RFC, "command after REFRESH");
      if (mode_set && edge_count - mode_edge < T_MRD_CYCLES) fault("command within tMRD");
    end

    if (cke && !cs_n) begin
      case ({ras_n, cas_n, we_n})
        // LOAD MODE
        3'b000: begin
          if (any_open) fault("LOAD MODE with a row open");
          if (!init_precharged || init_refreshes < 2)
            fault("LOAD MODE before PRECHARGE ALL and two REFRESH");
          for (int bank = 0; bank < 4; bank++)
            check_gap(precharge_time[bank], T_RP, "LOAD MODE after PRECHARGE");
          cas_latency  = int'(a[6:4]);
          burst_length = (a[2:0] == 3'b111) ? COLUMNS : (1 << a[2:0]);
          mode_set     = 1;
          mode_edge    = edge_count;
          if (cas_latency != 2 && cas_latency != 3)
            fault($sformatf("unsupported CAS latency %0d", cas_latency));
          if (a[3] || a[9]) fault("interleaved or single-write mode is not used");
        end
        // REFRESH
        3'b001: begin
          if (any_open) fault("REFRESH with a row open");
          for (int bank = 0; bank < 4; bank++)
            check_gap(precharge_time[bank], T_RP, "REFRESH after PRECHARGE");
          if (!init_precharged) fault("REFRESH before PRECHARGE ALL");
          if (mode_set && refresh_time >= 0) begin
            if (longint'($time) - refresh_time > refresh_interval_max)
              refresh_interval_max = longint'($time) - refresh_time;
            if (longint'($time) - refresh_time > REFRESH_MAX)
              fault($sformatf("refresh interval %0d ps", longint'($time) - refresh_time));
          end
          if (!mode_set) init_refreshes++;
          else if (init_refreshes < 2) init_refreshes++;
          refreshes++;
          refresh_time = $time;
          for (int bank = 0; bank < 4; bank++)
            for (int row = refresh_row; row < ROWS; row += REFRESH_ROWS) restore(bank, row);
          refresh_row = (refresh_row + 1) % REFRESH_ROWS;
        end
        // PRECHARGE
        3'b010: begin
          if (a[10]) begin
            for (int bank = 0; bank < 4; bank++) precharge(2'(bank));
            if (longint'($time) - first_edge >= POWER_UP) init_precharged = 1;
          end else begin
            precharge(ba);
          end
          if (a[10] || burst_bank == ba) begin
            reading = 0;
            writing = 0;
          end
        end
        // ACTIVE
        3'b011: begin
          if (!initialized()) fault("ACTIVE before initialization");
          if (row_open[ba]) fault($sformatf("ACTIVE to bank %0d with a row open", ba));
          check_gap(precharge_time[ba], T_RP, "ACTIVE after PRECHARGE");
          check_gap(active_time[ba], T_RC, "ACTIVE after ACTIVE");
          row_open[ba]    = 1;
          open_row[ba]    = a;
          active_time[ba] = $time;
          restore(int'(ba), int'(a));
        end
        3'b100: start_burst(0);
        3'b101: start_burst(1);
        // BURST TERMINATE
        3'b110: begin
          reading = 0;
          writing = 0;
        end
        default: ;
      endcase
    end

    // Burst data
    if (cke && reading && burst_left > 0) begin
      word = memory[address(burst_bank, open_row[burst_bank], burst_column)];
      pipe_data[cas_latency - 1]  = word;
      pipe_valid[cas_latency - 1] = 1;
    end
    if (cke && writing && burst_left > 0 && dqm != 2'b11) begin
      location = address(burst_bank, open_row[burst_bank], burst_column);
      word = memory[location];
      if (!dqm[0]) word[7:0]  = dq[7:0];
      if (!dqm[1]) word[15:8] = dq[15:8];
      memory[location] = word;
      write_time[burst_bank] = $time;
      row_written[burst_bank][open_row[burst_bank]] = 1;
    end
    if (cke && (reading || writing) && burst_left > 0) begin
      burst_column = burst_column + 1'b1;
      burst_left   = (burst_length == COLUMNS) ? COLUMNS : burst_left - 1;
      if (burst_left == 0) begin
        reading = 0;
        writing = 0;
      end
    end

    // Output for the next edge: old word held for tOH, new word valid from tAC. Nothing is
    // scheduled while the outputs stay off, which makes the full-size runs about a third
    // faster.
    drive_data      = pipe_data[0];
    drive_enable    = pipe_valid[0] ? ~dqm_previous : 2'b00;
    dqm_previous    = dqm;
    if (drive_enable != 2'b00 || driving) begin
      dq_enable <= #(T_OH) drive_enable;
      dq_out    <= #(T_OH) 'x;
      dq_out    <= #(T_AC) drive_data;
    end
    driving = drive_enable != 2'b00;
  end
  /* verilator lint_on BLKSEQ */

endmodule

`default_nettype wire
