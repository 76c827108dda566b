// Core-domain control, status and coefficient registers behind the register bridge.
module cfr_core_regs (
  input  logic         clk_core,           // control group, always-enabled gate
  input  logic         clk_taps,           // gated by taps_write
  input  logic         clk_ring,           // gated by ring_write
  input  logic         rst_n,
  // access from the bridge
  input  logic         access,
  input  logic         access_we,
  input  logic [11:0]  access_address,
  input  logic [31:0]  access_wdata,
  output logic         access_done,
  output logic [31:0]  access_rdata,
  // clock gate enables
  output logic         taps_write,
  output logic         ring_write,
  // control
  output logic         enable,
  output logic         cancel_enable,
  output logic         capture_run,
  output logic         capture_clear,
  // coefficients
  output logic [383:0] taps,
  output logic [127:0] ring_t2,
  output logic [67:0]  ring_tk,
  // pulse table
  output logic         table_write,
  output logic [8:0]   table_address,
  output logic [31:0]  table_data,
  // status and events
  input  logic         cpg_idle,
  input  logic         underrun,
  input  logic         peak_started,
  input  logic         peak_dropped,
  input  logic         fifo_discard,
  input  logic         fifo_overflow,
  input  logic         fifo_underflow,
  input  logic         fifo_running,
  input  logic         capture_wrapped,
  input  logic [10:0]  capture_pointer,
  input  logic         delay_filled,
  input  logic [7:0]   delay_depth
);

  localparam logic [15:0] RING_T_RESET  = 16'hFFFF;
  localparam logic [31:0] RING_T2_RESET = 32'hFFFE_0001;
  localparam logic [16:0] RING_TK_RESET = 17'h0_9B73;
  localparam logic [15:0] TK_SCALE      = 16'd19898;

  // ACCESS SEQUENCER
  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_DECODE,
    ACCESS_RESPOND,
    ACCESS_MULTIPLY
  } access_state_t;

  access_state_t access_state;
  logic        local_we;
  logic [11:0] local_address;
  logic [31:0] local_wdata;
  logic [31:0] read_data;
  logic [3:0]  step_count;
  logic        ring_write_pending;

  logic        select_control;
  logic        select_ring;
  logic        select_taps;
  logic        select_table;
  logic        decoding;
  logic        control_write;
  logic        status_write;
  logic        count_clear;
  logic        table_request;
  logic        table_refused;
  logic        ring_start;

  // REGISTERS
  logic        pulse_write_error;
  logic        overflow_sticky;
  logic        underflow_sticky;
  logic [15:0] underrun_count;
  logic [15:0] peak_count;
  logic [15:0] drop_count;
  logic [15:0] discard_count;
  logic [15:0] tap   [24];                 // clk_taps
  logic [15:0] ring_t  [4];                // clk_ring
  logic [31:0] ring_t2_entry [4];          // clk_ring
  logic [16:0] ring_tk_entry [4];          // clk_ring

  // RING PRODUCTS
  logic [15:0] multiplier;
  logic [15:0] ring_value;
  logic [31:0] square_product;
  logic [16:0] scaled_product;             // bits 31:15 of T*19898
  logic [16:0] square_sum;
  logic [16:0] scaled_sum;

  // ADDRESS DECODE
  assign select_control = (local_address[11:3] == 9'h000);
  assign select_ring    = (local_address[11:2] == 10'h008);
  assign select_taps    = (local_address[11:5] == 7'h02) & (local_address[4:0] < 5'd24);
  assign select_table   = (local_address[11:9] == 3'b001);

  assign decoding       = access & (access_state == ACCESS_DECODE);
  assign control_write  = decoding & local_we & select_control & (local_address[2:0] == 3'd0);
  assign status_write   = decoding & local_we & select_control & (local_address[2:0] == 3'd1);
  assign count_clear    = decoding & local_we & select_control;
  assign table_request  = decoding & local_we & select_table;
  assign table_refused  = table_request & cancel_enable;
  assign ring_start     = decoding & local_we & select_ring;

  assign taps_write     = decoding & local_we & select_taps;
  assign table_write    = table_request & ~cancel_enable & cpg_idle;
  assign table_address  = local_address[8:0];
  assign table_data     = local_wdata;

  always_comb begin
    access_done = 1'b0;
    if (access) begin
      case (access_state)
        ACCESS_DECODE: begin
          if (!local_we) begin
            access_done = 1'b0;
          end else if (select_table) begin
            access_done = cancel_enable | cpg_idle;
          end else if (select_ring) begin
            access_done = 1'b0;
          end else begin
            access_done = 1'b1;
          end
        end
        ACCESS_RESPOND: begin
          access_done = 1'b1;
        end
        ACCESS_MULTIPLY: begin
          access_done = ring_write_pending;
        end
        default: begin
          access_done = 1'b0;
        end
      endcase
    end
  end

  assign access_rdata = read_data;

  // SEQUENCER
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      access_state       <= ACCESS_IDLE;
      step_count         <= 4'd0;
      ring_write_pending <= 1'b0;
    end else if (!access) begin
      access_state       <= ACCESS_IDLE;
      ring_write_pending <= 1'b0;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          access_state <= ACCESS_DECODE;
        end
        ACCESS_DECODE: begin
          if (!local_we) begin
            access_state <= ACCESS_RESPOND;
          end else if (ring_start) begin
            access_state <= ACCESS_MULTIPLY;
            step_count   <= 4'd15;
          end else if (access_done) begin
            access_state <= ACCESS_IDLE;
          end
        end
        ACCESS_MULTIPLY: begin
          if (!ring_write_pending) begin
            step_count         <= step_count - 4'd1;
            ring_write_pending <= (step_count == 4'd0);
          end else begin
            access_state       <= ACCESS_IDLE;
            ring_write_pending <= 1'b0;
          end
        end
        default: begin
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // LOCAL COPY OF THE ACCESS
  // The bridge holds address and data in clk_reg flops; they are copied once into this domain so
  // that decode and write logic start from local flops.
  always_ff @(posedge clk_core) begin
    if (access && access_state == ACCESS_IDLE) begin
      local_we      <= access_we;
      local_address <= access_address;
      local_wdata   <= access_wdata;
    end
  end

  // READ DATA
  // Cleared between accesses, so that a write returns zero.
  always_ff @(posedge clk_core) begin
    if (access_state == ACCESS_IDLE) begin
      read_data <= 32'd0;
    end else if (decoding && !local_we) begin
      if (select_control) begin
        case (local_address[2:0])
          3'd0: read_data <= {29'd0, capture_run, cancel_enable, enable};
          3'd1: read_data <= {25'd0, delay_filled, capture_wrapped, fifo_running, underflow_sticky, overflow_sticky, pulse_write_error, cpg_idle};
          3'd2: read_data <= {16'd0, underrun_count};
          3'd3: read_data <= {16'd0, peak_count};
          3'd4: read_data <= {16'd0, drop_count};
          3'd5: read_data <= {16'd0, discard_count};
          3'd6: read_data <= {24'd0, delay_depth};
          default: read_data <= {21'd0, capture_pointer};
        endcase
      end else if (select_ring) begin
        read_data <= {16'd0, ring_t[local_address[1:0]]};
      end else if (select_taps) begin
        read_data <= {16'd0, tap[local_address[4:0]]};
      end
    end
  end

  // CTRL
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      enable        <= 1'b0;
      cancel_enable <= 1'b0;
      capture_run   <= 1'b0;
      capture_clear <= 1'b0;
    end else begin
      capture_clear <= 1'b0;
      if (control_write) begin
        enable        <= local_wdata[0];
        cancel_enable <= local_wdata[1];
        capture_run   <= local_wdata[2];
        capture_clear <= local_wdata[2] & ~capture_run;
      end
    end
  end

  // STATUS
  // A new event wins over a write-one-to-clear in the same cycle.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      pulse_write_error <= 1'b0;
      overflow_sticky   <= 1'b0;
      underflow_sticky  <= 1'b0;
    end else begin
      if (table_refused) begin
        pulse_write_error <= 1'b1;
      end else if (status_write && local_wdata[1]) begin
        pulse_write_error <= 1'b0;
      end

      if (fifo_overflow) begin
        overflow_sticky <= 1'b1;
      end else if (status_write && local_wdata[2]) begin
        overflow_sticky <= 1'b0;
      end

      if (fifo_underflow) begin
        underflow_sticky <= 1'b1;
      end else if (status_write && local_wdata[3]) begin
        underflow_sticky <= 1'b0;
      end
    end
  end

  // EVENT COUNTERS
  // A write clears the counter, and an event in that same cycle is not counted.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      underrun_count <= 16'd0;
      peak_count     <= 16'd0;
      drop_count     <= 16'd0;
      discard_count  <= 16'd0;
    end else begin
      underrun_count <= count_next(underrun_count, underrun, count_clear && local_address[2:0] == 3'd2);
      peak_count     <= count_next(peak_count, peak_started, count_clear && local_address[2:0] == 3'd3);
      drop_count     <= count_next(drop_count, peak_dropped, count_clear && local_address[2:0] == 3'd4);
      discard_count  <= count_next(discard_count, fifo_discard, count_clear && local_address[2:0] == 3'd5);
    end
  end

  function automatic logic [15:0] count_next(input logic [15:0] count, input logic event_strobe, input logic clear);
    if (clear) begin
      return 16'd0;
    end else if (event_strobe && count != 16'hFFFF) begin
      return count + 16'd1;
    end
    return count;
  endfunction

  // SHAPER TAPS
  always_ff @(posedge clk_taps or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 24; index++) begin
        tap[index] <= 16'd0;
      end
    end else begin
      for (int index = 0; index < 24; index++) begin
        if (local_address[4:0] == 5'(index)) begin
          tap[index] <= local_wdata[15:0];
        end
      end
    end
  end

  always_comb begin
    for (int index = 0; index < 24; index++) begin
      taps[16 * index +: 16] = tap[index];
    end
  end

  // RING TABLE PRODUCTS
  // T*T and T*19898 are formed by shift and add over 16 cycles, one bit of T a cycle, and the
  // three values of the entry are then written on one gated edge.
  assign square_sum = {1'b0, square_product[31:16]} + (multiplier[0] ? {1'b0, ring_value} : 17'd0);
  assign scaled_sum = {1'b0, scaled_product[16:1]} + (multiplier[0] ? {1'b0, TK_SCALE} : 17'd0);

  always_ff @(posedge clk_core) begin
    if (ring_start) begin
      multiplier     <= local_wdata[15:0];
      ring_value     <= local_wdata[15:0];
      square_product <= 32'd0;
      scaled_product <= 17'd0;
    end else if (access_state == ACCESS_MULTIPLY && !ring_write_pending) begin
      multiplier     <= multiplier >> 1;
      square_product <= {square_sum, square_product[15:1]};
      scaled_product <= scaled_sum;
    end
  end

  assign ring_write = access & (access_state == ACCESS_MULTIPLY) & ring_write_pending;

  // RING TABLE
  always_ff @(posedge clk_ring or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 4; index++) begin
        ring_t[index]        <= RING_T_RESET;
        ring_t2_entry[index] <= RING_T2_RESET;
        ring_tk_entry[index] <= RING_TK_RESET;
      end
    end else begin
      for (int index = 0; index < 4; index++) begin
        if (local_address[1:0] == 2'(index)) begin
          ring_t[index]        <= ring_value;
          ring_t2_entry[index] <= square_product;
          ring_tk_entry[index] <= scaled_product;
        end
      end
    end
  end

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      ring_t2[32 * index +: 32] = ring_t2_entry[index];
      ring_tk[17 * index +: 17] = ring_tk_entry[index];
    end
  end

endmodule
