// Behavioural model of fakeram_256x128 for simulation: a write overwrites its word.
// The kit's own model ORs a write into the old word, which no real SRAM does, so every
// simulation of this design binds this model instead. The output goes unknown in a cycle
// without a read, as in the kit's model, since the design loads read data only after a read.
module fakeram_256x128 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [127:0] wd_in,
  output reg  [127:0] rd_out
);

  reg [127:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule
