// Trigger sequencer

module sequencer #(
  parameter int SH_UNITS = 2
) (
  input  wire                            clk,
  input  wire                            rst_n,
  input  wire                            clear,
  // Only the valid, arm and gap bits and the time travel on to c7
  // verilator lint_off UNUSEDSIGNAL
  input  skarn_pkg::edge_word_t          in_word,
  // verilator lint_on UNUSEDSIGNAL
  input  wire [15:0]                     rec_event,
  input  wire [2*SH_UNITS-1:0]           setup_event,
  input  wire [2*SH_UNITS-1:0]           hold_event,
  input  skarn_pkg::step_config_t [7:0]  steps,
  input  wire [2:0]                      last_step,
  input  wire [15:0]                     post_count,
  input  wire                            stop,
  input  wire                            arm,
  input  wire                            force_command,
  output logic [1:0]                     state,
  output logic                           gap_stopped,
  output logic                           trigger,
  output logic [28:0]                    trigger_time,
  output logic [4:0]                     trigger_source,
  output logic                           trigger_valid,
  output logic                           log_word,
  output logic                           log_clear
);

  import skarn_pkg::STATE_STOPPED;
  import skarn_pkg::STATE_ARMED;
  import skarn_pkg::STATE_POST;
  import skarn_pkg::STATE_FROZEN;

  localparam int DELAY = 3;
  localparam int SOURCES = 16;

  // A count of 0 acts as 1
  function automatic logic [15:0] occurrences(input logic [15:0] count);
    return (count == '0) ? 16'd1 : count;
  endfunction

  // Word delay line, c4 to c6
  logic [DELAY-1:0]        word_valid;
  logic [DELAY-1:0]        word_arm;
  logic [DELAY-1:0]        word_gap;
  logic [DELAY-1:0][27:0]  word_time;

  // c6 event alignment registers
  logic [15:0]             rec_aligned;
  logic [2*SH_UNITS-1:0]   setup_aligned;
  logic [2*SH_UNITS-1:0]   hold_aligned;

  // Step state
  logic [2:0]              step;
  logic [3:0]              step_source;
  logic [15:0]             remaining;
  logic [15:0]             post_remaining;
  logic                    log_pending;
  logic                    clear_pending;
  logic                    force_waiting;

  // c6 step decode
  logic                    current_valid;
  logic                    current_arm;
  logic                    current_gap;
  logic [27:0]             current_time;
  logic [SOURCES-1:0][1:0] source_event;
  logic                    arm_next;
  logic [1:0]              current_state;
  logic [1:0]              event_bits;
  logic                    remaining_one;
  logic                    remaining_two;
  logic                    complete;
  logic                    complete_sample;
  logic                    last;
  logic [2:0]              next_step;
  logic [15:0]             less_one;
  logic [15:0]             less_two;
  logic [15:0]             counted;
  logic                    gap_stop;
  logic                    running;
  logic                    taken;
  logic                    forced;
  logic                    fire;

  assign current_valid = word_valid[DELAY-1];
  assign current_arm = word_arm[DELAY-1];
  assign current_gap = word_gap[DELAY-1];
  assign current_time = word_time[DELAY-1];

  // Delay the word to line up with its events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= '0;
      word_arm <= '0;
      word_gap <= '0;
      word_time <= '0;
    end else if (clear) begin
      word_valid <= '0;
      word_arm <= '0;
      word_gap <= '0;
    end else begin
      word_valid <= {word_valid[DELAY-2:0], in_word.valid};
      word_arm <= {word_arm[DELAY-2:0], in_word.valid & in_word.arm};
      word_gap <= {word_gap[DELAY-2:0], in_word.valid & in_word.gap};
      word_time <= {word_time[DELAY-2:0], in_word.time_word};
    end
  end

  // Align the c5 events at c6
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_aligned <= '0;
      setup_aligned <= '0;
      hold_aligned <= '0;
    end else if (clear) begin
      rec_aligned <= '0;
      setup_aligned <= '0;
      hold_aligned <= '0;
    end else begin
      rec_aligned <= rec_event;
      setup_aligned <= setup_event;
      hold_aligned <= hold_event;
    end
  end

  // Map the source codes onto the event bits
  always_comb begin
    source_event = '0;
    for (int rec = 0; rec < 8; rec++) begin
      source_event[rec] = rec_aligned[2 * rec +: 2];
    end
    for (int unit = 0; unit < SH_UNITS; unit++) begin
      source_event[8 + 2 * unit] = setup_aligned[2 * unit +: 2];
      source_event[9 + 2 * unit] = hold_aligned[2 * unit +: 2];
    end
  end

  // Count this word's occurrences toward the current step
  assign current_state = current_arm ? STATE_ARMED : state;
  assign event_bits = source_event[step_source];
  assign remaining_one = remaining == 16'd1;
  assign remaining_two = remaining == 16'd2;
  assign complete = (remaining_one & (event_bits != 2'b00)) | (remaining_two & (event_bits == 2'b11));
  assign complete_sample = ~(remaining_one & event_bits[0]);
  assign last = step >= last_step;
  assign next_step = step + 3'd1;

  // Subtract ahead of the event select, which arrives late
  assign less_one = remaining - 16'd1;
  assign less_two = remaining - 16'd2;

  always_comb begin
    case (event_bits)
      2'b00: counted = remaining;
      2'b11: counted = less_two;
      default: counted = less_one;
    endcase
  end

  // Stop on a gap word while running, unless it carries the arm
  assign running = (state == STATE_ARMED) | (state == STATE_POST);
  assign gap_stop = current_valid & current_gap & ~current_arm & running;

  // Fire on the step, or on a force that meets a word in armed
  assign taken = current_valid & (current_state == STATE_ARMED);
  assign forced = force_command | force_waiting;
  assign fire = (complete & last) | forced;

  // Hold a force until a word in armed meets it.
  // It is dropped when armed ends first, and by an arm command, which would otherwise let it act on a word from before the arm.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      force_waiting <= 1'b0;
    end else if (clear) begin
      force_waiting <= 1'b0;
    end else begin
      force_waiting <= forced & ~taken & ~stop & ~arm & (state == STATE_ARMED);
    end
  end

  // Load step 0 as the arm word moves up to c6, so its own step needs no arm select.
  // The word stepped in that cycle came before the arm, so its step state is dropped.
  assign arm_next = word_arm[DELAY-2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      step_source <= '0;
      remaining <= '0;
    end else if (clear) begin
      step <= '0;
      step_source <= '0;
      remaining <= '0;
    end else if (arm_next) begin
      step <= '0;
      step_source <= steps[0].source;
      remaining <= occurrences(steps[0].count);
    end else if (~stop & current_valid & (current_state == STATE_ARMED)) begin
      if (complete & ~last) begin
        step <= next_step;
        step_source <= steps[next_step].source;
        remaining <= occurrences(steps[next_step].count);
      end else begin
        remaining <= counted;
      end
    end
  end

  // Step once per word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_STOPPED;
      gap_stopped <= 1'b0;
      post_remaining <= '0;
      trigger <= 1'b0;
      trigger_time <= '0;
      trigger_source <= '0;
      trigger_valid <= 1'b0;
      log_pending <= 1'b0;
      clear_pending <= 1'b0;
    end else if (clear) begin
      state <= STATE_STOPPED;
      gap_stopped <= 1'b0;
      post_remaining <= '0;
      trigger <= 1'b0;
      trigger_time <= '0;
      trigger_source <= '0;
      trigger_valid <= 1'b0;
      log_pending <= 1'b0;
      clear_pending <= 1'b0;
    end else if (stop) begin
      state <= STATE_STOPPED;
      trigger <= 1'b0;
      log_pending <= 1'b0;
      clear_pending <= 1'b0;
    end else begin
      trigger <= 1'b0;
      log_pending <= 1'b0;
      clear_pending <= current_valid & current_arm;
      if (current_arm) begin
        gap_stopped <= 1'b0;
        trigger_time <= '0;
        trigger_source <= '0;
        trigger_valid <= 1'b0;
      end
      if (gap_stop) begin
        state <= STATE_STOPPED;
        gap_stopped <= 1'b1;
      end else if (current_valid & (current_state == STATE_ARMED)) begin
        log_pending <= 1'b1;
        state <= STATE_ARMED;
        if (fire) begin
          trigger <= 1'b1;
          trigger_time <= {current_time, complete_sample & (complete & last)};
          trigger_source <= (complete & last) ? {1'b0, step_source} : 5'd15;
          trigger_valid <= 1'b1;
          post_remaining <= post_count;
          state <= (post_count == '0) ? STATE_FROZEN : STATE_POST;
        end
      end else if (current_valid & (current_state == STATE_POST)) begin
        log_pending <= 1'b1;
        post_remaining <= post_remaining - 16'd1;
        if (post_remaining == 16'd1) begin
          state <= STATE_FROZEN;
        end
      end
    end
  end

  // Pass the log decision to c8
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_word <= 1'b0;
      log_clear <= 1'b0;
    end else if (clear) begin
      log_word <= 1'b0;
      log_clear <= 1'b0;
    end else begin
      log_word <= log_pending & ~stop;
      log_clear <= clear_pending & ~stop;
    end
  end

endmodule
