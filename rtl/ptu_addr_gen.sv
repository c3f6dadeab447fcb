// Address generator of one lane: DRAM address and burst length from the entry, output queue and dram_tr port.
module ptu_addr_gen
  import ptu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  // cycle R from the response crossbar
  input  logic                   rx_slot,
  input  md_entry_t              rx_entry,
  input  logic [INDEX_W-1:0]     rx_index,
  input  logic [OP_W-1:0]        rx_op,
  input  logic [REQ_TAG_W-1:0]   rx_tag,

  // cycle A from the response crossbar
  input  logic                   rx_valid,
  input  logic [1:0]             rx_status,
  input  logic                   rx_exception,

  // dram_tr pins
  output logic                   tr_valid,
  input  logic                   tr_ready,
  output logic [DRAM_ADDR_W-1:0] tr_addr,
  output logic [3:0]             tr_len,
  output logic [PIN_TAG_W-1:0]   tr_tag,
  output logic [OP_W-1:0]        tr_op,
  output logic [1:0]             tr_status,

  // credit return to the lane
  output logic                   departed,
  output logic                   departed_gen
);

  localparam int STORE_SLOTS = OUT_SLOTS - 1;  // the port register holds the twelfth

  typedef struct packed {
    logic [DRAM_ADDR_W-1:0] addr;
    logic [3:0]             len;
    logic [REQ_TAG_W-1:0]   tag;
    logic [OP_W-1:0]        op;
    logic [1:0]             status;
  } translation_t;

  // CYCLE R
  // The entry reaches the lane at the end of this cycle, so it is registered as it arrives, with
  // no enable in front of its flops, and every use of it waits for stage A. A translation at
  // stage A always had its slot here in the cycle before, so the registers may load in every
  // cycle. The mask below the line is made here from two small decodes of the index, one gate
  // a bit, so that stage A starts its popcount from a flop for every bit.
  logic [7:0]  bytes_below;      // bytes of the bitmap wholly below the line
  logic [7:0]  line_byte;        // the byte that holds the line
  logic [7:0]  bits_below;       // bits of that byte below the line
  logic [63:0] below_mask;

  always_comb begin
    for (int position = 0; position < 8; position++) begin
      bytes_below[position] = (3'(position) < rx_index[5:3]);
      line_byte[position] = (3'(position) == rx_index[5:3]);
      bits_below[position] = (3'(position) < rx_index[2:0]);
    end
    for (int line = 0; line < 64; line++) begin
      below_mask[line] = bytes_below[line / 8] | (line_byte[line / 8] & bits_below[line % 8]);
    end
  end

  // STAGE A INPUT REGISTERS
  logic [BASE_W-1:0]    base_q;
  logic [2:0]           code_q;
  logic [63:0]          bitmap_q;
  logic [63:0]          below_mask_q;
  logic [INDEX_W-1:0]   index_q;
  logic [OP_W-1:0]      op_q;
  logic [REQ_TAG_W-1:0] tag_q;

  always_ff @(posedge clk) begin
    base_q <= rx_entry.base;
    code_q <= rx_entry.code;
    bitmap_q <= rx_entry.bitmap;
  end

  always_ff @(posedge clk) begin
    if (rx_slot) begin
      below_mask_q <= below_mask;
      index_q <= rx_index;
      op_q <= rx_op;
      tag_q <= rx_tag;
    end
  end

  // REGULAR LINE
  // index x slot in 8 B units, a choice among the eight multiples of the index
  logic [3:0] slot_units;
  logic [8:0] line_units;
  logic [8:0] index_times3;
  logic [8:0] index_times5;
  logic [8:0] index_times7;

  assign index_times3 = 9'(index_q) + {2'b0, index_q, 1'b0};
  assign index_times5 = 9'(index_q) + {1'b0, index_q, 2'b0};
  assign index_times7 = {index_q, 3'b0} - 9'(index_q);

  assign slot_units = {1'b0, code_q} + 4'd1;

  always_comb begin
    case (code_q)
      3'd0:    line_units = 9'(index_q);
      3'd1:    line_units = {2'b0, index_q, 1'b0};
      3'd2:    line_units = index_times3;
      3'd3:    line_units = {1'b0, index_q, 2'b0};
      3'd4:    line_units = index_times5;
      3'd5:    line_units = {index_times3[7:0], 1'b0};
      3'd6:    line_units = index_times7;
      default: line_units = {index_q, 3'b0};
    endcase
  end

  // EXCEPTION LINE
  // In 64 B units the exception line lies at base x 8 + slot x 8 + popcount, so the two register
  // terms join the popcount as operands of one sum. Bits 2:0 of the sum are the line within its
  // 512 B unit, bits 7:3 the low frame bits, and bit 8 the carry into the upper base bits.
  logic [63:0] below_bits;
  logic        marked;             // the line's own bitmap bit
  logic [8:0]  exception_sum;

  assign below_bits = bitmap_q & below_mask_q;
  assign marked = bitmap_q[index_q];

  always_comb begin
    exception_sum = {1'b0, base_q[4:0], 3'b0} + {2'b0, slot_units, 3'b0};
    for (int line = 0; line < 64; line++) begin
      exception_sum = exception_sum + 9'(below_bits[line]);
    end
  end

  // FRAME ADDRESS IN 512 B UNITS
  // A line adds at most 15 units to the base, so the upper base bits only take their increment
  // on a carry out of the low five.
  logic [BASE_W-6:0] base_upper;
  logic [BASE_W-6:0] base_upper_next;
  logic [5:0]        regular_low;
  logic              regular_carry;
  logic              exception_carry;

  assign base_upper = base_q[BASE_W-1:5];
  assign base_upper_next = base_upper + 1'b1;
  assign regular_low = {1'b0, base_q[4:0]} + 6'(line_units[8:6]);
  assign regular_carry = regular_low[5];
  assign exception_carry = exception_sum[8];

  // ADDRESS AND LENGTH
  // The status and the line kind are known early in the cycle, so they become one-hot selects
  // that meet the late sums only in the last gates. The upper base bits are chosen by the same
  // selects, so the carries drive one gate ahead of each register bit.
  logic                   status_ok;
  logic                   take_exception;
  logic                   take_regular;
  logic                   upper_next;
  logic                   upper_same;
  translation_t           result;

  assign status_ok = (rx_status == ST_OK);
  assign take_exception = status_ok & (marked | rx_exception);
  assign take_regular = status_ok & ~(marked | rx_exception);
  assign upper_next = (take_exception & exception_carry) | (take_regular & regular_carry);
  assign upper_same = (take_exception & ~exception_carry) | (take_regular & ~regular_carry);

  always_comb begin
    result.tag = tag_q;
    result.op = op_q;
    result.status = rx_status;
    result.addr[DRAM_ADDR_W-1:14] = ({(BASE_W-5){upper_next}} & base_upper_next)
                                  | ({(BASE_W-5){upper_same}} & base_upper);
    result.addr[13:0] = ({14{take_exception}} & {exception_sum[7:0], 6'b0})
                      | ({14{take_regular}} & {regular_low[4:0], line_units[5:0], 3'b0});
    result.len = ({4{take_exception}} & 4'd8) | ({4{take_regular}} & slot_units);
  end

  // OUTPUT QUEUE
  // A translation goes straight to the port register when the port can take it and nothing older
  // waits. Otherwise it is held for a cycle in the late register and then written into the store,
  // which keeps the store's eleven write ports off the path of the address sums. Oldest first:
  // store, late register, new translation. The credit keeps twelve at most between them.
  translation_t         store [STORE_SLOTS];
  logic [3:0]           write_ptr_q;
  logic [3:0]           read_ptr_q;
  logic [3:0]           stored_q;
  logic                 store_held_q;        // the store holds an entry
  translation_t         store_head;
  translation_t         late_q;
  logic                 late_valid_q;
  logic                 port_load;
  logic                 port_fire;
  logic                 take_head;
  logic                 take_late;
  logic                 take_new;
  logic                 store_push;
  logic                 store_pop;
  logic [3:0]           stored_next;

  assign port_fire = tr_valid & tr_ready;
  assign port_load = ~tr_valid | tr_ready;

  assign take_head = port_load & store_held_q;
  assign take_late = port_load & ~store_held_q & late_valid_q;
  assign take_new = port_load & ~store_held_q & ~late_valid_q & rx_valid;

  assign store_push = late_valid_q & ~take_late;
  assign store_pop = take_head;

  // The store count is worked out for both states of the ready pin, which then picks one.
  logic [3:0] stored_if_waiting;
  logic [3:0] stored_if_moving;

  assign stored_if_waiting = stored_q + 4'(late_valid_q);
  assign stored_if_moving = stored_q + 4'(late_valid_q & store_held_q) - 4'(store_held_q);
  assign stored_next = port_load ? stored_if_moving : stored_if_waiting;

  always_ff @(posedge clk) begin
    if (rx_valid) begin
      late_q <= result;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      late_valid_q <= 1'b0;
    end else begin
      late_valid_q <= rx_valid & ~take_new;
    end
  end

  always_ff @(posedge clk) begin
    if (store_push) begin
      store[write_ptr_q] <= late_q;
    end
  end

  always_comb begin
    store_head = '0;
    for (int slot = 0; slot < STORE_SLOTS; slot++) begin
      if (read_ptr_q == 4'(slot)) begin
        store_head = store[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      stored_q <= '0;
      store_held_q <= 1'b0;
    end else begin
      if (store_push) begin
        write_ptr_q <= (write_ptr_q == 4'(STORE_SLOTS - 1)) ? 4'd0 : write_ptr_q + 4'd1;
      end
      if (store_pop) begin
        read_ptr_q <= (read_ptr_q == 4'(STORE_SLOTS - 1)) ? 4'd0 : read_ptr_q + 4'd1;
      end
      stored_q <= stored_next;
      store_held_q <= port_load ? (stored_if_moving != 4'd0) : (stored_if_waiting != 4'd0);
    end
  end

  // PORT REGISTER
  // The ready pin has to reach the select of every port bit. Each slice of the port register
  // has its own copies of the valid and queue state flops, so the pin drives a few gates and
  // each of them one slice. The carries meet the slice selects one gate ahead of the flops.
  localparam int PORT_SLICES = 4;
  localparam int PORT_W = $bits(translation_t);
  localparam int PORT_SLICE_W = (PORT_W + PORT_SLICES - 1) / PORT_SLICES;
  localparam int UPPER_LSB = PORT_W - (BASE_W - 5);   // upper base bits at the top of the word
  localparam int ADDR_LSB = PORT_W - DRAM_ADDR_W;

  logic [PORT_SLICES-1:0] valid_copy_q;
  logic [PORT_SLICES-1:0] held_copy_q;
  logic [PORT_SLICES-1:0] late_copy_q;
  logic [PORT_SLICES-1:0] slice_head;
  logic [PORT_SLICES-1:0] slice_late;
  logic [PORT_SLICES-1:0] slice_new;
  logic [PORT_SLICES-1:0] slice_new_next;
  logic [PORT_SLICES-1:0] slice_new_same;
  logic [PORT_W-1:0]      port_q;
  logic [PORT_W-1:0]      port_next;
  logic [PORT_W-1:0]      head_bits;
  logic [PORT_W-1:0]      late_bits;
  logic [PORT_W-1:0]      result_bits;
  logic [PORT_W-1:0]      result_next_bits;    // upper base bits incremented
  logic [PORT_W-1:0]      result_same_bits;

  always_comb begin
    for (int slice = 0; slice < PORT_SLICES; slice++) begin
      slice_head[slice] = (~valid_copy_q[slice] | tr_ready) & held_copy_q[slice];
      slice_late[slice] = (~valid_copy_q[slice] | tr_ready) & ~held_copy_q[slice] & late_copy_q[slice];
      slice_new[slice] = (~valid_copy_q[slice] | tr_ready) & ~held_copy_q[slice] & ~late_copy_q[slice] & rx_valid;
      slice_new_next[slice] = slice_new[slice] & upper_next;
      slice_new_same[slice] = slice_new[slice] & upper_same;
    end
  end

  assign head_bits = store_head;
  assign late_bits = late_q;
  assign result_bits = result;
  assign result_next_bits = {base_upper_next, result_bits[UPPER_LSB-1:0]};
  assign result_same_bits = {base_upper, result_bits[UPPER_LSB-1:0]};

  always_comb begin
    for (int bit_index = 0; bit_index < PORT_W; bit_index++) begin
      port_next[bit_index] = (slice_head[bit_index / PORT_SLICE_W] & head_bits[bit_index])
                           | (slice_late[bit_index / PORT_SLICE_W] & late_bits[bit_index]);
      if (bit_index >= ADDR_LSB) begin
        port_next[bit_index] |= (slice_new_next[bit_index / PORT_SLICE_W] & result_next_bits[bit_index])
                              | (slice_new_same[bit_index / PORT_SLICE_W] & result_same_bits[bit_index]);
      end else begin
        port_next[bit_index] |= slice_new[bit_index / PORT_SLICE_W] & result_bits[bit_index];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bit_index = 0; bit_index < PORT_W; bit_index++) begin
      if (slice_head[bit_index / PORT_SLICE_W] | slice_late[bit_index / PORT_SLICE_W] | slice_new[bit_index / PORT_SLICE_W]) begin
        port_q[bit_index] <= port_next[bit_index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tr_valid <= 1'b0;
      valid_copy_q <= '0;
    end else if (port_load) begin
      tr_valid <= store_held_q | late_valid_q | rx_valid;
      valid_copy_q <= {PORT_SLICES{store_held_q | late_valid_q | rx_valid}};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_copy_q <= '0;
      late_copy_q <= '0;
    end else begin
      held_copy_q <= {PORT_SLICES{port_load ? (stored_if_moving != 4'd0) : (stored_if_waiting != 4'd0)}};
      late_copy_q <= {PORT_SLICES{rx_valid & ~take_new}};
    end
  end

  translation_t port_word;

  assign port_word = port_q;
  assign tr_addr = port_word.addr;
  assign tr_len = port_word.len;
  assign tr_tag = port_word.tag[PIN_TAG_W-1:0];
  assign tr_op = port_word.op;
  assign tr_status = port_word.status;

  // CREDIT RETURN
  always_ff @(posedge clk) begin
    if (rst) begin
      departed <= 1'b0;
    end else begin
      departed <= port_fire;
    end
  end

  always_ff @(posedge clk) begin
    departed_gen <= port_word.tag[PIN_TAG_W];
  end

endmodule
