// 1024 x 8 memory on the kit's macro, port 0 only
module crx_sram_1024x8 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        cs,
  input  logic        we,
  input  logic [9:0]  addr,
  input  logic [7:0]  wdata,
  output logic [7:0]  rdata
);

  // The macro draws clock power on every edge, selected or not, so its clock runs only in the cycles of its
  // accesses. The gate opens in the cycle of the select, and the macro samples on that cycle's edge.
  logic clk0;

  crx_clock_gate u_sram_gate0 (
    .clk         (clk),
    .enable      (cs),
    .test_enable (scan_en),
    .gclk        (clk0)
  );

  // Port 1 is unused: select held off, clock held low
  logic [7:0] unused_rdata1;

  sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
    .clk0   (clk0),
    .csb0   (~cs),
    .web0   (~we),
    .wmask0 (1'b1),
    .addr0  (addr),
    .din0   (wdata),
    .dout0  (rdata),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (10'd0),
    .dout1  (unused_rdata1)
  );

  // Macro clock rises only for an access or in scan. An edge whose select is still unknown, before the owner's
  // reset, is not judged.
  port0_clock : assert property (@(posedge clk0) not (!cs && !scan_en));

endmodule
