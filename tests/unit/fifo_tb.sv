`timescale 1ns / 1ps

module fifo_tb;

  // CLOCKS
  // clk_core runs at 13.333 ns. clk_dac has the same period and starts +phase_ps later; +drift_ps
  // lengthens its period so that the phase sweeps during the run.
  localparam realtime CORE_HALF_RISE = 6.667ns;
  localparam realtime CORE_HALF_FALL = 6.666ns;
  localparam realtime CORE_PERIOD    = 13.333ns;
  localparam realtime MIN_TRANSIT    = 3 * CORE_PERIOD;
  localparam realtime RESET_LENGTH   = 200ns;

  logic clk_core = 1'b0;
  logic clk_dac  = 1'b0;
  int   phase_ps = 0;
  int   drift_ps = 0;
  int   seed     = 1;
  real  dac_stretch = 1.0;

  initial begin
    forever begin
      #(CORE_HALF_RISE) clk_core = 1'b1;
      #(CORE_HALF_FALL) clk_core = 1'b0;
    end
  end

  initial begin
    void'($value$plusargs("phase_ps=%d", phase_ps));
    void'($value$plusargs("drift_ps=%d", drift_ps));
    #(CORE_HALF_RISE);
    #(phase_ps * 1ps);
    forever begin
      clk_dac = 1'b1;
      #((CORE_HALF_FALL + drift_ps * 0.5ps) * dac_stretch);
      clk_dac = 1'b0;
      #((CORE_HALF_RISE + drift_ps * 0.5ps) * dac_stretch);
    end
  end

  // DUT AND RESETS
  logic        rst_core_pin_n = 1'b0;
  logic        rst_dac_pin_n  = 1'b0;
  logic        rst_core_n;
  logic        rst_dac_n;
  logic        enable = 1'b0;
  logic [31:0] sample_data = 32'd0;
  logic        sample_valid = 1'b0;
  logic        discard;
  logic        overflow;
  logic        underflow;
  logic        running;
  logic [31:0] pd_data;
  logic        pd_valid;

  cfr_reset_sync u_reset_core (
    .clk         (clk_core),
    .rst_async_n (rst_core_pin_n),
    .test_mode   (1'b0),
    .rst_n       (rst_core_n)
  );

  cfr_reset_sync u_reset_dac (
    .clk         (clk_dac),
    .rst_async_n (rst_dac_pin_n),
    .test_mode   (1'b0),
    .rst_n       (rst_dac_n)
  );

  cfr_out_fifo dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .enable       (enable),
    .sample_data  (sample_data),
    .sample_valid (sample_valid),
    .discard      (discard),
    .overflow     (overflow),
    .underflow    (underflow),
    .running      (running),
    .clk_dac      (clk_dac),
    .rst_dac_n    (rst_dac_n),
    .pd_data      (pd_data),
    .pd_valid     (pd_valid)
  );

  // ERROR COUNT
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("%0t ERROR %s", $realtime, message);
  endtask

  // STIMULUS
  // Inputs change on the falling edge of clk_core. Every sample carries its own cycle number, so
  // the reader side can tell loss, repetition and stale entries apart.
  logic [31:0] sequence_number = 32'd1;

  always @(negedge clk_core) begin
    sample_data     <= sequence_number;
    sequence_number <= sequence_number + 32'd1;
  end

  // WRITER MONITOR
  realtime     write_time [logic [31:0]];
  logic [31:0] session_first = 32'd0;
  int          session_writes = 0;
  logic        session_pending = 1'b0;
  int          offered = 0;
  int          written = 0;
  int          discards = 0;
  int          overflows = 0;
  int          underflows = 0;

  always @(posedge clk_core) begin
    if (rst_core_n && enable && sample_valid) begin
      offered++;
    end
    if (dut.write_state == dut.WRITE_OFFER) begin
      session_pending = 1'b1;
    end
    if (dut.write_now) begin
      if (session_pending) begin
        session_first   = sample_data;
        session_writes  = 0;
        session_pending = 1'b0;
      end
      write_time[sample_data] = $realtime;
      written++;
      session_writes++;
    end
    if (discard) begin
      discards++;
    end
    if (overflow) begin
      overflows++;
    end
    if (underflow) begin
      underflows++;
    end
  end

  // READER MONITOR
  // Sampled at the falling edge of clk_dac, where the registered outputs are settled. The transit
  // runs from the clk_core edge that wrote a word to the clk_dac edge that put it on pd_data.
  realtime     dac_edge = 0;

  always @(posedge clk_dac) begin
    dac_edge = $realtime;
  end

  logic        last_valid = 1'b0;
  logic [31:0] last_word = 32'd0;
  int          starts = 0;
  int          words = 0;
  realtime     shortest_transit = 1s;

  always @(negedge clk_dac) begin
    if (!pd_valid && pd_data != 32'd0) begin
      fail($sformatf("pd_data %08x while pd_valid is low", pd_data));
    end
    if (!rst_dac_n && pd_valid) begin
      fail("pd_valid high during the clk_dac reset");
    end
    if (pd_valid) begin
      words++;
      if (!write_time.exists(pd_data)) begin
        fail($sformatf("word %08x was never written", pd_data));
      end else begin
        if (dac_edge - write_time[pd_data] < shortest_transit) begin
          shortest_transit = dac_edge - write_time[pd_data];
        end
        if (dac_edge - write_time[pd_data] < MIN_TRANSIT) begin
          fail($sformatf("word %08x left %0t after its write", pd_data, dac_edge - write_time[pd_data]));
        end
      end
      if (!last_valid) begin
        starts++;
        if (pd_data != session_first) begin
          fail($sformatf("stream starts at %08x, session starts at %08x", pd_data, session_first));
        end
        if (session_writes < 4) begin
          fail($sformatf("stream starts with %0d words written", session_writes));
        end
        if (dut.level < 5'd3) begin
          fail($sformatf("reader started at level %0d", dut.level + 5'd1));
        end
      end else if (pd_data != last_word + 32'd1) begin
        fail($sformatf("word %08x follows %08x", pd_data, last_word));
      end
      last_word = pd_data;
    end
    last_valid = pd_valid;
  end

  // START RULE
  // The reader must start on the first clk_dac edge at which its synchronized view of the write
  // pointer shows four entries, and not before. The view is decoded here independently.
  logic fill_seen = 1'b0;
  logic start_due = 1'b0;
  logic [4:0] view_count = 5'd0;

  function automatic logic [4:0] gray_decode(input logic [4:0] gray);
    logic [4:0] value;
    value[4] = gray[4];
    for (int bit_index = 3; bit_index >= 0; bit_index--) begin
      value[bit_index] = value[bit_index + 1] ^ gray[bit_index];
    end
    return value;
  endfunction

  always @(negedge clk_dac) begin
    if (fill_seen && pd_valid && !start_due) begin
      fail($sformatf("reader started with %0d entries in view", view_count));
    end
    if (fill_seen && !pd_valid && start_due) begin
      fail("reader did not start with four entries in view");
    end
    fill_seen = rst_dac_n && dut.session_seen && dut.read_state == dut.READ_FILL;
    view_count = gray_decode(dut.write_gray_seen) - dut.read_pointer;
    start_due = (view_count >= 5'd4);
  end

  // WAITS AND CHECKS
  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_stream(input int limit, input string label);
    int waited = 0;
    while (!(pd_valid && last_valid) && waited < limit) begin
      @(negedge clk_core);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%s: no stream after %0d cycles", label, limit));
    end
  endtask

  task automatic expect_steady(input int count, input string label);
    int starts_before = starts;
    int overflows_before = overflows;
    int underflows_before = underflows;
    repeat (count) begin
      @(negedge clk_dac);
      if (!pd_valid) begin
        fail($sformatf("%s: pd_valid fell in steady streaming", label));
        break;
      end
    end
    if (starts != starts_before || overflows != overflows_before || underflows != underflows_before) begin
      fail($sformatf("%s: restart or status event in steady streaming", label));
    end
  endtask

  task automatic expect_stopped(input int limit, input string label);
    int waited = 0;
    while (pd_valid && waited < limit) begin
      @(negedge clk_dac);
      waited++;
    end
    if (pd_valid) begin
      fail($sformatf("%s: pd_valid still high", label));
    end
  endtask

  task automatic check_counts(input string label);
    core_cycles(4);
    if (discards != offered - written) begin
      fail($sformatf("%s: %0d discards counted, %0d samples offered and %0d written", label, discards, offered, written));
    end
  endtask

  // The core reset clears the discard counter's strobe, so the totals restart after it.
  task automatic restart_counts();
    offered  = 0;
    written  = 0;
    discards = 0;
  endtask

  // SEQUENCES
  task automatic sequence_disable();
    @(negedge clk_core);
    enable <= 1'b0;
    expect_stopped(10, "disable");
    core_cycles(20);
    if (running) begin
      fail("disable: writer still running");
    end
    @(negedge clk_core);
    enable <= 1'b1;
    wait_stream(40, "disable restart");
    expect_steady(200, "after disable");
    check_counts("disable");
  endtask

  task automatic sequence_underflow();
    int underflows_before = underflows;
    @(negedge clk_core);
    sample_valid <= 1'b0;
    expect_stopped(30, "underflow");
    core_cycles(20);
    if (underflows != underflows_before + 1) begin
      fail($sformatf("underflow: %0d underflow strobes", underflows - underflows_before));
    end
    @(negedge clk_core);
    sample_valid <= 1'b1;
    wait_stream(40, "underflow restart");
    expect_steady(200, "after underflow");
    check_counts("underflow");
  endtask

  // A slow reader lets the writer fill all 16 entries. At a large stretch the writer's view of
  // the read pointer is exact, so a write into a full FIFO would show as a wrong word.
  task automatic sequence_overflow(input real stretch);
    int overflows_before = overflows;
    int waited = 0;
    dac_stretch = stretch;
    while (overflows == overflows_before && waited < 400) begin
      @(negedge clk_core);
      waited++;
    end
    dac_stretch = 1.0;
    if (overflows != overflows_before + 1) begin
      fail($sformatf("overflow: %0d overflow strobes", overflows - overflows_before));
    end
    expect_stopped(40, "overflow");
    wait_stream(60, "overflow restart");
    expect_steady(200, "after overflow");
    check_counts("overflow");
  endtask

  task automatic sequence_core_reset(input realtime length);
    int overflows_before = overflows;
    rst_core_pin_n <= 1'b0;
    enable         <= 1'b0;
    #(length);
    expect_stopped(1, "core reset");
    @(negedge clk_core);
    rst_core_pin_n <= 1'b1;
    core_cycles(6);
    restart_counts();
    enable <= 1'b1;
    wait_stream(60, "core reset restart");
    expect_steady(200, "after core reset");
    check_counts("core reset");
    if (overflows != overflows_before) begin
      fail("core reset: overflow strobe");
    end
  endtask

  task automatic sequence_dac_reset(input realtime length);
    int overflows_before = overflows;
    int underflows_before = underflows;
    rst_dac_pin_n <= 1'b0;
    #(length);
    if (pd_valid) begin
      fail("dac reset: pd_valid high");
    end
    rst_dac_pin_n <= 1'b1;
    wait_stream(60, "dac reset restart");
    expect_steady(200, "after dac reset");
    check_counts("dac reset");
    if (overflows != overflows_before || underflows != underflows_before) begin
      fail("dac reset: overflow or underflow strobe");
    end
  endtask

  task automatic sequence_both_resets(input realtime length);
    rst_core_pin_n <= 1'b0;
    rst_dac_pin_n  <= 1'b0;
    enable         <= 1'b0;
    #(length);
    @(negedge clk_core);
    rst_core_pin_n <= 1'b1;
    rst_dac_pin_n  <= 1'b1;
    core_cycles(6);
    restart_counts();
    enable <= 1'b1;
    wait_stream(60, "both resets restart");
    expect_steady(200, "after both resets");
    check_counts("both resets");
  endtask

  // MAIN
  initial begin
    int choice;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("fifo_tb: phase %0d ps, drift %0d ps, seed %0d", phase_ps, drift_ps, seed);

    #(RESET_LENGTH);
    @(negedge clk_core);
    rst_core_pin_n <= 1'b1;
    rst_dac_pin_n  <= 1'b1;
    core_cycles(6);
    enable       <= 1'b1;
    sample_valid <= 1'b1;
    wait_stream(60, "first start");
    expect_steady(drift_ps != 0 ? 30000 : 3000, "first stream");
    check_counts("first stream");

    sequence_disable();
    sequence_underflow();
    sequence_overflow(20.0);
    sequence_overflow(1.5);
    sequence_core_reset(RESET_LENGTH);
    sequence_dac_reset(RESET_LENGTH);
    sequence_both_resets(RESET_LENGTH);

    // Random order and timing
    for (int round = 0; round < 24; round++) begin
      core_cycles($urandom_range(1, 40));
      #($urandom_range(0, 13332) * 1ps);
      choice = $urandom_range(0, 5);
      case (choice)
        0: sequence_disable();
        1: sequence_underflow();
        2: sequence_overflow($urandom_range(0, 1) == 0 ? 1.5 : 20.0);
        3: sequence_core_reset(RESET_LENGTH + $urandom_range(0, 100) * 1ns);
        4: sequence_dac_reset(RESET_LENGTH + $urandom_range(0, 100) * 1ns);
        default: sequence_both_resets(RESET_LENGTH + $urandom_range(0, 100) * 1ns);
      endcase
    end

    $display("fifo_tb: %0d words, %0d starts, %0d overflows, %0d underflows, %0d discards, shortest transit %0.3f ns",
             words, starts, overflows, underflows, discards, shortest_transit / 1ns);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #20ms;
    $display("UNIT FAIL: watchdog");
    $finish;
  end

endmodule
