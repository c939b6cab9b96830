// 256 x 32 memory on the kit's dual-port macro
module crx_sram_256x32 #(
  parameter bit USE_PORT1 = 1'b0
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        cs,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  input  logic        cs1,
  input  logic [7:0]  addr1,
  output logic [31:0] rdata1
);

  // The macro draws clock power on every edge, selected or not, so each port's clock runs only in the cycles
  // of its accesses. The gate opens in the cycle of the select, and the macro samples on that cycle's edge.
  logic clk0;
  logic clk1;

  crx_clock_gate u_sram_gate0 (
    .clk         (clk),
    .enable      (cs),
    .test_enable (scan_en),
    .gclk        (clk0)
  );

  // Port 1 runs only where the owner reads it; otherwise its clock is held low
  if (USE_PORT1) begin : g_port1
    crx_clock_gate u_sram_gate1 (
      .clk         (clk),
      .enable      (cs1),
      .test_enable (scan_en),
      .gclk        (clk1)
    );
  end else begin : g_port1_off
    assign clk1 = 1'b0;
  end

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk0),
    .csb0   (~cs),
    .web0   (~we),
    .wmask0 (4'hF),
    .addr0  (addr),
    .din0   (wdata),
    .dout0  (rdata),
    .clk1   (clk1),
    .csb1   (~(cs1 & USE_PORT1)),
    .addr1  (addr1),
    .dout1  (rdata1)
  );

  // Macro clocks rise only for an access or in scan. An edge whose select is still unknown, before the owner's
  // reset, is not judged.
  port0_clock : assert property (@(posedge clk0) not (!cs && !scan_en));
  port1_clock : assert property (@(posedge clk1) not (!cs1 && !scan_en));

endmodule
