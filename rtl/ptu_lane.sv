// Request lane: port registers for one lane's request and write size, join, credit and ready.
module ptu_lane
  import ptu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  sweep_done,

  // west pins
  input  logic                  req_valid,
  output logic                  req_ready,
  input  logic [REQ_ADDR_W-1:0] req_addr,
  input  logic [PIN_TAG_W-1:0]  req_tag,
  input  logic [OP_W-1:0]       req_op,

  // notch pins
  input  logic                  wsize_valid,
  output logic                  wsize_ready,
  input  logic [6:0]            wsize_bytes,

  // request crossbar
  output logic                  lr_valid,
  output logic [PAGE_W-1:0]     lr_page,
  output logic [INDEX_W-1:0]    lr_index,
  output logic [OP_W-1:0]       lr_op,
  output logic [REQ_TAG_W-1:0]  lr_tag,
  output logic [6:0]            lr_wsize,
  input  logic                  lr_grant,
  input  logic                  hole_req,

  // translation left the dram_tr port
  input  logic                  departed,
  input  logic                  departed_gen,

  // drain generations
  input  logic                  drain_gen,
  output logic [1:0]            lane_holds
);

  logic                  in_service_q;
  logic                  lane_full_q;
  logic                  size_full_q;
  logic                  lane_write_q;
  logic [3:0]            slots_used_q;
  logic                  credit_ok_q;
  logic                  size_granted;
  logic                  req_fire;
  logic                  wsize_fire;

  // SERVICE
  always_ff @(posedge clk) begin
    if (rst) begin
      in_service_q <= 1'b0;
    end else begin
      in_service_q <= sweep_done;
    end
  end

  // READY
  // The grant and the hole request arrive late from the crossbar, so they only meet registered
  // terms in the last gates.
  assign size_granted = lr_grant & lane_write_q;

  // The reset term stays on the pins only: in reset every state register below clears anyway,
  // and what the data registers take then is never used.
  logic req_open;
  logic wsize_open;

  assign req_open = in_service_q & credit_ok_q & ~hole_req & (~lane_full_q | lr_grant);
  assign wsize_open = in_service_q & (~size_full_q | size_granted);

  assign req_ready = ~rst & req_open;
  assign wsize_ready = ~rst & wsize_open;

  assign req_fire = req_valid & req_open;
  assign wsize_fire = wsize_valid & wsize_open;

  // LANE REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_full_q <= 1'b0;
    end else if (req_fire) begin
      lane_full_q <= 1'b1;
    end else if (lr_grant) begin
      lane_full_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (req_fire) begin
      lr_page <= req_addr[45:12];
      lr_index <= req_addr[11:6];
      lr_op <= req_op;
      lr_tag <= {drain_gen, req_tag};
      lane_write_q <= (req_op == OP_WRITE);
    end
  end

  // SIZE REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      size_full_q <= 1'b0;
    end else if (wsize_fire) begin
      size_full_q <= 1'b1;
    end else if (size_granted) begin
      size_full_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (wsize_fire) begin
      lr_wsize <= wsize_bytes;
    end
  end

  // JOIN
  // lr_valid is a register of its own, so the crossbar's arbiters start from a flop. Its next
  // value is worked out for both outcomes of the grant, which arrives late and only picks one.
  logic write_arriving;
  logic fire_if_granted;
  logic fire_if_waiting;
  logic size_if_granted;
  logic size_if_waiting;
  logic valid_if_granted;
  logic valid_if_waiting;

  assign write_arriving = (req_op == OP_WRITE);
  assign fire_if_granted = req_valid & in_service_q & credit_ok_q & ~hole_req;
  assign fire_if_waiting = fire_if_granted & ~lane_full_q;
  assign size_if_granted = (wsize_valid & in_service_q & (~size_full_q | lane_write_q)) | (size_full_q & ~lane_write_q);
  assign size_if_waiting = (wsize_valid & in_service_q & ~size_full_q) | size_full_q;
  assign valid_if_granted = fire_if_granted & (~write_arriving | size_if_granted);
  assign valid_if_waiting = (fire_if_waiting & (~write_arriving | size_if_waiting))
                          | (lane_full_q & (~lane_write_q | size_if_waiting));

  always_ff @(posedge clk) begin
    if (rst) begin
      lr_valid <= 1'b0;
    end else begin
      lr_valid <= lr_grant ? valid_if_granted : valid_if_waiting;
    end
  end

  // OUTPUT SLOT CREDIT
  // Both outcomes of the late acceptance are ready before it, which then only picks one.
  logic [3:0] slots_kept;
  logic [3:0] slots_taken;

  assign slots_kept = slots_used_q - 4'(departed);
  assign slots_taken = slots_kept + 4'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      slots_used_q <= '0;
      credit_ok_q <= 1'b1;
    end else if (req_fire) begin
      slots_used_q <= slots_taken;
      credit_ok_q <= (slots_taken != 4'(OUT_SLOTS));
    end else begin
      slots_used_q <= slots_kept;
      credit_ok_q <= (slots_kept != 4'(OUT_SLOTS));
    end
  end

  // REQUESTS NOT YET LEFT, BY GENERATION
  logic [1:0][3:0] held_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_count <= '0;
      lane_holds <= '0;
    end else begin
      for (int generation = 0; generation < 2; generation++) begin
        held_count[generation] <= held_count[generation]
                                + 4'(req_fire && (drain_gen == generation[0]))
                                - 4'(departed && (departed_gen == generation[0]));
        lane_holds[generation] <= held_count[generation] != 4'd0;
      end
    end
  end

endmodule
