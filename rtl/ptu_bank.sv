// Metadata bank: two SRAM ways, the lookup pipeline, its write queue, the fill buffer and the write-throughs.
module ptu_bank
  import ptu_pkg::*;
#(
  parameter int BANK = 0,
  parameter int MSHR_ENTRIES = 8
) (
  input  logic                          clk,
  input  logic                          rst,

  // REQUEST CROSSBAR
  input  logic                          grant_valid,
  input  logic                          grant_replay,
  input  logic [1:0]                    grant_lane,
  input  logic [PAGE_W-1:0]             grant_page,
  input  logic [INDEX_W-1:0]            grant_index,
  input  logic [OP_W-1:0]               grant_op,
  input  logic [REQ_TAG_W-1:0]          grant_tag,
  input  logic [6:0]                    grant_wsize,
  output logic                          bank_busy,
  output logic                          replay_valid,
  output logic [1:0]                    replay_lane,
  output logic [3:0]                    hold_lanes,
  output logic                          bank_swept,

  // RESPONSE CROSSBAR
  output logic                          resp_slot,
  output logic [1:0]                    resp_lane,
  output md_entry_t                     resp_entry,
  output logic [INDEX_W-1:0]            resp_index,
  output logic [OP_W-1:0]               resp_op,
  output logic [REQ_TAG_W-1:0]          resp_tag,
  output logic                          decide_valid,
  output logic [1:0]                    decide_lane,
  output logic [1:0]                    decide_status,
  output logic                          decide_exception,

  // CONTROL
  input  logic [39:5]                   mdt_base,
  input  logic [LOCKS-1:0]              lock_valid,
  input  logic [LOCKS-1:0][PAGE_W-1:0]  lock_page,
  input  logic [LOCKS-1:0]              lock_all,
  output logic [LOCKS-1:0]              wt_pending,
  input  logic                          commit_valid,
  input  logic [PAGE_W-1:0]             commit_page,
  input  md_entry_t                     commit_entry,
  output logic                          commit_ready,
  input  logic                          inval_valid,
  input  logic [PAGE_W-1:0]             inval_page,
  output logic                          inval_ready,
  output logic                          rcq_valid,
  output logic [PAGE_W-1:0]             rcq_page,
  output logic [6:0]                    rcq_size,
  output logic                          ev_hit,
  output logic                          ev_miss,
  output logic                          ev_retry,

  // DRAM PORT ADAPTER
  output logic                          bank_mr_valid,
  input  logic                          bank_mr_ready,
  output logic                          bank_mr_write,
  output logic [39:5]                   bank_mr_addr,
  output logic [5:0]                    bank_mr_id,
  output logic [127:0]                  bank_mr_data,
  input  logic                          bank_rd_valid,
  output logic                          bank_rd_ready,
  input  logic [5:0]                    bank_rd_id,
  input  logic [127:0]                  bank_rd_data,
  input  logic                          bank_wack_valid,
  input  logic [5:0]                    bank_wack_id
);

  localparam int WQ_DEPTH = 2;
  localparam int WT_SLOTS = 2;
  localparam int ENTRY_W = (MSHR_ENTRIES > 1) ? $clog2(MSHR_ENTRIES) : 1;
  localparam logic [1:0] BANK_ID = 2'(BANK);

  localparam logic [1:0] MODE_OK = 2'd0;
  localparam logic [1:0] MODE_RETRY = 2'd1;
  localparam logic [1:0] MODE_FAULT = 2'd2;

  localparam logic [1:0] FB_EMPTY = 2'd0;
  localparam logic [1:0] FB_LOADED = 2'd1;
  localparam logic [1:0] FB_REPLAY = 2'd2;
  localparam logic [1:0] FB_DRAIN = 2'd3;

  function automatic logic [6:0] count_ones(input logic [63:0] bits);
    logic [31:0][1:0] level1;
    logic [15:0][2:0] level2;
    logic [7:0][3:0]  level3;
    logic [3:0][4:0]  level4;
    logic [1:0][5:0]  level5;
    for (int i = 0; i < 32; i++) level1[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    for (int i = 0; i < 16; i++) level2[i] = {1'b0, level1[2*i]} + {1'b0, level1[2*i+1]};
    for (int i = 0; i < 8; i++) level3[i] = {1'b0, level2[2*i]} + {1'b0, level2[2*i+1]};
    for (int i = 0; i < 4; i++) level4[i] = {1'b0, level3[2*i]} + {1'b0, level3[2*i+1]};
    for (int i = 0; i < 2; i++) level5[i] = {1'b0, level4[2*i]} + {1'b0, level4[2*i+1]};
    return {1'b0, level5[0]} + {1'b0, level5[1]};
  endfunction

  // WRITE QUEUE STATE
  // Entries are kept in age order, entry 0 the oldest, so the youngest match is the highest.
  logic [WQ_DEPTH-1:0]                  wq_valid;
  logic [WQ_DEPTH-1:0][SET_W-1:0]       wq_set;
  logic [WQ_DEPTH-1:0]                  wq_way;
  md_entry_t [WQ_DEPTH-1:0]             wq_data;
  logic [WQ_DEPTH-1:0][6:0]             wq_pop;
  logic                                 wq_room;

  assign wq_room = !wq_valid[WQ_DEPTH-1];

  // FILL BUFFER STATE
  logic [1:0]                           fb_state;
  logic [ENTRY_W-1:0]                   fb_head;
  logic [PAGE_W-1:0]                    fb_page;
  logic                                 fb_way;
  md_entry_t                            fb_data;
  logic [1:0]                           fb_mode;

  // WRITE-THROUGH STATE
  logic [WT_SLOTS-1:0]                  wt_valid;
  logic [WT_SLOTS-1:0]                  wt_issued;
  logic [WT_SLOTS-1:0][PAGE_W-1:0]      wt_page;
  md_entry_t [WT_SLOTS-1:0]             wt_data;

  // PIPELINE STATE
  logic                                 b2_lookup;
  logic                                 b2_replay;
  logic                                 b2_commit;
  logic                                 b2_inval;
  logic [1:0]                           b2_lane;
  logic [PAGE_W-1:0]                    b2_page;
  logic [INDEX_W-1:0]                   b2_index;
  logic [OP_W-1:0]                      b2_op;
  logic [REQ_TAG_W-1:0]                 b2_tag;
  logic [6:0]                           b2_wsize;

  logic                                 b3_lookup;
  logic                                 b3_replay;
  logic                                 b3_commit;
  logic                                 b3_inval;
  logic [1:0]                           b3_lane;
  logic [PAGE_W-1:0]                    b3_page;
  logic [INDEX_W-1:0]                   b3_index;
  logic [OP_W-1:0]                      b3_op;
  logic [REQ_TAG_W-1:0]                 b3_tag;
  logic [6:0]                           b3_wsize;
  logic                                 b3_hit;
  logic                                 b3_way;
  md_entry_t                            b3_entry;
  logic                                 b3_victim;

  // NOT-RECENTLY-USED WAY OF EACH SET
  logic [SETS-1:0]                      nru;

  // RESET SWEEP
  logic                                 sweeping;
  logic [SET_W-1:0]                     sweep_set;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweeping <= 1'b1;
      sweep_set <= '0;
    end else if (sweeping) begin
      sweep_set <= sweep_set + 8'd1;
      sweeping <= (sweep_set != 8'hFF);
    end
  end

  assign bank_swept = !sweeping;

  // PROBES FOR COMMIT AND INVALIDATE
  logic commit_here;
  logic inval_here;
  logic commit_wait;
  logic probe_pending;
  logic probe_busy;
  logic probe_commit;
  logic [PAGE_W-1:0] probe_page;

  assign commit_here = commit_valid && (commit_page[1:0] == BANK_ID) && !commit_wait;
  assign inval_here = inval_valid && (inval_page[1:0] == BANK_ID);
  assign probe_busy = b2_commit || b2_inval || b3_commit || b3_inval || commit_ready || inval_ready;
  assign probe_pending = (commit_here || inval_here) && !probe_busy && wq_room;
  assign probe_commit = commit_here;
  assign probe_page = probe_commit ? commit_page : inval_page;

  // FORCED BANK CYCLES
  // A full write queue or a waiting probe may take the bank from the lanes, but only once in any
  // five cycles, which keeps the worst hit within eight cycles of its acceptance.
  logic [2:0] cooldown;
  logic       forced;

  assign forced = !sweeping && (cooldown == 3'd0) && (!wq_room || probe_pending);
  assign bank_busy = sweeping || forced;

  always_ff @(posedge clk) begin
    if (rst) begin
      cooldown <= '0;
    end else if (forced) begin
      cooldown <= 3'd4;
    end else if (cooldown != 3'd0) begin
      cooldown <= cooldown - 3'd1;
    end
  end

  // SLOT USE
  logic lane_lookup;
  logic lane_replay;
  logic probe_go;
  logic wq_go;

  assign lane_lookup = grant_valid && !grant_replay;
  assign lane_replay = grant_valid && grant_replay;
  assign probe_go = !sweeping && probe_pending && !grant_valid;
  assign wq_go = !sweeping && wq_valid[0] && !lane_lookup && !probe_go;

  // SRAM WAYS
  logic [SET_W-1:0]  sram_set;
  logic [1:0]        sram_ce;
  logic [1:0]        sram_we;
  logic [127:0]      sram_wdata;
  md_entry_t [1:0]   sram_rdata;

  always_comb begin
    if (lane_lookup) begin
      sram_set = grant_page[9:2];
    end else if (sweeping) begin
      sram_set = sweep_set;
    end else if (probe_go) begin
      sram_set = probe_page[9:2];
    end else begin
      sram_set = wq_set[0];
    end
  end

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      sram_we[way] = sweeping || (wq_go && (wq_way[0] == 1'(way)));
      sram_ce[way] = lane_lookup || probe_go || sram_we[way];
    end
  end

  assign sram_wdata = sweeping ? '0 : wq_data[0];

  ptu_sram u_way0 (
    .clk   (clk),
    .ce    (sram_ce[0]),
    .we    (sram_we[0]),
    .addr  (sram_set),
    .wdata (sram_wdata),
    .rdata (sram_rdata[0])
  );

  ptu_sram u_way1 (
    .clk   (clk),
    .ce    (sram_ce[1]),
    .we    (sram_we[1]),
    .addr  (sram_set),
    .wdata (sram_wdata),
    .rdata (sram_rdata[1])
  );

  // MSHR
  logic                 tail_match;
  logic                 tail_full;
  logic                 any_match;
  logic                 entry_free;
  logic                 do_join;
  logic                 do_chain;
  logic                 do_alloc;
  logic [WT_SLOTS-1:0]  lookup_held;
  logic                 fill_valid;
  logic [ENTRY_W-1:0]   fill_entry;
  logic [PAGE_W-1:0]    fill_page;
  logic                 fill_take;
  logic [WT_SLOTS-1:0]  wt_release;
  logic [ENTRY_W-1:0]   read_entry;
  logic [PAGE_W-1:0]    read_page;
  logic                 read_way;
  logic                 read_poison;
  logic                 replay_begin;
  logic                 hold_lookup;
  logic                 fb_page_lookup;
  logic                 served;
  logic [INDEX_W-1:0]   replay_index;
  logic [OP_W-1:0]      replay_op;
  logic [REQ_TAG_W-1:0] replay_tag;
  logic [6:0]           replay_wsize;
  logic [3:0]           chain_lanes;
  logic                 chain_end;

  ptu_mshr #(
    .ENTRIES  (MSHR_ENTRIES),
    .WT_SLOTS (WT_SLOTS)
  ) u_mshr (
    .clk           (clk),
    .rst           (rst),
    .lookup_page   (b3_page),
    .tail_match    (tail_match),
    .tail_full     (tail_full),
    .any_match     (any_match),
    .entry_free    (entry_free),
    .do_join       (do_join),
    .do_chain      (do_chain),
    .do_alloc      (do_alloc),
    .lookup_lane   (b3_lane),
    .lookup_index  (b3_index),
    .lookup_op     (b3_op),
    .lookup_tag    (b3_tag),
    .lookup_wsize  (b3_wsize),
    .lookup_way    (b3_victim),
    .lookup_held   (lookup_held),
    .do_poison     (b3_inval),
    .fill_valid    (fill_valid),
    .fill_entry    (fill_entry),
    .fill_page     (fill_page),
    .fill_take     (fill_take),
    .wt_release    (wt_release),
    .read_entry    (read_entry),
    .read_page     (read_page),
    .read_way      (read_way),
    .read_poison   (read_poison),
    .replay_begin  (replay_begin),
    .replay_head   (fb_head),
    .replay_grant  (lane_replay),
    .hold_lookup   (hold_lookup),
    .replay_valid  (replay_valid),
    .replay_lane   (replay_lane),
    .replay_index  (replay_index),
    .replay_op     (replay_op),
    .replay_tag    (replay_tag),
    .replay_wsize  (replay_wsize),
    .chain_lanes   (chain_lanes),
    .chain_end     (chain_end)
  );

  assign fb_page_lookup = b3_lookup && (b3_page == fb_page);

  // The lane hold is only for progress, so it is registered off the path to the ready pins.
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_lanes <= '0;
    end else begin
      hold_lanes <= chain_lanes;
    end
  end

  assign hold_lookup = fb_page_lookup && !served;

  // STAGE X TO B2
  always_ff @(posedge clk) begin
    if (rst) begin
      b2_lookup <= 1'b0;
      b2_replay <= 1'b0;
      b2_commit <= 1'b0;
      b2_inval <= 1'b0;
    end else begin
      b2_lookup <= lane_lookup;
      b2_replay <= lane_replay;
      b2_commit <= probe_go && probe_commit;
      b2_inval <= probe_go && !probe_commit;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_valid) begin
      b2_lane <= grant_lane;
    end
    if (lane_lookup) begin
      b2_page <= grant_page;
      b2_index <= grant_index;
      b2_op <= grant_op;
      b2_tag <= grant_tag;
      b2_wsize <= grant_wsize;
    end else if (lane_replay) begin
      b2_page <= fb_page;
      b2_index <= replay_index;
      b2_op <= replay_op;
      b2_tag <= replay_tag;
      b2_wsize <= replay_wsize;
    end else if (probe_go) begin
      b2_page <= probe_page;
    end
  end

  // STAGE B2: TAG COMPARE
  // Queued writes not yet in the SRAM replace the word read from their way before the compare.
  logic [SET_W-1:0]    b2_set;
  logic [1:0]          queued;
  md_entry_t [1:0]     queued_data;
  md_entry_t [1:0]     way_data;
  logic [1:0]          way_hit;

  assign b2_set = b2_page[9:2];

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      queued[way] = 1'b0;
      queued_data[way] = '0;
      for (int slot = 0; slot < WQ_DEPTH; slot++) begin
        if (wq_valid[slot] && (wq_set[slot] == b2_set) && (wq_way[slot] == 1'(way))) begin
          queued[way] = 1'b1;
          queued_data[way] = wq_data[slot];
        end
      end
      way_data[way] = queued[way] ? queued_data[way] : sram_rdata[way];
      way_hit[way] = way_data[way].valid && (way_data[way].tag == b2_page[33:10]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      b3_lookup <= 1'b0;
      b3_replay <= 1'b0;
      b3_commit <= 1'b0;
      b3_inval <= 1'b0;
    end else begin
      b3_lookup <= b2_lookup;
      b3_replay <= b2_replay;
      b3_commit <= b2_commit;
      b3_inval <= b2_inval;
    end
  end

  always_ff @(posedge clk) begin
    if (b2_lookup || b2_replay || b2_commit || b2_inval) begin
      b3_lane <= b2_lane;
      b3_page <= b2_page;
      b3_index <= b2_index;
      b3_op <= b2_op;
      b3_tag <= b2_tag;
      b3_wsize <= b2_wsize;
    end
    if (b2_replay) begin
      b3_hit <= 1'b1;
      b3_way <= fb_way;
      b3_entry <= fb_data;
    end else if (b2_lookup || b2_commit || b2_inval) begin
      b3_hit <= |way_hit;
      b3_way <= way_hit[1];
      b3_entry <= way_hit[1] ? way_data[1] : way_data[0];
      b3_victim <= way_data[0].valid ? (!way_data[1].valid || nru[b2_set]) : 1'b0;
    end
  end

  // STAGE B3: FORWARD FROM THE WRITE QUEUE
  // Only the write that entered the queue at the last edge can be newer than the word seen in B2,
  // and it is used only while it still holds this page. The bitmap popcount is taken here, off the
  // SRAM read path, and queued words carry their own count.
  logic [SET_W-1:0] b3_set;
  logic             late_found;
  md_entry_t        late_data;
  logic [6:0]       late_pop;
  logic             late_use;
  md_entry_t        entry3;
  logic [6:0]       pop3;

  assign b3_set = b3_page[9:2];

  always_comb begin
    late_found = 1'b0;
    late_data = '0;
    late_pop = '0;
    for (int slot = 0; slot < WQ_DEPTH; slot++) begin
      if (wq_valid[slot] && (wq_set[slot] == b3_set) && (wq_way[slot] == b3_way)) begin
        late_found = 1'b1;
        late_data = wq_data[slot];
        late_pop = wq_pop[slot];
      end
    end
  end

  assign late_use = b3_hit && late_found && late_data.valid && (late_data.tag == b3_page[33:10]);
  assign entry3 = late_use ? late_data : b3_entry;
  assign pop3 = late_use ? late_pop : count_ones(b3_entry.bitmap);

  // STAGE B3: LOCKS
  logic [LOCKS-1:0] lock_match;
  logic             soft_locked;
  logic             engine_locked;

  always_comb begin
    for (int lock = 0; lock < LOCKS; lock++) begin
      lock_match[lock] = lock_valid[lock] && (lock_page[lock] == b3_page);
    end
  end

  assign soft_locked = |(lock_match & lock_all);
  assign engine_locked = |(lock_match & ~lock_all);

  // STAGE B3: DECISION
  logic        is_write;
  logic        bad_op;
  logic        refused;
  logic        direct;
  logic        chain_retry;
  logic        alloc_retry;
  logic        fb_fault;
  logic        fb_retry;
  logic        answer;
  logic [6:0]  slot_bytes;
  logic        outgrow;
  logic        overflow_ok;
  logic        wt_room;
  logic        do_update;
  logic        size_refused;
  logic        leave;
  logic        status_fault;
  logic        status_retry;
  logic [1:0]  status;
  md_entry_t   updated;

  assign is_write = (b3_op == OP_WRITE);
  assign bad_op = b3_op[1];
  assign refused = soft_locked || (engine_locked && is_write);

  // A lookup of a page with a live entry joins it before any other check, so that the page's
  // answers leave in arrival order, and its replay makes the checks. Once the page is installed and
  // replaying, a lookup whose lane has no target left to replay is answered from the cache instead,
  // so that lanes that keep asking for the page cannot keep its chain, and the fill buffer, forever.
  // A replay still in B2 entered the pipeline after this lookup, so its lane counts as waiting too.
  assign served = fb_page_lookup && (fb_state == FB_REPLAY) && (fb_mode == MODE_OK) && b3_hit
                && !chain_lanes[b3_lane] && !(b2_replay && (b2_lane == b3_lane));
  assign do_join = b3_lookup && tail_match && !served && !tail_full;
  assign do_chain = b3_lookup && tail_match && !served && tail_full && entry_free;
  assign chain_retry = b3_lookup && tail_match && !served && tail_full && !entry_free;
  assign direct = (b3_lookup && !tail_match) || served;
  assign do_alloc = direct && !bad_op && !refused && !b3_hit && entry_free;
  assign alloc_retry = direct && !bad_op && !refused && !b3_hit && !entry_free;

  assign fb_fault = b3_replay && (fb_mode == MODE_FAULT);
  assign fb_retry = b3_replay && (fb_mode == MODE_RETRY);
  assign answer = ((direct && b3_hit) || (b3_replay && (fb_mode == MODE_OK))) && !bad_op && !refused;

  assign slot_bytes = {entry3.code + 4'd1, 3'b000};
  assign outgrow = is_write && (b3_wsize > slot_bytes) && !entry3.bitmap[b3_index];
  assign overflow_ok = (pop3 < {3'b000, entry3.ovf_cap})
                     && ((entry3.bitmap & ((64'hFFFF_FFFF_FFFF_FFFF << b3_index) << 1)) == '0);
  assign wt_room = !(&wt_valid);
  assign do_update = answer && outgrow && overflow_ok && wq_room && wt_room;
  assign size_refused = answer && outgrow && !overflow_ok;

  always_comb begin
    updated = entry3;
    updated.bitmap[b3_index] = 1'b1;
  end

  assign leave = (direct && !do_alloc) || b3_replay || chain_retry;
  assign status_fault = ((direct || b3_replay) && bad_op) || fb_fault;
  assign status_retry = chain_retry || alloc_retry
                      || ((direct || b3_replay) && !bad_op && refused)
                      || (fb_retry && !bad_op)
                      || (answer && outgrow && !do_update);
  assign status = status_fault ? ST_FAULT : (status_retry ? ST_RETRY : ST_OK);

  // A new fill waits for any write-through of its page, so that it reads the written record.
  always_comb begin
    for (int slot = 0; slot < WT_SLOTS; slot++) begin
      lookup_held[slot] = wt_valid[slot] && (wt_page[slot] == b3_page);
    end
  end

  // STAGE B3: PROBES
  // A commit waits while its page has a live entry whose fill has not yet reached the fill buffer,
  // so the fill buffer is the one place where it replaces the fill data.
  logic       fb_holds;
  logic       commit_hold;
  logic       probe_write;
  logic       probe_done;
  md_entry_t  commit_data;
  logic [6:0] commit_pop;

  assign fb_holds = ((fb_state == FB_LOADED) || (fb_state == FB_REPLAY)) && (fb_page == b3_page);
  assign commit_hold = b3_commit && any_match && !fb_holds;
  assign probe_write = ((b3_commit && !commit_hold) || b3_inval) && b3_hit && wq_room;
  assign probe_done = ((b3_commit && !commit_hold) || b3_inval) && (!b3_hit || wq_room);

  always_comb begin
    commit_data = commit_entry;
    commit_data.tag = commit_page[33:10];
  end

  assign commit_pop = count_ones(commit_entry.bitmap);

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_wait <= 1'b0;
    end else if (bank_rd_valid && bank_rd_ready) begin
      commit_wait <= 1'b0;
    end else if (commit_hold) begin
      commit_wait <= 1'b1;
    end
  end

  // STAGE B3 TO A
  always_ff @(posedge clk) begin
    if (rst) begin
      decide_valid <= 1'b0;
      commit_ready <= 1'b0;
      inval_ready <= 1'b0;
      rcq_valid <= 1'b0;
      ev_hit <= 1'b0;
      ev_miss <= 1'b0;
      ev_retry <= 1'b0;
    end else begin
      decide_valid <= leave;
      commit_ready <= b3_commit && probe_done;
      inval_ready <= b3_inval && probe_done;
      rcq_valid <= size_refused;
      ev_hit <= direct && b3_hit;
      ev_miss <= do_join || do_chain || do_alloc;
      ev_retry <= leave && status_retry && !status_fault;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      decide_lane <= '0;
      decide_status <= '0;
      decide_exception <= 1'b0;
    end else if (leave) begin
      decide_lane <= b3_lane;
      decide_status <= status;
      decide_exception <= do_update;
    end
  end

  always_ff @(posedge clk) begin
    if (size_refused) begin
      rcq_page <= b3_page;
      rcq_size <= b3_wsize;
    end
  end

  assign resp_slot = b3_lookup || b3_replay;
  assign resp_lane = b3_lane;
  assign resp_entry = entry3;
  assign resp_index = b3_index;
  assign resp_op = b3_op;
  assign resp_tag = b3_tag;

  // NOT-RECENTLY-USED UPDATE
  logic nru_touch;

  assign nru_touch = (direct && b3_hit) || (b3_replay && (fb_mode == MODE_OK));

  always_ff @(posedge clk) begin
    for (int set = 0; set < SETS; set++) begin
      if (sweeping && (sweep_set == SET_W'(set))) begin
        nru[set] <= 1'b0;
      end else if (nru_touch && (b3_set == SET_W'(set))) begin
        nru[set] <= !b3_way;
      end
    end
  end

  // FILL BUFFER
  logic fill_accept;
  logic install;
  logic install_blocked;

  assign bank_rd_ready = !sweeping && (fb_state == FB_EMPTY);
  assign fill_accept = bank_rd_valid && bank_rd_ready;
  assign read_entry = (fb_state == FB_EMPTY) ? bank_rd_id[ENTRY_W-1:0] : fb_head;

  // The install waits for any op in B3 that may queue a write, and for a probe in B2, so that a
  // probe either sees the installed word or finds the page in the fill buffer.
  assign install_blocked = !wq_room || b2_commit || b2_inval || b3_commit || b3_inval
                         || ((b3_lookup || b3_replay) && (b3_op == OP_WRITE));
  assign install = (fb_state == FB_LOADED) && (fb_mode == MODE_OK) && !read_poison && !install_blocked;
  assign replay_begin = (fb_state == FB_LOADED)
                      && ((fb_mode != MODE_OK) || read_poison || !install_blocked);

  always_ff @(posedge clk) begin
    if (rst) begin
      fb_state <= FB_EMPTY;
    end else if (fill_accept) begin
      fb_state <= FB_LOADED;
    end else if (replay_begin) begin
      fb_state <= FB_REPLAY;
    end else if (chain_end) begin
      fb_state <= FB_DRAIN;
    end else if ((fb_state == FB_DRAIN) && !b2_replay && !b3_replay) begin
      fb_state <= FB_EMPTY;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fb_head <= '0;
      fb_page <= '0;
      fb_way <= 1'b0;
    end else if (fill_accept) begin
      fb_head <= bank_rd_id[ENTRY_W-1:0];
      fb_page <= read_page;
      fb_way <= read_way;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_accept) begin
      fb_data <= bank_rd_data;
      fb_data.tag <= read_page[33:10];
      if (!bank_rd_data[0]) begin
        fb_mode <= MODE_FAULT;
      end else if (read_poison) begin
        fb_mode <= MODE_RETRY;
      end else begin
        fb_mode <= MODE_OK;
      end
    end else begin
      if (((fb_state == FB_LOADED) && (fb_mode == MODE_OK) && read_poison) || (b3_inval && fb_holds)) begin
        fb_mode <= MODE_RETRY;
      end
      if ((b3_replay || served) && do_update) begin
        fb_data.bitmap[b3_index] <= 1'b1;
      end else if (b3_commit && !commit_hold && fb_holds) begin
        fb_data <= commit_data;
      end
    end
  end

  // WRITE QUEUE
  // The word is written into the next free entry whenever B3 or the fill buffer may queue one, and
  // only the valid bit waits for the late decision.
  logic             enqueue;
  logic             enqueue_offer;
  logic [SET_W-1:0] enqueue_set;
  logic             enqueue_way;
  md_entry_t        enqueue_data;
  logic [6:0]       enqueue_pop;

  assign enqueue = do_update || probe_write || install;
  assign enqueue_offer = install || b3_commit || b3_inval || ((b3_lookup || b3_replay) && is_write);

  always_comb begin
    if (install) begin
      enqueue_set = fb_page[9:2];
      enqueue_way = fb_way;
      enqueue_data = fb_data;
      enqueue_pop = count_ones(fb_data.bitmap);
    end else if (b3_commit) begin
      enqueue_set = b3_set;
      enqueue_way = b3_way;
      enqueue_data = commit_data;
      enqueue_pop = commit_pop;
    end else if (b3_inval) begin
      enqueue_set = b3_set;
      enqueue_way = b3_way;
      enqueue_data = '0;
      enqueue_pop = '0;
    end else begin
      enqueue_set = b3_set;
      enqueue_way = b3_way;
      enqueue_data = updated;
      enqueue_pop = pop3 + 7'd1;
    end
  end

  logic [WQ_DEPTH-1:0] wq_shifted;
  logic [WQ_DEPTH-1:0] wq_free;
  logic [WQ_DEPTH-1:0] wq_load;

  assign wq_shifted = wq_go ? (wq_valid >> 1) : wq_valid;

  always_comb begin
    for (int slot = 0; slot < WQ_DEPTH; slot++) begin
      wq_free[slot] = !wq_shifted[slot] && ((slot == 0) || wq_shifted[(slot == 0) ? 0 : slot - 1]);
      wq_load[slot] = enqueue_offer && wq_free[slot];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wq_valid <= '0;
    end else begin
      wq_valid <= wq_shifted | ({WQ_DEPTH{enqueue}} & wq_free);
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < WQ_DEPTH; slot++) begin
      if (wq_load[slot]) begin
        wq_set[slot] <= enqueue_set;
        wq_way[slot] <= enqueue_way;
        wq_data[slot] <= enqueue_data;
        wq_pop[slot] <= enqueue_pop;
      end else if (wq_go && (slot < WQ_DEPTH - 1)) begin
        wq_set[slot] <= wq_set[slot+1];
        wq_way[slot] <= wq_way[slot+1];
        wq_data[slot] <= wq_data[slot+1];
        wq_pop[slot] <= wq_pop[slot+1];
      end
    end
  end

  // WRITE-THROUGHS
  logic [WT_SLOTS-1:0] wt_free;
  logic [WT_SLOTS-1:0] wt_issue;
  logic                wt_candidate;

  always_comb begin
    logic taken;
    taken = 1'b0;
    for (int slot = 0; slot < WT_SLOTS; slot++) begin
      wt_free[slot] = !taken && !wt_valid[slot];
      taken = taken || !wt_valid[slot];
      wt_release[slot] = bank_wack_valid && (bank_wack_id[3:0] == 4'(MSHR_ENTRIES + slot));
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < WT_SLOTS; slot++) begin
      if (rst) begin
        wt_valid[slot] <= 1'b0;
        wt_issued[slot] <= 1'b0;
      end else if (do_update && wt_free[slot]) begin
        wt_valid[slot] <= 1'b1;
        wt_issued[slot] <= 1'b0;
      end else begin
        if (wt_release[slot]) begin
          wt_valid[slot] <= 1'b0;
        end
        if (wt_issue[slot]) begin
          wt_issued[slot] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < WT_SLOTS; slot++) begin
      if ((b3_lookup || b3_replay) && is_write && wt_free[slot]) begin
        wt_page[slot] <= b3_page;
        wt_data[slot] <= updated;
      end
    end
  end

  always_comb begin
    for (int lock = 0; lock < LOCKS; lock++) begin
      wt_pending[lock] = 1'b0;
      for (int slot = 0; slot < WT_SLOTS; slot++) begin
        wt_pending[lock] |= lock_valid[lock] && wt_valid[slot] && (wt_page[slot] == lock_page[lock]);
      end
    end
  end

  // DRAM REQUESTS
  // The request register holds the address and id, and the write data is read from its slot, which
  // stays put until the write is acknowledged.
  localparam int WT_W = (WT_SLOTS > 1) ? $clog2(WT_SLOTS) : 1;

  logic              mr_load;
  logic [WT_SLOTS-1:0] wt_wanted;
  logic [WT_W-1:0]   wt_pick;
  logic [WT_W-1:0]   mr_slot;

  assign mr_load = !bank_mr_valid || bank_mr_ready;

  always_comb begin
    wt_pick = '0;
    for (int slot = WT_SLOTS - 1; slot >= 0; slot--) begin
      wt_wanted[slot] = wt_valid[slot] && !wt_issued[slot];
      if (wt_wanted[slot]) begin
        wt_pick = WT_W'(slot);
      end
    end
    wt_candidate = |wt_wanted;
    for (int slot = 0; slot < WT_SLOTS; slot++) begin
      wt_issue[slot] = mr_load && wt_candidate && (wt_pick == WT_W'(slot));
    end
  end

  assign fill_take = mr_load && !wt_candidate && fill_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_mr_valid <= 1'b0;
    end else if (mr_load) begin
      bank_mr_valid <= wt_candidate || fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mr_slot <= '0;
    end else if (mr_load && wt_candidate) begin
      mr_slot <= wt_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_mr_write <= 1'b0;
      bank_mr_addr <= '0;
      bank_mr_id <= '0;
    end else if (mr_load && wt_candidate) begin
      bank_mr_write <= 1'b1;
      bank_mr_addr <= mdt_base + {1'b0, wt_page[wt_pick]};
      bank_mr_id <= {BANK_ID, 4'(MSHR_ENTRIES + int'(wt_pick))};
    end else if (fill_take) begin
      bank_mr_write <= 1'b0;
      bank_mr_addr <= mdt_base + {1'b0, fill_page};
      bank_mr_id <= {BANK_ID, 4'(fill_entry)};
    end
  end

  assign bank_mr_data = wt_data[mr_slot];

endmodule
