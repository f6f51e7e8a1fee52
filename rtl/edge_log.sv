// Edge log

module edge_log
  import skarn_pkg::*;
(
  input  wire           clk,
  input  wire           rst_n,
  input  wire           clear,
  // The log keeps neither the arm nor the gap bit
  // verilator lint_off UNUSEDSIGNAL
  input  edge_word_t    in_word,
  // verilator lint_on UNUSEDSIGNAL
  input  wire           log_word,
  input  wire           log_clear,
  input  wire           read_request,
  input  wire  [10:0]   read_address,
  output logic          read_done,
  output logic [31:0]   read_data,
  output logic [63:0]   log_pointer,
  output logic [7:0]    log_wrap,
  input  wire           bist_active,
  input  wire           bist_en,
  input  wire           bist_enable,
  input  wire           bist_write,
  input  wire           bist_read,
  input  wire  [7:0]    bist_address,
  input  wire  [31:0]   bist_write_data,
  output logic [255:0]  memory_data
);

  localparam int DELAY = 5;

  logic [LOGS-1:0] pair_edge;
  logic [31:0]     pair_level;
  logic [LOGS-1:0] delay_edge [DELAY];
  logic [31:0]     delay_level [DELAY];
  logic [27:0]     delay_time [DELAY];

  logic [7:0]      pointer [LOGS];
  logic [LOGS-1:0] wrap;
  logic [LOGS-1:0] write_now;
  logic [LOGS-1:0] read_now;
  logic [LOGS-1:0] ram_enable;
  logic [LOGS-1:0] ram_write;
  logic [LOGS-1:0] ram_read;
  logic [7:0]      ram_address [LOGS];
  logic [27:0]     ram_time;
  logic [3:0]      ram_level [LOGS];
  logic [31:0]     ram_data [LOGS];
  logic [31:0]     ram_data_q [LOGS];

  logic            read_pending;
  logic [2:0]      read_log;
  logic [LOGS-1:0] read_pick;
  logic [31:0]     read_selected;
  logic [7:0]      read_word;
  logic            read_issued;
  logic            read_settling;
  logic            read_captured;

  // Reduce each channel pair at c3
  always_comb begin
    for (int log_index = 0; log_index < LOGS; log_index++) begin
      pair_edge[log_index] = in_word.valid & |{
        in_word.rise[2*log_index],
        in_word.rise[2*log_index+1],
        in_word.rise[16+2*log_index],
        in_word.rise[16+2*log_index+1],
        in_word.fall[2*log_index],
        in_word.fall[2*log_index+1],
        in_word.fall[16+2*log_index],
        in_word.fall[16+2*log_index+1]
      };
      pair_level[4*log_index +: 4] = {
        in_word.level[16+2*log_index+1],
        in_word.level[2*log_index+1],
        in_word.level[16+2*log_index],
        in_word.level[2*log_index]
      };
    end
  end

  // Delay the word from c3 to c8, where log_word arrives
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < DELAY; stage++) begin
        delay_edge[stage] <= '0;
        delay_level[stage] <= '0;
        delay_time[stage] <= '0;
      end
    end else begin
      delay_edge[0] <= clear ? '0 : pair_edge;
      delay_level[0] <= pair_level;
      delay_time[0] <= in_word.time_word;
      for (int stage = 1; stage < DELAY; stage++) begin
        delay_edge[stage] <= clear ? '0 : delay_edge[stage-1];
        delay_level[stage] <= delay_level[stage-1];
        delay_time[stage] <= delay_time[stage-1];
      end
    end
  end

  // Let a write take the port first; a read of the same log waits a cycle
  always_comb begin
    for (int log_index = 0; log_index < LOGS; log_index++) begin
      write_now[log_index] = log_word & delay_edge[DELAY-1][log_index];
      read_now[log_index] = read_pending & (read_log == 3'(log_index)) & ~write_now[log_index];
    end
  end

  // Advance the pointers and load the macro inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int log_index = 0; log_index < LOGS; log_index++) begin
        pointer[log_index] <= '0;
        ram_address[log_index] <= '0;
      end
      wrap <= '0;
      ram_enable <= '0;
      ram_write <= '0;
      ram_read <= '0;
    end else begin
      for (int log_index = 0; log_index < LOGS; log_index++) begin
        ram_enable[log_index] <= (write_now[log_index] | read_now[log_index]) & ~bist_active;
        ram_write[log_index] <= write_now[log_index];
        ram_read[log_index] <= ~write_now[log_index];
        if (clear || bist_active) begin
          pointer[log_index] <= '0;
          wrap[log_index] <= 1'b0;
        end else if (write_now[log_index]) begin
          if (log_clear) begin
            ram_address[log_index] <= '0;
            pointer[log_index] <= 8'd1;
            wrap[log_index] <= 1'b0;
          end else begin
            ram_address[log_index] <= pointer[log_index];
            pointer[log_index] <= pointer[log_index] + 8'd1;
            wrap[log_index] <= wrap[log_index] | (pointer[log_index] == 8'hFF);
          end
        end else begin
          if (read_now[log_index]) begin
            ram_address[log_index] <= read_word;
          end
          if (log_clear) begin
            pointer[log_index] <= '0;
            wrap[log_index] <= 1'b0;
          end
        end
      end
    end
  end

  // Hold the word time and levels for the write cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_time <= '0;
      for (int log_index = 0; log_index < LOGS; log_index++) begin
        ram_level[log_index] <= '0;
      end
    end else begin
      ram_time <= delay_time[DELAY-1];
      for (int log_index = 0; log_index < LOGS; log_index++) begin
        ram_level[log_index] <= delay_level[DELAY-1][4*log_index +: 4];
      end
    end
  end

  // Place one memory per channel pair
  for (genvar log_index = 0; log_index < LOGS; log_index++) begin : g_log
    log_ram u_ram (
      .clk             (clk),
      .bist_en         (bist_en),
      .enable          (ram_enable[log_index]),
      .write           (ram_write[log_index]),
      .read            (ram_read[log_index]),
      .address         (ram_address[log_index]),
      .write_data      ({ram_time, ram_level[log_index]}),
      .bist_enable     (bist_enable),
      .bist_write      (bist_write),
      .bist_read       (bist_read),
      .bist_address    (bist_address),
      .bist_write_data (bist_write_data),
      .read_data       (ram_data[log_index])
    );
  end

  // Register the read data next to each macro.
  // The macro's clock-to-output leaves no room for logic, and its output holds between reads, so no enable is needed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int log_index = 0; log_index < LOGS; log_index++) begin
        ram_data_q[log_index] <= '0;
      end
    end else begin
      for (int log_index = 0; log_index < LOGS; log_index++) begin
        ram_data_q[log_index] <= ram_data[log_index];
      end
    end
  end

  // Select the read log's register by a one-hot pick. Decoding read_log here fanned out to
  // 256 multiplexer inputs across the SRAM block, the slowest path of the first routed design.
  always_comb begin
    read_selected = '0;
    for (int log_index = 0; log_index < LOGS; log_index++) begin
      if (read_pick[log_index]) begin
        read_selected |= ram_data_q[log_index];
      end
    end
  end

  // Run a ring read through the macro and its register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_log <= '0;
      read_pick <= '0;
      read_word <= '0;
      read_issued <= 1'b0;
      read_settling <= 1'b0;
      read_captured <= 1'b0;
      read_done <= 1'b0;
      read_data <= '0;
    end else begin
      if (read_request) begin
        read_pending <= 1'b1;
        read_log <= read_address[10:8];
        read_word <= read_address[7:0];
        for (int log_index = 0; log_index < LOGS; log_index++) begin
          read_pick[log_index] <= read_address[10:8] == 3'(log_index);
        end
      end else if (|read_now) begin
        read_pending <= 1'b0;
      end
      read_issued <= |read_now;
      read_settling <= read_issued;
      read_captured <= read_settling;
      read_done <= read_captured;
      if (read_captured) begin
        read_data <= read_selected;
      end
    end
  end

  // Report pointers and the read registers
  for (genvar log_index = 0; log_index < LOGS; log_index++) begin : g_report
    assign log_pointer[8*log_index +: 8] = pointer[log_index];
    assign memory_data[32*log_index +: 32] = ram_data_q[log_index];
  end

  assign log_wrap = wrap;

endmodule
