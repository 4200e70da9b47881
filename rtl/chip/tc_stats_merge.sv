// Statistics, integration control, merge and readout between the drain and the packet FIFO
`default_nettype none

module tc_stats_merge
  import tc_pkg::*;
(
  input  wire logic                              clk,
  input  wire logic                              rst_n,

  input  wire logic                              dr_valid,
  input  wire logic [CELL_INDEX_BITS-1:0]        dr_index,
  input  wire logic signed [LANE_SUM_BITS-1:0]   dr_re,
  input  wire logic signed [LANE_SUM_BITS-1:0]   dr_im,
  input  wire logic                              dr_ok,
  input  wire logic                              dr_first,
  input  wire logic                              dr_last,
  input  wire logic [SUBINT_BITS-1:0]            dr_subint,
  input  wire logic [NUM_LINKS-1:0]              dr_link_valid,

  input  wire flag_params_t                      flag_params,
  output logic                                   stats_ready,

  output logic                                   pf_valid,
  output logic [31:0]                            pf_data,
  output logic                                   pf_last,
  output logic                                   pf_abort,
  input  wire logic                              pf_ready,
  input  wire logic                              pf_accepting,

  output logic [31:0]                            packets_lost,
  output logic [31:0]                            packets_skipped,
  output logic [31:0]                            subints_done,
  output logic [SUBINT_BITS-1:0]                 current_subint,
  output logic                                   in_integration,
  output logic                                   readout_active,

  output logic                                   obs_subint_start,
  output logic [SUBINT_BITS-1:0]                 obs_subint,
  output logic [NUM_LINKS-1:0]                   obs_link_valid
);

  // Cells offered before the clear sweep ends are ignored
  logic drain_valid;

  assign drain_valid = dr_valid && stats_ready;

  flag_params_t                      shadow, closing_params;
  logic                              shadow_valid;
  logic                              merge_enable, merge_fresh, close_before, close_after;
  logic [SUBINT_BITS-1:0]            closing_i0;

  tc_subint_ctrl u_ctrl (
    .clk              (clk),
    .rst_n            (rst_n),
    .dr_valid         (drain_valid),
    .dr_first         (dr_first),
    .dr_subint        (dr_subint),
    .dr_link_valid    (dr_link_valid),
    .params           (flag_params),
    .shadow           (shadow),
    .shadow_valid     (shadow_valid),
    .merge_enable     (merge_enable),
    .merge_fresh      (merge_fresh),
    .close_before     (close_before),
    .close_after      (close_after),
    .closing_i0       (closing_i0),
    .closing_params   (closing_params),
    .in_integration   (in_integration),
    .current_subint   (current_subint),
    .obs_subint_start (obs_subint_start),
    .obs_subint       (obs_subint),
    .obs_link_valid   (obs_link_valid)
  );

  logic                              st_valid, st_ok, st_flag, st_first, st_last;
  logic [CELL_INDEX_BITS-1:0]        st_index;
  logic signed [LANE_SUM_BITS-1:0]   st_re, st_im;

  // The sub-int decision is ready 14 cycles after the first cell is offered. Seven delay
  // stages let the statistics take the parameters one cycle after that. Six is the minimum,
  // and the statistics check it in simulation.
  tc_stats #(
    .INPUT_DELAY (7)
  ) u_stats (
    .clk          (clk),
    .rst_n        (rst_n),
    .dr_valid     (drain_valid),
    .dr_index     (dr_index),
    .dr_re        (dr_re),
    .dr_im        (dr_im),
    .dr_ok        (dr_ok),
    .dr_first     (dr_first),
    .dr_last      (dr_last),
    .params       (shadow),
    .params_valid (shadow_valid),
    .stats_ready  (stats_ready),
    .st_valid     (st_valid),
    .st_index     (st_index),
    .st_re        (st_re),
    .st_im        (st_im),
    .st_ok        (st_ok),
    .st_flag      (st_flag),
    .st_first     (st_first),
    .st_last      (st_last)
  );

  tc_merge u_merge (
    .clk             (clk),
    .rst_n           (rst_n),
    .st_valid        (st_valid),
    .st_index        (st_index),
    .st_re           (st_re),
    .st_im           (st_im),
    .st_ok           (st_ok),
    .st_flag         (st_flag),
    .st_first        (st_first),
    .st_last         (st_last),
    .merge_enable    (merge_enable),
    .merge_fresh     (merge_fresh),
    .close_before    (close_before),
    .close_after     (close_after),
    .closing_i0      (closing_i0),
    .closing_params  (closing_params),
    .pf_valid        (pf_valid),
    .pf_data         (pf_data),
    .pf_last         (pf_last),
    .pf_abort        (pf_abort),
    .pf_ready        (pf_ready),
    .pf_accepting    (pf_accepting),
    .readout_active  (readout_active),
    .packets_lost    (packets_lost),
    .packets_skipped (packets_skipped),
    .subints_done    (subints_done)
  );

endmodule

`default_nettype wire
