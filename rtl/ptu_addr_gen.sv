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
  output logic [REQ_TAG_W-1:0]   tr_tag,
  output logic [OP_W-1:0]        tr_op,
  output logic [1:0]             tr_status,

  // credit return to the lane
  output logic                   departed
);

  localparam int STORE_SLOTS = OUT_SLOTS - 1;  // the port register holds the twelfth

  typedef struct packed {
    logic [DRAM_ADDR_W-1:0] addr;
    logic [3:0]             len;
    logic [REQ_TAG_W-1:0]   tag;
    logic [OP_W-1:0]        op;
    logic [1:0]             status;
  } translation_t;

  // CYCLE R: EXCEPTION BITS BELOW THE LINE
  // The bitmap is masked and counted per byte before the stage register, which splits the
  // popcount between cycle R and stage A.
  logic [63:0]      below_bits;
  logic [31:0][1:0] pair_count;
  logic [15:0][2:0] quad_count;
  logic [7:0][3:0]  byte_count;

  assign below_bits = rx_entry.bitmap & ((64'd1 << rx_index) - 64'd1);

  always_comb begin
    for (int group = 0; group < 32; group++) begin
      pair_count[group] = 2'(below_bits[2*group]) + 2'(below_bits[2*group+1]);
    end
    for (int group = 0; group < 16; group++) begin
      quad_count[group] = 3'(pair_count[2*group]) + 3'(pair_count[2*group+1]);
    end
    for (int group = 0; group < 8; group++) begin
      byte_count[group] = 4'(quad_count[2*group]) + 4'(quad_count[2*group+1]);
    end
  end

  // STAGE A INPUT REGISTERS
  logic [BASE_W-1:0]    base_q;
  logic [2:0]           code_q;
  logic [7:0][3:0]      byte_count_q;
  logic                 marked_q;      // the line's own bitmap bit
  logic [INDEX_W-1:0]   index_q;
  logic [OP_W-1:0]      op_q;
  logic [REQ_TAG_W-1:0] tag_q;

  always_ff @(posedge clk) begin
    if (rx_slot) begin
      base_q <= rx_entry.base;
      code_q <= rx_entry.code;
      byte_count_q <= byte_count;
      marked_q <= rx_entry.bitmap[rx_index];
      index_q <= rx_index;
      op_q <= rx_op;
      tag_q <= rx_tag;
    end
  end

  // REGULAR LINE
  logic [3:0] slot_units;
  logic [8:0] line_units;

  assign slot_units = {1'b0, code_q} + 4'd1;
  assign line_units = 9'(index_q * code_q) + 9'(index_q);

  // EXCEPTION LINE
  logic [3:0][4:0] half_word_count;
  logic [1:0][5:0] word_count;
  logic [6:0]      below_count;

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      half_word_count[group] = 5'(byte_count_q[2*group]) + 5'(byte_count_q[2*group+1]);
    end
    for (int group = 0; group < 2; group++) begin
      word_count[group] = 6'(half_word_count[2*group]) + 6'(half_word_count[2*group+1]);
    end
  end

  assign below_count = 7'(word_count[0]) + 7'(word_count[1]);

  // FRAME ADDRESS IN 512 B UNITS
  // A line adds at most 15 units to the base. The upper base bits and their increment are
  // both ready at the clock edge, and the carry out of the low five bits picks one, to keep
  // the popcount off a 31-bit carry chain.
  logic [BASE_W-6:0] base_upper;
  logic [BASE_W-6:0] base_upper_next;
  logic [5:0]        regular_low;
  logic [5:0]        exception_low;
  logic [BASE_W-1:0] regular_frame;
  logic [BASE_W-1:0] exception_frame;

  assign base_upper = base_q[BASE_W-1:5];
  assign base_upper_next = base_upper + 1'b1;
  assign regular_low = {1'b0, base_q[4:0]} + 6'(line_units[8:6]);
  assign exception_low = {1'b0, base_q[4:0]} + 6'(slot_units) + 6'(below_count[6:3]);
  assign regular_frame = {regular_low[5] ? base_upper_next : base_upper, regular_low[4:0]};
  assign exception_frame = {exception_low[5] ? base_upper_next : base_upper, exception_low[4:0]};

  // ADDRESS AND LENGTH
  logic         exception_line;
  translation_t result;

  assign exception_line = marked_q | rx_exception;

  always_comb begin
    result.tag = tag_q;
    result.op = op_q;
    result.status = rx_status;
    if (rx_status != ST_OK) begin
      result.addr = '0;
      result.len = '0;
    end else if (exception_line) begin
      result.addr = {exception_frame, below_count[2:0], 6'b0};
      result.len = 4'd8;
    end else begin
      result.addr = {regular_frame, line_units[5:0], 3'b0};
      result.len = slot_units;
    end
  end

  // OUTPUT QUEUE
  // Every translation is written into the store, also when it goes straight on to the port
  // register, so the ready pin reaches only the pointers and the port register.
  translation_t         store [STORE_SLOTS];
  logic [3:0]           write_ptr_q;
  logic [3:0]           read_ptr_q;
  logic [3:0]           stored_q;
  logic                 store_empty;
  logic                 port_load;
  logic                 port_fire;
  logic                 store_pop;
  translation_t         store_head;
  translation_t         port_q;

  assign store_empty = (stored_q == 4'd0);
  assign port_fire = tr_valid & tr_ready;
  assign port_load = ~tr_valid | tr_ready;
  assign store_pop = port_load & (~store_empty | rx_valid);

  always_ff @(posedge clk) begin
    if (rx_valid) begin
      store[write_ptr_q] <= result;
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
    end else begin
      if (rx_valid) begin
        write_ptr_q <= (write_ptr_q == 4'(STORE_SLOTS - 1)) ? 4'd0 : write_ptr_q + 4'd1;
      end
      if (store_pop) begin
        read_ptr_q <= (read_ptr_q == 4'(STORE_SLOTS - 1)) ? 4'd0 : read_ptr_q + 4'd1;
      end
      stored_q <= stored_q + 4'(rx_valid) - 4'(store_pop);
    end
  end

  // PORT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      tr_valid <= 1'b0;
    end else if (port_load) begin
      tr_valid <= ~store_empty | rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (store_pop) begin
      port_q <= store_empty ? result : store_head;
    end
  end

  assign tr_addr = port_q.addr;
  assign tr_len = port_q.len;
  assign tr_tag = port_q.tag;
  assign tr_op = port_q.op;
  assign tr_status = port_q.status;

  // CREDIT RETURN
  always_ff @(posedge clk) begin
    if (rst) begin
      departed <= 1'b0;
    end else begin
      departed <= port_fire;
    end
  end

endmodule
