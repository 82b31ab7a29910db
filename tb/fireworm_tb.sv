// Fireworm-DPP chip testbench

package fireworm_check_pkg;

  import fireworm_pkg::*;
  import fireworm_model_pkg::*;

  typedef enum int {MODE_FULL, MODE_PREFIX, MODE_EITHER, MODE_NONE} frame_mode_t;
  typedef enum int {TRACK_ALIVE, TRACK_TRUNCATED, TRACK_DEAD} track_state_t;
  typedef enum int {SCENE_WORKLOAD, SCENE_DEPTH, SCENE_RANDOM, SCENE_SATURATED, SCENE_FOREIGN} scene_t;
  typedef enum int {LOAD_NONE, LOAD_SETTINGS, LOAD_DROP} load_action_t;

  typedef struct {
    longint due;
    int pixel;
    logic [19:0] value;
  } expected_beat_t;

  // One settings candidate of a frame
  class candidate_check;
    ring_word_t settings;
    depth_model model;
    track_state_t state;
    expected_beat_t queue [$];
    int matched;
    string note;

    function new(ring_word_t frame_settings);
      settings = frame_settings;
      model = new(frame_settings);
      state = TRACK_ALIVE;
      matched = 0;
      note = "";
    endfunction
  endclass

  // One frame as sent on the link
  class frame_check;
    int id;
    frame_mode_t mode;
    real cutoff_ns;
    longint last_edge_allowed;
    real dropped_from_ns;
    string drop_cause;
    int beats_after_drop;
    bit input_open;
    bit reported;
    bit from_file;
    int beats_seen;
    longint first_edge;
    longint last_edge;
    real first_ns;
    real last_ns;
    int latency_min;
    int latency_max;
    candidate_check candidate [$];

    function new(int frame_id, frame_mode_t frame_mode);
      id = frame_id;
      mode = frame_mode;
      cutoff_ns = 1.0e18;
      last_edge_allowed = 64'h7FFF_FFFF_FFFF_FFFF;
      dropped_from_ns = 1.0e18;
      drop_cause = "";
      beats_after_drop = 0;
      input_open = 1;
      reported = 0;
      from_file = 0;
      beats_seen = 0;
      first_edge = -1;
      last_edge = -1;
      first_ns = 0.0;
      last_ns = 0.0;
      latency_min = 1000000;
      latency_max = -1;
    endfunction
  endclass

  // A drop of the frames in flight whose event time lies in a window
  // The frames are marked here, in a method, because Verilator copies a
  // module's function into every task that calls it, which added a minute
  // to the build.
  class drop_check;
    frame_check frame [$];
    string cause;
    real latest_ns;
    int edges_after;
    bit after_copy;
    longint declared_edges;
    bit declared_stopped;

    function new(string drop_cause, real earliest_ns, real drop_latest_ns, int drop_edges_after,
                 bit drop_after_copy, longint edges_now, bit stopped_now, frame_check open_frames [$]);
      cause = drop_cause;
      latest_ns = drop_latest_ns;
      edges_after = drop_edges_after;
      after_copy = drop_after_copy;
      declared_edges = edges_now;
      declared_stopped = stopped_now;
      foreach (open_frames[i]) begin
        if (open_frames[i].mode == MODE_FULL || open_frames[i].mode == MODE_EITHER)
          open_frames[i].mode = MODE_PREFIX;
        if (earliest_ns < open_frames[i].dropped_from_ns)
          open_frames[i].dropped_from_ns = earliest_ns;
        frame.push_back(open_frames[i]);
      end
    endfunction
  endclass

endpackage

module fireworm_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import fireworm_pkg::*;
  import fireworm_model_pkg::*;
  import fireworm_check_pkg::*;

  localparam real LINK_PERIOD = 10.0;
  localparam real RING_PERIOD = 100.0;
  localparam int RING_GAP_EDGES = 8;
  localparam real LOAD_SETTLE_NS = 1200.0;

  // Pins
  logic core_clk = 1'b0;
  logic rst_n = 1'b1;
  logic link_clk = 1'b0;
  logic link_valid = 1'b0;
  logic link_frame = 1'b0;
  logic [15:0] link_data = '0;
  logic ring_clk = 1'b0;
  logic ring_cs_n = 1'b1;
  logic ring_din = 1'b0;
  logic test_mode = 1'b0;
  wire out_clk;
  wire out_valid;
  wire out_frame;
  wire [19:0] out_data;
  wire ring_dout;

  fireworm_chip dut (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .link_clk  (link_clk),
    .link_valid(link_valid),
    .link_frame(link_frame),
    .link_data (link_data),
    .out_clk   (out_clk),
    .out_valid (out_valid),
    .out_frame (out_frame),
    .out_data  (out_data),
    .ring_clk  (ring_clk),
    .ring_cs_n (ring_cs_n),
    .ring_din  (ring_din),
    .ring_dout (ring_dout),
    .test_mode (test_mode)
  );

  // Run options
  string test_name = "workload";
  int seed = 1;
  real core_period = 8.51;
  real watchdog_ns = 8.0e6;

  // Random numbers from an own generator, so that a run depends on its seed alone
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // Errors
  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR at %0.1f ns: %s", $realtime, message);
    if (error_count == 40)
      $display("ERROR at %0.1f ns: further errors are counted only", $realtime);
  endfunction

  function automatic void step(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  // Clocks
  bit core_running = 1'b1;
  bit link_running = 1'b1;
  bit link_held_high = 1'b0;
  real core_phase;
  real link_phase;
  real ring_phase;

  task automatic run_core_clock();
    #(core_phase * 1ns);
    forever begin
      wait (core_running);
      core_clk = 1'b1;
      #(core_period / 2.0 * 1ns);
      core_clk = 1'b0;
      #(core_period / 2.0 * 1ns);
    end
  endtask

  task automatic run_link_clock();
    #(link_phase * 1ns);
    forever begin
      wait (link_running);
      link_clk = 1'b1;
      #(LINK_PERIOD / 2.0 * 1ns);
      wait (!link_held_high);
      link_clk = 1'b0;
      #(LINK_PERIOD / 2.0 * 1ns);
    end
  endtask

  task automatic run_ring_clock();
    #(ring_phase * 1ns);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0 * 1ns);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0 * 1ns);
    end
  endtask

  // Edge counters
  longint link_edges = 0;
  longint out_edges = 0;
  longint ring_edges = 0;
  real last_out_edge_ns = 0.0;
  bit monitor_on = 1'b0;
  bit clock_error_reported = 1'b0;

  always @(posedge ring_clk)
    ring_edges++;

  always @(posedge out_clk) begin
    out_edges++;
    last_out_edge_ns = $realtime;
  end

  // Check out_clk against link_clk
  always @(negedge link_clk) begin
    if (monitor_on && out_edges != link_edges && !clock_error_reported) begin
      fail($sformatf("out_clk has %0d rising edges where link_clk has %0d", out_edges, link_edges));
      clock_error_reported = 1'b1;
    end
  end

  // Settings in staging, as far as the pins tell
  ring_word_t staging_old = RING_RESET;
  ring_word_t staging_new = RING_RESET;
  real staging_window_end = -1.0;

  // Frames and expected depth beats
  frame_check live [$];
  frame_check current;
  frame_check last_opened;
  int frame_count = 0;
  int frames_checked = 0;
  longint depth_beats_checked = 0;
  logic [19:0] missed_value [64];
  longint missed_edge [64];
  int missed_count = 0;
  int latency_min = 1000000;
  int latency_max = -1;
  frame_mode_t drive_mode = MODE_FULL;
  drop_check pending_drops [$];
  longint dropped_beats_checked = 0;
  real last_frame_start_ns = -1.0e18;
  real close_start_ns = -1.0e18;

  // Model vectors
  logic [16:0] file_beats [8 * PIXELS];
  logic [20:0] file_depth [PIXELS];
  logic [15:0] file_settings [10];
  logic [141:0] file_ring [1];
  bit file_expectations = 1'b0;

  function automatic string mode_text(frame_mode_t mode);
    case (mode)
      MODE_FULL:   return "full";
      MODE_PREFIX: return "prefix";
      MODE_EITHER: return "all or nothing";
      default:     return "dropped";
    endcase
  endfunction

  function automatic void open_frame(longint edge_number, frame_mode_t mode);
    frame_check frame;
    candidate_check candidate;
    ring_word_t settings;

    frame = new(frame_count, mode);
    frame_count++;
    frame.from_file = file_expectations;
    // Pass the settings through a variable, because Verilator 5.046 hands a wide
    // function result to new() as zeros
    if (mode != MODE_NONE) begin
      if ($realtime <= staging_window_end && !same_settings(staging_old, staging_new)) begin
        settings = shadowed_only(staging_old);
        candidate = new(settings);
        frame.candidate.push_back(candidate);
      end
      settings = shadowed_only(staging_new);
      candidate = new(settings);
      frame.candidate.push_back(candidate);
      live.push_back(frame);
    end
    current = frame;
    last_opened = frame;
    if (mode == MODE_EITHER)
      return;
    step($sformatf("frame %0d starts at link edge %0d, %s, %0d settings candidate(s), %s",
                   frame.id, edge_number, mode_text(mode), frame.candidate.size(),
                   (mode == MODE_NONE) ? "-" : settings_text(staging_new)));
  endfunction

  function automatic void close_frame(frame_check frame, bit abandoned);
    bit started_output;

    frame.input_open = 1'b0;
    started_output = 1'b0;
    foreach (frame.candidate[c])
      if (frame.candidate[c].model.last_subframe() || frame.candidate[c].model.complete)
        started_output = 1'b1;
    if (abandoned && started_output && (frame.mode == MODE_FULL || frame.mode == MODE_EITHER)) begin
      frame.mode = MODE_PREFIX;
      step($sformatf("frame %0d abandoned in its last subframe, beats in flight may be dropped", frame.id));
    end
  endfunction

  // Take one sampled beat
  function automatic void take_beat(longint edge_number, bit frame_bit, logic [15:0] data,
                                    frame_mode_t mode);
    expected_beat_t expected;
    logic [19:0] value;
    bit produced;
    bit all_complete;

    if (frame_bit) begin
      if ($realtime - last_frame_start_ns < 40.0 * core_period)
        close_start_ns = $realtime;
      last_frame_start_ns = $realtime;
      if (current != null && current.input_open)
        close_frame(current, 1'b1);
      open_frame(edge_number, mode);
    end
    if (current == null || !current.input_open || current.mode == MODE_NONE)
      return;

    all_complete = 1'b1;
    foreach (current.candidate[c]) begin
      candidate_check candidate;
      candidate = current.candidate[c];
      if (candidate.state == TRACK_DEAD || candidate.model.complete)
        continue;
      expected.pixel = candidate.model.pixel;
      produced = candidate.model.add_beat(data, value);
      if (produced && candidate.state == TRACK_ALIVE) begin
        expected.due = edge_number + LATENCY_LINK_CYCLES;
        expected.value = current.from_file ? file_depth[expected.pixel][19:0] : value;
        candidate.queue.push_back(expected);
      end
      if (!candidate.model.complete)
        all_complete = 1'b0;
    end
    if (all_complete)
      current.input_open = 1'b0;
  endfunction

  always @(posedge link_clk) begin
    settle_drops();
    link_edges++;
    if (monitor_on && link_valid)
      take_beat(link_edges, link_frame, link_data, drive_mode);
  end

  function automatic void check_alive(frame_check frame);
    bit any_left;
    string notes;

    any_left = 1'b0;
    notes = "";
    foreach (frame.candidate[c]) begin
      if (frame.candidate[c].state != TRACK_DEAD)
        any_left = 1'b1;
      notes = {notes, $sformatf(" [candidate %0d: %s]", c, frame.candidate[c].note)};
    end
    if (!any_left && !frame.reported) begin
      frame.reported = 1'b1;
      fail($sformatf("frame %0d (%s) matches no settings candidate:%s", frame.id,
                     mode_text(frame.mode), notes));
    end
  endfunction

  function automatic void note_latency(frame_check frame, int latency);
    if (latency < frame.latency_min)
      frame.latency_min = latency;
    if (latency > frame.latency_max)
      frame.latency_max = latency;
    if (latency < latency_min)
      latency_min = latency;
    if (latency > latency_max)
      latency_max = latency;
  endfunction

  function automatic void take_output(frame_check frame, longint edge_number, bit frame_bit,
                                      logic [19:0] data);
    bit matched;

    matched = 1'b0;
    frame.beats_seen++;
    if (frame.first_edge < 0) begin
      frame.first_edge = edge_number;
      frame.first_ns = last_out_edge_ns;
    end
    frame.last_edge = edge_number;
    frame.last_ns = last_out_edge_ns;
    foreach (frame.candidate[c]) begin
      candidate_check candidate;
      candidate = frame.candidate[c];
      if (candidate.state == TRACK_ALIVE && candidate.queue.size() > 0 &&
          candidate.queue[0].due == edge_number) begin
        if (candidate.queue[0].value == data && frame_bit == (candidate.queue[0].pixel == 0)) begin
          candidate.matched++;
          matched = 1'b1;
          void'(candidate.queue.pop_front());
        end else begin
          candidate.state = TRACK_DEAD;
          candidate.note = $sformatf("pixel %0d expected %05h frame %0b, got %05h frame %0b",
                                     candidate.queue[0].pixel, candidate.queue[0].value,
                                     candidate.queue[0].pixel == 0, data, frame_bit);
        end
      end else if (candidate.state != TRACK_DEAD) begin
        candidate.state = TRACK_DEAD;
        candidate.note = $sformatf("depth beat %05h at edge %0d where none is expected",
                                   data, edge_number);
      end
    end
    if (matched) begin
      depth_beats_checked++;
      note_latency(frame, LATENCY_LINK_CYCLES);
    end
    if (last_out_edge_ns > frame.dropped_from_ns) begin
      frame.beats_after_drop++;
      if (matched)
        dropped_beats_checked++;
    end
    if ($realtime > frame.cutoff_ns)
      fail($sformatf("frame %0d: depth beat %05h at %0.1f ns, after rst_n dropped the frame at %0.1f ns",
                     frame.id, data, $realtime, frame.cutoff_ns));
    if (edge_number > frame.last_edge_allowed)
      fail($sformatf("frame %0d: depth beat %05h at link edge %0d, later than edge %0d, the last allowed after the %s",
                     frame.id, data, edge_number, frame.last_edge_allowed, frame.drop_cause));
    check_alive(frame);
  endfunction

  function automatic void miss_output(frame_check frame, longint edge_number);
    foreach (frame.candidate[c]) begin
      candidate_check candidate;
      candidate = frame.candidate[c];
      if (candidate.state != TRACK_ALIVE || candidate.queue.size() == 0 ||
          candidate.queue[0].due > edge_number)
        continue;
      missed_value[missed_count % 64] = candidate.queue[0].value;
      missed_edge[missed_count % 64] = candidate.queue[0].due - LATENCY_LINK_CYCLES;
      missed_count++;
      if (frame.mode == MODE_PREFIX || (frame.mode == MODE_EITHER && frame.beats_seen == 0)) begin
        candidate.state = TRACK_TRUNCATED;
        candidate.note = $sformatf("output ended before pixel %0d", candidate.queue[0].pixel);
        candidate.queue.delete();
      end else begin
        candidate.state = TRACK_DEAD;
        candidate.note = $sformatf("depth beat of pixel %0d (input edge %0d) missing at edge %0d",
                                   candidate.queue[0].pixel,
                                   candidate.queue[0].due - LATENCY_LINK_CYCLES, edge_number);
      end
    end
    check_alive(frame);
  endfunction

  function automatic void report_unexpected(longint edge_number, bit frame_bit, logic [19:0] data);
    string cause;

    cause = "no beat is expected";
    for (int i = 1; i <= 64 && i <= missed_count; i++) begin
      int slot;
      slot = (missed_count - i) % 64;
      if (missed_value[slot] == data && edge_number - missed_edge[slot] < 256) begin
        cause = $sformatf("matches a missed beat of input edge %0d, latency %0d link cycles",
                          missed_edge[slot], edge_number - missed_edge[slot]);
        if (live.size() > 0)
          note_latency(live[0], int'(edge_number - missed_edge[slot]));
        break;
      end
    end
    foreach (live[i])
      foreach (live[i].candidate[c])
        if (live[i].candidate[c].state == TRACK_ALIVE && live[i].candidate[c].queue.size() > 0 &&
            live[i].candidate[c].queue[0].value == data) begin
          cause = $sformatf("matches pixel %0d of frame %0d, latency %0d link cycles",
                            live[i].candidate[c].queue[0].pixel, live[i].id,
                            edge_number - (live[i].candidate[c].queue[0].due - LATENCY_LINK_CYCLES));
          note_latency(live[i], int'(edge_number - (live[i].candidate[c].queue[0].due -
                                                    LATENCY_LINK_CYCLES)));
        end
    fail($sformatf("unexpected depth beat %05h frame %0b at out_clk edge %0d: %s",
                   data, frame_bit, edge_number, cause));
  endfunction

  function automatic void retire_frames();
    frame_check keep [$];

    foreach (live[i]) begin
      bit pending;
      frame_check frame;
      frame = live[i];
      pending = frame.input_open;
      foreach (frame.candidate[c])
        if (frame.candidate[c].state == TRACK_ALIVE && frame.candidate[c].queue.size() > 0)
          pending = 1'b1;
      if (pending) begin
        keep.push_back(frame);
      end else begin
        string outcome;
        outcome = "";
        foreach (frame.candidate[c]) begin
          string verdict;
          case (frame.candidate[c].state)
            TRACK_ALIVE:     verdict = "matched";
            TRACK_TRUNCATED: verdict = "matched a prefix of";
            default:         verdict = "failed after";
          endcase
          outcome = {outcome, $sformatf(" candidate %0d %s %0d beats;", c, verdict,
                                        frame.candidate[c].matched)};
        end
        if (frame.dropped_from_ns < 1.0e18)
          step($sformatf("frame %0d done, %0d depth beats seen, %0d after its drop:%s", frame.id,
                         frame.beats_seen, frame.beats_after_drop, outcome));
        else if (frame.mode != MODE_EITHER || frame.beats_seen > 0)
          step($sformatf("frame %0d done, %0d depth beats seen:%s", frame.id, frame.beats_seen,
                         outcome));
        frames_checked++;
      end
    end
    live = keep;
  endfunction

  // Observe the output pins in the middle of each out_clk cycle
  int zero_errors = 0;

  // Check again before the next edge: outputs may change only up to 4 ns after it.
  // A change to all zeros is allowed where rst_n falls, because it alone acts at once.
  bit output_timing_reported = 1'b0;
  real rst_n_fall_ns = -1.0;

  always @(negedge rst_n)
    rst_n_fall_ns = $realtime;

  always @(negedge out_clk) begin
    logic [21:0] settled;
    real sampled_ns;
    if (monitor_on) begin
      observe(out_edges);
      settled = {out_valid, out_frame, out_data};
      sampled_ns = $realtime;
      #4ns;
      if ({out_valid, out_frame, out_data} !== settled &&
          !({out_valid, out_frame, out_data} === '0 && rst_n_fall_ns >= sampled_ns) &&
          !output_timing_reported) begin
        fail("depth output changed later than 4 ns after the rising edge of out_clk");
        output_timing_reported = 1'b1;
      end
    end
  end

  // Pin changes in step with out_clk
  // While a run sets steps_watch, every reset but rst_n is held to this too.
  // The depth outputs change only within 4 ns of a rising out_clk edge and
  // read 0 whenever out_valid is 0, also just after a change.
  bit steps_watch = 1'b0;
  int step_errors = 0;

  always @(out_valid or out_frame or out_data) begin
    if (steps_watch && monitor_on && rst_n && !test_mode) begin
      if ($realtime - last_out_edge_ns > 4.0) begin
        step_errors++;
        if (step_errors <= 5)
          fail($sformatf("depth outputs changed %0.3f ns after the rising edge of out_clk, to out_valid %b out_frame %b out_data %05h",
                         $realtime - last_out_edge_ns, out_valid, out_frame, out_data));
      end
      #1ps;
      if (out_valid !== 1'b1 && (out_valid !== 1'b0 || out_frame !== 1'b0 || out_data !== 20'h0)) begin
        step_errors++;
        if (step_errors <= 5)
          fail($sformatf("out_valid %b with out_frame %b out_data %05h just after a change", out_valid,
                         out_frame, out_data));
      end
    end
  end

  function automatic void observe(longint edge_number);
    frame_check hit;
    bit valid;
    bit frame_bit;
    logic [19:0] data;

    valid = out_valid;
    frame_bit = out_frame;
    data = out_data;
    if (!valid && (frame_bit !== 1'b0 || data !== 20'h0)) begin
      zero_errors++;
      if (zero_errors <= 5)
        fail($sformatf("out_frame %0b out_data %05h while out_valid is 0", frame_bit, data));
    end

    hit = null;
    foreach (live[i]) begin
      foreach (live[i].candidate[c]) begin
        if (live[i].candidate[c].state == TRACK_ALIVE && live[i].candidate[c].queue.size() > 0) begin
          if (live[i].candidate[c].queue[0].due < edge_number)
            miss_output(live[i], edge_number);
          else if (live[i].candidate[c].queue[0].due == edge_number)
            hit = live[i];
        end
      end
    end

    if (valid) begin
      if (hit == null)
        report_unexpected(edge_number, frame_bit, data);
      else
        take_output(hit, edge_number, frame_bit, data);
    end else if (hit != null) begin
      miss_output(hit, edge_number);
    end
    retire_frames();
  endfunction

  // Cut frames in flight short at once, as rst_n does
  function automatic void reset_open_frames();
    foreach (live[i]) begin
      if (live[i].mode == MODE_FULL || live[i].mode == MODE_EITHER)
        live[i].mode = MODE_PREFIX;
      if ($realtime < live[i].cutoff_ns)
        live[i].cutoff_ns = $realtime;
      if ($realtime < live[i].dropped_from_ns)
        live[i].dropped_from_ns = $realtime;
    end
  endfunction

  function automatic bit link_stopped();
    return !link_running || link_held_high;
  endfunction

  // Mark frames in flight as dropped by an event between earliest_ns and latest_ns
  // Their beats may still leave at the first edges_after rising link_clk edges
  // after the event, or at the first two after the restart when link_clk is
  // stopped from now until latest_ns. The bench knows the event only to lie in
  // the window, so it takes the link edges counted up to latest_ns.
  function automatic void drop_open_frames(string cause, real earliest_ns, real latest_ns,
                                           int edges_after, bit after_copy);
    drop_check drop;
    bit stopped;
    stopped = link_stopped();
    drop = new(cause, earliest_ns, latest_ns, edges_after, after_copy, link_edges, stopped, live);
    pending_drops.push_back(drop);
  endfunction

  // Fix the last link edge of each drop whose window has ended
  // Called at a rising link_clk edge before it is counted. A burst of frame
  // starts closer than 40 core cycles holds the copy into staging until it
  // ends, so the round trip of a copy counts from the burst's last start.
  function automatic void settle_drops();
    drop_check keep [$];
    foreach (pending_drops[i]) begin
      drop_check drop;
      bit stopped;
      longint last_edge;
      string cause;
      string frames;
      drop = pending_drops[i];
      frames = "";
      if (drop.after_copy && close_start_ns + 6.0 * RING_PERIOD > drop.latest_ns)
        drop.latest_ns = close_start_ns + 6.0 * RING_PERIOD;
      if ($realtime <= drop.latest_ns) begin
        keep.push_back(drop);
        continue;
      end
      stopped = drop.declared_stopped && link_edges == drop.declared_edges;
      last_edge = link_edges + (stopped ? 2 : drop.edges_after);
      cause = drop.cause;
      if (stopped)
        cause = {cause, " in a stopped link"};
      foreach (drop.frame[f])
        if (last_edge < drop.frame[f].last_edge_allowed) begin
          drop.frame[f].last_edge_allowed = last_edge;
          drop.frame[f].drop_cause = cause;
          frames = {frames, $sformatf(" %0d", drop.frame[f].id)};
        end
      if (frames != "")
        step($sformatf("%s by %0.1f ns: depth beats of frame%s allowed up to link edge %0d", cause,
                       drop.latest_ns, frames, last_edge));
    end
    pending_drops = keep;
  endfunction

  // Link driver: inputs change 2 ns after the rising edge
  int sent_subframe = -1;
  int sent_pixel = -1;
  bit stop_sending = 1'b0;

  real claimed_edge_ns = -1.0;

  task automatic link_cycle(bit valid, bit frame_bit, logic [15:0] data,
                            frame_mode_t mode = MODE_FULL);
    logic [31:0] noise;
    @(posedge link_clk);
    claimed_edge_ns = $realtime;
    #2ns;
    noise = random_word();
    link_valid = valid;
    link_frame = valid ? frame_bit : noise[16];
    link_data = valid ? data : noise[15:0];
    drive_mode = mode;
  endtask

  // Drive an idle cycle wherever no task has claimed the link
  always @(posedge link_clk) begin
    real edge_ns;
    logic [31:0] noise;
    edge_ns = $realtime;
    #2ns;
    if (claimed_edge_ns != edge_ns) begin
      noise = random_word();
      link_valid = 1'b0;
      link_frame = noise[16];
      link_data = noise[15:0];
    end
  end

  task automatic link_idle(int cycles);
    repeat (cycles)
      link_cycle(1'b0, 1'b0, '0);
  endtask

  // Scenes
  int frame_key = 0;

  function automatic logic [15:0] scene_beat(scene_t scene, int subframe, int pixel, bit chip,
                                             bit foreign_chip);
    int row;
    int column;
    int region;
    int phase;
    int amplitude;
    int ambient;
    int distance;
    int own [4];
    int foreign [4];
    int count [4];
    logic [15:0] beat;
    logic [31:0] noise;

    row = pixel / COLUMNS;
    column = pixel % COLUMNS;
    region = region_of(pixel);
    noise = random_word();

    if (scene == SCENE_RANDOM)
      return noise[15:0];

    // Light on the orthogonal code drives the residual up at full rate
    if (scene == SCENE_SATURATED && region % 9 == 4) begin
      beat = (chip ^ subframe[0]) ? 16'hFF00 : 16'h00FF;
      return beat;
    end

    if (scene == SCENE_SATURATED) begin
      beat = 16'hFFFF;
      if (pixel % 5 == 0 && (pixel / 5 + frame_key) % 3 != 0)
        beat[4 * ((pixel / 5) % 4) +: 4] = 4'(15 - (pixel + subframe) % 3);
      return beat;
    end

    phase = (row * 5 + column * 3 + frame_key * 41) % 256;
    case (scene)
      SCENE_WORKLOAD: begin
        amplitude = 3;
        ambient = 12;
      end
      SCENE_FOREIGN: begin
        amplitude = 2 + (row + column) % 5;
        ambient = region % 5;
      end
      default: begin
        amplitude = 2 + (row + column + frame_key) % 7;
        ambient = (region + frame_key) % 6;
      end
    endcase

    for (int k = 0; k < 4; k++) begin
      distance = (phase - 64 * k + 256) % 256;
      if (distance > 128)
        distance = 256 - distance;
      own[k] = (distance >= 64) ? 0 : (amplitude * (64 - distance) + 32) / 64;
      foreign[k] = 0;
    end
    if (scene == SCENE_FOREIGN && region % 7 == 3) begin
      foreign[0] = 3;
      foreign[1] = 2;
    end

    for (int k = 0; k < 4; k++) begin
      count[k] = ambient + own[k ^ (chip ? 2 : 0)] + foreign[k ^ (foreign_chip ? 2 : 0)];
      if (scene != SCENE_FOREIGN)
        count[k] += noise[20 + k];
      if (count[k] > 15)
        count[k] = 15;
      beat[4 * k +: 4] = 4'(count[k]);
    end
    return beat;
  endfunction

  // Send one frame, or part of it up to the given beat
  task automatic send_frame(scene_t scene, ring_word_t intended, int valid_percent,
                            frame_mode_t mode, int subframe_limit = 0,
                            int stop_subframe = -1, int stop_pixel = -1,
                            logic [15:0] foreign_seed = 16'h1D0B);
    int subframes;
    logic [15:0] code;
    logic [15:0] foreign_code;
    bit stopped;

    stopped = 1'b0;
    subframes = (subframe_limit > 0) ? subframe_limit : effective_subframes(intended.subframes);
    code = lfsr_start(intended.lfsr_seed);
    foreign_code = lfsr_start(foreign_seed);
    frame_key++;
    for (int s = 0; s < subframes && !stopped; s++) begin
      for (int p = 0; p < PIXELS; p++) begin
        if (stop_sending || (s == stop_subframe && p == stop_pixel)) begin
          stopped = 1'b1;
          break;
        end
        if (valid_percent < 100) begin
          while (random_range(0, 99) >= valid_percent)
            link_cycle(1'b0, 1'b0, '0);
          if (random_range(0, 999) == 0)
            link_idle(random_range(10, 40));
        end
        link_cycle(1'b1, s == 0 && p == 0, scene_beat(scene, s, p, code[15], foreign_code[15]), mode);
        sent_subframe = s;
        sent_pixel = p;
      end
      if (subframes > 64 && s % 256 == 255)
        step($sformatf("subframe %0d of %0d sent", s + 1, subframes));
      code = lfsr_next(code);
      foreign_code = lfsr_next(foreign_code);
    end

    // Clear the position so that a later wait cannot see this frame
    sent_subframe = -1;
    sent_pixel = -1;
  endtask

  // Beats with no frame start, which the core must ignore
  task automatic send_loose_beats(int count, int valid_percent = 100);
    for (int i = 0; i < count; i++) begin
      if (valid_percent < 100)
        while (random_range(0, 99) >= valid_percent)
          link_cycle(1'b0, 1'b0, '0);
      link_cycle(1'b1, 1'b0, 16'(random_word()));
    end
  endtask

  // Wait until every frame has shown its depth beats
  task automatic drain(int link_cycles = 200);
    int waited;
    waited = 0;
    link_idle(LATENCY_LINK_CYCLES + 10);
    while (live.size() > 0 && waited < link_cycles) begin
      link_idle(1);
      waited++;
    end
    if (live.size() > 0)
      fail($sformatf("%0d frame(s) still expect depth beats after the drain", live.size()));
  endtask

  // Configuration ring access, bit 141 first
  real ring_start_ns = 0.0;
  real ring_end_ns = 0.0;
  int load_count = 0;
  bit ring_access_done = 1'b0;
  longint ring_free_edge = 0;

  // A copy that drops frames lands after the edge that ends the access and
  // before the status capture six ring_clk periods later, the longest round
  // trip of the handshake. out_valid is 0 from the fifth link_clk edge after
  // a copy that sets link_soft_reset, so its last beat leaves at the fourth.
  function automatic void announce_load(ring_word_t word, load_action_t action, real end_ns);
    string cause;
    staging_old = staging_new;
    staging_new = word;
    staging_window_end = end_ns + LOAD_SETTLE_NS;
    load_count++;
    if (action == LOAD_DROP) begin
      cause = "copy into staging";
      if (word.link_soft_reset)
        cause = "copy that sets link_soft_reset";
      drop_open_frames(cause, end_ns, end_ns + 6.0 * RING_PERIOD, word.link_soft_reset ? 4 : 5, 1'b1);
    end
  endfunction

  bit ring_timing_reported = 1'b0;

  // Held settings as the ring should have them, sent back by every read
  logic [141:0] held_settings = RING_RESET;

  // Inputs change 35 ns after the rising edge and ring_dout is read 45 ns after it,
  // just past the 40 ns that the ring may take to change it
  task automatic ring_access(logic [141:0] send, int edges, load_action_t action,
                             output logic [141:0] received);
    logic [141:0] got;
    logic settled;
    got = '0;
    while (ring_edges < ring_free_edge)
      @(posedge ring_clk);

    // Status is captured at this edge
    @(posedge ring_clk);
    ring_start_ns = $realtime;
    #35ns;
    ring_cs_n = 1'b0;
    ring_din = send[141];
    #10ns;
    got[141] = ring_dout;

    for (int i = 1; i <= edges; i++) begin
      @(posedge ring_clk);
      #35ns;
      if (i == edges)
        ring_cs_n = 1'b1;
      else if (i <= 141)
        ring_din = send[141 - i];
      else
        ring_din = 1'b0;
      if (i == 141 && action != LOAD_NONE) begin
        held_settings[141:16] = send[141:16];
        announce_load(send, action, $realtime + 165.0);
      end
      #10ns;
      if (i <= 141)
        got[141 - i] = ring_dout;
      if (i == 142 && ring_dout !== send[141])
        fail("ring_dout after 142 edges is not the first bit sent");
      settled = ring_dout;
      #50ns;
      if (ring_dout !== settled && !ring_timing_reported) begin
        fail("ring_dout changed later than 40 ns after the rising edge of ring_clk");
        ring_timing_reported = 1'b1;
      end
    end

    // The access ends at the next edge
    @(posedge ring_clk);
    ring_end_ns = $realtime;
    ring_free_edge = ring_edges + RING_GAP_EDGES;
    received = got;
  endtask

  // A read writes back the held settings
  task automatic ring_read(output ring_word_t word);
    logic [141:0] got;
    ring_access(held_settings & ~142'hFFFF, 142, LOAD_SETTINGS, got);
    word = got;
  endtask

  function automatic void check_readback(ring_word_t readback, ring_word_t word);
    if (readback[141:16] !== word[141:16])
      fail($sformatf("ring read-back %032h, written %032h", readback[141:16], word[141:16]));
    if (readback.busy !== 1'b0)
      fail("busy still 1 eight ring_clk periods after a write");
    if (readback.access_error !== 1'b0)
      fail("access_error set by a write of 142 edges");
  endfunction

  // Write, then read back and compare every writable field
  task automatic ring_write(ring_word_t word, load_action_t action = LOAD_SETTINGS);
    logic [141:0] got;
    ring_word_t readback;

    ring_access(word, 142, action, got);
    ring_read(readback);
    check_readback(readback, word);
  endtask

  function automatic ring_word_t random_settings(int subframes_low, int subframes_high);
    ring_word_t word;
    word = '0;
    word.subframes = 12'(random_range(subframes_low, subframes_high));
    word.lfsr_seed = 16'(random_word());
    word.ambient_gain = 16'(random_range(16'h3000, 16'h8000));
    word.foreign_shift = 2'(random_word());
    word.tap_weight0 = 12'(random_range(12'h500, 12'hFFF));
    word.tap_weight1 = 12'(random_range(12'h500, 12'hFFF));
    word.tap_weight2 = 12'(random_range(12'h500, 12'hFFF));
    word.tap_weight3 = 12'(random_range(12'h500, 12'hFFF));
    word.phase_offset = 12'(random_word());
    word.depth_gain = 12'(random_range(12'h400, 12'hFFF));
    return word;
  endfunction

  // New settings with every shadowed field changed
  function automatic ring_word_t changed_settings(ring_word_t previous);
    ring_word_t word;
    word = random_settings(3, 4);
    word.subframes = (previous.subframes == 3) ? 12'd4 : 12'd3;
    while (word.lfsr_seed == previous.lfsr_seed)
      word.lfsr_seed = 16'(random_word());
    while (word.ambient_gain == previous.ambient_gain)
      word.ambient_gain = 16'(random_range(16'h3000, 16'h8000));
    word.foreign_shift = previous.foreign_shift + 2'(random_range(1, 3));
    while (word.tap_weight0 == previous.tap_weight0)
      word.tap_weight0 = 12'(random_range(12'h500, 12'hFFF));
    while (word.tap_weight1 == previous.tap_weight1)
      word.tap_weight1 = 12'(random_range(12'h500, 12'hFFF));
    while (word.tap_weight2 == previous.tap_weight2)
      word.tap_weight2 = 12'(random_range(12'h500, 12'hFFF));
    while (word.tap_weight3 == previous.tap_weight3)
      word.tap_weight3 = 12'(random_range(12'h500, 12'hFFF));
    while (word.phase_offset == previous.phase_offset)
      word.phase_offset = 12'(random_word());
    while (word.depth_gain == previous.depth_gain)
      word.depth_gain = 12'(random_range(12'h400, 12'hFFF));
    return word;
  endfunction

  function automatic void expect_status(ring_word_t word, bit busy, bit access_error, bit link_lost,
                                        bit bist_done, logic [11:0] bist_fail, string where);
    if (word.busy !== busy || word.access_error !== access_error || word.link_lost !== link_lost ||
        word.bist_done !== bist_done || word.bist_fail !== bist_fail)
      fail($sformatf("%s: status busy %0b access_error %0b link_lost %0b bist_done %0b bist_fail %03h, expected %0b %0b %0b %0b %03h",
                     where, word.busy, word.access_error, word.link_lost, word.bist_done,
                     word.bist_fail, busy, access_error, link_lost, bist_done, bist_fail));
  endfunction

  task automatic check_clean_status(string where);
    ring_word_t word;
    ring_read(word);
    expect_status(word, 1'b0, 1'b0, 1'b0, word.bist_done, word.bist_fail, where);
  endtask

  // Resets
  task automatic assert_rst_n();
    rst_n = 1'b0;
    reset_open_frames();
    if (current != null)
      current.input_open = 1'b0;
    staging_old = RING_RESET;
    staging_new = RING_RESET;
    staging_window_end = -1.0;
    held_settings = RING_RESET;
    step("rst_n asserted");
  endtask

  task automatic release_rst_n();
    @(posedge core_clk);
    #2ns;
    rst_n = 1'b1;
    step("rst_n released");
  endtask

  task automatic power_on();
    #5ns;
    assert_rst_n();
    #15ns;
    monitor_on = 1'b1;
    #500ns;
    release_rst_n();
    repeat (20)
      @(posedge link_clk);
    repeat (4)
      @(posedge ring_clk);
  endtask

  // Release rst_n so that a frame-start beat is sampled in the first link cycle after it
  task automatic release_rst_n_with_frame_start();
    real edge_ns;
    forever begin
      @(posedge link_clk);
      edge_ns = $realtime;
      claimed_edge_ns = edge_ns;
      #2ns;
      link_valid = 1'b1;
      link_frame = 1'b1;
      link_data = 16'(random_word());
      drive_mode = MODE_NONE;
      @(posedge core_clk);
      if ($realtime + 2.0 < edge_ns + LINK_PERIOD - 1.0 && link_running) begin
        #2ns;
        rst_n = 1'b1;
        step("rst_n released, frame start in the first link cycle after it");
        return;
      end
    end
  endtask

  // Poll the ring until BIST is done
  task automatic wait_bist_done(real start_ns, output ring_word_t word);
    bit first;
    first = 1'b1;
    forever begin
      ring_read(word);
      if (first && word.bist_done)
        fail("bist_done already 1 at the first read after the start");
      first = 1'b0;
      if (!word.bist_done && word.bist_fail !== 12'h000)
        fail($sformatf("bist_fail %03h while bist_done is 0", word.bist_fail));
      if (word.bist_done) begin
        step($sformatf("bist_done after %0.1f us, bist_fail %03h", ($realtime - start_ns) / 1000.0,
                       word.bist_fail));
        return;
      end
      if ($realtime - start_ns > 40000.0 * core_period + 40000.0) begin
        fail("bist_done not seen within 40,000 core cycles");
        return;
      end
    end
  endtask

  // Run: workload
  task automatic test_workload();
    ring_word_t word;
    frame_check frame;

    step("read the reset values of the ring");
    ring_read(word);
    if (word !== RING_RESET)
      fail($sformatf("ring after reset %036h, expected %036h", word, RING_RESET));

    step("one frame at SUBFRAMES = 3, full link rate, high ambient");
    send_frame(SCENE_WORKLOAD, RING_RESET, 100, MODE_FULL);
    frame = last_opened;
    drain();
    check_clean_status("after the workload frame");

    if (frame.beats_seen != PIXELS)
      fail($sformatf("workload frame gave %0d depth beats", frame.beats_seen));
    $display("FIGURE depth_beats_per_link_cycle %0.4f",
             real'(frame.beats_seen) / real'(frame.last_edge - frame.first_edge + 1));
    // Leave the latency figures out when no beat was measured, so that their goals fail
    if (frame.latency_max >= 0) begin
      $display("FIGURE latency_link_cycles %0d", frame.latency_max);
      $display("FIGURE latency_spread_link_cycles %0d", frame.latency_max - frame.latency_min);
    end
    $display("FIGURE workload_start_ns %0.1f", frame.first_ns);
    $display("FIGURE workload_end_ns %0.1f", frame.last_ns + LINK_PERIOD);
  endtask

  // Run: random link_valid gaps
  task automatic test_gaps();
    ring_word_t settings;

    for (int i = 0; i < 4; i++) begin
      settings = random_settings(3, 4);
      if (i == 1)
        settings.subframes = 12'd1;
      if (i == 2)
        settings.lfsr_seed = 16'h0000;
      step($sformatf("gaps frame %0d: %s", i, settings_text(settings)));
      ring_write(settings);
      link_idle(150);
      if (i == 2) begin
        send_frame(SCENE_DEPTH, settings, random_range(40, 90), MODE_FULL, 0, 2, 3000);
        step("next frame starts in the last subframe of this one");
        continue;
      end
      send_frame((i == 3) ? SCENE_RANDOM : SCENE_DEPTH, settings, random_range(40, 90), MODE_FULL);
      send_loose_beats(random_range(1, 40), 50);
      link_idle(random_range(0, 20));
    end
    drain();
    check_clean_status("after the gaps frames");
  endtask

  // Run: SUBFRAMES at 3 and at 4,095
  task automatic test_max_subframes();
    ring_word_t wide_settings;
    ring_word_t narrow_settings;

    step("saturated frame at SUBFRAMES = 3");
    send_frame(SCENE_SATURATED, RING_RESET, 100, MODE_FULL);
    drain();

    wide_settings = RING_RESET;
    wide_settings.subframes = 12'd4095;
    wide_settings.ambient_gain = 16'h4000;
    step("SUBFRAMES = 4,095 written");
    ring_write(wide_settings);
    link_idle(150);

    narrow_settings = random_settings(3, 3);
    fork
      begin
        step("saturated frame at SUBFRAMES = 4,095, eight subframes sent, no depth beat allowed");
        send_frame(SCENE_SATURATED, wide_settings, 100, MODE_FULL, 8);
      end
      begin
        wait (sent_subframe == 2);
        ring_write(narrow_settings);
      end
    join
    step("new frame at SUBFRAMES = 3 abandons it");
    send_frame(SCENE_SATURATED, narrow_settings, 100, MODE_FULL);
    drain();
    check_clean_status("after the SUBFRAMES frames");
  endtask

  task automatic test_max_subframes_full();
    ring_word_t wide_settings;
    frame_check frame;
    depth_model model;
    int largest;
    int clamped;
    int saturated;

    wide_settings = RING_RESET;
    wide_settings.subframes = 12'd4095;
    wide_settings.ambient_gain = 16'h4100;
    wide_settings.foreign_shift = 2'd3;
    ring_write(wide_settings);
    link_idle(150);
    step("full frame at SUBFRAMES = 4,095");
    send_frame(SCENE_SATURATED, wide_settings, 100, MODE_FULL);
    frame = last_opened;
    drain();

    // Show that the frame reached the largest tap sum and the clamp of the ambient share
    model = frame.candidate[0].model;
    largest = 0;
    foreach (model.tap_sum[p, k])
      if (model.tap_sum[p][k] > largest)
        largest = model.tap_sum[p][k];
    clamped = 0;
    saturated = 0;
    foreach (model.common_sum[r])
      if (model.common_sum[r] + ((model.residual_sum[r] < 0 ? -model.residual_sum[r] :
                                  model.residual_sum[r]) << wide_settings.foreign_shift) > 64'hFF_FFFF)
        clamped++;
    foreach (model.share[r])
      if (model.share[r] == 65535)
        saturated++;
    step($sformatf("largest tap sum %0d, %0d regions at the sum clamp, %0d at the share clamp",
                   largest, clamped, saturated));
    if (largest != 15 * 4095 || clamped == 0 || saturated == 0)
      fail("the 4,095-subframe frame misses the largest tap sum or the share clamp");
    check_clean_status("after the 4,095-subframe frame");
  endtask

  // Frame starts in every link cycle until release_deadline
  real release_deadline = 0.0;

  task automatic frame_starts_until_release(int loads_before);
    while (load_count == loads_before)
      link_idle(1);
    while ($realtime < release_deadline)
      link_cycle(1'b1, 1'b1, 16'(random_word()), MODE_EITHER);
  endtask

  // Release a soft reset through the ring while frames start in every link cycle
  task automatic release_soft_reset(ring_word_t settings);
    ring_word_t word;
    logic [141:0] got;
    int loads_before;
    loads_before = load_count;
    release_deadline = 1.0e18;
    fork
      begin
        ring_access(settings, 142, LOAD_SETTINGS, got);
        release_deadline = ring_end_ns + 2.0 * LOAD_SETTLE_NS;
      end
      frame_starts_until_release(loads_before);
    join
    ring_read(word);
    check_readback(word, settings);
  endtask

  // Soft reset written in a last subframe, then released
  task automatic soft_reset_in_frame(ring_word_t settings, bit core);
    ring_word_t word;
    fork
      send_frame(SCENE_DEPTH, settings, 100, MODE_FULL);
      begin
        wait (sent_subframe == 2 && sent_pixel >= 1000);
        word = settings;
        if (core)
          word.core_soft_reset = 1'b1;
        else
          word.link_soft_reset = 1'b1;
        ring_write(word, LOAD_DROP);
      end
    join
    send_frame(SCENE_DEPTH, settings, 100, MODE_NONE);
    release_soft_reset(settings);
    send_frame(SCENE_DEPTH, settings, 100, MODE_FULL);
    drain();
  endtask

  // Pins in test_mode with scan_en at 0
  // out_clk must follow core_clk, and no depth beat may leave. out_data[7:0]
  // carry the scan outputs there, so they are not checked.
  bit test_mode_watch = 1'b0;
  int test_mode_samples = 0;
  bit test_mode_reported = 1'b0;

  always @(core_clk) begin
    #(core_period / 4.0 * 1ns);
    if (test_mode_watch) begin
      test_mode_samples++;
      if ((out_clk !== core_clk || out_valid !== 1'b0 || out_frame !== 1'b0 || out_data[19:8] !== 12'h000) &&
          !test_mode_reported) begin
        fail($sformatf("in test_mode out_clk %0b with core_clk %0b, out_valid %0b out_frame %0b out_data[19:8] %03h",
                       out_clk, core_clk, out_valid, out_frame, out_data[19:8]));
        test_mode_reported = 1'b1;
      end
    end
  end

  // Ring access on core_clk, which clocks the ring in test_mode
  // Inputs change at 30% of the period after the rising edge and ring_dout is
  // read at 60%, as ring_access does on ring_clk.
  task automatic test_mode_ring_access(logic [141:0] send, output logic [141:0] received);
    logic [141:0] got;
    got = '0;

    // Status is captured at this edge
    @(posedge core_clk);
    #(core_period * 0.3 * 1ns);
    ring_cs_n = 1'b0;
    ring_din = send[141];
    #(core_period * 0.3 * 1ns);
    got[141] = ring_dout;

    for (int i = 1; i <= 142; i++) begin
      @(posedge core_clk);
      #(core_period * 0.3 * 1ns);
      if (i == 142)
        ring_cs_n = 1'b1;
      else
        ring_din = send[141 - i];
      #(core_period * 0.3 * 1ns);
      if (i <= 141)
        got[141 - i] = ring_dout;
    end
    ring_din = 1'b0;
    @(posedge core_clk);
    received = got;
  endtask

  // Resets and the ring in test_mode, then back to func
  task automatic test_mode_round();
    ring_word_t settings;
    ring_word_t word;
    logic [141:0] got;

    step("test_mode set under rst_n, link_clk stopped");
    monitor_on = 1'b0;
    assert_rst_n();
    link_running = 1'b0;
    #(LINK_PERIOD * 1ns);
    link_valid = 1'b0;
    link_frame = 1'b0;
    test_mode = 1'b1;
    test_mode_watch = 1'b1;
    repeat (4)
      @(posedge core_clk);

    // Begin a read at the first core_clk edge after the release. The ring is
    // armed at that edge only if rst_n reaches it without a synchronizer.
    @(posedge core_clk);
    #2ns;
    rst_n = 1'b1;
    step("rst_n released in test_mode, ring read from the next core_clk edge");
    test_mode_ring_access(RING_RESET, got);
    if (got !== RING_RESET)
      fail($sformatf("test_mode ring read after rst_n %036h, expected %036h", got, RING_RESET));
    repeat (16)
      @(posedge core_clk);

    // Write, then read back, with the handshake running on core_clk
    settings = random_settings(3, 4);
    step($sformatf("test_mode ring write: %s", settings_text(settings)));
    test_mode_ring_access(settings, got);
    repeat (16)
      @(posedge core_clk);
    test_mode_ring_access(settings & ~142'hFFFF, got);
    word = got;
    check_readback(word, settings);
    repeat (16)
      @(posedge core_clk);
    test_mode_watch = 1'b0;
    step($sformatf("%0d test_mode samples of out_clk and the depth outputs", test_mode_samples));
    if (test_mode_samples < 100)
      fail($sformatf("only %0d test_mode samples", test_mode_samples));

    // Leave test_mode under rst_n. out_clk followed core_clk, so its edges are counted afresh.
    step("test_mode cleared under rst_n, then a frame at the reset settings");
    assert_rst_n();
    test_mode = 1'b0;
    #1ns;
    out_edges = link_edges;
    link_running = 1'b1;
    monitor_on = 1'b1;
    #500ns;
    release_rst_n();
    repeat (20)
      @(posedge link_clk);
    repeat (4)
      @(posedge ring_clk);
    send_frame(SCENE_DEPTH, RING_RESET, 100, MODE_FULL);
    drain();
  endtask

  // Run: each reset alone in mid-traffic
  task automatic test_resets();
    ring_word_t settings;
    ring_word_t other;
    ring_word_t word;
    logic [141:0] got;
    int loads_before;
    bit burst_stop;

    settings = random_settings(3, 3);
    ring_write(settings);
    link_idle(150);

    step("rst_n in the last subframe");
    send_frame(SCENE_DEPTH, settings, 100, MODE_FULL, 0, 2, 2500);
    other = random_settings(3, 4);
    assert_rst_n();
    ring_access_done = 1'b0;
    fork
      begin
        // This access starts in reset and must be ignored
        repeat (3)
          @(posedge ring_clk);
        ring_access(other, 142, LOAD_NONE, got);
        ring_access_done = 1'b1;
      end
    join_none
    send_loose_beats(150);
    release_rst_n_with_frame_start();

    // A whole frame follows the dropped start, so that a wrong start shows at the output
    send_loose_beats(3 * PIXELS - 1);
    wait (ring_access_done);
    ring_read(word);
    if (word !== RING_RESET)
      fail($sformatf("ring after rst_n and an access begun in reset %036h, expected %036h", word,
                     RING_RESET));

    step("rst_n pulse, then a frame start in the twelfth link cycle after it");
    assert_rst_n();
    #1000ns;
    release_rst_n();
    link_idle(10);
    send_frame(SCENE_DEPTH, RING_RESET, 100, MODE_FULL);
    drain();

    step("core_soft_reset in the last subframe");
    settings = random_settings(3, 3);
    ring_write(settings);
    link_idle(150);
    soft_reset_in_frame(settings, 1'b1);

    step("link_soft_reset in the last subframe");
    soft_reset_in_frame(settings, 1'b0);

    step("rst_n in the settings handshake, with a frame start in every link cycle");
    other = changed_settings(settings);
    loads_before = load_count;
    burst_stop = 1'b0;
    fork
      begin
        ring_access(other, 142, LOAD_SETTINGS, got);
        #150ns;
        assert_rst_n();
        #200ns;
        burst_stop = 1'b1;
      end
      begin
        while (load_count == loads_before)
          link_idle(1);
        while (!burst_stop)
          link_cycle(1'b1, 1'b1, 16'(random_word()), MODE_EITHER);
      end
    join
    #800ns;
    release_rst_n();
    link_idle(20);
    ring_read(word);
    if (word !== RING_RESET)
      fail($sformatf("ring after rst_n in the handshake %036h, expected %036h", word, RING_RESET));
    ring_write(other);
    link_idle(150);
    send_frame(SCENE_DEPTH, other, 100, MODE_FULL);
    drain();

    test_mode_round();
    check_clean_status("after the resets");
  endtask

  // Run: settings written at random phase to the frame start
  localparam int RACE_FRAMES = 5;

  task automatic test_settings_race();
    ring_word_t settings [RACE_FRAMES];
    int subframes [RACE_FRAMES];
    real offset_ns [RACE_FRAMES];
    real first_start_ns;
    bit started;

    settings[0] = random_settings(3, 4);
    subframes[0] = effective_subframes(settings[0].subframes);
    for (int i = 1; i < RACE_FRAMES; i++) begin
      settings[i] = changed_settings(settings[i - 1]);
      subframes[i] = effective_subframes(settings[i].subframes);
      if (subframes[i - 1] > subframes[i])
        subframes[i] = subframes[i - 1];
      offset_ns[i] = real'(random_range(-400, 300));
    end
    ring_write(settings[0]);
    link_idle(150);

    // Send frames back to back and end each write near a frame start
    started = 1'b0;
    fork
      begin
        for (int i = 0; i < RACE_FRAMES; i++) begin
          if (i == 0) begin
            first_start_ns = $realtime + LINK_PERIOD;
            started = 1'b1;
          end
          send_frame(SCENE_DEPTH, settings[i], 100, MODE_FULL, subframes[i]);
        end
      end
      begin
        real frame_start_ns;
        wait (started);
        frame_start_ns = first_start_ns;
        for (int i = 1; i < RACE_FRAMES; i++) begin
          frame_start_ns += real'(subframes[i - 1] * PIXELS) * LINK_PERIOD;
          #((frame_start_ns + offset_ns[i] - 143.0 * RING_PERIOD - 50.0 - $realtime) * 1ns);
          step($sformatf("write for frame %0d, planned to end %0.0f ns from its start", i,
                         offset_ns[i]));
          ring_write(settings[i]);
        end
      end
    join
    drain();
    check_clean_status("after the race frames");
  endtask

  // Run: core soft reset released through the ring
  task automatic soft_reset_round(ring_word_t settings);
    ring_word_t word;

    word = settings;
    word.core_soft_reset = 1'b1;
    step("core_soft_reset set");
    ring_write(word, LOAD_DROP);
    link_idle(150);
    send_frame(SCENE_DEPTH, settings, 100, MODE_NONE);
    step("core_soft_reset released");
    release_soft_reset(settings);
    send_frame(SCENE_DEPTH, settings, 100, MODE_FULL);
    drain();
  endtask

  task automatic test_soft_reset_release();
    ring_word_t first;
    ring_word_t second;
    ring_word_t word;

    first = random_settings(3, 3);
    second = random_settings(3, 3);
    ring_write(first);
    ring_write(second);
    soft_reset_round(second);

    first = random_settings(3, 3);
    ring_write(first);
    ring_read(word);
    soft_reset_round(first);
    check_clean_status("after the soft reset rounds");
  endtask

  // Run: short and long ring accesses, and busy
  task automatic test_ring_errors();
    ring_word_t settings;
    ring_word_t other;
    ring_word_t word;
    logic [141:0] got;

    settings = random_settings(3, 3);
    ring_write(settings);
    link_idle(150);
    other = changed_settings(settings);

    fork
      begin
        send_frame(SCENE_DEPTH, settings, 90, MODE_FULL);
        send_frame(SCENE_DEPTH, settings, 90, MODE_FULL);
      end
      begin
        step("short access of 141 edges");
        ring_access(other, 141, LOAD_NONE, got);
        ring_read(word);
        if (word[141:16] !== settings[141:16])
          fail("a short access changed the settings");
        expect_status(word, 1'b0, 1'b1, 1'b0, 1'b0, '0, "after a short access");
        ring_read(word);
        expect_status(word, 1'b0, 1'b0, 1'b0, 1'b0, '0, "after a read that follows a short access");
        step("long access of 143 edges");
        ring_access(other, 143, LOAD_NONE, got);
        ring_read(word);
        if (word[141:16] !== settings[141:16])
          fail("a long access changed the settings");
        expect_status(word, 1'b0, 1'b1, 1'b0, 1'b0, '0, "after a long access");
        ring_read(word);
        expect_status(word, 1'b0, 1'b0, 1'b0, 1'b0, '0, "after a read that follows a long access");
      end
    join
    drain();

    step("write with core_clk stopped, so that busy holds");
    core_running = 1'b0;
    ring_access(other, 142, LOAD_NONE, got);
    held_settings[141:16] = other[141:16];
    ring_access(held_settings & ~142'hFFFF, 142, LOAD_NONE, got);
    word = got;
    expect_status(word, 1'b1, 1'b0, 1'b0, 1'b0, '0, "while busy");
    if (word[141:16] !== other[141:16])
      fail("held settings differ from the write while busy");
    core_running = 1'b1;
    staging_old = staging_new;
    staging_new = other;
    staging_window_end = $realtime + LOAD_SETTLE_NS;
    step("core_clk restarted");
    ring_read(word);
    expect_status(word, 1'b0, 1'b1, 1'b0, 1'b0, '0, "after a read that ended while busy");
    if (word[141:16] !== other[141:16])
      fail("a read that ended while busy changed the settings");
    ring_read(word);
    expect_status(word, 1'b0, 1'b0, 1'b0, 1'b0, '0, "after the next read");
    link_idle(150);
    send_frame(SCENE_DEPTH, other, 100, MODE_FULL);
    drain();
    check_clean_status("after the ring error accesses");
  endtask

  // BIST started in the last subframe of a frame, with frames sent while it runs
  task automatic bist_in_frame(ring_word_t settings, ring_word_t start_word, bit stop_link,
                               logic [11:0] expected_fail);
    ring_word_t word;
    real start_ns;

    if (stop_link) begin
      // Hold the last beats in the output FIFO with link_clk stopped, so that only
      // emptying the FIFO at the BIST start keeps them off the pins after the
      // second edge of the restart
      send_frame(SCENE_DEPTH, settings, 100, MODE_FULL, 0, 2, 500);
      link_idle(20);
      link_running = 1'b0;
      step("link_clk stopped with depth beats waiting for release, bist_start written");
      ring_access(start_word, 142, LOAD_DROP, word);
      start_ns = ring_end_ns;
      #2000ns;
      link_running = 1'b1;
      step("link_clk restarted");
    end else begin
      fork
        send_frame(SCENE_DEPTH, settings, 100, MODE_FULL);
        begin
          wait (sent_subframe == 2 && sent_pixel >= 500);
          step("bist_start written in the last subframe");
          ring_access(start_word, 142, LOAD_DROP, word);
          start_ns = ring_end_ns;
        end
      join
    end

    stop_sending = 1'b0;
    fork
      begin
        send_frame(SCENE_DEPTH, settings, 80, MODE_NONE);
        while (!stop_sending)
          send_frame(SCENE_DEPTH, settings, 80, MODE_NONE);
      end
      begin
        wait_bist_done(start_ns, word);
        expect_status(word, 1'b0, 1'b0, 1'b0, 1'b1, expected_fail, "at bist_done");
        stop_sending = 1'b1;
      end
    join
    stop_sending = 1'b0;
    step("first frame start after bist_done");
    send_frame(SCENE_DEPTH, settings, 100, MODE_FULL);
    drain();
    ring_read(word);
    expect_status(word, 1'b0, 1'b0, 1'b0, 1'b1, expected_fail, "after the frame that follows BIST");
  endtask

  // Run: BIST in mid-frame
  task automatic test_bist_midframe();
    ring_word_t settings;
    ring_word_t word;

    settings = random_settings(3, 3);
    ring_write(settings);
    link_idle(150);
    word = settings;
    word.bist_start = 1'b1;
    bist_in_frame(settings, word, 1'b1, 12'h000);
  endtask

  // Run: BIST with a forced miscompare
  task automatic test_bist_inject();
    int tap_bank;
    int region_memory;
    ring_word_t settings;
    ring_word_t word;
    real start_ns;
    logic [141:0] got;
    int loads_before;

    tap_bank = random_range(1, 10);
    region_memory = random_range(11, 12);

    step($sformatf("BIST with bist_inject %0d in a last subframe", tap_bank));
    settings = random_settings(3, 3);
    settings.bist_inject = 4'(tap_bank);
    ring_write(settings);
    link_idle(150);
    word = settings;
    word.bist_start = 1'b1;
    bist_in_frame(settings, word, 1'b0, 12'(1 << (tap_bank - 1)));

    step($sformatf("BIST with bist_inject %0d, a frame start in every link cycle around its start",
                   region_memory));
    word = RING_RESET;
    word.bist_inject = 4'(region_memory);
    ring_write(word);
    ring_read(word);
    expect_status(word, 1'b0, 1'b0, 1'b0, 1'b1, 12'(1 << (tap_bank - 1)), "before the second start");
    word = RING_RESET;
    word.bist_inject = 4'(region_memory);
    word.bist_start = 1'b1;
    loads_before = load_count;
    release_deadline = 1.0e18;
    fork
      begin
        ring_access(word, 142, LOAD_SETTINGS, got);
        release_deadline = ring_end_ns + 2.0 * LOAD_SETTLE_NS;
      end
      frame_starts_until_release(loads_before);
    join

    // The copy into staging waits while any frame start is in flight, so with a
    // frame start in every cycle the handshake only completes after the last one
    start_ns = $realtime;
    ring_free_edge = ring_edges + RING_GAP_EDGES;
    wait_bist_done(start_ns, word);
    expect_status(word, 1'b0, 1'b0, 1'b0, 1'b1, 12'(1 << (region_memory - 1)),
                  $sformatf("BIST with bist_inject %0d", region_memory));

    step("core_soft_reset clears the BIST status");
    word = RING_RESET;
    word.core_soft_reset = 1'b1;
    ring_write(word);
    ring_read(word);
    expect_status(word, 1'b0, 1'b0, 1'b0, 1'b0, '0, "after core_soft_reset");
    ring_write(RING_RESET);
    link_idle(200);
    send_frame(SCENE_DEPTH, RING_RESET, 100, MODE_FULL);
    drain();
    check_clean_status("after the BIST runs");
  endtask

  // Run: stopped link clock
  // With drop set, frames in flight are dropped by a write to a full output
  // FIFO before the restart, which a stop longer than the latency gives at
  // full rate
  task automatic pause_link(int cycles, bit drop = 1'b0);
    real restart_ns;
    link_running = 1'b0;
    restart_ns = $realtime + 8.0 + real'(cycles) * LINK_PERIOD;
    if (drop)
      drop_open_frames("write to a full output FIFO", $realtime, restart_ns - 1.0, 5, 1'b0);
    #((restart_ns - $realtime) * 1ns);
    link_running = 1'b1;
  endtask

  task automatic test_link_stop();
    ring_word_t settings;
    ring_word_t word;

    settings = random_settings(3, 3);
    ring_write(settings);
    link_idle(150);

    step("pause of three link cycles in the last subframe");
    fork
      send_frame(SCENE_DEPTH, settings, 100, MODE_FULL);
      begin
        wait (sent_subframe == 2 && sent_pixel >= 1500);
        pause_link(3);
        wait (sent_subframe == 2 && sent_pixel >= 3500);
        pause_link(5);
      end
    join
    drain();
    check_clean_status("after short pauses");

    step("stop of 2 us in the last subframe");
    fork
      send_frame(SCENE_DEPTH, settings, 100, MODE_FULL);
      begin
        wait (sent_subframe == 2 && sent_pixel >= 1500);
        pause_link(200, 1'b1);
      end
    join
    drain();
    ring_read(word);
    expect_status(word, 1'b0, 1'b0, 1'b1, 1'b0, '0, "after a long link stop");

    step("status_clear");
    word = settings;
    word.status_clear = 1'b1;
    ring_write(word);
    repeat (10)
      @(posedge ring_clk);
    ring_read(word);
    expect_status(word, 1'b0, 1'b0, 1'b0, 1'b0, '0, "after status_clear");
    ring_write(settings);
    link_idle(150);
    send_frame(SCENE_DEPTH, settings, 100, MODE_FULL);
    drain();
    check_clean_status("after the link stop frames");
  endtask

  // Link clock stops
  bit link_stopped_high = 1'b0;

  function automatic string level_text(bit high);
    if (high)
      return "high";
    return "low";
  endfunction

  // Stop link_clk right after its next rising edge, held high or low
  task automatic stop_link(bit high);
    @(posedge link_clk);
    #1ns;
    link_stopped_high = high;
    if (high)
      link_held_high = 1'b1;
    else
      link_running = 1'b0;
  endtask

  // Restart link_clk and give the time of its first rising edge
  function automatic real restart_link();
    if (link_stopped_high) begin
      link_held_high = 1'b0;
      return $realtime + LINK_PERIOD / 2.0;
    end
    link_running = 1'b1;
    return $realtime;
  endfunction

  // Miss exactly the given number of rising edges after the next one
  // Frames in flight are marked as dropped by a write to a full output FIFO,
  // which comes before the restart when late_edges is 0, and otherwise before
  // the rising edge that follows the first late_edges edges after it.
  task automatic pause_link_exact(int periods, bit high, int late_edges);
    real restart_ns;
    stop_link(high);
    restart_ns = $realtime - 1.0 + real'(periods + 1) * LINK_PERIOD;
    drop_open_frames("write to a full output FIFO", $realtime,
                     restart_ns + real'(late_edges) * LINK_PERIOD - 1.0, 5, 1'b0);
    #((restart_ns - (high ? LINK_PERIOD / 2.0 : 0.0) - $realtime) * 1ns);
    void'(restart_link());
  endtask

  // Read link_lost at 1, then clear it
  // The settings are written back afterwards, because every later copy of a
  // held status_clear would clear link_lost again.
  task automatic clear_link_lost(ring_word_t settings, string where);
    ring_word_t word;
    ring_word_t readback;
    logic [141:0] got;

    ring_read(word);
    expect_status(word, 1'b0, 1'b0, 1'b1, word.bist_done, word.bist_fail, where);
    word = settings;
    word.status_clear = 1'b1;
    ring_access(word, 142, LOAD_SETTINGS, got);
    ring_read(readback);
    check_readback(readback, word);
    expect_status(readback, 1'b0, 1'b0, 1'b0, readback.bist_done, readback.bist_fail,
                  {where, ", after status_clear"});
    ring_write(settings);
  endtask

  // Run: output FIFO reset while link_clk is stopped
  // A frame at full rate, cut short at cut_pixel of its last subframe by a
  // new frame start when that is not negative. link_clk stops right behind
  // the last beat, and the next frame starts on the given edge after the
  // restart. The stop outlasts the latency, so the depth beats in flight
  // overflow the output FIFO before the restart.
  task automatic stop_behind_frame(bit high, int periods, int start_edge, int cut_pixel);
    if (cut_pixel < 0)
      step($sformatf("stop of %0d link cycles held %s right behind a frame, next frame start on edge %0d after it",
                     periods, level_text(high), start_edge));
    else
      step($sformatf("frame cut short at pixel %0d of its last subframe, stop of %0d link cycles held %s right behind the new frame start",
                     cut_pixel, periods, level_text(high)));
    send_frame(SCENE_DEPTH, RING_RESET, 100, MODE_FULL, 0, (cut_pixel < 0) ? -1 : 2, cut_pixel);
    if (cut_pixel >= 0)
      link_cycle(1'b1, 1'b1, 16'(random_word()), MODE_FULL);
    fork
      begin
        link_idle(start_edge - 1);
        send_frame(SCENE_DEPTH, RING_RESET, 100, MODE_FULL);
      end
      pause_link_exact(periods, high, 0);
    join
    drain();
    clear_link_lost(RING_RESET, "after an output FIFO overflow in a stopped link");
  endtask

  // BIST run while link_clk is stopped, and a frame start on the first edge after the restart
  // With after_overflow set, the stop comes right behind a frame at full rate,
  // which overflows the output FIFO before the run starts.
  task automatic bist_in_stop(bit high, bit after_overflow);
    ring_word_t word;
    logic [141:0] got;
    real start_ns;

    if (after_overflow)
      step($sformatf("BIST in a stop held %s right behind a frame at full rate", level_text(high)));
    else
      step($sformatf("BIST in a stop held %s after 50 idle link cycles", level_text(high)));
    if (after_overflow)
      send_frame(SCENE_DEPTH, RING_RESET, 100, MODE_FULL);
    else
      link_idle(50);
    fork
      send_frame(SCENE_DEPTH, RING_RESET, 100, MODE_FULL);
      begin
        stop_link(high);
        word = RING_RESET;
        word.bist_start = 1'b1;
        ring_access(word, 142, LOAD_DROP, got);
        start_ns = ring_end_ns;
        wait_bist_done(start_ns, word);
        expect_status(word, 1'b0, 1'b0, after_overflow, 1'b1, '0, "BIST done in a stopped link");
        #(real'(random_range(0, 490)) * 1ns);
        step($sformatf("link_clk restarts, first rising edge at %0.1f ns", restart_link()));
      end
    join
    drain();
    if (after_overflow)
      clear_link_lost(RING_RESET, "after BIST in a stop that followed an overflow");
    ring_write(RING_RESET);
  endtask

  task automatic test_output_fifo_stop();
    bit high [5] = '{1'b1, 1'b0, 1'b1, 1'b0, 1'b1};
    int periods [5] = '{40, 100, 0, 0, 0};
    int start_edge [5] = '{1, 1, 2, 2, 1};

    for (int i = 0; i < 5; i++)
      stop_behind_frame(high[i], (periods[i] > 0) ? periods[i] : random_range(40, 100), start_edge[i],
                        (i == 4) ? random_range(1000, 4000) : -1);
    for (int i = 0; i < 2; i++)
      bist_in_stop(i == 0, i == 1);
    check_clean_status("after the stopped-link frames");
  endtask

  // Run: pause of seven link cycles
  // The pause fills the output FIFO, so the frame must end as a link stop.
  // The write to a full FIFO comes within the first 30 edges after the
  // restart, because 30 link cycles that hold no pause lose no beat.
  // Depth beats of the frame may leave up to five edges after it.
  task automatic pause_seven_in_frame(ring_word_t settings, bit high, int pixel);
    frame_check frame;
    step($sformatf("pause of seven link cycles held %s at pixel %0d of a last subframe",
                   level_text(high), pixel));
    fork
      send_frame(SCENE_DEPTH, settings, 100, MODE_FULL);
      begin
        wait (sent_subframe == 2 && sent_pixel >= pixel);
        frame = current;
        pause_link_exact(7, high, LATENCY_LINK_CYCLES);
      end
    join
    drain();
    if (frame.beats_seen >= PIXELS)
      fail($sformatf("frame %0d kept all its depth beats through a pause of seven", frame.id));
    clear_link_lost(settings, "after a pause of seven");
  endtask

  // Where the overflow falls in the core cycle depends on the phase of the
  // two clocks, which moves by 1.49 ns from one pixel to the next, so the
  // pause is made at four pixels in turn.
  task automatic test_pause_seven();
    for (int i = 0; i < 4; i++)
      pause_seven_in_frame(RING_RESET, i % 2 == 1, 1000 + i);
    send_frame(SCENE_DEPTH, RING_RESET, 100, MODE_FULL);
    drain();
    check_clean_status("after the pauses of seven");
  endtask

  // Run: resets of the output path in step with link_clk
  // Each reset is written in a last subframe at full rate, so that out_valid
  // is 1 at nearly every edge when it acts.
  task automatic test_output_path_steps();
    ring_word_t settings;
    ring_word_t word;
    logic [141:0] got;
    real start_ns;
    string names [3] = '{"core_soft_reset", "link_soft_reset", "bist_start"};

    settings = random_settings(3, 3);
    ring_write(settings);
    link_idle(150);
    steps_watch = 1'b1;

    for (int i = 0; i < 3; i++) begin
      step($sformatf("%s written in a last subframe", names[i]));
      fork
        send_frame(SCENE_DEPTH, settings, 100, MODE_FULL);
        begin
          wait (sent_subframe == 2 && sent_pixel >= 1000);
          word = settings;
          word.core_soft_reset = (i == 0);
          word.link_soft_reset = (i == 1);
          word.bist_start = (i == 2);
          ring_access(word, 142, LOAD_DROP, got);
          start_ns = ring_end_ns;
        end
      join
      if (i == 2) begin
        wait_bist_done(start_ns, word);
        expect_status(word, 1'b0, 1'b0, 1'b0, 1'b1, '0, "BIST in a last subframe");
      end
      ring_write(settings);
      link_idle(150);
    end

    // Stop the link last, because an assertion that fires ends the run
    pause_seven_in_frame(settings, random_range(0, 1) == 1, 1000);
    send_frame(SCENE_DEPTH, settings, 100, MODE_FULL);
    drain();
    steps_watch = 1'b0;
    step($sformatf("%0d depth output changes out of step with out_clk", step_errors));
    check_clean_status("after the output path resets");
  endtask

  // Run: BIST status while a held copy starts the next run
  // Frame starts every 15 link cycles hold the copy into staging. The last
  // one is sampled offset_ns before the ring_clk edge that ends the write,
  // and the next read follows after the minimum four ring_clk periods.
  int copy_held_reads = 0;

  task automatic write_behind_frame_starts(ring_word_t word, real offset_ns, load_action_t action);
    ring_word_t status;
    logic [141:0] got;
    real before_ns;
    real end_ns;
    real sampled_ns;
    int cycles;

    before_ns = ring_start_ns;
    fork
      ring_access(word, 142, action, got);
      begin
        wait (ring_start_ns != before_ns);
        end_ns = ring_start_ns + 143.0 * RING_PERIOD;
        link_idle(1);
        cycles = int'($floor((end_ns - offset_ns - $realtime - 18.0) / LINK_PERIOD + 0.5));
        if (cycles < 15)
          fail($sformatf("only %0d link cycles before the write ends", cycles));
        for (int i = 0; i <= cycles; i++)
          link_cycle(i >= cycles % 15, (cycles - i) % 15 == 0, 16'(random_word()), MODE_EITHER);
        sampled_ns = $realtime + LINK_PERIOD - 2.0;
      end
    join

    // Capture the status at the third rising edge after the write
    repeat (2)
      @(posedge ring_clk);
    ring_free_edge = 0;
    ring_read(status);
    if (status.busy)
      copy_held_reads++;
    step($sformatf("last frame start %0.1f ns before the write ended, status %0.0f ns after it: busy %0b bist_done %0b bist_fail %03h",
                   end_ns - sampled_ns, ring_start_ns - end_ns, status.busy, status.bist_done,
                   status.bist_fail));
    if (status.bist_done ? status.bist_fail !== 12'h020 : status.bist_fail !== 12'h000)
      fail($sformatf("bist_done %0b with bist_fail %03h after a write %0.1f ns behind a frame start, the last run failed 020",
                     status.bist_done, status.bist_fail, end_ns - sampled_ns));
    if (status.access_error || status.link_lost)
      fail("access_error or link_lost set by a write behind frame starts");
  endtask

  task automatic test_bist_status();
    ring_word_t settings;
    ring_word_t word;
    real start_ns;
    real offsets [5] = '{8.0, 38.0, 68.0, 98.0, 128.0};
    bit soft_reset;
    real offset_ns;

    settings = RING_RESET;
    settings.bist_inject = 4'd6;

    // Rounds 1 to 5 start BIST, rounds 6 to 8 write core_soft_reset
    for (int round = 0; round <= 8; round++) begin
      soft_reset = (round > 5);
      offset_ns = offsets[soft_reset ? 2 * (round - 6) : (round + 4) % 5];
      if (round == 0 || round > 6) begin
        step("BIST with bist_inject 6");
        ring_write(settings);
        word = settings;
        word.bist_start = 1'b1;
        ring_write(word);
        start_ns = ring_end_ns;
        wait_bist_done(start_ns, word);
        expect_status(word, 1'b0, 1'b0, 1'b0, 1'b1, 12'h020, "BIST with bist_inject 6");
      end
      if (round == 0)
        continue;

      // Write bist_start, or core_soft_reset, behind the frame starts
      if (soft_reset) begin
        step($sformatf("core_soft_reset written behind frame starts, %0.0f ns", offset_ns));
      end else begin
        step($sformatf("bist_start written to 0, then to 1 behind frame starts, %0.0f ns", offset_ns));
        ring_write(settings);
      end
      word = settings;
      word.bist_start = 1'b1;
      word.core_soft_reset = soft_reset;
      write_behind_frame_starts(word, offset_ns, soft_reset ? LOAD_DROP : LOAD_SETTINGS);
      start_ns = $realtime;

      // Release the soft reset, or wait for the run to end
      if (soft_reset) begin
        word.core_soft_reset = 1'b0;
        ring_write(word);
        ring_read(word);
        expect_status(word, 1'b0, 1'b0, 1'b0, 1'b0, '0, "after core_soft_reset");
      end else begin
        wait_bist_done(start_ns, word);
        expect_status(word, 1'b0, 1'b0, 1'b0, 1'b1, 12'h020, "BIST with bist_inject 6");
      end
    end

    step($sformatf("%0d of 8 reads found the copy still held", copy_held_reads));
    if (copy_held_reads == 0)
      fail("no read found the copy held, so the frame starts missed the window");
    ring_write(RING_RESET);
    link_idle(150);
    send_frame(SCENE_DEPTH, RING_RESET, 100, MODE_FULL);
    drain();
    check_clean_status("after the BIST status rounds");
  endtask

  // Run: foreign sensor light
  function automatic int residual_code_sum(logic [15:0] own_seed, logic [15:0] foreign_seed,
                                           int window);
    logic [15:0] own;
    logic [15:0] foreign;
    int total;
    own = lfsr_start(own_seed);
    foreign = lfsr_start(foreign_seed);
    total = 0;
    for (int s = 0; s < window; s++) begin
      total += ((s % 2 == 0) ? 1 : -1) * ((own[15] ^ foreign[15]) ? -1 : 1);
      own = lfsr_next(own);
      foreign = lfsr_next(foreign);
    end
    return total;
  endfunction

  task automatic foreign_frame(int subframes, int shift);
    ring_word_t settings;
    logic [15:0] foreign_seed;
    frame_check frame;
    depth_model model;
    int changed;

    settings = random_settings(subframes, subframes);
    settings.foreign_shift = 2'(shift);
    settings.ambient_gain = 16'((16384 * subframes) / (subframes - 1));
    foreign_seed = 16'(random_word());
    while (residual_code_sum(settings.lfsr_seed, foreign_seed, 2 * ((subframes - 1) / 2)) == 0)
      foreign_seed = foreign_seed + 16'd1;
    ring_write(settings);
    link_idle(150);
    step($sformatf("foreign light on seed %04h, SUBFRAMES %0d, foreign_shift %0d", foreign_seed,
                   subframes, shift));
    send_frame(SCENE_FOREIGN, settings, 95, MODE_FULL, 0, -1, -1, foreign_seed);
    frame = last_opened;
    drain();

    model = frame.candidate[0].model;
    changed = 0;
    for (int r = 0; r < REGIONS; r++) begin
      if ((r % 7 == 3) != (model.residual_sum[r] != 0))
        fail($sformatf("region %0d residual %0d does not follow the foreign light", r,
                       model.residual_sum[r]));
      if (ambient_share(model.common_sum[r], model.residual_sum[r], settings.foreign_shift,
                        settings.ambient_gain) !=
          ambient_share(model.common_sum[r], 0, settings.foreign_shift, settings.ambient_gain))
        changed++;
    end
    step($sformatf("%0d regions with a residual, %0d shares raised by it",
                   model.region_count_nonzero_residual(), changed));
    if (changed == 0)
      fail("the foreign light changes no ambient share");
  endtask

  task automatic test_foreign();
    foreign_frame(6, 1);
    foreign_frame(4, 3);
    check_clean_status("after the foreign light frames");
  endtask

  // Run: model vectors
  function automatic bit file_present(string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic model_case(string name, int valid_percent);
    string settings_file;
    string beats_file;
    string depth_file;
    string ring_file;
    ring_word_t settings;
    depth_model model;
    int beats;
    int mismatches;
    logic [19:0] value;
    int pixel;

    settings_file = {"tests/cases/", name, "_settings.hex"};
    beats_file = {"tests/cases/", name, "_beats.hex"};
    depth_file = {"tests/cases/", name, "_depth.hex"};
    ring_file = {"tests/cases/", name, "_ring.hex"};
    if (!file_present(settings_file) || !file_present(beats_file) || !file_present(depth_file) ||
        !file_present(ring_file)) begin
      fail($sformatf("model vectors of %s are missing", name));
      return;
    end
    foreach (file_settings[i])
      file_settings[i] = 16'hDEAD;
    foreach (file_beats[i])
      file_beats[i] = 17'h1_0000;
    foreach (file_depth[i])
      file_depth[i] = 21'h10_0000;
    $readmemh(settings_file, file_settings);
    $readmemh(beats_file, file_beats);
    $readmemh(depth_file, file_depth);
    file_ring[0] = '1;
    $readmemh(ring_file, file_ring);

    settings = '0;
    settings.subframes = file_settings[0][11:0];
    settings.lfsr_seed = file_settings[1];
    settings.ambient_gain = file_settings[2];
    settings.foreign_shift = file_settings[3][1:0];
    settings.tap_weight0 = file_settings[4][11:0];
    settings.tap_weight1 = file_settings[5][11:0];
    settings.tap_weight2 = file_settings[6][11:0];
    settings.tap_weight3 = file_settings[7][11:0];
    settings.phase_offset = file_settings[8][11:0];
    settings.depth_gain = file_settings[9][11:0];
    if (file_settings[9] === 16'hDEAD)
      fail($sformatf("%s: fewer than ten settings", name));
    if (file_ring[0] !== settings)
      fail($sformatf("%s: ring word of the vectors %036h, bench packing %036h", name, file_ring[0],
                     settings));

    beats = effective_subframes(settings.subframes) * PIXELS;
    if (beats > 8 * PIXELS) begin
      fail($sformatf("%s: %0d beats do not fit the bench", name, beats));
      return;
    end
    if (file_beats[beats - 1][16] || (beats < 8 * PIXELS && !file_beats[beats][16]))
      fail($sformatf("%s: beats file does not hold %0d beats", name, beats));
    if (file_depth[PIXELS - 1][20])
      fail($sformatf("%s: depth file holds fewer than %0d beats", name, PIXELS));
    step($sformatf("model vectors %s: %s, %0d beats", name, settings_text(settings), beats));

    // Compare the bench model with the vectors first
    model = new(settings);
    mismatches = 0;
    pixel = 0;
    for (int i = 0; i < beats; i++) begin
      if (model.add_beat(file_beats[i][15:0], value)) begin
        if (value !== file_depth[pixel][19:0]) begin
          mismatches++;
          if (mismatches <= 10)
            fail($sformatf("%s pixel %0d: bench model %05h, model vectors %05h", name, pixel,
                           value, file_depth[pixel][19:0]));
        end
        pixel++;
      end
    end
    step($sformatf("bench model against %s: %0d of %0d depth beats differ", name, mismatches, pixel));

    ring_write(settings);
    link_idle(150);
    file_expectations = 1'b1;
    for (int i = 0; i < beats; i++) begin
      if (valid_percent < 100)
        while (random_range(0, 99) >= valid_percent)
          link_cycle(1'b0, 1'b0, '0);
      link_cycle(1'b1, i == 0, file_beats[i][15:0], MODE_FULL);
    end
    link_cycle(1'b0, 1'b0, '0);
    file_expectations = 1'b0;
    drain();
  endtask

  task automatic test_model_vectors();
    model_case("model_s2", 85);
    model_case("model_s3", 100);
    model_case("model_s4", 70);
    check_clean_status("after the model vectors");
  endtask

  // Watchdog
  initial begin
    #1ns;
    #(watchdog_ns * 1ns);
    fail($sformatf("watchdog: run %s did not finish in %0.0f ns", test_name, watchdog_ns));
    $display("BENCH FAIL");
    $finish;
  end

  // Runs in processes of their own
  // A task that waits is inlined into the process that calls it, and the C++
  // that Verilator writes for one process holding every run takes many
  // minutes to compile, so these runs each start in an initial block of
  // their own. Each block loops, which keeps Verilator from splitting a fork
  // and its join into two C++ functions that do not compile.
  typedef enum int {OWN_NONE, OWN_OUTPUT_FIFO_STOP, OWN_PAUSE_SEVEN, OWN_OUTPUT_PATH_STEPS,
                    OWN_BIST_STATUS} own_run_t;

  own_run_t own_process_run = OWN_NONE;
  bit own_process_done = 1'b0;

  task automatic run_in_own_process(own_run_t run);
    own_process_run = run;
    wait (own_process_done);
    own_process_done = 1'b0;
    own_process_run = OWN_NONE;
  endtask

  initial forever begin
    wait (own_process_run == OWN_OUTPUT_FIFO_STOP);
    test_output_fifo_stop();
    own_process_done = 1'b1;
    wait (own_process_run != OWN_OUTPUT_FIFO_STOP);
  end

  initial forever begin
    wait (own_process_run == OWN_PAUSE_SEVEN);
    test_pause_seven();
    own_process_done = 1'b1;
    wait (own_process_run != OWN_PAUSE_SEVEN);
  end

  initial forever begin
    wait (own_process_run == OWN_OUTPUT_PATH_STEPS);
    test_output_path_steps();
    own_process_done = 1'b1;
    wait (own_process_run != OWN_OUTPUT_PATH_STEPS);
  end

  initial forever begin
    wait (own_process_run == OWN_BIST_STATUS);
    test_bist_status();
    own_process_done = 1'b1;
    wait (own_process_run != OWN_BIST_STATUS);
  end

  // Run selection
  function automatic void seed_random(string name);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    for (int i = 0; i < name.len(); i++)
      random_state = (random_state ^ 64'(name[i])) * 64'h0000_0100_0000_01B3;
    if (random_state == 0)
      random_state = 1;
    void'(random_word());
  endfunction

  function automatic own_run_t own_run_of(string name);
    case (name)
      "output_fifo_stop":  return OWN_OUTPUT_FIFO_STOP;
      "pause_seven":       return OWN_PAUSE_SEVEN;
      "output_path_steps": return OWN_OUTPUT_PATH_STEPS;
      "bist_status":       return OWN_BIST_STATUS;
      default:             return OWN_NONE;
    endcase
  endfunction

  // A run may name further tests after the first, separated by commas, from
  // those that run in a process of their own. Each starts after an rst_n
  // pulse and from its own seed, as if it ran alone.
  initial begin
    string tests [$];
    int from;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    from = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        tests.push_back(test_name.substr(from, i - 1));
        from = i + 1;
      end
    if (tests[0] == "max_subframes_full")
      watchdog_ns = 400.0e6;
    seed_random(tests[0]);
    core_phase = real'(random_range(0, 8000)) / 1000.0;
    link_phase = real'(random_range(0, 9900)) / 1000.0;
    ring_phase = real'(random_range(0, 99000)) / 1000.0;
    $display("RUN test=%s seed=%0d core period %0.3f ns, phases core %0.3f link %0.3f ring %0.3f ns",
             test_name, seed, core_period, core_phase, link_phase, ring_phase);

    fork
      run_core_clock();
      run_link_clock();
      run_ring_clock();
    join_none

    power_on();
    case (tests[0])
      "workload":           test_workload();
      "gaps":               test_gaps();
      "max_subframes":      test_max_subframes();
      "max_subframes_full": test_max_subframes_full();
      "resets":             test_resets();
      "settings_race":      test_settings_race();
      "soft_reset_release": test_soft_reset_release();
      "ring_errors":        test_ring_errors();
      "bist_midframe":      test_bist_midframe();
      "bist_inject":        test_bist_inject();
      "link_stop":          test_link_stop();
      "foreign":            test_foreign();
      "model_vectors":      test_model_vectors();
      default:
        if (own_run_of(tests[0]) != OWN_NONE)
          run_in_own_process(own_run_of(tests[0]));
        else
          fail($sformatf("unknown test %s", tests[0]));
    endcase

    for (int i = 1; i < tests.size(); i++) begin
      if (own_run_of(tests[i]) == OWN_NONE) begin
        fail($sformatf("test %s cannot follow another test in one run", tests[i]));
        break;
      end
      step($sformatf("test %s", tests[i]));
      seed_random(tests[i]);
      assert_rst_n();
      #500ns;
      release_rst_n();
      repeat (20)
        @(posedge link_clk);
      repeat (4)
        @(posedge ring_clk);
      run_in_own_process(own_run_of(tests[i]));
    end

    step($sformatf("%0d frames retired, %0d depth beats checked, %0d of them after a drop, latency %0d to %0d link cycles",
                   frames_checked, depth_beats_checked, dropped_beats_checked, latency_min, latency_max));
    if (depth_beats_checked == 0)
      fail("no depth beat was checked");
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
