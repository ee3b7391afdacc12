module tph #(
  parameter int INFLIGHT_ENTRIES = 32
) (
  // clocks, resets and test controls
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         axi_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,

  // ingress from the transaction layer
  input  logic         tl_valid,
  output logic         tl_ready,
  input  logic [127:0] tl_hdr,
  input  logic [511:0] tl_data,

  // egress to the cache slices
  output logic         eg_valid,
  output logic [2:0]   eg_dest,
  output logic [5:0]   eg_tag,
  output logic [57:0]  eg_line,
  output logic [63:0]  eg_be,
  output logic [511:0] eg_data,
  output logic [1:0]   eg_ph,
  output logic         eg_reset,

  // credit return
  input  logic         cr_valid,
  input  logic [2:0]   cr_dest,
  input  logic [5:0]   cr_tag,

  // queue read port
  input  logic         qr_req_valid,
  output logic         qr_req_ready,
  input  logic [8:0]   qr_req_line,
  output logic         qr_rsp_valid,
  input  logic         qr_rsp_ready,
  output logic [511:0] qr_rsp_data,

  // AXI4-Lite register port on axi_clk
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         axi_clk_phase,

  // scan
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  import tph_pkg::*;

  // clocks and resets
  logic [3:0] group_clk;
  logic axi_clk;
  logic clk;
  logic core_rst;
  logic core_rst_next;
  logic axi_rst;
  logic axi_port_reset;
  logic joint_rst;
  logic axi_reset_hold;

  // front pipeline
  logic ingress_valid;
  logic ingress_ready;
  logic [HDR_W-1:0] ingress_hdr;
  logic [DATA_W-1:0] ingress_data;
  logic decode_valid;
  logic decode_ready;
  dec_t decode_out;
  logic steer_valid;
  logic steer_ready;
  write_t steer_out;

  // register port
  logic steer_en;
  logic [2:0] default_dest;
  logic st_invalid_local;
  logic tbl_req;
  logic tbl_sel;
  logic tbl_write;
  logic [7:0] tbl_index;
  logic [33:0] tbl_wdata;
  logic tbl_ack;
  logic tbl_err;
  logic [33:0] tbl_rdata;
  logic [5:0] inflight_used;
  logic [COUNTERS-1:0] cnt_clear;
  logic [3:0] cnt_index;
  logic [31:0] cnt_value;

  // c4 and c5 beat
  logic [LINE_W-1:0] c4_line_a;
  logic [LINE_W-1:0] c4_line_b;
  logic c5_valid;
  logic [LINE_W-1:0] c5_line_a;
  logic [LINE_W-1:0] c5_line_b;
  logic [BE_W-1:0] c5_be_a;
  logic c5_two;
  logic c5_local;
  logic c5_full_a;
  logic [DEST_W-1:0] c5_dest;
  logic [PH_W-1:0] c5_ph;
  logic [DATA_W-1:0] c5_data;
  logic [1:0][7:0] c5_bank_row;
  logic [1:0][BE_W-1:0] c5_bank_be;
  logic [1:0] c5_bank_full;
  logic c5_done;
  logic c5_shift;

  // issue
  logic take_east;
  logic [1:0] take_bank;
  logic [TAG_W-1:0] alloc_tag;
  logic [SLICES-1:0] credit_avail;
  logic [1:0] bank_busy;
  logic [1:0] bank_hold;
  logic ret_valid;
  logic [TAG_W-1:0] ret_tag;
  logic [DEST_W-1:0] ret_dest;
  logic ret_accept;

  // queue memory
  logic [1:0] read_req;
  logic [7:0] read_row;
  logic [1:0] read_grant;
  logic [1:0] ram_ce;
  logic [1:0] ram_we;
  logic [1:0][7:0] ram_addr;
  logic [1:0][DATA_W-1:0] ram_wdata;
  logic [1:0][DATA_W-1:0] ram_rdata;

  // events
  logic ev_accepted;
  logic ev_malformed;
  logic ev_disabled;
  logic ev_pasid_miss;
  logic ev_st_invalid;
  logic ev_table_access;
  logic ev_line_east;
  logic [1:0] ev_full_write;
  logic [1:0] ev_partial_write;
  logic ev_hit_stall;
  logic ev_credit_stall;
  logic ev_entry_stall;
  logic ev_credit_return;
  logic ev_credit_dropped;
  logic ev_queue_read;
  logic ev_queue_forced;
  logic [COUNTERS-1:0][1:0] incr;

  // clocks and resets
  tph_reset_sync u_reset_sync (
    .core_clk(core_clk),
    .axi_clk(axi_clk),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .test_mode(test_mode),
    .axi_reset_hold(axi_reset_hold),
    .core_rst(core_rst),
    .core_rst_next(core_rst_next),
    .axi_rst(axi_rst),
    .axi_port_reset(axi_port_reset),
    .joint_rst(joint_rst)
  );

  tph_clkgen u_clkgen (
    .core_clk(core_clk),
    .joint_rst(joint_rst),
    .scan_en(scan_en),
    .group_clk(group_clk),
    .axi_clk(axi_clk),
    .axi_clk_phase(axi_clk_phase),
    .axi_reset_hold(axi_reset_hold)
  );

  assign clk = group_clk[0];

  // c0 to c2
  tph_ingress u_ingress (
    .clk(clk),
    .rst(core_rst),
    .rst_next(core_rst_next),
    .scan_en(scan_en),
    .tl_valid(tl_valid),
    .tl_ready(tl_ready),
    .tl_hdr(tl_hdr),
    .tl_data(tl_data),
    .out_valid(ingress_valid),
    .out_ready(ingress_ready),
    .out_hdr(ingress_hdr),
    .out_data(ingress_data),
    .ev_accepted(ev_accepted)
  );

  tph_hdr_decode u_hdr_decode (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .in_valid(ingress_valid),
    .in_ready(ingress_ready),
    .in_hdr(ingress_hdr),
    .in_data(ingress_data),
    .out_valid(decode_valid),
    .out_ready(decode_ready),
    .out(decode_out),
    .ev_malformed(ev_malformed)
  );

  tph_steer u_steer (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .in_valid(decode_valid),
    .in_ready(decode_ready),
    .in(decode_out),
    .steer_en(steer_en),
    .default_dest(default_dest),
    .st_invalid_local(st_invalid_local),
    .tbl_req(tbl_req),
    .tbl_sel(tbl_sel),
    .tbl_write(tbl_write),
    .tbl_index(tbl_index),
    .tbl_wdata(tbl_wdata),
    .tbl_ack(tbl_ack),
    .tbl_err(tbl_err),
    .tbl_rdata(tbl_rdata),
    .out_valid(steer_valid),
    .out_ready(steer_ready),
    .out(steer_out),
    .ev_disabled(ev_disabled),
    .ev_pasid_miss(ev_pasid_miss),
    .ev_st_invalid(ev_st_invalid),
    .ev_table_access(ev_table_access)
  );

  // c3 to c5
  tph_split u_split (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .in_valid(steer_valid),
    .in_ready(steer_ready),
    .in(steer_out),
    .c4_line_a(c4_line_a),
    .c4_line_b(c4_line_b),
    .c5_valid(c5_valid),
    .c5_line_a(c5_line_a),
    .c5_line_b(c5_line_b),
    .c5_be_a(c5_be_a),
    .c5_two(c5_two),
    .c5_local(c5_local),
    .c5_full_a(c5_full_a),
    .c5_dest(c5_dest),
    .c5_ph(c5_ph),
    .c5_data(c5_data),
    .bank_row(c5_bank_row),
    .bank_be(c5_bank_be),
    .bank_full(c5_bank_full),
    .c5_done(c5_done),
    .c5_shift(c5_shift)
  );

  tph_inflight #(
    .INFLIGHT_ENTRIES(INFLIGHT_ENTRIES)
  ) u_inflight (
    .clk(clk),
    .rst(core_rst),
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
    .take_east(take_east),
    .take_bank(take_bank),
    .c5_done(c5_done),
    .c5_shift(c5_shift),
    .alloc_tag(alloc_tag),
    .ret_valid(ret_valid),
    .ret_tag(ret_tag),
    .ret_dest(ret_dest),
    .ret_accept(ret_accept),
    .inflight_used(inflight_used),
    .ev_hit_stall(ev_hit_stall),
    .ev_credit_stall(ev_credit_stall),
    .ev_entry_stall(ev_entry_stall)
  );

  // c6 east
  tph_egress u_egress (
    .clk(clk),
    .rst(core_rst),
    .rst_next(core_rst_next),
    .scan_en(scan_en),
    .take(take_east),
    .take_tag(alloc_tag),
    .take_line(c5_line_a),
    .take_be(c5_be_a),
    .take_dest(c5_dest),
    .take_ph(c5_ph),
    .take_data(c5_data),
    .credit_avail(credit_avail),
    .cr_valid(cr_valid),
    .cr_dest(cr_dest),
    .cr_tag(cr_tag),
    .ret_valid(ret_valid),
    .ret_tag(ret_tag),
    .ret_dest(ret_dest),
    .ret_accept(ret_accept),
    .eg_valid(eg_valid),
    .eg_dest(eg_dest),
    .eg_tag(eg_tag),
    .eg_line(eg_line),
    .eg_be(eg_be),
    .eg_data(eg_data),
    .eg_ph(eg_ph),
    .eg_reset(eg_reset),
    .ev_line_east(ev_line_east),
    .ev_credit_return(ev_credit_return),
    .ev_credit_dropped(ev_credit_dropped)
  );

  // c6 and c7 local, one bank per line bit 0
  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    tph_merge u_merge (
      .clk(clk),
      .rst(core_rst),
      .scan_en(scan_en),
      .take(take_bank[b]),
      .take_full(c5_bank_full[b]),
      .take_row(c5_bank_row[b]),
      .take_be(c5_bank_be[b]),
      .take_data(c5_data),
      .busy(bank_busy[b]),
      .read_req(read_req[b]),
      .read_row(read_row),
      .read_grant(read_grant[b]),
      .ram_ce(ram_ce[b]),
      .ram_we(ram_we[b]),
      .ram_addr(ram_addr[b]),
      .ram_wdata(ram_wdata[b]),
      .ram_rdata(ram_rdata[b]),
      .ev_full_write(ev_full_write[b]),
      .ev_partial_write(ev_partial_write[b])
    );

    tph_qmem_bank u_qmem (
      .clk(clk),
      .rst(core_rst),
      .scan_en(scan_en),
      .ce(ram_ce[b]),
      .we(ram_we[b]),
      .addr(ram_addr[b]),
      .wdata(ram_wdata[b]),
      .rdata(ram_rdata[b])
    );
  end

  // queue read port
  tph_qread u_qread (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .qr_req_valid(qr_req_valid),
    .qr_req_ready(qr_req_ready),
    .qr_req_line(qr_req_line),
    .qr_rsp_valid(qr_rsp_valid),
    .qr_rsp_ready(qr_rsp_ready),
    .qr_rsp_data(qr_rsp_data),
    .bank_req(read_req),
    .bank_row(read_row),
    .bank_hold(bank_hold),
    .bank_grant(read_grant),
    .bank_rdata(ram_rdata),
    .ev_read(ev_queue_read),
    .ev_forced(ev_queue_forced)
  );

  // event counters
  assign incr[CNT_BEATS_ACCEPTED] = {1'b0, ev_accepted};
  assign incr[CNT_BEATS_MALFORMED] = {1'b0, ev_malformed};
  assign incr[CNT_WRITES_DISABLED] = {1'b0, ev_disabled};
  assign incr[CNT_PASID_MISS] = {1'b0, ev_pasid_miss};
  assign incr[CNT_ST_INVALID] = {1'b0, ev_st_invalid};
  assign incr[CNT_LINES_EAST] = {1'b0, ev_line_east};
  assign incr[CNT_LINES_LOCAL_FULL] = {1'b0, ev_full_write[0]} + {1'b0, ev_full_write[1]};
  assign incr[CNT_LINES_LOCAL_PARTIAL] = {1'b0, ev_partial_write[0]} + {1'b0, ev_partial_write[1]};
  assign incr[CNT_HIT_STALLS] = {1'b0, ev_hit_stall};
  assign incr[CNT_CREDIT_STALLS] = {1'b0, ev_credit_stall};
  assign incr[CNT_ENTRY_STALLS] = {1'b0, ev_entry_stall};
  assign incr[CNT_CREDIT_RETURNS] = {1'b0, ev_credit_return};
  assign incr[CNT_CREDIT_DROPPED] = {1'b0, ev_credit_dropped};
  assign incr[CNT_QUEUE_READS] = {1'b0, ev_queue_read};
  assign incr[CNT_QUEUE_READ_FORCED] = {1'b0, ev_queue_forced};
  assign incr[CNT_TABLE_ACCESSES] = {1'b0, ev_table_access};

  tph_counters u_counters (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .incr(incr),
    .clear(cnt_clear),
    .rd_index(cnt_index),
    .rd_value(cnt_value)
  );

  // register port
  tph_axil u_axil (
    .axi_clk(axi_clk),
    .axi_rst(axi_rst),
    .axi_port_reset(axi_port_reset),
    .scan_en(scan_en),
    .axi_reset_hold(axi_reset_hold),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .steer_en(steer_en),
    .default_dest(default_dest),
    .st_invalid_local(st_invalid_local),
    .core_rst(core_rst),
    .inflight_used(inflight_used),
    .cnt_clear(cnt_clear),
    .cnt_index(cnt_index),
    .cnt_value(cnt_value),
    .tbl_req(tbl_req),
    .tbl_sel(tbl_sel),
    .tbl_write(tbl_write),
    .tbl_index(tbl_index),
    .tbl_wdata(tbl_wdata),
    .tbl_ack(tbl_ack),
    .tbl_err(tbl_err),
    .tbl_rdata(tbl_rdata)
  );

  // scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
