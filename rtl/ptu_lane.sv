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
  input  logic [REQ_TAG_W-1:0]  req_tag,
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

  output logic [7:0]            lane_accepted,
  output logic [7:0]            lane_departed
);

  logic                  in_service_q;
  logic                  lane_full_q;
  logic                  size_full_q;
  logic [3:0]            slots_used_q;
  logic                  credit_ok;
  logic                  lane_write;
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
  assign credit_ok = (slots_used_q != 4'(OUT_SLOTS));
  assign lane_write = (lr_op == OP_WRITE);
  assign size_granted = lr_grant & lane_write;

  assign req_ready = ~rst & in_service_q & credit_ok & ~hole_req & (~lane_full_q | lr_grant);
  assign wsize_ready = ~rst & in_service_q & (~size_full_q | size_granted);

  assign req_fire = req_valid & req_ready;
  assign wsize_fire = wsize_valid & wsize_ready;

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
      lr_tag <= req_tag;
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
  assign lr_valid = lane_full_q & (~lane_write | size_full_q);

  // OUTPUT SLOT CREDIT
  always_ff @(posedge clk) begin
    if (rst) begin
      slots_used_q <= '0;
    end else begin
      slots_used_q <= slots_used_q + 4'(req_fire) - 4'(departed);
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_accepted <= '0;
      lane_departed <= '0;
    end else begin
      lane_accepted <= lane_accepted + 8'(req_fire);
      lane_departed <= lane_departed + 8'(departed);
    end
  end

endmodule
