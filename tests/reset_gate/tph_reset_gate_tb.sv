`timescale 1ns/1ps

module tph_reset_gate_tb;

  localparam int AXI_TIMEOUT = 64;
  localparam int RESET_CYCLES = 8;
  localparam int CLEAR_BEATS = 6;
  localparam int STEER_WAIT = 20;
  localparam int DRAIN_CYCLES = 40;
  localparam logic [57:0] LINE_BASE = 58'h1c7_04a2_5b30_8e00;
  localparam logic [7:0] STEER_TAG = 8'h31;
  localparam logic [2:0] STEER_SLICE = 3'd5;
  localparam logic [7:0] TABLE_TAG = 8'h32;
  localparam logic [2:0] TABLE_SLICE = 3'd4;
  localparam logic [2:0] STALE_SLICE = 3'd6;
  localparam int ENABLE_HOLD = 4;
  localparam int TABLE_HOLD = 4;
  localparam logic [31:0] TABLE_ENTRY = {19'd0, 1'b1, TABLE_SLICE, TABLE_SLICE, TABLE_SLICE, TABLE_SLICE};
  localparam logic [31:0] STALE_ENTRY = {19'h2_5a5a, 1'b1, STALE_SLICE, STALE_SLICE, STALE_SLICE, STALE_SLICE};

  // STEER_EN, ST_INVALID_LOCAL and DEFAULT_DEST 2, every field off its reset value
  localparam logic [31:0] CTRL_VALUE = 32'h0000_0023;

  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_COUNTER_CLEAR = 12'h010;
  localparam logic [11:0] ADDR_COUNTER = 12'h100;
  localparam logic [11:0] ADDR_ST_ENTRY = 12'h400;
  localparam logic [11:0] ADDR_PASID_LO = 12'h800;
  localparam logic [11:0] ADDR_PASID_HI = 12'h804;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // core reset alone through table accesses
  localparam int SWEEP_FIRST = -2;
  localparam int SWEEP_LAST = 10;
  localparam int SWEEP_POINTS = SWEEP_LAST - SWEEP_FIRST + 1;
  localparam int CORE_RESET_CYCLES = 6;
  localparam int SYNC_EARLIEST = 2;
  localparam int SYNC_LATEST = 3;
  localparam int CORE_RESET_STRETCH = 16;
  localparam int EG_RESET_WAIT = 64;
  localparam int WRITE_BASE = 8'h40;
  localparam int READ_BASE = 8'h60;
  localparam int FUNC_BASE = 8'h80;
  localparam int REFERENCE_INDEX = 8'hff;
  localparam logic [1:0] OLD_HIGH = 2'd1;
  localparam logic [1:0] NEW_HIGH = 2'd2;
  localparam logic [1:0] REFERENCE_HIGH = 2'd3;

  localparam int BEATS_ACCEPTED = 0;
  localparam int WRITES_DISABLED = 2;
  localparam int LINES_EAST = 5;
  localparam int TABLE_ACCESSES = 15;

  logic core_clk;
  logic core_rst_n;
  logic axi_rst_n;
  logic test_mode;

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
  logic         qr_req_valid;
  wire          qr_req_ready;
  wire          qr_rsp_valid;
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

  // capture mode, where the reset pins act directly, up to the table sweep
  // in func
  tph dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .scan_en(1'b0),
    .test_mode(test_mode),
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
    .cr_valid(1'b0),
    .cr_dest(3'd0),
    .cr_tag(6'd0),
    .qr_req_valid(qr_req_valid),
    .qr_req_ready(qr_req_ready),
    .qr_req_line(9'd0),
    .qr_rsp_valid(qr_rsp_valid),
    .qr_rsp_ready(1'b1),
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

  // register probes, for the setup only. the elaborated RTL is flat, so they
  // go by the escaped names that flattening gives. a netlist has none of
  // these names, and there the bench is built with PORTS_ONLY
`ifndef PORTS_ONLY
  wire clear_strobe = dut.\u_axil.clear [BEATS_ACCEPTED];
  wire steer_enable = dut.\u_axil.enable ;
  wire hold_flag = dut.\u_clkgen.hold ;
`endif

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
  int mismatches;

  function automatic void fail(input string message);
    failures++;
    if (failures <= 40) begin
      $display("error: %s", message);
    end
  endfunction

  function automatic void mismatch(input string message);
    mismatches++;
    $display("mismatch: %s", message);
  endfunction

  // beats
  int beat_index;

  logic [7:0] beat_tag;

  function automatic logic [127:0] header_of(input int index, input bit th);
    logic [127:0] header;

    header = '0;
    header[63:0] = {LINE_BASE | 58'(index), 6'b0};
    header[73:64] = 10'd16;
    header[77:74] = 4'hf;
    header[81:78] = 4'hf;
    header[89:82] = beat_tag;
    header[92] = th;
    header[120:114] = 7'h60;
    return header;
  endfunction

  function automatic logic [511:0] data_of(input int index);
    logic [511:0] data;

    for (int dw = 0; dw < 16; dw++) begin
      data[32 * dw +: 32] = {8'hc3 ^ 8'(dw), 8'(dw), 16'(index)};
    end
    return data;
  endfunction

  task automatic offer_beat(input bit th);
    tl_valid = 1'b1;
    tl_hdr = header_of(beat_index, th);
    tl_data = data_of(beat_index);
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

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int waited;

    axi_edge();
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
    if (waited >= AXI_TIMEOUT) begin
      fail($sformatf("AXI write of 0x%03x timed out", address));
    end
    else if (axi_bresp !== 2'b00) begin
      fail($sformatf("AXI write of 0x%03x answered %b", address, axi_bresp));
    end
  endtask

  // returns 1 ns into the first cycle in which s_axil_bvalid is high, which
  // starts at the axi_clk edge that loaded the register, and leaves the
  // response untaken
  task automatic axi_write_to_response(input logic [11:0] address, input logic [31:0] data);
    bit address_taken;
    bit data_taken;
    int waited;

    axi_edge();
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = address;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hf;
    s_axil_bready = 1'b0;
    waited = 0;
    while (s_axil_bvalid !== 1'b1 && waited < 2 * AXI_TIMEOUT) begin
      @(negedge core_clk);
      address_taken = axi_clk_phase === 1'b1 && s_axil_awready === 1'b1;
      data_taken = axi_clk_phase === 1'b1 && s_axil_wready === 1'b1;
      next_cycle();
      if (address_taken) begin
        s_axil_awvalid = 1'b0;
      end
      if (data_taken) begin
        s_axil_wvalid = 1'b0;
      end
      waited++;
    end
    if (s_axil_bvalid !== 1'b1) begin
      fail($sformatf("AXI write of 0x%03x not answered", address));
    end
    else if (s_axil_bresp !== 2'b00) begin
      fail($sformatf("AXI write of 0x%03x answered %b", address, s_axil_bresp));
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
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
      fail($sformatf("AXI read of 0x%03x timed out", address));
      data = 'x;
    end
    else if (axi_rresp !== 2'b00) begin
      fail($sformatf("AXI read of 0x%03x answered %b", address, axi_rresp));
    end
  endtask

  task automatic read_counter(input int index, output logic [31:0] value);
    axi_read(ADDR_COUNTER + 12'(4 * index), value);
  endtask

  // egress
  int          east_count;
  int          east_cycle [64];
  logic [2:0]  east_dest [64];
  bit monitoring;

  always @(negedge core_clk) begin
    if (monitoring && $isunknown(eg_valid)) begin
      fail($sformatf("eg_valid unknown in cycle %0d", cycle));
    end
    if (eg_valid === 1'b1 && east_count < 64) begin
      east_cycle[east_count] = cycle;
      east_dest[east_count] = eg_dest;
      east_count++;
    end
  end

  // joint reset from the current cycle. axi_clk must stay stopped, which
  // axi_clk_phase shows at the port
  task automatic joint_reset(output int started);
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    started = cycle;
    repeat (RESET_CYCLES) begin
      @(negedge core_clk);
      if (axi_clk_phase !== 1'b0) begin
        fail($sformatf("setup: axi_clk_phase high in cycle %0d of the joint reset", cycle));
      end
      next_cycle();
    end
  endtask

`ifndef PORTS_ONLY
  // both pins released together with a beat already offered, then beats back
  // to back until the given number is taken. the first must be taken while the
  // hold flag is set, or the gating is not exercised
  task automatic release_with_beats(input int beats, input bit th, output int released, output int first,
                                    output int taken);
    int waited;

    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    released = cycle;
    first = -1;
    taken = 0;
    waited = 0;
    offer_beat(th);
    while (taken < beats && waited < 32) begin
      @(negedge core_clk);
      if (tl_ready === 1'b1) begin
        if (taken == 0) begin
          first = cycle;
          if (hold_flag !== 1'b1) begin
            fail($sformatf("setup: first beat taken in cycle %0d with the hold flag clear", cycle));
          end
        end
        taken++;
        beat_index++;
      end
      next_cycle();
      offer_beat(th);
      waited++;
    end
    tl_valid = 1'b0;
    if (taken < beats) begin
      fail($sformatf("%0d of %0d beats taken in 32 cycles after the release", taken, beats));
    end
  endtask

  task automatic send_beat(input bit th, output int taken_at);
    int waited;

    taken_at = -1;
    offer_beat(th);
    waited = 0;
    while (tl_valid && waited < 32) begin
      @(negedge core_clk);
      if (tl_ready === 1'b1) begin
        taken_at = cycle;
        beat_index++;
        next_cycle();
        tl_valid = 1'b0;
      end
      else begin
        next_cycle();
      end
      waited++;
    end
    tl_valid = 1'b0;
    if (taken_at < 0) begin
      fail($sformatf("beat not taken in 32 cycles before cycle %0d", cycle));
    end
  endtask

  // Register values forced while the AXI domain is held, for the cases that a
  // reset sequence cannot set up in the RTL. The first axi_clk edge after a
  // joint reset clears the registers one core cycle after the core leaves
  // reset, before any beat reaches the steering stage, and a request that
  // stands through the core reset is parked by the steering stage's own reset
  // and never served. Each force is released while the hold flag is still
  // set, so that the AXI reset clears the register before the flag falls.
  task automatic check_hold(input string name, input string signal);
    if (hold_flag !== 1'b1) begin
      fail($sformatf("setup: %s: %s released in cycle %0d with the hold flag clear", name, signal, cycle));
    end
  endtask
`endif

  // core reset alone
  bit eg_reset_seen;

  always @(negedge core_clk) begin
    if (eg_reset === 1'b1) begin
      eg_reset_seen = 1;
    end
  end

  task automatic core_reset_at(input int fall);
    while (cycle < fall) begin
      next_cycle();
    end
    core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) next_cycle();
    core_rst_n = 1'b1;
  endtask

  // required response of a table access
  typedef enum {REQUIRE_OKAY, REQUIRE_SLVERR, REQUIRE_EITHER} requirement_t;

  // an access answers SLVERR when the core domain is in reset in its table
  // cycle or in the cycle before, a cycle being in reset when the edge that
  // ends it sees the reset. the pin acts directly in test mode. in func it
  // takes effect two to three cycles after the cycle in which it changes, and
  // the domain stays in reset for 16 cycles after the release takes effect,
  // so a point that only some of those latencies put in reset may answer
  // either way
  function automatic requirement_t required_response(input int table_cycle, input int fall, input bit direct);
    int earliest;
    int latest;
    int first;
    int last;
    int cases;
    int hits;

    earliest = direct ? 0 : SYNC_EARLIEST;
    latest = direct ? 0 : SYNC_LATEST;
    cases = 0;
    hits = 0;
    for (int entry_latency = earliest; entry_latency <= latest; entry_latency++) begin
      for (int release_latency = earliest; release_latency <= latest; release_latency++) begin
        first = fall + entry_latency;
        last = fall + CORE_RESET_CYCLES + release_latency + (direct ? 0 : CORE_RESET_STRETCH) - 1;
        cases++;
        if (first <= table_cycle && last >= table_cycle - 1) begin
          hits++;
        end
      end
    end
    if (hits == 0) begin
      return REQUIRE_OKAY;
    end
    if (hits == cases) begin
      return REQUIRE_SLVERR;
    end
    return REQUIRE_EITHER;
  endfunction

  function automatic string requirement_text(input requirement_t required);
    case (required)
      REQUIRE_OKAY: return "OKAY";
      REQUIRE_SLVERR: return "SLVERR";
      default: return "either";
    endcase
  endfunction

  function automatic bit response_allowed(input requirement_t required, input logic [1:0] response);
    case (required)
      REQUIRE_OKAY: return response === RESP_OKAY;
      REQUIRE_SLVERR: return response === RESP_SLVERR;
      default: return 1'b1;
    endcase
  endfunction

  // one table access whose address and data handshakes complete at the next
  // axi_clk edge but one, with core_rst_n falling offset core cycles after
  // that edge. the table cycle is the core cycle that ends on the second
  // axi_clk edge after the handshake, as seen at axi_clk_phase. returns once
  // eg_reset has risen and fallen again
  task automatic access_through_reset(input bit write, input logic [11:0] address, input logic [31:0] data,
                                      input int offset, output bit answered, output logic [1:0] response,
                                      output logic [31:0] read_data, output int table_offset,
                                      output requirement_t required);
    int handshake;
    int waited;
    int edges;
    int table_cycle;

    axi_edge();
    handshake = cycle + 2;
    eg_reset_seen = 0;
    answered = 0;
    response = 'x;
    read_data = 'x;
    table_cycle = -1;
    if (write) begin
      s_axil_awvalid = 1'b1;
      s_axil_awaddr = address;
      s_axil_wvalid = 1'b1;
      s_axil_wdata = data;
      s_axil_wstrb = 4'hf;
      s_axil_bready = 1'b1;
    end
    else begin
      s_axil_arvalid = 1'b1;
      s_axil_araddr = address;
      s_axil_rready = 1'b1;
    end

    fork
      core_reset_at(handshake + offset);
      begin
        axi_edge();
        if (cycle != handshake || (write ? (axi_awready !== 1'b1 || axi_wready !== 1'b1) : axi_arready !== 1'b1)) begin
          fail($sformatf("setup: handshake of 0x%03x not at the axi_clk edge of cycle %0d", address, handshake));
        end
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_arvalid = 1'b0;
        waited = 0;
        edges = 0;
        while ((!answered || edges < 2) && waited < AXI_TIMEOUT) begin
          axi_edge();
          edges++;
          if (edges == 2) begin
            table_cycle = cycle - 1;
          end
          if (!answered && (write ? axi_bvalid === 1'b1 : axi_rvalid === 1'b1)) begin
            answered = 1;
            response = write ? axi_bresp : axi_rresp;
            read_data = axi_rdata;
          end
          waited++;
        end
        s_axil_bready = 1'b0;
        s_axil_rready = 1'b0;
      end
    join

    required = REQUIRE_EITHER;
    table_offset = 0;
    if (table_cycle < 0) begin
      fail($sformatf("setup: no second axi_clk edge after the handshake of 0x%03x in cycle %0d", address, handshake));
    end
    else begin
      required = required_response(table_cycle, handshake + offset, test_mode);
      table_offset = table_cycle - handshake;
    end

    waited = 0;
    while ((!eg_reset_seen || eg_reset !== 1'b0) && waited < EG_RESET_WAIT) begin
      next_cycle();
      waited++;
    end
    if (!eg_reset_seen || eg_reset !== 1'b0) begin
      fail($sformatf("setup: eg_reset seen %0d and %b %0d cycles after the core reset of cycle %0d", eg_reset_seen,
                     eg_reset, EG_RESET_WAIT, handshake + offset));
    end
  endtask

  function automatic logic [31:0] old_word(input int index);
    return {8'h5a, 8'(index), 8'h0f, 8'(~index)};
  endfunction

  function automatic logic [31:0] new_word(input int index);
    return {8'hb6, 8'(index), 8'hc3, 8'(~index)};
  endfunction

  function automatic logic [11:0] entry_address(input bit pasid, input int index);
    return pasid ? ADDR_PASID_LO + 12'(8 * index) : ADDR_ST_ENTRY + 12'(4 * index);
  endfunction

  function automatic string entry_name(input bit pasid, input int index);
    return $sformatf("%s[0x%02x] (0x%03x)", pasid ? "PASID_LO" : "ST_ENTRY", 8'(index), entry_address(pasid, index));
  endfunction

  function automatic string entry_text(input bit pasid, input logic [33:0] entry);
    if (pasid) begin
      return $sformatf("0x%01x_%08x", entry[33:32], entry[31:0]);
    end
    return $sformatf("0x%08x", entry[31:0]);
  endfunction

  function automatic string response_text(input bit answered, input logic [1:0] response);
    if (!answered) begin
      return "no response";
    end
    if (response === RESP_OKAY) begin
      return "OKAY";
    end
    if (response === RESP_SLVERR) begin
      return "SLVERR";
    end
    return $sformatf("%b", response);
  endfunction

  function automatic string offset_text(input int offset);
    return $sformatf("%s%0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
  endfunction

  // responses over a sweep, one range per run of equal responses
  string responses [SWEEP_POINTS];
  string requirements [SWEEP_POINTS];
  int table_offsets [SWEEP_POINTS];

  function automatic string sweep_text(input bit required);
    string values [SWEEP_POINTS];
    string text;
    int first;

    for (int point = 0; point < SWEEP_POINTS; point++) begin
      if (required) begin
        values[point] = requirements[point];
      end
      else begin
        values[point] = responses[point];
      end
    end
    text = "";
    first = 0;
    for (int point = 1; point <= SWEEP_POINTS; point++) begin
      if (point == SWEEP_POINTS || values[point] != values[first]) begin
        text = {text, text == "" ? "" : ", ", values[first], " at ", offset_text(first + SWEEP_FIRST)};
        if (point - 1 != first) begin
          text = {text, " to ", offset_text(point - 1 + SWEEP_FIRST)};
        end
        first = point;
      end
    end
    return text;
  endfunction

  function automatic string table_text();
    int earliest;
    int latest;

    earliest = table_offsets[0];
    latest = table_offsets[0];
    for (int point = 1; point < SWEEP_POINTS; point++) begin
      earliest = table_offsets[point] < earliest ? table_offsets[point] : earliest;
      latest = table_offsets[point] > latest ? table_offsets[point] : latest;
    end
    if (earliest == latest) begin
      return $sformatf("table cycle at handshake%s", offset_text(earliest));
    end
    return $sformatf("table cycle at handshake%s to %s", offset_text(earliest), offset_text(latest));
  endfunction

  task automatic read_entry(input bit pasid, input int index, output logic [33:0] entry);
    logic [31:0] low;
    logic [31:0] high;

    axi_read(entry_address(pasid, index), low);
    high = '0;
    if (pasid) begin
      axi_read(ADDR_PASID_HI, high);
    end
    entry = {high[1:0], low};
  endtask

  // every point must answer as the Interface requires, OKAY with the new
  // entry in the table or SLVERR with the old one
  task automatic sweep_writes(input bit pasid, input int base, input string mode);
    string name;
    string timing;
    logic [11:0] address;
    logic [33:0] old_entry;
    logic [33:0] new_entry;
    logic [33:0] entry;
    logic [31:0] unused;
    logic [1:0] response;
    requirement_t required;
    bit answered;
    int index;
    int point;
    int table_offset;

    for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
      index = base + offset - SWEEP_FIRST;
      address = entry_address(pasid, index);
      old_entry = {pasid ? OLD_HIGH : 2'd0, old_word(index)};
      new_entry = {pasid ? NEW_HIGH : 2'd0, new_word(index)};
      if (pasid) begin
        axi_write(ADDR_PASID_HI, 32'(OLD_HIGH));
      end
      axi_write(address, old_entry[31:0]);
      if (pasid) begin
        axi_write(ADDR_PASID_HI, 32'(NEW_HIGH));
      end

      point = offset - SWEEP_FIRST;
      access_through_reset(1'b1, address, new_entry[31:0], offset, answered, response, unused, table_offset, required);
      table_offsets[point] = table_offset;
      read_entry(pasid, index, entry);
      responses[point] = response_text(answered, response);
      requirements[point] = requirement_text(required);

      name = entry_name(pasid, index);
      timing = $sformatf("core_rst_n low from handshake%s in %s", offset_text(offset), mode);
      if (!answered) begin
        mismatch($sformatf("table reset: write of %s with %s not answered in %0d axi_clk cycles", name, timing,
                           AXI_TIMEOUT));
      end
      else if (!response_allowed(required, response)) begin
        mismatch($sformatf("table reset: write of %s with %s answered %s, Interface requires %s", name, timing,
                           response_text(answered, response), requirement_text(required)));
      end
      else if (response === RESP_OKAY && entry !== new_entry) begin
        mismatch($sformatf("table reset: write of %s with %s answered OKAY, reads %s, expected the new %s", name,
                           timing, entry_text(pasid, entry), entry_text(pasid, new_entry)));
      end
      else if (response === RESP_SLVERR && entry !== old_entry) begin
        mismatch($sformatf("table reset: write of %s with %s answered SLVERR, reads %s, expected the old %s", name,
                           timing, entry_text(pasid, entry), entry_text(pasid, old_entry)));
      end
      else if (response !== RESP_OKAY && response !== RESP_SLVERR) begin
        mismatch($sformatf("table reset: write of %s with %s answered %b", name, timing, response));
      end
    end
    $display("table reset: %s writes in %s, core_rst_n low from handshake%s to %s: %s", pasid ? "PASID_LO" : "ST_ENTRY",
             mode, offset_text(SWEEP_FIRST), offset_text(SWEEP_LAST), sweep_text(1'b0));
    $display("table reset: %s writes in %s, Interface requires %s, %s", pasid ? "PASID_LO" : "ST_ENTRY", mode,
             sweep_text(1'b1), table_text());
  endtask

  // every point must answer as the Interface requires, OKAY with the stored
  // word or SLVERR with 0, and leave the entry as it was. PASID_HI must then
  // return the bits of the last PASID_LO read that answered OKAY, which is
  // the reference entry's after an SLVERR
  task automatic sweep_reads(input bit pasid, input int base, input string mode);
    string name;
    string timing;
    logic [11:0] address;
    logic [33:0] stored;
    logic [33:0] entry;
    logic [31:0] data;
    logic [31:0] staged;
    logic [1:0] response;
    logic [1:0] expected_high;
    requirement_t required;
    bit answered;
    int index;
    int point;
    int table_offset;

    if (pasid) begin
      axi_write(ADDR_PASID_HI, 32'(REFERENCE_HIGH));
      axi_write(entry_address(1'b1, REFERENCE_INDEX), old_word(REFERENCE_INDEX));
    end
    for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
      index = base + offset - SWEEP_FIRST;
      address = entry_address(pasid, index);
      stored = {pasid ? OLD_HIGH : 2'd0, old_word(index)};
      if (pasid) begin
        axi_write(ADDR_PASID_HI, 32'(OLD_HIGH));
      end
      axi_write(address, stored[31:0]);
      if (pasid) begin
        axi_read(entry_address(1'b1, REFERENCE_INDEX), data);
      end

      point = offset - SWEEP_FIRST;
      access_through_reset(1'b0, address, 32'd0, offset, answered, response, data, table_offset, required);
      table_offsets[point] = table_offset;
      staged = '0;
      if (pasid) begin
        axi_read(ADDR_PASID_HI, staged);
      end
      read_entry(pasid, index, entry);
      responses[point] = response_text(answered, response);
      requirements[point] = requirement_text(required);

      name = entry_name(pasid, index);
      timing = $sformatf("core_rst_n low from handshake%s in %s", offset_text(offset), mode);
      expected_high = response === RESP_OKAY ? OLD_HIGH : REFERENCE_HIGH;
      if (!answered) begin
        mismatch($sformatf("table reset: read of %s with %s not answered in %0d axi_clk cycles", name, timing,
                           AXI_TIMEOUT));
      end
      else if (!response_allowed(required, response)) begin
        mismatch($sformatf("table reset: read of %s with %s answered %s, Interface requires %s", name, timing,
                           response_text(answered, response), requirement_text(required)));
      end
      else if (response === RESP_OKAY && data !== stored[31:0]) begin
        mismatch($sformatf("table reset: read of %s with %s answered OKAY with 0x%08x, expected 0x%08x", name, timing,
                           data, stored[31:0]));
      end
      else if (response === RESP_SLVERR && data !== 32'd0) begin
        mismatch($sformatf("table reset: read of %s with %s answered SLVERR with 0x%08x, expected 0", name, timing,
                           data));
      end
      else if (response !== RESP_OKAY && response !== RESP_SLVERR) begin
        mismatch($sformatf("table reset: read of %s with %s answered %b", name, timing, response));
      end
      if (answered && pasid && staged !== 32'(expected_high)) begin
        mismatch($sformatf("table reset: read of %s with %s answered %s, then PASID_HI reads 0x%08x, expected 0x%08x",
                           name, timing, response_text(answered, response), staged, 32'(expected_high)));
      end
      if (entry !== stored) begin
        mismatch($sformatf("table reset: read of %s with %s, then the entry reads %s, expected %s", name, timing,
                           entry_text(pasid, entry), entry_text(pasid, stored)));
      end
    end
    $display("table reset: %s reads in %s, core_rst_n low from handshake%s to %s: %s", pasid ? "PASID_LO" : "ST_ENTRY",
             mode, offset_text(SWEEP_FIRST), offset_text(SWEEP_LAST), sweep_text(1'b0));
    $display("table reset: %s reads in %s, Interface requires %s, %s", pasid ? "PASID_LO" : "ST_ENTRY", mode,
             sweep_text(1'b1), table_text());
  endtask

  task automatic sweep_tables(input int base, input string mode);
    sweep_writes(1'b0, base + WRITE_BASE, mode);
    sweep_writes(1'b1, base + WRITE_BASE, mode);
    sweep_reads(1'b0, base + READ_BASE, mode);
    sweep_reads(1'b1, base + READ_BASE, mode);
  endtask

  initial begin
    #200us;
    $display("RESET_GATE FAIL: time-out in cycle %0d", cycle);
    $fatal(1, "time-out");
  end

  initial begin
    int started;
    int released;
    int first;
    int taken;
    int east_before;
    int waited;
    logic [31:0] value;
    logic [31:0] disabled;
    logic [31:0] east;
    logic [31:0] ctrl;
    logic [31:0] entry;

    failures = 0;
    beat_tag = STEER_TAG;
    mismatches = 0;
    beat_index = 0;
    east_count = 0;
    monitoring = 0;

    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    test_mode = 1'b1;
    tl_valid = 1'b0;
    tl_hdr = '0;
    tl_data = '0;
    qr_req_valid = 1'b0;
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
    repeat (2) next_cycle();

    // power-up joint reset
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (RESET_CYCLES) next_cycle();
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (40) next_cycle();
    monitoring = 1;

`ifdef PORTS_ONLY
    // the sweep needs the core domain out of reset, which eg_reset shows
    if (eg_reset !== 1'b0) begin
      fail($sformatf("setup: eg_reset %b 40 cycles after the power-up reset", eg_reset));
    end
`else
    // stale counter clear. the strobe stands for one axi_clk period from the
    // edge that raises s_axil_bvalid, so a joint reset asserted in that cycle
    // stops axi_clk before the edge that would clear it
    axi_write_to_response(ADDR_COUNTER_CLEAR, 32'h0000_0001 << BEATS_ACCEPTED);
    if (clear_strobe !== 1'b1 || axi_clk_phase !== 1'b0) begin
      fail($sformatf("setup: clear strobe %b and axi_clk_phase %b in the response cycle %0d",
                     clear_strobe, axi_clk_phase, cycle));
    end
    joint_reset(started);
    if (clear_strobe !== 1'b1 || hold_flag !== 1'b1) begin
      fail($sformatf("setup: clear strobe %b and hold flag %b at the end of the joint reset",
                     clear_strobe, hold_flag));
    end
    release_with_beats(CLEAR_BEATS, 1'b0, released, first, taken);
    $display("stale counter clear: joint reset in cycles %0d to %0d, %0d beats from cycle %0d",
             started, released - 1, taken, first);
    repeat (DRAIN_CYCLES) next_cycle();
    read_counter(BEATS_ACCEPTED, value);
    read_counter(WRITES_DISABLED, disabled);
    if (value !== 32'(taken)) begin
      mismatch($sformatf("stale counter clear: BEATS_ACCEPTED is %0d, expected %0d beats accepted from cycle %0d",
                         value, taken, first));
    end
    if (disabled !== 32'(taken)) begin
      mismatch($sformatf("stale counter clear: WRITES_DISABLED is %0d, expected %0d", disabled, taken));
    end
    $display("stale counter clear: BEATS_ACCEPTED %0d, WRITES_DISABLED %0d", value, disabled);

    // steering entry and CTRL, then one beat steered east to show that CTRL acts
    axi_write(ADDR_ST_ENTRY + 12'(4 * STEER_TAG), {19'd0, 1'b1, 3'd0, 3'd0, 3'd0, STEER_SLICE});
    axi_write(ADDR_CTRL, CTRL_VALUE);
    repeat (4) next_cycle();
    east_before = east_count;
    offer_beat(1'b1);
    waited = 0;
    while (tl_valid && waited < 32) begin
      @(negedge core_clk);
      if (tl_ready === 1'b1) begin
        beat_index++;
        next_cycle();
        tl_valid = 1'b0;
      end
      else begin
        next_cycle();
      end
      waited++;
    end
    tl_valid = 1'b0;
    repeat (STEER_WAIT) next_cycle();
    if (east_count != east_before + 1 || east_dest[east_before] !== STEER_SLICE) begin
      fail($sformatf("setup: beat with STEER_EN set gave %0d east lines, expected one to slice %0d",
                     east_count - east_before, STEER_SLICE));
    end

    // stale STEER_EN, with the reset started in a cycle that does not end on an
    // axi_clk edge
    while (axi_clk_phase !== 1'b0) begin
      next_cycle();
    end
    if (steer_enable !== 1'b1) begin
      fail($sformatf("setup: STEER_EN register %b when the joint reset starts in cycle %0d", steer_enable, cycle));
    end
    joint_reset(started);
    if (steer_enable !== 1'b1 || hold_flag !== 1'b1) begin
      fail($sformatf("setup: STEER_EN register %b and hold flag %b at the end of the joint reset",
                     steer_enable, hold_flag));
    end
    east_before = east_count;
    release_with_beats(1, 1'b1, released, first, taken);
    $display("stale STEER_EN: joint reset in cycles %0d to %0d, beat taken in cycle %0d",
             started, released - 1, first);
    repeat (DRAIN_CYCLES) next_cycle();
    read_counter(BEATS_ACCEPTED, value);
    read_counter(WRITES_DISABLED, disabled);
    read_counter(LINES_EAST, east);
    axi_read(ADDR_CTRL, ctrl);
    if (east_count != east_before) begin
      mismatch($sformatf("stale STEER_EN: beat taken in cycle %0d left east to slice %0d in cycle %0d", first,
                         east_dest[east_before], east_cycle[east_before]));
    end
    if (value !== 32'(taken) || disabled !== 32'(taken) || east !== 32'd0) begin
      mismatch($sformatf("stale STEER_EN: BEATS_ACCEPTED %0d, WRITES_DISABLED %0d, LINES_EAST %0d, expected %0d, %0d, 0",
                         value, disabled, east, taken, taken));
    end
    if (ctrl !== 32'd0) begin
      mismatch($sformatf("stale STEER_EN: CTRL reads 0x%08x after the reset", ctrl));
    end
    $display("stale STEER_EN: BEATS_ACCEPTED %0d, WRITES_DISABLED %0d, LINES_EAST %0d, CTRL 0x%08x", value, disabled,
             east, ctrl);

    // STEER_EN held at 1 through the first cycles after the reset, as a
    // value left by scan shift would stand until the first axi_clk edge. the
    // beat taken in the first cycle is sampled in C1 while the flag is set
    joint_reset(started);
    force dut.\u_axil.enable = 1'b1;
    east_before = east_count;
    release_with_beats(1, 1'b1, released, first, taken);
    while (cycle < first + ENABLE_HOLD) begin
      next_cycle();
    end
    check_hold("held STEER_EN", "STEER_EN");
    release dut.\u_axil.enable ;
    $display("held STEER_EN: joint reset in cycles %0d to %0d, beat taken in cycle %0d, STEER_EN held to cycle %0d",
             started, released - 1, first, cycle);
    repeat (DRAIN_CYCLES) next_cycle();
    read_counter(BEATS_ACCEPTED, value);
    read_counter(WRITES_DISABLED, disabled);
    read_counter(LINES_EAST, east);
    axi_read(ADDR_CTRL, ctrl);
    if (east_count != east_before) begin
      mismatch($sformatf("held STEER_EN: beat taken in cycle %0d left east to slice %0d in cycle %0d", first,
                         east_dest[east_before], east_cycle[east_before]));
    end
    if (value !== 32'(taken) || disabled !== 32'(taken) || east !== 32'd0) begin
      mismatch($sformatf("held STEER_EN: BEATS_ACCEPTED %0d, WRITES_DISABLED %0d, LINES_EAST %0d, expected %0d, %0d, 0",
                         value, disabled, east, taken, taken));
    end
    if (ctrl !== 32'd0) begin
      mismatch($sformatf("held STEER_EN: CTRL reads 0x%08x after the reset", ctrl));
    end
    $display("held STEER_EN: BEATS_ACCEPTED %0d, WRITES_DISABLED %0d, LINES_EAST %0d, CTRL 0x%08x", value, disabled,
             east, ctrl);

    // a steering table write request standing in the AXI registers from the
    // first cycle after the reset, with the steering stage idle
    axi_write(ADDR_ST_ENTRY + 12'(4 * TABLE_TAG), TABLE_ENTRY);
    joint_reset(started);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    released = cycle;
    next_cycle();
    force dut.\u_axil.op_write = 1'b1;
    force dut.\u_axil.aw_addr = 10'((ADDR_ST_ENTRY + 12'(4 * TABLE_TAG)) >> 2);
    force dut.\u_axil.w_data = STALE_ENTRY;
    force dut.\u_axil.pasid_high_write = 2'd0;
    force dut.\u_axil.request = 1'b1;
    repeat (TABLE_HOLD) next_cycle();
    check_hold("stale table request", "the request");
    release dut.\u_axil.request ;
    release dut.\u_axil.op_write ;
    release dut.\u_axil.aw_addr ;
    release dut.\u_axil.w_data ;
    release dut.\u_axil.pasid_high_write ;
    $display("stale table request: joint reset in cycles %0d to %0d, write of ST_ENTRY[0x%02x] requested in cycles %0d to %0d",
             started, released - 1, TABLE_TAG, released + 1, cycle - 1);
    repeat (DRAIN_CYCLES) next_cycle();
    read_counter(TABLE_ACCESSES, value);
    axi_read(ADDR_ST_ENTRY + 12'(4 * TABLE_TAG), entry);
    if (value !== 32'd0) begin
      mismatch($sformatf("stale table request: TABLE_ACCESSES is %0d after the reset, expected 0", value));
    end
    if (entry !== TABLE_ENTRY) begin
      mismatch($sformatf("stale table request: ST_ENTRY[0x%02x] reads 0x%08x, expected 0x%08x", TABLE_TAG, entry,
                         TABLE_ENTRY));
    end
    axi_write(ADDR_CTRL, CTRL_VALUE);
    repeat (4) next_cycle();
    east_before = east_count;
    beat_tag = TABLE_TAG;
    send_beat(1'b1, first);
    beat_tag = STEER_TAG;
    repeat (STEER_WAIT) next_cycle();
    if (east_count != east_before + 1 || east_dest[east_before] !== TABLE_SLICE) begin
      mismatch($sformatf("stale table request: beat through ST_ENTRY[0x%02x] taken in cycle %0d gave %0d east lines, first to slice %0d, expected one to slice %0d",
                         TABLE_TAG, first, east_count - east_before, east_dest[east_before], TABLE_SLICE));
    end
    $display("stale table request: TABLE_ACCESSES %0d, ST_ENTRY[0x%02x] 0x%08x, beat to slice %0d", value, TABLE_TAG,
             entry, east_dest[east_before]);
`endif

    // core reset alone through table accesses, in capture and then in func
    // after a joint reset that changes the mode
    sweep_tables(0, "capture");

    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    next_cycle();
    test_mode = 1'b0;
    repeat (RESET_CYCLES) next_cycle();
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    waited = 0;
    while (eg_reset !== 1'b0 && waited < EG_RESET_WAIT) begin
      next_cycle();
      waited++;
    end
    if (eg_reset !== 1'b0) begin
      fail($sformatf("setup: eg_reset %b %0d cycles after the joint reset into func", eg_reset, EG_RESET_WAIT));
    end
    sweep_tables(FUNC_BASE, "func");

`ifdef PORTS_ONLY
    if (mismatches == 0 && failures == 0) begin
      $display("RESET_GATE PASS: table accesses through a core reset in capture and func, at the ports only (stale and held cases not run, as they need internal probes)");
      $finish;
    end
    $display("RESET_GATE FAIL: %0d mismatches, %0d other errors in the table sweep at the ports only", mismatches,
             failures);
`else
    if (mismatches == 0 && failures == 0) begin
      $display("RESET_GATE PASS: stale counter clear, stale and held STEER_EN and a stale table request after a joint reset in test mode, table accesses through a core reset in capture and func");
      $finish;
    end
    $display("RESET_GATE FAIL: %0d mismatches, %0d other errors", mismatches, failures);
`endif
    $fatal(1, "reset gate check failed");
  end

endmodule
