module ptu_tb_compressor (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        rreq_valid,
  output logic        rreq_ready,
  input  logic [33:0] rreq_page,
  output logic        rsize_valid,
  input  logic        rsize_ready,
  output logic [5:0]  rsize_line,
  output logic [6:0]  rsize_bytes
);

  import ptu_pkg::*;
  import ptu_tb_pkg::*;

  // KNOBS
  int rreq_ready_pct = 100;
  int rsize_gap_pct = 10;
  int first_delay = 4;
  bit hold_sizes = 0;
  bit in_order = 0;

  typedef struct {
    logic [5:0] line;
    logic [6:0] bytes;
  } record_t;

  record_t     owed[$];
  longint      start_at = 0;
  int          count_requests = 0;
  int          count_sizes = 0;
  logic [33:0] last_page;
  int          reset_edges = 0;

  initial begin
    rreq_ready = 0;
    rsize_valid = 0;
    rsize_line = '0;
    rsize_bytes = '0;
    reset_edges = 0;
  end

  always @(posedge clk) begin
    reset_edges = core_reset ? reset_edges + 1 : 0;
    if (reset_edges > 4 && rsize_ready) fail("cmp_rsize_ready high in core reset");
    if (reset_edges > 5 && rreq_valid) fail("cmp_rreq_valid high in core reset");
    if (core_reset) begin
      owed.delete();
      rreq_ready <= 0;
      rsize_valid <= 0;
    end else begin

      // SIZE HANDSHAKE
      if (rsize_valid && rsize_ready) begin
        void'(owed.pop_front());
        count_sizes++;
        last_progress = cycle;
      end

      // REQUEST OF A PAGE
      if (rreq_valid && rreq_ready) begin
        int order[64];
        count_requests++;
        last_page = rreq_page;
        if (owed.size() > 0) fail($sformatf("cmp_rreq for page %h while %0d sizes are owed", rreq_page, owed.size()));
        for (int i = 0; i < 64 + keep_rolled; i++) order[i] = i;
        if (!in_order) order.shuffle();
        for (int i = 0; i < 64 + keep_rolled; i++) begin
          automatic logic [39:0] key = line_key(rreq_page, order[i]);
          record_t r;
          r.line = 6'(order[i]);
          r.bytes = line_size.exists(key) ? 7'(line_size[key]) : 7'd0;
          owed.push_back(r);
        end
        start_at = cycle + first_delay;
        note($sformatf("compressor asked for page %h", rreq_page));
      end
      rreq_ready <= ($urandom % 100) < rreq_ready_pct;

      if (owed.size() > 0 && !hold_sizes && cycle >= start_at &&
          ((rsize_valid && !rsize_ready) || ($urandom % 100) >= rsize_gap_pct)) begin
        rsize_valid <= 1;
        rsize_line <= owed[0].line;
        rsize_bytes <= owed[0].bytes;
      end else begin
        rsize_valid <= 0;
        rsize_line <= 6'($urandom);
        rsize_bytes <= 7'($urandom);
      end
    end
  end

endmodule
