module ptu_tb_dram (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         mr_valid,
  output logic         mr_ready,
  input  logic [39:5]  mr_addr,
  input  logic         mr_write,
  input  logic [7:0]   mr_beats,
  input  logic [6:0]   mr_id,
  output logic         rd_valid,
  input  logic         rd_ready,
  output logic [6:0]   rd_id,
  output logic         rd_last,
  output logic [255:0] rd_data,
  input  logic         wd_valid,
  output logic         wd_ready,
  input  logic         wd_last,
  input  logic [255:0] wd_data,
  output logic         wack_valid,
  output logic [6:0]   wack_id
);

  import ptu_pkg::*;
  import ptu_tb_pkg::*;

  // KNOBS
  int  mr_ready_pct = 100;
  int  wd_ready_pct = 100;
  int  rd_gap_pct = 0;                          // chance of an idle cycle between beats
  int  read_latency_min = 20;
  int  read_latency_max = 60;
  int  write_latency_min = 10;
  int  write_latency_max = 40;
  int  wack_delay_min = 1;
  int  wack_delay_max = 8;
  int  page_write_wack_extra = 0;               // added to the acknowledge of id 1F writes
  bit  hold_reads = 0;                          // return no page-read data
  bit  hold_fills = 0;                          // return no fill data, with keep_across_reset only the stale ones
  bit  keep_across_reset = 0;                   // a late controller: reads and acknowledges survive a core reset
  bit  stale_on_reuse = 0;                      // a stale reply waits until its id is in use again
  bit  release_stale = 0;                       // a stale reply goes out when due, whatever stale_on_reuse says
  bit  oldest_first = 0;                        // return reads in the order they were accepted
  bit  write_order = 0;                         // perform writes of one address in the order accepted
  bit  expected_epoch = 0;                      // id[6] of the requests since the last core reset
  bit  epoch_known = 0;                         // set by the first request after a core reset

  // ACCESSES
  typedef struct {
    logic [39:0]  addr;
    bit           write;
    int           beats;
    logic [6:0]   id;
    longint       t_accept;
    longint       due;
    int           beats_got;
    logic [255:0] data[$];
    logic [33:0]  page;                         // record accesses
    bit           stale;                        // made before the last core reset
    bit           captured;                     // read data taken from DRAM at that reset
  } access_t;

  access_t      reads[$];
  access_t      writes_waiting[$];              // accepted, short of data beats
  access_t      writes_done[$];                 // all beats in, not yet performed
  logic [255:0] beat_buffer[$];
  bit           beat_last[$];
  longint       beat_cycle[$];
  typedef struct {
    logic [6:0]  id;
    longint      due;
    logic [33:0] page;
    bit          commit;
    logic [30:0] frame;
    bit          stale;
  } wack_t;
  wack_t        wacks[$];

  bit           streaming = 0;
  access_t      stream;
  int           stream_beat = 0;
  int           reset_edges;
  int           fills_open_bank[4] = '{default: 0};
  int           fills_now[logic [33:0]];         // fills of this reset epoch not yet returned
  bit           id_open[logic [5:0]];           // bank ids in flight
  int           writethrough_open[logic [33:0]];
  int           open_by_id[logic [5:0]];        // requests of this epoch not yet answered, every id
  int           count_stale_met = 0;            // stale replies returned while a new request held their id

  // ENGINE TRACKING
  longint       job_start = 0;
  int           record_reads[logic [33:0]];     // jobs started for each page
  bit           reopen[logic [33:0]];           // a refusal may have queued the page again
  int           frame_unacked[logic [30:0]];
  int           count_page_reads = 0;
  int           count_page_writes = 0;
  int           count_commits = 0;
  int           count_fills = 0;
  int           count_writethroughs = 0;
  int           count_stale_wacks = 0;
  longint       commit_times[$];
  longint       fill_return_times[$];
  int           job_beats[logic [33:0]];        // page-write beats of each page's jobs
  longint       job_first_beat[logic [33:0]];
  longint       job_last_beat[logic [33:0]];

  // Record writes that match no version yet, rechecked later.
  typedef struct {
    logic [33:0] page;
    md_entry_t   entry;
    longint      deadline;
  } written_t;
  written_t     writethroughs[$];

  initial begin
    mr_ready = 0;
    rd_valid = 0;
    rd_id = '0;
    rd_last = 0;
    rd_data = '0;
    wd_ready = 0;
    wack_valid = 0;
    wack_id = '0;
    streaming = 0;
    reset_edges = 0;
  end

  function automatic int pick(int low, int high);
    if (high <= low) return low;
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit record_page(logic [39:0] addr, output logic [33:0] page);
    automatic logic [39:0] offset = addr - MDT_ADDR;
    page = offset[38:5];
    return addr >= MDT_ADDR && offset[39] == 0;
  endfunction

  function automatic bit writethrough_matches(logic [33:0] page, md_entry_t entry);
    if (!versions.exists(page)) return 0;
    for (int v = 0; v < versions[page].size(); v++) if (mask_tag(versions[page][v].entry) == mask_tag(entry)) return 1;
    return 0;
  endfunction

  // A late controller keeps the reads and acknowledges of the epoch that the reset ends, with
  // their read data as DRAM held it then. Those of the epoch before are gone, since the
  // controller returns a reply before the next core reset ends or never.
  function automatic void keep_stale();
    for (int i = 0; i < reads.size() + keep_rolled; i++)
      if (reads[i].stale) begin
        reads.delete(i);
        i--;
      end else begin
        reads[i].stale = 1;
        reads[i].captured = 1;
        reads[i].data.delete();
        for (int beat = 0; beat < reads[i].beats + keep_rolled; beat++) reads[i].data.push_back(read_beat(reads[i], beat));
      end
    for (int i = 0; i < wacks.size() + keep_rolled; i++)
      if (wacks[i].stale) begin
        wacks.delete(i);
        i--;
      end else wacks[i].stale = 1;
    if (streaming && stream.stale) streaming = 0;
    stream.stale = 1;
  endfunction

  function automatic void drop_queues();
    if (!keep_across_reset) begin
      reads.delete();
      wacks.delete();
      streaming = 0;
      for (int b = 0; b < 4 + keep_rolled; b++) fills_open_bank[b] = 0;
      foreach (fill_open[page]) fill_open[page] = 0;
    end else if (reset_edges == 1) keep_stale();
    epoch_known = 0;
    fills_now.delete();
    writes_waiting.delete();
    writes_done.delete();
    beat_buffer.delete();
    beat_last.delete();
    beat_cycle.delete();
    id_open.delete();
    open_by_id.delete();
    writethrough_open.delete();
    frame_unacked.delete();
  endfunction

  function automatic int stale_count(bit epoch);
    automatic int count = 0;
    foreach (reads[i]) count += int'(reads[i].stale && reads[i].id[6] == epoch);
    foreach (wacks[i]) count += int'(wacks[i].stale && wacks[i].id[6] == epoch);
    if (streaming && stream.stale && stream.id[6] == epoch) count++;
    return count;
  endfunction

  function automatic int stale_left();
    return stale_count(0) + stale_count(1);
  endfunction

  // A stale reply is returned once it is due and, with stale_on_reuse, once a request of the
  // new epoch has taken its id, so that the PTU meets both.
  function automatic bit id_in_use(logic [6:0] id);
    return open_by_id.exists(id[5:0]) && open_by_id[id[5:0]] > 0;
  endfunction

  function automatic bit stale_may_go(logic [6:0] id);
    if (core_reset) return 0;
    if (release_stale || !stale_on_reuse) return 1;
    return id_in_use(id);
  endfunction

  function automatic logic [255:0] read_beat(access_t a, int beat);
    logic [255:0] word;
    for (int w = 0; w < 4 + keep_rolled; w++) word[64*w +: 64] = mem_read(a.addr + 40'(32 * beat + 8 * w));
    if (int'(a.id[3:0]) != 15 || a.id[5:4] == 2'd2) word[255:128] = '0;
    return word;
  endfunction

  // ACCEPT ONE REQUEST
  function automatic void accept(logic [39:0] addr, bit write, int beats, logic [6:0] id);
    access_t a;
    logic [33:0] page;
    automatic bit is_record = record_page(addr, page);
    automatic int k = int'(id[3:0]);
    automatic int b = int'(id[5:4]);
    a.addr = addr;
    a.write = write;
    a.beats = beats == 0 ? 256 : beats;
    a.id = id;
    a.t_accept = cycle;
    a.beats_got = 0;
    a.page = page;
    a.stale = 0;
    a.captured = 0;
    a.due = cycle + (write ? pick(write_latency_min, write_latency_max) : pick(read_latency_min, read_latency_max));

    if (id_open.exists(id[5:0]) && id_open[id[5:0]] && k != 15)
      fail($sformatf("id %h used again before its data or acknowledgement came back", id));
    if (k != 15) id_open[id[5:0]] = 1;
    open_by_id[id[5:0]] = open_by_id.exists(id[5:0]) ? open_by_id[id[5:0]] + 1 : 1;

    // The epoch is learnt from the first request after a reset. It must differ from the epoch of
    // every reply still due from before the reset, or the PTU could not tell them apart.
    if (!epoch_known) begin
      automatic int due = stale_count(id[6]);
      epoch_known = 1;
      expected_epoch = id[6];
      if (due > 0)
        fail($sformatf("dram_mr id %h, the first request after a core reset, has the epoch of %0d replies still due from before it",
                       id, due));
    end else if (id[6] != expected_epoch) fail($sformatf("dram_mr id %h has epoch %0d, expected %0d", id, id[6], expected_epoch));

    if (k != 15) begin
      if (!is_record) fail($sformatf("bank access id %h to %h, not a record address", id, addr));
      else if (page[1:0] != 2'(b)) fail($sformatf("bank %0d id %h for page %h of bank %0d", b, id, page, page[1:0]));
      if (beats != 1) fail($sformatf("bank access id %h with %0d beats", id, beats));
      if (write) begin
        if (writethrough_open.exists(page) && writethrough_open[page] > 0)
          fail($sformatf("write-through of page %h, id %h, sent while an earlier write-through of it is unacknowledged", page,
                         id));
        writethrough_open[page] = writethrough_open.exists(page) ? writethrough_open[page] + 1 : 1;
        if (k < 2) fail($sformatf("write-through with fill id %h", id));
      end else begin
        if (k > 12) fail($sformatf("fill with write-through id %h", id));
        if (writethrough_open.exists(page) && writethrough_open[page] > 0)
          fail($sformatf("fill of page %h sent while its write-through is unacknowledged", page));
        if (fills_now.exists(page) && fills_now[page] > 0 && !software_windows.exists(page))
          fail($sformatf("second fill of page %h while its first is outstanding", page));
        fills_now[page] = fills_now.exists(page) ? fills_now[page] + 1 : 1;
        if (!fill_open.exists(page)) fill_open[page] = 0;
        fill_open[page]++;
        fill_last_issue[page] = cycle;
        fill_count[page] = fill_count.exists(page) ? fill_count[page] + 1 : 1;
        fills_open_bank[b]++;
        count_fills++;
        note($sformatf("fill of page %h id %h", page, id));
      end
    end else begin
      case (b)
        0: begin
          automatic md_entry_t entry = latest_entry(job_page);
          automatic logic [39:0] low = {entry.base, 9'd0};
          automatic logic [39:0] high = low + 40'(64 * slot_bytes(entry.code) + 64 * popcount(entry.bitmap));
          if (write) fail($sformatf("write with page-read id %h", id));
          if (!job_known) fail("page read before the record read of its job");
          else if (addr < low || addr + 40'(32 * a.beats) > high)
            fail($sformatf("page read %h, %0d beats, outside the old page %h..%h of page %h", addr, a.beats, low, high,
                           job_page));
          count_page_reads++;
        end
        1: begin
          automatic logic [30:0] frame = addr[39:9] & ~31'd7;
          automatic bit given = 0;
          if (!write) fail($sformatf("read with page-write id %h", id));
          foreach (frames_given[i]) if (frames_given[i] == frame) given = 1;
          if (!given) fail($sformatf("page write to %h, in no frame given to the block", addr));
          // A job takes the oldest frame of the free-frame FIFO, or the one its aborted forerunner took,
          // which is still the oldest not committed.
          else if (frames_given[0] != frame)
            fail($sformatf("page write to %h in frame %h, but the oldest frame given is %h", addr, frame, frames_given[0]));
          if (int'(addr[11:0]) + 32 * a.beats > 4096)
            fail($sformatf("page write %h of %0d beats leaves its frame", addr, a.beats));
          frame_unacked[frame] = frame_unacked.exists(frame) ? frame_unacked[frame] + 1 : 1;
          count_page_writes++;
        end
        2: begin
          if (!is_record) fail($sformatf("record access id %h to %h, not a record address", id, addr));
          if (beats != 1) fail($sformatf("record access id %h with %0d beats", id, beats));
          if (!write) begin
            job_page = page;
            job_known = 1;
            job_start = cycle;
            record_reads[page] = record_reads.exists(page) ? record_reads[page] + 1 : 1;
            note($sformatf("engine reads the record of page %h", page));
          end
        end
        default: fail($sformatf("unused id %h", id));
      endcase
    end
    if (write && k != 15) note($sformatf("write-through of page %h accepted, id %h", page, id));
    if (write) writes_waiting.push_back(a);
    else reads.push_back(a);
  endfunction

  // COMMIT OF A RECOMPACTED PAGE
  function automatic void check_commit(access_t a, md_entry_t entry);
    automatic logic [33:0] page = a.page;
    automatic md_entry_t old = latest_entry(page);
    automatic int largest = 0;
    int code_low;
    int code_high;
    int slot;
    automatic bit given = 0;
    automatic int given_at = -1;

    count_commits++;
    for (int i = 0; i < 64 + keep_rolled; i++) begin
      automatic logic [39:0] key = line_key(page, i);
      if (line_size.exists(key) && line_size[key] > largest) largest = line_size[key];
    end
    code_low = code_for(largest);
    if (code_low < int'(old.code) + 1) code_low = int'(old.code) + 1;
    code_high = code_low;
    if (refused_max.exists(page) && code_for(refused_max[page]) > code_high) code_high = code_for(refused_max[page]);
    if (code_high > 7) code_high = 7;
    if (code_low > 7) code_low = 7;
    slot = slot_bytes(entry.code);
    note($sformatf("commit of page %h code %0d base %h", page, entry.code, entry.base));

    if (!entry.valid) fail($sformatf("commit of page %h writes an invalid record", page));
    if (entry.bitmap != 0) fail($sformatf("commit of page %h keeps bitmap %h", page, entry.bitmap));
    if (int'(entry.code) < code_low || int'(entry.code) > code_high)
      fail($sformatf("commit of page %h has code %0d, expected %0d..%0d (old %0d, largest line %0d, refused %0d)", page,
                     entry.code, code_low, code_high, old.code, largest, refused_max.exists(page) ? refused_max[page] : 0));
    if (int'(entry.ovf_cap) != ((64 - slot) < 15 ? 64 - slot : 15))
      fail($sformatf("commit of page %h has overflow capacity %0d for code %0d", page, entry.ovf_cap, entry.code));
    foreach (frames_given[i]) if (frames_given[i] == entry.base) given_at = i;
    if (given_at < 0) fail($sformatf("commit of page %h to frame %h, which was not given", page, entry.base));
    else frames_given.delete(given_at);
    if (frame_unacked.exists(entry.base) && frame_unacked[entry.base] != 0)
      fail($sformatf("commit of page %h before %0d page writes were acknowledged", page, frame_unacked[entry.base]));
    if (!job_known || job_page != page) fail($sformatf("commit of page %h, whose record the engine did not read", page));

    // REPACKED DATA
    for (int i = 0; i < 64 + keep_rolled; i++) begin
      automatic logic [39:0] key = line_key(page, i);
      automatic logic [39:0] line_addr = {entry.base, 9'd0} + 40'(i * slot);
      automatic int version = line_version[key];
      for (int w = 0; w < words_of(line_size[key]) + keep_rolled; w++)
        if (mem_read(line_addr + 40'(8 * w)) != data_word(page, i, version, w)) begin
          fail($sformatf("commit of page %h: line %0d word %0d in the new frame is %h, expected %h", page, i, w,
                         mem_read(line_addr + 40'(8 * w)), data_word(page, i, version, w)));
          break;
        end
    end

    release_expected.push_back(old.base);
    release_after.push_back(cycle);
    entry.tag = page[33:10];
    add_version(page, entry, a.t_accept, FOREVER);
    job_known = 0;
    reopen[page] = last_refusal.exists(page) && last_refusal[page] >= job_start - 16;
    commit_times.push_back(cycle);
  endfunction

  // PERFORM A WRITE
  function automatic void perform_write(access_t a, output bit commit);
    automatic int k = int'(a.id[3:0]);
    automatic int b = int'(a.id[5:4]);
    commit = 0;
    if (k != 15 || b == 2) begin
      automatic md_entry_t entry = md_entry_t'(a.data[0][127:0]);
      if (a.data[0][255:128] != 0) fail($sformatf("record write id %h has upper half %h", a.id, a.data[0][255:128]));
      if (k == 15) begin
        check_commit(a, entry);
        commit = 1;
      end else begin
        count_writethroughs++;
        note($sformatf("write-through of page %h, id %h, bitmap %h", a.page, a.id, entry.bitmap));
        if (!writethrough_matches(a.page, entry))
          writethroughs.push_back('{a.page, entry, cycle + 2000});
      end
    end
    for (int beat = 0; beat < a.beats + keep_rolled; beat++)
      for (int w = 0; w < 4 + keep_rolled; w++)
        mem_write(a.addr + 40'(32 * beat + 8 * w), a.data[beat][64*w +: 64]);
  endfunction

  // CLOCKED BEHAVIOUR
  always @(posedge clk) begin
    reset_edges = core_reset ? reset_edges + 1 : 0;
    if (reset_edges > 4 && rd_ready) fail("dram_rd_ready high in core reset");
    if (reset_edges > 5 && mr_valid) fail("dram_mr_valid high in core reset");
    if (reset_edges > 5 && wd_valid) fail("dram_wd_valid high in core reset");
    if (core_reset) drop_queues();

    // An MSHR entry stays live while its targets replay, which a stalled lane can hold up for long.
    for (int b = 0; b < 4 + keep_rolled; b++) if (fills_open_bank[b] > 0) bank_busy_until[b] = cycle + 256;

    // READ DATA HANDSHAKE
    if (rd_valid && rd_ready) begin
      stream_beat++;
      if (stream_beat == stream.beats) begin
        if (stream.stale) count_stale_met += int'(id_in_use(stream.id));
        if (!stream.stale && open_by_id.exists(stream.id[5:0]) && open_by_id[stream.id[5:0]] > 0) open_by_id[stream.id[5:0]]--;
        if (int'(stream.id[3:0]) != 15 && !stream.stale) id_open[stream.id[5:0]] = 0;
        if (int'(stream.id[3:0]) != 15 && !stream.stale && fills_now.exists(stream.page) && fills_now[stream.page] > 0)
          fills_now[stream.page]--;
        if (int'(stream.id[3:0]) != 15 && !core_reset) begin
          if (fill_open.exists(stream.page) && fill_open[stream.page] > 0) fill_open[stream.page]--;
          fill_last_return[stream.page] = cycle;
          fill_return_times.push_back(cycle);
          if (fills_open_bank[stream.id[5:4]] > 0) fills_open_bank[stream.id[5:4]]--;
        end
        streaming = 0;
      end
      last_progress = cycle;
    end

    // REQUEST ACCEPTED
    if (mr_valid && mr_ready && !core_reset) accept({mr_addr, 5'd0}, mr_write, int'(mr_beats), mr_id);

    // WRITE DATA
    if (wd_valid && wd_ready && !core_reset) begin
      beat_buffer.push_back(wd_data);
      beat_last.push_back(wd_last);
      beat_cycle.push_back(cycle);
      last_progress = cycle;
    end
    if (writes_waiting.size() == 0 && beat_buffer.size() > 0) begin
      fail("dram_wd beat with no write request accepted for it");
      beat_buffer.delete();
      beat_last.delete();
      beat_cycle.delete();
    end
    while (writes_waiting.size() > 0 && beat_buffer.size() > 0) begin
      automatic bit last = beat_last.pop_front();
      automatic longint when = beat_cycle.pop_front();
      writes_waiting[0].data.push_back(beat_buffer.pop_front());
      writes_waiting[0].beats_got++;
      if (last != (writes_waiting[0].beats_got == writes_waiting[0].beats))
        fail($sformatf("dram_wd_last %0d on beat %0d of %0d (id %h)", last, writes_waiting[0].beats_got,
                       writes_waiting[0].beats, writes_waiting[0].id));
      if (writes_waiting[0].id[5:0] == 6'h1F) begin
        if (!job_beats.exists(job_page)) begin
          job_beats[job_page] = 0;
          job_first_beat[job_page] = when;
        end
        job_beats[job_page]++;
        job_last_beat[job_page] = when;
      end
      if (writes_waiting[0].beats_got == writes_waiting[0].beats) begin
        automatic access_t a = writes_waiting.pop_front();
        if (a.due < cycle) a.due = cycle;
        writes_done.push_back(a);
      end
    end

    // PERFORM WRITES AND SCHEDULE ACKNOWLEDGES
    for (int i = 0; i < writes_done.size() + keep_rolled; i++) begin
      automatic bit older_waits = 0;
      for (int j = 0; j < i; j++) if (writes_done[j].addr == writes_done[i].addr) older_waits = 1;
      if (writes_done[i].due <= cycle && !(write_order && older_waits)) begin
        bit commit;
        automatic access_t a = writes_done[i];
        automatic int delay = pick(wack_delay_min, wack_delay_max);
        writes_done.delete(i);
        i--;
        perform_write(a, commit);
        if (a.id[5:0] == 6'h1F) delay += page_write_wack_extra;
        wacks.push_back('{a.id, cycle + delay, a.page, commit, {a.addr[39:12], 3'd0}, 0});
      end
    end

    // ACKNOWLEDGE, ONE A CYCLE, ANY ORDER
    wack_valid <= 0;
    begin
      automatic int chosen = -1;
      foreach (wacks[i])
        if (chosen < 0 && wacks[i].due <= cycle && (!wacks[i].stale || stale_may_go(wacks[i].id))) chosen = i;
      if (chosen >= 0) begin
        automatic wack_t w = wacks[chosen];
        wacks.delete(chosen);
        wack_valid <= 1;
        wack_id <= w.id;
        if (w.stale) begin
          note($sformatf("stale acknowledge id %h returned", w.id));
          count_stale_met += int'(id_in_use(w.id));
        end else begin
          if (open_by_id.exists(w.id[5:0]) && open_by_id[w.id[5:0]] > 0) open_by_id[w.id[5:0]]--;
          if (int'(w.id[3:0]) != 15) id_open[w.id[5:0]] = 0;
          if (int'(w.id[3:0]) != 15 && writethrough_open.exists(w.page) && writethrough_open[w.page] > 0)
            writethrough_open[w.page]--;
          if (w.id[5:0] == 6'h1F && frame_unacked.exists(w.frame)) frame_unacked[w.frame]--;
        end
        if (w.commit && !w.stale) begin
          automatic int n = versions[w.page].size();
          if (n >= 2 && versions[w.page][n-2].end_hi > cycle + 40) versions[w.page][n-2].end_hi = cycle + 40;
          close_engine_window(w.page, cycle + 40);
          if (reopen.exists(w.page) && reopen[w.page]) open_engine_window(w.page, cycle);
        end
      end
    end

    // RECORD WRITES THAT WAIT FOR THEIR VERSION
    for (int i = 0; i < writethroughs.size() + keep_rolled; i++) begin
      if (writethrough_matches(writethroughs[i].page, writethroughs[i].entry)) begin
        writethroughs.delete(i);
        i--;
      end else if (cycle > writethroughs[i].deadline) begin
        fail($sformatf("write-through of page %h holds code %0d base %h cap %0d bitmap %h, in no version;%s",
                       writethroughs[i].page, writethroughs[i].entry.code, writethroughs[i].entry.base,
                       writethroughs[i].entry.ovf_cap, writethroughs[i].entry.bitmap,
                       describe_versions(writethroughs[i].page)));
        writethroughs.delete(i);
        i--;
      end
    end

    mr_ready <= !core_reset && (($urandom % 100) < mr_ready_pct);
    wd_ready <= !core_reset && (($urandom % 100) < wd_ready_pct);

    // NEXT READ BURST
    if (!streaming && (!core_reset || keep_across_reset)) begin
      automatic int eligible[$];
      foreach (reads[i])
        if (reads[i].due <= cycle && !(hold_reads && reads[i].id[5:0] == 6'h0F) &&
            !(hold_fills && int'(reads[i].id[3:0]) != 15 && (reads[i].stale || !keep_across_reset)) &&
            (!reads[i].stale || stale_may_go(reads[i].id))) eligible.push_back(i);
      if (eligible.size() > 0) begin
        automatic int chosen = eligible[oldest_first ? 0 : $urandom % eligible.size()];
        stream = reads[chosen];
        reads.delete(chosen);
        if (!stream.captured) begin
          stream.data.delete();
          for (int beat = 0; beat < stream.beats + keep_rolled; beat++) stream.data.push_back(read_beat(stream, beat));
        end
        if (stream.stale) note($sformatf("stale read id %h returned", stream.id));
        stream_beat = 0;
        streaming = 1;
      end
    end

    if (streaming && stream_beat < stream.beats && (($urandom % 100) >= rd_gap_pct || (rd_valid && !rd_ready))) begin
      rd_valid <= 1;
      rd_id <= stream.id;
      rd_last <= stream_beat == stream.beats - 1;
      rd_data <= stream.data[stream_beat];
    end else begin
      rd_valid <= 0;
      rd_last <= 0;
      rd_data <= {8{$urandom}};
    end
  end

  function automatic int pending();
    return reads.size() + writes_waiting.size() + writes_done.size() + wacks.size() + (streaming ? 1 : 0);
  endfunction

endmodule
