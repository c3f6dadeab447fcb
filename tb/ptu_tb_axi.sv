module ptu_tb_axi (
  input  logic        clk,
  input  logic        axi_reset,                // rst_axi_n low at the pin
  input  logic        core_reset,               // rst_core_n low at the pin
  output logic        awvalid,
  input  logic        awready,
  output logic [15:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [15:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        irq
);

  import ptu_tb_pkg::*;

  int  timeout = 40000;
  int  count_writes = 0;
  int  count_reads = 0;
  int  axi_reset_edges = 0;
  int  core_reset_edges = 0;
  bit  busy = 0;
  bit  aborted = 0;                             // the last transfer was cut by a reset
  bit  rready_in_reset = 0;                     // drive RREADY high while rst_axi_n is low
  int  phase = 0;                               // cycles since the current transfer started

  initial begin
    awvalid = 0;
    awaddr = '0;
    wvalid = 0;
    wdata = '0;
    wstrb = '0;
    bready = 0;
    arvalid = 0;
    araddr = '0;
    rready = 0;
    busy = 0;
    phase = 0;
  end

  // PORT RULES IN RESET
  always @(posedge clk) begin
    axi_reset_edges = axi_reset ? axi_reset_edges + 1 : 0;
    core_reset_edges = core_reset ? core_reset_edges + 1 : 0;
    if (axi_reset_edges > 4 && (awready || wready || arready)) fail("AXI ready high in AXI reset");
    if (axi_reset_edges > 4 && (bvalid || rvalid)) fail("AXI response valid in AXI reset");
    if (core_reset_edges > 5 && (awready || arready))
      fail($sformatf("AWREADY %0d ARREADY %0d on clk_axi edge %0d of a core reset", awready, arready, core_reset_edges));
    if (busy) phase++;
  end

  // COMMAND SERVER
  // The handshakes are sampled in a clocked block, as the design sees them, and never
  // after a wait inside a task, where a simulator may already show the edge's new values.
  int          ticket = 0;
  int          waited = 0;
  bit          address_done = 0;
  bit          data_done = 0;
  bit          response_done = 0;
  bit          read_open = 0;                   // a write's own read, presented and not yet answered

  function automatic void finish(logic [1:0] resp, logic [31:0] data, bit cut);
    axi_commands[ticket].resp = resp;
    axi_commands[ticket].data = axi_commands[ticket].write ? axi_commands[ticket].data : data;
    axi_commands[ticket].aborted = cut;
    axi_commands[ticket].done = 1;
    aborted = cut;
    busy = 0;
    if (axi_commands[ticket].write) count_writes++;
    else count_reads++;
    last_progress = cycle;
    note($sformatf("AXI %s %h data %h resp %0d%s", axi_commands[ticket].write ? "write" : "read",
                   axi_commands[ticket].addr, axi_commands[ticket].data, resp, cut ? " cut by a reset" : ""));
  endfunction

  // A master in reset takes nothing, whatever RREADY shows, so a response offered at an edge at
  // which rst_axi_n is low is lost.
  always @(posedge clk) begin
    if (axi_reset) begin
      if (busy) finish(2'b11, '0, 1);
      read_open = 0;
      awvalid <= 0;
      wvalid <= 0;
      bready <= 0;
      arvalid <= 0;
      rready <= rready_in_reset;
    end else if (busy) begin
      waited++;
      if (axi_commands[ticket].write) begin
        if (awvalid && awready) begin
          address_done = 1;
          awvalid <= 0;
          axi_commands[ticket].t_request = cycle;
        end
        if (wvalid && wready) begin
          data_done = 1;
          wvalid <= 0;
          axi_commands[ticket].t_request = cycle;
        end
        if (bvalid && bready) begin
          if (!address_done || !data_done) fail("AXI write response before its address and data");
          bready <= 0;
          axi_commands[ticket].t_response = cycle;
          axi_commands[ticket].resp = bresp;
          response_done = 1;
        end

        // A read of the write's own, on AR and R while the write goes on
        if (read_open && arvalid && arready) begin
          arvalid <= 0;
          axi_commands[ticket].t_read_request = cycle;
        end
        if (read_open && rvalid && rready) begin
          rready <= 0;
          read_open = 0;
          axi_commands[ticket].read_data = rdata;
          axi_commands[ticket].read_resp = rresp;
          axi_commands[ticket].t_read = cycle;
        end
        if (axi_commands[ticket].read_after == waited) begin
          read_open = 1;
          arvalid <= 1;
          araddr <= axi_commands[ticket].read_addr;
          rready <= 1;
        end
        if (response_done && !read_open && axi_commands[ticket].read_after < waited)
          finish(axi_commands[ticket].resp, '0, 0);
      end else begin
        if (arvalid && arready) begin
          address_done = 1;
          arvalid <= 0;
          axi_commands[ticket].t_request = cycle;
        end
        if (rvalid && rready) begin
          if (!address_done) fail("AXI read data before its address");
          rready <= 0;
          axi_commands[ticket].t_response = cycle;
          finish(rresp, rdata, 0);
        end
      end
      if (busy && waited > timeout) begin
        fail($sformatf("AXI access to %h got no response", axi_commands[ticket].addr));
        read_open = 0;
        awvalid <= 0;
        wvalid <= 0;
        bready <= 0;
        arvalid <= 0;
        rready <= 0;
        finish(2'b11, '0, 1);
      end
    end else if (axi_queue.size() > 0) begin
      ticket = axi_queue.pop_front();
      busy = 1;
      phase = 0;
      waited = 0;
      address_done = 0;
      data_done = 0;
      response_done = 0;
      rready <= 0;
      if (axi_commands[ticket].write) begin
        awvalid <= 1;
        awaddr <= axi_commands[ticket].addr;
        wvalid <= 1;
        wdata <= axi_commands[ticket].data;
        wstrb <= axi_commands[ticket].strobe;
        bready <= 1;
        if (axi_commands[ticket].read_after == 0) begin
          read_open = 1;
          arvalid <= 1;
          araddr <= axi_commands[ticket].read_addr;
          rready <= 1;
        end
      end else begin
        arvalid <= 1;
        araddr <= axi_commands[ticket].addr;
        rready <= 1;
      end
    end else rready <= 0;
  end

  // Outside a transfer every response must stay low.
  int idle_edges = 0;

  always @(posedge clk) begin
    idle_edges = (busy || axi_reset) ? 0 : idle_edges + 1;
    if (idle_edges > 2 && (bvalid || rvalid)) fail("AXI response with no transfer open");
  end

endmodule
