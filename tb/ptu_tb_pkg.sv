package ptu_tb_pkg;

  import ptu_pkg::*;

  // Every loop bound adds this variable, which stays 0. A bound that is not a constant keeps the
  // loops of the runs rolled when the bench is compiled to C++, which otherwise grew past 400 MB.
  int keep_rolled = 0;

  // TIME AND RESULT
  longint cycle = 0;                            // core edges so far
  int     errors = 0;
  longint last_progress = 0;
  bit     verbose = 0;
  string  scenario_name = "none";
  localparam longint FOREVER = 64'h3fff_ffff_ffff_ffff;

  // DRAM LAYOUT
  localparam logic [39:0] MDT_ADDR = 40'h23_4567_8900;
  localparam logic [30:0] FRAME_BASE0 = 31'h4000_0000; // byte 2^39, above every record

  // LINE DATA
  int line_version[logic [39:0]];               // newest version performed at DRAM
  int line_size[logic [39:0]];                  // its size in bytes
  int version_size[logic [63:0]];               // size of each version, key {line, version}
  int version_next[logic [39:0]];               // next version number to hand out

  // DRAM CONTENTS, 8-BYTE WORDS
  logic [63:0] dram_mem[logic [36:0]];

  // METADATA VERSIONS
  typedef struct {
    md_entry_t entry;
    longint    start_lo;                        // earliest cycle it can be in use
    longint    end_hi;                          // latest cycle it can still be in use
  } version_t;

  version_t versions[logic [33:0]][$];
  int       refused_max[logic [33:0]];          // largest size refused by the overflow rules
  longint   last_refusal[logic [33:0]];

  typedef struct {
    longint lo;
    longint hi;
  } window_t;

  window_t engine_windows[logic [33:0]][$];
  window_t software_windows[logic [33:0]][$];
  longint  bank_busy_until[4] = '{default: -1}; // last cycle a fill of the bank was in flight, with a margin

  // REQUESTS
  typedef struct {
    longint      serial;
    int          lane;
    logic [33:0] page;
    int          index;
    logic [1:0]  op;
    int          wsize;                         // bytes, writes only
    int          size_mode;                     // 0 early, 1 with the request, 2 after it
    int          size_delay;
    int          gap;                           // idle cycles before it is presented
    logic [7:0]  tag;
    longint      t_present;
    longint      t_accept;
    longint      t_size;
    longint      t_depart;
    longint      t_load;
    bit          accepted;
    bit          size_taken;
    bit          done;
    bit          lost;
    bit          fill_at_accept;
    bit          first_touch;                   // first access of the page since the last core reset
    logic [1:0]  status;
    logic [39:0] addr;
    logic [3:0]  len;
    bit          promoted;
    bit          hit;
    bit          overtaken;
    int          latency;
  } request_t;

  request_t requests[longint];
  longint   next_serial = 1;
  longint   send_queue[4][$];
  longint   size_queue[4][$];
  longint   out_queue[4][$];                    // accepted, in acceptance order

  // LANE AND PORT KNOBS
  int tr_ready_pct[4] = '{100, 100, 100, 100};
  bit tr_hold[4] = '{default: 0};
  bit lane_paused[4] = '{default: 0};           // present nothing new from the request queue

  // COUNTS
  int count_ok = 0;
  int count_retry = 0;
  int count_fault = 0;
  int count_hits = 0;
  int count_hits_ok = 0;
  int max_hit_latency = 0;
  int count_promoted = 0;

  // FILL ACTIVITY, FOR THE HIT CLASSIFICATION
  longint fill_last_issue[logic [33:0]];
  longint fill_last_return[logic [33:0]];
  int     fill_open[logic [33:0]];
  int     fill_count[logic [33:0]];
  longint touched[logic [33:0]];                // last acceptance of a request of the page

  // TRANSLATION CHECK
  typedef enum int {NO_MATCH, MATCH, MATCH_PROMOTE} match_t;

  typedef struct {
    longint      serial;
    logic [1:0]  status;
    logic [39:0] addr;
    logic [3:0]  len;
    longint      deadline;
  } held_t;

  held_t held[$];

  // READ CHECK
  // The oldest acceptable version is the newest one performed before the read was accepted.
  // A read is not checked while a write of its line is in flight, since the lanes do not order them.
  int read_floor[longint];
  int line_writes_open[logic [39:0]];

  // REGISTERS
  localparam logic [31:0] ID_VALUE = 32'h5054_0004;
  localparam logic [31:0] IRQ_MASK = 32'h0000_000F;  // IRQ_STATUS and IRQ_ENABLE bits
  localparam int          IRQ_REFUSAL_LOST = 3;
  localparam int          IRQ_AXI_CYCLES = 3;         // irq follows a register change within this
  bit                     irq_refusal_lost = 0;       // IRQ_STATUS[3] as far as the bench knows it
  localparam logic [31:0] LOST_BANKS_MASK = 32'h0000_001F;
  localparam int          LOST_LOG_BIT = 4;           // a push into the full retry log
  logic [4:0]             lost_banks = '0;            // LOST_BANKS as far as the bench knows it

  // AXI4-LITE COMMANDS, SERVED ONE AT A TIME BY THE MASTER
  typedef struct {
    bit          write;
    logic [15:0] addr;
    logic [31:0] data;
    logic [1:0]  resp;
    bit          done;
    bit          aborted;
    longint      posted;
    longint      t_request;                     // core cycle of the later of AW and W, or of AR
    longint      t_response;                    // core cycle of the B or R transfer
    logic [3:0]  strobe;
    int          read_after;                    // a write's own read: clk_axi cycles after AW and W, or -1
    logic [15:0] read_addr;
    logic [31:0] read_data;
    logic [1:0]  read_resp;
    longint      t_read_request;                // core cycle of that read's AR transfer
    longint      t_read;                        // core cycle of that read's R transfer
  } axi_command_t;

  axi_command_t axi_commands[int];
  int           axi_queue[$];
  int           axi_tickets = 0;
  longint       core_reset_at = -1;             // last cycle rst_core_n fell

  // FRAMES
  logic [30:0] frames_free[$];                  // owned by the bench, not yet given
  logic [30:0] frames_given[$];                 // pushed into the free-frame FIFO
  int          frame_count = 0;

  // STATE SHARED WITH THE RUNS
  logic [127:0] layouts[0:15];
  bit           used_pages[logic [33:0]];
  logic [30:0]  release_expected[$];            // old frames of committed pages
  longint       release_after[$];               // cycle of each commit
  logic [33:0]  job_page = '0;
  bit           job_known = 0;
  int           count_released = 0;
  longint       released_at[logic [30:0]];      // frames popped from the release FIFO, not yet given again

  // MODEL
  // The functions live in a class because its methods are compiled once, where the package's own
  // functions would be copied into every call of the runs. The functions below the class call them.
  class ptu_tb_model;
    // RESULT
    static function automatic void fail(string text);
      errors++;
      $display("BENCH FAIL [%0d] %s: %s", cycle, scenario_name, text);
      if (errors > 20) begin
        $display("BENCH FAIL too many errors");
        $finish;
      end
    endfunction

    static function automatic void note(string text);
      if (verbose) $display("[%0d] %s", cycle, text);
    endfunction

    // ADDRESS ARITHMETIC
    static function automatic logic [39:0] record_addr(logic [33:0] page);
      return MDT_ADDR + {page, 5'd0};
    endfunction

    static function automatic int slot_bytes(logic [2:0] code);
      return 8 * (int'(code) + 1);
    endfunction

    static function automatic int popcount_below(logic [63:0] bitmap, int index);
      int count = 0;
      for (int i = 0; i < index + keep_rolled; i++) count += bitmap[i];
      return count;
    endfunction

    static function automatic int popcount(logic [63:0] bitmap);
      return popcount_below(bitmap, 64);
    endfunction

    static function automatic int code_for(int bytes);
      if (bytes <= 8) return 0;
      return (bytes + 7) / 8 - 1;
    endfunction

    static function automatic logic [39:0] regular_addr(md_entry_t entry, int index);
      return {entry.base, 9'd0} + 40'(index * slot_bytes(entry.code));
    endfunction

    static function automatic logic [39:0] exception_addr(md_entry_t entry, int index);
      return {entry.base, 9'd0} + 40'(64 * slot_bytes(entry.code)) + 40'(64 * popcount_below(entry.bitmap, index));
    endfunction

    static function automatic bit overflow_allows(md_entry_t entry, int index);
      logic [63:0] above;
      above = entry.bitmap >> (index + 1);
      if (index == 63) above = '0;
      return popcount(entry.bitmap) < int'(entry.ovf_cap) && above == 0;
    endfunction

    static function automatic md_entry_t mask_tag(md_entry_t entry);
      md_entry_t masked = entry;
      masked.tag = '0;
      return masked;
    endfunction

    // LINE DATA AND DRAM CONTENTS
    // Every stored word names its page, line, version and word number.
    static function automatic logic [63:0] data_word(logic [33:0] page, int index, int version, int word);
      return {page[27:0], 6'(index), 22'(version), 3'(word), 5'h15};
    endfunction

    static function automatic logic [39:0] line_key(logic [33:0] page, int index);
      return {page, 6'(index)};
    endfunction

    static function automatic int words_of(int bytes);
      return (bytes + 7) / 8;
    endfunction

    static function automatic logic [63:0] mem_read(logic [39:0] addr);
      if (dram_mem.exists(addr[39:3])) return dram_mem[addr[39:3]];
      return '0;
    endfunction

    static function automatic void mem_write(logic [39:0] addr, logic [63:0] data);
      dram_mem[addr[39:3]] = data;
    endfunction

    static function automatic md_entry_t record_read(logic [33:0] page);
      logic [39:0] addr = record_addr(page);
      return md_entry_t'({mem_read(addr + 8), mem_read(addr)});
    endfunction

    static function automatic void record_write(logic [33:0] page, md_entry_t entry);
      logic [39:0] addr = record_addr(page);
      mem_write(addr, entry[63:0]);
      mem_write(addr + 8, entry[127:64]);
      mem_write(addr + 16, '0);
      mem_write(addr + 24, '0);
    endfunction

    static function automatic void store_line(logic [33:0] page, int index, logic [39:0] addr, int version, int bytes);
      for (int w = 0; w < words_of(bytes) + keep_rolled; w++) mem_write(addr + 40'(8 * w), data_word(page, index, version, w));
    endfunction

    // METADATA VERSIONS
    static function automatic void add_version(logic [33:0] page, md_entry_t entry, longint start_lo, longint old_end_hi);
      version_t next;
      if (versions.exists(page) && versions[page].size() > 0) begin
        int last = versions[page].size() - 1;
        if (versions[page][last].end_hi > old_end_hi) versions[page][last].end_hi = old_end_hi;
        if (versions[page][last].entry == entry) begin
          versions[page][last].end_hi = FOREVER;
          return;
        end
      end
      next.entry = entry;
      next.start_lo = start_lo;
      next.end_hi = FOREVER;
      versions[page].push_back(next);
      note($sformatf("page %h version %0d code %0d base %h bitmap %h", page, versions[page].size() - 1,
                     entry.code, entry.base, entry.bitmap));
    endfunction

    static function automatic md_entry_t latest_entry(logic [33:0] page);
      md_entry_t none = '0;
      if (!versions.exists(page) || versions[page].size() == 0) return none;
      return versions[page][versions[page].size() - 1].entry;
    endfunction

    static function automatic bit in_windows(window_t windows[$], longint lo, longint hi);
      foreach (windows[i]) if (windows[i].lo <= hi && windows[i].hi >= lo) return 1;
      return 0;
    endfunction

    static function automatic void open_engine_window(logic [33:0] page, longint lo);
      int last;
      if (engine_windows.exists(page)) begin
        last = engine_windows[page].size() - 1;
        if (last >= 0 && engine_windows[page][last].hi == FOREVER) return;
      end
      engine_windows[page].push_back('{lo, FOREVER});
    endfunction

    static function automatic void close_engine_window(logic [33:0] page, longint hi);
      if (!engine_windows.exists(page)) return;
      for (int i = 0; i < engine_windows[page].size(); i++) if (engine_windows[page][i].hi == FOREVER) engine_windows[page][i].hi = hi;
    endfunction

    // A PAGE MAPPED BY THE BENCH: RECORD AND LINES
    static function automatic void map_page(logic [33:0] page, md_entry_t entry, int sizes[64]);
      entry.tag = page[33:10];
      record_write(page, entry);
      for (int i = 0; i < 64 + keep_rolled; i++) begin
        logic [39:0] key = line_key(page, i);
        int version = version_next.exists(key) ? version_next[key] : 0;
        version_next[key] = version + 1;
        line_version[key] = version;
        line_size[key] = sizes[i];
        version_size[{key, 24'(version)}] = sizes[i];
        if (entry.bitmap[i]) store_line(page, i, exception_addr(entry, i), version, sizes[i]);
        else store_line(page, i, regular_addr(entry, i), version, sizes[i]);
      end
      refused_max[page] = 0;
      add_version(page, entry, cycle, cycle);
    endfunction

    // REQUESTS
    static function automatic longint make_request(int lane, logic [33:0] page, int index, logic [1:0] op, int wsize = 8,
                                            int gap = 0, int size_mode = 1, int size_delay = 0);
      request_t r;
      r = '{default: 0};
      r.serial = next_serial++;
      r.lane = lane;
      r.page = page;
      r.index = index;
      r.op = op;
      r.wsize = wsize;
      r.gap = gap;
      r.size_mode = size_mode;
      r.size_delay = size_delay;
      requests[r.serial] = r;
      send_queue[lane].push_back(r.serial);
      if (op == OP_WRITE) size_queue[lane].push_back(r.serial);
      return r.serial;
    endfunction

    static function automatic int outstanding(int lane);
      return send_queue[lane].size() + out_queue[lane].size();
    endfunction

    static function automatic int outstanding_all();
      int total = 0;
      for (int lane = 0; lane < 4 + keep_rolled; lane++) total += outstanding(lane);
      return total;
    endfunction

    // HIT CLASSIFICATION
    static function automatic bit fill_active(logic [33:0] page);
      return fill_open.exists(page) && fill_open[page] > 0;
    endfunction

    static function automatic bit counts_as_hit(request_t r, longint start);
      if (r.fill_at_accept || r.first_touch) return 0;
      if (fill_last_issue.exists(r.page) && fill_last_issue[r.page] >= r.t_accept - 1) return 0;
      if (fill_last_return.exists(r.page) && fill_last_return[r.page] + 100 >= r.t_accept) return 0;
      return 1;
    endfunction

    // TRANSLATION CHECK
    static function automatic match_t match_translation(request_t r, logic [1:0] status, logic [39:0] addr, logic [3:0] len,
                                                 output md_entry_t promoted);
      bit retry_ok = 0;
      bit fault_ok = 0;
      bit any_version = 0;
      longint lo = r.t_accept;
      longint hi = r.t_depart;
      promoted = '0;

      if (status != ST_OK && (addr != 0 || len != 0)) begin
        fail($sformatf("lane %0d tag %h status %0d with addr %h len %0d", r.lane, r.tag, status, addr, len));
        return MATCH;
      end

      if (r.op > 1) return status == ST_FAULT ? MATCH : NO_MATCH;

      if (software_windows.exists(r.page) && in_windows(software_windows[r.page], lo, hi)) retry_ok = 1;
      if (r.op == OP_WRITE && engine_windows.exists(r.page) && in_windows(engine_windows[r.page], lo, hi)) retry_ok = 1;
      if (bank_busy_until[r.page[1:0]] >= lo) retry_ok = 1;

      if (!versions.exists(r.page) || versions[r.page].size() == 0) begin
        if (status == ST_FAULT || (status == ST_RETRY && retry_ok)) return MATCH;
        return NO_MATCH;
      end

      for (int v = 0; v < versions[r.page].size(); v++) begin
        version_t version = versions[r.page][v];
        md_entry_t entry = version.entry;
        int slot = slot_bytes(entry.code);
        if (version.start_lo > hi || version.end_hi < lo) continue;
        any_version = 1;
        if (!entry.valid) begin
          fault_ok = 1;
          continue;
        end
        if (r.op == OP_WRITE && !entry.bitmap[r.index] && r.wsize > slot) retry_ok = 1;
        if (status != ST_OK) continue;
        if (r.op == OP_READ || entry.bitmap[r.index] || r.wsize <= slot) begin
          if (entry.bitmap[r.index]) begin
            if (addr == exception_addr(entry, r.index) && len == 8) return MATCH;
          end else begin
            if (addr == regular_addr(entry, r.index) && int'(len) == int'(entry.code) + 1) return MATCH;
          end
        end else if (overflow_allows(entry, r.index)) begin
          if (addr == exception_addr(entry, r.index) && len == 8) begin
            promoted = entry;
            promoted.bitmap[r.index] = 1'b1;
            return MATCH_PROMOTE;
          end
        end
      end

      if (status == ST_RETRY && retry_ok) return MATCH;
      if (status == ST_FAULT && fault_ok) return MATCH;
      if (!any_version) return NO_MATCH;
      return NO_MATCH;
    endfunction

    // A refusal by the overflow rules queues a job for the page, so its writes may see an engine lock.
    static function automatic void note_refusal(request_t r);
      md_entry_t entry = latest_entry(r.page);
      if (r.op != OP_WRITE || !entry.valid) return;
      if (entry.bitmap[r.index] || r.wsize <= slot_bytes(entry.code)) return;
      if (overflow_allows(entry, r.index)) return;
      if (!refused_max.exists(r.page) || refused_max[r.page] < r.wsize) refused_max[r.page] = r.wsize;
      last_refusal[r.page] = r.t_accept;
      open_engine_window(r.page, r.t_accept);
    endfunction

    static function automatic void apply_result(longint serial, logic [1:0] status, logic [39:0] addr, logic [3:0] len,
                                         match_t how, md_entry_t promoted);
      request_t r = requests[serial];
      if (how == MATCH_PROMOTE) begin
        md_entry_t last = latest_entry(r.page);
        if (!(last.bitmap[r.index] && exception_addr(last, r.index) == addr)) begin
          add_version(r.page, promoted, r.t_accept, (r.t_size > r.t_accept ? r.t_size : r.t_accept) + 8);
          count_promoted++;
        end
        requests[serial].promoted = 1;
      end
      if (status == ST_RETRY) note_refusal(r);
    endfunction

    static function automatic void recheck_held(logic [33:0] page);
      bit changed = 1;
      while (changed) begin
        changed = 0;
        for (int i = 0; i < held.size() + keep_rolled && !changed; i++) begin
          request_t r = requests[held[i].serial];
          md_entry_t promoted;
          match_t how;
          if (r.page != page) continue;
          how = match_translation(r, held[i].status, held[i].addr, held[i].len, promoted);
          if (how != NO_MATCH) begin
            held_t item = held[i];
            held.delete(i);
            apply_result(item.serial, item.status, item.addr, item.len, how, promoted);
            changed = 1;
          end
        end
      end
    endfunction

    static function automatic string describe(request_t r);
      return $sformatf("lane %0d tag %h page %h line %0d op %0d wsize %0d accepted %0d left %0d", r.lane, r.tag, r.page,
                       r.index, r.op, r.wsize, r.t_accept, r.t_depart);
    endfunction

    static function automatic string describe_versions(logic [33:0] page);
      string text = "";
      if (!versions.exists(page)) return "no versions";
      for (int v = 0; v < versions[page].size(); v++)
        text = {text, $sformatf(" [v%0d %0d..%0d valid %0d code %0d base %h cap %0d bitmap %h]", v,
                                versions[page][v].start_lo, versions[page][v].end_hi == FOREVER ? -1 : versions[page][v].end_hi,
                                versions[page][v].entry.valid, versions[page][v].entry.code, versions[page][v].entry.base,
                                versions[page][v].entry.ovf_cap, versions[page][v].entry.bitmap)};
      return text;
    endfunction

    static function automatic void check_held_deadlines(bit final_check);
      for (int i = 0; i < held.size() + keep_rolled; i++) begin
        if (final_check || cycle > held[i].deadline) begin
          request_t r = requests[held[i].serial];
          fail($sformatf("translation matches no metadata version: %s -> status %0d addr %h len %0d; versions%s",
                         describe(r), held[i].status, held[i].addr, held[i].len, describe_versions(r.page)));
          held.delete(i);
          i--;
        end
      end
    endfunction

    // TRANSLATIONS PERFORMED AT DRAM
    static function automatic void perform_write(request_t r);
      logic [39:0] key = line_key(r.page, r.index);
      int version = version_next.exists(key) ? version_next[key] : 0;
      if (int'(r.len) * 8 < r.wsize) fail($sformatf("write length %0d below its size %0d: %s", r.len, r.wsize, describe(r)));
      version_next[key] = version + 1;
      line_version[key] = version;
      line_size[key] = r.wsize;
      version_size[{key, 24'(version)}] = r.wsize;
      store_line(r.page, r.index, r.addr, version, r.wsize);
    endfunction

    static function automatic void perform_read(request_t r);
      logic [39:0] key = line_key(r.page, r.index);
      logic [63:0] first = mem_read(r.addr);
      int version;
      int bytes;
      if (!line_version.exists(key)) return;
      if (line_writes_open.exists(key) && line_writes_open[key] > 0) return;
      version = int'(first[29:8]);
      if (first != data_word(r.page, r.index, version, 0) || !version_size.exists({key, 24'(version)})) begin
        fail($sformatf("read found word %h, not line %0d of page %h: %s", first, r.index, r.page, describe(r)));
        return;
      end
      if (read_floor.exists(r.serial) && version < read_floor[r.serial])
        fail($sformatf("read found version %0d of line %0d, older than %0d: %s", version, r.index, read_floor[r.serial],
                       describe(r)));
      bytes = version_size[{key, 24'(version)}];
      if (int'(r.len) * 8 < bytes) fail($sformatf("read length %0d below the line's %0d bytes: %s", r.len, bytes, describe(r)));
      for (int w = 1; w < words_of(bytes) + keep_rolled && w < int'(r.len); w++)
        if (mem_read(r.addr + 40'(8 * w)) != data_word(r.page, r.index, version, w))
          fail($sformatf("read word %0d of line %0d page %h differs: %s", w, r.index, r.page, describe(r)));
    endfunction

    // DEPARTURE OF A TRANSLATION
    static function automatic void translation_left(int lane, longint serial, logic [1:0] status, logic [39:0] addr,
                                             logic [3:0] len);
      request_t r = requests[serial];
      md_entry_t promoted;
      match_t how;
      case (status)
        ST_OK: count_ok++;
        ST_RETRY: count_retry++;
        ST_FAULT: count_fault++;
        default: fail($sformatf("status %0d: %s", status, describe(r)));
      endcase
      how = match_translation(r, status, addr, len, promoted);
      if (how == NO_MATCH) begin
        held.push_back('{serial, status, addr, len, cycle + 2000});
      end else begin
        apply_result(serial, status, addr, len, how, promoted);
        if (how == MATCH_PROMOTE) recheck_held(r.page);
      end
      if (r.op == OP_WRITE) begin
        logic [39:0] key = line_key(r.page, r.index);
        if (line_writes_open.exists(key) && line_writes_open[key] > 0) line_writes_open[key]--;
      end
      if (status == ST_OK && released_at.exists({addr[39:12], 3'd0}))
        fail($sformatf("translation into frame %h after software took it back: %s", {addr[39:12], 3'd0}, describe(r)));
      if (status == ST_OK && r.op == OP_WRITE) perform_write(requests[serial]);
      if (status == ST_OK && r.op == OP_READ) perform_read(requests[serial]);
      last_progress = cycle;
    endfunction

    // AXI4-LITE COMMANDS
    static function automatic int axi_post(bit write, logic [15:0] addr, logic [31:0] data, logic [3:0] strobe = 4'hF,
                                           int read_after = -1, logic [15:0] read_addr = '0);
      axi_command_t command;
      command = '{write: write, addr: addr, data: data, resp: 2'b11, posted: cycle, strobe: strobe,
                  read_after: read_after, read_addr: read_addr, read_resp: 2'b11, default: 0};
      axi_commands[++axi_tickets] = command;
      axi_queue.push_back(axi_tickets);
      return axi_tickets;
    endfunction

    // INTERRUPT STATUS
    // Bits 0 to 2 follow their conditions, so a write of 1 clears one only once its condition has
    // gone. Bit 3 is set in the cycle after a lost refusal and held until a write of 1, and a loss
    // in the cycle of that write keeps it set.
    static function automatic logic [3:0] irq_status_next(logic [3:0] status, logic [2:0] conditions, bit refusal_lost,
                                                        logic [3:0] cleared);
      logic [3:0] next;
      next[2:0] = (status[2:0] & ~cleared[2:0]) | conditions;
      next[IRQ_REFUSAL_LOST] = (status[IRQ_REFUSAL_LOST] & ~cleared[IRQ_REFUSAL_LOST]) | refusal_lost;
      return next;
    endfunction

    static function automatic void note_refusal_lost();
      logic [3:0] next = irq_status_next({irq_refusal_lost, 3'b000}, 3'b000, 1, 4'b0000);
      irq_refusal_lost = next[IRQ_REFUSAL_LOST];
    endfunction

    // loss_in_cycle: a refusal is lost in the cycle in which the write is applied
    static function automatic void note_irq_status_write(logic [31:0] data, bit loss_in_cycle);
      logic [3:0] next = irq_status_next({irq_refusal_lost, 3'b000}, 3'b000, loss_in_cycle, data[3:0]);
      irq_refusal_lost = next[IRQ_REFUSAL_LOST];
    endfunction

    // LOST BANKS
    // Bits 0 to 3 are the banks' losses at a full intake, bit 4 a push into the full log. A bit is
    // set in the cycle after its event and cleared only by a write of 1 with wstrb[0] set, and an
    // event in the cycle of that write keeps it set.
    static function automatic logic [4:0] lost_banks_next(logic [4:0] bits, logic [4:0] events, bit write,
                                                        logic [31:0] data, logic [3:0] strobe);
      logic [4:0] cleared = (write && strobe[0]) ? data[4:0] : 5'b00000;
      return (bits & ~cleared) | events;
    endfunction

    static function automatic void note_lost(logic [4:0] events);
      lost_banks = lost_banks_next(lost_banks, events, 0, '0, 4'h0);
    endfunction

    static function automatic void note_lost_banks_write(logic [31:0] data, logic [3:0] strobe);
      lost_banks = lost_banks_next(lost_banks, 5'b00000, 1, data, strobe);
    endfunction

    // FRAMES AND PAGES
    // Frame f lies at an odd multiple of f in the upper half of DRAM, so that every address bit
    // of the translations moves.
    static function automatic logic [30:0] frame_base(int f);
      logic [31:0] product = 32'(f) * 32'h9E37_79B1;
      return FRAME_BASE0 + {1'b0, product[26:0], 3'd0};
    endfunction

    static function automatic logic [30:0] new_frame();
      logic [30:0] base;
      if (frames_free.size() > 0) begin
        base = frames_free.pop_front();
        released_at.delete(base);
        return base;
      end
      base = frame_base(frame_count);
      frame_count++;
      return base;
    endfunction

    // A frame whose base has every one of the given bits set. Fresh frames passed over stay unused.
    static function automatic logic [30:0] new_frame_with(logic [30:0] bits);
      logic [30:0] base;
      foreach (frames_free[i])
        if ((frames_free[i] & bits) == bits) begin
          base = frames_free[i];
          frames_free.delete(i);
          released_at.delete(base);
          return base;
        end
      while ((frame_base(frame_count) & bits) != bits) frame_count++;
      base = frame_base(frame_count);
      frame_count++;
      return base;
    endfunction

    static function automatic logic [33:0] fresh_page(int bank, int set = -1, int tag = -1);
      logic [33:0] page;
      do begin
        page[1:0] = 2'(bank);
        page[9:2] = set < 0 ? 8'($urandom) : 8'(set);
        page[33:10] = tag < 0 ? {1'b0, 23'($urandom)} : 24'(tag);
      end while (used_pages.exists(page));
      used_pages[page] = 1;
      return page;
    endfunction

    static function automatic logic [33:0] map_new(int bank, int code, int cap, logic [63:0] bitmap, int set = -1,
                                                  int tag = -1);
      md_entry_t entry = '0;
      int sizes[64];
      int slot = slot_bytes(3'(code));
      logic [33:0] page = fresh_page(bank, set, tag);
      entry.valid = 1;
      entry.base = new_frame();
      entry.code = 3'(code);
      entry.ovf_cap = 4'(cap);
      entry.bitmap = bitmap;
      for (int i = 0; i < 64 + keep_rolled; i++) begin
        if (bitmap[i]) sizes[i] = slot < 64 ? slot + 1 + int'($urandom % (64 - slot)) : 64;
        else sizes[i] = 1 + int'($urandom % slot);
      end
      map_page(page, entry, sizes);
      return page;
    endfunction

    static function automatic logic [33:0] map_layout(int which, int bank, int set = -1);
      logic [127:0] layout = layouts[which];
      return map_new(bank, int'(layout[127:120]), int'(layout[119:112]), layout[63:0], set);
    endfunction

    static function automatic logic [33:0] map_random(int bank, int set = -1);
      int code = int'($urandom % 6);
      int room = 64 - 8 * (code + 1);
      int cap = int'($urandom % ((room < 15 ? room : 15) + 1));
      logic [63:0] bitmap = '0;
      int exceptions = cap > 0 ? int'($urandom % (cap + 1)) : 0;
      for (int i = 0; i < exceptions + keep_rolled; i++) bitmap[$urandom % 32] = 1'b1;
      return map_new(bank, code, cap, bitmap, set);
    endfunction

    static function automatic int random_size(logic [33:0] page, int index, int outgrow_pct);
      md_entry_t entry = latest_entry(page);
      int slot = slot_bytes(entry.code);
      if (($urandom % 100) < outgrow_pct && slot < 64) return slot + 1 + int'($urandom % (64 - slot));
      return 1 + int'($urandom % slot);
    endfunction

    static function automatic void random_request(int lane, logic [33:0] page, int write_pct, int outgrow_pct, int gap = 0);
      int index = int'($urandom % 64);
      if (($urandom % 100) < write_pct)
        void'(make_request(lane, page, index, OP_WRITE, random_size(page, index, outgrow_pct), gap, int'($urandom % 3),
                           int'($urandom % 4)));
      else void'(make_request(lane, page, index, OP_READ, 8, gap));
    endfunction

    // RELEASED FRAMES
    static function automatic void check_release(logic [30:0] base);
      int found = -1;
      foreach (release_expected[i]) if (found < 0 && release_expected[i] == base) found = i;
      count_released++;
      if (found < 0) begin
        fail($sformatf("release of frame %h, which no commit freed", base));
        return;
      end
      released_at[base] = cycle;
      release_expected.delete(found);
      release_after.delete(found);
      frames_free.push_back(base);
    endfunction

    static function automatic md_entry_t moved_entry(logic [33:0] page, int code);
      md_entry_t entry = latest_entry(page);
      int largest = 0;
      for (int i = 0; i < 64 + keep_rolled; i++) if (line_size[line_key(page, i)] > largest) largest = line_size[line_key(page, i)];
      if (code_for(largest) > code) code = code_for(largest);
      entry.base = new_frame();
      entry.code = 3'(code);
      entry.bitmap = '0;
      entry.ovf_cap = 4'((64 - 8 * (code + 1)) < 15 ? 64 - 8 * (code + 1) : 15);
      return entry;
    endfunction

    // A core reset loses what the block had not written, so the model restarts from DRAM.
    static function automatic void rebase_model();
      bit referenced[logic [30:0]];
      foreach (versions[page]) begin
        md_entry_t entry = record_read(page);
        entry.tag = page[33:10];
        add_version(page, entry, cycle, cycle);
        if (entry.valid) begin
          referenced[entry.base] = 1;
          for (int i = 0; i < 64 + keep_rolled; i++) begin
            logic [39:0] key = line_key(page, i);
            logic [39:0] addr = entry.bitmap[i] ? exception_addr(entry, i) : regular_addr(entry, i);
            logic [63:0] word = mem_read(addr);
            int version = int'(word[29:8]);
            if (word == data_word(page, i, version, 0) && version_size.exists({key, 24'(version)})) begin
              line_version[key] = version;
              line_size[key] = version_size[{key, 24'(version)}];
            end
          end
        end
        if (engine_windows.exists(page)) for (int w = 0; w < engine_windows[page].size(); w++) if (engine_windows[page][w].hi > cycle)
          engine_windows[page][w].hi = cycle;
        if (software_windows.exists(page)) for (int w = 0; w < software_windows[page].size(); w++) if (software_windows[page][w].hi > cycle)
          software_windows[page][w].hi = cycle;
      end
      frames_free.delete();
      frames_given.delete();
      for (int f = 0; f < frame_count + keep_rolled; f++) begin
        logic [30:0] base = frame_base(f);
        if (!referenced.exists(base)) frames_free.push_back(base);
      end
      release_expected.delete();
      release_after.delete();
      job_known = 0;
      irq_refusal_lost = 0;
      lost_banks = '0;
    endfunction
  endclass

  // ENTRY POINTS
  function automatic void fail(string text);
    ptu_tb_model::fail(text);
  endfunction

  function automatic void note(string text);
    ptu_tb_model::note(text);
  endfunction

  function automatic logic [39:0] record_addr(logic [33:0] page);
    return ptu_tb_model::record_addr(page);
  endfunction

  function automatic int slot_bytes(logic [2:0] code);
    return ptu_tb_model::slot_bytes(code);
  endfunction

  function automatic int popcount_below(logic [63:0] bitmap, int index);
    return ptu_tb_model::popcount_below(bitmap, index);
  endfunction

  function automatic int popcount(logic [63:0] bitmap);
    return ptu_tb_model::popcount(bitmap);
  endfunction

  function automatic int code_for(int bytes);
    return ptu_tb_model::code_for(bytes);
  endfunction

  function automatic logic [39:0] regular_addr(md_entry_t entry, int index);
    return ptu_tb_model::regular_addr(entry, index);
  endfunction

  function automatic logic [39:0] exception_addr(md_entry_t entry, int index);
    return ptu_tb_model::exception_addr(entry, index);
  endfunction

  function automatic bit overflow_allows(md_entry_t entry, int index);
    return ptu_tb_model::overflow_allows(entry, index);
  endfunction

  function automatic md_entry_t mask_tag(md_entry_t entry);
    return ptu_tb_model::mask_tag(entry);
  endfunction

  function automatic logic [63:0] data_word(logic [33:0] page, int index, int version, int word);
    return ptu_tb_model::data_word(page, index, version, word);
  endfunction

  function automatic logic [39:0] line_key(logic [33:0] page, int index);
    return ptu_tb_model::line_key(page, index);
  endfunction

  function automatic int words_of(int bytes);
    return ptu_tb_model::words_of(bytes);
  endfunction

  function automatic logic [63:0] mem_read(logic [39:0] addr);
    return ptu_tb_model::mem_read(addr);
  endfunction

  function automatic void mem_write(logic [39:0] addr, logic [63:0] data);
    ptu_tb_model::mem_write(addr, data);
  endfunction

  function automatic md_entry_t record_read(logic [33:0] page);
    return ptu_tb_model::record_read(page);
  endfunction

  function automatic void record_write(logic [33:0] page, md_entry_t entry);
    ptu_tb_model::record_write(page, entry);
  endfunction

  function automatic void store_line(logic [33:0] page, int index, logic [39:0] addr, int version, int bytes);
    ptu_tb_model::store_line(page, index, addr, version, bytes);
  endfunction

  function automatic void add_version(logic [33:0] page, md_entry_t entry, longint start_lo, longint old_end_hi);
    ptu_tb_model::add_version(page, entry, start_lo, old_end_hi);
  endfunction

  function automatic md_entry_t latest_entry(logic [33:0] page);
    return ptu_tb_model::latest_entry(page);
  endfunction

  function automatic bit in_windows(window_t windows[$], longint lo, longint hi);
    return ptu_tb_model::in_windows(windows, lo, hi);
  endfunction

  function automatic void open_engine_window(logic [33:0] page, longint lo);
    ptu_tb_model::open_engine_window(page, lo);
  endfunction

  function automatic void close_engine_window(logic [33:0] page, longint hi);
    ptu_tb_model::close_engine_window(page, hi);
  endfunction

  function automatic void map_page(logic [33:0] page, md_entry_t entry, int sizes[64]);
    ptu_tb_model::map_page(page, entry, sizes);
  endfunction

  function automatic longint make_request(int lane, logic [33:0] page, int index, logic [1:0] op, int wsize = 8,
                                          int gap = 0, int size_mode = 1, int size_delay = 0);
    return ptu_tb_model::make_request(lane, page, index, op, wsize, gap, size_mode, size_delay);
  endfunction

  function automatic int outstanding(int lane);
    return ptu_tb_model::outstanding(lane);
  endfunction

  function automatic int outstanding_all();
    return ptu_tb_model::outstanding_all();
  endfunction

  function automatic bit fill_active(logic [33:0] page);
    return ptu_tb_model::fill_active(page);
  endfunction

  function automatic bit counts_as_hit(request_t r, longint start);
    return ptu_tb_model::counts_as_hit(r, start);
  endfunction

  function automatic match_t match_translation(request_t r, logic [1:0] status, logic [39:0] addr, logic [3:0] len,
                                               output md_entry_t promoted);
    return ptu_tb_model::match_translation(r, status, addr, len, promoted);
  endfunction

  function automatic void note_refusal(request_t r);
    ptu_tb_model::note_refusal(r);
  endfunction

  function automatic void apply_result(longint serial, logic [1:0] status, logic [39:0] addr, logic [3:0] len,
                                       match_t how, md_entry_t promoted);
    ptu_tb_model::apply_result(serial, status, addr, len, how, promoted);
  endfunction

  function automatic void recheck_held(logic [33:0] page);
    ptu_tb_model::recheck_held(page);
  endfunction

  function automatic string describe(request_t r);
    return ptu_tb_model::describe(r);
  endfunction

  function automatic string describe_versions(logic [33:0] page);
    return ptu_tb_model::describe_versions(page);
  endfunction

  function automatic void check_held_deadlines(bit final_check);
    ptu_tb_model::check_held_deadlines(final_check);
  endfunction

  function automatic void perform_write(request_t r);
    ptu_tb_model::perform_write(r);
  endfunction

  function automatic void perform_read(request_t r);
    ptu_tb_model::perform_read(r);
  endfunction

  function automatic void translation_left(int lane, longint serial, logic [1:0] status, logic [39:0] addr,
                                           logic [3:0] len);
    ptu_tb_model::translation_left(lane, serial, status, addr, len);
  endfunction

  function automatic int axi_post(bit write, logic [15:0] addr, logic [31:0] data, logic [3:0] strobe = 4'hF,
                                  int read_after = -1, logic [15:0] read_addr = '0);
    return ptu_tb_model::axi_post(write, addr, data, strobe, read_after, read_addr);
  endfunction

  function automatic logic [3:0] irq_status_next(logic [3:0] status, logic [2:0] conditions, bit refusal_lost,
                                               logic [3:0] cleared);
    return ptu_tb_model::irq_status_next(status, conditions, refusal_lost, cleared);
  endfunction

  function automatic void note_refusal_lost();
    ptu_tb_model::note_refusal_lost();
  endfunction

  function automatic void note_irq_status_write(logic [31:0] data, bit loss_in_cycle);
    ptu_tb_model::note_irq_status_write(data, loss_in_cycle);
  endfunction

  function automatic void note_lost(logic [4:0] events);
    ptu_tb_model::note_lost(events);
  endfunction

  function automatic void note_lost_banks_write(logic [31:0] data, logic [3:0] strobe);
    ptu_tb_model::note_lost_banks_write(data, strobe);
  endfunction

  function automatic logic [30:0] new_frame();
    return ptu_tb_model::new_frame();
  endfunction

  function automatic logic [30:0] new_frame_with(logic [30:0] bits);
    return ptu_tb_model::new_frame_with(bits);
  endfunction

  function automatic logic [33:0] fresh_page(int bank, int set = -1, int tag = -1);
    return ptu_tb_model::fresh_page(bank, set, tag);
  endfunction

  function automatic logic [33:0] map_new(int bank, int code, int cap, logic [63:0] bitmap, int set = -1,
                                          int tag = -1);
    return ptu_tb_model::map_new(bank, code, cap, bitmap, set, tag);
  endfunction

  function automatic logic [33:0] map_layout(int which, int bank, int set = -1);
    return ptu_tb_model::map_layout(which, bank, set);
  endfunction

  function automatic logic [33:0] map_random(int bank, int set = -1);
    return ptu_tb_model::map_random(bank, set);
  endfunction

  function automatic int random_size(logic [33:0] page, int index, int outgrow_pct);
    return ptu_tb_model::random_size(page, index, outgrow_pct);
  endfunction

  function automatic void random_request(int lane, logic [33:0] page, int write_pct, int outgrow_pct, int gap = 0);
    ptu_tb_model::random_request(lane, page, write_pct, outgrow_pct, gap);
  endfunction

  function automatic void check_release(logic [30:0] base);
    ptu_tb_model::check_release(base);
  endfunction

  function automatic md_entry_t moved_entry(logic [33:0] page, int code);
    return ptu_tb_model::moved_entry(page, code);
  endfunction

  function automatic void rebase_model();
    ptu_tb_model::rebase_model();
  endfunction

endpackage
