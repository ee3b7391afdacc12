module tph_counters
  import tph_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [15:0][1:0] incr,
  input  logic [15:0]      clear,
  input  logic [3:0]       rd_index,
  output logic [31:0]      rd_value
);

  logic [COUNTERS-1:0][1:0] pending;
  logic [COUNTERS-1:0] clear_pending;
  logic [COUNTERS-1:0][31:0] count;

  // events and clears are registered first, so that the adders start from
  // flip-flops. a clear still loses exactly the events of its own two cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
      clear_pending <= '0;
    end
    else begin
      pending <= incr;
      clear_pending <= clear;
    end
  end

  // each counter is clocked only in a cycle that changes it
  for (genvar i = 0; i < COUNTERS; i++) begin : gen_counter
    logic count_clk;

    tph_clock_gate u_count_gate (
      .clk(clk),
      .en(rst | clear_pending[i] | (|pending[i])),
      .scan_en(scan_en),
      .gclk(count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (rst | clear_pending[i]) begin
        count[i] <= 32'd0;
      end
      else begin
        count[i] <= count[i] + {30'd0, pending[i]};
      end
    end
  end

  assign rd_value = count[rd_index];

endmodule
