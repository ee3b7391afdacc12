`timescale 1ns/1ps

module tph_sampling_tb;

  localparam int RANDOM_WRITES = 364;
  localparam int SEGMENT = 52;
  localparam int OFFSETS = 7;
  localparam int DIRECTED_WRITES = 3 * OFFSETS * 2 * 2;
  localparam int WRITES = RANDOM_WRITES + DIRECTED_WRITES;
  localparam int MIN_SENSITIVE = 8;
  localparam int MAX_CHANGES = 1024;
  localparam int MAX_LINES = 1024;
  localparam int RETURN_DELAY = 2;
  localparam int AXI_TIMEOUT = 64;
  localparam int READ_TIMEOUT = 64;
  localparam int DROPPED = -1;
  localparam int SEVERAL = -2;
  localparam int UNKNOWN = -3;
  localparam logic [57:0] LINE_BASE = 58'h2a5_c3f0_9e1d_6200;

  // later cases, each write on queue memory lines of its own above CASE_LINE_BASE
  localparam int NONE = -4;
  localparam int STALL_TRIALS = 3;
  localparam int STALL_BLOCKERS = 17;
  localparam int STALL_BEHIND = 10;
  localparam int STALL_WRITES = STALL_BLOCKERS + STALL_BEHIND;
  localparam int PARTIAL_TRIALS = 3 * OFFSETS * 2 * 2;
  localparam int RESET_RUNS = 3;
  localparam int RESET_STREAM = 40;
  localparam int STALL_FIRST = WRITES;
  localparam int BASE_FIRST = STALL_FIRST + STALL_TRIALS * STALL_WRITES;
  localparam int PARTIAL_FIRST = BASE_FIRST + 2 * PARTIAL_TRIALS;
  localparam int RESET_FIRST = PARTIAL_FIRST + PARTIAL_TRIALS;
  localparam int ALL_WRITES = RESET_FIRST + RESET_RUNS * RESET_STREAM;
  localparam logic [57:0] CASE_LINE_BASE = 58'h0d3_61e8_b07c_4000;

  // cycles after the ingress handshake of a write that never stalls. STEER_EN is
  // taken in C1, DEFAULT_DEST and ST_INVALID_LOCAL in C2, and an east line is in
  // the egress register in C6
  localparam int ENABLE_STAGE = 2;
  localparam int RULE_STAGE = 3;
  localparam int EAST_STAGE = 7;

  // a register write driven after an axi_clk edge is taken at the next edge and
  // answered at the one after
  localparam int RESPONSE_CYCLES = 4;

  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_COUNTER_CLEAR = 12'h010;
  localparam logic [11:0] ADDR_COUNTER = 12'h100;
  localparam logic [11:0] ADDR_ST_ENTRY = 12'h400;
  localparam logic [11:0] ADDR_PASID = 12'h800;

  logic core_clk;
  logic core_rst_n;
  logic axi_rst_n;

  logic         tl_valid;
  wire          tl_ready;
  logic [127:0] tl_hdr;
  logic [511:0] tl_data;
  wire          eg_valid;
  wire  [2:0]   eg_dest;
  wire  [5:0]   eg_tag;
  wire  [57:0]  eg_line;
  wire  [63:0]  eg_be;
  wire  [511:0] eg_data;
  wire  [1:0]   eg_ph;
  wire          eg_reset;
  logic         cr_valid;
  logic [2:0]   cr_dest;
  logic [5:0]   cr_tag;
  logic         qr_req_valid;
  wire          qr_req_ready;
  logic [8:0]   qr_req_line;
  wire          qr_rsp_valid;
  logic         qr_rsp_ready;
  wire  [511:0] qr_rsp_data;
  logic         s_axil_awvalid;
  wire          s_axil_awready;
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_wvalid;
  wire          s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  wire          s_axil_bvalid;
  logic         s_axil_bready;
  wire  [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  wire          s_axil_arready;
  logic [11:0]  s_axil_araddr;
  wire          s_axil_rvalid;
  logic         s_axil_rready;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;
  wire          axi_clk_phase;
  wire  [15:0]  scan_out;

  tph dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .tl_valid(tl_valid),
    .tl_ready(tl_ready),
    .tl_hdr(tl_hdr),
    .tl_data(tl_data),
    .eg_valid(eg_valid),
    .eg_dest(eg_dest),
    .eg_tag(eg_tag),
    .eg_line(eg_line),
    .eg_be(eg_be),
    .eg_data(eg_data),
    .eg_ph(eg_ph),
    .eg_reset(eg_reset),
    .cr_valid(cr_valid),
    .cr_dest(cr_dest),
    .cr_tag(cr_tag),
    .qr_req_valid(qr_req_valid),
    .qr_req_ready(qr_req_ready),
    .qr_req_line(qr_req_line),
    .qr_rsp_valid(qr_rsp_valid),
    .qr_rsp_ready(qr_rsp_ready),
    .qr_rsp_data(qr_rsp_data),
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
    .axi_clk_phase(axi_clk_phase),
    .scan_in(16'b0),
    .scan_out(scan_out)
  );

  initial begin
    core_clk = 1'b0;
    forever #5 core_clk = !core_clk;
  end

  // cycle n starts at the core edge that sets the count to n. inputs change 1 ns
  // after that edge, outputs are sampled at the falling edge in the same cycle
  int cycle;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  task automatic next_cycle();
    @(posedge core_clk);
    #1;
  endtask

  int failures;

  function automatic void fail(input string message);
    failures++;
    if (failures <= 40) begin
      $display("error: %s", message);
    end
  endfunction

  // pseudo-random stimulus, the same in every simulator
  logic [31:0] seed;

  function automatic int unsigned draw(input int unsigned range);
    seed = seed ^ (seed << 13);
    seed = seed ^ (seed >> 17);
    seed = seed ^ (seed << 5);
    return seed % range;
  endfunction

  // tables as programmed
  logic [31:0] st_image [256];
  logic [33:0] pasid_image [256];

  // writes, each to its own queue memory line
  logic [7:0]  write_st [ALL_WRITES];
  logic [1:0]  write_ph [ALL_WRITES];
  logic        write_th [ALL_WRITES];
  logic [19:0] write_pasid [ALL_WRITES];
  logic        write_pasid_valid [ALL_WRITES];
  logic [63:0] write_address [ALL_WRITES];
  int          write_length [ALL_WRITES];
  logic [3:0]  write_first_be [ALL_WRITES];
  logic [3:0]  write_last_be [ALL_WRITES];
  int          write_kind [ALL_WRITES];
  int          write_gap [ALL_WRITES];
  int          trial_bit [ALL_WRITES];
  int          trial_offset [ALL_WRITES];
  int          trial_direction [ALL_WRITES];
  int          trial_repeat [ALL_WRITES];
  int          accepted [ALL_WRITES];
  bit          sent [ALL_WRITES];
  string       kind_names [8];

  function automatic logic [57:0] line_of(input int index);
    return LINE_BASE | 58'(index);
  endfunction

  function automatic logic [511:0] data_of(input int index);
    logic [511:0] data;

    for (int dw = 0; dw < 16; dw++) begin
      data[32 * dw +: 32] = {8'h5a ^ 8'(dw), 4'(dw), 4'hc, 16'(index)};
    end
    return data;
  endfunction

  // CTRL as the steering stage sees it. CTRL is a register on axi_clk, which is
  // core_clk gated on every second edge, and its paths into the core are timed
  // over one core period with no synchronizer. it loads at the axi_clk edge that
  // raises s_axil_bvalid, so a new value is seen from the core cycle that starts
  // at that edge, the first cycle in which s_axil_bvalid is sampled high
  int          change_cycle [MAX_CHANGES];
  logic [31:0] change_value [MAX_CHANGES];
  int          changes;

  function automatic logic [31:0] ctrl_at(input int at);
    for (int k = changes - 1; k >= 0; k--) begin
      if (change_cycle[k] <= at) begin
        return change_value[k];
      end
    end
    return 32'd0;
  endfunction

  // steering rules 2 to 7
  function automatic int steer(input int index, input logic [2:0] default_dest, input bit invalid_local);
    logic [31:0] st_entry;
    logic [33:0] pasid_entry;
    bit hit;

    st_entry = st_image[write_st[index]];
    pasid_entry = pasid_image[write_pasid[index][7:0]];
    hit = write_pasid_valid[index] && pasid_entry[0] && pasid_entry[12:1] == write_pasid[index][19:8];
    if (write_pasid_valid[index] && !hit) begin
      return default_dest;
    end
    if (hit && pasid_entry[16]) begin
      return pasid_entry[15:13];
    end
    if (write_th[index] && st_entry[12]) begin
      return st_entry[3 * write_ph[index] +: 3];
    end
    if (write_th[index] && invalid_local) begin
      return 7;
    end
    if (hit) begin
      return pasid_entry[15:13];
    end
    return default_dest;
  endfunction

  // destination with each bit taken a number of cycles off its own sample
  function automatic int expected(input int index, input int enable_shift, input int destination_shift,
                                  input int local_shift);
    logic [31:0] enable_word;
    logic [31:0] destination_word;
    logic [31:0] local_word;

    enable_word = ctrl_at(accepted[index] + ENABLE_STAGE + enable_shift);
    destination_word = ctrl_at(accepted[index] + RULE_STAGE + destination_shift);
    local_word = ctrl_at(accepted[index] + RULE_STAGE + local_shift);
    if (!enable_word[0]) begin
      return DROPPED;
    end
    return steer(index, destination_word[6:4], local_word[1]);
  endfunction

  function automatic string place(input int destination);
    case (destination)
      DROPPED: return "dropped";
      SEVERAL: return "both east and local";
      UNKNOWN: return "unknown slice";
      7: return "local";
      default: return $sformatf("slice %0d", destination);
    endcase
  endfunction

  // plan
  task automatic plan();
    logic [7:0] valid_st [3];
    logic [7:0] invalid_st [2];
    logic [7:0] hit_index [2];
    int draw_kind;

    valid_st = '{8'h11, 8'h12, 8'h13};
    invalid_st = '{8'h21, 8'h22};
    hit_index = '{8'h05, 8'h06};
    kind_names = '{"th, valid entry", "th, invalid entry", "th, invalid entry, PASID hit", "no th",
                   "no th, PASID hit", "PASID miss", "PASID hit with force", "th, valid entry, PASID hit"};

    for (int i = 0; i < 256; i++) begin
      st_image[i] = 'x;
      pasid_image[i] = 'x;
    end
    st_image[8'h11] = {19'h0_0000, 1'b1, 3'd0, 3'd5, 3'd7, 3'd2};
    st_image[8'h12] = {19'h5_a5a5, 1'b1, 3'd1, 3'd6, 3'd3, 3'd7};
    st_image[8'h13] = {19'h7_ffff, 1'b1, 3'd2, 3'd7, 3'd4, 3'd4};
    st_image[8'h21] = {19'h0_0000, 1'b0, 3'd3, 3'd3, 3'd3, 3'd3};
    st_image[8'h22] = {19'h2_4680, 1'b0, 3'd7, 3'd7, 3'd7, 3'd7};
    pasid_image[8'h05] = {17'h0_0000, 1'b0, 3'd6, 12'h123, 1'b1};
    pasid_image[8'h06] = {17'h1_5555, 1'b0, 3'd7, 12'h456, 1'b1};
    pasid_image[8'h07] = {17'h0_0000, 1'b1, 3'd1, 12'h789, 1'b1};
    pasid_image[8'h08] = {17'h0_0000, 1'b0, 3'd4, 12'h0ab, 1'b0};

    for (int i = 0; i < WRITES; i++) begin
      write_address[i] = {line_of(i), 6'b0};
      write_length[i] = 16;
      write_first_be[i] = 4'hf;
      write_last_be[i] = 4'hf;
    end

    for (int i = 0; i < RANDOM_WRITES; i++) begin
      draw_kind = draw(16);
      if (draw_kind < 2) write_kind[i] = 0;
      else if (draw_kind < 6) write_kind[i] = 1;
      else if (draw_kind < 9) write_kind[i] = 2;
      else if (draw_kind < 11) write_kind[i] = 3;
      else if (draw_kind < 12) write_kind[i] = 4;
      else if (draw_kind < 14) write_kind[i] = 5;
      else if (draw_kind < 15) write_kind[i] = 6;
      else write_kind[i] = 7;

      write_ph[i] = 2'(draw(4));
      write_st[i] = valid_st[draw(3)];
      write_th[i] = 1'b1;
      write_pasid_valid[i] = 1'b0;
      write_pasid[i] = {12'h000, 8'h05};
      case (write_kind[i])
        1: begin
          write_st[i] = invalid_st[draw(2)];
        end
        2: begin
          write_st[i] = invalid_st[draw(2)];
          write_pasid_valid[i] = 1'b1;
          write_pasid[i][7:0] = hit_index[draw(2)];
          write_pasid[i][19:8] = pasid_image[write_pasid[i][7:0]][12:1];
        end
        3: begin
          write_th[i] = 1'b0;
        end
        4: begin
          write_th[i] = 1'b0;
          write_pasid_valid[i] = 1'b1;
          write_pasid[i][7:0] = hit_index[draw(2)];
          write_pasid[i][19:8] = pasid_image[write_pasid[i][7:0]][12:1];
        end
        5: begin
          write_th[i] = draw(2);
          write_pasid_valid[i] = 1'b1;
          if (draw(2) == 0) begin
            write_st[i] = invalid_st[draw(2)];
          end
          if (draw(2) == 0) begin
            write_pasid[i] = {12'h124, 8'h05};
          end
          else begin
            write_pasid[i] = {12'h0ab, 8'h08};
          end
        end
        6: begin
          write_th[i] = draw(2);
          write_pasid_valid[i] = 1'b1;
          write_pasid[i] = {12'h789, 8'h07};
          if (draw(2) == 0) begin
            write_st[i] = invalid_st[draw(2)];
          end
        end
        7: begin
          write_pasid_valid[i] = 1'b1;
          write_pasid[i][7:0] = hit_index[draw(2)];
          write_pasid[i][19:8] = pasid_image[write_pasid[i][7:0]][12:1];
        end
        default: ;
      endcase

      // back to back, every second, third or fourth cycle, and irregular gaps
      case (i / SEGMENT)
        0: write_gap[i] = 0;
        1: write_gap[i] = 1;
        2: write_gap[i] = 0;
        3: write_gap[i] = 2;
        4: write_gap[i] = draw(4);
        5: write_gap[i] = 3;
        default: write_gap[i] = draw(6);
      endcase
    end

    // one write for each bit, offset, direction and pair of values
    for (int i = RANDOM_WRITES; i < WRITES; i++) begin
      trial_repeat[i] = (i - RANDOM_WRITES) % 2;
      trial_direction[i] = (i - RANDOM_WRITES) / 2 % 2;
      trial_offset[i] = (i - RANDOM_WRITES) / 4 % OFFSETS - 3;
      trial_bit[i] = (i - RANDOM_WRITES) / (4 * OFFSETS);
      write_ph[i] = 2'(draw(4));
      write_st[i] = valid_st[draw(3)];
      write_th[i] = 1'b1;
      write_pasid_valid[i] = 1'b0;
      write_pasid[i] = {12'h000, 8'h05};
      write_gap[i] = 0;
      write_kind[i] = 0;
      if (trial_bit[i] == 1 || (trial_bit[i] == 0 && trial_repeat[i] == 1)) begin
        write_kind[i] = 3;
        write_th[i] = 1'b0;
      end
      if (trial_bit[i] == 2) begin
        write_kind[i] = 1;
        write_st[i] = invalid_st[draw(2)];
      end
    end
  endtask

  // AXI4-Lite on the edges that axi_clk_phase announces
  logic axi_awready;
  logic axi_wready;
  logic axi_bvalid;
  logic [1:0] axi_bresp;
  logic axi_arready;
  logic axi_rvalid;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  int axi_timeouts;

  task automatic axi_edge();
    bit found;
    int waited;

    found = 0;
    waited = 0;
    while (!found && waited < 4) begin
      @(negedge core_clk);
      waited++;
      if (axi_clk_phase === 1'b1) begin
        found = 1;
        axi_awready = s_axil_awready;
        axi_wready = s_axil_wready;
        axi_bvalid = s_axil_bvalid;
        axi_bresp = s_axil_bresp;
        axi_arready = s_axil_arready;
        axi_rvalid = s_axil_rvalid;
        axi_rdata = s_axil_rdata;
        axi_rresp = s_axil_rresp;
      end
    end
    if (!found) begin
      fail($sformatf("axi_clk_phase not high in four cycles before cycle %0d", cycle));
      axi_awready = 1'b0;
      axi_wready = 1'b0;
      axi_bvalid = 1'b0;
      axi_arready = 1'b0;
      axi_rvalid = 1'b0;
    end
    @(posedge core_clk);
    #1;
  endtask

  // first cycle of every write response
  logic bvalid_before;
  int response_cycle;

  always @(negedge core_clk) begin
    if (s_axil_bvalid === 1'b1 && bvalid_before !== 1'b1) begin
      response_cycle = cycle;
    end
    bvalid_before = s_axil_bvalid;
  end

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output int launched,
                           output int answered);
    int waited;

    axi_edge();
    launched = cycle;
    response_cycle = -1;
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = address;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hf;
    s_axil_bready = 1'b1;
    waited = 0;
    while ((s_axil_awvalid || s_axil_wvalid) && waited < AXI_TIMEOUT) begin
      axi_edge();
      if (axi_awready === 1'b1) begin
        s_axil_awvalid = 1'b0;
      end
      if (axi_wready === 1'b1) begin
        s_axil_wvalid = 1'b0;
      end
      waited++;
    end
    while (axi_bvalid !== 1'b1 && waited < AXI_TIMEOUT) begin
      axi_edge();
      waited++;
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    answered = response_cycle;
    if (waited >= AXI_TIMEOUT) begin
      axi_timeouts++;
      fail($sformatf("AXI write of 0x%03x timed out", address));
    end
    else if (axi_bresp !== 2'b00) begin
      fail($sformatf("AXI write of 0x%03x answered %b", address, axi_bresp));
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int waited;

    axi_edge();
    s_axil_arvalid = 1'b1;
    s_axil_araddr = address;
    s_axil_rready = 1'b1;
    waited = 0;
    while (s_axil_arvalid && waited < AXI_TIMEOUT) begin
      axi_edge();
      if (axi_arready === 1'b1) begin
        s_axil_arvalid = 1'b0;
      end
      waited++;
    end
    while (axi_rvalid !== 1'b1 && waited < AXI_TIMEOUT) begin
      axi_edge();
      waited++;
    end
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    data = axi_rdata;
    if (waited >= AXI_TIMEOUT) begin
      axi_timeouts++;
      fail($sformatf("AXI read of 0x%03x timed out", address));
      data = 'x;
    end
    else if (axi_rresp !== 2'b00) begin
      fail($sformatf("AXI read of 0x%03x answered %b", address, axi_rresp));
    end
  endtask

  task automatic table_write(input logic [11:0] address, input logic [31:0] data);
    int launched;
    int answered;

    axi_write(address, data, launched, answered);
  endtask

  // a CTRL change is timed from the response, which must come RESPONSE_CYCLES
  // after the bench drives the write
  task automatic ctrl_write(input logic [31:0] value);
    int launched;
    int answered;

    axi_write(ADDR_CTRL, value, launched, answered);
    if (answered != launched + RESPONSE_CYCLES) begin
      fail($sformatf("CTRL write driven in cycle %0d answered in cycle %0d, expected %0d", launched, answered,
                     launched + RESPONSE_CYCLES));
    end
    if (answered >= 0 && changes < MAX_CHANGES) begin
      change_cycle[changes] = answered;
      change_value[changes] = value;
      changes++;
    end
  endtask

  task automatic program_tables();
    for (int i = 0; i < 256; i++) begin
      if (!$isunknown(st_image[i])) begin
        table_write(ADDR_ST_ENTRY + 12'(4 * i), st_image[i]);
      end
    end
    for (int i = 0; i < 256; i++) begin
      if (!$isunknown(pasid_image[i])) begin
        table_write(ADDR_PASID + 12'(8 * i) + 12'd4, {30'd0, pasid_image[i][33:32]});
        table_write(ADDR_PASID + 12'(8 * i), pasid_image[i][31:0]);
      end
    end
  endtask

  // ingress
  bit stream_done;
  int ready_low;
  int patience;

  task automatic send_write(input int index);
    bit taken;
    int waited;

    tl_valid = 1'b1;
    tl_hdr = '0;
    tl_hdr[63:0] = write_address[index];
    tl_hdr[73:64] = 10'(write_length[index]);
    tl_hdr[77:74] = write_first_be[index];
    tl_hdr[81:78] = write_last_be[index];
    tl_hdr[89:82] = write_st[index];
    tl_hdr[91:90] = write_ph[index];
    tl_hdr[92] = write_th[index];
    tl_hdr[112:93] = write_pasid[index];
    tl_hdr[113] = write_pasid_valid[index];
    tl_hdr[120:114] = 7'h60;
    tl_data = data_of(index);
    taken = 0;
    waited = 0;
    while (!taken && waited < patience) begin
      @(negedge core_clk);
      taken = tl_ready === 1'b1;
      if (!taken) begin
        ready_low++;
        next_cycle();
      end
      waited++;
    end
    if (taken) begin
      accepted[index] = cycle;
      sent[index] = 1;
    end
    else begin
      fail($sformatf("write %0d not taken in %0d cycles", index, patience));
    end
    next_cycle();
    tl_valid = 1'b0;
  endtask

  task automatic stream();
    for (int i = 0; i < RANDOM_WRITES; i++) begin
      repeat (write_gap[i]) begin
        next_cycle();
      end
      send_write(i);
    end
    stream_done = 1;
  endtask

  // CTRL changes every three to six axi_clk cycles while the writes stream
  task automatic ctrl_changes();
    logic [31:0] value;
    logic [31:0] previous;

    previous = ctrl_at(cycle);
    while (!stream_done) begin
      value = '0;
      value[0] = draw(6) != 0;
      value[1] = draw(6) == 0 ? previous[1] : !previous[1];
      value[6:4] = previous[6:4] + 3'(1 + draw(7));
      ctrl_write(value);
      previous = value;
      repeat (2 * draw(4)) begin
        next_cycle();
      end
    end
  endtask

  // a lone write sampled the given number of cycles from the change of one bit.
  // the change is driven four cycles after an axi_clk edge and acts four cycles
  // later still
  task automatic directed_trial(input int index);
    logic [31:0] old_value;
    logic [31:0] new_value;
    int stage;

    old_value = 32'h0000_0021;
    case (trial_bit[index])
      0: old_value = trial_repeat[index] ? 32'h0000_0070 : 32'h0000_0020;
      1: old_value = trial_repeat[index] ? 32'h0000_0071 : 32'h0000_0011;
      default: old_value = trial_repeat[index] ? 32'h0000_0001 : 32'h0000_0041;
    endcase
    new_value = old_value;
    case (trial_bit[index])
      0: new_value[0] = 1'b1;
      1: new_value[6:4] = trial_repeat[index] ? 3'd3 : 3'd5;
      default: new_value[1] = 1'b1;
    endcase
    if (trial_direction[index]) begin
      {old_value, new_value} = {new_value, old_value};
    end
    stage = trial_bit[index] == 0 ? ENABLE_STAGE : RULE_STAGE;
    timed_change(index, old_value, new_value, stage, trial_offset[index]);
  endtask

  // the write is sent so that its sample of the given stage falls offset
  // cycles from the cycle in which the new value acts
  task automatic timed_change(input int index, input logic [31:0] old_value, input logic [31:0] new_value,
                              input int stage, input int offset);
    int start;
    int send_at;

    ctrl_write(old_value);
    repeat (12) next_cycle();
    axi_edge();
    start = cycle;
    send_at = start + 2 + RESPONSE_CYCLES + 2 + offset - stage;
    fork
      begin
        while (cycle < send_at) begin
          next_cycle();
        end
        send_write(index);
      end
      begin
        next_cycle();
        next_cycle();
        ctrl_write(new_value);
      end
    join
    if (accepted[index] != send_at || change_cycle[changes - 1] != start + 2 + RESPONSE_CYCLES + 2) begin
      fail($sformatf("trial of write %0d: accepted in cycle %0d and CTRL changed in cycle %0d, planned %0d and %0d",
                     index, accepted[index], change_cycle[changes - 1], send_at, start + 2 + RESPONSE_CYCLES + 2));
    end
    repeat (12) next_cycle();
  endtask

  task automatic directed();
    for (int i = RANDOM_WRITES; i < WRITES; i++) begin
      directed_trial(i);
    end
  endtask

  // egress, with each credit returned RETURN_DELAY cycles after its line
  int          east_count;
  int          east_cycle [MAX_LINES];
  logic [2:0]  east_dest [MAX_LINES];
  logic [5:0]  east_tag [MAX_LINES];
  logic [57:0] east_line [MAX_LINES];
  logic [63:0] east_be [MAX_LINES];
  logic [511:0] east_data [MAX_LINES];
  logic [1:0]  east_ph [MAX_LINES];
  int returned;
  bit monitoring;

  always @(negedge core_clk) begin
    if (monitoring && $isunknown(eg_valid)) begin
      fail($sformatf("eg_valid unknown in cycle %0d", cycle));
    end
    if (eg_valid === 1'b1 && east_count < MAX_LINES) begin
      east_cycle[east_count] = cycle;
      east_dest[east_count] = eg_dest;
      east_tag[east_count] = eg_tag;
      east_line[east_count] = eg_line;
      east_be[east_count] = eg_be;
      east_data[east_count] = eg_data;
      east_ph[east_count] = eg_ph;
      east_count++;
    end
  end

  // the slices drop every line they hold while eg_reset is high, and the
  // returns stop while credit_hold is set
  bit credit_hold;

  always @(posedge core_clk) begin
    #1;
    cr_valid = 1'b0;
    if (eg_reset === 1'b1) begin
      returned = east_count;
    end
    else if (!credit_hold && returned < east_count && east_cycle[returned] + RETURN_DELAY <= cycle) begin
      cr_valid = 1'b1;
      cr_dest = east_dest[returned];
      cr_tag = east_tag[returned];
      returned++;
    end
  end

  // queue memory through the queue read port
  logic [511:0] queue_line [WRITES];

  // Icarus copies a task output into an array element at the wrong index, so
  // outputs go through a variable
  task automatic queue_read(input int index);
    logic [511:0] data;

    queue_fetch(9'(line_of(index)), data);
    queue_line[index] = data;
  endtask

  task automatic queue_fetch(input logic [8:0] line, output logic [511:0] data);
    bit taken;
    bit answered;
    int waited;

    qr_req_valid = 1'b1;
    qr_req_line = line;
    taken = 0;
    waited = 0;
    while (!taken && waited < READ_TIMEOUT) begin
      @(negedge core_clk);
      taken = qr_req_ready === 1'b1;
      next_cycle();
      waited++;
    end
    qr_req_valid = 1'b0;
    answered = 0;
    while (taken && !answered && waited < READ_TIMEOUT) begin
      @(negedge core_clk);
      if (qr_rsp_valid === 1'b1) begin
        answered = 1;
        data = qr_rsp_data;
      end
      next_cycle();
      waited++;
    end
    if (!answered) begin
      fail($sformatf("queue read of line %0d timed out", line));
      data = 'x;
    end
  endtask

  // counters read after the stream
  task automatic check_counter(input int index, input string name, input int count);
    logic [31:0] value;

    axi_read(ADDR_COUNTER + 12'(4 * index), value);
    if (value !== 32'(count)) begin
      fail($sformatf("counter %s is %0d, expected %0d", name, value, count));
    end
    else begin
      $display("counter %-16s %0d", name, value);
    end
  endtask

  // later cases: writes held in C2 by a credit stall, partial lines, and
  // resets in traffic

  // first cycle with eg_reset low after a reset, and tl_ready in it
  int reset_fall;
  bit ready_at_fall;
  logic eg_reset_before;

  always @(negedge core_clk) begin
    if (eg_reset === 1'b0 && eg_reset_before === 1'b1) begin
      reset_fall = cycle;
      ready_at_fall = tl_ready === 1'b1;
    end
    eg_reset_before = eg_reset;
  end

  int next_queue_line;
  logic [511:0] base_image [512];
  logic [511:0] queue_now [512];
  int case_checked;
  int case_mismatches;
  int case_late;
  int case_early;

  function automatic int line_count(input int index);
    return 32'(write_address[index][5:0]) + 4 * write_length[index] > 64 ? 2 : 1;
  endfunction

  function automatic void allocate_write(input int index, input logic [5:0] offset, input int length,
                                         input logic [3:0] first_be, input logic [3:0] last_be);
    write_address[index] = {CASE_LINE_BASE | 58'(next_queue_line), offset};
    write_length[index] = length;
    write_first_be[index] = first_be;
    write_last_be[index] = last_be;
    next_queue_line += line_count(index);
  endfunction

  // kind 0 through a valid steering entry, 1 through an invalid one, 3 without th
  function automatic void set_kind(input int index, input int kind, input logic [7:0] st, input logic [1:0] ph);
    write_kind[index] = kind;
    write_st[index] = st;
    write_ph[index] = ph;
    write_th[index] = kind != 3;
    write_pasid_valid[index] = 1'b0;
    write_pasid[index] = {12'h000, 8'h05};
  endfunction

  // bytes and enables of one line of a write
  task automatic line_image(input int index, input int part, output logic [57:0] line,
                            output logic [63:0] enables, output logic [511:0] bytes);
    logic [511:0] data;
    int position;
    int dw;
    bit enabled;

    data = data_of(index);
    line = write_address[index][63:6] + 58'(part);
    enables = '0;
    bytes = '0;
    for (int b = 0; b < 4 * write_length[index]; b++) begin
      position = 32'(write_address[index][5:0]) + b;
      dw = b / 4;
      if (dw == 0) begin
        enabled = write_first_be[index][b % 4];
      end
      else if (dw == write_length[index] - 1) begin
        enabled = write_last_be[index][b % 4];
      end
      else begin
        enabled = 1'b1;
      end
      if (position / 64 == part && enabled) begin
        enables[position % 64] = 1'b1;
        bytes[8 * (position % 64) +: 8] = data[8 * b +: 8];
      end
    end
  endtask

  function automatic logic [511:0] merged_line(input logic [511:0] base, input logic [511:0] bytes,
                                               input logic [63:0] enables);
    logic [511:0] line;

    for (int k = 0; k < 64; k++) begin
      line[8 * k +: 8] = enables[k] ? bytes[8 * k +: 8] : base[8 * k +: 8];
    end
    return line;
  endfunction

  // where a write went: its lines east from first_east on, and the queue
  // memory as last fetched. a line not taken locally must leave its queue
  // memory line as it was
  task automatic outcome(input int index, input int first_east, output int seen, output string detail);
    logic [57:0] line;
    logic [63:0] enables;
    logic [511:0] bytes;
    int hits;
    int local_parts;
    int east_parts;
    int dest;
    int first_dest;
    bit same_dest;
    bit merged;
    int queue;

    detail = "";
    local_parts = 0;
    east_parts = 0;
    same_dest = 1;
    first_dest = UNKNOWN;
    for (int part = 0; part < line_count(index); part++) begin
      line_image(index, part, line, enables, bytes);
      hits = 0;
      dest = UNKNOWN;
      for (int n = first_east; n < east_count; n++) begin
        if (east_line[n] === line) begin
          hits++;
          dest = $isunknown(east_dest[n]) ? UNKNOWN : 32'(east_dest[n]);
          if (east_be[n] !== enables || east_data[n] !== bytes) begin
            detail = $sformatf("line 0x%015x left east with wrong byte enables or data", line);
          end
          if (east_ph[n] !== (write_th[index] ? write_ph[index] : 2'd0)) begin
            detail = $sformatf("line 0x%015x left east with eg_ph %b", line, east_ph[n]);
          end
        end
      end
      queue = 32'(line[8:0]);
      merged = queue_now[queue] === merged_line(base_image[queue], bytes, enables);
      if (!merged && !$isunknown(base_image[queue]) && queue_now[queue] !== base_image[queue]) begin
        detail = $sformatf("queue memory line %0d holds neither its old bytes nor the merge", queue);
      end
      if (merged) begin
        local_parts++;
      end
      if (hits == 1) begin
        east_parts++;
        if (part == 0) begin
          first_dest = dest;
        end
        else if (dest != first_dest) begin
          same_dest = 0;
        end
      end
      else if (hits > 1) begin
        east_parts += 2;
      end
    end
    seen = SEVERAL;
    if (local_parts == 0 && east_parts == 0) begin
      seen = DROPPED;
    end
    else if (local_parts == line_count(index) && east_parts == 0) begin
      seen = 7;
    end
    else if (local_parts == 0 && east_parts == line_count(index) && same_dest) begin
      seen = first_dest;
    end
  endtask

  task automatic fetch_lines(input int first, input int count);
    logic [8:0] line;
    logic [511:0] data;

    for (int i = first; i < first + count; i++) begin
      for (int part = 0; part < line_count(i); part++) begin
        line = write_address[i][14:6] + 9'(part);
        queue_fetch(line, data);
        queue_now[line] = data;
      end
    end
  endtask

  function automatic string samples_note(input int index);
    logic [31:0] enable_word;
    logic [31:0] rule_word;

    enable_word = ctrl_at(accepted[index] + ENABLE_STAGE);
    rule_word = ctrl_at(accepted[index] + RULE_STAGE);
    return $sformatf("STEER_EN %0d in cycle %0d, DEFAULT_DEST %0d and ST_INVALID_LOCAL %0d in cycle %0d",
                     enable_word[0], accepted[index] + ENABLE_STAGE, rule_word[6:4], rule_word[1],
                     accepted[index] + RULE_STAGE);
  endfunction

  // goal, or either of two other outcomes that the interface leaves open
  task automatic judge(input string name, input int index, input int first_east, input int goal, input int other,
                       input int another, input int late_goal, input int early_goal, input string note);
    int seen;
    string detail;

    outcome(index, first_east, seen, detail);
    case_checked++;
    if (detail != "") begin
      fail($sformatf("%s write %0d: %s", name, index, detail));
    end
    if (seen != goal && seen != other && seen != another) begin
      case_mismatches++;
      if (seen == late_goal) case_late++;
      if (seen == early_goal) case_early++;
      $display("mismatch: %s write %0d (%s, accepted in cycle %0d) expected %s, seen %s; %s", name, index,
               kind_names[write_kind[index]], accepted[index], place(goal), place(seen), note);
    end
  endtask

  task automatic read_counter(input int index, output int value);
    logic [31:0] word;

    axi_read(ADDR_COUNTER + 12'(4 * index), word);
    value = 32'(word);
  endtask

  task automatic drain();
    int waited;

    repeat (30) next_cycle();
    waited = 0;
    while (returned < east_count && waited < 400) begin
      next_cycle();
      waited++;
    end
    if (returned < east_count) begin
      fail($sformatf("%0d credits still held in cycle %0d", east_count - returned, cycle));
    end
    repeat (4) next_cycle();
  endtask

  task automatic wait_axi_ready();
    int waited;

    waited = 0;
    axi_edge();
    while (axi_awready !== 1'b1 && waited < AXI_TIMEOUT) begin
      axi_edge();
      waited++;
    end
  endtask

  task automatic record_change(input int at, input logic [31:0] value);
    if (changes < MAX_CHANGES) begin
      change_cycle[changes] = at;
      change_value[changes] = value;
      changes++;
    end
  endtask

  // Slice 3 gets 16 lines and no credit back, so the 17th waits in C5 and the
  // writes behind it back up to the ingress. CTRL then changes between two
  // reads of ST_INVALID, which counts each write behind when it is steered, so
  // the reads tell which writes were steered before the change and are held.
  task automatic stall_trial(input int trial);
    logic [31:0] old_value;
    logic [31:0] new_value;
    int first;
    int first_east;
    int invalid_start;
    int invalid_before;
    int invalid_after;
    int steered;
    int index;
    int goal;
    int change;

    case (trial)
      0: begin
        old_value = 32'h0000_0041;
        new_value = 32'h0000_0063;
      end
      1: begin
        old_value = 32'h0000_0021;
        new_value = 32'h0000_0052;
      end
      default: begin
        old_value = 32'h0000_0051;
        new_value = 32'h0000_0011;
      end
    endcase
    first = STALL_FIRST + trial * STALL_WRITES;
    for (int j = 0; j < STALL_WRITES; j++) begin
      allocate_write(first + j, 6'h00, 16, 4'hf, 4'hf);
      if (j < STALL_BLOCKERS) begin
        set_kind(first + j, 0, 8'h12, 2'd1);
      end
      else begin
        set_kind(first + j, 1, j % 2 ? 8'h22 : 8'h21, 2'(j));
      end
    end
    ctrl_write(old_value);
    drain();
    first_east = east_count;
    read_counter(4, invalid_start);
    credit_hold = 1;
    patience = 400;
    fork
      begin
        for (int j = 0; j < STALL_WRITES; j++) begin
          send_write(first + j);
        end
      end
      begin
        repeat (40) next_cycle();
        if (tl_ready !== 1'b0) begin
          fail($sformatf("setup: stall trial %0d: tl_ready high in cycle %0d of the stall", trial, cycle));
        end
        read_counter(4, invalid_before);
        ctrl_write(new_value);
        change = change_cycle[changes - 1];
        read_counter(4, invalid_after);
        credit_hold = 0;
      end
    join
    patience = 32;
    drain();

    steered = invalid_before - invalid_start;
    if (invalid_after != invalid_before || steered < 1 || steered >= STALL_BEHIND || sent[first + steered]
        && accepted[first + steered] >= change) begin
      fail($sformatf("setup: stall trial %0d: ST_INVALID %0d, %0d and %0d around the CTRL write", trial,
                     invalid_start, invalid_before, invalid_after));
    end
    fetch_lines(first, STALL_WRITES);
    for (int j = 0; j < STALL_BLOCKERS; j++) begin
      judge("stalled", first + j, first_east, 3, NONE, NONE, NONE, NONE, "line to the slice without credits");
    end
    for (int j = 0; j < STALL_BEHIND; j++) begin
      index = first + STALL_BLOCKERS + j;
      if (j < steered) begin
        goal = steer(index, old_value[6:4], old_value[1]);
        judge("stalled", index, first_east, goal, NONE, NONE, NONE, NONE,
              $sformatf("steered before the CTRL write in cycle %0d, held until the stall ended", change));
      end
      else begin
        goal = new_value[0] ? steer(index, new_value[6:4], new_value[1]) : DROPPED;
        judge("stalled", index, first_east, goal, NONE, NONE, NONE, NONE,
              $sformatf("steered after the CTRL write in cycle %0d", change));
      end
    end
    $display("stall case: CTRL 0x%02x to 0x%02x in cycle %0d, %0d writes steered and held before it, %0d after",
             old_value[7:0], new_value[7:0], change, steered, STALL_BEHIND - steered);
  endtask

  // lone partial writes, one line or two, with a CTRL bit changed -3 to +3
  // cycles from their sample, onto queue memory lines of known contents
  task automatic partial_case();
    int index;
    int bases;
    int first_east;
    int goal;
    int local_lines;
    int east_lines;
    int dropped;
    int partial_before;
    int east_before;
    int disabled_before;
    int value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    int stage;

    bases = 0;
    for (int t = 0; t < PARTIAL_TRIALS; t++) begin
      index = PARTIAL_FIRST + t;
      trial_repeat[index] = t % 2;
      trial_direction[index] = t / 2 % 2;
      trial_offset[index] = t / 4 % OFFSETS - 3;
      trial_bit[index] = t / (4 * OFFSETS);
      if (trial_repeat[index] == 0) begin
        allocate_write(index, 6'h14, 6, 4'he, 4'h7);
      end
      else begin
        allocate_write(index, 6'h38, 5, 4'hc, 4'h3);
      end
      case (trial_bit[index])
        0: set_kind(index, 0, 8'h11, 2'd1);
        1: set_kind(index, 3, 8'h11, 2'd0);
        default: set_kind(index, 1, 8'h21, 2'd2);
      endcase
      for (int part = 0; part < line_count(index); part++) begin
        set_kind(BASE_FIRST + bases, 0, 8'h11, 2'd1);
        write_address[BASE_FIRST + bases] = {write_address[index][63:6] + 58'(part), 6'b0};
        write_length[BASE_FIRST + bases] = 16;
        write_first_be[BASE_FIRST + bases] = 4'hf;
        write_last_be[BASE_FIRST + bases] = 4'hf;
        base_image[write_address[index][14:6] + 9'(part)] = data_of(BASE_FIRST + bases);
        bases++;
      end
    end

    // known contents first, through a steering entry to local memory
    ctrl_write(32'h0000_0031);
    for (int b = 0; b < bases; b++) begin
      send_write(BASE_FIRST + b);
    end
    drain();
    read_counter(7, partial_before);
    read_counter(5, east_before);
    read_counter(2, disabled_before);
    first_east = east_count;

    for (int t = 0; t < PARTIAL_TRIALS; t++) begin
      index = PARTIAL_FIRST + t;
      case (trial_bit[index])
        0: begin
          old_value = 32'h0000_0030;
          new_value = 32'h0000_0031;
        end
        1: begin
          old_value = 32'h0000_0071;
          new_value = 32'h0000_0051;
        end
        default: begin
          old_value = 32'h0000_0021;
          new_value = 32'h0000_0023;
        end
      endcase
      if (trial_direction[index]) begin
        {old_value, new_value} = {new_value, old_value};
      end
      stage = trial_bit[index] == 0 ? ENABLE_STAGE : RULE_STAGE;
      timed_change(index, old_value, new_value, stage, trial_offset[index]);
    end
    drain();

    local_lines = 0;
    east_lines = 0;
    dropped = 0;
    fetch_lines(PARTIAL_FIRST, PARTIAL_TRIALS);
    for (int t = 0; t < PARTIAL_TRIALS; t++) begin
      index = PARTIAL_FIRST + t;
      goal = expected(index, 0, 0, 0);
      if (goal == DROPPED) dropped++;
      else if (goal == 7) local_lines += line_count(index);
      else east_lines += line_count(index);
      judge("partial", index, first_east, goal, NONE, NONE, expected(index, 1, 1, 1), expected(index, -1, -1, -1),
            samples_note(index));
    end
    read_counter(7, value);
    if (value - partial_before != local_lines) begin
      fail($sformatf("partial case: LINES_LOCAL_PARTIAL rose by %0d, expected %0d", value - partial_before,
                     local_lines));
    end
    read_counter(5, value);
    if (value - east_before != east_lines) begin
      fail($sformatf("partial case: LINES_EAST rose by %0d, expected %0d", value - east_before, east_lines));
    end
    read_counter(2, value);
    if (value - disabled_before != dropped) begin
      fail($sformatf("partial case: WRITES_DISABLED rose by %0d, expected %0d", value - disabled_before, dropped));
    end
    $display("partial case: %0d lone writes over %0d lines, %0d lines merged, %0d east, %0d writes dropped",
             PARTIAL_TRIALS, bases, local_lines, east_lines, dropped);
  endtask

  // A stream of full lines with a reset in its middle: the core reset alone
  // with CTRL written during it, the AXI reset alone, and a joint reset. After
  // the AXI and joint resets CTRL reads 0 and is set again while the stream
  // goes on. Lines still in the pipeline at a core reset are lost, and the
  // reset takes hold two to three cycles after the pin, so the lines that
  // leave in that window may be lost or not.
  task automatic reset_run(input int run);
    string name;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] word;
    int first;
    int first_east;
    int fall_before;
    int pin;
    int set_at;
    int goal;
    int other;
    int another;
    int index;
    int first_after;
    int beats;
    int disabled;
    int value;
    int waited;

    case (run)
      0: begin
        name = "core reset";
        old_value = 32'h0000_0023;
        new_value = 32'h0000_0061;
      end
      1: begin
        name = "AXI reset";
        old_value = 32'h0000_0041;
        new_value = 32'h0000_0013;
      end
      default: begin
        name = "joint reset";
        old_value = 32'h0000_0053;
        new_value = 32'h0000_0031;
      end
    endcase
    first = RESET_FIRST + run * RESET_STREAM;
    for (int j = 0; j < RESET_STREAM; j++) begin
      allocate_write(first + j, 6'h00, 16, 4'hf, 4'hf);
      case (j % 3)
        0: set_kind(first + j, 1, j % 2 ? 8'h22 : 8'h21, 2'(j));
        1: set_kind(first + j, 3, 8'h13, 2'(j));
        default: set_kind(first + j, 0, 8'h13, 2'(j));
      endcase
    end

    ctrl_write(old_value);
    drain();
    first_east = east_count;
    fall_before = reset_fall;
    patience = 64;
    pin = -1;
    set_at = -1;
    fork
      begin
        for (int j = 0; j < RESET_STREAM; j++) begin
          send_write(first + j);
        end
      end
      begin
        while (!sent[first + 7]) begin
          next_cycle();
        end
        pin = cycle;
        if (run != 1) core_rst_n = 1'b0;
        if (run != 0) axi_rst_n = 1'b0;
        if (run == 0) begin
          fork
            begin
              repeat (6) next_cycle();
              core_rst_n = 1'b1;
            end
            begin
              repeat (2) next_cycle();
              ctrl_write(new_value);
              set_at = change_cycle[changes - 1];
            end
          join
        end
        else begin
          repeat (6) next_cycle();
          core_rst_n = 1'b1;
          axi_rst_n = 1'b1;
          record_change(run == 1 ? pin + 10 : pin, 32'd0);
        end
        waited = 0;
        while (run != 1 && reset_fall == fall_before && waited < 100) begin
          next_cycle();
          waited++;
        end
        if (run != 0) begin
          wait_axi_ready();
          axi_read(ADDR_CTRL, word);
          if (word !== 32'd0) begin
            fail($sformatf("reset case: CTRL reads 0x%08x after the %s", word, name));
          end
          ctrl_write(new_value);
          set_at = change_cycle[changes - 1];
        end
      end
    join
    patience = 32;
    drain();

    if (run == 0 && (reset_fall == fall_before || set_at >= reset_fall || set_at <= pin + 4)
        || run == 2 && (reset_fall == fall_before || set_at <= reset_fall)) begin
      fail($sformatf("setup: %s from cycle %0d, eg_reset fell in cycle %0d, CTRL changed in cycle %0d", name, pin,
                     reset_fall, set_at));
    end
    if (run == 1 && set_at <= pin + 10) begin
      fail($sformatf("setup: %s from cycle %0d, CTRL set again in cycle %0d", name, pin, set_at));
    end

    // the first write after the reset is taken in the first cycle after
    // eg_reset falls
    first_after = -1;
    beats = 0;
    disabled = 0;
    for (int j = 0; j < RESET_STREAM; j++) begin
      if (run != 1 && sent[first + j] && accepted[first + j] >= reset_fall) begin
        if (first_after < 0) first_after = first + j;
        beats++;
        if (expected(first + j, 0, 0, 0) == DROPPED) disabled++;
      end
    end
    if (run != 1 && (first_after < 0 || accepted[first_after] != reset_fall || !ready_at_fall)) begin
      fail($sformatf("reset case: after the %s eg_reset fell in cycle %0d with tl_ready %0d, next write taken in cycle %0d",
                     name, reset_fall, ready_at_fall, first_after < 0 ? -1 : accepted[first_after]));
    end

    fetch_lines(first, RESET_STREAM);
    for (int j = 0; j < RESET_STREAM; j++) begin
      index = first + j;
      goal = expected(index, 0, 0, 0);
      other = NONE;
      another = NONE;
      if (run != 1 && accepted[index] < reset_fall) begin
        if (accepted[index] + EAST_STAGE > pin + 4) begin
          goal = DROPPED;
        end
        else if (accepted[index] + EAST_STAGE > pin + 1) begin
          other = DROPPED;
        end
      end
      if (run == 1 && accepted[index] + ENABLE_STAGE >= pin + 2 && accepted[index] + ENABLE_STAGE < pin + 10) begin
        other = DROPPED;
        another = steer(index, 3'd0, 1'b0);
      end
      judge("reset", index, first_east, goal, other, another, expected(index, 1, 1, 1), expected(index, -1, -1, -1),
            $sformatf("%s from cycle %0d, %s", name, pin, samples_note(index)));
    end

    // CTRL kept or set again, and counters cleared by a core reset
    axi_read(ADDR_CTRL, word);
    if (word !== new_value) begin
      fail($sformatf("reset case: CTRL reads 0x%08x after the %s, expected 0x%08x", word, name, new_value));
    end
    if (run != 1) begin
      read_counter(0, value);
      if (value != beats) begin
        fail($sformatf("reset case: BEATS_ACCEPTED %0d after the %s, expected %0d", value, name, beats));
      end
      read_counter(2, value);
      if (value != disabled) begin
        fail($sformatf("reset case: WRITES_DISABLED %0d after the %s, expected %0d", value, name, disabled));
      end
    end
    if (run == 1) begin
      $display("reset case: %s from cycle %0d, CTRL set to 0x%02x in cycle %0d", name, pin, new_value[7:0], set_at);
    end
    else begin
      $display("reset case: %s from cycle %0d, eg_reset fell in cycle %0d, CTRL 0x%02x from cycle %0d, %0d writes after",
               name, pin, reset_fall, new_value[7:0], set_at, beats);
    end
  endtask

  initial begin
    #400us;
    $display("SAMPLING FAIL: time-out in cycle %0d", cycle);
    $fatal(1, "time-out");
  end

  initial begin
    int checked;
    int stream_changes;
    int mismatches;
    int late_like;
    int early_like;
    int east_expected;
    int local_expected;
    int disabled_expected;
    int miss_expected;
    int invalid_expected;
    int owner [MAX_LINES];
    int found [WRITES];
    int seen;
    int goal;
    int sensitive_late [3];
    int sensitive_early [3];
    int at_offset [2][7];
    string bit_names [3];
    logic [31:0] word;
    logic [33:0] pasid_entry;
    logic [31:0] st_entry;
    bit hit;
    bit in_memory;

    failures = 0;
    seed = 32'h2545_f491;
    changes = 0;
    axi_timeouts = 0;
    stream_done = 0;
    ready_low = 0;
    patience = 32;
    credit_hold = 0;
    next_queue_line = 0;
    case_checked = 0;
    case_mismatches = 0;
    case_late = 0;
    case_early = 0;
    reset_fall = -1;
    ready_at_fall = 0;
    east_count = 0;
    returned = 0;
    monitoring = 0;
    response_cycle = -1;
    bvalid_before = 1'b0;
    bit_names = '{"STEER_EN", "DEFAULT_DEST", "ST_INVALID_LOCAL"};
    for (int i = 0; i < ALL_WRITES; i++) begin
      sent[i] = 0;
      accepted[i] = 0;
    end
    for (int i = 0; i < WRITES; i++) begin
      found[i] = 0;
    end
    for (int q = 0; q < 512; q++) begin
      base_image[q] = 'x;
    end

    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    tl_valid = 1'b0;
    tl_hdr = '0;
    tl_data = '0;
    cr_valid = 1'b0;
    cr_dest = '0;
    cr_tag = '0;
    qr_req_valid = 1'b0;
    qr_req_line = '0;
    qr_rsp_ready = 1'b1;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    s_axil_rready = 1'b0;
    cycle = 0;
    repeat (4) next_cycle();

    // joint reset
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (10) next_cycle();
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (60) next_cycle();
    monitoring = 1;

    // tables, counters cleared, steering on
    plan();
    program_tables();
    table_write(ADDR_COUNTER_CLEAR, 32'h0000_ffff);
    ctrl_write(32'h0000_0031);
    repeat (8) next_cycle();

    // writes and CTRL changes together
    fork
      stream();
      ctrl_changes();
    join
    stream_changes = changes - 1;
    directed();
    repeat (40) next_cycle();

    // expected destinations and counts
    checked = 0;
    mismatches = 0;
    late_like = 0;
    early_like = 0;
    east_expected = 0;
    local_expected = 0;
    disabled_expected = 0;
    miss_expected = 0;
    invalid_expected = 0;
    for (int b = 0; b < 3; b++) begin
      sensitive_late[b] = 0;
      sensitive_early[b] = 0;
    end
    for (int s = 0; s < 2; s++) begin
      for (int o = 0; o < 7; o++) begin
        at_offset[s][o] = 0;
      end
    end
    for (int i = 0; i < WRITES; i++) begin
      if (!sent[i]) begin
        continue;
      end
      goal = expected(i, 0, 0, 0);
      if (goal == DROPPED) begin
        disabled_expected++;
      end
      else begin
        st_entry = st_image[write_st[i]];
        pasid_entry = pasid_image[write_pasid[i][7:0]];
        hit = write_pasid_valid[i] && pasid_entry[0] && pasid_entry[12:1] == write_pasid[i][19:8];
        if (write_pasid_valid[i] && !hit) begin
          miss_expected++;
        end
        else if (!(hit && pasid_entry[16]) && write_th[i] && !st_entry[12]) begin
          invalid_expected++;
        end
        if (goal == 7) begin
          local_expected++;
        end
        else begin
          east_expected++;
        end
      end
      if (expected(i, 1, 0, 0) != goal) sensitive_late[0]++;
      if (expected(i, -1, 0, 0) != goal) sensitive_early[0]++;
      if (expected(i, 0, 1, 0) != goal) sensitive_late[1]++;
      if (expected(i, 0, -1, 0) != goal) sensitive_early[1]++;
      if (expected(i, 0, 0, 1) != goal) sensitive_late[2]++;
      if (expected(i, 0, 0, -1) != goal) sensitive_early[2]++;
      for (int k = 1; k < changes; k++) begin
        for (int o = -3; o <= 3; o++) begin
          if (accepted[i] + ENABLE_STAGE == change_cycle[k] + o) at_offset[0][o + 3]++;
          if (accepted[i] + RULE_STAGE == change_cycle[k] + o) at_offset[1][o + 3]++;
        end
      end
    end

    // full lines to distinct lines, credits back within two cycles, and no queue
    // read or table access during the writes, so nothing stalls, which the stall
    // counters confirm. every write then takes its samples exactly in C1 and C2
    check_counter(0, "BEATS_ACCEPTED", WRITES);
    check_counter(2, "WRITES_DISABLED", disabled_expected);
    check_counter(3, "PASID_MISS", miss_expected);
    check_counter(4, "ST_INVALID", invalid_expected);
    check_counter(5, "LINES_EAST", east_expected);
    check_counter(6, "LINES_LOCAL_FULL", local_expected);
    check_counter(8, "HIT_STALLS", 0);
    check_counter(9, "CREDIT_STALLS", 0);
    check_counter(10, "ENTRY_STALLS", 0);
    if (ready_low != 0) begin
      fail($sformatf("tl_ready low in %0d cycles of the stream", ready_low));
    end

    for (int i = 0; i < WRITES; i++) begin
      queue_read(i);
    end

    // east lines back to their writes
    for (int n = 0; n < east_count; n++) begin
      owner[n] = -1;
      if (!$isunknown(east_line[n]) && (east_line[n] & ~58'h1ff) == LINE_BASE && 32'(east_line[n][8:0]) < WRITES) begin
        owner[n] = 32'(east_line[n][8:0]);
        found[owner[n]]++;
      end
      else begin
        fail($sformatf("east line 0x%015x in cycle %0d was never written", east_line[n], east_cycle[n]));
      end
    end

    // every write against its samples
    for (int i = 0; i < WRITES; i++) begin
      if (!sent[i]) begin
        continue;
      end
      checked++;
      goal = expected(i, 0, 0, 0);
      in_memory = queue_line[i] === data_of(i);
      seen = DROPPED;
      if (found[i] > 1 || (found[i] == 1 && in_memory)) begin
        seen = SEVERAL;
      end
      else if (in_memory) begin
        seen = 7;
      end
      else if (found[i] == 1) begin
        for (int n = 0; n < east_count; n++) begin
          if (owner[n] == i) begin
            seen = $isunknown(east_dest[n]) ? UNKNOWN : 32'(east_dest[n]);
            if (east_cycle[n] != accepted[i] + EAST_STAGE) begin
              fail($sformatf("write %0d accepted in cycle %0d left east in cycle %0d, expected %0d", i, accepted[i],
                             east_cycle[n], accepted[i] + EAST_STAGE));
            end
            if (east_data[n] !== data_of(i) || east_be[n] !== '1) begin
              fail($sformatf("write %0d left east with wrong data or byte enables", i));
            end
            if (east_ph[n] !== (write_th[i] ? write_ph[i] : 2'd0)) begin
              fail($sformatf("write %0d left east with eg_ph %b", i, east_ph[n]));
            end
          end
        end
      end
      if (seen != goal) begin
        mismatches++;
        if (seen == expected(i, 1, 1, 1)) late_like++;
        if (seen == expected(i, -1, -1, -1)) early_like++;
        if (mismatches <= 40) begin
          word = ctrl_at(accepted[i] + ENABLE_STAGE);
          $display("mismatch: write %0d (%s, accepted in cycle %0d) expected %s, seen %s; STEER_EN %0d in cycle %0d, %s",
                   i, kind_names[write_kind[i]], accepted[i], place(goal), place(seen), word[0],
                   accepted[i] + ENABLE_STAGE, $sformatf("DEFAULT_DEST %0d and ST_INVALID_LOCAL %0d in cycle %0d",
                   ctrl_at(accepted[i] + RULE_STAGE) >> 4 & 7, ctrl_at(accepted[i] + RULE_STAGE) >> 1 & 1,
                   accepted[i] + RULE_STAGE));
        end
      end
    end

    // stimulus strength
    $display("CTRL writes: %0d while %0d writes stream, %0d around %0d lone writes", stream_changes, RANDOM_WRITES,
             changes - 1 - stream_changes, DIRECTED_WRITES);
    $display("writes sampled -3 to +3 cycles from the cycle a CTRL write takes effect:");
    $display("  STEER_EN at C1         %0d %0d %0d %0d %0d %0d %0d", at_offset[0][0], at_offset[0][1], at_offset[0][2],
             at_offset[0][3], at_offset[0][4], at_offset[0][5], at_offset[0][6]);
    $display("  rules at C2            %0d %0d %0d %0d %0d %0d %0d", at_offset[1][0], at_offset[1][1], at_offset[1][2],
             at_offset[1][3], at_offset[1][4], at_offset[1][5], at_offset[1][6]);
    $display("writes whose destination changes when one bit is sampled a cycle late / early:");
    for (int b = 0; b < 3; b++) begin
      $display("  %-18s %0d / %0d", bit_names[b], sensitive_late[b], sensitive_early[b]);
      if (sensitive_late[b] < MIN_SENSITIVE || sensitive_early[b] < MIN_SENSITIVE) begin
        fail($sformatf("fewer than %0d writes tell a sample of %s one cycle off", MIN_SENSITIVE, bit_names[b]));
      end
    end
    $display("expected: %0d east, %0d local, %0d dropped", east_expected, local_expected, disabled_expected);
    if (checked != WRITES) begin
      fail($sformatf("%0d of %0d planned writes checked", checked, WRITES));
    end
    if (changes < 2) begin
      fail("no CTRL change during the stream");
    end

    // writes held in C2, partial lines and resets
    for (int t = 0; t < STALL_TRIALS; t++) begin
      stall_trial(t);
    end
    partial_case();
    for (int r = 0; r < RESET_RUNS; r++) begin
      reset_run(r);
    end
    checked += case_checked;
    mismatches += case_mismatches;
    late_like += case_late;
    early_like += case_early;

    if (mismatches == 0 && failures == 0) begin
      $display("SAMPLING PASS: %0d writes checked", checked);
      $finish;
    end
    $display("SAMPLING FAIL: %0d mismatches, %0d as sampled one core cycle late, %0d as sampled one core cycle early, %0d other errors",
             mismatches, late_like, early_like, failures);
    $fatal(1, "sampling check failed");
  end

endmodule
