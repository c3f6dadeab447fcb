// Recompaction control in the always-on domain: job queue, page locks, commit and the isolation sequence.
module ptu_rc_ctrl
  import ptu_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               rail_isolated,
  input  logic [39:5]        mdt_base,

  // LANE COUNTERS
  output logic               drain_gen,         // generation that the lanes give to requests accepted now
  input  logic [3:0][1:0]    lane_holds,        // a lane holds a request of that generation that has not left

  // BANKS
  output logic [3:0]         lock_valid,
  output logic [3:0][33:0]   lock_page,
  output logic [3:0]         lock_all,
  input  logic [3:0][3:0]    wt_pending,
  output logic               commit_valid,
  output logic [33:0]        commit_page,
  output md_entry_t          commit_entry,
  input  logic [3:0]         commit_ready,
  output logic               inval_valid,
  output logic [33:0]        inval_page,
  input  logic [3:0]         inval_ready,
  input  logic [3:0]         rcq_valid,
  input  logic [3:0][33:0]   rcq_page,
  input  logic [3:0][6:0]    rcq_size,

  // REGISTER FILE
  input  logic               frame_valid,
  input  logic [30:0]        frame_base,
  output logic               frame_pop,
  output logic               release_push,
  output logic [30:0]        release_base,
  input  logic               release_full,
  output logic               log_push,
  output logic [33:0]        log_page,
  output logic [6:0]         log_size,
  output logic [3:0]         refusals_lost,     // a refusal found its bank's intake full
  input  logic               command_valid,
  input  logic               command_unlock,
  input  logic [33:0]        command_page,
  output logic               command_done,
  output logic               command_error,
  output logic               engine_busy,
  output logic               frame_wait,
  output logic               commit_event,

  // COMPRESSOR PINS
  output logic               cmp_rreq_valid,
  input  logic               cmp_rreq_ready,
  output logic [33:0]        cmp_rreq_page,
  input  logic               cmp_rsize_valid,
  output logic               cmp_rsize_ready,
  input  logic [5:0]         cmp_rsize_line,
  input  logic [6:0]         cmp_rsize_bytes,

  // DRAM PORT ADAPTER
  output logic               rc_mr_valid,
  input  logic               rc_mr_ready,
  output logic [39:5]        rc_mr_addr,
  output logic               rc_mr_write,
  output logic [7:0]         rc_mr_beats,
  output logic [5:0]         rc_mr_id,
  input  logic               rc_rd_valid,
  output logic               rc_rd_ready,
  input  logic [5:0]         rc_rd_id,
  input  logic [127:0]       rc_rd_record,      // low half of the read beat
  output logic               rc_wd_valid,
  input  logic               rc_wd_ready,
  output logic               rc_wd_last,
  output logic [255:0]       rc_wd_data,
  input  logic               rc_wack_valid,
  input  logic [5:0]         rc_wack_id,

  // ENGINE, INPUTS OF THE SWITCHED DOMAIN
  output logic               engine_start,
  output logic [2:0]         engine_old_code,
  output logic [63:0]        engine_bitmap,
  output logic [4:0]         engine_exceptions,
  output logic [7:0]         engine_read_beats,
  output logic [6:0]         engine_refused_size,
  output logic               engine_size_valid,
  output logic [5:0]         engine_size_line,
  output logic [6:0]         engine_size_bytes,
  output logic               engine_read_valid,
  output logic               engine_write_go,
  output logic               engine_data_ready,

  // ENGINE, CLAMPED OUTPUTS OF THE SWITCHED DOMAIN
  input  logic               engine_size_ready,
  input  logic               engine_read_ready,
  input  logic               engine_write_request,
  input  logic [2:0]         engine_new_code,
  input  logic               engine_data_valid,
  input  logic [255:0]       engine_data,

  // POWER CONTROL OF THE SWITCHED DOMAIN
  output logic               rc_clock_enable,
  output logic               rst_rc,
  output logic               clamp_open_q
);

  localparam logic [5:0] ID_PAGE_READ = 6'h0F;
  localparam logic [5:0] ID_PAGE_WRITE = 6'h1F;
  localparam logic [5:0] ID_RECORD = 6'h2F;
  localparam int SETTLE_CYCLES = 4;

  function automatic logic [3:0] overflow_capacity(input logic [2:0] code);
    case (code)
      3'd6: return 4'd8;
      3'd7: return 4'd0;
      default: return 4'd15;
    endcase
  endfunction

  // Population count of 8 bits as an adder tree over pairs.
  function automatic logic [3:0] count_ones(input logic [7:0] bits);
    logic [3:0][1:0] pair;
    logic [1:0][2:0] quad;
    for (int group = 0; group < 4; group++) begin
      pair[group] = {1'b0, bits[2*group]} + {1'b0, bits[2*group+1]};
    end
    for (int group = 0; group < 2; group++) begin
      quad[group] = {1'b0, pair[2*group]} + {1'b0, pair[2*group+1]};
    end
    return {1'b0, quad[0]} + {1'b0, quad[1]};
  endfunction

  // DRAIN CONDITIONS
  // The write-through levels from the banks are registered, so a drain ends a cycle later.
  logic [3:0][3:0] wt_pending_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      wt_pending_q <= '1;
    end else begin
      wt_pending_q <= wt_pending;
    end
  end

  // DRAIN ROUNDS
  // A lane's translations can leave out of acceptance order, so a count of departures cannot tell
  // when the requests accepted before a point have left. Each request carries the generation that
  // was current when it was accepted. A round flips the generation and ends once no lane holds a
  // request of the old one. A user that asks during a round joins the next, which starts only after
  // the old generation has drained, so the two generations never mix.
  typedef enum logic [1:0] {
    R_IDLE,
    R_SETTLE,
    R_DRAIN
  } round_state_t;

  round_state_t round_state;
  logic round_settle;
  logic [1:0] holds_q;                  // some lane holds a request of the generation
  logic round_start;
  logic round_end;
  logic job_drain_ask;
  logic job_waiting;
  logic job_joined;
  logic job_drained;
  logic command_drain_ask;
  logic command_waiting;
  logic command_joined;
  logic command_drained;

  always_ff @(posedge clk) begin
    if (rst) begin
      holds_q <= '0;
    end else begin
      for (int generation = 0; generation < 2; generation++) begin
        holds_q[generation] <= lane_holds[0][generation] | lane_holds[1][generation]
                             | lane_holds[2][generation] | lane_holds[3][generation];
      end
    end
  end

  assign round_start = (round_state == R_IDLE) & (job_waiting | command_waiting);
  assign round_end = (round_state == R_DRAIN) & ~holds_q[~drain_gen];

  // The lanes register their counts and the compare above is registered again, so the old
  // generation's level is current two cycles after the flip.
  always_ff @(posedge clk) begin
    if (rst) begin
      round_state <= R_IDLE;
      round_settle <= 1'b0;
      drain_gen <= 1'b0;
    end else begin
      case (round_state)
        R_IDLE: begin
          if (round_start) begin
            drain_gen <= ~drain_gen;
            round_settle <= 1'b0;
            round_state <= R_SETTLE;
          end
        end
        R_SETTLE: begin
          round_settle <= 1'b1;
          if (round_settle) begin
            round_state <= R_DRAIN;
          end
        end
        R_DRAIN: begin
          if (round_end) begin
            round_state <= R_IDLE;
          end
        end
        default: begin
          round_state <= R_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      job_waiting <= 1'b0;
      job_joined <= 1'b0;
      job_drained <= 1'b0;
    end else if (job_drain_ask) begin
      job_waiting <= 1'b1;
      job_joined <= 1'b0;
      job_drained <= 1'b0;
    end else if (round_start & job_waiting) begin
      job_waiting <= 1'b0;
      job_joined <= 1'b1;
    end else if (round_end & job_joined) begin
      job_joined <= 1'b0;
      job_drained <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      command_waiting <= 1'b0;
      command_joined <= 1'b0;
      command_drained <= 1'b0;
    end else if (command_drain_ask) begin
      command_waiting <= 1'b1;
      command_joined <= 1'b0;
      command_drained <= 1'b0;
    end else if (round_start & command_waiting) begin
      command_waiting <= 1'b0;
      command_joined <= 1'b1;
    end else if (round_end & command_joined) begin
      command_joined <= 1'b0;
      command_drained <= 1'b1;
    end
  end

  // ISOLATION SEQUENCE
  typedef enum logic [1:0] {
    P_HOLD,
    P_RESET,
    P_RELEASE,
    P_RUN
  } power_state_t;

  power_state_t power_state;
  logic [2:0] reset_count;
  logic drained;
  logic engine_cancel;
  logic dropping;                       // power_state is not P_RUN, kept as a register of its own
  logic dropping_port;                  // a copy for the handshakes with the DRAM port adapter

  always_ff @(posedge clk) begin
    if (rst) begin
      power_state <= P_HOLD;
      reset_count <= '0;
      rc_clock_enable <= 1'b0;
      rst_rc <= 1'b1;
      clamp_open_q <= 1'b0;
      dropping <= 1'b1;
      dropping_port <= 1'b1;
    end else begin
      case (power_state)
        P_HOLD: begin
          if (!rail_isolated && drained) begin
            power_state <= P_RESET;
            reset_count <= '0;
            rc_clock_enable <= 1'b1;
          end
        end
        P_RESET: begin
          reset_count <= reset_count + 3'd1;
          if (rail_isolated) begin
            power_state <= P_HOLD;
            rc_clock_enable <= 1'b0;
          end else if (reset_count == 3'd7) begin
            power_state <= P_RELEASE;
            rst_rc <= 1'b0;
          end
        end
        P_RELEASE: begin
          if (rail_isolated) begin
            power_state <= P_HOLD;
            rc_clock_enable <= 1'b0;
            rst_rc <= 1'b1;
          end else begin
            power_state <= P_RUN;
            clamp_open_q <= 1'b1;
            dropping <= 1'b0;
            dropping_port <= 1'b0;
          end
        end
        default: begin
          if (rail_isolated || engine_cancel) begin
            power_state <= P_HOLD;
            rc_clock_enable <= 1'b0;
            rst_rc <= 1'b1;
            clamp_open_q <= 1'b0;
            dropping <= 1'b1;
            dropping_port <= 1'b1;
          end
        end
      endcase
    end
  end

  // REFUSED WRITES FROM THE BANKS
  // Each bank's refusals wait in a FIFO of their own, and one refusal of all the banks is served a
  // cycle, round robin. A refusal of a page that already waits there only raises its size, and
  // one that finds the FIFO full is counted as lost.
  localparam int INTAKE_DEPTH = 4;

  logic [3:0] refused_valid;
  logic [3:0][33:0] refused_page;
  logic [3:0][6:0] refused_size;

  always_ff @(posedge clk) begin
    if (rst) begin
      refused_valid <= '0;
    end else begin
      refused_valid <= rcq_valid;
    end
  end

  always_ff @(posedge clk) begin
    refused_page <= rcq_page;
    refused_size <= rcq_size;
  end

  function automatic logic [INTAKE_DEPTH-1:0] rotate(input logic [INTAKE_DEPTH-1:0] pointer);
    return {pointer[INTAKE_DEPTH-2:0], pointer[INTAKE_DEPTH-1]};
  endfunction

  // Round robin: the first request at or above the banks in mask, else the first request.
  function automatic logic [3:0] first_from(input logic [3:0] request, input logic [3:0] mask);
    logic [3:0] above;
    above = request & mask;
    if (above != 4'd0) begin
      return above & (~above + 4'd1);
    end
    return request & (~request + 4'd1);
  endfunction

  logic [3:0][INTAKE_DEPTH-1:0] intake_valid;
  logic [3:0][INTAKE_DEPTH-1:0][33:0] intake_page;
  logic [3:0][INTAKE_DEPTH-1:0][6:0] intake_size;
  logic [3:0][INTAKE_DEPTH-1:0] intake_head;         // one-hot, oldest entry
  logic [3:0][INTAKE_DEPTH-1:0] intake_tail;         // one-hot, next entry loaded
  logic [3:0][INTAKE_DEPTH-1:0] intake_match;        // page of the refusal equals the entry's
  logic [3:0][INTAKE_DEPTH-1:0] intake_match_next;
  logic [3:0][INTAKE_DEPTH-1:0] intake_pop;
  logic [3:0][INTAKE_DEPTH-1:0] intake_merge;
  logic [3:0][INTAKE_DEPTH-1:0] intake_head_next;
  logic [3:0] intake_full;
  logic [3:0] intake_load;
  logic [3:0] intake_lost;
  logic [3:0] intake_remains;
  logic [3:0] serve_pick;                            // the bank served in this cycle
  logic [3:0][INTAKE_DEPTH-1:0] serve_entry;         // its head entry, for the page and size select
  logic [3:0] serve_pick_next;
  logic [3:0] serve_mask;                            // banks at or above the round-robin pointer
  logic [3:0] serve_mask_next;
  logic serve_valid;
  logic [33:0] serve_page;
  logic [6:0] serve_size;

  // The page compares are registered, made a cycle ahead against the entries as they are then.
  // An entry loaded at the edge between is compared with the refusal that it takes instead.
  // A refusal does not merge into the entry that is being served, since the served size has
  // already left, so it is loaded as a new entry.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      intake_pop[bank] = intake_head[bank] & {INTAKE_DEPTH{serve_pick[bank]}};
      intake_merge[bank] = intake_match[bank] & intake_valid[bank] & ~intake_pop[bank] & {INTAKE_DEPTH{refused_valid[bank]}};
      intake_full[bank] = &intake_valid[bank];
      intake_load[bank] = refused_valid[bank] & (intake_merge[bank] == '0) & (~intake_full[bank] | serve_pick[bank]);
      intake_lost[bank] = refused_valid[bank] & (intake_merge[bank] == '0) & intake_full[bank] & ~serve_pick[bank];
      intake_remains[bank] = ((intake_valid[bank] & ~intake_pop[bank]) != '0) | refused_valid[bank];
      intake_head_next[bank] = serve_pick[bank] ? rotate(intake_head[bank]) : intake_head[bank];
      for (int entry = 0; entry < INTAKE_DEPTH; entry++) begin
        if (intake_load[bank] && intake_tail[bank][entry]) begin
          intake_match_next[bank][entry] = rcq_page[bank] == refused_page[bank];
        end else begin
          intake_match_next[bank][entry] = rcq_page[bank] == intake_page[bank][entry];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      intake_valid <= '0;
      intake_head <= {4{INTAKE_DEPTH'(1)}};
      intake_tail <= {4{INTAKE_DEPTH'(1)}};
      refusals_lost <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        intake_valid[bank] <= (intake_valid[bank] & ~intake_pop[bank]) | (intake_tail[bank] & {INTAKE_DEPTH{intake_load[bank]}});
        intake_head[bank] <= intake_head_next[bank];
        if (intake_load[bank]) begin
          intake_tail[bank] <= rotate(intake_tail[bank]);
        end
      end
      refusals_lost <= intake_lost;
    end
  end

  always_ff @(posedge clk) begin
    intake_match <= intake_match_next;
    for (int bank = 0; bank < 4; bank++) begin
      for (int entry = 0; entry < INTAKE_DEPTH; entry++) begin
        if (intake_load[bank] && intake_tail[bank][entry]) begin
          intake_page[bank][entry] <= refused_page[bank];
          intake_size[bank][entry] <= refused_size[bank];
        end else if (intake_merge[bank][entry] && (refused_size[bank] > intake_size[bank][entry])) begin
          intake_size[bank][entry] <= refused_size[bank];
        end
      end
    end
  end

  // SERVE
  // The bank served and its entry are registers, picked a cycle ahead from the banks that will
  // still hold a refusal.
  assign serve_valid = serve_pick != 4'd0;
  assign serve_mask_next = ~serve_valid ? serve_mask
                         : serve_pick[3] ? 4'b1111
                         : ({serve_pick[2:0], 1'b0} | {serve_pick[1:0], 2'b00} | {serve_pick[0], 3'b000});
  assign serve_pick_next = first_from(intake_remains, serve_mask_next);

  always_ff @(posedge clk) begin
    if (rst) begin
      serve_mask <= '1;
      serve_pick <= '0;
      serve_entry <= '0;
    end else begin
      serve_mask <= serve_mask_next;
      serve_pick <= serve_pick_next;
      for (int bank = 0; bank < 4; bank++) begin
        serve_entry[bank] <= intake_head_next[bank] & {INTAKE_DEPTH{serve_pick_next[bank]}};
      end
    end
  end

  always_comb begin
    serve_page = '0;
    serve_size = '0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int entry = 0; entry < INTAKE_DEPTH; entry++) begin
        serve_page = serve_page | (intake_page[bank][entry] & {34{serve_entry[bank][entry]}});
        serve_size = serve_size | (intake_size[bank][entry] & {7{serve_entry[bank][entry]}});
      end
    end
  end

  // JOB QUEUE
  // One slot a page, keeping the largest refused size. The running job keeps its slot, marked
  // active, so that an abort puts it back simply by clearing the mark. The served refusal is
  // registered before it is matched against the queue.
  logic staged_valid;
  logic [33:0] staged_page;
  logic [6:0] staged_size;
  logic [3:0] queue_valid;
  logic [3:0] queue_active;
  logic [3:0][33:0] queue_page;
  logic [3:0][6:0] queue_size;
  logic [3:0] slot_free_now;
  logic [3:0] queue_match;
  logic [3:0] queue_free;
  logic [1:0] free_slot;
  logic queue_insert;

  always_ff @(posedge clk) begin
    if (rst) begin
      staged_valid <= 1'b0;
    end else begin
      staged_valid <= serve_valid;
    end
  end

  always_ff @(posedge clk) begin
    staged_page <= serve_page;
    staged_size <= serve_size;
  end

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      queue_match[slot] = staged_valid & queue_valid[slot] & (queue_page[slot] == staged_page);
    end
  end

  always_comb begin
    queue_free = ~queue_valid;
    free_slot = '0;
    for (int slot = 3; slot >= 0; slot--) begin
      if (queue_free[slot]) begin
        free_slot = 2'(slot);
      end
    end
  end

  assign queue_insert = staged_valid & (queue_match == 4'd0) & (queue_free != 4'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      log_push <= 1'b0;
    end else begin
      log_push <= staged_valid & (rail_isolated | ((queue_match == 4'd0) & (queue_free == 4'd0)));
    end
  end

  always_ff @(posedge clk) begin
    log_page <= staged_page;
    log_size <= staged_size;
  end

  // JOB SEQUENCE
  typedef enum logic [4:0] {
    J_IDLE,
    J_SETTLE,
    J_DRAIN,
    J_RECORD,
    J_RECORD_WAIT,
    J_CHECK,
    J_COUNT,
    J_USABLE,
    J_FRAME,
    J_START,
    J_RUN,
    J_WACK,
    J_COMMIT_RECORD,
    J_COMMIT_WACK,
    J_COMMIT_BANK,
    J_UNLOCK_SETTLE,
    J_RELEASE,
    J_DROP
  } job_state_t;

  typedef enum logic [1:0] {
    K_RECORD_READ,
    K_PAGE_READ,
    K_PAGE_WRITE,
    K_RECORD_WRITE
  } request_kind_t;

  job_state_t job_state;
  logic engine_lock_valid;
  logic [33:0] engine_lock_page;
  logic [2:0] soft_lock_valid;          // locks 1 to 3
  logic [2:0][33:0] soft_lock_page;
  logic [2:0][33:0] soft_lock_page_port;   // a copy for the banks, apart from the compares here
  logic [1:0] job_slot;
  logic [1:0] pick_slot;
  logic [1:0] pick_slot_q;
  logic pick_candidate_q;               // the slot looked at two cycles ago holds a job that waits
  logic [33:0] pick_page_q;
  logic pick_go;
  logic [33:0] job_page;
  logic [6:0] job_size;
  logic old_valid;
  logic [30:0] old_base;
  logic [2:0] old_code;
  logic [63:0] old_bitmap;
  logic [7:0][3:0] exceptions_eighth;   // counted an eighth a cycle for timing
  logic [2:0] count_step;
  logic [6:0] old_exceptions;
  logic job_usable;                     // the old record can be repacked
  logic in_frame;                       // job_state is J_FRAME, as a flag of its own for the frame pop
  logic [7:0] page_beats;
  logic [2:0] new_code;
  logic [1:0] settle_count;

  logic spare_valid;
  logic [30:0] spare_base;
  logic abortable;
  logic abort_job;
  logic [2:0] sw_page_match;
  logic pick_locked;
  logic issue_record_read;              // the request is loaded in this cycle
  logic issue_page_read;
  logic issue_page_write;
  logic issue_record_write;

  // Record address, summed seven bits a cycle from the low end, since mdt_base and the page
  // hold still for several cycles before the record is read or written
  logic [4:0][7:0] record_sum;
  logic [39:5] record_address;

  always_ff @(posedge clk) begin
    record_sum[0] <= {1'b0, mdt_base[11:5]} + {1'b0, job_page[6:0]};
    record_sum[1] <= {1'b0, mdt_base[18:12]} + {1'b0, job_page[13:7]} + {7'd0, record_sum[0][7]};
    record_sum[2] <= {1'b0, mdt_base[25:19]} + {1'b0, job_page[20:14]} + {7'd0, record_sum[1][7]};
    record_sum[3] <= {1'b0, mdt_base[32:26]} + {1'b0, job_page[27:21]} + {7'd0, record_sum[2][7]};
    record_sum[4] <= {1'b0, mdt_base[39:33]} + {2'b00, job_page[33:28]} + {7'd0, record_sum[3][7]};
  end

  assign record_address = {record_sum[4][6:0], record_sum[3][6:0], record_sum[2][6:0], record_sum[1][6:0], record_sum[0][6:0]};

  request_kind_t request_kind;
  logic record_owed;
  logic [7:0] read_owed;
  logic [7:0] sizes_owed;
  logic read_owed_none;                 // read_owed is zero, kept as a register
  logic sizes_owed_none;
  logic write_open;
  logic [7:0] write_left;
  logic [7:0] write_left_less;          // write_left - 1, so that rc_wd_ready only selects
  logic [1:0] page_writes_unacked;
  logic record_write_unacked;
  logic commit_beat;
  logic mr_accept;
  logic mr_accept_q;
  logic record_arrives;
  logic read_beat_taken;
  logic read_beat_taken_q;
  logic data_beat_taken;
  logic size_taken;
  logic page_write_ack;
  logic record_write_ack;

  assign abortable = (job_state == J_SETTLE) | (job_state == J_DRAIN) | (job_state == J_RECORD) | (job_state == J_RECORD_WAIT)
                   | (job_state == J_CHECK) | (job_state == J_COUNT) | (job_state == J_USABLE) | (job_state == J_FRAME)
                   | (job_state == J_START)
                   | (job_state == J_RUN) | (job_state == J_WACK);
  assign abort_job = abortable & dropping;

  // DISPATCH
  // The slot under the round-robin pointer is read into registers, its page is compared with
  // the software locks in the next cycle, and the job starts in the one after. A lock that
  // appears in between is caught by its command, which cancels the job.
  logic [1:0] pick_slot_look;
  logic pick_candidate_look;
  logic [33:0] pick_page_look;

  always_ff @(posedge clk) begin
    pick_slot_look <= pick_slot;
    pick_candidate_look <= queue_valid[pick_slot] & ~queue_active[pick_slot];
    pick_page_look <= queue_page[pick_slot];
    pick_slot_q <= pick_slot_look;
    pick_candidate_q <= pick_candidate_look;
    pick_page_q <= pick_page_look;
    pick_locked <= |sw_page_match;
  end

  always_comb begin
    for (int lock = 1; lock < 4; lock++) begin
      sw_page_match[lock-1] = lock_valid[lock] & (lock_page[lock] == pick_page_look);
    end
  end

  assign pick_go = (job_state == J_IDLE) & (power_state == P_RUN) & pick_candidate_q & ~pick_locked;

  always_comb begin
    slot_free_now = '0;
    if ((job_state == J_DROP) || ((job_state == J_COMMIT_BANK) && commit_ready[commit_page[1:0]])) begin
      slot_free_now[job_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= '0;
      queue_active <= '0;
    end else begin
      queue_valid <= queue_valid & ~slot_free_now;
      if (queue_insert) begin
        queue_valid[free_slot] <= 1'b1;
      end
      if (pick_go) begin
        queue_active[pick_slot_q] <= 1'b1;
      end
      if (abort_job || (slot_free_now != 4'd0)) begin
        queue_active[job_slot] <= 1'b0;
      end
    end
  end

  // The free slot takes every served refusal, whether it is inserted or not, and a larger size
  // for a queued page is written a cycle after its match, so that no page compare reaches the
  // enables of the slots.
  logic [3:0] size_match;
  logic [6:0] size_staged;

  always_ff @(posedge clk) begin
    if (rst) begin
      size_match <= '0;
    end else begin
      size_match <= queue_match;
    end
  end

  always_ff @(posedge clk) begin
    size_staged <= staged_size;
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      if (staged_valid && queue_free[slot] && (free_slot == 2'(slot))) begin
        queue_page[slot] <= staged_page;
        queue_size[slot] <= staged_size;
      end else if (size_match[slot] && (size_staged > queue_size[slot])) begin
        queue_size[slot] <= size_staged;
      end
    end
  end

  // JOB
  // The drains before the record read and before the old frame's push start where the lock's does
  assign job_drain_ask = ((job_state == J_SETTLE) | (job_state == J_UNLOCK_SETTLE))
                       & (settle_count == 2'(SETTLE_CYCLES - 2));

  always_ff @(posedge clk) begin
    if (rst) begin
      job_state <= J_IDLE;
      job_slot <= '0;
      pick_slot <= '0;
      job_page <= '0;
      commit_page <= '0;
      job_size <= '0;
      exceptions_eighth <= '0;
      count_step <= '0;
      old_exceptions <= '0;
      job_usable <= 1'b0;
      in_frame <= 1'b0;
      page_beats <= '0;
      new_code <= '0;
      settle_count <= '0;
      spare_valid <= 1'b0;
      spare_base <= '0;
      engine_lock_valid <= 1'b0;
      engine_lock_page <= '0;
      commit_valid <= 1'b0;
      commit_event <= 1'b0;
      release_push <= 1'b0;
      release_base <= '0;
      engine_start <= 1'b0;
      issue_record_read <= 1'b0;
      issue_page_read <= 1'b0;
      issue_page_write <= 1'b0;
      issue_record_write <= 1'b0;
    end else begin
      commit_event <= 1'b0;
      release_push <= 1'b0;
      engine_start <= 1'b0;
      issue_record_read <= 1'b0;
      issue_page_read <= 1'b0;
      issue_page_write <= 1'b0;
      issue_record_write <= 1'b0;
      if (abort_job) begin
        job_state <= J_IDLE;
        engine_lock_valid <= 1'b0;
        in_frame <= 1'b0;
      end else begin
        case (job_state)
          J_IDLE: begin
            if (power_state == P_RUN) begin
              pick_slot <= pick_slot + 2'd1;
            end
            if (pick_go) begin
              job_state <= J_SETTLE;
              job_slot <= pick_slot_q;
              job_page <= pick_page_q;
              commit_page <= pick_page_q;
              job_size <= queue_size[pick_slot_q];
              engine_lock_valid <= 1'b1;
              engine_lock_page <= pick_page_q;
              settle_count <= '0;
            end
          end
          J_SETTLE: begin
            settle_count <= settle_count + 2'd1;
            if (settle_count == 2'(SETTLE_CYCLES - 1)) begin
              job_state <= J_DRAIN;
            end
          end
          J_DRAIN: begin
            if ((wt_pending_q[0][0] | wt_pending_q[1][0] | wt_pending_q[2][0] | wt_pending_q[3][0]) == 1'b0
                && job_drained) begin
              job_state <= J_RECORD;
              issue_record_read <= 1'b1;
            end
          end
          J_RECORD: begin
            job_state <= J_RECORD_WAIT;
          end
          J_RECORD_WAIT: begin
            if (record_arrives) begin
              job_state <= J_CHECK;
            end
          end
          J_CHECK: begin
            for (int eighth = 0; eighth < 8; eighth++) begin
              exceptions_eighth[eighth] <= count_ones(old_bitmap[8*eighth +: 8]);
            end
            old_exceptions <= '0;
            count_step <= '0;
            job_state <= J_COUNT;
          end
          J_COUNT: begin
            old_exceptions <= old_exceptions + {3'd0, exceptions_eighth[0]};
            exceptions_eighth <= {4'd0, exceptions_eighth[7:1]};
            count_step <= count_step + 3'd1;
            if (count_step == 3'd7) begin
              job_state <= J_USABLE;
            end
          end
          J_USABLE: begin
            job_usable <= old_valid & (old_code != 3'd7) & (old_exceptions <= 7'd15);
            job_state <= J_FRAME;
            in_frame <= 1'b1;
          end
          J_FRAME: begin
            page_beats <= {1'b0, old_code, 4'd0} + 8'd16 + {old_exceptions[6:0], 1'b0};
            if (!job_usable) begin
              job_state <= J_DROP;
              in_frame <= 1'b0;
            end else if (spare_valid) begin
              job_state <= J_START;
              in_frame <= 1'b0;
              issue_page_read <= 1'b1;
            end else if (frame_valid) begin
              spare_valid <= 1'b1;
              spare_base <= frame_base;
              job_state <= J_START;
              in_frame <= 1'b0;
              issue_page_read <= 1'b1;
            end
          end
          J_START: begin
            engine_start <= 1'b1;
            job_state <= J_RUN;
          end
          J_RUN: begin
            if (engine_write_request && !rc_mr_valid) begin
              new_code <= engine_new_code;
              job_state <= J_WACK;
              issue_page_write <= 1'b1;
            end
          end
          J_WACK: begin
            if (!issue_page_write && !rc_mr_valid && !mr_accept_q && !write_open && (page_writes_unacked == 2'd0) && read_owed_none
                && !read_beat_taken_q && sizes_owed_none) begin
              job_state <= J_COMMIT_RECORD;
              issue_record_write <= 1'b1;
              spare_valid <= 1'b0;
            end
          end
          J_COMMIT_RECORD: begin
            job_state <= J_COMMIT_WACK;
          end
          J_COMMIT_WACK: begin
            if (!rc_mr_valid && !mr_accept_q && !commit_beat && !record_write_unacked) begin
              job_state <= J_COMMIT_BANK;
              commit_valid <= 1'b1;
            end
          end
          J_COMMIT_BANK: begin
            if (commit_ready[commit_page[1:0]]) begin
              commit_valid <= 1'b0;
              commit_event <= 1'b1;
              engine_lock_valid <= 1'b0;
              settle_count <= '0;
              job_state <= J_UNLOCK_SETTLE;
            end
          end
          J_UNLOCK_SETTLE: begin
            settle_count <= settle_count + 2'd1;
            if (settle_count == 2'(SETTLE_CYCLES - 1)) begin
              job_state <= J_RELEASE;
            end
          end
          J_RELEASE: begin
            if (job_drained && !release_full) begin
              release_push <= 1'b1;
              release_base <= old_base;
              job_state <= J_IDLE;
            end
          end
          default: begin
            engine_lock_valid <= 1'b0;
            job_state <= J_IDLE;
          end
        endcase
      end
    end
  end

  // The record is taken in every cycle of the wait, so that its late valid steers only the state.
  always_ff @(posedge clk) begin
    if (rst) begin
      old_valid <= 1'b0;
      old_base <= '0;
      old_code <= '0;
      old_bitmap <= '0;
    end else if ((job_state == J_RECORD_WAIT) && !abort_job) begin
      old_valid <= rc_rd_record[0];
      old_base <= rc_rd_record[55:25];
      old_code <= rc_rd_record[58:56];
      old_bitmap <= rc_rd_record[126:63];
    end
  end

  assign frame_pop = in_frame & ~dropping & job_usable & ~spare_valid & frame_valid;
  assign frame_wait = (job_state == J_FRAME) & ~spare_valid & ~frame_valid;
  assign engine_busy = job_state != J_IDLE;
  assign lock_all = 4'b1110;
  assign commit_entry = '{spare: 1'b0, bitmap: 64'd0, ovf_cap: overflow_capacity(new_code), code: new_code,
                          base: spare_base, tag: commit_page[33:10], valid: 1'b1};
  assign lock_valid = {soft_lock_valid, engine_lock_valid};
  assign lock_page = {soft_lock_page_port, engine_lock_page};

  // ENGINE PARAMETERS
  assign engine_old_code = old_code;
  assign engine_bitmap = old_bitmap;
  assign engine_exceptions = old_exceptions[4:0];
  assign engine_read_beats = page_beats;
  assign engine_refused_size = job_size;

  // MEMORY REQUESTS
  // Requests of an aborted job still complete on the port, and what they owe is counted. The
  // ready from the port is late, so it only clears the valid here, and the accepted request is
  // counted a cycle later from a register. No new request is loaded in that cycle, because each
  // one waits for an answer to the one before.
  assign mr_accept = rc_mr_valid & rc_mr_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      rc_mr_valid <= 1'b0;
      rc_mr_addr <= '0;
      rc_mr_write <= 1'b0;
      rc_mr_beats <= '0;
      rc_mr_id <= '0;
      request_kind <= K_RECORD_READ;
    end else begin
      if (mr_accept) begin
        rc_mr_valid <= 1'b0;
      end
      if (!abort_job) begin
        if (issue_record_read) begin
          rc_mr_valid <= 1'b1;
          rc_mr_addr <= record_address;
          rc_mr_write <= 1'b0;
          rc_mr_beats <= 8'd1;
          rc_mr_id <= ID_RECORD;
          request_kind <= K_RECORD_READ;
        end
        if (issue_page_read) begin
          rc_mr_valid <= 1'b1;
          rc_mr_addr <= {old_base, 4'd0};
          rc_mr_write <= 1'b0;
          rc_mr_beats <= page_beats;
          rc_mr_id <= ID_PAGE_READ;
          request_kind <= K_PAGE_READ;
        end
        if (issue_page_write) begin
          rc_mr_valid <= 1'b1;
          rc_mr_addr <= {spare_base, 4'd0};
          rc_mr_write <= 1'b1;
          rc_mr_beats <= {1'b0, new_code, 4'd0} + 8'd16;
          rc_mr_id <= ID_PAGE_WRITE;
          request_kind <= K_PAGE_WRITE;
        end
        if (issue_record_write) begin
          rc_mr_valid <= 1'b1;
          rc_mr_addr <= record_address;
          rc_mr_write <= 1'b1;
          rc_mr_beats <= 8'd1;
          rc_mr_id <= ID_RECORD;
          request_kind <= K_RECORD_WRITE;
        end
      end
    end
  end

  // OWED TRAFFIC
  // Page-read beats are counted down a cycle after they are taken, for the same reason.
  // The record can come back in the cycle in which its request is counted.
  logic record_due;

  assign record_due = record_owed | (mr_accept_q & (request_kind == K_RECORD_READ));
  assign record_arrives = rc_rd_valid & (rc_rd_id == ID_RECORD) & record_due & (job_state == J_RECORD_WAIT) & ~abort_job;
  assign read_beat_taken = rc_rd_valid & rc_rd_ready & (rc_rd_id == ID_PAGE_READ);
  assign data_beat_taken = rc_wd_valid & rc_wd_ready;
  assign page_write_ack = rc_wack_valid & (rc_wack_id == ID_PAGE_WRITE);
  assign record_write_ack = rc_wack_valid & (rc_wack_id == ID_RECORD);

  always_ff @(posedge clk) begin
    if (rst) begin
      mr_accept_q <= 1'b0;
      read_beat_taken_q <= 1'b0;
      record_owed <= 1'b0;
      read_owed <= '0;
      sizes_owed <= '0;
      read_owed_none <= 1'b1;
      sizes_owed_none <= 1'b1;
      write_open <= 1'b0;
      write_left <= '0;
      write_left_less <= '1;
      page_writes_unacked <= '0;
      record_write_unacked <= 1'b0;
      commit_beat <= 1'b0;
      engine_write_go <= 1'b0;
    end else begin
      mr_accept_q <= mr_accept;
      read_beat_taken_q <= read_beat_taken;
      engine_write_go <= 1'b0;

      record_owed <= record_due & ~(rc_rd_valid & (rc_rd_id == ID_RECORD));

      if (mr_accept_q && (request_kind == K_PAGE_READ)) begin
        read_owed <= rc_mr_beats;
        read_owed_none <= rc_mr_beats == 8'd0;
      end else if (read_beat_taken_q && !read_owed_none) begin
        read_owed <= read_owed - 8'd1;
        read_owed_none <= read_owed == 8'd1;
      end

      if (cmp_rreq_valid && cmp_rreq_ready) begin
        sizes_owed <= 8'd64;
        sizes_owed_none <= 1'b0;
      end else if (size_taken && !sizes_owed_none) begin
        sizes_owed <= sizes_owed - 8'd1;
        sizes_owed_none <= sizes_owed == 8'd1;
      end

      if (mr_accept_q && (request_kind == K_PAGE_WRITE)) begin
        write_open <= 1'b1;
        write_left <= rc_mr_beats;
        write_left_less <= rc_mr_beats - 8'd1;
        engine_write_go <= ~dropping;
      end else if (data_beat_taken && write_open) begin
        write_left <= write_left_less;
        write_left_less <= write_left_less - 8'd1;
        if (write_left == 8'd1) begin
          write_open <= 1'b0;
        end
      end

      if (mr_accept_q && (request_kind == K_PAGE_WRITE)) begin
        page_writes_unacked <= page_writes_unacked + 2'd1;
      end else if (page_write_ack && (page_writes_unacked != 2'd0)) begin
        page_writes_unacked <= page_writes_unacked - 2'd1;
      end

      if (mr_accept_q && (request_kind == K_RECORD_WRITE)) begin
        record_write_unacked <= 1'b1;
        commit_beat <= 1'b1;
      end else begin
        if (record_write_ack) begin
          record_write_unacked <= 1'b0;
        end
        if (commit_beat && rc_wd_ready) begin
          commit_beat <= 1'b0;
        end
      end
    end
  end

  assign drained = ~rc_mr_valid & ~mr_accept_q & ~record_owed & read_owed_none & ~read_beat_taken_q & sizes_owed_none
                 & ~write_open & (page_writes_unacked == 2'd0) & ~cmp_rreq_valid;

  // READ DATA
  // Page-read beats of an aborted job are taken and dropped while the engine is held.
  always_comb begin
    rc_rd_ready = 1'b1;
    if ((rc_rd_id == ID_PAGE_READ) && !dropping_port) begin
      rc_rd_ready = engine_read_ready;
    end
  end

  assign engine_read_valid = rc_rd_valid & (rc_rd_id == ID_PAGE_READ) & ~dropping;

  // WRITE DATA
  // An aborted page write is finished with zero beats, since its frame is never committed.
  assign rc_wd_valid = commit_beat | (write_open & (dropping_port | engine_data_valid));
  assign rc_wd_last = commit_beat | (write_left == 8'd1);
  assign rc_wd_data = commit_beat ? {128'd0, commit_entry} : ((write_open & ~dropping & engine_data_valid) ? engine_data : 256'd0);
  assign engine_data_ready = rc_wd_ready & write_open & ~dropping & ~commit_beat;

  // COMPRESSOR SIZE REQUEST
  always_ff @(posedge clk) begin
    if (rst) begin
      cmp_rreq_valid <= 1'b0;
      cmp_rreq_page <= '0;
    end else begin
      if (cmp_rreq_valid && cmp_rreq_ready) begin
        cmp_rreq_valid <= 1'b0;
      end
      if ((job_state == J_START) && !abort_job) begin
        cmp_rreq_valid <= 1'b1;
        cmp_rreq_page <= job_page;
      end
    end
  end

  // SIZE RECORDS
  // Two entries behind the pins let the registered ready take a record in every cycle.
  logic [1:0][5:0] size_entry_line;
  logic [1:0][6:0] size_entry_bytes;
  logic size_head;
  logic size_tail;
  logic [1:0] size_count;
  logic [1:0] size_count_next;
  logic size_push;

  assign size_push = cmp_rsize_valid & cmp_rsize_ready;
  assign size_taken = (size_count != 2'd0) & (dropping | engine_size_ready);
  assign size_count_next = size_count + {1'b0, size_push} - {1'b0, size_taken};
  assign engine_size_valid = (size_count != 2'd0) & ~dropping;
  assign engine_size_line = size_entry_line[size_head];
  assign engine_size_bytes = size_entry_bytes[size_head];

  always_ff @(posedge clk) begin
    if (rst) begin
      size_head <= 1'b0;
      size_tail <= 1'b0;
      size_count <= '0;
      cmp_rsize_ready <= 1'b0;
    end else begin
      if (size_push) begin
        size_tail <= ~size_tail;
      end
      if (size_taken) begin
        size_head <= ~size_head;
      end
      size_count <= size_count_next;
      cmp_rsize_ready <= size_count_next < 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (size_push) begin
      size_entry_line[size_tail] <= cmp_rsize_line;
      size_entry_bytes[size_tail] <= cmp_rsize_bytes;
    end
  end

  // SOFTWARE LOCKS
  typedef enum logic [2:0] {
    S_IDLE,
    S_LOCK_SETTLE,
    S_LOCK_DRAIN,
    S_UNLOCK,
    S_DONE
  } command_state_t;

  command_state_t command_state;
  logic [1:0] command_lock;
  logic [1:0] command_settle;
  logic [1:0] free_lock;
  logic free_lock_found;
  logic job_on_page;
  logic job_running;
  logic command_wt_pending;

  always_comb begin
    free_lock = 2'd1;
    free_lock_found = 1'b0;
    for (int lock = 3; lock >= 1; lock--) begin
      if (!lock_valid[lock]) begin
        free_lock = 2'(lock);
        free_lock_found = 1'b1;
      end
    end
  end

  always_comb begin
    command_wt_pending = 1'b0;
    for (int bank = 0; bank < 4; bank++) begin
      command_wt_pending = command_wt_pending | wt_pending_q[bank][command_lock];
    end
  end

  // A job that has committed has unlocked its page, so its wait to push the old frame holds no
  // command of the page. The page compare is registered. It lags the job by a cycle, which is safe because jobs are
  // always parted by an idle cycle and the command waits longer than that after its lock.
  always_ff @(posedge clk) begin
    if (rst) begin
      job_on_page <= 1'b0;
    end else begin
      job_on_page <= job_running & (job_page == command_page);
    end
  end

  // The unlock compare is registered as well, since the page of a command is set a cycle
  // before the command is seen and the locks change only by commands.
  logic [2:0] unlock_match;

  always_ff @(posedge clk) begin
    for (int lock = 0; lock < 3; lock++) begin
      unlock_match[lock] <= soft_lock_page[lock] == command_page;
    end
  end

  assign command_drain_ask = (command_state == S_LOCK_SETTLE) & (command_settle == 2'(SETTLE_CYCLES - 2));
  assign job_running = (job_state != J_IDLE) & (job_state != J_UNLOCK_SETTLE) & (job_state != J_RELEASE);
  assign engine_cancel = (command_state == S_LOCK_DRAIN) & job_on_page & abortable;
  assign command_done = command_state == S_DONE;

  always_ff @(posedge clk) begin
    if (rst) begin
      command_state <= S_IDLE;
      command_lock <= 2'd1;
      command_settle <= '0;
      command_error <= 1'b0;
      inval_valid <= 1'b0;
      inval_page <= '0;
      soft_lock_valid <= '0;
      soft_lock_page <= '0;
      soft_lock_page_port <= '0;
    end else begin
      case (command_state)
        S_IDLE: begin
          if (command_valid) begin
            command_error <= 1'b0;
            if (command_unlock) begin
              inval_valid <= 1'b1;
              inval_page <= command_page;
              command_state <= S_UNLOCK;
            end else if (!free_lock_found) begin
              command_error <= 1'b1;
              command_state <= S_DONE;
            end else begin
              soft_lock_valid[free_lock - 2'd1] <= 1'b1;
              soft_lock_page[free_lock - 2'd1] <= command_page;
              soft_lock_page_port[free_lock - 2'd1] <= command_page;
              command_lock <= free_lock;
              command_settle <= '0;
              command_state <= S_LOCK_SETTLE;
            end
          end
        end
        S_LOCK_SETTLE: begin
          command_settle <= command_settle + 2'd1;
          if (command_settle == 2'(SETTLE_CYCLES - 1)) begin
            command_state <= S_LOCK_DRAIN;
          end
        end
        S_LOCK_DRAIN: begin
          if (!command_wt_pending && !job_on_page && command_drained) begin
            command_state <= S_DONE;
          end
        end
        S_UNLOCK: begin
          if (inval_ready[inval_page[1:0]]) begin
            inval_valid <= 1'b0;
            soft_lock_valid <= soft_lock_valid & ~unlock_match;
            command_state <= S_DONE;
          end
        end
        default: begin
          command_state <= S_IDLE;
        end
      endcase
    end
  end

endmodule
