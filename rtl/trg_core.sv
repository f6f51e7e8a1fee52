// SKARN-TRG core

module trg_core
  import skarn_pkg::*;
#(
  parameter int SH_UNITS = 3
) (
  input  wire        core_clk,
  input  wire        din_clk,
  input  wire        ring_clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire [31:0] din,
  input  wire        ring_frame,
  input  wire        ring_din,
  output wire        ring_dout,
  output wire        trg_clk,
  output wire [6:0]  trg_data
);

  // Resets
  logic core_rst_n;
  logic din_rst_n;
  logic ring_rst_n;

  // Input port and FIFO
  logic        fifo_write_ready;
  logic        fifo_write_enable;
  logic [32:0] fifo_write_data;
  logic [15:0] drop_count_gray;
  logic        word_valid;
  logic [31:0] word_data;
  logic        word_gap;
  logic        word_arm;
  logic        input_ready;

  // Arm tag
  logic       arm_waiting;
  logic [8:1] arm_flight;
  logic [8:1] arm_cancelled;
  logic       arm_pending;
  logic       sequencer_stop;

  // Ring and registers
  logic                      command_toggle;
  logic [47:0]               command_word;
  logic                      reply_toggle;
  logic [34:0]               reply_word;
  logic                      core_ready;
  logic                      acq_reset;
  logic                      input_reset;
  logic [63:0]               deskew_delay;
  logic [3:0]                glitch_width;
  logic [15:0]               channel_enable;
  logic [15:0]               post_count;
  sh_config_t [SH_UNITS-1:0] sh_config;
  rec_config_t [7:0]         rec_config;
  step_config_t [7:0]        steps;
  logic [2:0]                last_step;
  logic                      arm_command;
  logic                      stop_command;
  logic                      force_command;
  logic                      bist_start;
  logic                      ring_dout_functional;

  // Acquisition pipeline
  logic                            deskew_valid;
  logic                            deskew_prime;
  logic                            deskew_gap;
  logic                            deskew_arm;
  logic [31:0]                     deskew_samples;
  edge_word_t                      edge_word;
  logic [16*29-1:0]                last_edge_time;
  logic [15:0]                     last_edge_valid;
  logic [27:0]                     time_base;
  logic [2*SH_UNITS-1:0]           setup_flag;
  logic [2*SH_UNITS-1:0]           hold_flag;
  violation_t [SH_UNITS-1:0]       first_violation;
  logic [15:0]                     rec_event;
  logic [2*MAX_SH_UNITS-1:0]       setup_event;
  logic [2*MAX_SH_UNITS-1:0]       hold_event;
  logic [1:0]                      state;
  logic                            gap_stopped;
  logic                            trigger;
  logic [28:0]                     trigger_time;
  logic [4:0]                      trigger_source;
  logic                            trigger_valid;
  logic                            log_word;
  logic                            log_clear;
  logic                            trg_clk_functional;
  logic [6:0]                      trg_data_functional;

  // Edge log and BIST
  logic         log_read_request;
  logic [10:0]  log_read_address;
  logic         log_read_done;
  logic [31:0]  log_read_data;
  logic [63:0]  log_pointer;
  logic [7:0]   log_wrap;
  logic         bist_active;
  logic         bist_done;
  logic [7:0]   bist_result;
  logic         bist_en;
  logic         bist_enable;
  logic         bist_write;
  logic         bist_read;
  logic [7:0]   bist_address;
  logic [31:0]  bist_write_data;
  logic [255:0] memory_data;

  rst_ctrl u_rst (
    .core_clk   (core_clk),
    .din_clk    (din_clk),
    .ring_clk   (ring_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .core_rst_n (core_rst_n),
    .din_rst_n  (din_rst_n),
    .ring_rst_n (ring_rst_n)
  );

  in_port u_in_port (
    .din_clk         (din_clk),
    .din_rst_n       (din_rst_n),
    .din             (din),
    .write_ready     (fifo_write_ready),
    .write_enable    (fifo_write_enable),
    .write_data      (fifo_write_data),
    .drop_count_gray (drop_count_gray)
  );

  cdc_fifo u_fifo (
    .din_clk      (din_clk),
    .din_rst_n    (din_rst_n),
    .write_enable (fifo_write_enable),
    .write_data   (fifo_write_data),
    .write_ready  (fifo_write_ready),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .close        (acq_reset | input_reset),
    .out_valid    (word_valid),
    .out_data     (word_data),
    .out_gap      (word_gap),
    .input_ready  (input_ready)
  );

  // Tag the first word taken after an arm
  assign word_arm = word_valid & arm_waiting;

  // Follow the arm word to the sequencer.
  // A stop cancels an arm word already in the pipeline by holding the sequencer's stop until that word has passed.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      arm_waiting <= 1'b0;
      arm_flight <= '0;
      arm_cancelled <= '0;
    end else if (acq_reset) begin
      arm_waiting <= 1'b0;
      arm_flight <= '0;
      arm_cancelled <= '0;
    end else begin
      if (stop_command) begin
        arm_waiting <= 1'b0;
      end else if (arm_command) begin
        arm_waiting <= 1'b1;
      end else if (word_arm) begin
        arm_waiting <= 1'b0;
      end
      arm_flight <= {arm_flight[7:1], word_arm} & {8{~stop_command}};
      arm_cancelled <= {arm_cancelled[7:1], 1'b0} | ({arm_flight[7:1], word_arm} & {8{stop_command}});
    end
  end

  assign arm_pending = arm_waiting | (|arm_flight);
  assign sequencer_stop = stop_command | (|arm_cancelled);

  ring_if u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_frame     (ring_frame),
    .ring_din       (ring_din),
    .ring_dout      (ring_dout_functional),
    .command_toggle (command_toggle),
    .command_word   (command_word),
    .reply_toggle   (reply_toggle),
    .reply_word     (reply_word),
    .core_ready     (core_ready)
  );

  cfg_regs #(
    .SH_UNITS (SH_UNITS)
  ) u_cfg (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .command_toggle   (command_toggle),
    .command_word     (command_word),
    .reply_toggle     (reply_toggle),
    .reply_word       (reply_word),
    .core_ready       (core_ready),
    .acq_reset        (acq_reset),
    .input_reset      (input_reset),
    .deskew_delay     (deskew_delay),
    .glitch_width     (glitch_width),
    .channel_enable   (channel_enable),
    .post_count       (post_count),
    .sh_config        (sh_config),
    .rec_config       (rec_config),
    .steps            (steps),
    .last_step        (last_step),
    .arm_command      (arm_command),
    .stop_command     (stop_command),
    .force_command    (force_command),
    .bist_start       (bist_start),
    .state            (state),
    .gap_stopped      (gap_stopped),
    .arm_pending      (arm_pending),
    .input_ready      (input_ready),
    .drop_count_gray  (drop_count_gray),
    .time_base        (time_base),
    .trigger_time     (trigger_time),
    .trigger_source   (trigger_source),
    .trigger_valid    (trigger_valid),
    .first_violation  (first_violation),
    .bist_running     (bist_active),
    .bist_done        (bist_done),
    .bist_result      (bist_result),
    .log_pointer      (log_pointer),
    .log_wrap         (log_wrap),
    .log_read_request (log_read_request),
    .log_read_address (log_read_address),
    .log_read_done    (log_read_done),
    .log_read_data    (log_read_data)
  );

  deskew u_deskew (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .clear        (acq_reset),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_gap     (word_gap),
    .word_arm     (word_arm),
    .deskew_delay (deskew_delay),
    .out_valid    (deskew_valid),
    .out_prime    (deskew_prime),
    .out_gap      (deskew_gap),
    .out_arm      (deskew_arm),
    .out_samples  (deskew_samples)
  );

  edge_unit u_edge (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .clear           (acq_reset),
    .in_valid        (deskew_valid),
    .in_prime        (deskew_prime),
    .in_gap          (deskew_gap),
    .in_arm          (deskew_arm),
    .in_samples      (deskew_samples),
    .glitch_width    (glitch_width),
    .out_word        (edge_word),
    .last_edge_time  (last_edge_time),
    .last_edge_valid (last_edge_valid),
    .time_base       (time_base)
  );

  for (genvar unit = 0; unit < SH_UNITS; unit++) begin : g_sh
    sh_unit u_sh (
      .clk             (core_clk),
      .rst_n           (core_rst_n),
      .clear           (acq_reset),
      .in_word         (edge_word),
      .last_edge_time  (last_edge_time),
      .last_edge_valid (last_edge_valid),
      .config_in       (sh_config[unit]),
      .channel_enable  (channel_enable),
      .setup_flag      (setup_flag[2*unit +: 2]),
      .hold_flag       (hold_flag[2*unit +: 2]),
      .first_violation (first_violation[unit])
    );
  end

  for (genvar recognizer = 0; recognizer < 8; recognizer++) begin : g_rec
    word_rec u_rec (
      .clk        (core_clk),
      .rst_n      (core_rst_n),
      .clear      (acq_reset),
      .in_word    (edge_word),
      .config_in  (rec_config[recognizer]),
      .event_flag (rec_event[2*recognizer +: 2])
    );
  end

  // Tie the events of absent units to 0
  always_comb begin
    setup_event = '0;
    hold_event = '0;
    setup_event[2*SH_UNITS-1:0] = setup_flag;
    hold_event[2*SH_UNITS-1:0] = hold_flag;
  end

  sequencer #(
    .SH_UNITS (MAX_SH_UNITS)
  ) u_seq (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .clear          (acq_reset),
    .in_word        (edge_word),
    .rec_event      (rec_event),
    .setup_event    (setup_event),
    .hold_event     (hold_event),
    .steps          (steps),
    .last_step      (last_step),
    .post_count     (post_count),
    .stop           (sequencer_stop),
    .arm            (arm_command),
    .force_command  (force_command),
    .state          (state),
    .gap_stopped    (gap_stopped),
    .trigger        (trigger),
    .trigger_time   (trigger_time),
    .trigger_source (trigger_source),
    .trigger_valid  (trigger_valid),
    .log_word       (log_word),
    .log_clear      (log_clear)
  );

  trg_out u_trg_out (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .trigger        (trigger),
    .trigger_time   (trigger_time),
    .trigger_source (trigger_source),
    .trg_clk_out    (trg_clk_functional),
    .trg_data_out   (trg_data_functional)
  );

  edge_log u_log (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .clear           (acq_reset),
    .in_word         (edge_word),
    .log_word        (log_word),
    .log_clear       (log_clear),
    .read_request    (log_read_request),
    .read_address    (log_read_address),
    .read_done       (log_read_done),
    .read_data       (log_read_data),
    .log_pointer     (log_pointer),
    .log_wrap        (log_wrap),
    .bist_active     (bist_active),
    .bist_en         (bist_en),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data),
    .memory_data     (memory_data)
  );

  mbist u_mbist (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .start           (bist_start),
    .memory_data     (memory_data),
    .bist_en         (bist_en),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data),
    .active          (bist_active),
    .done            (bist_done),
    .result          (bist_result)
  );

  // Select scan outputs onto the output pins in test mode.
  // The scan_out inputs stay tied here; the scan stitcher reconnects them to the chain ends.
  scan_mux u_scan_trg_clk (
    .test_mode  (test_mode),
    .functional (trg_clk_functional),
    .scan_out   (1'b0),
    .pad_out    (trg_clk)
  );

  for (genvar bit_index = 0; bit_index < 7; bit_index++) begin : g_scan_trg_data
    scan_mux u_scan (
      .test_mode  (test_mode),
      .functional (trg_data_functional[bit_index]),
      .scan_out   (1'b0),
      .pad_out    (trg_data[bit_index])
    );
  end

  scan_mux u_scan_ring_dout (
    .test_mode  (test_mode),
    .functional (ring_dout_functional),
    .scan_out   (1'b0),
    .pad_out    (ring_dout)
  );

endmodule
