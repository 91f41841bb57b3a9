// Self-checking top-level testbench of the scatter-correction engine
`timescale 1ns/1ps

module sce_tb;

  // The block keeps its default of 8 lanes unless the build defines SCE_TB_LANES
`ifdef SCE_TB_LANES
  localparam int LANES = `SCE_TB_LANES;
`else
  localparam int LANES = 8;
`endif

  // Frame and grid sizes
  localparam int WIDTH = 640;
  localparam int HEIGHT = 480;
  localparam int PIXELS = WIDTH * HEIGHT;
  localparam int TRANSFERS = PIXELS / 2;
  localparam int SOURCE_WORDS = 480;
  localparam int PAIRS = 2400;
  localparam int PAIR_CYCLES = 4800 * 8 / LANES;
  localparam int FRAME_START_DRAIN = 5000;
  localparam logic [31:0] ID_VALUE = 32'h5CE0_0000 + 32'(LANES);

  localparam string CASES = "tests/cases/";

  // Clocks and resets
  real period_ns;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // West, north and east ports
  logic        west_valid = 1'b0;
  logic [23:0] west_data = '0;
  logic        west_sof = 1'b0;
  logic        west_eol = 1'b0;
  logic        west_ready;
  logic        north_valid = 1'b0;
  logic [47:0] north_data = '0;
  logic        north_ready;
  logic        east_valid;
  logic [47:0] east_data;
  logic        east_ready = 1'b0;

  // Register ring
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;

  // Test ports stay in functional mode
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

`ifdef SCE_TB_LANES
  sce #(
    .LANES (LANES)
  ) dut (
`else
  sce dut (
`endif
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .west_valid     (west_valid),
    .west_data      (west_data),
    .west_sof       (west_sof),
    .west_eol       (west_eol),
    .west_ready     (west_ready),
    .north_valid    (north_valid),
    .north_data     (north_data),
    .north_ready    (north_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .east_valid     (east_valid),
    .east_data      (east_data),
    .east_ready     (east_ready),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run state
  string test_name = "";
  bit failed = 1'b0;
  longint cycle = 0;

  task automatic fail(string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s at %0.1f ns: %s", test_name, $realtime, message);
    end
    $finish;
  endtask

  task automatic note(string message);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, message);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  `include "sce_tb_stream.svh"
  `include "sce_tb_ring.svh"
  `include "sce_tb_tests.svh"
`ifdef SCE_TB_LANES
  `include "sce_tb_lanes.svh"
`endif

  // Clock generators; ring_clk starts at an odd phase to keep the domains apart
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $display("BENCH FAIL: +period_ns=<clk period> is missing");
      $finish;
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.217;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // Test selection with a watchdog in simulated time
  bit started = 1'b0;

  initial begin
    real limit_us;

    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    limit_us = 0.0;
    case (test_name)
      "engine_walk":    limit_us = 1500.0;
      "window":         limit_us = 1000.0;
      "resets":         limit_us = 1000.0;
      "malformed":      limit_us = 1000.0;
      "frame_flow":     limit_us = 1000.0;
      "skip":           limit_us = 1000.0;
      "frame_boundary": limit_us = 8000.0;
      "workload":       limit_us = 1000.0;
      "ring":           limit_us = 500.0;
      "full_frame":     limit_us = 15000.0;
`ifdef SCE_TB_LANES
      "lanes_walk":     limit_us = 2000.0;
      "lanes_flow":     limit_us = 3000.0;
`endif
      default: begin
        $display("BENCH FAIL: unknown or missing +test=%s", test_name);
        $finish;
      end
    endcase

    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: the run did not end within %0.0f us", limit_us));
      end
    join_none

    start_up();
    started = 1'b1;
  end

  task automatic finish_run();
    if (!failed) begin
      note($sformatf("done after %0d clk cycles", cycle));
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // Each run has a process of its own, which keeps the code the simulator generates per process small
  initial begin
    wait (started);
    if (test_name == "engine_walk") begin
      test_engine_walk();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "window") begin
      test_window();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "resets") begin
      test_resets();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "malformed") begin
      test_malformed();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "frame_flow") begin
      test_frame_flow();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "skip") begin
      test_skip();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "frame_boundary") begin
      test_frame_boundary();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "ring") begin
      test_ring();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "full_frame") begin
      test_full_frame();
      finish_run();
    end
  end

`ifdef SCE_TB_LANES
  initial begin
    wait (started);
    if (test_name == "lanes_walk") begin
      test_lanes_walk();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "lanes_flow") begin
      test_lanes_flow();
      finish_run();
    end
  end
`endif

endmodule
