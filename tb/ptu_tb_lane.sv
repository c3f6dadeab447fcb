module ptu_tb_lane #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        core_reset,               // rst_core_n low at the pin
  output logic        req_valid,
  input  logic        req_ready,
  output logic [45:0] req_addr,
  output logic [7:0]  req_tag,
  output logic [1:0]  req_op,
  output logic        size_valid,
  input  logic        size_ready,
  output logic [6:0]  size_bytes,
  input  logic        tr_valid,
  output logic        tr_ready,
  input  logic [39:0] tr_addr,
  input  logic [3:0]  tr_len,
  input  logic [7:0]  tr_tag,
  input  logic [1:0]  tr_op,
  input  logic [1:0]  tr_status
);

  import ptu_pkg::*;
  import ptu_tb_pkg::*;

  longint      current;                         // serial on the request port, 0 for none
  longint      current_size;                    // serial on the size port, 0 for none
  int          gap_left;
  logic [7:0]  next_tag;
  longint      head_seen;                       // edge at which the port's head was first seen valid
  longint      last_depart;
  logic [55:0] head_payload;
  bit          head_valid;
  int          reset_edges;

  initial begin
    req_valid = 0;
    req_addr = '0;
    req_tag = '0;
    req_op = '0;
    size_valid = 0;
    size_bytes = '0;
    tr_ready = 0;
    current = 0;
    current_size = 0;
    gap_left = -1;
    next_tag = 8'(LANE * 64);
    head_valid = 0;
    last_depart = -100;
    reset_edges = 0;
  end

  function automatic bit tag_in_use(logic [7:0] tag);
    for (int i = 0; i < out_queue[LANE].size(); i++) if (requests[out_queue[LANE][i]].tag == tag) return 1;
    return 0;
  endfunction

  // Drop everything in flight: the lane and its size channel restart with the core.
  function automatic void drop_all();
    for (int i = 0; i < out_queue[LANE].size(); i++) begin
      automatic request_t r = requests[out_queue[LANE][i]];
      automatic logic [39:0] key = line_key(r.page, r.index);
      if (r.op == OP_WRITE && line_writes_open.exists(key) && line_writes_open[key] > 0) line_writes_open[key]--;
    end
    for (int i = 0; i < out_queue[LANE].size(); i++) requests[out_queue[LANE][i]].lost = 1;
    for (int i = 0; i < send_queue[LANE].size(); i++) requests[send_queue[LANE][i]].lost = 1;
    out_queue[LANE].delete();
    send_queue[LANE].delete();
    size_queue[LANE].delete();
    current = 0;
    current_size = 0;
    gap_left = -1;
    head_valid = 0;
  endfunction

  always @(posedge clk) begin
    longint serial;
    logic [39:0] key;

    // READY IS LOW IN RESET
    reset_edges = core_reset ? reset_edges + 1 : 0;
    if (reset_edges > 5 && tr_valid) fail($sformatf("dram_tr%0d_valid high in core reset", LANE));
    if (reset_edges > 4 && req_ready) fail($sformatf("req%0d_ready high in core reset", LANE));
    if (reset_edges > 4 && size_ready) fail($sformatf("cmp_wsize_ready[%0d] high in core reset", LANE));

    if (core_reset) begin
      drop_all();
      req_valid <= 0;
      size_valid <= 0;
      tr_ready <= 0;
    end else begin

      // REQUEST ACCEPTED
      if (req_valid && req_ready && current != 0) begin
        if (out_queue[LANE].size() - int'(tr_valid && tr_ready) >= 12)
          fail($sformatf("req%0d accepted with 12 translations of the lane not yet left", LANE));
        requests[current].accepted = 1;
        requests[current].t_accept = cycle;
        requests[current].fill_at_accept = fill_active(requests[current].page);
        requests[current].first_touch = !touched.exists(requests[current].page) ||
                                        touched[requests[current].page] < core_reset_at;
        touched[requests[current].page] = cycle;
        key = line_key(requests[current].page, requests[current].index);
        read_floor[current] = line_version.exists(key) ? line_version[key] : 0;
        if (requests[current].op == OP_WRITE) line_writes_open[key] = line_writes_open.exists(key) ? line_writes_open[key] + 1 : 1;
        out_queue[LANE].push_back(current);
        void'(send_queue[LANE].pop_front());
        current = 0;
        last_progress = cycle;
      end

      // SIZE RECORD ACCEPTED
      if (size_valid && size_ready && current_size != 0) begin
        requests[current_size].size_taken = 1;
        requests[current_size].t_size = cycle;
        void'(size_queue[LANE].pop_front());
        current_size = 0;
      end

      // NEXT REQUEST
      if (current == 0 && send_queue[LANE].size() > 0 && !lane_paused[LANE]) begin
        serial = send_queue[LANE][0];
        if (gap_left < 0) gap_left = requests[serial].gap;
        if (gap_left > 0) begin
          gap_left--;
        end else if (!tag_in_use(next_tag)) begin
          gap_left = -1;
          current = serial;
          requests[serial].tag = next_tag;
          requests[serial].t_present = cycle;
          next_tag = next_tag + 1;
        end
      end
      req_valid <= current != 0;
      if (current != 0) begin
        req_addr <= {requests[current].page, 6'(requests[current].index), 6'(($urandom & 63))};
        req_tag <= requests[current].tag;
        req_op <= requests[current].op;
      end else begin
        req_addr <= {$urandom, $urandom};
        req_tag <= 8'($urandom);
        req_op <= 2'($urandom);
      end

      // NEXT SIZE RECORD
      if (current_size == 0 && size_queue[LANE].size() > 0) begin
        request_t r;
        serial = size_queue[LANE][0];
        r = requests[serial];
        case (r.size_mode)
          0: current_size = serial;
          1: if (r.t_present != 0 || r.accepted) current_size = serial;
          default: if (r.accepted && cycle >= r.t_accept + r.size_delay) current_size = serial;
        endcase
      end
      size_valid <= current_size != 0;
      size_bytes <= current_size != 0 ? 7'(requests[current_size].wsize) : 7'($urandom);

      // TRANSLATION PORT
      if (tr_valid) begin
        automatic logic [55:0] payload = {tr_addr, tr_len, tr_tag, tr_op, tr_status};
        if (!head_valid) begin
          head_valid = 1;
          head_seen = cycle;
          head_payload = payload;
        end else if (payload != head_payload) begin
          fail($sformatf("dram_tr%0d changed while valid and not ready", LANE));
          head_payload = payload;
        end
      end
      if (tr_valid && tr_ready) begin
        automatic int position = -1;
        for (int i = 0; i < out_queue[LANE].size(); i++) if (position < 0 && requests[out_queue[LANE][i]].tag == tr_tag) position = i;
        if (position < 0) begin
          fail($sformatf("dram_tr%0d tag %h matches no request", LANE, tr_tag));
        end else begin
          request_t r;
          longint start;
          serial = out_queue[LANE][position];
          // a RETRY may overtake and be overtaken, so the older one is judged when it leaves
          if (tr_status != ST_RETRY)
            for (int i = 0; i < position + keep_rolled; i++)
              if (requests[out_queue[LANE][i]].page == requests[serial].page)
                requests[out_queue[LANE][i]].overtaken = 1;
          if (requests[serial].overtaken && tr_status != ST_RETRY)
            fail($sformatf("dram_tr%0d tag %h left after a younger translation of its page", LANE, tr_tag));
          out_queue[LANE].delete(position);
          requests[serial].t_depart = cycle;
          requests[serial].t_load = head_seen - 1;
          requests[serial].status = tr_status;
          requests[serial].addr = tr_addr;
          requests[serial].len = tr_len;
          requests[serial].done = 1;
          r = requests[serial];
          if (tr_op != r.op) fail($sformatf("dram_tr%0d op %0d for request op %0d", LANE, tr_op, r.op));
          if (r.op == OP_WRITE && !r.size_taken) fail($sformatf("dram_tr%0d write left before its size record", LANE));

          // HIT LATENCY
          start = (r.op == OP_WRITE && r.t_size > r.t_accept) ? r.t_size : r.t_accept;
          requests[serial].latency = int'(r.t_load - start);
          if (counts_as_hit(r, start)) begin
            requests[serial].hit = 1;
            count_hits++;
            if (tr_status == ST_OK) count_hits_ok++;
            if (r.t_load != last_depart) begin
              assert (r.t_load - start <= 8)
              else fail($sformatf("hit latency %0d cycles: %s", r.t_load - start, describe(r)));
              if (int'(r.t_load - start) > max_hit_latency) max_hit_latency = int'(r.t_load - start);
            end
          end

          translation_left(LANE, serial, tr_status, tr_addr, tr_len);
        end
        last_depart = cycle;
        head_valid = 0;
      end
      tr_ready <= !tr_hold[LANE] && (($urandom % 100) < tr_ready_pct[LANE]);
    end
  end

endmodule
