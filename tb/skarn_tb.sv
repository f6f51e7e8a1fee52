// SKARN-TRG testbench

module skarn_tb;
  import skarn_model_pkg::*;

  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;
  localparam int RING_LOW_CYCLES = 8;
  localparam int STREAM_LEAD = 4;

  // Pins
  logic core_clk = 0;
  logic din_clk = 0;
  logic [31:0] din = 0;
  logic rst_n = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic ring_clk = 0;
  logic ring_frame = 0;
  logic host_out = 0;
  wire ring_dout;
  wire trg_clk;
  wire [6:0] trg_data;

  // Neighbouring chips of the ring
  bit chain_before = 0;
  bit chain_after = 0;
  bit [47:0] before_register = 0;
  bit [47:0] after_register = 0;
  bit before_framed = 0;
  bit after_framed = 0;
  wire host_in = chain_after ? after_register[47] : ring_dout;

  // Copy the pins that bench methods set in module processes. Verilator
  // neither re-evaluates the design's combinational logic nor wakes a module
  // process after a write made inside a class method, so the methods never
  // drive the design directly. Ring pins follow 1 ps after each falling
  // ring_clk edge; the static pins are polled every 250 ps.
  logic rst_n_pin = 0;
  logic test_mode_pin = 0;
  logic scan_en_pin = 0;
  logic ring_frame_pin = 0;
  logic dut_ring_din = 0;

  always @(negedge ring_clk) begin
    #0.001;
    ring_frame_pin = ring_frame;
    dut_ring_din = chain_before ? before_register[47] : host_out;
  end

  initial begin : static_pins
    forever begin
      #0.25;
      if (rst_n_pin !== rst_n) rst_n_pin = rst_n;
      if (test_mode_pin !== test_mode) test_mode_pin = test_mode;
      if (scan_en_pin !== scan_en) scan_en_pin = scan_en;
    end
  end

  skarn_trg dut (
    .core_clk(core_clk),
    .din_clk(din_clk),
    .din(din),
    .rst_n(rst_n_pin),
    .test_mode(test_mode_pin),
    .scan_en(scan_en_pin),
    .ring_clk(ring_clk),
    .ring_frame(ring_frame_pin),
    .ring_din(dut_ring_din),
    .ring_dout(ring_dout),
    .trg_clk(trg_clk),
    .trg_data(trg_data)
  );

  // Run settings
  string test_name = "workload";
  int seed = 1;
  longint random_state = 64'h2545F4914F6CDD1D;
  real core_period = 80000.0 / 11.0;
  real din_period = 10000.0;
  real ring_period = 40000.0;
  skarn_model model = new();
  int errors = 0;
  int reply_field_errors = 0;
  int model_errors = 0;

  // Time in picoseconds
  function automatic longint now_ps();
    real value;
    value = $realtime;
    return longint'($floor(value * 1000.0 + 0.5));
  endfunction

  function automatic longint round_ps(real value);
    return longint'($floor(value + 0.5));
  endfunction

  task automatic wait_until(longint at);
    longint now = now_ps();
    if (at > now) #(real'(at - now) / 1000.0);
  endtask

  task automatic wait_ns(real delay);
    #(delay);
  endtask

  function automatic int random_below(int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return (limit <= 1) ? 0 : int'((random_state >> 1) % limit);
  endfunction

  // Report progress and failures
  function automatic void note(string text);
    $display("[%0d ns] %s: %s", now_ps() / 1000, test_name, text);
  endfunction

  function automatic void mismatch(string what, longint expected, longint observed);
    errors++;
    if (errors <= 80)
      $display("[%0d ns] MISMATCH %s: expected 0x%0h (%0d), observed 0x%0h (%0d)", now_ps() / 1000, what, expected, expected,
               observed, observed);
  endfunction

  function automatic void failure(string what);
    errors++;
    if (errors <= 80) $display("[%0d ns] ERROR %s", now_ps() / 1000, what);
  endfunction

  // The bench checks its own model against the cases stated in the review
  function automatic void model_says(bit condition, string what);
    if (!condition) begin
      model_errors++;
      errors++;
      $display("[%0d ns] MODEL ERROR %s", now_ps() / 1000, what);
    end
  endfunction

  // Ring clock, free running
  bit ring_enable = 1;
  longint ring_count = 0;

  initial begin : ring_generator
    #(13.0);
    forever begin
      if (ring_enable) begin
        ring_count++;
        ring_clk = 1;
      end
      #(ring_period / 2000.0);
      ring_clk = 0;
      #(ring_period / 2000.0);
    end
  end

  // Core clock, its edges counted on a grid from its start
  bit core_enable = 0;
  int core_kick = 0;
  longint core_count = 0;
  longint core_next = NEVER;
  longint core_origin = 0;
  longint core_start_at = 0;
  longint core_rise[1024];

  initial begin : core_generator
    forever begin
      longint n;
      while (!core_enable) @(core_kick);
      core_origin = (core_start_at > now_ps()) ? core_start_at : now_ps();
      n = 0;
      while (core_enable) begin
        longint rise;
        rise = core_origin + round_ps(n * core_period);
        core_next = rise;
        wait_until(rise);
        if (!core_enable) break;
        core_count++;
        core_rise[core_count % 1024] = rise;
        core_next = core_origin + round_ps((n + 1) * core_period);
        core_clk = 1;
        wait_until(core_origin + round_ps((n + 0.5) * core_period));
        core_clk = 0;
        n++;
      end
      core_next = NEVER;
    end
  end

  task automatic core_start(longint at = 0);
    core_start_at = at;
    core_enable = 1;
    core_kick++;
  endtask

  task automatic core_stop();
    core_enable = 0;
  endtask

  // Input words, sampled on a grid of din_clk edges
  bit [31:0] din_queue[$];
  int din_kick = 0;
  longint din_origin = 0;
  longint din_slot = -1;
  longint din_edges = 0;
  bit din_active = 0;
  bit din_holding = 0;
  bit [31:0] din_held;
  bit fifo_gate = 0;
  // Keep the 8-word FIFO two words short of full, so that no word may be dropped. Its write side sees
  // reads late, so a level of seven already drops words.
  int fifo_gate_level = 6;
  longint fifo_reads[$];
  longint last_c0 = 0;
  bit latency_known = 1;

  function automatic longint din_grid(longint slot);
    return din_origin + round_ps(slot * din_period);
  endfunction

  function automatic int fifo_level();
    while (fifo_reads.size() != 0 && fifo_reads[0] <= core_count) void'(fifo_reads.pop_front());
    return fifo_reads.size();
  endfunction

  initial begin : din_driver
    forever begin
      bit [31:0] word;
      longint slot;
      longint rise;
      real earliest;
      while (din_queue.size() == 0) @(din_kick);
      din_active = 1;
      word = din_queue.pop_front();
      earliest = real'(now_ps() - din_origin) + din_period - 4500.0;
      slot = longint'($ceil(earliest / din_period));
      if (slot <= din_slot) slot = din_slot + 1;
      din = word;
      forever begin
        rise = din_grid(slot);
        wait_until(rise);
        if (!fifo_gate || fifo_level() < fifo_gate_level) break;
        slot++;
      end
      din_clk = 1;
      din_slot = slot;
      din_edges++;
      if (din_holding) word_written(din_held, rise);
      din_held = word;
      din_holding = 1;
      // Let the clock fall on its own, so that the next word can change din 4.5 ns after this edge
      fork
        begin
          wait_until(rise + round_ps(din_period / 2.0));
          din_clk = 0;
        end
      join_none
      wait_until(rise + 4500);
      din_active = 0;
      din_kick++;
    end
  end

  task automatic send_word(bit [31:0] word);
    din_queue.push_back(word);
    din_kick++;
  endtask

  // Fill: din_clk runs on the word grid with din held, for stretches of millions of words that only the chip's time base
  // has to see. The words are counted, not modelled; the bench takes the time base from the chip afterwards.
  longint fill_count = 0;
  bit [31:0] fill_word = 0;
  bit filling = 0;

  initial begin : fill_driver
    forever begin
      longint slot;
      while (!filling) #(1000.0);
      din = fill_word;
      slot = din_slot + 1;
      while (din_grid(slot) < now_ps() + 1000) slot++;
      for (longint i = 0; i < fill_count; i++) begin
        longint rise;
        rise = din_grid(slot + i);
        wait_until(rise);
        din_clk = 1;
        if (din_holding) begin
          word_written(din_held, rise);
          din_holding = 0;
        end
        wait_until(rise + round_ps(din_period / 2.0));
        din_clk = 0;
      end
      // The input port holds the last word until the next din_clk edge, as after any word
      din_slot = slot + fill_count - 1;
      din_edges += fill_count;
      words_written += fill_count - 1;
      din_held = fill_word;
      din_holding = 1;
      filling = 0;
    end
  end

  // Model every word that the FIFO takes while the bench knows it is open
  typedef struct {
    longint sample;
    bit [4:0] source;
    longint c0;
    bit zero_settings;
    bit optional;
  } expected_frame_t;

  typedef struct {
    longint sample;
    bit [4:0] source;
    longint load;
    bit stretched;
  } observed_frame_t;

  typedef enum {FRAME_DROPPED, FRAME_SENT, FRAME_UNDECIDED} frame_outcome_t;

  bit tracking = 0;
  longint word_c0[65536];
  expected_frame_t expected_frames[$];
  longint words_written = 0;
  int frames_dropped = 0;
  longint trigger_c0[$];
  longint trigger_words[$];
  bit [4:0] trigger_sources[$];
  frame_outcome_t trigger_outcomes[$];

  // Last trigger whose frame may be on the bus, as a count of the words that the model took
  longint bus_word = -2 * FRAME_CYCLES;
  bit bus_load_known = 1;

  // Words held back from the model while the word that a command meets in mid-traffic is not known: the word that a
  // force meets, named by its frame, and the word that carries an arm, named by TRIG_TIME when that word triggers.
  // The held words then go to the model with each command on its word, and the frames seen meanwhile are checked.
  bit deferring = 0;
  bit force_open = 0;
  bit arm_open = 0;
  bit [31:0] deferred_words[$];
  longint deferred_c0[$];
  longint deferred_first = 0;
  longint forced_index = -1;
  longint armed_index = -1;
  longint forced_reach = -1;
  longint passed_reach = -1;
  observed_frame_t held_frames[$];

  function automatic void start_deferring(bit force_unknown, bit arm_unknown);
    deferring = 1;
    force_open = force_unknown;
    arm_open = arm_unknown;
    deferred_first = model.time_base;
    forced_index = -1;
    armed_index = -1;
  endfunction

  function automatic void release_deferred();
    bit waiting = model.force_waiting;
    model.force_waiting = 0;
    deferring = 0;
    force_open = 0;
    arm_open = 0;
    foreach (deferred_words[i]) begin
      if (i == forced_index) model.force_waiting = waiting;
      if (i == armed_index) void'(model.execute(1, ADDRESS_COMMAND, COMMAND_ARM));
      model_word(deferred_words[i], deferred_c0[i]);
    end
    deferred_words.delete();
    deferred_c0.delete();
    foreach (held_frames[i]) check_frame(held_frames[i]);
    held_frames.delete();
  endfunction

  // Find the forced word from the frame's time, and keep where it and the word before it reached the sequencer
  function automatic void resolve_force(longint sample);
    longint index = (sample >> 1) - deferred_first;
    force_open = 0;
    if (sample % 2 != 0) failure($sformatf("forced trigger time %0d is not a sample 0 time", sample));
    if (index < 0 || index >= deferred_words.size())
      failure($sformatf("forced trigger time %0d names no word taken after the force was sent", sample));
    else begin
      forced_index = index;
      forced_reach = deferred_c0[index] + 7;
      passed_reach = index > 0 ? deferred_c0[index - 1] + 7 : -1;
    end
    if (!arm_open) release_deferred();
  endfunction

  // Find the arm word from the trigger time that it set, with the force dropped if no forced frame came
  function automatic void resolve_arm(longint sample);
    longint index = (sample >> 1) - deferred_first;
    arm_open = 0;
    force_open = 0;
    if (sample % 2 != 0) failure($sformatf("the arm word's trigger time %0d is not a sample 0 time", sample));
    if (index < 0 || index >= deferred_words.size())
      failure($sformatf("trigger time %0d names no word taken after the arm was sent", sample));
    else armed_index = index;
    release_deferred();
  endfunction

  function automatic void word_written(bit [31:0] word, longint at);
    longint edges_so_far = core_count + ((core_enable && core_next <= at) ? 1 : 0);
    longint c0 = edges_so_far + 3;
    bit known = core_enable && latency_known;
    if (c0 <= last_c0) begin
      c0 = last_c0 + 1;
      known = 0;
    end
    last_c0 = c0;
    fifo_reads.push_back(c0);
    words_written++;
    if (!tracking) return;
    if (deferring) begin
      deferred_words.push_back(word);
      deferred_c0.push_back(known ? c0 : -1);
      return;
    end
    model_word(word, known ? c0 : -1);
  endfunction

  // Decide whether the bus sends a trigger's frame. Each word takes at least one core cycle, so a trigger FRAME_CYCLES
  // words after the last frame is sent even where c0 is not known; closer than that, only c0 decides.
  function automatic frame_outcome_t frame_outcome(longint c0, longint word_index);
    bit clear = word_index - bus_word >= FRAME_CYCLES;
    if (c0 >= 0 && (bus_load_known || clear)) begin
      // Here the last frame loaded FRAME_CYCLES or more cycles back
      if (!bus_load_known) model.frame_load = c0 + TRIGGER_LATENCY - FRAME_CYCLES;
      bus_load_known = 1;
      if (!model.frame_sent(c0)) return FRAME_DROPPED;
      bus_word = word_index;
      return FRAME_SENT;
    end
    bus_word = word_index;
    bus_load_known = 0;
    return clear ? FRAME_SENT : FRAME_UNDECIDED;
  endfunction

  function automatic void bus_reset();
    bus_word = -2 * FRAME_CYCLES;
    bus_load_known = 1;
  endfunction

  function automatic void model_word(bit [31:0] word, longint c0);
    word_c0[model.time_base % 65536] = c0;
    model.take_word(word);
    while (model.triggers.size() != 0) begin
      trigger_t fired = model.triggers.pop_front();
      expected_frame_t frame;
      frame_outcome_t outcome;
      bit zero = model.glitch == 0;
      foreach (model.deskew[c]) if (model.deskew[c] != 0) zero = 0;
      frame.sample = fired.sample;
      frame.source = fired.source;
      frame.c0 = word_c0[fired.word % 65536];
      frame.zero_settings = zero;
      outcome = frame_outcome(frame.c0, model.words_taken - 1);
      trigger_c0.push_back(frame.c0);
      trigger_words.push_back(fired.word);
      trigger_sources.push_back(fired.source);
      trigger_outcomes.push_back(outcome);
      if (outcome == FRAME_DROPPED) begin
        frames_dropped++;
        note($sformatf("trigger source %0d time %0d sends no frame: its first beat falls %0d core cycles after that of the frame on the bus",
                       frame.source, frame.sample, frame.c0 + TRIGGER_LATENCY - model.frame_load));
        continue;
      end
      frame.optional = outcome == FRAME_UNDECIDED;
      if (frame.optional) note($sformatf("trigger source %0d time %0d may or may not send a frame", frame.source, frame.sample));
      expected_frames.push_back(frame);
    end
  endfunction

  // Trigger bus: frames, latency, bus timing
  longint trg_last_rise = -1;
  longint trg_last_fall = -1;
  longint trg_period_last = 0;
  longint trg_period_before = 0;
  longint trg_change = 0;
  bit trg_checked = 0;
  int beat = -1;
  bit [5:0] beats[6];
  longint frame_load = 0;
  longint bus_first_beat = -2 * FRAME_CYCLES;
  bit frame_stretched = 0;
  int frames_seen = 0;
  int frames_stretched = 0;
  int frames_direct = 0;
  longint last_latency = -1;
  longint frame_loads[$];
  longint frame_words[$];
  bit print_latency = 1;
  bit trg_high[4096];

  // Every change of trg_data is sampled by the next trg_clk rising edge, so a change may not follow one that no rising
  // edge has sampled yet
  always @(trg_data) begin
    if (trg_checked && rst_n) begin
      if (core_count == 0 || core_rise[core_count % 1024] != now_ps())
        failure($sformatf("trg_data changed to 0x%0h away from a core_clk rising edge", trg_data));
      if (trg_change != 0 && trg_change > trg_last_rise)
        failure($sformatf("trg_data changed to 0x%0h %0d ps after a change that no trg_clk rising edge sampled",
                          trg_data, now_ps() - trg_change));
      trg_change = now_ps();
    end
  end

  // Keep the trg_clk level at each core_clk rising edge
  always @(posedge core_clk) trg_high[core_count % 4096] = trg_clk;

  always @(negedge rst_n) begin
    trg_last_rise = -1;
    trg_last_fall = -1;
    beat = -1;
    bus_first_beat = -2 * FRAME_CYCLES;
    trg_change = 0;
  end

  always @(negedge trg_clk) begin
    if (trg_checked && rst_n && trg_last_rise >= 0 && now_ps() - trg_last_rise < round_ps(core_period) - 2)
      failure($sformatf("trg_clk high for %0d ps, under one core cycle", now_ps() - trg_last_rise));
    trg_last_fall = rst_n ? now_ps() : -1;
  end

  always @(posedge trg_clk) begin
    longint now;
    bit [6:0] value;
    now = now_ps();
    value = trg_data;
    if (trg_checked && rst_n) begin
      if (trg_last_rise >= 0 && now - trg_last_rise < round_ps(2 * core_period) - 2)
        failure($sformatf("trg_clk period of %0d ps, under two core cycles", now - trg_last_rise));
      if (trg_last_fall >= 0 && now - trg_last_fall < round_ps(core_period) - 2)
        failure($sformatf("trg_clk low for %0d ps, under one core cycle", now - trg_last_fall));
      if (trg_change != 0 && trg_change > trg_last_rise
          && (trg_change > now - round_ps(1.5 * core_period) + 2 || trg_change < now - round_ps(1.5 * core_period) - 2))
        failure($sformatf("trg_data changed %0d ps before the trg_clk rising edge, not 1.5 core cycles", now - trg_change));
      if (trg_last_rise >= 0) begin
        trg_period_before = trg_period_last;
        trg_period_last = now - trg_last_rise;
      end
      trigger_beat(value, now);
    end
    trg_last_rise = rst_n ? now : -1;
  end

  // A frame holds the bus whole: every beat after the first comes one trg_clk period of two core cycles later, without trg_data[6]
  function automatic void trigger_beat(bit [6:0] value, longint now);
    if (beat >= 0) begin
      if (trg_period_last < round_ps(2 * core_period) - 2 || trg_period_last > round_ps(2 * core_period) + 2)
        failure($sformatf("trg_clk period of %0d ps before beat %0d of a trigger frame, not two core cycles", trg_period_last, beat));
      if (!value[6]) begin
        beats[beat] = value[5:0];
        beat++;
        if (beat == 6) begin
          beat = -1;
          trigger_frame_done();
        end
        return;
      end
      failure($sformatf("trigger frame cut after %0d beats: trg_data[6] set where beat %0d was due (0x%0h)", beat, beat, value));
    end else begin
      if (value == 0) return;
      if (!value[6]) begin
        failure($sformatf("trigger bus not zero when idle: 0x%0h", value));
        return;
      end
    end
    frame_begin(value, now);
  endfunction

  function automatic void frame_begin(bit [6:0] value, longint now);
    frame_load = core_count - 1;
    if (core_rise[frame_load % 1024] < now - round_ps(1.5 * core_period) - 2
        || core_rise[frame_load % 1024] > now - round_ps(1.5 * core_period) + 2)
      failure("trg_clk rising edge is not 1.5 core cycles after a core_clk rising edge");
    if (frame_load - bus_first_beat < FRAME_CYCLES)
      failure($sformatf("first beats of two trigger frames %0d core cycles apart, under the %0d that a frame holds the bus",
                        frame_load - bus_first_beat, FRAME_CYCLES));
    bus_first_beat = frame_load;
    frame_stretched = trg_period_last > round_ps(2.5 * core_period) || trg_period_before > round_ps(2.5 * core_period);
    beats[0] = value[5:0];
    beat = 1;
  endfunction

  function automatic void trigger_frame_done();
    observed_frame_t frame;
    frame.sample = {beats[5], beats[4], beats[3], beats[2], beats[1]};
    frame.source = beats[0][4:0];
    frame.load = frame_load;
    frame.stretched = frame_stretched;
    frames_seen++;
    if (beats[0][5] || beats[5][5]) failure("trigger frame has a reserved bit set");
    frame_loads.push_back(frame.load);
    frame_words.push_back(frame.sample >> 1);
    if (deferring) begin
      held_frames.push_back(frame);
      if (force_open && frame.source == SOURCE_FORCED) resolve_force(frame.sample);
      return;
    end
    check_frame(frame);
  endfunction

  function automatic void check_frame(observed_frame_t frame);
    expected_frame_t expected;

    // Pass over undecided triggers that sent no frame
    while (expected_frames.size() != 0 && expected_frames[0].optional
           && (expected_frames[0].sample != frame.sample || expected_frames[0].source != frame.source))
      void'(expected_frames.pop_front());
    if (expected_frames.size() == 0) begin
      failure($sformatf("unexpected trigger frame: source %0d, time %0d", frame.source, frame.sample));
      return;
    end
    expected = expected_frames.pop_front();
    if (frame.source != expected.source) mismatch("trigger frame source", expected.source, frame.source);
    if (frame.sample != expected.sample) mismatch("trigger frame time", expected.sample, frame.sample);
    if (expected.c0 >= 0) begin
      last_latency = frame.load - expected.c0;
      if (last_latency != TRIGGER_LATENCY) mismatch("trigger latency in core cycles", TRIGGER_LATENCY, last_latency);
      if (frame.stretched) frames_stretched++;
      else frames_direct++;
      note($sformatf("trigger frame source %0d time %0d, latency %0d cycles, bus phase %s", frame.source, frame.sample, last_latency,
                     frame.stretched ? "stretched" : "direct"));
      if (expected.zero_settings && print_latency) $display("FIGURE trigger_latency_cycles %0d", last_latency);
    end else note($sformatf("trigger frame source %0d time %0d", frame.source, frame.sample));
  endfunction

  // Neighbouring chips: shift while framed, answer each command with its data inverted
  function automatic bit [47:0] neighbour_reply(bit [47:0] command);
    return {3'b000, 13'b0, ~command[31:0]};
  endfunction

  always @(posedge ring_clk) begin
    if (ring_frame) begin
      before_register <= {before_register[46:0], host_out};
      after_register <= {after_register[46:0], ring_dout};
      before_framed <= 1;
      after_framed <= 1;
    end else begin
      if (before_framed) before_register <= neighbour_reply(before_register);
      if (after_framed) after_register <= neighbour_reply(after_register);
      before_framed <= 0;
      after_framed <= 0;
    end
  end

  // Bench procedures, kept as methods so that Verilator does not inline them at every call
  class bench;

  // Ring shifting: ring_frame and ring_din change on the falling edge
  longint ring_end = -100;
  int ring_gap = RING_LOW_CYCLES;

  function automatic void push48(ref bit bits[$], input bit [47:0] value);
    for (int i = 47; i >= 0; i--) bits.push_back(value[i]);
  endfunction

  function automatic bit [47:0] pull48(ref bit bits[$], input int offset);
    bit [47:0] value;
    for (int i = 0; i < 48; i++) value[47 - i] = bits[offset + i];
    return value;
  endfunction

  task automatic ring_shift(ref bit bits[$], ref bit received[$]);
    received.delete();
    @(negedge ring_clk);
    while (ring_count < ring_end + ring_gap - 1) @(negedge ring_clk);
    ring_frame = 1;
    foreach (bits[i]) begin
      host_out = bits[i];
      received.push_back(host_in);
      @(negedge ring_clk);
    end
    ring_frame = 0;
    host_out = 0;
    ring_end = ring_count + 1;
  endtask

  // Ring commands, each reply checked in the next frame
  bit [47:0] before_sent = 0;
  bit [47:0] after_sent = 0;
  bit before_known = 0;
  bit after_known = 0;
  bit expect_valid = 0;
  reply_t expect_reply;
  string expect_label;
  bit core_in_reset = 0;
  bit [31:0] read_value;
  bit [47:0] last_command = 0;
  int ring_frames = 0;

  function automatic bit [47:0] neighbour_command();
    return {1'b0, 15'(random_below(32768)), 16'(random_below(65536)), 16'(random_below(65536))};
  endfunction

  task automatic ring_command(bit [47:0] command, output bit [47:0] reply);
    bit bits[$];
    bit received[$];
    bit [47:0] after_command = neighbour_command();
    bit [47:0] before_command = neighbour_command();
    int offset = 0;
    if (chain_after) push48(bits, after_command);
    push48(bits, command);
    if (chain_before) push48(bits, before_command);
    ring_shift(bits, received);
    ring_frames++;
    if (chain_after) begin
      bit [47:0] got = pull48(received, 0);
      if (after_known && got != neighbour_reply(after_sent)) mismatch("reply of the chip after dut", neighbour_reply(after_sent), got);
      offset = 48;
    end
    reply = pull48(received, offset);
    if (chain_before) begin
      bit [47:0] got = pull48(received, offset + 48);
      if (before_known && got != neighbour_reply(before_sent))
        mismatch("reply of the chip before dut", neighbour_reply(before_sent), got);
    end
    after_sent = after_command;
    before_sent = before_command;
    after_known = chain_after;
    before_known = chain_before;
  endtask

  function automatic void judge(bit [47:0] reply);
    if (!expect_valid) return;
    if (reply == last_command && {expect_reply.status, 13'b0, expect_reply.data} != last_command) begin
      failure($sformatf("%s: the frame returned the previous command 0x%012h unchanged, so no reply was loaded at its end",
                        expect_label, reply));
      return;
    end
    if (reply[47:45] != expect_reply.status)
      failure($sformatf("%s: status expected %s, observed %s (reply 0x%012h)", expect_label, status_name(expect_reply.status),
                        status_name(reply[47:45]), reply));
    if (reply[44:32] != 0) begin
      reply_field_errors++;
      if (reply_field_errors <= 3) mismatch($sformatf("%s reply bits 44:32 (reply 0x%012h)", expect_label, reply), 0, reply[44:32]);
      else errors++;
    end
    if (reply[47:45] == expect_reply.status && ((reply[31:0] ^ expect_reply.data) & expect_reply.mask) != 0)
      mismatch($sformatf("%s data under mask 0x%08h", expect_label, expect_reply.mask), expect_reply.data & expect_reply.mask,
               reply[31:0] & expect_reply.mask);
  endfunction

  function automatic string register_name(bit [14:0] address);
    if (address >= ADDRESS_LOG) return $sformatf("LOG[%0d][%0d]", (address - ADDRESS_LOG) / 256, (address - ADDRESS_LOG) % 256);
    case (address)
      ADDRESS_ID: return "ID";
      ADDRESS_CONTROL: return "CONTROL";
      ADDRESS_COMMAND: return "COMMAND";
      ADDRESS_STATUS: return "STATUS";
      ADDRESS_DROP_COUNT: return "DROP_COUNT";
      ADDRESS_TIME: return "TIME";
      ADDRESS_TRIG_TIME: return "TRIG_TIME";
      ADDRESS_TRIG_SOURCE: return "TRIG_SOURCE";
      ADDRESS_POST_COUNT: return "POST_COUNT";
      default: return $sformatf("register 0x%04h", address);
    endcase
  endfunction

  // One command: returns the reply of the previous one, and computes the expected reply of this one at its frame end
  task automatic access(bit write, bit [14:0] address, bit [31:0] data, bit [31:0] care = 32'hFFFFFFFF);
    shift_command(write, address, data);
    expect_command(write, address, data, care);
  endtask

  task automatic shift_command(bit write, bit [14:0] address, bit [31:0] data);
    bit [47:0] reply;
    ring_command({write, address, data}, reply);
    judge(reply);
    last_command = {write, address, data};
    read_value = reply[31:0];
    expect_label = $sformatf("%s %s", write ? "write" : "read", register_name(address));
  endtask

  function automatic void expect_command(bit write, bit [14:0] address, bit [31:0] data, bit [31:0] care = 32'hFFFFFFFF);
    if (core_in_reset) begin
      expect_reply.status = REPLY_NOT_READY;
      expect_reply.data = 0;
      expect_reply.mask = 32'hFFFFFFFF;
    end else begin
      expect_reply = model.execute(write, address, data);
      if (expect_reply.status == REPLY_OK && !write) expect_reply.mask &= care;
    end
    expect_valid = 1;
  endfunction

  // Configuration is written while stopped or frozen, so an armed acquisition is stopped first
  task automatic write_register(bit [14:0] address, bit [31:0] data);
    if (address != ADDRESS_COMMAND && address != ADDRESS_CONTROL && !core_in_reset
        && (model.state == ARMED || model.state == POST || model.arm_pending)) access(1, ADDRESS_COMMAND, COMMAND_STOP);
    access(1, address, data);
  endtask

  task automatic check_register(bit [14:0] address, bit [31:0] care = 32'hFFFFFFFF);
    access(0, address, 0, care);
  endtask

  // Read a value that the bench needs now: the register, then a read of ID that brings its reply
  task automatic read_register(bit [14:0] address, output bit [31:0] value, input bit [31:0] care = 32'hFFFFFFFF);
    access(0, address, 0, care);
    access(0, ADDRESS_ID, 0);
    value = read_value;
  endtask

  task automatic flush_ring();
    access(0, ADDRESS_ID, 0);
  endtask

  // Wave of samples, sent as words of two samples
  bit [15:0] levels_now = 0;
  bit [15:0] wave[];
  longint wave_origin = 0;

  function automatic void wave_start(int samples);
    wave = new[samples + (samples % 2)];
    foreach (wave[i]) wave[i] = levels_now;
  endfunction

  function automatic void wave_level(int channel, int from, bit value);
    for (int i = from; i < wave.size(); i++) wave[i][channel] = value;
  endfunction

  function automatic void wave_toggle(int channel, int from);
    for (int i = from; i < wave.size(); i++) wave[i][channel] = !wave[i][channel];
  endfunction

  function automatic void wave_pulse(int channel, int from, int width);
    for (int i = from; i < from + width && i < wave.size(); i++) wave[i][channel] = !wave[i][channel];
  endfunction

  function automatic longint next_word_time();
    return longint'(model.time_base) + (din_holding ? 1 : 0) + din_queue.size();
  endfunction

  // Words sent after a command wait out its round trip, so that the command has executed before the pending word goes in
  task automatic await_commands();
    while (ring_count < ring_end + RING_LOW_CYCLES) @(posedge ring_clk);
  endtask

  task automatic wave_send();
    await_commands();
    wave_origin = 2 * next_word_time();
    for (int i = 0; i < wave.size(); i += 2) din_queue.push_back({wave[i + 1], wave[i]});
    levels_now = wave[wave.size() - 1];
    din_kick++;
  endtask

  task automatic settle_levels(bit [15:0] levels);
    await_commands();
    if (levels != levels_now) begin
      din_queue.push_back({levels, levels});
      levels_now = levels;
      din_kick++;
    end
  endtask

  task automatic hold_words(int count);
    await_commands();
    for (int i = 0; i < count; i++) din_queue.push_back({levels_now, levels_now});
    din_kick++;
  endtask

  // Wait until every queued word is in and the pipeline and trigger bus are idle
  task automatic quiet(int cycles = 60);
    while (din_queue.size() != 0 || din_active) @(din_kick);
    wait_ns(cycles * core_period / 1000.0);
    if (beat >= 0) wait_ns(16 * core_period / 1000.0);
    begin
      int missing = 0;
      int first = 0;
      foreach (expected_frames[i])
        if (!expected_frames[i].optional) begin
          if (missing == 0) first = i;
          missing++;
        end
      if (missing != 0)
        failure($sformatf("%0d expected trigger frames did not appear, first: source %0d time %0d", missing,
                          expected_frames[first].source, expected_frames[first].sample));
      expected_frames.delete();
    end
  endtask

  // Directed cases
  typedef struct {
    int unit;
    int setup;
    int data;
    int clock;
    bit fired;
  } setup_case_t;

  setup_case_t setup_cases[] = '{
    '{0, 2, 81, 82, 1}, '{0, 1, 81, 82, 0}, '{0, 1, 82, 82, 1}, '{0, 0, 82, 82, 0}, '{0, 2, 80, 82, 0}, '{0, 3, 80, 82, 1},
    '{0, 2, 82, 83, 1}, '{0, 1, 83, 83, 1}, '{0, 3, 81, 83, 1}, '{0, 2, 81, 83, 0}, '{2, 3, 81, 83, 1}
  };

  bit [14:0] read_only[] = '{15'h0000, 15'h0003, 15'h0004, 15'h0005, 15'h0006, 15'h0007, 15'h0012, 15'h0013, 15'h0017, 15'h0070,
                              15'h0080, 15'h0087, 15'h4000, 15'h47FF};
  bit [14:0] unused[] = '{15'h000D, 15'h000F, 15'h0010 + 15'h0004 * SH_UNITS, 15'h001C, 15'h003F, 15'h0043, 15'h005F, 15'h0069,
                           15'h006F, 15'h0071, 15'h0088, 15'h3FFF, 15'h4800, 15'h7FFF};

  // Configuration tasks
  function automatic bit [47:0] with_term(bit [47:0] terms, int channel, bit [2:0] term);
    terms[3 * channel +: 3] = term;
    return terms;
  endfunction

  task automatic set_unit(int unit, int clock, bit falling, bit enable, int setup, int hold);
    write_register(ADDRESS_SH_BASE + 4 * unit, {26'b0, enable, falling, 4'(clock)});
    write_register(ADDRESS_SH_BASE + 4 * unit + 1, {4'b0, 12'(hold), 4'b0, 12'(setup)});
  endtask

  task automatic set_recognizer(int r, bit [47:0] terms, int duration);
    write_register(ADDRESS_REC_BASE + 4 * r, {8'b0, terms[23:0]});
    write_register(ADDRESS_REC_BASE + 4 * r + 1, {8'b0, terms[47:24]});
    write_register(ADDRESS_REC_BASE + 4 * r + 2, 32'(duration));
  endtask

  task automatic clear_recognizers();
    for (int r = 0; r < RECOGNIZERS; r++) begin
      bit clear = model.rec_duration[r] != 0;
      foreach (model.rec_term[r][c]) if (model.rec_term[r][c] != 0) clear = 1;
      if (clear) set_recognizer(r, 0, 0);
    end
  endtask

  task automatic set_step(int s, int source, int count);
    write_register(ADDRESS_SEQ_STEP + s, {12'b0, 4'(source), 16'(count)});
  endtask

  task automatic set_deskew(bit [3:0] delays[16]);
    bit [31:0] low;
    bit [31:0] high;
    for (int c = 0; c < 8; c++) begin
      low[4 * c +: 4] = delays[c];
      high[4 * c +: 4] = delays[c + 8];
    end
    write_register(ADDRESS_DESKEW_LOW, low);
    write_register(ADDRESS_DESKEW_HIGH, high);
  endtask

  task automatic command(bit [31:0] bits);
    write_register(ADDRESS_COMMAND, bits);
  endtask

  // Arm while no word is on its way, so the arm word is known
  task automatic arm();
    quiet();
    command(COMMAND_ARM);
  endtask

  task automatic check_results();
    check_register(ADDRESS_STATUS);
    check_register(ADDRESS_TRIG_TIME);
    check_register(ADDRESS_TRIG_SOURCE);
    for (int u = 0; u < SH_UNITS; u++) begin
      check_register(ADDRESS_SH_BASE + 4 * u + 2);
      check_register(ADDRESS_SH_BASE + 4 * u + 3);
    end
  endtask

  task automatic check_pointers();
    for (int k = 0; k < LOGS; k++) check_register(ADDRESS_LOG_POINTER + k);
  endtask

  // Read the entries that the model knows, oldest first, at most limit of them per log
  task automatic check_logs(int limit = 256);
    for (int k = 0; k < LOGS; k++) begin
      int count = model.log_wrap[k] ? LOG_DEPTH : model.log_pointer[k];
      int first = model.log_wrap[k] ? model.log_pointer[k] : 0;
      for (int i = 0; i < count && i < limit; i++) check_register(ADDRESS_LOG + LOG_DEPTH * k + (first + count - 1 - i) % LOG_DEPTH);
    end
  endtask

  // Take the time base, drops and FIFO state from the chip after a stretch that the model did not follow
  task automatic resync(bit [15:0] levels);
    bit [31:0] value;
    bit known_before = model.drops_known;
    model.time_known = 0;
    model.drops_known = 0;
    model.input_ready_known = 0;
    read_register(ADDRESS_DROP_COUNT, value);
    if (known_before) model.note_drops(value[15:0]);
    else model.set_drops(value[15:0]);
    read_register(ADDRESS_TIME, value);
    model.settle(levels, value[27:0]);
    read_register(ADDRESS_STATUS, value, ~(32'h1 << STATUS_OVERFLOW) & ~(32'h1 << STATUS_INPUT_READY) & ~(32'h1 << STATUS_GAP));
    model.set_input_ready(value[STATUS_INPUT_READY]);
    model.overflow = value[STATUS_OVERFLOW];
    if (!model.gap_known) begin
      model.gap = value[STATUS_GAP];
      model.gap_known = 1;
    end
    if (!value[STATUS_INPUT_READY]) failure("STATUS.input_ready is 0 after the FIFO had time to reopen");
    tracking = 1;
  endtask

  // Reset pulse on rst_n at its minimum length
  task automatic chip_reset(real low_ns = 160.0);
    tracking = 0;
    rst_n = 0;
    din_holding = 0;
    expected_frames.delete();
    model.chip_reset();
    bus_reset();
    expect_valid = 0;
    before_known = 0;
    after_known = 0;
    ring_end = -100;
    wait_ns(low_ns);
    rst_n = 1;
  endtask

  task automatic power_up();
    note("power-up reset");
    rst_n = 0;
    // Run din_clk 1 ps behind core_clk, so that edges of the common start resolve as the specification orders them
    core_start(100000);
    din_origin = 100001;
    wait_ns(300.0);
    chip_reset();
    hold_words(40);
    quiet();
    resync(levels_now);
    skarn_model_pkg::sram_protocol_checked = 1;
    trg_checked = 1;
  endtask

  task automatic report_counts(string what);
    string text = what;
    for (int u = 0; u < SH_UNITS; u++) text = {text, $sformatf(" setup%0d=%0d hold%0d=%0d", u, model.setup_count[u], u, model.hold_count[u])};
    note(text);
  endtask

  // ---------------------------------------------------------------- workload
  task automatic test_workload();
    bit [15:0] phase = 16'hA5C3;
    bit [31:0] value;
    longint peak_start;
    longint setup_before[SH_UNITS];
    longint hold_before[SH_UNITS];
    power_up();
    note("configuring every unit for the sustained peak");
    write_register(ADDRESS_CHANNEL_ENABLE, 32'hFFFF);
    for (int u = 0; u < SH_UNITS; u++) set_unit(u, (9 * u) % CHANNELS, u % 2, 1, 3 + 3 * u, 3 + u);
    for (int r = 0; r < RECOGNIZERS; r++) begin
      bit [47:0] terms = with_term(0, r, r % 2 ? TERM_FALLING : TERM_RISING);
      terms = with_term(terms, r + 8, TERM_EITHER);
      set_recognizer(r, terms, 0);
    end
    for (int s = 0; s < 7; s++) set_step(s, s, 400);
    set_step(7, 9, 700);
    write_register(ADDRESS_SEQ_CONTROL, 7);
    write_register(ADDRESS_POST_COUNT, 65535);
    levels_now = ~phase;
    hold_words(1);
    arm();
    note("every channel toggling each sample, all logs written each word");
    await_commands();
    peak_start = now_ps();
    $display("FIGURE peak_start_ns %0d", peak_start / 1000);
    foreach (setup_before[u]) begin
      setup_before[u] = model.setup_count[u];
      hold_before[u] = model.hold_count[u];
    end
    for (int i = 0; i < 4000; i++) din_queue.push_back({~phase, phase});
    din_kick++;
    wait_ns(3000.0);
    check_register(ADDRESS_STATUS, ~32'h3);
    check_register(ADDRESS_LOG + 3 * LOG_DEPTH + 17);
    check_register(ADDRESS_LOG + 7 * LOG_DEPTH);
    flush_ring();

    // End the window once the words before the last sampled one have passed the pipeline to the logs
    while (din_queue.size() != 0 || din_active) @(din_kick);
    wait_ns(12 * core_period / 1000.0);
    $display("FIGURE peak_end_ns %0d", now_ps() / 1000);
    quiet();
    levels_now = ~phase;
    model_says(model.trig_valid && model.state == POST, "the workload sequence triggers and logs on");
    check_register(ADDRESS_STATUS);
    check_register(ADDRESS_LOG + 5);
    command(COMMAND_STOP);
    report_counts("events in the peak run:");

    // Hold the peak to its definition: every unit armed and flagging during the sustained load
    foreach (setup_before[u])
      if (model.setup_count[u] == setup_before[u] || model.hold_count[u] == hold_before[u])
        failure($sformatf("setup/hold unit %0d flagged no setup or no hold event in the peak", u));
    note($sformatf("model trigger at sample %0d, logs at pointer %0d wrap %0d", model.trig_time, model.log_pointer[0], model.log_wrap[0]));
    check_results();
    check_pointers();
    check_register(ADDRESS_TIME);
    check_logs(6);
    flush_ring();
  endtask

  // ---------------------------------------------------------------- saturate
  task automatic test_saturate();
    longint first_load;
    longint second_load;
    longint first_word;
    longint second_word;
    din_period = 6000.0;
    fifo_gate = 1;
    latency_known = 0;
    print_latency = 0;
    power_up();
    note("din_clk at 6 ns with the FIFO held between half and full");
    set_recognizer(0, with_term(0, 15, TERM_RISING), 0);
    set_step(0, 0, 1);
    write_register(ADDRESS_POST_COUNT, 0);
    arm();
    wave_start(2 * 2400);
    wave_level(15, 2 * 100, 1);
    wave_level(15, 2 * 160, 0);
    wave_level(15, 2 * 2300, 1);
    wave_send();
    while (din_queue.size() > 1200) @(din_kick);
    note("arming again while the FIFO stays full");
    command(COMMAND_ARM);
    flush_ring();
    quiet();
    check_results();
    check_register(ADDRESS_DROP_COUNT);
    flush_ring();
    if (frame_loads.size() != 2) failure($sformatf("saturate expected 2 trigger frames, saw %0d", frame_loads.size()));
    else begin
      real ratio = real'(frame_loads[1] - frame_loads[0]) / real'(frame_words[1] - frame_words[0]);
      note($sformatf("first beats at core edges %0d and %0d, words %0d and %0d", frame_loads[0], frame_loads[1], frame_words[0],
                     frame_words[1]));
      if (frame_words[1] - frame_words[0] < 2000) failure("saturate triggers are less than 2,000 words apart");
      $display("FIGURE cycles_per_word %0.4f", ratio);
    end
  endtask

  // ---------------------------------------------------------------- triggers closer than a frame
  int close_dropped_low = 0;
  int close_dropped_high = 0;
  int close_sent = 0;
  int close_forced = 0;
  longint close_c0[$];
  int close_armed = -1;
  longint close_distance = -1;
  bit close_first_high = 0;
  longint close_first_word = -1;

  // Re-arm in mid-traffic. Word 0 is the word that waited in the input register, and words 1 to 40 carry channel 0
  // high from word rise on. They start STREAM_LEAD ring cycles before the arm's frame ends, delayed by delay din
  // periods. The frame starts on a ring_clk edge of the given parity, so that cases of one parity meet the same phases
  // of the three clocks, which repeat every 80 ns, and their arm lands on the same din_clk edge. The arm word
  // triggers at its sample 0, close behind the trigger of a word taken before it.
  task automatic rearm_in_traffic(int rise, int delay, bit force_waits, int parity);
    longint frame_end;
    longint round_trip;
    bit [31:0] value;
    longint armed;
    await_commands();

    // Align the frame to the clocks
    do @(posedge ring_clk); while (ring_count % 2 != parity);
    start_deferring(force_waits, 1);
    trigger_c0.delete();
    trigger_words.delete();
    trigger_sources.delete();
    trigger_outcomes.delete();
    // The frame starts at the next falling edge, and ring_frame falls 48 falling edges later
    fork
      begin
        repeat (48 + 1 - STREAM_LEAD) @(negedge ring_clk);
        wait_ns(delay * din_period / 1000.0);
        for (int i = 1; i <= 40; i++) din_queue.push_back(i >= rise ? 32'h0001_0001 : 32'h0);
        din_kick++;
      end
    join_none
    shift_command(1, ADDRESS_COMMAND, COMMAND_ARM);
    expect_reply = '{REPLY_OK, 0, 32'hFFFFFFFF};
    expect_valid = 1;
    @(posedge ring_clk);
    frame_end = core_count;
    repeat (RING_LOW_CYCLES) @(posedge ring_clk);
    round_trip = core_count;
    quiet();
    levels_now = 16'h0001;

    // Read TRIG_TIME, which names the arm word, before the model can say what it holds
    shift_command(0, ADDRESS_TRIG_TIME, 0);
    expect_valid = 0;
    shift_command(0, ADDRESS_STATUS, 0);
    value = read_value;
    armed = longint'(value[28:1]) - deferred_first;
    close_c0 = deferred_c0;
    close_armed = int'(armed);
    if (deferring && armed >= 0 && armed < deferred_c0.size()) begin
      if (deferred_c0[armed] <= frame_end)
        failure($sformatf("the arm word was taken at core edge %0d, before the arm's frame ended at %0d", deferred_c0[armed], frame_end));
      if (armed > 0 && deferred_c0[armed - 1] > round_trip)
        failure($sformatf("the word before the arm word was taken at core edge %0d, after the round trip ended at %0d",
                          deferred_c0[armed - 1], round_trip));
      if (force_open && deferred_c0[0] + 7 <= frame_end)
        failure("no forced frame, although the word after the force reached the sequencer before the arm's frame ended");
    end
    resolve_arm(value[28:0]);
    expect_command(0, ADDRESS_STATUS, 0);
    if (value[28:0] != model.trig_time) mismatch("TRIG_TIME read before the arm word was known", model.trig_time, value[28:0]);
    check_register(ADDRESS_TRIG_SOURCE);
    model_says(model.state == FROZEN && model.trig_valid && model.trig_source == 0 && model.trig_time == 2 * (deferred_first + armed),
               "the arm word triggers at its sample 0 and acquisition freezes");

    // Report where the arm word's first beat fell against the frame before it
    close_distance = -1;
    if (trigger_c0.size() == 2) begin
      longint distance = trigger_c0[1] - trigger_c0[0];
      bit high = trg_high[(trigger_c0[1] + TRIGGER_LATENCY) % 4096];
      bit first_high = trg_high[(trigger_c0[0] + TRIGGER_LATENCY) % 4096];
      bit sent = trigger_outcomes[1] != FRAME_DROPPED;
      string first = "trigger";
      string level = "low";
      string outcome = "not sent";
      if (trigger_sources[0] == SOURCE_FORCED && !sent) close_forced++;
      if (!sent && high) close_dropped_high++;
      if (!sent && !high) close_dropped_low++;
      if (sent && distance == FRAME_CYCLES) close_sent++;
      if (trigger_sources[0] == SOURCE_FORCED) first = "forced";
      if (high) level = "high";
      if (sent) outcome = "sent";
      close_distance = distance;
      close_first_high = first_high;
      close_first_word = trigger_words[0];
      note($sformatf("arm word %0d words after the %s word: first beat due %0d core cycles after the frame before, with trg_clk %s, frame %s",
                     deferred_first + armed - trigger_words[0], first, distance, level, outcome));
      note($sformatf("the frame before has trigger time %0d and loaded its first beat with trg_clk %s", 2 * trigger_words[0],
                     first_high ? "high" : "low"));
    end else note($sformatf("%0d triggers in the stream: arm word %0d", trigger_c0.size(), armed));
  endtask

  // Arm with channel 0 low and din_clk stopped, then re-arm in mid-traffic with channel 0 rising at word rise
  task automatic rearm_case(int rise, int parity, real lead_ns = 0.0);
    // A lead of 80 ns (11 core cycles, 8 din_clk and 2 ring_clk periods) keeps every clock's alignment but the trg_clk phase
    if (lead_ns > 0.0) wait_ns(lead_ns);
    settle_levels(0);
    arm();
    hold_words(2);
    quiet();
    rearm_in_traffic(rise, 0, 0, parity);
  endtask

  // The same with a force waiting, so that word 0 is the forced word, and the words start delay din periods later
  task automatic forced_rearm_case(int delay);
    settle_levels(0);
    arm();
    hold_words(2);
    quiet();
    send_force("force waiting for the words that carry a re-arm");
    rearm_in_traffic(1, delay, 1, 0);
  endtask

  // ---------------------------------------------------------------- latency
  task automatic test_latency();
    power_up();
    write_register(ADDRESS_CHANNEL_ENABLE, 32'h0020);
    set_unit(0, 0, 0, 1, 2, 0);
    set_unit(1, 1, 1, 1, 0, 3);
    set_recognizer(2, with_term(0, 2, TERM_RISING), 0);
    for (int i = 0; i < 12 && (i < 6 || frames_stretched < 2 || frames_direct < 2); i++) begin
      int kind = i % 3;
      int at = 6 + i;
      int source = kind == 0 ? 2 : kind == 1 ? 8 : 11;
      set_step(0, source, 1);
      arm();
      wave_start(40);
      case (kind)
        0: wave_toggle(2, at);
        1: begin
          wave_toggle(5, at - 1);
          wave_toggle(0, at);
        end
        default: begin
          wave_level(1, 0, 1);
          wave_level(1, at - 1, 0);
          wave_toggle(5, at);
        end
      endcase
      wave_send();
      quiet();
      model_says(model.trig_valid && model.trig_time == wave_origin + at, $sformatf("latency trigger %0d falls at its sample", i));
      check_results();
      settle_levels(0);
    end
    flush_ring();
    note($sformatf("frames in the direct bus phase %0d, in the stretched phase %0d", frames_direct, frames_stretched));
    if (frames_direct == 0 || frames_stretched == 0) failure("triggers did not cover both trg_clk bus phases");

    note("re-arm in mid-traffic: the arm word triggers close behind a trigger from before the arm");
    set_recognizer(0, with_term(0, 0, TERM_HIGH), 0);
    set_step(0, 0, 1);

    // Find the arm word with channel 0 rising at word 1, then move the rise so that the arm word's first beat falls
    // 1 to FRAME_CYCLES cycles after the frame before. The words' c0 step by one or two cycles, so a second pass moves din_clk
    // by half a period and starts the frames on the other ring_clk parity, which puts the steps elsewhere.
    begin
      bit covered[FRAME_CYCLES + 1];
      foreach (covered[d]) covered[d] = 0;
      for (int parity = 0; parity < 2; parity++) begin
        longint calibration[$];
        int arm_word;
        din_origin += parity * round_ps(din_period / 2.0);
        rearm_case(1, parity);
        calibration = close_c0;
        arm_word = close_armed;
        if (arm_word < 2 || arm_word >= calibration.size()) failure($sformatf("the first re-arm landed on word %0d", arm_word));
        else
          for (int distance = 1; distance <= FRAME_CYCLES; distance++)
            for (int rise = arm_word - 1; rise >= 1 && !covered[distance]; rise--)
              if (calibration[arm_word] - calibration[rise] == distance) begin
                covered[distance] = 1;
                rearm_case(rise, parity);
              end
        din_origin -= parity * round_ps(din_period / 2.0);
      end
    end
    flush_ring();
    note($sformatf("re-arm frames not sent: %0d with trg_clk low, %0d with trg_clk high; sent %0d cycles after the frame before: %0d",
                   close_dropped_low, close_dropped_high, FRAME_CYCLES, close_sent));
    if (close_dropped_low == 0 || close_dropped_high == 0 || close_sent == 0)
      failure($sformatf("the re-arm cases did not cover both trg_clk phases and a frame sent %0d cycles after the one before",
                        FRAME_CYCLES));
  endtask

  // ---------------------------------------------------------------- setup and hold
  task automatic episode(string label);
    arm();
    wave_send();
    hold_words(4);
    quiet();
    check_results();
  endtask

  task automatic expect_trigger(bit fired, longint sample, string label);
    if (fired) model_says(model.trig_valid && model.trig_time == sample, $sformatf("%s triggers at sample %0d (model %0d, valid %0d)",
                                                                                label, sample, model.trig_time, model.trig_valid));
    else model_says(!model.trig_valid, $sformatf("%s gives no trigger (model fired at %0d)", label, model.trig_time));
  endtask

  task automatic hold_case(string label, int clock_a, int clock_b, int data_a, int data_b, int hold, int count, bit fired, int at);
    set_unit(0, 0, 0, 1, 0, hold);
    set_step(0, 9, count);
    settle_levels(0);
    wave_start(140);
    wave_pulse(0, clock_a, clock_b - clock_a - 2 > 0 ? 2 : 1);
    wave_level(0, clock_b, 1);
    wave_toggle(5, data_a);
    wave_toggle(5, data_b);
    episode(label);
    expect_trigger(fired, wave_origin + at, label);
    settle_levels(0);
  endtask

  task automatic test_setup_hold();
    power_up();
    write_register(ADDRESS_CHANNEL_ENABLE, 32'h0020);
    write_register(ADDRESS_POST_COUNT, 3);
    set_unit(1, 15, 0, 0, 0, 0);

    note("review case: clock at 90 and 100, data at 100 and 101, hold 5");
    hold_case("hold 5, clocks 90/100, data 100/101, first violation", 90, 100, 100, 101, 5, 1, 1, 101);
    hold_case("hold 5, clocks 90/100, data 100/101, second violation", 90, 100, 100, 101, 5, 2, 0, 0);
    note("review case: clock at 98 and 100, data at 100 and 101, hold 5");
    hold_case("hold 5, clocks 98/100, data 100/101, first violation", 98, 100, 100, 101, 5, 1, 1, 100);
    hold_case("hold 5, clocks 98/100, data 100/101, second violation", 98, 100, 100, 101, 5, 2, 1, 101);
    note("review case: clock at 2n-1, data at 2n, hold 2");
    hold_case("hold 2, clock 2n-1, data 2n", 60, 81, 82, 120, 2, 1, 1, 82);
    hold_case("hold 1, clock 2n-1, data 2n", 60, 81, 82, 120, 1, 1, 0, 0);
    hold_case("hold 0, clock 2n-1, data 2n", 60, 81, 82, 120, 0, 1, 0, 0);

    note("setup: data at 2n-1, clock at 2n or 2n+1, and data with the clock");
    foreach (setup_cases[i]) begin
      setup_case_t sc = setup_cases[i];
      string label = $sformatf("unit %0d setup %0d, data %0d, clock %0d", sc.unit, sc.setup, sc.data, sc.clock);
      set_unit(sc.unit, 0, 0, 1, sc.setup, 0);
      if (model.seq_source[0] != 8 + 2 * sc.unit || model.seq_count[0] != 1) set_step(0, 8 + 2 * sc.unit, 1);
      settle_levels(0);
      wave_start(sc.clock + 12);
      wave_toggle(5, sc.data);
      wave_level(0, sc.clock, 1);
      episode(label);
      expect_trigger(sc.fired, wave_origin + sc.clock, label);
      settle_levels(0);
    end

    note("setup against every channel's record: clock at 2n+1 for unit 0, then at 2n for unit 2");
    write_register(ADDRESS_CHANNEL_ENABLE, 32'hFFFF);
    set_unit(0, 0, 0, 1, 3, 0);
    set_unit(2, 0, 0, 1, 3, 0);
    set_step(0, 8, 15);
    set_step(1, 12, 15);
    write_register(ADDRESS_SEQ_CONTROL, 1);
    settle_levels(0);
    wave_start(380);
    for (int c = 1; c < 16; c++) begin
      int odd = 11 + 12 * (c - 1);
      int even = 200 + 12 * (c - 1);
      wave_toggle(c, odd);
      wave_pulse(0, odd + 2, 2);
      wave_toggle(c, even + c % 2);
      wave_pulse(0, even + 2, 2);
    end
    episode("one record per channel and clock");
    expect_trigger(1, wave_origin + 200 + 12 * 14 + 2, "fifteenth violation of unit 2");
    settle_levels(0);
    write_register(ADDRESS_SEQ_CONTROL, 0);
    write_register(ADDRESS_CHANNEL_ENABLE, 32'h0020);
    set_step(0, 8, 1);

    note("windows of 4,095 samples");
    set_unit(0, 0, 0, 1, 4095, 0);
    for (int distance = 4094; distance <= 4095; distance++) begin
      settle_levels(0);
      wave_start(distance + 20);
      wave_toggle(5, 10);
      wave_level(0, 10 + distance, 1);
      episode($sformatf("setup 4095 at distance %0d", distance));
      expect_trigger(distance < 4095, wave_origin + 10 + distance, $sformatf("setup 4095 distance %0d", distance));
    end
    set_unit(0, 0, 0, 1, 0, 4095);
    set_step(0, 9, 1);
    for (int distance = 4094; distance <= 4095; distance++) begin
      settle_levels(0);
      wave_start(distance + 20);
      wave_level(0, 10, 1);
      wave_toggle(5, 10 + distance);
      episode($sformatf("hold 4095 at distance %0d", distance));
      expect_trigger(distance < 4095, wave_origin + 10 + distance, $sformatf("hold 4095 distance %0d", distance));
    end

    note("two data edges per word, falling clock on unit 1, clock channel excluded from data");
    write_register(ADDRESS_CHANNEL_ENABLE, 32'h0F30);
    set_unit(0, 4, 0, 1, 3, 4);
    set_unit(1, 8, 1, 1, 2, 6);
    set_step(0, 11, 3);
    settle_levels(16'h0100);
    wave_start(120);
    wave_pulse(5, 20, 1);
    wave_pulse(9, 21, 1);
    wave_level(8, 30, 0);
    wave_pulse(10, 31, 2);
    wave_pulse(11, 33, 1);
    wave_pulse(4, 40, 6);
    wave_pulse(5, 41, 1);
    wave_pulse(9, 45, 1);
    wave_level(8, 60, 1);
    wave_level(8, 70, 0);
    wave_pulse(8, 72, 1);
    wave_pulse(5, 73, 1);
    wave_pulse(10, 74, 1);
    episode("two units with mixed edges");
    report_counts("mixed case:");

    note("random edges against random windows");
    for (int n = 0; n < 14; n++) begin
      int length = 60 + random_below(80);
      write_register(ADDRESS_CHANNEL_ENABLE, 32'(random_below(65536)));
      set_unit(0, random_below(4), random_below(2), 1, random_below(9), random_below(9));
      set_unit(1, 12 + random_below(4), random_below(2), random_below(4) != 0, random_below(9), random_below(9));
      set_step(0, 8 + random_below(4), 1 + random_below(4));
      settle_levels(16'(random_below(65536)));
      wave_start(length);
      for (int e = 0; e < length / 3; e++) wave_pulse(random_below(16), random_below(length), 1 + random_below(4));
      episode($sformatf("random case %0d", n));
    end
    report_counts("after random cases:");
    flush_ring();
  endtask

  // ---------------------------------------------------------------- recognizers
  task automatic test_recognizer();
    bit [47:0] terms;
    power_up();
    write_register(ADDRESS_POST_COUNT, 2);

    note("channel 2 high and channel 7 rising after 10 samples");
    terms = with_term(with_term(0, 2, TERM_HIGH), 7, TERM_RISING);
    set_recognizer(0, terms, 10);
    set_step(0, 0, 1);
    settle_levels(0);
    wave_start(80);
    wave_level(2, 20, 1);
    wave_pulse(7, 29, 1);
    wave_level(7, 31, 1);
    episode("high and rising, duration 10");
    expect_trigger(1, wave_origin + 31, "channel 7 rising at run 12");
    settle_levels(0);
    wave_start(80);
    wave_level(2, 20, 1);
    wave_pulse(7, 29, 1);
    wave_level(2, 40, 0);
    wave_level(7, 50, 1);
    episode("rising edge one sample too early, then levels lost");
    expect_trigger(0, 0, "channel 7 rising at run 10");

    note("level-only pattern, duration 10, step count 3, three pulses");
    set_recognizer(0, with_term(0, 0, TERM_HIGH), 10);
    set_step(0, 0, 3);
    settle_levels(0);
    wave_start(120);
    wave_pulse(0, 10, 15);
    wave_pulse(0, 40, 30);
    wave_pulse(0, 80, 12);
    episode("three pulses");
    expect_trigger(1, wave_origin + 90, "third pulse fires");
    settle_levels(0);

    note("falling, either, low, no terms and a reserved term");
    set_recognizer(1, with_term(with_term(0, 3, TERM_FALLING), 4, TERM_LOW), 3);
    set_recognizer(2, with_term(0, 6, TERM_EITHER), 0);
    set_recognizer(3, 0, 5);
    set_recognizer(4, with_term(with_term(0, 1, TERM_RISING), 9, 3'd6), 0);
    set_step(0, 1, 2);
    set_step(1, 2, 3);
    set_step(2, 3, 1);
    write_register(ADDRESS_SEQ_CONTROL, 2);
    settle_levels(16'h0008);
    wave_start(100);
    wave_pulse(3, 6, 8);
    wave_pulse(3, 20, 4);
    wave_pulse(6, 40, 1);
    wave_pulse(6, 44, 3);
    episode("falling, either and no-term recognizers in three steps");
    set_step(0, 4, 1);
    write_register(ADDRESS_SEQ_CONTROL, 0);
    settle_levels(0);
    wave_start(60);
    wave_pulse(1, 10, 4);
    wave_pulse(9, 30, 3);
    wave_pulse(1, 31, 4);
    episode("reserved term never matches");
    expect_trigger(0, 0, "reserved term");

    note("random recognizer terms");
    clear_recognizers();
    for (int n = 0; n < 10; n++) begin
      int length = 80 + random_below(60);
      int r = random_below(RECOGNIZERS);
      terms = 0;
      for (int t = 0; t < 3; t++) terms = with_term(terms, random_below(6), 3'(random_below(6)));
      set_recognizer(r, terms, random_below(6));
      set_step(0, r, 1 + random_below(3));
      write_register(ADDRESS_SEQ_CONTROL, 0);
      settle_levels(16'(random_below(64)));
      wave_start(length);
      for (int e = 0; e < length / 4; e++) wave_pulse(random_below(6), random_below(length), 1 + random_below(8));
      episode($sformatf("random recognizer case %0d", n));
    end

    note("every recognizer alone: one level term and its own duration, read from the trigger bus");
    begin
      int durations[RECOGNIZERS] = '{6, 9, 12, 15, 18, 21, 4, 33};
      for (int r = 0; r < RECOGNIZERS; r++) begin
        bit high_terms = 0;
        for (int c = 8; c < CHANNELS; c++) if (model.rec_term[r][c] != TERM_ANY) high_terms = 1;
        write_register(ADDRESS_REC_BASE + 4 * r, 32'(TERM_HIGH) << (3 * r));
        if (high_terms) write_register(ADDRESS_REC_BASE + 4 * r + 1, 0);
        write_register(ADDRESS_REC_BASE + 4 * r + 2, durations[r]);
      end
      settle_levels(0);
      for (int r = 0; r < RECOGNIZERS; r++) begin
        set_step(0, r, 1);
        arm();
        wave_start(durations[r] + 20);
        wave_pulse(r, 6, durations[r] + 6);
        wave_send();
        hold_words(2);
        quiet();
        expect_trigger(1, wave_origin + 6 + durations[r], $sformatf("recognizer %0d at duration %0d", r, durations[r]));
      end
      check_results();
    end
    flush_ring();
  endtask

  // ---------------------------------------------------------------- sequencer
  task automatic test_sequencer();
    power_up();
    write_register(ADDRESS_POST_COUNT, 1);
    set_recognizer(0, with_term(0, 1, TERM_EITHER), 0);
    set_recognizer(1, with_term(0, 2, TERM_RISING), 0);

    note("counts 1, 2 and 4 on a channel toggling every sample");
    for (int count = 1; count <= 4; count++) begin
      set_step(0, 0, count == 3 ? 0 : count);
      settle_levels(0);
      wave_start(30);
      wave_level(1, 0, 1);
      for (int i = 1; i < 30; i++) wave_toggle(1, i);
      episode($sformatf("either edge, count %0d", count == 3 ? 0 : count));
      expect_trigger(1, wave_origin + (count == 3 ? 1 : count) - 1, "either-edge count");
    end

    note("one step per word: events in the completing word stay with that step");
    set_step(0, 0, 1);
    set_step(1, 0, 1);
    set_step(2, 0, 3);
    write_register(ADDRESS_SEQ_CONTROL, 2);
    settle_levels(0);
    wave_start(40);
    wave_pulse(1, 10, 1);
    wave_pulse(1, 16, 1);
    wave_pulse(1, 22, 1);
    wave_pulse(1, 24, 1);
    episode("three steps on one source");
    expect_trigger(1, wave_origin + 24, "the third step counts from the word after the second completed");

    note("eight steps of mixed sources");
    write_register(ADDRESS_CHANNEL_ENABLE, 32'h0010);
    set_unit(0, 3, 0, 1, 4, 4);
    set_unit(1, 3, 1, 1, 4, 4);
    for (int s = 0; s < 8; s++) set_step(s, s % 2 ? 0 : 8 + (s / 2) % 4, 1 + s % 3);
    write_register(ADDRESS_SEQ_CONTROL, 7);
    settle_levels(0);
    wave_start(200);
    for (int i = 0; i < 12; i++) begin
      wave_pulse(4, 10 + 15 * i, 1);
      wave_pulse(3, 11 + 15 * i, 4);
      wave_pulse(1, 8 + 15 * i, 1);
    end
    episode("eight steps");

    note("sources beyond the units never fire");
    set_step(0, 12, 1);
    set_step(1, 15, 1);
    write_register(ADDRESS_SEQ_CONTROL, 0);
    settle_levels(0);
    wave_start(40);
    for (int i = 2; i < 40; i += 3) wave_toggle(4, i);
    for (int i = 3; i < 40; i += 5) wave_toggle(3, i);
    episode("source 12");
    expect_trigger(0, 0, "source 12");

    note("POST_COUNT 0x8003 keeps acquisition in post well past three words");
    set_step(0, 0, 1);
    write_register(ADDRESS_POST_COUNT, 32'h8003);
    settle_levels(0);
    wave_start(20);
    wave_toggle(1, 6);
    episode("post count with bit 15 set");
    model_says(model.state == POST, "acquisition stays in post after ten words");
    settle_levels(0);

    note("count 65,535 on a channel toggling every sample");
    set_step(0, 0, 65535);
    write_register(ADDRESS_POST_COUNT, 0);
    settle_levels(16'h0002);
    arm();
    begin
      longint arm_time = model.time_base;
      await_commands();
      for (int i = 0; i < 32780; i++) din_queue.push_back(32'h0000_0002);
      din_kick++;
      while (din_queue.size() > 1000) begin
        wait_ns(80000.0);
        note($sformatf("%0d words to go", din_queue.size()));
      end
      quiet();
      levels_now = 16'h0000;
      // The arm word holds the first edge, so the last word needs only its sample 0
      expect_trigger(1, 2 * (arm_time + 32768), "count 65,535");
    end
    check_results();
    flush_ring();
  endtask

  // ---------------------------------------------------------------- deskew and glitch filter
  task automatic test_deskew_glitch();
    bit [3:0] delays[16];
    power_up();
    write_register(ADDRESS_POST_COUNT, 40);

    note("deskew 0 to 15 on every channel");
    for (int c = 0; c < 8; c++) begin
      delays[c] = c;
      delays[c + 8] = 15 - c;
    end
    set_deskew(delays);
    set_recognizer(0, with_term(0, 8, TERM_RISING), 0);
    set_step(0, 0, 1);
    settle_levels(0);
    wave_start(80);
    wave_level(0, 20, 1);
    for (int c = 1; c < 16; c++) wave_level(c, 20 + (c % 2), 1);
    episode("every channel rising near sample 20");
    expect_trigger(1, wave_origin + 35, "channel 8 after deskew 15");
    check_pointers();
    check_logs();

    note("glitch width 15: pulses of 15 removed, 16 kept");
    foreach (delays[c]) delays[c] = 0;
    set_deskew(delays);
    write_register(ADDRESS_GLITCH, 15);
    set_recognizer(0, with_term(0, 3, TERM_RISING), 0);
    settle_levels(16'h0010);
    hold_words(20);
    wave_start(120);
    wave_pulse(3, 4, 15);
    wave_pulse(4, 6, 15);
    wave_pulse(3, 40, 16);
    wave_level(4, 50, 0);
    wave_pulse(5, 60, 16);
    episode("pulses of 15 and 16 samples");
    expect_trigger(1, wave_origin + 55, "pulse of 16 through the filter");
    check_pointers();
    check_logs();

    note("deskew 15 and glitch width 15 together");
    delays[6] = 15;
    delays[7] = 7;
    set_deskew(delays);
    set_recognizer(0, with_term(0, 6, TERM_FALLING), 0);
    settle_levels(16'h00C0);
    hold_words(20);
    wave_start(100);
    wave_level(6, 10, 0);
    wave_pulse(7, 12, 15);
    wave_level(7, 40, 0);
    episode("both at 15");
    expect_trigger(1, wave_origin + 40, "falling edge after 30 samples");
    check_pointers();
    check_logs();

    note("random deskew and glitch widths");
    for (int n = 0; n < 6; n++) begin
      int length = 100;
      foreach (delays[c]) delays[c] = random_below(16);
      set_deskew(delays);
      write_register(ADDRESS_GLITCH, random_below(6));
      set_recognizer(0, with_term(0, random_below(16), 3'(3 + random_below(3))), 0);
      set_step(0, 0, 1 + random_below(2));
      settle_levels(16'(random_below(65536)));
      hold_words(20);
      wave_start(length);
      for (int e = 0; e < 20; e++) wave_pulse(random_below(16), random_below(length), 1 + random_below(12));
      episode($sformatf("random filter case %0d", n));
      check_pointers();
      check_logs(8);
    end
    flush_ring();
  endtask

  // ---------------------------------------------------------------- resets
  task automatic mini_trigger(string label);
    set_recognizer(7, with_term(0, 14, TERM_RISING), 0);
    set_step(0, 7, 1);
    write_register(ADDRESS_SEQ_CONTROL, 0);
    wave_start(20);
    wave_level(14, 0, 0);
    wave_level(14, 7, 1);
    episode(label);
    expect_trigger(1, wave_origin + 7 + model.deskew[14] + model.glitch, label);
  endtask

  // Start the first frame after rst_n on the fourth ring_clk edge, the first at which a frame may begin
  task automatic first_ring_access_after_reset(bit write = 0, bit [14:0] address = ADDRESS_ID, bit [31:0] data = 0);
    @(posedge ring_clk);
    @(posedge ring_clk);
    @(posedge ring_clk);
    access(write, address, data);
  endtask

  task automatic check_configuration();
    check_register(ADDRESS_CONTROL);
    check_register(ADDRESS_POST_COUNT);
    check_register(ADDRESS_DESKEW_LOW);
    check_register(ADDRESS_DESKEW_HIGH);
    check_register(ADDRESS_GLITCH);
    check_register(ADDRESS_CHANNEL_ENABLE);
    check_register(ADDRESS_SH_BASE);
    check_register(ADDRESS_SH_BASE + 1);
    check_register(ADDRESS_SH_BASE + 5);
    check_register(ADDRESS_REC_BASE);
    check_register(ADDRESS_REC_BASE + 29);
    check_register(ADDRESS_REC_BASE + 30);
    check_register(ADDRESS_SEQ_STEP);
    check_register(ADDRESS_SEQ_STEP + 7);
    check_register(ADDRESS_SEQ_CONTROL);
  endtask

  task automatic random_configuration();
    bit [3:0] delays[16];
    write_register(ADDRESS_POST_COUNT, 32'(random_below(65536)));
    foreach (delays[c]) delays[c] = 4'(random_below(16));
    set_deskew(delays);
    write_register(ADDRESS_GLITCH, random_below(16));
    write_register(ADDRESS_CHANNEL_ENABLE, random_below(65536));
    set_unit(0, random_below(16), random_below(2), 1, random_below(4096), random_below(4096));
    set_unit(1, random_below(16), random_below(2), 1, random_below(4096), random_below(4096));
    set_recognizer(0, {16'(random_below(65536)), 16'(random_below(65536)), 16'(random_below(65536))}, random_below(65536));
    set_recognizer(7, {16'(random_below(65536)), 16'(random_below(65536)), 16'(random_below(65536))}, random_below(65536));
    set_step(0, 12, random_below(65536));
    set_step(7, random_below(16), random_below(65536));
    write_register(ADDRESS_SEQ_CONTROL, 0);
  endtask

  // Set a soft reset in one frame and clear it in the next, the shortest the ring allows
  task automatic soft_reset(bit [1:0] bits, string label, bit din_running);
    bit [31:0] value;
    longint edges_before;
    longint time_before;
    bit [15:0] drops_before;
    note($sformatf("%s %s", label, din_running ? "in mid-traffic" : "with din_clk stopped"));
    if (din_running) hold_words(800);
    else quiet();
    write_register(ADDRESS_CONTROL, bits);
    tracking = 0;
    edges_before = din_edges;
    time_before = model.time_base;
    drops_before = model.drop_count;
    write_register(ADDRESS_CONTROL, 0);
    check_register(ADDRESS_CONTROL);
    if (!din_running) begin
      model.set_input_ready(0);
      check_register(ADDRESS_STATUS);
      flush_ring();
      hold_words(40);
    end else while (din_queue.size() > 100) void'(din_queue.pop_back());
    quiet();
    model.drops_known = 0;
    read_register(ADDRESS_DROP_COUNT, value);
    model.note_drops(value[15:0]);
    begin
      longint sampled = din_edges - edges_before;
      longint dropped = 16'(value[15:0] - drops_before);
      longint taken;
      model.time_known = 0;
      read_register(ADDRESS_TIME, value);
      taken = bits[0] ? longint'(value[27:0]) : longint'(value[27:0]) - time_before;
      note($sformatf("%s: %0d words sampled, %0d dropped, %0d taken", label, sampled, dropped, taken));
      if (taken <= 0) failure($sformatf("%s: no word taken after the FIFO reopened", label));
      if (dropped == 0) failure($sformatf("%s: no word dropped while the FIFO was closed", label));
      // Up to six words in the FIFO or on their way in are discarded uncounted, and the last sampled word waits for its next edge
      if (!din_running && (taken + dropped > sampled || taken + dropped < sampled - 6))
        failure($sformatf("%s: %0d sampled words after din_clk restarted, but %0d dropped and %0d taken", label, sampled, dropped, taken));
      // With din running, up to three taken words are still ahead of the time base when TIME is read
      if (din_running && (taken + dropped > sampled + 1 || taken + dropped < sampled - 9))
        failure($sformatf("%s: %0d sampled words, but %0d dropped and %0d taken", label, sampled, dropped, taken));
    end
    resync(levels_now);
    check_configuration();
    check_results();
    flush_ring();
  endtask

  task automatic test_resets();
    bit [31:0] value;
    power_up();

    note("rst_n alone, in mid-traffic, at 160 ns, then a ring access in the first cycle out of reset");
    random_configuration();
    arm();
    await_commands();
    for (int i = 0; i < 300; i++) din_queue.push_back({16'(random_below(65536)), 16'(random_below(65536))});
    din_kick++;
    wait_ns(1000.0 + random_below(1000));
    levels_now = 16'h0F0F;
    din_queue.delete();
    chip_reset();
    hold_words(60);
    first_ring_access_after_reset();
    check_configuration();
    check_pointers();
    flush_ring();
    quiet();
    resync(levels_now);
    check_results();
    mini_trigger("trigger after rst_n");

    note("rst_n with both soft resets set");
    write_register(ADDRESS_POST_COUNT, 5);
    write_register(ADDRESS_CONTROL, 3);
    chip_reset();
    hold_words(40);
    first_ring_access_after_reset();
    check_configuration();
    flush_ring();
    quiet();
    resync(levels_now);

    note("soft resets alone and together");
    write_register(ADDRESS_POST_COUNT, 5);
    write_register(ADDRESS_GLITCH, 2);
    set_unit(1, 3, 1, 1, 7, 9);
    set_step(0, 12, 1);
    arm();
    soft_reset(2'b01, "acq_reset", 1);
    mini_trigger("trigger after acq_reset");
    soft_reset(2'b10, "input_reset", 1);
    set_step(0, 12, 1);
    arm();
    hold_words(4);
    soft_reset(2'b10, "input_reset while armed", 1);
    model_says(model.gap && model.state == STOPPED, "input_reset while armed stops on the gap");
    soft_reset(2'b11, "both soft resets", 1);
    soft_reset(2'b01, "acq_reset", 0);
    soft_reset(2'b10, "input_reset", 0);
    soft_reset(2'b11, "both soft resets", 0);
    mini_trigger("trigger after soft resets");

    note("no stale word: armed and toggling, then input_reset with din_clk stopped");
    write_register(ADDRESS_GLITCH, 0);
    write_register(ADDRESS_CHANNEL_ENABLE, 0);
    set_step(0, 12, 1);
    arm();
    wave_start(40);
    for (int i = 0; i < 40; i++) wave[i] = (i % 2) ? 16'hFFFF : 16'h0000;
    wave_send();
    quiet();
    check_pointers();
    write_register(ADDRESS_CONTROL, 2);
    tracking = 0;
    write_register(ADDRESS_CONTROL, 0);
    model.set_input_ready(0);
    check_register(ADDRESS_STATUS);
    flush_ring();
    levels_now = 16'h5555;
    hold_words(40);
    quiet();
    resync(levels_now);
    model_says(model.state == STOPPED && model.gap, "input_reset while armed ends on a gap");
    check_register(ADDRESS_STATUS);
    check_pointers();
    check_logs(4);

    note("steady channel at 1 across an acquisition reset, deskew and glitch width 15");
    begin
      bit [3:0] delays[16];
      foreach (delays[c]) delays[c] = 15;
      set_deskew(delays);
    end
    write_register(ADDRESS_GLITCH, 15);
    write_register(ADDRESS_CHANNEL_ENABLE, 32'h0008);
    set_unit(0, 0, 0, 1, 4095, 0);
    set_recognizer(1, with_term(0, 3, TERM_EITHER), 0);
    set_step(0, 8, 1);
    settle_levels(16'h0008);
    hold_words(20);
    quiet();
    write_register(ADDRESS_CONTROL, 1);
    tracking = 0;
    write_register(ADDRESS_CONTROL, 0);
    flush_ring();
    hold_words(14);
    quiet();
    resync(levels_now);
    arm();
    wave_start(160);
    for (int i = 10; i < 160; i += 40) wave_pulse(0, i, 20);
    wave_send();
    hold_words(20);
    quiet();
    check_results();
    check_pointers();
    expect_trigger(0, 0, "steady channel across acq_reset");
    begin
      bit [3:0] delays[16];
      foreach (delays[c]) delays[c] = 0;
      set_deskew(delays);
    end
    write_register(ADDRESS_GLITCH, 0);

    note("steady channel at 1 across rst_n with din_clk running: the first word primes and gives no edge");
    settle_levels(16'h0008);

    // Keep din_clk running through the reset pulse
    hold_words(100);
    wait_ns(300.0);
    chip_reset();
    hold_words(40);
    quiet();
    resync(levels_now);
    write_register(ADDRESS_CHANNEL_ENABLE, 32'h0008);
    set_unit(0, 0, 0, 1, 4095, 0);

    // Read the first violation while stopped, because the arm would clear a false record from the first word
    wave_start(20);
    wave_level(0, 7, 1);
    wave_send();
    hold_words(4);
    quiet();
    model_says(!model.first_valid[0], "a channel steady across rst_n gives no setup violation while stopped");
    check_results();

    // Repeat the clock edge armed
    set_step(0, 8, 1);
    settle_levels(16'h0008);
    arm();
    wave_start(20);
    wave_level(0, 7, 1);
    wave_send();
    hold_words(4);
    quiet();
    check_results();
    expect_trigger(0, 0, "steady channel across rst_n");

    note("edge records from before a gap do not survive the next arm");
    write_register(ADDRESS_CHANNEL_ENABLE, 32'h0020);
    set_unit(0, 0, 0, 1, 4095, 0);
    set_step(0, 8, 1);
    settle_levels(0);
    arm();
    wave_start(20);
    wave_toggle(5, 6);
    wave_send();
    quiet();
    write_register(ADDRESS_CONTROL, 2);
    tracking = 0;
    write_register(ADDRESS_CONTROL, 0);
    flush_ring();
    hold_words(30);
    quiet();
    resync(levels_now);
    arm();
    wave_start(20);
    wave_toggle(0, 4);
    wave_send();
    hold_words(4);
    quiet();
    check_results();
    expect_trigger(0, 0, "record from before the gap");

    note("clock record from before the arm: hold 4,095, clock edge just before the arm word, data edge just after");
    set_unit(0, 0, 0, 1, 0, 4095);
    set_step(0, 9, 1);
    for (int late = 0; late < 2; late++) begin
      int clock_at = late ? 11 : 6;
      string label = late ? "clock at the last sample before the arm word, data at its sample 0"
                          : "clock 6 samples before the arm word, data 7 samples after its sample 0";
      note(label);
      settle_levels(0);

      // Make the last word of this wave the arm word, since it waits in the input register for the next din_clk edge
      wave_start(14);
      wave_level(0, clock_at, 1);
      if (late) wave_toggle(5, 12);
      wave_send();
      arm();

      // Follow with a clock and data pair after the arm, which must flag
      wave_start(40);
      if (!late) wave_toggle(5, 5);
      wave_level(0, 20, 0);
      wave_level(0, 24, 1);
      wave_toggle(5, 30);
      wave_send();
      hold_words(4);
      quiet();
      check_results();
      expect_trigger(1, wave_origin + 30, label);
    end

    note("core_clk started late after rst_n: not ready, and no stale command executes");
    quiet();
    core_stop();
    wait_ns(100.0);
    chip_reset();
    core_in_reset = 1;
    latency_known = 0;
    wait_ns(400.0);
    write_register(ADDRESS_POST_COUNT, 32'h1234);
    command(COMMAND_ARM);
    write_register(ADDRESS_SEQ_CONTROL, 5);
    check_register(ADDRESS_STATUS);
    flush_ring();
    await_commands();
    core_start();
    wait_ns(120.0);
    core_in_reset = 0;
    repeat (3) @(posedge ring_clk);
    check_register(ADDRESS_POST_COUNT);
    check_register(ADDRESS_SEQ_CONTROL);
    check_register(ADDRESS_STATUS, ~(32'h1 << STATUS_INPUT_READY) & ~(32'h1 << STATUS_OVERFLOW));
    flush_ring();
    hold_words(40);
    quiet();
    resync(levels_now);

    note("ring_clk stopped across rst_n and started late: the first frame out of reset executes");
    write_register(ADDRESS_POST_COUNT, 33);
    flush_ring();
    await_commands();
    ring_enable = 0;
    wait_ns(100.0);
    chip_reset();
    hold_words(40);
    quiet();
    ring_enable = 1;
    first_ring_access_after_reset();
    check_register(ADDRESS_POST_COUNT);
    flush_ring();
    resync(levels_now);

    note("core_clk stopped with a command in the core: the next frames are busy and not executed");
    write_register(ADDRESS_POST_COUNT, 9);
    flush_ring();
    fork
      begin
        @(posedge ring_frame);
        wait_ns(400.0);
        core_stop();
      end
    join_none
    check_register(ADDRESS_ID);
    expect_reply = '{REPLY_BUSY, 0, 32'hFFFFFFFF};
    access(1, ADDRESS_POST_COUNT, 77);
    model.post_count = 9;
    expect_reply = '{REPLY_BUSY, 0, 32'hFFFFFFFF};
    // Restart core_clk inside the third frame: the first command's reply then comes back while ring_frame is high
    fork
      begin
        @(posedge ring_frame);
        wait_ns(400.0);
        core_start();
      end
    join_none
    check_register(ADDRESS_ID);
    check_register(ADDRESS_POST_COUNT);
    flush_ring();
    hold_words(4);
    quiet();

    note("rst_n swept across the ring command round trip, one core cycle a step");
    for (int step = 0; step < 48; step++) begin
      quiet();
      write_register(ADDRESS_POST_COUNT, 32'h100 + step);
      fork
        begin
          @(negedge ring_frame);
          wait_ns(21.0 + step * core_period / 1000.0);
          chip_reset();
        end
      join_none
      write_register(ADDRESS_POST_COUNT, 32'h200 + step);
      while (rst_n) @(posedge ring_clk);
      @(posedge rst_n);
      first_ring_access_after_reset();
      check_register(ADDRESS_POST_COUNT);
      check_register(ADDRESS_STATUS, ~(32'h1 << STATUS_INPUT_READY) & ~(32'h1 << STATUS_OVERFLOW));
      if (step % 12 == 11) note($sformatf("reset %0d core cycles after the frame end", step));
    end
    flush_ring();
    hold_words(40);
    quiet();
    resync(levels_now);
    latency_known = 1;

    note("rst_n from a random start, then every register at its reset value");
    for (int n = 0; n < 3; n++) begin
      random_configuration();
      arm();
      await_commands();
      for (int i = 0; i < 200; i++) din_queue.push_back({16'(random_below(65536)), 16'(random_below(65536))});
      din_kick++;
      wait_ns(200.0 + random_below(1500));
      din_queue.delete();
      levels_now = 16'(random_below(65536));
      chip_reset();
      hold_words(40);
      first_ring_access_after_reset();
      check_configuration();
      check_results();
      check_pointers();
      flush_ring();
      quiet();
      resync(levels_now);
    end
    mini_trigger("trigger after the random resets");
    flush_ring();
  endtask

  // ---------------------------------------------------------------- FIFO overflow
  task automatic test_overflow();
    bit [15:0] drops_before;
    power_up();
    note("armed, channel 5 edge recorded, then core_clk stopped for 1 us with din running");
    write_register(ADDRESS_CHANNEL_ENABLE, 32'h0020);
    set_unit(0, 0, 0, 1, 4095, 0);
    set_step(0, 8, 1);
    settle_levels(0);
    arm();
    wave_start(20);
    wave_toggle(5, 8);
    wave_send();
    quiet();
    drops_before = model.drop_count;
    tracking = 0;
    latency_known = 0;
    core_stop();
    hold_words(100);
    quiet();
    core_start();
    hold_words(12);
    quiet();
    resync(levels_now);
    note($sformatf("%0d words dropped of 100 sent into a stopped core", 16'(model.drop_count - drops_before)));
    if (16'(model.drop_count - drops_before) < 80 || 16'(model.drop_count - drops_before) > 100)
      failure($sformatf("%0d words dropped of 100 sent into a stopped core", 16'(model.drop_count - drops_before)));
    model_says(model.state == STOPPED && model.gap && model.overflow, "overflow while armed stops on the gap");
    check_register(ADDRESS_STATUS);
    command(COMMAND_CLEAR_STATUS);
    check_register(ADDRESS_STATUS);
    latency_known = 1;

    note("armed again: no violation from the record before the gap");
    arm();
    wave_start(20);
    wave_toggle(0, 4);
    wave_send();
    hold_words(4);
    quiet();
    check_results();
    expect_trigger(0, 0, "record before the gap");

    note("the gap word primes the filter: channel 4 falls only in dropped words, glitch width 15");
    write_register(ADDRESS_GLITCH, 15);
    set_recognizer(0, with_term(0, 4, TERM_EITHER), 0);
    set_step(0, 0, 1);
    settle_levels(levels_now | 16'h0010);
    hold_words(40);
    arm();
    hold_words(6);
    quiet();
    tracking = 0;
    latency_known = 0;
    core_stop();
    hold_words(20);
    levels_now = levels_now & ~16'h0010;
    hold_words(60);
    quiet();
    core_start();
    hold_words(6);
    quiet();
    resync(levels_now);
    model_says(model.state == STOPPED && model.gap, "the gap stops the acquisition");
    latency_known = 1;
    arm();
    hold_words(40);
    quiet();
    check_results();
    check_pointers();
    expect_trigger(0, 0, "no edge from the gap word");
    check_register(ADDRESS_DROP_COUNT);
    flush_ring();
  endtask

  // ---------------------------------------------------------------- ring
  task automatic raw_frame(int bits_count, bit [47:0] value);
    bit bits[$];
    bit received[$];
    for (int i = 0; i < bits_count; i++) bits.push_back(value[(47 - i + 48 * 4) % 48]);
    ring_shift(bits, received);
    ring_frames++;
    if (bits_count >= 48) judge(pull48(received, 0));
  endtask

  task automatic test_ring();
    bit [31:0] value;
    power_up();

    note("reset values, field masks and read-only registers");
    for (int a = 1; a <= 12; a++) check_register(15'(a));
    for (int a = 16'h10; a < 16'h10 + 4 * SH_UNITS; a++) check_register(15'(a));
    for (int a = 16'h40; a < 16'h60; a++) if (a % 4 != 3) check_register(15'(a));
    for (int a = 16'h60; a <= 16'h68; a++) check_register(15'(a));
    check_register(ADDRESS_BIST_RESULT);
    check_pointers();
    write_register(ADDRESS_POST_COUNT, 32'hFFFFFFFF);
    write_register(ADDRESS_DESKEW_LOW, 32'hFFFFFFFF);
    write_register(ADDRESS_DESKEW_HIGH, 32'h12345678);
    write_register(ADDRESS_GLITCH, 32'hFFFFFFFF);
    write_register(ADDRESS_CHANNEL_ENABLE, 32'hFFFFFFFF);
    for (int u = 0; u < SH_UNITS; u++) begin
      write_register(ADDRESS_SH_BASE + 4 * u, 32'hFFFFFFC0 | u);
      write_register(ADDRESS_SH_BASE + 4 * u + 1, 32'hFFFFFFFF);
    end
    for (int r = 0; r < RECOGNIZERS; r++) for (int w = 0; w < 3; w++) write_register(ADDRESS_REC_BASE + 4 * r + w, 32'hFFFFFFFF ^ (r << 9));
    for (int s = 0; s < STEPS; s++) write_register(ADDRESS_SEQ_STEP + s, 32'hFFFFFFFF ^ (s << 3));
    write_register(ADDRESS_SEQ_CONTROL, 32'hFFFFFFFF);
    write_register(ADDRESS_CONTROL, 32'hFFFFFFFC);
    for (int a = 1; a <= 12; a++) check_register(15'(a));
    for (int a = 16'h10; a < 16'h10 + 4 * SH_UNITS; a++) check_register(15'(a));
    for (int a = 16'h40; a < 16'h60; a++) if (a % 4 != 3) check_register(15'(a));
    for (int a = 16'h60; a <= 16'h68; a++) check_register(15'(a));
    foreach (read_only[i]) write_register(read_only[i], 32'hFFFFFFFF);
    foreach (unused[i]) begin
      check_register(unused[i]);
      write_register(unused[i], 32'h1);
    end
    check_register(ADDRESS_ID);
    check_register(ADDRESS_COMMAND);
    check_register(ADDRESS_LOG + 5);
    check_register(ADDRESS_LOG + 8 * 256 - 1);

    note("frames of 47 and 49 bits, a read turned into a write, and 96 bits into one chip");
    write_register(ADDRESS_POST_COUNT, 32'h0000_00AA);
    flush_ring();
    raw_frame(47, {1'b0, ADDRESS_POST_COUNT, 32'h0000_0155});
    expect_reply = '{REPLY_FRAME_ERROR, 0, 32'hFFFFFFFF};
    expect_valid = 1;
    check_register(ADDRESS_POST_COUNT);
    raw_frame(49, {1'b1, ADDRESS_POST_COUNT, 32'h0000_0077});
    expect_reply = '{REPLY_FRAME_ERROR, 0, 32'hFFFFFFFF};
    expect_valid = 1;
    check_register(ADDRESS_POST_COUNT);
    raw_frame(1, 48'h8000_0000_0000);
    expect_reply = '{REPLY_FRAME_ERROR, 0, 32'hFFFFFFFF};
    expect_valid = 1;
    check_register(ADDRESS_POST_COUNT);
    begin
      bit bits[$];
      bit received[$];
      push48(bits, {1'b1, ADDRESS_POST_COUNT, 32'h0000_0066});
      push48(bits, {1'b0, ADDRESS_POST_COUNT, 32'h0});
      ring_shift(bits, received);
      judge(pull48(received, 0));
      expect_reply = model.execute(0, ADDRESS_POST_COUNT, 0);
      expect_valid = 1;
      if (pull48(received, 48) != {1'b1, ADDRESS_POST_COUNT, 32'h0000_0066})
        mismatch("second 48 bits of a 96-bit frame pass through", {1'b1, ADDRESS_POST_COUNT, 32'h66}, pull48(received, 48));
    end
    check_register(ADDRESS_POST_COUNT);

    note("frames too close: the reply is not back, so the next frame shifts out busy");
    for (int gap = 1; gap < RING_LOW_CYCLES; gap++) begin
      bit [47:0] reply;
      write_register(ADDRESS_POST_COUNT, 32'h300 + gap);
      ring_gap = gap;
      ring_command({1'b0, ADDRESS_POST_COUNT, 32'h0}, reply);
      ring_gap = RING_LOW_CYCLES;
      if (gap == 1 && reply[47:45] != REPLY_BUSY) mismatch("reply status of a frame 1 ring_clk cycle after the previous", REPLY_BUSY,
                                                           reply[47:45]);
      if (reply[47:45] != REPLY_BUSY) judge(reply);
      expect_reply = model.execute(0, ADDRESS_POST_COUNT, 0);
      expect_label = "read POST_COUNT sent close to the previous frame";
      expect_valid = 1;
      check_register(ADDRESS_ID);
    end

    note("frame cut by rst_n");
    flush_ring();
    begin
      bit bits[$];
      bit received[$];
      push48(bits, {1'b1, ADDRESS_POST_COUNT, 32'h0000_0123});
      fork
        begin
          repeat (20) @(posedge ring_clk);
          chip_reset();
        end
      join_none
      ring_shift(bits, received);
    end
    expect_reply = '{REPLY_FRAME_ERROR, 0, 32'hFFFFFFFF};
    expect_valid = 1;
    check_register(ADDRESS_POST_COUNT);
    for (int u = 0; u < SH_UNITS; u++) check_register(ADDRESS_SH_BASE + 4 * u);
    hold_words(40);
    check_register(ADDRESS_STATUS, ~(32'h1 << STATUS_INPUT_READY) & ~(32'h1 << STATUS_OVERFLOW));
    flush_ring();
    quiet();
    resync(levels_now);
    note("rst_n released in the middle of a frame");
    begin
      bit bits[$];
      bit received[$];
      rst_n = 0;
      tracking = 0;
      din_holding = 0;
      model.chip_reset();
      bus_reset();
      expect_valid = 0;
      ring_end = -100;
      push48(bits, {1'b1, ADDRESS_POST_COUNT, 32'h0000_0321});
      fork
        begin
          repeat (6) @(posedge ring_clk);
          rst_n = 1;
        end
      join_none
      ring_shift(bits, received);
    end
    expect_reply = '{REPLY_FRAME_ERROR, 0, 32'hFFFFFFFF};
    expect_valid = 1;
    check_register(ADDRESS_POST_COUNT);
    hold_words(40);
    flush_ring();
    quiet();
    resync(levels_now);

    note("test_mode with rst_n: a frame that begins at the second ring_clk edge after rst_n rises executes");
    quiet();
    trg_checked = 0;
    test_mode = 1;
    // Release rst_n between ring_clk edges, 15 ns before a rising one, so that no edge races the release
    @(negedge ring_clk);
    wait_ns(5.0);
    chip_reset();
    hold_words(40);
    access(1, ADDRESS_POST_COUNT, 32'h0000_0456);
    test_mode = 0;
    check_register(ADDRESS_POST_COUNT);
    // The scan outputs drive the trigger bus in test mode, so its checks resume only now
    beat = -1;
    trg_change = 0;
    trg_checked = 1;
    flush_ring();
    quiet();
    resync(levels_now);

    note("chains: one chip before dut, one after, and both");
    for (int mode = 1; mode <= 3; mode++) begin
      chain_before = mode[0];
      chain_after = mode[1];
      before_known = 0;
      after_known = 0;
      expect_valid = 0;
      check_register(ADDRESS_ID);
      write_register(ADDRESS_POST_COUNT, 32'h40 + mode);
      check_register(ADDRESS_POST_COUNT);
      write_register(ADDRESS_CHANNEL_ENABLE, 32'hA5A5 ^ mode);
      check_register(ADDRESS_CHANNEL_ENABLE);
      check_register(ADDRESS_STATUS);
      flush_ring();
      if (mode == 3) begin
        raw_chain_frame_error();
      end
      chain_before = 0;
      chain_after = 0;
      expect_valid = 0;
      flush_ring();
    end
    flush_ring();
  endtask

  // In a chain of three, a frame of 143 bits is a framing error for dut
  task automatic raw_chain_frame_error();
    bit bits[$];
    bit received[$];
    bit [47:0] before_command = neighbour_command();
    push48(bits, neighbour_command());
    push48(bits, {1'b1, ADDRESS_POST_COUNT, 32'h0000_0999});
    push48(bits, before_command);
    void'(bits.pop_back());
    ring_shift(bits, received);
    judge(pull48(received, 48));
    before_known = 0;
    after_known = 0;
    expect_reply = '{REPLY_FRAME_ERROR, 0, 32'hFFFFFFFF};
    expect_valid = 1;
    check_register(ADDRESS_POST_COUNT);
    flush_ring();
  endtask

  // ---------------------------------------------------------------- logs and BIST
  string log_path[LOGS];

  task automatic map_log_memories();
    int found = 0;
    set_step(0, 12, 1);
    settle_levels(0);
    arm();
    wave_start(2 * 12);
    for (int k = 0; k < LOGS; k++) wave_pulse(2 * k + k % 2, 2 * (k + 2), 1);
    wave_send();
    hold_words(2);
    quiet();
    foreach (skarn_model_pkg::sram_last_write[path]) begin
      longint word_time = skarn_model_pkg::sram_last_write[path] >> 4;
      longint k = word_time - wave_origin / 2 - 2;
      if (k >= 0 && k < LOGS) begin
        log_path[k] = path;
        found++;
      end
    end
    note($sformatf("log memories found by their last write: %0d of 8", found));
    if (found != LOGS) failure("could not tell which memory holds which log");
  endtask

  task automatic wait_bist(bit [7:0] failing, string label);
    bit [31:0] value;
    int polls = 0;
    do begin
      read_register(ADDRESS_STATUS, value, ~(32'h1 << STATUS_BIST_RUNNING) & ~(32'h1 << STATUS_BIST_DONE) & ~(32'h1 << STATUS_BIST_FAIL));
      polls++;
    end while (value[STATUS_BIST_RUNNING] && polls < 60);
    if (value[STATUS_BIST_RUNNING]) failure($sformatf("%s: BIST still running after %0d polls", label, polls));
    model.bist_finish(failing);
    note($sformatf("%s: BIST done after %0d status polls", label, polls));
    check_register(ADDRESS_STATUS);
    check_register(ADDRESS_BIST_RESULT);
    check_pointers();
  endtask

  task automatic test_log_bist();
    power_up();
    map_log_memories();
    check_pointers();
    check_logs();

    note("log reads while armed are busy, frozen logs are read back");
    set_recognizer(0, with_term(0, 15, TERM_RISING), 0);
    set_step(0, 0, 1);
    write_register(ADDRESS_POST_COUNT, 30);
    arm();
    wave_start(2 * 330);
    for (int i = 0; i < 2 * 320; i += 2) wave_toggle(0, i + 1);
    for (int i = 0; i < 2 * 300; i += 6) wave_toggle(5, i);
    wave_level(15, 2 * 290, 1);
    wave_send();
    wait_ns(400.0);
    check_register(ADDRESS_LOG);
    check_register(ADDRESS_LOG + 2 * LOG_DEPTH + 1);
    check_register(ADDRESS_STATUS, ~32'h0);
    quiet();
    check_results();
    check_pointers();
    check_logs(12);
    for (int a = 0; a < 6; a++) check_register(ADDRESS_LOG + (model.log_pointer[0] + a - 3) % 256);

    note("BIST passing, with reads, arm and start while it runs");
    command(COMMAND_BIST_START);
    check_register(ADDRESS_STATUS);
    check_register(ADDRESS_LOG + 3);
    command(COMMAND_ARM);
    command(COMMAND_BIST_START);
    check_register(ADDRESS_LOG_POINTER, 0);
    wait_bist(0, "clean memories");
    command(COMMAND_CLEAR_STATUS);
    check_register(ADDRESS_STATUS);

    note("BIST failing on an injected stuck bit in log 5's memory, then in logs 1 and 6");
    skarn_model_pkg::sram_faults.push_back('{log_path[5], 77, 13, 1});
    command(COMMAND_BIST_START);
    wait_bist(8'h20, "log 5 faulty");
    skarn_model_pkg::sram_faults.delete();
    skarn_model_pkg::sram_faults.push_back('{log_path[1], 0, 0, 0});
    skarn_model_pkg::sram_faults.push_back('{log_path[6], 255, 31, 1});
    command(COMMAND_BIST_START);
    wait_bist(8'h42, "logs 1 and 6 faulty");
    skarn_model_pkg::sram_faults.delete();
    command(COMMAND_BIST_START);
    wait_bist(0, "faults removed");

    note("BIST start refused while armed, in post and with an arm pending");
    write_register(ADDRESS_POST_COUNT, 200);
    command(COMMAND_ARM);
    command(COMMAND_BIST_START);
    check_register(ADDRESS_STATUS);
    hold_words(2);
    quiet();
    command(COMMAND_BIST_START);
    wave_start(20);
    wave_level(15, 0, 0);
    wave_level(15, 5, 1);
    wave_send();
    quiet();
    command(COMMAND_BIST_START);
    check_register(ADDRESS_STATUS);
    hold_words(220);
    quiet();
    check_register(ADDRESS_STATUS);
    command(COMMAND_CLEAR_STATUS | COMMAND_BIST_START);
    check_register(ADDRESS_STATUS);

    note("rst_n during BIST ends it and clears the results");
    wait_ns(2000.0);
    chip_reset();
    hold_words(40);
    first_ring_access_after_reset();
    check_register(ADDRESS_STATUS, ~(32'h1 << STATUS_INPUT_READY) & ~(32'h1 << STATUS_OVERFLOW));
    check_register(ADDRESS_BIST_RESULT);
    check_pointers();
    flush_ring();
    quiet();
    resync(levels_now);
    command(COMMAND_BIST_START);
    wait_bist(0, "after the reset");
    mini_trigger("logging after BIST");
    check_pointers();
    check_logs();
    flush_ring();
  endtask

  // ---------------------------------------------------------------- force
  task automatic send_force(string label);
    note(label);
    command(COMMAND_FORCE);
  endtask

  // Arm with the input quiet and let the arm word through
  task automatic arm_quiet();
    arm();
    hold_words(2);
    quiet();
  endtask

  task automatic check_trigger();
    check_register(ADDRESS_STATUS);
    check_register(ADDRESS_TRIG_TIME);
    check_register(ADDRESS_TRIG_SOURCE);
  endtask

  task automatic no_trigger(string label, int count = 6);
    hold_words(count);
    quiet();
    check_trigger();
    expect_trigger(0, 0, label);
  endtask

  // Send a few words and stop din_clk, so that the last of them waits in the input register as the next word taken
  task automatic stage_words(int count, int rise_at = -1);
    wave_start(2 * count);
    if (rise_at >= 0) wave_level(3, rise_at, 1);
    wave_send();
    quiet();
  endtask

  task automatic expect_forced(longint word_time, string label);
    model_says(model.trig_valid && model.trig_source == SOURCE_FORCED && model.trig_time == 2 * word_time,
               $sformatf("%s: forced trigger at sample %0d (model source %0d at %0d)", label, 2 * word_time, model.trig_source,
                         model.trig_time));
  endtask

  // Stream random words, send a force among them, and bound the word that it met by the ring round trip
  task automatic force_mid_traffic();
    longint start = words_written;
    longint frame_end;
    longint round_trip;
    bit [31:0] word;
    await_commands();
    for (int i = 0; i < 700; i++) begin
      word = {16'(random_below(65536)), 16'(random_below(65536))};
      din_queue.push_back(word);
    end
    levels_now = word[31:16];
    din_kick++;
    while (words_written < start + 120) @(din_kick);
    start_deferring(1, 0);
    send_force("force sent while words stream in");
    @(posedge ring_clk);
    frame_end = core_count;
    repeat (RING_LOW_CYCLES) @(posedge ring_clk);
    round_trip = core_count;
    quiet();
    if (deferring) begin
      failure("no forced trigger frame appeared in mid-traffic");
      release_deferred();
      return;
    end
    note($sformatf("the forced word is word %0d after the force was sent (time %0d), and it reached the sequencer %0d core cycles after the frame end",
                   forced_index + 1, deferred_first + forced_index, forced_reach - frame_end));
    if (forced_reach <= frame_end)
      failure($sformatf("the forced word reached the sequencer at core edge %0d, not after the frame end at %0d", forced_reach, frame_end));
    if (passed_reach > round_trip)
      failure($sformatf("the word before the forced one reached the sequencer at core edge %0d, after the round trip ended at %0d",
                        passed_reach, round_trip));
    expect_forced(deferred_first + forced_index, "mid-traffic force");
  endtask

  task automatic test_force();
    longint forced_time;
    power_up();

    note("ID of the release with the force command");
    check_register(ADDRESS_ID);
    write_register(ADDRESS_POST_COUNT, 6);
    set_recognizer(0, with_term(0, 3, TERM_RISING), 0);
    set_step(0, 14, 1);
    settle_levels(0);

    note("force in stopped: refused, and nothing changes");
    send_force("force in stopped");
    check_register(ADDRESS_STATUS);
    hold_words(4);
    quiet();
    check_trigger();

    note("force with an arm pending: refused, and the arm goes on");
    command(COMMAND_ARM);
    send_force("force with the arm pending in stopped");
    check_register(ADDRESS_STATUS);
    no_trigger("arm word after a refused force");
    command(COMMAND_ARM);
    send_force("force with a second arm pending in armed");
    check_register(ADDRESS_STATUS);
    no_trigger("second arm word after a refused force");

    note("force in armed with din_clk stopped: it waits, then triggers at the next word's sample 0");
    send_force("force in armed");
    check_register(ADDRESS_STATUS);
    check_register(ADDRESS_TRIG_SOURCE);
    forced_time = model.time_base;
    wave_start(2 * 3);
    wave_pulse(0, 1, 1);
    wave_pulse(9, 2, 2);
    wave_send();
    quiet();
    expect_forced(forced_time, "force in armed");
    model_says(model.state == POST, "three words after a forced trigger with POST_COUNT 6 acquisition is in post");
    check_trigger();
    send_force("force in post");
    check_register(ADDRESS_STATUS);
    wave_start(2 * 8);
    for (int i = 0; i < 16; i += 3) wave_toggle(i, i);
    wave_send();
    quiet();
    model_says(model.state == FROZEN, "post ends after six words");
    send_force("force in frozen");
    check_results();
    check_pointers();
    check_logs(2);

    note("a second force while the first waits: ok, and one trigger");
    settle_levels(0);
    arm_quiet();
    send_force("first force");
    send_force("second force");
    check_register(ADDRESS_STATUS);
    forced_time = model.time_base;
    hold_words(4);
    quiet();
    expect_forced(forced_time, "two forces");
    check_trigger();

    note("the forced word completes the last step at its sample 1: the step's trigger stands");
    set_step(0, 0, 1);
    settle_levels(0);
    arm_quiet();
    stage_words(4, 7);
    send_force("force with a word waiting that has channel 3 rising at sample 1");
    forced_time = model.time_base;
    hold_words(4);
    quiet();
    model_says(model.trig_source == 0 && model.trig_time == 2 * forced_time + 1, "the step's source and sample 1 stand");
    check_trigger();

    note("the forced word completes the last step at its sample 0: the step's source stands");
    settle_levels(0);
    arm_quiet();
    stage_words(4, 6);
    send_force("force with a word waiting that has channel 3 rising at sample 0");
    forced_time = model.time_base;
    hold_words(4);
    quiet();
    model_says(model.trig_source == 0 && model.trig_time == 2 * forced_time, "the step's source stands at sample 0");
    check_trigger();

    note("the last step would complete in the word after the forced one: the force stands");
    settle_levels(0);
    arm_quiet();
    stage_words(4);
    send_force("force with channel 3 rising in the word after the waiting one");
    forced_time = model.time_base;
    stage_words(4, 0);
    hold_words(2);
    quiet();
    expect_forced(forced_time, "step due one word later");
    check_trigger();

    note("the forced word completes step 0 of two: the force triggers");
    set_step(1, 14, 1);
    write_register(ADDRESS_SEQ_CONTROL, 1);
    settle_levels(0);
    arm_quiet();
    stage_words(4, 7);
    send_force("force with a word waiting that completes step 0");
    forced_time = model.time_base;
    hold_words(4);
    quiet();
    expect_forced(forced_time, "step 0 of two");
    check_trigger();
    write_register(ADDRESS_SEQ_CONTROL, 0);

    note("a step on source 15 never completes, with every unit flagging");
    write_register(ADDRESS_CHANNEL_ENABLE, 32'h0020);
    for (int u = 0; u < SH_UNITS; u++) set_unit(u, 0, 0, 1, 4095, 4095);
    set_step(0, 15, 1);
    settle_levels(0);
    arm_quiet();
    wave_start(60);
    for (int i = 4; i < 60; i += 7) wave_toggle(0, i);
    for (int i = 5; i < 60; i += 5) wave_toggle(5, i);
    wave_send();
    hold_words(4);
    quiet();
    check_results();
    expect_trigger(0, 0, "source 15 from a step");
    for (int u = 0; u < SH_UNITS; u++) set_unit(u, 0, 0, 0, 0, 0);
    write_register(ADDRESS_CHANNEL_ENABLE, 0);
    set_step(0, 14, 1);

    note("COMMAND bits together: stop, arm and bist_start come before force, clear_status acts with it");
    settle_levels(0);
    arm_quiet();
    command(COMMAND_FORCE | COMMAND_STOP);
    check_register(ADDRESS_STATUS);
    command(COMMAND_FORCE | COMMAND_STOP);
    command(COMMAND_FORCE | COMMAND_ARM);
    check_register(ADDRESS_STATUS);
    no_trigger("force with arm in stopped");
    command(COMMAND_FORCE | COMMAND_ARM);
    check_register(ADDRESS_STATUS);
    no_trigger("force with arm in armed");
    command(COMMAND_FORCE | COMMAND_BIST_START);
    check_register(ADDRESS_STATUS);
    no_trigger("force with bist_start in armed");
    command(COMMAND_FORCE | COMMAND_CLEAR_STATUS);
    check_register(ADDRESS_STATUS);
    forced_time = model.time_base;
    hold_words(2);
    quiet();
    expect_forced(forced_time, "force with clear_status");
    check_trigger();

    note("force in mid-traffic, POST_COUNT 30, zero deskew and glitch width");
    write_register(ADDRESS_POST_COUNT, 30);
    settle_levels(0);
    arm_quiet();
    force_mid_traffic();
    check_results();
    check_pointers();
    check_logs(2);

    note("a waiting force is dropped by stop");
    settle_levels(0);
    arm_quiet();
    send_force("force in armed with din_clk stopped");
    command(COMMAND_STOP);
    check_register(ADDRESS_STATUS);
    hold_words(4);
    quiet();
    check_trigger();
    arm_quiet();
    no_trigger("armed again after the stop");

    note("a force in the first frame after input_reset ends waits, and the gap word drops it");
    write_register(ADDRESS_CONTROL, 2);
    tracking = 0;
    write_register(ADDRESS_CONTROL, 0);
    send_force("force with the FIFO closed");
    model.set_input_ready(0);
    check_register(ADDRESS_STATUS);
    flush_ring();
    hold_words(40);
    quiet();
    resync(levels_now);
    model_says(model.state == STOPPED && model.gap && !model.force_waiting, "the gap word stops acquisition and drops the force");
    check_trigger();
    arm_quiet();
    no_trigger("armed again after the gap");

    note("a waiting force is dropped by an arm");
    send_force("force in armed with din_clk stopped");
    command(COMMAND_ARM);
    check_register(ADDRESS_STATUS);
    no_trigger("the arm word and the words after it");

    note("a waiting force is dropped by acq_reset, and a force in the first frame after it ends is refused");
    send_force("force in armed with din_clk stopped");
    write_register(ADDRESS_CONTROL, 1);
    tracking = 0;
    write_register(ADDRESS_CONTROL, 0);
    send_force("force after acq_reset");
    flush_ring();
    hold_words(14);
    quiet();
    resync(levels_now);
    check_trigger();
    arm_quiet();
    no_trigger("armed again after acq_reset");

    note("a waiting force is dropped by rst_n, and a force in the first frame out of reset is refused");
    send_force("force in armed with din_clk stopped");
    check_register(ADDRESS_STATUS);
    flush_ring();
    chip_reset();
    hold_words(40);
    first_ring_access_after_reset(1, ADDRESS_COMMAND, COMMAND_FORCE);
    check_register(ADDRESS_STATUS, ~(32'h1 << STATUS_INPUT_READY) & ~(32'h1 << STATUS_OVERFLOW));
    flush_ring();
    quiet();
    resync(levels_now);
    check_trigger();
    set_step(0, 14, 1);
    write_register(ADDRESS_POST_COUNT, 6);
    settle_levels(0);
    arm_quiet();
    no_trigger("armed again after rst_n");

    note("core_clk started late after rst_n: a force answers not ready, then is refused in the first frame out of reset");
    quiet();
    core_stop();
    wait_ns(100.0);
    chip_reset();
    core_in_reset = 1;
    latency_known = 0;
    wait_ns(400.0);
    command(COMMAND_FORCE);
    flush_ring();
    await_commands();
    core_start();
    wait_ns(120.0);
    core_in_reset = 0;
    repeat (3) @(posedge ring_clk);
    access(1, ADDRESS_COMMAND, COMMAND_FORCE);
    check_register(ADDRESS_STATUS, ~(32'h1 << STATUS_INPUT_READY) & ~(32'h1 << STATUS_OVERFLOW));
    flush_ring();
    hold_words(40);
    quiet();
    resync(levels_now);
    latency_known = 1;

    note("force with bist_start in stopped starts BIST, and a force while BIST runs is refused");
    command(COMMAND_FORCE | COMMAND_BIST_START);
    check_register(ADDRESS_STATUS);
    send_force("force during BIST");
    check_register(ADDRESS_STATUS);
    wait_bist(0, "BIST with a refused force");

    note("force after the resets and BIST");
    set_step(0, 14, 1);
    settle_levels(0);
    arm_quiet();
    send_force("force in armed");
    forced_time = model.time_base;
    hold_words(8);
    quiet();
    expect_forced(forced_time, "force after the resets");
    check_trigger();
    check_pointers();

    note("force, then a re-arm in mid-traffic whose arm word triggers close behind the forced word");
    set_recognizer(0, with_term(0, 0, TERM_HIGH), 0);
    set_step(0, 0, 1);
    write_register(ADDRESS_POST_COUNT, 0);
    forced_rearm_case(0);

    // Delay the words so that the arm word's first beat falls 8 to FRAME_CYCLES cycles after the forced frame's
    begin
      longint calibration[$] = close_c0;
      int arm_word = close_armed;
      if (arm_word < 2 || arm_word >= calibration.size()) failure($sformatf("the first re-arm landed on word %0d", arm_word));
      else
        for (int distance = 8; distance <= FRAME_CYCLES; distance++)
          for (int delay = 1; delay < arm_word; delay++)
            if (calibration[arm_word] - calibration[delay] == distance) begin
              forced_rearm_case(delay);
              break;
            end
    end
    flush_ring();
    note($sformatf("forced frames followed by a re-arm frame that was not sent: %0d", close_forced));
    if (close_forced == 0) failure("no re-arm trigger came close enough behind a forced frame to be left unsent");
  endtask

  // ---------------------------------------------------------------- frame tail (a long run)
  // Beat 5 of a frame is trigger time [28:24], so the bus returns to zero after a frame only from 2^24 samples on. A
  // frame's return to zero loads 12 core cycles after its first beat and is sampled at 13.5, so a first beat due 13
  // cycles after it is the one that would load over it. The time base runs past 2^23 words, then re-arms in mid-traffic
  // put the arm word's first beat 12 to 14 core cycles after a frame whose beat 5 is not zero, until 13 cycles has been
  // met with that frame's first beat loaded in both trg_clk phases. The frame checker fails any change of trg_data that
  // no trg_clk rise samples 1.5 core cycles later.
  localparam longint FILL_WORDS = 64'd8388608 + 64;

  task automatic fill_time_base(longint words);
    quiet();
    tracking = 0;
    fill_count = words;
    fill_word = {levels_now, levels_now};
    filling = 1;
    do wait_ns(1000.0); while (filling);
    quiet();
    resync(levels_now);
  endtask

  task automatic test_frame_tail();
    bit covered[2] = '{0, 0};
    int beside = 0;
    power_up();
    write_register(ADDRESS_POST_COUNT, 0);
    set_recognizer(0, with_term(0, 0, TERM_HIGH), 0);
    set_step(0, 0, 1);
    note($sformatf("running the time base past %0d words", FILL_WORDS));
    fill_time_base(FILL_WORDS);
    note($sformatf("time base %0d", model.time_base));
    if (model.time_base < FILL_WORDS) failure($sformatf("the time base read %0d after the fill", model.time_base));
    for (int variant = 0; variant < 4 && !(covered[0] && covered[1]); variant++) begin
      int parity = variant % 2;
      longint shift = round_ps((variant / 2) * din_period / 2.0);
      longint calibration[$];
      int arm_word;
      din_origin += shift;
      rearm_case(1, parity);
      calibration = close_c0;
      arm_word = close_armed;
      if (arm_word < 2 || arm_word >= calibration.size()) failure($sformatf("the first re-arm landed on word %0d", arm_word));
      else
        for (int distance = 12; distance <= 14; distance++)
          for (int rise = arm_word - 1; rise >= 1; rise--)
            if (calibration[arm_word] - calibration[rise] == distance) begin
              // Once as calibrated and once 80 ns later, which loads the frame before in the other trg_clk phase
              for (int lead = 0; lead < 2; lead++) begin
                rearm_case(rise, parity, lead * 80.0);
                if (close_distance < 0) continue;
                if (close_first_word < 64'd8388608)
                  failure($sformatf("the frame before has trigger time %0d, whose beat 5 is zero", 2 * close_first_word));
                if (close_distance == 13) covered[close_first_high] = 1;
                else beside++;
              end
              break;
            end
      din_origin -= shift;
    end
    flush_ring();
    note($sformatf("first beats due 13 cycles after a frame with beat 5 not zero: frame before loaded with trg_clk low %0s, high %0s; %0d cases at 12 and 14 cycles",
                   covered[0] ? "met" : "not met", covered[1] ? "met" : "not met", beside));
    if (!covered[0] || !covered[1]) failure("no first beat due 13 cycles after a frame loaded in each trg_clk phase");
  endtask

  endclass

  bench procedures = new();

  // ---------------------------------------------------------------- run control
  longint watchdog_ns = 6000000;

  initial begin : watchdog
    #(1.0);
    #(real'(watchdog_ns));
    failure($sformatf("watchdog: the run did not finish within %0d ns", watchdog_ns));
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : main
    real period_ns;
    void'($value$plusargs("test=%s", test_name));
    // The frame tail test runs the time base past 2^23 words, 84 ms at one word each 10 ns
    if (test_name == "frame_tail") watchdog_ns = 120000000;
    if ($value$plusargs("seed=%d", seed)) random_state ^= longint'(seed) * 64'h9E3779B97F4A7C15;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      // Keep the 11:8 ratio to din_clk exact when the stated period is that of 137.5 MHz
      if (period_ns > 7.2720 && period_ns < 7.2735) core_period = 80000.0 / 11.0;
      else core_period = period_ns * 1000.0;
    end
    note($sformatf("core_clk %0.4f ns, din_clk %0.1f ns, ring_clk %0.0f ns", core_period / 1000.0, din_period / 1000.0, ring_period / 1000.0));
    case (test_name)
      "workload": procedures.test_workload();
      "saturate": procedures.test_saturate();
      "latency": procedures.test_latency();
      "setup_hold": procedures.test_setup_hold();
      "recognizer": procedures.test_recognizer();
      "sequencer": procedures.test_sequencer();
      "deskew_glitch": procedures.test_deskew_glitch();
      "resets": procedures.test_resets();
      "overflow": procedures.test_overflow();
      "ring": procedures.test_ring();
      "log_bist": procedures.test_log_bist();
      "force": procedures.test_force();
      "frame_tail": procedures.test_frame_tail();
      default: failure({"unknown test ", test_name});
    endcase
    procedures.quiet();
    if (skarn_model_pkg::sram_protocol_errors != 0)
      failure($sformatf("%0d memory accesses next to an A_BIST_EN change, first: %s", skarn_model_pkg::sram_protocol_errors,
                        skarn_model_pkg::sram_protocol_first));
    note($sformatf("%0d ring frames, %0d trigger frames, %0d words written, %0d mismatches, %0d of them in reply bits 44:32",
                   procedures.ring_frames, frames_seen, words_written, errors, reply_field_errors));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d mismatches)", errors);
    $finish;
  end

endmodule
