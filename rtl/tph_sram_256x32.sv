module tph_sram_256x32 (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [31:0]  wdata,
  output logic [31:0]  rdata
);

  // disabled in shift and while the core domain is reset, so that the
  // contents survive a reset and the capture pulses of a scan test
  logic macro_enable;

  assign macro_enable = ce & !scan_en & !rst;

  fakeram7_256x32 u_macro (
    .rd_out(rdata),
    .addr_in(addr),
    .we_in(we),
    .wd_in(wdata),
    .clk(clk),
    .ce_in(macro_enable)
  );

endmodule
