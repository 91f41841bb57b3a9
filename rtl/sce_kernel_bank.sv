// Kernel bank: one 256 x 32 macro and its read register beside it.
// Address and chip enable reach the macro through a plain select with no
// register of their own, so the macro captures a fetch at the first edge
// after the ring-index register. The engine wins over the access window.
module sce_kernel_bank (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        fetch_en,
  input  logic [7:0]  fetch_addr,
  input  logic        window_en,
  input  logic        window_we,
  input  logic [7:0]  window_addr,
  input  logic [31:0] window_wdata,
  output logic [31:0] rdata
);

  // Pin select
  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [31:0] macro_rdata;

  assign macro_ce = fetch_en || window_en;
  assign macro_we = !fetch_en && window_we;
  assign macro_addr = fetch_en ? fetch_addr : window_addr;

  sce_sram_256x32 u_ram (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (macro_ce),
    .we        (macro_we),
    .addr      (macro_addr),
    .wdata     (window_wdata),
    .rdata     (macro_rdata)
  );

  // Read register, loaded only after a read because the macro output is
  // undefined in a cycle without one
  logic read_pending;
  logic read_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= macro_ce && !macro_we;
    end
  end

  sce_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_pending || rst),
    .test_mode (test_mode),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata <= macro_rdata;
  end

  // Fetch address on the pins in its own cycle
  fetch_pins: assert property (@(posedge clk)
    rst !== 1'b0 || !fetch_en || (macro_ce && !macro_we && macro_addr == fetch_addr));

endmodule
