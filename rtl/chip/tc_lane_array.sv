// Lane array with broadcast fan-out and round-robin drain
`default_nettype none

// The broadcast passes a root stage and then one stage per group of six lanes, so every
// lane sees each word the same number of cycles after the corner turn. Once the last word of
// a sub-int has been added in, the drain requests one cell per cycle through the same kind of
// stages, lane 0 to 33 for each cell address. Lanes drive zero unless they answer a request,
// and their words are ORed together in registered group and root stages.
module tc_lane_array
  import tc_pkg::*;
(
  input  wire logic                          clk,
  input  wire logic                          rst_n,

  // Broadcast bus
  input  wire logic                          bc_valid,
  input  wire logic [16*NUM_INPUTS-1:0]      bc_data,
  input  wire logic [4:0]                    bc_channel,
  input  wire logic [1:0]                    bc_slot,
  input  wire logic [2:0]                    bc_spectrum,
  input  wire logic                          bc_first,
  input  wire logic                          bc_last,
  input  wire logic                          bc_bank,
  input  wire logic [SUBINT_BITS-1:0]        bc_subint,
  input  wire logic [NUM_LINKS-1:0]          bc_link_valid,

  input  wire logic                          stats_ready,
  output logic      [1:0]                    bank_busy,

  // Drain
  output logic                               dr_valid,
  output logic      [CELL_INDEX_BITS-1:0]    dr_index,
  output logic      [LANE_SUM_BITS-1:0]      dr_re,
  output logic      [LANE_SUM_BITS-1:0]      dr_im,
  output logic                               dr_ok,
  output logic                               dr_first,
  output logic                               dr_last,
  output logic      [SUBINT_BITS-1:0]        dr_subint,
  output logic      [NUM_LINKS-1:0]          dr_link_valid
);

  localparam int GROUP_SIZE    = 6;
  localparam int GROUPS        = (NUM_LANES + GROUP_SIZE - 1) / GROUP_SIZE;
  localparam int BUS_BITS      = 16 * NUM_INPUTS + 12;
  localparam int REQUEST_BITS  = 6 + 7 + 1;
  localparam int WORD_BITS     = 2 * LANE_SUM_BITS;
  localparam int LAST_LANE     = NUM_LANES - 1;
  localparam int LAST_CELL     = CELLS_PER_LANE - 1;

  // A lane writes the last cell of a sub-int 10 cycles after the word enters the array, and
  // the first drain read reaches lane 0 four cycles after the wait ends.
  localparam int UPDATE_WAIT   = 8;

  // Request to drain word out of the root stage
  localparam int DRAIN_LATENCY = 7;

  // Links of both inputs of every baseline, {second, first} per baseline
  function automatic logic [4*NUM_BASELINES-1:0] baseline_links();
    logic [4*NUM_BASELINES-1:0] links;
    for (int b = 0; b < NUM_BASELINES; b++) begin
      links[4*b +: 4] = {2'(baseline_second_input(b) / 4), 2'(baseline_first_input(b) / 4)};
    end
    return links;
  endfunction

  localparam logic [4*NUM_BASELINES-1:0] BASELINE_LINKS = baseline_links();

  // Sub-int waiting for its drain
  logic                   subint_end;
  logic                   queued;
  logic [3:0]             queued_wait;
  logic [SUBINT_BITS-1:0] queued_subint;
  logic [NUM_LINKS-1:0]   queued_link_valid;
  logic                   drain_start;

  assign subint_end = bc_valid && bc_last && bc_channel == 5'd31 && bc_slot == 2'd3
                      && bc_spectrum == 3'd7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued      <= 1'b0;
      queued_wait <= '0;
    end else if (subint_end) begin
      queued      <= 1'b1;
      queued_wait <= 4'(UPDATE_WAIT);
    end else begin
      if (drain_start)       queued      <= 1'b0;
      if (queued_wait != 0)  queued_wait <= queued_wait - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (subint_end) begin
      queued_subint     <= bc_subint;
      queued_link_valid <= bc_link_valid;
    end
  end

  // Drain sequence
  logic                       draining, drain_bank, drain_first, last_request;
  logic [5:0]                 drain_lane;
  logic [6:0]                 drain_cell;
  logic [7:0]                 drain_baseline;
  logic [CELL_INDEX_BITS-1:0] drain_index;
  logic [SUBINT_BITS-1:0]     drain_subint;
  logic [NUM_LINKS-1:0]       drain_link_valid;

  logic [1:0] next_slot;

  assign next_slot    = drain_cell[1:0] + 2'd1;
  assign last_request = draining && drain_lane == 6'(LAST_LANE) && drain_cell == 7'(LAST_CELL);
  assign drain_start  = queued && queued_wait == 0 && stats_ready && (!draining || last_request);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draining       <= 1'b0;
      drain_first    <= 1'b0;
      drain_lane     <= '0;
      drain_cell     <= '0;
      drain_baseline <= '0;
      drain_index    <= '0;
    end else if (drain_start) begin
      draining       <= 1'b1;
      drain_first    <= 1'b1;
      drain_lane     <= '0;
      drain_cell     <= '0;
      drain_baseline <= '0;
      drain_index    <= '0;
    end else if (draining) begin
      drain_first <= 1'b0;
      if (last_request) begin
        draining <= 1'b0;
      end else if (drain_lane == 6'(LAST_LANE)) begin
        // Next cell address: index steps back to slot q + 1 of the channel, or on to the next channel
        drain_lane     <= '0;
        drain_cell     <= drain_cell + 7'd1;
        drain_baseline <= {6'd0, next_slot};
        drain_index    <= drain_cell[1:0] == 2'd3 ? drain_index + 13'd1 : drain_index - 13'd131;
      end else begin
        drain_lane     <= drain_lane + 6'd1;
        drain_baseline <= drain_baseline + 8'd4;
        drain_index    <= drain_index + 13'd4;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drain_start) begin
      drain_bank       <= queued_subint[0];
      drain_subint     <= queued_subint;
      drain_link_valid <= queued_link_valid;
    end
  end

  assign bank_busy = {2{queued}} | {draining && drain_bank, draining && !drain_bank};

  // Cell tags alongside the lanes
  typedef struct packed {
    logic                       valid;
    logic [CELL_INDEX_BITS-1:0] index;
    logic                       ok;
    logic                       first;
    logic                       last;
  } cell_tag_t;

  cell_tag_t  issue_tag;
  logic [3:0] pair_links;
  logic       pair_ok;
  cell_tag_t tag_delay [DRAIN_LATENCY];

  assign pair_links = BASELINE_LINKS[4*drain_baseline +: 4];
  assign pair_ok    = drain_link_valid[pair_links[1:0]] && drain_link_valid[pair_links[3:2]];
  assign issue_tag  = {draining, drain_index, pair_ok, drain_first, last_request};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < DRAIN_LATENCY; stage++) tag_delay[stage] <= '0;
    end else begin
      tag_delay[0] <= issue_tag;
      for (int stage = 1; stage < DRAIN_LATENCY; stage++) tag_delay[stage] <= tag_delay[stage-1];
    end
  end

  // Root stages
  logic                    root_bus_valid, root_request_valid;
  logic [BUS_BITS-1:0]     root_bus;
  logic [REQUEST_BITS-1:0] root_request;

  tc_bcast_stage #(.WIDTH(BUS_BITS)) u_root_bus (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (bc_valid),
    .in_word   ({bc_data, bc_channel, bc_slot, bc_spectrum, bc_first, bc_bank}),
    .out_valid (root_bus_valid),
    .out_word  (root_bus)
  );

  tc_bcast_stage #(.WIDTH(REQUEST_BITS)) u_root_request (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (draining),
    .in_word   ({drain_lane, drain_cell, drain_bank}),
    .out_valid (root_request_valid),
    .out_word  (root_request)
  );

  // Lane groups
  logic [WORD_BITS-1:0] lane_word  [NUM_LANES];
  logic [WORD_BITS-1:0] group_word [GROUPS];

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    localparam int FIRST_LANE = group * GROUP_SIZE;
    localparam int LANES = (NUM_LANES - FIRST_LANE < GROUP_SIZE) ? NUM_LANES - FIRST_LANE
                                                                   : GROUP_SIZE;

    logic                    bus_valid, request_valid;
    logic [BUS_BITS-1:0]     bus;
    logic [REQUEST_BITS-1:0] request;

    tc_bcast_stage #(.WIDTH(BUS_BITS)) u_bus (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (root_bus_valid),
      .in_word   (root_bus),
      .out_valid (bus_valid),
      .out_word  (bus)
    );

    tc_bcast_stage #(.WIDTH(REQUEST_BITS)) u_request (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (root_request_valid),
      .in_word   (root_request),
      .out_valid (request_valid),
      .out_word  (request)
    );

    for (genvar member = 0; member < LANES; member++) begin : g_lane
      tc_lane #(.LANE(FIRST_LANE + member)) u_lane (
        .clk         (clk),
        .rst_n       (rst_n),
        .bc_valid    (bus_valid),
        .bc_data     (bus[BUS_BITS-1 -: 16*NUM_INPUTS]),
        .bc_channel  (bus[11:7]),
        .bc_slot     (bus[6:5]),
        .bc_spectrum (bus[4:2]),
        .bc_first    (bus[1]),
        .bc_bank     (bus[0]),
        .drain_valid (request_valid),
        .drain_lane  (request[13:8]),
        .drain_cell  (request[7:1]),
        .drain_bank  (request[0]),
        .drain_word  (lane_word[FIRST_LANE + member])
      );
    end

    // Group collect
    logic [WORD_BITS-1:0] collect;

    always_comb begin
      collect = '0;
      for (int member = 0; member < LANES; member++) collect |= lane_word[FIRST_LANE + member];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) group_word[group] <= '0;
      else        group_word[group] <= collect;
    end
  end

  // Root collect
  logic [WORD_BITS-1:0] root_collect, root_word;

  always_comb begin
    root_collect = '0;
    for (int group = 0; group < GROUPS; group++) root_collect |= group_word[group];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) root_word <= '0;
    else        root_word <= root_collect;
  end

  // Drain output
  cell_tag_t out_tag;

  assign out_tag = tag_delay[DRAIN_LATENCY-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dr_valid      <= 1'b0;
      dr_index      <= '0;
      dr_re         <= '0;
      dr_im         <= '0;
      dr_ok         <= 1'b0;
      dr_first      <= 1'b0;
      dr_last       <= 1'b0;
      dr_subint     <= '0;
      dr_link_valid <= '0;
    end else begin
      dr_valid <= out_tag.valid;
      dr_index <= out_tag.index;
      dr_re    <= root_word[LANE_SUM_BITS-1:0];
      dr_im    <= root_word[WORD_BITS-1:LANE_SUM_BITS];
      dr_ok    <= out_tag.valid && out_tag.ok;
      dr_first <= out_tag.valid && out_tag.first;
      dr_last  <= out_tag.valid && out_tag.last;
      // A drain lasts far longer than the tag delay, so the drain registers still hold it
      if (out_tag.valid && out_tag.first) begin
        dr_subint     <= drain_subint;
        dr_link_valid <= drain_link_valid;
      end
    end
  end

endmodule

`default_nettype wire
