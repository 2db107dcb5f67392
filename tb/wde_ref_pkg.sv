`timescale 1ns/1ps

package wde_ref_pkg;

  // violation codes
  localparam int CODE_NOT_OPEN     = 1;
  localparam int CODE_ACTIVE       = 2;
  localparam int CODE_OFFSET       = 3;
  localparam int CODE_MAX_BURST    = 4;
  localparam int CODE_DATA_LENGTH  = 5;
  localparam int CODE_ZERO_LENGTH  = 6;
  localparam int CODE_PORT_ABORT   = 7;
  localparam int CODE_CTX_ACTIVE   = 8;
  localparam int CODE_CPL_ERROR    = 9;
  localparam int CODE_UNKNOWN_TAG  = 10;
  localparam int CODE_PORT_ABORTED = 11;

  // register map
  localparam bit [11:0] REG_ID         = 12'h000;
  localparam bit [11:0] REG_CONTROL    = 12'h004;
  localparam bit [11:0] REG_STATUS     = 12'h008;
  localparam bit [11:0] REG_S_ID       = 12'h010;
  localparam bit [11:0] REG_BB_CREDIT  = 12'h020;
  localparam bit [11:0] REG_LOG_COUNT  = 12'h040;
  localparam bit [11:0] REG_LOG_HEAD   = 12'h044;
  localparam bit [11:0] REG_LOG_OFFSET = 12'h048;
  localparam bit [11:0] REG_LOG_POP    = 12'h04C;
  localparam bit [11:0] REG_FRAMES     = 12'h050;
  localparam bit [11:0] REG_READS      = 12'h054;
  localparam bit [11:0] REG_SGL_READS  = 12'h058;
  localparam bit [11:0] REG_CPL_ERRORS = 12'h05C;
  localparam bit [31:0] ID_VALUE       = 32'h5744_0001;

  // sizes and times from the interface chapter
  localparam int LOG_DEPTH = 16;
  localparam int FRAME_BYTES = 2048;
  localparam int DATA_IN_FLIGHT = 2048;
  localparam int SGL_READ_ENTRIES = 16;
  localparam int SWEEP_CYCLES = 256;
  localparam int DRAIN_CYCLES = 8192;
  localparam int CLK_RESET_MIN = 32;
  localparam int REG_RESET_MIN = 8;
  localparam int BURST_END_WINDOW = 16;

  // header constants
  localparam bit [7:0]  R_CTL_DATA = 8'h01;
  localparam bit [7:0]  TYPE_FCP = 8'h08;
  localparam bit [23:0] F_CTL_MIDDLE = 24'h000008;
  localparam bit [23:0] F_CTL_LAST = 24'h090008;

  // log streams whose entries keep their order among themselves
  localparam int STREAM_CHECK = 0;
  localparam int STREAM_RECORD = 1;
  localparam int STREAM_COMPLETION = 2;
  localparam int STREAM_PORT_ABORT = 3;

  // slack after an abort for a frame that was already picked, in clk cycles (interface, section Completions)
  localparam int ABORT_SLACK = 32;

  // host address plan of the testbench
  localparam longint unsigned SGL_AREA  = 64'h0000_0100_0000_0000;
  localparam longint unsigned DATA_AREA = 64'h0000_8000_0000_0000;

  function automatic longint unsigned sgl_window(int gen, int xid);
    return SGL_AREA | (longint'(gen & 255) << 32) | (longint'(xid & 1023) << 20);
  endfunction

  function automatic longint unsigned data_window(int gen, int xid);
    return DATA_AREA | (longint'(gen & 255) << 36) | (longint'(xid & 1023) << 26);
  endfunction

  // reporting
  longint unsigned now_cycle = 0;
  int unsigned fail_count = 0;
  string first_failure = "";
  string test_name = "";

  bit fail_quiet = 0;

  function automatic void fail(string what);
    if (fail_quiet) begin
      fail_count++;
      return;
    end
    if (fail_count < 40) begin
      $display("MISMATCH cycle %0d test %s: %s", now_cycle, test_name, what);
    end
    if (fail_count == 0) begin
      first_failure = $sformatf("cycle %0d test %s: %s", now_cycle, test_name, what);
    end
    fail_count++;
  endfunction

  function automatic void passed(string name);
    $display("check %s passed", name);
  endfunction

  function automatic void expect_equal(string name, longint unsigned got, longint unsigned want);
    if (got != want) begin
      fail($sformatf("%s: got 0x%0h, expected 0x%0h", name, got, want));
    end
  endfunction

  // xorshift generator, so that a seed gives the same stimulus in every simulator
  class rng_c;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) state = 1;
    endfunction

    function longint unsigned next64();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int unsigned below(int unsigned n);
      longint unsigned r;
      if (n == 0) return 0;
      r = next64() >> 32;
      return int'(r % longint'(n));
    endfunction

    function int unsigned range(int unsigned low, int unsigned high);
      return low + below(high - low + 1);
    endfunction

    function bit percent(int unsigned p);
      return below(100) < p;
    endfunction
  endclass

  // host data is a hash of the address, so that any shift or swap of bytes shows
  function automatic bit [7:0] pattern_byte(longint unsigned addr);
    longint unsigned x;
    x = (addr ^ 64'h0000_0005_DEEC_E66D) * 64'h9E37_79B9_7F4A_7C15;
    x ^= x >> 31;
    x = x * 64'hBF58_476D_1CE4_E5B9;
    x ^= x >> 29;
    return x[7:0];
  endfunction

  class host_memory_c;
    bit [127:0] sgl_words[longint unsigned];

    function void write_entry(longint unsigned entry_addr, longint unsigned seg_addr, int unsigned seg_len,
                              bit [39:0] filler);
      sgl_words[entry_addr >> 4] = {filler, seg_len[23:0], seg_addr};
    endfunction

    function bit [7:0] read_byte(longint unsigned addr);
      bit [127:0] w;
      if (sgl_words.exists(addr >> 4)) begin
        w = sgl_words[addr >> 4];
        return w[8 * int'(addr[3:0]) +: 8];
      end
      return pattern_byte(addr);
    endfunction
  endclass

  typedef class burst_c;
  typedef class exchange_c;

  class segment_c;
    longint unsigned addr = 0;
    longint unsigned len = 0;
    longint unsigned rel = 0;
  endclass

  class exchange_c;
    int xid = 0;
    int gen = 0;
    bit [127:0] record = 0;
    longint unsigned sgl_ptr = 0;
    longint unsigned data_len = 0;
    int unsigned first_burst_units = 0;
    int unsigned max_burst_units = 0;
    bit [23:0] d_id = 0;
    bit [1:0] port = 0;
    segment_c seg[$];
    int block_segs[longint unsigned][$];
    int last_entry = 0;
    int readable_last = 0;
    bit open = 0;
    bit active = 0;
    longint unsigned expected = 0;
    int walk_index = 0;
    bit burst_since_record = 0;
    burst_c cur = null;
    longint unsigned end_cycle = 0;
    bit ended = 0;
    int bursts = 0;

    // first entry of nonzero length that holds relative offset rel, or the entry count
    function int entry_at(longint unsigned rel);
      foreach (seg[i]) begin
        if (seg[i].len != 0 && rel >= seg[i].rel && rel < seg[i].rel + seg[i].len) return i;
      end
      return seg.size();
    endfunction

    function int segment_of_address(longint unsigned addr);
      longint unsigned block = addr >> 9;
      if (!block_segs.exists(block)) return -1;
      foreach (block_segs[block][j]) begin
        int i = block_segs[block][j];
        if (addr >= seg[i].addr && addr < seg[i].addr + seg[i].len) return i;
      end
      return -1;
    endfunction

    function longint unsigned host_address(longint unsigned rel);
      int i = entry_at(rel);
      if (i >= seg.size()) return 64'hFFFF_FFFF_FFFF_FFFF;
      return seg[i].addr + (rel - seg[i].rel);
    endfunction
  endclass

  class burst_c;
    int id = 0;
    exchange_c ex = null;
    int xid = 0;
    bit [15:0] rx_id = 0;
    longint unsigned offset = 0;
    longint unsigned length = 0;
    bit [1:0] port = 0;
    int frames = 0;
    int next_frame = 0;
    bit [7:0] seq_id = 0;
    bit in_flight = 0;
    bit done = 0;
    bit aborted = 0;
    int abort_code = 0;
    longint unsigned abort_cycle = 0;
    int frame_limit = 0;
    bit first_read_seen = 0;
    longint unsigned next_read_rel = 0;
    longint unsigned data_outstanding = 0;
    int reads_outstanding = 0;
    int walk_expected = 0;
    int last_entry = 0;
    int sgl_reads = 0;
    int data_reads = 0;
    int late_reads = 0;
    bit delivered[int];
    longint unsigned create_cycle = 0;
    longint unsigned first_read_cycle = 0;
    longint unsigned first_data_cycle = 0;
    longint unsigned end_cycle = 0;
    longint unsigned sof_cycle[$];
    longint unsigned offer_cycle[$];
    int sgl_first[$];
    int sgl_entries[$];

    function longint unsigned frame_start(int k);
      return offset + longint'(k) * FRAME_BYTES;
    endfunction

    function longint unsigned frame_bytes(int k);
      longint unsigned left = offset + length - frame_start(k);
      return left > FRAME_BYTES ? FRAME_BYTES : left;
    endfunction
  endclass

  localparam int READ_SGL = 0;
  localparam int READ_DATA = 1;
  localparam int READ_STRAY = 2;

  class read_c;
    longint unsigned addr = 0;
    int unsigned len = 0;
    int tag = 0;
    int kind = 0;
    exchange_c ex = null;
    burst_c b = null;
    longint unsigned rel = 0;
    int frame = 0;
    int beats = 0;
    longint unsigned issue_cycle = 0;
    longint unsigned due_cycle = 0;
    longint unsigned first_beat_cycle = 0;
    longint unsigned last_beat_cycle = 0;
    int error_beat = 0;
    bit error_seen = 0;
    bit stale = 0;
    bit injected = 0;
    int number = 0;

    function new();
      error_beat = -1;
    endfunction
  endclass

  class log_entry_c;
    int code = 0;
    int id = 0;
    longint unsigned offset = 0;
    int stream = 0;
    longint unsigned cycle = 0;
  endclass

  class wde_model_c;
    host_memory_c mem = null;
    exchange_c ex[1024];
    exchange_c by_window[int];
    burst_c live[$];
    burst_c all_bursts[$];
    burst_c finished[$];
    int burst_count = 0;

    bit [3:0] abort_bits = 0;
    bit [23:0] s_id[4];
    longint credit[4];
    bit credit_loaded[4];
    bit credit_tracked[4];

    int unsigned frames_count = 0;
    int unsigned reads_count = 0;
    int unsigned sgl_reads_count = 0;
    int unsigned cpl_errors_count = 0;
    int unsigned port_frames[4];

    read_c tags[int];
    int read_number = 0;

    log_entry_c expected_log[$];

    // frame stream state
    bit in_frame = 0;
    burst_c frame_burst = null;
    int frame_index = 0;
    int frame_beat = 0;
    longint unsigned frame_left = 0;
    bit [1:0] frame_port = 0;
    bit frame_void = 0;
    longint unsigned sof_cycles[$];
    longint unsigned offer_cycle = 0;
    longint unsigned payload_bytes = 0;
    int frames_checked = 0;

    // stimuli whose outcome the interface leaves open count as bench faults
    int guard_faults = 0;

    // reads cut short of the first cut point are counted and reported once per run
    int extra_cuts = 0;
    string extra_cut_example = "";

    function new();
      mem = new();
      reset_state();
    endfunction

    function void reset_state();
      foreach (ex[i]) ex[i] = null;
      by_window.delete();
      live.delete();
      abort_bits = 0;
      for (int p = 0; p < 4; p++) begin
        s_id[p] = 0;
        credit[p] = 0;
        credit_loaded[p] = 0;
        credit_tracked[p] = 1;
        port_frames[p] = 0;
      end
      frames_count = 0;
      reads_count = 0;
      sgl_reads_count = 0;
      cpl_errors_count = 0;
      expected_log.delete();
      in_frame = 0;
      frame_burst = null;
    endfunction

    // a clk reset leaves outstanding reads stale and clears every burst and exchange
    function void clk_reset();
      foreach (tags[t]) tags[t].stale = 1;
      tags.delete();
      reset_state();
    endfunction

    function void guard(string what);
      guard_faults++;
      fail({"bench stimulus in a window that the interface leaves open: ", what});
    endfunction

    function void expect_log(int code, int id, longint unsigned offset, int stream);
      log_entry_c e = new();
      e.code = code;
      e.id = id;
      e.offset = (code <= CODE_PORT_ABORT) ? offset : 0;
      e.stream = stream;
      e.cycle = now_cycle;
      expected_log.push_back(e);
    endfunction

    // a logged entry must be the oldest unmatched entry of its stream (port aborts in any order)
    function bit match_log(int code, int id, longint unsigned offset, output string why);
      int seen_stream[int];
      for (int i = 0; i < expected_log.size(); i++) begin
        log_entry_c e = expected_log[i];
        if (e.stream != STREAM_PORT_ABORT && seen_stream.exists(e.stream)) continue;
        if (e.code == code && e.id == id && e.offset == (offset & 64'hFFFF_FFFF)) begin
          expected_log.delete(i);
          return 1;
        end
        seen_stream[e.stream] = 1;
      end
      why = "no expected entry";
      if (expected_log.size() > 0) begin
        why = $sformatf("next expected code %0d id 0x%0h offset 0x%0h", expected_log[0].code,
                        expected_log[0].id, expected_log[0].offset);
      end
      return 0;
    endfunction

    // record accepted on the north edge
    function void on_record(int xid, bit [127:0] record);
      exchange_c old = ex[xid];
      exchange_c e;
      longint unsigned covered;
      longint unsigned entry_addr;
      int gen;
      if (old != null && old.active) begin
        expect_log(CODE_CTX_ACTIVE, xid, 0, STREAM_RECORD);
        return;
      end
      if (old != null && old.cur != null && old.cur.aborted && (!old.cur.done || now_cycle <= old.cur.end_cycle + 64)) begin
        guard($sformatf("record for exchange %0d while its aborted burst drains", xid));
      end
      if (old != null && old.ended && now_cycle <= old.end_cycle + BURST_END_WINDOW) begin
        guard($sformatf("record for exchange %0d within 16 cycles of its burst end", xid));
      end
      e = new();
      e.xid = xid;
      e.record = record;
      e.sgl_ptr = {record[127:68], 4'b0};
      e.data_len = record[67:44];
      e.first_burst_units = record[43:36];
      e.max_burst_units = record[35:28];
      e.d_id = record[27:4];
      e.port = record[3:2];
      gen = int'(e.sgl_ptr[39:32]);
      e.gen = gen;

      // the list as the engine would read it, up to the data length
      covered = 0;
      entry_addr = e.sgl_ptr;
      while (covered < e.data_len && e.seg.size() < 65536) begin
        segment_c s = new();
        bit [127:0] w;
        for (int b = 0; b < 16; b++) w[8 * b +: 8] = mem.read_byte(entry_addr + b);
        s.addr = w[63:0];
        s.len = w[87:64];
        s.rel = covered;
        e.seg.push_back(s);
        covered += s.len;
        entry_addr += 16;
      end
      if (covered < e.data_len) fail($sformatf("bench: SGL of exchange %0d does not cover its length", xid));
      // the list may be read up to 16 entries past the last entry needed, within that entry's 512-byte block
      e.last_entry = e.data_len == 0 ? 0 : e.entry_at(e.data_len - 1);
      e.readable_last = int'((((e.sgl_ptr + 16 * e.last_entry) | 511) + 1 - e.sgl_ptr) / 16) - 1;
      if (e.readable_last > e.last_entry + SGL_READ_ENTRIES) e.readable_last = e.last_entry + SGL_READ_ENTRIES;
      foreach (e.seg[i]) begin
        if (e.seg[i].len != 0) begin
          for (longint unsigned blk = e.seg[i].addr >> 9; blk <= (e.seg[i].addr + e.seg[i].len - 1) >> 9; blk++) begin
            e.block_segs[blk].push_back(i);
          end
        end
      end

      e.open = 1;
      e.active = 0;
      e.expected = 0;
      e.walk_index = 0;
      ex[xid] = e;
      by_window[window_key(e.sgl_ptr)] = e;
      if (e.first_burst_units != 0 && e.data_len != 0 && !abort_bits[e.port]) begin
        longint unsigned fb = longint'(e.first_burst_units) * 512;
        void'(create_burst(e, 0, fb < e.data_len ? fb : e.data_len, 16'hFFFF));
      end
    endfunction

    function int window_key(longint unsigned addr);
      if (addr[63:40] == SGL_AREA[63:40]) return int'(addr[39:32]) * 1024 + int'(addr[29:20]);
      if (addr[63:44] == DATA_AREA[63:44]) return int'(addr[43:36]) * 1024 + int'(addr[35:26]);
      return -1;
    endfunction

    function burst_c create_burst(exchange_c e, longint unsigned offset, longint unsigned length, bit [15:0] rx_id);
      burst_c b = new();
      b.id = burst_count++;
      b.ex = e;
      b.xid = e.xid;
      b.rx_id = rx_id;
      b.offset = offset;
      b.length = length;
      b.port = e.port;
      b.frames = int'((length + FRAME_BYTES - 1) / FRAME_BYTES);
      b.next_read_rel = offset;
      b.walk_expected = e.burst_since_record ? e.entry_at(offset) : 0;
      b.last_entry = e.entry_at(offset + length - 1);
      b.create_cycle = now_cycle;
      e.cur = b;
      e.active = 1;
      e.expected = offset + length;
      e.burst_since_record = 1;
      e.bursts++;
      live.push_back(b);
      all_bursts.push_back(b);
      return b;
    endfunction

    // transfer-ready accepted on the south edge
    function int on_xrdy(int xid, bit [15:0] rx_id, bit [31:0] offset, bit [31:0] length);
      exchange_c e = ex[xid];
      int code = 0;
      if (e != null) begin
        if (e.cur != null && e.cur.aborted && (!e.cur.done || now_cycle <= e.cur.end_cycle + 64)) begin
          guard($sformatf("transfer-ready for exchange %0d while its aborted burst drains", xid));
        end
        if (e.ended && !e.active && now_cycle <= e.end_cycle + BURST_END_WINDOW) guard($sformatf("transfer-ready for exchange %0d within 16 cycles of its burst end", xid));
      end
      if (e == null || !e.open) code = CODE_NOT_OPEN;
      else if (e.active) code = CODE_ACTIVE;
      else if (abort_bits[e.port]) code = CODE_PORT_ABORT;
      else if (length == 0) code = CODE_ZERO_LENGTH;
      else if (longint'(offset) != e.expected) code = CODE_OFFSET;
      else if (e.max_burst_units != 0 && longint'(length) > longint'(e.max_burst_units) * 512) code = CODE_MAX_BURST;
      else if (longint'(offset) + longint'(length) > e.data_len) code = CODE_DATA_LENGTH;
      if (code != 0) expect_log(code, xid, offset, STREAM_CHECK);
      else void'(create_burst(e, offset, length, rx_id));
      return code;
    endfunction

    function void burst_finished(burst_c b);
      foreach (live[i]) begin
        if (live[i] == b) begin
          live.delete(i);
          break;
        end
      end
    endfunction

    function void abort_burst(burst_c b, int code, int frame_limit);
      if (b.aborted || b.done) return;
      b.aborted = 1;
      b.abort_code = code;
      b.abort_cycle = now_cycle;
      b.frame_limit = frame_limit;
      expect_log(code, b.xid, 0, code == CODE_PORT_ABORTED ? STREAM_PORT_ABORT : STREAM_COMPLETION);
      b.ex.open = 0;
      b.ex.active = 0;
      if (b.reads_outstanding == 0) abort_done(b);
    endfunction

    function void abort_done(burst_c b);
      b.done = 1;
      b.end_cycle = now_cycle;
      burst_finished(b);
      finished.push_back(b);
    endfunction

    // CONTROL write acknowledged
    function void on_control(bit [3:0] bits);
      bit [3:0] rising = bits & ~abort_bits;
      abort_bits = bits;
      for (int p = 0; p < 4; p++) begin
        if (!rising[p]) continue;
        for (int i = live.size() - 1; i >= 0; i--) begin
          burst_c b = live[i];
          if (b.port != p || b.aborted) continue;
          if (!b.first_read_seen) guard($sformatf("port %0d abort while burst of exchange %0d may still be queued", p, b.xid));
          abort_burst(b, CODE_PORT_ABORTED, b.frames);
        end
      end
    endfunction

    // host read request handshake
    function read_c on_read(longint unsigned addr, int unsigned len, int tag);
      read_c r = new();
      int key;
      exchange_c e;
      burst_c b;
      r.addr = addr;
      r.len = len;
      r.tag = tag;
      r.kind = READ_STRAY;
      r.issue_cycle = now_cycle;
      r.number = read_number++;
      r.beats = int'(((addr % 32) + len + 31) / 32);
      reads_count++;

      if (len < 1 || len > 512) fail($sformatf("read at 0x%0h has length %0d", addr, len));
      if ((addr % 512) + len > 512) fail($sformatf("read at 0x%0h length %0d crosses a 512-byte block", addr, len));
      if (tags.exists(tag)) fail($sformatf("read at 0x%0h reuses tag %0d while its completion is outstanding", addr, tag));
      tags[tag] = r;
      if (r.beats < 1) r.beats = 1;

      key = window_key(addr);
      e = by_window.exists(key) ? by_window[key] : null;
      if (e == null) begin
        fail($sformatf("read at 0x%0h length %0d is outside every SGL and data area", addr, len));
        return r;
      end
      r.ex = e;
      b = e.cur;
      if (b == null || (b.done && !b.aborted)) begin
        fail($sformatf("read at 0x%0h for exchange %0d, which has no burst", addr, e.xid));
        return r;
      end
      r.b = b;
      if (b.aborted && now_cycle > b.abort_cycle + 2 * ABORT_SLACK) begin
        b.late_reads++;
        fail($sformatf("read at 0x%0h issued %0d cycles after exchange %0d's burst was aborted", addr,
                       now_cycle - b.abort_cycle, b.xid));
      end

      if (addr[63:40] == SGL_AREA[63:40]) begin
        longint unsigned index;
        longint unsigned last;
        r.kind = READ_SGL;
        sgl_reads_count++;
        b.sgl_reads++;
        if (addr < e.sgl_ptr || ((addr - e.sgl_ptr) % 16) != 0) begin
          fail($sformatf("SGL read at 0x%0h is not on an entry of exchange %0d (pointer 0x%0h)", addr, e.xid, e.sgl_ptr));
          return r;
        end
        if (len % 16 != 0 || len > SGL_READ_ENTRIES * 16) fail($sformatf("SGL read at 0x%0h has length %0d", addr, len));
        index = (addr - e.sgl_ptr) / 16;
        last = index + (len + 15) / 16 - 1;
        b.sgl_first.push_back(int'(index));
        b.sgl_entries.push_back(int'(len / 16));
        if (!b.first_read_seen) begin
          b.first_read_seen = 1;
          b.first_read_cycle = now_cycle;
          if (index != b.walk_expected) fail($sformatf("first SGL read of exchange %0d burst at offset 0x%0h starts at entry %0d, walk position is %0d",
                                                       e.xid, b.offset, index, b.walk_expected));
        end
        if (index < b.walk_expected) fail($sformatf("SGL read of exchange %0d starts at entry %0d, before the walk position %0d", e.xid, index, b.walk_expected));
        if (last > b.last_entry + SGL_READ_ENTRIES) fail($sformatf("SGL read of exchange %0d reaches entry %0d, more than 16 past the last needed %0d",
                                                                   e.xid, last, b.last_entry));
        if (last > e.readable_last) fail($sformatf("SGL read of exchange %0d at entry %0d reaches entry %0d, past entry %0d, the end of what may be read after its last needed entry %0d",
                                                   e.xid, index, last, e.readable_last, e.last_entry));
        return r;
      end

      begin
        int i;
        longint unsigned seg_end;
        longint unsigned burst_end;
        longint unsigned frame_end;
        longint unsigned block_end;
        longint unsigned want;
        r.kind = READ_DATA;
        b.data_reads++;
        if (!b.first_read_seen) begin
          b.first_read_seen = 1;
          b.first_read_cycle = now_cycle;
          fail($sformatf("first read of exchange %0d burst at offset 0x%0h is a data read", e.xid, b.offset));
        end
        i = e.segment_of_address(addr);
        if (i < 0) begin
          fail($sformatf("data read at 0x%0h is in no segment of exchange %0d", addr, e.xid));
          return r;
        end
        r.rel = e.seg[i].rel + (addr - e.seg[i].addr);
        r.frame = int'((r.rel - b.offset) / FRAME_BYTES);
        seg_end = e.seg[i].addr + e.seg[i].len;
        burst_end = b.offset + b.length;
        frame_end = b.frame_start(r.frame) + FRAME_BYTES;
        block_end = (addr | 511) + 1;
        if (!b.delivered.exists(i)) fail($sformatf("data read at 0x%0h uses SGL entry %0d, which exchange %0d's burst did not read",
                                                   addr, i, e.xid));
        if (r.rel != b.next_read_rel) fail($sformatf("data read of exchange %0d at offset 0x%0h, expected offset 0x%0h next",
                                                     e.xid, r.rel, b.next_read_rel));
        if (r.rel < b.offset || r.rel + len > burst_end) fail($sformatf("data read of exchange %0d at offset 0x%0h length %0d is outside its burst",
                                                                        e.xid, r.rel, len));
        if (addr + len > seg_end) fail($sformatf("data read at 0x%0h length %0d crosses the end of segment %0d", addr, len, i));
        if (r.rel + len > frame_end) fail($sformatf("data read of exchange %0d at offset 0x%0h length %0d crosses a frame boundary",
                                                    e.xid, r.rel, len));
        want = seg_end - addr;
        if (block_end - addr < want) want = block_end - addr;
        if (frame_end - r.rel < want) want = frame_end - r.rel;
        if (burst_end - r.rel < want) want = burst_end - r.rel;
        if (len != want) begin
          if (extra_cuts == 0) extra_cut_example = $sformatf("data read of exchange %0d at offset 0x%0h (host 0x%0h) has length %0d, the first cut point gives %0d",
                                                             e.xid, r.rel, addr, len, want);
          extra_cuts++;
        end
        if (b.data_outstanding + len > DATA_IN_FLIGHT) fail($sformatf("exchange %0d burst has %0d bytes of data reads outstanding",
                                                                      e.xid, b.data_outstanding + len));
        if (b.first_data_cycle == 0) b.first_data_cycle = now_cycle;
        b.next_read_rel = r.rel + len;
        b.data_outstanding += len;
      end
      return r;
    endfunction

    function void read_started(read_c r);
      if (r.b != null) r.b.reads_outstanding++;
    endfunction

    // one completion beat accepted
    function void on_cpl_beat(read_c r, int beat, bit error, bit last);
      if (r.stale || r.injected) return;
      if (beat == 0) r.first_beat_cycle = now_cycle;
      if (error && !r.error_seen) begin
        r.error_seen = 1;
        cpl_errors_count++;
        if (r.b != null) abort_burst(r.b, CODE_CPL_ERROR, r.kind == READ_DATA ? r.frame : 0);
      end
      if (r.kind == READ_SGL && !r.error_seen && r.b != null) begin
        longint unsigned line = (r.addr & ~64'd31) + 32 * beat;
        for (longint unsigned a = line; a < line + 32; a += 16) begin
          if (a >= r.addr && a + 16 <= r.addr + r.len) begin
            int index = int'((a - r.ex.sgl_ptr) / 16);
            r.b.delivered[index] = 1;
          end
        end
      end
      if (last) begin
        r.last_beat_cycle = now_cycle;
        if (tags.exists(r.tag) && tags[r.tag] == r) tags.delete(r.tag);
        if (r.b != null) begin
          r.b.reads_outstanding--;
          if (r.kind == READ_DATA) r.b.data_outstanding -= r.len;
          if (r.b.aborted && !r.b.done && r.b.reads_outstanding == 0) abort_done(r.b);
        end
      end
    endfunction

    // credits
    function void on_credit_write(int p, int value);
      credit[p] = value & 16'hFFFF;
      credit_loaded[p] = 1;
      credit_tracked[p] = 1;
    endfunction

    // A BB_CREDIT write lands at an unknown cycle of its access, so frames of the port
    // inside the access are taken from the written value.
    int window_frames[4] = '{0, 0, 0, 0};

    function void credit_write_begin(int p);
      credit_tracked[p] = 0;
      window_frames[p] = 0;
    endfunction

    function void credit_write_end(int p, int value);
      credit[p] = (value & 16'hFFFF) - window_frames[p];
      credit_loaded[p] = 1;
      credit_tracked[p] = 1;
    endfunction

    function void on_credit_return(int p);
      if (credit_loaded[p]) credit[p]++;
    endfunction

    // expected header beat of frame k of burst b
    function bit [255:0] header(burst_c b, int k);
      bit [255:0] h = '0;
      bit [23:0] f_ctl = (k == b.frames - 1) ? F_CTL_LAST : F_CTL_MIDDLE;
      bit [31:0] parameter_value = b.frame_start(k);
      bit [15:0] seq_cnt = k;
      bit [15:0] ox_id = b.xid;
      h[7:0] = R_CTL_DATA;
      h[15:8] = b.ex.d_id[23:16];
      h[23:16] = b.ex.d_id[15:8];
      h[31:24] = b.ex.d_id[7:0];
      h[39:32] = 8'h00;
      h[47:40] = s_id[b.port][23:16];
      h[55:48] = s_id[b.port][15:8];
      h[63:56] = s_id[b.port][7:0];
      h[71:64] = TYPE_FCP;
      h[79:72] = f_ctl[23:16];
      h[87:80] = f_ctl[15:8];
      h[95:88] = f_ctl[7:0];
      h[103:96] = b.seq_id;
      h[111:104] = 8'h00;
      h[119:112] = seq_cnt[15:8];
      h[127:120] = seq_cnt[7:0];
      h[135:128] = ox_id[15:8];
      h[143:136] = ox_id[7:0];
      h[151:144] = b.rx_id[15:8];
      h[159:152] = b.rx_id[7:0];
      h[167:160] = parameter_value[31:24];
      h[175:168] = parameter_value[23:16];
      h[183:176] = parameter_value[15:8];
      h[191:184] = parameter_value[7:0];
      return h;
    endfunction

    function bit [7:0] payload_byte(burst_c b, longint unsigned rel);
      return mem.read_byte(b.ex.host_address(rel));
    endfunction

    // frame stream: one accepted beat
    function void on_frame_beat(bit sof, bit eof, bit [4:0] nbytes, bit [1:0] port, bit [255:0] data);
      if (sof) begin
        if (in_frame) fail($sformatf("sof inside a frame of exchange %0d (no eof before it)", frame_burst == null ? -1 : frame_burst.xid));
        start_frame(eof, nbytes, port, data);
        return;
      end
      if (!in_frame) begin
        fail("data beat outside a frame");
        return;
      end
      if (port != frame_port) fail($sformatf("port_frame_port changed inside a frame, %0d then %0d", frame_port, port));
      if (frame_void) begin
        if (eof) in_frame = 0;
        return;
      end
      begin
        int n = frame_left > 32 ? 32 : int'(frame_left);
        bit [4:0] want_bytes = (n == 32) ? 5'd0 : 5'(n);
        longint unsigned rel = frame_burst.frame_start(frame_index) + 32 * frame_beat;
        int bad = 0;
        int first_bad = -1;
        if (nbytes != want_bytes) fail($sformatf("exchange %0d frame %0d beat %0d: port_frame_bytes %0d, expected %0d",
                                                 frame_burst.xid, frame_index, frame_beat, nbytes, want_bytes));
        for (int i = 0; i < n; i++) begin
          if (data[8 * i +: 8] != payload_byte(frame_burst, rel + i)) begin
            if (first_bad < 0) first_bad = i;
            bad++;
          end
        end
        if (bad != 0) fail($sformatf("exchange %0d frame %0d beat %0d (offset 0x%0h): %0d payload bytes wrong, first at byte %0d (0x%02h, expected 0x%02h)",
                                     frame_burst.xid, frame_index, frame_beat, rel, bad, first_bad, data[8 * first_bad +: 8],
                                     payload_byte(frame_burst, rel + first_bad)));
        payload_bytes += n;
        frame_left -= n;
        frame_beat++;
        if (frame_left == 0 && !eof) begin
          fail($sformatf("exchange %0d frame %0d: no eof on its last beat", frame_burst.xid, frame_index));
          frame_void = 1;
          return;
        end
        if (frame_left != 0 && eof) fail($sformatf("exchange %0d frame %0d: eof with %0d bytes missing", frame_burst.xid, frame_index, frame_left));
        if (eof) end_frame();
      end
    endfunction

    function void start_frame(bit eof, bit [4:0] nbytes, bit [1:0] port, bit [255:0] data);
      int xid = {data[135:128], data[143:136]};
      exchange_c e;
      burst_c b;
      int k;
      in_frame = 1;
      frame_void = 1;
      frame_port = port;
      frame_beat = 0;
      frames_count++;
      port_frames[port]++;
      sof_cycles.push_back(now_cycle);
      if (nbytes != 5'd24) fail($sformatf("header beat has port_frame_bytes %0d", nbytes));
      if (data[255:192] != 0) fail("header beat bytes 24 to 31 are not zero");
      if (eof) begin
        fail("frame of a header beat alone");
        in_frame = 0;
      end
      if (!credit_tracked[port]) window_frames[port]++;
      if (credit_tracked[port]) begin
        if (!credit_loaded[port]) fail($sformatf("frame on port %0d, whose credit was not loaded since reset", port));
        else if (credit[port] <= 0) fail($sformatf("frame on port %0d picked with credit %0d", port, credit[port]));
        credit[port]--;
      end
      if (xid > 1023) begin
        fail($sformatf("frame OX_ID 0x%0h is not an exchange index", xid));
        return;
      end
      e = ex[xid];
      b = (e == null) ? null : e.cur;
      if (b == null || (b.done && !b.aborted)) begin
        fail($sformatf("frame for exchange %0d, which has no burst", xid));
        return;
      end
      k = b.next_frame;
      if (k >= b.frames) begin
        fail($sformatf("exchange %0d: frame %0d beyond the burst's %0d frames", xid, k, b.frames));
        return;
      end
      // a header held by port_frame_ready counts from the cycle in which it was first offered
      if (b.aborted && (k >= b.frame_limit || offer_cycle > b.abort_cycle + ABORT_SLACK)) begin
        fail($sformatf("exchange %0d: frame %0d offered %0d cycles after the burst was aborted (code %0d)", xid, k,
                       longint'(offer_cycle) - longint'(b.abort_cycle), b.abort_code));
      end
      b.offer_cycle.push_back(offer_cycle);
      if (k == 0) begin
        b.seq_id = data[103:96];
        foreach (live[i]) begin
          if (live[i] != b && live[i].in_flight && live[i].seq_id == b.seq_id) begin
            fail($sformatf("SEQ_ID 0x%02h of exchange %0d is also used by exchange %0d, whose frames are outstanding",
                           b.seq_id, xid, live[i].xid));
          end
        end
        b.in_flight = 1;
      end
      if (port != b.port) fail($sformatf("exchange %0d frame %0d on port %0d, expected %0d", xid, k, port, b.port));
      check_header(b, k, data);
      b.sof_cycle.push_back(now_cycle);
      frame_burst = b;
      frame_index = k;
      frame_left = b.frame_bytes(k);
      frame_void = 0;
      b.next_frame++;
    endfunction

    function void check_header(burst_c b, int k, bit [255:0] data);
      bit [255:0] want = header(b, k);
      string names[12] = '{"R_CTL", "D_ID", "CS_CTL", "S_ID", "TYPE", "F_CTL", "SEQ_ID", "DF_CTL", "SEQ_CNT", "OX_ID", "RX_ID", "PARAMETER"};
      int first[12] = '{0, 1, 4, 5, 8, 9, 12, 13, 14, 16, 18, 20};
      int size[12] = '{1, 3, 1, 3, 1, 3, 1, 1, 2, 2, 2, 4};
      for (int f = 0; f < 12; f++) begin
        for (int i = first[f]; i < first[f] + size[f]; i++) begin
          if (data[8 * i +: 8] != want[8 * i +: 8]) begin
            fail($sformatf("exchange %0d frame %0d header %s byte %0d: 0x%02h, expected 0x%02h", b.xid, k, names[f], i,
                           data[8 * i +: 8], want[8 * i +: 8]));
            break;
          end
        end
      end
    endfunction

    function void end_frame();
      burst_c b = frame_burst;
      in_frame = 0;
      frames_checked++;
      if (b.next_frame == b.frames && !b.aborted) begin
        b.done = 1;
        b.in_flight = 0;
        b.end_cycle = now_cycle;
        burst_finished(b);
        b.ex.active = 0;
        b.ex.ended = 1;
        b.ex.end_cycle = now_cycle;
        if (b.offset + b.length == b.ex.data_len) b.ex.open = 0;
        finished.push_back(b);
      end
      if (b.aborted) b.in_flight = 0;
    endfunction

    // a reset cuts the frame in progress
    function void cut_frame();
      in_frame = 0;
      frame_burst = null;
    endfunction
  endclass

endpackage
