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

  typedef enum logic [1:0] {
    E_IDLE,
    E_COLLECT,
    E_REQUEST,
    E_WRITE
  } engine_state_t;

  engine_state_t state;
  logic [63:0] size_seen;
  logic [63:0] size_seen_next;
  logic [6:0] size_largest;
  logic [7:0] read_count;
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
  // old code. Sizes above 64 B cannot occur and take code 7.
  logic [6:0] size_needed;
  logic [2:0] code_fit;
  logic [2:0] code_above;

  assign size_needed = (refused_size > size_largest) ? refused_size : size_largest;
  assign code_above = (old_code == 3'd7) ? 3'd7 : old_code + 3'd1;

  always_comb begin
    if (size_needed == 7'd0) begin
      code_fit = 3'd0;
    end else if (size_needed > 7'd64) begin
      code_fit = 3'd7;
    end else begin
      code_fit = 3'((size_needed - 7'd1) >> 3);
    end
  end

  // SEQUENCE
  logic aligner_start;
  logic aligner_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= E_IDLE;
      size_seen <= '0;
      size_largest <= '0;
      read_count <= '0;
      new_code <= '0;
      aligner_start <= 1'b0;
      size_ready <= 1'b0;
      read_ready <= 1'b0;
    end else begin
      aligner_start <= 1'b0;
      case (state)
        E_IDLE: begin
          if (start) begin
            state <= E_COLLECT;
            size_seen <= '0;
            size_largest <= '0;
            read_count <= '0;
            size_ready <= 1'b1;
            read_ready <= read_beats != 8'd0;
          end
        end
        E_COLLECT: begin
          size_seen <= size_seen_next;
          if (size_taken && (size_taken_bytes > size_largest)) begin
            size_largest <= size_taken_bytes;
          end
          if (&size_seen_next) begin
            size_ready <= 1'b0;
          end
          if (read_take) begin
            read_count <= read_count + 8'd1;
            if (read_count == read_beats - 8'd1) begin
              read_ready <= 1'b0;
            end
          end
          if (!size_ready && !size_taken && !read_ready) begin
            new_code <= (code_fit > code_above) ? code_fit : code_above;
            aligner_start <= 1'b1;
            state <= E_REQUEST;
          end
        end
        E_REQUEST: begin
          if (write_go) begin
            state <= E_WRITE;
          end
        end
        default: begin
          if (!aligner_busy && !aligner_start && !data_valid) begin
            state <= E_IDLE;
          end
        end
      endcase
    end
  end

  assign write_request = state == E_REQUEST;

  // PAGE BUFFER
  // Two macros side by side form one 256-bit word. Page-read beats are written in arrival
  // order, and the aligner reads them back once the whole page is in.
  logic aligner_read;
  logic [7:0] aligner_address;
  logic buffer_enable;
  logic [7:0] buffer_address;
  logic [255:0] buffer_data;

  assign buffer_enable = read_take | aligner_read;
  assign buffer_address = read_take ? read_count : aligner_address;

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
  logic beat_fire;
  logic [255:0] beat_data;
  logic [1:0] out_count;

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
    .beat_ready   (out_count != 2'd2),
    .beat_valid   (beat_fire),
    .beat_data    (beat_data),
    .busy         (aligner_busy)
  );

  // WRITE BEATS
  // Two entries, so that the decision to assemble a beat depends on registered state only.
  logic [1:0][255:0] out_entry;
  logic out_head;
  logic out_tail;
  logic out_take;

  assign data_valid = (out_count != 2'd0) & (state == E_WRITE);
  assign data = out_entry[out_head];
  assign out_take = data_valid & data_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_count <= '0;
      out_head <= 1'b0;
      out_tail <= 1'b0;
    end else begin
      if (beat_fire) begin
        out_tail <= ~out_tail;
      end
      if (out_take) begin
        out_head <= ~out_head;
      end
      out_count <= out_count + {1'b0, beat_fire} - {1'b0, out_take};
    end
  end

  // Entries are reset so that the data leaving the domain is never unknown.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_entry <= '0;
    end else if (beat_fire) begin
      out_entry[out_tail] <= beat_data;
    end
  end

endmodule
