// DRAM port adapter: fills, write-throughs and recompaction traffic onto the dram_mr, dram_wd, dram_rd and dram_wack pins.
module ptu_dram_port
  import ptu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  // banks
  input  logic [BANKS-1:0]        bank_mr_valid,
  output logic [BANKS-1:0]        bank_mr_ready,
  input  logic [BANKS-1:0]        bank_mr_write,
  input  logic [BANKS-1:0][39:5]  bank_mr_addr,
  input  logic [BANKS-1:0][5:0]   bank_mr_id,
  input  logic [BANKS-1:0][127:0] bank_mr_data,
  output logic [BANKS-1:0]        bank_rd_valid,
  input  logic [BANKS-1:0]        bank_rd_ready,
  output logic [BANKS-1:0][5:0]   bank_rd_id,
  output logic [BANKS-1:0][127:0] bank_rd_data,
  output logic [BANKS-1:0]        bank_wack_valid,
  output logic [BANKS-1:0][5:0]   bank_wack_id,

  // recompaction side
  input  logic                   rc_mr_valid,
  output logic                   rc_mr_ready,
  input  logic [39:5]            rc_mr_addr,
  input  logic                   rc_mr_write,
  input  logic [7:0]             rc_mr_beats,
  input  logic [5:0]             rc_mr_id,
  output logic                   rc_rd_valid,
  input  logic                   rc_rd_ready,
  output logic [5:0]             rc_rd_id,
  output logic                   rc_rd_last,
  output logic [255:0]           rc_rd_data,
  input  logic                   rc_wd_valid,
  output logic                   rc_wd_ready,
  input  logic                   rc_wd_last,
  input  logic [255:0]           rc_wd_data,
  output logic                   rc_wack_valid,
  output logic [5:0]             rc_wack_id,

  // pins
  output logic                   dram_mr_valid,
  input  logic                   dram_mr_ready,
  output logic [39:5]            dram_mr_addr,
  output logic                   dram_mr_write,
  output logic [7:0]             dram_mr_beats,
  output logic [ID_W-1:0]        dram_mr_id,
  input  logic                   dram_rd_valid,
  output logic                   dram_rd_ready,
  input  logic [ID_W-1:0]        dram_rd_id,
  input  logic                   dram_rd_last,
  input  logic [255:0]           dram_rd_data,
  output logic                   dram_wd_valid,
  input  logic                   dram_wd_ready,
  output logic                   dram_wd_last,
  output logic [255:0]           dram_wd_data,
  input  logic                   dram_wack_valid,
  input  logic [ID_W-1:0]        dram_wack_id
);

  localparam int SOURCES = BANKS + 1;
  localparam int RC_SOURCE = BANKS;
  localparam int WRITE_SLOTS = 4;
  localparam logic [3:0] RC_K = 4'hF;

  typedef struct packed {
    logic [39:5] addr;
    logic        write;
    logic [7:0]  beats;
    logic [5:0]  id;
  } request_t;

  typedef struct packed {
    logic         last;
    logic [255:0] data;
  } beat_t;

  typedef struct packed {
    logic [ID_W-1:0] id;
    logic            last;
    logic [255:0]    data;
  } read_beat_t;

  // EPOCH
  // Read data and acknowledgements that the controller returns late for ids of the last epoch are
  // dropped.
  logic epoch_q;

  ptu_epoch u_epoch (
    .clk   (clk),
    .rst   (rst),
    .epoch (epoch_q)
  );

  // WRITE BOOKKEEPING
  // The room flags are registers, made from the next counts, so the arbiter starts from flops.
  logic [2:0] writes_open_q;     // accepted by the arbiter, last data beat not yet sent
  logic [1:0] bank_data_count_q;
  logic       write_room_q;
  logic       bank_data_room_q;

  // REQUEST ARBITER
  logic [SOURCES-1:0] source_valid;
  logic [SOURCES-1:0] source_write;
  logic [SOURCES-1:0] eligible;
  logic [SOURCES-1:0] pick;
  logic [SOURCES-1:0] grant;
  logic               skid_valid_q;
  logic               arb_open;
  logic               in_fire;
  request_t           in_request;

  assign source_valid = {rc_mr_valid, bank_mr_valid};
  assign source_write = {rc_mr_write, bank_mr_write};
  assign arb_open = ~rst & ~skid_valid_q;

  always_comb begin
    for (int source = 0; source < SOURCES; source++) begin
      eligible[source] = source_valid[source] & (~source_write[source] | (write_room_q & ((source == RC_SOURCE) | bank_data_room_q)));
    end
  end

  // round robin, starting at the source after the last grant
  // ahead_q[s][t] is set when source t comes before source s in this cycle's order. It is a
  // register, so a pick is one masked OR of the eligible sources.
  logic [SOURCES-1:0][SOURCES-1:0] ahead_q;
  logic [SOURCES-1:0][SOURCES-1:0] ahead_next;

  always_comb begin
    for (int source = 0; source < SOURCES; source++) begin
      pick[source] = eligible[source] & ~|(eligible & ahead_q[source]);
    end
  end

  // The order after a grant starts at the next source, a fixed table for each picked source.
  always_comb begin
    ahead_next = '0;
    for (int picked = 0; picked < SOURCES; picked++) begin
      for (int source = 0; source < SOURCES; source++) begin
        for (int other = 0; other < SOURCES; other++) begin
          if (((other + SOURCES - picked - 1) % SOURCES) < ((source + SOURCES - picked - 1) % SOURCES)) begin
            ahead_next[source][other] |= pick[picked];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int source = 0; source < SOURCES; source++) begin
        for (int other = 0; other < SOURCES; other++) begin
          ahead_q[source][other] <= (other < source);
        end
      end
    end else if (in_fire) begin
      ahead_q <= ahead_next;
    end
  end

  assign grant = pick & {SOURCES{arb_open}};

  assign in_fire = |grant;
  assign bank_mr_ready = grant[BANKS-1:0];
  assign rc_mr_ready = grant[RC_SOURCE];

  // one-hot select of the picked request
  // Read requests carry no data, so their data lanes are held at zero.
  logic [127:0] in_bank_data;

  always_comb begin
    in_request.addr = {35{pick[RC_SOURCE]}} & rc_mr_addr;
    in_request.write = pick[RC_SOURCE] & rc_mr_write;
    in_request.beats = {8{pick[RC_SOURCE]}} & rc_mr_beats;
    in_request.id = {6{pick[RC_SOURCE]}} & rc_mr_id;
    in_bank_data = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      in_request.addr |= {35{pick[bank]}} & bank_mr_addr[bank];
      in_request.write |= pick[bank] & bank_mr_write[bank];
      in_request.beats |= {7'b0, pick[bank]};
      in_request.id |= {6{pick[bank]}} & bank_mr_id[bank];
      in_bank_data |= {128{pick[bank] & bank_mr_write[bank]}} & bank_mr_data[bank];
    end
  end


  // REQUEST PORT REGISTER AND SKID
  // The arbiter sees only the skid register, never the ready pin. The skid register follows the
  // selected request while it is free, so no enable of it waits for the grant, and the pin
  // reaches no further than the port register's enable. The data path has its own copy of the
  // skid valid flop, so the arbiter's copy stays lightly loaded.
  request_t port_request_q;
  request_t skid_request_q;
  logic     skid_copy_q;
  logic     mr_load;
  logic     mr_fire;

  assign mr_load = ~dram_mr_valid | dram_mr_ready;
  assign mr_fire = dram_mr_valid & dram_mr_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      dram_mr_valid <= 1'b0;
      skid_valid_q <= 1'b0;
      skid_copy_q <= 1'b0;
    end else if (mr_load) begin
      dram_mr_valid <= skid_valid_q | in_fire;
      skid_valid_q <= 1'b0;
      skid_copy_q <= 1'b0;
    end else if (in_fire) begin
      skid_valid_q <= 1'b1;
      skid_copy_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (mr_load) begin
      port_request_q <= skid_copy_q ? skid_request_q : in_request;
    end
  end

  always_ff @(posedge clk) begin
    if (~skid_copy_q) begin
      skid_request_q <= in_request;
    end
  end

  assign dram_mr_addr = port_request_q.addr;
  assign dram_mr_write = port_request_q.write;
  assign dram_mr_beats = port_request_q.beats;
  assign dram_mr_id = {epoch_q, port_request_q.id};

  // BANK WRITE DATA
  logic         bank_data_push;
  logic         bank_data_pop;
  logic         bank_data_write_ptr_q;
  logic         bank_data_read_ptr_q;
  logic [127:0] bank_data_q [2];

  assign bank_data_push = in_fire & in_request.write & ~pick[RC_SOURCE];

  // While there is room the entry under the write pointer is free, so it follows the selected
  // data in every such cycle and no data enable waits for the grant.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (bank_data_room_q & (bank_data_write_ptr_q == 1'(entry))) begin
        bank_data_q[entry] <= in_bank_data;
      end
    end
  end

  logic [1:0] bank_data_count_next;

  assign bank_data_count_next = bank_data_count_q + 2'(bank_data_push) - 2'(bank_data_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_data_write_ptr_q <= 1'b0;
      bank_data_read_ptr_q <= 1'b0;
      bank_data_count_q <= '0;
      bank_data_room_q <= 1'b1;
    end else begin
      if (bank_data_push) begin
        bank_data_write_ptr_q <= ~bank_data_write_ptr_q;
      end
      if (bank_data_pop) begin
        bank_data_read_ptr_q <= ~bank_data_read_ptr_q;
      end
      bank_data_count_q <= bank_data_count_next;
      bank_data_room_q <= (bank_data_count_next != 2'd2);
    end
  end

  // WRITE ORDER
  // One entry for each write that has left the dram_mr pins: 1 for a recompaction burst,
  // 0 for a bank write-through, so data beats follow the order of the requests.
  logic       order_q [WRITE_SLOTS];
  logic [1:0] order_write_ptr_q;
  logic [1:0] order_read_ptr_q;
  logic [2:0] order_count_q;
  logic       order_push;
  logic       order_pop;
  logic       order_head_rc;
  logic       order_ready;

  assign order_push = mr_fire & port_request_q.write;
  assign order_ready = (order_count_q != 3'd0);
  assign order_head_rc = order_q[order_read_ptr_q];

  // The write data port register loads from the head's source in every free cycle, so the
  // order entries are reset to keep the dram_wd pins known between bursts.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int slot = 0; slot < WRITE_SLOTS; slot++) begin
        order_q[slot] <= 1'b0;
      end
    end else if (order_push) begin
      order_q[order_write_ptr_q] <= (port_request_q.id[3:0] == RC_K);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      order_write_ptr_q <= '0;
      order_read_ptr_q <= '0;
      order_count_q <= '0;
    end else begin
      if (order_push) begin
        order_write_ptr_q <= order_write_ptr_q + 2'd1;
      end
      if (order_pop) begin
        order_read_ptr_q <= order_read_ptr_q + 2'd1;
      end
      order_count_q <= order_count_q + 3'(order_push) - 3'(order_pop);
    end
  end

  // WRITE DATA SOURCE
  logic  wd_skid_valid_q;
  logic  source_beat_valid;
  logic  wd_in_fire;
  beat_t source_beat;

  always_comb begin
    if (order_head_rc) begin
      source_beat_valid = order_ready & rc_wd_valid;
      source_beat.last = rc_wd_last;
      source_beat.data = rc_wd_data;
    end else begin
      source_beat_valid = order_ready & (bank_data_count_q != 2'd0);
      source_beat.last = 1'b1;
      source_beat.data = {128'b0, bank_data_q[bank_data_read_ptr_q]};
    end
  end

  assign rc_wd_ready = ~rst & order_ready & order_head_rc & ~wd_skid_valid_q;
  assign wd_in_fire = ~rst & source_beat_valid & ~wd_skid_valid_q;
  assign bank_data_pop = wd_in_fire & ~order_head_rc;
  assign order_pop = wd_in_fire & source_beat.last;

  // The four outcomes of the late accept and data decisions are counted ahead, and they pick one.
  logic       write_accepted;
  logic [2:0] writes_open_next;
  logic [2:0] writes_if_accepted;
  logic [2:0] writes_if_finished;
  logic [2:0] writes_if_both;

  assign write_accepted = in_fire & in_request.write;
  assign writes_if_accepted = writes_open_q + 3'd1;
  assign writes_if_finished = writes_open_q - 3'd1;
  assign writes_if_both = writes_open_q;

  always_comb begin
    case ({write_accepted, order_pop})
      2'b10:   writes_open_next = writes_if_accepted;
      2'b01:   writes_open_next = writes_if_finished;
      default: writes_open_next = writes_if_both;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      writes_open_q <= '0;
      write_room_q <= 1'b1;
    end else begin
      writes_open_q <= writes_open_next;
      write_room_q <= (writes_open_next != 3'(WRITE_SLOTS));
    end
  end

  // WRITE DATA PORT REGISTER AND SKID
  // The ready pin has to reach the enable of every data bit. Each slice of the port register has
  // its own copies of the valid and skid flops, so the pin drives a few gates and each of them
  // one slice. The skid register follows the source while it is free, so the accept decision
  // reaches no data enable at all.
  localparam int WD_SLICES = 8;
  localparam int WD_SLICE_W = ($bits(beat_t) + WD_SLICES - 1) / WD_SLICES;

  beat_t                  port_beat_q;
  beat_t                  skid_beat_q;
  logic [WD_SLICES-1:0]   wd_valid_copy_q;
  logic [WD_SLICES-1:0]   wd_skid_copy_q;
  logic [WD_SLICES-1:0]   wd_slice_load;
  logic                   wd_load;

  assign wd_load = ~dram_wd_valid | dram_wd_ready;
  assign wd_slice_load = ~wd_valid_copy_q | {WD_SLICES{dram_wd_ready}};

  always_ff @(posedge clk) begin
    if (rst) begin
      dram_wd_valid <= 1'b0;
      wd_valid_copy_q <= '0;
      wd_skid_valid_q <= 1'b0;
      wd_skid_copy_q <= '0;
    end else if (wd_load) begin
      dram_wd_valid <= wd_skid_valid_q | wd_in_fire;
      wd_valid_copy_q <= {WD_SLICES{wd_skid_valid_q | wd_in_fire}};
      wd_skid_valid_q <= 1'b0;
      wd_skid_copy_q <= '0;
    end else if (wd_in_fire) begin
      wd_skid_valid_q <= 1'b1;
      wd_skid_copy_q <= '1;
    end
  end

  always_ff @(posedge clk) begin
    for (int bit_index = 0; bit_index < $bits(beat_t); bit_index++) begin
      if (wd_slice_load[bit_index / WD_SLICE_W]) begin
        port_beat_q[bit_index] <= wd_skid_copy_q[bit_index / WD_SLICE_W] ? skid_beat_q[bit_index] : source_beat[bit_index];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bit_index = 0; bit_index < $bits(beat_t); bit_index++) begin
      if (~wd_skid_copy_q[bit_index / WD_SLICE_W]) begin
        skid_beat_q[bit_index] <= source_beat[bit_index];
      end
    end
  end

  assign dram_wd_last = port_beat_q.last;
  assign dram_wd_data = port_beat_q.data;

  // READ DATA BUFFER
  // Two entries written straight from the pins. Ready is a register that promises room
  // for one more beat at the next edge, so it can only be high with at most one entry held.
  // The consumer of each beat is decoded as it arrives, and a beat of the wrong epoch has
  // none, so it is taken and dropped.
  // While ready is high the entry under the write pointer is free, so it loads the pins in every
  // such cycle, and the valid pin only moves the pointers. The head's valid for each consumer is
  // a register of its own, made from the next state of the buffer, so the banks' fill logic
  // starts from a flop. The head's data leave through a select by the read pointer, which has a
  // copy for each 32-bit group to keep its load low.
  localparam int READ_GROUPS = 8;
  localparam int READ_GROUP_W = 32;

  read_beat_t               read_q [2];
  logic [SOURCES-1:0]       read_route_q [2];
  logic [SOURCES-1:0]       arrival_route;
  logic                     read_write_ptr_q;
  logic [1:0]               read_write_copy_q;
  logic                     read_read_ptr_q;
  logic [READ_GROUPS-1:0]   read_ptr_copy_q;
  logic [1:0]               read_count_q;
  logic [1:0]               read_count_next;
  logic                     read_ready_q;
  logic [1:0]               read_ready_copy_q;
  logic                     read_push;
  logic                     read_pop;
  logic                     read_head_valid_q;
  logic [SOURCES-1:0]       read_head_route_q;   // valid for each consumer
  logic                     read_taken;
  logic                     read_ptr_next;
  logic [SOURCES-1:0]       head_route_next;
  logic [5:0]               read_head_id_q;
  logic                     read_head_last_q;
  logic [5:0]               head_id_next;
  logic                     head_last_next;
  logic [255:0]             read_head_data;

  assign dram_rd_ready = read_ready_q & ~rst;
  // The reset term stays on the pin only: in reset every register below clears anyway.
  assign read_push = dram_rd_valid & read_ready_q;

  always_comb begin
    arrival_route = '0;
    if (dram_rd_id[3:0] == RC_K) begin
      arrival_route[RC_SOURCE] = 1'b1;
    end else begin
      arrival_route[3'(dram_rd_id[5:4])] = 1'b1;
    end
    if (dram_rd_id[6] != epoch_q) begin
      arrival_route = '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (read_ready_copy_q[entry] & (read_write_copy_q[entry] == 1'(entry))) begin
        read_q[entry] <= '{id: dram_rd_id, last: dram_rd_last, data: dram_rd_data};
        read_route_q[entry] <= arrival_route;
      end
    end
  end

  // head outputs
  always_comb begin
    for (int bit_index = 0; bit_index < 256; bit_index++) begin
      read_head_data[bit_index] = read_q[read_ptr_copy_q[bit_index / READ_GROUP_W]].data[bit_index];
    end
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_rd_valid[bank] = read_head_route_q[bank];
      bank_rd_id[bank] = read_head_id_q;
      bank_rd_data[bank] = read_head_data[127:0];
    end
  end

  assign rc_rd_valid = read_head_route_q[RC_SOURCE];
  assign rc_rd_id = read_head_id_q;
  assign rc_rd_last = read_head_last_q;
  assign rc_rd_data = read_head_data;

  // next head
  assign read_taken = |(read_head_route_q & {rc_rd_ready, bank_rd_ready});
  assign read_pop = read_head_valid_q & (~|read_head_route_q | read_taken);
  assign read_count_next = read_count_q + 2'(read_push) - 2'(read_pop);
  assign read_ptr_next = read_read_ptr_q ^ read_pop;

  always_comb begin
    if (read_push & (read_write_ptr_q == read_ptr_next)) begin
      head_route_next = arrival_route;
      head_id_next = dram_rd_id[5:0];
      head_last_next = dram_rd_last;
    end else begin
      head_route_next = read_route_q[read_ptr_next];
      head_id_next = read_q[read_ptr_next].id[5:0];
      head_last_next = read_q[read_ptr_next].last;
    end
    if (read_count_next == 2'd0) begin
      head_route_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_write_ptr_q <= 1'b0;
      read_write_copy_q <= '0;
      read_read_ptr_q <= 1'b0;
      read_ptr_copy_q <= '0;
      read_count_q <= '0;
      read_ready_q <= 1'b0;
      read_ready_copy_q <= '0;
      read_head_valid_q <= 1'b0;
      read_head_route_q <= '0;
    end else begin
      if (read_push) begin
        read_write_ptr_q <= ~read_write_ptr_q;
        read_write_copy_q <= {2{~read_write_ptr_q}};
      end
      read_read_ptr_q <= read_ptr_next;
      read_ptr_copy_q <= {READ_GROUPS{read_ptr_next}};
      read_count_q <= read_count_next;
      read_ready_q <= (read_count_next != 2'd2);
      read_ready_copy_q <= {2{read_count_next != 2'd2}};
      read_head_valid_q <= (read_count_next != 2'd0);
      read_head_route_q <= head_route_next;
    end
  end

  always_ff @(posedge clk) begin
    read_head_id_q <= head_id_next;
    read_head_last_q <= head_last_next;
  end

  // WRITE ACKNOWLEDGEMENTS
  logic            wack_valid_q;
  logic [ID_W-1:0] wack_id_q;
  logic            wack_ok;
  logic            wack_to_rc;

  always_ff @(posedge clk) begin
    if (rst) begin
      wack_valid_q <= 1'b0;
    end else begin
      wack_valid_q <= dram_wack_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (dram_wack_valid) begin
      wack_id_q <= dram_wack_id;
    end
  end

  assign wack_ok = wack_valid_q & (wack_id_q[6] == epoch_q);
  assign wack_to_rc = (wack_id_q[3:0] == RC_K);

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_wack_valid[bank] = wack_ok & ~wack_to_rc & (wack_id_q[5:4] == 2'(bank));
      bank_wack_id[bank] = wack_id_q[5:0];
    end
  end

  assign rc_wack_valid = wack_ok & wack_to_rc;
  assign rc_wack_id = wack_id_q[5:0];

endmodule
