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
  int  count_writes;
  int  count_reads;
  int  axi_reset_edges;
  int  core_reset_edges;
  bit  busy;
  bit  aborted;                                 // the last transfer was cut by a reset
  int  phase;                                   // cycles since the current transfer started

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

  task automatic write(input logic [15:0] addr, input logic [31:0] data, output logic [1:0] resp);
    automatic int waited = 0;
    automatic bit aw_done = 0;
    automatic bit w_done = 0;
    busy = 1;
    phase = 0;
    aborted = 0;
    resp = 2'b11;
    awvalid <= 1;
    awaddr <= addr;
    wvalid <= 1;
    wdata <= data;
    wstrb <= 4'hf;
    bready <= 1;
    forever begin
      @(posedge clk);
      if (axi_reset) begin
        aborted = 1;
        break;
      end
      if (awvalid && awready) begin
        aw_done = 1;
        awvalid <= 0;
      end
      if (wvalid && wready) begin
        w_done = 1;
        wvalid <= 0;
      end
      if (bvalid && bready) begin
        if (!aw_done || !w_done) fail("AXI write response before its address and data");
        resp = bresp;
        break;
      end
      if (++waited > timeout) begin
        fail($sformatf("AXI write to %h got no response", addr));
        break;
      end
    end
    awvalid <= 0;
    wvalid <= 0;
    bready <= 0;
    busy = 0;
    count_writes++;
    last_progress = cycle;
  endtask

  task automatic read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
    automatic int waited = 0;
    automatic bit ar_done = 0;
    busy = 1;
    phase = 0;
    aborted = 0;
    resp = 2'b11;
    data = '0;
    arvalid <= 1;
    araddr <= addr;
    rready <= 1;
    forever begin
      @(posedge clk);
      if (axi_reset) begin
        aborted = 1;
        break;
      end
      if (arvalid && arready) begin
        ar_done = 1;
        arvalid <= 0;
      end
      if (rvalid && rready) begin
        if (!ar_done) fail("AXI read data before its address");
        data = rdata;
        resp = rresp;
        break;
      end
      if (++waited > timeout) begin
        fail($sformatf("AXI read of %h got no response", addr));
        break;
      end
    end
    arvalid <= 0;
    rready <= 0;
    busy = 0;
    count_reads++;
    last_progress = cycle;
  endtask

  // COMMAND SERVER
  initial begin
    forever begin
      @(posedge clk);
      if (axi_queue.size() > 0 && !axi_reset) begin
        automatic int ticket = axi_queue.pop_front();
        automatic axi_command_t command = axi_commands[ticket];
        logic [31:0] data;
        logic [1:0] resp;
        if (command.write) begin
          write(command.addr, command.data, resp);
        end else begin
          read(command.addr, data, resp);
          axi_commands[ticket].data = data;
        end
        axi_commands[ticket].resp = resp;
        axi_commands[ticket].aborted = aborted;
        axi_commands[ticket].done = 1;
        note($sformatf("AXI %s %h data %h resp %0d", command.write ? "write" : "read", command.addr,
                       command.write ? command.data : data, resp));
      end
    end
  end

  // Outside a transfer every response must stay low.
  int idle_edges;

  always @(posedge clk) begin
    idle_edges = (busy || axi_reset) ? 0 : idle_edges + 1;
    if (idle_edges > 2 && (bvalid || rvalid)) fail("AXI response with no transfer open");
  end

endmodule
