// Response crossbar: brings each bank's compared entry, and a cycle later its decision, to the lane it serves.
module ptu_resp_xbar
  import ptu_pkg::*;
(
  // BANKS, CYCLE R
  input  logic [BANKS-1:0]                  resp_slot,
  input  logic [BANKS-1:0][1:0]             resp_lane,
  input  md_entry_t [BANKS-1:0]             resp_entry,
  input  logic [BANKS-1:0][INDEX_W-1:0]     resp_index,
  input  logic [BANKS-1:0][OP_W-1:0]        resp_op,
  input  logic [BANKS-1:0][REQ_TAG_W-1:0]   resp_tag,

  // BANKS, CYCLE A
  input  logic [BANKS-1:0]                  decide_valid,
  input  logic [BANKS-1:0][1:0]             decide_lane,
  input  logic [BANKS-1:0][1:0]             decide_status,
  input  logic [BANKS-1:0]                  decide_exception,

  // LANES
  output logic [LANES-1:0]                  rx_slot,
  output md_entry_t [LANES-1:0]             rx_entry,
  output logic [LANES-1:0][INDEX_W-1:0]     rx_index,
  output logic [LANES-1:0][OP_W-1:0]        rx_op,
  output logic [LANES-1:0][REQ_TAG_W-1:0]   rx_tag,
  output logic [LANES-1:0]                  rx_valid,
  output logic [LANES-1:0][1:0]             rx_status,
  output logic [LANES-1:0]                  rx_exception
);

  // A lane is served by at most one bank in each cycle, so the select is a plain AND-OR.
  logic [LANES-1:0][BANKS-1:0] entry_select;
  logic [LANES-1:0][BANKS-1:0] decision_select;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        entry_select[lane][bank] = resp_slot[bank] && (resp_lane[bank] == 2'(lane));
        decision_select[lane][bank] = decide_valid[bank] && (decide_lane[bank] == 2'(lane));
      end
    end
  end

  // CYCLE R
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      rx_slot[lane] = |entry_select[lane];
      rx_entry[lane] = '0;
      rx_index[lane] = '0;
      rx_op[lane] = '0;
      rx_tag[lane] = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        rx_entry[lane] |= {$bits(md_entry_t){entry_select[lane][bank]}} & resp_entry[bank];
        rx_index[lane] |= {INDEX_W{entry_select[lane][bank]}} & resp_index[bank];
        rx_op[lane] |= {OP_W{entry_select[lane][bank]}} & resp_op[bank];
        rx_tag[lane] |= {REQ_TAG_W{entry_select[lane][bank]}} & resp_tag[bank];
      end
    end
  end

  // CYCLE A
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      rx_valid[lane] = |decision_select[lane];
      rx_status[lane] = '0;
      rx_exception[lane] = 1'b0;
      for (int bank = 0; bank < BANKS; bank++) begin
        rx_status[lane] |= {2{decision_select[lane][bank]}} & decide_status[bank];
        rx_exception[lane] |= decision_select[lane][bank] & decide_exception[bank];
      end
    end
  end

endmodule
