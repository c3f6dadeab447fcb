`timescale 1ns/1ps

module ptu_reset_x_tb;

  `include "ptu_ports.svh"

  ptu dut (.*);

  // CLOCKS
  // clk_core at 909 ps, clk_axi at twice that with its rising edges on clk_core's
  initial begin
    clk_core = 0;
    clk_axi = 0;
    forever begin
      #0.455;
      clk_core = 1;
      clk_axi = ~clk_axi;
      #0.454;
      clk_core = 0;
    end
  end

  // UNKNOWN CONTROL OUTPUTS
  bit     checking;
  longint checked;
  int     unknown_cycles;
  int     failures;
  string  phase = "power-up";

  always @(negedge clk_core) begin
    if (checking) begin
      checked++;
      if ($isunknown(control_outputs)) begin
        unknown_cycles++;
        if (unknown_cycles <= 10)
          for (int bit_index = 0; bit_index < 27; bit_index++)
            if ($isunknown(control_outputs[bit_index]))
              $display("cycle %0d, %s: %s is %b", checked, phase, CONTROL_NAMES[26 - bit_index],
                       control_outputs[bit_index]);
      end
    end
  end

  task automatic fail(string text);
    failures++;
    $display("FAIL %s: %s", phase, text);
  endtask

  // AXI4-LITE MASTER
  logic axi_awvalid_next;
  logic axi_wvalid_next;
  logic axi_arvalid_next;

  // Pins change at the clk_core falling edge just before a clk_axi rising edge, and readies are sampled there.
  task automatic before_axi_edge();
    do @(negedge clk_core); while (clk_axi !== 1'b0);
  endtask

  task automatic axi_write(logic [15:0] addr, logic [31:0] data, output logic [1:0] resp);
    automatic int waited = 0;
    before_axi_edge();
    axi_awaddr = addr;
    axi_awvalid = 1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_wvalid = 1;
    while ((axi_awvalid || axi_wvalid) && waited < 200) begin
      #0.01;
      if (axi_awready === 1'b1) axi_awvalid_next = 0;
      else axi_awvalid_next = axi_awvalid;
      if (axi_wready === 1'b1) axi_wvalid_next = 0;
      else axi_wvalid_next = axi_wvalid;
      before_axi_edge();
      axi_awvalid = axi_awvalid_next;
      axi_wvalid = axi_wvalid_next;
      waited++;
    end
    while (axi_bvalid !== 1'b1 && waited < 200) begin
      before_axi_edge();
      waited++;
    end
    resp = axi_bresp;
    if (waited >= 200) fail($sformatf("no write response from register %h", addr));
    before_axi_edge();
  endtask

  task automatic axi_read(logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
    automatic int waited = 0;
    before_axi_edge();
    axi_araddr = addr;
    axi_arvalid = 1;
    while (axi_arvalid && waited < 200) begin
      #0.01;
      axi_arvalid_next = axi_arready === 1'b1 ? 1'b0 : 1'b1;
      before_axi_edge();
      axi_arvalid = axi_arvalid_next;
      waited++;
    end
    while (axi_rvalid !== 1'b1 && waited < 200) begin
      before_axi_edge();
      waited++;
    end
    data = axi_rdata;
    resp = axi_rresp;
    if (waited >= 200) fail($sformatf("no read response from register %h", addr));
    before_axi_edge();
  endtask

  // AFTER EACH RESET
  // The lanes come into service after the sweep, and the registers answer.
  task automatic check_service(bit core_was_reset);
    logic [31:0] data;
    logic [1:0]  resp;
    automatic int waited = 0;
    if (core_was_reset) begin
      while ({req0_ready, req1_ready, req2_ready, req3_ready} !== 4'hF && waited < 400) begin
        @(negedge clk_core);
        waited++;
      end
      if (waited >= 400) fail("lanes not ready 400 cycles after the reset");
    end
    axi_read(16'h000, data, resp);
    if (data !== 32'h5054_0004 || resp !== 2'b00) fail($sformatf("ID reads %h, response %b", data, resp));
    axi_read(16'h05C, data, resp);
    if (data !== 32'h0 || resp !== 2'b00) fail($sformatf("LOST_BANKS reads %h, response %b", data, resp));
    axi_write(16'h054, 32'h7, resp);
    if (resp !== 2'b00) fail($sformatf("IRQ_ENABLE write answered %b", resp));
    axi_read(16'h054, data, resp);
    if (data !== 32'h7 || resp !== 2'b00) fail($sformatf("IRQ_ENABLE reads %h, response %b", data, resp));
    axi_write(16'h054, 32'h0, resp);
    repeat (100) @(negedge clk_core);
  endtask

  // Pins fall and rise at clk_core falling edges, so a length of n cycles spans n rising edges. The AXI master
  // starts no transfer before a clk_axi edge has seen its reset pin high, as AXI requires.
  task automatic pulse_resets(int core_cycles, int axi_cycles);
    @(negedge clk_core);
    if (core_cycles > 0) rst_core_n = 0;
    if (axi_cycles > 0) rst_axi_n = 0;
    for (int count = 1; count <= (core_cycles > 2 * axi_cycles ? core_cycles : 2 * axi_cycles); count++) begin
      @(negedge clk_core);
      if (count == core_cycles) rst_core_n = 1;
      if (count == 2 * axi_cycles) rst_axi_n = 1;
    end
    @(posedge clk_axi);
  endtask

  initial begin
    // IDLE NEIGHBOURS
    rc_isolate = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    {req0_valid, req1_valid, req2_valid, req3_valid} = '0;
    {req0_addr, req1_addr, req2_addr, req3_addr} = '0;
    {req0_tag, req1_tag, req2_tag, req3_tag} = '0;
    {req0_op, req1_op, req2_op, req3_op} = '0;
    {dram_tr0_ready, dram_tr1_ready, dram_tr2_ready, dram_tr3_ready} = '1;
    dram_mr_ready = 1;
    dram_rd_valid = 0;
    dram_rd_id = '0;
    dram_rd_last = 0;
    dram_rd_data = '0;
    dram_wd_ready = 1;
    dram_wack_valid = 0;
    dram_wack_id = '0;
    cmp_wsize_valid = '0;
    cmp_wsize_bytes = '0;
    cmp_rreq_ready = 1;
    cmp_rsize_valid = 0;
    cmp_rsize_line = '0;
    cmp_rsize_bytes = '0;
    axi_awvalid = 0;
    axi_awaddr = '0;
    axi_wvalid = 0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1;
    axi_arvalid = 0;
    axi_araddr = '0;
    axi_rready = 1;

    // POWER-UP
    // Both pins low together from time 0 for the minimum of 8 clk_core cycles.
    rst_core_n = 0;
    rst_axi_n = 0;
    repeat (8) @(negedge clk_core);
    rst_core_n = 1;
    rst_axi_n = 1;
    checking = 1;
    check_service(1);

    // EACH RESET ALONE AND BOTH, AT THEIR MINIMUM LENGTHS
    phase = "core reset alone";
    pulse_resets(8, 0);
    check_service(1);
    phase = "AXI reset alone";
    pulse_resets(0, 3);
    check_service(0);
    phase = "both resets";
    pulse_resets(8, 4);
    check_service(1);

    // RESULT
    if (unknown_cycles > 0) fail($sformatf("control outputs unknown in %0d cycles", unknown_cycles));
    $display("%0d cycles checked", checked);
    if (failures == 0) $display("RESET X PASS");
    else $error("RESET X FAIL");
    $finish;
  end

  initial begin
    #100000;
    $error("RESET X FAIL: no end after 100 us");
    $finish;
  end

endmodule
