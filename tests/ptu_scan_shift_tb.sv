module ptu_scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;

  // PINS
  logic         clk;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  ptu dut (
    .clk_core (clk), .clk_axi (clk), .rst_core_n (1'b1), .rst_axi_n (1'b1), .rc_isolate (1'b0),
    .scan_en (scan_en), .test_mode (test_mode), .scan_in (scan_in), .scan_out (scan_out),
    .req0_valid (1'b0), .req0_ready (), .req0_addr ('0), .req0_tag ('0), .req0_op ('0),
    .req1_valid (1'b0), .req1_ready (), .req1_addr ('0), .req1_tag ('0), .req1_op ('0),
    .req2_valid (1'b0), .req2_ready (), .req2_addr ('0), .req2_tag ('0), .req2_op ('0),
    .req3_valid (1'b0), .req3_ready (), .req3_addr ('0), .req3_tag ('0), .req3_op ('0),
    .dram_tr0_valid (), .dram_tr0_ready (1'b0), .dram_tr0_addr (), .dram_tr0_len (), .dram_tr0_tag (),
    .dram_tr0_op (), .dram_tr0_status (),
    .dram_tr1_valid (), .dram_tr1_ready (1'b0), .dram_tr1_addr (), .dram_tr1_len (), .dram_tr1_tag (),
    .dram_tr1_op (), .dram_tr1_status (),
    .dram_tr2_valid (), .dram_tr2_ready (1'b0), .dram_tr2_addr (), .dram_tr2_len (), .dram_tr2_tag (),
    .dram_tr2_op (), .dram_tr2_status (),
    .dram_tr3_valid (), .dram_tr3_ready (1'b0), .dram_tr3_addr (), .dram_tr3_len (), .dram_tr3_tag (),
    .dram_tr3_op (), .dram_tr3_status (),
    .dram_mr_valid (), .dram_mr_ready (1'b0), .dram_mr_addr (), .dram_mr_write (), .dram_mr_beats (), .dram_mr_id (),
    .dram_rd_valid (1'b0), .dram_rd_ready (), .dram_rd_id ('0), .dram_rd_last (1'b0), .dram_rd_data ('0),
    .dram_wd_valid (), .dram_wd_ready (1'b0), .dram_wd_last (), .dram_wd_data (),
    .dram_wack_valid (1'b0), .dram_wack_id ('0),
    .cmp_wsize_valid ('0), .cmp_wsize_ready (), .cmp_wsize_bytes ('0),
    .cmp_rreq_valid (), .cmp_rreq_ready (1'b0), .cmp_rreq_page (),
    .cmp_rsize_valid (1'b0), .cmp_rsize_ready (), .cmp_rsize_line ('0), .cmp_rsize_bytes ('0),
    .axi_awvalid (1'b0), .axi_awready (), .axi_awaddr ('0), .axi_wvalid (1'b0), .axi_wready (), .axi_wdata ('0),
    .axi_wstrb ('0), .axi_bvalid (), .axi_bready (1'b0), .axi_bresp (), .axi_arvalid (1'b0), .axi_arready (),
    .axi_araddr ('0), .axi_rvalid (), .axi_rready (1'b0), .axi_rdata (), .axi_rresp (), .irq ()
  );

  // CHAINS UNDER TEST
  int lengths[CHAINS];
  bit inverts[CHAINS];
  int extra;
  int longest;
  bit pattern[CHAINS][MAX_LENGTH];
  int compared[CHAINS];
  int wrong[CHAINS];
  int failures;

  // 10 ns shift clock on both clock pins
  initial begin
    clk = 0;
    forever #5 clk = ~clk;
  end

  initial begin
    if (!$value$plusargs("extra=%d", extra)) extra = 200;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain]))
        $fatal(1, "no length for chain %0d", chain);
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), inverts[chain]))
        $fatal(1, "no polarity for chain %0d", chain);
      if (lengths[chain] < 1 || lengths[chain] + extra >= MAX_LENGTH)
        $fatal(1, "chain %0d length %0d out of range", chain, lengths[chain]);
      if (lengths[chain] > longest) longest = lengths[chain];
      for (int bit_index = 0; bit_index < MAX_LENGTH; bit_index++) pattern[chain][bit_index] = $urandom_range(1);
    end

    scan_en = 1;
    test_mode = 1;
    scan_in = '0;

    // SHIFT
    // The bit in front of edge k reaches scan_out after edge k + length - 1.
    for (int edge_count = 1; edge_count <= longest + extra; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][edge_count];
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int source = edge_count - lengths[chain] + 1;
        if (source >= 1 && compared[chain] < extra) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][source] ^ inverts[chain])) begin
            if (wrong[chain] < 3)
              $display("chain %0d: after edge %0d scan_out is %b, expected %b", chain, edge_count, scan_out[chain],
                       pattern[chain][source] ^ inverts[chain]);
            wrong[chain]++;
          end
        end
      end
    end

    // RESULT
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] == 0 && compared[chain] == extra) begin
        $display("chain %0d: length %0d inverting %0d, %0d bits shifted through", chain, lengths[chain], inverts[chain],
                 compared[chain]);
      end else begin
        $display("chain %0d: length %0d inverting %0d, mismatch in %0d of %0d bits", chain, lengths[chain],
                 inverts[chain], wrong[chain], compared[chain]);
        failures++;
      end
    end
    if (failures == 0) $display("SCAN SHIFT PASS");
    else $error("SCAN SHIFT FAIL in %0d chains", failures);
    $finish;
  end

endmodule
