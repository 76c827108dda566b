// Output FIFO from clk_core to clk_dac with a session handshake in place of a common reset.
module cfr_out_fifo (
  // write side (clk_core)
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        enable,
  input  logic [31:0] sample_data,
  input  logic        sample_valid,
  output logic        discard,             // one strobe per sample dropped while enabled
  output logic        overflow,            // one strobe per overflow
  output logic        underflow,           // one strobe per reader underflow
  output logic        running,
  // read side (clk_dac)
  input  logic        clk_dac,
  input  logic        rst_dac_n,
  output logic [31:0] pd_data,
  output logic        pd_valid
);

  localparam int          START_LEVEL = 4;
  localparam logic [1:0]  SETTLE_CYCLES = 2'd3;

  // WRITE SIDE STATE
  typedef enum logic [1:0] {
    WRITE_DRAIN,
    WRITE_IDLE,
    WRITE_OFFER,
    WRITE_STREAM
  } write_state_t;

  write_state_t write_state;
  logic [1:0]   settle_count;
  logic         session;
  logic [4:0]   write_pointer;             // binary, no reset
  logic [4:0]   write_gray;                // no reset
  logic [31:0]  storage [16];              // no reset

  logic         reader_ready_seen;
  logic         underflow_seen;
  logic         underflow_seen_last;
  logic [4:0]   read_gray_seen;
  logic [4:0]   read_pointer_seen;
  logic         full;
  logic         write_now;

  // READ SIDE STATE
  typedef enum logic [2:0] {
    READ_IDLE,
    READ_CLEAR,
    READ_FILL,
    READ_RUN,
    READ_STOP
  } read_state_t;

  read_state_t  read_state;
  logic [1:0]   clear_count;
  logic         reader_ready;
  logic         underflow_flag;
  logic [4:0]   read_pointer;              // binary, no reset
  logic [4:0]   read_gray;                 // no reset

  logic         session_seen;
  logic [4:0]   write_gray_seen;
  logic [4:0]   write_pointer_seen;
  logic [4:0]   level;
  logic         empty;

  // CROSSINGS INTO CLK_CORE
  // The reader-ready synchronizer resets to 1, so that after a core reset the writer waits to see
  // the reader idle before it clears the write pointer.
  cfr_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_sync_reader_ready (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (reader_ready),
    .q     (reader_ready_seen)
  );

  cfr_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_sync_underflow (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (underflow_flag),
    .q     (underflow_seen)
  );

  cfr_sync #(.WIDTH(5), .RESET_VALUE(5'd0)) u_sync_read_pointer (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (read_gray),
    .q     (read_gray_seen)
  );

  // CROSSINGS INTO CLK_DAC
  // The session synchronizer resets to 1, so that the read pointer is held through a reader reset
  // and cleared only once the writer is seen out of its stream.
  cfr_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_sync_session (
    .clk   (clk_dac),
    .rst_n (rst_dac_n),
    .d     (session),
    .q     (session_seen)
  );

  cfr_sync #(.WIDTH(5), .RESET_VALUE(5'd0)) u_sync_write_pointer (
    .clk   (clk_dac),
    .rst_n (rst_dac_n),
    .d     (write_gray),
    .q     (write_gray_seen)
  );

  // WRITER VIEW OF THE LEVEL
  assign read_pointer_seen = gray_to_binary(read_gray_seen);
  assign full = (write_pointer[4] != read_pointer_seen[4]) & (write_pointer[3:0] == read_pointer_seen[3:0]);
  assign write_now = (write_state == WRITE_STREAM) & sample_valid & reader_ready_seen & enable & ~full;

  // WRITER STATE MACHINE
  // The reset state is DRAIN, not IDLE: the write pointer keeps its value through a core reset and
  // is cleared only after the reader is seen idle, so the reader never sees it jump.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_state  <= WRITE_DRAIN;
      settle_count <= 2'd0;
      session      <= 1'b0;
    end else begin
      case (write_state)
        WRITE_DRAIN: begin
          if (!reader_ready_seen) begin
            write_state  <= WRITE_IDLE;
            settle_count <= 2'd0;
          end
        end
        WRITE_IDLE: begin
          if (settle_count != SETTLE_CYCLES) begin
            settle_count <= settle_count + 2'd1;
          end else if (enable) begin
            write_state <= WRITE_OFFER;
            session     <= 1'b1;
          end
        end
        WRITE_OFFER: begin
          if (!enable) begin
            write_state <= WRITE_DRAIN;
            session     <= 1'b0;
          end else if (reader_ready_seen) begin
            write_state <= WRITE_STREAM;
          end
        end
        WRITE_STREAM: begin
          if (!enable || !reader_ready_seen || (sample_valid && full)) begin
            write_state <= WRITE_DRAIN;
            session     <= 1'b0;
          end
        end
      endcase
    end
  end

  // WRITE POINTER AND STORAGE
  always_ff @(posedge clk_core) begin
    if (write_state == WRITE_DRAIN && !reader_ready_seen) begin
      write_pointer <= 5'd0;
      write_gray    <= 5'd0;
    end else if (write_now) begin
      write_pointer <= write_pointer + 5'd1;
      write_gray    <= binary_to_gray(write_pointer + 5'd1);
    end
  end

  always_ff @(posedge clk_core) begin
    if (write_now) begin
      storage[write_pointer[3:0]] <= sample_data;
    end
  end

  // WRITER STATUS
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      discard             <= 1'b0;
      overflow            <= 1'b0;
      underflow           <= 1'b0;
      underflow_seen_last <= 1'b0;
    end else begin
      discard             <= enable & sample_valid & ~write_now;
      overflow            <= (write_state == WRITE_STREAM) & enable & reader_ready_seen & sample_valid & full;
      underflow           <= underflow_seen & ~underflow_seen_last;
      underflow_seen_last <= underflow_seen;
    end
  end

  assign running = (write_state == WRITE_STREAM);

  // READER LEVEL
  assign write_pointer_seen = gray_to_binary(write_gray_seen);
  assign level = write_pointer_seen - read_pointer;
  assign empty = (write_gray_seen == read_gray);

  // READER STATE MACHINE
  always_ff @(posedge clk_dac or negedge rst_dac_n) begin
    if (!rst_dac_n) begin
      read_state     <= READ_IDLE;
      clear_count    <= 2'd0;
      reader_ready   <= 1'b0;
      underflow_flag <= 1'b0;
      pd_valid       <= 1'b0;
      pd_data        <= 32'd0;
    end else if (!session_seen) begin
      read_state     <= READ_IDLE;
      reader_ready   <= 1'b0;
      underflow_flag <= 1'b0;
      pd_valid       <= 1'b0;
      pd_data        <= 32'd0;
    end else begin
      case (read_state)
        READ_IDLE: begin
          if (write_gray_seen == 5'd0) begin
            read_state  <= READ_CLEAR;
            clear_count <= 2'd0;
          end
        end
        READ_CLEAR: begin
          if (write_gray_seen != 5'd0) begin
            read_state <= READ_IDLE;
          end else if (clear_count != SETTLE_CYCLES) begin
            clear_count <= clear_count + 2'd1;
          end else begin
            read_state   <= READ_FILL;
            reader_ready <= 1'b1;
          end
        end
        READ_FILL: begin
          if (level >= 5'(START_LEVEL)) begin
            read_state <= READ_RUN;
            pd_valid   <= 1'b1;
            pd_data    <= storage[read_pointer[3:0]];
          end
        end
        READ_RUN: begin
          if (empty) begin
            read_state     <= READ_STOP;
            reader_ready   <= 1'b0;
            underflow_flag <= 1'b1;
            pd_valid       <= 1'b0;
            pd_data        <= 32'd0;
          end else begin
            pd_data <= storage[read_pointer[3:0]];
          end
        end
        default: begin
        end
      endcase
    end
  end

  // READ POINTER
  // Cleared while the session is seen low, and again before a new session starts; the read
  // pointer keeps its value through a reader reset because the session synchronizer resets high.
  always_ff @(posedge clk_dac) begin
    if (!session_seen || read_state == READ_CLEAR) begin
      read_pointer <= 5'd0;
      read_gray    <= 5'd0;
    end else if ((read_state == READ_FILL && level >= 5'(START_LEVEL)) || (read_state == READ_RUN && !empty)) begin
      read_pointer <= read_pointer + 5'd1;
      read_gray    <= binary_to_gray(read_pointer + 5'd1);
    end
  end

  // GRAY CODE
  function automatic logic [4:0] binary_to_gray(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] gray_to_binary(input logic [4:0] value);
    logic [4:0] result;
    result[4] = value[4];
    for (int bit_index = 3; bit_index >= 0; bit_index--) begin
      result[bit_index] = result[bit_index + 1] ^ value[bit_index];
    end
    return result;
  endfunction

endmodule
