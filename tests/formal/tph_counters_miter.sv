// tph_counters against a changed copy of it (tph_counters_mutant), with the
// same inputs; the copies differ only in the gate enable of counter 2
module tph_counters_miter
  import tph_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [15:0][1:0] incr,
  input  logic [15:0]      clear,
  input  logic [3:0]       rd_index
);

  logic [31:0] original_rd_value;
  logic [31:0] mutant_rd_value;

  tph_counters original (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .incr(incr),
    .clear(clear),
    .rd_index(rd_index),
    .rd_value(original_rd_value)
  );

  tph_counters_mutant mutant (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .incr(incr),
    .clear(clear),
    .rd_index(rd_index),
    .rd_value(mutant_rd_value)
  );

  // power-up and reset
  // every register of both copies starts free and the first cycle is a
  // reset. every other input, later resets included, is free in every cycle.
  // scan_en is left free because it opens every counter gate alike in both
  // copies
  logic power_up = 1'b1;

  always_ff @(posedge clk) begin
    power_up <= 1'b0;
  end

  always_comb begin
    if (power_up) begin
      assume (rst);
    end
  end

  // the only output, in every cycle after the first reset
  always_comb begin
    if (!power_up) begin
      equal_rd_value: assert (original_rd_value == mutant_rd_value);
    end
  end

  // induction invariants: every register is equal in both copies. the run
  // that must fail leaves them out, so that its trace has to break the output
  // comparison
`ifndef OUTPUTS_ONLY
  always_comb begin
    if (!power_up) begin
      state_pending: assert (original.pending == mutant.pending);
      state_clear_pending: assert (original.clear_pending == mutant.clear_pending);
      state_count: assert (original.count == mutant.count);
    end
  end
`endif

endmodule
