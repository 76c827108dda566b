`timescale 1ns / 1ps

module bridge_tb;

  // CLOCKS
  localparam realtime CORE_HALF_RISE = 6.667ns;
  localparam realtime CORE_HALF_FALL = 6.666ns;
  localparam realtime REG_HALF       = 25ns;
  localparam realtime RESET_LENGTH   = 200ns;

  int  seed = 1;
  logic clk_core = 1'b0;
  logic clk_reg  = 1'b0;

  initial begin
    forever begin
      #(CORE_HALF_RISE) clk_core = 1'b1;
      #(CORE_HALF_FALL) clk_core = 1'b0;
    end
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    #($urandom_range(0, 49999) * 1ps);
    forever begin
      #(REG_HALF) clk_reg = 1'b1;
      #(REG_HALF) clk_reg = 1'b0;
    end
  end

  // RESETS
  logic rst_core_pin_n = 1'b0;
  logic rst_reg_pin_n  = 1'b0;
  logic rst_core_n;
  logic rst_reg_n;

  cfr_reset_sync u_reset_core (
    .clk         (clk_control),
    .rst_async_n (rst_core_pin_n),
    .test_mode   (1'b0),
    .rst_n       (rst_core_n)
  );

  cfr_reset_sync u_reset_reg (
    .clk         (clk_reg),
    .rst_async_n (rst_reg_pin_n),
    .test_mode   (1'b0),
    .rst_n       (rst_reg_n)
  );

  // REGISTER SUBSYSTEM AS IN THE TOP LEVEL
  logic             clk_control;
  logic             clk_taps;
  logic             clk_ring;
  logic             clk_capture;
  logic             clk_reg_file;
  logic             reg_req = 1'b0;
  logic             reg_we = 1'b0;
  logic [11:0]      reg_addr = 12'd0;
  logic [31:0]      reg_wdata = 32'd0;
  logic [31:0]      reg_rdata;
  logic             reg_ack;
  logic             scratch_write;
  logic             core_start;
  logic             core_ready;
  logic             core_done;
  logic [31:0]      core_rdata;
  logic [3:0]       capture_select;
  logic [8:0]       capture_row;
  logic [3:0][31:0] capture_data;
  logic             capture_stopped;
  logic             access;
  logic             access_we;
  logic [11:0]      access_address;
  logic [31:0]      access_wdata;
  logic             access_done;
  logic [31:0]      access_rdata;
  logic             taps_write;
  logic             ring_write;
  logic             ctrl_enable;
  logic             ctrl_cancel_enable;
  logic             ctrl_capture_run;
  logic             capture_clear;
  logic [383:0]     taps;
  logic [127:0]     ring_t2;
  logic [67:0]      ring_tk;
  logic             table_write;
  logic [8:0]       table_address;
  logic [31:0]      table_data;
  logic [10:0]      capture_pointer;
  logic             capture_wrapped;

  logic             cpg_idle = 1'b1;
  logic             underrun = 1'b0;
  logic             peak_started = 1'b0;
  logic             peak_dropped = 1'b0;
  logic             fifo_discard = 1'b0;
  logic             fifo_overflow = 1'b0;
  logic             fifo_underflow = 1'b0;
  logic             fifo_running = 1'b0;
  logic             delay_filled = 1'b0;
  logic [31:0]      sample_data = 32'd0;

  cfr_clock_gate u_cg_control (.clk(clk_core), .enable(1'b1), .scan_en(1'b0), .gclk(clk_control));
  cfr_clock_gate u_cg_taps (.clk(clk_core), .enable(taps_write), .scan_en(1'b0), .gclk(clk_taps));
  cfr_clock_gate u_cg_ring (.clk(clk_core), .enable(ring_write), .scan_en(1'b0), .gclk(clk_ring));
  cfr_clock_gate u_cg_capture (.clk(clk_core), .enable(1'b1), .scan_en(1'b0), .gclk(clk_capture));
  cfr_clock_gate u_cg_reg_file (.clk(clk_reg), .enable(scratch_write), .scan_en(1'b0), .gclk(clk_reg_file));

  cfr_regs u_regs (
    .clk_reg         (clk_reg),
    .clk_reg_file    (clk_reg_file),
    .rst_n           (rst_reg_n),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .reg_ack         (reg_ack),
    .scratch_write   (scratch_write),
    .core_start      (core_start),
    .core_ready      (core_ready),
    .core_done       (core_done),
    .core_rdata      (core_rdata),
    .capture_select  (capture_select),
    .capture_row     (capture_row),
    .capture_data    (capture_data),
    .capture_stopped (capture_stopped)
  );

  cfr_reg_bridge u_reg_bridge (
    .clk_reg        (clk_reg),
    .rst_reg_n      (rst_reg_n),
    .start          (core_start),
    .start_we       (reg_we),
    .start_address  (reg_addr),
    .start_wdata    (reg_wdata),
    .ready          (core_ready),
    .done           (core_done),
    .done_rdata     (core_rdata),
    .clk_core       (clk_control),
    .rst_core_n     (rst_core_n),
    .access         (access),
    .access_we      (access_we),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata)
  );

  cfr_core_regs u_core_regs (
    .clk_core        (clk_control),
    .clk_taps        (clk_taps),
    .clk_ring        (clk_ring),
    .rst_n           (rst_core_n),
    .access          (access),
    .access_we       (access_we),
    .access_address  (access_address),
    .access_wdata    (access_wdata),
    .access_done     (access_done),
    .access_rdata    (access_rdata),
    .taps_write      (taps_write),
    .ring_write      (ring_write),
    .enable          (ctrl_enable),
    .cancel_enable   (ctrl_cancel_enable),
    .capture_run     (ctrl_capture_run),
    .capture_clear   (capture_clear),
    .taps            (taps),
    .ring_t2         (ring_t2),
    .ring_tk         (ring_tk),
    .table_write     (table_write),
    .table_address   (table_address),
    .table_data      (table_data),
    .cpg_idle        (cpg_idle),
    .underrun        (underrun),
    .peak_started    (peak_started),
    .peak_dropped    (peak_dropped),
    .fifo_discard    (fifo_discard),
    .fifo_overflow   (fifo_overflow),
    .fifo_underflow  (fifo_underflow),
    .fifo_running    (fifo_running),
    .capture_wrapped (capture_wrapped),
    .capture_pointer (capture_pointer),
    .delay_filled    (delay_filled),
    .delay_depth     (8'd47)
  );

  cfr_capture u_capture (
    .clk_core      (clk_capture),
    .rst_core_n    (rst_core_n),
    .scan_en       (1'b0),
    .enable        (ctrl_enable),
    .capture_run   (ctrl_capture_run),
    .capture_clear (capture_clear),
    .sample_data   (sample_data),
    .sample_valid  (1'b1),
    .pointer       (capture_pointer),
    .wrapped       (capture_wrapped),
    .clk_reg       (clk_reg),
    .rst_reg_n     (rst_reg_n),
    .read_select   (capture_select),
    .read_row      (capture_row),
    .read_data     (capture_data),
    .stopped       (capture_stopped)
  );

  // ERROR COUNT
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("%0t ERROR %s", $realtime, message);
  endtask

  // SAMPLE STREAM
  always @(negedge clk_core) begin
    sample_data <= sample_data + 32'd1;
  end

  // REGISTER MODEL
  // The model follows every write that the core performs and every core reset, and the read
  // data expected for a core read is taken from it in the cycle the core samples its registers.
  localparam logic [31:0] ID_VALUE = 32'h0CF2_0001;

  logic [2:0]  model_ctrl;
  logic        model_error;
  logic        model_overflow;
  logic        model_underflow;
  logic [15:0] model_count [4];
  logic [15:0] model_ring [4];
  logic [15:0] model_tap [24];
  logic [31:0] model_scratch;
  logic [31:0] capture_entry [2048];
  logic        capture_known [2048];

  task automatic model_core_reset();
    model_ctrl      = 3'd0;
    model_error     = 1'b0;
    model_overflow  = 1'b0;
    model_underflow = 1'b0;
    for (int index = 0; index < 4; index++) begin
      model_count[index] = 16'd0;
      model_ring[index]  = 16'hFFFF;
    end
    for (int index = 0; index < 24; index++) begin
      model_tap[index] = 16'd0;
    end
  endtask

  function automatic logic [31:0] model_read(input logic [11:0] address);
    logic [31:0] value = 32'd0;
    if (address == 12'h000) value = {29'd0, model_ctrl};
    if (address == 12'h001) value = {25'd0, delay_filled, capture_wrapped, fifo_running, model_underflow, model_overflow, model_error, cpg_idle};
    if (address >= 12'h002 && address <= 12'h005) value = {16'd0, model_count[address - 12'h002]};
    if (address == 12'h006) value = 32'd47;
    if (address == 12'h007) value = {21'd0, capture_pointer};
    if (address == 12'h008) value = ID_VALUE;
    if (address == 12'h009) value = model_scratch;
    if (address >= 12'h020 && address <= 12'h023) value = {16'd0, model_ring[address - 12'h020]};
    if (address >= 12'h040 && address <= 12'h057) value = {16'd0, model_tap[address - 12'h040]};
    return value;
  endfunction

  // HOST ACCESS RECORD
  // One access at a time, as on the real port. "performs" counts how often the core carried it
  // out; a core reset in between allows one more.
  logic        host_active = 1'b0;
  logic        host_core = 1'b0;
  logic        host_we;
  logic [11:0] host_address;
  logic [31:0] host_wdata;
  logic [31:0] host_expected;
  logic        host_expected_known;
  int          host_performs = 0;
  logic        host_reset_since_perform = 1'b0;
  logic        host_lingering = 1'b0;
  realtime     core_reset_fall = -1s;
  logic        capture_running_acked = 1'b0;
  logic        capture_stopped_acked = 1'b1;
  int          performs_total = 0;

  function automatic logic is_core_address(input logic [11:0] address);
    return (address[11:3] == 9'h000) | (address[11:2] == 10'h008)
         | ((address[11:5] == 7'h02) & (address[4:0] < 5'd24)) | (address[11:9] == 3'b001);
  endfunction

  // CORE-SIDE MONITOR
  logic write_perform;
  logic read_perform;

  assign write_perform = (u_core_regs.decoding & u_core_regs.local_we & ~u_core_regs.select_ring
                          & (~u_core_regs.select_table | ctrl_cancel_enable | cpg_idle))
                       | ring_write;
  assign read_perform = u_core_regs.decoding & ~u_core_regs.local_we;

  always @(posedge clk_core) begin
    logic [11:0] address;
    logic [31:0] data;
    logic        same;
    logic [15:0] value;
    if (rst_core_n) begin
      address = u_core_regs.local_address;
      data    = ring_write ? {16'd0, u_core_regs.ring_value} : u_core_regs.local_wdata;

      // ring products of every entry, all three taken from one version
      for (int ring = 0; ring < 4; ring++) begin
        value = u_core_regs.ring_t[ring];
        if (ring_t2[32 * ring +: 32] != 32'(value) * 32'(value)
            || ring_tk[17 * ring +: 17] != 17'((32'(value) * 32'd19898) >> 15)) begin
          fail($sformatf("ring %0d: T %04x with T2 %08x and TK %05x", ring, value, ring_t2[32 * ring +: 32], ring_tk[17 * ring +: 17]));
        end
      end

      if (write_perform || read_perform) begin
        performs_total++;
        same = ring_write ? (data[15:0] == host_wdata[15:0]) : (!host_we || data == host_wdata);
        if (host_active && host_core && address == host_address && same && host_we == !read_perform) begin
          host_performs++;
          if (host_performs > 1 && !host_reset_since_perform) begin
            fail($sformatf("access to %03x performed again without a core reset", address));
          end
          host_reset_since_perform = 1'b0;
        end else if (host_lingering && address == host_address && same) begin
          host_lingering = 1'b0;
        end else begin
          fail($sformatf("core performed an access to %03x (data %08x) that the host did not make", address, data));
        end
      end

      if (read_perform) begin
        host_expected = model_read(address);
        host_expected_known = 1'b1;
      end

      if (write_perform && !ring_write) begin
        case (address)
          12'h000: model_ctrl = data[2:0];
          12'h001: begin
            if (data[1]) model_error = 1'b0;
            if (data[2]) model_overflow = 1'b0;
            if (data[3]) model_underflow = 1'b0;
          end
          12'h002, 12'h003, 12'h004, 12'h005: model_count[address - 12'h002] = 16'd0;
          default: begin
            if (address >= 12'h040 && address <= 12'h057) begin
              model_tap[address - 12'h040] = data[15:0];
            end
            if (address[11:9] == 3'b001 && ctrl_cancel_enable) begin
              model_error = 1'b1;
            end
          end
        endcase
      end
      if (ring_write) begin
        model_ring[address[1:0]] = data[15:0];
      end

      // pulse-table write port
      if (table_write) begin
        if (!cpg_idle || ctrl_cancel_enable) begin
          fail("pulse-table write while a CPG is busy or cancellation is enabled");
        end
        if (!(host_active && host_we && {3'b001, table_address} == host_address && table_data == host_wdata)) begin
          fail($sformatf("pulse-table write %03x %08x does not match the host", table_address, table_data));
        end
      end

      // events and counters
      if (underrun && model_count[0] != 16'hFFFF && !(write_perform && address == 12'h002)) model_count[0]++;
      if (peak_started && model_count[1] != 16'hFFFF && !(write_perform && address == 12'h003)) model_count[1]++;
      if (peak_dropped && model_count[2] != 16'hFFFF && !(write_perform && address == 12'h004)) model_count[2]++;
      if (fifo_discard && model_count[3] != 16'hFFFF && !(write_perform && address == 12'h005)) model_count[3]++;
      if (fifo_overflow) model_overflow = 1'b1;
      if (fifo_underflow) model_underflow = 1'b1;

      // capture writes
      if (u_capture.write_now) begin
        capture_entry[u_capture.entry] = sample_data;
        capture_known[u_capture.entry] = 1'b1;
      end
    end
  end

  // Core reset: registers return to their reset values at once, and the capture state is
  // unknown to the host until its next CTRL write.
  always @(negedge rst_core_n) begin
    model_core_reset();
    core_reset_fall = $realtime;
    host_reset_since_perform = 1'b1;
    capture_running_acked = 1'b0;
    capture_stopped_acked = 1'b0;
  end

  always @(negedge rst_reg_n) begin
    model_scratch = 32'd0;
  end

  // PORT PROTOCOL MONITOR
  logic last_ack = 1'b0;

  always @(negedge clk_reg) begin
    if (reg_ack && last_ack) begin
      fail("reg_ack longer than one cycle");
    end
    if (reg_ack && !rst_reg_n) begin
      fail("reg_ack during the clk_reg reset");
    end
    last_ack = reg_ack;
  end

  // HOST
  // Requests change on the falling edge of clk_reg; the acknowledge is sampled there too.
  int          accesses = 0;

  task automatic host_access(input logic we, input logic [11:0] address, input logic [31:0] wdata,
                             output logic [31:0] rdata, output logic completed, input int limit = 4000);
    int waited = 0;
    logic stop_known = capture_stopped_acked;
    logic run_known = capture_running_acked;
    realtime raised;
    @(negedge clk_reg);
    host_active  = 1'b1;
    host_core    = is_core_address(address);
    host_we      = we;
    host_address = address;
    host_wdata   = wdata;
    host_performs = 0;
    host_reset_since_perform = 1'b0;
    host_expected_known = 1'b0;
    host_lingering = 1'b0;
    reg_req   <= 1'b1;
    reg_we    <= we;
    reg_addr  <= address;
    reg_wdata <= wdata;
    raised = $realtime;
    completed = 1'b0;
    rdata = 32'd0;
    while (waited < limit) begin
      @(negedge clk_reg);
      waited++;
      if (!rst_reg_pin_n) begin
        break;
      end
      if (reg_ack) begin
        completed = 1'b1;
        rdata = reg_rdata;
        break;
      end
    end
    reg_req <= 1'b0;
    host_active = 1'b0;
    if (!completed) begin
      host_lingering = host_core;
      if (rst_reg_pin_n) begin
        fail($sformatf("no reg_ack for %s %03x after %0d cycles", we ? "write" : "read", address, waited));
      end
      return;
    end
    accesses++;

    // outcome checks
    if (host_core) begin
      if (!rst_core_n && $realtime - core_reset_fall > 3 * 2 * REG_HALF) begin
        fail($sformatf("core access %03x acknowledged during the core reset", address));
      end
      if (host_performs == 0) begin
        fail($sformatf("core access %03x acknowledged but not performed", address));
      end
      if (host_reset_since_perform && $realtime - core_reset_fall > 3 * 2 * REG_HALF) begin
        fail($sformatf("core access %03x acknowledged without being performed after the core reset", address));
      end
      if (!we && host_expected_known && rdata != host_expected) begin
        fail($sformatf("read %03x gave %08x, expected %08x", address, rdata, host_expected));
      end
      if (we && address == 12'h000) begin
        capture_running_acked = wdata[2];
        capture_stopped_acked = !wdata[2];
      end
    end else if (address[11]) begin
      logic [10:0] entry = address[10:0];
      if (we || (!stop_known && !run_known)) begin
      end else if (run_known && rdata != 32'd0) begin
        fail($sformatf("capture read %03x while running gave %08x", entry, rdata));
      end else if (stop_known && capture_known[entry] && rdata != capture_entry[entry]) begin
        fail($sformatf("capture entry %03x is %08x, expected %08x", entry, rdata, capture_entry[entry]));
      end
    end else if (!we && rdata != model_read(address)) begin
      fail($sformatf("read %03x gave %08x, expected %08x", address, rdata, model_read(address)));
    end
    if (!host_core && we && address == 12'h009) begin
      model_scratch = wdata;
    end
    if (we && rdata != 32'd0) begin
      fail($sformatf("write %03x returned read data %08x", address, rdata));
    end
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic completed;
    host_access(1'b1, address, wdata, rdata, completed);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] rdata);
    logic completed;
    host_access(1'b0, address, 32'd0, rdata, completed);
  endtask

  task automatic check(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] rdata;
    read(address, rdata);
    if (rdata != expected) begin
      fail($sformatf("register %03x is %08x, expected %08x", address, rdata, expected));
    end
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic pulse_events(input int count);
    repeat (count) begin
      @(negedge clk_core);
      underrun       <= $urandom_range(0, 1);
      peak_started   <= $urandom_range(0, 1);
      peak_dropped   <= $urandom_range(0, 1);
      fifo_discard   <= $urandom_range(0, 1);
      fifo_overflow  <= ($urandom_range(0, 15) == 0);
      fifo_underflow <= ($urandom_range(0, 15) == 0);
      fifo_running   <= $urandom_range(0, 1);
      delay_filled   <= $urandom_range(0, 1);
    end
    @(negedge clk_core);
    underrun       <= 1'b0;
    peak_started   <= 1'b0;
    peak_dropped   <= 1'b0;
    fifo_discard   <= 1'b0;
    fifo_overflow  <= 1'b0;
    fifo_underflow <= 1'b0;
  endtask

  // RESET TASKS
  // The host sees its own reset at once; the other domain keeps its clock.
  task automatic core_reset(input realtime length);
    rst_core_pin_n <= 1'b0;
    #(length);
    rst_core_pin_n <= 1'b1;
  endtask

  task automatic reg_reset(input realtime length);
    rst_reg_pin_n <= 1'b0;
    #(length);
    rst_reg_pin_n <= 1'b1;
  endtask

  // SCENARIOS
  logic [11:0] unmapped [10] = '{12'h00A, 12'h01F, 12'h024, 12'h03F, 12'h058, 12'h05F, 12'h1FF, 12'h400, 12'h7FF, 12'h0FF};

  task automatic scenario_map();
    logic [31:0] value;
    check(12'h008, ID_VALUE);
    write(12'h009, 32'hA5A5_0F0F);
    check(12'h009, 32'hA5A5_0F0F);
    write(12'h008, 32'h1234_5678);
    check(12'h008, ID_VALUE);
    foreach (model_tap[index]) begin
      write(12'h040 + 12'(index), 32'($urandom));
    end
    foreach (model_tap[index]) begin
      read(12'h040 + 12'(index), value);
      if (taps[16 * index +: 16] != model_tap[index]) begin
        fail($sformatf("tap %0d output %04x, register %04x", index, taps[16 * index +: 16], model_tap[index]));
      end
    end
    for (int ring = 0; ring < 4; ring++) begin
      write(12'h020 + 12'(ring), $urandom_range(0, 65535) | 32'hFFFF_0000);
      read(12'h020 + 12'(ring), value);
    end
    write(12'h000, 32'h0000_0007);
    check(12'h000, 32'h0000_0007);
    write(12'h000, 32'h0000_0000);
    foreach (model_count[index]) begin
      read(12'h002 + 12'(index), value);
    end
    write(12'h006, 32'hFFFF_FFFF);
    write(12'h007, 32'hFFFF_FFFF);
    check(12'h006, 32'd47);
    read(12'h007, value);
    // unmapped addresses, both sides of every region
    foreach (unmapped[index]) begin
      write(unmapped[index], 32'hFFFF_FFFF);
      check(unmapped[index], 32'd0);
    end
    check(12'h200, 32'd0);
  endtask

  task automatic scenario_counters();
    logic [31:0] value;
    pulse_events(300);
    core_cycles(4);
    for (int index = 0; index < 4; index++) begin
      read(12'h002 + 12'(index), value);
    end
    for (int round = 0; round < 8; round++) begin
      pulse_events(40);
      read(12'h001, value);
      write(12'h001, 32'h0000_0002 << $urandom_range(0, 2));
      read(12'h001, value);
    end
    write(12'h001, 32'h0000_000E);
    read(12'h001, value);
    write(12'h003, 32'd0);
    read(12'h003, value);
    // saturation of UNDERRUN_COUNT
    @(negedge clk_core);
    underrun <= 1'b1;
    core_cycles(65540);
    underrun <= 1'b0;
    core_cycles(2);
    check(12'h002, 32'h0000_FFFF);
    write(12'h002, 32'd0);
    check(12'h002, 32'd0);
  endtask

  task automatic scenario_pulse_table();
    logic [31:0] value;
    int busy;
    // refused while cancellation is enabled
    write(12'h000, 32'h0000_0002);
    write(12'h2A5, 32'hDEAD_BEEF);
    read(12'h001, value);
    if (!value[1]) begin
      fail("PULSE_WRITE_ERROR not set by a refused write");
    end
    write(12'h001, 32'h0000_0002);
    read(12'h001, value);
    // waits while a CPG is busy
    write(12'h000, 32'h0000_0000);
    for (int round = 0; round < 6; round++) begin
      busy = $urandom_range(0, 64);
      @(negedge clk_core);
      cpg_idle <= 1'b0;
      fork
        begin
          core_cycles(busy);
          cpg_idle <= 1'b1;
        end
        write(12'h200 + 12'($urandom_range(0, 511)), 32'($urandom));
      join
      check(12'h200, 32'd0);
    end
  endtask

  task automatic scenario_capture();
    logic [31:0] value;
    write(12'h000, 32'h0000_0005);
    read(12'h800 + 12'($urandom_range(0, 2047)), value);
    core_cycles($urandom_range(50, 400));
    write(12'h000, 32'h0000_0001);
    for (int round = 0; round < 24; round++) begin
      read(12'h800 + 12'($urandom_range(0, 300)), value);
    end
    read(12'h007, value);
    // wrap
    write(12'h000, 32'h0000_0005);
    core_cycles(2100);
    read(12'h001, value);
    if (!value[5]) begin
      fail("CAPTURE_WRAPPED not set after 2,100 samples");
    end
    write(12'h000, 32'h0000_0001);
    for (int round = 0; round < 24; round++) begin
      read(12'h800 + 12'($urandom_range(0, 2047)), value);
    end
    read(12'h001, value);
    write(12'h000, 32'h0000_0000);
  endtask

  // An access is started and one reset is asserted at a random point within it. The register
  // then holds either its old value or the written one, and no other access appears.
  task automatic scenario_reset_during_access(input int which);
    logic [31:0] previous;
    logic [31:0] value;
    logic [31:0] rdata;
    logic        completed;
    logic [11:0] address;
    realtime     offset;
    address = (which == 2) ? 12'h009 : 12'h040 + 12'($urandom_range(0, 23));
    if ($urandom_range(0, 3) == 0 && which != 2) address = 12'h020 + 12'($urandom_range(0, 3));
    read(address, previous);
    value = 32'($urandom_range(0, 65535));
    offset = $urandom_range(0, 900000) * 1ps;
    fork
      host_access(1'b1, address, value, rdata, completed);
      begin
        #(offset);
        if (which == 0) core_reset(RESET_LENGTH + $urandom_range(0, 80) * 1ns);
        if (which == 1 || which == 2) reg_reset(RESET_LENGTH + $urandom_range(0, 80) * 1ns);
        if (which == 3) begin
          fork
            core_reset(RESET_LENGTH);
            reg_reset(RESET_LENGTH);
          join
        end
      end
    join
    @(negedge clk_reg);
    read(address, rdata);
    if (which != 2 && rdata != (value & 32'hFFFF) && rdata != (previous & 32'hFFFF) && rdata != model_read(address)) begin
      fail($sformatf("write %03x cut by a reset left %08x", address, rdata));
    end
    if (which == 2 && rdata != 32'd0 && rdata != value) begin
      fail($sformatf("SCRATCH write cut by a reset left %08x", rdata));
    end
  endtask

  // A number of accesses, then one reset alone with the port idle. No access may follow it.
  task automatic scenario_count_then_reset(input int count, input int which);
    logic [31:0] value;
    int performs_before;
    for (int index = 0; index < count; index++) begin
      write(12'h040 + 12'($urandom_range(0, 23)), 32'($urandom));
    end
    write(12'h000, 32'h0000_0003);
    performs_before = performs_total;
    if (which == 0) core_reset(RESET_LENGTH);
    if (which == 1) reg_reset(RESET_LENGTH);
    core_cycles(40);
    if (performs_total != performs_before) begin
      fail($sformatf("%0d accesses appeared after a reset that followed %0d accesses", performs_total - performs_before, count + 1));
    end
    check(12'h000, which == 0 ? 32'd0 : 32'd3);
  endtask

  // A request is raised in the first clk_reg cycle after the reset pin rises: a SCRATCH write, a
  // tap write, or a capture read with capture running or stopped.
  task automatic scenario_first_cycle(input int which, input int operation, input logic running);
    logic [31:0] rdata;
    logic        completed;
    logic [11:0] address;
    logic [31:0] value = 32'($urandom_range(0, 65535));
    if (operation == 2) begin
      write(12'h000, running ? 32'h0000_0005 : 32'h0000_0001);
      core_cycles(200);
      address = 12'h800 + 12'($urandom_range(0, 99));
    end else begin
      address = (operation == 0) ? 12'h009 : 12'h040 + 12'($urandom_range(0, 23));
    end
    @(negedge clk_reg);
    if (which == 0) rst_core_pin_n <= 1'b0;
    if (which == 1) rst_reg_pin_n <= 1'b0;
    #(RESET_LENGTH);
    @(posedge clk_reg);
    if (which == 0) rst_core_pin_n <= 1'b1;
    if (which == 1) rst_reg_pin_n <= 1'b1;
    if (operation == 2) begin
      host_access(1'b0, address, 32'd0, rdata, completed);
      write(12'h000, 32'h0000_0000);
    end else begin
      host_access(1'b1, address, value, rdata, completed);
      check(address, value);
    end
  endtask

  // MAIN
  initial begin
    $display("bridge_tb: seed %0d", seed);
    model_core_reset();
    model_scratch = 32'd0;
    foreach (capture_known[index]) capture_known[index] = 1'b0;
    #(RESET_LENGTH);
    rst_core_pin_n <= 1'b1;
    rst_reg_pin_n  <= 1'b1;

    scenario_map();
    scenario_counters();
    scenario_pulse_table();
    scenario_capture();

    for (int round = 0; round < 10; round++) begin
      scenario_count_then_reset(round, round % 2);
    end
    for (int round = 0; round < 40; round++) begin
      scenario_reset_during_access(round % 4);
    end
    for (int round = 0; round < 16; round++) begin
      scenario_first_cycle(round % 2, (round / 2) % 4 == 3 ? 2 : (round / 2) % 4, round % 4 < 2);
    end
    scenario_map();

    $display("bridge_tb: %0d accesses, %0d core performs", accesses, performs_total);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #50ms;
    $display("UNIT FAIL: watchdog");
    $finish;
  end

endmodule
