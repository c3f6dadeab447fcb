`timescale 1ns/1ps

module ptu_sized_tb #(
  parameter int MSHR_ENTRIES = 13
);

  // The bench instantiates the block with its own parameters, so another size is set from here, and
  // the bench is given the same size for its judgement of a full MSHR.
  ptu_tb #(.MSHR_ENTRIES (MSHR_ENTRIES)) u_bench ();
  defparam u_bench.dut.MSHR_ENTRIES = MSHR_ENTRIES;

endmodule
