module tph_qmem_bank
  import tph_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                ce,
  input  logic                we,
  input  logic [7:0]          addr,
  input  logic [DATA_W-1:0]   wdata,
  output logic [DATA_W-1:0]   rdata
);

  // lane k holds bytes 16k to 16k+15 of the line
  for (genvar k = 0; k < LANES; k++) begin : gen_lane
    tph_sram_256x128 u_sram (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .ce(ce),
      .we(we),
      .addr(addr),
      .wdata(wdata[LANE_W*k +: LANE_W]),
      .rdata(rdata[LANE_W*k +: LANE_W])
    );
  end

endmodule
