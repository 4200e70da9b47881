// Input delay trainer of one link's four pairs
//
// After each link reset the four delays are loaded, moved down to tap 0 and swept up
// together in steps. At every position the aligners search again, and each pair passes
// when it locks in time and its window of idles holds only K28.5 of alternating
// disparity. Each pair keeps its widest run of passing positions and goes back to the
// middle of it, and the training fails when a run is narrower than the minimum eye.
`default_nettype none

module tc_link_train
  import tc_pkg::*;
(
  input  wire logic          clk,
  input  wire logic          rst_n,
  input  wire train_config_t settings,       // core domain, static while the link runs

  input  wire logic [3:0]    symbol_valid,
  input  wire logic [39:0]   symbols,
  input  wire logic [3:0]    aligned,
  input  wire logic [3:0]    delay_limit,    // CFLAG, asynchronous
  output logic      [3:0]    search,
  output logic      [3:0]    delay_load_n,
  output logic      [3:0]    delay_move,
  output logic      [3:0]    delay_direction,

  output logic               hold,
  output logic               active,
  output logic               failed,
  output logic               done,
  output pair_eye_t [3:0]    eye
);

  localparam logic [7:0] LAST_TAP = 8'(TRAIN_TAPS - 1);

  typedef enum logic [3:0] {TRAIN_START, TRAIN_MOVE, TRAIN_SETTLE, TRAIN_LOCK, TRAIN_WINDOW,
                            TRAIN_CHOOSE, TRAIN_RETURN, TRAIN_IDLE} train_state_t;

  train_state_t state;
  logic         returning, move_gap, load_n, direction;
  logic [4:0]   step;
  logic [7:0]   window;
  logic [6:0]   min_eye, threshold;
  logic [6:0]   tap;
  logic [7:0]   next_tap, count;
  logic [2:0]   phase, update_step;
  logic         tick, any_failed, updating, count_end;
  logic [3:0]   limit_seen;

  tc_sync #(.WIDTH(4)) u_limit_sync (.clk(clk), .rst_n(rst_n), .d(delay_limit), .q(limit_seen));

  // Symbol times, two in every five link clocks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)             phase <= '0;
    else if (phase == 3'd4) phase <= '0;
    else                    phase <= phase + 3'd1;
  end

  assign tick = phase == 3'd1 || phase == 3'd4;

  // Input registers
  logic [3:0]  valid_seen, aligned_seen;
  logic [39:0] symbols_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_seen   <= '0;
      aligned_seen <= '0;
      symbols_seen <= '0;
    end else begin
      valid_seen   <= symbol_valid;
      aligned_seen <= aligned;
      symbols_seen <= symbols;
    end
  end

  // Window check per pair
  logic [3:0] comma_valid, is_minus, is_plus, previous_plus, window_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comma_valid   <= '0;
      is_minus      <= '0;
      is_plus       <= '0;
      previous_plus <= '0;
      window_error  <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        comma_valid[p] <= valid_seen[p];
        is_minus[p]    <= symbols_seen[10*p +: 10] == COMMA_MINUS;
        is_plus[p]     <= symbols_seen[10*p +: 10] == COMMA_PLUS;

        if (comma_valid[p]) begin
          previous_plus[p] <= is_plus[p];
          if (state == TRAIN_WINDOW && (is_plus[p] == previous_plus[p] || !(is_minus[p] || is_plus[p])))
            window_error[p] <= 1'b1;
        end
        // A pair that has not locked by the end of the lock time starts its window failed
        if (state == TRAIN_LOCK) window_error[p] <= !aligned_seen[p];
      end
    end
  end

  // Per pair results in a ring of four slots, slot p holding pair p between updates.
  // Each position and the choice rotate the ring once, so one subtractor, comparator and
  // adder serve all four pairs. The update of a position takes two clocks a pair and
  // runs while the delays move on and settle, and the tap follows when it ends. A
  // failed position moves the run start to the next position, so the span of the
  // current run is always tap - run_start.
  logic [6:0] run_start [4];
  logic [6:0] best_span [4];
  logic [6:0] left      [4];
  logic [6:0] right     [4];
  logic [6:0] chosen    [4];
  logic [3:0] found, passed;
  logic [6:0] span, head_run_start, head_best_span, head_left, head_right, head_chosen;
  logic       head_found, head_passed, head_passing, wider, rotate;

  // Each pair's update takes two clocks and its result is used in the second, so the
  // pass flag of the window is registered in the first to shorten the update path
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) head_passing <= 1'b0;
    else        head_passing <= !window_error[update_step[2:1]];
  end

  assign wider        = !found[0] || span > best_span[0];

  always_comb begin
    head_run_start = run_start[0];
    head_best_span = best_span[0];
    head_left      = left[0];
    head_right     = right[0];
    head_chosen    = chosen[0];
    head_found     = found[0];
    head_passed    = passed[0];
    if (updating) begin
      if (!head_passing) begin
        head_run_start = next_tap[6:0];
      end else if (wider) begin
        head_best_span = span;
        head_left      = run_start[0];
        head_right     = tap;
        head_found     = 1'b1;
      end
    end else begin
      head_chosen = 7'((8'(left[0]) + 8'(right[0])) >> 1);
      head_passed = found[0] && best_span[0] >= threshold;
    end
  end

  assign rotate = (updating && update_step[0]) || (state == TRAIN_CHOOSE && !updating && !count[2]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      updating    <= 1'b0;
      update_step <= '0;
    end else if (state == TRAIN_WINDOW && count_end) begin
      updating    <= 1'b1;
      update_step <= '0;
    end else if (updating) begin
      update_step <= update_step + 3'd1;
      if (update_step == 3'd7) updating <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      span   <= '0;
      found  <= '0;
      passed <= '0;
      for (int slot = 0; slot < 4; slot++) begin
        run_start[slot] <= '0;
        best_span[slot] <= '0;
        left[slot]      <= '0;
        right[slot]     <= '0;
        chosen[slot]    <= '0;
      end
    end else begin
      span <= tap - run_start[0];
      if (rotate) begin
        for (int slot = 0; slot < 3; slot++) begin
          run_start[slot] <= run_start[slot + 1];
          best_span[slot] <= best_span[slot + 1];
          left[slot]      <= left[slot + 1];
          right[slot]     <= right[slot + 1];
          chosen[slot]    <= chosen[slot + 1];
        end
        run_start[3] <= head_run_start;
        best_span[3] <= head_best_span;
        left[3]      <= head_left;
        right[3]     <= head_right;
        chosen[3]    <= head_chosen;
        found        <= {head_found, found[3:1]};
        passed       <= {head_passed, passed[3:1]};
      end
    end
  end

  // The run is right - left + step taps wide, so it passes when its span reaches
  // min_eye - step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) threshold <= '0;
    else        threshold <= 8'(min_eye) > 8'(step) ? 7'(min_eye - 7'(step)) : 7'd0;
  end

  // The compare with the chosen tap is registered, because it otherwise heads the
  // longest path into the sequence. The tap and the ring are still for at least one
  // clock before every use: a return move is followed by a gap clock, and the choice
  // ends with a clock without rotation.
  logic [3:0] arrived, reached, at_chosen;

  for (genvar p = 0; p < 4; p++) begin : g_pair
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) at_chosen[p] <= 1'b0;
      else        at_chosen[p] <= tap == chosen[p];
    end

    assign reached[p] = arrived[p] || at_chosen[p];
    assign eye[p]     = {left[p], right[p], chosen[p], passed[p]};
  end

  // Sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= TRAIN_START;
      returning  <= 1'b0;
      move_gap   <= 1'b0;
      load_n     <= 1'b0;
      direction  <= 1'b1;
      delay_move <= '0;
      search     <= '0;
      step       <= TRAIN_STEP_RESET;
      window     <= TRAIN_WINDOW_RESET;
      min_eye    <= TRAIN_MIN_EYE_RESET;
      tap        <= '0;
      next_tap   <= '0;
      count      <= '0;
      count_end  <= 1'b0;
      arrived    <= '0;
      hold       <= 1'b1;
      active     <= 1'b0;
      failed     <= 1'b0;
      done       <= 1'b0;
      any_failed <= 1'b0;
    end else begin
      delay_move <= '0;
      move_gap   <= 1'b0;
      done       <= 1'b0;
      search     <= {4{state == TRAIN_SETTLE}};
      next_tap   <= 8'(tap) + 8'(step);
      if (updating && update_step == 3'd7 && !next_tap[7]) tap <= next_tap[6:0];

      // The end of each count is registered to keep the comparators out of the state
      // logic. Every exit clears it, and a move step starts with a gap clock, so it is
      // never seen stale.
      unique case (state)
        TRAIN_MOVE:   count_end <= direction ? &limit_seen || count == LAST_TAP : count == 8'(step);
        TRAIN_SETTLE: count_end <= count == 8'(TRAIN_SETTLE_CYCLES - 2);
        TRAIN_LOCK:   count_end <= count == 8'(TRAIN_LOCK_SYMBOLS);
        TRAIN_WINDOW: count_end <= count == window;
        default:      count_end <= 1'b0;
      endcase

      // Clocks while settling, symbol times while locking and checking
      if (state == TRAIN_SETTLE || (tick && (state == TRAIN_LOCK || state == TRAIN_WINDOW)))
        count <= count + 8'd1;
      if (count_end && !move_gap) begin
        count     <= '0;
        count_end <= 1'b0;
      end

      unique case (state)
        // Settings are taken once, the core holds them still until the next link reset
        TRAIN_START: begin
          step    <= settings.step;
          window  <= settings.window;
          min_eye <= settings.min_eye;
          if (settings.enable) begin
            load_n   <= 1'b1;
            active   <= 1'b1;
            move_gap <= 1'b1;
            state    <= TRAIN_MOVE;
          end else begin
            hold  <= 1'b0;
            state <= TRAIN_IDLE;
          end
        end

        // Moves down to tap 0 with the direction set, or up by one step. Moves that
        // follow the limit flag through its synchronizer are ignored by the line.
        TRAIN_MOVE: begin
          if (!move_gap) begin
            if (count_end) begin
              state <= TRAIN_SETTLE;
            end else begin
              delay_move <= '1;
              move_gap   <= 1'b1;
              count      <= count + 8'd1;
            end
          end
        end

        TRAIN_SETTLE: if (count_end) state <= TRAIN_LOCK;

        // The full lock time every time, so a training always takes the same time
        TRAIN_LOCK: begin
          if (count_end) begin
            if (returning) begin
              hold   <= 1'b0;
              active <= 1'b0;
              done   <= 1'b1;
              state  <= TRAIN_IDLE;
            end else begin
              state <= TRAIN_WINDOW;
            end
          end
        end

        TRAIN_WINDOW: begin
          if (count_end) begin
            direction <= 1'b0;
            move_gap  <= 1'b1;
            if (next_tap > LAST_TAP) state <= TRAIN_CHOOSE;
            else                     state <= TRAIN_MOVE;
          end
        end

        // One clock a pair once the last update is done. A failed training holds pause
        // until the monitor resets the link.
        TRAIN_CHOOSE: begin
          if (!updating) begin
            count <= count + 8'd1;
            if (!count[2]) any_failed <= any_failed || !head_passed;
            if (count[2]) begin
              count <= '0;
              if (any_failed) begin
                failed <= 1'b1;
                active <= 1'b0;
                done   <= 1'b1;
                state  <= TRAIN_IDLE;
              end else begin
                direction <= 1'b1;
                arrived   <= '0;
                returning <= 1'b1;
                state     <= TRAIN_RETURN;
              end
            end
          end
        end

        TRAIN_RETURN: begin
          if (!move_gap) begin
            if (&reached) begin
              state <= TRAIN_SETTLE;
            end else begin
              delay_move <= ~reached;
              move_gap   <= 1'b1;
              arrived    <= reached;
              tap        <= tap - 7'd1;
            end
          end
        end

        TRAIN_IDLE: ;

        default: state <= TRAIN_IDLE;
      endcase
    end
  end

  assign delay_load_n    = {4{load_n}};
  assign delay_direction = {4{direction}};

`ifndef SYNTHESIS
  // Each line's tap as the trainer drives it, from the initial value of 11 taps. Only
  // the descent may push against an end.
  localparam int INITIAL_TAP = 11;

  logic       check_enable;
  logic [3:0] move_before;
  int         line_tap [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_enable <= 1'b0;
      move_before  <= '0;
    end else begin
      check_enable <= 1'b1;
      move_before  <= delay_move;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!load_n)                                         line_tap[p] <= INITIAL_TAP;
      else if (delay_move[p] && direction && line_tap[p] > 0) line_tap[p] <= line_tap[p] - 1;
      else if (delay_move[p] && !direction && line_tap[p] < TRAIN_TAPS - 1)
        line_tap[p] <= line_tap[p] + 1;
    end
  end

  always @(posedge clk) begin
    if (check_enable) begin
      assert (!(delay_move != '0 && !load_n))
        else $error("tc_link_train: delay moved while loading");
      assert ((delay_move & move_before) == '0)
        else $error("tc_link_train: move pulses on adjacent clocks");
      assert (!(active && !hold))
        else $error("tc_link_train: pause released during training");
      assert (!(updating && state == TRAIN_LOCK))
        else $error("tc_link_train: position update still running at the next lock");
      for (int p = 0; p < 4; p++) begin
        if (!(state == TRAIN_MOVE && direction) && delay_move[p])
          assert (direction ? line_tap[p] > 0 : line_tap[p] < TRAIN_TAPS - 1)
            else $error("tc_link_train: pair %0d moved past tap %0d", p, line_tap[p]);
        if (state == TRAIN_LOCK && !returning && count == '0)
          assert (line_tap[p] == int'(tap))
            else $error("tc_link_train: pair %0d at tap %0d, sweep at %0d", p, line_tap[p], tap);
        if (done && !failed)
          assert (line_tap[p] == int'(chosen[p]))
            else $error("tc_link_train: pair %0d at tap %0d, chosen %0d", p, line_tap[p], chosen[p]);
      end
    end
  end
`endif

endmodule

`default_nettype wire
