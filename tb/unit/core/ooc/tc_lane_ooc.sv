// One lane behind its group broadcast stage, for out-of-context timing
`default_nettype none

module tc_lane_ooc
  import tc_pkg::*;
(
  input  wire logic                       clk,
  input  wire logic                       rst_n,
  input  wire logic                       bus_valid,
  input  wire logic [16*NUM_INPUTS+11:0]  bus,
  input  wire logic                       request_valid,
  input  wire logic [13:0]                request,
  output logic      [2*LANE_SUM_BITS-1:0] drain_word
);

  logic                      stage_valid, stage_request_valid;
  logic [16*NUM_INPUTS+11:0] stage_bus;
  logic [13:0]               stage_request;

  tc_bcast_stage #(.WIDTH(16 * NUM_INPUTS + 12)) u_bus (
    .clk(clk), .rst_n(rst_n), .in_valid(bus_valid), .in_word(bus),
    .out_valid(stage_valid), .out_word(stage_bus)
  );

  tc_bcast_stage #(.WIDTH(14)) u_request (
    .clk(clk), .rst_n(rst_n), .in_valid(request_valid), .in_word(request),
    .out_valid(stage_request_valid), .out_word(stage_request)
  );

  // Lane 17 picks inputs from the middle of the word
  tc_lane #(.LANE(17)) u_lane (
    .clk         (clk),
    .rst_n       (rst_n),
    .bc_valid    (stage_valid),
    .bc_data     (stage_bus[16*NUM_INPUTS+11 -: 16*NUM_INPUTS]),
    .bc_channel  (stage_bus[11:7]),
    .bc_slot     (stage_bus[6:5]),
    .bc_spectrum (stage_bus[4:2]),
    .bc_first    (stage_bus[1]),
    .bc_bank     (stage_bus[0]),
    .drain_valid (stage_request_valid),
    .drain_lane  (stage_request[13:8]),
    .drain_cell  (stage_request[7:1]),
    .drain_bank  (stage_request[0]),
    .drain_word  (drain_word)
  );

endmodule

`default_nettype wire
