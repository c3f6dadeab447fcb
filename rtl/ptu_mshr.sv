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

  // LOOKUP AT B3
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
  output logic                          chain_end
);

  localparam int TARGETS = 4;

  // ENTRY TABLE
  logic [ENTRIES-1:0]                       live;
  logic [ENTRIES-1:0]                       tail;
  logic [ENTRIES-1:0]                       fill_done;       // issued, or a chained entry that never fills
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

  // PAGE MATCH
  logic [ENTRIES-1:0] page_equal;
  logic [ENTRIES-1:0] tail_hit;
  logic [ENTRY_W-1:0] tail_entry;
  logic [ENTRY_W-1:0] free_entry;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      page_equal[entry] = live[entry] && (page[entry] == lookup_page);
    end
  end

  assign tail_hit = page_equal & tail;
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

  // FILL REQUEST SELECT
  // Round robin from the entry after the last one issued, so that no waiting entry is passed over
  // more than once.
  logic [ENTRIES-1:0] fill_wanted;
  logic [ENTRY_W-1:0] fill_pointer;

  always_comb begin
    logic found;
    fill_entry = '0;
    found = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      fill_wanted[entry] = live[entry] && !fill_done[entry] && (held[entry] == '0);
    end
    for (int offset = 0; offset < ENTRIES; offset++) begin
      logic [ENTRY_W-1:0] candidate;
      candidate = ENTRY_W'((int'(fill_pointer) + offset) % ENTRIES);
      if (!found && fill_wanted[candidate]) begin
        fill_entry = candidate;
        found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_pointer <= '0;
    end else if (fill_take) begin
      fill_pointer <= (int'(fill_entry) == ENTRIES - 1) ? '0 : fill_entry + ENTRY_W'(1);
    end
  end

  assign fill_valid = |fill_wanted;
  assign fill_page = page[fill_entry];

  // ENTRY READOUT
  assign read_page = page[read_entry];
  assign read_way = way[read_entry];
  assign read_poison = poison[read_entry];

  // REPLAY TARGET
  logic retire;
  logic [1:0] target_position;

  assign target_position = position[1:0];
  assign replay_valid = replay_active && (position != count[head]);
  assign replay_lane = target_lane[head][target_position];
  assign replay_index = target_index[head][target_position];
  assign replay_op = target_op[head][target_position];
  assign replay_tag = target_tag[head][target_position];
  assign replay_wsize = target_wsize[head][target_position];

  // The head retires once its targets are replayed, unless a lookup of its page in B3 may still join
  // it as the tail. A later lookup of the page then finds the installed word behind every replay.
  assign retire = replay_active && (position == count[head]) && !(hold_lookup && tail[head]);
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

  always_ff @(posedge clk) begin
    if (rst) begin
      replay_active <= 1'b0;
      head <= '0;
      position <= '0;
    end else if (replay_begin) begin
      replay_active <= 1'b1;
      head <= replay_head;
      position <= '0;
    end else if (retire) begin
      replay_active <= has_next[head];
      head <= next[head];
      position <= '0;
    end else if (replay_grant) begin
      position <= position + 3'd1;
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
        fill_done[entry] <= do_chain;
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
        if (fill_take && (fill_entry == ENTRY_W'(entry))) begin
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
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if ((do_alloc || do_chain) && (free_entry == ENTRY_W'(entry))) begin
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
        if (((do_alloc || do_chain) && (free_entry == ENTRY_W'(entry)) && (slot == 0))
            || (do_join && tail_hit[entry] && (count[entry] == 3'(slot)))) begin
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
