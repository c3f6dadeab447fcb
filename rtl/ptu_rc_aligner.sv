// Repacks the old page from the page buffer into beats of the new layout at 8 B granularity.
module ptu_rc_aligner (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic [2:0]   old_code,
  input  logic [2:0]   new_code,
  input  logic [63:0]  bitmap,
  input  logic [4:0]   exceptions,

  // PAGE BUFFER READ PORT
  output logic         read_enable,
  output logic [7:0]   read_address,
  input  logic [255:0] read_data,

  // BEATS OF THE NEW PAGE
  output logic         beat_valid,
  input  logic         beat_take,
  output logic [255:0] beat_data,
  output logic         busy
);

  // Units are 8 B. Regular line i of the old page holds units i*old_slot and up, and exception
  // line k holds units 8*k and up of the overflow region. Each region is read as its own
  // ascending stream of buffer words into a short window. A beat takes units from at most two
  // lines, so from at most two regular and three exception words at the window heads.

  localparam int COPIES = 16;                // copies of the beat decision, one for each 16-bit slice
  localparam int CONTROL = COPIES;           // the copy that steers the control registers
  localparam int RECORDS = COPIES + 1;       // the copy that steers the walk and the plans
  localparam int REGULAR_DEPTH = 4;
  localparam int EXCEPTION_DEPTH = 3;
  localparam logic [1:0] FROM_ZERO = 2'd0;
  localparam logic [1:0] FROM_REGULAR = 2'd1;
  localparam logic [1:0] FROM_EXCEPTION = 2'd2;

  // JOB CONSTANTS
  logic [3:0] old_slot;          // old slot in units, 1 to 7
  logic [3:0] new_slot;          // new slot in units, 2 to 8
  logic wide;                    // new slot above 32 B: both words of every exception line are used
  logic [7:0] last_regular_word;
  logic [4:0] exception_words;
  logic [7:0][2:0] offset_table;  // offset that the walk moves to from each offset
  logic [7:0][1:0] move_table;    // lines that the walk moves on from the offset it moves to
  logic [1:0] first_move;         // lines and units that the walk moves on from its start
  logic [3:0] first_step;

  // The tables of every code are constants, picked by the code.

  // Lines that a beat of four units moves on from offset, for the new slot, and the offset in
  // the line it moves to.
  function automatic logic [1:0] lines_moved(input logic [2:0] offset, input logic [3:0] new_units);
    logic [3:0] moved;
    moved = {1'b0, offset} + 4'd4;
    if (moved < new_units) begin
      return 2'd0;
    end else if ((moved - new_units) < new_units) begin
      return 2'd1;
    end
    return 2'd2;
  endfunction

  function automatic logic [2:0] offset_moved(input logic [2:0] offset, input logic [3:0] new_units);
    logic [3:0] moved;
    moved = {1'b0, offset} + 4'd4;
    case (lines_moved(offset, new_units))
      2'd0: return moved[2:0];
      2'd1: return 3'(moved - new_units);
      default: return 3'(moved - {new_units[2:0], 1'b0});
    endcase
  endfunction

  function automatic logic [7:0][7:0][2:0] offset_rom();
    logic [7:0][7:0][2:0] rom;
    for (int code = 0; code < 8; code++) begin
      for (int offset = 0; offset < 8; offset++) begin
        rom[code][offset] = offset_moved(3'(offset), 4'(code + 1));
      end
    end
    return rom;
  endfunction

  function automatic logic [7:0][7:0][1:0] move_rom();
    logic [7:0][7:0][1:0] rom;
    for (int code = 0; code < 8; code++) begin
      for (int offset = 0; offset < 8; offset++) begin
        rom[code][offset] = lines_moved(offset_moved(3'(offset), 4'(code + 1)), 4'(code + 1));
      end
    end
    return rom;
  endfunction

  function automatic logic [7:0][1:0] first_move_rom();
    logic [7:0][1:0] rom;
    for (int code = 0; code < 8; code++) begin
      rom[code] = lines_moved(3'd0, 4'(code + 1));
    end
    return rom;
  endfunction

  localparam logic [7:0][7:0][2:0] OFFSET_ROM = offset_rom();
  localparam logic [7:0][1:0] FIRST_MOVE_ROM = first_move_rom();
  localparam logic [7:0][7:0][1:0] MOVE_ROM = move_rom();

  // Everything but the active flag is cleared or follows its inputs while the aligner is idle,
  // so it holds the job when it starts and no wide load hangs on the start pulse. The tables
  // settle three cycles after the new code, and the engine waits that long before the start.
  logic active;
  logic active_walk;             // copies of active for the idle loads, the stream counters and the buffer reads
  logic active_count;
  logic active_read;
  logic active_map;

  always_ff @(posedge clk) begin
    if (!active_walk) begin
      old_slot <= {1'b0, old_code} + 4'd1;
      new_slot <= {1'b0, new_code} + 4'd1;
      wide <= new_code > 3'd3;
      last_regular_word <= {1'b0, old_code, 4'd0} + 8'd15;
      exception_words <= (new_code > 3'd3) ? {exceptions[3:0], 1'b0} : exceptions;
      offset_table <= OFFSET_ROM[new_code];
      move_table <= MOVE_ROM[new_code];
      first_move <= FIRST_MOVE_ROM[new_code];
      first_step <= units_moved(first_move, old_slot);
    end
  end

  // WALK OVER THE NEW PAGE
  // The walk runs ahead of the beat being assembled, through two plan registers. It keeps the
  // bitmap shifted to its line, and its next offset and move come from tables made for the job,
  // so a step only selects among registers and adds small registered steps.
  typedef struct packed {
    logic [6:0]  line;                 // line of the first unit of the beat, 64 when done
    logic [2:0]  offset;               // unit of that line
    logic [2:0]  clipped;              // offset clipped at the old slot
    logic [1:0]  move;                 // lines that the next step moves on
    logic [3:0]  base_step;            // regular units that the next step moves on
    logic [8:0]  regular_base;         // line * old_slot
    logic [4:0]  exceptions_before;    // exception lines below line
    logic [63:0] map;                  // bitmap from line on
  } walk_t;

  function automatic logic [2:0] clip(input logic [2:0] offset, input logic [3:0] old_units);
    return ({1'b0, offset} < old_units) ? offset : old_units[2:0];
  endfunction

  function automatic logic [3:0] units_moved(input logic [1:0] move, input logic [3:0] old_units);
    case (move)
      2'd0: return 4'd0;
      2'd1: return old_units;
      default: return {old_units[2:0], 1'b0};
    endcase
  endfunction

  function automatic walk_t step(input walk_t now, input logic [3:0] old_units, input logic [7:0][2:0] offsets,
                                 input logic [7:0][1:0] moves);
    walk_t after;
    after = now;
    after.offset = offsets[now.offset];
    after.clipped = clip(offsets[now.offset], old_units);
    after.move = moves[now.offset];
    after.base_step = units_moved(moves[now.offset], old_units);
    after.regular_base = now.regular_base + {5'd0, now.base_step};
    case (now.move)
      2'd0: ;
      2'd1: begin
        after.line = now.line + 7'd1;
        after.exceptions_before = now.exceptions_before + {4'd0, now.map[0]};
        after.map = {1'b0, now.map[63:1]};
      end
      default: begin
        after.line = now.line + 7'd2;
        after.exceptions_before = now.exceptions_before + {4'd0, now.map[0]} + {4'd0, now.map[1]};
        after.map = {2'd0, now.map[63:2]};
      end
    endcase
    return after;
  endfunction

  // BEAT PLAN
  // The first plan register holds where the beat starts in each stream; the second adds where
  // each of its four units comes from.
  typedef struct packed {
    logic            done;
    logic [8:0]      regular_position;      // regular unit at the beat position, clipped at the old slot
    logic [4:0]      exception_word;        // exception stream word of the first exception unit
    logic [2:0]      offset;
    logic            line_exception;
    logic            following_exception;
    logic            two_lines;             // the beat reaches into the next line
    logic [2:0]      first;                 // units of the beat in its first line
    logic [2:0]      regular_left;          // regular units of the first line from the position on
  } position_t;

  typedef struct packed {
    logic            done;
    logic [6:0]      regular_word;          // buffer word of the first regular unit
    logic [4:0]      exception_word;
    logic            need_regular;
    logic            need_exception;
    logic [1:0]      last_exception_entry;  // deepest exception window entry that the beat reads
    logic [3:0][1:0] source;
    logic [3:0][2:0] regular_unit;          // unit of the regular window, entries 0 and 1
    logic [3:0][3:0] exception_unit;        // unit of the exception window, entries 0 to 2
  } plan_t;

  function automatic position_t locate(input logic finished, input logic [2:0] offset, input logic [2:0] clipped_offset,
                                       input logic [8:0] regular_base,
                                       input logic [4:0] exceptions_before, input logic [1:0] map,
                                       input logic [2:0] old_units, input logic [3:0] new_units, input logic is_wide);
    position_t located;
    located.done = finished;
    located.offset = offset;
    located.regular_position = regular_base + {6'd0, clipped_offset};
    located.line_exception = map[0];
    located.following_exception = map[1];
    located.exception_word = is_wide ? {exceptions_before[3:0], map[0] & offset[2]} : exceptions_before;
    located.two_lines = (new_units - {1'b0, offset}) < 4'd4;
    located.first = located.two_lines ? 3'(new_units - {1'b0, offset}) : 3'd4;
    located.regular_left = old_units - clipped_offset;
    return located;
  endfunction

  function automatic plan_t plan(input position_t now, input logic [3:0] old_units, input logic is_wide);
    plan_t planned;
    logic two_lines;
    logic [2:0] first;
    logic second;
    logic crosses;
    logic [1:0] second_word;
    logic [2:0] second_offset;
    logic [1:0] regular_index;
    two_lines = now.two_lines;
    first = now.first;
    second = two_lines & now.following_exception;
    crosses = is_wide & now.line_exception & (({1'b0, now.offset[1:0]} + first) > 3'd4);
    if (!now.line_exception) begin
      second_word = 2'd0;
    end else if (is_wide && !now.offset[2]) begin
      second_word = 2'd2;
    end else begin
      second_word = 2'd1;
    end

    planned.done = now.done;
    planned.regular_word = now.regular_position[8:2];
    planned.exception_word = now.exception_word;
    planned.need_regular = (~now.line_exception & ({1'b0, now.offset} < old_units)) | (two_lines & ~second);
    planned.need_exception = now.line_exception | second;
    if (now.line_exception && second) begin
      planned.last_exception_entry = second_word;
    end else if (crosses) begin
      planned.last_exception_entry = 2'd1;
    end else begin
      planned.last_exception_entry = 2'd0;
    end

    for (int unit = 0; unit < 4; unit++) begin
      second_offset = 3'(unit) - first;
      regular_index = 2'(now.regular_left + second_offset);
      planned.source[unit] = FROM_ZERO;
      planned.regular_unit[unit] = 3'd0;
      planned.exception_unit[unit] = 4'd0;
      if (3'(unit) < first) begin
        if (now.line_exception) begin
          planned.source[unit] = FROM_EXCEPTION;
          planned.exception_unit[unit] = {2'd0, now.offset[1:0]} + 4'(unit);
        end else if (({1'b0, now.offset} + 4'(unit)) < old_units) begin
          planned.source[unit] = FROM_REGULAR;
          planned.regular_unit[unit] = {1'b0, now.regular_position[1:0]} + 3'(unit);
        end
      end else if (second) begin
        planned.source[unit] = FROM_EXCEPTION;
        planned.exception_unit[unit] = {second_word, second_offset[1:0]};
      end else if ({1'b0, second_offset} < old_units) begin
        planned.source[unit] = FROM_REGULAR;
        planned.regular_unit[unit] = {1'b0, now.regular_position[1:0]} + {1'b0, regular_index};
      end
    end
    return planned;
  endfunction

  walk_t walk;
  position_t upcoming;            // the beat after following
  logic upcoming_valid;
  plan_t following;
  logic following_valid;
  plan_t current;
  logic [3:0][1:0] source_copy;      // the unit selects of current again, for the upper half of each unit
  logic [3:0][2:0] regular_unit_copy;
  logic [3:0][3:0] exception_unit_copy;
  logic current_valid;
  logic done;

  assign done = current_valid & current.done;

  // STREAM WINDOWS
  // Each window is a short shift register with the word at the stream head in entry 0. A word
  // read from the buffer lands one cycle after its read, in the entry reserved for it.
  logic [REGULAR_DEPTH-1:0][255:0] regular_entry;
  logic [REGULAR_DEPTH-1:0] regular_valid;
  logic [2:0] regular_count;                // entries taken, the one in flight included
  logic [7:0] regular_head_word;            // buffer word in entry 0
  logic [7:0] regular_head_plus;            // the word after it, kept as a register for the compares
  logic [7:0] regular_next;                 // next buffer word to read
  logic [REGULAR_DEPTH-1:0] regular_landing;  // entry of the word in flight, before this cycle's release

  logic [EXCEPTION_DEPTH-1:0][255:0] exception_entry;
  logic [EXCEPTION_DEPTH-1:0] exception_valid;
  logic [1:0] exception_count;
  logic [4:0] exception_head_word;
  logic [4:0] exception_head_plus;
  logic [4:0] exception_next;
  logic [7:0] exception_address;
  logic [EXCEPTION_DEPTH-1:0] exception_landing;

  // BEAT DECISION
  // Whether a beat leaves and whether each window releases its head word are registers,
  // computed a cycle ahead and kept in one copy for each 16-bit slice, one for the control and
  // one for the walk and plans, so the wide loads hang on a short path with a small fan-out.
  logic [RECORDS:0] run_q;                   // a valid beat that is not the end marker
  logic [COPIES/2+1:0] ready_q;           // shared by two slices, so its own fan-in cone drives fewer registers                 // the windows hold what the beat reads
  logic [COPIES/2+1:0] space_q;           // shared by two slices like ready_q                 // the output queue has room
  logic [RECORDS:0] regular_pop_stay_q;      // the head word is behind the current beat
  logic [RECORDS:0] regular_pop_move_q;      // the head word is behind the following beat
  logic [RECORDS:0] exception_pop_stay_q;
  logic [RECORDS:0] exception_pop_move_q;
  logic [RECORDS:0] fire_copy;
  logic [RECORDS:0] regular_pop_copy;
  logic [RECORDS:0] exception_pop_copy;
  logic fire;
  logic regular_pop;
  logic exception_pop;
  logic advance;
  logic shift_following;
  logic shift_upcoming;
  logic advance_records;
  logic shift_following_records;
  logic shift_upcoming_records;

  always_comb begin
    for (int copy = 0; copy <= RECORDS; copy++) begin
      fire_copy[copy] = run_q[copy] & ready_q[(copy < COPIES) ? copy / 2 : copy - COPIES / 2]
                      & space_q[(copy < COPIES) ? copy / 2 : copy - COPIES / 2];
      regular_pop_copy[copy] = fire_copy[copy] ? regular_pop_move_q[copy] : regular_pop_stay_q[copy];
      exception_pop_copy[copy] = fire_copy[copy] ? exception_pop_move_q[copy] : exception_pop_stay_q[copy];
    end
  end

  assign fire = fire_copy[CONTROL];
  assign regular_pop = regular_pop_copy[CONTROL];
  assign exception_pop = exception_pop_copy[CONTROL];
  assign advance = fire | ~current_valid;
  assign shift_following = advance | ~following_valid;
  assign shift_upcoming = shift_following | ~upcoming_valid;
  assign advance_records = fire_copy[RECORDS] | ~current_valid;
  assign shift_following_records = advance_records | ~following_valid;
  assign shift_upcoming_records = shift_following_records | ~upcoming_valid;
  assign busy = active;

  // BUFFER READS
  // One read a cycle, to the emptier window. The choice rests on registers only, since the
  // address goes straight to the macros.
  logic regular_can;
  logic exception_can;
  logic read_exception;
  logic read_pending;

  // Whether a stream has words left to read is a register, kept up with each read.
  logic regular_more;
  logic exception_more;

  assign regular_can = active_read & ~done & regular_more & (regular_count < 3'(REGULAR_DEPTH));
  assign exception_can = active_read & ~done & exception_more & (exception_count < 2'(EXCEPTION_DEPTH));

  always_comb begin
    if (!exception_can) begin
      read_exception = 1'b0;
    end else if (!regular_can) begin
      read_exception = 1'b1;
    end else begin
      read_exception = {1'b0, exception_count} < regular_count;
    end
  end

  assign read_enable = regular_can | exception_can;
  assign read_address = read_exception ? exception_address : regular_next;

  // NEXT CYCLE
  // Every compare of a head word is made against each beat that can be current or following
  // in the next cycle, for both outcomes of this cycle's release, and the outcomes then pick.
  logic current_valid_next;
  logic following_valid_next;
  logic need_regular_next;
  logic need_exception_next;
  logic [1:0] last_exception_entry_next;
  logic done_next;
  logic [REGULAR_DEPTH-1:0] regular_valid_next;
  logic [EXCEPTION_DEPTH-1:0] exception_valid_next;
  logic [1:0][7:0] regular_head_choice;     // head word without and with a release
  logic [1:0][4:0] exception_head_choice;
  logic [1:0] regular_at_current;
  logic [1:0] regular_at_following;
  logic [1:0] regular_at_last;
  logic [1:0] regular_behind_current;
  logic [1:0] regular_behind_following;
  logic [1:0] regular_behind_upcoming;
  logic [1:0] exception_at_current;
  logic [1:0] exception_at_following;
  logic [1:0] exception_behind_current;
  logic [1:0] exception_behind_following;
  logic [1:0] exception_behind_upcoming;
  logic regular_at_word;
  logic regular_at_end;
  logic regular_behind_now;
  logic regular_behind_after;
  logic exception_at_word;
  logic exception_behind_now;
  logic exception_behind_after;
  logic regular_ready_next;
  logic exception_ready_next;
  logic ready_next;
  logic run_next;
  logic [1:0] out_count;
  logic [1:0] out_count_next;

  assign current_valid_next = advance ? following_valid : current_valid;
  assign following_valid_next = shift_following ? upcoming_valid : following_valid;
  assign need_regular_next = advance ? following.need_regular : current.need_regular;
  assign need_exception_next = advance ? following.need_exception : current.need_exception;
  assign last_exception_entry_next = advance ? following.last_exception_entry : current.last_exception_entry;
  assign done_next = advance ? following.done : current.done;
  assign regular_head_choice = {regular_head_plus, regular_head_word};
  assign exception_head_choice = {exception_head_plus, exception_head_word};

  always_comb begin
    for (int popped = 0; popped < 2; popped++) begin
      regular_at_current[popped] = regular_head_choice[popped] == {1'b0, current.regular_word};
      regular_at_following[popped] = regular_head_choice[popped] == {1'b0, following.regular_word};
      regular_at_last[popped] = regular_head_choice[popped] == last_regular_word;
      regular_behind_current[popped] = regular_head_choice[popped] < {1'b0, current.regular_word};
      regular_behind_following[popped] = regular_head_choice[popped] < {1'b0, following.regular_word};
      regular_behind_upcoming[popped] = regular_head_choice[popped] < {1'b0, upcoming.regular_position[8:2]};
      exception_at_current[popped] = exception_head_choice[popped] == current.exception_word;
      exception_at_following[popped] = exception_head_choice[popped] == following.exception_word;
      exception_behind_current[popped] = exception_head_choice[popped] < current.exception_word;
      exception_behind_following[popped] = exception_head_choice[popped] < following.exception_word;
      exception_behind_upcoming[popped] = exception_head_choice[popped] < upcoming.exception_word;
    end
  end

  assign regular_at_word = advance ? regular_at_following[regular_pop] : regular_at_current[regular_pop];
  assign regular_at_end = regular_at_last[regular_pop];
  assign regular_behind_now = advance ? regular_behind_following[regular_pop] : regular_behind_current[regular_pop];
  assign regular_behind_after = shift_following ? regular_behind_upcoming[regular_pop] : regular_behind_following[regular_pop];
  assign exception_at_word = advance ? exception_at_following[exception_pop] : exception_at_current[exception_pop];
  assign exception_behind_now = advance ? exception_behind_following[exception_pop] : exception_behind_current[exception_pop];
  assign exception_behind_after = shift_following ? exception_behind_upcoming[exception_pop]
                                                  : exception_behind_following[exception_pop];

  always_comb begin
    for (int entry = 0; entry < REGULAR_DEPTH; entry++) begin
      regular_valid_next[entry] = regular_pop ? ((entry < REGULAR_DEPTH - 1) && (regular_landing[(entry + 1) % REGULAR_DEPTH] | regular_valid[(entry + 1) % REGULAR_DEPTH]))
                                              : (regular_landing[entry] | regular_valid[entry]);
    end
    for (int entry = 0; entry < EXCEPTION_DEPTH; entry++) begin
      exception_valid_next[entry] = exception_pop ? ((entry < EXCEPTION_DEPTH - 1) && (exception_landing[(entry + 1) % EXCEPTION_DEPTH] | exception_valid[(entry + 1) % EXCEPTION_DEPTH]))
                                                  : (exception_landing[entry] | exception_valid[entry]);
    end
  end

  assign regular_ready_next = regular_valid_next[0] & regular_at_word & (regular_valid_next[1] | regular_at_end);
  assign exception_ready_next = exception_valid_next[0] & exception_at_word
                              & ((last_exception_entry_next < 2'd1) | exception_valid_next[1])
                              & ((last_exception_entry_next < 2'd2) | exception_valid_next[2]);
  assign ready_next = (~need_regular_next | regular_ready_next) & (~need_exception_next | exception_ready_next);
  assign run_next = current_valid_next & ~done_next;
  assign out_count_next = out_count + {1'b0, fire} - {1'b0, beat_take};

  // Room in the next cycle for both outcomes of the late take from the port
  logic space_after_take;
  logic space_without_take;

  assign space_after_take = (out_count + {1'b0, fire}) != 2'd3;
  assign space_without_take = (out_count + {1'b0, fire}) != 2'd2;

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      active_walk <= 1'b0;
      active_count <= 1'b0;
      active_read <= 1'b0;
      active_map <= 1'b0;
      upcoming_valid <= 1'b0;
      following_valid <= 1'b0;
      current_valid <= 1'b0;
      run_q <= '0;
      ready_q <= '0;
      space_q <= '0;
      regular_pop_stay_q <= '0;
      regular_pop_move_q <= '0;
      exception_pop_stay_q <= '0;
      exception_pop_move_q <= '0;
      regular_valid <= '0;
      exception_valid <= '0;
      regular_landing <= '0;
      exception_landing <= '0;
      read_pending <= 1'b0;
      out_count <= '0;
    end else begin
      space_q <= {(COPIES / 2 + 2){beat_take ? space_after_take : space_without_take}};
      out_count <= out_count_next;
      if (start) begin
        active <= 1'b1;
        active_walk <= 1'b1;
        active_count <= 1'b1;
        active_read <= 1'b1;
        active_map <= 1'b1;
      end else if (done && !read_pending) begin
        active <= 1'b0;
        active_walk <= 1'b0;
        active_count <= 1'b0;
        active_read <= 1'b0;
        active_map <= 1'b0;
      end
      if (active) begin
        if (shift_upcoming) begin
          upcoming_valid <= 1'b1;
        end
        following_valid <= following_valid_next;
        current_valid <= current_valid_next;
        run_q <= {(RECORDS + 1){run_next}};
        ready_q <= {(COPIES / 2 + 2){ready_next}};
        regular_pop_stay_q <= {(RECORDS + 1){current_valid_next & regular_valid_next[0] & regular_behind_now}};
        regular_pop_move_q <= {(RECORDS + 1){following_valid_next & regular_valid_next[0] & regular_behind_after}};
        exception_pop_stay_q <= {(RECORDS + 1){current_valid_next & exception_valid_next[0] & exception_behind_now}};
        exception_pop_move_q <= {(RECORDS + 1){following_valid_next & exception_valid_next[0] & exception_behind_after}};
        regular_valid <= regular_valid_next;
        exception_valid <= exception_valid_next;
        read_pending <= read_enable;
        regular_landing <= '0;
        exception_landing <= '0;
        if (read_enable && !read_exception) begin
          regular_landing[2'(regular_count - {2'd0, regular_pop})] <= 1'b1;
        end
        if (read_enable && read_exception) begin
          exception_landing[2'(exception_count - {1'b0, exception_pop})] <= 1'b1;
        end
      end else begin
        upcoming_valid <= 1'b0;
        following_valid <= 1'b0;
        current_valid <= 1'b0;
        run_q <= '0;
        ready_q <= '0;
        regular_pop_stay_q <= '0;
        regular_pop_move_q <= '0;
        exception_pop_stay_q <= '0;
        exception_pop_move_q <= '0;
        regular_valid <= '0;
        exception_valid <= '0;
        regular_landing <= '0;
        exception_landing <= '0;
        read_pending <= 1'b0;
      end
    end
  end

  // Walk, plans, heads and pointers need no reset: they are loaded while idle and read only
  // under the valid bits above.
  walk_t walk_next;

  assign walk_next = step(walk, old_slot, offset_table, move_table);

  // The bitmap part of the walk has a copy of active of its own, for the fan-out.
  always_ff @(posedge clk) begin
    if (!active_walk) begin
      walk[$bits(walk_t)-1:64] <= {7'd0, 3'd0, 3'd0, first_move, first_step, 9'd0, 5'd0};
    end else if (shift_upcoming_records && !walk.line[6]) begin
      walk[$bits(walk_t)-1:64] <= walk_next[$bits(walk_t)-1:64];
    end
    if (!active_map) begin
      walk.map <= bitmap;
    end else if (shift_upcoming_records && !walk.line[6]) begin
      walk.map <= walk_next.map;
    end
    if (shift_upcoming_records) begin
      upcoming <= locate(walk.line[6], walk.offset, walk.clipped, walk.regular_base, walk.exceptions_before, walk.map[1:0], old_slot[2:0], new_slot, wide);
    end
    if (shift_following_records) begin
      following <= plan(upcoming, old_slot, wide);
    end
    if (advance_records) begin
      current <= following;
      source_copy <= following.source;
      regular_unit_copy <= following.regular_unit;
      exception_unit_copy <= following.exception_unit;
    end
  end

  always_ff @(posedge clk) begin
    if (!active_count) begin
      regular_more <= 1'b1;
      exception_more <= exceptions != 5'd0;
      regular_count <= '0;
      regular_head_word <= '0;
      regular_head_plus <= 8'd1;
      regular_next <= '0;
      exception_count <= '0;
      exception_head_word <= '0;
      exception_head_plus <= 5'd1;
      exception_next <= '0;
      exception_address <= {1'b0, old_code, 4'd0} + 8'd16;
    end else begin
      if (regular_pop) begin
        regular_head_word <= regular_head_plus;
        regular_head_plus <= regular_head_plus + 8'd1;
      end
      if (exception_pop) begin
        exception_head_word <= exception_head_plus;
        exception_head_plus <= exception_head_plus + 5'd1;
      end
      if (read_enable && !read_exception) begin
        regular_next <= regular_next + 8'd1;
        regular_more <= regular_next != last_regular_word;
      end
      if (read_enable && read_exception) begin
        exception_next <= exception_next + 5'd1;
        exception_more <= (exception_next + 5'd1) != exception_words;
        exception_address <= exception_address + (wide ? 8'd1 : 8'd2);
      end
      regular_count <= regular_count - {2'd0, regular_pop} + {2'd0, read_enable & ~read_exception};
      exception_count <= exception_count - {1'b0, exception_pop} + {1'b0, read_enable & read_exception};
    end
  end

  // Window words load only when they shift or in the cycle after their read, when the buffer
  // output is defined. Slice s of every entry follows copy s of the decision.
  always_ff @(posedge clk) begin
    for (int slice = 0; slice < COPIES; slice++) begin
      for (int entry = 0; entry < REGULAR_DEPTH; entry++) begin
        if (regular_pop_copy[slice] ? ((entry < REGULAR_DEPTH - 1) && regular_landing[(entry + 1) % REGULAR_DEPTH]) : regular_landing[entry]) begin
          regular_entry[entry][16*slice +: 16] <= read_data[16*slice +: 16];
        end else if (regular_pop_copy[slice] && (entry < REGULAR_DEPTH - 1)) begin
          regular_entry[entry][16*slice +: 16] <= regular_entry[(entry + 1) % REGULAR_DEPTH][16*slice +: 16];
        end
      end
      for (int entry = 0; entry < EXCEPTION_DEPTH; entry++) begin
        if (exception_pop_copy[slice] ? ((entry < EXCEPTION_DEPTH - 1) && exception_landing[(entry + 1) % EXCEPTION_DEPTH]) : exception_landing[entry]) begin
          exception_entry[entry][16*slice +: 16] <= read_data[16*slice +: 16];
        end else if (exception_pop_copy[slice] && (entry < EXCEPTION_DEPTH - 1)) begin
          exception_entry[entry][16*slice +: 16] <= exception_entry[(entry + 1) % EXCEPTION_DEPTH][16*slice +: 16];
        end
      end
    end
  end

  // BEAT ASSEMBLY
  // Each unit of a beat is one unit of the regular window, one of the exception window or zero,
  // as the plan of the beat says. Only the units that a beat can reach are wired.
  logic [7:0][63:0] regular_window;
  logic [11:0][63:0] exception_window;
  logic [3:0][63:0] assembled;

  assign regular_window = {regular_entry[1], regular_entry[0]};
  assign exception_window = {exception_entry[2], exception_entry[1], exception_entry[0]};

  always_comb begin
    for (int unit = 0; unit < 4; unit++) begin
      assembled[unit] = 64'd0;
      for (int position = 0; position <= 3 + unit; position++) begin
        if ((current.source[unit] == FROM_REGULAR) && (current.regular_unit[unit] == 3'(position))) begin
          assembled[unit][31:0] = assembled[unit][31:0] | regular_window[position][31:0];
        end
        if ((source_copy[unit] == FROM_REGULAR) && (regular_unit_copy[unit] == 3'(position))) begin
          assembled[unit][63:32] = assembled[unit][63:32] | regular_window[position][63:32];
        end
      end
      for (int position = 0; position < 12; position++) begin
        if (((position >= unit) && (position <= unit + 3)) || ((position % 4) < unit)) begin
          if ((current.source[unit] == FROM_EXCEPTION) && (current.exception_unit[unit] == 4'(position))) begin
            assembled[unit][31:0] = assembled[unit][31:0] | exception_window[position][31:0];
          end
          if ((source_copy[unit] == FROM_EXCEPTION) && (exception_unit_copy[unit] == 4'(position))) begin
            assembled[unit][63:32] = assembled[unit][63:32] | exception_window[position][63:32];
          end
        end
      end
    end
  end

  // OUTPUT QUEUE
  // Two entries, so that the room for a beat is known from registers a cycle ahead. The data
  // leaving the domain is gated by its valid in the always-on domain.
  logic [1:0][255:0] out_entry;
  logic [COPIES-1:0] out_head;    // one copy for each 16-bit slice
  logic out_tail;

  assign beat_valid = out_count != 2'd0;

  always_comb begin
    for (int slice = 0; slice < COPIES; slice++) begin
      beat_data[16*slice +: 16] = out_entry[out_head[slice]][16*slice +: 16];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_head <= '0;
      out_tail <= 1'b0;
    end else begin
      if (fire) begin
        out_tail <= ~out_tail;
      end
      if (beat_take) begin
        out_head <= ~out_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < COPIES; slice++) begin
      for (int entry = 0; entry < 2; entry++) begin
        if (fire_copy[slice] && (out_tail == 1'(entry))) begin
          out_entry[entry][16*slice +: 16] <= assembled[slice / 4][16*(slice % 4) +: 16];
        end
      end
    end
  end

endmodule
