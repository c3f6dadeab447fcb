// Recompaction engine, the whole switched domain: size fetch, page read, repack and page write.
module ptu_rc_engine (
  input  logic         clk,
  input  logic         rst,

  // JOB
  input  logic         start,
  input  logic [2:0]   old_code,
  input  logic [63:0]  bitmap,
  input  logic [4:0]   exceptions,
  input  logic [7:0]   read_beats,
  input  logic [6:0]   refused_size,

  // LINE SIZES
  input  logic         size_valid,
  output logic         size_ready,
  input  logic [5:0]   size_line,
  input  logic [6:0]   size_bytes,

  // PAGE READ
  input  logic         read_valid,
  output logic         read_ready,
  input  logic [255:0] read_data,

  // PAGE WRITE
  output logic         write_request,
  output logic [2:0]   new_code,
  input  logic         write_go,
  output logic         data_valid,
  input  logic         data_ready,
  output logic [255:0] data
);

  typedef enum logic [2:0] {
    E_IDLE,
    E_COLLECT,
    E_CODE,
    E_SETUP,
    E_REQUEST,
    E_WRITE
  } engine_state_t;

  engine_state_t state;
  logic [63:0] size_seen;
  logic [63:0] size_seen_next;
  logic [6:0] size_largest;
  logic [7:0] read_count;
  logic [7:0] read_last;          // count of the last page-read beat
  logic size_take;
  logic read_take;

  // Both readies are flops, since they leave the domain through a clamp. A size record is
  // registered before it is counted, so size_ready stays up for one cycle after the last
  // record, when the compressor has nothing more to send.
  logic size_taken;
  logic [5:0] size_taken_line;
  logic [6:0] size_taken_bytes;

  assign size_take = size_valid & size_ready;
  assign read_take = read_valid & read_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      size_taken <= 1'b0;
    end else begin
      size_taken <= size_take;
    end
  end

  always_ff @(posedge clk) begin
    if (size_take) begin
      size_taken_line <= size_line;
      size_taken_bytes <= size_bytes;
    end
  end

  always_comb begin
    size_seen_next = size_seen;
    if (size_taken) begin
      size_seen_next[size_taken_line] = 1'b1;
    end
  end

  // NEW SLOT CODE
  // The smallest code that holds every line and the refused write, and at least one above the
  // old code. Sizes above 64 B cannot occur and take code 7. The code of the largest line is
  // registered as the sizes come in, and the floor from the job once at its start.
  function automatic logic [2:0] code_for(input logic [6:0] bytes);
    if (bytes == 7'd0) begin
      return 3'd0;
    end else if (bytes > 7'd64) begin
      return 3'd7;
    end
    return 3'((bytes - 7'd1) >> 3);
  endfunction

  logic [2:0] code_largest;
  logic [2:0] code_floor;
  logic [2:0] code_refused;
  logic [2:0] code_above;

  assign code_refused = code_for(refused_size);
  assign code_above = (old_code == 3'd7) ? 3'd7 : old_code + 3'd1;

  always_ff @(posedge clk) begin
    code_largest <= code_for(size_largest);
    if (start) begin
      code_floor <= (code_refused > code_above) ? code_refused : code_above;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_last <= read_beats - 8'd1;
    end
  end

  // SEQUENCE
  // The phases that steer wide or outgoing signals are kept as flags of their own, so that no
  // decode of the state reaches them.
  logic collecting;
  logic collecting_address;       // a copy of collecting for the page-buffer address select
  logic writing;
  logic [1:0] setup_count;        // the aligner builds its tables for the new code before it starts
  logic aligner_start;
  logic aligner_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= E_IDLE;
      new_code <= '0;
      setup_count <= '0;
      collecting <= 1'b0;
      collecting_address <= 1'b0;
      write_request <= 1'b0;
      writing <= 1'b0;
      aligner_start <= 1'b0;
      size_ready <= 1'b0;
      read_ready <= 1'b0;
    end else begin
      aligner_start <= 1'b0;
      case (state)
        E_IDLE: begin
          if (start) begin
            state <= E_COLLECT;
            collecting <= 1'b1;
            collecting_address <= 1'b1;
            size_ready <= 1'b1;
            read_ready <= read_beats != 8'd0;
          end
        end
        E_COLLECT: begin
          if (&size_seen_next) begin
            size_ready <= 1'b0;
          end
          if (read_take && (read_count == read_last)) begin
            read_ready <= 1'b0;
          end
          if (!size_ready && !size_taken && !read_ready) begin
            state <= E_CODE;
            collecting <= 1'b0;
            collecting_address <= 1'b0;
          end
        end
        E_CODE: begin
          new_code <= (code_largest > code_floor) ? code_largest : code_floor;
          setup_count <= '0;
          state <= E_SETUP;
        end
        E_SETUP: begin
          setup_count <= setup_count + 2'd1;
          if (setup_count == 2'd2) begin
            aligner_start <= 1'b1;
            state <= E_REQUEST;
            write_request <= 1'b1;
          end
        end
        E_REQUEST: begin
          if (write_go) begin
            state <= E_WRITE;
            write_request <= 1'b0;
            writing <= 1'b1;
          end
        end
        default: begin
          if (!aligner_busy && !aligner_start && !data_valid) begin
            state <= E_IDLE;
            writing <= 1'b0;
          end
        end
      endcase
    end
  end

  // Sizes and page-read beats are counted under the collecting flag.
  always_ff @(posedge clk) begin
    if (start) begin
      size_seen <= '0;
      size_largest <= '0;
      read_count <= '0;
    end else if (collecting) begin
      size_seen <= size_seen_next;
      if (size_taken && (size_taken_bytes > size_largest)) begin
        size_largest <= size_taken_bytes;
      end
      if (read_take) begin
        read_count <= read_count + 8'd1;
      end
    end
  end

  // PAGE BUFFER
  // Two macros side by side form one 256-bit word. Page-read beats are written in arrival
  // order, and the aligner reads them back once the whole page is in.
  logic aligner_read;
  logic [7:0] aligner_address;
  logic buffer_enable;
  logic [7:0] buffer_address;
  logic [255:0] buffer_data;

  // The address follows the phase of the job, a register, rather than the read handshake.
  assign buffer_enable = read_take | aligner_read;
  assign buffer_address = collecting_address ? read_count : aligner_address;

  ptu_sram u_buffer_low (
    .clk   (clk),
    .ce    (buffer_enable),
    .we    (read_take),
    .addr  (buffer_address),
    .wdata (read_data[127:0]),
    .rdata (buffer_data[127:0])
  );

  ptu_sram u_buffer_high (
    .clk   (clk),
    .ce    (buffer_enable),
    .we    (read_take),
    .addr  (buffer_address),
    .wdata (read_data[255:128]),
    .rdata (buffer_data[255:128])
  );

  // REPACK
  // The aligner keeps the two beats that wait for the port.
  logic beat_valid;
  logic beat_take;

  ptu_rc_aligner u_aligner (
    .clk          (clk),
    .rst          (rst),
    .start        (aligner_start),
    .old_code     (old_code),
    .new_code     (new_code),
    .bitmap       (bitmap),
    .exceptions   (exceptions),
    .read_enable  (aligner_read),
    .read_address (aligner_address),
    .read_data    (buffer_data),
    .beat_valid   (beat_valid),
    .beat_take    (beat_take),
    .beat_data    (data),
    .busy         (aligner_busy)
  );

  assign data_valid = beat_valid & writing;
  assign beat_take = data_valid & data_ready;

endmodule
