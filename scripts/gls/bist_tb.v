// Gate-level memory BIST run

`timescale 1ns/1ps

module gls_bist_tb;

  localparam real CORE_PERIOD = 80.0 / 11.0;
  localparam real DIN_PERIOD = 10.0;
  localparam real RING_PERIOD = 40.0;
  localparam [14:0] ADDRESS_ID = 15'h0000;
  localparam [14:0] ADDRESS_COMMAND = 15'h0002;
  localparam [14:0] ADDRESS_STATUS = 15'h0003;
  localparam [14:0] ADDRESS_BIST_RESULT = 15'h0070;
  localparam [31:0] ID_VALUE = 32'h534B_0002;
  localparam [31:0] COMMAND_BIST_START = 32'h0000_0004;
  localparam integer STATUS_BIST_RUNNING = 4;
  localparam integer STATUS_BIST_DONE = 5;
  localparam integer STATUS_BIST_FAIL = 6;
  localparam integer MAX_POLLS = 40;

  reg        core_clk = 1'b0;
  reg        din_clk = 1'b0;
  reg        ring_clk = 1'b0;
  reg [31:0] din = 32'd0;
  reg        rst_n = 1'b0;
  reg        test_mode = 1'b0;
  reg        scan_en = 1'b0;
  reg        ring_frame = 1'b0;
  reg        ring_din = 1'b0;
  wire       ring_dout;
  wire       trg_clk;
  wire [6:0] trg_data;

  skarn_trg dut (
    .core_clk   (core_clk),
    .din_clk    (din_clk),
    .din        (din),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .ring_clk   (ring_clk),
    .ring_frame (ring_frame),
    .ring_din   (ring_din),
    .ring_dout  (ring_dout),
    .trg_clk    (trg_clk),
    .trg_data   (trg_data)
  );

  // Run the three clocks from unrelated phases
  initial begin
    #1.3;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #2.9;
    forever #(DIN_PERIOD / 2.0) din_clk = ~din_clk;
  end

  initial begin
    #5.1;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  integer failures = 0;
  reg [47:0] reply;
  reg [47:0] command_sent;

  function [8*12-1:0] status_name;
    input [2:0] status;
    case (status)
      3'd0: status_name = "ok";
      3'd1: status_name = "busy";
      3'd2: status_name = "not ready";
      3'd3: status_name = "frame error";
      3'd4: status_name = "bad address";
      3'd5: status_name = "refused";
      default: status_name = "unknown";
    endcase
  endfunction

  // Shift one 48-bit frame, most significant bit first, and collect the previous reply.
  // The pins change on the falling edge, and ring_dout is taken there before the next rising edge shifts it.
  task frame;
    input [47:0] command;
    integer index;
    begin
      @(negedge ring_clk);
      ring_frame = 1'b1;
      for (index = 47; index >= 0; index = index - 1) begin
        ring_din = command[index];
        reply[index] = ring_dout;
        @(negedge ring_clk);
      end
      ring_frame = 1'b0;
      ring_din = 1'b0;
      command_sent = command;
      if (^reply === 1'bx) begin
        $display("gls_bist: %t reply unknown: %b", $realtime, reply);
        $fatal(1, "gls_bist: FAIL");
      end

      // Keep the frame low long enough for the round trip
      repeat (10) @(negedge ring_clk);
    end
  endtask

  task expect_ok;
    input [8*24-1:0] what;
    begin
      if (reply[47:45] !== 3'd0) begin
        $display("gls_bist: %t %0s answered %0s (reply %h)", $realtime, what, status_name(reply[47:45]), reply);
        failures = failures + 1;
      end
    end
  endtask

  integer    fault_memory;
  integer    fault_address;
  integer    fault_bit;
  integer    fault_value;
  reg [31:0] expected_result;
  reg [31:0] expected_id;
  reg [31:0] status;
  integer    polls;

  // Stick one bit of one memory
  task inject_fault;
    begin
      case (fault_memory)
        0: begin
          dut.\u_core.u_log.g_log[0].u_ram.u_macro .fault_address = fault_address;
          dut.\u_core.u_log.g_log[0].u_ram.u_macro .fault_bit = fault_bit;
          dut.\u_core.u_log.g_log[0].u_ram.u_macro .fault_value = fault_value;
          dut.\u_core.u_log.g_log[0].u_ram.u_macro .fault_enable = 1'b1;
        end
        1: begin
          dut.\u_core.u_log.g_log[1].u_ram.u_macro .fault_address = fault_address;
          dut.\u_core.u_log.g_log[1].u_ram.u_macro .fault_bit = fault_bit;
          dut.\u_core.u_log.g_log[1].u_ram.u_macro .fault_value = fault_value;
          dut.\u_core.u_log.g_log[1].u_ram.u_macro .fault_enable = 1'b1;
        end
        2: begin
          dut.\u_core.u_log.g_log[2].u_ram.u_macro .fault_address = fault_address;
          dut.\u_core.u_log.g_log[2].u_ram.u_macro .fault_bit = fault_bit;
          dut.\u_core.u_log.g_log[2].u_ram.u_macro .fault_value = fault_value;
          dut.\u_core.u_log.g_log[2].u_ram.u_macro .fault_enable = 1'b1;
        end
        3: begin
          dut.\u_core.u_log.g_log[3].u_ram.u_macro .fault_address = fault_address;
          dut.\u_core.u_log.g_log[3].u_ram.u_macro .fault_bit = fault_bit;
          dut.\u_core.u_log.g_log[3].u_ram.u_macro .fault_value = fault_value;
          dut.\u_core.u_log.g_log[3].u_ram.u_macro .fault_enable = 1'b1;
        end
        4: begin
          dut.\u_core.u_log.g_log[4].u_ram.u_macro .fault_address = fault_address;
          dut.\u_core.u_log.g_log[4].u_ram.u_macro .fault_bit = fault_bit;
          dut.\u_core.u_log.g_log[4].u_ram.u_macro .fault_value = fault_value;
          dut.\u_core.u_log.g_log[4].u_ram.u_macro .fault_enable = 1'b1;
        end
        5: begin
          dut.\u_core.u_log.g_log[5].u_ram.u_macro .fault_address = fault_address;
          dut.\u_core.u_log.g_log[5].u_ram.u_macro .fault_bit = fault_bit;
          dut.\u_core.u_log.g_log[5].u_ram.u_macro .fault_value = fault_value;
          dut.\u_core.u_log.g_log[5].u_ram.u_macro .fault_enable = 1'b1;
        end
        6: begin
          dut.\u_core.u_log.g_log[6].u_ram.u_macro .fault_address = fault_address;
          dut.\u_core.u_log.g_log[6].u_ram.u_macro .fault_bit = fault_bit;
          dut.\u_core.u_log.g_log[6].u_ram.u_macro .fault_value = fault_value;
          dut.\u_core.u_log.g_log[6].u_ram.u_macro .fault_enable = 1'b1;
        end
        7: begin
          dut.\u_core.u_log.g_log[7].u_ram.u_macro .fault_address = fault_address;
          dut.\u_core.u_log.g_log[7].u_ram.u_macro .fault_bit = fault_bit;
          dut.\u_core.u_log.g_log[7].u_ram.u_macro .fault_value = fault_value;
          dut.\u_core.u_log.g_log[7].u_ram.u_macro .fault_enable = 1'b1;
        end
        default: $fatal(1, "gls_bist: FAIL no memory %0d", fault_memory);
      endcase
      $display("gls_bist: memory %0d, address 0x%h, bit %0d stuck at %0d", fault_memory, fault_address[7:0], fault_bit, fault_value);
    end
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 10);
    if (!$value$plusargs("expect_result=%h", expected_result)) expected_result = 32'd0;
    if (!$value$plusargs("expect_id=%h", expected_id)) expected_id = ID_VALUE;
    if (!$value$plusargs("fault_address=%h", fault_address)) fault_address = 8'h9C;
    if (!$value$plusargs("fault_bit=%d", fault_bit)) fault_bit = 17;
    if (!$value$plusargs("fault_value=%d", fault_value)) fault_value = 1;
    if ($value$plusargs("fault_memory=%d", fault_memory)) inject_fault;
    else $display("gls_bist: memories without faults");
    $display("gls_bist: expecting BIST_RESULT 0x%h", expected_result[7:0]);

    // Reset with the clocks running, then wait for the first frame the ring takes
    #160.0;
    rst_n = 1'b1;
    $display("gls_bist: %t rst_n released", $realtime);
    repeat (6) @(negedge ring_clk);

    // Read ID to prove the ring path
    frame({1'b0, ADDRESS_ID, 32'd0});
    frame({1'b1, ADDRESS_COMMAND, COMMAND_BIST_START});
    expect_ok("read ID");
    $display("gls_bist: %t ID 0x%h", $realtime, reply[31:0]);
    if (reply[31:0] !== expected_id) begin
      $display("gls_bist: ID expected 0x%h", expected_id);
      failures = failures + 1;
    end

    // Start BIST, then poll STATUS until it is done
    frame({1'b0, ADDRESS_STATUS, 32'd0});
    expect_ok("write COMMAND bist_start");
    $display("gls_bist: %t BIST started", $realtime);
    polls = 0;
    status = 32'd0;
    status[STATUS_BIST_RUNNING] = 1'b1;
    while ((status[STATUS_BIST_RUNNING] || !status[STATUS_BIST_DONE]) && polls < MAX_POLLS) begin
      frame({1'b0, ADDRESS_STATUS, 32'd0});
      expect_ok("read STATUS");
      status = reply[31:0];
      polls = polls + 1;
      $display("gls_bist: %t STATUS 0x%h (bist_running %b, bist_done %b, bist_fail %b)", $realtime, status[15:0],
               status[STATUS_BIST_RUNNING], status[STATUS_BIST_DONE], status[STATUS_BIST_FAIL]);
    end
    if (status[STATUS_BIST_RUNNING] || !status[STATUS_BIST_DONE]) begin
      $display("gls_bist: BIST not done after %0d polls", polls);
      $fatal(1, "gls_bist: FAIL");
    end

    // Read the result
    frame({1'b0, ADDRESS_BIST_RESULT, 32'd0});
    frame({1'b0, ADDRESS_ID, 32'd0});
    expect_ok("read BIST_RESULT");
    $display("gls_bist: %t BIST_RESULT 0x%h", $realtime, reply[31:0]);
    if (reply[31:0] !== expected_result) begin
      $display("gls_bist: BIST_RESULT expected 0x%h, read 0x%h", expected_result, reply[31:0]);
      failures = failures + 1;
    end
    if (status[STATUS_BIST_FAIL] !== (expected_result != 0)) begin
      $display("gls_bist: STATUS.bist_fail expected %0d, read %b", expected_result != 0, status[STATUS_BIST_FAIL]);
      failures = failures + 1;
    end

    if (failures != 0)
      $fatal(1, "gls_bist: FAIL");
    $display("gls_bist: PASS");
    $finish;
  end

endmodule
