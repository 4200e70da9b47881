// tc_corner_turn ports around its synthesized netlist, renamed tc_corner_turn_gate
`default_nettype none

module tc_corner_turn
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
  output logic                              bc_valid,
  output logic      [16*NUM_INPUTS-1:0]     bc_data,
  output logic      [4:0]                   bc_channel,
  output logic      [1:0]                   bc_slot,
  output logic      [2:0]                   bc_spectrum,
  output logic                              bc_first,
  output logic                              bc_last,
  output logic                              bc_bank,
  output logic      [SUBINT_BITS-1:0]       bc_subint,
  output logic      [NUM_LINKS-1:0]         bc_link_valid,
  input  wire logic [1:0]                   bank_busy,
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
  output logic      [31:0]                  trace_slot_data
);

  logic [NUM_LINKS*SPECTRUM_BITS-1:0] item_spectrum_flat;
  logic [NUM_LINKS*6-1:0]             slot_index_flat;
  logic [NUM_LINKS*32-1:0]            slot_data_flat, frames_dropped_flat;

  // The netlist packs unpacked port arrays with element 0 in the top field
  for (genvar link = 0; link < NUM_LINKS; link++) begin : g_link
    localparam int FIELD = NUM_LINKS - 1 - link;

    assign item_spectrum_flat[FIELD*SPECTRUM_BITS +: SPECTRUM_BITS] = item_spectrum[link];
    assign slot_index_flat[FIELD*6 +: 6]                            = slot_index[link];
    assign slot_data_flat[FIELD*32 +: 32]                           = slot_data[link];
    assign frames_dropped[link] = frames_dropped_flat[FIELD*32 +: 32];
  end

  tc_corner_turn_gate u_gate (
    .clk, .rst_n, .run, .start_subint, .stats_ready,
    .item_valid, .item_is_down, .item_spectrum(item_spectrum_flat), .item_take, .item_drop,
    .slot_valid, .slot_index(slot_index_flat), .slot_data(slot_data_flat), .waiting,
    .bc_valid, .bc_data, .bc_channel, .bc_slot, .bc_spectrum, .bc_first, .bc_last, .bc_bank,
    .bc_subint, .bc_link_valid, .bank_busy,
    .link_admitted, .link_pending, .frames_dropped(frames_dropped_flat), .current_subint, .idle,
    .trace_link, .trace_take, .trace_spectrum, .trace_slot_valid, .trace_slot_index,
    .trace_slot_data
  );

endmodule

`default_nettype wire
