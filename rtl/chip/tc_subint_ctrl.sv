// Integration control and shadow registers
`default_nettype none

// At the drain start of every processed sub-int we sample the flagging registers, find sigma
// mod N with a short iterative divider and then decide in one step whether the open integration
// closes before this sub-int, whether a new one starts (loading the shadows), whether this
// sub-int is merged and whether it is the last of its integration. The decision is ready 14
// cycles after the first cell is offered, and the statistics hold their cells back until then.

module tc_subint_ctrl
  import tc_pkg::*;
(
  input  wire logic                        clk,
  input  wire logic                        rst_n,

  input  wire logic                        dr_valid,
  input  wire logic                        dr_first,
  input  wire logic [SUBINT_BITS-1:0]      dr_subint,
  input  wire logic [NUM_LINKS-1:0]        dr_link_valid,

  input  wire flag_params_t                params,

  output flag_params_t                     shadow,
  output logic                             shadow_valid,
  output logic                             merge_enable,
  output logic                             merge_fresh,
  output logic                             close_before,
  output logic                             close_after,
  output logic [SUBINT_BITS-1:0]           closing_i0,
  output flag_params_t                     closing_params,

  output logic                             in_integration,
  output logic [SUBINT_BITS-1:0]           current_subint,
  output logic                             obs_subint_start,
  output logic [SUBINT_BITS-1:0]           obs_subint,
  output logic [NUM_LINKS-1:0]             obs_link_valid
);

  localparam int DIGIT_BITS = 4;
  localparam int DIGITS     = (SUBINT_BITS + DIGIT_BITS - 1) / DIGIT_BITS;
  localparam int PADDED     = DIGITS * DIGIT_BITS;

  // Drain start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      obs_subint_start <= 1'b0;
      obs_subint       <= '0;
      obs_link_valid   <= '0;
    end else begin
      obs_subint_start <= dr_valid && dr_first;
      if (dr_valid && dr_first) begin
        obs_subint     <= dr_subint;
        obs_link_valid <= dr_link_valid;
      end
    end
  end

  assign current_subint = obs_subint;

  // The registers in effect for a sub-int are those present while obs_subint_start is high.
  // N below 16 is raised to 16 here too, so an integration can never open and close on the
  // same sub-int.
  flag_params_t             sampled, clamped;
  logic [SUBINT_BITS-1:0]   i0;
  logic [SUBINT_BITS:0]     end_subint;
  logic                     past_end, at_last;

  always_comb begin
    clamped = params;
    if (params.int_length < INT_LENGTH_MIN) clamped.int_length = INT_LENGTH_MIN;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sampled  <= FLAG_PARAMS_RESET;
      past_end <= 1'b0;
      at_last  <= 1'b0;
    end else if (obs_subint_start) begin
      sampled  <= clamped;
      past_end <= {1'b0, obs_subint} >= end_subint;
      at_last  <= {1'b0, obs_subint} == end_subint - 1'b1;
    end
  end

  // sigma mod N, four bits a cycle from the top
  logic [PADDED-1:0] dividend;
  logic [8:0]        remainder;
  logic [$clog2(DIGITS+1)-1:0] digits_left;
  logic              dividing, decide;

  function automatic logic [8:0] reduce_digit(input logic [8:0] r, input logic [DIGIT_BITS-1:0] digit,
                                              input logic [7:0] n);
    logic [9:0] partial;
    partial = {1'b0, r};
    for (int i = DIGIT_BITS - 1; i >= 0; i--) begin
      partial = {partial[8:0], digit[i]};
      if (partial >= {2'b0, n}) partial = partial - {2'b0, n};
    end
    return partial[8:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dividend    <= '0;
      remainder   <= '0;
      digits_left <= '0;
      dividing    <= 1'b0;
      decide      <= 1'b0;
    end else begin
      decide <= 1'b0;
      if (obs_subint_start) begin
        dividend    <= PADDED'(obs_subint);
        remainder   <= '0;
        digits_left <= DIGITS[$bits(digits_left)-1:0];
        dividing    <= 1'b1;
      end else if (dividing) begin
        remainder   <= reduce_digit(remainder, dividend[PADDED-1 -: DIGIT_BITS], sampled.int_length);
        dividend    <= dividend << DIGIT_BITS;
        digits_left <= digits_left - 1'b1;
        if (digits_left == 1) begin
          dividing <= 1'b0;
          decide   <= 1'b1;
        end
      end
    end
  end

  // Decision
  logic closes_now, stays_in, starts;

  assign closes_now = in_integration && past_end;
  assign stays_in   = in_integration && !past_end;
  assign starts     = !stays_in && remainder == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow         <= FLAG_PARAMS_RESET;
      shadow_valid   <= 1'b1;
      in_integration <= 1'b0;
      i0             <= '0;
      merge_enable   <= 1'b0;
      merge_fresh    <= 1'b0;
      close_before   <= 1'b0;
      close_after    <= 1'b0;
      closing_i0     <= '0;
      closing_params <= FLAG_PARAMS_RESET;
    end else if (obs_subint_start) begin
      shadow_valid <= 1'b0;
    end else if (decide) begin
      shadow_valid <= 1'b1;
      merge_enable <= stays_in || starts;
      merge_fresh  <= starts;
      close_before <= closes_now;
      close_after  <= stays_in && at_last;
      if (closes_now || (stays_in && at_last)) begin
        closing_i0     <= i0;
        closing_params <= shadow;
      end
      in_integration <= starts || (stays_in && !at_last);
      if (starts) begin
        i0     <= obs_subint;
        shadow <= sampled;
      end
    end
  end

  // The next decision is at least one sub-int away, so the end is computed at leisure
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) end_subint <= '0;
    else        end_subint <= {1'b0, i0} + (SUBINT_BITS+1)'(shadow.int_length);
  end

endmodule

`default_nettype wire
