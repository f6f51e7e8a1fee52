// Trigger bus output

module trg_out (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         trigger,
  input  wire  [28:0] trigger_time,
  input  wire  [4:0]  trigger_source,
  output logic        trg_clk_out,
  output logic [6:0]  trg_data_out
);

  localparam int TIME_BEATS = 5;

  logic        trg_clk_q;
  logic        stretch;
  logic [2:0]  beats_left;
  logic [29:0] time_left;
  logic [1:0]  tail_left;
  logic        frame_start;

  // Divide clk by 2 on its falling edge; this flop stays out of the scan chains
  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trg_clk_q <= 1'b0;
    end else if (!stretch) begin
      trg_clk_q <= ~trg_clk_q;
    end
  end

  assign trg_clk_out = trg_clk_q;

  // Start a frame only on an idle bus. The last beat waits one cycle for its
  // trg_clk rising edge, and the return to zero is loaded in the next trg_clk
  // high phase and sampled one cycle later: the bus stays busy for 3 cycles
  // after the last beat loads, so a frame holds it for 14 cycles. A frame
  // that starts while trg_clk is low then never holds trg_clk over a change
  // that is still due to be sampled.
  assign frame_start = trigger & (beats_left == '0) & (tail_left == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_left <= '0;
    end else if (trg_clk_q & (beats_left == 3'd1)) begin
      tail_left <= 2'd3;
    end else if (tail_left != '0) begin
      tail_left <= tail_left - 2'd1;
    end
  end

  // Hold trg_clk low one more cycle when a frame starts while it is low, so
  // the first beat still loads 1.5 cycles before a rising edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stretch <= 1'b0;
    end else begin
      stretch <= frame_start & ~trg_clk_q;
    end
  end

  // Load a beat on each rising clk edge in the middle of a trg_clk high phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trg_data_out <= '0;
      beats_left <= '0;
      time_left <= '0;
    end else if (frame_start) begin
      trg_data_out <= {2'b10, trigger_source};
      beats_left <= 3'(TIME_BEATS);
      time_left <= {1'b0, trigger_time};
    end else if (trg_clk_q) begin
      if (beats_left != '0) begin
        trg_data_out <= {1'b0, time_left[5:0]};
        beats_left <= beats_left - 3'd1;
        time_left <= {6'd0, time_left[29:6]};
      end else begin
        trg_data_out <= '0;
      end
    end
  end

endmodule
