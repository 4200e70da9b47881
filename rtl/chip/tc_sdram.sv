// SDR SDRAM controller, one 16-bit 256 Mbit device in the sdram clock
`default_nettype none

// After reset the controller waits, precharges all banks, runs two refreshes and loads
// the mode register (full-page burst, sequential). It then serves auto refresh, short
// reads and write bursts one at a time with a closed-page policy: every access opens
// its row and precharges it at the end. A due refresh is served first and ends a
// write burst early, and the client resumes at the column where it stopped. Every pin
// is driven by a register of its own that loads on every edge, so that the FPGA can place
// each one in the I/O cell of its pin.
module tc_sdram #(
  parameter int CAS_LATENCY    = 3,
  parameter int INIT_CYCLES    = 20000,  // 200 us at 100 MHz
  parameter int REFRESH_CYCLES = 750,    // 7.5 us at 100 MHz
  parameter int T_RCD          = 2,
  parameter int T_RP           = 2,
  parameter int T_RAS          = 5,
  parameter int T_RFC          = 7,
  parameter int T_WR           = 2,
  parameter int T_MRD          = 2,
  // Rising edges from READ to the capture of its first word in dq_capture
  parameter int READ_CAPTURE   = CAS_LATENCY + 1
) (
  input  wire logic        clk,
  input  wire logic        rst_n,
  output logic             ready,

  // Write burst: consecutive columns from write_address, one per accepted word
  input  wire logic        write_request,
  input  wire logic [23:0] write_address,
  input  wire logic        write_valid,
  input  wire logic [15:0] write_data,
  output logic             write_ready,

  // Read of two columns, returned as {column + 1, column}. The request is held until
  // read_valid.
  input  wire logic        read_request,
  input  wire logic [23:0] read_address,
  output logic             read_valid,
  output logic      [31:0] read_data,

  // Device pins, all registered, with one output enable (active low) per DQ pin
  output logic             sdram_cke,
  output logic             sdram_cs_n,
  output logic             sdram_ras_n,
  output logic             sdram_cas_n,
  output logic             sdram_we_n,
  output logic      [1:0]  sdram_ba,
  output logic      [12:0] sdram_a,
  output logic      [1:0]  sdram_dqm,
  output logic      [15:0] sdram_dq_out,
  output logic      [15:0] sdram_dq_oe_n,
  input  wire logic [15:0] sdram_dq_in
);

  // Commands as {cs_n, ras_n, cas_n, we_n}
  localparam logic [3:0] CMD_NOP       = 4'b0111;
  localparam logic [3:0] CMD_ACTIVE    = 4'b0011;
  localparam logic [3:0] CMD_READ      = 4'b0101;
  localparam logic [3:0] CMD_WRITE     = 4'b0100;
  localparam logic [3:0] CMD_TERMINATE = 4'b0110;
  localparam logic [3:0] CMD_PRECHARGE = 4'b0010;
  localparam logic [3:0] CMD_REFRESH   = 4'b0001;
  localparam logic [3:0] CMD_MODE      = 4'b0000;

  // Mode register: write burst as programmed, CAS latency, sequential, full page
  localparam logic [12:0] MODE_VALUE = {3'b000, 1'b0, 2'b00, 3'(CAS_LATENCY), 1'b0, 3'b111};

  localparam int INIT_BITS    = $clog2(INIT_CYCLES + 1);
  localparam int REFRESH_BITS = $clog2(REFRESH_CYCLES + 1);

  typedef enum logic [3:0] {
    S_POWER_UP, S_INIT_PRECHARGE, S_INIT_REFRESH, S_MODE, S_IDLE, S_ACTIVE, S_WRITE,
    S_WRITE_END, S_READ, S_READ_END, S_PRECHARGE, S_WAIT
  } state_t;

  state_t      state, after_wait;
  logic [3:0]  wait_count;
  logic [3:0]  since_active;
  logic [3:0]  since_data;
  logic        init_refresh_second;
  logic        access_write;
  logic [8:0]  access_column;
  logic [1:0]  read_column;

  // Refresh timer
  logic [INIT_BITS-1:0]    init_count;
  logic [REFRESH_BITS-1:0] refresh_count;
  logic                    refresh_due;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refresh_count <= '0;
      refresh_due   <= 1'b0;
    end else if (state == S_IDLE && refresh_due) begin
      refresh_count <= '0;
      refresh_due   <= 1'b0;
    end else if (ready) begin
      if (refresh_count == REFRESH_BITS'(REFRESH_CYCLES - 1)) refresh_due <= 1'b1;
      else refresh_count <= refresh_count + 1'b1;
    end
  end

  // Command sequencer
  logic [3:0]  command;
  logic        read_pending;
  logic        burst_open;
  logic        open_row;
  logic        close_write;
  logic        close_read;

  // In S_WRITE the address holds the column written last, so the page ends at 511
  assign burst_open  = (state == S_ACTIVE && access_write) ||
                       (state == S_WRITE && access_column != 9'd511);
  assign write_ready = burst_open && write_request && write_valid && !refresh_due;
  assign open_row    = !refresh_due && (read_request || (write_request && write_valid));
  assign close_write = since_data >= 4'(T_WR - 1) && since_active >= 4'(T_RAS - 1);
  assign close_read  = since_active >= 4'(T_RAS - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state               <= S_POWER_UP;
      after_wait          <= S_IDLE;
      wait_count          <= '0;
      since_active        <= '0;
      since_data          <= '0;
      init_count          <= '0;
      init_refresh_second <= 1'b0;
      access_write        <= 1'b0;
      access_column       <= '0;
      read_column         <= '0;
      ready               <= 1'b0;
      command             <= CMD_NOP;
    end else begin
      command <= CMD_NOP;
      if (since_active != 4'hF) since_active <= since_active + 1'b1;
      if (since_data != 4'hF)   since_data <= since_data + 1'b1;

      unique case (state)
        // Power-up wait with the clock running and CKE high
        S_POWER_UP: begin
          init_count <= init_count + 1'b1;
          if (init_count == INIT_BITS'(INIT_CYCLES - 1)) state <= S_INIT_PRECHARGE;
        end

        S_INIT_PRECHARGE: begin
          command    <= CMD_PRECHARGE;
          wait_count <= 4'(T_RP - 1);
          after_wait <= S_INIT_REFRESH;
          state      <= S_WAIT;
        end

        S_INIT_REFRESH: begin
          command             <= CMD_REFRESH;
          init_refresh_second <= 1'b1;
          wait_count          <= 4'(T_RFC - 1);
          if (init_refresh_second) after_wait <= S_MODE;
          else                     after_wait <= S_INIT_REFRESH;
          state               <= S_WAIT;
        end

        S_MODE: begin
          command    <= CMD_MODE;
          wait_count <= 4'(T_MRD - 1);
          after_wait <= S_IDLE;
          state      <= S_WAIT;
        end

        // Refresh first, then reads, then write bursts
        S_IDLE: begin
          ready <= 1'b1;
          if (refresh_due) begin
            command    <= CMD_REFRESH;
            wait_count <= 4'(T_RFC - 1);
            after_wait <= S_IDLE;
            state      <= S_WAIT;
          end else if (open_row) begin
            access_write  <= !read_request;
            access_column <= read_request ? read_address[8:0] : write_address[8:0];
            command       <= CMD_ACTIVE;
            since_active  <= '0;
            wait_count    <= 4'(T_RCD - 1);
            after_wait    <= S_ACTIVE;
            state         <= (T_RCD > 1) ? S_WAIT : S_ACTIVE;
          end
        end

        S_ACTIVE: begin
          if (access_write) begin
            if (write_ready) begin
              command    <= CMD_WRITE;
              since_data <= '0;
              state      <= S_WRITE;
            end else begin
              since_data <= 4'(T_WR);
              state      <= S_WRITE_END;
            end
          end else begin
            command     <= CMD_READ;
            read_column <= '0;
            state       <= S_READ;
          end
        end

        // Full-page burst: every cycle writes the next column until a terminate
        S_WRITE: begin
          if (write_ready) begin
            access_column <= access_column + 9'd1;
            since_data    <= '0;
          end else begin
            command <= CMD_TERMINATE;
            state   <= S_WRITE_END;
          end
        end

        S_WRITE_END: begin
          if (close_write) begin
            command    <= CMD_PRECHARGE;
            wait_count <= 4'(T_RP - 1);
            after_wait <= S_IDLE;
            state      <= S_WAIT;
          end
        end

        // Two columns, then terminate
        S_READ: begin
          read_column <= read_column + 1'b1;
          if (read_column == 2'd1) begin
            command <= CMD_TERMINATE;
            state   <= S_READ_END;
          end
        end

        S_READ_END: begin
          if (close_read) begin
            command    <= CMD_PRECHARGE;
            wait_count <= 4'(T_RP - 1);
            after_wait <= S_PRECHARGE;
            state      <= S_WAIT;
          end
        end

        // Wait for the capture, so the client has dropped its request
        S_PRECHARGE: begin
          if (!read_pending) state <= S_IDLE;
        end

        S_WAIT: begin
          wait_count <= wait_count - 1'b1;
          if (wait_count <= 4'd1) state <= after_wait;
        end

        default: state <= S_IDLE;
      endcase
    end
  end

  assign {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} = command;

  // Address and bank of the next command. A pin register cannot hold its own value in
  // an I/O cell, so the held copy in bank and address feeds both.
  logic [1:0]  bank, bank_next;
  logic [12:0] address, address_next;

  always_comb begin
    bank_next    = bank;
    address_next = address;
    unique case (state)
      S_INIT_PRECHARGE: address_next[10] = 1'b1;
      S_MODE: begin
        bank_next    = '0;
        address_next = MODE_VALUE;
      end
      S_IDLE: begin
        if (open_row) begin
          bank_next    = read_request ? read_address[23:22] : write_address[23:22];
          address_next = read_request ? read_address[21:9] : write_address[21:9];
        end
      end
      S_ACTIVE:    address_next = {4'b0, access_column};
      S_WRITE_END: if (close_write) address_next[10] = 1'b0;
      S_READ_END:  if (close_read) address_next[10] = 1'b0;
      default: ;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank     <= '0;
      address  <= '0;
      sdram_ba <= '0;
      sdram_a  <= '0;
    end else begin
      bank     <= bank_next;
      address  <= address_next;
      sdram_ba <= bank_next;
      sdram_a  <= address_next;
    end
  end

  // Clock enable, masks and write data. CKE rises at the first edge after reset, in
  // S_POWER_UP, and stays high. The data register loads every cycle, because the pins
  // only show it in the cycle after write_ready.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sdram_cke    <= 1'b0;
      sdram_dq_out <= '0;
    end else begin
      sdram_cke    <= 1'b1;
      sdram_dq_out <= write_data;
    end
  end

  // One register per mask and enable pin, although the bits are equal. Synthesis must keep
  // them apart, so that each can go into the I/O cell of its own pin.
  for (genvar pin = 0; pin < 2; pin++) begin : g_dqm
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) sdram_dqm[pin] <= 1'b1;
      else        sdram_dqm[pin] <= state == S_POWER_UP;
    end
  end

  for (genvar pin = 0; pin < 16; pin++) begin : g_dq_oe_n
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) sdram_dq_oe_n[pin] <= 1'b1;
      else        sdram_dq_oe_n[pin] <= !write_ready;
    end
  end

  // Read capture. In the FPGA prototype dq_capture is placed in the input registers of
  // the DQ pins, so it must stay the only load of sdram_dq_in, clocked by clk.
  logic [READ_CAPTURE+1:0] read_shift;
  logic [15:0]             dq_capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_shift <= '0;
      read_valid <= 1'b0;
      read_data  <= '0;
      dq_capture <= '0;
    end else begin
      read_shift <= {read_shift[READ_CAPTURE:0], state == S_ACTIVE && !access_write};
      dq_capture <= sdram_dq_in;
      read_valid <= read_shift[READ_CAPTURE + 1];
      if (read_shift[READ_CAPTURE])     read_data[15:0]  <= dq_capture;
      if (read_shift[READ_CAPTURE + 1]) read_data[31:16] <= dq_capture;
    end
  end

  assign read_pending = read_shift != '0;

endmodule

`default_nettype wire
