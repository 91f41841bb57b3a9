// Control outputs out of reset, from a start with every register and memory unknown
`timescale 1ns/1ps

module reset_x_tb;

  // Functional clocks; ring_clk starts at an odd phase as in the main testbench
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #0.434 clk = !clk;

  initial begin
    #3.1;
    forever #5 ring_clk = !ring_clk;
  end

  // Data inputs stay unknown, so that no control output may depend on them
  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        west_valid = 1'b0;
  logic [23:0] west_data = 'x;
  logic        west_sof = 1'b0;
  logic        west_eol = 1'b0;
  logic        west_ready;
  logic        north_valid = 1'b0;
  logic [47:0] north_data = 'x;
  logic        north_ready;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = 'x;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        east_valid;
  logic [47:0] east_data;
  logic        east_ready = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  sce dut (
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

  int  errors = 0;
  int  checked = 0;
  bit  core_checked = 1'b0;
  bit  ring_checked = 1'b0;
  int  core_released_edges = -1;

  task automatic expect_value(string name, logic value, logic wanted, string phase);
    checked++;
    if (value !== wanted) begin
      errors++;
      if (errors <= 20) begin
        $display("RESET MISMATCH %s is %b, not %b, %s, at %0t ps", name, value, wanted, phase, $realtime);
      end
    end
  endtask

  // Core outputs: low from the first edge in reset, then west_ready high once the
  // port reset synchronizer has released
  always @(posedge clk) begin
    if (core_checked) begin
      if (!rst_n) begin
        expect_value("west_ready", west_ready, 1'b0, "core in reset");
      end else if (core_released_edges >= 8) begin
        expect_value("west_ready", west_ready, 1'b1, "core out of reset");
      end else if ($isunknown(west_ready)) begin
        expect_value("west_ready", west_ready, 1'b0, "core leaving reset");
      end
      expect_value("north_ready", north_ready, 1'b0, rst_n ? "core out of reset" : "core in reset");
      expect_value("east_valid", east_valid, 1'b0, rst_n ? "core out of reset" : "core in reset");
    end
    if (rst_n && core_released_edges >= 0) begin
      core_released_edges++;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_checked) begin
      expect_value("ring_out_valid", ring_out_valid, 1'b0, ring_rst_n ? "ring out of reset" : "ring in reset");
    end
  end

  // Both resets from the start, held for five ring_clk cycles (58 clk cycles),
  // then the core released ahead of the ring
  initial begin
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    @(posedge clk);
    core_checked = 1'b1;
    @(posedge ring_clk);
    ring_checked = 1'b1;
    repeat (5) @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_released_edges = 0;
    repeat (2) @(posedge ring_clk);
    #2;
    ring_rst_n = 1'b1;
    repeat (10) @(posedge ring_clk);
    if (errors == 0 && checked > 0) begin
      $display("RESET PASS %0d checks", checked);
    end else begin
      $display("RESET FAIL %0d of %0d checks", errors, checked);
    end
    $finish;
  end

endmodule
