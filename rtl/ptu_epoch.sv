// Reset epoch of the DRAM ids: flips at the end of every core reset.
module ptu_epoch (
  input  logic clk,
  input  logic rst,
  output logic epoch
);

  logic rst_delayed;

  always_ff @(posedge clk) begin
    rst_delayed <= rst;
  end

  // No reset term, since a reset term would give every reset of both pins the same epoch, and late
  // replies of the epoch before it would be taken. Nothing is outstanding at power-up, so the first
  // value is free; four-state simulations start this register from a random one.
  always_ff @(posedge clk) begin
    if (rst_delayed & ~rst) begin
      epoch <= ~epoch;
    end
  end

endmodule
