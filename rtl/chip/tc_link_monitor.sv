// Link state in the core domain: loss detection, down marker and edge clock restart
//
// While up, the link is taken down by a lost heartbeat, either code error rule, a failed
// training, the frame timeout, the host reset bit, a cleared enable, a retrain command or
// the link's watchdog, and the cause is kept for the host. Going down first raises the stop and
// asserts the link reset once the link clock has acknowledged it, or after STOP_CYCLES if
// that clock has stopped. After the frame count has settled it places the down marker.
// The edge clock restart then runs every 20 us until the heartbeat comes back, and the
// link returns to up when the marker has been read, which releases the link reset.
`default_nettype none

module tc_link_monitor (
  input  wire logic        clk,
  input  wire logic        rst_n,
  input  wire logic        core_stop,
  input  wire logic        link_enable,
  input  wire logic        link_reset,
  input  wire logic [15:0] frame_timeout,
  input  wire logic        waiting,
  input  wire logic        item_present,
  input  wire logic        down_pending,
  input  wire logic        heartbeat,      // link clock domain
  input  wire logic        error_burst,    // link clock domain
  input  wire logic        low_rate,       // link clock domain
  input  wire logic        train_failed,   // link clock domain
  input  wire logic        watchdog,       // link clock domain
  input  wire logic        retrain,
  input  wire logic        stop_acknowledge,

  output logic             link_stop,
  output logic             link_run,
  output logic             down_mark,
  output logic             eclk_stop,
  output logic             div_reset,
  output logic             up,
  output logic      [31:0] downs,
  output logic      [3:0]  down_cause
);

  localparam int SETTLE_CYCLES  = 8;
  localparam int STOP_CYCLES    = 8;
  localparam int STEP_CYCLES    = 8;
  localparam int RESTART_CYCLES = 4 * STEP_CYCLES;

  typedef enum logic [2:0] {LINK_HOLD, LINK_RESTART, LINK_WAIT_CLOCK, LINK_READY, LINK_UP,
                            LINK_STOP, LINK_SETTLE} link_state_t;

  link_state_t state;
  logic [10:0] timer;
  logic [9:0]  heartbeat_age;
  logic [1:0]  heartbeat_edges;
  logic [15:0] timeout_count;
  logic        heartbeat_sync, heartbeat_last, heartbeat_edge, heartbeat_lost;
  logic        error_burst_sync, low_rate_sync, train_failed_sync, watchdog_sync;
  logic        stay_down, timed_out, acknowledge_cleared;
  logic [3:0]  cause;

  tc_sync #(.WIDTH(5)) u_sync (
    .clk(clk), .rst_n(rst_n), .d({heartbeat, error_burst, low_rate, train_failed, watchdog}),
    .q({heartbeat_sync, error_burst_sync, low_rate_sync, train_failed_sync, watchdog_sync}));

  assign heartbeat_edge = heartbeat_sync != heartbeat_last;
  assign heartbeat_lost = heartbeat_age >= 10'(tc_pkg::HEARTBEAT_LOSS_CYCLES);
  assign stay_down      = !link_enable || link_reset;
  assign timed_out      = frame_timeout != '0 && timeout_count >= frame_timeout;

  // Down cause, the lowest number when several meet
  always_comb begin
    if (heartbeat_lost)         cause = tc_pkg::DOWN_HEARTBEAT;
    else if (error_burst_sync)  cause = tc_pkg::DOWN_BURST;
    else if (low_rate_sync)     cause = tc_pkg::DOWN_LOW_RATE;
    else if (timed_out)         cause = tc_pkg::DOWN_TIMEOUT;
    else if (train_failed_sync) cause = tc_pkg::DOWN_TRAINING;
    else if (stay_down)         cause = tc_pkg::DOWN_HOST;
    else if (retrain)           cause = tc_pkg::DOWN_RETRAIN;
    else if (watchdog_sync)     cause = tc_pkg::DOWN_WATCHDOG;
    else                        cause = tc_pkg::DOWN_NONE;
  end

  // Heartbeat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      heartbeat_last <= 1'b0;
      heartbeat_age  <= '0;
    end else begin
      heartbeat_last <= heartbeat_sync;
      if (heartbeat_edge)      heartbeat_age <= '0;
      else if (!heartbeat_lost) heartbeat_age <= heartbeat_age + 10'd1;
    end
  end

  // Frame timeout, counted only while the corner turn waits on an empty link
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)                             timeout_count <= '0;
    else if (state != LINK_UP || item_present) timeout_count <= '0;
    else if (waiting && !timed_out)         timeout_count <= timeout_count + 16'd1;
  end

  // Link state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state               <= LINK_HOLD;
      timer               <= '0;
      heartbeat_edges     <= '0;
      link_stop           <= 1'b1;
      acknowledge_cleared <= 1'b0;
      link_run            <= 1'b0;
      down_mark           <= 1'b0;
      downs               <= '0;
      down_cause          <= tc_pkg::DOWN_NONE;
    end else begin
      down_mark <= 1'b0;
      timer     <= timer + 11'd1;

      unique case (state)
        LINK_HOLD: begin
          timer <= '0;
          if (!stay_down) state <= LINK_RESTART;
        end

        LINK_RESTART: begin
          heartbeat_edges <= '0;
          if (timer == 11'(RESTART_CYCLES - 1)) state <= LINK_WAIT_CLOCK;
        end

        // The divider was held, so only edges after the restart prove a clock
        LINK_WAIT_CLOCK: begin
          if (heartbeat_edge && heartbeat_edges != 2'd3) heartbeat_edges <= heartbeat_edges + 2'd1;
          if (stay_down) begin
            state <= LINK_HOLD;
          end else if (heartbeat_edges >= 2'd2) begin
            state <= LINK_READY;
          end else if (timer == 11'(tc_pkg::RESTART_PERIOD_CYCLES - 1)) begin
            timer <= '0;
            state <= LINK_RESTART;
          end
        end

        LINK_READY: begin
          if (stay_down) begin
            state <= LINK_HOLD;
          end else if (heartbeat_lost) begin
            timer <= '0;
            state <= LINK_RESTART;
          end else if (!down_pending) begin
            link_stop <= 1'b0;
            link_run  <= 1'b1;
            state     <= LINK_UP;
          end
        end

        LINK_UP: begin
          timer               <= '0;
          acknowledge_cleared <= 1'b0;
          if (cause != tc_pkg::DOWN_NONE) begin
            link_stop  <= 1'b1;
            down_cause <= cause;
            state      <= LINK_STOP;
          end
        end

        // An acknowledge still high from the last stop does not count
        LINK_STOP: begin
          if (!stop_acknowledge) acknowledge_cleared <= 1'b1;
          if ((stop_acknowledge && acknowledge_cleared) || timer == 11'(STOP_CYCLES - 1)) begin
            link_run <= 1'b0;
            timer    <= '0;
            state    <= LINK_SETTLE;
          end
        end

        // Wait for the last frame count to cross before placing the marker
        LINK_SETTLE: begin
          if (timer == 11'(SETTLE_CYCLES - 1)) begin
            down_mark <= 1'b1;
            downs     <= downs + 32'd1;
            timer     <= '0;
            state     <= LINK_HOLD;
          end
        end

        default: state <= LINK_HOLD;
      endcase

      if (core_stop) link_stop <= 1'b1;
    end
  end

  // Restart sequence: divider reset, edge clock stop, divider release, clock release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      div_reset <= 1'b1;
      eclk_stop <= 1'b0;
    end else if (state == LINK_RESTART) begin
      div_reset <= timer < 11'(2 * STEP_CYCLES);
      eclk_stop <= timer >= 11'(STEP_CYCLES) && timer < 11'(3 * STEP_CYCLES);
    end else begin
      div_reset <= 1'b0;
      eclk_stop <= 1'b0;
    end
  end

  assign up = state == LINK_UP;

endmodule

`default_nettype wire
