// Scan shift through all eight chains of a layout netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;

  // Shift mode: both clocks at 10 ns, in phase
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #5 clk = !clk;
  always #5 ring_clk = !ring_clk;

  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        west_valid = 1'b0;
  logic [23:0] west_data = '0;
  logic        west_sof = 1'b0;
  logic        west_eol = 1'b0;
  logic        west_ready;
  logic        north_valid = 1'b0;
  logic [47:0] north_data = '0;
  logic        north_ready;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        east_valid;
  logic [47:0] east_data;
  logic        east_ready = 1'b0;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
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

  // One 16-bit LFSR a chain, each from its own seed, so that a chain that picks
  // up another chain's bits shows it
  logic [15:0] lfsr [CHAINS];
  string       shifted_in [CHAINS];
  string       shifted_out [CHAINS];
  int          cycles;

  function automatic string bit_text(logic value);
    return value === 1'b1 ? "1" : value === 1'b0 ? "0" : "x";
  endfunction

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN FAIL no +cycles given");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 16'hACE1 ^ 16'(chain * 16'h3B1D);
      shifted_in[chain] = "";
      shifted_out[chain] = "";
    end

    // Sample each scan_out before the edge, then present the next bit
    repeat (cycles) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        shifted_out[chain] = {shifted_out[chain], bit_text(scan_out[chain])};
        scan_in[chain] = lfsr[chain][0];
        shifted_in[chain] = {shifted_in[chain], bit_text(lfsr[chain][0])};
        lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5], lfsr[chain][15:1]};
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d in %s", chain, shifted_in[chain]);
      $display("chain %0d out %s", chain, shifted_out[chain]);
    end
    $display("SCAN DONE %0d cycles", cycles);
    $finish;
  end

endmodule
