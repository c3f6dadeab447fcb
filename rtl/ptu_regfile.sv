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
  input  logic             read_open,        // the slave holds a read whose response has not transferred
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
  input  logic [3:0]       refusals_lost,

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

  localparam logic [31:0] ID_VALUE = 32'h50540004;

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
  localparam logic [5:0] A_REFUSALS_LOST = 6'h16;
  localparam logic [5:0] A_LOST_BANKS = 6'h17;

  function automatic logic mapped(input logic [15:2] address);
    logic [5:0] word;
    word = address[7:2];
    if (address[15:8] != 8'h00) begin
      return 1'b0;
    end
    case (word)
      A_ID, A_STATUS, A_MDT_BASE_LO, A_MDT_BASE_HI, A_FREE_FRAME, A_FREE_COUNT, A_RELEASE,
      A_PAGE_HI, A_PAGE_LOCK, A_PAGE_UNLOCK, A_LOG_COUNT, A_LOG_PAGE, A_LOG_INFO,
      A_HITS, A_MISSES, A_RETRIES, A_RECOMPACTIONS, A_IRQ_STATUS, A_IRQ_ENABLE, A_REFUSALS_LOST: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic logic [2:0] count_bits(input logic [3:0] bits);
    return {2'b00, bits[0]} + {2'b00, bits[1]} + {2'b00, bits[2]} + {2'b00, bits[3]};
  endfunction

  logic [31:0] strobe_mask;

  assign strobe_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};

  // The toggles below return to 0 in a core reset, which can make a transfer in flight look
  // done. core_alive tells the slave to ignore them until it has seen the reset itself.
  always_ff @(posedge clk) begin
    core_alive <= ~rst;
  end

  // WRITE HANDSHAKE FROM CLK_AXI
  // The slave holds address and data while write_request differs from write_done. An AXI reset
  // returns both toggles to 0, and a command still running then finishes without a response.
  // A write is decoded in the cycle that sees it and applied in the next, so the wide enables
  // start at registers. The apply does not wait on the AXI reset: the slave clears its address
  // and data at the first clk_axi edge of that reset, which is at least one core cycle after the
  // last apply that can start.
  localparam int W_MDT_BASE_LO = 0;
  localparam int W_MDT_BASE_HI = 1;
  localparam int W_FREE_FRAME = 2;
  localparam int W_PAGE_HI = 3;
  localparam int W_PAGE_LOCK = 4;
  localparam int W_PAGE_UNLOCK = 5;
  localparam int W_HITS = 6;
  localparam int W_MISSES = 7;
  localparam int W_RETRIES = 8;
  localparam int W_RECOMPACTIONS = 9;
  localparam int W_REFUSALS_LOST = 10;
  localparam int W_IRQ_STATUS = 11;
  localparam int W_IRQ_ENABLE = 12;

  // A transfer starts only out of the AXI reset, as seen through a copy of it a cycle late. The
  // slave clears its toggles, address and data only at the next clk_axi edge, so a transfer that
  // starts in the first cycle of the reset still finds them, and its handshake is then cleared.
  logic [2:0] rst_axi_q;          // copies for the write start, the read start and the read data

  always_ff @(posedge clk) begin
    rst_axi_q <= {3{rst_axi}};
  end

  logic write_seen;
  logic write_pending;
  logic write_start;
  logic write_stage;              // a decoded write waits to be applied
  logic write_apply;
  logic [5:0] write_word;
  logic write_mapped;
  logic write_mapped_q;
  logic [12:0] write_hit;
  logic [12:0] write_hit_q;
  logic command_start;
  logic command_finish;
  logic free_full;
  logic write_lost_q;             // the held address is LOST_BANKS

  assign write_pending = (write_request != write_seen) & ~command_valid;
  assign write_word = write_address[7:2];
  assign write_mapped = mapped(write_address[15:2]);
  assign write_start = write_pending & ~write_stage & ~rst_axi_q[0];
  assign write_apply = write_stage;

  always_comb begin
    write_hit = '0;
    write_hit[W_MDT_BASE_LO] = write_word == A_MDT_BASE_LO;
    write_hit[W_MDT_BASE_HI] = write_word == A_MDT_BASE_HI;
    write_hit[W_FREE_FRAME] = write_word == A_FREE_FRAME;
    write_hit[W_PAGE_HI] = write_word == A_PAGE_HI;
    write_hit[W_PAGE_LOCK] = write_word == A_PAGE_LOCK;
    write_hit[W_PAGE_UNLOCK] = write_word == A_PAGE_UNLOCK;
    write_hit[W_HITS] = write_word == A_HITS;
    write_hit[W_MISSES] = write_word == A_MISSES;
    write_hit[W_RETRIES] = write_word == A_RETRIES;
    write_hit[W_RECOMPACTIONS] = write_word == A_RECOMPACTIONS;
    write_hit[W_REFUSALS_LOST] = write_word == A_REFUSALS_LOST;
    write_hit[W_IRQ_STATUS] = write_word == A_IRQ_STATUS;
    write_hit[W_IRQ_ENABLE] = write_word == A_IRQ_ENABLE;
    write_hit = write_hit & {13{write_mapped}};
  end

  assign command_start = write_apply & (write_hit_q[W_PAGE_LOCK] | write_hit_q[W_PAGE_UNLOCK]);
  assign command_finish = command_valid & command_done;

  always_ff @(posedge clk) begin
    if (write_start) begin
      write_hit_q <= write_hit;
      write_mapped_q <= write_mapped;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | rst_axi) begin
      write_seen <= 1'b0;
      write_stage <= 1'b0;
      write_done <= 1'b0;
      write_error <= 1'b0;
    end else begin
      if (write_start) begin
        write_seen <= write_request;
        write_stage <= 1'b1;
      end
      if (write_stage) begin
        write_stage <= 1'b0;
        if (!command_start) begin
          write_done <= write_seen;
          write_error <= ~(write_mapped_q | write_lost_q) | (write_hit_q[W_FREE_FRAME] & free_full);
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
        command_unlock <= write_hit_q[W_PAGE_UNLOCK];
        command_page <= {page_hi, write_data};
      end
      if (command_finish) begin
        command_valid <= 1'b0;
      end
    end
  end

  // FREE-FRAME FIFO
  logic [7:0][30:0] free_entry;
  logic [2:0] free_head;
  logic [2:0] free_tail;
  logic [3:0] free_count;
  logic free_push;

  assign free_full = free_count == 4'd8;
  assign free_push = write_apply & write_hit_q[W_FREE_FRAME] & ~free_full;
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

  // WRITABLE REGISTERS
  logic [1:0] page_hi;
  logic [3:0] irq_enable;
  logic [3:0] irq_status;
  logic [4:0] counter_clear;

  always_ff @(posedge clk) begin
    if (rst) begin
      mdt_base <= '0;
      page_hi <= '0;
      irq_enable <= '0;
    end else if (write_apply) begin
      if (write_hit_q[W_MDT_BASE_LO]) begin
        mdt_base[31:5] <= (mdt_base[31:5] & ~strobe_mask[31:5]) | (write_data[31:5] & strobe_mask[31:5]);
      end
      if (write_hit_q[W_MDT_BASE_HI]) begin
        mdt_base[39:32] <= (mdt_base[39:32] & ~strobe_mask[7:0]) | (write_data[7:0] & strobe_mask[7:0]);
      end
      if (write_hit_q[W_PAGE_HI]) begin
        page_hi <= (page_hi & ~strobe_mask[1:0]) | (write_data[1:0] & strobe_mask[1:0]);
      end
      if (write_hit_q[W_IRQ_ENABLE]) begin
        irq_enable <= (irq_enable & ~strobe_mask[3:0]) | (write_data[3:0] & strobe_mask[3:0]);
      end
    end
  end

  assign counter_clear = {5{write_apply}} & write_hit_q[W_REFUSALS_LOST:W_HITS];

  // RELEASE FIFO
  logic [7:0][30:0] release_entry;
  logic [2:0] release_head;
  logic [2:0] release_tail;
  logic [3:0] release_count;
  logic release_pop;
  logic release_accept;
  logic release_held;             // a popped entry whose response has not yet reached the master
  logic release_restore;

  // The held entry keeps its place until it is delivered, so a push cannot overwrite it.
  assign release_full = (release_count == 4'd8) | ((release_count == 4'd7) & release_held);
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
      end else if (release_restore) begin
        release_head <= release_head - 3'd1;
      end
      release_count <= release_count + {3'b000, release_accept} - {3'b000, release_pop} + {3'b000, release_restore};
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
  logic [3:0] log_tail;
  logic [4:0] log_count;
  logic log_pop;
  logic log_accept;
  logic log_held;
  logic log_restore;

  assign log_accept = log_push & (log_count != 5'd16) & ~((log_count == 5'd15) & log_held);

  always_ff @(posedge clk) begin
    if (rst) begin
      log_tail <= '0;
      log_count <= '0;
    end else begin
      if (log_accept) begin
        log_tail <= log_tail + 4'd1;
      end
      log_count <= log_count + {4'd0, log_accept} - {4'd0, log_pop} + {4'd0, log_restore};
    end
  end

  always_ff @(posedge clk) begin
    if (log_accept) begin
      log_entry_page[log_tail] <= log_page;
      log_entry_size[log_tail] <= log_size;
    end
  end

  // COUNTERS
  // Hits, misses, retries, recompactions and lost refusals, in that order. Each counter adds at
  // most 4 a cycle to its low nibble, and a carry out of it moves the upper nibbles on through
  // flags that say a nibble is all ones. The flags lag their nibble by a cycle, which is safe
  // because two carries out of the low nibble are at least three cycles apart.
  logic [4:0][2:0] event_step;
  logic [4:0][31:0] event_count;
  logic [4:0][7:1] nibble_full;
  logic [4:0] rst_count;          // copies of the core reset for the counters, a cycle late

  always_ff @(posedge clk) begin
    rst_count <= {5{rst}};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      event_step <= '0;
    end else begin
      event_step <= {count_bits(refusals_lost), {2'b00, commit_event}, count_bits(ev_retry), count_bits(ev_miss), count_bits(ev_hit)};
    end
  end

  always_ff @(posedge clk) begin
    for (int counter = 0; counter < 5; counter++) begin
      logic [4:0] low_sum;
      logic [7:1] carry;
      low_sum = {1'b0, event_count[counter][3:0]} + {2'd0, event_step[counter]};
      carry[1] = low_sum[4];
      for (int part = 2; part < 8; part++) begin
        carry[part] = carry[part - 1] & nibble_full[counter][part - 1];
      end
      if (rst_count[counter] || counter_clear[counter]) begin
        event_count[counter] <= '0;
      end else begin
        event_count[counter][3:0] <= low_sum[3:0];
        for (int part = 1; part < 8; part++) begin
          if (carry[part]) begin
            event_count[counter][4*part +: 4] <= event_count[counter][4*part +: 4] + 4'd1;
          end
        end
      end
      for (int part = 1; part < 8; part++) begin
        nibble_full[counter][part] <= ~rst_count[counter] & (event_count[counter][4*part +: 4] == 4'hF);
      end
    end
  end

  // INTERRUPTS
  // Bits 0 to 2 are set in every cycle in which their condition holds, so clearing one sticks only
  // once the condition has gone. Bit 3 records an event and holds until it is cleared, and a loss
  // in the cycle of the clearing write keeps it set.
  logic [2:0] irq_condition;
  logic [3:0] irq_clear;
  logic refusal_lost;

  assign irq_condition = {frame_wait, log_count != 5'd0, release_count != 4'd0};
  assign refusal_lost = (refusals_lost != 4'd0) | (log_push & ~log_accept);
  assign irq_clear = (write_apply & write_hit_q[W_IRQ_STATUS]) ? (write_data[3:0] & strobe_mask[3:0]) : 4'b0000;

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_status <= '0;
      irq_level <= 1'b0;
    end else begin
      irq_status[2:0] <= (irq_status[2:0] & ~irq_clear[2:0]) | irq_condition;
      irq_status[3] <= (irq_status[3] & ~irq_clear[3]) | refusal_lost;
      irq_level <= |(irq_status & irq_enable);
    end
  end

  // LOST BANKS
  // Bits 0 to 3 record a refusal lost at the full intake of bank 0 to 3, bit 4 a log push that found
  // the log full. LOST_BANKS stays out of mapped() and the hit vectors. Its address is decoded apart
  // in every cycle from the address that the slave holds, so that the change adds its own flops and
  // leaves the gates of the existing decode as they are.
  logic [4:0] lost_event;
  logic [4:0] lost_clear;
  logic [4:0] lost_banks;

  always_ff @(posedge clk) begin
    write_lost_q <= (write_address[15:8] == 8'h00) & (write_word == A_LOST_BANKS);
  end

  assign lost_event = {log_push & ~log_accept, refusals_lost};
  assign lost_clear = (write_apply & write_lost_q) ? (write_data[4:0] & strobe_mask[4:0]) : 5'b00000;

  always_ff @(posedge clk) begin
    if (rst) begin
      lost_banks <= '0;
    end else begin
      lost_banks <= (lost_banks & ~lost_clear) | lost_event;
    end
  end

  // FIFO HEADS
  // The head entries of the release FIFO and the retry log are registered, each with its valid,
  // so that a read takes a snapshot that is one cycle old and consistent. A read pops only what
  // its snapshot showed, and reads are several cycles apart.
  logic release_head_valid;
  logic [30:0] release_head_base;
  logic log_head_valid;
  logic [33:0] log_head_page;
  logic [6:0] log_head_size;

  always_ff @(posedge clk) begin
    if (rst) begin
      release_head_valid <= 1'b0;
      log_head_valid <= 1'b0;
    end else begin
      release_head_valid <= (release_count != 4'd0) & ~release_pop;
      log_head_valid <= (log_count != 5'd0) & ~log_pop;
    end
  end

  // The log head is also kept one-hot, so that its entry is picked by an AND-OR select.
  logic [15:0] log_head_select;
  logic [33:0] log_pick_page;
  logic [6:0] log_pick_size;

  always_ff @(posedge clk) begin
    if (rst) begin
      log_head_select <= 16'd1;
    end else if (log_pop) begin
      log_head_select <= {log_head_select[14:0], log_head_select[15]};
    end else if (log_restore) begin
      log_head_select <= {log_head_select[0], log_head_select[15:1]};
    end
  end

  always_ff @(posedge clk) begin
    release_head_base <= release_entry[release_head];
    log_head_page <= log_pick_page;
    log_head_size <= log_pick_size;
  end

  always_comb begin
    log_pick_page = '0;
    log_pick_size = '0;
    for (int entry = 0; entry < 16; entry++) begin
      log_pick_page = log_pick_page | (log_entry_page[entry] & {34{log_head_select[entry]}});
      log_pick_size = log_pick_size | (log_entry_size[entry] & {7{log_head_select[entry]}});
    end
  end

  // READ HANDSHAKE FROM CLK_AXI
  // Like a write, a read is decoded in the cycle that sees it and its value taken in the next.
  logic read_seen;
  logic read_start;
  logic read_stage;
  logic read_apply;
  logic [5:0] read_word;
  logic read_mapped;
  logic read_mapped_q;
  logic [16:0] read_hit;
  logic [16:0] read_hit_q;
  logic [16:0][31:0] read_source;
  logic [31:0] read_value;
  logic [6:0] status_value;
  logic read_lost_q;              // the held address is LOST_BANKS

  assign read_start = (read_request != read_seen) & ~read_stage & ~rst_axi_q[1];
  assign read_apply = read_stage;
  assign read_word = read_address[7:2];
  assign read_mapped = mapped(read_address[15:2]);
  assign status_value = {frame_wait, log_count != 5'd0, release_count != 4'd0, free_count == 4'd0, engine_busy, rail_isolated, sweep_done};
  assign release_pop = read_apply & read_hit_q[5] & release_head_valid;
  assign log_pop = read_apply & read_hit_q[9] & log_head_valid;

  // DELIVERY OF POPPED ENTRIES
  // A popped RELEASE or LOG_INFO entry is held until its response has transferred to a master
  // that was out of reset, and an AXI reset before that puts it back at the head. The master
  // resets at the pin, which the slave sees through three stages, so a transfer counts only once
  // the synchronized reset is still low two clk_axi edges after it. The clocks' edges coincide,
  // so the slave's level and the reset are sampled here with no synchronizer.
  logic read_open_q;
  logic rst_axi_seen_q;
  logic response_left;
  logic [3:0] response_age;       // a response left 1, 2, 3 or 4 cycles ago
  logic delivered;

  assign response_left = read_open_q & ~read_open & ~rst_axi_seen_q;
  assign delivered = response_age[3] & ~rst_axi;
  assign release_restore = release_held & rst_axi_seen_q;
  assign log_restore = log_held & rst_axi_seen_q;

  always_ff @(posedge clk) begin
    read_open_q <= read_open;
    rst_axi_seen_q <= rst_axi;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      response_age <= '0;
      release_held <= 1'b0;
      log_held <= 1'b0;
    end else begin
      response_age <= {response_age[2:0], response_left};
      if (release_pop) begin
        release_held <= 1'b1;
      end else if (delivered | release_restore) begin
        release_held <= 1'b0;
      end
      if (log_pop) begin
        log_held <= 1'b1;
      end else if (delivered | log_restore) begin
        log_held <= 1'b0;
      end
    end
  end

  always_comb begin
    read_hit[0] = read_word == A_ID;
    read_hit[1] = read_word == A_STATUS;
    read_hit[2] = read_word == A_MDT_BASE_LO;
    read_hit[3] = read_word == A_MDT_BASE_HI;
    read_hit[4] = read_word == A_FREE_COUNT;
    read_hit[5] = read_word == A_RELEASE;
    read_hit[6] = read_word == A_PAGE_HI;
    read_hit[7] = read_word == A_LOG_COUNT;
    read_hit[8] = read_word == A_LOG_PAGE;
    read_hit[9] = read_word == A_LOG_INFO;
    read_hit[10] = read_word == A_HITS;
    read_hit[11] = read_word == A_MISSES;
    read_hit[12] = read_word == A_RETRIES;
    read_hit[13] = read_word == A_RECOMPACTIONS;
    read_hit[14] = read_word == A_IRQ_STATUS;
    read_hit[15] = read_word == A_IRQ_ENABLE;
    read_hit[16] = read_word == A_REFUSALS_LOST;
    read_hit = read_hit & {17{read_mapped}};
  end

  // Write-only registers read as 0.
  always_comb begin
    read_source[0] = ID_VALUE;
    read_source[1] = {25'd0, status_value};
    read_source[2] = {mdt_base[31:5], 5'd0};
    read_source[3] = {24'd0, mdt_base[39:32]};
    read_source[4] = {28'd0, free_count};
    read_source[5] = release_head_valid ? {1'b1, release_head_base} : 32'd0;
    read_source[6] = {30'd0, page_hi};
    read_source[7] = {27'd0, log_count};
    read_source[8] = log_head_valid ? log_head_page[31:0] : 32'd0;
    read_source[9] = log_head_valid ? {1'b1, 16'd0, log_head_size, 6'd0, log_head_page[33:32]} : 32'd0;
    read_source[10] = event_count[0];
    read_source[11] = event_count[1];
    read_source[12] = event_count[2];
    read_source[13] = event_count[3];
    read_source[14] = {28'd0, irq_status};
    read_source[15] = {28'd0, irq_enable};
    read_source[16] = event_count[4];
    read_value = '0;
    for (int source = 0; source < 17; source++) begin
      read_value = read_value | (read_source[source] & {32{read_hit_q[source]}});
    end
    // No hit bit is set for LOST_BANKS, so its bits can take the value over.
    if (read_lost_q) begin
      read_value[4:0] = lost_banks;
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      read_hit_q <= read_hit;
      read_mapped_q <= read_mapped;
    end
  end

  always_ff @(posedge clk) begin
    read_lost_q <= (read_address[15:8] == 8'h00) & (read_word == A_LOST_BANKS);
  end

  always_ff @(posedge clk) begin
    if (rst | rst_axi) begin
      read_seen <= 1'b0;
      read_stage <= 1'b0;
      read_done <= 1'b0;
      read_error <= 1'b0;
    end else begin
      if (read_start) begin
        read_seen <= read_request;
        read_stage <= 1'b1;
      end
      if (read_apply) begin
        read_stage <= 1'b0;
        read_done <= read_seen;
        read_error <= ~(read_mapped_q | read_lost_q);
      end
    end
  end

  // The slave takes the data in every cycle of a read, so it is reset with the slave, through the
  // copy of the AXI reset. Both resets are asserted together at power-up.
  always_ff @(posedge clk) begin
    if (rst_axi_q[2]) begin
      read_data <= '0;
    end else if (read_apply) begin
      read_data <= read_value;
    end
  end

endmodule
