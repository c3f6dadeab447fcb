// Reset synchronizer: takes an asynchronous active-low reset into clk as a synchronous active-high one.
module ptu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic stage1;
  logic stage2;
  logic stage3;

  // three stages, so the synchronous reset asserts and releases on clean edges
  always_ff @(posedge clk) begin
    stage1 <= ~rst_n;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  assign rst = stage3;

endmodule
