// AXI4-Lite slave on clk_axi, passing one write and one read at a time to the register file.
module ptu_axi_slave (
  input  logic        clk_axi,
  input  logic        rst_axi,
  input  logic        rst_core,

  // AXI4-LITE PINS
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [15:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [15:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        irq,

  // TRANSFER TO THE REGISTER FILE
  output logic        write_request,    // toggles once for each write
  output logic [15:0] write_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  input  logic        write_done,       // equals write_request when the write is done
  input  logic        write_error,
  output logic        read_request,     // toggles once for each read
  output logic [15:0] read_address,
  output logic        read_open,        // a read is passed on and its response has not transferred
  input  logic        read_done,        // equals read_request when the read data is ready
  input  logic        read_error,
  input  logic [31:0] read_data,
  input  logic        irq_level,
  input  logic        core_alive
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic core_in_reset;

  // CORE RESET SEEN ON CLK_AXI
  ptu_sync #(
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk (clk_axi),
    .rst (rst_axi),
    .d   (rst_core),
    .q   (core_in_reset)
  );

  // WRITE CHANNELS
  logic aw_held;
  logic w_held;
  logic aw_held_next;
  logic w_held_next;
  logic write_busy;
  logic write_finish;

  assign write_finish = axi_bvalid & axi_bready;
  assign aw_held_next = (aw_held & ~write_finish) | (axi_awvalid & axi_awready);
  assign w_held_next = (w_held & ~write_finish) | (axi_wvalid & axi_wready);

  always_ff @(posedge clk_axi) begin
    if (rst_axi) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      write_address <= '0;
      write_data <= '0;
      write_strobe <= '0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      axi_awready <= ~core_in_reset & ~aw_held_next;
      axi_wready <= ~core_in_reset & ~w_held_next;
      if (axi_awvalid & axi_awready) begin
        write_address <= axi_awaddr;
      end
      if (axi_wvalid & axi_wready) begin
        write_data <= axi_wdata;
        write_strobe <= axi_wstrb;
      end
    end
  end

  // A core reset ends a transfer in flight with SLVERR and returns the toggle to its reset value,
  // which is where the register file side restarts as well.
  always_ff @(posedge clk_axi) begin
    if (rst_axi) begin
      write_request <= 1'b0;
      write_busy <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bresp <= RESP_OKAY;
    end else if (core_in_reset) begin
      write_request <= 1'b0;
      write_busy <= 1'b0;
      if (write_busy) begin
        axi_bvalid <= 1'b1;
        axi_bresp <= RESP_SLVERR;
      end else if (write_finish) begin
        axi_bvalid <= 1'b0;
      end
    end else begin
      if (aw_held & w_held & ~write_busy & ~axi_bvalid) begin
        write_request <= ~write_request;
        write_busy <= 1'b1;
      end
      if (write_busy & core_alive & (write_done == write_request)) begin
        write_busy <= 1'b0;
        axi_bvalid <= 1'b1;
        axi_bresp <= write_error ? RESP_SLVERR : RESP_OKAY;
      end
      if (write_finish) begin
        axi_bvalid <= 1'b0;
      end
    end
  end

  // READ CHANNELS
  logic ar_held;
  logic ar_held_next;
  logic read_busy;
  logic read_finish;

  assign read_finish = axi_rvalid & axi_rready;
  assign ar_held_next = (ar_held & ~read_finish) | (axi_arvalid & axi_arready);

  always_ff @(posedge clk_axi) begin
    if (rst_axi) begin
      ar_held <= 1'b0;
      axi_arready <= 1'b0;
      read_address <= '0;
    end else begin
      ar_held <= ar_held_next;
      axi_arready <= ~core_in_reset & ~ar_held_next;
      if (axi_arvalid & axi_arready) begin
        read_address <= axi_araddr;
      end
    end
  end

  always_ff @(posedge clk_axi) begin
    if (rst_axi) begin
      read_request <= 1'b0;
      read_busy <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rdata <= '0;
      axi_rresp <= RESP_OKAY;
    end else if (core_in_reset) begin
      read_request <= 1'b0;
      read_busy <= 1'b0;
      if (read_busy) begin
        axi_rvalid <= 1'b1;
        axi_rdata <= '0;
        axi_rresp <= RESP_SLVERR;
      end else if (read_finish) begin
        axi_rvalid <= 1'b0;
      end
    end else begin
      if (ar_held & ~read_busy & ~axi_rvalid) begin
        read_request <= ~read_request;
        read_busy <= 1'b1;
      end
      // The register file holds its answer from the toggle of read_done on, so the data is
      // taken in every busy cycle and only the valid waits for the toggle.
      if (read_busy) begin
        axi_rdata <= read_data;
        axi_rresp <= read_error ? RESP_SLVERR : RESP_OKAY;
      end
      if (read_busy & core_alive & (read_done == read_request)) begin
        read_busy <= 1'b0;
        axi_rvalid <= 1'b1;
      end
      if (read_finish) begin
        axi_rvalid <= 1'b0;
      end
    end
  end

  assign read_open = read_busy | axi_rvalid;

  // INTERRUPT
  always_ff @(posedge clk_axi) begin
    if (rst_axi) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_level;
    end
  end

endmodule
