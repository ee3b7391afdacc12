package tph_ref_pkg;

  // sizes
  localparam int SLICES = 7;
  localparam int CREDITS_PER_SLICE = 16;
  localparam logic [2:0] DEST_LOCAL = 3'd7;
  localparam int QUEUE_LINES = 512;
  localparam int COUNTERS = 16;

  // event counters
  localparam int BEATS_ACCEPTED = 0;
  localparam int BEATS_MALFORMED = 1;
  localparam int WRITES_DISABLED = 2;
  localparam int PASID_MISS = 3;
  localparam int ST_INVALID = 4;
  localparam int LINES_EAST = 5;
  localparam int LINES_LOCAL_FULL = 6;
  localparam int LINES_LOCAL_PARTIAL = 7;
  localparam int HIT_STALLS = 8;
  localparam int CREDIT_STALLS = 9;
  localparam int ENTRY_STALLS = 10;
  localparam int CREDIT_RETURNS = 11;
  localparam int CREDIT_DROPPED = 12;
  localparam int QUEUE_READS = 13;
  localparam int QUEUE_READ_FORCED = 14;
  localparam int TABLE_ACCESSES = 15;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_COUNTER_CLEAR = 12'h010;
  localparam logic [11:0] REG_COUNTER = 12'h100;
  localparam logic [11:0] REG_ST_ENTRY = 12'h400;
  localparam logic [11:0] REG_PASID = 12'h800;
  localparam logic [31:0] ID_VALUE = 32'h5450_0101;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // header fields
  localparam logic [6:0] FMT_MWR32 = 7'h40;
  localparam logic [6:0] FMT_MWR64 = 7'h60;

  typedef struct {
    bit malformed;
    logic [63:0] addr;
    int unsigned length;
    logic [3:0] first_be;
    logic [3:0] last_be;
    logic [7:0] st;
    logic [1:0] ph;
    bit th;
    logic [19:0] pasid;
    bit pasid_valid;
  } write_t;

  typedef struct {
    logic [57:0] line;
    logic [63:0] be;
    logic [511:0] data;
  } line_t;

  typedef struct {
    bit dropped;
    bit known;
    logic [2:0] dest;
    logic [1:0] ph;
    bit pasid_miss;
    bit st_invalid;
  } route_t;

  typedef struct {
    bit is_counter;
    int counter;
    bit is_status;
    bit is_table;
    logic [31:0] data;
    logic [31:0] mask;
    logic [1:0] resp;
  } read_t;

  function automatic logic [127:0] make_header(logic [63:0] addr, int unsigned length, logic [3:0] first_be,
                                               logic [3:0] last_be, logic [7:0] st, logic [1:0] ph, bit th,
                                               logic [19:0] pasid, bit pasid_valid, logic [6:0] fmt_type);
    logic [127:0] hdr;
    hdr = '0;
    hdr[63:0] = addr;
    hdr[73:64] = length[9:0];
    hdr[77:74] = first_be;
    hdr[81:78] = last_be;
    hdr[89:82] = st;
    hdr[91:90] = ph;
    hdr[92] = th;
    hdr[112:93] = pasid;
    hdr[113] = pasid_valid;
    hdr[120:114] = fmt_type;
    return hdr;
  endfunction

  function automatic write_t decode(logic [127:0] hdr);
    write_t decoded;
    logic [6:0] fmt_type;
    fmt_type = hdr[120:114];
    decoded.addr = {hdr[63:2], 2'b00};
    if (fmt_type == FMT_MWR32) decoded.addr[63:32] = '0;
    decoded.length = hdr[73:64];
    decoded.first_be = hdr[77:74];
    decoded.last_be = hdr[81:78];
    decoded.st = hdr[89:82];
    decoded.ph = hdr[91:90];
    decoded.th = hdr[92];
    decoded.pasid = hdr[112:93];
    decoded.pasid_valid = hdr[113];
    decoded.malformed = 0;
    if (fmt_type != FMT_MWR32 && fmt_type != FMT_MWR64) decoded.malformed = 1;
    if (decoded.length == 0 || decoded.length > 16) decoded.malformed = 1;
    if (decoded.first_be == 0) decoded.malformed = 1;
    if (decoded.length == 1 && decoded.last_be != 0) decoded.malformed = 1;
    if (decoded.length > 1 && decoded.last_be == 0) decoded.malformed = 1;
    return decoded;
  endfunction

  // line split
  function automatic int split(write_t decoded, logic [511:0] data, ref line_t lines[2]);
    int unsigned offset;
    int unsigned bytes;
    int count;
    offset = decoded.addr[5:0];
    bytes = 4 * decoded.length;
    count = (offset + bytes > 64) ? 2 : 1;
    for (int i = 0; i < 2; i++) begin
      lines[i].line = decoded.addr[63:6] + 58'(i);
      lines[i].be = '0;
      lines[i].data = '0;
    end
    for (int unsigned b = 0; b < bytes; b++) begin
      bit enabled;
      int unsigned position;
      if (b < 4) enabled = decoded.first_be[b];
      else if (b >= 4 * (decoded.length - 1)) enabled = decoded.last_be[b - 4 * (decoded.length - 1)];
      else enabled = 1;
      position = offset + b;
      if (enabled) begin
        lines[position / 64].be[position % 64] = 1'b1;
        lines[position / 64].data[8 * (position % 64) +: 8] = data[8 * b +: 8];
      end
    end
    return count;
  endfunction

  function automatic logic [511:0] merge(logic [511:0] old, logic [63:0] be, logic [511:0] data);
    logic [511:0] result;
    result = old;
    for (int k = 0; k < 64; k++) if (be[k]) result[8 * k +: 8] = data[8 * k +: 8];
    return result;
  endfunction

  function automatic logic [511:0] byte_mask(logic [63:0] be);
    logic [511:0] mask;
    for (int k = 0; k < 64; k++) mask[8 * k +: 8] = {8{be[k]}};
    return mask;
  endfunction

  class tph_ref;
    logic [31:0] st_entry [256];
    bit st_known [256];
    logic [33:0] pasid_entry [256];
    bit pasid_known [256];
    bit steer_en;
    bit st_invalid_local;
    logic [2:0] default_dest;
    logic [1:0] pasid_write_stage;
    logic [1:0] pasid_read_stage;
    bit pasid_read_known;

    function new();
      for (int i = 0; i < 256; i++) begin
        st_entry[i] = '0;
        st_known[i] = 0;
        pasid_entry[i] = '0;
        pasid_known[i] = 0;
      end
      reset_axi();
    endfunction

    function void reset_axi();
      steer_en = 0;
      st_invalid_local = 0;
      default_dest = '0;
      pasid_write_stage = '0;
      pasid_read_stage = '0;
      pasid_read_known = 1;
    endfunction

    // steering rules, first match wins
    function route_t route(write_t decoded);
      route_t result;
      logic [31:0] st_word;
      logic [33:0] pasid_word;
      bit hit;
      bit st_valid;
      result.dropped = 0;
      result.known = 1;
      result.dest = default_dest;
      result.ph = decoded.th ? decoded.ph : 2'd0;
      result.pasid_miss = 0;
      result.st_invalid = 0;
      st_word = st_entry[decoded.st];
      pasid_word = pasid_entry[decoded.pasid[7:0]];
      if (!steer_en) begin
        result.dropped = 1;
        return result;
      end
      if (decoded.pasid_valid && !pasid_known[decoded.pasid[7:0]]) result.known = 0;
      hit = decoded.pasid_valid && pasid_word[0] && pasid_word[12:1] == decoded.pasid[19:8];
      st_valid = st_word[12];
      if (decoded.pasid_valid && !hit) begin
        result.pasid_miss = 1;
        result.dest = default_dest;
        return result;
      end
      if (hit && pasid_word[16]) begin
        result.dest = pasid_word[15:13];
        return result;
      end
      if (decoded.th && !st_known[decoded.st]) result.known = 0;
      if (decoded.th && st_valid) begin
        result.dest = st_word[3 * decoded.ph +: 3];
        return result;
      end
      if (decoded.th) begin
        result.st_invalid = 1;
        if (st_invalid_local) begin
          result.dest = DEST_LOCAL;
          return result;
        end
      end
      if (hit) result.dest = pasid_word[15:13];
      else result.dest = default_dest;
      return result;
    endfunction

    static function bit is_table(logic [11:0] addr);
      return addr[11:10] != 2'b00;
    endfunction

    // register write, expected response
    function logic [1:0] write_reg(logic [11:0] addr, logic [31:0] data, logic [3:0] strb, bit core_reset,
                                   output bit table_access);
      logic [11:0] word;
      int index;
      word = {addr[11:2], 2'b00};
      table_access = 0;
      // PASID_HI only stages, so it answers OKAY during a core reset too
      if (is_table(word)) begin
        if (strb != 4'hf) return RESP_SLVERR;
        if (word[11] == 1'b1 && word[2]) begin
          pasid_write_stage = data[1:0];
          return RESP_OKAY;
        end
        if (core_reset) return RESP_SLVERR;
        if (word[11] == 1'b0) begin
          index = word[9:2];
          st_entry[index] = data;
          st_known[index] = 1;
        end else begin
          index = word[10:3];
          pasid_entry[index] = {pasid_write_stage, data};
          pasid_known[index] = 1;
        end
        table_access = 1;
        return RESP_OKAY;
      end
      if (word == REG_CTRL && strb[0]) begin
        steer_en = data[0];
        st_invalid_local = data[1];
        default_dest = data[6:4];
      end
      return RESP_OKAY;
    endfunction

    // register read, expected data under a mask
    function read_t read_reg(logic [11:0] addr, bit core_reset);
      read_t result;
      logic [11:0] word;
      int index;
      word = {addr[11:2], 2'b00};
      result.is_counter = 0;
      result.counter = 0;
      result.is_status = 0;
      result.is_table = 0;
      result.data = '0;
      result.mask = '1;
      result.resp = RESP_OKAY;
      if (is_table(word)) begin
        if (word[11] == 1'b1 && word[2]) begin
          result.data = {30'd0, pasid_read_stage};
          result.mask = pasid_read_known ? 32'hffff_ffff : 32'hffff_fffc;
          return result;
        end
        if (core_reset) begin
          result.resp = RESP_SLVERR;
          result.data = '0;
          return result;
        end
        if (word[11] == 1'b0) begin
          index = word[9:2];
          result.data = st_entry[index];
          result.mask = st_known[index] ? '1 : '0;
          result.is_table = 1;
        end else begin
          index = word[10:3];
          result.data = pasid_entry[index][31:0];
          result.mask = pasid_known[index] ? '1 : '0;
          pasid_read_stage = pasid_entry[index][33:32];
          pasid_read_known = pasid_known[index];
          result.is_table = 1;
        end
        return result;
      end
      case (word)
        REG_ID: result.data = ID_VALUE;
        REG_CTRL: result.data = {25'd0, default_dest, 2'd0, st_invalid_local, steer_en};
        REG_STATUS: begin
          result.is_status = 1;
          result.mask = 32'h0000_3f01;
        end
        REG_COUNTER_CLEAR: result.data = '0;
        default: begin
          if (word >= REG_COUNTER && word < REG_COUNTER + 12'h040) begin
            result.is_counter = 1;
            result.counter = (word - REG_COUNTER) >> 2;
          end else begin
            result.data = '0;
          end
        end
      endcase
      return result;
    endfunction
  endclass

endpackage
