// Behavioural SDR SDRAM, 4 banks x 8192 rows x 512 columns x 16 bits
//
// The model decodes the commands at each rising clock edge with CKE high, keeps one
// open row per bank and runs read and write bursts of the length set in the mode
// register, including full-page bursts that wrap until a burst terminate, precharge or
// new read or write. Read data is driven just after the edge CAS latency - 1 cycles
// after READ, so the controller samples it at edge READ + CAS latency. DQM masks
// write bytes only. Protocol faults are counted in protocol_errors and printed.
`default_nettype none
`timescale 1ps/1fs

module sdram_model #(
  parameter int ADDRESS_BITS = 24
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

  // Storage, folded onto ADDRESS_BITS of {bank, row, column} for smaller simulations
  logic [15:0] memory [2**ADDRESS_BITS];

  // Bank and mode state
  bit          row_open [4];
  logic [12:0] open_row [4];
  int          cas_latency;
  int          burst_length;
  bit          mode_set;
  int          refreshes;
  int          protocol_errors;

  // Burst in progress
  bit          reading;
  bit          writing;
  logic [1:0]  burst_bank;
  logic [8:0]  burst_column;
  int          burst_left;

  // Read data pipeline, index 0 drives the bus
  logic [15:0] pipe_data  [4];
  bit          pipe_valid [4];
  logic [15:0] dq_out;
  bit          dq_enable;

  assign dq = dq_enable ? dq_out : 16'bz;

  initial begin
    cas_latency     = 3;
    burst_length    = 1;
    mode_set        = 0;
    refreshes       = 0;
    protocol_errors = 0;
    reading         = 0;
    writing         = 0;
    dq_enable       = 0;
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

  task automatic start_burst(input bit is_read);
    if (!row_open[ba]) fault($sformatf("%s to bank %0d with no open row",
                                       is_read ? "READ" : "WRITE", ba));
    reading      = is_read;
    writing      = !is_read;
    burst_bank   = ba;
    burst_column = a[8:0];
    burst_left   = burst_length;
  endtask

  // The model updates its state in order within one edge, as a behavioural model
  /* verilator lint_off BLKSEQ */
  always @(posedge clk) begin
    logic [15:0]             word;
    logic [ADDRESS_BITS-1:0] location;

    // Read pipeline
    for (int stage = 0; stage < 3; stage++) begin
      pipe_data[stage]  = pipe_data[stage + 1];
      pipe_valid[stage] = pipe_valid[stage + 1];
    end
    pipe_valid[3] = 0;

    if (cke) begin
      // Command
      if (!cs_n) begin
        case ({ras_n, cas_n, we_n})
          3'b000: begin
            if (row_open[0] || row_open[1] || row_open[2] || row_open[3])
              fault("LOAD MODE with a row open");
            cas_latency  = int'(a[6:4]);
            burst_length = (a[2:0] == 3'b111) ? COLUMNS : (1 << a[2:0]);
            mode_set     = 1;
            if (cas_latency != 2 && cas_latency != 3)
              fault($sformatf("unsupported CAS latency %0d", cas_latency));
          end
          3'b001: begin
            if (row_open[0] || row_open[1] || row_open[2] || row_open[3])
              fault("REFRESH with a row open");
            refreshes++;
          end
          3'b010: begin
            if (a[10]) row_open = '{0, 0, 0, 0};
            else       row_open[ba] = 0;
            if (a[10] || burst_bank == ba) begin
              reading = 0;
              writing = 0;
            end
          end
          3'b011: begin
            if (!mode_set) fault("ACTIVE before LOAD MODE");
            if (row_open[ba]) fault($sformatf("ACTIVE to bank %0d with a row open", ba));
            row_open[ba] = 1;
            open_row[ba] = a;
          end
          3'b100: start_burst(0);
          3'b101: start_burst(1);
          3'b110: begin
            reading = 0;
            writing = 0;
          end
          default: ;
        endcase
      end

      // Burst data
      if (reading && burst_left > 0) begin
        word = memory[address(burst_bank, open_row[burst_bank], burst_column)];
        pipe_data[cas_latency - 1]  = word;
        pipe_valid[cas_latency - 1] = 1;
      end
      if (writing && burst_left > 0) begin
        location = address(burst_bank, open_row[burst_bank], burst_column);
        word = memory[location];
        if (!dqm[0]) word[7:0]  = dq[7:0];
        if (!dqm[1]) word[15:8] = dq[15:8];
        memory[location] = word;
      end
      if ((reading || writing) && burst_left > 0) begin
        burst_column = burst_column + 1'b1;
        burst_left   = (burst_length == COLUMNS) ? COLUMNS : burst_left - 1;
        if (burst_left == 0) begin
          reading = 0;
          writing = 0;
        end
      end
    end

    dq_enable <= pipe_valid[0];
    dq_out    <= pipe_data[0];
  end
  /* verilator lint_on BLKSEQ */

endmodule

`default_nettype wire
