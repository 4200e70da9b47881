// Testbench link sender: frames from a stimulus file onto four serial pairs
`default_nettype none
`timescale 1ps/1fs

module tb_link_sender
  import tb_code_pkg::*;
#(
  parameter int LINK = 0
) (
  output logic       clk_out,
  output logic [3:0] data_out,
  input  wire logic  pause_in
);

  localparam int MAX_FRAMES = 8448;
  localparam int FRAME_BYTES = 268;

  // Stimulus
  longint     frame_spectrum [MAX_FRAMES];
  bit         frame_good     [MAX_FRAMES];
  int         frame_gap      [MAX_FRAMES];
  int         frame_error_slot [MAX_FRAMES];
  int         frame_error_pair [MAX_FRAMES];
  int         frame_error_bit  [MAX_FRAMES];
  bit         frame_slip     [MAX_FRAMES];
  logic [7:0] frame_bytes    [MAX_FRAMES][FRAME_BYTES];
  int         frame_count;

  // Settings, written by the testbench top before the sender is enabled
  real  ppm = 0.0;
  int   pair_skew [4] = '{0, 0, 0, 0};
  int   pause_latency = 16;
  bit   paced = 0;
  int   min_idle = 2;
  real  start_delay_ps = 0.0;
  bit   enabled = 0;

  // Controls from the director
  bit   clock_run = 1;
  bit   hold = 0;
  int   stop_after = -1;        // stop the clock after this frame index and some idles
  int   slip_request = 0;
  bit   ignore_pause = 0;

  // Shared with the other senders for the skew limit
  bit     active = 0;
  longint next_spectrum = 0;
  longint limit_spectrum = 64'h7fff_ffff_ffff_ffff;
  longint floor_spectrum = 0;
  bit     catch_up = 0;

  // Pacing
  realtime pace_origin = 0;
  longint first_spectrum = 0;

  // Sub-bit timing of each data pair against the forwarded clock, and jitter of the
  // clock's own edges
  real         pair_delay_ps [4] = '{0.0, 0.0, 0.0, 0.0};
  real         jitter_ps = 0.0;
  int unsigned jitter_state = 32'h1234_5678;
  real         clock_jitter_ps = 0.0;
  int unsigned clock_jitter_state = 32'h8765_4321;
  bit          pair_static [4] = '{0, 0, 0, 0};
  logic        static_level [4] = '{1'b0, 1'b0, 1'b0, 1'b0};

  // Long hold-off
  realtime holdoff_limit_ps = 100.0e6;
  realtime limiter_leave_ps = 20.0e6;
  longint  newest_spectrum = -1;
  realtime holdoff_since = -1.0;
  bit      held_long = 0;

  logic [9:0]  pair_symbol [4];
  logic        pair_rd [4];
  logic [63:0] pair_history [4];
  logic [63:0] pause_history;

  int          frame_slot;
  int          idle_slots;
  int          current;
  int          flush_slots;
  int          events_file;

  initial begin
    clk_out  = 1'b0;
    data_out = 4'b0;
    for (int p = 0; p < 4; p++) begin
      pair_rd[p]      = 1'b0;
      pair_history[p] = '0;
    end
    pause_history = '1;
    frame_slot  = -1;
    idle_slots  = 0;
    flush_slots = 0;
  end

  task automatic load(input string path);
    int fd, code, gap, eslot, epair, ebit, slip, good;
    longint spectrum;
    string hex;
    string byte_text;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("ERROR sender %0d: cannot open %s", LINK, path);
      $finish;
    end
    frame_count = 0;
    while (!$feof(fd)) begin
      code = $fscanf(fd, "%d %d %d %d %d %d %d %s\n", spectrum, good, gap, eslot, epair,
                     ebit, slip, hex);
      if (code != 8) break;
      frame_spectrum[frame_count]   = spectrum;
      frame_good[frame_count]       = good != 0;
      frame_gap[frame_count]        = gap;
      frame_error_slot[frame_count] = eslot;
      frame_error_pair[frame_count] = epair;
      frame_error_bit[frame_count]  = ebit;
      frame_slip[frame_count]       = slip != 0;
      for (int i = 0; i < FRAME_BYTES; i++) begin
        byte_text = hex.substr(2 * i, 2 * i + 1);
        frame_bytes[frame_count][i] = byte_text.atohex();
      end
      frame_count++;
    end
    $fclose(fd);
    if (frame_count > 0) begin
      first_spectrum = frame_spectrum[0];
      next_spectrum  = frame_spectrum[0];
    end
  endtask

  function automatic string payload_hex(input int index);
    string text = "";
    for (int i = 8; i < 264; i++) text = {text, $sformatf("%02x", frame_bytes[index][i])};
    return text;
  endfunction

  // Slot content of the frame being sent, pair k in bits [8k+7:8k]
  function automatic logic [31:0] frame_slot_word(input int index, input int slot);
    logic [31:0] word;
    for (int p = 0; p < 4; p++) begin
      if (slot == 0)       word[8*p +: 8] = 8'hFB;
      else if (slot == 68) word[8*p +: 8] = 8'hFD;
      else                 word[8*p +: 8] = frame_bytes[index][4 * (slot - 1) + p];
    end
    return word;
  endfunction

  function automatic int index_of(input longint spectrum);
    for (int i = 0; i < frame_count; i++)
      if (frame_spectrum[i] == spectrum) return i;
    return -1;
  endfunction

  // Paced senders start spectrum s at its own 2.56 us mark, also across a clock stop
  function automatic bit schedule_due(input longint spectrum);
    return $realtime >= pace_origin + real'(spectrum - first_spectrum) * 2.56e6 / (1.0 + ppm * 1.0e-6);
  endfunction

  function automatic bit may_start();
    if (!enabled || hold || current >= frame_count) return 1'b0;
    if (stop_after >= 0 && current > stop_after) return 1'b0;
    if (pause_history[pause_latency - 1] && !ignore_pause) return 1'b0;
    if (flush_slots > 0) return 1'b0;
    if (idle_slots < min_idle + frame_gap[current]) return 1'b0;
    if (frame_spectrum[current] > limit_spectrum) return 1'b0;
    if (paced && !schedule_due(frame_spectrum[current])) return 1'b0;
    return 1'b1;
  endfunction

  // The current spectrum is the one the sender would be starting now had it not been held
  // off. A paced sender reads it from its own time base. A backlogged sender has none and
  // takes the newest spectrum that another sender in the skew limiter has reached.
  function automatic longint current_spectrum();
    if (paced)
      return first_spectrum + longint'($floor(($realtime - pace_origin) * (1.0 + ppm * 1.0e-6) /
                                              2.56e6));
    return newest_spectrum >= 0 ? newest_spectrum : frame_spectrum[current];
  endfunction

  // A sender held off by pause for more than 100 us drops what it could not start and
  // resumes at the current spectrum. It leaves the skew limiter after 20 us, because the
  // limiter stops a sender 12 spectra ahead of it at once, and that sender's link would go
  // down on its frame timeout (40 us) long before the 100 us had passed.
  task automatic hold_off_step();
    longint resume, first_dropped;
    int     dropped;
    bit     held;

    held = enabled && !hold && frame_slot < 0 && current < frame_count &&
           pause_history[pause_latency - 1] && !ignore_pause;
    if (held) begin
      if (holdoff_since < 0.0) holdoff_since = $realtime;
      if ($realtime - holdoff_since > limiter_leave_ps) active = 1'b0;
      if (!held_long && $realtime - holdoff_since > holdoff_limit_ps) begin
        held_long = 1'b1;
        if (events_file != 0) $fdisplay(events_file, "%0d holdoff_long %0d %0d", $time, LINK,
                                        frame_spectrum[current]);
      end
      return;
    end
    holdoff_since = -1.0;
    if (!held_long || pause_history[pause_latency - 1]) return;

    held_long = 1'b0;
    resume = current_spectrum();
    first_dropped = frame_spectrum[current];
    dropped = 0;
    while (current < frame_count && frame_spectrum[current] < resume) begin
      frame_good[current] = 1'b0;
      current++;
      dropped++;
    end
    if (current < frame_count) next_spectrum = frame_spectrum[current];
    if (events_file != 0)
      $fdisplay(events_file, "%0d holdoff_resume %0d %0d %0d %0d", $time, LINK, dropped,
                first_dropped, resume);
  endtask

  // Timing settings from the director; a negative static level releases the pair
  task automatic set_timing(input string field, input int pair, input real value);
    if (field == "pair_delay") pair_delay_ps[pair] = value;
    if (field == "jitter") jitter_ps = value;
    if (field == "pace_shift") pace_origin += value;
    if (field == "clock_jitter") clock_jitter_ps = value;
    if (field == "jitter_seed") begin
      jitter_state       = int'(value) * 32'h9E37_79B9 + LINK + 1;
      clock_jitter_state = int'(value) * 32'h85EB_CA6B + LINK + 1;
    end
    if (field == "pair_static") begin
      pair_static[pair]  = value >= 0.0;
      static_level[pair] = value > 0.0;
    end
  endtask

  // Sum of four uniform draws, within the peak either side
  function automatic real jitter_draw(inout int unsigned state, input real peak);
    real sum = 0.0;
    for (int i = 0; i < 4; i++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      sum += real'(state) / 4294967296.0 - 0.5;
    end
    return sum * 0.5 * peak;
  endfunction

  function automatic real jitter_sample();
    return jitter_draw(jitter_state, jitter_ps);
  endfunction

  // Build the next slot on every pair
  task automatic next_slot();
    logic [31:0] word;
    logic        is_k;
    coded_t      coded;

    pause_history = {pause_history[62:0], pause_in};
    if (flush_slots > 0) flush_slots--;
    hold_off_step();

    // after an outage, frames the other links have left behind are never sent
    if (frame_slot < 0 && catch_up)
      while (current < frame_count && frame_spectrum[current] < floor_spectrum) begin
        frame_good[current] = 1'b0;
        current++;
        if (current < frame_count) next_spectrum = frame_spectrum[current];
      end

    if (frame_slot < 0 && may_start()) begin
      catch_up   = 1'b0;
      frame_slot = 0;
      active     = 1'b1;
      next_spectrum = frame_spectrum[current];
      if (events_file != 0)
        $fdisplay(events_file, "%0d start %0d %0d", $time, LINK, frame_spectrum[current]);
    end

    if (frame_slot >= 0) begin
      word = frame_slot_word(current, frame_slot);
      is_k = frame_slot == 0 || frame_slot == 68;
    end else begin
      word = {4{8'hBC}};
      is_k = 1'b1;
    end

    for (int p = 0; p < 4; p++) begin
      coded = encode(word[8*p +: 8], is_k, pair_rd[p]);
      pair_symbol[p] = coded.symbol;
      pair_rd[p]     = coded.rd_positive;
    end

    if (frame_slot >= 0) begin
      if (frame_slot == 30 && frame_slip[current]) slip_request = 1;
      if (frame_slot == frame_error_slot[current])
        pair_symbol[frame_error_pair[current]][9 - frame_error_bit[current]] ^= 1'b1;
      if (frame_slot == 68) begin
        if (events_file != 0)
          $fdisplay(events_file, "%0d sent %0d %0d %0d", $time, LINK, frame_spectrum[current],
                    frame_good[current]);
        frame_slot = -1;
        idle_slots = 0;
        current++;
        if (current < frame_count) next_spectrum = frame_spectrum[current];
      end else begin
        frame_slot++;
      end
    end else begin
      idle_slots++;
    end
  endtask

  // A pair with a sub-bit delay or jitter changes from its own queue, so its delay may be
  // longer than a bit. Pairs without either change with the serializer as before.
  localparam int QUEUE_DEPTH = 16;
  realtime queue_at   [4][QUEUE_DEPTH];
  logic    queue_bit  [4][QUEUE_DEPTH];
  int      queue_head [4] = '{0, 0, 0, 0};
  int      queue_tail [4] = '{0, 0, 0, 0};
  bit      pair_direct [4];
  logic    queued_level [4] = '{1'b0, 1'b0, 1'b0, 1'b0};

  task automatic push_edge(input int pair, input realtime at, input logic value);
    queue_at[pair][queue_tail[pair]]  = at;
    queue_bit[pair][queue_tail[pair]] = value;
    queue_tail[pair] = (queue_tail[pair] + 1) % QUEUE_DEPTH;
  endtask

  // Waits until the given time, making every queued change on the way in time order. The
  // serializer does this itself, which ran a jittered case 17 % faster than a process per pair.
  task automatic advance_to(input realtime target);
    int      first;
    realtime at;
    forever begin
      first = -1;
      for (int p = 0; p < 4; p++)
        if (queue_head[p] != queue_tail[p] && (first < 0 || queue_at[p][queue_head[p]] < at)) begin
          first = p;
          at    = queue_at[p][queue_head[p]];
        end
      if (first < 0 || at > target) break;
      if (at > $realtime) #(at - $realtime);
      data_out[first]   = queue_bit[first][queue_head[first]];
      queue_head[first] = (queue_head[first] + 1) % QUEUE_DEPTH;
    end
    #(target - $realtime);
  endtask

  // Serializer: data changes on the bit boundary and a clock edge follows half a bit later
  initial begin
    real    bit_ps;
    real    edge_time;
    int     bit_index;
    int     idles_before_stop;
    logic [3:0] next_bits;

    wait (enabled);
    current   = 0;
    bit_ps    = 1.0e6 / 480.0 / (1.0 + ppm * 1.0e-6);

    // A clock edge may not pass the data changes half a bit either side of it
    if (jitter_ps + clock_jitter_ps >= bit_ps / 4.0) begin
      $display("ERROR sender %0d: jitter %0.1f ps and clock jitter %0.1f ps reach a quarter bit",
               LINK, jitter_ps, clock_jitter_ps);
      $finish;
    end
    if (start_delay_ps > 0.0) #(start_delay_ps);
    edge_time = $realtime;
    pace_origin = $realtime;
    bit_index = 10;
    idles_before_stop = 0;

    forever begin
      if (!clock_run) begin
        // a frame cut by the stop can never arrive whole
        if (frame_slot >= 0) frame_good[current] = 1'b0;
        holdoff_since = -1.0;
        wait (clock_run);
        edge_time = $realtime;
        // the pause samples taken before the stop are stale
        flush_slots = pause_latency + 4;
        pause_history = '1;
        catch_up = 1'b1;
      end

      if (bit_index == 10) begin
        next_slot();
        bit_index = 0;
        if (stop_after >= 0 && current > stop_after && frame_slot < 0) begin
          idles_before_stop++;
          if (idles_before_stop == 16) begin
            clock_run = 0;
            stop_after = -1;
            idles_before_stop = 0;
          end
        end
      end

      for (int p = 0; p < 4; p++) begin
        pair_history[p] = {pair_history[p][62:0], pair_symbol[p][9 - bit_index]};
        next_bits[p] = pair_static[p] ? static_level[p] : pair_history[p][pair_skew[p]];
      end
      bit_index++;

      // a slip repeats one bit on every pair, so the receiver loses symbol alignment
      if (slip_request > 0) begin
        slip_request--;
        bit_index--;
      end

      edge_time += bit_ps;
      for (int p = 0; p < 4; p++) begin
        pair_direct[p] = pair_delay_ps[p] == 0.0 && jitter_ps == 0.0 &&
                         queue_head[p] == queue_tail[p];
        if (!pair_direct[p] && next_bits[p] != queued_level[p]) begin
          push_edge(p, edge_time - bit_ps / 2.0 + pair_delay_ps[p] + jitter_sample(), next_bits[p]);
          queued_level[p] = next_bits[p];
        end
      end
      advance_to(edge_time - bit_ps / 2.0);
      for (int p = 0; p < 4; p++)
        if (pair_direct[p]) begin
          data_out[p] = next_bits[p];
          queued_level[p] = next_bits[p];
        end
      advance_to(clock_jitter_ps == 0.0 ? edge_time
                                        : edge_time + jitter_draw(clock_jitter_state, clock_jitter_ps));
      clk_out = ~clk_out;
    end
  end

endmodule

`default_nettype wire
