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
  input  logic         beat_ready,
  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic         busy
);

  // Units are 8 B. Regular line i of the old page holds units i*old_slot and up, and exception
  // line k holds units 8*k and up of the overflow region. Each region is read as its own
  // ascending stream of buffer words into a short window. A beat takes units from at most two
  // lines, so from at most two regular and three exception words at the window heads.

  // JOB CONSTANTS
  logic [3:0] old_slot;          // old slot in units, 1 to 7
  logic [3:0] new_slot;          // new slot in units, 2 to 8
  logic wide;                    // new slot above 32 B: both words of every exception line are used
  logic [7:0] regular_words;
  logic [4:0] exception_words;

  always_ff @(posedge clk) begin
    if (rst) begin
      old_slot <= 4'd1;
      new_slot <= 4'd2;
      wide <= 1'b0;
      regular_words <= '0;
      exception_words <= '0;
    end else if (start) begin
      old_slot <= {1'b0, old_code} + 4'd1;
      new_slot <= {1'b0, new_code} + 4'd1;
      wide <= new_code > 3'd3;
      regular_words <= {1'b0, old_code, 4'd0} + 8'd16;
      exception_words <= (new_code > 3'd3) ? {exceptions[3:0], 1'b0} : exceptions;
    end
  end

  // OUTPUT POSITION
  // The position of the next beat is kept beside the position after it, so that what a beat
  // releases from the windows is read from registers and fire only selects.
  typedef struct packed {
    logic [6:0] line;                 // line of the first unit of the beat, 64 when done
    logic [2:0] offset;               // unit of that line
    logic [8:0] regular_base;         // line * old_slot
    logic [4:0] exceptions_before;    // exception lines below line
    logic [8:0] regular_position;     // next regular unit: old slot of line clipped at offset
    logic [4:0] exception_target;     // exception stream word of the next exception unit
    logic line_exception;             // bitmap of line
    logic following_exception;        // bitmap of line + 1
    logic need_regular;               // the beat takes units of the regular stream
    logic need_exception;             // the beat takes units of the exception stream
    logic [1:0] last_exception_entry; // deepest exception window entry that the beat reads
  } position_t;

  function automatic position_t advance(input position_t now, input logic [3:0] old_units,
                                        input logic [3:0] new_units, input logic is_wide,
                                        input logic [63:0] map);
    position_t after;
    logic [3:0] moved;
    logic [3:0] moved_once;
    logic second;
    after = now;
    moved = {1'b0, now.offset} + 4'd4;
    moved_once = moved - new_units;
    second = ((new_units - {1'b0, now.offset}) < 4'd4) & now.following_exception;
    if (moved < new_units) begin
      after.offset = moved[2:0];
    end else if (moved_once < new_units) begin
      after.line = now.line + 7'd1;
      after.offset = moved_once[2:0];
      after.regular_base = now.regular_base + {5'd0, old_units};
      after.exceptions_before = now.exceptions_before + {4'd0, now.line_exception};
    end else begin
      after.line = now.line + 7'd2;
      after.offset = 3'(moved_once - new_units);
      after.regular_base = now.regular_base + {4'd0, old_units, 1'b0};
      after.exceptions_before = now.exceptions_before + {4'd0, now.line_exception} + {4'd0, second};
    end
    after.regular_position = after.regular_base + {6'd0, ({1'b0, after.offset} < old_units) ? after.offset : old_units[2:0]};
    after.line_exception = ~after.line[6] & map[after.line[5:0]];
    after.following_exception = (after.line < 7'd63) & map[after.line[5:0] + 6'd1];
    after.exception_target = is_wide ? {after.exceptions_before[3:0], after.line_exception & after.offset[2]} : after.exceptions_before;
    return plan(after, old_units, new_units, is_wide);
  endfunction

  // What a beat at this position reads from the windows.
  function automatic position_t plan(input position_t now, input logic [3:0] old_units,
                                     input logic [3:0] new_units, input logic is_wide);
    position_t planned;
    logic [3:0] left;
    logic two_lines;
    logic [2:0] first;
    logic second;
    logic crosses;
    planned = now;
    left = new_units - {1'b0, now.offset};
    two_lines = left < 4'd4;
    first = two_lines ? left[2:0] : 3'd4;
    second = two_lines & now.following_exception;
    crosses = is_wide & now.line_exception & (({1'b0, now.offset[1:0]} + first) > 3'd4);
    planned.need_regular = (~now.line_exception & ({1'b0, now.offset} < old_units)) | (two_lines & ~second);
    planned.need_exception = now.line_exception | second;
    if (now.line_exception && second) begin
      planned.last_exception_entry = (is_wide && !now.offset[2]) ? 2'd2 : 2'd1;
    end else if (crosses) begin
      planned.last_exception_entry = 2'd1;
    end else begin
      planned.last_exception_entry = 2'd0;
    end
    return planned;
  endfunction

  logic active;
  logic primed;                       // following position formed after start
  position_t current;
  position_t following;

  logic done;
  logic [2:0] offset;
  logic [8:0] regular_position;
  logic [4:0] exception_target;
  logic line_exception;
  logic [3:0] remaining;
  logic second_line;
  logic [2:0] first_units;
  logic second_exception;
  logic [2:0] clipped_offset;
  logic need_regular;
  logic need_exception;
  logic [1:0] second_word;
  logic [1:0] last_exception_entry;

  assign done = current.line[6];
  assign offset = current.offset;
  assign regular_position = current.regular_position;
  assign exception_target = current.exception_target;
  assign line_exception = current.line_exception;
  assign remaining = new_slot - {1'b0, offset};
  assign second_line = remaining < 4'd4;
  assign first_units = second_line ? remaining[2:0] : 3'd4;
  assign second_exception = second_line & current.following_exception;
  assign clipped_offset = ({1'b0, offset} < old_slot) ? offset : old_slot[2:0];
  assign need_regular = current.need_regular;
  assign need_exception = current.need_exception;
  assign last_exception_entry = current.last_exception_entry;

  always_comb begin
    if (!line_exception) begin
      second_word = 2'd0;
    end else if (wide && !offset[2]) begin
      second_word = 2'd2;
    end else begin
      second_word = 2'd1;
    end
  end

  // STREAM WINDOWS
  // Each window is a short shift register with the word at the stream head in entry 0. A word
  // read from the buffer lands one cycle after its read, in the entry reserved for it.
  localparam int REGULAR_DEPTH = 4;
  localparam int EXCEPTION_DEPTH = 3;

  logic [REGULAR_DEPTH-1:0][255:0] regular_entry;
  logic [REGULAR_DEPTH-1:0] regular_valid;
  logic [2:0] regular_count;      // entries taken, the one in flight included
  logic [7:0] regular_head_word;  // buffer word in entry 0
  logic [7:0] regular_next;       // next buffer word to read

  logic [EXCEPTION_DEPTH-1:0][255:0] exception_entry;
  logic [EXCEPTION_DEPTH-1:0] exception_valid;
  logic [2:0] exception_count;
  logic [4:0] exception_head_word;
  logic [4:0] exception_next;

  logic regular_ready;
  logic exception_ready;
  logic fire;

  assign regular_ready = regular_valid[0] & (regular_head_word == {1'b0, regular_position[8:2]})
                       & (regular_valid[1] | (regular_head_word == regular_words - 8'd1));
  assign exception_ready = exception_valid[0] & (exception_head_word == exception_target)
                         & ((last_exception_entry < 2'd1) | exception_valid[1])
                         & ((last_exception_entry < 2'd2) | exception_valid[2]);
  assign fire = active & primed & ~done & beat_ready & (~need_regular | regular_ready) & (~need_exception | exception_ready);
  assign beat_valid = fire;
  assign busy = active;

  // BEAT ASSEMBLY
  // The first line's part of a beat is a run of four units of its stream from the beat position.
  // A second regular line continues that run a few units on, and a second exception line starts
  // at a word of its own.
  logic [7:0][63:0] regular_window;
  logic [7:0][63:0] exception_window;
  logic [3:0][63:0] regular_run;
  logic [3:0][63:0] exception_run;
  logic [3:0][63:0] second_exception_word;

  assign regular_window = {regular_entry[1], regular_entry[0]};
  assign exception_window = {exception_entry[1], exception_entry[0]};
  assign second_exception_word = exception_entry[second_word];

  always_comb begin
    for (int unit = 0; unit < 4; unit++) begin
      regular_run[unit] = regular_window[{1'b0, regular_position[1:0]} + 3'(unit)];
      exception_run[unit] = exception_window[{1'b0, offset[1:0]} + 3'(unit)];
    end
  end

  always_comb begin
    logic [2:0] second_offset;
    logic [1:0] regular_index;
    for (int unit = 0; unit < 4; unit++) begin
      beat_data[64*unit +: 64] = 64'd0;
      second_offset = 3'(unit) - first_units;
      regular_index = 2'(old_slot[2:0] - clipped_offset + second_offset);
      if (3'(unit) < first_units) begin
        if (line_exception) begin
          beat_data[64*unit +: 64] = exception_run[unit];
        end else if (({1'b0, offset} + 4'(unit)) < old_slot) begin
          beat_data[64*unit +: 64] = regular_run[unit];
        end
      end else if (second_exception) begin
        beat_data[64*unit +: 64] = second_exception_word[second_offset[1:0]];
      end else if ({1'b0, second_offset} < old_slot) begin
        beat_data[64*unit +: 64] = regular_run[regular_index];
      end
    end
  end

  // WINDOW RELEASE
  // One word of each stream leaves a cycle once the position has passed it.
  logic regular_pop;
  logic exception_pop;
  logic [6:0] after_regular_word;
  logic [4:0] after_exception_target;

  assign after_regular_word = fire ? following.regular_position[8:2] : regular_position[8:2];
  assign after_exception_target = fire ? following.exception_target : exception_target;
  assign regular_pop = regular_valid[0] & (regular_head_word < {1'b0, after_regular_word});
  assign exception_pop = exception_valid[0] & (exception_head_word < after_exception_target);

  // BUFFER READS
  // One read a cycle, to the emptier window. The choice rests on registers only, since the
  // address goes straight to the macros.
  logic regular_can;
  logic exception_can;
  logic read_exception;
  logic read_pending;
  logic pending_exception;
  logic [1:0] pending_entry;
  logic [1:0] regular_land;
  logic [1:0] exception_land;
  logic regular_arrives;
  logic exception_arrives;

  assign regular_can = active & ~done & (regular_next < regular_words) & (regular_count < 3'(REGULAR_DEPTH));
  assign exception_can = active & ~done & (exception_next < exception_words) & (exception_count < 3'(EXCEPTION_DEPTH));

  always_comb begin
    if (!exception_can) begin
      read_exception = 1'b0;
    end else if (!regular_can) begin
      read_exception = 1'b1;
    end else begin
      read_exception = exception_count < regular_count;
    end
  end

  assign read_enable = regular_can | exception_can;
  assign read_address = read_exception ? (regular_words + (wide ? {3'd0, exception_next} : {2'd0, exception_next, 1'b0})) : regular_next;
  assign regular_arrives = read_pending & ~pending_exception;
  assign exception_arrives = read_pending & pending_exception;
  assign regular_land = pending_entry - {1'b0, regular_pop};
  assign exception_land = pending_entry - {1'b0, exception_pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      primed <= 1'b0;
      current <= '0;
      following <= '0;
      regular_valid <= '0;
      regular_count <= '0;
      regular_head_word <= '0;
      regular_next <= '0;
      exception_valid <= '0;
      exception_count <= '0;
      exception_head_word <= '0;
      exception_next <= '0;
      read_pending <= 1'b0;
      pending_exception <= 1'b0;
      pending_entry <= '0;
    end else if (start) begin
      active <= 1'b1;
      primed <= 1'b0;
      current <= '{line: 7'd0, offset: 3'd0, regular_base: 9'd0, exceptions_before: 5'd0, regular_position: 9'd0,
                   exception_target: 5'd0, line_exception: bitmap[0], following_exception: bitmap[1],
                   need_regular: 1'b0, need_exception: 1'b0, last_exception_entry: 2'd0};
      regular_valid <= '0;
      regular_count <= '0;
      regular_head_word <= '0;
      regular_next <= '0;
      exception_valid <= '0;
      exception_count <= '0;
      exception_head_word <= '0;
      exception_next <= '0;
      read_pending <= 1'b0;
    end else if (active) begin
      if (!primed) begin
        primed <= 1'b1;
        current <= plan(current, old_slot, new_slot, wide);
        following <= advance(current, old_slot, new_slot, wide, bitmap);
      end
      if (fire) begin
        current <= following;
        following <= advance(following, old_slot, new_slot, wide, bitmap);
      end
      if (done && !read_pending) begin
        active <= 1'b0;
      end

      // shift out the released word, then mark the word that lands
      if (regular_pop) begin
        regular_valid <= {1'b0, regular_valid[REGULAR_DEPTH-1:1]};
        regular_head_word <= regular_head_word + 8'd1;
      end
      if (regular_arrives) begin
        regular_valid[regular_land] <= 1'b1;
      end
      if (exception_pop) begin
        exception_valid <= {1'b0, exception_valid[EXCEPTION_DEPTH-1:1]};
        exception_head_word <= exception_head_word + 5'd1;
      end
      if (exception_arrives) begin
        exception_valid[exception_land] <= 1'b1;
      end

      read_pending <= read_enable;
      pending_exception <= read_exception;
      if (read_enable && !read_exception) begin
        regular_next <= regular_next + 8'd1;
        pending_entry <= 2'(regular_count - {2'd0, regular_pop});
      end
      if (read_enable && read_exception) begin
        exception_next <= exception_next + 5'd1;
        pending_entry <= 2'(exception_count - {2'd0, exception_pop});
      end
      regular_count <= regular_count - {2'd0, regular_pop} + {2'd0, read_enable & ~read_exception};
      exception_count <= exception_count - {2'd0, exception_pop} + {2'd0, read_enable & read_exception};
    end
  end

  // Window words load only when they shift or in the cycle after their read, when the buffer
  // output is defined.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < REGULAR_DEPTH; entry++) begin
      if (regular_arrives && (regular_land == 2'(entry))) begin
        regular_entry[entry] <= read_data;
      end else if (regular_pop && (entry < REGULAR_DEPTH - 1)) begin
        regular_entry[entry] <= regular_entry[entry + 1];
      end
    end
    for (int entry = 0; entry < EXCEPTION_DEPTH; entry++) begin
      if (exception_arrives && (exception_land == 2'(entry))) begin
        exception_entry[entry] <= read_data;
      end else if (exception_pop && (entry < EXCEPTION_DEPTH - 1)) begin
        exception_entry[entry] <= exception_entry[entry + 1];
      end
    end
  end

endmodule
