module tph_axil
  import tph_pkg::*;
(
  input  logic        axi_clk,
  input  logic        axi_rst,
  input  logic        scan_en,
  input  logic        axi_reset_hold,
  input  logic        axi_port_reset,

  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  output logic        steer_en,
  output logic [2:0]  default_dest,
  output logic        st_invalid_local,
  input  logic        core_rst,
  input  logic [5:0]  inflight_used,

  output logic [15:0] cnt_clear,
  output logic [3:0]  cnt_index,
  input  logic [31:0] cnt_value,

  output logic        tbl_req,
  output logic        tbl_sel,
  output logic        tbl_write,
  output logic [7:0]  tbl_index,
  output logic [33:0] tbl_wdata,
  input  logic        tbl_ack,
  input  logic        tbl_err,
  input  logic [33:0] tbl_rdata
);

  // block identifier 0x5450 in bits 31:16, version 1 in bits 15:8 and the
  // metal revision in bits 7:0
  localparam logic [31:0] BLOCK_ID = 32'h5450_0101;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_COUNTER_CLEAR = 10'h004;

  logic port_enable;
  logic aw_fire;
  logic w_fire;
  logic ar_fire;
  logic b_fire;
  logic r_fire;

  logic aw_held;
  logic [11:2] aw_addr;
  logic w_held;
  logic w_clk;
  logic [31:0] w_data;
  logic [3:0] w_strb;
  logic ar_held;
  logic [11:2] ar_addr;

  logic idle;
  logic start_write;
  logic start_read;
  logic op_write;
  logic request;
  logic acknowledged;
  logic bvalid;
  logic [1:0] bresp;
  logic rvalid;
  logic read_load;
  logic read_clk;
  logic [1:0] rresp;
  logic [31:0] rdata;

  logic write_table;
  logic write_pasid_high;
  logic write_strb_full;
  logic read_table;
  logic read_pasid_high;
  logic read_counter;
  logic [31:0] register_data;
  logic [11:2] table_addr;

  logic enable;
  logic invalid_local;
  logic [2:0] destination;
  logic [15:0] clear;
  logic [1:0] pasid_high_write;
  logic [1:0] pasid_high_read;

  // ports stay quiet until the domain is out of reset, including the hold after
  // a joint reset, during which the registers here may still be unknown
  assign port_enable = !axi_port_reset & !axi_reset_hold & !scan_en;

  assign s_axil_awready = !aw_held & port_enable;
  assign s_axil_wready = !w_held & port_enable;
  assign s_axil_arready = !ar_held & port_enable;
  assign s_axil_bvalid = bvalid & port_enable;
  assign s_axil_rvalid = rvalid & port_enable;
  assign s_axil_bresp = bresp;
  assign s_axil_rresp = rresp;
  assign s_axil_rdata = rdata;

  // the reset already covers the hold, so the handshakes inside leave out the
  // port gating, which comes from the core domain
  assign aw_fire = s_axil_awvalid & !aw_held;
  assign w_fire = s_axil_wvalid & !w_held;
  assign ar_fire = s_axil_arvalid & !ar_held;
  assign b_fire = bvalid & s_axil_bready;
  assign r_fire = rvalid & s_axil_rready;

  // channel capture
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
    end
    else begin
      if (aw_fire) begin
        aw_held <= 1'b1;
      end
      else if (b_fire) begin
        aw_held <= 1'b0;
      end

      if (w_fire) begin
        w_held <= 1'b1;
      end
      else if (b_fire) begin
        w_held <= 1'b0;
      end

      if (ar_fire) begin
        ar_held <= 1'b1;
      end
      else if (r_fire) begin
        ar_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (aw_fire) begin
      aw_addr <= s_axil_awaddr[11:2];
    end
    if (ar_fire) begin
      ar_addr <= s_axil_araddr[11:2];
    end
  end

  tph_clock_gate u_w_gate (
    .clk(axi_clk),
    .en(w_fire),
    .scan_en(scan_en),
    .gclk(w_clk)
  );

  always_ff @(posedge w_clk) begin
    w_data <= s_axil_wdata;
    w_strb <= s_axil_wstrb;
  end

  // one transaction at a time, a complete write ahead of a read
  assign idle = !request & !bvalid & !rvalid & !acknowledged;
  assign start_write = idle & aw_held & w_held;
  assign start_read = idle & ar_held & !(aw_held & w_held);

  // address decode
  assign write_table = aw_addr[11] | aw_addr[10];
  assign write_pasid_high = aw_addr[11] & aw_addr[2];
  assign write_strb_full = (w_strb == 4'hF);
  assign read_table = ar_addr[11] | ar_addr[10];
  assign read_pasid_high = ar_addr[11] & ar_addr[2];
  assign read_counter = (ar_addr[11:6] == 6'b000100);

  assign cnt_index = ar_addr[5:2];

  always_comb begin
    register_data = 32'd0;
    if (read_pasid_high) begin
      register_data[1:0] = pasid_high_read;
    end
    else if (read_counter) begin
      register_data = cnt_value;
    end
    else if (ar_addr == ADDR_ID) begin
      register_data = BLOCK_ID;
    end
    else if (ar_addr == ADDR_CTRL) begin
      register_data[0] = enable;
      register_data[1] = invalid_local;
      register_data[6:4] = destination;
    end
    else if (ar_addr == ADDR_STATUS) begin
      register_data[0] = core_rst;
      register_data[13:8] = inflight_used;
    end
  end

  // transaction
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      request <= 1'b0;
      op_write <= 1'b0;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
    end
    else begin
      if (start_write) begin
        op_write <= 1'b1;
        if (write_table & write_strb_full & !write_pasid_high) begin
          request <= 1'b1;
        end
        else begin
          bvalid <= 1'b1;
        end
      end
      else if (start_read) begin
        op_write <= 1'b0;
        if (read_table & !read_pasid_high) begin
          request <= 1'b1;
        end
        else begin
          rvalid <= 1'b1;
        end
      end
      else if (request & acknowledged) begin
        request <= 1'b0;
        if (op_write) begin
          bvalid <= 1'b1;
        end
        else begin
          rvalid <= 1'b1;
        end
      end

      if (b_fire) begin
        bvalid <= 1'b0;
      end
      if (r_fire) begin
        rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (start_write) begin
      if (write_table & !write_strb_full) begin
        bresp <= RESP_SLVERR;
      end
      else begin
        bresp <= RESP_OKAY;
      end
    end
    else if (request & acknowledged & op_write) begin
      bresp <= tbl_err ? RESP_SLVERR : RESP_OKAY;
    end
  end

  // read data
  assign read_load = start_read | (request & acknowledged & !op_write);

  tph_clock_gate u_read_gate (
    .clk(axi_clk),
    .en(read_load),
    .scan_en(scan_en),
    .gclk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (start_read) begin
      rdata <= register_data;
      rresp <= RESP_OKAY;
    end
    else begin
      rdata <= tbl_err ? 32'd0 : tbl_rdata[31:0];
      rresp <= tbl_err ? RESP_SLVERR : RESP_OKAY;
    end
  end

  // table request, held until acknowledged. the acknowledge is registered
  // here first, because it comes from the core domain and would otherwise
  // reach every enable of this unit within one core cycle
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      acknowledged <= 1'b1;
    end
    else begin
      acknowledged <= tbl_ack;
    end
  end

  assign table_addr = op_write ? aw_addr : ar_addr;

  assign tbl_req = request & !axi_reset_hold;
  assign tbl_write = op_write;
  assign tbl_sel = table_addr[11];
  assign tbl_index = table_addr[11] ? table_addr[10:3] : table_addr[9:2];
  assign tbl_wdata = {pasid_high_write, w_data};

  // ST_INVALID_LOCAL: the reset clears it through its data input, as it does
  // every register here, since axi_clk runs while the AXI reset is held
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      invalid_local <= 1'b0;
    end
    else if (start_write & (aw_addr == ADDR_CTRL) & w_strb[0]) begin
      invalid_local <= w_data[1];
    end
  end

  // control, clear and staging registers
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      enable <= 1'b0;
      destination <= 3'd0;
      clear <= 16'd0;
      pasid_high_write <= 2'd0;
      pasid_high_read <= 2'd0;
    end
    else begin
      clear <= 16'd0;

      if (start_write & (aw_addr == ADDR_CTRL) & w_strb[0]) begin
        enable <= w_data[0];
        destination <= w_data[6:4];
      end

      if (start_write & (aw_addr == ADDR_COUNTER_CLEAR)) begin
        clear[7:0] <= w_strb[0] ? w_data[7:0] : 8'd0;
        clear[15:8] <= w_strb[1] ? w_data[15:8] : 8'd0;
      end

      if (start_write & write_pasid_high & write_strb_full) begin
        pasid_high_write <= w_data[1:0];
      end

      if (request & acknowledged & !op_write & !tbl_err & ar_addr[11]) begin
        pasid_high_read <= tbl_rdata[33:32];
      end
    end
  end

  // The core takes this domain's control and requests only once the hold
  // flag has let the AXI reset act. A joint reset stops axi_clk, so these
  // registers keep their old values until its first edge after the reset;
  // after scan shift those values are arbitrary. In functional mode the core
  // reset outlasts the flag and the gating changes nothing. In test mode the
  // core leaves reset with the pins, while the flag is still set: there a
  // stale counter clear lost the first counted event after a capture-mode
  // reset in gate-level simulation (release 2.0, run 21). The table request
  // above is gated the same way.
  assign steer_en = enable & !axi_reset_hold;
  assign default_dest = axi_reset_hold ? 3'd0 : destination;
  assign st_invalid_local = invalid_local & !axi_reset_hold;
  assign cnt_clear = axi_reset_hold ? 16'd0 : clear;

endmodule
