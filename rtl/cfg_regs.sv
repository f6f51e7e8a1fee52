// Configuration and status registers

module cfg_regs
  import skarn_pkg::*;
#(
  parameter int SH_UNITS = 2
) (
  input  wire                         clk,
  input  wire                         rst_n,
  input  wire                         scan_en,
  input  wire                         command_toggle,
  input  wire  [47:0]                 command_word,
  output logic                        reply_toggle,
  output logic [34:0]                 reply_word,
  output logic                        core_ready,
  output logic                        acq_reset,
  output logic                        input_reset,
  output logic [63:0]                 deskew_delay,
  output logic [3:0]                  glitch_width,
  output logic [15:0]                 channel_enable,
  output logic [15:0]                 post_count,
  output sh_config_t [SH_UNITS-1:0]   sh_config,
  output rec_config_t [7:0]           rec_config,
  output step_config_t [7:0]          steps,
  output logic [2:0]                  last_step,
  output logic                        arm_command,
  output logic                        stop_command,
  output logic                        force_command,
  output logic                        bist_start,
  input  wire  [1:0]                  state,
  input  wire                         gap_stopped,
  input  wire                         arm_pending,
  input  wire                         input_ready,
  input  wire  [15:0]                 drop_count_gray,
  input  wire  [27:0]                 time_base,
  input  wire  [28:0]                 trigger_time,
  input  wire  [4:0]                  trigger_source,
  input  wire                         trigger_valid,
  input  violation_t [SH_UNITS-1:0]   first_violation,
  input  wire                         bist_running,
  input  wire                         bist_done,
  input  wire  [7:0]                  bist_result,
  input  wire  [63:0]                 log_pointer,
  input  wire  [7:0]                  log_wrap,
  output logic                        log_read_request,
  output logic [10:0]                 log_read_address,
  input  wire                         log_read_done,
  input  wire  [31:0]                 log_read_data
);

  localparam logic [31:0] CHIP_ID = 32'h534B_0002;

  localparam logic [2:0] STATUS_OK = 3'd0;
  localparam logic [2:0] STATUS_BUSY = 3'd1;
  localparam logic [2:0] STATUS_BAD_ADDRESS = 3'd4;
  localparam logic [2:0] STATUS_REFUSED = 3'd5;

  typedef enum logic [4:0] {
    SELECT_NONE,
    SELECT_ID,
    SELECT_CONTROL,
    SELECT_COMMAND,
    SELECT_STATUS,
    SELECT_DROP_COUNT,
    SELECT_TIME,
    SELECT_TRIG_TIME,
    SELECT_TRIG_SOURCE,
    SELECT_POST_COUNT,
    SELECT_DESKEW_LOW,
    SELECT_DESKEW_HIGH,
    SELECT_GLITCH,
    SELECT_CHANNEL_ENABLE,
    SELECT_SH_CONTROL,
    SELECT_SH_WINDOWS,
    SELECT_SH_FIRST_TIME,
    SELECT_SH_FIRST_CHANNEL,
    SELECT_REC_TERMS_LOW,
    SELECT_REC_TERMS_HIGH,
    SELECT_REC_DURATION,
    SELECT_SEQ_STEP,
    SELECT_SEQ_CONTROL,
    SELECT_BIST_RESULT,
    SELECT_LOG_POINTER,
    SELECT_LOG
  } select_t;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_DECODE,
    PHASE_GATHER,
    PHASE_EXECUTE,
    PHASE_LOG_WAIT
  } phase_t;

  // Command handshake
  logic        command_sync;
  logic        command_reference;
  logic [1:0]  settle;
  logic        command_seen;
  phase_t      phase;
  logic        command_write;
  logic [14:0] command_address;
  logic [31:0] command_data;
  select_t     address_select;
  logic [2:0]  address_index;
  select_t     select;
  logic [2:0]  index;

  // One-hot picks of the indexed registers
  logic [SH_UNITS-1:0] pick_sh_control;
  logic [SH_UNITS-1:0] pick_sh_windows;
  logic [SH_UNITS-1:0] pick_sh_first_time;
  logic [SH_UNITS-1:0] pick_sh_first_channel;
  logic [7:0]          pick_rec_terms_low;
  logic [7:0]          pick_rec_terms_high;
  logic [7:0]          pick_rec_duration;
  logic [7:0]          pick_step;
  logic [7:0]          pick_log_pointer;

  // Register contents
  logic [1:0]  control;
  logic [31:0] deskew_low;
  logic [31:0] deskew_high;

  // Write strobes, one per register
  logic                   strobe_control;
  logic                   strobe_post_count;
  logic                   strobe_deskew_low;
  logic                   strobe_deskew_high;
  logic                   strobe_glitch;
  logic                   strobe_channel_enable;
  logic                   strobe_seq_control;
  logic [SH_UNITS-1:0]    strobe_sh_control;
  logic [SH_UNITS-1:0]    strobe_sh_windows;
  logic [RECOGNIZERS-1:0] strobe_rec_terms_low;
  logic [RECOGNIZERS-1:0] strobe_rec_terms_high;
  logic [RECOGNIZERS-1:0] strobe_rec_duration;
  logic [STEPS-1:0]       strobe_step;

  // Status
  logic [15:0] drop_gray_sync;
  logic [15:0] drop_count_now;
  logic [15:0] drop_count;
  logic        overflow;
  logic        bist_done_flag;
  logic        bist_refused;
  logic        arm_refused;
  logic        log_readable;
  logic [31:0] status_word;
  logic [31:0] read_value;
  logic [31:0] indexed_value;
  logic [31:0] indexed_value_q;
  logic        command_clear_status;
  logic        command_stop;
  logic        command_arm;
  logic        command_bist;
  logic        command_force;
  logic        clear_status;
  logic        set_arm_refused;
  logic        set_bist_refused;

  // Synchronize the ring's command toggle
  sync_2ff u_command_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (command_toggle),
    .q     (command_sync)
  );

  // Report ready once the synchronizer has settled after reset.
  // The reference is loaded from the synchronizer until then, so a toggle from before the reset never executes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '0;
      core_ready <= 1'b0;
    end else begin
      settle <= {settle[0], 1'b1};
      core_ready <= settle[1];
    end
  end

  assign command_seen = core_ready & (phase == PHASE_IDLE) & (command_sync != command_reference);

  // Decode the address into a register select
  always_comb begin
    address_select = SELECT_NONE;
    address_index = command_address[2:0];
    if (command_address[14:11] == 4'b1000) begin
      address_select = SELECT_LOG;
    end else if (command_address[14:8] == '0) begin
      case (command_address[7:0]) inside
        8'h00: address_select = SELECT_ID;
        8'h01: address_select = SELECT_CONTROL;
        8'h02: address_select = SELECT_COMMAND;
        8'h03: address_select = SELECT_STATUS;
        8'h04: address_select = SELECT_DROP_COUNT;
        8'h05: address_select = SELECT_TIME;
        8'h06: address_select = SELECT_TRIG_TIME;
        8'h07: address_select = SELECT_TRIG_SOURCE;
        8'h08: address_select = SELECT_POST_COUNT;
        8'h09: address_select = SELECT_DESKEW_LOW;
        8'h0A: address_select = SELECT_DESKEW_HIGH;
        8'h0B: address_select = SELECT_GLITCH;
        8'h0C: address_select = SELECT_CHANNEL_ENABLE;
        8'b0001_????: begin
          address_index = {1'b0, command_address[3:2]};
          if (32'(command_address[3:2]) < SH_UNITS) begin
            case (command_address[1:0])
              2'd0: address_select = SELECT_SH_CONTROL;
              2'd1: address_select = SELECT_SH_WINDOWS;
              2'd2: address_select = SELECT_SH_FIRST_TIME;
              default: address_select = SELECT_SH_FIRST_CHANNEL;
            endcase
          end
        end
        8'b010?_????: begin
          address_index = command_address[4:2];
          case (command_address[1:0])
            2'd0: address_select = SELECT_REC_TERMS_LOW;
            2'd1: address_select = SELECT_REC_TERMS_HIGH;
            2'd2: address_select = SELECT_REC_DURATION;
            default: address_select = SELECT_NONE;
          endcase
        end
        8'b0110_0???: address_select = SELECT_SEQ_STEP;
        8'h68: address_select = SELECT_SEQ_CONTROL;
        8'h70: address_select = SELECT_BIST_RESULT;
        8'b1000_0???: address_select = SELECT_LOG_POINTER;
        default: address_select = SELECT_NONE;
      endcase
    end
  end

  // Assemble STATUS
  assign status_word = {
    21'd0,
    arm_pending,
    input_ready,
    arm_refused,
    bist_refused,
    |bist_result,
    bist_done_flag,
    bist_running,
    overflow,
    gap_stopped,
    state
  };

  // Select the value of an indexed register, one phase ahead of the reply.
  // The picks are decoded into registers with the select, because the index's own decode
  // fanned out across the die and cost 2.5 ns of the 7.27 ns period after routing.
  always_comb begin
    indexed_value = '0;
    for (int unit = 0; unit < SH_UNITS; unit++) begin
      if (pick_sh_control[unit]) begin
        indexed_value |= {26'd0, sh_config[unit].enable, sh_config[unit].edge_falling, sh_config[unit].clock_channel};
      end
      if (pick_sh_windows[unit]) begin
        indexed_value |= {4'd0, sh_config[unit].hold_window, 4'd0, sh_config[unit].setup_window};
      end
      if (pick_sh_first_time[unit]) begin
        indexed_value |= {first_violation[unit].valid, 2'd0, first_violation[unit].time_sample};
      end
      if (pick_sh_first_channel[unit]) begin
        indexed_value |= {27'd0, first_violation[unit].hold, first_violation[unit].channel};
      end
    end
    for (int entry = 0; entry < 8; entry++) begin
      if (pick_rec_terms_low[entry]) begin
        indexed_value |= {8'd0, rec_config[entry].terms[23:0]};
      end
      if (pick_rec_terms_high[entry]) begin
        indexed_value |= {8'd0, rec_config[entry].terms[47:24]};
      end
      if (pick_rec_duration[entry]) begin
        indexed_value |= {16'd0, rec_config[entry].duration};
      end
      if (pick_step[entry]) begin
        indexed_value |= {12'd0, steps[entry].source, steps[entry].count};
      end
      if (pick_log_pointer[entry]) begin
        indexed_value |= {23'd0, log_wrap[entry], log_pointer[8*entry +: 8]};
      end
    end
  end

  // Select the read value
  always_comb begin
    read_value = '0;
    case (select)
      SELECT_ID: read_value = CHIP_ID;
      SELECT_CONTROL: read_value = {30'd0, control};
      SELECT_STATUS: read_value = status_word;
      SELECT_DROP_COUNT: read_value = {16'd0, drop_count};
      SELECT_TIME: read_value = {4'd0, time_base};
      SELECT_TRIG_TIME: read_value = {3'd0, trigger_time};
      SELECT_TRIG_SOURCE: read_value = {23'd0, trigger_valid, 3'd0, trigger_source};
      SELECT_POST_COUNT: read_value = {16'd0, post_count};
      SELECT_DESKEW_LOW: read_value = deskew_low;
      SELECT_DESKEW_HIGH: read_value = deskew_high;
      SELECT_GLITCH: read_value = {28'd0, glitch_width};
      SELECT_CHANNEL_ENABLE: read_value = {16'd0, channel_enable};
      SELECT_SEQ_CONTROL: read_value = {29'd0, last_step};
      SELECT_BIST_RESULT: read_value = {24'd0, bist_result};
      default: read_value = indexed_value_q;
    endcase
  end

  // Split a COMMAND write into its one action
  assign command_clear_status = command_data[3];
  assign command_stop = command_data[1];
  assign command_arm = command_data[0] & ~command_data[1];
  assign command_bist = command_data[2] & ~command_data[1] & ~command_data[0];
  assign command_force = command_data[4] & ~command_data[2] & ~command_data[1] & ~command_data[0];
  assign log_readable = ((state == STATE_STOPPED) || (state == STATE_FROZEN)) & ~bist_running;

  // Step through capture, decode and execute
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      command_reference <= 1'b0;
      command_write <= 1'b0;
      command_address <= '0;
      command_data <= '0;
      select <= SELECT_NONE;
      index <= '0;
      pick_sh_control <= '0;
      pick_sh_windows <= '0;
      pick_sh_first_time <= '0;
      pick_sh_first_channel <= '0;
      pick_rec_terms_low <= '0;
      pick_rec_terms_high <= '0;
      pick_rec_duration <= '0;
      pick_step <= '0;
      pick_log_pointer <= '0;
      indexed_value_q <= '0;
      reply_toggle <= 1'b0;
      reply_word <= '0;
      log_read_request <= 1'b0;
      log_read_address <= '0;
      strobe_control <= 1'b0;
      strobe_post_count <= 1'b0;
      strobe_deskew_low <= 1'b0;
      strobe_deskew_high <= 1'b0;
      strobe_glitch <= 1'b0;
      strobe_channel_enable <= 1'b0;
      strobe_seq_control <= 1'b0;
      strobe_sh_control <= '0;
      strobe_sh_windows <= '0;
      strobe_rec_terms_low <= '0;
      strobe_rec_terms_high <= '0;
      strobe_rec_duration <= '0;
      strobe_step <= '0;
      arm_command <= 1'b0;
      stop_command <= 1'b0;
      force_command <= 1'b0;
      bist_start <= 1'b0;
      clear_status <= 1'b0;
      set_arm_refused <= 1'b0;
      set_bist_refused <= 1'b0;
    end else begin
      log_read_request <= 1'b0;
      strobe_control <= 1'b0;
      strobe_post_count <= 1'b0;
      strobe_deskew_low <= 1'b0;
      strobe_deskew_high <= 1'b0;
      strobe_glitch <= 1'b0;
      strobe_channel_enable <= 1'b0;
      strobe_seq_control <= 1'b0;
      strobe_sh_control <= '0;
      strobe_sh_windows <= '0;
      strobe_rec_terms_low <= '0;
      strobe_rec_terms_high <= '0;
      strobe_rec_duration <= '0;
      strobe_step <= '0;
      arm_command <= 1'b0;
      stop_command <= 1'b0;
      force_command <= 1'b0;
      bist_start <= 1'b0;
      clear_status <= 1'b0;
      set_arm_refused <= 1'b0;
      set_bist_refused <= 1'b0;

      if (!core_ready) begin
        command_reference <= command_sync;
      end

      case (phase)
        PHASE_IDLE: begin
          if (command_seen) begin
            command_reference <= command_sync;
            command_write <= command_word[47];
            command_address <= command_word[46:32];
            command_data <= command_word[31:0];
            phase <= PHASE_DECODE;
          end
        end

        PHASE_DECODE: begin
          select <= address_select;
          index <= address_index;
          for (int unit = 0; unit < SH_UNITS; unit++) begin
            pick_sh_control[unit] <= (address_select == SELECT_SH_CONTROL) && (address_index == 3'(unit));
            pick_sh_windows[unit] <= (address_select == SELECT_SH_WINDOWS) && (address_index == 3'(unit));
            pick_sh_first_time[unit] <= (address_select == SELECT_SH_FIRST_TIME) && (address_index == 3'(unit));
            pick_sh_first_channel[unit] <= (address_select == SELECT_SH_FIRST_CHANNEL) && (address_index == 3'(unit));
          end
          for (int entry = 0; entry < 8; entry++) begin
            pick_rec_terms_low[entry] <= (address_select == SELECT_REC_TERMS_LOW) && (address_index == 3'(entry));
            pick_rec_terms_high[entry] <= (address_select == SELECT_REC_TERMS_HIGH) && (address_index == 3'(entry));
            pick_rec_duration[entry] <= (address_select == SELECT_REC_DURATION) && (address_index == 3'(entry));
            pick_step[entry] <= (address_select == SELECT_SEQ_STEP) && (address_index == 3'(entry));
            pick_log_pointer[entry] <= (address_select == SELECT_LOG_POINTER) && (address_index == 3'(entry));
          end
          phase <= PHASE_GATHER;
        end

        PHASE_GATHER: begin
          indexed_value_q <= indexed_value;
          phase <= PHASE_EXECUTE;
        end

        PHASE_EXECUTE: begin
          phase <= PHASE_IDLE;
          reply_toggle <= ~reply_toggle;
          reply_word <= {STATUS_OK, 32'd0};
          if (!command_write) begin
            case (select)
              SELECT_NONE: begin
                reply_word <= {STATUS_BAD_ADDRESS, 32'd0};
              end
              SELECT_LOG: begin
                if (log_readable) begin
                  log_read_request <= 1'b1;
                  log_read_address <= command_address[10:0];
                  reply_toggle <= reply_toggle;
                  phase <= PHASE_LOG_WAIT;
                end else begin
                  reply_word <= {STATUS_BUSY, 32'd0};
                end
              end
              default: begin
                reply_word <= {STATUS_OK, read_value};
              end
            endcase
          end else begin
            case (select)
              SELECT_CONTROL: strobe_control <= 1'b1;
              SELECT_POST_COUNT: strobe_post_count <= 1'b1;
              SELECT_DESKEW_LOW: strobe_deskew_low <= 1'b1;
              SELECT_DESKEW_HIGH: strobe_deskew_high <= 1'b1;
              SELECT_GLITCH: strobe_glitch <= 1'b1;
              SELECT_CHANNEL_ENABLE: strobe_channel_enable <= 1'b1;
              SELECT_SH_CONTROL: begin
                for (int unit = 0; unit < SH_UNITS; unit++) begin
                  strobe_sh_control[unit] <= index == 3'(unit);
                end
              end
              SELECT_SH_WINDOWS: begin
                for (int unit = 0; unit < SH_UNITS; unit++) begin
                  strobe_sh_windows[unit] <= index == 3'(unit);
                end
              end
              SELECT_REC_TERMS_LOW: strobe_rec_terms_low[index] <= 1'b1;
              SELECT_REC_TERMS_HIGH: strobe_rec_terms_high[index] <= 1'b1;
              SELECT_REC_DURATION: strobe_rec_duration[index] <= 1'b1;
              SELECT_SEQ_STEP: strobe_step[index] <= 1'b1;
              SELECT_SEQ_CONTROL: strobe_seq_control <= 1'b1;
              SELECT_COMMAND: begin
                clear_status <= command_clear_status;
                if (command_stop) begin
                  stop_command <= 1'b1;
                end
                if (command_arm) begin
                  if (bist_running) begin
                    set_arm_refused <= 1'b1;
                    reply_word <= {STATUS_REFUSED, 32'd0};
                  end else begin
                    arm_command <= 1'b1;
                  end
                end
                if (command_force) begin
                  if ((state == STATE_ARMED) && !arm_pending) begin
                    force_command <= 1'b1;
                  end else begin
                    reply_word <= {STATUS_REFUSED, 32'd0};
                  end
                end
                if (command_bist && !bist_running) begin
                  if ((state == STATE_ARMED) || (state == STATE_POST) || arm_pending) begin
                    set_bist_refused <= 1'b1;
                    reply_word <= {STATUS_REFUSED, 32'd0};
                  end else begin
                    bist_start <= 1'b1;
                  end
                end
              end
              default: begin
                reply_word <= {STATUS_BAD_ADDRESS, 32'd0};
              end
            endcase
          end
        end

        default: begin
          if (log_read_done) begin
            reply_toggle <= ~reply_toggle;
            reply_word <= {STATUS_OK, log_read_data};
            phase <= PHASE_IDLE;
          end
        end
      endcase
    end
  end

  // Keep the sticky status bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_done_flag <= 1'b0;
      bist_refused <= 1'b0;
      arm_refused <= 1'b0;
    end else begin
      bist_done_flag <= (bist_done_flag & ~clear_status & ~bist_start) | bist_done;
      bist_refused <= (bist_refused & ~clear_status) | set_bist_refused;
      arm_refused <= (arm_refused & ~clear_status) | set_arm_refused;
    end
  end

  // Synchronize the drop count and watch it for overflow
  sync_2ff #(.WIDTH(16)) u_drop_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (drop_count_gray),
    .q     (drop_gray_sync)
  );

  always_comb begin
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      drop_count_now[bit_index] = ^(drop_gray_sync >> bit_index);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= '0;
      overflow <= 1'b0;
    end else begin
      drop_count <= drop_count_now;
      overflow <= (overflow & ~clear_status) | (drop_count_now != drop_count);
    end
  end

  // Gated configuration registers
  logic control_clk;
  logic post_count_clk;
  logic deskew_low_clk;
  logic deskew_high_clk;
  logic glitch_clk;
  logic channel_enable_clk;
  logic seq_control_clk;

  clk_gate u_control_gate (
    .clk         (clk),
    .enable      (strobe_control),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      control <= '0;
    end else begin
      control <= command_data[1:0];
    end
  end

  clk_gate u_post_count_gate (
    .clk         (clk),
    .enable      (strobe_post_count),
    .test_enable (scan_en),
    .gated_clk   (post_count_clk)
  );

  always_ff @(posedge post_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      post_count <= '0;
    end else begin
      post_count <= command_data[15:0];
    end
  end

  clk_gate u_deskew_low_gate (
    .clk         (clk),
    .enable      (strobe_deskew_low),
    .test_enable (scan_en),
    .gated_clk   (deskew_low_clk)
  );

  always_ff @(posedge deskew_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      deskew_low <= '0;
    end else begin
      deskew_low <= command_data;
    end
  end

  clk_gate u_deskew_high_gate (
    .clk         (clk),
    .enable      (strobe_deskew_high),
    .test_enable (scan_en),
    .gated_clk   (deskew_high_clk)
  );

  always_ff @(posedge deskew_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      deskew_high <= '0;
    end else begin
      deskew_high <= command_data;
    end
  end

  clk_gate u_glitch_gate (
    .clk         (clk),
    .enable      (strobe_glitch),
    .test_enable (scan_en),
    .gated_clk   (glitch_clk)
  );

  always_ff @(posedge glitch_clk or negedge rst_n) begin
    if (!rst_n) begin
      glitch_width <= '0;
    end else begin
      glitch_width <= command_data[3:0];
    end
  end

  clk_gate u_channel_enable_gate (
    .clk         (clk),
    .enable      (strobe_channel_enable),
    .test_enable (scan_en),
    .gated_clk   (channel_enable_clk)
  );

  always_ff @(posedge channel_enable_clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_enable <= '0;
    end else begin
      channel_enable <= command_data[15:0];
    end
  end

  clk_gate u_seq_control_gate (
    .clk         (clk),
    .enable      (strobe_seq_control),
    .test_enable (scan_en),
    .gated_clk   (seq_control_clk)
  );

  always_ff @(posedge seq_control_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_step <= '0;
    end else begin
      last_step <= command_data[2:0];
    end
  end

  // Setup and hold unit settings
  for (genvar unit = 0; unit < SH_UNITS; unit++) begin : g_sh_regs
    logic        sh_control_clk;
    logic        sh_windows_clk;
    logic [3:0]  clock_channel;
    logic        edge_falling;
    logic        enable;
    logic [11:0] setup_window;
    logic [11:0] hold_window;

    clk_gate u_control_gate (
      .clk         (clk),
      .enable      (strobe_sh_control[unit]),
      .test_enable (scan_en),
      .gated_clk   (sh_control_clk)
    );

    always_ff @(posedge sh_control_clk or negedge rst_n) begin
      if (!rst_n) begin
        clock_channel <= '0;
        edge_falling <= 1'b0;
        enable <= 1'b0;
      end else begin
        clock_channel <= command_data[3:0];
        edge_falling <= command_data[4];
        enable <= command_data[5];
      end
    end

    clk_gate u_windows_gate (
      .clk         (clk),
      .enable      (strobe_sh_windows[unit]),
      .test_enable (scan_en),
      .gated_clk   (sh_windows_clk)
    );

    always_ff @(posedge sh_windows_clk or negedge rst_n) begin
      if (!rst_n) begin
        setup_window <= '0;
        hold_window <= '0;
      end else begin
        setup_window <= command_data[11:0];
        hold_window <= command_data[27:16];
      end
    end

    assign sh_config[unit].clock_channel = clock_channel;
    assign sh_config[unit].edge_falling = edge_falling;
    assign sh_config[unit].enable = enable;
    assign sh_config[unit].setup_window = setup_window;
    assign sh_config[unit].hold_window = hold_window;
  end

  // Word recognizer settings
  for (genvar recognizer = 0; recognizer < RECOGNIZERS; recognizer++) begin : g_rec_regs
    logic        terms_low_clk;
    logic        terms_high_clk;
    logic        duration_clk;
    logic [23:0] terms_low;
    logic [23:0] terms_high;
    logic [15:0] duration;

    clk_gate u_terms_low_gate (
      .clk         (clk),
      .enable      (strobe_rec_terms_low[recognizer]),
      .test_enable (scan_en),
      .gated_clk   (terms_low_clk)
    );

    always_ff @(posedge terms_low_clk or negedge rst_n) begin
      if (!rst_n) begin
        terms_low <= '0;
      end else begin
        terms_low <= command_data[23:0];
      end
    end

    clk_gate u_terms_high_gate (
      .clk         (clk),
      .enable      (strobe_rec_terms_high[recognizer]),
      .test_enable (scan_en),
      .gated_clk   (terms_high_clk)
    );

    always_ff @(posedge terms_high_clk or negedge rst_n) begin
      if (!rst_n) begin
        terms_high <= '0;
      end else begin
        terms_high <= command_data[23:0];
      end
    end

    clk_gate u_duration_gate (
      .clk         (clk),
      .enable      (strobe_rec_duration[recognizer]),
      .test_enable (scan_en),
      .gated_clk   (duration_clk)
    );

    always_ff @(posedge duration_clk or negedge rst_n) begin
      if (!rst_n) begin
        duration <= '0;
      end else begin
        duration <= command_data[15:0];
      end
    end

    assign rec_config[recognizer].terms = {terms_high, terms_low};
    assign rec_config[recognizer].duration = duration;
  end

  // Sequencer step settings
  for (genvar step = 0; step < STEPS; step++) begin : g_step_regs
    logic        step_clk;
    logic [15:0] count;
    logic [3:0]  source;

    clk_gate u_gate (
      .clk         (clk),
      .enable      (strobe_step[step]),
      .test_enable (scan_en),
      .gated_clk   (step_clk)
    );

    always_ff @(posedge step_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
        source <= '0;
      end else begin
        count <= command_data[15:0];
        source <= command_data[19:16];
      end
    end

    assign steps[step].count = count;
    assign steps[step].source = source;
  end

  assign acq_reset = control[0];
  assign input_reset = control[1];
  assign deskew_delay = {deskew_high, deskew_low};

endmodule
