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
  localparam int WQ_W = $clog2(WQ_DEPTH);
  localparam int WT_SLOTS = 2;
  localparam int ENTRY_W = (MSHR_ENTRIES > 1) ? $clog2(MSHR_ENTRIES) : 1;
  localparam logic [1:0] BANK_ID = 2'(BANK);

  // Copies of the B3 entry selects, each steering 16 bits of the entry
  localparam int COPIES = 8;
  localparam int COPY_W = $bits(md_entry_t) / COPIES;

  localparam logic [1:0] MODE_OK = 2'd0;
  localparam logic [1:0] MODE_RETRY = 2'd1;
  localparam logic [1:0] MODE_FAULT = 2'd2;

  localparam logic [1:0] FB_EMPTY = 2'd0;
  localparam logic [1:0] FB_LOADED = 2'd1;
  localparam logic [1:0] FB_REPLAY = 2'd2;
  localparam logic [1:0] FB_DRAIN = 2'd3;

  function automatic logic [4:0] count_sixteen(input logic [15:0] bits);
    logic [7:0][1:0] level1;
    logic [3:0][2:0] level2;
    logic [1:0][3:0] level3;
    for (int i = 0; i < 8; i++) level1[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    for (int i = 0; i < 4; i++) level2[i] = {1'b0, level1[2*i]} + {1'b0, level1[2*i+1]};
    for (int i = 0; i < 2; i++) level3[i] = {1'b0, level2[2*i]} + {1'b0, level2[2*i+1]};
    return {1'b0, level3[0]} + {1'b0, level3[1]};
  endfunction

  // The bitmap popcount is kept as four partial counts, one for each 16 bits, so that B2 can take
  // them from the SRAM word and B3 adds them. The first partial also takes the later increments.
  typedef struct packed {
    logic [2:0][4:0] high;
    logic [6:0]      low;
  } pop_t;

  function automatic pop_t count_parts(input logic [63:0] bits);
    pop_t parts;
    parts.low = {2'b00, count_sixteen(bits[15:0])};
    for (int i = 0; i < 3; i++) parts.high[i] = count_sixteen(bits[16*(i+1) +: 16]);
    return parts;
  endfunction

  function automatic logic [6:0] sum_parts(input pop_t parts);
    return parts.low + {2'b00, parts.high[0]} + {2'b00, parts.high[1]} + {2'b00, parts.high[2]};
  endfunction

  // Kogge-Stone sum of two 35-bit words, for the record address
  function automatic logic [34:0] add_prefix(input logic [34:0] left, input logic [34:0] right);
    logic [34:0] generate_bits;
    logic [34:0] propagate_bits;
    logic [34:0] generate_next;
    logic [34:0] propagate_next;
    generate_bits = left & right;
    propagate_bits = left ^ right;
    for (int span = 1; span < 35; span = span * 2) begin
      for (int i = 0; i < 35; i++) begin
        if (i >= span) begin
          generate_next[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i - span]);
          propagate_next[i] = propagate_bits[i] & propagate_bits[i - span];
        end else begin
          generate_next[i] = generate_bits[i];
          propagate_next[i] = propagate_bits[i];
        end
      end
      generate_bits = generate_next;
      propagate_bits = propagate_next;
    end
    return (left ^ right) ^ {generate_bits[33:0], 1'b0};
  endfunction

  // WRITE QUEUE STATE
  // A ring: a word stays in its slot from enqueue to the SRAM write, so the lanes' grant never
  // steers the wide data registers. The oldest word is at wq_head.
  logic [WQ_DEPTH-1:0]                  wq_valid;
  logic [WQ_DEPTH-1:0]                  wq_open;           // copy of the free slots, for the loads
  logic [WQ_W-1:0]                      wq_head;
  logic [WQ_W-1:0]                      wq_tail;
  logic [WQ_DEPTH-1:0][SET_W-1:0]       wq_set;
  logic [WQ_DEPTH-1:0]                  wq_way;
  md_entry_t [WQ_DEPTH-1:0]             wq_data;
  pop_t [WQ_DEPTH-1:0]                  wq_pop;
  logic                                 wq_room;
  logic                                 wq_full;           // copy of the full state, for the arbitration

  assign wq_room = !(&wq_valid);

  // FILL BUFFER STATE
  logic [1:0]                           fb_state;
  logic                                 fb_open;           // copy of the empty state, for the loads
  logic [ENTRY_W-1:0]                   fb_head;
  logic [PAGE_W-1:0]                    fb_page;
  logic                                 fb_way;
  md_entry_t                            fb_data;
  md_entry_t                            fb_word;           // fb_data with the pending exception bit
  pop_t                                 fb_parts;
  pop_t                                 fb_word_parts;
  logic [7:0]                           fb_set_pending;    // copies, each for eight bitmap bits
  logic [63:0]                          fb_set_bit;
  logic [1:0]                           fb_mode;

  // WRITE-THROUGH STATE
  logic [WT_SLOTS-1:0]                  wt_valid;
  logic [WT_SLOTS-1:0]                  wt_open;           // copy of the free slot choice, for the loads
  logic [WT_SLOTS-1:0]                  wt_issued;
  logic [WT_SLOTS-1:0][WT_SLOTS-1:0]    wt_wait;           // older slots of the same page, not yet acknowledged
  logic [WT_SLOTS-1:0][PAGE_W-1:0]      wt_page;
  md_entry_t [WT_SLOTS-1:0]             wt_data;

  // PIPELINE STATE
  // The B3 fields that feed the decision have copies of their own, apart from the copies that
  // fan out to the miss targets, the queues and the response crossbar.
  logic                                 b2_lookup;
  logic                                 b2_replay;
  logic                                 b2_commit;
  logic                                 b2_inval;
  logic [1:0]                           b2_lane;
  logic [PAGE_W-1:0]                    b2_page;
  logic [PAGE_W-1:0]                    b2_match_page;     // copy for the MSHR, lock and fill buffer compares
  logic [INDEX_W-1:0]                   b2_index;
  logic [OP_W-1:0]                      b2_op;
  logic [REQ_TAG_W-1:0]                 b2_tag;
  logic [6:0]                           b2_wsize;

  logic                                 b3_lookup;
  logic                                 b3_replay;
  logic                                 b3_commit;
  logic                                 b3_inval;
  logic [1:0]                           b3_lane;
  logic [1:0]                           b3_lane_check;
  logic [PAGE_W-1:0]                    b3_page;
  logic [PAGE_W-1:0]                    b3_page_check;     // write-through compare
  logic [SET_W-1:0]                     b3_set;
  logic [SET_W-1:0]                     b3_nru_set;        // read of the not-recently-used bits
  logic [INDEX_W-1:0]                   b3_index;
  logic [63:0]                          b3_index_bit;      // one-hot line index
  logic [63:0]                          b3_above;          // lines above the index
  logic [OP_W-1:0]                      b3_op;
  logic [OP_W-1:0]                      b3_op_check;
  logic [REQ_TAG_W-1:0]                 b3_tag;
  logic [6:0]                           b3_wsize;
  logic [6:0]                           b3_wsize_check;
  logic                                 b3_hit;
  logic                                 b3_way;
  md_entry_t [1:0]                      b3_word;           // each way's word as read from the SRAM
  logic [1:0]                           b3_word_valid;
  pop_t [1:0]                           b3_word_pop;

  // NOT-RECENTLY-USED WAY OF EACH SET
  logic [SETS-1:0]                      nru;

  // RESET SWEEP
  // sweep_busy is a copy of sweeping for the arbitration, away from the wide SRAM write data.
  logic                                 sweeping;
  logic                                 sweep_busy;
  logic [SET_W-1:0]                     sweep_set;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweeping <= 1'b1;
      sweep_busy <= 1'b1;
      sweep_set <= '0;
    end else if (sweeping) begin
      sweep_set <= sweep_set + 8'd1;
      sweeping <= (sweep_set != 8'hFF);
      sweep_busy <= (sweep_set != 8'hFF);
    end
  end

  assign bank_swept = !sweep_busy;

  // PROBES FOR COMMIT AND INVALIDATE
  logic commit_here;
  logic inval_here;
  logic commit_wait;
  logic probe_pending;
  logic probe_busy;
  logic probe_commit;
  logic [SET_W-1:0] probe_set;

  assign commit_here = commit_valid && (commit_page[1:0] == BANK_ID) && !commit_wait;
  assign inval_here = inval_valid && (inval_page[1:0] == BANK_ID);
  assign probe_busy = b2_commit || b2_inval || b3_commit || b3_inval || commit_ready || inval_ready;
  assign probe_pending = (commit_here || inval_here) && !probe_busy && !wq_full;
  assign probe_commit = commit_here;
  assign probe_set = probe_commit ? commit_page[9:2] : inval_page[9:2];

  // FORCED BANK CYCLES
  // A full write queue, a waiting probe or a fill that has waited too long to install may take the
  // bank from the lanes, but only once in any five cycles, which keeps the worst hit within eight
  // cycles of its acceptance.
  // The arbitration sees a waiting probe from a flop, a cycle late, and not once the probe has
  // entered B2, so the lanes' ready pins see only flops of the bank.
  logic [2:0] cooldown;
  logic       forced;
  logic       probe_waiting;
  logic       fill_waiting;

  always_ff @(posedge clk) begin
    if (rst) begin
      probe_waiting <= 1'b0;
    end else begin
      probe_waiting <= probe_pending;
    end
  end

  assign forced = !sweep_busy && (cooldown == 3'd0)
                && (wq_full || (probe_waiting && !b2_commit && !b2_inval) || fill_waiting);
  assign bank_busy = sweep_busy || forced;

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
  assign probe_go = !sweep_busy && probe_pending && !grant_valid;
  assign wq_go = !sweep_busy && wq_valid[wq_head] && !lane_lookup && !probe_go;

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
      sram_set = probe_set;
    end else begin
      sram_set = wq_set[wq_head];
    end
  end

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      sram_we[way] = sweeping || (wq_go && (wq_way[wq_head] == 1'(way)));
      sram_ce[way] = lane_lookup || probe_go || sram_we[way];
    end
  end

  assign sram_wdata = sweeping ? '0 : wq_data[wq_head];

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
  logic                 head_poison;
  logic                 replay_begin;
  logic                 hold_lookup;
  logic                 fb_page_lookup;
  logic                 served;
  logic                 served_lane;
  logic                 fault_served;
  logic                 stays_out;
  logic [INDEX_W-1:0]   replay_index;
  logic [OP_W-1:0]      replay_op;
  logic [REQ_TAG_W-1:0] replay_tag;
  logic [6:0]           replay_wsize;
  logic [3:0]           chain_lanes;
  logic [3:0]           waiting_lanes;
  logic                 chain_end;
  logic                 b3_victim;

  ptu_mshr #(
    .ENTRIES  (MSHR_ENTRIES),
    .WT_SLOTS (WT_SLOTS)
  ) u_mshr (
    .clk           (clk),
    .rst           (rst),
    .match_page    (b2_match_page),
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
    .head_poison   (head_poison),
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
    .waiting_lanes (waiting_lanes),
    .chain_end     (chain_end)
  );

  // The fill buffer page is compared in B2, with the page it will hold after this edge
  logic fb_match;

  always_ff @(posedge clk) begin
    fb_match <= (b2_match_page == (fb_open ? read_page : fb_page));
  end

  assign fb_page_lookup = b3_lookup && fb_match;

  // The lane hold is only for progress, so it is registered off the path to the ready pins.
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_lanes <= '0;
    end else begin
      hold_lanes <= chain_lanes;
    end
  end

  assign hold_lookup = fb_page_lookup && !stays_out;

  // STAGE X TO B2
  // The fields of both sources are taken in every cycle, and the op flags choose between them in
  // B2, so the grant reaches only a few flops and the SRAM address.
  logic [PAGE_W-1:0]                    lookup_page_b2;
  logic [INDEX_W-1:0]                   lookup_index_b2;
  logic [OP_W-1:0]                      lookup_op_b2;
  logic [REQ_TAG_W-1:0]                 lookup_tag_b2;
  logic [6:0]                           lookup_wsize_b2;
  logic [PAGE_W-1:0]                    replay_page_b2;
  logic [INDEX_W-1:0]                   replay_index_b2;
  logic [OP_W-1:0]                      replay_op_b2;
  logic [REQ_TAG_W-1:0]                 replay_tag_b2;
  logic [6:0]                           replay_wsize_b2;
  logic [PAGE_W-1:0]                    commit_page_b2;
  logic [PAGE_W-1:0]                    inval_page_b2;
  logic [TAG_W-1:0]                     commit_tag_b3;

  // Copies of the source choice, each steering at most nine bits of one of the two B2 page copies
  localparam int PAGE_COPIES = 8;
  localparam int FIELD_COPIES = 2;

  logic [PAGE_COPIES-1:0]               page_from_replay;
  logic [PAGE_COPIES-1:0]               page_from_commit;
  logic [PAGE_COPIES-1:0]               page_from_inval;
  logic [PAGE_COPIES-1:0]               page_from_lookup;
  logic [FIELD_COPIES-1:0]              field_from_replay;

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
    page_from_replay <= {PAGE_COPIES{lane_replay}};
    page_from_commit <= {PAGE_COPIES{probe_go && probe_commit}};
    page_from_inval <= {PAGE_COPIES{probe_go && !probe_commit}};
    page_from_lookup <= {PAGE_COPIES{!lane_replay && !probe_go}};
    field_from_replay <= {FIELD_COPIES{lane_replay}};
  end

  always_ff @(posedge clk) begin
    b2_lane <= grant_lane;
    lookup_page_b2 <= grant_page;
    lookup_index_b2 <= grant_index;
    lookup_op_b2 <= grant_op;
    lookup_tag_b2 <= grant_tag;
    lookup_wsize_b2 <= grant_wsize;
    replay_page_b2 <= fb_page;
    replay_index_b2 <= replay_index;
    replay_op_b2 <= replay_op;
    replay_tag_b2 <= replay_tag;
    replay_wsize_b2 <= replay_wsize;
    commit_page_b2 <= commit_page;
    inval_page_b2 <= inval_page;
  end

  // A probe's page comes from the bank's own copy, loaded in every cycle, because the wire from the
  // control side leaves no time for the B2 compares. The control side holds the page until its
  // ready, so the copy is exact from the cycle after the probe was granted.
  always_comb begin
    b2_index = field_from_replay[0] ? replay_index_b2 : lookup_index_b2;
    b2_op = field_from_replay[0] ? replay_op_b2 : lookup_op_b2;
    b2_tag = field_from_replay[1] ? replay_tag_b2 : lookup_tag_b2;
    b2_wsize = field_from_replay[1] ? replay_wsize_b2 : lookup_wsize_b2;
    for (int bit_index = 0; bit_index < PAGE_W; bit_index++) begin
      b2_page[bit_index] = (page_from_replay[bit_index / 9] && replay_page_b2[bit_index])
                         || (page_from_commit[bit_index / 9] && commit_page_b2[bit_index])
                         || (page_from_inval[bit_index / 9] && inval_page_b2[bit_index])
                         || (page_from_lookup[bit_index / 9] && lookup_page_b2[bit_index]);
      b2_match_page[bit_index] = (page_from_replay[4 + bit_index / 9] && replay_page_b2[bit_index])
                               || (page_from_commit[4 + bit_index / 9] && commit_page_b2[bit_index])
                               || (page_from_inval[4 + bit_index / 9] && inval_page_b2[bit_index])
                               || (page_from_lookup[4 + bit_index / 9] && lookup_page_b2[bit_index]);
    end
  end

  // STAGE B2: TAG COMPARE
  // Queued writes not yet in the SRAM replace the word read from their way. Each queued word is
  // compared from flops in parallel with the SRAM read, and B3 reads the chosen word from its
  // queue slot, which keeps its data through B3 even when the SRAM write takes it at this edge.
  logic                           b2_active;
  logic [SET_W-1:0]               b2_set;
  logic [TAG_W-1:0]               b2_tag_page;
  logic [WQ_DEPTH-1:0][1:0]       slot_match;
  logic [WQ_DEPTH-1:0]            slot_hit;
  logic [1:0]                     queued;
  logic [1:0][WQ_W-1:0]           queued_slot;
  logic [1:0]                     queued_hit;
  logic [1:0]                     queued_valid;
  logic [1:0]                     sram_hit;
  logic [1:0]                     way_hit;
  logic [1:0]                     way_valid;

  assign b2_active = b2_lookup || b2_replay || b2_commit || b2_inval;
  assign b2_set = b2_page[9:2];
  assign b2_tag_page = b2_page[33:10];

  always_comb begin
    for (int slot = 0; slot < WQ_DEPTH; slot++) begin
      for (int way = 0; way < WAYS; way++) begin
        slot_match[slot][way] = wq_valid[slot] && (wq_set[slot] == b2_set) && (wq_way[slot] == 1'(way));
      end
      slot_hit[slot] = wq_data[slot].valid && (wq_data[slot].tag == b2_tag_page);
    end
    for (int way = 0; way < WAYS; way++) begin
      queued[way] = 1'b0;
      queued_slot[way] = '0;
      queued_hit[way] = 1'b0;
      queued_valid[way] = 1'b0;
      for (int offset = 0; offset < WQ_DEPTH; offset++) begin
        logic [WQ_W-1:0] slot;
        slot = WQ_W'((int'(wq_head) + offset) % WQ_DEPTH);
        if (slot_match[slot][way]) begin
          queued[way] = 1'b1;
          queued_slot[way] = slot;
          queued_hit[way] = slot_hit[slot];
          queued_valid[way] = wq_data[slot].valid;
        end
      end
      sram_hit[way] = sram_rdata[way].valid && (sram_rdata[way].tag == b2_tag_page);
      way_hit[way] = queued[way] ? queued_hit[way] : sram_hit[way];
      way_valid[way] = queued[way] ? queued_valid[way] : sram_rdata[way].valid;
    end
  end

  // STAGE B2: LINE INDEX DECODE
  // The index is decoded in two halves, so no index bit drives the 128 decode flops alone.
  logic [7:0]  index_high;
  logic [7:0]  index_low;
  logic [7:0]  high_above;
  logic [7:0]  low_above;
  logic [63:0] index_bit_next;
  logic [63:0] above_next;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      index_high[i] = (b2_index[5:3] == 3'(i));
      index_low[i] = (b2_index[2:0] == 3'(i));
      high_above[i] = (3'(i) > b2_index[5:3]);
      low_above[i] = (3'(i) > b2_index[2:0]);
    end
    for (int i = 0; i < 64; i++) begin
      index_bit_next[i] = index_high[i / 8] && index_low[i % 8];
      above_next[i] = high_above[i / 8] || (index_high[i / 8] && low_above[i % 8]);
    end
  end

  // STAGE B2: FORWARD FROM THE WRITE QUEUE
  // A write that enters the queue at the edge into B3 is newer than the word seen here. Every
  // older queued word of the set and way was found above. The free tail slot loads the offered
  // word at that edge, and B3 uses it when the slot turned valid, i.e. the write was queued.
  logic                         next_way;
  logic                         next_hit;
  logic                         late_match;
  logic [COPIES-1:0]            late_offer;
  logic [COPIES-1:0]            late_queued;        // the offered write was queued at that edge
  logic [COPIES-1:0][WQ_W-1:0]  late_slot;
  logic [COPIES-1:0]            word_pick;          // way 1 chosen
  logic [COPIES-1:0]            word_queued;        // the chosen way's word is in the write queue
  logic [COPIES-1:0][WQ_W-1:0]  word_slot;
  logic [SET_W-1:0]             enqueue_set;
  logic                         enqueue_way;
  md_entry_t                    enqueue_data;

  assign next_way = b2_replay ? fb_way : way_hit[1];
  assign next_hit = b2_replay || (|way_hit);
  // Each source of the offered word is compared on its own, and the 1-bit results are chosen.
  logic install_offer;
  logic commit_offer;
  logic update_offer;

  assign install_offer = (fb_page[9:2] == b2_set) && (fb_way == next_way)
                       && fb_word.valid && (fb_word.tag == b2_tag_page);
  assign commit_offer = (b3_set == b2_set) && (b3_way == next_way)
                      && commit_entry.valid && (commit_tag_b3 == b2_tag_page);
  assign update_offer = (b3_set == b2_set) && (b3_way == next_way)
                      && entry3.valid && (entry3.tag == b2_tag_page);
  assign late_match = b2_active && next_hit && !wq_valid[wq_tail]
                    && (install ? install_offer : (b3_commit ? commit_offer : (!b3_inval && update_offer)));

  always_ff @(posedge clk) begin
    if (rst) begin
      b3_lookup <= 1'b0;
      b3_replay <= 1'b0;
      b3_commit <= 1'b0;
      b3_inval <= 1'b0;
      late_offer <= '0;
      late_queued <= '0;
    end else begin
      b3_lookup <= b2_lookup;
      b3_replay <= b2_replay;
      b3_commit <= b2_commit;
      b3_inval <= b2_inval;
      late_offer <= {COPIES{late_match}};
      late_queued <= {COPIES{enqueue}};
    end
  end

  // The B3 fields load in every cycle, and the op flags say when they hold an op. The SRAM words
  // load only after a read, by copies of the read flag, as the SRAM output is unknown otherwise.
  logic [COPIES-1:0] word_read;
  logic [COPIES-1:0] word_replay;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_read <= '0;
      word_replay <= '0;
    end else begin
      word_read <= {COPIES{lane_lookup || probe_go}};
      word_replay <= {COPIES{lane_replay}};
    end
  end

  always_ff @(posedge clk) begin
    late_slot <= {COPIES{wq_tail}};
    commit_tag_b3 <= commit_page_b2[33:10];
    b3_lane <= b2_lane;
    b3_lane_check <= b2_lane;
    b3_page <= b2_page;
    b3_page_check <= b2_page;
    b3_set <= b2_set;
    b3_nru_set <= b2_set;
    b3_index <= b2_index;
    b3_index_bit <= index_bit_next;
    b3_above <= above_next;
    b3_op <= b2_op;
    b3_op_check <= b2_op;
    b3_tag <= b2_tag;
    b3_wsize <= b2_wsize;
    b3_wsize_check <= b2_wsize;
    if (b2_replay) begin
      b3_hit <= 1'b1;
      b3_way <= fb_way;
      word_pick <= '0;
      word_queued <= '0;
      b3_word_pop[0] <= fb_word_parts;
    end else if (b2_lookup || b2_commit || b2_inval) begin
      b3_hit <= |way_hit;
      b3_way <= way_hit[1];
      word_pick <= {COPIES{way_hit[1]}};
      word_queued <= {COPIES{queued[way_hit[1]]}};
      word_slot <= {COPIES{queued_slot[way_hit[1]]}};
      b3_word_valid <= way_valid;
      for (int way = 0; way < WAYS; way++) begin
        b3_word_pop[way] <= count_parts(sram_rdata[way].bitmap);
      end
    end
    for (int copy = 0; copy < COPIES; copy++) begin
      for (int bit_index = copy * COPY_W; bit_index < (copy + 1) * COPY_W; bit_index++) begin
        if (word_replay[copy]) begin
          b3_word[0][bit_index] <= fb_word[bit_index];
        end else if (word_read[copy]) begin
          b3_word[0][bit_index] <= sram_rdata[0][bit_index];
        end
        if (word_read[copy]) begin
          b3_word[1][bit_index] <= sram_rdata[1][bit_index];
        end
      end
    end
  end

  // STAGE B3: ENTRY
  // The word of the hit way, from the SRAM or its queue slot, or the word just queued for it.
  logic [COPIES-1:0]            late_use;
  logic [COPIES-1:0]            slot_use;
  logic [COPIES-1:0][WQ_W-1:0]  source_slot;
  md_entry_t                    entry3;
  pop_t                         parts3;

  always_comb begin
    for (int copy = 0; copy < COPIES; copy++) begin
      late_use[copy] = late_offer[copy] && late_queued[copy];
      slot_use[copy] = late_use[copy] || word_queued[copy];
      source_slot[copy] = late_use[copy] ? late_slot[copy] : word_slot[copy];
      for (int bit_index = copy * COPY_W; bit_index < (copy + 1) * COPY_W; bit_index++) begin
        if (slot_use[copy]) begin
          entry3[bit_index] = wq_data[source_slot[copy]][bit_index];
        end else begin
          entry3[bit_index] = b3_word[word_pick[copy]][bit_index];
        end
      end
    end
  end

  // The room check is made for every source word in parallel, and the result is chosen with the word.
  logic [1:0]          word_room;
  logic [WQ_DEPTH-1:0] slot_room;
  logic                room3;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      word_room[way] = sum_parts(b3_word_pop[way]) < {3'b000, b3_word[way].ovf_cap};
    end
    for (int slot = 0; slot < WQ_DEPTH; slot++) begin
      slot_room[slot] = sum_parts(wq_pop[slot]) < {3'b000, wq_data[slot].ovf_cap};
    end
  end

  assign parts3 = slot_use[0] ? wq_pop[source_slot[0]] : b3_word_pop[word_pick[0]];
  assign room3 = slot_use[0] ? slot_room[source_slot[0]] : word_room[word_pick[0]];

  // Lookups in B2 and B3 read the not-recently-used bits a cycle apart, so the B3 read of a
  // copy that is written a cycle late sees exactly what B2 would have seen.
  logic nru_read;

  assign nru_read = nru[b3_nru_set];
  assign b3_victim = b3_word_valid[0] ? (!b3_word_valid[1] || nru_read) : 1'b0;

  // STAGE B2 TO B3: LOCKS
  // The lock pages are compared in B2 and only the result waits in a flop, so a lock that appears
  // in a cycle reaches B3 of every lookup from the next cycle on, and an unlock likewise.
  logic [LOCKS-1:0] lock_match;
  logic             soft_locked;
  logic             engine_locked;

  always_comb begin
    for (int lock = 0; lock < LOCKS; lock++) begin
      lock_match[lock] = lock_valid[lock] && (lock_page[lock] == b2_match_page);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      soft_locked <= 1'b0;
      engine_locked <= 1'b0;
    end else begin
      soft_locked <= |(lock_match & lock_all);
      engine_locked <= |(lock_match & ~lock_all);
    end
  end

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
  logic        above_clear;
  logic        update_base;                 // every condition of an update but the room, which comes last
  logic        wt_room;
  logic        do_update;
  logic        size_refused;
  logic        leave;
  logic        status_fault;
  logic        status_retry;
  logic [1:0]  status;
  md_entry_t   updated;

  assign is_write = (b3_op_check == OP_WRITE);
  assign bad_op = b3_op_check[1];
  assign refused = soft_locked || (engine_locked && is_write);

  // A lookup of a page with a live entry joins it before any other check, so that the page's
  // answers leave in arrival order, and its replay makes the checks. A marked entry takes no lookup
  // (the MSHR's tail match leaves it out). While the page replays, a lookup whose lane has no target
  // left to replay stays out of the chain: answered from the cache once the page is installed, and
  // FAULT from the fill buffer when the record is not valid. So lanes that keep asking for a page
  // cannot keep its chain, and the fill buffer, forever, in any mode. A replay still in B2 entered
  // the pipeline after this lookup, so its lane counts as waiting too.
  assign served_lane = fb_page_lookup && (fb_state == FB_REPLAY)
                     && !waiting_lanes[b3_lane_check] && !(b2_replay && (b2_lane == b3_lane_check));
  assign served = served_lane && (fb_mode == MODE_OK) && b3_hit;
  assign fault_served = served_lane && (fb_mode == MODE_FAULT) && !b3_hit;
  assign stays_out = served || fault_served;
  assign do_join = b3_lookup && tail_match && !stays_out && !tail_full;
  assign do_chain = b3_lookup && tail_match && !stays_out && tail_full && entry_free;
  assign chain_retry = b3_lookup && tail_match && !stays_out && tail_full && !entry_free;
  assign direct = (b3_lookup && !tail_match && !fault_served) || served;
  assign do_alloc = direct && !bad_op && !refused && !b3_hit && entry_free;
  assign alloc_retry = direct && !bad_op && !refused && !b3_hit && !entry_free;

  // A lock or the mark of an unlock answers RETRY ahead of an invalid record.
  assign fb_fault = ((b3_replay && (fb_mode == MODE_FAULT)) || fault_served) && !refused;
  assign fb_retry = b3_replay && (fb_mode == MODE_RETRY);
  assign answer = ((direct && b3_hit) || (b3_replay && (fb_mode == MODE_OK))) && !bad_op && !refused;

  assign slot_bytes = {entry3.code + 4'd1, 3'b000};
  assign outgrow = is_write && (b3_wsize_check > slot_bytes) && ((entry3.bitmap & b3_index_bit) == '0);
  assign overflow_ok = room3 && above_clear;
  assign wt_room = !(&wt_valid);
  assign above_clear = (entry3.bitmap & b3_above) == '0;
  assign update_base = answer && outgrow && above_clear && wq_room && wt_room;
  assign do_update = update_base && room3;
  assign size_refused = answer && outgrow && !overflow_ok;

  always_comb begin
    updated = entry3;
    updated.bitmap = entry3.bitmap | b3_index_bit;
  end

  assign leave = (direct && !do_alloc) || b3_replay || chain_retry || fault_served;
  assign status_fault = ((direct || b3_replay || fault_served) && bad_op) || fb_fault;
  assign status_retry = chain_retry || alloc_retry
                      || ((direct || b3_replay || fault_served) && !bad_op && refused)
                      || (fb_retry && !bad_op)
                      || (answer && outgrow && !do_update);
  assign status = status_fault ? ST_FAULT : (status_retry ? ST_RETRY : ST_OK);

  // A new fill waits for any write-through of its page, so that it reads the written record. A new
  // write-through uses the same compare to wait for the older ones of its page.
  always_comb begin
    for (int slot = 0; slot < WT_SLOTS; slot++) begin
      lookup_held[slot] = wt_valid[slot] && (wt_page[slot] == b3_page_check);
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
  pop_t       commit_pop;

  assign fb_holds = ((fb_state == FB_LOADED) || (fb_state == FB_REPLAY)) && fb_match;
  assign commit_hold = b3_commit && any_match && !fb_holds;
  assign probe_write = ((b3_commit && !commit_hold) || b3_inval) && b3_hit && wq_room;
  assign probe_done = ((b3_commit && !commit_hold) || b3_inval) && (!b3_hit || wq_room);

  always_comb begin
    commit_data = commit_entry;
    commit_data.tag = commit_page[33:10];
  end

  // The commit word's popcount is taken from a flop, loaded while the control side holds the
  // commit, which is at least two cycles before its probe reaches B3.
  always_ff @(posedge clk) begin
    commit_pop <= count_parts(commit_entry.bitmap);
  end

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

  // The control side takes the page and size with the pulse, so they load in every cycle.
  always_ff @(posedge clk) begin
    rcq_page <= b3_page;
    rcq_size <= b3_wsize;
  end

  assign resp_slot = b3_lookup || b3_replay;
  assign resp_lane = b3_lane;
  assign resp_entry = entry3;
  assign resp_index = b3_index;
  assign resp_op = b3_op;
  assign resp_tag = b3_tag;

  // NOT-RECENTLY-USED UPDATE
  // The touch is written a cycle late from its own register, off the decision path.
  logic             nru_touch;
  logic             nru_write;
  logic [SET_W-1:0] nru_set;
  logic             nru_way;

  assign nru_touch = (direct && b3_hit) || (b3_replay && (fb_mode == MODE_OK));

  always_ff @(posedge clk) begin
    if (rst) begin
      nru_write <= 1'b0;
    end else begin
      nru_write <= nru_touch;
    end
  end

  always_ff @(posedge clk) begin
    nru_set <= b3_set;
    nru_way <= !b3_way;
  end

  always_ff @(posedge clk) begin
    for (int set = 0; set < SETS; set++) begin
      if (sweeping && (sweep_set == SET_W'(set))) begin
        nru[set] <= 1'b0;
      end else if (nru_write && (nru_set == SET_W'(set))) begin
        nru[set] <= nru_way;
      end
    end
  end

  // FILL BUFFER
  logic fill_accept;
  logic install;
  logic install_blocked;

  assign bank_rd_ready = !sweep_busy && (fb_state == FB_EMPTY);
  assign fill_accept = bank_rd_valid && bank_rd_ready;
  assign read_entry = (fb_state == FB_EMPTY) ? bank_rd_id[ENTRY_W-1:0] : fb_head;

  // The install waits for any op in B3 that may queue a write, and for a probe in B2, so that a
  // probe either sees the installed word or finds the page in the fill buffer.
  assign install_blocked = !wq_room || b2_commit || b2_inval || b3_commit || b3_inval
                         || ((b3_lookup || b3_replay) && (b3_op_check == OP_WRITE));
  assign install = (fb_state == FB_LOADED) && (fb_mode == MODE_OK) && !head_poison && !install_blocked;
  assign replay_begin = (fb_state == FB_LOADED)
                      && ((fb_mode != MODE_OK) || head_poison || !install_blocked);

  // FILL INSTALL REQUEST
  // Under a stream of lane writes B3 may hold a write in every cycle. A fill that has waited
  // FILL_PATIENCE cycles asks for a forced bank cycle, whose empty slot reaches B3 two cycles later.
  localparam logic [2:0] FILL_PATIENCE = 3'd4;

  logic [2:0] fill_age;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_age <= '0;
      fill_waiting <= 1'b0;
    end else if ((fb_state != FB_LOADED) || replay_begin) begin
      fill_age <= '0;
      fill_waiting <= 1'b0;
    end else begin
      if (fill_age != FILL_PATIENCE) begin
        fill_age <= fill_age + 3'd1;
      end
      fill_waiting <= (fill_age >= FILL_PATIENCE - 3'd1);
    end
  end

  logic [1:0] fb_state_next;

  always_comb begin
    fb_state_next = fb_state;
    if (fill_accept) begin
      fb_state_next = FB_LOADED;
    end else if (replay_begin) begin
      fb_state_next = FB_REPLAY;
    end else if (chain_end) begin
      fb_state_next = FB_DRAIN;
    end else if ((fb_state == FB_DRAIN) && !b2_replay && !b3_replay) begin
      fb_state_next = FB_EMPTY;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fb_state <= FB_EMPTY;
      fb_open <= 1'b1;
    end else begin
      fb_state <= fb_state_next;
      fb_open <= (fb_state_next == FB_EMPTY);
    end
  end

  // The empty buffer takes the read port's beat in every cycle, so the valid bit only moves the state.
  always_ff @(posedge clk) begin
    if (rst) begin
      fb_head <= '0;
      fb_page <= '0;
      fb_way <= 1'b0;
    end else if (fb_open) begin
      fb_head <= bank_rd_id[ENTRY_W-1:0];
      fb_page <= read_page;
      fb_way <= read_way;
    end
  end

  // An exception bit for the fill buffer's page is held for a cycle in its own register, so the
  // late decision drives one flop, and every reader takes the buffer with that bit applied.
  always_comb begin
    fb_word = fb_data;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      fb_word.bitmap[bit_index] = fb_data.bitmap[bit_index]
                                || (fb_set_pending[bit_index / 8] && fb_set_bit[bit_index]);
    end
    fb_word_parts = fb_parts;
    fb_word_parts.low = fb_parts.low + {6'd0, fb_set_pending[0]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fb_set_pending <= '0;
    end else begin
      fb_set_pending <= {8{(b3_replay || served) && do_update}};
    end
  end

  always_ff @(posedge clk) begin
    fb_set_bit <= b3_index_bit;
  end

  always_ff @(posedge clk) begin
    if (fb_open) begin
      fb_data <= bank_rd_data;
      fb_data.tag <= read_page[33:10];
      fb_parts <= count_parts(bank_rd_data[126:63]);
      if (read_poison) begin
        fb_mode <= MODE_RETRY;
      end else if (!bank_rd_data[0]) begin
        fb_mode <= MODE_FAULT;
      end else begin
        fb_mode <= MODE_OK;
      end
    end else begin
      if (((fb_state == FB_LOADED) && head_poison) || (b3_inval && fb_holds)) begin
        fb_mode <= MODE_RETRY;
      end
      if (b3_commit && !commit_hold && fb_holds) begin
        fb_data <= commit_data;
        fb_parts <= commit_pop;
      end else if (fb_set_pending[0]) begin
        fb_data.bitmap <= fb_word.bitmap;
        fb_parts <= fb_word_parts;
      end
    end
  end

  // WRITE QUEUE
  // A free slot loads the word that B3 or the fill buffer offers in every cycle, and only the valid
  // bit waits for the late decision. Every enqueue needs room, so the tail slot is then free.
  logic       enqueue;
  pop_t       enqueue_pop;

  assign enqueue = do_update || probe_write || install;

  // The source of the offered word is chosen by copies of the fill buffer state and the probe
  // flags, one for each quarter of the word and one for its set, way and count, so no one select
  // net reaches all of them.
  localparam int SOURCE_COPIES = 5;
  localparam int SOURCE_W = $bits(md_entry_t) / 4;

  logic [SOURCE_COPIES-1:0][1:0] fb_state_copy;
  logic [SOURCE_COPIES-1:0]      commit_copy;
  logic [SOURCE_COPIES-1:0]      inval_copy;
  logic [SOURCE_COPIES-1:0]      install_copy;
  logic                          install_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      fb_state_copy <= {SOURCE_COPIES{FB_EMPTY}};
      commit_copy <= '0;
      inval_copy <= '0;
    end else begin
      fb_state_copy <= {SOURCE_COPIES{fb_state_next}};
      commit_copy <= {SOURCE_COPIES{b2_commit}};
      inval_copy <= {SOURCE_COPIES{b2_inval}};
    end
  end

  assign install_ready = (fb_mode == MODE_OK) && !head_poison && !install_blocked;

  always_comb begin
    for (int copy = 0; copy < SOURCE_COPIES; copy++) begin
      install_copy[copy] = (fb_state_copy[copy] == FB_LOADED) && install_ready;
    end
    for (int copy = 0; copy < 4; copy++) begin
      for (int bit_index = copy * SOURCE_W; bit_index < (copy + 1) * SOURCE_W; bit_index++) begin
        if (install_copy[copy]) begin
          enqueue_data[bit_index] = fb_word[bit_index];
        end else if (commit_copy[copy]) begin
          enqueue_data[bit_index] = commit_data[bit_index];
        end else if (inval_copy[copy]) begin
          enqueue_data[bit_index] = 1'b0;
        end else begin
          enqueue_data[bit_index] = updated[bit_index];
        end
      end
    end
    if (install_copy[4]) begin
      enqueue_set = fb_page[9:2];
      enqueue_way = fb_way;
      enqueue_pop = fb_word_parts;
    end else if (commit_copy[4]) begin
      enqueue_set = b3_set;
      enqueue_way = b3_way;
      enqueue_pop = commit_pop;
    end else if (inval_copy[4]) begin
      enqueue_set = b3_set;
      enqueue_way = b3_way;
      enqueue_pop = '0;
    end else begin
      enqueue_set = b3_set;
      enqueue_way = b3_way;
      enqueue_pop = parts3;
      enqueue_pop.low = parts3.low + 7'd1;
    end
  end

  logic [WQ_DEPTH-1:0] wq_valid_next;

  always_comb begin
    for (int slot = 0; slot < WQ_DEPTH; slot++) begin
      if (enqueue && (wq_tail == WQ_W'(slot))) begin
        wq_valid_next[slot] = 1'b1;
      end else if (wq_go && (wq_head == WQ_W'(slot))) begin
        wq_valid_next[slot] = 1'b0;
      end else begin
        wq_valid_next[slot] = wq_valid[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wq_valid <= '0;
      wq_open <= '1;
      wq_full <= 1'b0;
      wq_head <= '0;
      wq_tail <= '0;
    end else begin
      wq_valid <= wq_valid_next;
      wq_open <= ~wq_valid_next;
      wq_full <= &wq_valid_next;
      if (enqueue) begin
        wq_tail <= WQ_W'((int'(wq_tail) + 1) % WQ_DEPTH);
      end
      if (wq_go) begin
        wq_head <= WQ_W'((int'(wq_head) + 1) % WQ_DEPTH);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < WQ_DEPTH; slot++) begin
      if (wq_open[slot]) begin
        wq_set[slot] <= enqueue_set;
        wq_way[slot] <= enqueue_way;
        wq_data[slot] <= enqueue_data;
        wq_pop[slot] <= enqueue_pop;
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

  logic [WT_SLOTS-1:0] wt_valid_next;

  always_comb begin
    for (int slot = 0; slot < WT_SLOTS; slot++) begin
      if (do_update && wt_free[slot]) begin
        wt_valid_next[slot] = 1'b1;
      end else begin
        wt_valid_next[slot] = wt_valid[slot] && !wt_release[slot];
      end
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

  // A write-through waits in its slot until every older one of its page is acknowledged, because
  // the DRAM controller may perform two accepted writes of one record in either order. The free
  // slot loads the page compare in every cycle, as it loads the page, so the late decision does
  // not reach it.
  logic [WT_SLOTS-1:0][WT_SLOTS-1:0] wt_wait_next;
  logic [WT_SLOTS-1:0]               wt_blocked_next;

  always_comb begin
    for (int slot = 0; slot < WT_SLOTS; slot++) begin
      if (wt_free[slot]) begin
        wt_wait_next[slot] = lookup_held & ~wt_release;
      end else begin
        wt_wait_next[slot] = wt_wait[slot] & ~wt_release;
      end
      wt_blocked_next[slot] = |wt_wait_next[slot];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wt_wait <= '0;
    end else begin
      wt_wait <= wt_wait_next;
    end
  end

  // wt_open holds the next free slot choice, as wt_free will be in the next cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      wt_open <= WT_SLOTS'(1);
    end else begin
      logic taken;
      taken = 1'b0;
      for (int slot = 0; slot < WT_SLOTS; slot++) begin
        wt_open[slot] <= !taken && !wt_valid_next[slot];
        taken = taken || !wt_valid_next[slot];
      end
    end
  end

  // The free slot takes the B3 word in every cycle, and the valid bit alone waits for the decision.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < WT_SLOTS; slot++) begin
      if (wt_open[slot]) begin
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
  // Requests wait in a two-slot ring whose head drives the port, so a write-through or fill is
  // taken from its source as it enters the ring, and the adapter's ready only moves the valid bits.
  // The record address is added from flops. A write-through's data is read from its slot, which
  // stays put until the write is acknowledged.
  localparam int WT_W = (WT_SLOTS > 1) ? $clog2(WT_SLOTS) : 1;
  localparam int MQ_DEPTH = 2;

  logic [WT_SLOTS-1:0]             wt_wanted;
  logic [WT_W-1:0]                 wt_pick;
  logic [PAGE_W-1:0]               request_page;
  logic [39:5]                     request_address;
  logic                            mq_push;
  logic [MQ_DEPTH-1:0]             mq_valid;
  logic [MQ_DEPTH-1:0]             mq_open;            // copy of the empty slots, for the loads
  logic                            mq_head;
  logic                            mq_tail;
  logic [MQ_DEPTH-1:0]             mq_write;
  logic [MQ_DEPTH-1:0][39:5]       mq_addr;
  logic [MQ_DEPTH-1:0][5:0]        mq_id;
  logic [MQ_DEPTH-1:0][WT_W-1:0]   mq_slot;

  always_comb begin
    wt_pick = '0;
    for (int slot = WT_SLOTS - 1; slot >= 0; slot--) begin
      wt_wanted[slot] = wt_valid[slot] && !wt_issued[slot] && (wt_wait[slot] == '0);
      if (wt_wanted[slot]) begin
        wt_pick = WT_W'(slot);
      end
    end
    wt_candidate = |wt_wanted;
    for (int slot = 0; slot < WT_SLOTS; slot++) begin
      wt_issue[slot] = !mq_valid[mq_tail] && wt_candidate && (wt_pick == WT_W'(slot));
    end
  end

  // The address operand is chosen by a flop copy of the write-through choice. The choice is worked
  // out for both outcomes of the update decision, which comes late and only picks between them.
  logic [WT_SLOTS-1:0]     wt_keep_wanted;      // wanted next cycle without an update
  logic [WT_SLOTS-1:0]     wt_load_wanted;      // wanted next cycle with an update
  logic [WT_W-1:0]         wt_keep_pick;
  logic [WT_W-1:0]         wt_load_pick;
  logic [3:0]              wt_candidate_copy;   // each steers nine bits of the address operand
  logic [3:0][WT_W-1:0]    wt_pick_copy;

  always_comb begin
    wt_keep_pick = '0;
    wt_load_pick = '0;
    for (int slot = WT_SLOTS - 1; slot >= 0; slot--) begin
      wt_keep_wanted[slot] = wt_valid[slot] && !wt_release[slot] && !wt_issued[slot] && !wt_issue[slot]
                           && !wt_blocked_next[slot];
      wt_load_wanted[slot] = wt_keep_wanted[slot] || (wt_free[slot] && !wt_blocked_next[slot]);
      if (wt_keep_wanted[slot]) begin
        wt_keep_pick = WT_W'(slot);
      end
      if (wt_load_wanted[slot]) begin
        wt_load_pick = WT_W'(slot);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wt_candidate_copy <= '0;
      wt_pick_copy <= '0;
    end else if (do_update) begin
      wt_candidate_copy <= {4{|wt_load_wanted}};
      wt_pick_copy <= {4{wt_load_pick}};
    end else begin
      wt_candidate_copy <= {4{|wt_keep_wanted}};
      wt_pick_copy <= {4{wt_keep_pick}};
    end
  end

  always_comb begin
    for (int bit_index = 0; bit_index < PAGE_W; bit_index++) begin
      request_page[bit_index] = wt_candidate_copy[bit_index / 9]
                              ? wt_page[wt_pick_copy[bit_index / 9]][bit_index] : fill_page[bit_index];
    end
  end
  assign request_address = add_prefix(mdt_base, {1'b0, request_page});

  assign fill_take = !mq_valid[mq_tail] && !wt_candidate_copy[0] && fill_valid;
  assign mq_push = !mq_valid[mq_tail] && (wt_candidate || fill_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      mq_valid <= '0;
      mq_open <= '1;
      mq_head <= 1'b0;
      mq_tail <= 1'b0;
    end else begin
      for (int slot = 0; slot < MQ_DEPTH; slot++) begin
        if (mq_push && (mq_tail == 1'(slot))) begin
          mq_valid[slot] <= 1'b1;
          mq_open[slot] <= 1'b0;
        end else if (bank_mr_ready && (mq_head == 1'(slot))) begin
          mq_valid[slot] <= 1'b0;
          mq_open[slot] <= 1'b1;
        end
      end
      if (mq_push) begin
        mq_tail <= !mq_tail;
      end
      if (bank_mr_ready && mq_valid[mq_head]) begin
        mq_head <= !mq_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < MQ_DEPTH; slot++) begin
      if (mq_open[slot]) begin
        mq_write[slot] <= wt_candidate;
        mq_addr[slot] <= request_address;
        mq_id[slot] <= wt_candidate ? {BANK_ID, 4'(MSHR_ENTRIES + int'(wt_pick))} : {BANK_ID, 4'(fill_entry)};
        mq_slot[slot] <= wt_pick;
      end
    end
  end

  assign bank_mr_valid = mq_valid[mq_head];
  assign bank_mr_write = mq_write[mq_head];
  assign bank_mr_addr = mq_addr[mq_head];
  assign bank_mr_id = mq_id[mq_head];
  assign bank_mr_data = wt_data[mq_slot[mq_head]];

endmodule
