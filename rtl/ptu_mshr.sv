// Miss entries of one bank: page match, target lists, fill requests and the replay order.
module ptu_mshr
  import ptu_pkg::*;
#(
  parameter int ENTRIES = 8,
  parameter int WT_SLOTS = 2,
  localparam int ENTRY_W = (ENTRIES > 1) ? $clog2(ENTRIES) : 1
) (
  input  logic                          clk,
  input  logic                          rst,

  // LOOKUP IN B2 AND AT B3
  input  logic [PAGE_W-1:0]             match_page,      // page of the op in B2
  input  logic [PAGE_W-1:0]             lookup_page,
  output logic                          tail_match,
  output logic                          tail_full,
  output logic                          any_match,
  output logic                          entry_free,
  input  logic                          do_join,
  input  logic                          do_chain,
  input  logic                          do_alloc,
  input  logic [1:0]                    lookup_lane,
  input  logic [INDEX_W-1:0]            lookup_index,
  input  logic [OP_W-1:0]               lookup_op,
  input  logic [REQ_TAG_W-1:0]          lookup_tag,
  input  logic [6:0]                    lookup_wsize,
  input  logic                          lookup_way,
  input  logic [WT_SLOTS-1:0]           lookup_held,

  // INVALIDATE AT B3
  input  logic                          do_poison,

  // FILL REQUESTS
  output logic                          fill_valid,
  output logic [ENTRY_W-1:0]            fill_entry,
  output logic [PAGE_W-1:0]             fill_page,
  input  logic                          fill_take,
  input  logic [WT_SLOTS-1:0]           wt_release,

  // ENTRY READOUT
  input  logic [ENTRY_W-1:0]            read_entry,
  output logic [PAGE_W-1:0]             read_page,
  output logic                          read_way,
  output logic                          read_poison,
  output logic                          head_poison,     // poison of the fill buffer's entry

  // REPLAY
  input  logic                          replay_begin,
  input  logic [ENTRY_W-1:0]            replay_head,
  input  logic                          replay_grant,
  input  logic                          hold_lookup,
  output logic                          replay_valid,
  output logic [1:0]                    replay_lane,
  output logic [INDEX_W-1:0]            replay_index,
  output logic [OP_W-1:0]               replay_op,
  output logic [REQ_TAG_W-1:0]          replay_tag,
  output logic [6:0]                    replay_wsize,
  output logic [3:0]                    chain_lanes,
  output logic [3:0]                    waiting_lanes,
  output logic                          chain_end
);

  localparam int TARGETS = 4;

  // ENTRY TABLE
  logic [ENTRIES-1:0]                       live;
  logic [ENTRIES-1:0]                       tail;
  logic [ENTRIES-1:0]                       fill_done;       // queued for its fill or issued, or chained
  logic [ENTRIES-1:0]                       poison;
  logic [ENTRIES-1:0]                       way;
  logic [ENTRIES-1:0]                       has_next;
  logic [ENTRIES-1:0][ENTRY_W-1:0]          next;
  logic [ENTRIES-1:0][ENTRY_W-1:0]          first;           // current head of the entry's chain
  logic [ENTRIES-1:0][PAGE_W-1:0]           page;
  logic [ENTRIES-1:0][WT_SLOTS-1:0]         held;
  logic [ENTRIES-1:0][2:0]                  count;
  logic [ENTRIES-1:0][TARGETS-1:0][1:0]          target_lane;
  logic [ENTRIES-1:0][TARGETS-1:0][INDEX_W-1:0]  target_index;
  logic [ENTRIES-1:0][TARGETS-1:0][OP_W-1:0]     target_op;
  logic [ENTRIES-1:0][TARGETS-1:0][REQ_TAG_W-1:0] target_tag;
  logic [ENTRIES-1:0][TARGETS-1:0][6:0]          target_wsize;

  // REPLAY STATE
  logic                                     replay_active;
  logic [ENTRY_W-1:0]                       head;
  logic [2:0]                               position;
  logic [ENTRY_W-1:0]                       replay_entry;    // copies of head and position for the target readout
  logic [1:0]                               replay_slot;

  // PAGE MATCH
  logic [ENTRIES-1:0] page_equal;
  logic [ENTRIES-1:0] tail_hit;
  logic [ENTRY_W-1:0] tail_entry;
  logic [ENTRY_W-1:0] free_entry;

  // The page match of the op in B2 is made against the entries as they will be after this edge,
  // and waits in a flop for B3. The free entry then holds the page of the op now in B3.
  logic [ENTRIES-1:0] live_next;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if ((do_alloc || do_chain) && (free_entry == ENTRY_W'(entry))) begin
        live_next[entry] = 1'b1;
      end else if (retire && (head == ENTRY_W'(entry))) begin
        live_next[entry] = 1'b0;
      end else begin
        live_next[entry] = live[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (rst) begin
        page_equal[entry] <= 1'b0;
      end else if (!live[entry] && (free_entry == ENTRY_W'(entry))) begin
        page_equal[entry] <= live_next[entry] && (lookup_page == match_page);
      end else begin
        page_equal[entry] <= live_next[entry] && (page[entry] == match_page);
      end
    end
  end

  // A marked entry is no tail for a lookup: the page's new requests take an entry of their own, and
  // the marked chain ends once the targets that it holds are answered.
  assign tail_hit = page_equal & tail & ~poison;
  assign tail_match = |tail_hit;
  assign any_match = |page_equal;
  assign entry_free = ~&live;

  always_comb begin
    tail_entry = '0;
    tail_full = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      tail_entry |= {ENTRY_W{tail_hit[entry]}} & ENTRY_W'(entry);
      tail_full |= tail_hit[entry] & count[entry][2];
    end
  end

  always_comb begin
    free_entry = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!live[entry]) begin
        free_entry = ENTRY_W'(entry);
      end
    end
  end

  // FILL REQUEST QUEUE
  // Entries to fill are chosen a cycle ahead into a two-slot ring, so the record address is formed
  // from flops and the take only moves the valid bits. Round robin from the entry after the last
  // one chosen, so that no waiting entry is passed over more than once. A new entry goes straight
  // in when nothing else waits, which keeps the miss latency of a lone miss. An empty slot loads
  // the candidate in every cycle, and a queued entry is live, so its page stays put.
  localparam int FQ_DEPTH = 2;

  logic [ENTRIES-1:0]                 fill_wanted;
  logic [ENTRY_W-1:0]                 fill_pointer;
  logic [ENTRY_W-1:0]                 fill_pick;
  logic                               fill_found;
  logic                               fill_direct;
  logic                               fill_push;
  logic [FQ_DEPTH-1:0]                fq_valid;
  logic [FQ_DEPTH-1:0]                fq_open;              // copy of the empty slots, for the loads
  logic                               fq_head;
  logic                               fq_tail;
  logic [FQ_DEPTH-1:0][ENTRY_W-1:0]   fq_entry;
  logic [ENTRY_W-1:0]                 fq_next_entry;

  always_comb begin
    fill_pick = '0;
    fill_found = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      fill_wanted[entry] = live[entry] && !fill_done[entry] && (held[entry] == '0);
    end
    for (int offset = 0; offset < ENTRIES; offset++) begin
      logic [ENTRY_W-1:0] candidate;
      candidate = ENTRY_W'((int'(fill_pointer) + offset) % ENTRIES);
      if (!fill_found && fill_wanted[candidate]) begin
        fill_pick = candidate;
        fill_found = 1'b1;
      end
    end
  end

  assign fill_direct = !fq_valid[fq_tail] && !fill_found && do_alloc && ((lookup_held & ~wt_release) == '0);
  assign fill_push = !fq_valid[fq_tail] && (fill_found || fill_direct);
  assign fq_next_entry = fill_found ? fill_pick : free_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      fq_valid <= '0;
      fq_open <= '1;
      fq_head <= 1'b0;
      fq_tail <= 1'b0;
      fill_pointer <= '0;
    end else begin
      for (int slot = 0; slot < FQ_DEPTH; slot++) begin
        if (fill_push && (fq_tail == 1'(slot))) begin
          fq_valid[slot] <= 1'b1;
          fq_open[slot] <= 1'b0;
        end else if (fill_take && (fq_head == 1'(slot))) begin
          fq_valid[slot] <= 1'b0;
          fq_open[slot] <= 1'b1;
        end
      end
      if (fill_push) begin
        fq_tail <= !fq_tail;
        fill_pointer <= (int'(fq_next_entry) == ENTRIES - 1) ? '0 : fq_next_entry + ENTRY_W'(1);
      end
      if (fill_take) begin
        fq_head <= !fq_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < FQ_DEPTH; slot++) begin
      if (fq_open[slot]) begin
        fq_entry[slot] <= fq_next_entry;
      end
    end
  end

  // The head's page waits in a flop, loaded with the page of the slot that is head after this edge
  logic fq_head_after;

  assign fq_head_after = fill_take ? !fq_head : fq_head;

  always_ff @(posedge clk) begin
    if (fq_valid[fq_head_after]) begin
      fill_page <= page[fq_entry[fq_head_after]];
    end else if (fill_found) begin
      fill_page <= page[fill_pick];
    end else begin
      fill_page <= lookup_page;
    end
  end

  assign fill_valid = fq_valid[fq_head];
  assign fill_entry = fq_entry[fq_head];

  // ENTRY READOUT
  assign read_page = page[read_entry];
  assign read_way = way[read_entry];
  assign read_poison = poison[read_entry];
  assign head_poison = poison[replay_head];

  // REPLAY TARGET
  logic retire;
  logic [1:0] target_position;

  assign target_position = position[1:0];
  assign replay_index = target_index[replay_entry][replay_slot];
  assign replay_op = target_op[replay_entry][replay_slot];
  assign replay_tag = target_tag[replay_entry][replay_slot];
  assign replay_wsize = target_wsize[replay_entry][replay_slot];

  // The head retires once its targets are replayed, unless a lookup of its page in B3 may still join
  // it as the tail. A later lookup of the page then finds the installed word behind every replay.
  // No lookup joins a marked head, so it never waits for one. An active replay without a request has
  // exactly reached the count of its head.
  assign retire = replay_active && !replay_valid && !(hold_lookup && tail[head] && !poison[head]);
  assign chain_end = retire && !has_next[head];

  // LANES WITH TARGETS STILL TO REPLAY
  always_comb begin
    chain_lanes = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      for (int slot = 0; slot < TARGETS; slot++) begin
        if (replay_active && live[entry] && (first[entry] == head) && (3'(slot) < count[entry])
            && ((ENTRY_W'(entry) != head) || (3'(slot) >= position))) begin
          chain_lanes[target_lane[entry][slot]] = 1'b1;
        end
      end
    end
  end

  // The registered copy may hold a lane for a cycle too long, never too short: a lane that joins
  // is added at once, and a new chain marks every lane until its own lanes are known.
  always_ff @(posedge clk) begin
    if (rst) begin
      waiting_lanes <= '0;
    end else begin
      waiting_lanes <= chain_lanes | {4{replay_begin}} | ({4{do_join || do_chain}} & (4'b0001 << lookup_lane));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      replay_active <= 1'b0;
      head <= '0;
      position <= '0;
      replay_entry <= '0;
      replay_slot <= '0;
    end else if (replay_begin) begin
      replay_active <= 1'b1;
      head <= replay_head;
      position <= '0;
      replay_entry <= replay_head;
      replay_slot <= '0;
    end else if (retire) begin
      replay_active <= has_next[head];
      head <= next[head];
      position <= '0;
      replay_entry <= next[head];
      replay_slot <= '0;
    end else if (replay_grant) begin
      position <= position + 3'd1;
      replay_slot <= replay_slot + 2'd1;
    end
  end

  // REPLAY REQUEST REGISTER
  // The request to the crossbar is a flop, so the lanes' ready pins see no MSHR logic. Its next
  // value follows the replay state above, with a target that joins the head in this cycle bypassed.
  // Every live entry holds at least one target, so a new head always has one to replay.
  logic       head_joined;
  logic [2:0] position_after;
  logic       valid_after_grant;
  logic       valid_after_wait;
  logic [1:0] lane_after_grant;
  logic [1:0] lane_after_wait;

  assign head_joined = do_join && tail_hit[head];
  assign position_after = position + 3'd1;
  assign valid_after_grant = head_joined || (position_after != count[head]);
  assign valid_after_wait = replay_active && (head_joined || (position != count[head]));
  assign lane_after_grant = (head_joined && (position_after == count[head])) ? lookup_lane
                          : target_lane[head][position_after[1:0]];
  assign lane_after_wait = (head_joined && (position == count[head])) ? lookup_lane
                         : target_lane[head][target_position];

  always_ff @(posedge clk) begin
    if (rst) begin
      replay_valid <= 1'b0;
    end else if (replay_begin) begin
      replay_valid <= 1'b1;
    end else if (retire) begin
      replay_valid <= has_next[head];
    end else if (replay_grant) begin
      replay_valid <= valid_after_grant;
    end else begin
      replay_valid <= valid_after_wait;
    end
  end

  always_ff @(posedge clk) begin
    if (replay_begin) begin
      replay_lane <= target_lane[replay_head][0];
    end else if (retire) begin
      replay_lane <= target_lane[next[head]][0];
    end else if (replay_grant) begin
      replay_lane <= lane_after_grant;
    end else begin
      replay_lane <= lane_after_wait;
    end
  end

  // ENTRY CONTROL
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (rst) begin
        live[entry] <= 1'b0;
        tail[entry] <= 1'b0;
        fill_done[entry] <= 1'b0;
        poison[entry] <= 1'b0;
        has_next[entry] <= 1'b0;
        held[entry] <= '0;
        count[entry] <= '0;
      end else if ((do_alloc || do_chain) && (free_entry == ENTRY_W'(entry))) begin
        live[entry] <= 1'b1;
        tail[entry] <= 1'b1;
        fill_done[entry] <= do_chain || fill_direct;
        poison[entry] <= 1'b0;
        has_next[entry] <= 1'b0;
        held[entry] <= do_chain ? '0 : (lookup_held & ~wt_release);
        count[entry] <= 3'd1;
      end else begin
        if (retire && (head == ENTRY_W'(entry))) begin
          live[entry] <= 1'b0;
          tail[entry] <= 1'b0;
        end
        if (do_chain && tail_hit[entry]) begin
          tail[entry] <= 1'b0;
          has_next[entry] <= 1'b1;
        end
        if (do_join && tail_hit[entry]) begin
          count[entry] <= count[entry] + 3'd1;
        end
        if (fill_push && fill_found && (fill_pick == ENTRY_W'(entry))) begin
          fill_done[entry] <= 1'b1;
        end
        // An invalidate marks the page's live entries, so that a fill read before software
        // rewrote the record is never installed after it.
        if (do_poison && page_equal[entry]) begin
          poison[entry] <= 1'b1;
        end
        held[entry] <= held[entry] & ~wt_release;
      end
    end
  end

  // ENTRY DATA
  // The free entry and the free target slot of the page's tail take the B3 fields in every cycle,
  // so only the control bits wait for the late decision. No slot beyond an entry's count is read.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (!live[entry] && (free_entry == ENTRY_W'(entry))) begin
        page[entry] <= lookup_page;
        way[entry] <= lookup_way;
      end
      if (do_alloc && (free_entry == ENTRY_W'(entry))) begin
        first[entry] <= free_entry;
      end else if (do_chain && (free_entry == ENTRY_W'(entry))) begin
        first[entry] <= (retire && (first[tail_entry] == head)) ? next[head] : first[tail_entry];
      end else if (retire && (first[entry] == head)) begin
        first[entry] <= next[head];
      end
      if (do_chain && tail_hit[entry]) begin
        next[entry] <= free_entry;
      end
      for (int slot = 0; slot < TARGETS; slot++) begin
        if ((!live[entry] && (free_entry == ENTRY_W'(entry)) && (slot == 0))
            || (tail_hit[entry] && (count[entry] == 3'(slot)))) begin
          target_lane[entry][slot] <= lookup_lane;
          target_index[entry][slot] <= lookup_index;
          target_op[entry][slot] <= lookup_op;
          target_tag[entry][slot] <= lookup_tag;
          target_wsize[entry][slot] <= lookup_wsize;
        end
      end
    end
  end

endmodule
