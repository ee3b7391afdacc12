module tph_axi_hold_check #(
  parameter FROM_RESET = 0
) (
  input logic core_clk,
  input logic joint_rst
);

  logic       scan_en;
  logic [3:0] group_clk;
  logic       axi_clk;
  logic       axi_clk_phase;
  logic       axi_reset_hold;

  // scan_en is low in func and capture, the modes whose constraints hold the
  // multicycle
  assign scan_en = 1'b0;

  tph_clkgen u_clkgen (
    .core_clk(core_clk),
    .joint_rst(joint_rst),
    .scan_en(scan_en),
    .group_clk(group_clk),
    .axi_clk(axi_clk),
    .axi_clk_phase(axi_clk_phase),
    .axi_reset_hold(axi_reset_hold)
  );

  // previous step, half a core period back
  logic core_last = 1'b1;
  logic axi_last;
  logic hold_last;
  logic reset_last;

  always @($global_clock) begin
    core_last <= core_clk;
    axi_last <= axi_clk;
    hold_last <= axi_reset_hold;
    reset_last <= joint_rst;
  end

  logic core_rise;
  logic axi_rise;
  logic hold_moved;

  assign core_rise = core_clk & !core_last;
  assign axi_rise = axi_clk & !axi_last;
  assign hold_moved = axi_reset_hold != hold_last;

  // values at the last core edge
  logic started = 1'b0;
  logic reset_before = 1'b0;
  logic axi_edge_before;
  logic moved_before;
  logic axi_edge;

  // axi_clk would have risen at a core edge where the divider would be high
  // had the joint reset not held it low. outside a reset that is the edge
  // where it rises, and reset_before starts low so that the first edge is
  // judged the same way
  assign axi_edge = reset_before ? !axi_edge_before : axi_rise;

  always @($global_clock) begin
    if (core_rise) begin
      started <= 1'b1;
      reset_before <= reset_last;
      axi_edge_before <= axi_edge;
      moved_before <= hold_moved;
    end
  end

  // assumptions
  // core_clk runs freely and starts low, so the gate latches are loaded before
  // the first edge. nothing else is assumed. every register and latch of
  // tph_clkgen starts in any state and joint_rst is free in every step, which
  // covers tph_reset_sync with test_mode low or high and the cycles before the
  // first joint reset
  always @* begin
    assume (core_clk != core_last);
  end

  // covers and counterexamples start in the power-up joint reset that the
  // interface requires, so their traces read as the chip runs
  always @* begin
    if (FROM_RESET && !started && core_rise) begin
      assume (reset_last);
    end
  end

  // flag changes on an axi_clk edge
  // the first core edge is left out, because joint_late has not yet sampled
  // joint_rst there
  always @* begin
    if (started && hold_moved) begin
      flag_on_axi_edge: assert (core_rise && axi_edge);
    end
  end

  // two core edges from a change to the next axi_clk edge, from the first edge on
  always @* begin
    if (started && core_rise && moved_before) begin
      flag_then_axi_low: assert (!axi_rise);
    end
  end

  // each kind of change reached
  always @* begin
    if (started && hold_moved) begin
      flag_set_on_axi_edge: cover (axi_reset_hold && axi_rise);
      flag_set_in_reset: cover (axi_reset_hold && !axi_rise);
      flag_cleared: cover (!axi_reset_hold);
    end
  end

endmodule
