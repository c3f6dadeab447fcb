// Request crossbar: a round-robin arbiter and a request select for each bank over the four lane registers.
module ptu_req_xbar
  import ptu_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,

  // LANE REGISTERS
  input  logic [LANES-1:0]                    lr_valid,
  input  logic [LANES-1:0][PAGE_W-1:0]        lr_page,
  input  logic [LANES-1:0][INDEX_W-1:0]       lr_index,
  input  logic [LANES-1:0][OP_W-1:0]          lr_op,
  input  logic [LANES-1:0][REQ_TAG_W-1:0]     lr_tag,
  input  logic [LANES-1:0][6:0]               lr_wsize,
  output logic [LANES-1:0]                    lr_grant,
  output logic [LANES-1:0]                    hole_req,

  // BANKS
  input  logic [BANKS-1:0]                    bank_busy,
  input  logic [BANKS-1:0]                    replay_valid,
  input  logic [BANKS-1:0][1:0]               replay_lane,
  input  logic [BANKS-1:0][3:0]               hold_lanes,
  input  logic [BANKS-1:0]                    bank_swept,
  output logic [BANKS-1:0]                    grant_valid,
  output logic [BANKS-1:0]                    grant_replay,
  output logic [BANKS-1:0][1:0]               grant_lane,
  output logic [BANKS-1:0][PAGE_W-1:0]        grant_page,
  output logic [BANKS-1:0][INDEX_W-1:0]       grant_index,
  output logic [BANKS-1:0][OP_W-1:0]          grant_op,
  output logic [BANKS-1:0][REQ_TAG_W-1:0]     grant_tag,
  output logic [BANKS-1:0][6:0]               grant_wsize,
  output logic                                sweep_done
);

  logic [LANES-1:0][BANKS-1:0] replay_wanted;
  logic [LANES-1:0][BANKS-1:0] replay_chosen;
  logic [BANKS-1:0][LANES-1:0] request;
  logic [BANKS-1:0][LANES-1:0] pick;             // the round-robin winner, before the busy check
  logic [BANKS-1:0][LANES-1:0] grant;

  // REPLAY SLOTS
  // A bank may replay for lane l only in a cycle in which lane l presents no request, so the
  // replay has the lane's response slot to itself. The lowest bank wins when several want it.
  // A lane with targets still to replay in a bank takes nothing new, so that a page asked for
  // again and again cannot keep its miss entries alive.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      hole_req[lane] = 1'b0;
      for (int bank = 0; bank < BANKS; bank++) begin
        replay_wanted[lane][bank] = replay_valid[bank] && (replay_lane[bank] == 2'(lane));
        hole_req[lane] = hole_req[lane] || replay_wanted[lane][bank] || hold_lanes[bank][lane];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic found;
      found = 1'b0;
      for (int bank = 0; bank < BANKS; bank++) begin
        replay_chosen[lane][bank] = replay_wanted[lane][bank] && !found && !lr_valid[lane];
        found = found || replay_wanted[lane][bank];
      end
    end
  end

  // REQUESTS PER BANK
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        request[bank][lane] = (lr_valid[lane] && (lr_page[lane][1:0] == 2'(bank)))
                            || replay_chosen[lane][bank];
      end
    end
  end

  // ROUND ROBIN
  // Each bank keeps, for every lane, the lanes that come before it in the current order, so a
  // lane wins when it requests and none of those does. The order restarts after the lane granted.
  logic [BANKS-1:0][LANES-1:0][LANES-1:0] ahead;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        pick[bank][lane] = request[bank][lane] && ((ahead[bank][lane] & request[bank]) == '0);
        grant[bank][lane] = pick[bank][lane] && !bank_busy[bank];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [1:0] first_lane;
      first_lane = grant_lane[bank] + 2'd1;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int other = 0; other < LANES; other++) begin
          if (rst) begin
            ahead[bank][lane][other] <= (other < lane);
          end else if (grant_valid[bank]) begin
            ahead[bank][lane][other] <= ((2'(other) - first_lane) < (2'(lane) - first_lane));
          end
        end
      end
    end
  end

  // GRANTED REQUEST SELECT
  // Only the set bits go to the SRAM address in this cycle, so they alone are chosen by the grant.
  // The other fields are registered by the bank, which uses them only after a grant, so the
  // winner before the busy check chooses them and the grant net stays small.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      grant_valid[bank] = |grant[bank];
      grant_replay[bank] = |(grant[bank] & ~lr_valid);
      grant_lane[bank] = {grant[bank][3] | grant[bank][2], grant[bank][3] | grant[bank][1]};
      grant_page[bank] = '0;
      grant_index[bank] = '0;
      grant_op[bank] = '0;
      grant_tag[bank] = '0;
      grant_wsize[bank] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int bit_index = 0; bit_index < PAGE_W; bit_index++) begin
          if ((bit_index >= 2) && (bit_index <= 9)) begin
            grant_page[bank][bit_index] |= grant[bank][lane] && lr_page[lane][bit_index];
          end else begin
            grant_page[bank][bit_index] |= pick[bank][lane] && lr_page[lane][bit_index];
          end
        end
        grant_index[bank] |= {INDEX_W{pick[bank][lane]}} & lr_index[lane];
        grant_op[bank] |= {OP_W{pick[bank][lane]}} & lr_op[lane];
        grant_tag[bank] |= {REQ_TAG_W{pick[bank][lane]}} & lr_tag[lane];
        grant_wsize[bank] |= {7{pick[bank][lane]}} & lr_wsize[lane];
      end
    end
  end

  // A lane with a request asks only its page's bank and is never chosen for a replay.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lr_grant[lane] = 1'b0;
      for (int bank = 0; bank < BANKS; bank++) begin
        lr_grant[lane] = lr_grant[lane]
                       || ((lr_page[lane][1:0] == 2'(bank)) && !bank_busy[bank]
                           && ((ahead[bank][lane] & request[bank]) == '0));
      end
      lr_grant[lane] = lr_grant[lane] && lr_valid[lane];
    end
  end

  assign sweep_done = &bank_swept;

endmodule
