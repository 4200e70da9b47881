// Link counters, code error rules and their snapshot into the core domain
`default_nettype none

module tc_link_counters (
  input  wire logic        link_clk,
  input  wire logic        link_rst_n,
  input  wire logic        link_bridge_rst_n,
  input  wire logic [3:0]  code_error,
  input  wire logic        frame_good,
  input  wire logic [1:0]  frames_bad_in,
  output logic             error_burst,
  output logic             low_rate,

  input  wire logic        clk,
  input  wire logic        rst_n,
  output logic      [31:0] frames_good,
  output logic      [31:0] frames_bad,
  output logic      [31:0] code_errors
);

  // 4096 slots at 2.5 link clocks each
  localparam int WINDOW_CYCLES = tc_pkg::CODE_ERROR_WINDOW * 5 / 2;

  logic [31:0] good_count, bad_count, error_count;
  logic [31:0] good_snapshot, bad_snapshot, error_snapshot;
  logic [2:0]  error_step;
  logic [13:0] window;
  logic [4:0]  window_errors;
  logic        error_mark, window_end, window_had_errors;
  logic        request, request_link, acknowledge, acknowledge_core;

  assign error_step = 3'(code_error[0]) + 3'(code_error[1]) + 3'(code_error[2]) + 3'(code_error[3]);

  // Counters survive link resets
  always_ff @(posedge link_clk or negedge link_bridge_rst_n) begin
    if (!link_bridge_rst_n) begin
      good_count  <= '0;
      bad_count   <= '0;
      error_count <= '0;
    end else begin
      good_count  <= good_count + 32'(frame_good);
      bad_count   <= bad_count + 32'(frames_bad_in);
      error_count <= error_count + 32'(error_step);
    end
  end

  // Burst and low-rate rules over fixed windows. The low-rate rule marks a window with
  // errors and fires when the next one has errors too. It also counts the errors of the
  // window's last clock, which the burst count leaves out.
  assign window_had_errors = window_errors != '0 || code_error != '0;

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      window        <= '0;
      window_end    <= 1'b0;
      window_errors <= '0;
      error_burst   <= 1'b0;
      error_mark    <= 1'b0;
      low_rate      <= 1'b0;
    end else begin
      // Registered one count ahead, which keeps the compare off the paths it enables
      window_end <= window == 14'(WINDOW_CYCLES - 2);

      if (window_end) begin
        window        <= '0;
        window_errors <= '0;
      end else begin
        window <= window + 14'd1;
        if (!window_errors[4]) window_errors <= window_errors + 5'(error_step);
      end
      if (window_errors > 5'(tc_pkg::CODE_ERROR_LIMIT)) error_burst <= 1'b1;

      if (window_end) begin
        error_mark <= window_had_errors;
        if (error_mark && window_had_errors) low_rate <= 1'b1;
      end
    end
  end

  // Snapshot handshake
  tc_sync u_request_sync (
    .clk(link_clk), .rst_n(link_bridge_rst_n), .d(request), .q(request_link));

  always_ff @(posedge link_clk or negedge link_bridge_rst_n) begin
    if (!link_bridge_rst_n) begin
      acknowledge    <= 1'b0;
      good_snapshot  <= '0;
      bad_snapshot   <= '0;
      error_snapshot <= '0;
    end else if (request_link != acknowledge) begin
      acknowledge    <= request_link;
      good_snapshot  <= good_count;
      bad_snapshot   <= bad_count;
      error_snapshot <= error_count;
    end
  end

  tc_sync u_acknowledge_sync (
    .clk(clk), .rst_n(rst_n), .d(acknowledge), .q(acknowledge_core));

  // The snapshot is stable from the acknowledge until the next request reaches the link
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request     <= 1'b0;
      frames_good <= '0;
      frames_bad  <= '0;
      code_errors <= '0;
    end else if (acknowledge_core == request) begin
      request     <= !request;
      frames_good <= good_snapshot;
      frames_bad  <= bad_snapshot;
      code_errors <= error_snapshot;
    end
  end

endmodule

`default_nettype wire
