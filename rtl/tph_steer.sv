module tph_steer
  import tph_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        in_valid,
  output logic        in_ready,
  input  dec_t        in,

  input  logic        steer_en,
  input  logic [2:0]  default_dest,
  input  logic        st_invalid_local,

  input  logic        tbl_req,
  input  logic        tbl_sel,
  input  logic        tbl_write,
  input  logic [7:0]  tbl_index,
  input  logic [33:0] tbl_wdata,
  output logic        tbl_ack,
  output logic        tbl_err,
  output logic [33:0] tbl_rdata,

  output logic        out_valid,
  input  logic        out_ready,
  output write_t      out,

  output logic        ev_disabled,
  output logic        ev_pasid_miss,
  output logic        ev_st_invalid,
  output logic        ev_table_access
);

  localparam logic [1:0] ACCESS_IDLE = 2'd0;
  localparam logic [1:0] ACCESS_TABLE = 2'd1;
  localparam logic [1:0] ACCESS_DATA = 2'd2;
  localparam logic [1:0] ACCESS_DONE = 2'd3;

  typedef struct packed {
    logic [ADDR_W-1:0] addr;
    logic [4:0] len_dw;
    logic [3:0] first_be;
    logic [3:0] last_be;
    logic [PH_W-1:0] ph;
    logic th;
    logic [11:0] pasid_tag;
    logic pasid_valid;
    logic [DATA_W-1:0] data;
  } lookup_t;

  logic [1:0] access_state;
  logic access;
  logic access_next;
  logic access_err;
  logic access_capture;
  logic access_clk;
  logic [33:0] access_data;

  logic advance;
  logic accept;
  logic lookup;
  logic valid;
  logic fresh;
  logic write_clk;
  lookup_t write;
  logic [2:0] dest_seen;
  write_t steered;

  logic spare_valid;
  logic spare_next;
  logic spare_load;
  logic spare_clk;
  write_t spare;

  logic st_ce;
  logic st_we;
  logic [7:0] st_addr;
  logic [31:0] st_rdata;
  logic pasid_ce;
  logic pasid_we;
  logic [7:0] pasid_addr;
  logic [33:0] pasid_rdata;

  logic st_valid;
  logic [2:0] st_dest;
  logic pasid_hit;
  logic pasid_miss;
  logic pasid_force;
  logic [2:0] pasid_dest;
  logic [2:0] dest_read;
  logic [2:0] dest;
  logic st_invalid;

  // register port access. the table is taken in the cycle after the request
  // is seen, so that the front knows a cycle ahead that its lookup must wait.
  // the error flag says whether the macro missed the access: it is cleared
  // at the edge that ends ACCESS_TABLE with the reset low, which is the edge
  // that writes or reads the macro, and a reset sets it only before that
  // edge. a reset in ACCESS_DATA or ACCESS_DONE leaves the response of an
  // access that has reached the table as it is; a read still captures its
  // word at the end of ACCESS_DATA, since the macro output holds it then
  assign access = (access_state == ACCESS_TABLE);
  assign access_next = !rst & (access_state == ACCESS_IDLE) & tbl_req;

  always_ff @(posedge clk) begin
    if (rst) begin
      if (tbl_req) begin
        access_state <= ACCESS_DONE;
      end
      else begin
        access_state <= ACCESS_IDLE;
      end
      if ((access_state == ACCESS_IDLE) | (access_state == ACCESS_TABLE)) begin
        access_err <= 1'b1;
      end
    end
    else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (tbl_req) begin
            access_state <= ACCESS_TABLE;
          end
        end
        ACCESS_TABLE: begin
          access_state <= ACCESS_DATA;
          access_err <= 1'b0;
        end
        ACCESS_DATA: begin
          access_state <= ACCESS_DONE;
        end
        default: begin
          if (!tbl_req) begin
            access_state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  // own capture of register port reads
  assign access_capture = (access_state == ACCESS_DATA) & !tbl_write;

  tph_clock_gate u_access_gate (
    .clk(clk),
    .en(access_capture),
    .scan_en(scan_en),
    .gclk(access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (tbl_sel) begin
      access_data <= pasid_rdata;
    end
    else begin
      access_data <= {2'd0, st_rdata};
    end
  end

  assign tbl_ack = (access_state == ACCESS_DONE);
  assign tbl_err = access_err;
  assign tbl_rdata = access_data;

  // decode and steering advance together on a registered signal, which is
  // the ready of both stages. a write that the splitter does not take in an
  // advance cycle moves to the spare entry, and the front then waits until
  // the spare has left. it also waits in the cycle the register port takes
  // the table
  always_ff @(posedge clk) begin
    if (rst) begin
      advance <= 1'b1;
    end
    else begin
      advance <= !spare_next & !access_next;
    end
  end

  assign in_ready = advance;
  assign accept = in_valid & advance;
  assign lookup = accept & steer_en;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 1'b0;
      fresh <= 1'b0;
    end
    else begin
      if (advance) begin
        valid <= lookup;
      end
      fresh <= lookup;
    end
  end

  tph_clock_gate u_write_gate (
    .clk(clk),
    .en(lookup),
    .scan_en(scan_en),
    .gclk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write.addr <= in.addr;
    write.len_dw <= in.len_dw;
    write.first_be <= in.first_be;
    write.last_be <= in.last_be;
    write.ph <= in.th ? in.ph : 2'd0;
    write.th <= in.th;
    write.pasid_tag <= in.pasid[19:8];
    write.pasid_valid <= in.pasid_valid;
    write.data <= in.data;
  end

  // tables
  assign st_ce = lookup | (access & !tbl_sel);
  assign st_we = access & tbl_write;
  assign st_addr = access ? tbl_index : in.st;
  assign pasid_ce = lookup | (access & tbl_sel);
  assign pasid_we = access & tbl_write;
  assign pasid_addr = access ? tbl_index : in.pasid[7:0];

  tph_sram_256x32 u_st_table (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .ce(st_ce),
    .we(st_we),
    .addr(st_addr),
    .wdata(tbl_wdata[31:0]),
    .rdata(st_rdata)
  );

  tph_sram_256x34 u_pasid_table (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .ce(pasid_ce),
    .we(pasid_we),
    .addr(pasid_addr),
    .wdata(tbl_wdata),
    .rdata(pasid_rdata)
  );

  // destination from the entries read, valid in the cycle after the lookup
  assign st_valid = st_rdata[12];
  assign st_dest = st_rdata[3 * write.ph +: 3];
  assign pasid_hit = write.pasid_valid & pasid_rdata[0] & (pasid_rdata[12:1] == write.pasid_tag);
  assign pasid_miss = write.pasid_valid & !pasid_hit;
  assign pasid_force = pasid_rdata[16];
  assign pasid_dest = pasid_rdata[15:13];

  always_comb begin
    st_invalid = 1'b0;
    if (pasid_miss) begin
      dest_read = default_dest;
    end
    else if (pasid_hit & pasid_force) begin
      dest_read = pasid_dest;
    end
    else if (write.th & st_valid) begin
      dest_read = st_dest;
    end
    else begin
      st_invalid = write.th;
      if (write.th & st_invalid_local) begin
        dest_read = DEST_LOCAL;
      end
      else if (pasid_hit) begin
        dest_read = pasid_dest;
      end
      else begin
        dest_read = default_dest;
      end
    end
  end

  // the macros drive X after an idle cycle, so the destination is captured
  // in the cycle after every lookup for a write that waits
  always_ff @(posedge clk) begin
    if (fresh) begin
      dest_seen <= dest_read;
    end
  end

  assign dest = fresh ? dest_read : dest_seen;

  assign steered.addr = write.addr;
  assign steered.len_dw = write.len_dw;
  assign steered.first_be = write.first_be;
  assign steered.last_be = write.last_be;
  assign steered.dest = dest;
  assign steered.ph = write.ph;
  assign steered.data = write.data;

  // spare entry
  assign spare_load = advance & valid & !out_ready;
  assign spare_next = spare_valid ? !out_ready : spare_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      spare_valid <= 1'b0;
    end
    else begin
      spare_valid <= spare_next;
    end
  end

  tph_clock_gate u_spare_gate (
    .clk(clk),
    .en(spare_load),
    .scan_en(scan_en),
    .gclk(spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare <= steered;
  end

  assign out_valid = spare_valid | (advance & valid);
  assign out = spare_valid ? spare : steered;

  // events
  assign ev_disabled = accept & !steer_en;
  assign ev_pasid_miss = fresh & pasid_miss;
  assign ev_st_invalid = fresh & st_invalid;
  assign ev_table_access = access;

endmodule
