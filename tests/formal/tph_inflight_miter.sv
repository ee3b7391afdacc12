module tph_inflight_miter
  import tph_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic [LINE_W-1:0]   c4_line_a,
  input  logic [LINE_W-1:0]   c4_line_b,
  input  logic                c5_valid,
  input  logic [LINE_W-1:0]   c5_line_a,
  input  logic [LINE_W-1:0]   c5_line_b,
  input  logic                c5_two,
  input  logic                c5_local,
  input  logic                c5_full_a,
  input  logic [DEST_W-1:0]   c5_dest,
  input  logic [SLICES-1:0]   credit_avail,
  input  logic [1:0]          bank_busy,
  input  logic [1:0]          bank_hold,
  input  logic                ret_valid,
  input  logic [TAG_W-1:0]    ret_tag,
  input  logic [DEST_W-1:0]   ret_dest
);

  localparam int ENTRIES = 32;

  // original
  logic              original_take_east;
  logic [1:0]        original_take_bank;
  logic              original_c5_done;
  logic              original_c5_shift;
  logic [TAG_W-1:0]  original_alloc_tag;
  logic              original_ret_accept;
  logic [5:0]        original_inflight_used;
  logic              original_ev_hit_stall;
  logic              original_ev_credit_stall;
  logic              original_ev_entry_stall;

  tph_inflight #(
    .INFLIGHT_ENTRIES(ENTRIES)
  ) original (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .c4_line_a(c4_line_a),
    .c4_line_b(c4_line_b),
    .c5_valid(c5_valid),
    .c5_line_a(c5_line_a),
    .c5_line_b(c5_line_b),
    .c5_two(c5_two),
    .c5_local(c5_local),
    .c5_full_a(c5_full_a),
    .c5_dest(c5_dest),
    .credit_avail(credit_avail),
    .bank_busy(bank_busy),
    .bank_hold(bank_hold),
    .take_east(original_take_east),
    .take_bank(original_take_bank),
    .c5_done(original_c5_done),
    .c5_shift(original_c5_shift),
    .alloc_tag(original_alloc_tag),
    .ret_valid(ret_valid),
    .ret_tag(ret_tag),
    .ret_dest(ret_dest),
    .ret_accept(original_ret_accept),
    .inflight_used(original_inflight_used),
    .ev_hit_stall(original_ev_hit_stall),
    .ev_credit_stall(original_ev_credit_stall),
    .ev_entry_stall(original_ev_entry_stall)
  );

  // mutant
  logic              mutant_take_east;
  logic [1:0]        mutant_take_bank;
  logic              mutant_c5_done;
  logic              mutant_c5_shift;
  logic [TAG_W-1:0]  mutant_alloc_tag;
  logic              mutant_ret_accept;
  logic [5:0]        mutant_inflight_used;
  logic              mutant_ev_hit_stall;
  logic              mutant_ev_credit_stall;
  logic              mutant_ev_entry_stall;

  tph_inflight_mutant #(
    .INFLIGHT_ENTRIES(ENTRIES)
  ) mutant (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .c4_line_a(c4_line_a),
    .c4_line_b(c4_line_b),
    .c5_valid(c5_valid),
    .c5_line_a(c5_line_a),
    .c5_line_b(c5_line_b),
    .c5_two(c5_two),
    .c5_local(c5_local),
    .c5_full_a(c5_full_a),
    .c5_dest(c5_dest),
    .credit_avail(credit_avail),
    .bank_busy(bank_busy),
    .bank_hold(bank_hold),
    .take_east(mutant_take_east),
    .take_bank(mutant_take_bank),
    .c5_done(mutant_c5_done),
    .c5_shift(mutant_c5_shift),
    .alloc_tag(mutant_alloc_tag),
    .ret_valid(ret_valid),
    .ret_tag(ret_tag),
    .ret_dest(ret_dest),
    .ret_accept(mutant_ret_accept),
    .inflight_used(mutant_inflight_used),
    .ev_hit_stall(mutant_ev_hit_stall),
    .ev_credit_stall(mutant_ev_credit_stall),
    .ev_entry_stall(mutant_ev_entry_stall)
  );

  // power-up and reset
  // every register of both copies starts free and the first cycle is a
  // reset. every other input, later resets included, is free in every cycle.
  // scan_en is left free because here it only opens the match and line gates,
  // which it does alike in both copies
  logic power_up = 1'b1;

  always_ff @(posedge clk) begin
    power_up <= 1'b0;
  end

  always_comb begin
    if (power_up) begin
      assume (rst);
    end
  end

  // every output in every cycle after the first reset
  always_comb begin
    if (!power_up) begin
      equal_take_east: assert (original_take_east == mutant_take_east);
      equal_take_bank: assert (original_take_bank == mutant_take_bank);
      equal_c5_done: assert (original_c5_done == mutant_c5_done);
      equal_c5_shift: assert (original_c5_shift == mutant_c5_shift);
      equal_alloc_tag: assert (original_alloc_tag == mutant_alloc_tag);
      equal_ret_accept: assert (original_ret_accept == mutant_ret_accept);
      equal_inflight_used: assert (original_inflight_used == mutant_inflight_used);
      equal_ev_hit_stall: assert (original_ev_hit_stall == mutant_ev_hit_stall);
      equal_ev_credit_stall: assert (original_ev_credit_stall == mutant_ev_credit_stall);
      equal_ev_entry_stall: assert (original_ev_entry_stall == mutant_ev_entry_stall);
    end
  end

  // a line that has left is an east line
  // the credit return match takes the east flag together with the sent flag,
  // so once this holds the east flag adds nothing to the match
  for (genvar e = 0; e < ENTRIES; e++) begin : gen_entry
    always_comb begin
      if (!power_up) begin
        sent_is_east: assert (!original.entry_sent[e] || original.entry_east[e]);
      end
    end
  end

  // induction invariants
  // the reset registers are equal in both copies, and the registers without
  // a reset are equal in every entry that is valid
  always_comb begin
    if (!power_up) begin
      state_valid: assert (original.entry_valid == mutant.entry_valid);
      state_sent: assert (original.entry_sent == mutant.entry_sent);
      state_release_now: assert (original.release_now == mutant.release_now);
      state_release_next: assert (original.release_next == mutant.release_next);
      state_east_leaving: assert (original.east_leaving == mutant.east_leaving);
      state_have_one: assert (original.have_one == mutant.have_one);
      state_have_two: assert (original.have_two == mutant.have_two);
      state_release_due_now: assert (original.release_due_now == mutant.release_due_now);
      state_release_due_next: assert (original.release_due_next == mutant.release_due_next);
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : gen_valid_entry
    always_comb begin
      if (!power_up && original.entry_valid[e]) begin
        state_east: assert (original.entry_east[e] == mutant.entry_east[e]);
        state_dest: assert (original.entry_dest[e] == mutant.entry_dest[e]);
        state_line: assert (original.entry_line[e] == mutant.entry_line[e]);
        state_match_a: assert (original.match_a[e] == mutant.match_a[e]);
        state_match_b: assert (original.match_b[e] == mutant.match_b[e]);
      end
    end
  end

endmodule
