package tph_test_pkg;
  import tph_ref_pkg::*;
  import tph_bench_pkg::*;

  class tph_test;
    string test_name;
    int unsigned seed;
    string credit_mode;
    int epochs;
    int ready_pct;
    int live_st [$];
    int live_pasid [$];
    logic [48:0] local_high;
    logic [57:0] hot_east [4];
    int hot_local [8];
    int table_access_slack;
    bit core_in_reset;
    int writes_issued;
    int reads_issued;

    function new();
      test_name = "random";
      seed = 1;
      credit_mode = "short";
      epochs = 4;
      ready_pct = 100;
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("epochs=%d", epochs));
      void'($value$plusargs("ready=%d", ready_pct));
      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("credit=%s", credit_mode));
      void'($urandom(seed));
      local_high = '0;
      for (int i = 0; i < 4; i++) hot_east[i] = '0;
      for (int i = 0; i < 8; i++) hot_local[i] = 0;
      table_access_slack = 0;
      core_in_reset = 0;
      writes_issued = 0;
      reads_issued = 0;
    endfunction

    // time

    task cycles(int count);
      repeat (count) @(tick);
    endtask

    task nanoseconds(real length);
      repeat (int'(length / (period_ns / 2.0)) + 1) @(half_tick);
    endtask

    task give_up(string text);
      board.fail(text);
      bench_finish();
    endtask

    // random values

    function logic [511:0] random_data();
      logic [511:0] data;
      for (int i = 0; i < 16; i++) data[32 * i +: 32] = $urandom;
      return data;
    endfunction

    function logic [57:0] random_line();
      return {$urandom, $urandom};
    endfunction

    function logic [3:0] random_be();
      return 4'($urandom_range(15, 1));
    endfunction

    // ingress

    function beat_t make_beat(logic [63:0] addr, int length, logic [3:0] first_be, logic [3:0] last_be, logic [7:0] st,
                              logic [1:0] ph, bit th, logic [19:0] pasid, bit pasid_valid, bit short_format);
      beat_t beat;
      beat.hdr = make_header(addr, length, first_be, last_be, st, ph, th, pasid, pasid_valid,
                          short_format ? FMT_MWR32 : FMT_MWR64);
      // ignored fields
      beat.hdr[1:0] = 2'($urandom);
      beat.hdr[127:121] = 7'($urandom);
      if (short_format) beat.hdr[63:32] = $urandom;
      beat.data = random_data();
      return beat;
    endfunction

    function void send(beat_t beat);
      ingress.push_back(beat);
    endfunction

    task wait_sent();
      int idle;
      int last;
      idle = 0;
      last = beats_accepted;
      while (ingress.size() > 0 || ingress_busy) begin
        cycles(1);
        if (beats_accepted != last) begin
          last = beats_accepted;
          idle = 0;
        end else begin
          idle++;
        end
        if (idle > 3000) give_up($sformatf("ingress accepted nothing for 3000 cycles (%0d beats waiting)",
                                           ingress.size() + 1));
      end
    endtask

    function bit reads_idle();
      return !read_busy && read_lines.size() == 0 && board.requests.size() == 0;
    endfunction

    // drain
    task drain();
      int idle;
      int progress;
      int last;
      wait_sent();
      credit_hold = 0;
      idle = 0;
      last = -1;
      while (board.required_east() > 0 || board.outstanding() > 0 || credits_scheduled.size() > 0 ||
             credits_injected.size() > 0 || !reads_idle()) begin
        cycles(1);
        progress = board.lines_checked + credits_sent + board.reads_checked;
        if (progress != last) begin
          last = progress;
          idle = 0;
        end else begin
          idle++;
        end
        if (idle > 3000) begin
          int missing;
          missing = board.required_east();
          board.settle();
          give_up($sformatf("drain made no progress for 3000 cycles: %0d east lines missing, %0d credits out, %0d reads open",
                            missing, board.outstanding(), board.requests.size()));
        end
      end
      cycles(40);
      board.settle();
    endtask

    // register port

    task axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, output axi_result_t result);
      axi_request_t request;
      request.addr = address;
      request.data = data;
      request.strb = strobe;
      writes_issued++;
      axi_writes.push_back(request);
      while (axi_writes_done < writes_issued) cycles(1);
      result = axi_write_result;
    endtask

    task axi_read(logic [11:0] address, output axi_result_t result);
      axi_request_t request;
      request.addr = address;
      request.data = '0;
      request.strb = '0;
      reads_issued++;
      axi_reads.push_back(request);
      while (axi_reads_done < reads_issued) cycles(1);
      result = axi_read_result;
    endtask

    // answer time
    function void check_latency(logic [11:0] address, axi_result_t result, bit table_access, logic [1:0] expected);
      int wanted;
      wanted = table_access ? 4 : 1;
      if (expected == RESP_OKAY && result.resp == RESP_OKAY && result.latency != wanted)
        board.fail($sformatf("access to %03x answered after %0d axi_clk cycles, expected %0d", address, result.latency,
                             wanted));
    endfunction

    task reg_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hf);
      axi_result_t result;
      logic [1:0] expected;
      bit table_access;
      axi_write(address, data, strobe, result);
      if (!result.done) begin
        if (!axi_abort) board.fail($sformatf("AXI write to %03x did not complete", address));
        return;
      end
      expected = board.model.write_reg(address, data, strobe, core_in_reset, table_access);
      check_latency(address, result, table_access, expected);
      if (table_access) board.expected_count[TABLE_ACCESSES]++;
      if (address[11:2] == REG_COUNTER_CLEAR[11:2]) begin
        for (int i = 0; i < COUNTERS; i++) if (data[i] && strobe[i / 8]) board.expected_count[i] = 0;
      end
      if (result.resp !== expected)
        board.fail($sformatf("AXI write to %03x with wstrb %x answered %0d, expected %0d", address, strobe, result.resp,
                             expected));
    endtask

    task reg_read(logic [11:0] address, output logic [31:0] data);
      axi_result_t result;
      read_t expected;
      axi_read(address, result);
      data = result.data;
      if (!result.done) begin
        if (!axi_abort) board.fail($sformatf("AXI read of %03x did not complete", address));
        return;
      end
      expected = board.model.read_reg(address, core_in_reset);
      if (expected.is_table && expected.resp == RESP_OKAY) board.expected_count[TABLE_ACCESSES]++;
      check_latency(address, result, expected.is_table, expected.resp);
      if (result.resp !== expected.resp)
        board.fail($sformatf("AXI read of %03x answered %0d, expected %0d", address, result.resp, expected.resp));
      else if (!expected.is_counter && !expected.is_status && ((data ^ expected.data) & expected.mask) != 0)
        board.fail($sformatf("AXI read of %03x gave %08x, expected %08x under mask %08x", address, data, expected.data,
                             expected.mask));
    endtask

    task expect_read(logic [11:0] address, logic [31:0] value, logic [31:0] mask = '1);
      logic [31:0] data;
      reg_read(address, data);
      if (((data ^ value) & mask) != 0)
        board.fail($sformatf("AXI read of %03x gave %08x, expected %08x under mask %08x", address, data, value, mask));
    endtask

    task read_counters(output logic [31:0] values [COUNTERS]);
      for (int i = 0; i < COUNTERS; i++) reg_read(REG_COUNTER + 12'(4 * i), values[i]);
    endtask

    // counters at a quiet point
    task check_counters(output logic [31:0] values [COUNTERS]);
      string names [COUNTERS];
      names = '{"BEATS_ACCEPTED", "BEATS_MALFORMED", "WRITES_DISABLED", "PASID_MISS", "ST_INVALID", "LINES_EAST",
                "LINES_LOCAL_FULL", "LINES_LOCAL_PARTIAL", "HIT_STALLS", "CREDIT_STALLS", "ENTRY_STALLS",
                "CREDIT_RETURNS", "CREDIT_DROPPED", "QUEUE_READS", "QUEUE_READ_FORCED", "TABLE_ACCESSES"};
      read_counters(values);
      for (int i = 0; i < COUNTERS; i++) begin
        longint expected;
        if (i == HIT_STALLS || i == CREDIT_STALLS || i == ENTRY_STALLS || i == QUEUE_READ_FORCED) continue;
        expected = board.expected_count[i];
        if (i == TABLE_ACCESSES) begin
          if (values[i] < 32'(expected) || values[i] > 32'(expected + table_access_slack))
            board.fail($sformatf("counter %s is %0d, expected %0d to %0d", names[i], values[i], expected,
                                 expected + table_access_slack));
        end else if (values[i] != 32'(expected)) begin
          board.fail($sformatf("counter %s is %0d, expected %0d", names[i], values[i], expected));
        end
      end
    endtask

    task check_status(int inflight);
      logic [31:0] data;
      reg_read(REG_STATUS, data);
      if (data[0] !== 1'b0) board.fail("STATUS.CORE_RESET set outside a core reset");
      if (inflight >= 0 && data[13:8] != 6'(inflight))
        board.fail($sformatf("STATUS.INFLIGHT_USED is %0d, expected %0d", data[13:8], inflight));
    endtask

    task clear_counters(logic [15:0] mask, logic [3:0] strobe = 4'hf);
      reg_write(REG_COUNTER_CLEAR, {16'd0, mask}, strobe);
      if (mask[TABLE_ACCESSES] && strobe[1]) table_access_slack = 0;
    endtask

    // queue memory read-back
    task readback(int limit);
      int lines [$];
      for (int q = 0; q < QUEUE_LINES; q++) if (board.touched[q]) lines.push_back(q);
      lines.shuffle();
      while (lines.size() > limit) void'(lines.pop_back());
      foreach (lines[i]) read_lines.push_back(lines[i]);
      drain();
    endtask

    // tables

    function logic [31:0] random_st_entry();
      logic [31:0] value;
      value = $urandom;
      value[12] = $urandom_range(7) != 0;
      return value;
    endfunction

    function logic [33:0] random_pasid_entry();
      logic [33:0] value;
      value = {2'($urandom), 32'($urandom)};
      value[0] = $urandom_range(7) != 0;
      value[16] = $urandom_range(3) == 0;
      return value;
    endfunction

    task write_st(int index, logic [31:0] value);
      reg_write(REG_ST_ENTRY + 12'(4 * index), value);
    endtask

    task write_pasid(int index, logic [33:0] value);
      reg_write(REG_PASID + 12'(8 * index) + 12'd4, {30'd0, value[33:32]});
      reg_write(REG_PASID + 12'(8 * index), value[31:0]);
    endtask

    task check_pasid(int index);
      logic [31:0] low;
      logic [31:0] high;
      reg_read(REG_PASID + 12'(8 * index), low);
      reg_read(REG_PASID + 12'(8 * index) + 12'd4, high);
    endtask

    task load_tables(int st_count, int pasid_count);
      int order [256];
      for (int i = 0; i < 256; i++) order[i] = i;
      order.shuffle();
      live_st.delete();
      for (int i = 0; i < st_count; i++) begin
        logic [31:0] value;
        value = random_st_entry();
        // every destination reachable
        if (i < 8) begin
          value[12] = 1'b1;
          for (int p = 0; p < 4; p++) value[3 * p +: 3] = 3'(i + p);
        end
        write_st(order[i], value);
        live_st.push_back(order[i]);
      end
      order.shuffle();
      live_pasid.delete();
      for (int i = 0; i < pasid_count; i++) begin
        write_pasid(order[i], random_pasid_entry());
        live_pasid.push_back(order[i]);
      end
    endtask

    // steering for a destination
    function bit steer_to(logic [2:0] dest, output logic [7:0] st, output logic [1:0] ph);
      int order [$];
      order = live_st;
      order.shuffle();
      foreach (order[i]) begin
        int start;
        start = $urandom_range(3);
        for (int k = 0; k < 4; k++) begin
          logic [1:0] hint;
          logic [31:0] value;
          hint = 2'(start + k);
          value = board.model.st_entry[order[i]];
          if (board.model.st_known[order[i]] && value[12] && value[3 * hint +: 3] == dest) begin
            st = 8'(order[i]);
            ph = hint;
            return 1;
          end
        end
      end
      st = 0;
      ph = 0;
      return 0;
    endfunction

    function beat_t directed_beat(logic [2:0] dest, logic [57:0] line, int offset_dw, int length, logic [3:0] first_be,
                                  logic [3:0] last_be);
      logic [7:0] st;
      logic [1:0] ph;
      logic [63:0] addr;
      if (!steer_to(dest, st, ph)) board.fail($sformatf("bench has no steering entry for destination %0d", dest));
      addr = {line, 6'd0} + 64'(4 * offset_dw);
      return make_beat(addr, length, first_be, length > 1 ? last_be : 4'd0, st, ph, 1'b1, 20'($urandom), 1'b0, 1'b0);
    endfunction

    function logic [57:0] local_line(int qline);
      return {local_high, 9'(qline)};
    endfunction

    function beat_t full_line(logic [2:0] dest, logic [57:0] line);
      return directed_beat(dest, line, 0, 16, 4'hf, 4'hf);
    endfunction

    // random write
    function beat_t random_beat(int malformed_pct);
      write_t decoded;
      route_t route;
      beat_t beat;
      int offset;
      int count;
      int kind;
      logic [57:0] line;
      bit short_format;
      logic [63:0] addr;

      decoded.th = $urandom_range(3) != 0;
      decoded.ph = 2'($urandom);
      decoded.st = decoded.th ? 8'(live_st[$urandom_range(live_st.size() - 1)]) : 8'($urandom);
      decoded.pasid_valid = $urandom_range(2) == 0;
      decoded.pasid = 20'($urandom);
      // local share
      if ($urandom_range(3) == 0) begin
        logic [7:0] st;
        logic [1:0] ph;
        if (steer_to(DEST_LOCAL, st, ph)) begin
          decoded.th = 1;
          decoded.st = st;
          decoded.ph = ph;
          decoded.pasid_valid = 0;
        end
      end
      if (decoded.pasid_valid) begin
        int index;
        logic [33:0] entry;
        index = live_pasid[$urandom_range(live_pasid.size() - 1)];
        entry = board.model.pasid_entry[index];
        kind = $urandom_range(3);
        decoded.pasid[7:0] = 8'(index);
        if (kind <= 1) decoded.pasid[19:8] = entry[12:1];
        else if (kind == 2) decoded.pasid[19:8] = entry[12:1] ^ 12'(1 << $urandom_range(11));
      end
      decoded.malformed = 0;
      decoded.addr = '0;
      decoded.length = 1;
      decoded.first_be = 4'hf;
      decoded.last_be = 4'h0;
      route = board.model.route(decoded);

      if ($urandom_range(99) < 15) begin
        decoded.length = 16;
        offset = 0;
        decoded.first_be = 4'hf;
        decoded.last_be = 4'hf;
      end else begin
        decoded.length = $urandom_range(16, 1);
        offset = $urandom_range(15);
        decoded.first_be = random_be();
        decoded.last_be = decoded.length > 1 ? random_be() : 4'd0;
      end
      count = (4 * offset + 4 * decoded.length > 64) ? 2 : 1;

      short_format = 0;
      kind = $urandom_range(9);
      if (!route.dropped && route.dest == DEST_LOCAL) begin
        int qline;
        qline = ($urandom_range(2) == 0) ? hot_local[$urandom_range(7)] : $urandom_range(511);
        line = local_line(qline);
        short_format = $urandom_range(4) == 0;
        // aliased queue line
        if ($urandom_range(9) == 0) begin
          line = {random_line() >> 9, 9'(qline)};
          short_format = 0;
        end
      end else if (kind < 2) begin
        line = hot_east[$urandom_range(3)];
      end else if (kind < 4) begin
        int qline;
        qline = hot_local[$urandom_range(7)];
        line = local_line(qline);
      end else if (kind == 4) begin
        line = {32'd0, 26'($urandom)};
        short_format = 1;
      end else begin
        line = random_line();
      end
      addr = {line, 6'd0} + 64'(4 * offset);
      beat = make_beat(addr, decoded.length, decoded.first_be, decoded.last_be, decoded.st, decoded.ph, decoded.th, decoded.pasid, decoded.pasid_valid, short_format);

      // malformed cases
      if ($urandom_range(99) < malformed_pct) begin
        case ($urandom_range(5))
          0: beat.hdr[120:114] = 7'h00;
          1: beat.hdr[120:114] = 7'h41;
          2: beat.hdr[73:64] = 10'd0;
          3: beat.hdr[73:64] = 10'($urandom_range(1023, 17));
          4: beat.hdr[77:74] = 4'd0;
          default: begin
            if (decoded.length == 1) beat.hdr[81:78] = random_be();
            else beat.hdr[81:78] = 4'd0;
          end
        endcase
      end
      return beat;
    endfunction

    // new addresses, only at a quiet point; local high bits stay below 2^17 for short-format headers
    function void new_epoch();
      case ($urandom_range(3))
        0: local_high = '0;
        1: local_high = 49'h1ffff;
        default: local_high = 49'($urandom_range(32'h1ffff));
      endcase
      for (int i = 0; i < 4; i++) begin
        case ($urandom_range(3))
          0: hot_east[i] = 58'($urandom_range(1023));
          1: hot_east[i] = ~58'($urandom_range(1023));
          default: hot_east[i] = random_line();
        endcase
      end
      for (int i = 0; i < 8; i++) hot_local[i] = $urandom_range(511);
    endfunction

    // the beat and the read are taken in the first cycle after the reset; STEER_EN is still 0, so the
    // beat is dropped
    task power_up();
      // the AXI outputs are undefined until the reset has passed the synchronizers, so the
      // handshake checks start once it has
      axi_abort = 1;
      core_rst_n_drive = 0;
      axi_rst_n_drive = 0;
      cycles(10);
      axi_abort = 0;
      monitor_on = 1;
      slices_enable = 1;
      reads_enable = 1;
      new_epoch();
      send(make_beat({local_line(3), 6'd0}, 16, 4'hf, 4'hf, 8'd0, 2'd0, 1'b0, 20'd0, 1'b0, 1'b0));
      read_lines.push_back(3);
      cycles(4);
      core_rst_n_drive = 1;
      axi_rst_n_drive = 1;
      first_access_after_joint_reset();
      while (resets_seen == 0) cycles(1);
      wait_sent();
      drain();
    endtask

    // with arvalid up from the release, the first axi_clk edge and the four of the 8-cycle extension
    // pass, and the next one takes the read
    task first_access_after_joint_reset();
      axi_result_t result;
      axi_read(REG_ID, result);
      if (!result.done || result.resp != RESP_OKAY || result.data != ID_VALUE)
        board.fail($sformatf("first ID read after the joint reset gave %08x response %0d", result.data, result.resp));
      if (result.edges != 5)
        board.fail($sformatf("first AXI read after the joint reset waited %0d axi_clk edges, not 5", result.edges));
    endtask

    task enable_steering(logic [2:0] default_dest, bit invalid_local = 0);
      wait_sent();
      reg_write(REG_CTRL, {25'd0, default_dest, 2'd0, invalid_local, 1'b1});
    endtask

    function void start_measure();
      measure_on = 1;
      measure_count = 0;
    endfunction

    function real stop_measure();
      measure_on = 0;
      if (measure_count == 0) return 0.0;
      return real'(measure_count) / real'(measure_last - measure_first + 1);
    endfunction

    // background register traffic, writes outside the live entries
    task axi_agent(int gap, bit writes);
      agent_done = 0;
      while (!agent_stop) begin
        int choice;
        int index;
        logic [31:0] data;
        cycles($urandom_range(gap, 4));
        if (agent_stop) break;
        choice = $urandom_range(9);
        index = $urandom_range(255);
        if (choice < 4) begin
          reg_read(REG_ST_ENTRY + 12'(4 * index), data);
        end else if (choice < 6) begin
          check_pasid(index);
        end else if (choice < 8 && writes) begin
          bit live;
          live = 0;
          foreach (live_st[i]) if (live_st[i] == index) live = 1;
          if (!live) write_st(index, random_st_entry());
        end else if (choice < 9 && writes) begin
          bit live;
          live = 0;
          foreach (live_pasid[i]) if (live_pasid[i] == index) live = 1;
          if (!live) write_pasid(index, random_pasid_entry());
        end else begin
          reg_read(REG_STATUS, data);
          if (data[0] !== 1'b0 && !axi_abort) board.fail("STATUS.CORE_RESET set outside a core reset");
        end
      end
      agent_done = 1;
    endtask

    task start_agent(int gap, bit writes);
      agent_stop = 0;
      agent_done = 0;
      fork
        axi_agent(gap, writes);
      join_none
    endtask

    task stop_agent();
      agent_stop = 1;
      while (!agent_done) cycles(1);
    endtask

    // tests

    task run();
      power_up();
      case (test_name)
        "workload": test_workload();
        "random": test_random();
        "core_reset": test_core_reset();
        "axi_reset": test_axi_reset();
        "joint_reset": test_joint_reset();
        "stall": test_stall();
        "tables": test_tables();
        "queue_read": test_queue_read();
        "shift": test_shift();
        default: board.fail({"unknown test ", test_name});
      endcase
      bench_finish();
    endtask

    // workload
    task test_workload();
      logic [31:0] values [COUNTERS];
      real full_rate;
      real partial_rate;
      int peak_beats;
      int idle_bank;
      load_tables(16, 0);
      enable_steering(DEST_LOCAL);
      credit_delay_min = 20;
      credit_delay_max = 20;

      // full lines
      start_measure();
      for (int i = 0; i < 600; i++) begin
        logic [2:0] dest;
        dest = 3'($urandom_range(7));
        send(full_line(dest, dest == DEST_LOCAL ? local_line($urandom_range(511)) : random_line()));
      end
      wait_sent();
      full_rate = stop_measure();
      $display("FIGURE full_lines_per_cycle %0.4f", full_rate);
      drain();
      new_epoch();

      // partial lines, repeated writes
      start_measure();
      for (int pair = 0; pair < 75; pair++) begin
        int base;
        base = 2 * $urandom_range(255);
        for (int i = 0; i < 8; i++) begin
          int offset;
          offset = (pair % 3 == 0) ? 4 * ((i / 2) % 4) : 4 * $urandom_range(3);
          send(directed_beat(DEST_LOCAL, local_line(base + (i % 2)), offset, 4, random_be(), random_be()));
        end
      end
      wait_sent();
      partial_rate = stop_measure();
      $display("FIGURE partial_lines_per_cycle %0.4f", partial_rate);
      drain();
      new_epoch();

      // functional peak
      peak_beats = 800;
      idle_bank = -1;
      void'($value$plusargs("peak_idle_bank=%d", idle_bank));
      start_measure();
      for (int i = 0; i < peak_beats; i++) begin
        if (i == peak_beats / 2 && idle_bank >= 0) begin
          int base;
          // one partial line of the other bank alone, so bank idle_bank misses a read and a merged write
          base = (37 * i + 2 * $urandom_range(3)) % 511;
          send(directed_beat(DEST_LOCAL, local_line(base % 2 == idle_bank ? base + 1 : base), 4, 8, 4'hf, 4'hf));
        end else if (i % 2 == 0)
          send(directed_beat(DEST_LOCAL, local_line((37 * i + 2 * $urandom_range(3)) % 511), $urandom_range(15, 1), 16,
                             4'hf, 4'hf));
        else
          send(full_line(3'($urandom_range(6)), random_line()));
      end
      wait_sent();
      void'(stop_measure());
      if (measure_count != peak_beats || measure_last - measure_first + 1 != peak_beats)
        board.fail($sformatf("peak phase took %0d beats in %0d cycles, not one beat per cycle", measure_count,
                             measure_last - measure_first + 1));
      // the window starts once the first lines reach the banks
      peak_start_ns = longint'(measure_first_time + 16.0 * period_ns);
      peak_end_ns = longint'(measure_last_time);
      peak_marked = 1;
      $display("FIGURE peak_start_ns %0d", peak_start_ns);
      $display("FIGURE peak_end_ns %0d", peak_end_ns);
      drain();
      readback(512);
      check_counters(values);
      check_status(0);
    endtask

    // random traffic in epochs
    task test_random();
      logic [31:0] values [COUNTERS];
      int beats;
      beats = 500;
      load_tables(256, 256);
      if (credit_mode == "long") begin
        credit_delay_min = 20;
        credit_delay_max = 300;
      end else begin
        credit_delay_min = 1;
        credit_delay_max = 40;
      end
      for (int epoch = 0; epoch < epochs; epoch++) begin
        live_st.shuffle();
        live_pasid.shuffle();
        while (live_st.size() > 48) void'(live_st.pop_back());
        while (live_pasid.size() > 24) void'(live_pasid.pop_back());
        new_epoch();
        enable_steering(3'($urandom_range(7)), epoch % 2 == 1);
        ingress_gap_pct = $urandom_range(30);
        read_ready_pct = (epoch % 2 == 0) ? ready_pct : 60;
        start_agent(80, 1);
        for (int i = 0; i < beats; i++) begin
          while (ingress.size() > 4) cycles(1);
          send(random_beat(3));
          if ($urandom_range(99) < 6)
            read_lines.push_back($urandom_range(99) < 50 ? hot_local[$urandom_range(7)] : $urandom_range(511));
          if ($urandom_range(99) < 2 && credits_scheduled.size() > 0) begin
            credit_t credit;
            credit = credits_scheduled[0];
            credit.dest = 3'(credit.dest + $urandom_range(7, 1));
            credits_injected.push_back(credit);
          end
          // a return naming any tag and slice, judged by the entry as it stands
          if ($urandom_range(99) < 2) begin
            credit_t credit;
            credit.dest = 3'($urandom);
            credit.tag = 6'($urandom);
            credit.due = 0;
            credit.line = '0;
            credits_injected.push_back(credit);
          end
          if (credit_mode == "long" && $urandom_range(999) < 4) begin
            credit_hold = 1;
            for (int k = 0; k < 40; k++) send(random_beat(0));
            cycles($urandom_range(400, 100));
            credit_hold = 0;
          end
        end
        wait_sent();
        stop_agent();
        drain();
        readback(128);
        check_counters(values);
        check_status(0);
        if (epoch == 1) clear_counters(16'h0f0f);
      end
      // line address wrap
      send(directed_beat(3'($urandom_range(6)), '1, 8, 16, 4'hf, 4'hf));
      drain();
      ingress_gap_pct = 0;
      check_counters(values);
    endtask

    // core reset alone
    task test_core_reset();
      logic [31:0] values [COUNTERS];
      logic [31:0] data;
      logic [31:0] entry_before;
      int stale;
      load_tables(32, 16);
      enable_steering(DEST_LOCAL);
      credit_delay_min = 60;
      credit_delay_max = 200;
      for (int round = 0; round < 2; round++) begin
        int index;
        new_epoch();
        for (int i = 0; i < 300; i++) begin
          send(random_beat(0));
          if ($urandom_range(99) < 5) read_lines.push_back($urandom_range(511));
        end
        while (ingress.size() > 150) cycles(1);
        index = live_st[0];
        entry_before = board.model.st_entry[index];

        core_rst_n_drive = 0;
        returns_in_reset = round == 1;
        cycles(8);
        core_in_reset = 1;
        expect_read(REG_STATUS, 32'h1, 32'h1);
        reg_read(REG_ST_ENTRY + 12'(4 * index), data);
        reg_write(REG_ST_ENTRY + 12'(4 * index), ~entry_before);
        reg_read(REG_PASID + 12'(8 * live_pasid[0]), data);
        expect_read(REG_COUNTER + 12'(4 * BEATS_ACCEPTED), 32'd0);
        expect_read(REG_COUNTER + 12'(4 * LINES_EAST), 32'd0);
        // PASID_HI stages during the reset
        reg_write(REG_PASID + 12'(8 * live_pasid[1]) + 12'd4, 32'h2);
        reg_read(REG_PASID + 12'(8 * live_pasid[1]) + 12'd4, data);
        inject_stale = 1;
        core_rst_n_drive = 1;
        // 16-cycle extension
        cycles(2);
        expect_read(REG_STATUS, 32'h1, 32'h1);
        while (resets_seen < round + 2) cycles(1);
        returns_in_reset = 0;
        core_in_reset = 0;
        reg_write(REG_PASID + 12'(8 * live_pasid[1]), board.model.pasid_entry[live_pasid[1]][31:0]);
        check_pasid(live_pasid[1]);
        stale = credits_stale.size();
        if (stale == 0) board.fail("bench: no credit was outstanding at the core reset");
        wait_sent();
        drain();
        expect_read(REG_ST_ENTRY + 12'(4 * index), entry_before);
        check_counters(values);
        if (values[CREDIT_DROPPED] < 32'(stale)) board.fail("stale credit returns after the core reset were not all dropped");
        check_status(0);
        readback(512);
        check_counters(values);
      end
    endtask

    // AXI reset alone
    task test_axi_reset();
      logic [31:0] values [COUNTERS];
      axi_result_t result;
      int pasid_index;
      load_tables(32, 16);
      enable_steering(DEST_LOCAL, 1);
      expect_read(REG_CTRL, 32'h0000_0073);
      credit_delay_min = 10;
      credit_delay_max = 30;
      pasid_index = live_pasid[0];
      for (int round = 0; round < 2; round++) begin
        new_epoch();
        // single east lines, steered or dropped near the reset
        for (int i = 0; i < 400; i++)
          send(directed_beat(3'($urandom_range(6)), random_line(), $urandom_range(15), 1, random_be(), 4'd0));
        ingress_gap_pct = 20;
        // staged PASID_HI
        while (ingress.size() > 330) cycles(1);
        reg_write(REG_PASID + 12'(8 * pasid_index) + 12'd4, 32'h3);
        start_agent(6, 0);
        cycles(30);
        optional_window = 1;
        cycles(10);
        table_access_slack++;
        axi_rst_n_drive = 0;
        axi_abort = 1;
        cycles(16);
        board.model.reset_axi();
        optional_window = 0;
        stop_agent();
        cycles(10);
        axi_rst_n_drive = 1;
        axi_abort = 0;
        // first access
        axi_read(REG_CTRL, result);
        if (!result.done || result.resp != RESP_OKAY || result.data != 0)
          board.fail($sformatf("first CTRL read after the AXI reset gave %08x response %0d, expected 0 with STEER_EN and ST_INVALID_LOCAL clear",
                               result.data, result.resp));
        // two or three axi_clk cycles, then arready
        if (result.edges > 3)
          board.fail($sformatf("first AXI read after the AXI reset waited %0d axi_clk edges", result.edges));
        wait_sent();
        drain();
        check_counters(values);
        if (values[WRITES_DISABLED] == 0) board.fail("no write was dropped after the AXI reset");
        // staging registers cleared
        expect_read(REG_PASID + 12'(8 * live_pasid[1]) + 12'd4, 32'h0);
        reg_write(REG_PASID + 12'(8 * pasid_index), board.model.pasid_entry[pasid_index][31:0]);
        check_pasid(pasid_index);
        enable_steering(DEST_LOCAL, 1);
        for (int i = 0; i < 100; i++) send(random_beat(2));
        drain();
        check_counters(values);
        ingress_gap_pct = 0;
      end
      readback(512);
      check_counters(values);
    endtask

    // joint reset
    task test_joint_reset();
      logic [31:0] values [COUNTERS];
      axi_result_t result;
      int index;
      load_tables(32, 16);
      enable_steering(DEST_LOCAL, 1);
      expect_read(REG_CTRL, 32'h0000_0073);
      credit_delay_min = 30;
      credit_delay_max = 120;
      index = live_st[1];
      // rounds 2 and 3 are the shortest, four and five cycles
      for (int round = 0; round < 4; round++) begin
        new_epoch();
        for (int i = 0; i < 300; i++) send(random_beat(0));
        start_agent(6, 0);
        while (ingress.size() > 150) cycles(1);
        if (round < 2) table_access_slack++;
        else stop_agent();
        core_rst_n_drive = 0;
        axi_rst_n_drive = 0;
        axi_abort = 1;
        board.model.reset_axi();
        if (round < 2) begin
          stop_agent();
          cycles(30);
        end else begin
          cycles(round + 2);
        end
        // in round 1 the core input follows later
        axi_rst_n_drive = 1;
        if (round == 0) core_rst_n_drive = 1;
        axi_abort = 0;
        fork
          begin
            cycles(6);
            core_rst_n_drive = 1;
          end
        join_none
        first_access_after_joint_reset();
        expect_read(REG_CTRL, 32'h0);
        while (resets_seen < round + 2) cycles(1);
        expect_read(REG_ST_ENTRY + 12'(4 * index), board.model.st_entry[index]);
        wait_sent();
        drain();
        check_counters(values);
        if (values[WRITES_DISABLED] == 0) board.fail("no write was dropped after the joint reset");
        enable_steering(DEST_LOCAL, 1);
        for (int i = 0; i < 100; i++) send(random_beat(2));
        drain();
        check_counters(values);
      end
      readback(512);
    endtask

    // stall counter rise
    function void check_rise(string name, logic [31:0] rise, int stall, int above);
      if (rise < 32'(stall - 30) || rise > 32'(stall + above))
        board.fail($sformatf("%s rose by %0d over a stall of about %0d cycles", name, rise, stall));
    endfunction

    // stalls
    task test_stall();
      logic [31:0] values [COUNTERS];
      logic [31:0] earlier [COUNTERS];
      logic [31:0] data;
      logic [2:0] slice;
      logic [57:0] line;
      int stall;
      load_tables(40, 24);
      enable_steering(3'd2);
      credit_delay_min = 20;
      credit_delay_max = 20;
      stall = 200;

      // held credits, table reads
      for (int round = 0; round < 3; round++) begin
        new_epoch();
        credit_hold = 1;
        for (int i = 0; i < 120; i++) send(random_beat(2));
        cycles(60);
        for (int i = 0; i < 12; i++) begin
          int index;
          index = live_st[$urandom_range(live_st.size() - 1)];
          reg_read(REG_ST_ENTRY + 12'(4 * index), data);
          index = live_pasid[$urandom_range(live_pasid.size() - 1)];
          check_pasid(index);
        end
        cycles(300);
        check_status(board.outstanding());
        credit_hold = 0;
        drain();
        check_counters(values);
      end

      // credit stall
      slice = 3'($urandom_range(6));
      read_counters(earlier);
      credit_hold = 1;
      for (int i = 0; i < 17; i++) send(full_line(slice, random_line()));
      wait_sent();
      cycles(stall);
      credit_hold = 0;
      drain();
      read_counters(values);
      check_rise("CREDIT_STALLS", values[CREDIT_STALLS] - earlier[CREDIT_STALLS], stall, 60);

      // entry stall
      read_counters(earlier);
      credit_hold = 1;
      for (int i = 0; i < INFLIGHT_ENTRIES; i++) send(full_line(3'(i % SLICES), random_line()));
      wait_sent();
      cycles(40);
      check_status(INFLIGHT_ENTRIES);
      send(full_line(3'(INFLIGHT_ENTRIES % SLICES), random_line()));
      wait_sent();
      cycles(stall);
      credit_hold = 0;
      drain();
      read_counters(values);
      check_rise("ENTRY_STALLS", values[ENTRY_STALLS] - earlier[ENTRY_STALLS], stall, 80);
      if (values[CREDIT_STALLS] != earlier[CREDIT_STALLS]) board.fail("CREDIT_STALLS rose while only entries were short");

      // hit stall
      read_counters(earlier);
      credit_hold = 1;
      line = random_line();
      send(full_line(3'd1, line));
      send(directed_beat(3'd5, line, 3, 2, 4'h3, 4'hc));
      wait_sent();
      cycles(stall);
      credit_hold = 0;
      drain();
      read_counters(values);
      check_rise("HIT_STALLS", values[HIT_STALLS] - earlier[HIT_STALLS], stall, 60);
      if (values[CREDIT_STALLS] != earlier[CREDIT_STALLS] || values[ENTRY_STALLS] != earlier[ENTRY_STALLS])
        board.fail("CREDIT_STALLS or ENTRY_STALLS rose during a hit stall");

      // a hit on every line address bit and every entry: the entries below j mod 32 are filled and
      // released around the first line, so only the hit can hold the writes that follow it
      for (int j = 0; j < 116; j++) begin
        logic [57:0] pattern;
        logic [57:0] second;
        logic [57:0] first;
        int k;
        int target;
        k = j % 58;
        target = j % INFLIGHT_ENTRIES;
        pattern = (j < 58) ? (58'd1 << k) : ~(58'd1 << k);
        second = pattern ^ (58'd1 << ((k + 20) % 58));
        first = pattern ^ (58'd1 << ((k + 40) % 58));
        credit_hold = 1;
        for (int f = 0; f < target; f++) send(full_line(3'(f % SLICES), random_line()));
        send(full_line(3'(k % SLICES), pattern));
        wait_sent();
        cycles(10);
        for (int i = credits_scheduled.size() - 1; i >= 0; i--) begin
          if (credits_scheduled[i].line != pattern) begin
            credits_injected.push_back(credits_scheduled[i]);
            credits_scheduled.delete(i);
          end
        end
        while (credits_injected.size() > 0) cycles(1);
        send(full_line(3'((k + 1) % SLICES), second));
        send(full_line(3'((k + 2) % SLICES), first));
        send(directed_beat(3'((k + 3) % SLICES), pattern, $urandom_range(15), 1, random_be(), 4'd0));
        send(directed_beat(DEST_LOCAL, second - 58'd1, 8, 16, 4'hf, 4'hf));
        send(directed_beat(DEST_LOCAL, first, 8, 16, 4'hf, 4'hf));
        wait_sent();
        // reads after the pairs would have landed
        cycles(12);
        read_lines.push_back(int'(second[8:0]));
        read_lines.push_back(int'(first[8:0]));
        cycles(12);
        credit_hold = 0;
        drain();
      end

      // local pairs taking two entries above held east lines, with the free entries scattered in odd
      // rounds; in even rounds the pairs take entries round and round + 1, which returns then name
      for (int round = 0; round < INFLIGHT_ENTRIES - 1; round++) begin
        credit_hold = 1;
        for (int f = 0; f < round; f++) send(full_line(3'(f % SLICES), random_line()));
        wait_sent();
        cycles(8);
        for (int i = credits_scheduled.size() - 1; i >= 0; i--) begin
          if (round % 2 == 1 && $urandom_range(1) == 0) begin
            credits_injected.push_back(credits_scheduled[i]);
            credits_scheduled.delete(i);
          end
        end
        while (credits_injected.size() > 0) cycles(1);
        for (int i = 0; i < 6; i++)
          send(directed_beat(DEST_LOCAL, local_line($urandom_range(511)), $urandom_range(15, 1), 16, random_be(), random_be()));
        // returns naming entries that local lines hold for a cycle or two
        for (int i = 0; i < 24; i++) begin
          credit_t credit;
          credit.dest = $urandom_range(1) ? DEST_LOCAL : 3'($urandom);
          credit.tag = round % 2 == 0 ? 6'(round + i % 2) : 6'($urandom_range(INFLIGHT_ENTRIES - 1));
          credit.due = 0;
          credit.line = '0;
          credits_injected.push_back(credit);
        end
        wait_sent();
        cycles(10);
        credit_hold = 0;
        drain();
      end
      check_counters(values);
      check_status(0);

      // lowest free entries
      // held east lines take every entry and returns then free a chosen set. a local pair takes the lowest
      // two of the set and the east line right behind it the third, because the pair keeps its entries
      // until its merged writes are issued
      read_counters(earlier);
      for (int round = 0; round < 96; round++) begin
        bit chosen [INFLIGHT_ENTRIES];
        int free [$];
        logic [57:0] behind;
        int seen;

        credit_hold = 1;
        for (int f = 0; f < INFLIGHT_ENTRIES; f++) send(full_line(3'(f % SLICES), random_line()));
        wait_sent();
        cycles(10);
        foreach (credits_scheduled[i])
          if (credits_scheduled[i].tag != 6'(i))
            board.fail($sformatf("east line %0d into an empty in-flight table left with eg_tag %0d", i,
                                 credits_scheduled[i].tag));

        // entries 0 to 2 in every combination, each below one of the entries 4n + 3, then random sets
        foreach (chosen[e]) chosen[e] = 0;
        if (round < 64) begin
          for (int e = 0; e < 3; e++) chosen[e] = round[e];
          chosen[4 * (round / 8) + 3] = 1;
        end else begin
          foreach (chosen[e]) chosen[e] = $urandom_range(3) == 0;
        end
        do begin
          free.delete();
          foreach (chosen[e]) if (chosen[e]) free.push_back(e);
          if (free.size() < 3) chosen[$urandom_range(INFLIGHT_ENTRIES - 1, 3)] = 1;
        end while (free.size() < 3);

        for (int i = credits_scheduled.size() - 1; i >= 0; i--) begin
          if (chosen[credits_scheduled[i].tag]) begin
            credits_injected.push_back(credits_scheduled[i]);
            credits_scheduled.delete(i);
          end
        end
        while (credits_injected.size() > 0) cycles(1);
        cycles(4);
        check_status(INFLIGHT_ENTRIES - free.size());

        behind = random_line();
        send(directed_beat(DEST_LOCAL, local_line($urandom_range(510)), $urandom_range(15, 1), 16, random_be(),
                           random_be()));
        send(full_line(3'(round % SLICES), behind));
        wait_sent();
        cycles(12);
        seen = -1;
        foreach (credits_scheduled[i]) if (credits_scheduled[i].line == behind) seen = credits_scheduled[i].tag;
        if (seen != free[2])
          board.fail($sformatf("east line behind a local pair left with eg_tag %0d, expected %0d (free entries %p)", seen,
                               free[2], free));
        credit_hold = 0;
        drain();
      end
      read_counters(values);
      if (values[HIT_STALLS] != earlier[HIT_STALLS] || values[ENTRY_STALLS] != earlier[ENTRY_STALLS] ||
          values[CREDIT_STALLS] != earlier[CREDIT_STALLS])
        board.fail($sformatf("stall counters rose by %0d, %0d and %0d (hit, entry, credit) while no line had to wait",
                             values[HIT_STALLS] - earlier[HIT_STALLS], values[ENTRY_STALLS] - earlier[ENTRY_STALLS],
                             values[CREDIT_STALLS] - earlier[CREDIT_STALLS]));

      // local pairs back to back
      // each pair waits one cycle for its banks, which no counter counts. a pair on the lines of the pair
      // before it also waits that cycle on their entries, which HIT_STALLS counts
      read_counters(earlier);
      for (int i = 0; i < 64; i++)
        send(directed_beat(DEST_LOCAL, local_line(4 * i), $urandom_range(15, 1), 16, random_be(), random_be()));
      wait_sent();
      drain();
      read_counters(values);
      if (values[HIT_STALLS] != earlier[HIT_STALLS])
        board.fail($sformatf("HIT_STALLS rose by %0d over local pairs on distinct lines",
                             values[HIT_STALLS] - earlier[HIT_STALLS]));
      read_counters(earlier);
      for (int i = 0; i < 32; i++)
        send(directed_beat(DEST_LOCAL, local_line(300), $urandom_range(15, 1), 16, random_be(), random_be()));
      wait_sent();
      drain();
      read_counters(values);
      if (values[HIT_STALLS] - earlier[HIT_STALLS] != 31)
        board.fail($sformatf("HIT_STALLS rose by %0d over 32 local pairs on one line pair, not 31",
                             values[HIT_STALLS] - earlier[HIT_STALLS]));
      check_counters(values);
      check_status(0);

      // returns to drop
      credit_hold = 1;
      for (int i = 0; i < 6; i++) send(full_line(3'(i), random_line()));
      wait_sent();
      cycles(20);
      if (credits_scheduled.size() == 0) begin
        board.fail("bench: no line outstanding");
      end else begin
        credit_t credit;
        credit = credits_scheduled[0];
        credit.dest = 3'((credit.dest + 1) % SLICES);
        credits_injected.push_back(credit);
        credit.dest = DEST_LOCAL;
        credits_injected.push_back(credit);
        credit = credits_scheduled[1];
        credit.tag = 6'(INFLIGHT_ENTRIES + $urandom_range(63 - INFLIGHT_ENTRIES));
        credits_injected.push_back(credit);
      end
      cycles(10);
      credit_hold = 0;
      drain();
      for (int tag = 0; tag < INFLIGHT_ENTRIES; tag++) begin
        for (int slice = 0; slice < 8; slice++) begin
          credit_t credit;
          credit.dest = 3'(slice);
          credit.tag = 6'(tag);
          credit.due = 0;
          credit.line = '0;
          credits_injected.push_back(credit);
        end
      end
      while (credits_injected.size() > 0) cycles(1);
      cycles(10);
      check_counters(values);
      readback(512);
      check_counters(values);
      check_status(0);
    endtask

    // registers and tables
    task test_tables();
      logic [31:0] values [COUNTERS];
      logic [31:0] data;
      logic [11:0] unmapped [5];
      axi_result_t result;
      bit table_access;
      int st_index;
      int pasid_index;
      credit_delay_min = 5;
      credit_delay_max = 25;

      // plain registers
      expect_read(REG_ID, ID_VALUE);
      expect_read(12'h001, ID_VALUE);
      expect_read(12'h003, ID_VALUE);
      expect_read(REG_CTRL, 32'h0);
      reg_write(REG_CTRL, 32'hffff_ffff);
      expect_read(REG_CTRL, 32'h0000_0073);
      reg_write(REG_CTRL, 32'h0000_0020, 4'he);
      expect_read(REG_CTRL, 32'h0000_0073);
      reg_write(REG_CTRL, 32'hffff_fffd, 4'h1);
      expect_read(REG_CTRL, 32'h0000_0071);
      reg_write(REG_CTRL, 32'h0000_0002, 4'h1);
      expect_read(REG_CTRL, 32'h0000_0002);
      reg_write(REG_CTRL, 32'h0000_0000, 4'he);
      expect_read(REG_CTRL, 32'h0000_0002);
      reg_write(REG_CTRL, 32'h0000_0020, 4'h1);
      expect_read(12'h006, 32'h0000_0020);
      // addresses one bit away from CTRL
      for (int k = 2; k < 12; k++) reg_write(REG_CTRL ^ 12'(1 << k), 32'hffff_ffff);
      expect_read(REG_CTRL, 32'h0000_0020);
      unmapped = '{12'h00c, 12'h014, 12'h0fc, 12'h140, 12'h3fc};
      foreach (unmapped[i]) begin
        reg_write(unmapped[i], 32'hffff_ffff);
        expect_read(unmapped[i], 32'h0);
      end
      expect_read(REG_CTRL, 32'h0000_0020);
      expect_read(REG_COUNTER_CLEAR, 32'h0);
      check_status(0);

      // write before read
      begin
        axi_request_t request;
        request.addr = REG_CTRL;
        request.data = 32'h0000_0050;
        request.strb = 4'hf;
        writes_issued++;
        reads_issued++;
        axi_skew = 0;
        axi_writes.push_back(request);
        axi_reads.push_back(request);
        while (axi_writes_done < writes_issued || axi_reads_done < reads_issued) cycles(1);
        axi_skew = 1;
        void'(board.model.write_reg(REG_CTRL, 32'h0000_0050, 4'hf, 0, table_access));
        if (axi_read_result.data != 32'h0000_0050)
          board.fail($sformatf("CTRL read beside a CTRL write gave %08x", axi_read_result.data));
      end

      // both tables
      load_tables(256, 256);
      foreach (live_st[i]) if (i % 4 == 0) reg_read(REG_ST_ENTRY + 12'(4 * live_st[i]), data);
      foreach (live_pasid[i]) if (i % 4 == 0) check_pasid(live_pasid[i]);

      // partial strobes
      st_index = live_st[0];
      reg_write(REG_ST_ENTRY + 12'(4 * st_index), ~board.model.st_entry[st_index], 4'h7);
      reg_write(REG_ST_ENTRY + 12'(4 * st_index), ~board.model.st_entry[st_index], 4'h0);
      reg_read(REG_ST_ENTRY + 12'(4 * st_index), data);
      pasid_index = live_pasid[0];
      reg_write(REG_PASID + 12'(8 * pasid_index), ~board.model.pasid_entry[pasid_index][31:0], 4'hb);
      reg_write(REG_PASID + 12'(8 * pasid_index) + 12'd4, 32'h1, 4'h1);
      reg_write(REG_PASID + 12'(8 * pasid_index), board.model.pasid_entry[pasid_index][31:0]);
      check_pasid(pasid_index);

      enable_steering(3'd6);
      new_epoch();

      // second line addresses over every carry length
      for (int k = 1; k < 58; k++) begin
        logic [57:0] line;
        line = random_line() | ((58'd1 << k) - 58'd1);
        line[k] = 1'b0;
        send(directed_beat(3'(k % SLICES), line, $urandom_range(15, 1), 16, 4'hf, 4'hf));
      end
      drain();

      // steering entry overwrite
      st_index = 77;
      write_st(st_index, 32'h8000_1000 | 32'h0000_0003 | (32'h5 << 3));
      live_st = '{st_index};
      send(directed_beat(3'd3, random_line(), 0, 16, 4'hf, 4'hf));
      drain();
      write_st(st_index, 32'h0000_1000 | 32'h0000_0004 | (32'h2 << 3));
      send(directed_beat(3'd4, random_line(), 0, 16, 4'hf, 4'hf));
      send(directed_beat(3'd2, random_line(), 2, 3, 4'h8, 4'h1));
      drain();
      write_st(st_index, 32'h0000_1000 | 32'h0000_0007);
      send(directed_beat(DEST_LOCAL, local_line(9), 0, 16, 4'hf, 4'hf));
      drain();
      reg_read(REG_ST_ENTRY + 12'(4 * st_index), data);

      // PASID entry overwrite
      pasid_index = 201;
      write_pasid(pasid_index, {2'b10, 15'h7fff, 1'b1, 3'd3, 12'hfff, 1'b1});
      send(make_beat({random_line(), 6'd0}, 16, 4'hf, 4'hf, 8'd0, 2'd1, 1'b0, {12'hfff, 8'(pasid_index)}, 1'b1, 1'b0));
      drain();
      // staged bits alone
      reg_write(REG_PASID + 12'(8 * pasid_index) + 12'd4, 32'h1);
      send(make_beat({random_line(), 6'd0}, 16, 4'hf, 4'hf, 8'd0, 2'd1, 1'b0, {12'hfff, 8'(pasid_index)}, 1'b1, 1'b0));
      drain();
      check_pasid(pasid_index);
      reg_write(REG_PASID + 12'(8 * pasid_index), {15'h0000, 1'b1, 3'd4, 12'h000, 1'b1});
      check_pasid(pasid_index);
      send(make_beat({random_line(), 6'd0}, 16, 4'hf, 4'hf, 8'd0, 2'd1, 1'b0, {12'h000, 8'(pasid_index)}, 1'b1, 1'b0));
      send(make_beat({random_line(), 6'd0}, 16, 4'hf, 4'hf, 8'd0, 2'd1, 1'b0, {12'hfff, 8'(pasid_index)}, 1'b1, 1'b0));
      drain();

      // steering rules
      write_st(10, {19'd0, 1'b1, 3'd5, 3'd4, 3'd2, 3'd1});
      write_st(11, {19'd0, 1'b0, 3'd5, 3'd4, 3'd2, 3'd1});
      write_pasid(20, {2'b00, 17'd0, 1'b0, 3'd0, 12'h123, 1'b1});
      write_pasid(21, {2'b00, 17'd0, 1'b1, 3'd6, 12'h456, 1'b1});
      write_pasid(22, {2'b00, 17'd0, 1'b1, 3'd6, 12'h789, 1'b0});
      for (int ph = 0; ph < 4; ph++) begin
        send(make_beat({random_line(), 6'd0}, 1, 4'h1, 4'h0, 8'd10, 2'(ph), 1'b1, 20'h00000, 1'b0, 1'b0));
        send(make_beat({random_line(), 6'd0}, 1, 4'h2, 4'h0, 8'd10, 2'(ph), 1'b0, 20'h00000, 1'b0, 1'b0));
        send(make_beat({random_line(), 6'd0}, 1, 4'h4, 4'h0, 8'd10, 2'(ph), 1'b1, 20'h12314, 1'b1, 1'b0));
        send(make_beat({random_line(), 6'd0}, 1, 4'h8, 4'h0, 8'd10, 2'(ph), 1'b1, 20'h45615, 1'b1, 1'b0));
        send(make_beat({random_line(), 6'd0}, 1, 4'h3, 4'h0, 8'd11, 2'(ph), 1'b1, 20'h12314, 1'b1, 1'b0));
        send(make_beat({random_line(), 6'd0}, 1, 4'hc, 4'h0, 8'd11, 2'(ph), 1'b1, 20'h00000, 1'b0, 1'b0));
        send(make_beat({random_line(), 6'd0}, 1, 4'hf, 4'h0, 8'd11, 2'(ph), 1'b1, 20'h78916, 1'b1, 1'b0));
        send(make_beat({random_line(), 6'd0}, 1, 4'h5, 4'h0, 8'd10, 2'(ph), 1'b1, 20'h12414, 1'b1, 1'b0));
        send(make_beat({random_line(), 6'd0}, 1, 4'h6, 4'h0, 8'd10, 2'(ph), 1'b0, 20'h12314, 1'b1, 1'b0));
      end
      drain();
      check_counters(values);

      // invalid steering entry with ST_INVALID_LOCAL clear, then set
      for (int invalid_local = 0; invalid_local < 2; invalid_local++) begin
        logic [31:0] earlier [COUNTERS];
        logic [31:0] control;
        int local_lines;
        int east_lines;
        control = {25'd0, 3'd3, 2'd0, 1'(invalid_local), 1'b1};
        reg_write(REG_CTRL, control);
        expect_read(REG_CTRL, control);
        read_counters(earlier);
        for (int ph = 0; ph < 4; ph++) begin
          // rule 5, then 6 or 7 while the bit is clear
          send(make_beat({random_line(), 6'd0}, 1, 4'h1, 4'h0, 8'd11, 2'(ph), 1'b1, 20'h12314, 1'b1, 1'b0));
          send(make_beat({random_line(), 6'd0}, 16, 4'hf, 4'hf, 8'd11, 2'(ph), 1'b1, 20'h00000, 1'b0, 1'b0));
          send(make_beat({random_line(), 6'd40}, 8, 4'he, 4'h7, 8'd11, 2'(ph), 1'b1, 20'h12314, 1'b1, 1'b0));
          // rules 2, 3 and 4
          send(make_beat({random_line(), 6'd0}, 1, 4'h2, 4'h0, 8'd11, 2'(ph), 1'b1, 20'h12414, 1'b1, 1'b0));
          send(make_beat({random_line(), 6'd0}, 1, 4'h4, 4'h0, 8'd11, 2'(ph), 1'b1, 20'h45615, 1'b1, 1'b0));
          send(make_beat({random_line(), 6'd0}, 1, 4'h8, 4'h0, 8'd10, 2'(ph), 1'b1, 20'h00000, 1'b0, 1'b0));
          send(make_beat({random_line(), 6'd0}, 1, 4'h3, 4'h0, 8'd10, 2'(ph), 1'b1, 20'h12314, 1'b1, 1'b0));
          // th clear, rules 6 and 7
          send(make_beat({random_line(), 6'd0}, 1, 4'hc, 4'h0, 8'd11, 2'(ph), 1'b0, 20'h12314, 1'b1, 1'b0));
          send(make_beat({random_line(), 6'd0}, 1, 4'h9, 4'h0, 8'd11, 2'(ph), 1'b0, 20'h00000, 1'b0, 1'b0));
        end
        drain();
        check_counters(values);
        local_lines = invalid_local ? 16 : 0;
        east_lines = invalid_local ? 24 : 40;
        if (values[ST_INVALID] - earlier[ST_INVALID] != 12)
          board.fail($sformatf("ST_INVALID rose by %0d over 12 writes to an invalid entry, ST_INVALID_LOCAL %0d",
                               values[ST_INVALID] - earlier[ST_INVALID], invalid_local));
        if (values[PASID_MISS] - earlier[PASID_MISS] != 4)
          board.fail($sformatf("PASID_MISS rose by %0d, not 4, ST_INVALID_LOCAL %0d",
                               values[PASID_MISS] - earlier[PASID_MISS], invalid_local));
        if (values[LINES_EAST] - earlier[LINES_EAST] != 32'(east_lines))
          board.fail($sformatf("LINES_EAST rose by %0d, not %0d, ST_INVALID_LOCAL %0d",
                               values[LINES_EAST] - earlier[LINES_EAST], east_lines, invalid_local));
        if (values[LINES_LOCAL_FULL] + values[LINES_LOCAL_PARTIAL] - earlier[LINES_LOCAL_FULL] -
            earlier[LINES_LOCAL_PARTIAL] != 32'(local_lines))
          board.fail($sformatf("%0d local lines written, not %0d, ST_INVALID_LOCAL %0d",
                               values[LINES_LOCAL_FULL] + values[LINES_LOCAL_PARTIAL] - earlier[LINES_LOCAL_FULL] -
                               earlier[LINES_LOCAL_PARTIAL], local_lines, invalid_local));
      end
      readback(512);
      enable_steering(3'd6);

      // malformed beats, 32-bit wrap, STEER_EN clear
      live_st = '{10};
      for (int kind = 0; kind < 6; kind++) begin
        beat_t beat;
        beat = directed_beat(3'd1, random_line(), 0, kind == 5 ? 1 : 4, 4'hf, 4'hf);
        case (kind)
          0: beat.hdr[120:114] = 7'h20;
          1: beat.hdr[73:64] = 10'd0;
          2: beat.hdr[73:64] = 10'd17;
          3: beat.hdr[77:74] = 4'd0;
          4: beat.hdr[81:78] = 4'd0;
          default: beat.hdr[81:78] = 4'h1;
        endcase
        send(beat);
      end
      send(make_beat({32'h0, 26'h3ff_ffff, 6'd60}, 2, 4'hf, 4'h3, 8'd10, 2'd2, 1'b1, 20'd0, 1'b0, 1'b1));
      drain();
      reg_write(REG_CTRL, 32'h0000_0060);
      for (int i = 0; i < 8; i++) send(directed_beat(3'd1, random_line(), 0, 16, 4'hf, 4'hf));
      drain();
      check_counters(values);

      // counter clear
      clear_counters(16'h00f0);
      check_counters(values);
      clear_counters(16'hffff, 4'h2);
      check_counters(values);
      clear_counters(16'hffff, 4'hc);
      check_counters(values);
      clear_counters(16'hffff);
      read_counters(values);
      for (int i = 0; i < COUNTERS; i++)
        if (values[i] != 0) board.fail($sformatf("counter %0d is %0d after COUNTER_CLEAR", i, values[i]));
    endtask

    // queue reads
    task test_queue_read();
      logic [31:0] values [COUNTERS];
      logic [31:0] earlier [COUNTERS];
      logic [57:0] line;
      int reads;
      int beats;
      load_tables(16, 0);
      enable_steering(DEST_LOCAL);
      credit_delay_min = 20;
      credit_delay_max = 20;
      read_ready_pct = 100;

      // bytes from 1 to 0
      for (int qline = 100; qline < 104; qline++) begin
        beat_t beat;
        beat = directed_beat(DEST_LOCAL, local_line(qline), 0, 16, 4'hf, 4'hf);
        beat.data = '1;
        send(beat);
        beat = directed_beat(DEST_LOCAL, local_line(qline), 4 * (qline - 100), 3, 4'hf, 4'hf);
        beat.data = '0;
        send(beat);
        beat = directed_beat(DEST_LOCAL, local_line(qline), 4 * (qline - 100) + 1, 1, 4'h5, 4'h0);
        beat.data = '1;
        send(beat);
      end
      drain();
      readback(512);

      // port capacity
      read_ready_pct = 0;
      for (int i = 0; i < 9; i++) read_lines.push_back(100 + i);
      cycles(60);
      if (board.requests.size() < 4 || board.requests.size() > 6)
        board.fail($sformatf("queue read port took %0d requests with qr_rsp_ready low, not 4 to 6", board.requests.size()));
      read_ready_pct = 100;
      drain();

      // local write behind an east line
      line = local_line(77);
      credit_hold = 1;
      send(full_line(3'd2, line));
      send(directed_beat(DEST_LOCAL, line, 2, 6, 4'hf, 4'hf));
      wait_sent();
      for (int i = 0; i < 4; i++) begin
        read_lines.push_back(77);
        cycles(30);
      end
      credit_hold = 0;
      read_lines.push_back(77);
      drain();

      // reads under the partial peak
      new_epoch();
      read_counters(earlier);
      reads = 0;
      beats = 900;
      for (int i = 0; i < beats; i++) begin
        int qline;
        qline = 2 * ((i / 8) % 200) + (i % 2);
        send(directed_beat(DEST_LOCAL, local_line(qline), 4 * ((i / 2) % 4), 4, random_be(), random_be()));
      end
      cycles(30);
      for (int i = 0; i < 24; i++) begin
        read_lines.push_back(2 * $urandom_range(20) + (i % 2));
        reads++;
        if (i % 6 == 5) begin
          read_lines.push_back($urandom_range(511));
          read_lines.push_back($urandom_range(511));
          reads += 2;
        end
        cycles(25);
      end
      wait_sent();
      drain();
      read_counters(values);
      if (values[QUEUE_READ_FORCED] == earlier[QUEUE_READ_FORCED])
        board.fail("QUEUE_READ_FORCED did not rise while reads waited under the partial-line peak");
      if (values[QUEUE_READ_FORCED] - earlier[QUEUE_READ_FORCED] > 32'(reads))
        board.fail($sformatf("QUEUE_READ_FORCED rose by %0d for %0d reads",
                             values[QUEUE_READ_FORCED] - earlier[QUEUE_READ_FORCED], reads));

      // local pairs on three lines back to back, so each compare port meets a line taken the cycle before
      new_epoch();
      for (int i = 0; i < 400; i++) begin
        if (i % 5 == 4)
          send(directed_beat(DEST_LOCAL, local_line(201), $urandom_range(15), $urandom_range(4, 1), random_be(), random_be()));
        else
          send(directed_beat(DEST_LOCAL, local_line(200 + $urandom_range(1)), $urandom_range(15, 1), 16, random_be(),
                             random_be()));
        if (i % 40 == 0) read_lines.push_back(201);
      end
      drain();
      readback(512);

      // repeated writes
      new_epoch();
      start_measure();
      for (int i = 0; i < 64; i++)
        send(directed_beat(DEST_LOCAL, local_line(300 + (i % 2)), 4 * ((i / 2) % 4), 4, random_be(), random_be()));
      wait_sent();
      if (stop_measure() < 1.0)
        board.fail($sformatf("repeated writes to one line pair took %0d beats in %0d cycles", measure_count,
                             measure_last - measure_first + 1));
      drain();
      readback(512);
      check_counters(values);
      check_status(0);
    endtask

    // scan shift
    task test_shift();
      logic [31:0] values [COUNTERS];
      load_tables(32, 16);
      enable_steering(DEST_LOCAL);
      new_epoch();
      for (int i = 0; i < 200; i++) send(random_beat(0));
      drain();

      // scan_en changes with core_clk stopped
      clock_enable = 0;
      nanoseconds(2.0 * period_ns);
      shift_mode = 1;
      slices_enable = 0;
      reads_frozen = 1;
      test_mode_drive = 1;
      scan_en_drive = 1;
      nanoseconds(10.0);
      clock_enable = 1;
      send(directed_beat(DEST_LOCAL, local_line(5), 0, 16, 4'hf, 4'hf));
      read_lines.push_back(5);
      for (int i = 0; i < 400; i++) begin
        cycles(1);
        scan_in_drive = 16'($urandom);
      end
      // capture mode with a direct reset; the held read is withdrawn because the ports are not
      // specified around a direct reset
      clock_enable = 0;
      nanoseconds(2.0 * period_ns);
      read_busy = 0;
      scan_en_drive = 0;
      scan_in_drive = '0;
      monitor_on = 0;
      core_rst_n_drive = 0;
      axi_rst_n_drive = 0;
      nanoseconds(10.0);
      clock_enable = 1;
      cycles(12);
      shift_mode = 0;
      reads_frozen = 0;
      board.model.reset_axi();
      monitor_restart = 1;
      slices_enable = 1;
      monitor_on = 1;
      cycles(4);
      core_rst_n_drive = 1;
      axi_rst_n_drive = 1;
      // held beat dropped
      wait_sent();
      drain();
      for (int i = 0; i < 16; i++) reg_read(REG_ST_ENTRY + 12'(4 * live_st[i]), values[i]);
      for (int i = 0; i < 16; i++) check_pasid(live_pasid[i]);
      readback(512);
      enable_steering(DEST_LOCAL);
      for (int i = 0; i < 200; i++) send(random_beat(2));
      drain();
      readback(512);
      check_counters(values);

      // two direct joint resets with core_clk running. the first is sampled on an axi_clk edge and the
      // second on the core edge between, and the AXI port is idle, so its ready outputs stay high until
      // the hold flag is set
      for (int round = 0; round < 2; round++) begin
        int edges_before;
        int resets_before;
        edges_before = direct_joint_axi_edges;
        resets_before = resets_seen;
        cycles(1);
        while (axi_phase_at_fall != round[0]) cycles(1);
        core_rst_n_drive = 0;
        axi_rst_n_drive = 0;
        board.model.reset_axi();
        cycles(6);
        core_rst_n_drive = 1;
        axi_rst_n_drive = 1;
        if ((direct_joint_axi_edges > edges_before) != (round == 0))
          board.fail($sformatf("bench: direct joint reset %0d did not start on the intended core edge", round));
        while (resets_seen == resets_before) cycles(1);
        enable_steering(DEST_LOCAL);
        for (int i = 0; i < 50; i++) send(random_beat(2));
        drain();
        check_counters(values);
      end

      // functional mode
      clock_enable = 0;
      nanoseconds(2.0 * period_ns);
      test_mode_drive = 0;
      nanoseconds(10.0);
      clock_enable = 1;
      core_rst_n_drive = 0;
      axi_rst_n_drive = 0;
      board.model.reset_axi();
      cycles(10);
      core_rst_n_drive = 1;
      axi_rst_n_drive = 1;
      cycles(40);
      enable_steering(DEST_LOCAL);
      new_epoch();
      for (int i = 0; i < 200; i++) send(random_beat(2));
      drain();
      readback(512);
      check_counters(values);
    endtask
  endclass

endpackage
