// Three unrelated clocks with one crossing of each kind, for the crossing check tests.
// The handshake request is the only path from clk_b to clk_c, so its delay can be
// compared with the clock-pair figure from nextpnr.
module crossing_test_top #(
    parameter string FAULT = "none"
) (
    input  logic       clk_a,
    input  logic       clk_b,
    input  logic       clk_c,
    input  logic       push,
    input  logic       start,
    input  logic       clear,
    input  logic [1:0] status,
    output logic [3:0] level,
    output logic       busy,
    output logic       error,
    output logic       ready
);

  // Write pointer, Gray coded
  logic [3:0] write_count;
  logic [3:0] next_gray;
  logic [3:0] write_gray;
  logic       clear_hold;

  assign next_gray = write_count ^ (write_count >> 1);

  always_ff @(posedge clk_a) begin
    if (push) write_count <= write_count + 4'd1;
    write_gray <= next_gray;
    clear_hold <= clear;
  end

  // Pointer synchronizer and decode
  logic [3:0] gray_meta;
  logic [3:0] gray_sync;

  always_ff @(posedge clk_b) begin
    gray_meta <= write_gray;
    gray_sync <= gray_meta;
    for (int i = 0; i < 4; i++) level[i] <= ^(gray_sync >> i);
  end

  // Handshake, clk_b side
  logic request;
  logic acknowledge_meta;
  logic acknowledge_sync;
  logic acknowledge;

  always_ff @(posedge clk_b) begin
    acknowledge_meta <= acknowledge;
    acknowledge_sync <= acknowledge_meta;
    if (start && request == acknowledge_sync) request <= !request;
  end

  assign busy = request != acknowledge_sync;

  // Reset synchronizer for clk_c
  // clear_hold sets both stages at once, so its path into clk_c is a reset assertion
  // with no delay bound.
  logic [1:0] reset_stage;

  always_ff @(posedge clk_c or posedge clear_hold) begin
    if (clear_hold) reset_stage <= 2'b11;
    else reset_stage <= {reset_stage[0], 1'b0};
  end

  // Handshake, clk_c side
  logic request_meta;
  logic request_sync;

  always_ff @(posedge clk_c) begin
    request_meta <= request;
    request_sync <= request_meta;
    acknowledge <= request_sync;
  end

  // Status parity, formed and registered in clk_c
  // FAULT "parity" moves the XOR to the clk_a side of the crossing, where it sits
  // between the two status flops and the first synchronizer flop.
  logic [1:0] status_word;
  logic       status_parity;

  always_ff @(posedge clk_c) begin
    status_word   <= reset_stage[1] ? 2'b00 : status;
    status_parity <= reset_stage[1] ? 1'b0 : status[0] ^ status[1];
  end

  always_ff @(posedge clk_c) ready <= !reset_stage[1];

  // Status parity into clk_a
  logic parity_meta;
  logic parity_sync;

  always_ff @(posedge clk_a) begin
    if (FAULT == "parity") parity_meta <= status_word[0] ^ status_word[1];
    else parity_meta <= status_parity;
    parity_sync <= parity_meta;
    error <= parity_sync;
  end

endmodule
