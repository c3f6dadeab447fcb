// Control and status registers on clk_core, with the frame FIFOs, the retry log and the counters.
module ptu_regfile (
  input  logic             clk,
  input  logic             rst,
  input  logic             rst_axi,

  // FROM THE AXI4-LITE SLAVE
  input  logic             write_request,
  input  logic [15:0]      write_address,
  input  logic [31:0]      write_data,
  input  logic [3:0]       write_strobe,
  output logic             write_done,
  output logic             write_error,
  input  logic             read_request,
  input  logic [15:0]      read_address,
  output logic             read_done,
  output logic             read_error,
  output logic [31:0]      read_data,
  output logic             irq_level,
  output logic             core_alive,       // low in the cycle after a core reset cycle

  // STATUS SOURCES
  input  logic             sweep_done,
  input  logic             rail_isolated,
  input  logic             engine_busy,
  input  logic             frame_wait,
  input  logic [3:0]       ev_hit,
  input  logic [3:0]       ev_miss,
  input  logic [3:0]       ev_retry,
  input  logic             commit_event,

  // TO RECOMPACTION CONTROL
  output logic [39:5]      mdt_base,
  output logic             frame_valid,
  output logic [30:0]      frame_base,
  input  logic             frame_pop,
  input  logic             release_push,
  input  logic [30:0]      release_base,
  output logic             release_full,
  input  logic             log_push,
  input  logic [33:0]      log_page,
  input  logic [6:0]       log_size,
  output logic             command_valid,    // held until command_done
  output logic             command_unlock,
  output logic [33:0]      command_page,
  input  logic             command_done,
  input  logic             command_error
);

  localparam logic [31:0] ID_VALUE = 32'h50540001;

  // REGISTER ADDRESSES, BITS [7:2]
  localparam logic [5:0] A_ID = 6'h00;
  localparam logic [5:0] A_STATUS = 6'h01;
  localparam logic [5:0] A_MDT_BASE_LO = 6'h02;
  localparam logic [5:0] A_MDT_BASE_HI = 6'h03;
  localparam logic [5:0] A_FREE_FRAME = 6'h04;
  localparam logic [5:0] A_FREE_COUNT = 6'h05;
  localparam logic [5:0] A_RELEASE = 6'h06;
  localparam logic [5:0] A_PAGE_HI = 6'h08;
  localparam logic [5:0] A_PAGE_LOCK = 6'h09;
  localparam logic [5:0] A_PAGE_UNLOCK = 6'h0A;
  localparam logic [5:0] A_LOG_COUNT = 6'h0C;
  localparam logic [5:0] A_LOG_PAGE = 6'h0D;
  localparam logic [5:0] A_LOG_INFO = 6'h0E;
  localparam logic [5:0] A_HITS = 6'h10;
  localparam logic [5:0] A_MISSES = 6'h11;
  localparam logic [5:0] A_RETRIES = 6'h12;
  localparam logic [5:0] A_RECOMPACTIONS = 6'h13;
  localparam logic [5:0] A_IRQ_STATUS = 6'h14;
  localparam logic [5:0] A_IRQ_ENABLE = 6'h15;

  function automatic logic mapped(input logic [15:2] address);
    logic [5:0] word;
    word = address[7:2];
    if (address[15:8] != 8'h00) begin
      return 1'b0;
    end
    case (word)
      A_ID, A_STATUS, A_MDT_BASE_LO, A_MDT_BASE_HI, A_FREE_FRAME, A_FREE_COUNT, A_RELEASE,
      A_PAGE_HI, A_PAGE_LOCK, A_PAGE_UNLOCK, A_LOG_COUNT, A_LOG_PAGE, A_LOG_INFO,
      A_HITS, A_MISSES, A_RETRIES, A_RECOMPACTIONS, A_IRQ_STATUS, A_IRQ_ENABLE: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic logic [2:0] count_bits(input logic [3:0] bits);
    return {2'b00, bits[0]} + {2'b00, bits[1]} + {2'b00, bits[2]} + {2'b00, bits[3]};
  endfunction

  logic [31:0] strobe_mask;

  assign strobe_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};

  // WRITE HANDSHAKE FROM CLK_AXI
  // The slave holds address and data while write_request differs from write_done. An AXI reset
  // returns both toggles to 0, and a command still running then finishes without a response.
  logic write_seen;
  logic write_pending;
  logic write_start;
  logic [5:0] write_word;
  logic write_mapped;
  logic command_start;
  logic command_finish;

  assign write_pending = (write_request != write_seen) & ~command_valid;
  assign write_word = write_address[7:2];
  assign write_mapped = mapped(write_address[15:2]);

  // The toggles below return to 0 in a core reset, which can make a transfer in flight look
  // done. core_alive tells the slave to ignore them until it has seen the reset itself.
  always_ff @(posedge clk) begin
    core_alive <= ~rst;
  end

  // FREE-FRAME FIFO
  logic [7:0][30:0] free_entry;
  logic [2:0] free_head;
  logic [2:0] free_tail;
  logic [3:0] free_count;
  logic free_push;
  logic free_full;

  assign free_full = free_count == 4'd8;
  assign free_push = write_start & (write_word == A_FREE_FRAME) & ~free_full;
  assign frame_valid = free_count != 4'd0;
  assign frame_base = free_entry[free_head];

  always_ff @(posedge clk) begin
    if (rst) begin
      free_head <= '0;
      free_tail <= '0;
      free_count <= '0;
    end else begin
      if (free_push) begin
        free_tail <= free_tail + 3'd1;
      end
      if (frame_pop & frame_valid) begin
        free_head <= free_head + 3'd1;
      end
      free_count <= free_count + {3'b000, free_push} - {3'b000, frame_pop & frame_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (free_push) begin
      free_entry[free_tail] <= write_data[30:0];
    end
  end

  // WRITE DECODE
  logic [1:0] page_hi;
  logic [2:0] irq_enable;
  logic [2:0] irq_status;
  logic [3:0] counter_clear;

  assign write_start = write_pending & ~rst_axi;
  assign command_start = write_start & ((write_word == A_PAGE_LOCK) | (write_word == A_PAGE_UNLOCK)) & write_mapped;
  assign command_finish = command_valid & command_done;

  always_ff @(posedge clk) begin
    if (rst | rst_axi) begin
      write_seen <= 1'b0;
      write_done <= 1'b0;
      write_error <= 1'b0;
    end else begin
      if (write_start) begin
        write_seen <= write_request;
        if (!command_start) begin
          write_done <= write_request;
          write_error <= ~write_mapped | ((write_word == A_FREE_FRAME) & free_full);
        end
      end
      if (command_finish) begin
        write_done <= write_seen;
        write_error <= command_error;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      command_valid <= 1'b0;
      command_unlock <= 1'b0;
      command_page <= '0;
    end else begin
      if (command_start) begin
        command_valid <= 1'b1;
        command_unlock <= write_word == A_PAGE_UNLOCK;
        command_page <= {page_hi, write_data};
      end
      if (command_finish) begin
        command_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mdt_base <= '0;
      page_hi <= '0;
      irq_enable <= '0;
    end else if (write_start & write_mapped) begin
      case (write_word)
        A_MDT_BASE_LO: mdt_base[31:5] <= (mdt_base[31:5] & ~strobe_mask[31:5]) | (write_data[31:5] & strobe_mask[31:5]);
        A_MDT_BASE_HI: mdt_base[39:32] <= (mdt_base[39:32] & ~strobe_mask[7:0]) | (write_data[7:0] & strobe_mask[7:0]);
        A_PAGE_HI: page_hi <= (page_hi & ~strobe_mask[1:0]) | (write_data[1:0] & strobe_mask[1:0]);
        A_IRQ_ENABLE: irq_enable <= (irq_enable & ~strobe_mask[2:0]) | (write_data[2:0] & strobe_mask[2:0]);
        default: ;
      endcase
    end
  end

  always_comb begin
    counter_clear = '0;
    if (write_start & write_mapped) begin
      counter_clear[0] = write_word == A_HITS;
      counter_clear[1] = write_word == A_MISSES;
      counter_clear[2] = write_word == A_RETRIES;
      counter_clear[3] = write_word == A_RECOMPACTIONS;
    end
  end

  // RELEASE FIFO
  logic [7:0][30:0] release_entry;
  logic [2:0] release_head;
  logic [2:0] release_tail;
  logic [3:0] release_count;
  logic release_pop;
  logic release_accept;

  assign release_full = release_count == 4'd8;
  assign release_accept = release_push & ~release_full;

  always_ff @(posedge clk) begin
    if (rst) begin
      release_head <= '0;
      release_tail <= '0;
      release_count <= '0;
    end else begin
      if (release_accept) begin
        release_tail <= release_tail + 3'd1;
      end
      if (release_pop) begin
        release_head <= release_head + 3'd1;
      end
      release_count <= release_count + {3'b000, release_accept} - {3'b000, release_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (release_accept) begin
      release_entry[release_tail] <= release_base;
    end
  end

  // RETRY LOG
  // A refusal that finds the log full is not recorded.
  logic [15:0][33:0] log_entry_page;
  logic [15:0][6:0] log_entry_size;
  logic [3:0] log_head;
  logic [3:0] log_tail;
  logic [4:0] log_count;
  logic log_pop;
  logic log_accept;

  assign log_accept = log_push & (log_count != 5'd16);

  always_ff @(posedge clk) begin
    if (rst) begin
      log_head <= '0;
      log_tail <= '0;
      log_count <= '0;
    end else begin
      if (log_accept) begin
        log_tail <= log_tail + 4'd1;
      end
      if (log_pop) begin
        log_head <= log_head + 4'd1;
      end
      log_count <= log_count + {4'd0, log_accept} - {4'd0, log_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (log_accept) begin
      log_entry_page[log_tail] <= log_page;
      log_entry_size[log_tail] <= log_size;
    end
  end

  // COUNTERS
  logic [3:0] hit_event;
  logic [3:0] miss_event;
  logic [3:0] retry_event;
  logic commit_seen;
  logic [31:0] hit_count;
  logic [31:0] miss_count;
  logic [31:0] retry_count;
  logic [31:0] recompaction_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      hit_event <= '0;
      miss_event <= '0;
      retry_event <= '0;
      commit_seen <= 1'b0;
      hit_count <= '0;
      miss_count <= '0;
      retry_count <= '0;
      recompaction_count <= '0;
    end else begin
      hit_event <= ev_hit;
      miss_event <= ev_miss;
      retry_event <= ev_retry;
      commit_seen <= commit_event;
      hit_count <= counter_clear[0] ? '0 : hit_count + {29'd0, count_bits(hit_event)};
      miss_count <= counter_clear[1] ? '0 : miss_count + {29'd0, count_bits(miss_event)};
      retry_count <= counter_clear[2] ? '0 : retry_count + {29'd0, count_bits(retry_event)};
      recompaction_count <= counter_clear[3] ? '0 : recompaction_count + {31'd0, commit_seen};
    end
  end

  // INTERRUPTS
  // A status bit is set in every cycle in which its condition holds, so clearing it sticks only
  // once the condition has gone.
  logic [2:0] irq_condition;
  logic [2:0] irq_clear;

  assign irq_condition = {frame_wait, log_count != 5'd0, release_count != 4'd0};
  assign irq_clear = (write_start & write_mapped & (write_word == A_IRQ_STATUS)) ? (write_data[2:0] & strobe_mask[2:0]) : 3'b000;

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_status <= '0;
      irq_level <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_condition;
      irq_level <= |(irq_status & irq_enable);
    end
  end

  // READ HANDSHAKE FROM CLK_AXI
  logic read_seen;
  logic read_start;
  logic [5:0] read_word;
  logic [31:0] read_value;
  logic [6:0] status_value;

  assign read_start = (read_request != read_seen) & ~rst_axi;
  assign read_word = read_address[7:2];
  assign status_value = {frame_wait, log_count != 5'd0, release_count != 4'd0, free_count == 4'd0, engine_busy, rail_isolated, sweep_done};
  assign release_pop = read_start & mapped(read_address[15:2]) & (read_word == A_RELEASE) & (release_count != 4'd0);
  assign log_pop = read_start & mapped(read_address[15:2]) & (read_word == A_LOG_INFO) & (log_count != 5'd0);

  always_comb begin
    read_value = '0;
    case (read_word)
      A_ID: read_value = ID_VALUE;
      A_STATUS: read_value = {25'd0, status_value};
      A_MDT_BASE_LO: read_value = {mdt_base[31:5], 5'd0};
      A_MDT_BASE_HI: read_value = {24'd0, mdt_base[39:32]};
      A_FREE_COUNT: read_value = {28'd0, free_count};
      A_RELEASE: read_value = (release_count != 4'd0) ? {1'b1, release_entry[release_head]} : 32'd0;
      A_PAGE_HI: read_value = {30'd0, page_hi};
      A_LOG_COUNT: read_value = {27'd0, log_count};
      A_LOG_PAGE: read_value = (log_count != 5'd0) ? log_entry_page[log_head][31:0] : 32'd0;
      A_LOG_INFO: read_value = (log_count != 5'd0) ? {1'b1, 16'd0, log_entry_size[log_head], 6'd0, log_entry_page[log_head][33:32]} : 32'd0;
      A_HITS: read_value = hit_count;
      A_MISSES: read_value = miss_count;
      A_RETRIES: read_value = retry_count;
      A_RECOMPACTIONS: read_value = recompaction_count;
      A_IRQ_STATUS: read_value = {29'd0, irq_status};
      A_IRQ_ENABLE: read_value = {29'd0, irq_enable};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst | rst_axi) begin
      read_seen <= 1'b0;
      read_done <= 1'b0;
      read_error <= 1'b0;
      read_data <= '0;
    end else if (read_start) begin
      read_seen <= read_request;
      read_done <= read_request;
      read_error <= ~mapped(read_address[15:2]);
      read_data <= mapped(read_address[15:2]) ? read_value : 32'd0;
    end
  end

endmodule
