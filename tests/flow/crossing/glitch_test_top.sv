// Synchronizers with and without logic ahead of them, for the crossing check's glitch rule
module glitch_test_top #(
    parameter string FAULT = "none"
) (
    input  logic       clk_a,
    input  logic       clk_b,
    input  logic       clk_c,
    input  logic [1:0] stop,
    input  logic [1:0] event_pulse,
    input  logic       done,
    input  logic       load,
    input  logic [3:0] word,
    input  logic       core_reset_request,
    input  logic       local_reset_request,
    input  logic       data_bit,
    output logic       merged_seen,
    output logic       event_seen,
    output logic       pending,
    output logic       send_busy,
    output logic [1:0] receive_word,
    output logic [3:0] receive_count,
    output logic       domain_ready
);

  // Stop, OR of two sources
  logic stop_core;
  logic stop_eth;
  logic stop_merged;
  logic merged_meta;
  logic merged_sync;

  always_ff @(posedge clk_a) begin
    stop_core   <= stop[0];
    stop_eth    <= stop[1];
    stop_merged <= stop_core | stop_eth;
  end

  always_ff @(posedge clk_b) begin
    if (FAULT == "or") merged_meta <= stop_core | stop_eth;
    else merged_meta <= stop_merged;
    merged_sync <= merged_meta;
    merged_seen <= merged_sync;
  end

  // Event toggle, XOR of two toggles
  logic toggle_left;
  logic toggle_right;
  logic toggle_merged;
  logic event_meta;
  logic event_sync;

  always_ff @(posedge clk_c) begin
    if (event_pulse[0]) toggle_left <= !toggle_left;
    if (event_pulse[1]) toggle_right <= !toggle_right;
    toggle_merged <= toggle_left ^ toggle_right;
  end

  always_ff @(posedge clk_a) begin
    if (FAULT == "xor") event_meta <= toggle_left ^ toggle_right;
    else event_meta <= toggle_merged;
    event_sync <= event_meta;
    event_seen <= event_sync;
  end

  // Pending level, inverted ahead of its synchronizer
  logic done_flag;
  logic pending_enable;
  logic pending_meta;
  logic pending_sync;

  always_ff @(posedge clk_b) done_flag <= done;

  always_ff @(posedge clk_a) begin
    pending_enable <= load;
    if (FAULT == "gate") pending_meta <= !done_flag && pending_enable;
    else pending_meta <= !done_flag;
    pending_sync <= pending_meta;
    pending      <= pending_sync;
  end

  // Handshake with a held word, clk_a side
  logic       send_toggle;
  logic [3:0] send_word;
  logic       acknowledge_meta;
  logic       acknowledge_sync;
  logic       return_toggle;

  always_ff @(posedge clk_a) begin
    acknowledge_meta <= return_toggle;
    acknowledge_sync <= acknowledge_meta;
    if (load && send_toggle == acknowledge_sync) begin
      send_word   <= word;
      send_toggle <= !send_toggle;
    end
  end

  assign send_busy = send_toggle != acknowledge_sync;

  // Handshake, clk_b side
  // The word is folded to two bits on its way in, so the held-word row has logic and two
  // launch flops ahead of each capture flop.
  logic request_meta;
  logic request_sync;

  always_ff @(posedge clk_b) begin
    request_meta <= send_toggle;
    request_sync <= request_meta;
    return_toggle <= request_sync;
    if (request_sync != return_toggle) begin
      receive_word  <= send_word[1:0] ^ send_word[3:2];
      receive_count <= receive_count + 4'd1;
    end
  end

  // Reset terms
  logic core_reset_n;
  logic local_reset_n;
  logic reset_release;

  always_ff @(posedge clk_a) core_reset_n <= !core_reset_request;

  always_ff @(posedge clk_c) local_reset_n <= !local_reset_request;

  always_comb begin
    if (FAULT == "reset_xor") reset_release = core_reset_n ^ local_reset_n;
    else if (FAULT == "reset_or") reset_release = core_reset_n | local_reset_n;
    else if (FAULT == "reset_data") reset_release = core_reset_n & local_reset_n & data_bit;
    else reset_release = core_reset_n & local_reset_n;
  end

  // Reset synchronizer for clk_c
  logic [1:0] reset_chain;

  always_ff @(posedge clk_c or negedge reset_release) begin
    if (!reset_release) reset_chain <= 2'b00;
    else reset_chain <= {reset_chain[0], 1'b1};
  end

  always_ff @(posedge clk_c) domain_ready <= reset_chain[1];

endmodule
