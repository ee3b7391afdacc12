`timescale 1ns/1ps

module tph_handshake_tb;

  localparam int AXI_TIMEOUT = 64;
  localparam int READ_TIMEOUT = 64;
  localparam int SEND_TIMEOUT = 64;
  localparam int FILL_TIMEOUT = 40;
  localparam int DRAIN_CYCLES = 80;
  localparam int RETURN_DELAY = 3;
  localparam int QUEUE_LINES = 512;
  localparam int MAX_VERSIONS = 512;
  localparam int MAX_EAST = 1024;
  localparam int MAX_REQUESTS = 256;
  localparam int VERSION_PAIRS = 200;
  localparam int SLICES = 7;
  localparam int CREDITS = 16;
  localparam int UNLIMITED = -1;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_COUNTER = 12'h100;
  localparam logic [11:0] ADDR_ST_ENTRY = 12'h400;
  localparam logic [11:0] ADDR_PASID = 12'h800;
  localparam logic [31:0] ID_VALUE = 32'h5450_0101;

  localparam int BEATS_ACCEPTED = 0;
  localparam int BEATS_MALFORMED = 1;
  localparam int LINES_EAST = 5;
  localparam int LINES_LOCAL_FULL = 6;
  localparam int LINES_LOCAL_PARTIAL = 7;
  localparam int CREDIT_RETURNS = 11;
  localparam int QUEUE_READS = 13;

  // slices and steering entries
  localparam int SLICE_BLOCK = 1;
  localparam int SLICE_EAST = 2;
  localparam int SLICE_BURST = 3;
  localparam int SLICE_MIXED = 4;
  localparam int SLICE_DEFAULT = 5;
  localparam int SLICE_FORCE = 6;
  localparam int LOCAL = 7;

  localparam logic [7:0] ST_BLOCK = 8'h11;
  localparam logic [7:0] ST_EAST = 8'h12;
  localparam logic [7:0] ST_LOCAL = 8'h17;
  localparam logic [7:0] ST_MIXED = 8'h20;
  localparam logic [7:0] ST_BURST = 8'h5a;
  localparam logic [7:0] ST_SPREAD = 8'h5b;
  localparam logic [7:0] ST_INVALID = 8'h5c;

  // STEER_EN with DEFAULT_DEST 7 for the handshake cases, then STEER_EN,
  // ST_INVALID_LOCAL and DEFAULT_DEST 5 across the clock stop
  localparam logic [31:0] CTRL_RUN = 32'h0000_0071;
  localparam logic [31:0] CTRL_STOP = 32'h0000_0053;

  // PASID context entries of the clock stop case
  localparam logic [7:0] PASID_FORCE = 8'h3c;
  localparam logic [7:0] PASID_STAGED = 8'h3d;
  localparam logic [11:0] PASID_TAG = 12'h9a5;
  localparam logic [33:0] PASID_FORCE_ENTRY = {2'b10, 15'h5c3a, 1'b1, 3'(SLICE_FORCE), PASID_TAG, 1'b1};
  localparam logic [1:0] STAGED_HIGH = 2'b01;
  localparam logic [31:0] PASID_STAGED_LOW = {15'h13f7, 1'b0, 3'd2, 12'h0c4, 1'b1};

  // line addresses, bits 8:0 zero so that the queue line follows the index
  localparam logic [57:0] FILL_BASE = 58'h0b5_9e31_c700_0000;
  localparam logic [57:0] VERSION_BASE = 58'h1d2_4c07_a810_0000;
  localparam logic [57:0] STOP_BASE = 58'h2e6_0d94_51b0_0000;
  localparam logic [57:0] BURST_BASE = 58'h07a_f3c2_6e40_0000;

  // queue lines of the queue read and clock stop cases, above the version pairs
  localparam int READ_POOL_FIRST = 400;
  localparam int READ_POOL = 64;
  localparam int STOP_FULL_FIRST = 464;
  localparam int STOP_FULL = 24;
  localparam int STOP_PARTIAL_FIRST = 488;
  localparam int STOP_PARTIAL = 16;
  localparam int STOP_INVALID_LINE = 504;
  localparam int AFTER_INVALID_LINE = 505;

  localparam int STOP_BURST_LINES = 6;
  localparam int STOP_PERIODS = 1000;
  localparam int BURST = CREDITS + 1;
  localparam int BURST_SETTLE = 40;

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

  // the one internal probe: axi_clk has no port, and the clock stop rule
  // says it stops with core_clk
  wire axi_clk = dut.axi_clk;

  // core_clk stops low when clock_run falls and restarts on the next 5 ns step
  // after it rises
  bit clock_run;

  initial begin
    core_clk = 1'b0;
    clock_run = 1;
    forever begin
      #5;
      if (clock_run || core_clk) begin
        core_clk = !core_clk;
      end
    end
  end

  // cycle n starts at the core edge that sets the count to n. the bench drives
  // inputs 1 ns after that edge, the credit returns 2 ns after it, and samples
  // outputs at the falling edge in the same cycle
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

  function automatic string counter_name(input int index);
    case (index)
      0: return "BEATS_ACCEPTED";
      1: return "BEATS_MALFORMED";
      2: return "WRITES_DISABLED";
      3: return "PASID_MISS";
      4: return "ST_INVALID";
      5: return "LINES_EAST";
      6: return "LINES_LOCAL_FULL";
      7: return "LINES_LOCAL_PARTIAL";
      8: return "HIT_STALLS";
      9: return "CREDIT_STALLS";
      10: return "ENTRY_STALLS";
      11: return "CREDIT_RETURNS";
      12: return "CREDIT_DROPPED";
      13: return "QUEUE_READS";
      14: return "QUEUE_READ_FORCED";
      default: return "TABLE_ACCESSES";
    endcase
  endfunction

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

  // beats and lines as the Interface defines them
  function automatic logic [127:0] header_of(input logic [63:0] address, input int length, input logic [3:0] first_be,
                                             input logic [3:0] last_be, input logic [7:0] st, input logic [1:0] ph,
                                             input bit th);
    logic [127:0] header;

    header = '0;
    header[63:0] = address;
    header[73:64] = 10'(length);
    header[77:74] = first_be;
    header[81:78] = last_be;
    header[89:82] = st;
    header[91:90] = ph;
    header[92] = th;
    header[120:114] = 7'h60;
    return header;
  endfunction

  function automatic logic [127:0] with_pasid(input logic [127:0] header, input logic [19:0] pasid);
    logic [127:0] result;

    result = header;
    result[112:93] = pasid;
    result[113] = 1'b1;
    return result;
  endfunction

  function automatic int line_count(input logic [127:0] header);
    return 32'(header[5:2]) * 4 + 4 * 32'(header[73:64]) > 64 ? 2 : 1;
  endfunction

  // line part of a beat, left in cut_line, cut_enables and cut_bytes
  logic [57:0] cut_line;
  logic [63:0] cut_enables;
  logic [511:0] cut_bytes;

  function automatic void cut(input logic [127:0] header, input logic [511:0] data, input int part);
    int offset;
    int length;
    int position;
    bit enabled;

    offset = 4 * 32'(header[5:2]);
    length = 32'(header[73:64]);
    cut_line = header[63:6] + 58'(part);
    cut_enables = '0;
    cut_bytes = '0;
    for (int b = 0; b < 4 * length; b++) begin
      if (b < 4) begin
        enabled = header[74 + b];
      end
      else if (b >= 4 * (length - 1)) begin
        enabled = header[78 + b - 4 * (length - 1)];
      end
      else begin
        enabled = 1;
      end
      position = offset + b - 64 * part;
      if (enabled && position >= 0 && position < 64) begin
        cut_enables[position] = 1'b1;
        cut_bytes[8 * position +: 8] = data[8 * b +: 8];
      end
    end
  endfunction

  function automatic logic [511:0] merged(input logic [511:0] old, input logic [63:0] enables, input logic [511:0] bytes);
    logic [511:0] result;

    result = old;
    for (int k = 0; k < 64; k++) begin
      if (enables[k]) begin
        result[8 * k +: 8] = bytes[8 * k +: 8];
      end
    end
    return result;
  endfunction

  function automatic logic [511:0] byte_mask(input logic [63:0] enables);
    logic [511:0] mask;

    for (int k = 0; k < 64; k++) begin
      mask[8 * k +: 8] = {8{enables[k]}};
    end
    return mask;
  endfunction

  // steering entries as programmed, for beats with th set and no PASID
  logic [31:0] st_image [256];

  function automatic logic [31:0] st_word(input int ph0, input int ph1, input int ph2, input int ph3, input bit valid,
                                          input logic [18:0] spare);
    return {spare, valid, 3'(ph3), 3'(ph2), 3'(ph1), 3'(ph0)};
  endfunction

  function automatic int destination_of(input logic [127:0] header);
    logic [31:0] entry;

    entry = st_image[header[89:82]];
    return 32'(entry[3 * header[91:90] +: 3]);
  endfunction

  // payload bytes differ in every byte between variants of one index
  function automatic logic [511:0] payload(input int index, input int variant);
    logic [511:0] data;

    for (int dw = 0; dw < 16; dw++) begin
      data[32 * dw +: 32] = {8'h96 ^ 8'(variant), 8'(dw) ^ 8'(3 * variant), 8'(index >> 8) ^ 8'(5 * variant),
                             8'(index) ^ 8'(7 * variant)};
    end
    return data;
  endfunction

  function automatic logic [511:0] fill_line(input int queue_line);
    logic [511:0] data;

    for (int dw = 0; dw < 16; dw++) begin
      data[32 * dw +: 32] = {8'hf1, 8'(dw), 16'(queue_line)};
    end
    return data;
  endfunction

  logic [511:0] queue_image [QUEUE_LINES];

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

  task automatic read_counter(input int index, output int value);
    logic [31:0] data;

    axi_read(ADDR_COUNTER + 12'(4 * index), data);
    value = $isunknown(data) ? -1 : int'(data);
  endtask

  task automatic write_st(input logic [7:0] tag, input logic [31:0] entry);
    axi_write(ADDR_ST_ENTRY + 12'(4 * tag), entry);
    st_image[tag] = entry;
  endtask

  // axi_clk_phase must be high in the core cycle that ends on each rising edge
  // of axi_clk
  logic phase_at_fall;
  bit monitoring;

  always @(negedge core_clk) begin
    phase_at_fall = axi_clk_phase;
  end

  always @(posedge axi_clk) begin
    if (monitoring && phase_at_fall !== 1'b1) begin
      fail($sformatf("axi_clk rose at the end of cycle %0d with axi_clk_phase %b", cycle, phase_at_fall));
    end
  end

  // egress
  int          east_count;
  int          east_cycle [MAX_EAST];
  logic [2:0]  east_dest [MAX_EAST];
  logic [5:0]  east_tag [MAX_EAST];
  logic [57:0] east_line [MAX_EAST];
  logic [63:0] east_be [MAX_EAST];
  logic [511:0] east_data [MAX_EAST];
  logic [1:0]  east_ph [MAX_EAST];
  bit          east_returned [MAX_EAST];
  int          east_slice_count [SLICES];

  always @(negedge core_clk) begin
    if (monitoring && ($isunknown(eg_valid) || eg_reset !== 1'b0)) begin
      fail($sformatf("eg_valid %b and eg_reset %b in cycle %0d", eg_valid, eg_reset, cycle));
    end
    if (monitoring && eg_valid === 1'b1) begin
      if (east_count < MAX_EAST) begin
        east_cycle[east_count] = cycle;
        east_dest[east_count] = eg_dest;
        east_tag[east_count] = eg_tag;
        east_line[east_count] = eg_line;
        east_be[east_count] = eg_be;
        east_data[east_count] = eg_data;
        east_ph[east_count] = eg_ph;
        east_returned[east_count] = 0;
        east_count++;
      end
      if (eg_dest < SLICES) begin
        east_slice_count[eg_dest]++;
      end
      else begin
        fail($sformatf("eg_valid with eg_dest %0d in cycle %0d", eg_dest, cycle));
      end
    end
  end

  // The slices return each line RETURN_DELAY cycles after it leaves, oldest
  // first and one a cycle. A slice with a budget returns only that many more
  // lines, so a budget of 0 holds its credits.
  int return_budget [SLICES];
  int oldest_open;
  bit spurious_return;
  logic [2:0] spurious_dest;
  logic [5:0] spurious_tag;

  always @(posedge core_clk) begin : credit_return
    int pick;

    #2;
    cr_valid = 1'b0;
    pick = -1;
    if (spurious_return) begin
      cr_valid = 1'b1;
      cr_dest = spurious_dest;
      cr_tag = spurious_tag;
      spurious_return = 0;
    end
    else begin
      while (oldest_open < east_count && east_returned[oldest_open]) begin
        oldest_open++;
      end
      for (int i = oldest_open; i < east_count && pick < 0; i++) begin
        if (!east_returned[i] && east_cycle[i] + RETURN_DELAY <= cycle && return_budget[east_dest[i]] != 0) begin
          pick = i;
        end
      end
    end
    if (pick >= 0) begin
      cr_valid = 1'b1;
      cr_dest = east_dest[pick];
      cr_tag = east_tag[pick];
      east_returned[pick] = 1;
      if (return_budget[east_dest[pick]] > 0) begin
        return_budget[east_dest[pick]]--;
      end
    end
  end

  function automatic int open_returns(input int slice);
    int open;

    open = 0;
    for (int i = 0; i < east_count; i++) begin
      if (!east_returned[i] && east_dest[i] == slice) begin
        open++;
      end
    end
    return open;
  endfunction

  task automatic wait_returns(input int limit);
    int waited;
    int open;

    waited = 0;
    open = 1;
    while (open > 0 && waited < limit) begin
      next_cycle();
      open = 0;
      for (int slice = 0; slice < SLICES; slice++) begin
        if (return_budget[slice] != 0) begin
          open += open_returns(slice);
        end
      end
      waited++;
    end
  endtask

  // Polite sources, for everything but the handshake cases: valid only in a
  // cycle that starts with the ready high, and the request or beat held one
  // cycle after it is taken. A port that acts on its inputs a cycle late, or
  // without its ready, then behaves as a correct one here, so such faults show
  // in their own case only.
  task automatic send_beat(input logic [127:0] header, input logic [511:0] data, output int taken_at);
    int waited;

    taken_at = -1;
    tl_hdr = header;
    tl_data = data;
    waited = 0;
    while (taken_at < 0 && waited < SEND_TIMEOUT) begin
      tl_valid = tl_ready === 1'b1;
      @(negedge core_clk);
      if (tl_valid && tl_ready === 1'b1) begin
        taken_at = cycle;
      end
      next_cycle();
      waited++;
    end
    tl_valid = 1'b0;
    next_cycle();
    if (taken_at < 0) begin
      fail($sformatf("beat to 0x%016x not taken in %0d cycles before cycle %0d", header[63:0], SEND_TIMEOUT, cycle));
    end
  endtask

  task automatic queue_fetch(input int line, output logic [511:0] data);
    bit taken;
    bit answered;
    int waited;

    qr_rsp_ready = 1'b1;
    qr_req_line = 9'(line);
    taken = 0;
    waited = 0;
    while (!taken && waited < READ_TIMEOUT) begin
      qr_req_valid = qr_req_ready === 1'b1;
      @(negedge core_clk);
      taken = qr_req_valid && qr_req_ready === 1'b1;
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
      fail($sformatf("queue read of line %0d not answered in %0d cycles", line, READ_TIMEOUT));
      data = 'x;
    end
  endtask

  // queue memory of known contents, one full local line to each queue line
  task automatic fill_queue();
    int taken_at;

    for (int q = 0; q < QUEUE_LINES; q++) begin
      send_beat(header_of({FILL_BASE + 58'(q), 6'd0}, 16, 4'hf, 4'hf, ST_LOCAL, 2'd0, 1'b1), fill_line(q), taken_at);
      queue_image[q] = fill_line(q);
    end
  endtask

  // Ingress case. Every set of contents on the port is a version; a change of
  // header or data, or a new beat, is a new version. The port monitor takes a
  // version as accepted in the cycle that ends with tl_valid and tl_ready both
  // high, and it must then be processed with exactly those contents.
  logic [127:0] version_hdr [MAX_VERSIONS];
  logic [511:0] version_data [MAX_VERSIONS];
  int version_accepted [MAX_VERSIONS];
  int version_first [MAX_VERSIONS];
  int version_low [MAX_VERSIONS];
  string version_kind [MAX_VERSIONS];
  int versions;
  int next_pair;
  int accepted_order [MAX_VERSIONS];
  int accepted_count;

  int port_version;
  bit ingress_tracking;
  bit taken_now;
  int low_offers;
  int low_changes;
  int low_withdrawals;
  bit ready_low_now;

  always @(negedge core_clk) begin
    taken_now = 0;
    ready_low_now = 0;
    if (ingress_tracking && tl_valid === 1'b1) begin
      if ($isunknown(tl_ready)) begin
        fail($sformatf("tl_ready unknown in cycle %0d", cycle));
      end
      else if (tl_ready === 1'b1) begin
        if (version_accepted[port_version] >= 0) begin
          fail($sformatf("bench offered beat %0d again after it was taken", port_version));
        end
        version_accepted[port_version] = cycle;
        accepted_order[accepted_count] = port_version;
        accepted_count++;
        taken_now = 1;
      end
      else begin
        version_low[port_version]++;
        low_offers++;
        ready_low_now = 1;
      end
    end
    else if (ingress_tracking && tl_ready === 1'b0) begin
      ready_low_now = 1;
    end
  end

  // shapes: full line, partial line, unaligned 64 bytes (two partial lines),
  // one DW, two DW across a line boundary
  task automatic shape_of(input int shape, input logic [57:0] line, output logic [127:0] header, input logic [7:0] st,
                          input logic [1:0] ph);
    case (shape % 5)
      0: header = header_of({line, 6'd0}, 16, 4'hf, 4'hf, st, ph, 1'b1);
      1: header = header_of({line, 6'h08}, 5, 4'he, 4'h7, st, ph, 1'b1);
      2: header = header_of({line, 6'h20}, 16, 4'hf, 4'hf, st, ph, 1'b1);
      3: header = header_of({line, 6'h2c}, 1, 4'h6, 4'h0, st, ph, 1'b1);
      default: header = header_of({line, 6'h3c}, 2, 4'h8, 4'h1, st, ph, 1'b1);
    endcase
  endtask

  task automatic add_version(input logic [127:0] header, input logic [511:0] data, input string kind,
                             output int version);
    version = versions;
    if (versions >= MAX_VERSIONS) begin
      fail("bench ran out of versions");
      version = MAX_VERSIONS - 1;
    end
    else begin
      versions++;
    end
    version_hdr[version] = header;
    version_data[version] = data;
    version_accepted[version] = -1;
    version_first[version] = -1;
    version_low[version] = 0;
    version_kind[version] = kind;
  endtask

  task automatic new_pair(output logic [57:0] line);
    if (next_pair >= VERSION_PAIRS) begin
      fail("bench ran out of line pairs");
    end
    line = VERSION_BASE + 58'(2 * next_pair);
    next_pair++;
  endtask

  // rotation of steering for new beats: local, slice 2, and the mixed entry,
  // whose ph picks slice 2, local, slice 4 or local
  function automatic logic [7:0] st_of(input int index);
    case (index % 4)
      0: return ST_LOCAL;
      1: return ST_EAST;
      default: return ST_MIXED;
    endcase
  endfunction

  task automatic fresh_version(input int index, input string kind, output int version);
    logic [57:0] line;
    logic [127:0] header;

    new_pair(line);
    shape_of(index, line, header, st_of(index), 2'(index / 3));
    add_version(header, payload(versions, 0), kind, version);
  endtask

  // header change: other steering or ph and another shape on the same line
  task automatic header_change(input int from, output int version);
    logic [127:0] header;
    logic [7:0] st;
    logic [1:0] ph;
    int shape;

    st = version_hdr[from][89:82];
    ph = version_hdr[from][91:90] + 2'd1;
    if (st == ST_LOCAL) begin
      st = ST_EAST;
    end
    else if (st == ST_EAST) begin
      st = ST_MIXED;
    end
    case (version_hdr[from][5:0])
      6'h00: shape = 2;
      6'h08: shape = 4;
      6'h20: shape = 3;
      6'h2c: shape = 0;
      default: shape = 1;
    endcase
    shape_of(shape, version_hdr[from][63:6], header, st, ph);
    add_version(header, version_data[from], $sformatf("header change of beat %0d", from), version);
  endtask

  // every byte changes
  int data_changes;

  task automatic data_change(input int from, output int version);
    data_changes++;
    add_version(version_hdr[from], version_data[from] ^ {64{8'(2 * data_changes + 1)}},
                $sformatf("data change of beat %0d", from), version);
  endtask

  // address change: the same beat moved to a line pair of its own
  task automatic address_change(input int from, output int version);
    logic [57:0] line;
    logic [127:0] header;

    new_pair(line);
    header = version_hdr[from];
    header[63:6] = line;
    add_version(header, version_data[from], $sformatf("address change of beat %0d", from), version);
  endtask

  task automatic put(input int version, input bit valid);
    port_version = version;
    tl_valid = valid;
    tl_hdr = version_hdr[version];
    tl_data = version_data[version];
    if (version_first[version] < 0) begin
      version_first[version] = cycle;
    end
  endtask

  // One cycle of the handshake script. n: new beat, h: header change,
  // d: data change, a: address change, all with tl_valid high; w: tl_valid low
  // with the contents kept; x: tl_valid low with new contents; s: the beat
  // kept with tl_valid high until taken.
  int script_index;

  task automatic script_step(input byte op);
    int version;
    int from;

    from = port_version;
    case (op)
      "h": begin
        header_change(from, version);
        put(version, 1'b1);
      end
      "d": begin
        data_change(from, version);
        put(version, 1'b1);
      end
      "a": begin
        address_change(from, version);
        put(version, 1'b1);
      end
      "w": begin
        put(from, 1'b0);
      end
      "x": begin
        script_index++;
        fresh_version(script_index, "beat offered with tl_valid low", version);
        put(version, 1'b0);
      end
      "s": begin
        put(from, 1'b1);
      end
      default: begin
        script_index++;
        fresh_version(script_index, "new beat", version);
        put(version, 1'b1);
      end
    endcase
  endtask

  // one step per cycle; a step that would offer a beat the port already took
  // offers a new one instead
  task automatic run_script(input string ops, input bit while_low);
    byte op;

    for (int i = 0; i < ops.len(); i++) begin
      op = ops[i];
      if ((op == "s" || op == "w") && version_accepted[port_version] >= 0) begin
        op = op == "s" ? "n" : "x";
      end
      if (while_low && version_accepted[port_version] < 0 && tl_valid && (op == "h" || op == "d" || op == "a")) begin
        low_changes++;
      end
      if (while_low && version_accepted[port_version] < 0 && tl_valid && (op == "w" || op == "x")) begin
        low_withdrawals++;
      end
      script_step(op);
      @(negedge core_clk);
      next_cycle();
    end
  endtask

  // Each episode holds the credit return of one line to slice 1, sends a beat
  // to the same line, which must wait for that entry (Interface, Order and
  // throughput), and streams beats until tl_ready falls. The script then
  // offers, changes and withdraws beats while tl_ready is low, the return is
  // released, and beats keep changing every cycle while the front drains.
  task automatic ingress_episode(input int episode, input int hitter_shape, input logic [7:0] hitter_st,
                                 input string low_script, input string drain_script);
    logic [57:0] line;
    logic [127:0] header;
    int blocker;
    int hitter;
    int waited;
    int offers_before;
    int changes_before;
    int withdrawals_before;
    string name;

    name = $sformatf("ingress episode %0d", episode);
    offers_before = low_offers;
    changes_before = low_changes;
    withdrawals_before = low_withdrawals;
    return_budget[SLICE_BLOCK] = 0;

    new_pair(line);
    add_version(header_of({line, 6'd0}, 16, 4'hf, 4'hf, ST_BLOCK, 2'd0, 1'b1), payload(versions, 0),
                "line to slice 1 with its credit held", blocker);
    put(blocker, 1'b1);
    waited = 0;
    while (version_accepted[blocker] < 0 && waited < SEND_TIMEOUT) begin
      next_cycle();
      waited++;
    end
    shape_of(hitter_shape, line, header, hitter_st, 2'd0);
    add_version(header, payload(versions, 0), "beat to the held line", hitter);
    put(hitter, 1'b1);
    waited = 0;
    while (version_accepted[hitter] < 0 && waited < SEND_TIMEOUT) begin
      next_cycle();
      waited++;
    end
    if (version_accepted[blocker] < 0 || version_accepted[hitter] < 0) begin
      fail($sformatf("setup: %s: first two beats not taken", name));
    end

    // stream until a beat finds tl_ready low
    waited = 0;
    script_step("n");
    forever begin
      @(negedge core_clk);
      if (ready_low_now && tl_valid && !taken_now) begin
        break;
      end
      next_cycle();
      waited++;
      if (waited >= FILL_TIMEOUT) begin
        break;
      end
      script_step(taken_now ? "n" : "s");
    end
    if (waited >= FILL_TIMEOUT) begin
      fail($sformatf("setup: %s: tl_ready still high %0d cycles after the hit", name, FILL_TIMEOUT));
    end
    next_cycle();

    run_script(low_script, 1'b1);
    return_budget[SLICE_BLOCK] = 1;
    run_script(drain_script, 1'b0);
    tl_valid = 1'b0;
    repeat (DRAIN_CYCLES) next_cycle();

    if (low_offers - offers_before < 4 || low_changes - changes_before < 3 || low_withdrawals - withdrawals_before < 1)
    begin
      fail($sformatf("setup: %s: %0d offers, %0d changes and %0d withdrawals with tl_ready low", name,
                     low_offers - offers_before, low_changes - changes_before, low_withdrawals - withdrawals_before));
    end
    $display("ingress episode %0d: %0d beats offered with tl_ready low, %0d changed and %0d withdrawn there, %0d taken so far",
             episode, low_offers - offers_before, low_changes - changes_before, low_withdrawals - withdrawals_before,
             accepted_count);
  endtask

  function automatic string never_taken(input int v);
    if (version_low[v] > 0) begin
      return $sformatf("offered from cycle %0d while tl_ready was low, never taken", version_first[v]);
    end
    return $sformatf("on the port from cycle %0d with tl_valid low, never taken", version_first[v]);
  endfunction

  // which beat, taken or not, produced a line at the egress port. A task,
  // because Icarus crashes when a function calls cut from its loops.
  task automatic east_origin(input int index, output string text);
    bit found;

    text = "from no beat offered";
    found = 0;
    for (int v = 0; v < versions && !found; v++) begin
      for (int part = 0; part < line_count(version_hdr[v]); part++) begin
        cut(version_hdr[v], version_data[v], part);
        if (!found && cut_line == east_line[index] && cut_enables == east_be[index] && cut_bytes == east_data[index]
            && destination_of(version_hdr[v]) == 32'(east_dest[index])) begin
          if (version_accepted[v] >= 0) begin
            text = $sformatf("of beat %0d (%s) taken in cycle %0d", v, version_kind[v], version_accepted[v]);
          end
          else begin
            text = $sformatf("of beat %0d (%s), %s", v, version_kind[v], never_taken(v));
            found = 1;
          end
        end
      end
    end
  endtask

  int ingress_before [16];
  int ingress_after [16];
  bit east_matched [MAX_EAST];
  bit queue_touched [QUEUE_LINES];
  logic [511:0] queue_expected [QUEUE_LINES];

  task automatic check_ingress(input int east_first);
    logic [57:0] line;
    logic [63:0] enables;
    logic [511:0] bytes;
    logic [511:0] data;
    int east_lines;
    int full_lines;
    int partial_lines;
    int found;
    int q;
    int v;
    int value;
    string origin;

    for (int i = east_first; i < east_count; i++) begin
      east_matched[i] = 0;
    end
    for (q = 0; q < QUEUE_LINES; q++) begin
      queue_touched[q] = 0;
      queue_expected[q] = queue_image[q];
    end
    for (v = 0; v < versions; v++) begin
      for (int part = 0; part < line_count(version_hdr[v]); part++) begin
        cut(version_hdr[v], version_data[v], part);
        line = cut_line;
        enables = cut_enables;
        bytes = cut_bytes;
        if (destination_of(version_hdr[v]) == LOCAL) begin
          queue_touched[line[8:0]] = 1;
        end
      end
    end

    // every taken beat, in order, at the egress port or in queue memory
    east_lines = 0;
    full_lines = 0;
    partial_lines = 0;
    for (int k = 0; k < accepted_count; k++) begin
      v = accepted_order[k];
      for (int part = 0; part < line_count(version_hdr[v]); part++) begin
        cut(version_hdr[v], version_data[v], part);
        line = cut_line;
        enables = cut_enables;
        bytes = cut_bytes;
        if (destination_of(version_hdr[v]) == LOCAL) begin
          queue_expected[line[8:0]] = merged(queue_expected[line[8:0]], enables, bytes);
          if (enables == '1) begin
            full_lines++;
          end
          else begin
            partial_lines++;
          end
        end
        else begin
          east_lines++;
          found = -1;
          for (int i = east_first; i < east_count && found < 0; i++) begin
            if (!east_matched[i] && east_line[i] == line && east_be[i] == enables && east_data[i] == bytes
                && 32'(east_dest[i]) == destination_of(version_hdr[v]) && east_ph[i] == version_hdr[v][91:90]) begin
              found = i;
            end
          end
          if (found >= 0) begin
            east_matched[found] = 1;
          end
          else begin
            mismatch($sformatf("ingress: beat %0d (%s) taken in cycle %0d: line 0x%015x to slice %0d never left east",
                               v, version_kind[v], version_accepted[v], line, destination_of(version_hdr[v])));
          end
        end
      end
    end

    // nothing else at the egress port
    for (int i = east_first; i < east_count; i++) begin
      if (!east_matched[i]) begin
        east_origin(i, origin);
        mismatch($sformatf("ingress: line 0x%015x to slice %0d in cycle %0d is a line %s", east_line[i], east_dest[i],
                           east_cycle[i], origin));
      end
    end

    // queue memory: the fill, with exactly the taken beats' local lines merged
    for (q = 0; q < QUEUE_LINES; q++) begin
      if (queue_touched[q]) begin
        queue_fetch(q, data);
        if (data !== queue_expected[q]) begin
          origin = "";
          for (v = 0; v < versions && origin == ""; v++) begin
            for (int part = 0; part < line_count(version_hdr[v]); part++) begin
              cut(version_hdr[v], version_data[v], part);
        line = cut_line;
        enables = cut_enables;
        bytes = cut_bytes;
              if (destination_of(version_hdr[v]) == LOCAL && line[8:0] == q && version_accepted[v] < 0
                  && (data & byte_mask(enables)) == (bytes & byte_mask(enables))) begin
                origin = $sformatf(", with the bytes of beat %0d (%s), %s", v, version_kind[v], never_taken(v));
              end
            end
          end
          mismatch($sformatf("ingress: queue line %0d differs from the fill merged with the taken beats in bytes 0x%016x%s",
                             q, byte_difference(data, queue_expected[q]), origin));
        end
        queue_image[q] = data;
      end
    end

    for (int i = 0; i < 16; i++) begin
      read_counter(i, value);
      ingress_after[i] = value;
    end
    check_count("ingress", BEATS_ACCEPTED, ingress_after[BEATS_ACCEPTED] - ingress_before[BEATS_ACCEPTED], accepted_count);
    check_count("ingress", BEATS_MALFORMED, ingress_after[BEATS_MALFORMED] - ingress_before[BEATS_MALFORMED], 0);
    check_count("ingress", LINES_EAST, ingress_after[LINES_EAST] - ingress_before[LINES_EAST], east_lines);
    check_count("ingress", LINES_LOCAL_FULL, ingress_after[LINES_LOCAL_FULL] - ingress_before[LINES_LOCAL_FULL],
                full_lines);
    check_count("ingress", LINES_LOCAL_PARTIAL,
                ingress_after[LINES_LOCAL_PARTIAL] - ingress_before[LINES_LOCAL_PARTIAL], partial_lines);
    $display("ingress: %0d beats on the port, %0d taken, %0d east lines and %0d local lines (%0d full) checked",
             versions, accepted_count, east_lines, full_lines + partial_lines, full_lines);
  endtask

  function automatic logic [63:0] byte_difference(input logic [511:0] seen, input logic [511:0] expected);
    logic [63:0] bytes;

    for (int k = 0; k < 64; k++) begin
      bytes[k] = seen[8 * k +: 8] !== expected[8 * k +: 8];
    end
    return bytes;
  endfunction

  function automatic void check_count(input string name, input int index, input int delta, input int expected);
    if (delta != expected) begin
      mismatch($sformatf("%s: %s rose by %0d, expected %0d", name, counter_name(index), delta, expected));
    end
  endfunction

  task automatic ingress_case();
    int value;
    int east_first;

    for (int i = 0; i < 16; i++) begin
      read_counter(i, value);
      ingress_before[i] = value;
    end
    east_first = east_count;
    ingress_tracking = 1;
    port_version = 0;
    ingress_episode(0, 0, ST_LOCAL, "hdwxnhwnaw", "nnhdnwnxnndhnanwnnxnndnn");
    ingress_episode(1, 1, ST_EAST, "dhaxwnwhd", "hnwnndxnahnnwdnnnxhnnnd");
    ingress_episode(2, 2, ST_LOCAL, "awhdxnwdhw", "dnxnhwnndannxnnhdwnnnx");
    ingress_tracking = 0;
    wait_returns(200);
    repeat (DRAIN_CYCLES) next_cycle();
    check_ingress(east_first);
  endtask

  // Queue read case. Requests change every cycle, taken or not. The port
  // monitor takes a request as accepted in the cycle that ends with
  // qr_req_valid and qr_req_ready both high, and the responses must be
  // exactly those lines, in that order.
  bit read_tracking;
  bit request_taken_now;
  bit request_low_now;
  int request_line [MAX_REQUESTS];
  int request_cycle [MAX_REQUESTS];
  int requests;
  int response_count;
  int response_cycle [MAX_REQUESTS];
  logic [511:0] response_data [MAX_REQUESTS];
  int read_low_offers;
  int read_low_changes;
  int read_low_withdrawals;
  int low_offer_line [MAX_REQUESTS];
  int low_offer_cycle [MAX_REQUESTS];

  always @(negedge core_clk) begin
    request_taken_now = 0;
    request_low_now = 0;
    if (read_tracking) begin
      if ($isunknown(qr_req_ready) || $isunknown(qr_rsp_valid)) begin
        fail($sformatf("qr_req_ready %b and qr_rsp_valid %b in cycle %0d", qr_req_ready, qr_rsp_valid, cycle));
      end
      request_low_now = qr_req_ready === 1'b0;
      if (qr_req_valid === 1'b1 && qr_req_ready === 1'b1) begin
        if (requests < MAX_REQUESTS) begin
          request_line[requests] = qr_req_line;
          request_cycle[requests] = cycle;
          requests++;
        end
        request_taken_now = 1;
      end
      else if (qr_req_valid === 1'b1) begin
        if (read_low_offers < MAX_REQUESTS) begin
          low_offer_line[read_low_offers] = qr_req_line;
          low_offer_cycle[read_low_offers] = cycle;
        end
        read_low_offers++;
      end
      if (qr_rsp_valid === 1'b1 && qr_rsp_ready === 1'b1) begin
        if (response_count < MAX_REQUESTS) begin
          response_cycle[response_count] = cycle;
          response_data[response_count] = qr_rsp_data;
          response_count++;
        end
      end
    end
  end

  int pool_step;

  function automatic int pool_line();
    pool_step++;
    return READ_POOL_FIRST + (pool_step * 37) % READ_POOL;
  endfunction

  // One cycle of the request script. n and c: another line with
  // qr_req_valid high; w: qr_req_valid low with the line kept; x: low with
  // another line; s: the request kept until taken. The second string gives
  // qr_rsp_ready for each cycle, low where it is "0" or has ended.
  task automatic read_script(input string ops, input string ready_pattern, input bit while_low);
    byte op;
    bit open;

    for (int i = 0; i < ops.len(); i++) begin
      op = ops[i];
      open = qr_req_valid && !request_taken_now;
      if ((op == "s" || op == "w") && !open) begin
        op = op == "s" ? "n" : "x";
      end
      if (while_low && open && (op == "c" || op == "n")) begin
        read_low_changes++;
      end
      if (while_low && open && (op == "w" || op == "x")) begin
        read_low_withdrawals++;
      end
      case (op)
        "w": qr_req_valid = 1'b0;
        "x": begin
          qr_req_valid = 1'b0;
          qr_req_line = 9'(pool_line());
        end
        "s": qr_req_valid = 1'b1;
        default: begin
          qr_req_valid = 1'b1;
          qr_req_line = 9'(pool_line());
        end
      endcase
      qr_rsp_ready = i < ready_pattern.len() && ready_pattern[i] == "1";
      @(negedge core_clk);
      next_cycle();
    end
  endtask

  function automatic int line_of_data(input logic [511:0] data);
    for (int q = 0; q < QUEUE_LINES; q++) begin
      if (queue_image[q] === data) begin
        return q;
      end
    end
    return -1;
  endfunction

  // the last offer of a line with qr_req_ready low before a response
  task automatic low_note(input int line, input int response_at, output string note);
    int last;

    last = -1;
    for (int k = 0; k < read_low_offers && k < MAX_REQUESTS; k++) begin
      if (low_offer_line[k] == line && low_offer_cycle[k] < response_at) begin
        last = low_offer_cycle[k];
      end
    end
    note = "";
    if (last >= 0) begin
      note = $sformatf(", offered in cycle %0d with qr_req_ready low", last);
    end
  endtask

  task automatic queue_read_case();
    int reads_before;
    int reads_after;
    int waited;
    int line;
    string note;

    read_counter(QUEUE_READS, reads_before);
    requests = 0;
    response_count = 0;
    read_tracking = 1;
    qr_rsp_ready = 1'b0;

    // requests with qr_rsp_ready low until qr_req_ready falls
    qr_req_valid = 1'b1;
    qr_req_line = 9'(pool_line());
    waited = 0;
    forever begin
      @(negedge core_clk);
      if (request_low_now) begin
        break;
      end
      next_cycle();
      waited++;
      if (waited >= FILL_TIMEOUT) begin
        break;
      end
      if (request_taken_now) begin
        qr_req_line = 9'(pool_line());
      end
    end
    if (waited >= FILL_TIMEOUT) begin
      fail($sformatf("setup: queue read: qr_req_ready still high after %0d cycles with qr_rsp_ready low", waited));
    end
    next_cycle();

    read_script("cccwxncwncwx", "", 1'b1);
    read_script("ncnwcnnxccnwnnccxnwcnnnccwnncxnccnnwncnncxnnncc",
                "0010000100100010001000100001010001000100010001001", 1'b0);
    read_script("nnwncnnxcnnncwnn", "1111111111111111", 1'b0);
    qr_req_valid = 1'b0;
    qr_rsp_ready = 1'b1;
    waited = 0;
    while (waited < 40) begin
      next_cycle();
      waited++;
    end
    read_tracking = 0;

    for (int i = 0; i < response_count; i++) begin
      line = line_of_data(response_data[i]);
      low_note(line, response_cycle[i], note);
      if (i >= requests) begin
        mismatch($sformatf("queue read: response %0d in cycle %0d has no accepted request, it carries line %0d%s", i,
                           response_cycle[i], line, note));
      end
      else if (response_data[i] !== queue_image[request_line[i]]) begin
        mismatch($sformatf("queue read: response %0d in cycle %0d carries line %0d%s, expected line %0d accepted in cycle %0d",
                           i, response_cycle[i], line, note, request_line[i], request_cycle[i]));
      end
    end
    if (response_count < requests) begin
      mismatch($sformatf("queue read: %0d of %0d accepted requests answered", response_count, requests));
    end
    read_counter(QUEUE_READS, reads_after);
    check_count("queue read", QUEUE_READS, reads_after - reads_before, requests);
    if (read_low_offers < 4 || read_low_changes < 3 || read_low_withdrawals < 1) begin
      fail($sformatf("setup: queue read: %0d offers, %0d changes and %0d withdrawals with qr_req_ready low",
                     read_low_offers, read_low_changes, read_low_withdrawals));
    end
    $display("queue read: %0d requests offered with qr_req_ready low, %0d changed and %0d withdrawn there, %0d accepted, %0d answered",
             read_low_offers, read_low_changes, read_low_withdrawals, requests, response_count);
  endtask

  // Clock stop case. The block is brought to idle as the Interface defines
  // it, with the last credit return in the cycle before the stop, so the
  // return is still to be judged when core_clk stops.
  bit stopped;
  int axi_edges_stopped;
  int core_edges_stopped;
  int phase_changes_stopped;
  int axi_rises_after;
  bit counting_after;

  always @(posedge axi_clk or negedge axi_clk) begin
    if (stopped) begin
      axi_edges_stopped++;
    end
  end

  always @(posedge axi_clk) begin
    if (counting_after) begin
      axi_rises_after++;
    end
  end

  always @(core_clk) begin
    if (stopped) begin
      core_edges_stopped++;
    end
  end

  always @(axi_clk_phase) begin
    if (stopped) begin
      phase_changes_stopped++;
    end
  end

  int stop_east_first;
  int stop_expected_east;
  int full_written;
  int partial_written;

  task automatic stop_send(input logic [127:0] header, input logic [511:0] data, input int destination);
    logic [57:0] line;
    logic [63:0] enables;
    logic [511:0] bytes;
    int taken_at;

    send_beat(header, data, taken_at);
    if (destination < 0) begin
      return;
    end
    for (int part = 0; part < line_count(header); part++) begin
      cut(header, data, part);
      line = cut_line;
      enables = cut_enables;
      bytes = cut_bytes;
      if (destination == LOCAL) begin
        queue_image[line[8:0]] = merged(queue_image[line[8:0]], enables, bytes);
        if (enables == '1) begin
          full_written++;
        end
        else begin
          partial_written++;
        end
      end
      else begin
        stop_expected_east++;
      end
    end
  endtask

  task automatic check_register(input string name, input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;

    axi_read(address, value);
    if (value !== expected) begin
      mismatch($sformatf("clock stop: %s reads 0x%08x after the restart, expected 0x%08x", name, value, expected));
    end
  endtask

  task automatic wait_slice_lines(input int slice, input int count, input int limit);
    int waited;

    waited = 0;
    while (east_slice_count[slice] < count && waited < limit) begin
      next_cycle();
      waited++;
    end
  endtask

  int stop_before [16];

  task automatic clock_stop_case();
    logic [31:0] value;
    logic [511:0] data;
    int expected_count;
    int full_before;
    int partial_before;
    int count;
    int stop_cycle;
    int burst_start;
    int burst_taken;
    int before_return;
    int phase_before;
    int phase_after;
    int lines_before;
    int beat;
    time stop_time;
    time restart_time;

    // a write dropped with STEER_EN low, then registers and tables away from
    // their reset values
    axi_write(ADDR_CTRL, 32'd0);
    repeat (4) next_cycle();
    stop_send(header_of({STOP_BASE + 58'(1005), 6'd0}, 16, 4'hf, 4'hf, ST_LOCAL, 2'd0, 1'b1), payload(685, 13), -1);
    axi_write(ADDR_CTRL, CTRL_STOP);
    write_st(ST_BURST, st_word(SLICE_BURST, SLICE_BURST, SLICE_BURST, SLICE_BURST, 1'b1, 19'h2_a5c3));
    write_st(ST_SPREAD, st_word(SLICE_FORCE, LOCAL, SLICE_BURST, 0, 1'b1, 19'h1_3579));
    write_st(ST_INVALID, st_word(SLICE_BURST, SLICE_BURST, SLICE_BURST, SLICE_BURST, 1'b0, 19'h7_0f0f));
    axi_write(ADDR_PASID + 12'(8 * PASID_FORCE) + 12'd4, {30'd0, PASID_FORCE_ENTRY[33:32]});
    axi_write(ADDR_PASID + 12'(8 * PASID_FORCE), PASID_FORCE_ENTRY[31:0]);
    repeat (4) next_cycle();

    // traffic of every kind that leaves state: queue lines, east lines to
    // four slices, counted events, queue reads and a dropped credit return
    read_counter(LINES_LOCAL_FULL, full_before);
    read_counter(LINES_LOCAL_PARTIAL, partial_before);
    full_written = 0;
    partial_written = 0;
    stop_east_first = east_count;
    stop_expected_east = 0;
    for (int slice = 0; slice < SLICES; slice++) begin
      east_slice_count[slice] = 0;
    end
    return_budget[SLICE_BURST] = 0;
    for (int k = 0; k < STOP_FULL; k++) begin
      stop_send(header_of({STOP_BASE + 58'(STOP_FULL_FIRST + k), 6'd0}, 16, 4'hf, 4'hf, ST_LOCAL, 2'd0, 1'b1),
                payload(600 + k, 9), LOCAL);
    end
    for (int k = 0; k < STOP_PARTIAL; k++) begin
      stop_send(header_of({STOP_BASE + 58'(STOP_PARTIAL_FIRST + k), 6'(4 * (k % 8))}, 3 + k % 5, 4'hd, 4'hb, ST_SPREAD,
                          2'd1, 1'b1), payload(640 + k, 10), LOCAL);
    end
    stop_send(header_of({STOP_BASE + 58'(STOP_INVALID_LINE), 6'h10}, 4, 4'hf, 4'h3, ST_INVALID, 2'd2, 1'b1),
              payload(660, 11), LOCAL);
    for (int k = 0; k < STOP_BURST_LINES; k++) begin
      stop_send(header_of({BURST_BASE + 58'(k), 6'd0}, 16, 4'hf, 4'hf, ST_BURST, 2'(k), 1'b1), payload(670 + k, 12),
                SLICE_BURST);
    end
    stop_send(header_of({STOP_BASE + 58'(1000), 6'd0}, 8, 4'hf, 4'hf, ST_SPREAD, 2'd0, 1'b1), payload(680, 13),
              SLICE_FORCE);
    stop_send(header_of({STOP_BASE + 58'(1001), 6'd0}, 16, 4'hf, 4'hf, 8'h00, 2'd0, 1'b0), payload(681, 13),
              SLICE_DEFAULT);
    stop_send(with_pasid(header_of({STOP_BASE + 58'(1002), 6'd0}, 16, 4'hf, 4'hf, 8'h00, 2'd0, 1'b0),
                         {PASID_TAG ^ 12'h001, PASID_FORCE}), payload(682, 13), SLICE_DEFAULT);
    stop_send(with_pasid(header_of({STOP_BASE + 58'(1003), 6'd0}, 16, 4'hf, 4'hf, ST_LOCAL, 2'd0, 1'b1),
                         {PASID_TAG, PASID_FORCE}), payload(683, 13), SLICE_FORCE);
    stop_send(header_of({STOP_BASE + 58'(1004), 6'd0}, 0, 4'hf, 4'h0, ST_LOCAL, 2'd0, 1'b1), payload(684, 13), -1);
    for (int k = 0; k < 4; k++) begin
      queue_fetch(READ_POOL_FIRST + k, data);
      if (data !== queue_image[READ_POOL_FIRST + k]) begin
        fail($sformatf("setup: clock stop: queue line %0d differs before the stop", READ_POOL_FIRST + k));
      end
    end
    repeat (20) next_cycle();
    spurious_dest = 3'(SLICE_EAST);
    spurious_tag = east_tag[east_count - 1];
    spurious_return = 1;
    wait_returns(100);
    repeat (20) next_cycle();

    // idle but for the held returns, every local line written
    read_counter(LINES_LOCAL_FULL, count);
    if (count - full_before != full_written) begin
      fail($sformatf("setup: clock stop: %0d full local lines written before the stop, expected %0d",
                     count - full_before, full_written));
    end
    read_counter(LINES_LOCAL_PARTIAL, count);
    if (count - partial_before != partial_written) begin
      fail($sformatf("setup: clock stop: %0d partial local lines written before the stop, expected %0d",
                     count - partial_before, partial_written));
    end
    if (east_count - stop_east_first != stop_expected_east) begin
      fail($sformatf("setup: clock stop: %0d east lines before the stop, expected %0d", east_count - stop_east_first,
                     stop_expected_east));
    end
    axi_read(ADDR_STATUS, value);
    if (value !== {18'd0, 6'(STOP_BURST_LINES), 8'd0}) begin
      fail($sformatf("setup: clock stop: STATUS 0x%08x with %0d returns held", value, STOP_BURST_LINES));
    end

    // staging registers: PASID_HI of a read kept, and of a write staged
    axi_read(ADDR_PASID + 12'(8 * PASID_FORCE), value);
    axi_write(ADDR_PASID + 12'(8 * PASID_STAGED) + 12'd4, {30'd0, STAGED_HIGH});
    for (int i = 0; i < 16; i++) begin
      read_counter(i, count);
      stop_before[i] = count;
    end
    $display("clock stop: counters 0 to 15 before the stop: %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
             stop_before[0], stop_before[1], stop_before[2], stop_before[3], stop_before[4], stop_before[5],
             stop_before[6], stop_before[7], stop_before[8], stop_before[9], stop_before[10], stop_before[11],
             stop_before[12], stop_before[13], stop_before[14], stop_before[15]);

    // the held returns back to back, and core_clk stopped low right after the
    // edge that takes the last
    return_budget[SLICE_BURST] = STOP_BURST_LINES;
    while (open_returns(SLICE_BURST) > 0 || cr_valid !== 1'b1) begin
      @(negedge core_clk);
      if (open_returns(SLICE_BURST) == 0 && cr_valid === 1'b1) begin
        break;
      end
      next_cycle();
    end
    @(posedge core_clk);
    @(negedge core_clk);
    phase_before = axi_clk_phase;
    stop_cycle = cycle;
    stop_time = $time;
    clock_run = 0;
    #0.1;
    stopped = 1;

    // inputs that no handshake qualifies change while the clock is stopped
    for (int step = 1; step <= 4; step++) begin
      #(STOP_PERIODS * 10 / 5);
      tl_hdr = header_of({STOP_BASE + 58'(2000 + step), 6'd0}, 16, 4'hf, 4'hf, ST_BURST, 2'd0, 1'b1);
      tl_data = payload(700 + step, 14);
      cr_dest = 3'(step);
      cr_tag = 6'(step * 11);
      qr_req_line = 9'(step * 97);
      qr_rsp_ready = step[0];
      s_axil_awaddr = 12'h004;
      s_axil_wdata = 32'(step);
      s_axil_araddr = 12'h100;
      s_axil_bready = step[0];
      s_axil_rready = !step[0];
    end
    #(STOP_PERIODS * 10 / 5);
    qr_rsp_ready = 1'b1;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    stopped = 0;
    clock_run = 1;
    @(posedge core_clk);
    restart_time = $time;
    @(negedge core_clk);
    phase_after = axi_clk_phase;
    axi_rises_after = 0;
    counting_after = 1;
    repeat (8) next_cycle();
    counting_after = 0;
    $display("clock stop: core_clk low for %0d ns from the falling edge in cycle %0d, the last of %0d credit returns taken in the cycle before",
             restart_time - stop_time, stop_cycle, STOP_BURST_LINES);

    if (core_edges_stopped != 0) begin
      fail($sformatf("setup: clock stop: %0d core_clk edges while stopped", core_edges_stopped));
    end
    if (axi_edges_stopped != 0) begin
      mismatch($sformatf("clock stop: axi_clk had %0d edges while core_clk was stopped", axi_edges_stopped));
    end
    if (phase_changes_stopped != 0) begin
      mismatch($sformatf("clock stop: axi_clk_phase changed %0d times while core_clk was stopped", phase_changes_stopped));
    end
    if (phase_after !== !phase_before || axi_rises_after != 4) begin
      mismatch($sformatf("clock stop: axi_clk_phase %0d before the stop and %0d in the first cycle after, %0d rising edges of axi_clk in the first 8 cycles",
                         phase_before, phase_after, axi_rises_after));
    end

    // counters as before the returns, which add to CREDIT_RETURNS alone
    for (int i = 0; i < 16; i++) begin
      read_counter(i, count);
      expected_count = stop_before[i] + (i == CREDIT_RETURNS ? STOP_BURST_LINES : 0);
      if (count != expected_count) begin
        mismatch($sformatf("clock stop: %s is %0d after the restart, expected %0d", counter_name(i), count,
                           expected_count));
      end
    end
    check_register("ID", ADDR_ID, ID_VALUE);
    check_register("CTRL", ADDR_CTRL, CTRL_STOP);
    check_register("STATUS", ADDR_STATUS, 32'd0);
    check_register("PASID_HI after the PASID_LO read before the stop", ADDR_PASID + 12'(8 * PASID_FORCE) + 12'd4,
                   {30'd0, PASID_FORCE_ENTRY[33:32]});
    check_register($sformatf("ST_ENTRY[0x%02x]", ST_BURST), ADDR_ST_ENTRY + 12'(4 * ST_BURST), st_image[ST_BURST]);
    check_register($sformatf("ST_ENTRY[0x%02x]", ST_SPREAD), ADDR_ST_ENTRY + 12'(4 * ST_SPREAD), st_image[ST_SPREAD]);
    check_register($sformatf("ST_ENTRY[0x%02x]", ST_INVALID), ADDR_ST_ENTRY + 12'(4 * ST_INVALID), st_image[ST_INVALID]);
    check_register($sformatf("ST_ENTRY[0x%02x]", ST_LOCAL), ADDR_ST_ENTRY + 12'(4 * ST_LOCAL), st_image[ST_LOCAL]);
    check_register($sformatf("PASID_LO[0x%02x]", PASID_FORCE), ADDR_PASID + 12'(8 * PASID_FORCE),
                   PASID_FORCE_ENTRY[31:0]);
    axi_write(ADDR_PASID + 12'(8 * PASID_STAGED), PASID_STAGED_LOW);
    check_register($sformatf("PASID_LO[0x%02x]", PASID_STAGED), ADDR_PASID + 12'(8 * PASID_STAGED), PASID_STAGED_LOW);
    check_register($sformatf("PASID_HI after PASID_LO[0x%02x], written with the bits staged before the stop",
                             PASID_STAGED), ADDR_PASID + 12'(8 * PASID_STAGED) + 12'd4, {30'd0, STAGED_HIGH});

    // queue memory as written before the stop
    for (int q = READ_POOL_FIRST; q < QUEUE_LINES; q++) begin
      queue_fetch(q, data);
      if (data !== queue_image[q]) begin
        mismatch($sformatf("clock stop: queue line %0d differs in bytes 0x%016x after the restart", q,
                           byte_difference(data, queue_image[q])));
      end
    end

    // CTRL and both tables steer as before the stop
    lines_before = east_count;
    stop_send(header_of({STOP_BASE + 58'(1010), 6'd0}, 16, 4'hf, 4'hf, 8'h00, 2'd0, 1'b0), payload(690, 15),
              SLICE_DEFAULT);
    stop_send(with_pasid(header_of({STOP_BASE + 58'(1011), 6'd0}, 16, 4'hf, 4'hf, ST_LOCAL, 2'd0, 1'b1),
                         {PASID_TAG, PASID_FORCE}), payload(691, 15), SLICE_FORCE);
    stop_send(header_of({STOP_BASE + 58'(AFTER_INVALID_LINE), 6'd0}, 16, 4'hf, 4'hf, ST_INVALID, 2'd3, 1'b1),
              payload(692, 15), LOCAL);
    stop_send(header_of({STOP_BASE + 58'(1012), 6'd0}, 16, 4'hf, 4'hf, ST_SPREAD, 2'd0, 1'b1), payload(693, 15),
              SLICE_FORCE);
    wait_returns(60);
    repeat (10) next_cycle();
    if (east_count - lines_before != 3 || east_dest[lines_before] != SLICE_DEFAULT
        || east_dest[lines_before + 1] != SLICE_FORCE || east_dest[lines_before + 2] != SLICE_FORCE) begin
      mismatch($sformatf("clock stop: beats after the restart through DEFAULT_DEST, the PASID entry and ST_ENTRY[0x%02x] gave %0d east lines, to slices %0d, %0d and %0d, expected 3, to %0d, %0d and %0d",
                         ST_SPREAD, east_count - lines_before, east_dest[lines_before], east_dest[lines_before + 1],
                         east_dest[lines_before + 2], SLICE_DEFAULT, SLICE_FORCE, SLICE_FORCE));
    end
    queue_fetch(AFTER_INVALID_LINE, data);
    if (data !== queue_image[AFTER_INVALID_LINE]) begin
      mismatch($sformatf("clock stop: beat after the restart through the invalid ST_ENTRY[0x%02x] with ST_INVALID_LOCAL did not reach queue line %0d",
                         ST_INVALID, AFTER_INVALID_LINE));
    end

    // a full burst to slice 3 goes as far as its 16 credits
    return_budget[SLICE_BURST] = 0;
    east_slice_count[SLICE_BURST] = 0;
    burst_start = cycle;
    for (beat = 0; beat < BURST; beat++) begin
      send_beat(header_of({BURST_BASE + 58'(100 + beat), 6'd0}, 16, 4'hf, 4'hf, ST_BURST, 2'(beat), 1'b1),
                payload(720 + beat, 16), burst_taken);
    end
    repeat (BURST_SETTLE) next_cycle();
    before_return = east_slice_count[SLICE_BURST];
    if (east_slice_count[SLICE_BURST] != CREDITS) begin
      mismatch($sformatf("clock stop: burst of %0d lines to slice %0d from cycle %0d: %0d left with no credit returned, expected %0d",
                         BURST, SLICE_BURST, burst_start, east_slice_count[SLICE_BURST], CREDITS));
    end
    return_budget[SLICE_BURST] = 1;
    wait_slice_lines(SLICE_BURST, BURST, BURST_SETTLE);
    if (east_slice_count[SLICE_BURST] != BURST) begin
      mismatch($sformatf("clock stop: burst to slice %0d: %0d of %0d lines left after one credit return, expected all",
                         SLICE_BURST, east_slice_count[SLICE_BURST], BURST));
    end
    return_budget[SLICE_BURST] = UNLIMITED;
    wait_slice_lines(SLICE_BURST, BURST, 4 * BURST_SETTLE);
    if (east_slice_count[SLICE_BURST] != BURST) begin
      fail($sformatf("clock stop: burst to slice %0d: %0d of %0d lines left with every return given",
                     SLICE_BURST, east_slice_count[SLICE_BURST], BURST));
    end
    wait_returns(100);
    $display("clock stop: burst of %0d lines to slice %0d, %0d left before a credit came back", BURST, SLICE_BURST,
             before_return);
  endtask

  initial begin
    #1ms;
    $display("HANDSHAKE FAIL: time-out in cycle %0d", cycle);
    $fatal(1, "time-out");
  end

  initial begin
    int waited;

    failures = 0;
    mismatches = 0;
    monitoring = 0;
    east_count = 0;
    oldest_open = 0;
    spurious_return = 0;
    versions = 0;
    next_pair = 0;
    accepted_count = 0;
    ingress_tracking = 0;
    read_tracking = 0;
    stopped = 0;
    counting_after = 0;
    axi_edges_stopped = 0;
    core_edges_stopped = 0;
    phase_changes_stopped = 0;
    script_index = 0;
    data_changes = 0;
    low_offers = 0;
    low_changes = 0;
    low_withdrawals = 0;
    read_low_offers = 0;
    read_low_changes = 0;
    read_low_withdrawals = 0;
    pool_step = 0;
    for (int slice = 0; slice < SLICES; slice++) begin
      return_budget[slice] = UNLIMITED;
      east_slice_count[slice] = 0;
    end
    for (int i = 0; i < 256; i++) begin
      st_image[i] = 'x;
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
    repeat (2) next_cycle();

    // power-up joint reset in func
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (8) next_cycle();
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    waited = 0;
    while (eg_reset !== 1'b0 && waited < 64) begin
      next_cycle();
      waited++;
    end
    repeat (20) next_cycle();
    if (eg_reset !== 1'b0) begin
      fail("setup: eg_reset still high after the power-up reset");
    end
    monitoring = 1;

    write_st(ST_BLOCK, st_word(SLICE_BLOCK, SLICE_BLOCK, SLICE_BLOCK, SLICE_BLOCK, 1'b1, 19'h0));
    write_st(ST_EAST, st_word(SLICE_EAST, SLICE_EAST, SLICE_EAST, SLICE_EAST, 1'b1, 19'h0));
    write_st(ST_LOCAL, st_word(LOCAL, LOCAL, LOCAL, LOCAL, 1'b1, 19'h0));
    write_st(ST_MIXED, st_word(SLICE_EAST, LOCAL, SLICE_MIXED, LOCAL, 1'b1, 19'h0));
    axi_write(ADDR_CTRL, CTRL_RUN);
    repeat (4) next_cycle();
    fill_queue();
    wait_returns(100);
    repeat (DRAIN_CYCLES) next_cycle();

    ingress_case();
    queue_read_case();
    clock_stop_case();

    if (mismatches == 0 && failures == 0) begin
      $display("HANDSHAKE PASS: ingress %0d beats taken of %0d on the port, %0d offered with tl_ready low; queue read %0d requests accepted, %0d offered with qr_req_ready low; clock stop of %0d core periods in func",
               accepted_count, versions, low_offers, requests, read_low_offers, STOP_PERIODS);
      $finish;
    end
    $display("HANDSHAKE FAIL: %0d mismatches, %0d other errors", mismatches, failures);
    $fatal(1, "handshake check failed");
  end

endmodule
