// SKARN-TRG reference model

package skarn_model_pkg;

  localparam int SH_UNITS = 3;
  localparam int CHANNELS = 16;
  localparam int RECOGNIZERS = 8;
  localparam int STEPS = 8;
  localparam int LOGS = 8;
  localparam int LOG_DEPTH = 256;

  // Trigger bus
  localparam int TRIGGER_LATENCY = 8;
  localparam int FRAME_CYCLES = 14;

  // Register addresses
  localparam bit [14:0] ADDRESS_ID = 15'h0000;
  localparam bit [14:0] ADDRESS_CONTROL = 15'h0001;
  localparam bit [14:0] ADDRESS_COMMAND = 15'h0002;
  localparam bit [14:0] ADDRESS_STATUS = 15'h0003;
  localparam bit [14:0] ADDRESS_DROP_COUNT = 15'h0004;
  localparam bit [14:0] ADDRESS_TIME = 15'h0005;
  localparam bit [14:0] ADDRESS_TRIG_TIME = 15'h0006;
  localparam bit [14:0] ADDRESS_TRIG_SOURCE = 15'h0007;
  localparam bit [14:0] ADDRESS_POST_COUNT = 15'h0008;
  localparam bit [14:0] ADDRESS_DESKEW_LOW = 15'h0009;
  localparam bit [14:0] ADDRESS_DESKEW_HIGH = 15'h000A;
  localparam bit [14:0] ADDRESS_GLITCH = 15'h000B;
  localparam bit [14:0] ADDRESS_CHANNEL_ENABLE = 15'h000C;
  localparam bit [14:0] ADDRESS_SH_BASE = 15'h0010;
  localparam bit [14:0] ADDRESS_REC_BASE = 15'h0040;
  localparam bit [14:0] ADDRESS_SEQ_STEP = 15'h0060;
  localparam bit [14:0] ADDRESS_SEQ_CONTROL = 15'h0068;
  localparam bit [14:0] ADDRESS_BIST_RESULT = 15'h0070;
  localparam bit [14:0] ADDRESS_LOG_POINTER = 15'h0080;
  localparam bit [14:0] ADDRESS_LOG = 15'h4000;

  localparam bit [31:0] CHIP_ID = 32'h534B0002;

  // COMMAND bits
  localparam bit [31:0] COMMAND_ARM = 32'h1;
  localparam bit [31:0] COMMAND_STOP = 32'h2;
  localparam bit [31:0] COMMAND_BIST_START = 32'h4;
  localparam bit [31:0] COMMAND_CLEAR_STATUS = 32'h8;
  localparam bit [31:0] COMMAND_FORCE = 32'h10;

  // Reply status codes
  localparam bit [2:0] REPLY_OK = 3'd0;
  localparam bit [2:0] REPLY_BUSY = 3'd1;
  localparam bit [2:0] REPLY_NOT_READY = 3'd2;
  localparam bit [2:0] REPLY_FRAME_ERROR = 3'd3;
  localparam bit [2:0] REPLY_BAD_ADDRESS = 3'd4;
  localparam bit [2:0] REPLY_REFUSED = 3'd5;

  // Acquisition states
  localparam int STOPPED = 0;
  localparam int ARMED = 1;
  localparam int POST = 2;
  localparam int FROZEN = 3;

  // Recognizer terms
  localparam bit [2:0] TERM_ANY = 3'd0;
  localparam bit [2:0] TERM_LOW = 3'd1;
  localparam bit [2:0] TERM_HIGH = 3'd2;
  localparam bit [2:0] TERM_RISING = 3'd3;
  localparam bit [2:0] TERM_FALLING = 3'd4;
  localparam bit [2:0] TERM_EITHER = 3'd5;

  // Trigger source of a forced trigger
  localparam bit [4:0] SOURCE_FORCED = 5'd15;

  // STATUS bits
  localparam int STATUS_GAP = 2;
  localparam int STATUS_OVERFLOW = 3;
  localparam int STATUS_BIST_RUNNING = 4;
  localparam int STATUS_BIST_DONE = 5;
  localparam int STATUS_BIST_FAIL = 6;
  localparam int STATUS_BIST_REFUSED = 7;
  localparam int STATUS_ARM_REFUSED = 8;
  localparam int STATUS_INPUT_READY = 9;
  localparam int STATUS_ARM_PENDING = 10;

  typedef struct {
    bit [2:0] status;
    bit [31:0] data;
    bit [31:0] mask;
  } reply_t;

  typedef struct {
    longint sample;
    bit [4:0] source;
    longint word;
  } trigger_t;

  // Faults of the bench's SRAM model, selected by instance path
  typedef struct {
    string path;
    int address;
    int bit_index;
    bit value;
  } sram_fault_t;

  sram_fault_t sram_faults[$];
  longint sram_writes[string];
  bit [31:0] sram_last_write[string];
  bit sram_protocol_checked = 0;
  int sram_protocol_errors = 0;
  string sram_protocol_first;

  function automatic bit path_contains(string path, string part);
    if (part.len() == 0) return 1;
    for (int i = 0; i + part.len() <= path.len(); i++)
      if (path.substr(i, i + part.len() - 1) == part) return 1;
    return 0;
  endfunction

  function automatic bit sram_fault_bit(string path, int address, int bit_index, output bit value);
    foreach (sram_faults[i])
      if (sram_faults[i].address == address && sram_faults[i].bit_index == bit_index && path_contains(path, sram_faults[i].path)) begin
        value = sram_faults[i].value;
        return 1;
      end
    return 0;
  endfunction

  function automatic string state_name(int state);
    case (state)
      STOPPED: return "stopped";
      ARMED: return "armed";
      POST: return "post";
      default: return "frozen";
    endcase
  endfunction

  function automatic string status_name(bit [2:0] status);
    case (status)
      REPLY_OK: return "ok";
      REPLY_BUSY: return "busy";
      REPLY_NOT_READY: return "not ready";
      REPLY_FRAME_ERROR: return "frame error";
      REPLY_BAD_ADDRESS: return "bad address";
      REPLY_REFUSED: return "refused";
      default: return "reserved";
    endcase
  endfunction

  class skarn_model;

    // Configuration
    bit [1:0] control;
    bit [15:0] post_count;
    bit [3:0] deskew[CHANNELS];
    bit [3:0] glitch;
    bit [15:0] channel_enable;
    bit [5:0] sh_control[SH_UNITS];
    bit [11:0] sh_setup[SH_UNITS];
    bit [11:0] sh_hold[SH_UNITS];
    bit [2:0] rec_term[RECOGNIZERS][CHANNELS];
    bit [15:0] rec_duration[RECOGNIZERS];
    bit [15:0] seq_count[STEPS];
    bit [3:0] seq_source[STEPS];
    bit [2:0] last_step;

    // Status
    int state;
    bit arm_pending;
    bit force_waiting;
    bit gap;
    bit overflow;
    bit bist_running;
    bit bist_done;
    bit bist_fail;
    bit bist_refused;
    bit arm_refused;
    bit input_ready;
    bit [7:0] bist_result;
    bit [15:0] drop_count;
    bit [15:0] drop_count_cleared;

    // What the bench has not pinned down
    bit gap_known;
    bit drops_known;
    bit input_ready_known;
    bit time_known;
    bit trigger_known;

    // Trigger and first violations
    bit [27:0] time_base;
    bit [28:0] trig_time;
    bit [4:0] trig_source;
    bit trig_valid;
    bit first_valid[SH_UNITS];
    bit [28:0] first_time[SH_UNITS];
    bit [3:0] first_channel[SH_UNITS];
    bit first_kind[SH_UNITS];
    int first_state[SH_UNITS];
    bit first_known[SH_UNITS];

    // Logs
    bit [31:0] log_memory[LOGS][LOG_DEPTH];
    bit log_known[LOGS][LOG_DEPTH];
    bit [7:0] log_pointer[LOGS];
    bit log_wrap[LOGS];

    // Signal processing state
    bit need_prime;
    bit [15:0] raw_history[CHANNELS];
    bit [15:0] filter_history[CHANNELS];
    bit [CHANNELS-1:0] level;
    longint edge_last[CHANNELS];
    bit edge_last_valid[CHANNELS];
    longint clock_last[SH_UNITS];
    bit clock_last_valid[SH_UNITS];
    int run_length[RECOGNIZERS];
    int step;
    int counter;
    int post_left;

    // Trigger bus: core cycle that loaded the first beat of the last frame sent
    longint frame_load;

    // Results of the last word
    bit [CHANNELS-1:0] word_level[2];
    bit [CHANNELS-1:0] word_rise[2];
    bit [CHANNELS-1:0] word_fall[2];
    bit rec_event[RECOGNIZERS][2];
    bit setup_event[SH_UNITS][2];
    bit hold_event[SH_UNITS][2];
    trigger_t triggers[$];
    longint words_taken;
    longint setup_count[SH_UNITS];
    longint hold_count[SH_UNITS];
    longint rec_count[RECOGNIZERS];

    function new();
      chip_reset();
      foreach (log_known[k, a]) log_known[k][a] = 0;
      foreach (setup_count[u]) begin
        setup_count[u] = 0;
        hold_count[u] = 0;
      end
      foreach (rec_count[r]) rec_count[r] = 0;
      words_taken = 0;
    endfunction

    // Reset the core domain
    function void chip_reset();
      control = 0;
      post_count = 0;
      foreach (deskew[c]) deskew[c] = 0;
      glitch = 0;
      channel_enable = 0;
      for (int u = 0; u < SH_UNITS; u++) begin
        sh_control[u] = 0;
        sh_setup[u] = 0;
        sh_hold[u] = 0;
      end
      foreach (rec_term[r, c]) rec_term[r][c] = TERM_ANY;
      foreach (rec_duration[r]) rec_duration[r] = 0;
      foreach (seq_count[s]) begin
        seq_count[s] = 0;
        seq_source[s] = 0;
      end
      last_step = 0;
      gap = 0;
      overflow = 0;
      bist_running = 0;
      bist_done = 0;
      bist_fail = 0;
      bist_refused = 0;
      arm_refused = 0;
      bist_result = 0;
      drop_count = 0;
      drop_count_cleared = 0;
      gap_known = 1;
      drops_known = 0;
      input_ready = 0;
      input_ready_known = 0;
      trig_time = 0;
      trig_source = 0;
      trig_valid = 0;
      trigger_known = 1;
      frame_load = -2 * FRAME_CYCLES;
      for (int u = 0; u < SH_UNITS; u++) begin
        first_valid[u] = 0;
        first_time[u] = 0;
        first_channel[u] = 0;
        first_kind[u] = 0;
        first_state[u] = ARMED;
        first_known[u] = 1;
      end
      acquisition_reset();
    endfunction

    // Clear what the acquisition reset clears
    function void acquisition_reset();
      state = STOPPED;
      arm_pending = 0;
      force_waiting = 0;
      time_base = 0;
      time_known = 1;
      need_prime = 1;
      step = 0;
      counter = 0;
      post_left = 0;
      foreach (log_pointer[k]) begin
        log_pointer[k] = 0;
        log_wrap[k] = 0;
      end
      clear_records();
    endfunction

    function void clear_records();
      foreach (edge_last_valid[c]) edge_last_valid[c] = 0;
      foreach (clock_last_valid[u]) clock_last_valid[u] = 0;
      foreach (run_length[r]) run_length[r] = 0;
    endfunction

    // Take the levels and time base after words that the model did not see, all at constant levels
    function void settle(bit [15:0] levels, bit [27:0] time_now);
      time_base = time_now;
      time_known = 1;
      need_prime = time_now == 0;
      for (int c = 0; c < CHANNELS; c++) begin
        raw_history[c] = {16{levels[c]}};
        filter_history[c] = {16{levels[c]}};
        level[c] = levels[c];
      end
    endfunction

    // Take what the bench knows about drops
    function void set_drops(bit [15:0] count);
      if (count != drop_count) overflow = 1;
      drop_count = count;
      drops_known = 1;
    endfunction

    // Drops since the last count: the first word written after them carries the gap bit and stops an acquisition
    function void note_drops(bit [15:0] count);
      if (count != drop_count) begin
        overflow = 1;
        if (state == ARMED || state == POST) begin
          state = STOPPED;
          gap = 1;
          gap_known = 1;
          force_waiting = 0;
        end
      end
      drop_count = count;
      drops_known = 1;
    endfunction

    function void set_input_ready(bit ready);
      input_ready = ready;
      input_ready_known = 1;
    endfunction

    // Process one word that the core takes
    function void take_word(bit [31:0] word, bit gap_bit = 0);
      bit prime;
      bit logging;
      bit triggered;
      if (arm_pending) do_arm();
      else if (gap_bit && (state == ARMED || state == POST)) begin
        state = STOPPED;
        gap = 1;
        gap_known = 1;
        force_waiting = 0;
      end
      prime = need_prime || gap_bit;
      need_prime = 0;
      for (int s = 0; s < 2; s++) begin
        bit [15:0] raw = s ? word[31:16] : word[15:0];
        longint sample = 2 * longint'(time_base) + s;
        if (prime && s == 0)
          for (int c = 0; c < CHANNELS; c++) begin
            raw_history[c] = {16{raw[c]}};
            filter_history[c] = {16{raw[c]}};
            level[c] = raw[c];
          end
        filter_sample(raw, s);
        units_sample(sample, s);
        recognizers_sample(s);
      end
      triggered = 0;

      // A waiting force is spent on the first word taken in armed, and gives way to the step's own trigger
      if (state == ARMED) begin
        triggered = sequencer_word();
        if (force_waiting && !triggered) triggered = force_word();
        force_waiting = 0;
      end
      logging = (state == ARMED || state == POST);
      if (logging) write_logs();
      if (state == POST) begin
        if (triggered) begin
          post_left = post_count;
          if (post_count == 0) state = FROZEN;
        end else begin
          post_left--;
          if (post_left <= 0) state = FROZEN;
        end
      end
      time_base++;
      words_taken++;
    endfunction

    function void do_arm();
      arm_pending = 0;
      force_waiting = 0;
      state = ARMED;
      gap = 0;
      gap_known = 1;
      clear_records();
      step = 0;
      counter = 0;
      clear_results();
      foreach (log_pointer[k]) begin
        log_pointer[k] = 0;
        log_wrap[k] = 0;
      end
    endfunction

    // Trigger time and source, and first violations
    function void clear_results();
      trig_time = 0;
      trig_source = 0;
      trig_valid = 0;
      trigger_known = 1;
      for (int u = 0; u < SH_UNITS; u++) begin
        first_valid[u] = 0;
        first_time[u] = 0;
        first_channel[u] = 0;
        first_kind[u] = 0;
        first_state[u] = ARMED;
        first_known[u] = 1;
      end
    endfunction

    // Deskew, glitch filter and edges of one sample
    function void filter_sample(bit [15:0] raw, int s);
      for (int c = 0; c < CHANNELS; c++) begin
        bit x;
        bit [16:0] span = (17'h1 << (int'(glitch) + 1)) - 17'h1;
        bit [15:0] window;
        bit old_level;
        raw_history[c] = {raw_history[c][14:0], raw[c]};
        x = raw_history[c][deskew[c]];
        filter_history[c] = {filter_history[c][14:0], x};
        window = filter_history[c] & span[15:0];
        old_level = level[c];
        if (window == 0) level[c] = 0;
        else if (window == span[15:0]) level[c] = 1;
        word_rise[s][c] = !old_level && level[c];
        word_fall[s][c] = old_level && !level[c];
      end
      word_level[s] = level;
    endfunction

    // Setup and hold units of one sample
    function void units_sample(longint t, int s);
      bit [CHANNELS-1:0] edges = word_rise[s] | word_fall[s];
      bit [CHANNELS-1:0] hold_hits[SH_UNITS];
      bit [CHANNELS-1:0] setup_hits[SH_UNITS];
      bit clock_edge[SH_UNITS];
      for (int u = 0; u < SH_UNITS; u++) begin
        int clock = sh_control[u][3:0];
        bit [CHANNELS-1:0] data = channel_enable & ~(16'h1 << clock);
        clock_edge[u] = sh_control[u][4] ? word_fall[s][clock] : word_rise[s][clock];
        hold_hits[u] = 0;
        setup_hits[u] = 0;
        for (int c = 0; c < CHANNELS; c++)
          if (data[c] && edges[c] && clock_last_valid[u] && clock_last[u] < t
              && !(edge_last_valid[c] && edge_last[c] > clock_last[u] && t - edge_last[c] <= 4095)
              && t - clock_last[u] < sh_hold[u])
            hold_hits[u][c] = 1;
      end
      for (int c = 0; c < CHANNELS; c++)
        if (edges[c]) begin
          edge_last[c] = t;
          edge_last_valid[c] = 1;
        end
      for (int u = 0; u < SH_UNITS; u++) begin
        int clock = sh_control[u][3:0];
        bit [CHANNELS-1:0] data = channel_enable & ~(16'h1 << clock);
        if (clock_edge[u])
          for (int c = 0; c < CHANNELS; c++)
            if (data[c] && edge_last_valid[c] && t - edge_last[c] < sh_setup[u]) setup_hits[u][c] = 1;
        if (clock_edge[u]) begin
          clock_last[u] = t;
          clock_last_valid[u] = 1;
        end
        if (!sh_control[u][5]) begin
          setup_hits[u] = 0;
          hold_hits[u] = 0;
        end
        setup_event[u][s] = setup_hits[u] != 0;
        hold_event[u][s] = hold_hits[u] != 0;
        setup_count[u] += setup_event[u][s];
        hold_count[u] += hold_event[u][s];
        note_first(u, t, setup_hits[u], hold_hits[u]);
      end
    endfunction

    function void note_first(int u, longint t, bit [CHANNELS-1:0] setup_hits, bit [CHANNELS-1:0] hold_hits);
      if (first_valid[u] || (setup_hits == 0 && hold_hits == 0)) return;
      first_valid[u] = 1;
      first_time[u] = t[28:0];
      first_state[u] = state;
      first_kind[u] = setup_hits == 0;
      for (int c = CHANNELS - 1; c >= 0; c--)
        if (setup_hits != 0 ? setup_hits[c] : hold_hits[c]) first_channel[u] = c;
    endfunction

    // Word recognizers of one sample
    function void recognizers_sample(int s);
      for (int r = 0; r < RECOGNIZERS; r++) begin
        bit levels_match = 1;
        bit edges_match = 1;
        bit has_edge = 0;
        bit reserved = 0;
        int previous = run_length[r];
        for (int c = 0; c < CHANNELS; c++)
          case (rec_term[r][c])
            TERM_LOW: levels_match &= !word_level[s][c];
            TERM_HIGH: levels_match &= word_level[s][c];
            TERM_RISING: begin has_edge = 1; edges_match &= word_rise[s][c]; end
            TERM_FALLING: begin has_edge = 1; edges_match &= word_fall[s][c]; end
            TERM_EITHER: begin has_edge = 1; edges_match &= word_rise[s][c] | word_fall[s][c]; end
            TERM_ANY: ;
            default: reserved = 1;
          endcase
        run_length[r] = levels_match ? ((previous >= 65536) ? 65536 : previous + 1) : 0;
        if (reserved) rec_event[r][s] = 0;
        else if (has_edge) rec_event[r][s] = edges_match && levels_match && run_length[r] >= int'(rec_duration[r]) + 1;
        else rec_event[r][s] = run_length[r] == int'(rec_duration[r]) + 1 && previous != int'(rec_duration[r]) + 1;
        rec_count[r] += rec_event[r][s];
      end
    endfunction

    function bit source_event(bit [3:0] source, int s);
      if (source < 8) return rec_event[source][s];
      if (source < 8 + 2 * SH_UNITS) return source[0] ? hold_event[(source - 8) / 2][s] : setup_event[(source - 8) / 2][s];
      return 0;
    endfunction

    // One sequencer step per word
    function bit sequencer_word();
      int target = (seq_count[step] == 0) ? 1 : seq_count[step];
      bit event0 = source_event(seq_source[step], 0);
      bit event1 = source_event(seq_source[step], 1);
      int done_at = -1;
      if (event0 && counter + 1 >= target) done_at = 0;
      else if (counter + event0 + event1 >= target) done_at = 1;
      else counter += event0 + event1;
      if (done_at < 0) return 0;
      if (step >= last_step) begin
        trigger_t fired;
        fired.sample = 2 * longint'(time_base) + done_at;
        fired.source = seq_source[step];
        fired.word = time_base;
        trig_time = fired.sample[28:0];
        trig_source = seq_source[step];
        trig_valid = 1;
        state = POST;
        triggers.push_back(fired);
        return 1;
      end
      step++;
      counter = 0;
      return 0;
    endfunction

    // Forced trigger at the word's sample 0
    function bit force_word();
      trigger_t fired;
      fired.sample = 2 * longint'(time_base);
      fired.source = SOURCE_FORCED;
      fired.word = time_base;
      trig_time = fired.sample[28:0];
      trig_source = SOURCE_FORCED;
      trig_valid = 1;
      state = POST;
      triggers.push_back(fired);
      return 1;
    endfunction

    // Send a trigger's frame only when the frame on the bus has had its 14 cycles
    function bit frame_sent(longint c0);
      longint load = c0 + TRIGGER_LATENCY;
      if (load - frame_load < FRAME_CYCLES) return 0;
      frame_load = load;
      return 1;
    endfunction

    function void write_logs();
      for (int k = 0; k < LOGS; k++) begin
        bit [CHANNELS-1:0] edges = word_rise[0] | word_fall[0] | word_rise[1] | word_fall[1];
        if (edges[2 * k] || edges[2 * k + 1]) begin
          log_memory[k][log_pointer[k]] = {time_base, word_level[1][2 * k + 1], word_level[0][2 * k + 1],
                                           word_level[1][2 * k], word_level[0][2 * k]};
          log_known[k][log_pointer[k]] = 1;
          log_pointer[k]++;
          if (log_pointer[k] == 0) log_wrap[k] = 1;
        end
      end
    endfunction

    // BIST ends with the results that the bench expects
    function void bist_finish(bit [7:0] failing);
      bist_running = 0;
      bist_done = 1;
      bist_result = failing;
      bist_fail = failing != 0;
      foreach (log_pointer[k]) begin
        log_pointer[k] = 0;
        log_wrap[k] = 0;
      end
      foreach (log_known[k, a]) log_known[k][a] = 0;
    endfunction

    function bit [31:0] status_word();
      return {21'b0, arm_pending, input_ready, arm_refused, bist_refused, bist_fail, bist_done, bist_running,
              overflow, gap, state[1:0]};
    endfunction

    function bit [31:0] status_mask();
      bit [31:0] mask = 32'h7FF;
      if (!gap_known || arm_pending) mask[STATUS_GAP] = 0;
      if (!drops_known) mask[STATUS_OVERFLOW] = 0;
      if (!input_ready_known) mask[STATUS_INPUT_READY] = 0;
      return mask;
    endfunction

    function bit [31:0] deskew_word(int half);
      bit [31:0] value = 0;
      for (int c = 0; c < 8; c++) value[4 * c +: 4] = deskew[8 * half + c];
      return value;
    endfunction

    function bit [31:0] terms_word(int r, int half);
      bit [31:0] value = 0;
      for (int c = 0; c < 8; c++) value[3 * c +: 3] = rec_term[r][8 * half + c];
      return value;
    endfunction

    // Execute a ring command that reached the core
    function reply_t execute(bit write, bit [14:0] address, bit [31:0] data);
      reply_t reply;
      reply.status = REPLY_OK;
      reply.data = 0;
      reply.mask = 32'hFFFFFFFF;
      if (address >= ADDRESS_LOG && address < ADDRESS_LOG + LOGS * LOG_DEPTH) begin
        int k = (address - ADDRESS_LOG) / LOG_DEPTH;
        int a = (address - ADDRESS_LOG) % LOG_DEPTH;
        if (write) reply.status = REPLY_BAD_ADDRESS;
        else if (bist_running || !(state == STOPPED || state == FROZEN)) reply.status = REPLY_BUSY;
        else begin
          reply.data = log_memory[k][a];
          if (!log_known[k][a]) reply.mask = 0;
        end
        return reply;
      end
      if (address >= ADDRESS_SH_BASE && address < ADDRESS_SH_BASE + 4 * SH_UNITS) begin
        int u = (address - ADDRESS_SH_BASE) / 4;
        case ((address - ADDRESS_SH_BASE) % 4)
          0: if (write) sh_control[u] = data[5:0]; else reply.data = sh_control[u];
          1: if (write) begin sh_setup[u] = data[11:0]; sh_hold[u] = data[27:16]; end
             else reply.data = {4'b0, sh_hold[u], 4'b0, sh_setup[u]};
          2: if (write) reply.status = REPLY_BAD_ADDRESS;
             else begin
               reply.data = {first_valid[u], 2'b0, first_time[u]};
               if (!first_usable(u)) reply.mask = 0;
             end
          default: if (write) reply.status = REPLY_BAD_ADDRESS;
             else begin
               reply.data = {27'b0, first_kind[u], first_channel[u]};
               if (!first_usable(u) || !first_valid[u]) reply.mask = 0;
             end
        endcase
        return finish(reply, write);
      end
      if (address >= ADDRESS_REC_BASE && address < ADDRESS_REC_BASE + 4 * RECOGNIZERS && (address - ADDRESS_REC_BASE) % 4 != 3) begin
        int r = (address - ADDRESS_REC_BASE) / 4;
        int which = (address - ADDRESS_REC_BASE) % 4;
        if (which == 2) begin
          if (write) rec_duration[r] = data[15:0]; else reply.data = rec_duration[r];
        end else if (write) begin
          for (int c = 0; c < 8; c++) rec_term[r][8 * which + c] = data[3 * c +: 3];
        end else reply.data = terms_word(r, which);
        return finish(reply, write);
      end
      if (address >= ADDRESS_SEQ_STEP && address < ADDRESS_SEQ_STEP + STEPS) begin
        int s = address - ADDRESS_SEQ_STEP;
        if (write) begin
          seq_count[s] = data[15:0];
          seq_source[s] = data[19:16];
        end else reply.data = {12'b0, seq_source[s], seq_count[s]};
        return finish(reply, write);
      end
      if (address >= ADDRESS_LOG_POINTER && address < ADDRESS_LOG_POINTER + LOGS) begin
        int k = address - ADDRESS_LOG_POINTER;
        if (write) reply.status = REPLY_BAD_ADDRESS;
        else reply.data = {23'b0, log_wrap[k], log_pointer[k]};
        return finish(reply, write);
      end
      case (address)
        ADDRESS_ID: if (write) reply.status = REPLY_BAD_ADDRESS; else reply.data = CHIP_ID;
        ADDRESS_CONTROL: if (write) write_control(data[1:0]); else reply.data = control;
        ADDRESS_COMMAND: if (write) reply.status = command(data[4:0]);
        ADDRESS_STATUS: if (write) reply.status = REPLY_BAD_ADDRESS;
          else begin
            reply.data = status_word();
            reply.mask = status_mask();
          end
        ADDRESS_DROP_COUNT: if (write) reply.status = REPLY_BAD_ADDRESS;
          else begin
            reply.data = drop_count;
            if (!drops_known) reply.mask = 0;
          end
        ADDRESS_TIME: if (write) reply.status = REPLY_BAD_ADDRESS;
          else begin
            reply.data = time_base;
            if (!time_known) reply.mask = 0;
          end
        ADDRESS_TRIG_TIME: if (write) reply.status = REPLY_BAD_ADDRESS;
          else begin
            reply.data = trig_time;
            if (!trigger_known) reply.mask = 0;
          end
        ADDRESS_TRIG_SOURCE: if (write) reply.status = REPLY_BAD_ADDRESS;
          else begin
            reply.data = {23'b0, trig_valid, 3'b0, trig_source};
            if (!trigger_known) reply.mask = 0;
          end
        ADDRESS_POST_COUNT: if (write) post_count = data[15:0]; else reply.data = post_count;
        ADDRESS_DESKEW_LOW, ADDRESS_DESKEW_HIGH: begin
          int half = address - ADDRESS_DESKEW_LOW;
          if (write) for (int c = 0; c < 8; c++) deskew[8 * half + c] = data[4 * c +: 4];
          else reply.data = deskew_word(half);
        end
        ADDRESS_GLITCH: if (write) glitch = data[3:0]; else reply.data = glitch;
        ADDRESS_CHANNEL_ENABLE: if (write) channel_enable = data[15:0]; else reply.data = channel_enable;
        ADDRESS_SEQ_CONTROL: if (write) last_step = data[2:0]; else reply.data = last_step;
        ADDRESS_BIST_RESULT: if (write) reply.status = REPLY_BAD_ADDRESS;
          else begin
            reply.data = bist_result;
            if (bist_running) reply.mask = 0;
          end
        default: reply.status = REPLY_BAD_ADDRESS;
      endcase
      return finish(reply, write);
    endfunction

    function reply_t finish(reply_t reply, bit write);
      if (write || reply.status != REPLY_OK) begin
        reply.data = 0;
        reply.mask = 32'hFFFFFFFF;
      end
      return reply;
    endfunction

    function bit first_usable(int u);
      return first_known[u];
    endfunction

    function void write_control(bit [1:0] value);
      if (value[0]) begin
        acquisition_reset();
        clear_results();
        gap = 0;
        gap_known = 1;
      end
      if (value != 0) begin
        input_ready = 0;
        input_ready_known = 1;
      end else if (control != 0) input_ready_known = 0;
      control = value;
    endfunction

    function bit [2:0] command(bit [4:0] bits);
      if (bits[3]) begin
        overflow = 0;
        drop_count_cleared = drop_count;
        bist_done = 0;
        bist_refused = 0;
        arm_refused = 0;
      end
      if (bits[1]) begin
        state = STOPPED;
        arm_pending = 0;
        force_waiting = 0;
      end else if (bits[0]) begin
        if (bist_running) begin
          arm_refused = 1;
          return REPLY_REFUSED;
        end
        arm_pending = 1;
        force_waiting = 0;
      end else if (bits[2]) begin
        if (bist_running) return REPLY_OK;
        if (arm_pending || !(state == STOPPED || state == FROZEN)) begin
          bist_refused = 1;
          return REPLY_REFUSED;
        end
        bist_running = 1;
        bist_done = 0;
        bist_fail = 0;
        foreach (log_pointer[k]) begin
          log_pointer[k] = 0;
          log_wrap[k] = 0;
        end
      end else if (bits[4]) begin
        if (state != ARMED || arm_pending || bist_running) return REPLY_REFUSED;
        force_waiting = 1;
      end
      return REPLY_OK;
    endfunction

  endclass

endpackage
