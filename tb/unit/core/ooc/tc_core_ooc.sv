// Corner turn and lane array together, for out-of-context timing
`default_nettype none

module tc_core_ooc
  import tc_pkg::*;
(
  input  wire logic                         clk,
  input  wire logic                         rst_n,
  input  wire logic                         run,
  input  wire logic [SUBINT_BITS-1:0]       start_subint,
  input  wire logic                         stats_ready,

  input  wire logic [NUM_LINKS-1:0]         item_valid,
  input  wire logic [NUM_LINKS-1:0]         item_is_down,
  input  wire logic [SPECTRUM_BITS-1:0]     item_spectrum [NUM_LINKS],
  output logic      [NUM_LINKS-1:0]         item_take,
  output logic      [NUM_LINKS-1:0]         item_drop,
  input  wire logic [NUM_LINKS-1:0]         slot_valid,
  input  wire logic [5:0]                   slot_index [NUM_LINKS],
  input  wire logic [31:0]                  slot_data [NUM_LINKS],
  output logic      [NUM_LINKS-1:0]         waiting,

  output logic      [NUM_LINKS-1:0]         link_admitted,
  output logic      [NUM_LINKS-1:0]         link_pending,
  output logic      [31:0]                  frames_dropped [NUM_LINKS],
  output logic      [SUBINT_BITS-1:0]       current_subint,
  output logic                              idle,

  input  wire logic [1:0]                   trace_link,
  output logic                              trace_take,
  output logic      [SPECTRUM_BITS-1:0]     trace_spectrum,
  output logic                              trace_slot_valid,
  output logic      [5:0]                   trace_slot_index,
  output logic      [31:0]                  trace_slot_data,

  output logic                              dr_valid,
  output logic      [CELL_INDEX_BITS-1:0]   dr_index,
  output logic      [LANE_SUM_BITS-1:0]     dr_re,
  output logic      [LANE_SUM_BITS-1:0]     dr_im,
  output logic                              dr_ok,
  output logic                              dr_first,
  output logic                              dr_last,
  output logic      [SUBINT_BITS-1:0]       dr_subint,
  output logic      [NUM_LINKS-1:0]         dr_link_valid
);

  logic                     bc_valid, bc_first, bc_last, bc_bank;
  logic [16*NUM_INPUTS-1:0] bc_data;
  logic [4:0]               bc_channel;
  logic [1:0]               bc_slot;
  logic [2:0]               bc_spectrum;
  logic [SUBINT_BITS-1:0]   bc_subint;
  logic [NUM_LINKS-1:0]     bc_link_valid;
  logic [1:0]               bank_busy;

  tc_corner_turn u_corner_turn (
    .clk, .rst_n, .run, .start_subint, .stats_ready,
    .item_valid, .item_is_down, .item_spectrum, .item_take, .item_drop,
    .slot_valid, .slot_index, .slot_data, .waiting,
    .bc_valid, .bc_data, .bc_channel, .bc_slot, .bc_spectrum, .bc_first, .bc_last, .bc_bank,
    .bc_subint, .bc_link_valid, .bank_busy,
    .link_admitted, .link_pending, .frames_dropped, .current_subint, .idle,
    .trace_link, .trace_take, .trace_spectrum, .trace_slot_valid, .trace_slot_index,
    .trace_slot_data
  );

  tc_lane_array u_lanes (
    .clk, .rst_n,
    .bc_valid, .bc_data, .bc_channel, .bc_slot, .bc_spectrum, .bc_first, .bc_last, .bc_bank,
    .bc_subint, .bc_link_valid, .stats_ready, .bank_busy,
    .dr_valid, .dr_index, .dr_re, .dr_im, .dr_ok, .dr_first, .dr_last, .dr_subint,
    .dr_link_valid
  );

endmodule

`default_nettype wire
